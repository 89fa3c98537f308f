// Front end of the group pipeline

module nr_front (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tuser,
    output wire        s_axis_tready,
    input  wire        cfg_enable,
    input  wire        cfg_enable_next,
    input  wire [11:0] cfg_height,
    input  wire        init_done,
    input  wire        back_ready,
    output wire        slot_start,
    output wire [6:0]  slot_cycle,
    output wire        s2_valid,
    output wire        s3_valid,
    output wire        s4_valid,
    output wire [72:0] s3_desc,
    output wire [72:0] s4_desc,
    output wire        patch_valid,
    output wire [79:0] patch_pixels,
    output wire        err_tlast,
    output wire        err_tuser,
    output wire        front_busy
);

    // Framed input entries
    wire         entry_valid;
    wire [1:0]   entry_kind;
    wire [39:0]  entry_data;
    wire         entry_pop;
    wire         input_busy;

    // Line buffer state and reads
    wire         stripe_open;
    wire         write_done;
    wire [11:0]  rows_written;
    wire [11:0]  last_row;
    wire         write_busy;
    wire         slice_request;
    wire [3:0]   slice_word;
    wire [19:0]  slice_rows;
    wire [159:0] slice_data;
    wire         fetch_request;
    wire [3:0]   fetch_word;
    wire [4:0]   fetch_row;
    wire         fetch_three;
    wire [99:0]  fetch_words;
    wire         band_fetched;
    wire         stripe_fetched;

    // Slot and stage state
    wire         slot_hold;
    wire         slot_advance;
    wire         enter_group;
    wire         enter_band;
    wire         s1_valid;
    wire [11:0]  s1_row;
    wire [2:0]   s1_ref;
    wire [11:0]  s2_row;
    wire [2:0]   s2_ref;
    wire         s2_last;
    wire [55:0]  s2_offsets;
    wire         target_valid;
    wire [11:0]  target_row;
    wire         shadow_full;
    wire [55:0]  match_offsets;
    wire         pipeline_busy;

    axis_in u_axis_in (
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
        .entry_valid   (entry_valid),
        .entry_kind    (entry_kind),
        .entry_data    (entry_data),
        .entry_pop     (entry_pop),
        .err_tlast     (err_tlast),
        .err_tuser     (err_tuser),
        .input_busy    (input_busy)
    );

    line_buffer u_line_buffer (
        .clk            (clk),
        .rst            (rst),
        .cfg_height     (cfg_height),
        .entry_valid    (entry_valid),
        .entry_kind     (entry_kind),
        .entry_data     (entry_data),
        .entry_pop      (entry_pop),
        .band_fetched   (band_fetched),
        .stripe_fetched (stripe_fetched),
        .stripe_open    (stripe_open),
        .write_done     (write_done),
        .rows_written   (rows_written),
        .last_row       (last_row),
        .write_busy     (write_busy),
        .slice_request  (slice_request),
        .slice_word     (slice_word),
        .slice_rows     (slice_rows),
        .slice_data     (slice_data),
        .fetch_request  (fetch_request),
        .fetch_word     (fetch_word),
        .fetch_row      (fetch_row),
        .fetch_three    (fetch_three),
        .fetch_words    (fetch_words)
    );

    block_match u_block_match (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .slot_cycle    (slot_cycle),
        .slot_hold     (slot_hold),
        .slot_advance  (slot_advance),
        .enter_group   (enter_group),
        .enter_band    (enter_band),
        .stage1_valid  (s1_valid),
        .stage1_row    (s1_row),
        .stage1_ref    (s1_ref),
        .stage2_valid  (s2_valid),
        .target_valid  (target_valid),
        .target_row    (target_row),
        .rows_written  (rows_written),
        .write_done    (write_done),
        .last_row      (last_row),
        .slice_request (slice_request),
        .slice_word    (slice_word),
        .slice_rows    (slice_rows),
        .slice_data    (slice_data),
        .shadow_full   (shadow_full),
        .match_offsets (match_offsets)
    );

    patch_fetch u_patch_fetch (
        .clk            (clk),
        .rst            (rst),
        .slot_cycle     (slot_cycle),
        .slot_hold      (slot_hold),
        .stage2_valid   (s2_valid),
        .band_row       (s2_row),
        .ref_index      (s2_ref),
        .last_group     (s2_last),
        .match_offsets  (s2_offsets),
        .last_row       (last_row),
        .fetch_request  (fetch_request),
        .fetch_word     (fetch_word),
        .fetch_row      (fetch_row),
        .fetch_three    (fetch_three),
        .fetch_words    (fetch_words),
        .patch_valid    (patch_valid),
        .patch_pixels   (patch_pixels),
        .band_fetched   (band_fetched),
        .stripe_fetched (stripe_fetched)
    );

    nr_sequencer u_sequencer (
        .clk            (clk),
        .rst            (rst),
        .cfg_height     (cfg_height),
        .back_ready     (back_ready),
        .stripe_open    (stripe_open),
        .write_done     (write_done),
        .rows_written   (rows_written),
        .shadow_full    (shadow_full),
        .stripe_fetched (stripe_fetched),
        .match_offsets  (match_offsets),
        .slot_start     (slot_start),
        .slot_cycle     (slot_cycle),
        .slot_hold      (slot_hold),
        .slot_advance   (slot_advance),
        .enter_group    (enter_group),
        .enter_band     (enter_band),
        .s1_valid       (s1_valid),
        .s2_valid       (s2_valid),
        .s3_valid       (s3_valid),
        .s4_valid       (s4_valid),
        .s1_row         (s1_row),
        .s1_ref         (s1_ref),
        .s2_row         (s2_row),
        .s2_ref         (s2_ref),
        .s2_last        (s2_last),
        .s2_offsets     (s2_offsets),
        .s3_desc        (s3_desc),
        .s4_desc        (s4_desc),
        .target_valid   (target_valid),
        .target_row     (target_row),
        .pipeline_busy  (pipeline_busy)
    );

    // Report a stripe on its way in or in the pipeline
    assign front_busy = input_busy || stripe_open || write_busy || pipeline_busy;

endmodule
