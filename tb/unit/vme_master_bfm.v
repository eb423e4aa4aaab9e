`timescale 1ns/1ps

module vme_master_bfm #(
    parameter [4:0] SLOT = 5'd7,
    parameter real TIMEOUT_NS = 4000.0
) (
    output reg [23:1] vme_a,
    output reg [5:0] vme_am,
    inout [15:0] vme_d,
    output reg vme_as_n,
    output reg vme_ds0_n,
    output reg vme_ds1_n,
    output reg vme_write_n,
    output reg vme_lword_n,
    output reg vme_iack_n,
    output reg vme_iackin_n,
    input vme_dtack_n,
    input vme_berr_n,
    output reg [4:0] vme_ga_n,
    output reg vme_gap_n,
    output reg vme_sysreset_n
);

    localparam [1:0] RESP_DTACK = 2'd0;
    localparam [1:0] RESP_BERR = 2'd1;
    localparam [1:0] RESP_NONE = 2'd2;
    localparam [1:0] RESP_BOTH = 2'd3;

    // Bus timing, changed by the testbench between cycles
    real address_setup = 40.0;          // address and modifier before AS
    real strobe_delay = 10.0;           // AS to the data strobes
    real data_setup = 30.0;             // write data before the data strobes
    real strobe_skew = 0.0;             // DS1 after DS0
    real strobe_hold = 20.0;            // after the response, before the strobes rise
    real cycle_gap = 60.0;              // strobes high between cycles

    integer errors = 0;
    reg abort = 1'b0;                  // the testbench ends the cycle without a response, as a reset master would
    integer cycles = 0;
    reg [15:0] drive_data = 16'h0000;
    reg drive_on = 1'b0;

    assign vme_d = drive_on ? drive_data : 16'bz;

    initial begin
        vme_a = 23'd0;
        vme_am = 6'h39;
        vme_as_n = 1'b1;
        vme_ds0_n = 1'b1;
        vme_ds1_n = 1'b1;
        vme_write_n = 1'b1;
        vme_lword_n = 1'b1;
        vme_iack_n = 1'b1;
        vme_iackin_n = 1'b1;
        vme_sysreset_n = 1'b1;
        geographic(SLOT, 1'b1);
    end

    // Backplane pins of the slot, with the parity correct or deliberately wrong
    task geographic(input [4:0] slot, input parity_good);
        begin
            vme_ga_n = ~slot;
            vme_gap_n = parity_good ? ~^(~slot) : ^(~slot);
        end
    endtask

    task fail(input [8*64-1:0] what, input [23:0] address);
        begin
            errors = errors + 1;
            $display("FAIL vme %0s at address %h, time %0t", what, address, $time);
        end
    endtask

    // One A24 cycle. strobes: 3 both (D16), 1 DS0 only, 2 DS1 only.
    // address phase up to the data strobes: lines, AS, then the strobe delay
    task address_phase(input [23:0] address, input [5:0] modifier, input write, input [15:0] wdata,
                       input lword_n, input iack_n);
        begin
            cycles = cycles + 1;
            if (vme_dtack_n !== 1'b1 || vme_berr_n !== 1'b1)
                fail("response line low before the cycle", address);

            vme_a = address[23:1];
            vme_am = modifier;
            vme_write_n = !write;
            vme_lword_n = lword_n;
            vme_iack_n = iack_n;
            if (write) begin
                drive_data = wdata;
                drive_on = 1'b1;
            end
            #(address_setup);
            vme_as_n = 1'b0;
            #(strobe_delay > data_setup ? strobe_delay : data_setup);
        end
    endtask

    task vme_cycle(input [23:0] address, input [5:0] modifier, input write, input [15:0] wdata,
                   input [1:0] strobes, input lword_n, input iack_n,
                   output [15:0] rdata, output [1:0] response);
        real start;
        reg seen;
        reg [15:0] first_sample;
        begin
            rdata = 16'h0000;
            response = RESP_NONE;
            address_phase(address, modifier, write, wdata, lword_n, iack_n);
            if (strobes[0])
                vme_ds0_n = 1'b0;
            if (strobe_skew > 0.0)
                #(strobe_skew);
            if (strobes[1])
                vme_ds1_n = 1'b0;

            start = $realtime;
            seen = 1'b0;
            while (!seen && !abort && $realtime - start < TIMEOUT_NS) begin
                if (vme_dtack_n === 1'b0 || vme_berr_n === 1'b0)
                    seen = 1'b1;
                else
                    #0.5;
            end

            if (seen) begin
                first_sample = vme_d;
                #(strobe_hold);
                if (vme_dtack_n === 1'b0 && vme_berr_n === 1'b0)
                    response = RESP_BOTH;
                else if (vme_dtack_n === 1'b0)
                    response = RESP_DTACK;
                else if (vme_berr_n === 1'b0)
                    response = RESP_BERR;
                else begin
                    response = RESP_BOTH;
                    fail("response released before the strobes", address);
                end
                if (!write && response == RESP_DTACK) begin
                    rdata = vme_d;
                    if (rdata !== first_sample)
                        fail("read data changed while DTACK was low", address);
                    if (^rdata === 1'bx)
                        fail("read data unknown", address);
                end
                if (write && vme_d !== wdata)
                    fail("slave drove the data bus in a write", address);
            end

            vme_ds0_n = 1'b1;
            vme_ds1_n = 1'b1;
            vme_as_n = 1'b1;
            start = $realtime;
            while ((vme_dtack_n !== 1'b1 || vme_berr_n !== 1'b1) && $realtime - start < TIMEOUT_NS)
                #0.5;
            if (vme_dtack_n !== 1'b1 || vme_berr_n !== 1'b1)
                fail("response not released after the strobes", address);
            drive_on = 1'b0;
            vme_write_n = 1'b1;
            #(cycle_gap);
`ifndef VERILATOR
            // Verilator has no high-impedance state on an inout, so the release is checked in Icarus only
            if (vme_d !== 16'bz)
                fail("data bus still driven after the cycle", address);
`endif
        end
    endtask

    task vme_write(input [18:0] offset, input [15:0] data, input expect_berr);
        reg [15:0] unused;
        reg [1:0] response;
        begin
            vme_cycle({SLOT, offset}, 6'h39, 1'b1, data, 2'b11, 1'b1, 1'b1, unused, response);
            if (response != (expect_berr ? RESP_BERR : RESP_DTACK)) begin
                errors = errors + 1;
                $display("FAIL vme write %h <- %h: response %0s, expected %0s, time %0t", offset, data,
                         response == RESP_DTACK ? "DTACK" : response == RESP_BERR ? "BERR" :
                         response == RESP_NONE ? "none" : "both", expect_berr ? "BERR" : "DTACK", $time);
            end
        end
    endtask

    task vme_read(input [18:0] offset, output [15:0] data_out, output got_berr);
        reg [1:0] response;
        begin
            vme_cycle({SLOT, offset}, 6'h39, 1'b0, 16'h0000, 2'b11, 1'b1, 1'b1, data_out, response);
            got_berr = response == RESP_BERR;
            if (response != RESP_DTACK && response != RESP_BERR) begin
                errors = errors + 1;
                $display("FAIL vme read %h: no valid response, time %0t", offset, $time);
            end
        end
    endtask

    function [1:0] response_now();
        response_now = vme_dtack_n === 1'b0 ? (vme_berr_n === 1'b0 ? RESP_BOTH : RESP_DTACK) :
                       vme_berr_n === 1'b0 ? RESP_BERR : RESP_NONE;
    endfunction

    // D16 cycle that the master ends by itself, as after another board's BERR: AS and both data strobes rise
    // cut_after ns after DS0 fell, whatever the slave does. A write leaves release_data on the data lines
    // (0xFFFF where only the pull-ups hold them) until the task returns, gap ns after the strobes rose. The
    // first response seen from the fall of DS0 to the return is reported.
    task vme_cut_cycle(input [23:0] address, input [5:0] modifier, input write, input [15:0] wdata,
                       input real cut_after, input [15:0] release_data, input real gap,
                       output [1:0] response, output real strobe_time);
        real start;
        begin
            response = RESP_NONE;
            address_phase(address, modifier, write, wdata, 1'b1, 1'b1);
            vme_ds0_n = 1'b0;
            strobe_time = $realtime;
            if (strobe_skew > 0.0)
                #(strobe_skew);
            vme_ds1_n = 1'b0;

            // the cut, then the lines left to the bus
            while ($realtime - strobe_time < cut_after) begin
                if (response == RESP_NONE)
                    response = response_now();
                #0.5;
            end
            vme_ds0_n = 1'b1;
            vme_ds1_n = 1'b1;
            vme_as_n = 1'b1;
            if (write)
                drive_data = release_data;

            start = $realtime;
            while ($realtime - start < gap) begin
                if (response == RESP_NONE)
                    response = response_now();
                #0.5;
            end
            drive_on = 1'b0;
            vme_write_n = 1'b1;
        end
    endtask

endmodule
