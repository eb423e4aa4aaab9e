`timescale 1ns / 1ps

// Unit testbench of best_sorter against reference-model vectors from gen_best_sorter.py.
module tb_best_sorter;

    parameter NSURV = 4;
    parameter MAX_CROSSINGS = 4096;

    localparam FIRST_RECORD_CYCLE = 33;
    localparam SURVIVOR_CYCLE = 39;

    reg clk = 1'b0;
    reg [2:0] reset = 3'b111;
    reg [12*38-1:0] records = {12*38{1'b0}};
    wire [NSURV*38-1:0] survivors;
    wire [NSURV-1:0] survivor_valid;

    always #4.158 clk = ~clk;

    best_sorter #(.NSURV(NSURV)) dut (
        .clk(clk),
        .reset(reset),
        .records(records),
        .survivors(survivors),
        .survivor_valid(survivor_valid)
    );

    // VECTORS

    reg [37:0] pair_record [0:36*MAX_CROSSINGS-1];
    reg [37:0] expected_record [0:NSURV*MAX_CROSSINGS-1];
    reg [NSURV-1:0] expected_valid [0:MAX_CROSSINGS-1];
    integer crossings;
    integer reset_crossing = -1;
    integer reset_cycles = 0;

    reg [8*256-1:0] vector_path;
    reg [8*8-1:0] command;
    integer file, status, value, p, s;
    reg [37:0] word;
    reg [NSURV-1:0] valid_word;
    reg done;

    initial begin
        crossings = 0;
        done = 0;
        if (!$value$plusargs("vectors=%s", vector_path)) begin
            $display("FAIL tb_best_sorter: no +vectors=FILE given");
            $finish_and_return(1);
        end
        file = $fopen(vector_path, "r");
        if (file == 0) begin
            $display("FAIL tb_best_sorter: cannot open %0s", vector_path);
            $finish_and_return(1);
        end
        while (!done) begin
            status = $fscanf(file, " %s", command);
            if (status != 1) begin
                $display("FAIL tb_best_sorter: vector file ends without E");
                $finish_and_return(1);
            end
            case (command)
                "#": status = $fgets(vector_path, file);
                "N": begin
                    status = $fscanf(file, " %h", value);
                    if (status != 1 || value != NSURV) begin
                        $display("FAIL tb_best_sorter: vectors are for NSURV %0d, testbench has %0d", value, NSURV);
                        $finish_and_return(1);
                    end
                end
                "R": begin
                    status = $fscanf(file, " %h %h", reset_crossing, reset_cycles);
                    if (status != 2 || reset_cycles % 3 != 0) begin
                        $display("FAIL tb_best_sorter: malformed R line, a reset must end at a crossing boundary");
                        $finish_and_return(1);
                    end
                end
                "X": begin
                    if (crossings == MAX_CROSSINGS) begin
                        $display("FAIL tb_best_sorter: more than %0d crossings", MAX_CROSSINGS);
                        $finish_and_return(1);
                    end
                    for (p = 0; p < 36 + NSURV; p = p + 1) begin
                        status = $fscanf(file, " %h", word);
                        if (status != 1) begin
                            $display("FAIL tb_best_sorter: malformed X line %0d", crossings);
                            $finish_and_return(1);
                        end
                        if (p < 36)
                            pair_record[36*crossings+p] = word;
                        else
                            expected_record[NSURV*crossings+p-36] = word;
                    end
                    status = $fscanf(file, " %h", valid_word);
                    if (status != 1) begin
                        $display("FAIL tb_best_sorter: malformed X line %0d", crossings);
                        $finish_and_return(1);
                    end
                    expected_valid[crossings] = valid_word;
                    crossings = crossings + 1;
                end
                "E": done = 1;
                default: begin
                    $display("FAIL tb_best_sorter: unknown line %0s", command);
                    $finish_and_return(1);
                end
            endcase
        end
        $fclose(file);
        if (crossings == 0) begin
            $display("FAIL tb_best_sorter: no crossings in %0s", vector_path);
            $finish_and_return(1);
        end
    end

    // STIMULUS AND CHECK

    // Cycle 0 is the first cycle after reset, in crossing phase 0, and crossing n starts at cycle 3n. The
    // mid-stream reset holds the edges of cycles 3r to 3r+c, so the first cycle after it carries pair 0
    // of a crossing, which is checked. Crossings whose cycles 33 to 41 meet the reset are not.
    integer cycle = -4;
    integer errors = 0;
    integer checked = 0;
    integer skipped = 0;
    integer n, j, k;
    reg [37:0] want;

    function skip;
        input integer n;
        skip = reset_crossing >= 0 && 3*n + 41 >= 3*reset_crossing && 3*n + 33 <= 3*reset_crossing + reset_cycles;
    endfunction

    always @(negedge clk) begin
        // The last edge with reset set starts cycle 0, so the phase counters read 0 in it.
        if (cycle == 0)
            reset <= 3'b000;
        if (reset_crossing >= 0 && cycle == 3 * reset_crossing - 1)
            reset <= 3'b111;
        if (reset_crossing >= 0 && cycle == 3 * reset_crossing + reset_cycles)
            reset <= 3'b000;

        // Lane k carries pair 3k+j of crossing n in cycle 3n+33+j.
        records <= {12*38{1'b0}};
        if (cycle >= FIRST_RECORD_CYCLE) begin
            n = (cycle - FIRST_RECORD_CYCLE) / 3;
            j = (cycle - FIRST_RECORD_CYCLE) % 3;
            if (n < crossings)
                for (k = 0; k < 12; k = k + 1)
                    records[38*k +: 38] <= pair_record[36*n+3*k+j];
        end

        // The survivors of crossing n are held in cycles 3n+39 to 3n+41.
        if (cycle >= SURVIVOR_CYCLE) begin
            n = (cycle - SURVIVOR_CYCLE) / 3;
            if (n < crossings && skip(n))
                skipped = skipped + 1;
            else if (n < crossings) begin
                if (survivor_valid !== expected_valid[n]) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("ERROR crossing %0d cycle %0d: valid %b, expected %b", n, cycle,
                                 survivor_valid, expected_valid[n]);
                end
                for (s = 0; s < NSURV; s = s + 1) begin
                    want = expected_record[NSURV*n+s];
                    if (survivors[38*s +: 38] !== want) begin
                        errors = errors + 1;
                        if (errors <= 10)
                            $display("ERROR crossing %0d cycle %0d slot %0d: %h, expected %h", n, cycle, s,
                                     survivors[38*s +: 38], want);
                    end
                end
                checked = checked + 1;
            end else begin
                if (errors == 0 && checked + skipped == 3 * crossings && (reset_crossing < 0 || skipped > 0))
                    $display("PASS tb_best_sorter NSURV %0d: %0d crossings checked in their 3 cycles, %0d skipped at the reset",
                             NSURV, crossings - skipped / 3, skipped / 3);
                else
                    $display("FAIL tb_best_sorter NSURV %0d: %0d errors in %0d crossings", NSURV, errors,
                             crossings);
                if (errors == 0 && checked + skipped == 3 * crossings && (reset_crossing < 0 || skipped > 0))
                    $finish;
                else
                    $finish_and_return(1);
            end
        end

        cycle = cycle + 1;
    end

    initial begin
        #(20_000_000);
        $display("FAIL tb_best_sorter: time-out at cycle %0d", cycle);
        $finish_and_return(1);
    end

endmodule
