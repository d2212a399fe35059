Discriminator corridor and scan pads (dr9-01)
=============================================

Review row DR-9 asked for a corridor for the 20 long discriminator nets, double
spacing, matched lengths and a reported delay spread. route-17 met the spacing and
missed the 10% length match (43% apart). The measurement then in use took the wire
delay from the pad's output alone (28 ps of spread) and counted no coupling.

Cause
-----

Three things in route-17 worked against the review's concern, crosstalk that
calibration cannot remove.

* The scan-in buffers of ``disc[0]`` to ``disc[7]`` and the scan enable gate on
  ``disc[8]`` could not be placed beside their pads, which lie beside the corner
  block's keep-out. Legalization moved them above the keep-out, so these nine
  discriminator nets ran up to 700 µm along the west edge to reach them, and they
  carried switching logic nets beside them (up to 3.0 fF, 5.8% of ``disc[6]``).
* At double spacing the long nets ran beside each other over most of their length.
  The flow's extraction gives up to 19.8 fF between ``disc[15]`` and ``disc[17]``::

     measure_discriminator_nets: FAIL disc[15] couples 31.72% of its 77.4 fF to other nets (24.55 fF to discriminators, 0.00 fF to others, the largest disc[17] 19.754 fF), limit 5%

* The pad's own delay grows with its load, which the old measurement left out. From
  the pad's input, the delays spread 111 ps (rise) at the slow corner, not 28 ps.
  Calibration takes a fixed spread, but the spread changes between the corners.

Fix
---

The specification (Budgets and margins, Discriminator nets) now derives the limits
from the fine bin of T/32: one eighth of the bin for each error that calibration
cannot remove, which gives at most 5% coupling to all other nets, 0.2 ns slew at
the pin, and 32.5 ps for the spread of the slow-to-fast change of delay and of fall
less rise delay. Matched delay change replaces matched length.

* Scan-in k now comes from ``disc[9 + k]`` and scan enable from ``disc[17]``, all on
  the west edge above the keep-out. Each pad drives an AND gate with ``test_mode``
  and six hold delay cells beside it, which join the placement region of the
  nearest flop so that legalization keeps them there. Outside test mode the
  branches stay low. The first column of each chain runs towards its pad.
* ``flow/floorplan.py`` adds placement blockages 20 µm wide along the core's west
  edge (keep-out to the top of ``disc[17]``'s pad) and south edge (keep-out to the
  end of ``disc[35]``'s pad), beside the 50 µm gap in which the nets run.
* The non-default rule spaces the 36 nets ten times the minimum (2.1 µm) from every
  other wire. Twice the minimum with the new scan pads still gave 40.8%
  (``disc[14]``). Twelve times the minimum gave no extracted coupling at all,
  because the extraction's tables end at 2.52 µm, so that run proved nothing and
  the spacing was brought back inside the tables.
* ``make measure-dr9`` measures delay from the pad's input at both corners, slew at
  the pin and coupling from the flow's extraction. A second extraction with
  OpenRCX and the kit's rules was tried and dropped: it found no coupling on
  route-17's discriminator nets either, where the flow's extraction finds 20 fF.
  The bad layout gained a 4 fF coupling on ``disc[12]``, and
  ``measure-dr9-coupling-case`` passes only when that fails.

Results
-------

The routed chip is built from de58bee in this worktree with four threads. The
router left no violation. Lines from the reports::

   largest coupling share: 0.68% (disc[30]), limit 5%
   slew at the slow corner: up to 0.1894 ns (disc[13]), limit 0.2 ns
   slow to fast change of the rise delay: 0.0788 ns (disc[1]) to 0.1406 ns (disc[13]), spread 0.0618 ns, limit 0.0325 ns
   slow to fast change of the fall delay: 1.2935 ns (disc[1]) to 1.3676 ns (disc[13]), spread 0.0741 ns, limit 0.0325 ns
   fall less rise delay at the slow corner: 2.0711 to 2.0940 ns, spread 0.0229 ns, limit 0.0325 ns
   OPEN  slack        60 of 63 items passed, 141 s
   figures: period_ns=8.3167 setup_slack_ns=-1.9747 hold_slack_ns=0.074164

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - route-17
     - dr9-01
   * - Largest coupling to other nets
     - 5%
     - 31.7% (``disc[15]``)
     - 0.68% (``disc[30]``)
   * - Push-out estimate, slow corner
     - 12.5 ps
     - 67.9 ps
     - 1.6 ps
   * - Slew at the corner block's pin, slow corner
     - 0.2 ns
     - 0.180 ns
     - 0.189 ns
   * - Smallest spacing outside pin tapers
     - 0.42 µm
     - 0.550 µm
     - 2.121 µm
   * - Spread of the slow-to-fast delay change, rise / fall
     - 32.5 ps
     - 55.5 / 67.9 ps
     - 61.8 / 74.1 ps
   * - Spread of fall less rise delay, slow / fast
     - 32.5 ps
     - 22.3 / 9.6 ps
     - 22.9 / 10.5 ps
   * - Pad to pin rise delay spread, slow corner
     - taken by calibration
     - 111 ps
     - 124 ps
   * - Net lengths
     - none
     - 72.6 to 997.0 µm
     - 71.7 to 1,082.5 µm
   * - Scan branches on discriminator nets
     - beside their pads
     - ``disc[0]`` to ``disc[8]``, up to 700 µm
     - ``disc[9]`` to ``disc[17]``, gate beside the pad
   * - Utilization (``measure-utilization``)
     - 52% ± 1
     - 51.57%
     - 51.01%
   * - Setup / hold, sign-off slack
     - 0 / 0
     - −1.916 (``tdo``) / +0.027 ns
     - −1.975 (``tdo``) / +0.074 ns
   * - Readout skew, slow / fast
     - 0.15 ns
     - 0.017 / 0.017 ns
     - 0.007 / 0.007 ns

The scan shift simulation of the routed netlist passes all eight chains (1,157 to
1,158 flops, 4 lockup latches), the floorplan check and the placement checks pass
in every mode, and the placed netlist is proved equal to the RTL with
``test_mode`` held low. ``make measure-cases`` sees each of the four layout checks
fail on its planted fault. Sign-off's slack and electrical checks
(``--out build/signoff/dr9``) are open on ``tdo`` alone, as in signoff-02 (DR-1).

What remains
------------

The slow-to-fast delay change misses its limit, a little worse than route-17,
because ``disc[0]`` to ``disc[8]`` lost the scan branches that had loaded them.
The pads' loads now range from 6 to 92 fF, and the limit asks for about 40 fF. The
corridor cannot close that. Added load on the short nets or a driver beside each
pad would, and both change the corner block's inputs, so they wait for the analog
team. The figure stays in ``signoff/pending``. The corners include process, so the
figure overstates the drift in use, but the kit has no views that vary supply and
temperature alone.

At the wider spacing three nets leave the corridor. ``disc[13]`` reaches 36 µm
into the core, 16 µm past the cell-free strip, and ``disc[29]`` and ``disc[30]``
reach up to 136 µm into it, past slice 0's calibration SRAM to its pin edge, where
they pick up 0.1 and 0.6 fF from slice 0's nets. Global routing now
reports 429 overflowed edges against 2 in route-17, which detailed routing clears.
Utilization dropped from 51.57% to 51.01%, close to the lower bound. The synthesized
netlist is the same, and the fall comes from fewer repair cells, whose cause was
not traced. Coupling below the flow extraction's own threshold is not seen, and no
GDS, DRC, LVS or full sign-off was run on this layout.
