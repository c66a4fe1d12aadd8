`timescale 1ns / 1ps

module sar_tb_pcs_source
  import sar_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk_rx,
  output logic [65:0] pcs_rx_block,
  output logic pcs_rx_valid
);

  longint index = 0;
  bit in_packet = 1'b0;
  int data_left = 0;
  int gap_left = 0;
  bit running = 1'b0;

  initial begin
    pcs_rx_block = '0;
    pcs_rx_valid = 1'b0;
  end

  function automatic logic [55:0] random56();
    return {24'($urandom), 32'($urandom)};
  endfunction

  function automatic logic [7:0] terminate_type();
    logic [7:0] types [8] = '{8'h87, 8'h99, 8'haa, 8'hb4, 8'hcc, 8'hd2, 8'he1, 8'hff};
    if (rx_term_by_lane) begin
      return types[(LANE + rx_term_shift) % 8];
    end
    return types[$urandom_range(7)];
  endfunction

  function automatic logic [7:0] bad_type();
    logic [7:0] types [6] = '{8'h00, 8'h1f, 8'h77, 8'h79, 8'hf0, 8'h3c};
    return types[$urandom_range(5)];
  endfunction

  // packets of start, data and terminate blocks with short idle gaps
  function automatic logic [65:0] next_block();
    logic [63:0] payload;
    logic [65:0] block;
    if (in_packet && data_left > 0) begin
      payload = {16'($urandom), 3'(LANE), 45'(index)};
      block = {payload, 2'b01};
      data_left--;
    end else if (in_packet) begin
      block = {random56(), terminate_type(), 2'b10};
      in_packet = 1'b0;
      gap_left = $urandom_range(rx_gap_max, 1);
    end else if (gap_left > 0) begin
      gap_left--;
      if ($urandom_range(15) == 0 || rx_gap_ordered) begin
        block = {random56(), 8'h4b, 2'b10};
      end else begin
        block = {PAYLOAD_IDLE, 2'b10};
      end
    end else begin
      if (rx_ordered_start) begin
        block = {random56(), 8'h66, 2'b10};
      end else begin
        block = {random56(), ($urandom_range(7) == 0) ? 8'h33 : 8'h78, 2'b10};
      end
      in_packet = 1'b1;
      data_left = $urandom_range(rx_data_max, rx_data_min);
    end
    index++;
    return block;
  endfunction

  function automatic logic [65:0] corrupt(input logic [65:0] block);
    case ($urandom_range(2))
      0: return {block[65:2], 2'b00};
      1: return {block[65:2], 2'b11};
      default: return {block[65:10], bad_type(), 2'b10};
    endcase
  endfunction

  // the stream stops inside a packet, so the lane makes no idle edits afterwards
  always @(negedge clk_rx) begin
    if (running && rx_stop[LANE] && in_packet && data_left > 1) begin
      running = 1'b0;
    end else if (!running && rx_enable[LANE] && !rx_stop[LANE]) begin
      running = 1'b1;
    end
    if (running && rx_allowance[LANE] != 0) begin
      if (rx_allowance[LANE] > 0) begin
        rx_allowance[LANE]--;
      end
      pcs_rx_block = next_block();
      rx_sent[LANE] = index;
      if (rx_bad_inject[LANE] > 0) begin
        pcs_rx_block = corrupt(pcs_rx_block);
        rx_bad_inject[LANE]--;
      end
      pcs_rx_valid = 1'b1;
    end else begin
      pcs_rx_valid = 1'b0;
    end
  end

  // record what the lane captures on this edge
  always @(posedge clk_rx) begin
    if (pcs_rx_valid) begin
      sar_ref_model::rx_push(LANE, rx_transform(pcs_rx_block), $realtime);
      if (rx_transform(pcs_rx_block) == BLOCK_ERROR && !rx_in_reset[LANE]) begin
        rx_bad_captured[LANE]++;
      end
    end
  end

endmodule
