Merge tree pop left combinational (place-07)
============================================

The merge tree pops the winning slice's order buffer at the end of the round's fourth cycle,
straight from the root compare of the two level-two registers. It is the core's only
combinational path across the die (about 4.7 ns of logic at the slow corner with the slice's pop
logic), so we tried a root register: the level-two node and the root compare in one cycle, the
pop from the root register through one gate. The round stays at four cycles and every record
and pop keeps its cycle.

The placed timing did not call for it. With the pop as before, everything else equal to
place-06, the worst path from the level-two registers into a slice had 1.55 ns to spare, and
1.85 ns in the final run. The registered root gave 1.22 ns on its own placement, which is within
the spread between placements. We kept the merge tree unchanged and the round at four cycles.

.. list-table:: Slow corner after placement, func
   :header-rows: 1

   * - Run
     - Pop
     - worst path from the merge tree into a slice
     - clk
   * - place-06
     - from a root register
     - +1.22 ns
     - +0.42 ns
   * - place-07
     - combinational, as before
     - +1.55 ns
     - +0.51 ns
   * - place-10 (final)
     - combinational, as before
     - +1.85 ns
     - +0.96 ns

The clock tree will add skew between the east column and the bands; the pop is the first path
to look at if the core clock is missed after it.
