`timescale 1ns / 1ps

module rate_switch_tb;

  import sar_tb_pkg::*;

  localparam realtime SHORTEST_PHASE_NS = 0.640;
  localparam int SWITCH_BOUND_CYCLES = 200;
  localparam int PHASE_REPORTS = 8;

  sicuani_sar_tb bench ();

  // each lane's transmit clock after its mux, from the netlist
  logic [LANES-1:0] tx_clk;
  `include "tx_clock_probe.svh"

  realtime last_edge [LANES];
  realtime shortest_high [LANES];
  realtime shortest_low [LANES];
  longint phases [LANES];
  int short_phases = 0;
  int interrupted = 0;
  int switches [LANES];
  int slowest [LANES];
  bit pending [LANES];
  realtime switched_at [LANES];
  bit previous_tx25 [LANES];
  bit previous_strict [LANES];
  bit regained [LANES];
  realtime deadline [LANES];
  int unrecovered [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      last_edge[lane] = -1.0;
      shortest_high[lane] = 1.0e9;
      shortest_low[lane] = 1.0e9;
      phases[lane] = 0;
      switches[lane] = 0;
      slowest[lane] = 0;
      pending[lane] = 1'b0;
      previous_tx25[lane] = 1'b0;
      previous_strict[lane] = 1'b0;
      regained[lane] = 1'b0;
      unrecovered[lane] = 0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // phases count from the first release of the lane's transmit reset, because the mux flops
    // have no reset and start from the simulator's initial values
    always @(tx_clk[lane]) begin
      realtime phase;
      if (last_edge[lane] >= 0.0) begin
        phase = $realtime - last_edge[lane];
        phases[lane]++;
        if (tx_clk[lane]) begin
          shortest_low[lane] = (phase < shortest_low[lane]) ? phase : shortest_low[lane];
        end else begin
          shortest_high[lane] = (phase < shortest_high[lane]) ? phase : shortest_high[lane];
        end
        if (phase < SHORTEST_PHASE_NS - 0.0005) begin
          short_phases++;
          if (short_phases <= PHASE_REPORTS) begin
            $display("lane %0d transmit clock %0s phase of %0.0f ps ending at %0.3f ns", lane, tx_clk[lane] ? "low" : "high",
                     phase * 1000.0, $realtime);
          end
        end
      end
      if (bench.rst_tx_n[lane] || last_edge[lane] >= 0.0) begin
        last_edge[lane] = $realtime;
      end
    end

    // cycles from the TX25 write to the last time the lane came back in step with the cells sent,
    // until the bench's recovery deadline passes or another event moves it
    always @(posedge bench.clk_core) begin
      realtime now;
      now = $realtime;
      if (lane_tx25[lane] != previous_tx25[lane]) begin
        previous_tx25[lane] = lane_tx25[lane];
        switches[lane]++;
        pending[lane] = 1'b1;
        regained[lane] = 1'b0;
        switched_at[lane] = now;
        deadline[lane] = sar_ref_model::egr_recover_by[lane];
      end else if (pending[lane] && !bench.rst_tx_n[lane]) begin
        // a transmit reset inside the recovery restarts the lane, and the bench checks that recovery itself
        pending[lane] = 1'b0;
        interrupted++;
      end else if (pending[lane]) begin
        if (!previous_strict[lane] && sar_ref_model::egr_strict[lane]) begin
          regained[lane] = 1'b1;
          slowest[lane] = max_cycles(slowest[lane], now - switched_at[lane]);
        end
        if (sar_ref_model::egr_recover_by[lane] != deadline[lane] || now > deadline[lane]) begin
          unrecovered[lane] += regained[lane] ? 0 : 1;
          pending[lane] = 1'b0;
        end
      end
      previous_strict[lane] = sar_ref_model::egr_strict[lane];
    end
  end

  function automatic int max_cycles(input int cycles, input realtime elapsed);
    int now;
    now = int'(elapsed / core_period);
    return (now > cycles) ? now : cycles;
  endfunction

  final begin
    realtime shortest [LANES];
    int failed_lanes;
    int short_lanes;
    int longest_recovery;
    int not_back;
    bit lane_pass;
    failed_lanes = 0;
    short_lanes = 0;
    longest_recovery = 0;
    not_back = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      unrecovered[lane] += (pending[lane] && !regained[lane]) ? 1 : 0;
      shortest[lane] = (shortest_high[lane] < shortest_low[lane]) ? shortest_high[lane] : shortest_low[lane];
      lane_pass = shortest[lane] >= SHORTEST_PHASE_NS - 0.0005 && slowest[lane] <= SWITCH_BOUND_CYCLES &&
                  switches[lane] >= 2 && phases[lane] > 0 && unrecovered[lane] == 0;
      $display("lane %0d: shortest phase %0.0f ps, error-free within %0d cycles, %0d switches, %0d not back in step, %0s", lane,
               shortest[lane] * 1000.0, slowest[lane], switches[lane], unrecovered[lane], lane_pass ? "PASS" : "FAIL");
      failed_lanes += lane_pass ? 0 : 1;
      short_lanes += (shortest[lane] < SHORTEST_PHASE_NS - 0.0005) ? 1 : 0;
      longest_recovery = (slowest[lane] > longest_recovery) ? slowest[lane] : longest_recovery;
      not_back += unrecovered[lane];
    end
    $display("rate_switch_sim: %0d lanes pass, %0d phases short on %0d lanes, errors %0d, error-free within %0d cycles of a switch, %0d switches not back in step, %0d cut short by a transmit reset, %0s",
             LANES - failed_lanes, short_phases, short_lanes, fail_count, longest_recovery, not_back, interrupted,
             (failed_lanes == 0 && fail_count == 0) ? "PASS" : "FAIL");
  end

endmodule
