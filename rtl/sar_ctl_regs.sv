module sar_ctl_regs
  import sar_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic write_credits,
  input  logic write_ctrl,
  input  logic write_fill,
  input  logic [2:0] write_lane,
  input  logic [23:0] wdata,

  output logic [PORTS-1:0][7:0] ing_credits,
  output logic [LANES-1:0] tx25,
  output logic [LANES-1:0][7:0] ing_flow,
  output logic [LANES-1:0][7:0] egr_flow,
  output logic [LANES-1:0][6:0] fill_low,
  output logic [LANES-1:0][6:0] fill_high,
  output logic [LANES-1:0][6:0] play_start,
  output logic config_toggle,
  output logic config_confirm,
  input  logic confirm_ack
);

  logic resend;
  logic update;
  logic confirm_ack_sync;
  logic confirm_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_credits <= {8'h10, 8'h10};
      for (int lane = 0; lane < LANES; lane++) begin
        tx25[lane] <= 1'b0;
        ing_flow[lane] <= 8'(lane);
        egr_flow[lane] <= 8'(lane);
        fill_low[lane] <= 7'h08;
        fill_high[lane] <= 7'h18;
        play_start[lane] <= 7'h10;
      end
    end else begin
      if (write_credits) begin
        ing_credits <= wdata[15:0];
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (write_ctrl && write_lane == 3'(lane)) begin
          tx25[lane] <= wdata[0];
          ing_flow[lane] <= wdata[15:8];
          egr_flow[lane] <= wdata[23:16];
        end
        if (write_fill && write_lane == 3'(lane)) begin
          fill_low[lane] <= wdata[6:0];
          fill_high[lane] <= wdata[14:8];
          play_start[lane] <= wdata[22:16];
        end
      end
    end
  end

  // copy requests to clk_core
  // The first cycle after reset sends one more request, because the reset values must reach the
  // core copies even when the toggles were already low.
  assign update = resend | write_credits | write_ctrl | write_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend <= 1'b1;
      config_toggle <= 1'b0;
    end else begin
      resend <= 1'b0;
      config_toggle <= config_toggle ^ update;
    end
  end

  // Writes while clk_core is stopped flip config_toggle an even number of times as often as not,
  // so a second toggle is handshaken and flips again only once clk_core has seen it. An update
  // made while it waits is sent after the acknowledge.
  sar_sync u_confirm_ack_sync (
    .clk(clk),
    .d(confirm_ack),
    .q(confirm_ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_confirm <= 1'b0;
      confirm_pending <= 1'b0;
    end else if (confirm_ack_sync == config_confirm) begin
      config_confirm <= config_confirm ^ (update | confirm_pending);
      confirm_pending <= 1'b0;
    end else begin
      confirm_pending <= confirm_pending | update;
    end
  end

endmodule
