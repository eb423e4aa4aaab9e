// Arm link receiver with word boundary lock, deskew buffer and frame check.
module arm_rx #(
    parameter [13*7-1:0] DELAY_TAPS = {13{7'd42}},   // DELAYG taps of lane l at bits 7l+6:7l
    parameter PLAYBACK = 0                           // 1 takes the playback inputs
) (
    // ARM DOMAIN
    input  [12:0]  lane_in,
    input          eclk,
    input          sclk,
    input  [2:0]   arm_reset,
    input  [25:0]  bit_slip,        // lane l at bits 2l+1:2l
    input  [11:0]  orbit_length,

    // CORE
    input          clk,
    input  [2:0]   reset,
    input  [11:0]  crossing,        // local crossing number, held from cycle 5
    input          settling,        // counter jumped in this or the last crossing, held from cycle 5
    input          vertex_good,     // vertex status, held from cycle 4
    input          vertex_bc0,
    input  [155:0] play_frame,      // held from cycle 6
    input          play_valid,

    output [143:0] cand_early,      // held from cycle 9
    output [143:0] cand,            // held from cycle 11
    output         frame_good,
    output         bc0,
    output [155:0] frame,           // frame of the crossing, zero when not present, held from cycle 11
    output         present,         // held from cycle 11
    output [155:0] checked_frame,   // frame seen by the check, held from cycle 9

    output         locked,
    output [2:0]   crc_error,       // one per counter copy
    output [2:0]   lock_loss
);

    wire [51:0] gear_word;
    wire [4:0]  write_address;
    wire [71:0] write_code;
    wire [4:0]  fresh;
    wire [3:0]  link_status;

    arm_rx_lanes #(.DELAY_TAPS(DELAY_TAPS)) lanes (
        .lane_in(lane_in),
        .eclk(eclk),
        .sclk(sclk),
        .word(gear_word)
    );

    arm_rx_link link (
        .sclk(sclk),
        .arm_reset(arm_reset),
        .word(gear_word),
        .bit_slip(bit_slip),
        .orbit_length(orbit_length),
        .write_address(write_address),
        .write_code(write_code),
        .fresh(fresh),
        .status(link_status)
    );

    arm_rx_core core (
        .sclk(sclk),
        .write_address(write_address),
        .write_code(write_code),
        .fresh(fresh),
        .link_status(link_status),
        .clk(clk),
        .reset(reset),
        .orbit_length(orbit_length),
        .crossing(crossing),
        .settling(settling),
        .vertex_good(vertex_good),
        .vertex_bc0(vertex_bc0),
        .play_frame(PLAYBACK ? play_frame : 156'd0),
        .play_valid(PLAYBACK ? play_valid : 1'b0),
        .cand_early(cand_early),
        .cand(cand),
        .frame_good(frame_good),
        .bc0(bc0),
        .stored_frame(frame),
        .present(present),
        .checked_frame(checked_frame),
        .locked(locked),
        .crc_error(crc_error),
        .lock_loss(lock_loss)
    );

endmodule

// Input delay and gearing of the 13 lanes.
module arm_rx_lanes #(
    parameter [13*7-1:0] DELAY_TAPS = {13{7'd42}}
) (
    input  [12:0] lane_in,
    input         eclk,
    input         sclk,
    output [51:0] word              // lane l at bits 4l+3:4l, earliest bit lowest
);

    genvar l;
    generate
        for (l = 0; l < 13; l = l + 1) begin : lane
            wire delayed;

            DELAYG #(
                .DEL_MODE("USER_DEFINED"),
                .DEL_VALUE(DELAY_TAPS[7*l +: 7])
            ) delay (
                .A(lane_in[l]),
                .Z(delayed)
            );

            IDDRX2F gearing (
                .D(delayed),
                .SCLK(sclk),
                .ECLK(eclk),
                .RST(1'b0),
                .ALIGNWD(1'b0),
                .Q0(word[4*l]),
                .Q1(word[4*l+1]),
                .Q2(word[4*l+2]),
                .Q3(word[4*l+3])
            );
        end
    endgenerate

endmodule

// Word boundary hunt, lock, arm crossing counter and deskew buffer write, in the arm domain.
module arm_rx_link (
    input             sclk,
    input  [2:0]      arm_reset,
    input  [51:0]     word,
    input  [25:0]     bit_slip,
    input  [11:0]     orbit_length,

    output [4:0]      write_address,    // {slot, word}
    output [71:0]     write_code,
    output [4:0]      fresh,            // slots written by the last three frames
    output [3:0]      status            // {heartbeat, loss toggle, error toggle, locked}
);

    localparam [11:0] NO_TAG = 12'hFFF;
    localparam [9:0]  CHECK_CONSTANT = 10'h0EE;
    localparam [2:0]  SLOT_ZERO = 3'd3;
    localparam [2:0]  SLOT_ONE = 3'd4;
    localparam [2:0]  SLOT_SPARE = 3'd5;  // written, never read

    // Cycles from the word-0 cycle of a frame to the edge that applies its check: aligned word, two partial
    // syndromes, result.
    localparam UPDATE_CYCLES = 4;

    // STATE LAYOUT
    // Reset group: {X[11:0], bc0_seen, age3, age2, age1, passes[2:0], locked, offset[3:0]}
    localparam STATE_W = 12 + 1 + 21 + 3 + 1 + 4;
    // Free group, never reset: {loss toggle, error toggle, heartbeat, p[1:0]}
    localparam FREE_W = 5;
    localparam [6:0] AGE_NONE = 7'd64;

    wire [3*STATE_W-1:0] state_voted;
    wire [3*STATE_W-1:0] state_next;
    wire [3*FREE_W-1:0]  free_voted;
    wire [3*FREE_W-1:0]  free_next;

    // CONSTANT INPUTS
    // Each copy of the crossing counter wraps at its own copy, so an upset cannot renumber the arm.
    wire [35:0] orbit_last_voted;

    tmr_reg #(.WIDTH(12), .RESET_VALUE(0)) orbit_last_reg (
        .clk(sclk),
        .reset(3'b000),
        .next({3{orbit_length - 12'd1}}),
        .voted(orbit_last_voted)
    );

    wire [11:0] orbit_last = orbit_last_voted[11:0];

    // FRAME EVENT
    // Frame check result taken by each copy of the link state:
    // {numbering[4:0], xset[1:0], offset[3:0], bc0, pass, valid, run offset[3:0], run[1:0]}
    localparam CHECK_W = 20;
    localparam XSET_W = 2;              // xset_of gives at most 3
    wire [3*CHECK_W-1:0] check_voted;
    wire [3*CHECK_W-1:0] check_next;

    // STEP
    function [STATE_W+FREE_W-1:0] link_step;
        input [STATE_W-1:0] state;
        input [FREE_W-1:0]  free;
        input               here;           // valid at the offset of the state
        input               pass;
        input               bc0_bit;
        input               recent;         // third failure back below age 63
        input [11:0]        xset;
        input               at_last;        // X is at ORBIT_LENGTH - 1
        reg [11:0] x;
        reg        seen;
        reg [6:0]  age1, age2, age3;
        reg [2:0]  passes;
        reg        lock;
        reg [3:0]  offset;
        reg        loss_toggle, error_toggle, heartbeat;
        reg [1:0]  p;
        reg        renumber;
        begin
            {x, seen, age3, age2, age1, passes, lock, offset} = state;
            {loss_toggle, error_toggle, heartbeat, p} = free;

            // A passing BC0 frame renumbers when the link is locked after it, which a pass does not
            // change unless it is the eighth while hunting.
            renumber = here && pass && bc0_bit && (lock || passes == 3'd7);

            if (p == 2'd2) begin
                x = at_last ? 12'd0 : x + 12'd1;
                heartbeat = !heartbeat;
            end

            if (here) begin
                if (lock) begin
                    age1 = (age1 == AGE_NONE) ? age1 : age1 + 7'd1;
                    age2 = (age2 == AGE_NONE) ? age2 : age2 + 7'd1;
                    age3 = (age3 == AGE_NONE) ? age3 : age3 + 7'd1;
                    if (!pass) begin
                        error_toggle = !error_toggle;
                        if (recent) begin
                            lock = 1'b0;
                            offset = (offset == 4'd11) ? 4'd0 : offset + 4'd1;
                            passes = 3'd0;
                            loss_toggle = !loss_toggle;
                        end else begin
                            age3 = age2;
                            age2 = age1;
                            age1 = 7'd0;
                        end
                    end
                end else if (pass) begin
                    if (passes == 3'd7) begin
                        lock = 1'b1;
                        passes = 3'd0;
                        age1 = AGE_NONE;
                        age2 = AGE_NONE;
                        age3 = AGE_NONE;
                    end else
                        passes = passes + 3'd1;
                end else begin
                    offset = (offset == 4'd11) ? 4'd0 : offset + 4'd1;
                    passes = 3'd0;
                end
            end

            if (renumber) begin
                x = xset;
                seen = 1'b1;
            end

            p = (p == 2'd2) ? 2'd0 : p + 2'd1;
            link_step = {x, seen, age3, age2, age1, passes, lock, offset,
                         loss_toggle, error_toggle, heartbeat, p};
        end
    endfunction

    // WRAP FLAG
    // The compare of X with the orbit end is taken a cycle ahead. X moves only on a step, after which the
    // flag is not used for two cycles, or when set by a BC0 or a reset, to 3 at most, which is never the
    // orbit end because ORBIT_LENGTH is at least 32.
    wire [2:0] wrap_voted, wrap_next;

    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : copies
            wire [CHECK_W-1:0] check = check_voted[copy*CHECK_W +: CHECK_W];
            wire [STATE_W-1:0] state = state_voted[copy*STATE_W +: STATE_W];
            wire               renumber = check[18] && check[7] && check[8] && (state[4] || state[7:5] == 3'd7);

            assign {state_next[copy*STATE_W +: STATE_W], free_next[copy*FREE_W +: FREE_W]} =
                link_step(state, free_voted[copy*FREE_W +: FREE_W],
                          check[18], check[7], check[8], check[19], {{12-XSET_W{1'b0}}, check[14:13]},
                          wrap_voted[copy]);

            assign wrap_next[copy] = !arm_reset[copy] && !renumber &&
                                     state[STATE_W-1 -: 12] == orbit_last_voted[12*copy +: 12];
        end
    endgenerate

    tmr_reg #(.WIDTH(1), .RESET_VALUE(0)) wrap_reg (
        .clk(sclk),
        .reset(3'b000),
        .next(wrap_next),
        .voted(wrap_voted)
    );

    tmr_reg #(.WIDTH(STATE_W), .RESET_VALUE({12'd0, 1'b0, AGE_NONE, AGE_NONE, AGE_NONE, 3'd0, 1'b0, 4'd0}))
    state_reg (
        .clk(sclk),
        .reset(arm_reset),
        .next(state_next),
        .voted(state_voted)
    );

    tmr_reg #(.WIDTH(FREE_W), .RESET_VALUE(0)) free_reg (
        .clk(sclk),
        .reset(3'b000),
        .next(free_next),
        .voted(free_voted)
    );

    wire [STATE_W-1:0] state_a = state_voted[STATE_W-1:0];
    wire [FREE_W-1:0]  free_a  = free_voted[FREE_W-1:0];
    wire [11:0] x_a      = state_a[STATE_W-1 -: 12];
    wire [3:0]  offset_a = state_a[3:0];

    assign status = {free_a[2], free_a[4], free_a[3], state_a[4]};

    // EXTRACTION OFFSET
    // Offset o places word j of a frame in the cycle where p = (G + j) mod 3, with G = ceil(o / 4), and its
    // last bit d = (-o) mod 4 bits before the newest gearing bit. The offset used for extraction is reloaded
    // only at the end of a complete frame. A check is applied a frame too late to steer the next frame, so
    // while hunting with no pass counted the next frame is already taken one bit on, where a failure of the
    // frame just ended will put the offset. A pass makes that frame stale and it is ignored.
    //
    // The framing, alignment and frame registers feed the link state, so each is triplicated and every copy
    // follows its own copy of the link state. Only the lane shifts and the frame data stay single.

    // {xset[1:0], g3, g[1:0], offset[3:0], run[1:0]}
    localparam EXTRACT_W = 11;
    // {xset[1:0], g3, offset[3:0], j[1:0]}
    localparam ALIGN_W = 9;
    // {fresh[4:0], xset[1:0], bc0, jump prior, slot prior[2:0], slot[2:0]}
    localparam FRAME_W = 15;

    wire [3*EXTRACT_W-1:0] extract_voted, extract_next;
    wire [3*ALIGN_W-1:0]   align_voted, align_next;
    wire [3*FRAME_W-1:0]   frame_voted, frame_next;
    wire [2:0]             step_voted, step_next;

    function [11:0] xset_of;
        input [1:0] g;
        input       g3;
        integer i;
        reg [11:0] count;
        begin
            count = {11'd0, g3};
            for (i = 0; i <= UPDATE_CYCLES; i = i + 1)
                if (({30'd0, g} + i) % 3 == 2)
                    count = count + 12'd1;
            xset_of = count;
        end
    endfunction

    function [4:0] slot_flag(input [2:0] slot);
        slot_flag = (slot == SLOT_SPARE) ? 5'd0 : 5'd1 << slot;
    endfunction

    // ALIGNMENT
    reg [51:0] word_1, word_2;
    reg [51:0] aligned;
    wire [51:0] aligned_next;
    reg [38:0] extract_shift = 39'd0;   // lane l at bits 3l+2:3l, d plus bit slip

    function [3:0] extract;
        input [11:0] history;           // newest bit highest
        input [2:0]  shift;
        reg   [11:0] moved;
        begin
            moved = history >> (4'd8 - {1'b0, shift});
            extract = moved[3:0];
        end
    endfunction

    // NUMBERING
    // Frame number n = X - [G = 3] at the word-0 cycle, where X is the arm crossing counter. A frame that
    // follows a passing BC0 frame is numbered 1 directly, because X is set only when that check is applied.
    //
    // X and X-1 of the word-0 cycle are taken from X one cycle earlier, which is one less after a cycle
    // with p = 2. Only the BC0 setting breaks this, and it falls on a frame that is numbered 1 directly.
    // These registers only number and place the frame of the crossing, so they are pipeline data.
    reg  [11:0] x_prior, x_prior_inc, x_prior_dec;
    reg  [11:0] x_same, x_before;
    reg  [2:0]  slot_same, slot_before;

    wire        stepped   = free_a[1:0] == 2'd0;
    wire [11:0] x_now     = stepped ? x_prior_inc : x_prior;
    wire [11:0] x_now_dec = stepped ? x_prior : x_prior_dec;

    // The slots of the three registered numbers are formed before the step select, to keep the select
    // last.
    wire [2:0]  slot_x_prior, slot_x_inc, slot_x_dec;

    arm_rx_slot slot_of_prior (.number(x_prior), .slot(slot_x_prior));
    arm_rx_slot slot_of_inc (.number(x_prior_inc), .slot(slot_x_inc));
    arm_rx_slot slot_of_dec (.number(x_prior_dec), .slot(slot_x_dec));

    always @(posedge sclk) begin
        x_prior <= x_a;
        x_prior_inc <= (x_a == orbit_last) ? 12'd0 : x_a + 12'd1;
        x_prior_dec <= (x_a == 12'd0) ? orbit_last : x_a - 12'd1;
        x_same <= x_now;
        x_before <= x_now_dec;
        slot_same <= stepped ? slot_x_inc : slot_x_prior;
        slot_before <= stepped ? slot_x_prior : slot_x_dec;
    end

    wire bc0_raw = aligned[48];

    // FRAME CHECK
    reg  [9:0] partial;
    wire [9:0] part0, part1, part2_low, part2_high;

    arm_rx_syndrome #(.WORD(0)) syndrome0 (.data(aligned), .part(part0));
    arm_rx_syndrome #(.WORD(1)) syndrome1 (.data(aligned), .part(part1));

    // The part of word 2 is taken one edge ahead from the unregistered aligned word, so the result needs
    // only the compare. It is formed as two halves of seven and six lanes, which XOR to the whole because
    // the code is linear, so each tree behind the lane select is one LUT level shorter.
    arm_rx_syndrome #(.WORD(2)) syndrome2_low (.data({24'd0, aligned_next[27:0]}), .part(part2_low));
    arm_rx_syndrome #(.WORD(2)) syndrome2_high (.data({aligned_next[51:28], 28'd0}), .part(part2_high));

    reg [19:0] part_last;               // {high, low}

    always @(posedge sclk)
        part_last <= {part2_high, part2_low};

    wire pass_now = (partial ^ part_last[9:0] ^ part_last[19:10]) == CHECK_CONSTANT;

    // COPIES
    // A frame is numbered 0 by its BC0 bit before its check is known. A BC0 frame that the count would not
    // number 0 goes to the spare slot, and when it passes, so does the frame after it. An early arm writes
    // word 0 of frame N+2 before the core reads N, so the new frames 0 and 1 of such a jump would otherwise
    // meet older frames of the same numbers in slots 0 to 4. The rule also keeps a failing frame with a
    // stray BC0 bit away from frame 0. Until the arm is locked and numbered, frames go to the spare slot
    // with an invalid tag. They must stay out of slots 0 to 4 too, because the good frame ahead of a lock
    // drop may still wait there.
    wire [2:0] frame_end, ready, after_bc0;
    wire [8:0] slot_start;              // {c,b,a}
    wire [11:0] target_all;             // {c,b,a} of target[3:0]

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : framing
            wire [STATE_W-1:0]   state = state_voted[copy*STATE_W +: STATE_W];
            wire [FREE_W-1:0]    free = free_voted[copy*FREE_W +: FREE_W];
            wire [EXTRACT_W-1:0] extraction = extract_voted[copy*EXTRACT_W +: EXTRACT_W];
            wire [ALIGN_W-1:0]   alignment = align_voted[copy*ALIGN_W +: ALIGN_W];
            wire [FRAME_W-1:0]   frame = frame_voted[copy*FRAME_W +: FRAME_W];
            wire [CHECK_W-1:0]   check = check_voted[copy*CHECK_W +: CHECK_W];

            // extraction
            wire [1:0] p = free[1:0];
            wire [3:0] offset = state[3:0];
            wire [1:0] run = extraction[1:0];
            wire [3:0] extract_offset = extraction[5:2];
            wire [1:0] extract_g = extraction[7:6];
            wire [1:0] j = (p >= extract_g) ? p - extract_g : p + 2'd3 - extract_g;
            wire       ends = j == 2'd2 && run == 2'd2;
            wire       step_ahead = step_voted[copy];
            wire [3:0] target = !step_ahead ? offset : (offset == 4'd11) ? 4'd0 : offset + 4'd1;
            wire [3:0] ceil_sum = target + 4'd3;
            wire [1:0] ceil_quarter = ceil_sum[3:2];
            wire [1:0] target_g = (ceil_quarter == 2'd3) ? 2'd0 : ceil_quarter;
            wire [11:0] target_xset = xset_of(target_g, ceil_quarter == 2'd3);
            wire [1:0] run_next = (j == 2'd0) ? 2'd1 : (j == run) ? run + 2'd1 : 2'd0;

            assign frame_end[copy] = ends;
            assign target_all[4*copy +: 4] = target;
            assign extract_next[copy*EXTRACT_W +: EXTRACT_W] =
                ends ? {target_xset[XSET_W-1:0], ceil_quarter == 2'd3, target_g, target, run_next} :
                       {extraction[EXTRACT_W-1:2], run_next};

            assign align_next[copy*ALIGN_W +: ALIGN_W] =
                {extraction[10:8], extract_offset, j};

            // The step ahead is registered a cycle early from the event and the state of the copy, because a
            // frame ends in the cycle right after its event is applied. Two frame ends are never adjacent, so
            // the extraction offset does not change on that edge.
            wire [3:0] offset_up = (offset == 4'd11) ? 4'd0 : offset + 4'd1;
            wire       advance = check[18] && !check[7] && (!state[4] || check[19]);
            wire       stays = !state[4] && state[7:5] == 3'd0 && !(check[18] && check[7]);

            assign step_next[copy] = arm_reset[copy] ? extract_offset == 4'd0 :
                                     advance ? extract_offset == offset_up : stays && extract_offset == offset;

            // frame slot
            wire [1:0] aligned_j = alignment[1:0];
            wire [3:0] aligned_offset = alignment[5:2];
            wire       aligned_g3 = alignment[6];
            wire [2:0] slot = frame[2:0];
            wire [2:0] slot_prior = frame[5:3];
            wire       jump_prior = frame[6];
            wire       event_valid = check[6];
            wire       event_pass = check[7];
            wire       event_bc0 = check[8];
            wire       after = event_valid && event_pass && event_bc0;
            wire [2:0] slot_x = aligned_g3 ? slot_before : slot_same;
            wire       seen_now = state[STATE_W-13];
            wire       jump = bc0_raw && (after || seen_now && slot_x != SLOT_ZERO);
            wire [2:0] slot_n = (jump || after && jump_prior) ? SLOT_SPARE :
                                bc0_raw ? SLOT_ZERO : after ? SLOT_ONE : slot_x;
            // Numbered after the event that this cycle applies. The terms for a pass, a failure and no
            // event are formed with the check one edge earlier, from the BC0 bit of the aligned word ahead
            // of its register and from the link state, which already has the values it holds here because
            // no event is applied in the cycle before an event.
            wire       here = check[18];
            wire       numbered = !here ? check[15] : event_pass ? check[17] : check[16];
            wire [2:0] start = numbered ? slot_n : SLOT_SPARE;

            // A slot stays fresh while it holds one of the last three frames started, the reuse distance
            // of the slots 0 to 2. The flags change with the write of word 0 and are sampled by the core on
            // the edge that reads word 0, so that the slots of frames 0 and 1 expire as if they were
            // rewritten three frames later, and a frame left behind by a BC0 jump or the orbit wrap is never
            // used late. The spare slot has no flag.
            wire [4:0] fresh_next = slot_flag(start) | slot_flag(slot) | slot_flag(slot_prior);

            assign ready[copy] = numbered;
            assign after_bc0[copy] = after;
            assign slot_start[3*copy +: 3] = start;
            assign frame_next[copy*FRAME_W +: FRAME_W] =
                (aligned_j == 2'd0) ? {fresh_next, alignment[8:7], bc0_raw, jump, slot, start} : frame;

            // frame check
            wire [1:0] check_run = check[1:0];
            wire [3:0] run_offset = check[5:2];
            wire       same_offset = aligned_offset == run_offset;

            // Event terms taken from the state that the next cycle will hold, which is the reset value
            // after a reset of the copy. The third failure back is still within 64 frames after the
            // event's ageing when it is below 63 now, and ages never pass AGE_NONE, so it is decoded
            // from the bits without an adder.
            wire       valid_next = aligned_j == 2'd2 && check_run == 2'd2 && same_offset;
            wire       live = !arm_reset[copy];
            wire       lock_now = state[4];
            wire       full_count = state[7:5] == 3'd7;
            wire       recent = !state[28] && !(&state[27:22]);
            wire       bc0_ahead = aligned_next[48];
            wire [4:0] numbering = {live && recent,
                                    valid_next && aligned_offset == (live ? offset : 4'd0),
                                    live && (lock_now || full_count) && (seen_now || frame[7] || bc0_ahead),
                                    live && lock_now && !recent && (seen_now || bc0_ahead),
                                    live && lock_now && (seen_now || bc0_ahead)};

            assign check_next[copy*CHECK_W +: CHECK_W] =
                {numbering, frame[9:8], aligned_offset, frame[7], pass_now, valid_next,
                 (aligned_j == 2'd0) ? aligned_offset : run_offset,
                 (aligned_j == 2'd0) ? 2'd1 : (aligned_j == check_run && same_offset) ? check_run + 2'd1 : 2'd0};
        end
    endgenerate

    tmr_reg #(.WIDTH(EXTRACT_W), .RESET_VALUE(0)) extract_reg (
        .clk(sclk),
        .reset(3'b000),
        .next(extract_next),
        .voted(extract_voted)
    );

    tmr_reg #(.WIDTH(1), .RESET_VALUE(0)) step_reg (
        .clk(sclk),
        .reset(3'b000),
        .next(step_next),
        .voted(step_voted)
    );

    tmr_reg #(.WIDTH(ALIGN_W), .RESET_VALUE(0)) align_reg (
        .clk(sclk),
        .reset(3'b000),
        .next(align_next),
        .voted(align_voted)
    );

    tmr_reg #(.WIDTH(FRAME_W), .RESET_VALUE(0)) frame_reg (
        .clk(sclk),
        .reset(3'b000),
        .next(frame_next),
        .voted(frame_voted)
    );

    tmr_reg #(.WIDTH(CHECK_W), .RESET_VALUE(0)) check_reg (
        .clk(sclk),
        .reset(3'b000),
        .next(check_next),
        .voted(check_voted)
    );

    // VOTED COPY A
    wire [1:0]  aligned_j = align_voted[1:0];
    wire [3:0]  event_offset = check_voted[12:9];
    wire        event_valid = check_voted[6];
    wire        event_pass = check_voted[7];
    wire        event_bc0 = check_voted[8];
    wire [2:0]  frame_slot = frame_voted[2:0];

    assign fresh = frame_voted[14:10];

    // LANE SHIFTS AND FRAME DATA
    wire [11:0] number_x = align_voted[6] ? x_before : x_same;
    wire [11:0] number = bc0_raw ? 12'd0 : after_bc0[0] ? 12'd1 : number_x;
    wire [1:0]  tail_bits = 2'd0 - target_all[1:0];
    reg  [11:0] frame_tag;

    genvar lane;
    generate
        for (lane = 0; lane < 13; lane = lane + 1) begin : lanes
            assign aligned_next[4*lane +: 4] =
                extract({word[4*lane +: 4], word_1[4*lane +: 4], word_2[4*lane +: 4]}, extract_shift[3*lane +: 3]);

            always @(posedge sclk)
                if (frame_end[0])
                    extract_shift[3*lane +: 3] <= {1'b0, tail_bits} + {1'b0, bit_slip[2*lane +: 2]};
        end
    endgenerate

    always @(posedge sclk) begin
        word_1 <= word;
        word_2 <= word_1;
        aligned <= aligned_next;
        if (aligned_j == 2'd0)
            frame_tag <= ready[0] ? number : NO_TAG;

        case (aligned_j)
            2'd0: partial <= part0;
            2'd1: partial <= partial ^ part1;
            default: partial <= partial;
        endcase
    end

    // DESKEW WRITE
    // The check bits are encoded one edge ahead from the inputs of the aligned word and of the tag field, so
    // the block RAM data comes from registers. The code is linear, so the word and the tag are encoded apart
    // and their check bits XORed after the registers, which keeps the alignment voters out of the word's
    // trees. The word is encoded as two halves of seven and six lanes in the same way, so that each tree
    // behind the lane select is one LUT level shorter. Word 2 never follows word 0, so frame_tag does not
    // change on the edge that loads the tag field.
    wire        tag_enable = align_next[1:0] == 2'd2;
    wire [71:0] word_code_low, word_code_high, tag_code;
    reg  [11:0] tag_field;
    reg  [15:0] word_checks;            // {high, low}
    reg  [7:0]  tag_checks;

    secded_enc #(.DATA_W(64)) word_encoder_low (
        .data({36'd0, aligned_next[27:0]}),
        .code(word_code_low)
    );

    secded_enc #(.DATA_W(64)) word_encoder_high (
        .data({12'd0, aligned_next[51:28], 28'd0}),
        .code(word_code_high)
    );

    secded_enc #(.DATA_W(64)) tag_encoder (
        .data({frame_tag, 52'd0}),
        .code(tag_code)
    );

    // Overall parity of the word taken straight from the data bits (those at a codeword position with an
    // even number of ones), so that it does not wait for the check bits.
    /*verilator coverage_off*/
    function [51:0] parity_mask(input integer width);
        integer position, j, ones, rest;
        begin
            parity_mask = 52'd0;
            j = 0;
            for (position = 3; j < width; position = position + 1)
                if ((position & (position - 1)) != 0) begin
                    ones = 0;
                    for (rest = position; rest != 0; rest = rest >> 1)
                        ones = ones + (rest & 1);
                    parity_mask[j] = ones % 2 == 0;
                    j = j + 1;
                end
        end
    endfunction
    /*verilator coverage_on*/

    localparam [51:0] WORD_PARITY = parity_mask(52);

    wire word_parity_low = ^(aligned_next[27:0] & WORD_PARITY[27:0]);
    wire word_parity_high = ^(aligned_next[51:28] & WORD_PARITY[51:28]);

    always @(posedge sclk) begin
        tag_field <= tag_enable ? frame_tag : 12'd0;
        word_checks <= {word_parity_high, word_code_high[70:64], word_parity_low, word_code_low[70:64]};
        tag_checks <= tag_enable ? tag_code[71:64] : 8'd0;
    end

    assign write_address = {(aligned_j == 2'd0) ? slot_start[2:0] : frame_slot, aligned_j};
    assign write_code = {word_checks[15:8] ^ word_checks[7:0] ^ tag_checks, tag_field, aligned};

endmodule

// Deskew buffer, core side read, frame check and the arm candidate bus.
module arm_rx_core (
    // ARM DOMAIN WRITE
    input              sclk,
    input  [4:0]       write_address,
    input  [71:0]      write_code,
    input  [4:0]       fresh,
    input  [3:0]       link_status,

    // CORE
    input              clk,
    input  [2:0]       reset,
    input  [11:0]      orbit_length,
    input  [11:0]      crossing,
    input              settling,
    input              vertex_good,
    input              vertex_bc0,
    input      [155:0] play_frame,
    input              play_valid,

    output reg [143:0] cand_early,
    output reg [143:0] cand,
    output reg         frame_good,
    output reg         bc0,
    output reg [155:0] stored_frame,
    output reg         present,
    output     [155:0] checked_frame,

    output             locked,
    output [2:0]       crc_error,
    output [2:0]       lock_loss
);

    localparam [9:0] CHECK_CONSTANT = 10'h0EE;
    localparam [2:0] SLOT_ZERO = 3'd3;

    // DESKEW BUFFER
    // Five crossing slots and a spare of three 64-bit words. A slot is chosen from the crossing number by
    // arm_rx_slot on both sides, and word 2 carries the crossing number it was written under.
    (* ram_style = "block" *) reg [71:0] memory [0:31];

    integer i;
    initial
        for (i = 0; i < 32; i = i + 1)
            memory[i] = 72'd0;

    always @(posedge sclk)
        memory[write_address] <= write_code;

    reg  [71:0] read_raw;
    wire [4:0]  read_address;

    always @(posedge clk)
        read_raw <= memory[read_address];

    // CONTROL STATE
    // {run[2:0], gap[3:0], last heartbeat, last loss, last error, warm[2:0], phase[1:0]}
    localparam STATE_W = 15;
    wire [3*STATE_W-1:0] state_voted;
    wire [3*STATE_W-1:0] state_next;
    wire [11:0]          status_voted;  // link status, three synchronized copies {c,b,a}

    tmr_sync #(.WIDTH(4), .STAGES(2)) status_sync (
        .clk(clk),
        .reset(3'b000),
        .async_in(link_status),
        .voted(status_voted)
    );

    // The heartbeat toggles once per arm crossing. The arm is alive once six toggles have been seen
    // without a gap, which covers the four crossings in which the link replaces every old entry.
    function [STATE_W-1:0] core_step;
        input [STATE_W-1:0] state;
        input [3:0]         status_now;
        reg [2:0] run, warm;
        reg [3:0] gap;
        reg       heartbeat, loss, error;
        reg [1:0] phase;
        begin
            {run, gap, heartbeat, loss, error, warm, phase} = state;
            if (status_now[3] != heartbeat) begin
                gap = 4'd0;
                run = (run == 3'd7) ? run : run + 3'd1;
            end else if (gap == 4'd9)
                run = 3'd0;
            else
                gap = gap + 4'd1;
            if (phase == 2'd2 && warm != 3'd4)
                warm = warm + 3'd1;
            phase = (phase == 2'd2) ? 2'd0 : phase + 2'd1;
            core_step = {run, gap, status_now[3], status_now[2], status_now[1], warm, phase};
        end
    endfunction

    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : copies
            assign state_next[copy*STATE_W +: STATE_W] =
                core_step(state_voted[copy*STATE_W +: STATE_W], status_voted[4*copy +: 4]);
        end
    endgenerate

    tmr_reg #(.WIDTH(STATE_W), .RESET_VALUE(0)) state_reg (
        .clk(clk),
        .reset(reset),
        .next(state_next),
        .voted(state_voted)
    );

    wire [STATE_W-1:0] state_a = state_voted[STATE_W-1:0];
    wire [1:0] phase = state_a[1:0];
    wire [1:0] phase_b = state_voted[STATE_W +: 2];
    wire       warm  = state_a[4:2] == 3'd4;
    wire       alive = state_a[14:12] >= 3'd6;

    // STATUS
    // Each counter copy counts from its own copy of the status and of the state. The pulses are cleared
    // by the reset of their copy, and the pipeline registers below by the vote of the three resets.
    wire [5:0] pulse_voted, pulse_next;     // {c,b,a} of {lock loss, CRC error}
    wire       reset_voted;

    tmr_vote reset_vote (.a(reset[0]), .b(reset[1]), .c(reset[2]), .y(reset_voted));

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : pulses
            wire [STATE_W-1:0] state = state_voted[copy*STATE_W +: STATE_W];
            wire [3:0]         status = status_voted[4*copy +: 4];
            wire               warm_copy = state[4:2] == 3'd4;

            assign pulse_next[2*copy +: 2] = {warm_copy && status[2] != state[6], warm_copy && status[1] != state[5]};
            assign crc_error[copy] = pulse_voted[2*copy];
            assign lock_loss[copy] = pulse_voted[2*copy+1];
        end
    endgenerate

    tmr_reg #(.WIDTH(2), .RESET_VALUE(0)) pulse_reg (
        .clk(clk),
        .reset(reset),
        .next(pulse_next),
        .voted(pulse_voted)
    );

    assign locked = status_voted[0];

    // READ ADDRESS
    // The crossing number of N is only held from cycle 5, so the slot of N is predicted from N-1 and
    // corrected in cycle 4 by the vertex BC0 exactly as the crossing sync will count. In a crossing where
    // the local counter has jumped and in the one after it, a frame of the old numbering may still hold
    // the number in its fresh slot, so the entry is taken as stale.
    reg  [11:0] orbit_last;
    reg  [11:0] crossing_next;
    reg  [2:0]  slot_following;
    reg  [2:0]  slot_read;
    reg  [4:0]  fresh_read = 5'd0;
    reg         fresh_entry = 1'b0;
    wire [2:0]  slot_next_now;

    wire        resync = vertex_good && vertex_bc0;
    wire [2:0]  slot_now = resync ? SLOT_ZERO : slot_following;

    arm_rx_slot slot_of_next (.number(crossing_next), .slot(slot_next_now));

    always @(posedge clk) begin
        orbit_last <= orbit_length - 12'd1;
        crossing_next <= (crossing == orbit_last) ? 12'd0 : crossing + 12'd1;
        slot_following <= slot_next_now;
        if (phase == 2'd1) begin
            slot_read <= slot_now;
            fresh_read <= fresh;
        end
        if (phase == 2'd0)
            fresh_entry <= fresh_read[slot_read];
        else if (phase == 2'd1 && settling)
            fresh_entry <= 1'b0;
    end

    assign read_address = (phase == 2'd1) ? {slot_now, 2'd0} :
                          (phase == 2'd2) ? {slot_read, 2'd1} : {slot_read, 2'd2};

    // DECODE
    // The first XOR level of the syndrome is taken from the block RAM output in the cycle that registers
    // it, where the core clock leaves time, so the decode of each word is one LUT level shorter.
    reg  [71:0] raw;
    reg  [69:0] raw_groups;
    wire [69:0] read_groups;
    wire [63:0] decoded;
    wire [51:0] play_word;              // played word of the phase
    wire [6:0]  syndrome;
    wire        parity_error;
    reg  [63:0] word0, word1, word2;
    reg  [23:0] checks;                 // {parity error, syndrome} of words 2, 1, 0

    arm_rx_groups groups (.code(read_raw), .groups(read_groups));

    always @(posedge clk) begin
        raw <= read_raw;
        raw_groups <= read_groups;
    end

    arm_rx_decode decoder (
        .code(raw),
        .groups(raw_groups),
        .replace(play_valid),
        .replacement(play_word),
        .data(decoded),
        .syndrome(syndrome),
        .parity_error(parity_error)
    );

    // PLAYBACK
    // A played-back frame replaces the three deskew words ahead of the check and is taken as present,
    // numbered and free of errors, so only its own CRC and sync-error bit decide.
    function [51:0] frame_word;
        input [155:0] bits;
        input integer j;
        integer l;
        begin
            for (l = 0; l < 13; l = l + 1)
                frame_word[4*l +: 4] = bits[12*l + 4*j +: 4];
        end
    endfunction

    wire [51:0] play_word0 = frame_word(play_frame, 0);
    wire [51:0] play_word1 = frame_word(play_frame, 1);
    wire [51:0] play_word2 = frame_word(play_frame, 2);
    reg         replaced = 1'b0;        // word 0 in the check came from playback
    reg         replaced_check = 1'b0;

    // The decoder takes the played word in place of the stored one, so the select costs no LUT level.
    assign play_word = (phase == 2'd0) ? play_word0 : (phase == 2'd1) ? play_word1 : play_word2;

    always @(posedge clk)
        case (phase)
            2'd0: begin
                word0 <= decoded;
                checks[7:0] <= {parity_error, syndrome};
                replaced <= play_valid;
                replaced_check <= replaced;
            end
            2'd1: begin
                word1 <= decoded;
                checks[15:8] <= {parity_error, syndrome};
            end
            default: begin
                word2 <= decoded;
                checks[23:16] <= {parity_error, syndrome};
            end
        endcase

    function double_error;
        input [7:0] check;
        double_error = check[7] ? check[6:0] > 7'd71 : check[6:0] != 7'd0;
    endfunction

    // CHECK AND UNPACK
    reg [9:0]  partial;
    reg [11:0] number;
    reg        tag_match;
    reg        no_double;
    reg [1:0]  flags;                   // {sync-error, BC0}
    reg [143:0] cand_checked;           // frame bits 143:0
    reg [11:0] tail_early;              // frame bits 155:144

    wire [9:0] part0, part1, part2;

    arm_rx_syndrome #(.WORD(0)) syndrome0 (.data(word0[51:0]), .part(part0));
    arm_rx_syndrome #(.WORD(1)) syndrome1 (.data(word1[51:0]), .part(part1));
    arm_rx_syndrome #(.WORD(2)) syndrome2 (.data(word2[51:0]), .part(part2));

    // Word j holds bits 4j to 4j+3 of every lane, lane l at bits 4l+3:4l.
    function [155:0] frame_bits;
        input [51:0] w0, w1, w2;
        integer l;
        begin
            for (l = 0; l < 13; l = l + 1)
                frame_bits[12*l +: 12] = {w2[4*l +: 4], w1[4*l +: 4], w0[4*l +: 4]};
        end
    endfunction

    wire [155:0] frame = frame_bits(word0[51:0], word1[51:0], word2[51:0]);
    wire [155:0] frame_early = frame_bits(word0[51:0], word1[51:0], decoded[51:0]);

    always @(posedge clk) begin
        case (phase)
            2'd1: partial <= part0;
            2'd2: partial <= partial ^ part1;
            default: partial <= partial ^ part2;
        endcase

        if (phase == 2'd1)
            number <= crossing;

        if (phase == 2'd2) begin
            cand_checked <= frame_early[143:0];
            tail_early <= frame_early[155:144];
        end

        // The calibration multipliers get a register of their own, so that the placer can put it next to
        // them. It loads on the phase of voter B, which keeps synthesis from merging it with cand_checked.
        if (phase_b == 2'd2)
            cand_early <= frame_early[143:0];

        if (phase == 2'd0) begin
            flags <= frame[145:144];
            tag_match <= replaced || word2[63:52] == number && fresh_entry;
            no_double <= replaced || !double_error(checks[7:0]) && !double_error(checks[15:8]) &&
                         !double_error(checks[23:16]);
        end

        if (reset_voted) begin
            frame_good <= 1'b0;
            bc0 <= 1'b0;
        end else if (phase == 2'd1) begin
            cand <= cand_checked;
            frame_good <= (warm && alive || replaced_check) && tag_match && no_double && !flags[1] &&
                          partial == CHECK_CONSTANT;
            bc0 <= (warm && alive || replaced_check) && tag_match && no_double && !flags[1] &&
                   partial == CHECK_CONSTANT && flags[0];
        end
    end

    // READOUT FRAME
    // Kept whatever its sync-error bit says, and zero when missing or failing its check.
    wire passed = (warm && alive || replaced_check) && tag_match && no_double && partial == CHECK_CONSTANT;

    assign checked_frame = {tail_early, cand_checked};

    always @(posedge clk)
        if (reset_voted) begin
            stored_frame <= 156'd0;
            present <= 1'b0;
        end else if (phase == 2'd1) begin
            stored_frame <= passed ? {tail_early, cand_checked} : 156'd0;
            present <= passed;
        end

endmodule

// SECDED decode of a deskew word in the code of the library decoder. The correction follows the syndrome
// alone, so the 72-bit overall parity stays out of the data path and only classifies the error. A double
// error can then flip one data bit, which does not matter because its frame is dropped.
module arm_rx_decode (
    input  [71:0] code,                 // {p, c[6:0], d[63:0]}
    input  [69:0] groups,               // arm_rx_groups of the code
    input         replace,              // pass replacement uncorrected in place of the data
    input  [51:0] replacement,
    output [63:0] data,
    output [6:0]  syndrome,
    output        parity_error
);

    /*verilator coverage_off*/
    function integer data_position(input integer j);
        integer position, count;
        begin
            data_position = 0;
            count = 0;
            for (position = 3; position < 72 && data_position == 0; position = position + 1)
                if ((position & (position - 1)) != 0) begin
                    if (count == j)
                        data_position = position;
                    count = count + 1;
                end
        end
    endfunction
    /*verilator coverage_on*/

    wire [15:0] low_match;
    wire [7:0]  high_match;

    // The replacement select is kept beside the syndrome trees, off the correction path.
    (* keep *) wire [63:0] base = replace ? {12'd0, replacement} : code[63:0];

    genvar i, j;
    generate
        // Each syndrome bit XORs its ten groups in a kept tree, so that it stays two LUT levels deep.
        for (i = 0; i < 7; i = i + 1) begin : check
            wire [9:0] first = groups[10*i +: 10];
            (* keep *) wire [2:0] second;

            assign second[0] = ^first[3:0];
            assign second[1] = ^first[7:4];
            assign second[2] = ^first[9:8];
            assign syndrome[i] = ^second;
        end

        // One-hot decode of the low four and the high three syndrome bits, shared by all data bits, so each
        // correction is a three-input function after them.
        for (i = 0; i < 16; i = i + 1) begin : low
            assign low_match[i] = syndrome[3:0] == i;
        end
        for (i = 0; i < 8; i = i + 1) begin : high
            assign high_match[i] = syndrome[6:4] == i && !replace;
        end

        for (j = 0; j < 64; j = j + 1) begin : correct
            localparam integer POSITION = data_position(j);
            assign data[j] = base[j] ^ (low_match[POSITION % 16] && high_match[POSITION / 16]);
        end
    endgenerate

    assign parity_error = ^code;

endmodule

// First level of the SECDED syndrome trees. Syndrome bit i is the XOR of groups 10i to 10i+9, each of at most
// four code bits.
module arm_rx_groups (
    input  [71:0] code,
    output [69:0] groups
);

    // Code bit of the k-th term of syndrome bit i, or 72 for no term
    function integer term(input integer i, input integer k);
        integer position, j, count;
        begin
            term = 72;
            count = 0;
            j = 0;
            for (position = 3; position < 72; position = position + 1)
                if ((position & (position - 1)) != 0) begin
                    if (((position >> i) & 1) != 0) begin
                        if (count == k)
                            term = j;
                        count = count + 1;
                    end
                    j = j + 1;
                end
            if (count == k)
                term = 64 + i;
        end
    endfunction

    wire [72:0] padded = {1'b0, code};

    genvar i, g;
    generate
        for (i = 0; i < 7; i = i + 1) begin : check
            for (g = 0; g < 10; g = g + 1) begin : group
                assign groups[10*i + g] = padded[term(i, 4*g)] ^ padded[term(i, 4*g+1)] ^ padded[term(i, 4*g+2)] ^
                                          padded[term(i, 4*g+3)];
            end
        end
    endgenerate

endmodule

// Deskew slot of a crossing number: 3 for number 0, 4 for number 1, n mod 3 for any other. A BC0 jump
// then never puts the new frames 0 and 1 over the two frames before it, which may still wait to be read
// when the arm is early, and the slots 0 to 2 are reused three frames later, across the orbit wrap too.
// Slot 5 of the buffer is the link's spare.
module arm_rx_slot (
    input  [11:0] number,
    output [2:0]  slot
);

    wire [1:0] mod3;

    arm_rx_mod3 number_mod3 (.value(number), .residue(mod3));

    assign slot = (number[11:1] != 11'd0) ? {1'b0, mod3} : number[0] ? 3'd4 : 3'd3;

endmodule

// Residue mod 3 of a 12-bit value. 16 = 1 mod 3, so the residues of the three nibbles simply add.
module arm_rx_mod3 (
    input  [11:0] value,
    output [1:0]  residue
);

    function [1:0] residue4;
        input [3:0] nibble;
        case (nibble)
            4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: residue4 = 2'd0;
            4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       residue4 = 2'd1;
            default:                              residue4 = 2'd2;
        endcase
    endfunction

    function [1:0] add3;
        input [1:0] a, b;
        case ({a, b})
            4'b00_00, 4'b01_10, 4'b10_01: add3 = 2'd0;
            4'b00_01, 4'b01_00, 4'b10_10: add3 = 2'd1;
            default:                      add3 = 2'd2;
        endcase
    endfunction

    assign residue = add3(add3(residue4(value[3:0]), residue4(value[7:4])), residue4(value[11:8]));

endmodule

// Part of the CRC-10 syndrome contributed by one 52-bit deskew word. The check passes when the three parts
// XOR to 0x0EE, the register contribution of the seed with the result inverted.
module arm_rx_syndrome #(
    parameter WORD = 0
) (
    input  [51:0] data,             // bit 4l+k is frame bit 12l + 4*WORD + k
    output [9:0]  part
);

    /*verilator coverage_off*/
    function [9:0] crc_shift;
        input [9:0] value;
        crc_shift = {value[8:0], 1'b0} ^ (value[9] ? 10'h233 : 10'h000);
    endfunction
    /*verilator coverage_on*/

    // Syndrome column of frame bit f: a payload bit is carried through the remaining shifts, a check bit
    // enters its own position. The columns are walked once from the last payload bit down.
    /*verilator coverage_off*/
    function [51:0] mask;
        input integer bit_index;
        integer f;
        reg [9:0] c;
        begin
            mask = 52'd0;
            c = 10'h233;
            for (f = 155; f >= 0; f = f - 1) begin
                if (f < 145)
                    c = crc_shift(c);
                if (f % 12 / 4 == WORD)
                    mask[4 * (f / 12) + f % 4] = (f >= 146) ? (f - 146 == bit_index) : c[bit_index];
            end
        end
    endfunction
    /*verilator coverage_on*/

    genvar b;
    generate
        for (b = 0; b < 10; b = b + 1) begin : bits
            localparam [51:0] MASK = mask(b);
            assign part[b] = ^(data & MASK);
        end
    endgenerate

endmodule
