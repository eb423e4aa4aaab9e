// Unit test of the scorer lane against vectors from the reference model.
`timescale 1ns / 1ps

module tb_pair_lane;

    parameter LANE = 5;

    localparam BUS_CYCLE = 16;          // bus of crossing N held from this cycle
    localparam READ_CYCLE = 26;         // table address of pair 0 sampled at the end of this cycle
    localparam RECORD_CYCLE = 33;       // record of pair 0 held in this cycle
    localparam B_READ_LATENCY = 1;
    localparam MAX_PAIRS = 3 * 40000;
    localparam MAX_EVENTS = 4096;
    localparam MAX_CYCLES = 3 * 40000 + 1000;

    // CLOCK AND CYCLE COUNT

    reg clk = 1'b0;
    always #4.158 clk = ~clk;

    // Cycle 0 is the first cycle after the initial reset (crossing phase 0).
    integer cycle = -8;
    always @(posedge clk)
        cycle <= cycle + 1;

    task next_cycle;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    // DEVICE UNDER TEST

    reg [2:0] reset = 3'b111;
    reg [32:0] left_cand = 33'd0;
    reg [3*33-1:0] right_cand = 99'd0;
    reg [6*14-1:0] vertices = 84'd0;
    reg [19:0] mass_min = 20'd0, mass_max = 20'd0;
    reg [12:0] rapidity_min = 13'd0, rapidity_max = 13'd0;
    reg [9:0] time_scale = 10'd0;
    reg [7:0] w_mass = 8'd0, w_rapidity = 8'd0, w_time = 8'd0;
    reg [9:0] tbl_b_addr = 10'd0;
    reg [17:0] tbl_b_wcode = 18'd0;
    reg [2:0] tbl_b_we = 3'd0;
    wire [3*18-1:0] tbl_b_rcode;
    wire [37:0] record;

    pair_lane #(
        .LANE(LANE)
    ) dut (
        .clk(clk),
        .reset(reset),
        .left_cand(left_cand),
        .right_cand(right_cand),
        .vertices(vertices),
        .mass_min(mass_min),
        .mass_max(mass_max),
        .rapidity_min(rapidity_min),
        .rapidity_max(rapidity_max),
        .time_scale(time_scale),
        .w_mass(w_mass),
        .w_rapidity(w_rapidity),
        .w_time(w_time),
        .tbl_b_addr(tbl_b_addr),
        .tbl_b_wcode(tbl_b_wcode),
        .tbl_b_we(tbl_b_we),
        .tbl_b_rcode(tbl_b_rcode),
        .record(record)
    );

    function [9:0] read_address;
        input integer table_index;
        case (table_index)
            0: read_address = dut.mass_table.a_addr;
            1: read_address = dut.rapidity_table.a_addr;
            default: read_address = dut.timing_table.a_addr;
        endcase
    endfunction

    // RESULTS

    integer errors = 0;
    integer expected_count = 0;
    integer checked_count = 0;
    integer skipped_count = 0;
    integer collision_count = 0;
    integer readback_count = 0;

    task fail;
        input [8*120-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("cycle %0d: %0s", cycle, message);
        end
    endtask

    // EXPECTED RECORDS

    // Pair j of bus slot m leaves in cycle 3m + RECORD_CYCLE + j, stored at index 3m + j.
    reg [37:0] expected [0:MAX_PAIRS-1];
    reg [MAX_PAIRS-1:0] compare;
    reg [MAX_PAIRS-1:0] compared;

    initial begin
        compare = {MAX_PAIRS{1'b0}};
        compared = {MAX_PAIRS{1'b0}};
    end

    integer position;

    always @(negedge clk) begin
        position = cycle - RECORD_CYCLE;
        if (position >= 0 && position < MAX_PAIRS && compare[position]) begin
            compared[position] = 1'b1;
            checked_count = checked_count + 1;
            if (record !== expected[position]) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("cycle %0d: crossing slot %0d pair %0d record %h expected %h (score %0d/%0d, pair %0d/%0d, mass_addr %0d/%0d, rap_addr %0d/%0d)",
                             cycle, position / 3, position % 3, record, expected[position],
                             record[37:26], expected[position][37:26], record[25:20], expected[position][25:20],
                             record[19:10], expected[position][19:10], record[9:0], expected[position][9:0]);
            end
        end
    end

    // SCHEDULED EVENTS

    // Port B writes and address checks at table reads, and reset windows, all by absolute cycle.
    localparam EVENT_WRITE = 0, EVENT_PROBE = 1, EVENT_RESET = 2;

    integer event_count = 0;
    integer event_cycle [0:MAX_EVENTS-1];
    integer event_length [0:MAX_EVENTS-1];
    integer event_kind [0:MAX_EVENTS-1];
    integer event_table [0:MAX_EVENTS-1];
    reg [9:0] event_addr [0:MAX_EVENTS-1];
    reg [17:0] event_code [0:MAX_EVENTS-1];
    reg [2:0] event_mask [0:MAX_EVENTS-1];
    integer last_event_cycle = -1;

    task add_event;
        input integer kind, at, length, table_index;
        input [9:0] addr;
        input [17:0] code;
        input [2:0] mask;
        begin
            if (event_count == MAX_EVENTS) begin
                $display("FAIL tb_pair_lane: event table full");
                $fatal(1);
            end
            event_kind[event_count] = kind;
            event_cycle[event_count] = at;
            event_length[event_count] = length;
            event_table[event_count] = table_index;
            event_addr[event_count] = addr;
            event_code[event_count] = code;
            event_mask[event_count] = mask;
            event_count = event_count + 1;
            if (at + length > last_event_cycle)
                last_event_cycle = at + length;
        end
    endtask

    reg [2:0] scheduled_reset;
    reg scheduled_write;
    integer e;
    reg initial_reset_done = 1'b0;

    always @(posedge clk) begin
        #1;
        scheduled_reset = 3'b000;
        scheduled_write = 1'b0;
        for (e = 0; e < event_count; e = e + 1) begin
            if (event_kind[e] == EVENT_RESET && cycle >= event_cycle[e] && cycle < event_cycle[e] + event_length[e])
                scheduled_reset = scheduled_reset | event_mask[e];
            if (event_kind[e] == EVENT_WRITE && cycle == event_cycle[e]) begin
                if (scheduled_write)
                    fail("two port B writes scheduled in one cycle");
                scheduled_write = 1'b1;
                tbl_b_addr = event_addr[e];
                tbl_b_wcode = event_code[e];
                tbl_b_we = 3'b001 << event_table[e];
            end
        end
        if (!scheduled_write && cycle <= last_event_cycle)
            tbl_b_we = 3'b000;
        if (initial_reset_done)
            reset = scheduled_reset;
    end

    always @(negedge clk)
        for (e = 0; e < event_count; e = e + 1)
            if (event_kind[e] == EVENT_PROBE && cycle == event_cycle[e] && read_address(event_table[e]) !== event_addr[e])
                fail("table read address at the collision is not the one written");

    // VECTOR FILE

    // One item a line, fields in hex, written by tb/unit/gen_lane_vectors.py:
    //   L lane
    //   W table address codeword           table load through port B, pipeline drained
    //   B table address codeword           port B read-back
    //   P mass_min mass_max rapidity_min rapidity_max time_scale w_mass w_rapidity w_time
    //   C table address codeword pair offset+1
    //                                      port B write at the table read of that pair of the next crossing
    //   R cycles                           core reset around the next crossing
    //   U copies cycles                    the masked phase copies held in reset from the next crossing
    //   X left right vertices record0 record1 record2
    //   E
    integer file, status, slot, m, j, k;
    reg [8*8-1:0] command;
    reg [31:0] lane_field, table_field, pair_field, offset_field, length_field, mask_field;
    reg [9:0] addr_field;
    reg [17:0] code_field;
    reg [19:0] p0, p1;
    reg [12:0] p2, p3;
    reg [9:0] p4;
    reg [7:0] p5, p6, p7;
    reg [32:0] left_field;
    reg [3*33-1:0] right_field;
    reg [6*14-1:0] vertex_field;
    reg [37:0] record_field [0:2];
    reg [8*256-1:0] vector_path;

    integer pending_count = 0;
    integer pending_kind [0:15];
    integer pending_table [0:15];
    integer pending_pair [0:15];
    integer pending_offset [0:15];
    integer pending_length [0:15];
    reg [9:0] pending_addr [0:15];
    reg [17:0] pending_code [0:15];
    reg [2:0] pending_mask [0:15];

    // A core reset spoils every crossing whose bus, vertex hold or record falls inside it.
    task skip_overlapping;
        input integer first, length;
        integer s, pair;
        begin
            for (s = (first - RECORD_CYCLE - 3) / 3; s <= (first + length) / 3; s = s + 1)
                if (s >= 0 && 3 * s + BUS_CYCLE <= first + length + 1 && 3 * s + RECORD_CYCLE + 2 >= first)
                    for (pair = 0; pair < 3; pair = pair + 1)
                        if (compare[3 * s + pair] && !compared[3 * s + pair]) begin
                            compare[3 * s + pair] = 1'b0;
                            expected_count = expected_count - 1;
                            skipped_count = skipped_count + 1;
                        end
        end
    endtask

    task drain;
        begin
            while (cycle <= 3 * slot + RECORD_CYCLE + 3 || cycle <= last_event_cycle + 1)
                next_cycle;
        end
    endtask

    task expect_fields;
        input [8*8-1:0] name;
        input integer wanted;
        begin
            if (status != wanted) begin
                $display("FAIL tb_pair_lane: malformed %0s line in %0s", name, vector_path);
                $fatal(1);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vector_path)) begin
            $display("FAIL tb_pair_lane: no +vectors=FILE given");
            $fatal(1);
        end
        file = $fopen(vector_path, "r");
        if (file == 0) begin
            $display("FAIL tb_pair_lane: cannot open %0s", vector_path);
            $fatal(1);
        end

        // initial reset, released so that cycle 0 is phase 0
        while (cycle < 0)
            next_cycle;
        reset = 3'b000;
        initial_reset_done = 1'b1;
        slot = -1;

        command = "";
        while (command != "E") begin
            status = $fscanf(file, "%s", command);
            if (status != 1) begin
                $display("FAIL tb_pair_lane: vector file ends without E");
                $fatal(1);
            end
            case (command)
                "L": begin
                    status = $fscanf(file, "%h", lane_field);
                    expect_fields("L", 1);
                    if (lane_field != LANE) begin
                        $display("FAIL tb_pair_lane: vectors are for lane %0d, testbench runs lane %0d", lane_field, LANE);
                        $fatal(1);
                    end
                end

                "W": begin
                    status = $fscanf(file, "%h %h %h", table_field, addr_field, code_field);
                    expect_fields("W", 3);
                    drain;
                    tbl_b_addr = addr_field;
                    tbl_b_wcode = code_field;
                    tbl_b_we = 3'b001 << table_field;
                    next_cycle;
                    tbl_b_we = 3'b000;
                end

                "B": begin
                    status = $fscanf(file, "%h %h %h", table_field, addr_field, code_field);
                    expect_fields("B", 3);
                    drain;
                    tbl_b_addr = addr_field;
                    tbl_b_we = 3'b000;
                    repeat (B_READ_LATENCY) next_cycle;
                    if (tbl_b_rcode[18*table_field +: 18] !== code_field)
                        fail("port B read back differs");
                    readback_count = readback_count + 1;
                end

                "P": begin
                    status = $fscanf(file, "%h %h %h %h %h %h %h %h", p0, p1, p2, p3, p4, p5, p6, p7);
                    expect_fields("P", 8);
                    drain;
                    {mass_min, mass_max, rapidity_min, rapidity_max, time_scale, w_mass, w_rapidity, w_time} =
                        {p0, p1, p2, p3, p4, p5, p6, p7};
                    repeat (2) next_cycle;
                end

                "C", "R", "U": begin
                    if (pending_count == 16) begin
                        $display("FAIL tb_pair_lane: too many events before one crossing");
                        $fatal(1);
                    end
                    pending_kind[pending_count] = command == "C" ? EVENT_WRITE : EVENT_RESET;
                    pending_mask[pending_count] = 3'b111;
                    pending_length[pending_count] = 1;
                    if (command == "C") begin
                        status = $fscanf(file, "%h %h %h %h %h", table_field, addr_field, code_field, pair_field,
                                         offset_field);
                        expect_fields("C", 5);
                        pending_table[pending_count] = table_field;
                        pending_addr[pending_count] = addr_field;
                        pending_code[pending_count] = code_field;
                        pending_pair[pending_count] = pair_field;
                        pending_offset[pending_count] = offset_field - 1;
                    end else if (command == "R") begin
                        status = $fscanf(file, "%h", length_field);
                        expect_fields("R", 1);
                        pending_length[pending_count] = length_field;
                    end else begin
                        status = $fscanf(file, "%h %h", mask_field, length_field);
                        expect_fields("U", 2);
                        pending_mask[pending_count] = mask_field;
                        pending_length[pending_count] = length_field;
                        pending_kind[pending_count] = EVENT_RESET + 1;
                    end
                    pending_count = pending_count + 1;
                end

                "X": begin
                    status = $fscanf(file, "%h %h %h %h %h %h", left_field, right_field, vertex_field,
                                     record_field[0], record_field[1], record_field[2]);
                    expect_fields("X", 6);

                    // next free bus slot, back to back when the previous line was a crossing
                    m = slot + 1;
                    while (3 * m + BUS_CYCLE <= cycle)
                        m = m + 1;
                    if (3 * m + RECORD_CYCLE + 2 >= MAX_PAIRS) begin
                        $display("FAIL tb_pair_lane: vector file longer than the testbench holds");
                        $fatal(1);
                    end

                    for (j = 0; j < 3; j = j + 1) begin
                        expected[3 * m + j] = record_field[j];
                        compare[3 * m + j] = 1'b1;
                        expected_count = expected_count + 1;
                    end

                    for (k = 0; k < pending_count; k = k + 1)
                        case (pending_kind[k])
                            EVENT_WRITE: begin
                                add_event(EVENT_WRITE, 3 * m + READ_CYCLE + pending_pair[k] + pending_offset[k], 1,
                                          pending_table[k], pending_addr[k], pending_code[k], 3'b000);
                                add_event(EVENT_PROBE, 3 * m + READ_CYCLE + pending_pair[k], 1,
                                          pending_table[k], pending_addr[k], 18'd0, 3'b000);
                                collision_count = collision_count + 1;
                            end
                            EVENT_RESET:
                                // released at a phase 0 cycle, as the core reset is
                                add_event(EVENT_RESET, 3 * m + BUS_CYCLE - 1, pending_length[k], 0, 10'd0, 18'd0,
                                          3'b111);
                            default:
                                // one copy only, forced to 0 in a cycle of phase 2 so that it really differs
                                add_event(EVENT_RESET, 3 * m + BUS_CYCLE, pending_length[k], 0, 10'd0, 18'd0,
                                          pending_mask[k]);
                        endcase
                    pending_count = 0;
                    for (k = 0; k < event_count; k = k + 1)
                        if (event_kind[k] == EVENT_RESET && event_mask[k] == 3'b111)
                            skip_overlapping(event_cycle[k], event_length[k]);

                    while (cycle < 3 * m + BUS_CYCLE)
                        next_cycle;
                    if (cycle != 3 * m + BUS_CYCLE) begin
                        $display("FAIL tb_pair_lane: bus slot %0d missed", m);
                        $fatal(1);
                    end
                    left_cand = left_field;
                    right_cand = right_field;
                    vertices = vertex_field;
                    slot = m;
                end

                "E": ;

                default: begin
                    $display("FAIL tb_pair_lane: unknown line %0s in %0s", command, vector_path);
                    $fatal(1);
                end
            endcase
        end

        if (pending_count != 0)
            fail("events after the last crossing");
        drain;
        repeat (4) next_cycle;

        for (k = 0; k < MAX_PAIRS; k = k + 1)
            if (compare[k] && !compared[k])
                fail("an expected record was never compared");
        if (checked_count != expected_count)
            fail("checked record count differs from the expected count");
        if (expected_count == 0)
            fail("no record was checked");

        if (errors == 0) begin
            $display("PASS tb_pair_lane lane %0d: %0d records checked, %0d skipped in core resets, %0d collisions, %0d port B reads",
                     LANE, checked_count, skipped_count, collision_count, readback_count);
            $finish;
        end
        $display("FAIL tb_pair_lane lane %0d: %0d errors in %0d records", LANE, errors, checked_count);
        $fatal(1);
    end

    // WATCHDOG

    always @(posedge clk)
        if (cycle > MAX_CYCLES) begin
            $display("FAIL tb_pair_lane: time-out at cycle %0d", cycle);
            $fatal(1);
        end

endmodule
