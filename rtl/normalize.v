// Output pixel divide and beat packing

module normalize (
    input  wire        clk,
    input  wire        rst,
    input  wire        word_valid,
    input  wire [63:0] word_data,
    input  wire        word_first,
    input  wire        word_end,
    input  wire        beat_ready,
    output wire        beat_valid,
    output wire [39:0] beat_data,
    output wire        beat_last,
    output wire        beat_user,
    output wire        beat_end
);

    // Cycles from a word to its quotients
    localparam LATENCY = 7;

    // Divide both pixels of the word
    wire [9:0] quotient_even;
    wire [9:0] quotient_odd;

    divider u_divider_even (
        .clk        (clk),
        .weight_sum (word_data[31:21]),
        .pixel_sum  (word_data[20:0]),
        .quotient   (quotient_even)
    );

    divider u_divider_odd (
        .clk        (clk),
        .weight_sum (word_data[63:53]),
        .pixel_sum  (word_data[52:32]),
        .quotient   (quotient_odd)
    );

    // Delay the word tags by the divider latency
    reg [LATENCY-1:0] delay_valid;
    reg [LATENCY-1:0] delay_first;
    reg [LATENCY-1:0] delay_end;

    always @(posedge clk) begin
        if (rst) begin
            delay_valid <= {LATENCY{1'b0}};
        end else begin
            delay_valid <= {delay_valid[LATENCY-2:0], word_valid};
        end
    end

    always @(posedge clk) begin
        delay_first <= {delay_first[LATENCY-2:0], word_first};
        delay_end   <= {delay_end[LATENCY-2:0], word_end};
    end

    wire result_valid = delay_valid[LATENCY-1];
    wire result_first = delay_first[LATENCY-1];
    wire result_end   = delay_end[LATENCY-1];

    // Pair words into beats
    reg        half_full;
    reg [19:0] half_pixels;
    reg        half_first;
    reg [2:0]  beat_index;

    wire       beat_push = result_valid && half_full;

    always @(posedge clk) begin
        if (rst) begin
            half_full  <= 1'b0;
            beat_index <= 3'd0;
        end else if (result_valid) begin
            half_full <= !half_full;
            if (half_full) begin
                beat_index <= beat_index + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (result_valid && !half_full) begin
            half_pixels <= {quotient_odd, quotient_even};
            half_first  <= result_first;
        end
    end

    // Queue four beats for the skid buffer
    reg [42:0] queue_entry [0:3];
    reg [1:0]  queue_write_pointer;
    reg [1:0]  queue_read_pointer;
    reg [2:0]  queue_count;

    wire       beat_pop = beat_valid && beat_ready;

    always @(posedge clk) begin
        if (beat_push) begin
            queue_entry[queue_write_pointer] <= {result_end, half_first, (beat_index == 3'd7),
                                                 quotient_odd, quotient_even, half_pixels};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_write_pointer <= 2'd0;
            queue_read_pointer  <= 2'd0;
            queue_count         <= 3'd0;
        end else begin
            if (beat_push) begin
                queue_write_pointer <= queue_write_pointer + 2'd1;
            end
            if (beat_pop) begin
                queue_read_pointer <= queue_read_pointer + 2'd1;
            end
            queue_count <= queue_count + {2'd0, beat_push} - {2'd0, beat_pop};
        end
    end

    assign beat_valid = (queue_count != 3'd0);
    assign beat_end   = queue_entry[queue_read_pointer][42];
    assign beat_user  = queue_entry[queue_read_pointer][41];
    assign beat_last  = queue_entry[queue_read_pointer][40];
    assign beat_data  = queue_entry[queue_read_pointer][39:0];

endmodule
