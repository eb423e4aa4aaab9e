// Small two-PLL-output design with one of each crossing style of the image, for the crossing report test.
module crossing_demo (
    input  wire       xing_clk,
    input  wire       osc125,
    input  wire [7:0] bus,
    output reg  [3:0] out_data = 4'd0,
    output reg        status = 1'b0
);

    // PLL AND OUTPUT DIVIDER

    wire feedback, lock, edge_clock, tx_eclk, tx_sclk;
    wire core120, vtx80, xing40;

    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .FEEDBK_PATH("INT_OS3"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(4),
        .CLKOS_CPHASE(3),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(6),
        .CLKOS2_CPHASE(5),
        .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(12),
        .CLKOS3_CPHASE(11),
        .CLKOS3_FPHASE(0)
    ) pll (
        .CLKI(xing_clk),
        .CLKFB(feedback),
        .CLKINTFB(feedback),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(edge_clock),
        .CLKOS(core120),
        .CLKOS2(vtx80),
        .CLKOS3(xing40),
        .LOCK(lock)
    );

    wire tx_stop;                           // edge clock falling edge
    reg divider_reset = 1'b1;

    (* BEL = "X126/Y47/ECLKSYNC0_BK3" *)
    ECLKSYNCB tx_sync (.ECLKI(edge_clock), .STOP(tx_stop), .ECLKO(tx_eclk));
    CLKDIVF #(.DIV("2.0")) tx_divider (.CLKI(tx_eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(tx_sclk));

    // CROSSING PHASE

    (* keep *) reg xing_toggle = 1'b0;
    (* keep *) reg [2:0] toggle_sample = 3'b000;
    reg toggle_last = 1'b0;
    reg [1:0] phase = 2'd0;

    always @(posedge xing40)
        xing_toggle <= ~xing_toggle;

    always @(posedge core120) begin
        toggle_sample <= {3{xing_toggle}};
        toggle_last <= toggle_sample[0];
        if (toggle_sample[0] != toggle_last)
            phase <= 2'd1;
        else
            phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end

    // VERTEX CAPTURE AND HOLDING REGISTERS

    reg [7:0] capture = 8'd0;
    reg [7:0] hold0 = 8'd0;
    reg [7:0] hold1 = 8'd0;
    reg select = 1'b0;
    wire planted;

    always @(posedge vtx80) begin
        capture <= bus ^ {7'd0, planted};
        select <= ~select;
        if (select)
            hold1 <= capture;
        else
            hold0 <= capture;
    end

    reg [15:0] frame = 16'd0;

    always @(posedge core120)
        if (phase == 2'd1)
            frame <= select ? {hold0, hold1} : {hold1, hold0};

    // DIVIDER RESTART

    reg [5:0] sequence_count = 6'd0;

    always @(posedge core120) begin
        if (sequence_count != 6'd63)
            sequence_count <= sequence_count + 6'd1;
        divider_reset <= sequence_count < 6'd16;
    end

    // STOP leaves core120 through a flop on the falling edge of the edge clock itself, on a primary
    // clock. Both flops are kept next to the bank 3 ECLKSYNCB by the pre-place script.
    wire stop_next = sequence_count < 6'd40;
    wire stop_launched, edge_fabric;

    DCCA edge_buffer (.CLKI(edge_clock), .CLKO(edge_fabric));

    TRELLIS_FF #(
        .GSR("DISABLED"),
        .CEMUX("1"),
        .CLKMUX("CLK"),
        .LSRMUX("LSR"),
        .REGSET("SET"),
        .SRMODE("LSR_OVER_CE")
    ) stop_launch (
        .CLK(core120),
        .CE(1'b1),
        .LSR(1'b0),
        .DI(stop_next),
        .Q(stop_launched)
    );

    TRELLIS_FF #(
        .GSR("DISABLED"),
        .CEMUX("1"),
        .CLKMUX("INV"),
        .LSRMUX("LSR"),
        .REGSET("SET"),
        .SRMODE("LSR_OVER_CE")
    ) stop_flop (
        .CLK(edge_fabric),
        .CE(1'b1),
        .LSR(1'b0),
        .DI(stop_launched),
        .Q(tx_stop)
    );

    // OUTPUT WORDS

    reg [15:0] frame_hold = 16'd0;
    reg tx_release = 1'b0;

    always @(posedge core120) begin
        if (phase == 2'd0)
            frame_hold <= frame;
        tx_release <= sequence_count == 6'd63;
    end

    reg [1:0] tx_reset = 2'b11;             // asynchronous assert, tx_sclk release
    reg [1:0] tx_phase = 2'd0;

    always @(posedge tx_sclk or negedge tx_release)
        if (!tx_release)
            tx_reset <= 2'b11;
        else
            tx_reset <= {tx_reset[0], 1'b0};

    always @(posedge tx_sclk)
        if (tx_reset[1]) begin
            tx_phase <= 2'd0;
            out_data <= 4'd0;
        end else begin
            tx_phase <= (tx_phase == 2'd2) ? 2'd0 : tx_phase + 2'd1;
            out_data <= frame_hold[4 * tx_phase +: 4] ^ frame_hold[15:12];
        end

    // HOST SETTING

    reg [7:0] host_count = 8'd0;
    reg [7:0] setting = 8'd0;
    reg request = 1'b0;

    always @(posedge osc125) begin
        host_count <= host_count + 8'd1;
        if (host_count == 8'd0) begin
            setting <= bus;
            request <= ~request;
        end
    end

    reg [1:0] request_sync = 2'b00;
    reg request_seen = 1'b0;
    reg [7:0] setting_core = 8'd0;

    always @(posedge core120) begin
        request_sync <= {request_sync[0], request};
        request_seen <= request_sync[1];
        if (request_sync[1] != request_seen)
            setting_core <= setting;
    end

    // CORE STATUS TO HOST

    // SPY BUFFER

    (* ram_style = "block" *) reg [7:0] spy [0:511];
    reg [8:0] spy_write = 9'd0;
    reg [8:0] spy_read = 9'd0;
    reg [7:0] spy_data = 8'd0;

    always @(posedge vtx80) begin
        spy[spy_write] <= capture;
        spy_write <= spy_write + 9'd1;
    end

    always @(posedge core120) begin
        spy_read <= spy_read + 9'd1;
        spy_data <= spy[spy_read];
    end

    reg core_flag = 1'b0;
    reg [1:0] status_sync = 2'b00;

    always @(posedge core120)
        core_flag <= ^setting_core ^ ^spy_data;

    always @(posedge osc125) begin
        status_sync <= {status_sync[0], core_flag};
        status <= status_sync[1];
    end

    // PLANTED CROSSING

    // The test builds this variant to show that a crossing without a row in the list fails.
`ifdef PLANT_UNLISTED
    reg planted_sample = 1'b0;

    always @(posedge vtx80)
        planted_sample <= frame_hold[3];

    assign planted = planted_sample;
`else
    assign planted = 1'b0;
`endif

endmodule
