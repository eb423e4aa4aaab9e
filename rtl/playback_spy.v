// Playback of host-loaded frames in place of the received ones, and spy capture of every crossing.
module playback_spy (
    // HOST62
    input          host_clk,
    input  [2:0]   host_reset,
    input          clock_lost,
    input  [2:0]   counter_clear,       // one per copy
    input          aux_request,
    input  [18:1]  aux_address,
    input          aux_write,
    input  [15:0]  aux_write_data,
    output         aux_done,
    output         aux_error,
    output [15:0]  aux_read_data,
    input  [3:0]   aux_command,         // playback arm, playback stop, spy arm, spy stop

    // CORE120
    input          clk,
    input  [2:0]   reset,
    input  [11:0]  orbit_length,
    input  [11:0]  crossing,            // held from cycle 5
    input          synced,
    input  [155:0] left_frame,          // checked frame, held from cycle 9
    input  [155:0] right_frame,
    input          left_good,           // held from cycle 11
    input          right_good,
    input  [87:0]  vertex_frames,       // {B, A}, held from cycle 4
    input          vertex_good,
    input          vertex_accept,
    input  [119:0] output_frame,        // held from cycle 45 of the crossing 16 before

    output         vertex_play_valid,   // held from cycle 3
    output [89:0]  vertex_play,         // {parity B, B, parity A, A}
    output         left_play_valid,     // held from cycle 6
    output [155:0] left_play,
    output         right_play_valid,
    output [155:0] right_play
);

    localparam PLAYBACK_RAMS = 12;
    localparam SPY_RAMS = 8;

    // HOST SIDE

    wire [17:0]  toggles;               // {c, b, a} of spy and playback {arm and stop, stop, arm}
    wire [107:0] settings;              // {c, b, a} of {post, spy control, length, start, control}
    wire [29:0]  snapshot;
    wire [8:0]   playback_host_address;
    wire [9:0]   spy_host_address;
    wire [PLAYBACK_RAMS-1:0] playback_host_write, playback_host_clear;
    wire [SPY_RAMS-1:0]      spy_host_clear;
    wire [17:0]  playback_host_code;
    wire [PLAYBACK_RAMS*18-1:0] playback_host_read;
    wire [SPY_RAMS*18-1:0]      spy_host_read;

    playback_spy_host host (
        .clk(host_clk),
        .reset(host_reset),
        .clock_lost(clock_lost),
        .counter_clear(counter_clear),
        .aux_request(aux_request),
        .aux_address(aux_address),
        .aux_write(aux_write),
        .aux_write_data(aux_write_data),
        .aux_done(aux_done),
        .aux_error(aux_error),
        .aux_read_data(aux_read_data),
        .aux_command(aux_command),
        .toggles(toggles),
        .settings(settings),
        .snapshot(snapshot),
        .playback_address(playback_host_address),
        .playback_write(playback_host_write),
        .playback_code(playback_host_code),
        .playback_clear(playback_host_clear),
        .playback_read(playback_host_read),
        .spy_address(spy_host_address),
        .spy_clear(spy_host_clear),
        .spy_read(spy_host_read)
    );

    // CORE PHASE AND STATUS SNAPSHOT

    // A twelve-cycle sequence gives the crossing phase and marks every fourth crossing for the snapshot.
    wire [11:0] sequence_voted;
    wire [5:0]  phase;                  // {c, b, a}

    // Both as tables, which map to one LUT per bit, because the adder and the remainder map to carry chains
    function [3:0] sequence_step(input [3:0] value);
        case (value)
            4'd0: sequence_step = 4'd1;
            4'd1: sequence_step = 4'd2;
            4'd2: sequence_step = 4'd3;
            4'd3: sequence_step = 4'd4;
            4'd4: sequence_step = 4'd5;
            4'd5: sequence_step = 4'd6;
            4'd6: sequence_step = 4'd7;
            4'd7: sequence_step = 4'd8;
            4'd8: sequence_step = 4'd9;
            4'd9: sequence_step = 4'd10;
            4'd10: sequence_step = 4'd11;
            default: sequence_step = 4'd0;
        endcase
    endfunction

    function [1:0] phase_of(input [3:0] value);
        case (value)
            4'd0, 4'd3, 4'd6, 4'd9: phase_of = 2'd0;
            4'd1, 4'd4, 4'd7, 4'd10: phase_of = 2'd1;
            default: phase_of = 2'd2;
        endcase
    endfunction

    tmr_reg #(.WIDTH(4), .RESET_VALUE(4'd0)) sequence_state (
        .clk(clk),
        .reset(reset),
        .next({sequence_step(sequence_voted[11:8]), sequence_step(sequence_voted[7:4]),
               sequence_step(sequence_voted[3:0])}),
        .voted(sequence_voted)
    );

    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : phase_copy
            assign phase[2*copy +: 2] = phase_of(sequence_voted[4*copy +: 4]);
        end
    endgenerate

    wire [16:0] playback_status;        // {played, run, armed, seen}
    wire [11:0] spy_status;             // {oldest, mode, seen}

    // The snapshot is loaded at phase 1 of every fourth crossing, after the last spy write of a capture.
    // It stays stable for twelve cycles (99.8 ns), because the host port takes it behind the two stages
    // of the flag, up to four host62 edges (64 ns) after the flag moved.
    reg [28:0] snapshot_word = 29'd0;
    reg        snapshot_flag = 1'b0;

    always @(posedge clk)
        if (sequence_voted[3:0] == 4'd1) begin
            snapshot_word <= {spy_status[11:3], playback_status[16:3], spy_status[2:0], playback_status[2:0]};
            snapshot_flag <= !snapshot_flag;
        end

    assign snapshot = {snapshot_flag, snapshot_word};

    // PLAYBACK

    wire [8:0] playback_core_address;
    wire [PLAYBACK_RAMS*18-1:0] playback_core_read;
    wire active;                        // playback runs in the crossing, held from cycle 3

    playback_core playback (
        .clk(clk),
        .reset(reset),
        .phase(phase),
        .orbit_length(orbit_length),
        .crossing(crossing),
        .toggles({toggles[14:12], toggles[8:6], toggles[2:0]}),
        .settings({settings[72 +: 27], settings[36 +: 27], settings[0 +: 27]}),
        .ram_address(playback_core_address),
        .ram_read(playback_core_read),
        .active(active),
        .status(playback_status),
        .vertex_play_valid(vertex_play_valid),
        .vertex_play(vertex_play),
        .left_play_valid(left_play_valid),
        .left_play(left_play),
        .right_play_valid(right_play_valid),
        .right_play(right_play)
    );

    genvar r;
    generate
        for (r = 0; r < PLAYBACK_RAMS; r = r + 1) begin : playback_memory
            playback_ram ram (
                .host_clk(host_clk),
                .host_address(playback_host_address),
                .host_write(playback_host_write[r]),
                .host_code(playback_host_code),
                .host_clear(playback_host_clear[r]),
                .host_read(playback_host_read[18*r +: 18]),
                .clk(clk),
                .core_address(playback_core_address),
                .core_read(playback_core_read[18*r +: 18])
            );
        end
    endgenerate

    // SPY

    wire       spy_write;
    wire [8:0] spy_write_address;
    wire [SPY_RAMS*36-1:0] spy_write_code;

    spy_core spy (
        .clk(clk),
        .reset(reset),
        .phase(phase),
        .toggles({toggles[17:15], toggles[11:9], toggles[5:3]}),
        .settings({settings[99 +: 9], settings[63 +: 9], settings[27 +: 9]}),
        .crossing(crossing),
        .synced(synced),
        .left_frame(left_frame),
        .right_frame(right_frame),
        .left_good(left_good),
        .right_good(right_good),
        .vertex_frames(vertex_frames),
        .vertex_good(vertex_good),
        .vertex_accept(vertex_accept),
        .output_frame(output_frame),
        .active(active),
        .ram_write(spy_write),
        .ram_address(spy_write_address),
        .ram_code(spy_write_code),
        .status(spy_status)
    );

    generate
        for (r = 0; r < SPY_RAMS; r = r + 1) begin : spy_memory
            spy_ram ram (
                .clk(clk),
                .write(spy_write),
                .write_address(spy_write_address),
                .write_code(spy_write_code[36*r +: 36]),
                .host_clk(host_clk),
                .read_address(spy_host_address),
                .read_clear(spy_host_clear[r]),
                .read_code(spy_host_read[18*r +: 18])
            );
        end
    endgenerate

endmodule

// Host registers, commands, memory windows and status, in host62.
module playback_spy_host (
    input                clk,
    input  [2:0]         reset,
    input                clock_lost,
    input  [2:0]         counter_clear,
    input                aux_request,
    input  [18:1]        aux_address,
    input                aux_write,
    input  [15:0]        aux_write_data,
    output               aux_done,
    output               aux_error,
    output reg [15:0]    aux_read_data = 16'd0,
    input  [3:0]         aux_command,

    output [17:0]        toggles,       // {c, b, a}, each copy from its own flip-flop
    output [107:0]       settings,      // {c, b, a}
    input  [29:0]        snapshot,      // {flag, core status}, core120

    output [8:0]         playback_address,
    output [11:0]        playback_write,
    output [17:0]        playback_code,
    output reg [11:0]    playback_clear = 12'hFFF,
    input  [12*18-1:0]   playback_read,
    output [9:0]         spy_address,
    output reg [7:0]     spy_clear = 8'hFF,
    input  [8*18-1:0]    spy_read
);

    // HOST PORT STAGE
    // The request fields come from the host interface across the device, so they pass a local triplicated
    // register first and every access starts a cycle later.
    wire [3*40-1:0] port_voted;

    tmr_reg #(.WIDTH(40), .RESET_VALUE(40'd0)) port_stage (
        .clk(clk),
        .reset(reset),
        .next({3{aux_command, aux_request, aux_write_data, aux_write, aux_address}}),
        .voted(port_voted)
    );

    wire [18:1] address = port_voted[17:0];
    wire        write = port_voted[18];
    wire [15:0] write_data = port_voted[34:19];
    wire        request = port_voted[35];
    wire [3:0]  command = port_voted[39:36];

    // DECODE
    wire [18:0] offset = {address, 1'b0};
    wire        in_registers = offset[18:7] == 12'd0 && offset[6:5] == 2'b11;
    wire [3:0]  index = offset[4:1];
    wire        in_playback = offset[18:14] == 5'b00010;
    wire        in_spy = offset[18:14] == 5'b00100;
    wire [6:0]  entry = offset[13:7];
    wire [5:0]  word = offset[6:1];

    // Playback word to {stored, memory, slot}. Slot 0 is read first by the core, so it holds the vertex
    // words, which are needed earliest.
    function [6:0] playback_place(input [5:0] w);
        reg [5:0] memory;
        begin
            memory = (w < 6'd12) ? w : (w < 6'd22) ? w - 6'd12 : (w < 6'd26) ? w - 6'd14 : w - 6'd26;
            playback_place = {w < 6'd34, memory[3:0], (w < 6'd12) ? 2'd1 : (w < 6'd22) ? 2'd2 : 2'd0};
        end
    endfunction

    wire [6:0] place = playback_place(word);
    wire       playback_stored = place[6];
    wire [3:0] playback_memory = place[5:2];
    wire       spy_stored = word < 6'd46;

    // Spy word w is half w mod 2 of the 36-bit word in memory (w / 2) mod 8, slot w / 16.
    assign playback_address = {entry, place[1:0]};
    assign spy_address = {entry, word[5:4], word[0]};

    // SNAPSHOT OF THE CORE STATUS
    wire [2:0] flag_voted;
    reg        flag_seen = 1'b0;
    reg [28:0] core_status = 29'd0;

    tmr_sync #(.WIDTH(1), .STAGES(2)) flag_sync (
        .clk(clk),
        .reset(3'b000),
        .async_in(snapshot[29]),
        .voted(flag_voted)
    );

    always @(posedge clk) begin
        flag_seen <= flag_voted[0];
        if (flag_voted[0] != flag_seen)
            core_status <= snapshot[28:0];
    end

    wire [2:0]  playback_seen = core_status[2:0];
    wire [2:0]  spy_seen = core_status[5:3];
    wire        armed = core_status[6];
    wire        playing = core_status[7];
    wire [11:0] played = core_status[19:8];
    wire [1:0]  spy_mode = core_status[21:20];
    wire [6:0]  oldest = core_status[28:22];

    localparam [1:0] CAPTURING = 2'd1;
    localparam [1:0] TRIGGERED = 2'd2;
    localparam [1:0] STOPPED = 2'd3;

    wire [17:0] toggles_voted, toggles_next, toggles_copies;

    // A command on its way to the core is shown as taken: an arm as armed, a stop as not armed or capturing.
    wire [2:0] playback_moved = playback_seen ^ toggles_voted[2:0];
    wire [2:0] spy_moved = spy_seen ^ toggles_voted[5:3];

    wire playback_arm_pending = (playback_moved[0] || playback_moved[2]) && !clock_lost;
    wire playback_stop_pending = (playback_moved[1] || playback_moved[2]) && !clock_lost;
    wire spy_arm_pending = (spy_moved[0] || spy_moved[2]) && !clock_lost;
    wire spy_stop_pending = (spy_moved[1] || spy_moved[2]) && !clock_lost;

    wire playback_pending = playback_arm_pending || playback_stop_pending;
    wire spy_pending = spy_arm_pending || spy_stop_pending;
    wire core_armed = !playback_stop_pending && (playback_arm_pending || armed && !clock_lost);
    wire core_playing = !playback_pending && playing && !clock_lost;
    wire spy_capturing = !spy_stop_pending && (spy_arm_pending || spy_mode == CAPTURING && !clock_lost);
    wire spy_triggered = !spy_pending && spy_mode == TRIGGERED && !clock_lost;
    wire spy_stopped = !spy_pending && spy_mode == STOPPED;

    // Each side stays busy from its command until the core shows that it has taken it. The flags are a cycle
    // late, which no access can see, because a command and the next access are bus cycles apart.
    reg playback_busy = 1'b0;
    reg spy_busy = 1'b0;

    always @(posedge clk) begin
        playback_busy <= playback_pending || core_armed || core_playing;
        spy_busy <= spy_pending || spy_capturing || spy_triggered;
    end

    // REGISTERS AND COMMAND TOGGLES
    wire [3*36-1:0] settings_voted, settings_next;
    wire [8:0]      access_voted, access_next;  // cycle of the access, per copy
    wire [2:0]      verdict;
    wire [2:0]      verdict_voted;
    wire [2:0]      waiting;
    wire [14:0]     wait_voted, wait_next;      // cycles waited, per copy

    // A read of PLAYBACK_STATUS waits in cycle 2 while a playback command is on its way to the core, so
    // that the played count it returns is the one after the command. Only a core reset can hold a command
    // for the whole wait, and the status then shows it as taken.
    localparam [4:0] WAIT_LIMIT = 5'd31;

    wire status_read = in_registers && index == 4'd3 && !write;

    localparam [35:0] SETTINGS_RESET = {7'd0, 2'd0, 12'd1, 12'd0, 3'd0};

    wire [2:0]  control = settings_voted[2:0];
    wire [11:0] start = settings_voted[14:3];
    wire [11:0] length = settings_voted[26:15];
    wire [1:0]  spy_control = settings_voted[28:27];
    wire [6:0]  post = settings_voted[35:29];

    function bad_access(input registers, input [3:0] number, input playback, input spy, input write,
                        input [15:0] data, input playback_is_busy, input spy_is_busy);
        begin
            bad_access = 1'b1;
            if (registers)
                case (number)
                    4'd0, 4'd1, 4'd4:
                        bad_access = 1'b0;
                    4'd2:
                        bad_access = write && (data == 16'd0 || data[15:12] != 4'd0);
                    4'd5:
                        bad_access = write && data[15:7] != 9'd0;
                    4'd3, 4'd6, 4'd7:
                        bad_access = write;
                    default:
                        bad_access = 1'b1;
                endcase
            else if (playback)
                bad_access = write && playback_is_busy;
            else if (spy)
                bad_access = write || spy_is_busy;
        end
    endfunction

    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : state_copy
            wire [35:0] own = settings_voted[36*copy +: 36];
            wire [2:0]  access = access_voted[3*copy +: 3];
            wire        decide = access == 3'd1;
            wire        take = decide && !verdict[copy] && write && in_registers;

            assign verdict[copy] = verdict_voted[copy];

            assign settings_next[36*copy +: 36] = {
                take && index == 4'd5 ? write_data[6:0] : own[35:29],
                take && index == 4'd4 ? write_data[1:0] : own[28:27],
                take && index == 4'd2 ? write_data[11:0] : own[26:15],
                take && index == 4'd1 ? write_data[11:0] : own[14:3],
                take && index == 4'd0 ? write_data[2:0] : own[2:0]};

            // Each side moves one toggle per write, the third one for an arm and a stop together, so a
            // command crosses to the core as a single bit.
            assign toggles_next[6*copy +: 6] = toggles_voted[6*copy +: 6] ^
                {command[3] && command[2], command[3] && !command[2], command[2] && !command[3],
                 command[1] && command[0], command[1] && !command[0], command[0] && !command[1]};

            // Every access takes five cycles, in which the free-running read stages settle, and a status
            // read can wait in cycle 2.
            wire [4:0] waited = wait_voted[5*copy +: 5];
            wire       hold = access == 3'd2 && waiting[copy] && waited != WAIT_LIMIT;

            assign wait_next[5*copy +: 5] = hold ? waited + 5'd1 : 5'd0;
            assign access_next[3*copy +: 3] = (access == 3'd0) ? {2'd0, request} :
                                              (access == 3'd4) ? 3'd0 : hold ? access : access + 3'd1;
        end
    endgenerate

    // Error flag and done pulse, one per copy, kept apart from the count so that each field votes alone
    wire [5:0] flags_voted, flags_next;     // {done, error} per copy

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : flag_copy
            wire [2:0] access = access_voted[3*copy +: 3];
            wire       error = flags_voted[2*copy];
            assign flags_next[2*copy +: 2] = {access == 3'd4, access == 3'd1 ? verdict[copy] : error};
        end
    endgenerate

    tmr_reg #(.WIDTH(36), .RESET_VALUE(SETTINGS_RESET)) settings_state (
        .clk(clk),
        .reset(3'b000),
        .next(settings_next),
        .voted(settings_voted)
    );

    // The verdict is formed in the cycle of the request, whose fields stay held, because the decode of the
    // fields and the busy flags is too deep for the cycle that takes the access. Its copies see the same
    // inputs, so they are kept copies of a triplicated register, which synthesis cannot merge.
    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b0)) verdict_state (
        .clk(clk),
        .reset(3'b000),
        .next({3{bad_access(in_registers, index, in_playback, in_spy, write, write_data, playback_busy,
                            spy_busy)}}),
        .voted(verdict_voted)
    );

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b0)) waiting_state (
        .clk(clk),
        .reset(3'b000),
        .next({3{status_read && playback_pending}}),
        .voted(waiting)
    );

    tmr_reg #(.WIDTH(5), .RESET_VALUE(5'd0)) wait_state (
        .clk(clk),
        .reset(reset),
        .next(wait_next),
        .voted(wait_voted)
    );

    tmr_reg #(.WIDTH(6), .RESET_VALUE(6'd0)) toggle_state (
        .clk(clk),
        .reset(3'b000),
        .next(toggles_next),
        .voted(toggles_voted),
        .copies(toggles_copies)
    );

    tmr_reg #(.WIDTH(3), .RESET_VALUE(3'd0)) access_state (
        .clk(clk),
        .reset(reset),
        .next(access_next),
        .voted(access_voted)
    );

    tmr_reg #(.WIDTH(2), .RESET_VALUE(2'd0)) flag_state (
        .clk(clk),
        .reset(reset),
        .next(flags_next),
        .voted(flags_voted)
    );

    assign toggles = toggles_copies;
    assign settings = settings_voted;

    wire [2:0] access_a = access_voted[2:0];

    assign aux_done = flags_voted[1];
    assign aux_error = flags_voted[1] && flags_voted[0];

    // MEMORY WRITE
    wire [17:0] write_code;

    secded_enc #(.DATA_W(12), .LUT_TREE(1)) encoder (.data(write_data[11:0]), .code(write_code));

    assign playback_code = write_code;

    // The word is written at the end of cycle 2 of the access. The enables are registered to keep the
    // decision off the routes to the memories, and triplicated, because a stray enable would overwrite a word.
    wire [35:0] write_voted, write_next;

    genvar m;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : write_copy
            for (m = 0; m < 12; m = m + 1) begin : write_memory
                assign write_next[12*copy + m] = access_voted[3*copy +: 3] == 3'd1 && !verdict[copy] && write &&
                                                 in_playback && playback_stored && playback_memory == m;
            end
        end
    endgenerate

    tmr_reg #(.WIDTH(12), .RESET_VALUE(12'd0)) write_state (
        .clk(clk),
        .reset(reset),
        .next(write_next),
        .voted(write_voted)
    );

    assign playback_write = write_voted[11:0];

    // READ STAGES
    // Every memory but the addressed one holds its output register at zero, so the read select is an OR.
    // The clears follow the address one cycle later and are settled before the memory read that counts,
    // which leaves the word in the output registers after the third edge of the access.
    reg [17:0] selected = 18'd0;
    reg        word_stored = 1'b0;
    reg [15:0] register_value, register_read;

    wire [11:0] decoded;
    wire        single, double;
    wire [47:0] corrected_voted;

    function [17:0] merge(input [20*18-1:0] codes);
        integer k;
        begin
            merge = 18'd0;
            for (k = 0; k < 20; k = k + 1)
                merge = merge | codes[18*k +: 18];
        end
    endfunction

    generate
        for (m = 0; m < 12; m = m + 1) begin : playback_select
            always @(posedge clk)
                playback_clear[m] <= !(in_playback && playback_stored && playback_memory == m);
        end
        for (m = 0; m < 8; m = m + 1) begin : spy_select
            always @(posedge clk)
                spy_clear[m] <= !(in_spy && spy_stored && word[3:1] == m);
        end
    endgenerate

    always @(posedge clk) begin
        selected <= merge({spy_read, playback_read});
        word_stored <= in_spy ? spy_stored : playback_stored;
    end

    secded_dec #(.DATA_W(12)) decoder (.code(selected), .data(decoded), .single(single), .double(double));

    always @(posedge clk) begin
        case (index)
            4'd0: register_value <= {13'd0, control};
            4'd1: register_value <= {4'd0, start};
            4'd2: register_value <= {4'd0, length};
            4'd3: register_value <= {played, 2'd0, core_playing, core_armed};
            4'd4: register_value <= {14'd0, spy_control};
            4'd5: register_value <= {9'd0, post};
            4'd6: register_value <= {1'b0, spy_stopped ? oldest : 7'd0, 5'd0, spy_stopped, spy_triggered,
                                     spy_capturing};
            4'd7: register_value <= corrected_voted[15:0];
            default: register_value <= 16'd0;
        endcase
        register_read <= register_value;
    end

    always @(posedge clk)
        if (access_a == 3'd4)
            aux_read_data <= in_registers ? register_read : word_stored ? {4'd0, decoded} : 16'd0;

    // The enable of the three counter copies sits in kept copies, because identical flip-flops would be
    // merged into one that reaches every counter copy.
    wire       corrected_found = access_a == 3'd4 && !write && !in_registers && word_stored && single &&
                                 !flags_voted[0];
    wire [2:0] corrected_now;

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b0)) corrected_stage (
        .clk(clk),
        .reset(3'b000),
        .next({3{corrected_found}}),
        .voted(corrected_now)
    );

    // CORRECTIONS
    tmr_counter #(.WIDTH(16), .SATURATE(1)) corrected_count (
        .clk(clk),
        .reset(reset),
        .clear(counter_clear),
        .enable(corrected_now),
        .voted(corrected_voted)
    );

endmodule

// Playback run control and the core reads of the playback memories.
module playback_core (
    input                clk,
    input  [2:0]         reset,
    input  [5:0]         phase,             // {c, b, a}
    input  [11:0]        orbit_length,
    input  [11:0]        crossing,          // held from cycle 5
    input  [8:0]         toggles,           // host62, {c, b, a} of {arm and stop, stop, arm}
    input  [80:0]        settings,          // host62, {c, b, a} of {length, start, control}

    output reg [8:0]     ram_address = 9'd0,
    input  [12*18-1:0]   ram_read,          // output registers of the memories

    output reg           active = 1'b0,     // held from cycle 3
    output [16:0]        status,            // {played, run, armed, seen}

    output reg           vertex_play_valid = 1'b0,
    output reg [89:0]    vertex_play = 90'd0,
    output reg           left_play_valid = 1'b0,
    output reg [155:0]   left_play = 156'd0,
    output reg           right_play_valid = 1'b0,
    output reg [155:0]   right_play = 156'd0
);

    // STATE
    // {seen[2:0], played[11:0], length[11:0], start_previous[11:0], control[2:0], run, armed}. Crossing k of a
    // run reads entry k mod 128, which is the low bits of played, and the run goes on while played is below
    // the length taken at the arm command.
    localparam STATE_W = 3 + 12 + 12 + 12 + 3 + 1 + 1;

    wire [3*STATE_W-1:0] state_voted, state_next;
    wire [8:0]           toggles_voted;
    wire [2:0]           equal_copy;

    tmr_sync #(.WIDTH(3), .STAGES(2), .PER_COPY(1)) command_sync (
        .clk(clk),
        .reset(3'b000),
        .async_in(toggles),
        .voted(toggles_voted)
    );

    // The step of crossing M is taken at its phase 2, when the crossing number of M-1 is held. The crossing
    // is played when M-1 is the crossing before PLAYBACK_START, so the start does not wait for the vertex
    // BC0 of M itself. Everything but that compare is prepared at phase 1 in registers of each copy, which
    // are only set for the step and cleared by the copy's reset, so a reset at phase 1 skips the step.
    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : copies
            wire [STATE_W-1:0] own = state_voted[copy*STATE_W +: STATE_W];
            wire [2:0]  seen = own[43:41];
            wire [11:0] played = own[40:29];
            wire [11:0] length = own[28:17];
            wire [11:0] start_previous = own[16:5];
            wire        run = own[1];
            wire        armed = own[0];

            wire [2:0]  commands = toggles_voted[3*copy +: 3];
            wire [26:0] host = settings[27*copy +: 27];
            wire        prepare = phase[2*copy +: 2] == 2'd1 && !reset[copy];
            wire        quiet = commands == seen;
            wire        arm_seen = commands[0] != seen[0] || commands[2] != seen[2];
            wire        stop_seen = commands[1] != seen[1] || commands[2] != seen[2];

            // Run settings as the arm command takes them. A start outside the orbit gets a crossing number
            // the counter never reaches.
            wire [11:0] orbit_last = orbit_length - 12'd1;
            wire [11:0] start_before = (host[14:3] >= orbit_length) ? 12'hFFF :
                                       (host[14:3] == 12'd0) ? orbit_last : host[14:3] - 12'd1;

            (* tmr_hand = "stage" *) reg        step = 1'b0;
            (* tmr_hand = "stage" *) reg        take_arm = 1'b0;
            (* tmr_hand = "stage" *) reg        arm_only = 1'b0;
            (* tmr_hand = "stage" *) reg        quiet_armed = 1'b0;
            (* tmr_hand = "stage" *) reg        go_on = 1'b0;
            (* tmr_hand = "stage" *) reg [2:0]  seen_next = 3'd0;
            (* tmr_hand = "stage" *) reg [26:0] arm_settings = 27'd0;
            (* tmr_hand = "stage" *) reg [11:0] start_held = 12'd0;

            always @(posedge clk) begin
                start_held <= start_previous;
                step <= prepare;
                take_arm <= prepare && arm_seen;
                arm_only <= prepare && arm_seen && !stop_seen;
                quiet_armed <= prepare && quiet && armed;
                go_on <= prepare && quiet && run && played != length;
                seen_next <= commands;
                arm_settings <= {host[26:15], start_before, host[2:0]};
            end

            wire equal = crossing == start_held;
            wire hit = quiet_armed && equal;
            wire [11:0] played_next = hit ? 12'd1 : go_on ? played + 12'd1 : played;

            assign equal_copy[copy] = equal;

            assign state_next[copy*STATE_W +: STATE_W] = reset[copy] ?
                {commands, played, length, start_previous, own[4:2], 1'b0, 1'b0} :
                {step ? seen_next : seen, played_next, take_arm ? arm_settings : own[28:2],
                 step ? hit || go_on : run, step ? arm_only || quiet_armed && !equal : armed};
        end
    endgenerate

    tmr_reg #(.WIDTH(STATE_W), .RESET_VALUE({STATE_W{1'b0}})) state_reg (
        .clk(clk),
        .reset(3'b000),
        .next(state_next),
        .voted(state_voted)
    );

    wire [STATE_W-1:0] state_a = state_voted[STATE_W-1:0];
    wire [1:0]         phase_a = phase[1:0];

    // RUN DECISION FOR THE FRAMES
    // Copy A's decision is formed again for the read address and the replace flags, with the vote of the
    // resets, so that a reset pulse on copy A alone changes no played crossing.
    wire reset_voted;
    wire quiet_a = toggles_voted[2:0] == state_a[43:41];

    tmr_vote #(.WIDTH(1)) reset_vote (.a(reset[0]), .b(reset[1]), .c(reset[2]), .y(reset_voted));

    reg go_on_a = 1'b0;
    reg quiet_armed_a = 1'b0;

    always @(posedge clk) begin
        go_on_a <= phase_a == 2'd1 && !reset_voted && quiet_a && state_a[1] && state_a[40:29] != state_a[28:17];
        quiet_armed_a <= phase_a == 2'd1 && !reset_voted && quiet_a && state_a[0];
    end

    wire hit_a = quiet_armed_a && equal_copy[0];
    wire run_next = hit_a || go_on_a;

    // Registered phase strobes for the frame registers, which are many and spread out. They are pipeline
    // enables, so an upset spoils the frames of one crossing.
    reg [2:0] strobe = 3'd0;            // strobe[p] is set in the cycles of phase p

    always @(posedge clk)
        strobe <= {phase_a == 2'd1, phase_a == 2'd0, phase_a == 2'd2};

    assign status = {state_a[40:29], state_a[1:0], state_a[43:41]};

    // READ ADDRESS
    // The address of slot 0 of crossing M is formed at the step of M-1 from the entry that copy A's step
    // decides, and those of slots 1 and 2 in the next two cycles. Each is registered before it fans out to
    // the memories.
    wire [6:0] entry_a = state_a[1] ? state_a[35:29] : 7'd0;
    wire [6:0] entry_next_a = hit_a ? 7'd1 : go_on_a ? state_a[35:29] + 7'd1 : 7'd0;

    always @(posedge clk)
        ram_address <= (phase_a == 2'd2) ? {entry_next_a, 2'd0} :
                       (phase_a == 2'd0) ? {entry_a, 2'd1} : {entry_a, 2'd2};

    // DECODE
    wire [12*12-1:0] words;
    (* keep *) wire [11:0] flipped;

    genvar m;
    generate
        for (m = 0; m < 12; m = m + 1) begin : decode
            // Syndromes of the used data bits, positions 3 to 12 for the low eight and 13 to 17 for the rest
            localparam [31:0] USED = (m == 3 || m == 7) ? 32'h0001EE8 : 32'h002FEE8;

            // The syndrome is kept, so that the mapper cannot fold it into the frame parity, which it then
            // builds from wide multiplexers.
            (* keep *) wire [4:0] syndrome;

            secded_dec #(.DATA_W(12), .SYNDROME_ONLY(1), .LUT_TREE(1)) decoder (
                .code(ram_read[18*m +: 18]),
                .data(words[12*m +: 12]),
                .single(),
                .double(),
                .syndrome(syndrome)
            );

            assign flipped[m] = USED[syndrome];
        end
    endgenerate

    // The parity of a corrected vertex frame is that of the stored bits, turned over by each corrected bit
    // it uses, so it waits for the syndromes and not for the corrected words.
    wire stored_a, stored_b;

    playback_xor #(.WIDTH(44)) stored_parity_a (
        .bits({ram_read[54 +: 8], ram_read[36 +: 12], ram_read[18 +: 12], ram_read[0 +: 12]}),
        .result(stored_a)
    );

    playback_xor #(.WIDTH(44)) stored_parity_b (
        .bits({ram_read[126 +: 8], ram_read[108 +: 12], ram_read[90 +: 12], ram_read[72 +: 12]}),
        .result(stored_b)
    );

    wire parity_a = ^{stored_a, flipped[3:0]};
    wire parity_b = ^{stored_b, flipped[7:4]};

    // FRAMES
    // A slot is in the output registers for one cycle: slot 0 in cycle 2 of the crossing, slot 1 in cycle 3
    // and slot 2 in cycle 4. The vertex frames are taken from the decoders at the end of cycle 2. The arm
    // words have a crossing to spare, so they pass a register beside the decoders first, which keeps the
    // decoders next to their memories, and the arm frames are taken at the end of cycle 5.
    wire [43:0] frame_a = {words[12*3 +: 8], words[12*2 +: 12], words[12*1 +: 12], words[0 +: 12]};
    wire [43:0] frame_b = {words[12*7 +: 8], words[12*6 +: 12], words[12*5 +: 12], words[12*4 +: 12]};

    reg [143:0] words_held;             // the slot of the cycle before
    reg [47:0]  slot0_arm;              // right lanes 9 to 12
    reg [143:0] slot1_arm;              // left lanes 0 to 11
    reg [2:0]   active_sources = 3'd0;  // {vertex, right, left} of the crossing before

    wire [2:0] control_a = state_a[4:2];

    always @(posedge clk) begin
        words_held <= words;
        if (strobe[0])
            slot0_arm <= words_held[12*8 +: 48];
        if (strobe[1])
            slot1_arm <= words_held;
        if (strobe[2]) begin
            active <= run_next;
            active_sources <= run_next ? control_a : 3'd0;
            vertex_play_valid <= run_next && control_a[2];
            vertex_play <= {parity_b, frame_b, parity_a, frame_a};
            left_play_valid <= active_sources[0];
            right_play_valid <= active_sources[1];
            left_play <= {words_held[0 +: 12], slot1_arm};
            right_play <= {slot0_arm, words_held[12 +: 108]};
        end
    end

endmodule

// Spy capture control, field delays and the core writes of the spy memories.
module spy_core (
    input              clk,
    input  [2:0]       reset,
    input  [5:0]       phase,
    input  [8:0]       toggles,         // host62, {c, b, a} of {arm and stop, stop, arm}
    input  [26:0]      settings,        // host62, {c, b, a} of {post, spy control}

    input  [11:0]      crossing,
    input              synced,
    input  [155:0]     left_frame,
    input  [155:0]     right_frame,
    input              left_good,
    input              right_good,
    input  [87:0]      vertex_frames,
    input              vertex_good,
    input              vertex_accept,
    input  [119:0]     output_frame,
    input              active,

    output             ram_write,
    output [8:0]       ram_address,
    output [8*36-1:0]  ram_code,
    output [11:0]      status           // {oldest, mode, seen}
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] CAPTURING = 2'd1;
    localparam [1:0] TRIGGERED = 2'd2;
    localparam [1:0] STOPPED = 2'd3;

    wire [1:0] phase_a = phase[1:0];

    // Registered phase strobes for the field and sample registers, as in the playback core
    reg [2:0] strobe = 3'd0;

    always @(posedge clk)
        strobe <= {phase_a == 2'd1, phase_a == 2'd0, phase_a == 2'd2};

    // FIELD DELAYS
    // Pipeline data, every field of crossing N is brought to cycles 9 to 11, where the arm frames are held.
    // The output frame on the pins during N is held in cycles -3 to -1 and waits four crossings.
    reg [119:0] output_1, output_2, output_3, output_4;
    reg [102:0] vertex_1, vertex_2;     // {active, accept taken, vertex good, crossing, frames}

    always @(posedge clk)
        if (strobe[2]) begin
            output_1 <= output_frame;
            output_2 <= output_1;
            output_3 <= output_2;
            output_4 <= output_3;
            vertex_1 <= {active, vertex_accept && synced, vertex_good, crossing, vertex_frames};
            vertex_2 <= vertex_1;
        end

    wire [11:0] status_word = {7'd0, vertex_2[102:100], right_good, left_good};
    wire [575:0] record = {24'd0, status_word, vertex_2[99:88], output_4,
                           4'd0, vertex_2[87:44], 4'd0, vertex_2[43:0], right_frame, left_frame};

    // STATE
    // {seen[2:0], count[6:0], immediate, on accept, wrapped, pointer[6:0], mode[1:0]}. The count holds SPY_POST
    // until the trigger and the crossings still to capture after it. Once stopped, the pointer and the wrap
    // flag no longer move, so the oldest entry is formed from them.
    localparam STATE_W = 3 + 7 + 1 + 1 + 1 + 7 + 2;

    wire [3*STATE_W-1:0] state_voted, state_next;
    wire [8:0]           toggles_voted;

    tmr_sync #(.WIDTH(3), .STAGES(2), .PER_COPY(1)) command_sync (
        .clk(clk),
        .reset(3'b000),
        .async_in(toggles),
        .voted(toggles_voted)
    );

    // Step with the accept of crossing N, when its last slot is sampled
    function [STATE_W-1:0] spy_step;
        input [STATE_W-1:0] state;
        input [2:0]         toggles_now;
        input               accept;
        input [8:0]         host;
        reg [2:0] seen;
        reg [1:0] mode;
        reg [6:0] count, pointer;
        reg       immediate, on_accept, wrapped;
        begin
            {seen, count, immediate, on_accept, wrapped, pointer, mode} = state;
            if (mode == CAPTURING || mode == TRIGGERED) begin
                wrapped = wrapped || pointer == 7'd127;
                pointer = pointer + 7'd1;
                if (mode == TRIGGERED) begin
                    if (count == 7'd1)
                        mode = STOPPED;
                    count = count - 7'd1;
                end else if (immediate || on_accept && accept)
                    mode = (count == 7'd0) ? STOPPED : TRIGGERED;
            end

            if (toggles_now[0] != seen[0] || toggles_now[2] != seen[2]) begin
                mode = CAPTURING;
                pointer = 7'd0;
                wrapped = 1'b0;
                on_accept = host[0];
                immediate = host[1];
                count = host[8:2];
            end
            if ((toggles_now[1] != seen[1] || toggles_now[2] != seen[2]) &&
                (mode == CAPTURING || mode == TRIGGERED))
                mode = STOPPED;
            spy_step = {toggles_now, count, immediate, on_accept, wrapped, pointer, mode};
        end
    endfunction

    // The step is formed at phase 1 into registers of each copy and taken at phase 2. A copy in reset at
    // phase 1 skips it, which changes nothing, because the reset leaves no capture running and no command
    // unseen.
    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : copies
            wire [STATE_W-1:0] own = state_voted[copy*STATE_W +: STATE_W];
            wire [1:0]         own_phase = phase[2*copy +: 2];
            wire [2:0]         commands = toggles_voted[3*copy +: 3];

            // The accept of each copy waits in its own delay, because it sets triplicated state.
            reg accept_1 = 1'b0, accept_2 = 1'b0;
            (* tmr_hand = "stage" *) reg step = 1'b0;
            (* tmr_hand = "stage" *) reg [STATE_W-1:0] prepared = {STATE_W{1'b0}};

            always @(posedge clk) begin
                if (own_phase == 2'd2) begin
                    accept_1 <= vertex_accept && synced;
                    accept_2 <= accept_1;
                end
                step <= own_phase == 2'd1 && !reset[copy];
                prepared <= spy_step(own, commands, accept_2, settings[9*copy +: 9]);
            end

            assign state_next[copy*STATE_W +: STATE_W] =
                reset[copy] ? {commands, own[18:2], own[1:0] == STOPPED ? STOPPED : IDLE} : step ? prepared : own;
        end
    endgenerate

    tmr_reg #(.WIDTH(STATE_W), .RESET_VALUE({STATE_W{1'b0}})) state_reg (
        .clk(clk),
        .reset(3'b000),
        .next(state_next),
        .voted(state_voted)
    );

    wire [STATE_W-1:0] state_a = state_voted[STATE_W-1:0];

    assign status = {state_a[9] ? state_a[8:2] : 7'd0, state_a[1:0], state_a[21:19]};

    // SAMPLE AND WRITE
    // Slot s of an entry holds words 16s to 16s+15, two to a memory, sampled at phase s and written at the
    // next edge. The write address and enable pass a triplicated register, because a wrong address would
    // overwrite another crossing.
    reg [191:0] sample;

    always @(posedge clk)
        sample <= strobe[0] ? record[0 +: 192] : strobe[1] ? record[192 +: 192] : record[384 +: 192];

    wire [29:0] write_voted, write_next;     // {enable, entry, slot} per copy

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : write_copy
            wire [STATE_W-1:0] own = state_voted[copy*STATE_W +: STATE_W];
            wire [1:0]         own_mode = own[1:0];
            assign write_next[10*copy +: 10] = {own_mode == CAPTURING || own_mode == TRIGGERED, own[8:2],
                                                phase[2*copy +: 2]};
        end
    endgenerate

    tmr_reg #(.WIDTH(10), .RESET_VALUE(10'd0)) write_reg (
        .clk(clk),
        .reset(reset),
        .next(write_next),
        .voted(write_voted)
    );

    assign ram_write = write_voted[9];
    assign ram_address = write_voted[8:0];

    genvar m;
    generate
        for (m = 0; m < 16; m = m + 1) begin : encode
            secded_enc #(.DATA_W(12), .LUT_TREE(1)) encoder (
                .data(sample[12*m +: 12]),
                .code(ram_code[18*m +: 18])
            );
        end
    endgenerate

endmodule

// XOR of WIDTH bits in a tree of four-input LUTs. The mapper otherwise builds one wide LUT from PFUMX and
// L6MUX21 cells for a parity of more than four bits, about three times the size.
module playback_xor #(
    parameter WIDTH = 4
) (
    input  [WIDTH-1:0] bits,
    output             result
);

`ifdef SYNTHESIS
    localparam GROUPS = (WIDTH + 3) / 4;

    wire [4*GROUPS-1:0] padded = bits;
    wire [GROUPS-1:0]   first;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            LUT4 #(.INIT(16'h6996)) parity (.A(padded[4*g]), .B(padded[4*g+1]), .C(padded[4*g+2]),
                                             .D(padded[4*g+3]), .Z(first[g]));
        end

        if (GROUPS == 1) begin : last
            assign result = first[0];
        end else begin : next
            playback_xor #(.WIDTH(GROUPS)) tree (.bits(first), .result(result));
        end
    endgenerate
`else
    assign result = ^bits;
`endif

endmodule

// Playback memory: host62 reads and writes port A, core120 reads port B. Both read ports use the output
// register of the block RAM, which takes the place of a register after it, and host62 holds its output
// register at zero with host_clear.
module playback_ram (
    input             host_clk,
    input      [8:0]  host_address,
    input             host_write,
    input      [17:0] host_code,
    input             host_clear,
    output     [17:0] host_read,        // two edges after the address
    input             clk,
    input      [8:0]  core_address,
    output     [17:0] core_read         // two edges after the address
);

`ifdef SYNTHESIS
    DP16KD #(
        .DATA_WIDTH_A(18),
        .DATA_WIDTH_B(18),
        .REGMODE_A("OUTREG"),
        .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"),
        .ASYNC_RESET_RELEASE("SYNC"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .GSR("DISABLED")
    ) ram (
            .CLKA(host_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(host_write),
            .RSTA(host_clear), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
            .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b0), .ADA3(1'b0),
            .ADA4(host_address[0]), .ADA5(host_address[1]), .ADA6(host_address[2]), .ADA7(host_address[3]),
            .ADA8(host_address[4]), .ADA9(host_address[5]), .ADA10(host_address[6]), .ADA11(host_address[7]),
            .ADA12(host_address[8]), .ADA13(1'b0),
            .DIA0(host_code[0]), .DIA1(host_code[1]), .DIA2(host_code[2]), .DIA3(host_code[3]),
            .DIA4(host_code[4]), .DIA5(host_code[5]), .DIA6(host_code[6]), .DIA7(host_code[7]),
            .DIA8(host_code[8]), .DIA9(host_code[9]), .DIA10(host_code[10]), .DIA11(host_code[11]),
            .DIA12(host_code[12]), .DIA13(host_code[13]), .DIA14(host_code[14]), .DIA15(host_code[15]),
            .DIA16(host_code[16]), .DIA17(host_code[17]),
            .DOA0(host_read[0]), .DOA1(host_read[1]), .DOA2(host_read[2]), .DOA3(host_read[3]),
            .DOA4(host_read[4]), .DOA5(host_read[5]), .DOA6(host_read[6]), .DOA7(host_read[7]),
            .DOA8(host_read[8]), .DOA9(host_read[9]), .DOA10(host_read[10]), .DOA11(host_read[11]),
            .DOA12(host_read[12]), .DOA13(host_read[13]), .DOA14(host_read[14]), .DOA15(host_read[15]),
            .DOA16(host_read[16]), .DOA17(host_read[17]),
            .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0),
            .RSTB(1'b0), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
            .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0),
            .ADB4(core_address[0]), .ADB5(core_address[1]), .ADB6(core_address[2]), .ADB7(core_address[3]),
            .ADB8(core_address[4]), .ADB9(core_address[5]), .ADB10(core_address[6]), .ADB11(core_address[7]),
            .ADB12(core_address[8]), .ADB13(1'b0),
            .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0),
            .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0), .DIB7(1'b0),
            .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
            .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0),
            .DIB16(1'b0), .DIB17(1'b0),
            .DOB0(core_read[0]), .DOB1(core_read[1]), .DOB2(core_read[2]), .DOB3(core_read[3]),
            .DOB4(core_read[4]), .DOB5(core_read[5]), .DOB6(core_read[6]), .DOB7(core_read[7]),
            .DOB8(core_read[8]), .DOB9(core_read[9]), .DOB10(core_read[10]), .DOB11(core_read[11]),
            .DOB12(core_read[12]), .DOB13(core_read[13]), .DOB14(core_read[14]), .DOB15(core_read[15]),
            .DOB16(core_read[16]), .DOB17(core_read[17])
    );
`else
    // Behaviour of the block RAM. The clear is taken to reset the read latch as well as the output
    // register, the stricter of the two readings, so the host side is shown to work with either.
    (* no_rw_check *) reg [17:0] memory [0:511];
    reg [17:0] host_latch = 18'd0, host_output = 18'd0;
    reg [17:0] core_latch = 18'd0, core_output = 18'd0;

    integer i;
    initial
        for (i = 0; i < 512; i = i + 1)
            memory[i] = 18'd0;

    always @(posedge host_clk) begin
        if (host_write)
            memory[host_address] <= host_code;
        if (host_clear)
            host_latch <= 18'd0;
        else if (!host_write)
            host_latch <= memory[host_address];
        host_output <= host_clear ? 18'd0 : host_latch;
    end

    always @(posedge clk) begin
        core_latch <= memory[core_address];
        core_output <= core_latch;
    end

    assign host_read = host_output;
    assign core_read = core_output;
`endif

endmodule

// Spy memory: core120 writes two words at a time on the 36-bit port, host62 reads one word through the
// output register of the 18-bit port, the even word of the pair at the even address.
module spy_ram (
    input             clk,
    input             write,
    input      [8:0]  write_address,
    input      [35:0] write_code,
    input             host_clk,
    input      [9:0]  read_address,     // {write address, half}
    input             read_clear,
    output     [17:0] read_code         // two edges after the address
);

`ifdef SYNTHESIS
    DP16KD #(
        .DATA_WIDTH_A(36),
        .DATA_WIDTH_B(18),
        .REGMODE_A("NOREG"),
        .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"),
        .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .GSR("DISABLED")
    ) ram (
            .CLKA(clk), .CEA(1'b1), .OCEA(1'b0), .WEA(1'b1),
            .RSTA(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
            .ADA0(write), .ADA1(write), .ADA2(write), .ADA3(write),
            .ADA4(1'b0),
            .ADA5(write_address[0]), .ADA6(write_address[1]), .ADA7(write_address[2]), .ADA8(write_address[3]),
            .ADA9(write_address[4]), .ADA10(write_address[5]), .ADA11(write_address[6]), .ADA12(write_address[7]),
            .ADA13(write_address[8]),
            .DIA0(write_code[0]), .DIA1(write_code[1]), .DIA2(write_code[2]), .DIA3(write_code[3]),
            .DIA4(write_code[4]), .DIA5(write_code[5]), .DIA6(write_code[6]), .DIA7(write_code[7]),
            .DIA8(write_code[8]), .DIA9(write_code[9]), .DIA10(write_code[10]), .DIA11(write_code[11]),
            .DIA12(write_code[12]), .DIA13(write_code[13]), .DIA14(write_code[14]), .DIA15(write_code[15]),
            .DIA16(write_code[16]), .DIA17(write_code[17]),
            .DIB0(write_code[18]), .DIB1(write_code[19]), .DIB2(write_code[20]), .DIB3(write_code[21]),
            .DIB4(write_code[22]), .DIB5(write_code[23]), .DIB6(write_code[24]), .DIB7(write_code[25]),
            .DIB8(write_code[26]), .DIB9(write_code[27]), .DIB10(write_code[28]), .DIB11(write_code[29]),
            .DIB12(write_code[30]), .DIB13(write_code[31]), .DIB14(write_code[32]), .DIB15(write_code[33]),
            .DIB16(write_code[34]), .DIB17(write_code[35]),
            .CLKB(host_clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0),
            .RSTB(read_clear), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
            .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0),
            .ADB4(read_address[0]), .ADB5(read_address[1]), .ADB6(read_address[2]), .ADB7(read_address[3]),
            .ADB8(read_address[4]), .ADB9(read_address[5]), .ADB10(read_address[6]), .ADB11(read_address[7]),
            .ADB12(read_address[8]), .ADB13(read_address[9]),
            .DOB0(read_code[0]), .DOB1(read_code[1]), .DOB2(read_code[2]), .DOB3(read_code[3]),
            .DOB4(read_code[4]), .DOB5(read_code[5]), .DOB6(read_code[6]), .DOB7(read_code[7]),
            .DOB8(read_code[8]), .DOB9(read_code[9]), .DOB10(read_code[10]), .DOB11(read_code[11]),
            .DOB12(read_code[12]), .DOB13(read_code[13]), .DOB14(read_code[14]), .DOB15(read_code[15]),
            .DOB16(read_code[16]), .DOB17(read_code[17])
    );
`else
    (* no_rw_check *) reg [17:0] memory [0:1023];
    reg [17:0] latch = 18'd0, read_output = 18'd0;

    integer i;
    initial
        for (i = 0; i < 1024; i = i + 1)
            memory[i] = 18'd0;

    always @(posedge clk)
        if (write) begin
            memory[{write_address, 1'b0}] <= write_code[17:0];
            memory[{write_address, 1'b1}] <= write_code[35:18];
        end

    always @(posedge host_clk) begin
        latch <= read_clear ? 18'd0 : memory[read_address];
        read_output <= read_clear ? 18'd0 : latch;
    end

    assign read_code = read_output;
`endif

endmodule
