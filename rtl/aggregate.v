// Aggregation sums and row readout

module aggregate (
    input  wire         clk,
    input  wire         rst,
    input  wire         slot_start,
    input  wire         s3_valid,
    input  wire         s3_first,
    input  wire [11:0]  s3_band_row,
    input  wire         s4_valid,
    input  wire [72:0]  s4_desc,
    input  wire         pix_valid,
    input  wire [79:0]  pix_data,
    input  wire [8:0]   pix_weight,
    input  wire [11:0]  cfg_height,
    input  wire         beat_sent,
    input  wire         stripe_sent,
    output reg          back_ready,
    output reg          init_done,
    output reg  [3:0]   drop_count,
    output reg          back_busy,
    output reg          word_valid,
    output reg  [63:0]  word_data,
    output reg          word_first,
    output reg          word_end,
    output wire [3:0]   bank_read_enable,
    output wire [27:0]  bank_read_addr,
    input  wire [255:0] bank_read_data,
    output wire [3:0]   bank_write_enable,
    output wire [27:0]  bank_write_addr,
    output wire [255:0] bank_write_data
);

    // Pixels in flight to the output, at most what the beat queue and skid buffer hold
    localparam CREDIT_LIMIT = 6'd24;

    // Queue the stage-4 descriptors
    reg [71:0] queue_entry_0;
    reg [71:0] queue_entry_1;
    reg        queue_write_pointer;
    reg        queue_read_pointer;
    reg [1:0]  queue_count;
    reg [5:0]  row_count;

    wire        queue_push    = slot_start && s4_valid;
    wire        group_end_row = pix_valid && (row_count == 6'd63);

    // Pass the new descriptor through when its first row comes with the slot start
    wire [71:0] head = (queue_count == 2'd0) ? s4_desc[71:0]
                     : queue_read_pointer     ? queue_entry_1
                     :                          queue_entry_0;

    always @(posedge clk) begin
        if (queue_push && !queue_write_pointer) begin
            queue_entry_0 <= s4_desc[71:0];
        end
        if (queue_push && queue_write_pointer) begin
            queue_entry_1 <= s4_desc[71:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_write_pointer <= 1'b0;
            queue_read_pointer  <= 1'b0;
            queue_count         <= 2'd0;
            row_count           <= 6'd0;
        end else begin
            if (queue_push) begin
                queue_write_pointer <= !queue_write_pointer;
            end
            if (group_end_row) begin
                queue_read_pointer <= !queue_read_pointer;
            end
            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, group_end_row};
            if (pix_valid) begin
                row_count <= row_count + 6'd1;
            end
        end
    end

    // Convert the float weight to an integer from 1 to 31
    wire [6:0]  weight_scaled  = {1'b1, pix_weight[4:0], 1'b0} >> (4'd15 - pix_weight[8:5]);
    wire [5:0]  weight_integer = weight_scaled[6:1] + {5'd0, weight_scaled[0]};
    reg  [4:0]  weight_clamped;

    always @(*) begin
        if (weight_integer == 6'd0) begin
            weight_clamped = 5'd1;
        end else if (weight_integer[5]) begin
            weight_clamped = 5'd31;
        end else begin
            weight_clamped = weight_integer[4:0];
        end
    end

    // Register the pixel row and its patch offset
    wire [63:0] match_table = {head[55:0], 8'h00};

    reg        row_valid;
    reg        row_group_end;
    reg [79:0] row_pixels;
    reg [11:0] row_band;
    reg [2:0]  row_reference;
    reg [7:0]  row_match;
    reg [2:0]  row_line;
    reg [4:0]  row_weight;

    always @(posedge clk) begin
        if (rst) begin
            row_valid     <= 1'b0;
            row_group_end <= 1'b0;
        end else begin
            row_valid     <= pix_valid;
            row_group_end <= group_end_row;
        end
    end

    always @(posedge clk) begin
        row_pixels    <= pix_data;
        row_band      <= head[70:59];
        row_reference <= head[58:56];
        row_match     <= match_table[8*row_count[5:3] +: 8];
        row_line      <= row_count[2:0];

        // Take the group weight from its first row
        if (pix_valid && (row_count == 6'd0)) begin
            row_weight <= weight_clamped;
        end
    end

    // Latch what the group completes
    reg [11:0] finish_band;
    reg        finish_band_end;
    reg        finish_last;

    always @(posedge clk) begin
        if (group_end_row) begin
            finish_band     <= head[70:59];
            finish_band_end <= (head[58:56] == 3'd7);
            finish_last     <= head[71];
        end
    end

    // Place the patch row in the ring
    wire [13:0] stripe_row = {2'b00, row_band}
                           + {{9{row_match[7]}}, row_match[7:4], 1'b0}
                           + {11'd0, row_line};
    wire        stripe_row_inside = !stripe_row[13] && (stripe_row[12:0] < {1'b0, cfg_height});
    wire [5:0]  word_base = {2'b00, row_reference, 1'b0} + {{2{row_match[3]}}, row_match[3:0]};

    // Step to the next word group for banks left of the first word
    wire [3:0]  bank_wrap = {1'b0, (word_base[1:0] == 2'd3), word_base[1], (word_base[1:0] != 2'd0)};

    reg  [3:0]  issue_valid;
    reg  [27:0] issue_address;
    reg  [79:0] issue_pixels;
    reg  [4:0]  issue_weight;
    reg         issue_group_end;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : place
            localparam [1:0] BANK_INDEX = bank;
            wire [1:0] offset     = BANK_INDEX - word_base[1:0];
            wire [3:0] word_group = word_base[5:2] + {3'd0, bank_wrap[bank]};
            wire       in_window  = row_valid && stripe_row_inside && (word_group[3:2] == 2'b00);

            always @(posedge clk) begin
                if (rst) begin
                    issue_valid[bank] <= 1'b0;
                end else begin
                    issue_valid[bank] <= in_window;
                end
            end

            always @(posedge clk) begin
                issue_address[7*bank +: 7] <= {stripe_row[4:0], word_group[1:0]};
                issue_pixels[20*bank +: 20] <= row_pixels[20*offset +: 20];
            end
        end
    endgenerate

    always @(posedge clk) begin
        issue_weight <= row_weight;
    end

    always @(posedge clk) begin
        if (rst) begin
            issue_group_end <= 1'b0;
        end else begin
            issue_group_end <= row_group_end;
        end
    end

    // Clear every word after reset
    // init_done rises at count 132, once the clear issued at count 127 has
    // passed the read-modify-write stages and been written.
    reg [7:0] clear_count;
    wire      clear_active = !clear_count[7];

    always @(posedge clk) begin
        if (rst) begin
            clear_count <= 8'd0;
            init_done   <= 1'b0;
        end else begin
            if (clear_count != 8'd132) begin
                clear_count <= clear_count + 8'd1;
            end
            init_done <= (clear_count == 8'd132);
        end
    end

    // Keep the last row of the stripe, which HEIGHT holds while busy
    reg [11:0] last_row;

    always @(posedge clk) begin
        last_row <= cfg_height - 12'd1;
    end

    // Track completed, read and freed rows of the stripe
    reg [12:0] complete_rows;
    reg [11:0] reader_row;
    reg [3:0]  reader_word;
    reg [11:0] freed_rows;
    reg [5:0]  credit_used;
    reg        stripe_open;
    reg [1:0]  stripes_pending;

    wire [1:0]  reader_bank  = reader_word[1:0];
    wire [6:0]  reader_address = {reader_row[4:0], reader_word[3:2]};
    wire        reader_issue = init_done
                            && ({1'b0, reader_row} < complete_rows)
                            && !issue_valid[reader_bank]
                            && (credit_used <= CREDIT_LIMIT - 6'd2);
    wire        reader_first = (reader_row == 12'd0) && (reader_word == 4'd0);
    wire        reader_end   = (reader_row == last_row) && (reader_word == 4'd15);

    // Carry tags beside the lanes
    reg       read_tag_valid;
    reg [1:0] read_tag_bank;
    reg       read_tag_first;
    reg       read_tag_end;
    reg       read_tag_row_end;
    reg       add_tag_valid;
    reg [1:0] add_tag_bank;
    reg       add_tag_first;
    reg       add_tag_end;
    reg       add_tag_row_end;
    reg       sum_tag_row_end;
    reg       read_group_end;
    reg       add_group_end;
    reg       sum_group_end;

    always @(posedge clk) begin
        if (rst) begin
            read_tag_valid   <= 1'b0;
            add_tag_valid    <= 1'b0;
            sum_tag_row_end  <= 1'b0;
            read_group_end   <= 1'b0;
            add_group_end    <= 1'b0;
            sum_group_end    <= 1'b0;
        end else begin
            read_tag_valid   <= reader_issue;
            add_tag_valid    <= read_tag_valid;
            sum_tag_row_end  <= add_tag_valid && add_tag_row_end;
            read_group_end   <= issue_group_end;
            add_group_end    <= read_group_end;
            sum_group_end    <= add_group_end;
        end
    end

    always @(posedge clk) begin
        read_tag_bank    <= reader_bank;
        read_tag_first   <= reader_first;
        read_tag_end     <= reader_end;
        read_tag_row_end <= (reader_word == 4'd15);
        add_tag_bank     <= read_tag_bank;
        add_tag_first    <= read_tag_first;
        add_tag_end      <= read_tag_end;
        add_tag_row_end  <= read_tag_row_end;
    end

    // Share each bank between accumulate, readout and the clear
    // Readout takes a bank only in cycles where the accumulate leaves it idle.
    wire [255:0] lane_word;
    wire [7:0]   lane_drop;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : lane
            localparam [1:0] BANK_INDEX = bank;
            wire       reader_here = reader_issue && (reader_bank == BANK_INDEX);
            wire [6:0] side_address = clear_active ? clear_count[6:0] : reader_address;
            wire [6:0] address = issue_valid[bank] ? issue_address[7*bank +: 7] : side_address;

            assign bank_read_enable[bank]       = issue_valid[bank] || reader_here;
            assign bank_read_addr[7*bank +: 7]  = address;

            aggregate_lane u_lane (
                .clk           (clk),
                .rst           (rst),
                .op_valid      (issue_valid[bank] || reader_here || clear_active),
                .op_clear      (!issue_valid[bank]),
                .op_address    (address),
                .op_pixels     (issue_pixels[20*bank +: 20]),
                .op_weight     (issue_weight),
                .read_data     (bank_read_data[64*bank +: 64]),
                .write_enable  (bank_write_enable[bank]),
                .write_address (bank_write_addr[7*bank +: 7]),
                .write_data    (bank_write_data[64*bank +: 64]),
                .stored_word   (lane_word[64*bank +: 64]),
                .drop          (lane_drop[2*bank +: 2])
            );
        end
    endgenerate

    // Count drops at a full weight sum
    always @(posedge clk) begin
        if (rst) begin
            drop_count <= 4'd0;
        end else begin
            drop_count <= {3'd0, lane_drop[0]} + {3'd0, lane_drop[1]}
                        + {3'd0, lane_drop[2]} + {3'd0, lane_drop[3]}
                        + {3'd0, lane_drop[4]} + {3'd0, lane_drop[5]}
                        + {3'd0, lane_drop[6]} + {3'd0, lane_drop[7]};
        end
    end

    // Hand the read word to the divider
    // The raw bank word is taken without the bypass, because a row is complete
    // only after its last accumulate has been written.
    always @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= add_tag_valid;
        end
    end

    always @(posedge clk) begin
        word_data  <= lane_word[64*add_tag_bank +: 64];
        word_first <= add_tag_first;
        word_end   <= add_tag_end;
    end

    // Advance the stripe row counters
    wire stripe_push = queue_push && s4_desc[72];
    wire stripe_done = sum_tag_row_end && (freed_rows == last_row);

    always @(posedge clk) begin
        if (rst) begin
            complete_rows <= 13'd0;
            reader_row    <= 12'd0;
            reader_word   <= 4'd0;
            freed_rows    <= 12'd0;
            stripe_open   <= 1'b0;
        end else if (stripe_done) begin
            complete_rows <= 13'd0;
            reader_row    <= 12'd0;
            reader_word   <= 4'd0;
            freed_rows    <= 12'd0;
            stripe_open   <= 1'b0;
        end else begin
            // Complete rows up to y-5 after band y, or all rows after the last group
            // Band y+4 reaches rows from y-4 on, so nothing more lands below that.
            if (sum_group_end && finish_last) begin
                complete_rows <= {1'b0, cfg_height};
            end else if (sum_group_end && finish_band_end && (finish_band >= 12'd8)) begin
                complete_rows <= {1'b0, finish_band} - 13'd4;
            end

            if (reader_issue) begin
                reader_word <= reader_word + 4'd1;
                if (reader_word == 4'd15) begin
                    reader_row <= reader_row + 12'd1;
                end
            end

            if (sum_tag_row_end) begin
                freed_rows <= freed_rows + 12'd1;
            end

            if (stripe_push) begin
                stripe_open <= 1'b1;
            end
        end
    end

    // Count pixels between readout and the output port
    always @(posedge clk) begin
        if (rst) begin
            credit_used <= 6'd0;
        end else begin
            credit_used <= credit_used + (reader_issue ? 6'd2 : 6'd0) - (beat_sent ? 6'd4 : 6'd0);
        end
    end

    // Report stripes with output pending
    wire [1:0] stripes_next = stripes_pending + {1'b0, stripe_push} - {1'b0, stripe_sent};

    always @(posedge clk) begin
        if (rst) begin
            stripes_pending <= 2'd0;
            back_busy       <= 1'b0;
        end else begin
            stripes_pending <= stripes_next;
            back_busy       <= (stripes_next != 2'd0);
        end
    end

    // Admit the stage-3 group once the rows it reaches are free
    // Band y takes over the ring rows of y-20 to y-17, so those rows must be
    // freed, and a stripe's first group waits for the whole previous stripe.
    always @(posedge clk) begin
        if (rst) begin
            back_ready <= 1'b0;
        end else if (!s3_valid) begin
            back_ready <= init_done;
        end else if (s3_first) begin
            back_ready <= init_done && !stripe_open;
        end else begin
            back_ready <= init_done && ({1'b0, s3_band_row} <= {1'b0, freed_rows} + 13'd16);
        end
    end

endmodule
