// Corner turn from positions to stack words

module corner_turn_store (
    input  wire            clk,
    input  wire            scan_en,
    input  wire            write_enable,
    input  wire            write_buffer,
    input  wire [3:0]      write_position,
    input  wire [8*16-1:0] write_values,
    input  wire            read_buffer,
    input  wire [2:0]      read_patch,
    output wire [255:0]    read_word
);

    wire [32*128-1:0] buffer;

    genvar slot;

    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : storage
            localparam integer BUFFER = slot / 16;
            localparam integer POSITION = slot % 16;

            wire position_enable = write_enable & (write_buffer == BUFFER[0]) & (write_position == POSITION[3:0]);
            wire position_clk;

            reg [8*16-1:0] values;

            // Gate each position across the patches
            clock_gate u_gate (
                .clk         (clk),
                .enable      (position_enable),
                .test_enable (scan_en),
                .gated_clk   (position_clk)
            );

            always @(posedge position_clk) begin
                values <= write_values;
            end

            assign buffer[slot*128 +: 128] = values;
        end

        // Gather one patch word
        for (slot = 0; slot < 16; slot = slot + 1) begin : select
            wire [127:0] values = read_buffer ? buffer[(slot+16)*128 +: 128] : buffer[slot*128 +: 128];

            assign read_word[slot*16 +: 16] = values[read_patch*16 +: 16];
        end
    endgenerate

endmodule
