// Group Haar and shrink stage

module group_filter (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         slot_start,
    input  wire         s3_valid,
    input  wire         slot_half,
    input  wire         write_phase,
    output wire         stack_read,
    output wire [5:0]   read_address,
    input  wire [255:0] read_data,
    output wire         stack_write,
    output wire [5:0]   write_address,
    output wire [255:0] write_data,
    input  wire [16:0]  reciprocal_next,
    input  wire [23:0]  sigma_square_next,
    input  wire [511:0] gain_table,
    input  wire [5:0]   weight_shift,
    output wire [8:0]   weight
);

    localparam LANES = 8;
    localparam PIPE_DEPTH = 12;
    localparam LOAD_RECIPROCAL = 7'd20;
    localparam LAST_COUNT = 7'd79;

    reg       pending;
    reg       pending_half;
    reg       running;
    reg [6:0] count;
    reg       group_half;

    reg       load_write;
    reg [2:0] load_patch;
    reg       load_buffer;

    reg [16:0] group_reciprocal;
    reg [23:0] group_sigma_square;

    reg [8*16-1:0] haar_input;

    reg       tag_valid [0:PIPE_DEPTH-1];
    reg       tag_first [0:PIPE_DEPTH-1];
    reg       tag_last [0:PIPE_DEPTH-1];
    reg [1:0] tag_word [0:PIPE_DEPTH-1];
    reg [3:0] tag_position [0:PIPE_DEPTH-1];
    reg       tag_half [0:PIPE_DEPTH-1];

    reg [18:0] square_sum;
    reg [17:0] square_carry;
    reg [18:0] square_total;
    reg [24:0] gain_sum;
    reg        weight_start;

    reg       flush_active;
    reg [2:0] flush_patch;
    reg [1:0] flush_word;
    reg       flush_buffer;
    reg       flush_half;

    // Start in a write cycle, so that count 0 is a read cycle
    wire start = pending & write_phase;
    wire processing = running & (count >= 7'd16);
    wire [5:0] process_offset = count[5:0] - 6'd16;

    wire [8*16-1:0] turn_values;
    wire [8*16-1:0] haar_values;
    wire [8*16-1:0] shrunk_values;
    wire [8*16-1:0] gain_squares;
    wire [8*16-1:0] filtered_values;

    wire [8*19-1:0] square_terms;
    wire [18:0]     square_sum_next;
    wire [17:0]     square_carry_next;

    wire       out_valid = tag_valid[PIPE_DEPTH-1];
    wire [3:0] out_position = tag_position[PIPE_DEPTH-1];

    integer depth;
    genvar lane;

    // Count the cycles of the group
    always @(posedge clk) begin
        if (rst) begin
            pending <= 1'b0;
            running <= 1'b0;
            count <= 7'd0;
        end else begin
            if (slot_start && s3_valid) begin
                pending <= 1'b1;
            end else if (start) begin
                pending <= 1'b0;
            end
            if (start) begin
                running <= 1'b1;
                count <= 7'd0;
            end else if (running) begin
                count <= count + 7'd1;
                if (count == LAST_COUNT) begin
                    running <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (slot_start) begin
            pending_half <= slot_half;
        end
        if (start) begin
            group_half <= pending_half;
        end
    end

    // Read word w of every patch in 16 cycles, on read cycles
    assign stack_read = running & ~count[0] & ~count[6];
    assign read_address = {~group_half, count[3:1], count[5:4]};

    always @(posedge clk) begin
        if (rst) begin
            load_write <= 1'b0;
        end else begin
            load_write <= stack_read;
        end
    end

    always @(posedge clk) begin
        load_patch <= count[3:1];
        load_buffer <= count[4];
    end

    corner_turn_load u_load (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (load_write),
        .write_buffer  (load_buffer),
        .write_patch   (load_patch),
        .write_word    (read_data),
        .read_buffer   (process_offset[4]),
        .read_position (process_offset[3:0]),
        .read_values   (turn_values)
    );

    // Take one position across the patches each cycle
    always @(posedge clk) begin
        haar_input <= turn_values;
    end

    always @(posedge clk) begin
        if (rst) begin
            for (depth = 0; depth < PIPE_DEPTH; depth = depth + 1) begin
                tag_valid[depth] <= 1'b0;
            end
        end else begin
            tag_valid[0] <= processing;
            for (depth = 1; depth < PIPE_DEPTH; depth = depth + 1) begin
                tag_valid[depth] <= tag_valid[depth-1];
            end
        end
    end

    always @(posedge clk) begin
        tag_first[0] <= count == 7'd16;
        tag_last[0] <= count == LAST_COUNT;
        tag_word[0] <= process_offset[5:4];
        tag_position[0] <= process_offset[3:0];
        tag_half[0] <= group_half;
        for (depth = 1; depth < PIPE_DEPTH; depth = depth + 1) begin
            tag_first[depth] <= tag_first[depth-1];
            tag_last[depth] <= tag_last[depth-1];
            tag_word[depth] <= tag_word[depth-1];
            tag_position[depth] <= tag_position[depth-1];
            tag_half[depth] <= tag_half[depth-1];
        end
    end

    // Take the group constants just before the first shrink. The next group's
    // divider can finish while this group is still shrinking, so the lanes never
    // read the divider output directly.
    always @(posedge clk) begin
        if (running && count == LOAD_RECIPROCAL) begin
            group_reciprocal <= reciprocal_next;
            group_sigma_square <= sigma_square_next;
        end
    end

    haar_forward u_haar (
        .clk        (clk),
        .in_values  (haar_input),
        .out_values (haar_values)
    );

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : shrink
            shrink_lane u_lane (
                .clk         (clk),
                .coefficient (haar_values[lane*16 +: 16]),
                .reciprocal  (group_reciprocal),
                .gain_table  (gain_table),
                .shrunk      (shrunk_values[lane*16 +: 16]),
                .gain_square (gain_squares[lane*16 +: 16])
            );

            assign square_terms[lane*19 +: 19] = {3'd0, gain_squares[lane*16 +: 16]};
        end
    endgenerate

    haar_inverse u_inverse (
        .clk        (clk),
        .in_values  (shrunk_values),
        .out_values (filtered_values)
    );

    // Sum the squared gains of the group
    compressor_tree #(
        .COUNT (LANES),
        .WIDTH (19)
    ) u_squares (
        .operands     (square_terms),
        .sum_vector   (square_sum_next),
        .carry_vector (square_carry_next)
    );

    always @(posedge clk) begin
        square_sum <= square_sum_next;
        square_carry <= square_carry_next;
        square_total <= square_sum + {square_carry, 1'b0};
    end

    always @(posedge clk) begin
        if (out_valid) begin
            if (tag_first[PIPE_DEPTH-1]) begin
                gain_sum <= {6'd0, square_total};
            end else begin
                gain_sum <= gain_sum + {6'd0, square_total};
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            weight_start <= 1'b0;
        end else begin
            weight_start <= out_valid & tag_last[PIPE_DEPTH-1];
        end
    end

    weight_unit u_weight (
        .clk          (clk),
        .rst          (rst),
        .start        (weight_start),
        .sigma_square (group_sigma_square),
        .gain_sum     (gain_sum),
        .weight_shift (weight_shift),
        .weight       (weight)
    );

    // Collect 16 positions, then write one word per patch on write cycles
    corner_turn_store u_store (
        .clk            (clk),
        .scan_en        (scan_en),
        .write_enable   (out_valid),
        .write_buffer   (tag_word[PIPE_DEPTH-1][0]),
        .write_position (out_position),
        .write_values   (filtered_values),
        .read_buffer    (flush_buffer),
        .read_patch     (flush_patch),
        .read_word      (write_data)
    );

    always @(posedge clk) begin
        if (rst) begin
            flush_active <= 1'b0;
            flush_patch <= 3'd0;
        end else if (out_valid && out_position == 4'd15) begin
            flush_active <= 1'b1;
            flush_patch <= 3'd0;
        end else if (flush_active && write_phase) begin
            flush_patch <= flush_patch + 3'd1;
            if (flush_patch == 3'd7) begin
                flush_active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (out_valid && out_position == 4'd15) begin
            flush_word <= tag_word[PIPE_DEPTH-1];
            flush_buffer <= tag_word[PIPE_DEPTH-1][0];
            flush_half <= tag_half[PIPE_DEPTH-1];
        end
    end

    assign stack_write = flush_active & write_phase;
    assign write_address = {flush_half, flush_patch, flush_word};

endmodule
