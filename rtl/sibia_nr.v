// Sibia-NR denoiser top

module sibia_nr (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tuser,
    output wire        s_axis_tready,
    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tlast,
    output wire        m_axis_tuser,
    input  wire        m_axis_tready,
    input  wire        pclk,
    input  wire        presetn,
    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    wire         rst;
    wire         apb_rst;
    wire         slot_start;
    wire [6:0]   slot_cycle;
    wire         s2_valid;
    wire         s3_valid;
    wire         s4_valid;
    wire [72:0]  s3_desc;
    wire [72:0]  s4_desc;
    wire         patch_valid;
    wire [79:0]  patch_pixels;
    wire         pix_valid;
    wire [79:0]  pix_data;
    wire [8:0]   pix_weight;
    wire         back_ready;
    wire         init_done;
    wire [3:0]   drop_count;
    wire         err_tlast;
    wire         err_tuser;
    wire         front_busy;
    wire         back_busy;
    wire         cfg_enable;
    wire         cfg_enable_next;
    wire [11:0]  cfg_height;
    wire [5:0]   cfg_weight_shift;
    wire [767:0] noise_table;
    wire [511:0] gain_table;

    // Synchronize the resets
    reset_sync u_core_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n),
        .reset      (rst)
    );

    reset_sync u_apb_reset_sync (
        .clk        (pclk),
        .reset_n_in (presetn),
        .reset      (apb_rst)
    );

    // Tie off the scan outputs
    // The chains are stitched after placement, which rewires scan_in and
    // scan_out, so the RTL leaves scan_in unread.
    assign scan_out = 8'd0;

    // Receive, buffer and match the input
    nr_front u_nr_front (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tready (s_axis_tready),
        .cfg_enable    (cfg_enable),
        .cfg_enable_next (cfg_enable_next),
        .cfg_height    (cfg_height),
        .init_done     (init_done),
        .back_ready    (back_ready),
        .slot_start    (slot_start),
        .slot_cycle    (slot_cycle),
        .s2_valid      (s2_valid),
        .s3_valid      (s3_valid),
        .s4_valid      (s4_valid),
        .s3_desc       (s3_desc),
        .s4_desc       (s4_desc),
        .patch_valid   (patch_valid),
        .patch_pixels  (patch_pixels),
        .err_tlast     (err_tlast),
        .err_tuser     (err_tuser),
        .front_busy    (front_busy)
    );

    // Transform and filter the groups
    nr_transform u_nr_transform (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .slot_start       (slot_start),
        .slot_cycle       (slot_cycle),
        .s2_valid         (s2_valid),
        .s3_valid         (s3_valid),
        .s4_valid         (s4_valid),
        .patch_valid      (patch_valid),
        .patch_pixels     (patch_pixels),
        .cfg_weight_shift (cfg_weight_shift),
        .noise_table      (noise_table),
        .gain_table       (gain_table),
        .pix_valid        (pix_valid),
        .pix_data         (pix_data),
        .pix_weight       (pix_weight)
    );

    // Aggregate, divide and send the output
    nr_back u_nr_back (
        .clk           (clk),
        .rst           (rst),
        .slot_start    (slot_start),
        .s3_valid      (s3_valid),
        .s3_desc       (s3_desc),
        .s4_valid      (s4_valid),
        .s4_desc       (s4_desc),
        .pix_valid     (pix_valid),
        .pix_data      (pix_data),
        .pix_weight    (pix_weight),
        .cfg_height    (cfg_height),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tready (m_axis_tready),
        .back_ready    (back_ready),
        .init_done     (init_done),
        .drop_count    (drop_count),
        .back_busy     (back_busy)
    );

    // Serve the bus, registers and tables
    nr_control u_nr_control (
        .pclk             (pclk),
        .apb_rst          (apb_rst),
        .apb_paddr        (apb_paddr),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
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
