Discriminator shield walls (shield-01)
======================================

Release 1.1 met the discriminator delay-change limit but not the coupling limit
(Katydid-TDC specification, Budgets and margins, Discriminator nets). Measured by
field solution (coupling-01), its long nets couple up to 46.0% of their C to other
signal nets, release 1.0's up to 41.9%, against 5%. This run is the fix: a second
metal-only ECO on release 1.0's routed database, built by ``make shield``
(``tools/eco.mk``, variant ``shield``) with the planner of release 1.1
(``flow/disc_load.py --runs single --walls``) and written into the database by
``flow/eco_disc_load.tcl``. The figures come from the build in the project's
worktree at a5266fc, whose layout af335ad kept, unless a line names another run;
8ae08ea rebuilt it with the DRC fix below.

Plan and review
---------------

The wiring plan was reviewed against the requirements before it was adopted
(design review, R4-2 to R4-6). The review showed by field solution that walls on
three layers cut the coupling of a run to about 2%, and that they add about a
third to a long run's C, so the longest nets come near 100 fF. It predicted a slew
of 0.204 to 0.219 ns on them and a drift spread close to the limit, and proposed
runs that step outward to a 4.7 µm pitch. The slew was measured first instead:
0.1935 ns, since the pad's slew grows more slowly with the wire's resistance in
the way. The drift fault was real and is fixed by the guarded combs below.

Fix
---

* Every run lies on the layer of its pad's first segment and of its pin (Metal3
  west, Metal2 south), so a net needs no via between pad and pin. The tracks keep
  release 1.1's order, so no two discriminator nets cross, at a pitch of 2.96 µm
  that fills the gap.
* VSS walls, 0.2 µm wires on the run's layer and the layers above and below it,
  stand 1.48 µm off both sides of every run along its length and 2 µm beyond its
  ends. A wall on the run's layer is cut where a first segment or a pin entry
  crosses it. Vias every 5 µm stitch the layers, and spokes across the gap (Metal5
  west, Metal4 south, every 60 µm) join the walls to the core ring's VSS on
  TopMetal2 through TopVia1, a TopMetal1 pad and TopVia2. Pieces that reach no
  spoke are left out (4 of 162).
* Load combs are guarded: the net's fingers, 0.88 µm apart, alternate with VSS
  fingers 0.24 µm away, joined at the far end by a VSS spine and a short jumper
  onto the nearest wall (or a spoke). Such a comb adds about 0.23 fF per µm of
  the net's finger against 0.08 for an open comb, and couples only to VSS. The
  target is 88 fF, above release 1.1's 80 fF, so that the short nets come nearer
  the long ones, whose runs now carry 91 to 100 fF of their own.

The cells, the netlist, the clock tree, the pins and the ring on TopMetal2 are
release 1.0's (``[frozen]`` of ``signoff/katydid_shield.toml``).

Attempts
--------

1. Walls as above with release 1.1's open combs (target 80 fF). ``disc[2]`` and
   ``disc[20]``, whose pads lie where the higher nets' runs pass, found little
   room: 49 and 24 fF against 96 fF on ``disc[17]``. The delay change spread
   50.4 ps (rise) and 56.9 ps (fall) against 32.5 ps; slew 0.1935 ns, fall less
   rise 13.1 ps. A DRC run on the gap alone (the kit's main deck on a clip of the
   GDS) found 68 markers: a spoke placed off the 5 nm grid, and stitching vias
   beside the crossing of the two edges' walls in the corner square. The
   coupling of this layout was not measured by field solution. Not taken.
2. Guarded combs, target 88 fF, spokes on a 10 nm grid, no stitches in the
   corner square. Every limit met. The clip DRC found 22 markers: a jumper's via
   landing reached 0.195 µm from the net's own pin entry. Rebuilt with both
   landings of these vias along the VSS finger; the clip DRC then found none
   (this run).

Results
-------

``make shield-measure-dr9`` on this layout::

   largest coupling share: 2.05% (disc[16]), limit 5%
   slew at the slow corner: up to 0.1935 ns (disc[17]), limit 0.2 ns
   slow to fast change of the rise delay: 0.1194 ns (disc[1]) to 0.1430 ns (disc[17]), spread 0.0236 ns, limit 0.0325 ns
   slow to fast change of the fall delay: 1.3451 ns (disc[1]) to 1.3698 ns (disc[17]), spread 0.0247 ns, limit 0.0325 ns
   fall less rise delay at the slow corner: 2.0910 to 2.0945 ns, spread 0.0035 ns, limit 0.0325 ns
   fall less rise delay at the fast corner: 0.8653 to 0.8671 ns, spread 0.0018 ns, limit 0.0325 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - release 1.0 (route-21)
     - release 1.1 (eco-01)
     - release 1.2 (shield-01)
   * - Largest coupling share, field solution
     - 5%
     - 41.9% (``disc[28]``)
     - 46.0% (``disc[14]``)
     - 2.05% (``disc[16]``)
   * - Slow-to-fast change, rise / fall, spread
     - 32.5 ps
     - 65.7 / 77.7 ps
     - 16.0 / 16.7 ps
     - 23.6 / 24.7 ps
   * - Fall less rise, slow / fast, spread
     - 32.5 ps
     - 23.0 / 10.6 ps
     - 2.7 / 1.3 ps
     - 3.5 / 1.8 ps
   * - Slew at the block's pin, slow corner
     - 0.2 ns
     - 0.200 ns
     - 0.189 ns
     - 0.1935 ns (``disc[17]``)

The extraction and the field solution do not agree on the nets' capacitance. The
field solution gives the nets with guarded combs 6 to 13.5% less than the
extraction (``disc[1]`` 56.5 against 63.6 fF) and the long nets up to 5.7% more
(``disc[17]`` 101.7 against 96.2 fF). The limits on slew and delay change are
judged on timing with the extraction, as for every release. As a cross-check the
36 nets' capacitances in the SPEF were scaled to the field solution's totals and
the delays measured again at both corners (a one-off run, not a make target)::

   slew at the slow corner: up to 0.2001 ns (disc[17]), limit 0.2 ns
   slow to fast change of the rise delay: 0.1146 ns (disc[1]) to 0.1466 ns (disc[17]), spread 0.0319 ns, limit 0.0325 ns
   slow to fast change of the fall delay: 1.3395 ns (disc[1]) to 1.3732 ns (disc[17]), spread 0.0337 ns, limit 0.0325 ns

On the field solution's capacitance, ``disc[17]`` misses the slew limit by 0.1 ps
and the fall spread misses by 1.2 ps. The margins of these two limits therefore
rest on the extraction being right. More load on ``disc[1]`` and less on
``disc[17]`` would widen both; neither was tried.

The coupling figures leave out the metal fill (coupling-01 found that fill
raised one net of release 1.1 from 4.8% to 9.1%). In release 1.2 the fill that
lies near a run is inside its walls.

Comb room at ``disc[20]``'s pin site in release 1.1
---------------------------------------------------

Release 1.1 left ``disc[20]`` at 65.4 fF, 178.9 µm of comb short, and its pin
site held less comb than those of ``disc[21]`` to ``disc[23]``. The cause was
traced by repeating the pin-site search of the planner that built release 1.1
(``flow/disc_load.py`` at 1e07473, whose routing statements for all 36 nets it
reproduces) with one blocker taken away at a time. The scripts were one-off and
are not kept in the repository; nothing was built or extracted.

The pin is on Metal2 at x 454.08 µm on the corner block's south edge, and the
comb's spine must lie within 6 µm of the block (y 367.48). Two things close that
band:

* The core grid's VSS strap on TopMetal1 (x 458.18 to 460.38) runs down across the
  gap to the ring. The planner of release 1.1 kept every comb shape 2.3 µm from
  every drawn shape on every layer, TopMetal1 included, so the spine stopped at
  x 455.88 and one finger fitted east of the pin.
* ``disc[19]``'s pad lies under ``disc[20]``'s pin site, and its first Metal2
  segment (x 441.975) crosses the whole gap to its run. Five fingers fitted west of
  the pin, and ``disc[19]``'s pad comb, planned first because that net was
  lighter, cut their length from 44.8 to 35.9 µm.

The site held 225.6 µm, against 422 to 515 µm at ``disc[21]`` to ``disc[23]``,
whose straps stand 9.4 to 17.8 µm from the pin. The straps alternate VDD and VSS
every 37.8 µm while the pins are 33.6 µm apart, so a strap's offset from a pin
repeats every nine pins. The pin sites of ``disc[18]``, ``disc[19]``, ``disc[27]``
and ``disc[28]`` have a strap over the pin line and hold nothing, but those nets'
pads lie under their own pins and their pad combs alone reached 80 fF.
``disc[20]`` needed its pin site most: it has the lowest track, every higher
net's run crosses its pad, and its pad site is the shallowest on the edge
(456.2 µm).

Without the TopMetal1 rule the search finds 527.1 µm at the pin site, more than the
178.9 µm missing; that this would have reached 80 fF is an estimate from the plan's
0.082 fF/µm. Without ``disc[19]``'s new wiring it finds 376.0 µm, too little alone.
In release 1.2 the planner leaves top-layer shapes out of the comb blockers when it
builds walls, so ``disc[20]``'s guarded comb lies under the
strap: eight fingers, 341.0 µm, no shortfall, 95.7 fF by the extraction.

Comb room of ``disc[1]`` in release 1.2
---------------------------------------

``disc[1]`` is the lightest net of this layout (63.6 fF by the extraction against
the 88 fF target, 103.3 µm of comb short) and sets the low end of the delay
change. The cause was traced the same way, with the planner of 8ae08ea, whose
plan and routing the trace reproduces byte for byte (one-off scripts, not kept;
nothing built or extracted).

``disc[1]``'s pad lies beside its own pin, so its track is the outermost and its
pin site holds nothing: the spine must sit on the 1.9 µm pin line, which its own
run and the block's margin cover. Its whole comb is at the pad site, where two of
the planner's rules take the room, and the walls take almost none:

* ``disc[2]``'s pin site is reserved 24 µm deep (y 439.14 to 469.74) although
  ``disc[2]``'s comb uses only the half above its pin line. A guarded comb tests
  each side's fingers as one rectangle, so every finger of ``disc[1]`` stops at
  21.07 µm. The upper side holds 11 fingers.
* The lower side has 43 free finger places, but the planner trims a side to the
  fingers still needed (five) before it looks for the VSS connection. The trimmed
  spine lies 22.2 µm from the nearest wall, beyond the jumper's 12 µm reach, and
  the TopMetal1 pad of a spoke must keep 3 µm from the wall spokes' pads and the
  upper side's own, which rules out every spoke line near it. The side is dropped.

A what-if plan without ``disc[2]``'s reservation for ``disc[1]`` gives it eight
fingers of 43.7 µm (356.6 µm, no net short) and leaves every other net's routing
and comb unchanged; by the plan's calibrated 0.236 fF/µm that is about 92 fF, an
estimate. ``disc[19]``, its twin on the south edge, escaped because its upper side
found no VSS connection and its lower side was then asked for 16 fingers; why the
upper side found none was not traced. The what-if was not built, extracted or
checked for DRC, and the release keeps the layout of 8ae08ea.

Sign-off
--------

signoff-08 is the whole run of ``signoff/katydid_shield.toml`` with ``--record``
on this layout in the worktree at af335ad (six jobs, 66 minutes beside a clean
clone's build)::

   PASS  frozen       8 of 8 items passed, 290 s
   PASS  routing      5 of 5 items passed, 572 s
   PASS  antenna      1 of 1 items passed, 84 s
   PASS  lvs          27 of 27 items passed, 1269 s
   FAIL  drc          3 of 6 items passed, 3739 s
   OPEN  slack        60 of 63 items passed, 228 s
   OPEN  electrical   19 of 28 items passed, 222 s
   SIGNOFF FAIL katydid_shield (not signed off): 27 passed; failed: drc; open: slack, electrical; not applicable: rebuilt, levels, faults, record

Check by check against signoff-07 (release 1.1): every check that passed there
passes here, and the open rows did not grow (``tdo`` setup -1.297 ns at the slow
corner, ``u_pad_tdo/pad`` 10.35 pF, AFil.g2 one window). ``drc`` fails on two
rules that release 1.1 passed::

   fail rule/M3.d: 4 of 'Min. Metal3 area (µm²) = 0.144' at (428.34, 343.67), (364.06, 358.64), (488.12, 328.25) and 1 more
   fail rule/M4.d: 4 of 'Min. Metal4 area (µm²) = 0.144' at (358.39, 361.64), (343.67, 443.16), (328.24, 488.48) and 1 more

Each marker is the landing between the two stacked vias that join a guarded comb's
VSS spine to its spoke (Via2 and Via3 on the south edge, Via3 and Via4 on the west
edge), 0.29 by 0.21 µm alone. The gap-only DRC clips had not shown these rules.
Frozen: cells added 0, removed 0, resized 0, moved 0; nets rerouted 37 (the 36
and VSS). Figures: hold +0.075 ns, power 172.5 mW, IR drop 1.00%, router
violations 0, wire 4,596,196 µm. The run's figures were not committed, since the
layout is to change.

A first run at a5266fc was stopped after ``frozen`` failed ``layer/TopMetal2``:
the configuration held TopMetal2 whole, and each TopVia2 of the walls' supply
connection brings its own landing on the ring. af335ad holds no metal layer whole.

The kit's extra rules, run once on this layout with ``--only drc``
(``signoff/katydid_shield_extra.toml``, drc-extra-02, 2716 s at three jobs), found
AFil.g2 and the same eight markers, and nothing of their own; on release 1.1's
layout (drc-extra-01) they found AFil.g2 alone.

``make signoff`` on a clean clone of af335ad (route-23) rebuilt release 1.0 and
release 1.1 byte for byte (their checksum steps passed) and this layout with the
worktree's DEF (SHA-256 688801a2...). Its own checks of this layout ran through
the power loads: DR-9 as above, readout skew 0.0388 / 0.0110 ns, utilization
51.48%, signal layers, burst 172.5 mW and parallel March 110.4 mW. It was stopped
in its sign-off step once signoff-08 had shown the DRC fault, so it is not a
release build.

8ae08ea adds a landing of 0.30 by 0.52 µm on the middle layer of each such stack
(``STACK_PAD`` in ``flow/disc_load.py``). In the rebuilt layout no Metal3 or Metal4
polygon in the gap is under 0.144 µm² (an own check on the GDS with KLayout, which
found the eight on the layout of af335ad), nothing else of the layer sits within
0.3 µm of a landing, and the DR-9 delays are those above. signoff-09 is the whole run with ``--record`` on the rebuilt layout (ten jobs, 45
minutes)::

   PASS  frozen       8 of 8 items passed, 225 s
   PASS  routing      5 of 5 items passed, 365 s
   PASS  antenna      1 of 1 items passed, 61 s
   PASS  lvs          27 of 27 items passed, 994 s
   OPEN  drc          3 of 4 items passed, 2433 s
   OPEN  slack        60 of 63 items passed, 120 s
   OPEN  electrical   19 of 28 items passed, 114 s
   SIGNOFF OPEN katydid_shield (not signed off): 27 passed; open: drc, slack, electrical; not applicable: rebuilt, levels, faults, record

Check by check against signoff-07, every check that passed there passes, and the
open rows are release 1.1's with its figures (``tdo`` -1.297 ns at the slow
corner, 10.35 pF, AFil.g2 one window); ``record`` is not applicable, since this
run wrote the configuration's first figures (``runs/signoff.csv``). Hold +0.075 ns,
power 172.5 mW, IR drop 1.00%, 37 nets rerouted, 0 cells changed.

Release 1.2 is not declared: ``make signoff`` on a clean clone of 8ae08ea and the
run with the release bars have not been made.

Not done
--------

* ``disc[1]`` stays about 24 fF short of 88 fF by the extraction (63.6 fF) and
  sets the low end of the delay change; its cause is traced above, and the
  planner was not changed.
* Slew and delay change on the field solution's capacitance miss by 0.1 and
  1.2 ps (above).
* The VSS bounce that the walls now couple into every net was not budgeted or
  measured (R4-5).
* The fill's share of the coupling was not measured on this layout.
