// ============================================================================
// lp_gate_cell.v  Clock gate cell as a box, for induction
// ============================================================================

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule
