module sar_ing_port #(
  parameter bit FAR = 1'b0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0] cell_done,
  input  logic [3:0][39:0] descriptor,
  input  logic [3:0][6:0] write_count,
  output logic [3:0][4:0] read_cell,

  output logic read_valid,
  output logic [1:0] read_lane,
  output logic [5:0] read_addr,
  input  logic [255:0] return_data,

  output logic [3:0] desc_request,
  output logic [3:0][3:0] desc_slot,
  input  logic [3:0] desc_grant,
  input  logic [3:0] desc_return,
  input  logic [39:0] desc_rdata,

  output logic [319:0] fab_data,
  output logic fab_valid,
  input  logic fab_credit,
  input  logic [3:0][7:0] cfg_flow,
  input  logic [7:0] cfg_credits,
  output logic [3:0] ev_cell
);

  // Every port cycle belongs to one lane in turn, so a ready lane waits at most three beats and
  // each read is issued exactly DEPTH cycles before its slot. A lane's beat 0 is decided two
  // cycles before its slot and beats 1 to 3 follow in the lane's next three slots.
  localparam int DEPTH = FAR ? 6 : 3;
  localparam int LAND = DEPTH - 1;
  localparam logic [1:0] READ_OFFSET = 2'(DEPTH - 2);

  logic [1:0] phase;
  logic [1:0] out_lane;
  logic [1:0] issue_lane;

  logic [3:0] sending;
  logic [3:0][1:0] next_beat;
  logic [3:0] head_valid;
  logic [3:0][39:0] head;
  logic [3:0][39:0] send;
  logic [3:0][4:0] backlog;
  logic [3:0] desc_wait;
  logic [7:0] credits;

  logic [3:0] fast;
  logic [3:0] head_present;
  logic [3:0][39:0] head_next;
  logic start;
  logic [3:0] start_lane;
  logic start_sent;

  logic [3:0][6:0] filled;
  logic [3:0] peek_ready;
  logic peek_due;
  logic beat_read;
  logic [1:0] beat_word;
  logic peek_read;
  logic [3:0] last_read;

  logic [LAND:1] stage_valid;
  logic [LAND:1] stage_peek;
  logic [LAND:1][1:0] stage_word;
  logic land_beat;

  logic [1:0] out_beat;
  logic [39:0] out_desc;
  logic [7:0] flow_hec;

  // slot owner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    out_lane <= phase;
  end

  assign issue_lane = phase + READ_OFFSET;

  // next header, straight from the writer when none is queued
  for (genvar lane = 0; lane < 4; lane++) begin : g_head
    assign fast[lane] = cell_done[lane] && !head_valid[lane] && backlog[lane] == 5'd0 && !desc_wait[lane];
    assign head_present[lane] = head_valid[lane] || fast[lane];
    assign head_next[lane] = head_valid[lane] ? head[lane] : descriptor[lane];
  end

  // beat 0 decision, with word 0 already read for this slot
  assign peek_due = stage_valid[DEPTH-2] && stage_peek[DEPTH-2];
  assign start = peek_due && head_present[phase] && !sending[phase] && credits != 8'd0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_start
    assign start_lane[lane] = start && phase == 2'(lane);
  end

  // Word 0 of a lane's next cell is read in each idle slot once three of its words are in the
  // buffer, so that the slot in which the cell is found complete can send it without a wait.
  for (genvar lane = 0; lane < 4; lane++) begin : g_peek
    assign filled[lane] = write_count[lane] - {read_cell[lane], 2'b00};
    assign peek_ready[lane] = filled[lane] > 7'd2;
  end

  // buffer read for the slot DEPTH cycles ahead
  if (FAR) begin : g_far_issue
    // the read for the slot after the one decided now, so the decision feeds it directly
    assign beat_read = start || (sending[phase] && next_beat[phase] != 2'd3);
    assign beat_word = start ? 2'd1 : next_beat[phase] + 2'd1;
  end else begin : g_near_issue
    assign beat_read = sending[issue_lane];
    assign beat_word = next_beat[issue_lane];
  end

  assign peek_read = !beat_read && peek_ready[issue_lane];

  for (genvar lane = 0; lane < 4; lane++) begin : g_issue
    assign last_read[lane] = issue_lane == 2'(lane) && beat_read && beat_word == 2'd3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= beat_read || peek_read;
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= issue_lane;
    read_addr <= {read_cell[issue_lane][3:0], beat_read ? beat_word : 2'd0};
  end

  // read pipeline to the landing cycle
  assign stage_valid[1] = read_valid;
  assign stage_word[1] = read_addr[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_peek[1] <= 1'b0;
    end else begin
      stage_peek[1] <= peek_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[LAND:2] <= '0;
    end else begin
      for (int stage = 2; stage <= LAND; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 2; stage <= LAND; stage++) begin
      stage_peek[stage] <= stage_peek[stage-1];
      stage_word[stage] <= stage_word[stage-1];
    end
  end

  assign land_beat = stage_valid[LAND] && !stage_peek[LAND];

  // beat output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_sent <= 1'b0;
      fab_valid <= 1'b0;
      ev_cell <= 4'd0;
    end else begin
      start_sent <= start;
      fab_valid <= start_sent || land_beat;
      for (int lane = 0; lane < 4; lane++) begin
        ev_cell[lane] <= start_sent && out_lane == 2'(lane);
      end
    end
  end

  assign out_beat = start_sent ? 2'd0 : stage_word[LAND];
  assign out_desc = send[out_lane];

  // the writer's hec leaves out the flow and the beat index
  sar_hec u_flow_hec (
    .header({cfg_flow[out_lane], 46'd0, out_beat}),
    .hec(flow_hec)
  );

  always_ff @(posedge clk) begin
    fab_data[319:256] <= {cfg_flow[out_lane], out_desc[39:8], 14'd0, out_beat, out_desc[7:0] ^ flow_hec};
    fab_data[255:0] <= return_data;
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
    logic decided;

    assign decided = phase == 2'(lane);

    assign desc_request[lane] = backlog[lane] != 5'd0 && !head_valid[lane] && !desc_wait[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sending[lane] <= 1'b0;
        next_beat[lane] <= 2'd0;
        read_cell[lane] <= 5'd0;
        head_valid[lane] <= 1'b0;
        backlog[lane] <= 5'd0;
        desc_wait[lane] <= 1'b0;
        desc_slot[lane] <= 4'd0;
      end else begin
        if (start_lane[lane]) begin
          sending[lane] <= 1'b1;
        end else if (decided && next_beat[lane] == 2'd3) begin
          sending[lane] <= 1'b0;
        end

        if (start_lane[lane]) begin
          next_beat[lane] <= 2'd1;
        end else if (decided && sending[lane]) begin
          next_beat[lane] <= next_beat[lane] + 2'd1;
        end

        if (last_read[lane]) begin
          read_cell[lane] <= read_cell[lane] + 5'd1;
        end

        if (start_lane[lane]) begin
          head_valid[lane] <= 1'b0;
        end else if (fast[lane] || desc_return[lane]) begin
          head_valid[lane] <= 1'b1;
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
      if (start_lane[lane]) begin
        send[lane] <= head_next[lane];
      end

      if (fast[lane]) begin
        head[lane] <= descriptor[lane];
      end else if (desc_return[lane]) begin
        head[lane] <= desc_rdata;
      end
    end
  end

endmodule
