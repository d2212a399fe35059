Electrical limits of the routed chip (route-02 to route-06)
==========================================================

route-01 met timing apart from TDO but failed sign-off's electrical check inside the core.
These runs mend that from the same placed database, and route-06 is the routed chip that
the GDS is made from. Every figure below is sign-off's (slack and electrical) on the
routed DEF.

Scan enable tree
----------------

The scan enable nets are constant in the functional mode that repair works in, so the
repair after the clock tree took their buffers for slack that costs nothing. It shrank
them (``u_scan_enable_buf_997`` from ``buf_2`` to ``buf_1``) and put rebuffers between
them, and in shift 16 of them were over their load limit and five scan flops of slice 1
over their slew limit. The repair script now holds the stitched tree and its nets with
``set_dont_touch`` (route-02), and these misses are gone.

SRAM pins
---------

The SRAM outputs carry a 64 fF limit and the inputs a 0.6 ns slew limit at the slow corner.
Repair of slew and load with a fifth of each limit in hand ahead of the timing repair at
the clock tree (route-02) took the SRAM misses from five pins to three. The three that
remain are a data output whose wire came out longer than the estimate, and two address
pins driven straight by hold delay cells that the repair at global route added::

   u_core.u_slice_2.u_sram_queue.u_macro/A_ADDR[0]    0.595200    1.368168   -0.772968 (VIOLATED)
   u_core.u_slice_4.u_sram_queue.u_macro/A_ADDR[0]    0.595200    0.936758   -0.341557 (VIOLATED)
   u_core.u_slice_3.u_sram_queue.u_macro/B_DOUT[15]   64.000000   92.209389  -28.209389 (VIOLATED)

Three repairs after global routing were tried and dropped, because each broke something
that passed before:

.. list-table::
   :header-rows: 1

   * - Run
     - Repair after global routing
     - SRAM pins over
     - Worst other miss
   * - route-02
     - none
     - 3
     - none
   * - route-03
     - slew and load, 20% in hand
     - 0
     - rst_n bound -1.18 ns (some 40 buffers strung on the rst_n tree), 2 TAP register pins over slew
   * - route-04
     - load 20%, a buffer behind every delay cell at an SRAM input, setup repair
     - 11
     - readout window hold -0.076 ns (``ro_data[7]``)
   * - route-05
     - load 20% alone
     - 0
     - rst_n bound -5.50 ns on 112 endpoints, 2 TAP register pins over slew
   * - route-06
     - none (route-02 again)
     - 3
     - none

The repair of slew and load knows nothing of the rst_n bound, which runs over the die to
every slice's reset synchronizer. route-06 is route-02 repeated and gives the same figures
to the picosecond, so the flow is repeatable.

Figures of route-06
-------------------

.. list-table:: Sign-off slack
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - func
     - -0.660 ns (tdo)
     - +0.418 ns
     - +0.547 ns
     - +0.198 ns
     - +0.051 ns
   * - bist
     - -0.660 ns (tdo)
     - +0.418 ns
     - +0.547 ns
     - +0.198 ns
     - +0.051 ns
   * - shift
     - -0.660 ns (tdo)
     - +1.381 ns
     - +2.385 ns
     - +0.198 ns
     - +0.051 ns

The worst core-clock path has +0.605 ns at the slow corner, and TDO (DR-1) is the only
miss. Hold in shift needed no repair of its own: the ring domain is a branch of the
``clk`` tree, and every shift hold check passes with the functional repair alone.

The phase register and the 17 readout registers arrive within 0.117 ns of each other at
the slow corner and 0.050 ns at the fast one, against the 0.15 ns of DR-8. These two
figures come from the router's extraction with one set of wire values at both corners,
not from sign-off.

Global routing ended with 6 gcell edges one track over their adjusted capacity, with free
tracks left. Detailed routing ends with no violations, and the antenna repair added 11
diodes and 436 jumpers. The chip has 57,012 standard cells (no fillers) of 1,044,405 um2,
against 53,708 placed instances before the tree.

Still failing
-------------

- TDO setup, -0.660 ns in every mode (DR-1).
- Three SRAM pins, listed above.
- The outside pins of the 20 output pads against their Liberty limits at the 10 pF board
  load (``u_pad_ring_out/pad`` 3.75 ns against 1.2 ns, for example). These need the
  sign-off configuration's macro pin entries, since no pad of the kit meets them.

Not checked: DRC, LVS, antennas and clock checks by sign-off, IR drop.
