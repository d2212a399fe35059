First clock tree and route of the whole chip (route-01)
=======================================================

This run takes the placed database of place-13 through the clock tree, timing repair,
global and detailed routing, antenna repair and filler cells, each stage from the database
that the stage before saved. It decided the settings of these stages. Figures at the clock
tree and global route are the router's own estimates at the slow and fast corners. Figures
of the routed chip are from sign-off's slack and electrical checks on ``6_final.def``.

Settings
--------

The clock tree clusters 8 sinks at most under each leaf driver, since the kit's fanout
limit of 8 holds on clock nets too. Skew is bounded at 0.15 ns so that the tree builder
does not spend it on data paths, and the clock-pin slew is aimed at 0.15 ns at the slow
corner. After the tree the mode's constraints are read again, so that the port budgets
count from the mean arrival of the built tree, and only then is timing repaired. Hold
into the SRAMs gets 0.1 ns more than the flow's 0.03 ns margin.

The tree builder traced the core clock through the ring clock mux and built the ring
domain as a branch of the ``clk`` tree, balanced against it. So the ring tree and the
``clk`` tree arrive together in shift, which is what the plan asks (DR-10).

Global routing keeps 65% of Metal2 and 50% of Metal3 for pin access and 15% of Metal4 and
Metal5, set just before global routing so that placement is not changed by it. The 36
discriminator nets get double spacing. Filler cells without decap go in before detailed
routing.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency (slow)
     - Tree skew
   * - clk (ring domain included)
     - 9,317
     - 1,670
     - 2.25 to 2.83 ns
     - 0.57 ns
   * - tck
     - 149
     - 32
     - 1.31 to 1.82 ns
     - 0.51 ns

The tree builder reports the skew across the clock gates of the output FIFO, which it
reaches 1.1 ns before the last register. Among the phase register and the 17 readout
registers the arrivals spread by 0.076 ns at the slow corner and 0.030 ns at the fast
one, against the 0.15 ns of DR-8, and they lie at the mean arrival of the tree.

After repair at the tree only ``tdo`` missed setup (-0.82 ns), and hold was met at
+0.047 ns with 637 hold buffers. Global routing ended with one gcell edge one track over
its adjusted capacity, with free tracks left. The tightest area is the east column beside
the readout pads::

   [INFO GRT-9011] Tightest area (2145.6, 1641.6) (2174.4, 1670.4) um: 112% of what
   detailed routing can fill; 0.1% of the die is above 100%.

Timing at global route was again only ``tdo`` short (-0.74 ns). Shift mode read at global
route, from a separate session, had no hold miss (+0.036 ns at the fast corner), so no
hold repair in shift was needed on scan or crossing nets. Detailed routing closed with
no violations in its sixth pass, and the antenna repair added 4 diodes and 475 jumpers.

Routed chip
-----------

.. list-table:: Sign-off, slack and electrical on the routed DEF
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, fast
   * - func
     - -0.663 ns (tdo)
     - +0.395 ns
     - +0.528 ns
     - +0.037 ns
   * - bist
     - -0.663 ns (tdo)
     - +0.395 ns
     - +0.528 ns
     - +0.037 ns
   * - shift
     - -0.663 ns (tdo)
     - +1.386 ns
     - +2.392 ns
     - +0.037 ns

The readout window passes at every corner (worst output setup +0.395 ns on ``ro_data[9]``
at the typical corner, output hold +0.253 ns). TDO misses by 0.66 ns in every mode. The
tck pad passes a falling edge 2.3 ns later than a rising one, and TDO launches on the
falling edge, so most of the miss is the input pad (DR-1).

The electrical check failed. Apart from the pads' outside pins, which carry the 10 pF
board load against their own Liberty limits and need an entry under the sign-off
configuration's macro pins, about 40 pins inside the core were over their limits:

- 16 scan enable buffers over their load limit in shift (404 fF against 300 fF), and the
  scan enable pins of slice 1's capture flops over their slew limit (2.575 ns against
  2.507 ns). Repair had shrunk and rebuffered the stitched tree, because in the
  functional mode that it works in the scan enable nets are constant.
- SRAM data outputs over their 64 fF limit (148 fF at the worst) and two SRAM address
  pins over their 0.6 ns slew limit.

The chip has 55,817 standard cells (no fillers) of 1,022,413 um2. route-02 mends the
electrical misses.

Not checked here: DRC and LVS of the GDS, clock-pin slew and port skew by sign-off, the
spread of the discriminator nets' delays, and IR drop with the real pads as sources.
