// Constant matrix product in carry-save form

module constant_matrix_compress #(
    parameter IN_WIDTH = 16,
    parameter SUM_WIDTH = 26,
    parameter OFFSET = 0,
    parameter [64*12-1:0] MATRIX = {64{12'd0}}
) (
    input  wire [8*IN_WIDTH-1:0]  in_values,
    output wire [8*SUM_WIDTH-1:0] sum_vectors,
    output wire [8*SUM_WIDTH-9:0] carry_vectors
);

    // Read one signed entry, row 0 column 0 first in the packed matrix
    function integer coefficient;
        input integer row;
        input integer column;
        reg [11:0] entry;
        begin
            entry = MATRIX[(63 - 8 * row - column) * 12 +: 12];
            coefficient = {{20{entry[11]}}, entry};
        end
    endfunction

    // Take the magnitude of one entry
    function integer magnitude;
        input integer row;
        input integer column;
        begin
            if (coefficient(row, column) < 0) begin
                magnitude = -coefficient(row, column);
            end else begin
                magnitude = coefficient(row, column);
            end
        end
    endfunction

    // Count the set bits below a limit
    function integer bits_below;
        input integer value;
        input integer limit;
        integer position;
        integer count;
        begin
            count = 0;
            for (position = 0; position < limit; position = position + 1) begin
                count = count + ((value >> position) & 1);
            end
            bits_below = count;
        end
    endfunction

    // Place a partial product in the operand list of its row
    function integer term_index;
        input integer row;
        input integer column;
        input integer position;
        integer previous;
        integer count;
        begin
            count = 0;
            for (previous = 0; previous < column; previous = previous + 1) begin
                count = count + bits_below(magnitude(row, previous), 12);
            end
            term_index = count + bits_below(magnitude(row, column), position);
        end
    endfunction

    // Count the negated partial products of a row
    function integer negated_terms;
        input integer row;
        integer column;
        integer count;
        begin
            count = 0;
            for (column = 0; column < 8; column = column + 1) begin
                if (coefficient(row, column) < 0) begin
                    count = count + bits_below(magnitude(row, column), 12);
                end
            end
            negated_terms = count;
        end
    endfunction

    genvar row;
    genvar column;
    genvar position;

    generate
        // Sign-extend the inputs
        for (column = 0; column < 8; column = column + 1) begin : input_value
            wire [SUM_WIDTH-1:0] extended = {{(SUM_WIDTH - IN_WIDTH){in_values[column*IN_WIDTH+IN_WIDTH-1]}},
                                             in_values[column*IN_WIDTH +: IN_WIDTH]};
        end

        for (row = 0; row < 8; row = row + 1) begin : row_sum
            localparam TERMS = term_index(row, 8, 0) + 1;
            localparam integer CONSTANT = OFFSET + negated_terms(row);

            wire [TERMS*SUM_WIDTH-1:0] operands;

            // Shift each input by the set bits of its coefficient
            for (column = 0; column < 8; column = column + 1) begin : column_terms
                for (position = 0; position < 12; position = position + 1) begin : bit_terms
                    if (((magnitude(row, column) >> position) & 1) == 1) begin : term
                        if (coefficient(row, column) < 0) begin : subtract
                            assign operands[term_index(row, column, position)*SUM_WIDTH +: SUM_WIDTH] =
                                ~(input_value[column].extended << position);
                        end else begin : add
                            assign operands[term_index(row, column, position)*SUM_WIDTH +: SUM_WIDTH] =
                                input_value[column].extended << position;
                        end
                    end
                end
            end

            // Add the rounding offset and the two's complement ones
            assign operands[(TERMS-1)*SUM_WIDTH +: SUM_WIDTH] = CONSTANT[SUM_WIDTH-1:0];

            compressor_tree #(
                .COUNT (TERMS),
                .WIDTH (SUM_WIDTH)
            ) u_tree (
                .operands     (operands),
                .sum_vector   (sum_vectors[row*SUM_WIDTH +: SUM_WIDTH]),
                .carry_vector (carry_vectors[row*(SUM_WIDTH-1) +: SUM_WIDTH-1])
            );
        end
    endgenerate

endmodule
