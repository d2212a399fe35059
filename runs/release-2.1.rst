Release 2.1 (route-32, signoff-15, release-2.1)
================================================

Release 2.1 is commit 226de41. Its RTL is release 2.0's, frozen at fd9d2c4, and its
layout is release 2.0's: the clean build below wrote a DEF, netlist, SPEF and
database with the checksums of ``runs/release-2.0.sha256``, and KLayout finds its
GDS equal to release 2.0's object by object. What changed is the testbench, the
margin measurement and the documents.

* The twelve runs of the design bench now catch the mutants that only the extra
  runs caught. ``pairing``, ``backlog`` and ``bist_reload`` end with the steps of
  ``pending_pairs``, ``drop_counts`` and ``bist_after_traffic``'s March read-back,
  ``resets`` ends with ``rst_n`` alone and CORE_RESET alone with edges around each
  release, and every MBIST_STATUS read checks the first-fail fields of the macros
  that pass (runs/mutants-04.rst, runs/mutants-survivors.rst). No test failed on the
  frozen RTL, so the RTL and the layout did not change.
* ``make mutant-proofs`` proves mutant 96 invisible at every output of its module
  with ``test_mode`` low, and is the last step of ``make signoff``.
* The margin script prints the worst data setup, recovery and clock-gating check on
  ``clk`` with their endpoints (runs/margins-01.rst). The +2.255 ns that release
  2.0 called setup is recovery. Data setup has +0.576 ns and the gate enables
  +0.750 ns.
* The README is a hand-off page, and the release history is in the Katydid-TDC
  releases document.

``make signoff`` on a clean clone of 226de41 (route-32)
-------------------------------------------------------

``make signoff`` ran on a clean clone of 226de41, a sibling folder of a read-only
copy of the locked files, with an empty home folder, only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE``, ``HOME`` and ``TMPDIR`` in its environment, and eight
sign-off jobs, from synthesis to the proof of mutant 96 in 101 min 15 s, with the
release run and CI beside it for part of the time. The release run (below) ran
from the end of the ``release-2.0`` step. Nothing in the clone was run by hand or
again::

   place              pass        58s
   place-check        pass         2s
   equiv-place        pass         3s
   floorcheck         pass         1s
   floorcheck-case    pass         2s
   route              pass       362s
   coupling-validate  pass         7s
   release-2.0        pass       676s
   shield-final-checks pass        49s
   shield-pad-list-check pass         1s
   shield-pad-list-case pass         2s
   shield-measure-dr8 pass        36s
   shield-measure-dr9 pass       998s
   shield-measure-dr9-field pass        41s
   shield-measure-dr9-field-case pass         1s
   shield-measure-utilization pass         1s
   shield-check-signal-layers pass         8s
   shield-measure-cases pass        30s
   shield-power-loads pass       458s
   shield-power-windows pass       765s
   shield-power-split-case pass         4s
   shield-signoff-run pass      2489s
   shield-measure-margins pass        35s
   handoff            pass        45s
   mutant-proofs      pass         1s
   25 passed, 0 failed

``release-2.0`` checked the clone's files against release 2.0's checksums::

   6_final.def: OK
   6_final.v: OK
   6_final.spef: OK
   6_final.odb: OK

The synthesized netlist and both databases that sign-off reads have release 2.0's
checksums (90ee23870c3698c3, 826a38de4f57fdb1 and 0be021968814bec4, from the release
run's list of inputs). The clone's filled GDS (6189f42b7c78681d) differs from the
worktree's (d8e9076c17f53d63) in its bytes, which are date stamps. KLayout's
``strmcmp`` finds the two equal object by object (exit 0, 6.2 s).

Every own check repeats route-31's figures to the last printed digit::

   SCAN SHIFT PASS: 8 chains, 4668 cycles
   bist-sim PASS: .../shield/6_final.v, every macro passes, 820 tdo bits compared
   bist-sim-fault PASS: .../shield/6_final.v, macro 7 (slice 3 queue) fails first at port A address 0x5a, every other macro passes
   xcheck PASS: .../shield/6_final.v, 123 samples, no output unknown, ro_clk rose 120 times
   pad_list: PASS 84 pads and their bond pads placed as listed in .../shield/6_final.def
   measure_readout_skew: PASS skew at the slow corner 0.0353 ns, limit 0.15 ns
   measure_readout_skew: PASS skew at the fast corner 0.0138 ns, limit 0.15 ns
   measure_utilization: PASS utilization 52.09% (target 52% +- 1)
   check_signal_layers: PASS no signal wire, via or port above Metal5 outside the pad ring
   largest coupling share: 2.07% (disc[16]), limit 5%
   slew at the slow corner: up to 0.1897 ns (disc[35]), limit 0.2 ns
   slow to fast change of the rise delay: 0.1351 ns (disc[28]) to 0.1408 ns (disc[35]), spread 0.0057 ns, limit 0.0325 ns
   slow to fast change of the fall delay: 1.3624 ns (disc[28]) to 1.3678 ns (disc[0]), spread 0.0054 ns, limit 0.0325 ns
   (on the field solution's capacitance: slew up to 0.1947 ns, spreads 0.0144 and 0.0145 ns)
   burst       146.0 mW over     12.5 us
   bist         65.9 mW over     33.4 us
   low          58.1 mW over     49.8 us
   idle         47.0 mW over     20.0 us
   power_split: PASS groups and units add up to the check's 145.978 mW   (and 58.059 and 47.033 mW)
   measure_margins: data setup on clk in func at slow: worst 0.576 ns at u_core.u_slice_4.u_hit_capture.g_disc[5].head[3]$_DFF_PN0_/D (setup)
   measure_margins: recovery on clk in func at slow: worst 2.255 ns at u_core.u_slice_4.u_hit_capture.g_disc[2].head[10]$_DFF_PN0_/RESET_B (recovery)
   measure_margins: clock gating on clk in func at slow: worst 0.750 ns at u_core.u_slice_4.u_hit_capture.g_disc[5].u_gate_head.u_cell/GATE (setup)
   measure_margins: every group on clk in func at slow: 0 endpoints under 0.050 ns
   measure_margins: max_slew in func at slow: 23.3% of the limit in hand; least slack at u_core.u_slice_2.u_sram_queue.u_macro/A_DIN[26], 0.4566 of 0.5952
   measure_margins: max_capacitance in func at slow: 13.0% of the limit in hand; least slack at u_core.u_slice_2.u_sram_queue.u_macro/A_DOUT[25], 0.0557 of 0.0640
   measure_margins: PASS func at slow
   measure_margins: PASS bist at slow   (the same figures)
   handoff check: PASS (28 files, 66 ports in the LEF and every Liberty)
   SOURCE.txt: commit 226de41e002b97fd, database 0a79e65880bfd690 (release 2.0's 6_final.odb)
   mutant 96 open: PASS, expected PASS
   mutant 96 closed: FAIL, expected FAIL
   mutant 96 open_test_mode: FAIL, expected FAIL
   mutant-proofs PASS

The margins are read on signoff-15's extraction of the clone's layout and equal
margins-01's on signoff-12's extraction of the worktree's.

Every bad case of the measurements and checks failed as it should, the margin
script's new one among them.

Whole sign-off on the clone (signoff-15)
----------------------------------------

The ``shield-signoff-run`` step, ``signoff run signoff/katydid_shield.toml -j 8``
without ``--record``, took 41 min 29 s beside the release run and CI::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        17 of 17 items passed, 104 s
   OPEN  electrical   19 of 28 items passed, 116 s
   OPEN  slack        60 of 63 items passed, 123 s
   PASS  frozen       8 of 8 items passed, 199 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  lvs          27 of 27 items passed, 944 s
   PASS  ir           2 of 2 items passed, 1565 s
   PASS  gatesim      24 of 24 items passed, 1908 s
   PASS  mutants      2 of 2 items passed, 2091 s
   OPEN  drc          3 of 4 items passed, 2482 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN katydid_shield (not signed off): 28 passed; open: drc, slack, electrical; not applicable: rebuilt, levels, faults

(the other 21 checks pass; lines cut here). It matches signoff-14 check by check
and figure by figure (setup -1.3298 ns on ``tdo``, hold +0.0775 ns, power 145.98 mW,
IR drop 0.84% and 0.80%), and ``record`` passes against signoff-12's figures. Only
release 1.3's three rows stay open.

Release bars (release-2.1)
--------------------------

``signoff run signoff/katydid_shield.toml --release -j 4 --out
build/signoff/release-2.1`` ran in the clean clone's root, on the clone's own build,
with the same environment, from the end of the ``release-2.0`` step beside the rest
of ``make signoff``, in 51 min 48 s::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 107 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 376 s
   FAIL  drc          3 of 4 items passed, 1200 s
           fail rule/AFil.g2: 1 of '5.6. AFil.g2: ...' at (800.00, 800.00) in katydid_top [open: ...]
   FAIL  electrical   19 of 28 items passed, 1243 s
   FAIL  slack        60 of 63 items passed, 1244 s
           fail output_setup/func/slow_1p08V_125C: -1.3298 ns (at least 0), u_core.u_tap_ctrl.tdo$_DFF_NN0_/Q to tdo; ... [open: ...]
   PASS  gatesim      24 of 24 items passed, 2881 s
   PASS  mutants      2 of 2 items passed, 3101 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL katydid_shield (not signed off): 28 passed; failed: drc, slack, electrical; not applicable: rebuilt, levels, faults

(the other 21 checks pass; lines cut here). ``lock`` compares the limits file, the
only locked file now: "0 of 1 locked files are missing or changed". The run read the
clone's files, with the checksums above.

It fails on the three checks that ``signoff/pending`` lists, with release 2.0's
figures: ``tdo`` setup -1.330 ns at the slow corner in func, bist and shift,
``u_pad_tdo/pad`` 10.35 pF against its 10 pF table in all nine items, and AFil.g2 in
the window at (800, 800) over the corner block. ``mutants`` passes at the release
bars, where only the twelve runs count::

   pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

Release 2.0 caught 24 of 30 and 14 of 20 here. The survivors are 23 over all
modules (slice 3's reset synchronizer releasing one edge early) and 96, 106 and 108
in control, each listed with its reason in the Katydid-TDC specification (Mutants
that no pad shows) and in runs/mutants-survivors.rst. Mutant 9 is proved equivalent
and 104 set aside by the RAM-pin rule, as in release 2.0. Coverage of the twelve
runs is 99.574% of lines (1168 of 1173) and 99.012% of branches (501 of 506).

CI
--

CI (``make ci``) on a clean clone of b40008b, which holds 226de41's code and the
bench's records, passed its 12 steps in 479 s, the bench step with coverage and
mutants in 359 s, while ``make signoff`` ran beside it.

Not done
--------

* Mutant 23 has no proof at the chip's level. Its reason rests on the reset's
  behaviour and on ``resets`` passing with it on.
* Mutants 106 and 108 are caught only by the BIST testbench with a faulty macro,
  which is not a run of the design bench, and 96 only shows when ``test_mode``
  changes in mid-operation.
* Sign-off's bench check reads 41 s for the twelve runs under load, against its
  40 s guideline.
* The new margin bad case on the routed chip (``measure-margins-gating-case``)
  needs sign-off's extraction and is not a step of ``make signoff``. It ran by hand
  in the worktree (runs/margins-01.rst).
