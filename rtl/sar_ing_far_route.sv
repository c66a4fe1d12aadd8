module sar_ing_far_route #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] near,
  output logic [WIDTH-1:0] far
);

  always_ff @(posedge clk) begin
    far <= near;
  end

endmodule
