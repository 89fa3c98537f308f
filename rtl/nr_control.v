// APB control part

module nr_control (
    input  wire         pclk,
    input  wire         apb_rst,
    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         front_busy,
    input  wire         back_busy,
    input  wire         init_done,
    input  wire         err_tlast,
    input  wire         err_tuser,
    input  wire [3:0]   drop_count,
    output wire         cfg_enable,
    output wire         cfg_enable_next,
    output wire [11:0]  cfg_height,
    output wire [5:0]   cfg_weight_shift,
    output wire [767:0] noise_table,
    output wire [511:0] gain_table
);

    wire        request;
    wire [9:0]  request_addr;
    wire        request_write;
    wire [31:0] request_wdata;
    wire        acknowledge;
    wire        core_in_reset;
    wire [31:0] response_data;
    wire        response_error;
    wire        access;
    wire [31:0] access_rdata;
    wire        access_error;

    // Serve the bus in pclk
    apb_slave u_apb_slave (
        .pclk           (pclk),
        .apb_rst        (apb_rst),
        .apb_paddr      (apb_paddr),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .request        (request),
        .request_addr   (request_addr),
        .request_write  (request_write),
        .request_wdata  (request_wdata),
        .acknowledge    (acknowledge),
        .response_data  (response_data),
        .response_error (response_error),
        .core_reset     (core_in_reset)
    );

    // Cross into the core
    apb_crossing u_apb_crossing (
        .clk            (clk),
        .rst            (rst),
        .request        (request),
        .acknowledge    (acknowledge),
        .response_data  (response_data),
        .response_error (response_error),
        .in_reset       (core_in_reset),
        .access         (access),
        .access_rdata   (access_rdata),
        .access_error   (access_error)
    );

    // Keep the registers and tables
    nr_regs u_nr_regs (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .access           (access),
        .access_addr      (request_addr),
        .access_write     (request_write),
        .access_wdata     (request_wdata),
        .access_rdata     (access_rdata),
        .access_error     (access_error),
        .front_busy       (front_busy),
        .back_busy        (back_busy),
        .init_done        (init_done),
        .err_tlast        (err_tlast),
        .err_tuser        (err_tuser),
        .drop_count       (drop_count),
        .cfg_enable       (cfg_enable),
        .cfg_enable_next  (cfg_enable_next),
        .cfg_height       (cfg_height),
        .cfg_weight_shift (cfg_weight_shift),
        .noise_table      (noise_table),
        .gain_table       (gain_table)
    );

endmodule
