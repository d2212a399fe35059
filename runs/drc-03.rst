DRC of route-17 with the final fill (drc-03)
============================================

signoff-02 read a GDS whose fill still had patches with narrow necks and notches. The
fill of commit 7b25c8d drops those patches, and this run is the sign-off's DRC check
alone (``signoff run signoff/katydid.toml --only drc``) on route-17 with that fill,
rebuilt by ``make flow-gds``. It took 45 minutes on six cores beside other work.

.. list-table::
   :header-rows: 1

   * - Rule
     - signoff-02
     - drc-03
   * - M2Fil.a1, M3Fil.a1, M4Fil.a1 (filler width)
     - 1,754, 376, 46
     - 0
   * - M2Fil.b, M3Fil.b, M4Fil.b (filler space)
     - 999, 201, 22
     - 0
   * - AFil.g2 (Activ in 800 um windows)
     - 1
     - 1
   * - pSD.k (pSD area)
     - 22
     - 22

Lines from the report::

   OPEN  drc          3 of 5 items passed, 2701 s
           fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (800.00, 800.00) in katydid_top
           fail rule/pSD.k: 22 of 'Min. pSD area (µm²) = 0.25' at (1059.12, 498.96) in katydid_top, ...
           note: not counted: 1014 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

AFil.g2 is the window from (400, 400) to (1200, 1200) um, more than half of which is
the corner block's outline. The block has no layout yet and its outline gets no fill,
so the window reaches 17% Activ against 25%. pSD.k is a column of lone filler cells in
the one site that the corner keep-out and slice 0's calibration SRAM halo leave between
them (runs/gds-02-fill.rst). Closing that gap moves slice 0's macros and with them the
whole layout; route-18 tried it and came out with one SRAM pin 3% over its slew limit
and one path at -0.037 ns, so the fix waits for the next layout round. Both rules stay
in ``signoff/pending``.
