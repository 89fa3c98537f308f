// Two-flop synchronizer

module sync_bit (
    input  wire clk,
    input  wire d,
    output reg  q
);

    reg meta;

    always @(posedge clk) begin
        meta <= d;
        q <= meta;
    end

endmodule
