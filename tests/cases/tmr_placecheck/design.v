// Two registers triplicated by hand, one with a copy per name and one with a copy per bit.
module placecheck_demo (
    input            clk,
    input      [1:0] data_a,
    input      [1:0] data_b,
    input      [1:0] data_c,
    input      [2:0] request_in,
    output     [1:0] data_voted,
    output           request_voted
);

    (* tmr_hand = "stage" *) reg [1:0] held_a = 2'd0, held_b = 2'd0, held_c = 2'd0;
    (* tmr_hand = "stage_bits" *) reg [2:0] request = 3'd0;

    always @(posedge clk) begin
        held_a <= data_a;
        held_b <= data_b;
        held_c <= data_c;
        request <= request_in;
    end

    assign data_voted = (held_a & held_b) | (held_a & held_c) | (held_b & held_c);
    assign request_voted = (request[0] & request[1]) | (request[0] & request[2]) | (request[1] & request[2]);

endmodule
