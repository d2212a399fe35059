RTL freeze and outline
======================

The RTL is frozen at commit b456112, the last commit that changed ``rtl/`` or
``design.json``. That change put each test-mode reset bypass on one kit mux cell,
because the crossing check of signoff-01 read the slice run registers as first
synchronizer stages. No later run called for another RTL change. From here on an
RTL change names in its commit the report, review row or failing test that asks
for it.

Outline at 52% utilization
--------------------------

Utilization counts standard cells without fill, decap and taps, plus the SRAMs,
against the core outside the corner block's keep-out (Katydid-TDC specification,
Floorplan). The floorplan takes the synthesized netlist of the frozen RTL, adds the
scan flops and 15% for the clock tree and repair, which is what the routed chip
measured, and sizes a square core for 52%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Floorplan estimate
     - Routed chip (route-17)
   * - Standard cells after synthesis
     - 783,476 µm², 44,857 cells
     -
   * - Scan flops added
     - 136,806 µm² for 9,425 flops
     -
   * - Standard cells, final
     - 1,058,324 µm²
     - 1,044,583 µm², 57,895 cells
   * - SRAMs (6 × 1P 256×16, 6 × 2P 256×32)
     - 746,362 µm²
     - 746,362 µm²
   * - Core
     - 1,986.24 × 1,988.28 µm at (370.08, 370.44)
     - same
   * - Corner keep-out
     - 688.80 × 691.74 µm, 12.1% of the core
     - same
   * - Die
     - 2,726.32 × 2,728.72 µm (the pad ring alone needs 2,400 µm)
     - same
   * - Utilization
     - 52.0%
     - 51.57%, within the ±1 point that the measurement allows

The floorplan figures come from ``build/flow/floorplan/floorplan.rpt`` and the
routed ones from ``make measure-utilization`` (``scripts/measure_utilization.py``)
on the routed DEF. The die is set by the core, not by the pad ring. The chip has
more cells than the 32,000 planned (the limit is 64,000), so the core is larger than
the 1,780 µm of the plan.
