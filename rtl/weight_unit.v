// Group weight as a 9-bit float

module weight_unit (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [23:0] sigma_square,
    input  wire [24:0] gain_sum,
    input  wire [5:0]  weight_shift,
    output reg  [8:0]  weight
);

    localparam MULTIPLY_LAST = 5'd11;
    localparam FIND = 5'd12;
    localparam NORMALIZE = 5'd13;
    localparam DIVIDE_LAST = 5'd21;
    localparam ROUND = 5'd22;

    reg        busy;
    reg [4:0]  step;
    reg [24:0] multiplicand;
    reg [26:0] triple;
    reg [23:0] multiplier;
    reg [24:0] product_high;
    reg [23:0] product_low;
    reg [5:0]  top_bit;
    reg [48:0] normalized;
    reg [49:0] remainder;
    reg [7:0]  quotient;
    reg [5:0]  shift;

    wire [24:0] clamped_sum = (gain_sum == 25'd0) ? 25'd1 : gain_sum;

    // Accumulate two multiplier bits a cycle
    wire [26:0] addend = (multiplier[1:0] == 2'd0) ? 27'd0
                       : (multiplier[1:0] == 2'd1) ? {2'd0, multiplicand}
                       : (multiplier[1:0] == 2'd2) ? {1'd0, multiplicand, 1'd0}
                       : triple;
    wire [26:0] accumulated = {2'd0, product_high} + addend;

    wire [48:0] product = {product_high, product_low};

    // Find the leading one of the product
    reg [5:0] leading;
    integer position;

    always @(*) begin
        leading = 6'd0;
        for (position = 0; position < 49; position = position + 1) begin
            if (product[position]) begin
                leading = position[5:0];
            end
        end
    end

    // Subtract in two carry-select halves to keep the loop short
    wire [25:0] low_difference = {1'b0, remainder[24:0]} - {1'b0, normalized[24:0]};
    wire        low_borrow = low_difference[25];
    wire [25:0] high_plain = {1'b0, remainder[49:25]} - {2'b0, normalized[48:25]};
    wire [25:0] high_borrowed = {1'b0, remainder[49:25]} - {2'b0, normalized[48:25]} - 26'd1;
    wire [25:0] high_difference = low_borrow ? high_borrowed : high_plain;
    wire        fits = ~high_difference[25];
    wire [49:0] reduced = fits ? {high_difference[24:0], low_difference[24:0]} : remainder;

    // Round to nearest even on the quotient
    wire [6:0] mantissa = quotient[7:1];
    wire       round_up = quotient[0] & ((remainder != 50'd0) | mantissa[0]);
    wire [6:0] rounded = mantissa + {6'd0, round_up};

    // The top two mantissa bits add 1, or 2 after rounding up to 2.0.
    wire [7:0] biased = {2'd0, shift} - {2'd0, top_bit} + 8'd8 + {6'd0, rounded[6:5]};

    // Sequence the steps
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            step <= 5'd0;
        end else if (start) begin
            busy <= 1'b1;
            step <= 5'd0;
        end else if (busy) begin
            step <= step + 5'd1;
            if (step == ROUND) begin
                busy <= 1'b0;
            end
        end
    end

    // Multiply sigma squared by the gain sum
    always @(posedge clk) begin
        if (start) begin
            multiplicand <= clamped_sum;
            triple <= {2'd0, clamped_sum} + {1'd0, clamped_sum, 1'd0};
            multiplier <= sigma_square;
            product_high <= 25'd0;
            shift <= weight_shift;
        end else if (busy && step <= MULTIPLY_LAST) begin
            product_high <= accumulated[26:2];
            product_low <= {accumulated[1:0], product_low[23:2]};
            multiplier <= {2'd0, multiplier[23:2]};
        end
    end

    // Normalize the product and divide a power of two by it
    always @(posedge clk) begin
        if (busy && step == FIND) begin
            top_bit <= leading;
        end
        if (busy && step == NORMALIZE) begin
            normalized <= product << (6'd48 - top_bit);
            remainder <= {2'b01, 48'd0};
        end
        if (busy && step > NORMALIZE && step <= DIVIDE_LAST) begin
            quotient <= {quotient[6:0], fits};
            remainder <= reduced << 1;
        end
    end

    // Clamp the exponent and store the float
    always @(posedge clk) begin
        if (busy && step == ROUND) begin
            if (biased[7]) begin
                weight <= 9'd0;
            end else if (biased > 8'd15) begin
                weight <= {4'd15, 5'd31};
            end else begin
                weight <= {biased[3:0], rounded[4:0]};
            end
        end
    end

endmodule
