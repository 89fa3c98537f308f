// Inverse 8x8 DCT stage

module dct_inv (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [6:0]   slot_cycle,
    input  wire         s4_valid,
    input  wire         slot_half,
    input  wire         write_phase,
    output wire         stack_read,
    output wire [5:0]   read_address,
    input  wire [255:0] read_data,
    input  wire [8:0]   weight,
    output wire         pix_valid,
    output wire [79:0]  pix_data,
    output reg  [8:0]   pix_weight
);

    localparam LANE_DEPTH = 3;
    localparam ROW_DEPTH = LANE_DEPTH + 1;

    // Start reading at slot cycle 25, so that the group weight, ready about 40
    // cycles into the slot, comes with the first row, and the last row still
    // leaves by cycle 27 of the next slot.
    localparam START_CYCLE = 7'd25;

    reg       pending;
    reg       pending_half;
    reg       running;
    reg [5:0] count;
    reg       group_half;

    reg         word_capture;
    reg [255:0] word;
    reg         word_ready;
    reg         second_column;
    reg [5:0]   feed_count;

    reg       column_valid [1:LANE_DEPTH];
    reg [2:0] column_patch [1:LANE_DEPTH];
    reg [2:0] column_index [1:LANE_DEPTH];

    reg       read_active;
    reg [2:0] read_count;
    reg [2:0] read_patch;

    reg [8*16-1:0] plane_row;

    reg       row_valid [1:ROW_DEPTH];

    // Start in a write cycle, so that count 0 is a read cycle
    wire start = pending & write_phase;
    wire feed_valid = word_ready | second_column;

    wire [8*16-1:0] column_input = feed_count[0] ? word[255:128] : word[127:0];
    wire [8*16-1:0] column_values;
    wire [8*16-1:0] plane_values;

    wire       column_out_valid = column_valid[LANE_DEPTH];
    wire       column_last = column_out_valid & (column_index[LANE_DEPTH] == 3'd7);

    integer depth;

    // Count the read cycles of the group
    always @(posedge clk) begin
        if (rst) begin
            pending <= 1'b0;
            running <= 1'b0;
            count <= 6'd0;
        end else begin
            if (s4_valid && slot_cycle == START_CYCLE) begin
                pending <= 1'b1;
            end else if (start) begin
                pending <= 1'b0;
            end
            if (start) begin
                running <= 1'b1;
                count <= 6'd0;
            end else if (running) begin
                count <= count + 6'd1;
                if (count == 6'd63) begin
                    running <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (slot_cycle == START_CYCLE) begin
            pending_half <= ~slot_half;
        end
        if (start) begin
            group_half <= pending_half;
        end
    end

    // Read the four words of each patch on read cycles
    assign stack_read = running & ~count[0];
    assign read_address = {group_half, count[5:3], count[2:1]};

    always @(posedge clk) begin
        if (rst) begin
            word_capture <= 1'b0;
            word_ready <= 1'b0;
            second_column <= 1'b0;
        end else begin
            word_capture <= stack_read;
            word_ready <= word_capture;
            second_column <= word_ready;
        end
    end

    always @(posedge clk) begin
        if (word_capture) begin
            word <= read_data;
        end
    end

    // Feed the two columns of a word in the two cycles after it arrives
    always @(posedge clk) begin
        if (word_capture) begin
            feed_count <= {count[5:1], 1'b0};
        end else begin
            feed_count <= feed_count + 6'd1;
        end
    end

    dct8_inverse #(
        .SHIFT     (7),
        .PIXEL_OUT (0),
        .OUT_WIDTH (16)
    ) u_column (
        .clk        (clk),
        .in_values  (column_input),
        .out_values (column_values)
    );

    // Carry the column tags beside the lane
    always @(posedge clk) begin
        if (rst) begin
            for (depth = 1; depth <= LANE_DEPTH; depth = depth + 1) begin
                column_valid[depth] <= 1'b0;
            end
        end else begin
            column_valid[1] <= feed_valid;
            for (depth = 2; depth <= LANE_DEPTH; depth = depth + 1) begin
                column_valid[depth] <= column_valid[depth-1];
            end
        end
    end

    always @(posedge clk) begin
        column_patch[1] <= feed_count[5:3];
        column_index[1] <= feed_count[2:0];
        for (depth = 2; depth <= LANE_DEPTH; depth = depth + 1) begin
            column_patch[depth] <= column_patch[depth-1];
            column_index[depth] <= column_index[depth-1];
        end
    end

    // Read the rows of a patch in the eight cycles after its last column
    always @(posedge clk) begin
        if (rst) begin
            read_active <= 1'b0;
            read_count <= 3'd0;
        end else if (column_last) begin
            read_active <= 1'b1;
            read_count <= 3'd0;
        end else if (read_active) begin
            read_count <= read_count + 3'd1;
            if (read_count == 3'd7) begin
                read_active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (column_last) begin
            read_patch <= column_patch[LANE_DEPTH];
        end
    end

    transpose_plane u_plane (
        .clk             (clk),
        .scan_en         (scan_en),
        .write_enable    (column_out_valid),
        .write_direction (column_patch[LANE_DEPTH][0]),
        .write_index     (column_index[LANE_DEPTH]),
        .write_values    (column_values),
        .read_direction  (read_patch[0]),
        .read_index      (read_count),
        .read_values     (plane_values)
    );

    // Register the plane read ahead of the lane
    always @(posedge clk) begin
        plane_row <= plane_values;
    end

    dct8_inverse #(
        .SHIFT     (10),
        .PIXEL_OUT (1),
        .OUT_WIDTH (10)
    ) u_row (
        .clk        (clk),
        .in_values  (plane_row),
        .out_values (pix_data)
    );

    // Mark the pixel rows and hold the group weight with them
    always @(posedge clk) begin
        if (rst) begin
            for (depth = 1; depth <= ROW_DEPTH; depth = depth + 1) begin
                row_valid[depth] <= 1'b0;
            end
        end else begin
            row_valid[1] <= read_active;
            for (depth = 2; depth <= ROW_DEPTH; depth = depth + 1) begin
                row_valid[depth] <= row_valid[depth-1];
            end
        end
    end

    always @(posedge clk) begin
        if (read_active && read_count == 3'd0 && read_patch == 3'd0) begin
            pix_weight <= weight;
        end
    end

    assign pix_valid = row_valid[ROW_DEPTH];

endmodule
