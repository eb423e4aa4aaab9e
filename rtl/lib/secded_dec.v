// Extended Hamming decoder with single correction and double detection.
module secded_dec #(
    parameter DATA_W  = 12,
    parameter CHECK_W = DATA_W <= 1 ? 2 : DATA_W <= 4 ? 3 : DATA_W <= 11 ? 4 : DATA_W <= 26 ? 5 :
                        DATA_W <= 57 ? 6 : DATA_W <= 120 ? 7 : 8,    // derived, do not override
    parameter CODE_W  = DATA_W + CHECK_W + 1,                        // derived, do not override
    parameter SYNDROME_ONLY = 0,                                     // 1: correction from the syndrome alone
    parameter LUT_TREE = 0                                           // 1: syndrome from kept 4-input XORs
) (
    input  [CODE_W-1:0]  code,
    output [DATA_W-1:0]  data,
    output               single,
    output               double,
    output [CHECK_W-1:0] syndrome
);

    localparam LAST_POSITION = DATA_W + CHECK_W;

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

    wire [DATA_W-1:0]  stored_data  = code[DATA_W-1:0];
    wire [CHECK_W-1:0] stored_check = code[DATA_W +: CHECK_W];
    wire               parity_error = ^code;

    genvar i, j;
    generate
        for (i = 0; i < CHECK_W; i = i + 1) begin : check
            localparam [DATA_W-1:0] MASK = check_mask(i);

            if (LUT_TREE != 0) begin : tree
                parity_tree #(
                    .WIDTH(DATA_W + 1),
                    .MASK({1'b1, MASK})
                ) parity_bits (
                    .bits({stored_check[i], stored_data}),
                    .parity(syndrome[i])
                );
            end else begin : flat
                assign syndrome[i] = ^(stored_data & MASK) ^ stored_check[i];
            end
        end

        for (j = 0; j < DATA_W; j = j + 1) begin : correct
            localparam integer POSITION = data_position(j);
            if (SYNDROME_ONLY != 0) begin : lean
                assign data[j] = stored_data[j] ^ (syndrome == POSITION[CHECK_W-1:0]);
            end else begin : gated
                assign data[j] = stored_data[j] ^ (parity_error && syndrome == POSITION[CHECK_W-1:0]);
            end
        end
    endgenerate

    // A table lookup keeps the range test in LUTs rather than a carry chain
    localparam [(1 << CHECK_W) - 1:0] BEYOND_LAST = {(1 << CHECK_W){1'b1}} << (LAST_POSITION + 1);
    wire beyond_last = BEYOND_LAST[syndrome];

    assign single = parity_error && !beyond_last;
    assign double = parity_error ? beyond_last : syndrome != {CHECK_W{1'b0}};

endmodule
