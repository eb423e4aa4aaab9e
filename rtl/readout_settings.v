// Readout settings of host125, loaded from the host62 offer and made active between datagrams.
module readout_settings (
    input          clk,                     // host125
    input  [2:0]   reset,                   // host125 power-on reset, one per copy

    // HOST62
    input  [131:0] offer,                   // {commit number, port, addresses}, held by host62
    input  [2:0]   offer_toggle,            // one per copy
    input  [2:0]   host_reset,              // one per copy

    // MAC
    input  [2:0]   take_request,            // one per copy
    input  [11:0]  take_number,             // commit number of the next event, {c, b, a}

    output [47:0]  mac_destination,
    output [47:0]  mac_source,
    output [31:0]  ip_destination,
    output [31:0]  ip_source,
    output [15:0]  udp_port
);

    localparam FIELDS_W = 128;
    localparam PENDING_W = 132;

    // CONTROL STATE
    // {matched, loading, quiet[2:0], toggle_late[1:0], toggle_seen}. The toggle passes two stages more than
    // the host reset, so a toggle that host62 drops at its reset arrives after the reset itself. quiet holds
    // the toggle off for three cycles after the reset is seen released, which covers a reset shorter than
    // that delay. The load and take decisions are registered, because each enable fans out to a whole copy.
    // A request that meets a load is not matched, so a take never copies a pending set it was not compared
    // with.
    localparam CONTROL_W = 8;

    wire [3*CONTROL_W-1:0] control_voted, control_next;
    wire [3*PENDING_W-1:0] pending_voted, pending_next;
    wire [3*FIELDS_W-1:0]  active_voted, active_next;
    wire [2:0]             toggle_sync, host_reset_sync;

    tmr_sync #(.WIDTH(1), .STAGES(2), .PER_COPY(1)) toggle_chains (
        .clk(clk),
        .reset(reset),
        .async_in(offer_toggle),
        .voted(toggle_sync)
    );

    tmr_sync #(.WIDTH(1), .STAGES(2), .PER_COPY(1)) host_reset_chains (
        .clk(clk),
        .reset(reset),
        .async_in(host_reset),
        .voted(host_reset_sync)
    );

    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : copies
            wire [CONTROL_W-1:0] control = control_voted[copy*CONTROL_W +: CONTROL_W];
            wire                 matched = control[7];
            wire                 loading = control[6];
            wire [2:0]           quiet = control[5:3];
            wire [1:0]           toggle_late = control[2:1];
            wire                 toggle_seen = control[0];
            wire [PENDING_W-1:0] pending = pending_voted[copy*PENDING_W +: PENDING_W];
            wire [FIELDS_W-1:0]  active = active_voted[copy*FIELDS_W +: FIELDS_W];

            // offer
            wire ignore = host_reset_sync[copy] || quiet != 3'd0;
            wire load = toggle_late[1] != toggle_seen && !ignore;

            // take
            wire match = take_request[copy] && take_number[4*copy +: 4] == pending[131:128] && !loading;
            wire take = matched;

            assign control_next[copy*CONTROL_W +: CONTROL_W] = {match, load, quiet[1:0], host_reset_sync[copy],
                                                                toggle_late[0], toggle_sync[copy],
                                                                toggle_late[1]};
            assign pending_next[copy*PENDING_W +: PENDING_W] = loading ? offer : pending;
            assign active_next[copy*FIELDS_W +: FIELDS_W] = take ? pending[FIELDS_W-1:0] : active;
        end
    endgenerate

    tmr_reg #(.WIDTH(CONTROL_W), .RESET_VALUE(0)) control_reg (
        .clk(clk),
        .reset(reset),
        .next(control_next),
        .voted(control_voted)
    );

    // Power-on values are those of the READOUT registers after power-on, commit number 0. The pending and
    // active copies take them from the configuration alone and have no reset: the power-on reset holds the
    // control state at zero, so neither copy is loaded before the reset ends, and a reset net to all 260
    // flip-flops of a copy would spread across the settings and the MAC header register that reads them.
    tmr_reg #(.WIDTH(PENDING_W), .RESET_VALUE(0)) pending_reg (
        .clk(clk),
        .reset(3'b000),
        .next(pending_next),
        .voted(pending_voted)
    );

    tmr_reg #(.WIDTH(FIELDS_W), .RESET_VALUE(0)) active_reg (
        .clk(clk),
        .reset(3'b000),
        .next(active_next),
        .voted(active_voted)
    );

    // OUTPUTS
    wire [FIELDS_W-1:0] active_a = active_voted[FIELDS_W-1:0];

    assign mac_destination = active_a[47:0];
    assign mac_source = {32'h0250_5054, active_a[63:48]};
    assign ip_destination = active_a[95:64];
    assign ip_source = {active_a[95:80], active_a[111:96]};
    assign udp_port = active_a[127:112];

endmodule
