module sar_ctl_config #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic config_toggle,
  input  logic config_confirm,
  output logic confirm_ack,
  input  logic [WIDTH-1:0] config_ctl,
  output logic [WIDTH-1:0] config_core
);

  logic toggle_sync;
  logic toggle_last;
  logic confirm_sync;

  sar_sync u_toggle_sync (
    .clk(clk),
    .d(config_toggle),
    .q(toggle_sync)
  );

  sar_sync u_confirm_sync (
    .clk(clk),
    .d(config_confirm),
    .q(confirm_sync)
  );

  // The copies follow the control reset, not the core reset, so a core reset
  // alone keeps the programmed values for the ingress credit counters to load.
  always_ff @(posedge clk) begin
    toggle_last <= toggle_sync;
    confirm_ack <= confirm_sync;
    if (!rst_n) begin
      config_core <= RESET_VALUE;
    end else if (toggle_sync != toggle_last || confirm_sync != confirm_ack) begin
      config_core <= config_ctl;
    end
  end

endmodule
