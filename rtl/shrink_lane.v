// Wiener shrink lane

module shrink_lane (
    input  wire         clk,
    input  wire [15:0]  coefficient,
    input  wire [16:0]  reciprocal,
    input  wire [511:0] gain_table,
    output reg  [15:0]  shrunk,
    output reg  [15:0]  gain_square
);

    reg [15:0] coefficient_abs;
    reg [15:0] delayed_coefficient [1:4];

    reg [31:0] ratio_sum;
    reg [30:0] ratio_carry;
    reg [5:0]  ratio_index;
    reg [7:0]  gain;
    reg        gain_full;
    reg [24:0] product_sum;
    reg [23:0] product_carry;
    reg [15:0] square_sum;
    reg [14:0] square_carry;

    wire [15:0] magnitude = coefficient[15] ? -coefficient : coefficient;

    wire [17*32-1:0] ratio_terms;
    wire [31:0]      ratio_sum_next;
    wire [30:0]      ratio_carry_next;

    wire [31:0] ratio_product = ratio_sum + {ratio_carry, 1'b0};
    wire [31:0] ratio_scaled = ratio_product >> 13;

    wire [7:0] gain_entry = gain_table[ratio_index*8 +: 8];

    wire [10*25-1:0] product_terms;
    wire [24:0]     product_sum_next;
    wire [23:0]     product_carry_next;

    wire [8*16-1:0] square_terms;
    wire [15:0]     square_sum_next;
    wire [14:0]     square_carry_next;

    wire [24:0] product_total = product_sum + {product_carry, 1'b0};
    wire [24:0] product_shifted = $signed(product_total) >>> 8;
    wire        product_overflow = product_shifted[24:15] != {10{product_shifted[24]}};

    // Take the magnitude
    always @(posedge clk) begin
        coefficient_abs <= magnitude;
        delayed_coefficient[1] <= coefficient;
    end

    genvar position;

    generate
        for (position = 0; position < 17; position = position + 1) begin : ratio_term
            assign ratio_terms[position*32 +: 32] = reciprocal[position] ? ({16'd0, coefficient_abs} << position) : 32'd0;
        end

        for (position = 0; position < 8; position = position + 1) begin : gain_term
            assign product_terms[position*25 +: 25] = (gain[position] & ~gain_full) ? ({{9{delayed_coefficient[4][15]}}, delayed_coefficient[4]} << position) : 25'd0;
            assign square_terms[position*16 +: 16] = gain[position] ? ({8'd0, gain} << position) : 16'd0;
        end
    endgenerate

    // Compress the magnitude times the reciprocal
    compressor_tree #(
        .COUNT (17),
        .WIDTH (32)
    ) u_ratio (
        .operands     (ratio_terms),
        .sum_vector   (ratio_sum_next),
        .carry_vector (ratio_carry_next)
    );

    always @(posedge clk) begin
        ratio_sum <= ratio_sum_next;
        ratio_carry <= ratio_carry_next;
        delayed_coefficient[2] <= delayed_coefficient[1];
    end

    // Finish the ratio and clamp its index
    always @(posedge clk) begin
        if (ratio_scaled[31:6] != 26'd0) begin
            ratio_index <= 6'd63;
        end else begin
            ratio_index <= ratio_scaled[5:0];
        end
        delayed_coefficient[3] <= delayed_coefficient[2];
    end

    // Look up the gain
    always @(posedge clk) begin
        gain <= gain_entry;
        gain_full <= &gain_entry;
        delayed_coefficient[4] <= delayed_coefficient[3];
    end

    // Scale by exactly one for a full gain of 255, so that strong terms pass unchanged.
    assign product_terms[8*25 +: 25] = gain_full ? ({{9{delayed_coefficient[4][15]}}, delayed_coefficient[4]} << 8) : 25'd0;
    assign product_terms[9*25 +: 25] = 25'd128;

    // Compress the scaled coefficient and the squared gain
    compressor_tree #(
        .COUNT (10),
        .WIDTH (25)
    ) u_product (
        .operands     (product_terms),
        .sum_vector   (product_sum_next),
        .carry_vector (product_carry_next)
    );

    compressor_tree #(
        .COUNT (8),
        .WIDTH (16)
    ) u_square (
        .operands     (square_terms),
        .sum_vector   (square_sum_next),
        .carry_vector (square_carry_next)
    );

    always @(posedge clk) begin
        product_sum <= product_sum_next;
        product_carry <= product_carry_next;
        square_sum <= square_sum_next;
        square_carry <= square_carry_next;
    end

    // Round, saturate and finish the square
    always @(posedge clk) begin
        if (product_overflow) begin
            shrunk <= {product_shifted[24], {15{~product_shifted[24]}}};
        end else begin
            shrunk <= product_shifted[15:0];
        end
        gain_square <= square_sum + {square_carry, 1'b0};
    end

endmodule
