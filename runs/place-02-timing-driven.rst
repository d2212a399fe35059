Timing-driven placement and the floorplan's repair (place-02 to place-04)
=========================================================================

The reset bound of place-01 ran through fifty buffers in a row, most of them rebuffers that the
timing-driven global placement adds at each of its timing passes. We first turned timing-driven
placement off (place-02). The reset bound improved only a little, to -1.32 ns, and the worst
core-clock path became a watermark compare that ran through inverters of other slices::

   u_core.u_merge_tree.watermark[6]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   u_core.u_slice_4.u_order_buffer._0549_/Y (sg13g2_inv_1)     1.137  0.179 pF
   u_core.u_slice_2.u_order_buffer._0979_/Y (sg13g2_inv_1)     1.171
   u_core.u_slice_3.u_order_buffer._1021_/Y (sg13g2_inv_1)     1.249
   ...
   u_core.u_slice_0.u_order_buffer.head_eligible$_DFF_PN0_/D   slack -0.51

In the synthesized netlist that inverter of slice 4 drives three pins of slice 4 only. The
floorplan step's timing repair (``unbuffer,sizeup,swap,vt_swap``, run when synthesis buffers are
kept) had given its loads the inverters of five slices. With ``REMOVE_ABC_BUFFERS = 1`` the
floorplan only removes the buffers, and the net stays inside slice 4.

Without timing-driven placement the cross-die paths got much worse (place-03: -2.81 ns into the
bridge's calibration register), so we turned it back on (place-04). That run showed the next
cause: the BIST sequencer, ring and time base have no region, and their cells spread over
900 um of the east column's slots (BIST address logic at -3.49 ns, see place-06).

.. list-table:: Slow corner after placement, func
   :header-rows: 1

   * - Run
     - Setting
     - clk
     - reset bound
   * - place-01
     - timing-driven, floorplan repair
     - -0.40 ns
     - -1.60 ns
   * - place-02
     - not timing-driven, floorplan repair
     - -0.51 ns
     - -1.32 ns
   * - place-03
     - not timing-driven, buffers removed
     - -2.81 ns
     - -1.37 ns
   * - place-04
     - timing-driven, buffers removed
     - -3.49 ns
     - -3.31 ns

Kept: timing-driven placement and ``REMOVE_ABC_BUFFERS = 1``. The same sharing of inverters
between slices also happens inside timing-driven placement (place-10 settles it).
