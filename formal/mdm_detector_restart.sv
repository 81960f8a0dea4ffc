// Detector restart proofs (design review findings W2 and W4)
//
// Every input of mdm_detector is free after one reset cycle, so the solver
// may drop rx_active in mid-frame and raise it again at any later cycle,
// start transforms at any time and deliver bins, done and frm_done in any
// order. In releases 1.4 to 3.0 the core drives rx_active low in the first
// cycle of every slot, so a slot start is such a drop too.
//
//   W2 (drop)     In the cycle after one with rx_active low, the detector is
//                 in search (loop_hold high) and gives no step, slip, symbol
//                 or frame start.
//   W2 (reframe)  After rx_active is low or slot_start is high, no symbol
//                 leaves until a new frame start, that is until preamble and
//                 sync have been found again.
//   W4 (stale)    After rx_active is low, no decision reaches the outputs
//                 (step, slip, symbol or frame start) until a transform has
//                 started after that cycle (fft_start). A transform in flight
//                 at a slot start therefore gives no decision.

module mdm_detector_restart (
  input logic        clk,
  input logic [1:0]  cfg_sf,
  input logic [7:0]  cfg_sync_a,
  input logic [7:0]  cfg_sync_b,
  input logic        rx_active,
  input logic        slot_start,
  input logic        window_done0,
  input logic        window_done1,
  input logic        bin_valid0,
  input logic [7:0]  bin_index0,
  input logic [15:0] bin_i0,
  input logic [15:0] bin_q0,
  input logic        done0,
  input logic        bin_valid1,
  input logic [7:0]  bin_index1,
  input logic [15:0] bin_i1,
  input logic [15:0] bin_q1,
  input logic        done1,
  input logic        frm_done
);

  // one reset cycle at the start
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic        fft_start;
  logic        slip_valid;
  logic [8:0]  slip_count;
  logic        loop_hold;
  logic        step_valid;
  logic [1:0]  step0;
  logic [1:0]  step1;
  logic        sym_valid;
  logic [7:0]  sym_value;
  logic        frm_start;
  logic        frm_abort;

  /* verilator lint_off PINCONNECTEMPTY */
  mdm_detector dut (
    .clk             (clk),
    .rst_n           (started),
`ifdef MDM_DETECTOR_SCAN_EN
    .scan_en         (1'b0),
`endif
    .cfg_sf          (cfg_sf),
    .cfg_sync_a      (cfg_sync_a),
    .cfg_sync_b      (cfg_sync_b),
    .rx_active       (rx_active),
    .slot_start      (slot_start),
    .window_done0    (window_done0),
    .window_done1    (window_done1),
    .fft_start       (fft_start),
    .bin_valid0      (bin_valid0),
    .bin_index0      (bin_index0),
    .bin_i0          (bin_i0),
    .bin_q0          (bin_q0),
    .done0           (done0),
    .bin_valid1      (bin_valid1),
    .bin_index1      (bin_index1),
    .bin_i1          (bin_i1),
    .bin_q1          (bin_q1),
    .done1           (done1),
    .slip_valid      (slip_valid),
    .slip_count      (slip_count),
    .loop_hold       (loop_hold),
    .step_valid      (step_valid),
    .step0           (step0),
    .step1           (step1),
    .sym_valid       (sym_valid),
    .sym_value       (sym_value),
    .frm_start       (frm_start),
    .frm_abort       (frm_abort),
    .frm_done        (frm_done),
    .stat_fft0_count (),
    .stat_fft0_maxcyc(),
    .stat_fft1_count (),
    .stat_fft1_maxcyc()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // monitors, each cleared by reset
  logic dropped;      // rx_active was low in the cycle before
  logic unframed;     // a drop or slot start with no frame start since
  logic unstarted;    // a drop with no transform start since

  always_ff @(posedge clk) begin
    if (!started) begin
      dropped <= 1'b0;
      unframed <= 1'b0;
      unstarted <= 1'b0;
    end else begin
      dropped <= !rx_active;
      if (!rx_active || slot_start) begin
        unframed <= 1'b1;
      end else if (frm_start) begin
        unframed <= 1'b0;
      end
      if (!rx_active) begin
        unstarted <= 1'b1;
      end else if (fft_start) begin
        unstarted <= 1'b0;
      end
    end
  end

  always_comb begin
    if (started) begin
      w2_drop: assert (!dropped || (loop_hold && !step_valid && !slip_valid && !sym_valid && !frm_start));
      w2_reframe: assert (!unframed || !sym_valid);
      w4_stale: assert (!unstarted || (!step_valid && !slip_valid && !sym_valid && !frm_start));
    end
  end

endmodule
