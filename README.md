# Katydid-TDC

Katydid-TDC is a complete chip in IHP SG13G2 that time-stamps the discriminator
edges of a 12-wire drift chamber and sends one 48-bit cluster record per pulse.
Each wire has three discriminators. An analog corner block interpolates every
edge to 1/32 of the 120.24 MHz core cycle, and six identical slices calibrate the
edges, queue them in SRAM, pair leading with trailing edges and merge the three
thresholds into clusters. A merge tree orders the records of all slices by
leading time, and a formatter sends them as 16-bit words on a forwarded-clock
port. A register ring configures the chip and an IEEE 1149.1 TAP runs the memory
self-test. The chip has about 56,000 cells after routing, 12 SRAMs and 84 pads.

![Routed layout of route-20, made by `make flow-route-picture` and scaled to 800 pixels](doc/images/routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), integration notes
are in [doc/integration.rst](doc/integration.rst) and the review table is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit b456112
(runs/rtl-freeze.rst); a later RTL change must name the report, review row or
failing test that asks for it. The whole chip is routed, repaired on the extraction
of sign-off's slow and fast corners and streamed to a GDS with seal ring and fill.
The third whole sign-off run (runs/signoff-03.rst) is on route-20, the routed chip
of commit b74c554: 26 checks pass, and three stay open on two causes. `tdo` misses
its budget by 1.30 ns and its pad carries 10.35 pF against a 10 pF table (DR-1), and
Activ covers 13.9% of the 800 µm window over the empty corner block against 25%,
which is the most that fill outside the block's keep-out can give. Of our own
measurements, the spread of the discriminator delays' change from the slow to the
fast corner misses its limit (DR-9, 65.7 and 77.7 ps against 32.5 ps). Layout,
measurement and bench figures below come from route-20 and signoff-03 unless the
run column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| testbench on the RTL | every run passes | 11 of 11 runs pass | signoff-03 |
| testbench on both netlists | every run passes | 22 of 22 (gatesim) | signoff-03 |
| mutants caught | 26 of 30, 14 of 20 in control | passes | signoff-03 |
| RTL coverage | 90% of lines and branches | passes, and runs in CI | signoff-03 |
| slice throughput | 100 edges in 100 cycles | 100 | workload run |
| readout throughput | 100 records in 600 cycles | 100 | workload run |
| setup after routing, slow corner, every mode | >= 0 | -1.30 ns on `tdo` only, the known conflict DR-1; every other path met | signoff-03 |
| margins at the slow corner, func and bist | setup on `clk` +0.05 ns, slew and load 10% in hand | +0.538 ns; slew 47.9%, load 19.0% in hand | signoff-03 (`make measure-margins`) |
| power at the heavier load | recorded | 172.3 mW over the burst window (estimate: corner block assumed, no glitches) | signoff-03 |
| hold, recovery, removal, pulse width | >= 0 | met in every mode and corner (hold +0.075 ns) | signoff-03 |
| readout data and valid against `ro_clk` | within 1.2 ns at the pads | met at every corner | signoff-03 |
| skew of the 18 readout registers | 0.15 ns | 0.039 ns slow, 0.011 ns fast (flow's extraction) | route-20 |
| port budgets, constraints, crossings, clocks | as specified | pass | signoff-03 |
| electrical | within limits | only the `tdo` pad at 10.35 pF against its 10 pF table (DR-1) | signoff-03 |
| cells | 90,000 planned (corrected from the first synthesis); sign-off holds 135,000 at most | 42,191 logic cells at synthesis (buffers and ties aside), 56,053 after routing | signoff-03, route-20 |
| scan chains | 8, lengths within 2% | 8 of 1,157 to 1,158 flops (0.09%), 4 lockup latches | route-20 |
| utilization | 52% ± 1 | 51.48% | route-20 |
| core and die | square core at 52%; die at most 7,440,000 µm² | core 1,986 x 1,988 µm, die 2,726 x 2,729 µm (7,439,400 µm², goal met) | signoff-03 |
| discriminator nets (DR-9) | coupling 5%, slew 0.2 ns, delay change slow to fast and fall less rise within 32.5 ps | coupling 0.50%, slew 0.200 ns, fall less rise 23.0 ps; delay change 65.7 ps rise, 77.7 ps fall (miss) | route-20 |
| equivalence and register match, final netlist | proved | pass | signoff-03 |
| March C- on 12 macros through the TAP | passes on the final netlist | passes, and a fault in one macro is reported with its address | route-20 |
| scan shift through every chain | passes on the final netlist | 8 chains pass | route-20 |
| no control output unknown after reset | four-state simulation | passes on the routed netlist | route-20 |
| power of the two heavy loads | heavier named as workload | burst 172.3 mW, parallel March 110.4 mW (estimates) | route-20 |
| static IR drop | 1.6% at the heavier load | 1.00% at the saturating burst (estimate: corner block assumed) | signoff-03 |
| LVS, antennas, grid, placement, macros | clean | pass | signoff-03 |
| routing | clean, signals on Metal1 to Metal5 | no violation, open or short; nothing above Metal5 but the 66 ports on their bond pads (`make check-signal-layers`) | signoff-03, route-20 |
| DRC | clean | AFil.g2 alone: Activ 13.9% in the window over the corner block, which has no layout yet; the block must bring 21% Activ (runs/afil-01.rst) | signoff-03 |

Open items are listed with their figures in `signoff/pending`. Run records are in
`runs/`, with one table of all runs in `runs/runs.csv`.

## Test

CI runs one command on a clean clone:

    make ci

It runs the sign-off command's RTL checks (lock, design, testbench, coverage,
mutants), the unit testbenches, the layout flow through global placement with
scan, the checks of the placed design with their bad case, equivalence of the
placed netlist with the RTL, the early sign-off of the constraints, the floorplan
check with its bad case, and March C-, the fault case and the four-state reset check
on the placed netlist.

`make signoff` rebuilds everything from a clean checkout: placement, the clock tree,
routing, the repair on extracted wires and the GDS with seal ring and fill, then the
scan shift, BIST and reset checks on the routed netlist, the measurements of the
routed chip (`make measure-dr8 measure-dr9 measure-utilization check-signal-layers`,
each with a bad case in `make measure-cases`), the power of both heavy loads
(`make power-loads`), the whole sign-off run and the margins on its extraction
(`make measure-margins`). The layout runs at five threads, at which it repeats
exactly. On a clone of commit 4ce52fa, after CI's placement, `make signoff` took 74
minutes with four sign-off jobs and gave route-17's measurements again, and sign-off's
figures matched `runs/signoff.csv` (26 checks pass, the four pending ones open). Its
power step failed there because it ran before the database that it reads was made,
which the next commit mends; that step was then run alone on the clone. For route-20
each step was run one by one in the main tree, not as one `make signoff` on a clone.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and
the team's synthesis, layout, simulation and equivalence tools with OpenROAD,
Yosys, Verilator and KLayout as installed on the `chip` machine. Which tool runs
each step, and their versions, are in [tools/README.rst](tools/README.rst).
