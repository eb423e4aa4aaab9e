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

    wire [CHECK_W-1:0] checks;

    genvar i;
    generate
        if (LUT_TREE != 0) begin : tree
            // Parity CHECK_W is the overall one
            wire [CHECK_W:0] parities;

            for (i = 0; i <= CHECK_W; i = i + 1) begin : parity
                parity_tree #(
                    .WIDTH(DATA_W),
                    .MASK((i < CHECK_W) ? check_mask(i) : even_mask(DATA_W))
                ) parity_bits (
                    .bits(data),
                    .parity(parities[i])
                );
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
