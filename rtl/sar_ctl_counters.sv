module sar_ctl_counters
  import sar_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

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
  input  logic [PORTS-1:0] ev_spacing_error,

  input  logic counter_request,
  input  logic [7:0] counter_select,
  output logic counter_ack,
  output logic [31:0] counter_hold,
  output logic core_running
);

  // event registers
  logic [LANES-1:0][2:0] error_add;
  logic [LANES-1:0][13:5] lane_event;
  logic [5:0] port_event;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      error_add[lane] <= ing_valid[lane] ? ing_errors[lane] : 3'd0;
      lane_event[lane] <= {sts_tx_underrun[lane], sts_idle_delete[lane], sts_idle_insert[lane],
                           ev_egr_drop[lane], ev_egr_lost[lane], ev_egr_cell[lane],
                           ev_ing_drop[lane], ev_ing_cell[lane], sts_rx_overflow[lane]};
    end
    port_event <= {ev_spacing_error, ev_flow_miss, ev_hec_error};
  end

  // counters, indexed by register word offset
  logic [31:0] lane_count [LANES][13:4];
  logic [31:0] port_count [6];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_count[lane][4] <= '0;
      end else begin
        lane_count[lane][4] <= lane_count[lane][4] + 32'(error_add[lane]);
      end
    end

    for (genvar offset = 5; offset <= 13; offset++) begin : g_event
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lane_count[lane][offset] <= '0;
        end else begin
          lane_count[lane][offset] <= lane_count[lane][offset] + 32'(lane_event[lane][offset]);
        end
      end
    end
  end

  for (genvar index = 0; index < 6; index++) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_count[index] <= '0;
      end else begin
        port_count[index] <= port_count[index] + 32'(port_event[index]);
      end
    end
  end

  // read request from clk_ctl
  logic request_sync;
  logic request_last;
  logic take;
  logic [7:0] select;
  logic [1:0] capture;

  sar_sync u_request_sync (
    .clk(clk),
    .d(counter_request),
    .q(request_sync)
  );

  // A request that arrives during reset is dropped, because request_last
  // follows the synchronizer in every cycle.
  assign take = rst_n & (request_sync ^ request_last);

  always_ff @(posedge clk) begin
    request_last <= request_sync;
    if (take) begin
      select <= counter_select;
    end
  end

  // selection, two stages
  logic [2:0][31:0] group_value;

  always_ff @(posedge clk) begin
    group_value[0] <= lane_count[{1'b0, select[5:4]}][select[3:0]];
    group_value[1] <= lane_count[{1'b1, select[5:4]}][select[3:0]];
    group_value[2] <= port_count[select[2:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 2'b00;
      counter_hold <= '0;
      counter_ack <= 1'b0;
      core_running <= 1'b0;
    end else begin
      capture <= {capture[0], take};
      if (capture[1]) begin
        counter_hold <= select[7] ? group_value[2] : group_value[select[6]];
      end
      counter_ack <= counter_ack ^ capture[1];
      core_running <= 1'b1;
    end
  end

endmodule
