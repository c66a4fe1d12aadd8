module sar_ing_port #(
  parameter int FAR = 0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0] cell_done,
  input  logic [3:0][63:0] descriptor,
  input  logic [3:0][6:0] write_count,
  output logic [3:0][4:0] read_cell,

  input  logic [3:0] hold_next,
  output logic read_valid,
  output logic [1:0] read_lane,
  output logic [5:0] read_addr,
  input  logic [255:0] return_data,

  output logic [3:0] desc_request,
  output logic [3:0][3:0] desc_slot,
  input  logic [3:0] desc_grant,
  input  logic [3:0] desc_return,
  input  logic [39:0] desc_header,
  input  logic [7:0] desc_hec,

  output logic [319:0] fab_data,
  output logic fab_valid,
  input  logic fab_credit,
  input  logic [7:0] cfg_credits,
  output logic [3:0] ev_cell
);

  // reads land in the beat output register this many cycles after they are chosen
  localparam int DEPTH = 2 + FAR;

  logic [DEPTH:1] stage_valid;
  logic [DEPTH:1][1:0] stage_lane;
  logic [DEPTH:1][1:0] stage_word;
  logic land_valid;
  logic [1:0] land_lane;
  logic [1:0] land_word;
  logic land_first;
  logic land_beat;
  logic land_last;

  logic [3:0] first_valid;
  logic [3:0][255:0] first_data;
  logic [3:0] first_fetch;
  logic [3:0][4:0] first_cell;
  logic [3:0] sending;
  logic [3:0][1:0] next_word;
  logic [3:0] header_valid;
  logic [3:0][39:0] header_high;
  logic [3:0][7:0] header_hec;
  logic [3:0] next_valid;
  logic [3:0][39:0] next_high;
  logic [3:0][7:0] next_hec;
  logic [3:0][4:0] backlog;
  logic [3:0] desc_wait;
  logic [7:0] credits;
  logic last_valid;
  logic [1:0] last_lane;

  logic [3:0] in_flight;
  logic [3:0] bypass;
  logic [3:0] head_present;
  logic [3:0][39:0] head_high;
  logic [3:0][7:0] head_hec;
  logic [3:0] want_first;
  logic [3:0] ready_first;
  logic [3:0] grant;
  logic start;
  logic [1:0] grant_lane;
  logic first_waiting;
  logic [3:0] beat_request;
  logic [3:0] urgent;
  logic [3:0] fetch_request;
  logic [3:0] beat_pick;
  logic [3:0] fetch_pick;
  logic [3:0] pick;
  logic [1:0] pick_lane;
  logic [5:0] pick_addr;
  logic [3:0] fast;
  logic [7:0] land_hec;
  logic [63:0] land_header;
  logic [63:0] first_header;
  logic [255:0] first_word;

  // read pipeline
  assign stage_valid[1] = read_valid;
  assign stage_lane[1] = read_lane;
  assign stage_word[1] = read_addr[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[DEPTH:2] <= '0;
    end else begin
      stage_valid[2] <= read_valid;
      for (int stage = 3; stage <= DEPTH; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 2; stage <= DEPTH; stage++) begin
      stage_lane[stage] <= stage_lane[stage-1];
      stage_word[stage] <= stage_word[stage-1];
    end
  end

  assign land_valid = stage_valid[DEPTH];
  assign land_lane = stage_lane[DEPTH];
  assign land_word = stage_word[DEPTH];
  assign land_first = land_valid && land_word == 2'd0;
  assign land_beat = land_valid && land_word != 2'd0;
  assign land_last = land_valid && land_word == 2'd3;

  always_comb begin
    in_flight = '0;
    for (int stage = 1; stage <= DEPTH; stage++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (stage_valid[stage] && stage_lane[stage] == 2'(lane) && stage_word[stage] != 2'd0) begin
          in_flight[lane] = 1'b1;
        end
      end
    end
  end

  // beat 0 from the first-word registers
  for (genvar lane = 0; lane < 4; lane++) begin : g_first
    assign bypass[lane] = cell_done[lane] && !header_valid[lane] && backlog[lane] == 5'd0 && !desc_wait[lane];
    assign head_present[lane] = header_valid[lane] || bypass[lane];
    assign head_high[lane] = header_valid[lane] ? header_high[lane] : descriptor[lane][63:24];
    assign head_hec[lane] = header_valid[lane] ? header_hec[lane] : descriptor[lane][7:0];
    assign want_first[lane] = first_valid[lane] && head_present[lane] && !sending[lane] && !in_flight[lane] && credits != 8'd0;
    assign ready_first[lane] = want_first[lane] && !land_beat && !(last_valid && last_lane == 2'(lane));
  end

  sar_ing_arbiter #(
    .WIDTH(4)
  ) u_first_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(ready_first),
    .grant(grant)
  );

  assign start = |grant;
  assign first_waiting = |(want_first & ~grant);

  // buffer reads, first words before beats 1 to 3, none into a held lane write
  for (genvar lane = 0; lane < 4; lane++) begin : g_request
    assign beat_request[lane] = sending[lane] && !hold_next[lane] && !(read_valid && read_lane == 2'(lane)) && (!first_waiting || next_valid[lane]);
    assign urgent[lane] = beat_request[lane] && next_valid[lane];
    assign fetch_request[lane] = !first_valid[lane] && !first_fetch[lane] && !hold_next[lane] && write_count[lane] != {first_cell[lane], 2'b00} && !(|beat_request);
  end

  sar_ing_arbiter #(
    .WIDTH(4)
  ) u_beat_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(|urgent ? urgent : beat_request),
    .grant(beat_pick)
  );

  sar_ing_arbiter #(
    .WIDTH(4)
  ) u_fetch_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(fetch_request),
    .grant(fetch_pick)
  );

  assign pick = beat_pick | fetch_pick;

  always_comb begin
    pick_lane = 2'd0;
    pick_addr = 6'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (beat_pick[lane]) begin
        pick_lane = 2'(lane);
        pick_addr = {read_cell[lane][3:0], next_word[lane]};
      end
      if (fetch_pick[lane]) begin
        pick_lane = 2'(lane);
        pick_addr = {first_cell[lane][3:0], 2'b00};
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

  // beat output register
  sar_hec u_land_hec (
    .header({54'd0, land_word}),
    .hec(land_hec)
  );

  assign land_header = {header_high[land_lane], 14'd0, land_word, header_hec[land_lane] ^ land_hec};

  always_comb begin
    grant_lane = 2'd0;
    first_header = '0;
    first_word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (grant[lane]) begin
        grant_lane = 2'(lane);
      end
      first_header = first_header | ({head_high[lane], 16'd0, head_hec[lane]} & {64{grant[lane]}});
      first_word = first_word | (first_data[lane] & {256{grant[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_valid <= 1'b0;
      ev_cell <= 4'd0;
      last_valid <= 1'b0;
      last_lane <= 2'd0;
    end else begin
      fab_valid <= land_beat || start;
      ev_cell <= grant;
      last_valid <= land_beat || start;
      last_lane <= land_beat ? land_lane : grant_lane;
    end
  end

  always_ff @(posedge clk) begin
    fab_data <= land_beat ? {land_header, return_data} : {first_header, first_word};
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

  // per-lane state
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic landed;
    logic pop;
    logic arriving;
    logic to_header;
    logic [39:0] arriving_high;
    logic [7:0] arriving_hec;

    assign landed = land_first && land_lane == 2'(lane);
    assign pop = land_last && land_lane == 2'(lane);

    // a cell that completes with room in the header registers skips the descriptor ram
    assign fast[lane] = cell_done[lane] && (!next_valid[lane] || pop) && backlog[lane] == 5'd0 && !desc_wait[lane];

    assign desc_request[lane] = backlog[lane] != 5'd0 && !next_valid[lane] && !desc_wait[lane];

    assign arriving = fast[lane] || desc_return[lane];
    assign arriving_high = desc_return[lane] ? desc_header : descriptor[lane][63:24];
    assign arriving_hec = desc_return[lane] ? desc_hec : descriptor[lane][7:0];
    assign to_header = pop ? !next_valid[lane] : !header_valid[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_valid[lane] <= 1'b0;
        first_fetch[lane] <= 1'b0;
        first_cell[lane] <= 5'd0;
        sending[lane] <= 1'b0;
        next_word[lane] <= 2'd1;
        read_cell[lane] <= 5'd0;
        header_valid[lane] <= 1'b0;
        next_valid[lane] <= 1'b0;
        backlog[lane] <= 5'd0;
        desc_wait[lane] <= 1'b0;
        desc_slot[lane] <= 4'd0;
      end else begin
        if (landed) begin
          first_valid[lane] <= 1'b1;
        end else if (grant[lane]) begin
          first_valid[lane] <= 1'b0;
        end

        if (fetch_pick[lane]) begin
          first_fetch[lane] <= 1'b1;
        end else if (landed) begin
          first_fetch[lane] <= 1'b0;
        end

        if (grant[lane]) begin
          first_cell[lane] <= first_cell[lane] + 5'd1;
          sending[lane] <= 1'b1;
        end else if (beat_pick[lane] && next_word[lane] == 2'd3) begin
          sending[lane] <= 1'b0;
        end

        if (beat_pick[lane]) begin
          next_word[lane] <= next_word[lane] == 2'd3 ? 2'd1 : next_word[lane] + 2'd1;
        end

        if (beat_pick[lane] && next_word[lane] == 2'd3) begin
          read_cell[lane] <= read_cell[lane] + 5'd1;
        end

        if (arriving && to_header) begin
          header_valid[lane] <= 1'b1;
        end else if (pop) begin
          header_valid[lane] <= next_valid[lane];
        end

        if (arriving && !to_header) begin
          next_valid[lane] <= 1'b1;
        end else if (pop) begin
          next_valid[lane] <= 1'b0;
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
      if (landed) begin
        first_data[lane] <= return_data;
      end

      if (arriving && to_header) begin
        header_high[lane] <= arriving_high;
        header_hec[lane] <= arriving_hec;
      end else if (pop) begin
        header_high[lane] <= next_high[lane];
        header_hec[lane] <= next_hec[lane];
      end

      if (arriving && !to_header) begin
        next_high[lane] <= arriving_high;
        next_hec[lane] <= arriving_hec;
      end
    end
  end

endmodule
