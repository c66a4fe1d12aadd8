module sar_ing_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] plain_first;
  logic [WIDTH-1:0] after_grant;

  assign masked = request & after_last;

  // first request above the last grant, else the first of all
  always_comb begin
    logic masked_seen;
    logic plain_seen;
    masked_seen = 1'b0;
    plain_seen = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      masked_first[index] = masked[index] && !masked_seen;
      plain_first[index] = request[index] && !plain_seen;
      masked_seen = masked_seen || masked[index];
      plain_seen = plain_seen || request[index];
    end
  end

  assign grant = (|masked) ? masked_first : plain_first;

  always_comb begin
    logic granted;
    granted = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      after_grant[index] = granted;
      granted = granted || grant[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (|request) begin
      after_last <= after_grant;
    end
  end

endmodule
