`timescale 1ns / 1ps

module sicuani_sar_tb;

  import sar_tb_pkg::*;

  localparam int SCAN_WIDTH = sar_pkg::SCAN_CHAINS;
  localparam realtime WATCHDOG_NS = 40000.0;
  localparam realtime RESET_NS = 50.0;
  localparam realtime RESET_MIN_NS = 40.0;
  localparam realtime START_BOUND_NS = 2000.0;
  localparam realtime CORE_RESET_BOUND_NS = 2000.0;
  localparam realtime TX_RESET_BOUND_NS = 400.0;
  localparam int SWITCH_BOUND_CYCLES = 200;
  localparam realtime SWITCH_SETTLE_NS = 30.0;
  localparam int COUNTER_WAIT_LIMIT = 16;
  localparam int RX_FIFO_WORDS = sar_pkg::LANE_FIFO_DEPTH / 4;

  // words held over a clk_core stop without overflow, four or as many as a shallow receive fifo holds
  localparam int HELD_WORDS = (RX_FIFO_WORDS < 4) ? RX_FIFO_WORDS : 4;

  string test_name = "workload";
  int seed = 1;
  longint rx_overflow_expected [LANES];

  // clocks
  logic clk_core = 1'b0;
  logic clk_ctl = 1'b0;
  logic clk_tx50 = 1'b0;
  logic clk_tx25 = 1'b0;
  logic clk_scan = 1'b0;
  logic [LANES-1:0] clk_rx = '0;
  real rx_ppm [LANES];
  realtime rx_phase [LANES];

  // resets
  logic rst_core_n = 1'b0;
  logic rst_ctl_n = 1'b0;
  logic [LANES-1:0] rst_rx_n = '0;
  logic [LANES-1:0] rst_tx_n = '0;

  // pcs
  logic [65:0] pcs_rx_block [LANES];
  logic [LANES-1:0] pcs_rx_valid;
  logic [65:0] pcs_tx_block [LANES];
  logic [LANES-1:0] pcs_tx_valid;

  // fabric
  logic [319:0] fab_ing_data [PORTS];
  logic [PORTS-1:0] fab_ing_valid;
  logic [PORTS-1:0] fab_ing_credit;
  logic [319:0] fab_egr_data [PORTS];
  logic [PORTS-1:0] fab_egr_valid;
  logic [1:0] fab_egr_lane [PORTS];
  logic [3:0] fab_egr_credit [PORTS];

  // ahb
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // test
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  sicuani_sar dut (
    .clk_core(clk_core),
    .clk_ctl(clk_ctl),
    .clk_rx0(clk_rx[0]),
    .clk_rx1(clk_rx[1]),
    .clk_rx2(clk_rx[2]),
    .clk_rx3(clk_rx[3]),
    .clk_rx4(clk_rx[4]),
    .clk_rx5(clk_rx[5]),
    .clk_rx6(clk_rx[6]),
    .clk_rx7(clk_rx[7]),
    .clk_tx50(clk_tx50),
    .clk_tx25(clk_tx25),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_ctl_n(rst_ctl_n),
    .rst_rx0_n(rst_rx_n[0]),
    .rst_rx1_n(rst_rx_n[1]),
    .rst_rx2_n(rst_rx_n[2]),
    .rst_rx3_n(rst_rx_n[3]),
    .rst_rx4_n(rst_rx_n[4]),
    .rst_rx5_n(rst_rx_n[5]),
    .rst_rx6_n(rst_rx_n[6]),
    .rst_rx7_n(rst_rx_n[7]),
    .rst_tx0_n(rst_tx_n[0]),
    .rst_tx1_n(rst_tx_n[1]),
    .rst_tx2_n(rst_tx_n[2]),
    .rst_tx3_n(rst_tx_n[3]),
    .rst_tx4_n(rst_tx_n[4]),
    .rst_tx5_n(rst_tx_n[5]),
    .rst_tx6_n(rst_tx_n[6]),
    .rst_tx7_n(rst_tx_n[7]),
    .pcs_rx0_block(pcs_rx_block[0]),
    .pcs_rx0_valid(pcs_rx_valid[0]),
    .pcs_rx1_block(pcs_rx_block[1]),
    .pcs_rx1_valid(pcs_rx_valid[1]),
    .pcs_rx2_block(pcs_rx_block[2]),
    .pcs_rx2_valid(pcs_rx_valid[2]),
    .pcs_rx3_block(pcs_rx_block[3]),
    .pcs_rx3_valid(pcs_rx_valid[3]),
    .pcs_rx4_block(pcs_rx_block[4]),
    .pcs_rx4_valid(pcs_rx_valid[4]),
    .pcs_rx5_block(pcs_rx_block[5]),
    .pcs_rx5_valid(pcs_rx_valid[5]),
    .pcs_rx6_block(pcs_rx_block[6]),
    .pcs_rx6_valid(pcs_rx_valid[6]),
    .pcs_rx7_block(pcs_rx_block[7]),
    .pcs_rx7_valid(pcs_rx_valid[7]),
    .pcs_tx0_block(pcs_tx_block[0]),
    .pcs_tx0_valid(pcs_tx_valid[0]),
    .pcs_tx1_block(pcs_tx_block[1]),
    .pcs_tx1_valid(pcs_tx_valid[1]),
    .pcs_tx2_block(pcs_tx_block[2]),
    .pcs_tx2_valid(pcs_tx_valid[2]),
    .pcs_tx3_block(pcs_tx_block[3]),
    .pcs_tx3_valid(pcs_tx_valid[3]),
    .pcs_tx4_block(pcs_tx_block[4]),
    .pcs_tx4_valid(pcs_tx_valid[4]),
    .pcs_tx5_block(pcs_tx_block[5]),
    .pcs_tx5_valid(pcs_tx_valid[5]),
    .pcs_tx6_block(pcs_tx_block[6]),
    .pcs_tx6_valid(pcs_tx_valid[6]),
    .pcs_tx7_block(pcs_tx_block[7]),
    .pcs_tx7_valid(pcs_tx_valid[7]),
    .fab_ing0_data(fab_ing_data[0]),
    .fab_ing0_valid(fab_ing_valid[0]),
    .fab_ing0_credit(fab_ing_credit[0]),
    .fab_ing1_data(fab_ing_data[1]),
    .fab_ing1_valid(fab_ing_valid[1]),
    .fab_ing1_credit(fab_ing_credit[1]),
    .fab_egr0_data(fab_egr_data[0]),
    .fab_egr0_valid(fab_egr_valid[0]),
    .fab_egr0_lane(fab_egr_lane[0]),
    .fab_egr0_credit(fab_egr_credit[0]),
    .fab_egr1_data(fab_egr_data[1]),
    .fab_egr1_valid(fab_egr_valid[1]),
    .fab_egr1_lane(fab_egr_lane[1]),
    .fab_egr1_credit(fab_egr_credit[1]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sar_tb_pcs_source #(.LANE(lane)) u_source (
      .clk_rx(clk_rx[lane]),
      .pcs_rx_block(pcs_rx_block[lane]),
      .pcs_rx_valid(pcs_rx_valid[lane])
    );

    sar_tb_pcs_sink #(.LANE(lane)) u_sink (
      .clk_tx50(clk_tx50),
      .clk_tx25(clk_tx25),
      .rst_tx_n(rst_tx_n[lane]),
      .pcs_tx_block(pcs_tx_block[lane]),
      .pcs_tx_valid(pcs_tx_valid[lane])
    );

    // receive clock, accumulated in real time so that ppm offsets average out exactly
    initial begin
      realtime next_edge;
      #(0.001);
      next_edge = rx_phase[lane];
      forever begin
        #(next_edge - $realtime);
        clk_rx[lane] = ~clk_rx[lane];
        next_edge = next_edge + (lane_rx25[lane] ? PERIOD_25G : PERIOD_50G) * (1.0 + rx_ppm[lane] * 1.0e-6) / 2.0;
      end
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    sar_tb_fabric #(.PORT(port)) u_fabric (
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .ing_data(fab_ing_data[port]),
      .ing_valid(fab_ing_valid[port]),
      .ing_credit(fab_ing_credit[port]),
      .egr_data(fab_egr_data[port]),
      .egr_valid(fab_egr_valid[port]),
      .egr_lane(fab_egr_lane[port]),
      .egr_credit(fab_egr_credit[port])
    );
  end

  sar_tb_ahb_master u_ahb (
    .clk_ctl(clk_ctl),
    .rst_ctl_n(rst_ctl_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // clk_tx25 toggles on every rising edge of clk_tx50, so the two share source edges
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
    #(0.7);
    forever begin
      #(PERIOD_CTL / 2.0);
      clk_ctl = ~clk_ctl;
    end
  end

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = period_ns;
    end
    forever begin
      #(core_period / 2.0);
      if (!(core_stopped && clk_core == 1'b0)) begin
        clk_core = ~clk_core;
      end
    end
  end

  always @(posedge clk_core) begin
    core_cycle++;
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog expired in test %s", test_name));
    finish_bench();
  end

  // core reset release, seen on pcs_tx. every lane leaves rst_core_n on the same clk_core edge, so
  // lanes on one transmit clock send their first played word, with its inserted idle, on one edge
  localparam realtime RELEASE_WATCH_NS = 100.0;

  int core_reset_edges = 0;
  int core_releases_checked = 0;

  always @(rst_core_n) begin
    core_reset_edges++;
    if (rst_core_n) begin
      core_released_at = $realtime;
      for (int lane = 0; lane < LANES; lane++) begin
        first_idle_at[lane] = -1.0;
      end
      fork
        check_core_release(core_released_at, core_reset_edges);
      join_none
    end
  end

  task automatic check_core_release(input realtime released, input int edges);
    int first [2] = '{-1, -1};
    #(RELEASE_WATCH_NS);
    if (core_reset_edges != edges) begin
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int rate;
      rate = lane_tx25[lane];
      if (tx_in_reset[lane] || (tx_reset_at[lane] > 0.0 && tx_reset_at[lane] > released - 1000.0) ||
          lane_tx_settled[lane] > released) begin
        continue;
      end
      if (first[rate] < 0) begin
        first[rate] = lane;
      end else if (first_idle_at[lane] > first_idle_at[first[rate]] + 0.01 || first_idle_at[lane] < first_idle_at[first[rate]] - 0.01) begin
        fail($sformatf("core_release: first idle block after rst_core_n rose at %0.3f ns on pcs_tx%0d at +%0.3f ns and on pcs_tx%0d at +%0.3f ns",
                       released, first[rate], first_idle_at[first[rate]] - released, lane, first_idle_at[lane] - released));
      end
    end
    core_releases_checked++;
  endtask

  // register access

  function automatic bit is_counter(input logic [11:0] address);
    if (address >= 12'h040 && address <= 12'h054) begin
      return 1'b1;
    end
    return address >= REG_LANE_BASE && address[5:0] >= 6'h10 && address[5:0] <= 6'h34;
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    int resp;
    u_ahb.transfer(1'b1, address, 3'd2, data, rdata, resp);
    if (resp == 1) begin
      fail($sformatf("AHB write of %08h to %03h got ERROR", data, address));
    end else if (resp == 0 && u_ahb.last_waits != 0) begin
      fail($sformatf("AHB write to %03h took %0d wait states", address, u_ahb.last_waits));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int resp;
    u_ahb.transfer(1'b0, address, 3'd2, '0, data, resp);
    if (resp == 1) begin
      fail($sformatf("AHB read of %03h got ERROR", address));
    end else if (resp == 0 && is_counter(address) && u_ahb.last_waits > COUNTER_WAIT_LIMIT) begin
      fail($sformatf("AHB counter read of %03h took %0d wait states", address, u_ahb.last_waits));
    end else if (resp == 0 && !is_counter(address) && u_ahb.last_waits != 0) begin
      fail($sformatf("AHB register read of %03h took %0d wait states", address, u_ahb.last_waits));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, data, expected));
    end
  endtask

  // rst_ctl_n falls in the second slave's wait states, so the block's address phase is taken in the reset
  localparam int BEHIND_WAITS = 8;

  task automatic transfer_in_ctl_reset(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                       input int expected_resp, input string name, output logic [31:0] rdata);
    int resp;
    fork
      u_ahb.transfer_behind(BEHIND_WAITS, write, address, wdata, rdata, resp);
      begin
        wait (u_ahb.data_other);
        #(2.0 * PERIOD_CTL + 1.3);
        pulse_ctl(RESET_NS);
      end
    join
    if (!u_ahb.last_taken_in_reset) begin
      fail($sformatf("%s: address phase not taken while the control side was in reset", name));
    end
    if (resp != expected_resp) begin
      fail($sformatf("%s: response %0d, expected %0d", name, resp, expected_resp));
    end
    if (u_ahb.last_waits > (is_counter(address) ? COUNTER_WAIT_LIMIT : expected_resp)) begin
      fail($sformatf("%s: %0d wait states after the control side left reset", name, u_ahb.last_waits));
    end
    note($sformatf("%s: response %0d, data %08h, %0d wait states after the control side left reset", name, resp, rdata,
                   u_ahb.last_waits));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string name);
    logic [31:0] data;
    int resp;
    u_ahb.transfer(write, address, size, 32'h5a5a_a5a5, data, resp);
    if (resp != 1) begin
      fail($sformatf("%s %s of %03h with size %0d got no ERROR", name, write ? "write" : "read", address, size));
    end
  endtask

  // lane setup

  function automatic logic [31:0] lane_ctrl_value(input int lane);
    return {8'h00, egr_flow[lane], ing_flow[lane], 7'h00, lane_tx25[lane]};
  endfunction

  // the flows that the fabric model takes for a lane after a write of ING_FLOW
  function automatic void flow_written(input int lane, input logic [7:0] ingress_flow, input realtime data_end);
    if (ingress_flow != ing_flow[lane]) begin
      ing_flow_written_at[lane] = data_end;
    end
    ing_flow_older[lane] = ing_flow_old[lane];
    ing_flow_old[lane] = ing_flow[lane];
    ing_flow_loose_until[lane] = $realtime + 2000.0;
    ing_flow[lane] = ingress_flow;
  endfunction

  task automatic program_lane(input int lane, input bit tx25, input logic [7:0] ingress_flow, input logic [7:0] egress_flow);
    reg_write(lane_reg(lane, LANE_CTRL), {8'h00, egress_flow, ingress_flow, 7'h00, tx25});

    // the data phase ends on the clk_ctl edge after the transfer returns
    flow_written(lane, ingress_flow, $realtime + PERIOD_CTL / 2.0);
    egr_flow[lane] = egress_flow;
    if (lane_tx25[lane] != tx25) begin
      lane_tx25[lane] = tx25;
      lane_tx_settled[lane] = $realtime + SWITCH_SETTLE_NS;
    end
  endtask

  function automatic void registers_to_reset_values();
    ing_credits_reg = ING_CREDITS_RESET;
    for (int lane = 0; lane < LANES; lane++) begin
      ing_flow_older[lane] = ing_flow_old[lane];
      ing_flow_old[lane] = ing_flow[lane];
      ing_flow_loose_until[lane] = $realtime + 2000.0;
      ing_flow_written_at[lane] = -1.0e9;
      ing_flow[lane] = 8'(lane);
      egr_flow[lane] = 8'(lane);
      if (lane_tx25[lane]) begin
        lane_tx25[lane] = 1'b0;
        lane_tx_settled[lane] = $realtime + SWITCH_SETTLE_NS;
      end
    end
  endfunction

  function automatic void init_state();
    for (int lane = 0; lane < LANES; lane++) begin
      rx_ppm[lane] = 0.0;
      rx_phase[lane] = 0.05 + 0.01 * real'($urandom_range(120));
      lane_rx25[lane] = 1'b0;
      lane_tx25[lane] = 1'b0;
      lane_tx_settled[lane] = 0.0;
      ing_flow[lane] = 8'(lane);
      egr_flow[lane] = 8'(lane);
      ing_flow_old[lane] = 8'(lane);
      ing_flow_older[lane] = 8'(lane);
      ing_flow_loose_until[lane] = 0.0;
      ing_flow_written_at[lane] = -1.0e9;
      rx_enable[lane] = 1'b0;
      rx_stop[lane] = 1'b0;
      rx_bad_inject[lane] = 0;
      rx_bad_captured[lane] = 0;
      rx_in_reset[lane] = 1'b1;
      tx_in_reset[lane] = 1'b1;
      tx_reset_at[lane] = 0.0;
      fab_lose[lane] = 0;
      fab_seq_skip[lane] = 0;
      fab_corrupt[lane] = 0;
      fab_bad_hec[lane] = 0;
      fab_duplicate[lane] = 0;
      fab_unknown_flow[lane] = 0;
      fab_back_to_back[lane] = 0;
      fab_burst[lane] = 1'b0;
      fab_hold[lane] = 1'b0;
      fab_egr_credits[lane] = 16;
      fab_release[lane] = 0;
      fab_urgent[lane] = 1'b0;
      fab_start_gap[lane] = 0;
      fab_repeat[lane] = 0;
      fab_seq_jump[lane] = 0;
      fab_watch[lane] = 0;
      fab_lose_seq[lane].delete();
      fab_flow_pinned[lane] = 1'b0;
      fab_flow_pin[lane] = '0;
      fab_burst_largest[lane] = 0;
      fab_egr_lost[lane] = 0;
      sar_ref_model::watch_block[lane].delete();
      sar_ref_model::watch_seen[lane].delete();
      sar_ref_model::ing_aligned[lane] = 1'b0;
      sar_ref_model::ing_next[lane] = 0;
      sar_ref_model::ing_loose_until[lane] = 0.0;
      sar_ref_model::egr_strict[lane] = 1'b0;
      sar_ref_model::egr_recover_by[lane] = 1.0e9;
      sar_ref_model::egr_late_reported[lane] = 1'b0;
      sar_ref_model::egr_between[lane] = 1'b1;
      sar_ref_model::egr_inserted[lane] = 0;
      sar_ref_model::egr_deleted[lane] = 0;
      sar_ref_model::egr_empty_errors[lane] = 0;
      sar_ref_model::egr_lost_errors[lane] = 0;
      sar_ref_model::egr_matched[lane] = 0;
      sar_ref_model::ing_cells_checked[lane] = 0;
      sar_ref_model::ing_last_word[lane] = -1;
      sar_ref_model::ing_words_ordered[lane] = 0;
      sar_ref_model::egr_stall_until[lane] = 0.0;
      rx_allowance[lane] = -1;
      rx_overflow_expected[lane] = 0;
      tx_gap_idle_check[lane] = 1'b0;
    end
    for (int port = 0; port < PORTS; port++) begin
      fab_ing_credit_hold[port] = 1'b0;
      fab_interleave[port] = 1'b0;
      fab_quad_at[port].delete();
      fab_script[port].delete();
    end
    sar_ref_model::clear_window_counts();
  endfunction

  // resets

  task automatic release_all(input bit together = 1'b0);
    #(RESET_NS);
    for (int lane = 0; lane < LANES; lane++) begin
      rst_rx_n[lane] = 1'b1;
      rx_in_reset[lane] = 1'b0;
      #(0.1 * real'($urandom_range(20)));
      rst_tx_n[lane] = 1'b1;
      tx_in_reset[lane] = 1'b0;
    end
    rst_ctl_n = 1'b1;
    #(0.1 * real'($urandom_range(20)));
    if (!together) begin
      #(100.0);
    end
    rst_core_n = 1'b1;
    #(20.0);
  endtask

  task automatic pulse_rx(input int lane, input realtime width);
    rst_rx_n[lane] = 1'b0;
    rx_in_reset[lane] = 1'b1;
    #(width);
    rst_rx_n[lane] = 1'b1;
    rx_in_reset[lane] = 1'b0;
    sar_ref_model::ingress_loose(lane, $realtime + 600.0);
  endtask

  task automatic pulse_tx(input int lane, input realtime width);
    tx_reset_at[lane] = $realtime;
    tx_in_reset[lane] = 1'b1;
    rst_tx_n[lane] = 1'b0;
    sar_ref_model::egress_recover(lane, $realtime + width + TX_RESET_BOUND_NS);
    #(width);
    rst_tx_n[lane] = 1'b1;
    tx_in_reset[lane] = 1'b0;
  endtask

  function automatic void core_reset_expectations(input realtime release_time);
    for (int lane = 0; lane < LANES; lane++) begin
      rx_overflow_expected[lane] = 0;
      sar_ref_model::egress_recover(lane, release_time + CORE_RESET_BOUND_NS);
      sar_ref_model::ingress_loose(lane, release_time + 800.0);
    end
  endfunction

  task automatic pulse_core(input realtime width);
    core_reset_expectations($realtime + width);
    rst_core_n = 1'b0;
    #(width);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_ctl(input realtime width);
    rst_ctl_n = 1'b0;
    registers_to_reset_values();
    #(width);
    rst_ctl_n = 1'b1;
  endtask

  task automatic pulse_all(input realtime width);
    core_reset_expectations($realtime + width);
    for (int lane = 0; lane < LANES; lane++) begin
      tx_reset_at[lane] = $realtime;
      sar_ref_model::ingress_loose(lane, $realtime + width + 800.0);
    end
    rst_core_n = 1'b0;
    rst_ctl_n = 1'b0;
    rst_rx_n = '0;
    rst_tx_n = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_in_reset[lane] = 1'b1;
      tx_in_reset[lane] = 1'b1;
    end
    registers_to_reset_values();
    #(width);
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    rst_rx_n = '1;
    rst_tx_n = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_in_reset[lane] = 1'b0;
      tx_in_reset[lane] = 1'b0;
    end
  endtask

  // traffic

  task automatic start_traffic();
    #(20.0);
    for (int lane = 0; lane < LANES; lane++) begin
      sar_ref_model::ingress_loose(lane, $realtime + 400.0);
      sar_ref_model::egress_recover(lane, $realtime + START_BOUND_NS);
      rx_stop[lane] = 1'b0;
      rx_enable[lane] = 1'b1;
    end
  endtask

  task automatic stop_traffic_and_drain();
    for (int lane = 0; lane < LANES; lane++) begin
      rx_stop[lane] = 1'b1;
    end
    #(200.0);
    for (int lane = 0; lane < LANES; lane++) begin
      rx_enable[lane] = 1'b0;
    end
    #(2500.0);
  endtask

  task automatic measure(input realtime settle, input realtime width);
    #(settle);
    sar_ref_model::clear_window_counts();
    window_start = $realtime;
    window_end = $realtime + width;
    latency_enable = 1'b1;
    snapshot_idle_edits();
    #(window_end - $realtime);
    latency_enable = 1'b0;
    #(300.0);
  endtask

  // every credit back and every delivered cell played
  function automatic void check_drained();
    for (int lane = 0; lane < LANES; lane++) begin
      if (sar_ref_model::ing_cells_checked[lane] == 0) begin
        fail($sformatf("lane %0d sent no cell that matched its received blocks", lane));
      end
      if (sar_ref_model::egr_matched[lane] == 0) begin
        fail($sformatf("lane %0d transmitted no block of the cells sent to it", lane));
      end
      if (fab_egr_credits[lane] != 16) begin
        fail($sformatf("lane %0d holds %0d of 16 egress credits after the run", lane, fab_egr_credits[lane]));
      end
      for (int i = 0; i < sar_ref_model::egr_queue[lane].size(); i++) begin
        if (!is_idle(sar_ref_model::egr_queue[lane][i]) && sar_ref_model::egr_strict[lane]) begin
          fail($sformatf("lane %0d left %0d blocks of sent cells unplayed", lane, sar_ref_model::egr_queue[lane].size()));
          break;
        end
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (fab_ing_held[port] != 0) begin
        fail($sformatf("fabric port %0d still holds %0d ingress cells", port, fab_ing_held[port]));
      end
    end
  endfunction

  function automatic real lane_rate(input longint blocks);
    return real'(blocks) * 66.0 / (window_end - window_start);
  endfunction

  function automatic void check_rates(input bit print_figures);
    real lowest;
    real ingress;
    real egress;
    real line;
    lowest = 1.0e9;
    for (int lane = 0; lane < LANES; lane++) begin
      ingress = lane_rate(sar_ref_model::ing_ok_window[lane]);
      egress = lane_rate(sar_ref_model::egr_ok_window[lane]);
      line = lane_rx25[lane] ? LINE_GBPS_25G : LINE_GBPS_50G;
      note($sformatf("lane %0d carried %0.4f Gb/s in and %0.4f Gb/s out, %0d error blocks out", lane, ingress, egress,
                     sar_ref_model::egr_bad_window[lane]));
      if (ingress < line * 0.999 || egress < line * 0.999) begin
        fail($sformatf("lane %0d carried %0.4f and %0.4f Gb/s against a line rate of %0.4f", lane, ingress, egress, line));
      end
      lowest = (ingress < lowest) ? ingress : lowest;
      lowest = (egress < lowest) ? egress : lowest;
    end
    if (print_figures) begin
      $display("FIGURE lane_gbps %0.4f", lowest);
      $display("FIGURE cell_latency_cycles %0d", latency_max);
      note($sformatf("latency counts from the core edge after the last capture less RX_PATH_CORE_CYCLES = %0d",
                     sar_ref_model::RX_PATH_CORE_CYCLES));
    end
  endfunction

  task automatic expect_lane_counter(input int lane, input logic [11:0] offset, input longint expected, input string name);
    expect_reg(lane_reg(lane, offset), 32'(expected), $sformatf("%s of lane %0d", name, lane));
  endtask

  task automatic read_lane_counter(input int lane, input logic [11:0] offset, output logic [31:0] data);
    reg_read(lane_reg(lane, offset), data);
  endtask

  // watched cells played once each
  function automatic void check_watched(input int lane, input string name);
    if (sar_ref_model::watch_block[lane].size() == 0) begin
      fail($sformatf("%s: no cell of lane %0d was watched", name, lane));
    end
    for (int i = 0; i < sar_ref_model::watch_block[lane].size(); i++) begin
      if (sar_ref_model::watch_seen[lane][i] != 1) begin
        fail($sformatf("%s: watched cell %0d of lane %0d reached pcs_tx %0d times", name, i, lane,
                       sar_ref_model::watch_seen[lane][i]));
      end
    end
    sar_ref_model::watch_block[lane].delete();
    sar_ref_model::watch_seen[lane].delete();
  endfunction

  task automatic wait_credits(input int lane, input realtime limit, input string name);
    realtime deadline;
    deadline = $realtime + limit;
    while (fab_egr_credits[lane] != 16 && $realtime < deadline) begin
      @(posedge clk_core);
    end
    if (fab_egr_credits[lane] != 16) begin
      fail($sformatf("%s: lane %0d holds %0d of 16 egress credits", name, lane, fab_egr_credits[lane]));
    end
  endtask

  task automatic wait_released();
    bit releasing;
    do begin
      @(posedge clk_core);
      releasing = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        releasing = releasing || fab_release[lane] != 0;
      end
    end while (releasing);
  endtask

  task automatic expect_lane_delta(input int lane, input logic [11:0] offset, input logic [31:0] start_value,
                                   input longint delta, input string name);
    expect_reg(lane_reg(lane, offset), start_value + 32'(delta), $sformatf("%s of lane %0d", name, lane));
  endtask

  longint idle_base_counter [LANES];
  longint idle_base_seen [LANES];
  bit idle_base_taken = 1'b0;

  // idle edits made before the transmit stream was in step are not seen at pcs_tx
  task automatic snapshot_idle_edits();
    logic [31:0] inserted;
    logic [31:0] deleted;
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane_counter(lane, IDLE_INSERTED, inserted);
      read_lane_counter(lane, IDLE_DELETED, deleted);
      idle_base_counter[lane] = longint'(inserted) - longint'(deleted);
      idle_base_seen[lane] = sar_ref_model::egr_inserted[lane] - sar_ref_model::egr_deleted[lane];
    end
    idle_base_taken = 1'b1;
  endtask

  // counters against what the bench saw, for lanes that ran clean
  task automatic check_counters(input bit [LANES-1:0] clean, input bit underruns, input bit idle_edits);
    logic [31:0] data;
    longint difference;
    for (int lane = 0; lane < LANES; lane++) begin
      expect_lane_counter(lane, ING_CELLS, fab_ing_cells[lane], "ING_CELLS");
      expect_lane_counter(lane, ING_DROPS, fab_ing_gaps[lane], "ING_DROPS");
      expect_lane_counter(lane, RX_OVERFLOW, rx_overflow_expected[lane], "RX_OVERFLOW");
      if (underruns) begin
        expect_lane_counter(lane, TX_UNDERRUNS, 0, "TX_UNDERRUNS");
      end
      if (clean[lane]) begin
        expect_lane_counter(lane, EGR_CELLS, fab_egr_real[lane] - fab_corrupt_sent[lane], "EGR_CELLS");
        expect_lane_counter(lane, EGR_LOST, fab_corrupt_sent[lane] + fab_egr_lost[lane], "EGR_LOST");
        expect_lane_counter(lane, EGR_DROPS, fab_egr_sent[lane] - fab_egr_real[lane] + fab_corrupt_sent[lane], "EGR_DROPS");
      end else begin
        logic [31:0] cells;
        read_lane_counter(lane, EGR_CELLS, cells);
        read_lane_counter(lane, EGR_DROPS, data);
        if (longint'(cells) + longint'(data) != fab_egr_sent[lane]) begin
          fail($sformatf("lane %0d stored %0d and dropped %0d egress cells of %0d sent", lane, cells, data, fab_egr_sent[lane]));
        end
      end
      if (idle_edits && idle_base_taken) begin
        read_lane_counter(lane, IDLE_INSERTED, data);
        difference = longint'(data) - sar_ref_model::egr_inserted[lane];
        read_lane_counter(lane, IDLE_DELETED, data);
        difference = difference - (longint'(data) - sar_ref_model::egr_deleted[lane]);
        difference = difference - (idle_base_counter[lane] - idle_base_seen[lane]);
        if (difference > 4 || difference < -4) begin
          fail($sformatf("lane %0d idle edit counters differ by %0d from the edits seen at pcs_tx", lane, difference));
        end
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      expect_reg(REG_HEC_ERRORS + 12'(4 * port), 32'(fab_hec_sent[port]), $sformatf("HEC_ERRORS of port %0d", port));
      expect_reg(REG_FLOW_ERRORS + 12'(4 * port), 32'(fab_flow_sent[port]), $sformatf("FLOW_ERRORS of port %0d", port));
      expect_reg(REG_SPACING_ERRORS + 12'(4 * port), 32'(fab_spacing_sent[port]), $sformatf("SPACING_ERRORS of port %0d", port));
    end
  endtask

  task automatic finish_bench();
    note($sformatf("core_release: %0d releases of rst_core_n compared across the lanes", core_releases_checked));
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", fail_count);
    end
    $finish;
  endtask

  // tests

  task automatic test_workload();
    // every lane in one phase, so the four lanes of a port end their cells in the same core cycle
    for (int lane = 1; lane < LANES; lane++) begin
      rx_phase[lane] = rx_phase[0];
    end
    release_all();
    for (int lane = 0; lane < LANES; lane++) begin
      program_lane(lane, 1'b0, 8'h20 + 8'(lane), 8'h60 + 8'(lane));
    end
    start_traffic();
    measure(1500.0, 5000.0 * PERIOD_50G);
    stop_traffic_and_drain();
    check_drained();
    check_rates(1'b1);
    check_counters('1, 1'b1, 1'b1);
  endtask

  task automatic test_rate25();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rx25[lane] = 1'b1;
    end
    release_all();
    for (int lane = 0; lane < LANES; lane++) begin
      program_lane(lane, 1'b1, 8'h20 + 8'(lane), 8'h60 + 8'(lane));
    end
    start_traffic();
    measure(1500.0, 2000.0 * PERIOD_25G);
    stop_traffic_and_drain();
    check_drained();
    check_rates(1'b0);
    check_counters('1, 1'b1, 1'b1);
  endtask

  task automatic test_mixed();
    bit [LANES-1:0] slow;
    slow = 8'b0110_1001;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rx25[lane] = slow[lane];
    end
    rx_data_min = 1;
    rx_data_max = 12;
    release_all();
    for (int lane = 0; lane < LANES; lane++) begin
      program_lane(lane, slow[lane], 8'h80 + 8'(7 - lane), 8'h90 + 8'(lane));
    end
    start_traffic();
    measure(1500.0, 1500.0 * PERIOD_25G);
    stop_traffic_and_drain();
    check_drained();
    check_rates(1'b0);
    check_counters('1, 1'b1, 1'b1);
  endtask

  task automatic test_ppm();
    logic [31:0] inserted [LANES];
    realtime inserted_at [LANES];
    longint ordered_starts [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      rx_ppm[lane] = (lane % 2 == 0) ? 100.0 : -100.0;
    end
    release_all();
    for (int lane = 4; lane < LANES; lane++) begin
      reg_write(lane_reg(lane, LANE_FILL), 32'h0010_120e);
    end

    // after rst_core_n the lanes are between packets and play error words at level 0, below FILL_LOW.
    // each word then leaves as five blocks, so the count grows by one every five transmit periods
    note("case fill_after_reset: no cell sent since rst_core_n, one idle block inserted in every word played");
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane_counter(lane, IDLE_INSERTED, inserted[lane]);
      inserted_at[lane] = $realtime;
    end
    #(1000.0);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] inserted_now;
      int words;
      read_lane_counter(lane, IDLE_INSERTED, inserted_now);
      words = int'(($realtime - inserted_at[lane]) / (5.0 * PERIOD_50G));
      note($sformatf("fill_after_reset: lane %0d inserted %0d idle blocks in about %0d words", lane,
                     inserted_now - inserted[lane], words));
      if (inserted_now - inserted[lane] < 32'(words / 2)) begin
        fail($sformatf("fill_after_reset: lane %0d inserted %0d idle blocks in about %0d words after rst_core_n", lane,
                       inserted_now - inserted[lane], words));
      end
    end
    start_traffic();
    measure(1500.0, 3000.0 * PERIOD_50G);
    stop_traffic_and_drain();
    check_drained();
    check_rates(1'b0);
    check_counters('1, 1'b1, 1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      note($sformatf("lane %0d idle blocks inserted %0d, deleted %0d", lane, sar_ref_model::egr_inserted[lane],
                     sar_ref_model::egr_deleted[lane]));
    end

    // each lane ends all its packets with one terminate type, every type in turn, with insertion forced
    note("case terminate_types: lane L ends its packets with terminate type L + S of eight in step S, FILL_LOW is 127");
    rx_term_by_lane = 1'b1;
    rx_gap_ordered = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane_reg(lane, LANE_FILL), 32'h0010_7f7f);
      read_lane_counter(lane, IDLE_INSERTED, inserted[lane]);
    end
    start_traffic();
    #(300.0);
    for (int lane = 0; lane < LANES; lane++) begin
      tx_gap_idle_check[lane] = 1'b1;
    end
    for (int step = 0; step < 8; step++) begin
      rx_term_shift = step;
      #(300.0);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] inserted_now;
      tx_gap_idle_check[lane] = 1'b0;
      read_lane_counter(lane, IDLE_INSERTED, inserted_now);
      if (inserted_now == inserted[lane]) begin
        fail($sformatf("terminate_types: lane %0d inserted no idle block", lane));
      end
    end

    // a 0x66 block carries an ordered set and then the start in lane 4, so the packet begins inside it
    note("case ordered_start: every packet begins with a 0x66 block, FILL_LOW and FILL_HIGH are 127");
    for (int lane = 0; lane < LANES; lane++) begin
      ordered_starts[lane] = tx_ordered_starts[lane];
      tx_gap_idle_check[lane] = 1'b1;
    end
    rx_ordered_start = 1'b1;
    #(1500.0);
    rx_ordered_start = 1'b0;
    #(300.0);
    for (int lane = 0; lane < LANES; lane++) begin
      tx_gap_idle_check[lane] = 1'b0;
      if (tx_ordered_starts[lane] == ordered_starts[lane]) begin
        fail($sformatf("ordered_start: no packet of lane %0d reached pcs_tx with a 0x66 start block", lane));
      end
    end
    note($sformatf("ordered_start: lane 0 sent %0d packets that begin with a 0x66 block", tx_ordered_starts[0] - ordered_starts[0]));
    rx_gap_ordered = 1'b0;
    stop_traffic_and_drain();
    rx_term_by_lane = 1'b0;
    check_drained();
  endtask

  task automatic switch_rate(input int lane, input bit tx25);
    realtime settled;
    lane_rx25[lane] = tx25;
    program_lane(lane, tx25, ing_flow[lane], egr_flow[lane]);
    settled = $realtime + SWITCH_SETTLE_NS;
    lane_tx_settled[lane] = settled;
    sar_ref_model::egress_recover(lane, settled + SWITCH_BOUND_CYCLES * core_period);
  endtask

  // transmit resets across a rate switch
  localparam int HANDOVER_OFFSETS = 72;
  localparam realtime HANDOVER_STEP_NS = 0.2;

  realtime valid_fell_at [LANES];
  realtime valid_rose_at [LANES];
  realtime switch_reset_at [LANES];
  int handover_resets [2];
  int handover_slow [2];
  realtime handover_worst [2];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_valid_watch
    always @(pcs_tx_valid[lane]) begin
      if (!rst_tx_n[lane] && !pcs_tx_valid[lane] && valid_fell_at[lane] < 0.0) begin
        valid_fell_at[lane] = $realtime;
      end else if (!rst_tx_n[lane] && pcs_tx_valid[lane]) begin
        valid_rose_at[lane] = $realtime;
      end
    end
  end

  // a reset taken in a handover acts on the new side's first rising edge. the longest wait is the old
  // side's last high phase, then the handover, which is 6.4 ns into 25G and 3.84 ns into 50G
  function automatic realtime handover_limit(input bit tx25);
    return tx25 ? 2.5 * PERIOD_25G : 3.0 * PERIOD_50G;
  endfunction

  task automatic pulse_tx_in_switch(input int lane, input bit tx25, input realtime offset);
    realtime latency;
    string name;
    switch_reset_at[lane] = $realtime;
    if (!pcs_tx_valid[lane]) begin
      fail($sformatf("tx_reset_switch: pcs_tx%0d_valid already low %0.1f ns after the TX25 write", lane, offset));
    end

    // the sink allows one period of the selected clock in reset, which a handover can exceed, so the
    // check is made here instead
    tx_reset_at[lane] = 0.0;
    tx_in_reset[lane] = 1'b1;
    valid_fell_at[lane] = pcs_tx_valid[lane] ? -1.0 : $realtime;
    valid_rose_at[lane] = -1.0;
    rst_tx_n[lane] = 1'b0;
    sar_ref_model::egress_recover(lane, $realtime + RESET_MIN_NS + TX_RESET_BOUND_NS);
    #(RESET_MIN_NS);

    // task locals do not survive the delay when several lanes run this at once, so the times are per lane
    name = $sformatf("tx_reset_switch: rst_tx%0d_n asserted %0.1f ns after the write of TX25 = %0d", lane, offset, tx25);
    handover_resets[tx25]++;
    latency = valid_fell_at[lane] - switch_reset_at[lane];
    if (valid_fell_at[lane] < 0.0) begin
      handover_slow[tx25]++;
      fail($sformatf("%s: pcs_tx%0d_valid high through the whole reset", name, lane));
    end else begin
      if (latency > PERIOD_25G + 0.01) begin
        handover_slow[tx25]++;
      end
      if (latency > handover_worst[tx25]) begin
        handover_worst[tx25] = latency;
      end
      if (latency > handover_limit(tx25) + 0.01) begin
        fail($sformatf("%s: pcs_tx%0d_valid fell %0.3f ns after it", name, lane, latency));
      end
    end
    if (valid_rose_at[lane] >= 0.0) begin
      fail($sformatf("%s: pcs_tx%0d_valid rose again %0.3f ns after it", name, lane, valid_rose_at[lane] - switch_reset_at[lane]));
    end
    rst_tx_n[lane] = 1'b1;
    tx_in_reset[lane] = 1'b0;
  endtask

  task automatic wait_sources();
    bit sending;
    do begin
      #(1.0);
      sending = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        sending = sending || rx_allowance[lane] != 0;
      end
    end while (sending);
  endtask

  task automatic pause_sources_in_cell();
    longint position;
    for (int lane = 0; lane < LANES; lane++) begin
      position = sar_ref_model::ing_next[lane] + 12;
      while (position < rx_sent[lane]) begin
        position += 16;
      end
      rx_allowance[lane] = sar_ref_model::ing_aligned[lane] ? int'(position - rx_sent[lane]) : 0;
    end
    wait_sources();
  endtask

  // every lane sends the given number of words while clk_core is held low, for at least the given time.
  // with a lead of 0 or more the sources resume that long before clk_core restarts, so that the next
  // word completes while the held words leave the receive fifo, else they resume 50 ns after it
  task automatic stop_core_clock(input string name, input int phase, input int words, input realtime hold,
                                 input realtime lead);
    logic [31:0] overflows [LANES];
    logic [31:0] underruns [LANES];
    longint errors [LANES];
    int overflow;
    realtime stopped_at;
    overflow = (words > RX_FIFO_WORDS) ? words - RX_FIFO_WORDS : 0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane_counter(lane, RX_OVERFLOW, overflows[lane]);
      read_lane_counter(lane, TX_UNDERRUNS, underruns[lane]);
    end

    // pause the receive sources only just before the stop, so that every lane still has cells to play
    // when its transmit fifo runs dry. each source stops three words into a cell, so that the port reads
    // the lane in every one of its slots while the words held over the stop arrive
    pause_sources_in_cell();
    #(20.0);

    // the words lost to overflow break one cell of each lane
    for (int lane = 0; lane < LANES; lane++) begin
      if (overflow > 0) begin
        sar_ref_model::ingress_loose(lane, $realtime + 1500.0);
      end
      sar_ref_model::egr_stall_until[lane] = $realtime + hold + 200.0;
    end

    // a stop in each cycle of the four-slot rotation puts the first held word in every lane's slot once
    do begin
      @(negedge clk_core);
    end while (core_cycle % 4 != phase);
    core_stopped = 1'b1;
    stopped_at = $realtime;
    for (int lane = 0; lane < LANES; lane++) begin
      errors[lane] = tx_error_blocks[lane];
      rx_allowance[lane] = 4 * words;
      if (sar_ref_model::egr_queue[lane].size() == 0) begin
        fail($sformatf("%s: lane %0d had no cell left to play when clk_core stopped", name, lane));
      end
    end
    wait_sources();
    if (lead >= 0.0) begin
      #(stopped_at + hold - lead - $realtime);
      for (int lane = 0; lane < LANES; lane++) begin
        rx_allowance[lane] = -1;
      end
      #(lead);
    end else if (stopped_at + hold > $realtime + 40.0) begin
      #(stopped_at + hold - $realtime);
    end else begin
      #(40.0);
    end
    core_stopped = 1'b0;

    // every error block until the refilled transmit fifo is read again is an underrun
    #(30.0);
    for (int lane = 0; lane < LANES; lane++) begin
      errors[lane] = tx_error_blocks[lane] - errors[lane];
    end
    #(20.0);
    for (int lane = 0; lane < LANES; lane++) begin
      rx_allowance[lane] = -1;
    end
    #(300.0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (errors[lane] == 0) begin
        fail($sformatf("%s: lane %0d sent no error block although clk_core stopped for %0.1f ns", name, lane,
                       $realtime - stopped_at));
      end
      rx_overflow_expected[lane] += overflow;
      expect_lane_delta(lane, RX_OVERFLOW, overflows[lane], overflow, $sformatf("%s: RX_OVERFLOW", name));
      expect_lane_delta(lane, TX_UNDERRUNS, underruns[lane], errors[lane], $sformatf("%s: TX_UNDERRUNS", name));
    end
  endtask

  // beats from the eighth clk_core edge after the restart carry the last ING_FLOW written
  task automatic flows_after_restart(output longint cells [LANES]);
    wait (!core_stopped);
    repeat (8) @(posedge clk_core);
    for (int lane = 0; lane < LANES; lane++) begin
      ing_flow_loose_until[lane] = $realtime;
      cells[lane] = fab_ing_cells[lane];
    end
  endtask

  task automatic expect_cells_after(input string name, input int lane, input longint cells, input realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (fab_ing_cells[lane] == cells && $realtime < deadline) begin
      @(posedge clk_core);
    end
    if (fab_ing_cells[lane] == cells) begin
      fail($sformatf("%s: lane %0d sent no cell after the restart", name, lane));
    end
  endtask

  // sources paused three words into a cell, transmit errors allowed over the stop
  task automatic pause_for_stop(input realtime hold);
    pause_sources_in_cell();
    for (int lane = 0; lane < LANES; lane++) begin
      sar_ref_model::egr_stall_until[lane] = $realtime + hold + 250.0;
    end
    #(40.0);
  endtask

  task automatic restart_core(input string name, input realtime restart_at, input bit [LANES-1:0] written);
    longint cells [LANES];
    if ($realtime > restart_at) begin
      fail($sformatf("%s: the writes took %0.1f ns longer than the stop", name, $realtime - restart_at));
    end else begin
      #(restart_at - $realtime);
    end
    core_stopped = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_allowance[lane] = -1;
    end
    flows_after_restart(cells);
    for (int lane = 0; lane < LANES; lane++) begin
      if (written[lane]) begin
        expect_cells_after(name, lane, cells[lane], 100.0);
      end
    end
  endtask

  // every lane's LANE_CTRL written twice with a new ING_FLOW while clk_core is stopped
  task automatic flows_in_stop(input string name, input realtime hold);
    realtime stopped_at;
    pause_for_stop(hold);
    @(negedge clk_core);
    core_stopped = 1'b1;
    stopped_at = $realtime;

    // the held words complete a cell in the first cycles after the restart
    for (int lane = 0; lane < LANES; lane++) begin
      rx_allowance[lane] = 4 * HELD_WORDS;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      program_lane(lane, lane_tx25[lane], 8'h40 + 8'(2 * lane), egr_flow[lane]);
      program_lane(lane, lane_tx25[lane], 8'h41 + 8'(2 * lane), egr_flow[lane]);
    end
    restart_core(name, stopped_at + hold, '1);
  endtask

  // Three writes of one LANE_CTRL go back to back. clk_core stops after it has copied the first and
  // before clk_ctl can have seen that copy acknowledged, so the other two find the copy request still open.
  task automatic stop_in_write_run(input string name, input int lane, input logic [7:0] flows [3], input realtime hold);
    logic [31:0] values [$];
    realtime data_end;
    realtime stopped_at;
    int errors;
    pause_for_stop(hold);
    foreach (flows[k]) begin
      values.push_back({8'h00, egr_flow[lane], flows[k], 7'h00, lane_tx25[lane]});
    end

    // the first data phase ends on the second rising clk_ctl edge, and the copy is taken on the third
    // clk_core edge after it
    fork
      u_ahb.write_run(lane_reg(lane, LANE_CTRL), values, errors);
      begin
        @(negedge clk_ctl);
        repeat (2) @(posedge clk_ctl);
        data_end = $realtime;
        repeat (3) @(posedge clk_core);
        @(negedge clk_core);
        core_stopped = 1'b1;
        stopped_at = $realtime;
        for (int l = 0; l < LANES; l++) begin
          rx_allowance[l] = 4 * HELD_WORDS;
        end
      end
    join
    if (errors != 0) begin
      fail($sformatf("%s: %0d of the LANE_CTRL writes got ERROR or wait states", name, errors));
    end
    if (stopped_at > data_end + PERIOD_CTL) begin
      fail($sformatf("%s: clk_core stopped %0.3f ns after the first data phase, after the second", name, stopped_at - data_end));
    end
    foreach (flows[k]) begin
      flow_written(lane, flows[k], data_end + PERIOD_CTL * real'(k));
    end
    restart_core(name, stopped_at + hold, 8'(1) << lane);
  endtask

  task automatic test_rate_switch();
    realtime settled;
    release_all();
    start_traffic();
    #(1500.0);
    for (int lane = 0; lane < LANES; lane++) begin
      switch_rate(lane, 1'b1);
      #(250.0);
    end
    #(300.0);

    // transmit reset on a lane running from clk_tx25
    note("case tx_reset_25g: rst_tx3_n pulsed while lane 3 runs at 25G");
    pulse_tx(3, RESET_MIN_NS);
    #(300.0);
    for (int lane = 0; lane < LANES; lane++) begin
      switch_rate(lane, 1'b0);
      #(250.0);
    end
    #(400.0);

    // clk_core stopped with the receive and transmit fifos running
    note($sformatf("case core_stop: clk_core stopped four times while every lane sends %0d words", HELD_WORDS));
    for (int stop = 0; stop < 4; stop++) begin
      stop_core_clock("core_stop", stop, HELD_WORDS, 0.0, -1.0);
    end

    // four held words and the next one are all ready as clk_core restarts
    note($sformatf("case core_restart: clk_core stopped for 100 to 300 ns four times while every lane sends %0d words, the sources resuming 4 to 7 ns before it restarts",
                   HELD_WORDS));
    for (int stop = 0; stop < 4; stop++) begin
      stop_core_clock("core_restart", stop, HELD_WORDS, 100.0 + real'($urandom_range(200)), 4.0 + 0.5 * real'($urandom_range(6)));
    end

    // every word discarded in the stop counted, and the held words that follow in order
    note("case core_overflow: clk_core stopped three times while every lane sends one, two and three words more than its receive fifo holds");
    for (int extra = 1; extra <= 3; extra++) begin
      stop_core_clock("core_overflow", extra - 1, RX_FIFO_WORDS + extra, 0.0, -1.0);
    end

    // copies after an even number of writes made while clk_core is stopped
    note("case flow_stop: clk_core stopped for 150 to 300 ns while LANE_CTRL of every lane is written twice with a new ING_FLOW");
    flows_in_stop("flow_stop", 150.0 + real'($urandom_range(150)));
    note("case flow_stop_pending: LANE_CTRL of lane 5 written three times back to back with clk_core stopped for 100 ns from the copy of the first write");
    stop_in_write_run("flow_stop_pending", 5, '{8'h50, 8'h51, 8'h52}, 100.0);
    #(400.0);

    // rst_txL_n at 40 ns from each offset after a TX25 write, which reaches the lane within 8 core cycles
    note($sformatf("case tx_reset_switch: rst_txL_n held %0.0f ns from 0 to %0.1f ns after each TX25 write, both ways on every lane",
                   RESET_MIN_NS, HANDOVER_STEP_NS * real'(HANDOVER_OFFSETS - 1)));
    for (int round = 0; round < HANDOVER_OFFSETS / LANES; round++) begin
      for (int direction = 0; direction < 2; direction++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          switch_rate(lane, direction == 0);
          @(posedge clk_ctl);
          fork
            automatic int pulsed = lane;
            automatic bit tx25 = direction == 0;
            automatic realtime offset = HANDOVER_STEP_NS * real'(round * LANES + lane);
            begin
              #(offset);
              pulse_tx_in_switch(pulsed, tx25, offset);
            end
          join_none
        end
        #(100.0 + TX_RESET_BOUND_NS);
        for (int lane = 0; lane < LANES; lane++) begin
          if (!pcs_tx_valid[lane] || !sar_ref_model::egr_strict[lane]) begin
            fail($sformatf("tx_reset_switch: lane %0d not sending in step at %s %0d ns after its reset", lane,
                           direction == 0 ? "25G" : "50G", int'(TX_RESET_BOUND_NS)));
          end
        end
      end
    end
    for (int tx25 = 0; tx25 < 2; tx25++) begin
      note($sformatf("tx_reset_switch into %s: %0d resets, %0d of them in a handover, pcs_tx valid low at most %0.3f ns after rst_txL_n",
                     tx25 != 0 ? "25G" : "50G", handover_resets[tx25], handover_slow[tx25], handover_worst[tx25]));
    end

    // only a switch into 25G shows its handover at the ports, as a reset that waits more than one
    // clk_tx25 period for an edge
    if (handover_slow[1] == 0) begin
      fail("tx_reset_switch: no reset fell in a handover into 25G");
    end
    #(200.0);

    // back-to-back writes settle on the last value
    sar_ref_model::egress_recover(2, $realtime + 1.0e6);
    reg_write(lane_reg(2, LANE_CTRL), lane_ctrl_value(2) | 32'h1);
    reg_write(lane_reg(2, LANE_CTRL), lane_ctrl_value(2));
    reg_write(lane_reg(2, LANE_CTRL), lane_ctrl_value(2) | 32'h1);
    switch_rate(2, 1'b1);
    #(600.0);
    sar_ref_model::egress_recover(5, $realtime + 1.0e6);
    reg_write(lane_reg(5, LANE_CTRL), lane_ctrl_value(5) | 32'h1);
    switch_rate(5, 1'b0);
    #(600.0);
    stop_traffic_and_drain();
    check_drained();
    check_counters('1, 1'b0, 1'b0);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int resp;
    realtime asserted;
    int flow_lanes [2] = '{2, 5};
    int data_min;
    int data_max;
    longint words_ordered [LANES];
    logic [31:0] flow_before [2];
    logic [31:0] drops_before [2];
    longint lost_blocks;
    release_all();
    start_traffic();
    #(1200.0);

    // receive resets, one lane at a time
    for (int lane = 0; lane < LANES; lane++) begin
      #(real'($urandom_range(40)));
      pulse_rx(lane, RESET_NS);
      #(150.0);
    end
    #(600.0);

    // a word still in the receive fifo when rst_rxL_n falls is lost with the fifo. long packets make
    // nearly every word hold data blocks, which the order check needs to place it
    note("case rx_reset_words: packets of 150 to 200 data blocks while every rst_rxL_n is pulsed six times");
    data_min = rx_data_min;
    data_max = rx_data_max;
    rx_data_min = 150;
    rx_data_max = 200;
    #(400.0);
    for (int lane = 0; lane < LANES; lane++) begin
      words_ordered[lane] = sar_ref_model::ing_words_ordered[lane];
    end
    for (int round = 0; round < 6; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        fork
          automatic int pulsed = lane;
          begin
            #(0.9 * real'(pulsed) + 0.25 * real'($urandom_range(20)));
            pulse_rx(pulsed, RESET_MIN_NS);
          end
        join_none
      end
      #(300.0 + real'($urandom_range(20)));
    end
    #(300.0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (sar_ref_model::ing_words_ordered[lane] - words_ordered[lane] < 100) begin
        fail($sformatf("rx_reset_words: only %0d words of lane %0d were placed in the received stream",
                       sar_ref_model::ing_words_ordered[lane] - words_ordered[lane], lane));
      end
    end
    rx_data_min = data_min;
    rx_data_max = data_max;
    #(600.0);

    // transmit resets
    for (int lane = 0; lane < LANES; lane++) begin
      #(real'($urandom_range(40)));
      pulse_tx(lane, RESET_NS);
      #(150.0);
    end
    #(600.0);

    // control reset, then an access in its first cycle
    reg_write(lane_reg(7, LANE_FILL), 32'h0010_1809);
    fab_bad_hec[0] = 3;
    #(500.0);
    expect_reg(REG_HEC_ERRORS, 32'd3, "HEC_ERRORS of port 0 before rst_core_n");
    @(negedge clk_ctl);
    rst_ctl_n = 1'b0;
    registers_to_reset_values();
    #(RESET_NS);
    @(negedge clk_ctl);
    rst_ctl_n = 1'b1;
    u_ahb.transfer_now(1'b1, lane_reg(6, LANE_FILL), 32'h0010_1a08, data, resp);
    reg_read(lane_reg(6, LANE_FILL), data);
    if (resp == 0 && data != 32'h0010_1a08) begin
      fail($sformatf("write in the first cycle after rst_ctl_n got OKAY but LANE_FILL of lane 6 reads %08h", data));
    end else if (resp == 1 && data != LANE_FILL_RESET) begin
      fail($sformatf("write in the first cycle after rst_ctl_n got ERROR but LANE_FILL of lane 6 reads %08h", data));
    end
    note($sformatf("write in the first cycle after rst_ctl_n ended with response %0d", resp));
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_ING_CREDITS, ING_CREDITS_RESET, "ING_CREDITS after rst_ctl_n");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_reg(lane_reg(lane, LANE_CTRL), {8'h00, 8'(lane), 8'(lane), 8'h00}, $sformatf("LANE_CTRL of lane %0d after rst_ctl_n", lane));
      if (lane != 6) begin
        expect_reg(lane_reg(lane, LANE_FILL), LANE_FILL_RESET, $sformatf("LANE_FILL of lane %0d after rst_ctl_n", lane));
      end
    end
    reg_write(lane_reg(6, LANE_FILL), LANE_FILL_RESET);
    #(400.0);

    // address phases taken while the control side is in reset, on the ready of a second slave
    note($sformatf("case ctl_reset_taken: a LANE_FILL write, an ID read, a HEC_ERRORS read and an unlisted read, each behind %0d wait states of a second slave in which rst_ctl_n falls",
                   BEHIND_WAITS));
    transfer_in_ctl_reset(1'b1, lane_reg(1, LANE_FILL), 32'h0003_270e, 0, "ctl_reset_taken: LANE_FILL write", data);
    expect_reg(lane_reg(1, LANE_FILL), 32'h0003_270e, "ctl_reset_taken: LANE_FILL of lane 1 written in rst_ctl_n");
    transfer_in_ctl_reset(1'b0, REG_ID, '0, 0, "ctl_reset_taken: ID read", data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ctl_reset_taken: ID read in rst_ctl_n gave %08h", data));
    end
    transfer_in_ctl_reset(1'b0, REG_HEC_ERRORS, '0, 0, "ctl_reset_taken: HEC_ERRORS read", data);
    if (data !== 32'd3) begin
      fail($sformatf("ctl_reset_taken: HEC_ERRORS read in rst_ctl_n gave %08h, expected 3", data));
    end
    transfer_in_ctl_reset(1'b0, 12'h00c, '0, 1, "ctl_reset_taken: unlisted read", data);
    #(400.0);

    // cells of a flow that rst_ctl_n alone has made unknown
    note("case flow_after_ctl_reset: lanes 2 and 5 get 8 cells each with the flow written before rst_ctl_n");
    fab_hold[2] = 1'b1;
    fab_hold[5] = 1'b1;
    program_lane(2, 1'b0, 8'h22, 8'h62);
    program_lane(5, 1'b0, 8'h25, 8'h65);
    #(20.0);
    fab_hold[2] = 1'b0;
    fab_hold[5] = 1'b0;
    #(800.0);
    foreach (flow_lanes[i]) begin
      fab_flow_pin[flow_lanes[i]] = egr_flow[flow_lanes[i]];
      fab_flow_pinned[flow_lanes[i]] = 1'b1;
      fab_hold[flow_lanes[i]] = 1'b1;
      sar_ref_model::egress_recover(flow_lanes[i], $realtime + 1.0e6);
    end
    pulse_ctl(RESET_NS);
    #(100.0);
    reg_read(REG_FLOW_ERRORS, flow_before[0]);
    reg_read(REG_FLOW_ERRORS + 12'h4, flow_before[1]);
    foreach (flow_lanes[i]) begin
      read_lane_counter(flow_lanes[i], EGR_DROPS, drops_before[i]);
      fab_release[flow_lanes[i]] = 8;
    end
    wait (fab_release[2] == 0 && fab_release[5] == 0);
    #(300.0);
    expect_reg(REG_FLOW_ERRORS, flow_before[0] + 32'd8, "flow_after_ctl_reset: FLOW_ERRORS of port 0");
    expect_reg(REG_FLOW_ERRORS + 12'h4, flow_before[1] + 32'd8, "flow_after_ctl_reset: FLOW_ERRORS of port 1");
    foreach (flow_lanes[i]) begin
      expect_lane_delta(flow_lanes[i], EGR_DROPS, drops_before[i], 8, "flow_after_ctl_reset: EGR_DROPS");
      wait_credits(flow_lanes[i], 100.0, "flow_after_ctl_reset");
    end
    program_lane(2, 1'b0, 8'h22, 8'h62);
    program_lane(5, 1'b0, 8'h25, 8'h65);
    #(50.0);
    foreach (flow_lanes[i]) begin
      fab_flow_pinned[flow_lanes[i]] = 1'b0;
      fab_hold[flow_lanes[i]] = 1'b0;
      sar_ref_model::egress_recover(flow_lanes[i], $realtime + 2000.0);
    end
    #(1500.0);

    // core reset, with credit pulses and egress beats while it is asserted that must be ignored
    note("case beats_in_reset: credit pulses and egress beats while rst_core_n is asserted");
    fab_pulse_in_reset = 1'b1;
    fab_credit_hold_after_reset = 300.0;
    note("case stale_descriptor: cells 5 and 37 of lane 4 lost after rst_core_n in traffic");
    fab_lose_seq[4].push_back(5);
    fab_lose_seq[4].push_back(37);
    lost_blocks = sar_ref_model::egr_lost_errors[4];
    @(negedge clk_ctl);
    core_reset_expectations($realtime + RESET_NS);
    rst_core_n = 1'b0;
    asserted = $realtime;
    #(12.0);
    expect_reg(REG_STATUS, 32'h1, "STATUS while rst_core_n is asserted");
    if ($realtime < asserted + RESET_NS) begin
      #(asserted + RESET_NS - $realtime);
    end
    @(negedge clk_ctl);
    rst_core_n = 1'b1;
    u_ahb.transfer_now(1'b0, REG_HEC_ERRORS, '0, data, resp);
    if (resp != 0 || data != 32'd0) begin
      fail($sformatf("HEC_ERRORS read in the first cycle after rst_core_n gave %08h with response %0d", data, resp));
    end
    fab_pulse_in_reset = 1'b0;
    sar_ref_model::egress_recover(4, $realtime + 700.0);
    #(1000.0);
    fab_credit_hold_after_reset = 0.0;
    expect_reg(REG_STATUS, 32'h0, "STATUS after rst_core_n");
    #(2000.0);
    stop_traffic_and_drain();
    check_drained();
    check_counters('1, 1'b0, 1'b0);
    if (fab_lose_seq[4].size() != 0 || fab_egr_lost[4] != 2) begin
      fail($sformatf("stale_descriptor: the fabric lost %0d of cells 5 and 37 of lane 4", fab_egr_lost[4]));
    end
    if (sar_ref_model::egr_lost_errors[4] - lost_blocks != 32) begin
      fail($sformatf("stale_descriptor: lane 4 played %0d error blocks in place of cells 5 and 37, expected 32",
                     sar_ref_model::egr_lost_errors[4] - lost_blocks));
    end
  endtask

  task automatic test_reset_min();
    logic [31:0] data;
    logic [7:0] flow;
    int resp;
    release_all(1'b1);
    start_traffic();
    #(1200.0);

    // each reset alone from a random point
    #(real'($urandom_range(50)));
    pulse_rx($urandom_range(7), RESET_MIN_NS);
    #(600.0 + real'($urandom_range(50)));
    pulse_tx($urandom_range(7), RESET_MIN_NS);
    #(600.0 + real'($urandom_range(50)));
    pulse_ctl(RESET_MIN_NS);
    expect_reg(lane_reg(3, LANE_CTRL), 32'h0003_0300, "LANE_CTRL of lane 3 after a short rst_ctl_n");
    #(600.0 + real'($urandom_range(50)));
    pulse_core(RESET_MIN_NS);
    #(2200.0 + real'($urandom_range(50)));

    // every reset together
    pulse_all(RESET_MIN_NS);
    #(2200.0);

    // rst_core_n at each core cycle after a register write crosses
    for (int k = 0; k <= 8; k++) begin
      flow = (k % 2 == 0) ? 8'h31 : 8'h41;
      program_lane(1, 1'b0, flow, 8'h01);
      @(posedge clk_core);
      repeat (k) @(posedge clk_core);
      pulse_core(RESET_MIN_NS);
      #(150.0);
    end
    #(1500.0);

    // rst_ctl_n at each core cycle after a register write crosses
    for (int k = 0; k <= 8; k++) begin
      program_lane(1, 1'b0, 8'h51, 8'h01);
      @(posedge clk_core);
      repeat (k) @(posedge clk_core);
      pulse_ctl(RESET_MIN_NS);
      #(100.0);
    end
    expect_reg(lane_reg(1, LANE_CTRL), 32'h0001_0100, "LANE_CTRL of lane 1 after rst_ctl_n across its write");

    // rst_core_n at each control cycle of a counter read
    for (int k = 0; k < 16; k++) begin
      fork
        u_ahb.transfer(1'b0, lane_reg(0, EGR_CELLS), 3'd2, '0, data, resp);
        begin
          @(negedge clk_ctl);
          repeat (k + 1) @(posedge clk_ctl);
          pulse_core(RESET_MIN_NS);
        end
      join
      if (resp != 0) begin
        fail($sformatf("counter read with rst_core_n at control cycle %0d ended with response %0d", k, resp));
      end
      #(60.0);
      reg_read(lane_reg(0, EGR_CELLS), data);
    end

    // rst_ctl_n at each control cycle of a counter read
    for (int k = 0; k < 16; k++) begin
      fork
        u_ahb.transfer(1'b0, lane_reg(0, ING_CELLS), 3'd2, '0, data, resp);
        begin
          @(negedge clk_ctl);
          repeat (k + 1) @(posedge clk_ctl);
          pulse_ctl(RESET_MIN_NS);
        end
      join
      #(20.0);
      reg_read(lane_reg(0, ING_CELLS), data);
    end

    // receive and transmit resets at each line cycle of a word
    for (int k = 0; k < 8; k++) begin
      @(posedge clk_rx[6]);
      repeat (k) @(posedge clk_rx[6]);
      pulse_rx(6, RESET_MIN_NS);
      #(250.0);
      @(posedge clk_tx50);
      repeat (k) @(posedge clk_tx50);
      pulse_tx(2, RESET_MIN_NS);
      #(250.0);
    end
    #(2500.0);
    stop_traffic_and_drain();
    check_drained();
  endtask

  task automatic test_fabric_faults();
    logic [31:0] hec_before;
    logic [31:0] drops_before;
    logic [31:0] lost_before;
    release_all();
    for (int lane = 0; lane < LANES; lane++) begin
      program_lane(lane, 1'b0, 8'h20 + 8'(lane), 8'h60 + 8'(lane));
    end
    start_traffic();
    #(1500.0);
    fab_bad_hec[1] = 5;
    fab_duplicate[5] = 20;
    fab_unknown_flow[6] = 6;
    fab_back_to_back[7] = 1;
    for (int i = 0; i < 3; i++) begin
      fab_corrupt[2] = 1;
      #(400.0);
    end

    // loss bursts on lane 0, the last one stretched by a sequence jump
    fab_lose[0] = 31;
    wait (fab_lose[0] == 0);
    #(1600.0);
    fab_lose[0] = 32;
    wait (fab_lose[0] == 0);
    #(1200.0);
    fab_lose[0] = 40;
    wait (fab_lose[0] == 0);
    #(1200.0);
    fab_seq_skip[0] = 960;
    fab_lose[0] = 40;
    wait (fab_lose[0] == 0);
    #(1200.0);

    // window move with cells held
    note("case window_held: lane 0 jumps 100 sequence numbers while it holds three watched cells");
    fab_watch[0] = 3;
    wait (fab_watch[0] == 0);
    fab_seq_jump[0] = 100;
    #(1500.0);
    check_watched(0, "window_held");

    // bad HEC on beat 3, then a good cell at minimum spacing
    note("case hec_beat3: lane 5 cell with a bad HEC on beat 3, then a good cell two cycles after its last beat");
    wait (fab_duplicate[5] == 0);
    #(300.0);
    reg_read(REG_HEC_ERRORS + 12'h4, hec_before);
    read_lane_counter(5, EGR_DROPS, drops_before);
    read_lane_counter(5, EGR_LOST, lost_before);
    fab_urgent[5] = 1'b1;
    fab_hold[5] = 1'b1;
    while (g_port[1].u_fabric.egr_cells[1].size() < 2) begin
      @(posedge clk_core);
    end
    fab_corrupt_beat = 3;
    fab_corrupt[5] = 1;
    fab_watch[5] = 1;
    fab_hold[5] = 1'b0;
    wait (fab_watch[5] == 0);
    #(400.0);
    fab_urgent[5] = 1'b0;
    fab_corrupt_beat = -1;
    expect_reg(REG_HEC_ERRORS + 12'h4, hec_before + 32'd1, "hec_beat3: HEC_ERRORS of port 1");
    expect_lane_delta(5, EGR_DROPS, drops_before, 1, "hec_beat3: EGR_DROPS");
    expect_lane_delta(5, EGR_LOST, lost_before, 1, "hec_beat3: EGR_LOST");
    check_watched(5, "hec_beat3");

    // duplicated descriptor read
    note("case descriptor_read: lane 4 runs dry, then gets two cells 8, 9 and 10 cycles apart");
    fab_urgent[4] = 1'b1;
    fab_hold[4] = 1'b1;
    wait_credits(4, 1000.0, "descriptor_read before the cells");
    #(100.0);
    for (int gap = 0; gap < 3; gap++) begin
      fab_start_gap[4] = gap;
      fab_watch[4] = 2;
      fab_release[4] = 2;
      wait (fab_release[4] == 0);
      wait_credits(4, 500.0, "descriptor_read");
      #(150.0);
    end
    check_watched(4, "descriptor_read");
    fab_start_gap[4] = 0;
    fab_urgent[4] = 1'b0;
    fab_hold[4] = 1'b0;

    // duplicate decided as playout starts the cell
    note("case offset_race: lane 7 runs dry, then gets a cell and a copy whose last beat follows 8 to 27 cycles later");
    fab_urgent[7] = 1'b1;
    fab_hold[7] = 1'b1;
    wait_credits(7, 1000.0, "offset_race before the cells");
    read_lane_counter(7, EGR_DROPS, drops_before);
    for (int delay = 0; delay < 20; delay++) begin
      fab_start_gap[7] = delay;
      fab_repeat[7] = 1;
      fab_watch[7] = 1;
      fab_release[7] = 2;
      wait (fab_release[7] == 0);
      wait_credits(7, 500.0, $sformatf("offset_race with the copy %0d cycles late", delay));
      #(60.0);
    end
    #(100.0);
    expect_lane_delta(7, EGR_DROPS, drops_before, 20, "offset_race: EGR_DROPS");
    check_watched(7, "offset_race");
    fab_start_gap[7] = 0;
    fab_urgent[7] = 1'b0;
    fab_hold[7] = 1'b0;

    // one cell duplicated 20 times
    note("case repeat_20: one cell of lane 2 followed by 20 copies at the minimum spacing");
    read_lane_counter(2, EGR_DROPS, drops_before);
    fab_urgent[2] = 1'b1;
    fab_watch[2] = 1;
    fab_repeat[2] = 20;
    wait (fab_repeat[2] == 0);
    #(600.0);
    fab_urgent[2] = 1'b0;
    expect_lane_delta(2, EGR_DROPS, drops_before, 20, "repeat_20: EGR_DROPS");
    check_watched(2, "repeat_20");
    #(2000.0);

    stop_traffic_and_drain();
    #(2000.0);
    check_drained();
    check_counters(8'b1111_1110, 1'b1, 1'b0);
    expect_lane_counter(0, EGR_LOST, 31, "EGR_LOST after the loss bursts");
  endtask

  // Over the stop each lane receives the last word of a cell, the next cell and one word more, so the
  // eight lanes complete both cells eight cycles apart after the restart. Lane 2 wrote the last
  // descriptor before the stop, so the round-robin grant takes its pending write last, in the cycle in
  // which its next cell completes.
  task automatic stop_with_cells_waiting(input realtime hold);
    realtime stopped_at;
    for (int port = 0; port < PORTS; port++) begin
      fab_ing_credit_hold[port] = 1'b1;
    end
    #(100.0);

    // sources paused 12 blocks into a cell, lane 2 a cell later
    pause_sources_in_cell();
    rx_allowance[2] = 16;
    wait_sources();
    #(40.0);

    for (int lane = 0; lane < LANES; lane++) begin
      sar_ref_model::egr_stall_until[lane] = $realtime + hold + 400.0;
    end
    @(negedge clk_core);
    core_stopped = 1'b1;
    stopped_at = $realtime;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_allowance[lane] = 24;
    end
    wait_sources();
    #(stopped_at + hold - $realtime);
    core_stopped = 1'b0;

    #(100.0);
    for (int port = 0; port < PORTS; port++) begin
      fab_ing_credit_hold[port] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      rx_allowance[lane] = -1;
    end
  endtask

  task automatic test_credits();
    realtime released;
    real cycles;
    longint lost_blocks [LANES];
    release_all();
    start_traffic();
    #(1000.0);

    // rst_core_n alone at a random point
    #(real'($urandom_range(200)));
    pulse_core(RESET_MIN_NS);
    #(1500.0);

    // few ingress credits, returned late
    reg_write(REG_ING_CREDITS, 32'h0000_0403);
    ing_credits_reg = 32'h0000_0403;
    fab_ing_credit_delay_max = 40;
    #(30.0);
    pulse_core(RESET_MIN_NS);
    #(1500.0);
    for (int lane = 0; lane < LANES; lane++) begin
      sar_ref_model::egress_recover(lane, $realtime + CORE_RESET_BOUND_NS);
    end
    reg_write(REG_ING_CREDITS, ING_CREDITS_RESET);
    ing_credits_reg = ING_CREDITS_RESET;
    fab_ing_credit_delay_max = 4;
    #(30.0);
    pulse_core(RESET_MIN_NS);
    #(1500.0);

    // fabric sending in the first cycle allowed after rst_core_n
    note("case first_send: the fabric keeps its queued cells over rst_core_n and sends them 16 cycles after release");
    for (int lane = 0; lane < LANES; lane++) begin
      fab_hold[lane] = 1'b1;
    end
    #(60.0);
    fab_keep_queue = 1'b1;
    core_reset_expectations($realtime + RESET_MIN_NS);
    rst_core_n = 1'b0;
    #(RESET_MIN_NS / 2.0);
    for (int lane = 0; lane < LANES; lane++) begin
      fab_hold[lane] = 1'b0;
    end
    #(RESET_MIN_NS / 2.0);
    rst_core_n = 1'b1;
    released = $realtime;
    #(40.0);
    fab_keep_queue = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      cycles = (fab_first_beat_at[port] - released) / core_period;
      note($sformatf("first_send: port %0d took its first beat %0.2f cycles after rst_core_n rose", port, cycles));
      if (fab_first_beat_at[port] < released || cycles > 17.01) begin
        fail($sformatf("first_send: port %0d sent no beat in the first cycle allowed after rst_core_n", port));
      end
    end
    #(1500.0);

    // window move below PLAY_START after rst_core_n
    note("case window_after_reset: after rst_core_n every lane holds one cell, then gets cells 40 and 41 beyond it");
    for (int lane = 0; lane < LANES; lane++) begin
      fab_hold[lane] = 1'b1;
    end
    pulse_core(RESET_MIN_NS);
    #(300.0);
    for (int lane = 0; lane < LANES; lane++) begin
      fab_watch[lane] = 1;
      fab_release[lane] = 1;
    end
    wait_released();
    #(100.0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (fab_egr_credits[lane] != 15) begin
        fail($sformatf("window_after_reset: lane %0d holds %0d egress credits with one cell held", lane, fab_egr_credits[lane]));
      end
      fab_lose[lane] = 1;
      fab_seq_skip[lane] = 38;
      fab_release[lane] = 3;
    end
    wait_released();
    for (int lane = 0; lane < LANES; lane++) begin
      sar_ref_model::egress_recover(lane, $realtime + 1.0e6);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      wait_credits(lane, 1000.0, "window_after_reset");
    end
    #(100.0);
    for (int lane = 0; lane < LANES; lane++) begin
      check_watched(lane, "window_after_reset");
      expect_lane_counter(lane, EGR_CELLS, 1, "window_after_reset: EGR_CELLS");
      expect_lane_counter(lane, EGR_DROPS, 2, "window_after_reset: EGR_DROPS");
      fab_hold[lane] = 1'b0;
    end

    // start levels above the 64 words of a full buffer
    note("case play_start_high: PLAY_START 65 to 127, eight lanes at a time, each lane from rst_core_n with cells sent as its credits allow");
    for (int round = 0; round < 8; round++) begin
      int play_start [LANES];
      int lowest [LANES];
      bit waiting;
      realtime deadline;
      for (int lane = 0; lane < LANES; lane++) begin
        play_start[lane] = 65 + (8 * round + lane) % 63;
        reg_write(lane_reg(lane, LANE_FILL), (LANE_FILL_RESET & ~32'h007f_0000) | (32'(play_start[lane]) << 16));
        lowest[lane] = 16;
      end
      pulse_core(RESET_MIN_NS);
      released = $realtime;
      deadline = $realtime + 1500.0;
      do begin
        @(posedge clk_core);
        waiting = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          lowest[lane] = (fab_egr_credits[lane] < lowest[lane]) ? fab_egr_credits[lane] : lowest[lane];
          waiting = waiting || fab_egr_sent[lane] <= 16;
        end
      end while (waiting && $realtime < deadline);

      // the seventeenth cell needs a credit back, which only playout of a full buffer gives
      for (int lane = 0; lane < LANES; lane++) begin
        if (fab_egr_sent[lane] <= 16) begin
          fail($sformatf("play_start_high: lane %0d with PLAY_START %0d got %0d cells and holds %0d credits %0.0f ns after rst_core_n",
                         lane, play_start[lane], fab_egr_sent[lane], fab_egr_credits[lane], $realtime - released));
        end else if (lowest[lane] != 0) begin
          fail($sformatf("play_start_high: lane %0d with PLAY_START %0d played with %0d credits still at the fabric, before its buffer was full",
                         lane, play_start[lane], lowest[lane]));
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane_reg(lane, LANE_FILL), LANE_FILL_RESET);
    end

    // rst_core_n clears the counters, so the two dropped cells of lanes 4 to 7 stay out of the last check
    pulse_core(RESET_MIN_NS);
    #(1500.0);

    // starve port 0 of ingress credits until its lanes drop cells
    fab_ing_credit_hold[0] = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      sar_ref_model::egress_recover(lane, $realtime + 1000.0 + CORE_RESET_BOUND_NS);
    end
    #(1000.0);
    fab_ing_credit_hold[0] = 1'b0;
    #(2000.0);

    // a few cells dropped on ingress, which the far end replaces with error blocks
    note("case ingress_full: port 1 gets no ingress credit for 500 ns");
    for (int lane = 4; lane < LANES; lane++) begin
      lost_blocks[lane] = sar_ref_model::egr_lost_errors[lane];
    end
    fab_ing_credit_hold[1] = 1'b1;
    #(500.0);
    fab_ing_credit_hold[1] = 1'b0;
    #(2000.0);

    // a pending descriptor write granted as the lane's next cell completes
    if (RX_FIFO_WORDS >= 6) begin
      note("case descriptor_stop: cells wait for ingress credits while clk_core stops for 100 to 300 ns and every lane receives 24 blocks from 12 blocks into a cell, lane 2 a cell later");
      stop_with_cells_waiting(100.0 + real'($urandom_range(200)));
    end else begin
      note($sformatf("case descriptor_stop left out: it needs six words held in the receive fifo, which holds %0d", RX_FIFO_WORDS));
    end

    stop_traffic_and_drain();
    check_drained();
    check_counters(8'b1111_0000, 1'b0, 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (fab_ing_gaps[lane] == 0) begin
        fail($sformatf("lane %0d dropped no ingress cell while its port had no credit", lane));
      end
    end
    for (int lane = 4; lane < LANES; lane++) begin
      note($sformatf("ingress_full: lane %0d dropped %0d cells, and %0d cells were played as error blocks", lane,
                     fab_ing_gaps[lane], fab_egr_lost[lane]));
      if (sar_ref_model::egr_lost_errors[lane] - lost_blocks[lane] != 16 * fab_ing_gaps[lane]) begin
        fail($sformatf("ingress_full: lane %0d played %0d error blocks in place of %0d dropped cells", lane,
                       sar_ref_model::egr_lost_errors[lane] - lost_blocks[lane], fab_ing_gaps[lane]));
      end
    end
  endtask

  // a cell's four beats in given cycles of a port's script
  function automatic void script_cell(input int port, input int port_lane, input int beats [4]);
    for (int k = 0; k < 4; k++) begin
      while (fab_script[port].size() <= beats[k]) begin
        fab_script[port].push_back(-1);
      end
      if (fab_script[port][beats[k]] >= 0) begin
        fail($sformatf("script of port %0d has two beats in cycle %0d", port, beats[k]));
      end
      fab_script[port][beats[k]] = port_lane;
    end
  endfunction

  // cells placed by their last beat alone
  int script_end_lane [$];
  int script_end_cycle [$];

  function automatic int script_at(input int port, input int cycle);
    if (cycle < 0 || cycle >= fab_script[port].size()) begin
      return -1;
    end
    return fab_script[port][cycle];
  endfunction

  function automatic bit script_free(input int lane, input int cycle);
    int port;
    int port_lane;
    port = lane / 4;
    port_lane = lane % 4;
    return cycle >= 0 && script_at(port, cycle) < 0 && script_at(port, cycle - 1) != port_lane &&
           script_at(port, cycle + 1) != port_lane;
  endfunction

  function automatic void script_beat(input int lane, input int cycle);
    int port;
    port = lane / 4;
    if (!script_free(lane, cycle)) begin
      fail($sformatf("script of port %0d has no room for a beat of lane %0d in cycle %0d", port, lane, cycle));
      return;
    end
    while (fab_script[port].size() <= cycle) begin
      fab_script[port].push_back(-1);
    end
    fab_script[port][cycle] = lane % 4;
  endfunction

  function automatic void script_end(input int lane, input int cycle);
    script_beat(lane, cycle);
    script_end_lane.push_back(lane);
    script_end_cycle.push_back(cycle);
  endfunction

  // the first three beats of each placed cell in the latest free cycles before its last, latest cell first
  function automatic void script_fill();
    int pick;
    int lane;
    int cycle;
    while (script_end_lane.size() > 0) begin
      pick = 0;
      for (int i = 1; i < script_end_lane.size(); i++) begin
        if (script_end_cycle[i] > script_end_cycle[pick]) begin
          pick = i;
        end
      end
      lane = script_end_lane[pick];
      cycle = script_end_cycle[pick] - 2;
      script_end_lane.delete(pick);
      script_end_cycle.delete(pick);
      for (int k = 0; k < 3; k++) begin
        while (cycle > 0 && !script_free(lane, cycle)) begin
          cycle--;
        end
        script_beat(lane, cycle);
        cycle -= 2;
      end
    end
  endfunction

  // every lane held with all its credits, then the next two cells of one lane watched. the hold is kept
  // short, because every cell that arrives meanwhile waits in the fabric until the lanes catch up
  logic [31:0] script_drops [LANES];

  task automatic script_case_begin(input int lane, input string name);
    for (int l = 0; l < LANES; l++) begin
      read_lane_counter(l, EGR_DROPS, script_drops[l]);
    end
    for (int l = 0; l < LANES; l++) begin
      fab_hold[l] = 1'b1;
    end
    for (int l = 0; l < LANES; l++) begin
      wait_credits(l, 500.0, {name, " before the cells"});
    end
    fab_watch[lane] = 2;
    @(posedge clk_core);
  endtask

  task automatic script_case_end(input int lane, input string name);
    while (fab_script[0].size() != 0 || fab_script[1].size() != 0) begin
      @(posedge clk_core);
    end
    #(100.0);
    for (int l = 0; l < LANES; l++) begin
      fab_hold[l] = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      expect_lane_delta(l, EGR_DROPS, script_drops[l], 0, {name, ": EGR_DROPS"});
    end
    #(100.0);
    check_watched(lane, name);
  endtask

  // cells that the fabric still queues after the sources stop
  task automatic wait_fabric_empty(input realtime limit);
    realtime deadline;
    int queued;
    deadline = $realtime + limit;
    do begin
      @(posedge clk_core);
      queued = 0;
      for (int l = 0; l < 4; l++) begin
        queued += g_port[0].u_fabric.egr_cells[l].size() + g_port[1].u_fabric.egr_cells[l].size();
      end
    end while (queued != 0 && $realtime < deadline);
    if (queued != 0) begin
      fail($sformatf("the fabric still queues %0d egress cells %0.0f ns after the drain", queued, limit));
    end
    #(800.0);
  endtask

  task automatic test_bursts();
    int quads;
    int rotating_lanes [3] = '{2, 3, 7};
    fab_burst[1] = 1'b1;
    fab_burst[6] = 1'b1;
    release_all();
    start_traffic();
    #(4500.0);
    note($sformatf("burst lanes sent %0d and %0d cells and played %0d and %0d error blocks with no cell",
                   fab_egr_sent[1], fab_egr_sent[6], sar_ref_model::egr_empty_errors[1], sar_ref_model::egr_empty_errors[6]));
    for (int lane = 1; lane < LANES; lane += 5) begin
      if (fab_burst_largest[lane] < 16) begin
        fail($sformatf("lane %0d sent bursts of at most %0d cells", lane, fab_burst_largest[lane]));
      end
    end

    // eight cells ending in four cycles
    note("case eight_cells: every lane held, then released together with the beats of both ports in strict rotation");
    fab_burst[1] = 1'b0;
    fab_burst[6] = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      fab_hold[lane] = 1'b1;
    end
    #(150.0);
    for (int port = 0; port < PORTS; port++) begin
      fab_quad_at[port].delete();
      fab_interleave[port] = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      fab_hold[lane] = 1'b0;
    end
    #(400.0);
    for (int port = 0; port < PORTS; port++) begin
      fab_interleave[port] = 1'b0;
    end
    quads = 0;
    foreach (fab_quad_at[0][i]) begin
      foreach (fab_quad_at[1][j]) begin
        if (fab_quad_at[0][i] == fab_quad_at[1][j]) begin
          quads++;
        end
      end
    end
    note($sformatf("eight_cells: eight cells ended in four cycles %0d times", quads));
    if (quads == 0) begin
      fail("eight_cells: no four cycles in which both ports ended four cells");
    end
    #(1500.0);

    // seven descriptor writes due ahead of lane 3's next cell at the minimum spacing
    note("case pending_writes: lanes 3 and 4 end cells together, the other six in the next five cycles, and lane 3 ends another cell 8 cycles after its first");
    script_case_begin(3, "pending_writes");

    // lane 7 first and alone, so that a round-robin grant of the writes would start from lane 0
    script_cell(1, 3, '{0, 2, 4, 6});
    script_cell(1, 0, '{18, 22, 26, 30});
    script_cell(1, 1, '{19, 23, 27, 31});
    script_cell(1, 2, '{20, 24, 28, 32});
    script_cell(1, 3, '{21, 25, 29, 33});
    script_cell(0, 0, '{15, 18, 21, 31});
    script_cell(0, 1, '{16, 19, 22, 33});
    script_cell(0, 2, '{17, 20, 23, 35});
    script_cell(0, 3, '{24, 26, 28, 30});
    script_cell(0, 3, '{32, 34, 36, 38});
    script_case_end(3, "pending_writes");

    // last beats 16 to 22 cycles after a base in script cycle 12, and lane 6 again at 25 with beats two cycles apart
    note("case pending_lane6: last beats of lanes 0 and 7 at base+16, 1 and 6 at 17, 3 at 18, 2 at 19, 4 at 20, 5 at 22, and lane 6's next cell at 19, 21, 23 and 25");
    script_case_begin(6, "pending_lane6");

    // lane 1 first and alone, so that a round-robin grant of the writes would not start from lane 0
    script_cell(0, 1, '{0, 2, 4, 6});
    script_cell(1, 2, '{31, 33, 35, 37});
    script_end(0, 28);
    script_end(7, 28);
    script_end(1, 29);
    script_end(6, 29);
    script_end(3, 30);
    script_end(2, 31);
    script_end(4, 32);
    script_end(5, 34);
    script_fill();
    script_case_end(6, "pending_lane6");

    // lane x ends cells in cycles 24 and 32 and lane x+k in cycle 22+k, or earlier where x's port has no room
    foreach (rotating_lanes[i]) begin
      int lane;
      int last;
      lane = rotating_lanes[i];
      note($sformatf("case pending_rotate%0d: lane %0d ends cells 8 cycles apart while the other lanes end one cell a cycle from one cycle before its first, in the order %0d, %0d and so on",
                     lane, lane, (lane + 1) % LANES, (lane + 2) % LANES));
      script_case_begin(lane, $sformatf("pending_rotate%0d", lane));
      script_cell(lane / 4, lane % 4, '{26, 28, 30, 32});
      script_end(lane, 24);
      for (int k = 1; k < LANES; k++) begin
        last = 24 + k - 2;
        while (!script_free((lane + k) % LANES, last)) begin
          last--;
        end
        script_end((lane + k) % LANES, last);
      end
      script_fill();
      script_case_end(lane, $sformatf("pending_rotate%0d", lane));
    end
    stop_traffic_and_drain();
    wait_fabric_empty(8000.0);
    check_drained();
    check_counters('1, 1'b1, 1'b0);
  endtask

  task automatic test_rx_errors();
    release_all();
    start_traffic();
    #(1200.0);
    snapshot_idle_edits();
    for (int i = 0; i < 24; i++) begin
      rx_bad_inject[$urandom_range(7)] = 1;
      #(40.0 + real'($urandom_range(60)));
    end
    rx_bad_inject[3] = 100;
    #(800.0);
    rx_bad_inject[5] = 2;
    #(1000.0);
    stop_traffic_and_drain();
    check_drained();
    for (int lane = 0; lane < LANES; lane++) begin
      expect_lane_counter(lane, RX_ERRORS, rx_bad_captured[lane], "RX_ERRORS");
    end
    if (rx_bad_captured[3] < 100) begin
      fail($sformatf("lane 3 captured only %0d bad blocks", rx_bad_captured[3]));
    end
    check_counters('1, 1'b1, 1'b1);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [127:0] burst_data;
    int errors;
    logic [11:0] unlisted [12] = '{12'h00c, 12'h03c, 12'h058, 12'h0fc, 12'h108, 12'h10c, 12'h138,
                                  12'h13c, 12'h300, 12'h7fc, 12'hffc, 12'h102};
    release_all();
    #(100.0);

    // reset values
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_STATUS, 32'h0, "STATUS");
    expect_reg(REG_ING_CREDITS, ING_CREDITS_RESET, "ING_CREDITS");
    for (int port = 0; port < PORTS; port++) begin
      expect_reg(REG_HEC_ERRORS + 12'(4 * port), 32'h0, "HEC_ERRORS");
      expect_reg(REG_FLOW_ERRORS + 12'(4 * port), 32'h0, "FLOW_ERRORS");
      expect_reg(REG_SPACING_ERRORS + 12'(4 * port), 32'h0, "SPACING_ERRORS");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expect_reg(lane_reg(lane, LANE_CTRL), {8'h00, 8'(lane), 8'(lane), 8'h00}, $sformatf("LANE_CTRL of lane %0d", lane));
      expect_reg(lane_reg(lane, LANE_FILL), LANE_FILL_RESET, $sformatf("LANE_FILL of lane %0d", lane));
      expect_lane_counter(lane, RX_ERRORS, 0, "RX_ERRORS");
      expect_lane_counter(lane, RX_OVERFLOW, 0, "RX_OVERFLOW");
      expect_lane_counter(lane, ING_CELLS, 0, "ING_CELLS");
      expect_lane_counter(lane, ING_DROPS, 0, "ING_DROPS");
      expect_lane_counter(lane, EGR_CELLS, 0, "EGR_CELLS");
      expect_lane_counter(lane, EGR_LOST, 0, "EGR_LOST");
      expect_lane_counter(lane, EGR_DROPS, 0, "EGR_DROPS");
      expect_lane_counter(lane, TX_UNDERRUNS, 0, "TX_UNDERRUNS");
      read_lane_counter(lane, IDLE_INSERTED, data);
      read_lane_counter(lane, IDLE_DELETED, data);
    end

    // writable fields
    reg_write(REG_ING_CREDITS, 32'hffff_ffff);
    expect_reg(REG_ING_CREDITS, 32'h0000_ffff, "ING_CREDITS written with ones");
    reg_write(REG_ING_CREDITS, 32'h1234_0506);
    expect_reg(REG_ING_CREDITS, 32'h0000_0506, "ING_CREDITS written with a pattern");
    reg_write(REG_ING_CREDITS, ING_CREDITS_RESET);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane_reg(lane, LANE_FILL), 32'hffff_ffff);
      expect_reg(lane_reg(lane, LANE_FILL), 32'h007f_7f7f, $sformatf("LANE_FILL of lane %0d written with ones", lane));
      reg_write(lane_reg(lane, LANE_FILL), 32'ha5a5_5a5a ^ 32'(lane));
      expect_reg(lane_reg(lane, LANE_FILL), (32'ha5a5_5a5a ^ 32'(lane)) & 32'h007f_7f7f,
                 $sformatf("LANE_FILL of lane %0d written with a pattern", lane));
      reg_write(lane_reg(lane, LANE_CTRL), 32'hfffe_fffe);
      expect_reg(lane_reg(lane, LANE_CTRL), 32'h00fe_ff00, $sformatf("LANE_CTRL of lane %0d written with ones", lane));
      program_lane(lane, 1'b1, 8'h20 + 8'(lane), 8'h60 + 8'(lane));
      expect_reg(lane_reg(lane, LANE_CTRL), 32'h0000_0001 | {8'h00, 8'h60 + 8'(lane), 8'h20 + 8'(lane), 8'h00},
                 $sformatf("LANE_CTRL of lane %0d written with a pattern", lane));
    end

    // unlisted addresses and other sizes
    for (int i = 0; i < 12; i++) begin
      expect_error(1'b0, unlisted[i], 3'd2, "unlisted address");
      expect_error(1'b1, unlisted[i], 3'd2, "unlisted address");
    end
    expect_error(1'b1, lane_reg(2, LANE_FILL), 3'd0, "byte");
    expect_error(1'b1, lane_reg(2, LANE_FILL), 3'd1, "halfword");
    expect_error(1'b1, lane_reg(2, LANE_FILL), 3'd3, "doubleword");
    expect_error(1'b0, lane_reg(2, LANE_FILL), 3'd1, "halfword");
    expect_error(1'b0, REG_ID, 3'd0, "byte");

    // read-only registers keep their values
    begin
      logic [31:0] ignored;
      int resp;
      u_ahb.transfer(1'b1, REG_ID, 3'd2, 32'h0, ignored, resp);
      u_ahb.transfer(1'b1, REG_STATUS, 3'd2, 32'hffff_ffff, ignored, resp);
      u_ahb.transfer(1'b1, lane_reg(3, EGR_CELLS), 3'd2, 32'h0000_1234, ignored, resp);
      u_ahb.transfer(1'b1, REG_HEC_ERRORS, 3'd2, 32'h0000_0077, ignored, resp);
    end
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(REG_STATUS, 32'h0, "STATUS after a write");
    expect_lane_counter(3, EGR_CELLS, 0, "EGR_CELLS after a write");
    expect_reg(REG_HEC_ERRORS, 32'h0, "HEC_ERRORS after a write");

    // nothing changed by the refused transfers
    for (int lane = 0; lane < LANES; lane++) begin
      expect_reg(lane_reg(lane, LANE_FILL), (32'ha5a5_5a5a ^ 32'(lane)) & 32'h007f_7f7f,
                 $sformatf("LANE_FILL of lane %0d after refused transfers", lane));
    end
    expect_reg(REG_ING_CREDITS, ING_CREDITS_RESET, "ING_CREDITS after refused transfers");

    // bursts are taken as single transfers
    u_ahb.burst(1'b1, lane_reg(4, LANE_CTRL), 2, {64'h0, LANE_FILL_RESET, 32'h0064_2400}, burst_data, errors);
    lane_tx25[4] = 1'b0;
    lane_tx_settled[4] = $realtime + SWITCH_SETTLE_NS;
    if (errors != 0) begin
      fail($sformatf("INCR write burst got %0d ERROR responses", errors));
    end
    u_ahb.burst(1'b0, lane_reg(4, RX_ERRORS), 4, '0, burst_data, errors);
    if (errors != 0 || burst_data != '0) begin
      fail($sformatf("INCR4 counter read burst gave %032h with %0d errors", burst_data, errors));
    end
    expect_reg(lane_reg(4, LANE_CTRL), 32'h0064_2400, "LANE_CTRL of lane 4 after a burst");

    // run traffic on the programmed setup, then the counters hold still
    for (int lane = 0; lane < LANES; lane++) begin
      program_lane(lane, 1'b0, 8'h20 + 8'(lane), 8'h60 + 8'(lane));
      reg_write(lane_reg(lane, LANE_FILL), LANE_FILL_RESET);
    end
    start_traffic();
    #(1500.0);
    snapshot_idle_edits();

    // a new ING_FLOW must not reach a beat before the write has passed the toggle synchronizer
    note("case flow_writes: ING_FLOW of every lane rewritten 16 times under traffic");
    for (int round = 0; round < 16; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        program_lane(lane, 1'b0, ((round % 2 == 0) ? 8'ha0 : 8'hb0) + 8'(lane), 8'h60 + 8'(lane));
      end
    end
    #(1000.0);
    stop_traffic_and_drain();
    check_drained();
    check_counters('1, 1'b1, 1'b1);
    check_counters('1, 1'b1, 1'b0);
  endtask

  initial begin
    init_state();
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    init_state();
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    note($sformatf("test %s, seed %0d, lane fifo depth from the build", test_name, seed));
    case (test_name)
      "workload": test_workload();
      "rate25": test_rate25();
      "mixed": test_mixed();
      "ppm": test_ppm();
      "rate_switch": test_rate_switch();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "fabric_faults": test_fabric_faults();
      "credits": test_credits();
      "bursts": test_bursts();
      "rx_errors": test_rx_errors();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
