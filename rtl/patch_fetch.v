// Patch row fetch

module patch_fetch (
    input  wire         clk,
    input  wire         rst,
    input  wire [6:0]   slot_cycle,
    input  wire         slot_hold,
    input  wire         stage2_valid,
    input  wire [11:0]  band_row,
    input  wire [2:0]   ref_index,
    input  wire         last_group,
    input  wire [55:0]  match_offsets,
    input  wire [11:0]  last_row,
    output reg          fetch_request,
    output reg  [3:0]   fetch_word,
    output reg  [4:0]   fetch_row,
    output reg          fetch_three,
    input  wire [99:0]  fetch_words,
    output reg          patch_valid,
    output reg  [79:0]  patch_pixels,
    output reg          band_fetched,
    output reg          stripe_fetched
);

    // Pick the patch and its row
    // Patch 0, the reference, comes first, so the match offsets are needed only from cycle 8.
    wire       fetch_cycle = !slot_hold && stage2_valid && slot_cycle < 7'd64;
    wire [2:0] patch = slot_cycle[5:3];
    wire [2:0] patch_row = slot_cycle[2:0];
    wire [63:0] patch_offsets = {match_offsets, 8'd0};
    wire [7:0]  offset = patch_offsets[8*patch +: 8];

    // Locate the row, clamped to the stripe
    wire [13:0] row = {2'd0, band_row} + {{9{offset[7]}}, offset[7:4], 1'b0} + {11'd0, patch_row};
    wire [4:0]  ring_row = row[13] ? 5'd0 : row[12:0] > {1'b0, last_row} ? last_row[4:0] : row[4:0];

    // Locate the left pixel pair in the input row
    wire [4:0]  column_pair = {1'b0, ref_index, 1'b0} + {offset[3], offset[3:0]} + 5'd8;

    always @(posedge clk) begin
        fetch_word <= column_pair[4:1];
        fetch_row <= ring_row;
        fetch_three <= column_pair[0];
    end

    // Follow the read to its data
    reg [1:0] pixel_shift;
    reg [1:0] data_valid;

    always @(posedge clk) begin
        pixel_shift <= {pixel_shift[0], fetch_three};
    end

    always @(posedge clk) begin
        if (rst) begin
            fetch_request <= 1'b0;
            data_valid <= 2'd0;
            patch_valid <= 1'b0;
            band_fetched <= 1'b0;
            stripe_fetched <= 1'b0;
        end else begin
            fetch_request <= fetch_cycle;
            data_valid <= {data_valid[0], fetch_request};
            patch_valid <= data_valid[1];
            band_fetched <= fetch_cycle && slot_cycle == 7'd63 && ref_index == 3'd7;
            stripe_fetched <= fetch_cycle && slot_cycle == 7'd63 && last_group;
        end
    end

    // Drop two pixels when the row starts in the middle of a word
    always @(posedge clk) begin
        if (pixel_shift[1]) begin
            patch_pixels <= fetch_words[99:20];
        end else begin
            patch_pixels <= fetch_words[79:0];
        end
    end

endmodule
