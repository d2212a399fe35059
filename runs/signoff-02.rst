Second whole sign-off run (signoff-02)
======================================

This is the whole sign-off of route-17 (commit 86cc98a): the synthesized netlist, the
routed database read back with every view, and the GDS with the kit's seal ring and the
fill of commit 3a73cff. It ran with ``--record`` on eight cores, beside other work, in
53 minutes, and wrote ``runs/signoff.csv``. It passed 25 checks. Four stay open under
their pending rows, and ``record`` failed only because the pending row for it had
nothing left to cover; the row is gone.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-01
     - signoff-02
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl, structure
     - pass
     - pass
   * - crossings
     - fail (no entries, then the reset scheme at the slice run registers)
     - pass, 15 of 15
   * - sdc, constrained
     - fail (budgets from the mean arrival; analog inputs without input delay)
     - pass
   * - clocks, exceptions, corners, parasitics
     - pass
     - pass
   * - placement, macros, grid, antenna, lvs
     - pass
     - pass
   * - power, ir
     - pass: 95.2 mW over the whole workload run, 0.90%
     - pass: 172.0 mW over the burst window, 1.01%
   * - slack
     - fail: ``tdo`` -0.660 ns against the mean arrival
     - open: ``tdo`` -1.916 ns against the pin edge (DR-1); every other path met
   * - electrical
     - fail: two SRAM address slews, one SRAM output, the ``tdo`` pad
     - open: the ``tdo`` pad alone, 10.35 pF against 10 pF (DR-1)
   * - routing
     - fail: ``top_layer``
     - open: ``top_layer`` (66 port nets at their bond pads on TopMetal2)
   * - drc
     - fail: 11 rules, 1,144,316 off-grid markers
     - open: 8 rules, 3,420 markers
   * - goals
     - pass
     - pass

Lines from the report::

   OPEN  slack        60 of 63 items passed, 186 s
           fail output_setup/func/slow_1p08V_125C: -1.916 ns (at least 0), u_core.u_tap_ctrl.tdo$_DFF_NN0_/Q to tdo
   OPEN  drc          3 of 11 items passed, 3186 s
           fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (800.00, 800.00)
           fail rule/M2Fil.a1: 1754 of 'Min. Metal2:filler width = 1.00' ...
           fail rule/pSD.k: 22 of 'Min. pSD area (µm²) = 0.25' at (1059.12, 498.96) ...
   SIGNOFF FAIL katydid (not signed off): 25 passed; failed: record; open: routing, drc, slack, electrical

The DRC markers on Metal2 to Metal4 (filler width and space) come from fill patches with
narrow necks, which commit 7b25c8d drops; that fill has not been read by sign-off yet.
AFil.g2 stays until the corner block has a layout, since its outline takes more than
half of the window and gets no fill. pSD.k is a column of lone filler cells in a one-site
gap between the corner keep-out and slice 0's calibration SRAM halo, which the floorplan
must close (runs/gds-02-fill.rst).

Figures: 57,895 placed cells of 1,044,583 µm², core 1,986.24 x 1,988.28 µm, die
2,726.32 x 2,728.72 µm, signal wire 4.68 m, worst hold +0.027 ns (shift, fast corner),
clock-pin slew 55 ps at the typical corner, port skew 0.21 ns. Power 172.0 mW at the
burst: pads 45.9 mW, macros 52.0 mW, clock 17.6 mW, leakage 20.0 mW. Power and drop rest
on the corner block's assumed figure and on activity without cell delays, so they are
estimates.

Mutant survivors are 7, 9, 22 and 25 of the 30 over all modules and 97 and 102 in control
logic, the same mutants as in signoff-01 under new numbers after the reset mux module was
added.

The project's own checks ran on the same routed netlist: scan shift through all eight
chains (4,632 cycles), March C- through the TAP on all 12 macros, the fault case
(macro 7, slice 3's queue, fails first at port A address 0x5a), and the four-state reset
check (123 samples, no output unknown). measure-02 has the readout skew, discriminator
nets, utilization and the two loads' power.
