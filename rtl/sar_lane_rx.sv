module sar_lane_rx
  import sar_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [65:0] pcs_rx_block,
  input  logic pcs_rx_valid,

  output logic word_valid,
  output logic [255:0] word_data,
  output logic [3:0] word_ctrl,
  output logic [2:0] word_errors
);

  // input register
  logic [65:0] in_block;
  logic in_valid;

  always_ff @(posedge clk) begin
    in_block <= pcs_rx_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pcs_rx_valid;
    end
  end

  // sync header and block type check
  logic [7:0] in_type;
  logic type_known;
  logic block_good;
  logic [63:0] checked_payload;
  logic checked_ctrl;

  assign in_type = in_block[9:2];
  always_comb begin
    case (in_type)
      BT_IDLE, BT_ORD_CTRL, BT_START4, BT_ORD, BT_ORD_ORD, BT_ORD_START, BT_START0,
      BT_TERM0, BT_TERM1, BT_TERM2, BT_TERM3, BT_TERM4, BT_TERM5, BT_TERM6, BT_TERM7: type_known = 1'b1;
      default: type_known = 1'b0;
    endcase
  end

  assign block_good = in_block[1:0] == SYNC_DATA || (in_block[1:0] == SYNC_CTRL && type_known);
  assign checked_payload = block_good ? in_block[65:2] : PAYLOAD_ERROR;
  assign checked_ctrl = in_block[1] || !block_good;

  // gearbox, oldest block in slot 0
  logic [3:0][63:0] slot_payload;
  logic [3:0] slot_ctrl;
  logic [3:0] slot_error;
  logic [1:0] count;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      slot_payload <= {checked_payload, slot_payload[3:1]};
      slot_ctrl <= {checked_ctrl, slot_ctrl[3:1]};
      slot_error <= {!block_good, slot_error[3:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      word_valid <= 1'b0;
    end else begin
      count <= count + 2'(in_valid);
      word_valid <= in_valid && count == 2'd3;
    end
  end

  assign word_data = slot_payload;
  assign word_ctrl = slot_ctrl;
  assign word_errors = 3'(slot_error[0]) + 3'(slot_error[1]) + 3'(slot_error[2]) + 3'(slot_error[3]);

endmodule
