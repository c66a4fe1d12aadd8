`timescale 1ns / 1ps

module sar_tb_ahb_master
  import sar_tb_pkg::*;
(
  input  logic clk_ctl,
  input  logic rst_ctl_n,
  output logic ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0] ahb_htrans,
  output logic ahb_hwrite,
  output logic [2:0] ahb_hsize,
  output logic [2:0] ahb_hburst,
  output logic [3:0] ahb_hprot,
  output logic [31:0] ahb_hwdata,
  output logic ahb_hready,
  input  logic ahb_hreadyout,
  input  logic ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  localparam int WAIT_LIMIT = 64;

  int last_waits = 0;
  bit last_taken_in_reset = 1'b0;

  // The bus has a second slave, which inserts other_waits wait states. As in an AHB-Lite multiplexor,
  // ahb_hready follows the slave in the data phase and is high while none is.
  int other_waits = 0;
  int other_left = 0;
  logic other_hsel = 1'b0;
  logic data_block = 1'b0;
  logic data_other = 1'b0;

  assign ahb_hready = data_block ? ahb_hreadyout : !(data_other && other_left != 0);

  always @(posedge clk_ctl) begin
    if (ahb_hready) begin
      data_block <= ahb_hsel;
      data_other <= other_hsel;
      other_left <= (other_hsel && ahb_htrans[1]) ? other_waits : 0;
    end else if (data_other && other_left != 0) begin
      other_left <= other_left - 1;
    end
  end

  // the block's control side leaves reset two clk_ctl edges after rst_ctl_n rises
  logic [1:0] release_edges = 2'b00;
  logic control_in_reset;

  assign control_in_reset = !release_edges[1];

  always @(posedge clk_ctl or negedge rst_ctl_n) begin
    if (!rst_ctl_n) begin
      release_edges <= 2'b00;
    end else begin
      release_edges <= {release_edges[0], 1'b1};
    end
  end

  always @(posedge clk_ctl) begin
    if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
      last_taken_in_reset <= control_in_reset;
    end
  end

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
  end

  task automatic idle_bus();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
  endtask

  task automatic wait_ready(output bit ready);
    int cycles;
    cycles = 0;
    while (!ahb_hready && rst_ctl_n) begin
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        fail("AHB ahb_hreadyout held low with no transfer in progress");
        ready = 1'b0;
        return;
      end
      @(negedge clk_ctl);
    end
    ready = rst_ctl_n;
  endtask

  // The data phase ends on the rising edge after a mid-cycle sample with hready high. Only wait states
  // with the control side out of reset are counted.
  task automatic data_phase(input bit abort_in_reset, output logic [31:0] rdata, output int resp, output int waits);
    int error_cycles;
    int cycles;
    waits = 0;
    error_cycles = 0;
    cycles = 0;
    forever begin
      if (!rst_ctl_n && abort_in_reset) begin
        resp = RESP_ABORTED;
        rdata = '0;
        return;
      end
      if (ahb_hready) begin
        break;
      end
      if (ahb_hresp) begin
        error_cycles++;
      end
      if (!control_in_reset) begin
        waits++;
      end
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        fail($sformatf("AHB transfer to %03h held for %0d wait states", ahb_haddr, cycles));
        resp = RESP_ABORTED;
        rdata = '0;
        return;
      end
      @(negedge clk_ctl);
    end
    rdata = ahb_hrdata;
    resp = ahb_hresp ? RESP_ERROR : RESP_OKAY;
    if (resp == RESP_ERROR && error_cycles == 0) begin
      fail($sformatf("AHB ERROR response to %03h without its first cycle", ahb_haddr));
    end
    if (resp == RESP_OKAY && error_cycles > 0) begin
      fail($sformatf("AHB response to %03h dropped HRESP after one cycle", ahb_haddr));
    end
    if (error_cycles > 1) begin
      fail($sformatf("AHB response to %03h held HRESP high for %0d cycles with ahb_hready low", ahb_haddr, error_cycles));
    end
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int resp);
    int waits;
    bit ready;
    @(negedge clk_ctl);
    if (!rst_ctl_n) begin
      resp = RESP_ABORTED;
      rdata = '0;
      return;
    end
    wait_ready(ready);
    if (!ready) begin
      resp = RESP_ABORTED;
      rdata = '0;
      return;
    end
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'($urandom);
    @(negedge clk_ctl);
    idle_bus();
    ahb_hwdata = wdata;
    data_phase(1'b1, rdata, resp, waits);
    last_waits = waits;
    if (resp == RESP_ABORTED) begin
      idle_bus();
    end
  endtask

  // a first access right after reset, issued at the first falling edge
  task automatic transfer_now(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int resp);
    int waits;
    bit ready;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    wait_ready(ready);
    if (!ready) begin
      resp = RESP_ABORTED;
      rdata = '0;
      idle_bus();
      return;
    end
    @(negedge clk_ctl);
    idle_bus();
    ahb_hwdata = wdata;
    data_phase(1'b1, rdata, resp, waits);
    last_waits = waits;
  endtask

  // A transfer whose address phase waits behind a transfer to the second slave, which inserts the
  // given wait states, and is taken on the edge that ends it. Neither is abandoned when rst_ctl_n falls.
  task automatic transfer_behind(input int waits_before, input bit write, input logic [11:0] address,
                                 input logic [31:0] wdata, output logic [31:0] rdata, output int resp);
    int waits;
    bit ready;
    @(negedge clk_ctl);
    wait_ready(ready);
    if (!ready) begin
      resp = RESP_ABORTED;
      rdata = '0;
      return;
    end
    other_waits = waits_before;
    other_hsel = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    @(negedge clk_ctl);
    other_hsel = 1'b0;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_hwrite = write;
    while (!ahb_hready) begin
      @(negedge clk_ctl);
    end
    @(negedge clk_ctl);
    idle_bus();
    ahb_hwdata = wdata;
    data_phase(1'b0, rdata, resp, waits);
    last_waits = waits;
  endtask

  // single word writes to one address, each address phase in the data phase of the write before
  task automatic write_run(input logic [11:0] address, input logic [31:0] wdata [$], output int errors);
    logic [31:0] word;
    int resp;
    int waits;
    bit ready;
    errors = 0;
    @(negedge clk_ctl);
    wait_ready(ready);
    if (!ready) begin
      errors = wdata.size();
      return;
    end
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'($urandom);
    for (int i = 0; i < wdata.size(); i++) begin
      @(negedge clk_ctl);
      if (i + 1 == wdata.size()) begin
        idle_bus();
      end
      ahb_hwdata = wdata[i];
      data_phase(1'b1, word, resp, waits);
      if (resp != RESP_OKAY || waits != 0) begin
        errors++;
      end
    end
  endtask

  // incrementing burst of word transfers, pipelined
  task automatic burst(input bit write, input logic [11:0] address, input int beats, input logic [127:0] wdata,
                       output logic [127:0] rdata, output int errors);
    logic [31:0] word;
    int resp;
    int waits;
    bit ready;
    errors = 0;
    rdata = '0;
    @(negedge clk_ctl);
    wait_ready(ready);
    if (!ready) begin
      errors = beats;
      return;
    end
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_hburst = (beats == 4) ? 3'd3 : 3'd1;
    ahb_hprot = 4'($urandom);
    for (int i = 0; i < beats; i++) begin
      @(negedge clk_ctl);
      if (i + 1 < beats) begin
        ahb_haddr = address + 12'(4 * (i + 1));
        ahb_htrans = HTRANS_SEQ;
      end else begin
        idle_bus();
      end
      ahb_hwdata = wdata[32 * i +: 32];
      data_phase(1'b1, word, resp, waits);
      rdata[32 * i +: 32] = word;
      if (resp != RESP_OKAY) begin
        errors++;
      end
    end
  endtask

endmodule
