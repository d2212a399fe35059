Placement of the whole chip (place-10)
======================================

This is the placement that the milestone is judged on: the whole chip at 8.3167 ns on the
designed floorplan, scan flops swapped after the floorplan and stitched after global placement,
the output FIFO's clock gates in, 5% OCV derates and 250 ps of setup uncertainty, timed at the
slow corner with placement parasitics and ideal clocks. The flow is synthesis, floorplan, scan
swap, grid, timing-driven global placement with the stitch, repair of slew, load and fanout,
and detailed placement. The placed DEF and netlist are written at the end (PLACED_DEF,
PLACED_NETLIST), and the floorplan check passes on them, chains included.

Two flow settings decided this run. Repair and tree buffers join the region of the cells they
serve before legalization (place-11 is the same run without that), and the placer keeps the logic
as synthesized, where it had made slices share each other's inverters (tools/README.rst).

.. list-table:: Worst setup slack, slow corner
   :header-rows: 1

   * - Group
     - func
     - bist
     - Endpoint
   * - clk
     - +0.96 ns
     - +0.96 ns
     - u_slice_4.u_sram_queue.read_data[2]
   * - reset bound from rst_n (8.3 ns)
     - -0.38 ns
     - -0.38 ns
     - u_slice_3.u_cal_lookup.add_threshold[0]/RESET_B
   * - release from the reset synchronizers
     - +1.41 ns
     - +1.41 ns
     - the same flop
   * - crossings (max delay)
     - +2.13 ns
     - +2.13 ns
     - u_ring_bridge.read_refused
   * - ring_clk
     - +47.18 ns
     - +47.18 ns
     - ring_out
   * - ro_data window (ro_clk)
     - -4.33 ns
     - -4.33 ns
     - ro_data[0], not judged before the tree
   * - TDO (tck)
     - -0.37 ns
     - -0.37 ns
     - tdo, known conflict

The worst judged path is the reset bound at -0.38 ns, inside the milestone's -0.42 ns. TNS over
all groups is -71.0 ns, nearly all of it the readout window. Worst hold is -0.56 ns at the slow
corner and -0.22 ns at the fast one, with ideal clocks. The fast corner's worst setup slack is
-1.38 ns, on ro_data.

Worst core-clock path, an SRAM output into its read register::

   u_core.u_slice_4.u_sram_queue.u_macro/B_DOUT[2] (RM_IHPSG13_2P_256x32_c2_bm_bist)   5.588
   max_cap11479/X (sg13g2_buf_1)      fanout 1  0.140 pF                           0.722
   rebuffer9711/X (sg13g2_buf_8)                                                   0.463
   u_core.u_slice_4.u_sram_queue.read_data[2]$_DFF_PN0_/D   arrival 6.772  required 7.729  slack 0.957

Reset bound, from the pad through slice 3's reset mux (see place-05 for the whole chain)::

   u_pad_rst_n/p2c (sg13g2_IOPadIn)                                    0.566
   _2386_/X (sg13g2_a21o_2)                                            3.313
   u_core.u_slice_3.u_cal_lookup.add_threshold[0]$_DFF_PN0_/RESET_B    8.426
   max_delay 8.300, recovery 0.257, slack -0.383

Readout window. The generated clock ro_clk has no source latency before the clock tree, while
the data path carries the output register's wire and the 30 mA pad, so this group cannot be
judged at placement. No latency is assumed here::

   u_core.u_formatter.ro_data_q[0] -> ro_data[0]   required 9.27  arrival 13.60  slack -4.33

TDO changes on the falling edge of tck and the budget gives the outside 45% of the period on the
same edge, which leaves 5 ns for the register, the wire to the north edge and the tri-state pad
(a known conflict, DR-1)::

   u_core.u_tap_ctrl.tdo$_DFF_NN0_/Q -> tdo        required 54.75  arrival 55.12  slack -0.37

.. list-table:: Effect of the buffers joining regions (same netlist)
   :header-rows: 1

   * - Group
     - place-11 (buffers in the slots)
     - place-10 (buffers in their regions)
   * - clk
     - -0.24 ns
     - +0.96 ns
   * - reset bound from rst_n
     - -4.56 ns
     - -0.38 ns
   * - TNS, all groups
     - -865.5 ns
     - -71.0 ns

Cells by unit
-------------

ORDER_DEPTH is 2, the smallest legal depth, and the design was neither padded nor cut, so the
first synthesis gives 44,288 cells, far above the planned 32,000. After placement, with scan,
repair and tree buffers, 53,285 standard cells remain under the 64,000 ceiling. Areas are
standard cells only (SRAMs and the corner block apart).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, synthesis
     - Cells, placed
     - Flops
     - Area, placed (um2)
   * - u_slice_0 to u_slice_5 (each)
     - 5,718 to 5,759
     - 5,657 to 5,729
     - 1,141
     - 113,640 to 114,349
   * - u_merge_tree
     - 3,272
     - 3,113
     - 814
     - 72,723
   * - u_out_fifo
     - 1,638
     - 1,432
     - 781
     - 56,626
   * - u_epoch_table
     - 1,344
     - 1,245
     - 284
     - 26,655
   * - u_ring_bridge
     - 1,257
     - 1,170
     - 168
     - 20,176
   * - u_tap_regs
     - 581
     - 526
     - 134
     - 9,907
   * - u_coarse_counter
     - 431
     - 413
     - 112
     - 10,026
   * - u_ring_port
     - 299
     - 288
     - 89
     - 7,414
   * - u_ring_regs
     - 298
     - 283
     - 65
     - 5,964
   * - u_formatter
     - 208
     - 187
     - 52
     - 4,235
   * - u_mbist_ctrl
     - 178
     - 178
     - 43
     - 3,923
   * - u_tap_ctrl
     - 70
     - 70
     - 14
     - 1,176
   * - u_clock_reset
     - 18
     - 24
     - 17
     - 1,145
   * - top level, scan and placement buffers
     - 266
     - 10,266
     - 6
     - 90,794
   * - Total
     - 44,288
     - 53,285
     - 9,425
     - 994,117

Not run or not checked: the clock tree, routing, hold repair, the shift simulation of the chains,
the equivalence check of the placed netlist, and early sign-off on the placed DEF.
