module sar_ctl_ahb
  import sar_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic ahb_transfer,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic write_credits,
  output logic write_ctrl,
  output logic write_fill,
  output logic [2:0] write_lane,
  input  logic [PORTS-1:0][7:0] ing_credits,
  input  logic [LANES-1:0] tx25,
  input  logic [LANES-1:0][7:0] ing_flow,
  input  logic [LANES-1:0][7:0] egr_flow,
  input  logic [LANES-1:0][6:0] fill_low,
  input  logic [LANES-1:0][6:0] fill_high,
  input  logic [LANES-1:0][6:0] play_start,

  output logic counter_request,
  output logic [7:0] counter_select,
  input  logic counter_ack,
  input  logic [31:0] counter_hold,
  input  logic core_running
);

  localparam logic [31:0] ID_VALUE = 32'h5341_5201;

  // address decode
  logic in_global;
  logic in_lane;
  logic is_id;
  logic is_status;
  logic is_credits;
  logic is_ctrl;
  logic is_fill;
  logic is_port_counter;
  logic is_lane_counter;
  logic is_counter;
  logic mapped;
  logic start;
  logic running_sync;

  assign in_global = ahb_haddr[11:8] == 4'h0;
  assign in_lane = ahb_haddr[11:10] == 2'b00 && ahb_haddr[9] != ahb_haddr[8];

  assign is_id = in_global && ahb_haddr[7:2] == 6'h00;
  assign is_status = in_global && ahb_haddr[7:2] == 6'h01;
  assign is_credits = in_global && ahb_haddr[7:2] == 6'h02;
  assign is_port_counter = in_global && ahb_haddr[7:5] == 3'b010 && ahb_haddr[4:2] <= 3'd5;
  assign is_ctrl = in_lane && ahb_haddr[5:2] == 4'd0;
  assign is_fill = in_lane && ahb_haddr[5:2] == 4'd1;
  assign is_lane_counter = in_lane && ahb_haddr[5:2] >= 4'd4 && ahb_haddr[5:2] <= 4'd13;
  assign is_counter = is_port_counter | is_lane_counter;

  assign mapped = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00
                  && (is_id | is_status | is_credits | is_ctrl | is_fill | is_counter);

  assign start = ahb_hsel && ahb_hready && ahb_transfer;

  // core side state and read acknowledge
  logic ack_sync;
  logic ack_last;
  logic ack_seen;

  sar_sync u_running_sync (
    .clk(clk),
    .d(core_running),
    .q(running_sync)
  );

  sar_sync u_ack_sync (
    .clk(clk),
    .d(counter_ack),
    .q(ack_sync)
  );

  assign ack_seen = ack_sync != ack_last;

  // data phase
  logic data_write;
  logic data_id;
  logic data_status;
  logic data_credits;
  logic data_ctrl;
  logic data_fill;
  logic data_counter;
  logic data_unmapped;
  logic data_held;
  logic error_first;
  logic error_second;
  logic pending;
  logic [2:0] data_lane;
  logic [31:0] read_data;

  // Another slave's ready can let an address phase through while this side is in reset. It is held
  // and carried out in the first cycle after the release, and a data phase already under way when the
  // reset comes is dropped. The flags take their first value on an edge with ahb_hready high, which
  // must come during the reset after power-up, so ahb_hready must not be tied to ahb_hreadyout.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      data_id <= start && mapped && is_id;
      data_status <= start && mapped && is_status;
      data_credits <= start && mapped && is_credits;
      data_ctrl <= start && mapped && is_ctrl;
      data_fill <= start && mapped && is_fill;
      data_counter <= start && mapped && is_counter;
      data_unmapped <= start && !mapped;
      data_held <= start && !rst_n;
    end else if (rst_n) begin
      data_held <= 1'b0;
    end else if (!data_held) begin
      data_id <= 1'b0;
      data_status <= 1'b0;
      data_credits <= 1'b0;
      data_ctrl <= 1'b0;
      data_fill <= 1'b0;
      data_counter <= 1'b0;
      data_unmapped <= 1'b0;
    end
  end

  logic replay;

  assign replay = rst_n && data_held;

  // A counter read while the core side is seen in reset is not sent,
  // so a late acknowledge can never complete a later read.
  logic counter_read;
  logic send;

  assign counter_read = start && mapped && is_counter && !ahb_hwrite;
  assign send = (counter_read || (replay && data_counter && !data_write)) && running_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_first <= 1'b0;
      error_second <= 1'b0;
      pending <= 1'b0;
      counter_request <= 1'b0;
    end else begin
      error_first <= start && !mapped;
      error_second <= error_first || (replay && data_unmapped);

      if (send) begin
        pending <= 1'b1;
        counter_request <= !counter_request;
      end else if (ack_seen || !running_sync) begin
        pending <= 1'b0;
      end
    end
  end

  // a read held over the reset keeps its select, because its request leaves after the release
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      data_write <= ahb_hwrite;
      data_lane <= {ahb_haddr[9], ahb_haddr[7:6]};
    end
    if (counter_read && (running_sync || !rst_n)) begin
      counter_select <= {is_port_counter, ahb_haddr[9], ahb_haddr[7:2]};
    end
  end

  // counter value, taken when the acknowledge arrives
  always_ff @(posedge clk) begin
    ack_last <= ack_sync;
    if (start && is_counter) begin
      read_data <= '0;
    end else if (pending && ack_seen && running_sync) begin
      read_data <= counter_hold;
    end
  end

  assign write_credits = data_write && data_credits;
  assign write_ctrl = data_write && data_ctrl;
  assign write_fill = data_write && data_fill;
  assign write_lane = data_lane;

  // a held counter read or error response starts its wait states in the first cycle after the release
  logic replay_wait;

  assign replay_wait = replay && (data_unmapped || (data_counter && !data_write && running_sync));
  assign ahb_hreadyout = rst_n && !(error_first || pending || replay_wait);
  assign ahb_hresp = error_first || error_second || (replay && data_unmapped);

  // read data
  always_comb begin
    ahb_hrdata = '0;
    if (data_id) begin
      ahb_hrdata = ID_VALUE;
    end
    if (data_status) begin
      ahb_hrdata = {31'd0, !running_sync};
    end
    if (data_credits) begin
      ahb_hrdata = {16'd0, ing_credits};
    end
    if (data_ctrl) begin
      ahb_hrdata = {8'd0, egr_flow[data_lane], ing_flow[data_lane], 7'd0, tx25[data_lane]};
    end
    if (data_fill) begin
      ahb_hrdata = {9'd0, play_start[data_lane], 1'b0, fill_high[data_lane], 1'b0, fill_low[data_lane]};
    end
    if (data_counter) begin
      ahb_hrdata = read_data;
    end
  end

endmodule
