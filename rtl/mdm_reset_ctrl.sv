// Domain and crossing resets

module mdm_reset_ctrl (
  input  logic core_clk,
  input  logic host_clk,
  input  logic adc_clk,
  // The pins are sampled by the clocked resets as well.
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_core_n,
  input  logic hresetn,
  input  logic rst_adc_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic test_mode,
  output logic core_rst_n,
  output logic core_rst_clk_n,
  output logic host_rst_n,
  output logic host_rst_clk_n,
  output logic adc_rst_n,
  output logic xa_core_rst_n,
  output logic xa_adc_rst_n,
  output logic xh_core_rst_n,
  output logic xh_host_rst_n,
  output logic adc_up_core,
  output logic core_up_adc,
  output logic core_up_host,
  output logic adc_up_host
);

  logic core_clocked_n;
  logic host_clocked_n;
  logic xa_pins_n;
  logic xh_pins_n;
  logic xh_core_clocked_n;
  logic xh_core_late_q;
  logic xh_host_q;
  logic core_ready_q;
  logic adc_ready_q;

  // domain resets
  mdm_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mdm_reset_sync u_adc_sync (
    .clk       (adc_clk),
    .rst_in_n  (rst_adc_n),
    .test_mode (test_mode),
    .rst_out_n (adc_rst_n)
  );

  // hresetn is released on an hclk edge, so it clears the host flops directly
  assign host_rst_n = hresetn;

  // Sample the core and host reset pins through two plain flops. The result asserts and
  // releases on a clock edge, so a flop that it clears never changes between
  // edges next to an SRAM input or a crossing register.
  mdm_sync #(.RESET_VALUE(1'b0)) u_core_clocked (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_clocked_n)
  );

  mdm_sync #(.RESET_VALUE(1'b0)) u_host_clocked (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (host_clocked_n)
  );

  // take the pins in test mode
  assign core_rst_clk_n = test_mode ? rst_core_n : core_clocked_n;
  assign host_rst_clk_n = test_mode ? hresetn : host_clocked_n;

  // reset the core to converter crossing from either side
  assign xa_pins_n = rst_core_n & rst_adc_n;

  mdm_reset_sync u_xa_core_sync (
    .clk       (core_clk),
    .rst_in_n  (xa_pins_n),
    .test_mode (test_mode),
    .rst_out_n (xa_core_rst_n)
  );

  mdm_reset_sync u_xa_adc_sync (
    .clk       (adc_clk),
    .rst_in_n  (xa_pins_n),
    .test_mode (test_mode),
    .rst_out_n (xa_adc_rst_n)
  );

  // reset the core to host crossing from either side
  assign xh_pins_n = rst_core_n & hresetn;

  mdm_sync #(.RESET_VALUE(1'b0)) u_xh_core_clocked (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (xh_pins_n),
    .q     (xh_core_clocked_n)
  );

  // Hold the core half one more clk_core edge. core_up_host falls at once
  // with rst_core_n, but the slave may sample it an hclk edge late when the
  // fall comes just before that edge. The acknowledge toggle must not return
  // to 0 before the slave has seen the core go down, or a waiting access
  // would read the reset as an acknowledge and end with OKAY.
  always_ff @(posedge core_clk) begin
    xh_core_late_q <= xh_core_clocked_n;
  end

  // Follow the core half one hclk edge later. The core half then clears its
  // copy of the request toggle before the host toggle can return to 0, and
  // leaves reset before the host may raise it again.
  always_ff @(posedge host_clk) begin
    xh_host_q <= xh_core_late_q;
  end

  assign xh_core_rst_n = test_mode ? xh_pins_n : xh_core_late_q;
  assign xh_host_rst_n = test_mode ? xh_pins_n : xh_host_q;

  // report each side of the converter crossing
  always_ff @(posedge core_clk or negedge xa_core_rst_n) begin
    if (!xa_core_rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge adc_clk or negedge xa_adc_rst_n) begin
    if (!xa_adc_rst_n) begin
      adc_ready_q <= 1'b0;
    end else begin
      adc_ready_q <= 1'b1;
    end
  end

  mdm_sync #(.RESET_VALUE(1'b0)) u_adc_up_core (
    .clk   (core_clk),
    .rst_n (xa_core_rst_n),
    .d     (adc_ready_q),
    .q     (adc_up_core)
  );

  mdm_sync #(.RESET_VALUE(1'b0)) u_core_up_adc (
    .clk   (adc_clk),
    .rst_n (xa_adc_rst_n),
    .d     (core_ready_q),
    .q     (core_up_adc)
  );

  mdm_sync #(.RESET_VALUE(1'b0)) u_adc_up_host (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (adc_ready_q),
    .q     (adc_up_host)
  );

  // Clear the host view of the core as soon as the core reset asserts, so
  // that a waiting transfer ends in ERROR before the acknowledge toggle
  // returns to 0.
  mdm_sync #(.RESET_VALUE(1'b0)) u_core_up_host (
    .clk   (host_clk),
    .rst_n (core_rst_n),
    .d     (core_rst_n),
    .q     (core_up_host)
  );

endmodule
