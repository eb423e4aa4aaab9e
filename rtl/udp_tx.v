// Readout MAC: sends every completed event of the derandomizer as one UDP datagram.
module udp_tx (
    input             clk,                  // host125
    input  [2:0]      reset,                // readout reset, host125 side

    input  [47:0]     mac_destination,
    input  [47:0]     mac_source,
    input  [31:0]     ip_destination,
    input  [31:0]     ip_source,
    input  [15:0]     port_destination,
    input  [15:0]     port_source,

    output [2:0]      take_request,         // one per copy, in the third cycle of a frame
    output [11:0]     take_number,          // commit number of the event of the frame, {c, b, a}

    input  [2:0]      counter_clear,        // one per copy
    output [15:0]     events_sent,
    output            not_empty,

    // DERANDOMIZER
    input  [23:0]     written_gray,         // core120, one per copy {c, b, a}
    output [23:0]     read_gray,            // one per copy {c, b, a}
    output [11:0]     read_address,         // {slot, word}
    input  [63:0]     read_data,            // three edges after read_address is sampled

    // BYTE STREAM
    output reg [7:0]  tx_data,
    output reg        tx_enable
);

    // FRAME LAYOUT
    // Byte positions of one frame: preamble and SFD 0 to 7, Ethernet, IPv4 and UDP headers 8 to 49,
    // event 50 to 227, frame check 228 to 231, inter-frame gap 232 to 243.
    localparam [7:0] HEADER_START  = 8'd8;
    localparam [7:0] PAYLOAD_START = 8'd50;
    localparam [7:0] PAYLOAD_END   = 8'd227;
    localparam [7:0] CHECK_END     = 8'd231;
    localparam [7:0] FRAME_END     = 8'd243;
    localparam [4:0] NUMBER_WORD   = 5'd25;       // slot word that holds the commit number of the event

    localparam [15:0] IP_LENGTH  = 16'd206;
    localparam [15:0] UDP_LENGTH = 16'd186;
    localparam [18:0] IP_CONSTANT_SUM = 19'h4500 + 19'd206 + 19'h4000 + 19'h4011;

    // CONTROL STATE
    // {header shift, header load, taking, in payload, available after, available, at end, just done,
    // following[7:0] Gray, read[7:0] Gray, read[7:0], lane[2:0], word[4:0], position[7:0], sending}. The read
    // count is kept in both codes, so the Gray copy sent to core120 is a register. The start decision uses
    // flags registered a cycle earlier, and a frame never starts in the cycle after one ended without a
    // start, when the flags are stale. The header load and shift bits equal, in every state, the compares
    // of the position that the header flags take (sending at position 3, position 8 or later); they are
    // made from the state before, so each header flag copy loads a voted state bit through no logic.
    localparam STATE_W = 49;
    localparam [7:0] GRAY_ONE = 8'd1;

    wire [3*STATE_W-1:0] state_voted, state_next;
    wire [3*STATE_W-1:0] state_copies;
    wire [23:0]          written_sync;     // {c,b,a}
    wire [2:0]           frame_done;
    wire [47:0]          sent_voted;

    function [7:0] binary_to_gray;
        input [7:0] binary;
        binary_to_gray = binary ^ (binary >> 1);
    endfunction

    // Words 8, 16 and 24 end a block after six bytes, and the word after each is not used.
    function block_end(input [4:0] word);
        block_end = word[2:0] == 3'd0 && word != 5'd0;
    endfunction

    function [4:0] word_after(input [4:0] word);
        word_after = word + (block_end(word) ? 5'd2 : 5'd1);
    endfunction

    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : copies
            wire [STATE_W-1:0] own = state_voted[copy*STATE_W +: STATE_W];
            wire       taking = own[46];
            wire       in_payload = own[45];
            wire       available_after = own[44];
            wire       available = own[43];
            wire       at_end = own[42];
            wire       just_done = own[41];
            wire [7:0] following = own[40:33];
            wire [7:0] read_gray_own = own[32:25];
            wire [7:0] read = own[24:17];
            wire [2:0] lane = own[16:14];
            wire [4:0] word = own[13:9];
            wire [7:0] position = own[8:1];
            wire       sending = own[0];
            wire [7:0] written = written_sync[8*copy +: 8];

            // A frame ends with its gap and releases its slot, and the next one may start at once.
            wire done = at_end;
            wire start = at_end ? available_after : !sending && !just_done && available;
            wire word_done = lane == (block_end(word) ? 3'd5 : 3'd7);

            reg [STATE_W-1:0] next;

            always @* begin
                next = own;
                next[46] = sending && position == 8'd1;
                next[44] = written != following;
                next[43] = written != read_gray_own;
                next[42] = sending && position == FRAME_END - 8'd1;
                next[41] = done && !start;
                next[45] = sending && (position == PAYLOAD_START - 8'd1 || in_payload && position != PAYLOAD_END);
                // the new state sends at position 3, or is at position 8 or later
                next[47] = sending && !at_end && position == 8'd2;
                next[48] = !at_end && (sending ? position >= HEADER_START - 8'd1 && position != 8'd255
                                               : !start && position >= HEADER_START);
                if (sending) begin
                    next[8:1] = position + 8'd1;
                    if (in_payload) begin
                        next[16:14] = word_done ? 3'd0 : lane + 3'd1;
                        if (word_done)
                            next[13:9] = word_after(word);
                    end
                end
                if (done) begin
                    next[0] = 1'b0;
                    next[8:1] = 8'd0;
                    next[24:17] = read + 8'd1;
                    next[32:25] = following;
                    next[40:33] = binary_to_gray(read + 8'd2);
                end
                if (start) begin
                    next[0] = 1'b1;
                    next[8:1] = 8'd0;
                    next[13:9] = 5'd0;
                    next[16:14] = 3'd0;
                end
            end

            assign state_next[copy*STATE_W +: STATE_W] = next;
            assign frame_done[copy] = done;
            assign take_request[copy] = taking;
        end
    endgenerate

    tmr_reg #(.WIDTH(STATE_W), .RESET_VALUE({8'd0, GRAY_ONE, 8'd0, 8'd0, 3'd0, 5'd0, 8'd0, 1'b0})) state_reg (
        .clk(clk),
        .reset(reset),
        .next(state_next),
        .voted(state_voted),
        .copies(state_copies)
    );

    tmr_sync #(.WIDTH(8), .STAGES(2), .PER_COPY(1)) written_sync_reg (
        .clk(clk),
        .reset(reset),
        .async_in(written_gray),
        .voted(written_sync)
    );

    // Frames sent, kept through the readout reset like the drop counter of the core side.
    tmr_counter #(.WIDTH(16), .SATURATE(1)) sent_count (
        .clk(clk),
        .reset(3'b000),
        .clear(counter_clear),
        .enable(frame_done),
        .voted(sent_voted)
    );

    assign events_sent = sent_voted[15:0];

    // VOTED COPY A
    wire [7:0] read_gray_a = state_voted[32:25];
    wire [7:0] read_a = state_voted[24:17];
    wire [2:0] lane_a = state_voted[16:14];
    wire [4:0] word_a = state_voted[13:9];
    wire [7:0] position_a = state_voted[8:1];
    wire       sending_a = state_voted[0];
    wire       in_payload_a = state_voted[45];
    wire       word_done_a = lane_a == (block_end(word_a) ? 3'd5 : 3'd7);

    assign read_gray = {state_copies[2*STATE_W+25 +: 8], state_copies[STATE_W+25 +: 8], state_copies[25 +: 8]};
    assign not_empty = written_sync[7:0] != read_gray_a;

    // The address is registered on its way to the derandomizer. It changes at most once every six bytes,
    // and the payload register takes a word at least six cycles after its address first appears, so the
    // extra edge still leaves the three edges the read needs. Between frames it shows the commit number of
    // the next slot, which is read again from the gap on, because the next frame may start at the end of
    // this one.
    reg [11:0] read_address_q;

    wire       after_payload_a = sending_a && position_a > PAYLOAD_END;
    wire [6:0] next_slot_a = after_payload_a ? read_a[6:0] + 7'd1 : read_a[6:0];

    wire reset_voted = reset[0] && reset[1] || reset[0] && reset[2] || reset[1] && reset[2];

    always @(posedge clk)
        if (reset_voted)
            read_address_q <= {7'd0, NUMBER_WORD};
        else
            read_address_q <= {next_slot_a, in_payload_a ? word_after(word_a) :
                                            sending_a && !after_payload_a ? 5'd0 : NUMBER_WORD};

    assign read_address = read_address_q;

    // COMMIT NUMBER
    // Each copy of the number comes from its own read of the slot, so an upset in the read pipeline
    // reaches one copy only. The earliest of the three reads is taken at the first edge at which the
    // event counter's synchronizer can see the event, and the builder writes the number a core cycle
    // before it counts the event. The voted readout reset sets the address, so a frame that starts soon
    // after a short reset still reads its own slot.
    reg [3:0] number_late, number_later;

    always @(posedge clk) begin
        number_late <= read_data[3:0];
        number_later <= number_late;
    end

    assign take_number = {number_later, number_late, read_data[3:0]};

    // FRAME PIPELINE
    // Pipeline data, rewritten every byte. The byte path runs one cycle behind the voted state, from
    // these registers, so no voter drives the wide enables below. Every compare of the byte position is
    // made a cycle ahead from the voted state, so the enables and selects leave flip-flops.
    localparam [7:0] CHECKSUM_AT = 8'd32;
    localparam HEADER_SLICES = 6;                       // seven header bytes under each load and shift flag

    reg [7:0] position_q;
    reg       payload_load_q;
    reg       preamble_q, delimiter_q, checksum_high_q, checksum_low_q, header_byte_q, sum_enable_q;
    reg       enable_early_q, crc_run_early_q;
    wire [HEADER_SLICES-1:0] header_load, header_shift;

    always @(posedge clk) begin
        position_q <= position_a;
        payload_load_q <= position_a == PAYLOAD_START - 8'd1 || in_payload_a && word_done_a;

        preamble_q <= position_a < HEADER_START - 8'd1;
        delimiter_q <= position_a == HEADER_START - 8'd1;
        checksum_high_q <= position_a == CHECKSUM_AT;
        checksum_low_q <= position_a == CHECKSUM_AT + 8'd1;
        header_byte_q <= position_a < PAYLOAD_START;
        sum_enable_q <= position_a <= HEADER_START;
        enable_early_q <= sending_a && position_a <= CHECK_END;
        crc_run_early_q <= position_a <= PAYLOAD_END;
    end

    // Each copy of the load and shift flags sits in a cell of its own, so that synthesis keeps the copies.
    genvar slice_flags;
    generate
        for (slice_flags = 0; slice_flags < HEADER_SLICES; slice_flags = slice_flags + 1) begin : header_control
            (* keep *) udp_tx_flags flags (
                .clk(clk),
                .d({state_voted[47], state_voted[48]}),
                .q({header_load[slice_flags], header_shift[slice_flags]})
            );
        end
    endgenerate

    // HEADERS
    // Loaded at the end of position 4, a cycle after the settings have taken the set of the commit
    // number of the frame, and shifted out from position 8. The IPv4 checksum is computed from the loaded
    // addresses in four stages up to position 9 and sent at positions 32 and 33 in place of the header
    // bits there.
    wire [335:0] header_frame = {mac_destination, mac_source, 16'h0800,
                                 8'h45, 8'h00, IP_LENGTH, 16'h0000, 16'h4000, 8'h40, 8'h11, 16'h0000,
                                 ip_source, ip_destination, port_source, port_destination, UDP_LENGTH, 16'h0000};

    reg [335:0] header;

    wire [31:0] header_ip_source = header[127:96];
    wire [31:0] header_ip_destination = header[95:64];

    reg [16:0] source_sum, destination_sum, folded;
    reg [18:0] total;
    reg [15:0] checksum;

    always @(posedge clk)
        if (sum_enable_q) begin
            source_sum <= {1'b0, header_ip_source[31:16]} + {1'b0, header_ip_source[15:0]};
            destination_sum <= {1'b0, header_ip_destination[31:16]} + {1'b0, header_ip_destination[15:0]};
            total <= {2'd0, source_sum} + {2'd0, destination_sum} + IP_CONSTANT_SUM;
            folded <= {1'b0, total[15:0]} + {14'd0, total[18:16]};
            checksum <= ~(folded[15:0] + {15'd0, folded[16]});
        end

    // Each slice takes its lowest byte from the top of the slice below it.
    wire [343:0] header_shifted = {header, 8'd0};
    integer slice;

    always @(posedge clk)
        for (slice = 0; slice < HEADER_SLICES; slice = slice + 1)
            if (header_load[slice])
                header[56 * slice +: 56] <= header_frame[56 * slice +: 56];
            else if (header_shift[slice])
                header[56 * slice +: 56] <= header_shifted[56 * slice +: 56];

    // BYTE SELECT
    reg [63:0] payload;
    reg [7:0]  byte_q;
    reg [7:0]  position_qq;
    reg        enable_q;
    reg        crc_start_q, crc_run_q;

    always @(posedge clk) begin
        if (payload_load_q)
            payload <= read_data;
        else
            payload <= {payload[55:0], 8'd0};

        if (preamble_q)
            byte_q <= 8'h55;
        else if (delimiter_q)
            byte_q <= 8'hD5;
        else if (checksum_high_q)
            byte_q <= checksum[15:8];
        else if (checksum_low_q)
            byte_q <= checksum[7:0];
        else if (header_byte_q)
            byte_q <= header[335:328];
        else
            byte_q <= payload[63:56];

        position_qq <= position_q;
        enable_q <= enable_early_q;
        crc_start_q <= preamble_q || delimiter_q;
        crc_run_q <= crc_run_early_q;
    end

    // FRAME CHECK SEQUENCE
    // CRC-32 of Ethernet over the bytes from the destination address to the end of the event, low bit first.
    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  value;
        integer k;
        begin
            crc_byte = crc;
            for (k = 0; k < 8; k = k + 1)
                crc_byte = (crc_byte >> 1) ^ ((crc_byte[0] ^ value[k]) ? 32'hEDB8_8320 : 32'd0);
        end
    endfunction

    reg  [31:0] crc;
    reg  [7:0]  check_byte;

    always @*
        case (position_qq[1:0])                  // positions 228 to 231
            2'd0: check_byte = ~crc[7:0];
            2'd1: check_byte = ~crc[15:8];
            2'd2: check_byte = ~crc[23:16];
            default: check_byte = ~crc[31:24];
        endcase

    always @(posedge clk) begin
        if (crc_start_q)
            crc <= 32'hFFFF_FFFF;
        else if (crc_run_q)
            crc <= crc_byte(crc, byte_q);

        tx_data <= crc_run_q ? byte_q : check_byte;
        tx_enable <= enable_q;
    end

endmodule

// Two header control flags in a cell of their own.
(* keep_hierarchy *)
module udp_tx_flags (
    input            clk,
    input      [1:0] d,
    output reg [1:0] q
);

    always @(posedge clk)
        q <= d;

endmodule
