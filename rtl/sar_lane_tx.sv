module sar_lane_tx
  import sar_pkg::*;
#(
  parameter int DEPTH = 16,
  localparam int POINTER_WIDTH = $clog2(2 * DEPTH)
) (
  input  logic clk,
  input  logic rst_n,

  input  logic fifo_empty,
  input  logic [POINTER_WIDTH-1:0] fifo_count,
  input  logic [64:0] fifo_block,
  output logic fifo_read,

  output logic [65:0] pcs_tx_block,
  output logic pcs_tx_valid,
  output logic underrun
);

  logic started;

  assign fifo_read = started && !fifo_empty;
  assign underrun = started && fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      pcs_tx_valid <= 1'b0;
    end else begin
      started <= started || fifo_count >= POINTER_WIDTH'(DEPTH / 2);
      pcs_tx_valid <= started;
    end
  end

  // output register, sync header rebuilt from the type bit
  always_ff @(posedge clk) begin
    if (fifo_empty) begin
      pcs_tx_block <= {PAYLOAD_ERROR, SYNC_CTRL};
    end else begin
      pcs_tx_block <= {fifo_block[63:0], fifo_block[64] ? SYNC_CTRL : SYNC_DATA};
    end
  end

endmodule
