`timescale 1ns/1fs

module ppt_bench (
    output reg        xing_clk,
    output reg        osc125,
    output reg [12:0] left_data,
    output reg        left_clk,
    output reg [12:0] right_data,
    output reg        right_clk,
    output reg [43:0] vtx_bus,
    input      [9:0]  out_data,
    output     [23:1] vme_a,
    output     [5:0]  vme_am,
    inout      [15:0] vme_d,
    output            vme_as_n,
    output            vme_ds0_n,
    output            vme_ds1_n,
    output            vme_write_n,
    output            vme_lword_n,
    input             vme_dtack_n,
    input             vme_berr_n,
    output     [4:0]  vme_ga_n,
    output            vme_gap_n,
    output            vme_sysreset_n,
    output            vme_iack_n,
    output            vme_iackin_n,
    input             vme_iackout_n,
    input             vme_data_dir,
    input             vme_data_oe_n,
    input             vme_ctrl_oe_n,
    input             rgmii_txc,
    input             rgmii_tx_ctl,
    input      [3:0]  rgmii_txd,
    input             phy_reset_n
);

    // TIMING CONSTANTS
    localparam real    XING_PERIOD   = 1000.0 / 40.08;   // ns
    localparam real    BIT_PERIOD    = XING_PERIOD / 12.0;
    localparam real    FIRST_EDGE    = 100.0;
    localparam real    WINDOW_MARGIN = 0.25;              // ns kept clear of each end of the arm on-time window
    localparam integer LATENCY       = 16;
    localparam integer NO_STREAM     = 32'h3fff_ffff;
    localparam integer MAX_OPS       = 65536;
    localparam integer MAX_LOSSES    = 64;

    localparam [1:0] RESP_DTACK = 2'd0;
    localparam [1:0] RESP_BERR  = 2'd1;
    localparam [1:0] RESP_NONE  = 2'd2;
    localparam [1:0] RESP_BOTH  = 2'd3;

    // HOST BUS MODEL
    // The slot is set at run time through the geographic pins, so the model's own slot parameter is unused.
    vme_master_bfm #(.SLOT(5'd0), .TIMEOUT_NS(5000.0)) host (
        .vme_a(vme_a), .vme_am(vme_am), .vme_d(vme_d),
        .vme_as_n(vme_as_n), .vme_ds0_n(vme_ds0_n), .vme_ds1_n(vme_ds1_n),
        .vme_write_n(vme_write_n), .vme_lword_n(vme_lword_n), .vme_iack_n(vme_iack_n),
        .vme_iackin_n(vme_iackin_n), .vme_dtack_n(vme_dtack_n), .vme_berr_n(vme_berr_n),
        .vme_ga_n(vme_ga_n), .vme_gap_n(vme_gap_n), .vme_sysreset_n(vme_sysreset_n)
    );

    // CASE DATA
    string     case_dir;
    string     case_name;
    string     description;
    string     result_path;
    string     frames_path;             // +frames=file, the output frame of every line for later checks
    integer    crossings;
    integer    preamble;
    integer    orbit_length;
    real       arm_lead [0:1];          // ns, lead of the first bit before the start of its crossing
    real       arm_drift [0:1];          // ns per crossing
    integer    word_offset [0:1];
    integer    offset_list [0:23];       // arm*12 + run, from the word offset lists
    integer    offset_count [0:1];
    integer    offset_index;
    integer    event_count;
    integer    lane_advance [0:25];      // bits, arm*13 + lane
    real       vertex_delay;             // ns, bus transition after the crossing clock edge
    real       osc_ppm;
    integer    slot;
    integer    clock_losses;
    integer    loss_crossings;
    integer    relock_crossings;
    integer    seed;
    integer    arm_idle_zero;
    integer    limit;
    integer    max_reports;
    integer    verbose;
    real       output_skew;              // ns, diagnosis only: moves the output sampling points
    real       ready_timeout;
    real       vme_timeout;
    real       hard_timeout;

    reg [399:0] stimulus [];
    reg [123:0] expected [];
    reg         bench_dont_care [];

    integer    op_count;
    integer    op_code [0:MAX_OPS-1];     // "W", "R", "E", "X"
    integer    op_offset [0:MAX_OPS-1];
    integer    op_data [0:MAX_OPS-1];
    integer    op_at [0:MAX_OPS-1];       // stream crossing, -1 before the stream
    integer    op_line [0:MAX_OPS-1];
    integer    op_delay [0:MAX_OPS-1];    // "Q", "K", "C": ns; "V": lowest count
    integer    op_offset2 [0:MAX_OPS-1];  // "Q", "K", "C": second read; "V": highest count
    integer    op_data2 [0:MAX_OPS-1];
    integer    op_hold [0:MAX_OPS-1];     // "Q": ns of SYSRESET
    integer    stream_op_order [0:MAX_OPS-1];
    integer    stream_op_count;
    integer    stream_op_weight;          // host accesses the stream operations make, for the watchdog

    // STREAM STATE
    reg        config_ready;
    reg        stream_started;
    reg        compare_done;
    reg        stream_ops_done;
    integer    stream_start;              // global crossing index of stream crossing 0
    integer    stream_length;
    integer    edge_index;                // global index of the last crossing clock rising edge
    integer    edge_stream;               // its stream crossing, -1 outside the stream
    real       deadline;

    integer    loss_count;
    integer    loss_first [0:MAX_LOSSES-1];    // first swallowed stream crossing
    integer    loss_end [0:MAX_LOSSES-1];      // first stream crossing after the loss
    real       loss_shift [0:MAX_LOSSES-1];    // ns added to every later crossing edge
    reg        loss_high [0:MAX_LOSSES-1];     // clock stuck high rather than low
    real       phase_room;

    // READOUT
    localparam integer EVENT_BYTES = 178;
    reg [7:0]  event_data [];                // event e, byte b at EVENT_BYTES * e + b
    reg [1:0]  event_kind [];                // per byte: 0 compared, 1 not compared, 2 commit crossing
    integer    events_expected;              // -1 when the readout is not checked
    integer    events_received;
    integer    readout_errors;
    integer    accepts_sent;                 // good vertex frames with the accept bit, in the stream
    integer    datagrams_done;
    integer    events_matched;
    integer    events_held_max;              // accepts sent and not yet received as datagrams
    integer    held_max_stream;
    integer    wire_bytes_total;
    real       wire_busy;                    // ns of datagrams on the wire, preamble to frame check

    // COMMIT AND RESET STATE
    reg [123:0] expected_after [];           // frames scored with the set of a run command in the stream
    reg [119:0] seen_frame [];               // pins of every stream line, kept for the late comparison
    reg [119:0] pin_frame [];                // pins during every stream crossing, for the spy check
    reg         pin_frame_valid [];
    reg         after_mode;
    reg         commit_check;
    integer     commit_value;
    integer     commit_reads;
    integer     configure_start, configure_end;  // stream crossings of a configure command in the stream
    integer     run_start, run_end;
    integer     commit_line;
    integer     commit_history [$];          // COMMIT_CROSSING read after each run command, oldest first
    integer     commit_history_start [$];    // stream crossings of that run command, -1 before the stream
    integer     commit_history_end [$];
    integer     accept_lines [$];            // stream crossing of the vertex frame of each accept
    integer     event_commit [];             // commit field of each received event
    integer     commit_events;               // events whose commit field is checked
    integer     idle_accepted;
    reg         host_reset_watch;
    integer     host_reset_errors;
    integer     loss_at_key, loss_length_key;
    integer     spy_arm_stream;

    // RESETS DURING ACCESSES, PLAYBACK ORDER AND DATAGRAM HEADERS
    localparam integer HEADER_BYTES = 42;
    reg [7:0]   header_data [];              // headers.hex line k, byte b at HEADER_BYTES * k + b
    integer     header_lines;                // -1 when the datagram headers are not checked
    reg [7:0]   event_header [];             // header of received event e
    integer     event_run [];                // run command whose commit crossing event e carries, -1 unknown
    integer     host_reset_seen;             // host reset edges seen through the hook since the last "F"
    integer     reads_cut, reads_answered, reads_refused;
    integer     core_reads_answered, core_reads_refused;
    integer     lock_reads_answered, lock_reads_refused;
    integer     playback_late_bit;           // 0 arm, 1 stop: that toggle resolves a cycle late
    integer     playback_late_hold;          // extra core cycles both toggles are held back
    reg         playback_late_armed;
    integer     playback_late_fired;

    // RESULTS
    integer    frames_compared;
    integer    frames_skipped;
    integer    frame_mismatches;
    integer    bit_errors;
    integer    idle_checked;
    integer    idle_errors;
    integer    eye_errors;
    integer    vme_errors;
    integer    vme_ops_done;
    integer    fourstate_errors;
    integer    zero_errors;
    string     first_problem;
    reg        finished;

    reg [31:0] rng;

    // GENERAL HELPERS
    task automatic wait_until(input real t);
        if (t > $realtime)
            #(t - $realtime);
    endtask

    task automatic random32(output [31:0] value);
        begin
            rng = rng ^ (rng << 13);
            rng = rng ^ (rng >> 17);
            rng = rng ^ (rng << 5);
            value = rng;
        end
    endtask

    task automatic random_unit(output real value);
        reg [31:0] r;
        begin
            random32(r);
            value = $itor(r[30:0]) / 2147483648.0;
        end
    endtask

    task automatic random_range(input integer low, input integer high, output integer value);
        reg [31:0] r;
        begin
            random32(r);
            value = low + (r[30:0] % (high - low + 1));
        end
    endtask

    function automatic integer is_space(input [7:0] c);
        is_space = (c == 8'h20 || c == 8'h09 || c == 8'h0a || c == 8'h0d || c == 8'h00);
    endfunction

    function automatic integer hex_value(input [7:0] c);
        if (c >= "0" && c <= "9")
            hex_value = c - "0";
        else if (c >= "a" && c <= "f")
            hex_value = c - "a" + 10;
        else if (c >= "A" && c <= "F")
            hex_value = c - "A" + 10;
        else
            hex_value = -1;
    endfunction

    function automatic string trim(input string s);
        integer first, last;
        begin
            first = 0;
            last = s.len() - 1;
            while (first <= last && is_space(s[first]))
                first = first + 1;
            while (last >= first && is_space(s[last]))
                last = last - 1;
            if (last < first)
                trim = "";
            else
                trim = s.substr(first, last);
        end
    endfunction

    // Next whitespace-separated token of s from pos, "" at the end
    task automatic next_token(input string s, inout integer pos, output string token);
        integer first;
        begin
            while (pos < s.len() && is_space(s[pos]))
                pos = pos + 1;
            first = pos;
            while (pos < s.len() && !is_space(s[pos]))
                pos = pos + 1;
            if (pos > first)
                token = s.substr(first, pos - 1);
            else
                token = "";
        end
    endtask

    task automatic parse_int(input string s, output integer value, output integer ok);
        integer i, negative, digits;
        begin
            value = 0;
            ok = 0;
            i = 0;
            negative = 0;
            digits = 0;
            if (s.len() > 0 && (s[0] == "-" || s[0] == "+")) begin
                negative = (s[0] == "-");
                i = 1;
            end
            while (i < s.len() && s[i] >= "0" && s[i] <= "9") begin
                value = value * 10 + (s[i] - "0");
                digits = digits + 1;
                i = i + 1;
            end
            ok = (digits > 0 && i == s.len());
            if (negative)
                value = -value;
        end
    endtask

    task automatic parse_hex(input string s, output integer value, output integer ok);
        integer i, digits, d;
        begin
            value = 0;
            ok = 1;
            i = 0;
            digits = 0;
            if (s.len() > 2 && s[0] == "0" && (s[1] == "x" || s[1] == "X"))
                i = 2;
            while (i < s.len()) begin
                d = hex_value(s[i]);
                if (d < 0)
                    ok = 0;
                value = value * 16 + d;
                digits = digits + 1;
                i = i + 1;
            end
            if (digits == 0 || digits > 7)
                ok = 0;
        end
    endtask

    task automatic parse_real(input string s, output real value, output integer ok);
        integer i, negative, digits;
        real scale;
        begin
            value = 0.0;
            i = 0;
            negative = 0;
            digits = 0;
            if (s.len() > 0 && (s[0] == "-" || s[0] == "+")) begin
                negative = (s[0] == "-");
                i = 1;
            end
            while (i < s.len() && s[i] >= "0" && s[i] <= "9") begin
                value = value * 10.0 + (s[i] - "0");
                digits = digits + 1;
                i = i + 1;
            end
            if (i < s.len() && s[i] == ".") begin
                i = i + 1;
                scale = 0.1;
                while (i < s.len() && s[i] >= "0" && s[i] <= "9") begin
                    value = value + scale * (s[i] - "0");
                    scale = scale / 10.0;
                    digits = digits + 1;
                    i = i + 1;
                end
            end
            ok = (digits > 0 && i == s.len());
            if (negative)
                value = -value;
        end
    endtask

    // Exactly `digits` hex digits, most significant first
    task automatic parse_hex_line(input string s, input integer digits, output reg [399:0] value, output integer ok);
        integer i, d;
        begin
            value = 400'd0;
            ok = (s.len() == digits);
            for (i = 0; i < s.len() && ok; i = i + 1) begin
                d = hex_value(s[i]);
                if (d < 0)
                    ok = 0;
                else
                    value = {value[395:0], d[3:0]};
            end
        end
    endtask

    // FRAME HELPERS
    function automatic [9:0] arm_crc(input [145:0] bits);
        integer i;
        reg [9:0] crc;
        reg feedback;
        begin
            crc = 10'h3ff;
            for (i = 0; i < 146; i = i + 1) begin
                feedback = bits[i] ^ crc[9];
                crc = {crc[8:0], 1'b0};
                if (feedback)
                    crc = crc ^ 10'h233;
            end
            arm_crc = crc ^ 10'h3ff;
        end
    endfunction

    function automatic [43:0] vertex_idle(input marker);
        reg [43:0] v;
        begin
            v = 44'd0;
            v[0] = marker;
            v[43] = ~^v[42:0];
            vertex_idle = v;
        end
    endfunction

    function automatic integer vertex_good(input [43:0] a, input [43:0] b);
        vertex_good = (a[0] == 1'b1 && b[0] == 1'b0 && ^a == 1'b1 && ^b == 1'b1);
    endfunction

    function automatic integer stream_index(input integer k);
        if (stream_start == NO_STREAM || k < stream_start)
            stream_index = -1;
        else
            stream_index = k - stream_start;
    endfunction

    function automatic [399:0] stream_line(input integer k);
        integer i;
        begin
            i = stream_index(k);
            if (i >= 0 && i < stream_length)
                stream_line = stimulus[i];
            else
                stream_line = 400'd0;
        end
    endfunction

    function automatic integer in_stream(input integer k);
        integer i;
        begin
            i = stream_index(k);
            in_stream = (i >= 0 && i < stream_length);
        end
    endfunction

    function automatic [155:0] arm_frame(input integer arm, input integer k);
        reg [399:0] line;
        reg [155:0] idle;
        begin
            idle = 156'd0;
            if (!arm_idle_zero)
                idle[155:146] = arm_crc(146'd0);
            line = stream_line(k);
            if (in_stream(k))
                arm_frame = (arm == 0) ? line[155:0] : line[311:156];
            else
                arm_frame = idle;
        end
    endfunction

    // CROSSING CLOCK SCHEDULE
    function automatic real crossing_time(input integer k);
        integer i, j;
        real t;
        begin
            t = FIRST_EDGE + k * XING_PERIOD;
            i = stream_index(k);
            if (i >= 0)
                for (j = 0; j < loss_count; j = j + 1)
                    if (i >= loss_end[j])
                        t = t + loss_shift[j];
            crossing_time = t;
        end
    endfunction

    function automatic integer loss_at(input integer k);
        integer i, j;
        begin
            loss_at = -1;
            i = stream_index(k);
            if (i >= 0)
                for (j = 0; j < loss_count; j = j + 1)
                    if (i >= loss_first[j] && i < loss_end[j])
                        loss_at = j;
        end
    endfunction

    // REPORTING
    function automatic string describe_frame(input [119:0] f);
        integer j;
        reg [27:0] s;
        string text;
        begin
            text = $sformatf("bc0=%0d sync_ok=%0d valid=%0d%0d%0d%0d xing=%0d", f[0], f[1], f[2], f[3], f[4], f[5], f[7:6]);
            for (j = 0; j < 4; j = j + 1) begin
                s = f[8 + 28 * j +: 28];
                text = {text, $sformatf(" | slot%0d score=%02h rap=%02h mass=%02h pair=%0d", j, s[27:20], s[19:14], s[13:6], s[5:0])};
            end
            describe_frame = text;
        end
    endfunction

    function automatic string field_differences(input [119:0] e, input [119:0] g);
        integer j;
        reg [27:0] se, sg;
        string text;
        begin
            text = "";
            if (e[0] !== g[0]) text = {text, " bc0"};
            if (e[1] !== g[1]) text = {text, " sync_ok"};
            for (j = 0; j < 4; j = j + 1)
                if (e[2 + j] !== g[2 + j]) text = {text, $sformatf(" valid%0d", j)};
            if (e[7:6] !== g[7:6]) text = {text, " crossing_bits"};
            for (j = 0; j < 4; j = j + 1) begin
                se = e[8 + 28 * j +: 28];
                sg = g[8 + 28 * j +: 28];
                if (se[5:0] !== sg[5:0]) text = {text, $sformatf(" slot%0d.pair", j)};
                if (se[13:6] !== sg[13:6]) text = {text, $sformatf(" slot%0d.mass_code", j)};
                if (se[19:14] !== sg[19:14]) text = {text, $sformatf(" slot%0d.rap_code", j)};
                if (se[27:20] !== sg[27:20]) text = {text, $sformatf(" slot%0d.score_code", j)};
            end
            field_differences = text;
        end
    endfunction

    function automatic string short_differences(input [119:0] e, input [119:0] g);
        string text;
        integer i, fields;
        begin
            text = field_differences(e, g);
            fields = 0;
            for (i = 0; i < text.len(); i = i + 1)
                if (text[i] == " ")
                    fields = fields + 1;
            if (fields > 4)
                text = $sformatf(" %0d fields", fields);
            short_differences = text;
        end
    endfunction

    task automatic note_problem(input string text);
        begin
            if (first_problem == "")
                first_problem = text;
        end
    endtask

    task automatic write_result(input string text);
        integer fd;
        begin
            if (result_path != "") begin
                fd = $fopen(result_path, "w");
                if (fd != 0) begin
                    $fdisplay(fd, "%s", text);
                    $fclose(fd);
                end
            end
        end
    endtask

    // Stops at once, used for unusable inputs and timeouts
    task automatic fail_now(input string why);
        string text;
        begin
            text = $sformatf("FAIL %s %s", case_name, why);
            $display("%s", text);
            write_result(text);
            finished = 1'b1;
            $fatal(1, "%s", text);
        end
    endtask

    // Each stream line with the frame sampled LATENCY crossings after it
    task automatic write_frames;
        integer fd, line;
        begin
            fd = $fopen(frames_path, "w");
            if (fd == 0)
                fail_now($sformatf("cannot write %s", frames_path));
            $fdisplay(fd, "// written by tb/top/ppt_bench.v");
            for (line = 0; line < crossings; line = line + 1)
                if (pin_frame_valid[line + LATENCY])
                    $fdisplay(fd, "%0d %h", line, pin_frame[line + LATENCY]);
            $fclose(fd);
        end
    endtask

    task automatic finish_test;
        string text;
        integer pass;
        begin
            if (frames_path != "")
                write_frames;
            pass = (frames_compared > 0 && frame_mismatches == 0 && idle_errors == 0 && eye_errors == 0 &&
                    vme_errors == 0 && fourstate_errors == 0 && zero_errors == 0 && readout_errors == 0);
            $display("SUMMARY %s: %0d frames compared, %0d not compared, %0d mismatched (%0d bits), %0d idle frames checked (%0d bad), %0d eye errors, %0d host operations (%0d bad), %0d four-state errors, %0d zero-check errors, %0d clock losses, simulated %.3f us",
                     case_name, frames_compared, frames_skipped, frame_mismatches, bit_errors, idle_checked, idle_errors,
                     eye_errors, vme_ops_done, vme_errors, fourstate_errors, zero_errors, loss_count, $realtime / 1000.0);
            if (events_expected >= 0) begin
                $display("SUMMARY %s: %0d of %0d readout events received, %0d readout errors", case_name,
                         events_received, events_expected, readout_errors);
                report_readout;
            end
            else
                $display("SUMMARY %s: readout not checked", case_name);
            if (idle_accepted > 0)
                $display("SUMMARY %s: %0d frames idle where the idle frame was allowed", case_name, idle_accepted);
            if (output_skew != 0.0) begin
                pass = 0;
                note_problem("output sampling moved by +output_skew_ps");
            end
            if (pass)
                text = $sformatf("PASS %s %0d frames", case_name, frames_compared);
            else if (frames_compared == 0)
                text = $sformatf("FAIL %s no frame compared", case_name);
            else
                text = $sformatf("FAIL %s %0d frames, %0d mismatched, first problem: %s", case_name, frames_compared,
                                 frame_mismatches, first_problem);
            $display("%s", text);
            write_result(text);
            finished = 1'b1;
            if (pass)
                $finish;
            else
                $fatal(1, "%s", text);
        end
    endtask

    // CASE FILES
    task automatic read_case_keys;
        integer fd, line_number, eq, ok, value, pos, l, n, a;
        string line, key, text, token;
        real r;
        begin
            fd = $fopen({case_dir, "/case.txt"}, "r");
            if (fd == 0)
                fail_now({"cannot open ", case_dir, "/case.txt"});
            line_number = 0;
            while ($fgets(line, fd) > 0) begin
                line_number = line_number + 1;
                line = trim(line);
                if (line.len() == 0 || line[0] == "#")
                    continue;
                eq = -1;
                for (pos = 0; pos < line.len() && eq < 0; pos = pos + 1)
                    if (line[pos] == "=")
                        eq = pos;
                if (eq <= 0)
                    fail_now($sformatf("case.txt line %0d is not 'key = value': %s", line_number, line));
                key = trim(line.substr(0, eq - 1));
                if (eq + 1 <= line.len() - 1)
                    text = trim(line.substr(eq + 1, line.len() - 1));
                else
                    text = "";
                ok = 1;
                if (key == "description")
                    description = text;
                else if (key == "crossings") begin
                    parse_int(text, crossings, ok);
                    ok = ok && crossings > 0;
                end else if (key == "preamble")
                    parse_int(text, preamble, ok);
                else if (key == "orbit_length")
                    parse_int(text, orbit_length, ok);
                else if (key == "left_lead_ns")
                    parse_real(text, arm_lead[0], ok);
                else if (key == "right_lead_ns")
                    parse_real(text, arm_lead[1], ok);
                else if (key == "left_drift_ps") begin
                    parse_real(text, r, ok);
                    arm_drift[0] = r / 1000.0;
                end else if (key == "right_drift_ps") begin
                    parse_real(text, r, ok);
                    arm_drift[1] = r / 1000.0;
                end else if (key == "vertex_delay_ns")
                    parse_real(text, vertex_delay, ok);
                else if (key == "left_word_offsets" || key == "right_word_offsets") begin
                    a = (key == "left_word_offsets") ? 0 : 1;
                    pos = 0;
                    n = 0;
                    next_token(text, pos, token);
                    while (token != "" && ok) begin
                        parse_int(token, value, ok);
                        ok = ok && value >= 0 && value < 12 && n < 12;
                        offset_list[a * 12 + n] = value;
                        n = n + 1;
                        next_token(text, pos, token);
                    end
                    ok = ok && n > 0;
                    offset_count[a] = n;
                end else if (key == "events") begin
                    parse_int(text, event_count, ok);
                    ok = ok && event_count >= 0;
                end else if (key == "left_lane_advance" || key == "right_lane_advance") begin
                    pos = 0;
                    n = 0;
                    for (l = 0; l < 13 && ok; l = l + 1) begin
                        next_token(text, pos, token);
                        parse_int(token, value, ok);
                        ok = ok && value >= 0 && value <= 3;
                        lane_advance[(key == "left_lane_advance" ? 0 : 13) + l] = value;
                    end
                    next_token(text, pos, token);
                    ok = ok && token == "";
                end else if (key == "osc_offset_ppm")
                    parse_real(text, osc_ppm, ok);
                else if (key == "slot") begin
                    parse_int(text, slot, ok);
                    ok = ok && slot >= 1 && slot <= 31;
                end else if (key == "clock_losses") begin
                    parse_int(text, clock_losses, ok);
                    ok = ok && clock_losses >= 0 && clock_losses <= MAX_LOSSES;
                end else if (key == "loss_crossings") begin
                    parse_int(text, loss_crossings, ok);
                    ok = ok && loss_crossings >= 6;
                end else if (key == "loss_at") begin
                    parse_int(text, loss_at_key, ok);
                    ok = ok && loss_at_key >= 0;
                end else if (key == "loss_length") begin
                    parse_int(text, loss_length_key, ok);
                    ok = ok && loss_length_key >= 6;
                end else if (key == "relock_crossings") begin
                    parse_int(text, relock_crossings, ok);
                    ok = ok && relock_crossings >= 1;
                end else if (key == "seed")
                    parse_int(text, seed, ok);
                else if (key == "arm_idle") begin
                    ok = (text == "empty" || text == "zero");
                    arm_idle_zero = (text == "zero");
                end else
                    fail_now($sformatf("case.txt line %0d: unknown key '%s'", line_number, key));
                if (!ok)
                    fail_now($sformatf("case.txt line %0d: bad value for %s: '%s'", line_number, key, text));
            end
            $fclose(fd);
            if (crossings <= 0)
                fail_now("case.txt gives no crossings");
        end
    endtask

    task automatic read_hex_file(input string name, input integer digits);
        integer fd, line_number, count, ok;
        string line;
        reg [399:0] value;
        begin
            fd = $fopen({case_dir, "/", name}, "r");
            if (fd == 0)
                fail_now({"cannot open ", case_dir, "/", name});
            line_number = 0;
            count = 0;
            while ($fgets(line, fd) > 0) begin
                line_number = line_number + 1;
                line = trim(line);
                if (line.len() == 0 || (line.len() >= 2 && line[0] == "/" && line[1] == "/"))
                    continue;
                parse_hex_line(line, digits, value, ok);
                if (!ok)
                    fail_now($sformatf("%s line %0d is not %0d hex digits", name, line_number, digits));
                if (count >= crossings)
                    fail_now($sformatf("%s has more than %0d lines", name, crossings));
                if (digits == 100)
                    stimulus[count] = value;
                else if (name == "expected_after.hex")
                    expected_after[count] = value[123:0];
                else
                    expected[count] = value[123:0];
                count = count + 1;
            end
            $fclose(fd);
            if (count != crossings)
                fail_now($sformatf("%s has %0d lines, case.txt says %0d crossings", name, count, crossings));
        end
    endtask

    task automatic read_events;
        integer fd, line_number, count, i, d, ok;
        reg [3:0] high;
        string line;
        begin
            events_expected = -1;
            fd = $fopen({case_dir, "/events.hex"}, "r");
            if (fd == 0) begin
                if (event_count > 0)
                    fail_now({"cannot open ", case_dir, "/events.hex"});
            end else begin
                count = 0;
                line_number = 0;
                while ($fgets(line, fd) > 0) begin
                    line = trim(line);
                    if (line.len() > 0 && !(line.len() >= 2 && line[0] == "/" && line[1] == "/"))
                        count = count + 1;
                end
                $fclose(fd);
                if (event_count >= 0 && count != event_count)
                    fail_now($sformatf("events.hex has %0d events, case.txt says %0d", count, event_count));
                event_data = new[(count > 0 ? count : 1) * EVENT_BYTES];
                event_header = new[(count > 0 ? count : 1) * HEADER_BYTES];
                event_commit = new[count > 0 ? count : 1];
                event_kind = new[(count > 0 ? count : 1) * EVENT_BYTES];
                fd = $fopen({case_dir, "/events.hex"}, "r");
                count = 0;
                while ($fgets(line, fd) > 0) begin
                    line_number = line_number + 1;
                    line = trim(line);
                    if (line.len() == 0 || (line.len() >= 2 && line[0] == "/" && line[1] == "/"))
                        continue;
                    ok = (line.len() == 2 * EVENT_BYTES);
                    // "xx" marks a byte that is not compared, "zz" a byte of the commit crossing, which is checked
                    // after the stream against the COMMIT_CROSSING reads
                    for (i = 0; i < line.len() && ok; i = i + 2) begin
                        event_data[EVENT_BYTES * count + i / 2] = 8'h00;
                        event_kind[EVENT_BYTES * count + i / 2] = 2'd0;
                        if (line[i] == "x" && line[i + 1] == "x")
                            event_kind[EVENT_BYTES * count + i / 2] = 2'd1;
                        else if (line[i] == "z" && line[i + 1] == "z") begin
                            event_kind[EVENT_BYTES * count + i / 2] = 2'd2;
                            commit_events = commit_events + (i == 20);
                            commit_check = 1'b1;
                        end else if (hex_value(line[i]) < 0 || hex_value(line[i + 1]) < 0)
                            ok = 0;
                        else begin
                            d = hex_value(line[i]);
                            high = d[3:0];
                            d = hex_value(line[i + 1]);
                            event_data[EVENT_BYTES * count + i / 2] = {high, d[3:0]};
                        end
                    end
                    if (!ok)
                        fail_now($sformatf("events.hex line %0d is not %0d hex digits", line_number, 2 * EVENT_BYTES));
                    count = count + 1;
                end
                $fclose(fd);
                events_expected = count;
            end
        end
    endtask

    // Optional headers.hex: the Ethernet, IPv4 and UDP header of a datagram under the readout settings of
    // each run command, the one before the stream first
    task automatic read_headers;
        integer fd, line_number, ok, b;
        string line;
        reg [399:0] value;
        begin
            fd = $fopen({case_dir, "/headers.hex"}, "r");
            if (fd != 0) begin
                header_lines = 0;
                header_data = new[8 * HEADER_BYTES];
                line_number = 0;
                while ($fgets(line, fd) > 0) begin
                    line_number = line_number + 1;
                    line = trim(line);
                    if (line.len() == 0 || (line.len() >= 2 && line[0] == "/" && line[1] == "/"))
                        continue;
                    parse_hex_line(line, 2 * HEADER_BYTES, value, ok);
                    if (!ok || header_lines >= 8)
                        fail_now($sformatf("headers.hex line %0d is not %0d hex digits, or one line too many", line_number,
                                           2 * HEADER_BYTES));
                    for (b = 0; b < HEADER_BYTES; b = b + 1)
                        header_data[HEADER_BYTES * header_lines + b] = value[8 * (HEADER_BYTES - 1 - b) +: 8];
                    header_lines = header_lines + 1;
                end
                $fclose(fd);
                if (header_lines == 0)
                    fail_now("headers.hex holds no header");
            end
        end
    endtask

    // Every datagram header must be that of the readout settings of the run command whose commit crossing
    // its event carries, or of the settings before the stream when no commit is checked.
    task automatic check_headers;
        integer e, k, b, set, differences, first;
        begin
            for (e = 0; e < events_received; e = e + 1) begin
                set = 0;
                if (commit_check)
                    set = (event_run.size() > e) ? event_run[e] : -1;
                differences = 0;
                first = -1;
                if (set >= 0 && set < header_lines)
                    for (b = 0; b < HEADER_BYTES; b = b + 1)
                        if (event_header[HEADER_BYTES * e + b] !== header_data[HEADER_BYTES * set + b]) begin
                            differences = differences + 1;
                            if (first < 0)
                                first = b;
                        end
                if (set < 0 || set >= header_lines || differences > 0) begin
                    readout_errors = readout_errors + 1;
                    if (set < 0 || set >= header_lines)
                        $display("ERROR datagram %0d carries commit crossing %0d, which names no header of headers.hex", e,
                                 event_commit[e]);
                    else
                        $display("ERROR datagram %0d header differs from that of settings %0d in %0d bytes, first at byte %0d (expected %02h, got %02h)",
                                 e, set, differences, first, header_data[HEADER_BYTES * set + first],
                                 event_header[HEADER_BYTES * e + first]);
                    note_problem($sformatf("readout: datagram %0d header", e));
                end else if (verbose)
                    $display("HEADER datagram %0d matches settings %0d", e, set);
            end
            $display("HEADERS %0d datagram headers checked against %0d settings", events_received, header_lines);
        end
    endtask

    // The reset sweeps must have met their window at least once
    task automatic check_sweeps;
        integer i, cut_reads, core_reads, lock_reads;
        begin
            cut_reads = 0;
            core_reads = 0;
            lock_reads = 0;
            for (i = 0; i < op_count; i = i + 1) begin
                cut_reads = cut_reads + (op_code[i] == "Q");
                core_reads = core_reads + (op_code[i] == "K");
                lock_reads = lock_reads + (op_code[i] == "C");
            end
            if (cut_reads > 0)
                $display("SWEEP %0d table reads with SYSRESET: %0d answered, %0d refused, %0d without response", cut_reads,
                         reads_answered, reads_refused, reads_cut);
            if (core_reads > 0)
                $display("SWEEP %0d table reads after a core reset command: %0d answered, %0d refused", core_reads,
                         core_reads_answered, core_reads_refused);
            if (lock_reads > 0)
                $display("SWEEP %0d table reads with a PLL C lock loss: %0d answered, %0d refused", lock_reads,
                         lock_reads_answered, lock_reads_refused);
            if (cut_reads > 0 && (reads_cut + reads_refused == 0 || reads_answered == 0)) begin
                vme_errors = vme_errors + 1;
                note_problem("the SYSRESET delays did not sweep a table read");
            end
            if (core_reads > 0 && core_reads_refused == 0) begin
                vme_errors = vme_errors + 1;
                note_problem("no table read met the core reset");
            end
            if (lock_reads > 0 && (lock_reads_refused == 0 || lock_reads_answered == 0)) begin
                vme_errors = vme_errors + 1;
                note_problem("the PLL C lock losses did not sweep a table read");
            end
        end
    endtask

    task automatic read_setup;
        integer fd, line_number, pos, ok, at, offset, data, code, i, j, t, delay, offset2, data2, hold;
        string line, token;
        begin
            fd = $fopen({case_dir, "/setup.txt"}, "r");
            if (fd == 0)
                fail_now({"cannot open ", case_dir, "/setup.txt"});
            line_number = 0;
            op_count = 0;
            stream_op_weight = 0;
            while ($fgets(line, fd) > 0) begin
                line_number = line_number + 1;
                line = trim(line);
                if (line.len() == 0 || line[0] == "#")
                    continue;
                pos = 0;
                next_token(line, pos, token);
                at = -1;
                if (token[0] == "@") begin
                    parse_int(token.substr(1, token.len() - 1), at, ok);
                    if (!ok || at < 0)
                        fail_now($sformatf("setup.txt line %0d: bad crossing '%s'", line_number, token));
                    next_token(line, pos, token);
                end
                if (token == "W" || token == "R" || token == "E" || token == "X" || token == "U" || token == "B" ||
                    token == "S" || token == "Y" || token == "F" || token == "P" || token == "Q" || token == "K" ||
                    token == "L" || token == "V" || token == "C")
                    code = token[0];
                else
                    fail_now($sformatf("setup.txt line %0d: unknown operation '%s'", line_number, token));
                offset = 0;
                data = 0;
                delay = 0;
                offset2 = 0;
                data2 = 0;
                hold = 0;
                if (code == "P") begin
                    // PLL H lock held low for the given ns
                    next_token(line, pos, token);
                    parse_int(token, data, ok);
                    if (!ok || data < 1000 || data > 1000000)
                        fail_now($sformatf("setup.txt line %0d: lock loss of '%s' ns, 1000 to 1000000 allowed", line_number, token));
                end else if (code == "L") begin
                    // late toggle (0 arm, 1 stop) and extra core cycles both are held (0 to 2)
                    next_token(line, pos, token);
                    parse_int(token, data, ok);
                    if (ok) begin
                        next_token(line, pos, token);
                        parse_int(token, t, ok);
                    end
                    if (!ok || data < 0 || data > 1 || t < 0 || t > 2)
                        fail_now($sformatf("setup.txt line %0d: 'L toggle cycles' expected", line_number));
                    data = data + 4 * t;
                end else if (code == "V") begin
                    // playback command, then the lowest and highest count PLAYBACK_STATUS may show after it
                    next_token(line, pos, token);
                    parse_hex(token, data, ok);
                    if (ok) begin
                        next_token(line, pos, token);
                        parse_int(token, delay, ok);
                    end
                    if (ok) begin
                        next_token(line, pos, token);
                        parse_int(token, offset2, ok);
                    end
                    if (!ok || data < 0 || data > 32'hffff || delay < 0 || offset2 < delay || offset2 > 4095)
                        fail_now($sformatf("setup.txt line %0d: 'V command lowest highest' expected", line_number));
                end else if (code == "Q" || code == "K" || code == "C") begin
                    // table read and its word, ns after its strobes (Q, C) or after the core reset (K), another read
                    next_token(line, pos, token);
                    parse_hex(token, offset, ok);
                    if (ok) begin
                        next_token(line, pos, token);
                        parse_hex(token, data, ok);
                    end
                    if (ok) begin
                        next_token(line, pos, token);
                        parse_int(token, delay, ok);
                    end
                    if (ok) begin
                        next_token(line, pos, token);
                        parse_hex(token, offset2, ok);
                    end
                    if (ok) begin
                        next_token(line, pos, token);
                        parse_hex(token, data2, ok);
                    end
                    if (!ok || offset[0] || offset2[0] || offset > 32'h7ffff || offset2 > 32'h7ffff || data > 32'hffff ||
                        data2 > 32'hffff || delay < 0 || delay > 100000)
                        fail_now($sformatf("setup.txt line %0d: '%s offset data ns offset data' expected", line_number, token));
                    hold = 1500;
                    next_token(line, pos, token);
                    if (code == "Q" && token != "") begin
                        // SYSRESET hold, 1500 ns unless given
                        parse_int(token, hold, ok);
                        if (!ok || hold < 50 || hold > 100000)
                            fail_now($sformatf("setup.txt line %0d: SYSRESET of '%s' ns, 50 to 100000 allowed", line_number, token));
                    end else if (token != "")
                        fail_now($sformatf("setup.txt line %0d: unexpected '%s'", line_number, token));
                end else if (code == "S") begin
                    // host reset held for the given ns, long enough for one unanswered access
                    next_token(line, pos, token);
                    parse_int(token, data, ok);
                    if (!ok || data < 5500 || data > 1000000)
                        fail_now($sformatf("setup.txt line %0d: host reset of '%s' ns, 5500 to 1000000 allowed", line_number, token));
                end else if (code == "Y") begin
                    // spy check: entries, SPY_POST, trigger (0 command, 1 accept)
                    next_token(line, pos, token);
                    parse_int(token, offset, ok);
                    if (!ok || offset < 1 || offset > 128)
                        fail_now($sformatf("setup.txt line %0d: bad spy entry count '%s'", line_number, token));
                    next_token(line, pos, token);
                    parse_int(token, data, ok);
                    if (!ok || data < 0 || data > 127)
                        fail_now($sformatf("setup.txt line %0d: bad SPY_POST '%s'", line_number, token));
                    next_token(line, pos, token);
                    parse_int(token, t, ok);
                    if (!ok || t < 0 || t > 1)
                        fail_now($sformatf("setup.txt line %0d: bad spy trigger '%s'", line_number, token));
                    data = data + 256 * t;
                end else begin
                    next_token(line, pos, token);
                    parse_hex(token, offset, ok);
                    if (!ok || offset < 0 || offset > 32'h7ffff || offset[0])
                        fail_now($sformatf("setup.txt line %0d: bad offset '%s'", line_number, token));
                    if (code != "X" && code != "B") begin
                        next_token(line, pos, token);
                        // a read of "zzzz" expects the COMMIT_CROSSING value read after the last run command
                        if (code == "R" && token == "zzzz")
                            data = -1;
                        else begin
                            parse_hex(token, data, ok);
                            if (!ok || data < 0 || data > 32'hffff)
                                fail_now($sformatf("setup.txt line %0d: bad data '%s'", line_number, token));
                        end
                    end
                end
                next_token(line, pos, token);
                if (token != "")
                    fail_now($sformatf("setup.txt line %0d: unexpected '%s'", line_number, token));
                if (op_count >= MAX_OPS)
                    fail_now("setup.txt has too many lines");
                if (at >= 0)
                    stream_op_weight = stream_op_weight + (code == "Y" ? 50 * offset + 300 :
                                                           (code == "U" || code == "B" || code == "K" || code == "C") ? 100 :
                                                           (code == "Q" || code == "V") ? 10 : 1);
                op_delay[op_count] = delay;
                op_offset2[op_count] = offset2;
                op_data2[op_count] = data2;
                op_hold[op_count] = hold;
                op_code[op_count] = code;
                op_offset[op_count] = offset;
                op_data[op_count] = data;
                op_at[op_count] = at;
                op_line[op_count] = line_number;
                op_count = op_count + 1;
            end
            $fclose(fd);

            // stream operations in crossing order, file order among equals
            stream_op_count = 0;
            for (i = 0; i < op_count; i = i + 1)
                if (op_at[i] >= 0) begin
                    j = stream_op_count;
                    while (j > 0 && op_at[stream_op_order[j - 1]] > op_at[i]) begin
                        stream_op_order[j] = stream_op_order[j - 1];
                        j = j - 1;
                    end
                    stream_op_order[j] = i;
                    stream_op_count = stream_op_count + 1;
                end
            t = -1;
            for (i = 0; i < op_count; i = i + 1)
                if (op_at[i] < 0)
                    t = i;
            if (t < 0)
                fail_now("setup.txt has no configure-mode line (the run command)");
            if (!(op_code[t] == "W" && op_offset[t] == 32'h006 && op_data[t][1]))
                $display("NOTE setup.txt line %0d, the last configure-mode line, is not a run command", op_line[t]);
        end
    endtask

    task automatic check_case;
        integer i, first, a;
        reg [399:0] line;
        reg [123:0] entry;
        real low, high;
        begin
            first = -1;
            for (i = 0; i < stream_length && first < 0; i = i + 1) begin
                line = stimulus[i];
                if (vertex_good(line[355:312], line[399:356]) && line[313])
                    first = i;
            end
            if (preamble >= 0 && preamble < stream_length && first != preamble)
                fail_now($sformatf("first vertex BC0 of stimulus.hex is at crossing %0d, case.txt says preamble %0d", first, preamble));
            for (i = 0; i < crossings; i = i + 1) begin
                entry = expected[i];
                if (entry[123:122] != 2'd0)
                    fail_now($sformatf("expected.hex line for crossing %0d has unknown flag bits %h", i, entry[123:120]));
            end
            if (vertex_delay <= -XING_PERIOD / 2.0 || vertex_delay >= XING_PERIOD / 2.0)
                fail_now($sformatf("vertex_delay_ns %.3f is outside one half crossing", vertex_delay));
            phase_room = (clock_losses > 0) ? XING_PERIOD / 2.0 : 0.0;
            low = WINDOW_MARGIN + phase_room;
            high = 2.0 * XING_PERIOD - WINDOW_MARGIN - phase_room;
            for (a = 0; a < 2; a = a + 1) begin
                if (arm_lead[a] < low || arm_lead[a] > high) begin
                    if (clock_losses > 0) begin
                        $display("NOTE arm %0d phase %.3f ns moved into %.3f .. %.3f ns for the clock losses",
                                 a, arm_lead[a], low, high);
                        arm_lead[a] = (arm_lead[a] < low) ? low : high;
                    end else
                        fail_now($sformatf("arm %0d phase %.3f ns is outside the on-time window %.3f .. %.3f ns",
                                           a, arm_lead[a], low, high));
                end
                if (arm_drift[a] > XING_PERIOD / 100.0 || arm_drift[a] < -XING_PERIOD / 100.0)
                    fail_now("arm drift above 1% of a crossing per crossing is not slow");
            end
        end
    endtask

    // CLOCK LOSS PLAN
    task automatic plan_losses;
        integer j, i, a, length, resync, position, first;
        reg [399:0] line;
        real unit, phase, new_phase;
        begin
            loss_count = 0;
            if (clock_losses > 0) begin
                first = -1;
                for (i = 0; i < stream_length && first < 0; i = i + 1) begin
                    line = stimulus[i];
                    if (vertex_good(line[355:312], line[399:356]) && line[313])
                        first = i;
                end
                if (first < 0)
                    fail_now("clock losses need vertex BC0s in the stimulus");
                position = first + 40;
                phase = 0.0;
                for (j = 0; j < clock_losses; j = j + 1) begin
                    random_range(0, 31, a);
                    a = a + position;
                    random_range(6, loss_crossings, length);
                    if (loss_at_key >= 0) begin
                        a = loss_at_key;
                        length = loss_length_key;
                    end
                    resync = -1;
                    for (i = a + length + relock_crossings; i < stream_length && resync < 0; i = i + 1) begin
                        line = stimulus[i];
                        if (vertex_good(line[355:312], line[399:356]) && line[313])
                            resync = i;
                    end
                    if (resync < 0 || resync + 24 >= stream_length)
                        fail_now($sformatf("case too short for %0d clock losses (loss %0d at crossing %0d finds no BC0 to resynchronize on)",
                                           clock_losses, j, a));
                    random_unit(unit);
                    new_phase = (2.0 * unit - 1.0) * phase_room;
                    loss_first[j] = a;
                    loss_end[j] = a + length;
                    loss_shift[j] = new_phase - phase;
                    random_unit(unit);
                    loss_high[j] = (unit < 0.5);
                    phase = new_phase;
                    for (i = a - LATENCY - 1; i < resync; i = i + 1)
                        bench_dont_care[i] = 1'b1;
                    $display("PLAN clock loss %0d: stream crossings %0d to %0d swallowed, phase step %.3f ns, stuck %0d, compared again from line %0d",
                             j, a, a + length - 1, loss_shift[j], loss_high[j], resync);
                    loss_count = j + 1;
                    position = resync + 24;
                end
            end
        end
    endtask

    // HOST OPERATIONS
    function automatic string response_name(input [1:0] r);
        case (r)
            RESP_DTACK: response_name = "DTACK";
            RESP_BERR:  response_name = "BERR";
            RESP_NONE:  response_name = "no response";
            default:    response_name = "DTACK and BERR";
        endcase
    endfunction

    function automatic string op_name(input integer code);
        case (code)
            "W":     op_name = "W";
            "R":     op_name = "R";
            "E":     op_name = "E";
            "U":     op_name = "U";
            "B":     op_name = "B";
            "S":     op_name = "S";
            "P":     op_name = "P";
            "F":     op_name = "F";
            "Q":     op_name = "Q";
            "K":     op_name = "K";
            "C":     op_name = "C";
            "L":     op_name = "L";
            "V":     op_name = "V";
            default: op_name = "X";
        endcase
    endfunction

    // One D16 cycle; fault counts the protocol errors the bus model reported
    task automatic host_access(input integer offset, input write, input integer data,
                               output [1:0] response, output [15:0] read_data, output integer fault);
        reg [23:0] address;
        integer errors_before;
        begin
            address = {slot[4:0], offset[18:0]};
            errors_before = host.errors;
            host.vme_cycle(address, 6'h39, write, data[15:0], 2'b11, 1'b1, 1'b1, read_data, response);
            fault = host.errors - errors_before;
`ifdef VERILATOR
            // The bus model's released-bus test compares with Z, which a two-state simulator always fails
            fault = 0;
`endif
        end
    endtask

    task automatic host_op(input integer index);
        integer code, fault;
        reg [1:0] response, want;
        reg [15:0] read_data;
        reg [31:0] offset_bits, data_bits;
        string where;
        begin
            code = op_code[index];
            offset_bits = op_offset[index];
            data_bits = op_data[index];
            where = $sformatf("setup.txt line %0d (%s %05h", op_line[index], op_name(code), offset_bits[19:0]);
            if (code == "R" && op_data[index] < 0)
                where = {where, " zzzz"};
            else if (code != "X" && code != "B")
                where = {where, $sformatf(" %04h", data_bits[15:0])};
            where = {where, ")"};
            if (op_at[index] >= 0)
                where = {where, $sformatf(" at stream crossing %0d", edge_stream)};

            if (code == "S")
                host_reset_op(index);
            else if (code == "P")
                lock_loss_op(index);
            else if (code == "F")
                first_access_op(index, where);
            else if (code == "Q")
                reset_read_op(index, where);
            else if (code == "K")
                core_reset_read_op(index, where);
            else if (code == "C")
                lock_read_op(index, where);
            else if (code == "L")
                late_toggle_op(index);
            else if (code == "V")
                playback_command_op(index, where);
            else if (code == "U" || code == "B")
                poll_op(index, where);
            else if (code == "Y")
                spy_check_op(index);
            else begin
                if (code == "W" && offset_bits == 32'h006 && data_bits[0] && op_at[index] >= 0)
                    configure_start = edge_stream;
                if (code == "W" && offset_bits == 32'h006 && data_bits[1] && !data_bits[0] && op_at[index] >= 0)
                    run_start = edge_stream;
                if (code == "W" && offset_bits == 32'h006 && data_bits[9])
                    spy_arm_stream = edge_stream;
                host_access(op_offset[index], code == "W" || code == "E", op_data[index], response, read_data, fault);
                vme_ops_done = vme_ops_done + 1;
                want = (code == "W" || code == "R") ? RESP_DTACK : RESP_BERR;
                if (response != want) begin
                    vme_errors = vme_errors + 1;
                    $display("ERROR %s: %s expected, %s seen at %.3f us", where, response_name(want), response_name(response),
                             $realtime / 1000.0);
                    note_problem({where, ": wrong host response"});
                end else if (code == "R" && op_data[index] < 0 && commit_value < 0) begin
                    vme_errors = vme_errors + 1;
                    $display("ERROR %s: no COMMIT_CROSSING read after a run command to compare with", where);
                    note_problem({where, ": no commit crossing to compare with"});
                end else if (code == "R" && op_data[index] < 0 && read_data !== commit_value[15:0]) begin
                    vme_errors = vme_errors + 1;
                    $display("ERROR %s: read %04h, COMMIT_CROSSING read %04h after the run command", where, read_data,
                             commit_value[15:0]);
                    note_problem({where, ": commit crossing changed"});
                end else if (code == "R" && op_data[index] >= 0 && read_data !== op_data[index][15:0]) begin
                    vme_errors = vme_errors + 1;
                    $display("ERROR %s: read %04h", where, read_data);
                    note_problem({where, ": wrong read data"});
                end else if (code == "R" && op_data[index] < 0)
                    $display("COMMIT_CROSSING %0d read again at stream crossing %0d", read_data, edge_stream);
                if (fault != 0) begin
                    vme_errors = vme_errors + 1;
                    $display("ERROR %s: bus protocol fault, see the FAIL vme line above", where);
                    note_problem({where, ": bus protocol fault"});
                end
                if (verbose)
                    $display("HOST %s: %s, data %04h", where, response_name(response), read_data);
                if (code == "W" && offset_bits == 32'h006 && data_bits[0] && op_at[index] >= 0)
                    configure_end = edge_stream;
                if (code == "W" && offset_bits == 32'h006 && data_bits[1] && !data_bits[0] && response == RESP_DTACK) begin
                    if (op_at[index] >= 0)
                        run_end = edge_stream;
                    if (commit_check)
                        read_commit;
                end
            end
        end
    endtask

    // COMMIT_CROSSING is read 1 us after the run command, well after the capture it reports
    task automatic read_commit;
        integer fault;
        reg [1:0] response;
        reg [15:0] value;
        begin
            #(1000.0);
            host_access(32'h008, 1'b0, 0, response, value, fault);
            vme_ops_done = vme_ops_done + 1;
            if (response != RESP_DTACK) begin
                vme_errors = vme_errors + 1;
                $display("ERROR COMMIT_CROSSING read answered with %s", response_name(response));
                note_problem("COMMIT_CROSSING not readable");
            end else begin
                commit_value = value;
                commit_reads = commit_reads + 1;
                commit_history.push_back(value);
                commit_history_start.push_back(edge_stream < 0 ? -1 : run_start);
                commit_history_end.push_back(edge_stream < 0 ? -1 : run_end);
                $display("COMMIT_CROSSING %0d after the run command of stream crossing %0d (read at stream crossing %0d)",
                         value, run_start, edge_stream);
            end
        end
    endtask

    // Host reset held for op_data ns. One access is made while it is held and must see neither DTACK nor
    // BERR, and both lines are watched for the whole hold.
    task automatic host_reset_op(input integer index);
        integer fault;
        reg [1:0] response;
        reg [15:0] value;
        real release_at;
        begin
            release_at = $realtime + op_data[index];
            $display("HOST RESET from %.3f us to %.3f us (stream crossing %0d)", $realtime / 1000.0, release_at / 1000.0,
                     edge_stream);
            host.vme_sysreset_n = 1'b0;
            host_reset_watch = 1'b1;
            #(200.0);
            host_access(32'h000, 1'b0, 0, response, value, fault);
            vme_ops_done = vme_ops_done + 1;
            if (response != RESP_NONE) begin
                vme_errors = vme_errors + 1;
                $display("ERROR setup.txt line %0d: ID read during the host reset answered with %s", op_line[index],
                         response_name(response));
                note_problem("access answered during the host reset");
            end
            wait_until(release_at);
            host_reset_watch = 1'b0;
            host.vme_sysreset_n = 1'b1;
            $display("HOST RESET released at stream crossing %0d", edge_stream);
        end
    endtask

    // HIERARCHY HOOKS
    // Only the cases that watch or force signals inside the design are built with PPT_HOOKS, so that a
    // renamed signal never stops the other cases from building. Each name can be given on the command line.
    // The PLL H lock is reached only with PPT_PLL_H_HOOK as well, which the PLL H case alone needs.
`ifdef PPT_HOOKS
`ifdef PPT_PLL_H_HOOK
`ifndef PPT_PLL_H_LOCK
`define PPT_PLL_H_LOCK tb_ppt_top.dut.clocks.pll_h.LOCK
`endif
`endif
`ifndef PPT_HOST_CLOCK
`define PPT_HOST_CLOCK tb_ppt_top.dut.core.host.clk
`endif
`ifndef PPT_HOST_RESET
`define PPT_HOST_RESET tb_ppt_top.dut.core.host.host_reset
`endif
`ifndef PPT_PLL_C_LOCK
`define PPT_PLL_C_LOCK tb_ppt_top.dut.clocks.pll_c.LOCK
`endif
`ifndef PPT_PLAYBACK_CLOCK
`define PPT_PLAYBACK_CLOCK tb_ppt_top.dut.core.playback.playback.clk
`endif
`ifndef PPT_PLAYBACK_SYNC_A
`define PPT_PLAYBACK_SYNC_A tb_ppt_top.dut.core.playback.playback.command_sync.copy_a.chain
`endif
`ifndef PPT_PLAYBACK_SYNC_B
`define PPT_PLAYBACK_SYNC_B tb_ppt_top.dut.core.playback.playback.command_sync.copy_b.chain
`endif
`ifndef PPT_PLAYBACK_SYNC_C
`define PPT_PLAYBACK_SYNC_C tb_ppt_top.dut.core.playback.playback.command_sync.copy_c.chain
`endif
`ifndef PPT_PLAYBACK_FIRST_BITS
`define PPT_PLAYBACK_FIRST_BITS 3
`endif
`ifndef PPT_PLAYBACK_ARM_MASK
`define PPT_PLAYBACK_ARM_MASK 3'b001
`endif
`ifndef PPT_PLAYBACK_STOP_MASK
`define PPT_PLAYBACK_STOP_MASK 3'b010
`endif

    wire [2:0] hook_host_reset = `PPT_HOST_RESET;
    wire       hook_host_clock = `PPT_HOST_CLOCK;

    always @(hook_host_reset)
        if (hook_host_reset !== 3'b000)
            host_reset_seen = host_reset_seen + 1;
`endif

    // PLL H lock held low for op_data ns, watched like a host reset
    task automatic lock_loss_op(input integer index);
        integer fault;
        reg [1:0] response;
        reg [15:0] value;
        real release_at;
        begin
`ifdef PPT_PLL_H_LOCK
            release_at = $realtime + op_data[index];
            $display("PLL H LOCK LOSS from %.3f us to %.3f us (stream crossing %0d)", $realtime / 1000.0,
                     release_at / 1000.0, edge_stream);
            force `PPT_PLL_H_LOCK = 1'b0;
            #(200.0);
            host_reset_watch = 1'b1;
            host_access(32'h000, 1'b0, 0, response, value, fault);
            vme_ops_done = vme_ops_done + 1;
            if (response != RESP_NONE) begin
                vme_errors = vme_errors + 1;
                $display("ERROR setup.txt line %0d: ID read during the PLL H lock loss answered with %s", op_line[index],
                         response_name(response));
                note_problem("access answered during the PLL H lock loss");
            end
            wait_until(release_at);
            host_reset_watch = 1'b0;
            release `PPT_PLL_H_LOCK;
            $display("PLL H LOCK released at stream crossing %0d", edge_stream);
`else
            vme_errors = vme_errors + 1;
            $display("ERROR setup.txt line %0d: no PLL H lock to force, build with +define+PPT_PLL_H_HOOK",
                     op_line[index]);
            note_problem("PLL H lock loss not run: no hook");
`endif
        end
    endtask

    // The read starts just after the first host clock edge that finds every reset copy released, so its
    // strobes reach the first synchronizer stage in the first host cycle after the reset.
    task automatic first_access_op(input integer index, input string where);
        integer fault, edges, was_held;
        reg [1:0] response;
        reg [15:0] value;
        begin
`ifdef PPT_HOOKS
            was_held = (hook_host_reset !== 3'b000);
            edges = 0;
            while (hook_host_reset !== 3'b000 && edges < 100000) begin
                @(posedge hook_host_clock);
                #0.1;
                edges = edges + 1;
            end
            if (!was_held || host_reset_seen == 0) begin
                vme_errors = vme_errors + 1;
                $display("ERROR %s: the host reset had ended before the access (%0d reset edges seen)", where,
                         host_reset_seen);
                note_problem({where, ": not the first cycle after a host reset"});
            end else begin
                host.address_setup = 1.0;
                host.strobe_delay = 1.0;
                host.data_setup = 1.0;
                host_access(op_offset[index], 1'b0, 0, response, value, fault);
                host.address_setup = 40.0;
                host.strobe_delay = 10.0;
                host.data_setup = 30.0;
                vme_ops_done = vme_ops_done + 1;
                $display("FIRST ACCESS %s: strobes 2 ns after the host clock edge that ended the reset, %s, data %04h",
                         where, response_name(response), value);
                if (response != RESP_DTACK || value !== op_data[index][15:0]) begin
                    vme_errors = vme_errors + 1;
                    $display("ERROR %s: first access after the host reset answered with %s, data %04h", where,
                             response_name(response), value);
                    note_problem({where, ": first access after the host reset"});
                end
            end
            host_reset_seen = 0;
`else
            vme_errors = vme_errors + 1;
            $display("ERROR %s: the host reset is not visible, build with +define+PPT_HOOKS", where);
            note_problem({where, ": no host reset hook"});
`endif
        end
    endtask

    // Table read A with SYSRESET asserted op_delay ns after its data strobes and held op_hold ns. The read may
    // be answered with word A or end with BERR or no response, and read B, made 500 ns after the reset, must
    // return word B. A short hold ends the reset before the core has answered read A.
    task automatic reset_read_op(input integer index, input string where);
        integer fault;
        reg [1:0] response;
        reg [15:0] value;
        real asserted_at;
        begin
            asserted_at = -1.0;
            fork
                host_access(op_offset[index], 1'b0, 0, response, value, fault);
                begin
                    @(negedge vme_ds0_n);
                    #(op_delay[index]);
                    asserted_at = $realtime;
                    host.abort = 1'b1;
                    host.vme_sysreset_n = 1'b0;
                end
            join
            vme_ops_done = vme_ops_done + 1;
            if (op_hold[index] > 150) begin
                wait_until(asserted_at + 150.0);
                host_reset_watch = 1'b1;
            end
            wait_until(asserted_at + op_hold[index]);
            host_reset_watch = 1'b0;
            host.vme_sysreset_n = 1'b1;
            host.abort = 1'b0;
            $display("RESET READ %s: SYSRESET %0d ns after the strobes for %0d ns, read %s, data %04h", where,
                     op_delay[index], op_hold[index], response_name(response), value);
            if (response == RESP_NONE)
                reads_cut = reads_cut + 1;
            else if (response == RESP_BERR)
                reads_refused = reads_refused + 1;
            else if (response == RESP_DTACK && value === op_data[index][15:0])
                reads_answered = reads_answered + 1;
            else begin
                vme_errors = vme_errors + 1;
                $display("ERROR %s: read cut by SYSRESET answered with %s, data %04h", where, response_name(response), value);
                note_problem({where, ": read cut by SYSRESET"});
            end

            #(500.0);
            host_access(op_offset2[index], 1'b0, 0, response, value, fault);
            vme_ops_done = vme_ops_done + 1;
            if (response != RESP_DTACK || value !== op_data2[index][15:0]) begin
                vme_errors = vme_errors + 1;
                $display("ERROR %s: read of %05h after the reset answered with %s, data %04h, word %04h expected", where,
                         op_offset2[index], response_name(response), value, op_data2[index][15:0]);
                note_problem({where, ": read after a read cut by SYSRESET"});
            end
        end
    endtask

    // COMMAND core reset, table read A op_delay ns after it, which must return word A or end with BERR,
    // then read B until it is served, which must return word B
    task automatic core_reset_read_op(input integer index, input string where);
        integer fault, tries;
        reg [1:0] response;
        reg [15:0] value;
        begin
            host_access(32'h006, 1'b1, 32'h0004, response, value, fault);
            vme_ops_done = vme_ops_done + 1;
            if (response != RESP_DTACK) begin
                vme_errors = vme_errors + 1;
                $display("ERROR %s: core reset command answered with %s", where, response_name(response));
                note_problem({where, ": core reset command refused"});
            end
            #(op_delay[index]);
            host_access(op_offset[index], 1'b0, 0, response, value, fault);
            vme_ops_done = vme_ops_done + 1;
            $display("CORE RESET READ %s: read %0d ns after the command, %s, data %04h", where, op_delay[index],
                     response_name(response), value);
            if (response == RESP_BERR)
                core_reads_refused = core_reads_refused + 1;
            else if (response == RESP_DTACK && value === op_data[index][15:0])
                core_reads_answered = core_reads_answered + 1;
            else begin
                vme_errors = vme_errors + 1;
                $display("ERROR %s: read during the core reset answered with %s, data %04h", where,
                         response_name(response), value);
                note_problem({where, ": read during a core reset"});
            end

            tries = 0;
            response = RESP_BERR;
            while (response == RESP_BERR && tries < 2000) begin
                host_access(op_offset2[index], 1'b0, 0, response, value, fault);
                vme_ops_done = vme_ops_done + 1;
                tries = tries + 1;
            end
            if (response != RESP_DTACK || value !== op_data2[index][15:0]) begin
                vme_errors = vme_errors + 1;
                $display("ERROR %s: read of %05h after the core reset answered with %s after %0d tries, data %04h, word %04h expected",
                         where, op_offset2[index], response_name(response), tries, value, op_data2[index][15:0]);
                note_problem({where, ": read after a core reset"});
            end
        end
    endtask

    // Table read A with PLL C lock held low for 200 ns from op_delay ns after its data strobes, which resets
    // the core while the request is on its way. The read must return word A or end with BERR, and read B is
    // repeated until it is served and must return word B.
    task automatic lock_read_op(input integer index, input string where);
        integer fault, tries;
        reg [1:0] response;
        reg [15:0] value;
        begin
`ifdef PPT_HOOKS
            fork
                host_access(op_offset[index], 1'b0, 0, response, value, fault);
                begin
                    @(negedge vme_ds0_n);
                    #(op_delay[index]);
                    force `PPT_PLL_C_LOCK = 1'b0;
                    #(200.0);
                    release `PPT_PLL_C_LOCK;
                end
            join
            vme_ops_done = vme_ops_done + 1;
            $display("LOCK READ %s: PLL C lock lost %0d ns after the strobes, read %s, data %04h", where, op_delay[index],
                     response_name(response), value);
            if (response == RESP_BERR)
                lock_reads_refused = lock_reads_refused + 1;
            else if (response == RESP_DTACK && value === op_data[index][15:0])
                lock_reads_answered = lock_reads_answered + 1;
            else begin
                vme_errors = vme_errors + 1;
                $display("ERROR %s: read during the PLL C lock loss answered with %s, data %04h", where,
                         response_name(response), value);
                note_problem({where, ": read during a PLL C lock loss"});
            end

            tries = 0;
            response = RESP_BERR;
            while (response == RESP_BERR && tries < 2000) begin
                host_access(op_offset2[index], 1'b0, 0, response, value, fault);
                vme_ops_done = vme_ops_done + 1;
                tries = tries + 1;
            end
            $display("LOCK READ %s: read of %05h served after %0d tries at stream crossing %0d", where, op_offset2[index],
                     tries, edge_stream);
            if (response != RESP_DTACK || value !== op_data2[index][15:0]) begin
                vme_errors = vme_errors + 1;
                $display("ERROR %s: read of %05h after the PLL C lock loss answered with %s after %0d tries, data %04h, word %04h expected",
                         where, op_offset2[index], response_name(response), tries, value, op_data2[index][15:0]);
                note_problem({where, ": read after a PLL C lock loss"});
            end
`else
            vme_errors = vme_errors + 1;
            $display("ERROR %s: PLL C lock not reachable, build with +define+PPT_HOOKS", where);
            note_problem({where, ": no PLL C hook"});
`endif
        end
    endtask

    // PLAYBACK ORDER
    // The next change of the playback toggles at the first synchronizer stage (the low PPT_PLAYBACK_FIRST_BITS
    // bits of each copy's chain) is held back in all three copies for 1 to 3 core cycles, and the bits of the
    // arm or the stop mask for one cycle more. A force is released half a cycle before the edge at which the
    // stage is to load the new value. The hold moves the pair across the three cycles of a crossing, so one of
    // the holds puts the core step between the two toggles.
    task automatic late_toggle_op(input integer index);
        begin
`ifdef PPT_HOOKS
            playback_late_bit = op_data[index] % 4;
            playback_late_hold = op_data[index] / 4;
            playback_late_armed = 1'b1;
            playback_late_fired = 0;
`else
            vme_errors = vme_errors + 1;
            $display("ERROR setup.txt line %0d: no playback synchronizer to force, build with +define+PPT_HOOKS",
                     op_line[index]);
            note_problem("playback order not run: no hook");
`endif
        end
    endtask

`ifdef PPT_HOOKS
    localparam integer LATE_BITS = `PPT_PLAYBACK_FIRST_BITS;

    reg [LATE_BITS-1:0] late_before_a, late_before_b, late_before_c;
    reg [LATE_BITS-1:0] late_now_a, late_now_b, late_now_c;
    reg [LATE_BITS-1:0] late_force;           // bits held in every copy
    reg [LATE_BITS-1:0] late_value_a, late_value_b, late_value_c;
    integer             late_hold;

    initial late_force = {LATE_BITS{1'b0}};

    genvar late_index;
    generate
        for (late_index = 0; late_index < LATE_BITS; late_index = late_index + 1) begin : late_stage
            always @(late_force[late_index])
                if (late_force[late_index]) begin
                    force `PPT_PLAYBACK_SYNC_A[late_index] = late_value_a[late_index];
                    force `PPT_PLAYBACK_SYNC_B[late_index] = late_value_b[late_index];
                    force `PPT_PLAYBACK_SYNC_C[late_index] = late_value_c[late_index];
                end else begin
                    release `PPT_PLAYBACK_SYNC_A[late_index];
                    release `PPT_PLAYBACK_SYNC_B[late_index];
                    release `PPT_PLAYBACK_SYNC_C[late_index];
                end
        end
    endgenerate

    initial begin
        late_before_a = {LATE_BITS{1'b0}};
        late_before_b = {LATE_BITS{1'b0}};
        late_before_c = {LATE_BITS{1'b0}};
        forever begin
            @(posedge `PPT_PLAYBACK_CLOCK);
            #0.1;
            late_now_a = `PPT_PLAYBACK_SYNC_A[LATE_BITS-1:0];
            late_now_b = `PPT_PLAYBACK_SYNC_B[LATE_BITS-1:0];
            late_now_c = `PPT_PLAYBACK_SYNC_C[LATE_BITS-1:0];
            if (playback_late_armed && (late_now_a != late_before_a || late_now_b != late_before_b ||
                                        late_now_c != late_before_c)) begin
                late_value_a = late_before_a;
                late_value_b = late_before_b;
                late_value_c = late_before_c;
                late_force = {LATE_BITS{1'b1}};
                for (late_hold = 0; late_hold < playback_late_hold; late_hold = late_hold + 1)
                    @(posedge `PPT_PLAYBACK_CLOCK);
                @(negedge `PPT_PLAYBACK_CLOCK);
                late_force = playback_late_bit ? `PPT_PLAYBACK_STOP_MASK : `PPT_PLAYBACK_ARM_MASK;
                @(negedge `PPT_PLAYBACK_CLOCK);
                late_force = {LATE_BITS{1'b0}};
                playback_late_armed = 1'b0;
                playback_late_fired = playback_late_fired + 1;
                $display("LATE playback toggles %b %b %b held %0d core cycles, toggle %0d (0 arm, 1 stop) one more, at %.3f us",
                         late_now_c ^ late_before_c, late_now_b ^ late_before_b, late_now_a ^ late_before_a,
                         playback_late_hold + 1, playback_late_bit, $realtime / 1000.0);
                @(posedge `PPT_PLAYBACK_CLOCK);
                #0.1;
                late_now_a = `PPT_PLAYBACK_SYNC_A[LATE_BITS-1:0];
                late_now_b = `PPT_PLAYBACK_SYNC_B[LATE_BITS-1:0];
                late_now_c = `PPT_PLAYBACK_SYNC_C[LATE_BITS-1:0];
            end
            late_before_a = late_now_a;
            late_before_b = late_now_b;
            late_before_c = late_now_c;
        end
    end
`endif

    // A playback command, then PLAYBACK_STATUS at once and 1 us later. Both reads must show nothing armed
    // or playing and the same count, within op_delay to op_offset2.
    task automatic playback_command_op(input integer index, input string where);
        integer fault;
        reg [1:0] response, later_response;
        reg [15:0] value, status, later;
        begin
            host_access(32'h006, 1'b1, op_data[index], response, value, fault);
            vme_ops_done = vme_ops_done + 1;
            host_access(32'h066, 1'b0, 0, response, status, fault);
            vme_ops_done = vme_ops_done + 1;
            #(1000.0);
            host_access(32'h066, 1'b0, 0, later_response, later, fault);
            vme_ops_done = vme_ops_done + 1;
            $display("PLAYBACK %s: status %04h at once, %04h 1 us later (stream crossing %0d)", where, status, later,
                     edge_stream);
            if (response != RESP_DTACK || later_response != RESP_DTACK || status[1:0] != 2'b00 || later[1:0] != 2'b00 ||
                status[15:4] != later[15:4] || later[15:4] < op_delay[index] || later[15:4] > op_offset2[index]) begin
                vme_errors = vme_errors + 1;
                $display("ERROR %s: PLAYBACK_STATUS %04h then %04h, neither armed nor playing and a final count of %0d to %0d expected",
                         where, status, later, op_delay[index], op_offset2[index]);
                note_problem({where, ": playback status after the command"});
            end
`ifdef PPT_HOOKS
            if (playback_late_armed) begin
                vme_errors = vme_errors + 1;
                $display("ERROR %s: the playback toggle to hold back never changed at the synchronizer", where);
                note_problem({where, ": late toggle not applied"});
                playback_late_armed = 1'b0;
            end
`endif
        end
    endtask

    // SPY CHECK
    // The newest entry is placed in the stream by its crossing number, and every checked entry is compared
    // with the frames driven in its crossing and with the output pins sampled in it.
    task automatic spy_read(input integer entry, input integer word, output [15:0] value, output integer ok);
        integer fault;
        reg [1:0] response;
        begin
            host_access(32'h10000 + 32'h80 * entry + 2 * word, 1'b0, 0, response, value, fault);
            vme_ops_done = vme_ops_done + 1;
            ok = (response == RESP_DTACK);
            if (!ok) begin
                vme_errors = vme_errors + 1;
                $display("ERROR spy entry %0d word %0d read answered with %s", entry, word, response_name(response));
                note_problem("spy word not readable");
            end
        end
    endtask

    function automatic [11:0] spy_word(input integer stream, input integer word);
        reg [399:0] line;
        reg [43:0] pins;
        reg [119:0] frame;
        reg [155:0] left, right;
        reg [11:0] status;
        begin
            line = stimulus[stream];
            left = line[155:0];
            right = line[311:156];
            frame = pin_frame[stream];
            status = 12'd0;
            status[0] = (left[155:146] == arm_crc(left[145:0])) && !left[145];
            status[1] = (right[155:146] == arm_crc(right[145:0])) && !right[145];
            status[2] = vertex_good(line[355:312], line[399:356]);
            status[3] = status[2] && line[314];
            if (word < 13)
                spy_word = left[12 * word +: 12];
            else if (word < 26)
                spy_word = right[12 * (word - 13) +: 12];
            else if (word < 34) begin
                pins = (word < 30) ? line[355:312] : line[399:356];
                spy_word = ((word - 26) % 4 == 3) ? {4'd0, pins[43:36]} : pins[12 * ((word - 26) % 4) +: 12];
            end else if (word < 44)
                spy_word = frame[12 * (word - 34) +: 12];
            else if (word == 44)
                spy_word = crossing_number(stream);
            else
                spy_word = status;
        end
    endfunction

    task automatic spy_check_op(input integer index);
        integer count, post, on_accept, fault, ok, oldest, newest, entry, stream, newest_stream, k, w, bad, checked;
        integer first_k, last_k;
        reg [1:0] response;
        reg [15:0] status, value;
        reg [11:0] want;
        reg [399:0] line;
        begin
            count = op_offset[index];
            post = op_data[index] % 256;
            on_accept = op_data[index] / 256;
            bad = 0;
            checked = 0;

            // wait for the capture to stop
            k = 0;
            status = 16'h0000;
            response = RESP_DTACK;
            while (response == RESP_DTACK && !status[2] && k < 300) begin
                host_access(32'h06c, 1'b0, 0, response, status, fault);
                vme_ops_done = vme_ops_done + 1;
                k = k + 1;
            end
            if (response != RESP_DTACK || !status[2]) begin
                vme_errors = vme_errors + 1;
                $display("ERROR setup.txt line %0d: SPY_STATUS %04h (%s), a stopped spy expected", op_line[index], status,
                         response_name(response));
                note_problem("spy not stopped");
            end else begin
                oldest = status[14:8];
                newest = on_accept ? (oldest + 127) % 128 : (oldest + post) % 128;
                spy_read(newest, 44, value, ok);
                newest_stream = -1;
                for (k = edge_stream; k >= preamble && k > edge_stream - 2 * orbit_length && newest_stream < 0; k = k - 1)
                    if (crossing_number(k) == value[11:0])
                        newest_stream = k;
                if (!ok || newest_stream < 0 || newest_stream - 127 < 0) begin
                    vme_errors = vme_errors + 1;
                    $display("ERROR setup.txt line %0d: newest spy entry %0d holds crossing %0d, not a recent stream crossing",
                             op_line[index], newest, value[11:0]);
                    note_problem("spy entry crossing number");
                end else begin
                    $display("SPY oldest entry %0d, newest entry %0d is stream crossing %0d, trigger crossing %0d",
                             oldest, newest, newest_stream, newest_stream - post);
                    line = stimulus[newest_stream - post];
                    if (on_accept && !(vertex_good(line[355:312], line[399:356]) && line[314])) begin
                        bad = bad + 1;
                        $display("ERROR spy trigger crossing %0d carries no accept", newest_stream - post);
                    end
                    if (!on_accept && (newest_stream - post < spy_arm_stream || newest_stream - post > spy_arm_stream + 20)) begin
                        bad = bad + 1;
                        $display("ERROR spy trigger crossing %0d is not within 20 crossings after the spy arm command at %0d",
                                 newest_stream - post, spy_arm_stream);
                    end
                    // entries centred on the trigger, newest - post
                    first_k = post - count / 2;
                    if (first_k < 0)
                        first_k = 0;
                    last_k = first_k + count - 1;
                    if (last_k > (on_accept ? 127 : post))
                        last_k = on_accept ? 127 : post;
                    for (k = first_k; k <= last_k; k = k + 1) begin
                        entry = (newest - k + 128) % 128;
                        stream = newest_stream - k;
                        for (w = 0; w < 46; w = w + 1) begin
                            spy_read(entry, w, value, ok);
                            want = spy_word(stream, w);
                            if (w >= 34 && w < 44 && !pin_frame_valid[stream])
                                want = value[11:0];
                            checked = checked + 1;
                            if (ok && value !== {4'd0, want}) begin
                                bad = bad + 1;
                                if (bad <= max_reports)
                                    $display("ERROR spy entry %0d (stream crossing %0d) word %0d: read %03h, the pins carried %03h",
                                             entry, stream, w, value, want);
                            end
                        end
                    end
                    $display("SPY %0d entries, %0d words checked, %0d differ", last_k - first_k + 1, checked, bad);
                end
            end
            if (bad > 0) begin
                vme_errors = vme_errors + 1;
                note_problem("spy content differs from the pins");
            end
        end
    endtask

    always @(vme_dtack_n or vme_berr_n)
        if (host_reset_watch && (vme_dtack_n === 1'b0 || vme_berr_n === 1'b0)) begin
            host_reset_errors = host_reset_errors + 1;
            vme_errors = vme_errors + 1;
            if (host_reset_errors <= max_reports)
                $display("ERROR DTACK %b BERR %b during the host reset at %.3f us", vme_dtack_n, vme_berr_n,
                         $realtime / 1000.0);
            note_problem("DTACK or BERR during the host reset");
        end

    // "U" reads until DTACK, every earlier answer must be BERR and there must be at least one, and the
    // served read must return the data. "B" reads until BERR, at most 50 times, to show that the resource
    // is refused while its reset is held.
    task automatic poll_op(input integer index, input string where);
        integer tries, refused, fault, code;
        reg [1:0] response;
        reg [15:0] value;
        begin
            code = op_code[index];
            tries = 0;
            refused = 0;
            response = (code == "U") ? RESP_BERR : RESP_DTACK;
            while (response == ((code == "U") ? RESP_BERR : RESP_DTACK) && tries < ((code == "U") ? 2000 : 50)) begin
                host_access(op_offset[index], 1'b0, 0, response, value, fault);
                vme_ops_done = vme_ops_done + 1;
                tries = tries + 1;
                if (response == RESP_BERR)
                    refused = refused + 1;
            end
            $display("POLL %s: %0d tries, %0d BERR, last %s at %.3f us, stream crossing %0d", where, tries, refused,
                     response_name(response), $realtime / 1000.0, edge_stream);
            if (code == "B") begin
                if (response != RESP_BERR) begin
                    vme_errors = vme_errors + 1;
                    $display("ERROR %s: no BERR in %0d reads during the reset", where, tries);
                    note_problem({where, ": not refused during the reset"});
                end
            end else if (response != RESP_DTACK) begin
                vme_errors = vme_errors + 1;
                $display("ERROR %s: ended with %s after %0d tries", where, response_name(response), tries);
                note_problem({where, ": never served"});
            end else if (value !== op_data[index][15:0]) begin
                vme_errors = vme_errors + 1;
                $display("ERROR %s: first served read gave %04h", where, value);
                note_problem({where, ": wrong data in the first access after the reset"});
            end else if (refused == 0) begin
                vme_errors = vme_errors + 1;
                $display("ERROR %s: served at once, no BERR while the reset was held", where);
                note_problem({where, ": no BERR during the reset"});
            end
        end
    endtask

    task automatic wait_ready;
        integer fault, ready;
        reg [1:0] response;
        reg [15:0] mode;
        real limit_time;
        begin
            ready = 0;
            limit_time = $realtime + ready_timeout;
            while (!ready) begin
                if ($realtime > limit_time)
                    fail_now($sformatf("timeout: MODE never showed core ready within %.1f us", ready_timeout / 1000.0));
                host_access(32'h004, 1'b0, 0, response, mode, fault);
                if (response == RESP_DTACK && mode[3] && mode[2] && !$isunknown(mode))
                    ready = 1;
                else if (response == RESP_BERR || response == RESP_BOTH)
                    fail_now($sformatf("MODE read answered with %s", response_name(response)));
                else
                    #(1000.0);
            end
            $display("READY at %.3f us, MODE %04h", $realtime / 1000.0, mode);
        end
    endtask

    // Status registers read after a failing stream, to tell a lost lock or sync from wrong scoring
    task automatic diagnose;
        integer i, fault;
        reg [1:0] response;
        reg [15:0] value;
        reg [15:0] offsets [0:11];
        string names [0:11];
        begin
            offsets[0] = 16'h004;  names[0] = "MODE";
            offsets[1] = 16'h00a;  names[1] = "STATUS";
            offsets[2] = 16'h008;  names[2] = "COMMIT_CROSSING";
            offsets[3] = 16'h030;  names[3] = "LEFT_CRC_ERRORS";
            offsets[4] = 16'h032;  names[4] = "RIGHT_CRC_ERRORS";
            offsets[5] = 16'h034;  names[5] = "VERTEX_ERRORS";
            offsets[6] = 16'h036;  names[6] = "BC0_ERRORS";
            offsets[7] = 16'h038;  names[7] = "LOCK_LOSSES";
            offsets[8] = 16'h03a;  names[8] = "CLOCK_LOSSES";
            offsets[9] = 16'h03c;  names[9] = "DIVIDER_RESTARTS";
            offsets[10] = 16'h040; names[10] = "EVENTS_SENT";
            offsets[11] = 16'h042; names[11] = "EVENTS_DROPPED";
            for (i = 0; i < 12; i = i + 1) begin
                host_access(offsets[i], 1'b0, 0, response, value, fault);
                if (response == RESP_DTACK)
                    $display("DIAGNOSE %s %h", names[i], value);
                else
                    $display("DIAGNOSE %s %s", names[i], response_name(response));
            end
        end
    endtask

    // INITIAL STATE
    initial begin
        #0;
        host.vme_sysreset_n = 1'b0;
    end

    initial begin
        xing_clk = 1'b0;
        osc125 = 1'b0;
        left_data = 13'd0;
        left_clk = 1'b0;
        right_data = 13'd0;
        right_clk = 1'b0;
        vtx_bus = 44'd0;
        config_ready = 1'b0;
        stream_started = 1'b0;
        compare_done = 1'b0;
        stream_ops_done = 1'b0;
        stream_start = NO_STREAM;
        stream_length = 0;
        edge_index = -1;
        edge_stream = -1;
        loss_count = 0;
        phase_room = 0.0;
        deadline = 1.0e30;
        events_expected = -1;
        events_received = 0;
        readout_errors = 0;
        accepts_sent = 0;
        datagrams_done = 0;
        events_matched = 0;
        events_held_max = 0;
        held_max_stream = -1;
        wire_bytes_total = 0;
        wire_busy = 0.0;
        after_mode = 1'b0;
        commit_check = 1'b0;
        commit_value = -1;
        commit_reads = 0;
        commit_events = 0;
        configure_start = -1;
        configure_end = -1;
        run_start = -1;
        run_end = -1;
        commit_line = -1;
        idle_accepted = 0;
        host_reset_watch = 1'b0;
        host_reset_errors = 0;
        spy_arm_stream = -1;
        header_lines = -1;
        host_reset_seen = 0;
        reads_cut = 0;
        reads_answered = 0;
        reads_refused = 0;
        core_reads_answered = 0;
        core_reads_refused = 0;
        lock_reads_answered = 0;
        lock_reads_refused = 0;
        playback_late_bit = 0;
        playback_late_hold = 0;
        playback_late_armed = 1'b0;
        playback_late_fired = 0;
        frames_compared = 0;
        frames_skipped = 0;
        frame_mismatches = 0;
        bit_errors = 0;
        idle_checked = 0;
        idle_errors = 0;
        eye_errors = 0;
        vme_errors = 0;
        vme_ops_done = 0;
        fourstate_errors = 0;
        zero_errors = 0;
        first_problem = "";
        finished = 1'b0;
    end

    // MAIN SEQUENCE
    integer main_i, main_fault, main_value;
    real    main_limit;
    string  main_text;
    initial begin
        #0;
        description = "";
        crossings = 0;
        preamble = -1;
        orbit_length = 0;
        arm_lead[0] = XING_PERIOD / 2.0;
        arm_lead[1] = XING_PERIOD / 2.0;
        arm_drift[0] = 0.004;
        arm_drift[1] = -0.003;
        word_offset[0] = 0;
        word_offset[1] = 0;
        offset_list[0] = 0;
        offset_list[12] = 0;
        offset_count[0] = 1;
        offset_count[1] = 1;
        event_count = -1;
        for (main_i = 0; main_i < 26; main_i = main_i + 1)
            lane_advance[main_i] = 0;
        vertex_delay = 0.0;
        osc_ppm = 50.0;
        slot = 3;
        clock_losses = 0;
        loss_crossings = 16;
        relock_crossings = 260;  // PLL relock and core restart before the first compared BC0
        loss_at_key = -1;
        loss_length_key = 20;
        seed = 1;
        arm_idle_zero = 0;
        result_path = "";
        frames_path = "";

        if (!$value$plusargs("case=%s", case_dir)) begin
            case_name = "(none)";
            fail_now("no +case=<folder> given");
        end
        case_name = case_dir;
        for (main_i = 0; main_i < case_dir.len(); main_i = main_i + 1)
            if (case_dir[main_i] == "/" && main_i < case_dir.len() - 1)
                case_name = case_dir.substr(main_i + 1, case_dir.len() - 1);
        if ($value$plusargs("name=%s", main_text))
            case_name = main_text;
        if ($value$plusargs("result=%s", main_text))
            result_path = main_text;
        if ($value$plusargs("frames=%s", main_text))
            frames_path = main_text;
        write_result($sformatf("FAIL %s did not finish", case_name));

        read_case_keys;
        stimulus = new[crossings];
        expected = new[crossings];
        bench_dont_care = new[crossings];
        for (main_i = 0; main_i < crossings; main_i = main_i + 1)
            bench_dont_care[main_i] = 1'b0;
        read_hex_file("stimulus.hex", 100);
        read_hex_file("expected.hex", 31);
        main_value = $fopen({case_dir, "/expected_after.hex"}, "r");
        if (main_value != 0) begin
            $fclose(main_value);
            expected_after = new[crossings];
            read_hex_file("expected_after.hex", 31);
            after_mode = 1'b1;
            commit_check = 1'b1;
        end
        seen_frame = new[crossings];
        pin_frame = new[crossings + LATENCY];
        pin_frame_valid = new[crossings + LATENCY];
        for (main_i = 0; main_i < crossings + LATENCY; main_i = main_i + 1)
            pin_frame_valid[main_i] = 1'b0;
        read_events;
        read_headers;
        read_setup;
        if ($test$plusargs("no_events") && events_expected >= 0) begin
            $display("NOTE readout events not checked (+no_events)");
            events_expected = -1;
        end

        // one run per entry of the word offset lists
        offset_index = 0;
        if ($value$plusargs("offset_index=%d", main_value)) offset_index = main_value;
        if (offset_count[0] > 1 && offset_count[1] > 1 && offset_count[0] != offset_count[1])
            fail_now("left_word_offsets and right_word_offsets differ in length");
        for (main_i = 0; main_i < 2; main_i = main_i + 1) begin
            if (offset_count[main_i] == 1)
                word_offset[main_i] = offset_list[main_i * 12];
            else if (offset_index < offset_count[main_i])
                word_offset[main_i] = offset_list[main_i * 12 + offset_index];
            else
                fail_now($sformatf("+offset_index=%0d beyond the word offset list", offset_index));
        end
        $display("OFFSETS %0d", offset_count[0] > offset_count[1] ? offset_count[0] : offset_count[1]);

        // plusargs override the case keys
        if ($value$plusargs("left_word_offset=%d", main_value)) word_offset[0] = main_value;
        if ($value$plusargs("right_word_offset=%d", main_value)) word_offset[1] = main_value;
        if ($value$plusargs("clock_losses=%d", main_value)) clock_losses = main_value;
        if ($test$plusargs("r7") && clock_losses == 0) clock_losses = 20;
        if ($value$plusargs("relock_crossings=%d", main_value)) relock_crossings = main_value;
        if ($value$plusargs("seed=%d", main_value)) seed = main_value;
        if ($value$plusargs("vertex_delay_ps=%d", main_value)) vertex_delay = main_value / 1000.0;
        if ($value$plusargs("left_lead_ps=%d", main_value)) arm_lead[0] = main_value / 1000.0;
        if ($value$plusargs("right_lead_ps=%d", main_value)) arm_lead[1] = main_value / 1000.0;
        if ($value$plusargs("left_drift_ps=%d", main_value)) arm_drift[0] = main_value / 1000.0;
        if ($value$plusargs("right_drift_ps=%d", main_value)) arm_drift[1] = main_value / 1000.0;
        if (word_offset[0] < 0 || word_offset[0] > 11 || word_offset[1] < 0 || word_offset[1] > 11)
            fail_now("word offset outside 0 to 11");
        if (clock_losses > MAX_LOSSES)
            fail_now("too many clock losses");
        if (loss_at_key >= 0)
            clock_losses = 1;
        if (clock_losses > 0 && loss_at_key < 0 && events_expected >= 0) begin
            $display("NOTE readout events not checked: the clock losses drop accepts that events.hex counts");
            events_expected = -1;
        end
        limit = crossings;
        if ($value$plusargs("limit=%d", main_value) && main_value > 0 && main_value < crossings)
            limit = main_value;
        stream_length = limit;
        max_reports = 8;
        if ($value$plusargs("max_reports=%d", main_value)) max_reports = main_value;
        verbose = $test$plusargs("verbose");
        output_skew = 0.0;
        if ($value$plusargs("output_skew_ps=%d", main_value)) begin
            output_skew = main_value / 1000.0;
            if (output_skew < -XING_PERIOD / 2.0 || output_skew > XING_PERIOD / 2.0)
                fail_now("+output_skew_ps beyond half a crossing");
            $display("NOTE output sampled %.3f ns after the nominal bit times (diagnosis only)", output_skew);
        end
        ready_timeout = 500000.0;
        if ($value$plusargs("ready_timeout_us=%d", main_value)) ready_timeout = main_value * 1000.0;
        vme_timeout = 10500.0;  // response and release waits of the bus model
        hard_timeout = 1.0e12;
        if ($value$plusargs("timeout_us=%d", main_value)) hard_timeout = main_value * 1000.0;
        rng = 32'h9e37_79b9 ^ seed;
        if (rng == 0)
            rng = 1;
        for (main_i = 0; main_i < 8; main_i = main_i + 1)
            random32(main_value);
        check_case;
        for (main_i = 0; main_i < stream_op_count; main_i = main_i + 1)
            if (op_at[stream_op_order[main_i]] >= stream_length + LATENCY)
                fail_now($sformatf("setup.txt line %0d runs after the end of the stream", op_line[stream_op_order[main_i]]));

        $display("CASE %s: %s", case_name, description);
        $display("CASE %0d crossings (%0d run), preamble %0d, orbit %0d, %0d host operations, slot %0d",
                 crossings, stream_length, preamble, orbit_length, op_count, slot);
        $display("CASE arm phase %.3f/%.3f ns, drift %.1f/%.1f ps per crossing, word offset %0d/%0d, vertex phase %.3f ns, oscillator %.1f ppm, %0d clock losses",
                 arm_lead[0], arm_lead[1], arm_drift[0] * 1000.0, arm_drift[1] * 1000.0, word_offset[0], word_offset[1],
                 vertex_delay, osc_ppm, clock_losses);

        host.geographic(slot[4:0], 1'b1);
        config_ready = 1'b1;

        #(500.0);
        host.vme_sysreset_n = 1'b1;

        deadline = $realtime + ready_timeout + 1000.0;
        wait_ready;
        arm_fourstate;

        deadline = $realtime + (op_count + 1) * vme_timeout + 10000.0;
        for (main_i = 0; main_i < op_count; main_i = main_i + 1)
            if (op_at[main_i] < 0)
                host_op(main_i);

        // stream crossing 0 starts five crossings ahead, so that every arm frame of the stream is chosen in time
        stream_start = edge_index + 5;
        plan_losses;
        stream_started = 1'b1;
        $display("STREAM starts at crossing clock edge %0d, %.3f us", stream_start, crossing_time(stream_start) / 1000.0);
        deadline = crossing_time(stream_start + stream_length + LATENCY + 4) + stream_op_weight * vme_timeout + 10000.0;

        wait (compare_done && stream_ops_done);
        if (after_mode)
            evaluate_after;
        if (frame_mismatches > 0 || idle_errors > 0 || $test$plusargs("diagnose"))
            diagnose;

        // events still in the derandomizer leave within a few microseconds each
        if (events_expected > 0) begin
            deadline = $realtime + 20000.0 + 3000.0 * events_expected + 10000.0;
            main_limit = $realtime + 20000.0 + 3000.0 * (events_expected - events_received);
            while (events_received < events_expected && $realtime < main_limit)
                #(1000.0);
            if (events_received < events_expected) begin
                readout_errors = readout_errors + 1;
                $display("ERROR only %0d of %0d readout events arrived", events_received, events_expected);
                note_problem($sformatf("%0d of %0d readout events arrived", events_received, events_expected));
            end
            if (commit_check && commit_events > 0)
                check_event_commits;
            if (header_lines >= 0)
                check_headers;
        end
        check_sweeps;
        finish_test;
    end

    // WATCHDOG
    initial begin
        forever begin
            #(1000.0);
            if (!finished && ($realtime > deadline || $realtime > hard_timeout))
                fail_now($sformatf("timeout at %.3f us (%0d frames compared, last stream crossing %0d)",
                                   $realtime / 1000.0, frames_compared, edge_stream));
        end
    end

    // OSCILLATOR
    real    osc_period, osc_origin;
    integer osc_edge;
    initial begin
        wait (config_ready);
        osc_period = 8.0 / (1.0 + osc_ppm * 1.0e-6);
        random_unit(osc_origin);
        osc_origin = 1.0 + osc_origin * osc_period;
        osc_edge = 0;
        forever begin
            wait_until(osc_origin + osc_edge * osc_period / 2.0);
            osc125 = (osc_edge % 2 == 0);
            osc_edge = osc_edge + 1;
        end
    end

    // CROSSING CLOCK
    integer xing_k, xing_loss;
    real    xing_rise;
    integer edges_seen;
    real    edge_time_ring [0:63];
    integer edge_stream_ring [0:63];
    initial edges_seen = 0;

    initial begin
        wait (config_ready);
        xing_k = 0;
        forever begin
            if (loss_at(xing_k) < 0) begin
                xing_rise = crossing_time(xing_k);
                if (xing_clk) begin
                    wait_until(xing_rise - XING_PERIOD / 2.0);
                    xing_clk = 1'b0;
                end
                wait_until(xing_rise);
                edge_index = xing_k;
                edge_stream = stream_index(xing_k);
                edge_time_ring[edges_seen % 64] = $realtime;
                edge_stream_ring[edges_seen % 64] = edge_stream;
                edges_seen = edges_seen + 1;
                xing_clk = 1'b1;
                xing_loss = loss_at(xing_k + 1);
                if (xing_loss < 0 || !loss_high[xing_loss]) begin
                    wait_until(xing_rise + XING_PERIOD / 2.0);
                    xing_clk = 1'b0;
                end
            end
            xing_k = xing_k + 1;
        end
    end

    // VERTEX BUS
    integer    vertex_k;
    real       vertex_edge;
    reg [399:0] vertex_line;
    initial begin
        wait (config_ready);
        vertex_k = 0;
        forever begin
            if (loss_at(vertex_k) < 0) begin
                vertex_edge = crossing_time(vertex_k);
                wait_until(vertex_edge + vertex_delay);
                vertex_line = stream_line(vertex_k);
                vtx_bus = in_stream(vertex_k) ? vertex_line[355:312] : vertex_idle(1'b1);
                if (in_stream(vertex_k) && vertex_good(vertex_line[355:312], vertex_line[399:356]) && vertex_line[314])
                    count_accept(stream_index(vertex_k));
                wait_until(vertex_edge + XING_PERIOD / 2.0 + vertex_delay);
                vtx_bus = in_stream(vertex_k) ? vertex_line[399:356] : vertex_idle(1'b0);
            end
            vertex_k = vertex_k + 1;
        end
    end

    // ARM LINKS
    // The frame of crossing k starts (lead) ns before the nominal edge of crossing k; the lead drifts as a
    // triangle inside the on-time window. The forwarded clock rises word_offset bits before the first bit.
    task automatic arm_link(input integer arm);
        integer k, b, l, position, offset, direction;
        real lead, lead_next, start, start_next, step, low, high;
        reg [155:0] frame_now, frame_next;
        reg [12:0] lanes;
        begin
            low = WINDOW_MARGIN + phase_room;
            high = 2.0 * XING_PERIOD - WINDOW_MARGIN - phase_room;
            lead = arm_lead[arm];
            direction = (arm_drift[arm] < 0.0) ? -1 : 1;
            offset = word_offset[arm];
            k = 0;
            frame_now = arm_frame(arm, 0);
            frame_next = arm_frame(arm, 1);
            forever begin
                lead_next = lead + direction * (arm_drift[arm] < 0.0 ? -arm_drift[arm] : arm_drift[arm]);
                if (lead_next > high) begin
                    lead_next = 2.0 * high - lead_next;
                    direction = -direction;
                end
                if (lead_next < low) begin
                    lead_next = 2.0 * low - lead_next;
                    direction = -direction;
                end
                start = FIRST_EDGE + k * XING_PERIOD - lead;
                start_next = FIRST_EDGE + (k + 1) * XING_PERIOD - lead_next;
                step = (start_next - start) / 12.0;
                for (b = 0; b < 12; b = b + 1) begin
                    for (l = 0; l < 13; l = l + 1) begin
                        position = b + lane_advance[arm * 13 + l];
                        lanes[l] = (position < 12) ? frame_now[12 * l + position] : frame_next[12 * l + position - 12];
                    end
                    wait_until(start + b * step);
                    if (arm == 0) begin
                        left_data = lanes;
                        if ((b + offset) % 12 == 0) left_clk = 1'b1;
                        if ((b + offset) % 12 == 6) left_clk = 1'b0;
                    end else begin
                        right_data = lanes;
                        if ((b + offset) % 12 == 0) right_clk = 1'b1;
                        if ((b + offset) % 12 == 6) right_clk = 1'b0;
                    end
                end
                frame_now = frame_next;
                frame_next = arm_frame(arm, k + 2);
                k = k + 1;
                lead = lead_next;
            end
        end
    endtask

    initial begin
        wait (config_ready);
        arm_link(0);
    end

    initial begin
        wait (config_ready);
        arm_link(1);
    end

    // OUTPUT LINK CHECK
    // Every bit is sampled at its centre and a quarter bit either side, measured from the crossing clock edge
    // that starts the crossing, so a word boundary off by a bit or a late frame shows as a mismatch.
    real        sample_edge;
    integer     sample_stream, sample_b, sample_l, sample_line, sample_bits;
    string      sample_fields;
    reg [119:0] got_frame, want_frame;
    reg [9:0]   sample_early, sample_centre, sample_late;
    reg [123:0] want_entry;
    reg         sample_dont_care;

    integer sample_next;
    initial begin
        sample_next = 0;
        forever begin
            wait (edges_seen > sample_next);
            sample_crossing(edge_time_ring[sample_next % 64], edge_stream_ring[sample_next % 64]);
            sample_next = sample_next + 1;
        end
    end

    task automatic sample_crossing(input real edge_at, input integer stream);
        if (stream_started && !compare_done && stream >= 0 && stream < stream_length + LATENCY) begin
            sample_edge = edge_at + output_skew;
            sample_stream = stream;
            sample_line = sample_stream - LATENCY;
            sample_dont_care = 1'b0;
            if (sample_line >= 0) begin
                want_entry = expected[sample_line];
                sample_dont_care = want_entry[120] || bench_dont_care[sample_line];
            end
            for (sample_b = 0; sample_b < 12; sample_b = sample_b + 1) begin
                wait_until(sample_edge + (sample_b + 0.25) * BIT_PERIOD);
                sample_early = out_data;
                wait_until(sample_edge + (sample_b + 0.5) * BIT_PERIOD);
                sample_centre = out_data;
                wait_until(sample_edge + (sample_b + 0.75) * BIT_PERIOD);
                sample_late = out_data;
                for (sample_l = 0; sample_l < 10; sample_l = sample_l + 1)
                    got_frame[12 * sample_l + sample_b] = sample_centre[sample_l];
                if (!sample_dont_care && (sample_early !== sample_centre || sample_late !== sample_centre)) begin
                    eye_errors = eye_errors + 1;
                    if (eye_errors <= max_reports)
                        $display("ERROR output bit %0d of stream crossing %0d changes inside its bit period: lanes %b / %b / %b at a quarter, half and three quarters",
                                 sample_b, sample_stream, sample_early, sample_centre, sample_late);
                    note_problem($sformatf("output bit timing at stream crossing %0d", sample_stream));
                end
            end

            pin_frame[sample_stream] = got_frame;
            pin_frame_valid[sample_stream] = 1'b1;
            if (sample_line < 0) begin
                idle_checked = idle_checked + 1;
                if (got_frame !== 120'd0) begin
                    idle_errors = idle_errors + 1;
                    if (idle_errors <= max_reports)
                        $display("ERROR stream crossing %0d: idle frame expected before the first stream output, got %h (%s)",
                                 sample_stream, got_frame, describe_frame(got_frame));
                    note_problem($sformatf("non-idle frame at stream crossing %0d, before any stream output", sample_stream));
                end
            end else if (after_mode)
                seen_frame[sample_line] = got_frame;
            else
                compare_line(sample_line, sample_stream, want_entry, got_frame);
            if (sample_stream == stream_length + LATENCY - 1)
                compare_done = 1'b1;
        end
    endtask

    // Flag bit 0 of an entry skips it, flag bit 1 lets the idle frame stand in for the expected one
    task automatic compare_line(input integer line, input integer stream, input [123:0] entry, input [119:0] got);
        integer bits;
        string fields;
        reg [119:0] want;
        begin
            want = entry[119:0];
            if (entry[120] || bench_dont_care[line])
                frames_skipped = frames_skipped + 1;
            else if (entry[121] && got === 120'd0) begin
                frames_compared = frames_compared + 1;
                idle_accepted = idle_accepted + 1;
            end else begin
                frames_compared = frames_compared + 1;
                if (got !== want) begin
                    frame_mismatches = frame_mismatches + 1;
                    bits = count_bits(got ^ want);
                    fields = short_differences(want, got);
                    bit_errors = bit_errors + bits;
                    note_problem($sformatf("line %0d (stream crossing %0d) differs in %0d bits:%s", line, stream, bits,
                                           fields));
                    if (frame_mismatches <= max_reports)
                        report_mismatch(line, stream, want, got);
                end else if (verbose)
                    $display("MATCH line %0d: %s", line, describe_frame(got));
            end
        end
    endtask

    function automatic integer crossing_number(input integer line);
        if (line < preamble || orbit_length <= 0)
            crossing_number = -1;
        else
            crossing_number = (line - preamble) % orbit_length;
    endfunction

    // COMMIT IN THE STREAM
    // Lines before the configure command follow expected.hex, the lines the command may meet in the
    // pipeline may also be idle, later lines are idle up to the reported commit crossing C, and from C on
    // they follow expected_after.hex.
    task automatic evaluate_after;
        integer line, i;
        reg [123:0] entry;
        begin
            commit_line = -1;
            if (configure_start < 0 || run_start < 0 || commit_reads < 2) begin
                vme_errors = vme_errors + 1;
                $display("ERROR expected_after.hex needs a configure and a run command in the stream, and a COMMIT_CROSSING read after each run command");
                note_problem("no commit in the stream");
            end else begin
                for (i = run_start - 1; i <= run_end + 4 && commit_line < 0; i = i + 1)
                    if (crossing_number(i) == commit_value)
                        commit_line = i;
                if (commit_line < 0) begin
                    vme_errors = vme_errors + 1;
                    $display("ERROR COMMIT_CROSSING %0d is not the number of a crossing from %0d to %0d, around the run command",
                             commit_value, run_start - 1, run_end + 4);
                    note_problem("commit crossing outside the run command");
                end else
                    $display("COMMIT configure command at stream crossings %0d to %0d, run command at %0d to %0d, commit crossing %0d is line %0d",
                             configure_start, configure_end, run_start, run_end, commit_value, commit_line);
            end
            for (line = 0; line < stream_length; line = line + 1) begin
                if (configure_start < 0 || line < configure_start - LATENCY - 1)
                    entry = expected[line];
                else if (line <= configure_end + 1) begin
                    entry = expected[line];
                    entry[121] = 1'b1;
                end else if (commit_line < 0 || line < commit_line)
                    entry = 124'd0;
                else
                    entry = expected_after[line];
                compare_line(line, line + LATENCY, entry, seen_frame[line]);
            end
        end
    endtask

    function automatic integer count_bits(input [119:0] v);
        integer i;
        begin
            count_bits = 0;
            for (i = 0; i < 120; i = i + 1)
                if (v[i] !== 1'b0)
                    count_bits = count_bits + 1;
        end
    endfunction

    function automatic string direction_name(input late);
        if (late)
            direction_name = "late";
        else
            direction_name = "early";
    endfunction

    // Looks for a latency or word boundary error behind a mismatch
    task automatic report_mismatch(input integer line, input integer stream, input [119:0] want, input [119:0] got);
        integer d, s, l, b, ok, ones;
        reg [123:0] other;
        begin
            $display("MISMATCH line %0d, stream crossing %0d, %.3f us", line, stream, $realtime / 1000.0);
            $display("  expected %h  %s", want, describe_frame(want));
            $display("  got      %h  %s", got, describe_frame(got));
            $display("  differs in:%s", field_differences(want, got));
            if ($isunknown(got))
                $display("  output pins were X or Z");
            if (got === 120'd0)
                $display("  got the idle frame (sync-error, no valid slot)");
            for (d = -3; d <= 3; d = d + 1)
                if (d != 0 && line + d >= 0 && line + d < crossings) begin
                    other = expected[line + d];
                    if (!other[120] && other[119:0] === got && got !== want && got !== 120'd0)
                        $display("  equals expected line %0d: output %0d crossing(s) %s", line + d, d < 0 ? -d : d,
                                 direction_name(d < 0));
                end
            for (s = -3; s <= 3; s = s + 1)
                if (s != 0) begin
                    ok = 1;
                    ones = 0;
                    for (l = 0; l < 10; l = l + 1)
                        for (b = 0; b < 12; b = b + 1)
                            if (b - s >= 0 && b - s < 12) begin
                                if (got[12 * l + b] !== want[12 * l + b - s])
                                    ok = 0;
                                if (want[12 * l + b - s])
                                    ones = ones + 1;
                            end
                    if (ok && ones > 0)
                        $display("  fits the expected frame with every lane %0d bit(s) %s: word boundary moved",
                                 s < 0 ? -s : s, direction_name(s > 0));
                end
        end
    endtask

    // ZERO CHECK DURING CLOCK LOSS
    reg     zero_window;
    integer zero_j;
    initial begin
        zero_window = 1'b0;
        wait (stream_started);
        for (zero_j = 0; zero_j < loss_count; zero_j = zero_j + 1) begin
            wait_until(crossing_time(stream_start + loss_first[zero_j] - 1) + 3.5 * XING_PERIOD);
            zero_window = 1'b1;
            wait_until(crossing_time(stream_start + loss_end[zero_j]) - XING_PERIOD / 2.0);
            zero_window = 1'b0;
        end
    end

    always @(out_data or zero_window) begin
        if (zero_window && out_data !== 10'd0) begin
            zero_errors = zero_errors + 1;
            if (zero_errors <= max_reports)
                $display("ERROR output lanes %b during crossing clock loss at %.3f us, the pins must stay at zero",
                         out_data, $realtime / 1000.0);
            note_problem("output not zero during clock loss");
        end
    end

    // STREAM HOST OPERATIONS
    integer stream_op_i, stream_op_index;
    initial begin
        wait (stream_started);
        for (stream_op_i = 0; stream_op_i < stream_op_count; stream_op_i = stream_op_i + 1) begin
            stream_op_index = stream_op_order[stream_op_i];
            while (edge_stream < op_at[stream_op_index])
                @(posedge xing_clk);
            if (edge_stream > op_at[stream_op_index])
                $display("NOTE setup.txt line %0d for stream crossing %0d started at stream crossing %0d",
                         op_line[stream_op_index], op_at[stream_op_index], edge_stream);
            host_op(stream_op_index);
        end
        stream_ops_done = 1'b1;
    end

    // FOUR-STATE CHECK
    // Armed once the host sees core ready, when every clock runs and every reset has ended
    wire [20:0] control_outputs = {out_data, vme_dtack_n, vme_berr_n, vme_iackout_n, vme_data_dir, vme_data_oe_n,
                                   vme_ctrl_oe_n, rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_reset_n};
    reg fourstate_armed;
    initial fourstate_armed = 1'b0;

    task automatic arm_fourstate;
        begin
`ifdef VERILATOR
            $display("NOTE four-state check and bus protocol faults not checked: two-state simulator");
`else
            fourstate_armed = 1'b1;
`endif
        end
    endtask

    always @(control_outputs or fourstate_armed) begin
        if (fourstate_armed && $isunknown(control_outputs)) begin
            fourstate_errors = fourstate_errors + 1;
            if (fourstate_errors <= max_reports)
                $display("ERROR control output X or Z at %.3f us: out_data=%b dtack=%b berr=%b iackout=%b dir=%b data_oe=%b ctrl_oe=%b txc=%b tx_ctl=%b txd=%b phy_reset=%b",
                         $realtime / 1000.0, out_data, vme_dtack_n, vme_berr_n, vme_iackout_n, vme_data_dir,
                         vme_data_oe_n, vme_ctrl_oe_n, rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_reset_n);
            note_problem("control output X or Z after reset");
        end
    end

    // COMMIT FIELD OF THE EVENTS
    // An event carries COMMIT_CROSSING as it reads when the header is formed, during the copy. That is at
    // least the value in force when the accept arrives, and never one whose commit crossing lies beyond the
    // end of the copy, at most COPY_CROSSINGS after the accept. Events are built in accept order, so the
    // values they carry never go back to an older run command.
    localparam integer COPY_CROSSINGS = 24;

    task automatic check_event_commits;
        integer e, k, i, accept, lowest, highest, carried, previous, wrong;
        integer commit_lines [$];
        begin
            wrong = 0;
            event_run = new[events_received > 0 ? events_received : 1];
            for (e = 0; e < events_received; e = e + 1)
                event_run[e] = -1;
            for (k = 0; k < commit_history.size(); k = k + 1) begin
                commit_lines.push_back(-1);
                if (commit_history_start[k] >= 0) begin
                    commit_lines[k] = -2;
                    for (i = commit_history_start[k] - 1; i <= commit_history_end[k] + 4 && commit_lines[k] == -2; i = i + 1)
                        if (crossing_number(i) == commit_history[k])
                            commit_lines[k] = i;
                end
                if (commit_lines[k] == -2) begin
                    wrong = wrong + 1;
                    $display("ERROR COMMIT_CROSSING %0d is not the number of a crossing around the run command at %0d to %0d",
                             commit_history[k], commit_history_start[k], commit_history_end[k]);
                end
            end
            if (commit_history.size() == 0 || accept_lines.size() != events_received) begin
                wrong = wrong + 1;
                $display("ERROR commit field of the events not checked: %0d COMMIT_CROSSING reads, %0d accepts for %0d events",
                         commit_history.size(), accept_lines.size(), events_received);
            end else begin
                previous = 0;
                for (e = 0; e < events_received; e = e + 1)
                    if (event_kind[EVENT_BYTES * e + 10] == 2'd2) begin
                        accept = accept_lines[e];
                        lowest = 0;
                        highest = 0;
                        for (k = 0; k < commit_history.size(); k = k + 1) begin
                            if (commit_lines[k] <= accept)
                                lowest = k;
                            if (commit_lines[k] <= accept + COPY_CROSSINGS)
                                highest = k;
                        end
                        if (lowest < previous)
                            lowest = previous;
                        carried = -1;
                        for (k = highest; k >= lowest; k = k - 1)
                            if (commit_history[k] == event_commit[e])
                                carried = k;
                        $display("COMMIT event %0d accepted at stream crossing %0d carries %0d, run commands %0d to %0d allowed",
                                 e, accept, event_commit[e], lowest, highest);
                        event_run[e] = carried;
                        if (carried < 0) begin
                            wrong = wrong + 1;
                            $display("ERROR event %0d carries commit crossing %0d, expected that of run command %0d (%0d) to %0d (%0d)",
                                     e, event_commit[e], lowest, commit_history[lowest], highest, commit_history[highest]);
                        end else
                            previous = carried;
                    end
            end
            if (wrong > 0) begin
                readout_errors = readout_errors + wrong;
                note_problem("readout: wrong commit crossing in an event");
            end
        end
    endtask

    // READOUT FIGURES
    // Accepts are counted when their vertex frame is driven, so the number held includes the event being
    // copied and the one on the wire.
    task automatic count_accept(input integer stream);
        begin
            accepts_sent = accepts_sent + 1;
            accept_lines.push_back(stream);
            if (accepts_sent - datagrams_done > events_held_max) begin
                events_held_max = accepts_sent - datagrams_done;
                held_max_stream = stream;
            end
        end
    endtask

    task automatic report_readout;
        real span;
        begin
            span = crossing_time(stream_start + stream_length) - crossing_time(stream_start);
            $display("READOUT %s: %0d accepts sent, %0d datagrams, %0d events matched of %0d expected, %0d readout errors",
                     case_name, accepts_sent, datagrams_done, events_matched, events_expected, readout_errors);
            $display("READOUT %s: at most %0d events held (accepted, not yet sent) at stream crossing %0d",
                     case_name, events_held_max, held_max_stream);
            if (datagrams_done > 0 && span > 0.0)
                $display("READOUT %s: %0d bytes on the wire, %.1f ns per datagram, link busy %.2f%% of the %.3f us stream, %.1f Mb/s on average, accept rate %.2f kHz",
                         case_name, wire_bytes_total, wire_busy / datagrams_done, 100.0 * wire_busy / span, span / 1000.0,
                         (wire_bytes_total + 12.0 * datagrams_done) * 8.0 * 1000.0 / span, accepts_sent * 1.0e6 / span);
            if (accept_lines.size() > 0)
                $display("READOUT %s: accepts offered at stream crossings %0d to %0d, %.3f ns apart, stream of %0d crossings, %.3f ns",
                         case_name, accept_lines[0], accept_lines[accept_lines.size() - 1],
                         crossing_time(stream_start + accept_lines[accept_lines.size() - 1]) -
                         crossing_time(stream_start + accept_lines[0]), stream_length, span);
        end
    endtask

    // READOUT CHECK
    // TXC is centre aligned at the pins: each nibble is sampled at its TXC edge and must not change within
    // 1 ns before or after it.
    reg [7:0]  wire_bytes [0:4095];
    integer    wire_count;
    reg        wire_active, wire_error, rgmii_rising;
    reg [3:0]  rgmii_low;
    reg        rgmii_enable;
    reg [4:0]  rgmii_early, rgmii_centre, rgmii_late;
    real       rgmii_edge, wire_end, wire_start, rgmii_change;
    integer    rgmii_timing_errors;

    // A process rather than an always block, which Verilator would take as combinational logic
    initial forever begin
        @(rgmii_tx_ctl or rgmii_txd);
        rgmii_change = $realtime;
    end
    initial begin
        wire_count = 0;
        wire_active = 1'b0;
        wire_error = 1'b0;
        wire_end = -1.0e9;
        rgmii_timing_errors = 0;
        rgmii_low = 4'd0;
        rgmii_enable = 1'b0;
    end

    always @(rgmii_txc) begin
        if (events_expected >= 0 && (rgmii_txc === 1'b0 || rgmii_txc === 1'b1)) begin
            rgmii_edge = $realtime;
            rgmii_rising = rgmii_txc;
            rgmii_early = (rgmii_edge - rgmii_change < 1.0) ? 5'h1F : 5'h00;
            rgmii_centre = {rgmii_tx_ctl, rgmii_txd};
            wait_until(rgmii_edge + 1.0);
            rgmii_late = (rgmii_change >= rgmii_edge) ? 5'h1F : 5'h00;
            if ((rgmii_early !== 5'h00 || rgmii_late !== 5'h00) && (wire_active || rgmii_centre[4])) begin
                rgmii_timing_errors = rgmii_timing_errors + 1;
                if (rgmii_timing_errors <= max_reports)
                    $display("ERROR RGMII data changes within 1 ns of the TXC edge at %.3f us", rgmii_edge / 1000.0);
                readout_errors = readout_errors + 1;
                note_problem("RGMII data not stable around TXC");
            end
            if (rgmii_rising) begin
                rgmii_low = rgmii_centre[3:0];
                rgmii_enable = rgmii_centre[4];
            end else if (rgmii_enable) begin
                if (!wire_active) begin
                    wire_active = 1'b1;
                    wire_count = 0;
                    wire_error = 1'b0;
                    wire_start = rgmii_edge;
                    if (rgmii_edge - wire_end < 12 * 8.0 - 1.0) begin
                        readout_errors = readout_errors + 1;
                        $display("ERROR readout frame starts %.1f ns after the previous one, under the inter-frame gap",
                                 rgmii_edge - wire_end);
                        note_problem("readout inter-frame gap");
                    end
                end
                if (rgmii_centre[4] !== 1'b1)
                    wire_error = 1'b1;
                if (wire_count < 4096)
                    wire_bytes[wire_count] = {rgmii_centre[3:0], rgmii_low};
                wire_count = wire_count + 1;
            end else if (wire_active) begin
                wire_active = 1'b0;
                wire_end = rgmii_edge;
                check_readout_frame;
                datagrams_done = datagrams_done + 1;
                wire_bytes_total = wire_bytes_total + wire_count;
                wire_busy = wire_busy + (wire_end - wire_start) + 4.0;
            end
        end
    end

    function automatic [31:0] crc32_byte(input [31:0] crc, input [7:0] data);
        integer i;
        reg [31:0] c;
        begin
            c = crc ^ {24'd0, data};
            for (i = 0; i < 8; i = i + 1)
                c = c[0] ? ((c >> 1) ^ 32'hedb8_8320) : (c >> 1);
            crc32_byte = c;
        end
    endfunction

    task automatic readout_problem(input string text);
        begin
            readout_errors = readout_errors + 1;
            if (readout_errors <= max_reports)
                $display("ERROR readout frame %0d at %.3f us: %s", events_received, wire_start / 1000.0, text);
            note_problem({"readout: ", text});
        end
    endtask

    // Preamble, frame check sequence, IPv4 and UDP headers, then the payload against events.hex
    task automatic check_readout_frame;
        integer i, total, sum, udp_length, payload, differences, first;
        reg [31:0] crc;
        reg [7:0] got_byte, want_byte;
        begin
            if (wire_error)
                readout_problem("TX_ER asserted");
            if (wire_count > 4096 || wire_count < 8 + 14 + 20 + 8 + 4)
                readout_problem($sformatf("%0d bytes on the wire", wire_count));
            else begin
                for (i = 0; i < 7; i = i + 1)
                    if (wire_bytes[i] != 8'h55)
                        readout_problem("bad preamble");
                if (wire_bytes[7] != 8'hd5)
                    readout_problem("bad start of frame delimiter");
                crc = 32'hffff_ffff;
                for (i = 8; i < wire_count - 4; i = i + 1)
                    crc = crc32_byte(crc, wire_bytes[i]);
                crc = ~crc;
                if ({wire_bytes[wire_count - 1], wire_bytes[wire_count - 2], wire_bytes[wire_count - 3],
                     wire_bytes[wire_count - 4]} != crc)
                    readout_problem("bad frame check sequence");
                if ({wire_bytes[20], wire_bytes[21]} != 16'h0800)
                    readout_problem("not IPv4");
                if (wire_bytes[22] != 8'h45 || wire_bytes[31] != 8'd17)
                    readout_problem("not a UDP datagram with a plain IPv4 header");
                total = {wire_bytes[24], wire_bytes[25]};
                sum = 0;
                for (i = 22; i < 42; i = i + 2)
                    sum = sum + {wire_bytes[i], wire_bytes[i + 1]};
                sum = (sum & 32'hffff) + (sum >> 16);
                sum = (sum & 32'hffff) + (sum >> 16);
                if (sum != 32'hffff)
                    readout_problem("bad IPv4 header checksum");
                udp_length = {wire_bytes[46], wire_bytes[47]};
                payload = udp_length - 8;
                if (total != udp_length + 20 || 8 + 14 + total + 4 > wire_count)
                    readout_problem($sformatf("IPv4 length %0d and UDP length %0d do not fit %0d bytes", total,
                                              udp_length, wire_count));
                else if (payload != EVENT_BYTES)
                    readout_problem($sformatf("payload of %0d bytes", payload));
                else if (events_received >= events_expected)
                    readout_problem("more readout events than events.hex holds");
                else begin
                    differences = 0;
                    first = -1;
                    for (i = 0; i < EVENT_BYTES; i = i + 1) begin
                        got_byte = wire_bytes[50 + i];
                        want_byte = event_data[EVENT_BYTES * events_received + i];
                        if (event_kind[EVENT_BYTES * events_received + i] != 2'd0)
                            want_byte = got_byte;
                        if (got_byte !== want_byte) begin
                            differences = differences + 1;
                            if (first < 0)
                                first = i;
                        end
                    end
                    event_commit[events_received] = {wire_bytes[60], wire_bytes[61]};
                    for (i = 0; i < HEADER_BYTES; i = i + 1)
                        event_header[HEADER_BYTES * events_received + i] = wire_bytes[8 + i];
                    if (differences > 0) begin
                        $display("  got event number %0d, flags %02h, crossing %0d, commit %0d, orbit %0d",
                                 {wire_bytes[54], wire_bytes[55], wire_bytes[56], wire_bytes[57]}, wire_bytes[53],
                                 {wire_bytes[58], wire_bytes[59]}, {wire_bytes[60], wire_bytes[61]},
                                 {wire_bytes[62], wire_bytes[63], wire_bytes[64], wire_bytes[65]});
                        i = EVENT_BYTES * events_received;
                        $display("  expected number %0d, flags %02h, crossing %0d, commit %0d, orbit %0d",
                                 {event_data[i + 4], event_data[i + 5], event_data[i + 6], event_data[i + 7]},
                                 event_data[i + 3], {event_data[i + 8], event_data[i + 9]},
                                 (event_kind[i + 10] == 2'd2) ? {wire_bytes[60], wire_bytes[61]} : {event_data[i + 10], event_data[i + 11]},
                                 {event_data[i + 12], event_data[i + 13], event_data[i + 14], event_data[i + 15]});
                        want_byte = event_data[EVENT_BYTES * events_received + first];
                        readout_problem($sformatf("event %0d differs in %0d bytes, first at byte %0d (expected %02h, got %02h)",
                                                  events_received, differences, first, want_byte, wire_bytes[50 + first]));
                    end else begin
                        events_matched = events_matched + 1;
                        if (verbose)
                            $display("EVENT %0d matches", events_received);
                    end
                    events_received = events_received + 1;
                end
            end
        end
    endtask

endmodule
