// Candidate calibration of one arm: gain and offset of xi, logarithm table, time offset and quality cut.
module calibration (
    input              clk,
    input  [2:0]       reset,

    input  [143:0]     cand_early,      // held from cycle 9
    input  [143:0]     cand,            // held from cycle 11
    input              frame_good,      // held from cycle 11

    input  [71:0]      xi_gain,         // slot c at bits 12c+11:12c
    input  [47:0]      xi_offset,       // slot c at bits 8c+7:8c, signed
    input  [53:0]      t_offset,        // slot c at bits 9c+8:9c, signed
    input  [3:0]       q_min,

    input  [9:0]       tbl_b_addr,
    input  [17:0]      tbl_b_wcode,
    input  [1:0]       tbl_b_we,        // logarithm copies 0, 1
    output [35:0]      tbl_b_rcode,

    output reg [197:0] calibrated       // held from cycle 16, slot c at bits 33c+32:33c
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

    // PARAMETER COPIES
    reg [71:0] gain_q;
    reg [47:0] xi_offset_q;
    reg [53:0] t_offset_q;
    reg [3:0]  q_min_q;

    always @(posedge clk) begin
        gain_q <= xi_gain;
        xi_offset_q <= xi_offset;
        t_offset_q <= t_offset;
        q_min_q <= q_min;
    end

    // GAIN
    reg  [23:0] product [0:5];
    reg  [9:0]  xi_q [0:5];
    reg  [9:0]  xi_hold [0:5];
    wire [9:0]  xi_now [0:5];

    // The rounding bit p[11] enters as the carry of one adder: the extra low bit 1 + p[11] carries exactly
    // p[11] into the sum.
    function [9:0] round_offset;
        input [23:0] p;
        input [7:0]  offset;
        reg [14:0] sum;
        begin
            sum = {2'b00, p[23:12], 1'b1} + {{6{offset[7]}}, offset, p[11]};
            if (sum[14])
                round_offset = 10'd0;
            else if (sum[13:11] != 3'd0)
                round_offset = 10'd1023;
            else
                round_offset = sum[10:1];
        end
    endfunction

    genvar c;
    generate
        for (c = 0; c < 6; c = c + 1) begin : slot
            assign xi_now[c] = round_offset(product[c], xi_offset_q[8*c +: 8]);

            always @(posedge clk) begin
                if (phase == 2'd0)
                    product[c] <= cand_early[24*c +: 12] * gain_q[12*c +: 12];
                if (phase == 2'd1) begin
                    xi_q[c] <= xi_now[c];
                    xi_hold[c] <= xi_q[c];
                end
            end
        end
    endgenerate

    // LOGARITHM TABLES
    // Copy 0 serves slots 0 to 2 and copy 1 slots 3 to 5, one read per cycle with three cycles of latency.
    // The first read of each copy takes xi straight from the rounding, so that the third read still ends
    // by cycle 15.
    wire [2:0]  first_read;                 // phase 1 in the next cycle, {c,b,a}
    reg  [9:0]  later0, later1;
    wire [9:0]  address0 = first_read[0] ? xi_now[0] : later0;
    wire [9:0]  address1 = first_read[0] ? xi_now[3] : later1;
    wire [11:0] log0, log1;

    tmr_reg #(.WIDTH(1), .RESET_VALUE(0)) first_read_reg (
        .clk(clk),
        .reset(3'b000),
        .next({phase_voted[5:4] == 2'd0, phase_voted[3:2] == 2'd0, phase_voted[1:0] == 2'd0}),
        .voted(first_read)
    );

    always @(posedge clk) begin
        if (phase == 2'd1) begin
            later0 <= xi_now[1];
            later1 <= xi_now[4];
        end else begin
            later0 <= xi_q[2];
            later1 <= xi_q[5];
        end
    end

    table_ram #(.ADDR_W(10), .DATA_W(12), .CODE_W(18), .A_LATENCY(3)) table0 (
        .clk(clk),
        .a_addr(address0),
        .a_data(log0),
        .a_single(),
        .a_double(),
        .b_addr(tbl_b_addr),
        .b_we(tbl_b_we[0]),
        .b_wcode(tbl_b_wcode),
        .b_rcode(tbl_b_rcode[17:0])
    );

    table_ram #(.ADDR_W(10), .DATA_W(12), .CODE_W(18), .A_LATENCY(3)) table1 (
        .clk(clk),
        .a_addr(address1),
        .a_data(log1),
        .a_single(),
        .a_double(),
        .b_addr(tbl_b_addr),
        .b_we(tbl_b_we[1]),
        .b_wcode(tbl_b_wcode),
        .b_rcode(tbl_b_rcode[35:18])
    );

    reg [11:0] log_first0, log_first1;      // slots 0 and 3
    reg [11:0] log_second0, log_second1;    // slots 1 and 4

    always @(posedge clk) begin
        if (phase == 2'd1) begin
            log_first0 <= log0;
            log_first1 <= log1;
        end
        if (phase == 2'd2) begin
            log_second0 <= log0;
            log_second1 <= log1;
        end
    end

    // TIME AND QUALITY
    reg [9:0] time_q [0:5];
    reg [5:0] valid_q;

    generate
        for (c = 0; c < 6; c = c + 1) begin : timing
            always @(posedge clk)
                if (phase == 2'd1) begin
                    time_q[c] <= {2'b00, cand[24*c+12 +: 8]} + {t_offset_q[9*c+8], t_offset_q[9*c +: 9]};
                    valid_q[c] <= frame_good && cand[24*c+20 +: 4] != 4'd0 && cand[24*c+20 +: 4] >= q_min_q;
                end
        end
    endgenerate

    // OUTPUT
    function [32:0] pack;
        input       valid;
        input [9:0] t;
        input [11:0] log;
        input [9:0] xi;
        pack = {valid, t, log, xi};
    endfunction

    // The phase stays 0 in reset, so the bus is reloaded every cycle there with every slot invalid. The
    // slots are cleared by the vote of the three resets.
    wire       reset_voted;
    wire [5:0] valid_out = reset_voted ? 6'd0 : valid_q;

    tmr_vote reset_vote (.a(reset[0]), .b(reset[1]), .c(reset[2]), .y(reset_voted));

    always @(posedge clk)
        if (phase == 2'd0)
            calibrated <= {pack(valid_out[5], time_q[5], log1,        xi_hold[5]),
                           pack(valid_out[4], time_q[4], log_second1, xi_hold[4]),
                           pack(valid_out[3], time_q[3], log_first1,  xi_hold[3]),
                           pack(valid_out[2], time_q[2], log0,        xi_hold[2]),
                           pack(valid_out[1], time_q[1], log_second0, xi_hold[1]),
                           pack(valid_out[0], time_q[0], log_first0,  xi_hold[0])};

endmodule
