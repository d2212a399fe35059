====================
Katydid-TDC releases
====================

Every release of Katydid-TDC is a routed layout of the whole chip, built by ``make
signoff`` on a clean clone of the release's commit, which runs the steps in order
and keeps going past a failure. Release 1.0 is the base flow's layout. Releases
1.1 to 1.3 keep that layout and rewire only the 36 discriminator nets, each with a
change stage of its own on the routed database. Release 2.0 is a new layout of the
clock-gated RTL, with release 1.3's discriminator wiring rebuilt on it. Release 2.1
keeps release 2.0's RTL and layout and strengthens the testbench. Release 2.2 mends
four faults of that RTL and is a new layout of it, with the same wiring rebuilt.
Release 2.3 is release 2.2 with the core ring's two lines 5 µm apart. No release is
signed off: every whole sign-off run ended in SIGNOFF OPEN and every run with the
release bars in SIGNOFF FAIL.

The run names below are those of the run records in ``runs/``, and
``runs/runs.csv`` gives the commit of each run.

Building a release
==================

.. list-table::
   :header-rows: 1
   :widths: 8 10 25 42 15

   * - Release
     - Commit
     - Layout
     - Build
     - Sign-off configuration
   * - 1.0
     - d4c7f8d
     - ``build/flow/orfs/results/ihp-sg13g2/katydid/base``
     - ``make route``, then ``make release-1.0`` checks route-21's checksums
       (``runs/release-1.0.sha256``)
     - ``signoff/katydid.toml``
   * - 1.1
     - 457f64c
     - the variant ``eco``, ``build/eco``
     - ``make eco``, or ``make release-1.1``, which checks eco-01's checksums
       (``runs/release-1.1.sha256``)
     - ``signoff/katydid_eco.toml``
   * - 1.2
     - 82ecf3b
     - the variant ``shield12``, ``build/shield12`` (``shield`` at 82ecf3b)
     - ``make release-1.2``, which builds it and checks route-24's checksums
       (``runs/release-1.2.sha256``); at 82ecf3b, ``make shield``
     - ``signoff/katydid_shield.toml``
   * - 1.3
     - 33c7538
     - the variant ``shield``, ``build/shield``
     - ``make shield``, or ``make release-1.3``, which checks route-25's checksums
       (``runs/release-1.3.sha256``)
     - ``signoff/katydid_shield.toml``
   * - 2.0
     - 4cf0809
     - the variant ``shield`` on the gated RTL's base layout, ``build/shield``
     - ``make release-2.0``, which builds the base layout and its wiring and checks
       shield-05's checksums (``runs/release-2.0.sha256``); route-30 repeated them
     - ``signoff/katydid_shield.toml``
   * - 2.1
     - 226de41
     - release 2.0's layout, ``build/shield``
     - ``make release-2.0``, whose checksums route-32 repeated
     - ``signoff/katydid_shield.toml``
   * - 2.2
     - be9050c
     - the variant ``shield`` on the mended RTL's base layout, ``build/shield``
     - ``make release-2.2``, which builds the base layout and its wiring and checks
       route-39's checksums (``runs/release-2.2.sha256``), which route-40 repeated
     - ``signoff/katydid_shield.toml``
   * - 2.3
     - e3898d7
     - the variant ``shield`` on release 2.2's RTL with the wider ring, ``build/shield``
     - ``make release-2.3``, which builds the base layout and its wiring and checks
       route-42's checksums (``runs/release-2.3.sha256``), which route-43 repeated
     - ``signoff/katydid_shield.toml``

The targets in this table are those of the release's own commit, except the
``make release-1.x`` targets. Each of them was added after its release, to rebuild
it and check its checksums: ``make release-1.0`` at 457f64c, ``make release-1.1``
at 82ecf3b, ``make release-1.2`` at 33c7538 and ``make release-1.3`` at 7473739.
At its own commit a release is built by the other target in its row (``make
route``, ``make eco`` or ``make shield``). 7473739 is the last commit with all four
of ``make release-1.0`` to ``make release-1.3``, 226de41 the last with ``make
release-2.0``, be9050c the last with ``make release-2.2``, and main builds release
2.3 alone. ``make eco`` and
``signoff/katydid_eco.toml`` stay in the tree for release 1.1 and are run at its
commits, not by ``make signoff`` or CI.

To build a release, clone the repository, check out its commit and run ``make
signoff`` there. Release 1.3's ``make signoff`` rebuilds releases 1.0 to 1.3 byte
for byte and runs every check on release 1.3. Release 2.0's ``make signoff`` builds
release 2.0 alone, and main's builds release 2.3 alone: the base layout (``make place
route``), its discriminator wiring (``make release-2.3``, the change stage of
``tools/eco.mk`` on the base layout's database) and every check on that layout. A change after a
layout is a stage of its own on the routed database (``tools/eco.mk``,
``flow/disc_load.py``, ``flow/eco_disc_load.tcl``), with a sign-off configuration
whose ``[frozen]`` table starts from the base layout. ``make shield-STEP`` runs any
layout step on the change stage's files.

The RTL of releases 2.2 and 2.3 is that of commit 9c062b0 (runs/release-2.2.rst), and release
2.0's is frozen at commit fd9d2c4 (runs/rtl-freeze-2.rst). Releases
1.0 to 1.3 share the RTL frozen at b456112 (runs/rtl-freeze.rst), with the
design's bench list of d4c7f8d.

Release 1.0
===========

Release 1.0 (commit d4c7f8d, runs/release-1.0.rst) is the base flow's routed
layout of the RTL frozen at b456112. ``make signoff`` on a clean clone of d4c7f8d
built it in 72 minutes 51 s (route-21), with the same checksums as route-20. Of
its 18 steps only ``measure-dr9`` failed: the discriminator delays changed by
65.7 ps (rise) and 77.7 ps (fall) more on one net than on another from the slow
to the fast corner, against 32.5 ps, and the miss was then listed in
``signoff/pending``.

The whole sign-off run (signoff-04) ended in SIGNOFF OPEN with 27 checks passing
and ``drc``, ``slack`` and ``electrical`` open. The run with the release bars
(release-1.0) failed on the same three checks and nothing else: ``tdo`` setup
-1.297 ns at the slow corner in every mode and the ``tdo`` pad at 10.35 pF against
10 pF (both DR-1), and AFil.g2 over the empty corner block. Mutants were 26 of 30
and 20 of 20 in control. These rows stay in ``signoff/pending`` as the
``katydid:`` rows.

Release 1.0's discriminator coupling was later measured by field solution
(coupling-01) at up to 41.9% of a net's capacitance to other signal nets, against
the specification's 5%, where the extraction had reported 0.50%. The own row
``dr9_coupling_1.1`` in ``signoff/pending`` records it.

Release 1.1
===========

Release 1.1 (commit 457f64c, runs/release-1.1.rst) is release 1.0's layout with
the discriminator load ECO (runs/eco-01.rst). Its layout was built by ``make
signoff`` on a clean clone of bec7650 (route-22), and 457f64c changes no input of
any layout. Two steps of that build failed and ran again at 457f64c. The sign-off
run found no database of release 1.0 for the ECO's ``[frozen]`` check, which 457f64c
makes ``make release-1.0`` build, and the margins lost the extraction that they read
when that run was started again. The whole sign-off run (signoff-07)
ended in SIGNOFF OPEN with 28 checks passing, and the release run (release-1.1)
failed on release 1.0's three rows alone, with mutants at 26 of 30. These rows
stay in ``signoff/pending`` as the ``katydid_eco:`` rows.

Release 1.1 hid a fault. Measured by field solution (coupling-01), it couples up
to 46.0% of a discriminator net's capacitance to other signal nets, against the
specification's 5%, where the extraction reported 0.00%. The own row
``dr9_coupling_1.1`` covers releases 1.0 and 1.1, and release 1.2 is the fix.

Release 1.2
===========

Release 1.2 (commit 82ecf3b, runs/release-1.2.rst) is release 1.0's layout with
the discriminator nets between VSS walls (runs/shield-01.rst). ``make signoff`` on
a clean clone of 82ecf3b passed all 22 of its steps in one run in 95 minutes 38 s
(route-24), and rebuilt releases 1.0 and 1.1 to their checksums. DR-9 gave a
coupling of 2.05%, a slew of 0.1935 ns and a delay change spread of 23.6 and
24.7 ps. The whole sign-off run (signoff-10) ended in SIGNOFF OPEN with 28 checks
passing, and the release run (release-1.2) failed on the three rows alone, with
mutants at 26 of 30.

Release 1.2 carries metal fill over and under its walled runs, and its DR-9
figures were not measured with that fill in place (see release 2.0).

Release 1.3
===========

Release 1.3 (commit 33c7538, runs/release-1.3.rst) is release 1.0's routed layout
with a metal-only change stage that rewires the 36 discriminator nets between VSS
walls with guarded load combs (runs/shield-01.rst). It answers the fault that
release 1.1 hid: measured by field solution (coupling-01), releases 1.0 and 1.1
couple up to 41.9% and 46.0% of a discriminator net's capacitance to other signal
nets, against the specification's 5%, where the extraction reported 0.50% and
0.00%.

``make signoff`` on a clean clone of 33c7538 passed 24 of its 25 steps in 149
minutes (route-25). The one that failed was its listed miss, ``disc[17]``'s slew
on the field solution's capacitance (0.2001 ns). The whole sign-off run
(signoff-11) ended in SIGNOFF OPEN with 28 checks passing. The release run
(release-1.3) failed on the three rows alone, with mutants at 26 of 30. Like
release 1.2, release 1.3 carries metal fill over and under its walled runs and was
not measured with it. Its closed and open items and its targets are in the README
of commit 33c7538, and its hand-off views are route-25's.

.. figure:: images/routed-1.3.png
   :width: 50%

   Routed layout of release 1.3

Release 2.0
===========

Release 2.0 (commit 4cf0809, runs/release-2.0.rst) saves power by clock gating:
7,886 of the 9,500 flops are clocked through 298 clock gates, one for each register
bank that shares a load enable, in place of their hold multiplexers
(Katydid-TDC specification, Clock gating). The plan was reviewed before the RTL
changed (R5-1 to R5-4), and the RTL is frozen at fd9d2c4 (runs/rtl-freeze-2.rst).
The smaller netlist gave a smaller outline at 52% utilization: die 2,688.40 x
2,690.92 µm against release 1.3's 2,726.32 x 2,728.72 µm. Release 1.3's
discriminator wiring (VSS walls, guarded combs, spokes) is rebuilt on the new
layout by the same change stage on the routed database, with the wall on the
core's side of the innermost run moved out to 2 µm, which closes release 1.3's
open slew on the field solution's capacitance (runs/shield-04.rst). Release 2.0
has about 50,000 cells after routing, 298 clock gates, 12 SRAMs and 84 pads.

.. figure:: images/routed.png
   :width: 50%

   Routed layout of release 2.0, drawn by ``make readme-pictures``

Build and sign-off
------------------

``make signoff`` at 4cf0809 (and on main) rebuilds release 2.0 from a clean
checkout: placement, the clock tree, routing, the repair on extracted wires and the
GDS with seal ring and fill, the field solver's validation (``make
coupling-validate``), the discriminator wiring (``make release-2.0``), and then on
that layout the scan shift, BIST and reset checks on the routed netlist, the pad
list checks, the measurements of the routed chip (``make shield-measure-dr8
shield-measure-dr9 shield-measure-utilization shield-check-signal-layers``, each
with a bad case in ``make shield-measure-cases``), DR-9's delays on the field
solution's capacitance (``make shield-measure-dr9-field`` and its bad case), the
power of both heavy loads and of the three windows with the split's bad case, the
whole sign-off run of ``signoff/katydid_shield.toml``, the margins on its
extraction and the hand-off (``make handoff``).

``make signoff`` on a clean clone of 4cf0809, beside a read-only copy of the locked
files, passed all 24 of its steps in one run in 88 minutes with eight sign-off jobs
(route-31). Release 1.3's passed 24 of 25, the listed miss aside, in 149 minutes
(route-25). It built the layout that the worktree had built and measured: DEF,
netlist, SPEF and database have the checksums of ``runs/release-2.0.sha256``, and
KLayout finds the two GDS files equal object by object.

DR-9 is measured with the metal fill in place, which the change stage keeps out of
a 25 µm corridor around the walled runs. A first clean build at 46dfc04 (route-30)
had fill over and under the runs, which raised ``disc[35]``'s slew on the field
solution's capacitance to 0.2064 ns (fill-01).

The whole sign-off run of route-31 (signoff-14) ended in SIGNOFF OPEN with 28
checks passing, ``record`` among them, and only the three rows that every release
has carried open. The run with the release bars, in the clone's root on the clone's
own build (release-2.0), compared the 17 locked files (``lock`` passes) and ended
so::

   SIGNOFF FAIL katydid_shield (not signed off): 27 passed; failed: mutants, drc, slack, electrical; not applicable: rebuilt, levels, faults

Three failing checks are the rows that every release has carried: ``tdo`` setup
and pad load (DR-1) and the Activ density over the empty corner block. The fourth
is ``mutants``. At a release only the twelve locked runs count, and they catch 24
of 30 mutants against the bar of 26 (release 1.3: 26). The extra runs catch five
of the six survivors (runs/release-2.0.rst). No pending row stands for it, since a
run without the release bars counts the extra runs and passes, and the sign-off
command refuses a row under which nothing fails.

CI (``make ci``) passed on clean clones of d585594, the first clock-gated RTL (12
steps, 611 s), of 720476f (12 steps, 535 s, of which the bench step with the
mutants takes 391 s) and of f037c74, which declares release 2.0 (12 steps, 476 s).

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 17 23 20 20

   * - Figure
     - Release 1.3
     - Release 2.0
     - Target
     - Run
   * - power at low occupancy
     - 103.6 mW
     - 58.1 mW (-43.9%)
     - at least 20% less
     - power-01, power-02, route-31
   * - clock network at low occupancy
     - 18.55 mW
     - 7.26 mW (-60.9%)
     - at least halved
     - power-01, power-02, route-31
   * - power at the burst
     - 172.5 mW
     - 146.0 mW
     - not above 172.5 mW
     - power-01, route-31
   * - power at idle
     - 95.5 mW
     - 47.0 mW
     - recorded
     - power-01, route-31
   * - standard-cell area, routed
     - 1,041,322 µm²
     - 995,264 µm² (-4.4%)
     - at least 5% less, **missed** after three attempts
     - route-26 to route-29
   * - die
     - 2,726.32 x 2,728.72 µm
     - 2,688.40 x 2,690.92 µm
     - utilization 52% ± 1
     - route-25, route-31
   * - DR-9 on the field solution's capacitance
     - slew 0.2001 ns (open)
     - slew 0.1947 ns, delay change spread 14.4 and 14.5 ps
     - 0.2 ns, 32.5 ps
     - shield-03, route-31
   * - whole sign-off
     - SIGNOFF OPEN, 28 pass
     - SIGNOFF OPEN, 28 pass; open only ``tdo`` (DR-1) and AFil.g2
     - no row beyond release 1.3's three
     - signoff-11, signoff-14
   * - release run
     - fails on the three rows
     - fails on the three rows and ``mutants`` (24 of 30 by the twelve runs)
     -
     - release-1.3, release-2.0

Power figures are estimates at the typical corner, with the corner block assumed at
20 mW and no glitches, by the same method and windows for both releases. Release
1.3's are power-01 on its routed layout, and release 2.0's those of the clean
build's ``make shield-power-windows`` (route-31). power-02 gave the same on the
base layout before the wiring, with 145.8 mW at the burst. The area target is
missed because 60% of the cell area is the scan flops, which gating leaves as they
are, and synthesis had already folded most hold multiplexers into complex gates
(runs/route-26-gated.rst).

Discriminator wiring
--------------------

.. figure:: images/discriminator_gap.png
   :width: 50%

   Discriminator wiring of release 2.0 at the corner block (west, green; south,
   red), drawn by ``make readme-pictures``

.. figure:: images/discriminator_walls.png
   :width: 50%

   Close view of the west gap: runs on Metal3 between walls (Metal4 drawn over
   Metal3 and Metal2), a spoke on Metal5 and a guarded comb at the top left

.. figure:: images/discriminator_corner.png
   :width: 50%

   Two guarded combs at the west edge beside the corner block

Closed and open
---------------

The table gives the state of release 2.0 (route-31, signoff-14, release-2.0). The
layout's attempts are route-26 to route-29 and shield-04 to shield-05.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Item
     - State
     - Reason
   * - power measurement of release 1.3 by group and unit, three windows
     - closed
     - power-01 (runs/power-01.rst)
   * - clock-gating plan, review and RTL
     - closed, pass
     - review R5-1 to R5-4, each with its test; locked bench 12 of 12 passes; eight
       extra runs of the gating logic count for coverage and mutants outside a
       release
   * - RTL, testbench on the RTL and both netlists, coverage, equivalence, register
       match
     - closed, pass
     - coverage 99.6% of lines and 99.0% of branches
   * - mutants by the twelve locked runs
     - **open** (release run's ``mutants``)
     - 24 of 30 against 26 over all modules; survivors 4, 7, 8, 29 and 30 are caught
       by extra runs, 23 by none; control 14 of 20 meets its bar (survivors 93, 96,
       103, 106, 108, 110; ``pending_pairs`` catches 103 and 110). No row in
       ``signoff/pending``, since the sign-off command refuses a row that a
       non-release run does not fail (runs/rtl-freeze-2.rst, runs/release-2.0.rst)
   * - power targets
     - closed, met
     - low occupancy -43.9%, clock network -60.9%, burst 146.0 mW
   * - standard-cell area target
     - **open**, missed after three attempts
     - 995,264 µm², 4.4% under release 1.3 against 5% (runs/route-26-gated.rst)
   * - crossings, constraints, clocks, exceptions, port budgets
     - closed, pass
     -
   * - placement, grid, macros, antennas, routing, LVS
     - closed, pass
     -
   * - layout frozen outside the discriminator wiring (``[frozen]``)
     - closed, pass
     - ports, pins, pin order, outline, netlist, clock tree, placement and base
       layers of route-31's base layout unchanged
   * - hold, recovery, removal, pulse width; readout against ``ro_clk``
     - closed, pass
     - hold +0.078 ns
   * - removal in shift from ``rst_n`` to the gated flops
     - closed, pass, with little margin
     - +0.15 ns at the fast corner by placement alone; route-27 missed it and the
       flow does not repair shift-mode reset paths (runs/route-26-gated.rst)
   * - power and IR drop
     - closed, pass
     - estimates: the corner block's power is assumed; IR drop 0.84% on VDD and
       0.80% on VSS at the burst, the heavier load
   * - size, goals (die area)
     - closed, pass
     - die 7,234,270 µm²
   * - discriminator coupling (DR-9)
     - closed, pass (own measurement)
     - 2.07% at most (``disc[16]``) by field solution with the metal fill in place
       (runs/shield-04.rst, runs/release-2.0.rst)
   * - metal fill beside the discriminator runs
     - closed in release 2.0
     - no metal fill on any layer within 25 µm of the runs, combs, walls and
       spokes, the field solver's window; with release 2.0's first fill (46dfc04)
       the fill over and under the runs raised ``disc[35]`` to 108.7 fF and
       0.2064 ns (fill-01); the density rules pass without it (drc-extra-05).
       Releases 1.2 and 1.3 carry that fill and were not measured with it
   * - discriminator slew and delay change (DR-9)
     - closed, pass (own measurement)
     - with the fill in place; on the extraction: slew 0.1897 ns, spread 5.7 and
       5.4 ps, fall less rise 1.2 ps; on the field solution's capacitance: slew
       0.1947 ns, spread 14.4 and 14.5 ps
   * - bounce of the core's VSS on the walls
     - open, not budgeted
     - most of each discriminator net's capacitance is to VSS; the specification
       gives the bounce no share (R4-5); the walls join the ring as in release 1.3
   * - ``tdo`` setup at the slow corner
     - **open** (sign-off slack)
     - -1.330 ns in every mode at the ``tdo`` port (release 1.3: -1.297 ns). The
       port's driver, the ``tck`` pad and the 30 mA pad into 10 pF take 5.58 ns of
       the 4.75 ns that the 45% budget leaves (DR-1, runs/route-19-closure.rst)
   * - ``tdo`` pad load
     - **open** (sign-off electrical)
     - ``u_pad_tdo/pad`` at 10.35 pF against the tri-state pad's 10 pF table: the
       board's 10 pF plus the pad's own 0.345 pF, and no tri-state pad of the kit
       has a larger table (DR-1)
   * - Activ density AFil.g2
     - **open** (sign-off drc)
     - in the window over the corner block, which has no layout yet and must stay
       free of fill; legal fill outside it reaches 15.7% at most against 25%, and
       the block must bring 18.3% Activ of its area (runs/afil-01.rst, Katydid-TDC
       integration notes, Activ inside the corner block)
   * - the kit's extra DRC rules
     - closed, run once
     - drc-extra-05 on the worktree's layout with the fill corridor, whose GDS the
       clean clone's equals object by object: AFil.g2 alone (drc-extra-04 on the
       first fill: the same)
   * - production test patterns
     - open, not in this hand-off
     - the scan vectors test chain integrity only; no stuck-at pattern set is
       generated; with ``test_mode`` as the gates' test enable, capture does not
       observe the gate enables (doc/test_vectors.rst)

The open sign-off items stand with their figures in ``signoff/pending`` as the
``katydid_shield:`` rows. The ``katydid:`` and ``katydid_eco:`` rows are those of
releases 1.0 and 1.1, whose configurations stay in the tree, and the own row
``dr9_coupling_1.1`` records their coupling.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 20 25 40 15

   * - Target
     - Specification
     - Measured
     - Run
   * - testbench on the RTL
     - every run passes
     - 12 of 12 runs pass
     - signoff-14, release-2.0
   * - testbench on both netlists
     - every run passes
     - 24 of 24, the twelve runs on each netlist (gatesim)
     - signoff-14, release-2.0
   * - mutants caught at a release
     - 26 of 30, 14 of 20 in control
     - **24 of 30** (survivors 4, 7, 8, 23, 29, 30), 14 of 20 in control; with the
       extra runs 29 of 30 and 16 of 20
     - release-2.0, signoff-14
   * - RTL coverage
     - 90% of lines and branches
     - 99.6% of lines, 99.0% of branches by the design bench
     - signoff-14, release-2.0
   * - slice throughput
     - 100 edges in 100 cycles
     - 100
     - signoff-14 (workload run)
   * - readout throughput
     - 100 records in 600 cycles
     - 100
     - signoff-14 (workload run)
   * - setup after routing, slow corner, every mode
     - >= 0
     - -1.33 ns on ``tdo`` only, the known conflict DR-1; every other path met
     - signoff-14, release-2.0
   * - margins at the slow corner, func and bist
     - setup on ``clk`` +0.05 ns, slew and load 10% in hand
     - +2.255 ns, which is the worst recovery check and not setup; data setup
       +0.576 ns and clock-gating enables +0.750 ns (margins-01); slew 23.3%, load
       13.0% in hand, on signoff-14's extraction
     - route-31, margins-01
   * - power at the heavier load
     - recorded, heavier named
     - burst 146.0 mW against parallel March C- 65.9 mW (estimates: corner block
       assumed, no glitches)
     - route-31, release-2.0
   * - power at low occupancy and clock network there
     - at least 20% below release 1.3, clock network at least halved
     - 58.1 mW (-43.9%), clock network 7.26 mW (-60.9%)
     - route-31, power-01
   * - standard-cell area
     - at least 5% below release 1.3
     - 995,264 µm², -4.4% (missed)
     - route-29, route-31
   * - hold, recovery, removal, pulse width
     - >= 0
     - met in every mode and corner (hold +0.078 ns)
     - signoff-14, release-2.0
   * - readout data and valid against ``ro_clk``
     - within 1.2 ns at the pads
     - met at every corner
     - signoff-14, release-2.0
   * - skew of the 18 readout registers (DR-8)
     - 0.15 ns
     - 0.035 ns slow, 0.014 ns fast (flow's extraction)
     - route-31
   * - port budgets, constraints, crossings, clocks
     - as specified
     - pass
     - signoff-14, release-2.0
   * - electrical
     - within limits
     - only the ``tdo`` pad at 10.35 pF against its 10 pF table (DR-1)
     - signoff-14, release-2.0
   * - cells
     - 90,000 planned; sign-off holds 135,000 at most
     - 36,597 cells at synthesis, 49,653 after routing
     - signoff-14, route-29
   * - scan chains
     - 8, lengths within 2%
     - 8 of 1,166 to 1,167 flops, 4 lockup latches; scan shift passes through every
       chain
     - route-31
   * - utilization
     - 52% ± 1
     - 52.09%
     - route-31
   * - core and die
     - square core at 52%; die at most 7,440,000 µm²
     - core 1,948.32 x 1,950.48 µm, die 2,688.40 x 2,690.92 µm (7,234,270 µm²)
     - signoff-14, release-2.0
   * - discriminator nets (DR-9)
     - coupling 5%, slew 0.2 ns, delay change slow to fast and fall less rise within
       32.5 ps, on the worse of both capacitances
     - with the metal fill in place: coupling 2.07%; slew 0.1897 ns (0.1947 ns on
       the field solution's capacitance); delay change 5.7 and 5.4 ps (14.4 and
       14.5 ps); fall less rise 1.2 ps
     - route-31
   * - layout frozen outside the wiring stage
     - unchanged from the base layout
     - 0 changes in 8 kept items
     - signoff-14, release-2.0
   * - equivalence and register match, final netlist
     - proved
     - pass
     - signoff-14, release-2.0
   * - March C- on 12 macros through the TAP at 120.24 MHz
     - passes on the final netlist
     - passes, and a fault in one macro is reported with its address
     - route-31
   * - no control output unknown after reset
     - four-state simulation
     - passes on the routed netlist
     - route-31
   * - static IR drop
     - 1.6% at the heavier load
     - 0.84% on VDD, 0.80% on VSS at the burst (estimate: corner block assumed)
     - signoff-14, release-2.0
   * - LVS, antennas, grid, placement, macros
     - clean
     - pass
     - signoff-14, release-2.0
   * - routing
     - clean, signals on Metal1 to Metal5
     - no violation, open or short; nothing above Metal5 but the 66 ports on their
       bond pads
     - signoff-14, route-31
   * - DRC
     - clean
     - AFil.g2 alone (window over the corner block, which has no layout yet); the
       kit's extra rules add no marker
     - signoff-14, release-2.0, drc-extra-05
   * - pad list, hand-off
     - complete
     - 84 pads placed as listed; 28 hand-off files, 66 ports in the LEF and every
       Liberty
     - route-31

Runs
----

route-31 is ``make signoff`` on a clean clone of release 2.0, signoff-14 its whole
sign-off run and release-2.0 the run with the release bars (runs/release-2.0.rst).
route-30, signoff-13 and release-2.0a are the same on 46dfc04, before the fill
corridor, and fill-01 is the field solution with that build's fill. route-26 to
route-29 are the layout attempts on the gated RTL and power-02 the power of
route-29 (runs/route-26-gated.rst, runs/power-02.rst). shield-04 and shield-05
build the discriminator wiring (runs/shield-04.rst). signoff-12 is the whole
sign-off with ``--record`` in the worktree, whose figures ``runs/signoff.csv`` holds
(runs/signoff-12.rst). drc-extra-04 and drc-extra-05 are the kit's extra DRC rules
on the first fill and on the fill corridor. power-01 is release 1.3's power at the
three windows (runs/power-01.rst).

Hand-off
--------

``make handoff`` writes the views that chip integration and the test floor take
into ``build/handoff`` from the routed database of the release that ``make
signoff`` builds (on main release 2.0, at 33c7538 release 1.3). The released views
of release 2.0 are those of route-31, the clean build of 4cf0809, whose
``SOURCE.txt`` names that commit and the database's checksum
(runs/release-2.0.rst). Release 1.3's are route-25's (runs/release-1.3.rst). What
each view holds and what production test still needs are in the Katydid-TDC
integration notes, Hand-off views.

Release 2.1
===========

Release 2.1 (commit 226de41, runs/release-2.1.rst) keeps release 2.0's RTL and
layout. Its clean build (route-32) wrote the DEF, netlist, SPEF and database with
the checksums of ``runs/release-2.0.sha256``, and its GDS equals release 2.0's
object by object. The release changes the testbench, the margin measurement and
the documents.

The twelve runs of the design bench now catch, at the release bars, the mutants
that release 2.0's extra runs caught. ``pairing``, ``backlog`` and ``bist_reload``
end with the steps of ``pending_pairs``, ``drop_counts`` and the March read-back of
``bist_after_traffic``, ``resets`` ends with ``rst_n`` alone and CORE_RESET alone
with edges in each cycle around the release, and every MBIST_STATUS read checks
the first-fail fields of the macros that pass (runs/mutants-04.rst,
runs/mutants-survivors.rst). The twelve runs take 39.5 s, against 36.3 s before.
No new test failed on the frozen RTL. ``make mutant-proofs``, the last step of
``make signoff``, proves mutant 96 invisible at every output of its module with
``test_mode`` low.

The margin script reports the worst data setup, recovery and clock-gating check on
``clk`` separately (runs/margins-01.rst). On release 2.0's layout, and so on 2.1's,
data setup has +0.576 ns, the gate enables +0.750 ns and recovery +2.255 ns, the
figure that earlier records called setup.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at the release bars
     - release 2.0 (release-2.0)
     - release 2.1 (release-2.1)
   * - mutants over all modules, twelve runs alone
     - 24 of 30
     - 29 of 30
   * - mutants in control, twelve runs alone
     - 14 of 20
     - 17 of 20
   * - line and branch coverage, twelve runs alone
     - 99.6%, 99.0%
     - 99.6%, 99.0%
   * - verdict
     - FAIL on mutants, drc, slack, electrical
     - FAIL on drc, slack, electrical, the three pending rows
   * - survivors
     - 4, 7, 8, 23, 29, 30; 93, 96, 103, 106, 108, 110
     - 23; 96, 106, 108

``make signoff`` on a clean clone of 226de41 passed all 25 of its steps in
101 minutes with eight sign-off jobs (route-32), every own figure equal to route-31's.
Its whole sign-off run (signoff-15) ended in SIGNOFF OPEN with 28 checks passing
and only the three rows open. The run with the release
bars, in the clone's root on the clone's own build (release-2.1), ended so::

   SIGNOFF FAIL katydid_shield (not signed off): 28 passed; failed: drc, slack, electrical; not applicable: rebuilt, levels, faults

Every failing check is one of the three rows that every release has carried:
``tdo`` setup and pad load (DR-1) and the Activ density over the empty corner
block. ``lock`` now compares the limits file alone.

Release 2.2
===========

Release 2.2 (commit be9050c, runs/release-2.2.rst) mends four faults of release
2.1's RTL and is a new layout of the mended RTL (commit 9c062b0), built as release
2.0's was, with the discriminator wiring of the change stage rebuilt on it. Its flow
(8761328, e63d403) differs from release 2.1's in four places:

* The floorplan keeps the halo along each SRAM's pin edge and the first four rows
  past it out of the slice's region, and the clock tree's hook puts each SRAM
  output buffer in the first row past the halo below its pin. The buffers that
  join no region then stand beside the pins. A few repair buffers that the
  tree's legalizing moves stay unpinned; the largest SRAM output net is 27.9 fF
  on the flow's extraction (54.0 fF on 84cc0b3's layout).
* Every smallest buffer that drives an SRAM input after the hold repair of global
  routing takes the next size.
* The nets from the TDO flops to the TDO pad are kept from every repair, and the
  flops stand beside the pad's pins.
* One small buffer stands between the TCK pad and the TAP tree's root, so the
  pad drives only that buffer and the TDO inverter.

The RTL mends:

* A calibration access is refused only while its slice is not idle or BIST is
  busy. Release 2.1 also refused it on the RUN bit alone, so a host that loads the
  tables with RUN set and TABLE_LOADED clear had every word refused.
* ORDER_FORCED counts a pop by the head's forced state when its merge round
  sampled it. Release 2.1 counted by the state at the pop, so a forced head that
  turned eligible during its round left uncounted.
* The BIST start request rises on the falling ``tck`` edge in Update-DR, the edge
  at which IEEE 1149.1 updates a data register. Release 2.1 raised it half a
  period later, so ``trst_n`` cancelled requests that ``clk`` had sampled.
* MODULUS, OFFSET, AGE_LIMIT and CB_CFG cross into ``clk`` behind a write strobe
  that the ring side raises a cycle after each static write. Release 2.1 copied
  them in every cycle with every run request low, so a copy could take bits of two
  values. Sign-off now checks this crossing by structure as a qualified one.

``ring_cal``, ``order`` and ``resets`` each gained a test that fails on release
2.1's RTL, and the old cancel step of ``resets``, which timed the wrong edge, now
times the falling one. The mended RTL comes out one site wider at the floorplan,
so the die is 2,688.88 × 2,690.92 µm. On the new base layout the router reached
one block pin from the layer above and left the pad's first segment of two nets
inside the gap, and the change stage's planner follows both shapes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 2.1 (route-32, release-2.1)
     - release 2.2 (route-39, route-40, signoff-17, release-2.2b)
   * - mutants over all modules, twelve runs alone
     - 29 of 30
     - 28 of 30
   * - mutants in control, twelve runs alone
     - 17 of 20
     - 17 of 20
   * - survivors
     - 23; 96, 106, 108
     - 13, 23; 96, 107, 109
   * - line and branch coverage, twelve runs alone
     - 99.6%, 99.0%
     - 99.6%, 99.0%
   * - ``tdo`` setup at the slow corner (DR-1)
     - -1.330 ns
     - -1.290 ns
   * - hold, worst of every mode and corner
     - +0.078 ns
     - +0.070 ns
   * - standard-cell area against release 1.3
     - 995,264 µm², -4.4%
     - 987,384 µm², -5.2%
   * - cells at synthesis, after routing
     - 36,597, 49,653
     - 36,611, 48,532
   * - power at the burst
     - 146.0 mW
     - 145.4 mW
   * - static IR drop at the burst, VDD and VSS
     - 0.84%, 0.80%
     - 0.86%, 0.81%
   * - DR-9 coupling, slew, delay change spreads (rise, fall)
     - 2.07%, 0.1897 ns, 5.7 and 5.4 ps
     - 2.71%, 0.1897 ns, 5.7 and 5.6 ps
   * - DR-8 readout skew, slow and fast
     - 0.035 ns, 0.014 ns
     - 0.032 ns, 0.013 ns
   * - power at low occupancy, its clock network
     - 58.1 mW, 7.26 mW
     - 57.9 mW, 7.09 mW
   * - utilization
     - 52.09%
     - 51.85%
   * - margins on ``clk``: data setup, gate enables, recovery
     - +0.576, +0.750, +2.255 ns
     - +0.939, +1.075, +1.716 ns
   * - slew and load in hand
     - 23.3%, 13.0%
     - 47.6%, 44.8%
   * - the kit's extra DRC rules
     - AFil.g2 alone (drc-extra-05, release 2.0's layout)
     - AFil.g2 alone (drc-extra-06)
   * - verdict of the whole run
     - OPEN (signoff-15)
     - OPEN (signoff-17)

``make signoff`` passed every step as one target on a clean clone of be9050c
(route-40). Its run with the release bars on the clone's build
(release-2.2b) ended as release 2.1's did, on the three rows that every release
carries::

   SIGNOFF FAIL katydid_shield (not signed off): 28 passed; failed: drc, slack, electrical; not applicable: rebuilt, levels, faults


Release 2.3
===========

Release 2.3 (commit e3898d7, runs/release-2.3.rst) is release 2.2's RTL and flow
with the core ring's two TopMetal2 lines 5 µm apart. They are 10 µm wide and stood
3 µm apart on all four sides, under the 5 µm that the kit's recommended rule TM2.bR
asks beside a line wider than 5 µm over a run of more than 50 µm. Sign-off's DRC
runs the kit's main and extra rules but not its recommended ones, so the project's
own check (``make shield-check-topmetal2`` on the release's GDS) now reads the GDS
for this rule. It finds the ring's gap at the middle of each side of release 2.2 and
nothing on release 2.3.

The ring keeps its offset from the core, so the VSS line, where the discriminator
walls land, stays in place and the VDD line moves 2 µm outward. Placement, signal
routing and the netlist are those of release 2.2. The extraction differs in the
fourth digit on a few nets near the pads, and every measured figure of release 2.2
repeats except the DR-9 rise spread (runs/release-2.3.rst).

The release also adds the ``order_depth`` unit run, which plays the chip bench with
the core at ORDER_DEPTH 2 and 8 and catches a mutant of the order buffer's round
sample that every earlier run missed (specification, Verification, Order buffer
depth). The RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 2.2 (route-40, release-2.2b)
     - release 2.3 (route-43, release-2.3)
   * - TM2.bR markers (``make shield-check-topmetal2``)
     - 4 (route-41)
     - none
   * - ``tdo`` setup at the slow corner (DR-1)
     - -1.2895 ns
     - -1.2895 ns
   * - static IR drop at the burst, VDD and VSS
     - 0.86%, 0.81%
     - 0.86%, 0.81%
   * - DR-9 delay change spreads (rise, fall)
     - 5.7 and 5.6 ps
     - 5.8 and 5.6 ps
   * - verdict of the whole run in ``make signoff``
     - OPEN, 28 passed
     - OPEN, 28 passed
   * - verdict with the release bars
     - FAIL on the three pending rows, 28 passed
     - FAIL on the three pending rows, 28 passed

``make signoff`` passed every step as one target on a clean clone of e3898d7
(route-43), with the release's checksums. Its run with the release bars on the
clone's build (release-2.3) ended on the three rows that every release carries::

   SIGNOFF FAIL katydid_shield (not signed off): 28 passed; failed: drc, slack, electrical; not applicable: rebuilt, levels, faults
