// Host-loaded table in one block RAM, read by the pipeline with SECDED correction.
//
// With A_LATENCY = 2, a_addr is sampled at edge t, the block RAM drives the word during the next cycle, and
// the corrected data and flags are registered at edge t+1. They are valid after edge t+1 and stay stable for
// one cycle. A_LATENCY = 3 registers the block RAM word at edge t+1 and the decoded result at edge t+2, which
// the block RAM clock-to-output time needs at 120.24 MHz. Port B writes b_wcode at an edge with b_we set.
// b_rcode is the raw block RAM output, not registered, valid during the cycle after the edge that sampled
// b_addr. It is not defined after an edge that also wrote. With B_REGISTERED = 1 the port B inputs pass a
// register first, so every port B event happens one edge later. When port A samples the address that port
// B writes at the same block RAM edge, the block RAM read is undefined, so the written word is decoded and
// returned.
module table_ram #(
    parameter ADDR_W = 10,
    parameter DATA_W = 12,
    parameter CODE_W = 18,
    parameter A_LATENCY = 3,            // 2 or 3
    parameter B_REGISTERED = 0          // 1 registers port B inputs next to the block RAM
) (
    input               clk,

    // Pipeline read
    input  [ADDR_W-1:0] a_addr,
    output [DATA_W-1:0] a_data,
    output              a_single,
    output              a_double,

    // Table manager
    input  [ADDR_W-1:0] b_addr,
    input               b_we,
    input  [CODE_W-1:0] b_wcode,
    output [CODE_W-1:0] b_rcode
);

    (* no_rw_check *) reg [CODE_W-1:0] memory [0:(1 << ADDR_W) - 1];

    integer i;
    initial
        for (i = 0; i < (1 << ADDR_W); i = i + 1)
            memory[i] = {CODE_W{1'b0}};

    // PORT B INPUTS
    // The address and write enable decide which word is written, so their local register is triplicated.
    // An upset in the write word only gives a single error.
    wire [ADDR_W-1:0] port_addr;
    wire              port_we;
    wire [CODE_W-1:0] port_wcode;

    generate
        if (B_REGISTERED) begin : port_b_stage
            wire [3*(ADDR_W+1)-1:0] voted;
            reg  [CODE_W-1:0]       wcode_held;

            tmr_reg #(.WIDTH(ADDR_W + 1)) request_register (
                .clk(clk), .reset(3'b000), .next({3{b_we, b_addr}}), .voted(voted));

            always @(posedge clk)
                wcode_held <= b_wcode;

            assign port_addr = voted[ADDR_W-1:0];
            assign port_we = voted[ADDR_W];
            assign port_wcode = wcode_held;
        end else begin : port_b_direct
            assign port_addr = b_addr;
            assign port_we = b_we;
            assign port_wcode = b_wcode;
        end
    endgenerate

    // BLOCK RAM
    reg [CODE_W-1:0] a_raw;
    reg [CODE_W-1:0] b_raw;

    always @(posedge clk)
        a_raw <= memory[a_addr];

    always @(posedge clk) begin
        if (port_we)
            memory[port_addr] <= port_wcode;
        b_raw <= memory[port_addr];
    end

    assign b_rcode = b_raw;

    // WRITE BYPASS AND DECODE
    // The bypass flag picks the word every lane read decodes, so it is triplicated and voted where used. With
    // A_LATENCY 3 the register holds the port B address and write enable instead, and the compare follows it
    // one edge later, because the port B bus arrives from far away late in its cycle. Each copy is compared
    // on its own into its copy of the delayed flag.
    localparam BYPASS_W = A_LATENCY == 3 ? ADDR_W + 1 : 1;

    wire [3*BYPASS_W-1:0] bypass_next, bypass_voted;
    wire [CODE_W-1:0]     decode_code;
    wire [DATA_W-1:0]     read_data;
    wire                  read_single, read_double;
    reg  [DATA_W-1:0]     data_out;
    reg                   single_out, double_out;

    tmr_reg #(.WIDTH(BYPASS_W)) bypass_register (
        .clk(clk), .reset(3'b000), .next(bypass_next), .voted(bypass_voted));

    secded_dec #(.DATA_W(DATA_W)) read_decoder (
        .code(decode_code), .data(read_data), .single(read_single), .double(read_double));

    genvar k;
    generate
        if (A_LATENCY == 3) begin : raw_stage
            // The written word is decoded while the collision is compared, so the delayed flag only drives
            // the select ahead of the output register.
            reg  [CODE_W-1:0] raw;
            reg  [CODE_W-1:0] bypass_code;
            reg  [ADDR_W-1:0] read_addr;     // port A address as the block RAM sampled it
            wire [DATA_W-1:0] written_data;
            wire              written_single, written_double;
            reg  [DATA_W-1:0] delayed_data;
            reg               delayed_single, delayed_double;
            wire [2:0]        collide;
            wire              delayed_bypass;
            wire [2:0]        delayed_voted;

            assign bypass_next = {3{port_we, port_addr}};

            always @(posedge clk) begin
                raw <= a_raw;
                read_addr <= a_addr;
                bypass_code <= port_wcode;
            end

            secded_dec #(.DATA_W(DATA_W)) written_decoder (
                .code(bypass_code), .data(written_data), .single(written_single), .double(written_double));

            always @(posedge clk) begin
                delayed_data <= written_data;
                delayed_single <= written_single;
                delayed_double <= written_double;
            end

            for (k = 0; k < 3; k = k + 1) begin : compare
                wire [ADDR_W:0] port = bypass_voted[k*(ADDR_W+1) +: ADDR_W+1];
                assign collide[k] = port[ADDR_W] && port[ADDR_W-1:0] == read_addr;
            end

            tmr_reg #(.WIDTH(1)) delayed_bypass_register (
                .clk(clk), .reset(3'b000), .next(collide), .voted(delayed_voted));

            assign delayed_bypass = delayed_voted[0];

            assign decode_code = raw;

            always @(posedge clk) begin
                data_out <= delayed_bypass ? delayed_data : read_data;
                single_out <= delayed_bypass ? delayed_single : read_single;
                double_out <= delayed_bypass ? delayed_double : read_double;
            end
        end else begin : direct
            // The written word is decoded a cycle early, so the select is the only logic it adds after the
            // block RAM.
            wire [DATA_W-1:0] written_data;
            wire              written_single, written_double;
            wire              bypass = bypass_voted[0];
            reg  [DATA_W-1:0] bypass_data;
            reg               bypass_single, bypass_double;

            assign bypass_next = {3{port_we && port_addr == a_addr}};

            secded_dec #(.DATA_W(DATA_W)) written_decoder (
                .code(port_wcode), .data(written_data), .single(written_single), .double(written_double));

            always @(posedge clk) begin
                bypass_data <= written_data;
                bypass_single <= written_single;
                bypass_double <= written_double;
            end

            assign decode_code = a_raw;

            always @(posedge clk) begin
                data_out <= bypass ? bypass_data : read_data;
                single_out <= bypass ? bypass_single : read_single;
                double_out <= bypass ? bypass_double : read_double;
            end
        end
    endgenerate

    assign a_data = data_out;
    assign a_single = single_out;
    assign a_double = double_out;

endmodule
