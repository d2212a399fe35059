=========================
Katydid-TDC specification
=========================

Katydid-TDC is a complete chip in IHP SG13G2 that time-stamps the discriminator
edges of a 12-wire drift chamber and sends one 48-bit record per pulse. Every wire
has three discriminators (thresholds 0, 1 and 2, lowest first), numbered
d = 3 × wire + threshold, so there are 36. The analog corner block interpolates
each edge to 1/32 of a core cycle. Six identical slices, one per pair of wires,
calibrate the edges, queue them, pair leading with trailing edges and merge the
three thresholds of a wire into one cluster. A merge tree orders the clusters of
all slices by leading time into an output FIFO, and a formatter sends each record
as three 16-bit words on a forwarded-clock port. A register ring on its own clock
configures the chip, and an IEEE 1149.1 TAP starts and reads the memory BIST.

The chip is one flat level named ``katydid`` with the top module ``katydid_top``.
It holds about 32,000 cells, 12 SRAM macros and 84 pads and runs at 120.24 MHz
(T = 8.3167 ns). At this size a flat layout takes minutes, so we do not harden the
slices. Each slice gets a placement band beside its own two macros instead. The
ports, registers and protocols are specified in Katydid-TDC interface, and the
corner block, pads and hand-off views in Katydid-TDC integration notes.


Units and pipeline
==================

Every unit is one module in one file. SRAMs, clock gates, clock muxes and
synchronizers sit behind the wrappers ``sram_cal``, ``sram_queue``,
``clock_gate``, ``clock_mux`` and ``sync_2ff``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``katydid_top``
     - Pads, the corner block ``u_corner`` and the core ``u_core``
   * - ``clock_reset``
     - Reset synchronizers of the ``clk`` and ring domains, the test-mode reset
       muxes and the ring clock mux
   * - ``coarse_counter``
     - Free-running cycle counter ``tfree``, the bunch counter ``bunch_count``,
       the epoch number and the boundary events
   * - ``tdc_slice`` (``u_slice_0`` to ``u_slice_5``)
     - ``hit_capture``, ``edge_arbiter``, ``cal_lookup`` with ``sram_cal``,
       ``edge_queue`` with ``sram_queue``, ``pair_engine``, ``order_buffer`` and
       ``slice_bist``
   * - ``merge_tree``
     - Watermark and five ``merge_node`` instances that pick the oldest record
   * - ``epoch_table``
     - Boundary table at the root of the tree, conversion to bunch time, epoch
       markers
   * - ``out_fifo``
     - 16 records of 48 bits in flops
   * - ``formatter``
     - Readout phase register ``ro_phase`` and the 17 readout registers. Sends a
       record as three words of two cycles each.
   * - ``ring_port``, ``ring_regs``, ``ring_bridge``
     - Ring shift register, ring-domain registers, handshake into ``clk``
   * - ``tap_ctrl``, ``tap_regs``
     - TAP state machine, instruction register and data registers
   * - ``mbist_ctrl``
     - One March C- sequencer for all 12 macros

Slice s handles wires 2s and 2s + 1, which are discriminators 6s to 6s + 5. Inside
the slice a discriminator has the local index ld = 3 × wire bit + threshold. Every
row of the following table is one register stage.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - capture
     - The slice's 42 corner-block bits are registered with ``tfree``. Each
       discriminator has a two-entry pending FIFO, so that the leading and
       trailing edges of one short pulse both fit. An edge that finds both
       entries full is dropped and counted (CAPTURE_DROP). Edges are captured
       only while the slice runs.
   * - arbitrate
     - The oldest of the six pending heads wins by its raw time (coarse and
       5-bit fine code, compared modulo 2^21), ties going to the lowest ld. One
       edge is granted per cycle. All 15 pairs are compared in parallel to keep
       the path short. The grant addresses the calibration SRAM at
       {ld, fine code}.
   * - look up
     - SRAM read. DOUT is registered beside the macro.
   * - add
     - Calibrated time = {coarse, 8'h00} + the sign-extended calibration word.
   * - enqueue
     - Port A of the edge queue writes the edge into its wire's half of 128
       words. A full half drops the edge and counts it (QUEUE_DROP).
   * - dequeue
     - Port B reads wire 0 on even cycles of ``tfree`` and wire 1 on odd ones,
       and only words written in an earlier cycle. DOUT is registered beside the
       macro. An edge older than AGE_LIMIT cycles is dropped here and counted
       (AGE_DROP). The exact test is given in Katydid-TDC interface,
       Cycle-exact timing.
   * - pair
     - One-cycle state update of that wire by the pairing rules. It may emit one
       record. The stage stalls, with the dequeue, while the order buffer is
       full and cannot take the record.
   * - order
     - ``order_buffer`` keeps ORDER_DEPTH records sorted by lead (one compare
       level against every entry) and offers its head to the merge tree.

A slice runs while its RUN bit (synchronized into ``clk``) and its TABLE_LOADED
bit are set and no BIST is busy. ORDER_DEPTH is 2 and may be set from 2 to 8. We use the smallest depth because
the chip is above its estimated 32,000 cells even there. It
sets how much overlap between slices stays in order and has no effect on
throughput.


Time base
=========

Inside the chip every time is 24 bits wide, a 16-bit coarse count of core cycles
and 8 fine bits in units of T/256 (32.5 ps). The coarse part comes from ``tfree``,
a 16-bit counter that is cleared by the ``clk``-domain reset and counts every
cycle. Times are compared modulo 2^24. Time a is older than b when
(a − b) mod 2^24 has bit 23 set. This works because every time in flight lies
within 2^15 cycles of ``tfree``. The age limit (at most 16,383 cycles) and the
maximum cluster width (4,096 cycles) keep it there.

The capture stage stores the raw time {``tfree``, fine code}. The calibration word
is 16 bits, signed, in T/256 units, so it can move an edge by up to ±128 cycles.
It holds the centre of the fine bin, the discriminator's own offset and the fixed
latency from the pad to the capture register, and the chip adds it without
interpreting it. For example, an edge in cycle c is captured with coarse
``tfree``\ (c + 1). With the word 16'hFF6C (−256 + 108), fine code 13 maps to
{``tfree``\ (c), 108}, the centre of bin 13 in cycle c.

Records leave the chip in bunch time. The 14-bit ``bunch_count`` counts core
cycles (three per bunch) and rolls over from MODULUS − 1 to 0. MODULUS defaults to
10,692 (one orbit of 3,564 bunches) and should stay a multiple of three to keep the
bunch phase. A synchronized rising edge of ``bunch_rst`` loads OFFSET instead. A
16-bit epoch number increments at every rollover and every load. Each of these
events is a boundary {tb, v, n}, where tb is ``tfree`` in the first cycle of the
new count, v is the new ``bunch_count`` (0 or OFFSET) and n the new epoch number.
After reset the first boundary is {0, 0, 0}.

Boundaries wait in a four-entry table in ``epoch_table`` at the root of the merge
tree until records reach them. Before it converts a record with lead L,
``epoch_table`` retires, one per cycle, every pending boundary with tb not newer
than L's coarse part. It also retires boundaries older than the watermark when no
record waits. The bunch lead is then (v + L.coarse − tb) mod 2^14 with the 8 fine
bits passed on. A ``bunch_rst`` that finds three or more boundaries pending is
ignored (no load, no epoch change) and counted in BUNCH_IGNORED. The first
boundary is current from the release on and is never pending. A rollover is
always entered, because the table keeps one place for it. That holds while at most
one rollover is pending. A cluster can stay open for up to 4,096 cycles behind the
edge being paired, so the watermark, and with it the oldest pending boundary, can
trail ``tfree`` by about AGE_LIMIT + 4,350 cycles. MODULUS must therefore be at
least AGE_LIMIT + 5,120. The defaults (4,096 and 10,692) keep to this rule.

As an example, take the defaults with OFFSET = 0. At ``tfree`` = 10,692 the
counter rolls over and boundary {10,692, 0, 1} is entered. A ``bunch_rst`` that
loads at ``tfree`` = 12,002 enters {12,002, 0, 2}. A record with the calibrated
coarse lead 12,500 retires both boundaries and leaves with bunch coarse 498 in
epoch 2.

The receiver learns the epochs from markers. ``epoch_table`` remembers the epoch
of the last record it wrote to the output FIFO (none after reset). Ahead of a
record of another epoch it writes a marker that carries v and n, so the first
record after a reset is always preceded by a marker. Epochs without
records get no marker, and the receiver sees the jump in n. Markers are written in
record order at the root, so no record can pass its marker.

A record that was forced out of an order buffer can be older than the current
boundary. It is converted against the current boundary all the same. Its bunch lead
is then v minus the difference, modulo 2^14, and it carries the current epoch.


Records
=======

A record is 48 bits, {wire, level, lead, width}. The level is the highest threshold
crossed plus one (1 to 3). The lead is the bunch time of the leading edge (14
coarse and 8 fine bits), and the width is the trailing time less the leading time
in T/256 units, up to 20'hFFFFE. A width of 20'hFFFFF marks a cluster cut at the
maximum width that continues in the next record of its wire. Wire 12 with level 0
is the epoch marker, and wires 13 to 15 with level 0 are reserved. Bit positions
are given in Katydid-TDC interface, Records. Between the pair engine and
``epoch_table`` a record is 50 bits wide, because its lead is still the 24-bit
internal time.


Pairing
=======

The pair engine keeps for each wire the open flags open[2:0] (a threshold has
its leading edge but not its trailing edge), the seen flags seen[2:0] (a
threshold's own leading edge has arrived, not only a higher one that implies it),
the flags fallen[2:1] (a threshold above 0 closed inside the active cluster),
active, the cluster lead and the level.
Each edge brings a threshold k, a polarity and a calibrated time t. The first rule
that matches is applied.

.. list-table::
   :header-rows: 1
   :widths: 8 37 55

   * - Rule
     - Condition
     - Action
   * - R0
     - Active, t not older than lead, and t − lead ≥ 20'hFFFFF
     - Emit {lead, width 20'hFFFFF}, add 20'hFFFFF to lead, and leave the edge
       at the queue head for the wire's next slot. The same cut is made on a
       slot without an edge when the wire's queue is empty and the capture
       floor lies 20'hFFFFF or more after lead.
   * - R1
     - Leading, open[k] = 0, not active
     - Open a cluster with lead t and level k + 1. Set open[j] for every j ≤ k,
       because the pulse must have crossed the lower thresholds, and set
       seen[k] alone.
   * - R1a
     - Leading, open[k] = 1, seen[k] = 0
     - The leading edge of a threshold that a higher one implied. Set seen[k]
       and keep the older of lead and t as lead. No error is counted.
   * - R2
     - Leading, open[k] = 0, active, fallen[k] = 0
     - Set open[k] and seen[k] and raise level to at least k + 1.
   * - R3
     - Leading, k > 0, open[k] = 0, active, fallen[k] = 1
     - A second pulse on top of the first. Emit {lead, t − lead}, then start a
       new cluster with lead t and level k + 1, set open[k] and seen[k], clear
       fallen and keep the other open and seen flags.
   * - R4
     - Leading, open[k] = 1, seen[k] = 1
     - The trailing edge of k was lost. Count PAIR_ERROR. For k = 0 emit
       {lead, t − lead} and open a new cluster at t with level 1 and only
       open[0] and seen[0] set. For k > 0 ignore the edge.
   * - R5
     - Trailing, k > 0, open[k] = 1
     - Clear open[k] and seen[k], set fallen[k].
   * - R6
     - Trailing, k = 0, open[0] = 1
     - Emit {lead, t − lead} and clear open, seen and fallen.
   * - R7
     - Trailing, open[k] = 0
     - Ignore the edge, count PAIR_ERROR.

Every emitted record carries the wire and the cluster's level at the time of
emission. A width is t − lead, and because R0 cuts first, a width outside a cut
record is always below 20'hFFFFF. One record is emitted per slot at
most. When a slice is stopped and its queue is empty, its open clusters are
discarded without a record, which clears open, seen and fallen.

The following examples give calibrated times in cycles on one wire.

Ordinary pulse
   Threshold 0 rises at 1,000.25 (R1, level 1) and falls at 1,012.50 (R6). The
   record has lead 1,000.25 and width 12.25 cycles (3,136 units).

Pulse reaching each level
   Thresholds 0, 1 and 2 rise at 2,000.00, 2,001.50 and 2,002.75 (R1, R2, R2) and
   fall at 2,006.00, 2,008.25 and 2,011.00 (R5, R5, R6). The record has level 3,
   lead 2,000.00 and width 11 cycles. Without the threshold 2 edges the same pulse
   gives level 2.

Overlapping pulses
   Thresholds 0 and 1 rise at 3,000 and 3,001, and threshold 1 falls at 3,004
   (R5). A second pulse lifts threshold 1 again at 3,006 while threshold 0 is
   still high (R3). The first record has level 2, lead 3,000 and width 6 cycles.
   Threshold 1 falls at 3,009 and threshold 0 at 3,012 (R5, R6), which gives the
   second record with level 2, lead 3,006 and width 6 cycles. Two pulses that
   overlap only above threshold 0 cannot be told apart and give one record.

Trailing edge with no leading edge
   A threshold 1 trailing edge reaches an idle wire because its leading edge was
   dropped (R7). It is ignored and PAIR_ERROR counts 1.

Leading edge with no trailing edge
   Threshold 0 rises at 4,000, its trailing edge is dropped in a full queue, and it
   rises again at 4,020 (R4). PAIR_ERROR counts 1, a record with lead 4,000 and
   width 20 cycles is emitted, and a new cluster opens at 4,020.

Cluster cut at the maximum width
   Threshold 0 rises at 5,000.00 and stays high. About 4,288 cycles later the
   capture floor has passed lead + 20'hFFFFF, and R0 emits a record with lead
   5,000.00 and width 20'hFFFFF and moves lead to 9,095.996. Threshold 0 falls at
   10,000.00 (R6), which gives a record with lead 9,095.996 and width 231,425 units
   (904.004 cycles). The receiver adds the two widths to get 5,000 cycles.

Dropped edges
   Threshold 2 rises, but its edge is dropped at capture. The record shows level 2
   instead of 3, and the threshold 2 trailing edge counts a PAIR_ERROR (R7). The
   drop itself is counted in CAPTURE_DROP, QUEUE_DROP or AGE_DROP, and pairing
   simply sees the gap.

The arbiter orders a wire's edges by their raw times, while the rules compare
calibrated times. Two discriminators of one wire can therefore swap order when
their edges lie closer than the difference of their calibration offsets. A higher
threshold's leading edge that comes first opens the cluster and marks the lower
thresholds open but not seen (R1). The lower threshold's own leading edge then
matches R1a, and the cluster keeps the earlier of the two times as its lead. For
example, threshold 1 rises at 6,000.50 and threshold 0 at 6,000.25 but arrives
second. The cluster opens at 6,000.50 and takes lead 6,000.25 when the threshold 0
edge arrives. The cut condition
of R0 uses the signed modular difference of the time base, so an edge that is
older than lead never cuts, and a record that such an edge closes is sent with
width 0.


Ordering and throughput
=======================

Every slice computes a floor every cycle, a lower bound on the lead of every record
it can still produce. The floor is the modular minimum of these times:

* the capture floor, {``tfree``, 8'h00} less 192 cycles (pending entries, pipeline
  and the most negative calibration word),
* for each wire with a non-empty queue, the calibrated time of the last edge
  dequeued (or of the first edge written into the empty queue) less 256 cycles,
* the lead of each open cluster,
* the lead of every record between the pair engine and the order buffer.

The floor is registered. ``merge_tree`` takes the modular minimum of the six floors
as the watermark W with two cycles of latency. A stale W is lower and therefore
safe. A stopped and empty slice contributes only its capture floor.

An order buffer offers its head as eligible when the head's lead is older than W.
It offers it as forced when the buffer is full and the pair engine has a record
waiting, and ORDER_FORCED counts every forced exit. ``merge_tree`` works in rounds
of four cycles. In the first cycle it samples every head that is eligible or
forced, and a head sampled as forced counts in ORDER_FORCED when it leaves at the
end of the round, even if W has passed it meanwhile. Three registered levels of
``merge_node`` then forward the older of two records, the lower slice index
winning a tie. The pairs are (0, 1), (2, 3) and (4, 5), then ((0, 1), (2, 3))
with a plain register on (4, 5), then the root, so every slice passes the same
number of stages. At the end of the round the winning
slice pops its head and the record goes to ``epoch_table``. A round starts only
when ``out_fifo`` has two free places, one for the record and one for a marker.

Records that leave their order buffers as eligible leave the chip in order of
their internal leads, ties going to the lower slice index. Every record still
upstream has a lead at or after W, so no later record can be older. For example, a
record of slice 0 with lead 1,000.04 and one of slice 4 with lead 1,000.78 become
eligible when W passes 1,000.78. They meet in the same round and slice 0's goes
first. A forced record is the exception. It can leave ahead of an older record
that another slice has not yet produced. Bunch leads restart at every boundary, so
the receiver orders records by epoch and then by lead.

Each slice writes one edge per core cycle into its queue while the queue has room.
Each wire is dequeued and paired every other cycle. The merge tree passes one
record per four cycles and the readout sends one per six cycles (20.04 million
records per second). The workload run of the testbench measures both figures. At
least 100 edges must be written in every 100 cycles while all six discriminators
of a slice have an edge pending, and at least 100 records must be sent in every
600 cycles while the output FIFO is never empty.


Back-pressure
=============

The readout never waits for the receiver, so back-pressure starts at the output
FIFO. When it has fewer than two free places no merge round starts, the order
buffers keep their heads, full order buffers stall their pair engines and the
stalled engines stop dequeuing. The edge queues then fill and drop new edges,
counted in QUEUE_DROP, and edges that have waited longer than AGE_LIMIT are
dropped at dequeue, counted in AGE_DROP. The pending entries in front of the queue
never stall, because the enqueue stage drops rather than waits. A burst that
overloads the readout therefore loses edges only in counted places. A record it
does send leaves out of lead order only by a forced exit from a full order
buffer, which ORDER_FORCED counts.


Clocks and modes
================

The core clock enters on pad ``clk`` at 120.24 MHz, three times the 40.08 MHz
bunch clock, and runs the whole data path. The readout clock is core/2, but no
logic runs on it. ``ro_phase`` toggles every ``clk`` cycle and drives the
``ro_clk`` pad through the same pad type as the data. The data registers launch on
the ``clk`` edge at which ``ro_phase`` rises. The phase register and the 17 data
and valid registers sit beside their pads on one clock-tree leaf.

.. list-table::
   :header-rows: 1
   :widths: 14 40 28 18

   * - SDC clock
     - Source
     - Period
     - Modes
   * - ``clk``
     - Port ``clk``
     - 8.3167 ns (func, bist), 50 ns (shift)
     - all
   * - ``clk_div2``
     - Output of ``ro_phase``, generated ÷2, optional
     - 16.6334 ns
     - func, bist
   * - ``ro_clk``
     - Generated on output port ``ro_clk``
     - 16.6334 ns
     - func, bist
   * - ``ring_clk``
     - Port ``ring_clk``
     - 100 ns
     - func, bist
   * - ``tck``
     - Port ``tck``
     - 100 ns
     - all

``ring_clk`` and ``tck`` are asynchronous to ``clk`` and to each other.
Uncertainty is 250 ps for setup and 50 ps for hold on every clock. Timing is
signed off at the slow corner (1.08 V, 125 C, maximum RC) and the fast one (1.32 V,
−40 C, minimum RC) with 5% OCV, and the typical corner is reported.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Setting
   * - func
     - ``test_mode`` = 0 and the BIST enable register 0
   * - bist
     - ``test_mode`` = 0 and the BIST enable register 1, set by case analysis on
       that register's output
   * - shift
     - ``test_mode`` = 1 and ``clk`` at 20 MHz. The ring domain runs on ``clk``
       through its clock mux and scan enable is left free, so capture paths are
       timed at 20 MHz as well.

The TAP stays on ``tck`` in every mode. Every crossing between ``clk``,
``ring_clk`` and ``tck`` goes through ``sync_2ff``, either as a level (RUN, reset release, the
BIST start request) or as a qualified crossing whose data is held stable while a
synchronized request or done flag travels (ring access, static settings, BIST
results).


Resets
======

``rst_n`` asserts asynchronously and is released through a reset synchronizer in
the ``clk`` domain and another in the ring domain. The ring register CORE_RESET
resets the ``clk`` domain alone, and ``trst_n`` or the Test-Logic-Reset state
resets the TAP alone. ``bunch_rst`` is not a reset but an event (see Time base).
In ``test_mode`` every asynchronous reset of the ``clk`` and ring domains comes
straight from the ``rst_n`` pad, through a mux placed after each reset synchronizer
and after the CORE_RESET path.

.. list-table::
   :header-rows: 1
   :widths: 14 34 24 28

   * - Reset
     - Clears
     - Minimum length
     - Release
   * - ``rst_n``
     - Ring and ``clk`` domains (all but the TAP)
     - 500 ns low, five ``ring_clk`` periods, with both clocks running
     - Each domain leaves reset one clock edge after the first edge that samples
       the pin high
   * - CORE_RESET
     - ``clk`` domain (slices, tree, FIFO, formatter, counters, ``mbist_ctrl``)
       and, through ``cb_rst_n``, the corner block
     - One ring frame, the host writes 1 and then 0 (3.3 µs against the three
       ``clk`` cycles needed)
     - As ``rst_n``, through the ``clk`` reset synchronizer
   * - ``trst_n``
     - TAP (IR to IDCODE, state Test-Logic-Reset)
     - 100 ns low, one ``tck`` period
     - Immediate

A reset of the ``clk`` domain empties the pending entries, queues, order buffers,
tree and output FIFO, discards open clusters, clears TABLE_LOADED, the counters,
the epoch number and the BIST results, and restarts ``tfree`` and ``bunch_count``
at 0. The calibration SRAMs keep their contents, but a slice runs again only after
its TABLE_LOADED bit is set. The ring registers keep their values under
CORE_RESET, so a RUN bit that was set stays set. ``rst_n`` returns them to their
reset values. A TAP reset leaves a BIST run and its results alone, and neither a
TAP reset nor a ``clk``-domain reset may start a BIST run.

No port accepts a transfer while the logic behind it is in reset. The following
table gives what every port does meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - ``clk`` domain in reset (``rst_n`` or CORE_RESET)
     - Ring domain or TAP in reset
   * - ``disc[35:0]``
     - Edges are neither captured nor counted
     - No effect
   * - ``ro_data``, ``ro_valid``, ``ro_clk``
     - Held at 0 (``ro_clk`` stops low), records in flight are lost
     - No effect
   * - ``bunch_rst``
     - Ignored, not counted
     - No effect
   * - ``ring_in``, ``ring_out``
     - Frames pass, ring-domain registers answer, ``clk``-domain registers
       answer nothing (ack = 0, data unchanged)
     - Under ``rst_n``, ``ring_out`` is 0 and ``ring_in`` is ignored
   * - ``tck``, ``tms``, ``tdi``, ``tdo``
     - The TAP works. MBIST_STATUS reads the reset values, and a BIST start is
       lost.
     - Under ``trst_n``, ``tdo`` is high-impedance and ``tms`` and ``tdi`` are
       ignored

The ring carries no check bits, so the host keeps the ring idle while any chip on
it enters or leaves reset, from the fall of its ``rst_n`` until three ``ring_clk``
cycles after the rise. Otherwise a frame that a reset cuts reaches the next chip
padded with zeros, or its tail arrives without the start bit, and either can be
executed as another access.


Clock gating
============

A drift chamber is quiet most of the time, so most registers hold their value in
most cycles. The saturating burst (``workload``) gives an edge on every
discriminator in every cycle, far above what the chamber delivers in a run. At low
luminosity a wire sees a pulse every few microseconds, and two more runs stand for
that. ``low_occupancy`` plays 49.8 µs of pulses on every wire at random times,
reaching threshold 0, 1 or 2 in the ratio 2 : 2 : 1 and staying above threshold 0
for 4 to 36 cycles (33 to 300 ns), the spread over which one track's ionization
reaches its wire. It keeps one pulse per wire every 438 cycles on average (3.6 µs,
0.27 MHz per wire), because its generator drops pulses until the model fixes the
order of every record, and a forced exit from a full order buffer depends on
latencies that this specification leaves open. A wire is then above threshold 0
for about 5% of the time, and the readout sends a record every 35 cycles. ``idle``
loads the tables, sets RUN and sends no hit for 3,000 cycles with every clock
running, and its power is taken over 20 µs of that stretch. Neither is a run of
the design bench.

On release 1.3 the clock network and the registers' internal power take 59.8 mW
of the 103.6 mW at low occupancy and 62.1 mW of the 95.5 mW at idle, nearly as
much as in the burst (power-01). The SRAMs draw power only when accessed, because
the kit's Liberty gives their clock pins no energy in a cycle without an enable, so
the macro wrappers need no gate. We therefore clock every register bank that
shares a load enable through one ``clock_gate`` instead of a feedback
multiplexer. The wrapper holds the
kit's latch-based gate (``sg13g2_slgcp_1``). Its latch is open while the clock is
low, so an enable that is high in cycle n lets through the rising edge that ends
cycle n, exactly where the multiplexer would have loaded the bank. A gate clocks at
least 8 flops, and smaller banks keep their multiplexer. The tree builder gives
each gate's output a subtree of its own, whose first stage is a buffer beside the
gate, because the gate has drive 1.

The following banks are gated. The enable is the condition under which the bank
takes a new value, and it includes every synchronous clear of the bank.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Unit
     - Banks
     - Enable
   * - ``hit_capture``
     - Capture data (fine codes, polarities, coarse time); each discriminator's
       head and second pending entry; the drop counter
     - A corner-block edge while RUN; that entry's load; a drop
   * - ``edge_arbiter``, ``cal_lookup``
     - Each pipeline stage's data
     - The stage's valid bit at its input
   * - ``sram_cal``, ``sram_queue`` and every register that a macro's read
       data passes through
     - Read data beside the macro
     - A functional read or a BIST read of that port, because March C- reads
       through the same registers while every slice is stopped
   * - ``edge_queue``
     - Each wire's pointers and floor; the drop counters
     - A write, read, retry, done or pointer reset on that wire; a drop
   * - ``pair_engine``
     - Each wire's cluster state; the output record; the error counter
     - An edge of that wire, or its open cluster, while the output is ready; a
       slot with a valid edge or an open cluster while the output is ready; an
       edge that R4 or R7 counts
   * - ``order_buffer``
     - Each entry; the counters
     - An insert or shift that changes that entry, with the insert position in
       the enable; a pop
   * - ``slice_bist``
     - Operation and compare registers; the results
     - Any BIST operation, clear or pointer reset; a fail or clear
   * - ``merge_tree``, ``epoch_table``
     - Each stage's records and sources; the sample registers; the boundary
       entries and the current boundary
     - The stage's valid bits at its input; the merge round's start; a boundary
       entered at that entry; a boundary retired; a marker written
   * - ``coarse_counter``
     - Epoch and boundary registers; BUNCH_IGNORED
     - A boundary; an ignored bunch reset
   * - ``out_fifo``
     - Each entry (unchanged)
     - A write to that entry
   * - Ring and TAP
     - Ring registers and the ``clk``-side configuration copies; the ring
       bridge's read data and calibration fields; the ring port's frame fields
       and response; the TAP's data and control shift registers
     - A register write; a synchronized static write, the fall of the last
       synchronized RUN bit or the reset release, each with every synchronized
       RUN bit 0; the access step that
       loads them; a frame boundary; Capture-DR or Shift-DR
   * - ``mbist_ctrl``
     - Address; element and operation state
     - An address step; a run busy or a start accepted

Three kinds of register are never gated. The 18 readout registers (``ro_phase``,
``ro_valid_q`` and ``ro_data_q``) hang on one clock-tree leaf, on which the
0.15 ns skew of DR-8 rests. A gate on the 17 data registers would put a latch
cell and its buffer, about 0.4 ns at the slow corner with OCV, between them and
``ro_phase``, and it would save the clock of 17 flops that load every second
cycle during readout. Every stage of every synchronizer is clocked in every cycle,
because a gated first stage would keep sampling the old level while its enable
waits for the crossing it is meant to detect. Counters that count every cycle
(``tfree``, ``bunch_count``) and registers that load in almost every cycle
(pipeline valid bits) are clocked directly, because a gate would cost more than it
saves.

The test enable of every gate in the ``clk`` and ring domains is ``test_mode``,
not scan enable. In test mode every such gate is then open, so shift and capture clock every flop as before and the
scan stitch keeps every open test pin on ``test_mode``. ``test_mode`` is static
during a test, so the test pins carry no timing, while scan enable would need a
timed and buffered tree to every gate with setup at each latch. The price is that
a capture in test mode does not observe a gate's enable logic through the gate.
The chip has no ATPG pattern set, and scan is checked by shifting every chain, so
no pattern loses that coverage today. A later pattern set would need scan enable
on the test pins and a change to the stitch. The TAP's gates have their test pins
tied low. TAP flops are never scan flops, and an open gate would load them in
every ``tck`` cycle, so a Pause-DR in test mode would corrupt the register being
read. The stitch leaves a tied test pin alone.

The gates leave every reset rule as it is. Each asynchronous reset reaches the flop
itself and acts whether the gate is open or not, and in test mode every gate is
open, so the reset bypass of DR-6 works as before. The latch of a gate has no
reset. While the clock is low it follows its enable, so the first edge after a
reset is released takes the enable of the cycle before it, computed from registers
that are already reset. A bank that must load in that first cycle gets an enable
that is high then.

Every gated unit of the ``clk`` domain also keeps its gates open while it is in
reset, through a one-bit register (``reset_done``) that the reset clears and the
first edge after the release sets. Silicon does not need this, since the reset pin
acts whatever the clock does. A two-state simulation does, because it applies a
reset that is already low at time zero only at a clock edge, and sign-off
simulates the chip from random starts in which the reset synchronizer may begin
low. The ring domain opens its gates on its reset directly, as it runs at 100 ns.

The enable meets the gate's setup at the rising edge of the gate's own clock input,
which arrives before the edge at the bank by the gate and the subtree under it.
At the slow corner that is about 0.35 ns for a bank of 8 flops and 0.69 ns for
the 48 flops of an output FIFO entry (0.19 ns in the gate and 0.50 ns in four
buffer stages on route-20). Less the multiplexer that goes away, an enable path
has 0.15 to 0.4 ns less than the same logic into D. Enable paths are timed as
clock-gating checks at the slow corner in func and bist. The pairing rules stay
in the data. The order buffer's insert position and the boundary retire test are
in the enables of their banks, which takes 600 and 64 multiplexers out of the
netlist. On release 2.0's layout the order buffers' entry gates have 1.85 ns or
more to spare on the core clock, and the tightest enable check, at the head bank
of slice 4's hit capture, 0.75 ns, against 0.58 ns for the tightest data setup
(margins-01).

Gated and ungated leaves of one domain belong to one tree, which the tree builder
balances through the gates, and a scan chain may pass between them without a
lockup latch. The balance is only approximate. On route-20 a gated FIFO flop is
0.23 ns behind its ungated neighbour at the fast corner, within the 0.62 ns that
the tree spreads anyway. Hold in shift across such a step is met by the hold
repair on scan-only nets, as between any two leaves.

Test
====

Scan
----

Every flop except the TAP's and the 18 readout registers becomes a scan flop
(``sg13g2_sdfrbpq_1``) after the floorplan, and eight chains are stitched by
placement after global placement, with lengths within 2% of each other. The
readout registers (``ro_phase``, ``ro_valid_q`` and ``ro_data_q``) stay plain
flops on their clock-tree leaf beside the pads, on which the skew of DR-8 rests.
In ``test_mode`` scan-in k comes from the pad of
``disc[9 + k]`` (k = 0 to 7), scan enable is the pad of ``disc[17]``, each through
an AND gate with ``test_mode`` beside its pad, and scan-out k leaves on
``ro_data[k]`` through a mux selected by ``test_mode``. These nine pads lie on the
west edge above the corner block's keep-out, so the scan branches leave the
discriminator nets at their pads, and outside test mode the branches stay low. Shift runs at 20 MHz from the ``clk`` pad. A lockup latch
(``sg13g2_dllrq_1``) goes wherever a chain passes between the ``clk`` tree and the
ring tree, and no chain ends on the first stage of a synchronizer. The RTL holds
only the reset bypass muxes and the ring clock mux. Scan flops, chains and the
scan-out mux are inserted by script.

The reset bypass keeps a zero that is shifted through a reset synchronizer from
clearing the chains, and ``rst_n`` is timed in shift. The ring tree is balanced
against the ``clk`` tree in shift. Hold in shift is repaired on scan-only nets and
on crossing nets (synchronizer inputs, which carry only a maximum delay in func),
never on functional paths inside one domain.

Memory BIST
-----------

``mbist_ctrl`` runs March C- on all 12 macros in parallel at 120.24 MHz with the
elements ⇕(w0), ⇑(r0, w1), ⇑(r1, w0), ⇓(r0, w1), ⇓(r1, w0) and ⇕(r0) over 256
addresses, with all-zero and all-one data words. Phase A tests the calibration
macros and port A of the queue macros, and phase B tests the queue macros through
port B. The macros' own BIST multiplexers are used, and the controller leaves one
idle cycle before and after every change of a ``*_BIST_EN`` pin, as the macro
datasheet requires. At one operation per cycle a run takes about 5,200 cycles
(43 µs).

The operation is broadcast to a register stage in every slice. Each ``slice_bist``
compares the registered DOUT of its two macros with the expected value and keeps
a fail flag and the first failing port and address per macro. A start is refused
unless every slice is stopped and empty and no run is busy. An accepted start
clears the results and every TABLE_LOADED bit before the first write, because the
March leaves every word at zero. At the end the controller resets the slices'
queue pointers and sets done. A ``clk``-domain reset during a run aborts it and
clears the results.

TAP
---

The TAP has a 4-bit instruction register with IDCODE, MBIST_CTRL, MBIST_STATUS
and BYPASS. There is no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are
not provided. TAP flops are never scan flops. TDO changes on the falling edge of
``tck`` and leaves through a tri-state pad that is enabled only in Shift-IR and
Shift-DR, with its flop beside the pad. The codes and registers are given in
Katydid-TDC interface, TAP.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Macro (size)
     - Per slice
     - Use
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist`` (236.8 × 118.78 µm)
     - 1
     - Calibration table, 6 discriminators × 32 bins (words 192 to 255 unused).
       Read on every edge, written from the ring only while the slice is idle.
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 × 136.97 µm)
     - 1
     - Edge queue, 128 edges per wire. Port A writes and port B reads, and the
       pointers never let port B read the word that port A writes in the same
       cycle.

Clock to DOUT is 5.32 ns at the slow corner for the queue macro and 5.06 ns for
the calibration macro, so DOUT goes straight into a register beside the macro.
``*_BIST_CLK`` joins ``*_CLK``, and ``A_DLY`` and ``B_DLY`` are tied to 1. A queue
word holds {5'b0, polarity, threshold[1:0], calibrated time[23:0]}.


Floorplan and sizes
===================

The core is square. Utilization counts standard cells (without fill, decap and
taps) and SRAMs against the core area outside the corner block's keep-out, and it
is 52% in the final layout, within one percentage point. The synthesized netlist of
the clock-gated RTL (release 2.2) has 723,829 µm² of cells. Scan adds 138,069 µm²,
and the clock tree, hold and slew repair and the scan hold delay add 15% more, so we
expect about 991,000 µm² of cells after routing. The SRAMs take 6 × (28,127 +
96,267) = 746,362 µm². Together that is 1,737,545 µm², which needs 3,341,433 µm²
outside the keep-out. The keep-out is 12% of the core, so the core is about
3,797,100 µm², 1,949 µm on a side. The corner block takes the southwest 379,291 µm²,
a square of about 616 µm. The plan had assumed 700,000 µm² of cells and a core of
1,780 µm, and release 1.3's RTL, without the gates, needed 1,986 µm.

The pad ring needs at most 22 pads of 80 µm on a side between two corner cells of
180 µm, which is about 2,400 µm with the ring's gaps. The core needs 1,949 µm plus
370 µm on each side for the pads and the core ring, 2,689 µm. So the core sets the
die, and the pad edges get fillers.

Each slice occupies a horizontal band with its data flowing from west to east. Two
macros in a row with 40 µm halos need 236.8 + 702.83 + 3 × 40 = 1,060 µm. Only
slice 0 fits in the 1,164 × 616 µm strip east of the corner block, with its macros
along the core's south edge (MX, pins up) and its logic above them. Slices 1 to 5
lie in five bands of 1,164 / 5 = 233 µm above the corner block, each with its
macros along the band's top (R0, pins down). In each band the calibration macro
sits at the west end and the queue east of it, never turned by 90°. The capture
stage is at the band's west end nearest the corner block and the output register
at the east end. The merge tree, output FIFO and formatter lie in a column about
220 µm wide along the east edge above slice 0's strip, beside the readout pads.
The ring, TAP, clock and reset logic and ``mbist_ctrl`` sit near the north pads.

A band is 1,560 µm wide west of the east column. Its macros with halos take about
1,060 × 177 µm, and the halo of the macros in the band below takes another 40 µm
of its bottom, which leaves about 133,000 µm² for the slice's logic, mostly east
of the macros. If the six slices hold four fifths of the cell area, a band is
about 70% full, so density is checked band by band and not only as a chip
average.

The core ring is two TopMetal2 lines of 10 µm, VSS inside and VDD outside, 5 µm
apart, which is the space the kit's recommended rule TM2.bR asks beside lines wider
than 5 µm. The grid has Metal5 (horizontal) and TopMetal1
(vertical) straps over the whole core, SRAMs included, where Metal5 meets the
SRAMs' vertical Metal4 supply pins. Metal1 follows the rows, and signals route on
Metal1 to Metal5. The chip gets the kit's seal ring and metal fill and must pass
the density rules.


Budgets and margins
===================

Readout skew
   Data and valid must reach the pads within 1.2 ns of the ``ro_clk`` edge, into
   10 pF. The 30 mA pad rises in 4.13 ns and falls in 3.92 ns at the slow corner
   into that load (1.86 and 1.46 ns at the fast corner). On the late side a
   rising data pad with OCV against a rising clock pad gives
   4.13 × (1.05 − 0.95) = 0.41 ns, and uncertainty adds 0.25 ns. On the early
   side a falling data pad against a rising clock pad gives
   4.13 × 1.05 − 3.92 × 0.95 = 0.61 ns, and hold uncertainty adds 0.05 ns. Both
   sides leave about 0.54 ns of the 1.2 ns window for the inside of the chip
   (0.58 ns at the fast corner). We hold the skew among the 18 launching
   registers to 0.15 ns, which leaves about 0.39 ns for the spread of
   clock-to-Q and of the wires to the pads.

Corner block to slice capture
   The outputs settle 40% of the period (3.33 ns) after the block's clock pin.
   8.32 − 3.33 − 0.25 = 4.74 ns remain, and after OCV and setup about 4.4 ns are
   left for wire and buffers, enough for about 1.2 mm.

Slice to corner block
   The inputs need 35% of the period (2.91 ns) of setup, which leaves
   8.32 − 2.91 − 0.25 = 5.16 ns for clock-to-Q and wire. Only the static
   configuration, ``cb_rst_n`` and ``cb_cal_pulse`` use this path.

SRAM read
   5.32 ns × 1.05 + 0.2 ns setup + 0.25 ns uncertainty = 6.04 ns, which leaves
   2.28 ns of the period for the wire from DOUT to its register. This figure is an
   estimate, because the macro timing comes from a datasheet model whose pin
   positions are approximate.

TDO
   TDO launches on the falling edge of ``tck`` and the host samples it on the
   next rising edge. With 45% of the period outside, that leaves 5 ns, less
   0.25 ns of uncertainty. The tri-state 30 mA pad alone takes about 4.1 ns into
   10 pF at the slow corner, and the ``tck`` input pad (about 0.7 ns on a falling
   edge), the clock tree, clock-to-Q and OCV come on top. TDO is therefore a
   known conflict between two of the requirements. It is built as fast as the kit
   allows, timed against the budget as written, and listed as a miss with its
   figure if it still fails.

Discriminator nets
   The corner block resolves an edge to one fine bin of T/32 = 260 ps, so
   quantization alone gives 260 / √12 = 75 ps rms. The requirements set no jitter
   budget beyond the 5-bit code, so we give the wiring from each discriminator pad
   to the corner block one eighth of the bin, 32.5 ps (one unit of the fine time),
   for each error that calibration cannot remove. Even when two of them reach their
   limits at once, they stay under a quarter of the bin.

   Calibration removes each discriminator's fixed delay, whatever its net's length,
   so the lengths need not match. Three errors remain.

   Crosstalk comes first. An aggressor that switches during an edge's transition
   moves its crossing by about (Cc / C) × t\ :sub:`s` / 0.8, where Cc is the
   coupling to the aggressor, C the net's wire capacitance and t\ :sub:`s` the
   10–90% slew at the corner block's pin. The core's logic switches at fixed phases
   of ``clk``, so this error falls on particular fine codes and follows the data. A
   discriminator of the same wire fires on the same pulse, so its coupling counts
   as well. Each discriminator net must therefore couple at most 5% of C to all
   other signal nets together, and reach the corner block's pin with a slew of at
   most 0.2 ns at the slow corner. An edge then moves by 12.5 ps either way, 25 ps
   in all.

   Drift is next. The pad's delay grows with its load, by 0.7 to 0.85 ps per fF
   more at the slow corner than at the fast one, so the delay differences between
   discriminators change with supply and temperature after calibration. We bound
   that change by the two corners, which include process as well and so overstate
   it. For each edge, the change of the delay from the pad's input to the corner
   block's pin between the slow and the fast corner must lie within the 32.5 ps
   share across the 36 nets.

   Last, one calibration table serves both edges. The difference of fall and rise
   delay must also lie within that share across the nets at each corner, or the
   discriminators' pulse widths differ.

   What the function needs is therefore matched delay change, not matched length,
   and the length target of the first plan is dropped. The drift limit asks for pad
   loads within about 40 fF of each other. In release 1.0 the nets beside the
   keep-out loaded their pads with 6 to 30 fF and the long ones with 44 to 98 fF.
   Release 1.1 matched them with metal alone, in the 50 µm gap between the pad ring
   and the core, but its runs on neighbouring tracks coupled up to 46% of C to each
   other. The extraction cannot show this: the kit's rules book every coupling
   between wires more than 0.42 µm apart, and between layers, to ground. The
   coupling is therefore measured by a two-dimensional field solution of the
   wiring's cross-sections on the kit's layer stack, taken section by section
   along every wire of each net, with every other signal net a conductor of its
   own and the supplies as ground.

   In release 1.2 each net runs along the gap on a track of its own, on the layer
   of its pad's first segment and its pin (Metal3 on the west edge, Metal2 on the
   south edge), without crossing another discriminator net. The tracks stand
   2.96 µm apart, and VSS walls on the layer of the runs and the layers above and
   below it stand half a pitch off each run along its whole length. They are
   stitched by vias and joined to the core ring's VSS. A load comb beside the pad
   or the pin, whose fingers alternate with VSS fingers 0.24 µm away, brings the
   short nets to 88 fF where the gap has room.

Ring and TAP pins
   45% of the 100 ns period is outside the chip, in and out. In shift, the scan
   pins get 45% of the 50 ns period in the same way.

IR drop
   The requirement is 2% per rail at 1.25 times the heavier of two loads, a
   saturating burst and a parallel BIST. Static drop scales with current, so the
   layout is held to 2% / 1.25 = 1.6% at the heavier load itself. The corner
   block's internal drop adds to the grid's drop at its supply stripes, so the 2%
   per rail is shared between the grid and the block. The grid drops 1.00% on VDD
   and 0.97% on VSS at the heavier load (signoff-03), which is 1.25% and 1.21% at
   1.25 times it. The block's share is what remains: at most 0.75% of the supply
   on VDD (9 mV at 1.2 V) and 0.79% on VSS inside the block, at 1.25 times its own
   heavier load.

Corner block power
   We assume 20 mW for the corner block, about 17 mA at 1.2 V drawn from the core
   grid over its southwest corner. The figure is an assumption and will be
   replaced by the analog team's figure.

Every chip output is loaded with 10 pF and every input is driven by
``sg13g2_buf_4`` in timing analysis. Figures that rest on the SRAM datasheet or on
the corner block's assumed views are estimates until the final layout is signed
off with those views.


Verification
============

The top-level testbench (``tb/katydid_tb.sv``) drives the chip at its pads alone.
It checks every record, ring frame and TAP answer against the reference model
(``model/katydid_model.py``). Each run plays one vector file from ``tests/cases``,
which the case generators in ``model/`` write from the model. Sign-off runs the
bench on the RTL and on the netlists, measures its line and branch coverage and
counts the mutants that it catches.

Two runs work at the limits of the design. ``reset_release`` releases ``rst_n`` in
mid-cycle with edges on every discriminator in the last cycle of reset and the
first cycle after it, and a ``bunch_rst`` in that first cycle. It checks the
readout pads cycle by cycle (``ro_clk`` low through cycle a + 1 and rising at
e\ :sub:`a+2`), that no edge was captured or counted, and that the bunch reset
made the boundary with tb = 3. It then repeats the edges in every cycle around a
CORE_RESET release. ``queue_full`` backs up each wire's queue in turn with
trailing edges that R7 ignores, until the queue is full and drops. A record on
that wire, written near the tail of the queue, must still leave ahead of a younger
one on another slice, and for each slice QUEUE_DROP plus PAIR_ERROR must equal
the trailing edges played, with QUEUE_DROP above 0.

A release counts only the twelve runs of the design bench, so three of them end
with the steps of an extra run, played after a reset of their own and from that
run's seed. ``pairing`` ends with ``pending_pairs`` and ``backlog`` with
``drop_counts``. ``bist_reload`` ends with one calibration word loaded and read
back in every slice, a March C- through the TAP, and each word read back as 0, as
in ``bist_after_traffic``. ``resets`` ends with ``rst_n`` alone and CORE_RESET
alone at their minimum lengths, with an edge on every wire in each cycle around
the release. After ``rst_n`` the readout pads are checked cycle by cycle and the
first ring frame must go out at once, and threshold 0 of every wire is then loaded
and 12 pulses are checked against the model. After CORE_RESET every counter must
read 0 with every slice idle. Every MBIST_STATUS read also checks that a macro
without a fail flag has a first failing access of 0, since an accepted start
clears it and only a failing access loads it.

Three runs check rules at the edge of the handshakes. ``ring_cal`` loads and reads
back a calibration word with every RUN bit set and TABLE_LOADED clear, where no
slice runs and no access may be refused, and then checks the record that uses the
word. ``order`` moves a full order buffer, one cycle per step, across the merge
round in which W passes its head. Wherever the testbench collects records, it
checks for each slice that the records leaving ahead of an older record of any
slice are no more than the rise of its ORDER_FORCED. ``resets`` places the falling
``tck`` edge in Update-DR at least 3 ns ahead of a ``clk`` edge. With ``trst_n``
falling 1 ns after the ``tck`` edge no run may start, and with ``trst_n`` falling
0.2 ns after the ``clk`` edge the run must go on to done.

Clock-gating runs
-----------------

Seven extra runs check what the clock gates change. Sign-off counts them with
``reset_release`` in its coverage and mutant checks, but not at a release. Three
play vector files that ``model/make_gating_cases.py`` writes from the reference
model, and the TAP runs use a small testbench of their own
(``tests/gating/tap_pause_tb.sv``), driven at the chip's pads alone.

``static_while_run`` covers R5-2. Three wires are calibrated 119 cycles early, so
that AGE_LIMIT decides whether their edges give records. The host writes MODULUS,
OFFSET and AGE_LIMIT with RUN set and reads them back, and traffic after a
``bunch_rst`` must still show the old values in its markers, rollovers and records.
RUN is then cleared and set again with no write in between, and the same traffic
must show the new values. The run repeats this around a CORE_RESET with RUN set,
and with values written while the slices are stopped.

``bist_after_traffic`` covers R5-1. It loads calibration words that are neither 0
nor 16'hFFFF, sends traffic through every slice so that the read-data registers of
all 12 macros hold such words, stops the slices and runs March C- through the TAP,
which must end done with no fail. After each of its two Marches one loaded word of
every slice must read back as 0 through the ring, which shows that the BIST wrote
every calibration macro. The table is then loaded again without a reset, and new
traffic and a second March are checked.

``pending_pairs`` gives all six discriminators of each slice one-cycle pulses within
one to three cycles, in several orders, so that each trailing edge is captured
while its leading edge still waits in the head entry. Single pulses on each
threshold and one R4 on each wire of every slice follow. Records are checked
against the model and every counter is read, PAIR_ERROR included.

``drop_counts`` calibrates every edge of slices 0 and 1 119 cycles early with
AGE_LIMIT at 64. Slice 0 gets all six discriminators in each of 500 cycles and
slice 1 one edge per cycle for 8,400 cycles, so CAPTURE_DROP passes bit 11 and
AGE_DROP bit 13. In each slice CAPTURE_DROP plus AGE_DROP must equal the edges
played.

``gating_bursts`` plays bursts separated by idle gaps of 1, 2, 3, 10 and 100
cycles, pulses on one wire at a time with edges 0 to 100 idle cycles apart,
trailing edges that R7 ignores, and pairs of records on two slices whose leads lie
0 to 14 cycles apart, so that the output FIFO and the formatter take a record after
idle gaps of every length. A CORE_RESET in the middle of a dense burst must leave
every counter at 0 and every slice idle before the traffic is played again.

The TAP testbench runs with ``test_mode`` held high and held low and covers R5-3.
It reads IDCODE 64 bits at a time, straight and through Pause-DR after various
bits and for 1 to 101 ``tck`` cycles, loads the instruction register through
Pause-IR, reads BYPASS through Pause-DR, and reads IDCODE again after a TMS reset
and after ``trst_n``. Every read must return the whole code.

Order buffer depth
------------------

The design bench runs the chip at ORDER_DEPTH 2, where two records of one slice
fill its order buffer. The ``order_depth`` run plays the same testbench on a copy of
the chip whose core is set to ORDER_DEPTH 2 and to 8, with vectors that
``tests/unit/make_order_depth.py`` writes from the reference model at that depth
(``tests/cases/order_depth_2.hex`` and ``order_depth_8.hex``). ``tests/unit/run_order.sh``
writes them again, fails if either differs from the committed file, and builds and
runs both depths in under a minute. ``make unit`` runs it.

Each of its 48 steps fills the order buffer of slice a with ORDER_DEPTH records
behind a head that a record of slice b beats by 24/256 of a cycle. One more pulse
of slice a rises just before the capture floors reach the head. Its queue entry
holds W below the head until its record is made, and that record then waits with
the buffer full, so the head is offered as forced. W passes the head a few cycles
later, close to the merge round that takes it. The last pulse ends one cycle later
in each step, on each wire of the slice in turn, and the steps are 600 cycles apart,
a multiple of the four-cycle round, so the record starts to wait in every cycle of
a round. The testbench collects every record and checks for each slice that the
records leaving ahead of an older record are no more than the rise of ORDER_FORCED,
and that RECORDS rose by the records sent.

The run checks that a pop counts by the forced state that its round sampled in the
first cycle. A mutant of the order buffer that keeps the state of every cycle except
the first counts the pop by the state in the third cycle instead, so a forced head
that W passes in the second or third cycle leaves uncounted. With it, 11 of the 48
steps leave such a head at either depth, and slice 0 sends 6 records ahead of an
older one while its ORDER_FORCED rises by 4. The ``order`` run of the design bench
misses this mutant at ORDER_DEPTH 2. Its steps are 451 cycles apart, which cancels
the one-cycle shift of its third pulse modulo four, so every forced head that W
passes before its pop is passed in the fourth cycle of the round. ``run_order.sh
--mutant`` builds the mutant in its own copy of the order buffer and passes only
when the ORDER_FORCED check fails at both depths.

Mutants that no pad shows
-------------------------

A few mutants change no value at any pad of a fault-free chip in its specified
use, so no run of the design bench can catch them. They stay listed as survivors
for the following reasons, and the table says where a faulty macro or a use
outside the specification would show one.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Mutant
     - Why no pad shows it
   * - Clock of output FIFO entry 15 inverted at its clock gate
     - The entry then takes its record on the falling edge in the middle of the
       write cycle instead of at the next rising edge. The record is the same,
       because the FIFO input holds still through the cycle. The formatter reads
       an entry only on a rising edge and never the one being written, because a
       merge round starts only with two free places and the FIFO is never written
       while full. With ``test_mode`` high the gate opens every cycle, but test
       mode is the scan mode, in which the readout pads carry scan-out and no
       record function is specified.
   * - Slice 3's reset synchronizer releasing one edge early
     - Every ``clk``-domain reset clears TABLE_LOADED, so every slice stays
       stopped until the host sets the bit again, at least one ring frame
       (3.3 µs) later. A stopped and empty slice passes only its floor, idle flag
       and counters to the rest of the chip, and these take their first values
       one cycle sooner. The floor can then only lower the watermark for a cycle,
       while no record or boundary exists yet, and the idle flag is read through
       the ring handshake, whose synchronizers pass a request several cycles after
       the release. In test mode the slice's reset comes straight from the
       ``rst_n`` pad.
       ``resets`` offers an edge on every wire in each cycle around the release
       of ``rst_n`` and of CORE_RESET, and passes with the mutant on.
   * - Formatter word count left out of reset
     - The count selects the second and third word of a record only while
       ``ro_valid`` is high. ``ro_valid`` rises only when a record is taken from
       the FIFO, and the same edge sets the count to 0, so a count left over from
       before the reset is overwritten before it is used.
   * - A slice's queue fail flag stuck at 0, or its result gate's enable inverted
     - Each changes only what happens after a macro fails a compare. The kit's
       SRAM model never fails, a March starts only while every slice is idle,
       and the BIST enable cuts the functional ports for the whole run, so no
       sequence at the pads in the specified use gives a failing read. The BIST
       testbench with a stuck bit in the queue macro catches both, but it is not
       a run of the design bench. Only a change of ``test_mode`` during a March,
       which this specification excludes, makes the March read a word it did not
       write.
   * - The gate of a slice's access stage always open
     - The access stage then loads in every cycle, but the word stage takes it
       only when its valid bit is set, which is exactly when the gate opens
       anyway, so the extra loads reach no other register. A proof of the module
       against its mutated copy from reset (``make mutant-proofs``) shows every
       output equal with ``test_mode`` low. With ``test_mode`` high every gate is
       open in both. Only a change of ``test_mode`` in mid-operation shows the
       mutant at the module's outputs.
   * - Bit 0 of ``cb_cfg`` stuck at 1 at the ``clk`` register
     - ``cb_cfg`` reaches only the corner block. Its behavioural view takes the
       pins but gives them no effect, so no pad of the chip shows the bit, and the
       sign-off rules keep the testbench at the chip's pads. The mutant stays until
       the corner block's view acts on ``cb_cfg`` or reports it to the testbench.

One more survivor has no test yet. With the static write strobe toggling in every
``ring_clk`` cycle except the one after a write, the ``clk`` copy of the static
settings follows the ring registers in nearly every cycle while every slice is
stopped and takes a write up to one ``ring_clk`` period sooner. Only a static write
within that time of a rollover or of a ``bunch_rst`` load would show it at the
pads, and no run plays one.
