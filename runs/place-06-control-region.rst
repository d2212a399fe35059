Control region east of slice 0 (place-06)
=========================================

The floorplan leaves the east end of slice 0's strip to the control logic, but gave it no
region. Timing-driven placement pulled the BIST sequencer toward its loads in the six slices,
and its 179 cells spread along the east column's slots (y from 673 to 1565 um for 80% of
them). Its address counter then drove 0.13 pF from a one-unit gate::

   u_core.u_mbist_ctrl._159_/Y (sg13g2_a22oi_1)   fanout 5  0.130 pF  slew 1.701  1.384 ns
   u_core.u_mbist_ctrl.address[7]$_DFFE_PP0P_/D   slack -2.33

The ring bridge, ring port and registers, the BIST sequencer and the time base now have a
region of their own in that strip (44% dense by the floorplan's estimate), and synthesis keeps
their borders. The TAP stays free, near its pads on the north edge.

.. list-table:: Slow corner after placement, func
   :header-rows: 1

   * - Group
     - place-05
     - place-06
   * - clk
     - -2.33 ns (BIST address)
     - +0.42 ns (order buffer head)
   * - reset bound from rst_n
     - +0.31 ns
     - +0.13 ns
   * - TNS, all groups
     - -90.3 ns
     - -67.6 ns
