// Event builder: accept queue, copy of three ring crossings and the derandomizer read by the MAC.
module event_builder (
    // CORE120
    input              clk,
    input  [2:0]       reset,               // core reset
    input  [2:0]       readout_reset,       // readout reset, core120 side
    input              vertex_accept,       // held from cycle 4
    input              synced,              // held from cycle 5
    input  [8:0]       accept_latency,
    input  [11:0]      commit_crossing,
    input  [3:0]       commit_number,       // from the shadows, with commit_crossing
    input  [2:0]       counter_clear,       // one per copy
    output [15:0]      events_dropped,

    input  [35:0]      crossing_index,      // from ring_buffer
    input  [31:0]      orbit,
    output [8:0]       ring_address,
    input  [503:0]     ring_code,
    input              ring_collision,

    output [23:0]      written_gray,        // completed events, Gray, one per copy {c, b, a}, to host125
    input  [23:0]      read_gray,           // released events, Gray, one per copy {c, b, a}, from host125

    // HOST125
    input              host_clk,
    input  [11:0]      read_address,        // {slot, word}, sampled at edge t
    output reg [63:0]  read_data            // valid after edge t+3
);

    localparam QUEUE = 4;                   // accepts waiting, twice what the trigger rules allow
    localparam LAST  = 5'd18;               // step of the header write and the commit

    // SLOT LAYOUT
    // A slot is 32 words of 8 bytes, event byte 8w+k in bits 63-8k:56-8k of word w. Words 0 and 1 hold the
    // header, block m (crossing N-1+m) fills words 2+8m to 8+8m with its ring entry, whose last two bytes
    // are not sent, and words 9 and 17 are unused. Word 25 holds the commit number of the event in bits
    // 3:0 for the MAC, and is not sent either. Even and odd words sit in two banks written together.

    // COPY STEPS
    // Step s reads ring entry base + s/4 (s < 12). Entry m is on ring_code in steps 2+4m to 5+4m, and pair
    // p of it is selected in step 2+4m+p, decoded in the two steps after, encoded in step 5+4m+p and
    // written at the end of step 6+4m+p to pair 1+4m+p. The header is formed at the end of step 16 and
    // written at the end of step LAST to pair 0, at the edge that also commits the event. The copy stays
    // busy one step more, so the full flag has seen the commit before the next pop.

    // CONTROL STATE
    // {full, sync, overwritten, base[11:0], step[4:0], busy, count[2:0], head[1:0], queue[47:0]}
    localparam S_QUEUE = 0;
    localparam S_HEAD  = 48;
    localparam S_COUNT = 50;
    localparam S_BUSY  = 53;
    localparam S_STEP  = 54;
    localparam S_BASE  = 59;
    localparam S_OVER  = 71;
    localparam S_SYNC  = 72;
    localparam S_FULL  = 73;
    localparam STATE_W = 74;

    // {drop flag, event number[31:0], written[7:0] Gray, written[7:0]}, emptied by the readout reset only
    localparam EVENT_W = 49;

    // {increment[3:0], dropped[15:0]}, never reset
    localparam DROPPED_W = 20;

    wire [5:0]             phase_voted, phase_next;
    wire [3*STATE_W-1:0]   state_voted, state_next;
    wire [3*EVENT_W-1:0]   event_voted, event_next;
    wire [3*EVENT_W-1:0]   event_copies;
    wire [3*DROPPED_W-1:0] dropped_voted, dropped_next;
    wire [23:0]            read_sync;       // {c,b,a}

    // The padding of the entry being decoded: {tag[2:0], sync-error, orbit[11:0]}, valid for pair 3.
    wire [15:0] padding;

    function [7:0] binary_to_gray;
        input [7:0] binary;
        binary_to_gray = binary ^ (binary >> 1);
    endfunction

    function [11:0] queue_entry;
        input [47:0] queue;
        input [1:0]  position;
        case (position)
            2'd0: queue_entry = queue[11:0];
            2'd1: queue_entry = queue[23:12];
            2'd2: queue_entry = queue[35:24];
            default: queue_entry = queue[47:36];
        endcase
    endfunction

    function [47:0] queue_write;
        input [47:0] queue;
        input [1:0]  position;
        input [11:0] value;
        case (position)
            2'd0: queue_write = {queue[47:12], value};
            2'd1: queue_write = {queue[47:24], value, queue[11:0]};
            2'd2: queue_write = {queue[47:36], value, queue[23:0]};
            default: queue_write = {value, queue[35:0]};
        endcase
    endfunction

    // Steps that use the ring bus, and steps that decode the padding of entries 0 and 1. Tables keep the
    // range tests in LUTs rather than carry chains.
    localparam [31:0] RING_STEPS    = 32'h0000_3FFC;       // 2 to 13
    localparam [31:0] PADDING_STEPS = 32'h0000_1100;       // 8 and 12
    localparam [31:0] WRITE_STEPS   = 32'h0007_FFC0;       // 6 to LAST

    // The oldest crossing of an event is ACCEPT_LATENCY + 1 before its accept. The shadow is copied every
    // cycle, so this register is pipeline data.
    reg [11:0] latency_step;

    always @(posedge clk)
        latency_step <= {3'd0, accept_latency} + 12'd1;

    // NEXT STATE
    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : copies
            wire [STATE_W-1:0]   own = state_voted[copy*STATE_W +: STATE_W];
            wire [EVENT_W-1:0]   event_own = event_voted[copy*EVENT_W +: EVENT_W];
            wire [DROPPED_W-1:0] dropped_own = dropped_voted[copy*DROPPED_W +: DROPPED_W];

            wire [1:0]  phase = phase_voted[2*copy +: 2];
            wire [47:0] queue = own[S_QUEUE +: 48];
            wire [1:0]  head = own[S_HEAD +: 2];
            wire [2:0]  count = own[S_COUNT +: 3];
            wire        busy = own[S_BUSY];
            wire [4:0]  step = own[S_STEP +: 5];
            wire [11:0] base = own[S_BASE +: 12];
            wire        overwritten = own[S_OVER];
            wire        sync_error = own[S_SYNC];
            wire        full = own[S_FULL];

            wire        drop_flag = event_own[48];
            wire [31:0] number = event_own[47:16];
            wire [7:0]  written_gray_own = event_own[15:8];
            wire [7:0]  written = event_own[7:0];
            wire [7:0]  released_gray = read_sync[8*copy +: 8];

            wire [11:0] index = crossing_index[12*copy +: 12];
            wire        in_reset = reset[copy] || readout_reset[copy];

            // accept at the phase 2 edge
            wire        offered = phase == 2'd2 && vertex_accept && synced;
            wire        refused = offered && (in_reset || count == QUEUE);
            wire        push = offered && !refused;
            wire [1:0]  tail = head + count[1:0];
            wire [11:0] first = index - latency_step;

            // pop when idle
            wire        pop = !busy && count != 3'd0;
            wire        drop = pop && full;
            wire        commit = busy && step == LAST;
            wire        finished = busy && step == LAST + 5'd1;

            // flags of the entry on the ring bus and of the one decoded
            wire        ring_used = busy && RING_STEPS[step];
            wire        padding_valid = busy && PADDING_STEPS[step];

            // Entry 1 is decoded in step 12, and its tag is that of the base plus the carry out of the low
            // nine bits. This keeps the 12-bit sum of the entry index out of the flag path.
            wire [2:0]  decoded_tag = base[11:9] + {2'd0, step[2] && base[8:0] == 9'h1FF};
            wire        tag_wrong = padding[15:13] != decoded_tag;

            reg [47:0]  queue_n;
            reg [1:0]   head_n;
            reg [2:0]   count_n;
            reg         busy_n, over_n, sync_n;
            reg [4:0]   step_n;
            reg [11:0]  base_n;

            always @* begin
                queue_n = queue;
                head_n = head;
                busy_n = busy;
                step_n = step;
                base_n = base;
                over_n = overwritten;
                sync_n = sync_error;

                if (push)
                    queue_n = queue_write(queue, tail, first);

                if (pop) begin
                    head_n = head + 2'd1;
                    busy_n = !full;
                    step_n = 5'd0;
                    base_n = queue_entry(queue, head);
                    over_n = 1'b0;
                    sync_n = 1'b0;
                end else if (busy) begin
                    step_n = step + 5'd1;
                    if (finished)
                        busy_n = 1'b0;
                    if (ring_used && ring_collision)
                        over_n = 1'b1;
                    if (padding_valid) begin
                        over_n = over_n || tag_wrong;
                        sync_n = sync_n || padding[12];
                    end
                end

                count_n = count + {2'd0, push} - {2'd0, pop};
            end

            // Full is 128 events apart, the two top bits of the Gray codes inverted. The flag is a cycle
            // old when used, which the step after the commit covers.
            assign state_next[copy*STATE_W +: STATE_W] =
                {written_gray_own == (released_gray ^ 8'hC0), sync_n, over_n, base_n, step_n, busy_n, count_n,
                 head_n, queue_n};
            assign phase_next[2*copy +: 2] = phase == 2'd2 ? 2'd0 : phase + 2'd1;

            // Discarded events are counted in the first cycle of a reset, from the state it clears.
            wire [3:0] discarded = in_reset ? {1'b0, count} + {3'd0, busy && !commit && !finished} : 4'd0;

            // The header takes the drop flag at the end of step 16, which clears it.
            wire       reported = busy && step == 5'd16;
            wire [7:0] written_plus = written + 8'd1;

            assign event_next[copy*EVENT_W +: EVENT_W] =
                {(drop_flag && !reported) || drop || refused || discarded != 4'd0,
                 number + {31'd0, pop},
                 commit ? {binary_to_gray(written_plus), written_plus} : {written_gray_own, written}};

            // The count adds, a cycle late, what was dropped, refused and discarded in the cycle before.
            wire [16:0] dropped_sum = {1'b0, dropped_own[15:0]} + {13'd0, dropped_own[19:16]};
            wire [3:0]  increment = discarded + {3'd0, drop} + {3'd0, refused};

            assign dropped_next[copy*DROPPED_W +: DROPPED_W] =
                {increment, counter_clear[copy] ? 16'd0 : dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0]};
        end
    endgenerate

    wire [2:0] control_reset = reset | readout_reset;

    tmr_reg #(.WIDTH(2), .RESET_VALUE(2'd0)) phase_reg (
        .clk(clk),
        .reset(reset),
        .next(phase_next),
        .voted(phase_voted)
    );

    tmr_reg #(.WIDTH(STATE_W), .RESET_VALUE(0)) state_reg (
        .clk(clk),
        .reset(control_reset),
        .next(state_next),
        .voted(state_voted)
    );

    tmr_reg #(.WIDTH(EVENT_W), .RESET_VALUE(0)) event_reg (
        .clk(clk),
        .reset(readout_reset),
        .next(event_next),
        .voted(event_voted),
        .copies(event_copies)
    );

    // The count goes on through both resets, because it counts what they discard.
    tmr_reg #(.WIDTH(DROPPED_W), .RESET_VALUE(0)) dropped_reg (
        .clk(clk),
        .reset(3'b000),
        .next(dropped_next),
        .voted(dropped_voted)
    );

    tmr_sync #(.WIDTH(8), .STAGES(2), .PER_COPY(1)) read_sync_reg (
        .clk(clk),
        .reset(readout_reset),
        .async_in(read_gray),
        .voted(read_sync)
    );

    // VOTED COPY A
    wire [STATE_W-1:0] state_a = state_voted[STATE_W-1:0];
    wire        busy_a = state_a[S_BUSY];
    wire [4:0]  step_a = state_a[S_STEP +: 5];
    wire [11:0] base_a = state_a[S_BASE +: 12];
    wire        drop_flag_a = event_voted[48];
    wire [31:0] number_a = event_voted[47:16];
    wire [7:0]  written_a = event_voted[7:0];

    // Each copy of the Gray count crosses on its own chain, with no voter ahead of the first stage
    assign written_gray = {event_copies[2*EVENT_W+8 +: 8], event_copies[EVENT_W+8 +: 8], event_copies[8 +: 8]};
    assign events_dropped = dropped_voted[15:0];

    wire [1:0] ring_block = step_a[4:2] == 3'd0 ? 2'd0 : step_a[4:2] == 3'd1 ? 2'd1 : 2'd2;

    assign ring_address = base_a[8:0] + {7'd0, ring_block};

    // PAIR SELECT
    // Pipeline data of the copy. Ring codeword 7 does not exist, so pair 3 carries a zero word.
    wire [1:0]   select = step_a[1:0] - 2'd2;
    reg  [143:0] pair_code;

    always @(posedge clk)
        case (select)
            2'd0: pair_code <= ring_code[143:0];
            2'd1: pair_code <= ring_code[287:144];
            2'd2: pair_code <= ring_code[431:288];
            default: pair_code <= {72'd0, ring_code[503:432]};
        endcase

    // DECODE
    wire [63:0] even_data, odd_data;

    event_builder_decoder even_decoder (.clk(clk), .code(pair_code[71:0]), .data(even_data));
    event_builder_decoder odd_decoder (.clk(clk), .code(pair_code[143:72]), .data(odd_data));

    // HEADER
    reg  [127:0] decoded;                   // {even, odd}
    reg  [15:0]  centre_crossing;
    reg  [31:0]  centre_orbit;

    assign padding = decoded[79:64];

    // Tag of the newest entry and the header select, registered from the voted state a cycle early.
    reg  [11:0] last_index;
    reg         header_step;

    always @(posedge clk) begin
        last_index <= base_a + 12'd2;
        header_step <= step_a == 5'd15;
    end

    wire [11:0] orbit_back = orbit[11:0] - padding[11:0];
    wire        header_over = state_a[S_OVER] || padding[15:13] != last_index[11:9];
    wire        header_sync = state_a[S_SYNC] || padding[12];
    wire [31:0] header_number = number_a - 32'd1;

    always @(posedge clk) begin
        if (step_a == 5'd9)
            centre_crossing <= decoded[127:112];
        if (step_a == 5'd12)
            centre_orbit <= orbit - {20'd0, orbit_back};

        if (header_step)
            decoded <= {16'h5050, 8'h01, 5'd0, header_sync, drop_flag_a, header_over, header_number,
                        centre_crossing, 4'd0, commit_crossing, centre_orbit};
        else
            decoded <= {even_data, odd_data};
    end

    // ENCODE
    // The commit number enters the zero word of pair 12 at the edge that takes commit_crossing into the
    // header, so the number always belongs to the commit crossing that the event carries.
    wire [71:0] even_code, odd_code;
    wire [63:0] odd_input = {decoded[63:4], header_step ? commit_number : decoded[3:0]};

    secded_enc #(.DATA_W(64)) even_encoder (.data(decoded[127:64]), .code(even_code));
    secded_enc #(.DATA_W(64)) odd_encoder (.data(odd_input), .code(odd_code));

    reg [143:0] write_code;                 // {odd, even}

    always @(posedge clk)
        write_code <= {odd_code, even_code};

    // DERANDOMIZER
    // Address and enable come from the voted state, so an upset in the copy pipeline can only spoil a word
    // of the event being written.
    wire        write_enable = busy_a && WRITE_STEPS[step_a];
    wire [3:0]  write_pair = step_a == LAST ? 4'd0 : step_a[3:0] - 4'd5;
    wire [10:0] write_address = {written_a[6:0], write_pair};

    (* no_rw_check *) reg [71:0] even_bank [0:2047];
    (* no_rw_check *) reg [71:0] odd_bank [0:2047];

    integer i;
    initial
        for (i = 0; i < 2048; i = i + 1) begin
            even_bank[i] = 72'd0;
            odd_bank[i] = 72'd0;
        end

    always @(posedge clk)
        if (write_enable) begin
            even_bank[write_address] <= write_code[71:0];
            odd_bank[write_address] <= write_code[143:72];
        end

    // HOST READ
    // Both banks are registered straight from the block RAM outputs, and the bank is chosen in front of
    // the decoder, because the block RAM clock-to-output time leaves no room for a select.
    reg [71:0] even_raw, odd_raw, even_word, odd_word;
    reg        odd_raw_select, odd_select;

    always @(posedge host_clk) begin
        even_raw <= even_bank[read_address[11:1]];
        odd_raw <= odd_bank[read_address[11:1]];
        odd_raw_select <= read_address[0];
        even_word <= even_raw;
        odd_word <= odd_raw;
        odd_select <= odd_raw_select;
    end

    wire [63:0] host_data;

    event_builder_decoder host_decoder (
        .clk(host_clk), .code(odd_select ? odd_word : even_word), .data(host_data));

    always @(posedge host_clk)
        read_data <= host_data;

endmodule

// SECDED correction of a 64-bit word: the syndrome is registered, the corrected word is not.
module event_builder_decoder (
    input         clk,
    input  [71:0] code,                     // {p, c[6:0], d[63:0]}, sampled at edge t
    output [63:0] data                      // valid after edge t
);

    /*verilator coverage_off*/
    function integer data_position(input integer j);
        integer position, count;
        begin
            data_position = 0;
            count = 0;
            for (position = 3; position < 128; position = position + 1)
                if ((position & (position - 1)) != 0) begin
                    if (count == j)
                        data_position = position;
                    count = count + 1;
                end
        end
    endfunction
    /*verilator coverage_on*/

    wire [71:0] recoded;

    secded_enc #(.DATA_W(64)) checks (.data(code[63:0]), .code(recoded));

    reg [63:0] stored;
    reg [6:0]  syndrome;
    reg        parity_error;

    always @(posedge clk) begin
        stored <= code[63:0];
        syndrome <= recoded[70:64] ^ code[70:64];
        parity_error <= ^code;
    end

    genvar j;
    generate
        for (j = 0; j < 64; j = j + 1) begin : correct
            localparam integer POSITION = data_position(j);
            assign data[j] = stored[j] ^ (parity_error && syndrome == POSITION[6:0]);
        end
    endgenerate

endmodule
