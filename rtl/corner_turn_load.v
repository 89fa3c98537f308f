// Corner turn from stack words to positions

module corner_turn_load (
    input  wire            clk,
    input  wire            scan_en,
    input  wire            write_enable,
    input  wire            write_buffer,
    input  wire [2:0]      write_patch,
    input  wire [255:0]    write_word,
    input  wire            read_buffer,
    input  wire [3:0]      read_position,
    output wire [8*16-1:0] read_values
);

    wire [16*256-1:0] buffer;

    genvar slot;
    genvar patch;

    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : storage
            localparam integer BUFFER = slot / 8;
            localparam integer PATCH = slot % 8;

            wire word_enable = write_enable & (write_buffer == BUFFER[0]) & (write_patch == PATCH[2:0]);
            wire word_clk;

            reg [255:0] word;

            // Gate each patch word
            clock_gate u_gate (
                .clk         (clk),
                .enable      (word_enable),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word <= write_word;
            end

            assign buffer[slot*256 +: 256] = word;
        end

        // Pick one position from every patch
        for (patch = 0; patch < 8; patch = patch + 1) begin : select
            wire [255:0] word = read_buffer ? buffer[(patch+8)*256 +: 256] : buffer[patch*256 +: 256];

            assign read_values[patch*16 +: 16] = word[read_position*16 +: 16];
        end
    endgenerate

endmodule
