// APB slave, pclk side

module apb_slave (
    input  wire        pclk,
    input  wire        apb_rst,
    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,
    output reg         request,
    output reg  [9:0]  request_addr,
    output reg         request_write,
    output reg  [31:0] request_wdata,
    input  wire        acknowledge,
    input  wire [31:0] response_data,
    input  wire        response_error,
    input  wire        core_reset
);

    wire acknowledge_sync;
    wire core_reset_sync;
    wire setup;
    wire handshake_free;
    reg  waiting;
    reg  active;

    // Synchronize the acknowledge and the core reset
    // Neither synchronizer has a reset, so both follow the core during an
    // APB reset and the handshake state is right when it ends.
    sync_bit u_acknowledge_sync (
        .clk (pclk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    sync_bit u_core_reset_sync (
        .clk (pclk),
        .d   (core_reset),
        .q   (core_reset_sync)
    );

    assign setup = apb_psel & ~apb_penable;
    assign handshake_free = ~request & ~acknowledge_sync;

    // Run the access and the four-phase handshake
    // An access that the core reset cuts short ends at once, and its request
    // stays up until the core acknowledges it as stale.
    always @(posedge pclk) begin
        if (apb_rst) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
            request <= 1'b0;
            waiting <= 1'b0;
            active <= 1'b0;
        end else begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;

            if (request & acknowledge_sync) begin
                request <= 1'b0;
            end

            if (active & acknowledge_sync) begin
                active <= 1'b0;
                apb_pready <= 1'b1;
                apb_pslverr <= response_error;
                apb_prdata <= response_data;
            end else if ((setup | waiting | active) & core_reset_sync) begin
                waiting <= 1'b0;
                active <= 1'b0;
                apb_pready <= 1'b1;
                apb_pslverr <= 1'b1;
                apb_prdata <= 32'd0;
            end else if ((setup | waiting) & handshake_free) begin
                waiting <= 1'b0;
                active <= 1'b1;
                request <= 1'b1;
            end else if (setup) begin
                waiting <= 1'b1;
            end
        end
    end

    // Hold the address and data for the core
    always @(posedge pclk) begin
        if ((setup | waiting) & handshake_free & ~core_reset_sync) begin
            request_addr <= apb_paddr[11:2];
            request_write <= apb_pwrite;
            request_wdata <= apb_pwdata;
        end
    end

endmodule
