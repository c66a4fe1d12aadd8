module sar_ing_route (
  input  logic clk,
  input  logic [255:0] near_data,
  output logic [255:0] far_data
);

  always_ff @(posedge clk) begin
    far_data <= near_data;
  end

endmodule
