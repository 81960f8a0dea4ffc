// Clock gate pass-through for gate proofs

module mdm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // Pass every clock edge, so the unit around the gate is proved as if the
  // gate were not there. The enable and scan_en inputs stay unused.
  assign gclk = clk;

endmodule
