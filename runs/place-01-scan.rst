Scan in the placement flow (place-01)
=====================================

The flops are swapped for scan flops at the end of the floorplan and the chains are stitched
by location at the end of global placement. Until stitching, every scan flop reads a low tie on
SCD and SCE. With sixteen flops on one tie, each tie net had 32 pins, four times the kit's
fanout limit, and timing-driven placement buffered every one of them. Stitching then left 3,215
buffers driving nothing and stopped on the first tie::

   [ERROR FLW-0713] scan_stitch: scan_tie_0 still has loads

We now give each tie four flops (eight pins), and the stitch sweeps any buffer left without
loads before it removes the ties. After that the stitch reported::

   scan_stitch: 9190 flops in 8 chains of 1148 to 1149 (0.09% apart)
   scan_stitch: 4 lockup latches, 1318 scan enable buffers, 237290 um of chain wire
   scan_stitch: 0 of 16 clock gates put on test_mode, 2298 ties and 0 buffers removed, 0 ties kept for other loads

Repair later buffers some chain hops that share a long net with functional loads, so the
floorplan check now follows a chain through buffers and fails a hop that inverts.

.. list-table:: Slow corner after placement, func
   :header-rows: 1

   * - Group
     - place-00 (no scan)
     - place-01 (scan)
   * - clk
     - -0.58 ns
     - -0.40 ns
   * - reset bound from rst_n
     - -1.13 ns
     - -1.60 ns
   * - ro_data window
     - -3.87 ns
     - -4.25 ns
   * - TDO
     - -0.28 ns
     - -0.27 ns

The calibration read was already registered in this run (see the ring bridge commit), which
moved the worst core-clock path to the BIST address logic. The reset got worse with the larger
cells. Not checked here: the shift simulation of the stitched chains.
