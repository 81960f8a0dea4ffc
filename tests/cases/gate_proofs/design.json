{
  "top": "mdm_gate_case",
  "files": [
    "rtl/mdm_clock_gate.sv",
    "tests/cases/gate_proofs/mdm_gate_case_stage.sv",
    "tests/cases/gate_proofs/mdm_gate_case.sv"
  ]
}
