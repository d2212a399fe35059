Third whole sign-off run (signoff-03)
=====================================

signoff-03 is the whole sign-off of route-20, the chip that ``make place route``
built at commit b74c554 in the main build folder: the closure changes of route-19
together with the discriminator work of dr9-01 (scan-in and scan enable from
``disc[9]`` to ``disc[17]``, the cell-free corridor strips and 2.1 µm spacing on the
discriminator nets), and the GDS with the seal ring drawn to the die's own sides and
the Activ fill kept out of the whole keep-out (commits 0cd7f7b and 65480cb). The
layout took 8 minutes 35 s from placement to the filled GDS at five threads. The
sign-off run used ``--record`` and eight jobs and took 55 minutes; it rewrote
``runs/signoff.csv``.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3292 s
           fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
   OPEN  electrical   19 of 28 items passed, 168 s
   OPEN  slack        60 of 63 items passed, 184 s
   PASS  goals        3 of 3 items passed: die_area_um2 7.4394e+06 (at most 7.44e+06)
   PASS  size         42191 cells (at most 1.35e+05), buffers and ties aside; 90000 planned
   PASS  routing      5 of 5 items passed
   SIGNOFF OPEN katydid (not signed off): 26 passed; open: drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every failing item is on ``signoff/pending``. Slack and electrical fail on ``tdo``
alone (DR-1) and DRC on AFil.g2 alone. The pSD.k markers of drc-03 are gone with the
one-site rows, and the top-layer row went with the updated limits.

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Before (route-17, signoff-02, drc-03)
     - After (route-20, signoff-03)
     - Record
   * - DRC pSD.k
     - 22 markers at lone one-site fillers
     - none; no free row stretch under two sites
     - route-19-closure
   * - DRC AFil.g2
     - 17.0%, with fill in the keep-out's ring around the block
     - 13.9%, no fill in the keep-out; 13.9% is the most legal fill outside it gives
     - afil-01
   * - ``tdo`` setup (DR-1)
     - -1.916 ns
     - -1.297 ns
     - route-19-closure
   * - ``tdo`` pad load (DR-1)
     - 10.35 pF against 10 pF
     - 10.35 pF against 10 pF
     - route-19-closure
   * - setup on ``clk``, slow, func and bist
     - +1.129 ns
     - +0.538 ns
     - route-19-closure
   * - slew, least share of its limit in hand
     - 10.5%
     - 47.9%
     - route-19-closure
   * - load, least share of its limit in hand
     - 19.6%
     - 19.0%
     - route-19-closure
   * - hold, every mode and corner
     - +0.027 ns
     - +0.075 ns
     - this record
   * - signal layers above Metal5
     - routing check failed on the 66 bond pad ports
     - none outside the pad ring (own check)
     - layers-01
   * - discriminator coupling, largest share
     - 31.7%
     - 0.50%
     - dr9-01
   * - discriminator delay change, slow to fast, spread
     - 55.5 ps rise, 67.9 ps fall
     - 65.7 ps rise, 77.7 ps fall, against 32.5 ps
     - dr9-01

The margins come from ``make measure-margins`` on this run's own extraction at the
slow corner. The worst ``clk`` path is a recovery check at an output FIFO register,
and no endpoint lies under 0.05 ns::

   measure_margins: setup on clk in func at slow: worst 0.538 ns at u_core.u_out_fifo.g_entry[3].data[39]$_DFF_PN0_/RESET_B, 0 endpoints under 0.050 ns
   measure_margins: max_slew in func at slow: 47.9% of the limit in hand; least slack at u_core.u_slice_5.u_sram_queue.u_macro/A_BIST_ADDR[1], 0.3101 of 0.5952
   measure_margins: max_capacitance in func at slow: 19.0% of the limit in hand; least slack at u_core.u_slice_2.u_sram_queue.u_macro/A_DOUT[19], 0.0518 of 0.0640

bist gives the same lines. Hold was not held to a margin beyond sign-off's zero.

Own checks on route-20
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan check, and its bad case
     - pass; every free stretch of 857 rows holds at least 0.96 µm; the bad case fails as it should
   * - signal layers (``make check-signal-layers``)
     - pass, nothing above Metal5 outside the pad ring
   * - utilization
     - 51.48% (56,053 cells, 1,041,322 µm², 746,362 µm² of SRAM), target 52% ± 1
   * - readout skew (DR-8)
     - 0.039 ns slow, 0.011 ns fast, limit 0.15 ns
   * - discriminator nets (DR-9)
     - coupling 0.50%, slew 0.200 ns at the limit of 0.2 ns (``disc[34]``), fall less rise 23.0 ps and 10.6 ps; delay change fails (65.7 and 77.7 ps)
   * - scan shift, March C-, fault case, four-state reset
     - pass on the routed netlist (8 chains, 4,632 cycles; 820 TDO bits; macro 7 reported at port A address 0x5a)
   * - power of both loads (``make power-loads``)
     - burst 172.3 mW, parallel March 110.4 mW (estimates)
   * - bad cases (``make measure-cases``)
     - each check fails on its bad input as it should

IR drop was 1.00% on VDD and 0.97% on VSS at the burst. The mutant survivors are
the same as in signoff-02 (7, 9, 22, 25; control 97 and 102).

Not run
-------

``make signoff`` was not run end to end on a clone of this commit; the layout and
each step were run one by one in the main tree from committed files. CI passed on
a clean clone of commit 2591162 (12 steps, 6 minutes 24 s).

Correction (margins-01)
-----------------------

The rows "setup on ``clk``" above (+1.129 ns on route-17, +0.538 ns on route-20)
and the ``measure_margins`` line give the first path of the timer's first path
group, which is a recovery check, as the text says for route-20, and not data
setup. route-17 and route-20 were not measured again. Release 1.3, on
route-20's base layout, has +0.694 ns of data setup on ``clk``, +0.538 ns of
recovery and +2.725 ns at the clock-gating enables (runs/margins-01.rst).
