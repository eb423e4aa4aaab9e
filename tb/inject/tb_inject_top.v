`timescale 1ns/1fs

// Single root for simulators that take one top module, with the bench and the injector side by side.
module tb_inject_top;

    tb_ppt_top tb_ppt_top ();
    tb_inject inject ();

endmodule
