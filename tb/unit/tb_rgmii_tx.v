`timescale 1ps / 1ps

module tb_rgmii_tx;

    localparam integer LINES_MAX = 40000;
    localparam integer EXPECTED_MAX = 512;
    localparam integer EVENT_BITS = 178 * 8;
    localparam integer SMOKE_EVENTS = 4;
    localparam integer RESET_CYCLES = 8;
    localparam integer HOST_RELEASE_DELAY = 3;
    localparam integer FRAME_BYTES = 232;           // preamble to frame check
    localparam integer MINIMUM_GAP = 12;
    localparam integer MARGIN_PS = 1000;            // setup and hold the PHY needs at each TXC edge

    localparam [3:0] NONE = 0, CORE_RESET = 3, READOUT_ON = 4, READOUT_OFF = 5, LATENCY = 6;
    localparam [3:0] SENT = 1, DROPPED = 2, REFUSED = 3, TOTAL = 4;

    // READOUT SETTINGS
    // Set n is offered with commit number n, as {port, source IP low, destination IP, source MAC low,
    // destination MAC}. Sets 1 to 3 are committed in the middle of accept bursts, so events of the old
    // number wait in the derandomizer across each commit.
    localparam integer SETS = 4;
    localparam integer COMMIT_DELAY = 6;            // crossings from an offer to the new number in the core

    reg [127:0] set_fields [0:SETS-1];
    integer     commit_accepts [1:SETS-1];

    initial begin
        set_fields[0] = {16'd50123, 16'h2A17, 32'hC0_A8_2A_01, 16'h0007, 48'h00_1B_21_3C_4D_5E};
        set_fields[1] = {16'd50200, 16'h2A18, 32'hC0_A8_2A_02, 16'h0008, 48'h00_1B_21_3C_4D_5F};
        set_fields[2] = {16'd50201, 16'h0101, 32'h0A_00_00_01, 16'h1234, 48'h02_00_00_00_00_01};
        set_fields[3] = {16'd1024, 16'hFFFE, 32'hC0_A8_FF_FF, 16'hBEEF, 48'hFF_FF_FF_FF_FF_FF};
        commit_accepts[1] = 75;
        commit_accepts[2] = 175;
        commit_accepts[3] = 280;
    end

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

    // DUT
    reg  [2:0]   core_reset = 3'b111;
    reg  [2:0]   readout_reset = 3'b111;
    reg  [2:0]   host_reset = 3'b111;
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
    reg  [3:0]   commit_number = 4'd0;
    reg  [2:0]   power_on_reset = 3'b111;
    reg  [131:0] offer = 132'd0;
    reg  [2:0]   offer_toggle = 3'b000;

    wire [35:0]  crossing_index;
    wire [31:0]  orbit;
    wire [8:0]   ring_address;
    wire [503:0] ring_code;
    wire         ring_collision;
    wire [23:0]  written_gray, read_gray;
    wire [11:0]  read_address;
    wire [63:0]  read_data;
    wire [15:0]  events_dropped, events_sent;
    wire         not_empty;
    wire [2:0]   take_request;
    wire [11:0]  take_number;
    wire [47:0]  mac_destination, mac_source;
    wire [31:0]  ip_destination, ip_source;
    wire [15:0]  udp_port;
    wire [7:0]   tx_data;
    wire         tx_enable;
    wire         rgmii_txc, rgmii_tx_ctl;
    wire [3:0]   rgmii_txd;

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

    event_builder builder (
        .clk(clk),
        .reset(core_reset),
        .readout_reset(readout_reset),
        .vertex_accept(vertex_accept),
        .synced(synced),
        .accept_latency(accept_latency),
        .commit_crossing({8'd0, commit_number}),
        .commit_number(commit_number),
        .counter_clear(3'b000),
        .events_dropped(events_dropped),
        .crossing_index(crossing_index),
        .orbit(orbit),
        .ring_address(ring_address),
        .ring_code(ring_code),
        .ring_collision(ring_collision),
        .written_gray(written_gray),
        .read_gray(read_gray),
        .host_clk(host_clk),
        .read_address(read_address),
        .read_data(read_data)
    );

    readout_settings settings (
        .clk(host_clk),
        .reset(power_on_reset),
        .offer(offer),
        .offer_toggle(offer_toggle),
        .host_reset(3'b000),
        .take_request(take_request),
        .take_number(take_number),
        .mac_destination(mac_destination),
        .mac_source(mac_source),
        .ip_destination(ip_destination),
        .ip_source(ip_source),
        .udp_port(udp_port)
    );

    udp_tx mac (
        .clk(host_clk),
        .reset(host_reset),
        .mac_destination(mac_destination),
        .mac_source(mac_source),
        .ip_destination(ip_destination),
        .ip_source(ip_source),
        .port_destination(udp_port),
        .port_source(udp_port),
        .take_request(take_request),
        .take_number(take_number),
        .counter_clear(3'b000),
        .events_sent(events_sent),
        .not_empty(not_empty),
        .written_gray(written_gray),
        .read_gray(read_gray),
        .read_address(read_address),
        .read_data(read_data),
        .tx_data(tx_data),
        .tx_enable(tx_enable)
    );

    rgmii_tx phy_port (
        .clk(host_clk),
        .data(tx_data),
        .enable(tx_enable),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd)
    );

    // RESULTS
    integer failures = 0;

    task fail;
        input [8*96-1:0] what;
        input integer value;
        begin
            failures = failures + 1;
            if (failures <= 20)
                $display("FAIL %0s (%0d) at %0t ps", what, value, $time);
        end
    endtask

    // PLANTED ERRORS
    reg plant_payload, plant_smoke, plant_fcs, plant_checksum, plant_address, plant_gap;

    // The settings take the pending copy on every request, whatever the number.
    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : plants
            wire any_number = settings.take_request[k] && !settings.copies[k].loading;

            initial begin
                #1;
                if ($test$plusargs("plant_early_take"))
                    force settings.copies[k].match = any_number;
            end
        end
    endgenerate

    // HOST62
    // Offers leave on a clock of half the MAC's, as from PLL H.
    reg host62_clk = 1'b0;

    always @(posedge host_clk)
        host62_clk <= ~host62_clk;

    task make_offer;
        input [3:0] number;
        begin
            @(posedge host62_clk);
            offer <= {number, set_fields[number]};
            @(posedge host62_clk);
            offer_toggle <= ~offer_toggle;
            repeat (4) @(posedge host62_clk);
        end
    endtask

    // COMMITS
    // The new number reaches the event builder COMMIT_DELAY crossings after its offer, at a core cycle.
    integer accepts_seen = 0;
    integer commits = 0;
    integer queued_least = 999;

    function [7:0] gray_to_binary;
        input [7:0] gray;
        integer g;
        begin
            gray_to_binary[7] = gray[7];
            for (g = 6; g >= 0; g = g - 1)
                gray_to_binary[g] = gray_to_binary[g + 1] ^ gray[g];
        end
    endfunction

    reg accept_last = 1'b0;

    always @(posedge clk) begin
        accept_last <= vertex_accept;
        if (vertex_accept && !accept_last && !core_reset[0]) begin
            accepts_seen = accepts_seen + 1;
            if (commits < SETS - 1 && accepts_seen == commit_accepts[commits + 1]) begin
                commits = commits + 1;
                fork
                    begin : commit_step
                        reg [3:0] next_number;
                        reg [7:0] queued;
                        next_number = commits;
                        make_offer(next_number);
                        repeat (3 * COMMIT_DELAY) @(negedge clk);
                        commit_number = next_number;
                        queued = gray_to_binary(written_gray[7:0]) - gray_to_binary(read_gray[7:0]);
                        if (queued < queued_least)
                            queued_least = queued;
                    end
                join_none
            end
        end
    end

    // PIN TIMING
    // Every data or control change must keep MARGIN_PS from both TXC edges, from the first microsecond on.
    time last_data_change = 0;
    time last_clock_edge = 0;

    always @(rgmii_txd or rgmii_tx_ctl) begin
        if ($time > 1000000 && $time - last_clock_edge < MARGIN_PS)
            fail("data changed within the hold margin of TXC, ps after the edge", $time - last_clock_edge);
        last_data_change = $time;
    end

    always @(rgmii_txc) begin
        if ($time > 1000000 && $time - last_data_change < MARGIN_PS)
            fail("data changed within the setup margin of TXC, ps before the edge", $time - last_data_change);
        last_clock_edge = $time;
    end

    // RGMII DECODE
    reg [7:0]  frame [0:511];
    integer    frame_length = 0;
    integer    gap = 100;
    integer    frames = 0;
    integer    aborted = 0;
    integer    readout_resets = 0;
    integer    received = 0;
    integer    expected_next = 0;
    reg [3:0]  low_nibble;
    reg        enable_rise = 1'b0;
    reg        in_frame = 1'b0;

    always @(posedge rgmii_txc) begin
        low_nibble = rgmii_txd;
        enable_rise = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        if (rgmii_tx_ctl !== enable_rise)
            fail("TX_CTL differs between the edges of one byte", rgmii_tx_ctl);
        if (enable_rise === 1'b1) begin
            if (!in_frame) begin
                if (gap < MINIMUM_GAP + (plant_gap ? 1 : 0))
                    fail("inter-frame gap below 12 bytes", gap);
                frame_length = 0;
                in_frame = 1'b1;
            end
            if (frame_length < 512)
                frame[frame_length] = {rgmii_txd, low_nibble};
            frame_length = frame_length + 1;
        end else begin
            if (in_frame) begin
                check_frame;
                gap = 0;
            end
            in_frame = 1'b0;
            gap = gap + 1;
        end
    end

    // FRAME CHECK
    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  value;
        integer k;
        begin
            crc_byte = crc;
            for (k = 0; k < 8; k = k + 1)
                crc_byte = (crc_byte >> 1) ^ ((crc_byte[0] ^ value[k]) ? 32'hEDB8_8320 : 32'd0);
        end
    endfunction

    function [15:0] field16;
        input integer at;
        field16 = {frame[at], frame[at+1]};
    endfunction

    function [7:0] byte_of;
        input [EVENT_BITS-1:0] data;
        input integer index;
        byte_of = data[EVENT_BITS-1-8*index -: 8];
    endfunction

    reg [EVENT_BITS-1:0] payload;
    reg [31:0]           crc;
    reg [31:0]           sum;
    reg [47:0]           address;
    reg [127:0]          fields;
    reg [3:0]            commit_seen;
    reg [SETS-1:0]       sets_seen = 0;

    task check_frame;
        integer b, wrong;
        reg [31:0] number;
        begin
            // The commit crossing carries the commit number, which selects the settings of the datagram.
            for (b = 0; b < 178; b = b + 1)
                payload[EVENT_BITS-1-8*b -: 8] = frame[50+b];
            commit_seen = payload[EVENT_BITS-8*12 +: 4];
            payload[EVENT_BITS-1-8*11 -: 8] = payload[EVENT_BITS-1-8*11 -: 8] ^ {4'd0, commit_seen};
            fields = set_fields[commit_seen < SETS ? commit_seen : 0];

            if (frame_length != FRAME_BYTES) begin
                if (frame_length < FRAME_BYTES && aborted < readout_resets)
                    aborted = aborted + 1;
                else
                    fail("frame length in bytes", frame_length);
            end else begin
                frames = frames + 1;
                for (b = 0; b < 7; b = b + 1)
                    if (frame[b] !== 8'h55)
                        fail("preamble byte", b);
                if (frame[7] !== 8'hD5)
                    fail("start frame delimiter", frame[7]);

                address = {frame[8], frame[9], frame[10], frame[11], frame[12], frame[13]};
                if (commit_seen >= SETS || payload[EVENT_BITS-1-8*10 -: 12] !== 12'd0)
                    fail("commit crossing of the header, frame", frames);
                if (address !== fields[47:0])
                    fail("destination MAC, frame", frames);
                address = {frame[14], frame[15], frame[16], frame[17], frame[18], frame[19]};
                if (address !== {32'h0250_5054, fields[63:48] ^ (plant_address ? 16'd1 : 16'd0)})
                    fail("source MAC, frame", frames);
                if (field16(20) !== 16'h0800)
                    fail("EtherType, frame", frames);

                // IPv4 header: version, length, no fragment, UDP, checksum over the ten words
                if (frame[22] !== 8'h45 || field16(24) !== 16'd206 || field16(28) !== 16'h4000 ||
                    frame[30] !== 8'd64 || frame[31] !== 8'd17)
                    fail("IPv4 header field, frame", frames);
                if ({field16(34), field16(36)} !== {fields[95:80], fields[111:96]} ||
                    {field16(38), field16(40)} !== fields[95:64])
                    fail("IPv4 address, frame", frames);
                sum = plant_checksum ? 1 : 0;
                for (b = 22; b < 42; b = b + 2)
                    sum = sum + field16(b);
                sum = sum[15:0] + sum[31:16];
                sum = sum[15:0] + sum[31:16];
                if (sum[15:0] !== 16'hFFFF)
                    fail("IPv4 header checksum, frame", frames);

                if (field16(42) !== fields[127:112] || field16(44) !== fields[127:112] ||
                    field16(46) !== 16'd186 || field16(48) !== 16'd0)
                    fail("UDP header, frame", frames);

                crc = plant_fcs ? 32'd0 : 32'hFFFF_FFFF;
                for (b = 8; b < 228; b = b + 1)
                    crc = crc_byte(crc, frame[b]);
                if (~crc !== {frame[231], frame[230], frame[229], frame[228]})
                    fail("Ethernet frame check sequence, frame", frames);

                sets_seen[commit_seen % SETS] = 1'b1;
                number = payload[EVENT_BITS-33 -: 32];

                if (received < SMOKE_EVENTS && payload !== smoke_events[received])
                    fail("payload differs from tests/cases/smoke/events.hex, frame", frames);

                while (expected_next < expected_count && expected_kind[expected_next] != SENT &&
                       expected_kind[expected_next] != TOTAL) begin
                    if (expected_kind[expected_next] == DROPPED && number == expected_number[expected_next])
                        fail("a lost event was sent, number", number);
                    expected_next = expected_next + 1;
                end
                if (expected_next >= expected_count || expected_kind[expected_next] != SENT)
                    fail("frame beyond the expected list, number", number);
                else begin
                    wrong = number !== expected_number[expected_next];
                    if (((byte_of(payload, 3) ^ expected_value[expected_next]) & expected_mask[expected_next]) != 0)
                        wrong = 1;
                    for (b = 0; b < 178; b = b + 1)
                        if (b != 3 && (expected_mode[expected_next] == 0 || b < 8) &&
                            byte_of(payload, b) !== byte_of(expected_bytes[expected_next], b))
                            wrong = 1;
                    if (wrong) begin
                        fail("payload differs from the model, expected entry", expected_next);
                        if (failures <= 5) begin
                            $display("  got  %h", payload);
                            $display("  want %h", expected_bytes[expected_next]);
                        end
                    end
                    expected_next = expected_next + 1;
                end
                received = received + 1;
            end
        end
    endtask

    // STREAM
    // As in tb_event_builder: crossing j drives the vertex bus in cycles 3j+4 to 3j+6, the crossing
    // number and status in 3j+5 to 3j+7 and the arm frames in 3j+11 to 3j+13.
    integer segment_base = 0;
    integer segment_lines = 0;
    integer cycle = 0;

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
            file = $fopen({directory, "/rgmii_stream.txt"}, "r");
            if (file == 0) begin
                $display("FAIL rgmii_stream.txt missing");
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
                    $display("FAIL rgmii_stream.txt line %0d unreadable", lines + 3);
                    $fatal(1);
                end
            end
            $fclose(file);

            file = $fopen({directory, "/rgmii_expected.txt"}, "r");
            if (file == 0) begin
                $display("FAIL rgmii_expected.txt missing");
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
                    $display("FAIL rgmii_expected.txt entry %0d unreadable", expected_count);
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
    integer j, pending_readout_off, pending_core_reset, finished, wait_cycles;

    initial begin
        plant_payload = $test$plusargs("plant_payload");
        plant_smoke = $test$plusargs("plant_smoke");
        plant_fcs = $test$plusargs("plant_fcs");
        plant_checksum = $test$plusargs("plant_checksum");
        plant_address = $test$plusargs("plant_address");
        plant_gap = $test$plusargs("plant_gap");
        load;
        if (plant_payload)
            expected_bytes[40][EVENT_BITS-1-8*150] = ~expected_bytes[40][EVENT_BITS-1-8*150];
        if (plant_smoke)
            smoke_events[1][9] = ~smoke_events[1][9];

        repeat (6) @(negedge clk);
        readout_reset = 3'b000;
        @(negedge host_clk);
        host_reset = 3'b000;
        power_on_reset = 3'b000;
        make_offer(4'd0);
        finished = 0;
        segment_base = 0;

        while (!finished) begin
            segment_lines = segment_length(segment_base);
            @(posedge clk);
            @(negedge clk);
            core_reset = 3'b000;
            cycle = 0;
            pending_readout_off = -1;
            pending_core_reset = -1;

            while (pending_core_reset < 0 || cycle < pending_core_reset) begin
                if (cycle % 3 == 0 && cycle / 3 < segment_lines) begin
                    j = segment_base + cycle / 3;
                    case (line_action[j])
                        CORE_RESET: pending_core_reset = cycle + line_argument[j];
                        READOUT_ON: begin
                            readout_reset = 3'b111;
                            host_reset = 3'b111;
                            readout_resets = readout_resets + 1;
                        end
                        READOUT_OFF: pending_readout_off = cycle + line_argument[j] + 1;
                        LATENCY: accept_latency = line_argument[j];
                        default: ;
                    endcase
                end

                if (cycle == pending_readout_off) begin
                    readout_reset = 3'b000;
                    fork
                        begin
                            repeat (HOST_RELEASE_DELAY) @(posedge host_clk);
                            @(negedge host_clk);
                            host_reset = 3'b000;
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
                cycle = -1;
                drive;
                repeat (RESET_CYCLES) @(negedge clk);
                segment_base = segment_base + segment_lines;
            end
        end

        // DRAIN
        wait_cycles = 0;
        while (wait_cycles < 200000 && (not_empty || in_frame || expected_next < expected_count - 1)) begin
            @(posedge host_clk);
            wait_cycles = wait_cycles + 1;
            while (expected_next < expected_count && expected_kind[expected_next] != SENT &&
                   expected_kind[expected_next] != TOTAL)
                expected_next = expected_next + 1;
        end
        repeat (40) @(posedge host_clk);

        if (expected_next < expected_count - 1)
            fail("frames never sent, first missing expected entry", expected_next);
        if (events_sent !== frames)
            fail("EVENTS_SENT differs from the frames seen, reads", events_sent);
        if (aborted != readout_resets)
            fail("frames cut by a readout reset", aborted);
        if (not_empty)
            fail("derandomizer not empty at the end", 1);
        if (commits != SETS - 1 || sets_seen !== {SETS{1'b1}})
            fail("datagrams did not use every settings set, sets seen", sets_seen);
        if (queued_least < 8)
            fail("a commit found few events queued, least", queued_least);

        if (failures == 0)
            $display({"PASS tb_rgmii_tx: %0d frames decoded and checked, %0d cut by a readout reset, %0d commits ",
                      "with at least %0d events queued, TXC %0d taps"},
                     frames, aborted, commits, queued_least, phy_port.TXC_DELAY_TAPS);
        else begin
            $display("FAIL tb_rgmii_tx: %0d failures, %0d frames decoded", failures, frames);
            $fatal(1);
        end
        $finish;
    end

    initial begin
        #3000000000;
        $display("FAIL tb_rgmii_tx time-out");
        $fatal(1);
    end

endmodule
