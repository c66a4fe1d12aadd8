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
  input  logic [7:0] store_address,
  input  logic [63:0] store_data,

  output logic [15:0] expected,
  output logic expected_moved,
  output logic [4:0] head_index,
  output logic [4:0] fetch_index,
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
  logic [1:0] queued;
  logic [3:0] head_slot;
  logic [15:0] head_map;
  logic [3:0] next_slot;
  logic [15:0] next_map;
  logic playing;
  logic losing;
  logic [1:0] word;
  logic [15:0] play_map;
  logic [6:0] level;
  logic [6:0] level_next;
  logic [6:0] start_level;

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

  // a start level above the 64 words of the buffer acts as 64
  assign start_level = cfg_play_start[6] ? 7'd64 : cfg_play_start;

  // a cell whose descriptor is not queued yet is not started, so no answer waits for the descriptor ram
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
      end else if (!losing && head_valid) begin
        stall = write_busy;
        read = !write_busy;
        read_addr = {head_slot, 2'd0};
        ctrl = head_map[3:0];
        advance = !write_busy;
        play_start = !write_busy;
      end else if (!losing && !at_expected && any_arrived) begin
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
      end else if (level >= start_level || window_drain) begin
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

  // descriptor queue for E and E+1
  // a descriptor written at the fetch index goes straight into the queue, so a cell that arrives
  // while its lane waits needs no read
  logic fill;
  logic push;
  logic [1:0] queued_next;
  logic head_inflight_next;
  logic [4:0] fetch_next;
  logic [3:0] push_slot;
  logic [15:0] push_map;

  assign head_valid = queued != '0;
  assign fill = stored && store_address[4:0] == fetch_index && queued != 2'd2;
  assign push = fill || (head_load && head_inflight);
  assign push_slot = fill ? store_data[19:16] : head_data[19:16];
  assign push_map = fill ? store_data[35:20] : head_data[35:20];

  always_comb begin
    queued_next = queued + 2'(push) - 2'(play_start);
    head_inflight_next = head_grant || (head_inflight && !head_load);
    fetch_next = fetch_index + 5'(push || lost);
    if (expected_load) begin
      fetch_next = expected_value[4:0];
    end
    if (!window_set) begin
      queued_next = '0;
      head_inflight_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      head_inflight <= 1'b0;
      head_request <= 1'b0;
    end else begin
      queued <= queued_next;
      head_inflight <= head_inflight_next;
      head_request <= window_set && queued_next != 2'd2 && !head_inflight_next && arrived[fetch_next];
    end
  end

  always_ff @(posedge clk) begin
    fetch_index <= fetch_next;
    if (push && (queued == 2'd0 || (queued == 2'd1 && play_start))) begin
      head_slot <= push_slot;
      head_map <= push_map;
    end else if (play_start) begin
      head_slot <= next_slot;
      head_map <= next_map;
    end
    if (push && queued == 2'd1 + 2'(play_start)) begin
      next_slot <= push_slot;
      next_map <= push_map;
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
