module sar_egr_parser
  import sar_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [319:0] fab_data,
  input  logic fab_valid,
  input  logic [1:0] fab_lane,

  input  logic [LANES_PER_PORT-1:0][7:0] cfg_egr_flow,
  input  logic [LANES_PER_PORT-1:0][15:0] expected,

  output logic beat_valid,
  output logic [1:0] beat_lane,
  output logic [1:0] beat_word,
  output logic [255:0] beat_data,
  output logic [15:0] beat_seq,
  output logic [15:0] beat_map,
  output logic [15:0] beat_offset,
  output logic beat_hec_bad,
  output logic beat_flow_bad,
  output logic ev_spacing_error
);

  // port input registers
  logic in_valid;
  logic [1:0] in_lane;
  logic [319:0] in_data;
  logic last_valid;
  logic [1:0] last_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fab_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_lane <= fab_lane;
    in_data <= fab_data;
  end

  // header checks
  logic [63:0] header;
  logic [7:0] hec;
  logic [15:0] header_seq;
  logic hec_ok;
  logic flow_ok;
  logic index_ok;
  logic seq_ok;

  assign header = in_data[319:256];
  assign header_seq = header[HDR_SEQ_LSB +: 16];

  sar_hec u_hec (
    .header(header[63:8]),
    .hec(hec)
  );

  logic [LANES_PER_PORT-1:0][1:0] word_count;
  logic [LANES_PER_PORT-1:0][15:0] cell_seq;
  logic [LANES_PER_PORT-1:0][15:0] cell_map;
  logic [LANES_PER_PORT-1:0] cell_hec_bad;
  logic [LANES_PER_PORT-1:0] cell_flow_bad;
  logic first_word;

  assign first_word = word_count[in_lane] == 2'd0;
  assign hec_ok = hec == header[HDR_HEC_LSB +: 8];
  assign flow_ok = header[HDR_FLOW_LSB +: 8] == cfg_egr_flow[in_lane];
  assign index_ok = header[HDR_BEAT_LSB +: 2] == word_count[in_lane];
  assign seq_ok = first_word || header_seq == cell_seq[in_lane];

  // cell state per port lane; four beats of a lane make a cell, whatever the headers say
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (in_valid) begin
      word_count[in_lane] <= word_count[in_lane] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (first_word) begin
        cell_seq[in_lane] <= header_seq;
        cell_map[in_lane] <= header[HDR_MAP_LSB +: 16];
        cell_hec_bad[in_lane] <= !hec_ok;
        cell_flow_bad[in_lane] <= !(flow_ok && index_ok);
      end else begin
        cell_hec_bad[in_lane] <= cell_hec_bad[in_lane] || !hec_ok;
        cell_flow_bad[in_lane] <= cell_flow_bad[in_lane] || !(flow_ok && index_ok && seq_ok);
      end
    end
  end

  // checked beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_lane <= in_lane;
    beat_word <= word_count[in_lane];
    beat_data <= in_data[255:0];
    beat_seq <= first_word ? header_seq : cell_seq[in_lane];
    beat_map <= first_word ? header[HDR_MAP_LSB +: 16] : cell_map[in_lane];
    beat_offset <= header_seq - expected[in_lane];
    beat_hec_bad <= !hec_ok || (!first_word && cell_hec_bad[in_lane]);
    beat_flow_bad <= !(flow_ok && index_ok && seq_ok) || (!first_word && cell_flow_bad[in_lane]);
  end

  // spacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      ev_spacing_error <= 1'b0;
    end else begin
      last_valid <= in_valid;
      ev_spacing_error <= in_valid && last_valid && in_lane == last_lane;
    end
  end

  always_ff @(posedge clk) begin
    last_lane <= in_lane;
  end

endmodule
