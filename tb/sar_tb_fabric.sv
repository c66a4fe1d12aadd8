`timescale 1ns / 1ps

module sar_tb_fabric
  import sar_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic [319:0] ing_data,
  input  logic ing_valid,
  output logic ing_credit,
  output logic [319:0] egr_data,
  output logic egr_valid,
  output logic [1:0] egr_lane,
  input  logic [3:0] egr_credit
);

  localparam int EGRESS_CREDITS = 16;
  localparam logic [7:0] UNKNOWN_FLOW = 8'hee;

  longint cycle = 0;
  int reset_cycles = 0;
  int quiet_cycles = 0;
  realtime released_at = 0.0;
  int capacity = 16;
  longint credit_due [$];

  // ingress reassembly, by port lane
  bit ing_open [4];
  int ing_beat [4];
  logic [15:0] ing_seq [4];
  logic [15:0] ing_map [4];
  logic [1023:0] ing_payload [4];
  longint ing_last_beat [4];
  logic [15:0] ing_next_seq [4];
  longint ing_gap [4];
  realtime ing_beat0_edge [4];

  // egress queues and the cell being sent, by port lane
  cell_t egr_cells [4][$];
  logic [1279:0] egr_extras [4][$];
  bit egr_active [4];
  logic [1279:0] egr_beats [4];
  int egr_beat [4];
  bit egr_tight [4];
  longint egr_last_beat [4];
  logic [15:0] egr_seq_offset [4];
  bit egr_after_loss [4];
  bit burst_primed [4];
  int burst_size [4];
  int burst_left [4];
  longint egr_next_start [4];
  logic [15:0] egr_prev_seq [4];
  bit egr_prev_valid [4];
  longint egr_done [$];
  bit first_beat_pending = 1'b0;
  int round_robin = 0;
  bit trace = 1'b0;
  int traced = 0;

  initial begin
    trace = $test$plusargs("trace");
    ing_credit = 1'b0;
    egr_data = '0;
    egr_valid = 1'b0;
    egr_lane = '0;
    for (int l = 0; l < 4; l++) begin
      ing_open[l] = 1'b0;
      ing_beat[l] = 0;
      ing_seq[l] = '0;
      ing_map[l] = '0;
      ing_payload[l] = '0;
      ing_last_beat[l] = -10;
      ing_next_seq[l] = '0;
      ing_gap[l] = 0;
      ing_beat0_edge[l] = 0.0;
      egr_active[l] = 1'b0;
      egr_beats[l] = '0;
      egr_beat[l] = 0;
      egr_tight[l] = 1'b0;
      egr_last_beat[l] = -10;
      egr_seq_offset[l] = '0;
      egr_after_loss[l] = 1'b0;
      burst_primed[l] = 1'b0;
      burst_size[l] = 1;
      burst_left[l] = 0;
      egr_next_start[l] = 0;
      egr_prev_seq[l] = '0;
      egr_prev_valid[l] = 1'b0;
    end
  end

  function automatic int lane_of_flow(input logic [7:0] flow);
    int lane;
    for (int l = 0; l < 4; l++) begin
      lane = PORT * 4 + l;
      if (flow == ing_flow[lane] || ($realtime < ing_flow_loose_until[lane] &&
          (flow == ing_flow_old[lane] || flow == ing_flow_older[lane]))) begin
        return l;
      end
    end
    return -1;
  endfunction

  function automatic void reset_state();
    credit_due.delete();
    capacity = int'(ing_credits_reg[8 * PORT +: 8]);
    fab_ing_held[PORT] = 0;
    for (int l = 0; l < 4; l++) begin
      ing_open[l] = 1'b0;
      ing_beat[l] = 0;
      ing_next_seq[l] = '0;
      ing_last_beat[l] = -10;
      if (!fab_keep_queue) begin
        egr_cells[l].delete();
      end
      egr_extras[l].delete();
      egr_active[l] = 1'b0;
      egr_last_beat[l] = -10;
      egr_next_start[l] = 0;
      egr_prev_valid[l] = 1'b0;
      burst_primed[l] = 1'b0;
      burst_left[l] = 0;
      fab_egr_credits[PORT * 4 + l] = EGRESS_CREDITS;
      fab_ing_cells[PORT * 4 + l] = 0;
      fab_ing_gaps[PORT * 4 + l] = 0;
      fab_egr_sent[PORT * 4 + l] = 0;
      fab_egr_real[PORT * 4 + l] = 0;
      fab_corrupt_sent[PORT * 4 + l] = 0;
      fab_egr_lost[PORT * 4 + l] = 0;
      sar_ref_model::egress_flush(PORT * 4 + l);
    end
    fab_hec_sent[PORT] = 0;
    fab_flow_sent[PORT] = 0;
    fab_spacing_sent[PORT] = 0;
    egr_done.delete();
    first_beat_pending = 1'b1;
  endfunction

  // ingress beat checks
  function automatic void take_ingress();
    logic [63:0] header;
    logic [15:0] seq;
    logic [15:0] gap;
    int l;
    int lane;
    int beat;
    header = ing_data[319:256];
    if ($isunknown(ing_data)) begin
      fail($sformatf("fab_ing%0d beat with unknown bits %h", PORT, ing_data));
      return;
    end
    if (trace && traced < 40) begin
      traced++;
      note($sformatf("fab_ing%0d header %016h", PORT, header));
    end
    if (header[7:0] != hec8(header[63:8])) begin
      fail($sformatf("fab_ing%0d beat with HEC %02h, expected %02h", PORT, header[7:0], hec8(header[63:8])));
      return;
    end
    if (header[23:10] != '0) begin
      fail($sformatf("fab_ing%0d header bits 23:10 are %h", PORT, header[23:10]));
    end
    l = lane_of_flow(header[63:56]);
    if (l < 0) begin
      fail($sformatf("fab_ing%0d beat with flow %02h of no lane of the port", PORT, header[63:56]));
      return;
    end
    lane = PORT * 4 + l;
    if (header[63:56] == ing_flow[lane] && header[63:56] != ing_flow_old[lane] &&
        $realtime - core_period / 2.0 < ing_flow_written_at[lane] + 3.0 * core_period) begin
      fail($sformatf("fab_ing%0d lane %0d beat left with the new flow %02h %0.3f ns after the data phase of its write", PORT,
                     lane, header[63:56], $realtime - core_period / 2.0 - ing_flow_written_at[lane]));
    end
    beat = int'(header[9:8]);
    seq = header[55:40];
    if (ing_last_beat[l] == cycle - 1) begin
      fail($sformatf("fab_ing%0d beats of lane %0d in consecutive cycles", PORT, lane));
    end
    ing_last_beat[l] = cycle;
    if (beat != ing_beat[l]) begin
      fail($sformatf("fab_ing%0d lane %0d beat %0d, expected beat %0d", PORT, lane, beat, ing_beat[l]));
      ing_beat[l] = 0;
      return;
    end
    if (beat == 0) begin
      if (fab_ing_held[PORT] >= capacity) begin
        fail($sformatf("fab_ing%0d cell started with no credit (%0d of %0d held)", PORT, fab_ing_held[PORT], capacity));
      end
      fab_ing_held[PORT]++;
      gap = seq - ing_next_seq[l];
      if (gap >= 16'h8000) begin
        fail($sformatf("fab_ing%0d lane %0d sequence %0d after %0d", PORT, lane, seq, ing_next_seq[l] - 16'd1));
        gap = '0;
      end
      fab_ing_gaps[lane] += gap;
      ing_gap[l] = longint'(gap);
      ing_next_seq[l] = seq + 16'd1;
      ing_seq[l] = seq;
      ing_map[l] = header[39:24];
      ing_beat0_edge[l] = $realtime - core_period / 2.0;
    end else if (seq != ing_seq[l] || header[39:24] != ing_map[l]) begin
      fail($sformatf("fab_ing%0d lane %0d beat %0d header %h differs from beat 0", PORT, lane, beat, header));
    end
    ing_payload[l][256 * beat +: 256] = ing_data[255:0];
    ing_beat[l] = (beat + 1) % 4;
    if (beat == 3) begin
      sar_ref_model::ingress_cell(lane, ing_payload[l], ing_map[l], ing_gap[l], ing_beat0_edge[l]);
      fab_ing_cells[lane]++;
      egr_cells[l].push_back('{lane: 3'(lane), seq: ing_seq[l], map: ing_map[l], payload: ing_payload[l],
                               arrive_ps: 64'($realtime * 1000.0)});
      credit_due.push_back(cycle + longint'($urandom_range(fab_ing_credit_delay_max, 1)));
    end
  endfunction

  function automatic logic [1279:0] build_cell(input int lane, input logic [7:0] flow, input logic [15:0] seq,
                                               input logic [15:0] map, input logic [1023:0] payload, input int bad_beat);
    logic [1279:0] beats;
    logic [63:0] header;
    for (int k = 0; k < 4; k++) begin
      header = make_header(flow, seq, map, 2'(k));
      if (k == bad_beat) begin
        header[7:0] = header[7:0] ^ 8'h5a;
      end
      beats[320 * k +: 320] = {header, payload[256 * k +: 256]};
    end
    return beats;
  endfunction

  function automatic bit can_start(input int l);
    int lane;
    lane = PORT * 4 + l;
    if (egr_active[l] || cycle - egr_last_beat[l] < 2 || cycle < egr_next_start[l] || fab_egr_credits[lane] == 0 ||
        (fab_hold[lane] && fab_release[lane] == 0)) begin
      return 1'b0;
    end
    if (egr_extras[l].size() > 0) begin
      return 1'b1;
    end
    if (egr_cells[l].size() == 0) begin
      return 1'b0;
    end
    if (fab_burst[lane] && burst_left[l] == 0) begin
      if (!burst_primed[l]) begin
        if (egr_cells[l].size() < fab_burst_backlog) begin
          return 1'b0;
        end
        burst_primed[l] = 1'b1;
      end
      return egr_cells[l].size() >= burst_size[l] && fab_egr_credits[lane] >= burst_size[l];
    end
    return 1'b1;
  endfunction

  // returns 0 when the cell was lost on purpose and nothing goes out
  function automatic bit start_cell(input int l);
    int lane;
    cell_t entry;
    logic [15:0] seq;
    logic [15:0] gap;
    logic [7:0] flow;
    int bad_beat;
    lane = PORT * 4 + l;
    if (fab_hold[lane] && fab_release[lane] > 0) begin
      fab_release[lane]--;
    end
    egr_next_start[l] = cycle + 8 + longint'(fab_start_gap[lane]);
    if (egr_extras[l].size() > 0) begin
      egr_beats[l] = egr_extras[l].pop_front();
      egr_tight[l] = 1'b0;
    end else begin
      entry = egr_cells[l].pop_front();
      if (fab_burst[lane]) begin
        if (burst_left[l] == 0) begin
          burst_left[l] = burst_size[l];
          if (burst_size[l] > fab_burst_largest[lane]) begin
            fab_burst_largest[lane] = burst_size[l];
          end
          burst_size[l] = burst_size[l] % 16 + 1;
        end
        burst_left[l]--;
      end

      // sequence gaps left by ingress drops, which playout fills with error blocks
      if (egr_prev_valid[l]) begin
        gap = entry.seq - egr_prev_seq[l] - 16'd1;
        if (gap != '0 && gap <= 16'd16) begin
          for (int k = 0; k < int'(gap); k++) begin
            sar_ref_model::egress_push_lost(lane, $realtime);
          end
          fab_egr_lost[lane] += longint'(gap);
        end else if (gap != '0) begin
          sar_ref_model::egress_recover_extend(lane, $realtime + fab_loss_bound);
        end
      end
      egr_prev_seq[l] = entry.seq;
      egr_prev_valid[l] = 1'b1;

      if (fab_lose[lane] > 0) begin
        fab_lose[lane]--;
        if (fab_lose[lane] == 0) begin
          egr_seq_offset[l] += 16'(fab_seq_skip[lane]);
          fab_seq_skip[lane] = 0;
        end
        sar_ref_model::egress_push_lost(lane, $realtime);
        if (!egr_after_loss[l]) begin
          sar_ref_model::egress_recover(lane, $realtime + 1.0e6);
        end
        egr_after_loss[l] = 1'b1;
        return 1'b0;
      end
      if (egr_after_loss[l]) begin
        sar_ref_model::egress_recover(lane, $realtime + fab_loss_bound);
        egr_after_loss[l] = 1'b0;
      end
      if (fab_seq_jump[lane] != 0) begin
        egr_seq_offset[l] += 16'(fab_seq_jump[lane]);
        fab_seq_jump[lane] = 0;
        sar_ref_model::egress_recover_extend(lane, $realtime + fab_loss_bound);
      end
      seq = entry.seq + egr_seq_offset[l];
      for (int i = 0; i < fab_lose_seq[lane].size(); i++) begin
        if (fab_lose_seq[lane][i] == int'(seq)) begin
          fab_lose_seq[lane].delete(i);
          fab_egr_lost[lane]++;
          sar_ref_model::egress_push_lost(lane, $realtime);
          return 1'b0;
        end
      end

      bad_beat = -1;
      flow = fab_flow_pinned[lane] ? fab_flow_pin[lane] : egr_flow[lane];
      if (fab_corrupt[lane] > 0) begin
        fab_corrupt[lane]--;
        bad_beat = (fab_corrupt_beat >= 0) ? fab_corrupt_beat : $urandom_range(3);
        fab_hec_sent[PORT]++;
        fab_corrupt_sent[lane]++;
        sar_ref_model::egress_push_lost(lane, $realtime);
      end else if (flow != egr_flow[lane]) begin
        fab_flow_sent[PORT]++;
        fab_corrupt_sent[lane]++;
        sar_ref_model::egress_push_lost(lane, $realtime);
      end else begin
        sar_ref_model::egress_push_cell(lane, entry.payload, entry.map, $realtime + 20.0 * core_period);
        if (fab_watch[lane] > 0) begin
          fab_watch[lane]--;
          sar_ref_model::watch_cell(lane, entry.payload, entry.map);
        end
      end
      egr_beats[l] = build_cell(lane, flow, seq, entry.map, entry.payload, bad_beat);
      egr_tight[l] = 1'b0;
      if (fab_back_to_back[lane] > 0) begin
        fab_back_to_back[lane]--;
        egr_tight[l] = 1'b1;
        fab_spacing_sent[PORT] += 3;
      end
      fab_egr_real[lane]++;

      // copies that follow this cell
      for (int k = 0; k < fab_repeat[lane]; k++) begin
        egr_extras[l].push_back(egr_beats[l]);
      end
      fab_repeat[lane] = 0;
      if (fab_duplicate[lane] > 0) begin
        fab_duplicate[lane]--;
        egr_extras[l].push_back(egr_beats[l]);
      end
      if (fab_bad_hec[lane] > 0) begin
        fab_bad_hec[lane]--;
        fab_hec_sent[PORT]++;
        egr_extras[l].push_back(build_cell(lane, egr_flow[lane], seq, entry.map, entry.payload, $urandom_range(3)));
      end
      if (fab_unknown_flow[lane] > 0) begin
        fab_unknown_flow[lane]--;
        fab_flow_sent[PORT]++;
        egr_extras[l].push_back(build_cell(lane, UNKNOWN_FLOW, seq, entry.map, entry.payload, -1));
      end
    end
    fab_egr_credits[lane]--;
    fab_egr_sent[lane]++;
    egr_active[l] = 1'b1;
    egr_beat[l] = 0;
    return 1'b1;
  endfunction

  // one beat a cycle, open cells first, lanes in burst runs ahead of the rest
  function automatic int pick_lane();
    int l;
    bit ahead;

    // scripted beats, one entry a cycle, with -1 for a cycle without a beat
    if (fab_script[PORT].size() > 0) begin
      l = fab_script[PORT].pop_front();
      if (l >= 0 && !egr_active[l] && (egr_cells[l].size() == 0 || fab_egr_credits[PORT * 4 + l] == 0)) begin
        fail($sformatf("fab_egr%0d script names lane %0d, which has no cell or credit to send", PORT, PORT * 4 + l));
        return -1;
      end
      return l;
    end

    // strict rotation, so the cells of all four lanes end in consecutive cycles
    if (fab_interleave[PORT]) begin
      for (int i = 0; i < 4; i++) begin
        l = (round_robin + i) % 4;
        if ((egr_active[l] && cycle - egr_last_beat[l] >= 2) || can_start(l)) begin
          return l;
        end
      end
      return -1;
    end

    for (int pass = 0; pass < 3; pass++) begin
      for (int i = 0; i < 4; i++) begin
        l = (round_robin + i) % 4;
        ahead = fab_burst[PORT * 4 + l] || fab_urgent[PORT * 4 + l];
        if (pass == 0 && egr_active[l] && (egr_tight[l] || (ahead && cycle - egr_last_beat[l] >= 2))) begin
          return l;
        end
        if (pass == 0 && fab_urgent[PORT * 4 + l] && can_start(l)) begin
          return l;
        end
        if (pass == 1 && egr_active[l] && (cycle - egr_last_beat[l] >= 2 || egr_tight[l])) begin
          return l;
        end
        if (pass == 2 && burst_left[l] > 0 && can_start(l)) begin
          return l;
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      l = (round_robin + i) % 4;
      if (can_start(l)) begin
        return l;
      end
    end
    return -1;
  endfunction

  function automatic void send_egress();
    int l;
    egr_valid = 1'b0;
    egr_data = '0;
    egr_lane = '0;
    if (fab_script[PORT].size() == 0 && fab_idle_pct > 0 && $urandom_range(99) < fab_idle_pct) begin
      return;
    end
    l = pick_lane();
    if (l < 0) begin
      return;
    end
    round_robin = (l + 1) % 4;
    if (!egr_active[l]) begin
      if (!start_cell(l)) begin
        return;
      end
    end
    egr_valid = 1'b1;
    egr_lane = 2'(l);
    egr_data = egr_beats[l][320 * egr_beat[l] +: 320];
    egr_last_beat[l] = cycle;
    egr_beat[l]++;
    if (first_beat_pending) begin
      fab_first_beat_at[PORT] = $realtime + core_period / 2.0;
      first_beat_pending = 1'b0;
    end
    if (egr_beat[l] == 4) begin
      egr_active[l] = 1'b0;
      egr_done.push_back(cycle);
      if (egr_done.size() > 4) begin
        void'(egr_done.pop_front());
      end
      if (egr_done.size() == 4 && cycle - egr_done[0] == 3) begin
        fab_quad_at[PORT].push_back(core_cycle);
      end
    end
  endfunction

  always @(posedge clk_core) begin
    cycle++;
  end

  // outputs are sampled and inputs driven mid-cycle
  always @(negedge clk_core) begin
    ing_credit = 1'b0;
    if (!rst_core_n) begin
      reset_cycles++;
      if (reset_cycles > 2 && (ing_valid || egr_credit != '0)) begin
        fail($sformatf("fab_ing%0d_valid or fab_egr%0d_credit high while rst_core_n is asserted", PORT, PORT));
      end
      reset_state();
      egr_valid = 1'b0;
      egr_data = '0;
      quiet_cycles = 16;
      if (fab_pulse_in_reset && reset_cycles % 3 == 0) begin
        ing_credit = 1'b1;
      end

      // well-formed beats that the block must ignore, kept clear of the release
      if (fab_pulse_in_reset && reset_cycles >= 3 && reset_cycles <= 30 && reset_cycles % 3 == 0) begin
        egr_valid = 1'b1;
        egr_lane = 2'(reset_cycles % 4);
        egr_data = {make_header(egr_flow[PORT * 4 + reset_cycles % 4], '0, '1, 2'd0), {4{PAYLOAD_ERROR}}};
      end
    end else begin
      if (reset_cycles > 0) begin
        released_at = $realtime;
      end
      reset_cycles = 0;

      if (ing_valid) begin
        take_ingress();
      end

      for (int l = 0; l < 4; l++) begin
        if (egr_credit[l]) begin
          fab_egr_credits[PORT * 4 + l]++;
          if (fab_egr_credits[PORT * 4 + l] > EGRESS_CREDITS) begin
            fail($sformatf("fab_egr%0d_credit[%0d] returned a credit that was never spent", PORT, l));
            fab_egr_credits[PORT * 4 + l] = EGRESS_CREDITS;
          end
        end
      end

      if (!fab_ing_credit_hold[PORT] && $realtime >= released_at + fab_credit_hold_after_reset &&
          credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        ing_credit = 1'b1;
        fab_ing_held[PORT]--;
      end

      if (quiet_cycles > 0) begin
        quiet_cycles--;
        egr_valid = 1'b0;
      end else begin
        send_egress();
      end
    end
  end

endmodule
