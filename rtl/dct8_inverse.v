// Inverse 8-point DCT lane

module dct8_inverse #(
    parameter SHIFT = 7,
    parameter PIXEL_OUT = 0,
    parameter OUT_WIDTH = 16
) (
    input  wire                 clk,
    input  wire [8*16-1:0]      in_values,
    output reg  [8*OUT_WIDTH-1:0] out_values
);

    localparam SUM_WIDTH = 26;
    localparam integer ROUND = 1 << (SHIFT - 1);

    // Rows 0 to 3 form the even half of outputs 0 to 3, rows 4 to 7 the odd half
    localparam [64*12-1:0] HALVES = {
        12'sd64,  12'sd0,   12'sd83,  12'sd0,   12'sd64,  12'sd0,   12'sd36,  12'sd0,
        12'sd64,  12'sd0,   12'sd36,  12'sd0,   -12'sd64, 12'sd0,   -12'sd83, 12'sd0,
        12'sd64,  12'sd0,   -12'sd36, 12'sd0,   -12'sd64, 12'sd0,   12'sd83,  12'sd0,
        12'sd64,  12'sd0,   -12'sd83, 12'sd0,   12'sd64,  12'sd0,   -12'sd36, 12'sd0,
        12'sd0,   12'sd89,  12'sd0,   12'sd75,  12'sd0,   12'sd50,  12'sd0,   12'sd18,
        12'sd0,   12'sd75,  12'sd0,   -12'sd18, 12'sd0,   -12'sd89, 12'sd0,   -12'sd50,
        12'sd0,   12'sd50,  12'sd0,   -12'sd89, 12'sd0,   12'sd18,  12'sd0,   12'sd75,
        12'sd0,   12'sd18,  12'sd0,   -12'sd50, 12'sd0,   12'sd75,  12'sd0,   -12'sd89
    };

    wire [8*SUM_WIDTH-1:0] half_sums;
    wire [8*SUM_WIDTH-9:0] half_carries;

    reg [8*SUM_WIDTH-1:0] half_sum_stage;
    reg [8*SUM_WIDTH-9:0] half_carry_stage;

    reg [8*SUM_WIDTH-1:0] sum_stage;
    reg [8*SUM_WIDTH-9:0] carry_stage;

    // Compress the even and odd halves
    constant_matrix_compress #(
        .IN_WIDTH  (16),
        .SUM_WIDTH (SUM_WIDTH),
        .OFFSET    (0),
        .MATRIX    (HALVES)
    ) u_halves (
        .in_values     (in_values),
        .sum_vectors   (half_sums),
        .carry_vectors (half_carries)
    );

    always @(posedge clk) begin
        half_sum_stage <= half_sums;
        half_carry_stage <= half_carries;
    end

    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : combine
            localparam integer ROUND_MINUS = ROUND + 2;

            wire [SUM_WIDTH-1:0] even_sum = half_sum_stage[index*SUM_WIDTH +: SUM_WIDTH];
            wire [SUM_WIDTH-1:0] even_carry = {half_carry_stage[index*(SUM_WIDTH-1) +: SUM_WIDTH-1], 1'b0};
            wire [SUM_WIDTH-1:0] odd_sum = half_sum_stage[(index+4)*SUM_WIDTH +: SUM_WIDTH];
            wire [SUM_WIDTH-1:0] odd_carry = {half_carry_stage[(index+4)*(SUM_WIDTH-1) +: SUM_WIDTH-1], 1'b0};

            wire [SUM_WIDTH-1:0] plus_sum;
            wire [SUM_WIDTH-2:0] plus_carry;
            wire [SUM_WIDTH-1:0] minus_sum;
            wire [SUM_WIDTH-2:0] minus_carry;

            // Add the odd half for the front output
            compressor_tree #(
                .COUNT (5),
                .WIDTH (SUM_WIDTH)
            ) u_plus (
                .operands     ({ROUND[SUM_WIDTH-1:0], odd_carry, odd_sum, even_carry, even_sum}),
                .sum_vector   (plus_sum),
                .carry_vector (plus_carry)
            );

            // Subtract the odd half for the mirrored output
            compressor_tree #(
                .COUNT (5),
                .WIDTH (SUM_WIDTH)
            ) u_minus (
                .operands     ({ROUND_MINUS[SUM_WIDTH-1:0], ~odd_carry, ~odd_sum, even_carry, even_sum}),
                .sum_vector   (minus_sum),
                .carry_vector (minus_carry)
            );

            always @(posedge clk) begin
                sum_stage[index*SUM_WIDTH +: SUM_WIDTH] <= plus_sum;
                carry_stage[index*(SUM_WIDTH-1) +: SUM_WIDTH-1] <= plus_carry;
                sum_stage[(7-index)*SUM_WIDTH +: SUM_WIDTH] <= minus_sum;
                carry_stage[(7-index)*(SUM_WIDTH-1) +: SUM_WIDTH-1] <= minus_carry;
            end
        end

        for (index = 0; index < 8; index = index + 1) begin : result
            wire [SUM_WIDTH-1:0] total = sum_stage[index*SUM_WIDTH +: SUM_WIDTH] + {carry_stage[index*(SUM_WIDTH-1) +: SUM_WIDTH-1], 1'b0};
            wire [SUM_WIDTH-1:0] shifted = $signed(total) >>> SHIFT;

            if (PIXEL_OUT != 0) begin : pixel
                wire high = shifted[SUM_WIDTH-2:10] != {(SUM_WIDTH - 11){1'b0}};

                // Clamp to the pixel range
                always @(posedge clk) begin
                    if (shifted[SUM_WIDTH-1]) begin
                        out_values[index*OUT_WIDTH +: OUT_WIDTH] <= {OUT_WIDTH{1'b0}};
                    end else if (high) begin
                        out_values[index*OUT_WIDTH +: OUT_WIDTH] <= {OUT_WIDTH{1'b1}};
                    end else begin
                        out_values[index*OUT_WIDTH +: OUT_WIDTH] <= shifted[OUT_WIDTH-1:0];
                    end
                end
            end else begin : coefficient
                wire overflow = shifted[SUM_WIDTH-1:15] != {(SUM_WIDTH - 15){shifted[SUM_WIDTH-1]}};

                // Saturate to 16 bits
                always @(posedge clk) begin
                    if (overflow) begin
                        out_values[index*OUT_WIDTH +: OUT_WIDTH] <= {shifted[SUM_WIDTH-1], {(OUT_WIDTH - 1){~shifted[SUM_WIDTH-1]}}};
                    end else begin
                        out_values[index*OUT_WIDTH +: OUT_WIDTH] <= shifted[OUT_WIDTH-1:0];
                    end
                end
            end
        end
    endgenerate

endmodule
