// Kogge-Stone prefix adder

module prefix_adder #(
    parameter WIDTH = 12
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output wire [WIDTH-1:0] sum
);

    localparam LEVELS = (WIDTH > 16) ? 5 : (WIDTH > 8) ? 4 : (WIDTH > 4) ? 3 : 2;

    wire [WIDTH-1:0] generate_term  [0:LEVELS];
    wire [WIDTH-1:0] propagate_term [0:LEVELS];

    // Form bit generate and propagate
    assign generate_term[0]  = a & b;
    assign propagate_term[0] = a ^ b;

    // Combine groups at doubling distances
    // Kogge-Stone form, after Aung Myo San, Research and development of
    // combinational arithmetic circuits with reduced delay, section 1.2.3.
    genvar level;
    genvar bit_index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : prefix_level
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : prefix_bit
                if (bit_index >= (1 << level)) begin : combine
                    assign generate_term[level+1][bit_index] = generate_term[level][bit_index]
                        | (propagate_term[level][bit_index] & generate_term[level][bit_index-(1<<level)]);
                    assign propagate_term[level+1][bit_index] = propagate_term[level][bit_index]
                        & propagate_term[level][bit_index-(1<<level)];
                end else begin : pass
                    assign generate_term[level+1][bit_index]  = generate_term[level][bit_index];
                    assign propagate_term[level+1][bit_index] = propagate_term[level][bit_index];
                end
            end
        end
    endgenerate

    // Add the carries into each bit
    assign sum = propagate_term[0] ^ {generate_term[LEVELS][WIDTH-2:0], 1'b0};

endmodule
