// Host-loaded table in one block RAM, read by the pipeline with SECDED correction.
module table_ram #(
    parameter ADDR_W = 10,
    parameter DATA_W = 12,
    parameter CODE_W = 18,
    parameter A_LATENCY = 3,            // edges from a_addr to a_data, 2 or 3
    parameter B_REGISTERED = 0          // 1 registers port B inputs next to the block RAM, one edge later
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
    output [CODE_W-1:0] b_rcode         // raw, in the cycle after b_addr is sampled, undefined after a write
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

    // WRITE BYPASS
    // The block RAM read is undefined when port A samples the address that port B writes at the same edge,
    // so the written word is returned instead. The bypass flag picks the word every lane read decodes, so it
    // is triplicated and voted where used. With A_LATENCY 3 the register holds the port B address and write
    // enable instead, and the compare follows it one edge later, because the port B bus arrives from far away
    // late in its cycle. Each copy is compared on its own into its copy of the delayed flag.
    localparam BYPASS_W = A_LATENCY == 3 ? ADDR_W + 1 : 1;

    wire [3*BYPASS_W-1:0] bypass_next, bypass_voted;
    wire [CODE_W-1:0]     read_code;
    wire [CODE_W-1:0]     written_code;     // port B word of the read that may collide
    wire                  bypass;

    tmr_reg #(.WIDTH(BYPASS_W)) bypass_register (
        .clk(clk), .reset(3'b000), .next(bypass_next), .voted(bypass_voted));

    genvar k;
    generate
        if (A_LATENCY == 3) begin : raw_stage
            reg  [CODE_W-1:0] raw;
            reg  [CODE_W-1:0] port_code;
            reg  [ADDR_W-1:0] read_addr;     // port A address as the block RAM sampled it
            wire [2:0]        collide;
            wire [2:0]        delayed_voted;

            assign bypass_next = {3{port_we, port_addr}};

            always @(posedge clk) begin
                raw <= a_raw;
                read_addr <= a_addr;
                port_code <= port_wcode;
            end

            for (k = 0; k < 3; k = k + 1) begin : compare
                wire [ADDR_W:0] port = bypass_voted[k*(ADDR_W+1) +: ADDR_W+1];
                assign collide[k] = port[ADDR_W] && port[ADDR_W-1:0] == read_addr;
            end

            tmr_reg #(.WIDTH(1)) delayed_bypass_register (
                .clk(clk), .reset(3'b000), .next(collide), .voted(delayed_voted));

            assign read_code = raw;
            assign written_code = port_code;
            assign bypass = delayed_voted[0];
        end else begin : direct
            assign bypass_next = {3{port_we && port_addr == a_addr}};
            assign read_code = a_raw;
            assign written_code = port_wcode;
            assign bypass = bypass_voted[0];
        end
    endgenerate

    // DECODE AND SELECT
    // The written word is decoded a cycle early, so the bypass flag only drives the select ahead of the
    // output register.
    wire [DATA_W-1:0] written_data, next_data;
    wire              written_single, written_double, next_single, next_double;
    reg  [DATA_W-1:0] held_data;
    reg               held_single, held_double;
    reg  [DATA_W-1:0] data_out;
    reg               single_out, double_out;

    secded_dec #(.DATA_W(DATA_W)) written_decoder (
        .code(written_code), .data(written_data), .single(written_single), .double(written_double));

    always @(posedge clk) begin
        held_data <= written_data;
        held_single <= written_single;
        held_double <= written_double;
    end

    table_ram_read #(.DATA_W(DATA_W), .CODE_W(CODE_W)) read_stage (
        .code(read_code), .bypass(bypass), .held_data(held_data), .held_single(held_single),
        .held_double(held_double), .data(next_data), .single(next_single), .double(next_double));

    always @(posedge clk) begin
        data_out <= next_data;
        single_out <= next_single;
        double_out <= next_double;
    end

    assign a_data = data_out;
    assign a_single = single_out;
    assign a_double = double_out;

endmodule

// Read decode and bypass select of table_ram. It is kept as a cell of its own, because synthesis mapped this
// cone to seven LUT levels inside the flat table manager harness and to five alone.
(* keep_hierarchy *)
module table_ram_read #(
    parameter DATA_W = 12,
    parameter CODE_W = 18
) (
    input  [CODE_W-1:0] code,
    input               bypass,
    input  [DATA_W-1:0] held_data,
    input               held_single,
    input               held_double,
    output [DATA_W-1:0] data,
    output              single,
    output              double
);

    wire [DATA_W-1:0] read_data;
    wire              read_single, read_double;

    secded_dec #(.DATA_W(DATA_W)) decoder (
        .code(code), .data(read_data), .single(read_single), .double(read_double));

    assign data = bypass ? held_data : read_data;
    assign single = bypass ? held_single : read_single;
    assign double = bypass ? held_double : read_double;

endmodule
