module sar_lane_pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,

  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic toggle;
  logic toggle_sync;
  logic toggle_seen;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= toggle ^ src_pulse;
    end
  end

  sar_sync u_toggle_sync (
    .clk(dst_clk),
    .d(toggle),
    .q(toggle_sync)
  );

  always_ff @(posedge dst_clk) begin
    toggle_seen <= toggle_sync;
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_pulse <= 1'b0;
    end else begin
      dst_pulse <= toggle_sync ^ toggle_seen;
    end
  end

endmodule
