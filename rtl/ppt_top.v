// Pins, clocking and the core of the forward proton-pair trigger.
module ppt_top #(
    parameter [13*7-1:0] LEFT_DELAY_TAPS = {13{7'd42}},     // DELAYG taps of left lane l at bits 7l+6:7l
    parameter [13*7-1:0] RIGHT_DELAY_TAPS = {13{7'd42}},
    parameter VERTEX_PHASE_COARSE = 3,                      // vtx80 delay in VCO periods of 2.079 ns
    parameter VERTEX_PHASE_FINE = 0                         // vtx80 delay in eighths of a VCO period
) (
    input  wire [12:0] left_data,
    input  wire        left_clk,
    input  wire [12:0] right_data,
    input  wire        right_clk,
    input  wire        xing_clk,
    output wire [9:0]  out_data,
    input  wire [43:0] vtx_bus,
    input  wire        osc125,
    input  wire [23:1] vme_a,
    input  wire [5:0]  vme_am,
    inout  wire [15:0] vme_d,
    input  wire        vme_as_n,
    input  wire        vme_ds0_n,
    input  wire        vme_ds1_n,
    input  wire        vme_write_n,
    input  wire        vme_lword_n,
    output wire        vme_dtack_n,
    output wire        vme_berr_n,
    input  wire [4:0]  vme_ga_n,
    input  wire        vme_gap_n,
    input  wire        vme_sysreset_n,
    input  wire        vme_iack_n,
    input  wire        vme_iackin_n,
    output wire        vme_iackout_n,
    output wire        vme_data_dir,
    output wire        vme_data_oe_n,
    output wire        vme_ctrl_oe_n,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        phy_reset_n
);

    // CLOCKS AND RESETS

    localparam RESET_COPIES = 25;           // registered core resets, one per unit of the core

    wire xing40, core120, vtx80, tx_eclk, tx_sclk, left_eclk, left_sclk, right_eclk, right_sclk, host125, host62;
    wire host_clock_locked;
    wire [2:0] xing_toggle, align_reset, phase_aligned;
    wire [5:0] phase;
    wire [3*RESET_COPIES-1:0] core_reset;
    wire [2:0] tx_core_reset, tx_reset, left_reset, right_reset;
    wire [2:0] tx_ready;
    wire tx_hold, divider_slip;
    wire [2:0] clock_lost;
    wire [2:0] divider_restart;
    wire left_clock_ready, right_clock_ready;
    wire core_reset_command, left_reset_command, right_reset_command;

    ppt_clocking #(
        .VERTEX_PHASE_COARSE(VERTEX_PHASE_COARSE),
        .VERTEX_PHASE_FINE(VERTEX_PHASE_FINE),
        .RESET_COPIES(RESET_COPIES)
    ) clocks (
        .xing_clk(xing_clk),
        .left_clk(left_clk),
        .right_clk(right_clk),
        .osc125(osc125),
        .xing40(xing40),
        .core120(core120),
        .vtx80(vtx80),
        .tx_eclk(tx_eclk),
        .tx_sclk(tx_sclk),
        .left_eclk(left_eclk),
        .left_sclk(left_sclk),
        .right_eclk(right_eclk),
        .right_sclk(right_sclk),
        .host125(host125),
        .host62(host62),
        .host_clock_locked(host_clock_locked),
        .xing_toggle(xing_toggle),
        .align_reset(align_reset),
        .phase_aligned(phase_aligned),
        .phase(phase),
        .core_reset(core_reset),
        .tx_core_reset(tx_core_reset),
        .tx_reset(tx_reset),
        .left_reset(left_reset),
        .right_reset(right_reset),
        .command_core_reset(core_reset_command),
        .command_left_reset(left_reset_command),
        .command_right_reset(right_reset_command),
        .divider_slip(divider_slip),
        .tx_ready(tx_ready),
        .tx_hold(tx_hold),
        .clock_lost(clock_lost),
        .divider_restart(divider_restart),
        .left_clock_ready(left_clock_ready),
        .right_clock_ready(right_clock_ready)
    );

    // VME DATA BUS

    wire [15:0] vme_d_out;
    wire vme_d_oe;

    assign vme_d = vme_d_oe ? vme_d_out : 16'bz;

    // CORE

    ppt_core #(
        .LEFT_DELAY_TAPS(LEFT_DELAY_TAPS),
        .RIGHT_DELAY_TAPS(RIGHT_DELAY_TAPS),
        .RESET_COPIES(RESET_COPIES)
    ) core (
        .core120(core120),
        .vtx80(vtx80),
        .tx_eclk(tx_eclk),
        .tx_sclk(tx_sclk),
        .left_eclk(left_eclk),
        .left_sclk(left_sclk),
        .right_eclk(right_eclk),
        .right_sclk(right_sclk),
        .host125(host125),
        .host62(host62),
        .host_clock_locked(host_clock_locked),
        .xing_toggle(xing_toggle),
        .align_reset(align_reset),
        .phase_aligned(phase_aligned),
        .phase(phase),
        .core_reset(core_reset),
        .tx_core_reset(tx_core_reset),
        .tx_reset(tx_reset),
        .left_reset(left_reset),
        .right_reset(right_reset),
        .tx_hold(tx_hold),
        .clock_lost(clock_lost),
        .divider_slip(divider_slip),
        .divider_restart(divider_restart),
        .left_clock_ready(left_clock_ready),
        .right_clock_ready(right_clock_ready),
        .core_reset_command(core_reset_command),
        .left_reset_command(left_reset_command),
        .right_reset_command(right_reset_command),
        .left_data(left_data),
        .right_data(right_data),
        .vtx_bus(vtx_bus),
        .out_data(out_data),
        .vme_a(vme_a),
        .vme_am(vme_am),
        .vme_d_in(vme_d),
        .vme_d_out(vme_d_out),
        .vme_d_oe(vme_d_oe),
        .vme_as_n(vme_as_n),
        .vme_ds0_n(vme_ds0_n),
        .vme_ds1_n(vme_ds1_n),
        .vme_write_n(vme_write_n),
        .vme_lword_n(vme_lword_n),
        .vme_dtack_n(vme_dtack_n),
        .vme_berr_n(vme_berr_n),
        .vme_ga_n(vme_ga_n),
        .vme_gap_n(vme_gap_n),
        .vme_sysreset_n(vme_sysreset_n),
        .vme_iack_n(vme_iack_n),
        .vme_iackin_n(vme_iackin_n),
        .vme_iackout_n(vme_iackout_n),
        .vme_data_dir(vme_data_dir),
        .vme_data_oe_n(vme_data_oe_n),
        .vme_ctrl_oe_n(vme_ctrl_oe_n),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .phy_reset_n(phy_reset_n)
    );

endmodule
