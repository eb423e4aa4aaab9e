`timescale 1ns/1fs

// Second root beside tb_ppt_top that flips protected state of the design at a chosen moment.
module tb_inject;

    `include "inject_targets.vh"

    localparam PHASE_WRITE = 8;         // table manager phases and operations
    localparam OP_WRITE    = 2'd1;
    localparam OP_SCRUB    = 2'd3;

    localparam STREAM = 0, TABLE_LOAD = 1, SCRUB = 2, COMMIT = 3, RGMII = 4, RELOCK = 5;
    string     moment_name;
    integer    moment;
    integer    occurrence;              // which table write or RGMII frame, or core cycles into the relock
    integer    crossing;                // stream crossing of the flip (stream, scrub)
    real       offset;                  // ns after a core120 rising edge
    reg [2:0]  copies;                  // {c, b, a}
    reg [3:0]  kinds;                   // {hand-made, reset, synchronizer, register}
    reg [RAM_WIDEST-1:0] ram_mask;
    reg [RAM_KINDS-1:0]  ram_kinds;
    integer    scrub_bit;               // codeword bit of the error the scrubber corrects
    integer    scrub_word;
    string     text;
    string     report_path;
    string     trace_path;
    integer    report;
    integer    trace;
    integer    bits;
    integer    undo;
    integer    value;
    reg        baseline;                // nothing is flipped
    real       flip_time;
    reg        flipped;
    string     missed;                  // why the activity of the moment was not under way
    string     activity;
    reg        loss_seen;               // the crossing clock was lost during the stream
    real       readout_time;
    integer    readout_bits;
    reg        readout_flipped;
    integer    fifo_writes;             // the FIFOs are flipped just after this write (stream moment)
    integer    fifo_bits;
    integer    fifo_done;

    // PLUSARGS
    initial begin
        moment_name = "stream";
        occurrence = -1;
        crossing = 100;
        offset = 1.0395;
        copies = 3'b000;
        kinds = 4'b1111;
        ram_mask = {RAM_WIDEST{1'b0}};
        ram_kinds = {RAM_KINDS{1'b1}};
        scrub_bit = 3;
        scrub_word = -1;
        flipped = 1'b0;
        missed = "";
        activity = "";
        loss_seen = 1'b0;
        fifo_writes = 20;
        fifo_bits = 0;
        fifo_done = 0;
        if ($value$plusargs("inject_moment=%s", text)) moment_name = text;
        moment = -1;
        if (moment_name == "stream") moment = STREAM;
        if (moment_name == "table_load") moment = TABLE_LOAD;
        if (moment_name == "scrub") moment = SCRUB;
        if (moment_name == "commit") moment = COMMIT;
        if (moment_name == "rgmii") moment = RGMII;
        if (moment_name == "relock") moment = RELOCK;
        if (moment < 0)
            $fatal(1, "INJECT unknown +inject_moment=%s", moment_name);
        if ($value$plusargs("inject_occurrence=%d", value)) occurrence = value;
        if (occurrence < 0)
            occurrence = moment == TABLE_LOAD ? 40 : moment == RELOCK ? 60 : 1;
        if ($value$plusargs("inject_fifo_write=%d", value)) fifo_writes = value;
        if ($value$plusargs("inject_crossing=%d", value)) crossing = value;
        if ($value$plusargs("inject_offset_ps=%d", value)) offset = value / 1000.0;
        if ($value$plusargs("inject_copies=%s", text))
            for (value = 0; value < text.len(); value = value + 1)
                case (text[value])
                    "a": copies[0] = 1'b1;
                    "b": copies[1] = 1'b1;
                    "c": copies[2] = 1'b1;
                    default: $fatal(1, "INJECT bad +inject_copies=%s", text);
                endcase
        if ($value$plusargs("inject_kinds=%d", value)) kinds = value;
        if ($value$plusargs("inject_ram_bit=%d", value)) begin
            if (value < 0 || value >= RAM_WIDEST)
                $fatal(1, "INJECT +inject_ram_bit=%0d beyond the widest RAM word", value);
            ram_mask[value] = 1'b1;
        end
        if ($value$plusargs("inject_ram_second_bit=%d", value)) begin
            if (value < 0 || value >= RAM_WIDEST)
                $fatal(1, "INJECT +inject_ram_second_bit=%0d beyond the widest RAM word", value);
            ram_mask[value] = 1'b1;
        end
        if ($value$plusargs("inject_ram_kinds=%d", value)) ram_kinds = value;
        if ($value$plusargs("inject_scrub_bit=%d", value)) scrub_bit = value;
        baseline = copies == 3'b000 && ram_mask == {RAM_WIDEST{1'b0}};
        readout_flipped = 1'b0;
        report_path = "";
        if ($value$plusargs("inject_report=%s", report_path)) ;
        report = 0;
        if (report_path != "") begin
            report = $fopen(report_path, "w");
            if (report == 0)
                $fatal(1, "INJECT cannot write %s", report_path);
        end
        trace = 0;
        if ($value$plusargs("trace=%s", trace_path)) begin
            trace = $fopen(trace_path, "w");
            if (trace == 0)
                $fatal(1, "INJECT cannot write %s", trace_path);
        end
    end

    // LAST EDGE OF EVERY DESIGN CLOCK
    // A flip that falls on a clock edge would race with the flops of that clock, so it is reported.
    real edge_time [0:11];

    always @(tb_ppt_top.dut.core120)    edge_time[0] = $realtime;
    always @(tb_ppt_top.dut.host125)    edge_time[1] = $realtime;
    always @(tb_ppt_top.dut.vtx80)      edge_time[2] = $realtime;
    always @(tb_ppt_top.dut.tx_eclk)    edge_time[3] = $realtime;
    always @(tb_ppt_top.dut.tx_sclk)    edge_time[4] = $realtime;
    always @(tb_ppt_top.dut.left_eclk)  edge_time[5] = $realtime;
    always @(tb_ppt_top.dut.left_sclk)  edge_time[6] = $realtime;
    always @(tb_ppt_top.dut.right_eclk) edge_time[7] = $realtime;
    always @(tb_ppt_top.dut.right_sclk) edge_time[8] = $realtime;
    always @(tb_ppt_top.dut.xing40)     edge_time[9] = $realtime;
    always @(tb_ppt_top.dut.xing_clk)   edge_time[10] = $realtime;
    always @(tb_ppt_top.dut.host62)     edge_time[11] = $realtime;

    // MOMENT PROBES
    // The shadow state bits follow the layout of config_shadow (S_TAKE 27, S_TAKE_REQUEST 29).
    wire [12:0] manager_phase = tb_ppt_top.dut.core.manager.phase_a;
    wire [1:0]  manager_op    = tb_ppt_top.dut.core.manager.op_a;
    wire [9:0]  scrub_address = tb_ppt_top.dut.core.manager.control[0].scrub_addr;
    wire        table_write   = manager_phase[PHASE_WRITE] && manager_op == OP_WRITE;
    wire        scrub_write   = manager_phase[PHASE_WRITE] && manager_op == OP_SCRUB;
    wire [63:0] shadow_state  = tb_ppt_top.dut.core.shadow.state_a;
    wire        capture_now   = shadow_state[27] && shadow_state[29];
    wire        run_requested = tb_ppt_top.dut.core.shadow.host_voted[2];
    wire        stream_on     = tb_ppt_top.bench.edge_stream >= 0;

    // Returns at the flip time of the moment, offset ns after a core120 rising edge.
    task automatic reach_moment;
        integer seen, cycles;
        begin
            case (moment)
                STREAM: begin
                    wait (tb_ppt_top.bench.edge_stream >= crossing);
                    step;
                end
                TABLE_LOAD: begin
                    seen = 0;
                    while (seen < occurrence) begin
                        step;
                        if (table_write === 1'b1)
                            seen = seen + 1;
                    end
                end
                SCRUB: begin
                    wait (tb_ppt_top.bench.edge_stream >= crossing);
                    step;
                    scrub_word = (scrub_address + 4) % TABLE_WORDS;
                    value = 0;
                    flip_table_word(1 << scrub_bit, scrub_word, value);
                    note($sformatf("INJECT scrub error: bit %0d of word %0d of every table, %0d bits",
                                   scrub_bit, scrub_word, value));
                    cycles = 0;
                    step;
                    while (!(scrub_write === 1'b1 && scrub_address == scrub_word) && cycles < 4000) begin
                        step;
                        cycles = cycles + 1;
                    end
                end
                COMMIT: begin
                    step;
                    while (!(capture_now === 1'b1 && run_requested === 1'b1))
                        step;
                end
                RGMII: begin
                    wait (stream_on);
                    repeat (occurrence) @(posedge tb_ppt_top.rgmii_tx_ctl);
                    #(400.0);
                    step;
                end
                RELOCK: begin
                    wait (stream_on);
                    wait (tb_ppt_top.dut.clock_lost[0] === 1'b1);
                    loss_seen = 1'b1;
                    wait (tb_ppt_top.dut.clock_lost[0] === 1'b0);
                    repeat (occurrence) step;
                end
            endcase
        end
    endtask

    task automatic step;
        begin
            @(posedge tb_ppt_top.dut.core120);
            #(offset);
        end
    endtask

    // Every moment asserts, at the flip time, that its activity is under way in the design.
    task automatic check_moment;
        begin
            case (moment)
                STREAM:
                    if (tb_ppt_top.bench.edge_stream < crossing)
                        missed = "the stream has not reached the crossing";
                    else
                        activity = "stream running";
                TABLE_LOAD:
                    if (table_write !== 1'b1 || stream_on)
                        missed = "no host table write in configure mode";
                    else
                        activity = $sformatf("table manager writes host word %0d, tables %0d to %0d",
                                             tb_ppt_top.dut.core.manager.b_addr,
                                             tb_ppt_top.dut.core.manager.control[0].first,
                                             tb_ppt_top.dut.core.manager.control[0].last);
                SCRUB:
                    if (scrub_write !== 1'b1 || scrub_address != scrub_word)
                        missed = $sformatf("no scrub correction of word %0d", scrub_word);
                    else
                        activity = $sformatf("scrub writes back corrected word %0d of table %0d", scrub_word,
                                             tb_ppt_top.dut.core.manager.control[0].table_index);
                COMMIT:
                    if (capture_now !== 1'b1 || run_requested !== 1'b1)
                        missed = "no shadow capture for a run request";
                    else
                        activity = "shadows capture the master set for the run command";
                RGMII:
                    if (tb_ppt_top.rgmii_tx_ctl !== 1'b1)
                        missed = "no frame on the RGMII pins";
                    else
                        activity = $sformatf("RGMII frame %0d on the pins", occurrence);
                RELOCK:
                    if (!loss_seen || tb_ppt_top.dut.clocks.pll_c_lock !== 1'b1 || tb_ppt_top.dut.core.synced !== 1'b0)
                        missed = "no clock loss in the stream, PLL C not locked, or the crossing counter already synchronized";
                    else
                        activity = "PLL C relocked, crossing counter waiting for BC0";
            endcase
        end
    endtask

    // FLIP AT THE MOMENT
    // The flip is placed a quarter of a tx_eclk period after a core120 rising edge, away from the edges of
    // every clock that PLL C derives from the crossing clock. The undisturbed run checks that no clock has an
    // edge at that time, since a flipped copy may move a clock itself. The stream moment leaves the FIFO and
    // readout words to their own triggers below, the other moments flip every RAM at once.
    initial begin
        #0;
        reach_moment;
        flip_time = $realtime;
        check_moment;
        bits = 0;
        if (copies[0]) flip_copy_a(kinds, bits);
        if (copies[1]) flip_copy_b(kinds, bits);
        if (copies[2]) flip_copy_c(kinds, bits);
        if (moment == STREAM)
            flip_rams(ram_mask, ram_kinds & ~FIFO_KINDS & ~READOUT_KINDS, bits);
        else
            flip_rams(ram_mask, ram_kinds, bits);

        // Two errors in one word are not a single upset, so the word the scrubber corrects is put back.
        if (moment == SCRUB && ram_mask != {RAM_WIDEST{1'b0}} && ram_kinds[TABLE_KIND]) begin
            undo = 0;
            flip_table_word(ram_mask, scrub_word, undo);
            bits = bits - undo;
        end
        flipped = 1'b1;
        note($sformatf("INJECT at stream crossing %0d, %.6f us: moment %s, copies %b kinds %b ram mask %h ram kinds %b, %0d bits flipped",
                       tb_ppt_top.bench.edge_stream, flip_time / 1000.0, moment_name, copies, kinds, ram_mask, ram_kinds, bits));
        if (missed != "")
            note({"INJECT missed: ", missed});
        else
            note({"INJECT during: ", activity});
        #(0.001);
        if (baseline)
            check_clash(flip_time);
    end

    // READOUT FLIP
    initial begin
        wait (flipped);
        if (moment == STREAM) begin
            @(posedge tb_ppt_top.rgmii_tx_ctl);
            @(posedge tb_ppt_top.dut.core120);
            #(offset);
            readout_time = $realtime;
            readout_bits = 0;
            flip_rams(ram_mask, ram_kinds & READOUT_KINDS, readout_bits);
            readout_flipped = 1'b1;
            note($sformatf("INJECT readout at %.6f us, %0d bits flipped", readout_time / 1000.0, readout_bits));
            #(0.001);
            if (baseline)
                check_clash(readout_time);
        end
    end

    task automatic check_clash(input real at);
        integer k;
        begin
            for (k = 0; k <= 11; k = k + 1)
                if (edge_time[k] == at)
                    note($sformatf("INJECT clash: clock %0d has an edge at %.6f us", k, at / 1000.0));
        end
    endtask

    initial begin
        #0;
        if (moment == STREAM && ram_mask != {RAM_WIDEST{1'b0}} && (ram_kinds & FIFO_KINDS) != 0) begin
            flip_fifos(ram_mask, ram_kinds, fifo_writes, fifo_bits, fifo_done);
            note($sformatf("INJECT FIFO words flipped after write %0d of each FIFO, last at %.6f us, %0d bits flipped",
                           fifo_writes, $realtime / 1000.0, fifo_bits));
        end
    end

    task automatic note(input string line);
        begin
            $display("%s", line);
            if (report != 0)
                $fdisplay(report, "%s", line);
        end
    endtask

    // OUTPUT TRACE
    always @(tb_ppt_top.out_data or tb_ppt_top.vme_d or tb_ppt_top.vme_dtack_n or tb_ppt_top.vme_berr_n or
             tb_ppt_top.vme_iackout_n or tb_ppt_top.vme_data_dir or tb_ppt_top.vme_data_oe_n or
             tb_ppt_top.vme_ctrl_oe_n or tb_ppt_top.rgmii_txc or tb_ppt_top.rgmii_tx_ctl or tb_ppt_top.rgmii_txd or
             tb_ppt_top.phy_reset_n)
        if (trace != 0)
            $fdisplay(trace, "%.6f %b %h %b%b%b%b%b%b %b%b%h%b", $realtime, tb_ppt_top.out_data, tb_ppt_top.vme_d,
                      tb_ppt_top.vme_dtack_n, tb_ppt_top.vme_berr_n, tb_ppt_top.vme_iackout_n,
                      tb_ppt_top.vme_data_dir, tb_ppt_top.vme_data_oe_n, tb_ppt_top.vme_ctrl_oe_n,
                      tb_ppt_top.rgmii_txc, tb_ppt_top.rgmii_tx_ctl, tb_ppt_top.rgmii_txd, tb_ppt_top.phy_reset_n);

    // ERROR COUNTERS AT THE END
    final begin
        text = $sformatf("COUNTERS corrected %0d %0d %0d double %0d %0d %0d crc %0d %0d",
                         tb_ppt_top.dut.core.lane_corrected, tb_ppt_top.dut.core.log_corrected,
                         tb_ppt_top.dut.core.output_corrected, tb_ppt_top.dut.core.lane_double,
                         tb_ppt_top.dut.core.log_double, tb_ppt_top.dut.core.output_double,
                         tb_ppt_top.dut.core.left_crc_voted[15:0], tb_ppt_top.dut.core.right_crc_voted[15:0]);
        $display("%s", text);
        if (report != 0) begin
            if (!flipped)
                $fdisplay(report, "INJECT not done: the run ended before the %s moment", moment_name);
            if (moment == STREAM && ram_mask != {RAM_WIDEST{1'b0}} && (ram_kinds & READOUT_KINDS) != 0 &&
                !readout_flipped)
                $fdisplay(report, "INJECT not done: no readout frame started after the stream flip");
            if (moment == STREAM && ram_mask != {RAM_WIDEST{1'b0}} && (ram_kinds & FIFO_KINDS) != 0 &&
                fifo_done != FIFO_TARGETS)
                $fdisplay(report, "INJECT not done: %0d of %0d FIFOs saw %0d writes", fifo_done, FIFO_TARGETS, fifo_writes);
            $fdisplay(report, "%s", text);
            $fclose(report);
        end
        if (trace != 0)
            $fclose(trace);
    end

endmodule
