// Pipelined rounding divider

module divider (
    input  wire        clk,
    input  wire [10:0] weight_sum,
    input  wire [20:0] pixel_sum,
    output wire [9:0]  quotient
);

    // Stages after the saturation check, two quotient bits each
    localparam STAGES = 5;

    // Halve the rounded numerator, floor((2 Sp + Sw) / 2) = Sp + floor(Sw / 2)
    reg [21:0] dividend;
    reg [10:0] dividend_divisor;

    always @(posedge clk) begin
        dividend         <= {1'b0, pixel_sum} + {12'd0, weight_sum[10:1]};
        dividend_divisor <= weight_sum;
    end

    // Saturate when the quotient reaches 1024
    reg        saturate  [0:STAGES];
    reg [10:0] remainder [0:STAGES];
    reg [9:0]  digits    [0:STAGES];
    reg [10:0] divisor   [0:STAGES];

    always @(posedge clk) begin
        saturate[0]  <= dividend[21:10] >= {1'b0, dividend_divisor};
        remainder[0] <= dividend[20:10];
        digits[0]    <= dividend[9:0];
        divisor[0]   <= dividend_divisor;
    end

    // Subtract Sw twice per stage, once per quotient bit
    genvar stage;
    generate
        for (stage = 1; stage <= STAGES; stage = stage + 1) begin : divide_stage
            wire [11:0] trial_high   = {remainder[stage-1], digits[stage-1][9]};
            wire        fits_high    = trial_high >= {1'b0, divisor[stage-1]};
            wire [10:0] reduced_high = trial_high[10:0] - divisor[stage-1];
            wire [10:0] partial      = fits_high ? reduced_high : trial_high[10:0];

            wire [11:0] trial_low    = {partial, digits[stage-1][8]};
            wire        fits_low     = trial_low >= {1'b0, divisor[stage-1]};
            wire [10:0] reduced_low  = trial_low[10:0] - divisor[stage-1];

            always @(posedge clk) begin
                saturate[stage]  <= saturate[stage-1];
                remainder[stage] <= fits_low ? reduced_low : trial_low[10:0];
                digits[stage]    <= {digits[stage-1][7:0], fits_high, fits_low};
                divisor[stage]   <= divisor[stage-1];
            end
        end
    endgenerate

    assign quotient = saturate[STAGES] ? 10'd1023 : digits[STAGES];

endmodule
