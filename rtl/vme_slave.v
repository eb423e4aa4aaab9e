// VME64x A24/D16 slave cycle engine with geographic addressing and a triplicated register access port.
module vme_slave #(
    parameter SETTLE_CYCLES = 3         // data strobe skew allowance after the first strobe is seen
) (
    input clk,                          // host62
    input [2:0] reset,                  // host reset, one line per copy

    input [23:1] vme_a,
    input [5:0] vme_am,
    input [15:0] vme_d_in,
    output [15:0] vme_d_out,
    output vme_d_oe,
    input vme_as_n,
    input vme_ds0_n,
    input vme_ds1_n,
    input vme_write_n,
    input vme_lword_n,
    input vme_iack_n,
    input vme_iackin_n,
    output vme_iackout_n,
    output vme_dtack_n,
    output vme_berr_n,
    input [4:0] vme_ga_n,
    input vme_gap_n,
    output vme_data_dir,                // 1 drives the bus from the board
    output vme_data_oe_n,
    output vme_ctrl_oe_n,

    // one of each per copy, {c, b, a}
    output parity_fault,
    output [2:0] cycle_idle,
    output [2:0] access_start,          // one cycle, fields below held until access_done
    output [2:0] access_write,
    output [3*18-1:0] access_offset,    // byte offset bits 18:1
    output [3*16-1:0] access_wdata,
    input [2:0] access_done,
    input [2:0] access_error,
    input [3*16-1:0] access_rdata
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] SETTLE  = 3'd1;
    localparam [2:0] ENABLE  = 3'd2;
    localparam [2:0] ACCESS  = 3'd3;
    localparam [2:0] DRIVE   = 3'd4;
    localparam [2:0] RESPOND = 3'd5;
    localparam [2:0] IGNORE  = 3'd6;
    localparam [2:0] RELEASE = 3'd7;

    // State fields
    localparam S_STATE = 0;             // 3 bits
    localparam S_COUNT = 3;             // 2 bits
    localparam S_WRITE = 5;
    localparam S_WDATA = 6;             // 16 bits
    localparam S_RDATA = 22;            // 16 bits
    localparam S_DTACK = 38;
    localparam S_BERR = 39;
    localparam S_DATA_ON = 40;
    localparam S_DIR = 41;
    localparam S_DRIVE = 42;
    localparam S_START = 43;
    localparam S_WARM = 44;             // 2 bits
    localparam S_CUT = 46;              // strobes rose before the answer
    localparam S_PAIR = 47;             // both data strobes seen in SETTLE
    localparam S_HELD = 48;             // offset held for host_if
    localparam S_OFFSET = 49;           // 18 bits
    localparam STATE_W = 67;

    // The slave is not an interrupter, so the daisy chain passes straight through.
    assign vme_iackout_n = vme_iackin_n;

    // SYNCHRONIZERS

    // The strobes are synchronized active high, so the reset value of a chain reads as released.
    // The geographic pins are static and their chains are never reset.
    wire [3*4-1:0] strobes_voted;
    wire [3*6-1:0] geographic_voted;

    tmr_sync #(
        .WIDTH(4),
        .STAGES(2)
    ) strobe_sync (
        .clk(clk),
        .reset(reset),
        .async_in({!vme_write_n, !vme_ds1_n, !vme_ds0_n, !vme_as_n}),
        .voted(strobes_voted)
    );

    tmr_sync #(
        .WIDTH(6),
        .STAGES(2)
    ) geographic_sync (
        .clk(clk),
        .reset(3'b000),
        .async_in({vme_gap_n, vme_ga_n}),
        .voted(geographic_voted)
    );

    // CYCLE STATE

    wire [3*STATE_W-1:0] state_voted;
    wire [3*STATE_W-1:0] state_next;

    tmr_reg #(
        .WIDTH(STATE_W),
        .RESET_VALUE(0)
    ) cycle_reg (
        .clk(clk),
        .reset(reset),
        .next(state_next),
        .voted(state_voted)
    );

    function address_modifier_ok;
        input [5:0] am;
        address_modifier_ok = am == 6'h39 || am == 6'h3A || am == 6'h3D || am == 6'h3E;
    endfunction

    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : cycle_copy
            wire [STATE_W-1:0] current = state_voted[copy*STATE_W +: STATE_W];
            wire [2:0] state = current[S_STATE +: 3];
            wire [1:0] count = current[S_COUNT +: 2];
            wire write = current[S_WRITE];
            wire data_on = current[S_DATA_ON];
            wire [1:0] warm = current[S_WARM +: 2];
            wire cut = current[S_CUT];
            wire pair = current[S_PAIR];
            wire held = current[S_HELD];

            wire as_low = strobes_voted[copy*4];
            wire ds0_low = strobes_voted[copy*4 + 1];
            wire ds1_low = strobes_voted[copy*4 + 2];
            wire write_low = strobes_voted[copy*4 + 3];
            wire strobes_gone = !ds0_low && !ds1_low;
            wire released = !ds0_low || !ds1_low;

            wire [4:0] ga_n = geographic_voted[copy*6 +: 5];
            wire parity_ok = ^geographic_voted[copy*6 +: 6];

            // PIN REGISTERS

            // The master holds address and modifier from 35 ns before AS falls until the cycle ends, and
            // the write data from before the data strobes, so each copy reads them through registers of
            // its own and is never later than a synchronized strobe.
            wire [23:1] address;
            wire [5:0] modifier;
            wire [15:0] data_in;
            wire iack_n, lword_n, match_early, match;

            vme_slave_stage #(
                .WIDTH(47)
            ) pin_stage (
                .clk(clk),
                .d({vme_lword_n, vme_iack_n, vme_d_in, vme_am, vme_a}),
                .q({lword_n, iack_n, data_in, modifier, address})
            );

            vme_slave_stage #(
                .WIDTH(1)
            ) match_stage (
                .clk(clk),
                .d(address[23:19] == ~ga_n && parity_ok && address_modifier_ok(modifier) && iack_n),
                .q(match_early)
            );

            vme_slave_stage #(
                .WIDTH(1)
            ) select_stage (
                .clk(clk),
                .d(match_early),
                .q(match)
            );

            // The register file may sit far from the slave, so each copy takes its answer through two
            // registers, the first free to sit between them.
            wire [17:0] answer_far;
            wire done_seen, error_seen;
            wire [15:0] rdata_seen;

            vme_slave_stage #(
                .WIDTH(18)
            ) answer_stage (
                .clk(clk),
                .d({access_rdata[copy*16 +: 16], access_error[copy], access_done[copy]}),
                .q(answer_far)
            );

            vme_slave_stage #(
                .WIDTH(18)
            ) answer_near_stage (
                .clk(clk),
                .d(answer_far),
                .q({rdata_seen, error_seen, done_seen})
            );

            // The offset follows the pins until the access is decided and is then held until the slave
            // returns to IDLE, because a master that ends the cycle early may change the address while
            // host_if still completes the access.
            assign access_offset[copy*18 +: 18] = held ? current[S_OFFSET +: 18] : address[18:1];

            // NEXT STATE

            reg [2:0] n_state;
            reg [1:0] n_count, n_warm;
            reg n_write, n_start, n_dtack, n_berr, n_drive, n_dir, n_data_on, n_cut, n_pair, n_held;
            reg [15:0] n_wdata, n_rdata;
            reg [17:0] n_offset;

            always @* begin
                n_state = state;
                n_count = count;
                n_write = write;
                n_wdata = current[S_WDATA +: 16];
                n_rdata = current[S_RDATA +: 16];
                n_dtack = current[S_DTACK];
                n_berr = current[S_BERR];
                n_data_on = data_on;
                n_dir = current[S_DIR];
                n_drive = current[S_DRIVE];
                n_start = 1'b0;
                n_warm = warm == 2'd3 ? warm : warm + 2'd1;
                n_cut = cut;
                n_pair = pair;
                n_held = held;
                n_offset = held ? current[S_OFFSET +: 18] : address[18:1];

                case (state)
                    // geographic pins and their match settle before the first cycle
                    IDLE:
                        if (warm == 2'd3 && as_low && (ds0_low || ds1_low)) begin
                            n_pair = ds0_low && ds1_low;
                            n_state = SETTLE;
                            n_count = SETTLE_CYCLES - 1;
                        end

                    // A D16 cycle that loses one strobe in SETTLE was ended by its master and is not
                    // answered. Only a cycle that never had both strobes is a byte access.
                    SETTLE: begin
                        n_pair = pair || (ds0_low && ds1_low);
                        if (count != 2'd0)
                            n_count = count - 2'd1;
                        else begin
                            n_write = write_low;
                            if (!match)
                                n_state = IGNORE;
                            else if (strobes_gone || (released && n_pair))
                                n_state = RELEASE;
                            else if (released || !lword_n) begin
                                n_berr = 1'b1;
                                n_state = RESPOND;
                            end else if (write_low) begin
                                n_data_on = 1'b1;
                                n_dir = 1'b0;
                                n_held = 1'b1;
                                n_count = 2'd3;
                                n_state = ENABLE;
                            end else begin
                                n_dir = 1'b1;
                                n_drive = 1'b1;
                                n_held = 1'b1;
                                n_start = 1'b1;
                                n_state = ACCESS;
                            end
                        end
                    end

                    // Write data settles through the transceiver and the pin register before it is taken at
                    // count 1. The strobes of the same pin edge leave their synchronizers a cycle later, at
                    // count 0, and the write starts only if both are still asserted there.
                    ENABLE:
                        if (released)
                            n_state = RELEASE;
                        else if (count != 2'd0) begin
                            if (count == 2'd1)
                                n_wdata = data_in;
                            n_count = count - 2'd1;
                        end else
                            n_state = ACCESS;

                    // A read drives the pins and turns the transceiver towards the bus long before its data
                    // is known, so DTACK waits only for the data through the transceiver and not for the
                    // enable, which crosses the device to bank 4. When either strobe rises before the answer,
                    // both are dropped, host_if completes the access and its answer is dropped.
                    ACCESS: begin
                        n_cut = cut || released;
                        if (!write) begin
                            n_drive = current[S_DRIVE] && !released;
                            n_data_on = current[S_DRIVE] && !released;
                        end else if (released)
                            n_data_on = 1'b0;
                        if (done_seen) begin
                            if (n_cut) begin
                                n_data_on = 1'b0;
                                n_state = RELEASE;
                            end else if (error_seen) begin
                                n_berr = 1'b1;
                                n_state = RESPOND;
                            end else if (write) begin
                                n_dtack = 1'b1;
                                n_state = RESPOND;
                            end else begin
                                n_rdata = rdata_seen;
                                n_count = 2'd1;
                                n_state = DRIVE;
                            end
                        end
                    end

                    // read data through the transceiver before DTACK
                    DRIVE:
                        if (released) begin
                            n_data_on = 1'b0;
                            n_state = RELEASE;
                        end else if (count != 2'd0)
                            n_count = count - 2'd1;
                        else begin
                            n_dtack = 1'b1;
                            n_state = RESPOND;
                        end

                    RESPOND:
                        if (strobes_gone) begin
                            n_dtack = 1'b0;
                            n_berr = 1'b0;
                            n_data_on = 1'b0;
                            n_state = RELEASE;
                        end

                    RELEASE: begin
                        n_drive = 1'b0;
                        n_dir = 1'b0;
                        n_data_on = 1'b0;
                        n_cut = 1'b0;
                        n_held = 1'b0;
                        n_state = IDLE;
                    end

                    default:
                        if (strobes_gone)
                            n_state = IDLE;
                endcase
            end

            assign state_next[copy*STATE_W +: STATE_W] = {n_offset, n_held, n_pair, n_cut, n_warm, n_start, n_drive,
                                                          n_dir, n_data_on, n_berr, n_dtack, n_rdata, n_wdata,
                                                          n_write, n_count, n_state};

            // The write start is decoded from the state and the synchronized strobes, not registered, so the
            // strobe check of the data edge adds no cycle to a write.
            assign cycle_idle[copy] = state == IDLE;
            assign access_start[copy] = current[S_START] || (state == ENABLE && count == 2'd0 && !released);
            assign access_write[copy] = write;
            assign access_wdata[copy*16 +: 16] = current[S_WDATA +: 16];
        end
    endgenerate

    // OUTPUTS

    wire [STATE_W-1:0] voted_a = state_voted[STATE_W-1:0];

    assign vme_d_out = voted_a[S_RDATA +: 16];
    assign vme_dtack_n = !voted_a[S_DTACK];
    assign vme_berr_n = !voted_a[S_BERR];
    assign vme_data_oe_n = !voted_a[S_DATA_ON];
    assign vme_data_dir = voted_a[S_DIR];
    assign vme_d_oe = voted_a[S_DRIVE];
    assign vme_ctrl_oe_n = voted_a[S_WARM +: 2] != 2'd3;

    assign parity_fault = voted_a[S_WARM +: 2] == 2'd3 && !(^geographic_voted[5:0]);

endmodule

// Register of one copy in a cell of its own, so that synthesis cannot merge it with the other copies.
(* keep_hierarchy *)
module vme_slave_stage #(
    parameter WIDTH = 1
) (
    input clk,
    input [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    (* keep, tmr_hand = "stage" *) reg [WIDTH-1:0] state = {WIDTH{1'b0}};

    always @(posedge clk)
        state <= d;

    assign q = state;

endmodule
