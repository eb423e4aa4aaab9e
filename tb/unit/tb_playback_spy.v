`timescale 1ns / 1ps

module tb_playback_spy;

    localparam ORBIT = 3564;
    localparam [18:0] PLAYBACK_CONTROL = 19'h060, PLAYBACK_START = 19'h062, PLAYBACK_LENGTH = 19'h064,
                      PLAYBACK_STATUS = 19'h066, SPY_CONTROL = 19'h068, SPY_POST = 19'h06A,
                      SPY_STATUS = 19'h06C, CORRECTED = 19'h06E;
    localparam [3:0] PLAY_ARM = 4'b0001, PLAY_STOP = 4'b0010, SPY_ARM = 4'b0100, SPY_STOP = 4'b1000;

    // CLOCKS
    parameter real HOST_HALF = 8.000;   // host62, 4.000 for host125

    reg host_clk = 1'b0, clk = 1'b0;

    always #(HOST_HALF) host_clk = !host_clk;
    always #4.1585 clk = !clk;

    // DEVICE
    reg  [2:0]   host_reset = 3'b111;
    reg          clock_lost = 1'b0;
    reg  [2:0]   counter_clear = 3'b000;
    reg          aux_request = 1'b0;
    reg  [18:1]  aux_address = 18'd0;
    reg          aux_write = 1'b0;
    reg  [15:0]  aux_write_data = 16'd0;
    wire         aux_done, aux_error;
    wire [15:0]  aux_read_data;
    reg  [3:0]   aux_command = 4'd0;

    reg  [2:0]   core_reset = 3'b111;
    wire [11:0]  crossing;
    wire         synced;
    wire [155:0] left_frame, right_frame;
    wire         left_good, right_good;
    wire [87:0]  vertex_frames;
    wire         vertex_good, vertex_accept;
    wire [119:0] output_frame;
    wire         vertex_play_valid, left_play_valid, right_play_valid;
    wire [89:0]  vertex_play;
    wire [155:0] left_play, right_play;

    playback_spy dut (
        .host_clk(host_clk), .host_reset(host_reset), .clock_lost(clock_lost), .counter_clear(counter_clear),
        .aux_request(aux_request), .aux_address(aux_address), .aux_write(aux_write),
        .aux_write_data(aux_write_data), .aux_done(aux_done), .aux_error(aux_error),
        .aux_read_data(aux_read_data), .aux_command(aux_command),
        .clk(clk), .reset(core_reset), .orbit_length(12'd3564), .crossing(crossing), .synced(synced),
        .left_frame(left_frame), .right_frame(right_frame), .left_good(left_good), .right_good(right_good),
        .vertex_frames(vertex_frames), .vertex_good(vertex_good), .vertex_accept(vertex_accept),
        .output_frame(output_frame),
        .vertex_play_valid(vertex_play_valid), .vertex_play(vertex_play),
        .left_play_valid(left_play_valid), .left_play(left_play),
        .right_play_valid(right_play_valid), .right_play(right_play)
    );

    integer failures = 0;
    integer checks = 0;

    task fail(input [8*80-1:0] what);
        begin
            failures = failures + 1;
            if (failures < 30)
                $display("FAIL %0t: %0s", $time, what);
        end
    endtask

    // CORE STIMULUS
    // Cycle t counts from the first cycle after the core reset, which is phase 0 of crossing 0. A field held
    // from cycle c of crossing n shows the value of n = (t - c) / 3.
    // A reset pulse on one copy alone is an upset of that copy and must change nothing, so the cycle count
    // follows the vote of the three copies.
    integer t = 0;
    wire    core_reset_voted = core_reset[0] && core_reset[1] || core_reset[0] && core_reset[2] ||
                               core_reset[1] && core_reset[2];

    always @(posedge clk)
        t <= core_reset_voted ? 0 : t + 1;

    function integer crossing_of(input integer cycle, input integer held_from);
        crossing_of = (cycle - held_from + 3000) / 3 - 1000;
    endfunction

    function [159:0] pattern(input integer n, input integer salt);
        reg [31:0] x;
        integer k;
        begin
            x = n * 32'h9E3779B1 + salt * 32'h85EBCA77 + 32'h1234567;
            for (k = 0; k < 5; k = k + 1) begin
                x = x ^ (x << 13);
                x = x ^ (x >> 17);
                x = x ^ (x << 5);
                pattern[32*k +: 32] = x;
            end
        end
    endfunction

    integer accept_at = -100;           // crossing with an accept
    integer unsynced_accept_at = -100;  // crossing with an accept before the counter is synchronized

    function [11:0] number_of(input integer n);
        number_of = (n < 0) ? 12'd0 : n % ORBIT;
    endfunction

    assign crossing = number_of(crossing_of(t, 5));
    assign synced = crossing_of(t, 5) != unsynced_accept_at;
    assign left_frame = pattern(crossing_of(t, 9), 1);
    assign right_frame = pattern(crossing_of(t, 9), 2);
    assign left_good = pattern(crossing_of(t, 11), 3) & 1;
    assign right_good = pattern(crossing_of(t, 11), 3) >> 1 & 1;
    assign vertex_frames = pattern(crossing_of(t, 4), 4);
    assign vertex_good = pattern(crossing_of(t, 4), 3) >> 2 & 1;
    assign vertex_accept = crossing_of(t, 4) == accept_at || crossing_of(t, 4) == unsynced_accept_at;
    assign output_frame = pattern(crossing_of(t, -3), 5);

    integer crossing_now;

    always @*
        crossing_now = crossing_of(t, 0);

    // HOST ACCESS
    reg [15:0] read_value;
    reg        read_error;

    task access(input write, input [18:0] offset, input [15:0] data);
        integer wait_cycles;
        begin
            @(posedge host_clk);
            aux_request <= 1'b1;
            aux_address <= offset[18:1];
            aux_write <= write;
            aux_write_data <= data;
            @(posedge host_clk);
            aux_request <= 1'b0;
            wait_cycles = 0;
            while (!aux_done && wait_cycles < 64) begin
                @(posedge host_clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!aux_done)
                fail("no aux_done within 64 cycles");
            read_value = aux_read_data;
            read_error = aux_error;
            @(posedge host_clk);
        end
    endtask

    task write_ok(input [18:0] offset, input [15:0] data);
        begin
            access(1'b1, offset, data);
            checks = checks + 1;
            if (read_error) begin
                $display("       write %05x %04x", offset, data);
                fail("write ended with BERR");
            end
        end
    endtask

    task write_berr(input [18:0] offset, input [15:0] data);
        begin
            access(1'b1, offset, data);
            checks = checks + 1;
            if (!read_error) begin
                $display("       write %05x %04x", offset, data);
                fail("write did not end with BERR");
            end
        end
    endtask

    task read_expect(input [18:0] offset, input [15:0] expected);
        begin
            access(1'b0, offset, 16'd0);
            checks = checks + 1;
            if (read_error || read_value !== expected) begin
                $display("       read %05x gave %04x (BERR %0d), expected %04x", offset, read_value, read_error,
                         expected);
                fail("read mismatch");
            end
        end
    endtask

    task read_word(input [18:0] offset);
        begin
            access(1'b0, offset, 16'd0);
            if (read_error) begin
                $display("       read %05x", offset);
                fail("read ended with BERR");
            end
        end
    endtask

    task read_berr(input [18:0] offset);
        begin
            access(1'b0, offset, 16'd0);
            checks = checks + 1;
            if (!read_error) begin
                $display("       read %05x", offset);
                fail("read did not end with BERR");
            end
        end
    endtask

    integer command_crossing;

    task command(input [3:0] bits);
        begin
            @(posedge host_clk);
            aux_command <= bits;
            command_crossing = crossing_now;
            @(posedge host_clk);
            aux_command <= 4'd0;
        end
    endtask

    task wait_crossings(input integer count);
        integer target;
        begin
            target = crossing_of(t, 0) + count;
            while (crossing_of(t, 0) < target)
                @(posedge clk);
        end
    endtask

    function [18:0] playback_offset(input integer entry, input integer word);
        playback_offset = 19'h08000 + 19'h80 * entry + 2 * word;
    endfunction

    function [18:0] spy_offset(input integer entry, input integer word);
        spy_offset = 19'h10000 + 19'h80 * entry + 2 * word;
    endfunction

    // PLAYBACK CONTENT
    reg [11:0] entry_word [0:128*34-1];

    function [155:0] entry_arm(input integer entry, input integer arm);
        integer l;
        begin
            for (l = 0; l < 13; l = l + 1)
                entry_arm[12*l +: 12] = entry_word[34*entry + 13*arm + l];
        end
    endfunction

    function [43:0] entry_vertex(input integer entry, input integer frame);
        integer p;
        begin
            for (p = 0; p < 4; p = p + 1)
                if (p < 3)
                    entry_vertex[12*p +: 12] = entry_word[34*entry + 26 + 4*frame + p];
                else
                    entry_vertex[36 +: 8] = entry_word[34*entry + 26 + 4*frame + p][7:0];
        end
    endfunction

    // PLAYBACK CHECK
    // The run is expected from run_first for run_length crossings. Crossings from stop_from on may end the
    // run, and once a crossing is not played no later one is.
    integer run_first = -1000000;
    integer run_length = 0;
    integer stop_from = 1000000;
    reg [2:0] run_sources = 3'd0;
    integer played_seen = 0;
    integer vertex_played = 0;
    integer ended_at = 1000000;

    function expect_run(input integer n);
        expect_run = n >= run_first && n < run_first + run_length;
    endfunction

    always @(posedge clk) begin : check_vertex
        integer n, entry;
        reg expected;
        if (!core_reset_voted && t % 3 == 0 && t >= 3) begin
            n = crossing_of(t, 3);
            entry = (n - run_first) % 128;
            expected = expect_run(n) && run_sources[2] && n < ended_at;
            checks = checks + 1;
            if (expected && !vertex_play_valid && n >= stop_from)
                ended_at = n;
            else if (vertex_play_valid !== expected) begin
                $display("       crossing %0d vertex valid %b, expected %b", n, vertex_play_valid, expected);
                fail("vertex playback valid");
            end
            if (vertex_play_valid) begin
                vertex_played = vertex_played + 1;
                if (vertex_play !== {^entry_vertex(entry, 1), entry_vertex(entry, 1), ^entry_vertex(entry, 0),
                                     entry_vertex(entry, 0)}) begin
                    $display("       crossing %0d entry %0d", n, entry);
                    fail("vertex playback frames");
                end
            end
        end
    end

    always @(posedge clk) begin : check_arms
        integer n, entry;
        reg expected_left, expected_right;
        if (!core_reset_voted && t % 3 == 0 && t >= 6) begin
            n = crossing_of(t, 6);
            entry = (n - run_first) % 128;
            expected_left = expect_run(n) && run_sources[0] && n < ended_at;
            expected_right = expect_run(n) && run_sources[1] && n < ended_at;
            checks = checks + 1;
            if ((expected_left || expected_right) && !left_play_valid && !right_play_valid && n >= stop_from) begin
                ended_at = n;
                expected_left = 1'b0;
                expected_right = 1'b0;
            end
            if (left_play_valid !== expected_left || right_play_valid !== expected_right) begin
                $display("       crossing %0d arm valid %b %b, expected %b %b", n, left_play_valid,
                         right_play_valid, expected_left, expected_right);
                fail("arm playback valid");
            end
            if (left_play_valid || right_play_valid)
                played_seen = played_seen + 1;
            if (left_play_valid && left_play !== entry_arm(entry, 0)) begin
                $display("       crossing %0d entry %0d left", n, entry);
                fail("left playback frame");
            end
            if (right_play_valid && right_play !== entry_arm(entry, 1)) begin
                $display("       crossing %0d entry %0d right", n, entry);
                fail("right playback frame");
            end
        end
    end

    // SPY CHECK
    // Entry e holds crossing first + (e - oldest) mod 128. Every word of the entry is compared.
    task check_spy_entry(input integer entry, input integer n, input active_expected);
        integer w;
        reg [575:0] fields;
        reg [11:0] status_word;
        reg [159:0] left, right, goods, vertex, output_word;
        begin
            left = pattern(n, 1);
            right = pattern(n, 2);
            goods = pattern(n, 3);
            vertex = pattern(n, 4);
            output_word = pattern(n, 5);
            status_word = {7'd0, active_expected, n == accept_at, goods[2:0]};
            fields = {24'd0, status_word, number_of(n), output_word[119:0], 4'd0, vertex[87:44], 4'd0,
                      vertex[43:0], right[155:0], left[155:0]};
            for (w = 0; w < 48; w = w + 1)
                read_expect(spy_offset(entry, w), w < 46 ? {4'd0, fields[12*w +: 12]} : 16'd0);
        end
    endtask

    task wait_status(input [18:0] offset, input [15:0] mask, input [15:0] value, input integer limit);
        integer tries;
        begin
            tries = 0;
            read_word(offset);
            while ((read_value & mask) != value && tries < limit) begin
                wait_crossings(1);
                read_word(offset);
                tries = tries + 1;
            end
            checks = checks + 1;
            if ((read_value & mask) != value) begin
                $display("       %05x reads %04x, waited for %04x under %04x", offset, read_value, value, mask);
                fail("status not reached");
            end
        end
    endtask

    // SINGLE COPY RESETS
    // One and two cycle pulses on each reset copy in turn, at every offset within a two-crossing span, while
    // playback is armed and running and the spy captures
    reg pulse_resets = 1'b0;

    initial begin : single_copy_resets
        integer k, offset, width;
        wait (pulse_resets);
        for (width = 1; width <= 2; width = width + 1)
            for (k = 0; k < 3; k = k + 1)
                for (offset = 0; offset < 6; offset = offset + 1) begin
                    repeat (7 + offset) @(posedge clk);
                    core_reset[k] <= 1'b1;
                    repeat (width) @(posedge clk);
                    core_reset[k] <= 1'b0;
                end
        pulse_resets = 1'b0;
    end

    // SYNCHRONIZER OUTCOMES
    // A set bit of late_playback or late_spy makes that bit of one command chain take a moving toggle one
    // core cycle late, as a first stage that resolves to the old value would.
    reg [8:0] late_playback = 9'd0;     // {c, b, a} of {arm and stop, stop, arm}
    reg [8:0] late_spy = 9'd0;

`define RESOLVE_LATE(block, before, source, late, chain) \
    reg [2:0] before = 3'd0; \
    always @(source) begin : block \
        if (((source ^ before) & late) != 3'd0) begin \
            force chain = (source & ~late) | (before & late); \
            @(posedge clk); \
            #1; \
            release chain; \
        end \
        before = source; \
    end

    `RESOLVE_LATE(playback_late_a, playback_before_a, dut.playback.command_sync.async_in[2:0], late_playback[2:0],
                  dut.playback.command_sync.copy_a.d)
    `RESOLVE_LATE(playback_late_b, playback_before_b, dut.playback.command_sync.async_in[5:3], late_playback[5:3],
                  dut.playback.command_sync.copy_b.d)
    `RESOLVE_LATE(playback_late_c, playback_before_c, dut.playback.command_sync.async_in[8:6], late_playback[8:6],
                  dut.playback.command_sync.copy_c.d)
    `RESOLVE_LATE(spy_late_a, spy_before_a, dut.spy.command_sync.async_in[2:0], late_spy[2:0],
                  dut.spy.command_sync.copy_a.d)
    `RESOLVE_LATE(spy_late_b, spy_before_b, dut.spy.command_sync.async_in[5:3], late_spy[5:3],
                  dut.spy.command_sync.copy_b.d)
    `RESOLVE_LATE(spy_late_c, spy_before_c, dut.spy.command_sync.async_in[8:6], late_spy[8:6],
                  dut.spy.command_sync.copy_c.d)

    // Four cases for an arm and a stop in one write: the arm late, the stop late, and the joint toggle late
    // in two copies and in copy A alone
    function [8:0] late_case(input integer number);
        case (number)
            0: late_case = {3'b001, 3'b001, 3'b001};
            1: late_case = {3'b010, 3'b010, 3'b010};
            2: late_case = {3'b000, 3'b100, 3'b100};
            default: late_case = {3'b000, 3'b000, 3'b100};
        endcase
    endfunction

    // Waits in cycle 2 of a host access, which only a status read behind a command has
    integer waiting_now = 0;
    integer waited_longest = 0;
    integer waited_in_reset = 0;

    always @(posedge host_clk)
        if (dut.host.access_voted[2:0] == 3'd2) begin
            waiting_now = waiting_now + 1;
            if (core_reset_voted && waiting_now > waited_in_reset)
                waited_in_reset = waiting_now;
            else if (!core_reset_voted && waiting_now > waited_longest)
                waited_longest = waiting_now;
        end else
            waiting_now = 0;

    task align(input integer offset);
        begin
            @(posedge clk);
            while (t % 3 != 0)
                @(posedge clk);
            repeat (offset) @(posedge host_clk);
        end
    endtask

    // SEQUENCE
    integer entry, word, n, first, start, oldest, trigger_entry, outcome, offset;
    reg [11:0] data;
    reg [15:0] stopped_status;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_playback_spy.vcd");
            $dumpvars(0, tb_playback_spy);
        end
        repeat (10) @(posedge host_clk);
        host_reset <= 3'b000;
        @(posedge clk);
        core_reset <= 3'b000;
        repeat (10) @(posedge host_clk);

        // Registers after power-on and their limits
        read_expect(PLAYBACK_CONTROL, 16'h0000);
        read_expect(PLAYBACK_LENGTH, 16'h0001);
        read_expect(PLAYBACK_STATUS, 16'h0000);
        read_expect(SPY_STATUS, 16'h0000);
        read_expect(CORRECTED, 16'h0000);
        write_ok(PLAYBACK_CONTROL, 16'hFFFF);
        read_expect(PLAYBACK_CONTROL, 16'h0007);
        write_ok(PLAYBACK_START, 16'hF123);
        read_expect(PLAYBACK_START, 16'h0123);
        write_ok(PLAYBACK_LENGTH, 16'h0FFF);
        write_berr(PLAYBACK_LENGTH, 16'h0000);
        write_berr(PLAYBACK_LENGTH, 16'h1000);
        read_expect(PLAYBACK_LENGTH, 16'h0FFF);
        write_ok(SPY_POST, 16'd127);
        write_berr(SPY_POST, 16'd128);
        read_expect(SPY_POST, 16'd127);
        write_ok(SPY_CONTROL, 16'hFFFF);
        read_expect(SPY_CONTROL, 16'h0003);
        write_berr(PLAYBACK_STATUS, 16'd0);
        write_berr(SPY_STATUS, 16'd0);
        write_berr(CORRECTED, 16'd0);
        read_berr(19'h070);
        write_berr(19'h07E, 16'd0);
        read_berr(19'h0C000);
        read_berr(19'h14000);
        write_berr(spy_offset(3, 4), 16'd0);

        // Load every playback entry, then read it back
        for (entry = 0; entry < 128; entry = entry + 1)
            for (word = 0; word < 34; word = word + 1) begin
                data = pattern(entry * 64 + word, 9);
                entry_word[34*entry + word] = data;
                write_ok(playback_offset(entry, word), {4'hA, data});
            end
        write_ok(playback_offset(7, 34), 16'h0555);
        write_ok(playback_offset(7, 63), 16'h0555);
        for (entry = 0; entry < 128; entry = entry + 1)
            for (word = 0; word < 36; word = word + 1)
                read_expect(playback_offset(entry, word), word < 34 ? entry_word[34*entry + word] : 16'd0);
        read_expect(playback_offset(7, 63), 16'd0);
        $display("tb_playback_spy: loaded and read back 128 entries");

        // Single errors: one data bit of a playback word and one check bit of a spy word. The played frames
        // below pass over the corrected word.
        dut.playback_memory[3].ram.memory[{7'd2, 2'd1}][5] = !dut.playback_memory[3].ram.memory[{7'd2, 2'd1}][5];
        read_expect(playback_offset(2, 3), entry_word[34*2 + 3]);
        read_expect(CORRECTED, 16'd1);

        // Single errors in played vertex words: a data bit of word 28, a used bit of word 29, an unused bit of
        // word 33, which must leave the frame parity alone, and a check bit of word 31
        dut.playback_memory[2].ram.memory[{7'd5, 2'd0}][7] = !dut.playback_memory[2].ram.memory[{7'd5, 2'd0}][7];
        dut.playback_memory[3].ram.memory[{7'd6, 2'd0}][3] = !dut.playback_memory[3].ram.memory[{7'd6, 2'd0}][3];
        dut.playback_memory[7].ram.memory[{7'd7, 2'd0}][10] = !dut.playback_memory[7].ram.memory[{7'd7, 2'd0}][10];
        dut.playback_memory[5].ram.memory[{7'd8, 2'd0}][15] = !dut.playback_memory[5].ram.memory[{7'd8, 2'd0}][15];

        // PLAYBACK RUN OF 300 CROSSINGS WITH AN IMMEDIATE SPY
        write_ok(PLAYBACK_CONTROL, 16'h0007);
        write_ok(PLAYBACK_LENGTH, 16'd300);
        start = number_of(crossing_now + 40);
        write_ok(PLAYBACK_START, start);
        write_ok(SPY_CONTROL, 16'h0002);
        write_ok(SPY_POST, 16'd127);
        command(PLAY_ARM);
        run_first = command_crossing + ((start - command_crossing) % ORBIT + ORBIT) % ORBIT;
        run_length = 300;
        run_sources = 3'b111;
        pulse_resets = 1'b1;
        read_expect(PLAYBACK_STATUS, 16'h0001);
        write_berr(playback_offset(0, 0), 16'd0);
        while (crossing_now < run_first - 20)
            @(posedge clk);
        command(SPY_ARM);
        first = command_crossing;
        wait_status(PLAYBACK_STATUS, 16'h0003, 16'h0002, 100);
        write_berr(playback_offset(9, 9), 16'd0);
        read_berr(spy_offset(0, 0));
        wait_status(SPY_STATUS, 16'h0007, 16'h0004, 200);
        wait_status(PLAYBACK_STATUS, 16'h0003, 16'h0000, 400);
        read_expect(PLAYBACK_STATUS, 16'd300 << 4);
        checks = checks + 1;
        if (vertex_played != 300 || played_seen != 300) begin
            $display("       %0d vertex and %0d arm crossings played", vertex_played, played_seen);
            fail("playback run length");
        end

        // The spy stopped after exactly 128 entries, so the oldest is entry 0
        read_expect(SPY_STATUS, 16'h0004);
        read_word(spy_offset(0, 44));
        first = run_first - 25;
        while (number_of(first) != read_value[11:0])
            first = first + 1;
        for (entry = 0; entry < 128; entry = entry + 1)
            read_expect(spy_offset(entry, 44), number_of(first + entry));
        for (entry = 0; entry < 128; entry = entry + 1)
            if (first + entry == run_first - 1 || first + entry == run_first || entry == 0 || entry == 127 ||
                first + entry == run_first + 77)
                check_spy_entry(entry, first + entry, expect_run(first + entry));
        read_expect(CORRECTED, 16'd1);
        write_ok(playback_offset(0, 0), {4'd0, entry_word[0]});
        $display("tb_playback_spy: playback of 300 crossings and immediate spy done");

        // STOP, AND ARM WHILE PLAYING
        played_seen = 0;
        vertex_played = 0;
        write_ok(PLAYBACK_CONTROL, 16'h0001);
        write_ok(PLAYBACK_LENGTH, 16'd4000);
        start = number_of(crossing_now + 30);
        write_ok(PLAYBACK_START, start);
        command(PLAY_ARM);
        run_first = command_crossing + ((start - command_crossing) % ORBIT + ORBIT) % ORBIT;
        run_length = 4000;
        run_sources = 3'b001;
        while (crossing_now < run_first + 60)
            @(posedge clk);
        command(PLAY_STOP);
        stop_from = command_crossing;
        read_word(PLAYBACK_STATUS);
        stopped_status = read_value;
        wait_crossings(6);
        checks = checks + 1;
        if (stopped_status[1:0] != 2'd0 || stopped_status >> 4 != played_seen || played_seen < 60 ||
            played_seen > 64) begin
            $display("       status %04x right after the stop, %0d crossings played", stopped_status, played_seen);
            fail("stopped run count");
        end
        read_expect(PLAYBACK_STATUS, stopped_status);
        wait_crossings(4);
        run_length = 0;
        stop_from = 1000000;
        ended_at = 1000000;

        played_seen = 0;
        write_ok(PLAYBACK_LENGTH, 16'd50);
        write_ok(PLAYBACK_CONTROL, 16'h0002);
        start = number_of(crossing_now + 30);
        write_ok(PLAYBACK_START, start);
        command(PLAY_ARM);
        run_first = command_crossing + ((start - command_crossing) % ORBIT + ORBIT) % ORBIT;
        run_length = 50;
        run_sources = 3'b010;
        while (crossing_now < run_first + 20)
            @(posedge clk);
        start = number_of(crossing_now + 40);
        write_ok(PLAYBACK_START, start);
        command(PLAY_ARM);
        stop_from = command_crossing;
        wait_status(PLAYBACK_STATUS, 16'h0003, 16'h0001, 20);
        wait_crossings(6);
        // the restarted run
        stop_from = 1000000;
        ended_at = 1000000;
        run_first = command_crossing + ((start - command_crossing) % ORBIT + ORBIT) % ORBIT;
        played_seen = 0;
        wait_status(PLAYBACK_STATUS, 16'h0003, 16'h0002, 100);
        wait_status(PLAYBACK_STATUS, 16'h0003, 16'h0000, 100);
        read_expect(PLAYBACK_STATUS, 16'd50 << 4);
        checks = checks + 1;
        if (played_seen != 50)
            fail("restarted run length");
        $display("tb_playback_spy: stop and restart done");

        // ARM AND STOP IN ONE WRITE, EVERY SYNCHRONIZER OUTCOME
        // The write comes while playing, with PLAYBACK_START a few crossings ahead, so an arm taken after
        // the stop would start a run there. Six host cycle offsets put the late cycle on each core phase.
        for (outcome = 0; outcome < 4; outcome = outcome + 1)
            for (offset = 0; offset < 6; offset = offset + 1) begin
                played_seen = 0;
                write_ok(PLAYBACK_CONTROL, 16'h0001);
                write_ok(PLAYBACK_LENGTH, 16'd4000);
                start = number_of(crossing_now + 12);
                write_ok(PLAYBACK_START, start);
                command(PLAY_ARM);
                run_first = command_crossing + ((start - command_crossing) % ORBIT + ORBIT) % ORBIT;
                run_length = 4000;
                run_sources = 3'b001;
                while (crossing_now < run_first + 4)
                    @(posedge clk);
                write_ok(PLAYBACK_START, number_of(crossing_now + 16));

                late_playback = late_case(outcome);
                align(offset);
                command(PLAY_ARM | PLAY_STOP);
                stop_from = command_crossing;
                read_word(PLAYBACK_STATUS);
                stopped_status = read_value;
                late_playback = 9'd0;
                wait_crossings(24);
                checks = checks + 1;
                if (stopped_status[1:0] != 2'd0 || stopped_status >> 4 != played_seen) begin
                    $display("       outcome %0d offset %0d: status %04x right after, %0d crossings played",
                             outcome, offset, stopped_status, played_seen);
                    fail("arm and stop in one write");
                end
                read_expect(PLAYBACK_STATUS, stopped_status);

                command(PLAY_STOP);
                wait_crossings(4);
                run_length = 0;
                stop_from = 1000000;
                ended_at = 1000000;
            end

        for (outcome = 0; outcome < 4; outcome = outcome + 1)
            for (offset = 0; offset < 6; offset = offset + 1) begin
                late_spy = late_case(outcome);
                align(offset);
                command(SPY_ARM | SPY_STOP);
                wait_status(SPY_STATUS, 16'h7F07, 16'h0004, 20);
                late_spy = 9'd0;
                wait_crossings(8);
                read_expect(SPY_STATUS, 16'h0004);
            end
        $display("tb_playback_spy: arm and stop in one write done");

        // SPY ON ACCEPT
        write_ok(SPY_CONTROL, 16'h0001);
        write_ok(SPY_POST, 16'd10);
        command(SPY_ARM);
        read_berr(spy_offset(5, 5));
        read_expect(SPY_STATUS, 16'h0001);
        unsynced_accept_at = crossing_now + 150;
        accept_at = crossing_now + 200;
        while (crossing_now < accept_at - 3)
            @(posedge clk);
        read_expect(SPY_STATUS, 16'h0001);
        wait_status(SPY_STATUS, 16'h0007, 16'h0004, 40);
        oldest = read_value >> 8 & 16'h7F;
        // 200 or more crossings were written, so the buffer wrapped and the oldest follows the newest
        trigger_entry = (oldest + 128 - 11) % 128;
        read_word(spy_offset(trigger_entry, 44));
        checks = checks + 1;
        if (read_value !== number_of(accept_at))
            fail("spy trigger crossing");
        check_spy_entry(trigger_entry, accept_at, 1'b0);
        check_spy_entry((oldest + 127) % 128, accept_at + 10, 1'b0);
        check_spy_entry(oldest, accept_at + 10 - 127, 1'b0);
        for (entry = 0; entry < 128; entry = entry + 1)
            read_expect(spy_offset((oldest + entry) % 128, 44), number_of(accept_at + 10 - 127 + entry));

        // A single error in a spy word is corrected on read and counted
        dut.spy_memory[2].ram.memory[{7'd9, 2'd0, 1'b1}][12] = !dut.spy_memory[2].ram.memory[{7'd9, 2'd0, 1'b1}][12];
        read_word(spy_offset(9, 5));
        read_expect(CORRECTED, 16'd2);
        // A clear of one copy alone is an upset and must leave the count
        counter_clear <= 3'b010;
        @(posedge host_clk);
        counter_clear <= 3'b000;
        read_expect(CORRECTED, 16'd2);
        counter_clear <= 3'b111;
        @(posedge host_clk);
        counter_clear <= 3'b000;
        read_expect(CORRECTED, 16'd0);
        $display("tb_playback_spy: spy on accept done");

        // SPY STOP AND CORE RESET
        accept_at = -100;
        write_ok(SPY_CONTROL, 16'h0000);
        command(SPY_ARM);
        wait_crossings(50);
        command(SPY_STOP);
        wait_status(SPY_STATUS, 16'h0007, 16'h0004, 20);
        read_expect(SPY_STATUS, 16'h0004);
        read_word(spy_offset(0, 44));
        n = read_value;
        core_reset <= 3'b111;
        repeat (5) @(posedge clk);
        core_reset <= 3'b000;
        wait_crossings(4);
        read_expect(SPY_STATUS, 16'h0004);
        read_expect(spy_offset(0, 44), n);

        command(SPY_ARM);
        write_ok(PLAYBACK_START, number_of(crossing_now + 100));
        command(PLAY_ARM);
        run_first = 1000000;
        wait_status(SPY_STATUS, 16'h0007, 16'h0001, 20);
        wait_status(PLAYBACK_STATUS, 16'h0003, 16'h0001, 20);
        core_reset <= 3'b111;
        repeat (5) @(posedge clk);
        core_reset <= 3'b000;
        wait_crossings(4);
        read_expect(SPY_STATUS, 16'h0000);
        read_expect(PLAYBACK_STATUS, stopped_status);
        write_ok(playback_offset(1, 1), {4'd0, entry_word[35]});
        read_word(spy_offset(1, 1));
        wait_crossings(120);

        // A command during a core reset is dropped. A status read behind it waits to the limit and shows the
        // command as taken.
        core_reset <= 3'b111;
        repeat (6) @(posedge clk);
        command(PLAY_ARM);
        read_expect(PLAYBACK_STATUS, stopped_status | 16'h0001);
        checks = checks + 1;
        if (waited_in_reset < dut.host.WAIT_LIMIT)
            fail("status read during a core reset did not wait to the limit");
        core_reset <= 3'b000;
        wait_crossings(12);
        read_expect(PLAYBACK_STATUS, stopped_status);
        $display("tb_playback_spy: spy stop and core reset done");

        checks = checks + 1;
        if (waited_longest >= dut.host.WAIT_LIMIT)
            fail("status read waited to its limit outside a core reset");
        $display("tb_playback_spy: longest status wait %0d host cycles", waited_longest);

        if (failures == 0)
            $display("PASS tb_playback_spy (%0d checks)", checks);
        else
            $display("FAIL tb_playback_spy (%0d failures, %0d checks)", failures, checks);
        $finish;
    end

    initial begin
        #30_000_000;
        $display("FAIL tb_playback_spy time-out");
        $finish;
    end

endmodule
