// Inverse 8-point Haar across a group

module haar_inverse (
    input  wire            clk,
    input  wire [8*16-1:0] in_values,
    output wire [8*16-1:0] out_values
);

    // The 45 of the forward basis becomes 362 here
    localparam [64*12-1:0] BASIS = {
        12'sd256, 12'sd256,  12'sd362,  12'sd0,    12'sd512,  12'sd0,    12'sd0,    12'sd0,
        12'sd256, 12'sd256,  12'sd362,  12'sd0,    -12'sd512, 12'sd0,    12'sd0,    12'sd0,
        12'sd256, 12'sd256,  -12'sd362, 12'sd0,    12'sd0,    12'sd512,  12'sd0,    12'sd0,
        12'sd256, 12'sd256,  -12'sd362, 12'sd0,    12'sd0,    -12'sd512, 12'sd0,    12'sd0,
        12'sd256, -12'sd256, 12'sd0,    12'sd362,  12'sd0,    12'sd0,    12'sd512,  12'sd0,
        12'sd256, -12'sd256, 12'sd0,    12'sd362,  12'sd0,    12'sd0,    -12'sd512, 12'sd0,
        12'sd256, -12'sd256, 12'sd0,    -12'sd362, 12'sd0,    12'sd0,    12'sd0,    12'sd512,
        12'sd256, -12'sd256, 12'sd0,    -12'sd362, 12'sd0,    12'sd0,    12'sd0,    -12'sd512
    };

    constant_matrix #(
        .IN_WIDTH  (16),
        .SUM_WIDTH (28),
        .SHIFT     (8),
        .MATRIX    (BASIS)
    ) u_matrix (
        .clk        (clk),
        .in_values  (in_values),
        .out_values (out_values)
    );

endmodule
