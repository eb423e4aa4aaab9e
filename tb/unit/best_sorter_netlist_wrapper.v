// Synthesized best_sorter netlist under the module name and parameter that tb_best_sorter instantiates.
module best_sorter #(
    parameter NSURV = 4
) (
    input clk,
    input [2:0] reset,
    input [12*38-1:0] records,
    output [NSURV*38-1:0] survivors,
    output [NSURV-1:0] survivor_valid
);

    best_sorter_netlist netlist (
        .clk(clk),
        .reset(reset),
        .records(records),
        .survivors(survivors),
        .survivor_valid(survivor_valid)
    );

endmodule
