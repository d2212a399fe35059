Reset synchronizers per slice (place-05, place-08)
==================================================

The clk-domain reset left one synchronizer and fanned out to about 10,000 RESET_B pins over the
whole die. The bound from the rst_n pad (8.3 ns, constraints) covers the pad, the
synchronizer's clear arc and the tree; in place-04 it failed by 3.31 ns, and the release from
the synchronizer ran through the same tree.

Each slice now has its own two-flop synchronizer with its own test-mode bypass, in the clock
and reset block, and the central one serves the rest of the clk domain. The release cycle is
unchanged: every synchronizer has two stages from the same source. A release that meets a
clock edge may free one slice a cycle apart from the others, which is harmless because every
slice is still stopped then (TABLE_LOADED is clear after any reset).

.. list-table:: Slow corner after placement, func
   :header-rows: 1

   * - Run
     - Reset
     - reset bound from rst_n
     - release from the synchronizers
   * - place-04
     - one synchronizer
     - -3.31 ns
     - not listed
   * - place-05
     - one per slice
     - +0.31 ns
     - not listed
   * - place-10 (final)
     - one per slice
     - -0.38 ns
     - +1.41 ns

The tree is still built as a chain along each net. In the final run 13 buffers carry rst_n from
the north pad to slice 3's reset mux (2.7 ns) and 34 more reach its far flops (5.1 ns)::

   rst_n (in)                                               0.297
   u_pad_rst_n/p2c (sg13g2_IOPadIn)                          0.566
   ... 13 buffers
   _2386_/X (sg13g2_a21o_2)                                  3.313
   ... 34 buffers, fanout 1 to 3
   u_core.u_slice_3.u_cal_lookup.add_threshold[0]$_DFF_PN0_/RESET_B   8.426
   max_delay 8.300, recovery 0.257, slack -0.383

In place-08 we stripped the buffers of every reset net with more than 100 pins after global
placement and built a tree that splits the loads by place, at most eight a buffer. Repair then
put slew buffers on the long branches, the bound came out at +0.15 ns against +0.13 ns
without it, and a macro output path fell to -0.72 ns, so the script was dropped. Tried again on
the final flow (place-12), it took the bound from -0.38 ns to -0.09 ns, but an SRAM read
register then fell to -0.49 ns behind a one-unit buffer, so it stays out.

Still open: the bound from the pad is within about 0.4 ns either way, depending on placement.
A reset tree built with the clock tree, or a bound set from the 500 ns minimum reset pulse
rather than one core period, would settle it.
