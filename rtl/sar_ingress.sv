module sar_ingress
  import sar_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [LANES-1:0][255:0] ing_data,
  input  logic [LANES-1:0][3:0] ing_ctrl,
  input  logic [LANES-1:0] ing_valid,

  output logic [LANES-1:0] ibuf_ce,
  output logic [LANES-1:0] ibuf_we,
  output logic [LANES-1:0][5:0] ibuf_addr,
  output logic [LANES-1:0][255:0] ibuf_wdata,
  input  logic [LANES-1:0][255:0] ibuf_rdata,

  output logic idesc_ce,
  output logic idesc_we,
  output logic [6:0] idesc_addr,
  output logic [63:0] idesc_wdata,
  input  logic [63:0] idesc_rdata,

  output logic [PORTS-1:0][319:0] fab_ing_data,
  output logic [PORTS-1:0] fab_ing_valid,
  input  logic [PORTS-1:0] fab_ing_credit,

  input  logic [LANES-1:0][7:0] cfg_ing_flow,
  input  logic [PORTS-1:0][7:0] cfg_ing_credits,

  output logic [LANES-1:0] ev_ing_cell,
  output logic [LANES-1:0] ev_ing_drop
);

  logic [LANES-1:0][6:0] write_count;
  logic [LANES-1:0][4:0] read_cell;
  logic [LANES-1:0] hold_next;
  logic [LANES-1:0] cell_done;
  logic [LANES-1:0][63:0] descriptor;
  logic [LANES-1:0] desc_pending;
  logic [LANES-1:0] desc_taken;
  logic [LANES-1:0][3:0] write_slot;
  logic [LANES-1:0] desc_request;
  logic [LANES-1:0][3:0] desc_slot;
  logic [LANES-1:0] desc_grant;
  logic [LANES-1:0] desc_return;

  logic [PORTS-1:0] read_valid;
  logic [PORTS-1:0][1:0] read_lane;
  logic [PORTS-1:0][5:0] read_addr;
  logic [PORTS-1:0][255:0] near_data;
  logic [PORTS-1:0][255:0] return_data;

  // lane writers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int PORT = lane / LANES_PER_PORT;
    localparam int PORT_LANE = lane % LANES_PER_PORT;

    sar_ing_writer u_writer (
      .clk(clk),
      .rst_n(rst_n),
      .ing_data(ing_data[lane]),
      .ing_ctrl(ing_ctrl[lane]),
      .ing_valid(ing_valid[lane]),
      .cfg_flow(cfg_ing_flow[lane]),
      .read_enable(read_valid[PORT] && read_lane[PORT] == 2'(PORT_LANE)),
      .read_addr(read_addr[PORT]),
      .read_cell(read_cell[lane]),
      .write_count(write_count[lane]),
      .buf_ce(ibuf_ce[lane]),
      .buf_we(ibuf_we[lane]),
      .buf_addr(ibuf_addr[lane]),
      .buf_wdata(ibuf_wdata[lane]),
      .cell_done(cell_done[lane]),
      .descriptor(descriptor[lane]),
      .desc_pending(desc_pending[lane]),
      .desc_taken(desc_taken[lane]),
      .hold_next(hold_next[lane]),
      .ev_drop(ev_ing_drop[lane])
    );

    assign write_slot[lane] = write_count[lane][5:2];
  end

  // one read bus a port out of the buffer band
  for (genvar port = 0; port < PORTS; port++) begin : g_gather
    sar_ing_gather u_gather (
      .clk(clk),
      .buf_rdata(ibuf_rdata[port*LANES_PER_PORT +: LANES_PER_PORT]),
      .read_lane(read_lane[port]),
      .return_data(near_data[port])
    );
  end

  assign return_data[0] = near_data[0];

  // port 1 is too far from lanes 4 to 7 for one cycle, so its read bus takes a register in the channel
  sar_ing_route u_far_route (
    .clk(clk),
    .near_data(near_data[1]),
    .far_data(return_data[1])
  );

  // beat schedulers
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    sar_ing_port #(
      .FAR(port)
    ) u_port (
      .clk(clk),
      .rst_n(rst_n),
      .cell_done(cell_done[port*LANES_PER_PORT +: LANES_PER_PORT]),
      .descriptor(descriptor[port*LANES_PER_PORT +: LANES_PER_PORT]),
      .write_count(write_count[port*LANES_PER_PORT +: LANES_PER_PORT]),
      .read_cell(read_cell[port*LANES_PER_PORT +: LANES_PER_PORT]),
      .hold_next(hold_next[port*LANES_PER_PORT +: LANES_PER_PORT]),
      .read_valid(read_valid[port]),
      .read_lane(read_lane[port]),
      .read_addr(read_addr[port]),
      .return_data(return_data[port]),
      .desc_request(desc_request[port*LANES_PER_PORT +: LANES_PER_PORT]),
      .desc_slot(desc_slot[port*LANES_PER_PORT +: LANES_PER_PORT]),
      .desc_grant(desc_grant[port*LANES_PER_PORT +: LANES_PER_PORT]),
      .desc_return(desc_return[port*LANES_PER_PORT +: LANES_PER_PORT]),
      .desc_header(idesc_rdata[63:24]),
      .desc_hec(idesc_rdata[7:0]),
      .fab_data(fab_ing_data[port]),
      .fab_valid(fab_ing_valid[port]),
      .fab_credit(fab_ing_credit[port]),
      .cfg_credits(cfg_ing_credits[port]),
      .ev_cell(ev_ing_cell[port*LANES_PER_PORT +: LANES_PER_PORT])
    );
  end

  // descriptor ram
  sar_ing_desc u_desc (
    .clk(clk),
    .rst_n(rst_n),
    .write_request(desc_pending),
    .descriptor(descriptor),
    .write_slot(write_slot),
    .write_grant(desc_taken),
    .read_request(desc_request),
    .read_slot(desc_slot),
    .read_grant(desc_grant),
    .read_return(desc_return),
    .idesc_ce(idesc_ce),
    .idesc_we(idesc_we),
    .idesc_addr(idesc_addr),
    .idesc_wdata(idesc_wdata)
  );

endmodule
