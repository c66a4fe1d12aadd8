module sar_egr_credit (
  input  logic clk,
  input  logic rst_n,
  input  logic drop,
  input  logic release_slot,
  output logic credit
);

  logic [4:0] owed;
  logic [4:0] owed_next;

  // two credits can fall due in one cycle, so the surplus waits here
  assign owed_next = owed + 5'(drop) + 5'(release_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      credit <= 1'b0;
    end else begin
      credit <= owed_next != '0;
      owed <= owed_next - 5'(owed_next != '0);
    end
  end

endmodule
