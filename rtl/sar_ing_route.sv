module sar_ing_route (
  input  logic clk,
  input  logic rst_n,
  input  logic near_valid,
  input  logic near_ok,
  input  logic [1:0] near_lane,
  input  logic [255:0] near_data,
  output logic far_valid,
  output logic far_ok,
  output logic [1:0] far_lane,
  output logic [255:0] far_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_valid <= 1'b0;
      far_ok <= 1'b0;
    end else begin
      far_valid <= near_valid;
      far_ok <= near_ok;
    end
  end

  always_ff @(posedge clk) begin
    far_lane <= near_lane;
    far_data <= near_data;
  end

endmodule
