// built from kit cells so that synthesis keeps exactly one mux per clock
module clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  INVx1_ASAP7_75t_R u_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1(clk),
    .A2(test_mode_n),
    .B1(scan_clk),
    .B2(test_mode),
    .Y (clk_out)
  );

endmodule
