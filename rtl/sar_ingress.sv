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

  // lane side, in the buffer band
  logic [LANES-1:0][6:0] write_count;
  logic [LANES-1:0] cell_done;
  logic [LANES-1:0][39:0] descriptor;
  logic [LANES-1:0][4:0] band_read_cell;
  logic [PORTS-1:0] band_read_valid;
  logic [PORTS-1:0][1:0] band_read_lane;
  logic [PORTS-1:0][5:0] band_read_addr;
  logic [PORTS-1:0][255:0] band_data;

  // port side
  logic [LANES-1:0][6:0] port_write_count;
  logic [LANES-1:0] port_cell_done;
  logic [LANES-1:0][39:0] port_descriptor;
  logic [LANES-1:0][4:0] read_cell;
  logic [PORTS-1:0] read_valid;
  logic [PORTS-1:0][1:0] read_lane;
  logic [PORTS-1:0][5:0] read_addr;
  logic [PORTS-1:0][255:0] return_data;

  logic [LANES-1:0] desc_request;
  logic [LANES-1:0][3:0] desc_slot;
  logic [LANES-1:0] desc_grant;
  logic [LANES-1:0] desc_return;
  logic [LANES-1:0][3:0] write_slot;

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
      .read_enable(band_read_valid[PORT] && band_read_lane[PORT] == 2'(PORT_LANE)),
      .read_addr(band_read_addr[PORT]),
      .read_cell(band_read_cell[lane]),
      .write_count(write_count[lane]),
      .buf_ce(ibuf_ce[lane]),
      .buf_we(ibuf_we[lane]),
      .buf_addr(ibuf_addr[lane]),
      .buf_wdata(ibuf_wdata[lane]),
      .cell_done(cell_done[lane]),
      .descriptor(descriptor[lane]),
      .ev_drop(ev_ing_drop[lane])
    );

    assign write_slot[lane] = port_write_count[lane][5:2];
  end

  // one read bus a port out of the buffer band
  for (genvar port = 0; port < PORTS; port++) begin : g_gather
    sar_ing_gather u_gather (
      .clk(clk),
      .buf_rdata(ibuf_rdata[port*LANES_PER_PORT +: LANES_PER_PORT]),
      .read_lane(band_read_lane[port]),
      .return_data(band_data[port])
    );
  end

  // port 0 is close enough to lanes 0 to 3 to reach them in one cycle
  assign band_read_valid[0] = read_valid[0];
  assign band_read_lane[0] = read_lane[0];
  assign band_read_addr[0] = read_addr[0];
  assign band_read_cell[3:0] = read_cell[3:0];
  assign return_data[0] = band_data[0];
  assign port_cell_done[3:0] = cell_done[3:0];
  assign port_descriptor[3:0] = descriptor[3:0];
  assign port_write_count[3:0] = write_count[3:0];

  // Port 1 is 450 to 650 um from lanes 4 to 7, so every signal between them has a register at
  // the band end here and one at the port end. The writer's own output flops are the band end of
  // the signals that it sends.
  sar_ing_far_route #(
    .WIDTH(256 + 1 + 2 + 6 + 4 * 5)
  ) u_far_route (
    .clk(clk),
    .near({band_data[1], read_valid[1], read_lane[1], read_addr[1], read_cell[7:4]}),
    .far({return_data[1], band_read_valid[1], band_read_lane[1], band_read_addr[1], band_read_cell[7:4]})
  );

  // beat schedulers
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    localparam int FIRST = port * LANES_PER_PORT;

    logic [255:0] port_data;

    if (port == 0) begin : g_near
      assign port_data = return_data[0];
    end else begin : g_far
      sar_ing_far_route #(
        .WIDTH(256 + 4 * (1 + 40 + 7))
      ) u_far_route (
        .clk(clk),
        .near({return_data[1], cell_done[7:4], descriptor[7:4], write_count[7:4]}),
        .far({port_data, port_cell_done[7:4], port_descriptor[7:4], port_write_count[7:4]})
      );
    end

    sar_ing_port #(
      .FAR(port == 1)
    ) u_port (
      .clk(clk),
      .rst_n(rst_n),
      .cell_done(port_cell_done[FIRST +: LANES_PER_PORT]),
      .descriptor(port_descriptor[FIRST +: LANES_PER_PORT]),
      .write_count(port_write_count[FIRST +: LANES_PER_PORT]),
      .read_cell(read_cell[FIRST +: LANES_PER_PORT]),
      .read_valid(read_valid[port]),
      .read_lane(read_lane[port]),
      .read_addr(read_addr[port]),
      .return_data(port_data),
      .desc_request(desc_request[FIRST +: LANES_PER_PORT]),
      .desc_slot(desc_slot[FIRST +: LANES_PER_PORT]),
      .desc_grant(desc_grant[FIRST +: LANES_PER_PORT]),
      .desc_return(desc_return[FIRST +: LANES_PER_PORT]),
      .desc_rdata({idesc_rdata[55:24], idesc_rdata[7:0]}),
      .fab_data(fab_ing_data[port]),
      .fab_valid(fab_ing_valid[port]),
      .fab_credit(fab_ing_credit[port]),
      .cfg_flow(cfg_ing_flow[FIRST +: LANES_PER_PORT]),
      .cfg_credits(cfg_ing_credits[port]),
      .ev_cell(ev_ing_cell[FIRST +: LANES_PER_PORT])
    );
  end

  // descriptor ram
  sar_ing_desc u_desc (
    .clk(clk),
    .rst_n(rst_n),
    .cell_done(port_cell_done),
    .descriptor(port_descriptor),
    .write_slot(write_slot),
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
