// Host register file, staging RAM, master parameter copies, and the table request path to the core.
module host_if (
    input clk,                          // host62
    input power_on_clk,                 // host125, for the power-on counter
    input host_clock_locked,            // PLL H lock, asynchronous
    input core_clk,                     // core120
    input [2:0] core_reset,
    input left_clk,                     // left_sclk
    input [2:0] left_reset,
    input right_clk,                    // right_sclk
    input [2:0] right_reset,

    // VME pins
    input [23:1] vme_a,
    input [5:0] vme_am,
    input [15:0] vme_d_in,
    output [15:0] vme_d_out,
    output vme_d_oe,
    input vme_as_n,
    input vme_ds0_n,
    input vme_ds1_n,
    input vme_write_n,
    input vme_lword_n,
    input vme_iack_n,
    input vme_iackin_n,
    output vme_iackout_n,
    output vme_dtack_n,
    output vme_berr_n,
    input [4:0] vme_ga_n,
    input vme_gap_n,
    input vme_sysreset_n,
    output vme_data_dir,
    output vme_data_oe_n,
    output vme_ctrl_oe_n,

    output [2:0] host_reset,            // host62 reset, one per copy, each from its own flop
    output [2:0] power_on_reset,        // power-on counter only, host125

    // status from the other domains
    input [2:0] clock_lost,             // host125, clock monitor, one per copy
    output clock_lost_seen,             // voted in host62
    input crossing_synced,              // core120
    input config_loaded,                // core120
    input left_locked,                  // left_sclk
    input right_locked,                 // right_sclk
    input left_ready,                   // left arm out of reset
    input right_ready,                  // right arm out of reset
    input [2:0] derandomizer_not_empty, // host125, one per copy, each from its own flop

    // counters, 16 bits each from bit 0 in core_counts: lane corrected, lane double, logarithm corrected,
    // logarithm double, output corrected, output double, vertex errors, BC0 errors, divider restarts,
    // events dropped
    input [10*16-1:0] core_counts,      // core120
    input [23:0] left_counts,           // left_sclk, {lock losses[7:0], CRC errors[15:0]}
    input [23:0] right_counts,          // right_sclk, likewise
    input [15:0] events_sent,           // host125, read through a snapshot

    // configuration
    output [672:0] master_params,
    output [3:0] master_commit_number,
    output master_stable,
    output capture_request,
    output host_run,
    input capture_ack,                  // core120
    input [11:0] core_commit_crossing,  // core120, stable while capture_ack is high
    output [25:0] master_left_bit_slip,
    output [25:0] master_right_bit_slip,

    // commands, one host62 cycle each unless marked
    output core_reset_command,
    output left_reset_command,
    output right_reset_command,
    output [2:0] readout_reset_toggle,  // one per copy, each from its own flop
    output [2:0] clear_counters,        // held three cycles, one per copy, each from its own flop
    output [2:0] core_clear_counters,   // core120, one cycle, one per copy
    output core_scrub_enable,           // core120

    // readout addresses, host62
    output [47:0] readout_mac_destination,
    output [47:0] readout_mac_source,
    output [31:0] readout_ip_destination,
    output [31:0] readout_ip_source,
    output [15:0] readout_port,
    output [131:0] readout_offer,       // held stable from 4 cycles before its toggle until the next offer
    output [2:0] readout_offer_toggle,  // one per copy, each from its own flop

    // playback and spy unit, host62
    output aux_request,                 // one cycle per forwarded access
    output [18:1] aux_address,          // held from aux_request until aux_done
    output aux_write,
    output [15:0] aux_write_data,
    input aux_done,                     // one cycle, ends the access
    input aux_error,                    // with aux_done, the access ends with BERR
    input [15:0] aux_read_data,         // with aux_done
    output [3:0] aux_command,           // COMMAND bits 10:7, one cycle each

    // table manager request port, core120
    output req_valid,
    input req_ready,
    output req_write,
    output req_inject,
    output [6:0] req_table,             // table id of the interface document
    output [3:0] req_read_lane,         // copy a lane-table read returns
    output [9:0] req_addr,
    output [17:0] req_wdata,
    input rsp_valid,
    input [11:0] rsp_data,
    input [17:0] rsp_code,
    input rsp_error
);

    localparam PARAM_W = 673;
    localparam CHUNKS = 88;

    // PARAMETER MAP

    // Every 16-bit parameter word is one chunk of the flat set, packed from bit 0 in offset order.
    function integer chunk_width(input integer k);
        begin
            if (k == 0) chunk_width = 12;
            else if (k == 1) chunk_width = 9;
            else if (k < 4) chunk_width = 4;
            else if (k < 52)
                case ((k - 4) / 6)
                    0, 3, 6, 7: chunk_width = 12;
                    1, 4: chunk_width = 8;
                    default: chunk_width = 9;
                endcase
            else if (k == 52 || k == 54) chunk_width = 16;
            else if (k == 53 || k == 55) chunk_width = 4;
            else if (k < 58) chunk_width = 13;
            else if (k == 58) chunk_width = 10;
            else if (k < 62) chunk_width = 8;
            else chunk_width = 2;
        end
    endfunction

    /*verilator coverage_off*/
    function chunk_signed(input integer k);
        begin
            if (k >= 4 && k < 52)
                case ((k - 4) / 6)
                    1, 2, 4, 5, 7: chunk_signed = 1'b1;
                    default: chunk_signed = 1'b0;
                endcase
            else
                chunk_signed = k == 56 || k == 57;
        end
    endfunction
    /*verilator coverage_on*/

    // Word index of the chunk inside the window at 0x100
    /*verilator coverage_off*/
    function integer chunk_word(input integer k);
        begin
            if (k < 4) chunk_word = k;
            else if (k < 52) chunk_word = 8 + 8 * ((k - 4) / 6) + (k - 4) % 6;
            else if (k < 59) chunk_word = 72 + k - 52;
            else if (k < 62) chunk_word = 80 + k - 59;
            else if (k < 75) chunk_word = 88 + k - 62;
            else chunk_word = 104 + k - 75;
        end
    endfunction
    /*verilator coverage_on*/

    function integer chunk_lsb(input integer k);
        integer i;
        begin
            chunk_lsb = 0;
            for (i = 0; i < k; i = i + 1)
                chunk_lsb = chunk_lsb + chunk_width(i);
        end
    endfunction

    localparam LATENCY_CHUNK = 1;
    localparam LEFT_SLIP_FIRST = 62;
    localparam RIGHT_SLIP_FIRST = 75;

    // RESETS

    wire [2:0] power_on;
    wire [2:0] sysreset_voted;

    // The copies start at zero when the device is configured and are never reset.
    localparam [7:0] POWER_ON_CYCLES = 8'd255;

    wire [23:0] power_on_voted;

    tmr_reg #(
        .WIDTH(8),
        .RESET_VALUE(0)
    ) power_on_reg (
        .clk(power_on_clk),
        .reset(3'b000),
        .next({power_on_step(power_on_voted[23:16]), power_on_step(power_on_voted[15:8]),
               power_on_step(power_on_voted[7:0])}),
        .voted(power_on_voted)
    );

    function [7:0] power_on_step(input [7:0] count);
        power_on_step = count == POWER_ON_CYCLES ? count : count + 8'd1;
    endfunction

    assign power_on = {power_on_voted[23:16] != POWER_ON_CYCLES, power_on_voted[15:8] != POWER_ON_CYCLES,
                       power_on_voted[7:0] != POWER_ON_CYCLES};

    // The readout path and the PHY restart only at power-on, so they take these copies and not the host reset.
    host_if_stage #(.WIDTH(1), .INIT(1'b1)) power_on_stage_a (.clk(power_on_clk), .d(power_on[0]),
                                                             .q(power_on_reset[0]));
    host_if_stage #(.WIDTH(1), .INIT(1'b1)) power_on_stage_b (.clk(power_on_clk), .d(power_on[1]),
                                                             .q(power_on_reset[1]));
    host_if_stage #(.WIDTH(1), .INIT(1'b1)) power_on_stage_c (.clk(power_on_clk), .d(power_on[2]),
                                                             .q(power_on_reset[2]));

    // HOST62 RESET

    // Chain n starts from copy n of the power-on reset, and every chain from a loss of PLL H lock.
    wire [2:0] clock_reset;

    tmr_reset_sync #(.STAGES(2)) clock_reset_sync (
        .clk(clk),
        .async_reset(power_on_reset | {3{!host_clock_locked}}),
        .reset(clock_reset)
    );

    tmr_sync #(
        .WIDTH(1),
        .STAGES(2)
    ) sysreset_sync (
        .clk(clk),
        .reset(3'b000),
        .async_in(!vme_sysreset_n),
        .voted(sysreset_voted[2:0])
    );

    // One flop per copy drives that copy's reset lines, so the wide reset nets start at a register. The
    // reset also covers the first pass over the staging RAM after power-on.
    wire [2:0] initializing_copy;

    host_if_stage #(.WIDTH(1), .INIT(1'b1)) reset_stage_a (.clk(clk),
        .d(clock_reset[0] | sysreset_voted[0] | initializing_copy[0]), .q(host_reset[0]));
    host_if_stage #(.WIDTH(1), .INIT(1'b1)) reset_stage_b (.clk(clk),
        .d(clock_reset[1] | sysreset_voted[1] | initializing_copy[1]), .q(host_reset[1]));
    host_if_stage #(.WIDTH(1), .INIT(1'b1)) reset_stage_c (.clk(clk),
        .d(clock_reset[2] | sysreset_voted[2] | initializing_copy[2]), .q(host_reset[2]));

    // CLOCK LOSS FLAG

    // The clock monitor sits at the other end of the device, so each copy takes the flag through two
    // registers of its own before any logic. The first can sit anywhere along the long route and the second
    // next to the logic it feeds. A loss is seen two host62 cycles later.
    wire [2:0] lost_far, lost_copy;

    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : lost_stage
            (* keep *) host_if_stage #(.WIDTH(1)) stage (.clk(clk), .d(clock_lost[copy]), .q(lost_far[copy]));
        end

        for (copy = 0; copy < 3; copy = copy + 1) begin : lost_near
            (* keep *) host_if_stage #(.WIDTH(1)) stage (.clk(clk), .d(lost_far[copy]), .q(lost_copy[copy]));
        end
    endgenerate

    wire lost_voted = (lost_copy[0] & lost_copy[1]) | (lost_copy[0] & lost_copy[2]) | (lost_copy[1] & lost_copy[2]);

    assign clock_lost_seen = lost_voted;

    // VME SLAVE

    wire parity_fault;
    wire [2:0] cycle_idle, access_start, access_write, access_done, access_error;
    wire [3*18-1:0] access_offset;
    wire [3*16-1:0] access_wdata, access_rdata;

    vme_slave slave (
        .clk(clk),
        .reset(host_reset),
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
        .vme_data_dir(vme_data_dir),
        .vme_data_oe_n(vme_data_oe_n),
        .vme_ctrl_oe_n(vme_ctrl_oe_n),
        .parity_fault(parity_fault),
        .cycle_idle(cycle_idle),
        .access_start(access_start),
        .access_write(access_write),
        .access_offset(access_offset),
        .access_wdata(access_wdata),
        .access_done(access_done),
        .access_error(access_error),
        .access_rdata(access_rdata)
    );

    // SYNCHRONIZERS INTO HOST125

    wire [2:0] core_fifo_in_reset, core_fifo_ready, core_alive;    // one per copy

    localparam SYNC_W = 11;
    localparam CORE_FLAGS_W = 8;
    wire [3*SYNC_W-1:0] sync_voted;
    wire [3*CORE_FLAGS_W-1:0] core_flags_next, core_flags_copies, core_flags_seen;
    wire [8:0] host_flags_seen;

    // The core flags are registered per copy in core120, and each copy crosses on its own chain straight
    // from its flop, because a voter or a combined flag ahead of a first stage can glitch.
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : core_flags
            assign core_flags_next[copy*CORE_FLAGS_W +: CORE_FLAGS_W] =
                {core_fifo_in_reset[copy], core_fifo_ready[copy], core_alive[copy], capture_ack, right_locked,
                 left_locked, config_loaded, crossing_synced};
        end
    endgenerate

    tmr_reg #(
        .WIDTH(CORE_FLAGS_W)
    ) core_flags_launch (
        .clk(core_clk),
        .reset(3'b000),
        .next(core_flags_next),
        .voted(),
        .copies(core_flags_copies)
    );

    tmr_sync #(
        .WIDTH(CORE_FLAGS_W),
        .STAGES(2),
        .PER_COPY(1)
    ) status_sync (
        .clk(clk),
        .reset(3'b000),
        .async_in(core_flags_copies),
        .voted(core_flags_seen)
    );

    // Host flags, delayed like the core flags
    wire [5:0] arm_flags_seen;
    wire [2:0] derandomizer_seen;

    tmr_sync #(
        .WIDTH(2),
        .STAGES(2)
    ) host_status_sync (
        .clk(clk),
        .reset(3'b000),
        .async_in({right_ready, left_ready}),
        .voted(arm_flags_seen)
    );

    tmr_sync #(
        .WIDTH(1),
        .STAGES(2),
        .PER_COPY(1)
    ) derandomizer_sync (
        .clk(clk),
        .reset(3'b000),
        .async_in(derandomizer_not_empty),
        .voted(derandomizer_seen)
    );

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : status_flags
            wire [CORE_FLAGS_W-1:0] core_seen = core_flags_seen[copy*CORE_FLAGS_W +: CORE_FLAGS_W];
            assign host_flags_seen[3*copy +: 3] = {arm_flags_seen[2*copy +: 2], derandomizer_seen[copy]};
            assign sync_voted[copy*SYNC_W +: SYNC_W] = {core_seen[7:4], host_flags_seen[3*copy +: 3], core_seen[3:0]};
        end
    endgenerate

    wire crossing_synced_s = sync_voted[0];
    wire config_loaded_s = sync_voted[1];
    wire left_locked_s = sync_voted[2];
    wire right_locked_s = sync_voted[3];
    wire derandomizer_s = sync_voted[4];

    // COUNTER SNAPSHOTS

    // Codewords of 22 bits: core words 0 to 9, then left and right words 0 (CRC errors) and 1 (lock losses)
    wire [10*22-1:0] core_code;
    wire [2*22-1:0] left_code, right_code;

    host_if_snapshot #(
        .WORDS(10)
    ) core_counter_snapshot (
        .clk(clk),
        .reset(host_reset),
        .source_clk(core_clk),
        .source_reset(core_reset),
        .source_data(core_counts),
        .data(core_code)
    );

    host_if_snapshot #(
        .WORDS(2)
    ) left_counter_snapshot (
        .clk(clk),
        .reset(host_reset),
        .source_clk(left_clk),
        .source_reset(left_reset),
        .source_data({8'd0, left_counts}),
        .data(left_code)
    );

    host_if_snapshot #(
        .WORDS(2)
    ) right_counter_snapshot (
        .clk(clk),
        .reset(host_reset),
        .source_clk(right_clk),
        .source_reset(right_reset),
        .source_data({8'd0, right_counts}),
        .data(right_code)
    );

    // EVENTS_SENT counts in host125 and is taken like the core counters.
    wire [21:0] events_code;

    host_if_snapshot #(
        .WORDS(1)
    ) events_counter_snapshot (
        .clk(clk),
        .reset(host_reset),
        .source_clk(power_on_clk),
        .source_reset(power_on_reset),
        .source_data(events_sent),
        .data(events_code)
    );

    // A counter that moved to a new non-zero value has counted, so a counter clear is not an event. The
    // held snapshot is decoded into two stages of each copy and compared with its value of the cycle
    // before, because the snapshot's core120 source would put a crossing in front of the status flags.
    wire [15:0] bc0_held, divider_held;

    secded_dec #(.DATA_W(16)) bc0_held_decoder (.code(core_code[7*22 +: 22]), .data(bc0_held), .single(),
                                                .double());
    secded_dec #(.DATA_W(16)) divider_held_decoder (.code(core_code[8*22 +: 22]), .data(divider_held), .single(),
                                                    .double());

    // TABLE PATH RESET SEQUENCE, HOST SIDE

    // Each side freezes its end of both FIFOs first and clears its pointers only once the other side
    // has stopped, so neither side ever reads a pointer that jumped. The core side is released first.
    localparam [1:0] H_HOLD = 2'd0;
    localparam [1:0] H_RESET = 2'd1;
    localparam [1:0] H_RELEASE = 2'd2;
    localparam [1:0] H_RUN = 2'd3;

    wire [8:0] path_voted, path_next;      // {core stop seen, state} per copy

    tmr_reg #(
        .WIDTH(3),
        .RESET_VALUE({1'b0, H_HOLD})
    ) path_reg (
        .clk(clk),
        .reset(host_reset),
        .next(path_next),
        .voted(path_voted)
    );

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : path_copy
            wire [1:0] path = path_voted[3*copy +: 2];
            wire stop_seen = path_voted[3*copy + 2];
            wire core_in_reset_s = sync_voted[copy*SYNC_W + 10];
            wire core_ready_s = sync_voted[copy*SYNC_W + 9];
            wire lost = lost_copy[copy];
            reg [1:0] n_path;
            reg n_stop_seen;

            // A core that restarted while the host side was releasing shows neither flag. The two
            // flags can resolve one cycle apart in their synchronizers, so it takes two such cycles.
            always @* begin
                n_path = path;
                n_stop_seen = 1'b0;
                case (path)
                    H_HOLD: if (core_in_reset_s) n_path = H_RESET;
                    H_RESET: if (!lost) n_path = H_RELEASE;
                    H_RELEASE:
                        if (lost)
                            n_path = H_HOLD;
                        else if (core_ready_s && !core_in_reset_s)
                            n_path = H_RUN;
                        else if (!core_ready_s && !core_in_reset_s) begin
                            n_stop_seen = 1'b1;
                            if (stop_seen)
                                n_path = H_HOLD;
                        end
                    default: if (lost || !core_ready_s) n_path = H_HOLD;
                endcase
            end
            assign path_next[3*copy +: 3] = {n_stop_seen, n_path};
        end
    endgenerate

    wire path_run = path_voted[1:0] == H_RUN;

    // CORE SIDE OF THE TABLE PATH

    localparam [1:0] C_STOP = 2'd0;
    localparam [1:0] C_RESET = 2'd1;
    localparam [1:0] C_RUN = 2'd2;

    wire [11:0] core_voted, core_next;      // {outstanding, alive, state} per copy
    wire [2:0] host_request_voted;
    wire [2:0] scrub_voted;

    // {clear, scrub, request} of each copy, registered in host62 so that each copy crosses from its flop
    wire [8:0] core_request_next, core_request_copies;
    wire [2:0] request_copies = {core_request_copies[6], core_request_copies[3], core_request_copies[0]};
    wire [2:0] scrub_copies = {core_request_copies[7], core_request_copies[4], core_request_copies[1]};
    wire [2:0] clear_copies = {core_request_copies[8], core_request_copies[5], core_request_copies[2]};

    tmr_sync #(
        .WIDTH(1),
        .STAGES(2),
        .PER_COPY(1)
    ) host_request_sync (
        .clk(core_clk),
        .reset(core_reset),
        .async_in(request_copies),
        .voted(host_request_voted)
    );

    tmr_reg #(
        .WIDTH(4),
        .RESET_VALUE({2'b00, C_STOP})
    ) core_path_reg (
        .clk(core_clk),
        .reset(core_reset),
        .next(core_next),
        .voted(core_voted)
    );

    wire core_take = req_valid && req_ready;

    // The table manager is not reset with the host, so a request it accepted before the host reset
    // still answers. The core end is cleared only after that answer, which is then dropped.
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : core_copy
            wire [1:0] path = core_voted[4*copy +: 2];
            wire outstanding = core_voted[4*copy + 3];
            wire request = host_request_voted[copy];
            reg [1:0] n_path;
            always @* begin
                n_path = path;
                case (path)
                    C_STOP: if (request && !outstanding) n_path = C_RESET;
                    C_RESET: if (!request) n_path = C_RUN;
                    default: if (request) n_path = C_STOP;
                endcase
            end
            assign core_next[4*copy +: 4] = {(outstanding || core_take) && !rsp_valid, 1'b1, n_path};
        end
    endgenerate

    wire core_path_run = core_voted[1:0] == C_RUN;
    wire core_fifo_reset = core_voted[1:0] == C_RESET;

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : core_path_flags
            assign core_fifo_ready[copy] = core_voted[4*copy +: 2] == C_RUN;
            assign core_fifo_in_reset[copy] = core_voted[4*copy +: 2] == C_RESET;
            assign core_alive[copy] = core_voted[4*copy + 2];
        end
    endgenerate

    tmr_sync #(
        .WIDTH(1),
        .STAGES(2),
        .PER_COPY(1)
    ) scrub_sync (
        .clk(core_clk),
        .reset(core_reset),
        .async_in(scrub_copies),
        .voted(scrub_voted)
    );

    assign core_scrub_enable = scrub_voted[0];

    // TABLE REQUEST AND REPLY FIFOS

    // Both words cross as SECDED codewords, because the FIFO storage is a RAM.
    localparam REQUEST_W = 45;          // {tag[3:0], write, inject, table[6:0], lane[3:0], addr[9:0], wdata[17:0]}
    localparam REPLY_W = 35;            // {tag[3:0], error, code[17:0], data[11:0]}
    localparam REQUEST_CODE_W = 52;
    localparam REPLY_CODE_W = 42;

    wire request_push, request_ready;
    wire [REQUEST_W-1:0] request_word;
    wire [REQUEST_CODE_W-1:0] request_code, core_request_code;
    wire core_request_valid, core_request_pop;
    wire [REPLY_CODE_W-1:0] reply_code, core_reply_code;
    wire reply_valid;
    wire [REPLY_W-1:0] reply_word;
    wire reply_single, reply_double;
    wire reply_pop;
    wire reply_space, request_side_reset, reply_side_reset, core_request_side_reset, core_reply_side_reset;

    // The FIFO resets are registered per copy, as the FIFO expects of a reset.
    wire [2:0] host_fifo_resets, core_fifo_resets;

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : fifo_reset_copy
            host_if_stage #(
                .WIDTH(1),
                .INIT(1'b1)
            ) host_reset_stage (
                .clk(clk),
                .d(path_voted[3*copy +: 2] == H_RESET || path_voted[3*copy +: 2] == H_RELEASE),
                .q(host_fifo_resets[copy])
            );

            host_if_stage #(
                .WIDTH(1),
                .INIT(1'b1)
            ) core_reset_stage (
                .clk(core_clk),
                .d(core_voted[4*copy +: 2] == C_RESET),
                .q(core_fifo_resets[copy])
            );
        end
    endgenerate

    secded_enc #(.DATA_W(REQUEST_W)) request_encoder (.data(request_word), .code(request_code));

    // The codewords are registered on their way in, where SECDED already covers an upset.
    reg [REQUEST_CODE_W-1:0] request_code_q = {REQUEST_CODE_W{1'b0}};

    always @(posedge clk)
        request_code_q <= request_code;

    async_fifo #(
        .WIDTH(REQUEST_CODE_W),
        .DEPTH_LOG2(2),
        .FIRST_RELEASE("READ")
    ) request_fifo (
        .wr_clk(clk),
        .wr_reset(host_fifo_resets),
        .wr_valid(request_push),
        .wr_ready(request_ready),
        .wr_data(request_code_q),
        .wr_in_reset(request_side_reset),
        .rd_clk(core_clk),
        .rd_reset(core_fifo_resets),
        .rd_valid(core_request_valid),
        .rd_ready(core_request_pop),
        .rd_data(core_request_code),
        .rd_in_reset(core_request_side_reset)
    );

    // The request word is decoded over two core cycles. The syndrome comes from encoding the data bits
    // again, and the correction is found by decoding a word of zero data with that syndrome as its check
    // bits, which flips exactly the bits the full decoder would.
    localparam REQUEST_CHECK_W = REQUEST_CODE_W - REQUEST_W - 1;

    wire [REQUEST_CODE_W-1:0] request_recoded;
    wire [REQUEST_CHECK_W-1:0] request_syndrome = request_recoded[REQUEST_W +: REQUEST_CHECK_W] ^
                                                  core_request_code[REQUEST_W +: REQUEST_CHECK_W];
    wire request_parity_error = ^core_request_code;

    secded_enc #(.DATA_W(REQUEST_W)) request_recoder (.data(core_request_code[REQUEST_W-1:0]), .code(request_recoded));

    reg [REPLY_CODE_W-1:0] core_reply_q = {REPLY_CODE_W{1'b0}};
    wire [2:0] reply_push_voted;

    always @(posedge core_clk)
        core_reply_q <= core_reply_code;

    tmr_reg #(
        .WIDTH(1),
        .RESET_VALUE(0)
    ) reply_push_reg (
        .clk(core_clk),
        .reset(core_reset),
        .next({rsp_valid && core_voted[9:8] == C_RUN, rsp_valid && core_voted[5:4] == C_RUN,
               rsp_valid && core_voted[1:0] == C_RUN}),
        .voted(reply_push_voted)
    );

    async_fifo #(
        .WIDTH(REPLY_CODE_W),
        .DEPTH_LOG2(2),
        .FIRST_RELEASE("WRITE")
    ) reply_fifo (
        .wr_clk(core_clk),
        .wr_reset(core_fifo_resets),
        .wr_valid(reply_push_voted[0]),
        .wr_ready(reply_space),
        .wr_data(core_reply_q),
        .wr_in_reset(core_reply_side_reset),
        .rd_clk(clk),
        .rd_reset(host_fifo_resets),
        .rd_valid(reply_valid),
        .rd_ready(reply_pop),
        .rd_data(reply_code),
        .rd_in_reset(reply_side_reset)
    );

    secded_dec #(.DATA_W(REPLY_W)) reply_decoder (
        .code(reply_code),
        .data(reply_word),
        .single(reply_single),
        .double(reply_double)
    );

    // REQUEST HOLDING REGISTER, CORE SIDE

    // A request leaves the FIFO decoded into a triplicated holding register, which is offered to the table
    // manager. A request that arrives with a double error is given a table id that does not exist, so the
    // manager answers it with an error and changes nothing. The holding register empties whenever the path
    // leaves C_RUN, together with the FIFO.
    wire [3*(REQUEST_W+1)-1:0] hold_voted, hold_next;
    wire [2:0] pop_voted, pop_next;

    // The FIFO is read from a registered flag, which is set only while the register is empty and never in
    // two cycles running. The word reaches the register two cycles after the read, through two stages of
    // each copy's own, and no read is made in those cycles, so a word read from the FIFO always finds the
    // register empty.
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : hold_copy
            localparam SYNDROME_W = REQUEST_W + REQUEST_CHECK_W + 2;

            wire [REQUEST_W:0] held = hold_voted[copy*(REQUEST_W+1) +: REQUEST_W+1];
            wire [SYNDROME_W-1:0] read;         // {fill, parity error, syndrome, data}
            wire [REQUEST_W:0] arrived;         // {fill, request}
            wire running = core_voted[4*copy +: 2] == C_RUN;
            wire fill = arrived[REQUEST_W];
            wire empty = held[REQUEST_W] && req_ready;

            host_if_stage #(
                .WIDTH(SYNDROME_W)
            ) read_stage (
                .clk(core_clk),
                .d({pop_voted[copy] && core_request_valid, request_parity_error, request_syndrome,
                    core_request_code[REQUEST_W-1:0]}),
                .q(read)
            );

            wire [REQUEST_CHECK_W-1:0] syndrome = read[REQUEST_W +: REQUEST_CHECK_W];
            wire parity_error = read[SYNDROME_W-2];
            wire [REQUEST_W-1:0] flips, corrected;
            wire double;

            secded_dec #(.DATA_W(REQUEST_W)) correction (
                .code({parity_error ^ (^syndrome), syndrome, {REQUEST_W{1'b0}}}),
                .data(flips),
                .single(),
                .double(double)
            );

            // A request that arrives with a double error is given a table id that does not exist.
            assign corrected = read[REQUEST_W-1:0] ^ flips;

            host_if_stage #(
                .WIDTH(REQUEST_W + 1)
            ) arrive_stage (
                .clk(core_clk),
                .d({read[SYNDROME_W-1], corrected[44:39], double ? 7'h7F : corrected[38:32], corrected[31:0]}),
                .q(arrived)
            );

            assign hold_next[copy*(REQUEST_W+1) +: REQUEST_W+1] = {running && (fill || (held[REQUEST_W] && !empty)),
                                                                   fill ? arrived[REQUEST_W-1:0] : held[REQUEST_W-1:0]};
            assign pop_next[copy] = core_next[4*copy +: 2] == C_RUN && !pop_voted[copy] && !held[REQUEST_W] &&
                                    !fill && !read[SYNDROME_W-1];
        end
    endgenerate

    tmr_reg #(
        .WIDTH(1),
        .RESET_VALUE(0)
    ) pop_reg (
        .clk(core_clk),
        .reset(core_reset),
        .next(pop_next),
        .voted(pop_voted)
    );

    tmr_reg #(
        .WIDTH(REQUEST_W + 1),
        .RESET_VALUE(0)
    ) hold_reg (
        .clk(core_clk),
        .reset(core_reset),
        .next(hold_next),
        .voted(hold_voted)
    );

    assign core_request_pop = pop_voted[0];

    // The reply carries the tag of the request that the manager took, so a reply to a request made before a
    // host reset can't answer a later access.
    wire [11:0] reply_tag_voted, reply_tag_next;

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : reply_tag_copy
            assign reply_tag_next[4*copy +: 4] = core_take ? hold_voted[copy*(REQUEST_W+1) + REQUEST_W-4 +: 4] :
                                                             reply_tag_voted[4*copy +: 4];
        end
    endgenerate

    tmr_reg #(
        .WIDTH(4),
        .RESET_VALUE(0)
    ) reply_tag_reg (
        .clk(core_clk),
        .reset(3'b000),
        .next(reply_tag_next),
        .voted(reply_tag_voted)
    );

    secded_enc #(.DATA_W(REPLY_W)) reply_encoder (.data({reply_tag_voted[3:0], rsp_error, rsp_code, rsp_data}),
                                                  .code(core_reply_code));

    // The path state only leaves C_RUN on a clock edge, and the clock may just be returning.
    wire core_reset_voted = (core_reset[0] & core_reset[1]) | (core_reset[0] & core_reset[2]) |
                            (core_reset[1] & core_reset[2]);

    assign req_valid = hold_voted[REQUEST_W] && core_path_run && !core_reset_voted;
    assign {req_write, req_inject, req_table, req_read_lane, req_addr, req_wdata} = hold_voted[REQUEST_W-5:0];

    // ACCESS DECODE

    localparam [2:0] K_ERROR = 3'd0;
    localparam [2:0] K_READ = 3'd1;
    localparam [2:0] K_PARAM = 3'd2;
    localparam [2:0] K_CONTROL = 3'd3;
    localparam [2:0] K_COMMAND = 3'd4;
    localparam [2:0] K_TABLE = 3'd5;
    localparam [2:0] K_AUX = 3'd6;

    localparam [1:0] T_READ = 2'd0;
    localparam [1:0] T_WRITE = 2'd1;
    localparam [1:0] T_INJECT = 2'd2;
    localparam [1:0] T_RAW = 2'd3;

    localparam DECODE_W = 19;           // {table_op, lane_table, latency_bad, slip, core, control, chunk, kind}

    // Control registers by word index: {core counter, writable, readable}
    function [2:0] control_rights(input [5:0] index);
        case (index)
            6'd0, 6'd1, 6'd2, 6'd4, 6'd11, 6'd22, 6'd23, 6'd29, 6'd32: control_rights = 3'b001;
            6'd3: control_rights = 3'b010;
            6'd5, 6'd8, 6'd9, 6'd10: control_rights = 3'b011;
            6'd40, 6'd41, 6'd42, 6'd43, 6'd44, 6'd45, 6'd46, 6'd47: control_rights = 3'b011;
            6'd16, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21, 6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd30, 6'd33:
                control_rights = 3'b101;
            default: control_rights = 3'b000;
        endcase
    endfunction

    // Word index to {valid, right slip, left slip, latency, chunk}, as a constant table
    /*verilator coverage_off*/
    function [128*11-1:0] word_table(input integer unused);
        integer k;
        begin
            word_table = {128*11{1'b0}};
            for (k = 0; k < CHUNKS; k = k + 1)
                word_table[chunk_word(k)*11 +: 11] = {1'b1, k >= RIGHT_SLIP_FIRST,
                    k >= LEFT_SLIP_FIRST && k < RIGHT_SLIP_FIRST, k == LATENCY_CHUNK, k[6:0]};
        end
    endfunction
    /*verilator coverage_on*/

    localparam [128*11-1:0] WORD_TABLE = word_table(0);

    function table_id_ok(input [5:0] id);
        table_id_ok = id <= 6'd9 && id != 6'd3;
    endfunction

    // First stage, from the offset alone
    // {aux, lane, table ok, command, control, rights, word, param, control window, region}
    localparam FIRST_W = 24;

    // Playback and spy registers 0x060 to 0x07E and their memory windows 0x08000 to 0x1FFFF
    function aux_offset(input [18:1] offset);
        aux_offset = (offset[16:7] == 10'd0 && offset[6:5] == 2'b11) || offset[16:15] != 2'b00;
    endfunction

    function [FIRST_W-1:0] decode_offset(input [18:1] offset);
        decode_offset = {aux_offset(offset), offset[16:11] <= 6'd2, table_id_ok(offset[16:11]), offset[6:1] == 6'd3,
                         offset[6:1] == 6'd5 ? 2'd3 : offset[2:1], control_rights(offset[6:1]),
                         WORD_TABLE[offset[7:1]*11 +: 11], offset[16:8] == 9'd1, offset[16:7] == 10'd0,
                         offset[18:17]};
    endfunction

    // Second stage, adding the direction and the write data
    function [DECODE_W-1:0] decode(input [FIRST_W-1:0] first, input write, input latency_range_bad);
        reg [2:0] kind, rights;
        reg [1:0] region, control, slip, table_op;
        reg control_window, param_window, latency, command, table_ok, lane_table, aux;
        reg [7:0] chunk;
        begin
            {aux, lane_table, table_ok, command, control, rights, chunk[7], slip, latency, chunk[6:0], param_window,
             control_window, region} = first;
            kind = K_ERROR;
            table_op = T_READ;
            if (region == 2'b00) begin
                if (aux)
                    kind = K_AUX;
                else if (control_window) begin
                    if (write && command)
                        kind = K_COMMAND;
                    else if (write && rights[1])
                        kind = K_CONTROL;
                    else if (!write && rights[0])
                        kind = K_READ;
                end else if (param_window && chunk[7])
                    kind = write ? K_PARAM : K_READ;
            end else if (table_ok) begin
                case (region)
                    2'b01: begin
                        table_op = T_INJECT;
                        if (write) kind = K_TABLE;
                    end
                    2'b10: begin
                        table_op = write ? T_WRITE : T_READ;
                        kind = K_TABLE;
                    end
                    default: begin
                        table_op = T_RAW;
                        if (!write) kind = K_TABLE;
                    end
                endcase
            end
            decode = {table_op, lane_table, latency && latency_range_bad, param_window ? slip : 2'd0,
                      control_window && rights[2], control, chunk[6:0], kind};
        end
    endfunction

    // Each copy first takes the access fields into its own register, next to its logic. The offset
    // follows the address pins, which the master drives 35 ns before the address strobe, so it is
    // stable at least eight cycles before access_start. The direction and write data are in place in
    // the cycle of access_start, and the start pulse passes through as many registers as they do, so
    // both decode stages and the six read stages are current when the access is decided.
    localparam FIELDS_W = 36;           // {start, wdata, write, offset}

    function latency_range_bad(input [15:0] wdata);
        latency_range_bad = wdata < 16'd2 || wdata > 16'd480;
    endfunction

    wire [3*FIELDS_W-1:0] fields_all;
    wire [3*FIRST_W-1:0] first_all;
    wire [3*DECODE_W-1:0] decode_all;

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : decode_copy
            wire [FIELDS_W-1:0] fields = fields_all[copy*FIELDS_W +: FIELDS_W];
            wire [FIRST_W-1:0] first = first_all[copy*FIRST_W +: FIRST_W];

            host_if_stage #(
                .WIDTH(FIELDS_W)
            ) fields_stage (
                .clk(clk),
                .d({access_start[copy], access_wdata[copy*16 +: 16], access_write[copy],
                    access_offset[copy*18 +: 18]}),
                .q(fields_all[copy*FIELDS_W +: FIELDS_W])
            );

            host_if_stage #(
                .WIDTH(FIRST_W)
            ) first_stage (
                .clk(clk),
                .d(decode_offset(fields[17:0])),
                .q(first_all[copy*FIRST_W +: FIRST_W])
            );

            host_if_stage #(
                .WIDTH(DECODE_W)
            ) decode_stage (
                .clk(clk),
                .d(decode(first, fields[18], latency_range_bad(fields[34:19]))),
                .q(decode_all[copy*DECODE_W +: DECODE_W])
            );
        end
    endgenerate

    // The fields leave host_if voted, because the playback unit and the request FIFO store what they see.
    wire [FIELDS_W-1:0] fields_voted = (fields_all[0 +: FIELDS_W] & fields_all[FIELDS_W +: FIELDS_W]) |
                                       (fields_all[0 +: FIELDS_W] & fields_all[2*FIELDS_W +: FIELDS_W]) |
                                       (fields_all[FIELDS_W +: FIELDS_W] & fields_all[2*FIELDS_W +: FIELDS_W]);

    wire [18:1] offset_a = fields_all[17:0];
    wire [FIRST_W-1:0] first_a = first_all[FIRST_W-1:0];

    // STATE VECTORS

    // Kept over SYSRESET. These registers are never reset: they take their reset values when the device
    // is configured, which is the power-on state of the specification.
    localparam K_RUN = 0;
    localparam K_STABLE = 1;
    localparam K_REQUEST = 2;
    localparam K_STEP = 3;              // 2 bits
    localparam K_FAULT = 10;            // the commit copy met a bad staging word
    localparam K_COMMIT = 11;           // 12 bits
    localparam K_LANE = 23;             // 4 bits
    localparam K_SCRUB = 27;
    localparam K_INJECT = 28;           // 2 bits
    localparam K_LOSSES = 31;           // 16 bits
    localparam K_INDEX = 47;            // 7 bits, word of the commit copy
    localparam K_POINTER = 54;          // 7 bits, word of the scrubber
    localparam K_SCRUB_STEP = 61;       // 3 bits
    localparam K_QUIET = 64;            // 3 bits, cycles since the last staging RAM write
    localparam K_INIT = 67;             // first pass over the staging RAM after power-on
    localparam K_TAG = 68;              // 4 bits, tag of the last table request
    localparam K_NUMBER = 72;           // 4 bits, commit number
    localparam KEEP_W = 76;
    localparam [KEEP_W-1:0] KEEP_RESET = ({{KEEP_W-1{1'b0}}, 1'b1} << K_INIT) | (1 << K_SCRUB) | (1 << K_STABLE);

    // Restarted by every host reset
    localparam A_DONE = 3;
    localparam A_ERROR = 4;
    localparam A_RDATA = 5;             // 16 bits
    localparam A_RAW = 21;              // 2 bits
    localparam A_STATUS = 23;           // 4 bits
    localparam A_PULSES = 27;           // 5 bits
    localparam A_CLEAR = 32;            // 3 bits, 111 011 001 000
    localparam A_PUSH_ON = 35;          // request offered to the FIFO
    localparam A_POP_ON = 36;           // reply taken from the FIFO
    localparam A_AUX_COMMAND = 37;      // 4 bits
    localparam A_AUX_ON = 41;           // aux_request
    localparam A_AUX_WAIT = 42;         // 7 bits, cycles since aux_request
    localparam ACCESS_W = 49;

    localparam [2:0] A_IDLE = 3'd0;
    localparam [2:0] A_DECIDE = 3'd1;
    localparam [2:0] A_COMMIT = 3'd2;
    localparam [2:0] A_PATH = 3'd3;
    localparam [2:0] A_REPLY = 3'd4;
    localparam [2:0] A_ANSWER = 3'd5;
    localparam [2:0] A_PUSH = 3'd6;
    localparam [2:0] A_AUX = 3'd7;

    // The playback unit answers within this many host62 cycles after aux_request.
    localparam [6:0] AUX_TIMEOUT = 7'd64;

    localparam [1:0] STEP_IDLE = 2'd0;
    localparam [1:0] STEP_DROP = 2'd1;
    localparam [1:0] STEP_SETTLE = 2'd2;
    localparam [1:0] STEP_COPY = 2'd3;

    localparam [2:0] SCRUB_ISSUE = 3'd0;
    localparam [2:0] SCRUB_WAIT = 3'd1;
    localparam [2:0] SCRUB_DECODE = 3'd2;
    localparam [2:0] SCRUB_CHECK = 3'd3;
    localparam [2:0] SCRUB_WRITE = 3'd4;

    // The copy presents words 0 to 87 and ends three cycles after the last one, when it has loaded.
    localparam [6:0] COPY_END = 7'd91;

    // Host62 cycles between dropping master_stable and copying the staging words into the master, and
    // between the end of the copy and raising master_stable again. Both exceed 8 core cycles plus a
    // synchronizer delay.
    localparam [4:0] DROP_CYCLES = 5'd14;
    localparam [4:0] SETTLE_CYCLES = 5'd11;

    wire [3*KEEP_W-1:0] keep_voted, keep_next;
    wire [3*ACCESS_W-1:0] access_voted, access_next;
    wire [3*PARAM_W-1:0] master_voted, master_next;

    tmr_reg #(
        .WIDTH(KEEP_W),
        .RESET_VALUE(KEEP_RESET)
    ) keep_reg (
        .clk(clk),
        .reset(3'b000),
        .next(keep_next),
        .voted(keep_voted)
    );

    tmr_reg #(
        .WIDTH(ACCESS_W),
        .RESET_VALUE(0)
    ) access_reg (
        .clk(clk),
        .reset(host_reset),
        .next(access_next),
        .voted(access_voted)
    );

    tmr_reg #(
        .WIDTH(PARAM_W),
        .RESET_VALUE(0)
    ) master_reg (
        .clk(clk),
        .reset(3'b000),
        .next(master_next),
        .voted(master_voted)
    );

    // Readout addresses, word w at bits 16w+15:16w for control word 40+w, kept over SYSRESET
    localparam ADDRESS_W = 128;

    wire [3*ADDRESS_W-1:0] address_voted, address_next;
    tmr_reg #(
        .WIDTH(ADDRESS_W),
        .RESET_VALUE(0)
    ) address_reg (
        .clk(clk),
        .reset(3'b000),
        .next(address_next),
        .voted(address_voted)
    );

    wire [KEEP_W-1:0] keep_a = keep_voted[KEEP_W-1:0];
    wire [ACCESS_W-1:0] access_a = access_voted[ACCESS_W-1:0];

    // STAGING RAM

    // Each staging word is stored as the SECDED codeword of {chunk, data}, so a word that was read from or
    // written to the wrong address shows as an error. Port A serves host reads and runs free like the other
    // read stages. Port B serves host writes, then the commit copy, then the scrubber.
    localparam STAGING_W = 23;
    localparam STAGING_CODE_W = 29;

    wire [2:0] write_pending_all;
    wire [3*7-1:0] write_chunk_all;
    wire [2:0] scrub_corrected_all, scrub_double_all;
    wire [2:0] counter_clear_all;
    wire [3*16-1:0] staging_corrected_voted, staging_double_voted;

    tmr_counter #(
        .WIDTH(16),
        .SATURATE(1)
    ) staging_corrected_counter (
        .clk(clk),
        .reset(3'b000),
        .clear(counter_clear_all),
        .enable(scrub_corrected_all),
        .voted(staging_corrected_voted)
    );

    tmr_counter #(
        .WIDTH(16),
        .SATURATE(1)
    ) staging_double_counter (
        .clk(clk),
        .reset(3'b000),
        .clear(counter_clear_all),
        .enable(scrub_double_all),
        .voted(staging_double_voted)
    );

    wire write_voted = (write_pending_all[0] & write_pending_all[1]) | (write_pending_all[0] & write_pending_all[2]) |
                       (write_pending_all[1] & write_pending_all[2]);
    wire [6:0] write_chunk_voted = (write_chunk_all[6:0] & write_chunk_all[13:7]) |
                                   (write_chunk_all[6:0] & write_chunk_all[20:14]) |
                                   (write_chunk_all[13:7] & write_chunk_all[20:14]);
    wire initializing = keep_a[K_INIT];

    wire copying_a = keep_a[K_STEP +: 2] == STEP_COPY;
    wire [6:0] pointer_a = keep_a[K_POINTER +: 7];

    wire [6:0] port_address;
    wire port_write;
    wire [STAGING_CODE_W-1:0] port_wcode, write_code, init_code, read_raw, port_raw, port_corrected;
    wire [STAGING_W-1:0] read_word, port_word;
    wire read_double, port_single, port_double;
    wire [6:0] decoded_chunk = (decode_all[9:3] & decode_all[DECODE_W+3 +: 7]) |
                               (decode_all[9:3] & decode_all[2*DECODE_W+3 +: 7]) |
                               (decode_all[DECODE_W+3 +: 7] & decode_all[2*DECODE_W+3 +: 7]);

    // The codewords written are registered, where SECDED already covers an upset. A host write comes a
    // cycle after the decision, so its codeword is ready from the decoded chunk.
    reg [STAGING_CODE_W-1:0] read_code = {STAGING_CODE_W{1'b0}};
    reg [STAGING_CODE_W-1:0] port_code = {STAGING_CODE_W{1'b0}};
    reg [STAGING_CODE_W-1:0] write_code_q = {STAGING_CODE_W{1'b0}};
    reg [STAGING_CODE_W-1:0] corrected_q = {STAGING_CODE_W{1'b0}};

    secded_enc #(.DATA_W(STAGING_W)) write_encoder (.data({decoded_chunk, fields_voted[34:19]}), .code(write_code));

    // While the power-on reset is held, every word is written with zero data and its own chunk number.
    secded_enc #(.DATA_W(STAGING_W)) init_encoder (.data({pointer_a, 16'd0}), .code(init_code));

    assign port_address = write_voted ? write_chunk_voted : copying_a ? keep_a[K_INDEX +: 7] : pointer_a;
    assign port_write = write_voted || initializing ||
                        (!copying_a && keep_a[K_SCRUB_STEP +: 3] == SCRUB_WRITE && cycle_idle[0]);
    assign port_wcode = write_voted ? write_code_q : initializing ? init_code : corrected_q;

    host_if_staging_ram #(
        .WIDTH(STAGING_CODE_W)
    ) staging_ram (
        .clk(clk),
        .read_address(first_a[10:4]),
        .read_code(read_raw),
        .port_address(port_address),
        .port_write(port_write),
        .port_wcode(port_wcode),
        .port_code(port_raw)
    );

    always @(posedge clk) begin
        read_code <= read_raw;
        port_code <= port_raw;
        write_code_q <= write_code;
    end

    // SCRUB WRITE-BACK CODEWORD

    // The write-back codeword is corrected over two cycles, which the scrubber's check cycle leaves. The
    // first finds the syndrome from the stored word, and the second flips the one bit that it names. A word
    // without an error is never written back, so an upset in these stages alone changes nothing stored.
    localparam STAGING_CHECK_W = STAGING_CODE_W - STAGING_W - 1;

    wire [STAGING_CODE_W-1:0] port_recoded;
    reg [STAGING_CODE_W-1:0] scrub_code = {STAGING_CODE_W{1'b0}};
    reg [STAGING_CHECK_W-1:0] scrub_syndrome = {STAGING_CHECK_W{1'b0}};
    reg scrub_parity = 1'b0;

    secded_enc #(.DATA_W(STAGING_W)) port_checker (.data(port_code[STAGING_W-1:0]), .code(port_recoded));

    always @(posedge clk) begin
        scrub_code <= port_code;
        scrub_syndrome <= port_recoded[STAGING_W +: STAGING_CHECK_W] ^ port_code[STAGING_W +: STAGING_CHECK_W];
        scrub_parity <= ^port_code;
    end

    // Codeword position of each stored bit: data bits skip the powers of two, check bit i sits at 2^i and
    // the overall parity at 0.
    function [STAGING_CODE_W*STAGING_CHECK_W-1:0] code_positions(input integer unused);
        integer bit_index, position, count;
        begin
            code_positions = 0;
            count = 0;
            for (position = 3; count < STAGING_W; position = position + 1)
                if ((position & (position - 1)) != 0) begin
                    code_positions[count*STAGING_CHECK_W +: STAGING_CHECK_W] = position;
                    count = count + 1;
                end
            for (bit_index = 0; bit_index < STAGING_CHECK_W; bit_index = bit_index + 1)
                code_positions[(STAGING_W + bit_index)*STAGING_CHECK_W +: STAGING_CHECK_W] = 1 << bit_index;
        end
    endfunction

    localparam [STAGING_CODE_W*STAGING_CHECK_W-1:0] CODE_POSITIONS = code_positions(0);

    genvar code_bit;
    generate
        for (code_bit = 0; code_bit < STAGING_CODE_W; code_bit = code_bit + 1) begin : scrub_flip
            assign port_corrected[code_bit] = scrub_code[code_bit] ^ (scrub_parity &&
                scrub_syndrome == CODE_POSITIONS[code_bit*STAGING_CHECK_W +: STAGING_CHECK_W]);
        end
    endgenerate

    always @(posedge clk)
        corrected_q <= port_corrected;

    secded_dec #(.DATA_W(STAGING_W)) read_decoder (.code(read_code), .data(read_word), .single(),
                                                   .double(read_double));

    reg [STAGING_W:0] read_decoded = {STAGING_W+1{1'b0}};      // {double, chunk, data}

    always @(posedge clk)
        read_decoded <= {read_double, read_word};

    secded_dec #(.DATA_W(STAGING_W)) port_decoder (.code(port_code), .data(port_word), .single(port_single),
                                                   .double(port_double));

    // READ DATA

    wire run_a = keep_a[K_RUN];
    wire commit_busy_a = keep_a[K_STEP +: 2] != STEP_IDLE || keep_a[K_REQUEST];
    wire core_usable = sync_voted[8] && !lost_voted;

    wire [15:0] mode_value = {8'd0, derandomizer_s, right_locked_s, left_locked_s, crossing_synced_s,
                              core_usable && path_run, !lost_voted, config_loaded_s && !commit_busy_a, run_a};

    function [15:0] control_value(input [5:0] index);
        case (index)
            6'd0: control_value = 16'h5054;
            6'd1: control_value = 16'd1;
            6'd2: control_value = mode_value;
            6'd4: control_value = {4'd0, keep_a[K_COMMIT +: 12]};
            6'd5: control_value = {12'd0, access_a[A_STATUS +: 4]};
            6'd8: control_value = {12'd0, keep_a[K_LANE +: 4]};
            6'd9: control_value = {15'd0, keep_a[K_SCRUB]};
            6'd10: control_value = {14'd0, keep_a[K_INJECT +: 2]};
            6'd11: control_value = {14'd0, access_a[A_RAW +: 2]};
            6'd22: control_value = staging_corrected_voted[15:0];
            6'd23: control_value = staging_double_voted[15:0];
            6'd29: control_value = keep_a[K_LOSSES +: 16];
            6'd40, 6'd41, 6'd42, 6'd43, 6'd44, 6'd45, 6'd46, 6'd47:
                control_value = address_voted[16 * index[2:0] +: 16];
            default: control_value = 16'd0;
        endcase
    endfunction

    // Counter snapshots by word index, as codewords. LOCK_LOSSES takes its high byte from the second one.
    function [44:0] counter_code(input [5:0] index);
        case (index)
            6'd16: counter_code = {1'b1, 22'd0, core_code[0*22 +: 22]};
            6'd17: counter_code = {1'b1, 22'd0, core_code[1*22 +: 22]};
            6'd18: counter_code = {1'b1, 22'd0, core_code[2*22 +: 22]};
            6'd19: counter_code = {1'b1, 22'd0, core_code[3*22 +: 22]};
            6'd20: counter_code = {1'b1, 22'd0, core_code[4*22 +: 22]};
            6'd21: counter_code = {1'b1, 22'd0, core_code[5*22 +: 22]};
            6'd24: counter_code = {1'b1, 22'd0, left_code[21:0]};
            6'd25: counter_code = {1'b1, 22'd0, right_code[21:0]};
            6'd26: counter_code = {1'b1, 22'd0, core_code[6*22 +: 22]};
            6'd27: counter_code = {1'b1, 22'd0, core_code[7*22 +: 22]};
            6'd28: counter_code = {1'b1, right_code[43:22], left_code[43:22]};
            6'd30: counter_code = {1'b1, 22'd0, core_code[8*22 +: 22]};
            6'd32: counter_code = {1'b1, 22'd0, events_code};
            6'd33: counter_code = {1'b1, 22'd0, core_code[9*22 +: 22]};
            default: counter_code = 45'd0;
        endcase
    endfunction

    // Width mask and sign of every chunk, as constant tables
    /*verilator coverage_off*/
    function [128*17-1:0] chunk_format(input integer unused);
        integer k;
        begin
            chunk_format = {128*17{1'b0}};
            for (k = 0; k < CHUNKS; k = k + 1)
                chunk_format[k*17 +: 17] = {chunk_signed(k), 16'hFFFF >> (16 - chunk_width(k))};
        end
    endfunction
    /*verilator coverage_on*/

    localparam [128*17-1:0] CHUNK_FORMAT = chunk_format(0);

    function [15:0] extend(input [15:0] value, input [6:0] chunk);
        reg [15:0] mask, top;
        reg signed_field;
        begin
            {signed_field, mask} = CHUNK_FORMAT[chunk*17 +: 17];
            top = mask & ~(mask >> 1);
            extend = signed_field && (value & top) != 16'd0 ? value | ~mask : value & mask;
        end
    endfunction

    // Free-running read stages, all settled before the access is decided. A staging word that does not
    // decode cleanly to its own chunk is answered with BERR.
    reg [15:0] control_read, chunk_read, read_value;
    reg read_is_chunk, chunk_window, chunk_bad, read_bad;
    reg [44:0] counter_read;            // {counter, high codeword, low codeword}
    wire [15:0] counter_low, counter_high;

    secded_dec #(.DATA_W(16)) counter_low_decoder (.code(counter_read[21:0]), .data(counter_low), .single(),
                                                   .double());
    secded_dec #(.DATA_W(16)) counter_high_decoder (.code(counter_read[43:22]), .data(counter_high), .single(),
                                                    .double());

    // The high codeword is zero except for LOCK_LOSSES, and zero decodes to zero.
    wire [15:0] counter_value = {counter_low[15:8] | counter_high[7:0], counter_low[7:0]};

    always @(posedge clk) begin
        chunk_read <= extend(read_decoded[15:0], first_a[10:4]);
        chunk_bad <= read_decoded[23] || read_decoded[22:16] != first_a[10:4];
        chunk_window <= offset_a[18:8] == 11'd1;
        read_is_chunk <= chunk_window;
        control_read <= control_value(offset_a[6:1]);
        counter_read <= counter_code(offset_a[6:1]);
        read_value <= read_is_chunk ? chunk_read : counter_read[44] ? counter_value : control_read;
        read_bad <= read_is_chunk && chunk_bad;
    end

    // REQUEST WORD

    // Each copy registers its request word, and the voted word is encoded on the way into the FIFO. The
    // inputs are steady from the decision on, and the word is offered two cycles after it at the earliest.
    localparam REQUEST_HELD_W = REQUEST_W - 1;     // without the constant bit 38

    wire [3*REQUEST_HELD_W-1:0] request_all;
    wire [REQUEST_HELD_W-1:0] request_held =
        (request_all[0 +: REQUEST_HELD_W] & request_all[REQUEST_HELD_W +: REQUEST_HELD_W]) |
        (request_all[0 +: REQUEST_HELD_W] & request_all[2*REQUEST_HELD_W +: REQUEST_HELD_W]) |
        (request_all[REQUEST_HELD_W +: REQUEST_HELD_W] & request_all[2*REQUEST_HELD_W +: REQUEST_HELD_W]);

    assign request_word = {request_held[REQUEST_HELD_W-1 -: 6], 1'b0, request_held[REQUEST_HELD_W-7:0]};
    assign request_push = access_a[A_PUSH_ON];
    assign reply_pop = access_a[A_POP_ON];

    // NEXT STATE, ONE COPY AT A TIME

    wire [2:0] offer_start;             // settings offered to host125

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : state_copy
            wire [KEEP_W-1:0] keep = keep_voted[copy*KEEP_W +: KEEP_W];
            wire [ACCESS_W-1:0] access = access_voted[copy*ACCESS_W +: ACCESS_W];
            wire [PARAM_W-1:0] master = master_voted[copy*PARAM_W +: PARAM_W];
            wire [DECODE_W-1:0] decoded = decode_all[copy*DECODE_W +: DECODE_W];

            wire [2:0] kind = decoded[2:0];
            wire [6:0] chunk = decoded[9:3];
            wire [1:0] control = decoded[11:10];
            wire core_counter = decoded[12];
            wire [1:0] slip = decoded[14:13];
            wire latency_bad = decoded[15];
            wire lane_table = decoded[16];
            wire [1:0] table_op = decoded[18:17];

            wire ready_left = sync_voted[copy*SYNC_W + 5];
            wire ready_right = sync_voted[copy*SYNC_W + 6];
            wire ack = sync_voted[copy*SYNC_W + 7];
            wire alive = sync_voted[copy*SYNC_W + 8];
            wire lost = lost_copy[copy];
            wire usable = alive && !lost;
            wire path_ok = path_voted[3*copy +: 2] == H_RUN;
            wire [15:0] wdata = fields_all[copy*FIELDS_W + 19 +: 16];
            wire [5:0] control_index = fields_all[copy*FIELDS_W +: 6];
            wire [ADDRESS_W-1:0] address_own = address_voted[copy*ADDRESS_W +: ADDRESS_W];
            wire [18:1] offset = fields_all[copy*FIELDS_W +: 18];

            // The tag counts up at the decision, so the word takes the new tag already in that cycle.
            host_if_stage #(.WIDTH(REQUEST_HELD_W)) request_stage (
                .clk(clk),
                .d({keep[K_TAG +: 4] + {3'd0, access[2:0] == A_DECIDE}, table_op == T_WRITE, table_op == T_INJECT,
                    offset[16:11], keep[K_LANE +: 4], offset[10:1],
                    table_op == T_INJECT ? {keep[K_INJECT +: 2], wdata} : {6'd0, wdata[11:0]}}),
                .q(request_all[copy*REQUEST_HELD_W +: REQUEST_HELD_W])
            );

            // Staging words are written a cycle after the decision, while the slave still holds the write data
            // (it changes only in the next write cycle).
            wire write_pending;
            wire [6:0] write_chunk;
            wire start_seen;
            wire [REPLY_W:0] reply_held;       // {double error, reply}
            reg param_write, scrub_corrected, scrub_double;

            host_if_stage #(.WIDTH(1)) start_stage (.clk(clk), .d(fields_all[copy*FIELDS_W + 35]), .q(start_seen));
            host_if_stage #(.WIDTH(8)) write_stage (.clk(clk), .d({param_write, chunk}),
                                                    .q({write_pending, write_chunk}));

            assign write_pending_all[copy] = write_pending;
            assign write_chunk_all[copy*7 +: 7] = write_chunk;

            // The commit copy loads chunk c into the master three cycles after presenting word c to the RAM,
            // each copy from its own registers, with a word that is not chunk c or has a double error marked
            // bad. The decoder before them corrects an upset in the RAM or its output register.
            wire [7:0] copy_first, copy_second;
            wire [CHUNKS-1:0] load_strobe;
            wire load_bad;
            wire [15:0] load_word;

            host_if_stage #(.WIDTH(8)) copy_first_stage (
                .clk(clk),
                .d({keep[K_STEP +: 2] == STEP_COPY && keep[K_INDEX +: 7] < CHUNKS, keep[K_INDEX +: 7]}),
                .q(copy_first)
            );
            host_if_stage #(.WIDTH(8)) copy_second_stage (.clk(clk), .d(copy_first), .q(copy_second));
            host_if_stage #(.WIDTH(CHUNKS + 17)) load_stage (
                .clk(clk),
                .d({copy_second[7] ? {{CHUNKS-1{1'b0}}, 1'b1} << copy_second[6:0] : {CHUNKS{1'b0}},
                    copy_second[7] && (port_double || port_word[22:16] != copy_second[6:0]), port_word[15:0]}),
                .q({load_strobe, load_bad, load_word})
            );

            // A reply is used only in A_ANSWER, the cycle after the one in which it was taken, so each copy
            // registers the decoded reply word every cycle and holds nothing.
            host_if_stage #(.WIDTH(REPLY_W + 1)) reply_stage (
                .clk(clk),
                .d({reply_double || reply_word[30], reply_word}),
                .q(reply_held)
            );

            wire [31:0] counts_now, counts_before;     // {divider restarts, BC0 errors}
            wire bc0_event, divider_event;

            host_if_stage #(.WIDTH(32)) counts_stage (.clk(clk), .d({divider_held, bc0_held}), .q(counts_now));
            host_if_stage #(.WIDTH(32)) counts_before_stage (.clk(clk), .d(counts_now), .q(counts_before));
            host_if_stage #(.WIDTH(2)) event_stage (
                .clk(clk),
                .d({counts_now[31:16] != counts_before[31:16] && counts_now[31:16] != 16'd0,
                    counts_now[15:0] != counts_before[15:0] && counts_now[15:0] != 16'd0}),
                .q({divider_event, bc0_event})
            );

            // Each copy registers the decoded sequencer word before the scrub decision, which SCRUB_DECODE
            // waits for.
            wire [8:0] scrub_seen;          // {single, double, chunk}

            host_if_stage #(.WIDTH(9)) scrub_stage (
                .clk(clk),
                .d({port_single, port_double, port_word[22:16]}),
                .q(scrub_seen)
            );

            // The verdict on an access is registered a cycle before A_DECIDE uses it. Its inputs from the
            // mode, the arm and core flags and the commit sequence are then one cycle old, which no access
            // can tell apart because these change only between bus cycles or asynchronously to them.
            wire verdict_error, verdict_busy, verdict_commit, verdict_clear;
            reg next_error;

            always @* begin
                case (kind)
                    K_READ:
                        next_error = core_counter && !usable;
                    K_PARAM:
                        next_error = keep[K_RUN] || latency_bad || (slip == 2'd1 && !ready_left) ||
                                     (slip == 2'd2 && !ready_right);
                    K_CONTROL, K_COMMAND:
                        next_error = 1'b0;
                    K_TABLE:
                        next_error = (table_op == T_WRITE && keep[K_RUN]) || !usable ||
                                     (lane_table && (table_op == T_READ || table_op == T_RAW) &&
                                      keep[K_LANE +: 4] > 4'd11);
                    default:
                        next_error = 1'b1;
                endcase
            end

            host_if_stage #(.WIDTH(4)) verdict_stage (
                .clk(clk),
                .d({kind == K_CONTROL && !control_index[5] && control == 2'd3,
                    kind == K_COMMAND && !wdata[0] && wdata[1] && !keep[K_RUN],
                    keep[K_STEP +: 2] != STEP_IDLE || keep[K_QUIET +: 3] != 3'd0, next_error}),
                .q({verdict_clear, verdict_commit, verdict_busy, verdict_error})
            );

            reg run, stable, request, fault, clock_lost_prev, scrub, init;
            reg [3:0] tag, number;
            reg [1:0] step, inject_high, raw_high;
            reg [2:0] scrub_step;
            reg [6:0] index, pointer;
            reg [2:0] quiet;
            reg [4:0] count;
            reg [11:0] commit_crossing;
            reg [3:0] lane, status;
            reg [15:0] losses;
            reg [2:0] state;
            reg done, error;
            reg [15:0] rdata;
            reg [4:0] pulses;
            reg [2:0] clear_hold;
            reg push_on, pop_on;
            reg [3:0] aux_pulses;
            reg aux_on;
            reg [6:0] aux_wait;
            reg address_write, committed;

            always @* begin
                {number, tag, init, quiet, scrub_step, pointer, index, losses, clock_lost_prev, inject_high, scrub, lane,
                 commit_crossing, fault, count, step, request, stable, run} = keep;
                committed = 1'b0;
                {aux_wait, aux_on, aux_pulses, pop_on, push_on, clear_hold, pulses, status, raw_high, rdata, error,
                 done, state} = access;
                address_write = 1'b0;
                push_on = 1'b0;
                pop_on = 1'b0;
                done = 1'b0;
                error = 1'b0;
                pulses = 5'd0;
                aux_pulses = 4'd0;
                aux_on = 1'b0;
                param_write = 1'b0;
                clear_hold = clear_hold >> 1;

                // clock losses, cleared in the first cycle of a counter clear
                if (access[A_CLEAR +: 3] == 3'b111)
                    losses = 16'd0;
                else if (lost && !clock_lost_prev && losses != 16'hFFFF)
                    losses = losses + 16'd1;
                clock_lost_prev = lost;

                // commit handshake with the core
                if (request && ack) begin
                    request = 1'b0;
                    commit_crossing = core_commit_crossing;
                end

                // run command sequence
                case (step)
                    STEP_DROP:
                        if (count != 5'd0)
                            count = count - 5'd1;
                        else begin
                            index = 7'd0;
                            fault = 1'b0;
                            step = STEP_COPY;
                        end
                    STEP_COPY: begin
                        if (load_bad)
                            fault = 1'b1;
                        if (index != COPY_END)
                            index = index + 7'd1;
                        else if (fault)
                            step = STEP_IDLE;
                        else begin
                            run = 1'b1;
                            number = number + 4'd1;
                            committed = 1'b1;
                            count = SETTLE_CYCLES;
                            step = STEP_SETTLE;
                        end
                    end
                    STEP_SETTLE:
                        if (count != 5'd0)
                            count = count - 5'd1;
                        else if (!ack) begin
                            stable = 1'b1;
                            request = 1'b1;
                            step = STEP_IDLE;
                        end
                    default: ;
                endcase

                // scrubbing, one word at a time, stopped by a host write or a commit and then restarted on the
                // same word, so a write-back never follows a newer host write

                // A write-back waits while the slave is in a bus cycle, because it can spoil a port A read of
                // the same word, and an access is decided on a read made after the slave left IDLE. No access
                // then waits for the scrubber, whose steps are longer when a word is corrected.
                scrub_corrected = 1'b0;
                scrub_double = 1'b0;
                if (quiet != 3'd0)
                    quiet = quiet - 3'd1;
                if (init) begin
                    if (pointer == 7'd127 && !clock_reset[copy])
                        init = 1'b0;
                    pointer = pointer + 7'd1;
                    scrub_step = SCRUB_ISSUE;
                end else if (write_pending || keep[K_STEP +: 2] != STEP_IDLE) begin
                    if (write_pending)
                        quiet = 3'd7;
                    scrub_step = SCRUB_ISSUE;
                end else
                    case (scrub_step)
                        SCRUB_ISSUE:
                            scrub_step = SCRUB_WAIT;
                        SCRUB_WAIT:
                            scrub_step = SCRUB_DECODE;
                        SCRUB_DECODE:
                            scrub_step = SCRUB_CHECK;
                        SCRUB_CHECK:
                            if (scrub_seen[6:0] == pointer && scrub_seen[8] && !scrub_seen[7]) begin
                                scrub_corrected = 1'b1;
                                scrub_step = SCRUB_WRITE;
                            end else begin
                                scrub_double = scrub_seen[7] || scrub_seen[6:0] != pointer;
                                pointer = pointer + 7'd1;
                                scrub_step = SCRUB_ISSUE;
                            end
                        default:
                            if (cycle_idle[copy]) begin
                                pointer = pointer + 7'd1;
                                scrub_step = SCRUB_ISSUE;
                            end
                    endcase

                // access
                case (state)
                    A_IDLE:
                        if (start_seen)
                            state = A_DECIDE;

                    A_DECIDE:
                        if (!verdict_busy) begin
                            state = A_IDLE;
                            done = 1'b1;
                            error = verdict_error;
                            case (kind)
                                K_READ: begin
                                    rdata = read_value;
                                    error = verdict_error || read_bad;
                                end
                                K_PARAM:
                                    param_write = !verdict_error;
                                K_CONTROL:
                                    if (control_index[5])
                                        address_write = 1'b1;
                                    else
                                        case (control)
                                            2'd0: lane = wdata[3:0];
                                            2'd1: scrub = wdata[0];
                                            2'd2: inject_high = wdata[1:0];
                                            default: ;
                                        endcase
                                K_COMMAND: begin
                                    pulses = wdata[6:2];
                                    aux_pulses = wdata[10:7];
                                    if (wdata[6])
                                        clear_hold = 3'b111;
                                    if (wdata[0])
                                        run = 1'b0;
                                    else if (verdict_commit) begin
                                        stable = 1'b0;
                                        count = DROP_CYCLES;
                                        step = STEP_DROP;
                                        done = 1'b0;
                                        state = A_COMMIT;
                                    end
                                end
                                K_TABLE:
                                    if (!verdict_error) begin
                                        tag = tag + 4'd1;
                                        done = 1'b0;
                                        state = A_PATH;
                                    end
                                K_AUX: begin
                                    done = 1'b0;
                                    aux_on = 1'b1;
                                    aux_wait = 7'd0;
                                    state = A_AUX;
                                end
                                default: ;
                            endcase
                        end

                    // An answer that comes after the time-out finds the state idle and is dropped.
                    A_AUX:
                        if (aux_done) begin
                            done = 1'b1;
                            error = aux_error;
                            rdata = aux_read_data;
                            state = A_IDLE;
                        end else if (aux_wait == AUX_TIMEOUT) begin
                            done = 1'b1;
                            error = 1'b1;
                            state = A_IDLE;
                        end else
                            aux_wait = aux_wait + 7'd1;

                    // The end of the sequence is taken from the registered step and fault, a cycle after
                    // the step returns to idle, to keep the copy sequence off the access register's path.
                    A_COMMIT:
                        if (keep[K_STEP +: 2] == STEP_IDLE) begin
                            done = 1'b1;
                            error = keep[K_FAULT];
                            state = A_IDLE;
                        end

                    // The path is released shortly after a host reset, so a table access waits for it
                    // while the core is up and ends with BERR only when the core or its clock is gone.
                    A_PATH:
                        if (!usable) begin
                            done = 1'b1;
                            error = 1'b1;
                            state = A_IDLE;
                        end else if (path_ok) begin
                            push_on = 1'b1;
                            state = A_PUSH;
                        end

                    // The request is offered from a register and stays offered until the FIFO takes it.
                    A_PUSH:
                        if (request_ready) begin
                            pop_on = 1'b1;
                            state = A_REPLY;
                        end else if (!usable || !path_ok) begin
                            done = 1'b1;
                            error = 1'b1;
                            state = A_IDLE;
                        end else
                            push_on = 1'b1;

                    // A reply with another tag answers a request made before a host reset, and is dropped. A
                    // double error hides the tag, so that reply ends the access with BERR.
                    A_REPLY:
                        if (!path_ok || lost) begin
                            done = 1'b1;
                            error = 1'b1;
                            state = A_IDLE;
                        end else if (reply_valid && (reply_double || reply_word[REPLY_W-1 -: 4] == tag))
                            state = A_ANSWER;
                        else
                            pop_on = 1'b1;

                    A_ANSWER: begin
                        done = 1'b1;
                        error = reply_held[REPLY_W];
                        state = A_IDLE;
                        if (table_op == T_RAW) begin
                            rdata = reply_held[27:12];
                            raw_high = reply_held[29:28];
                        end else
                            rdata = {4'd0, reply_held[11:0]};
                    end

                    default:
                        state = A_IDLE;
                endcase

                // status flags, set after a clear so that a condition still present stays visible
                if (access[2:0] == A_DECIDE && !verdict_busy && verdict_clear)
                    status = status & ~wdata[3:0];
                if (parity_fault) status[0] = 1'b1;
                if (lost) status[1] = 1'b1;
                if (bc0_event) status[2] = 1'b1;
                if (divider_event) status[3] = 1'b1;
            end

            assign initializing_copy[copy] = keep[K_INIT];
            assign offer_start[copy] = committed || (address_write && !keep[K_RUN]);
            assign keep_next[copy*KEEP_W +: KEEP_W] = {number, tag, init, quiet, scrub_step, pointer, index, losses,
                clock_lost_prev, inject_high, scrub, lane, commit_crossing, fault, count, step, request, stable, run};
            assign counter_clear_all[copy] = access[A_CLEAR +: 3] == 3'b111;

            // The counters count a cycle after the scrub decision, off its path.
            host_if_stage #(.WIDTH(2)) scrub_count_stage (
                .clk(clk),
                .d({scrub_double, scrub_corrected}),
                .q({scrub_double_all[copy], scrub_corrected_all[copy]})
            );
            assign access_next[copy*ACCESS_W +: ACCESS_W] = {aux_wait, aux_on, aux_pulses, pop_on, push_on, clear_hold,
                                                             pulses, status, raw_high, rdata, error, done, state};


            genvar k;
            for (k = 0; k < CHUNKS; k = k + 1) begin : chunk_copy
                localparam LSB = chunk_lsb(k);
                localparam WIDTH = chunk_width(k);
                assign master_next[copy*PARAM_W + LSB +: WIDTH] =
                    load_strobe[k] ? load_word[WIDTH-1:0] : master[LSB +: WIDTH];
            end

            // Readout address words are written a cycle after the decision, like the staging words, so the
            // decision fans out to eight word strobes of each copy and not to all 128 bits.
            wire [7:0] address_strobe;

            host_if_stage #(.WIDTH(8)) address_stage (
                .clk(clk),
                .d(address_write ? 8'd1 << control_index[2:0] : 8'd0),
                .q(address_strobe)
            );

            for (k = 0; k < 8; k = k + 1) begin : address_word
                assign address_next[copy*ADDRESS_W + 16*k +: 16] = address_strobe[k] ? wdata :
                                                                   address_own[16*k +: 16];
            end
        end
    endgenerate

    // COUNTER CLEAR INTO CORE120

    // The clear command is held for three host cycles, so its level is seen in core120 at least once. The
    // level of each copy is registered before it crosses, together with that copy's scrub enable and table
    // path request.
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : core_request
            wire [1:0] path = path_voted[3*copy +: 2];
            assign core_request_next[3*copy +: 3] = {access_voted[copy*ACCESS_W + A_CLEAR +: 3] != 3'd0,
                                                     keep_voted[copy*KEEP_W + K_SCRUB],
                                                     path == H_HOLD || path == H_RESET};
        end
    endgenerate

    tmr_reg #(
        .WIDTH(3)
    ) core_request_launch (
        .clk(clk),
        .reset(3'b000),
        .next(core_request_next),
        .voted(),
        .copies(core_request_copies)
    );

    wire [2:0] clear_voted, clear_seen;

    tmr_sync #(
        .WIDTH(1),
        .STAGES(2),
        .PER_COPY(1)
    ) clear_sync (
        .clk(core_clk),
        .reset(core_reset),
        .async_in(clear_copies),
        .voted(clear_seen)
    );

    tmr_reg #(
        .WIDTH(1),
        .RESET_VALUE(0)
    ) clear_reg (
        .clk(core_clk),
        .reset(core_reset),
        .next(clear_seen),
        .voted(clear_voted)
    );

    assign core_clear_counters = clear_seen & ~clear_voted;

    // READOUT SETTINGS OFFER

    // A run command that commits a set, and a readout address write in configure mode, offer the settings
    // to host125. The offer is loaded two cycles after the start, once the address word and the commit
    // number are written, and the toggle follows four cycles later, so host125 finds the offer stable for
    // at least 8 of its cycles before it can see the toggle.
    localparam OFFER_W = 132;

    wire [3*4-1:0] offer_state_voted, offer_state_next, offer_state_copies;    // {toggle, count[2:0]} per copy
    wire [3*OFFER_W-1:0] offer_voted, offer_next;

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : offer_copy
            wire [3:0] current = offer_state_voted[4*copy +: 4];
            wire [ADDRESS_W-1:0] address_own = address_voted[copy*ADDRESS_W +: ADDRESS_W];
            wire [3:0] number_own = keep_voted[copy*KEEP_W + K_NUMBER +: 4];

            assign offer_state_next[4*copy +: 4] = offer_start[copy] ? {current[3], 3'd6} :
                                                   current[2:0] == 3'd1 ? {!current[3], 3'd0} :
                                                   current[2:0] != 3'd0 ? current - 4'd1 : current;
            assign offer_next[copy*OFFER_W +: OFFER_W] = current[2:0] != 3'd5 ? offer_voted[copy*OFFER_W +: OFFER_W] :
                {number_own, address_own[127:112], address_own[111:96], address_own[79:64], address_own[95:80],
                 address_own[63:48], address_own[15:0], address_own[31:16], address_own[47:32]};
        end
    endgenerate

    tmr_reg #(
        .WIDTH(4),
        .RESET_VALUE(0)
    ) offer_state_reg (
        .clk(clk),
        .reset(3'b000),
        .next(offer_state_next),
        .voted(offer_state_voted),
        .copies(offer_state_copies)
    );

    tmr_reg #(
        .WIDTH(OFFER_W),
        .RESET_VALUE(0)
    ) offer_reg (
        .clk(clk),
        .reset(3'b000),
        .next(offer_next),
        .voted(offer_voted)
    );

    assign readout_offer = offer_voted[OFFER_W-1:0];
    assign readout_offer_toggle = {offer_state_copies[11], offer_state_copies[7], offer_state_copies[3]};

    // READOUT RESET COMMAND

    // host125 takes the command as a toggle, because a pulse of one host62 cycle is too short to be sure
    // of a synchronizer stage.
    wire [2:0] readout_toggle_voted;

    tmr_reg #(
        .WIDTH(1),
        .RESET_VALUE(0)
    ) readout_toggle_reg (
        .clk(clk),
        .reset(3'b000),
        .next(readout_toggle_voted ^ {access_voted[2*ACCESS_W + A_PULSES + 3], access_voted[ACCESS_W + A_PULSES + 3],
                                      access_voted[A_PULSES + 3]}),
        .voted(readout_toggle_voted),
        .copies(readout_reset_toggle)
    );

    // OUTPUTS

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : answer_copy
            assign access_done[copy] = access_voted[copy*ACCESS_W + A_DONE];
            assign access_error[copy] = access_voted[copy*ACCESS_W + A_ERROR];
            assign access_rdata[copy*16 +: 16] = access_voted[copy*ACCESS_W + A_RDATA +: 16];
        end
    endgenerate
    assign {right_reset_command, left_reset_command, core_reset_command} = access_a[A_PULSES +: 3];
    assign clear_counters = clear_copies;

    assign aux_request = access_a[A_AUX_ON];
    assign aux_command = access_a[A_AUX_COMMAND +: 4];
    assign aux_address = fields_voted[17:0];
    assign aux_write = fields_voted[18];
    assign aux_write_data = fields_voted[34:19];

    // The source MAC address is fixed above its low word, and both IP addresses share their high word.
    assign readout_mac_destination = {address_voted[15:0], address_voted[31:16], address_voted[47:32]};
    assign readout_mac_source = {32'h0250_5054, address_voted[63:48]};
    assign readout_ip_destination = {address_voted[79:64], address_voted[95:80]};
    assign readout_ip_source = {address_voted[79:64], address_voted[111:96]};
    assign readout_port = address_voted[127:112];

    assign master_params = master_voted[PARAM_W-1:0];
    assign master_commit_number = keep_a[K_NUMBER +: 4];
    assign master_left_bit_slip = master_params[chunk_lsb(LEFT_SLIP_FIRST) +: 26];
    assign master_right_bit_slip = master_params[chunk_lsb(RIGHT_SLIP_FIRST) +: 26];
    assign master_stable = keep_a[K_STABLE];
    assign capture_request = keep_a[K_REQUEST];
    assign host_run = run_a;

endmodule

// Counter snapshot from another clock domain by a four-phase request and acknowledge.
module host_if_snapshot #(
    parameter WORDS = 1
) (
    input clk,                          // host62
    input [2:0] reset,
    input source_clk,
    input [2:0] source_reset,
    input [16*WORDS-1:0] source_data,
    output reg [22*WORDS-1:0] data      // SECDED codeword of each 16-bit word
);

    wire [2:0] request_voted, ack_voted, request_seen, ack_seen;
    wire [2:0] request_copies, ack_copies;     // straight from the flops, one chain each

    // HOST SIDE

    tmr_sync #(
        .WIDTH(1),
        .STAGES(2),
        .PER_COPY(1)
    ) ack_sync (
        .clk(clk),
        .reset(reset),
        .async_in(ack_copies),
        .voted(ack_seen)
    );

    tmr_reg #(
        .WIDTH(1),
        .RESET_VALUE(0)
    ) request_reg (
        .clk(clk),
        .reset(reset),
        .next(~ack_seen),
        .voted(request_voted),
        .copies(request_copies)
    );

    // SOURCE SIDE

    tmr_sync #(
        .WIDTH(1),
        .STAGES(2),
        .PER_COPY(1)
    ) request_sync (
        .clk(source_clk),
        .reset(source_reset),
        .async_in(request_copies),
        .voted(request_seen)
    );

    tmr_reg #(
        .WIDTH(1),
        .RESET_VALUE(0)
    ) ack_reg (
        .clk(source_clk),
        .reset(source_reset),
        .next(request_seen),
        .voted(ack_voted),
        .copies(ack_copies)
    );

    wire [22*WORDS-1:0] source_code;

    genvar word;
    generate
        for (word = 0; word < WORDS; word = word + 1) begin : encode
            secded_enc #(.DATA_W(16)) encoder (.data(source_data[16*word +: 16]), .code(source_code[22*word +: 22]));
        end
    endgenerate

    // Not reset, so a source reset never changes a value the host may be copying.
    reg [22*WORDS-1:0] hold = {22*WORDS{1'b0}};

    always @(posedge source_clk)
        if (request_seen[0] && !ack_voted[0])
            hold <= source_code;

    // HOST COPY
    // The snapshot is kept as codewords and decoded where it is read, so an upset in either register is
    // corrected instead of being triplicated.
    wire update = request_voted[0] && ack_seen[0];

    initial data = {22*WORDS{1'b0}};

    always @(posedge clk)
        if (update)
            data <= hold;

endmodule

// Staging words in one block RAM, a read port for the host and a read and write port for the sequencer.
module host_if_staging_ram #(
    parameter WIDTH = 29
) (
    input clk,
    input [6:0] read_address,
    output reg [WIDTH-1:0] read_code,
    input [6:0] port_address,
    input port_write,
    input [WIDTH-1:0] port_wcode,
    output reg [WIDTH-1:0] port_code
);

    (* ram_style = "block", no_rw_check *) reg [WIDTH-1:0] memory [0:127];

    integer i;
    initial begin
        for (i = 0; i < 128; i = i + 1)
            memory[i] = {WIDTH{1'b0}};
        read_code = {WIDTH{1'b0}};
        port_code = {WIDTH{1'b0}};
    end

    always @(posedge clk)
        read_code <= memory[read_address];

    always @(posedge clk) begin
        if (port_write)
            memory[port_address] <= port_wcode;
        port_code <= memory[port_address];
    end

endmodule

// Register of one copy in a cell of its own, so that synthesis cannot merge it with the other copies.
(* keep_hierarchy *)
module host_if_stage #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] INIT = 0
) (
    input clk,
    input [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    (* keep, tmr_hand = "stage" *) reg [WIDTH-1:0] state = INIT;

    always @(posedge clk)
        state <= d;

    assign q = state;

endmodule
