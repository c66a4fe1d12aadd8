module sar_ctl
  import sar_pkg::*;
(
  input  logic clk_ctl,
  input  logic rst_ctl_n,
  input  logic clk_core,
  input  logic rst_core_n,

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

  output logic [LANES-1:0] cfg_tx25,
  output logic [LANES-1:0][6:0] cfg_fill_low,
  output logic [LANES-1:0][6:0] cfg_fill_high,
  output logic [LANES-1:0][6:0] cfg_play_start,
  output logic [LANES-1:0][7:0] cfg_ing_flow,
  output logic [LANES-1:0][7:0] cfg_egr_flow,
  output logic [PORTS-1:0][7:0] cfg_ing_credits,

  input  logic [LANES-1:0][2:0] ing_errors,
  input  logic [LANES-1:0] ing_valid,
  input  logic [LANES-1:0] sts_rx_overflow,
  input  logic [LANES-1:0] sts_idle_insert,
  input  logic [LANES-1:0] sts_idle_delete,
  input  logic [LANES-1:0] sts_tx_underrun,
  input  logic [LANES-1:0] ev_ing_cell,
  input  logic [LANES-1:0] ev_ing_drop,
  input  logic [LANES-1:0] ev_egr_cell,
  input  logic [LANES-1:0] ev_egr_lost,
  input  logic [LANES-1:0] ev_egr_drop,
  input  logic [PORTS-1:0] ev_hec_error,
  input  logic [PORTS-1:0] ev_flow_miss,
  input  logic [PORTS-1:0] ev_spacing_error
);

  // bursts, protection, SEQ against NONSEQ and the upper write bits are not used
  logic unused_ahb;

  assign unused_ahb = ^{ahb_htrans[0], ahb_hburst, ahb_hprot, ahb_hwdata[31:24]};

  // slave and registers in clk_ctl
  logic write_credits;
  logic write_ctrl;
  logic write_fill;
  logic [2:0] write_lane;
  logic [PORTS-1:0][7:0] ing_credits;
  logic [LANES-1:0][7:0] ing_flow;
  logic [LANES-1:0][7:0] egr_flow;
  logic [LANES-1:0][6:0] fill_low;
  logic [LANES-1:0][6:0] fill_high;
  logic [LANES-1:0][6:0] play_start;
  logic config_toggle;
  logic config_confirm;
  logic confirm_ack;
  logic counter_request;
  logic [7:0] counter_select;
  logic counter_ack;
  logic [31:0] counter_hold;
  logic core_running;

  sar_ctl_ahb u_ahb (
    .clk(clk_ctl),
    .rst_n(rst_ctl_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_transfer(ahb_htrans[1]),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .write_credits(write_credits),
    .write_ctrl(write_ctrl),
    .write_fill(write_fill),
    .write_lane(write_lane),
    .ing_credits(ing_credits),
    .tx25(cfg_tx25),
    .ing_flow(ing_flow),
    .egr_flow(egr_flow),
    .fill_low(fill_low),
    .fill_high(fill_high),
    .play_start(play_start),
    .counter_request(counter_request),
    .counter_select(counter_select),
    .counter_ack(counter_ack),
    .counter_hold(counter_hold),
    .core_running(core_running)
  );

  // The lane's clock mux synchronizes its select, so TX25 leaves from the register.
  sar_ctl_regs u_regs (
    .clk(clk_ctl),
    .rst_n(rst_ctl_n),
    .write_credits(write_credits),
    .write_ctrl(write_ctrl),
    .write_fill(write_fill),
    .write_lane(write_lane),
    .wdata(ahb_hwdata[23:0]),
    .ing_credits(ing_credits),
    .tx25(cfg_tx25),
    .ing_flow(ing_flow),
    .egr_flow(egr_flow),
    .fill_low(fill_low),
    .fill_high(fill_high),
    .play_start(play_start),
    .config_toggle(config_toggle),
    .config_confirm(config_confirm),
    .confirm_ack(confirm_ack)
  );

  // copies in clk_core
  localparam int CONFIG_WIDTH = PORTS * 8 + LANES * (8 + 8 + 7 + 7 + 7);

  logic [CONFIG_WIDTH-1:0] config_ctl;
  logic [CONFIG_WIDTH-1:0] config_core;

  assign config_ctl = {ing_credits, ing_flow, egr_flow, fill_low, fill_high, play_start};
  assign {cfg_ing_credits, cfg_ing_flow, cfg_egr_flow, cfg_fill_low, cfg_fill_high, cfg_play_start} = config_core;

  // register reset values, in the order of config_ctl
  function automatic logic [CONFIG_WIDTH-1:0] config_reset();
    logic [LANES-1:0][7:0] flow;
    logic [LANES-1:0][6:0] low;
    logic [LANES-1:0][6:0] high;
    logic [LANES-1:0][6:0] start;
    for (int lane = 0; lane < LANES; lane++) begin
      flow[lane] = 8'(lane);
      low[lane] = 7'h08;
      high[lane] = 7'h18;
      start[lane] = 7'h10;
    end
    return {16'h1010, flow, flow, low, high, start};
  endfunction

  // control reset carried into clk_core for the copies
  logic ctl_reset_core_n;

  sar_reset_sync u_ctl_reset_core_sync (
    .clk(clk_core),
    .rst_in_n(rst_ctl_n),
    .test_mode(1'b0),
    .rst_out_n(ctl_reset_core_n)
  );

  sar_ctl_config #(
    .WIDTH(CONFIG_WIDTH),
    .RESET_VALUE(config_reset())
  ) u_config (
    .clk(clk_core),
    .rst_n(ctl_reset_core_n),
    .config_toggle(config_toggle),
    .config_confirm(config_confirm),
    .confirm_ack(confirm_ack),
    .config_ctl(config_ctl),
    .config_core(config_core)
  );

  // counters in clk_core
  sar_ctl_counters u_counters (
    .clk(clk_core),
    .rst_n(rst_core_n),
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
    .ev_spacing_error(ev_spacing_error),
    .counter_request(counter_request),
    .counter_select(counter_select),
    .counter_ack(counter_ack),
    .counter_hold(counter_hold),
    .core_running(core_running)
  );

endmodule
