// RGMII transmitter: one byte per host125 cycle on four data pins and TX_CTL, both edges of TXC.
module rgmii_tx #(
    parameter TXC_DELAY_TAPS = 72               // DELAYG taps on TXC, 72 of 25 ps centre it in the shortest half
) (
    input        clk,                           // host125
    input  [7:0] data,
    input        enable,

    output       rgmii_txc,
    output       rgmii_tx_ctl,
    output [3:0] rgmii_txd
);

    reg [7:0] data_q = 8'd0;
    reg       enable_q = 1'b0;

    always @(posedge clk) begin
        data_q <= data;
        enable_q <= enable;
    end

    // DATA AND CONTROL
    // Bits 3:0 leave with the rising edge and bits 7:4 with the falling edge. TX_ER is never used, so
    // TX_CTL carries the enable on both edges.
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : lanes
            ODDRX1F data_ddr (.SCLK(clk), .RST(1'b0), .D0(data_q[b]), .D1(data_q[b + 4]), .Q(rgmii_txd[b]));
        end
    endgenerate

    ODDRX1F control_ddr (.SCLK(clk), .RST(1'b0), .D0(enable_q), .D1(enable_q), .Q(rgmii_tx_ctl));

    // CLOCK
    // TXC leaves an ODDRX1F like the data, so both share the output path, and the fixed delay moves its
    // edges to the middle of each nibble. The PHY's own transmit clock delay must be off.
    wire txc_aligned;

    ODDRX1F clock_ddr (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc_aligned));

    DELAYG #(
        .DEL_MODE("USER_DEFINED"),
        .DEL_VALUE(TXC_DELAY_TAPS)
    ) clock_delay (
        .A(txc_aligned),
        .Z(rgmii_txc)
    );

endmodule
