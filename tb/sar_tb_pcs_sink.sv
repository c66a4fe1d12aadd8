`timescale 1ns / 1ps

module sar_tb_pcs_sink
  import sar_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk_tx50,
  input  logic clk_tx25,
  input  logic rst_tx_n,
  input  logic [65:0] pcs_tx_block,
  input  logic pcs_tx_valid
);

  bit started = 1'b0;
  realtime last_change = -100.0;
  realtime shortest_gap = 1.0e9;
  longint samples = 0;
  longint valid_drops = 0;
  bit in_gap = 1'b0;
  int gap_idles = 0;
  int gap_others = 0;
  bit power_on = 1'b1;
  realtime first_tx50_edge = -1.0;

  // power-on reset
  always @(posedge clk_tx50) begin
    if (first_tx50_edge < 0.0) begin
      first_tx50_edge = $realtime;
    end
  end

  always @(posedge rst_tx_n) begin
    power_on = 1'b0;
  end

  // sample mid-cycle on the clock that the lane has selected
  always @(negedge clk_tx50) begin
    if (!lane_tx25[LANE]) begin
      sample(PERIOD_50G);
    end
  end

  always @(negedge clk_tx25) begin
    if (lane_tx25[LANE]) begin
      sample(PERIOD_25G);
    end
  end

  function automatic void sample(input realtime period);
    samples++;
    if (!rst_tx_n) begin
      // the lane powers up on clk_tx50. from the worst power-up state the mux first clears the clk_tx25
      // side on two of its falling edges, then arms on two clk_tx50 falling edges, and the first rising
      // edge after that resets the transmit side
      if (power_on && first_tx50_edge >= 0.0 && $realtime > first_tx50_edge + 2.0 * PERIOD_25G + 3.0 * PERIOD_50G + 0.01 &&
          pcs_tx_valid !== 1'b0) begin
        fail($sformatf("pcs_tx%0d_valid not low in the power-on reset", LANE));
      end
      if (pcs_tx_valid && tx_reset_at[LANE] > 0.0 && $realtime > tx_reset_at[LANE] + period + 0.01) begin
        fail($sformatf("pcs_tx%0d_valid high while rst_tx%0d_n is asserted", LANE, LANE));
      end
      started = 1'b0;
      return;
    end
    if (!pcs_tx_valid) begin
      if (started && $realtime > lane_tx_settled[LANE]) begin
        valid_drops++;
        if (valid_drops <= 3) begin
          fail($sformatf("pcs_tx%0d_valid low after the transmit side started", LANE));
        end
      end
      return;
    end
    started = 1'b1;
    if ($isunknown(pcs_tx_block)) begin
      fail($sformatf("pcs_tx%0d_block with unknown bits %h", LANE, pcs_tx_block));
      return;
    end
    if (pcs_tx_block[1:0] != 2'b01 && pcs_tx_block[1:0] != 2'b10) begin
      fail($sformatf("pcs_tx%0d_block sync header %02b", LANE, pcs_tx_block[1:0]));
      return;
    end
    if (core_released_at >= 0.0 && first_idle_at[LANE] < 0.0 && pcs_tx_block == {PAYLOAD_IDLE, 2'b10}) begin
      first_idle_at[LANE] = $realtime;
    end
    if (pcs_tx_block == {PAYLOAD_ERROR, 2'b10}) begin
      tx_error_blocks[LANE]++;
    end
    if (pcs_tx_block[1:0] == 2'b10 && pcs_tx_block[9:2] == 8'h66) begin
      tx_ordered_starts[LANE]++;
    end
    check_gap('{ctrl: pcs_tx_block[1], payload: pcs_tx_block[65:2]});
    sar_ref_model::egress_block(LANE, '{ctrl: pcs_tx_block[1], payload: pcs_tx_block[65:2]}, $realtime, period);
  endfunction

  // with insertion forced and no idle blocks sent, every word that holds a position between packets
  // carries one inserted idle. a gap of n other blocks and the start block span at least (n + 4) / 4
  // words, and no word holds two gaps because packets are longer than a word
  function automatic void check_gap(input block_t block);
    if (is_terminate(block)) begin
      in_gap = 1'b1;
      gap_idles = 0;
      gap_others = 0;
    end else if (is_idle(block)) begin
      gap_idles++;
    end else if (is_start(block)) begin
      if (in_gap && tx_gap_idle_check[LANE] && gap_idles == 0) begin
        fail($sformatf("lane %0d transmitted a gap between packets with no idle block inserted", LANE));
      end else if (in_gap && tx_gap_idle_check[LANE] && gap_idles < (gap_others + 4) / 4) begin
        fail($sformatf("lane %0d transmitted a gap of %0d blocks between packets with %0d idle blocks inserted, expected %0d",
                       LANE, gap_others, gap_idles, (gap_others + 4) / 4));
      end
      in_gap = 1'b0;
    end else if (in_gap) begin
      gap_others++;
    end
  endfunction

  // a mux output phase under 640 ps would show as outputs closer than one 50G period
  always @(pcs_tx_block or pcs_tx_valid) begin
    if (!rst_tx_n || !started) begin
      last_change = $realtime;
    end else if ($realtime > last_change) begin
      if ($realtime - last_change < shortest_gap) begin
        shortest_gap = $realtime - last_change;
      end
      if ($realtime - last_change < PERIOD_50G - 0.0015) begin
        fail($sformatf("pcs_tx%0d changed %0.3f ns after its previous change", LANE, $realtime - last_change));
      end else if (lane_tx25[LANE] && last_change > lane_tx_settled[LANE] && $realtime - last_change < PERIOD_25G - 0.0015) begin
        fail($sformatf("pcs_tx%0d changed %0.3f ns after its previous change with clk_tx25 selected", LANE, $realtime - last_change));
      end
      last_change = $realtime;
    end
  end

endmodule
