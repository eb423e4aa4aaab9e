// Behavioural models of the ECP5 clock and I/O primitives that synthesis leaves as black boxes.
`timescale 1ps / 1ps

// PLL
//
// The output selected by FEEDBK_PATH is aligned to every CLKI_DIV-th rising edge of CLKI, and every other
// output is placed relative to it by its phase setting. CPHASE = DIV - 1 with FPHASE = 0 is zero phase, each
// further CPHASE step delays the output by one VCO period and each FPHASE step by an eighth of one. The
// dynamic phase inputs, ENCLKOx and the clock-tree delay of an external feedback path are not modelled.
module EHXPLLL (CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY, PLLWAKESYNC, RST,
    ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3, CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB);
    parameter CLKI_DIV = 1;
    parameter CLKFB_DIV = 1;
    parameter CLKOP_DIV = 8;
    parameter CLKOS_DIV = 8;
    parameter CLKOS2_DIV = 8;
    parameter CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter CLKOP_CPHASE = 0;
    parameter CLKOS_CPHASE = 0;
    parameter CLKOS2_CPHASE = 0;
    parameter CLKOS3_CPHASE = 0;
    parameter CLKOP_FPHASE = 0;
    parameter CLKOS_FPHASE = 0;
    parameter CLKOS2_FPHASE = 0;
    parameter CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter PLL_LOCK_MODE = 0;
    parameter PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";
    parameter SIM_LOCK_NS = 5000;       // reference stable to LOCK
    parameter SIM_LOSS = "STOP";        // outputs after reference loss: "STOP" or "DRIFT"
    parameter SIM_DRIFT_PERCENT = 5;    // VCO slows by this much when drifting
    input CLKI;
    input CLKFB;
    input PHASESEL1;
    input PHASESEL0;
    input PHASEDIR;
    input PHASESTEP;
    input PHASELOADREG;
    input STDBY;
    input PLLWAKESYNC;
    input RST;
    input ENCLKOP;
    input ENCLKOS;
    input ENCLKOS2;
    input ENCLKOS3;
    output CLKOP;
    output CLKOS;
    output CLKOS2;
    output CLKOS3;
    output LOCK;
    output INTLOCK;
    output REFCLK;
    output CLKINTFB;

    // FEEDBACK SELECTION
    localparam FB_SEL = (FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "INT_OP")  ? 0 :
                        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
                        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
                        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : -1;
    localparam FB_EXTERNAL = (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "CLKOS" ||
                              FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "CLKOS3");
    localparam FB_DIV = FB_SEL == 1 ? CLKOS_DIV : FB_SEL == 2 ? CLKOS2_DIV : FB_SEL == 3 ? CLKOS3_DIV : CLKOP_DIV;

    localparam real PHASE_OP  = CLKOP_CPHASE  - (CLKOP_DIV - 1)  + CLKOP_FPHASE  / 8.0;
    localparam real PHASE_OS  = CLKOS_CPHASE  - (CLKOS_DIV - 1)  + CLKOS_FPHASE  / 8.0;
    localparam real PHASE_OS2 = CLKOS2_CPHASE - (CLKOS2_DIV - 1) + CLKOS2_FPHASE / 8.0;
    localparam real PHASE_OS3 = CLKOS3_CPHASE - (CLKOS3_DIV - 1) + CLKOS3_FPHASE / 8.0;
    localparam real PHASE_FB  = FB_SEL == 1 ? PHASE_OS : FB_SEL == 2 ? PHASE_OS2 : FB_SEL == 3 ? PHASE_OS3 : PHASE_OP;

    initial begin
        if (FB_SEL < 0)
            $display("ERROR EHXPLLL %m: FEEDBK_PATH %0s is not modelled, CLKOP is used", FEEDBK_PATH);
        if (DPHASE_SOURCE == "ENABLED")
            $display("WARNING EHXPLLL %m: dynamic phase shift is not modelled");
    end

    // STATE
    real    vco_period;                 // ps
    real    t_ref;                      // last aligned PFD edge
    real    last_in;                    // last CLKI rising edge, negative when none
    real    period_in;                  // measured CLKI period, 0 when unknown
    real    acquire_start;
    real    last_op, last_os, last_os2, last_os3;
    integer in_count;
    integer fb_edges;
    integer pfd_without_fb;
    reg     running;
    reg     locked;
    reg     op_raw, os_raw, os2_raw, os3_raw;

    initial begin
        vco_period = 0.0;
        t_ref = 0.0;
        last_in = -1.0;
        period_in = 0.0;
        acquire_start = 0.0;
        last_op = -1.0e12;
        last_os = -1.0e12;
        last_os2 = -1.0e12;
        last_os3 = -1.0e12;
        in_count = 0;
        fb_edges = 0;
        pfd_without_fb = 0;
        running = 1'b0;
        locked = 1'b0;
        op_raw = 1'b0;
        os_raw = 1'b0;
        os2_raw = 1'b0;
        os3_raw = 1'b0;
    end

    wire held = (PLLRST_ENA == "ENABLED" && RST === 1'b1) || (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

    task restart_acquisition;
        begin
            locked = 1'b0;
            last_in = -1.0;
            period_in = 0.0;
            in_count = 0;
        end
    endtask

    // Keep the phase of the feedback output continuous when the VCO drifts.
    task lose_reference;
        begin
            restart_acquisition;
            if (SIM_LOSS == "DRIFT" && running) begin
                t_ref = FB_SEL == 1 ? last_os : FB_SEL == 2 ? last_os2 : FB_SEL == 3 ? last_os3 : last_op;
                vco_period = vco_period * (1.0 + SIM_DRIFT_PERCENT / 100.0);
            end else
                running = 1'b0;
        end
    endtask

    always @(posedge held) begin
        restart_acquisition;
        running = 1'b0;
    end

    // REFERENCE
    always @(posedge CLKI) begin : reference
        real now;
        real measured;
        now = $realtime;
        if (!held) begin
            if (last_in >= 0.0) begin
                measured = now - last_in;
                if (period_in == 0.0 || measured > 1.01 * period_in || measured < 0.99 * period_in) begin
                    locked = 1'b0;
                    acquire_start = now;
                end
                period_in = measured;
            end
            last_in = now;

            in_count = (in_count + 1) % CLKI_DIV;
            if (in_count == 0 && period_in > 0.0) begin
                vco_period = period_in * CLKI_DIV / (CLKFB_DIV * FB_DIV);
                t_ref = now;
                running = 1'b1;
                if (FB_EXTERNAL && fb_edges == 0)
                    pfd_without_fb = pfd_without_fb + 1;
                else
                    pfd_without_fb = 0;
                fb_edges = 0;
            end

            if (!locked && period_in > 0.0 && now - acquire_start >= SIM_LOCK_NS * 1000.0 && pfd_without_fb < 4)
                locked = 1'b1;
            if (pfd_without_fb >= 4)
                locked = 1'b0;
        end
    end

    always @(posedge CLKFB)
        fb_edges = fb_edges + 1;

    // Declare the reference lost after two periods without an edge.
    always begin : watchdog
        wait (period_in > 0.0);
        #(period_in / 2.0);
        if (last_in >= 0.0 && period_in > 0.0 && $realtime - last_in > 2.0 * period_in)
            lose_reference;
    end

    // OUTPUT DIVIDERS
    function real next_rise(input real phase_cycles, input integer divide, input real last_rise);
        real period;
        real offset;
        real t;
        begin
            period = divide * vco_period;
            offset = (phase_cycles - PHASE_FB) * vco_period;
            offset = offset - period * $floor(offset / period);
            t = t_ref + offset + period * ($floor(($realtime - t_ref - offset) / period) + 1.0);
            if (t < last_rise + 0.6 * period)
                t = t + period;
            next_rise = t;
        end
    endfunction

    always begin : divider_op
        real t;
        wait (running);
        t = next_rise(PHASE_OP, CLKOP_DIV, last_op);
        #(t - $realtime);
        if (running) begin
            last_op = $realtime;
            op_raw = 1'b1;
            #(CLKOP_DIV * vco_period / 2.0);
            op_raw = 1'b0;
        end
    end

    always begin : divider_os
        real t;
        wait (running);
        t = next_rise(PHASE_OS, CLKOS_DIV, last_os);
        #(t - $realtime);
        if (running) begin
            last_os = $realtime;
            os_raw = 1'b1;
            #(CLKOS_DIV * vco_period / 2.0);
            os_raw = 1'b0;
        end
    end

    always begin : divider_os2
        real t;
        wait (running);
        t = next_rise(PHASE_OS2, CLKOS2_DIV, last_os2);
        #(t - $realtime);
        if (running) begin
            last_os2 = $realtime;
            os2_raw = 1'b1;
            #(CLKOS2_DIV * vco_period / 2.0);
            os2_raw = 1'b0;
        end
    end

    always begin : divider_os3
        real t;
        wait (running);
        t = next_rise(PHASE_OS3, CLKOS3_DIV, last_os3);
        #(t - $realtime);
        if (running) begin
            last_os3 = $realtime;
            os3_raw = 1'b1;
            #(CLKOS3_DIV * vco_period / 2.0);
            os3_raw = 1'b0;
        end
    end

    assign CLKOP  = CLKOP_ENABLE  == "ENABLED" ? op_raw  : 1'b0;
    assign CLKOS  = CLKOS_ENABLE  == "ENABLED" ? os_raw  : 1'b0;
    assign CLKOS2 = CLKOS2_ENABLE == "ENABLED" ? os2_raw : 1'b0;
    assign CLKOS3 = CLKOS3_ENABLE == "ENABLED" ? os3_raw : 1'b0;
    assign CLKINTFB = FB_SEL == 1 ? os_raw : FB_SEL == 2 ? os2_raw : FB_SEL == 3 ? os3_raw : op_raw;
    assign LOCK = locked && !held;
    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
endmodule

// PRIMARY CLOCK BUFFER
//
// CE is not modelled. The design leaves it open, as nextpnr does for the buffers it inserts, and the
// buffer then always passes the clock.
module DCCA (CLKI, CE, CLKO);
    input CLKI;
    input CE;
    output CLKO;

    assign CLKO = CLKI;
endmodule

// EDGE CLOCK GATE
//
// STOP passes two falling-edge stages of ECLKI, so the gate only changes while the clock is low and no runt
// pulse is produced. The gate starts closed until STOP is seen low.
module ECLKSYNCB (ECLKI, STOP, ECLKO);
    input ECLKI;
    input STOP;
    output ECLKO;

    reg stop_meta = 1'b1;
    reg stop_sync = 1'b1;

    always @(negedge ECLKI) begin
        stop_meta <= STOP === 1'b1;
        stop_sync <= stop_meta;
    end

    assign ECLKO = ECLKI & ~stop_sync;
endmodule

// CLOCK DIVIDER
//
// RST is asynchronous and holds CDIVX low. The first rising edge of CLKI after its release raises CDIVX. A
// rising edge of ALIGNWD, sampled on CLKI, drops one CLKI cycle and so moves CDIVX by one CLKI period.
module CLKDIVF (CLKI, RST, ALIGNWD, CDIVX);
    parameter GSR = "DISABLED";
    parameter DIV = "2.0";
    input CLKI;
    input RST;
    input ALIGNWD;
    output CDIVX;

    reg divided = 1'b0;
    reg align_last = 1'b0;

    initial
        if (DIV != "2.0")
            $display("ERROR CLKDIVF %m: DIV %0s is not modelled, 2.0 is used", DIV);

    always @(posedge CLKI or posedge RST)
        if (RST === 1'b1) begin
            divided <= 1'b0;
            align_last <= 1'b0;
        end else begin
            align_last <= ALIGNWD === 1'b1;
            if (!(ALIGNWD === 1'b1 && !align_last))
                divided <= ~divided;
        end

    assign CDIVX = divided;
endmodule

// INPUT GEARING
//
// D is sampled on both ECLK edges. The word presented at an SCLK rising edge T holds the bits sampled at
// T - 2, T - 1.5, T - 1 and T - 0.5 ECLK periods in Q0, Q1, Q2 and Q3, so Q0 is the earliest bit. SCLK
// must be CDIVX of a CLKDIVF on the same edge clock. ALIGNWD is not modelled.
module IDDRX2F (D, SCLK, ECLK, RST, ALIGNWD, Q3, Q2, Q1, Q0);
    parameter GSR = "ENABLED";
    parameter SIM_TCO_PS = 100;
    input D;
    input SCLK;
    input ECLK;
    input RST;
    input ALIGNWD;
    output Q3;
    output Q2;
    output Q1;
    output Q0;

    reg rise_new = 1'b0;                // sampled one ECLK period ago
    reg rise_old = 1'b0;
    reg fall_new = 1'b0;
    reg fall_old = 1'b0;
    reg [3:0] word = 4'b0000;

    always @(posedge ECLK or posedge RST)
        if (RST === 1'b1) begin
            rise_new <= 1'b0;
            rise_old <= 1'b0;
            word <= 4'b0000;
        end else begin
            if (SCLK === 1'b0)
                word <= {fall_new, rise_new, fall_old, rise_old};
            rise_new <= D;
            rise_old <= rise_new;
        end

    always @(negedge ECLK or posedge RST)
        if (RST === 1'b1) begin
            fall_new <= 1'b0;
            fall_old <= 1'b0;
        end else begin
            fall_new <= D;
            fall_old <= fall_new;
        end

    assign #(SIM_TCO_PS) {Q3, Q2, Q1, Q0} = word;
endmodule

// OUTPUT GEARING
//
// D0 to D3 are sampled at each SCLK rising edge and sent in that order, D0 from that edge, D1 from the next
// falling ECLK edge, D2 from the next rising one and D3 from the falling one after it.
module ODDRX2F (SCLK, ECLK, RST, D3, D2, D1, D0, Q);
    parameter GSR = "ENABLED";
    parameter SIM_TCO_PS = 100;
    input SCLK;
    input ECLK;
    input RST;
    input D3;
    input D2;
    input D1;
    input D0;
    output Q;

    reg [3:1] held = 3'b000;
    reg first_half = 1'b0;
    reg serial = 1'b0;

    always @(posedge ECLK or posedge RST)
        if (RST === 1'b1) begin
            held <= 3'b000;
            first_half <= 1'b0;
            serial <= 1'b0;
        end else if (SCLK === 1'b0) begin
            held <= {D3, D2, D1};
            first_half <= 1'b1;
            serial <= D0;
        end else begin
            first_half <= 1'b0;
            serial <= held[2];
        end

    always @(negedge ECLK)
        if (RST !== 1'b1)
            serial <= first_half ? held[1] : held[3];

    assign #(SIM_TCO_PS) Q = serial;
endmodule

// FIXED INPUT DELAY
//
// A transport delay of DEL_VALUE taps, so pulses shorter than the delay pass. The insertion delay of the
// element is not modelled.
module DELAYG (A, Z);
    parameter DEL_MODE = "USER_DEFINED";
    parameter DEL_VALUE = 0;
    parameter SIM_TAP_PS = 25;
    input A;
    output Z;

    reg delayed;

    initial begin
        if (DEL_MODE != "USER_DEFINED")
            $display("WARNING DELAYG %m: DEL_MODE %0s is modelled as USER_DEFINED", DEL_MODE);
        delayed <= #(DEL_VALUE * SIM_TAP_PS) A;
    end

    always @(A)
        delayed <= #(DEL_VALUE * SIM_TAP_PS) A;

    assign Z = delayed;
endmodule

// Double data rate output register, testbench model. D0 and D1 are sampled at the rising edge of SCLK,
// D0 leaves while SCLK is high and D1 while it is low.
module ODDRX1F (SCLK, RST, D0, D1, Q);
    parameter GSR = "ENABLED";
    parameter SIM_TCO_PS = 100;
    input  SCLK;
    input  RST;
    input  D0;
    input  D1;
    output Q;

    reg first = 1'b0;
    reg second = 1'b0;

    always @(posedge SCLK or posedge RST)
        if (RST === 1'b1) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= D0;
            second <= D1;
        end

    assign #(SIM_TCO_PS) Q = SCLK ? first : second;
endmodule
