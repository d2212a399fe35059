Measurements of the routed chip (measure-02)
============================================

The project's own measurements were run on route-17 (commit 86cc98a), the routed
chip of signoff-02, with the flow's extraction at nominal RC for the timing ones.
Each command is a make target of ``scripts/measure.mk``, and ``make measure-cases``
showed each of them failing on its planted bad layout in the same session.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Target
     - route-17
     - Result
   * - Readout skew, 18 registers, slow corner (``measure-dr8``)
     - 0.15 ns
     - 0.017 ns (0.018 ns with the 5% derates)
     - pass
   * - Readout skew, fast corner
     - 0.15 ns
     - 0.017 ns
     - pass
   * - Discriminator nets, smallest spacing outside the pin tapers (``measure-dr9``)
     - 0.42 µm (double spacing)
     - 0.550 µm
     - pass
   * - Discriminator nets, corridor lengths
     - within 10% of the longest
     - 566.1 to 997.0 µm, 43.2% apart
     - fail
   * - Discriminator wire delay spread, slow and fast
     - reported for calibration
     - 27.8 ps and 26.8 ps
     -
   * - Loads on the discriminator nets besides the corner block
     - the scan-in buffers and the scan enable gate only
     - ``disc[0]`` to ``disc[7]``: one scan-in buffer each; ``disc[8]``: the scan enable gate
     - pass
   * - Utilization (``measure-utilization``)
     - 52% ± 1
     - 51.57% (1,044,583 µm² of cells, 746,362 µm² of SRAM)
     - pass
   * - Power, saturating burst (``power-loads``)
     - the heavier load is sign-off's workload
     - 172.0 mW over 12.5 µs
     - heavier
   * - Power, parallel March C-
     -
     - 109.5 mW over 33.4 µs
     -

The readout registers hang on one buffer ahead of the clock tree since route-12,
which took the skew from 0.146 ns (measure-01) to 0.017 ns. In route-15 the DR-9
script found a repair buffer on ``disc[7]`` ahead of the corner block's input; since
route-16 the discriminator nets carry none. The corridor lengths are not matched,
and no blockage reserves the corridor; the nets beside the corner block also carry
scan branches of up to 700 µm (see the integration notes). These stay open.

Power comes from sign-off's own power check, run twice from copies of the
configuration with only the workload and its window changed. The burst window is
``burst_start_ns`` to ``burst_end_ns`` of the workload run and the March window
``bist_start_ns`` to ``bist_end_ns`` of the TAP BIST run. The corner block's 20 mW
is an assumed figure, and glitches are not counted, so both figures are estimates.
The burst is the heavier, and sign-off's ``[power]`` takes it with its window.
