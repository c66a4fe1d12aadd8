module sar_ctl_config #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic config_toggle,
  input  logic [WIDTH-1:0] config_ctl,
  output logic [WIDTH-1:0] config_core
);

  logic toggle_sync;
  logic toggle_last;

  sar_sync u_toggle_sync (
    .clk(clk),
    .d(config_toggle),
    .q(toggle_sync)
  );

  // The copies follow the control reset, not the core reset, so a core reset
  // alone keeps the programmed values for the ingress credit counters to load.
  always_ff @(posedge clk) begin
    toggle_last <= toggle_sync;
    if (!rst_n) begin
      config_core <= RESET_VALUE;
    end else if (toggle_sync != toggle_last) begin
      config_core <= config_ctl;
    end
  end

endmodule
