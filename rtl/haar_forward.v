// Forward 8-point Haar across a group

module haar_forward (
    input  wire           clk,
    input  wire [8*16-1:0] in_values,
    output wire [8*16-1:0] out_values
);

    // Rows act on the pair sums 0 to 3 and the pair differences 4 to 7
    localparam [64*12-1:0] PAIRED = {
        12'sd32,  12'sd32,  12'sd32,  12'sd32,  12'sd0,   12'sd0,   12'sd0,   12'sd0,
        12'sd32,  12'sd32,  -12'sd32, -12'sd32, 12'sd0,   12'sd0,   12'sd0,   12'sd0,
        12'sd45,  -12'sd45, 12'sd0,   12'sd0,   12'sd0,   12'sd0,   12'sd0,   12'sd0,
        12'sd0,   12'sd0,   12'sd45,  -12'sd45, 12'sd0,   12'sd0,   12'sd0,   12'sd0,
        12'sd0,   12'sd0,   12'sd0,   12'sd0,   12'sd64,  12'sd0,   12'sd0,   12'sd0,
        12'sd0,   12'sd0,   12'sd0,   12'sd0,   12'sd0,   12'sd64,  12'sd0,   12'sd0,
        12'sd0,   12'sd0,   12'sd0,   12'sd0,   12'sd0,   12'sd0,   12'sd64,  12'sd0,
        12'sd0,   12'sd0,   12'sd0,   12'sd0,   12'sd0,   12'sd0,   12'sd0,   12'sd64
    };

    reg [8*17-1:0] pairs;

    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : pair
            wire signed [15:0] first = in_values[(2*index)*16 +: 16];
            wire signed [15:0] second = in_values[(2*index+1)*16 +: 16];

            // Add and subtract neighbouring patches
            always @(posedge clk) begin
                pairs[index*17 +: 17] <= first + second;
                pairs[(index+4)*17 +: 17] <= first - second;
            end
        end
    endgenerate

    constant_matrix #(
        .IN_WIDTH  (17),
        .SUM_WIDTH (26),
        .SHIFT     (8),
        .MATRIX    (PAIRED)
    ) u_matrix (
        .clk        (clk),
        .in_values  (pairs),
        .out_values (out_values)
    );

endmodule
