// Transpose plane of 8x8 coefficients

module transpose_plane (
    input  wire            clk,
    input  wire            scan_en,
    input  wire            write_enable,
    input  wire            write_direction,
    input  wire [2:0]      write_index,
    input  wire [8*16-1:0] write_values,
    input  wire            read_direction,
    input  wire [2:0]      read_index,
    output wire [8*16-1:0] read_values
);

    // Direction 0 writes a plane row and reads a plane column, direction 1 the reverse.
    wire [64*16-1:0] plane;

    genvar row;
    genvar column;

    generate
        for (row = 0; row < 8; row = row + 1) begin : storage
            wire row_enable = write_enable & (write_direction | (write_index == row));
            wire row_clk;

            reg [8*16-1:0] values;

            // Gate the row clock
            clock_gate u_gate (
                .clk         (clk),
                .enable      (row_enable),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            for (column = 0; column < 8; column = column + 1) begin : element
                // Write a whole row, or one cell of a column
                always @(posedge row_clk) begin
                    if (!write_direction) begin
                        values[column*16 +: 16] <= write_values[column*16 +: 16];
                    end else if (write_index == column) begin
                        values[column*16 +: 16] <= write_values[row*16 +: 16];
                    end
                end
            end

            assign plane[row*128 +: 128] = values;

            // Read a column cell, or a whole row
            assign read_values[row*16 +: 16] = read_direction ? plane[read_index*128 + row*16 +: 16]
                                                              : plane[row*128 + read_index*16 +: 16];
        end
    endgenerate

endmodule
