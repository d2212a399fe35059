Release 2.0 (route-30, signoff-13, release-2.0)
================================================

Release 2.0 is commit 46dfc04. It is the first release with clock gating: the RTL
frozen at fd9d2c4 (runs/rtl-freeze-2.rst) clocks 7,886 of its 9,500 flops through
298 clock gates, on an outline re-derived at 52% utilization (die 2,688.40 x
2,690.92 µm), with release 1.3's discriminator wiring rebuilt on the new layout by
the same change stage (``make release-2.0``; runs/route-26-gated.rst,
runs/shield-04.rst). Commit 46dfc04 adds ``runs/release-2.0.sha256``, the
checksums of the DEF, netlist, SPEF and database that the change stage wrote in
the worktree at 4161891 (shield-05, whose figures signoff-12 recorded), and
``make release-2.0`` checks the built files against them.

``make signoff`` on a clean clone (route-30)
--------------------------------------------

``make signoff`` ran on a clean clone of 46dfc04, a sibling folder of a read-only
copy of the locked files, with an empty home folder, only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE``, ``HOME`` and ``TMPDIR`` in its environment, and eight
sign-off jobs, from synthesis to the hand-off views in 90 min 34 s. The release run
(below) ran beside it from the end of the ``release-2.0`` step. Nothing in the
clone was run by hand or again::

   place              pass        62s
   place-check        pass         2s
   equiv-place        pass         3s
   floorcheck         pass         1s
   floorcheck-case    pass         1s
   route              pass       357s
   coupling-validate  pass         7s
   release-2.0        pass       665s
   shield-final-checks pass        49s
   shield-pad-list-check pass         0s
   shield-pad-list-case pass         3s
   shield-measure-dr8 pass        38s
   shield-measure-dr9 pass       955s
   shield-measure-dr9-field pass        42s
   shield-measure-dr9-field-case pass         1s
   shield-measure-utilization pass         1s
   shield-check-signal-layers pass         8s
   shield-measure-cases pass        32s
   shield-power-loads pass       442s
   shield-power-windows pass       749s
   shield-power-split-case pass         4s
   shield-signoff-run pass      1936s
   shield-measure-margins pass        31s
   handoff            pass        44s
   24 passed, 0 failed

Every step passed: 24 of 24 in one run, with no listed miss among the steps
(release 1.3's clean run failed ``shield-measure-dr9-field`` on ``disc[17]``'s
slew, which release 2.0 meets).

``release-2.0`` checked the clone's files against the worktree's::

   6_final.def: OK
   6_final.v: OK
   6_final.spef: OK
   6_final.odb: OK

The synthesized netlist, the base layout's database and the wired layout's
database that sign-off reads have the worktree's checksums too (90ee23870c3698c3,
826a38de4f57fdb1 and 0be021968814bec4, from the release run's list of inputs). The
clone's GDS differs from the worktree's in its bytes (date stamps), and KLayout's
``strmcmp`` finds no difference object by object::

   strmcmp build/shield/gds/katydid.gds (clone) <worktree>/build/shield/gds/katydid.gds
   exit 0, 5.7 s

The same command on release 1.3's GDS against release 2.0's reports the
differences and exits 1, so the comparison is seen to fail on different
layouts. drc-extra-04 (the kit's extra DRC rules, AFil.g2 alone) therefore ran
on the released layout.

The own checks on the clone's routed netlist and layout::

   SCAN SHIFT PASS: 8 chains, 4668 cycles
   bist-sim PASS: .../shield/6_final.v, every macro passes, 820 tdo bits compared
   bist-sim-fault PASS: .../shield/6_final.v, macro 7 (slice 3 queue) fails first at port A address 0x5a, every other macro passes
   xcheck PASS: .../shield/6_final.v, 123 samples, no output unknown, ro_clk rose 120 times
   pad_list: PASS doc/pad_list.rst equals the generated table
   pad_list: PASS 84 pads and their bond pads placed as listed in .../shield/6_final.def
   measure_readout_skew: PASS skew at the slow corner 0.0353 ns, limit 0.15 ns
   measure_readout_skew: PASS skew at the fast corner 0.0138 ns, limit 0.15 ns
   measure_utilization: PASS utilization 52.09% (target 52% +- 1)
   check_signal_layers: PASS no signal wire, via or port above Metal5 outside the pad ring
   power_loads: PASS the heavier load is burst at 146.0 mW   (parallel March C- 65.9 mW)
   burst 146.0 mW, low 58.1 mW, idle 47.0 mW   (make shield-power-windows)
   power_split: PASS groups and units add up to the check's total, in each window
   measure_margins: setup on clk in func at slow: worst 2.255 ns at u_core.u_slice_4.u_hit_capture.g_disc[2].head[10]$_DFF_PN0_/RESET_B, 0 endpoints under 0.050 ns
   measure_margins: max_slew in func at slow: 23.3% of the limit in hand; least slack at u_core.u_slice_2.u_sram_queue.u_macro/A_DIN[26], 0.4566 of 0.5952
   measure_margins: max_capacitance in func at slow: 13.0% of the limit in hand; least slack at u_core.u_slice_2.u_sram_queue.u_macro/A_DOUT[25], 0.0557 of 0.0640
   measure_margins: PASS func at slow
   measure_margins: PASS bist at slow   (the same figures)
   handoff check: PASS (28 files, 66 ports in the LEF and every Liberty)
   SOURCE.txt: commit 46dfc04543cd812f, database 0a79e65880bfd690 (release 2.0's 6_final.odb)

DR-9 on the extraction (``shield-measure-dr9``; coupling by field solution in
915 s at eight processes)::

   largest coupling share: 2.07% (disc[16]), limit 5%
   slew at the slow corner: up to 0.1897 ns (disc[35]), limit 0.2 ns
   slow to fast change of the rise delay: 0.1351 ns (disc[28]) to 0.1408 ns (disc[35]), spread 0.0057 ns, limit 0.0325 ns
   slow to fast change of the fall delay: 1.3624 ns (disc[28]) to 1.3678 ns (disc[0]), spread 0.0054 ns, limit 0.0325 ns
   fall less rise delay at the slow corner: 2.0935 to 2.0947 ns, spread 0.0012 ns, limit 0.0325 ns
   fall less rise delay at the fast corner: 0.8666 to 0.8671 ns, spread 0.0005 ns, limit 0.0325 ns
   measure_discriminator_nets: PASS spacing, coupling and delay of the 36 discriminator nets

and on the field solution's capacitance (``shield-measure-dr9-field``)::

   slew at the slow corner: up to 0.1947 ns (disc[35]), limit 0.2 ns
   slow to fast change of the rise delay: 0.1292 ns (disc[18]) to 0.1436 ns (disc[16]), spread 0.0144 ns, limit 0.0325 ns
   slow to fast change of the fall delay: 1.3562 ns (disc[18]) to 1.3707 ns (disc[16]), spread 0.0145 ns, limit 0.0325 ns
   fall less rise delay at the slow corner: 2.0934 to 2.0943 ns, spread 0.0009 ns, limit 0.0325 ns
   fall less rise delay at the fast corner: 0.8664 to 0.8671 ns, spread 0.0006 ns, limit 0.0325 ns
   measure_discriminator_nets: PASS spacing, coupling and delay of the 36 discriminator nets

These are shield-05's figures. Every bad case of the measurements and checks
failed as it should (the pad list, DR-8, DR-9, coupling, utilization, signal
layers, the field solution's scaling and the power split's unparsed line).

Whole sign-off on the clone (signoff-13)
----------------------------------------

The ``shield-signoff-run`` step, ``signoff run signoff/katydid_shield.toml -j 8``
without ``--record``, took 32 min 16 s::

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  electrical   19 of 28 items passed, 124 s
   OPEN  slack        60 of 63 items passed, 131 s
   PASS  frozen       8 of 8 items passed, 170 s
   PASS  lvs          27 of 27 items passed, 792 s
   PASS  gatesim      24 of 24 items passed, 1737 s
   OPEN  drc          3 of 4 items passed, 1908 s
   PASS  mutants      2 of 2 items passed, 1928 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN katydid_shield (not signed off): 28 passed; open: drc, slack, electrical; not applicable: rebuilt, levels, faults

(the other 21 checks pass; lines cut here). Only release 1.3's three rows stay
open, with signoff-12's figures, and every check that passed in signoff-11 (release
1.3) passes, ``record`` now among them against signoff-12's figures. ``mutants``
passes because a non-release run counts the extra runs (29 of 30, 16 of 20).

Release bars (release-2.0)
--------------------------

``signoff run signoff/katydid_shield.toml --release -j 6 --out
build/signoff/release-2.0`` ran in the clean clone's root, on the clone's own
build, with the same environment, from the end of the ``release-2.0`` step beside
the rest of ``make signoff``, in 34 min 26 s::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  bench        17 of 17 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  placement    3 of 3 items passed, 81 s
   PASS  antenna      1 of 1 items passed, 86 s
   PASS  crossings    15 of 15 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  parasitics   3 of 3 items passed, 131 s
   FAIL  electrical   19 of 28 items passed, 136 s
   PASS  corners      15 of 15 items passed, 144 s
   FAIL  slack        60 of 63 items passed, 146 s
   PASS  frozen       8 of 8 items passed, 197 s
   PASS  exceptions   3 of 3 items passed, 397 s
   PASS  clocks       30 of 30 items passed, 397 s
   PASS  constrained  26 of 26 items passed, 398 s
   PASS  sdc          31 of 31 items passed, 398 s
   PASS  routing      5 of 5 items passed, 474 s
   PASS  grid         15 of 15 items passed, 499 s
   PASS  power        5 of 5 items passed, 617 s
   PASS  ir           2 of 2 items passed, 851 s
   PASS  rtl          6 of 6 items passed, 861 s
   FAIL  drc          3 of 4 items passed, 1206 s
   PASS  macros       15 of 15 items passed, 1206 s
   PASS  lvs          27 of 27 items passed, 1302 s
   PASS  gatesim      24 of 24 items passed, 1770 s
   FAIL  mutants      1 of 2 items passed, 2061 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL katydid_shield (not signed off): 27 passed; failed: mutants, drc, slack, electrical; not applicable: rebuilt, levels, faults

``lock`` compared the locked files: "0 of 17 locked files are missing or changed"
and "0 pending rows are not on the locked list". The run reads the clone's files:
its list of inputs names the clone's synthesized netlist, both databases and the
GDS with the checksums above.

It fails on the three checks that ``signoff/pending`` lists, with signoff-12's
figures (``tdo`` setup -1.330 ns at the slow corner in func, bist and shift;
``u_pad_tdo/pad`` 10.35 pF; AFil.g2 in the window at (800, 800)), and on
``mutants``, which no row lists:

* Over all modules the twelve locked runs catch 24 of 30 mutants (80%, bar 85%,
  that is 26 of 30); release 1.3 caught 26. The survivors are 4, 7, 8, 23, 29 and
  30. The extra runs of ``[[extra_bench]]``, which a release does not count, catch
  4 (``drop_counts``), 7 (``pending_pairs``), 8 (``bist_after_traffic``), 29
  (``pending_pairs``) and 30 (``drop_counts``); 23 (the first stage of slice 3's
  reset synchronizer held high) is caught by no run. Mutant 9 is proved
  equivalent.
* In control the twelve runs catch 14 of 20 (70%, at the bar); survivors 93, 96,
  103, 106, 108 and 110, of which ``pending_pairs`` catches 103 and 110 and no run
  catches 93, 96, 106 or 108; mutant 104 is set aside.

The numbering and the changes are those of runs/rtl-freeze-2.rst, which lists
each survivor with the runs tried on it. No pending row stands for ``mutants``:
a non-release run counts the extra runs and passes, and the sign-off command
refuses a row under which nothing fails. The design and the draw were not
changed for a mutant.

``record`` passes against signoff-12's figures in ``runs/signoff.csv``: power
145.98 mW, setup slack -1.3298 ns (``tdo``), hold +0.0775 ns, wire 4,387,000 µm,
cell area 995,260 µm², die 7,234,300 µm². IR drop 0.84% on VDD and 0.80% on VSS at
the burst (limit 1.6%, estimates: the corner block is assumed at 20 mW). The
``frozen`` check finds 0 changes in ports, netlist, clock tree, placement, base
layers, pins, pin order and outline against the base layout.

Not done
--------

* Mutants by the twelve locked runs: 24 of 30 against the bar of 26 (above).
* The standard-cell area target is missed after three attempts: 995,264 µm², 4.4%
  under release 1.3 against 5% (runs/route-26-gated.rst).
* The metal fill above and below the discriminator runs is left out of the
  coupling and capacitance figures; no fill lies on a run's own layer in its
  channel (runs/shield-04.rst).
* The bounce of the core's VSS on the walls (R4-5) stays unbudgeted; the walls
  join the core ring as in release 1.3.
* Removal in shift from ``rst_n`` to the gated flops is met by +0.15 ns at the fast
  corner by placement alone; the flow does not repair shift-mode reset paths
  (runs/route-26-gated.rst).

Metal fill over and under the runs (fill-01)
--------------------------------------------

The coupling and delay figures above leave the metal fill out. A field solution of
``disc[35]`` with the floating fill of the filled GDS in place (``--gds``, the
worktree's GDS, equal to the clone's; 1418 s at eight processes, 32,120 fill shapes
within the window) gave::

   disc net        routed um covered um sections    C fF coupled fF   share  largest aggressors
     35 _1959_         992.9      992.9    14726  108.72      1.533   1.41%  _1958_ 1.240 fF, _1957_ 0.177 fF, _1956_ 0.070 fF

against 98.94 fF and 0.66% without the fill. DR-9's delays on the field solution's
capacitance with that net's figure in place (the other 35 nets without fill)::

   slew at the slow corner: up to 0.2064 ns (disc[35]), limit 0.2 ns
   slow to fast change of the rise delay: 0.1292 ns (disc[18]) to 0.1501 ns (disc[35]), spread 0.0209 ns, limit 0.0325 ns
   measure_discriminator_nets: FAIL disc[35] reaches the corner block with a slew of 0.2064 ns at the slow corner, more than 0.2 ns

No fill lies in a run's channel on its own layer, but the fill on the layers above
and below the wall layers (Metal4 and Metal5 over the south runs, Metal1 and
Metal5 beside the west runs) sees the run through the gaps between the walls and
adds about 10% to its capacitance. The coupling stays far under 5%, but the slew
misses. A run of ``disc[17]`` with fill was stopped unfinished after 50 minutes.
Release 2.0 as built at 46dfc04 misses DR-9 with its fill in place.

