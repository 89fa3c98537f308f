// Forward 8-point DCT lane

module dct8_forward #(
    parameter IN_WIDTH = 16,
    parameter SHIFT = 9
) (
    input  wire                  clk,
    input  wire [8*IN_WIDTH-1:0] in_values,
    output wire [8*16-1:0]       out_values
);

    localparam BUTTERFLY_WIDTH = IN_WIDTH + 1;

    // Even rows act on the sums, odd rows on the differences
    localparam [64*12-1:0] FOLDED = {
        12'sd64,  12'sd64,  12'sd64,  12'sd64,  12'sd0,   12'sd0,   12'sd0,   12'sd0,
        12'sd0,   12'sd0,   12'sd0,   12'sd0,   12'sd89,  12'sd75,  12'sd50,  12'sd18,
        12'sd83,  12'sd36,  -12'sd36, -12'sd83, 12'sd0,   12'sd0,   12'sd0,   12'sd0,
        12'sd0,   12'sd0,   12'sd0,   12'sd0,   12'sd75,  -12'sd18, -12'sd89, -12'sd50,
        12'sd64,  -12'sd64, -12'sd64, 12'sd64,  12'sd0,   12'sd0,   12'sd0,   12'sd0,
        12'sd0,   12'sd0,   12'sd0,   12'sd0,   12'sd50,  -12'sd89, 12'sd18,  12'sd75,
        12'sd36,  -12'sd83, 12'sd83,  -12'sd36, 12'sd0,   12'sd0,   12'sd0,   12'sd0,
        12'sd0,   12'sd0,   12'sd0,   12'sd0,   12'sd18,  -12'sd50, 12'sd75,  -12'sd89
    };

    reg [8*BUTTERFLY_WIDTH-1:0] butterfly;

    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : fold
            wire signed [IN_WIDTH-1:0] near = in_values[index*IN_WIDTH +: IN_WIDTH];
            wire signed [IN_WIDTH-1:0] far = in_values[(7-index)*IN_WIDTH +: IN_WIDTH];

            // Fold the inputs around the middle
            always @(posedge clk) begin
                butterfly[index*BUTTERFLY_WIDTH +: BUTTERFLY_WIDTH] <= near + far;
                butterfly[(index+4)*BUTTERFLY_WIDTH +: BUTTERFLY_WIDTH] <= near - far;
            end
        end
    endgenerate

    constant_matrix #(
        .IN_WIDTH  (BUTTERFLY_WIDTH),
        .SUM_WIDTH (IN_WIDTH + 10),
        .SHIFT     (SHIFT),
        .MATRIX    (FOLDED)
    ) u_matrix (
        .clk        (clk),
        .in_values  (butterfly),
        .out_values (out_values)
    );

endmodule
