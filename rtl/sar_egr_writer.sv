module sar_egr_writer
  import sar_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [PORTS-1:0] beat_valid,
  input  logic [PORTS-1:0][1:0] beat_lane,
  input  logic [PORTS-1:0][1:0] beat_word,
  input  logic [PORTS-1:0][255:0] beat_data,
  input  logic [PORTS-1:0][15:0] beat_seq,
  input  logic [PORTS-1:0][15:0] beat_map,
  input  logic [PORTS-1:0][15:0] beat_offset,
  input  logic [PORTS-1:0] beat_hec_bad,
  input  logic [PORTS-1:0] beat_flow_bad,

  output logic [PORTS-1:0] bus_valid,
  output logic [PORTS-1:0][1:0] bus_lane,
  output logic [PORTS-1:0][5:0] bus_addr,
  output logic [PORTS-1:0][255:0] bus_data,

  output logic edesc_ce,
  output logic edesc_we,
  output logic [7:0] edesc_addr,
  output logic [63:0] edesc_wdata,

  input  logic [LANES-1:0] expected_moved,
  input  logic [LANES-1:0][4:0] head_index,
  input  logic [LANES-1:0][4:0] fetch_index,
  input  logic [LANES-1:0] head_request,
  input  logic [LANES-1:0] play_start,
  input  logic [LANES-1:0] play_release,
  input  logic [LANES-1:0][3:0] play_slot,
  input  logic [LANES-1:0] play_idle,

  output logic [LANES-1:0][31:0] arrived,
  output logic [LANES-1:0] window_set,
  output logic [LANES-1:0] window_drain,
  output logic [LANES-1:0] expected_load,
  output logic [LANES-1:0][15:0] expected_value,
  output logic [LANES-1:0] stored,
  output logic [LANES-1:0] head_grant,
  output logic [LANES-1:0] head_load,
  output logic [LANES-1:0] drop,

  output logic [LANES-1:0] ev_egr_cell,
  output logic [LANES-1:0] ev_egr_drop,
  output logic [PORTS-1:0] ev_hec_error,
  output logic [PORTS-1:0] ev_flow_miss
);

  localparam logic [1:0] SYNC_UNSET = 2'd0;
  localparam logic [1:0] SYNC_RUN = 2'd1;
  localparam logic [1:0] SYNC_DRAIN = 2'd2;

  // lane state
  logic [LANES-1:0][15:0] free;
  logic [LANES-1:0][3:0] first_free;
  logic [LANES-1:0] any_free;
  logic [LANES-1:0][3:0] cell_slot;
  logic [LANES-1:0] cell_has_slot;
  logic [LANES-1:0] pending_valid;
  logic [LANES-1:0][15:0] pending_seq;
  logic [LANES-1:0][4:0] pending_index;
  logic [LANES-1:0][3:0] pending_slot;
  logic [LANES-1:0][15:0] pending_map;
  logic [LANES-1:0][1:0] sync;
  logic [LANES-1:0] candidate_valid;
  logic [LANES-1:0][15:0] candidate_next;

  // cell decision per port
  logic [PORTS-1:0] first_beat;
  logic [PORTS-1:0] last_beat;
  logic [PORTS-1:0][3:0] slot_now;
  logic [PORTS-1:0] has_slot;
  logic [PORTS-1:0][4:0] seq_index;
  logic [PORTS-1:0] held;
  logic [PORTS-1:0] in_window;
  logic [PORTS-1:0] accepted;
  logic [PORTS-1:0] store;
  logic [PORTS-1:0] port_drop;
  logic [PORTS-1:0] outside;
  logic [PORTS-1:0] window_move;

  for (genvar port = 0; port < PORTS; port++) begin : g_decide
    logic [2:0] lane;
    logic [15:0] offset;
    logic [1:0] lane_sync;
    logic [31:0] lane_arrived;
    logic [4:0] lane_pending_index;

    assign lane = {port[0], beat_lane[port]};
    assign offset = beat_offset[port];
    assign lane_sync = sync[lane];
    assign lane_arrived = arrived[lane];
    assign lane_pending_index = pending_index[lane];

    assign first_beat[port] = beat_valid[port] && beat_word[port] == 2'd0;
    assign last_beat[port] = beat_valid[port] && beat_word[port] == 2'd3;
    assign slot_now[port] = first_beat[port] ? first_free[lane] : cell_slot[lane];
    assign has_slot[port] = first_beat[port] ? any_free[lane] : cell_has_slot[lane];
    assign seq_index[port] = beat_seq[port][4:0];
    assign held[port] = lane_arrived[seq_index[port]] || (pending_valid[lane] && lane_pending_index == seq_index[port]);

    // the offset was taken against E a cycle ago, so an advance since then takes one off
    assign in_window[port] = expected_moved[lane] ? (offset[15:5] == '0 && offset[4:0] != '0) || offset == 16'd32 : offset[15:5] == '0;

    assign accepted[port] = !beat_hec_bad[port] && !beat_flow_bad[port];
    assign store[port] = last_beat[port] && accepted[port] && has_slot[port] && !pending_valid[lane]
                         && (lane_sync == SYNC_UNSET || (lane_sync == SYNC_RUN && in_window[port] && !held[port]));
    assign port_drop[port] = last_beat[port] && !store[port];
    assign outside[port] = last_beat[port] && accepted[port] && lane_sync == SYNC_RUN && !in_window[port];
    assign window_move[port] = outside[port] && candidate_valid[lane] && beat_seq[port] == candidate_next[lane];
  end

  // buffer write bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        bus_valid[port] <= beat_valid[port] && has_slot[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      bus_lane[port] <= beat_lane[port];
      bus_addr[port] <= {slot_now[port], beat_word[port]};
      bus_data[port] <= beat_data[port];
    end
  end

  // descriptor ram: pending writes in the order their cells ended, then head reads round robin
  logic [LANES-1:0][2:0] write_order;
  logic [3:0] order_head;
  logic [3:0] order_tail;
  logic [PORTS-1:0][3:0] order_slot;
  logic [LANES-1:0] read_request;
  logic [LANES-1:0] read_grant;
  logic [2:0] read_pointer;
  logic [2:0] write_lane_pick;
  logic [2:0] read_lane_pick;
  logic write_any;
  logic read_any;
  logic command_write;
  logic [2:0] command_lane;
  logic read_return;
  logic [2:0] read_return_lane;
  logic [LANES-1:0] read_grant_last;
  logic [15:0] write_pick_seq;

  // a lane with a pending descriptor stores no cell, so the eight entries never overflow
  assign order_slot[0] = order_tail;
  assign order_slot[1] = order_tail + 4'(store[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
    end else begin
      order_head <= order_head + 4'(write_any);
      order_tail <= order_slot[1] + 4'(store[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (store[port]) begin
        write_order[order_slot[port][2:0]] <= {1'(port), beat_lane[port]};
      end
    end
  end

  assign write_any = order_head != order_tail;
  assign write_lane_pick = write_order[order_head[2:0]];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_request[lane] = head_request[lane] && !read_grant_last[lane];
    end
  end

  sar_egr_round_robin u_read_arbiter (
    .request(read_request),
    .pointer(read_pointer),
    .any(read_any),
    .pick(read_lane_pick)
  );

  always_comb begin
    read_grant = '0;
    if (!write_any && read_any) begin
      read_grant[read_lane_pick] = 1'b1;
    end
  end

  assign head_grant = read_grant;
  assign write_pick_seq = pending_seq[write_lane_pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edesc_ce <= 1'b0;
      edesc_we <= 1'b0;
      read_pointer <= '0;
      read_return <= 1'b0;
      read_grant_last <= '0;
    end else begin
      edesc_ce <= write_any || read_any;
      edesc_we <= write_any;
      if (!write_any && read_any) begin
        read_pointer <= read_lane_pick + 3'd1;
      end
      read_return <= edesc_ce && !edesc_we;
      read_grant_last <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    command_lane <= write_any ? write_lane_pick : read_lane_pick;
    edesc_addr <= write_any ? {write_lane_pick, write_pick_seq[4:0]} : {read_lane_pick, fetch_index[read_lane_pick]};
    edesc_wdata <= {28'd0, pending_map[write_lane_pick], pending_slot[write_lane_pick], write_pick_seq};
    read_return_lane <= command_lane;
  end

  assign command_write = edesc_ce && edesc_we;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      stored[lane] = command_write && command_lane == 3'(lane);
      head_load[lane] = read_return && read_return_lane == 3'(lane);
    end
  end

  // lane state updates, each lane from its own port
  logic [LANES-1:0] cell_stored;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int PORT = lane / LANES_PER_PORT;
    localparam logic [1:0] PORT_LANE = 2'(lane % LANES_PER_PORT);

    logic mine;
    logic lane_store;
    logic lane_drop;
    logic [15:0] allocate_mask;
    logic [15:0] drop_mask;
    logic [15:0] play_mask;
    logic [15:0] free_next;
    logic [31:0] set_mask;
    logic [31:0] clear_mask;
    logic drained;

    assign mine = beat_valid[PORT] && beat_lane[PORT] == PORT_LANE;
    assign lane_store = mine && store[PORT];
    assign lane_drop = mine && port_drop[PORT];
    assign allocate_mask = mine && first_beat[PORT] && any_free[lane] ? 16'(1) << first_free[lane] : '0;
    assign drop_mask = lane_drop && has_slot[PORT] ? 16'(1) << slot_now[PORT] : '0;
    assign play_mask = play_release[lane] ? 16'(1) << play_slot[lane] : '0;
    assign free_next = (free[lane] & ~allocate_mask) | drop_mask | play_mask;
    assign set_mask = stored[lane] ? 32'(1) << pending_index[lane] : '0;
    assign clear_mask = play_start[lane] ? 32'(1) << head_index[lane] : '0;
    assign drained = sync[lane] == SYNC_DRAIN && arrived[lane] == '0 && !pending_valid[lane] && play_idle[lane];

    assign any_free[lane] = free[lane] != '0;
    assign pending_index[lane] = pending_seq[lane][4:0];

    always_comb begin
      first_free[lane] = '0;
      for (int slot = 15; slot >= 0; slot--) begin
        if (free[lane][slot]) begin
          first_free[lane] = 4'(slot);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free[lane] <= '1;
        cell_has_slot[lane] <= 1'b0;
        arrived[lane] <= '0;
        pending_valid[lane] <= 1'b0;
        sync[lane] <= SYNC_UNSET;
        candidate_valid[lane] <= 1'b0;
      end else begin
        free[lane] <= free_next;
        if (mine && first_beat[PORT]) begin
          cell_has_slot[lane] <= any_free[lane];
        end
        arrived[lane] <= (arrived[lane] | set_mask) & ~clear_mask;
        if (lane_store) begin
          pending_valid[lane] <= 1'b1;
        end else if (stored[lane]) begin
          pending_valid[lane] <= 1'b0;
        end
        if (lane_store && sync[lane] == SYNC_UNSET) begin
          sync[lane] <= SYNC_RUN;
        end else if (mine && window_move[PORT]) begin
          sync[lane] <= SYNC_DRAIN;
        end else if (drained) begin
          sync[lane] <= SYNC_UNSET;
        end
        if (mine && window_move[PORT]) begin
          candidate_valid[lane] <= 1'b0;
        end else if (mine && outside[PORT]) begin
          candidate_valid[lane] <= 1'b1;
        end else if (mine && last_beat[PORT] && accepted[PORT]) begin
          candidate_valid[lane] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (mine && first_beat[PORT]) begin
        cell_slot[lane] <= first_free[lane];
      end
      if (lane_store) begin
        pending_seq[lane] <= beat_seq[PORT];
        pending_slot[lane] <= slot_now[PORT];
        pending_map[lane] <= beat_map[PORT];
      end
      if (mine && outside[PORT]) begin
        candidate_next[lane] <= beat_seq[PORT] + 16'd1;
      end
    end

    assign window_set[lane] = sync[lane] != SYNC_UNSET;
    assign window_drain[lane] = sync[lane] == SYNC_DRAIN;
    assign expected_load[lane] = lane_store && sync[lane] == SYNC_UNSET;
    assign expected_value[lane] = beat_seq[PORT];
    assign drop[lane] = lane_drop;
    assign cell_stored[lane] = lane_store;
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_egr_cell <= '0;
      ev_egr_drop <= '0;
      ev_hec_error <= '0;
      ev_flow_miss <= '0;
    end else begin
      ev_egr_cell <= cell_stored;
      ev_egr_drop <= drop;
      for (int port = 0; port < PORTS; port++) begin
        ev_hec_error[port] <= port_drop[port] && beat_hec_bad[port];
        ev_flow_miss[port] <= port_drop[port] && !beat_hec_bad[port] && beat_flow_bad[port];
      end
    end
  end

endmodule
