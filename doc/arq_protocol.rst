ARQ descriptor protocol
=======================

The ARQ keeps every telemetry frame that the host has handed over in a descriptor entry until the frame is acknowledged or its deadline passes. You write a frame into telemetry_buf, post its descriptor, and later read a release report that tells you the frame's buffer region can be reused. There are ARQ_ENTRIES entries, held in flops in clk_core. This section gives the rules as settled by the two Murphi models in formal/murphi/, which were checked before the RTL was written.

Entry states
------------

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Left by
   * - FREE
     - The entry holds nothing.
     - A post.
   * - PENDING
     - The frame waits to be sent, or to be sent again.
     - Selection at a transmit slot start (to INFLIGHT), an ack or an expiry (to DONE).
   * - INFLIGHT
     - The encoder reads the frame's words from telemetry_buf. An ack or an expiry only marks the entry.
     - The encoder's last read of the frame (tx_done): to DONE if marked, else back to PENDING.
   * - DONE
     - The frame is released and its report waits in RELEASE.
     - Your read of RELEASE (to HELD).
   * - HELD
     - The report has been read and the region is yours again, but the entry still holds the seq.
     - The second slot start after the release (to FREE).

A release happens exactly once per post, and the report carries the entry number, the seq and the cause (acked or expired). The DONE entries form the release report queue, so the queue has ARQ_ENTRIES places and cannot overflow.

Normal operation
----------------

Posting a frame
~~~~~~~~~~~~~~~

You write the frame's words into a region of telemetry_buf and then post its descriptor (seq, buffer start, length, lifetime). The post travels to clk_core as a request toggle and the AHB slave holds hreadyout low until the core acknowledges it. The post takes the lowest-numbered entry that was FREE at the start of the cycle and sets its deadline to the slot count in force at the end of that cycle plus the lifetime. The response is as follows.

.. list-table::
   :header-rows: 1

   * - Condition at the start of the cycle
     - Response
   * - An entry is FREE and no entry outside FREE holds the seq
     - OKAY, the entry becomes PENDING
   * - No entry is FREE
     - ERROR, nothing changes
   * - An entry in PENDING, INFLIGHT, DONE or HELD holds the seq
     - ERROR, nothing changes

An entry freed in the same cycle is not taken, and a seq released in the same cycle is still refused. You can repeat an ERROR post later without harm.

Slot starts
~~~~~~~~~~~

The ARQ compares deadlines with its slot count. Each slot start brings the 16-bit slot number of the schedule to clk_core, the count that the SLOT register shows, and the ARQ subtracts from it the number of the first slot start after power-up or a reset of clk_core, which therefore counts as 0. The count runs on through a stop of the schedule. A write to SLOT moves it under every deadline taken before the slot that it names starts. You should therefore write SLOT only while no descriptor is held, and post only once the first slot of the new count has started, as when the block adopts the network's slot count before traffic starts. Each slot start runs a four-cycle pipeline in clk_core, counted from the cycle in which slot_start is high:

#. Compare cycle. Every PENDING or INFLIGHT entry's deadline is compared with the new slot count in serial-number arithmetic (reached or passed when the count minus the deadline, modulo 65536, is below 32768). The results are registered. Holds count down in the same cycle.
#. Apply cycle. A PENDING entry whose compare hit goes to DONE (expired) and an INFLIGHT one is marked expired. At a transmit slot, the oldest PENDING entry by post order whose compare did not hit goes to INFLIGHT, provided no entry is INFLIGHT.
#. Read cycle. The selected entry is registered and its seq, buffer start and length are read out. This cycle exists because the selection and the read-out together do not fit in one clock period.
#. Encoder start. tx_req is high in this fourth cycle, and the encoder takes the buffer start and length and begins to read.

A lifetime is therefore limited to 0 to 32767 slots. While the schedule runs, a frame posted with lifetime L expires at the L-th slot start after its post, and at the first one for L = 0, unless an ack releases it earlier. A post before the first slot start after power-up or a reset of clk_core counts from 0, the count of that first slot start, so its frame expires at the (L + 1)-th slot start, and still at the first for L = 0. After a reset of clk_adc alone the count is the schedule's own, restarted at slot 0. A post before the first slot start then counts from slot 0, and when that first slot is slot 0 its frame expires as after a core reset. The entry also keeps a 4-bit retry count. It is cleared by the post, goes up by one each time the entry returns from INFLIGHT to PENDING, stops at 15, and is reported in RELEASE.

Acks and release
~~~~~~~~~~~~~~~~

An ack comes from a received control frame with a valid CRC-16. It is matched against the seq of every PENDING and INFLIGHT entry at the start of the cycle. A matching PENDING entry goes to DONE (acked), a matching INFLIGHT entry is marked acked, and an ack that matches nothing is ignored. Lost, duplicated and late acks therefore need no handling of their own.

At tx_done a marked entry goes to DONE with the cause of its mark and an unmarked one returns to PENDING. An ack mark replaces an expiry mark, because the frame did arrive.

You read RELEASE to take the oldest DONE entry by post order. The read returns its report (seq, entry, cause and retry count) and moves the entry to HELD. A read when no entry is DONE returns the empty report and changes nothing. You may rewrite the frame's region as soon as you have its report, because the encoder no longer reads it.

Seq reuse
~~~~~~~~~

A late ack can carry a seq that you have already given to a new frame. The remote's ack for a transmission reaches the ARQ before the second slot start after the encoder's last read of that transmission. The entry therefore keeps the seq, in DONE and then HELD, until two slot starts after its release, and a post of that seq is refused with ERROR until then. Any ack of the old frame is ignored in that time. If you assign seqs in increasing order modulo 256 you will not see this ERROR in practice.

Special cases
-------------

These are the outcomes when requests meet in one cycle, as the pipeline model checks them.

.. list-table::
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
   * - Post and expiry (or a clk_adc reset report)
     - Both are applied. The new entry was FREE at the start of the cycle, so it is not expired.
   * - Post and slot start, or post and clk_adc reset report
     - The deadline is taken from the slot count in force at the end of the cycle (the new count, or 0 after the reset).
   * - Ack and expiry of one entry
     - The ack wins and the cause is acked.
   * - Ack and selection of one entry (apply cycle)
     - The entry goes to INFLIGHT marked acked. It is sent once more and released at tx_done.
   * - Ack and post of one seq
     - The ack is ignored, because the new entry was FREE at the start of the cycle.
   * - tx_done and the apply cycle
     - The entry was INFLIGHT at the start of the cycle, so no frame is started in that slot.
   * - Transmit slot start while the encoder still reads a frame
     - No frame is started in that slot.
   * - RELEASE read and a release
     - The read sees only entries that were DONE at the start of the cycle.

A reset of clk_adc alone is reported to the core through the reset status synchronizer. In the cycle of the report every PENDING entry goes to DONE (expired) and every INFLIGHT entry is marked expired, the slot number is taken as 0 (the schedule restarts from slot 0), and a slot start still in the pipeline is dropped. An encoder start already issued goes ahead, and that entry is released at its tx_done. Posts keep working while clk_adc is in reset, and their frames wait for the first transmit slot after it.

The models
----------

You run both models with ``make model``, which is not part of CI. It needs the rumur package, compiles each verifier with ``cc -O2 -mcx16`` and two threads, and writes everything to build/model/. Each model must report no error within 300 s, and each faulty variant must report an error, or the target fails.

The message model (arq_messages.m) contains the host, the ARQ as atomic actions, the encoder's read window, and an air link that can lose, duplicate and delay acks. It has 2 entries, 2 seq values, 2 buffer regions, lifetimes of 1 to 3 slots and 2 acks on the air. It checks that no region is rewritten while the encoder reads it, that the encoder reads the data posted with the frame, that every report matches exactly one posted frame, that an ack releases only the frame it acknowledges, and that at most one frame is in flight. Liveness is checked as "every posted frame can still be reported" and "the table can still drain" from every reachable state. It leaves out the cycle timing of posts and reads, ERROR responses (they change no state), serial deadline arithmetic (a slot-start countdown stands in), the retry count, and resets of clk_core and hclk.

The pipeline model (arq_pipeline.m) is the ARQ cycle by cycle. In any cycle it takes a slot start (transmit or receive), a post with any seq and lifetime, an ack of any seq, a RELEASE read, a clk_adc reset report and tx_done, in every combination. It has 2 entries, 2 seq values, the post-order matrix, the hold counters and a 3-bit slot count with lifetimes of 0 to 3, which exercises the wrap of the serial compare. It checks that each post is released once with the right cause, that every expiry falls on the slot start the lifetime gives, that the encoder reads only an INFLIGHT entry, and that live seqs are distinct. It assumes slot starts at least three cycles apart, leaves out buffer regions and data, and serves a post or a RELEASE read in one core cycle without the hclk handshake.

.. list-table:: Results of ``make model`` from the top level (the run kept in build/model/)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - arq_messages
     - 79,920
     - 550,704
     - 2 s
     - no error
   * - arq_pipeline
     - 33,064
     - 4,910,976
     - 51 s
     - no error

Most of the pipeline model's time goes into the liveness proof. The whole target, with the six variants, took 1 min 42 s.

Counterexamples and their tests
-------------------------------

Each model has constants that switch one rule off. The target builds each variant from the model and requires the error below, so every check has been seen to fail. The traces are in build/model/ and the steps are in tests/cases/arq_scenarios.txt.

.. list-table::
   :header-rows: 1

   * - Variant
     - Error reported
     - Rule it forced
     - Bench test
   * - RELEASE_ON_ACK_IN_FLIGHT
     - buffer region rewritten while the encoder reads it
     - An ack of an INFLIGHT entry only marks it.
     - arq_ack_during_retransmission: a delayed ack arrives while the frame is sent again, and RELEASE stays empty until tx_done.
   * - HOLD_SLOTS = 1
     - ack releases a frame other than the one it acknowledges
     - A released seq is held for two slot starts.
     - arq_late_ack_after_seq_reuse: a frame expires in flight, its late ack arrives after the report is read, the repost of that seq is refused and the ack is ignored.
   * - SELECT_WHILE_BUSY (message model)
     - at most one frame in flight
     - No frame starts while the encoder reads one.
     - arq_slot_start_while_encoder_busy: a transmit slot starts during a long read, and the next frame waits for the following transmit slot.
   * - APPLY_WITHOUT_STATE
     - entry released twice
     - Expiry applies only to PENDING and INFLIGHT entries.
     - arq_ack_then_clk_adc_reset: an ack in the compare cycle then a clk_adc reset give one report, acked.
   * - DEADLINE_FROM_REGISTER
     - deadline compare disagrees with the lifetime
     - A post takes the slot count in force at the end of its cycle.
     - arq_post_during_clk_adc_reset: a post in the cycle of the reset report expires at the slot start its lifetime gives.
   * - SELECT_WHILE_BUSY (pipeline model)
     - at most one entry in flight
     - No frame starts while the encoder reads one.
     - arq_slot_start_while_encoder_busy (the same test, with the second transmit slot start two cycles after the encoder start).

The scenario file also contains arq_ack_meets_selection and arq_ack_meets_expiry, which cover the two priority rules above. They come from the design, not from a counterexample.
