`timescale 1ps / 1ps

module tb_arm_rx;

    localparam integer CORE_PS = 8317;
    localparam integer XING_PS = 3 * CORE_PS;
    localparam integer G0 = 30;                     // core edge that opens grid cycle 0
    localparam integer T_GRID0 = 4158 + G0 * CORE_PS;
    localparam integer MAXF = 16384;
    localparam integer NONE = 255;

    // Expectation codes per local crossing
    localparam [1:0] FREE = 2'd0;                   // not checked
    localparam [1:0] EXACT = 2'd1;                  // good exactly when sent good, data must match
    localparam [1:0] MISSING = 2'd2;                // must not be good
    localparam [1:0] HONEST = 2'd3;                 // may be missing, data must match when good

    // CORE CLOCK AND GRID
    reg clk = 1'b0;
    initial forever begin
        #4158 clk = 1'b1;
        #4159 clk = 1'b0;
    end

    function integer cycle_at(input integer t);
        cycle_at = (t - T_GRID0) >= 0 ? (t - T_GRID0) / CORE_PS : -1 - (T_GRID0 - t - 1) / CORE_PS;
    endfunction

    function real local_start(input integer m);
        local_start = T_GRID0 + 1.0 * m * XING_PS;
    endfunction

    function integer floor_div(input integer a, input integer b);
        floor_div = (a >= 0) ? a / b : -((-a + b - 1) / b);
    endfunction

    function integer modulo(input integer a, input integer b);
        modulo = a - b * floor_div(a, b);
    endfunction

    // SETTINGS
    integer orbit = 48;
    integer number_base = 0;                        // grid crossing that carries number 0
    integer old_base = 0;                           // number 0 before base_from
    integer base_from = 0;
    integer arm_shift = 0;                          // arm numbering ahead of the local one
    integer shift_bits = 0;                         // data behind the forwarded clock, in bits
    integer slip [0:12];
    integer slip_offset [0:12];                     // added to a lane's bit slip for its whole-bit lateness
    reg     empty_frames = 1'b0;
    real    arrival = -37000.0;                     // forwarded clock edge of frame m after local_start(m)
    real    drift = 0.0;                            // ps per crossing
    reg     tx_enable = 1'b1;

    reg [7:0]   corrupt_at [0:MAXF-1];
    reg         sync_at [0:MAXF-1];
    reg [1:0]   expect_code [0:MAXF-1];
    reg [155:0] sent [0:MAXF-1];
    reg         sent_good [0:MAXF-1];
    real        sent_arrival [0:MAXF-1];
    reg         seen_good [0:MAXF-1];
    reg         seen_valid [0:MAXF-1];
    reg         seen_match [0:MAXF-1];              // good, and equal to the frame sent

    reg [155:0] pool [0:255];
    integer failures = 0;

    // Directed stream from the model: {local crossing number, good, frame} per crossing
    localparam integer DIRECTED_MAX = 1024;
    reg [171:0] directed [0:DIRECTED_MAX-1];
    reg [31:0]  directed_setup [0:1];       // orbit length, crossings
    integer     directed_first = -1;        // grid crossing of directed line 0, -1 when unused
    integer     directed_length = 0;

    function in_directed(input integer m);
        in_directed = directed_first >= 0 && m >= directed_first && m < directed_first + directed_length;
    endfunction

    reg     trace = 1'b0;
    integer checks = 0;

    function integer local_number(input integer m);
        if (in_directed(m))
            local_number = directed[m - directed_first][171:160];
        else
            local_number = modulo(m - (m >= base_from ? number_base : old_base), orbit);
    endfunction

    task set_base(input integer b);
        begin
            old_base = number_base;
            number_base = b;
            base_from = b;
        end
    endtask

    function [155:0] frame_of(input integer f);
        integer entry;
        reg bc0;
        reg [155:0] value;
        begin
            entry = empty_frames ? 0 : 1 + modulo(f * 7, 63);
            bc0 = local_number(f + arm_shift) == 0;
            value = pool[4 * entry + 2 * bc0 + sync_at[f]];
            if (corrupt_at[f] != NONE)
                value = value ^ (156'd1 << corrupt_at[f]);
            frame_of = in_directed(f) ? directed[f - directed_first][155:0] : value;
        end
    endfunction

    // DUT INPUTS
    reg  [2:0]  core_reset = 3'b111;
    reg  [11:0] crossing = 12'd0;
    reg         settling = 1'b0;
    reg         vertex_good = 1'b0;
    reg         vertex_bc0 = 1'b0;
    reg  [25:0] bit_slip = 26'd0;
    reg         arm_reset_request = 1'b1;

    // The local counter jumps where it is set to 0 anywhere but at the orbit end, as the crossing sync
    // counts it, and settling covers that crossing and the next.
    integer last_number = -1;
    reg     jump_now = 1'b0;
    reg     jump_last = 1'b0;

    always @(posedge clk) begin : core_inputs
        integer c, n;
        #100;
        c = cycle_at($time - 100);
        n = local_number(floor_div(c - 5, 3));
        if (modulo(c - 5, 3) == 0) begin
            jump_last = jump_now;
            jump_now = last_number >= 0 && n == 0 && last_number + 1 != orbit;
            last_number = n;
        end
        crossing <= n;
        settling <= jump_now || jump_last;
        vertex_good <= 1'b1;
        vertex_bc0 <= local_number(floor_div(c - 4, 3)) == 0;
    end

    // ARM TRANSMITTER
    reg        fwd_clk = 1'b0;
    reg [12:0] lanes = 13'd0;

    initial begin : transmitter
        integer m, b, l, index, f;
        real ts, bit_ps;
        reg [155:0] window [0:2];
        m = 0;
        forever begin
            ts = local_start(m) + arrival;
            bit_ps = (XING_PS + drift) / 12.0;
            // A frame's content is fixed when it first enters the window, so a lane sent early by its
            // bit slip carries the same frame as the others.
            if (m + 1 < MAXF) begin
                sent[m + 1] = frame_of(m + 1);
                sent_good[m + 1] = in_directed(m + 1) ? directed[m + 1 - directed_first][156] :
                                   corrupt_at[m + 1] == NONE && !sync_at[m + 1];
            end
            for (f = 0; f < 3; f = f + 1)
                window[f] = (m - 1 + f >= 0 && m - 1 + f < MAXF) ? sent[m - 1 + f] : 156'd0;
            if (m >= 0 && m < MAXF)
                sent_arrival[m] = arrival + shift_bits * bit_ps;
            for (b = 0; b < 12; b = b + 1) begin
                if (ts + b * bit_ps > $realtime)
                    #(ts + b * bit_ps - $realtime);
                if (tx_enable) begin
                    fwd_clk = b < 6;
                    for (l = 0; l < 13; l = l + 1) begin
                        index = 12 + b + slip[l] - shift_bits;
                        lanes[l] = window[index / 12][12 * l + index % 12];
                    end
                end else begin
                    fwd_clk = 1'b0;
                    lanes = 13'd0;
                end
            end
            arrival = arrival + drift;
            m = m + 1;
        end
    end

    // LANE CHANNEL
    // Lane l reaches the pins lane_late[l] ps after its forwarded clock edge, and every data edge is moved by a
    // uniform random amount of up to jitter ps either way. The forwarded clock has no jitter and no delay,
    // because any extra event on the PLL reference moves the divided clock phase of every later run.
    real       lane_late [0:12];
    real       jitter = 0.0;
    integer    jitter_seed = 4093;
    reg [12:0] lane_pins = 13'd0;

    genvar g;
    generate
        for (g = 0; g < 13; g = g + 1) begin : channel
            always @(lanes[g])
                lane_pins[g] <= #(lane_late[g] + jitter * ($random(jitter_seed) % 1000) / 1000.0) lanes[g];
        end
    endgenerate

    // ARM CLOCKING
    wire eclk_raw, eclk, sclk, pll_lock;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(2), .CLKOS3_DIV(12),
        .CLKOP_CPHASE(1), .CLKOS3_CPHASE(11), .CLKOS3_ENABLE("ENABLED"),
        .FEEDBK_PATH("INT_OS3"), .SIM_LOCK_NS(400)
    ) pll (
        .CLKI(fwd_clk), .CLKFB(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
        .CLKOP(eclk_raw), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock), .INTLOCK(),
        .REFCLK(), .CLKINTFB()
    );

    ECLKSYNCB edge_sync (.ECLKI(eclk_raw), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(!pll_lock), .ALIGNWD(1'b0), .CDIVX(sclk));

    reg [2:0] arm_reset_sync = 3'b111;
    reg       arm_reset_meta = 1'b1;
    wire      arm_reset_async = arm_reset_request || !pll_lock;

    always @(posedge sclk or posedge arm_reset_async)
        if (arm_reset_async) begin
            arm_reset_meta <= 1'b1;
            arm_reset_sync <= 3'b111;
        end else begin
            arm_reset_meta <= 1'b0;
            arm_reset_sync <= {3{arm_reset_meta}};
        end

    // DUT
    localparam [13*7-1:0] DEFAULT_TAPS = {13{7'd42}};
    localparam integer    LATE_LANE = 6;
    localparam integer    HALF_BIT_TAPS = (XING_PS + 300) / 600;   // 25 ps taps, rounded
    localparam [13*7-1:0] TRIMMED_TAPS = DEFAULT_TAPS - ({91'd0, 7'(HALF_BIT_TAPS)} << (7 * LATE_LANE));

    wire [143:0] default_cand_early, default_cand;
    wire         default_good, default_bc0, default_locked;
    wire [2:0]   default_crc_error, default_lock_loss;

    arm_rx #(.DELAY_TAPS(DEFAULT_TAPS)) dut (
        .lane_in(lane_pins),
        .eclk(eclk),
        .sclk(sclk),
        .arm_reset(arm_reset_sync),
        .bit_slip(bit_slip),
        .orbit_length(orbit[11:0]),
        .clk(clk),
        .reset(core_reset),
        .crossing(crossing),
        .settling(settling),
        .vertex_good(vertex_good),
        .vertex_bc0(vertex_bc0),
        .cand_early(default_cand_early),
        .cand(default_cand),
        .frame_good(default_good),
        .bc0(default_bc0),
        .locked(default_locked),
        .crc_error(default_crc_error),
        .lock_loss(default_lock_loss)
    );

    // TRIMMED BUILD
    // A second receiver is built with the DELAYG of LATE_LANE shortened by half a bit, as for an installation
    // where that lane arrives half a bit late. Its clocks stay gated off until its own scenario because every
    // running receiver doubles the simulation time.
    reg       trimmed_on = 1'b0;
    reg       check_trimmed = 1'b0;                 // bus checks read the trimmed receiver
    reg [2:0] trimmed_reset = 3'b111;
    reg       trimmed_eclk_on = 1'b0;
    reg       trimmed_sclk_on = 1'b0;
    reg       trimmed_clk_on = 1'b0;

    // Clock gates
    always @(eclk or trimmed_on)
        if (eclk === 1'b0)
            trimmed_eclk_on = trimmed_on;

    always @(sclk or trimmed_on)
        if (sclk === 1'b0)
            trimmed_sclk_on = trimmed_on;

    always @(clk or trimmed_on)
        if (clk === 1'b0)
            trimmed_clk_on = trimmed_on;

    wire [143:0] trimmed_cand_early, trimmed_cand;
    wire         trimmed_good, trimmed_bc0, trimmed_locked;
    wire [2:0]   trimmed_crc_error, trimmed_lock_loss;

    arm_rx #(.DELAY_TAPS(TRIMMED_TAPS)) trimmed (
        .lane_in(lane_pins),
        .eclk(eclk & trimmed_eclk_on),
        .sclk(sclk & trimmed_sclk_on),
        .arm_reset(arm_reset_sync),
        .bit_slip(bit_slip),
        .orbit_length(orbit[11:0]),
        .clk(clk & trimmed_clk_on),
        .reset(trimmed_reset),
        .crossing(crossing),
        .settling(settling),
        .vertex_good(vertex_good),
        .vertex_bc0(vertex_bc0),
        .cand_early(trimmed_cand_early),
        .cand(trimmed_cand),
        .frame_good(trimmed_good),
        .bc0(trimmed_bc0),
        .locked(trimmed_locked),
        .crc_error(trimmed_crc_error),
        .lock_loss(trimmed_lock_loss)
    );

    // Checked receiver
    wire [143:0] cand_early = check_trimmed ? trimmed_cand_early : default_cand_early;
    wire [143:0] cand = check_trimmed ? trimmed_cand : default_cand;
    wire         frame_good = check_trimmed ? trimmed_good : default_good;
    wire         bc0 = check_trimmed ? trimmed_bc0 : default_bc0;
    wire         locked = check_trimmed ? trimmed_locked : default_locked;
    wire [2:0]   crc_error = check_trimmed ? trimmed_crc_error : default_crc_error;
    wire [2:0]   lock_loss = check_trimmed ? trimmed_lock_loss : default_lock_loss;
    wire [2:0]   checked_reset = check_trimmed ? trimmed_reset : core_reset;

    // BUS CHECK
    reg [143:0] held_cand, held_early;
    reg         held_good, held_bc0;
    reg         bus_error = 1'b0;
    integer     crc_pulses = 0;
    integer     loss_pulses = 0;

    task fail(input [8*64-1:0] what, input integer m);
        begin
            failures = failures + 1;
            if (failures <= 20)
                $display("FAIL %0s at crossing %0d (t=%0t)", what, m, $time);
        end
    endtask

    // Every counter copy gets its own pulse, and the three always agree.
    always @(posedge clk) begin
        if (crc_error[0])
            crc_pulses = crc_pulses + 1;
        if (lock_loss[0])
            loss_pulses = loss_pulses + 1;
        if (!checked_reset[0] && (crc_error !== {3{crc_error[0]}} || lock_loss !== {3{lock_loss[0]}}))
            fail("error pulse copies differ", 0);
    end

    // cand_early of crossing m is held in cycles 3m+9 to 3m+11 and the bus in cycles 3m+11 to 3m+13.
    always @(negedge clk) begin : bus_check
        integer c, m;
        reg quiet;
        c = cycle_at($time);
        quiet = checked_reset == 3'b000 && c >= 15;
        if (c >= 12) begin
            m = floor_div(c - 9, 3);
            if (modulo(c, 3) != 2 && quiet && (cand !== held_cand || frame_good !== held_good ||
                                               bc0 !== held_bc0))
                fail("bus not held", m - 1);
            if (modulo(c, 3) == 0)
                held_early = cand_early;
            else if (quiet && cand_early !== held_early)
                fail("cand_early not held", m);
            if (modulo(c, 3) == 2) begin
                held_cand = cand;
                held_good = frame_good;
                held_bc0 = bc0;
                if (m >= 0 && m < MAXF) begin
                    seen_valid[m] = 1'b1;
                    seen_good[m] = frame_good === 1'b1;
                    seen_match[m] = frame_good === 1'b1 && sent_good[m] && cand === sent[m][143:0] &&
                                    bc0 === sent[m][144];
                    if (frame_good === 1'b1 && cand !== held_early)
                        fail("cand differs from cand_early", m);
                    if (frame_good !== 1'b0 && frame_good !== 1'b1)
                        fail("frame_good unknown", m);
                    case (expect_code[m])
                        EXACT: begin
                            checks = checks + 1;
                            if (frame_good !== sent_good[m])
                                fail(sent_good[m] ? "frame missing" : "bad frame used", m);
                            else if (frame_good && (cand !== sent[m][143:0] || bc0 !== sent[m][144]))
                                fail("bus content", m);
                        end
                        MISSING: begin
                            checks = checks + 1;
                            if (frame_good !== 1'b0)
                                fail("frame used while it must be missing", m);
                        end
                        HONEST: begin
                            checks = checks + 1;
                            if (frame_good === 1'b1 && (!sent_good[m] || cand !== sent[m][143:0] ||
                                                        bc0 !== sent[m][144]))
                                fail("wrong frame used", m);
                        end
                        default: ;
                    endcase
                end
            end
        end
    end

    // DESKEW ERROR INJECTION
    // Every word written into the deskew buffer gets the chosen bits flipped right after the write.
    reg [71:0] inject_mask = 72'd0;
    reg [4:0]  written_address;

    always @(negedge sclk)
        written_address = dut.write_address;

    always @(posedge sclk)
        if (inject_mask != 72'd0) begin
            #1;
            dut.core.memory[written_address] = dut.core.memory[written_address] ^ inject_mask;
        end

    // TRACE
    always @(posedge sclk)
        if (trace && dut.link.event_valid)
            $display("TRACE t=%0t crossing %0d check offset %0d pass %0b bc0 %0b state offset %0d locked %0b",
                     $time, now_crossing(0), dut.link.event_offset, dut.link.event_pass, dut.link.event_bc0,
                     dut.link.offset_a, dut.link.state_a[4]);

    // SCENARIO HELPERS
    function integer now_crossing(input integer dummy);
        now_crossing = floor_div(cycle_at($time), 3);
    endfunction

    task wait_crossing(input integer m);
        while (now_crossing(0) < m)
            @(posedge clk);
    endtask

    task mark(input integer first, input integer last, input [1:0] code);
        integer m;
        for (m = first; m <= last; m = m + 1)
            if (m >= 0 && m < MAXF)
                expect_code[m] = code;
    endtask

    task arm_reset_pulse(input integer sclk_cycles);
        integer i;
        begin
            @(posedge sclk);
            arm_reset_request = 1'b1;
            for (i = 0; i < sclk_cycles; i = i + 1)
                @(posedge sclk);
            arm_reset_request = 1'b0;
        end
    endtask

    // Frames from arm reset release to lock, or -1 on a time-out
    task await_lock(input integer limit, output integer frames);
        integer start;
        begin
            start = now_crossing(0);
            frames = -1;
            while (frames < 0 && now_crossing(0) < start + limit) begin
                @(posedge clk);
                if (locked === 1'b1)
                    frames = now_crossing(0) - start;
            end
        end
    endtask

    // Next grid crossing at or after m that carries number 0
    function integer next_bc0(input integer m);
        next_bc0 = m + modulo(number_base - m, orbit);
    endfunction

    task set_slips(input integer pattern);
        integer l;
        for (l = 0; l < 13; l = l + 1) begin
            slip[l] = pattern ? l % 4 : 0;
            bit_slip[2*l +: 2] = slip[l] + slip_offset[l];
        end
    endtask

    // Jump the arm phase: the PLL relocks, then the link is reset and relocks on the new phase.
    task jump_arrival(input real new_arrival, input integer new_shift, input integer new_slips,
                      output integer lock_frames);
        begin
            tx_enable = 1'b0;
            arm_reset_request = 1'b1;
            #(3 * XING_PS);
            arrival = new_arrival;
            drift = 0.0;
            shift_bits = new_shift;
            set_slips(new_slips);
            tx_enable = 1'b1;
            wait (pll_lock === 1'b1);
            #(2 * XING_PS);
            arm_reset_request = 1'b0;
            await_lock(80, lock_frames);
        end
    endtask

    task summary(input [8*64-1:0] name, input integer failures_before);
        if (failures == failures_before)
            $display("PASS %0s", name);
        else
            $display("FAIL %0s (%0d failures)", name, failures - failures_before);
    endtask

    // SCENARIOS
    integer i, k, m, frames, failures_before, start, worst, last_good, first_bad;
    integer crc_before, loss_before, relock_frames, model_bad, correct;
    integer used_low, used_high, on_time_missed, late_used, early_used;
    real    a, lowest_used, highest_used;
    reg [8*256-1:0] vectors;

    // Model directed stream with the arm the given ps early, numbered from the next BC0 after lock
    task directed_run(input real early);
        begin
            jump_arrival(early, 0, 1, frames);
            if (frames < 0)
                fail("no lock before the directed stream", now_crossing(0));
            loss_before = loss_pulses;
            crc_before = crc_pulses;
            orbit = directed_setup[0];
            set_base(next_bc0(now_crossing(0) + 4));
            start = number_base + orbit;
            mark(number_base + 2, start - 1, EXACT);
            directed_length = directed_setup[1];
            directed_first = start;
            // Numbering after the stream goes on from its last local number
            old_base = number_base;
            number_base = start + directed_length - 1 - directed[directed_length - 1][171:160];
            base_from = start + directed_length;
            mark(start, start + directed_length + 5, EXACT);
            wait_crossing(start + directed_length + 10);
            model_bad = 0;
            for (m = start; m < start + directed_length; m = m + 1)
                model_bad = model_bad + !directed[m - start][156];
            $display("INFO directed stream from crossing %0d, arm %0.0f ps early: %0d crossings, %0d of them bad by the model, %0d crc_error pulses",
                     start, -early, directed_length, model_bad, crc_pulses - crc_before);
            if (loss_pulses != loss_before)
                fail("lock lost in the directed stream", start);
        end
    endtask

    initial begin
        trace = $test$plusargs("trace");
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $display("FAIL no +vectors= directory given");
            $fatal(1);
        end
        $readmemh({vectors, "/arm_frames.hex"}, pool);
        if (pool[4] === 156'bx || pool[255] === 156'bx) begin
            $display("FAIL arm_frames.hex missing or short");
            $fatal(1);
        end
        $readmemh({vectors, "/arm_directed_setup.hex"}, directed_setup);
        if (directed_setup[1] === 32'bx || directed_setup[1] < 2 || directed_setup[1] > DIRECTED_MAX) begin
            $display("FAIL arm_directed_setup.hex missing or out of range");
            $fatal(1);
        end
        $readmemh({vectors, "/arm_directed.hex"}, directed, 0, directed_setup[1] - 1);
        if (directed[directed_setup[1] - 1] === 172'bx) begin
            $display("FAIL arm_directed.hex missing or short");
            $fatal(1);
        end
        for (i = 0; i < MAXF; i = i + 1) begin
            corrupt_at[i] = NONE;
            sync_at[i] = 1'b0;
            expect_code[i] = FREE;
            seen_valid[i] = 1'b0;
            seen_match[i] = 1'b0;
        end
        for (i = 0; i < 13; i = i + 1) begin
            lane_late[i] = 0.0;
            slip_offset[i] = 0;
        end
        set_slips(1);

        // Core reset released so that grid cycle -3 is the first cycle of phase 0
        @(posedge clk);
        while (cycle_at($time) < -3)
            @(posedge clk);
        @(negedge clk);
        core_reset = 3'b000;

        // LOCK FROM EVERY STARTING OFFSET ON EMPTY FRAMES
        failures_before = failures;
        empty_frames = 1'b1;
        worst = 0;
        for (k = 0; k < 12; k = k + 1) begin
            loss_before = loss_pulses;
            jump_arrival(-37000.0, k, k % 2, frames);
            if (frames < 0)
                fail("no lock from starting offset", k);
            else if (frames > worst)
                worst = frames;
            // Numbered after the next BC0; the empty frames must then be good at every crossing
            start = next_bc0(now_crossing(0) + 2);
            mark(start, start + 11, EXACT);
            wait_crossing(start + 12);
            empty_frames = 1'b0;
            mark(start + 14, start + 29, EXACT);
            wait_crossing(start + 30);
            if (loss_pulses != loss_before)
                fail("lock lost after locking on empty frames", k);
            empty_frames = 1'b1;
        end
        empty_frames = 1'b0;
        $display("INFO lock from reset took at most %0d crossings over the 12 starting offsets", worst);
        summary("lock from all 12 offsets on empty frames", failures_before);

        // FRAMES 0, 1 AND 2 CROSSINGS EARLY
        failures_before = failures;
        for (k = 0; k < 3; k = k + 1) begin
            jump_arrival(-1.0 * k * XING_PS, 0, 1, frames);
            start = next_bc0(now_crossing(0) + 2);
            // Same 40 crossings of numbers, so the bus must be identical in all three runs
            for (m = start; m < start + 40; m = m + 1)
                expect_code[m] = EXACT;
            wait_crossing(start + 44);
            $display("INFO arrival %0d crossings early: %0d crossings checked", k, 40);
        end
        summary("frames 0, 1 and 2 crossings early", failures_before);

        // DRIFT ACROSS THE ON-TIME WINDOW
        failures_before = failures;
        jump_arrival(-2.0 * XING_PS + 200.0, 0, 1, frames);
        start = next_bc0(now_crossing(0) + 2);
        wait_crossing(start);
        drift = (2.0 * XING_PS - 400.0) / 500.0;
        mark(start, start + 499, EXACT);
        wait_crossing(start + 500);
        drift = 0.0;
        summary("drift from 2 crossings early to on time", failures_before);

        // CRC ERRORS, SYNC-ERROR AND THE 4-IN-64 RULE
        failures_before = failures;
        jump_arrival(-1.5 * XING_PS, 0, 1, frames);
        orbit = 300;
        set_base(next_bc0(now_crossing(0) + 4));
        // A new orbit length takes effect at a BC0, so relock the numbering on it
        start = number_base;
        mark(start + 2, start + 20, EXACT);
        crc_before = crc_pulses;
        loss_before = loss_pulses;
        corrupt_at[start + 5] = 17;
        corrupt_at[start + 9] = 150;
        sync_at[start + 12] = 1'b1;
        wait_crossing(start + 22);
        if (crc_pulses - crc_before != 2)
            fail("crc_error pulses for 2 bad frames", crc_pulses - crc_before);
        if (loss_pulses != loss_before)
            fail("lock lost on 2 errors", start);
        // Failures at 0, 10, 20, 64 and 70 drop lock on the fifth
        start = start + 80;
        for (i = 0; i < 5; i = i + 1)
            corrupt_at[start + (i == 3 ? 64 : i == 4 ? 70 : 10 * i)] = 3 + 30 * i;
        mark(start, start + 70, EXACT);
        crc_before = crc_pulses;
        wait_crossing(start + 66);
        if (loss_pulses != loss_before)
            fail("lock dropped before the fourth failure in 64 frames", start);
        wait_crossing(start + 72);
        if (loss_pulses - loss_before != 1)
            fail("lock not dropped on the fourth failure in 64 frames", start + 70);
        // The arm counter runs on through the hunt, so frames are good again without a new BC0
        mark(start + 71, start + 140, HONEST);
        wait_crossing(start + 141);
        last_good = -1;
        for (m = start + 140; m > start + 70; m = m - 1)
            if (!seen_good[m] && last_good < 0)
                last_good = m + 1;
        relock_frames = last_good - (start + 70);
        $display("INFO frames from the lock drop to the first good frame after it: %0d", relock_frames);
        if (relock_frames > 25)
            fail("relock slower than the 25 crossings the model allows", relock_frames);
        for (m = last_good; m <= start + 140; m = m + 1)
            if (!seen_good[m])
                fail("frame missing after relock", m);
        if (crc_pulses - crc_before != 5)
            fail("crc_error pulses for 5 failures while locked", crc_pulses - crc_before);
        summary("crc errors, sync-error and 4-in-64 lock drop", failures_before);

        // ARM BC0 ALIGNMENT
        failures_before = failures;
        orbit = 48;
        set_base(next_bc0(now_crossing(0) + 4));
        start = number_base + 48;
        mark(start, start + 47, EXACT);
        wait_crossing(start + 48);
        // The arm BC0 moves 5 crossings early and then 4 late, so every frame arrives outside the
        // window for the crossing it is numbered for, until the BC0 is back in place
        for (i = 0; i < 2; i = i + 1) begin
            arm_shift = (i == 0) ? 5 : -4;
            start = now_crossing(0) + 4;
            while (local_number(start + arm_shift) != 0)
                start = start + 1;
            mark(start, start + 100, MISSING);
            wait_crossing(start + 100);
        end
        // The BC0 back in place renumbers the arm, so its frame and the next are missing
        arm_shift = 0;
        k = next_bc0(now_crossing(0) + 4);
        mark(start + 100, k + 1, MISSING);
        mark(k + 2, k + 47, EXACT);
        wait_crossing(k + 48);
        summary("arm BC0 alignment", failures_before);

        // BC0 JUMP OF THE ARM AND THE VERTEX BUS TOGETHER
        // The local counter restarts with the vertex BC0, so the slot of that crossing must come from the
        // vertex status and not from the count of the crossing before. The two frames before the jump must
        // survive the new frames 0 and 1, and the crossing of the jump and the next take no frame.
        failures_before = failures;
        first_bad = 0;
        for (i = 0; i < 6; i = i + 1) begin
            start = now_crossing(0) + 8;
            k = start + 5 + 7 * i;
            mark(start, k + 20, EXACT);
            if (local_number(k) != 0)
                mark(k, k + 1, MISSING);
            wait_crossing(k - 4);
            set_base(k);
            wait_crossing(k + 21);
            first_bad = first_bad + !seen_good[k - 2] + !seen_good[k - 1];
        end
        $display("INFO BC0 jumps: %0d of the 12 frames just before a jump lost", first_bad);
        summary("BC0 jump of arm and vertex bus", failures_before);

        // ARM RESET ALONE, HELD LONGER THAN AN ORBIT, IN MID-TRAFFIC
        failures_before = failures;
        start = now_crossing(0) + 2;
        mark(start, start + 3, EXACT);
        wait_crossing(start + 4);
        mark(start + 6, start + 300, HONEST);
        arm_reset_request = 1'b1;
        wait_crossing(start + 6 + 2 * orbit);
        arm_reset_request = 1'b0;
        first_bad = now_crossing(0);
        await_lock(80, frames);
        k = next_bc0(now_crossing(0) + 1);
        for (m = start + 6; m < k; m = m + 1)
            expect_code[m] = MISSING;
        mark(k, k + 40, EXACT);
        wait_crossing(k + 42);
        summary("arm reset alone, held two orbits", failures_before);

        // CORE RESET ALONE IN MID-TRAFFIC
        failures_before = failures;
        start = now_crossing(0) + 2;
        mark(start, start + 2, EXACT);
        wait_crossing(start + 6);
        @(negedge clk);
        core_reset = 3'b111;
        start = now_crossing(0);
        mark(start - 3, start - 3, FREE);
        mark(start - 2, start + 40, MISSING);
        @(posedge clk);
        while (modulo(cycle_at($time), 3) != 0 || now_crossing(0) < start + 10)
            @(posedge clk);
        @(negedge clk);
        core_reset = 3'b000;
        // Good again once the pipeline has refilled and six heartbeats are seen
        k = now_crossing(0);
        if (trace)
            $display("TRACE core reset released in crossing %0d, cycle %0d", k, cycle_at($time));
        mark(k - 1, k + 3, HONEST);
        mark(k + 4, k + 40, EXACT);
        wait_crossing(k + 42);
        summary("core reset alone", failures_before);

        // ARM CLOCK LOSS
        failures_before = failures;
        tx_enable = 1'b0;
        start = now_crossing(0) + 4;
        mark(start, start + 200, MISSING);
        #(2000000);
        tx_enable = 1'b1;
        wait (pll_lock === 1'b1);
        await_lock(80, frames);
        k = next_bc0(now_crossing(0) + 1);
        for (m = start; m < k; m = m + 1)
            expect_code[m] = MISSING;
        mark(k, k + 30, EXACT);
        mark(k + 31, start + 200, FREE);
        wait_crossing(k + 32);
        summary("arm clock stopped for 2 us", failures_before);

        // SINGLE AND DOUBLE ERRORS IN THE DESKEW BUFFER
        // One codeword position at a time in every word written: corrected, outputs unchanged. Two
        // positions: detected, the frames are missing.
        failures_before = failures;
        start = now_crossing(0) + 2;
        mark(start, start + 72 * 3 + 8, EXACT);
        for (i = 0; i < 72; i = i + 1) begin
            inject_mask = 72'd1 << i;
            wait_crossing(start + 3 * i + 3);
        end
        inject_mask = (72'd1 << 5) | (72'd1 << 40);
        k = now_crossing(0);
        mark(k - 2, k + 4, FREE);
        mark(k + 5, k + 20, MISSING);
        wait_crossing(k + 21);
        inject_mask = 72'd0;
        mark(k + 21, k + 24, FREE);
        mark(k + 25, k + 40, EXACT);
        wait_crossing(k + 41);
        summary("deskew single and double errors", failures_before);

        // WINDOW EDGES, EACH GEARING WORD PHASE AND ORBIT LENGTH CLASS
        for (k = 0; k < 6; k = k + 1) begin
            failures_before = failures;
            jump_arrival(1.6 * XING_PS, (k < 4) ? k : 0, 1, frames);
            orbit = (k < 4) ? 48 : (k == 4) ? 49 : 50;
            set_base(next_bc0(now_crossing(0) + 4));
            start = number_base;
            wait_crossing(start);
            drift = -5.2 * XING_PS / 1300.0;
            mark(start, start + 1299, HONEST);
            wait_crossing(start + 1300);
            drift = 0.0;
            lowest_used = 1.0e9;
            highest_used = -1.0e9;
            on_time_missed = 0;
            late_used = 0;
            early_used = 0;
            for (m = start; m < start + 1300; m = m + 1) begin
                a = sent_arrival[m];
                if (seen_good[m]) begin
                    if (a < lowest_used) lowest_used = a;
                    if (a > highest_used) highest_used = a;
                    if (a > 1.0 * XING_PS) late_used = late_used + 1;
                    if (a < -3.0 * XING_PS) early_used = early_used + 1;
                end else if (a >= -2.0 * XING_PS && a <= 0.0)
                    on_time_missed = on_time_missed + 1;
            end
            $display("INFO orbit %0d, data %0d bits behind the clock: frames used for first-bit arrivals from %0.0f ps to %0.0f ps",
                     orbit, shift_bits, lowest_used, highest_used);
            $display("INFO orbit %0d: %0d on-time frames missed, %0d late used, %0d before N-3 used",
                     orbit, on_time_missed, late_used, early_used);
            if (on_time_missed != 0)
                fail("on-time frame missed", on_time_missed);
            if (late_used != 0)
                fail("frame later than the end of N used", late_used);
            if (early_used != 0)
                fail("frame earlier than N-3 used", early_used);
            summary(k < 4 ? "window edges, orbit 48" : k == 4 ? "window edges, orbit 49" :
                    "window edges, orbit 50", failures_before);
        end

        // SINGLE FAILING FRAMES AND BC0 JUMPS WITH THE ARM EARLY
        // The model's directed stream at four arm phases. A failing frame must leave the frames before and
        // after it alone, with or without a BC0 bit, and so must a BC0 jump of the arm alone or together
        // with the vertex bus.
        for (k = 0; k < 4; k = k + 1) begin
            failures_before = failures;
            a = (k == 0) ? -10800.0 : (k == 1) ? -20990.0 : (k == 2) ? -1.5 * XING_PS : -2.0 * XING_PS + 200.0;
            directed_run(a);
            summary("single failing frames and BC0 jumps with the arm early", failures_before);
        end

        // LANE HALF A BIT LATE WITH THE DEFAULT DELAYS
        // Every data edge moves by up to 100 ps. The late lane is then sampled 10 ps from its data edges, so no
        // bit slip of that lane may give a clean run of frames. This failure is expected, and the check fails
        // only if the receiver delivers every frame of the window. From here on every lane is one more bit
        // late, which the word offset takes up, so that no jittered edge is scheduled in the past.
        failures_before = failures;
        jitter = 100.0;
        for (i = 0; i < 13; i = i + 1)
            lane_late[i] = XING_PS / 12.0;
        lane_late[LATE_LANE] = 1.5 * XING_PS / 12.0;
        for (k = 0; k < 4; k = k + 1) begin
            slip_offset[LATE_LANE] = k - LATE_LANE % 4;
            crc_before = crc_pulses;
            jump_arrival(-1.5 * XING_PS, 0, 1, frames);
            start = next_bc0(now_crossing(0) + 2);
            wait_crossing(start + 45);
            correct = 0;
            for (m = start; m < start + 40; m = m + 1)
                correct = correct + seen_match[m];
            $display("INFO lane %0d %0.0f ps later than the others, %0d taps, bit slip %0d: %0s, %0d of 40 frames correct, %0d crc_error pulses",
                     LATE_LANE, lane_late[LATE_LANE] - lane_late[0], DEFAULT_TAPS[7*LATE_LANE +: 7], k,
                     frames < 0 ? "no lock in 80 crossings" : "locked", correct, crc_pulses - crc_before);
            if (correct == 40)
                fail("late lane gave every frame with the default delays", start);
            else
                $display("INFO expected failure caught: lane %0d half a bit late, bit slip %0d", LATE_LANE, k);
        end
        summary("lane half a bit late fails with the default lane delays", failures_before);

        // WHOLE-BIT LANE SKEW
        // Lanes 3 and LATE_LANE arrive 3 and 2 bits late and get that much less bit slip than the others,
        // which are all slipped by 3 bits.
        failures_before = failures;
        for (i = 0; i < 13; i = i + 1) begin
            lane_late[i] = XING_PS / 12.0;
            slip_offset[i] = 3;
        end
        lane_late[3] = 4.0 * XING_PS / 12.0;
        slip_offset[3] = 0;
        lane_late[LATE_LANE] = 3.0 * XING_PS / 12.0;
        slip_offset[LATE_LANE] = 1;
        jump_arrival(-1.5 * XING_PS, 0, 0, frames);
        if (frames < 0)
            fail("no lock with whole-bit lane skew", now_crossing(0));
        loss_before = loss_pulses;
        crc_before = crc_pulses;
        start = next_bc0(now_crossing(0) + 2);
        mark(start, start + 59, EXACT);
        wait_crossing(start + 60);
        if (loss_pulses != loss_before || crc_pulses != crc_before)
            fail("lock lost or crc errors with whole-bit lane skew", start);
        $display("INFO lanes 3 and %0d 3 and 2 bits later than the others, bit slip %0h: lock in %0d crossings, 60 crossings checked",
                 LATE_LANE, bit_slip, frames);
        summary("whole-bit lane skew removed by bit slip", failures_before);

        // LANE HALF A BIT LATE WITH ITS DELAY TRIMMED
        // The trimmed receiver takes over the bus checks. It must lock and give the model's frames with the
        // late lane on the same bit slip as in every other run, first on pool frames and then on the model's
        // directed stream, and it must also take a lane 1.5 bits late with one bit less slip.
        failures_before = failures;
        for (i = 0; i < 13; i = i + 1) begin
            lane_late[i] = XING_PS / 12.0;
            slip_offset[i] = 0;
        end
        lane_late[LATE_LANE] = 1.5 * XING_PS / 12.0;
        // Bus checks of a crossing end 4 crossings after it
        wait_crossing(now_crossing(0) + 5);
        @(negedge clk);
        trimmed_on = 1'b1;
        check_trimmed = 1'b1;
        wait_crossing(now_crossing(0) + 4);
        @(posedge clk);
        while (modulo(cycle_at($time), 3) != 0)
            @(posedge clk);
        @(negedge clk);
        trimmed_reset = 3'b000;
        jump_arrival(-1.5 * XING_PS, 0, 1, frames);
        if (frames < 0)
            fail("no lock with the late lane trimmed", now_crossing(0));
        loss_before = loss_pulses;
        crc_before = crc_pulses;
        start = next_bc0(now_crossing(0) + 2);
        mark(start, start + 59, EXACT);
        wait_crossing(start + 60);
        if (loss_pulses != loss_before || crc_pulses != crc_before)
            fail("lock lost or crc errors with the late lane trimmed", start);
        $display("INFO lane %0d %0.0f ps later than the others, %0d taps, bit slip %0d: lock in %0d crossings, 60 crossings checked",
                 LATE_LANE, lane_late[LATE_LANE] - lane_late[0], TRIMMED_TAPS[7*LATE_LANE +: 7], bit_slip[2*LATE_LANE +: 2],
                 frames);
        directed_run(-1.5 * XING_PS);
        lane_late[LATE_LANE] = 2.5 * XING_PS / 12.0;
        slip_offset[LATE_LANE] = -1;
        jump_arrival(-1.5 * XING_PS, 0, 1, frames);
        if (frames < 0)
            fail("no lock, trimmed lane a further bit late", now_crossing(0));
        loss_before = loss_pulses;
        crc_before = crc_pulses;
        start = next_bc0(now_crossing(0) + 2);
        mark(start, start + 59, EXACT);
        wait_crossing(start + 60);
        if (loss_pulses != loss_before || crc_pulses != crc_before)
            fail("lock lost or crc errors, trimmed lane a further bit late", start);
        $display("INFO lane %0d %0.0f ps later than the others, %0d taps, bit slip %0d: lock in %0d crossings, 60 crossings checked",
                 LATE_LANE, lane_late[LATE_LANE] - lane_late[0], TRIMMED_TAPS[7*LATE_LANE +: 7], bit_slip[2*LATE_LANE +: 2],
                 frames);
        summary("lane half a bit late with its delay trimmed", failures_before);

        if (failures == 0)
            $display("PASS tb_arm_rx (%0d crossing checks)", checks);
        else begin
            $display("FAIL tb_arm_rx (%0d failures, %0d crossing checks)", failures, checks);
            $fatal(1);
        end
        $finish;
    end

    initial begin
        #(600 * 1000 * 1000);
        $display("FAIL tb_arm_rx time-out");
        $fatal(1);
    end

endmodule
