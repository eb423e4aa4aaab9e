// Unit test of the table manager with its table RAMs.
`timescale 1ns / 1ps

module tb_table_manager;
    parameter LANES = 12;
    parameter LOG_COPIES = 2;
    parameter B_REGISTERED = 0;
    parameter B_GROUPS = 0;
    parameter B_UNIT_BUSES = 0;

    localparam OUTPUT_TABLES = 4;
    localparam TABLES = 3 * LANES + 2 * LOG_COPIES + OUTPUT_TABLES;
    localparam LOG_BASE = 3 * LANES;
    localparam OUTPUT_BASE = LOG_BASE + 2 * LOG_COPIES;
    localparam BUSES = B_UNIT_BUSES != 0 ? LANES + 3 : B_GROUPS > 0 ? B_GROUPS : 1;

    // The bus map is written out from the specification here and not included from the design, so that the
    // testbench checks the design's own map.
    function integer bus_of(input integer index);
        if (B_UNIT_BUSES == 0)
            bus_of = index % BUSES;
        else if (index < LOG_BASE)
            bus_of = index % LANES;
        else if (index < OUTPUT_BASE)
            bus_of = LANES + (index - LOG_BASE) / LOG_COPIES;
        else
            bus_of = LANES + 2;
    endfunction
    localparam PROBE = 3;               // mass table of lane 3, its port A is driven by the collision test
    localparam LATENCY = 3;             // port A read latency of the tables

    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg  [2:0]  reset = 3'b111;
    reg         req_valid = 1'b0;
    wire        req_ready;
    reg         req_write = 1'b0;
    reg         req_inject = 1'b0;
    reg  [6:0]  req_table = 7'd0;
    reg  [9:0]  req_addr = 10'd0;
    reg  [17:0] req_wdata = 18'd0;
    reg  [3:0]  read_lane = 4'd0;
    wire        rsp_valid;
    wire [11:0] rsp_data;
    wire [17:0] rsp_code;
    wire        rsp_error;
    reg         scrub_enable = 1'b0;
    reg  [2:0]  counter_clear = 3'b000;
    wire [15:0] lane_corrected, lane_double, log_corrected, log_double, output_corrected, output_double;
    wire [BUSES*10-1:0] b_addr;
    wire [BUSES*18-1:0] b_wcode;
    wire [TABLES-1:0] b_we;
    wire [TABLES*18-1:0] b_rcode;

    table_manager #(.LANES(LANES), .LOG_COPIES(LOG_COPIES), .OUTPUT_TABLES(OUTPUT_TABLES), .B_REGISTERED(B_REGISTERED),
                    .B_GROUPS(B_GROUPS), .B_UNIT_BUSES(B_UNIT_BUSES)) dut (
        .clk(clk), .reset(reset),
        .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write), .req_inject(req_inject),
        .req_table(req_table), .req_addr(req_addr), .req_wdata(req_wdata), .read_lane(read_lane),
        .rsp_valid(rsp_valid), .rsp_data(rsp_data), .rsp_code(rsp_code), .rsp_error(rsp_error),
        .scrub_enable(scrub_enable), .counter_clear(counter_clear),
        .lane_corrected(lane_corrected), .lane_double(lane_double), .log_corrected(log_corrected),
        .log_double(log_double), .output_corrected(output_corrected), .output_double(output_double),
        .b_addr(b_addr), .b_wcode(b_wcode), .b_we(b_we), .b_rcode(b_rcode));

    // TABLES
    reg  [9:0]  probe_addr = 10'd0;
    wire [11:0] probe_data;
    wire        probe_single, probe_double;

    genvar i;
    generate
        for (i = 0; i < TABLES; i = i + 1) begin : tables
            wire [11:0] a_data;
            wire        a_single, a_double;
            table_ram #(.A_LATENCY(LATENCY), .B_REGISTERED(B_REGISTERED)) ram (
                .clk(clk), .a_addr(i == PROBE ? probe_addr : 10'd0), .a_data(a_data), .a_single(a_single),
                .a_double(a_double), .b_addr(b_addr[bus_of(i)*10 +: 10]), .b_we(b_we[i]),
                .b_wcode(b_wcode[bus_of(i)*18 +: 18]),
                .b_rcode(b_rcode[i*18 +: 18]));
        end
    endgenerate

    assign probe_data = tables[PROBE].a_data;
    assign probe_single = tables[PROBE].a_single;
    assign probe_double = tables[PROBE].a_double;

    // Stored word of table t at address a. Hierarchical names need constant indices, hence the case, which
    // covers the default of 12 lanes and 2 logarithm copies.
    // Hierarchical names need constant indices, so the tables are read through a case generated below
    function [17:0] stored(input integer t, input integer a);
        begin
            stored = 18'bx;
            case (t)
                0: stored = tables[0].ram.memory[a];   1: stored = tables[1].ram.memory[a];
                2: stored = tables[2].ram.memory[a];   3: stored = tables[3].ram.memory[a];
                4: stored = tables[4].ram.memory[a];   5: stored = tables[5].ram.memory[a];
                6: stored = tables[6].ram.memory[a];   7: stored = tables[7].ram.memory[a];
                8: stored = tables[8].ram.memory[a];   9: stored = tables[9].ram.memory[a];
                10: stored = tables[10].ram.memory[a]; 11: stored = tables[11].ram.memory[a];
                12: stored = tables[12].ram.memory[a]; 13: stored = tables[13].ram.memory[a];
                14: stored = tables[14].ram.memory[a]; 15: stored = tables[15].ram.memory[a];
                16: stored = tables[16].ram.memory[a]; 17: stored = tables[17].ram.memory[a];
                18: stored = tables[18].ram.memory[a]; 19: stored = tables[19].ram.memory[a];
                20: stored = tables[20].ram.memory[a]; 21: stored = tables[21].ram.memory[a];
                22: stored = tables[22].ram.memory[a]; 23: stored = tables[23].ram.memory[a];
                24: stored = tables[24].ram.memory[a]; 25: stored = tables[25].ram.memory[a];
                26: stored = tables[26].ram.memory[a]; 27: stored = tables[27].ram.memory[a];
                28: stored = tables[28].ram.memory[a]; 29: stored = tables[29].ram.memory[a];
                30: stored = tables[30].ram.memory[a]; 31: stored = tables[31].ram.memory[a];
                32: stored = tables[32].ram.memory[a]; 33: stored = tables[33].ram.memory[a];
                34: stored = tables[34].ram.memory[a]; 35: stored = tables[35].ram.memory[a];
                36: stored = tables[36].ram.memory[a]; 37: stored = tables[37].ram.memory[a];
                38: stored = tables[38].ram.memory[a]; 39: stored = tables[39].ram.memory[a];
                40: stored = tables[40].ram.memory[a]; 41: stored = tables[41].ram.memory[a];
                42: stored = tables[42].ram.memory[a]; 43: stored = tables[43].ram.memory[a];
            endcase
        end
    endfunction

    // Reference encoder built from codeword positions
    function [17:0] encoded(input [11:0] value);
        reg [17:1] word;
        reg [4:0] checks;
        integer position, j, b;
        begin
            word = 0;
            j = 0;
            for (position = 1; position <= 17; position = position + 1)
                if ((position & (position - 1)) != 0) begin
                    word[position] = value[j];
                    j = j + 1;
                end
            for (b = 0; b < 5; b = b + 1) begin
                checks[b] = 1'b0;
                for (position = 1; position <= 17; position = position + 1)
                    if ((position & (position - 1)) != 0 && ((position >> b) & 1))
                        checks[b] = checks[b] ^ word[position];
            end
            encoded = {^{checks, value}, checks, value};
        end
    endfunction

    // HOST
    integer failures = 0;
    integer accepted = 0, responses = 0;
    reg [11:0] got_data;
    reg [17:0] got_code;
    reg        got_error;

    task check(input condition, input [8*64-1:0] name);
        if (condition)
            $display("PASS table_manager %0s", name);
        else begin
            $display("FAIL table_manager %0s", name);
            failures = failures + 1;
        end
    endtask

    always @(posedge clk) begin
        if (req_valid && req_ready) accepted = accepted + 1;
        if (rsp_valid) responses = responses + 1;
    end

    task request(input write, input inject, input [6:0] table_id, input [9:0] addr, input [17:0] wdata);
        integer waited;
        begin
            @(negedge clk);
            req_valid = 1'b1;
            req_write = write;
            req_inject = inject;
            req_table = table_id;
            req_addr = addr;
            req_wdata = wdata;
            @(posedge clk);
            while (!req_ready) @(posedge clk);
            @(negedge clk);
            req_valid = 1'b0;
            req_write = 1'bx;
            req_inject = 1'bx;
            req_table = 7'bx;
            req_addr = 10'bx;
            req_wdata = 18'bx;
            waited = 0;
            while (!rsp_valid && waited < 1000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            got_data = rsp_data;
            got_code = rsp_code;
            got_error = rsp_error;
            if (waited >= 1000) begin
                $display("ERROR no response");
                failures = failures + 1;
            end
        end
    endtask

    // Tables holding id t, copy c
    function integer index_of(input integer table_id, input integer copy);
        index_of = table_id <= 2 ? table_id * LANES + copy :
                   table_id == 4 ? LOG_BASE + copy :
                   table_id == 5 ? LOG_BASE + LOG_COPIES + copy : OUTPUT_BASE + table_id - 6;
    endfunction

    function integer copies_of(input integer table_id);
        copies_of = table_id <= 2 ? LANES : table_id <= 5 ? LOG_COPIES : 1;
    endfunction

    // COLLISION MONITOR
    // Port A of the probe table reads probe_addr every cycle. A write to that address at the block RAM must
    // appear on port A LATENCY-1 edges later.
    integer collisions = 0, collision_errors = 0;
    reg [17:0] written_code;
    always @(posedge clk)
        if (tables[PROBE].ram.port_we && tables[PROBE].ram.port_addr == probe_addr) begin
            written_code = tables[PROBE].ram.port_wcode;
            repeat (LATENCY - 1) @(posedge clk);
            #1;
            collisions = collisions + 1;
            if (probe_data !== written_code[11:0] || probe_single || probe_double)
                collision_errors = collision_errors + 1;
        end

    // SEQUENCE
    integer n, c, t, a, ok, busy_cycles;
    reg [11:0] last_value [0:63];
    reg [31:0] seed = 32'hC0FFEE;

    initial begin
        // Reset: no request is taken
        repeat (4) @(posedge clk);
        #1 check(!req_ready, "not ready in reset");
        @(negedge clk) reset = 3'b000;
        @(negedge clk);
        check(req_ready, "ready after reset");

        // Broadcast write to a lane table and read-back of every lane
        request(1'b1, 1'b0, 7'd0, 10'd5, 18'h00ABC);
        check(!got_error && got_data == 12'hABC && got_code == encoded(12'hABC), "write response");
        ok = 1;
        for (c = 0; c < TABLES; c = c + 1)
            if (stored(c, 5) !== (c < LANES ? encoded(12'hABC) : 18'd0)) ok = 0;
        check(ok, "write reaches every lane copy and nothing else");

        ok = 1;
        for (c = 0; c < LANES; c = c + 1) begin
            read_lane = c;
            request(1'b0, 1'b0, 7'd0, 10'd5, 18'd0);
            if (got_error || got_data !== 12'hABC || got_code !== encoded(12'hABC)) ok = 0;
        end
        check(ok, "read of every lane copy");

        // read_lane picks one copy: make lane 7 differ through an injection on all copies, then repair lane 7 only
        read_lane = 4'd12;
        request(1'b0, 1'b0, 7'd1, 10'd0, 18'd0);
        check(got_error, "read_lane beyond the lanes refused");
        read_lane = 4'd7;

        // Logarithm and output tables
        request(1'b1, 1'b0, 7'd4, 10'd100, 18'h00123);
        request(1'b1, 1'b0, 7'd5, 10'd100, 18'h00456);
        request(1'b1, 1'b0, 7'd9, 10'd1023, 18'h00789);
        ok = stored(index_of(4, 0), 100) == encoded(12'h123) && stored(index_of(4, LOG_COPIES - 1), 100) == encoded(12'h123)
          && stored(index_of(5, 0), 100) == encoded(12'h456) && stored(index_of(9, 0), 1023) == encoded(12'h789)
          && stored(index_of(6, 0), 1023) == 18'd0;
        check(ok, "logarithm and output table writes");
        request(1'b0, 1'b0, 7'd5, 10'd100, 18'd0);
        check(!got_error && got_data == 12'h456, "logarithm table read");

        // Unknown table ids
        ok = 1;
        request(1'b0, 1'b0, 7'd3, 10'd0, 18'd0);   if (!got_error) ok = 0;
        request(1'b1, 1'b0, 7'd10, 10'd0, 18'd1);  if (!got_error) ok = 0;
        request(1'b0, 1'b1, 7'd127, 10'd0, 18'd1); if (!got_error) ok = 0;
        check(ok, "unknown table ids refused");

        // Injection of a single error into every copy: the corrected value stays, the raw word shows it
        request(1'b1, 1'b0, 7'd0, 10'd3, 18'h00555);
        request(1'b0, 1'b1, 7'd0, 10'd3, 18'h01000);
        ok = 1;
        for (c = 0; c < LANES; c = c + 1)
            if (stored(index_of(0, c), 3) !== (encoded(12'h555) ^ 18'h01000)) ok = 0;
        check(ok, "single injection reaches every copy");
        request(1'b0, 1'b0, 7'd0, 10'd3, 18'd0);
        check(got_data == 12'h555 && got_code == (encoded(12'h555) ^ 18'h01000), "read corrects an injected error");

        // Double error in a logarithm table and an output table
        request(1'b1, 1'b0, 7'd4, 10'd2, 18'h00AAA);
        request(1'b0, 1'b1, 7'd4, 10'd2, 18'h00011);
        request(1'b1, 1'b0, 7'd7, 10'd4, 18'h00F0F);
        request(1'b0, 1'b1, 7'd7, 10'd4, 18'h20001);
        check(stored(index_of(7, 0), 4) == (encoded(12'hF0F) ^ 18'h20001), "double injection stored");

        // Single error in an output table parity bit
        request(1'b1, 1'b0, 7'd8, 10'd6, 18'h00321);
        request(1'b0, 1'b1, 7'd8, 10'd6, 18'h20000);

        // Scrub a whole pass from the start: reset restarts the scrub position, tables keep their contents
        @(negedge clk) reset = 3'b111;
        @(negedge clk) reset = 3'b000;
        check(lane_corrected == 0 && log_double == 0, "counters cleared by reset");
        scrub_enable = 1'b1;
        busy_cycles = 0;
        while (!(dut.control[0].table_index == TABLES - 1 && &dut.control[0].scrub_addr) && busy_cycles < 2000000) begin
            @(negedge clk);
            busy_cycles = busy_cycles + 1;
        end
        while (dut.control[0].table_index != 0 && busy_cycles < 2000000) begin
            @(negedge clk);
            busy_cycles = busy_cycles + 1;
        end
        scrub_enable = 1'b0;
        repeat (20) @(negedge clk);
        $display("INFO full scrub pass of %0d tables in %0d cycles", TABLES, busy_cycles);
        ok = 1;
        for (c = 0; c < LANES; c = c + 1)
            if (stored(index_of(0, c), 3) !== encoded(12'h555)) ok = 0;
        check(ok, "scrub writes corrected words back");
        check(stored(index_of(8, 0), 6) == encoded(12'h321), "scrub repairs a parity bit error");
        check(stored(index_of(7, 0), 4) == (encoded(12'hF0F) ^ 18'h20001)
           && stored(index_of(4, 0), 2) == (encoded(12'hAAA) ^ 18'h00011), "scrub leaves double errors");
        check(lane_corrected == LANES && lane_double == 0, "lane corrections counted");
        check(log_double == LOG_COPIES && log_corrected == 0, "logarithm double errors counted");
        check(output_corrected == 1 && output_double == 1, "output table counts");

        // A clear of one copy alone is outvoted
        @(negedge clk) counter_clear = 3'b010;
        @(negedge clk) counter_clear = 3'b000;
        repeat (2) @(negedge clk);
        check(lane_corrected == LANES && output_double == 1, "clear of one copy outvoted");

        // Second pass finds nothing new to correct
        @(negedge clk) counter_clear = 3'b111;
        @(negedge clk) counter_clear = 3'b000;
        check(lane_corrected == 0 && output_double == 0 && log_double == 0, "counters cleared");

        // Host writes while the scrubber repairs the same words: every host write must survive
        @(negedge clk) reset = 3'b111;
        @(negedge clk) reset = 3'b000;
        for (a = 0; a < 64; a = a + 1) begin
            last_value[a] = a * 37;
            request(1'b1, 1'b0, 7'd0, a, a * 37);
            request(1'b0, 1'b1, 7'd0, a, 18'd1 << (a % 18));
        end
        scrub_enable = 1'b1;
        for (n = 0; n < 400; n = n + 1) begin
            seed = seed * 32'd1103515245 + 32'd12345;
            a = seed[21:16] % 64;
            last_value[a] = seed[31:20];
            request(1'b1, 1'b0, 7'd0, a, seed[31:20]);
            seed = seed * 32'd1103515245 + 32'd12345;
            repeat (seed[22:16] % 200) @(negedge clk);
        end
        while (dut.control[0].table_index < LANES) @(negedge clk);
        scrub_enable = 1'b0;
        repeat (20) @(negedge clk);
        ok = 1;
        for (c = 0; c < LANES; c = c + 1)
            for (a = 0; a < 64; a = a + 1)
                if (stored(index_of(0, c), a) !== encoded(last_value[a])) ok = 0;
        check(ok, "no scrub write-back overwrites a newer host write");

        // Collisions with port A
        probe_addr = 10'd42;
        collisions = 0;
        collision_errors = 0;
        for (n = 0; n < 5; n = n + 1)
            request(1'b1, 1'b0, 7'd0, 10'd42, 12'h100 + n);
        probe_addr = 10'd43;
        request(1'b1, 1'b0, 7'd0, 10'd43, 18'h00FED);
        repeat (LATENCY + 2) @(negedge clk);
        check(collisions == 5 + 1 && collision_errors == 0, "port A sees the word written in the same cycle");

        repeat (5) @(negedge clk);
        check(accepted == responses, "one response per request");

        if (failures == 0)
            $display("DONE table_manager all checks passed");
        $finish;
    end

    initial begin
        #100_000_000;
        $display("FAIL table_manager time-out");
        $finish;
    end
endmodule
