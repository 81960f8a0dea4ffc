mdm_top interface
=================

This page gives what is seen at the ports and registers of mdm_top: every port, the address map, every register, and the outcome wherever two requests can meet on one address or resource. A testbench can be written from it and from the signal processing and frame formats in the plan.

It describes release 3.1. Ports and addresses are the same in every release, and the release notes give what earlier releases do differently.

Ports
-----

Every port is a plain input or output. Clocked inputs are sampled on the rising edge of their clock, and clocked outputs change after it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - core clock, 115 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously and released through a synchronizer
   * - hclk
     - in
     - 1
     -
     - AHB clock, 57.5 MHz, rising edges aligned with clk_core
   * - hresetn
     - in
     - 1
     - hclk
     - AHB reset, active low, asserted asynchronously and released on an hclk edge
   * - clk_adc
     - in
     - 1
     -
     - converter clock, 25.6 MHz, asynchronous to the others
   * - rst_adc_n
     - in
     - 1
     - async
     - converter-side reset, active low
   * - adc_ch0_i, adc_ch0_q, adc_ch1_i, adc_ch1_q
     - in
     - 10 each
     - clk_adc
     - receive samples of chains 0 and 1, two's complement
   * - adc_valid
     - in
     - 1
     - clk_adc
     - the four sample inputs carry a sample in this cycle
   * - dac_i, dac_q
     - out
     - 10 each
     - clk_adc
     - transmit samples, two's complement, 0 when idle
   * - tx_en
     - out
     - 1
     - clk_adc
     - transmitter on, high only inside a transmit window
   * - hop_word
     - out
     - 8
     - clk_adc
     - synthesizer channel of the current slot
   * - hop_load
     - out
     - 1
     - clk_adc
     - one-cycle pulse at each slot start, with hop_word valid from that cycle on
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready
     - in
     - 1, 14, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - hrdata, hreadyout, hresp
     - out
     - 32, 1, 1
     - hclk
     - AHB-Lite slave outputs
   * - host_irq
     - out
     - 1
     - hclk
     - interrupt, active high, level
   * - cf_data
     - out
     - 32
     - clk_core
     - control-frame word
   * - cf_valid
     - out
     - 1
     - clk_core
     - cf_data holds a word, transferred when cf_ready is high
   * - cf_last
     - out
     - 1
     - clk_core
     - last word of a frame, valid with cf_valid
   * - cf_error
     - out
     - 1
     - clk_core
     - frame failed its CRC-16 or lost words, valid with cf_last
   * - cf_ready
     - in
     - 1
     - clk_core
     - the receiver takes the word
   * - clk_scan
     - in
     - 1
     -
     - scan shift clock, 20 MHz, used only when test_mode is high
   * - test_mode
     - in
     - 1
     - static
     - selects clk_scan on every tree and bypasses the reset synchronizers
   * - scan_en
     - in
     - 1
     - clk_scan
     - shift enable; also forces every clock gate on
   * - scan_in, scan_out
     - in, out
     - 12 each
     - clk_scan
     - scan chain ends; scan_out is low in the RTL and the chains are stitched at layout

Speed grade mdm_top_130
-----------------------

mdm_top_130 has the ports, pin positions, registers and behaviour of release 1.4 and runs clk_core and hclk faster. Every clocked port keeps its clock, and the timing that the chip must provide changes as the table shows. The converter ports and scan timing do not change.

.. list-table::
   :header-rows: 1

   * - Port or clock
     - mdm_top
     - mdm_top_130
   * - clk_core
     - 8.6957 ns (115 MHz)
     - 7.6923 ns (130 MHz)
   * - hclk, clk_core divided by two, rising edges aligned
     - 17.3914 ns (57.5 MHz)
     - 15.3846 ns (65 MHz)
   * - clk_adc, clk_scan
     - 39.0625 ns, 50.0 ns
     - unchanged
   * - AHB inputs, hresetn, AHB outputs, host_irq: input and output delay against the mean hclk register clock
     - 8.7 ns
     - 7.7 ns
   * - cf_data, cf_valid, cf_last, cf_error, cf_ready: input and output delay against the mean clk_core register clock
     - 3.9 ns
     - 3.45 ns
   * - rst_core_n and rst_adc_n, assertion to every stage
     - 8.4 ns
     - 7.4 ns
   * - hresetn into clk_core (release 1.4's RTL, in which clk_core samples hresetn)
     - 17.1 ns
     - 15.1 ns
   * - adc_*, dac_*, hop_*, tx_en against the clk_adc pin
     - 15.6 ns
     - unchanged

The plan derives each value from the clk_core period (Speed grade mdm_top_130).

Control-frame stream
--------------------

A word moves on every clk_core edge at which cf_valid and cf_ready are both high. While cf_valid is high and cf_ready is low, cf_data, cf_last and cf_error hold. Words are sent as they are decoded, so the receiver sees the start of a frame before its CRC-16 is known. Every frame that is started ends with one word that has cf_last high, and cf_error on that word tells the receiver to discard the whole frame. cf_error is high when the CRC-16 failed or when words were lost because the stream was stalled too long. A frame in progress when rst_core_n falls ends without a closing word. Discard it, for example by resetting the receiver with rst_core_n.

The decoder keeps up to 16 words for the stream, and the last free place is kept for the closing word. When a word finds only that place free, it is dropped and the frame is marked as overrun. The closing word then carries cf_last and cf_error. A frame is started on the stream only when at least two places are free as the detector starts the frame, at its second sync symbol. A frame that finds fewer is left out of the stream and counted in RX_DROPS 31:16. It is still logged and counted in RX_STATS.

With cf_ready high, the last word of a control frame leaves within 8 clk_core cycles of the final symbol decision of that frame. An assertion in the RTL checks this in every simulation.

While clk_core is in reset, cf_valid is low.

AHB-Lite slave
--------------

The slave accepts 8, 16 and 32-bit transfers to the SRAM regions and 32-bit transfers to the registers. A transfer of another size, to a register with a narrower size, to an unused address, or a write to a read-only region or register, or a read of POST, gets a two-cycle ERROR response. IDLE and BUSY transfers get a zero-wait OKAY response. The slave never splits or retries.

Accesses to hclk-side resources (telemetry_buf, rx_log and the host registers) complete with at most two wait states. A telemetry_buf write takes exactly two. The slave takes hwdata at the first hclk edge of the data phase and writes the word at the edge that ends it. Accesses to core-side resources (slot_table, hop_table and the core registers) are passed to clk_core as a request toggle and complete when the core returns its acknowledge toggle. The slave takes the request's fields at the first hclk edge of the data phase and flips the toggle at the next, for reads as for writes. It holds hreadyout low until the acknowledge arrives and never loses a request while the core is busy. With the core idle, a core-side access takes these wait states.

.. list-table::
   :header-rows: 1

   * - Access
     - Wait states
   * - write of a core register other than POST, read of POST, write to a read-only core register
     - 4
   * - read of a core register other than POST and RELEASE
     - 4
   * - write to POST
     - 5
   * - read of RELEASE
     - 5
   * - write to slot_table or hop_table
     - 5
   * - read of slot_table or hop_table
     - 6

An access that the core refuses takes the same wait states and then the two-cycle ERROR response. A table access that meets the scheduler's read of the table can take one more, and an access that finds the core still busy with an earlier one waits for it.

A core-side access while clk_core is in reset, or before the core has reported its release, gets an ERROR response and has no effect.

The response to a core-side access tells you whether it took effect. OKAY means that it did, and ERROR means that it had none. A read ends OKAY only with the word as it was before any fall of rst_core_n, and a read whose answer meets a fall ends ERROR. A slot_table or hop_table write takes effect at the clk_core edge at which it is issued to the table, and its acknowledge leaves at that same edge. When rst_core_n falls, the core still issues table writes at the first two clk_core edges after the fall, or the first three when the fall meets the first edge's setup window. A table write issued by then is kept and answered OKAY, and any other is dropped and answered ERROR. rst_core_n clears every core register and descriptor, so only the two tables keep the effect of an access through a core reset.

After hresetn is released, the slave accepts the address phase in the first hclk cycle. It may add wait states to that first transfer while its clocked reset ends, but the transfer completes with correct data. A write to RXLOG_RPTR while the host crossing is in reset (Resets of one domain), which STATUS.core_up shows as 0, gets the two-cycle ERROR response without wait states and has no effect, since the crossing holds RXLOG_RPTR at 0.

Address map
-----------

haddr is a byte address. Word-sized regions take word-aligned addresses. Reads of unwritten SRAM words return undefined data.

.. list-table::
   :header-rows: 1

   * - Address
     - Resource
     - Access
     - Side
   * - 0x0000 to 0x07FF
     - telemetry_buf, 512 words
     - read and write, byte lanes
     - hclk
   * - 0x0800 to 0x0BFF
     - rx_log, 256 words
     - read only
     - hclk
   * - 0x0C00 to 0x0FFF
     - slot_table, 256 words
     - read and write, byte lanes
     - clk_core
   * - 0x1000 to 0x13FF
     - hop_table, 256 entries of 16 bits, one per word address, bits 31:16 read as 0
     - read and write, lanes 0 and 1. A write to lanes 2 and 3 alone is answered OKAY and changes nothing
     - clk_core
   * - 0x2000 to 0x203F
     - host registers
     - 32-bit
     - hclk
   * - 0x2100 to 0x213F
     - core registers
     - 32-bit
     - clk_core
   * - any other
     - none
     - ERROR
     -

Host registers
--------------

These are in the hclk domain and keep their values through a core or converter-side reset, except RXLOG_RPTR, which rst_core_n clears together with RXLOG_WPTR. Fields not listed read as 0 and ignore writes. A write to SLOT_LEN, TABLE_LEN or RATE_CORR takes effect from the first slot that the core prepares after it. The core prepares slot n + 1 in the first cycles of slot n.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Function
   * - 0x2000
     - ID
     - 31:0
     - 0x4D444D31
     - read only
   * - 0x2004
     - CTRL
     - 0 rx_en, 1 tx_en, 2 sched_en, 5:4 sf
     - 0
     - rx_en enables reception in receive slots. tx_en enables transmission: the ARQ reads it once, at the start of each transmit slot, and selects a frame only if it is set. sf selects the spreading factor (0 is SF6, 1 is SF7, 2 is SF8, 3 reads back as written and acts as SF8) and must be changed only while rx_en is low. Setting sched_en starts a stopped schedule. Its first slot takes the number one above the last slot that started, or the number that a SLOT write gave, and slot 0 after power-up or rst_adc_n. Clearing sched_en stops the schedule after the slot that the core has already prepared. The slot in progress runs to its end, and one more slot may start. Once started, the schedule stops only then or on rst_adc_n
   * - 0x2008
     - FRAME
     - 7:0 sync_a, 15:8 sync_b, 19:16 preamble
     - 0x0008_1008
     - sync symbols and preamble length in symbols (8 to 15; smaller values act as 8)
   * - 0x200C
     - SLOT_LEN
     - 15:0
     - 1000
     - slot length in macroticks (16 to 65535; smaller values act as 16)
   * - 0x2010
     - TABLE_LEN
     - 7:0 slots, 15:8 hops
     - 0
     - number of slot_table entries in the cycle, minus 1, and number of hop_table entries in the hop sequence, minus 1
   * - 0x2014
     - RATE_CORR
     - 15:0
     - 0
     - signed macrotick rate correction in units of 2^-16 clk_adc cycles per macrotick
   * - 0x2018
     - RXLOG_RPTR
     - 8:0
     - 0
     - host release pointer of rx_log (word index with a wrap bit). rst_core_n and hresetn each clear it and RXLOG_WPTR together
   * - 0x201C
     - IRQ_EN
     - 4:0
     - 0
     - enables of the IRQ_STATUS bits onto host_irq
   * - 0x2020
     - STATUS
     - 0 core_up, 1 adc_up
     - 0
     - read only; core_up is high when the core's units and the host crossing are out of reset, adc_up when the clk_adc half of the converter crossing is

Core registers
--------------

These are in the clk_core domain and are reset by rst_core_n. Every access goes through the request toggle and gets ERROR while the core is in reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Function
   * - 0x2100
     - POST
     - write only; 8:0 start, 14:9 length minus 1, 22:15 seq, 31:23 lifetime
     - posts a telemetry descriptor: the frame occupies telemetry_buf words start to start + length - 1 (wrapping at 512), and expires at the slot start that its lifetime gives (the ARQ protocol page, Slot starts). ERROR when no entry is free or when a held entry has the same seq. The length may be 1 to 64 words, but a frame goes out only if it fits its transmit window (the plan, Coding). A longer frame is cut at every try, and holds back younger frames, until it expires
   * - 0x2104
     - RELEASE
     - read; 31 valid, 30 cause, 27:24 retries, 21:16 entry, 7:0 seq
     - pops the oldest release report; cause is 1 for acknowledged and 0 for expired; retries counts the transmissions after which the frame stayed pending, saturating at 15; valid is 0 when none is queued. The region may be rewritten once its report has been read. The entry, and its seq, become free for a new post two slot starts after the release (see the ARQ protocol page)
   * - 0x2108
     - ARQ_STATUS
     - read; 6:0 entries in use, 14:8 reports queued
     - entries in use counts every entry that is not free, held ones included. Both counts show the entry states of two clk_core cycles before
   * - 0x210C
     - IRQ_STATUS
     - read, write 1 to clear; 0 release, 1 frame logged, 2 log drop, 3 transmit cut, 4 CRC error
     - bit 0 is high while a release report is queued and ignores writes. Bit 2 is set whenever RX_DROPS 15:0 counts a frame, and bit 3 whenever TX_STATS 31:16 counts a cut, each also when its counter is saturated
   * - 0x2110
     - SLOT
     - read; 15:0 slot number, 17:16 kind. write; 15:0 next slot number
     - current slot. kind is the slot_table kind as written, so 3 reads as 3, and 0 in a free slot (Resets of one domain). While the schedule is stopped, SLOT reads the last slot that started, with kind 0. After rst_core_n it reads number 0 and kind 0 until the first slot start that the core sees, and from then on the running count. A write sets the number of the first slot whose parameters the core has not yet prepared: the slot after the next while the schedule runs, or the first slot when it is stopped. The block adopts the slot count of the network this way when it joins, and the count runs on from there
   * - 0x2114
     - RXLOG_WPTR
     - read; 8:0
     - published rx_log write pointer, cleared with RXLOG_RPTR
   * - 0x2118
     - RX_STATS
     - read; 15:0 good frames, 31:16 CRC failures
     - counters saturate at 0xFFFF
   * - 0x211C
     - RX_DROPS
     - read; 15:0 frames not logged, 31:16 stream overruns
     - 15:0 counts a frame that finds too little room in rx_log when it closes (it is also counted in RX_STATS) and a frame cut by an abort after its first block (the length) was taken (it is counted nowhere else). 31:16 counts frames whose stream overran or that were left out of it. Both saturate at 0xFFFF
   * - 0x2120
     - TX_STATS
     - read; 15:0 transmissions coded, 31:16 transmissions cut by the window or dropped at a slot start
     - every selection of a descriptor for a transmit slot is one transmission. 15:0 counts it when the encoder has read the frame (tx_done). 31:16 counts a cut at the end of the slot in which the window closed. A frame cut by a window that closes with its slot, or dropped at a slot start, is counted one slot later. A cut still uncounted when the schedule stops waits for the first slot start after sched_en is set again. Both saturate at 0xFFFF
   * - 0x2124, 0x212C
     - FFT0_COUNT, FFT1_COUNT
     - read; 31:0
     - transforms done on chain 0 and chain 1. A transform starts only on windows that the dechirps completed while the receive path was active, at the latest in the first cycle in which it is inactive, as at each slot start. A transform that is running then, or starts in that cycle, completes and is counted
   * - 0x2128, 0x2130
     - FFT0_MAXCYC, FFT1_MAXCYC
     - read; 15:0
     - longest transform time in clk_core cycles, from the transform start to the last bin handed to the detector

Interrupt
---------

host_irq is high while any IRQ_STATUS bit and its IRQ_EN bit are both high. It is registered on hclk.

Slots and the transmit window
-----------------------------

hop_load and hop_word trail the slot timer's own slot start by 5 clk_adc cycles, the delay of the window guard, so every figure below is counted in clk_adc cycles from the cycle in which hop_load is high (offset 0). With RATE_CORR at 0 a macrotick is 256 cycles, and the next hop_load comes at offset SLOT_LEN x 256. With RATE_CORR not 0, each macrotick before an edge counts with its own length of 255 to 257 cycles.

.. list-table::
   :header-rows: 1

   * - Event in a transmit slot with window open and close, RATE_CORR 0
     - Offset
   * - tx_en and the DAC outputs may pass
     - open x 256 to close x 256 - 1
   * - first sample of a frame started at window open (open of 1 or more)
     - open x 256
   * - last sample of a frame whose air time equals the window
     - close x 256 - 1, and the frame is not cut
   * - first sample of a frame in a window that opens at 0
     - about 3 at 25.6 MHz, about 7 with clk_adc at 13.1 ns

The window includes the slot's last cycle, so a window may close at SLOT_LEN. In a window that opens at 0 the first symbol reaches the chirp generator a few clk_adc cycles after the slot timer's slot start, so such a window needs that much more room than the frame. The window is armed in every transmit slot, whatever CTRL.tx_en is.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - host post and a deadline expiry in the same clk_core cycle
     - both are applied; the post takes only an entry that was free before that cycle
   * - ack for a frame that the encoder is reading (retransmission)
     - the entry is only marked; it is released, and its report queued, after the encoder's last read of the frame, so the words stay intact until then
   * - ack for a seq that no held entry has (lost frame, duplicate or late ack)
     - ignored
   * - AHB access to a core-side resource while clk_core is in reset
     - ERROR, no effect
   * - slot_table or hop_table write and the fall of rst_core_n
     - the write lands and is answered OKAY if it is issued to the table by the second clk_core edge after the fall (the third when the fall meets the first edge's setup window); otherwise it is dropped and answered ERROR
   * - telemetry_buf, slot_table or hop_table write and hresetn asserted in its data phase
     - the write is issued at the second hclk edge of the data phase, from data taken at the first. If hresetn falls before the second edge, the word keeps its old value. If it falls later, a telemetry_buf write lands, and a table write lands if the core takes the request, which it does at the next clk_core edge unless it is still busy with an access that an earlier hresetn cut. No other word changes
   * - host write to slot_table or hop_table in the cycle that the scheduler reads the same word
     - the scheduler read takes the cycle and returns the old word; the host write follows in the next free cycle
   * - host write to telemetry_buf port A and encoder read on port B of the same word in one cycle
     - the read data is undefined; this cannot happen while the host rewrites only released regions
   * - decoder write to rx_log port B and host read on port A of the same word
     - cannot happen: the decoder writes only words that the host has released (outside RXLOG_RPTR to RXLOG_WPTR), and the host reads only published words
   * - rx_log full when a frame arrives
     - the whole frame is dropped from the log and counted in RX_DROPS; it is still sent on the stream
   * - host write to RXLOG_RPTR while a frame is decoded
     - the room check reads RXLOG_RPTR once for each frame, at the clk_core edge that takes the frame's first block (the length). A release written after that edge counts from the next frame on. A frame that finds too little room is counted in RX_DROPS 15:0 when it closes
   * - frame cut by an abort (its receive slot ends)
     - the frame is not logged and is not counted in RX_STATS. If the decoder took its first block (the length) at a clk_core edge before the one that takes the abort, the frame counts once in RX_DROPS 15:0 and sets IRQ_STATUS bit 2, as a frame that finds too little room does. A frame cut at that edge or earlier counts nowhere. Payload words that it has already written lie beyond RXLOG_WPTR and are never published. The stream closes it with cf_error, and counts that close in RX_DROPS 31:16 only if the frame had already overrun the stream
   * - transmit window closes during a frame
     - tx_en and the DAC go idle at once; the rest of the frame is discarded up to its end marker, the next frame starts clean, and the cut frame stays pending and is sent again
   * - post with a seq that a held entry has
     - ERROR, no effect

Resets of one domain
--------------------

A reset of one domain alone returns that domain to its reset state and leaves the others running. Each crossing is reset as a unit, and each side ignores the other until the other reports its release. rst_core_n and rst_adc_n may be low for any time, and a pulse that holds no clock edge of the other domains still resets every crossing in full. A pulse of hresetn of any width resets the AHB slave and the host crossing.

.. list-table::
   :header-rows: 1

   * - Reset
     - What happens
   * - rst_core_n alone
     - every core unit returns to reset; cf_valid goes low, and a frame in progress on the stream gets no closing word; the transmit and sample FIFOs are emptied; tx_en and the DAC go idle, so a transmission in progress stops; core-side AHB accesses get ERROR until STATUS.core_up is high again, and a table write in progress lands, answered OKAY, only if the core issues it to the table by the second clk_core edge after the fall; RXLOG_RPTR and RXLOG_WPTR read 0 and the other host registers keep their values; all descriptors and queued reports are lost, so the host must treat every posted frame as released. The slot grid and count run on (below)
   * - hresetn alone
     - the AHB slave returns to reset at once, and a transfer in progress is abandoned; a request already passed to the core is either completed or not at all, and never writes a word other than its own; a write cut in its data phase leaves its word either old or new; the host crossing is reset, so RXLOG_RPTR and RXLOG_WPTR read 0; CTRL, FRAME, SLOT_LEN, TABLE_LEN, RATE_CORR and IRQ_EN return to reset from the second rising hclk edge with hresetn low, so hresetn must stay low across two rising hclk edges to clear them, and they leave reset with hresetn itself, so a write in the first cycle after reset lands; the core keeps running
   * - rst_adc_n alone
     - the front end, chirp generator, slot timer and window guard return to reset (tx_en low, hop_load low, slot count restarts at 0); the core empties both FIFOs, expires every pending descriptor through the normal release path (cause expired), and restarts the scheduler from slot 0. A transmission cut by the reset is not counted as cut then, and a cut still uncounted is lost. The encoder is not reset, so symbols of the cut frame that it writes after rst_adc_n rises are dropped at the first slot start after the reset and counted one slot later as one cut

Each crossing half clears on clock edges of its own domain, counted in the table from the first edge after the reset pin falls, while the units of the domain in reset clear at once. A fall close to an edge can take one edge more.

The converter crossing is reset as a unit in a fixed order. The half of the other domain clears first, and the half of the domain in reset keeps its values until then, while that domain's units are in reset and give it no work. The clk_adc half leaves reset first, and the core half follows it, once neither pin is low. The units of the domain in reset leave reset only after their own half has cleared, so after a short pulse on rst_core_n, STATUS.core_up rises some clk_adc cycles later than the pulse alone would give.

.. list-table::
   :header-rows: 1

   * - Reset
     - Crossing half
     - Clears
   * - rst_core_n
     - the core's host path (the core port's handshake and the scheduler's table accesses for the host)
     - at the second clk_core edge; no table access is issued after it
   * - rst_core_n
     - core half of the host crossing (the core's copy of the request toggle)
     - at the fourth clk_core edge, and stays clear for at least four edges
   * - hresetn
     - core half of the host crossing (the core's copy of the request toggle, RXLOG_WPTR)
     - at the second clk_core edge, and stays clear for at least four edges
   * - rst_core_n or hresetn
     - hclk half of the host crossing (the request toggle, RXLOG_RPTR)
     - at the first hclk edge after the core half
   * - rst_core_n
     - the slave's view of the core (STATUS.core_up)
     - at the fourth clk_core edge; a core-side access that waits for the core then ends in ERROR
   * - rst_core_n or hresetn
     - the acknowledge toggle
     - two clk_core edges after the core half (the sixth edge for rst_core_n, the fourth for hresetn), so the slave never takes the cleared toggles for an answer
   * - rst_adc_n
     - core half of the converter crossing (SLOT, the slot start report, the receive path's slot state, the sample FIFO read side, the symbol FIFO write side)
     - at the third clk_core edge
   * - rst_adc_n
     - clk_adc half of the converter crossing (the symbol FIFO read side, the sample FIFO write side, the slot timer's handshake with the core)
     - at the third clk_adc edge after the core half; the chirp generator clears at once
   * - rst_core_n
     - clk_adc half of the converter crossing (the chirp generator, the symbol FIFO read side, the sample FIFO write side, the slot timer's handshake with the core)
     - at the third clk_adc edge after the first clk_core edge
   * - rst_core_n
     - core half of the converter crossing
     - at the third clk_core edge after the clk_adc half

A frame whose first block (the length) the decoder has taken when either rst_core_n or hresetn falls is not logged. After hresetn alone it is counted in RX_DROPS 15:0 and sets IRQ_STATUS bit 2 when it closes, as a frame that finds too little room does, and it is still sent on the stream and counted in RX_STATS.

The slot timer, hop_word and the slot count are reset only by rst_adc_n, so the slot grid runs on through rst_core_n. The slot in progress keeps its length and hop_word, and a transmission in it stops. A slot that starts while no prepared slot waits is a free slot: it keeps the length and rate step of the slot before, has kind 0 (no reception, no transmission), keeps hop_word, pulses hop_load and takes the number one above the slot before. After rst_core_n the core prepares slots again from the first slot start that it sees, so at least one free slot follows the slot in progress. With sched_en clear, the core hands the slot timer a stop at that first slot start, and the schedule stops at the end of that slot. The ARQ counts the first slot start after rst_core_n as 0 (the ARQ protocol page, Slot starts).
