// Clocking testbench: lock, phase-0 core reset release, divider start edge over relocks, clock loss, reset and STOP copy upsets, reset commands.
`timescale 1ps / 1ps
module tb_clocking;

    // 40.083 MHz, so that the VCO period is a whole 2079 ps and PLL output edges that coincide in the
    // device also coincide in simulation
    localparam integer XING_PS = 24948;
    localparam integer CORE_PS = XING_PS / 3;
    localparam integer BIT_PS = XING_PS / 12;
    localparam integer HOST_PS = 8000;
    localparam integer RELOCKS = 20;
    localparam integer TOLERANCE_PS = 60;

    integer seed = 1;
    integer errors = 0;
    integer checks = 0;
    reg plant_running_release = 1'b0;

    function integer random_below;
        input integer limit;
        begin
            random_below = ($random(seed) & 32'h7FFFFFFF) % limit;
        end
    endfunction

    task fail;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL %0t ps: %0s", $time, message);
        end
    endtask

    // STIMULUS CLOCKS

    reg xing_run = 1'b0;
    reg xing_clk = 1'b0;
    reg osc125 = 1'b0;
    reg left_clk = 1'b0;
    reg right_clk = 1'b0;
    integer last_xing_pin = 0;

    always begin
        wait (xing_run);
        xing_clk = 1'b1;
        last_xing_pin = $time;
        #(XING_PS / 2);
        xing_clk = 1'b0;
        #(XING_PS - XING_PS / 2);
    end

    always #(HOST_PS / 2) osc125 = ~osc125;

    initial begin
        #3100;
        forever begin
            left_clk = 1'b1;
            #(XING_PS / 2);
            left_clk = 1'b0;
            #(XING_PS - XING_PS / 2);
        end
    end

    initial begin
        #17300;
        forever begin
            right_clk = 1'b1;
            #(XING_PS / 2);
            right_clk = 1'b0;
            #(XING_PS - XING_PS / 2);
        end
    end

    // DEVICE UNDER TEST

    wire xing40, core120, vtx80, tx_eclk, tx_sclk, left_eclk, left_sclk, right_eclk, right_sclk, host125, host62;
    wire host_clock_locked;
    wire [2:0] xing_toggle, align_reset, phase_aligned;
    wire [5:0] phase;
    wire [2:0] core_reset, tx_core_reset, tx_reset, left_reset, right_reset;
    wire [2:0] tx_ready;
    wire tx_hold, left_clock_ready, right_clock_ready;
    wire [2:0] clock_lost;
    wire [2:0] divider_restart;
    reg divider_slip = 1'b0;
    reg command_core = 1'b0;
    reg command_left = 1'b0;

    ppt_clocking #(
        .POWER_ON_CYCLES(31),
        .ARM_LOCK_CYCLES(63)
    ) dut (
        .xing_clk(xing_clk),
        .left_clk(left_clk),
        .right_clk(right_clk),
        .osc125(osc125),
        .xing40(xing40),
        .core120(core120),
        .vtx80(vtx80),
        .tx_eclk(tx_eclk),
        .tx_sclk(tx_sclk),
        .left_eclk(left_eclk),
        .left_sclk(left_sclk),
        .right_eclk(right_eclk),
        .right_sclk(right_sclk),
        .host125(host125),
        .host62(host62),
        .host_clock_locked(host_clock_locked),
        .xing_toggle(xing_toggle),
        .align_reset(align_reset),
        .phase_aligned(phase_aligned),
        .phase(phase),
        .core_reset(core_reset),
        .tx_core_reset(tx_core_reset),
        .tx_reset(tx_reset),
        .left_reset(left_reset),
        .right_reset(right_reset),
        .command_core_reset(command_core),
        .command_left_reset(command_left),
        .command_right_reset(1'b0),
        .divider_slip(divider_slip),
        .tx_ready(tx_ready),
        .tx_hold(tx_hold),
        .clock_lost(clock_lost),
        .divider_restart(divider_restart),
        .left_clock_ready(left_clock_ready),
        .right_clock_ready(right_clock_ready)
    );

`ifdef DRIFT
    defparam dut.pll_c.SIM_LOSS = "DRIFT";
`endif

    wire [11:0] crossing;
    wire synced, bc0_error;
    wire [15:0] bc0_errors;

    crossing_sync sync (
        .clk(core120),
        .align_reset(align_reset),
        .reset(core_reset),
        .xing_toggle(xing_toggle),
        .orbit_length(12'd100),
        .counter_clear(1'b0),
        .vertex_good(1'b0),
        .vertex_bc0(1'b0),
        .aligned(phase_aligned),
        .phase(phase),
        .crossing(crossing),
        .synced(synced),
        .bc0_error(bc0_error),
        .bc0_errors(bc0_errors)
    );

    // ROUTE DELAYS

    // The STOP and divider reset routes get a random delay inside their budgets on every start. STOP is
    // the vote of the edge stage delayed as a whole, and the divider reset comes from a replica of its
    // flop. The planted case releases the divider with the edge clock running.
    integer stop_delay_ps = 100;
    integer reset_delay_ps = 0;
    reg routed = 1'b0;
    reg stop_routed = 1'b1;
    reg divider_reset_routed = 1'b1;

    always @(dut.tx_stop_voted[0])
        stop_routed <= #(stop_delay_ps) dut.tx_stop_voted[0];

    always @(posedge core120)
        divider_reset_routed <= #(reset_delay_ps) dut.sequence_voted[10];

    always @(routed or stop_routed or divider_reset_routed or plant_running_release)
        if (plant_running_release) begin
            force dut.tx_stop = 1'b0;
            force dut.tx_divider_reset = divider_reset_routed;
        end else if (routed) begin
            force dut.tx_stop = stop_routed;
            force dut.tx_divider_reset = divider_reset_routed;
        end else begin
            release dut.tx_stop;
            release dut.tx_divider_reset;
        end

    // OUTPUT LANE

    // One lane sends bit 0 of every crossing high, so each rising edge on the pin marks a word boundary. Its
    // phase is a register outside the copies, so it takes the vote of the three resets.
    reg [1:0] tx_phase = 2'd0;
    wire [3:0] tx_word = tx_phase == 2'd0 ? 4'b0001 : 4'b0000;
    wire lane_pin;
    wire tx_reset_voted = tx_reset[0] && tx_reset[1] || tx_reset[0] && tx_reset[2] || tx_reset[1] && tx_reset[2];

    always @(posedge tx_sclk)
        if (tx_reset_voted)
            tx_phase <= 2'd0;
        else
            tx_phase <= tx_phase == 2'd2 ? 2'd0 : tx_phase + 2'd1;

    ODDRX2F lane (
        .SCLK(tx_sclk),
        .ECLK(tx_eclk),
        .RST(tx_hold),
        .D0(tx_word[0]),
        .D1(tx_word[1]),
        .D2(tx_word[2]),
        .D3(tx_word[3]),
        .Q(lane_pin)
    );

    // EDGE RECORDS

    integer last_core = 0;
    integer last_xing40 = -1000000;
    integer pin_rise = 0;
    integer boundary = -1;
    integer releases = 0;
    reg mask_boundary = 1'b0;
    reg expect_hold = 1'b0;
    reg upset_window = 1'b0;                // copy A of the resets was flipped

    always @(posedge core120)
        last_core = $time;

    always @(posedge xing40)
        last_xing40 = $time;

    function integer modulo;
        input integer value;
        input integer period;
        begin
            modulo = value % period;
            if (modulo < 0)
                modulo = modulo + period;
        end
    endfunction

    function integer distance;
        input integer a;
        input integer b;
        input integer period;
        integer d;
        begin
            d = modulo(a - b, period);
            distance = d > period / 2 ? period - d : d;
        end
    endfunction

    // CHECKS

    // Core reset leaves on the core120 edge that opens crossing phase 0, all copies together.
    always @(negedge core_reset[0])
        if (!upset_window) begin
            checks = checks + 1;
            releases = releases + 1;
            if ($time - last_core > 1)
                fail("core reset released away from a core120 edge");
            if (distance(last_core, last_xing40, XING_PS) > TOLERANCE_PS)
                fail("core reset released outside crossing phase 0");
            #1;
            if (core_reset !== 3'b000)
                fail("core reset copies released on different edges");
            if (phase[1:0] !== 2'd0 || phase[3:2] !== 2'd0 || phase[5:4] !== 2'd0)
                fail("crossing phase is not 0 in the first cycle after core reset");
        end

    // The transmitter core side leaves reset on a phase-0 edge too, after every start and divider restart.
    integer transmitter_releases = 0;

    always @(negedge tx_core_reset[0])
        if (!upset_window) begin
            checks = checks + 1;
            transmitter_releases = transmitter_releases + 1;
            if (distance(last_core, last_xing40, XING_PS) > TOLERANCE_PS)
                fail("transmitter reset released outside crossing phase 0");
            #1;
            if (tx_core_reset !== 3'b000)
                fail("transmitter reset copies released on different edges");
        end

    // An upset in copy A of a reset reaches copy A alone, and the output runs on without a hold.
    always @(posedge core120)
        if (upset_window) begin
            checks = checks + 1;
            if ({align_reset[2:1], core_reset[2:1], tx_core_reset[2:1], tx_reset[2:1],
                 left_reset[2:1], right_reset[2:1]} !== 12'd0)
                fail("an upset in copy A of a reset reached copy B or C");
            if (tx_hold || clock_lost || tx_ready[2:1] !== 2'b11 || divider_restart !== 3'b000)
                fail("an upset in copy A of a reset stopped the output");
        end

    // The aligned phase is 0 exactly in the core cycles that start on a xing40 edge.
    always @(posedge core120)
        if (phase_aligned[0] && !align_reset[0]) begin
            #1;
            checks = checks + 1;
            if ((phase[1:0] == 2'd0) != (distance($time - 1, last_xing40, XING_PS) <= TOLERANCE_PS))
                fail("crossing phase not aligned to xing40");
        end

    // tx_sclk sits half a core period after core120 whenever the divider runs.
    always @(posedge tx_sclk)
        if (tx_ready[0] && !mask_boundary) begin
            checks = checks + 1;
            if (distance($time - last_core, CORE_PS / 2, CORE_PS) > TOLERANCE_PS)
                fail("tx_sclk not half a core period after core120");
        end

    // Every word boundary on the pin sits at the same offset from xing40. Until a lost clock is declared,
    // a drifting PLL may still send at other offsets, so that window is not compared.
    always @(posedge lane_pin) begin
        pin_rise = $time;
        if (tx_hold)
            fail("output pin rose while held");
        if (expect_hold)
            fail("output pin rose during clock loss");
        if (!mask_boundary) begin
            checks = checks + 1;
            if (boundary < 0)
                boundary = modulo($time - last_xing40, XING_PS);
            else if (distance($time - last_xing40, boundary, XING_PS) > TOLERANCE_PS) begin
                fail("output word boundary moved");
                $display("      offset %0d ps, first start %0d ps", modulo($time - last_xing40, XING_PS), boundary);
            end
        end
    end

    always @(negedge lane_pin)
        if (pin_rise > 0 && !mask_boundary &&
            ($time - pin_rise < BIT_PS - TOLERANCE_PS || $time - pin_rise > BIT_PS + TOLERANCE_PS))
            fail("output bit not one bit period wide");

    always @(posedge dut.tx_edge_clock)
        if (dut.tx_stop === 1'b1 && !tx_hold) begin
            checks = checks + 1;
            fail("edge clock stopped while the gearing is not held");
        end

    // A restart stops the edge clock for 48 core cycles. Once STOP has passed both stages and the gate, no
    // edge may reach the divider, even with one STOP copy flipped.
    integer stop_raised = 0;
    reg flip_stopped = 1'b0;

    always @(posedge dut.sequence_voted[9]) begin
        stop_raised = $time;
        if (flip_stopped) begin
            flip_stopped = 1'b0;
            repeat (6) @(posedge core120);
            @(negedge dut.tx_edge_clock);
            #100;
            dut.tx_stop_stage.copy_b.state = ~dut.tx_stop_stage.copy_b.state;
            repeat (6) @(posedge core120);
            #100;
            dut.tx_stop_launch.copy_c.state = ~dut.tx_stop_launch.copy_c.state;
        end
    end

    always @(posedge tx_eclk)
        if (dut.sequence_voted[9] === 1'b1 && $time - stop_raised > 4 * CORE_PS) begin
            checks = checks + 1;
            fail("edge clock passed the gate while STOP was asserted");
        end

    // SEQUENCE

    integer relock;
    integer gap;
    integer start_time;
    integer restarts = 0;

    always @(posedge core120)
        if (divider_restart[0])
            restarts = restarts + 1;

    task wait_running;
        input [8*40-1:0] what;
        begin
            start_time = $time;
            while (!(tx_ready === 3'b111 && core_reset === 3'b000 && !tx_hold && !clock_lost) &&
                   $time - start_time < 40000000)
                #10000;
            checks = checks + 1;
            if (!(tx_ready === 3'b111 && core_reset === 3'b000 && !tx_hold && !clock_lost)) begin
                fail("image did not start");
                $display("      after %0s", what);
            end
            repeat (8) @(posedge xing40);
        end
    endtask

    initial begin
        if ($test$plusargs("plant_running_release"))
            plant_running_release = 1'b1;
        if ($value$plusargs("seed=%d", seed))
            ;
        $display("tb_clocking: seed %0d%0s", seed, plant_running_release ? ", planted release with a running edge clock" : "");

        // power-up and first lock
        #(5 * XING_PS + 1234);
        xing_run = 1'b1;
        start_time = $time;
        wait (dut.pll_c_lock === 1'b1);
        checks = checks + 1;
        if ($time - start_time > 7000000)
            fail("PLL C took too long to lock");
        if (core_reset !== 3'b111 || tx_hold !== 1'b1)
            fail("core reset or output hold released before lock");
        wait_running("first lock");

        // host62 from PLL H, exactly half of the oscillator
        checks = checks + 1;
        @(posedge host62);
        start_time = $time;
        @(posedge host62);
        if (host_clock_locked !== 1'b1 || $time - start_time < 2 * HOST_PS - TOLERANCE_PS ||
            $time - start_time > 2 * HOST_PS + TOLERANCE_PS)
            fail("host62 is not locked at half the oscillator rate");

        // relocks at random phases
        for (relock = 0; relock < RELOCKS; relock = relock + 1) begin
            repeat (3 + random_below(5)) @(posedge xing40);
            #(random_below(XING_PS));
            xing_run = 1'b0;
            mask_boundary = 1'b1;
            #(XING_PS);
            routed = relock >= 4;
            stop_delay_ps = 100 + random_below(3900);
            reset_delay_ps = random_below(6000);
            #(2 * XING_PS + 150000);
            checks = checks + 1;
            if (!tx_hold || clock_lost !== 3'b111)
                fail("crossing clock loss not declared within two crossings and the monitor latency");
            expect_hold = 1'b1;
            gap = 200000 + random_below(2000000);
            #(gap);
            expect_hold = 1'b0;
            xing_run = 1'b1;
            wait_running("a relock");
            mask_boundary = 1'b0;
        end

        // divider upset, repaired by a restart
        if (!plant_running_release) begin
            repeat (5) @(posedge xing40);
            mask_boundary = 1'b1;
            @(negedge tx_eclk);
            force dut.tx_divider.divided = ~dut.tx_divider.divided;
            @(posedge tx_eclk);
            #100;
            release dut.tx_divider.divided;
            // The monitor holds its flag until the transmitter is reset.
            repeat (2) @(posedge core120);
            divider_slip = 1'b1;
            @(posedge tx_core_reset[0]);
            divider_slip = 1'b0;
            @(posedge tx_hold);
            wait_running("a divider restart");
            checks = checks + 1;
            if (releases != RELOCKS + 1)
                fail("core reset cycled on a divider restart");
            if (restarts != 1)
                fail("divider restart not reported once");
            if (transmitter_releases != RELOCKS + 2)
                fail("transmitter reset not released once per start and restart");
            mask_boundary = 1'b0;
            repeat (20) @(posedge xing40);
        end

        // copy A of every reset chain and reset register, flipped at once
        if (!plant_running_release) begin
            repeat (3) @(posedge xing40);
            #(random_below(XING_PS));
            upset_window = 1'b1;
            dut.align_reset_sync.sync_a.chain = ~dut.align_reset_sync.sync_a.chain;
            dut.tx_reset_sync.sync_a.chain = ~dut.tx_reset_sync.sync_a.chain;
            dut.left_reset_sync.sync_a.chain = ~dut.left_reset_sync.sync_a.chain;
            dut.right_reset_sync.sync_a.chain = ~dut.right_reset_sync.sync_a.chain;
            dut.core_reset_copies[0].stage.reset[0] = ~dut.core_reset_copies[0].stage.reset[0];
            dut.tx_core_reset_copy.reset[0] = ~dut.tx_core_reset_copy.reset[0];
            repeat (40) @(posedge xing40);
            upset_window = 1'b0;
            checks = checks + 1;
            if (releases != RELOCKS + 1 || restarts != 1)
                fail("an upset in copy A of a reset restarted the core or the divider");
        end

        // one STOP copy of each stage flipped while the edge clock runs
        if (!plant_running_release) begin
            repeat (3) @(posedge xing40);
            @(negedge dut.tx_edge_clock);
            #100;
            dut.tx_stop_stage.copy_a.state = ~dut.tx_stop_stage.copy_a.state;
            repeat (2) @(posedge xing40);
            #(random_below(CORE_PS));
            dut.tx_stop_launch.copy_b.state = ~dut.tx_stop_launch.copy_b.state;
            repeat (10) @(posedge xing40);
            checks = checks + 1;
            if (tx_hold || clock_lost || releases != RELOCKS + 1 || restarts != 1 || tx_ready !== 3'b111)
                fail("a flipped STOP copy stopped the output or restarted the divider");
        end

        // core reset by command: the idle frame must reach the pins before the gearing is held, and one
        // STOP copy of each stage is flipped while the edge clock is stopped
        if (!plant_running_release) begin
            flip_stopped = 1'b1;
            repeat (3) @(posedge xing40);
            @(posedge host62);
            command_core <= 1'b1;
            @(posedge host62);
            command_core <= 1'b0;
            @(posedge core_reset[0]);
            start_time = $time;
            mask_boundary = 1'b1;
            while (!tx_hold && tx_reset === 3'b000)
                @(posedge core120);
            checks = checks + 1;
            if ($time - start_time < 12 * CORE_PS)
                fail("gearing held or tx side reset less than four crossings after a core reset command");
            wait_running("a core reset command");
            mask_boundary = 1'b0;
            checks = checks + 1;
            if (releases != RELOCKS + 2 || restarts != 1)
                fail("core reset command not released once, or counted as a divider restart");
            repeat (20) @(posedge xing40);
        end

        // arm reset by command: the PLL stays locked, so the lock is not counted again
        if (!plant_running_release) begin
            @(posedge host62);
            command_left <= 1'b1;
            @(posedge host62);
            command_left <= 1'b0;
            @(posedge host62);
            checks = checks + 1;
            if (left_clock_ready !== 1'b0 || left_reset !== 3'b111)
                fail("left arm reset command did not restart the arm");
            start_time = $time;
            while (!left_clock_ready && $time - start_time < 400 * HOST_PS)
                @(posedge host62);
            checks = checks + 1;
            if ($time - start_time > 100 * HOST_PS)
                fail("left arm back later than 50 host62 cycles after its reset command");
            wait (left_reset[0] === 1'b0);
            #1;
            checks = checks + 1;
            if (left_reset !== 3'b000 || !right_clock_ready)
                fail("left arm reset copies released apart, or the right arm disturbed");
        end

        if (errors == 0 && checks > 1000)
            $display("PASS tb_clocking: %0d checks, %0d relocks, %0d core reset releases, %0d divider restarts",
                     checks, RELOCKS, releases, restarts);
        else begin
            $display("FAIL tb_clocking: %0d errors in %0d checks", errors, checks);
            $fatal(1);
        end
        $finish;
    end

    initial begin
        #400000000;
        $display("FAIL tb_clocking: time-out");
        $fatal(1);
    end

endmodule
