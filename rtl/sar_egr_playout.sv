module sar_egr_playout
  import sar_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic egr_ready,
  output logic [255:0] egr_data,
  output logic [3:0] egr_ctrl,
  output logic egr_valid,
  output logic [6:0] egr_level,

  input  logic [6:0] cfg_play_start,

  input  logic write_busy,
  output logic read,
  output logic [5:0] read_addr,
  input  logic [255:0] read_data,

  input  logic [31:0] arrived,
  input  logic window_set,
  input  logic window_drain,
  input  logic expected_load,
  input  logic [15:0] expected_value,
  input  logic stored,
  input  logic head_grant,
  input  logic head_load,
  input  logic [63:0] head_data,

  output logic [15:0] expected,
  output logic expected_moved,
  output logic [4:0] head_index,
  output logic head_request,
  output logic play_start,
  output logic play_release,
  output logic [3:0] play_slot,
  output logic play_idle,
  output logic ev_egr_lost
);

  logic ready;
  logic [1:0] request_count;
  logic [2:0] requests;
  logic [15:0] expected_next;
  logic started;
  logic head_valid;
  logic head_inflight;
  logic [3:0] head_slot;
  logic [15:0] head_map;
  logic playing;
  logic losing;
  logic [1:0] word;
  logic [15:0] play_map;
  logic [6:0] level;
  logic [6:0] level_next;

  // word decision
  logic running;
  logic at_expected;
  logic any_arrived;
  logic issue;
  logic stall;
  logic advance;
  logic lost;
  logic [3:0] ctrl;
  logic last_word;

  assign requests = 3'(request_count) + 3'(ready);
  assign running = started && window_set;
  assign at_expected = arrived[expected[4:0]];
  assign any_arrived = arrived != '0;
  assign last_word = word == 2'd3;

  always_comb begin
    stall = 1'b0;
    read = 1'b0;
    read_addr = {play_slot, word};
    ctrl = 4'hf;
    advance = 1'b0;
    lost = 1'b0;
    play_start = 1'b0;
    if (requests != '0 && running) begin
      if (playing) begin
        stall = write_busy;
        read = !write_busy;
        ctrl = play_map[4 * word +: 4];
      end else if (!losing && at_expected) begin
        stall = write_busy || !head_valid;
        read = !stall;
        read_addr = {head_slot, 2'd0};
        ctrl = head_map[3:0];
        advance = !stall;
        play_start = !stall;
      end else if (!losing && any_arrived) begin
        advance = 1'b1;
        lost = 1'b1;
      end
    end
  end

  assign issue = requests != '0 && !stall;
  assign play_release = read && playing && last_word;
  assign expected_next = advance ? expected + 16'd1 : expected;
  assign level_next = level + (stored ? 7'd4 : 7'd0) - (read ? 7'd1 : 7'd0);
  assign head_index = expected[4:0];
  assign play_idle = !playing && !losing;

  // requests from the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      request_count <= '0;
    end else begin
      ready <= egr_ready;
      request_count <= 2'(requests - 3'(issue));
    end
  end

  // sequence and window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_moved <= 1'b0;
      started <= 1'b0;
      level <= '0;
    end else begin
      expected_moved <= advance;
      if (!window_set) begin
        started <= 1'b0;
      end else if (level >= cfg_play_start || window_drain) begin
        started <= 1'b1;
      end
      level <= level_next;
    end
  end

  always_ff @(posedge clk) begin
    if (expected_load) begin
      expected <= expected_value;
    end else begin
      expected <= expected_next;
    end
  end

  // cell in play
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      playing <= 1'b0;
      losing <= 1'b0;
      word <= '0;
    end else if (issue && running) begin
      if (playing || losing) begin
        word <= word + 2'd1;
        if (last_word) begin
          playing <= 1'b0;
          losing <= 1'b0;
        end
      end else if (advance) begin
        word <= 2'd1;
        playing <= !lost;
        losing <= lost;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (play_start) begin
      play_slot <= head_slot;
      play_map <= head_map;
    end
  end

  // head descriptor, read while the cell before it plays
  logic head_valid_next;
  logic head_inflight_next;

  always_comb begin
    head_valid_next = head_valid;
    head_inflight_next = head_inflight;
    if (head_grant) begin
      head_inflight_next = 1'b1;
    end
    if (head_load && head_inflight) begin
      head_valid_next = 1'b1;
      head_inflight_next = 1'b0;
    end
    if (play_start) begin
      head_valid_next = 1'b0;
    end
    if (!window_set) begin
      head_valid_next = 1'b0;
      head_inflight_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_inflight <= 1'b0;
      head_request <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      head_inflight <= head_inflight_next;
      head_request <= window_set && !head_valid_next && !head_inflight_next && arrived[expected_next[4:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && head_inflight) begin
      // a descriptor is read only under its arrived bit, so it always holds E
      if (rst_n && window_set) begin
        assert (head_data[15:0] == expected && head_data[63:36] == '0);
      end
      head_slot <= head_data[19:16];
      head_map <= head_data[35:20];
    end
  end

  // answer in the cycle after issue, straight from the buffer read data
  logic answer_read;
  logic [3:0] answer_ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      ev_egr_lost <= 1'b0;
    end else begin
      egr_valid <= issue;
      ev_egr_lost <= issue && lost;
    end
  end

  always_ff @(posedge clk) begin
    answer_read <= read;
    answer_ctrl <= ctrl;
    egr_level <= level_next;
  end

  assign egr_data = answer_read ? read_data : {4{PAYLOAD_ERROR}};
  assign egr_ctrl = answer_read ? answer_ctrl : 4'hf;

endmodule
