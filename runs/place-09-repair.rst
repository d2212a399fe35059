Setup repair after placement (place-09)
=======================================

The placement steps fix slew, load and fanout only, so weak cells stay on long wires, for
example a one-unit buffer behind an SRAM output. We tried a setup repair at the end of the
resize step, ahead of legalization, without pin swaps or rebuilt logic. The readout ports and
TDO were left out of that repair session, since they cannot be judged before the tree or meet
their budget.

Both runs had the reset trees of place-08. The repair itself finished at +1.57 ns, but after legalization the core clock read -0.37 ns on
the watermark compare, and the readout and TDO paths that the repair had sized down got worse::

   final |  2273 |  8149 |  1629 |  0 |  0 |  -0.8% |  1.570 |  0.0 |  0 | u_core.u_slice_0.u_pair_engine.lead\[9\]$_DFFE_PN0P_/D

.. list-table:: Slow corner after placement, func
   :header-rows: 1

   * - Group
     - place-08 (no repair)
     - place-09 (repair)
   * - clk
     - -0.72 ns
     - -0.37 ns
   * - reset bound from rst_n
     - +0.15 ns
     - +1.74 ns
   * - ro_data window
     - -4.32 ns
     - -5.43 ns
   * - TDO
     - -0.32 ns
     - -1.12 ns

Dropped: the loss in legalization was as large as the gain, and it moved paths we report
unchanged. The stock flow repairs setup after the clock tree, which we keep.
