Probes of the fast clk_adc bound
================================

This run ran the four probe targets of the bench at commit 97eb259, side by
side in the working build, each through the sign-off command with lock,
design and bench (``make g130-bench-slow-adc``, ``make g115-bench-slow-adc``,
``make g130-bench-rtl-bound``, ``make g115-bench-rtl-bound``). Each target
writes a design file with the one run test=sf7 at its probe rate and passes
only when that run fails on the dechirp's sequence assertion and on nothing
else. The 130 MHz probes run on the grade's copy of release 1.4's sources,
the 115 MHz probes on release 1.4's copy.

Bounds
------

A chip keeps the dechirp busy for sequence steps 0 to 9, so the next chip
must start 11 or more clk_core edges after it, and at a window boundary where
mu wraps below 0 it starts one sample after the last. The sample crossing
hands samples over the average interval rounded down or up. The RTL's bound
is therefore 11 clk_core cycles a sample (8 clk_adc cycles), one below the
plan's 12, from which the fast rates 11.6 and 13.1 ns come.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - clk_core (ns)
     - clk_adc (ns)
     - Cycles a sample
     - Bench
     - Target
     - Time
   * - g130-bench-rtl-bound
     - 7.6923
     - 10.5
     - 10.92
     - 0 of 1: the sequence assertion fired at 993.487 us
     - pass
     - 27 s
   * - g115-bench-rtl-bound
     - 8.6957
     - 11.9
     - 10.95
     - 0 of 1: the sequence assertion fired at 3,786.660 us
     - pass
     - 28 s
   * - g130-bench-slow-adc
     - 7.6923
     - 11.5
     - 11.96
     - 6 of 6 items, BENCH PASS
     - fail (listed miss)
     - 30 s
   * - g115-bench-slow-adc
     - 8.6957
     - 13.0
     - 11.96
     - 6 of 6 items, BENCH PASS
     - fail (listed miss)
     - 30 s

The reason line of the two failing runs, as the sign-off command gave it:

.. code-block:: text

   fail run/period_ns=7.6923,test=sf7,adc_ns=10.5: %Error: mdm_dechirp.sv:307: Assertion failed in mdm_tb.dut.u_dechirp0.sequence_check: dechirp sample arrived during a chip
   fail run/period_ns=8.6957,test=sf7,adc_ns=11.9: %Error: mdm_dechirp.sv:307: Assertion failed in mdm_tb.dut.u_dechirp0.sequence_check: dechirp sample arrived during a chip

The slow-adc results repeat those of run g130_first.

Not run
-------

No run was made between 11 and 11.96 cycles a sample, since the bench accepts
only its listed rates, so the bound is shown to lie between 10.95 and 11.96
cycles by runs and at 11 by the reasoning above. The runs model no synchronizer
stage that resolves a cycle late or early and no tolerance of the clocks.
