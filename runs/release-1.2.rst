Release 1.2 (route-24, signoff-10, release-1.2)
===============================================

Release 1.2 is commit 82ecf3b: release 1.0's layout with the discriminator nets
between VSS walls (runs/shield-01.rst), whose layout inputs are those of 8ae08ea.
``make signoff`` ran on a clean clone of 82ecf3b, with an empty home folder and six
sign-off jobs, from synthesis to the hand-off views in 95 minutes 38 s (route-24).
Every one of its 22 steps passed in that one run, and nothing in the clone was run
by hand or again.

The layout repeats exactly. Release 1.0's DEF and netlist have route-21's SHA-256
(``make release-1.0``) and release 1.1's DEF, netlist and SPEF eco-01's (``make
release-1.1``). Release 1.2's DEF (a1985d76f9bd57b1), netlist (4070530a2fccd96c,
release 1.0's), SPEF (437e52257567e220) and database (750cdd2644352c0f) equal those
of the worktree at 8ae08ea on which signoff-09 ran; ``runs/release-1.2.sha256``
holds them, and ``make release-1.2`` builds the layout and checks them. The filled
GDS differs from the worktree's only in its date stamps: KLayout's layout
comparison finds the two identical in content (and, as a check of the comparison,
finds release 1.1's GDS different).

``make signoff``
----------------

.. code-block:: text

   place              pass        47s
   place-check        pass         2s
   equiv-place        pass         4s
   floorcheck         pass         2s
   floorcheck-case    pass         2s
   route              pass       431s
   release-1.0        pass         4s
   release-1.1        pass       633s
   coupling-validate  pass         8s
   shield             pass       701s
   shield-final-checks pass        68s
   shield-pad-list-check pass         1s
   shield-pad-list-case pass         2s
   shield-measure-dr8 pass        43s
   shield-measure-dr9 pass       900s
   shield-measure-utilization pass         1s
   shield-check-signal-layers pass         8s
   shield-measure-cases pass        30s
   shield-power-loads pass       331s
   shield-signoff-run pass      2421s
   shield-measure-margins pass        44s
   handoff            pass        56s
   22 passed, 0 failed

The project's own checks of the layout, as the run printed them::

   SCAN SHIFT PASS: 8 chains, 4632 cycles
   bist-sim PASS: .../shield/6_final.v, every macro passes, 820 tdo bits compared
   bist-sim-fault PASS: .../shield/6_final.v, macro 7 (slice 3 queue) fails first at port A address 0x5a, every other macro passes
   xcheck PASS: .../shield/6_final.v, 123 samples, no output unknown, ro_clk rose 120 times
   pad_list: PASS 84 pads and their bond pads placed as listed in .../shield/6_final.def
   measure_readout_skew: PASS skew at the slow corner 0.0388 ns, limit 0.15 ns
   measure_readout_skew: PASS skew at the fast corner 0.0110 ns, limit 0.15 ns
   largest coupling share: 2.05% (disc[16]), limit 5%
   slew at the slow corner: up to 0.1935 ns (disc[17]), limit 0.2 ns
   slow to fast change of the rise delay: 0.1194 ns (disc[1]) to 0.1430 ns (disc[17]), spread 0.0236 ns, limit 0.0325 ns
   slow to fast change of the fall delay: 1.3451 ns (disc[1]) to 1.3698 ns (disc[17]), spread 0.0247 ns, limit 0.0325 ns
   fall less rise delay at the slow corner: 2.0910 to 2.0945 ns, spread 0.0035 ns, limit 0.0325 ns
   fall less rise delay at the fast corner: 0.8653 to 0.8671 ns, spread 0.0018 ns, limit 0.0325 ns
   measure_discriminator_nets: PASS spacing, coupling and delay of the 36 discriminator nets
   measure_utilization: PASS utilization 51.48% (target 52% +- 1)
   check_signal_layers: PASS no signal wire, via or port above Metal5 outside the pad ring
   bist        110.4 mW over     33.4 us (activity is counted from 28359 to 61790 ns of the run's 116959)
   power_loads: PASS the heavier load is burst at 172.5 mW
   handoff check: PASS (28 files, 66 ports in the LEF and every Liberty)

Every bad case of ``shield-measure-cases`` and of the pad list and hand-off checks
failed as it should. The margins on signoff-10's own extraction::

   measure_margins: setup on clk in func at slow: worst 0.538 ns at u_core.u_out_fifo.g_entry[3].data[39]$_DFF_PN0_/RESET_B, 0 endpoints under 0.050 ns
   measure_margins: max_slew in func at slow: 47.9% of the limit in hand; least slack at u_core.u_slice_5.u_sram_queue.u_macro/A_BIST_ADDR[1], 0.3101 of 0.5952
   measure_margins: max_capacitance in func at slow: 19.0% of the limit in hand; least slack at u_core.u_slice_2.u_sram_queue.u_macro/A_DOUT[19], 0.0518 of 0.0640
   measure_margins: PASS func at slow
   measure_margins: PASS bist at slow

The bist lines are the same figures as func. The discriminator nets themselves are
judged by DR-9 above and not by these margins.

The whole sign-off run
----------------------

signoff-10, the ``shield-signoff-run`` step, took 40 minutes. Its three open checks
are the pending rows, and its figures lie within the record check's bounds of
``runs/signoff.csv`` (written by signoff-09)::

   PASS  frozen       8 of 8 items passed, 183 s
   PASS  routing      5 of 5 items passed, 332 s
   PASS  lvs          27 of 27 items passed, 1327 s
   OPEN  electrical   19 of 28 items passed, 178 s
   OPEN  slack        60 of 63 items passed, 181 s
   OPEN  drc          3 of 4 items passed, 2414 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN katydid_shield (not signed off): 28 passed; open: drc, slack, electrical; not applicable: rebuilt, levels, faults

Check by check against signoff-07 (release 1.1), every check that passed there
passes here, and the open rows have release 1.1's figures: ``tdo`` setup -1.297 ns
at the slow corner in each mode, ``u_pad_tdo/pad`` 10.35 pF, AFil.g2 in one window.
Hold +0.075 ns at the fast corner, power 172.5 mW at the burst, IR drop 1.00%, 0
cells added, removed, resized or moved, 37 nets rerouted (the 36 and VSS).

Release bars
------------

``signoff run signoff/katydid_shield.toml --release -j 4 --out build/signoff/release-1.2``
ran at 82ecf3b in the worktree, beside the clone's build, on the layout of 8ae08ea
whose DEF, netlist, SPEF and database have the checksums above and whose GDS the
comparison above found identical in content (34 minutes)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  placement    3 of 3 items passed, 52 s
   PASS  antenna      1 of 1 items passed, 60 s
   PASS  bench        17 of 17 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  crossings    15 of 15 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  grid         15 of 15 items passed, 242 s
   PASS  frozen       8 of 8 items passed, 249 s
   PASS  parasitics   3 of 3 items passed, 336 s
   FAIL  electrical   19 of 28 items passed, 352 s
   PASS  corners      15 of 15 items passed, 360 s
   FAIL  slack        60 of 63 items passed, 362 s
   PASS  rtl          6 of 6 items passed, 427 s
   PASS  exceptions   3 of 3 items passed, 873 s
   PASS  clocks       30 of 30 items passed, 873 s
   PASS  constrained  26 of 26 items passed, 874 s
   PASS  sdc          31 of 31 items passed, 874 s
   PASS  routing      5 of 5 items passed, 945 s
   PASS  power        5 of 5 items passed, 1069 s
   PASS  macros       15 of 15 items passed, 1080 s
   PASS  ir           2 of 2 items passed, 1179 s
   PASS  lvs          27 of 27 items passed, 1422 s
   FAIL  drc          3 of 4 items passed, 1714 s
   PASS  gatesim      24 of 24 items passed, 1877 s
   PASS  mutants      2 of 2 items passed, 2011 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL katydid_shield (not signed off): 28 passed; failed: drc, slack, electrical; not applicable: rebuilt, levels, faults

The release run fails on the three checks that ``signoff/pending`` lists, since a
release allows no open row, and on nothing else. Its failing items, shortened::

   fail output_setup/func/slow_1p08V_125C: -1.2969 ns (at least 0), u_core.u_tap_ctrl.tdo$_DFF_NN0_/Q to tdo; 1 of 19 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_tdo/pad 1.035e+04 fF (at most 1e+04)
   fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (800.00, 800.00) in katydid_top

``tdo`` setup fails at the slow corner in func, bist and shift, and the pad load in
the nine mode and corner items, as in releases 1.0 and 1.1. Mutants 26 of 30
(survivors 7, 9, 22, 25) and 20 of 20 in control; gatesim 24 of 24.

Hand-off
--------

``make handoff`` ran as the last step of route-24 and wrote 28 files into
``build/handoff``; ``SOURCE.txt`` names 82ecf3b and the database 750cdd2644352c0f.
The Liberty sessions report these worst slacks at the chip's pins, without the
board's driver, so ``tdo`` reads -0.918 ns here against sign-off's -1.297 ns::

   lib_bist_fast: worst slack max 0.523 worst slack min 0.074
   lib_bist_slow: worst slack max -0.918 worst slack min 0.246
   lib_bist_typ: worst slack max 0.404 worst slack min 0.138
   lib_func_fast: worst slack max 0.523 worst slack min 0.074
   lib_func_slow: worst slack max -0.918 worst slack min 0.246
   lib_func_typ: worst slack max 0.404 worst slack min 0.138
   lib_shift_fast: worst slack max 2.298 worst slack min 0.074
   lib_shift_slow: worst slack max -0.918 worst slack min 0.246
   lib_shift_typ: worst slack max 1.217 worst slack min 0.138

The kit's extra DRC rules
-------------------------

``signoff run signoff/katydid_shield_extra.toml --only drc -j 4 --out
build/signoff/extra-1.2-release`` ran once on this layout in the worktree (drc-extra-03,
2726 s): AFil.g2 in the same window, and no marker of the extra rules. The 1014
markers where a bond pad meets its I/O cell lie inside black boxes and are not
counted, as in drc-extra-01 and -02::

   FAIL  drc          3 of 4 items passed, 2726 s
           fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (800.00, 800.00) in katydid_top

Not done
--------

* The release run read the worktree's layout, not the clone's; the two have the
  checksums and the GDS comparison above.
* The open items of runs/shield-01.rst stand: DR-9 margins on the field
  solution's capacitance, VSS bounce through the walls, and the fill's share of
  the coupling.

Correction (margins-01)
-----------------------

The ``measure_margins`` line above that reads "setup on clk ... worst 0.538 ns"
gives the first path of the timer's first path group, a recovery check at
``u_core.u_out_fifo.g_entry[3].data[39]$_DFF_PN0_/RESET_B``, and not data setup.
The pass stands, because its count of endpoints under 0.05 ns covered every group.
Release 1.2's database was not measured again. On release 1.3's, which shares
its base layout, data setup on ``clk`` has +0.694 ns and the clock-gating
enables +2.725 ns at the slow corner in func and bist (runs/margins-01.rst).
