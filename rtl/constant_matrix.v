// Constant matrix product with rounding and saturation

module constant_matrix #(
    parameter IN_WIDTH = 16,
    parameter SUM_WIDTH = 26,
    parameter SHIFT = 8,
    parameter [64*12-1:0] MATRIX = {64{12'd0}}
) (
    input  wire                  clk,
    input  wire [8*IN_WIDTH-1:0] in_values,
    output reg  [8*16-1:0]       out_values
);

    wire [8*SUM_WIDTH-1:0] sum_vectors;
    wire [8*SUM_WIDTH-9:0] carry_vectors;

    reg [8*SUM_WIDTH-1:0] sum_stage;
    reg [8*SUM_WIDTH-9:0] carry_stage;

    // Compress the partial products with the half-up offset
    constant_matrix_compress #(
        .IN_WIDTH  (IN_WIDTH),
        .SUM_WIDTH (SUM_WIDTH),
        .OFFSET    (1 << (SHIFT - 1)),
        .MATRIX    (MATRIX)
    ) u_compress (
        .in_values     (in_values),
        .sum_vectors   (sum_vectors),
        .carry_vectors (carry_vectors)
    );

    always @(posedge clk) begin
        sum_stage <= sum_vectors;
        carry_stage <= carry_vectors;
    end

    genvar row;

    generate
        for (row = 0; row < 8; row = row + 1) begin : row_result
            wire [SUM_WIDTH-1:0] total = sum_stage[row*SUM_WIDTH +: SUM_WIDTH] + {carry_stage[row*(SUM_WIDTH-1) +: SUM_WIDTH-1], 1'b0};
            wire [SUM_WIDTH-1:0] shifted = $signed(total) >>> SHIFT;
            wire overflow = shifted[SUM_WIDTH-1:15] != {(SUM_WIDTH - 15){shifted[SUM_WIDTH-1]}};

            // Add, shift and saturate to 16 bits
            always @(posedge clk) begin
                if (overflow) begin
                    out_values[row*16 +: 16] <= {shifted[SUM_WIDTH-1], {15{~shifted[SUM_WIDTH-1]}}};
                end else begin
                    out_values[row*16 +: 16] <= shifted[15:0];
                end
            end
        end
    endgenerate

endmodule
