// Pin ring of the image with its I/O primitives and clocks around a small core, for the I/O figures test.
module io_demo (
    input         xing_clk,
    input         osc125,
    input         left_clk,
    input  [12:0] left_data,
    input         right_clk,
    input  [12:0] right_data,
    input  [43:0] vtx_bus,
    output [9:0]  out_data,
    output        rgmii_txc,
    output        rgmii_tx_ctl,
    output [3:0]  rgmii_txd
);

    // PLLS
    wire pll_c_feedback, pll_l_feedback, pll_r_feedback;
    wire tx_edge_clock, left_edge_clock, right_edge_clock;
    wire core120, vtx80, xing40;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OS3"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(8), .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(12), .CLKOS3_CPHASE(11), .CLKOS3_FPHASE(0)
    ) pll_c (
        .CLKI(xing_clk), .CLKFB(pll_c_feedback), .CLKINTFB(pll_c_feedback),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_edge_clock), .CLKOS(core120), .CLKOS2(vtx80), .CLKOS3(xing40)
    );

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OS3"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(12), .CLKOS3_CPHASE(11), .CLKOS3_FPHASE(0)
    ) pll_l (
        .CLKI(left_clk), .CLKFB(pll_l_feedback), .CLKINTFB(pll_l_feedback),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(left_edge_clock)
    );

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OS3"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(12), .CLKOS3_CPHASE(11), .CLKOS3_FPHASE(0)
    ) pll_r (
        .CLKI(right_clk), .CLKFB(pll_r_feedback), .CLKINTFB(pll_r_feedback),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(right_edge_clock)
    );

    // EDGE CLOCKS AND DIVIDERS
    wire tx_eclk, tx_sclk, left_eclk, left_sclk, right_eclk, right_sclk, right_divider_clock;
    reg  stop = 1'b1;                       // host125 flop in place of the start sequencers

    ECLKSYNCB tx_sync (.ECLKI(tx_edge_clock), .STOP(stop), .ECLKO(tx_eclk));
    CLKDIVF #(.DIV("2.0")) tx_divider (.CLKI(tx_eclk), .RST(stop), .ALIGNWD(1'b0), .CDIVX(tx_sclk));

    ECLKSYNCB left_sync (.ECLKI(left_edge_clock), .STOP(stop), .ECLKO(left_eclk));
    CLKDIVF #(.DIV("2.0")) left_divider (.CLKI(left_eclk), .RST(stop), .ALIGNWD(1'b0), .CDIVX(left_sclk));

    ECLKSYNCB right_sync (.ECLKI(right_edge_clock), .STOP(stop), .ECLKO(right_eclk));
    (* BEL = "X126/Y46/ECLKSYNC1_BK2" *)
    ECLKSYNCB right_divider_sync (.ECLKI(right_edge_clock), .STOP(stop), .ECLKO(right_divider_clock));
    CLKDIVF #(.DIV("2.0")) right_divider (.CLKI(right_divider_clock), .RST(stop), .ALIGNWD(1'b0),
        .CDIVX(right_sclk));

    always @(posedge osc125)
        stop <= 1'b0;

    // ARM LANES
    // Left lanes take 42 taps each and right lane l takes 10 + l, so the test sees both forms.
    wire [51:0] left_word, right_word;

    genvar l;
    generate
        for (l = 0; l < 13; l = l + 1) begin : lane
            wire left_delayed, right_delayed;

            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(42)) left_delay (.A(left_data[l]), .Z(left_delayed));
            IDDRX2F left_gearing (.D(left_delayed), .SCLK(left_sclk), .ECLK(left_eclk), .RST(1'b0), .ALIGNWD(1'b0),
                .Q0(left_word[4*l]), .Q1(left_word[4*l+1]), .Q2(left_word[4*l+2]), .Q3(left_word[4*l+3]));

            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10 + l)) right_delay (.A(right_data[l]), .Z(right_delayed));
            IDDRX2F right_gearing (.D(right_delayed), .SCLK(right_sclk), .ECLK(right_eclk), .RST(1'b0),
                .ALIGNWD(1'b0),
                .Q0(right_word[4*l]), .Q1(right_word[4*l+1]), .Q2(right_word[4*l+2]), .Q3(right_word[4*l+3]));
        end
    endgenerate

    reg [51:0] left_q = 52'd0, right_q = 52'd0;

    always @(posedge left_sclk)
        left_q <= left_word;

    always @(posedge right_sclk)
        right_q <= right_word;

    // VERTEX BUS
    (* syn_useioff *) reg [43:0] capture = 44'd0;
    reg [43:0] vertex_q = 44'd0;

    always @(posedge vtx80) begin
        capture <= vtx_bus;
        vertex_q <= capture;
    end

    // OUTPUT LANES
    reg [39:0] out_q = 40'd0;

    always @(posedge tx_sclk)
        out_q <= left_q[39:0] ^ right_q[39:0] ^ {left_q[51:40] ^ right_q[51:40], vertex_q[27:0]} ^ vertex_q[43:4];

    generate
        for (l = 0; l < 10; l = l + 1) begin : out_lane
            ODDRX2F gearing (.SCLK(tx_sclk), .ECLK(tx_eclk), .RST(1'b0),
                .D0(out_q[4*l]), .D1(out_q[4*l+1]), .D2(out_q[4*l+2]), .D3(out_q[4*l+3]), .Q(out_data[l]));
        end
    endgenerate

    // RGMII
    reg [8:0] rgmii_q = 9'd0;
    wire      txc_aligned;

    always @(posedge osc125)
        rgmii_q <= {^left_q, vertex_q[43:40], vertex_q[3:0] ^ right_q[3:0]};

    generate
        for (l = 0; l < 4; l = l + 1) begin : rgmii_lane
            ODDRX1F data_ddr (.SCLK(osc125), .RST(1'b0), .D0(rgmii_q[l]), .D1(rgmii_q[l + 4]), .Q(rgmii_txd[l]));
        end
    endgenerate

    ODDRX1F control_ddr (.SCLK(osc125), .RST(1'b0), .D0(rgmii_q[8]), .D1(rgmii_q[8]), .Q(rgmii_tx_ctl));
    ODDRX1F clock_ddr (.SCLK(osc125), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc_aligned));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(80)) clock_delay (.A(txc_aligned), .Z(rgmii_txc));

endmodule
