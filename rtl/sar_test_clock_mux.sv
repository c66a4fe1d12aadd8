module sar_test_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  INVx2_ASAP7_75t_R u_select_inv (
    .A(test_mode),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_R u_clock_or (
    .A1(clk_func),
    .A2(func_select),
    .B1(clk_scan),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
