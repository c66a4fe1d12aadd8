module sar_ing_desc
  import sar_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [LANES-1:0] cell_done,
  input  logic [LANES-1:0][39:0] descriptor,
  input  logic [LANES-1:0][3:0] write_slot,

  input  logic [LANES-1:0] read_request,
  input  logic [LANES-1:0][3:0] read_slot,
  output logic [LANES-1:0] read_grant,
  output logic [LANES-1:0] read_return,

  output logic idesc_ce,
  output logic idesc_we,
  output logic [6:0] idesc_addr,
  output logic [63:0] idesc_wdata
);

  logic [LANES-1:0] pending;
  logic [LANES-1:0][39:0] pending_descriptor;
  logic [LANES-1:0][3:0] pending_slot;
  logic [LANES-1:0] write_grant;
  logic writing;
  logic [LANES-1:0] read_eligible;
  logic [2:0] write_lane;
  logic [2:0] read_lane;
  logic [3:0] slot;
  logic [39:0] write_data;
  logic return_valid;
  logic [2:0] return_lane;
  logic [39:0] wdata;

  // one pending descriptor a lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~write_grant) | cell_done;
    end
  end

  // The descriptor and its slot are taken when the cell completes, because the grant can come in
  // the cycle in which the writer already holds the lane's next cell.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (cell_done[lane]) begin
        pending_descriptor[lane] <= descriptor[lane];
        pending_slot[lane] <= write_slot[lane] - 4'd1;
      end
    end
  end

  // pending writes go before reads, so a read never finds its entry unwritten
  assign writing = |pending;
  assign read_eligible = read_request & {LANES{!writing}};

  sar_ing_arbiter #(
    .WIDTH(LANES)
  ) u_write_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(pending),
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
      write_data = write_data | (pending_descriptor[lane] & {40{write_grant[lane]}});
    end
  end

  assign slot = writing ? pending_slot[write_lane] : read_slot[read_lane];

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
      wdata <= write_data;
    end
    return_lane <= idesc_addr[6:4];
  end

  // sequence, map and hec in their header positions, with no flow
  assign idesc_wdata = {8'h00, wdata[39:8], 16'h0000, wdata[7:0]};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_return
    assign read_return[lane] = return_valid && return_lane == 3'(lane);
  end

endmodule
