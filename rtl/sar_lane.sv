module sar_lane
  import sar_pkg::*;
#(
  parameter int LANE_FIFO_DEPTH = sar_pkg::LANE_FIFO_DEPTH
) (
  input  logic clk_core,
  input  logic clk_rx,
  input  logic clk_tx50,
  input  logic clk_tx25,
  input  logic rst_core_n,
  input  logic rst_rx_n,
  input  logic rst_tx_n,

  input  logic [65:0] pcs_rx_block,
  input  logic pcs_rx_valid,
  output logic [65:0] pcs_tx_block,
  output logic pcs_tx_valid,

  output logic [255:0] ing_data,
  output logic [3:0] ing_ctrl,
  output logic [2:0] ing_errors,
  output logic ing_valid,

  input  logic [255:0] egr_data,
  input  logic [3:0] egr_ctrl,
  input  logic egr_valid,
  input  logic [6:0] egr_level,
  output logic egr_ready,

  input  logic cfg_tx25,
  input  logic [6:0] cfg_fill_low,
  input  logic [6:0] cfg_fill_high,

  output logic sts_rx_overflow,
  output logic sts_idle_insert,
  output logic sts_idle_delete,
  output logic sts_tx_underrun,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  localparam int WORD_DEPTH = LANE_FIFO_DEPTH / 4;
  localparam int BLOCK_POINTER_WIDTH = $clog2(2 * LANE_FIFO_DEPTH);

  // transmit clock
  logic tx_clk;

  sar_tx_clock_mux u_tx_clock_mux (
    .clk_tx50(clk_tx50),
    .clk_tx25(clk_tx25),
    .select_tx25(cfg_tx25),
    .test_mode(test_mode),
    .clk_out(tx_clk)
  );

  // domain resets
  logic core_reset_n;
  logic rx_reset_n;
  logic tx_reset_n;

  sar_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  sar_reset_sync u_rx_reset_sync (
    .clk(clk_rx),
    .rst_in_n(rst_rx_n),
    .test_mode(test_mode),
    .rst_out_n(rx_reset_n)
  );

  sar_reset_sync u_tx_reset_sync (
    .clk(tx_clk),
    .rst_in_n(rst_tx_n),
    .test_mode(test_mode),
    .rst_out_n(tx_reset_n)
  );

  // each fifo side is also held in reset by the other side's reset pin. assertion passes through the
  // synchronizers at once, so both sides are in reset before either pointer is cleared. the core side
  // leaves a transmit reset before the transmit clock resumes, and its writes are kept
  logic rx_core_reset_n;
  logic core_rx_reset_n;
  logic core_tx_reset_n;
  logic tx_core_reset_n;

  sar_reset_sync u_rx_core_reset_sync (
    .clk(clk_rx),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rx_core_reset_n)
  );

  sar_reset_sync u_core_rx_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_rx_n),
    .test_mode(test_mode),
    .rst_out_n(core_rx_reset_n)
  );

  sar_reset_sync u_core_tx_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_tx_n),
    .test_mode(test_mode),
    .rst_out_n(core_tx_reset_n)
  );

  sar_reset_sync u_tx_core_reset_sync (
    .clk(tx_clk),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(tx_core_reset_n)
  );

  logic receive_rst_n;
  logic ingress_rst_n;
  logic egress_rst_n;
  logic transmit_rst_n;

  assign receive_rst_n = rx_reset_n && rx_core_reset_n;
  assign ingress_rst_n = core_reset_n && core_rx_reset_n;
  assign egress_rst_n = core_reset_n && core_tx_reset_n;
  assign transmit_rst_n = tx_reset_n && tx_core_reset_n;

  // receive side
  logic word_valid;
  logic [255:0] word_data;
  logic [3:0] word_ctrl;
  logic [2:0] word_errors;
  logic rx_full;
  logic rx_empty;
  logic rx_read;
  logic [262:0] rx_word;

  sar_lane_rx u_rx (
    .clk(clk_rx),
    .rst_n(receive_rst_n),
    .pcs_rx_block(pcs_rx_block),
    .pcs_rx_valid(pcs_rx_valid),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ctrl(word_ctrl),
    .word_errors(word_errors)
  );

  // The top's ingress writer holds one word that meets a port read, so the fifo is read at most every
  // other cycle. After a clk_core stop it would otherwise deliver its held words back to back.
  assign rx_read = !rx_empty && !ing_valid;

  // a word that finds the fifo full is dropped and counted
  sar_lane_fifo #(
    .WIDTH(263),
    .DEPTH(WORD_DEPTH)
  ) u_rx_fifo (
    .wr_clk(clk_rx),
    .wr_rst_n(receive_rst_n),
    .wr_en(word_valid && !rx_full),
    .wr_data({word_errors, word_ctrl, word_data}),
    .wr_full(rx_full),
    .rd_clk(clk_core),
    .rd_rst_n(ingress_rst_n),
    .rd_en(rx_read),
    .rd_data(rx_word),
    .rd_empty(rx_empty),
    .rd_count()
  );

  sar_lane_pulse_sync u_overflow_sync (
    .src_clk(clk_rx),
    .src_rst_n(receive_rst_n),
    .src_pulse(word_valid && rx_full),
    .dst_clk(clk_core),
    .dst_rst_n(ingress_rst_n),
    .dst_pulse(sts_rx_overflow)
  );

  // ingress output register, loaded only on a read so that no entry is sampled while it is written
  always_ff @(posedge clk_core) begin
    if (rx_read) begin
      {ing_errors, ing_ctrl, ing_data} <= rx_word;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!ingress_rst_n) begin
      ing_valid <= 1'b0;
    end else begin
      ing_valid <= rx_read;
    end
  end

  // egress prefetch and fill loop
  logic tx_full;
  logic tx_write;
  logic [64:0] tx_write_block;

  sar_lane_fill u_fill (
    .clk(clk_core),
    .rst_n(egress_rst_n),
    .egr_data(egr_data),
    .egr_ctrl(egr_ctrl),
    .egr_valid(egr_valid),
    .egr_level(egr_level),
    .egr_ready(egr_ready),
    .cfg_fill_low(cfg_fill_low),
    .cfg_fill_high(cfg_fill_high),
    .fifo_full(tx_full),
    .fifo_write(tx_write),
    .fifo_block(tx_write_block),
    .sts_idle_insert(sts_idle_insert),
    .sts_idle_delete(sts_idle_delete)
  );

  // transmit side
  logic tx_empty;
  logic tx_read;
  logic [64:0] tx_read_block;
  logic [BLOCK_POINTER_WIDTH-1:0] tx_count;
  logic tx_underrun;

  sar_lane_fifo #(
    .WIDTH(65),
    .DEPTH(LANE_FIFO_DEPTH)
  ) u_tx_fifo (
    .wr_clk(clk_core),
    .wr_rst_n(egress_rst_n),
    .wr_en(tx_write),
    .wr_data(tx_write_block),
    .wr_full(tx_full),
    .rd_clk(tx_clk),
    .rd_rst_n(transmit_rst_n),
    .rd_en(tx_read),
    .rd_data(tx_read_block),
    .rd_empty(tx_empty),
    .rd_count(tx_count)
  );

  sar_lane_tx #(
    .DEPTH(LANE_FIFO_DEPTH)
  ) u_tx (
    .clk(tx_clk),
    .rst_n(tx_reset_n),
    .fifo_empty(tx_empty),
    .fifo_count(tx_count),
    .fifo_block(tx_read_block),
    .fifo_read(tx_read),
    .pcs_tx_block(pcs_tx_block),
    .pcs_tx_valid(pcs_tx_valid),
    .underrun(tx_underrun)
  );

  sar_lane_pulse_sync u_underrun_sync (
    .src_clk(tx_clk),
    .src_rst_n(transmit_rst_n),
    .src_pulse(tx_underrun),
    .dst_clk(clk_core),
    .dst_rst_n(egress_rst_n),
    .dst_pulse(sts_tx_underrun)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
