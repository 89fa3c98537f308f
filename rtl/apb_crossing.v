// APB crossing, core side

module apb_crossing (
    input  wire        clk,
    input  wire        rst,
    input  wire        request,
    output reg         acknowledge,
    output reg  [31:0] response_data,
    output reg         response_error,
    output reg         in_reset,
    output wire        access,
    input  wire [31:0] access_rdata,
    input  wire        access_error
);

    localparam HOLD_CYCLES = 16;

    wire       request_sync;
    wire       stale;
    reg        armed;
    reg  [3:0] hold_count;

    // Synchronize the request
    // This synchronizer has no reset, so that it follows the request while
    // the core is in reset.
    sync_bit u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    // Act on a request only after seeing it low since reset
    // The access is also held off in the reset cycles themselves, because
    // the table flops have no reset and would take the write.
    assign access = request_sync & ~acknowledge & armed & ~rst;
    assign stale = request_sync & ~acknowledge & ~armed;

    always @(posedge clk) begin
        if (rst) begin
            acknowledge <= 1'b0;
            armed <= 1'b0;
        end else if (acknowledge) begin
            if (~request_sync) begin
                acknowledge <= 1'b0;
                armed <= ~in_reset;
            end
        end else if (request_sync) begin
            acknowledge <= 1'b1;
        end else begin
            armed <= ~in_reset;
        end
    end

    // Hold the in-reset flag after reset
    // Keep in_reset high and the core disarmed for HOLD_CYCLES cycles after
    // the reset ends. The reset clears the acknowledge, which the APB side
    // takes for the end of a handshake, so a waiting access can raise its
    // request up to two pclk cycles after the reset acts, and that request
    // must still be answered as stale. At 800 ps with a 4-cycle reset this
    // needs 12 cycles.
    always @(posedge clk) begin
        if (rst) begin
            in_reset <= 1'b1;
            hold_count <= HOLD_CYCLES - 1;
        end else if (hold_count != 4'd0) begin
            hold_count <= hold_count - 4'd1;
        end else begin
            in_reset <= 1'b0;
        end
    end

    // Hold the response until the next request
    always @(posedge clk) begin
        if (access | stale) begin
            response_data <= stale ? 32'd0 : access_rdata;
            response_error <= stale | access_error;
        end
    end

endmodule
