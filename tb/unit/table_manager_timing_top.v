// Timing harness for the table manager with its full set of table RAMs.
module table_manager_timing_top #(
    parameter LANES = 12,
    parameter LOG_COPIES = 2,
    parameter A_LATENCY = 3,
    parameter B_REGISTERED = 0,
    parameter B_GROUPS = 0,
    parameter B_UNIT_BUSES = 0
) (
    input         clk,
    input         async_reset,
    input         req_valid,
    output        req_ready,
    input         req_write,
    input         req_inject,
    input  [6:0]  req_table,
    input  [9:0]  req_addr,
    input  [17:0] req_wdata,
    input  [3:0]  read_lane,
    output        rsp_valid,
    output [11:0] rsp_data,
    output [17:0] rsp_code,
    output        rsp_error,
    input         scrub_enable,
    input  [2:0]  counter_clear,
    output [15:0] lane_corrected,
    output [15:0] lane_double,
    input  [9:0]  lane_addr,
    output [11:0] lane_data
);

    localparam TABLES = 3 * LANES + 2 * LOG_COPIES + 4;
    localparam LOG_BASE = 3 * LANES;
    localparam OUTPUT_BASE = LOG_BASE + 2 * LOG_COPIES;
    localparam BUSES = B_UNIT_BUSES != 0 ? LANES + 3 : B_GROUPS > 0 ? B_GROUPS : 1;

`include "table_bus_map.vh"

    wire [2:0] reset;
    wire [BUSES*10-1:0] b_addr;
    wire [BUSES*18-1:0] b_wcode;
    wire [TABLES-1:0] b_we;
    wire [TABLES*18-1:0] b_rcode;
    wire [TABLES*12-1:0] a_data;
    reg  [BUSES*10-1:0] unit_addr;
    reg  [BUSES*12-1:0] unit_data;
    reg  [11:0] lane_data_q;

    tmr_reset_sync reset_sync (.clk(clk), .async_reset({3{async_reset}}), .reset(reset));

    table_manager #(.LANES(LANES), .LOG_COPIES(LOG_COPIES), .B_REGISTERED(B_REGISTERED), .B_GROUPS(B_GROUPS),
                    .B_UNIT_BUSES(B_UNIT_BUSES)) manager (
        .clk(clk), .reset(reset),
        .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write), .req_inject(req_inject),
        .req_table(req_table), .req_addr(req_addr), .req_wdata(req_wdata), .read_lane(read_lane),
        .rsp_valid(rsp_valid), .rsp_data(rsp_data), .rsp_code(rsp_code), .rsp_error(rsp_error),
        .scrub_enable(scrub_enable), .counter_clear(counter_clear),
        .lane_corrected(lane_corrected), .lane_double(lane_double), .log_corrected(), .log_double(),
        .output_corrected(), .output_double(),
        .b_addr(b_addr), .b_wcode(b_wcode), .b_we(b_we), .b_rcode(b_rcode));

    genvar i;
    generate
        for (i = 0; i < TABLES; i = i + 1) begin : tables
            table_ram #(.A_LATENCY(A_LATENCY), .B_REGISTERED(B_REGISTERED)) ram (
                .clk(clk), .a_addr(unit_addr[bus_of(i)*10 +: 10]), .a_data(a_data[i*12 +: 12]), .a_single(), .a_double(),
                .b_addr(b_addr[bus_of(i)*10 +: 10]), .b_we(b_we[i]), .b_wcode(b_wcode[bus_of(i)*18 +: 18]),
                .b_rcode(b_rcode[i*18 +: 18]));
        end
    endgenerate

    // PORT A LOAD
    // Each unit reads its own tables with an address and result register of its own, as the lanes and the
    // calibration and output stages do, and the unit results are folded once more.
    integer t, u;
    reg [BUSES*12-1:0] unit_folded;
    reg [11:0] folded;
    always @* begin
        unit_folded = {BUSES*12{1'b0}};
        for (t = 0; t < TABLES; t = t + 1)
            unit_folded[bus_of(t)*12 +: 12] = unit_folded[bus_of(t)*12 +: 12] ^ a_data[t*12 +: 12];
        folded = 12'd0;
        for (u = 0; u < BUSES; u = u + 1)
            folded = folded ^ unit_data[u*12 +: 12];
    end

    always @(posedge clk) begin
        unit_data <= unit_folded;
        lane_data_q <= folded;
    end

    // The unit addresses differ by a constant, so that synthesis keeps one register per unit.
    generate
        for (i = 0; i < BUSES; i = i + 1) begin : unit_address
            always @(posedge clk)
                unit_addr[i*10 +: 10] <= lane_addr ^ i;
        end
    endgenerate

    assign lane_data = lane_data_q;

endmodule
