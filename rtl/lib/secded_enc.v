// Extended Hamming encoder producing the stored word {p, c, d}.
module secded_enc #(
    parameter DATA_W  = 12,
    parameter CHECK_W = DATA_W <= 1 ? 2 : DATA_W <= 4 ? 3 : DATA_W <= 11 ? 4 : DATA_W <= 26 ? 5 :
                        DATA_W <= 57 ? 6 : DATA_W <= 120 ? 7 : 8,    // derived, do not override
    parameter CODE_W  = DATA_W + CHECK_W + 1                         // derived, do not override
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

    wire [CHECK_W-1:0] checks;

    genvar i;
    generate
        for (i = 0; i < CHECK_W; i = i + 1) begin : check
            localparam [DATA_W-1:0] MASK = check_mask(i);
            assign checks[i] = ^(data & MASK);
        end
    endgenerate

    assign code = {^{checks, data}, checks, data};

endmodule
