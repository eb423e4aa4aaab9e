// Extended Hamming encoder producing the stored word {p, c, d}.
module secded_enc #(
    parameter DATA_W  = 12,
    parameter CHECK_W = DATA_W <= 1 ? 2 : DATA_W <= 4 ? 3 : DATA_W <= 11 ? 4 : DATA_W <= 26 ? 5 :
                        DATA_W <= 57 ? 6 : DATA_W <= 120 ? 7 : 8,    // derived, do not override
    parameter CODE_W  = DATA_W + CHECK_W + 1,                        // derived, do not override
    parameter LUT_TREE = 0                                           // 1: parities from kept 4-input XORs
) (
    input  [DATA_W-1:0] data,
    output [CODE_W-1:0] code
);

    // Codeword position of data bit j, skipping the powers of two
    /*verilator coverage_off*/
    function integer data_position(input integer j);
        integer position, count;
        begin
            data_position = 0;
            count = 0;
            for (position = 3; position < 512; position = position + 1)
                if ((position & (position - 1)) != 0) begin
                    if (count == j)
                        data_position = position;
                    count = count + 1;
                end
        end
    endfunction
    /*verilator coverage_on*/

    /*verilator coverage_off*/
    function [DATA_W-1:0] check_mask(input integer bit_index);
        integer j;
        begin
            for (j = 0; j < DATA_W; j = j + 1)
                check_mask[j] = ((data_position(j) >> bit_index) & 1) != 0;
        end
    endfunction
    /*verilator coverage_on*/

    // The overall parity counts data bit j once directly and once in every check that covers it, so it is
    // the parity of the data bits whose position has an even number of ones.
    /*verilator coverage_off*/
    function [DATA_W-1:0] even_mask(input integer width);
        integer j, position, weight;
        begin
            for (j = 0; j < width; j = j + 1) begin
                weight = 0;
                for (position = data_position(j); position != 0; position = position >> 1)
                    weight = weight + (position & 1);
                even_mask[j] = weight % 2 == 0;
            end
        end
    endfunction
    /*verilator coverage_on*/

    /*verilator coverage_off*/
    function integer ones(input [DATA_W-1:0] mask);
        integer j;
        begin
            ones = 0;
            for (j = 0; j < DATA_W; j = j + 1)
                ones = ones + mask[j];
        end
    endfunction
    /*verilator coverage_on*/

    /*verilator coverage_off*/
    function integer nth_one(input [DATA_W-1:0] mask, input integer k);
        integer j, count;
        begin
            nth_one = 0;
            count = 0;
            for (j = 0; j < DATA_W; j = j + 1)
                if (mask[j]) begin
                    if (count == k)
                        nth_one = j;
                    count = count + 1;
                end
        end
    endfunction
    /*verilator coverage_on*/

    wire [CHECK_W-1:0] checks;

    genvar i, j;
    generate
        if (LUT_TREE != 0) begin : tree
            // The mapper builds a wide parity from PFUMX and L6MUX21 cells, deeper and about three times the
            // size of a tree of LUT4s, which the kept levels force. Parity CHECK_W is the overall one.
            wire [CHECK_W:0] parities;

            for (i = 0; i <= CHECK_W; i = i + 1) begin : parity
                localparam [DATA_W-1:0] MASK = (i < CHECK_W) ? check_mask(i) : even_mask(DATA_W);
                localparam integer TERMS = ones(MASK);
                localparam integer FIRST = (TERMS + 3) / 4;
                localparam integer SECOND = (FIRST + 3) / 4;

                wire [4*FIRST-1:0] terms;
                (* keep *) wire [FIRST-1:0] first;

                for (j = 0; j < 4 * FIRST; j = j + 1) begin : term
                    if (j < TERMS) begin : data_bit
                        assign terms[j] = data[nth_one(MASK, j)];
                    end else begin : pad
                        assign terms[j] = 1'b0;
                    end
                end

                for (j = 0; j < FIRST; j = j + 1) begin : first_level
                    assign first[j] = ^terms[4*j +: 4];
                end

                if (FIRST == 1) begin : one_level
                    assign parities[i] = first[0];
                end else begin : two_levels
                    wire [4*SECOND-1:0] padded = first;
                    (* keep *) wire [SECOND-1:0] second;

                    for (j = 0; j < SECOND; j = j + 1) begin : second_level
                        assign second[j] = ^padded[4*j +: 4];
                    end

                    assign parities[i] = ^second;
                end
            end

            assign checks = parities[CHECK_W-1:0];
            assign code = {parities[CHECK_W], checks, data};
        end else begin : flat
            for (i = 0; i < CHECK_W; i = i + 1) begin : check
                localparam [DATA_W-1:0] MASK = check_mask(i);
                assign checks[i] = ^(data & MASK);
            end

            assign code = {^{checks, data}, checks, data};
        end
    endgenerate

endmodule
