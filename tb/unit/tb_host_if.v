`timescale 1ns/1ps

module tb_host_if;

    localparam [4:0] SLOT = 5'd13;
    localparam PARAM_W = 673;
    localparam CHUNKS = 88;

    integer errors = 0;
    integer checks = 0;

    task check(input condition, input [8*80-1:0] what);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL %0s, time %0t", what, $time);
            end
        end
    endtask

    // CLOCKS

    reg power_clk = 1'b0;
    always #4.0 power_clk = !power_clk;

    reg host_clk = 1'b0;
    initial #1.7 forever #8.0 host_clk = !host_clk;
    reg host_clock_locked = 1'b1;

    reg core_enable = 1'b1;
    reg core_clk = 1'b0;
    always #4.15835 if (core_enable) core_clk = !core_clk;

    reg left_clk = 1'b0;
    initial #1.3 forever #4.1582 left_clk = !left_clk;

    reg right_clk = 1'b0;
    initial #2.9 forever #4.1586 right_clk = !right_clk;

    // RESETS AND STATUS INPUTS

    reg core_reset_q = 1'b1;
    reg left_reset_q = 1'b1;
    reg right_reset_q = 1'b1;
    wire [2:0] core_reset = {3{core_reset_q}};
    wire [2:0] left_reset = {3{left_reset_q}};
    wire [2:0] right_reset = {3{right_reset_q}};

    reg clock_lost = 1'b0;
    reg left_locked = 1'b1;
    reg right_locked = 1'b0;
    reg derandomizer_not_empty = 1'b1;
    reg [10*16-1:0] core_counts = 0;
    reg [23:0] left_counts = 24'h12_3456;
    reg [23:0] right_counts = 24'h9A_BCDE;
    reg [15:0] events_sent = 16'h4321;
    reg count_run = 1'b1;               // core counter 0 counts every core cycle

    always @(posedge core_clk)
        if (count_run)
            core_counts[15:0] <= core_counts[15:0] + 16'd1;

    // The core reset sequencer of the top level, reduced to a counter
    integer core_reset_cycles = 30;
    integer core_reset_length = 20;
    reg core_reset_wanted = 1'b0;

    always @(posedge core_clk) begin
        if (core_reset_wanted) begin
            core_reset_q <= 1'b1;
            core_reset_cycles <= core_reset_length;
            core_reset_wanted <= 1'b0;
        end else if (core_reset_cycles > 0)
            core_reset_cycles <= core_reset_cycles - 1;
        else
            core_reset_q <= 1'b0;
    end

    initial begin
        #200;
        @(posedge left_clk) left_reset_q <= 1'b0;
        @(posedge right_clk) right_reset_q <= 1'b0;
    end

    // DEVICE UNDER TEST

    wire [23:1] vme_a;
    wire [5:0] vme_am;
    wire [15:0] vme_d;
    wire vme_as_n, vme_ds0_n, vme_ds1_n, vme_write_n, vme_lword_n, vme_iack_n, vme_iackin_n, vme_iackout_n;
    wire vme_dtack_n, vme_berr_n, vme_gap_n, vme_sysreset_n;
    wire [4:0] vme_ga_n;
    wire vme_data_dir, vme_data_oe_n, vme_ctrl_oe_n;
    wire [15:0] d_out;
    wire d_oe;
    wire [2:0] host_reset;

    assign vme_d = d_oe ? d_out : 16'bz;

    wire [672:0] master_params;
    wire master_stable, capture_request, host_run, capture_ack;
    wire [11:0] commit_crossing;
    wire [25:0] master_left_bit_slip, master_right_bit_slip;
    wire core_reset_command, left_reset_command, right_reset_command;
    wire [2:0] clear_counters, readout_reset_toggle, readout_offer_toggle, power_on_reset;
    wire [131:0] readout_offer;
    wire [3:0] master_commit_number, commit_number;
    wire clock_lost_seen;
    wire core_scrub_enable;
    wire [2:0] core_clear_counters;
    wire config_loaded, running;

    wire req_valid, req_write, req_inject;
    wire req_ready;
    wire [6:0] req_table;
    wire [3:0] req_read_lane;
    wire [9:0] req_addr;
    wire [17:0] req_wdata;
    reg rsp_valid = 1'b0;
    reg [11:0] rsp_data = 12'd0;
    reg [17:0] rsp_code = 18'd0;
    reg rsp_error = 1'b0;

    reg [11:0] crossing = 12'd0;
    reg crossing_synced = 1'b0;

    wire aux_request, aux_write;
    wire [18:1] aux_address;
    wire [15:0] aux_write_data;
    wire [3:0] aux_command;
    reg aux_done = 1'b0;
    reg aux_error = 1'b0;
    reg [15:0] aux_read_data = 16'd0;

    vme_master_bfm #(
        .SLOT(SLOT)
    ) bfm (
        .vme_a(vme_a),
        .vme_am(vme_am),
        .vme_d(vme_d),
        .vme_as_n(vme_as_n),
        .vme_ds0_n(vme_ds0_n),
        .vme_ds1_n(vme_ds1_n),
        .vme_write_n(vme_write_n),
        .vme_lword_n(vme_lword_n),
        .vme_iack_n(vme_iack_n),
        .vme_iackin_n(vme_iackin_n),
        .vme_dtack_n(vme_dtack_n),
        .vme_berr_n(vme_berr_n),
        .vme_ga_n(vme_ga_n),
        .vme_gap_n(vme_gap_n),
        .vme_sysreset_n(vme_sysreset_n)
    );

    host_if dut (
        .clk(host_clk),
        .power_on_clk(power_clk),
        .host_clock_locked(host_clock_locked),
        .core_clk(core_clk),
        .core_reset(core_reset),
        .left_clk(left_clk),
        .left_reset(left_reset),
        .right_clk(right_clk),
        .right_reset(right_reset),
        .vme_a(vme_a),
        .vme_am(vme_am),
        .vme_d_in(vme_d),
        .vme_d_out(d_out),
        .vme_d_oe(d_oe),
        .vme_as_n(vme_as_n),
        .vme_ds0_n(vme_ds0_n),
        .vme_ds1_n(vme_ds1_n),
        .vme_write_n(vme_write_n),
        .vme_lword_n(vme_lword_n),
        .vme_iack_n(vme_iack_n),
        .vme_iackin_n(vme_iackin_n),
        .vme_iackout_n(vme_iackout_n),
        .vme_dtack_n(vme_dtack_n),
        .vme_berr_n(vme_berr_n),
        .vme_ga_n(vme_ga_n),
        .vme_gap_n(vme_gap_n),
        .vme_sysreset_n(vme_sysreset_n),
        .vme_data_dir(vme_data_dir),
        .vme_data_oe_n(vme_data_oe_n),
        .vme_ctrl_oe_n(vme_ctrl_oe_n),
        .host_reset(host_reset),
        .power_on_reset(power_on_reset),
        .clock_lost({3{clock_lost}}),
        .clock_lost_seen(clock_lost_seen),
        .crossing_synced(crossing_synced),
        .config_loaded(config_loaded),
        .left_locked(left_locked),
        .right_locked(right_locked),
        .left_ready(!left_reset_q),
        .right_ready(!right_reset_q),
        .derandomizer_not_empty({3{derandomizer_not_empty}}),
        .core_counts(core_counts),
        .left_counts(left_counts),
        .right_counts(right_counts),
        .events_sent(events_sent),
        .master_params(master_params),
        .master_commit_number(master_commit_number),
        .master_stable(master_stable),
        .capture_request(capture_request),
        .host_run(host_run),
        .capture_ack(capture_ack),
        .core_commit_crossing(commit_crossing),
        .master_left_bit_slip(master_left_bit_slip),
        .master_right_bit_slip(master_right_bit_slip),
        .core_reset_command(core_reset_command),
        .left_reset_command(left_reset_command),
        .right_reset_command(right_reset_command),
        .readout_reset_toggle(readout_reset_toggle),
        .clear_counters(clear_counters),
        .core_clear_counters(core_clear_counters),
        .core_scrub_enable(core_scrub_enable),
        .readout_offer(readout_offer),
        .readout_offer_toggle(readout_offer_toggle),
        .aux_request(aux_request),
        .aux_address(aux_address),
        .aux_write(aux_write),
        .aux_write_data(aux_write_data),
        .aux_done(aux_done),
        .aux_error(aux_error),
        .aux_read_data(aux_read_data),
        .aux_command(aux_command),
        .req_valid(req_valid),
        .req_ready(req_ready),
        .req_write(req_write),
        .req_inject(req_inject),
        .req_table(req_table),
        .req_read_lane(req_read_lane),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .rsp_valid(rsp_valid),
        .rsp_data(rsp_data),
        .rsp_code(rsp_code),
        .rsp_error(rsp_error)
    );

    wire [11:0] orbit_length;
    wire [8:0] accept_latency;
    wire [3:0] left_q_min, right_q_min;
    wire [71:0] left_xi_gain, right_xi_gain, vertex_gain, vertex_offset;
    wire [47:0] left_xi_offset, right_xi_offset;
    wire [53:0] left_t_offset, right_t_offset;
    wire [19:0] mass_min, mass_max;
    wire [12:0] rapidity_min, rapidity_max;
    wire [9:0] time_scale;
    wire [7:0] w_mass, w_rapidity, w_time;
    wire [25:0] left_bit_slip, right_bit_slip;

    config_shadow shadow (
        .clk(core_clk),
        .reset(core_reset),
        .master_params(master_params),
        .master_commit_number(master_commit_number),
        .master_stable(master_stable),
        .capture_request(capture_request),
        .host_run(host_run),
        .capture_ack(capture_ack),
        .commit_crossing(commit_crossing),
        .commit_number(commit_number),
        .host_reset(host_reset),
        .crossing(crossing),
        .crossing_synced(crossing_synced),
        .config_loaded(config_loaded),
        .running(running),
        .orbit_length(orbit_length),
        .accept_latency(accept_latency),
        .left_q_min(left_q_min),
        .right_q_min(right_q_min),
        .left_xi_gain(left_xi_gain),
        .left_xi_offset(left_xi_offset),
        .left_t_offset(left_t_offset),
        .right_xi_gain(right_xi_gain),
        .right_xi_offset(right_xi_offset),
        .right_t_offset(right_t_offset),
        .vertex_gain(vertex_gain),
        .vertex_offset(vertex_offset),
        .mass_min(mass_min),
        .mass_max(mass_max),
        .rapidity_min(rapidity_min),
        .rapidity_max(rapidity_max),
        .time_scale(time_scale),
        .w_mass(w_mass),
        .w_rapidity(w_rapidity),
        .w_time(w_time),
        .left_bit_slip(left_bit_slip),
        .right_bit_slip(right_bit_slip)
    );

    wire [25:0] left_slip_arm;
    wire left_slip_loaded;

    config_shadow_handshake #(
        .WIDTH(26)
    ) left_slip_transfer (
        .source_clk(host_clk),
        .source_reset(host_reset),
        .source_data(master_left_bit_slip),
        .clk(left_clk),
        .reset(left_reset),
        .data(left_slip_arm),
        .loaded(left_slip_loaded)
    );

    wire [PARAM_W-1:0] shadow_set = {right_bit_slip, left_bit_slip, w_time, w_rapidity, w_mass, time_scale,
        rapidity_max, rapidity_min, mass_max, mass_min, vertex_offset, vertex_gain, right_t_offset,
        right_xi_offset, right_xi_gain, left_t_offset, left_xi_offset, left_xi_gain, right_q_min, left_q_min,
        accept_latency, orbit_length};

    // CROSSING NUMBER OF THE CORE

    // Behaves as crossing_sync: the number of crossing L is presented from its cycle 5, and a BC0
    // frame of crossing K makes K crossing 0.
    integer core_cycle = 0;
    integer bc0_crossing = -1;
    reg [11:0] crossing_number [0:65535];
    reg crossing_numbered [0:65535];

    always @(posedge core_clk) begin
        if (core_reset_q) begin
            core_cycle <= 0;
            crossing <= 12'd0;
            crossing_synced <= 1'b0;
        end else begin
            core_cycle <= core_cycle + 1;
            if (core_cycle % 3 == 1 && core_cycle >= 3) begin
                if (core_cycle / 3 - 1 == bc0_crossing) begin
                    crossing <= 12'd0;
                    crossing_synced <= 1'b1;
                    crossing_number[(core_cycle / 3 - 1) % 65536] <= 12'd0;
                    crossing_numbered[(core_cycle / 3 - 1) % 65536] <= 1'b1;
                end else begin
                    crossing <= crossing + 12'd1 >= orbit_length ? 12'd0 : crossing + 12'd1;
                    crossing_number[(core_cycle / 3 - 1) % 65536] <= crossing + 12'd1 >= orbit_length ? 12'd0 :
                                                                     crossing + 12'd1;
                    crossing_numbered[(core_cycle / 3 - 1) % 65536] <= crossing_synced;
                end
            end
        end
    end

    // TABLE MANAGER MODEL

    reg [17:0] table_memory [0:44*1024-1];
    integer manager_latency = 3;
    integer manager_count = 0;
    reg manager_busy = 1'b0;
    reg manager_write, manager_inject;
    reg [6:0] manager_table;
    reg [3:0] manager_lane;
    reg [9:0] manager_addr;
    reg [17:0] manager_wdata;
    wire [17:0] manager_code;
    wire [11:0] manager_read_data;
    wire manager_single, manager_double;
    integer executed = 0;
    integer executed_writes = 0;
    reg [36:0] execution_log [0:4095];
    integer i, q;

    initial
        for (i = 0; i < 44 * 1024; i = i + 1)
            table_memory[i] = 18'd0;

    secded_enc #(.DATA_W(12)) manager_encoder (.data(manager_wdata[11:0]), .code(manager_code));
    // Copy that a read returns, in the physical numbering of the microarchitecture document
    function integer copy_of(input integer id, input integer lane);
        copy_of = id <= 2 ? 3 * lane + id : id == 4 ? 36 : id == 5 ? 38 : id + 34;
    endfunction

    function id_ok(input integer id);
        id_ok = id <= 2 || (id >= 4 && id <= 9);
    endfunction

    wire [17:0] manager_stored = id_ok(manager_table) && manager_lane < 12 ?
                                 table_memory[copy_of(manager_table, manager_lane) * 1024 + manager_addr] : 18'd0;

    secded_dec #(.DATA_W(12)) manager_decoder (
        .code(manager_stored),
        .data(manager_read_data),
        .single(manager_single),
        .double(manager_double)
    );

    function integer table_group(input integer physical);
        table_group = physical < 36 ? physical % 3 : physical < 38 ? 4 : physical < 40 ? 5 : physical - 34;
    endfunction

    integer core_clear_pulses = 0;

    always @(posedge core_clk)
        if (core_clear_counters)
            core_clear_pulses = core_clear_pulses + 1;

    assign req_ready = !manager_busy && !core_reset_q;

    always @(posedge core_clk) begin
        rsp_valid <= 1'b0;
        if (req_valid && core_reset_q) begin
            errors = errors + 1;
            $display("FAIL table request offered while the core is in reset, time %0t", $time);
        end
        if (core_reset_q)
            manager_busy <= 1'b0;
        else if (!manager_busy) begin
            if (req_valid) begin
                manager_busy <= 1'b1;
                manager_count <= manager_latency;
                manager_write <= req_write;
                manager_inject <= req_inject;
                manager_table <= req_table;
                manager_lane <= req_read_lane;
                manager_addr <= req_addr;
                manager_wdata <= req_wdata;
            end
        end else if (manager_count > 0)
            manager_count <= manager_count - 1;
        else begin
            manager_busy <= 1'b0;
            rsp_valid <= 1'b1;
            rsp_error <= !id_ok(manager_table) || (!manager_write && !manager_inject && manager_table <= 2 &&
                                                   manager_lane >= 12);
            execution_log[executed % 4096] <= {manager_write, manager_inject, manager_table, manager_addr,
                                               manager_wdata};
            executed = executed + 1;
            if ((manager_write || manager_inject) && id_ok(manager_table)) begin
                executed_writes = executed_writes + 1;
                for (q = 0; q < 44; q = q + 1)
                    if (id_ok(manager_table) && table_group(q) == manager_table)
                        table_memory[q * 1024 + manager_addr] <= manager_write ? manager_code :
                            table_memory[q * 1024 + manager_addr] ^ manager_wdata;
            end
            rsp_code <= manager_stored;
            rsp_data <= manager_read_data;
        end
    end

    // PLAYBACK UNIT MODEL

    // Answers aux_latency cycles after the aux_request cycle (never when 0). The spy window is read-only.
    reg [15:0] aux_memory [0:65535];
    integer aux_latency = 2;
    integer aux_age = 0;
    integer aux_requests = 0;
    reg aux_pending = 1'b0;
    reg [18:1] aux_held_address;
    reg aux_held_write;
    reg [15:0] aux_held_data;
    reg [3:0] aux_command_last = 4'd0;
    integer aux_commands [0:3];

    initial begin
        for (i = 0; i < 65536; i = i + 1)
            aux_memory[i] = i[15:0] ^ 16'hC3A5;
        for (i = 0; i < 4; i = i + 1)
            aux_commands[i] = 0;
    end

    always @(posedge host_clk) begin
        aux_done <= 1'b0;
        aux_error <= 1'b0;
        if (aux_request) begin
            if (aux_pending) begin
                errors = errors + 1;
                $display("FAIL aux_request while an access is outstanding, time %0t", $time);
            end
            aux_requests = aux_requests + 1;
            aux_pending = 1'b1;
            aux_age = 1;
            aux_held_address = aux_address;
            aux_held_write = aux_write;
            aux_held_data = aux_write_data;
        end else if (aux_pending) begin
            aux_age = aux_age + 1;
            if (aux_address !== aux_held_address || aux_write !== aux_held_write ||
                (aux_write && aux_write_data !== aux_held_data)) begin
                errors = errors + 1;
                $display("FAIL aux fields changed before aux_done, time %0t", $time);
            end
        end
        if (aux_pending && aux_age == aux_latency) begin
            aux_pending = 1'b0;
            aux_done <= 1'b1;
            if (aux_held_write) begin
                aux_error <= aux_held_address[16];
                if (!aux_held_address[16])
                    aux_memory[aux_held_address[16:1]] = aux_held_data;
            end else
                aux_read_data <= aux_memory[aux_held_address[16:1]];
        end
        for (i = 0; i < 4; i = i + 1)
            if (aux_command[i]) begin
                aux_commands[i] = aux_commands[i] + 1;
                if (aux_command_last[i]) begin
                    errors = errors + 1;
                    $display("FAIL aux_command[%0d] longer than one cycle, time %0t", i, $time);
                end
            end
        aux_command_last <= aux_command;
    end

    // STAGING RAM PORT

    // A scrub write-back must never follow a host write to its word made after the scrub read it.
    integer races = 0;
    integer host_cycle = 0;
    integer last_host_write [0:127];

    initial
        for (i = 0; i < 128; i = i + 1)
            last_host_write[i] = -100;

    always @(posedge host_clk) begin
        host_cycle = host_cycle + 1;
        if (dut.write_voted) begin
            last_host_write[dut.write_chunk_voted] = host_cycle;
            if (dut.keep_a[62:61] != 2'd0 && dut.keep_a[60:54] == dut.write_chunk_voted)
                races = races + 1;
        end else if (dut.port_write && !dut.initializing &&
                     host_cycle - last_host_write[dut.port_address] <= 4) begin
            errors = errors + 1;
            $display("FAIL scrub write-back to staging word %0d after a host write, time %0t", dut.port_address,
                     $time);
        end
    end

    // COMMAND PULSES

    integer core_commands = 0, left_commands = 0, right_commands = 0, readout_commands = 0, clears = 0;
    reg [2:0] readout_toggle_last = 3'b000;
    reg clear_last = 1'b0;
    integer offers = 0, commits = 0;
    reg [2:0] offer_toggle_last = 3'b000;
    reg run_before, run_last = 1'b0;

    // every rise of host_run is a run command that committed a set
    always @(posedge host_clk) begin
        if (readout_offer_toggle[0] != offer_toggle_last[0]) offers = offers + 1;
        offer_toggle_last = readout_offer_toggle;
        if (host_run && !run_last) commits = commits + 1;
        run_last = host_run;
    end

    always @(posedge host_clk) begin
        if (core_reset_command) begin
            core_commands = core_commands + 1;
            core_reset_wanted <= 1'b1;
        end
        if (left_reset_command) left_commands = left_commands + 1;
        if (right_reset_command) right_commands = right_commands + 1;
        if (readout_reset_toggle != readout_toggle_last) readout_commands = readout_commands + 1;
        if (clear_counters[0] && !clear_last) clears = clears + 1;
        readout_toggle_last = readout_reset_toggle;
        clear_last = clear_counters[0];
    end

    // PARAMETER MAP OF THE INTERFACE DOCUMENT

    reg [18:0] chunk_offset [0:CHUNKS-1];
    integer chunk_width [0:CHUNKS-1];
    reg chunk_signed [0:CHUNKS-1];
    reg [15:0] chunk_value [0:CHUNKS-1];
    integer k, c;

    task map_group(input integer first, input integer count, input [18:0] base, input integer width,
                   input is_signed);
        integer j;
        begin
            for (j = 0; j < count; j = j + 1) begin
                chunk_offset[first + j] = base + 2 * j;
                chunk_width[first + j] = width;
                chunk_signed[first + j] = is_signed;
            end
        end
    endtask

    initial begin
        map_group(0, 1, 19'h100, 12, 0);    // ORBIT_LENGTH
        map_group(1, 1, 19'h102, 9, 0);     // ACCEPT_LATENCY
        map_group(2, 2, 19'h104, 4, 0);     // Q_MIN
        map_group(4, 6, 19'h110, 12, 0);    // LEFT_XI_GAIN
        map_group(10, 6, 19'h120, 8, 1);    // LEFT_XI_OFFSET
        map_group(16, 6, 19'h130, 9, 1);    // LEFT_T_OFFSET
        map_group(22, 6, 19'h140, 12, 0);
        map_group(28, 6, 19'h150, 8, 1);
        map_group(34, 6, 19'h160, 9, 1);
        map_group(40, 6, 19'h170, 12, 0);   // VERTEX_GAIN
        map_group(46, 6, 19'h180, 12, 1);   // VERTEX_OFFSET
        map_group(52, 1, 19'h190, 16, 0);   // MASS_MIN
        map_group(53, 1, 19'h192, 4, 0);
        map_group(54, 1, 19'h194, 16, 0);   // MASS_MAX
        map_group(55, 1, 19'h196, 4, 0);
        map_group(56, 2, 19'h198, 13, 1);   // RAPIDITY
        map_group(58, 1, 19'h19C, 10, 0);   // TIME_SCALE
        map_group(59, 3, 19'h1A0, 8, 0);    // weights
        map_group(62, 13, 19'h1B0, 2, 0);   // LEFT_BIT_SLIP
        map_group(75, 13, 19'h1D0, 2, 0);   // RIGHT_BIT_SLIP
        for (k = 0; k < CHUNKS; k = k + 1)
            chunk_value[k] = 16'd0;
    end

    function [15:0] read_form(input integer index, input [15:0] value);
        reg [15:0] mask;
        begin
            mask = (17'd1 << chunk_width[index]) - 17'd1;
            read_form = value & mask;
            if (chunk_signed[index] && value[chunk_width[index] - 1])
                read_form = read_form | ~mask;
        end
    endfunction

    reg [PARAM_W-1:0] packed_set;

    task pack_values;
        integer bit_position, j;
        begin
            packed_set = {PARAM_W{1'b0}};
            bit_position = 0;
            for (j = 0; j < CHUNKS; j = j + 1) begin
                for (i = 0; i < chunk_width[j]; i = i + 1)
                    packed_set[bit_position + i] = chunk_value[j][i];
                bit_position = bit_position + chunk_width[j];
            end
        end
    endtask

    // COMMITTED SETS AND THEIR MONITORS

    // Between a run command and the end of its capture either set may be seen, never a mixture. The master
    // is copied word by word while master_stable is low, so it is checked while master_stable is high.
    reg [PARAM_W-1:0] committed_set = {PARAM_W{1'b0}};
    reg [PARAM_W-1:0] previous_set = {PARAM_W{1'b0}};
    reg monitors_on = 1'b0;

    always @(posedge host_clk)
        if (monitors_on && master_stable && master_params !== committed_set && master_params !== previous_set) begin
            errors = errors + 1;
            $display("FAIL master set is neither the old nor the new committed set, time %0t", $time);
        end

    reg [PARAM_W-1:0] shadow_last;
    reg running_last = 1'b0;
    integer capture_crossing = -1;
    integer running_rise = -1;
    integer running_fall = -1;
    integer shadow_changes = 0;

    always @(posedge core_clk) begin
        if (monitors_on && !core_reset_q && config_loaded && shadow_set !== committed_set &&
            shadow_set !== previous_set) begin
            errors = errors + 1;
            $display("FAIL loaded shadows hold neither the old nor the new committed set, time %0t", $time);
        end
        if (monitors_on && !core_reset_q && running && shadow_set !== committed_set) begin
            errors = errors + 1;
            $display("FAIL running while the shadows differ from the committed set, time %0t", $time);
        end
        if (!core_reset_q && shadow_set !== shadow_last && config_loaded) begin
            shadow_changes = shadow_changes + 1;
            capture_crossing = core_cycle / 3;
            if (monitors_on && core_cycle % 3 != 0) begin
                errors = errors + 1;
                $display("FAIL shadows changed in crossing phase %0d, time %0t", core_cycle % 3, $time);
            end
        end
        if (running && !running_last)
            running_rise = core_cycle;
        if (!running && running_last && !core_reset_q)
            running_fall = core_cycle;
        shadow_last <= shadow_set;
        running_last <= running;
    end

    // HOST ACCESS HELPERS

    reg [15:0] data;
    reg berr;
    reg [1:0] response;
    reg [15:0] unused;

    task expect_read(input [18:0] offset, input [15:0] value);
        begin
            bfm.vme_read(offset, data, berr);
            check(!berr && data === value, "read value");
            if (berr || data !== value)
                $display("     offset %h: read %h%0s, expected %h", offset, data, berr ? " with BERR" : "", value);
        end
    endtask

    task expect_read_berr(input [18:0] offset);
        begin
            bfm.vme_read(offset, data, berr);
            check(berr, "read ends with BERR");
            if (!berr)
                $display("     offset %h read %h with DTACK", offset, data);
        end
    endtask

    task write_ok(input [18:0] offset, input [15:0] value);
        bfm.vme_write(offset, value, 1'b0);
    endtask

    task write_berr(input [18:0] offset, input [15:0] value);
        bfm.vme_write(offset, value, 1'b1);
    endtask

    task expect_silence(input [23:0] address, input [5:0] modifier, input write, input iack_n);
        begin
            bfm.vme_cycle(address, modifier, write, 16'hA5A5, 2'b11, 1'b1, iack_n, unused, response);
            check(response == 2'd2, "no response");
        end
    endtask

    task host_cycles(input integer count);
        repeat (count) @(posedge host_clk);
    endtask

    task core_cycles(input integer count);
        repeat (count) @(posedge core_clk);
    endtask

    task wait_loaded;
        integer guard;
        begin
            guard = 0;
            data = 16'd0;
            while (!data[1] && guard < 100) begin
                bfm.vme_read(19'h004, data, berr);
                guard = guard + 1;
            end
            check(data[1], "configuration loaded after the run command");
        end
    endtask

    // Run command with the expected set, and the commit crossing checked against the crossing numbers
    task commit(input [8*40-1:0] label);
        integer expected_c;
        begin
            pack_values;
            previous_set = committed_set;
            committed_set = packed_set;
            write_ok(19'h006, 16'h0002);
            bfm.vme_read(19'h004, data, berr);
            check(!berr && data[0], "MODE shows run after the run command");
            wait_loaded;
            core_cycles(40);
            check(shadow_set === committed_set, "shadows hold the committed set");
            check(master_params === committed_set, "master holds the committed set");
            expected_c = crossing_numbered[capture_crossing % 65536] ? crossing_number[capture_crossing % 65536] : 0;
            bfm.vme_read(19'h008, data, berr);
            check(!berr && data == expected_c, "COMMIT_CROSSING is the first crossing after the capture");
            check(commit_crossing == expected_c, "core commit crossing");
            check(running_rise == 3 * capture_crossing + 16, "running rises at cycle 16 of crossing C");
            check(commit_number == commits[3:0] && master_commit_number == commits[3:0],
                  "the shadows take the commit number of the committed set");
            check(readout_offer[131:128] == commits[3:0] && readout_offer_toggle == {3{offer_toggle_last[0]}},
                  "the readout settings are offered with the new commit number");
            $display("     %0s: C = %0d (read %0d), capture before local crossing %0d, running from cycle %0d",
                     label, expected_c, data, capture_crossing, running_rise);
            previous_set = committed_set;
        end
    endtask

    task configure;
        begin
            write_ok(19'h006, 16'h0001);
            bfm.vme_read(19'h004, data, berr);
            check(!berr && !data[0], "MODE shows configure");
        end
    endtask

    task write_all_parameters(input integer seed);
        integer s;
        begin
            s = seed;
            for (k = 0; k < CHUNKS; k = k + 1) begin
                chunk_value[k] = $random(s);
                if (k == 1)
                    chunk_value[k] = 16'd2 + chunk_value[k] % 479;
                write_ok(chunk_offset[k], chunk_value[k]);
            end
        end
    endtask

    task read_all_parameters;
        begin
            for (k = 0; k < CHUNKS; k = k + 1)
                expect_read(chunk_offset[k], read_form(k, chunk_value[k]));
        end
    endtask

    // Table word through the VME window, with the model memory as reference
    function [17:0] stored(input integer physical, input integer word);
        stored = table_memory[physical * 1024 + word];
    endfunction

    reg [11:0] decoded_word;
    task expect_table(input integer id, input integer word, input integer physical);
        reg [17:0] code;
        begin
            code = stored(physical, word);
            decoded_word = code[11:0];
            bfm.vme_read(19'h40000 + 19'h800 * id + 2 * word, data, berr);
            check(!berr && data[15:12] == 4'd0, "table read DTACK, upper bits zero");
        end
    endtask

    // Bits of a word in a FIFO are flipped right after it is written, before its pointer is seen
    task upset_request(input integer first_bit, input integer second_bit);
        integer index;
        begin
            @(negedge host_clk);
            while (!(dut.request_fifo.wr_valid && dut.request_fifo.wr_ready))
                @(negedge host_clk);
            @(posedge host_clk);
            #1;
            index = (dut.request_fifo.wr_pointer[2:0] - 1) & 3;
            dut.request_fifo.storage[index][first_bit] = !dut.request_fifo.storage[index][first_bit];
            if (second_bit >= 0)
                dut.request_fifo.storage[index][second_bit] = !dut.request_fifo.storage[index][second_bit];
        end
    endtask

    task upset_reply(input integer first_bit, input integer second_bit);
        integer index;
        begin
            @(negedge core_clk);
            while (!(dut.reply_fifo.wr_valid && dut.reply_fifo.wr_ready))
                @(negedge core_clk);
            @(posedge core_clk);
            #1;
            index = (dut.reply_fifo.wr_pointer[2:0] - 1) & 3;
            dut.reply_fifo.storage[index][first_bit] = !dut.reply_fifo.storage[index][first_bit];
            if (second_bit >= 0)
                dut.reply_fifo.storage[index][second_bit] = !dut.reply_fifo.storage[index][second_bit];
        end
    endtask

    // PINS AT EACH DTACK

    // Taken 0.1 ns after DTACK falls, once every pin of that host62 edge has settled
    integer dtack_count = 0;
    real strobe_fall = 0.0;
    real dtack_fall = 0.0;
    reg dtack_oe_n, dtack_dir, dtack_drive;
    reg [15:0] dtack_data, dtack_port;

    always @(negedge vme_ds0_n)
        strobe_fall = $realtime;

    always @(negedge vme_dtack_n) begin
        #0.1;
        dtack_count = dtack_count + 1;
        dtack_fall = $realtime - 0.1;
        dtack_oe_n = vme_data_oe_n;
        dtack_dir = vme_data_dir;
        dtack_drive = d_oe;
        dtack_data = vme_d;
        dtack_port = dut.readout_port;
    end

    // CUT CYCLE CHECKS

    reg [8*80-1:0] cut_case;
    reg [8*160-1:0] cut_detail;
    real cut_time, cut_gap, cut_phase, cut_strobe, next_delay;
    integer cut_index, gap_index, phase_index, latency_index, value_index, target, kind, kept_old, took_new;
    reg [18:0] cut_offset;
    reg [15:0] old_value, new_value, release_value;

    task cut_check(input condition, input [8*160-1:0] what);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL %0s, cut %.0f ns after DS0, host62 phase %.2f ns, gap %.0f ns: %0s, time %0t",
                         cut_case, cut_time, cut_phase, cut_gap, what, $time);
            end
        end
    endtask

    function [8*8-1:0] response_name(input [1:0] code);
        response_name = code == 2'd0 ? "DTACK" : code == 2'd1 ? "BERR" : code == 2'd2 ? "none" : "both";
    endfunction

    // The cycle starts cut_phase ns after a host62 edge, and nothing may answer it.
    task cut_cycle(input [18:0] offset, input write, input [15:0] wdata);
        begin
            @(posedge host_clk);
            #(cut_phase);
            bfm.vme_cut_cycle({SLOT, offset}, 6'h39, write, wdata, cut_time, release_value, cut_gap, response,
                              cut_strobe);
            $sformat(cut_detail, "%0s for the cut cycle", response_name(response));
            cut_check(response == 2'd2, cut_detail);
        end
    endtask

    // TEST SEQUENCE

    integer start_executed, start_writes, t, expected_value, first, second, count_before, count_after;
    reg [17:0] code;
    reg [28:0] staged;
    reg [15:0] value;
    real release_time;
    real read_start, read_clean;
    reg [28:0] clean_words [0:127];

    initial begin
        $timeformat(-9, 1, " ns", 10);

        // First access in the first cycle after the power-on reset: strobes fall as it ends
        bfm.vme_a = {SLOT, 18'h00000};
        bfm.vme_am = 6'h39;
        bfm.address_setup = 0.0;
        bfm.strobe_delay = 0.0;
        bfm.data_setup = 0.0;
        @(negedge host_reset[0]);
        check($time > 0, "power-on reset seen");
        bfm.vme_cycle({SLOT, 19'h00000}, 6'h39, 1'b0, 16'h0, 2'b11, 1'b1, 1'b1, data, response);
        check(response == 2'd0 && data == 16'h5054, "first access after power-on returns ID");
        bfm.address_setup = 40.0;
        bfm.strobe_delay = 10.0;
        bfm.data_setup = 30.0;

        // Registers after power-on
        expect_read(19'h002, 16'd1);
        wait (!core_reset_q);
        core_cycles(40);
        expect_read(19'h004, 16'b1010_1110);
        expect_read(19'h012, 16'd1);
        expect_read(19'h010, 16'd0);
        expect_read(19'h00A, 16'd0);
        for (k = 0; k < CHUNKS; k = k + 1)
            expect_read(chunk_offset[k], 16'd0);
        check(master_stable && !capture_request && !host_run, "configuration handshake idle after power-on");
        check(vme_iackout_n === vme_iackin_n, "daisy chain passed on");

        // RESPONSES IN CONFIGURE MODE

        $display("---- responses");
        write_ok(19'h010, 16'd5);
        expect_read(19'h010, 16'd5);
        write_ok(19'h010, 16'hFFF3);
        expect_read(19'h010, 16'd3);
        write_ok(19'h014, 16'd2);
        expect_read(19'h014, 16'd2);
        write_ok(19'h012, 16'd0);
        core_cycles(5);
        check(!core_scrub_enable, "scrub enable reaches the core");
        write_ok(19'h012, 16'd1);
        core_cycles(5);
        check(core_scrub_enable, "scrub enable set again");
        write_ok(19'h014, 16'd0);

        // unmapped offsets, wrong access direction, byte and long transfers
        expect_read_berr(19'h00C);
        expect_read_berr(19'h044);
        expect_read_berr(19'h0FE);
        expect_read_berr(19'h108);
        expect_read_berr(19'h1EA);
        expect_read_berr(19'h200);
        expect_read_berr(19'h04000);
        write_berr(19'h000, 16'h1234);
        write_berr(19'h004, 16'h0001);
        write_berr(19'h008, 16'h0001);
        write_berr(19'h016, 16'h0003);
        write_berr(19'h020, 16'h0000);
        expect_read_berr(19'h006);
        expect_read_berr(19'h40000 + 19'h800 * 3);
        expect_read_berr(19'h40000 + 19'h800 * 10);
        write_berr(19'h40000 + 19'h800 * 63, 16'h0001);
        write_berr(19'h60000, 16'h0001);
        expect_read_berr(19'h20000);

        bfm.vme_cycle({SLOT, 19'h00000}, 6'h39, 1'b0, 16'h0, 2'b01, 1'b1, 1'b1, data, response);
        check(response == 2'd1, "DS0 only ends with BERR");
        bfm.vme_cycle({SLOT, 19'h00002}, 6'h39, 1'b1, 16'h0, 2'b10, 1'b1, 1'b1, data, response);
        check(response == 2'd1, "DS1 only ends with BERR");
        bfm.vme_cycle({SLOT, 19'h00000}, 6'h39, 1'b0, 16'h0, 2'b11, 1'b0, 1'b1, data, response);
        check(response == 2'd1, "LWORD low ends with BERR");

        // every answered modifier, and a data strobe skew of 10 ns
        bfm.vme_cycle({SLOT, 19'h00000}, 6'h3A, 1'b0, 16'h0, 2'b11, 1'b1, 1'b1, data, response);
        check(response == 2'd0 && data == 16'h5054, "modifier 0x3A");
        bfm.vme_cycle({SLOT, 19'h00000}, 6'h3D, 1'b0, 16'h0, 2'b11, 1'b1, 1'b1, data, response);
        check(response == 2'd0 && data == 16'h5054, "modifier 0x3D");
        bfm.vme_cycle({SLOT, 19'h00000}, 6'h3E, 1'b0, 16'h0, 2'b11, 1'b1, 1'b1, data, response);
        check(response == 2'd0 && data == 16'h5054, "modifier 0x3E");
        bfm.strobe_skew = 10.0;
        expect_read(19'h000, 16'h5054);
        write_ok(19'h010, 16'd7);
        expect_read(19'h010, 16'd7);
        bfm.strobe_skew = 0.0;

        // not addressed to this slave: other modifiers, other slots, interrupt acknowledge
        expect_silence({SLOT, 19'h00000}, 6'h3B, 1'b0, 1'b1);
        expect_silence({SLOT, 19'h00000}, 6'h09, 1'b0, 1'b1);
        expect_silence({SLOT, 19'h00000}, 6'h29, 1'b1, 1'b1);
        expect_silence({SLOT + 5'd1, 19'h00000}, 6'h39, 1'b0, 1'b1);
        expect_silence({SLOT - 5'd1, 19'h00010}, 6'h39, 1'b1, 1'b1);
        expect_silence({SLOT, 19'h00000}, 6'h39, 1'b0, 1'b0);
        expect_read(19'h010, 16'd7);

        // ACCEPT_LATENCY range
        write_berr(19'h102, 16'd0);
        write_berr(19'h102, 16'd1);
        write_berr(19'h102, 16'd481);
        write_berr(19'h102, 16'h0202);
        write_berr(19'h102, 16'hFFFF);
        expect_read(19'h102, 16'd0);
        write_ok(19'h102, 16'd2);
        expect_read(19'h102, 16'd2);
        write_ok(19'h102, 16'd480);
        expect_read(19'h102, 16'd480);

        // STAGING AND COMMIT

        $display("---- staging and commit");
        monitors_on = 1'b1;
        write_all_parameters(11);
        read_all_parameters;
        check(master_params === {PARAM_W{1'b0}}, "staging writes leave the master alone");
        check(shadow_set === {PARAM_W{1'b0}}, "staging writes leave the shadows alone");
        chunk_value[0] = 16'd200;
        write_ok(19'h100, 16'd200);
        bc0_crossing = core_cycle / 3 + 30;
        core_cycles(200);
        commit("first commit, counter synchronized");
        expect_read(19'h004, 16'b1011_1111);
        check(left_slip_loaded && left_slip_arm === committed_set[621 +: 26], "left bit slips in the arm domain");
        check(master_right_bit_slip === committed_set[647 +: 26], "right bit slips from the master");

        // RUN MODE

        $display("---- run mode");
        start_writes = executed_writes;
        write_berr(19'h100, 16'd123);
        write_berr(19'h192, 16'h000F);
        write_berr(19'h1B0, 16'h0003);
        write_berr(19'h102, 16'd100);
        expect_read(19'h100, 16'd200);
        expect_read(19'h192, read_form(53, chunk_value[53]));
        write_berr(19'h40000 + 19'h800 * 6 + 2 * 17, 16'h0ABC);
        check(executed_writes == start_writes, "run-mode table write not executed");
        write_ok(19'h20000 + 19'h800 * 6 + 2 * 17, 16'h0001);
        check(executed_writes == start_writes + 1, "run-mode injection executed");
        expect_read(19'h40000 + 19'h800 * 6 + 2 * 17, 16'h0000);
        expect_read(19'h60000 + 19'h800 * 6 + 2 * 17, 16'h0001);
        expect_read(19'h016, 16'd0);
        t = aux_requests;
        write_ok(19'h062, 16'h0123);
        check(aux_requests == t + 1 && aux_memory[19'h062 >> 1] == 16'h0123, "playback register written in run mode");
        write_ok(19'h006, 16'h0002);
        expect_read(19'h004, 16'b1011_1111);
        check(shadow_set === committed_set, "repeated run command changes nothing");
        write_ok(19'h006, 16'h0003);
        expect_read(19'h004, 16'b1011_1110);
        core_cycles(30);
        check(!running && running_fall % 3 == 1, "running falls at cycle 16 of a crossing");

        // STAGING RAM

        $display("---- staging RAM");
        expect_read(19'h02C, 16'd0);
        expect_read(19'h02E, 16'd0);

        // a single upset is corrected on reading and by the scrubber, and counted
        chunk_value[58] = 16'h00AA;
        write_ok(19'h19C, 16'h00AA);
        staged = dut.staging_ram.memory[58];
        dut.staging_ram.memory[58] = dut.staging_ram.memory[58] ^ 29'h0000008;
        expect_read(19'h19C, 16'h00AA);
        host_cycles(1200);
        check(dut.staging_ram.memory[58] == staged, "scrubber restores the staged word");
        bfm.vme_read(19'h02C, data, berr);
        check(!berr && data == 16'd1, "STAGING_CORRECTED counts the correction");

        // a double error: reads and the run command end with BERR, the master is not offered
        dut.staging_ram.memory[59] = dut.staging_ram.memory[59] ^ 29'h0000003;
        expect_read_berr(19'h1A0);
        write_berr(19'h006, 16'h0002);
        bfm.vme_read(19'h004, data, berr);
        check(!berr && !data[0], "configure mode after a refused run command");
        check(!master_stable, "no stable master after a refused run command");
        bfm.vme_read(19'h02E, data, berr);
        check(!berr && data != 16'd0, "STAGING_DOUBLE counts the double error");
        write_ok(19'h1A0, chunk_value[59]);
        expect_read(19'h1A0, read_form(59, chunk_value[59]));

        // an upset while the run command copies the words
        fork
            commit("staged word upset before the copy");
            begin
                wait (dut.keep_a[4:3] == 2'd1);
                host_cycles(4);
                dut.staging_ram.memory[58] = dut.staging_ram.memory[58] ^ 29'h0000020;
            end
        join
        configure;
        host_cycles(1200);

        // scrub write-back against a host write to the same word, the write landing at 32 offsets
        t = races;
        for (first = 0; first < 32; first = first + 1) begin
            write_ok(19'h19C, 16'h00AA);
            @(posedge host_clk);
            while (!(dut.keep_a[60:54] == 7'd50 && dut.keep_a[62:61] == 2'd0))
                @(posedge host_clk);
            dut.staging_ram.memory[58] = dut.staging_ram.memory[58] ^ 29'h0000010;
            host_cycles(first);
            write_ok(19'h19C, 16'h0155);
            expect_read(19'h19C, 16'h0155);
        end
        check(races > t, "a host write met a scrub step on its own word");
        $display("     %0d host writes met a scrub step on their word", races - t);
        bfm.vme_read(19'h02C, data, berr);
        check(!berr && data >= 16'd4, "STAGING_CORRECTED counts the corrections");
        write_ok(19'h19C, chunk_value[58]);

        // register and staging reads take the same time while the scrubber writes back every word
        host_cycles(20);
        @(posedge host_clk);
        #3.0;
        read_start = $realtime;
        bfm.vme_read(19'h004, data, berr);
        read_clean = $realtime - read_start;
        check(!berr, "MODE read");
        @(posedge host_clk);
        #3.0;
        read_start = $realtime;
        expect_read(19'h19C, read_form(58, chunk_value[58]));
        check($realtime - read_start == read_clean, "staging read takes as long as a register read");
        for (i = 0; i < 128; i = i + 1) begin
            clean_words[i] = dut.staging_ram.memory[i];
            dut.staging_ram.memory[i] = dut.staging_ram.memory[i] ^ 29'h0000001;
        end
        for (t = 0; t < 24; t = t + 1) begin
            @(posedge host_clk);
            #3.0;
            read_start = $realtime;
            if (t % 2 == 0) begin
                bfm.vme_read(19'h004, data, berr);
                check(!berr, "MODE read");
            end else
                expect_read(19'h19C, read_form(58, chunk_value[58]));
            check($realtime - read_start == read_clean, "read time unchanged by scrub write-backs");
            if ($realtime - read_start != read_clean)
                $display("     read %0d took %.1f ns, %.1f ns without errors", t, $realtime - read_start, read_clean);
        end
        host_cycles(800);
        count_after = 0;
        for (i = 0; i < 128; i = i + 1)
            if (dut.staging_ram.memory[i] != clean_words[i])
                count_after = count_after + 1;
        check(count_after == 0, "scrubber restores every word");

        // TABLES

        $display("---- tables");
        start_executed = executed;
        write_ok(19'h40000 + 19'h800 * 0 + 2 * 5, 16'hF123);
        check(stored(0, 5) == stored(33, 5) && stored(0, 5) != 0, "lane table write reaches every copy");
        expect_read(19'h40000 + 19'h800 * 0 + 2 * 5, 16'h0123);
        write_ok(19'h40000 + 19'h800 * 5 + 2 * 1023, 16'h0FED);
        check(stored(38, 1023) == stored(39, 1023) && stored(36, 1023) == 0, "right log table copies only");
        expect_read(19'h40000 + 19'h800 * 5 + 2 * 1023, 16'h0FED);
        write_ok(19'h40000 + 19'h800 * 9 + 2 * 512, 16'h0777);
        check(stored(43, 512) != 0 && stored(42, 512) == 0, "output table 3 only");
        expect_read(19'h40000 + 19'h800 * 9 + 2 * 512, 16'h0777);

        // lane selection for reads, with copy 4 made different in the model
        table_memory[(3 * 4 + 1) * 1024 + 1] = 18'h00055;
        write_ok(19'h010, 16'd4);
        expect_read(19'h60000 + 19'h800 * 1 + 2 * 1, 16'h0055);
        write_ok(19'h010, 16'd0);
        expect_read(19'h60000 + 19'h800 * 1 + 2 * 1, 16'h0000);
        write_ok(19'h010, 16'd12);
        expect_read_berr(19'h40000 + 19'h800 * 1 + 2 * 1);
        expect_read_berr(19'h60000 + 19'h800 * 2 + 2 * 1);
        expect_read(19'h40000 + 19'h800 * 4 + 2 * 1, 16'h0000);
        write_ok(19'h40000 + 19'h800 * 1 + 2 * 2, 16'h0321);
        write_ok(19'h010, 16'd11);
        expect_read(19'h40000 + 19'h800 * 1 + 2 * 2, 16'h0321);

        // injection of a pattern across bits 17:16 and a raw read of both halves
        write_ok(19'h014, 16'd3);
        write_ok(19'h20000 + 19'h800 * 7 + 2 * 9, 16'h0000);
        code = stored(41, 9);
        check(code == 18'h30000, "injection of INJECT_HIGH into every copy");
        expect_read(19'h60000 + 19'h800 * 7 + 2 * 9, 16'h0000);
        expect_read(19'h016, 16'd3);
        write_ok(19'h014, 16'd0);
        write_ok(19'h40000 + 19'h800 * 7 + 2 * 9, 16'h0ABC);
        write_ok(19'h20000 + 19'h800 * 7 + 2 * 9, 16'h0004);
        expect_read(19'h40000 + 19'h800 * 7 + 2 * 9, 16'h0ABC);
        code = stored(41, 9);
        expect_read(19'h60000 + 19'h800 * 7 + 2 * 9, code[15:0]);
        expect_read(19'h016, {14'd0, code[17:16]});
        check(executed == start_executed + 17, "one table operation per accepted access");
        if (executed != start_executed + 17)
            $display("     %0d table operations", executed - start_executed);
        // words in the request and reply FIFOs carry SECDED
        start_writes = executed_writes;
        fork
            write_ok(19'h40000 + 19'h800 * 6 + 2 * 33, 16'h0A5C);
            upset_request(3, -1);
        join
        expect_read(19'h40000 + 19'h800 * 6 + 2 * 33, 16'h0A5C);
        fork
            write_berr(19'h40000 + 19'h800 * 6 + 2 * 34, 16'h0123);
            upset_request(5, 20);
        join
        expect_read(19'h40000 + 19'h800 * 6 + 2 * 34, 16'h0000);
        check(executed_writes == start_writes + 1, "a request with a double error changes no table");
        fork
            expect_read(19'h40000 + 19'h800 * 6 + 2 * 33, 16'h0A5C);
            upset_reply(1, -1);
        join
        fork
            expect_read_berr(19'h40000 + 19'h800 * 6 + 2 * 33);
            upset_reply(0, 9);
        join
        expect_read(19'h40000 + 19'h800 * 6 + 2 * 33, 16'h0A5C);


        // COUNTERS AND STATUS

        $display("---- counters and status");
        expect_read(19'h030, 16'h3456);
        expect_read(19'h032, 16'hBCDE);
        expect_read(19'h038, 16'h9A12);
        expect_read(19'h040, 16'h4321);
        for (t = 0; t < 20; t = t + 1) begin
            count_before = core_counts[15:0];
            bfm.vme_read(19'h020, data, berr);
            count_after = core_counts[15:0];
            check(!berr && ((count_after - data) & 16'hFFFF) <= ((count_after - count_before + 40) & 16'hFFFF),
                  "counter snapshot is a value the counter held");
        end
        @(posedge core_clk) core_counts[7*16 +: 16] <= 16'd5;
        host_cycles(60);
        expect_read(19'h036, 16'd5);
        expect_read(19'h00A, 16'h0004);
        @(posedge core_clk) core_counts[8*16 +: 16] <= 16'd1;
        host_cycles(60);
        expect_read(19'h00A, 16'h000C);
        write_ok(19'h00A, 16'h0004);
        expect_read(19'h00A, 16'h0008);
        write_ok(19'h00A, 16'h000F);
        expect_read(19'h00A, 16'h0000);
        @(posedge core_clk) core_counts[7*16 +: 16] <= 16'd0;
        host_cycles(60);
        expect_read(19'h00A, 16'h0000);

        // an upset snapshot bit is corrected where it is read and sets no status flag
        force dut.left_counter_snapshot.data[3] = !dut.left_counter_snapshot.data[3];
        force dut.right_counter_snapshot.data[30] = !dut.right_counter_snapshot.data[30];
        force dut.core_counter_snapshot.data[8*22 + 4] = !dut.core_counter_snapshot.data[8*22 + 4];
        force dut.core_counter_snapshot.hold[7*22 + 9] = !dut.core_counter_snapshot.hold[7*22 + 9];
        expect_read(19'h030, 16'h3456);
        expect_read(19'h038, 16'h9A12);
        expect_read(19'h03C, 16'd1);
        host_cycles(60);
        expect_read(19'h036, 16'd0);
        release dut.left_counter_snapshot.data[3];
        release dut.right_counter_snapshot.data[30];
        release dut.core_counter_snapshot.data[8*22 + 4];
        release dut.core_counter_snapshot.hold[7*22 + 9];
        expect_read(19'h00A, 16'h0000);

        t = clears;
        write_ok(19'h006, 16'h0040);
        write_ok(19'h006, 16'h0038);
        check(clears == t + 1 && left_commands == 1 && right_commands == 1 && readout_commands == 1,
              "command pulses");
        check(core_clear_pulses == 1, "one counter clear pulse in core120");

        // PLAYBACK AND SPY PORT

        $display("---- playback and spy port");
        t = aux_requests;
        write_ok(19'h060, 16'h0005);
        check(aux_requests == t + 1 && aux_memory[19'h060 >> 1] == 16'h0005, "register write forwarded once");
        expect_read(19'h060, 16'h0005);
        expect_read(19'h07E, 16'h003F ^ 16'hC3A5);
        write_ok(19'h08000, 16'hBEEF);
        expect_read(19'h08000, 16'hBEEF);
        expect_read(19'h0FFFE, 16'h7FFF ^ 16'hC3A5);
        expect_read(19'h1FFFE, 16'hFFFF ^ 16'hC3A5);
        write_berr(19'h10000, 16'h0001);
        check(aux_memory[16'h8000] == (16'h8000 ^ 16'hC3A5), "refused spy write not stored");
        check(aux_requests == t + 8, "every access to the windows forwarded once");

        // offsets next to the windows stay with host_if
        t = aux_requests;
        run_before = dut.keep_a[0];
        k = offers;
        write_ok(19'h05E, 16'h1234);
        expect_read(19'h05E, 16'h1234);
        check(offers == k + (run_before ? 0 : 1) && (run_before || readout_offer[127:112] == 16'h1234),
              "a READOUT write is offered in configure mode only");
        expect_read_berr(19'h080);
        expect_read_berr(19'h07FFE);
        expect_read_berr(19'h20000);
        check(aux_requests == t, "neighbouring offsets not forwarded");

        // answers at the last cycle of the wait, one cycle too late, never and far too late
        aux_latency = 64;
        expect_read(19'h064, 16'h0032 ^ 16'hC3A5);
        aux_latency = 65;
        expect_read_berr(19'h064);
        aux_latency = 0;
        write_berr(19'h066, 16'h1111);
        aux_pending = 1'b0;
        check(aux_memory[19'h066 >> 1] == (16'h0033 ^ 16'hC3A5), "unanswered write not stored");
        aux_latency = 100;
        expect_read_berr(19'h068);
        host_cycles(60);
        aux_latency = 1;
        expect_read(19'h068, 16'h0034 ^ 16'hC3A5);
        write_ok(19'h06A, 16'h007F);
        aux_latency = 2;
        expect_read(19'h06A, 16'h007F);

        // COMMAND bits 10:7, without the other command pulses
        t = core_commands + left_commands + right_commands + readout_commands + clears;
        first = aux_commands[0];
        write_ok(19'h006, 16'h0780);
        check(aux_commands[0] == first + 1 && aux_commands[1] == 1 && aux_commands[2] == 1 &&
              aux_commands[3] == 1, "COMMAND bits 10:7 each give one pulse");
        write_ok(19'h006, 16'h0080);
        write_ok(19'h006, 16'h0200);
        check(aux_commands[0] == first + 2 && aux_commands[1] == 1 && aux_commands[2] == 2 &&
              aux_commands[3] == 1, "COMMAND bit 7 to aux_command[0], bit 9 to aux_command[2]");
        check(core_commands + left_commands + right_commands + readout_commands + clears == t,
              "playback commands give no other pulse");

        // GEOGRAPHIC PARITY

        $display("---- geographic parity");
        bfm.geographic(SLOT, 1'b0);
        host_cycles(5);
        expect_silence({SLOT, 19'h00000}, 6'h39, 1'b0, 1'b1);
        expect_silence({SLOT, 19'h00010}, 6'h39, 1'b1, 1'b1);
        expect_silence({~SLOT, 19'h00000}, 6'h39, 1'b0, 1'b1);
        bfm.geographic(SLOT, 1'b1);
        host_cycles(5);
        expect_read(19'h00A, 16'h0001);
        expect_read(19'h010, 16'd11);
        write_ok(19'h00A, 16'h0001);
        expect_read(19'h00A, 16'h0000);

        // HOST RESET

        $display("---- host reset");
        bfm.vme_sysreset_n = 1'b0;
        host_cycles(4);
        expect_silence({SLOT, 19'h00000}, 6'h39, 1'b0, 1'b1);
        check(vme_ctrl_oe_n && vme_data_oe_n && !d_oe, "transceivers off while the host reset is held");

        // first access as the reset ends
        bfm.vme_a = {SLOT, 18'h00008};
        bfm.address_setup = 0.0;
        bfm.strobe_delay = 0.0;
        bfm.vme_sysreset_n = 1'b1;
        @(negedge host_reset[0]);
        bfm.vme_cycle({SLOT, 19'h00010}, 6'h39, 1'b0, 16'h0, 2'b11, 1'b1, 1'b1, data, response);
        check(response == 2'd0 && data == 16'd11, "first access after SYSRESET, register kept");
        bfm.address_setup = 40.0;
        bfm.strobe_delay = 10.0;
        expect_read(19'h004, 16'b1011_1110);
        expect_read(19'h100, 16'd200);
        check(shadow_set === committed_set, "SYSRESET keeps the configuration");

        // first table access as the reset ends
        bfm.vme_sysreset_n = 1'b0;
        host_cycles(20);
        bfm.vme_a = {SLOT, 18'h20005};
        bfm.address_setup = 0.0;
        bfm.strobe_delay = 0.0;
        bfm.vme_sysreset_n = 1'b1;
        @(negedge host_reset[0]);
        bfm.vme_cycle({SLOT, 19'h4000A}, 6'h39, 1'b0, 16'h0, 2'b11, 1'b1, 1'b1, data, response);
        check(response == 2'd0 && data == 16'h0123, "first table access after SYSRESET");
        bfm.address_setup = 40.0;
        bfm.strobe_delay = 10.0;

        // SYSRESET while table writes are queued to a slow table manager
        manager_latency = 60;
        for (t = 0; t < 6; t = t + 1) begin
            start_writes = executed_writes;
            for (k = 0; k < 21; k = k + 1)
                write_ok(19'h40000 + 19'h800 * 8 + 2 * (100 + k), 16'h100 * t + k);
            check(executed_writes == start_writes + 21, "every acknowledged write executed once");
            fork
                bfm.vme_cycle({SLOT, 19'h40000 + 19'h800 * 19'd8 + 19'd2 * (19'd200 + t[18:0])}, 6'h39, 1'b1, 16'h0EEE, 2'b11,
                              1'b1, 1'b1, data, response);
                begin
                    repeat (15 + 7 * t / 2) @(posedge host_clk);
                    bfm.vme_sysreset_n = 1'b0;
                    bfm.abort = 1'b1;
                    repeat (5) @(posedge host_clk);
                    bfm.vme_sysreset_n = 1'b1;
                    bfm.abort = 1'b0;
                end
            join
            check(response == 2'd2, "write cut by SYSRESET gets no response");
            host_cycles(200);
            check(executed_writes <= start_writes + 22, "nothing replayed after SYSRESET");
            for (k = 0; k < 21; k = k + 1)
                expect_read(19'h40000 + 19'h800 * 8 + 2 * (100 + k), 16'h100 * t + k);
        end

        // SYSRESET at 16 points of a table read that waits for a slow reply, then a read of another word,
        // which must return its own word and never the reply to the cut read
        for (t = 0; t < 16; t = t + 1) begin
            manager_latency = 20 + 3 * t;
            fork
                bfm.vme_cycle({SLOT, 19'h40000 + 19'h800 * 19'd8 + 19'd2 * (19'd100 + t[18:0])}, 6'h39, 1'b0, 16'h0,
                              2'b11, 1'b1, 1'b1, data, response);
                begin
                    repeat (8 + 2 * t) @(posedge host_clk);
                    bfm.vme_sysreset_n = 1'b0;
                    bfm.abort = 1'b1;
                    repeat (3) @(posedge host_clk);
                    bfm.vme_sysreset_n = 1'b1;
                    bfm.abort = 1'b0;
                end
            join
            wait (host_reset === 3'b000);
            manager_latency = 3;
            expect_read(19'h40000 + 19'h800 * 8 + 2 * (116 - t), 16'h500 + 16 - t);
        end
        manager_latency = 3;

        // a reply with another tag is dropped, and the access waits until a core reset ends it with BERR
        force dut.reply_tag_voted[3:0] = (dut.keep_a[71:68] + 4'd1) ^ 4'd8;
        fork
            bfm.vme_cycle({SLOT, 19'h40000 + 19'h800 * 19'd8 + 19'd200}, 6'h39, 1'b0, 16'h0, 2'b11, 1'b1, 1'b1, data,
                          response);
            begin
                repeat (100) @(posedge host_clk);
                check(dut.access_a[2:0] == 3'd4, "a reply with another tag is dropped");
                release dut.reply_tag_voted[3:0];
                core_reset_wanted <= 1'b1;
            end
        join
        check(response == bfm.RESP_BERR, "the access left without its reply ends with BERR at a core reset");
        wait (!core_reset_q);
        core_cycles(100);

        // CORE RESET

        $display("---- core reset");
        manager_latency = 40;
        fork
            bfm.vme_read(19'h40000 + 19'h800 * 8 + 2 * 100, data, berr);
            begin
                repeat (20) @(posedge core_clk);
                core_reset_wanted <= 1'b1;
            end
        join
        check(berr, "table read cut by a core reset ends with BERR");
        manager_latency = 3;
        wait (!core_reset_q);
        core_reset_length = 600;
        core_reset_wanted <= 1'b1;
        wait (core_reset_q);
        expect_read_berr(19'h40000);
        write_berr(19'h20000, 16'h0001);
        expect_read_berr(19'h020);
        expect_read_berr(19'h036);
        expect_read_berr(19'h030);
        expect_read(19'h03A, 16'd0);
        check(core_reset_q, "core reset still held");
        core_reset_length = 20;

        // first access as the core reset ends
        wait (!core_reset_q);
        core_cycles(100);
        core_reset_wanted <= 1'b1;
        wait (core_reset_q);
        bfm.vme_a = {SLOT, 18'h22064};
        bfm.address_setup = 0.0;
        bfm.strobe_delay = 0.0;
        @(negedge core_reset_q);
        @(posedge host_clk);
        bfm.vme_cycle({SLOT, 19'h440C8}, 6'h39, 1'b0, 16'h0, 2'b11, 1'b1, 1'b1, data,
                      response);
        check(response == 2'd0 && data == 16'h0500, "first table access after a core reset");
        bfm.address_setup = 40.0;
        bfm.strobe_delay = 10.0;
        expect_read(19'h40000 + 19'h800 * 8 + 2 * 101, 16'h0501);
        check(core_commands == 0, "no core reset command so far");
        wait_loaded;
        core_cycles(60);
        check(shadow_set === committed_set && !running, "shadows recaptured after the core reset");

        // core reset command, in run mode with BC0 soon after release
        write_ok(19'h006, 16'h0002);
        wait_loaded;
        bc0_crossing = 4;
        write_ok(19'h006, 16'h0004);
        wait (core_reset_q);
        check(core_commands == 1, "core reset command pulse");
        check(!running && !config_loaded, "not running during the core reset");
        @(negedge core_reset_q);
        core_cycles(200);
        check(running && shadow_set === committed_set, "running again after the recapture");
        expect_read(19'h004, 16'b1011_1111);
        bfm.vme_read(19'h020, data, berr);
        check(!berr, "core counter readable after the core reset");

        // ARM RESET

        $display("---- arm reset");
        configure;
        @(posedge left_clk) left_reset_q <= 1'b1;
        host_cycles(10);
        write_berr(19'h1B0, 16'h0002);
        write_ok(19'h1D0, 16'h0002);
        chunk_value[75] = 16'h0002;
        bfm.vme_a = {SLOT, 18'h000D8};
        bfm.address_setup = 0.0;
        bfm.strobe_delay = 0.0;
        @(posedge left_clk) left_reset_q <= 1'b0;
        @(posedge host_clk);
        bfm.vme_cycle({SLOT, 19'h001B0}, 6'h39, 1'b1, 16'h0001, 2'b11, 1'b1, 1'b1, data, response);
        check(response == 2'd0, "first bit-slip write after the arm reset");
        chunk_value[62] = 16'h0001;
        bfm.address_setup = 40.0;
        bfm.strobe_delay = 10.0;
        commit("bit slips after an arm reset");
        core_cycles(20);
        check(left_slip_arm === committed_set[621 +: 26], "new left bit slips in the arm domain");

        // CLOCK LOSS

        $display("---- clock loss");
        manager_latency = 200;
        fork
            bfm.vme_read(19'h40000 + 19'h800 * 9 + 2 * 512, data, berr);
            begin
                repeat (30) @(posedge host_clk);
                core_enable = 1'b0;
                repeat (10) @(posedge host_clk);
                clock_lost = 1'b1;
            end
        join
        check(berr, "table read ends with BERR when the crossing clock is lost");
        manager_latency = 3;
        expect_read_berr(19'h40000);
        expect_read_berr(19'h042);
        expect_read(19'h004, 16'b1011_0011);
        expect_read(19'h00A, 16'h0002);
        expect_read(19'h03A, 16'd1);

        // a new set committed while the clock is lost is captured when the core returns
        configure;
        chunk_value[59] = 16'h0077;
        write_ok(19'h1A0, 16'h0077);
        pack_values;
        previous_set = committed_set;
        committed_set = packed_set;
        write_ok(19'h006, 16'h0002);
        expect_read(19'h004, 16'b1011_0001);
        host_cycles(100);
        core_reset_q = 1'b1;
        core_enable = 1'b1;
        core_reset_wanted <= 1'b1;
        core_cycles(5);
        clock_lost = 1'b0;
        wait (!core_reset_q);
        expect_read(19'h40000 + 19'h800 * 9 + 2 * 512, 16'h0777);
        expect_read(19'h03A, 16'd1);
        write_ok(19'h006, 16'h0040);
        expect_read(19'h03A, 16'd0);
        wait_loaded;
        core_cycles(300);
        check(running && shadow_set === committed_set, "set committed during clock loss runs after it");
        check(running_rise == 3 * capture_crossing + 16, "running from the crossing after the capture");
        expect_read(19'h008, crossing_numbered[capture_crossing % 65536] ? crossing_number[capture_crossing % 65536] :
                             16'd0);
        previous_set = committed_set;

        // TWO-WRITE PARAMETER WITH A REFRESH AND A CORE RESET BETWEEN THE WRITES

        $display("---- two-write parameter");
        configure;
        chunk_value[52] = 16'hBEEF;
        write_ok(19'h190, 16'hBEEF);
        core_cycles(3 * 64 * 3);
        core_reset_wanted <= 1'b1;
        core_cycles(3 * 64 * 2);
        check(mass_min === committed_set[521 +: 20], "mass_min unchanged after the low write");
        chunk_value[53] = 16'h000A;
        write_ok(19'h192, 16'h000A);
        core_cycles(3 * 64 * 2);
        check(mass_min === committed_set[521 +: 20], "mass_min unchanged before the run command");
        commit("two-write parameter");
        check(mass_min === 20'hABEEF, "mass_min committed whole");
        core_cycles(3 * 64 * 3);

        // REFRESH REPAIRS TWO UPSET COPIES

        $display("---- refresh");
        monitors_on = 1'b0;
        @(posedge core_clk);
        force shadow.shadow_reg.copy_a.state[600] = !committed_set[600];
        force shadow.shadow_reg.copy_b.state[600] = !committed_set[600];
        core_cycles(2);
        release shadow.shadow_reg.copy_a.state[600];
        release shadow.shadow_reg.copy_b.state[600];
        core_cycles(2);
        check(shadow_set !== committed_set, "two upset copies outvote the third");
        core_cycles(3 * 65);
        check(shadow_set === committed_set, "refresh restores the shadows within 64 crossings");
        monitors_on = 1'b1;

        // CYCLES ENDED BY THE MASTER

        // A table read cut before its answer, then a register read or write that must be answered for itself:
        // a read with its own data driven through the enabled transceiver and no earlier than the 14 host62
        // cycles (224 ns) of a register read, a write no earlier than its 15 cycles (240 ns) and only once done.
        // The table manager answers in 3 core cycles and in 24, which brings the table read near its worst case.
        $display("---- cycles ended by the master");
        configure;
        release_value = 16'hFFFF;
        for (latency_index = 0; latency_index < 2; latency_index = latency_index + 1)
            for (kind = 0; kind < 2; kind = kind + 1)
                for (cut_index = 0; cut_index < 10; cut_index = cut_index + 1)
                    for (gap_index = 0; gap_index < 5; gap_index = gap_index + 1) begin
                        manager_latency = latency_index == 0 ? 3 : 24;
                        $sformat(cut_case, "table read cut (reply in %0d core cycles), then %0s", manager_latency,
                                 kind == 0 ? "ID read" : "READOUT_UDP_PORT write");
                        cut_time = 150.0 + 16.0 * cut_index;
                        cut_gap = gap_index == 0 ? 60.0 : gap_index == 1 ? 100.0 : gap_index == 2 ? 160.0 :
                                  gap_index == 3 ? 250.0 : 400.0;
                        cut_phase = 0.25 + 2.0 * ((3 * cut_index + 5 * gap_index + kind + latency_index) % 8);
                        cut_cycle(19'h4300E, 1'b0, 16'h0000);
                        count_before = dtack_count;

                        if (kind == 0) begin
                            bfm.vme_cycle({SLOT, 19'h00000}, 6'h39, 1'b0, 16'h0, 2'b11, 1'b1, 1'b1, data, response);
                            next_delay = dtack_fall - strobe_fall;
                            $sformat(cut_detail, "ID read answered with %0s and %0d DTACK edges",
                                     response_name(response), dtack_count - count_before);
                            cut_check(response == 2'd0 && dtack_count == count_before + 1, cut_detail);
                            if (dtack_count > count_before) begin
                                $sformat(cut_detail, "ID read DTACK %.1f ns after its DS0 (%.1f ns after %0s), %0s",
                                         next_delay, dtack_fall - cut_strobe, "the cut DS0", "below 224 ns");
                                cut_check(next_delay >= 224.0, cut_detail);
                                $sformat(cut_detail, "ID read DTACK with vme_data_oe_n %b, vme_data_dir %b, d_oe %b",
                                         dtack_oe_n, dtack_dir, dtack_drive);
                                cut_check(dtack_oe_n === 1'b0 && dtack_dir === 1'b1 && dtack_drive === 1'b1,
                                          cut_detail);
                                $sformat(cut_detail, "ID read data %h on the lines at DTACK, %h latched", dtack_data,
                                         data);
                                cut_check(dtack_data === 16'h5054 && data === 16'h5054, cut_detail);
                            end
                        end else begin
                            new_value = 16'h2000 + 16'd100 * latency_index + 16'd10 * cut_index + gap_index;
                            bfm.vme_cycle({SLOT, 19'h0005E}, 6'h39, 1'b1, new_value, 2'b11, 1'b1, 1'b1, unused,
                                          response);
                            next_delay = dtack_fall - strobe_fall;
                            $sformat(cut_detail, "READOUT_UDP_PORT write answered with %0s and %0d DTACK edges",
                                     response_name(response), dtack_count - count_before);
                            cut_check(response == 2'd0 && dtack_count == count_before + 1, cut_detail);
                            if (dtack_count > count_before) begin
                                $sformat(cut_detail, "write DTACK %.1f ns after its DS0 (%.1f ns after %0s), %0s",
                                         next_delay, dtack_fall - cut_strobe, "the cut DS0", "below 240 ns");
                                cut_check(next_delay >= 240.0, cut_detail);
                                $sformat(cut_detail, "write DTACK while READOUT_UDP_PORT holds %h, not the written %h",
                                         dtack_port, new_value);
                                cut_check(dtack_port === new_value, cut_detail);
                            end
                            bfm.vme_read(19'h05E, data, berr);
                            $sformat(cut_detail, "READOUT_UDP_PORT reads %h%0s after the write of %h", data,
                                     berr ? " with BERR" : "", new_value);
                            cut_check(!berr && data === new_value, cut_detail);
                        end
                    end
        manager_latency = 3;

        // A write cut 60 to 130 ns after DS0, at every host62 phase of the data capture, with the lines then
        // left at another value. The register must hold the old or the written value, and either is allowed.
        for (target = 0; target < 2; target = target + 1) begin
            cut_offset = target == 0 ? 19'h05E : 19'h1E0;
            old_value = 16'h0000;
            new_value = target == 0 ? 16'h15C2 : 16'h0002;
            kept_old = 0;
            took_new = 0;
            for (value_index = 0; value_index < 2; value_index = value_index + 1)
                for (cut_index = 0; cut_index < 15; cut_index = cut_index + 1)
                    for (phase_index = 0; phase_index < 2; phase_index = phase_index + 1) begin
                        cut_case = target == 0 ? "READOUT_UDP_PORT write cut" : "RIGHT_BIT_SLIP_8 write cut";
                        release_value = value_index == 0 ? 16'hFFFF : 16'h5555;
                        cut_time = 60.0 + 5.0 * cut_index;
                        cut_gap = 400.0;
                        cut_phase = 0.25 + 2.0 * ((3 * cut_index + value_index + 2 * target) % 4) + 8.0 * phase_index;
                        write_ok(cut_offset, old_value);
                        cut_cycle(cut_offset, 1'b1, new_value);
                        bfm.vme_read(cut_offset, data, berr);
                        if (!berr && data === old_value)
                            kept_old = kept_old + 1;
                        if (!berr && data === new_value)
                            took_new = took_new + 1;
                        $sformat(cut_detail, "reads %h%0s after writing %h over %h, lines left at %h", data,
                                 berr ? " with BERR" : "", new_value, old_value, release_value);
                        cut_check(!berr && (data === old_value || data === new_value), cut_detail);
                    end
            $display("     %0s: %0d of 60 kept the old value, %0d took the written one", cut_case, kept_old,
                     took_new);
        end
        write_ok(19'h1E0, chunk_value[83]);

        // SUMMARY

        host_cycles(50);
        if (bfm.errors != 0)
            $display("FAIL %0d bus protocol errors", bfm.errors);
        if (errors == 0 && bfm.errors == 0)
            $display("PASS tb_host_if: %0d checks, %0d bus cycles", checks, bfm.cycles);
        else begin
            $display("FAIL tb_host_if: %0d of %0d checks failed", errors + bfm.errors, checks);
            $fatal(1);
        end
        $finish;
    end

    initial begin
        #3_000_000;
        $display("FAIL tb_host_if: time limit reached");
        $fatal(1);
    end

endmodule
