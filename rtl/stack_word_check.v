// Stack word check

module stack_word_check (
    input wire       clk,
    input wire       rst,
    input wire       write,
    input wire [5:0] write_address,
    input wire       read,
    input wire [5:0] read_address
);

`ifndef SYNTHESIS
    // Hold one bit a word, set by its write and cleared by its read.
    // A core reset drops the words in flight, so it clears them all.
    reg [63:0] unread;

    always @(posedge clk) begin
        if (rst) begin
            unread <= 64'd0;
        end else if (write) begin
            assert (!unread[write_address])
                else $fatal(1, "word %0d written again before its read", write_address);
            unread[write_address] <= 1'b1;
        end else if (read) begin
            assert (unread[read_address])
                else $fatal(1, "word %0d read without a new write", read_address);
            unread[read_address] <= 1'b0;
        end
    end
`endif

endmodule
