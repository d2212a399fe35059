Closure run: rows, TDO clock and routed repair on sign-off's corners (route-19)
===============================================================================

route-19 is the layout of commits ee07006 and 112f311 on the netlist of route-17,
run in a build folder of its own at five threads (3 minutes 18 s to the routed
database). It takes three changes at once, each with its own cause. Timing and
limits were read with ``signoff run --only slack,electrical,clocks`` on its routed
database, and the margins with ``make measure-margins`` on that run's extraction.

Rows beside the keep-out
------------------------

drc-03 left 22 pSD.k markers (minimum pSD area 0.25 µm²) on lone ``sg13g2_fill_1``
cells between the corner block's keep-out and slice 0's calibration SRAM. The
keep-out ended at x = 1058.88 µm and the SRAM's 40 µm halo at 1059.20 µm. Rows are
cut at the first whole site outside a halo, so each row beside the SRAM kept one
free site (1058.88 to 1059.36 µm), and the filler step put a one-site filler in it.
The floorplan script now places that SRAM with its halo reaching into the keep-out
(``cal_x`` snapped down), and the floorplan check holds every free row stretch to at
least two sites. On route-17's placement the check fails as it should::

   FAIL row stretches: 43 free stretches under 0.96 um: 0.48 um at (1058.88, 374.22); ...

and on route-19 it passes (``every free stretch of 857 rows holds at least 0.96 um``).
``make floorcheck-case`` pulls the keep-out back by one site in a copy of the placed
DEF and passes only when the check fails on it. DRC on route-19 was not run alone;
it is part of the whole sign-off run.

TDO clock branch (DR-1, attempts a and b)
-----------------------------------------

``tdo`` is launched on the falling edge of TCK and its budget counts from the TCK
pad. In route-17 the edge reached the TDO flop 0.73 ns after the pad's core pin,
through the balanced TAP tree and a local inverter. The TCK pad now stands beside
the TDO pad on the north edge, and after the tree is built one ``sg13g2_inv_4``
beside the TCK pad's core pin clocks both TDO flops; the tree's inverters that fed
them are removed. The pad's core pin carries 28.7 fF (26.7 fF before).

.. code-block:: text

   route-17                                          route-19
   0.2463  50.2463 v tck (in)                        0.2463  50.2463 v tck (in)
   0.8223  51.0685 v u_pad_tck/p2c                   0.8260  51.0722 v u_pad_tck/p2c
   0.7272  51.7957 ^ tdo flop CLK (tree, inverter)   0.0995  51.1717 ^ tdo flop CLK (u_tdo_clock_inv)
   0.3594  52.1551 ^ tdo flop Q                      0.3860  51.5577 ^ tdo flop Q
   4.5109  56.6660 ^ u_pad_tdo/pad                   4.5102  56.0679 ^ u_pad_tdo/pad
          -1.9160 slack                                     -1.3179 slack

The TDO flops were already beside the TDO pad in route-17, so attempt (b) gains
only the short branch from the TCK pad; attempts (a) and (b) are one run here.

Attempt (c) is judged from the pad's Liberty at the slow corner. Into 10 pF, the
data arc (``c2p`` to ``pad``) takes 4.21 ns rising and 4.05 ns falling with a
0.02 ns input edge, and the enable arc 4.19 ns and 3.65 ns, so the data arc is the
slower. Its input edge is 0.13 ns, which costs 0.02 ns over the sharpest edge the
table holds; the rest is the pad's drive into the board's 10 pF and its own
0.345 pF. No change in the core shortens that arc by more than a few picoseconds,
so no run was made for it. With no core delay at all, the port's driver, the TCK
pad and the TDO pad alone take 5.58 ns of the 4.75 ns that the 45% budget and the
uncertainty leave, so ``tdo`` cannot meet its budget with this pad into 10 pF at
the slow corner. The row stays in signoff/pending with the figure of route-19.

Routed repair on sign-off's corners
-----------------------------------

Sign-off extracts with the kit's rules and reads the slow corner with 12% more
capacitance and the fast corner with 12% less (its SPEF files carry ``*C_UNIT 1.12
PF`` and ``0.88 PF``). The routed repair had extracted at nominal with a fifth of
each limit in hand, and every layout change moved a few SRAM pins over their limits
at sign-off. It now extracts with copies of the rules scaled by 1.12 for the tree,
setup, slew and load (12% of each limit and 0.07 ns of setup in hand), and by 0.88
for hold.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, sign-off's extraction)
     - route-17
     - route-19
   * - setup on clk, func and bist
     - +1.129 ns
     - +0.878 ns
   * - slew, least share of the limit in hand
     - 10.5% (data pin of ``edge_coarse[0]``, slice 2)
     - 47.5%
   * - load, least share of the limit in hand
     - 19.6% (``A_DOUT[28]``, slice 2 queue SRAM)
     - 17.2% (``A_DOUT[4]``, slice 2 queue SRAM)
   * - ``tdo`` setup (DR-1)
     - -1.916 ns
     - -1.318 ns
   * - hold, every mode and corner
     - +0.027 ns
     - +0.073 ns
   * - electrical items failing
     - ``tdo`` pad load
     - ``tdo`` pad load
   * - cells, cell area, utilization
     - 57,895, 1,044,583 µm², 51.57%
     - 57,997, 1,045,637 µm², 51.60%

The route-17 margins were measured afterwards on signoff-02's extraction with the
same script. The setup figure is the worst path that ends on ``clk``, recovery
checks included; the slew and load figures leave out the output pads' board side,
which sign-off holds to the pads' tables.

Correction (margins-01)
-----------------------

The row "setup on clk, func and bist" (+1.129 ns on route-17, +0.878 ns on
route-19) is the first path of the timer's first path group. Where that group
is the asynchronous one, the figure is a recovery check and not data setup, and
the data setup margin can be smaller. Neither layout was measured again. The
script now prints data setup, recovery and the clock-gating enables apart
(runs/margins-01.rst).
