// Input entry FIFO

module input_fifo (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        push,
    input  wire [41:0] push_entry,
    output wire        full,
    output wire        head_valid,
    output wire [41:0] head_entry,
    input  wire        pop,
    output wire        empty
);

    localparam DEPTH = 16;

    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    reg  [4:0]  count;
    wire [15:0] entry_clock;
    wire [41:0] entry [0:DEPTH-1];

    // Store each entry on its own gated clock
    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            clock_gate u_gate (
                .clk         (clk),
                .enable      (push && write_pointer == index),
                .test_enable (scan_en),
                .gated_clk   (entry_clock[index])
            );

            reg [41:0] stored;

            always @(posedge entry_clock[index]) begin
                stored <= push_entry;
            end

            assign entry[index] = stored;
        end
    endgenerate

    // Track pointers and occupancy
    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            count <= count + {4'd0, push} - {4'd0, pop};
        end
    end

    assign full = count[4];
    assign empty = count == 5'd0;
    assign head_valid = !empty;
    assign head_entry = entry[read_pointer];

endmodule
