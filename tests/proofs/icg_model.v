// Clock gate cell function

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg open;

    // Latch the enable while the clock is low
    always @(*) begin
        if (!CLK) begin
            open = ENA | SE;
        end
    end

    assign GCLK = CLK & open;

endmodule
