// Output tables, output frame assembly and the fixed alignment delay.
module output_stage #(
    parameter TABLE_LATENCY = 3,            // table_ram port A latency, 2 or 3
    parameter TABLE_B_REGISTERED = 0,       // table_ram port B input register
    parameter ALIGN_DELAY = 1               // frame registers (1 or more), frame held from cycle 41+TABLE_LATENCY+ALIGN_DELAY
) (
    input clk,
    input [2:0] reset,

    // Crossing N, held in cycles 39 to 41
    input [4*38-1:0] survivors,             // slot j at bits 38j+37 .. 38j
    input [3:0] survivor_valid,
    input status_running,
    input status_sync_ok,
    input status_bc0,
    input [1:0] status_crossing,            // crossing number bits 1:0

    // Table manager
    input [9:0] tbl_b_addr,
    input [17:0] tbl_b_wcode,
    input [3:0] tbl_b_we,                   // output table j
    output [4*18-1:0] tbl_b_rcode,

    output [119:0] frame                    // held in cycles 45 to 47 with the default parameters
);

    // CROSSING PHASE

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

    // TABLE READS

    // The mass entry is read in cycle 39, the rapidity entry in 40 and the score entry in 41, so their
    // codes come out of the tables in cycles 42, 43 and 44 (one earlier each with TABLE_LATENCY 2).
    /* verilator lint_off UNUSEDSIGNAL */
    function [9:0] read_address;
        input [1:0] phase;
        input [37:0] record;
        case (phase)
            2'd0: read_address = {1'b0, record[19:11]};         // mass_addr >> 1
            2'd1: read_address = {2'b10, record[9:2]};          // 512 + (rap_addr >> 2)
            default: read_address = {2'b11, record[37:30]};     // 768 + (score >> 4)
        endcase
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    wire [4*12-1:0] table_data;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : slot
            wire [1:0] phase = (j % 3 == 0) ? phase_a : (j % 3 == 1) ? phase_b : phase_c;

            table_ram #(
                .ADDR_W(10),
                .DATA_W(12),
                .CODE_W(18),
                .A_LATENCY(TABLE_LATENCY),
                .B_REGISTERED(TABLE_B_REGISTERED)
            ) output_table (
                .clk(clk),
                .a_addr(read_address(phase, survivors[38*j +: 38])),
                .a_data(table_data[12*j +: 12]),
                .a_single(),
                .a_double(),
                .b_addr(tbl_b_addr),
                .b_we(tbl_b_we[j]),
                .b_wcode(tbl_b_wcode),
                .b_rcode(tbl_b_rcode[18*j +: 18])
            );
        end
    endgenerate

    // FRAME ASSEMBLY

    // Everything of crossing N meets in cycle 41+TABLE_LATENCY, the score codes straight from the tables,
    // the rapidity and mass codes one and two cycles late, and the survivors and status delayed from
    // cycle 41.
    localparam ASSEMBLY_PHASE = (41 + TABLE_LATENCY) % 3;

    localparam INFO_W = 5 + 4 + 4*38;       // {status, valid, survivors}, status {crossing, bc0, sync_ok, running}

    reg [4*8-1:0] code_1, code_2;
    reg [INFO_W*TABLE_LATENCY-1:0] info_line;

    always @(posedge clk) begin
        code_1 <= {table_data[43:36], table_data[31:24], table_data[19:12], table_data[7:0]};
        code_2 <= code_1;
        info_line[INFO_W-1:0] <= {status_crossing, status_bc0, status_sync_ok, status_running, survivor_valid,
                                  survivors};
    end

    genvar m;
    generate
        for (m = 1; m < TABLE_LATENCY; m = m + 1) begin : info_delay
            always @(posedge clk)
                info_line[INFO_W*m +: INFO_W] <= info_line[INFO_W*(m-1) +: INFO_W];
        end
    endgenerate

    wire [INFO_W-1:0] info_late = info_line[INFO_W*(TABLE_LATENCY-1) +: INFO_W];
    wire [4*38-1:0] survivors_late = info_late[4*38-1:0];
    wire [3:0] valid_late = info_late[4*38 +: 4];
    wire [4:0] status_late = info_late[4*38+4 +: 5];

    integer k;

    reg [119:0] assembled;

    always @* begin
        assembled[0] = status_late[2];
        assembled[1] = status_late[1];
        assembled[5:2] = valid_late;
        assembled[7:6] = status_late[4:3];
        for (k = 0; k < 4; k = k + 1)
            assembled[8+28*k +: 28] = {28{valid_late[k]}} &
                                      {table_data[12*k +: 8],             // score code
                                       code_1[8*k +: 6],                  // rapidity code
                                       code_2[8*k +: 8],                  // mass code
                                       survivors_late[38*k+20 +: 6]};     // pair index
    end

    // ALIGNMENT DELAY

    // The first register holds the frame of a crossing for a whole crossing from cycle 42+TABLE_LATENCY,
    // and each further one keeps it a cycle later. The idle frame is sent when the crossing is not running.
    // The frame registers are cleared by the vote of the three resets.
    wire reset_voted;

    tmr_vote #(.WIDTH(1)) reset_vote (.a(reset[0]), .b(reset[1]), .c(reset[2]), .y(reset_voted));

    reg [120*ALIGN_DELAY-1:0] delay_line;

    always @(posedge clk)
        if (reset_voted)
            delay_line[119:0] <= 120'd0;
        else if (phase_a == ASSEMBLY_PHASE[1:0])
            delay_line[119:0] <= status_late[0] ? assembled : 120'd0;

    genvar d;
    generate
        for (d = 1; d < ALIGN_DELAY; d = d + 1) begin : align
            always @(posedge clk)
                if (reset_voted)
                    delay_line[120*d +: 120] <= 120'd0;
                else
                    delay_line[120*d +: 120] <= delay_line[120*(d-1) +: 120];
        end
    endgenerate

    assign frame = delay_line[120*ALIGN_DELAY-1 -: 120];

endmodule
