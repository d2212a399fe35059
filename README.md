# Katydid-TDC

Katydid-TDC is a complete chip in IHP SG13G2 that time-stamps the discriminator
edges of a 12-wire drift chamber and sends one 48-bit cluster record per pulse.
Each wire has three discriminators. An analog corner block interpolates every
edge to 1/32 of the 120.24 MHz core cycle, and six identical slices calibrate the
edges, queue them in SRAM, pair leading with trailing edges and merge the three
thresholds into clusters. A merge tree orders the records of all slices by
leading time, and a formatter sends them as 16-bit words on a forwarded-clock
port. A register ring configures the chip and an IEEE 1149.1 TAP runs the memory
self-test. The chip has about 44,000 cells, 12 SRAMs and 84 pads.

![Placed layout](doc/images/placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), integration notes
are in [doc/integration.rst](doc/integration.rst) and the review table is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. RTL, testbench, specification, constraints by
mode and a placed layout with scan exist. The clock trees, routing, GDS and the
whole sign-off run are still open. Layout figures come from run place-13 on
commit 6572966 (runs/place-13-checks.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup after placement, slow corner | 8.3167 ns, slack >= -0.42 ns at placement | +0.78 ns (func and bist) | place-13 |
| readout data and valid against `ro_clk` | within 1.2 ns at the pads | not judged before the clock tree (-4.25 ns with ideal clocks) | place-13 |
| TDO against TCK | 45% of 100 ns outside | -0.26 ns after placement, known conflict DR-1 | place-13 |
| cells | about 32,000 planned, 64,000 ceiling | 44,288 at synthesis, 53,708 placed instances with pads | place-10, place-13 |
| scan chains | 8, lengths within 2% | 8 of 1,157 to 1,158 flops (0.09%), 2 lockup latches | place-13 |
| utilization | 52% | 48% at placement (final not built) | place-10 |
| corner block keep-out | southwest 12% of the core | 12.0% | place-10 |
| equivalence, placed netlist against RTL | proved | proved (test_mode held at 0) | place-13 |
| slice throughput | 100 edges per 100 cycles | open (testbench) | |
| readout throughput | 100 records per 600 cycles | open (testbench) | |
| March C- on 12 macros through the TAP | passes on the final netlist | RTL only so far | |
| static IR drop | 1.6% at the heavier load | not run | |
| DRC, LVS, antennas, hold | clean | not run | |

Open items are listed with their figures in `signoff/pending` and `tb/pending`.
Run records are in `runs/`.

## Test

CI runs one command on a clean clone:

    make ci

It runs the sign-off command's RTL checks (lock, design, testbench), the unit
testbenches, the layout flow through global placement with scan, the checks of
the placed design, equivalence of the placed netlist with the RTL, the early
sign-off of the constraints, and the floorplan check. `make signoff` runs the
whole sign-off.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and
the team's synthesis, layout, simulation and equivalence tools with OpenROAD,
Yosys, Verilator and KLayout as installed on the `chip` machine. Which tool runs
each step, and their versions, are in [tools/README.rst](tools/README.rst).
