module sar_hec (
  input  logic [55:0] header,
  output logic [7:0] hec
);

  // crc-8, x^8 + x^2 + x + 1, msb first, zero start
  always_comb begin
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int bit_index = 55; bit_index >= 0; bit_index--) begin
      feedback = crc[7] ^ header[bit_index];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    hec = crc;
  end

endmodule
