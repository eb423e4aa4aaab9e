// Vertex bus receiver: capture in vtx80, frame check and calibration of the six vertex times.
module vertex_rx #(
    parameter PLAYBACK = 0                  // 1 takes the playback inputs
) (
    // VTX80
    input             vtx_clk,
    input  [43:0]     vtx_bus,

    // CORE
    input             clk,
    input  [2:0]      reset,
    input  [71:0]     vertex_gain,      // slot k at bits 12k+11:12k
    input  [71:0]     vertex_offset,    // slot k at bits 12k+11:12k, signed
    input  [89:0]     play_frames,      // {parity, B, parity, A}, held from cycle 3
    input             play_valid,

    output            vertex_good,      // held from cycle 4, voted
    output            vertex_bc0,
    output            vertex_accept,
    output reg [87:0] vertex_frames,    // {B, A} as received, A held from cycle 4 and B from cycle 5
    output reg [83:0] vertices          // held from cycle 16, slot k at bits 14k+13:14k
);

    // CAPTURE
    // Frame A is captured on the first vtx80 edge of the crossing and frame B on the second. Each then
    // moves into the holding register named by the select, one vtx80 period later, together with its parity.
    (* syn_useioff *) reg [43:0] capture = 44'd0;
    reg [44:0] hold0 = 45'd0;               // {odd parity, pins}
    reg [44:0] hold1 = 45'd0;

    wire [2:0] select_voted;

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b0)) select_reg (
        .clk(vtx_clk),
        .reset(3'b000),
        .next(~select_voted),
        .voted(select_voted)
    );

    always @(posedge vtx_clk) begin
        capture <= vtx_bus;
        if (select_voted[0])
            hold1 <= {^capture, capture};
        else
            hold0 <= {^capture, capture};
    end

    // The parity is taken at capture and does not cover an upset in a holding register, so the BC0 and
    // accept bits of each holding register are also kept in three copies.
    wire [5:0] control0_voted, control0_next;   // {c,b,a} of {accept, bc0}
    wire [5:0] control1_voted, control1_next;

    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : control_copy
            assign control0_next[2*copy +: 2] = select_voted[copy] ? control0_voted[2*copy +: 2] : capture[2:1];
            assign control1_next[2*copy +: 2] = select_voted[copy] ? capture[2:1] : control1_voted[2*copy +: 2];
        end
    endgenerate

    tmr_reg #(.WIDTH(2), .RESET_VALUE(0)) control0_reg (
        .clk(vtx_clk),
        .reset(3'b000),
        .next(control0_next),
        .voted(control0_voted)
    );

    tmr_reg #(.WIDTH(2), .RESET_VALUE(0)) control1_reg (
        .clk(vtx_clk),
        .reset(3'b000),
        .next(control1_next),
        .voted(control1_voted)
    );

    // CROSSING PHASE
    wire [5:0] phase_voted;

    function [1:0] phase_step;
        input [1:0] phase;
        phase_step = (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    endfunction

    tmr_reg #(.WIDTH(2), .RESET_VALUE(0)) phase_reg (
        .clk(clk),
        .reset(reset),
        .next({phase_step(phase_voted[5:4]), phase_step(phase_voted[3:2]), phase_step(phase_voted[1:0])}),
        .voted(phase_voted)
    );

    wire [1:0] phase = phase_voted[1:0];

    // FRAME B CHECK
    // Frame B is checked (odd parity, marker 0) straight from the capture register by core120 flops on the
    // falling edge in the middle of phase 0, because its holding register is written too close to the status
    // read. Status copy n takes check copy n without a voter, to keep that half-period path short. The
    // phase 0 flag is registered a cycle ahead for the same reason, and check copy n takes flag copy n
    // straight from its flop. The flag starts set, as the phase starts at 0.
    wire [2:0] frame_b_ok, frame_b_ok_copies, frame_b_ok_next;
    wire       frame_b_ok_now = ^capture && !capture[0];
    wire [2:0] check_phase_next, check_phase;

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : check_copy
            assign check_phase_next[copy] = reset[copy] || phase_voted[2*copy+1];
            assign frame_b_ok_next[copy] = check_phase[copy] ? frame_b_ok_now : frame_b_ok[copy];
        end
    endgenerate

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) check_phase_reg (
        .clk(clk),
        .reset(3'b000),
        .next(check_phase_next),
        .voted(),
        .copies(check_phase)
    );

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b0), .FALLING(1)) frame_b_check (
        .clk(clk),
        .reset(3'b000),
        .next(frame_b_ok_next),
        .voted(frame_b_ok),
        .copies(frame_b_ok_copies)
    );

    // SELECT SAMPLE
    // The select toggles on every vtx80 edge, so it has the same value at the same point of every crossing.
    // It is sampled at the crossing edge, half a vtx80 period from its changes, and in every cycle of a
    // core reset, so that the first read after the reset already knows which register holds frame A.
    wire [2:0] frame_a_index, frame_a_index_next;

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : select_copy
            assign frame_a_index_next[copy] = phase_voted[2*copy +: 2] == 2'd2 || reset[copy] ?
                                              ~select_voted[copy] : frame_a_index[copy];
        end
    endgenerate

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b0)) select_sample (
        .clk(clk),
        .reset(3'b000),
        .next(frame_a_index_next),
        .voted(frame_a_index)
    );

    // READ
    // With CLKOS2 at s eighths of a VCO period after CLKOS and the crossing edge at 96, frame A is written
    // at s + 48, frame B is captured at s + 48 and written at s + 96, and frame A of N+1 at s + 144. Frame B
    // is checked at 112, frame A and the check are read at 128 (the edge that opens cycle 4), frame B at 160.
    // At s = 24 the closest of these is the check, 10.4 ns after the capture and 2.1 ns before the next.
    wire [44:0] hold_a = frame_a_index[0] ? hold1 : hold0;
    wire [44:0] hold_b = frame_a_index[0] ? hold0 : hold1;
    wire        hold_a_good = hold_a[44] && hold_a[0];

    // Played frames come from core120 registers and are checked on their own, so the holding register
    // paths gain only the final select.
    wire        replace = PLAYBACK ? play_valid : 1'b0;
    wire        play_good = play_frames[44] && play_frames[0] && play_frames[89] && !play_frames[45];
    wire [44:0] frame_a = replace ? play_frames[44:0] : hold_a;
    wire [44:0] frame_b = replace ? play_frames[89:45] : hold_b;
    wire        good_now = replace ? play_good : hold_a_good && frame_b_ok[0];

    reg [77:0] raw0;                        // {valid, v_raw} of each slot
    reg        good0;

    function [77:0] vertex_fields;
        input [43:0] a, b;
        integer k;
        begin
            for (k = 0; k < 3; k = k + 1) begin
                vertex_fields[13*k +: 13] = a[3+13*k +: 13];
                vertex_fields[13*(k+3) +: 13] = b[3+13*k +: 13];
            end
        end
    endfunction

    // STATUS
    // The status renumbers the crossing counter and pushes accepts, so it is held in three copies, each
    // loaded at its own phase and cleared by its own reset. An upset in the rest of a holding register
    // makes the frame bad or spoils one vertex.
    wire [8:0] status_voted, status_next;   // {c,b,a} of {accept, bc0, good}

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : status_copy
            wire [1:0] held = frame_a_index[copy] ? control1_voted[2*copy +: 2] : control0_voted[2*copy +: 2];
            wire [1:0] control = replace ? play_frames[2:1] : held;
            wire       good = replace ? play_good : hold_a_good && frame_b_ok_copies[copy];

            assign status_next[3*copy +: 3] = phase_voted[2*copy +: 2] != 2'd0 ? status_voted[3*copy +: 3] :
                                              {good && control[1], good && control[0], good};
        end
    endgenerate

    tmr_reg #(.WIDTH(3), .RESET_VALUE(0)) status_reg (
        .clk(clk),
        .reset(reset),
        .next(status_next),
        .voted(status_voted)
    );

    assign {vertex_accept, vertex_bc0, vertex_good} = status_voted[2:0];

    // The vertex data are cleared by the vote of the three resets.
    wire reset_voted = reset[0] && reset[1] || reset[0] && reset[2] || reset[1] && reset[2];

    reg good_read;

    always @(posedge clk) begin
        if (phase == 2'd0) begin
            vertex_frames[43:0] <= frame_a[43:0];
            good_read <= good_now;
        end
        if (phase == 2'd1) begin
            vertex_frames[87:44] <= frame_b[43:0];
            raw0 <= vertex_fields(vertex_frames[43:0], frame_b[43:0]);
            good0 <= good_read;
        end
    end

    // DELAY
    reg [77:0] raw1, raw2;
    reg        good1, good2;

    always @(posedge clk)
        if (phase == 2'd1) begin
            raw1 <= raw0;
            raw2 <= raw1;
            good1 <= good0;
            good2 <= good1;
        end

    // CALIBRATION
    reg [71:0] gain_q;
    reg [71:0] offset_q;

    always @(posedge clk) begin
        gain_q <= vertex_gain;
        offset_q <= vertex_offset;
    end

    reg signed [24:0] product [0:5];
    reg        [12:0] time_q [0:5];
    reg        [5:0]  valid_q;

    // ((p + 512) >> 10) + offset as one adder: the extra low bit 1 + p[9] carries the rounding bit p[9].
    function [12:0] round_offset;
        input [24:0] p;
        input [11:0] offset;
        reg [16:0] sum;
        begin
            sum = {p[24], p[24:10], 1'b1} + {{4{offset[11]}}, offset, p[9]};
            if (sum[16] && sum[15:13] != 3'b111)
                round_offset = 13'h1000;
            else if (!sum[16] && sum[15:13] != 3'b000)
                round_offset = 13'h0FFF;
            else
                round_offset = sum[13:1];
        end
    endfunction

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : slot
            always @(posedge clk) begin
                if (phase == 2'd1) begin
                    product[k] <= $signed(raw2[13*k +: 12]) * $signed({1'b0, gain_q[12*k +: 12]});
                    valid_q[k] <= good2 && raw2[13*k+12];
                end
                if (phase == 2'd2)
                    time_q[k] <= round_offset(product[k], offset_q[12*k +: 12]);
                if (phase == 2'd0)
                    vertices[14*k +: 14] <= {valid_q[k] && !reset_voted, time_q[k]};
            end
        end
    endgenerate

endmodule
