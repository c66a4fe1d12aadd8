`timescale 1ns / 1ps

module sar_four_state_tb;

  localparam int LANES = 8;
  localparam int PORTS = 2;
  localparam int SCAN_WIDTH = 256;
  localparam int CELLS = 5;
  localparam realtime RESET_NS = 50.0;
  localparam realtime SETTLED_NS = 40.0;
  localparam realtime END_NS = 1200.0;
  localparam logic [63:0] PAYLOAD_IDLE = 64'h0000_0000_0000_001e;
  localparam logic [31:0] ID_VALUE = 32'h5341_5201;

  // egress lanes that get cells, one on each port
  localparam int EGRESS_LANE0 = 0;
  localparam int EGRESS_LANE1 = 5;

  int failures = 0;
  int unknown_reports = 0;

  logic clk_core = 1'b0;
  logic clk_ctl = 1'b0;
  logic clk_tx50 = 1'b0;
  logic clk_tx25 = 1'b0;
  logic clk_scan = 1'b0;
  logic [LANES-1:0] clk_rx = '0;

  logic rst_core_n = 1'b0;
  logic rst_ctl_n = 1'b0;
  logic [LANES-1:0] rst_rx_n = '0;
  logic [LANES-1:0] rst_tx_n = '0;

  logic [65:0] pcs_rx_block [LANES];
  logic [LANES-1:0] pcs_rx_valid = '0;
  wire [65:0] pcs_tx_block [LANES];
  wire [LANES-1:0] pcs_tx_valid;

  wire [319:0] fab_ing_data [PORTS];
  wire [PORTS-1:0] fab_ing_valid;
  logic [PORTS-1:0] fab_ing_credit = '0;
  logic [319:0] fab_egr_data [PORTS];
  logic [PORTS-1:0] fab_egr_valid = '0;
  logic [1:0] fab_egr_lane [PORTS];
  wire [3:0] fab_egr_credit [PORTS];

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  wire ahb_hreadyout;
  wire ahb_hready;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  wire [SCAN_WIDTH-1:0] scan_out;

  sicuani_sar dut (
    .clk_core(clk_core),
    .clk_ctl(clk_ctl),
    .clk_rx0(clk_rx[0]),
    .clk_rx1(clk_rx[1]),
    .clk_rx2(clk_rx[2]),
    .clk_rx3(clk_rx[3]),
    .clk_rx4(clk_rx[4]),
    .clk_rx5(clk_rx[5]),
    .clk_rx6(clk_rx[6]),
    .clk_rx7(clk_rx[7]),
    .clk_tx50(clk_tx50),
    .clk_tx25(clk_tx25),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_ctl_n(rst_ctl_n),
    .rst_rx0_n(rst_rx_n[0]),
    .rst_rx1_n(rst_rx_n[1]),
    .rst_rx2_n(rst_rx_n[2]),
    .rst_rx3_n(rst_rx_n[3]),
    .rst_rx4_n(rst_rx_n[4]),
    .rst_rx5_n(rst_rx_n[5]),
    .rst_rx6_n(rst_rx_n[6]),
    .rst_rx7_n(rst_rx_n[7]),
    .rst_tx0_n(rst_tx_n[0]),
    .rst_tx1_n(rst_tx_n[1]),
    .rst_tx2_n(rst_tx_n[2]),
    .rst_tx3_n(rst_tx_n[3]),
    .rst_tx4_n(rst_tx_n[4]),
    .rst_tx5_n(rst_tx_n[5]),
    .rst_tx6_n(rst_tx_n[6]),
    .rst_tx7_n(rst_tx_n[7]),
    .pcs_rx0_block(pcs_rx_block[0]),
    .pcs_rx0_valid(pcs_rx_valid[0]),
    .pcs_rx1_block(pcs_rx_block[1]),
    .pcs_rx1_valid(pcs_rx_valid[1]),
    .pcs_rx2_block(pcs_rx_block[2]),
    .pcs_rx2_valid(pcs_rx_valid[2]),
    .pcs_rx3_block(pcs_rx_block[3]),
    .pcs_rx3_valid(pcs_rx_valid[3]),
    .pcs_rx4_block(pcs_rx_block[4]),
    .pcs_rx4_valid(pcs_rx_valid[4]),
    .pcs_rx5_block(pcs_rx_block[5]),
    .pcs_rx5_valid(pcs_rx_valid[5]),
    .pcs_rx6_block(pcs_rx_block[6]),
    .pcs_rx6_valid(pcs_rx_valid[6]),
    .pcs_rx7_block(pcs_rx_block[7]),
    .pcs_rx7_valid(pcs_rx_valid[7]),
    .pcs_tx0_block(pcs_tx_block[0]),
    .pcs_tx0_valid(pcs_tx_valid[0]),
    .pcs_tx1_block(pcs_tx_block[1]),
    .pcs_tx1_valid(pcs_tx_valid[1]),
    .pcs_tx2_block(pcs_tx_block[2]),
    .pcs_tx2_valid(pcs_tx_valid[2]),
    .pcs_tx3_block(pcs_tx_block[3]),
    .pcs_tx3_valid(pcs_tx_valid[3]),
    .pcs_tx4_block(pcs_tx_block[4]),
    .pcs_tx4_valid(pcs_tx_valid[4]),
    .pcs_tx5_block(pcs_tx_block[5]),
    .pcs_tx5_valid(pcs_tx_valid[5]),
    .pcs_tx6_block(pcs_tx_block[6]),
    .pcs_tx6_valid(pcs_tx_valid[6]),
    .pcs_tx7_block(pcs_tx_block[7]),
    .pcs_tx7_valid(pcs_tx_valid[7]),
    .fab_ing0_data(fab_ing_data[0]),
    .fab_ing0_valid(fab_ing_valid[0]),
    .fab_ing0_credit(fab_ing_credit[0]),
    .fab_ing1_data(fab_ing_data[1]),
    .fab_ing1_valid(fab_ing_valid[1]),
    .fab_ing1_credit(fab_ing_credit[1]),
    .fab_egr0_data(fab_egr_data[0]),
    .fab_egr0_valid(fab_egr_valid[0]),
    .fab_egr0_lane(fab_egr_lane[0]),
    .fab_egr0_credit(fab_egr_credit[0]),
    .fab_egr1_data(fab_egr_data[1]),
    .fab_egr1_valid(fab_egr_valid[1]),
    .fab_egr1_lane(fab_egr_lane[1]),
    .fab_egr1_credit(fab_egr_credit[1]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(32'd0),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in({SCAN_WIDTH{1'b0}}),
    .scan_out(scan_out)
  );

  function automatic void fail(input string message);
    failures++;
    if (failures <= 30) begin
      $display("%0.3f ns FOUR-STATE FAIL %s", $realtime, message);
    end
  endfunction

  // clocks
  always #(0.5) clk_core = ~clk_core;
  always #(2.0) clk_ctl = ~clk_ctl;
  always #(5.0) clk_scan = ~clk_scan;

  initial begin
    #(0.3);
    forever begin
      #(0.64);
      clk_tx50 = ~clk_tx50;
      if (clk_tx50) begin
        clk_tx25 = ~clk_tx25;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin
      #(0.07 * lane + 0.05);
      forever #(0.64) clk_rx[lane] = ~clk_rx[lane];
    end

    // packets of a start, six data and a terminate block, then one idle
    int index = 0;

    initial begin
      pcs_rx_block[lane] = {PAYLOAD_IDLE, 2'b10};
    end

    always @(negedge clk_rx[lane]) begin
      pcs_rx_valid[lane] <= 1'b1;
      case (index % 9)
        0: pcs_rx_block[lane] <= {56'(index), 8'h78, 2'b10};
        7: pcs_rx_block[lane] <= {56'(index), 8'h87, 2'b10};
        8: pcs_rx_block[lane] <= {PAYLOAD_IDLE, 2'b10};
        default: pcs_rx_block[lane] <= {16'(lane), 48'(index), 2'b01};
      endcase
      index++;
    end
  end

  // control outputs
  wire [LANES+PORTS+4*PORTS+2-1:0] control = {pcs_tx_valid, fab_ing_valid, fab_egr_credit[1], fab_egr_credit[0],
                                              ahb_hreadyout, ahb_hresp};
  logic checking = 1'b0;

  // scan_out is tied low in the RTL, and in a stitched netlist it is the last flop of a chain, often one without reset
`ifdef NETLIST
  wire [SCAN_WIDTH-1:0] scan_checked = '0;
`else
  wire [SCAN_WIDTH-1:0] scan_checked = scan_out;
`endif

  // Icarus can report a wide concatenation as unknown when no bit of it is, so each vector is tested alone
  task automatic check_control();
    if (checking && ($isunknown(control) || $isunknown(scan_checked)) && unknown_reports < 20) begin
      unknown_reports++;
      fail($sformatf("unknown control output: pcs_tx_valid %b fab_ing_valid %b fab_egr1_credit %b fab_egr0_credit %b hreadyout %b hresp %b scan_out unknown %b",
                     pcs_tx_valid, fab_ing_valid, fab_egr_credit[1], fab_egr_credit[0], ahb_hreadyout, ahb_hresp,
                     $isunknown(scan_checked)));
    end
  endtask

  always @(control or scan_checked) begin
    check_control();
  end

  initial begin
    #(SETTLED_NS);
    checking = 1'b1;
    check_control();
  end

  // data that goes with a valid, at the sampling edges
  always @(negedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      if (checking && fab_ing_valid[port] === 1'b1 && $isunknown(fab_ing_data[port])) begin
        fail($sformatf("fab_ing%0d_data unknown with valid high", port));
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_transmit
    always @(negedge clk_tx50) begin
      if (checking && pcs_tx_valid[lane] === 1'b1 && $isunknown(pcs_tx_block[lane])) begin
        fail($sformatf("pcs_tx%0d_block unknown with valid high", lane));
      end
    end
  end

  // fabric ingress: one credit back for each cell, a few cycles after its last beat
  int credits_owed [PORTS];
  int ingress_cells [PORTS];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      credits_owed[port] = 0;
      ingress_cells[port] = 0;
    end
  end

  always @(negedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      fab_ing_credit[port] <= 1'b0;
      if (rst_core_n && fab_ing_valid[port] === 1'b1 && fab_ing_data[port][265:264] == 2'd3) begin
        credits_owed[port]++;
        ingress_cells[port]++;
      end
      if (rst_core_n && credits_owed[port] > 0 && $urandom_range(3) == 0) begin
        credits_owed[port]--;
        fab_ing_credit[port] <= 1'b1;
      end
    end
  end

  // fabric egress
  int egress_credits [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      egress_credits[lane] = 0;
    end
  end

  always @(posedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (checking && fab_egr_credit[port][bit_index] === 1'b1) begin
          egress_credits[4 * port + bit_index]++;
        end
      end
    end
  end

  function automatic int egress_lane(input int port);
    return (port == 0) ? EGRESS_LANE0 : EGRESS_LANE1;
  endfunction

  function automatic logic [7:0] hec8(input logic [55:0] fields);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      feedback = crc[7] ^ fields[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic logic [319:0] egress_beat(input int lane, input logic [15:0] seq, input int beat);
    logic [55:0] fields;
    fields = {8'(lane), seq, 16'hffff, 14'd0, 2'(beat)};
    return {fields, hec8(fields), {4{PAYLOAD_IDLE}}};
  endfunction

  // beats of one lane two cycles apart, the second cell lost by the fabric
  task automatic send_cells(input int port);
    int lane;
    lane = egress_lane(port);
    for (int number = 0; number < CELLS; number++) begin
      for (int beat = 0; beat < 4; beat++) begin
        @(negedge clk_core);
        fab_egr_valid[port] = 1'b1;
        fab_egr_lane[port] = 2'(lane % 4);
        fab_egr_data[port] = egress_beat(lane, (number == 0) ? 16'd0 : 16'(number + 1), beat);
        @(negedge clk_core);
        fab_egr_valid[port] = 1'b0;
        fab_egr_data[port] = '0;
      end
    end
  endtask

  // ahb_hready follows the block in its data phase and is high otherwise, as a bus multiplexor drives it
  logic ahb_data_phase = 1'b0;

  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge clk_ctl) begin
    if (ahb_hready) begin
      ahb_data_phase <= ahb_hsel;
    end
  end

  // ahb single transfers, driven and sampled at the falling edge
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic response);
    int waits;
    @(negedge clk_ctl);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    waits = 0;
    while (ahb_hready !== 1'b1 && waits < 100) begin
      waits++;
      @(negedge clk_ctl);
    end
    @(negedge clk_ctl);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hready !== 1'b1 && waits < 100) begin
      waits++;
      @(negedge clk_ctl);
    end
    if (waits >= 100) begin
      fail($sformatf("AHB read of %03h did not complete", address));
    end
    data = ahb_hrdata;
    response = ahb_hresp;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic expected_response);
    logic [31:0] data;
    logic response;
    ahb_read(address, data, response);
    if (response !== expected_response || (!expected_response && data !== expected)) begin
      fail($sformatf("AHB read of %03h gave %08h with response %b, expected %08h with %b", address, data, response,
                     expected, expected_response));
    end
  endtask

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      fab_egr_lane[port] = 2'd0;
      fab_egr_data[port] = '0;
    end

    // every reset from an unknown start
    #(RESET_NS);
    rst_rx_n = '1;
    rst_tx_n = '1;
    rst_ctl_n = 1'b1;
    rst_core_n = 1'b1;

    fork
      expect_read(12'h000, ID_VALUE, 1'b0);
      begin
        repeat (17) @(posedge clk_core);
        fork
          send_cells(0);
          send_cells(1);
        join
      end
    join
    expect_read(12'h00c, 32'd0, 1'b1);

    // every cell played or replaced, every credit back
    #(600.0);
    for (int port = 0; port < PORTS; port++) begin
      expect_read(12'h120 + 12'(egress_lane(port) * 'h40), CELLS, 1'b0);
      expect_read(12'h124 + 12'(egress_lane(port) * 'h40), 32'd1, 1'b0);
    end
    #(END_NS - $realtime);

    for (int port = 0; port < PORTS; port++) begin
      if (egress_credits[egress_lane(port)] != CELLS) begin
        fail($sformatf("lane %0d returned %0d egress credits for %0d cells", egress_lane(port),
                       egress_credits[egress_lane(port)], CELLS));
      end
      if (ingress_cells[port] == 0) begin
        fail($sformatf("fabric port %0d sent no ingress cell", port));
      end
    end
    if (pcs_tx_valid !== '1) begin
      fail($sformatf("pcs_tx_valid is %b at the end", pcs_tx_valid));
    end

    $display("%0.3f ns ingress cells %0d and %0d, egress credits %0d and %0d", $realtime, ingress_cells[0],
             ingress_cells[1], egress_credits[EGRESS_LANE0], egress_credits[EGRESS_LANE1]);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL %0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    #(END_NS + 500.0);
    fail("watchdog expired");
    $display("FOUR-STATE FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
