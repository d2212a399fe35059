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

The design is **not signed off**. The RTL, the testbench with its reference model,
the specification, constraints by mode and a placed layout with scan pass CI. A
first clock tree and route of the whole chip exist (run route-01), and the whole
sign-off run is still open. Layout figures come from run place-13 on commit
6572966 and run route-01 (runs/), bench figures from commit 9a43e65.

| target | specification | measured | run |
|---|---|---|---|
| testbench on the RTL | every run passes | 11 of 11 runs pass | sign-off bench, 9a43e65 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants, 9a43e65 |
| RTL coverage | 90% of lines and branches | passes | sign-off coverage, 768ac5c |
| slice throughput | 100 edges in 100 cycles | 100 | workload run |
| readout throughput | 100 records in 600 cycles | 100 | workload run |
| core clock, setup after placement, slow corner | slack >= -0.42 ns at placement | +0.78 ns (func and bist) | place-13 |
| setup after routing, slow corner | >= 0 | -0.66 ns on `tdo` only, the known conflict DR-1; all else met | route-01 |
| hold after routing, fast corner | >= 0 | +0.037 ns | route-01 |
| readout data and valid against `ro_clk` | within 1.2 ns at the pads | met at every corner (+0.395 ns worst) | route-01 |
| skew of the 18 readout registers | 0.15 ns | 0.076 ns slow, 0.030 ns fast | route-01 |
| cells | about 32,000 planned, 64,000 ceiling | 44,288 at synthesis, 55,817 after routing | place-10, route-01 |
| scan chains | 8, lengths within 2% | 8 of 1,157 to 1,158 flops (0.09%), 2 lockup latches | place-13 |
| utilization | 52% | 48% at placement (final not measured) | place-10 |
| corner block keep-out | southwest 12% of the core | 12.0% | place-10 |
| equivalence, placed netlist against RTL | proved | proved (test_mode held at 0) | CI |
| March C- on 12 macros through the TAP | passes on the final netlist | passes on the placed netlist, and a fault in one macro is reported with its address | CI (bist-sim) |
| static IR drop | 1.6% at the heavier load | not run | |
| DRC, LVS, antennas | clean | router clean; DRC and LVS not run | route-01 |

Open items are listed with their figures in `signoff/pending`. Run records are in
`runs/`.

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
