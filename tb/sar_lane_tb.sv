`timescale 1ns / 1ps

module sar_lane_tb;

  import sar_tb_pkg::*;

  localparam realtime WATCHDOG_NS = 20000.0;
  localparam int WORDS = 600;

  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_tx50 = 1'b0;
  logic clk_tx25 = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rx_n = 1'b0;
  logic rst_tx_n = 1'b0;

  logic [65:0] pcs_rx_block = '0;
  logic pcs_rx_valid = 1'b0;
  logic [65:0] pcs_tx_block;
  logic pcs_tx_valid;

  logic [255:0] ing_data;
  logic [3:0] ing_ctrl;
  logic [2:0] ing_errors;
  logic ing_valid;

  logic [255:0] egr_data = '0;
  logic [3:0] egr_ctrl = '0;
  logic egr_valid = 1'b0;
  logic [6:0] egr_level = '0;
  logic egr_ready;

  logic [sar_pkg::LANE_SCAN_CHAINS-1:0] scan_out;

  sar_lane dut (
    .clk_core(clk_core),
    .clk_rx(clk_rx),
    .clk_tx50(clk_tx50),
    .clk_tx25(clk_tx25),
    .rst_core_n(rst_core_n),
    .rst_rx_n(rst_rx_n),
    .rst_tx_n(rst_tx_n),
    .pcs_rx_block(pcs_rx_block),
    .pcs_rx_valid(pcs_rx_valid),
    .pcs_tx_block(pcs_tx_block),
    .pcs_tx_valid(pcs_tx_valid),
    .ing_data(ing_data),
    .ing_ctrl(ing_ctrl),
    .ing_errors(ing_errors),
    .ing_valid(ing_valid),
    .egr_data(egr_data),
    .egr_ctrl(egr_ctrl),
    .egr_valid(egr_valid),
    .egr_level(egr_level),
    .egr_ready(egr_ready),
    .cfg_tx25(1'b0),
    .cfg_fill_low(7'd8),
    .cfg_fill_high(7'd24),
    .sts_rx_overflow(),
    .sts_idle_insert(),
    .sts_idle_delete(),
    .sts_tx_underrun(),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = period_ns;
    end
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(0.45);
    forever begin
      #(PERIOD_50G / 2.0);
      clk_rx = ~clk_rx;
    end
  end

  initial begin
    #(0.3);
    forever begin
      #(PERIOD_50G / 2.0);
      clk_tx50 = ~clk_tx50;
      if (clk_tx50) begin
        clk_tx25 = ~clk_tx25;
      end
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_bench();
  end

  // received blocks, grouped in fours as the lane builds its words
  block_t sent [$];
  bit sent_bad [$];
  int blocks_sent = 0;
  int words_seen = 0;
  bit sending = 1'b0;

  always @(posedge clk_rx) begin
    logic [65:0] raw;
    pcs_rx_valid <= 1'b0;
    if (sending && blocks_sent < 4 * WORDS && $urandom_range(9) != 0) begin
      case ($urandom_range(15))
        0: raw = {24'($urandom()), 32'($urandom()), 8'h87, 2'b10};
        1: raw = {56'h0, 8'h1e, 2'b10};
        2: raw = {{32'($urandom()), 32'($urandom())}, 2'(3 * $urandom_range(1))};
        3: raw = {56'($urandom()), 8'($urandom()), 2'b10};
        default: raw = {{32'($urandom()), 32'($urandom())}, 2'b01};
      endcase
      pcs_rx_block <= raw;
      pcs_rx_valid <= 1'b1;
      sent.push_back(rx_transform(raw));
      sent_bad.push_back(raw[1:0] == 2'b00 || raw[1:0] == 2'b11 || (raw[1:0] == 2'b10 && !type_valid(raw[9:2])));
      blocks_sent++;
    end
  end

  // one word a cycle while ing_valid is high, and the outputs held while it is low
  logic [262:0] last_word;
  bit holding = 1'b0;
  int held_cycles = 0;

  always @(posedge clk_core) begin
    if (!sending) begin
      holding <= 1'b0;
    end else if (ing_valid) begin
      check_word();
      last_word <= {ing_errors, ing_ctrl, ing_data};
      holding <= 1'b1;
    end else if (holding) begin
      held_cycles++;
      if ({ing_errors, ing_ctrl, ing_data} !== last_word) begin
        fail($sformatf("ing_data, ing_ctrl or ing_errors changed with ing_valid low after word %0d", words_seen));
      end
    end
  end

  function automatic void check_word();
    logic [255:0] data;
    logic [3:0] ctrl;
    int errors;
    if (sent.size() < 4) begin
      fail($sformatf("word %0d on ing_data with only %0d blocks received", words_seen, sent.size()));
      return;
    end
    errors = 0;
    for (int k = 0; k < 4; k++) begin
      block_t block;
      block = sent.pop_front();
      data[64*k +: 64] = block.payload;
      ctrl[k] = block.ctrl;
      errors += int'(sent_bad.pop_front());
    end
    if (ing_data !== data || ing_ctrl !== ctrl || ing_errors !== 3'(errors)) begin
      fail($sformatf("word %0d is %h/%0d/%h, expected %h/%0d/%h", words_seen, ing_ctrl, ing_errors, ing_data, ctrl,
                     errors, data));
    end
    words_seen++;
  endfunction

  // egress answered with idle words 3 cycles after each request, at a level between the thresholds
  int answer_in [$];

  always @(posedge clk_core) begin
    egr_valid <= 1'b0;
    foreach (answer_in[i]) begin
      answer_in[i]--;
    end
    if (answer_in.size() != 0 && answer_in[0] == 0) begin
      void'(answer_in.pop_front());
      egr_valid <= 1'b1;
      egr_data <= {4{PAYLOAD_IDLE}};
      egr_ctrl <= 4'hf;
      egr_level <= 7'd16;
    end
    if (egr_ready) begin
      answer_in.push_back(3);
    end
  end

  task automatic finish_bench();
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", fail_count);
    end
    $finish;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #(50.0);
    rst_rx_n = 1'b1;
    rst_tx_n = 1'b1;
    #(20.0);
    rst_core_n = 1'b1;
    #(50.0);
    sending = 1'b1;
    wait (words_seen == WORDS);
    #(20.0);
    note($sformatf("%0d words received, outputs held over %0d cycles with ing_valid low", words_seen, held_cycles));
    finish_bench();
  end

endmodule
