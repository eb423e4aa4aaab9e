// PLLs, edge clocks and dividers, reset sequencing and the crossing clock monitor.
module ppt_clocking #(
    parameter VERTEX_PHASE_COARSE = 3,      // CLKOS2 delay in VCO periods of 2.079 ns, 0 to 5
    parameter VERTEX_PHASE_FINE = 0,        // CLKOS2 delay in eighths of a VCO period
    parameter POWER_ON_CYCLES = 1023,       // host125 cycles of power-on reset
    parameter ARM_LOCK_CYCLES = 255,        // host62 cycles of stable arm PLL lock before its divider starts
    parameter LOSS_CYCLES = 7,              // host125 cycles without a crossing clock edge that declare it lost
    parameter RESET_COPIES = 1              // units that take their own registered core reset
) (
    input  wire       xing_clk,
    input  wire       left_clk,
    input  wire       right_clk,
    input  wire       osc125,

    output wire       xing40,
    output wire       core120,
    output wire       vtx80,
    output wire       tx_eclk,
    output wire       tx_sclk,
    output wire       left_eclk,
    output wire       left_sclk,
    output wire       right_eclk,
    output wire       right_sclk,
    output wire       host125,
    output wire       host62,
    output wire       host_clock_locked,    // PLL H lock, asynchronous

    output wire [2:0] xing_toggle,          // xing40, one per copy
    output wire [2:0] align_reset,          // core120, until PLL C locks
    input  wire [2:0] phase_aligned,        // core120, from the crossing sync
    input  wire [5:0] phase,                // {c,b,a}

    output wire [3*RESET_COPIES-1:0] core_reset,   // core120, three copies for each unit
    output wire [2:0] tx_core_reset,        // core120, core side of the transmitter
    output wire [2:0] tx_reset,             // tx_sclk
    output wire [2:0] left_reset,           // left_sclk
    output wire [2:0] right_reset,          // right_sclk

    input  wire       command_core_reset,   // host62 pulses
    input  wire       command_left_reset,
    input  wire       command_right_reset,

    input  wire       divider_slip,         // core120, from the divider monitor
    output wire [2:0] tx_ready,             // core120, divider running and tx reset released
    output wire       tx_hold,              // asynchronous hold of the output gearing

    output wire [2:0] clock_lost,           // host125, one per copy
    output wire [2:0] divider_restart,      // core120, one cycle per restart
    output wire       left_clock_ready,     // host62
    output wire       right_clock_ready
);

    // PLLS

    wire pll_c_feedback, pll_c_lock, tx_edge_clock;
    wire pll_l_feedback, pll_l_lock, left_edge_clock;
    wire pll_r_feedback, pll_r_lock, right_edge_clock;

    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .FEEDBK_PATH("INT_OS3"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(4),
        .CLKOS_CPHASE(3),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(6),
        .CLKOS2_CPHASE(5 + VERTEX_PHASE_COARSE),
        .CLKOS2_FPHASE(VERTEX_PHASE_FINE),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(12),
        .CLKOS3_CPHASE(11),
        .CLKOS3_FPHASE(0),
        .PLL_LOCK_MODE(0)
    ) pll_c (
        .CLKI(xing_clk),
        .CLKFB(pll_c_feedback),
        .CLKINTFB(pll_c_feedback),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_edge_clock),
        .CLKOS(core120),
        .CLKOS2(vtx80),
        .CLKOS3(xing40),
        .LOCK(pll_c_lock),
        .INTLOCK(),
        .REFCLK()
    );

    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .FEEDBK_PATH("INT_OS3"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(12),
        .CLKOS3_CPHASE(11),
        .CLKOS3_FPHASE(0),
        .PLL_LOCK_MODE(0)
    ) pll_l (
        .CLKI(left_clk),
        .CLKFB(pll_l_feedback),
        .CLKINTFB(pll_l_feedback),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(left_edge_clock),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(pll_l_lock),
        .INTLOCK(),
        .REFCLK()
    );

    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .FEEDBK_PATH("INT_OS3"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(12),
        .CLKOS3_CPHASE(11),
        .CLKOS3_FPHASE(0),
        .PLL_LOCK_MODE(0)
    ) pll_r (
        .CLKI(right_clk),
        .CLKFB(pll_r_feedback),
        .CLKINTFB(pll_r_feedback),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(right_edge_clock),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(pll_r_lock),
        .INTLOCK(),
        .REFCLK()
    );

    assign host125 = osc125;

    // The oscillator reaches PLL H through the general routing, because its pin is not a PLL input of the
    // LLC site. host62 therefore has no fixed phase to host125 and crosses it like an unrelated clock.
    wire pll_h_lock;

    EHXPLLL #(
        .CLKI_DIV(2),
        .CLKFB_DIV(1),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(10),
        .CLKOP_CPHASE(9),
        .CLKOP_FPHASE(0),
        .PLL_LOCK_MODE(0)
    ) pll_h (
        .CLKI(osc125),
        .CLKFB(host62),
        .CLKINTFB(),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(host62),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(pll_h_lock),
        .INTLOCK(),
        .REFCLK()
    );

    assign host_clock_locked = pll_h_lock;

    // EDGE CLOCKS AND DIVIDERS

    wire tx_stop;                           // edge clock falling edge, voted
    wire tx_divider_reset;                  // core120 voter
    wire [2:0] hold_request_copies;         // core120 flops, ask host125 to hold the output gearing
    wire left_stop, left_divider_reset, right_stop, right_divider_reset;

    ECLKSYNCB tx_sync (.ECLKI(tx_edge_clock), .STOP(tx_stop), .ECLKO(tx_eclk));
    CLKDIVF #(.DIV("2.0")) tx_divider (.CLKI(tx_eclk), .RST(tx_divider_reset), .ALIGNWD(1'b0), .CDIVX(tx_sclk));

    ECLKSYNCB left_sync (.ECLKI(left_edge_clock), .STOP(left_stop), .ECLKO(left_eclk));
    CLKDIVF #(.DIV("2.0")) left_divider (.CLKI(left_eclk), .RST(left_divider_reset), .ALIGNWD(1'b0), .CDIVX(left_sclk));

    // The right side has one divider per edge clock index, and the packer gives the first edge clock of
    // every bank index 0, so the transmitter and the right arm would both need CLKDIV0. The right divider
    // therefore takes the same PLL output through its own gate on edge clock 1 of bank 2, with the same
    // STOP. Its phase against the gearing clock is free anyway, because the receiver hunts the word.
    wire right_divider_clock;

    ECLKSYNCB right_sync (.ECLKI(right_edge_clock), .STOP(right_stop), .ECLKO(right_eclk));
    (* BEL = "X126/Y46/ECLKSYNC1_BK2" *)
    ECLKSYNCB right_divider_sync (.ECLKI(right_edge_clock), .STOP(right_stop), .ECLKO(right_divider_clock));
    CLKDIVF #(.DIV("2.0")) right_divider (.CLKI(right_divider_clock), .RST(right_divider_reset), .ALIGNWD(1'b0),
        .CDIVX(right_sclk));

    // CROSSING CLOCK TOGGLES

    // Free running, so they need no reset. A flipped toggle only adds one edge.
    (* keep *) reg [2:0] xing_toggle_q = 3'b000;

    always @(posedge xing40)
        xing_toggle_q <= ~xing_toggle_q;

    assign xing_toggle = xing_toggle_q;

    // POWER-ON RESET

    // The monitor and the arm dividers keep running through a VME system reset.
    localparam POWER_ON_W = $clog2(POWER_ON_CYCLES + 1);
    localparam [POWER_ON_W-1:0] POWER_ON_LAST = POWER_ON_CYCLES;

    wire [3*POWER_ON_W-1:0] power_on_voted, power_on_next;
    wire [2:0] power_on_active;

    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : power_on
            wire [POWER_ON_W-1:0] count = power_on_voted[copy*POWER_ON_W +: POWER_ON_W];
            assign power_on_active[copy] = count != POWER_ON_LAST;
            assign power_on_next[copy*POWER_ON_W +: POWER_ON_W] = power_on_active[copy] ? count + 1'b1 : count;
        end
    endgenerate

    tmr_reg #(.WIDTH(POWER_ON_W), .RESET_VALUE(0)) power_on_count (
        .clk(host125),
        .reset(3'b000),
        .next(power_on_next),
        .voted(power_on_voted)
    );

    (* tmr_hand = "stage_bits" *) reg [2:0] power_on_reset = 3'b111;

    always @(posedge host125)
        power_on_reset <= power_on_active;

    wire [2:0] lock_seen_host;

    tmr_sync #(.WIDTH(1), .STAGES(2)) lock_host_sync (
        .clk(host125),
        .reset(3'b000),
        .async_in(pll_c_lock),
        .voted(lock_seen_host)
    );

    // CROSSING CLOCK MONITOR

    // Every copy of the toggle and of the hold request crosses on its own chain, straight from its flop.
    wire [2:0] toggle_seen, request_seen;
    wire [5:0] monitor_inputs;              // {c,b,a} of {hold request, toggle}

    tmr_sync #(.WIDTH(1), .STAGES(2), .PER_COPY(1)) toggle_sync (
        .clk(host125),
        .reset(3'b000),
        .async_in(xing_toggle_q),
        .voted(toggle_seen)
    );

    tmr_sync #(.WIDTH(1), .STAGES(2), .PER_COPY(1)) monitor_sync (
        .clk(host125),
        .reset(3'b000),
        .async_in(hold_request_copies),
        .voted(request_seen)
    );

    assign monitor_inputs = {request_seen[2], toggle_seen[2], request_seen[1], toggle_seen[1],
                             request_seen[0], toggle_seen[0]};

    localparam MONITOR_W = 6;               // {hold, lost, gap[2:0], last toggle}
    wire [3*MONITOR_W-1:0] monitor_voted, monitor_copies;
    wire [3*MONITOR_W-1:0] monitor_next;

    function [MONITOR_W-1:0] monitor_step;
        input [MONITOR_W-1:0] state;
        input toggle;
        input request;
        input locked;
        reg [2:0] gap;
        reg lost;
        begin
            gap = state[3:1];
            if (toggle != state[0])
                gap = 3'd0;
            else if (gap != 3'd7)
                gap = gap + 3'd1;
            lost = !locked || gap >= LOSS_CYCLES;
            monitor_step = {lost || request, lost, gap, toggle};
        end
    endfunction

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : monitor
            assign monitor_next[copy*MONITOR_W +: MONITOR_W] =
                monitor_step(monitor_voted[copy*MONITOR_W +: MONITOR_W], monitor_inputs[2*copy],
                             monitor_inputs[2*copy+1], lock_seen_host[copy]);
        end
    endgenerate

    tmr_reg #(.WIDTH(MONITOR_W), .RESET_VALUE(6'b110000)) monitor_state (
        .clk(host125),
        .reset(power_on_reset),
        .next(monitor_next),
        .voted(monitor_voted),
        .copies(monitor_copies)
    );

    // The voter drives the asynchronous reset of the gearing directly, so an upset of one copy never
    // reaches it.
    assign tx_hold = monitor_voted[5];

    // The flag for host62 leaves from a register stage of its own, and each copy crosses on its own chain
    // straight from its flop.
    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) lost_stage (
        .clk(host125),
        .reset(power_on_reset),
        .next({monitor_voted[2*MONITOR_W+4], monitor_voted[MONITOR_W+4], monitor_voted[4]}),
        .copies(clock_lost)
    );

    // MONITOR POWER-ON IN HOST62

    // The core reset command and both arm divider starts run on host62 but keep their state through a
    // host62 reset, so they take only the monitor power-on reset, through a chain per copy.
    wire [2:0] power_on_host;

    tmr_reset_sync #(.STAGES(2)) power_on_host_sync (
        .clk(host62),
        .async_reset(power_on_reset),
        .reset(power_on_host)
    );

    // CORE RESETS FROM THE HOST CLOCKS

    wire [2:0] lock_lost_core;

    tmr_reset_sync #(.STAGES(2)) align_reset_sync (
        .clk(core120),
        .async_reset({3{!pll_c_lock}}),
        .reset(lock_lost_core)
    );

    assign align_reset = lock_lost_core;

    wire [2:0] command_voted, command_copies;

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b0)) command_toggle (
        .clk(host62),
        .reset(power_on_host),
        .next(command_voted ^ {3{command_core_reset}}),
        .voted(command_voted),
        .copies(command_copies)
    );

    // Chain n carries copy n of the gearing hold, the command toggle and the loss flag.
    wire [8:0] core_inputs;                 // {c,b,a} of {hold acknowledge, command toggle, lost}
    wire [8:0] core_input_copies;

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : core_input
            assign core_input_copies[3*copy +: 3] = {monitor_copies[copy*MONITOR_W + 5], command_copies[copy],
                                                     monitor_copies[copy*MONITOR_W + 4]};
        end
    endgenerate

    tmr_sync #(.WIDTH(3), .STAGES(2), .PER_COPY(1)) core_input_sync (
        .clk(core120),
        .reset(lock_lost_core),
        .async_in(core_input_copies),
        .voted(core_inputs)
    );

    // CORE RESET SEQUENCER

    // The divider is restarted from a stopped edge clock so that it always starts on the same edge. STOP
    // leaves the sequencer through a core120 stage and a stage on the falling edge of the edge clock
    // itself. With CLKOP rising on both core120 edges, the two falling-edge stages of ECLKSYNCB then pass
    // the edge clock from a core120 falling edge on, which puts tx_sclk half a core period after core120.
    localparam [3:0] STEP_WAIT = 4'd0,
                     STEP_STOP = 4'd1,
                     STEP_DIVIDER_RESET = 4'd2,
                     STEP_DIVIDER = 4'd3,
                     STEP_START = 4'd4,
                     STEP_SETTLE = 4'd5,
                     STEP_RELEASE = 4'd6,
                     STEP_CORE = 4'd7,
                     STEP_RUN = 4'd8,
                     STEP_SLIP = 4'd9,
                     STEP_DRAIN = 4'd10;
    localparam [1:0] START_PHASE = 2'd0;
    localparam [3:0] DRAIN_LAST = 4'd14;    // gearing held 4 crossings after the holding register is cleared
    localparam SEQUENCE_W = 15;             // {transmitter reset, command seen, hold request, tx reset,
                                            //  divider reset, stop, core reset, count[3:0], step[3:0]}

    // A restart leaves the edge clock and the divider as they are until host125 holds the gearing.
    localparam [SEQUENCE_W-1:0] SEQUENCE_RESET = {1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 4'd0, STEP_WAIT};

    wire [3*SEQUENCE_W-1:0] sequence_voted, sequence_copies;
    wire [3*SEQUENCE_W-1:0] sequence_next;
    wire [2:0] core_reset_early, tx_core_reset_early;

    function [SEQUENCE_W-1:0] sequence_step;
        input [SEQUENCE_W-1:0] state;
        input [1:0] phase_now;
        input aligned;
        input lost;
        input command;
        input acknowledge;
        input slip;
        reg [3:0] step;
        reg [3:0] count;
        reg core, stop, divider, tx, request, seen, transmitter, was_running;
        begin
            {transmitter, seen, request, tx, divider, stop, core, count, step} = state;
            was_running = step == STEP_RUN;
            count = count + 4'd1;
            case (step)
                STEP_WAIT:
                    if (aligned && acknowledge && !lost) begin
                        step = STEP_STOP;
                        stop = 1'b1;
                        count = 4'd0;
                    end
                STEP_STOP:
                    if (count == 4'd15) begin
                        step = STEP_DIVIDER_RESET;
                        divider = 1'b1;
                    end
                STEP_DIVIDER_RESET:
                    if (count == 4'd15) begin
                        step = STEP_DIVIDER;
                        divider = 1'b0;
                    end
                STEP_DIVIDER:
                    if (count == 4'd15)
                        step = STEP_START;
                STEP_START:
                    if (phase_now == START_PHASE) begin
                        step = STEP_SETTLE;
                        stop = 1'b0;
                        count = 4'd0;
                    end
                STEP_SETTLE:
                    if (count[3] && phase_now == 2'd0) begin
                        step = STEP_RELEASE;
                        tx = 1'b0;
                    end
                STEP_RELEASE: begin
                    request = 1'b0;
                    if (!acknowledge)
                        step = STEP_CORE;
                end
                STEP_CORE:
                    if (phase_now == 2'd1) begin
                        step = STEP_RUN;
                        core = 1'b0;
                        transmitter = 1'b0;
                    end
                STEP_RUN:
                    if (slip) begin
                        step = STEP_SLIP;
                        request = 1'b1;
                        transmitter = 1'b1;
                    end
                STEP_DRAIN:
                    if (count == DRAIN_LAST) begin
                        step = STEP_WAIT;
                        request = 1'b1;
                        tx = 1'b1;
                    end
                default:
                    if (acknowledge) begin
                        step = STEP_STOP;
                        count = 4'd0;
                        stop = 1'b1;
                        tx = 1'b1;
                    end
            endcase
            // A core reset by command first clears the core and the holding register and lets the idle frame
            // reach the pins. Holding the gearing or resetting the tx side at once would cut the frame in
            // flight, which the global trigger would take for a frame of its own.
            if (lost || !aligned || command != seen && !was_running) begin
                step = STEP_WAIT;
                {transmitter, request, tx, core} = 4'b1111;
            end else if (command != seen) begin
                step = STEP_DRAIN;
                count = 4'd0;
                {transmitter, core} = 2'b11;
            end
            sequence_step = {transmitter, command, request, tx, divider, stop, core, count, step};
        end
    endfunction

    wire [2:0] divider_restart_early;

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : sequencer
            assign sequence_next[copy*SEQUENCE_W +: SEQUENCE_W] =
                sequence_step(sequence_voted[copy*SEQUENCE_W +: SEQUENCE_W], phase[2*copy +: 2],
                              phase_aligned[copy], core_inputs[3*copy], core_inputs[3*copy+1],
                              core_inputs[3*copy+2], divider_slip);
            assign core_reset_early[copy] = sequence_voted[copy*SEQUENCE_W + 8] | lock_lost_core[copy];
            assign tx_core_reset_early[copy] = sequence_voted[copy*SEQUENCE_W + 14] | lock_lost_core[copy];
            assign divider_restart_early[copy] = sequence_voted[copy*SEQUENCE_W +: 4] == STEP_RUN && divider_slip;
            assign tx_ready[copy] = !sequence_voted[copy*SEQUENCE_W + 11] && !lock_lost_core[copy];
        end
    endgenerate

    // The restart counter sits in the core, so each copy of the pulse leaves through its own flop.
    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b0)) divider_restart_stage (
        .clk(core120),
        .reset(3'b000),
        .next(divider_restart_early),
        .copies(divider_restart)
    );

    tmr_reg #(.WIDTH(SEQUENCE_W), .RESET_VALUE(SEQUENCE_RESET)) sequence_state (
        .clk(core120),
        .reset(lock_lost_core),
        .next(sequence_next),
        .voted(sequence_voted),
        .copies(sequence_copies)
    );

    // CORE RESET DISTRIBUTION

    // The sequencer releases one cycle early and every unit takes its own registered copy, so each unit
    // leaves reset at the edge that opens crossing phase 0 and no reset route has to cross the die.
    generate
        for (copy = 0; copy < RESET_COPIES; copy = copy + 1) begin : core_reset_copies
            core_reset_stage stage (.clk(core120), .reset_in(core_reset_early), .reset(core_reset[3*copy +: 3]));
        end
    endgenerate

    core_reset_stage tx_core_reset_copy (.clk(core120), .reset_in(tx_core_reset_early), .reset(tx_core_reset));

    // STOP STAGES

    // Copy n of the core120 stage feeds copy n of the edge stage, which takes it half an edge period later.
    // Voter A of the edge stage drives STOP and has a whole edge period to the gate's first stage. All
    // six flops and the voter are kept next to the bank 3 gate, and both paths are bounded after routing.
    wire tx_edge_fabric;                    // CLKOP on a primary clock, for the edge stage
    wire [2:0] tx_stop_launch_copies, tx_stop_voted;

    // CE stays open, as on the buffers nextpnr inserts, because nextpnr puts no buffer with a CE at the centre.
    DCCA tx_edge_buffer (.CLKI(tx_edge_clock), .CLKO(tx_edge_fabric));

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) tx_stop_launch (
        .clk(core120),
        .reset(3'b000),
        .next({sequence_voted[2*SEQUENCE_W+9], sequence_voted[SEQUENCE_W+9], sequence_voted[9]}),
        .copies(tx_stop_launch_copies)
    );

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1), .FALLING(1)) tx_stop_stage (
        .clk(tx_edge_fabric),
        .reset(3'b000),
        .next(tx_stop_launch_copies),
        .voted(tx_stop_voted)
    );

    assign tx_stop = tx_stop_voted[0];

    assign tx_divider_reset = sequence_voted[10];
    assign hold_request_copies = {sequence_copies[2*SEQUENCE_W+12], sequence_copies[SEQUENCE_W+12],
                                  sequence_copies[12]};

    // OTHER DOMAIN RESETS

    // Chain n starts from copy n of the sequencer and of the lock loss, so one upset reaches one chain.
    // vtx80 gets no reset chain. Its registers are reloaded every period, and the core samples the select
    // instead of relying on its value.
    wire [2:0] tx_reset_source;

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : domain_reset
            assign tx_reset_source[copy] = sequence_voted[copy*SEQUENCE_W + 11] | lock_lost_core[copy];
        end
    endgenerate

    tmr_reset_sync #(.STAGES(2)) tx_reset_sync (
        .clk(tx_sclk),
        .async_reset(tx_reset_source),
        .reset(tx_reset)
    );

    // ARM CLOCKS

    wire [2:0] left_reset_source, right_reset_source;

    arm_clock_start #(.LOCK_CYCLES(ARM_LOCK_CYCLES)) left_start (
        .clk(host62),
        .reset(power_on_host),
        .lock(pll_l_lock),
        .command(command_left_reset),
        .stop(left_stop),
        .divider_reset(left_divider_reset),
        .arm_reset(left_reset_source),
        .ready(left_clock_ready)
    );

    arm_clock_start #(.LOCK_CYCLES(ARM_LOCK_CYCLES)) right_start (
        .clk(host62),
        .reset(power_on_host),
        .lock(pll_r_lock),
        .command(command_right_reset),
        .stop(right_stop),
        .divider_reset(right_divider_reset),
        .arm_reset(right_reset_source),
        .ready(right_clock_ready)
    );

    tmr_reset_sync #(.STAGES(2)) left_reset_sync (
        .clk(left_sclk),
        .async_reset(left_reset_source),
        .reset(left_reset)
    );

    tmr_reset_sync #(.STAGES(2)) right_reset_sync (
        .clk(right_sclk),
        .async_reset(right_reset_source),
        .reset(right_reset)
    );

endmodule

// One registered copy of the triplicated core reset, kept apart so that no two units share it.
(* keep_hierarchy *)
module core_reset_stage (
    input  wire       clk,
    input  wire [2:0] reset_in,
    (* tmr_hand = "stage_bits" *) output reg [2:0] reset = 3'b111
);

    always @(posedge clk)
        reset <= reset_in;

endmodule

// Start of one arm edge clock divider from host62.
module arm_clock_start #(
    parameter LOCK_CYCLES = 255
) (
    input  wire       clk,
    input  wire [2:0] reset,
    input  wire       lock,
    input  wire       command,
    output wire       stop,
    output wire       divider_reset,
    output wire [2:0] arm_reset,            // one per copy
    output wire       ready
);

    localparam [1:0] STEP_HOLD = 2'd0,
                     STEP_DIVIDER = 2'd1,
                     STEP_START = 2'd2,
                     STEP_RUN = 2'd3;
    localparam STATE_W = 10;                // {count[7:0], step[1:0]}

    wire [2:0] lock_seen;

    tmr_sync #(.WIDTH(1), .STAGES(2)) lock_sync (
        .clk(clk),
        .reset(3'b000),
        .async_in(lock),
        .voted(lock_seen)
    );

    wire [3*STATE_W-1:0] voted;
    wire [3*STATE_W-1:0] next;

    function [STATE_W-1:0] start_step;
        input [STATE_W-1:0] state;
        input locked;
        input restart;
        reg [1:0] step;
        reg [7:0] count;
        begin
            {count, step} = state;
            count = count + 8'd1;
            case (step)
                STEP_HOLD:
                    if (count == LOCK_CYCLES[7:0]) begin
                        step = STEP_DIVIDER;
                        count = 8'd0;
                    end
                STEP_DIVIDER:
                    if (count == 8'd15) begin
                        step = STEP_START;
                        count = 8'd0;
                    end
                STEP_START:
                    if (count == 8'd15)
                        step = STEP_RUN;
                default:
                    count = 8'd0;
            endcase
            // A command finds the PLL locked, so it holds the divider in reset for 16 cycles and does not
            // count the lock again, which would keep the arm out for 82 crossings.
            if (!locked) begin
                step = STEP_HOLD;
                count = 8'd0;
            end else if (restart) begin
                step = STEP_HOLD;
                count = LOCK_CYCLES[7:0] - 8'd16;
            end
            start_step = {count, step};
        end
    endfunction

    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : copies
            assign next[copy*STATE_W +: STATE_W] = start_step(voted[copy*STATE_W +: STATE_W], lock_seen[copy], command);
            assign arm_reset[copy] = voted[copy*STATE_W +: 2] != STEP_RUN;
        end
    endgenerate

    tmr_reg #(.WIDTH(STATE_W), .RESET_VALUE(0)) state (
        .clk(clk),
        .reset(reset),
        .next(next),
        .voted(voted)
    );

    assign divider_reset = voted[1:0] == STEP_HOLD;
    assign stop = !voted[1];
    assign ready = voted[1:0] == STEP_RUN;

endmodule
