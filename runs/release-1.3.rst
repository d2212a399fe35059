Release 1.3 (shield-03, route-25, signoff-11, release-1.3)
=========================================================

Release 1.3 is release 1.2 with one more comb on ``disc[1]``. Release 1.2 left
``disc[1]`` at 63.6 fF against the 88 fF target, the low end of the delay change
(runs/shield-01.rst, Comb room of ``disc[1]`` in release 1.2). The planner kept
``disc[2]``'s pin site, 24 µm deep, free for ``disc[2]``, although ``disc[2]``'s
comb uses only the side above its pin line; ``disc[1]``'s pad site lies inside it,
so every finger of ``disc[1]`` stopped at 21 µm. ``flow/disc_load.py plan
--free-pin-sites 1`` lets ``disc[1]``'s comb into the other nets' pin sites where
no comb has yet been placed, and ``disc[1]`` is planned first. Nothing else in the
plan changes: the routing of all 36 nets, the walls, the spokes and every other
comb are release 1.2's, and the DEF differs from release 1.2's only in
``disc[1]``'s comb and the VSS fingers, spine and jumper that guard it.

Trial (shield-03)
-----------------

The plan was first built as the variant ``shield_free`` in the worktree
(``make shield`` with the option, at fa85079). The plan gives ``disc[1]`` eight
fingers of 43.7 µm (356.6 µm, no net short), joined to VSS by a Metal4 jumper onto
its own wall. The main DRC deck on a clip of the gap found no marker (as for
release 1.2's layout). DR-9 on the trial's extraction and field solution
(``make measure-dr9 measure-dr9-field`` on the variant's files; the coupling
measurement took 1403 s at six processes)::

   largest coupling share: 2.05% (disc[16]), limit 5%
   slew at the slow corner: up to 0.1935 ns (disc[17]), limit 0.2 ns
   slow to fast change of the rise delay: 0.1351 ns (disc[28]) to 0.1430 ns (disc[17]), spread 0.0079 ns, limit 0.0325 ns
   slow to fast change of the fall delay: 1.3624 ns (disc[28]) to 1.3698 ns (disc[17]), spread 0.0073 ns, limit 0.0325 ns
   fall less rise delay at the slow corner: 2.0936 to 2.0947 ns, spread 0.0011 ns, limit 0.0325 ns
   fall less rise delay at the fast corner: 0.8666 to 0.8671 ns, spread 0.0005 ns, limit 0.0325 ns
   measure_discriminator_nets: PASS spacing, coupling and delay of the 36 discriminator nets

and with the field solution's capacitance in place of the extraction's::

   slew at the slow corner: up to 0.2001 ns (disc[17]), limit 0.2 ns
   slow to fast change of the rise delay: 0.1292 ns (disc[18]) to 0.1466 ns (disc[17]), spread 0.0174 ns, limit 0.0325 ns
   slow to fast change of the fall delay: 1.3562 ns (disc[18]) to 1.3732 ns (disc[17]), spread 0.0170 ns, limit 0.0325 ns
   measure_discriminator_nets: FAIL disc[17] reaches the corner block with a slew of 0.2001 ns at the slow corner, more than 0.2 ns

``disc[1]`` now extracts at 94.5 fF (83.7 fF by field solution), and the 36 nets
lie between 87.3 and 96.2 fF by the extraction. The delay change spreads 7.9 ps
(rise) and 7.3 ps (fall) against release 1.2's 23.6 and 24.7 ps, and 17.4 and
17.0 ps on the field solution's capacitance against 31.9 and 33.7 ps. Only
``disc[17]``'s slew on the field solution's capacitance stays over its limit, by
0.1 ps; that net carries no comb, and its load is its own run between the walls.

Release 1.3 is commit 33c7538, whose ``make shield`` plans with the option
(``tools/eco.mk``) and whose ``make release-1.2`` builds release 1.2 as the variant
``shield12``. The layout built in the worktree at that commit has the trial's DEF,
SPEF and database byte for byte.

``make signoff``
----------------

``make signoff`` ran on a clean clone of 33c7538 with an empty home folder and six
sign-off jobs, from synthesis to the hand-off views in 148 minutes 53 s (route-25),
beside the release run and the worktree's builds. Nothing in the clone was run by
hand or again::

   place              pass        57s
   place-check        pass         3s
   equiv-place        pass         5s
   floorcheck         pass         4s
   floorcheck-case    pass         2s
   route              pass       538s
   release-1.0        pass         4s
   release-1.1        pass       870s
   coupling-validate  pass         9s
   release-1.2        pass       952s
   shield             pass       984s
   shield-final-checks pass        99s
   shield-pad-list-check pass         1s
   shield-pad-list-case pass         4s
   shield-measure-dr8 pass        49s
   shield-measure-dr9 pass      1206s
   shield-measure-dr9-field FAIL        57s
   shield-measure-dr9-field-case pass         1s
   shield-measure-utilization pass         2s
   shield-check-signal-layers pass        12s
   shield-measure-cases pass        40s
   shield-power-loads pass       529s
   shield-signoff-run pass      3384s
   shield-measure-margins pass        49s
   handoff            pass        72s
   24 passed, 1 failed

``shield-measure-dr9-field`` fails on the listed miss ``dr9_field_capacitance``:
``disc[17]``'s slew on the field solution's capacitance, 0.2001 ns against 0.2 ns.
Every other step passed. ``release-1.0``, ``release-1.1`` and ``release-1.2`` rebuilt
those releases with their checksums (release 1.2 as the variant ``shield12``), and
release 1.3's DEF (7d9fe2ef477a7764), netlist (4070530a2fccd96c, release 1.0's),
SPEF (a13a4a8baa538662) and database (5c30dcbaab935ea8) equal the worktree's; they
are ``runs/release-1.3.sha256``.

DR-9 on the clone gave the trial's figures, above, on the extraction and on the
field solution's capacitance. The other own checks::

   SCAN SHIFT PASS: 8 chains, 4632 cycles
   bist-sim PASS: .../shield/6_final.v, every macro passes, 820 tdo bits compared
   bist-sim-fault PASS: .../shield/6_final.v, macro 7 (slice 3 queue) fails first at port A address 0x5a, every other macro passes
   xcheck PASS: .../shield/6_final.v, 123 samples, no output unknown, ro_clk rose 120 times
   pad_list: PASS 84 pads and their bond pads placed as listed in .../shield/6_final.def
   measure_readout_skew: PASS skew at the slow corner 0.0388 ns, limit 0.15 ns
   measure_readout_skew: PASS skew at the fast corner 0.0110 ns, limit 0.15 ns
   measure_utilization: PASS utilization 51.48% (target 52% +- 1)
   check_signal_layers: PASS no signal wire, via or port above Metal5 outside the pad ring
   bist        110.4 mW over     33.4 us (activity is counted from 28359 to 61790 ns of the run's 116959)
   power_loads: PASS the heavier load is burst at 172.5 mW
   measure_margins: setup on clk in func at slow: worst 0.538 ns at u_core.u_out_fifo.g_entry[3].data[39]$_DFF_PN0_/RESET_B, 0 endpoints under 0.050 ns
   measure_margins: max_slew in func at slow: 47.9% of the limit in hand; least slack at u_core.u_slice_5.u_sram_queue.u_macro/A_BIST_ADDR[1], 0.3101 of 0.5952
   measure_margins: max_capacitance in func at slow: 19.0% of the limit in hand; least slack at u_core.u_slice_2.u_sram_queue.u_macro/A_DOUT[19], 0.0518 of 0.0640
   measure_margins: PASS bist at slow
   handoff check: PASS (28 files, 66 ports in the LEF and every Liberty)

Every bad case failed as it should, the new one of ``shield-measure-dr9-field-case``
among them. ``build/handoff/SOURCE.txt`` names 33c7538 and the database 5c30dcbaab935ea8.

signoff-11, the ``shield-signoff-run`` step, took 56 minutes::

   PASS  frozen       8 of 8 items passed, 338 s
   PASS  routing      5 of 5 items passed, 537 s
   PASS  lvs          27 of 27 items passed, 1670 s
   OPEN  electrical   19 of 28 items passed, 257 s
   OPEN  slack        60 of 63 items passed, 267 s
   OPEN  drc          3 of 4 items passed, 3374 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN katydid_shield (not signed off): 28 passed; open: drc, slack, electrical; not applicable: rebuilt, levels, faults

Check by check it matches signoff-10 (release 1.2): the same 28 checks pass and the
same three stay open with the same figures.

Release bars
------------

``signoff run signoff/katydid_shield.toml --release -j 4 --out build/signoff/release-1.3``
ran at 33c7538 in the worktree, beside the clone's build, on the layout whose DEF,
netlist, SPEF and database have the clone's checksums (``runs/release-1.3.sha256``),
in 45 minutes::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  antenna      1 of 1 items passed, 134 s
   PASS  crossings    15 of 15 items passed, 154 s
   PASS  placement    3 of 3 items passed, 164 s
   PASS  bench        17 of 17 items passed, 218 s
   PASS  frozen       8 of 8 items passed, 324 s
   PASS  parasitics   3 of 3 items passed, 417 s
   PASS  grid         15 of 15 items passed, 454 s
   FAIL  electrical   19 of 28 items passed, 457 s
   PASS  corners      15 of 15 items passed, 468 s
   FAIL  slack        60 of 63 items passed, 469 s
   PASS  routing      5 of 5 items passed, 683 s
   PASS  rtl          6 of 6 items passed, 1346 s
   PASS  exceptions   3 of 3 items passed, 1631 s
   PASS  clocks       30 of 30 items passed, 1631 s
   PASS  constrained  26 of 26 items passed, 1632 s
   PASS  sdc          31 of 31 items passed, 1632 s
   PASS  lvs          27 of 27 items passed, 1671 s
   FAIL  drc          3 of 4 items passed, 1705 s
   PASS  coverage     3 of 3 items passed, 1746 s
   PASS  power        5 of 5 items passed, 1785 s
   PASS  ir           2 of 2 items passed, 1962 s
   PASS  macros       15 of 15 items passed, 1994 s
   PASS  gatesim      24 of 24 items passed, 2518 s
   PASS  mutants      2 of 2 items passed, 2700 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL katydid_shield (not signed off): 28 passed; failed: drc, slack, electrical; not applicable: rebuilt, levels, faults

It fails on the three checks that ``signoff/pending`` lists and on nothing else,
with release 1.2's figures: ``tdo`` setup -1.297 ns at the slow corner in func,
bist and shift, ``u_pad_tdo/pad`` 10.35 pF, AFil.g2 in the window at (800, 800).
``record`` passes against signoff-09's figures in ``runs/signoff.csv``. Hold
+0.075 ns, power 172.5 mW, IR drop 1.00%, wire 4,596,316 µm (120 µm more than
release 1.2), 0 cells added, removed, resized or moved, 37 nets rerouted. Mutants
26 of 30 (survivors 7, 9, 22, 25) and 20 of 20 in control; gatesim 24 of 24.

Not done
--------

* ``disc[17]``'s slew on the field solution's capacitance stays 0.1 ps over its
  limit (own pending row ``dr9_field_capacitance``). It carries no comb; a wider
  wall offset for the longest runs was not tried.
* The kit's extra DRC rules were not run on this layout. They ran on release 1.2's
  (drc-extra-03), from which it differs by one guarded comb, and the main deck
  passes it in signoff-11 and release-1.3.
* The release run read the worktree's layout; its DEF, netlist, SPEF and database
  have the clone's checksums. The GDS was not compared between the two.
* The metal fill's share of the coupling was not measured. A run with fill on
  release 1.2's layout at three processes was stopped after 4 hours 47 minutes
  without a result.
* VSS bounce through the walls stays unbudgeted (R4-5).

Correction (margins-01)
-----------------------

The ``measure_margins`` line above that reads "setup on clk ... worst 0.538 ns"
gives the first path of the timer's first path group, a recovery check at
``u_core.u_out_fifo.g_entry[3].data[39]$_DFF_PN0_/RESET_B``, and not data setup.
The pass stands, because its count of endpoints under 0.05 ns covered every group.
Measured again on this record's release run (``build/signoff/release-1.3``,
its export and extraction), release 1.3 has at the slow corner in func and bist:

* data setup on ``clk`` +0.694 ns at ``u_core.u_slice_4.u_edge_arbiter.edge_pol$_DFF_PN0_/D``;
* recovery +0.538 ns at the FIFO register above;
* clock-gating enables +2.725 ns at ``u_core.u_out_fifo.g_entry[2].u_clock_gate.u_cell/GATE``.

The figures are in runs/margins-01.rst.
