// Trigger path, host access and table management of the image.
module ppt_core #(
    parameter [13*7-1:0] LEFT_DELAY_TAPS = {13{7'd42}},
    parameter [13*7-1:0] RIGHT_DELAY_TAPS = {13{7'd42}},
    parameter RESET_COPIES = 25             // one registered core reset per unit, as numbered below
) (
    input  wire        core120,
    input  wire        vtx80,
    input  wire        tx_eclk,
    input  wire        tx_sclk,
    input  wire        left_eclk,
    input  wire        left_sclk,
    input  wire        right_eclk,
    input  wire        right_sclk,
    input  wire        host125,
    input  wire        host62,
    input  wire        host_clock_locked,   // PLL H lock, asynchronous

    input  wire [2:0]  xing_toggle,         // xing40
    input  wire [2:0]  align_reset,         // core120
    output wire [2:0]  phase_aligned,
    output wire [5:0]  phase,
    input  wire [3*RESET_COPIES-1:0] core_reset,   // core120, three copies for each unit
    input  wire [2:0]  tx_core_reset,       // core120, also raised for a divider restart
    input  wire [2:0]  tx_reset,            // tx_sclk
    input  wire [2:0]  left_reset,          // left_sclk
    input  wire [2:0]  right_reset,         // right_sclk
    input  wire        tx_hold,             // asynchronous
    input  wire [2:0]  clock_lost,          // host125, one per copy
    output wire        divider_slip,        // core120
    input  wire [2:0]  divider_restart,     // core120
    input  wire        left_clock_ready,    // host62
    input  wire        right_clock_ready,
    output wire        core_reset_command,  // host62
    output wire        left_reset_command,
    output wire        right_reset_command,

    input  wire [12:0] left_data,
    input  wire [12:0] right_data,
    input  wire [43:0] vtx_bus,
    output wire [9:0]  out_data,

    input  wire [23:1] vme_a,
    input  wire [5:0]  vme_am,
    input  wire [15:0] vme_d_in,
    output wire [15:0] vme_d_out,
    output wire        vme_d_oe,
    input  wire        vme_as_n,
    input  wire        vme_ds0_n,
    input  wire        vme_ds1_n,
    input  wire        vme_write_n,
    input  wire        vme_lword_n,
    output wire        vme_dtack_n,
    output wire        vme_berr_n,
    input  wire [4:0]  vme_ga_n,
    input  wire        vme_gap_n,
    input  wire        vme_sysreset_n,
    input  wire        vme_iack_n,
    input  wire        vme_iackin_n,
    output wire        vme_iackout_n,
    output wire        vme_data_dir,
    output wire        vme_data_oe_n,
    output wire        vme_ctrl_oe_n,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        phy_reset_n
);

    localparam TABLES = 44;                 // physical tables, numbered as port B of the core

    // CORE RESET COPIES

    wire [2:0] shadow_reset = core_reset[0 +: 3];
    wire [2:0] sync_reset = core_reset[3 +: 3];
    wire [2:0] left_arm_reset = core_reset[6 +: 3];
    wire [2:0] right_arm_reset = core_reset[9 +: 3];
    wire [2:0] left_calibration_reset = core_reset[12 +: 3];
    wire [2:0] right_calibration_reset = core_reset[15 +: 3];
    wire [2:0] vertex_reset = core_reset[18 +: 3];
    wire [2:0] sorter_reset = core_reset[21 +: 3];
    wire [2:0] output_reset = core_reset[24 +: 3];
    wire [2:0] counter_reset = core_reset[27 +: 3];
    wire [2:0] manager_reset = core_reset[30 +: 3];
    wire [2:0] host_core_reset = core_reset[33 +: 3];
    wire [35:0] lane_reset = core_reset[36 +: 36];
    wire [2:0] playback_reset = core_reset[72 +: 3];

    // SHADOW PARAMETERS

    wire [672:0] master_params;
    wire [3:0] master_commit_number, commit_number;
    wire master_stable, capture_request, host_run, capture_ack;
    wire [11:0] commit_crossing;
    wire [2:0] host_reset, power_on_reset;
    wire config_loaded, running;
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

    wire [11:0] crossing;
    wire synced, bc0_error;
    wire [15:0] bc0_errors;

    config_shadow shadow (
        .clk(core120),
        .reset(shadow_reset),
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
        .crossing_synced(synced),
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

    wire [2:0] counter_clear;               // core120, from the host interface, one per copy

    // CROSSING SYNC

    wire vertex_good, vertex_bc0, vertex_accept;
    wire [87:0] vertex_frames;
    wire [83:0] vertices;

    wire orbit_start;
    wire [11:0] playback_crossing, left_crossing, right_crossing;
    wire playback_synced, builder_synced, left_settling, right_settling;

    crossing_sync crossing_counter (
        .clk(core120),
        .align_reset(align_reset),
        .reset(sync_reset),
        .xing_toggle(xing_toggle),
        .orbit_length(orbit_length),
        .counter_clear(counter_clear),
        .vertex_good(vertex_good),
        .vertex_bc0(vertex_bc0),
        .aligned(phase_aligned),
        .phase(phase),
        .crossing(crossing),
        .synced(synced),
        .orbit_start(orbit_start),
        .bc0_error(bc0_error),
        .bc0_errors(bc0_errors),
        .playback_crossing(playback_crossing),
        .playback_synced(playback_synced),
        .left_crossing(left_crossing),
        .left_settling(left_settling),
        .right_crossing(right_crossing),
        .right_settling(right_settling),
        .builder_synced(builder_synced)
    );

    // TABLE PORT B
    // One registered bus per unit that holds tables: lane k on bus k, the left and right calibration on buses
    // 12 and 13, the output stage on bus 14.

    wire [15*10-1:0] b_addr;
    wire [15*18-1:0] b_wcode;
    wire [TABLES-1:0] table_we;
    wire [TABLES*18-1:0] table_rcode;

    // ARMS

    wire [25:0] left_slip, right_slip;
    wire left_slip_loaded, right_slip_loaded;

    config_shadow_handshake #(.WIDTH(26)) left_slip_transfer (
        .source_clk(core120),
        .source_reset(left_arm_reset),
        .source_data(left_bit_slip),
        .clk(left_sclk),
        .reset(left_reset),
        .data(left_slip),
        .loaded(left_slip_loaded)
    );

    config_shadow_handshake #(.WIDTH(26)) right_slip_transfer (
        .source_clk(core120),
        .source_reset(right_arm_reset),
        .source_data(right_bit_slip),
        .clk(right_sclk),
        .reset(right_reset),
        .data(right_slip),
        .loaded(right_slip_loaded)
    );

    wire [143:0] left_cand_early, left_cand, right_cand_early, right_cand;
    wire left_frame_good, left_bc0, left_locked;
    wire right_frame_good, right_bc0, right_locked;
    wire [2:0] left_crc_error, left_lock_loss, right_crc_error, right_lock_loss;     // one per counter copy
    wire [155:0] left_frame, right_frame;
    wire [155:0] left_checked, right_checked, left_play, right_play;
    wire left_play_valid, right_play_valid;

    arm_rx #(.DELAY_TAPS(LEFT_DELAY_TAPS), .PLAYBACK(1)) left_arm (
        .lane_in(left_data),
        .eclk(left_eclk),
        .sclk(left_sclk),
        .arm_reset(left_reset),
        .bit_slip(left_slip),
        .orbit_length(orbit_length),
        .clk(core120),
        .reset(left_arm_reset),
        .crossing(left_crossing),
        .settling(left_settling),
        .vertex_good(vertex_good),
        .vertex_bc0(vertex_bc0),
        .play_frame(left_play),
        .play_valid(left_play_valid),
        .cand_early(left_cand_early),
        .cand(left_cand),
        .frame_good(left_frame_good),
        .bc0(left_bc0),
        .frame(left_frame),
        .present(),
        .checked_frame(left_checked),
        .locked(left_locked),
        .crc_error(left_crc_error),
        .lock_loss(left_lock_loss)
    );

    arm_rx #(.DELAY_TAPS(RIGHT_DELAY_TAPS), .PLAYBACK(1)) right_arm (
        .lane_in(right_data),
        .eclk(right_eclk),
        .sclk(right_sclk),
        .arm_reset(right_reset),
        .bit_slip(right_slip),
        .orbit_length(orbit_length),
        .clk(core120),
        .reset(right_arm_reset),
        .crossing(right_crossing),
        .settling(right_settling),
        .vertex_good(vertex_good),
        .vertex_bc0(vertex_bc0),
        .play_frame(right_play),
        .play_valid(right_play_valid),
        .cand_early(right_cand_early),
        .cand(right_cand),
        .frame_good(right_frame_good),
        .bc0(right_bc0),
        .frame(right_frame),
        .present(),
        .checked_frame(right_checked),
        .locked(right_locked),
        .crc_error(right_crc_error),
        .lock_loss(right_lock_loss)
    );

    // CALIBRATION

    wire [197:0] left_calibrated, right_calibrated;

    calibration left_calibration (
        .clk(core120),
        .reset(left_calibration_reset),
        .cand_early(left_cand_early),
        .cand(left_cand),
        .frame_good(left_frame_good),
        .xi_gain(left_xi_gain),
        .xi_offset(left_xi_offset),
        .t_offset(left_t_offset),
        .q_min(left_q_min),
        .tbl_b_addr(b_addr[12*10 +: 10]),
        .tbl_b_wcode(b_wcode[12*18 +: 18]),
        .tbl_b_we(table_we[37:36]),
        .tbl_b_rcode(table_rcode[36*18 +: 36]),
        .calibrated(left_calibrated)
    );

    calibration right_calibration (
        .clk(core120),
        .reset(right_calibration_reset),
        .cand_early(right_cand_early),
        .cand(right_cand),
        .frame_good(right_frame_good),
        .xi_gain(right_xi_gain),
        .xi_offset(right_xi_offset),
        .t_offset(right_t_offset),
        .q_min(right_q_min),
        .tbl_b_addr(b_addr[13*10 +: 10]),
        .tbl_b_wcode(b_wcode[13*18 +: 18]),
        .tbl_b_we(table_we[39:38]),
        .tbl_b_rcode(table_rcode[38*18 +: 36]),
        .calibrated(right_calibrated)
    );

    // VERTEX BUS

    wire [89:0] vertex_play;
    wire vertex_play_valid;

    (* keep_hierarchy *) vertex_rx #(.PLAYBACK(1)) vertex (
        .vtx_clk(vtx80),
        .vtx_bus(vtx_bus),
        .clk(core120),
        .reset(vertex_reset),
        .vertex_gain(vertex_gain),
        .vertex_offset(vertex_offset),
        .play_frames(vertex_play),
        .play_valid(vertex_play_valid),
        .vertex_good(vertex_good),
        .vertex_bc0(vertex_bc0),
        .vertex_accept(vertex_accept),
        .vertex_frames(vertex_frames),
        .vertices(vertices)
    );

    // SCORER LANES

    wire [12*38-1:0] records;

    genvar lane;
    generate
        for (lane = 0; lane < 12; lane = lane + 1) begin : lanes
            pair_lane #(.LANE(lane)) scorer (
                .clk(core120),
                .reset(lane_reset[3*lane +: 3]),
                .left_cand(left_calibrated[33*(lane/2) +: 33]),
                .right_cand(right_calibrated[99*(lane%2) +: 99]),
                .vertices(vertices),
                .mass_min(mass_min),
                .mass_max(mass_max),
                .rapidity_min(rapidity_min),
                .rapidity_max(rapidity_max),
                .time_scale(time_scale),
                .w_mass(w_mass),
                .w_rapidity(w_rapidity),
                .w_time(w_time),
                .tbl_b_addr(b_addr[lane*10 +: 10]),
                .tbl_b_wcode(b_wcode[lane*18 +: 18]),
                .tbl_b_we(table_we[3*lane +: 3]),
                .tbl_b_rcode(table_rcode[54*lane +: 54]),
                .record(records[38*lane +: 38])
            );
        end
    endgenerate

    // SORTER

    wire [4*38-1:0] survivors;
    wire [3:0] survivor_valid;

    best_sorter #(.NSURV(4)) sorter (
        .clk(core120),
        .reset(sorter_reset),
        .records(records),
        .survivors(survivors),
        .survivor_valid(survivor_valid)
    );

    // STATUS PIPELINE

    // Pipeline data, rewritten every crossing. Vertex and crossing status is taken in cycle 5, the arm
    // frame checks in cycle 13, and the status of crossing N is sampled in cycle 16, where config_shadow
    // gives the running flag of N. It then moves once per crossing to cycles 39 to 41. The stages stop
    // while the phase is held in reset, so the vote of the reset clears them, or the crossings caught
    // before a core reset would leave as running frames after it.
    wire [5:0] status_phase_voted;

    function [1:0] status_step;
        input [1:0] value;
        status_step = value == 2'd2 ? 2'd0 : value + 2'd1;
    endfunction

    tmr_reg #(.WIDTH(2), .RESET_VALUE(2'd0)) status_phase (
        .clk(core120),
        .reset(output_reset),
        .next({status_step(status_phase_voted[5:4]), status_step(status_phase_voted[3:2]),
               status_step(status_phase_voted[1:0])}),
        .voted(status_phase_voted)
    );

    wire [1:0] status_cycle = status_phase_voted[1:0];

    reg [4*6-1:0] early_status = 24'd0;     // stages of {crossing[1:0], bc0, synced, bc0 error, vertex good}
    reg [1:0] arm_good = 2'd0;
    reg [4:0] status = 5'd0;                // {crossing[1:0], bc0, sync_ok, running}
    reg [8*5-1:0] late_status = 40'd0;

    wire [5:0] early_last = early_status[18 +: 6];

    wire status_reset = output_reset[0] && output_reset[1] || output_reset[0] && output_reset[2] ||
                        output_reset[1] && output_reset[2];

    always @(posedge core120)
        if (status_reset) begin
            early_status <= 24'd0;
            arm_good <= 2'd0;
            status <= 5'd0;
            late_status <= 40'd0;
        end else begin
            if (status_cycle == 2'd2) begin
                early_status <= {early_status[0 +: 18],
                                 crossing[1:0], crossing == 12'd0, synced, bc0_error, vertex_good};
                late_status <= {late_status[0 +: 35], status};
            end
            if (status_cycle == 2'd1) begin
                arm_good <= {right_frame_good, left_frame_good};
                status <= {early_last[5:4], early_last[3] && early_last[2],
                           &arm_good && early_last[0] && !early_last[1],
                           running && early_last[2]};
            end
        end

    wire [4:0] frame_status = late_status[35 +: 5];

    // OUTPUT

    wire [119:0] frame;

    output_stage output_frame (
        .clk(core120),
        .reset(output_reset),
        .survivors(survivors),
        .survivor_valid(survivor_valid),
        .status_running(frame_status[0]),
        .status_sync_ok(frame_status[1]),
        .status_bc0(frame_status[2]),
        .status_crossing(frame_status[4:3]),
        .tbl_b_addr(b_addr[14*10 +: 10]),
        .tbl_b_wcode(b_wcode[14*18 +: 18]),
        .tbl_b_we(table_we[43:40]),
        .tbl_b_rcode(table_rcode[40*18 +: 72]),
        .frame(frame)
    );

    output_tx transmitter (
        .clk(core120),
        .reset(tx_core_reset),
        .frame(frame),
        .divider_slip(divider_slip),
        .tx_sclk(tx_sclk),
        .tx_eclk(tx_eclk),
        .tx_reset(tx_reset),
        .oddr_hold(tx_hold),
        .tx_data(out_data)
    );

    // COUNTERS

    wire [47:0] vertex_errors_voted, divider_restarts_voted;
    wire [47:0] left_crc_voted, right_crc_voted;
    wire [23:0] left_losses_voted, right_losses_voted;
    wire [2:0] vertex_error;            // one per counter copy

    genvar error_copy;
    generate
        for (error_copy = 0; error_copy < 3; error_copy = error_copy + 1) begin : vertex_error_copy
            assign vertex_error[error_copy] = status_phase_voted[2*error_copy +: 2] == 2'd1 &&
                                              phase_aligned[error_copy] && !vertex_good;
        end
    endgenerate

    tmr_counter #(.WIDTH(16), .SATURATE(1)) vertex_error_count (
        .clk(core120), .reset(counter_reset), .clear(counter_clear), .enable(vertex_error),
        .voted(vertex_errors_voted));

    tmr_counter #(.WIDTH(16), .SATURATE(1)) divider_restart_count (
        .clk(core120), .reset(counter_reset), .clear(counter_clear), .enable(divider_restart),
        .voted(divider_restarts_voted));

    tmr_counter #(.WIDTH(16), .SATURATE(1)) left_crc_count (
        .clk(core120), .reset(counter_reset), .clear(counter_clear), .enable(left_crc_error),
        .voted(left_crc_voted));

    tmr_counter #(.WIDTH(16), .SATURATE(1)) right_crc_count (
        .clk(core120), .reset(counter_reset), .clear(counter_clear), .enable(right_crc_error),
        .voted(right_crc_voted));

    tmr_counter #(.WIDTH(8), .SATURATE(1)) left_loss_count (
        .clk(core120), .reset(counter_reset), .clear(counter_clear), .enable(left_lock_loss),
        .voted(left_losses_voted));

    tmr_counter #(.WIDTH(8), .SATURATE(1)) right_loss_count (
        .clk(core120), .reset(counter_reset), .clear(counter_clear), .enable(right_lock_loss),
        .voted(right_losses_voted));

    // TABLE MANAGER

    // The manager numbers its port B by table and then by lane (mass of lanes 0 to 11, rapidity, timing),
    // so its ports are mapped onto the physical numbering of the core here.
    wire req_valid, req_ready, req_write, req_inject;
    wire [6:0] req_table;
    wire [3:0] req_read_lane;
    wire [9:0] req_addr;
    wire [17:0] req_wdata;
    wire rsp_valid, rsp_error;
    wire [11:0] rsp_data;
    wire [17:0] rsp_code;
    wire core_scrub_enable;
    wire [15:0] lane_corrected, lane_double, log_corrected, log_double, output_corrected, output_double;
    wire [TABLES-1:0] manager_we;
    wire [TABLES*18-1:0] manager_rcode;

    genvar index;
    generate
        for (index = 0; index < TABLES; index = index + 1) begin : port_b
            localparam PHYSICAL = index < 36 ? 3 * (index % 12) + index / 12 : index;
            assign table_we[PHYSICAL] = manager_we[index];
            assign manager_rcode[18*index +: 18] = table_rcode[18*PHYSICAL +: 18];
        end
    endgenerate

    (* keep_hierarchy *) table_manager #(.B_UNIT_BUSES(1)) manager (
        .clk(core120),
        .reset(manager_reset),
        .req_valid(req_valid),
        .req_ready(req_ready),
        .req_write(req_write),
        .req_inject(req_inject),
        .req_table(req_table),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .read_lane(req_read_lane),
        .rsp_valid(rsp_valid),
        .rsp_data(rsp_data),
        .rsp_code(rsp_code),
        .rsp_error(rsp_error),
        .scrub_enable(core_scrub_enable),
        .counter_clear(counter_clear),
        .lane_corrected(lane_corrected),
        .lane_double(lane_double),
        .log_corrected(log_corrected),
        .log_double(log_double),
        .output_corrected(output_corrected),
        .output_double(output_double),
        .b_addr(b_addr),
        .b_wcode(b_wcode),
        .b_we(manager_we),
        .b_rcode(manager_rcode)
    );

    // HOST INTERFACE

    // The arm counters are kept in core120, where arm_rx reports, so their snapshots run on core120.
    wire [2:0] readout_reset_toggle;
    wire [2:0] host_clear_counters;         // host62, held three cycles, one per copy
    wire clock_lost_host;                   // host62, voted
    wire [25:0] master_left_bit_slip, master_right_bit_slip;
    wire [47:0] mac_destination, mac_source;
    wire [31:0] ip_destination, ip_source;
    wire [15:0] udp_port;
    wire [131:0] readout_offer;             // host62, held stable while its toggle crosses
    wire [2:0] readout_offer_toggle;
    wire [15:0] events_sent, events_dropped;
    wire readout_not_empty;
    wire [2:0] readout_not_empty_copies;    // host125 flops, one per copy
    wire aux_request, aux_write, aux_done, aux_error;
    wire [18:1] aux_address;
    wire [15:0] aux_write_data, aux_read_data;
    wire [3:0] aux_command;

    host_if host (
        .clk(host62),
        .power_on_clk(host125),
        .host_clock_locked(host_clock_locked),
        .core_clk(core120),
        .core_reset(host_core_reset),
        .left_clk(core120),
        .left_reset(host_core_reset),
        .right_clk(core120),
        .right_reset(host_core_reset),
        .vme_a(vme_a),
        .vme_am(vme_am),
        .vme_d_in(vme_d_in),
        .vme_d_out(vme_d_out),
        .vme_d_oe(vme_d_oe),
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
        .clock_lost(clock_lost),
        .clock_lost_seen(clock_lost_host),
        .crossing_synced(synced),
        .config_loaded(config_loaded),
        .left_locked(left_locked),
        .right_locked(right_locked),
        .left_ready(left_clock_ready),
        .right_ready(right_clock_ready),
        .derandomizer_not_empty(readout_not_empty_copies),
        .core_counts({events_dropped, divider_restarts_voted[15:0], bc0_errors, vertex_errors_voted[15:0],
                      output_double, output_corrected, log_double, log_corrected, lane_double,
                      lane_corrected}),
        .left_counts({left_losses_voted[7:0], left_crc_voted[15:0]}),
        .right_counts({right_losses_voted[7:0], right_crc_voted[15:0]}),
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
        .clear_counters(host_clear_counters),
        .core_clear_counters(counter_clear),
        .core_scrub_enable(core_scrub_enable),
        .readout_mac_destination(mac_destination),
        .readout_mac_source(mac_source),
        .readout_ip_destination(ip_destination),
        .readout_ip_source(ip_source),
        .readout_port(udp_port),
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

    // PLAYBACK AND SPY

    playback_spy playback (
        .host_clk(host62),
        .host_reset(host_reset),
        .clock_lost(clock_lost_host),
        .counter_clear(host_clear_counters),
        .aux_request(aux_request),
        .aux_address(aux_address),
        .aux_write(aux_write),
        .aux_write_data(aux_write_data),
        .aux_done(aux_done),
        .aux_error(aux_error),
        .aux_read_data(aux_read_data),
        .aux_command(aux_command),
        .clk(core120),
        .reset(playback_reset),
        .orbit_length(orbit_length),
        .crossing(playback_crossing),
        .synced(playback_synced),
        .left_frame(left_checked),
        .right_frame(right_checked),
        .left_good(left_frame_good),
        .right_good(right_frame_good),
        .vertex_frames(vertex_frames),
        .vertex_good(vertex_good),
        .vertex_accept(vertex_accept),
        .output_frame(frame),
        .vertex_play_valid(vertex_play_valid),
        .vertex_play(vertex_play),
        .left_play_valid(left_play_valid),
        .left_play(left_play),
        .right_play_valid(right_play_valid),
        .right_play(right_play)
    );

    // READOUT RESET

    // The command and the power-on reset hold the host side for READOUT_HOLD host125 cycles. A VME system
    // reset leaves the readout running, so that no accept or datagram is lost to it. The core side
    // follows through a synchronizer, and the host side stays in reset until it has seen the core side
    // released, so the core side of the derandomizer always leaves the reset first.
    localparam [3:0] READOUT_HOLD = 4'd15;

    // The command arrives from host62 as a toggle per copy, each on its own chain.
    wire [2:0] readout_toggle_seen, readout_toggle_last, readout_reset_command;

    tmr_sync #(.WIDTH(1), .STAGES(2), .PER_COPY(1)) readout_toggle_sync (
        .clk(host125),
        .reset(3'b000),
        .async_in(readout_reset_toggle),
        .voted(readout_toggle_seen)
    );

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b0)) readout_toggle_last_reg (
        .clk(host125),
        .reset(3'b000),
        .next(readout_toggle_seen),
        .voted(readout_toggle_last)
    );

    assign readout_reset_command = readout_toggle_seen ^ readout_toggle_last;

    wire [11:0] readout_hold_voted, readout_hold_next;

    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : readout_hold_copy
            wire [3:0] count = readout_hold_voted[4*copy +: 4];
            assign readout_hold_next[4*copy +: 4] = readout_reset_command[copy] ? READOUT_HOLD :
                                                    count == 4'd0 ? 4'd0 : count - 4'd1;
        end
    endgenerate

    tmr_reg #(.WIDTH(4), .RESET_VALUE(READOUT_HOLD)) readout_hold (
        .clk(host125),
        .reset(power_on_reset),
        .next(readout_hold_next),
        .voted(readout_hold_voted)
    );

    (* keep, tmr_hand = "stage_bits" *) reg [2:0] readout_request = 3'b111;
    (* keep, tmr_hand = "stage_bits" *) reg [2:0] readout_core_reset = 3'b111;
    (* keep, tmr_hand = "stage_bits" *) reg [2:0] readout_host_reset = 3'b111;
    wire [8:0] request_seen, release_seen;          // {c,b,a} of the three request or reset copies

    always @(posedge host125)
        readout_request <= {readout_hold_voted[11:8] != 4'd0, readout_hold_voted[7:4] != 4'd0,
                            readout_hold_voted[3:0] != 4'd0};

    tmr_sync #(.WIDTH(3), .STAGES(2)) readout_request_sync (
        .clk(core120),
        .reset(3'b000),
        .async_in(readout_request),
        .voted(request_seen)
    );

    tmr_sync #(.WIDTH(3), .STAGES(2)) readout_release_sync (
        .clk(host125),
        .reset(3'b000),
        .async_in(readout_core_reset),
        .voted(release_seen)
    );

    function majority(input [2:0] value);
        majority = value[0] && value[1] || value[0] && value[2] || value[1] && value[2];
    endfunction

    always @(posedge core120)
        readout_core_reset <= {majority(request_seen[8:6]), majority(request_seen[5:3]),
                               majority(request_seen[2:0])};

    always @(posedge host125)
        readout_host_reset <= readout_request | {majority(release_seen[8:6]), majority(release_seen[5:3]),
                                                 majority(release_seen[2:0])};

    // RING BUFFER

    wire [35:0] crossing_index;
    wire [31:0] orbit;
    wire [8:0] ring_address;
    wire [503:0] ring_code;
    wire ring_collision;

    // The ring and the event builder share the core reset copy of the counters, because their phase
    // counters must leave the reset in the same cycle as every other unit. The ring takes frame_good,
    // not present, so that its sync-error flag includes the arm sync-error bit as the output frame does.
    (* keep_hierarchy *) ring_buffer ring (
        .clk(core120),
        .reset(counter_reset),
        .vertex_frames(vertex_frames),
        .vertex_good(vertex_good),
        .crossing(crossing),
        .synced(synced),
        .orbit_start(orbit_start),
        .bc0_error(bc0_error),
        .left_frame(left_frame),
        .left_good(left_frame_good),
        .right_frame(right_frame),
        .right_good(right_frame_good),
        .crossing_index(crossing_index),
        .orbit(orbit),
        .read_address(ring_address),
        .read_code(ring_code),
        .read_collision(ring_collision)
    );

    // EVENT BUILDER

    wire [23:0] written_gray, read_gray;     // one Gray count per copy
    wire [11:0] derandomizer_address;
    wire [63:0] derandomizer_data;

    (* keep_hierarchy *) event_builder builder (
        .clk(core120),
        .reset(counter_reset),
        .readout_reset(readout_core_reset),
        .vertex_accept(vertex_accept),
        .synced(builder_synced),
        .accept_latency(accept_latency),
        .commit_crossing(commit_crossing),
        .commit_number(commit_number),
        .counter_clear(counter_clear),
        .events_dropped(events_dropped),
        .crossing_index(crossing_index),
        .orbit(orbit),
        .ring_address(ring_address),
        .ring_code(ring_code),
        .ring_collision(ring_collision),
        .written_gray(written_gray),
        .read_gray(read_gray),
        .host_clk(host125),
        .read_address(derandomizer_address),
        .read_data(derandomizer_data)
    );

    // MAC AND RGMII

    wire [7:0] tx_data;
    wire tx_enable;

    // The counter clear is held three host62 cycles, and each copy crosses on its own chain.
    wire [2:0] readout_clear;

    tmr_sync #(.WIDTH(1), .STAGES(2), .PER_COPY(1)) readout_clear_sync (
        .clk(host125),
        .reset(3'b000),
        .async_in(host_clear_counters),
        .voted(readout_clear)
    );

    wire [2:0] take_request;
    wire [11:0] take_number;
    wire [47:0] active_mac_destination, active_mac_source;
    wire [31:0] active_ip_destination, active_ip_source;
    wire [15:0] active_udp_port;

    readout_settings settings (
        .clk(host125),
        .reset(power_on_reset),
        .offer(readout_offer),
        .offer_toggle(readout_offer_toggle),
        .host_reset(host_reset),
        .take_request(take_request),
        .take_number(take_number),
        .mac_destination(active_mac_destination),
        .mac_source(active_mac_source),
        .ip_destination(active_ip_destination),
        .ip_source(active_ip_source),
        .udp_port(active_udp_port)
    );

    udp_tx mac (
        .clk(host125),
        .reset(readout_host_reset),
        .mac_destination(active_mac_destination),
        .mac_source(active_mac_source),
        .ip_destination(active_ip_destination),
        .ip_source(active_ip_source),
        .port_destination(active_udp_port),
        .port_source(active_udp_port),
        .take_request(take_request),
        .take_number(take_number),
        .counter_clear(readout_clear),
        .events_sent(events_sent),
        .not_empty(readout_not_empty),
        .written_gray(written_gray),
        .read_gray(read_gray),
        .read_address(derandomizer_address),
        .read_data(derandomizer_data),
        .tx_data(tx_data),
        .tx_enable(tx_enable)
    );

    // The flag crosses into host62 from a flop of each copy, with no logic ahead of the chains.
    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b0)) readout_not_empty_stage (
        .clk(host125),
        .reset(3'b000),
        .next({3{readout_not_empty}}),
        .copies(readout_not_empty_copies)
    );

    rgmii_tx phy_port (
        .clk(host125),
        .data(tx_data),
        .enable(tx_enable),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd)
    );

    // PHY RESET

    // Power-on only. A PHY reset drops the link, which would lose the datagrams of a SYSRESET.
    wire [2:0] phy_reset;

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) phy_reset_stage (
        .clk(host125),
        .reset(3'b000),
        .next(power_on_reset),
        .voted(phy_reset)
    );

    assign phy_reset_n = !phy_reset[0];

endmodule
