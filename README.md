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

![Routed layout](doc/images/routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), integration notes
are in [doc/integration.rst](doc/integration.rst) and the review table is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL, the testbench with its reference model,
the specification, constraints by mode and a placed layout with scan pass CI. The
whole chip has been routed and streamed to a GDS with seal ring and fill, and the
first whole sign-off run (runs/signoff-01.rst, commit 9233c41) passes 22 checks and
fails 8, each listed in `signoff/pending` with its figure. Layout figures come from
runs place-13, route-06 and signoff-01 (runs/), bench figures from commit 9a43e65.

| target | specification | measured | run |
|---|---|---|---|
| testbench on the RTL | every run passes | 11 of 11 runs pass | signoff-01 |
| testbench on both netlists | every run passes | 22 of 22 (gatesim) | signoff-01 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff-01 |
| RTL coverage | 90% of lines and branches | passes | signoff-01 |
| slice throughput | 100 edges in 100 cycles | 100 | workload run |
| readout throughput | 100 records in 600 cycles | 100 | workload run |
| core clock, setup after placement, slow corner | slack >= -0.42 ns at placement | +0.78 ns (func and bist) | place-13 |
| setup after routing, slow corner | >= 0 | -0.660 ns on `tdo` only, the known conflict DR-1; worst core path +0.605 ns | route-06, signoff-01 |
| hold after routing | >= 0 | +0.051 ns (fast corner) | route-06, signoff-01 |
| readout data and valid against `ro_clk` | within 1.2 ns at the pads | met at every corner | route-06, signoff-01 |
| skew of the 18 readout registers | 0.15 ns | 0.117 ns slow, 0.050 ns fast (router's extraction) | route-06 |
| cells | about 32,000 planned, 64,000 ceiling | 44,288 at synthesis, 57,012 after routing | place-10, route-06 |
| scan chains | 8, lengths within 2% | 8 of 1,157 to 1,158 flops (0.09%), 2 lockup latches | place-13 |
| utilization | 52% | 48% at placement, routed figure not measured | place-10 |
| corner block keep-out | southwest 12% of the core | 12.0% | place-10 |
| equivalence and register match, final netlist | proved | pass | signoff-01 |
| March C- on 12 macros through the TAP | passes on the final netlist | passes on the routed netlist, and a fault in one macro is reported with its address | signoff-01 |
| scan shift through every chain | passes on the final netlist | 8 chains pass on the routed netlist | signoff-01 |
| no control output unknown after reset | four-state simulation | passes on the routed netlist | signoff-01 |
| static IR drop | 1.6% at the heavier load | 0.90% VDD, 0.81% VSS at the saturating burst (estimate, BIST load not compared) | signoff-01 |
| LVS, antennas, grid | clean | pass | signoff-01 |
| DRC | clean | 11 rules fail, nearly all on our fill (off-grid shapes, fill spacing, window coverage) | signoff-01 |
| power at the saturating burst | recorded | 95.2 mW (estimate: corner block assumed, no glitches) | signoff-01 |
| electrical | within limits | two SRAM address pins over slew, one SRAM output and the `tdo` pad over capacitance | signoff-01 |
| clock-domain crossings | every crossing listed | all listed; 14 of 15 items pass, the reset structure at the slice run registers fails | signoff-01 (crossings alone) |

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
