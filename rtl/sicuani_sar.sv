module sicuani_sar
  import sar_pkg::*;
(
  input  logic clk_core,
  input  logic clk_ctl,
  input  logic clk_rx0,
  input  logic clk_rx1,
  input  logic clk_rx2,
  input  logic clk_rx3,
  input  logic clk_rx4,
  input  logic clk_rx5,
  input  logic clk_rx6,
  input  logic clk_rx7,
  input  logic clk_tx50,
  input  logic clk_tx25,
  input  logic clk_scan,

  input  logic rst_core_n,
  input  logic rst_ctl_n,
  input  logic rst_rx0_n,
  input  logic rst_rx1_n,
  input  logic rst_rx2_n,
  input  logic rst_rx3_n,
  input  logic rst_rx4_n,
  input  logic rst_rx5_n,
  input  logic rst_rx6_n,
  input  logic rst_rx7_n,
  input  logic rst_tx0_n,
  input  logic rst_tx1_n,
  input  logic rst_tx2_n,
  input  logic rst_tx3_n,
  input  logic rst_tx4_n,
  input  logic rst_tx5_n,
  input  logic rst_tx6_n,
  input  logic rst_tx7_n,

  input  logic [65:0] pcs_rx0_block,
  input  logic pcs_rx0_valid,
  input  logic [65:0] pcs_rx1_block,
  input  logic pcs_rx1_valid,
  input  logic [65:0] pcs_rx2_block,
  input  logic pcs_rx2_valid,
  input  logic [65:0] pcs_rx3_block,
  input  logic pcs_rx3_valid,
  input  logic [65:0] pcs_rx4_block,
  input  logic pcs_rx4_valid,
  input  logic [65:0] pcs_rx5_block,
  input  logic pcs_rx5_valid,
  input  logic [65:0] pcs_rx6_block,
  input  logic pcs_rx6_valid,
  input  logic [65:0] pcs_rx7_block,
  input  logic pcs_rx7_valid,

  output logic [65:0] pcs_tx0_block,
  output logic pcs_tx0_valid,
  output logic [65:0] pcs_tx1_block,
  output logic pcs_tx1_valid,
  output logic [65:0] pcs_tx2_block,
  output logic pcs_tx2_valid,
  output logic [65:0] pcs_tx3_block,
  output logic pcs_tx3_valid,
  output logic [65:0] pcs_tx4_block,
  output logic pcs_tx4_valid,
  output logic [65:0] pcs_tx5_block,
  output logic pcs_tx5_valid,
  output logic [65:0] pcs_tx6_block,
  output logic pcs_tx6_valid,
  output logic [65:0] pcs_tx7_block,
  output logic pcs_tx7_valid,

  output logic [319:0] fab_ing0_data,
  output logic fab_ing0_valid,
  input  logic fab_ing0_credit,
  output logic [319:0] fab_ing1_data,
  output logic fab_ing1_valid,
  input  logic fab_ing1_credit,

  input  logic [319:0] fab_egr0_data,
  input  logic fab_egr0_valid,
  input  logic [1:0] fab_egr0_lane,
  output logic [3:0] fab_egr0_credit,
  input  logic [319:0] fab_egr1_data,
  input  logic fab_egr1_valid,
  input  logic [1:0] fab_egr1_lane,
  output logic [3:0] fab_egr1_credit,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // test clock muxes
  logic core_clk;
  logic ctl_clk;
  logic tx50_clk;
  logic tx25_clk;
  logic [LANES-1:0] rx_clk;
  logic [LANES-1:0] rx_clk_pin;

  assign rx_clk_pin = {clk_rx7, clk_rx6, clk_rx5, clk_rx4, clk_rx3, clk_rx2, clk_rx1, clk_rx0};

  sar_test_clock_mux u_test_mux_core (
    .clk_func(clk_core),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .clk_out(core_clk)
  );

  sar_test_clock_mux u_test_mux_ctl (
    .clk_func(clk_ctl),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .clk_out(ctl_clk)
  );

  sar_test_clock_mux u_test_mux_tx50 (
    .clk_func(clk_tx50),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .clk_out(tx50_clk)
  );

  sar_test_clock_mux u_test_mux_tx25 (
    .clk_func(clk_tx25),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .clk_out(tx25_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_mux
    sar_test_clock_mux u_test_mux_rx (
      .clk_func(rx_clk_pin[lane]),
      .clk_scan(clk_scan),
      .test_mode(test_mode),
      .clk_out(rx_clk[lane])
    );
  end

  // reset synchronizers
  logic core_rst_n;
  logic ctl_rst_n;

  sar_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  sar_reset_sync u_ctl_reset_sync (
    .clk(ctl_clk),
    .rst_in_n(rst_ctl_n),
    .test_mode(test_mode),
    .rst_out_n(ctl_rst_n)
  );

  // lane pins gathered into arrays
  logic [LANES-1:0] rst_rx_pin_n;
  logic [LANES-1:0] rst_tx_pin_n;
  logic [LANES-1:0][65:0] pcs_rx_block;
  logic [LANES-1:0] pcs_rx_valid;
  logic [LANES-1:0][65:0] pcs_tx_block;
  logic [LANES-1:0] pcs_tx_valid;

  assign rst_rx_pin_n = {rst_rx7_n, rst_rx6_n, rst_rx5_n, rst_rx4_n, rst_rx3_n, rst_rx2_n, rst_rx1_n, rst_rx0_n};
  assign rst_tx_pin_n = {rst_tx7_n, rst_tx6_n, rst_tx5_n, rst_tx4_n, rst_tx3_n, rst_tx2_n, rst_tx1_n, rst_tx0_n};
  assign pcs_rx_block = {pcs_rx7_block, pcs_rx6_block, pcs_rx5_block, pcs_rx4_block, pcs_rx3_block, pcs_rx2_block, pcs_rx1_block, pcs_rx0_block};
  assign pcs_rx_valid = {pcs_rx7_valid, pcs_rx6_valid, pcs_rx5_valid, pcs_rx4_valid, pcs_rx3_valid, pcs_rx2_valid, pcs_rx1_valid, pcs_rx0_valid};

  assign pcs_tx0_block = pcs_tx_block[0];
  assign pcs_tx1_block = pcs_tx_block[1];
  assign pcs_tx2_block = pcs_tx_block[2];
  assign pcs_tx3_block = pcs_tx_block[3];
  assign pcs_tx4_block = pcs_tx_block[4];
  assign pcs_tx5_block = pcs_tx_block[5];
  assign pcs_tx6_block = pcs_tx_block[6];
  assign pcs_tx7_block = pcs_tx_block[7];
  assign pcs_tx0_valid = pcs_tx_valid[0];
  assign pcs_tx1_valid = pcs_tx_valid[1];
  assign pcs_tx2_valid = pcs_tx_valid[2];
  assign pcs_tx3_valid = pcs_tx_valid[3];
  assign pcs_tx4_valid = pcs_tx_valid[4];
  assign pcs_tx5_valid = pcs_tx_valid[5];
  assign pcs_tx6_valid = pcs_tx_valid[6];
  assign pcs_tx7_valid = pcs_tx_valid[7];

  // lane and unit interconnect
  logic [LANES-1:0][255:0] ing_data;
  logic [LANES-1:0][3:0] ing_ctrl;
  logic [LANES-1:0][2:0] ing_errors;
  logic [LANES-1:0] ing_valid;
  logic [LANES-1:0][255:0] egr_data;
  logic [LANES-1:0][3:0] egr_ctrl;
  logic [LANES-1:0] egr_valid;
  logic [LANES-1:0][6:0] egr_level;
  logic [LANES-1:0] egr_ready;

  logic [LANES-1:0] cfg_tx25;
  logic [LANES-1:0][6:0] cfg_fill_low;
  logic [LANES-1:0][6:0] cfg_fill_high;
  logic [LANES-1:0][6:0] cfg_play_start;
  logic [LANES-1:0][7:0] cfg_ing_flow;
  logic [LANES-1:0][7:0] cfg_egr_flow;
  logic [PORTS-1:0][7:0] cfg_ing_credits;

  logic [LANES-1:0] sts_rx_overflow;
  logic [LANES-1:0] sts_idle_insert;
  logic [LANES-1:0] sts_idle_delete;
  logic [LANES-1:0] sts_tx_underrun;
  logic [LANES-1:0] ev_ing_cell;
  logic [LANES-1:0] ev_ing_drop;
  logic [LANES-1:0] ev_egr_cell;
  logic [LANES-1:0] ev_egr_lost;
  logic [LANES-1:0] ev_egr_drop;
  logic [PORTS-1:0] ev_hec_error;
  logic [PORTS-1:0] ev_flow_miss;
  logic [PORTS-1:0] ev_spacing_error;

  logic [LANES-1:0][LANE_SCAN_CHAINS-1:0] lane_scan_out;

  // lane partitions
  sar_lane u_lane0 (
    .clk_core(core_clk),
    .clk_rx(rx_clk[0]),
    .clk_tx50(tx50_clk),
    .clk_tx25(tx25_clk),
    .rst_core_n(core_rst_n),
    .rst_rx_n(rst_rx_pin_n[0]),
    .rst_tx_n(rst_tx_pin_n[0]),
    .pcs_rx_block(pcs_rx_block[0]),
    .pcs_rx_valid(pcs_rx_valid[0]),
    .pcs_tx_block(pcs_tx_block[0]),
    .pcs_tx_valid(pcs_tx_valid[0]),
    .ing_data(ing_data[0]),
    .ing_ctrl(ing_ctrl[0]),
    .ing_errors(ing_errors[0]),
    .ing_valid(ing_valid[0]),
    .egr_data(egr_data[0]),
    .egr_ctrl(egr_ctrl[0]),
    .egr_valid(egr_valid[0]),
    .egr_level(egr_level[0]),
    .egr_ready(egr_ready[0]),
    .cfg_tx25(cfg_tx25[0]),
    .cfg_fill_low(cfg_fill_low[0]),
    .cfg_fill_high(cfg_fill_high[0]),
    .sts_rx_overflow(sts_rx_overflow[0]),
    .sts_idle_insert(sts_idle_insert[0]),
    .sts_idle_delete(sts_idle_delete[0]),
    .sts_tx_underrun(sts_tx_underrun[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(lane_scan_out[0])
  );

  sar_lane u_lane1 (
    .clk_core(core_clk),
    .clk_rx(rx_clk[1]),
    .clk_tx50(tx50_clk),
    .clk_tx25(tx25_clk),
    .rst_core_n(core_rst_n),
    .rst_rx_n(rst_rx_pin_n[1]),
    .rst_tx_n(rst_tx_pin_n[1]),
    .pcs_rx_block(pcs_rx_block[1]),
    .pcs_rx_valid(pcs_rx_valid[1]),
    .pcs_tx_block(pcs_tx_block[1]),
    .pcs_tx_valid(pcs_tx_valid[1]),
    .ing_data(ing_data[1]),
    .ing_ctrl(ing_ctrl[1]),
    .ing_errors(ing_errors[1]),
    .ing_valid(ing_valid[1]),
    .egr_data(egr_data[1]),
    .egr_ctrl(egr_ctrl[1]),
    .egr_valid(egr_valid[1]),
    .egr_level(egr_level[1]),
    .egr_ready(egr_ready[1]),
    .cfg_tx25(cfg_tx25[1]),
    .cfg_fill_low(cfg_fill_low[1]),
    .cfg_fill_high(cfg_fill_high[1]),
    .sts_rx_overflow(sts_rx_overflow[1]),
    .sts_idle_insert(sts_idle_insert[1]),
    .sts_idle_delete(sts_idle_delete[1]),
    .sts_tx_underrun(sts_tx_underrun[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(lane_scan_out[1])
  );

  sar_lane u_lane2 (
    .clk_core(core_clk),
    .clk_rx(rx_clk[2]),
    .clk_tx50(tx50_clk),
    .clk_tx25(tx25_clk),
    .rst_core_n(core_rst_n),
    .rst_rx_n(rst_rx_pin_n[2]),
    .rst_tx_n(rst_tx_pin_n[2]),
    .pcs_rx_block(pcs_rx_block[2]),
    .pcs_rx_valid(pcs_rx_valid[2]),
    .pcs_tx_block(pcs_tx_block[2]),
    .pcs_tx_valid(pcs_tx_valid[2]),
    .ing_data(ing_data[2]),
    .ing_ctrl(ing_ctrl[2]),
    .ing_errors(ing_errors[2]),
    .ing_valid(ing_valid[2]),
    .egr_data(egr_data[2]),
    .egr_ctrl(egr_ctrl[2]),
    .egr_valid(egr_valid[2]),
    .egr_level(egr_level[2]),
    .egr_ready(egr_ready[2]),
    .cfg_tx25(cfg_tx25[2]),
    .cfg_fill_low(cfg_fill_low[2]),
    .cfg_fill_high(cfg_fill_high[2]),
    .sts_rx_overflow(sts_rx_overflow[2]),
    .sts_idle_insert(sts_idle_insert[2]),
    .sts_idle_delete(sts_idle_delete[2]),
    .sts_tx_underrun(sts_tx_underrun[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(lane_scan_out[2])
  );

  sar_lane u_lane3 (
    .clk_core(core_clk),
    .clk_rx(rx_clk[3]),
    .clk_tx50(tx50_clk),
    .clk_tx25(tx25_clk),
    .rst_core_n(core_rst_n),
    .rst_rx_n(rst_rx_pin_n[3]),
    .rst_tx_n(rst_tx_pin_n[3]),
    .pcs_rx_block(pcs_rx_block[3]),
    .pcs_rx_valid(pcs_rx_valid[3]),
    .pcs_tx_block(pcs_tx_block[3]),
    .pcs_tx_valid(pcs_tx_valid[3]),
    .ing_data(ing_data[3]),
    .ing_ctrl(ing_ctrl[3]),
    .ing_errors(ing_errors[3]),
    .ing_valid(ing_valid[3]),
    .egr_data(egr_data[3]),
    .egr_ctrl(egr_ctrl[3]),
    .egr_valid(egr_valid[3]),
    .egr_level(egr_level[3]),
    .egr_ready(egr_ready[3]),
    .cfg_tx25(cfg_tx25[3]),
    .cfg_fill_low(cfg_fill_low[3]),
    .cfg_fill_high(cfg_fill_high[3]),
    .sts_rx_overflow(sts_rx_overflow[3]),
    .sts_idle_insert(sts_idle_insert[3]),
    .sts_idle_delete(sts_idle_delete[3]),
    .sts_tx_underrun(sts_tx_underrun[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(lane_scan_out[3])
  );

  sar_lane u_lane4 (
    .clk_core(core_clk),
    .clk_rx(rx_clk[4]),
    .clk_tx50(tx50_clk),
    .clk_tx25(tx25_clk),
    .rst_core_n(core_rst_n),
    .rst_rx_n(rst_rx_pin_n[4]),
    .rst_tx_n(rst_tx_pin_n[4]),
    .pcs_rx_block(pcs_rx_block[4]),
    .pcs_rx_valid(pcs_rx_valid[4]),
    .pcs_tx_block(pcs_tx_block[4]),
    .pcs_tx_valid(pcs_tx_valid[4]),
    .ing_data(ing_data[4]),
    .ing_ctrl(ing_ctrl[4]),
    .ing_errors(ing_errors[4]),
    .ing_valid(ing_valid[4]),
    .egr_data(egr_data[4]),
    .egr_ctrl(egr_ctrl[4]),
    .egr_valid(egr_valid[4]),
    .egr_level(egr_level[4]),
    .egr_ready(egr_ready[4]),
    .cfg_tx25(cfg_tx25[4]),
    .cfg_fill_low(cfg_fill_low[4]),
    .cfg_fill_high(cfg_fill_high[4]),
    .sts_rx_overflow(sts_rx_overflow[4]),
    .sts_idle_insert(sts_idle_insert[4]),
    .sts_idle_delete(sts_idle_delete[4]),
    .sts_tx_underrun(sts_tx_underrun[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(lane_scan_out[4])
  );

  sar_lane u_lane5 (
    .clk_core(core_clk),
    .clk_rx(rx_clk[5]),
    .clk_tx50(tx50_clk),
    .clk_tx25(tx25_clk),
    .rst_core_n(core_rst_n),
    .rst_rx_n(rst_rx_pin_n[5]),
    .rst_tx_n(rst_tx_pin_n[5]),
    .pcs_rx_block(pcs_rx_block[5]),
    .pcs_rx_valid(pcs_rx_valid[5]),
    .pcs_tx_block(pcs_tx_block[5]),
    .pcs_tx_valid(pcs_tx_valid[5]),
    .ing_data(ing_data[5]),
    .ing_ctrl(ing_ctrl[5]),
    .ing_errors(ing_errors[5]),
    .ing_valid(ing_valid[5]),
    .egr_data(egr_data[5]),
    .egr_ctrl(egr_ctrl[5]),
    .egr_valid(egr_valid[5]),
    .egr_level(egr_level[5]),
    .egr_ready(egr_ready[5]),
    .cfg_tx25(cfg_tx25[5]),
    .cfg_fill_low(cfg_fill_low[5]),
    .cfg_fill_high(cfg_fill_high[5]),
    .sts_rx_overflow(sts_rx_overflow[5]),
    .sts_idle_insert(sts_idle_insert[5]),
    .sts_idle_delete(sts_idle_delete[5]),
    .sts_tx_underrun(sts_tx_underrun[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(lane_scan_out[5])
  );

  sar_lane u_lane6 (
    .clk_core(core_clk),
    .clk_rx(rx_clk[6]),
    .clk_tx50(tx50_clk),
    .clk_tx25(tx25_clk),
    .rst_core_n(core_rst_n),
    .rst_rx_n(rst_rx_pin_n[6]),
    .rst_tx_n(rst_tx_pin_n[6]),
    .pcs_rx_block(pcs_rx_block[6]),
    .pcs_rx_valid(pcs_rx_valid[6]),
    .pcs_tx_block(pcs_tx_block[6]),
    .pcs_tx_valid(pcs_tx_valid[6]),
    .ing_data(ing_data[6]),
    .ing_ctrl(ing_ctrl[6]),
    .ing_errors(ing_errors[6]),
    .ing_valid(ing_valid[6]),
    .egr_data(egr_data[6]),
    .egr_ctrl(egr_ctrl[6]),
    .egr_valid(egr_valid[6]),
    .egr_level(egr_level[6]),
    .egr_ready(egr_ready[6]),
    .cfg_tx25(cfg_tx25[6]),
    .cfg_fill_low(cfg_fill_low[6]),
    .cfg_fill_high(cfg_fill_high[6]),
    .sts_rx_overflow(sts_rx_overflow[6]),
    .sts_idle_insert(sts_idle_insert[6]),
    .sts_idle_delete(sts_idle_delete[6]),
    .sts_tx_underrun(sts_tx_underrun[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(lane_scan_out[6])
  );

  sar_lane u_lane7 (
    .clk_core(core_clk),
    .clk_rx(rx_clk[7]),
    .clk_tx50(tx50_clk),
    .clk_tx25(tx25_clk),
    .rst_core_n(core_rst_n),
    .rst_rx_n(rst_rx_pin_n[7]),
    .rst_tx_n(rst_tx_pin_n[7]),
    .pcs_rx_block(pcs_rx_block[7]),
    .pcs_rx_valid(pcs_rx_valid[7]),
    .pcs_tx_block(pcs_tx_block[7]),
    .pcs_tx_valid(pcs_tx_valid[7]),
    .ing_data(ing_data[7]),
    .ing_ctrl(ing_ctrl[7]),
    .ing_errors(ing_errors[7]),
    .ing_valid(ing_valid[7]),
    .egr_data(egr_data[7]),
    .egr_ctrl(egr_ctrl[7]),
    .egr_valid(egr_valid[7]),
    .egr_level(egr_level[7]),
    .egr_ready(egr_ready[7]),
    .cfg_tx25(cfg_tx25[7]),
    .cfg_fill_low(cfg_fill_low[7]),
    .cfg_fill_high(cfg_fill_high[7]),
    .sts_rx_overflow(sts_rx_overflow[7]),
    .sts_idle_insert(sts_idle_insert[7]),
    .sts_idle_delete(sts_idle_delete[7]),
    .sts_tx_underrun(sts_tx_underrun[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(lane_scan_out[7])
  );

  // scan outputs tied low until chains are stitched
  assign scan_out = {{TOP_SCAN_CHAINS{1'b0}}, lane_scan_out};

  // buffers
  logic [LANES-1:0] ibuf_ce;
  logic [LANES-1:0] ibuf_we;
  logic [LANES-1:0][5:0] ibuf_addr;
  logic [LANES-1:0][255:0] ibuf_wdata;
  logic [LANES-1:0][255:0] ibuf_rdata;
  logic [LANES-1:0] ebuf_ce;
  logic [LANES-1:0] ebuf_we;
  logic [LANES-1:0][5:0] ebuf_addr;
  logic [LANES-1:0][255:0] ebuf_wdata;
  logic [LANES-1:0][255:0] ebuf_rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_buf
    sar_sram_64x256 u_ing_buf (
      .clk(core_clk),
      .ce(ibuf_ce[lane]),
      .we(ibuf_we[lane]),
      .addr(ibuf_addr[lane]),
      .wdata(ibuf_wdata[lane]),
      .rdata(ibuf_rdata[lane])
    );

    sar_sram_64x256 u_egr_buf (
      .clk(core_clk),
      .ce(ebuf_ce[lane]),
      .we(ebuf_we[lane]),
      .addr(ebuf_addr[lane]),
      .wdata(ebuf_wdata[lane]),
      .rdata(ebuf_rdata[lane])
    );
  end

  // descriptor rams
  logic idesc_ce;
  logic idesc_we;
  logic [6:0] idesc_addr;
  logic [63:0] idesc_wdata;
  logic [63:0] idesc_rdata;
  logic edesc_ce;
  logic edesc_we;
  logic [7:0] edesc_addr;
  logic [63:0] edesc_wdata;
  logic [63:0] edesc_rdata;

  sar_sram_128x64 u_ing_desc (
    .clk(core_clk),
    .ce(idesc_ce),
    .we(idesc_we),
    .addr(idesc_addr),
    .wdata(idesc_wdata),
    .rdata(idesc_rdata)
  );

  sar_sram_256x64 u_egr_desc (
    .clk(core_clk),
    .ce(edesc_ce),
    .we(edesc_we),
    .addr(edesc_addr),
    .wdata(edesc_wdata),
    .rdata(edesc_rdata)
  );

  // ingress: buffers, descriptors, beat schedulers
  sar_ingress u_ingress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ing_data(ing_data),
    .ing_ctrl(ing_ctrl),
    .ing_valid(ing_valid),
    .ibuf_ce(ibuf_ce),
    .ibuf_we(ibuf_we),
    .ibuf_addr(ibuf_addr),
    .ibuf_wdata(ibuf_wdata),
    .ibuf_rdata(ibuf_rdata),
    .idesc_ce(idesc_ce),
    .idesc_we(idesc_we),
    .idesc_addr(idesc_addr),
    .idesc_wdata(idesc_wdata),
    .idesc_rdata(idesc_rdata),
    .fab_ing_data({fab_ing1_data, fab_ing0_data}),
    .fab_ing_valid({fab_ing1_valid, fab_ing0_valid}),
    .fab_ing_credit({fab_ing1_credit, fab_ing0_credit}),
    .cfg_ing_flow(cfg_ing_flow),
    .cfg_ing_credits(cfg_ing_credits),
    .ev_ing_cell(ev_ing_cell),
    .ev_ing_drop(ev_ing_drop)
  );

  // egress: parsers, writer, playout
  sar_egress u_egress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .fab_egr_data({fab_egr1_data, fab_egr0_data}),
    .fab_egr_valid({fab_egr1_valid, fab_egr0_valid}),
    .fab_egr_lane({fab_egr1_lane, fab_egr0_lane}),
    .fab_egr_credit({fab_egr1_credit, fab_egr0_credit}),
    .ebuf_ce(ebuf_ce),
    .ebuf_we(ebuf_we),
    .ebuf_addr(ebuf_addr),
    .ebuf_wdata(ebuf_wdata),
    .ebuf_rdata(ebuf_rdata),
    .edesc_ce(edesc_ce),
    .edesc_we(edesc_we),
    .edesc_addr(edesc_addr),
    .edesc_wdata(edesc_wdata),
    .edesc_rdata(edesc_rdata),
    .egr_data(egr_data),
    .egr_ctrl(egr_ctrl),
    .egr_valid(egr_valid),
    .egr_level(egr_level),
    .egr_ready(egr_ready),
    .cfg_egr_flow(cfg_egr_flow),
    .cfg_play_start(cfg_play_start),
    .ev_egr_cell(ev_egr_cell),
    .ev_egr_lost(ev_egr_lost),
    .ev_egr_drop(ev_egr_drop),
    .ev_hec_error(ev_hec_error),
    .ev_flow_miss(ev_flow_miss),
    .ev_spacing_error(ev_spacing_error)
  );

  // control: ahb slave, registers, counters
  sar_ctl u_ctl (
    .clk_ctl(ctl_clk),
    .rst_ctl_n(ctl_rst_n),
    .clk_core(core_clk),
    .rst_core_n(core_rst_n),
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
    .cfg_tx25(cfg_tx25),
    .cfg_fill_low(cfg_fill_low),
    .cfg_fill_high(cfg_fill_high),
    .cfg_play_start(cfg_play_start),
    .cfg_ing_flow(cfg_ing_flow),
    .cfg_egr_flow(cfg_egr_flow),
    .cfg_ing_credits(cfg_ing_credits),
    .ing_errors(ing_errors),
    .ing_valid(ing_valid),
    .sts_rx_overflow(sts_rx_overflow),
    .sts_idle_insert(sts_idle_insert),
    .sts_idle_delete(sts_idle_delete),
    .sts_tx_underrun(sts_tx_underrun),
    .ev_ing_cell(ev_ing_cell),
    .ev_ing_drop(ev_ing_drop),
    .ev_egr_cell(ev_egr_cell),
    .ev_egr_lost(ev_egr_lost),
    .ev_egr_drop(ev_egr_drop),
    .ev_hec_error(ev_hec_error),
    .ev_flow_miss(ev_flow_miss),
    .ev_spacing_error(ev_spacing_error)
  );

endmodule
