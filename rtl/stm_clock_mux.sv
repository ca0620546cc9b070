// Scan clock select
module stm_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_sel;

  INVx2_ASAP7_75t_R u_inv (
    .A(scan_mode),
    .Y(func_sel)
  );

  // The constraints name u_cell/Y as the selected clock's root
  AO22x2_ASAP7_75t_R u_cell (
    .A1(clk_scan),
    .A2(scan_mode),
    .B1(clk_func),
    .B2(func_sel),
    .Y(clk_out)
  );

endmodule
