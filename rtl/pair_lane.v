// Scorer lane: one left candidate against three right candidates, one pair per core cycle.
// Kept apart so that synthesis cannot merge the lanes' local parameter copies into one far-away register.
(* keep_hierarchy *)
module pair_lane #(
    parameter LANE = 0
) (
    input clk,
    input [2:0] reset,

    input [32:0] left_cand,
    input [3*33-1:0] right_cand,
    input [6*14-1:0] vertices,

    input [19:0] mass_min,
    input [19:0] mass_max,
    input [12:0] rapidity_min,
    input [12:0] rapidity_max,
    input [9:0] time_scale,
    input [7:0] w_mass,
    input [7:0] w_rapidity,
    input [7:0] w_time,

    input [9:0] tbl_b_addr,
    input [17:0] tbl_b_wcode,
    input [2:0] tbl_b_we,           // mass, rapidity, timing
    output [3*18-1:0] tbl_b_rcode,

    output reg [37:0] record
);

    localparam [5:0] FIRST_PAIR = 3 * LANE;

    // CROSSING PHASE

    // The three voted copies share the fan-out of the phase.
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

    // Right candidate j is on the bus in the cycle of phase j+1 (mod 3).
    reg [9:0] right_xi_0;
    reg [11:0] right_log_0;
    reg [10:0] right_time_0;            // valid, t

    always @(*) begin
        case (phase_a)
            2'd1: right_xi_0 = right_cand[9:0];
            2'd2: right_xi_0 = right_cand[42:33];
            default: right_xi_0 = right_cand[75:66];
        endcase
        case (phase_b)
            2'd1: right_log_0 = right_cand[21:10];
            2'd2: right_log_0 = right_cand[54:43];
            default: right_log_0 = right_cand[87:76];
        endcase
        case (phase_c)
            2'd1: right_time_0 = right_cand[32:22];
            2'd2: right_time_0 = right_cand[65:55];
            default: right_time_0 = right_cand[98:88];
        endcase
    end

    // PARAMETER COPIES

    // Reloaded every cycle from the shadows, so an upset lasts one cycle and the shadow
    // fan-out to all lanes gets a whole cycle of its own.
    reg [19:0] mass_min_q, mass_max_q;
    reg signed [12:0] rapidity_min_q, rapidity_max_q;
    reg [9:0] time_scale_q;
    reg [7:0] w_mass_q, w_rapidity_q, w_time_q;

    always @(posedge clk) begin
        mass_min_q <= mass_min;
        mass_max_q <= mass_max;
        rapidity_min_q <= rapidity_min;
        rapidity_max_q <= rapidity_max;
        time_scale_q <= time_scale;
        w_mass_q <= w_mass;
        w_rapidity_q <= w_rapidity;
        w_time_q <= w_time;
    end

    // STAGE 1 candidate select

    reg [9:0] left_xi_1, right_xi_1;
    reg [11:0] left_log_1, right_log_1;
    reg [9:0] left_t_1, right_t_1;
    reg left_valid_1, right_valid_1;

    always @(posedge clk) begin
        left_xi_1 <= left_cand[9:0];
        left_log_1 <= left_cand[21:10];
        left_t_1 <= left_cand[31:22];
        left_valid_1 <= left_cand[32];
        right_xi_1 <= right_xi_0;
        right_log_1 <= right_log_0;
        right_t_1 <= right_time_0[9:0];
        right_valid_1 <= right_time_0[10];
    end

    // STAGE 2 multiplier operands and differences

    // Every multiplier takes its operands from copies that feed nothing else, so the copies are placed at
    // the multiplier site and the long route from the table or the shadow gets a cycle without the multiply.
    reg [9:0] left_xi_2, right_xi_2;
    reg [12:0] dy_2;
    reg [10:0] dt_2;
    reg valid_2;

    always @(posedge clk) begin
        left_xi_2 <= left_xi_1;
        right_xi_2 <= right_xi_1;
        dy_2 <= {1'b0, left_log_1} - {1'b0, right_log_1};
        dt_2 <= {right_t_1[9], right_t_1} - {left_t_1[9], left_t_1};
        valid_2 <= left_valid_1 & right_valid_1;
    end

    // STAGE 3 mass product, time operands and rapidity window

    reg [19:0] mass_3;
    reg [10:0] dt_3;
    reg [9:0] time_scale_3;
    reg rap_window_3;
    reg [9:0] rap_addr_3;

    always @(posedge clk) begin
        mass_3 <= left_xi_2 * right_xi_2;
        dt_3 <= dt_2;
        time_scale_3 <= time_scale_q;
        rap_window_3 <= valid_2 & ($signed(dy_2) >= rapidity_min_q) & ($signed(dy_2) <= rapidity_max_q);
        rap_addr_3 <= {~dy_2[12], dy_2[11:3]};
    end

    // STAGE 4 time product and mass window

    reg signed [20:0] time_product_4;
    reg mass_above_min_4, mass_below_max_4, rap_window_4;
    reg [9:0] mass_addr_4, rap_addr_4;

    always @(posedge clk) begin
        time_product_4 <= $signed(dt_3) * $signed({1'b0, time_scale_3});
        mass_above_min_4 <= mass_3 >= mass_min_q;
        mass_below_max_4 <= mass_3 <= mass_max_q;
        rap_window_4 <= rap_window_3;
        mass_addr_4 <= mass_3[19:10];
        rap_addr_4 <= rap_addr_3;
    end

    // STAGE 5 rounding and pair cut

    // (p + 128) >> 8 is the upper product bits plus product bit 7.
    reg [12:0] dts_5;
    reg pass_5;
    reg [9:0] mass_addr_5, rap_addr_5;

    always @(posedge clk) begin
        dts_5 <= time_product_4[20:8] + {12'd0, time_product_4[7]};
        pass_5 <= rap_window_4 & mass_above_min_4 & mass_below_max_4;
        mass_addr_5 <= mass_addr_4;
        rap_addr_5 <= rap_addr_4;
    end

    // VERTEX HOLD

    // The bus carries crossing N in cycles 16 to 18, and stage 6 takes its vertices in cycles 21 to 23.
    // The hold loads in cycle 18 (phase 0) and the late copy in cycle 20 (phase 2).
    reg [6*14-1:0] vertex_hold, vertex_late;

    always @(posedge clk) begin
        if (phase_c == 2'd0)
            vertex_hold <= vertices;
        if (phase_b == 2'd2)
            vertex_late <= vertex_hold;
    end

    // STAGE 6 signed distances
    // STAGE 7 magnitude, saturation and validity

    reg [6*14-1:0] above_6, below_6;
    reg [5:0] vertex_valid_6;
    reg [6*11-1:0] key_7;

    reg pass_6, pass_7;
    reg [9:0] mass_addr_6, rap_addr_6, mass_addr_7, rap_addr_7;

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : distance
            wire [12:0] vertex_time = vertex_late[14*k+12:14*k];
            wire [13:0] above = above_6[14*k+13:14*k];
            wire [13:0] below = below_6[14*k+13:14*k];
            wire [13:0] magnitude = above[13] ? below : above;

            always @(posedge clk) begin
                above_6[14*k+13:14*k] <= {dts_5[12], dts_5} - {vertex_time[12], vertex_time};
                below_6[14*k+13:14*k] <= {vertex_time[12], vertex_time} - {dts_5[12], dts_5};
                vertex_valid_6[k] <= vertex_late[14*k+13];
                key_7[11*k+10:11*k] <= {~vertex_valid_6[k], (|magnitude[12:10]) ? 10'h3ff : magnitude[9:0]};
            end
        end
    endgenerate

    always @(posedge clk) begin
        pass_6 <= pass_5;
        pass_7 <= pass_6;
        mass_addr_6 <= mass_addr_5;
        rap_addr_6 <= rap_addr_5;
        mass_addr_7 <= mass_addr_6;
        rap_addr_7 <= rap_addr_6;
    end

    // STAGES 8 AND 9 nearest vertex

    // Key bit 10 marks an invalid vertex, so the minimum has it set only when none is valid.
    function [10:0] smaller;
        input [10:0] x, y;
        smaller = (y < x) ? y : x;
    endfunction

    // The three compares of stage 9 run side by side, so the stage costs one compare and one select.
    function [10:0] smallest;
        input [10:0] x, y, z;
        reg y_below_x, z_below_x, z_below_y;
        begin
            y_below_x = y < x;
            z_below_x = z < x;
            z_below_y = z < y;
            if (y_below_x)
                smallest = z_below_y ? z : y;
            else
                smallest = z_below_x ? z : x;
        end
    endfunction

    reg [10:0] near_01_8, near_23_8, near_45_8;
    reg [10:0] near_9;

    reg pass_8, pass_9;
    reg [9:0] mass_addr_8, rap_addr_8, mass_addr_9, rap_addr_9;

    always @(posedge clk) begin
        near_01_8 <= smaller(key_7[10:0], key_7[21:11]);
        near_23_8 <= smaller(key_7[32:22], key_7[43:33]);
        near_45_8 <= smaller(key_7[54:44], key_7[65:55]);
        near_9 <= smallest(near_01_8, near_23_8, near_45_8);

        pass_8 <= pass_7;
        pass_9 <= pass_8;
        mass_addr_8 <= mass_addr_7;
        rap_addr_8 <= rap_addr_7;
        mass_addr_9 <= mass_addr_8;
        rap_addr_9 <= rap_addr_8;
    end

    // STAGE 10 table addresses
    // STAGES 11 TO 13 table reads

    reg [9:0] mass_addr_10, rap_addr_10, time_addr_10;
    reg no_vertex_10, pass_10;
    reg [9:0] mass_addr_11, rap_addr_11, mass_addr_12, rap_addr_12, mass_addr_13, rap_addr_13;
    reg no_vertex_11, pass_11, no_vertex_12, pass_12, no_vertex_13, pass_13;

    always @(posedge clk) begin
        mass_addr_10 <= mass_addr_9;
        rap_addr_10 <= rap_addr_9;
        time_addr_10 <= near_9[9:0];
        no_vertex_10 <= near_9[10];
        pass_10 <= pass_9;
        mass_addr_11 <= mass_addr_10;
        rap_addr_11 <= rap_addr_10;
        no_vertex_11 <= no_vertex_10;
        pass_11 <= pass_10;
        mass_addr_12 <= mass_addr_11;
        rap_addr_12 <= rap_addr_11;
        no_vertex_12 <= no_vertex_11;
        pass_12 <= pass_11;
        mass_addr_13 <= mass_addr_12;
        rap_addr_13 <= rap_addr_12;
        no_vertex_13 <= no_vertex_12;
        pass_13 <= pass_12;
    end

    // The block RAM word is registered before its decode, because the block RAM clock-to-output
    // time leaves too little of a cycle for the decode.
    wire [11:0] mass_score_13, rap_score_13, time_score_13;

    table_ram #(
        .ADDR_W(10),
        .DATA_W(12),
        .CODE_W(18),
        .A_LATENCY(3)
    ) mass_table (
        .clk(clk),
        .a_addr(mass_addr_10),
        .a_data(mass_score_13),
        .a_single(),
        .a_double(),
        .b_addr(tbl_b_addr),
        .b_we(tbl_b_we[0]),
        .b_wcode(tbl_b_wcode),
        .b_rcode(tbl_b_rcode[17:0])
    );

    table_ram #(
        .ADDR_W(10),
        .DATA_W(12),
        .CODE_W(18),
        .A_LATENCY(3)
    ) rapidity_table (
        .clk(clk),
        .a_addr(rap_addr_10),
        .a_data(rap_score_13),
        .a_single(),
        .a_double(),
        .b_addr(tbl_b_addr),
        .b_we(tbl_b_we[1]),
        .b_wcode(tbl_b_wcode),
        .b_rcode(tbl_b_rcode[35:18])
    );

    table_ram #(
        .ADDR_W(10),
        .DATA_W(12),
        .CODE_W(18),
        .A_LATENCY(3)
    ) timing_table (
        .clk(clk),
        .a_addr(time_addr_10),
        .a_data(time_score_13),
        .a_single(),
        .a_double(),
        .b_addr(tbl_b_addr),
        .b_we(tbl_b_we[2]),
        .b_wcode(tbl_b_wcode),
        .b_rcode(tbl_b_rcode[53:36])
    );

    // STAGE 14 weight operands

    reg [11:0] mass_score_14, rap_score_14, time_score_14;
    reg [7:0] w_mass_14, w_rapidity_14, w_time_14;
    reg [9:0] mass_addr_14, rap_addr_14;
    reg no_vertex_14, pass_14;

    always @(posedge clk) begin
        mass_score_14 <= mass_score_13;
        rap_score_14 <= rap_score_13;
        time_score_14 <= time_score_13;
        w_mass_14 <= w_mass_q;
        w_rapidity_14 <= w_rapidity_q;
        w_time_14 <= w_time_q;
        mass_addr_14 <= mass_addr_13;
        rap_addr_14 <= rap_addr_13;
        no_vertex_14 <= no_vertex_13;
        pass_14 <= pass_13;
    end

    // STAGE 15 weights

    reg [19:0] mass_weighted_15, rap_weighted_15, time_weighted_15;
    reg [9:0] mass_addr_15, rap_addr_15;
    reg no_vertex_15, pass_15;

    always @(posedge clk) begin
        mass_weighted_15 <= w_mass_14 * mass_score_14;
        rap_weighted_15 <= w_rapidity_14 * rap_score_14;
        time_weighted_15 <= w_time_14 * time_score_14;
        mass_addr_15 <= mass_addr_14;
        rap_addr_15 <= rap_addr_14;
        no_vertex_15 <= no_vertex_14;
        pass_15 <= pass_14;
    end

    // STAGE 16 partial sum

    reg [20:0] partial_16;
    reg [19:0] time_weighted_16;
    reg [9:0] mass_addr_16, rap_addr_16;
    reg pass_16;

    always @(posedge clk) begin
        partial_16 <= mass_weighted_15 + rap_weighted_15;
        time_weighted_16 <= no_vertex_15 ? 20'd0 : time_weighted_15;
        mass_addr_16 <= mass_addr_15;
        rap_addr_16 <= rap_addr_15;
        pass_16 <= pass_15;
    end

    // STAGE 17 sum, score and pair record

    // The sum and its saturation fit one cycle, so the record is loaded here and the sorter registers it
    // again beside its compares, which gives the route across the die a cycle of its own. The record of
    // pair j is loaded in the cycle of phase j-1.
    wire [21:0] sum = {1'b0, partial_16} + {2'b0, time_weighted_16};
    wire [11:0] score = !pass_16 ? 12'd0 : (|sum[21:20]) ? 12'hfff : sum[19:8];

    always @(posedge clk)
        record <= {score, FIRST_PAIR + {4'd0, phase_step(phase_a)}, mass_addr_16, rap_addr_16};

endmodule
