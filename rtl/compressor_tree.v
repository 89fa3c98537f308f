// Carry-save compressor tree

module compressor_tree #(
    parameter COUNT = 8,
    parameter WIDTH = 16
) (
    input  wire [COUNT*WIDTH-1:0] operands,
    output wire [WIDTH-1:0]       sum_vector,
    output wire [WIDTH-2:0]       carry_vector
);

    localparam PADDED = (COUNT < 3) ? 3 : COUNT;

    // Count operands left after some levels of 3:2 adders
    function integer remaining;
        input integer levels;
        integer level;
        integer count;
        begin
            count = PADDED;
            for (level = 0; level < levels; level = level + 1) begin
                count = count - count / 3;
            end
            remaining = count;
        end
    endfunction

    // Count levels down to three operands
    function integer depth;
        input integer operand_count;
        integer count;
        integer level;
        begin
            count = operand_count;
            level = 0;
            while (count > 3) begin
                count = count - count / 3;
                level = level + 1;
            end
            depth = level;
        end
    endfunction

    localparam LEVELS = depth(PADDED);

    genvar level;
    genvar index;

    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : stage
            wire [remaining(level)*WIDTH-1:0] bus;

            if (level == 0) begin : source
                if (COUNT < 3) begin : pad
                    assign bus = {{((3 - COUNT) * WIDTH){1'b0}}, operands};
                end else begin : direct
                    assign bus = operands;
                end
            end else begin : reduce
                localparam INPUTS = remaining(level - 1);
                localparam TRIPLES = INPUTS / 3;
                localparam LEFT = INPUTS - 3 * TRIPLES;

                // Add each triple into a sum and a carry word
                for (index = 0; index < TRIPLES; index = index + 1) begin : adder
                    wire [WIDTH-1:0] first = stage[level-1].bus[(3*index)*WIDTH +: WIDTH];
                    wire [WIDTH-1:0] second = stage[level-1].bus[(3*index+1)*WIDTH +: WIDTH];
                    wire [WIDTH-1:0] third = stage[level-1].bus[(3*index+2)*WIDTH +: WIDTH];

                    assign bus[(2*index)*WIDTH +: WIDTH] = first ^ second ^ third;
                    assign bus[(2*index+1)*WIDTH +: WIDTH] = {(first[WIDTH-2:0] & second[WIDTH-2:0])
                                                            | (first[WIDTH-2:0] & third[WIDTH-2:0])
                                                            | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
                end

                // Pass the leftover operands down
                if (LEFT > 0) begin : pass
                    assign bus[2*TRIPLES*WIDTH +: LEFT*WIDTH] = stage[level-1].bus[3*TRIPLES*WIDTH +: LEFT*WIDTH];
                end
            end
        end
    endgenerate

    // Add the last triple, leaving out the zero low bit of the carry word
    wire [WIDTH-1:0] last_first = stage[LEVELS].bus[WIDTH-1:0];
    wire [WIDTH-1:0] last_second = stage[LEVELS].bus[2*WIDTH-1:WIDTH];
    wire [WIDTH-1:0] last_third = stage[LEVELS].bus[3*WIDTH-1:2*WIDTH];

    assign sum_vector = last_first ^ last_second ^ last_third;
    assign carry_vector = (last_first[WIDTH-2:0] & last_second[WIDTH-2:0])
                        | (last_first[WIDTH-2:0] & last_third[WIDTH-2:0])
                        | (last_second[WIDTH-2:0] & last_third[WIDTH-2:0]);

endmodule
