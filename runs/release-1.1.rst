Release 1.1 (route-22, signoff-07, release-1.1)
===============================================

Release 1.1 is commit 457f64c: release 1.0's layout with the discriminator load ECO
(runs/eco-01.rst). Its layout was built by ``make signoff`` on a clean clone of
bec7650, with an empty home folder and six sign-off jobs, from synthesis to the
hand-off views in 91 minutes 24 s (route-22). 457f64c, the next commit, changes no
input of any layout: it makes ``make release-1.0`` build release 1.0's database as
sign-off reads it (the ECO's ``[frozen]`` start, which ``make signoff`` had not
built on a clean clone) and adds the ECO's figures to ``runs/signoff.csv``, which
the release bars compare. The clone was brought to 457f64c with ``git pull``, and
the failed steps ran again there alone.

The steps of ``make signoff`` on the clone of bec7650::

   place              pass        57s
   place-check        pass         4s
   equiv-place        pass         5s
   floorcheck         pass         3s
   floorcheck-case    pass         3s
   route              pass       484s
   release-1.0        pass         0s
   eco                pass       702s
   eco-final-checks   pass       102s
   eco-pad-list-check pass         1s
   eco-pad-list-case  pass         5s
   eco-measure-dr8    pass        58s
   eco-measure-dr9    pass        59s
   eco-measure-utilization pass         1s
   eco-check-signal-layers pass        12s
   eco-measure-cases  pass        28s
   eco-power-loads    pass       479s
   eco-signoff-run    FAIL      3377s
   eco-measure-margins FAIL        27s
   handoff            pass        77s
   18 passed, 2 failed

* ``eco-signoff-run`` had failed ``frozen`` at its start ("frozen.start: there is
  no file build/flow/final/katydid.odb"); the first release run on the clone failed
  the same way, and ``record`` for want of the committed figures. The step was
  stopped after 56 minutes, once the cause was known.
* ``eco-measure-margins`` failed because the sign-off run started again on the
  clone (below) emptied the output folder whose extraction it reads, while it ran.
* ``handoff`` ran after the pull, so ``build/handoff/SOURCE.txt`` names 457f64c;
  the database it names is the ECO's of this run.

The layout repeats exactly. Release 1.0's routed DEF and netlist have route-21's
SHA-256 (``make release-1.0``: 6_final.def f6cb4861a737567a, 6_final.v
4070530a2fccd96c). The ECO's DEF (84183931434d99c0), database (636ee62b4e731203),
SPEF (fde8d1386a77d54f) and routing plan (870338778a783e73) are those of eco-01 in
the worktree; its netlist is release 1.0's. The GDS differs between the two only
in its date stamps, as in release 1.0.

Release bars
------------

``signoff run signoff/katydid_eco.toml --release -j 4 --out build/signoff/release-1.1``
on the clone at 457f64c, beside signoff-07, in 41 minutes (release-1.1)::

   PASS  frozen       12 of 12 items passed, 267 s
   PASS  routing      5 of 5 items passed, 470 s
   FAIL  electrical   19 of 28 items passed, 912 s
   FAIL  slack        60 of 63 items passed, 915 s
   FAIL  drc          3 of 4 items passed, 1734 s
   PASS  lvs          27 of 27 items passed, 1982 s
   PASS  gatesim      24 of 24 items passed, 2314 s
   PASS  mutants      2 of 2 items passed, 2450 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL katydid_eco (not signed off): 28 passed; failed: drc, slack, electrical; not applicable: rebuilt, levels, faults

The three failing checks are the open rows of release 1.0, with its figures:
``tdo`` setup -1.2969 ns at the slow corner in every mode
(``u_core.u_tap_ctrl.tdo$_DFF_NN0_/Q`` to ``tdo``), ``u_pad_tdo/pad`` at 10.35 pF
against 10 pF, and AFil.g2 in the window at (800, 800). Release 1.0's release run
had 27 passes with ``frozen`` not applicable; here ``frozen`` passes too. Mutants
26 of 30 (survivors 7, 9, 22, 25) and 20 of 20 in control; gatesim 24 of 24.
A first release run on the clone at bec7650 had also failed ``frozen`` and
``record`` (above) and is not counted.

Steps run again on the clone at 457f64c
---------------------------------------

``make release-1.0`` (checksums OK, and release 1.0's database built) and ``make
eco-measure-margins`` after the sign-off run::

   measure_margins: setup on clk in func at slow: worst 0.538 ns at u_core.u_out_fifo.g_entry[3].data[39]$_DFF_PN0_/RESET_B, 0 endpoints under 0.050 ns
   measure_margins: max_slew in func at slow: 47.9% of the limit in hand; least slack at u_core.u_slice_5.u_sram_queue.u_macro/A_BIST_ADDR[1], 0.3101 of 0.5952
   measure_margins: max_capacitance in func at slow: 19.0% of the limit in hand; least slack at u_core.u_slice_2.u_sram_queue.u_macro/A_DOUT[19], 0.0518 of 0.0640
   measure_margins: PASS bist at slow

signoff-07 is ``make eco-signoff-run`` run again alone on the clone at 457f64c
(six jobs, beside the release run, 58 minutes), the whole sign-off run of the ECO's layout in
``make signoff``::

   PASS  frozen       12 of 12 items passed, 280 s
   OPEN  electrical   19 of 28 items passed
   OPEN  slack        60 of 63 items passed
   OPEN  drc          3 of 4 items passed, 3479 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN katydid_eco (not signed off): 28 passed; open: drc, slack, electrical; not applicable: rebuilt, levels, faults

The project's own checks of route-22 (the ECO's layout)::

   SCAN SHIFT PASS: 8 chains, 4632 cycles
   bist-sim PASS: .../eco/6_final.v, every macro passes, 820 tdo bits compared
   bist-sim-fault PASS: .../eco/6_final.v, macro 7 (slice 3 queue) fails first at port A address 0x5a, every other macro passes
   xcheck PASS: .../eco/6_final.v, 123 samples, no output unknown, ro_clk rose 120 times
   pad_list: PASS 84 pads and their bond pads placed as listed in .../eco/6_final.def
   power_loads: PASS the heavier load is burst at 172.4 mW (parallel March 110.4 mW)

``eco-measure-dr9`` gave the figures of eco-01 (spread 16.0 ps rise, 16.7 ps fall,
slew 0.1889 ns); DR-8 0.039 and 0.011 ns, utilization 51.48%, signal layers clean,
and every bad case of ``eco-measure-cases`` failed as it should.


Correction (margins-01)
-----------------------

The ``measure_margins`` line above that reads "setup on clk ... worst 0.538 ns"
gives the first path of the timer's first path group, a recovery check at
``u_core.u_out_fifo.g_entry[3].data[39]$_DFF_PN0_/RESET_B``, and not data setup.
The pass stands, because its count of endpoints under 0.05 ns covered every group.
Release 1.1's database was not measured again. On release 1.3's, which shares
its base layout, data setup on ``clk`` has +0.694 ns and the clock-gating
enables +2.725 ns at the slow corner in func and bist (runs/margins-01.rst).
