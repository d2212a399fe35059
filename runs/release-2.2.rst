Release 2.2 (route-33 to route-40, signoff-16, signoff-17, release-2.2a, release-2.2, release-2.2b)
===================================================================================================

Release 2.2 mends four faults of release 2.1's RTL that its own documents or IEEE
1149.1 rule out, and is a new layout of the mended RTL with release 2.0's
discriminator wiring rebuilt on it. Its first candidate (b84bca8) failed its whole
sign-off run on the slew at one SRAM input. Its second candidate (84cc0b3), whose
flow resizes the buffers that drive SRAM inputs after the hold repair, was declared
first but missed the load margin at an SRAM output and gave ``tdo`` setup 18 ps
slower than release 2.1. Release 2.2 is commit be9050c, whose flow (e63d403) mends
both.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Fault
     - Cause in release 2.1
     - Mend (commit 9c062b0)
   * - Calibration access refused with a RUN bit set and TABLE_LOADED clear, when
       no slice runs
     - ``ring_bridge`` refused on the synchronized RUN bit or a slice not idle
     - Refused only while the slice is not idle or BIST is busy. A running slice
       is never idle
   * - A forced head that turns eligible during its merge round leaves uncounted in
       ORDER_FORCED
     - ``order_buffer`` counted a pop by the head's state at the pop, three cycles
       after the round sampled it
     - ``merge_tree`` gives its round start (``head_sample``) to every order
       buffer, which keeps the head's forced state of that cycle and counts the
       pop by it
   * - ``trst_n`` cancels a BIST start that ``clk`` has already sampled
     - ``tap_regs`` raised the request on the rising ``tck`` edge that leaves
       Update-DR, half a period after the Update-DR edge
     - The request flop is clocked on the falling ``tck`` edge in Update-DR
   * - A ``clk`` copy of MODULUS, OFFSET, AGE_LIMIT or CB_CFG can take bits of two
       values
     - ``ring_bridge`` copied in every cycle with every run request low, the
       cycle of a ring write included
     - ``ring_regs`` toggles ``settings_toggle`` a ``ring_clk`` cycle after each
       static write. The copy follows the synchronized toggle, the fall of the
       last run request or the reset release, only with every run request low

Tests
-----

Each of the first three mends has a test in the design bench that failed on
release 2.1's RTL (c8cb2d4) and passes on the mended RTL, run with ``signoff run
signoff/katydid.toml --only bench`` in a worktree of each commit with the new
bench copied in:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Run
     - Steps
     - On release 2.1's RTL
   * - ``ring_cal``
     - RUN = 0x3F with TABLE_LOADED clear, CAL_ADDR 0x0105, CAL_DATA 0x1234,
       read-back of CAL_ADDR (0x0106), STATUS (0x7F) and the word, then the
       record that uses it
     - ``ring frame 80220000 returned c022020b: expected ... data 0106``
   * - ``order``
     - 24 steps that move a full order buffer across the round in which the
       watermark passes its head; per slice, the records that leave ahead of an
       older record are at most the rise of ORDER_FORCED
     - ``slice 0 sent 3 records ahead of an older one, ORDER_FORCED rose by 2``
   * - ``resets``
     - falling ``tck`` edge in Update-DR at least 3 ns ahead of a ``clk`` edge,
       ``trst_n`` 0.2 ns after that ``clk`` edge, then the run to done
     - ``MBIST_STATUS 0001, expected done/refused/busy/fail 0004``

The old cancel step of ``resets`` timed the rising ``tck`` edge that leaves
Update-DR, so it failed on the mended RTL (BIST busy at phase 7). It now times the
falling edge and drops ``trst_n`` 1 ns after it, and it passes on both RTLs. The
fourth mend cannot show in an RTL simulation, where every bit of a bus changes at
once. Sign-off's crossing check now takes the four buses as a qualified crossing
behind the synchronized strobe, which it checks by structure, in place of the
``static`` scheme that it takes on the reason alone::

   PASS  crossings    15 of 15 items passed
           note: listed with a reason, and not verified: other/rst_n, other/trst_n

The first mutant run on the mended RTL (``--only design,bench,coverage,mutants``)
left mutant 101 (``head_pop`` inverted in the forced count) alive, because the
bench bounded ORDER_FORCED only from below. ORDER_FORCED may now rise by no more
than the records the slice sent, and ``backlog`` fails on a copy of the RTL with
that change made by hand (``slice 0 sent 109 records, ORDER_FORCED rose by 2530``).

Layout in the worktree (route-33)
---------------------------------

``make place``, ``make route`` and ``make shield`` ran in the worktree at 9c062b0,
on four threads. Placement took a minute and routing with the GDS 7.5 minutes. The
floorplan script derives a core one site wider than release 2.0's from the
mended netlist (1,948.80 against 1,948.32 µm), so the die is 2,688.88 × 2,690.92 µm
and two north pads move by 1 µm in the pad list. The flow's final report has every
path on ``clk``, ``ring_clk`` and ``tck`` met but ``tdo``.

The change stage of the discriminator wiring took four runs, each with a fix of
the planner (``flow/disc_load.py``) found in the one before:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - What stopped it
     - Cause and fix
   * - 1
     - ``disc_load: FAIL disc[14]: no entry into the block's pin``
     - The router had reached the Metal3 pin on Metal4 and dropped onto it by a
       via. The planner now draws the same tapered entry on Metal3, as the router
       did for the other 35 nets.
   * - 2
     - ``RCX-0577 6 faults of the layout``: ``disc[11]`` and ``disc[14]`` open,
       ``disc[14]`` to ``disc[17]`` touching another net
     - The router had left the first segment of both nets inside the gap,
       climbing to Metal5 before the core edge on the way to the scan gate. The
       planner dropped the climb and drew the first segment back across the
       other runs. It now cuts such a wire back to the bridge's inner riser and
       extends the riser to it.
   * - 3
     - sign-off's ``routing``: ``Min_Area/Metal3`` at (369.760, 1413.720) and
       (369.760, 1656.900) µm, ``Min_Area/Metal4`` at (371.040, 1660.680) µm
     - The riser still dropped a via onto the first segment's layer where no wire
       now continued, and one via of the router's cut climb stayed. Both are left
       out.
   * - 4
     - nothing: ``routing``, ``frozen`` and ``antenna`` pass (``--only``)
     - its DEF, netlist, SPEF and database are ``runs/release-2.2.sha256``

Nets whose router wiring had neither shape are planned as before. The Activ
coverage of the new GDS (``scripts/activ_coverage.py``) leaves the window at
(400, 400) µm at 15.1%, with a ceiling of 15.6% for legal fill, so the corner
block must bring 18.5% Activ of its area there (release 2.0: 15.2%, 15.7%, 18.3%).

First run with the release bars (release-2.2a)
----------------------------------------------

``signoff run signoff/katydid_shield.toml --release -j 4`` ran in the worktree on
route-33's layout at b84bca8 (60 min), beside the clean build below::

   SIGNOFF FAIL katydid_shield (not signed off): 27 passed; failed: drc, slack, electrical, record; not applicable: rebuilt, levels, faults

``drc`` and ``slack`` failed on their pending rows (AFil.g2, ``tdo`` setup
-1.349 ns). ``electrical`` failed on the ``tdo`` pad load (10.35 pF) and on the
slew at one SRAM input (see signoff-16 below). ``record`` failed on one figure,
because ``runs/signoff.csv`` still held release 2.0's::

   fail excepted_endpoints: 2468, recorded as 2464 (within 0.02)

The new synchronizer and its two registers put four more endpoints under the
crossings' maximum-delay exceptions. The whole sign-off run below writes release
2.2's figures with ``--record``. ``mutants`` passed at the release bars with 28 of
30 (survivors 13 and 23) and 17 of 20 in control (survivors 96, 107 and 109), and
coverage was 99.6% of lines and 99.0% of branches. ``gatesim`` passed 24 of 24.

Clean build of b84bca8 (route-34) and its whole sign-off run (signoff-16)
--------------------------------------------------------------------------

``make signoff`` ran on a clean clone of b84bca8, a sibling folder of a read-only
copy of the locked files, with an empty home folder, only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE``, ``HOME`` and ``TMPDIR`` in its environment, and eight
sign-off jobs. Its steps passed from ``place`` to ``shield-power-loads``, and
``release-2.2`` found route-33's checksums::

   6_final.def: OK
   6_final.v: OK
   6_final.spef: OK
   6_final.odb: OK

The first release run's ``record`` failure meant that ``shield-signoff-run``, which
runs without ``--record``, could only fail the same way, so the whole sign-off run
was started by hand in the clone's root with ``--record`` (signoff-16). A watcher
meant to stop ``make signoff`` before its own sign-off step also stopped it inside
``shield-power-windows``, because the log still held the step names of an earlier
attempt in the same folder. The steps from ``shield-power-windows`` on, less
``shield-signoff-run`` and ``shield-measure-margins``, then ran in the clone with
the same environment and passed: power windows (890 s), the power split's bad case,
``handoff`` (28 files, 66 ports in the LEF and every Liberty) and
``mutant-proofs``.

signoff-16 (45 min) ended so::

   SIGNOFF FAIL katydid_shield (not signed off): 27 passed; failed: electrical; open: drc, slack; not applicable: rebuilt, levels, faults, record

``electrical`` failed on more than the ``tdo`` pad load. One SRAM input misses its
slew limit at the slow corner in every mode, by 3.2 ps::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_slice_5.u_sram_cal.u_macro/A_BIST_ADDR[0] 0.5984 ns (at most 0.5952)

The first release run had the same three items among its twelve electrical
failures. The flow
repairs slew with a fifth in hand after the clock tree, but after global routing
with none, and the extracted wire added more than the global route's estimate.
``record`` wrote route-34's figures to ``runs/signoff.csv``.

Margins of route-34
-------------------

``make measure-margins`` on route-34's database with signoff-16's extraction at the
slow corner (the clone's own ``shield-measure-margins`` would have read the
extraction of ``shield-signoff-run``, which did not run)::

   measure_margins: data setup on clk in func at slow: worst 0.549 ns at u_core.u_slice_2.u_edge_arbiter.edge_coarse[14]$_DFF_PN0_/D (setup)
   measure_margins: recovery on clk in func at slow: worst 1.798 ns at u_core.u_slice_4.u_cal_lookup.access_coarse[5]$_DFF_PN0_/RESET_B (recovery)
   measure_margins: clock gating on clk in func at slow: worst 1.346 ns at u_core.u_slice_4.u_hit_capture.g_disc[5].u_gate_head.u_cell/GATE (setup)
   measure_margins: max_slew in func at slow: -0.5% of the limit in hand; least slack at u_core.u_slice_5.u_sram_cal.u_macro/A_BIST_ADDR[0], 0.5984 of 0.5952
   measure_margins: max_capacitance in func at slow: 15.5% of the limit in hand; least slack at u_core.u_slice_2.u_sram_queue.u_macro/A_DOUT[28], 0.0541 of 0.0640
   measure_margins: FAIL max_slew -0.5% in hand, under 10%

bist gives the same lines. Against release 2.0 (margins-01) data setup has 27 ps
less and the gate enables and recovery differ by path, with every check on ``clk``
above 0.05 ns.

A trial repair (route-35)
-------------------------

To meet the slew, ``flow/global_route.tcl`` set ``SLEW_MARGIN`` to 20 for the repair
after global routing, as the repair after the clock tree has. ``make route`` and
``make shield`` in the worktree then built a layout (its change stage ran in one
go) on which sign-off's ``electrical`` (``--only``) found the SRAM input met but
a new miss at an SRAM output::

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pad_tdo/pad 1.035e+04 fF (at most 1e+04), u_core.u_slice_4.u_sram_queue.u_macro/A_DOUT[12] 100.5 fF (at most 64)

The output now drives a repeater (``wire14294``) placed far from the macro in
place of the buffer that the clock-tree stage puts beside each SRAM output. Its
row ``katydid_shield:electrical:capacitance/*`` would have reported the item as
open, although the pin is not the ``tdo`` pad that the row names. The trial was
not kept and is not on main. The cause of the far repeater was not traced.

Release 2.2's layout (route-36)
-------------------------------

The slew miss came from a hold buffer of the smallest size (``hold14976``,
``sg13g2_buf_1``) that the repair after global routing put at the pin, and no later
repair looks at slew. A hook after global routing (``flow/sram_inputs.tcl``) now
gives every such buffer that drives an SRAM input the next size, 137 of them, before
detailed placement and the incremental global route. ``make route`` and ``make
shield`` in the worktree at 8761328 built the layout. The change stage stopped
twice more on the router's new shapes, and the planner was fixed for each:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - What stopped it
     - Cause and fix
   * - 1
     - ``disc_load: FAIL disc[14]: no entry into the block's pin``
     - The router entered the Metal3 pin on Metal5 through two vias, and the
       planner took only the layer just above. It now takes any layer above.
   * - 2
     - sign-off's ``routing``: ``Metal_Spacing/Metal3`` on ``disc[16]`` at
       (370.370, 925.100) µm
     - The router filled the notch of ``disc[16]``'s jog into its pin with a
       patch, which the planner left out. Patches on the kept entry wires are kept.
   * - 3
     - nothing: ``routing``, ``frozen``, ``electrical`` and ``slack`` (``--only``)
       find only the ``tdo`` rows
     - its DEF, netlist, SPEF and database are ``runs/release-2.2.sha256``

Own checks on release 2.2's layout (route-36)
---------------------------------------------

In the worktree at 84cc0b3, beside the release run: scan shift through the eight
chains of 1,168 and 1,169 flops, March C- with and without a faulty macro, the
four-state reset check, the pad list, DR-8 (0.033 ns slow, 0.013 ns fast),
utilization (52.17%), the signal layers, DR-9 on both capacitances and the hand-off
(28 files, 66 ports in the LEF and every Liberty) pass::

   largest coupling share: 2.19% (disc[13]), limit 5%
   slew at the slow corner: up to 0.1897 ns (disc[35]), limit 0.2 ns
   slow to fast change of the rise delay: ... spread 0.0057 ns, limit 0.0325 ns
   slow to fast change of the fall delay: ... spread 0.0054 ns, limit 0.0325 ns

On the field solution's capacitance the slew is 0.1947 ns and both spreads
14.3 ps. The margins, on the release run's extraction, miss the load target::

   measure_margins: data setup on clk in func at slow: worst 0.652 ns at u_core.u_slice_2.u_edge_arbiter.edge_coarse[6]$_DFF_PN0_/D (setup)
   measure_margins: recovery on clk in func at slow: worst 1.871 ns at u_core.u_slice_4.u_cal_lookup.access_coarse[5]$_DFF_PN0_/RESET_B (recovery)
   measure_margins: clock gating on clk in func at slow: worst 1.265 ns at u_core.u_slice_4.u_hit_capture.g_disc[5].u_gate_head.u_cell/GATE (setup)
   measure_margins: max_slew in func at slow: 24.6% of the limit in hand; least slack at u_core.u_slice_2.u_sram_queue.u_macro/A_BIST_REN, 0.4485 of 0.5952
   measure_margins: max_capacitance in func at slow: 3.0% of the limit in hand; least slack at u_core.u_slice_2.u_sram_queue.u_macro/A_DOUT[25], 0.0621 of 0.0640

The SRAM output is within its limit, so sign-off passes it, but the
specification's 10% in hand is missed (route-34 had 15.5%). Power of both heavy
loads and the three windows were stopped before they ran, to leave the cores to
the release run, and were not measured on this layout.

Clean build of 84cc0b3 (route-37)
---------------------------------

``place``, ``route`` and ``release-2.2`` ran on a clean clone of 84cc0b3 with the
same environment as route-34 (26 min). The layout equals the worktree's, but
84cc0b3's ``runs/release-2.2.sha256`` held the checksums of the layout before the
planner kept the router's patches, so ``release-2.2`` failed on the DEF, SPEF and
database. The checksums of the worktree's layout, committed at 243292e, match the
clone's build::

   6_final.def: OK
   6_final.v: OK
   6_final.spef: OK
   6_final.odb: OK

The GDS files differ in their header's date stamp and were not compared object by
object.

Run with the release bars (release-2.2)
---------------------------------------

``signoff run signoff/katydid_shield.toml --release -j 8`` in the worktree on
route-36's layout at 84cc0b3, beside route-36's own checks and route-37. ``record``
compares with signoff-16's figures of the first candidate, since a run with the
release bars can't record::

   SIGNOFF FAIL katydid_shield (not signed off): 28 passed; failed: drc, slack, electrical; not applicable: rebuilt, levels, faults

Every failing check is one of the three rows that every release has carried:
``tdo`` setup (-1.348 ns) and pad load (10.35 pF) of DR-1, and AFil.g2 over the
empty corner block. ``electrical`` now fails on the nine ``tdo`` pad items alone.
``record`` passes all 22 items against signoff-16's figures. ``mutants`` passes at
the release bars with 28 of 30 (survivors 13 and 23) and 17 of 20 in control
(survivors 96, 107 and 109), coverage is 99.6% of lines and 99.0% of branches, and
``gatesim`` passes 24 of 24. Hold has +0.062 ns, the standard-cell area is
998,038 µm² (-4.2% against release 1.3), and the burst power 146.2 mW. Run time
about 37 minutes.

Release 2.2's layout on the mended flow (route-38, route-39)
------------------------------------------------------------

The layout of 84cc0b3 (route-36) missed the load target at an SRAM output and gave
``tdo`` setup 18 ps slower than release 2.1. Both causes lay in the flow.

*Load.* ``u_core.u_slice_2.u_sram_queue.u_macro/A_DOUT[25]`` drove a repair buffer
(``max_cap14892``) 180 µm along the macro from its pin, which drove the output
buffer that the clock tree's hook had put there (``sram_out_buf10898``), 196 µm from
the pin: 54.0 fF on the flow's extraction, 62.1 of 64 fF in sign-off's. Of the 374
SRAM output buffers, 204 stood more than 30 µm along the macro from their pins. The
floorplan's pin strips, which keep rows along each macro's pin edge out of the
slice's region, lay inside the 40 µm halo, where no row stands. The rows past the
halo were the region's, so every buffer that joins no region went to the region's
18 µm slots or beside the macro. Now each strip takes the halo and the first four
rows past it (``flow/floorplan.py``), and the clock tree's hook puts each SRAM output
buffer in the first row past the halo below its pin (``flow/cts_repair.tcl``).

*tdo.* A clean build of release 2.1's base layout (226de41, route-38) and release
2.2's layout, both read with the flow's extraction at the slow corner, give the
``tck``-to-``tdo`` path -4.5766 and -4.5955 ns with the pad's board load as the
measuring script reads it, 18.9 ps apart, as sign-off's -1.330 and -1.348 ns are::

   release 2.1: tdo$_DFF_NN0_/Q 0.3875 ns (37.3 fF) -> u_pad_tdo/c2p, pad 4.6932 ns
   release 2.2: tdo$_DFF_NN0_/Q 0.3229 ns -> rebuffer1879 (inv_4) 0.0593 -> rebuffer1877 (inv_8) 0.0512 -> u_pad_tdo/c2p, pad 4.6618 ns

The timing-driven global placement had put two inverters between the TDO data
flop and the pad (``3_3_place_gp``): 45.8 ps more to the pad pin, 31.4 ps less in the
pad from the sharper edge. On the placement estimate the pair gains about 8 ps, on
the extracted wires it loses 19. A hook before the floorplan (``flow/tdo_nets.tcl``)
keeps both nets from the TDO flops to the pad from every repair, after checking
that each is driven by its TDO flop alone; sourced on 84cc0b3's placed database
(route-37's), where the inverters stand, it stops with
``[ERROR FLW-0742] tdo_nets: u_pad_tdo/c2p is driven by {rebuffer1877}, not by a TDO
flop``. Trying cell sizes
on the routed layout with its SPEF showed a larger lever: the TCK pad drove the TAP
tree's root (an ``sg13g2_inv_8``, 21 fF) beside the TDO inverter, and with an
``sg13g2_inv_2`` there the output came 35 ps sooner. The clock tree's hook now
puts one ``sg13g2_buf_2`` between the pad and the tree's root, so the pad drives
19.3 fF in place of 37.5 fF, and puts the TDO flops beside the pad's pins, which
legalizing moves into the slot beside slice 5's region.

The rebuilt layout of 84cc0b3 and each new one in the worktree (route-39) were
judged on the flow's own extraction before any sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Layout
     - largest SRAM output net
     - ``tdo`` path (measuring script)
     - TCK pad's load
   * - release 2.1 (route-38)
     - not read
     - -4.5766 ns
     - 38.1 fF
   * - 84cc0b3
     - 54.0 fF
     - -4.5955 ns
     - 38.2 fF
   * - strips, SRAM output buffers, TDO nets kept
     - 27.9 fF
     - -4.5790 ns
     - 37.5 fF
   * - and the TDO flops placed beside the pad pins
     - 29.0 fF
     - -4.5790 ns (legalizing put them where the placer had)
     - 37.5 fF
   * - and the buffer ahead of the TAP tree (route-39)
     - 27.9 fF
     - -4.5379 ns
     - 19.3 fF

The first build of route-39 passed ``routing``, ``frozen`` (8 of 8) and ``antenna``
(``--only``) after its change stage ran once, and its checksums were committed at
b8d66c0. A floorplan check that was started in the worktree during the runs on
that build found a comment changed in ``flow/floorplan.py``, placed the chip again
and emptied the layout's folder, so those runs were stopped. The rebuild from the
committed files repeated the four checksums, and every figure below is of it.
``slack`` and ``electrical`` on the base layout (``--only``) gave ``tdo`` -1.2895 ns
and only the ``tdo`` pad over, and the margins on that extraction::

   measure_margins: data setup on clk in func at slow: worst 0.939 ns at u_core.u_merge_tree.watermark[14]$_DFF_PN0_/D (setup)
   measure_margins: max_slew in func at slow: 47.6% of the limit in hand; least slack at u_core.u_slice_1.u_sram_queue.u_macro/A_BIST_ADDR[2], 0.3121 of 0.5952
   measure_margins: max_capacitance in func at slow: 44.8% of the limit in hand; least slack at u_core.u_slice_3.u_sram_cal.u_macro/A_DOUT[5], 0.0353 of 0.0640

The Activ coverage of the GDS leaves the window at (400, 400) µm at 15.0% with a
ceiling of 15.6%, so the corner block must still bring 18.5% Activ of its area.

Whole sign-off run of route-39 (signoff-17)
-------------------------------------------

``signoff run signoff/katydid_shield.toml --record -j 8`` in the worktree (46 min,
beside drc-extra-06 and the DR-9 measurement)::

   SIGNOFF OPEN katydid_shield (not signed off): 27 passed; open: drc, slack, electrical; not applicable: rebuilt, levels, faults, record

The three open checks fail only on their pending rows: ``tdo`` setup -1.2895 ns in
every mode at the slow corner, the ``tdo`` pad at 10.35 pF in the nine electrical
items, and AFil.g2. ``record`` wrote ``runs/signoff.csv``. Mutants 28 of 30
(survivors 13 and 23) and 17 of 20 in control (96, 107 and 109), coverage 99.6% of
lines and 99.0% of branches, ``gatesim`` 24 of 24, hold +0.070 ns, standard-cell
area 987,384 µm² (5.2% under release 1.3's 1,041,322 µm²), 48,532 cells placed,
burst 145.4 mW, static IR drop 0.86% on VDD and 0.81% on VSS. The ``tdo`` path::

   tck (in)                 0.2463
   u_pad_tck/p2c            0.8095   19.8 fF
   u_tdo_clock_inv/Y        0.0865
   tdo$_DFF_NN0_/Q          0.3837   36.2 fF
   u_pad_tdo/pad            4.5110   10.34 pF
   slack                   -1.2895

The kit's extra DRC rules (drc-extra-06)
----------------------------------------

``signoff run signoff/katydid_shield_extra.toml --only drc -j 4`` on route-39's
layout (46 min): AFil.g2 alone, as without the extra rules; they add no marker.

DR-9 in the worktree
--------------------

``make shield-measure-dr9`` on route-39's layout (field solution of the coupling in
48 min at three jobs) passes::

   largest coupling share: 2.71% (disc[15]), limit 5%
   slew at the slow corner: up to 0.1897 ns (disc[35]), limit 0.2 ns
   slow to fast change of the rise delay: ... spread 0.0057 ns, limit 0.0325 ns
   slow to fast change of the fall delay: ... spread 0.0056 ns, limit 0.0325 ns

Clean build and every step of make signoff (route-40)
-----------------------------------------------------

``make signoff`` on a clean clone of be9050c, a sibling folder of a read-only copy of
the locked files, with an empty home folder, only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE``, ``HOME`` and ``TMPDIR`` in its environment and eight
sign-off jobs, beside release-2.2b and ci-24. All 25 steps passed in one run of 6,948 s (116 min). ``release-2.2`` found
route-39's checksums::

   6_final.def: OK
   6_final.v: OK
   6_final.spef: OK
   6_final.odb: OK

Its own checks on the routed netlist and the layout: scan shift through the eight
chains of 1,168 and 1,169 flops (4 lockup latches), March C- with and without a
faulty macro, the four-state reset check, the pad list against the routed DEF and
the committed table, DR-8 (0.032 ns slow, 0.013 ns fast), utilization (51.85%), the
signal layers, and every bad case. DR-9 on the extraction repeats the worktree's
figures; on the field solution's capacitance the slew is 0.1947 ns and the delay
change spreads 14.5 and 14.7 ps. Power::

   burst       145.4 mW over     12.5 us
   bist         65.4 mW over     33.4 us
   low          57.9 mW over     49.8 us
   idle         46.9 mW over     20.0 us

At low occupancy the clock network takes 7.09 mW, 61.7% under release 1.3's
18.52 mW, and the total is 44.1% under its 103.6 mW (power-01). The whole sign-off
run of ``make signoff`` (``shield-signoff-run``, without ``--record``) ended as release 2.1's
did, held open by the three pending rows alone, with ``record`` passing 22 of 22
against signoff-17::

   SIGNOFF OPEN katydid_shield (not signed off): 28 passed; open: drc, slack, electrical; not applicable: rebuilt, levels, faults

The margins on its extraction::

   measure_margins: data setup on clk in func at slow: worst 0.939 ns at u_core.u_merge_tree.watermark[14]$_DFF_PN0_/D (setup)
   measure_margins: recovery on clk in func at slow: worst 1.716 ns at u_core.u_slice_5.u_cal_lookup.word_coarse[10]$_DFF_PN0_/RESET_B (recovery)
   measure_margins: clock gating on clk in func at slow: worst 1.075 ns at u_core.u_slice_2.u_hit_capture.g_disc[5].u_gate_second.u_cell/GATE (setup)
   measure_margins: max_slew in func at slow: 47.6% of the limit in hand; least slack at u_core.u_slice_1.u_sram_queue.u_macro/A_BIST_ADDR[2], 0.3121 of 0.5952
   measure_margins: max_capacitance in func at slow: 44.8% of the limit in hand; least slack at u_core.u_slice_3.u_sram_cal.u_macro/A_DOUT[5], 0.0353 of 0.0640
   measure_margins: PASS func at slow
   measure_margins: PASS bist at slow

The bist mode gives the same figures. Every SRAM output has at least 44.8% of its
64 fF in hand (3.0% on 84cc0b3's layout), and the margin step passes.

The hand-off step wrote and checked the views (``handoff check: PASS (28 files, 66
ports in the LEF and every Liberty)``); its ``SOURCE.txt`` names be9050c and the
database checksum ee67501c654a560e. ``mutant-proofs`` passed.

Run with the release bars (release-2.2b)
----------------------------------------

``signoff run signoff/katydid_shield.toml --release -j 6`` in the clean clone's root
on its own build (route-40), beside the rest of ``make signoff`` (42 min)::

   SIGNOFF FAIL katydid_shield (not signed off): 28 passed; failed: drc, slack, electrical; not applicable: rebuilt, levels, faults

It fails on the three pending rows alone, as release 2.1's release run did:
``tdo`` setup (-1.2895 ns), the ``tdo`` pad's 10.35 pF in the nine electrical items,
and AFil.g2. ``record`` passes 22 of 22 against signoff-17's figures, ``lock``
compares the limits file, ``mutants`` passes at the release bars with 28 of 30
(survivors 13 and 23) and 17 of 20 in control (96, 107 and 109), coverage is 99.6%
of lines and 99.0% of branches, and ``gatesim`` passes 24 of 24.

Not done
--------

* Mutant 13 has no test (Verification in the specification).
* The GDS of the clean clone differs from the worktree's in its date stamp and was
  not compared object by object.
* The pending rows match their items by name, not by pin, so a new miss on a pin of
  the same item would show as open under the row.
