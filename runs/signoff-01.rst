First whole sign-off run (signoff-01)
=====================================

This is the first run of the whole sign-off on the routed chip of route-06: the
synthesized netlist, the routed DEF read back into an OpenROAD database with the bond
pads' view, and the GDS with the kit's seal ring and our tiled fill. It ran on commit
9233c41 with eight cores and took 39 minutes, most of it in DRC. It passed 22 checks and failed 8.

The first attempt stopped at once on every layout check::

   openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced
   (bondpad_70x70) for instance (IO_BOND_u_pad_bunch_rst)

The command adds the bond pads' view when it reads a placed DEF early, but not when it
reads the routed DEF. The layout now goes to it as a database that ``scripts/def_to_odb.tcl``
reads from the DEF with every view, bond pads included.

.. list-table:: Results of the second attempt
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, size, bench, coverage, mutants
     - pass
     - 11 runs; mutants 26 of 30 and 18 of 20
   * - gatesim
     - pass
     - 22 of 22 (synthesized and final netlists, three random starts and all ones)
   * - equiv, rtl, structure
     - pass
     -
   * - placement, macros, grid, antenna, parasitics, corners, clocks, exceptions
     - pass
     -
   * - power, ir
     - pass
     - 95.2 mW; static drop 0.90% on VDD and 0.81% on VSS against 1.6%, from the workload run
   * - lvs
     - pass
     - 27 of 27; SRAMs, pads and the corner block are black boxes
   * - slack
     - fail
     - ``tdo`` setup -0.660 ns at the slow corner in every mode (DR-1); all other setup and hold met
   * - electrical
     - fail
     - two queue SRAM address pins over their slew limit (1.368 ns against 0.595 ns), one
       SRAM data output at 92 fF against 64 fF, and ``u_pad_tdo/pad`` at 10.35 pF against 10 pF
   * - crossings
     - fail
     - no ``[[crossing]]`` entries yet, so 10,282 crossings in func and bist and 267 in shift are unlisted
   * - routing
     - fail
     - ``top_layer``: 66 port nets reach their bond pads on TopMetal2
   * - sdc, constrained
     - fail
     - port budgets counted from the registers' mean clock arrival read short against the
       pin edge, and disc[9] to disc[35] (analog only) have no input delay
   * - drc
     - fail
     - 11 rules: the fill is off the 5 nm drawing grid on Metal1, 3, 4, 5 and TopMetal2
       (1,144,316 markers), 909 M5Fil.c and 4 M2Fil.c spacings, Metal2 and Metal3 coverage
       under 25% in five 800 um windows over the east column, global GatPoly under 15%, and
       22 pSD.k areas. The kit's Pad.fR markers at the bond pads are not counted by the command
   * - record
     - fail
     - no row in runs/signoff.csv yet

Each miss stands in ``signoff/pending`` with its figure. The power figure rests on the
corner block's assumed 20 mW and on activity without cell delays, so power and drop are
estimates. Only the saturating burst was simulated for power. The parallel BIST load has
not been compared with it yet.

The project's own checks ran on the routed netlist as well. The scan shift simulation
passed through all eight chains (4,632 cycles, every bit as shifted in), and on the
netlist that sign-off wrote from the routed database March C- through the TAP passed on
all 12 macros, the run with a stuck bit in slice 3's queue macro reported exactly that
macro with its first failing address (0x5a, port A), and the four-state reset check found
no unknown output.

After the run the crossings were listed in the sign-off configuration and checked alone
(``--only crossings``): 14 of 15 items pass. The reset scheme still finds ``rst_n``
reaching the six slice run registers as if they were a first synchronizer stage, which
stays pending.
