// APB crossing, core side

module apb_crossing (
    input  wire        clk,
    input  wire        rst,
    input  wire        request,
    output reg         acknowledge,
    output reg  [31:0] response_data,
    output reg         response_error,
    output wire        access,
    input  wire [31:0] access_rdata,
    input  wire        access_error
);

    wire request_sync;
    wire stale;
    reg  armed;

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
                armed <= 1'b1;
            end
        end else if (request_sync) begin
            acknowledge <= 1'b1;
        end else begin
            armed <= 1'b1;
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
