=====================
Katydid-TDC interface
=====================

Katydid-TDC takes 36 discriminator inputs and sends one 48-bit record per
pulse on a 16-bit readout port with a forwarded clock. The host configures the
chip over a daisy-chained register ring and runs the memory BIST through the
TAP. Clock, resets, the bunch reset and the test-mode pin complete the 66 signal
pads, and 18 supply pads make 84. This document gives everything that is seen at
these pads and in the registers. Resets and their effect on each port are given
in Katydid-TDC specification, Resets.


Pads
====

Inputs use ``sg13g2_IOPadIn``. The pad order along each edge is given in
Katydid-TDC integration notes, Pads.

.. list-table::
   :header-rows: 1
   :widths: 18 8 24 8 6 36

   * - Pad
     - Dir
     - Pad cell
     - Edge
     - Count
     - Function
   * - ``disc[17:0]``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - 18
     - Discriminators of wires 0 to 5, d = 3 × wire + threshold. In test mode
       ``disc[16:9]`` are scan-in 0 to 7 and ``disc[17]`` is scan enable.
   * - ``disc[35:18]``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - 18
     - Discriminators of wires 6 to 11
   * - ``ro_data[15:0]``
     - out
     - ``sg13g2_IOPadOut30mA``
     - east
     - 16
     - Readout word. In test mode ``ro_data[7:0]`` are scan-out 0 to 7.
   * - ``ro_valid``
     - out
     - ``sg13g2_IOPadOut30mA``
     - east
     - 1
     - Readout word valid
   * - ``ro_clk``
     - out
     - ``sg13g2_IOPadOut30mA``
     - east
     - 1
     - Forwarded readout clock, core/2
   * - ``clk``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - 1
     - Core clock, 120.24 MHz (20 MHz in scan shift)
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - 1
     - Chip reset, low active
   * - ``bunch_rst``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - 1
     - Bunch-counter reset, asynchronous. It is sampled on ``clk`` and acts
       on its rising edge, so it must stay high and low for at least two
       ``clk`` periods (16.7 ns) each.
   * - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - 1
     - 1 selects scan
   * - ``ring_clk``, ``ring_in``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - 2
     - Ring clock (10 MHz) and ring data in
   * - ``ring_out``
     - out
     - ``sg13g2_IOPadOut16mA``
     - north
     - 1
     - Ring data out
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - 4
     - TAP inputs, ``tck`` at 10 MHz
   * - ``tdo``
     - out
     - ``sg13g2_IOPadTriOut30mA``
     - north
     - 1
     - TAP output, driven only in Shift-IR and Shift-DR
   * - VDD, VSS
     - supply
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - all
     - 10
     - Five core pairs (one on west, south and east, two on north)
   * - IOVDD, IOVSS
     - supply
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - all
     - 8
     - Four I/O pairs, one on each edge

Pad instances are named ``u_pad_<port>`` or ``u_pad_<port>_<bit>`` (for example
``u_pad_disc_7`` and ``u_pad_ro_data_3``), and supply pads ``u_pad_vdd_<n>``,
``u_pad_vss_<n>``, ``u_pad_iovdd_<n>`` and ``u_pad_iovss_<n>``.

``ring_clk`` and ``tck`` are asynchronous to ``clk`` and to each other. For
``ring_in``, ``ring_out``, ``tms``, ``tdi`` and ``tdo``, 45% of the clock period is
outside the chip. The discriminator inputs are not timed against ``clk``, because
the corner block interpolates them.


Readout
=======

The formatter sends a record as three 16-bit words, most significant first, and
holds each word for one ``ro_clk`` period (two core cycles). A word starts on a
rising edge of ``ro_clk``, and the receiver samples ``ro_data`` and ``ro_valid``
on the falling edge, in the middle of the 16.63 ns word. ``ro_valid`` is 1 during
the three words of a record. When the output FIFO holds another record it follows
at once, so ``ro_valid`` stays high and the receiver counts words in threes from
the first valid word after ``ro_valid`` rises. When idle, ``ro_valid`` and
``ro_data`` are 0. The port never waits for the receiver.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Word
     - Record bits
     - Contents
   * - 0
     - [47:32]
     - wire[3:0], level[1:0], lead[21:12]
   * - 1
     - [31:16]
     - lead[11:0], width[19:16]
   * - 2
     - [15:0]
     - width[15:0]

``ro_clk``, ``ro_data`` and ``ro_valid`` are launched by registers on one
``clk`` edge and leave through the same pad type. At the pads, data and valid
change within 1.2 ns of the rising edge of ``ro_clk`` into 10 pF.

As an example, take the record of wire 4 with level 3, bunch lead coarse 498 and
fine 108, and width 2,816 (11 cycles). It is 48'h4C1F_26C0_0B00. In the table the
columns are core cycles, and the receiver samples at the falling edges of
``ro_clk`` that open cycles n + 1, n + 3 and n + 5.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Cycle
     - n
     - n + 1
     - n + 2
     - n + 3
     - n + 4
     - n + 5
     - n + 6
   * - ``ro_clk``
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
   * - ``ro_valid``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
   * - ``ro_data``
     - 4C1F
     - 4C1F
     - 26C0
     - 26C0
     - 0B00
     - 0B00
     - 0000
   * - Sampled
     -
     - word 0
     -
     - word 1
     -
     - word 2
     -

The same transfer drawn at the pads::

    clk       _|^|_|^|_|^|_|^|_|^|_|^|_|^|_
    ro_clk    _|^^^|___|^^^|___|^^^|___|^^^
    ro_valid  _|^^^^^^^^^^^^^^^^^^^^^^^|___
    ro_data   =X 4C1F  X 26C0  X 0B00  X 0000
    sample         ^       ^       ^


Records
=======

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Field
     - Bits
     - Meaning
   * - wire
     - [47:44]
     - Wire 0 to 11. Wire 12 marks an epoch marker.
   * - level
     - [43:42]
     - Highest threshold crossed plus one, 1 to 3. 0 in a marker.
   * - lead
     - [41:20]
     - Bunch time of the leading edge, coarse[13:0] in core cycles and
       fine[7:0] in T/256 (32.5 ps)
   * - width
     - [19:0]
     - Trailing time less leading time in T/256, 0 to 20'hFFFFE

A width of 20'hFFFFF is reserved for a cluster cut at the maximum width. It
continues in the next record of the same wire, whose lead is this lead plus
20'hFFFFF units (in the next epoch when a boundary lies between them). A record
closed by an edge whose calibrated time lies before its lead carries width 0.

An epoch marker is written ahead of the first record of every epoch that has
records. It carries wire 12, level 0, lead {v, 8'h00} and width {4'h0, n}, where
n is the 16-bit epoch number and v the bunch count at which the epoch starts (0
after a rollover, OFFSET after a ``bunch_rst``). For example, the marker of epoch
2 after a rollover is 48'hC000_0000_0002. Wires 13 to 15 with level 0 and wires
12 to 15 with a level other than 0 are reserved and never sent.

Records come out in order of their leads, with the lower slice as the first of
two equal leads, except after a forced exit of an order buffer (counted in
ORDER_FORCED). A forced record older than the current boundary gets the bunch
lead v − (tb − its coarse time) modulo 2^14 and the current epoch.


Cycle-exact timing
==================

Let e\ :sub:`c` be the ``clk`` rising edge that starts cycle c.

* Reset release. With e\ :sub:`a` the first edge that samples ``rst_n`` high (and
  CORE_RESET 0), the ``clk`` domain leaves reset at e\ :sub:`a+1`. ``tfree`` and
  ``bunch_count`` are 0 in cycle a + 1 and count up from there, so
  ``tfree``\ (c) = (c − a − 1) mod 2^16. The first boundary is {tb 0, v 0, n 0}.
* Corner block. A transition of ``disc[d]`` at time t inside
  [e\ :sub:`c`, e\ :sub:`c+1`) gives the fine code
  floor(32 × (t − e\ :sub:`c`) / T), reported with valid 1 and polarity 1 for a
  rising pad during cycle c + 1. Only the first transition of a discriminator in a
  cycle is reported. A second one in the same cycle is lost and not counted.
* Capture. ``hit_capture`` registers the report at e\ :sub:`c+2` together with
  ``tfree``\ (c + 1), so the raw coarse time is ``tfree``\ (c + 1) and the
  calibrated time is {``tfree``\ (c + 1), 8'h00} + the sign-extended word.
  The edge meets its pending entries in cycle c + 2. It is dropped if both are
  full in that cycle and neither is granted in it, and it can be granted from
  cycle c + 3.
* Bunch reset. With e\ :sub:`k` the first edge that samples ``bunch_rst`` high,
  ``bunch_count`` holds OFFSET in cycle k + 2 and tb = ``tfree``\ (k + 2). A level
  held high loads once. A ``bunch_rst`` that is already high when the ``clk``
  domain leaves reset counts as first sampled at e\ :sub:`a+2`, so it loads with
  tb = 3. A load in the cycle of a rollover wins and makes one boundary with
  v = OFFSET.
* Rollover. The cycle after ``bunch_count`` = MODULUS − 1 holds 0, and tb is
  ``tfree`` of that cycle.
* Age limit. An edge is dropped and counted in AGE_DROP when ``tfree``, in the
  cycle in which the edge reaches the pair engine, lies more than AGE_LIMIT
  cycles after the edge's calibrated coarse time. An edge of raw coarse time x
  that finds its wire's queue empty reaches the pair engine in the first cycle
  in which ``tfree`` is at least x + 9 and has its wire's parity (even for the
  slice's wire 0, odd for wire 1).
* Record lead. The bunch lead in T/256 units is
  256 × v + 256 × (``tfree``\ (c + 1) − tb) + word, taken modulo 2^22, with the
  boundary chosen by the calibrated coarse time.

For example, with the chip out of reset at tfree 0 and no boundary since, an edge
in cycle c with ``tfree``\ (c) = 100 and fine code 13 is captured with coarse 101.
With the word 16'hFF6C (−148) its lead is 101 × 256 − 148 = 25,708, which is
coarse 100 and fine 108, the centre of bin 13.


Register ring
=============

The ring passes 32-bit frames from chip to chip, most significant bit first,
sampled on the rising edge of ``ring_clk``. The idle line is 0.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - [31]
     - start
     - Always 1
   * - [30]
     - taken
     - Set by the chip that executed the access
   * - [29:26]
     - hop
     - Chips still to skip
   * - [25]
     - write
     - 1 write, 0 read
   * - [24:17]
     - address
     - Register address
   * - [16:1]
     - data
     - Write data, or read data on return
   * - [0]
     - ack
     - Set when the access was done

Every chip passes the line through a 32-bit shift register and an output flop, so
a bit sampled from ``ring_in`` on one rising edge leaves on ``ring_out`` 32
rising edges later. When a start bit reaches the far end of the register and no
frame is in progress, the chip looks at the frame. With taken 0 and hop 0 it
executes the access, sets taken, and as the data field and ack leave it puts in
the read data (for a read) and ack 1. With taken 0 and hop other than 0 it
decrements hop. A taken frame passes unchanged. A frame that comes back to the
host with taken 0 found no chip. Start bits must be at least 33 ``ring_clk``
cycles apart, so there is a zero between frames.

Ring-domain registers answer at once. A ``clk``-domain register is reached through
a request and acknowledge handshake with a two-flop synchronizer each way, and the
address and data are held while the request is up. If the acknowledge has not
come back when the data field starts to leave (15 ``ring_clk`` cycles after the
start bit reached the far end), the frame leaves with ack 0 and its data
unchanged, and the access was not done. The ring side then drops its request and
waits for the acknowledge to fall before the next one. A ``clk`` domain in reset
therefore answers nothing. These rules hold only while ``clk`` runs at its rated
frequency, which it must do whenever the ring reaches a ``clk``-domain register.
With ``clk`` stopped, such an access may still be done once ``clk`` restarts,
after its frame has returned ack 0. A CAL_DATA write that the host repeats after
that ack 0 then stores its word at two successive addresses.

As an example, the host writes 10,692 to MODULUS of the first chip. The frame is
32'h8206_5388::

    bit     31 30 29-26 25 24-17     16-1              0
    field   st tk hop   wr address   data              ack
    sent    1  0  0000  1  00000011  0010100111000100  0
    return  1  1  0000  1  00000011  0010100111000100  1

The frame comes back as 32'hC206_5389. A read of STATUS from the second chip
is sent as 32'h8426_0000 (hop 1). The first chip passes it on as 32'h8026_0000,
and the second returns 32'hC026_00FF when every slice is idle and the corner
block is locked (data 16'h007F).


Registers
=========

Addresses are 8 bits. Unmapped addresses read 0, ignore writes and answer with
ack 1. Bits outside a register's fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 10 44

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Function
   * - 8'h00
     - ID
     - ring
     - R
     - 16'h4B54
     - Identification
   * - 8'h01
     - CORE_RESET
     - ring
     - RW
     - 0
     - Bit 0 holds the ``clk`` domain in reset
   * - 8'h02
     - RUN
     - ring
     - RW
     - 0
     - Bits [5:0], run request of each slice
   * - 8'h03
     - MODULUS
     - ring
     - RW
     - 10,692
     - Bits [13:0], bunch counter modulus, 64 to 16,383. A value below the
       current count is reached only after the count wraps from 16,383 to 0,
       which makes no boundary, so that epoch lasts up to 16,384 + MODULUS
       cycles and repeats its bunch leads. After lowering MODULUS the host sets
       a RUN bit only after the next ``bunch_rst``.
   * - 8'h04
     - OFFSET
     - ring
     - RW
     - 0
     - Bits [13:0], loaded on ``bunch_rst``, below MODULUS
   * - 8'h05
     - AGE_LIMIT
     - ring
     - RW
     - 4,096
     - Bits [13:0], oldest edge paired, 64 to 16,383 cycles
   * - 8'h06
     - CB_CFG
     - ring
     - RW
     - 0
     - Corner block configuration, driven to ``cb_cfg``
   * - 8'h10
     - TABLE_LOADED
     - clk
     - RW1S
     - 0
     - Bits [5:0], writing 1 sets a slice's bit
   * - 8'h11
     - CAL_ADDR
     - clk
     - RW
     - 0
     - Slice in [10:8], word in [7:0]
   * - 8'h12
     - CAL_DATA
     - clk
     - RW
     - none
     - Calibration word at CAL_ADDR
   * - 8'h13
     - STATUS
     - clk
     - R, W1C
     - 0
     - See below
   * - 8'h14
     - EPOCH
     - clk
     - R
     - 0
     - Epoch number of the last boundary
   * - 8'h15
     - BUNCH_IGNORED
     - clk
     - R
     - 0
     - Ignored ``bunch_rst`` events
   * - 8'h16
     - CAL_PULSE
     - clk
     - W (reads 0)
     - none
     - Any write pulses ``cb_cal_pulse`` for one cycle
   * - 8'h20 + 8s + k
     - Slice s counters
     - clk
     - R
     - 0
     - k = 0 CAPTURE_DROP, 1 QUEUE_DROP, 2 AGE_DROP, 3 PAIR_ERROR,
       4 ORDER_FORCED, 5 RECORDS

MODULUS, OFFSET, AGE_LIMIT and CB_CFG are static. The host changes them only
while every RUN bit is 0. The ring side raises a strobe one ``ring_clk`` cycle
after each write of these registers, and the ``clk`` domain copies all four in
the cycle after the synchronized strobe arrives, after the last synchronized RUN
bit falls and after a reset, each time only while every synchronized RUN bit is
0. The ring values have then been still for a synchronizer delay, so a copy
never mixes the bits of two values. Besides the ranges in the table, MODULUS must be
at least AGE_LIMIT + 5,120 and should be a multiple of three. Values outside these
rules are not checked.

A slice runs while its RUN bit, its TABLE_LOADED bit and no BIST run are all
present. TABLE_LOADED is cleared by every ``clk``-domain reset and when a BIST
start is accepted.

The calibration word at CAL_ADDR word w of slice s is used for the discriminator
with local index w[7:5] and fine code w[4:0]. Words 192 to 255 are not used. A
write to CAL_DATA stores the word and then adds 1 to the word field of CAL_ADDR,
wrapping from 255 to 0 inside the same slice, so a table loads with one CAL_ADDR
write and 192 CAL_DATA writes. A read returns the word at CAL_ADDR and leaves
CAL_ADDR as it is. Slice values 6 and 7 select no macro. A CAL_DATA access there
is refused only while BIST is busy. Otherwise a write stores nothing but advances
the word field, and a read returns 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - STATUS bit
     - Meaning
   * - [5:0]
     - Slice idle (stopped, and pending entries, pipeline, queue and order
       buffer empty)
   * - [6]
     - ``cb_lock`` from the corner block
   * - [7]
     - CAL_REFUSED, set by a refused calibration access and cleared by writing 1
   * - [8]
     - BIST busy

The counters are 16 bits wide, saturate at 16'hFFFF and are cleared only by a
``clk``-domain reset. RECORDS counts the records that left the slice's order
buffer, and markers are not counted. BUNCH_IGNORED saturates in the same way.
EPOCH is the number of the newest boundary made by the bunch counter, which can
be ahead of the epoch of the records leaving the chip.


TAP
===

The TAP follows IEEE 1149.1 on ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``.
The instruction register has 4 bits and captures 4'b0001. ``tdo`` and its enable
change on the falling edge of ``tck``, and ``tdo`` is high-impedance outside
Shift-IR and Shift-DR. There is no boundary-scan register, so EXTEST and
SAMPLE/PRELOAD are not provided.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Instruction
     - Code
     - Length
     - Data register
   * - IDCODE
     - 4'b0001
     - 32
     - 32'h14B54001, selected after reset
   * - MBIST_CTRL
     - 4'b1000
     - 1
     - Captures 0. Update-DR with 1 requests a BIST run
   * - MBIST_STATUS
     - 4'b1001
     - 123
     - BIST results, captured at Capture-DR
   * - BYPASS
     - 4'b1111 and every other code
     - 1
     - Captures 0

IDCODE is {version 4'h1, part 16'h4B54, manufacturer 11'h000, 1'b1}. The
manufacturer field is assigned at integration.

MBIST_STATUS shifts out least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Meaning
   * - [0]
     - done, the last accepted run has finished
   * - [1]
     - refused, the last start request was refused
   * - [2]
     - busy
   * - [14:3]
     - fail[11:0], one bit per macro
   * - [15 + 9m +: 9]
     - First failing access of macro m, {port, address[7:0]}

Macro m = 2 × slice is the calibration macro of that slice, and m = 2 × slice + 1
its queue macro. Port is 0 for the calibration macro and for port A of the queue,
and 1 for port B. done, refused and busy cross into ``tck`` through synchronizers.
The fail and first-fail fields are held still once busy falls and are valid while
done reads 1.

The host runs the BIST in this order. It stops every slice (RUN 0) and waits until
STATUS shows them idle. It then shifts 1 into MBIST_CTRL, polls MBIST_STATUS until
done is 1 or refused is 1, and reads the results. A run takes about 5,200 core
cycles. An accepted start clears done, refused, the results and every
TABLE_LOADED bit. A refused start sets refused and leaves done and the results of
the previous run alone. After a run every calibration word is 0, so the host
reloads the tables before it sets TABLE_LOADED again.


Corner block ports
==================

The corner block ``tdc_corner`` (instance ``u_corner``) is clocked by the net of
the ``clk`` pad, the same net as the core clock. Its outputs settle 40% of the
period (3.33 ns) after its clock pin, and its digital inputs need 35% (2.91 ns) of
setup.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock
   * - ``disc[35:0]``
     - in
     - Discriminator inputs from the pads, not timed
   * - ``cb_cfg[15:0]``
     - in
     - Configuration from CB_CFG through a ``clk`` register, static
   * - ``cb_rst_n``
     - in
     - Registered ``clk``-domain reset, low active
   * - ``cb_cal_pulse``
     - in
     - One-cycle pulse for each CAL_PULSE write
   * - ``cb_fine[179:0]``
     - out
     - Fine code of discriminator d at [5d + 4 : 5d]
   * - ``cb_pol[35:0]``
     - out
     - 1 for a leading (rising) edge
   * - ``cb_valid[35:0]``
     - out
     - 1 when discriminator d had an edge in the previous cycle
   * - ``cb_lock``
     - out
     - Interpolator locked, read in STATUS


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Two transitions of one discriminator in one cycle
     - The first is reported, the second is lost and not counted.
   * - Several discriminators of a slice pending in one cycle
     - The oldest raw time is granted, ties to the lowest local index, and the
       rest wait in their pending entries.
   * - An edge finds both pending entries of its discriminator full
     - The edge is dropped and CAPTURE_DROP counts it.
   * - An edge finds its wire's half of the queue full (128 edges)
     - The edge is dropped and QUEUE_DROP counts it.
   * - Read and write of one queue word in one cycle
     - Cannot happen. Port B reads only words written in an earlier cycle, so a
       word written in cycle c is first read at its wire's next slot after c.
   * - Pair engine has a record and the order buffer is full
     - The buffer's head goes to the merge tree as forced and ORDER_FORCED
       counts it. The pair engine and the dequeue of the slice stall until the
       head leaves.
   * - Two slices offer records with equal leads
     - The lower slice index goes first.
   * - Two records of one slice with equal leads
     - The order between them is free.
   * - Output FIFO has fewer than two free places
     - No merge round starts, and the order buffers keep their heads.
   * - ``bunch_rst`` finds three or more boundaries pending
     - Ignored (no load, no epoch change), BUNCH_IGNORED counts it.
   * - ``bunch_rst`` load in the cycle of a rollover
     - The load wins and one boundary with v = OFFSET is made.
   * - Calibration write while the slice runs, is not idle, or BIST is busy
     - Refused. The macro is not written, CAL_ADDR does not advance,
       CAL_REFUSED is set and the frame returns ack 1.
   * - Calibration read while the slice runs, is not idle, or BIST is busy
     - Refused. The macro is not read, the frame returns data 0 with ack 1 and
       CAL_REFUSED is set.
   * - BIST start while any slice is not idle or a run is busy
     - Refused. refused is set, done and the results stay as they were.
   * - Ring sets TABLE_LOADED in the cycle a BIST start is accepted
     - The clear wins.
   * - Ring sets TABLE_LOADED while BIST is busy
     - No effect, so every bit is clear when the run ends.
   * - RUN set while BIST is busy
     - The RUN bit is stored, but the slice runs only after the BIST ends and
       its TABLE_LOADED bit is set again.
   * - RUN cleared while a slice holds edges
     - Capture stops at once. The queue drains and pairs as usual, and open
       clusters are discarded once the slice is stopped and empty.
   * - Static register written while a RUN bit is 1
     - The ring register takes the value, and the ``clk`` domain keeps the old
       one until every RUN bit is 0.
   * - Ring frame to a ``clk``-domain register while that domain is in reset
     - Nothing is done. The frame leaves with ack 0 and its data unchanged.
   * - ``clk`` side of the ring handshake reset during an access (CORE_RESET)
     - The access is lost and the frame leaves with ack 0. The ring side drops
       its request at the give-up point, the acknowledge is already low, and the
       next request starts clean.
   * - Ring side of the handshake reset (``rst_n``)
     - ``rst_n`` resets the ``clk`` side too, so both sides start clean.
   * - TAP reset while a BIST start is on its way or a run is busy
     - The run goes on, or the request is lost. ``trst_n`` cancels a start
       request that ``clk`` has not yet sampled, which is the case when it falls
       before the first rising ``clk`` edge after the Update-DR edge, the falling
       ``tck`` edge in Update-DR. A TAP
       reset never starts a run.
   * - ``clk``-domain reset while a BIST start is on its way or a run is busy
     - The run is aborted, the results and TABLE_LOADED are cleared, and the
       request is lost. The reset never starts a run.
   * - MBIST_STATUS captured while a run is busy
     - busy reads 1 and done 0. The result fields are not valid until done is 1.
