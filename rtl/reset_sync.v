// Reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    output reg  reset
);

    reg meta;

    // Sample the pin, then hand the reset to the domain one edge later
    always @(posedge clk) begin
        meta <= ~reset_n_in;
        reset <= meta;
    end

endmodule
