Clock-gated layouts of release 2.0 (route-26 to route-29)
=========================================================

These runs took the clock-gated RTL through the base flow on the re-derived outline.
Each ran synthesis, placement, the tree and routing in a build folder of its own
(5 to 8 minutes on six threads), and sign-off's ``slack``, ``electrical`` and
``clocks`` checks read the routed DEF through ``scripts/def_to_odb.tcl``. None of
them carries the discriminator wiring of the change stage yet.

The outline
-----------

At the first synthesis the gated RTL has 739,717 um2 of standard cells in 38,753
cells (release 1.3: 783,196 um2 in 44,857). At release 1.3's outline the estimate
of the routed chip gives 50.6% utilization, outside 52% plus or minus 1, so the
floorplan script derived the outline again by the specification's rule (square core,
keep-out at 12% of it, the die the larger of the core's and the pad ring's). It does
so from the synthesized netlist on every run, so the pad ring and the macro places
follow without an edit.

.. list-table::
   :header-rows: 1

   * - Outline
     - Release 1.3
     - route-29
   * - Core
     - 1,986.24 x 1,988.28 um
     - 1,948.32 x 1,950.48 um
   * - Keep-out
     - 688.80 x 691.74 um
     - 675.36 x 676.62 um
   * - Die
     - 2,726.32 x 2,728.72 um
     - 2,688.40 x 2,690.92 um
   * - Utilization (routed)
     - 51.48%
     - 52.09%

Runs and results
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, synthesis
     - Cells (synthesized, um2)
     - Standard cells routed (um2)
     - Against release 1.3
     - Sign-off misses (slack, electrical, clocks)
   * - route-26
     - 0db648c, medium effort
     - 739,717
     - 1,008,200
     - -3.2%
     - ``tdo`` setup -1.323 ns and its pad load (DR-1) only
   * - route-27
     - 0db648c, high effort
     - 730,015
     - 998,366
     - -4.1%
     - ``tdo`` (DR-1); removal in shift from ``rst_n`` at 61 to 162 endpoints (-0.403 ns
       slow, -0.235 ns fast); slew at slice 4's queue macro ``A_ADDR[6]``, 0.685 ns
       against 0.595 ns
   * - route-28
     - fd9d2c4, medium effort
     - 731,123
     - 998,825
     - -4.1%
     - ``tdo`` setup -1.405 ns and its pad load (DR-1) only
   * - route-29
     - fd9d2c4, high effort
     - 723,232
     - 995,264
     - -4.4%
     - ``tdo`` setup -1.330 ns and its pad load (DR-1) only

route-29 is the layout that the change stage builds on. Its own measurements on
sign-off's extraction: setup on ``clk`` 2.255 ns or more at every endpoint in func and
bist at the slow corner (0.05 ns asked), 23.3% of the slew limit and 13.0% of the
load limit in hand (10% asked), readout skew 0.0353 ns slow and 0.0138 ns fast
(DR-8, 0.15 ns), hold +0.078 ns at the fast corner.

route-27 shows a weakness that gating brings to shift mode. In test mode every reset
comes straight from the ``rst_n`` pad through the bypass muxes, and the flow repairs
only the functional mode, in which that path does not exist. A gated leaf is about
0.25 ns later than an ungated one, so a short reset path to a gated flop can release
too early for its clock. route-26, route-28 and route-29 pass with 0.15 ns or more at
the fast corner, by placement and not by design. A delay on the test-only net from
the pad to the bypass muxes would make this robust. It was not built.

Standard-cell area
------------------

Release 2.0 asks for a standard-cell area at least 5% below release 1.3's 1,041,322
um2, which is 989,256 um2 at most. Three attempts missed it:

1. route-26: the gated RTL as reviewed, 3,798 hold multiplexers gone with 292 gates.
2. route-27: synthesis at high effort on the same RTL, 1.3% less at synthesis.
3. route-28 and route-29: the remaining 919 hold multiplexers taken into gate
   enables as well, among them the order buffer's 600 (commit fd9d2c4).

The best figure is route-29's 995,264 um2 (-4.4%). The cause is in the split of the
routed cells by kind:

.. list-table::
   :header-rows: 1

   * - Kind (um2)
     - Release 1.3
     - route-29
     - Change
   * - Flip-flops and lockup latches
     - 596,738
     - 601,577
     - +4,839
   * - Clock gates
     - 494
     - 9,192
     - +8,698
   * - Clock tree buffers
     - 31,975
     - 36,455
     - +4,480
   * - Hold buffers
     - 11,070
     - 15,642
     - +4,572
   * - Repair, scan and port buffers
     - 92,128
     - 86,565
     - -5,563
   * - Logic
     - 308,918
     - 245,833
     - -63,085

The logic shrank by a fifth, but 60% of the area is the 9,500 scan flops, which
gating leaves as they are. Synthesis had folded most hold multiplexers into
AND-OR-invert gates with their neighbours, so one multiplexer that goes saves 7 to
10 um2 and not the 18.1 um2 of a separate cell. The gates and the subtrees under
them, the later clock at the gated leaves (more hold buffers) and a few upsized
flops take back a third of the saving. The miss stands as a listed item with this
figure.

Correction (margins-01)
-----------------------

The "setup on ``clk`` 2.255 ns or more at every endpoint" of route-29 above is the
worst recovery check, at ``u_core.u_slice_4.u_hit_capture.g_disc[2].head[10]$_DFF_PN0_/RESET_B``.
On release 2.0's database, which is route-29 with the discriminator wiring of
the change stage, data setup on ``clk`` has +0.576 ns at
``u_core.u_slice_4.u_hit_capture.g_disc[5].head[3]$_DFF_PN0_/D`` and the
clock-gating enables +0.750 ns at that slice's ``g_disc[5].u_gate_head``, at the
slow corner in func and bist (runs/margins-01.rst). route-29's own database was
not measured again.
