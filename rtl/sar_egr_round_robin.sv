module sar_egr_round_robin (
  input  logic [7:0] request,
  input  logic [2:0] pointer,
  output logic any,
  output logic [2:0] pick
);

  logic [7:0] upper;
  logic [7:0] chosen;

  // requests at or above the pointer win, then the lowest request
  assign upper = request & ~((8'd1 << pointer) - 8'd1);
  assign chosen = upper != '0 ? upper : request;
  assign any = request != '0;

  always_comb begin
    pick = '0;
    for (int index = 7; index >= 0; index--) begin
      if (chosen[index]) begin
        pick = 3'(index);
      end
    end
  end

endmodule
