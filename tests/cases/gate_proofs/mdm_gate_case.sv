// Gate proof test unit

module mdm_gate_case #(
  parameter bit LATE_ENABLE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [15:0] write_data,
  input  logic        post,
  input  logic [1:0]  post_index,
  input  logic [11:0] post_data,
  input  logic        start,
  input  logic [7:0]  sample,
  output logic [15:0] config_value,
  output logic [47:0] entry_values,
  output logic [7:0]  result
);

  // LATE_ENABLE opens the configuration gate one cycle after the write, the
  // fault that the proof of u_config_gate must find.
  logic write_q;
  logic config_enable;
  logic config_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write;
    end
  end

  assign config_enable = LATE_ENABLE ? write_q : write;

  mdm_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (config_enable),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  // configuration register with a reset
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_value <= 16'd0;
    end else if (write) begin
      config_value <= write_data;
    end
  end

  // one gated entry per post index
  logic [3:0] take;

  assign take = post ? 4'b0001 << post_index : 4'b0000;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [11:0] data_q;

    mdm_clock_gate u_gate (
      .clk     (clk),
      .enable  (take[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (take[i]) begin
        data_q <= post_data;
      end
    end

    assign entry_values[12 * i +: 12] = data_q;
  end

  // run the stage for eight cycles after a start
  logic       stage_busy;
  logic [2:0] stage_count;
  logic       stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_busy <= 1'b0;
      stage_count <= 3'd0;
    end else if (stage_busy) begin
      stage_count <= stage_count + 3'd1;
      if (stage_count == 3'd7) begin
        stage_busy <= 1'b0;
      end
    end else if (start) begin
      stage_busy <= 1'b1;
    end
  end

  mdm_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_busy),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  mdm_gate_case_stage u_stage (
    .clk     (stage_clk),
    .advance (stage_busy),
    .sample  (sample),
    .result  (result)
  );

endmodule
