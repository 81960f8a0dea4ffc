// Gate proof test stage

module mdm_gate_case_stage (
  input  logic       clk,
  input  logic       advance,
  input  logic [7:0] sample,
  output logic [7:0] result
);

  // accumulate the samples while the stage advances
  logic [7:0] sample_q;
  logic [7:0] sum_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      sample_q <= sample;
      sum_q <= sum_q + sample_q;
    end
  end

  assign result = sum_q;

endmodule
