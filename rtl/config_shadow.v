// Triplicated core120 shadows of the host parameters, with capture, refresh and the commit crossing.
module config_shadow #(
    parameter STATUS_CYCLE = 16,        // cycle of crossing N at which the status pipeline samples running
    parameter CROSSING_CYCLE = 5        // cycle of crossing N from which crossing_sync holds its number
) (
    input clk,                          // core120
    input [2:0] reset,                  // core reset

    // host62 master set and handshake
    input [672:0] master_params,
    input [3:0] master_commit_number,
    input master_stable,
    input capture_request,
    input host_run,
    output capture_ack,
    output [11:0] commit_crossing,      // also carried in every event header
    output [3:0] commit_number,         // of the set in the shadows
    input [2:0] host_reset,             // host62, one per copy

    input [11:0] crossing,
    input crossing_synced,

    output config_loaded,
    output running,                     // crossing whose cycle STATUS_CYCLE is now runs from C onwards

    output [11:0] orbit_length,
    output [8:0] accept_latency,
    output [3:0] left_q_min,
    output [3:0] right_q_min,
    output [6*12-1:0] left_xi_gain,
    output [6*8-1:0] left_xi_offset,
    output [6*9-1:0] left_t_offset,
    output [6*12-1:0] right_xi_gain,
    output [6*8-1:0] right_xi_offset,
    output [6*9-1:0] right_t_offset,
    output [6*12-1:0] vertex_gain,
    output [6*12-1:0] vertex_offset,
    output [19:0] mass_min,
    output [19:0] mass_max,
    output [12:0] rapidity_min,
    output [12:0] rapidity_max,
    output [9:0] time_scale,
    output [7:0] w_mass,
    output [7:0] w_rapidity,
    output [7:0] w_time,
    output [13*2-1:0] left_bit_slip,
    output [13*2-1:0] right_bit_slip
);

    localparam PARAM_W = 673;
    localparam SHADOW_W = PARAM_W + 4;  // {commit number, parameters}

    // FIELDS OF THE MASTER SET

    localparam ORBIT_LSB = 0;
    localparam LATENCY_LSB = ORBIT_LSB + 12;
    localparam LEFT_Q_LSB = LATENCY_LSB + 9;
    localparam RIGHT_Q_LSB = LEFT_Q_LSB + 4;
    localparam LEFT_GAIN_LSB = RIGHT_Q_LSB + 4;
    localparam LEFT_XI_OFFSET_LSB = LEFT_GAIN_LSB + 72;
    localparam LEFT_T_OFFSET_LSB = LEFT_XI_OFFSET_LSB + 48;
    localparam RIGHT_GAIN_LSB = LEFT_T_OFFSET_LSB + 54;
    localparam RIGHT_XI_OFFSET_LSB = RIGHT_GAIN_LSB + 72;
    localparam RIGHT_T_OFFSET_LSB = RIGHT_XI_OFFSET_LSB + 48;
    localparam VERTEX_GAIN_LSB = RIGHT_T_OFFSET_LSB + 54;
    localparam VERTEX_OFFSET_LSB = VERTEX_GAIN_LSB + 72;
    localparam MASS_MIN_LSB = VERTEX_OFFSET_LSB + 72;
    localparam MASS_MAX_LSB = MASS_MIN_LSB + 20;
    localparam RAPIDITY_MIN_LSB = MASS_MAX_LSB + 20;
    localparam RAPIDITY_MAX_LSB = RAPIDITY_MIN_LSB + 13;
    localparam TIME_SCALE_LSB = RAPIDITY_MAX_LSB + 13;
    localparam W_MASS_LSB = TIME_SCALE_LSB + 10;
    localparam W_RAPIDITY_LSB = W_MASS_LSB + 8;
    localparam W_TIME_LSB = W_RAPIDITY_LSB + 8;
    localparam LEFT_SLIP_LSB = W_TIME_LSB + 8;
    localparam RIGHT_SLIP_LSB = LEFT_SLIP_LSB + 26;

    // SYNCHRONIZERS

    wire [8:0] host_voted;              // {run, request, stable} per copy

    tmr_sync #(
        .WIDTH(3),
        .STAGES(2)
    ) host_sync (
        .clk(clk),
        .reset(reset),
        .async_in({host_run, capture_request, master_stable}),
        .voted(host_voted)
    );

    // Never reset, so that the first capture after a core reset already sees a host62 reset in progress.
    wire [2:0] host_reset_seen;

    tmr_sync #(
        .WIDTH(1),
        .STAGES(2),
        .PER_COPY(1)
    ) host_reset_sync (
        .clk(clk),
        .reset(3'b000),
        .async_in(host_reset),
        .voted(host_reset_seen)
    );

    // CONTROL STATE

    localparam S_PHASE = 0;             // 2 bits
    localparam S_REFRESH = 2;           // 6 bits
    localparam S_LOADED = 8;
    localparam S_RUN = 9;
    localparam S_ACK = 10;
    localparam S_WAIT = 11;             // 4 bits
    localparam S_TAKE = 15;             // capture at the end of this cycle
    localparam S_TAKE_NEW = 16;         // that capture follows a core reset or a request
    localparam S_TAKE_REQUEST = 17;     // that capture answers a request
    localparam S_DELAY = 18;            // STATUS_CYCLE bits
    localparam S_PAUSE = S_DELAY + STATUS_CYCLE;   // 4 bits, core cycles left of the pause after a host62 reset
    localparam S_NUMBER = S_PAUSE + 4;  // 4 bits, commit number of the set named by the commit crossing
    localparam STATE_W = S_NUMBER + 4;

    wire [3*STATE_W-1:0] state_voted, state_next;
    wire [3*12-1:0] commit_voted, commit_next;
    wire [3*SHADOW_W-1:0] shadow_voted, shadow_next;

    tmr_reg #(
        .WIDTH(STATE_W),
        .RESET_VALUE(0)
    ) state_reg (
        .clk(clk),
        .reset(reset),
        .next(state_next),
        .voted(state_voted)
    );

    // The commit crossing belongs to the last run command, which a core reset does not undo, so it is
    // never reset, like COMMIT_CROSSING in host_if.
    tmr_reg #(
        .WIDTH(12),
        .RESET_VALUE(0)
    ) commit_reg (
        .clk(clk),
        .reset(3'b000),
        .next(commit_next),
        .voted(commit_voted)
    );

    tmr_reg #(
        .WIDTH(SHADOW_W),
        .RESET_VALUE(0)
    ) shadow_reg (
        .clk(clk),
        .reset(reset),
        .next(shadow_next),
        .voted(shadow_voted)
    );

    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : state_copy
            wire [STATE_W-1:0] current = state_voted[copy*STATE_W +: STATE_W];
            wire stable = host_voted[3*copy];
            wire request = host_voted[3*copy + 1];
            wire run_requested = host_voted[3*copy + 2];

            reg [1:0] phase;
            reg [5:0] refresh;
            reg loaded, run, ack;
            reg [3:0] wait_count, pause, number;
            reg [11:0] commit;
            reg [STATUS_CYCLE-1:0] delay;
            reg take, take_new, take_request;
            reg decide, paused, request_capture, first_capture, refresh_capture;

            // Captures are decided in crossing phase 1 and made at the end of phase 2, so a new set applies
            // from the first cycle of the next crossing, which is C. The decision is registered to keep
            // it off the path into every shadow bit.
            always @* begin
                phase = current[S_PHASE +: 2];
                refresh = current[S_REFRESH +: 6];
                loaded = current[S_LOADED];
                run = current[S_RUN];
                ack = current[S_ACK];
                wait_count = current[S_WAIT +: 4];
                commit = commit_voted[copy*12 +: 12];
                delay = current[S_DELAY +: STATUS_CYCLE];
                take = current[S_TAKE];
                take_new = current[S_TAKE_NEW];
                take_request = current[S_TAKE_REQUEST];
                pause = current[S_PAUSE +: 4];
                number = current[S_NUMBER +: 4];

                // A host62 reset can leave a set half offered, so no capture is made while it is seen or
                // in the 8 cycles after its release.
                paused = host_reset_seen[copy] || pause != 4'd0;
                if (host_reset_seen[copy])
                    pause = 4'd8;
                else if (pause != 4'd0)
                    pause = pause - 4'd1;

                decide = phase == 2'd1 && !paused;
                request_capture = decide && stable && request && !ack && wait_count == 4'd0;
                first_capture = decide && stable && !loaded;
                refresh_capture = decide && stable && refresh == 6'd63 && run && run_requested;

                delay = {delay[STATUS_CYCLE-2:0], run};

                if (take_new) begin
                    loaded = 1'b1;
                    run = run_requested;
                end else if (phase == 2'd2 && !run_requested)
                    run = 1'b0;

                phase = phase == 2'd2 ? 2'd0 : phase + 2'd1;
                if (current[S_PHASE +: 2] == 2'd1)
                    refresh = refresh + 6'd1;

                // the number of crossing C is taken once crossing_sync presents it
                if (take_request)
                    wait_count = CROSSING_CYCLE + 1;
                else if (wait_count != 4'd0) begin
                    wait_count = wait_count - 4'd1;
                    if (wait_count == 4'd0) begin
                        commit = crossing_synced ? crossing : 12'd0;
                        number = shadow_voted[copy*SHADOW_W + PARAM_W +: 4];
                        ack = 1'b1;
                    end
                end

                if (ack && !request && wait_count == 4'd0)
                    ack = 1'b0;

                // The number of a set taken after a core reset applies at once, because no commit
                // crossing is reported for it.
                if (current[S_TAKE] && current[S_TAKE_NEW] && !current[S_TAKE_REQUEST])
                    number = master_commit_number;

                take_request = request_capture;
                take_new = request_capture || first_capture;
                take = take_new || refresh_capture;
            end

            assign state_next[copy*STATE_W +: STATE_W] = {number, pause, delay, take_request, take_new, take,
                                                          wait_count, ack, run, loaded, refresh, phase};
            assign commit_next[copy*12 +: 12] = commit;
            assign shadow_next[copy*SHADOW_W +: SHADOW_W] = current[S_TAKE] ? {master_commit_number, master_params} :
                                                            shadow_voted[copy*SHADOW_W +: SHADOW_W];
        end
    endgenerate

    // OUTPUTS

    wire [STATE_W-1:0] state_a = state_voted[STATE_W-1:0];
    wire [PARAM_W-1:0] shadow = shadow_voted[PARAM_W-1:0];

    // The number changes at the edge that reports the commit crossing, so an event header never pairs an
    // old crossing with a new number. The event builder reads it through a copy of its own, loaded from the
    // same next state under the same reset, so the copy holds the state's number in every cycle and is placed
    // by the builder.
    wire [11:0] number_voted;

    tmr_reg #(
        .WIDTH(4),
        .RESET_VALUE(0)
    ) number_copy (
        .clk(clk),
        .reset(reset),
        .next({state_next[2*STATE_W + S_NUMBER +: 4], state_next[STATE_W + S_NUMBER +: 4],
               state_next[S_NUMBER +: 4]}),
        .voted(number_voted)
    );

    assign commit_number = number_voted[3:0];

    assign capture_ack = state_a[S_ACK];
    assign commit_crossing = commit_voted[11:0];
    assign config_loaded = state_a[S_LOADED];
    assign running = state_a[S_DELAY + STATUS_CYCLE - 1];

    assign orbit_length = shadow[ORBIT_LSB +: 12];
    assign accept_latency = shadow[LATENCY_LSB +: 9];
    assign left_q_min = shadow[LEFT_Q_LSB +: 4];
    assign right_q_min = shadow[RIGHT_Q_LSB +: 4];
    assign left_xi_gain = shadow[LEFT_GAIN_LSB +: 72];
    assign left_xi_offset = shadow[LEFT_XI_OFFSET_LSB +: 48];
    assign left_t_offset = shadow[LEFT_T_OFFSET_LSB +: 54];
    assign right_xi_gain = shadow[RIGHT_GAIN_LSB +: 72];
    assign right_xi_offset = shadow[RIGHT_XI_OFFSET_LSB +: 48];
    assign right_t_offset = shadow[RIGHT_T_OFFSET_LSB +: 54];
    assign vertex_gain = shadow[VERTEX_GAIN_LSB +: 72];
    assign vertex_offset = shadow[VERTEX_OFFSET_LSB +: 72];
    assign mass_min = shadow[MASS_MIN_LSB +: 20];
    assign mass_max = shadow[MASS_MAX_LSB +: 20];
    assign rapidity_min = shadow[RAPIDITY_MIN_LSB +: 13];
    assign rapidity_max = shadow[RAPIDITY_MAX_LSB +: 13];
    assign time_scale = shadow[TIME_SCALE_LSB +: 10];
    assign w_mass = shadow[W_MASS_LSB +: 8];
    assign w_rapidity = shadow[W_RAPIDITY_LSB +: 8];
    assign w_time = shadow[W_TIME_LSB +: 8];
    assign left_bit_slip = shadow[LEFT_SLIP_LSB +: 26];
    assign right_bit_slip = shadow[RIGHT_SLIP_LSB +: 26];

endmodule

// Setting transfer into another clock domain by a repeating four-phase handshake, triplicated at both ends.
module config_shadow_handshake #(
    parameter WIDTH = 26
) (
    input source_clk,
    input [2:0] source_reset,
    input [WIDTH-1:0] source_data,

    input clk,
    input [2:0] reset,
    output [WIDTH-1:0] data,
    output loaded                       // data holds a complete transfer
);

    // SOURCE SIDE

    wire [2:0] request_voted, ack_seen;
    wire [3*WIDTH-1:0] hold_voted, hold_next;
    wire [3*(WIDTH+2)-1:0] target_voted, target_next;   // {loaded, ack, data} per copy

    tmr_sync #(
        .WIDTH(1),
        .STAGES(2)
    ) ack_sync (
        .clk(source_clk),
        .reset(source_reset),
        .async_in(target_voted[WIDTH]),
        .voted(ack_seen)
    );

    tmr_reg #(
        .WIDTH(1),
        .RESET_VALUE(0)
    ) request_reg (
        .clk(source_clk),
        .reset(source_reset),
        .next(~ack_seen),
        .voted(request_voted)
    );

    // The held copy is taken as the request rises and stays until the next round.
    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : hold_copy
            assign hold_next[copy*WIDTH +: WIDTH] = !request_voted[copy] && !ack_seen[copy] ? source_data :
                                                    hold_voted[copy*WIDTH +: WIDTH];
        end
    endgenerate

    tmr_reg #(
        .WIDTH(WIDTH),
        .RESET_VALUE(0)
    ) hold_reg (
        .clk(source_clk),
        .reset(source_reset),
        .next(hold_next),
        .voted(hold_voted)
    );

    // DESTINATION SIDE

    wire [2:0] request_seen;
    tmr_sync #(
        .WIDTH(1),
        .STAGES(2)
    ) request_sync (
        .clk(clk),
        .reset(reset),
        .async_in(request_voted[0]),
        .voted(request_seen)
    );

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : target_copy
            wire [WIDTH+1:0] current = target_voted[copy*(WIDTH+2) +: WIDTH+2];
            wire take = request_seen[copy] && !current[WIDTH];
            assign target_next[copy*(WIDTH+2) +: WIDTH+2] = {
                current[WIDTH+1] || take,
                request_seen[copy],
                take ? hold_voted[copy*WIDTH +: WIDTH] : current[WIDTH-1:0]
            };
        end
    endgenerate

    tmr_reg #(
        .WIDTH(WIDTH + 2),
        .RESET_VALUE(0)
    ) target_reg (
        .clk(clk),
        .reset(reset),
        .next(target_next),
        .voted(target_voted)
    );

    assign data = target_voted[WIDTH-1:0];
    assign loaded = target_voted[WIDTH+1];

endmodule
