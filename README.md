# Katydid-TDC

Katydid-TDC is a complete chip in IHP SG13G2 that time-stamps the discriminator
edges of a 12-wire drift chamber and sends one 48-bit cluster record per pulse.
Each wire has three discriminators. An analog corner block interpolates every
edge to 1/32 of the 120.24 MHz core cycle, and six identical slices calibrate the
edges, queue them in SRAM, pair leading with trailing edges and merge the three
thresholds into clusters. A merge tree orders the records of all slices by
leading time, and a formatter sends them as 16-bit words on a forwarded-clock
port. A register ring configures the chip and an IEEE 1149.1 TAP runs the memory
self-test. Release 2.0 has about 50,000 cells after routing, 298 clock gates, 12
SRAMs and 84 pads.

![Routed layout of release 2.0, drawn by `make readme-pictures`](doc/images/routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), integration notes
and the hand-off views are in [doc/integration.rst](doc/integration.rst), the test
floor's vectors are in [doc/test_vectors.rst](doc/test_vectors.rst) and the review
table is in [doc/design_review.rst](doc/design_review.rst).

## Release 2.0

Release 2.0 (commit 4cf0809) is the current release (runs/release-2.0.rst). It
saves power by clock gating: 7,886 of the 9,500 flops are clocked through 298
clock gates, one for each register bank that shares a load enable, in place of
their hold multiplexers (Katydid-TDC specification, Clock gating). The plan was
reviewed before the RTL changed (R5-1 to R5-4), and the RTL is frozen at fd9d2c4
(runs/rtl-freeze-2.rst). The smaller netlist gave a smaller outline at 52%
utilization: die 2,688.40 x 2,690.92 µm against release 1.3's 2,726.32 x 2,728.72
µm. Release 1.3's discriminator wiring (VSS walls, guarded combs, spokes) is
rebuilt on the new layout by the same change stage on the routed database, with
the wall on the core's side of the innermost run moved out to 2 µm, which closes
release 1.3's open slew on the field solution's capacitance (runs/shield-04.rst).

`make signoff` on a clean clone of 4cf0809, beside a read-only copy of the locked
files, passed all 24 of its steps in one run in 88 minutes (route-31). It built
the layout that the worktree had built and measured: DEF, netlist, SPEF and
database have the checksums of `runs/release-2.0.sha256`, and KLayout finds the
two GDS files equal object by object. DR-9 is measured with the metal fill in
place, which the change stage keeps out of a 25 µm corridor around the walled
runs: a first clean build at 46dfc04 (route-30) had fill over and under the runs,
which raised `disc[35]`'s slew on the field solution's capacitance to 0.2064 ns
(fill-01). The whole sign-off run of route-31 (signoff-14) ended in SIGNOFF OPEN with 28 checks
passing, `record` among them, and only the three rows that every release has
carried open. The run with the release bars, in the clone's root on the clone's
own build (release-2.0), compared the 17 locked files (`lock` passes) and ended so:

    SIGNOFF FAIL katydid_shield (not signed off): 27 passed; failed: mutants, drc, slack, electrical; not applicable: rebuilt, levels, faults

**The design is not signed off.** Only a whole sign-off run that ends in SIGNOFF
PASS signs it off. Three failing checks are the rows that every release has
carried: `tdo` setup and pad load (DR-1) and the Activ density over the empty
corner block. The fourth is `mutants`: at a release only the twelve locked runs
count, and they catch 24 of 30 mutants against the bar of 26 (release 1.3: 26).
The extra runs catch five of the six survivors (runs/release-2.0.rst). No pending
row stands for it, since a run without the release bars counts the extra runs and
passes, and the sign-off command refuses a row under which nothing fails.

| figure | release 1.3 | release 2.0 | target | run |
|---|---|---|---|---|
| power at low occupancy | 103.6 mW | 58.1 mW (-43.9%) | at least 20% less | power-01, power-02, route-31 |
| clock network at low occupancy | 18.55 mW | 7.26 mW (-60.9%) | at least halved | power-01, power-02, route-31 |
| power at the burst | 172.5 mW | 146.0 mW | not above 172.5 mW | power-01, route-31 |
| power at idle | 95.5 mW | 47.0 mW | recorded | power-01, route-31 |
| standard-cell area, routed | 1,041,322 µm² | 995,264 µm² (-4.4%) | at least 5% less, **missed** after three attempts | route-26 to route-29 |
| die | 2,726.32 x 2,728.72 µm | 2,688.40 x 2,690.92 µm | utilization 52% ± 1 | route-25, route-31 |
| DR-9 on the field solution's capacitance | slew 0.2001 ns (open) | slew 0.1947 ns, delay change spread 14.4 and 14.5 ps | 0.2 ns, 32.5 ps | shield-03, route-31 |
| whole sign-off | SIGNOFF OPEN, 28 pass | SIGNOFF OPEN, 28 pass; open only `tdo` (DR-1) and AFil.g2 | no row beyond release 1.3's three | signoff-11, signoff-14 |
| release run | fails on the three rows | fails on the three rows and `mutants` (24 of 30 by the twelve runs) | | release-1.3, release-2.0 |

Power figures are estimates at the typical corner, the corner block assumed at
20 mW and no glitches, by the same method and windows for both releases;
release 1.3's are power-01 on its routed layout, release 2.0's those of the clean
build's `make shield-power-windows` (route-31; power-02 gave the same on the base
layout before the wiring, 145.8 mW at the burst). The area target is missed: 60% of
the cell area is the scan flops, which gating leaves as they are, and synthesis had
already folded most hold multiplexers into complex gates (runs/route-26-gated.rst).

![Discriminator wiring of release 2.0 at the corner block (west, green; south, red), drawn by `make readme-pictures`](doc/images/discriminator_gap.png)

![Close view of the west gap: runs on Metal3 between walls (Metal4 drawn over Metal3 and Metal2), a spoke on Metal5 and a guarded comb at the top left](doc/images/discriminator_walls.png)

![Two guarded combs at the west edge beside the corner block](doc/images/discriminator_corner.png)

### Closed and open

The table gives the state of release 2.0 (route-31, signoff-14, release-2.0; the
layout's attempts are route-26 to route-29 and shield-04 to shield-05).

| item | state | reason |
|---|---|---|
| power measurement of release 1.3 by group and unit, three windows | closed | power-01 (runs/power-01.rst) |
| clock-gating plan, review and RTL | closed, pass | review R5-1 to R5-4, each with its test; locked bench 12 of 12 passes; eight extra runs of the gating logic count for coverage and mutants outside a release |
| RTL, testbench on the RTL and both netlists, coverage, equivalence, register match | closed, pass | coverage 99.6% of lines and 99.0% of branches |
| mutants by the twelve locked runs | **open** (release run's `mutants`) | 24 of 30 against 26 over all modules; survivors 4, 7, 8, 29 and 30 are caught by extra runs, 23 by none; control 14 of 20 meets its bar (survivors 93, 96, 103, 106, 108, 110; `pending_pairs` catches 103 and 110). No row in `signoff/pending`, since the sign-off command refuses a row that a non-release run does not fail (runs/rtl-freeze-2.rst, runs/release-2.0.rst) |
| power targets | closed, met | low occupancy -43.9%, clock network -60.9%, burst 146.0 mW |
| standard-cell area target | **open**, missed after three attempts | 995,264 µm², 4.4% under release 1.3 against 5% (runs/route-26-gated.rst) |
| crossings, constraints, clocks, exceptions, port budgets | closed, pass | |
| placement, grid, macros, antennas, routing, LVS | closed, pass | |
| layout frozen outside the discriminator wiring (`[frozen]`) | closed, pass | ports, pins, pin order, outline, netlist, clock tree, placement and base layers of route-31's base layout unchanged |
| hold, recovery, removal, pulse width; readout against `ro_clk` | closed, pass | hold +0.078 ns |
| removal in shift from `rst_n` to the gated flops | closed, pass, with little margin | +0.15 ns at the fast corner by placement alone; route-27 missed it and the flow does not repair shift-mode reset paths (runs/route-26-gated.rst) |
| power and IR drop | closed, pass | estimates: the corner block's power is assumed; IR drop 0.84% on VDD and 0.80% on VSS at the burst, the heavier load |
| size, goals (die area) | closed, pass | die 7,234,270 µm² |
| discriminator coupling (DR-9) | closed, pass (own measurement) | 2.07% at most (`disc[16]`) by field solution with the metal fill in place (runs/shield-04.rst, runs/release-2.0.rst) |
| metal fill beside the discriminator runs | closed in release 2.0 | no metal fill on any layer within 25 µm of the runs, combs, walls and spokes, the field solver's window; with release 2.0's first fill (46dfc04) the fill over and under the runs raised `disc[35]` to 108.7 fF and 0.2064 ns (fill-01); the density rules pass without it (drc-extra-05). Releases 1.2 and 1.3 carry that fill and were not measured with it |
| discriminator slew and delay change (DR-9) | closed, pass (own measurement) | with the fill in place; on the extraction: slew 0.1897 ns, spread 5.7 and 5.4 ps, fall less rise 1.2 ps; on the field solution's capacitance: slew 0.1947 ns, spread 14.4 and 14.5 ps |
| bounce of the core's VSS on the walls | open, not budgeted | most of each discriminator net's capacitance is to VSS; the specification gives the bounce no share (R4-5); the walls join the ring as in release 1.3 |
| `tdo` setup at the slow corner | **open** (sign-off slack) | -1.330 ns in every mode at the `tdo` port (release 1.3: -1.297 ns). The port's driver, the `tck` pad and the 30 mA pad into 10 pF take 5.58 ns of the 4.75 ns that the 45% budget leaves (DR-1, runs/route-19-closure.rst) |
| `tdo` pad load | **open** (sign-off electrical) | `u_pad_tdo/pad` at 10.35 pF against the tri-state pad's 10 pF table: the board's 10 pF plus the pad's own 0.345 pF, and no tri-state pad of the kit has a larger table (DR-1) |
| Activ density AFil.g2 | **open** (sign-off drc) | in the window over the corner block, which has no layout yet and must stay free of fill; legal fill outside it reaches 15.7% at most against 25%, and the block must bring 18.3% Activ of its area (runs/afil-01.rst, doc/integration.rst) |
| the kit's extra DRC rules | closed, run once | drc-extra-05 on the worktree's layout with the fill corridor, whose GDS the clean clone's equals object by object: AFil.g2 alone (drc-extra-04 on the first fill: the same) |
| production test patterns | open, not in this hand-off | the scan vectors test chain integrity only; no stuck-at pattern set is generated; with `test_mode` as the gates' test enable, capture does not observe the gate enables (doc/test_vectors.rst) |

The open sign-off items stand with their figures in `signoff/pending` as the
`katydid_shield:` rows; the `katydid:` and `katydid_eco:` rows are those of
releases 1.0 and 1.1, whose configurations stay in the tree, and the own row
`dr9_coupling_1.1` records their coupling.

### Targets

| target | specification | measured | run |
|---|---|---|---|
| testbench on the RTL | every run passes | 12 of 12 runs pass | signoff-14, release-2.0 |
| testbench on both netlists | every run passes | 24 of 24, the twelve runs on each netlist (gatesim) | signoff-14, release-2.0 |
| mutants caught at a release | 26 of 30, 14 of 20 in control | **24 of 30** (survivors 4, 7, 8, 23, 29, 30), 14 of 20 in control; with the extra runs 29 of 30 and 16 of 20 | release-2.0, signoff-14 |
| RTL coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches by the design bench | signoff-14, release-2.0 |
| slice throughput | 100 edges in 100 cycles | 100 | signoff-14 (workload run) |
| readout throughput | 100 records in 600 cycles | 100 | signoff-14 (workload run) |
| setup after routing, slow corner, every mode | >= 0 | -1.33 ns on `tdo` only, the known conflict DR-1; every other path met | signoff-14, release-2.0 |
| margins at the slow corner, func and bist | setup on `clk` +0.05 ns, slew and load 10% in hand | +2.255 ns; slew 23.3%, load 13.0% in hand, on signoff-14's extraction | route-31 |
| power at the heavier load | recorded, heavier named | burst 146.0 mW against parallel March C- 65.9 mW (estimates: corner block assumed, no glitches) | route-31, release-2.0 |
| power at low occupancy and clock network there | at least 20% below release 1.3, clock network at least halved | 58.1 mW (-43.9%), clock network 7.26 mW (-60.9%) | route-31, power-01 |
| standard-cell area | at least 5% below release 1.3 | 995,264 µm², -4.4% (missed) | route-29, route-31 |
| hold, recovery, removal, pulse width | >= 0 | met in every mode and corner (hold +0.078 ns) | signoff-14, release-2.0 |
| readout data and valid against `ro_clk` | within 1.2 ns at the pads | met at every corner | signoff-14, release-2.0 |
| skew of the 18 readout registers (DR-8) | 0.15 ns | 0.035 ns slow, 0.014 ns fast (flow's extraction) | route-31 |
| port budgets, constraints, crossings, clocks | as specified | pass | signoff-14, release-2.0 |
| electrical | within limits | only the `tdo` pad at 10.35 pF against its 10 pF table (DR-1) | signoff-14, release-2.0 |
| cells | 90,000 planned; sign-off holds 135,000 at most | 36,597 cells at synthesis, 49,653 after routing | signoff-14, route-29 |
| scan chains | 8, lengths within 2% | 8 of 1,166 to 1,167 flops, 4 lockup latches; scan shift passes through every chain | route-31 |
| utilization | 52% ± 1 | 52.09% | route-31 |
| core and die | square core at 52%; die at most 7,440,000 µm² | core 1,948.32 x 1,950.48 µm, die 2,688.40 x 2,690.92 µm (7,234,270 µm²) | signoff-14, release-2.0 |
| discriminator nets (DR-9) | coupling 5%, slew 0.2 ns, delay change slow to fast and fall less rise within 32.5 ps, on the worse of both capacitances | with the metal fill in place: coupling 2.07%; slew 0.1897 ns (0.1947 ns on the field solution's capacitance); delay change 5.7 and 5.4 ps (14.4 and 14.5 ps); fall less rise 1.2 ps | route-31 |
| layout frozen outside the wiring stage | unchanged from the base layout | 0 changes in 8 kept items | signoff-14, release-2.0 |
| equivalence and register match, final netlist | proved | pass | signoff-14, release-2.0 |
| March C- on 12 macros through the TAP at 120.24 MHz | passes on the final netlist | passes, and a fault in one macro is reported with its address | route-31 |
| no control output unknown after reset | four-state simulation | passes on the routed netlist | route-31 |
| static IR drop | 1.6% at the heavier load | 0.84% on VDD, 0.80% on VSS at the burst (estimate: corner block assumed) | signoff-14, release-2.0 |
| LVS, antennas, grid, placement, macros | clean | pass | signoff-14, release-2.0 |
| routing | clean, signals on Metal1 to Metal5 | no violation, open or short; nothing above Metal5 but the 66 ports on their bond pads | signoff-14, route-31 |
| DRC | clean | AFil.g2 alone (window over the corner block, which has no layout yet); the kit's extra rules add no marker | signoff-14, release-2.0, drc-extra-05 |
| pad list, hand-off | complete | 84 pads placed as listed; 28 hand-off files, 66 ports in the LEF and every Liberty | route-31 |

route-31 is `make signoff` on a clean clone of release 2.0, signoff-14 its whole
sign-off run and release-2.0 the run with the release bars (runs/release-2.0.rst);
route-30, signoff-13 and release-2.0a are the same on 46dfc04, before the fill
corridor, and fill-01 the field solution with that build's fill.
route-26 to route-29 are the layout attempts on the gated RTL and power-02 the
power of route-29 (runs/route-26-gated.rst, runs/power-02.rst); shield-04 and
shield-05 build the discriminator wiring (runs/shield-04.rst); signoff-12 is the
whole sign-off with `--record` in the worktree, whose figures `runs/signoff.csv`
holds (runs/signoff-12.rst); drc-extra-04 and drc-extra-05 the kit's extra DRC rules on the first fill and on the fill corridor. power-01 is
release 1.3's power at the three windows (runs/power-01.rst). Run records are in
`runs/`, with one table of all runs in `runs/runs.csv`.

## Release 1.3

Release 1.3 (commit 33c7538, runs/release-1.3.rst) is release 1.0's routed layout
with a metal-only change stage that rewires the 36 discriminator nets between VSS
walls with guarded load combs (runs/shield-01.rst). It answers a fault that
release 1.1 hid: measured by field solution (coupling-01), releases 1.0 and 1.1
couple up to 41.9% and 46.0% of a discriminator net's capacitance to other signal
nets, against the specification's 5%, where the extraction reported 0.50% and
0.00%. `make signoff` on a clean clone of 33c7538 passed 24 of its 25 steps
(route-25); the one that failed was its listed miss, `disc[17]`'s slew on the
field solution's capacitance (0.2001 ns). Its release run failed on the three
rows alone, with mutants at 26 of 30. Its closed and open items and targets are in
the README of that commit.

![Routed layout of release 1.3](doc/images/routed-1.3.png)

### Releases and how to build them

Each release was built by `make signoff` on a clean clone of its commit, which
runs the steps in order and keeps going past a failure.

| release | commit | layout | build | sign-off configuration |
|---|---|---|---|---|
| 1.0 | d4c7f8d | `build/flow/orfs/results/ihp-sg13g2/katydid/base` | `make route`, then `make release-1.0` checks route-21's checksums (`runs/release-1.0.sha256`) | `signoff/katydid.toml` |
| 1.1 | 457f64c | the variant `eco`, `build/eco` | `make eco`, or `make release-1.1`, which checks eco-01's checksums (`runs/release-1.1.sha256`) | `signoff/katydid_eco.toml` |
| 1.2 | 82ecf3b | the variant `shield12`, `build/shield12` (`shield` at 82ecf3b) | `make release-1.2`, which builds it and checks route-24's checksums (`runs/release-1.2.sha256`); at 82ecf3b, `make shield` | `signoff/katydid_shield.toml` |
| 1.3 | 33c7538 | the variant `shield`, `build/shield` | `make shield`, or `make release-1.3`, which checks route-25's checksums (`runs/release-1.3.sha256`) | `signoff/katydid_shield.toml` |
| 2.0 | 4cf0809 | the variant `shield` on the gated RTL's base layout, `build/shield` | `make release-2.0`, which builds the base layout and its wiring and checks shield-05's checksums (`runs/release-2.0.sha256`); route-30 repeated them | `signoff/katydid_shield.toml` |

The targets named in this table are those of the release's own commit. To build a
release, clone the repository, check out its commit and run `make signoff` there;
release 1.3's `make signoff` rebuilds releases 1.0 to 1.3 byte for byte and runs
every check on release 1.3. Release 2.0's `make signoff` (and main's) builds release 2.0 alone: the base
layout (`make place route`), its discriminator wiring (`make release-2.0`, the
change stage of `tools/eco.mk` on the base layout's database) and every check on
that layout. A change after a layout is a stage of its own on the routed database
(`tools/eco.mk`, `flow/disc_load.py`, `flow/eco_disc_load.tcl`), with a sign-off
configuration whose `[frozen]` table starts from the base layout. `make
shield-STEP` runs any layout step on the change stage's files.

### RTL freeze

Release 2.0's RTL is frozen at commit fd9d2c4 (runs/rtl-freeze-2.rst). Releases
1.0 to 1.3 share the RTL frozen at b456112 (runs/rtl-freeze.rst), with the
design's bench list of d4c7f8d.

### Hand-off

`make handoff` writes the views that chip integration and the test floor take
into `build/handoff` from the routed database of the release that `make signoff`
builds (on main release 2.0, at 33c7538 release 1.3): the GDS with seal
ring and fill, the LEF abstract, Liberty of the chip's pins at three corners in
each of the func, bist and shift modes, the final netlist, SPEF at three RC
corners, the constraints, the corner block's views, the pad list and the scan and
BIST vectors. The released views are those of route-31, the clean build of
4cf0809, whose `SOURCE.txt` names that commit and the database's checksum
(runs/release-2.0.rst); release 1.3's are route-25's (runs/release-1.3.rst). What each holds and what production test still needs
are in doc/integration.rst, Hand-off views. The pad list is generated from the
floorplan script (`doc/pad_list.rst`).

## Test

CI runs one command on a clean clone:

    make ci

It runs the sign-off command's RTL checks (lock, design, testbench, coverage,
mutants), the unit testbenches, the layout flow through global placement with
scan, the checks of the placed design with their bad case, equivalence of the
placed netlist with the RTL, the early sign-off of the constraints, the floorplan
check with its bad case, and March C-, the fault case and the four-state reset check
on the placed netlist. It passed on clean clones of d585594, the first clock-gated
RTL (12 steps, 611 s), of 720476f (12 steps, 535 s, of which the bench step
with the mutants takes 391 s) and of f037c74, which declares release 2.0 (12
steps, 476 s).

`make signoff` on main rebuilds release 2.0 from a clean checkout: placement, the
clock tree, routing, the repair on extracted wires and the GDS with seal ring and
fill, the field solver's validation (`make coupling-validate`), the discriminator
wiring (`make release-2.0`), and then on that layout the scan shift, BIST and reset
checks on the routed netlist, the pad list checks, the measurements of the routed
chip (`make shield-measure-dr8 shield-measure-dr9 shield-measure-utilization
shield-check-signal-layers`, each with a bad case in `make shield-measure-cases`),
DR-9's delays on the field solution's capacitance (`make shield-measure-dr9-field`
and its bad case), the power of both heavy loads and of the three windows with the
split's bad case, the whole sign-off run of `signoff/katydid_shield.toml`, the
margins on its extraction and the hand-off (`make handoff`). The layout runs at four
threads, at which it repeats exactly. On a clean clone of 4cf0809 it passed all 24
steps in 88 minutes with eight sign-off jobs (route-31, runs/release-2.0.rst);
release 1.3's passed 24 of 25, the listed miss aside, in 149 minutes (route-25).

## Tools

The project needs the `signoff` command, which is the project's sign-off, and
the team's synthesis, layout, simulation and equivalence tools with OpenROAD,
Yosys, Verilator and KLayout as installed. Which tool runs
each step, and their versions, are in [tools/README.rst](tools/README.rst).
