Fill on the drawing grid, and the corner block kept clear (gds-02)
==================================================================

The first whole sign-off run failed the DRC deck on 11 rules, and all but one of them came
from our fill. This run mends ``flow/fill.py``. It was checked with the kit's deck on the sealed GDS of
route-06 (die 2687 um), and with the sign-off's DRC on the sealed GDS of the rebuilt
layout (die 2726 x 2729 um), since the database changed during the work.

Causes
------

The fill placed its tiles with KLayout's ``fill_region``, which picks a tile origin for
each free polygon on its own. Those origins sat on the 1 nm database grid, so whole
layers of fill fell off the kit's 5 nm drawing grid (1,144,316 markers on Metal1, Metal3,
Metal4, Metal5 and TopMetal2).

The corner block's cell is empty in the GDS, so its bounding box was empty and the fill
went right across its outline. The sign-off's DRC draws the block's pins from its LEF,
and our fill sat on top of them: 909 M5Fil.c markers along the block's Metal5 supply pins
and four M2Fil.c markers at its north edge.

Metal2 and Metal3 stayed under 25% in 800 um windows over the east column because the
routed wires there leave gaps that are too narrow for 1 um squares with their spacing,
though wide enough for fill of the minimum width. GatPoly missed its global 15% with bars
1.4 um tall.

The 22 pSD.k markers are not fill. Each is a pSD area of 0.62 x 0.36 um where two
``sg13g2_fill_1`` cells meet at a row edge, in a column 166 um tall beside slice 0's
calibration SRAM (x = 1044.7 um on route-06, 1059.1 um on the rebuilt layout). On route-06
the row there starts under the corner block's placement keep-out, which ends at
x = 1044.48 um, and stops at the SRAM's halo at x = 1045.22 um. One site is left between
them, and the single filler cells in it have no neighbour to widen their pSD. The cure
belongs to the floorplan: the keep-out should end on the halo, or the rows under it
should be cut.

Fix
---

The fill is now worked out in a scratch layout whose database unit is the 5 nm grid, and
scaled back, so no tile or patch edge can fall between grid points. A black box takes its
outline from its LEF while its cell is empty, and every layer keeps off it as it keeps off
drawn metal.

Metal1 to Metal5 keep 0.45 um off drawn metal. On Metal2 and Metal3 the 3.5 um tiles are
followed by patches: the free area is cut into 4.5 um squares on a fixed pitch and opened
with a 1 um square, so only what is at least 1 um wide is kept. Patches reach between the
wires where no tile fits. Squares that meet a slanted edge (the pad ring's corner cells)
are dropped, because opening such a polygon can grow past it. Opening also leaves necks
and notches where two squares only just meet, so a patch with a width under 1 um or a
notch under 0.45 um is dropped as well. The first sign-off run below was made before
that last step.

The script then measures every 800 um window of the deck after the fill. Where a window
of Metal1 to Metal5 stays under 30%, the fill in it is done again with 5 um patches
alone. Only the windows over the empty corner block and a few next to it need this.

The GatPoly bar across each Activ square is 2.2 um tall, and 4 x 1.6 um bars go in before
the small ones. Via cells no longer count as cell outlines for Activ and GatPoly.

The layers are filled in four worker processes, which brings the fill from 13 minutes
to 5.

Results
-------

.. list-table:: DRC markers of the sign-off run
   :header-rows: 1

   * - Rule
     - signoff-01
     - This run
   * - metal1, metal3, metal4, metal5, topmetal2 filler Offgrid
     - 1,144,316
     - 0
   * - M5Fil.c, M2Fil.c
     - 909, 4
     - 0
   * - M2Fil.h, M3Fil.h (east column)
     - 3, 2
     - 0
   * - GFil.g
     - 1 (under 15%)
     - 0 (18.7%)
   * - AFil.g2
     - 0
     - 1 (17.0% in the window over the corner block)
   * - M2Fil.a1, M3Fil.a1, M4Fil.a1
     - 0
     - 1,722, 392, 50
   * - M2Fil.b, M3Fil.b, M4Fil.b, M5Fil.b
     - 0
     - 980, 229, 10, 1
   * - pSD.k
     - 22
     - 22

The sign-off's result on the fill before the last step::

   FAIL  drc          3 of 12 items passed, 2497 s
           fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (800.00, 800.00) in katydid_top
           fail rule/pSD.k: 22 of 'Min. pSD area (µm²) = 0.25' at (1059.12, 498.96) in katydid_top, ...

The width and space markers all come from patch necks and notches. A scratch KLayout
check of the same two rules (width 1 um and space 0.42 um, Euclidean, on the filler of
Metal1 to Metal5) found exactly the sign-off's counts on that fill, and none on the fill
with the last step. The sign-off was not run again on it.

AFil.g2 stays. The window from (400, 400) to (1200, 1200) um is 54% corner block, whose
outline gets no fill while its layout is missing, and the rest of the window cannot
carry the 25% of Activ alone (17.0%). Metal1 to Metal5 pass there only because of the
dense fill. The window clears once the corner block's layout is in the GDS, or if fill
is allowed inside its outline until then.

.. list-table:: Kit deck on the final fill, route-06 (global density)
   :header-rows: 1

   * - Layer
     - Density
     - Limits
   * - Activ
     - 39.9%
     - 35 to 55%
   * - GatPoly
     - 18.4%
     - 15% at least
   * - Metal1 to Metal5
     - 49.2, 49.9, 55.8, 51.6, 51.3%
     - 35 to 60%
   * - TopMetal1, TopMetal2
     - 42.8, 46.6%
     - 25 to 70%

With the last step, every 800 um window of Metal1 to Metal5 on the rebuilt layout lies
between 29% and 64%.

Commands
--------

The fill, from the build folder::

   $PYTHON_EXE flow/fill.py --input SEALED.gds --output FILLED.gds

The kit's deck on route-06's fill (``run_drc.py`` with ``--mp=4`` and the tables
metalnfiller, topmetal1filler, topmetal2filler, activfiller, gatpolyfiller, offgrid and
psd, then ``--density_only --density_thr=4``), and the sign-off's DRC with a scratch copy
of the configuration whose GDS was the filled rebuilt layout::

   signoff run build/fill/drc.toml --only drc -j 4 --out build/fill/signoff-drc

The table runs report 1,560 metal1_pin_Offgrid markers on the SRAMs' and output pads'
Metal1 pins. They are drawn pins, not fill, and the sign-off does not count them.

Not checked
-----------

The sign-off's DRC on the final fill (after the last step), the kit's full deck on the
rebuilt layout other than through the sign-off, LVS with the fill, and fill inside the
corner block's outline once its layout exists. The message "fatal: not a git repository"
in the GDS step comes from the kit's seal ring script, which asks git for the kit's
version, not from the fill.
