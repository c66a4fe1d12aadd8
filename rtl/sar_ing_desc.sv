module sar_ing_desc
  import sar_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [LANES-1:0] write_request,
  input  logic [LANES-1:0][63:0] descriptor,
  input  logic [LANES-1:0][3:0] write_slot,
  output logic [LANES-1:0] write_grant,

  input  logic [LANES-1:0] read_request,
  input  logic [LANES-1:0][3:0] read_slot,
  output logic [LANES-1:0] read_grant,
  output logic [LANES-1:0] read_return,

  output logic idesc_ce,
  output logic idesc_we,
  output logic [6:0] idesc_addr,
  output logic [63:0] idesc_wdata
);

  logic writing;
  logic [LANES-1:0] read_eligible;
  logic [2:0] write_lane;
  logic [2:0] read_lane;
  logic [3:0] slot;
  logic [63:0] write_data;
  logic return_valid;
  logic [2:0] return_lane;
  logic [39:0] wdata_high;
  logic [7:0] wdata_hec;

  // pending writes go before reads, so a read never finds its entry unwritten
  assign writing = |write_request;
  assign read_eligible = read_request & {LANES{!writing}};

  sar_ing_arbiter #(
    .WIDTH(LANES)
  ) u_write_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(write_request),
    .grant(write_grant)
  );

  sar_ing_arbiter #(
    .WIDTH(LANES)
  ) u_read_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(read_eligible),
    .grant(read_grant)
  );

  always_comb begin
    write_lane = 3'd0;
    read_lane = 3'd0;
    write_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_grant[lane]) begin
        write_lane = 3'(lane);
      end
      if (read_grant[lane]) begin
        read_lane = 3'(lane);
      end
      write_data = write_data | (descriptor[lane] & {64{write_grant[lane]}});
    end
  end

  // the write count has already passed the completed cell
  assign slot = writing ? write_slot[write_lane] - 4'd1 : read_slot[read_lane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idesc_ce <= 1'b0;
      idesc_we <= 1'b0;
      idesc_addr <= 7'd0;
      return_valid <= 1'b0;
    end else begin
      idesc_ce <= writing || |read_grant;
      idesc_we <= writing;
      idesc_addr <= {writing ? write_lane : read_lane, slot};
      return_valid <= idesc_ce && !idesc_we;
    end
  end

  always_ff @(posedge clk) begin
    if (writing) begin
      wdata_high <= write_data[63:24];
      wdata_hec <= write_data[7:0];
    end
    return_lane <= idesc_addr[6:4];
  end

  assign idesc_wdata = {wdata_high, 16'h0000, wdata_hec};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_return
    assign read_return[lane] = return_valid && return_lane == 3'(lane);
  end

endmodule
