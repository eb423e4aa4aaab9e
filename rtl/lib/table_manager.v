// Owner of port B of every table RAM, serving host requests and scrubbing in the background.
//
// One operation runs at a time: a host read, write or injection, or one scrub step. A read presents the
// address at the ISSUE edge and the word passes three register stages on its way back (the block RAM
// output, a group OR and the final OR), so it is decoded four edges after ISSUE, five when port B passes a
// register in the tables (B_REGISTERED, set alike in the tables) or in a group bus. A scrub step that finds a
// single error writes the corrected word back before the next operation reads anything. Every accepted
// request gets exactly one rsp_valid pulse.
module table_manager #(
    parameter LANES         = 12,
    parameter LOG_COPIES    = 2,
    parameter OUTPUT_TABLES = 4,
    parameter B_REGISTERED  = 0,        // set as in the tables
    parameter B_GROUPS      = 0,        // port B through this many group registers, tables unregistered
    parameter B_UNIT_BUSES  = 0,        // 1 gives each unit a group register of its own instead
    parameter TABLES        = 3 * LANES + 2 * LOG_COPIES + OUTPUT_TABLES,   // derived, do not override
    parameter BUSES         = B_UNIT_BUSES != 0 ? LANES + 3 :
                              B_GROUPS > 0 ? B_GROUPS : 1                   // derived, do not override
) (
    input                  clk,
    input  [2:0]           reset,

    // Host requests
    input                  req_valid,
    output                 req_ready,
    input                  req_write,
    input                  req_inject,
    input  [6:0]           req_table,
    input  [9:0]           req_addr,
    input  [17:0]          req_wdata,
    input  [3:0]           read_lane,
    output                 rsp_valid,
    output [11:0]          rsp_data,
    output [17:0]          rsp_code,
    output                 rsp_error,

    // Scrubbing and counters
    input                  scrub_enable,
    input  [2:0]           counter_clear,      // one per copy
    output [15:0]          lane_corrected,
    output [15:0]          lane_double,
    output [15:0]          log_corrected,
    output [15:0]          log_double,
    output [15:0]          output_corrected,
    output [15:0]          output_double,

    // Port B of the tables, in the order mass, rapidity, timing (LANES each), left and right logarithm
    // (LOG_COPIES each), output tables 0 to OUTPUT_TABLES-1. With B_GROUPS, table t takes bus t mod B_GROUPS.
    // With B_UNIT_BUSES, lane k takes bus k, the left and right logarithm tables buses LANES and LANES+1 and
    // the output tables bus LANES+2.
    output [BUSES*10-1:0]  b_addr,
    output [BUSES*18-1:0]  b_wcode,
    output [TABLES-1:0]    b_we,
    input  [TABLES*18-1:0] b_rcode
);

    localparam LOG_BASE    = 3 * LANES;
    localparam OUTPUT_BASE = 3 * LANES + 2 * LOG_COPIES;
    localparam GROUP       = 8;                                  // tables per OR in the read-back
    localparam GROUPS      = B_UNIT_BUSES != 0 ? BUSES : (TABLES + GROUP - 1) / GROUP;
    localparam PORT_DELAY  = B_REGISTERED != 0 || B_GROUPS > 0 || B_UNIT_BUSES != 0;

    // STATE LAYOUT
    // The phase is one-hot so that every phase test is a single bit. WAIT0 and WHOLD are only used when port
    // B passes a register, and delay the read and the end of the write by one cycle.
    localparam IDLE = 0, SETUP = 1, ISSUE = 2, WAIT1 = 3, WAIT2 = 4, WAIT3 = 5, DECODE = 6, ACT = 7, WRITE = 8,
               WRITTEN = 9, RESPOND = 10, WAIT0 = 11, WHOLD = 12, PHASES = 13;
    localparam OP_READ = 2'd0, OP_WRITE = 2'd1, OP_INJECT = 2'd2, OP_SCRUB = 2'd3;

    localparam S_PHASE = 0;                 // [PHASES-1:0]
    localparam S_OP    = PHASES;            // [1:0]
    localparam S_ADDR  = S_OP + 2;          // [9:0] word of the operation
    localparam S_FIRST = S_ADDR + 10;       // [5:0] first physical table of the operation
    localparam S_LAST  = S_FIRST + 6;       // [5:0] last physical table of the operation
    localparam S_MORE  = S_LAST + 6;        // an injection has copies left after this one
    localparam S_TABLE = S_MORE + 1;        // [5:0] scrub position, physical table
    localparam S_SADDR = S_TABLE + 6;       // [9:0] scrub position, word
    localparam S_TURN  = S_SADDR + 10;      // scrub goes next
    localparam S_READY = S_TURN + 1;        // the host request port is open this cycle
    localparam S_SPLUS = S_READY + 1;       // [9:0] scrub word plus one
    localparam S_WRAP  = S_SPLUS + 10;      // scrub word is the last one
    localparam S_TPLUS = S_WRAP + 1;        // [5:0] scrub table after this one
    localparam S_GROUP = S_TPLUS + 6;       // [2:0] group of the scrub table, one-hot
    localparam S_FPLUS = S_GROUP + 3;       // [5:0] first table plus one
    localparam S_AHEAD = S_FPLUS + 6;       // first table plus one is not the last
    localparam S_WALK  = S_AHEAD + 1;       // an injection with copies left
    localparam SW      = S_WALK + 1;

    // Request register layout
    localparam R_OP    = 0;                 // [1:0]
    localparam R_ADDR  = R_OP + 2;          // [9:0]
    localparam R_FIRST = R_ADDR + 10;       // [5:0]
    localparam R_LAST  = R_FIRST + 6;       // [5:0]
    localparam R_MORE  = R_LAST + 6;
    localparam R_TAKEN = R_MORE + 1;        // a request passed the port at the last edge
    localparam RW      = R_TAKEN + 1;

    localparam [SW-1:0] STATE_RESET = 1 << (S_PHASE + IDLE);

    // TABLE MAP
    function id_valid(input [6:0] id);
        id_valid = id <= 7'd2 || id == 7'd4 || id == 7'd5 || (id >= 7'd6 && id < 7'd6 + OUTPUT_TABLES);
    endfunction

    function id_is_lane(input [3:0] id);
        id_is_lane = id <= 4'd2;
    endfunction

    function [5:0] id_base(input [3:0] id);
        case (id)
            4'd0:    id_base = 0;
            4'd1:    id_base = LANES;
            4'd2:    id_base = 2 * LANES;
            4'd4:    id_base = LOG_BASE;
            4'd5:    id_base = LOG_BASE + LOG_COPIES;
            default: id_base = OUTPUT_BASE + {2'd0, id} - 6'd6;
        endcase
    endfunction

    function [4:0] id_copies(input [3:0] id);
        id_copies = id <= 4'd2 ? LANES : id <= 4'd5 ? LOG_COPIES : 1;
    endfunction

    function [PHASES-1:0] one_hot(input integer phase_index);
        one_hot = {{PHASES-1{1'b0}}, 1'b1} << phase_index;
    endfunction

    function [2:0] group_of(input [5:0] index);
        group_of = index < LOG_BASE ? 3'b001 : index < OUTPUT_BASE ? 3'b010 : 3'b100;
    endfunction

    // First physical table of the table that holds table index
    function integer base_of(input integer index);
        if (index < LOG_BASE)
            base_of = index - index % LANES;
        else if (index < OUTPUT_BASE)
            base_of = index - (index - LOG_BASE) % LOG_COPIES;
        else
            base_of = index;
    endfunction

    // PORT B BUS MAP
`include "table_bus_map.vh"

    // Position of a table among the tables of its bus
    function integer bus_rank(input integer index);
        integer other;
        begin
            bus_rank = 0;
            for (other = 0; other < index; other = other + 1)
                if (bus_of(other) == bus_of(index))
                    bus_rank = bus_rank + 1;
        end
    endfunction

    function integer bus_members(input integer bus);
        integer index;
        begin
            bus_members = 0;
            for (index = 0; index < TABLES; index = index + 1)
                if (bus_of(index) == bus)
                    bus_members = bus_members + 1;
        end
    endfunction

    // SHARED INPUTS
    wire [5:0]  flags_voted;                // {double, single} of the last decode, per copy
    wire [5:0]  flags_next;
    wire        decoded_single, decoded_double;
    wire        reset_voted = (reset[0] & reset[1]) | (reset[0] & reset[2]) | (reset[1] & reset[2]);
    wire        request_valid_id = id_valid(req_table);
    wire        request_bad_lane = !req_write && !req_inject && id_is_lane(req_table[3:0]) &&
                                   read_lane >= LANES;
    wire [1:0]  request_op = req_write ? OP_WRITE : req_inject ? OP_INJECT : OP_READ;
    wire        req_read_one = !req_write && !req_inject;
    wire        transfer = req_valid && req_ready;
    wire [3:0]  request_id = req_table[3:0];
    wire [3:0]  first_copy = req_write || req_inject || !id_is_lane(request_id) ? 4'd0 : read_lane;
    wire [5:0]  request_first = id_base(request_id) + {2'd0, first_copy};
    wire [5:0]  request_last  = req_read_one ? request_first : id_base(request_id) + id_copies(request_id) - 1'b1;
    wire        request_more  = req_inject && id_copies(request_id) > 1;

    // REQUEST REGISTER
    // The request is decoded into this register at the edge that takes it and enters the control register one
    // edge later, so that no host input reaches the control register through logic. The port opens only in an
    // IDLE cycle that starts no scrub step, and the taken request starts at the next edge.
    wire [3*RW-1:0] request_next;
    wire [3*RW-1:0] request_voted;
    wire [2:0]      error_voted;        // the request gets the error answer

    // TRIPLICATED CONTROL
    // The tables of an operation are held as a mask, one bit per table, loaded in SETUP from the registered
    // range, and copied into a second mask next to the block RAMs. That one selects the word read back and,
    // with a write strobe, gives the write enables, so a block RAM writes at the edge that ends WRITTEN.
    wire [3*SW-1:0]     next;
    wire [3*SW-1:0]     voted;
    wire [3*TABLES-1:0] mask_next;
    wire [3*TABLES-1:0] mask_voted;
    wire [3*TABLES-1:0] near_voted;
    wire [2:0]          strobe_next;
    wire [2:0]          strobe_voted;
    wire [8:0]          count_corrected;    // group g, copy k at bit 3g + k
    wire [8:0]          count_double;

    genvar k, g, m;
    generate
        for (k = 0; k < 3; k = k + 1) begin : control
            wire [SW-1:0]     state = voted[k*SW +: SW];
            wire              decoded_single_q = flags_voted[2*k];
            wire              decoded_double_q = flags_voted[2*k + 1];
            wire [TABLES-1:0] mask  = mask_voted[k*TABLES +: TABLES];
            wire [PHASES-1:0] phase = state[S_PHASE +: PHASES];
            wire [1:0]        op    = state[S_OP +: 2];
            wire [5:0]        first = state[S_FIRST +: 6];
            wire [5:0]        last  = state[S_LAST +: 6];
            wire              more  = state[S_MORE];
            wire [5:0]        table_index = state[S_TABLE +: 6];
            wire [9:0]        scrub_addr  = state[S_SADDR +: 10];
            wire              ready       = state[S_READY];
            wire [RW-1:0]     request     = request_voted[k*RW +: RW];
            wire              take        = phase[IDLE] && request[R_TAKEN];
            wire              advance     = phase[WRITTEN] && state[S_WALK];
            wire [TABLES-1:0] shifted     = {mask[TABLES-2:0], 1'b0};
            reg  [SW-1:0]     following;

            always @* begin
                following = state;

                case (1'b1)
                    phase[IDLE]:
                        if (take) begin
                            following[S_OP +: 2] = request[R_OP +: 2];
                            following[S_ADDR +: 10] = request[R_ADDR +: 10];
                            following[S_FIRST +: 6] = request[R_FIRST +: 6];
                            following[S_LAST +: 6] = request[R_LAST +: 6];
                            following[S_MORE] = request[R_MORE];
                            following[S_TURN] = 1'b1;
                            following[S_PHASE +: PHASES] = one_hot(error_voted[k] ? RESPOND : SETUP);
                        end else if (scrub_enable && !ready) begin
                            following[S_OP +: 2] = OP_SCRUB;
                            following[S_ADDR +: 10] = scrub_addr;
                            following[S_FIRST +: 6] = table_index;
                            following[S_LAST +: 6] = table_index;
                            following[S_MORE] = 1'b0;
                            following[S_TURN] = 1'b0;
                            following[S_PHASE +: PHASES] = one_hot(SETUP);
                        end
                    phase[SETUP]:   following[S_PHASE +: PHASES] = one_hot(op == OP_WRITE ? WRITE : ISSUE);
                    phase[ISSUE]:   following[S_PHASE +: PHASES] = one_hot(PORT_DELAY ? WAIT0 : WAIT1);
                    phase[WAIT0]:   following[S_PHASE +: PHASES] = one_hot(WAIT1);
                    phase[WAIT1]:   following[S_PHASE +: PHASES] = one_hot(WAIT2);
                    phase[WAIT2]:   following[S_PHASE +: PHASES] = one_hot(WAIT3);
                    phase[WAIT3]:   following[S_PHASE +: PHASES] = one_hot(DECODE);
                    phase[DECODE]:  following[S_PHASE +: PHASES] = one_hot(ACT);
                    // A scrub step passes WRITE with or without a write-back, so a request never waits longer
                    // because of the data.
                    phase[ACT]:
                        if (op == OP_READ)
                            following[S_PHASE +: PHASES] = one_hot(RESPOND);
                        else
                            following[S_PHASE +: PHASES] = one_hot(WRITE);
                    phase[WRITE]:   following[S_PHASE +: PHASES] = one_hot(PORT_DELAY ? WHOLD : WRITTEN);
                    phase[WHOLD]:   following[S_PHASE +: PHASES] = one_hot(WRITTEN);
                    phase[WRITTEN]:
                        if (advance) begin
                            following[S_FIRST +: 6] = state[S_FPLUS +: 6];
                            following[S_MORE] = state[S_AHEAD];
                            following[S_PHASE +: PHASES] = one_hot(ISSUE);
                        end else
                            following[S_PHASE +: PHASES] = one_hot(op == OP_SCRUB ? IDLE : RESPOND);
                    default:
                        following[S_PHASE +: PHASES] = one_hot(IDLE);
                endcase

                // Scrub position moves on after every finished step
                if (op == OP_SCRUB && phase[WRITTEN]) begin
                    following[S_SADDR +: 10] = state[S_SPLUS +: 10];
                    if (state[S_WRAP])
                        following[S_TABLE +: 6] = state[S_TPLUS +: 6];
                end

                // Port open in the next cycle
                following[S_READY] = following[S_PHASE + IDLE] && !ready && !request[R_TAKEN] &&
                                     !(scrub_enable && following[S_TURN]);

                // Sums a cycle ahead
                // Each is formed from the held position, so it is one cycle stale after a move. The position is
                // only used again several cycles later, at the end of the next step or injection copy.
                following[S_SPLUS +: 10] = scrub_addr + 1'b1;
                following[S_WRAP] = &scrub_addr;
                following[S_TPLUS +: 6] = table_index == TABLES - 1 ? 6'd0 : table_index + 1'b1;
                following[S_GROUP +: 3] = group_of(table_index);
                following[S_FPLUS +: 6] = first + 1'b1;
                following[S_AHEAD] = state[S_FPLUS +: 6] != last;
                following[S_WALK] = op == OP_INJECT && more;
            end

            // An injection walks its copies one table at a time, the others keep their tables
            // A write covers every copy of one table, so its first table is the base of every table it covers.
            for (g = 0; g < TABLES; g = g + 1) begin : mask_bit
                wire in_range = first == (op == OP_WRITE ? base_of(g) : g);
                assign mask_next[k*TABLES + g] = phase[SETUP] ? in_range : advance ? shifted[g] : mask[g];
            end

            assign next[k*SW +: SW] = following;
            assign request_next[k*RW +: RW] = {req_valid && ready && !reset_voted, request_more, request_last,
                                               request_first, req_addr, request_op};
            assign flags_next[2*k +: 2] = phase[DECODE] ? {decoded_double, decoded_single} : flags_voted[2*k +: 2];
            assign strobe_next[k] = phase[WRITE] && (op != OP_SCRUB || decoded_single_q);

            // Counter enables of this copy
            wire found = phase[ACT] && op == OP_SCRUB;
            for (g = 0; g < 3; g = g + 1) begin : group
                assign count_corrected[3*g + k] = found && decoded_single_q && state[S_GROUP + g];
                assign count_double[3*g + k] = found && decoded_double_q && state[S_GROUP + g];
            end
        end
    endgenerate

    tmr_reg #(.WIDTH(SW), .RESET_VALUE(STATE_RESET)) control_register (
        .clk(clk), .reset(reset), .next(next), .voted(voted));

    tmr_reg #(.WIDTH(RW), .RESET_VALUE({RW{1'b0}})) request_register (
        .clk(clk), .reset(reset), .next(request_next), .voted(request_voted));

    tmr_reg #(.WIDTH(TABLES), .RESET_VALUE({TABLES{1'b0}})) mask_register (
        .clk(clk), .reset(reset), .next(mask_next), .voted(mask_voted));

    tmr_reg #(.WIDTH(TABLES), .RESET_VALUE({TABLES{1'b0}})) near_mask_register (
        .clk(clk), .reset(reset), .next(mask_voted), .voted(near_voted));

    tmr_reg #(.WIDTH(2), .RESET_VALUE(2'b00)) flags_register (
        .clk(clk), .reset(reset), .next(flags_next), .voted(flags_voted));

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b0)) write_strobe_register (
        .clk(clk), .reset(reset), .next(strobe_next), .voted(strobe_voted));

    // Outputs and data path follow copy a
    wire [SW-1:0]     state_a = voted[SW-1:0];
    wire [TABLES-1:0] near_a  = near_voted[TABLES-1:0];
    wire [PHASES-1:0] phase_a = state_a[S_PHASE +: PHASES];
    wire [1:0]        op_a    = state_a[S_OP +: 2];

    assign req_ready = state_a[S_READY] && !reset_voted;
    assign rsp_valid = phase_a[RESPOND];

    // PORT B BUSES
    // The tables sit across the whole device, so with group buses the bus is registered once per group of
    // tables, which takes the place of the port B register inside each table. The address and write enables
    // decide which word is written, so each group register is triplicated, copy k loading from voter k. The
    // write word is covered by SECDED.
    wire [17:0] write_code_out;

    generate
        if (B_GROUPS > 0 || B_UNIT_BUSES != 0) begin : grouped_port
            for (g = 0; g < BUSES; g = g + 1) begin : bus
                localparam MEMBERS = bus_members(g);
                wire [3*(MEMBERS+10)-1:0] bus_next, bus_voted;
                reg  [17:0]               wcode_held;

                for (k = 0; k < 3; k = k + 1) begin : copy
                    wire [MEMBERS-1:0] enables;
                    for (m = 0; m < TABLES; m = m + 1) begin : member
                        if (bus_of(m) == g) begin : taken
                            assign enables[bus_rank(m)] = near_voted[k*TABLES + m] && strobe_voted[k];
                        end
                    end
                    assign bus_next[k*(MEMBERS+10) +: MEMBERS+10] = {enables, voted[k*SW + S_ADDR +: 10]};
                end

                tmr_reg #(.WIDTH(MEMBERS + 10), .RESET_VALUE(0)) bus_register (
                    .clk(clk), .reset(reset), .next(bus_next), .voted(bus_voted));

                always @(posedge clk)
                    wcode_held <= write_code_out;

                assign b_addr[g*10 +: 10] = bus_voted[9:0];
                assign b_wcode[g*18 +: 18] = wcode_held;
                for (m = 0; m < TABLES; m = m + 1) begin : enable
                    if (bus_of(m) == g) begin : taken
                        assign b_we[m] = bus_voted[10 + bus_rank(m)];
                    end
                end
            end
        end else begin : direct_port
            assign b_addr = state_a[S_ADDR +: 10];
            assign b_wcode = write_code_out;
            assign b_we = near_a & {TABLES{strobe_voted[0]}};
        end
    endgenerate

    // READ-BACK
    // The word of the selected table is kept and every other one cleared, then ORed in two registered steps,
    // because the tables are spread over the whole device. With unit buses the first OR takes the tables of
    // one unit, so it can sit next to them.
    // Every word is registered without a gate, so that nothing but its block RAM pulls the register, and
    // is cleared one edge later in the first OR. The near mask holds from the cycle after ISSUE until the
    // word is taken in WAIT3, so the later gate keeps the same word.
    reg  [TABLES*18-1:0] table_word;
    reg  [TABLES*18-1:0] gated;
    reg  [GROUPS*18-1:0] grouped;
    reg  [17:0]          raw;
    integer t;

    always @(posedge clk)
        table_word <= b_rcode;

    always @* begin
        for (t = 0; t < TABLES; t = t + 1)
            gated[t*18 +: 18] = near_a[t] ? table_word[t*18 +: 18] : 18'd0;
    end

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : read_group
            reg [17:0] merged;
            integer m;
            always @* begin
                merged = 18'd0;
                for (m = 0; m < TABLES; m = m + 1)
                    if ((B_UNIT_BUSES != 0 ? bus_of(m) : m / GROUP) == g)
                        merged = merged | gated[m*18 +: 18];
            end
            always @(posedge clk)
                grouped[g*18 +: 18] <= merged;
        end
    endgenerate

    reg [17:0] combined;
    integer j;
    always @* begin
        combined = 18'd0;
        for (j = 0; j < GROUPS; j = j + 1)
            combined = combined | grouped[j*18 +: 18];
    end

    always @(posedge clk)
        if (phase_a[WAIT3])
            raw <= combined;

    // DECODE
    // A write-back is corrected as a whole codeword before its register, so an upset there leaves one bit
    // error in the written word, which its next read corrects, rather than a wrong word with valid check bits.
    // The check and parity bits are flipped where the syndrome points, which gives the word that encoding the
    // decoded data again would give after a single error, without an encoder behind the decoder.
    wire [11:0] decoded_data;
    wire [17:0] raw_encoded;
    wire [4:0]  syndrome = raw_encoded[12 +: 5] ^ raw[12 +: 5];
    wire        parity_error = ^raw;
    wire [4:0]  check_flip;
    wire [17:0] corrected;
    reg  [11:0] decoded_data_q;
    wire [17:0] corrected_q;

    secded_dec #(.DATA_W(12)) decoder (
        .code(raw), .data(decoded_data), .single(decoded_single), .double(decoded_double));
    secded_enc #(.DATA_W(12)) syndrome_encoder (.data(raw[11:0]), .code(raw_encoded));

    generate
        for (g = 0; g < 5; g = g + 1) begin : check_bit
            assign check_flip[g] = parity_error && syndrome == 5'd1 << g;
        end
    endgenerate

    assign corrected = {raw[17] ^ (parity_error && syndrome == 5'd0), raw[16:12] ^ check_flip, decoded_data};

    always @(posedge clk)
        if (phase_a[DECODE])
            decoded_data_q <= decoded_data;

    codeword_register #(.WIDTH(18)) corrected_register (
        .clk(clk), .enable(phase_a[DECODE]), .d(corrected), .q(corrected_q));

    // WRITE DATA AND RESPONSE
    wire [17:0] encoded_request;
    wire [17:0] write_code;
    reg  [17:0] pattern;
    reg  [11:0] response_data;
    reg  [17:0] response_code;

    secded_enc #(.DATA_W(12)) request_encoder (.data(req_wdata[11:0]), .code(encoded_request));

    codeword_register #(.WIDTH(18)) write_register (
        .clk(clk),
        .enable(transfer || phase_a[ACT]),
        .d(transfer ? encoded_request : op_a == OP_INJECT ? raw ^ pattern : corrected_q),
        .q(write_code)
    );

    always @(posedge clk) begin
        if (transfer) begin
            pattern <= req_wdata;
            response_data <= req_write && request_valid_id ? req_wdata[11:0] : 12'd0;
            response_code <= req_write && request_valid_id ? encoded_request : 18'd0;
        end else if (phase_a[ACT]) begin
            if (op_a == OP_READ) begin
                response_data <= decoded_data_q;
                response_code <= raw;
            end
        end
    end

    assign write_code_out = write_code;
    assign rsp_data = response_data;
    assign rsp_code = response_code;
    // The error answer is held until RESPOND, so it is triplicated.
    wire       error_answer = !request_valid_id || request_bad_lane;
    wire [2:0] error_next = transfer ? {3{error_answer}} : error_voted;

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b0)) error_register (
        .clk(clk), .reset(3'b000), .next(error_next), .voted(error_voted));

    assign rsp_error = error_voted[0];

    // ERROR COUNTERS
    wire [3*48-1:0] corrected_voted;
    wire [3*48-1:0] double_voted;

    generate
        for (g = 0; g < 3; g = g + 1) begin : counters
            tmr_counter #(.WIDTH(16), .SATURATE(1)) corrected_counter (
                .clk(clk), .reset(reset), .clear(counter_clear), .enable(count_corrected[3*g +: 3]),
                .voted(corrected_voted[48*g +: 48]));
            tmr_counter #(.WIDTH(16), .SATURATE(1)) double_counter (
                .clk(clk), .reset(reset), .clear(counter_clear), .enable(count_double[3*g +: 3]),
                .voted(double_voted[48*g +: 48]));
        end
    endgenerate

    assign lane_corrected   = corrected_voted[15:0];
    assign lane_double      = double_voted[15:0];
    assign log_corrected    = corrected_voted[48 +: 16];
    assign log_double       = double_voted[48 +: 16];
    assign output_corrected = corrected_voted[96 +: 16];
    assign output_double    = double_voted[96 +: 16];

endmodule
