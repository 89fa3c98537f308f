// Block matcher

module block_match (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [6:0]   slot_cycle,
    input  wire         slot_hold,
    input  wire         slot_advance,
    input  wire         enter_group,
    input  wire         enter_band,
    input  wire         stage1_valid,
    input  wire [11:0]  stage1_row,
    input  wire [2:0]   stage1_ref,
    input  wire         stage2_valid,
    input  wire         target_valid,
    input  wire [11:0]  target_row,
    input  wire [11:0]  rows_written,
    input  wire         write_done,
    input  wire [11:0]  last_row,
    output reg          slice_request,
    output reg  [3:0]   slice_word,
    output reg  [19:0]  slice_rows,
    input  wire [159:0] slice_data,
    output wire         shadow_full,
    output reg  [55:0]  match_offsets
);

    localparam SHADOW_EMPTY   = 2'd0;
    localparam SHADOW_LOADING = 2'd1;
    localparam SHADOW_FULL    = 2'd2;

    integer row;
    integer column;
    integer position;
    integer rank;

    // Window arrays, one vector of 12 samples per binned row
    wire [143:0] window_row [0:11];
    wire [47:0]  side_pair [0:5];
    wire [47:0]  shadow_group [0:35];
    wire [143:0] shadow_row [0:11];
    wire [11:0]  window_clock;
    wire [5:0]   side_clock;
    wire [35:0]  shadow_clock;

    // Shadow load state
    reg  [1:0]   shadow_state;
    reg  [11:0]  shadow_band;
    reg  [2:0]   shadow_part;
    reg  [2:0]   shadow_column;
    reg  [5:0]   shadow_written;

    // Slice tags on their way to the data
    reg  [6:0]   tag_delay [0:3];
    reg  [3:0]   tag_valid;

    // Bin a slice into four samples
    wire [39:0] lane [0:3];
    assign lane[0] = slice_data[39:0];
    assign lane[1] = slice_data[79:40];
    assign lane[2] = slice_data[119:80];
    assign lane[3] = slice_data[159:120];

    wire [11:0] binned_upper_left = {2'd0, lane[0][9:0]} + {2'd0, lane[0][19:10]} + {2'd0, lane[1][9:0]} + {2'd0, lane[1][19:10]};
    wire [11:0] binned_upper_right = {2'd0, lane[0][29:20]} + {2'd0, lane[0][39:30]} + {2'd0, lane[1][29:20]} + {2'd0, lane[1][39:30]};
    wire [11:0] binned_lower_left = {2'd0, lane[2][9:0]} + {2'd0, lane[2][19:10]} + {2'd0, lane[3][9:0]} + {2'd0, lane[3][19:10]};
    wire [11:0] binned_lower_right = {2'd0, lane[2][29:20]} + {2'd0, lane[2][39:30]} + {2'd0, lane[3][29:20]} + {2'd0, lane[3][39:30]};
    wire [47:0] binned = {binned_lower_right, binned_lower_left, binned_upper_right, binned_upper_left};

    // Decode the landing slice
    wire       land_valid = tag_valid[3];
    wire       land_shadow = tag_delay[3][6];
    wire [2:0] land_part = tag_delay[3][5:3];
    wire [2:0] land_column = tag_delay[3][2:0];

    // Store the side columns and the shadow window on gated clocks
    genvar index;
    genvar sample;
    generate
        for (index = 0; index < 6; index = index + 1) begin : g_side
            localparam integer PART = index;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (land_valid && !land_shadow && land_part == PART[2:0]),
                .test_enable (scan_en),
                .gated_clk   (side_clock[index])
            );

            reg [47:0] stored;

            always @(posedge side_clock[index]) begin
                stored <= binned;
            end

            assign side_pair[index] = stored;
        end

        for (index = 0; index < 36; index = index + 1) begin : g_shadow
            localparam integer PART = index / 6;
            localparam integer COLUMN = index % 6;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (land_valid && land_shadow && land_part == PART[2:0] && land_column == COLUMN[2:0]),
                .test_enable (scan_en),
                .gated_clk   (shadow_clock[index])
            );

            reg [47:0] stored;

            always @(posedge shadow_clock[index]) begin
                stored <= binned;
            end

            assign shadow_group[index] = stored;
        end

        for (index = 0; index < 12; index = index + 1) begin : g_shadow_row
            for (sample = 0; sample < 12; sample = sample + 1) begin : g_sample
                assign shadow_row[index][12*sample +: 12] =
                    shadow_group[(index / 2) * 6 + sample / 2][12 * (2 * (index % 2) + sample % 2) +: 12];
            end
        end
    endgenerate

    // Shift in the side columns, or swap in the shadow at a band start
    generate
        for (index = 0; index < 12; index = index + 1) begin : g_window
            clock_gate u_gate (
                .clk         (clk),
                .enable      (slot_advance && enter_group),
                .test_enable (scan_en),
                .gated_clk   (window_clock[index])
            );

            reg [143:0] stored;

            always @(posedge window_clock[index]) begin
                if (enter_band) begin
                    stored <= shadow_row[index];
                end else begin
                    stored <= {side_pair[index / 2][24 * (index % 2) +: 24], stored[143:24]};
                end
            end

            assign window_row[index] = stored;
        end
    endgenerate

    // Schedule slice reads around the patch fetch
    wire running = !slot_hold;
    wire fetch_cycle = running && stage2_valid && slot_cycle < 7'd64;
    wire step_cycle = running && stage1_valid && stage1_ref != 3'd7 && slot_cycle >= 7'd64 && slot_cycle < 7'd70;
    wire [2:0] step_part = slot_cycle[2:0];
    wire shadow_cycle = !fetch_cycle && !step_cycle && shadow_state == SHADOW_LOADING && shadow_part != 3'd6;

    // Clamp the four rows of a slice to the stripe
    wire [11:0] slice_band = step_cycle ? stage1_row : shadow_band;
    wire [2:0]  slice_part = step_cycle ? step_part : shadow_part;
    wire [13:0] slice_base = {2'd0, slice_band} - 14'd8 + {9'd0, slice_part, 2'd0};
    reg  [13:0] lane_row;
    reg  [19:0] clamped_rows;

    always @(*) begin
        for (row = 0; row < 4; row = row + 1) begin
            lane_row = {slice_base[13:2], 2'd0} + row[13:0];
            if (slice_base[13]) begin
                clamped_rows[5*row +: 5] = 5'd0;
            end else if (lane_row > {2'd0, last_row}) begin
                clamped_rows[5*row +: 5] = last_row[4:0];
            end else begin
                clamped_rows[5*row +: 5] = lane_row[4:0];
            end
        end
    end

    always @(posedge clk) begin
        slice_word <= step_cycle ? {1'b1, stage1_ref} : {1'b0, shadow_column} + 4'd2;
        slice_rows <= clamped_rows;
        tag_delay[0] <= {!step_cycle, slice_part, shadow_column};
        tag_delay[1] <= tag_delay[0];
        tag_delay[2] <= tag_delay[1];
        tag_delay[3] <= tag_delay[2];
    end

    always @(posedge clk) begin
        if (rst) begin
            slice_request <= 1'b0;
            tag_valid <= 4'd0;
        end else begin
            slice_request <= step_cycle || shadow_cycle;
            tag_valid <= {tag_valid[2:0], step_cycle || shadow_cycle};
        end
    end

    // Load the next band's first window in spare cycles
    wire [12:0] target_last = {1'b0, target_row} + 13'd15;
    wire        target_rows = write_done || {1'b0, rows_written} > target_last;
    wire        swap = slot_advance && enter_band;

    always @(posedge clk) begin
        if (rst) begin
            shadow_state <= SHADOW_EMPTY;
            shadow_band <= 12'd0;
            shadow_part <= 3'd0;
            shadow_column <= 3'd0;
            shadow_written <= 6'd0;
        end else if (swap) begin
            shadow_state <= SHADOW_EMPTY;
        end else begin
            if (shadow_state == SHADOW_EMPTY && target_valid && target_rows) begin
                shadow_state <= SHADOW_LOADING;
                shadow_band <= target_row;
                shadow_part <= 3'd0;
                shadow_column <= 3'd0;
                shadow_written <= 6'd0;
            end
            if (shadow_cycle) begin
                if (shadow_column == 3'd5) begin
                    shadow_column <= 3'd0;
                    shadow_part <= shadow_part + 3'd1;
                end else begin
                    shadow_column <= shadow_column + 3'd1;
                end
            end
            if (land_valid && land_shadow) begin
                shadow_written <= shadow_written + 6'd1;
                if (shadow_written == 6'd35) begin
                    shadow_state <= SHADOW_FULL;
                end
            end
        end
    end

    assign shadow_full = shadow_state == SHADOW_FULL;

    // Step through the candidates, dy outer and dx inner, skipping the reference
    reg  [3:0] candidate_row;
    reg  [3:0] candidate_column;
    wire       issue = running && stage1_valid;

    always @(posedge clk) begin
        if (rst || slot_advance) begin
            candidate_row <= 4'd0;
            candidate_column <= 4'd0;
        end else if (issue) begin
            if (candidate_column == 4'd8) begin
                candidate_column <= 4'd0;
                candidate_row <= candidate_row + 4'd1;
            end else if (candidate_row == 4'd4 && candidate_column == 4'd3) begin
                candidate_column <= 4'd5;
            end else begin
                candidate_column <= candidate_column + 4'd1;
            end
        end
    end

    // Select the candidate rows, then its columns
    // Row and column indices past the window are never issued; they read zero
    // so that no select reaches outside the arrays.
    reg [191:0] selected_row [0:3];
    reg [191:0] candidate;
    reg [191:0] reference;
    reg [3:0]   row_index;

    always @(*) begin
        for (row = 0; row < 4; row = row + 1) begin
            row_index = candidate_row + row[3:0];
            selected_row[row] = row_index < 4'd12 ? {48'd0, window_row[row_index]} : 192'd0;
            for (column = 0; column < 4; column = column + 1) begin
                candidate[48*row + 12*column +: 12] = selected_row[row][12*(candidate_column + column[3:0]) +: 12];
                reference[48*row + 12*column +: 12] = window_row[4 + row][12*(4 + column) +: 12];
            end
        end
    end

    // Score the candidate over four stages
    reg  [191:0] candidate_sample;
    reg  [191:0] reference_sample;
    reg  [191:0] difference;
    reg  [55:0]  quarter_sum;
    reg  [15:0]  score;
    reg  [3:0]   score_valid;
    reg  [3:0]   score_first;
    reg  [3:0]   score_last;
    reg  [7:0]   score_offset [0:3];
    reg  [12:0]  signed_difference;
    reg  [191:0] next_difference;

    always @(posedge clk) begin
        candidate_sample <= candidate;
        reference_sample <= reference;
        score_offset[0] <= {candidate_row - 4'd4, candidate_column - 4'd4};
        score_offset[1] <= score_offset[0];
        score_offset[2] <= score_offset[1];
        score_offset[3] <= score_offset[2];
    end

    always @(*) begin
        for (position = 0; position < 16; position = position + 1) begin
            signed_difference = {1'b0, candidate_sample[12*position +: 12]} - {1'b0, reference_sample[12*position +: 12]};
            next_difference[12*position +: 12] = signed_difference[12] ? 12'd0 - signed_difference[11:0] : signed_difference[11:0];
        end
    end

    always @(posedge clk) begin
        difference <= next_difference;
    end

    always @(posedge clk) begin
        for (position = 0; position < 4; position = position + 1) begin
            quarter_sum[14*position +: 14] <= {2'd0, difference[48*position +: 12]}
                                            + {2'd0, difference[48*position + 12 +: 12]}
                                            + {2'd0, difference[48*position + 24 +: 12]}
                                            + {2'd0, difference[48*position + 36 +: 12]};
        end
    end

    always @(posedge clk) begin
        score <= {2'd0, quarter_sum[13:0]} + {2'd0, quarter_sum[27:14]}
               + {2'd0, quarter_sum[41:28]} + {2'd0, quarter_sum[55:42]};
    end

    always @(posedge clk) begin
        if (rst) begin
            score_valid <= 4'd0;
        end else begin
            score_valid <= {score_valid[2:0], issue};
        end
        score_first <= {score_first[2:0], slot_cycle == 7'd0};
        score_last <= {score_last[2:0], slot_cycle == 7'd79};
    end

    // Keep the seven lowest scores
    // A new score displaces only a strictly higher one, so a tie keeps the earlier candidate.
    reg [6:0]  kept_valid;
    reg [15:0] kept_score [0:6];
    reg [7:0]  kept_offset [0:6];
    reg [6:0]  base_valid;
    reg [6:0]  lower;
    reg [6:0]  shifted;
    reg [6:0]  next_valid;
    reg [15:0] next_score [0:6];
    reg [7:0]  next_offset [0:6];

    always @(*) begin
        base_valid = score_first[3] ? 7'd0 : kept_valid;
        for (rank = 0; rank < 7; rank = rank + 1) begin
            lower[rank] = !base_valid[rank] || score < kept_score[rank];
        end
        shifted = {lower[5:0], 1'b0};
        for (rank = 0; rank < 7; rank = rank + 1) begin
            if (!lower[rank]) begin
                next_valid[rank] = base_valid[rank];
                next_score[rank] = kept_score[rank];
                next_offset[rank] = kept_offset[rank];
            end else if (shifted[rank]) begin
                next_valid[rank] = base_valid[(rank + 6) % 7];
                next_score[rank] = kept_score[(rank + 6) % 7];
                next_offset[rank] = kept_offset[(rank + 6) % 7];
            end else begin
                next_valid[rank] = 1'b1;
                next_score[rank] = score;
                next_offset[rank] = score_offset[3];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            kept_valid <= 7'd0;
        end else if (score_valid[3]) begin
            kept_valid <= next_valid;
        end
        if (score_valid[3]) begin
            for (rank = 0; rank < 7; rank = rank + 1) begin
                kept_score[rank] <= next_score[rank];
                kept_offset[rank] <= next_offset[rank];
            end
        end
    end

    // Hand over the ranked offsets after the last candidate
    // The last candidate of a group is ranked at the end of cycle 3 of the next slot.
    always @(posedge clk) begin
        if (rst) begin
            match_offsets <= 56'd0;
        end else if (score_valid[3] && score_last[3]) begin
            for (rank = 0; rank < 7; rank = rank + 1) begin
                match_offsets[8*rank +: 8] <= next_offset[rank];
            end
        end
    end

endmodule
