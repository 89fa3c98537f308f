// Input line buffer

module line_buffer (
    input  wire         clk,
    input  wire         rst,
    input  wire [11:0]  cfg_height,
    input  wire         entry_valid,
    input  wire [1:0]   entry_kind,
    input  wire [39:0]  entry_data,
    output reg          entry_pop,
    input  wire         band_fetched,
    input  wire         stripe_fetched,
    output reg          stripe_open,
    output reg          write_done,
    output reg  [11:0]  rows_written,
    output reg  [11:0]  last_row,
    output wire         write_busy,
    input  wire         slice_request,
    input  wire [3:0]   slice_word,
    input  wire [19:0]  slice_rows,
    output reg  [159:0] slice_data,
    input  wire         fetch_request,
    input  wire [3:0]   fetch_word,
    input  wire [4:0]   fetch_row,
    input  wire         fetch_three,
    output wire [99:0]  fetch_words
);

    localparam KIND_WORD   = 2'd0;
    localparam KIND_REPEAT = 2'd1;
    localparam KIND_END    = 2'd2;

    localparam COPY_IDLE  = 2'd0;
    localparam COPY_READ  = 2'd1;
    localparam COPY_WAIT  = 2'd2;
    localparam COPY_WRITE = 2'd3;

    integer bank;
    integer lane;

    // Bank ports
    reg  [3:0]  bank_enable;
    reg  [3:0]  bank_write;
    reg  [6:0]  bank_address [0:3];
    wire [63:0] bank_rdata [0:3];
    reg  [39:0] read_word [0:3];

    // Reader decode
    reg  [3:0]  slice_use;
    reg  [6:0]  slice_address [0:3];
    reg  [1:0]  lane_bank [0:3];
    reg  [3:0]  fetch_use;
    reg  [6:0]  fetch_address [0:3];
    reg  [1:0]  fetch_bank;
    wire [3:0]  read_use = slice_use | fetch_use;

    // Pending bank write or copy read
    reg         pending_valid;
    reg         pending_read;
    reg  [1:0]  pending_bank;
    reg  [6:0]  pending_address;
    reg  [39:0] pending_data;
    reg         pending_row_end;
    wire        pending_done = pending_valid && !read_use[pending_bank];

    // Write position and copy state
    reg  [11:0] load_row;
    reg  [3:0]  load_word;
    reg  [9:0]  bands_done;
    reg  [1:0]  copy_state;
    reg  [1:0]  copy_delay;

    // Decode the slice read, four rows of one word column
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_lane
            always @(*) begin
                lane_bank[index] = slice_word[1:0] + slice_rows[5*index +: 2];
            end
        end
    endgenerate

    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            slice_use[bank] = 1'b0;
            slice_address[bank] = 7'd0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (slice_request && lane_bank[lane] == bank[1:0]) begin
                    slice_use[bank] = 1'b1;
                    slice_address[bank] = {slice_rows[5*lane +: 5], slice_word[3:2]};
                end
            end
        end
    end

    // Decode the patch row read, two or three words of one row
    always @(*) begin
        fetch_bank = fetch_word[1:0] + fetch_row[1:0];
    end

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_fetch
            localparam [1:0] BANK = index;
            wire [1:0] offset = BANK - fetch_bank;
            wire [3:0] column = fetch_word + {2'd0, offset};

            always @(*) begin
                fetch_use[index] = fetch_request && (offset[1] == 1'b0 || offset == 2'd2 && fetch_three);
                fetch_address[index] = {fetch_row, column[3:2]};
            end
        end
    endgenerate

    // Drive the banks, reads first
    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            bank_enable[bank] = read_use[bank] || pending_done && pending_bank == bank[1:0];
            bank_write[bank] = !read_use[bank] && !pending_read;
            if (slice_use[bank]) begin
                bank_address[bank] = slice_address[bank];
            end else if (fetch_use[bank]) begin
                bank_address[bank] = fetch_address[bank];
            end else begin
                bank_address[bank] = pending_address;
            end
        end
    end

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_bank
            input_bank u_bank (
                .clk   (clk),
                .ce    (bank_enable[index]),
                .we    (bank_write[index]),
                .addr  (bank_address[index]),
                .wdata ({6'd0, pending_data[39:30], 6'd0, pending_data[29:20],
                         6'd0, pending_data[19:10], 6'd0, pending_data[9:0]}),
                .rdata (bank_rdata[index])
            );

            // Register read data before any logic
            always @(posedge clk) begin
                read_word[index] <= {bank_rdata[index][57:48], bank_rdata[index][41:32],
                                     bank_rdata[index][25:16], bank_rdata[index][9:0]};
            end
        end
    endgenerate

    // Delay the reader tags to the read data
    reg [7:0] lane_bank_delay [0:1];
    reg [1:0] fetch_bank_delay [0:1];

    always @(posedge clk) begin
        lane_bank_delay[0] <= {lane_bank[3], lane_bank[2], lane_bank[1], lane_bank[0]};
        lane_bank_delay[1] <= lane_bank_delay[0];
        fetch_bank_delay[0] <= fetch_bank;
        fetch_bank_delay[1] <= fetch_bank_delay[0];
    end

    // Gather the slice lanes
    always @(posedge clk) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            slice_data[40*lane +: 40] <= read_word[lane_bank_delay[1][2*lane +: 2]];
        end
    end

    // Rotate the patch row words into order
    wire [19:0] third_word = read_word[fetch_bank_delay[1] + 2'd2][19:0];

    assign fetch_words = {third_word,
                          read_word[fetch_bank_delay[1] + 2'd1],
                          read_word[fetch_bank_delay[1]]};

    // Allow a row once its ring slot is released
    // Row groups 8 and up reuse the slots that the last fetch of band y-4 frees for rows y+20 to y+23.
    wire [9:0] row_group = load_row[11:2];
    wire       row_free = row_group < 10'd8 || {1'b0, row_group} < {1'b0, bands_done} + 11'd6;
    wire       load_free = !pending_valid || pending_done;
    wire [4:0]  source_row = load_row[4:0] - 5'd1;
    wire [1:0]  write_bank = load_word[1:0] + load_row[1:0];
    wire [1:0]  source_bank = load_word[1:0] + source_row[1:0];

    // Choose the entry action
    wire stripe_active = entry_valid && stripe_open && !write_done && load_row != cfg_height;
    wire open_stripe = entry_valid && !stripe_open && entry_kind == KIND_WORD;
    wire take_word = stripe_active && entry_kind == KIND_WORD && row_free && load_free;
    wire copy_start = stripe_active && entry_kind == KIND_REPEAT && copy_state == COPY_IDLE && row_free && load_free;
    wire copy_store = copy_state == COPY_WAIT && copy_delay == 2'd1;
    wire copy_next = copy_state == COPY_WRITE;
    wire take_end = stripe_active && entry_kind == KIND_END && !pending_valid;

    always @(*) begin
        entry_pop = take_word || copy_next && load_word == 4'd15 || take_end;
    end

    // Load the pending access
    always @(posedge clk) begin
        if (take_word || copy_store) begin
            pending_read <= 1'b0;
            pending_bank <= write_bank;
            pending_address <= {load_row[4:0], load_word[3:2]};
            pending_data <= copy_store ? read_word[source_bank] : entry_data;
            pending_row_end <= load_word == 4'd15;
        end else if (copy_start) begin
            pending_read <= 1'b1;
            pending_bank <= source_bank;
            pending_address <= {source_row[4:0], load_word[3:2]};
        end
    end

    // Track rows, copies and stripes
    always @(posedge clk) begin
        if (rst) begin
            pending_valid <= 1'b0;
            stripe_open <= 1'b0;
            write_done <= 1'b0;
            rows_written <= 12'd0;
            last_row <= 12'd0;
            load_row <= 12'd0;
            load_word <= 4'd0;
            bands_done <= 10'd0;
            copy_state <= COPY_IDLE;
            copy_delay <= 2'd0;
        end else begin

            // Retire the pending access
            if (take_word || copy_store || copy_start) begin
                pending_valid <= 1'b1;
            end else if (pending_done) begin
                pending_valid <= 1'b0;
            end
            if (pending_done && pending_row_end && !pending_read) begin
                rows_written <= rows_written + 12'd1;
                if (rows_written + 12'd1 == cfg_height) begin
                    write_done <= 1'b1;
                end
            end

            // Release ring rows behind the fetch
            if (band_fetched) begin
                bands_done <= bands_done + 10'd1;
            end
            if (stripe_fetched) begin
                stripe_open <= 1'b0;
            end

            // Open a stripe once the previous one is fetched
            if (open_stripe) begin
                stripe_open <= 1'b1;
                write_done <= 1'b0;
                rows_written <= 12'd0;
                last_row <= cfg_height - 12'd1;
                load_row <= 12'd0;
                load_word <= 4'd0;
                bands_done <= 10'd0;
            end

            // Step through the row
            if (take_word || copy_next) begin
                load_word <= load_word + 4'd1;
                if (load_word == 4'd15) begin
                    load_row <= load_row + 12'd1;
                end
            end

            // Copy the previous row a word at a time
            // A row repeated after a long row is copied inside the banks, so no row store is needed.
            case (copy_state)
                COPY_IDLE: begin
                    if (copy_start) begin
                        copy_state <= COPY_READ;
                    end
                end

                COPY_READ: begin
                    if (pending_done) begin
                        copy_delay <= 2'd0;
                        copy_state <= COPY_WAIT;
                    end
                end

                COPY_WAIT: begin
                    copy_delay <= copy_delay + 2'd1;
                    if (copy_store) begin
                        copy_state <= COPY_WRITE;
                    end
                end

                default: begin
                    copy_state <= COPY_IDLE;
                end
            endcase

            // Close a stripe cut short by TUSER
            // The last row written becomes the clamp limit, so the missing rows read as that row.
            if (take_end) begin
                write_done <= 1'b1;
                last_row <= rows_written - 12'd1;
            end
        end
    end

    assign write_busy = pending_valid || copy_state != COPY_IDLE;

endmodule
