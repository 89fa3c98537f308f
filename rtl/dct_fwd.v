// Forward 8x8 DCT stage

module dct_fwd (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         slot_start,
    input  wire         s2_valid,
    input  wire         slot_half,
    input  wire         write_phase,
    input  wire         patch_valid,
    input  wire [79:0]  patch_pixels,
    input  wire [767:0] noise_table,
    output wire         stack_write,
    output wire [5:0]   stack_address,
    output wire [255:0] stack_data,
    output wire [16:0]  reciprocal,
    output wire [23:0]  sigma_square
);

    localparam LANE_DEPTH = 3;
    localparam COLUMN_DEPTH = LANE_DEPTH + 1;

    reg [5:0] row_count;

    reg       row_valid [1:LANE_DEPTH];
    reg [2:0] row_patch [1:LANE_DEPTH];
    reg [2:0] row_index [1:LANE_DEPTH];
    reg       row_half [1:LANE_DEPTH];

    reg       read_active;
    reg [2:0] read_count;
    reg [2:0] read_patch;
    reg       read_half;

    reg [8*16-1:0] plane_column;

    reg       column_valid [1:COLUMN_DEPTH];
    reg [2:0] column_patch [1:COLUMN_DEPTH];
    reg [2:0] column_index [1:COLUMN_DEPTH];
    reg       column_half [1:COLUMN_DEPTH];

    reg [127:0] even_column;
    reg [127:0] odd_column;
    reg         late_write;
    reg [5:0]   late_address;

    reg [18:0] dc_sum;
    reg        dc_done;
    reg        divide_start;
    reg [11:0] sigma;

    wire       row_accept = patch_valid & s2_valid;
    wire [5:0] row_number = slot_start ? 6'd0 : row_count;

    wire [8*11-1:0] row_pixels;
    wire [8*16-1:0] row_values;
    wire [8*16-1:0] plane_values;
    wire [8*16-1:0] column_values;

    wire       column_out_valid = column_valid[COLUMN_DEPTH];
    wire [2:0] column_out_patch = column_patch[COLUMN_DEPTH];
    wire [2:0] column_out_index = column_index[COLUMN_DEPTH];
    wire       column_out_half = column_half[COLUMN_DEPTH];

    integer depth;
    genvar pixel;

    // Count the rows of the group
    always @(posedge clk) begin
        if (rst) begin
            row_count <= 6'd0;
        end else if (row_accept) begin
            row_count <= row_number + 6'd1;
        end else if (slot_start) begin
            row_count <= 6'd0;
        end
    end

    // Widen the pixels to signed values
    generate
        for (pixel = 0; pixel < 8; pixel = pixel + 1) begin : widen
            assign row_pixels[pixel*11 +: 11] = {1'b0, patch_pixels[pixel*10 +: 10]};
        end
    endgenerate

    dct8_forward #(
        .IN_WIDTH (11),
        .SHIFT    (4)
    ) u_row (
        .clk        (clk),
        .in_values  (row_pixels),
        .out_values (row_values)
    );

    // Carry the row tags beside the lane
    always @(posedge clk) begin
        if (rst) begin
            for (depth = 1; depth <= LANE_DEPTH; depth = depth + 1) begin
                row_valid[depth] <= 1'b0;
            end
        end else begin
            row_valid[1] <= row_accept;
            for (depth = 2; depth <= LANE_DEPTH; depth = depth + 1) begin
                row_valid[depth] <= row_valid[depth-1];
            end
        end
    end

    always @(posedge clk) begin
        row_patch[1] <= row_number[5:3];
        row_index[1] <= row_number[2:0];
        row_half[1] <= slot_half;
        for (depth = 2; depth <= LANE_DEPTH; depth = depth + 1) begin
            row_patch[depth] <= row_patch[depth-1];
            row_index[depth] <= row_index[depth-1];
            row_half[depth] <= row_half[depth-1];
        end
    end

    // Read the columns of a patch in the eight cycles after its last row
    always @(posedge clk) begin
        if (rst) begin
            read_active <= 1'b0;
            read_count <= 3'd0;
        end else if (row_valid[LANE_DEPTH] && row_index[LANE_DEPTH] == 3'd7) begin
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
        if (row_valid[LANE_DEPTH] && row_index[LANE_DEPTH] == 3'd7) begin
            read_patch <= row_patch[LANE_DEPTH];
            read_half <= row_half[LANE_DEPTH];
        end
    end

    // Alternate the plane direction from patch to patch
    transpose_plane u_plane (
        .clk             (clk),
        .scan_en         (scan_en),
        .write_enable    (row_valid[LANE_DEPTH]),
        .write_direction (row_patch[LANE_DEPTH][0]),
        .write_index     (row_index[LANE_DEPTH]),
        .write_values    (row_values),
        .read_direction  (read_patch[0]),
        .read_index      (read_count),
        .read_values     (plane_values)
    );

    // Register the plane read ahead of the lane
    always @(posedge clk) begin
        plane_column <= plane_values;
    end

    dct8_forward #(
        .IN_WIDTH (16),
        .SHIFT    (9)
    ) u_column (
        .clk        (clk),
        .in_values  (plane_column),
        .out_values (column_values)
    );

    // Carry the column tags beside the lane
    always @(posedge clk) begin
        if (rst) begin
            for (depth = 1; depth <= COLUMN_DEPTH; depth = depth + 1) begin
                column_valid[depth] <= 1'b0;
            end
        end else begin
            column_valid[1] <= read_active;
            for (depth = 2; depth <= COLUMN_DEPTH; depth = depth + 1) begin
                column_valid[depth] <= column_valid[depth-1];
            end
        end
    end

    always @(posedge clk) begin
        column_patch[1] <= read_patch;
        column_index[1] <= read_count;
        column_half[1] <= read_half;
        for (depth = 2; depth <= COLUMN_DEPTH; depth = depth + 1) begin
            column_patch[depth] <= column_patch[depth-1];
            column_index[depth] <= column_index[depth-1];
            column_half[depth] <= column_half[depth-1];
        end
    end

    // Pair the columns into stack words
    always @(posedge clk) begin
        if (column_out_valid && !column_out_index[0]) begin
            even_column <= column_values;
        end
        if (column_out_valid && column_out_index[0]) begin
            odd_column <= column_values;
        end
    end

    // Hold a word for one cycle when it lands in a read cycle
    always @(posedge clk) begin
        if (rst) begin
            late_write <= 1'b0;
        end else begin
            late_write <= column_out_valid & column_out_index[0] & ~write_phase;
        end
    end

    always @(posedge clk) begin
        late_address <= {column_out_half, column_out_patch, column_out_index[2:1]};
    end

    assign stack_write = late_write | (column_out_valid & column_out_index[0] & write_phase);
    assign stack_address = late_write ? late_address : {column_out_half, column_out_patch, column_out_index[2:1]};
    assign stack_data = late_write ? {odd_column, even_column} : {column_values, even_column};

    // Sum the DC terms of the group
    always @(posedge clk) begin
        if (column_out_valid && column_out_index == 3'd0) begin
            if (column_out_patch == 3'd0) begin
                dc_sum <= {3'd0, column_values[15:0]};
            end else begin
                dc_sum <= dc_sum + {3'd0, column_values[15:0]};
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            dc_done <= 1'b0;
            divide_start <= 1'b0;
        end else begin
            dc_done <= column_out_valid & (column_out_index == 3'd0) & (column_out_patch == 3'd7);
            divide_start <= dc_done;
        end
    end

    // Look up the deviation, at least 1
    wire [5:0]  noise_index = dc_sum[18] ? 6'd63 : dc_sum[17:12];
    wire [11:0] noise_entry = noise_table[noise_index*12 +: 12];

    always @(posedge clk) begin
        if (dc_done) begin
            sigma <= (noise_entry == 12'd0) ? 12'd1 : noise_entry;
        end
    end

    reciprocal_divider u_divider (
        .clk          (clk),
        .rst          (rst),
        .start        (divide_start),
        .sigma        (sigma),
        .reciprocal   (reciprocal),
        .sigma_square (sigma_square)
    );

endmodule
