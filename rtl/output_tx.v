// Output link transmitter with the core120 to tx_sclk holding register, the gearing and the divider monitor.
module output_tx (
    // core120
    input clk,
    input [2:0] reset,                      // released at the edge that starts crossing phase 0
    input [119:0] frame,                    // crossing N, held in cycles 45 to 47
    output divider_slip,                    // held until reset

    // tx_sclk
    input tx_sclk,
    input tx_eclk,
    input [2:0] tx_reset,                   // first sampled low half a period after a core edge opening phase 0
    input oddr_hold,                        // asynchronous, holds every lane at zero
    output [9:0] tx_data                    // lane l sends frame bits 12l .. 12l+11, bit 12l first
);

    // CORE CROSSING PHASE

    wire [5:0] phase_voted;
    wire [1:0] phase_a = phase_voted[1:0];
    wire [1:0] phase_b = phase_voted[3:2];
    wire [1:0] phase_c = phase_voted[5:4];

    function [1:0] phase_step;
        input [1:0] phase;
        phase_step = (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    endfunction

    tmr_reg #(
        .WIDTH(2),
        .RESET_VALUE(0)
    ) phase_reg (
        .clk(clk),
        .reset(reset),
        .next({phase_step(phase_c), phase_step(phase_b), phase_step(phase_a)}),
        .voted(phase_voted)
    );

    // HOLDING REGISTER

    // Loaded at the end of cycle 45 and stable in cycles 46 to 48. The tx_sclk side takes it in the middle
    // of that window, so either clock may arrive up to half a crossing early or late.
    wire [6:0] monitor_a, monitor_b, monitor_c;
    reg [119:0] hold;

    // Both frame registers are cleared by the vote of their three resets.
    wire reset_voted, tx_reset_voted;

    tmr_vote reset_vote (.a(reset[0]), .b(reset[1]), .c(reset[2]), .y(reset_voted));
    tmr_vote tx_reset_vote (.a(tx_reset[0]), .b(tx_reset[1]), .c(tx_reset[2]), .y(tx_reset_voted));

    always @(posedge clk)
        if (reset_voted)
            hold <= 120'd0;
        else if (phase_a == 2'd0)
            hold <= monitor_a[6] ? 120'd0 : frame;

    // TX CROSSING PHASE

    // tx_sclk rises half a core period after core120, and the tx_sclk cycle that starts half a period
    // after core edge c has tx phase c mod 3. The phase leaves 2 at the first tx_sclk edge that samples
    // tx_reset low, which comes half a period after a core edge that opens crossing phase 0.
    wire [5:0] tx_phase_voted, tx_phase_copies;
    wire [1:0] tx_phase_a = tx_phase_voted[1:0];
    wire [1:0] tx_phase_b = tx_phase_voted[3:2];
    wire [1:0] tx_phase_c = tx_phase_voted[5:4];

    tmr_reg #(
        .WIDTH(2),
        .RESET_VALUE(2)
    ) tx_phase_reg (
        .clk(tx_sclk),
        .reset(tx_reset),
        .next({phase_step(tx_phase_c), phase_step(tx_phase_b), phase_step(tx_phase_a)}),
        .voted(tx_phase_voted),
        .copies(tx_phase_copies)
    );

    // TX FRAME

    // Taken at the end of tx phase 1 (half a period after core edge 47), 1.5 core periods after the holding
    // register was loaded and 1.5 before its next load.
    reg [119:0] tx_frame;

    always @(posedge tx_sclk)
        if (tx_reset_voted)
            tx_frame <= 120'd0;
        else if (tx_phase_a == 2'd1)
            tx_frame <= hold;

    // GEARING

    // tx_sclk edges fall half a core period (two bits) after the crossing boundaries, so the word sampled
    // at the end of tx phase 1 carries the last two bits of frame N-1 and then the first two of frame N,
    // which reach the pins at the start of the crossing. Those two bits are taken from the holding register
    // directly, with the same margins as the tx frame capture.
    function [3:0] lane_word;
        input [1:0] tx_phase;
        input [11:0] lane_bits;
        input [11:0] next_bits;
        case (tx_phase)
            2'd1: lane_word = {next_bits[1:0], lane_bits[11:10]};
            2'd2: lane_word = lane_bits[5:2];
            default: lane_word = lane_bits[9:6];
        endcase
    endfunction

    genvar l;
    generate
        for (l = 0; l < 10; l = l + 1) begin : lane
            wire [1:0] tx_phase = (l < 4) ? tx_phase_a : (l < 7) ? tx_phase_b : tx_phase_c;
            wire [3:0] word = lane_word(tx_phase, tx_frame[12*l +: 12], hold[12*l +: 12]);

            ODDRX2F gearing (
                .SCLK(tx_sclk),
                .ECLK(tx_eclk),
                .RST(oddr_hold),
                .D0(word[0]),
                .D1(word[1]),
                .D2(word[2]),
                .D3(word[3]),
                .Q(tx_data[l])
            );
        end
    endgenerate

    // DIVIDER MONITOR

    // A divider upset moves tx_sclk by one edge-clock period. Launched from rising tx_sclk the phase reaches
    // core120 half a period after a core edge, so a shift that adds a tx_sclk edge leaves that sample
    // unchanged. A copy launched from falling tx_sclk arrives just after a core edge and catches that
    // direction, while the rising copy catches the other one. Both hold while each copy reaches the core
    // flops later than their hold time and less than half a period after the core edge nearest its launch,
    // a bound for the post-route crossing report.
    (* tmr_hand = "stage" *) reg [1:0] tx_fall_a, tx_fall_b, tx_fall_c;

    always @(negedge tx_sclk) begin
        tx_fall_a <= tx_phase_copies[1:0];
        tx_fall_b <= tx_phase_copies[3:2];
        tx_fall_c <= tx_phase_copies[5:4];
    end

    // Each monitor copy samples its own tx copy through two core120 stages, from the copy's flip-flop,
    // because a voter ahead of a first stage would combine three launches.
    (* tmr_hand = "stage" *) reg [3:0] sample_first_a, sample_first_b, sample_first_c;
    (* tmr_hand = "stage" *) reg [3:0] sample_a, sample_b, sample_c;

    always @(posedge clk) begin
        sample_first_a <= {tx_fall_a, tx_phase_copies[1:0]};
        sample_first_b <= {tx_fall_b, tx_phase_copies[3:2]};
        sample_first_c <= {tx_fall_c, tx_phase_copies[5:4]};
        sample_a <= sample_first_a;
        sample_b <= sample_first_b;
        sample_c <= sample_first_c;
    end

    // Once per crossing, in phase 2, the samples are counted for two crossings, taken as the reference in
    // the third and compared with it from then on. A difference sets the slip flag until reset.
    localparam SETTLE = 2'd2;

    function [6:0] monitor_step;            // {slip, reference[3:0], count[1:0]}
        input [6:0] state;
        input [1:0] phase;
        input [3:0] sample;
        begin
            monitor_step = state;
            if (phase == 2'd2) begin
                if (state[1:0] != 2'd3)
                    monitor_step[1:0] = state[1:0] + 2'd1;
                if (state[1:0] == SETTLE)
                    monitor_step[5:2] = sample;
                if (state[1:0] == 2'd3 && sample != state[5:2])
                    monitor_step[6] = 1'b1;
            end
        end
    endfunction

    tmr_reg #(
        .WIDTH(7),
        .RESET_VALUE(0)
    ) monitor_reg (
        .clk(clk),
        .reset(reset),
        .next({monitor_step(monitor_c, phase_c, sample_c),
               monitor_step(monitor_b, phase_b, sample_b),
               monitor_step(monitor_a, phase_a, sample_a)}),
        .voted({monitor_c, monitor_b, monitor_a})
    );

    assign divider_slip = monitor_a[6];

endmodule
