// Dual-clock FIFO with triplicated Gray pointers, reset as a whole from either side.
//
// Each side takes its own triplicated synchronous reset. A reset on one side raises a request that holds
// that side in reset and puts the other side in reset as soon as it is seen there. The other side echoes
// the request back, and the requesting side drops the request only after its own reset has ended and the
// echo has been seen. A side stays in reset while it sees a request or an echo, so both pointers have been
// cleared before either side moves. The side named by FIRST_RELEASE leaves reset first, and the other one
// waits until it sees it running. While a side is in reset, wr_ready or rd_valid is low. Writes accepted
// in the few write clocks before the write side sees a reset of the read side are discarded with the rest
// of the contents.
module async_fifo #(
    parameter WIDTH         = 18,
    parameter DEPTH_LOG2    = 4,        // at least 2
    parameter FIRST_RELEASE = "READ"    // "READ" or "WRITE"
) (
    // Write side
    input              wr_clk,
    input  [2:0]       wr_reset,        // synchronous to wr_clk, one per copy
    input              wr_valid,
    output             wr_ready,
    input  [WIDTH-1:0] wr_data,
    output             wr_in_reset,

    // Read side, first word shown without a request
    input              rd_clk,
    input  [2:0]       rd_reset,        // synchronous to rd_clk, one per copy
    output             rd_valid,
    input              rd_ready,
    output [WIDTH-1:0] rd_data,
    output             rd_in_reset
);

    localparam P = DEPTH_LOG2 + 1;      // pointer width, one wrap bit

    function [P-1:0] to_gray(input [P-1:0] binary);
        to_gray = binary ^ (binary >> 1);
    endfunction

    // RESET HANDSHAKE
    wire [2:0] wr_request, rd_request;          // triplicated request flags
    wire [2:0] rd_request_seen, wr_request_seen; // the other side's request, synchronized
    wire [2:0] wr_echo_seen, rd_echo_seen;       // the other side's view of our request, synchronized
    wire [2:0] wr_hold, rd_hold;                 // side in reset, one per copy
    wire [2:0] wr_request_next, rd_request_next;

    wire [2:0] wr_running_seen, rd_running_seen; // the other side out of reset, synchronized
    wire       wr_waits = FIRST_RELEASE != "WRITE";
    wire       rd_waits = FIRST_RELEASE == "WRITE";

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : handshake
            assign wr_request_next[k] = wr_reset[k] || (wr_request[k] && !wr_echo_seen[k]);
            assign rd_request_next[k] = rd_reset[k] || (rd_request[k] && !rd_echo_seen[k]);
            assign wr_hold[k] = wr_reset[k] || wr_request[k] || wr_echo_seen[k] || rd_request_seen[k] ||
                                (wr_waits && !rd_running_seen[k]);
            assign rd_hold[k] = rd_reset[k] || rd_request[k] || rd_echo_seen[k] || wr_request_seen[k] ||
                                (rd_waits && !wr_running_seen[k]);
        end
    endgenerate

    // Every copy crosses on its own chain, straight from its flip-flop, and the far side votes the chains
    wire [2:0] wr_request_copies, rd_request_copies;
    wire [2:0] wr_request_far, rd_request_far;       // synchronized copies before the vote

    tmr_reg #(.WIDTH(1)) wr_request_register (
        .clk(wr_clk), .reset(3'b000), .next(wr_request_next), .voted(wr_request), .copies(wr_request_copies));
    tmr_reg #(.WIDTH(1)) rd_request_register (
        .clk(rd_clk), .reset(3'b000), .next(rd_request_next), .voted(rd_request), .copies(rd_request_copies));

    // The handshake synchronizers are never reset, so a request can't clear its own evidence.
    tmr_sync #(.PER_COPY(1)) wr_request_to_rd (
        .clk(rd_clk), .reset(3'b000), .async_in(wr_request_copies), .voted(wr_request_seen), .copies(wr_request_far));
    tmr_sync #(.PER_COPY(1)) rd_request_to_wr (
        .clk(wr_clk), .reset(3'b000), .async_in(rd_request_copies), .voted(rd_request_seen), .copies(rd_request_far));
    tmr_sync #(.PER_COPY(1)) wr_echo_from_rd (
        .clk(wr_clk), .reset(3'b000), .async_in(wr_request_far), .voted(wr_echo_seen));
    tmr_sync #(.PER_COPY(1)) rd_echo_from_wr (
        .clk(rd_clk), .reset(3'b000), .async_in(rd_request_far), .voted(rd_echo_seen));

    // Running flags are registered before they cross, because a hold is a combination of several signals
    wire [2:0] wr_running, rd_running;
    wire [2:0] wr_running_copies, rd_running_copies;

    tmr_reg #(.WIDTH(1)) wr_running_register (
        .clk(wr_clk), .reset(3'b000), .next(~wr_hold), .voted(wr_running), .copies(wr_running_copies));
    tmr_reg #(.WIDTH(1)) rd_running_register (
        .clk(rd_clk), .reset(3'b000), .next(~rd_hold), .voted(rd_running), .copies(rd_running_copies));

    tmr_sync #(.PER_COPY(1)) rd_running_to_wr (
        .clk(wr_clk), .reset(3'b000), .async_in(rd_running_copies), .voted(rd_running_seen));
    tmr_sync #(.PER_COPY(1)) wr_running_to_rd (
        .clk(rd_clk), .reset(3'b000), .async_in(wr_running_copies), .voted(wr_running_seen));

    assign wr_in_reset = wr_hold[0];
    assign rd_in_reset = rd_hold[0];

    // POINTERS
    // Each pointer is held in binary and in Gray code. The Gray copies cross, each on its own chain, and each
    // changes one bit per clock. Every copy moves on the transfer seen at the port.
    wire [6*P-1:0] wr_pointer, rd_pointer;       // {gray, binary} per copy
    wire [6*P-1:0] wr_pointer_copies, rd_pointer_copies;
    wire [6*P-1:0] wr_pointer_next, rd_pointer_next;
    wire [3*P-1:0] rd_gray_seen, wr_gray_seen;   // the other side's Gray pointer, synchronized
    wire [2:0]     wr_take, rd_take;

    tmr_sync #(.WIDTH(P), .PER_COPY(1)) rd_pointer_to_wr (
        .clk(wr_clk), .reset(wr_hold),
        .async_in({rd_pointer_copies[5*P +: P], rd_pointer_copies[3*P +: P], rd_pointer_copies[P +: P]}),
        .voted(rd_gray_seen));
    tmr_sync #(.WIDTH(P), .PER_COPY(1)) wr_pointer_to_rd (
        .clk(rd_clk), .reset(rd_hold),
        .async_in({wr_pointer_copies[5*P +: P], wr_pointer_copies[3*P +: P], wr_pointer_copies[P +: P]}),
        .voted(wr_gray_seen));

    generate
        for (k = 0; k < 3; k = k + 1) begin : pointer
            wire [P-1:0] wr_binary = wr_pointer[2*P*k +: P];
            wire [P-1:0] wr_gray   = wr_pointer[2*P*k + P +: P];
            wire [P-1:0] rd_binary = rd_pointer[2*P*k +: P];
            wire [P-1:0] rd_gray   = rd_pointer[2*P*k + P +: P];

            assign wr_take[k] = wr_valid && wr_ready && !wr_hold[k];
            assign rd_take[k] = rd_valid && rd_ready && !rd_hold[k];
            assign wr_pointer_next[2*P*k +: 2*P] = wr_take[k] ? {to_gray(wr_binary + 1'b1), wr_binary + 1'b1} :
                                                                {wr_gray, wr_binary};
            assign rd_pointer_next[2*P*k +: 2*P] = rd_take[k] ? {to_gray(rd_binary + 1'b1), rd_binary + 1'b1} :
                                                                {rd_gray, rd_binary};
        end
    endgenerate

    tmr_reg #(.WIDTH(2*P)) wr_pointer_register (
        .clk(wr_clk), .reset(wr_hold), .next(wr_pointer_next), .voted(wr_pointer), .copies(wr_pointer_copies));
    tmr_reg #(.WIDTH(2*P)) rd_pointer_register (
        .clk(rd_clk), .reset(rd_hold), .next(rd_pointer_next), .voted(rd_pointer), .copies(rd_pointer_copies));

    assign wr_ready = !wr_hold[0] && !(wr_pointer[P +: P] == {~rd_gray_seen[P-1:P-2], rd_gray_seen[P-3:0]});
    assign rd_valid = !rd_hold[0] && rd_pointer[P +: P] != wr_gray_seen[P-1:0];

    // STORAGE
    // The word at the next read pointer is read every cycle, so a word whose pointer has just arrived is
    // read after it was written. Both candidates are read from the registered pointer and the take only
    // selects between them, which keeps the read handshake out of the RAM address. The second candidate
    // comes from a copy of the storage, because synthesis merges two muxed reads of one memory back into a
    // single port with a muxed address.
    (* no_rw_check *) reg [WIDTH-1:0] storage [0:(1 << DEPTH_LOG2) - 1];
    (* no_rw_check *) reg [WIDTH-1:0] storage_after [0:(1 << DEPTH_LOG2) - 1];
    reg [WIDTH-1:0] word;

    wire [DEPTH_LOG2-1:0] rd_address = rd_pointer[DEPTH_LOG2-1:0];
    wire [DEPTH_LOG2-1:0] rd_address_after = rd_address + 1'b1;

    always @(posedge wr_clk)
        if (wr_valid && wr_ready) begin
            storage[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;
            storage_after[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;
        end

    always @(posedge rd_clk)
        word <= rd_take[0] ? storage_after[rd_address_after] : storage[rd_address];

    assign rd_data = word;

endmodule
