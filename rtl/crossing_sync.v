// Crossing phase of the core and the local crossing counter set from the vertex bus.
(* keep_hierarchy *)
module crossing_sync (
    input  wire        clk,                 // core120
    input  wire [2:0]  align_reset,         // held until PLL C locks
    input  wire [2:0]  reset,               // core reset
    input  wire [2:0]  xing_toggle,         // xing40, one per copy

    input  wire [11:0] orbit_length,
    input  wire [2:0]  counter_clear,       // one per copy
    input  wire        vertex_good,         // vertex status, held from cycle 4
    input  wire        vertex_bc0,

    output wire [2:0]  aligned,
    output wire [5:0]  phase,               // {c,b,a}
    output wire [11:0] crossing,            // held from cycle 5
    output wire        synced,              // held from cycle 5
    output wire        bc0_error,           // held from cycle 5
    output wire        orbit_start,         // synced and crossing 0, held from cycle 5
    output wire [15:0] bc0_errors,

    output wire [11:0] playback_crossing,   // copies of crossing and synced for the far units
    output wire        playback_synced,
    output wire [11:0] left_crossing,
    output wire        left_settling,
    output wire [11:0] right_crossing,
    output wire        right_settling,
    output wire        builder_synced
);

    // PHASE ALIGNMENT

    // The toggle changes on the xing40 edge that opens crossing phase 0 and is sampled on the
    // core120 edge that ends it, so a change is first seen in phase 1. That sampling path has one
    // core120 period, bounded in the crossing report. The phase then runs free.
    (* keep, tmr_hand = "stage_bits" *) reg [2:0] toggle_sample = 3'b000;

    always @(posedge clk)
        toggle_sample <= xing_toggle;

    localparam ALIGN_W = 5;                 // {aligned, phase[1:0], primed, last sample}
    wire [3*ALIGN_W-1:0] align_voted;
    wire [3*ALIGN_W-1:0] align_next;
    wire [3*ALIGN_W-1:0] align_copies, align_out;

    function [ALIGN_W-1:0] align_step;
        input [ALIGN_W-1:0] state;
        input sample;
        reg done, primed;
        reg [1:0] count;
        begin
            {done, count, primed} = state[4:1];
            if (done)
                count = (count == 2'd2) ? 2'd0 : count + 2'd1;
            else if (primed && sample != state[0]) begin
                done = 1'b1;
                count = 2'd2;
            end
            align_step = {done, count, 1'b1, sample};
        end
    endfunction

    // COUNTER CLEAR

    // The clear pulse arrives from the host interface at the far side of the device, so it is
    // registered here in three copies before it reaches the counter. The counter clears one core
    // cycle after the pulse.
    wire [2:0] clear_voted;

    tmr_reg #(.WIDTH(1), .RESET_VALUE(0)) clear_hold (
        .clk(clk),
        .reset(reset),
        .next(counter_clear),
        .voted(clear_voted)
    );

    // ORBIT LENGTH

    // The counter compares with a copy of the orbit length kept here, because the shadow register is
    // placed far away and pulled the counter's carry chain across the device. Shadows are captured at
    // the end of crossing phase 2, so the copy holds the new value before the next count in phase 1.
    wire [35:0] length_voted;

    tmr_reg #(.WIDTH(12), .RESET_VALUE(0)) length_hold (
        .clk(clk),
        .reset(3'b000),
        .next({3{orbit_length}}),
        .voted(length_voted)
    );

    // COUNTER

    localparam COUNT_W = 33;                // {settle[1:0], orbit start, errors[15:0], bc0 error, synced, crossing[11:0]}
    wire [3*COUNT_W-1:0] count_voted;
    wire [3*COUNT_W-1:0] count_next;

    // The counter moves only in phase 1, so its increments are formed a cycle ahead in registers of each
    // copy, and the loop through the voters keeps one compare and the selects.
    function [COUNT_W-1:0] count_step;
        input [COUNT_W-1:0] state;
        input count_now;
        input [11:0] number_up;             // number + 1, formed in phase 0
        input number_last;                  // number is 4095
        input [15:0] errors_up;             // errors + 1, or 0xFFFF when full
        input good;
        input bc0;
        input [11:0] length;
        input clear;
        reg [15:0] errors;
        reg [1:0] settle;
        reg start, error, locked, wrap;
        reg [11:0] number, following;
        begin
            {settle, start, errors, error, locked, number} = state;
            if (count_now) begin
                wrap = number_up >= length || number_last;
                following = wrap ? 12'd0 : number_up;
                error = 1'b0;

                // A number set to 0 anywhere but at the orbit end, by a BC0 or by a wrap above a lowered
                // ORBIT_LENGTH, is a jump. The arms take their entries as stale for two crossings from it.
                settle = (locked && (good && bc0 || wrap) && number_up != length) ? 2'd2 : {1'b0, settle[1]};

                // The readout takes the orbit start from here as a register, because its compare of
                // the crossing number far across the device ran into the orbit counter's carry chain.
                // The next number is 0 after a BC0, a wrap or the 12-bit overflow of number 4095.
                start = (good && bc0) || (locked && wrap);

                // The number after a wrap is 0, and number_up is 0 only for number 4095, which wraps, so a
                // nonzero following number is the same as no wrap. The BC0 check then skips the compare.
                if (good && bc0) begin
                    error = locked && !wrap;
                    locked = 1'b1;
                    number = 12'd0;
                end else
                    number = following;
                if (error)
                    errors = errors_up;
            end
            if (clear)
                errors = 16'd0;
            count_step = {settle, start, errors, error, locked, number};
        end
    endfunction

    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : copies
            wire [ALIGN_W-1:0] own = align_voted[copy*ALIGN_W +: ALIGN_W];
            assign align_next[copy*ALIGN_W +: ALIGN_W] = align_step(own, toggle_sample[copy]);
            assign aligned[copy] = align_out[copy*ALIGN_W + 4];
            assign phase[2*copy +: 2] = align_out[copy*ALIGN_W + 2 +: 2];

            // Increments of the next count, formed from this copy's vote in the cycle before phase 1. A clear
            // in that cycle leaves errors at 0, so the increment is formed from 0 as well.
            wire [COUNT_W-1:0] count_own = count_voted[copy*COUNT_W +: COUNT_W];
            wire [15:0]        errors_now = clear_voted[copy] ? 16'd0 : count_own[29:14];

            (* tmr_hand = "stage" *) reg        count_now = 1'b0;
            (* tmr_hand = "stage" *) reg [11:0] number_up = 12'd0;
            (* tmr_hand = "stage" *) reg        number_last = 1'b0;
            (* tmr_hand = "stage" *) reg [15:0] errors_up = 16'd0;

            always @(posedge clk) begin
                count_now <= own[3:2] == 2'd0 && own[4] && !align_reset[copy];
                number_up <= count_own[11:0] + 12'd1;
                number_last <= count_own[11:0] == 12'hFFF;
                errors_up <= errors_now == 16'hFFFF ? errors_now : errors_now + 16'd1;
            end

            assign count_next[copy*COUNT_W +: COUNT_W] =
                count_step(count_own, count_now, number_up, number_last, errors_up,
                           vertex_good, vertex_bc0, length_voted[12*copy +: 12], clear_voted[copy]);
        end
    endgenerate

    // The phase reaches every unit of the device, so it leaves through output voters of its own and the loop
    // voters stay with the copies.

    tmr_reg #(.WIDTH(ALIGN_W), .RESET_VALUE(0)) align_state (
        .clk(clk),
        .reset(align_reset),
        .next(align_next),
        .voted(align_voted),
        .copies(align_copies)
    );

    genvar out;
    generate
        for (out = 0; out < 3; out = out + 1) begin : align_output
            crossing_sync_vote #(.WIDTH(ALIGN_W)) vote (
                .a(align_copies[0 +: ALIGN_W]), .b(align_copies[ALIGN_W +: ALIGN_W]),
                .c(align_copies[2*ALIGN_W +: ALIGN_W]), .y(align_out[out*ALIGN_W +: ALIGN_W]));
        end
    endgenerate

    // The counter's own voters close its loop, and the outputs get a fourth vote of the copies. The
    // outputs fan out over the whole device, and a shared voter pulled the three copies apart. The
    // block keeps the name count_state, so that the TMR netlist check sees copies and voters as one group.
    wire [COUNT_W-1:0] count_a, count_b, count_c;
    wire [COUNT_W-1:0] count_out;

    generate
        if (1) begin : count_state
            (* keep *) tmr_copy #(.WIDTH(COUNT_W), .RESET_VALUE(0)) copy_a (
                .clk(clk), .reset(reset[0]), .d(count_next[0 +: COUNT_W]), .q(count_a));
            (* keep *) tmr_copy #(.WIDTH(COUNT_W), .RESET_VALUE(0)) copy_b (
                .clk(clk), .reset(reset[1]), .d(count_next[COUNT_W +: COUNT_W]), .q(count_b));
            (* keep *) tmr_copy #(.WIDTH(COUNT_W), .RESET_VALUE(0)) copy_c (
                .clk(clk), .reset(reset[2]), .d(count_next[2*COUNT_W +: COUNT_W]), .q(count_c));

            (* keep *) tmr_vote #(.WIDTH(COUNT_W)) vote_a (
                .a(count_a), .b(count_b), .c(count_c), .y(count_voted[0 +: COUNT_W]));
            (* keep *) tmr_vote #(.WIDTH(COUNT_W)) vote_b (
                .a(count_a), .b(count_b), .c(count_c), .y(count_voted[COUNT_W +: COUNT_W]));
            (* keep *) tmr_vote #(.WIDTH(COUNT_W)) vote_c (
                .a(count_a), .b(count_b), .c(count_c), .y(count_voted[2*COUNT_W +: COUNT_W]));
        end
    endgenerate

    crossing_sync_vote #(.WIDTH(COUNT_W)) count_output (
        .a(count_a), .b(count_b), .c(count_c), .y(count_out));

    // FAR UNIT COPIES

    // The playback, both arms and the event builder sit far from the counter and from each other, and a
    // shared register pulled the counter toward all of them. Each takes its own triplicated copy loaded from
    // count_next at the counter's own edge, so it holds the counter's value in every cycle.
    wire [3*13-1:0] playback_voted;
    wire [3*13-1:0] left_voted, right_voted;
    wire [2:0]      builder_voted;

    function [3*13-1:0] playback_fields;
        input [3*COUNT_W-1:0] state;
        integer k;
        for (k = 0; k < 3; k = k + 1)
            playback_fields[13*k +: 13] = state[k*COUNT_W +: 13];
    endfunction

    function [3*13-1:0] arm_fields;
        input [3*COUNT_W-1:0] state;
        integer k;
        for (k = 0; k < 3; k = k + 1)
            arm_fields[13*k +: 13] = {|state[k*COUNT_W + 31 +: 2], state[k*COUNT_W +: 12]};
    endfunction

    tmr_reg #(.WIDTH(13), .RESET_VALUE(0)) playback_copy (
        .clk(clk),
        .reset(reset),
        .next(playback_fields(count_next)),
        .voted(playback_voted)
    );

    tmr_reg #(.WIDTH(13), .RESET_VALUE(0)) left_copy (
        .clk(clk),
        .reset(reset),
        .next(arm_fields(count_next)),
        .voted(left_voted)
    );

    tmr_reg #(.WIDTH(13), .RESET_VALUE(0)) right_copy (
        .clk(clk),
        .reset(reset),
        .next(arm_fields(count_next)),
        .voted(right_voted)
    );

    tmr_reg #(.WIDTH(1), .RESET_VALUE(0)) builder_copy (
        .clk(clk),
        .reset(reset),
        .next({count_next[2*COUNT_W + 12], count_next[COUNT_W + 12], count_next[12]}),
        .voted(builder_voted)
    );

    assign {playback_synced, playback_crossing} = playback_voted[12:0];
    assign {left_settling, left_crossing} = left_voted[12:0];
    assign {right_settling, right_crossing} = right_voted[12:0];
    assign builder_synced = builder_voted[0];

    assign crossing = count_out[11:0];
    assign synced = count_out[12];
    assign bc0_error = count_out[13];
    assign bc0_errors = count_out[29:14];
    assign orbit_start = count_out[30];

endmodule

// Output vote of the crossing sync, kept as its own cell so that synthesis does not share it with the
// counter's voters.
(* keep_hierarchy *)
module crossing_sync_vote #(
    parameter WIDTH = 1
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input  [WIDTH-1:0] c,
    output [WIDTH-1:0] y
);

    assign y = (a & b) | (a & c) | (b & c);

endmodule
