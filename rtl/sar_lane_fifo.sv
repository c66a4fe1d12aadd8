module sar_lane_fifo #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 16,
  localparam int ADDR_WIDTH = $clog2(DEPTH),
  localparam int POINTER_WIDTH = $clog2(2 * DEPTH)
) (
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic wr_full,

  input  logic rd_clk,
  input  logic rd_rst_n,
  input  logic rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic rd_empty,
  output logic [POINTER_WIDTH-1:0] rd_count
);

  localparam int OFFSET = ((1 << POINTER_WIDTH) - 2 * DEPTH) / 2;

  function automatic logic [POINTER_WIDTH-1:0] gray_value(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] code;
    for (int i = 0; i < POINTER_WIDTH; i++) begin
      code[i] = ^(gray >> i);
    end
    return code - POINTER_WIDTH'(OFFSET);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] distance(input logic [POINTER_WIDTH-1:0] ahead,
                                                         input logic [POINTER_WIDTH-1:0] behind);
    logic [POINTER_WIDTH:0] diff;
    diff = {1'b0, ahead} - {1'b0, behind};
    if (diff[POINTER_WIDTH]) begin
      diff = diff + (POINTER_WIDTH + 1)'(2 * DEPTH);
    end
    return diff[POINTER_WIDTH-1:0];
  endfunction

  // pointers
  logic [ADDR_WIDTH-1:0] wr_addr;
  logic [POINTER_WIDTH-1:0] wr_value;
  logic [POINTER_WIDTH-1:0] wr_gray;
  logic [ADDR_WIDTH-1:0] rd_addr;
  logic [POINTER_WIDTH-1:0] rd_value;
  logic [POINTER_WIDTH-1:0] rd_gray;
  logic [POINTER_WIDTH-1:0] wr_gray_sync;
  logic [POINTER_WIDTH-1:0] rd_gray_sync;

  sar_lane_fifo_pointer #(
    .DEPTH(DEPTH)
  ) u_wr_pointer (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .advance(wr_en),
    .addr(wr_addr),
    .value(wr_value),
    .gray(wr_gray)
  );

  sar_lane_fifo_pointer #(
    .DEPTH(DEPTH)
  ) u_rd_pointer (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .advance(rd_en),
    .addr(rd_addr),
    .value(rd_value),
    .gray(rd_gray)
  );

  sar_sync #(
    .WIDTH(POINTER_WIDTH)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .d(wr_gray),
    .q(wr_gray_sync)
  );

  sar_sync #(
    .WIDTH(POINTER_WIDTH)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .d(rd_gray),
    .q(rd_gray_sync)
  );

  // levels
  assign wr_full = distance(wr_value, gray_value(rd_gray_sync)) == POINTER_WIDTH'(DEPTH);
  assign rd_empty = wr_gray_sync == rd_gray;
  assign rd_count = distance(gray_value(wr_gray_sync), rd_value);

  // storage
  logic [WIDTH-1:0] entry [DEPTH];

  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      entry[wr_addr] <= wr_data;
    end
  end

  assign rd_data = entry[rd_addr];

endmodule
