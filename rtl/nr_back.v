// Aggregation and output part

module nr_back (
    input  wire        clk,
    input  wire        rst,
    input  wire        slot_start,
    input  wire        s3_valid,
    input  wire [72:0] s3_desc,
    input  wire        s4_valid,
    input  wire [72:0] s4_desc,
    input  wire        pix_valid,
    input  wire [79:0] pix_data,
    input  wire [8:0]  pix_weight,
    input  wire [11:0] cfg_height,
    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tlast,
    output wire        m_axis_tuser,
    input  wire        m_axis_tready,
    output wire        back_ready,
    output wire        init_done,
    output wire [3:0]  drop_count,
    output wire        back_busy
);

    wire [3:0]   bank_read_enable;
    wire [27:0]  bank_read_addr;
    wire [255:0] bank_read_data;
    wire [3:0]   bank_write_enable;
    wire [27:0]  bank_write_addr;
    wire [255:0] bank_write_data;

    wire         word_valid;
    wire [63:0]  word_data;
    wire         word_first;
    wire         word_end;

    wire         beat_valid;
    wire [39:0]  beat_data;
    wire         beat_last;
    wire         beat_user;
    wire         beat_end;
    wire         beat_ready;
    wire         beat_sent;
    wire         stripe_sent;

    // Accumulate groups and read out completed rows
    aggregate u_aggregate (
        .clk               (clk),
        .rst               (rst),
        .slot_start        (slot_start),
        .s3_valid          (s3_valid),
        .s3_first          (s3_desc[72]),
        .s3_band_row       (s3_desc[70:59]),
        .s4_valid          (s4_valid),
        .s4_desc           (s4_desc),
        .pix_valid         (pix_valid),
        .pix_data          (pix_data),
        .pix_weight        (pix_weight),
        .cfg_height        (cfg_height),
        .beat_sent         (beat_sent),
        .stripe_sent       (stripe_sent),
        .back_ready        (back_ready),
        .init_done         (init_done),
        .drop_count        (drop_count),
        .back_busy         (back_busy),
        .word_valid        (word_valid),
        .word_data         (word_data),
        .word_first        (word_first),
        .word_end          (word_end),
        .bank_read_enable  (bank_read_enable),
        .bank_read_addr    (bank_read_addr),
        .bank_read_data    (bank_read_data),
        .bank_write_enable (bank_write_enable),
        .bank_write_addr   (bank_write_addr),
        .bank_write_data   (bank_write_data)
    );

    // Place word column w of the ring in bank w mod 4
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : sums
            agg_bank u_agg_bank (
                .clk          (clk),
                .read_enable  (bank_read_enable[bank]),
                .read_addr    (bank_read_addr[7*bank +: 7]),
                .read_data    (bank_read_data[64*bank +: 64]),
                .write_enable (bank_write_enable[bank]),
                .write_addr   (bank_write_addr[7*bank +: 7]),
                .write_data   (bank_write_data[64*bank +: 64])
            );
        end
    endgenerate

    // Divide and pack output beats
    normalize u_normalize (
        .clk        (clk),
        .rst        (rst),
        .word_valid (word_valid),
        .word_data  (word_data),
        .word_first (word_first),
        .word_end   (word_end),
        .beat_ready (beat_ready),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_last  (beat_last),
        .beat_user  (beat_user),
        .beat_end   (beat_end)
    );

    // Drive the output stream
    axis_out u_axis_out (
        .clk           (clk),
        .rst           (rst),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_last     (beat_last),
        .beat_user     (beat_user),
        .beat_end      (beat_end),
        .beat_ready    (beat_ready),
        .beat_sent     (beat_sent),
        .stripe_sent   (stripe_sent),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tready (m_axis_tready)
    );

endmodule
