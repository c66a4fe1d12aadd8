module sar_ctl_config #(
  parameter int WIDTH = 1
) (
  input  logic clk,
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

  // The copies have no reset, so a core reset keeps the programmed values,
  // which the ingress loads into its credit counters during that reset.
  always_ff @(posedge clk) begin
    toggle_last <= toggle_sync;
    if (toggle_sync != toggle_last) begin
      config_core <= config_ctl;
    end
  end

endmodule
