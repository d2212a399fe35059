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

![Routed layout of release 1.0 (route-21), made by `make flow-route-picture` and scaled to 800 pixels](doc/images/routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), integration notes
and the hand-off views are in [doc/integration.rst](doc/integration.rst), the test
floor's vectors are in [doc/test_vectors.rst](doc/test_vectors.rst) and the review
table is in [doc/design_review.rst](doc/design_review.rst).

## Release 1.0

Release 1.0 is commit d4c7f8d. `make signoff` on a clean clone of it rebuilt
the whole chip, ran every check of the project and the whole sign-off, and wrote
the hand-off views (runs/release-1.0.rst). The later commits add only this README
and the run records. The layout repeats exactly at the flow's fixed
five threads: the routed DEF, netlist and database of this run are byte for byte
those of route-20, and the GDS differs from route-20's only in its date stamps.

**The design is not signed off.** Only a whole sign-off run that ends in SIGNOFF
PASS signs it off. The run with the release bars (`signoff run
signoff/katydid.toml --release`) ended in **SIGNOFF FAIL**, because the three
failing checks below are still open and a release allows no open row:

    SIGNOFF FAIL katydid (not signed off): 27 passed; failed: drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults

### Closed and open

| item | state | reason |
|---|---|---|
| RTL, testbench on the RTL and both netlists, coverage, mutants, equivalence, register match | closed, pass | |
| crossings, constraints, clocks, exceptions, port budgets | closed, pass | |
| placement, grid, macros, antennas, routing, LVS | closed, pass | |
| hold, recovery, removal, pulse width; readout against `ro_clk` | closed, pass | hold +0.075 ns |
| power and IR drop | closed, pass | estimates: the corner block's power is assumed |
| size, goals (die area) | closed, pass | |
| `tdo` setup at the slow corner | **open** (sign-off slack) | -1.297 ns in every mode. The port's driver, the `tck` pad and the 30 mA pad into 10 pF take 5.58 ns of the 4.75 ns that the 45% budget leaves (DR-1, runs/route-19-closure.rst) |
| `tdo` pad load | **open** (sign-off electrical) | 10.35 pF against the tri-state pad's 10 pF table: the board's 10 pF plus the pad's own 0.345 pF, and no tri-state pad of the kit has a larger table (DR-1) |
| Activ density AFil.g2 | **open** (sign-off drc) | 13.9% against 25% in the window over the corner block, which has no layout yet and must stay free of fill; the block must bring 21% Activ of its area (runs/afil-01.rst, doc/integration.rst) |
| discriminator delay change (DR-9) | **open** (own measurement) | the change from the slow to the fast corner spreads 65.7 ps (rise) and 77.7 ps (fall) against 32.5 ps, because the pads' loads range from 6 to 92 fF (runs/dr9-01.rst) |
| mutant survivors 7, 9, 22 and 25 | open, above the bar | no pad shows them in any mode; the reasons are in Katydid-TDC specification, Verification (runs/mutants-03.rst) |
| production test patterns | open, not in this hand-off | the scan vectors test chain integrity only; no stuck-at pattern set is generated (doc/test_vectors.rst) |

The open sign-off items stand with their figures in `signoff/pending`, and the
DR-9 row stands there as the project's own row `dr9_drift`.

### Targets

| target | specification | measured | run |
|---|---|---|---|
| testbench on the RTL | every run passes | 12 of 12 runs pass, and the extra run `reset_release` | release-1.0 |
| testbench on both netlists | every run passes | 24 of 24, the twelve runs on each netlist (gatesim) | release-1.0 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 (survivors 7, 9, 22, 25), 20 of 20 in control | release-1.0 |
| RTL coverage | 90% of lines and branches | passes, and runs in CI | release-1.0 |
| slice throughput | 100 edges in 100 cycles | 100 | release-1.0 (workload run) |
| readout throughput | 100 records in 600 cycles | 100 | release-1.0 (workload run) |
| setup after routing, slow corner, every mode | >= 0 | -1.30 ns on `tdo` only, the known conflict DR-1; every other path met | release-1.0 |
| margins at the slow corner, func and bist | setup on `clk` +0.05 ns, slew and load 10% in hand | +0.538 ns; slew 47.9%, load 19.0% in hand | signoff-04 (`make measure-margins`) |
| power at the heavier load | recorded | 172.3 mW over the burst window (estimate: corner block assumed, no glitches) | release-1.0 |
| hold, recovery, removal, pulse width | >= 0 | met in every mode and corner (hold +0.075 ns) | release-1.0 |
| readout data and valid against `ro_clk` | within 1.2 ns at the pads | met at every corner | release-1.0 |
| skew of the 18 readout registers | 0.15 ns | 0.039 ns slow, 0.011 ns fast (flow's extraction) | route-21 |
| port budgets, constraints, crossings, clocks | as specified | pass | release-1.0 |
| electrical | within limits | only the `tdo` pad at 10.35 pF against its 10 pF table (DR-1) | release-1.0 |
| cells | 90,000 planned; sign-off holds 135,000 at most | 42,191 logic cells at synthesis (buffers and ties aside), 56,053 after routing | release-1.0, route-21 |
| scan chains | 8, lengths within 2% | 8 of 1,157 to 1,158 flops (0.09%), 4 lockup latches | route-21 |
| utilization | 52% ± 1 | 51.48% | route-21 |
| core and die | square core at 52%; die at most 7,440,000 µm² | core 1,986 x 1,988 µm, die 2,726 x 2,729 µm (7,439,400 µm², goal met) | release-1.0 |
| discriminator nets (DR-9) | coupling 5%, slew 0.2 ns, delay change slow to fast and fall less rise within 32.5 ps | coupling 0.50%, slew 0.200 ns, fall less rise 23.0 ps; delay change 65.7 ps rise, 77.7 ps fall (miss) | route-21 |
| equivalence and register match, final netlist | proved | pass | release-1.0 |
| March C- on 12 macros through the TAP | passes on the final netlist | passes, and a fault in one macro is reported with its address | route-21 |
| scan shift through every chain | passes on the final netlist | 8 chains pass; the hand-off's scan vectors play back clean | route-21 |
| no control output unknown after reset | four-state simulation | passes on the routed netlist | route-21 |
| power of the two heavy loads | heavier named as workload | burst 172.3 mW, parallel March 110.4 mW (estimates) | route-21 |
| static IR drop | 1.6% at the heavier load | 1.00% at the saturating burst (estimate: corner block assumed) | release-1.0 |
| LVS, antennas, grid, placement, macros | clean | pass | release-1.0 |
| routing | clean, signals on Metal1 to Metal5 | no violation, open or short; nothing above Metal5 but the 66 ports on their bond pads (`make check-signal-layers`) | release-1.0, route-21 |
| DRC | clean | AFil.g2 alone: Activ 13.9% in the window over the corner block, which has no layout yet; the block must bring 21% Activ | release-1.0 |

route-21 is the layout and the project's own checks of that `make signoff`,
signoff-04 its whole sign-off run, and release-1.0 the run with the release bars on
the same layout. Run records are in `runs/`, with one table of all runs in
`runs/runs.csv`.

### RTL freeze

The RTL is frozen at commit b456112 (runs/rtl-freeze.rst). No file under `rtl/`
has changed since. The design's bench list in `design.json` gained its twelfth run
at commit d4c7f8d, because the first release run counted only the eleven runs of
the design bench and left mutants 97 and 102 alive.

### Hand-off

`make handoff` writes the views that chip integration and the test floor take
into `build/handoff`, from the final routed database: the GDS with seal ring and
fill, the LEF abstract, Liberty of the chip's pins at three corners in each of the
func, bist and shift modes, the final netlist, SPEF at three RC corners, the
constraints, the corner block's views, the pad list and the scan and BIST
vectors. What each holds and what production test still needs are in
doc/integration.rst, Hand-off views. The pad list is generated from the floorplan
script (`doc/pad_list.rst`).

### Changes after the release

`make signoff` from the release commit rebuilds the released database exactly, so
a later change starts from it: an ECO script on
`build/flow/orfs/results/ihp-sg13g2/katydid/base/6_final.odb`, run as a stage of
its own, and a sign-off configuration of its own that includes the same locked
limits and a `[frozen]` table whose start is the released DEF.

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
scan shift, BIST and reset checks on the routed netlist, the pad list checks, the
measurements of the routed chip (`make measure-dr8 measure-dr9 measure-utilization
check-signal-layers`, each with a bad case in `make measure-cases`), the power of
both heavy loads (`make power-loads`), the whole sign-off run, the margins on its
extraction (`make measure-margins`) and the hand-off (`make handoff`). The layout
runs at five threads, at which it repeats exactly. On a clean clone of d4c7f8d,
`make signoff` took 73 minutes with six sign-off jobs (runs/release-1.0.rst). It
exits with an error because one step fails as it should on the design as it
stands: `measure-dr9`, on the discriminator delay change of DR-9. The other 17
steps pass.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and
the team's synthesis, layout, simulation and equivalence tools with OpenROAD,
Yosys, Verilator and KLayout as installed. Which tool runs
each step, and their versions, are in [tools/README.rst](tools/README.rst).
