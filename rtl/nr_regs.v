// Control registers and tables

module nr_regs (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         access,
    input  wire [9:0]   access_addr,
    input  wire         access_write,
    input  wire [31:0]  access_wdata,
    output reg  [31:0]  access_rdata,
    output reg          access_error,
    input  wire         front_busy,
    input  wire         back_busy,
    input  wire         init_done,
    input  wire         err_tlast,
    input  wire         err_tuser,
    input  wire [3:0]   drop_count,
    output reg          cfg_enable,
    output wire         cfg_enable_next,
    output reg  [11:0]  cfg_height,
    output reg  [5:0]   cfg_weight_shift,
    output wire [767:0] noise_table,
    output wire [511:0] gain_table
);

    localparam [31:0] ID_VALUE = 32'h534E5201;

    wire        busy;
    wire        select_id;
    wire        select_ctrl;
    wire        select_status;
    wire        select_height;
    wire        select_weight_shift;
    wire        select_noise;
    wire        select_gain;
    wire        mapped;
    wire        height_valid;
    wire        weight_shift_valid;
    wire        write_ctrl;
    wire        write_status;
    wire        write_height;
    wire        write_weight_shift;
    wire        write_noise;
    wire        write_gain;
    wire [16:0] drops_sum;
    reg         err_tlast_flag;
    reg         err_tuser_flag;
    reg  [15:0] drops;

    assign busy = front_busy | back_busy | ~init_done;

    // Decode the word address
    assign select_id = (access_addr == 10'h000);
    assign select_ctrl = (access_addr == 10'h001);
    assign select_status = (access_addr == 10'h002);
    assign select_height = (access_addr == 10'h003);
    assign select_weight_shift = (access_addr == 10'h004);
    assign select_noise = (access_addr[9:6] == 4'h1);
    assign select_gain = (access_addr[9:6] == 4'h2);
    assign mapped = select_id | select_ctrl | select_status | select_height | select_weight_shift | select_noise | select_gain;

    // Check the written values
    // The range checks look at the whole word, because a value above the
    // field is refused rather than truncated.
    assign height_valid = (access_wdata[31:12] == 20'd0) & (access_wdata[11:4] != 8'd0) & (access_wdata[1:0] == 2'd0);
    assign weight_shift_valid = (access_wdata[31:6] == 26'd0);

    // Qualify the writes
    assign write_ctrl = access & access_write & select_ctrl;
    assign write_status = access & access_write & select_status;
    assign write_height = access & access_write & select_height & ~busy & height_valid;
    assign write_weight_shift = access & access_write & select_weight_shift & ~busy & weight_shift_valid;
    assign write_noise = access & access_write & select_noise & ~busy;
    assign write_gain = access & access_write & select_gain & ~busy;

    // Give ENABLE a cycle early to the input port
    assign cfg_enable_next = write_ctrl ? access_wdata[0] : cfg_enable;

    // Judge the access
    always @(*) begin
        access_error = 1'b0;
        if (~mapped) begin
            access_error = 1'b1;
        end else if (access_write) begin
            if (select_id) begin
                access_error = 1'b1;
            end
            if (select_height & (busy | ~height_valid)) begin
                access_error = 1'b1;
            end
            if (select_weight_shift & (busy | ~weight_shift_valid)) begin
                access_error = 1'b1;
            end
            if ((select_noise | select_gain) & busy) begin
                access_error = 1'b1;
            end
        end
    end

    // Select the read data
    always @(*) begin
        access_rdata = 32'd0;
        if (select_id) begin
            access_rdata = ID_VALUE;
        end
        if (select_ctrl) begin
            access_rdata[0] = cfg_enable;
        end
        if (select_status) begin
            access_rdata[0] = busy;
            access_rdata[1] = err_tlast_flag;
            access_rdata[2] = err_tuser_flag;
            access_rdata[31:16] = drops;
        end
        if (select_height) begin
            access_rdata[11:0] = cfg_height;
        end
        if (select_weight_shift) begin
            access_rdata[5:0] = cfg_weight_shift;
        end
        if (select_noise) begin
            access_rdata[11:0] = noise_table[12 * access_addr[5:0] +: 12];
        end
        if (select_gain) begin
            access_rdata[7:0] = gain_table[8 * access_addr[5:0] +: 8];
        end
    end

    // Update the control registers
    always @(posedge clk) begin
        if (rst) begin
            cfg_enable <= 1'b0;
            cfg_height <= 12'd64;
            cfg_weight_shift <= 6'd32;
        end else begin
            cfg_enable <= cfg_enable_next;
            if (write_height) begin
                cfg_height <= access_wdata[11:0];
            end
            if (write_weight_shift) begin
                cfg_weight_shift <= access_wdata[5:0];
            end
        end
    end

    // Keep the sticky errors
    // A new error wins over a clear in the same cycle.
    always @(posedge clk) begin
        if (rst) begin
            err_tlast_flag <= 1'b0;
            err_tuser_flag <= 1'b0;
        end else begin
            err_tlast_flag <= (err_tlast_flag & ~(write_status & access_wdata[1])) | err_tlast;
            err_tuser_flag <= (err_tuser_flag & ~(write_status & access_wdata[2])) | err_tuser;
        end
    end

    // Count the drops, saturating
    // A clear wins over a drop in the same cycle.
    assign drops_sum = {1'b0, drops} + {13'd0, drop_count};

    always @(posedge clk) begin
        if (rst) begin
            drops <= 16'd0;
        end else if (write_status & access_wdata[31]) begin
            drops <= 16'd0;
        end else if (drops_sum[16]) begin
            drops <= 16'hFFFF;
        end else begin
            drops <= drops_sum[15:0];
        end
    end

    // Store the tables, one clock gate an entry
    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : table_entry
            localparam [5:0] INDEX = entry;

            wire       noise_clk;
            wire       gain_clk;
            reg [11:0] noise_value;
            reg [7:0]  gain_value;

            clock_gate u_noise_gate (
                .clk         (clk),
                .enable      (write_noise & (access_addr[5:0] == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (noise_clk)
            );

            clock_gate u_gain_gate (
                .clk         (clk),
                .enable      (write_gain & (access_addr[5:0] == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (gain_clk)
            );

            always @(posedge noise_clk) begin
                noise_value <= access_wdata[11:0];
            end

            always @(posedge gain_clk) begin
                gain_value <= access_wdata[7:0];
            end

            assign noise_table[12 * entry +: 12] = noise_value;
            assign gain_table[8 * entry +: 8] = gain_value;
        end
    endgenerate

endmodule
