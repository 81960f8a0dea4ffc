Frame synchronization sweep of release 1.2
==========================================

This run found why release 1.1 missed a frame that started 48 to 64
macroticks into a receive slot after all-zero input, and checked the rule of
release 1.2 against the same inputs. The model runs are model/sync_sweep.py
of eco/sync/model.patch, on release 1.1's model (build/eco/src/model) and on
the patched one. The RTL runs are scripts/sync_sweep_rtl.py of
eco/sync/bench.patch, on release 1.1's RTL and on the patched RTL, each with
the patched bench. Every sweep sends one 1-word control frame into a receive
slot that follows an idle slot, one macrotick apart, at SF6, SF7 and SF8,
with preambles of 8 and 15 symbols, over all-zero input, a DC offset of +16
LSB on every input, and white noise of about 37 LSB rms (doc/verification.rst,
Release 1.2 changes).

Cause
-----

The hypothesis holds. With no signal every bin of the diversity sum is 0, the
peak search's tie rule returns bin 0 in every window, and three such windows
give a preamble lock with no sample drop. In sync, decisions within one bin of
0 are skipped as preamble, and the 17th decision returns to search. A frame
whose preamble peak lies within one bin of 0 and which is under way at that
return then has too few preamble symbols left to lock again, drop, discard a
decision and take sync_a. The return comes 21 windows after the slot start
and every 21 windows after that, so the miss repeats through the slot, at
every SF and preamble length. A 15-symbol preamble misses more offsets, not
fewer, since it is under way at the return for longer. The misses are the
offsets at which the frame's windows line up with the slot's, where the
preamble's peak is bin 0.

Release 1.1's model, whole slots at ALIGN -8 (the RTL's first window begins 8
clk_adc cycles before the slot start, measured by +test=sync_sweep), offsets
in macroticks:

.. code-block:: text

   SF6 preamble  8 zero  slot 328 offsets 0-184 missed 8: 52, 56, 60, 64, 136, 140, 144, 148
   SF6 preamble 15 zero  slot 356 offsets 0-184 missed 8: 24, 28, 32, 36, 108, 112, 116, 120
   SF7 preamble  8 zero  slot 592 offsets 0-368 missed 8: 104, 112, 120, 128, 272, 280, 288, 296
   SF7 preamble 15 zero  slot 648 offsets 0-368 missed 8: 48, 56, 64, 72, 216, 224, 232, 240
   SF8 preamble  8 zero  slot 1184 offsets 0-736 missed 8: 208, 224, 240, 256, 544, 560, 576, 592
   SF8 preamble 15 zero  slot 1296 offsets 0-736 missed 8: 96, 112, 128, 144, 432, 448, 464, 480

The dc and noise rows miss nothing at ALIGN -8. At ALIGN 0 the same model
also missed on the DC offset: SF8 preamble 8 at 240 to 288, SF8 preamble 15 at
128 to 176, and one offset each at SF6 and SF7 with the 15-symbol preamble
(32 and 56). There the DC offset gives the same peak in every window, within
one bin of 0, and the lock on it fails in the same way. Noise gave no miss at
either alignment, because three equal peaks of noise are rare and any other
peak in sync returns to search at once.

The RTL at the offsets that cross each miss (both edges, the offsets just
outside and one miss inside, 60 offsets on zero input, plus SF8 dc at the
ALIGN 0 misses and SF6 noise in the first SF6 miss, 72 in all) gave exactly
the model's results: 36 misses, every one of them a model miss, and
``pass  72 of 72 results as the model's at the measured ALIGN``. SF6 takes 4 s
an offset, SF8 12 s, on a loaded machine at +adc_ns=13.1.

Over whole slots at +adc_ns=13.1 (1,733 offsets at SF6 on all three inputs and
at SF7 and SF8 on zero input), release 1.1's RTL and model differed in two
ways only. The RTL checked the sync limit before sync_a, so a sync_a that was
the 17th decision returned it to search, and it also missed the offset one
window before each run of misses (SF6 48 and 132, SF7 96 and 264, SF8 192 and
528). This is the bench's original 48 to 64. The model took sync_a there. And
the model had no slot end, so it received frames whose last decision came
after the slot ended. The sweep's last offset is therefore now the one at
which the frame ends two windows before the slot end. Release 1.2 removes the
sync limit, so the first difference is gone with it.

Fix
---

Release 1.2 removes the limit of 16 sync decisions. Preamble decisions are
skipped however many arrive, and any other decision that is not sync_a or
sync_b returns to search. A trial with only that change missed nothing in the
whole sweep at ALIGN 0. The review of the rule (V1 in the design review)
showed that a sync state on a DC offset of one chain, with zero on the other,
then lasts the whole slot while the timing loop steps that chain on every
decision. A trial script on the model with only the first change confirmed it: after
128 quiet SF6 windows with -16 LSB on I and Q of chain 0 (and with +16 on I
and -16 on Q), a 4-word frame at equal gains of 128 decoded with 10 corrected
and 8 flagged codewords and failed its CRC. After 96 windows it was still
received.
Release 1.2 therefore also gives no loop step from the 17th sync decision on.
A preamble has at most 15 symbols, so a lock on a frame loses no step.

Release 1.2's model, whole slots at ALIGN -8 and at ALIGN 0, SF6 to SF8, both
preambles, all three inputs: no miss (7,746 frames at ALIGN -8). The RTL at the
same 72 offsets: all received, 72 of 72 as the model.

Drift runs (``--drift N``: 384 quiet SF6 windows in N receive slots, a DC
offset on chain 0 alone, then a 2-word frame at equal gains). Release 1.1's
model has no slots, so its column comes from a copy of the patched model with
release 1.1's sync rule put back:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1
     - Release 1.2
   * - one slot, 6 offsets
     - 2 missed ((+16, +16) and (0, +24)), chain 0 trails by 18 samples on both
     - all received, chains aligned
   * - 8 slots of 48 windows
     - 2 missed, chain 0 trails by 16 samples on both
     - 1 missed ((0, +24)), chain 0 trails by 8 samples; (+16, +16) trails by 7 and is received

The 8-slot case is V2 of the design review. Search clears mu but keeps the
sample that a negative wrap took, and in a run of receive slots the dechirps
run on, so each quiet slot can take one more sample from that chain. Release
1.2 halves it and leaves it open (release notes, Known weaknesses).

The patched bench on release 1.1's RTL
--------------------------------------

With release 1.1's RTL and the patched bench, the sign-off bench fails on the
three frames sent inside release 1.1's first miss and on nothing else
(``make sync-bench-rtl-1-1``). D6, after the DC offset on chain 0, is received
on release 1.1's RTL too, because that rule left sync after 16 decisions.

.. code-block:: text

   FAIL  bench        14 of 17 items passed, 74 s
   BENCH FAIL sf6: control Q6 (after silence): 5 stream frames after 6171 cycles, expected 6 (at 3719.466 us)
   BENCH FAIL sf7: control Q7 (after silence): 2 stream frames after 12341 cycles, expected 3 (at 4919.827 us)
   BENCH FAIL cut: control Q8 (after silence): 0 stream frames after 24682 cycles, expected 1 (at 4424.442 us)

On the patched RTL the same bench passes, 17 of 17 items, with the 12 runs
taking 20.4 s of simulation (17.0 s before the three runs gained their
frames).

Not checked
-----------

The sweeps use one frame length, one pair of gains and one noise level, and
the RTL ran the crossing offsets only, not whole slots, at release 1.2. The
drift runs use the model's slot starts, which fall on window boundaries. The
bench's frames use the 8-symbol preamble only.
