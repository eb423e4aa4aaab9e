// Best NSURV of the 36 pair records of a crossing, largest {score, pair index} first.
module best_sorter #(
    parameter NSURV = 4
) (
    input clk,
    input [2:0] reset,

    input [12*38-1:0] records,              // lane k at bits 38k+37 .. 38k

    output reg [NSURV*38-1:0] survivors,    // slot 0 at bits 37 .. 0
    output reg [NSURV-1:0] survivor_valid
);

    // An entry is {valid, score, pair index, mass_addr, rap_addr}. Empty entries are all zero, so their
    // key of 0 ranks after every live record.
    localparam ENTRY_W = 39;
    localparam ADDRESS_W = 20;              // mass_addr and rap_addr, entry bits 19 .. 0
    localparam UPPER_W = 19;                // valid and key, entry bits 38 .. 20

    // CROSSING PHASE

    wire [5:0] phase_voted;
    wire [1:0] phase_a = phase_voted[1:0];
    wire [1:0] phase_b = phase_voted[3:2];
    wire [1:0] phase_c = phase_voted[5:4];

    function [1:0] phase_step;
        input [1:0] phase;
        phase_step = (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    endfunction

    tmr_reg #(
        .WIDTH(2),
        .RESET_VALUE(0)
    ) phase_reg (
        .clk(clk),
        .reset(reset),
        .next({phase_step(phase_c), phase_step(phase_b), phase_step(phase_a)}),
        .voted(phase_voted)
    );

    // RECORD REGISTER

    // The lanes load their records one cycle early and the sorter registers them here, so that the route
    // from the lanes across the die and the compares below each have a cycle of their own.
    reg [12*38-1:0] records_0;

    always @(posedge clk)
        records_0 <= records;

    // STAGE 1 pairwise order within the group

    // Lane k carries pairs 3k to 3k+2, so within a group the pair index grows with the lane and equal
    // scores are ordered by lane alone. Each compare is the borrow of a subtraction, so that it maps to
    // one carry chain and nothing after it.
    wire [143:0] ahead;                     // bit 12r+q (q < r): record r ranks before record q

    genvar r, q;
    generate
        for (r = 0; r < 12; r = r + 1) begin : order_row
            for (q = 0; q < 12; q = q + 1) begin : order_column
                if (q < r) begin : compare
                    /* verilator lint_off UNUSEDSIGNAL */
                    wire [12:0] difference = {1'b0, records_0[38*r+26 +: 12]} - {1'b0, records_0[38*q+26 +: 12]};
                    /* verilator lint_on UNUSEDSIGNAL */
                    assign ahead[12*r+q] = ~difference[12];
                end else begin : unused
                    assign ahead[12*r+q] = 1'b0;
                end
            end
        end
    endgenerate

    // The rank of a record is the number of the other eleven that rank before it. Each half of them is
    // counted here as a 3-bit code, 0 to NSURV-1 or 7 for NSURV and more, so that each stage 2 select is a
    // function of six register bits. A record of score 0 gets code 7 in its second half, so it never
    // reaches a slot. The codes need NSURV of 6 at most.
    function [2:0] count_code;
        input [5:0] earlier;
        input live;
        integer b;
        reg [3:0] count;
        begin
            count = 4'd0;
            for (b = 0; b < 6; b = b + 1)
                count = count + {3'd0, earlier[b]};
            count_code = (live && count < NSURV) ? count[2:0] : 3'd7;
        end
    endfunction

    reg [10:0] earlier;
    reg [12*3-1:0] first_half, second_half;

    integer i, j;

    always @*
        for (i = 0; i < 12; i = i + 1) begin
            for (j = 0; j < 11; j = j + 1)
                earlier[j] = (j < i) ? ~ahead[12*i+j] : ahead[12*(j+1)+i];
            first_half[3*i +: 3] = count_code(earlier[5:0], 1'b1);
            second_half[3*i +: 3] = count_code({1'b0, earlier[10:6]}, |records_0[38*i+26 +: 12]);
        end

    reg [12*38-1:0] records_1;
    reg [12*3-1:0] first_half_1, second_half_1;

    always @(posedge clk) begin
        records_1 <= records_0;
        first_half_1 <= first_half;
        second_half_1 <= second_half;
    end

    // STAGE 2 best NSURV of the group

    // The upper bits and the addresses are selected here, each half from its own copy of the half counts,
    // so that no select reaches more than twenty carry chains and stage 3 reads the group from registers.
    // Each slot select is one-hot over the records, so a slot bit is the OR of six two-record terms, taken
    // along a carry chain.
    wire [12*3-1:0] first_half_address, second_half_address;

    best_sorter_copy #(.WIDTH(2*12*3)) half_address_copy (
        .clk(clk), .clear(1'b0), .d({first_half, second_half}), .q({first_half_address, second_half_address}));

    wire [NSURV*12-1:0] pick_upper, pick_address;   // bit 12s+i: record i goes to slot s

    best_sorter_pick #(.NSURV(NSURV)) upper_pick (
        .first_half(first_half_1), .second_half(second_half_1), .pick(pick_upper));

    best_sorter_pick #(.NSURV(NSURV)) address_pick (
        .first_half(first_half_address), .second_half(second_half_address), .pick(pick_address));

    wire [NSURV*UPPER_W-1:0] group_next;
    wire [NSURV*ADDRESS_W-1:0] group_address_next;
    reg [NSURV*18-1:0] group_key_next;

    integer slot;

    genvar t, e;
    generate
        for (t = 0; t < NSURV; t = t + 1) begin : group_slot
            for (e = 0; e < UPPER_W; e = e + 1) begin : upper_bit
                wire [11:0] column;

                for (q = 0; q < 12; q = q + 1) begin : gather
                    if (e == UPPER_W - 1) begin : valid
                        assign column[q] = 1'b1;
                    end else begin : key
                        assign column[q] = records_1[38*q+ADDRESS_W+e];
                    end
                end

                best_sorter_gather choose (
                    .pick(pick_upper[12*t +: 12]), .data(column),
                    .selected(group_next[UPPER_W*t+e]));
            end

            for (e = 0; e < ADDRESS_W; e = e + 1) begin : address_bit
                wire [11:0] column;

                for (q = 0; q < 12; q = q + 1) begin : gather
                    assign column[q] = records_1[38*q+e];
                end

                best_sorter_gather choose (
                    .pick(pick_address[12*t +: 12]), .data(column),
                    .selected(group_address_next[ADDRESS_W*t+e]));
            end
        end
    endgenerate

    always @*
        for (slot = 0; slot < NSURV; slot = slot + 1)
            group_key_next[18*slot +: 18] = group_next[UPPER_W*slot +: 18];

    reg [NSURV*UPPER_W-1:0] group_2;
    reg [NSURV*ADDRESS_W-1:0] group_address_2;

    always @(posedge clk) begin
        group_2 <= group_next;
        group_address_2 <= group_address_next;
    end

    // STAGE 3 running merge

    // Both lists are in order. Before slot s the merge has taken c running entries, where c is the number
    // of running entries i-1 that rank before group entry s-i (i = 1 .. s), a thermometer code along one
    // anti-diagonal of the compares. Slot s then holds the better of running entry c and group entry s-c.
    // So only the compares with i+k < NSURV are needed, and every select of a slot is a compare bit.
    reg [NSURV*ENTRY_W-1:0] running;
    reg [NSURV*18-1:0] running_key;

    always @*
        for (slot = 0; slot < NSURV; slot = slot + 1)
            running_key[18*slot +: 18] = running[ENTRY_W*slot+ADDRESS_W +: 18];

    // The entry bits are steered in parts of ten, each with its own compares, so that a compare bit drives
    // at most twenty slot bits and can sit next to them. Two parts share a copy of the group keys, which
    // keeps the load on the stage 2 selects low. The compares read the running keys from the running list.
    localparam PART_W = 10;
    localparam PARTS = (ENTRY_W + PART_W - 1) / PART_W;

    wire [(PARTS+1)/2*NSURV*18-1:0] group_key;      // copy h at bit NSURV*18*h
    wire [PARTS*NSURV*NSURV-1:0] group_first;       // bit NSURV*NSURV*p + NSURV*i+k: group entry k before
                                                    // running entry i, in part p
    genvar p;
    generate
        for (p = 0; p < PARTS; p = p + 1) begin : part
            if (p % 2 == 0) begin : key
                best_sorter_copy #(.WIDTH(NSURV*18)) group_key_copy (
                    .clk(clk), .clear(1'b0), .d(group_key_next), .q(group_key[NSURV*18*(p/2) +: NSURV*18]));
            end

            best_sorter_order #(.NSURV(NSURV)) order (
                .running_key(running_key), .group_key(group_key[NSURV*18*(p/2) +: NSURV*18]),
                .group_first(group_first[NSURV*NSURV*p +: NSURV*NSURV]));
        end
    endgenerate

    // Group entries
    wire [NSURV*ENTRY_W-1:0] group_entry;

    generate
        for (t = 0; t < NSURV; t = t + 1) begin : group_entries
            assign group_entry[ENTRY_W*t +: ENTRY_W] = {group_2[UPPER_W*t +: UPPER_W],
                                                        group_address_2[ADDRESS_W*t +: ADDRESS_W]};
        end
    endgenerate

    // Slot multiplexers
    wire [NSURV*ENTRY_W-1:0] merged;

    generate
        for (t = 0; t < NSURV; t = t + 1) begin : merge_slot
            wire [PARTS*(t+1)-1:0] diagonal;    // part p at bit (t+1)p + c: group entry t-c before running entry c
            wire [PARTS*(t+1)-1:0] previous;    // part p at bit (t+1)p + c: group entry t-c before running entry c-1

            for (p = 0; p < PARTS; p = p + 1) begin : part_bits
                for (e = 0; e <= t; e = e + 1) begin : compare_bits
                    assign diagonal[(t+1)*p+e] = group_first[NSURV*NSURV*p+NSURV*e+t-e];
                    if (e == 0) begin : none
                        assign previous[(t+1)*p+e] = 1'b0;
                    end else begin : one
                        assign previous[(t+1)*p+e] = group_first[NSURV*NSURV*p+NSURV*(e-1)+t-e];
                    end
                end
            end

            for (e = 0; e < ENTRY_W; e = e + 1) begin : entry_bit
                localparam PART = e / PART_W;
                wire [t:0] running_bits, group_bits;

                for (q = 0; q <= t; q = q + 1) begin : gather
                    assign running_bits[q] = running[ENTRY_W*q+e];
                    assign group_bits[q] = group_entry[ENTRY_W*q+e];
                end

                best_sorter_slot #(.SLOT(t)) choose (
                    .running(running_bits),
                    .group(group_bits),
                    .diagonal(diagonal[(t+1)*PART +: t+1]),
                    .previous(previous[(t+1)*PART +: t+1]),
                    .merged(merged[ENTRY_W*t+e])
                );
            end
        end
    endgenerate

    // Running list and survivors

    // Group j of crossing N is merged in cycle 36+j, so the list is cleared after phase 2, and the
    // survivors are loaded from the third merge and held from cycle 39.
    always @(posedge clk)
        if (phase_a == 2'd2)
            running <= {NSURV*ENTRY_W{1'b0}};
        else
            running <= merged;

    genvar s;
    generate
        for (s = 0; s < NSURV; s = s + 1) begin : output_slot
            always @(posedge clk)
                if (phase_b == 2'd2) begin
                    survivors[38*s +: 38] <= merged[ENTRY_W*s +: 38];
                    survivor_valid[s] <= merged[ENTRY_W*s+38];
                end
        end
    endgenerate

endmodule

// Group slot selects of best_sorter: record i goes to slot s when its two half counts add up to s.
(* keep_hierarchy *)
module best_sorter_pick #(
    parameter NSURV = 4
) (
    input [12*3-1:0] first_half,            // half count codes, record i at bits 3i+2 .. 3i
    input [12*3-1:0] second_half,
    output [NSURV*12-1:0] pick              // bit 12s+i
);

`ifdef SYNTHESIS
    // Each select is written as one LUT6 (four LUT4, two PFUMX and an L6MUX21 in two slices), because
    // the mapper splits the sum compare into two LUT levels with a route between them.
    function [15:0] sum_init;
        input integer slot;
        input integer second_upper;         // second half code bits 2:1
        integer x;
        begin
            sum_init = 16'h0000;
            for (x = 0; x < 16; x = x + 1)
                if ((x % 8) + 2 * second_upper + x / 8 == slot)
                    sum_init[x] = 1'b1;
        end
    endfunction
`endif

    genvar i, s;
`ifdef SYNTHESIS
    genvar u;
`endif

    generate
        for (s = 0; s < NSURV; s = s + 1) begin : slot
            for (i = 0; i < 12; i = i + 1) begin : record
                wire [2:0] first = first_half[3*i +: 3];
                wire [2:0] second = second_half[3*i +: 3];

`ifdef SYNTHESIS
                wire [3:0] quarter;
                wire low, high;

                for (u = 0; u < 4; u = u + 1) begin : part
                    LUT4 #(.INIT(sum_init(s, u))) sum (
                        .A(first[0]), .B(first[1]), .C(first[2]), .D(second[0]), .Z(quarter[u]));
                end

                PFUMX low_half (.ALUT(quarter[1]), .BLUT(quarter[0]), .C0(second[1]), .Z(low));
                PFUMX high_half (.ALUT(quarter[3]), .BLUT(quarter[2]), .C0(second[1]), .Z(high));
                L6MUX21 whole (.D0(low), .D1(high), .SD(second[2]), .Z(pick[12*s+i]));
`else
                assign pick[12*s+i] = {1'b0, first} + {1'b0, second} == s;
`endif
            end
        end
    endgenerate

endmodule

// One bit of a group slot of best_sorter, the record bit whose one-hot select is set, or 0 for none.
module best_sorter_gather (
    input [11:0] pick,
    input [11:0] data,
    output selected
);

`ifdef SYNTHESIS
    // Each carry stage propagates while its two-record term is clear and generates a one otherwise, so the
    // carry out of the six stages is the OR of the terms, with no route between the LUTs. A fourth CCU2C
    // brings the carry out to a sum output.
    wire [3:0] carry;

    assign carry[0] = 1'b0;

    genvar m;
    generate
        for (m = 0; m < 3; m = m + 1) begin : stage
            CCU2C #(
                .INIT0(16'h135f),
                .INIT1(16'h135f),
                .INJECT1_0("NO"),
                .INJECT1_1("NO")
            ) terms (
                .CIN(carry[m]),
                .A0(data[4*m]), .B0(data[4*m+1]), .C0(pick[4*m]), .D0(pick[4*m+1]),
                .A1(data[4*m+2]), .B1(data[4*m+3]), .C1(pick[4*m+2]), .D1(pick[4*m+3]),
                .COUT(carry[m+1])
            );
        end
    endgenerate

    CCU2C #(
        .INIT0(16'h0000),
        .INIT1(16'h0000),
        .INJECT1_0("NO"),
        .INJECT1_1("NO")
    ) carry_out (
        .CIN(carry[3]),
        .A0(1'b0), .B0(1'b0), .C0(1'b0), .D0(1'b0), .A1(1'b0), .B1(1'b0), .C1(1'b0), .D1(1'b0),
        .S0(selected)
    );
`else
    assign selected = |(pick & data);
`endif

endmodule

// Merge compares of best_sorter, the borrow of running key minus group key, for i+k < NSURV.
(* keep_hierarchy *)
module best_sorter_order #(
    parameter NSURV = 4
) (
    input [NSURV*18-1:0] running_key,
    input [NSURV*18-1:0] group_key,
    output reg [NSURV*NSURV-1:0] group_first    // bit NSURV*i+k: group entry k before running entry i
);

    /* verilator lint_off UNUSEDSIGNAL */
    reg [18:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */

    integer i, k;

    always @*
        for (i = 0; i < NSURV; i = i + 1)
            for (k = 0; k < NSURV; k = k + 1)
                if (i + k < NSURV) begin
                    difference = {1'b0, running_key[18*i +: 18]} - {1'b0, group_key[18*k +: 18]};
                    group_first[NSURV*i+k] = difference[18];
                end else
                    group_first[NSURV*i+k] = 1'b0;

endmodule

// One bit of merge slot SLOT of best_sorter. The merge has taken c running entries before this slot, where
// c counts the clear previous bits, and the slot holds running entry c unless group entry SLOT-c ranks
// before it.
module best_sorter_slot #(
    parameter SLOT = 0
) (
    input [SLOT:0] running,
    input [SLOT:0] group,
    input [SLOT:0] diagonal,                // bit c: group entry SLOT-c before running entry c
    input [SLOT:0] previous,                // bit c (c >= 1): group entry SLOT-c before running entry c-1
    output merged
);

    wire [SLOT:0] choice;                   // bit c: the better of running entry c and group entry SLOT-c

`ifdef SYNTHESIS
    // Each choice is one LUT with the compare bit on its fastest input, and the previous bits, a
    // thermometer code, steer the PFUMX and L6MUX21 tree of the same PFU. Up to five choices fit in one
    // PFU this way. The last choice of slots 2 and 4 is built once for every PFUMX input it fills,
    // because an L6MUX21 input must come from a PFUMX.
    wire [2:0] spare;                       // copies of the last choice

    genvar c;
    generate
        for (c = 0; c <= SLOT; c = c + 1) begin : pair
            LUT4 #(.INIT(16'hd8d8)) better (
                .A(diagonal[c]), .B(group[SLOT-c]), .C(running[c]), .D(1'b0), .Z(choice[c]));
        end

        for (c = 0; c < 3; c = c + 1) begin : last
            if (SLOT == 2 && c == 0 || SLOT == 4) begin : copy
                LUT4 #(.INIT(16'hd8d8)) better (
                    .A(diagonal[SLOT]), .B(group[0]), .C(running[SLOT]), .D(1'b0), .Z(spare[c]));
            end else begin : none
                assign spare[c] = 1'b0;
            end
        end

        if (SLOT == 0) begin : tree_0
            assign merged = choice[0];
        end else if (SLOT == 1) begin : tree_1
            PFUMX count_1 (.ALUT(choice[0]), .BLUT(choice[1]), .C0(previous[1]), .Z(merged));
        end else if (SLOT == 2) begin : tree_2
            wire low, high;
            PFUMX count_1 (.ALUT(choice[0]), .BLUT(choice[1]), .C0(previous[1]), .Z(low));
            PFUMX count_2 (.ALUT(spare[0]), .BLUT(choice[2]), .C0(previous[2]), .Z(high));
            L6MUX21 count_2_or_less (.D0(high), .D1(low), .SD(previous[2]), .Z(merged));
        end else if (SLOT == 3) begin : tree_3
            wire low, high;
            PFUMX count_1 (.ALUT(choice[0]), .BLUT(choice[1]), .C0(previous[1]), .Z(low));
            PFUMX count_3 (.ALUT(choice[2]), .BLUT(choice[3]), .C0(previous[3]), .Z(high));
            L6MUX21 count_2 (.D0(high), .D1(low), .SD(previous[2]), .Z(merged));
        end else begin : tree_4
            wire low, middle, top_0, top_1, below, top;
            PFUMX count_1 (.ALUT(choice[0]), .BLUT(choice[1]), .C0(previous[1]), .Z(low));
            PFUMX count_3 (.ALUT(choice[2]), .BLUT(choice[3]), .C0(previous[3]), .Z(middle));
            L6MUX21 count_2 (.D0(middle), .D1(low), .SD(previous[2]), .Z(below));
            PFUMX count_4_low (.ALUT(spare[0]), .BLUT(choice[4]), .C0(previous[4]), .Z(top_0));
            PFUMX count_4_high (.ALUT(spare[1]), .BLUT(spare[2]), .C0(previous[4]), .Z(top_1));
            L6MUX21 count_4 (.D0(top_0), .D1(top_1), .SD(previous[4]), .Z(top));
            L6MUX21 count_4_or_less (.D0(top), .D1(below), .SD(previous[4]), .Z(merged));
        end
    endgenerate
`else
    reg [2:0] taken;                        // 0 .. SLOT

    integer c;

    always @* begin
        taken = 3'd0;
        for (c = 1; c <= SLOT; c = c + 1)
            taken = taken + {2'd0, ~previous[c]};
    end

    genvar d;
    generate
        for (d = 0; d <= SLOT; d = d + 1) begin : pair
            assign choice[d] = diagonal[d] ? group[SLOT-d] : running[d];
        end
    endgenerate

    wire [4:0] choices = {{(4-SLOT){1'b0}}, choice};

    assign merged = choices[taken];
`endif

endmodule

// Register copy of best_sorter keys, kept apart so that synthesis does not merge it with the original.
(* keep_hierarchy *)
module best_sorter_copy #(
    parameter WIDTH = 1
) (
    input clk,
    input clear,
    input [WIDTH-1:0] d,
    output reg [WIDTH-1:0] q
);

    always @(posedge clk)
        if (clear)
            q <= {WIDTH{1'b0}};
        else
            q <= d;

endmodule
