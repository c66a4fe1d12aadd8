module sar_ing_port (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0] cell_done,
  input  logic [3:0][63:0] descriptor,
  input  logic [3:0][6:0] write_count,
  output logic [3:0][6:0] read_count,

  output logic read_valid,
  output logic [1:0] read_lane,
  output logic [5:0] read_addr,
  input  logic return_valid,
  input  logic return_ok,
  input  logic [1:0] return_lane,
  input  logic [255:0] return_data,

  output logic [3:0] desc_request,
  output logic [3:0][3:0] desc_slot,
  input  logic [3:0] desc_grant,
  input  logic [3:0] desc_return,
  input  logic [63:0] desc_rdata,

  output logic [319:0] fab_data,
  output logic fab_valid,
  input  logic fab_credit,
  input  logic [7:0] cfg_credits,
  output logic [3:0] ev_cell
);

  logic [3:0] beat_valid;
  logic [3:0][255:0] beat_data;
  logic [3:0][1:0] beat_index;
  logic [3:0] fetching;
  logic [3:0] header_valid;
  logic [3:0][39:0] header_high;
  logic [3:0][7:0] header_hec;
  logic [3:0][4:0] backlog;
  logic [3:0] desc_wait;
  logic [7:0] credits;

  logic [3:0] ready;
  logic [3:0] grant;
  logic [3:0] first_beat;
  logic [3:0] last_beat;
  logic start;
  logic [3:0] fast;
  logic [3:0] available;
  logic [3:0] want;
  logic [3:0] pick;
  logic [3:0][7:0] beat_hec;
  logic [3:0][319:0] beat_word;
  logic [319:0] beat_out;
  logic [1:0] pick_lane;
  logic [5:0] pick_addr;

  // beat scheduler
  for (genvar lane = 0; lane < 4; lane++) begin : g_ready
    assign first_beat[lane] = beat_index[lane] == 2'd0;
    assign last_beat[lane] = grant[lane] && beat_index[lane] == 2'd3;
    assign ready[lane] = beat_valid[lane] && header_valid[lane] && (!first_beat[lane] || credits != 8'd0);
  end

  sar_ing_arbiter #(
    .WIDTH(4)
  ) u_beat_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(ready),
    .grant(grant)
  );

  assign start = |(grant & first_beat);

  // header of each lane's next beat
  for (genvar lane = 0; lane < 4; lane++) begin : g_beat
    sar_hec u_beat_hec (
      .header({54'd0, beat_index[lane]}),
      .hec(beat_hec[lane])
    );

    assign beat_word[lane] = {header_high[lane], 14'd0, beat_index[lane], header_hec[lane] ^ beat_hec[lane], beat_data[lane]};
  end

  always_comb begin
    beat_out = '0;
    for (int lane = 0; lane < 4; lane++) begin
      beat_out = beat_out | (beat_word[lane] & {320{grant[lane]}});
    end
  end

  // beat output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_valid <= 1'b0;
      ev_cell <= 4'd0;
    end else begin
      fab_valid <= |grant;
      ev_cell <= grant & first_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      fab_data <= beat_out;
    end
  end

  // cell credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= cfg_credits;
    end else if (fab_credit && !start) begin
      credits <= credits + 8'd1;
    end else if (start && !fab_credit) begin
      credits <= credits - 8'd1;
    end
  end

  // buffer reads, one a cycle for the port
  for (genvar lane = 0; lane < 4; lane++) begin : g_want
    assign available[lane] = read_count[lane] != write_count[lane];
    assign want[lane] = available[lane] && !fetching[lane] && (!beat_valid[lane] || grant[lane]);
  end

  sar_ing_arbiter #(
    .WIDTH(4)
  ) u_read_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(want),
    .grant(pick)
  );

  always_comb begin
    pick_lane = 2'd0;
    pick_addr = 6'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (pick[lane]) begin
        pick_lane = 2'(lane);
        pick_addr = read_count[lane][5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_lane <= 2'd0;
      read_addr <= 6'd0;
    end else begin
      read_valid <= |pick;
      read_lane <= pick_lane;
      read_addr <= pick_addr;
    end
  end

  // per-lane beat registers and headers
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic returned;

    assign returned = return_ok && return_lane == 2'(lane);

    // a cell that completes while its header register is free skips the descriptor ram
    assign fast[lane] = cell_done[lane] && (!header_valid[lane] || last_beat[lane]) && backlog[lane] == 5'd0 && !desc_wait[lane];

    assign desc_request[lane] = backlog[lane] != 5'd0 && !header_valid[lane] && !desc_wait[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_valid[lane] <= 1'b0;
        fetching[lane] <= 1'b0;
        read_count[lane] <= 7'd0;
        header_valid[lane] <= 1'b0;
        backlog[lane] <= 5'd0;
        desc_wait[lane] <= 1'b0;
        desc_slot[lane] <= 4'd0;
      end else begin
        if (returned) begin
          beat_valid[lane] <= 1'b1;
          read_count[lane] <= read_count[lane] + 7'd1;
        end else if (grant[lane]) begin
          beat_valid[lane] <= 1'b0;
        end

        if (pick[lane]) begin
          fetching[lane] <= 1'b1;
        end else if (return_valid && return_lane == 2'(lane)) begin
          fetching[lane] <= 1'b0;
        end

        if (fast[lane] || desc_return[lane]) begin
          header_valid[lane] <= 1'b1;
        end else if (last_beat[lane]) begin
          header_valid[lane] <= 1'b0;
        end

        if (cell_done[lane] && !fast[lane] && !desc_grant[lane]) begin
          backlog[lane] <= backlog[lane] + 5'd1;
        end else if (desc_grant[lane] && !cell_done[lane]) begin
          backlog[lane] <= backlog[lane] - 5'd1;
        end

        if (desc_grant[lane]) begin
          desc_wait[lane] <= 1'b1;
        end else if (desc_return[lane]) begin
          desc_wait[lane] <= 1'b0;
        end

        if (fast[lane] || desc_grant[lane]) begin
          desc_slot[lane] <= desc_slot[lane] + 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (returned) begin
        beat_data[lane] <= return_data;
        beat_index[lane] <= read_count[lane][1:0];
      end
      if (desc_return[lane]) begin
        header_high[lane] <= desc_rdata[63:24];
        header_hec[lane] <= desc_rdata[7:0];
      end else if (fast[lane]) begin
        header_high[lane] <= descriptor[lane][63:24];
        header_hec[lane] <= descriptor[lane][7:0];
      end
    end
  end

endmodule
