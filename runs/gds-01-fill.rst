Seal ring and density fill (gds-01)
===================================

The routed chip of route-06 is merged with the layouts of its cells, IHP's seal ring is
drawn at the die's edge by the kit's script, and ``flow/fill.py`` adds the fill inside the
ring. The kit's own fill script was not used, because its Activ step does not finish in
reasonable time on a die of this size. The corner block has no layout yet, so its cell
is empty in the GDS and its outline gets no fill on any layer.

The fill lays whole tiles on the filler datatype wherever they keep their distance from
drawn shapes: metal squares of 3.5 um and then 1 um on Metal1 to Metal5, squares of 6 um
on the top metals, and outside every cell 3.4 um Activ squares, each crossed by a GatPoly
bar with end caps, then small GatPoly bars where no square fits. It takes about 12 minutes,
mostly on Metal1 and Metal2.

The kit's density deck (``run_drc.py --density_only``) was run on the result. The first
fill kept 0.6 um off drawn metal on every layer and drew bars 1.4 um tall:

.. list-table:: Global density, kit deck
   :header-rows: 1

   * - Layer
     - Before fill
     - First fill
     - Limits
   * - Activ
     - 29.6%
     - 37.6%
     - 35 to 55%
   * - GatPoly
     - 10.1%
     - 14.5%
     - 15% at least
   * - Metal1
     - 26.5%
     - 47.6%
     - 35 to 60%
   * - Metal2
     - 16.2%
     - 42.8%
     - 35 to 60%
   * - Metal3
     - 34.1%
     - 49.1%
     - 35 to 60%
   * - Metal4
     - 36.2%
     - 51.3%
     - 35 to 60%
   * - Metal5
     - 34.6%
     - 53.0%
     - 35 to 60%
   * - TopMetal1
     - 28.5%
     - 44.1%
     - 25 to 70%
   * - TopMetal2
     - 21.3%
     - 49.0%
     - 25 to 70%

The deck failed GatPoly's global density (GFil.g) and the 25% minimum of Metal2 and Metal3
in 800 um windows over the east column (M2Fil.h in three windows, M3Fil.h in two, all
between x = 1600 and 2400 um). The figures before fill are measured inside the seal ring
and the deck's over the whole die, so they differ by about 2% of their value.

The second fill draws the bars 1.6 um tall and keeps Metal2 and Metal3 0.45 um off drawn
metal, near the rule's 0.42 um. The deck then reads GatPoly at 15.2%, Metal2 at 44.1% and
Metal3 at 50.5%, with the other layers unchanged, and passes every rule but M2Fil.h in two
800 um windows over the east column (x = 1600 to 2400 um, y = 800 to 2000 um), where the
placed logic and its vertical wires leave Metal2 no gaps of a whole tile.

Still failing: M2Fil.h in those two windows. Not checked: the other DRC rules, LVS and the
stricter antenna deck on this GDS, and density where the corner block's own layout will go.
