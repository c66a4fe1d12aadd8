module sar_ing_gather (
  input  logic clk,
  input  logic [3:0][255:0] buf_rdata,
  input  logic [1:0] read_lane,
  output logic [255:0] return_data
);

  logic [1:0] select;

  always_ff @(posedge clk) begin
    select <= read_lane;
  end

  assign return_data = buf_rdata[select];

endmodule
