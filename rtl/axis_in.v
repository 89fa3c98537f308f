// Input stream and row framing

module axis_in (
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
    output wire        entry_valid,
    output wire [1:0]  entry_kind,
    output wire [39:0] entry_data,
    input  wire        entry_pop,
    output reg         err_tlast,
    output reg         err_tuser,
    output wire        input_busy
);

    localparam KIND_WORD   = 2'd0;
    localparam KIND_REPEAT = 2'd1;
    localparam KIND_END    = 2'd2;

    localparam STATE_IDLE    = 3'd0;
    localparam STATE_ROW     = 3'd1;
    localparam STATE_PAD     = 3'd2;
    localparam STATE_DISCARD = 3'd3;
    localparam STATE_END     = 3'd4;

    // Port registers
    reg [39:0] port_data;
    reg        port_last;
    reg        port_user;
    reg        port_enable;
    reg        port_valid;
    reg        port_ready;
    reg        ready;

    // Skid entries
    reg [39:0] skid_data [0:1];
    reg        skid_last [0:1];
    reg        skid_user [0:1];
    reg        skid_start [0:1];
    reg [1:0]  skid_count;

    // Framing state
    reg [2:0]  state;
    reg [3:0]  beat;
    reg [11:0] row;
    reg [3:0]  discarded;
    reg        end_after_pad;
    reg [39:0] pad_data;

    reg        consume;
    reg        push;
    reg [1:0]  push_kind;
    reg [39:0] push_data;
    reg [2:0]  next_state;
    reg [3:0]  next_beat;
    reg [11:0] next_row;
    reg [3:0]  next_discarded;
    reg        next_end_after_pad;
    reg        tlast_error;
    reg        tuser_error;

    wire        fifo_full;
    wire        fifo_empty;
    wire [41:0] fifo_head;

    // Capture the port without logic in front of the flops
    always @(posedge clk) begin
        port_data <= {s_axis_tdata[57:48], s_axis_tdata[41:32], s_axis_tdata[25:16], s_axis_tdata[9:0]};
        port_last <= s_axis_tlast;
        port_user <= s_axis_tuser;
        port_valid <= s_axis_tvalid;
    end

    // Judge a first beat by ENABLE in the cycle that the port takes it
    // The framing may reach the beat many cycles later, after ENABLE has been
    // cleared, so the decision travels with the beat.
    always @(posedge clk) begin
        port_enable <= cfg_enable;
    end

    wire port_start = port_user && port_enable;

    always @(posedge clk) begin
        if (rst) begin
            port_ready <= 1'b0;
        end else begin
            port_ready <= ready;
        end
    end

    assign s_axis_tready = ready;

    // Select the oldest beat held
    wire        taken = port_valid && port_ready;
    wire        head_valid = skid_count != 2'd0 || taken;
    wire [39:0] head_data = skid_count != 2'd0 ? skid_data[0] : port_data;
    wire        head_last = skid_count != 2'd0 ? skid_last[0] : port_last;
    wire        head_user = skid_count != 2'd0 ? skid_user[0] : port_user;
    wire        head_start = skid_count != 2'd0 ? skid_start[0] : port_start;

    // Frame rows by beat count
    wire last_row = row + 12'd1 == cfg_height;

    always @(*) begin
        consume = 1'b0;
        push = 1'b0;
        push_kind = KIND_WORD;
        push_data = head_data;
        next_state = state;
        next_beat = beat;
        next_row = row;
        next_discarded = discarded;
        next_end_after_pad = end_after_pad;
        tlast_error = 1'b0;
        tuser_error = 1'b0;

        case (state)
            STATE_IDLE: begin
                if (head_valid && !head_start) begin
                    consume = 1'b1;
                end else if (head_valid && !fifo_full) begin
                    consume = 1'b1;
                    push = 1'b1;
                    next_row = 12'd0;
                    next_beat = 4'd1;
                    next_end_after_pad = 1'b0;
                    if (head_last) begin
                        tlast_error = 1'b1;
                        next_state = STATE_PAD;
                    end else begin
                        next_state = STATE_ROW;
                    end
                end
            end

            STATE_ROW: begin
                if (head_valid && head_user) begin
                    tuser_error = 1'b1;
                    next_end_after_pad = 1'b1;
                    next_state = beat == 4'd0 ? STATE_END : STATE_PAD;
                end else if (head_valid && !fifo_full) begin
                    consume = 1'b1;
                    push = 1'b1;
                    next_beat = beat + 4'd1;
                    if (beat == 4'd15) begin
                        next_row = row + 12'd1;
                        if (last_row) begin
                            next_state = STATE_IDLE;
                        end else if (!head_last) begin
                            next_discarded = 4'd0;
                            next_state = STATE_DISCARD;
                        end
                        tlast_error = !head_last;
                    end else if (head_last) begin
                        tlast_error = 1'b1;
                        next_state = STATE_PAD;
                    end
                end
            end

            STATE_PAD: begin
                if (!fifo_full) begin
                    push = 1'b1;
                    push_data = pad_data;
                    next_beat = beat + 4'd1;
                    if (beat == 4'd15) begin
                        next_row = row + 12'd1;
                        if (last_row) begin
                            next_state = STATE_IDLE;
                        end else if (end_after_pad) begin
                            next_state = STATE_END;
                        end else begin
                            next_state = STATE_ROW;
                        end
                    end
                end
            end

            STATE_DISCARD: begin
                if (head_valid && head_user) begin
                    tuser_error = 1'b1;
                    next_state = STATE_END;
                end else if (head_valid && !(discarded == 4'd15 && fifo_full)) begin
                    consume = 1'b1;
                    next_discarded = discarded + 4'd1;
                    if (discarded == 4'd15) begin
                        push = 1'b1;
                        push_kind = KIND_REPEAT;
                        next_row = row + 12'd1;
                    end
                    if (discarded == 4'd15 && last_row) begin
                        next_state = STATE_IDLE;
                    end else if (head_last) begin
                        next_state = STATE_ROW;
                    end
                end
            end

            default: begin
                if (!fifo_full) begin
                    push = 1'b1;
                    push_kind = KIND_END;
                    next_state = STATE_IDLE;
                end
            end
        endcase
    end

    // Update framing state
    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            beat <= 4'd0;
            row <= 12'd0;
            discarded <= 4'd0;
            end_after_pad <= 1'b0;
            err_tlast <= 1'b0;
            err_tuser <= 1'b0;
        end else begin
            state <= next_state;
            beat <= next_beat;
            row <= next_row;
            discarded <= next_discarded;
            end_after_pad <= next_end_after_pad;
            err_tlast <= tlast_error;
            err_tuser <= tuser_error;
        end
    end

    // Keep the last beat for padding
    always @(posedge clk) begin
        if (consume) begin
            pad_data <= head_data;
        end
    end

    // Move beats through the skid entries
    wire       held = skid_count != 2'd0;
    wire [1:0] next_count = skid_count + {1'b0, taken} - {1'b0, consume};

    always @(posedge clk) begin
        if (rst) begin
            skid_count <= 2'd0;
        end else begin
            skid_count <= next_count;
        end
    end

    always @(posedge clk) begin
        if (held && consume) begin
            skid_data[0] <= skid_count == 2'd2 ? skid_data[1] : port_data;
            skid_last[0] <= skid_count == 2'd2 ? skid_last[1] : port_last;
            skid_user[0] <= skid_count == 2'd2 ? skid_user[1] : port_user;
            skid_start[0] <= skid_count == 2'd2 ? skid_start[1] : port_start;
        end else if (!held) begin
            skid_data[0] <= port_data;
            skid_last[0] <= port_last;
            skid_user[0] <= port_user;
            skid_start[0] <= port_start;
        end
        if (taken) begin
            skid_data[1] <= port_data;
            skid_last[1] <= port_last;
            skid_user[1] <= port_user;
            skid_start[1] <= port_start;
        end
    end

    // Find whether the framing still expects a beat of its stripe
    // A row started with TLAST on the first beat of a stripe is row 0, never
    // the last one, while last_row still looks at the stripe before.
    wire in_stripe = state != STATE_IDLE;
    wire pad_expects = !next_end_after_pad && (state == STATE_IDLE || !last_row);
    wire expects_beat = next_state == STATE_ROW || next_state == STATE_DISCARD || next_state == STATE_PAD && pad_expects;

    // Open the port only with room for a beat already on its way
    // A beat is counted as on its way whenever the port was open, so that
    // tvalid feeds no logic. With ENABLE 0 the port opens for single cycles,
    // and only once the framing has taken every beat received and still
    // expects one, because the beat in flight may end the stripe.
    wire space = next_count + {1'b0, ready} <= 2'd1;
    wire caught_up = !ready && next_count == 2'd0;

    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
        end else begin
            ready <= init_done && (cfg_enable_next ? space : caught_up && expects_beat);
        end
    end

    // Queue framed entries
    input_fifo u_fifo (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .push       (push),
        .push_entry ({push_kind, push_data}),
        .full       (fifo_full),
        .head_valid (entry_valid),
        .head_entry (fifo_head),
        .pop        (entry_pop),
        .empty      (fifo_empty)
    );

    assign entry_kind = fifo_head[41:40];
    assign entry_data = fifo_head[39:0];

    // Report a stripe on its way in
    wire start_held = taken && port_start || skid_count != 2'd0 && skid_start[0] || skid_count == 2'd2 && skid_start[1];

    assign input_busy = in_stripe || start_held || !fifo_empty;

endmodule
