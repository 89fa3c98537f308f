// Aggregation bank read-modify-write

module aggregate_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        op_valid,
    input  wire        op_clear,
    input  wire [6:0]  op_address,
    input  wire [19:0] op_pixels,
    input  wire [4:0]  op_weight,
    input  wire [63:0] read_data,
    output wire        write_enable,
    output wire [6:0]  write_address,
    output wire [63:0] write_data,
    output wire [63:0] stored_word,
    output reg  [1:0]  drop
);

    reg        read_valid;
    reg        read_clear;
    reg [6:0]  read_address;
    reg [19:0] read_pixels;
    reg [4:0]  read_weight;

    reg        add_valid;
    reg [6:0]  add_address;
    reg [63:0] add_word;
    reg [63:0] bypass_word;
    reg [1:0]  bypass_select;
    reg [1:0]  chain_select;
    reg [4:0]  add_weight;
    reg [14:0] add_product_even;
    reg [14:0] add_product_odd;

    reg        sum_valid;
    reg [6:0]  sum_address;
    reg [63:0] sum_word;

    reg        retired_valid;
    reg [6:0]  retired_address;
    reg [63:0] retired_word;

    // Hold the op while the bank reads
    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= op_valid;
        end
    end

    // Zero the weight and pixels of a clear, so that it adds nothing to the zero bypass
    // The pixels are zeroed too because the clear after reset carries no pixel data.
    always @(posedge clk) begin
        read_clear   <= op_clear;
        read_address <= op_address;
        read_pixels  <= op_clear ? 20'd0 : op_pixels;
        read_weight  <= op_clear ? 5'd0 : op_weight;
    end

    // Compare the read with every write in flight
    // The retired word was written at the edge of the read, which still
    // returns the old word, so it is bypassed too.
    wire hit_add     = add_valid && !read_clear && (read_address == add_address);
    wire hit_sum     = sum_valid && (read_address == sum_address);
    wire hit_retired = retired_valid && (read_address == retired_address);

    always @(posedge clk) begin
        if (rst) begin
            add_valid <= 1'b0;
        end else begin
            add_valid <= read_valid;
        end
    end

    // Register the bank word and pick the older bypass
    // The selects are kept once per pixel to halve their load in the loop.
    always @(posedge clk) begin
        add_word      <= read_data;
        add_address   <= read_address;
        chain_select  <= {2{read_valid && hit_add}};
        bypass_select <= {2{read_clear || hit_sum || hit_retired}};
        if (read_clear) begin
            bypass_word <= 64'd0;
        end else if (hit_sum) begin
            bypass_word <= sum_word;
        end else begin
            bypass_word <= retired_word;
        end
    end

    // Multiply ahead of the accumulate
    always @(posedge clk) begin
        add_weight       <= read_weight;
        add_product_even <= read_weight * read_pixels[9:0];
        add_product_odd  <= read_weight * read_pixels[19:10];
    end

    // Take the newest value of the word
    wire [31:0] operand_even = chain_select[0] ? sum_word[31:0]
                             : bypass_select[0] ? bypass_word[31:0]
                             : add_word[31:0];
    wire [31:0] operand_odd  = chain_select[1] ? sum_word[63:32]
                             : bypass_select[1] ? bypass_word[63:32]
                             : add_word[63:32];
    wire [63:0] operand      = {operand_odd, operand_even};

    // Add weights with the carry as the full flag
    wire [11:0] weight_even;
    wire [11:0] weight_odd;
    wire [20:0] pixel_even;
    wire [20:0] pixel_odd;

    prefix_adder #(.WIDTH(12)) u_weight_even (
        .a   ({1'b0, operand[31:21]}),
        .b   ({7'd0, add_weight}),
        .sum (weight_even)
    );

    prefix_adder #(.WIDTH(12)) u_weight_odd (
        .a   ({1'b0, operand[63:53]}),
        .b   ({7'd0, add_weight}),
        .sum (weight_odd)
    );

    // Add weighted pixels
    prefix_adder #(.WIDTH(21)) u_pixel_even (
        .a   (operand[20:0]),
        .b   ({6'd0, add_product_even}),
        .sum (pixel_even)
    );

    prefix_adder #(.WIDTH(21)) u_pixel_odd (
        .a   (operand[52:32]),
        .b   ({6'd0, add_product_odd}),
        .sum (pixel_odd)
    );

    // Keep the old pixel sums where the weight sum would pass 2047
    always @(posedge clk) begin
        if (weight_even[11]) begin
            sum_word[31:0] <= operand[31:0];
        end else begin
            sum_word[31:0] <= {weight_even[10:0], pixel_even};
        end
        if (weight_odd[11]) begin
            sum_word[63:32] <= operand[63:32];
        end else begin
            sum_word[63:32] <= {weight_odd[10:0], pixel_odd};
        end
        sum_address <= add_address;
    end

    always @(posedge clk) begin
        if (rst) begin
            sum_valid <= 1'b0;
            drop      <= 2'd0;
        end else begin
            sum_valid <= add_valid;
            drop      <= {add_valid && weight_odd[11], add_valid && weight_even[11]};
        end
    end

    // Write back the sum
    assign write_enable  = sum_valid;
    assign write_address = sum_address;
    assign write_data    = sum_word;

    // Keep the word written last cycle for the same-edge read
    always @(posedge clk) begin
        if (rst) begin
            retired_valid <= 1'b0;
        end else begin
            retired_valid <= sum_valid;
        end
    end

    always @(posedge clk) begin
        retired_address <= sum_address;
        retired_word    <= sum_word;
    end

    // Expose the bank word for readout
    assign stored_word = add_word;

endmodule
