module sar_lane_fill
  import sar_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [255:0] egr_data,
  input  logic [3:0] egr_ctrl,
  input  logic egr_valid,
  input  logic [6:0] egr_level,
  output logic egr_ready,

  input  logic [6:0] cfg_fill_low,
  input  logic [6:0] cfg_fill_high,

  input  logic fifo_full,
  output logic fifo_write,
  output logic [64:0] fifo_block,

  output logic sts_idle_insert,
  output logic sts_idle_delete
);

  // requests, counting words asked for and words held
  logic [1:0] reserved;
  logic issue;
  logic take;

  assign issue = reserved != 2'd2 || take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      egr_ready <= 1'b0;
    end else begin
      reserved <= reserved + 2'(issue) - 2'(take);
      egr_ready <= issue;
    end
  end

  // block decode as the word arrives
  logic [3:0] idle_block;
  logic [3:0] start_block;
  logic [3:0] term_block;
  logic want_delete;
  logic want_insert;

  for (genvar k = 0; k < 4; k++) begin : g_decode
    logic [7:0] block_type;

    assign block_type = egr_data[64*k +: 8];
    assign idle_block[k] = egr_ctrl[k] && egr_data[64*k +: 64] == PAYLOAD_IDLE;
    assign start_block[k] = egr_ctrl[k] && (block_type == BT_START0 || block_type == BT_START4 || block_type == BT_ORD_START);
    assign term_block[k] = egr_ctrl[k] && (block_type == BT_TERM0 || block_type == BT_TERM1 || block_type == BT_TERM2 ||
                                          block_type == BT_TERM3 || block_type == BT_TERM4 || block_type == BT_TERM5 ||
                                          block_type == BT_TERM6 || block_type == BT_TERM7);
  end

  assign want_delete = egr_level > cfg_fill_high;
  assign want_insert = egr_level < cfg_fill_low && !want_delete;

  // prefetch buffer, head in entry 0
  localparam int ENTRY_WIDTH = 256 + 4 * 4 + 2;

  logic [ENTRY_WIDTH-1:0] arrival;
  logic [ENTRY_WIDTH-1:0] held [2];
  logic [1:0] held_count;

  assign arrival = {want_insert, want_delete, term_block, start_block, idle_block, egr_ctrl, egr_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
    end else begin
      held_count <= held_count + 2'(egr_valid) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (take && held_count == 2'd2) begin
      held[0] <= held[1];
    end else if (egr_valid && (held_count == 2'd0 || (held_count == 2'd1 && take))) begin
      held[0] <= arrival;
    end
    if (egr_valid && held_count == 2'd1 + 2'(take)) begin
      held[1] <= arrival;
    end
  end

  logic [3:0][63:0] head_payload;
  logic [3:0] head_ctrl;
  logic [3:0] head_idle;
  logic [3:0] head_start;
  logic [3:0] head_term;
  logic head_want_delete;
  logic head_want_insert;

  assign {head_want_insert, head_want_delete, head_term, head_start, head_idle, head_ctrl, head_payload} = held[0];

  // packet state before each block of the head word
  logic between;
  logic [4:0] open;
  logic [4:0] insert_reach;
  logic [3:0] delete_reach;

  assign open[0] = between;
  assign insert_reach[0] = between;
  assign delete_reach[0] = between && head_idle[0];

  for (genvar k = 0; k < 4; k++) begin : g_open
    assign open[k+1] = head_term[k] || (open[k] && !head_start[k]);
    assign insert_reach[k+1] = insert_reach[k] || open[k+1];
  end

  for (genvar k = 1; k < 4; k++) begin : g_delete
    assign delete_reach[k] = delete_reach[k-1] || (open[k] && head_idle[k]);
  end

  // insert at the first open position, delete the first open idle block
  logic do_insert;
  logic do_delete;
  logic [3:0][64:0] block;
  logic [4:0][64:0] edited;
  logic [2:0] edited_count;

  assign do_insert = head_want_insert && insert_reach[4];
  assign do_delete = head_want_delete && delete_reach[3];

  for (genvar k = 0; k < 4; k++) begin : g_block
    assign block[k] = {head_ctrl[k], head_payload[k]};
  end

  assign edited[0] = do_insert && insert_reach[0] ? {1'b1, PAYLOAD_IDLE} :
                     do_delete && delete_reach[0] ? block[1] : block[0];
  assign edited[1] = do_insert && insert_reach[0] ? block[0] :
                     do_insert && insert_reach[1] ? {1'b1, PAYLOAD_IDLE} :
                     do_delete && delete_reach[1] ? block[2] : block[1];
  assign edited[2] = do_insert && insert_reach[1] ? block[1] :
                     do_insert && insert_reach[2] ? {1'b1, PAYLOAD_IDLE} :
                     do_delete && delete_reach[2] ? block[3] : block[2];
  assign edited[3] = do_insert && insert_reach[2] ? block[2] :
                     do_insert && insert_reach[3] ? {1'b1, PAYLOAD_IDLE} : block[3];
  assign edited[4] = insert_reach[3] ? block[3] : {1'b1, PAYLOAD_IDLE};

  always_comb begin
    if (do_insert) begin
      edited_count = 3'd5;
    end else if (do_delete) begin
      edited_count = 3'd3;
    end else begin
      edited_count = 3'd4;
    end
  end

  // realignment register, one block a cycle into the transmit fifo
  logic [4:0][64:0] align;
  logic [2:0] align_count;

  assign fifo_write = align_count != 3'd0 && !fifo_full;
  assign fifo_block = align[0];
  assign take = held_count != 2'd0 && (align_count == 3'd0 || (align_count == 3'd1 && !fifo_full));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_count <= '0;
      between <= 1'b1;
      sts_idle_insert <= 1'b0;
      sts_idle_delete <= 1'b0;
    end else begin
      if (take) begin
        align_count <= edited_count;
        between <= open[4];
      end else if (fifo_write) begin
        align_count <= align_count - 3'd1;
      end
      sts_idle_insert <= take && do_insert;
      sts_idle_delete <= take && do_delete;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      align <= edited;
    end else if (fifo_write) begin
      align[3:0] <= align[4:1];
    end
  end

endmodule
