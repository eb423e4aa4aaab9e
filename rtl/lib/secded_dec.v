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

    wire [DATA_W-1:0]  stored_data  = code[DATA_W-1:0];
    wire [CHECK_W-1:0] stored_check = code[DATA_W +: CHECK_W];
    wire               parity_error = ^code;

    genvar i, j;
    generate
        for (i = 0; i < CHECK_W; i = i + 1) begin : check
            localparam [DATA_W-1:0] MASK = check_mask(i);

            // The mapper builds a wide parity from PFUMX and L6MUX21 cells, deeper and about three times the
            // size of a tree of LUT4s, which the kept levels force.
            if (LUT_TREE != 0) begin : tree
                localparam integer TERMS = ones(MASK) + 1;
                localparam integer FIRST = (TERMS + 3) / 4;
                localparam integer SECOND = (FIRST + 3) / 4;

                wire [4*FIRST-1:0] terms;
                (* keep *) wire [FIRST-1:0] first;

                for (j = 0; j < 4 * FIRST; j = j + 1) begin : term
                    if (j < TERMS - 1) begin : data_bit
                        assign terms[j] = stored_data[nth_one(MASK, j)];
                    end else if (j == TERMS - 1) begin : check_bit
                        assign terms[j] = stored_check[i];
                    end else begin : pad
                        assign terms[j] = 1'b0;
                    end
                end

                for (j = 0; j < FIRST; j = j + 1) begin : first_level
                    assign first[j] = ^terms[4*j +: 4];
                end

                if (FIRST == 1) begin : one_level
                    assign syndrome[i] = first[0];
                end else begin : two_levels
                    wire [4*SECOND-1:0] padded = first;
                    (* keep *) wire [SECOND-1:0] second;

                    for (j = 0; j < SECOND; j = j + 1) begin : second_level
                        assign second[j] = ^padded[4*j +: 4];
                    end

                    assign syndrome[i] = ^second;
                end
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
