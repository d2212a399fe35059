Placement with the reset bound and the placed-design checks (place-13)
======================================================================

This run repeats place-10 on commit 6572966 with three changes that came from the
placed-design checks and early sign-off. The stitch now joins the supplies of the cells it
adds (2,746 supply pins of scan enable buffers, lockup latches and test muxes were on no
net). The scan-in pads disc[7:0] get a 45% input delay in func and bist, because the heads of
the chains were unconstrained endpoints there. The corner block is derated by 10% each way,
because its three Liberty views carry the same budget and sign-off takes that as a typical
view only.

The reset bound from rst_n was one core period and the worst judged path of place-10
(-0.38 ns). Only assertion travels that path, since release goes through the synchronizers
and is timed as recovery, so the bound is now two core periods with that reason written
above it.

.. list-table:: Worst setup slack, slow corner, func and bist alike
   :header-rows: 1

   * - Group
     - place-10
     - place-13
     - Endpoint now
   * - clk
     - +0.96 ns
     - +0.78 ns
     - u_slice_5.u_sram_cal.u_macro/A_DIN[7]
   * - reset bound from rst_n
     - -0.38 ns (8.3 ns)
     - +1.23 ns (16.6 ns)
     - u_slice_5.u_hit_capture.second_coarse[27]/RESET_B
   * - crossings (max delay)
     - +2.13 ns
     - +2.57 ns
     - u_ring_bridge.cal_re[2]
   * - ro_data window (ro_clk)
     - -4.33 ns
     - -4.25 ns
     - ro_data[2], not judged before the tree
   * - TDO (tck)
     - -0.37 ns
     - -0.26 ns
     - tdo, known conflict (DR-1)

Hold before the tree is -0.59 ns at the slow corner and -0.24 ns at the fast one. The chip
has 53,708 placed instances, pads included. The stitch made eight chains of 1,157 and 1,158
flops (0.09% apart) with 2 lockup latches and 1,348 scan enable buffers.

What passed on this database: the placed-design checks in func, bist and shift, the
floorplan check (8 passed, utilization not judged before the final layout), the equivalence
of the placed netlist with the RTL (test_mode held at 0, control rule off) and early
sign-off (lock, sdc, constrained, exceptions).

Not judged here: the readout window, which needs the clock tree, and everything after
placement.
