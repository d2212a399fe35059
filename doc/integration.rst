=============================
Katydid-TDC integration notes
=============================

Katydid-TDC is delivered as a finished die with its pad ring, seal ring and fill.
The one part that the chip team does not design is the corner block, the analog
team's delay-locked interpolator and hit latches in the southwest corner of the
core. These notes describe the view of it that the layout is built against, the
pads and supplies, the discriminator wiring, and the views handed over with the
layout.


Corner block view
=================

``tdc_corner`` is a hard block of 616.32 × 616.14 µm placed at the southwest
corner of the core, inside the 12% keep-out. The project describes it with these
views, all written by one generator script in ``corner/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``corner/tdc_corner.lef``
     - Outline, pins and obstructions (CLASS BLOCK)
   * - ``corner/tdc_corner_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing per corner: outputs 3.33 ns (40% of the period) after ``clk``,
       inputs with 2.91 ns (35%) of setup, and the assumed power
   * - ``corner/tdc_corner_model.sv``
     - Behavioural model for simulation, which stamps the first transition of
       each discriminator in a cycle as Katydid-TDC interface, Cycle-exact
       timing describes. While ``cb_rst_n`` is low it reports no edges and
       holds ``cb_lock`` at 0, which it raises again 8 cycles after the release.
   * - ``rtl/tdc_corner.sv``
     - Port-only stub, so that synthesis treats the block as a black box

The outputs of slices 1 to 5 leave on the north edge (Metal2), grouped by slice,
with the clock and control pins at the east end of that edge. Slice 0's outputs
leave on the east edge (Metal3), above the height of slice 0's macros. The analog
inputs face their pads, ``disc[17:0]`` on the west edge (Metal3) from the south
up and ``disc[35:18]`` on the south edge (Metal2) from the west, at a pitch of
33.6 µm. Metal1 to Metal4 are obstructed over the whole block. Metal5 is
obstructed except for VDD and VSS stripes (6 µm wide, 37.8 µm pitch) that the
core grid's TopMetal1 straps land on, so the grid's Metal5 straps stop at the
block's edge.

We assume that the block draws 20 mW (about 17 mA from the 1.2 V core supply),
which the Liberty files carry as leakage so that the power and IR-drop analysis
sees it. The figure is an assumption and will be replaced by the analog team's
figure, together with their own LEF, Liberty and internal IR-drop result. The
block's internal drop adds to the chip grid's drop at the block's supply stripes,
so the requirement's 2% per rail at 1.25 times the heavier load is shared. The
grid drops 1.00% on VDD and 0.97% on VSS at the heavier load (signoff-03), 1.25%
and 1.21% at 1.25 times it, which leaves the block at most 0.75% on VDD (9 mV) and
0.79% on VSS (9.5 mV) of its own drop at 1.25 times its heavier load
(specification, Budgets and margins, IR drop).


Activ inside the corner block
=============================

The kit's rule AFil.g2 asks for at least 25% Activ in every 800 × 800 µm window,
stepped by 400 µm from the die's lower left corner. The keep-out from (370.08, 370.44)
to (1045.92, 1047.06) µm in releases 2.2 and 2.3 ((1045.44, 1047.06) µm in releases 2.0 and
2.1, (1058.88, 1062.18) µm in releases 1.0 to 1.3) is reserved for the corner block, so our fill puts no Activ
or GatPoly in it, the ring around the block's outline included. Outside the keep-out,
every window under 28% Activ is filled as densely as the filler rules allow.

One window, from (400, 400) to (1200, 1200) µm, is 68% keep-out. The layout outside
the keep-out gives it 13.9%, and even Activ over every free square micron there would
give only 14.3% (route-20, ``scripts/activ_coverage.py``; the method is in
runs/afil-01.rst). The rest must come from the block's own layout:

.. list-table::
   :header-rows: 1

   * - Window (µm)
     - Block area in the window
     - Activ the block must bring
   * - (400, 400) to (1200, 1200)
     - 343,970 µm² (586.4 × 586.6 µm)
     - 71,000 µm², which is 20.7% of that area

We therefore ask for at least 21% of the block's area as Activ, counting drawn
Activ and the block's own Activ filler. It must not sit mainly in the 30 µm strips
along the block's west and south edges, which lie outside that window. Every other
window that overlaps the keep-out reaches 29.8% or more without the block, and the upper
limits (65% per window, 55% over the die) leave plenty of room above 21%. The
figures hold for route-20 and releases 1.0 to 1.3, which share its layout. On the
outline of releases 2.2 and 2.3 the same window is 65% keep-out, the layout outside
it gives 15.0% (ceiling 15.6%), and the block must bring 18.5% Activ of its area in the
window (release 2.0: 15.2%, 15.7% and 18.3%), so the request of 21% covers every
release (``scripts/activ_coverage.py`` on the filled GDS of ``make release-2.3``).


Pads
====

The die has 84 pads, 22 on the west, south and east edges and 18 on the north
edge. The discriminator pads sit on the west and south edges beside the corner
block, ``disc[0]`` to ``disc[7]`` and ``disc[18]`` to ``disc[25]`` close to it with
short nets, and the rest reach it through the corridor. ``disc[9]`` to
``disc[17]`` are also scan-in 0 to 7 and scan enable in test mode, so they sit
above the keep-out. The readout is on the east edge facing the merge and output
column, with ``ro_clk`` in the middle of its group and an I/O supply pair beside
it. The slow control is on the north edge, with ``clk`` near the middle of the
die and ``tck`` beside ``tdo`` (see TDO timing). Every edge has a core supply
pair and an I/O supply pair, and fillers between its pads.

The table below is generated from the floorplan script by
``scripts/pad_list.py`` (``make pad-list``), and ``make pad-list-check`` checks it
against the routed DEF. Positions are in µm from the die's lower left corner,
and the origin is the pad cell's placed corner. ``make handoff`` also writes the
list as ``pads.tsv`` with each bond pad's centre. The pad cells and directions are
given in Katydid-TDC interface, Pads.

.. include:: pad_list.rst


Supplies
========

The core runs from VDD at 1.2 V through five VDD and VSS pad pairs, one on each
of the west, south and east edges and two on the north edge. The pads feed the
core ring, two TopMetal2 lines of 10 µm 5 µm apart with VSS inside, and the grid
of Metal5 and TopMetal1 straps carries the supply over the whole core, the SRAMs
included. The I/O ring runs from IOVDD at
3.3 V through four IOVDD and IOVSS pairs, one on each edge. The heaviest I/O load is the
18 readout outputs into 10 pF each, which is why the east edge has its I/O pair in
the middle of the group.

Static IR drop is held to 1.6% per rail at the heavier of a saturating burst and a
parallel BIST. Both workloads come from the testbench as activity files. The
corner block's 20 mW is added to both.


Discriminator corridor
======================

Only about eight pads on each of the west and south edges lie beside the 616 µm
corner block. The other ten discriminator nets of each edge (``disc[8]`` to
``disc[17]`` and ``disc[26]`` to ``disc[35]``) reach the block with up to about
1,000 µm of wire, in the 50 µm gap between the pad ring and the core. Placement
blockages keep every cell out of a 20 µm strip of the core beside the gap, from the
keep-out to the far edge of the pads of ``disc[17]`` and ``disc[35]``, so no local
wiring of the core runs beside these nets.

Calibration removes each discriminator's fixed delay, so the lengths need not
match. The specification (Budgets and margins, Discriminator nets) derives what it
cannot remove and sets the limits: coupling to other nets, slew at the block's
pin, the change of delay between the slow and fast corners, and the difference of
fall and rise delay. After routing, ``make measure-dr9`` holds the 36 nets to these
limits: the coupling by a field solution of the wiring's cross-sections
(``make measure-coupling``, runs/coupling-01.rst), the slew and delays by timing at
both corners on the flow's extraction.

In test mode ``disc[9]`` to ``disc[16]`` also feed scan-in 0 to 7 and ``disc[17]``
scan enable, each through an AND gate with ``test_mode`` and six hold delay cells
placed beside its pad, above the keep-out. The branch leaves the discriminator net
at the pad and stays low outside test mode. ``disc[0]`` to ``disc[8]`` reach the
corner block alone.

Release 1.0 missed the drift limit: the pads' loads ranged from 6 fF beside the
keep-out to 98 fF at the far end of the corridor, and the delay change spread 65.7
and 77.7 ps between the corners against 32.5 ps (dr9-01, route-21). Release 1.1
rewires the 36 nets in the gap by a scripted ECO on release 1.0's routed database
(``flow/disc_load.py``, ``flow/eco_disc_load.tcl``; runs/eco-01.rst):

* Each net leaves its pad straight across the gap, runs along it on a track of its
  own and enters the block's pin straight. A net's track lies nearer the core than
  those of the lower nets whose runs pass its pad, so no two discriminator nets
  cross; only the first segments of ``disc[9]`` to ``disc[16]`` cross the higher
  nets' runs on their way to the scan gates. Tracks are 2.4 µm apart, and
  neighbouring runs alternate between Metal4 and Metal2 on the west edge and
  between Metal3 and Metal1 on the south edge, so that runs on one layer stand
  4.8 µm apart.
* A comb of wire on the net's own layer, across its first segment beside the pad
  and across its last segment beside the block's pin, brings each net to 80 fF.
  Every finger keeps 2.3 µm from every shape of every other net on every layer.
  ``disc[20]`` reaches 65 fF, where the gap has no more room; ``disc[17]`` and
  ``disc[35]`` carry 83.4 and 85.1 fF of their own.
* The first segments of ``disc[9]`` to ``disc[16]`` reach their scan gates over a
  Metal5 bridge, so that each gate's input sees only its own branch while Metal2 to
  Metal4 are etched (the pad's output pin carries no diffusion area in its LEF).

With the loads matched the delay change spread 16.0 ps (rise) and 16.7 ps (fall)
over the 36 nets. But by field solution the runs of release 1.1 coupled up to 46%
of a net's C to the runs beside them (release 1.0 up to 42%), which its extraction
booked to ground (coupling-01).

Release 1.2 rewires the nets again by the same path (``make shield``,
runs/shield-01.rst):

* Each run lies on the layer of the pad's first segment and of the pin, Metal3 on
  the west edge and Metal2 on the south edge, in release 1.1's track order at a
  pitch of 2.96 µm, so that the 16 tracks of an edge fill the gap.
* VSS walls on the run's layer and the layers above and below stand 1.48 µm off
  both sides of every run. From release 2.0 on, the wall on the core's side of the
  innermost run stands 2.0 µm off wherever that line is free on all three layers,
  which lowers the capacitance of the longest runs by about 6%. The walls are stitched by vias every 5 µm and joined to the
  core ring's VSS strap on TopMetal2 by spokes every 60 µm (Metal5 on the west edge,
  Metal4 on the south edge) through TopVia1, a TopMetal1 pad and TopVia2.
* Guarded load combs beside pads and pins, with the net's fingers between VSS
  fingers 0.24 µm away, bring the short nets to 88 fF. In release 1.2 ``disc[1]``,
  at the corner, reached only 64 fF, because the pin site held for ``disc[2]``
  shortened its fingers; release 1.3 lets its comb into the side of that site
  that ``disc[2]`` leaves free, and it reaches 94 fF. The longest nets carry up to
  96 fF of their own.

In release 2.3 coupling is at most 2.71% (``disc[15]``), the slew 0.1897 ns, the
delay change spreads 5.8 ps (rise) and 5.6 ps (fall), and fall less rise 1.2 ps
(release 2.0: 2.07%, 0.1897 ns, 5.7, 5.4 and 1.2 ps; release 1.3: 2.05%,
0.1935 ns, 7.9, 7.3 and 1.1 ps). On release 1.3 the field
solution gave the combed nets about 11% less capacitance than the extraction and
the long ones up to 6% more. With its capacitance in place of the extraction's, the slew is 0.1947 ns
(``disc[35]``) and the spreads are 14.5 and 14.7 ps in release 2.3, so every limit holds on either
capacitance (release 1.3 reached 0.2001 ns on ``disc[17]`` there). Most of each
net's capacitance is now to VSS, so a bounce of the core's VSS during an edge moves
it; that is not budgeted.

Metal fill stays out of the discriminator wiring. The filled GDS carries no metal
fill on Metal1 to TopMetal2 within 25 µm of any run, comb, wall or spoke of the 36
nets (``flow/fill.py --no-fill-routing``, 0.30 mm² on each layer), which is the
field solver's window, and DR-9 is measured on the filled GDS. Floating fill over
and under the walled runs, as the fill of release 2.0's first build put it there,
raised ``disc[35]`` from 98.9 to 108.7 fF and its slew on the field solution's
capacitance to 0.2064 ns, over the 0.2 ns limit (runs/release-2.0.rst). Chip
integration must not add metal fill in that corridor; the fill's keep-out is not
drawn as a layer in the GDS.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` from the final routed
database (``6_final.odb``) and the GDS that sign-off reads. The layout tool writes
each LEF, SPEF and Liberty file in a session of its own, with one corner loaded,
so that no view mixes the delays of two corners. ``SOURCE.txt`` names the commit
and the checksum of the database, and ``scripts/check_handoff.py`` checks that
every file is there and that the LEF and every Liberty file carry all 66 signal
ports of the netlist. The released views are those of ``make signoff`` on a clean
clone of release 2.3 (route-43, runs/release-2.3.rst), whose ``SOURCE.txt`` names
commit e3898d7 and database 66667e856d0bc85e, the checksum of the worktree's build
(route-42). Its GDS keeps metal fill out of the discriminator corridor.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``gds/katydid.gds``
     - Full die with pad ring, seal ring and metal fill, with the SRAM, pad and
       corner block cells merged in. The corner block is an empty outline.
   * - ``lef/katydid.lef``
     - Abstract of the die (``katydid_top``, 2688.88 × 2690.92 µm), the 66 signal
       pins and the supply pins on their TopMetal2 bond pads, and every layer
       obstructed over the die
   * - ``lib/katydid_MODE_CORNER.lib``
     - Timing of the chip's pins in the func, bist and shift modes at the slow,
       typical and fast corners (nine files), from the mode's constraints and
       the SPEF of the corner's RC. The board's driver is left out of the arcs.
   * - ``netlist/katydid.v``
     - Final Verilog netlist with the eight scan chains, the lockup latches,
       the 84 pad cells and the ``u_corner`` instance
   * - ``spef/katydid_max.spef``, ``_nom``, ``_min``
     - Parasitics of every routed net, extracted with the kit's rules scaled by
       1.12, 1.0 and 0.88, as sign-off pairs them with the slow, typical and fast
       corners
   * - ``sdc/constraints/``
     - The constraints as sign-off reads them: ``func.sdc``, ``bist.sdc`` and
       ``shift.sdc`` with the files that they source, read from ``sdc/``
   * - ``corner/``
     - The corner block's LEF, Liberty at the three corners and its model, as
       committed
   * - ``pads.tsv``
     - The pad list of the Pads section, with each bond pad's centre
   * - ``vectors/``
     - ``scan_chains.vec``, ``bist_tap.vec`` and ``bist_tap_fault.vec``, made
       from the final netlist and played back on it (Katydid-TDC test vectors)

The timing model leaves out the readout's multicycles and the bounds of the
clock crossings inside the die, so the readout window against ``ro_clk`` must be
timed with the constraints, not with the model alone. The model's
``voltage_map`` also gives the I/O supply the corner's core voltage. ``tdo``
appears as a plain output with its arcs from the falling edge of ``tck``, without
the enable and disable arcs of its tri-state pad. The outputs carry the pad
cells' own load limits (2.6 pF on the 30 mA outputs, 2.1 pF on ``ring_out`` and
0.7 pF on ``tdo``), which lie below the board's 10 pF, the load that the
constraints and sign-off use.

The scan vectors check chain integrity only: every chain shifts a flush and a
random pattern from its scan-in pad to its scan-out pad at 20 MHz. No stuck-at
or transition pattern set is generated, so production test still needs one from
an ATPG tool, with capture cycles on the same chains, before the chip has a
fault coverage figure. The BIST vectors run March C- on all 12 macros and read
MBIST_STATUS at 10 MHz ``tck``, for a good chip and for one injected fault.


TDO timing
==========

1149.1 requires TDO to change on the falling edge of TCK, and the host samples it
on the next rising edge. With 45% of the 100 ns period outside the chip, the pad
must drive 10 pF within 5 ns of the falling edge. The fastest tri-state pad of
the kit takes about 4.1 ns into that load at the slow corner before the input pad,
clock tree and flop are counted, so the two requirements conflict. TDO is built as
fast as the kit allows and timed against the budget as written. If it misses, the
miss is listed with its figure. A board that loads TDO with less than 10 pF, or a
host that samples TDO later in the period, removes the conflict.

The TCK pad stands beside the TDO pad, and one inverter beside the TCK pad's core
pin clocks the TDO data and enable flops, which sit beside the TDO pad, outside the
balanced TAP tree. The TCK pad drives only that inverter and one small buffer ahead
of the TAP tree's root, and the flops drive the TDO pad's pins with no buffer
between. On release 2.3's layout (signoff-18) TDO then misses by 1.29 ns at the slow
corner: the TCK pad takes 0.81 ns, the inverter and flop 0.47 ns and the TDO pad
4.51 ns into 10.34 pF, the board's 10 pF and its own pin, with the constraints' 5%
derate. A
host that samples TDO 1.5 ns later than the 45% budget allows would meet it. The
load would have to fall to about 1.3 pF for the budget to hold as written.
