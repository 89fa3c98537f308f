// Slot timer and group pipeline

module nr_sequencer (
    input  wire        clk,
    input  wire        rst,
    input  wire [11:0] cfg_height,
    input  wire        back_ready,
    input  wire        stripe_open,
    input  wire        write_done,
    input  wire [11:0] rows_written,
    input  wire        shadow_full,
    input  wire        stripe_fetched,
    input  wire [55:0] match_offsets,
    output reg         slot_start,
    output reg  [6:0]  slot_cycle,
    output reg         slot_hold,
    output wire        slot_advance,
    output wire        enter_group,
    output wire        enter_band,
    output reg         s1_valid,
    output reg         s2_valid,
    output reg         s3_valid,
    output reg         s4_valid,
    output wire [11:0] s1_row,
    output wire [2:0]  s1_ref,
    output wire [11:0] s2_row,
    output wire [2:0]  s2_ref,
    output wire        s2_last,
    output wire [55:0] s2_offsets,
    output reg  [72:0] s3_desc,
    output reg  [72:0] s4_desc,
    output wire        target_valid,
    output wire [11:0] target_row,
    output wire        pipeline_busy
);

    // Stage 1 and 2 descriptors
    reg [16:0] s1_desc;
    reg [72:0] s2_desc;

    // Next group to enter stage 1
    reg        issued_all;
    reg [11:0] issue_row;
    reg [2:0]  issue_ref;
    reg        group_ready;

    wire        issue_pending = stripe_open && !issued_all;
    wire        stripe_first = issue_row == 12'd0 && issue_ref == 3'd0;
    wire        band_last = issue_row == cfg_height - 12'd4;
    wire [12:0] rows_needed = {1'b0, issue_row} + 13'd19;
    wire        rows_present = write_done || {1'b0, rows_written} > rows_needed;

    // Register the stage-1 entry condition
    always @(posedge clk) begin
        if (rst) begin
            group_ready <= 1'b0;
        end else begin
            group_ready <= issue_pending && rows_present && (issue_ref != 3'd0 || shadow_full);
        end
    end

    // Start a slot once every stage can move
    // Empty slots run only when no group of the open stripe is waiting, because the next
    // stripe's rows are written only after this stripe's last fetch.
    wire slot_end = slot_cycle == 7'd79;
    wire back_free = !s3_valid || back_ready;
    wire occupied = s1_valid || s2_valid || s3_valid || s4_valid;
    wire drain = occupied && (!issue_pending || stripe_first);

    assign slot_advance = slot_end && back_free && (group_ready || drain);
    assign enter_group = slot_advance && group_ready;
    assign enter_band = enter_group && issue_ref == 3'd0;

    // Count cycles in the slot, holding at 79
    always @(posedge clk) begin
        if (rst) begin
            slot_cycle <= 7'd79;
            slot_hold <= 1'b1;
            slot_start <= 1'b0;
        end else begin
            slot_start <= slot_advance;
            if (slot_advance) begin
                slot_cycle <= 7'd0;
                slot_hold <= 1'b0;
            end else if (slot_end) begin
                slot_hold <= 1'b1;
            end else begin
                slot_cycle <= slot_cycle + 7'd1;
            end
        end
    end

    // Walk the groups band by band
    always @(posedge clk) begin
        if (rst) begin
            issued_all <= 1'b0;
            issue_row <= 12'd0;
            issue_ref <= 3'd0;
        end else if (stripe_fetched) begin
            issued_all <= 1'b0;
            issue_row <= 12'd0;
            issue_ref <= 3'd0;
        end else if (enter_group) begin
            issue_ref <= issue_ref + 3'd1;
            if (issue_ref == 3'd7) begin
                if (band_last) begin
                    issued_all <= 1'b1;
                end else begin
                    issue_row <= issue_row + 12'd4;
                end
            end
        end
    end

    // Move the groups through the stages
    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
        end else if (slot_advance) begin
            s1_valid <= enter_group;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
        end
    end

    // Pass the descriptors on, adding the matches in stage 2
    always @(posedge clk) begin
        if (rst) begin
            s1_desc <= 17'd0;
            s2_desc <= 73'd0;
            s3_desc <= 73'd0;
            s4_desc <= 73'd0;
        end else if (slot_advance) begin
            s1_desc <= {stripe_first, band_last && issue_ref == 3'd7, issue_row, issue_ref};
            s2_desc <= {s1_desc, 56'd0};
            s3_desc <= s2_desc;
            s4_desc <= s3_desc;
        end else if (!slot_hold && slot_cycle == 7'd4) begin
            s2_desc[55:0] <= match_offsets;
        end
    end

    // Aim the shadow window at the next band to start
    assign target_valid = issue_pending && (issue_ref == 3'd0 || !band_last);
    assign target_row = issue_ref == 3'd0 ? issue_row : issue_row + 12'd4;

    assign pipeline_busy = occupied;
    assign s1_row = s1_desc[14:3];
    assign s1_ref = s1_desc[2:0];
    assign s2_row = s2_desc[70:59];
    assign s2_ref = s2_desc[58:56];
    assign s2_last = s2_desc[71];
    assign s2_offsets = s2_desc[55:0];

endmodule
