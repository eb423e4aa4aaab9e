`timescale 1ps / 1ps

module tb_readout_settings;

    localparam integer RANDOM_STEPS = 400;
    localparam [175:0] POWER_ON = {48'd0, 48'h0250_5054_0000, 32'd0, 32'd0, 16'd0};

    // CLOCKS
    // host62 is half of host125 with a phase of its own (+phase=ps, 1700 by default).
    reg     clk = 1'b0;
    reg     host62_clk = 1'b0;
    integer phase = 1700;

    always #4000 clk = ~clk;

    initial begin
        if ($value$plusargs("phase=%d", phase))
            ;
        #(phase);
        forever begin
            host62_clk = 1'b1;
            #8000 host62_clk = 1'b0;
            #8000;
        end
    end

    // DUT
    reg  [2:0]   power_on_reset = 3'b111;
    reg  [131:0] offer = 132'd0;
    reg  [2:0]   offer_toggle = 3'b000;
    reg  [2:0]   host_reset = 3'b000;
    reg  [2:0]   take_request = 3'b000;
    reg  [11:0]  take_number = 12'd0;

    wire [47:0]  mac_destination, mac_source;
    wire [31:0]  ip_destination, ip_source;
    wire [15:0]  udp_port;

    readout_settings dut (
        .clk(clk),
        .reset(power_on_reset),
        .offer(offer),
        .offer_toggle(offer_toggle),
        .host_reset(host_reset),
        .take_request(take_request),
        .take_number(take_number),
        .mac_destination(mac_destination),
        .mac_source(mac_source),
        .ip_destination(ip_destination),
        .ip_source(ip_source),
        .udp_port(udp_port)
    );

    wire [175:0] settings = {mac_destination, mac_source, ip_destination, ip_source, udp_port};

    // RESULTS
    integer failures = 0;
    integer offers = 0, takes = 0, refusals = 0, flips = 0, ignored = 0;

    task fail;
        input [8*96-1:0] what;
        input integer value;
        begin
            failures = failures + 1;
            if (failures <= 20)
                $display("FAIL %0s (%0d) at %0t ps", what, value, $time);
        end
    endtask

    function [175:0] expand;
        input [127:0] fields;
        expand = {fields[47:0], 32'h0250_5054, fields[63:48], fields[95:64], fields[95:80], fields[111:96],
                  fields[127:112]};
    endfunction

    // REFERENCE
    // What host125 must hold once every offer has landed.
    reg [131:0] expected_pending = 132'd0;
    reg [127:0] expected_active = 128'd0;

    // PLANTED FAULTS
    // Each plusarg forces its fault into every copy of the unit.
    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : plants
            wire any_number = dut.take_request[k] && !dut.copies[k].loading;
            wire unguarded = dut.take_request[k] && dut.take_number[4*k +: 4] == dut.copies[k].pending[131:128];
            wire rising = dut.copies[k].toggle_late[1] && !dut.copies[k].toggle_seen && !dut.copies[k].ignore;
            reg  loaded = 1'b0;

            always @(posedge clk)
                loaded <= dut.copies[k].loading;

            initial begin
                #1;
                if ($test$plusargs("plant_early_take"))
                    force dut.copies[k].match = any_number;
                if ($test$plusargs("plant_take_during_load"))
                    force dut.copies[k].match = unguarded;
                if ($test$plusargs("plant_take_at_load"))
                    force dut.copies[k].take = loaded;
                if ($test$plusargs("plant_double_toggle"))
                    force dut.copies[k].load = rising;
                if ($test$plusargs("plant_reset_toggle"))
                    force dut.copies[k].ignore = 1'b0;
            end
        end
    endgenerate

    // A parent that feeds two synchronizer chains from copy A of the toggle.
    wire toggle_a = offer_toggle[0];

    initial begin
        #1;
        if ($test$plusargs("plant_two_copies"))
            force dut.toggle_chains.copy_b.d = toggle_a;
    end

    // MONITORS
    // The settings change only at the second edge after a take request, and the three copies of every
    // register agree except in the two cycles after a fault of one copy.
    reg     request_at_edge = 1'b0;
    reg     request_earlier = 1'b0;
    reg     [175:0] settings_last = POWER_ON;
    integer settle = 0;

    wire [131:0] pending_a = dut.pending_reg.copy_a.state;
    wire [131:0] pending_b = dut.pending_reg.copy_b.state;
    wire [131:0] pending_c = dut.pending_reg.copy_c.state;
    wire [127:0] active_a = dut.active_reg.copy_a.state;
    wire [127:0] active_b = dut.active_reg.copy_b.state;
    wire [127:0] active_c = dut.active_reg.copy_c.state;
    wire [7:0]   control_a = dut.control_reg.copy_a.state;
    wire [7:0]   control_b = dut.control_reg.copy_b.state;
    wire [7:0]   control_c = dut.control_reg.copy_c.state;

    always @(posedge clk) begin
        request_earlier = request_at_edge;
        request_at_edge = take_request != 3'b000;
    end

    always @(negedge clk) begin
        if (settings !== settings_last && !request_earlier)
            fail("settings changed without a take request", 0);
        settings_last = settings;
        if (settle > 0)
            settle = settle - 1;
        else if (pending_a !== pending_b || pending_a !== pending_c || active_a !== active_b ||
                 active_a !== active_c || control_a !== control_b || control_a !== control_c)
            fail("copies differ", 0);
    end

    // HOST62 SIDE
    // An offer is held from the edge before its toggle for at least four host62 cycles after it.
    task make_offer;
        input [131:0] value;
        input integer hold;
        begin
            @(posedge host62_clk);
            offer <= value;
            @(posedge host62_clk);
            offer_toggle <= ~offer_toggle;
            repeat (hold) @(posedge host62_clk);
            expected_pending = value;
            offers = offers + 1;
        end
    endtask

    // The copies of the toggle leave host62 a cycle apart, as three copies resolving apart would.
    task make_offer_skewed;
        input [131:0] value;
        begin
            @(posedge host62_clk);
            offer <= value;
            @(posedge host62_clk);
            offer_toggle[2] <= ~offer_toggle[2];
            @(posedge host62_clk);
            offer_toggle[0] <= ~offer_toggle[0];
            @(posedge host62_clk);
            offer_toggle[1] <= ~offer_toggle[1];
            repeat (5) @(posedge host62_clk);
            expected_pending = value;
            offers = offers + 1;
        end
    endtask

    // An offer that must never be taken: shown with one copy of the toggle flipped for a cycle.
    task glitch_offer;
        input [131:0] value;
        begin
            @(posedge host62_clk);
            offer <= value;
            @(posedge host62_clk);
            offer_toggle[0] <= ~offer_toggle[0];
            @(posedge host62_clk);
            offer_toggle[0] <= ~offer_toggle[0];
            repeat (5) @(posedge host62_clk);
            ignored = ignored + 1;
        end
    endtask

    // A host62 reset of the given length in host62 cycles that drops the toggles to zero and shows a new
    // offer while it is held. With lead set the toggles drop a host125 cycle before the reset, as when
    // their synchronizers resolve a cycle earlier than those of the reset.
    task host62_reset_pulse;
        input [131:0] value;
        input integer length;
        input         lead;
        begin
            @(posedge host62_clk);
            offer_toggle <= 3'b000;
            offer <= value;
            if (lead)
                #8000;
            host_reset <= 3'b111;
            repeat (length) @(posedge host62_clk);
            host_reset <= 3'b000;
            repeat (6) @(posedge host62_clk);
            ignored = ignored + 1;
        end
    endtask

    // MAC SIDE
    // request copies and number copies as given, for one cycle
    task take_copies;
        input [2:0]  request;
        input [11:0] numbers;
        begin
            @(negedge clk);
            take_request = request;
            take_number = numbers;
            @(negedge clk);
            take_request = 3'b000;
            take_number = $random;
        end
    endtask

    task take;
        input [3:0] number;
        begin
            take_copies(3'b111, {3{number}});
            takes = takes + 1;
            if (number == expected_pending[131:128])
                expected_active = expected_pending[127:0];
            else
                refusals = refusals + 1;
            check("settings after a take", number);
        end
    endtask

    task check;
        input [8*64-1:0] what;
        input integer value;
        begin
            @(negedge clk);
            if (settings !== expand(expected_active)) begin
                fail(what, value);
                if (failures <= 5)
                    $display("  got  %h\n  want %h", settings, expand(expected_active));
            end
        end
    endtask

    // One copy of a register flipped at a random bit.
    task flip_one;
        input integer seed_value;
        integer which, bit_index, copy;
        begin
            @(negedge clk);
            which = seed_value % 3;
            copy = (seed_value / 3) % 3;
            bit_index = (seed_value / 9) % 128;
            settle = 2;
            case ({which[1:0], copy[1:0]})
                4'h0: dut.pending_reg.copy_a.state[bit_index] = ~dut.pending_reg.copy_a.state[bit_index];
                4'h1: dut.pending_reg.copy_b.state[bit_index] = ~dut.pending_reg.copy_b.state[bit_index];
                4'h2: dut.pending_reg.copy_c.state[bit_index] = ~dut.pending_reg.copy_c.state[bit_index];
                4'h4: dut.active_reg.copy_a.state[bit_index] = ~dut.active_reg.copy_a.state[bit_index];
                4'h5: dut.active_reg.copy_b.state[bit_index] = ~dut.active_reg.copy_b.state[bit_index];
                4'h6: dut.active_reg.copy_c.state[bit_index] = ~dut.active_reg.copy_c.state[bit_index];
                4'h8: dut.control_reg.copy_a.state[bit_index % 8] = ~dut.control_reg.copy_a.state[bit_index % 8];
                4'h9: dut.control_reg.copy_b.state[bit_index % 8] = ~dut.control_reg.copy_b.state[bit_index % 8];
                default:
                    dut.control_reg.copy_c.state[bit_index % 8] = ~dut.control_reg.copy_c.state[bit_index % 8];
            endcase
            flips = flips + 1;
        end
    endtask

    function [131:0] random_offer;
        input [3:0] number;
        random_offer = {number, $random, $random, $random, $random};
    endfunction

    // SCENARIO
    integer step, action, seed = 7;
    reg [3:0] number;

    initial begin
        // power-on values, and a take in the first cycle after the reset
        repeat (4) @(negedge clk);
        power_on_reset = 3'b000;
        take_request = 3'b111;
        take_number = 12'd0;
        @(negedge clk);
        take_request = 3'b000;
        take(4'd1);
        if (settings !== POWER_ON)
            fail("power-on settings", 0);

        // a take only when the numbers match
        make_offer(random_offer(4'd1), 4);
        take(4'd0);
        take(4'd2);
        take(4'd1);

        // a new offer replaces the pending copy before it is taken
        make_offer(random_offer(4'd2), 4);
        make_offer(random_offer(4'd2), 4);
        take(4'd2);
        make_offer(random_offer(4'd3), 4);
        make_offer(random_offer(4'd4), 4);
        take(4'd3);
        take(4'd4);

        // the same number offered again, as a write in configure mode does
        make_offer(random_offer(4'd4), 4);
        take(4'd4);

        // a request in the cycle that loads the pending copy is not taken
        fork
            make_offer(random_offer(4'd5), 4);
            begin
                @(negedge clk);
                while (dut.copies[0].loading !== 1'b1)
                    @(negedge clk);
                take_request = 3'b111;
                take_number = {3{4'd4}};
                @(negedge clk);
                take_request = 3'b000;
            end
        join
        check("settings after a request in the cycle of a load", 0);
        take(4'd5);

        // toggles one cycle apart per copy, twice
        make_offer_skewed(random_offer(4'd5));
        take(4'd5);
        make_offer_skewed(random_offer(4'd5));
        take(4'd5);

        // an upset in one copy of the toggle
        glitch_offer(random_offer(4'd6));
        take(4'd6);

        // host62 resets, long and short, each dropping the toggles from high
        if (offer_toggle != 3'b111)
            fail("toggles low before the host62 reset test", offer_toggle);
        host62_reset_pulse(random_offer(4'd7), 20, 0);
        take(4'd7);
        make_offer(random_offer(4'd8), 6);
        host62_reset_pulse(random_offer(4'd9), 1, 1);
        take(4'd9);
        take(4'd8);

        // one copy of the request or of the number
        make_offer(random_offer(4'd10), 4);
        settle = 3;
        take_copies(3'b001, {3{4'd10}});
        settle = 3;
        take_copies(3'b010, {3{4'd10}});
        check("settings after a request of one copy", 0);
        settle = 3;
        take_copies(3'b111, {4'd10, 4'd10, 4'd3});
        expected_active = expected_pending[127:0];
        check("settings after a take with one copy of the number wrong", 0);
        make_offer(random_offer(4'd11), 4);
        settle = 3;
        take_copies(3'b111, {4'd3, 4'd11, 4'd3});
        check("settings after a request with two copies of the number wrong", 0);

        // random traffic with upsets of one copy
        number = 4'd11;
        for (step = 0; step < RANDOM_STEPS; step = step + 1) begin
            action = $random(seed) & 15;
            if (action < 4) begin
                number = number + ($random(seed) & 1);
                make_offer(random_offer(number), 4 + ($random(seed) & 3));
            end else if (action < 10)
                take(($random(seed) & 3) == 0 ? $random(seed) : expected_pending[131:128]);
            else if (action < 12)
                flip_one($random(seed) & 32'h7FFF_FFFF);
            else if (action == 12)
                glitch_offer(random_offer(number + 4'd1));
            else if (action == 13) begin
                if (offer_toggle == 3'b000)
                    make_offer(random_offer(number), 4);
                host62_reset_pulse(random_offer(number + 4'd1), 1 + ($random(seed) & 7), $random(seed));
            end else
                repeat ($random(seed) & 15) @(negedge clk);
        end
        take(expected_pending[131:128]);

        if (takes - refusals < 20 || refusals < 10 || flips < 20 || ignored < 20)
            fail("scenario too short", takes);

        if (failures == 0)
            $display({"PASS tb_readout_settings: %0d offers, %0d takes (%0d refused), %0d offers ignored, ",
                      "%0d copy upsets, host62 phase %0d ps"}, offers, takes, refusals, ignored, flips, phase);
        else begin
            $display("FAIL tb_readout_settings: %0d failures", failures);
            $fatal(1);
        end
        $finish;
    end

    initial begin
        #200000000;
        $display("FAIL tb_readout_settings time-out");
        $fatal(1);
    end

endmodule
