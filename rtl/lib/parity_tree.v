// Parity of the masked input bits as a tree of kept 4-input XORs.
module parity_tree #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] MASK = 1
) (
    input  [WIDTH-1:0] bits,
    output             parity
);

    /*verilator coverage_off*/
    function integer ones(input [WIDTH-1:0] mask);
        integer j;
        begin
            ones = 0;
            for (j = 0; j < WIDTH; j = j + 1)
                ones = ones + mask[j];
        end
    endfunction
    /*verilator coverage_on*/

    /*verilator coverage_off*/
    function integer nth_one(input [WIDTH-1:0] mask, input integer k);
        integer j, count;
        begin
            nth_one = 0;
            count = 0;
            for (j = 0; j < WIDTH; j = j + 1)
                if (mask[j]) begin
                    if (count == k)
                        nth_one = j;
                    count = count + 1;
                end
        end
    endfunction
    /*verilator coverage_on*/

    // The mapper builds a wide parity from PFUMX and L6MUX21 cells, deeper and about three times the size of a
    // tree of LUT4s, which the kept levels force.
    localparam integer TERMS = ones(MASK);
    localparam integer FIRST = (TERMS + 3) / 4;
    localparam integer SECOND = (FIRST + 3) / 4;

    wire [4*FIRST-1:0] terms;
    (* keep *) wire [FIRST-1:0] first;

    genvar j;
    generate
        for (j = 0; j < 4 * FIRST; j = j + 1) begin : term
            if (j < TERMS) begin : masked_bit
                assign terms[j] = bits[nth_one(MASK, j)];
            end else begin : pad
                assign terms[j] = 1'b0;
            end
        end

        for (j = 0; j < FIRST; j = j + 1) begin : first_level
            assign first[j] = ^terms[4*j +: 4];
        end

        if (FIRST == 1) begin : one_level
            assign parity = first[0];
        end else begin : two_levels
            wire [4*SECOND-1:0] padded = first;
            (* keep *) wire [SECOND-1:0] second;

            for (j = 0; j < SECOND; j = j + 1) begin : second_level
                assign second[j] = ^padded[4*j +: 4];
            end

            assign parity = ^second;
        end
    endgenerate

endmodule
