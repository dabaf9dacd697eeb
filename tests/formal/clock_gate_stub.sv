// ============================================================================
// clock_gate_stub.sv : ungated clock for the proofs
// ============================================================================
// Every register steps on the one formal clock, so the gated registers load
// in every cycle. The proved property reads them at any value.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
