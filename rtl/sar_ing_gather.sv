module sar_ing_gather (
  input  logic clk,
  input  logic [3:0][255:0] buf_rdata,
  input  logic [1:0] read_lane,
  output logic [255:0] return_data
);

  logic [3:0] enable;
  // keep: each stage of the chain stays a gate beside its own buffer. Without it, synthesis merged
  // the last two stages into one five-input gate, which drew the nearest buffer's read word across
  // the next lane's buffer and back, doubling the wires over that buffer.
  (* keep *) logic [3:0][255:0] chain;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      enable[lane] <= read_lane == 2'(lane);
    end
  end

  // The bus runs from the far lane's buffer toward lane 0's and each buffer ORs its word in as
  // the bus passes, so only one 256-bit bus crosses each lane of the band.
  assign chain[3] = buf_rdata[3] & {256{enable[3]}};

  for (genvar lane = 2; lane >= 0; lane--) begin : g_chain
    assign chain[lane] = chain[lane+1] | (buf_rdata[lane] & {256{enable[lane]}});
  end

  assign return_data = chain[0];

endmodule
