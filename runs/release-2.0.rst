Release 2.0 (route-31, signoff-14, release-2.0)
================================================

Release 2.0 is commit 4cf0809. It is the first release with clock gating: the RTL
frozen at fd9d2c4 (runs/rtl-freeze-2.rst) clocks 7,886 of its 9,500 flops through
298 clock gates, on an outline re-derived at 52% utilization (die 2,688.40 x
2,690.92 µm), with release 1.3's discriminator wiring rebuilt on the new layout by
the same change stage (``make release-2.0``; runs/route-26-gated.rst,
runs/shield-04.rst). 46dfc04 added ``runs/release-2.0.sha256``, the checksums of
the DEF, netlist, SPEF and database that the change stage wrote in the worktree at
4161891 (shield-05, whose figures signoff-12 recorded), and ``make release-2.0``
checks the built files against them.

A first clean build at 46dfc04 (route-30, below) passed every step. A field
solution with the metal fill in place then showed that the fill over and under the
walled runs makes ``disc[35]`` miss DR-9's slew (fill-01). dd063c1 and 4cf0809 keep
metal fill out of the wiring's corridor and measure DR-9 on the filled GDS; they
change the GDS alone, and 4cf0809 was built clean again (route-31).

Metal fill over and under the runs (fill-01)
--------------------------------------------

The DR-9 figures of shield-05 and of route-30 (below) leave the metal fill out. A field solution of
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

No fill lies in a run's channel on its own layer (runs/shield-04.rst). The walls
stand on the run's layer and the layers above and below it (Metal1 to Metal3 at the
south runs such as ``disc[35]``), so the added 10% comes from fill on the layers
beyond them, which the run sees through the gaps between the walls; the sections
differ from those without fill in the fill alone. The coupling stays far under 5%, but the slew
misses. A run of ``disc[17]`` with fill was stopped unfinished after 50 minutes.
Release 2.0 as built at 46dfc04 misses DR-9 with its fill in place.

The fix
-------

``flow/fill.py --no-fill-routing`` reads the routing that the change stage writes
(nets, combs, walls, vias and spokes, ``build/shield/pass2/routing.txt``) and keeps
metal fill on every metal layer, Metal1 to TopMetal2, out of its footprint widened
by a margin; the change stage passes a margin of 25 µm, the field solver's window,
so that the fill the solver reads near the runs is none. The script stops on a line
it cannot read (seen on a file with a short ``SWIRE`` statement: exit 1, "cannot
read 'SWIRE Metal2 1 2'"). The corridor takes 0.30 mm² of each layer. DR-9's
coupling run now reads the layout's GDS (``COUPLING_GDS`` defaults to the filled
GDS), so the figures of ``make shield-measure-dr9`` and ``shield-measure-dr9-field``
count the floating fill.

A trial fill of the worktree's sealed GDS with the margin (3 min 58 s) left the
global densities at 51.5% (Metal1), 51.2%, 57.4%, 51.9%, 53.4% (Metal5), 43.3% and
47.3% (TopMetal1 and 2), against 52.2% to 58.8% before, and Metal1 took the dense
fill in 7 of the 36 windows against 5. A field solution of ``disc[35]`` and
``disc[17]`` with that fill in place (269 s at four processes) gave 98.94 and
96.52 fF and 0.66% and 1.52%, each net's figures without fill. With a margin of
5 µm the fill within the window would still have been read; it was not measured.

The worktree's change stage with the fix (``make release-2.0``, 11 min 6 s) wrote
the DEF, netlist, SPEF and database of ``runs/release-2.0.sha256`` again, and the
kit's extra DRC rules on its filled GDS (drc-extra-05, ``signoff run
signoff/katydid_shield_extra.toml --only drc -j 4``, 29 min 20 s) found AFil.g2
alone, in the window over the corner block, as drc-extra-04 had on the fill of
46dfc04: no density rule of the metals fails with the corridor.

``make signoff`` on a clean clone of 4cf0809 (route-31)
-------------------------------------------------------

``make signoff`` ran on a clean clone of 4cf0809, a sibling folder of a read-only
copy of the locked files, with an empty home folder, only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE``, ``HOME`` and ``TMPDIR`` in its environment, and eight
sign-off jobs, from synthesis to the hand-off views in 87 min 58 s. The release run
(below) ran beside it from the end of the ``release-2.0`` step. Nothing in the
clone was run by hand or again::

   place              pass        53s
   place-check        pass         1s
   equiv-place        pass         3s
   floorcheck         pass         1s
   floorcheck-case    pass         2s
   route              pass       338s
   coupling-validate  pass         7s
   release-2.0        pass       642s
   shield-final-checks pass        50s
   shield-pad-list-check pass         1s
   shield-pad-list-case pass         2s
   shield-measure-dr8 pass        36s
   shield-measure-dr9 pass       919s
   shield-measure-dr9-field pass        39s
   shield-measure-dr9-field-case pass         0s
   shield-measure-utilization pass         1s
   shield-check-signal-layers pass         8s
   shield-measure-cases pass        29s
   shield-power-loads pass       432s
   shield-power-windows pass       736s
   shield-power-split-case pass         4s
   shield-signoff-run pass      1904s
   shield-measure-margins pass        27s
   handoff            pass        43s
   24 passed, 0 failed

``release-2.0`` checked the clone's DEF, netlist, SPEF and database against
``runs/release-2.0.sha256`` (four times OK). The synthesized netlist and both
databases that sign-off reads have the worktree's checksums (90ee23870c3698c3,
826a38de4f57fdb1 and 0be021968814bec4, from the release run's list of inputs). The
clone's filled GDS (19fda27db43b7f11) differs from the worktree's in its bytes (date
stamps); KLayout's ``strmcmp`` finds them equal object by object (exit 0, 5.5 s),
and finds the GDS of 46dfc04's clean build different (exit 1, the fill).

The fill log::

   no metal fill in 298521 um2 around the routing of .../build/shield/pass2/routing.txt (margin 25 um)

DR-9 with the fill in place (``shield-measure-dr9``)::

   layout read in 12 s: 215406 shapes near the discriminator wiring, 57736 floating fill shapes, window 25 um each side of a wire
   49200 sections solved in 861 s on 8 processes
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

Each of the 36 nets has the capacitance, coupled capacitance and share of route-30's
run without fill, to the last printed digit: the 57,736 fill shapes that the reader
finds near the wiring change no solved section's result.

The other own checks on the clone's routed netlist and layout::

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
   burst       146.0 mW over     12.5 us (activity is counted from 900402 to 912877 ns of the run's 1.07456e+06)
   bist         65.9 mW over     33.4 us (activity is counted from 28359 to 61790 ns of the run's 116959)
   power_loads: PASS the heavier load is burst at 146.0 mW
   low          58.1 mW over     49.8 us (activity is counted from 626302 to 676099 ns of the run's 824959)
   idle         47.0 mW over     20.0 us (activity is counted from 627122 to 647122 ns of the run's 794959)
   power_split: PASS groups and units add up to the check's 145.978 mW   (and 58.059 and 47.033 mW)
   measure_margins: setup on clk in func at slow: worst 2.255 ns at u_core.u_slice_4.u_hit_capture.g_disc[2].head[10]$_DFF_PN0_/RESET_B, 0 endpoints under 0.050 ns
   measure_margins: max_slew in func at slow: 23.3% of the limit in hand; least slack at u_core.u_slice_2.u_sram_queue.u_macro/A_DIN[26], 0.4566 of 0.5952
   measure_margins: max_capacitance in func at slow: 13.0% of the limit in hand; least slack at u_core.u_slice_2.u_sram_queue.u_macro/A_DOUT[25], 0.0557 of 0.0640
   measure_margins: PASS func at slow
   measure_margins: PASS bist at slow   (the same figures)
   handoff check: PASS (28 files, 66 ports in the LEF and every Liberty)
   SOURCE.txt: commit 4cf080919294c326, database 0a79e65880bfd690 (release 2.0's 6_final.odb)

Every bad case of the measurements and checks failed as it should (the pad list,
DR-8, DR-9, coupling, utilization, signal layers, the field solution's scaling and
the power split's unparsed line).

Whole sign-off on the clone (signoff-14)
----------------------------------------

The ``shield-signoff-run`` step, ``signoff run signoff/katydid_shield.toml -j 8``
without ``--record``, took 31 min 44 s::

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  electrical   19 of 28 items passed, 124 s
   OPEN  slack        60 of 63 items passed, 127 s
   PASS  frozen       8 of 8 items passed, 172 s
   PASS  lvs          27 of 27 items passed, 704 s
   PASS  routing      5 of 5 items passed, 1300 s
   PASS  gatesim      24 of 24 items passed, 1602 s
   PASS  mutants      2 of 2 items passed, 1874 s
   OPEN  drc          3 of 4 items passed, 1898 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN katydid_shield (not signed off): 28 passed; open: drc, slack, electrical; not applicable: rebuilt, levels, faults

(the other 21 checks pass; lines cut here). Only release 1.3's three rows stay
open, with signoff-12's figures, and every check that passed in signoff-11 (release
1.3) passes, ``record`` now among them against signoff-12's figures. ``mutants``
passes because a non-release run counts the extra runs (29 of 30, 16 of 20). It
matches signoff-13, the same run on 46dfc04's build, check by check.

Release bars (release-2.0)
--------------------------

``signoff run signoff/katydid_shield.toml --release -j 6 --out
build/signoff/release-2.0`` ran in the clean clone's root, on the clone's own
build, with the same environment, from the end of the ``release-2.0`` step beside
the rest of ``make signoff``, in 33 min 50 s::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  bench        17 of 17 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  crossings    15 of 15 items passed, 76 s
   PASS  grid         15 of 15 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  frozen       8 of 8 items passed, 198 s
   PASS  parasitics   3 of 3 items passed, 204 s
   FAIL  electrical   19 of 28 items passed, 204 s
   PASS  corners      15 of 15 items passed, 207 s
   FAIL  slack        60 of 63 items passed, 209 s
   PASS  macros       15 of 15 items passed, 323 s
   PASS  routing      5 of 5 items passed, 362 s
   PASS  exceptions   3 of 3 items passed, 407 s
   PASS  clocks       30 of 30 items passed, 408 s
   PASS  constrained  26 of 26 items passed, 408 s
   PASS  sdc          31 of 31 items passed, 408 s
   PASS  rtl          6 of 6 items passed, 543 s
   FAIL  drc          3 of 4 items passed, 1041 s
           fail rule/AFil.g2: 1 of '5.6. AFil.g2: ...' at (800.00, 800.00) in katydid_top [open: ...]
   PASS  power        5 of 5 items passed, 1044 s
   PASS  ir           2 of 2 items passed, 1233 s
   PASS  lvs          27 of 27 items passed, 1325 s
   PASS  gatesim      24 of 24 items passed, 1749 s
   FAIL  mutants      1 of 2 items passed, 2024 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL katydid_shield (not signed off): 27 passed; failed: mutants, drc, slack, electrical; not applicable: rebuilt, levels, faults
   
   real	33m49.820s
   SIGNOFF FAIL katydid_shield (not signed off): 27 passed; failed: mutants, drc, slack, electrical; not applicable: rebuilt, levels, faults

``lock`` compared the locked files: "0 of 17 locked files are missing or changed"
and "0 pending rows are not on the locked list". The run read the clone's files:
its list of inputs names the clone's synthesized netlist, both databases and the
filled GDS with the checksums above.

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
each survivor with the runs tried on it. No pending row stands for ``mutants``: a
non-release run counts the extra runs and passes, and the sign-off command refuses
a row under which nothing fails (a row on a passing check, tried on a scratch
clone, was refused with "nothing fails under the pending row ...: remove the
row"). The design and the draw were not changed for a mutant.

``record`` passes against signoff-12's figures in ``runs/signoff.csv``: power
145.98 mW, setup slack -1.3298 ns (``tdo``), hold +0.0775 ns, wire 4,387,000 µm,
cell area 995,260 µm², die 7,234,300 µm². IR drop 0.84% on VDD and 0.80% on VSS at
the burst (limit 1.6%, estimates: the corner block is assumed at 20 mW). The
``frozen`` check finds 0 changes in ports, netlist, clock tree, placement, base
layers, pins, pin order and outline against the base layout.

The first clean build at 46dfc04 (route-30, signoff-13, release-2.0a)
---------------------------------------------------------------------

``make signoff`` ran on a clean clone of 46dfc04, a sibling folder of a read-only
copy of the locked files, with an empty home folder, only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE``, ``HOME`` and ``TMPDIR`` in its environment, and eight
sign-off jobs, from synthesis to the hand-off views in 90 min 34 s. The release run
(release-2.0a) ran beside it from the end of the ``release-2.0`` step. Nothing in the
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
on this build's layout, with the fill of fill-01.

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

These are shield-05's figures, without the fill. Every bad case of the measurements and checks
failed as it should (the pad list, DR-8, DR-9, coupling, utilization, signal
layers, the field solution's scaling and the power split's unparsed line).

Its ``shield-signoff-run`` step (signoff-13), ``signoff run signoff/katydid_shield.toml -j 8``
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

The release run at 46dfc04 (release-2.0a, ``--out build/signoff/release-2.0`` in
that clone, 34 min 26 s) ended as the one above, with the same four failing checks
and figures: SIGNOFF FAIL, 27 passed; failed: mutants, drc, slack, electrical. Its
GDS carries the fill of fill-01.

Not done
--------

* Mutants by the twelve locked runs: 24 of 30 against the bar of 26 (above).
* The standard-cell area target is missed after three attempts: 995,264 µm², 4.4%
  under release 1.3 against 5% (runs/route-26-gated.rst).
* The corridor without fill is not drawn in the GDS as a no-fill layer; chip
  integration must keep its own fill out of it (doc/integration.rst).
* The bounce of the core's VSS on the walls (R4-5) stays unbudgeted; the walls
  join the core ring as in release 1.3.
* Removal in shift from ``rst_n`` to the gated flops is met by +0.15 ns at the fast
  corner by placement alone; the flow does not repair shift-mode reset paths
  (runs/route-26-gated.rst).
* Releases 1.2 and 1.3 carry the same kind of fill over and under their walled
  runs; their DR-9 figures leave it out and were not measured again.

Correction (margins-01)
-----------------------

Both ``measure_margins`` lines above that read "setup on clk ... worst 2.255 ns"
give the first path of the timer's first path group, a recovery check at
``u_core.u_slice_4.u_hit_capture.g_disc[2].head[10]$_DFF_PN0_/RESET_B``, and not
data setup. The passes stand, because the count of endpoints under 0.05 ns
covered every group. Measured by check type on the same database (0be021968814bec4)
and signoff-12's extraction of it, release 2.0 has at the slow corner in func and
bist:

* data setup on ``clk`` +0.576 ns at ``u_core.u_slice_4.u_hit_capture.g_disc[5].head[3]$_DFF_PN0_/D``;
* recovery +2.255 ns at the register above;
* clock-gating enables +0.750 ns at ``u_core.u_slice_4.u_hit_capture.g_disc[5].u_gate_head.u_cell/GATE``;
* no endpoint on ``clk`` under 0.05 ns.

The run is runs/margins-01.rst.
