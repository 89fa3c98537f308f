// Front end busy flag proof

module front_busy (
    input wire clk,
    input wire rst,
    input wire [63:0] s_axis_tdata,
    input wire s_axis_tvalid,
    input wire s_axis_tlast,
    input wire s_axis_tuser,
    input wire cfg_enable_next,
    input wire [11:0] cfg_height,
    input wire init_done,
    input wire back_ready
);

    localparam COPY_IDLE  = 2'd0;
    localparam COPY_READ  = 2'd1;
    localparam COPY_WAIT  = 2'd2;
    localparam COPY_WRITE = 2'd3;
    localparam KIND_REPEAT = 2'd1;

    // Model the configuration registers
    // HEIGHT takes a write only while the block is idle, and any legal value
    // may arrive then. The other causes of busy are left out, which allows more.
    reg        cfg_enable;
    reg [11:0] height;
    reg        started = 1'b0;
    wire       front_busy;
    wire       height_valid = cfg_height[1:0] == 2'd0 && cfg_height[11:4] != 8'd0;

    always @(posedge clk) begin
        started <= 1'b1;
        if (rst) begin
            cfg_enable <= 1'b0;
            height <= 12'd64;
        end else begin
            cfg_enable <= cfg_enable_next;
            if (!front_busy && height_valid) begin
                height <= cfg_height;
            end
        end
    end

    // Collect the exposed internal signals
    wire        write_busy, input_busy, stripe_open, pipeline_busy;
    wire        write_done, pending_valid, pending_read, pending_row_end;
    wire [1:0]  copy_state, copy_delay, entry_kind;
    wire [11:0] load_row, rows_written;
    wire [3:0]  load_word;
    wire        entry_valid;
    wire [4:0]  fifo_count;
    wire [3:0]  fifo_read, fifo_write;
    wire        slot_hold, slot_start, s1_valid, s2_valid, issued_all, group_ready, stripe_fetched;
    wire [6:0]  slot_cycle;
    wire [16:0] s1_desc;
    wire [72:0] s2_desc;
    wire [11:0] issue_row;
    wire [2:0]  issue_ref;

    nr_front dut (
        .clk(clk), .rst(rst), .scan_en(1'b0),
        .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tlast(s_axis_tlast), .s_axis_tuser(s_axis_tuser),
        .s_axis_tready(), .cfg_enable(cfg_enable), .cfg_enable_next(cfg_enable_next), .cfg_height(height),
        .init_done(init_done), .back_ready(back_ready),
        .slot_start(), .slot_cycle(), .s2_valid(), .s3_valid(), .s4_valid(), .s3_desc(), .s4_desc(),
        .patch_valid(), .patch_pixels(), .err_tlast(), .err_tuser(), .front_busy(front_busy),
        .write_busy_probe(write_busy), .input_busy_probe(input_busy), .stripe_open_probe(stripe_open), .pipeline_busy_probe(pipeline_busy),
        .write_done_probe(write_done), .pending_valid_probe(pending_valid), .pending_read_probe(pending_read),
        .pending_row_end_probe(pending_row_end), .copy_state_probe(copy_state), .copy_delay_probe(copy_delay),
        .load_row_probe(load_row), .load_word_probe(load_word), .rows_written_probe(rows_written),
        .entry_valid_probe(entry_valid), .entry_kind_probe(entry_kind),
        .fifo_count_probe(fifo_count), .fifo_read_probe(fifo_read), .fifo_write_probe(fifo_write),
        .slot_hold_probe(slot_hold), .slot_cycle_probe(slot_cycle), .slot_start_probe(slot_start),
        .s1_valid_probe(s1_valid), .s2_valid_probe(s2_valid), .s1_desc_probe(s1_desc), .s2_desc_probe(s2_desc),
        .issued_all_probe(issued_all), .issue_row_probe(issue_row), .issue_ref_probe(issue_ref),
        .group_ready_probe(group_ready), .stripe_fetched_probe(stripe_fetched)
    );

    // Derive the helper terms
    wire s1_last = s1_desc[15];
    wire s2_last = s2_desc[71];
    wire row_end_pending = pending_valid && !pending_read && pending_row_end && copy_state != COPY_WRITE;
    wire rows_present = write_done || {1'b0, rows_written} > {1'b0, issue_row} + 13'd19;
    wire fetch_window = !slot_hold && slot_cycle <= 7'd63;

    // Start in reset
    always @(*) begin
        if (!started) assume(rst);
        if (started) begin
            // Check that write_busy is never the only busy term
            p_main: assert(!write_busy || input_busy || stripe_open || pipeline_busy);

            // Check the height register
            h_height: assert(height[1:0] == 2'd0 && height[11:4] != 8'd0);

            // Relate the line buffer writes and copies
            l_busy: assert(!write_busy || stripe_open && !write_done);
            l_read: assert(copy_state != COPY_READ || pending_valid && pending_read);
            l_wait: assert(copy_state != COPY_WAIT || !pending_valid && copy_delay <= 2'd1);
            l_write: assert(copy_state != COPY_WRITE || pending_valid && !pending_read && pending_row_end == (load_word == 4'd15));
            l_idle: assert(copy_state != COPY_IDLE || !pending_valid || !pending_read);
            l_head: assert(copy_state == COPY_IDLE || entry_valid && entry_kind == KIND_REPEAT);
            l_copy_row: assert(copy_state == COPY_IDLE || load_row != height);
            l_rows: assert(!stripe_open || load_row <= height && rows_written <= load_row
                           && rows_written + {11'd0, row_end_pending} == load_row);

            // Bound the entry FIFO
            f_count: assert(fifo_count <= 5'd16 && fifo_count[3:0] == fifo_write - fifo_read);

            // Bound the slot timer
            s_hold: assert(slot_cycle <= 7'd79 && (!slot_hold || slot_cycle == 7'd79));
            s_start: assert(slot_start == (!slot_hold && slot_cycle == 7'd0));

            // Follow the group with the last-group flag
            g_ready: assert(!group_ready || slot_start || stripe_open && !issued_all && rows_present);
            g_s1: assert(!(s1_valid && s1_last) || stripe_open && write_done && issued_all && !(s2_valid && s2_last));
            g_s2: assert(!(s2_valid && s2_last) || !s1_valid);
            g_s2_fetch: assert(!(s2_valid && s2_last && fetch_window) || stripe_open && write_done && issued_all);
            g_s2_end: assert(!(s2_valid && s2_last && !slot_hold && slot_cycle == 7'd64) || stripe_fetched);
            g_fetched: assert(!stripe_fetched || s2_valid && s2_last && !slot_hold && slot_cycle == 7'd64
                              && stripe_open && write_done && issued_all);
        end
    end

endmodule
