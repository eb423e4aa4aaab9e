// Flags from the crossing clock into host125, one through a proper synchronizer and the others through broken ones.
module crossing_demo (
    input  wire       xing_clk,
    input  wire       osc125,
    input  wire [7:0] bus,
    output reg  [3:0] out_data = 4'd0,
    output reg        status = 1'b0
);

    // CROSSING CLOCK FLAGS

    reg request = 1'b0;
    reg lone = 1'b0;
    reg shared = 1'b0;
    reg gate = 1'b0;
    reg turned = 1'b0;

    always @(posedge xing_clk) begin
        request <= bus[0];
        lone <= bus[1] ^ bus[4];
        shared <= bus[2] & bus[5];
        gate <= bus[3] | bus[6];
        turned <= bus[7] ^ bus[0];
    end

    // HOST125 SYNCHRONIZERS

    reg [1:0] good_sync = 2'b00;
    reg       lone_sync = 1'b0;         // no second stage
    reg [1:0] shared_sync = 2'b00;      // first stage also feeds the status
    reg [1:0] gated_sync = 2'b00;       // flag on the enable
    reg       turned_sync = 1'b0;       // second stage on the falling edge
    reg       turned_second = 1'b0;

    always @(posedge osc125) begin
        good_sync <= {good_sync[0], request};
        lone_sync <= lone;
        shared_sync <= {shared_sync[0], shared};
        if (gate)
            gated_sync[0] <= bus[5];
        gated_sync[1] <= gated_sync[0];
        turned_sync <= turned;
    end

    always @(negedge osc125)
        turned_second <= turned_sync;

    always @(posedge osc125) begin
        out_data[0] <= good_sync[1];
        out_data[1] <= lone_sync ^ bus[6];
        out_data[2] <= shared_sync[1];
        out_data[3] <= gated_sync[1] ^ turned_second;
        status <= shared_sync[0] | good_sync[1];
    end

endmodule
