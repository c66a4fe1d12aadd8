`timescale 1ns / 1ps

package sar_ref_model;

  import sar_tb_pkg::*;

  // The receive path takes 2 clk_rx cycles and 1 to 2 clk_core cycles, at least
  // 3 core cycles at 50G. Taking off the least keeps the figure an upper bound.
  localparam int RX_PATH_CORE_CYCLES = 3;

  // blocks of transmit pipeline behind playout, for judging empty-lane error words
  localparam int TX_PIPE_BLOCKS = 48;

  // received client stream, indexed by the source's block number
  block_t rx_stream [LANES][$];
  realtime rx_time [LANES][$];

  // ingress alignment
  bit ing_aligned [LANES];
  longint ing_next [LANES];
  realtime ing_loose_until [LANES];
  longint ing_ok_window [LANES];
  longint ing_cells_checked [LANES];
  longint ing_last_word [LANES];
  longint ing_words_ordered [LANES];

  // egress expectation, in sequence order
  block_t egr_queue [LANES][$];
  realtime egr_avail [LANES][$];

  // transmit stream matcher
  bit egr_strict [LANES];
  realtime egr_recover_by [LANES];
  bit egr_late_reported [LANES];
  bit egr_between [LANES];
  longint egr_ok_window [LANES];
  longint egr_bad_window [LANES];
  longint egr_inserted [LANES];
  longint egr_deleted [LANES];
  longint egr_empty_errors [LANES];
  longint egr_lost_errors [LANES];
  longint egr_matched [LANES];
  realtime egr_stall_until [LANES];

  // first non-idle block of a cell that must reach pcs_tx exactly once
  block_t watch_block [LANES][$];
  int watch_seen [LANES][$];

  function automatic void watch_cell(input int lane, input logic [1023:0] payload, input logic [15:0] map);
    block_t block;
    for (int i = 0; i < 16; i++) begin
      block = '{ctrl: map[i], payload: payload[64 * i +: 64]};
      if (!is_idle(block)) begin
        watch_block[lane].push_back(block);
        watch_seen[lane].push_back(0);
        return;
      end
    end
  endfunction

  function automatic void rx_push(input int lane, input block_t block, input realtime capture);
    rx_stream[lane].push_back(block);
    rx_time[lane].push_back(capture);
  endfunction

  function automatic bit in_window(input realtime t);
    return t >= window_start && t < window_end;
  endfunction

  function automatic bit rx_match(input int lane, input longint start, input logic [1023:0] payload, input logic [15:0] map);
    if (start < 0 || start + 16 > rx_stream[lane].size()) begin
      return 1'b0;
    end
    for (int i = 0; i < 16; i++) begin
      if (rx_stream[lane][start + i] !== {map[i], payload[64 * i +: 64]}) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // a data block carries its lane and block number, which places the cell
  function automatic longint rx_locate(input int lane, input logic [1023:0] payload, input logic [15:0] map);
    logic [63:0] word;
    longint start;
    for (int i = 0; i < 16; i++) begin
      word = payload[64 * i +: 64];
      if (!map[i] && word[47:45] == 3'(lane)) begin
        start = longint'(word[44:0]) - i;
        if (rx_match(lane, start, payload, map)) begin
          return start;
        end
      end
    end
    return -1;
  endfunction

  // every word of a cell is four received blocks in a row, later in the stream than the word before
  function automatic void ingress_word_order(input int lane, input logic [1023:0] payload, input logic [15:0] map);
    logic [63:0] block;
    longint start;
    for (int w = 0; w < 4; w++) begin
      start = -1;
      for (int i = 0; i < 4 && start < 0; i++) begin
        block = payload[64 * (4 * w + i) +: 64];
        if (!map[4 * w + i] && block[47:45] == 3'(lane)) begin
          start = longint'(block[44:0]) - i;
        end
      end
      if (start < 0 || start + 4 > rx_stream[lane].size()) begin
        continue;
      end
      for (int i = 0; i < 4; i++) begin
        if (rx_stream[lane][start + i] !== {map[4 * w + i], payload[64 * (4 * w + i) +: 64]}) begin
          start = -1;
        end
      end
      if (start < 0) begin
        continue;
      end
      if (start <= ing_last_word[lane]) begin
        fail($sformatf("lane %0d ingress word of blocks %0d to %0d follows the word from block %0d", lane, start,
                       start + 3, ing_last_word[lane]));
      end
      ing_last_word[lane] = start;
      ing_words_ordered[lane]++;
    end
  endfunction

  function automatic void ingress_loose(input int lane, input realtime limit);
    if (limit > ing_loose_until[lane]) begin
      ing_loose_until[lane] = limit;
    end
  endfunction

  function automatic void ingress_cell(input int lane, input logic [1023:0] payload, input logic [15:0] map,
                                       input longint seq_gap, input realtime beat_edge);
    longint start;
    int cycles;
    ingress_word_order(lane, payload, map);
    start = -1;
    if (ing_aligned[lane] && rx_match(lane, ing_next[lane] + 16 * seq_gap, payload, map)) begin
      start = ing_next[lane] + 16 * seq_gap;
    end else begin
      start = rx_locate(lane, payload, map);
      if ($realtime > ing_loose_until[lane]) begin
        if (start < 0) begin
          fail($sformatf("lane %0d ingress cell matches no received blocks", lane));
        end else if (ing_aligned[lane]) begin
          fail($sformatf("lane %0d ingress cell holds blocks %0d to %0d, expected from %0d", lane, start, start + 15,
                         ing_next[lane] + 16 * seq_gap));
        end
      end
    end
    if (start < 0) begin
      ing_aligned[lane] = 1'b0;
      return;
    end
    ing_aligned[lane] = 1'b1;
    ing_next[lane] = start + 16;
    ing_cells_checked[lane]++;
    for (int i = 0; i < 16; i++) begin
      if (in_window(rx_time[lane][start + i])) begin
        ing_ok_window[lane]++;
      end
    end

    // latency from the core edge after the last capture to the beat 0 cycle
    if (latency_enable && in_window(rx_time[lane][start + 15])) begin
      cycles = int'($ceil((beat_edge - rx_time[lane][start + 15]) / core_period - 1.0e-6)) - 1 - RX_PATH_CORE_CYCLES;
      if (cycles > latency_max) begin
        latency_max = cycles;
      end
    end
  endfunction

  function automatic void egress_push_cell(input int lane, input logic [1023:0] payload, input logic [15:0] map,
                                           input realtime avail);
    for (int i = 0; i < 16; i++) begin
      egr_queue[lane].push_back({map[i], payload[64 * i +: 64]});
      egr_avail[lane].push_back(avail);
    end
  endfunction

  function automatic void egress_push_lost(input int lane, input realtime avail);
    for (int i = 0; i < 16; i++) begin
      egr_queue[lane].push_back(BLOCK_ERROR);
      egr_avail[lane].push_back(avail);
    end
  endfunction

  function automatic void egress_flush(input int lane);
    egr_queue[lane].delete();
    egr_avail[lane].delete();
  endfunction

  // tolerate anything before the deadline, then hold the stream to the expectation
  function automatic void egress_recover(input int lane, input realtime deadline);
    egr_strict[lane] = 1'b0;
    egr_late_reported[lane] = 1'b0;
    egr_recover_by[lane] = deadline;
  endfunction

  // keeps a longer tolerance already granted
  function automatic void egress_recover_extend(input int lane, input realtime deadline);
    if (egr_strict[lane] || egr_recover_by[lane] < deadline) begin
      egress_recover(lane, deadline);
    end
  endfunction

  function automatic void egress_count(input int lane, input block_t block, input realtime t);
    if (in_window(t)) begin
      if (is_error(block)) begin
        egr_bad_window[lane]++;
      end else begin
        egr_ok_window[lane]++;
      end
    end
    if (is_start(block)) begin
      egr_between[lane] = 1'b0;
    end else if (is_terminate(block)) begin
      egr_between[lane] = 1'b1;
    end
  endfunction

  function automatic int egress_find(input int lane, input block_t block);
    for (int i = 0; i < egr_queue[lane].size(); i++) begin
      if (egr_queue[lane][i] == block) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void egress_block(input int lane, input block_t block, input realtime t, input realtime period);
    int position;

    for (int i = 0; i < watch_block[lane].size(); i++) begin
      if (watch_block[lane][i] == block) begin
        watch_seen[lane][i]++;
      end
    end

    // resynchronize on the next data block found in the expectation
    if (!egr_strict[lane]) begin
      if (t > egr_recover_by[lane] && !egr_late_reported[lane]) begin
        fail($sformatf("lane %0d transmit stream not back in step with the cells sent by %0.1f ns", lane, egr_recover_by[lane]));
        egr_late_reported[lane] = 1'b1;
      end
      if (in_window(t)) begin
        egr_bad_window[lane]++;
      end
      if (!block.ctrl) begin
        position = egress_find(lane, block);
        if (position >= 0) begin
          for (int i = 0; i <= position; i++) begin
            void'(egr_queue[lane].pop_front());
            void'(egr_avail[lane].pop_front());
          end
          egr_strict[lane] = 1'b1;
          egr_between[lane] = 1'b0;
          egr_matched[lane]++;
        end
      end
      return;
    end

    forever begin
      if (egr_queue[lane].size() > 0 && egr_queue[lane][0] == block) begin
        void'(egr_queue[lane].pop_front());
        void'(egr_avail[lane].pop_front());
        if (is_error(block)) begin
          egr_lost_errors[lane]++;
        end
        egr_matched[lane]++;
        egress_count(lane, block, t);
        return;
      end
      if (is_idle(block) && egr_between[lane]) begin
        egr_inserted[lane]++;
        egress_count(lane, block, t);
        return;
      end
      if (egr_queue[lane].size() > 0 && is_idle(egr_queue[lane][0]) && egr_between[lane]) begin
        void'(egr_queue[lane].pop_front());
        void'(egr_avail[lane].pop_front());
        egr_deleted[lane]++;
        continue;
      end
      break;
    end

    // error words are allowed while the lane had no cell to play
    if (is_error(block) && (egr_queue[lane].size() == 0 || egr_avail[lane][0] > t - TX_PIPE_BLOCKS * period ||
                            t < egr_stall_until[lane])) begin
      egr_empty_errors[lane]++;
      egress_count(lane, block, t);
      return;
    end

    if (t > egr_recover_by[lane]) begin
      if (egr_queue[lane].size() > 0) begin
        fail($sformatf("lane %0d transmit block %0b_%016h, expected %0b_%016h", lane, block.ctrl, block.payload,
                       egr_queue[lane][0].ctrl, egr_queue[lane][0].payload));
      end else begin
        fail($sformatf("lane %0d transmit block %0b_%016h with no cell sent", lane, block.ctrl, block.payload));
      end
      egr_recover_by[lane] = t + 2000.0;
    end
    egr_strict[lane] = 1'b0;
    egr_late_reported[lane] = 1'b0;
    if (in_window(t)) begin
      egr_bad_window[lane]++;
    end
  endfunction

  function automatic void clear_window_counts();
    for (int lane = 0; lane < LANES; lane++) begin
      ing_ok_window[lane] = 0;
      egr_ok_window[lane] = 0;
      egr_bad_window[lane] = 0;
    end
  endfunction

endpackage
