`timescale 1ns / 1ps

package sar_tb_pkg;

  localparam int LANES = 8;
  localparam int PORTS = 2;
  localparam int LANES_PER_PORT = 4;

  localparam logic [63:0] PAYLOAD_IDLE = 64'h0000_0000_0000_001e;
  localparam logic [63:0] PAYLOAD_ERROR = 64'h3c78_f1e3_c78f_1e1e;

  localparam realtime PERIOD_50G = 1.28;
  localparam realtime PERIOD_25G = 2.56;
  localparam realtime PERIOD_CTL = 4.0;
  localparam real LINE_GBPS_50G = 51.5625;
  localparam real LINE_GBPS_25G = 25.78125;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ING_CREDITS = 12'h008;
  localparam logic [11:0] REG_HEC_ERRORS = 12'h040;
  localparam logic [11:0] REG_FLOW_ERRORS = 12'h048;
  localparam logic [11:0] REG_SPACING_ERRORS = 12'h050;
  localparam logic [11:0] REG_LANE_BASE = 12'h100;
  localparam logic [11:0] LANE_CTRL = 12'h00;
  localparam logic [11:0] LANE_FILL = 12'h04;
  localparam logic [11:0] RX_ERRORS = 12'h10;
  localparam logic [11:0] RX_OVERFLOW = 12'h14;
  localparam logic [11:0] ING_CELLS = 12'h18;
  localparam logic [11:0] ING_DROPS = 12'h1c;
  localparam logic [11:0] EGR_CELLS = 12'h20;
  localparam logic [11:0] EGR_LOST = 12'h24;
  localparam logic [11:0] EGR_DROPS = 12'h28;
  localparam logic [11:0] IDLE_INSERTED = 12'h2c;
  localparam logic [11:0] IDLE_DELETED = 12'h30;
  localparam logic [11:0] TX_UNDERRUNS = 12'h34;

  localparam logic [31:0] ID_VALUE = 32'h5341_5201;
  localparam logic [31:0] ING_CREDITS_RESET = 32'h0000_1010;
  localparam logic [31:0] LANE_FILL_RESET = 32'h0010_1808;

  typedef struct packed {
    logic ctrl;
    logic [63:0] payload;
  } block_t;

  typedef struct packed {
    logic [2:0] lane;
    logic [15:0] seq;
    logic [15:0] map;
    logic [1023:0] payload;
    logic [63:0] arrive_ps;
  } cell_t;

  localparam block_t BLOCK_IDLE = '{ctrl: 1'b1, payload: PAYLOAD_IDLE};
  localparam block_t BLOCK_ERROR = '{ctrl: 1'b1, payload: PAYLOAD_ERROR};

  // run state shared by the bench modules
  realtime core_period = 1.0;
  longint core_cycle = 0;
  int fail_count = 0;
  bit verbose = 0;
  bit core_stopped = 1'b0;

  // lane setup as programmed over AHB
  bit lane_rx25 [LANES];
  bit lane_tx25 [LANES];
  realtime lane_tx_settled [LANES];
  logic [7:0] ing_flow [LANES];
  logic [7:0] egr_flow [LANES];
  logic [7:0] ing_flow_old [LANES];
  logic [7:0] ing_flow_older [LANES];
  realtime ing_flow_loose_until [LANES];
  realtime ing_flow_written_at [LANES];
  logic [31:0] ing_credits_reg = ING_CREDITS_RESET;

  // traffic control
  bit rx_enable [LANES];
  bit rx_stop [LANES];
  int rx_bad_inject [LANES];
  int rx_bad_captured [LANES];
  int rx_gap_max = 8;
  int rx_data_min = 4;
  int rx_data_max = 40;
  bit rx_term_by_lane = 1'b0;
  int rx_term_shift = 0;
  bit rx_gap_ordered = 1'b0;
  bit rx_ordered_start = 1'b0;
  bit tx_gap_idle_check [LANES];
  longint tx_ordered_starts [LANES];
  int rx_allowance [LANES];
  longint rx_sent [LANES];
  bit rx_in_reset [LANES];
  bit tx_in_reset [LANES];
  realtime tx_reset_at [LANES];

  // fabric control, by lane
  int fab_lose [LANES];
  int fab_seq_skip [LANES];
  int fab_corrupt [LANES];
  int fab_bad_hec [LANES];
  int fab_duplicate [LANES];
  int fab_unknown_flow [LANES];
  int fab_back_to_back [LANES];
  bit fab_burst [LANES];
  int fab_burst_backlog = 20;
  bit fab_hold [LANES];
  bit fab_ing_credit_hold [PORTS];
  int fab_ing_credit_delay_max = 4;
  int fab_idle_pct = 0;
  realtime fab_loss_bound = 1000.0;
  bit fab_pulse_in_reset = 1'b0;
  realtime fab_credit_hold_after_reset = 0.0;

  // directed egress cases, by lane unless named by port
  int fab_release [LANES];
  bit fab_urgent [LANES];
  int fab_start_gap [LANES];
  int fab_corrupt_beat = -1;
  int fab_repeat [LANES];
  int fab_seq_jump [LANES];
  int fab_watch [LANES];
  int fab_lose_seq [LANES][$];
  bit fab_flow_pinned [LANES];
  logic [7:0] fab_flow_pin [LANES];
  bit fab_interleave [PORTS];
  bit fab_keep_queue = 1'b0;
  int fab_script [PORTS][$];

  // fabric observations, by lane unless named by port
  longint fab_ing_cells [LANES];
  longint fab_ing_gaps [LANES];
  longint fab_egr_sent [LANES];
  longint fab_egr_real [LANES];
  longint fab_corrupt_sent [LANES];
  longint fab_egr_lost [LANES];
  int fab_egr_credits [LANES];
  int fab_ing_held [PORTS];
  longint fab_hec_sent [PORTS];
  longint fab_flow_sent [PORTS];
  longint fab_spacing_sent [PORTS];
  longint fab_quad_at [PORTS][$];
  realtime fab_first_beat_at [PORTS];
  int fab_burst_largest [LANES];

  // error blocks sent on each lane's pcs_tx
  longint tx_error_blocks [LANES];

  // first idle block on each lane's pcs_tx after the last rise of rst_core_n
  realtime core_released_at = -1.0;
  realtime first_idle_at [LANES];

  // measurement window
  realtime window_start = 0.0;
  realtime window_end = 0.0;
  bit latency_enable = 0;
  int latency_max = -1;

  function automatic void fail(input string message);
    fail_count++;
    if (fail_count <= 40 || verbose) begin
      $display("%0.3f ns BENCH FAIL %s", $realtime, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  function automatic logic [7:0] hec8(input logic [55:0] header);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      feedback = crc[7] ^ header[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic logic [63:0] make_header(input logic [7:0] flow, input logic [15:0] seq, input logic [15:0] map, input logic [1:0] beat);
    logic [55:0] fields;
    fields = {flow, seq, map, 14'd0, beat};
    return {fields, hec8(fields)};
  endfunction

  function automatic bit type_valid(input logic [7:0] block_type);
    case (block_type)
      8'h1e, 8'h2d, 8'h33, 8'h4b, 8'h55, 8'h66, 8'h78, 8'h87,
      8'h99, 8'haa, 8'hb4, 8'hcc, 8'hd2, 8'he1, 8'hff: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit is_idle(input block_t block);
    return block.ctrl && block.payload == PAYLOAD_IDLE;
  endfunction

  function automatic bit is_error(input block_t block);
    return block.ctrl && block.payload == PAYLOAD_ERROR;
  endfunction

  function automatic bit is_start(input block_t block);
    return block.ctrl && (block.payload[7:0] == 8'h78 || block.payload[7:0] == 8'h33 || block.payload[7:0] == 8'h66);
  endfunction

  function automatic bit is_terminate(input block_t block);
    if (!block.ctrl) begin
      return 1'b0;
    end
    case (block.payload[7:0])
      8'h87, 8'h99, 8'haa, 8'hb4, 8'hcc, 8'hd2, 8'he1, 8'hff: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // receive checks as the lane applies them
  function automatic block_t rx_transform(input logic [65:0] raw);
    block_t block;
    case (raw[1:0])
      2'b01: block = '{ctrl: 1'b0, payload: raw[65:2]};
      2'b10: block = type_valid(raw[9:2]) ? '{ctrl: 1'b1, payload: raw[65:2]} : BLOCK_ERROR;
      default: block = BLOCK_ERROR;
    endcase
    return block;
  endfunction

  function automatic int port_of(input int lane);
    return lane / LANES_PER_PORT;
  endfunction

  function automatic logic [11:0] lane_reg(input int lane, input logic [11:0] offset);
    return REG_LANE_BASE + 12'(lane * 'h40) + offset;
  endfunction

  function automatic realtime tx_period(input int lane);
    return lane_tx25[lane] ? PERIOD_25G : PERIOD_50G;
  endfunction

endpackage
