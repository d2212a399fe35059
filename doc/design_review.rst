=========================
Katydid-TDC design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. The time base and
ordering were reviewed again after they changed, which gave the cases R2-1 to
R2-6. The cases R3-1 to R3-7 were found while the units were built. R4-1 was found
by measuring release 1.1, and R4-2 to R4-6 by reviewing the plan of its fix (the
discriminator wiring of release 1.2) in the same way before it was adopted. R5-1 to
R5-4 came from the same review of the clock-gating plan of release 2.0, before the
RTL was changed. Every case
below was fixed in the plan, except where the table gives the reason, and the
last column names the testbench run or layout check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - TDO leaves on the falling edge of TCK and has 5 ns, less 0.25 ns, to reach
       the host through 10 pF. The pad alone takes 4.1 ns (30 mA) to 8.6 ns
       (4 mA), so with the TCK pad, clock-to-Q and OCV the path misses by 1 to
       6 ns.
     - Tri-state 30 mA pad with its flop beside it, the TCK pad beside it and the
       TDO flops clocked from the TCK pad by an inverter of their own, timed
       against the budget as written. Not fully fixable, because two requirements
       conflict at 10 pF, so a remaining miss is listed with its figure (-1.29 ns
       on release 2.3's layout, signoff-18).
     - Sign-off timing of ``tdo`` at the slow corner in every mode
   * - DR-2
     - high
     - Slices 4 and 5 were one stage nearer the root than slices 0 to 3. A record
       of slice 4 due in the same cycle as an older one of slice 0 reached the
       FIFO first.
     - Equal stage count from every slice to the root, with a plain register on
       the (4, 5) branch, and rounds of four cycles.
     - ``order`` (equal leads on every pair of slices)
   * - DR-3
     - high
     - The 13-bit counter wrapped inside an orbit. After a bunch reset, held
       records looked younger than new ones, later records passed them and
       widths across the reset came out negative.
     - 14-bit bunch counter with a ring-set modulus that is a multiple of three.
       The epoch handling was replaced by R2-1 to R2-3.
     - ``epoch``
   * - DR-4
     - high
     - Eleven saturated wires queue about 4,566 cycles of readout, more than a
       21-bit signed compare covers, so a fresh record on a quiet wire looked
       older than heads 4,300 cycles old.
     - Ring-set age limit at dequeue, older edges dropped and counted. R2-1 keeps
       every time in flight within 2^15 cycles.
     - ``backlog``
   * - DR-5
     - high
     - Two slices did not fit east of the corner block (1,060 µm of macros and
       halos plus capture and the east column, against 1,163 µm), and two bands
       of 308 µm left a logic strip of 91 µm at 75 to 85% density.
     - Slice 0 alone in the strip east of the block, slices 1 to 5 in bands
       above it, the east column above the strip, density checked per band.
     - Floorplan check in CI, placed density map
   * - DR-6
     - high
     - Shifting a zero through a reset synchronizer reset its whole domain and
       cleared every chain.
     - In test mode every asynchronous reset comes from the ``rst_n`` pad through
       a mux after each synchronizer and after CORE_RESET, and ``rst_n`` is timed
       in shift.
     - Scan shift simulation of every chain on the final netlist, with zeros
       through every synchronizer
   * - DR-7
     - medium
     - With one pending entry per discriminator, the trailing edge of a fast
       short pulse was dropped while its three leading edges waited for the
       arbiter.
     - Two pending entries per discriminator, oldest edge granted first.
     - ``pulses``, ``workload``
   * - DR-8
     - medium
     - Readout pads differ in rise and fall by up to 0.62 ns with OCV, which
       leaves about 0.5 ns of the 1.2 ns window, and a phase register near the
       north pads added up to 1.8 mm of wire on ``ro_clk``.
     - Phase register and the 17 output registers beside their pads on one
       clock-tree leaf, skew among them held to 0.15 ns.
     - Skew script on the final layout, sign-off port timing of ``ro_*`` at the
       slow and fast corners
   * - DR-9
     - medium
     - Twenty discriminator nets cross up to 780 µm of switching logic to reach
       the corner block, and the crosstalk jitter cannot be calibrated out.
     - Corridor along the core's west and south edges kept free of cells, 2.1 µm
       spacing, scan branches moved to pads above the keep-out and gated by
       ``test_mode``. Limits on coupling, slew, delay drift and fall less rise
       delay derived in the specification instead of matched lengths. Release
       1.1: crossing-free runs on alternating layers and load combs that match
       the pads' loads, by a metal-only ECO.
     - Routed-layout script on the 36 nets (spacing, coupling, slew, delay at
       both corners), dr9-01, eco-01
   * - DR-10
     - medium
     - In shift the ring tree is shallower than the ``clk`` tree, so a ring
       bridge request flop fails hold into its ``clk`` synchronizer at the fast
       corner, on a functional net that scan-only repair does not reach.
     - Ring tree balanced against the ``clk`` tree in shift, hold repair allowed
       on scan-only and crossing nets only.
     - Sign-off hold in shift at the fast corner
   * - DR-11
     - medium
     - March C- leaves every word at 0, so a run after BIST without a reload gave
       bare coarse times. A BIST start while queues drained changed BIST_EN
       during port B reads.
     - BIST starts only with every slice stopped and empty (else refused), idle
       cycles around BIST_EN changes, queue pointers reset, per-slice
       TABLE_LOADED bit.
     - ``bist_reload``, ``tap_bist`` (start refused in mid-run)
   * - DR-12
     - medium
     - TDO must be high-impedance outside Shift-IR and Shift-DR, which a plain
       output pad cannot do.
     - Tri-state pad, part of DR-1.
     - ``tap_bist`` (TDO enable in every TAP state)
   * - R2-1
     - high
     - One epoch bit cannot tell an edge two epochs old from a current one, so a
       bunch reset soon after a rollover made old edges look new.
     - Free-running 24-bit internal times compared modulo 2^24, a 16-bit epoch
       number and a boundary table at the root.
     - ``epoch``, ``random``
   * - R2-2
     - high
     - Markers sent by the formatter at an epoch change could leave ahead of
       records of the old epoch still held in order buffers.
     - Markers written at the root by ``epoch_table``, in record order.
     - ``epoch``
   * - R2-3
     - high
     - An edge near the end of an orbit whose calibration word moved it across
       the rollover got a bunch time outside 0 to MODULUS − 1 and the wrong
       epoch.
     - Calibration sum formed in the free-running base, bunch time and epoch
       derived at the root.
     - ``epoch``, ``ring_cal``
   * - R2-4
     - high
     - With eligibility by age, a record delayed in a backed-up queue was made
       after younger records of other slices had already left.
     - Eligibility by the watermark W, the minimum of the slice floors.
     - ``order``, ``backlog``, ``random``
   * - R2-5
     - medium
     - TABLE_LOADED was cleared only at the end of a BIST run, so a core reset
       during the run left slices marked loaded over half-marched tables.
     - TABLE_LOADED cleared when a BIST start is accepted and by every core
       reset.
     - ``bist_reload``, ``resets``
   * - R2-6
     - medium
     - A pulse longer than 4,096 cycles (a stuck discriminator) wrapped the
       20-bit width and gave a short, wrong width.
     - Cut at 20'hFFFFF with a reserved width code and a continuation record.
     - ``pairing``
   * - R3-1
     - high
     - The cut of R0 compared an unsigned difference, so a wire whose queue ran
       empty saw the capture floor "far after" its lead and cut every ordinary
       pulse.
     - Signed modular difference, and a width of 0 for an edge older than its
       lead.
     - ``pairing``, ``random``
   * - R3-2
     - medium
     - Threshold 1 rising at 6,000.50 and threshold 0 at 6,000.25, granted second
       by raw time after calibration swapped them, hit the lost-trailing-edge
       rule and split a fast pulse in two with a PAIR_ERROR.
     - Rule R1a: a threshold implied by a higher one is open but not seen, and
       its own leading edge is taken without error, keeping the earlier lead.
     - ``pulses``, ``pairing``
   * - R3-3
     - medium
     - A BIST start sent as a toggle made a TAP reset after an odd number of
       starts look like a new start in ``clk``.
     - Start is a level held in ``tck`` until ``clk`` acknowledges it, so no
       reset starts a run.
     - ``resets``
   * - R3-4
     - medium
     - A ring write of TABLE_LOADED during a BIST run survived the run and let a
       slice start over zeroed tables.
     - The write is ignored while BIST is busy.
     - ``tap_bist``
   * - R3-5
     - medium
     - Retiring a boundary by the watermark while an eligible record still sat
       in an order buffer converted that record against the next epoch.
     - Boundaries retire by the watermark only while no slice offers a head,
       against the watermark the slices judged by.
     - ``epoch``
   * - R3-6
     - low
     - An open cluster can trail the paired edge by the cut width, so the
       boundary table can hold more rollovers than MODULUS ≥ AGE_LIMIT + 1,024
       allowed for.
     - Programming rule MODULUS ≥ AGE_LIMIT + 5,120. No hardware change,
       because the defaults (10,692 and 4,096) keep to it.
     - None. The rule is stated in the specification.
   * - R3-7
     - low
     - A chip that enters or leaves reset in the middle of a ring frame passes
       a cut frame downstream, which a later chip can execute.
     - No hardware fix (frames carry no check bits). The host keeps the ring
       idle around a reset of any chip.
     - None. The rule is stated in the interface.
   * - R4-1
     - high
     - ``disc[16]`` and ``disc[17]`` fire on the same pulse. In release 1.1 their
       runs lie 2.4 µm apart on neighbouring layers for about 700 µm, and runs on
       one layer 4.8 µm apart. By field solution the long nets couple up to 46%
       of C to other signal nets (``disc[14]``, 10 fF to ``disc[15]`` alone),
       and release 1.0 up to 42%. At 20% and 0.189 ns of slew an edge moves by
       about 47 ps, against 12.5 ps. The extraction reported 0.00% because the
       kit's rules book every coupling beyond 0.42 µm, and between layers, to
       ground.
     - Coupling measured by a validated field solution section by section along
       every wire. Release 1.2: each run between VSS walls on three layers, load
       combs whose fingers alternate with VSS fingers.
     - coupling-01, shield-01, ``make measure-dr9`` in the clean build of release
       1.2 (route-24)
   * - R4-2
     - high
     - The walls add capacitance: at a 2.96 µm track pitch a long run carries
       about 0.105 fF/µm, so ``disc[17]`` and ``disc[35]`` come near 100 fF,
       and a pad slew of 1 to 2 ps per fF above 85 fF would put them at 0.204
       to 0.219 ns against 0.2 ns.
     - Tracks spread over the whole gap (2.96 µm pitch), walls on three layers
       only. Stepping the runs outward to a 4.7 µm pitch was not taken: timed
       on the extraction the slew is 0.1935 ns at 96 fF. On the field
       solution's capacitance it would be 0.2001 ns, so this margin rests on the
       extraction (listed open).
     - ``make measure-dr9``, shield-01
   * - R4-3
     - medium
     - The pad loads may differ by 38 fF at most (32.5 ps at 0.85 ps per fF),
       and the wires' own delay changes between corners as well. Combs of the
       net's own wire at 1.68 µm had no room for ``disc[2]`` and ``disc[20]``,
       which came out at 49 and 24 fF against 96 fF, a spread of 50 ps (first
       attempt).
     - Guarded combs (net fingers between VSS fingers 0.24 µm away) load a net
       about three times as densely, so every net reaches 88 fF or its run's
       own load, ``disc[1]`` aside in release 1.2 (64 fF, where ``disc[2]``'s
       reserved pin site shortened the fingers). Delay change spread 23.6 /
       24.7 ps on the extraction and 31.9 / 33.7 ps on the field solution's
       capacitance. Release 1.3 lets ``disc[1]``'s comb into the free side of
       that site: 87 to 96 fF on every net, spread 7.9 / 7.3 ps, and 17.4 /
       17.0 ps on the field solution's capacitance.
     - ``make measure-dr9`` and ``make measure-dr9-field``, shield-01,
       shield-03
   * - R4-4
     - medium
     - Stitching vias on the 0.2 µm walls: a via in a wall's cut would short VSS
       to a crossing net or float, and a stub left beyond a cut floats. A Via1
       cut in a bare 0.16 µm Metal1 wall would miss its enclosure.
     - Vias only where two layers' kept pieces overlap, 0.5 µm inside both;
       pieces under 1.5 µm or reaching no spoke are left out; every via is the
       kit's cell with its own landings. No stitch in the corner square where
       the walls of both edges cross.
     - DRC and LVS of the sign-off run, signoff-08
   * - R4-5
     - medium
     - Most of a net's C is now to VSS 1.3 µm away, so a bounce of the core's
       VSS during an edge moves it by about 1.8 ps per 10 mV, which the
       specification does not budget.
     - None in this release. The walls join the core ring on TopMetal2 every
       60 µm; the bounce at the spokes was not measured. Listed as open.
     - None
   * - R4-6
     - low
     - The south spokes on Metal4 need a Via4 and a Metal5 landing under
       TopVia1, and a TopVia2 needs a TopMetal1 pad of 1.9 µm.
     - Built so: Via4, TopVia1 and a 1.9 by 4.7 µm TopMetal1 pad with TopVia2
       2.8 µm from TopVia1. The sign-off run then found the same fault one
       level down: the landing between the stacked vias of each guarded comb's
       spoke stood under the minimum area (M3.d, M4.d). A 0.30 by 0.52 µm
       landing was added.
     - DRC of the sign-off runs, signoff-08 (eight markers), signoff-09,
       signoff-10
   * - R5-1
     - high
     - March C- reads each macro through the register that holds its read data.
       Gated on the stage's valid bit alone, that register never loads during a
       run, because a start needs every slice stopped. A good calibration macro
       then fails ⇑(r1, w0) at address 0, which expects 16'hFFFF and sees the
       stale word.
     - Every register that a macro's read data passes through also loads on that
       macro's BIST read.
     - ``bist-sim`` and ``bist-sim-fault`` on the final netlist, ``tap_bist`` and
       ``bist_reload``
   * - R5-2
     - medium
     - The ``clk``-side copies of MODULUS, OFFSET, AGE_LIMIT and CB_CFG gated on
       a register write miss a value written while RUN is 1. When RUN is then
       cleared no write follows, so AGE_LIMIT stays at 4,096 while the ring reads
       back the new value.
     - The copies load whenever every synchronized RUN bit is 0, as before the
       change.
     - An extra run that writes the static registers with RUN set, clears RUN
       and checks ageing and rollover with the new values, around a CORE_RESET
   * - R5-3
     - low
     - With ``test_mode`` as the test enable of the TAP's gates, those gates are
       open in test mode and the hold multiplexers are gone, so an IDCODE read
       through Pause-DR returns corrupted bits, although the TAP must work in
       every mode.
     - The TAP's gates have their test pins tied low, and the stitch leaves a
       tied test pin alone.
     - An extra run that reads IDCODE through Pause-DR with ``test_mode`` high
   * - R5-4
     - low
     - The plan gave about 0.4 ns from a gate's clock pin to its bank. On route-20
       an output FIFO entry of 48 flops has 0.69 ns at the slow corner (0.19 ns in
       the gate and 0.50 ns in four buffer stages), so an enable path loses 0.15
       to 0.4 ns against the same logic into D.
     - The specification gives the delay by bank size, and deep compares stay out
       of the enables.
     - Sign-off setup at the gates' enable pins in func and bist at the slow
       corner

The same review worked four cases that showed no fault. A scan step from an
ungated to a gated leaf in shift is 0.23 ns at the fast corner on route-20, within
the tree's own spread of 0.62 ns, and needs no lockup latch. Today's worst slacks
in the units to be gated are +1.0 to +1.3 ns, so the loss of R5-4 leaves them
positive. A gate on the readout registers would add about 0.3 ns against DR-8's
0.15 ns. A gate's latch follows its enable in every low phase while the clock runs
in reset, so no bank is unknown when the reset ends.

Nothing in the requirements was eased. DR-1 stays open as a conflict between two
requirements.
