module sar_lane_pulse_sync #(
  parameter int WIDTH = 8
) (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,

  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  // Events are counted in Gray code, which crosses bit by bit, and the destination sends one pulse a
  // cycle until its own count meets the source's. Events while dst_clk is stopped therefore wait,
  // up to 2^WIDTH - 1 of them.
  function automatic logic [WIDTH-1:0] gray_to_binary(input logic [WIDTH-1:0] gray);
    logic [WIDTH-1:0] binary;
    binary[WIDTH-1] = gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] gray;
  logic [WIDTH-1:0] next_count;
  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] source_count;
  logic [WIDTH-1:0] passed;

  // source count
  assign next_count = gray_to_binary(gray) + 1'b1;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      gray <= '0;
    end else if (src_pulse) begin
      gray <= next_count ^ (next_count >> 1);
    end
  end

  sar_sync #(
    .WIDTH(WIDTH)
  ) u_gray_sync (
    .clk(dst_clk),
    .d(gray),
    .q(gray_sync)
  );

  // the count follows the source's in reset, so events before the release are not sent
  assign source_count = gray_to_binary(gray_sync);

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      passed <= source_count;
      dst_pulse <= 1'b0;
    end else begin
      dst_pulse <= passed != source_count;
      if (passed != source_count) begin
        passed <= passed + 1'b1;
      end
    end
  end

endmodule
