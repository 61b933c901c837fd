// Test clock mux
module test_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_gated;
  logic scan_gated;

  // Gate each clock by the static mode
  clock_gate u_gate_func (
    .clk         (func_clk),
    .enable      (!scan_mode),
    .test_enable (1'b0),
    .gated_clk   (func_gated)
  );

  clock_gate u_gate_scan (
    .clk         (scan_clk),
    .enable      (scan_mode),
    .test_enable (1'b0),
    .gated_clk   (scan_gated)
  );

  OR2x2_ASAP7_75t_R u_merge (
    .Y (clk_out),
    .A (func_gated),
    .B (scan_gated)
  );

endmodule
