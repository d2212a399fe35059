Activ coverage over the corner keep-out (afil-01)
=================================================

drc-03 left one AFil.g2 window, from (400, 400) to (1200, 1200) µm, at 17.0% Activ
against the deck's 25%. The deck measures Activ (1/0, 1/20 and the filler 1/22) in
800 µm windows, stepped by 400 µm from the lower left corner of the chip boundary.
68% of that window is the corner keep-out, from (370.08, 370.44) to (1058.88, 1062.18)
µm, and 54% is the corner block's outline, which is still empty.

Cause
-----

We wrote ``scripts/activ_coverage.py`` to find out how far fill can take each window.
It places the windows as the deck does and takes the rule values from the kit's files.
For each window it gives the Activ now, and the best that legal fill can give with the
keep-out left empty. That best is the drawn Activ plus dense filler bars in the free
area outside the keep-out. The free area is taken by the same keep-off rules as
``flow/fill.py`` (imported from it). The bars are 40 × 5 µm at 0.42 µm spacing (AFil.a
and AFil.b), opened to 1 µm (AFil.a1), and capped at AFil.g3's 65%. The ceiling column
counts every free square micron as Activ. The last two columns give the Activ that the
keep-out, or the block's outline alone, must carry for the window to reach 25%.

The script on route-17 with the fill of commit 7b25c8d::

   $PYTHON_EXE scripts/activ_coverage.py --gds build/flow/gds/katydid.gds \
       --def build/flow/orfs/results/ihp-sg13g2/katydid/base/6_final.def

.. list-table:: Windows that overlap the keep-out, in %, on route-17
   :header-rows: 1

   * - Window (lower left, µm)
     - Keep-out
     - Now
     - Now, inside the keep-out
     - Best, keep-out empty
     - Ceiling
     - Keep-out needs
     - Outline needs
   * - (0, 0)
     - 28.9
     - 35.3
     - 0.0
     - 47.9
     - 50.4
     - 0
     - 0
   * - (0, 400)
     - 44.5
     - 28.2
     - 2.0
     - 35.1
     - 36.8
     - 0
     - 0
   * - (0, 800)
     - 17.6
     - 38.2
     - 2.0
     - 47.7
     - 49.8
     - 0
     - 0
   * - (400, 0)
     - 44.2
     - 28.2
     - 2.0
     - 35.0
     - 36.8
     - 0
     - 0
   * - (400, 400)
     - 68.2
     - 17.0
     - 5.9
     - 13.8
     - 14.3
     - 16.4
     - 20.8
   * - (400, 800)
     - 27.0
     - 31.5
     - 4.0
     - 36.0
     - 37.5
     - 0
     - 0
   * - (800, 0)
     - 17.4
     - 37.7
     - 2.0
     - 46.2
     - 48.3
     - 0
     - 0
   * - (800, 400)
     - 26.8
     - 29.1
     - 4.0
     - 29.8
     - 30.7
     - 0
     - 0
   * - (800, 800)
     - 10.6
     - 35.7
     - 2.1
     - 43.5
     - 45.4
     - 0
     - 0

Window (400, 400) is the worst of all 36, now and at best. **25% is out of reach
there while the keep-out is empty.** Even Activ over the whole free area outside the
keep-out gives only 14.3%, because the rest of the window is slice 0's and slice 1's
rows of cells, whose own Activ is already counted. The row in ``signoff/pending``
stays, and its cause is this bound. The corner block's layout must bring 71,600 µm² of
Activ inside that window, which is 20.8% of the outline's share of it. The integration
notes, section Activ inside the corner block, state this for the analog team.

Note that 5.9 of the 17.0 points came from our own fill inside the keep-out. The fill
kept out of the block's outline only, and put 39,260 µm² of Activ and 32,132 µm² of
GatPoly filler in the 72 µm ring between the outline and the keep-out's edge.

Fix
---

``flow/fill.py`` now reads the keep-out from the placement blockage of the routed DEF
(``--keep-out-def``, by default the flow's ``6_final.def``) and puts no Activ or GatPoly
fill in it. After the crossed squares are placed, every window still under 28% Activ
loses its squares and GatPoly bars to the dense Activ bars that the bound uses. These
bars carry no GatPoly. On route-17 that applies to 5 of the 36 windows. The metal fill
is unchanged and still covers the ring, since the metal windows over the corner block
depend on it.

The fill, on a copy of route-17's sealed GDS, took 309 s (337 s before)::

   $PYTHON_EXE flow/fill.py --input build/afil-01/katydid_sealed.gds --output build/afil-01/katydid.gds

.. list-table:: Activ coverage in %, route-17 fill (drc-03) and this fill
   :header-rows: 1

   * - Window (lower left, µm)
     - Before
     - After
   * - (400, 400)
     - 17.0
     - 13.8
   * - (0, 400)
     - 28.2
     - 35.1
   * - (400, 0)
     - 28.2
     - 35.0
   * - (800, 400)
     - 29.1
     - 29.8
   * - (400, 800)
     - 31.5
     - 36.0

The five dense windows now sit exactly at their computed best. The failing window
goes down from 17.0% to 13.8%, because it loses the fill in the keep-out. Every other
window that lost keep-out fill ends higher than before. AFil.g2 keeps its one marker::

   window_bbox_um    : (400.000,400.000) - (1200.000,1200.000)
   layer_area_um2    : 88447.736
   ratio_percent     : 13.820
   area_gap_um2      : 71552.264

If the ring between the outline and the keep-out's edge were released for fill, the
dense bars there would bring this window to 26.5% (the script with the outline as the
keep-out), and AFil.g2 would pass before the block arrives. This fill leaves the ring
to the corner block.

.. list-table:: Kit's deck on the filled GDS
   :header-rows: 1

   * - Rule
     - drc-03
     - This run
   * - AFil.g2 (25% in every window)
     - 1 window, 17.0%
     - 1 window, 13.8%
   * - AFil.g3 (65% in every window)
     - 0
     - 0
   * - AFil.g, AFil.g1 (Activ over the chip, 35% to 55%)
     - 39.8%
     - 41.7%
   * - GFil.g (GatPoly over the chip, 15% at least)
     - 18.7%
     - 16.5%
   * - AFil.c, c1, d, e, j and GFil.d, e, i (tables activfiller, gatpolyfiller)
     - 0
     - 0
   * - AFil.a, a1, b, i and GFil.a, b, c, f, j (extra deck's filler rules)
     - 0
     - 0
   * - Offgrid (table offgrid)
     - not counted by the sign-off
     - 1,560 metal1_pin_Offgrid on drawn SRAM and pad pins, none on fill

Metal1 to TopMetal2 keep their global densities, since their fill did not change.

Commands
--------

From ``build/afil-01``, with the kit's ``run_drc.py``::

   run_drc.py --path=katydid.gds --topcell=katydid_top --density_only --density_thr=4
   run_drc.py --path=katydid.gds --topcell=katydid_top --table=activfiller --table=gatpolyfiller \
       --table=offgrid --mp=3

The density run took 400 s and the tables 535 s. Our GDS has no prBoundary, so the
deck took EdgeSeal.boundary (chip area 7,439,364 µm² against drc-03's 7,445,913 µm²).
Its window grid is the same except for the top row, and the worst window is the same.
The extra deck's filler rules ran as a scratch KLayout check of those nine rules. It
gave no marker on route-17's GDS or on this one, and four kinds of marker (AFil.a, a1,
b and GFil.j) on a small layout drawn to break them.

The coverage script exits with 2 on a bad input::

   $ $PYTHON_EXE scripts/activ_coverage.py --gds build/afil-01/missing.gds --def ...
   activ_coverage: no GDS at build/afil-01/missing.gds
   $ $PYTHON_EXE scripts/activ_coverage.py --gds build/afil-01/bad_no_activ.gds --def ...
   activ_coverage: build/afil-01/bad_no_activ.gds has no shapes on Activ (1/0)

A GDS that KLayout cannot read and a missing PDK_ROOT also exit with 2, and a DEF
without a placement blockage stops the script and the fill.

Not run
-------

The sign-off's DRC check on this fill, the extra deck in full, and LVS with the new
fill. The script and its bad cases have no make target yet. The figures hold for
route-17. The next layout moves the keep-out's neighbours, and the script must be run
again on it.
