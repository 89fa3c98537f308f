// Transform datapath

module nr_transform (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         slot_start,
    input  wire [6:0]   slot_cycle,
    input  wire         s2_valid,
    input  wire         s3_valid,
    input  wire         s4_valid,
    input  wire         patch_valid,
    input  wire [79:0]  patch_pixels,
    input  wire [767:0] noise_table,
    input  wire [511:0] gain_table,
    input  wire [5:0]   cfg_weight_shift,
    output wire         pix_valid,
    output wire [79:0]  pix_data,
    output wire [8:0]   pix_weight
);

    reg write_phase;
    reg slot_parity;

    // Each slot writes one stack half and reads the other
    wire slot_half = slot_parity ^ slot_start;

    wire         forward_write;
    wire [5:0]   forward_write_address;
    wire [255:0] forward_write_data;
    wire         forward_read;
    wire [5:0]   forward_read_address;
    wire [255:0] forward_read_data;

    wire         filtered_write;
    wire [5:0]   filtered_write_address;
    wire [255:0] filtered_write_data;
    wire         filtered_read;
    wire [5:0]   filtered_read_address;
    wire [255:0] filtered_read_data;

    wire [16:0] reciprocal;
    wire [23:0] sigma_square;
    wire [8:0]  weight;

    // Alternate stack reads and writes every cycle
    always @(posedge clk) begin
        if (rst) begin
            write_phase <= 1'b0;
            slot_parity <= 1'b0;
        end else begin
            write_phase <= ~write_phase;
            slot_parity <= slot_half;
        end
    end

    dct_fwd u_dct_fwd (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .slot_start    (slot_start),
        .s2_valid      (s2_valid),
        .slot_half     (slot_half),
        .write_phase   (write_phase),
        .patch_valid   (patch_valid),
        .patch_pixels  (patch_pixels),
        .noise_table   (noise_table),
        .stack_write   (forward_write),
        .stack_address (forward_write_address),
        .stack_data    (forward_write_data),
        .reciprocal    (reciprocal),
        .sigma_square  (sigma_square)
    );

    stack_ram u_forward_stack (
        .clk   (clk),
        .ce    (forward_write | forward_read),
        .we    (forward_write),
        .addr  (forward_write ? forward_write_address : forward_read_address),
        .wdata (forward_write_data),
        .rdata (forward_read_data)
    );

    // Check in simulation that each word is written once and then read once.
    // The checks drive nothing, so synthesis removes them.
    stack_word_check u_forward_check (
        .clk           (clk),
        .rst           (rst),
        .write         (forward_write),
        .write_address (forward_write_address),
        .read          (forward_read),
        .read_address  (forward_read_address)
    );

    group_filter u_group_filter (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .slot_start        (slot_start),
        .s3_valid          (s3_valid),
        .slot_half         (slot_half),
        .write_phase       (write_phase),
        .stack_read        (forward_read),
        .read_address      (forward_read_address),
        .read_data         (forward_read_data),
        .stack_write       (filtered_write),
        .write_address     (filtered_write_address),
        .write_data        (filtered_write_data),
        .reciprocal_next   (reciprocal),
        .sigma_square_next (sigma_square),
        .gain_table        (gain_table),
        .weight_shift      (cfg_weight_shift),
        .weight            (weight)
    );

    stack_ram u_filtered_stack (
        .clk   (clk),
        .ce    (filtered_write | filtered_read),
        .we    (filtered_write),
        .addr  (filtered_write ? filtered_write_address : filtered_read_address),
        .wdata (filtered_write_data),
        .rdata (filtered_read_data)
    );

    stack_word_check u_filtered_check (
        .clk           (clk),
        .rst           (rst),
        .write         (filtered_write),
        .write_address (filtered_write_address),
        .read          (filtered_read),
        .read_address  (filtered_read_address)
    );

    dct_inv u_dct_inv (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .slot_cycle   (slot_cycle),
        .s4_valid     (s4_valid),
        .slot_half    (slot_half),
        .write_phase  (write_phase),
        .stack_read   (filtered_read),
        .read_address (filtered_read_address),
        .read_data    (filtered_read_data),
        .weight       (weight),
        .pix_valid    (pix_valid),
        .pix_data     (pix_data),
        .pix_weight   (pix_weight)
    );

endmodule
