// Group reciprocal and deviation square

module reciprocal_divider (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [11:0] sigma,
    output reg  [16:0] reciprocal,
    output reg  [23:0] sigma_square
);

    reg        busy;
    reg [2:0]  step;
    reg [11:0] divisor;
    reg [11:0] remainder;
    reg [14:0] quotient;
    reg [23:0] square_sum;
    reg [22:0] square_carry;

    // The remainder stays below the divisor, so the difference sign decides each bit.
    wire [12:0] first_trial = {remainder, 1'b0};
    wire [12:0] first_difference = first_trial - {1'b0, divisor};
    wire        first_bit = ~first_difference[12];
    wire [11:0] first_rest = first_bit ? first_difference[11:0] : first_trial[11:0];

    wire [12:0] second_trial = {first_rest, 1'b0};
    wire [12:0] second_difference = second_trial - {1'b0, divisor};
    wire        second_bit = ~second_difference[12];
    wire [11:0] second_rest = second_bit ? second_difference[11:0] : second_trial[11:0];

    wire [12*24-1:0] square_terms;
    wire [23:0]      square_sum_next;
    wire [22:0]      square_carry_next;

    // Run two restoring steps of 65536 / sigma a cycle
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            step <= 3'd0;
        end else if (start) begin
            busy <= 1'b1;
            step <= 3'd0;
        end else if (busy) begin
            step <= step + 3'd1;
            if (step == 3'd7) begin
                busy <= 1'b0;
            end
        end
    end

    // Bring down the single one of the dividend first
    always @(posedge clk) begin
        if (start) begin
            divisor <= sigma;
            quotient <= {14'd0, sigma == 12'd1};
            remainder <= {11'd0, sigma != 12'd1};
        end else if (busy) begin
            quotient <= {quotient[12:0], first_bit, second_bit};
            remainder <= second_rest;
        end
    end

    genvar position;

    generate
        for (position = 0; position < 12; position = position + 1) begin : square_term
            assign square_terms[position*24 +: 24] = divisor[position] ? ({12'd0, divisor} << position) : 24'd0;
        end
    endgenerate

    // Square the deviation while the divide runs
    compressor_tree #(
        .COUNT (12),
        .WIDTH (24)
    ) u_square (
        .operands     (square_terms),
        .sum_vector   (square_sum_next),
        .carry_vector (square_carry_next)
    );

    always @(posedge clk) begin
        square_sum <= square_sum_next;
        square_carry <= square_carry_next;
    end

    // Publish both results together
    always @(posedge clk) begin
        if (busy && step == 3'd7) begin
            reciprocal <= {quotient[14:0], first_bit, second_bit};
            sigma_square <= square_sum + {square_carry, 1'b0};
        end
    end

endmodule
