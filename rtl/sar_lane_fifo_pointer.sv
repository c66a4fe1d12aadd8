module sar_lane_fifo_pointer #(
  parameter int DEPTH = 16,
  localparam int ADDR_WIDTH = $clog2(DEPTH),
  localparam int POINTER_WIDTH = $clog2(2 * DEPTH)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  output logic [ADDR_WIDTH-1:0] addr,
  output logic [POINTER_WIDTH-1:0] value,
  output logic [POINTER_WIDTH-1:0] gray
);

  // the pointer counts through 2 DEPTH values. for a depth that is not a power of two the gray code is
  // taken from the middle of the code space, where the wrap also changes a single bit
  localparam int OFFSET = ((1 << POINTER_WIDTH) - 2 * DEPTH) / 2;

  logic wrap;
  logic [ADDR_WIDTH-1:0] addr_next;
  logic wrap_next;
  logic [POINTER_WIDTH-1:0] value_next;
  logic [POINTER_WIDTH-1:0] code_next;

  assign value = wrap ? POINTER_WIDTH'(addr) + POINTER_WIDTH'(DEPTH) : POINTER_WIDTH'(addr);

  always_comb begin
    addr_next = addr;
    wrap_next = wrap;
    if (advance) begin
      if (addr == ADDR_WIDTH'(DEPTH - 1)) begin
        addr_next = '0;
        wrap_next = !wrap;
      end else begin
        addr_next = addr + 1'b1;
      end
    end
  end

  assign value_next = wrap_next ? POINTER_WIDTH'(addr_next) + POINTER_WIDTH'(DEPTH) : POINTER_WIDTH'(addr_next);
  assign code_next = value_next + POINTER_WIDTH'(OFFSET);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr <= '0;
      wrap <= 1'b0;
      gray <= POINTER_WIDTH'(OFFSET ^ (OFFSET >> 1));
    end else begin
      addr <= addr_next;
      wrap <= wrap_next;
      gray <= code_next ^ (code_next >> 1);
    end
  end

endmodule
