Release 1.0 (route-21, signoff-04, release-1.0)
===============================================

Release 1.0 is commit d4c7f8d. ``make signoff`` ran on a clean clone of it, with an
empty home folder and six sign-off jobs, from synthesis to the hand-off views in
72 minutes 51 s. Its layout is route-21 and its whole sign-off run is signoff-04. While
signoff-04 ran, ``signoff run signoff/katydid.toml --release`` ran on the same
layout with its own output folder (release-1.0). Nothing in the clone was run by
hand.

The layout repeats exactly. The synthesized netlist, the routed DEF, the final
netlist, the routed database and the chain table of route-21 have the same
SHA-256 as route-20's (6_final.def f6cb4861a737567a, 6_final.v 4070530a2fccd96c),
and the filled GDS equals route-20's record by record apart from the date stamps
in its 401 library and structure headers. The picture that the run drew is the
same as route-20's to the pixel.

Release bars
------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  bench        17 of 17 items passed, 37 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  placement    3 of 3 items passed, 43 s
   PASS  antenna      1 of 1 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  crossings    15 of 15 items passed, 123 s
   PASS  grid         15 of 15 items passed, 144 s
   PASS  parasitics   3 of 3 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 239 s
   FAIL  electrical   19 of 28 items passed, 240 s
   FAIL  slack        60 of 63 items passed, 243 s
   PASS  corners      15 of 15 items passed, 244 s
   PASS  routing      5 of 5 items passed, 468 s
   PASS  exceptions   3 of 3 items passed, 529 s
   PASS  clocks       30 of 30 items passed, 529 s
   PASS  constrained  26 of 26 items passed, 530 s
   PASS  sdc          31 of 31 items passed, 530 s
   PASS  macros       15 of 15 items passed, 955 s
   PASS  power        5 of 5 items passed, 1109 s
   FAIL  drc          3 of 4 items passed, 1185 s
   PASS  rtl          6 of 6 items passed, 1247 s
   PASS  ir           2 of 2 items passed, 1324 s
   PASS  lvs          27 of 27 items passed, 1379 s
   PASS  gatesim      24 of 24 items passed, 1702 s
   PASS  mutants      2 of 2 items passed, 1833 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL katydid (not signed off): 27 passed; failed: drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults

The release run fails on the three checks that ``signoff/pending`` lists, because a
release allows no open row. They are the ``tdo`` setup and pad load of DR-1 and the
Activ density over the empty corner block. No other check failed.

The whole sign-off run
----------------------

signoff-04, the ``signoff-run`` step of ``make signoff``, took 49 minutes and passed
the same 27 checks. Its three failures are the pending rows, so it ends open, and its
figures lie within the record check's 2% of ``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical   19 of 28 items passed
   OPEN  slack        60 of 63 items passed
   OPEN  drc          3 of 4 items passed
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN katydid (not signed off): 27 passed; open: drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults

The failing items, as the release run prints them (shortened)::

   fail output_setup/func/slow_1p08V_125C: -1.2969 ns (at least 0), u_core.u_tap_ctrl.tdo$_DFF_NN0_/Q to tdo; 1 of 19 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_tdo/pad 1.035e+04 fF (at most 1e+04)
   fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (800.00, 800.00) in katydid_top

Slack and load fail the same way in bist and shift and at every corner for the pad
load. Power is 172.3 mW at the burst and IR drop 1.00%, hold +0.075 ns at the fast
corner, and the mutant survivors are 7, 9, 22 and 25, with control logic at 20 of 20.

``make signoff``
----------------

.. code-block:: text

   place              pass        56s
   place-check        pass         3s
   equiv-place        pass         5s
   floorcheck         pass         3s
   floorcheck-case    pass         2s
   route              pass       484s
   final-checks       pass        92s
   pad-list-check     pass         2s
   pad-list-case      pass         4s
   measure-dr8        pass        78s
   measure-dr9        FAIL        68s
   measure-utilization pass         2s
   check-signal-layers pass        11s
   measure-cases      pass        28s
   power-loads        pass       464s
   signoff-run        pass      2949s
   measure-margins    pass        51s
   handoff            pass        69s
   17 passed, 1 failed

``measure-dr9`` fails, as it does on route-20: the discriminator delays change by
65.7 ps (rise) and 77.7 ps (fall) more on one net than on another from the slow
to the fast corner, against 32.5 ps (``dr9_drift`` in ``signoff/pending``)::

   measure_discriminator_nets: FAIL the rise delays change by 0.0788 (disc[1]) to 0.1445 ns (disc[34]) from the slow to the fast corner, 0.0657 ns apart, more than 0.0325 ns
   measure_discriminator_nets: FAIL the fall delays change by 1.2935 (disc[1]) to 1.3712 ns (disc[34]) from the slow to the fast corner, 0.0777 ns apart, more than 0.0325 ns

Every other step passed, every bad case failed as it should, and the margins on
signoff-04's own extraction are those of route-20::

   measure_margins: max_slew in func at slow: 85.0% of the limit in hand; least slack at u_corner/cb_fine[0], 0.1500 of 1.0000
   measure_margins: max_capacitance in func at slow: -245925.0% of the limit in hand; least slack at disc[0], 0.2460 of 0.0001
   measure_margins: setup on clk in func at slow: worst 0.538 ns at u_core.u_out_fifo.g_entry[3].data[39]$_DFF_PN0_/RESET_B, 0 endpoints under 0.050 ns
   measure_margins: max_slew in func at slow: 47.9% of the limit in hand; least slack at u_core.u_slice_5.u_sram_queue.u_macro/A_BIST_ADDR[1], 0.3101 of 0.5952
   measure_margins: max_capacitance in func at slow: 19.0% of the limit in hand; least slack at u_core.u_slice_2.u_sram_queue.u_macro/A_DOUT[19], 0.0518 of 0.0640

Hand-off
--------

``make handoff`` ran as the last step and wrote 28 files into ``build/handoff``
(``handoff check: PASS (28 files, 66 ports in the LEF and every Liberty)``). The
Liberty sessions report these worst slacks of the chip at its pins, without the
board's driver that the constraints add, so ``tdo`` reads -0.918 ns here against
sign-off's -1.297 ns::

   lib_bist_fast: worst slack max 0.523 worst slack min 0.074
   lib_bist_slow: worst slack max -0.918 worst slack min 0.246
   lib_bist_typ: worst slack max 0.404 worst slack min 0.138
   lib_func_fast: worst slack max 0.523 worst slack min 0.074
   lib_func_slow: worst slack max -0.918 worst slack min 0.246
   lib_func_typ: worst slack max 0.404 worst slack min 0.138
   lib_shift_fast: worst slack max 2.298 worst slack min 0.074
   lib_shift_slow: worst slack max -0.918 worst slack min 0.246
   lib_shift_typ: worst slack max 1.217 worst slack min 0.138

The scan vectors (3,500 rows, 28,000 scan-out bits) and both BIST files (820
``tdo`` bits each) played back clean on the final netlist, and their bad cases
failed as they should.

Earlier run
-----------

A first ``make signoff`` on a clean clone of commit eff1e50 took 71 minutes and
gave the same layout and figures, and its release run ended in the same three
failures. That release run counted only the eleven runs of the design's bench,
where mutants 97 and 102 survive, because a release leaves the extra bench out.
Commit d4c7f8d made ``queue_full`` the design bench's twelfth run, so that the
release run counts it and gatesim runs it on both netlists.

Not run
-------

The ECO flow that a later change would take (``[frozen]`` against this layout) was
not exercised. The kit's extra DRC rules were not run by the release, which leaves
them out above 10,000 cells, and the corner block has no layout, so LVS, DRC and
power treat it as a black box with assumed figures.

Correction (margins-01)
-----------------------

The ``measure_margins`` line above that reads "setup on clk ... worst 0.538 ns"
gives the first path of the timer's first path group, a recovery check at
``u_core.u_out_fifo.g_entry[3].data[39]$_DFF_PN0_/RESET_B``, and not data setup.
The pass stands, because its count of endpoints under 0.05 ns covered every group.
Release 1.0's database was not measured again. On release 1.3's, which shares
its base layout, data setup on ``clk`` has +0.694 ns and the clock-gating
enables +2.725 ns at the slow corner in func and bist (runs/margins-01.rst).
