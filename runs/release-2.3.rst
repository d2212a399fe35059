Release 2.3 (route-41 to route-43, signoff-18, drc-extra-07, release-2.3, ci-25)
===================================================================================

Release 2.3 is release 2.2's RTL and flow with the core ring's two TopMetal2 lines
5 µm apart in place of 3 µm. It also adds the ``order_depth`` run of the unit tests,
which changes no RTL.

Core ring and TM2.bR
--------------------

The power grid builds the core ring from two TopMetal2 lines of 10 µm, VSS inside
and VDD outside. They stood 3 µm apart along all four sides. The kit's recommended
rule TM2.bR asks for 5 µm between TopMetal2 lines where one is wider than 5 µm and
the run is longer than 50 µm. Sign-off's DRC does not run the kit's recommended
rules, so no run had reported it.

``scripts/check_topmetal2_spacing.py`` reads the GDS with KLayout and flags every
pair of facing TopMetal2 edges closer than 5 µm over more than 50 µm of which one
lies on a part of a line wider than 5 µm. On release 2.2's GDS, rebuilt on this
machine by ``make place route release-2.2`` at 8ac0268 (route-41, which repeated
release 2.2's four checksums), it finds the ring's gap on each side::

   TM2.bR: katydid_top, 112 TopMetal2 polygons, 106 with parts wider than 5.0 um; space under 5.0 um over a run of more than 50.0 um
     marker at (352.58, 1345.68): space 3.00 um over an edge of 1982.5 um
     marker at (1344.48, 352.94): space 3.00 um over an edge of 1980.8 um
     marker at (1344.48, 2338.42): space 3.00 um over an edge of 1980.8 um
     marker at (2336.38, 1345.68): space 3.00 um over an edge of 1982.5 um
   FAIL TM2.bR: 4 markers

The ring's spacing is now 5 µm (``flow/pdn.tcl``). The ring keeps its offset from
the core, so the VSS line stays where the discriminator walls land on it and the
VDD line moves 2 µm outward. ``make place route shield`` in a worktree (route-42)
gave the same placement and signal wiring: the placed and routed DEFs differ from
route-41's only in the special nets and the VDD pad pin, the netlist is the same,
and the SPEF differs in the fourth digit on a few nets near the pads. The change
stage of the discriminator wiring ran in one go. On its GDS::

   PASS TM2.bR: no marker

``make topmetal2-case`` draws five pairs of lines and passes only when the check
flags exactly the pair of 10 µm lines 3 µm apart over 80 µm and the 10 µm line
4 µm from a 2 µm line over 60 µm, and not the pairs at 5 µm, over 40 µm, or of two
5 µm lines. ``make signoff`` runs the check on the release's GDS and the case.

Order buffer depth run
----------------------

A mutant of ``order_buffer`` that loads the sampled forced state in every cycle
but the first of the merge round counts a pop by the head's state in the round's
third cycle. It passed every run. The design bench's ``order`` run spaces its steps
451 cycles apart, so each forced head that W passed before its pop was passed in
the round's fourth cycle, where the mutant still reads it as forced, and at
ORDER_DEPTH 8 its three records fill no buffer. The new ``order_depth`` run
(specification, Verification, Order buffer depth) plays the chip bench with the
core at ORDER_DEPTH 2 and 8 and passes on the RTL. With the mutant
(``tests/unit/run_order.sh --mutant``) it fails at both depths::

   NOTE slice 0: 80 records at the pads, 6 ahead of an older one, counters 0 0 0 0 4 80
   BENCH FAIL slice 0 sent 6 records ahead of an older one, ORDER_FORCED rose by 4 (phase 1, cycle 134347)
   PASS order_depth mutant caught at ORDER_DEPTH 2
   PASS order_depth mutant caught at ORDER_DEPTH 8

``make unit`` runs both in about 95 s. Its check is a bound, as the design bench's
is: records sent ahead of an older one are at most the rise of ORDER_FORCED, so a
fault that counts too many forced exits would pass it. 11 of its 48 steps leave a
forced head that W passes in the second or third cycle of the round, and a change
of the RTL's latencies can move them. The design bench's ``order`` run still
misses this mutant.

Whole sign-off run (signoff-18)
-------------------------------

``signoff run signoff/katydid_shield.toml --record -j 8`` on route-42 in the
worktree (45 min)::

   SIGNOFF FAIL katydid_shield (not signed off): 25 passed; failed: frozen; open: drc, slack, electrical; not applicable: lock, rebuilt, levels, faults, record

``frozen`` failed because the worktree had not written the base layout's database
(``build/flow/final/katydid.odb``) from which it starts. Written and run alone
(``--only frozen``), it passes 8 of 8. ``lock`` is not applicable in the worktree,
which has no locked files beside it. The three open checks fail on their pending
rows alone, with release 2.2's figures: ``tdo`` setup -1.2895 ns, the ``tdo`` pad's
10.35 pF in the nine electrical items, and AFil.g2. ``record`` wrote
``runs/signoff.csv``, where only the setup slack moved (-1.28949 to -1.28954 ns).
Static IR drop is 0.861% on VDD and 0.808% on VSS, burst power 145.4 mW, mutants 28
of 30 and 17 of 20 in control, coverage 99.6% of lines and 99.0% of branches, and
``gatesim`` 24 of 24.

The Activ coverage of the new GDS (``scripts/activ_coverage.py``) leaves the window
at (400, 400) µm at 15.0% with a ceiling of 15.6%, so the corner block must still
bring 18.5% Activ of its area.

The kit's extra DRC rules (drc-extra-07)
----------------------------------------

``signoff run signoff/katydid_shield_extra.toml --only drc -j 4`` on route-42's
layout (35 min): AFil.g2 alone, as without the extra rules. The configuration has
no pending rows, so it ends in SIGNOFF FAIL on that rule.

Clean build and every step of make signoff (route-43)
-----------------------------------------------------

``make signoff`` on a clean clone of e3898d7, a sibling folder of a read-only copy
of the locked files, with an empty home folder, only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE``, ``HOME`` and ``TMPDIR`` in its environment and eight
sign-off jobs, beside release-2.3 and ci-25. All 27 steps passed in one run of
5,528 s (92 min). ``release-2.3`` found route-42's checksums::

   6_final.def: OK
   6_final.v: OK
   6_final.spef: OK
   6_final.odb: OK

``shield-check-topmetal2`` passed (``PASS TM2.bR: no marker``), and so did
``topmetal2-case``. Scan shift through the eight chains of 1,168 and 1,169 flops
(4 lockup latches), March C- with and without a faulty macro, the four-state reset
check, the pad list, the signal layers and every bad case passed. The measurements
repeat release 2.2's figures except the DR-9 rise spread:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 2.2 (route-40)
     - release 2.3 (route-43)
   * - DR-8 readout skew, slow and fast
     - 0.032, 0.013 ns
     - 0.032, 0.013 ns
   * - DR-9 coupling, slew
     - 2.71%, 0.1897 ns
     - 2.71%, 0.1897 ns
   * - DR-9 delay change spreads, rise and fall
     - 5.7, 5.6 ps
     - 5.8, 5.6 ps
   * - the same on the field solution's capacitance
     - 0.1947 ns, 14.5, 14.7 ps
     - 0.1947 ns, 14.5, 14.7 ps
   * - utilization
     - 51.85%
     - 51.85%
   * - power: burst, BIST, low occupancy, idle
     - 145.4, 65.4, 57.9, 46.9 mW
     - 145.4, 65.4, 57.9, 46.9 mW
   * - clock network at low occupancy
     - 7.09 mW
     - 7.09 mW
   * - static IR drop at the burst, VDD and VSS
     - 0.86%, 0.81%
     - 0.861%, 0.808%
   * - margins: data setup, gate enables, recovery
     - +0.939, +1.075, +1.716 ns
     - +0.939, +1.075, +1.716 ns
   * - slew and load in hand
     - 47.6%, 44.8%
     - 47.6%, 44.8%

The whole sign-off run of ``make signoff`` (``shield-signoff-run``, 37 min) passed
``frozen`` with 8 of 8 and ``record`` with 22 of 22 against signoff-18::

   SIGNOFF OPEN katydid_shield (not signed off): 28 passed; open: drc, slack, electrical; not applicable: rebuilt, levels, faults

The hand-off step wrote and checked the views (``handoff check: PASS (28 files, 66
ports in the LEF and every Liberty)``). Its ``SOURCE.txt`` names e3898d7 and the
database checksum 66667e856d0bc85e. ``mutant-proofs`` passed.

Run with the release bars (release-2.3)
---------------------------------------

``signoff run signoff/katydid_shield.toml --release -j 6`` in the clean clone's root
on its own build (route-43), beside the rest of ``make signoff`` (33 min)::

   SIGNOFF FAIL katydid_shield (not signed off): 28 passed; failed: drc, slack, electrical; not applicable: rebuilt, levels, faults

It fails on the three pending rows alone, as release 2.2's release run did:
``tdo`` setup (-1.2895 ns), the ``tdo`` pad's 10.35 pF in the nine electrical items,
and AFil.g2. ``lock`` compares the limits file, ``frozen`` passes 8 of 8, ``record``
passes 22 of 22 against signoff-18's figures, ``mutants`` passes at the release
bars with 28 of 30 (survivors 13 and 23) and 17 of 20 in control (96, 107 and 109),
coverage is 99.6% of lines and 99.0% of branches, and ``gatesim`` passes 24 of 24.

CI (ci-25)
----------

``.ci/run`` on a clean clone of e3898d7 with a bare environment passed 12 of 12
steps in 517 s. ``unit``, with the ``order_depth`` run and its mutant case, took
102 s.

Not done
--------

* The TM2.bR check reads the drawn TopMetal2 layer, not fill, as the kit's rule
  does. It keeps a pair of edges where either shares any length with a wide part,
  which can flag more than the kit's rule. No other recommended rule of the kit was
  run on the chip.
* The ``order_depth`` check bounds ORDER_FORCED from below only, and the design
  bench's twelve runs, which sign-off's mutant step uses, still miss the mutant.
* Mutant 13 has no test (specification, Verification).
* The GDS of the clean clone differs from the worktree's in its date stamp and was
  not compared object by object.
