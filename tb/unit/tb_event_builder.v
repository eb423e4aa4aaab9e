`timescale 1ps / 1ps

module tb_event_builder;

    localparam integer LINES_MAX = 20000;
    localparam integer EXPECTED_MAX = 2048;
    localparam integer EVENT_BITS = 178 * 8;
    localparam integer SMOKE_EVENTS = 4;
    localparam integer RESET_CYCLES = 8;
    localparam integer HOST_RELEASE_DELAY = 3;      // host125 cycles between the core and host side releases

    localparam [3:0] NONE = 0, STALL = 1, RESUME = 2, CORE_RESET = 3, READOUT_ON = 4, READOUT_OFF = 5,
                     LATENCY = 6, CLEAR = 7, CHECK = 8;
    localparam [3:0] SENT = 1, DROPPED = 2, REFUSED = 3, TOTAL = 4;

    // CLOCKS
    reg clk = 1'b0;
    reg host_clk = 1'b0;

    always begin
        #4158 clk = 1'b1;
        #4159 clk = 1'b0;
    end

    always #4000 host_clk = ~host_clk;

    // FILES
    reg [3:0]   line_action [0:LINES_MAX-1];
    reg [15:0]  line_argument [0:LINES_MAX-1];
    reg [7:0]   line_bits [0:LINES_MAX-1];
    reg [11:0]  line_crossing [0:LINES_MAX-1];
    reg [87:0]  line_vertex [0:LINES_MAX-1];
    reg [155:0] line_left [0:LINES_MAX-1];
    reg [155:0] line_right [0:LINES_MAX-1];
    integer     lines;

    reg [3:0]            expected_kind [0:EXPECTED_MAX-1];
    reg [31:0]           expected_number [0:EXPECTED_MAX-1];
    reg [7:0]            expected_mask [0:EXPECTED_MAX-1];
    reg [7:0]            expected_value [0:EXPECTED_MAX-1];
    reg [3:0]            expected_mode [0:EXPECTED_MAX-1];
    reg [EVENT_BITS-1:0] expected_bytes [0:EXPECTED_MAX-1];
    integer              expected_count;
    reg [EVENT_BITS-1:0] smoke_events [0:SMOKE_EVENTS-1];

    // PLANTED ERRORS
    reg plant_expected, plant_smoke, plant_readout, plant_count, plant_gray, plant_stall, plant_number;

    // COMMIT NUMBER
    // The shadows change the number and the commit crossing together, here at random core cycles. The
    // commit crossing carries the number in its low bits, so the header shows which number the event
    // must hold in word 25.
    reg [3:0] commit_number = 4'd0;
    reg [3:0] commit_number_late = 4'd0;
    integer   number_seed = 11;

    always @(negedge clk) begin
        commit_number_late <= commit_number;
        if (($random(number_seed) & 31) == 0)
            commit_number <= commit_number + 4'd1;
    end

    // DUT
    reg  [2:0]   core_reset = 3'b111;
    reg  [2:0]   readout_reset = 3'b111;
    reg          host_reset = 1'b1;
    reg  [87:0]  vertex_frames = 88'd0;
    reg          vertex_good = 1'b0;
    reg          vertex_accept = 1'b0;
    reg  [11:0]  crossing = 12'd0;
    reg          synced = 1'b0;
    reg          bc0_error = 1'b0;
    reg  [155:0] left_frame = 156'd0;
    reg  [155:0] right_frame = 156'd0;
    reg          left_good = 1'b0;
    reg          right_good = 1'b0;
    reg  [8:0]   accept_latency = 9'd2;
    reg          counter_clear = 1'b0;

    wire [35:0]  crossing_index;
    wire [31:0]  orbit;
    wire [8:0]   ring_address;
    wire [503:0] ring_code;
    wire         ring_collision;
    wire [23:0]  written_copies;
    wire [7:0]   written_gray = written_copies[7:0];
    reg  [7:0]   read_gray = 8'd0;
    reg  [11:0]  read_address = 12'd0;
    wire [63:0]  read_data;
    wire [15:0]  events_dropped;

    ring_buffer ring (
        .clk(clk),
        .reset(core_reset),
        .vertex_frames(vertex_frames),
        .vertex_good(vertex_good),
        .crossing(crossing),
        .synced(synced),
        .orbit_start(synced && crossing == 12'd0),
        .bc0_error(bc0_error),
        .left_frame(left_frame),
        .left_good(left_good),
        .right_frame(right_frame),
        .right_good(right_good),
        .crossing_index(crossing_index),
        .orbit(orbit),
        .read_address(ring_address),
        .read_code(ring_code),
        .read_collision(ring_collision)
    );

    event_builder dut (
        .clk(clk),
        .reset(core_reset),
        .readout_reset(readout_reset),
        .vertex_accept(vertex_accept),
        .synced(synced),
        .accept_latency(accept_latency),
        .commit_crossing({8'd0, plant_number ? commit_number_late : commit_number}),
        .commit_number(commit_number),
        .counter_clear({3{counter_clear}}),
        .events_dropped(events_dropped),
        .crossing_index(crossing_index),
        .orbit(orbit),
        .ring_address(ring_address),
        .ring_code(ring_code),
        .ring_collision(ring_collision),
        .written_gray(written_copies),
        .read_gray({3{read_gray}}),
        .host_clk(host_clk),
        .read_address(read_address),
        .read_data(read_data)
    );

    // RESULTS
    integer failures = 0;
    integer received = 0;
    integer expected_next = 0;
    reg [15:0] numbers_seen = 16'd0;

    task fail;
        input [8*96-1:0] what;
        input integer value;
        begin
            failures = failures + 1;
            if (failures <= 20)
                $display("FAIL %0s (%0d) at %0t ps", what, value, $time);
        end
    endtask

    function [7:0] gray_to_binary;
        input [7:0] gray;
        integer k;
        begin
            gray_to_binary[7] = gray[7];
            for (k = 6; k >= 0; k = k - 1)
                gray_to_binary[k] = gray_to_binary[k + 1] ^ gray[k];
        end
    endfunction

    function [7:0] binary_to_gray;
        input [7:0] binary;
        binary_to_gray = binary ^ (binary >> 1);
    endfunction

    // GRAY MONITOR
    // Every change of the event counter seen by host125 moves one bit and counts up by one.
    reg  [7:0] gray_last = 8'd0;
    wire [7:0] gray_seen = plant_gray ? gray_to_binary(written_gray) : written_gray;
    integer    gray_steps = 0;

    always @(posedge clk) begin
        if (written_copies[15:8] != written_gray || written_copies[23:16] != written_gray)
            fail("copies of the event counter differ", written_copies[15:0]);
        if (gray_seen != gray_last) begin
            if (readout_reset[0] && gray_seen == 8'd0)
                ;
            else if (((gray_seen ^ gray_last) & ((gray_seen ^ gray_last) - 8'd1)) != 8'd0 ||
                     gray_to_binary(gray_seen) != gray_to_binary(gray_last) + 8'd1)
                fail("event counter step is not one Gray step", gray_seen);
            else
                gray_steps = gray_steps + 1;
        end
        gray_last <= gray_seen;
    end

    // READER
    // Stands in for the MAC: reads a completed event word by word with random gaps and checks it.
    reg        stalled = 1'b0;
    reg [7:0]  written_sync1 = 8'd0, written_sync2 = 8'd0;
    reg [1:0]  reader_state = 2'd0;
    reg [4:0]  issue_word = 5'd0;
    reg [6:0]  slot = 7'd0;
    reg [4:0]  pipe_valid = 5'd0;           // read_data three edges after the address is sampled
    reg [24:0] pipe_word = 25'd0;
    reg [63:0] words [0:31];
    integer    gap = 0;
    integer    seed = 5;

    always @(posedge host_clk)
        if (host_reset) begin
            written_sync1 <= 8'd0;
            written_sync2 <= 8'd0;
        end else begin
            written_sync1 <= written_gray;
            written_sync2 <= written_sync1;
        end

    always @(posedge host_clk) begin
        if (pipe_valid[4])
            words[pipe_word[24:20]] <= read_data;
        pipe_valid <= {pipe_valid[3:0], reader_state == 2'd1};
        pipe_word <= {pipe_word[19:0], issue_word};

        if (host_reset) begin
            reader_state <= 2'd0;
            read_gray <= 8'd0;
            pipe_valid <= 5'd0;
        end else
            case (reader_state)
                2'd0:
                    if (gap > 0)
                        gap = gap - 1;
                    else if (!stalled && written_sync2 != read_gray) begin
                        slot <= gray_to_binary(read_gray);
                        issue_word <= 5'd0;
                        reader_state <= 2'd1;
                    end
                2'd1: begin
                    read_address <= {slot, issue_word};
                    if (issue_word == 5'd25)
                        reader_state <= 2'd2;
                    else
                        issue_word <= issue_word + 5'd1;
                end
                2'd2:
                    if (pipe_valid == 5'd0) begin
                        check_event;
                        read_gray <= binary_to_gray(gray_to_binary(read_gray) + 8'd1);
                        gap = ($random(seed) & 7) == 0 ? $random(seed) & 15 : 0;
                        reader_state <= 2'd0;
                    end
                default:
                    reader_state <= 2'd0;
            endcase
    end

    // EVENT CHECK
    reg [EVENT_BITS-1:0] event_bytes;
    reg [7:0]            event_byte;
    integer              m, o, k;

    task assemble;
        begin
            for (k = 0; k < 16; k = k + 1)
                event_bytes[EVENT_BITS-1-8*k -: 8] = words[k / 8][63-8*(k%8) -: 8];
            for (m = 0; m < 3; m = m + 1)
                for (o = 0; o < 54; o = o + 1)
                    event_bytes[EVENT_BITS-1-8*(16+54*m+o) -: 8] = words[2+8*m+o/8][63-8*(o%8) -: 8];
        end
    endtask

    function [7:0] byte_of;
        input [EVENT_BITS-1:0] data;
        input integer index;
        byte_of = data[EVENT_BITS-1-8*index -: 8];
    endfunction

    task check_event;
        reg [EVENT_BITS-1:0] want;
        reg [31:0]           number;
        integer              b, wrong;
        begin
            assemble;
            number = event_bytes[EVENT_BITS-33 -: 32];

            // commit number against the commit crossing of the header, which the model gives as 0
            if (words[25][63:4] !== 60'd0 || byte_of(event_bytes, 11) !== {4'd0, words[25][3:0]})
                fail("commit number of word 25 differs from the header, event", number);
            event_bytes[EVENT_BITS-1-8*11 -: 8] = event_bytes[EVENT_BITS-1-8*11 -: 8] ^ {4'd0, words[25][3:0]};
            numbers_seen = numbers_seen | (16'd1 << words[25][3:0]);

            if (received < SMOKE_EVENTS && event_bytes !== smoke_events[received])
                fail("event differs from tests/cases/smoke/events.hex, event", received);

            while (expected_next < expected_count && expected_kind[expected_next] != SENT &&
                   expected_kind[expected_next] != TOTAL) begin
                if (expected_kind[expected_next] == DROPPED && number == expected_number[expected_next])
                    fail("a dropped or discarded event was sent, number", number);
                expected_next = expected_next + 1;
            end

            if (expected_next >= expected_count || expected_kind[expected_next] != SENT)
                fail("event beyond the expected list, number", number);
            else begin
                want = expected_bytes[expected_next];
                wrong = 0;
                if (number !== expected_number[expected_next])
                    wrong = 1;
                if (((byte_of(event_bytes, 3) ^ expected_value[expected_next]) & expected_mask[expected_next]) != 0)
                    wrong = 1;
                for (b = 0; b < 178; b = b + 1)
                    if (b != 3 && (expected_mode[expected_next] == 0 || b < 8) && byte_of(event_bytes, b) !== byte_of(want, b))
                        wrong = 1;
                if (wrong) begin
                    fail("event bytes differ from the model, expected entry", expected_next);
                    if (failures <= 5) begin
                        $display("  got  %h", event_bytes);
                        $display("  want %h (flags %h under %h)", want, expected_value[expected_next],
                                 expected_mask[expected_next]);
                    end
                end
                expected_next = expected_next + 1;
            end
            received = received + 1;
        end
    endtask

    // STREAM
    // Crossing j of a segment drives the vertex bus in cycles 3j+4 to 3j+6, the crossing number and
    // status in 3j+5 to 3j+7 and the arm frames in 3j+11 to 3j+13. Cycle 0 is the first cycle after a
    // core reset, in which every unit is at crossing phase 0.
    integer segment_base = 0;
    integer segment_lines = 0;
    integer cycle = 0;
    integer line_index;

    function integer line_of;
        input integer first;
        begin
            if (cycle < first || (cycle - first) / 3 >= segment_lines)
                line_of = -1;
            else
                line_of = segment_base + (cycle - first) / 3;
        end
    endfunction

    task drive;
        integer jv, jc, ja;
        begin
            jv = line_of(4);
            jc = line_of(5);
            ja = line_of(11);
            vertex_frames = jv < 0 ? 88'd0 : line_vertex[jv];
            vertex_good = jv < 0 ? 1'b0 : line_bits[jv][1];
            vertex_accept = jv < 0 ? 1'b0 : line_bits[jv][5];
            synced = jc < 0 ? 1'b0 : line_bits[jc][0];
            bc0_error = jc < 0 ? 1'b0 : line_bits[jc][2];
            crossing = jc < 0 ? 12'd0 : line_crossing[jc];
            left_frame = ja < 0 ? 156'd0 : line_left[ja];
            right_frame = ja < 0 ? 156'd0 : line_right[ja];
            left_good = ja < 0 ? 1'b0 : line_bits[ja][3];
            right_good = ja < 0 ? 1'b0 : line_bits[ja][4];
        end
    endtask

    function integer segment_length;
        input integer first;
        integer j;
        begin
            segment_length = lines - first;
            for (j = lines - 1; j >= first; j = j - 1)
                if (line_action[j] == CORE_RESET)
                    segment_length = j - first + 1;
        end
    endfunction

    // FILE READING
    integer file, status, count;
    reg [3:0]   f_action;
    reg [15:0]  f_argument;
    reg [7:0]   f_bits;
    reg [11:0]  f_crossing;
    reg [87:0]  f_vertex;
    reg [155:0] f_left, f_right;
    reg [31:0]  f_number;
    reg [7:0]   f_mask, f_value;
    reg [3:0]   f_kind, f_mode;
    reg [EVENT_BITS-1:0] f_bytes;
    reg [8*256-1:0] directory;
    reg [8*1024-1:0] text;

    task skip_comments;
        integer c;
        begin
            c = $fgetc(file);
            while (c == "/") begin
                status = $fgets(text, file);
                c = $fgetc(file);
            end
            status = $ungetc(c, file);
        end
    endtask

    task load;
        begin
            if (!$value$plusargs("vectors=%s", directory)) begin
                $display("FAIL no +vectors= directory given");
                $fatal(1);
            end
            file = $fopen({directory, "/eb_stream.txt"}, "r");
            if (file == 0) begin
                $display("FAIL eb_stream.txt missing");
                $fatal(1);
            end
            skip_comments;
            lines = 0;
            while (!$feof(file) && lines < LINES_MAX) begin
                count = $fscanf(file, "%h %h %h %h %h %h %h\n", f_action, f_argument, f_bits, f_crossing,
                                f_vertex, f_left, f_right);
                if (count == 7) begin
                    line_action[lines] = f_action;
                    line_argument[lines] = f_argument;
                    line_bits[lines] = f_bits;
                    line_crossing[lines] = f_crossing;
                    line_vertex[lines] = f_vertex;
                    line_left[lines] = f_left;
                    line_right[lines] = f_right;
                    lines = lines + 1;
                end else if (count != -1) begin
                    $display("FAIL eb_stream.txt line %0d unreadable", lines + 3);
                    $fatal(1);
                end
            end
            $fclose(file);

            file = $fopen({directory, "/eb_expected.txt"}, "r");
            if (file == 0) begin
                $display("FAIL eb_expected.txt missing");
                $fatal(1);
            end
            skip_comments;
            expected_count = 0;
            while (!$feof(file) && expected_count < EXPECTED_MAX) begin
                count = $fscanf(file, "%h %h %h %h %h %h\n", f_kind, f_number, f_mask, f_value, f_mode, f_bytes);
                if (count == 6) begin
                    expected_kind[expected_count] = f_kind;
                    expected_number[expected_count] = f_number;
                    expected_mask[expected_count] = f_mask;
                    expected_value[expected_count] = f_value;
                    expected_mode[expected_count] = f_mode;
                    expected_bytes[expected_count] = f_bytes;
                    expected_count = expected_count + 1;
                end else if (count != -1) begin
                    $display("FAIL eb_expected.txt entry %0d unreadable", expected_count);
                    $fatal(1);
                end
            end
            $fclose(file);

            if (!$value$plusargs("smoke=%s", text))
                text = "tests/cases/smoke/events.hex";
            $readmemh(text, smoke_events);
            if (lines < 1000 || expected_count < 100 || expected_kind[expected_count-1] != TOTAL ||
                smoke_events[SMOKE_EVENTS-1] === {EVENT_BITS{1'bx}}) begin
                $display("FAIL vector files short (%0d crossings, %0d expected entries)", lines, expected_count);
                $fatal(1);
            end
        end
    endtask

    // SCENARIO
    integer j, k2, pending_readout_off, pending_core_reset, finished;
    integer wait_cycles;

    initial begin
        plant_expected = $test$plusargs("plant_expected");
        plant_smoke = $test$plusargs("plant_smoke");
        plant_readout = $test$plusargs("plant_readout");
        plant_count = $test$plusargs("plant_count");
        plant_gray = $test$plusargs("plant_gray");
        plant_stall = $test$plusargs("plant_stall");
        plant_number = $test$plusargs("plant_number");
        load;
        if (plant_expected)
            expected_bytes[10][EVENT_BITS-1-8*100] = ~expected_bytes[10][EVENT_BITS-1-8*100];
        if (plant_smoke)
            smoke_events[2][7] = ~smoke_events[2][7];

        repeat (6) @(negedge clk);
        host_reset = 1'b0;
        readout_reset = 3'b000;
        finished = 0;
        segment_base = 0;

        while (!finished) begin
            // a core reset is held here; the last edge that sees it starts cycle 0
            segment_lines = segment_length(segment_base);
            @(posedge clk);
            @(negedge clk);
            core_reset = 3'b000;
            cycle = 0;
            pending_readout_off = -1;
            pending_core_reset = -1;

            while (pending_core_reset < 0 || cycle < pending_core_reset) begin
                // actions at cycle 0 of their crossing
                if (cycle % 3 == 0 && cycle / 3 < segment_lines) begin
                    j = segment_base + cycle / 3;
                    case (line_action[j])
                        STALL: stalled = 1'b1;
                        RESUME: stalled = plant_stall;
                        CORE_RESET: pending_core_reset = cycle + line_argument[j];
                        READOUT_ON: readout_reset = 3'b111;
                        READOUT_OFF: pending_readout_off = cycle + line_argument[j] + 1;
                        LATENCY: accept_latency = line_argument[j];
                        CLEAR: counter_clear = 1'b1;
                        CHECK:
                            if (events_dropped !== line_argument[j] + (plant_count ? 1 : 0))
                                fail("EVENTS_DROPPED differs before the clear, reads", events_dropped);
                        default: ;
                    endcase
                    if (line_action[j] == READOUT_ON)
                        host_reset = 1'b1;
                end else
                    counter_clear = 1'b0;

                if (cycle == pending_readout_off) begin
                    readout_reset = 3'b000;
                    fork
                        begin
                            repeat (HOST_RELEASE_DELAY) @(posedge host_clk);
                            @(negedge host_clk);
                            host_reset = 1'b0;
                        end
                    join_none
                end

                drive;

                if (segment_base + segment_lines >= lines && cycle / 3 > segment_lines + 40) begin
                    finished = 1;
                    pending_core_reset = cycle;
                end

                @(negedge clk);
                cycle = cycle + 1;
            end

            if (!finished) begin
                core_reset = 3'b111;
                if (plant_readout) begin
                    readout_reset = 3'b111;
                    host_reset = 1'b1;
                end
                cycle = -1;
                drive;
                repeat (RESET_CYCLES) @(negedge clk);
                if (plant_readout) begin
                    readout_reset = 3'b000;
                    host_reset = 1'b0;
                end
                segment_base = segment_base + segment_lines;
            end
        end

        // DRAIN
        wait_cycles = 0;
        while (wait_cycles < 400000 && (expected_next < expected_count - 1 || reader_state != 2'd0 ||
                                         written_sync2 != read_gray)) begin
            @(posedge host_clk);
            wait_cycles = wait_cycles + 1;
            while (expected_next < expected_count && expected_kind[expected_next] != SENT &&
                   expected_kind[expected_next] != TOTAL)
                expected_next = expected_next + 1;
        end

        if (expected_next < expected_count - 1)
            fail("events never sent, first missing expected entry", expected_next);
        if (events_dropped !== expected_number[expected_count-1])
            fail("EVENTS_DROPPED at the end, reads", events_dropped);
        if (gray_steps < 3 * 256)
            fail("event counter turned fewer than three times, steps", gray_steps);
        if (numbers_seen !== 16'hFFFF)
            fail("events did not carry every commit number, seen", numbers_seen);

        if (failures == 0)
            $display("PASS tb_event_builder: %0d events compared with the model over %0d crossings, %0d Gray steps",
                     received, lines, gray_steps);
        else begin
            $display("FAIL tb_event_builder: %0d failures, %0d events received", failures, received);
            $fatal(1);
        end
        $finish;
    end

    initial begin
        #2000000000;
        $display("FAIL tb_event_builder time-out");
        $fatal(1);
    end

endmodule
