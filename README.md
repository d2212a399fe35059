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

![Routed layout of release 1.1 (eco-01), drawn by `make readme-pictures`](doc/images/routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), integration notes
and the hand-off views are in [doc/integration.rst](doc/integration.rst), the test
floor's vectors are in [doc/test_vectors.rst](doc/test_vectors.rst) and the review
table is in [doc/design_review.rst](doc/design_review.rst).

## Release 1.1

Release 1.1 is commit 457f64c. It is release 1.0's routed layout with one
metal-only ECO that rewires the 36 discriminator nets in the gap between the pad
ring and the core and loads the short ones with combs of wire, so that every pad
drives nearly the same load (runs/eco-01.rst). The RTL, the netlist, the cells,
the clock tree and every other wire are release 1.0's. The later commits add only
this README and the run records.

`make signoff` on a clean clone of bec7650 rebuilt release 1.0's layout byte for
byte, built the ECO, ran every check of the project on it and wrote the hand-off
views in 91 minutes (route-22). Two of its 20 steps failed on faults of the
project's own make steps, not of the layout: the ECO's sign-off run found no start
database for its frozen check, which `make signoff` did not build, and the margins
step lost its input when that run was started again. 457f64c fixes the first (and
adds the ECO's recorded figures, which the release bars compare) without touching
any layout input; the clone was pulled to it and both steps ran again alone
(runs/release-1.1.rst). The ECO's DEF, database and SPEF are byte for byte those
built in the worktree (eco-01); the GDS differs only in date stamps.

**The design is not signed off.** Only a whole sign-off run that ends in SIGNOFF
PASS signs it off. The run with the release bars (`signoff run
signoff/katydid_eco.toml --release`) on the ECO's layout ended in
**SIGNOFF FAIL**, because the three failing checks below are still open and a
release allows no open row:

    SIGNOFF FAIL katydid_eco (not signed off): 28 passed; failed: drc, slack, electrical; not applicable: rebuilt, levels, faults

Every check that passed at release 1.0 passes again, and `frozen` and `record`
pass as well; the three failing checks are release 1.0's, with the same figures.

![Discriminator wiring of release 1.1 at the corner block: runs along the gap on alternating layers and load combs beside the pads (west, green) and the pins (south, red); drawn by `make readme-pictures`](doc/images/discriminator_gap.png)

### Closed and open

| item | state | reason |
|---|---|---|
| RTL, testbench on the RTL and both netlists, coverage, mutants, equivalence, register match | closed, pass | |
| crossings, constraints, clocks, exceptions, port budgets | closed, pass | |
| placement, grid, macros, antennas, routing, LVS | closed, pass | |
| layout frozen outside the discriminator wiring (`[frozen]`) | closed, pass | ports, pins, pin order, outline, netlist, clock tree, placement, cells and fill, TopMetal1 and TopMetal2 unchanged |
| hold, recovery, removal, pulse width; readout against `ro_clk` | closed, pass | hold +0.075 ns |
| power and IR drop | closed, pass | estimates: the corner block's power is assumed; its share of the 2% per rail is 0.75% on VDD (doc/integration.rst) |
| size, goals (die area) | closed, pass | |
| discriminator delay change (DR-9) | closed, pass (own measurement) | 16.0 ps (rise) and 16.7 ps (fall) against 32.5 ps; release 1.0 missed it at 65.7 and 77.7 ps (runs/eco-01.rst) |
| `tdo` setup at the slow corner | **open** (sign-off slack) | -1.297 ns in every mode at the `tdo` port. The port's driver, the `tck` pad and the 30 mA pad into 10 pF take 5.58 ns of the 4.75 ns that the 45% budget leaves (DR-1, runs/route-19-closure.rst) |
| `tdo` pad load | **open** (sign-off electrical) | `u_pad_tdo/pad` at 10.35 pF against the tri-state pad's 10 pF table: the board's 10 pF plus the pad's own 0.345 pF, and no tri-state pad of the kit has a larger table (DR-1) |
| Activ density AFil.g2 | **open** (sign-off drc) | 13.9% against 25% in the window over the corner block, which has no layout yet and must stay free of fill; the block must bring 21% Activ of its area (runs/afil-01.rst, doc/integration.rst) |
| discriminator coupling beyond the extraction | open, not seen | the extraction gives no coupling between runs 4.8 µm apart on one layer or 2.4 µm apart on neighbouring layers; real but unmeasured (runs/eco-01.rst) |
| mutant survivors 7, 9, 22 and 25 | open, above the bar | no pad shows them in any mode; the reasons are in Katydid-TDC specification, Verification (runs/mutants-03.rst) |
| production test patterns | open, not in this hand-off | the scan vectors test chain integrity only; no stuck-at pattern set is generated (doc/test_vectors.rst) |

The open sign-off items stand with their figures in `signoff/pending`, for
release 1.0 (`katydid:`) and for the ECO (`katydid_eco:`). The DRC rows name
AFil.g2 alone.

### Targets

| target | specification | measured | run |
|---|---|---|---|
| testbench on the RTL | every run passes | 12 of 12 runs pass, and the extra run `reset_release` | release-1.1 |
| testbench on both netlists | every run passes | 24 of 24, the twelve runs on each netlist (gatesim) | release-1.1 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 (survivors 7, 9, 22, 25), 20 of 20 in control | release-1.1 |
| RTL coverage | 90% of lines and branches | 98.9% of lines, 98.5% of branches by the design bench; runs in CI | release-1.1 |
| slice throughput | 100 edges in 100 cycles | 100 | release-1.1 (workload run) |
| readout throughput | 100 records in 600 cycles | 100 | release-1.1 (workload run) |
| setup after routing, slow corner, every mode | >= 0 | -1.30 ns on `tdo` only, the known conflict DR-1; every other path met | release-1.1 |
| margins at the slow corner, func and bist | setup on `clk` +0.05 ns, slew and load 10% in hand | +0.538 ns; slew 47.9%, load 19.0% in hand | signoff-07 (`make eco-measure-margins`) |
| power at the heavier load | recorded | 172.4 mW over the burst window (estimate: corner block assumed, no glitches) | release-1.1 |
| hold, recovery, removal, pulse width | >= 0 | met in every mode and corner (hold +0.075 ns) | release-1.1 |
| readout data and valid against `ro_clk` | within 1.2 ns at the pads | met at every corner | release-1.1 |
| skew of the 18 readout registers | 0.15 ns | 0.039 ns slow, 0.011 ns fast (flow's extraction) | route-22 |
| port budgets, constraints, crossings, clocks | as specified | pass | release-1.1 |
| electrical | within limits | only the `tdo` pad at 10.35 pF against its 10 pF table (DR-1) | release-1.1 |
| cells | 90,000 planned; sign-off holds 135,000 at most | 42,191 logic cells at synthesis (buffers and ties aside), 56,053 after routing | release-1.1 |
| scan chains | 8, lengths within 2% | 8 of 1,157 to 1,158 flops (0.09%), 4 lockup latches | route-22 |
| utilization | 52% ± 1 | 51.48% | route-22 |
| core and die | square core at 52%; die at most 7,440,000 µm² | core 1,986 x 1,988 µm, die 2,726 x 2,729 µm (7,439,400 µm², goal met) | release-1.1 |
| discriminator nets (DR-9) | coupling 5%, slew 0.2 ns, delay change slow to fast and fall less rise within 32.5 ps | coupling 0.00% as extracted (see Closed and open), slew 0.189 ns, delay change 16.0 ps rise and 16.7 ps fall, fall less rise 2.7 ps | route-22 |
| layout frozen outside the ECO | unchanged since release 1.0 | 0 cells added, removed, resized or moved; 36 nets rewired | release-1.1 |
| equivalence and register match, final netlist | proved | pass | release-1.1 |
| March C- on 12 macros through the TAP | passes on the final netlist | passes, and a fault in one macro is reported with its address | route-22 |
| scan shift through every chain | passes on the final netlist | 8 chains pass; the hand-off's scan vectors play back clean | route-22 |
| no control output unknown after reset | four-state simulation | passes on the routed netlist | route-22 |
| power of the two heavy loads | heavier named as workload | burst 172.4 mW, parallel March 110.4 mW (estimates) | route-22 |
| static IR drop | 1.6% at the heavier load | 1.00% at the saturating burst (estimate: corner block assumed) | release-1.1 |
| LVS, antennas, grid, placement, macros | clean | pass | release-1.1 |
| routing | clean, signals on Metal1 to Metal5 | no violation, open or short; nothing above Metal5 but the 66 ports on their bond pads (`make eco-check-signal-layers`) | release-1.1, route-22 |
| DRC | clean | AFil.g2 alone: Activ 13.9% in the window over the corner block, which has no layout yet; the block must bring 21% Activ | release-1.1 |

eco-01 is the ECO built in the worktree and signoff-06 its whole sign-off run with
`--record` (runs/eco-01.rst). route-22 is the layout and the project's own checks of
`make signoff` on a clean clone of bec7650, signoff-07 its whole sign-off run, and
release-1.1 the run with the release bars on the same layout (runs/release-1.1.rst).
Release 1.0's runs are route-21, signoff-04 and release-1.0 (runs/release-1.0.rst).
Run records are in `runs/`, with one table of all runs in `runs/runs.csv`.

### Release 1.0 and later changes

Release 1.0 is commit d4c7f8d (runs/release-1.0.rst). `make route` still builds its
routed layout into `build/flow/orfs/results/ihp-sg13g2/katydid/base`, and `make
release-1.0` (a step of `make signoff`) checks that its DEF and netlist have route-21's
SHA-256 (`runs/release-1.0.sha256`); `signoff run signoff/katydid.toml` signs that
layout off as before. A change after a release is a stage of its own on the
released database, as `make eco` is (`tools/eco.mk`, `flow/eco_disc_load.tcl`), with
a sign-off configuration of its own whose `[frozen]` table starts from the released
layout (`signoff/katydid_eco.toml`). Both configurations include the same locked
limits through `signoff/katydid.common.toml`.

### RTL freeze

The RTL is frozen at commit b456112 (runs/rtl-freeze.rst). No file under `rtl/`
has changed since. The design's bench list in `design.json` gained its twelfth run
at commit d4c7f8d, because the first release run counted only the eleven runs of
the design bench and left mutants 97 and 102 alive.

### Hand-off

`make handoff` writes the views that chip integration and the test floor take
into `build/handoff`, from the ECO's routed database: the GDS with seal ring and
fill, the LEF abstract, Liberty of the chip's pins at three corners in each of the
func, bist and shift modes, the final netlist, SPEF at three RC corners, the
constraints, the corner block's views, the pad list and the scan and BIST
vectors. What each holds and what production test still needs are in
doc/integration.rst, Hand-off views. The pad list is generated from the floorplan
script (`doc/pad_list.rst`).

## Test

CI runs one command on a clean clone:

    make ci

It runs the sign-off command's RTL checks (lock, design, testbench, coverage,
mutants), the unit testbenches, the layout flow through global placement with
scan, the checks of the placed design with their bad case, equivalence of the
placed netlist with the RTL, the early sign-off of the constraints, the floorplan
check with its bad case, and March C-, the fault case and the four-state reset check
on the placed netlist. It passed on a clean clone of c296892 (12 steps, 19.6 minutes
beside two sign-off runs); the later commits change the make steps of release 1.0's
database and the records only.

`make signoff` rebuilds everything from a clean checkout: placement, the clock tree,
routing, the repair on extracted wires and the GDS with seal ring and fill of
release 1.0's layout, the check of its checksums (`make release-1.0`), the ECO
(`make eco`), and then on the ECO's layout the scan shift, BIST and reset checks on
the routed netlist, the pad list checks, the measurements of the routed chip
(`make eco-measure-dr8 eco-measure-dr9 eco-measure-utilization
eco-check-signal-layers`, each with a bad case in `make eco-measure-cases`), the
power of both heavy loads, the whole sign-off run of `signoff/katydid_eco.toml`,
the margins on its extraction and the hand-off (`make handoff`). `make eco-STEP`
runs any of these steps on the ECO's files. The layout runs at five threads, at
which it repeats exactly. On a clean clone of bec7650, `make signoff` took 91
minutes with six sign-off jobs (runs/release-1.1.rst).

## Tools

The project needs the `signoff` command, which is the project's sign-off, and
the team's synthesis, layout, simulation and equivalence tools with OpenROAD,
Yosys, Verilator and KLayout as installed. Which tool runs
each step, and their versions, are in [tools/README.rst](tools/README.rst).
