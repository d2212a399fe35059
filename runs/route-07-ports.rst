Port budgets at the pins and repair on extracted wires (route-07 to route-17)
==========================================================================

signoff-01 failed sdc, constrained, crossings, clocks-related and electrical
items that the layout and constraints could mend. These eleven runs take the chip
from the RTL to the routed database each time, at five threads, and read it with
sign-off's slack, electrical, sdc, constrained, crossings and clocks checks alone.
route-17 is the routed chip of the next whole sign-off run (signoff-02).

Causes and fixes
----------------

Port budgets. At pads sign-off counts a port's budget from the clock's edge at its
pad. The constraints counted it from the registers' mean clock arrival, so every
ring, TAP and scan port read 1.3 to 2.3 ns short::

   ring_in: [1.794, 46.79] ns against the pin edge at slow_1p08V_125C (min at most 0, max at least 45)

The constraints now give plain ``-clock`` delays. This costs ``tdo`` the TCK
tree's latency (setup -0.66 ns became -2.19 to -2.34 ns, still DR-1) and asks for
hold at inputs that the functional repair does not see. The scan-in and scan enable
paths carry six delay cells each from scan stitching, ``ring_in`` is held 0.15 ns
earlier inside the flow's repair for shift, and ``bunch_rst`` keeps its asynchronous
bound in shift too. The 27 analog discriminator inputs are listed as analog ports.

Reset crossings. Synthesis folded the test-mode reset bypass into the clk reset
synchronizer's source logic, and the raw ``rst_n`` reached the slice run registers
through gates that case analysis on ``test_mode`` cannot close. Each bypass is now a
kit mux cell (``rtl/reset_mux.sv``), and crossings passes 15 of 15 from route-07 on.

Readout skew (DR-8). In route-07 the phase register and the readout registers sat
on leaves of different branches, 0.27 ns apart, and four readout outputs missed
the 1.2 ns window by up to 0.028 ns. From route-08 they hung on three buffers of
their own ahead of the tree, and the window was met, but the tree builder took each
buffer for a tree apart and the own skew script read 0.233 ns among the 18 at the
slow corner in route-11. In route-12 one buffer ahead of the tree drives all 18
(``flow/readout_clock.tcl``), and the tree builder balances them below it.

Routed limits. A stage after detailed routing repairs the tree and the limits on
extracted wires (the routed repair script under ``tools/``). It cleared the SRAM address pins
(1.307 ns against 0.595 ns in route-07) and the clock-pin slews (173 ps against
150 ps at the typical corner).

Room for tree and repair cells. Clock, hold and repair buffers join no placement
region, and the layout tool closes regions to every cell outside them, so these buffers go
to the free slots between region pieces. In route-12 hold delay cells of slice 4's
queue SRAM stood across the macro from its pins (1.04 ns slew against 0.6 ns), and
in route-13, with rows along the pin edges freed, 275 clock leaves stood more than
150 um from a register, some 450 um (249 ps clock-pin slew against 150 ps at the
typical corner). route-14 cut the regions every 80 um in place of 120 um, and
route-15 also widened the slots from 12 to 18 um. The tree builder's worst register
slew fell from 238 ps to 86 ps and its wire from 402 mm to 227 mm.

Discriminator nets. The own DR-9 script found in route-15 that repair had put a
buffer on ``disc[7]`` ahead of the corner block's analog input. The scan-in path
from that pad, with its six delay cells for shift, was timed against the functional
clock and came out long. Outside shift test_mode holds scan enable low, so the
scan-in paths are now false in func and bist (through the scan-in buffers' outputs;
a ``-through`` on the scan-in nets crashed OpenROAD's timer as it read the
constraints), and the 36 pad nets are marked do-not-touch at stitching (route-16).

SRAM outputs. From run to run one SRAM output or another came out 2 to 25% over
its 64 fF limit, because repair put its buffers for load where the wire ended, up
to 250 um along the macro. With the pin-edge rows free, a buffer beside every SRAM
output whose loads lie beyond 80 um stays beside its pin (route-17, 395 outputs).

Utilization. route-08 measured 54% against 52%, because the floorplan allowed 8%
growth from the scanned netlist and the chip grew 15%. The floorplan now allows
15% (route-09 on).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (worst, slow)
     - Other misses
   * - route-07
     - pin budgets, reset muxes, scan hold delay
     - -2.192 ns (``tdo``)
     - 4 readout outputs to -0.028 ns, ``ring_in`` hold in shift -0.017 ns,
       7 SRAM pins over slew, 6 clock pins at 173 ps
   * - route-08
     - readout branch, routed repair
     - -2.226 ns (``tdo``)
     - SRAM read path -0.098 ns, ``bunch_rst`` hold in shift -1.10 ns, one SRAM
       output at 94.5 fF, one TAP net 2% over slew
   * - route-09
     - core sized for 52%, a buffer beside each far SRAM output
     - -2.325 ns (``tdo``)
     - SRAM read path -0.612 ns, one SRAM output at 68 fF
   * - route-10
     - those buffers in their loads' region
     - -2.336 ns (``tdo``)
     - SRAM read path -1.056 ns at 114.9 fF, 6 readout outputs, recovery -0.027 ns
   * - route-11
     - no SRAM output buffers
     - -2.315 ns (``tdo``)
     - none but ``tdo`` and its pad's load (and the shift bound on ``bunch_rst``,
       which the constraints mended after the run); own skew script 0.233 ns
   * - route-12
     - one readout clock buffer
     - -2.205 ns (``tdo``)
     - 3 SRAM inputs of slice 4 over slew (1.042 ns); readout skew 0.036 ns
   * - route-13
     - four rows along each SRAM pin edge left out of the regions
     - -2.373 ns (``tdo``)
     - 16 clock pins at 249 ps (typical)
   * - route-14
     - region pieces of 80 um
     - -2.097 ns (``tdo``)
     - none but ``tdo`` and its pad's load
   * - route-15
     - slots of 18 um
     - -1.923 ns (``tdo``)
     - none but ``tdo`` and its pad's load; readout skew 0.018 ns slow,
       0.017 ns fast; utilization 51.05%; but ``disc[7]`` behind a repair buffer
   * - route-16
     - scan-in paths false outside shift, pad nets do-not-touch
     - -1.921 ns (``tdo``)
     - one SRAM output at 79.85 fF; no buffer on any discriminator net
   * - route-17
     - buffers beside SRAM outputs with loads beyond 80 um
     - -1.916 ns (``tdo``)
     - none but ``tdo`` and its pad's load; readout skew 0.017 ns slow,
       0.017 ns fast; utilization 51.57%

The SRAM output buffers of route-09 and route-10 were legalized up to 450 um from
their pins, so the stage of the tree that fed them and a long wire to the read
data registers came on top of the macro's 5.6 ns clock-to-output. They were
dropped, and came back in route-17 once the rows along the pin edges (route-13)
gave them room beside the pins.

Each run repeats exactly at five threads: route-11, route-15 and route-17 repeated
on the committed scripts (``make place route``) gave the same routed DEF byte for
byte.

Not checked in these runs: DRC, LVS, power, IR drop and the function checks; the
whole sign-off run that follows covers them.
