Discriminator load ECO (eco-01)
===============================

Release 1.0 (d4c7f8d, route-21) missed one limit that the layout itself can meet:
the specification's limit on the discriminator nets (Budgets and margins,
Discriminator nets). Between the slow and the fast corner the delay from each
discriminator pad's input to the corner block's pin changed by amounts that spread
65.7 ps (rise) and 77.7 ps (fall) over the 36 nets, against 32.5 ps. This run is
the first change made on the released database. Its build is ``make eco``
(``tools/eco.mk``); the layout checks and the sign-off run follow in ``make
signoff``. The figures below come from the ECO built in the project's worktree at
c7ee46f (``build/eco``, variant ``eco``), except where a line names the clean
clone's run.

Cause
-----

The pad's delay grows with its load, and grows more at the slow corner than at the
fast one, by 0.7 to 0.85 ps per fF (specification, Discriminator nets). Release 1.0's pads carried from 5.6 fF
(``disc[1]``, 72 µm beside the keep-out) to 98.4 fF (``disc[34]``, 1,228 µm), so
the change spread by the 93 fF between them. The limit asks for loads within about
38 fF of each other. Wire alone did not fix it in release 1.0: the runs of the long
nets lay across the whole gap in front of the short nets' pads, and the corner
block's keep-out leaves no rows there for a driver.

Fix
---

A scripted ECO starts from release 1.0's ``6_final.odb`` and changes only the
wiring of the 36 discriminator nets, in the 50 µm gap between the pad ring and the
core. ``flow/disc_load.py`` plans it from the routed DEF, GDS and SPEF;
``flow/eco_disc_load.tcl`` writes it into the database and extracts the 36 nets.

* Routing. Each net leaves its pad straight across the gap, runs along the gap on
  a track of its own and enters the block's pin straight. The track of a net lies
  nearer the core than the tracks of all lower nets whose runs pass its pad, so no
  two discriminator nets cross; the tracks are 2.4 µm apart, from 2.6 µm off the
  core inwards. Neighbouring runs alternate between Metal4 and Metal2 on the west
  edge and between Metal3 and Metal1 on the south edge, so that runs on one layer
  stand 4.8 µm apart. Each run meets the pad's first segment (Metal3 west, Metal2
  south) and the block's pin through one via. The longest nets, ``disc[33]`` and
  ``disc[34]``, now have 898 and 945 µm of routing against the router's 1,198 and
  1,228 µm (sums of their routing statements, combs aside).
* Load. A comb on the net's own layer (fingers 0.2 µm wide at a 1.68 µm pitch),
  first across its first segment beside the pad, then across its last segment
  beside the block's pin, brings the net to 80 fF. Every finger keeps 2.3 µm from
  every shape of every other net on every layer and 2.5 µm from the block. A first
  pass places combs from an estimate and extracts; the second places them by what
  a micrometre of comb added to each net in the first (0.078 to 0.082 fF/µm) and
  by each net's extracted capacitance with its new run. 868 comb wires, 16,700 µm
  in all, on 34 nets. ``disc[20]``'s pad site and pin site leave room for 65.4 fF
  only; ``disc[17]`` (83.4 fF) and ``disc[35]`` (85.1 fF) are above the target
  with their runs alone.
* Antennas. The scan gates of ``disc[9]`` to ``disc[16]`` beside their pads saw
  the whole net's Metal2 to Metal4 while those layers are etched, and the pad's
  output pin has no diffusion area in its LEF. A first build of this ECO failed
  sign-off's antenna check on five of them (cumulative ratios of 232 to 1,053
  against 200). Their first segments now reach the branch over a Metal5 bridge
  beyond the runs; the check passes.

The netlist, the cells, the clock tree, the pins, the pad wiring on TopMetal1 and
TopMetal2, the power grid and the cell fill are the released ones: the routed
netlist ``6_final.v`` has release 1.0's checksum (4070530a2fccd96c).

Attempts
--------

1. Crossing-free runs, all on one layer per edge at the 2.4 µm pitch, with the
   same combs (extracted in the layout tool's session, not the flow's final
   report). The delay change spread 12.2 ps (rise) and 13.6 ps (fall), but the
   runs couple over their whole overlap: up to 21.1% of ``disc[16]``'s 80 fF
   (9.3 fF to ``disc[17]``), against 5%. Not taken.
2. Release 1.0's routing kept, combs only, planned but not built: in front of
   ``disc[3]`` to ``disc[7]`` and ``disc[22]`` to ``disc[26]`` the router's runs
   leave no room, and the plan left these ten nets 99 to 579 µm of comb short at
   its first estimate. The lightest (``disc[5]``) would have stood near 47 fF
   against 98.4 fF, about 43 ps of fall spread by the slopes above. Not built.
3. Runs on alternating layers (this run).

Results
-------

``make eco-measure-dr9`` on the ECO's layout with the flow's extraction::

   largest coupling share: 0.00% (disc[0]), limit 5%
   slew at the slow corner: up to 0.1889 ns (disc[35]), limit 0.2 ns
   slow to fast change of the rise delay: 0.1206 ns (disc[20]) to 0.1365 ns (disc[35]), spread 0.0160 ns, limit 0.0325 ns
   slow to fast change of the fall delay: 1.3465 ns (disc[20]) to 1.3632 ns (disc[35]), spread 0.0167 ns, limit 0.0325 ns
   fall less rise delay at the slow corner: 2.0913 to 2.0940 ns, spread 0.0027 ns, limit 0.0325 ns
   fall less rise delay at the fast corner: 0.8654 to 0.8667 ns, spread 0.0013 ns, limit 0.0325 ns

Before and after, with the flow's extraction (``make measure-dr9``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - route-21 (release 1.0)
     - eco-01
   * - Net capacitance (the pad's wire load)
     - within about 38 fF
     - 5.6 to 98.4 fF
     - 65.4 to 85.1 fF (32 nets at 80.0 to 80.3 fF)
   * - Slow-to-fast change, rise / fall, spread
     - 32.5 ps
     - 65.7 / 77.7 ps
     - 16.0 / 16.7 ps
   * - Fall less rise, slow / fast, spread
     - 32.5 ps
     - 23.0 / 10.6 ps
     - 2.7 / 1.3 ps
   * - Slew at the block's pin, slow corner
     - 0.2 ns
     - 0.200 ns (``disc[34]``)
     - 0.189 ns (``disc[35]``)
   * - Largest coupling share (extracted)
     - 5%
     - 0.50% (``disc[16]``)
     - 0.00%
   * - Pad to pin rise delay spread, slow corner
     - taken by calibration
     - 134 ps
     - 49 ps
   * - Net lengths, combs included
     - none
     - 71.7 to 1,227.5 µm
     - 801.7 to 1,046.0 µm

``make eco-measure-dr8``, ``eco-measure-utilization``, ``eco-check-signal-layers``,
``eco-pad-list-check``, ``eco-final-checks`` (scan shift through 8 chains, March C-
and the fault case through the TAP, the four-state reset check) and
``eco-measure-cases`` passed on this layout in the worktree. Readout skew 0.039 ns
slow and 0.011 ns fast, utilization 51.48%: the same as route-21, since the cells
and the clock tree did not move.

Sign-off
--------

signoff-05 was the whole run with ``--record`` on the ECO of c7ee46f, in the
worktree. It ended in SIGNOFF FAIL on routing and DRC besides the three open rows:
the comb fingers' ends stood off the 5 nm grid (257 markers on Metal2 and 263 on
Metal3 in routing, 514 and 526 in DRC's Offgrid rules), because the planner's search
for a finger's length ran in nanometres. 1e07473 rounds the lengths to 10 nm; every
other DRC rule, LVS and the antennas had passed on that build.

signoff-06 is the whole run of ``signoff/katydid_eco.toml`` with ``--record`` on
eco-01 (the worktree's ECO of bec7650, six jobs, 52 minutes)::

   PASS  frozen       12 of 12 items passed, 329 s
   PASS  routing      5 of 5 items passed, 525 s
   PASS  antenna      1 of 1 items passed, 85 s
   PASS  lvs          27 of 27 items passed, 1456 s
   OPEN  drc          3 of 4 items passed, 3108 s
   OPEN  slack        60 of 63 items passed, 324 s
   OPEN  electrical   19 of 28 items passed, 317 s
   SIGNOFF OPEN katydid_eco (not signed off): 27 passed; open: drc, slack, electrical; not applicable: rebuilt, levels, faults, record

Its frozen check compares the layout with release 1.0's as sign-off reads it
(``build/flow/final/katydid.odb``): cells added 0, removed 0, resized 0, moved 0;
nets rerouted 36; ports, netlist, clock tree, placement, base layers (cells and
cell fill), pins, pin order, outline and the TopMetal1, TopMetal2, TopVia1 and
TopVia2 layers unchanged.

Check by check against signoff-04 (release 1.0's whole run): every check that
passed there passes here; ``frozen`` passes where 1.0 had nothing to freeze, and
``record`` is not applicable, since this run wrote the configuration's first
figures. The open rows did not grow: ``tdo`` setup -1.297 ns, ``u_pad_tdo/pad``
10.35 pF, AFil.g2 one window. Figures of both runs: setup -1.297 ns (``tdo``),
hold +0.075 ns, power 172.3 and 172.4 mW, IR drop 1.00%, 56,053 cells, router
violations 0, wire 4,591,265 and 4,606,836 µm.

Coupling not seen
-----------------

The extraction reports no coupling between the discriminator nets, and that is a
limit of the check, not a proof. Runs on one layer stand 4.8 µm apart, beyond the
last spacing of the extraction tables (2.52 µm); runs on neighbouring layers stand
2.4 µm apart side by side, for which the extraction gives nothing; and the first
segments of ``disc[9]`` to ``disc[16]`` cross up to eight higher nets' runs on
their way to the scan gates, each crossing below the extraction's coupling
threshold. Attempt 1 shows what the extraction sees at 2.2 µm on one layer
(about 11 aF per µm of run). Release 1.0's router-placed runs, mostly more than
2.52 µm apart, had the same blind spot.

Not done
--------

* The ECO writes the wires by script and runs neither global nor detailed routing,
  so the 408 overflowed tracks of route-20's global route (with the corridor's
  2.1 µm rule) did not come up again and their cause was not traced.
* ``disc[20]`` stays at 65.4 fF: the planner found no more free room at its pad
  site, which the runs of the higher nets cross, or at its pin site (179 µm of comb
  short). Why its pin site held less than its neighbours' was not traced here. It is the
  lightest net and sets the spread's low end. The trace came with release 1.2
  (runs/shield-01.rst, Comb room at ``disc[20]``'s pin site in release 1.1).
* The figures rest on the flow's extraction (the kit's rules); sign-off extracts
  again for its own checks. No extraction with process or temperature apart from
  the two corners' cell views was made.
