module sar_egress
  import sar_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [PORTS-1:0][319:0] fab_egr_data,
  input  logic [PORTS-1:0] fab_egr_valid,
  input  logic [PORTS-1:0][1:0] fab_egr_lane,
  output logic [PORTS-1:0][3:0] fab_egr_credit,

  output logic [LANES-1:0] ebuf_ce,
  output logic [LANES-1:0] ebuf_we,
  output logic [LANES-1:0][5:0] ebuf_addr,
  output logic [LANES-1:0][255:0] ebuf_wdata,
  input  logic [LANES-1:0][255:0] ebuf_rdata,

  output logic edesc_ce,
  output logic edesc_we,
  output logic [7:0] edesc_addr,
  output logic [63:0] edesc_wdata,
  input  logic [63:0] edesc_rdata,

  output logic [LANES-1:0][255:0] egr_data,
  output logic [LANES-1:0][3:0] egr_ctrl,
  output logic [LANES-1:0] egr_valid,
  output logic [LANES-1:0][6:0] egr_level,
  input  logic [LANES-1:0] egr_ready,

  input  logic [LANES-1:0][7:0] cfg_egr_flow,
  input  logic [LANES-1:0][6:0] cfg_play_start,

  output logic [LANES-1:0] ev_egr_cell,
  output logic [LANES-1:0] ev_egr_lost,
  output logic [LANES-1:0] ev_egr_drop,
  output logic [PORTS-1:0] ev_hec_error,
  output logic [PORTS-1:0] ev_flow_miss,
  output logic [PORTS-1:0] ev_spacing_error
);

  logic [PORTS-1:0] beat_valid;
  logic [PORTS-1:0][1:0] beat_lane;
  logic [PORTS-1:0][1:0] beat_word;
  logic [PORTS-1:0][255:0] beat_data;
  logic [PORTS-1:0][15:0] beat_seq;
  logic [PORTS-1:0][15:0] beat_map;
  logic [PORTS-1:0][15:0] beat_offset;
  logic [PORTS-1:0] beat_hec_bad;
  logic [PORTS-1:0] beat_flow_bad;

  logic [PORTS-1:0] write_valid;
  logic [PORTS-1:0][1:0] write_lane;
  logic [PORTS-1:0][5:0] write_addr;
  logic [PORTS-1:0][255:0] write_data;
  logic [PORTS-1:0] bus_valid;
  logic [PORTS-1:0][1:0] bus_lane;
  logic [PORTS-1:0][5:0] bus_addr;
  logic [PORTS-1:0][255:0] bus_data;

  logic [LANES-1:0][15:0] expected;
  logic [LANES-1:0] expected_moved;
  logic [LANES-1:0][4:0] head_index;
  logic [LANES-1:0][4:0] fetch_index;
  logic [LANES-1:0] head_request;
  logic [LANES-1:0] play_start;
  logic [LANES-1:0] play_release;
  logic [LANES-1:0][3:0] play_slot;
  logic [LANES-1:0] play_idle;
  logic [LANES-1:0][31:0] arrived;
  logic [LANES-1:0] window_set;
  logic [LANES-1:0] window_drain;
  logic [LANES-1:0] expected_load;
  logic [LANES-1:0][15:0] expected_value;
  logic [LANES-1:0] stored;
  logic [LANES-1:0] head_grant;
  logic [LANES-1:0] head_load;
  logic [LANES-1:0] drop;
  logic [LANES-1:0] write_busy;
  logic [LANES-1:0] read;
  logic [LANES-1:0][5:0] read_addr;
  logic [LANES-1:0] credit;

  // parsers
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    sar_egr_parser u_parser (
      .clk(clk),
      .rst_n(rst_n),
      .fab_data(fab_egr_data[port]),
      .fab_valid(fab_egr_valid[port]),
      .fab_lane(fab_egr_lane[port]),
      .cfg_egr_flow(cfg_egr_flow[port * LANES_PER_PORT +: LANES_PER_PORT]),
      .expected(expected[port * LANES_PER_PORT +: LANES_PER_PORT]),
      .beat_valid(beat_valid[port]),
      .beat_lane(beat_lane[port]),
      .beat_word(beat_word[port]),
      .beat_data(beat_data[port]),
      .beat_seq(beat_seq[port]),
      .beat_map(beat_map[port]),
      .beat_offset(beat_offset[port]),
      .beat_hec_bad(beat_hec_bad[port]),
      .beat_flow_bad(beat_flow_bad[port]),
      .ev_spacing_error(ev_spacing_error[port])
    );

    assign fab_egr_credit[port] = credit[port * LANES_PER_PORT +: LANES_PER_PORT];
  end

  // writer
  sar_egr_writer u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_lane(beat_lane),
    .beat_word(beat_word),
    .beat_data(beat_data),
    .beat_seq(beat_seq),
    .beat_map(beat_map),
    .beat_offset(beat_offset),
    .beat_hec_bad(beat_hec_bad),
    .beat_flow_bad(beat_flow_bad),
    .bus_valid(write_valid),
    .bus_lane(write_lane),
    .bus_addr(write_addr),
    .bus_data(write_data),
    .edesc_ce(edesc_ce),
    .edesc_we(edesc_we),
    .edesc_addr(edesc_addr),
    .edesc_wdata(edesc_wdata),
    .expected_moved(expected_moved),
    .head_index(head_index),
    .fetch_index(fetch_index),
    .head_request(head_request),
    .play_start(play_start),
    .play_release(play_release),
    .play_slot(play_slot),
    .play_idle(play_idle),
    .arrived(arrived),
    .window_set(window_set),
    .window_drain(window_drain),
    .expected_load(expected_load),
    .expected_value(expected_value),
    .stored(stored),
    .head_grant(head_grant),
    .head_load(head_load),
    .drop(drop),
    .ev_egr_cell(ev_egr_cell),
    .ev_egr_drop(ev_egr_drop),
    .ev_hec_error(ev_hec_error),
    .ev_flow_miss(ev_flow_miss)
  );

  // lanes 4 to 7 get one register on their write route, placed in the channel above the buffers
  assign bus_valid[0] = write_valid[0];
  assign bus_lane[0] = write_lane[0];
  assign bus_addr[0] = write_addr[0];
  assign bus_data[0] = write_data[0];

  sar_egr_far_route #(
    .WIDTH(1 + 2 + 6 + 256)
  ) u_far_route (
    .clk(clk),
    .near({write_valid[1], write_lane[1], write_addr[1], write_data[1]}),
    .far({bus_valid[1], bus_lane[1], bus_addr[1], bus_data[1]})
  );

  // lane buffers, playout and credits
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int PORT = lane / LANES_PER_PORT;

    // beat writes win, and the spacing rule keeps a read waiting at most one cycle
    assign write_busy[lane] = bus_valid[PORT] && bus_lane[PORT] == 2'(lane % LANES_PER_PORT);
    assign ebuf_ce[lane] = write_busy[lane] || read[lane];
    assign ebuf_we[lane] = write_busy[lane];
    assign ebuf_addr[lane] = write_busy[lane] ? bus_addr[PORT] : read_addr[lane];
    assign ebuf_wdata[lane] = bus_data[PORT];

    sar_egr_playout u_playout (
      .clk(clk),
      .rst_n(rst_n),
      .egr_ready(egr_ready[lane]),
      .egr_data(egr_data[lane]),
      .egr_ctrl(egr_ctrl[lane]),
      .egr_valid(egr_valid[lane]),
      .egr_level(egr_level[lane]),
      .cfg_play_start(cfg_play_start[lane]),
      .write_busy(write_busy[lane]),
      .read(read[lane]),
      .read_addr(read_addr[lane]),
      .read_data(ebuf_rdata[lane]),
      .arrived(arrived[lane]),
      .window_set(window_set[lane]),
      .window_drain(window_drain[lane]),
      .expected_load(expected_load[lane]),
      .expected_value(expected_value[lane]),
      .stored(stored[lane]),
      .head_grant(head_grant[lane]),
      .head_load(head_load[lane]),
      .head_data(edesc_rdata),
      .store_address(edesc_addr),
      .store_data(edesc_wdata),
      .expected(expected[lane]),
      .expected_moved(expected_moved[lane]),
      .head_index(head_index[lane]),
      .fetch_index(fetch_index[lane]),
      .head_request(head_request[lane]),
      .play_start(play_start[lane]),
      .play_release(play_release[lane]),
      .play_slot(play_slot[lane]),
      .play_idle(play_idle[lane]),
      .ev_egr_lost(ev_egr_lost[lane])
    );

    sar_egr_credit u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .drop(drop[lane]),
      .release_slot(play_release[lane]),
      .credit(credit[lane])
    );
  end

endmodule
