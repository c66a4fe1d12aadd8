module sar_ing_gather (
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0][255:0] buf_rdata,
  input  logic [3:0] buf_we,
  input  logic read_valid,
  input  logic [1:0] read_lane,
  output logic return_valid,
  output logic return_ok,
  output logic [1:0] return_lane,
  output logic [255:0] return_data
);

  // a read that met a lane write on its buffer returns nothing and is issued again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_ok <= 1'b0;
    end else begin
      return_valid <= read_valid;
      return_ok <= read_valid && !buf_we[read_lane];
    end
  end

  always_ff @(posedge clk) begin
    return_lane <= read_lane;
  end

  assign return_data = buf_rdata[return_lane];

endmodule
