Measurements of the routed chip (measure-01)
============================================

This run takes the first measurements that sign-off does not make on the routed chip: the
readout clock skew of DR-8, the discriminator nets of DR-9, utilization by the
specification's definition, and the power of the two heavy loads. The layout is the one
that the flow wrote at 02:13 on 2026-12-24 from the working tree after commit 0f5205f
(``6_final.def``, MD5 75063534…, with the flow's ``6_final.spef`` and ``6_final.sdc``).
This is not route-06 of signoff-01. It has 59,042 standard cells against route-06's 57,012.
The inputs were copied aside before the flow ran again, and the power runs read a database
made from that DEF by ``scripts/def_to_odb.tcl``.

The targets are in ``scripts/measure.mk``. They are ``measure-dr8``, ``measure-dr9``,
``measure-utilization`` and ``power-loads``, and each reads ``FINAL_DEF``, ``FINAL_SPEF``
and ``FINAL_SDC``, which point at the flow's results by default. ``measure-cases`` runs the
three layout checks on ``tests/cases/measure_bad``, a small layout with one readout
register clocked through a long wire, a wire at single spacing beside ``disc[12]``,
unmatched corridor lengths and a nearly empty core. Each check failed there for the planted
reason (skew 0.833 ns, 0.210 um beside ``disc[12]``, lengths 67.5% apart, utilization
0.51%), and the case targets pass only when that happens. A missing file, an unread layout
or a connected driver without parasitics also fails each check.

Readout skew (DR-8)
-------------------

The skew is the spread of the rising ``clk`` edge's arrival at the clock pins of
``ro_phase``, ``ro_valid_q`` and ``ro_data_q[15:0]`` in ``u_core.u_formatter``, with the
flow's parasitics at each corner. The specification's readout budget carries OCV on the
pads alone, so the judged figure is taken without the constraints' 5% derates. The spread of
the late arrivals with OCV is printed beside it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Skew
     - Late arrivals with OCV
     - Limit
     - Result
   * - slow
     - 0.146 ns
     - 0.153 ns
     - 0.15 ns
     - pass
   * - fast
     - 0.062 ns
     - 0.065 ns
     - 0.15 ns
     - pass

The slow corner passes by 4 ps. The 18 registers hang on 12 different leaves of the tree
(``clknet_leaf_445`` carries ``ro_data_q[3:0]``, ``clknet_leaf_1546`` carries ``ro_phase`` and
``ro_data_q[9]``), not on the one leaf that the plan asks for. The earliest is ``ro_data_q[5]``
(3.799 ns) and the latest ``ro_data_q[4]`` (3.945 ns). Route-01 saw 0.076 ns on its own
database right after the clock tree, before routing and repair. The parasitics are the flow's single
extraction, read at both corners. Sign-off's slow corner uses maximum RC, which would
lengthen the wire delays, so the small margin may not hold there.

Discriminator nets (DR-9)
-------------------------

Every one of the 36 nets carries the ``disc_double_spacing`` rule (0.42 um on Metal2 to
Metal5, twice the layers' 0.21 um). The delay is the wire delay from the pad's ``p2c`` pin to
the corner block's pin, without OCV.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Figure
     - Target
     - Result
   * - Smallest spacing to another signal wire, outside tapers
     - 0.445 um (``disc[12]`` beside ``disc[11]``)
     - 0.42 um (double spacing)
     - pass
   * - Smallest spacing at pin tapers
     - 0.237 um (``disc[0]``)
     - default rule at pins
     - reported
   * - Routed length of the 20 corridor nets
     - 566 to 1,001 um, 43.4% of the longest apart
     - 10% (proposed, see below)
     - fail
   * - Routed length of all 36 nets
     - 73 to 1,001 um
     - none
     - reported
   * - Delay spread, slow corner
     - 0.9 to 28.8 ps, spread 27.9 ps
     - reported for calibration
     - reported
   * - Delay spread, fast corner
     - 0.9 to 27.8 ps, spread 27.0 ps
     - reported for calibration
     - reported

The specification asks for matched lengths but gives no tolerance. The check uses 10% of
the longest corridor net until the specification states a figure. The corridor nets are
not matched now. Each runs straight from its pad to the block, so its length grows with the
pad's distance from the corner, about 50 um per pad position. Their delays all stay under one
time bin of a record (T/256 = 32.5 ps).

The scan loads are not beside the pads. The scan-in buffers of ``disc[0]`` to ``disc[7]``
sit above the keep-out at y = 1,047 to 1,066 um, while their pads lie at y = 321 to 888 um.
So these nets carry branches of up to about 700 um along the west edge, and ``disc[0]`` is
892 um long where its path to the block is under 100 um. The scan enable gate of
``disc[8]`` sits at (631, 1,092) um with an antenna diode. The integration notes expect
these branches to leave next to the pad.

Utilization
-----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Figure
   * - Die
     - 2,686.96 × 2,687.14 um
   * - Core
     - 1,946.88 × 1,946.70 um at (370.08, 370.44), 3,789,991 um²
   * - Corner block keep-out
     - 674.40 × 676.62 um, 12.0% of the core
   * - Standard cells without fill and decap (no taps on this kit)
     - 1,054,838 um² in 59,042 cells
   * - SRAMs
     - 746,362 um² in 12 macros
   * - Utilization over the core outside the keep-out
     - 54.03% against 52% ± 1 (fail)

The floorplan was sized for 987,405 um² of final cells. The routed chip has 6.8% more, so
utilization lands two points over the target. The specification states no tolerance, so
the check uses one percentage point.

Power of the two loads
----------------------

Both loads ran through sign-off's own power check, each over a window that the bench now
prints as figures. The window of the saturating burst covers the 1,500 cycles in which every
discriminator toggles every cycle (``burst_start_ns`` to ``burst_end_ns``). The BIST window
runs from the TAP's start request to the last status read that still found the March busy
(``bist_start_ns`` to ``bist_end_ns``).

.. list-table::
   :header-rows: 1

   * - Load
     - Bench run
     - Window
     - Power
     - Macros
     - Pads
   * - Saturating burst
     - ``test=workload``
     - 900,402 to 912,877 ns (12.5 us)
     - 176.6 mW
     - 51.9 mW
     - 45.9 mW
   * - Parallel March C-
     - ``test=tap_bist``
     - 28,359 to 61,790 ns (33.4 us)
     - 114.1 mW
     - 34.8 mW
     - 9.6 mW
   * - Whole workload run
     - ``test=workload``
     - 0 to 1,074,559 ns
     - 99.6 mW
     -
     -

The saturating burst is the heavier load. On the same database the static drop at the burst
is 1.152% on VDD and 1.120% on VSS against 1.6%. The March was measured in the ``func``
and ``bist`` modes with the same result. Sign-off's configuration still names the whole
workload run without a window, which averages the burst with the long setup phases (99.6 mW
here, 95.2 mW on route-06).

Not covered
-----------

The BIST window ends at the last busy status read. It holds all of phase A (calibration
macros and queue port A) and about half of phase B (queue port B), so it overstates the
average of a whole March a little. The burst window leaves out the drain, in which the
readout stays full but the discriminators are quiet. Activity comes from a run without cell
delays, and the corner block's 20 mW is an assumption. The parasitics of DR-8 and DR-9 are
the flow's, at nominal RC, at both corners. IR drop at the BIST load was not run.
