module sar_ing_writer (
  input  logic clk,
  input  logic rst_n,

  input  logic [255:0] ing_data,
  input  logic [3:0] ing_ctrl,
  input  logic ing_valid,

  input  logic read_enable,
  input  logic [5:0] read_addr,
  input  logic [4:0] read_cell,
  output logic [6:0] write_count,

  output logic buf_ce,
  output logic buf_we,
  output logic [5:0] buf_addr,
  output logic [255:0] buf_wdata,

  output logic cell_done,
  output logic [39:0] descriptor,

  output logic ev_drop
);

  logic [1:0] word;
  logic discard;
  logic room;
  logic keep;
  logic write;
  logic last_write;
  logic hold_next;
  logic held;
  logic [5:0] held_addr;
  logic [255:0] held_data;
  logic [15:0] cell_sequence;
  logic [11:0] map_low;
  logic [15:0] map_word;
  logic [15:0] sequence_term;
  logic [7:0] hec_term;
  logic [7:0] hec_sum;
  logic [7:0] hec_next;

  // a cell needs its whole slot, so the reader one lap behind in this slot means full
  assign room = !(read_cell[3:0] == write_count[5:2] && read_cell[4] != write_count[6]);
  assign keep = (word == 2'd0) ? room : !discard;
  assign write = ing_valid && keep;
  assign last_write = write && word == 2'd3;

  // port reads win, and a word that meets one waits a cycle in the hold register
  assign hold_next = read_enable ? (held || write) : (held && write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= hold_next;
    end
  end

  // A held word stays while a read meets it. A port reads a lane at most once in four cycles,
  // so only five words in consecutive cycles could overrun the hold register.
  always_ff @(posedge clk) begin
    if (!(held && read_enable)) begin
      held_addr <= write_count[5:0];
      held_data <= ing_data;
    end
  end

  assign buf_we = !read_enable && (held || write);
  assign buf_ce = read_enable || held || write;
  assign buf_addr = read_enable ? read_addr : held ? held_addr : write_count[5:0];
  assign buf_wdata = held ? held_data : ing_data;

  // cell grouping and drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= 2'd0;
      discard <= 1'b0;
      cell_sequence <= 16'd0;
      write_count <= 7'd0;
      cell_done <= 1'b0;
      ev_drop <= 1'b0;
    end else begin
      cell_done <= last_write;
      ev_drop <= ing_valid && word == 2'd0 && !room;
      if (ing_valid) begin
        word <= word + 2'd1;
      end
      if (ing_valid && word == 2'd0) begin
        discard <= !room;
      end
      if (ing_valid && word == 2'd3) begin
        cell_sequence <= cell_sequence + 16'd1;
      end
      if (write) begin
        write_count <= write_count + 7'd1;
      end
    end
  end

  // type map
  always_ff @(posedge clk) begin
    if (ing_valid && word == 2'd0) begin
      map_low[3:0] <= ing_ctrl;
    end
    if (ing_valid && word == 2'd1) begin
      map_low[7:4] <= ing_ctrl;
    end
    if (ing_valid && word == 2'd2) begin
      map_low[11:8] <= ing_ctrl;
    end
  end

  // hec built word by word
  // The crc is linear, so each word adds the hec of its own type bits, and the sequence is
  // added with word 0. The flow is left out here and added at the port.
  assign map_word = 16'(ing_ctrl) << (4 * word);
  assign sequence_term = (word == 2'd0) ? cell_sequence : 16'd0;

  sar_hec u_hec (
    .header({8'd0, sequence_term, map_word, 16'd0}),
    .hec(hec_term)
  );

  assign hec_next = hec_term ^ ((word == 2'd0) ? 8'd0 : hec_sum);

  always_ff @(posedge clk) begin
    if (ing_valid) begin
      hec_sum <= hec_next;
    end
  end

  // descriptor of the last completed cell
  always_ff @(posedge clk) begin
    if (last_write) begin
      descriptor <= {cell_sequence, ing_ctrl, map_low, hec_next};
    end
  end

endmodule
