# Katydid-TDC

Katydid-TDC is a complete chip in IHP SG13G2 that time-stamps the discriminator
edges of a 12-wire drift chamber and sends one 48-bit cluster record per pulse.
Each wire has three discriminators. An analog corner block interpolates every
edge to 1/32 of the 120.24 MHz core cycle, and six identical slices calibrate the
edges, queue them in SRAM, pair leading with trailing edges and merge the three
thresholds into clusters. A merge tree orders the records of all slices by
leading time, and a formatter sends them as 16-bit words on a forwarded-clock
port. A register ring configures the chip and an IEEE 1149.1 TAP runs the memory
self-test.

The current release is 2.3 (commit e3898d7). It is the RTL and flow of release 2.2
with the core ring's two 10 µm TopMetal2 lines 5 µm apart, the space that the kit's
recommended rule TM2.bR asks beside lines wider than 5 µm, where release 2.2 had
3 µm. Release 2.2 mended four faults of release 2.1's RTL: a calibration access
refused on the RUN bit alone, ORDER_FORCED missing a forced exit whose head turned
eligible during its merge round, the BIST start raised half a `tck` period after
the Update-DR edge, and static settings copied into `clk` while the ring might be
writing them. The layout has about 48,500 cells after routing, 298 clock gates, 12
SRAMs and 84 pads on a die of 2,688.88 x 2,690.92 µm, with the discriminator wiring
of releases 2.0 to 2.2 rebuilt on it. Its flow keeps rows beside every SRAM pin edge
for the buffers that join no region, keeps the nets from the TDO flops to the TDO
pad as synthesized and puts one buffer between the TCK pad and the TAP tree.

<img src="doc/images/routed.png" width="320" alt="Routed layout of release 2.3">
<img src="doc/images/core_ring.png" width="280" alt="The core ring's two TopMetal2 lines on the west side, 10 µm wide and 5 µm apart">

## Sign-off state

**The design is not signed off.** Only a whole run of the sign-off command that
ends in SIGNOFF PASS signs it off, and no run has reached it. The whole run inside
`make signoff` on a clean clone of e3898d7 (route-43), whose `record` compares with
the figures of release 2.3's record run (signoff-18), ends so:

    SIGNOFF OPEN katydid_shield (not signed off): 28 passed; open: drc, slack, electrical; not applicable: rebuilt, levels, faults

Its run with the release bars on the clean clone's build (release-2.3), in which
a pending row counts as a failure, ends so:

    SIGNOFF FAIL katydid_shield (not signed off): 28 passed; failed: drc, slack, electrical; not applicable: rebuilt, levels, faults

It is held open by the three `katydid_shield:` rows of `signoff/pending` alone, which
are the `tdo` setup, the `tdo` pad load and the Activ density AFil.g2, as every
release was. The record run in the worktree (signoff-18) also failed `frozen`,
because the worktree had not written the base layout's database that `frozen`
starts from. Written and run alone, `frozen` passed 8 of 8 there, and it passes in
both runs above.

| item | state | figure and cause |
|---|---|---|
| `tdo` setup, slow corner, every mode | **open**, row `katydid_shield:slack:output_setup/*/slow_1p08V_125C` | -1.290 ns (release 2.1: -1.330 ns). The port's driver, the `tck` pad and the 30 mA pad into 10 pF take 5.58 ns of the 4.75 ns that the 45% budget leaves (DR-1) |
| `tdo` pad load | **open**, row `katydid_shield:electrical:capacitance/*` | 10.35 pF against the tri-state pad's 10 pF table, and no tri-state pad of the kit has a larger one (DR-1) |
| Activ density AFil.g2 | **open**, row `katydid_shield:drc:rule/AFil.g2` | in the window over the corner block, which has no layout yet. Legal fill outside it reaches 15.6% at most against 25%, so the block must bring 18.5% Activ of its area |
| mutants at a release | closed, pass | 28 of 30 and 17 of 20 in control by the twelve runs (bars 26 and 14). Survivors 23, 96, 107 and 109 are listed with their reasons in the specification (Verification, Mutants that no pad shows). Survivor 13 has no test yet (below) |
| mutant of the order buffer's round sample, the forced state loaded in every cycle but the round's first | closed, test | the unit run `order_depth` plays the chip bench with the core at ORDER_DEPTH 2 and 8, passes on the RTL and fails with this mutant at both depths (`make unit`). The twelve runs of the design bench still miss it, since the `order` run's steps leave every forced head that W passes before its pop in the round's fourth cycle |
| TopMetal2 space beside wide lines, the kit's recommended rule TM2.bR | closed, pass by the project's own check | sign-off's DRC leaves the kit's recommended rules out. `make shield-check-topmetal2` finds no marker on release 2.3's GDS, and the four markers of release 2.2's, the ring's 3 µm gap at the middle of each side, at (352.58, 1345.68), (1344.48, 352.94), (1344.48, 2338.42) and (2336.38, 1345.68) µm. `make topmetal2-case` shows it failing on a drawn case. No other recommended rule was run |
| mutant 13, the static write strobe toggling in every `ring_clk` cycle but the one after a write | open, no test | the `clk` copy then follows the ring registers in nearly every cycle while the slices are stopped, as release 2.1's did, and takes a static write up to a `ring_clk` period sooner. No run writes a static register within that time of a rollover or a bunch reset |
| bounce of the core's VSS on the discriminator walls | open, not budgeted | the specification gives it no share (R4-5) |
| production test patterns | open, not in this hand-off | the scan vectors test chain integrity only, and not the 18 readout registers, which are on no chain |
| releases 1.0 and 1.1 | open, rows `katydid:` and `katydid_eco:` | the same three checks on their own layouts |
| discriminator coupling of releases 1.0 and 1.1 | open, own row `dr9_coupling_1.1` | 41.9% and 46.0% by field solution against 5% (coupling-01), fixed from release 1.2 on |
| every other check, the sign-off command's and the project's own | closed, pass | load 44.8% and slew 47.6% in hand at the slow corner; standard-cell area 5.2% under release 1.3; the kit's extra DRC rules add nothing to AFil.g2 (drc-extra-07); removal in shift from `rst_n` to the gated flops passes by placement alone |

## Targets and results

Each figure is from the run named beside it, and every run named measured release
2.3's layout at its commit e3898d7 or in the worktree before it, whose layout files
are the same (route-42, whose checksums route-43 repeats). Power and IR
drop are estimates, since they rest on the corner block's assumed 20 mW, and power
is taken at the typical corner without glitches.

<table>
<tr><th>target</th><th>specification</th><th>measured</th><th>run</th></tr>
<tr><td>testbench on the RTL and both netlists</td><td>every run passes</td><td>12 of 12 runs on the RTL, 24 of 24 on the two netlists</td><td>route-43, release-2.3</td></tr>
<tr><td>mutants caught at a release</td><td>26 of 30, 14 of 20 in control</td><td>28 of 30 (survivors 13, 23), 17 of 20 in control (survivors 96, 107, 109), by the twelve runs alone</td><td>route-43, release-2.3</td></tr>
<tr><td>RTL coverage</td><td>90% of lines and branches</td><td>99.6% of lines, 99.0% of branches, by the twelve runs alone</td><td>route-43, release-2.3</td></tr>
<tr><td>slice and readout throughput</td><td>100 edges in 100 cycles, 100 records in 600 cycles</td><td>100 and 100</td><td>route-43 (workload run)</td></tr>
<tr><td>setup after routing, slow corner, every mode</td><td>&gt;= 0</td><td>-1.290 ns on <code>tdo</code> only (DR-1); every other path met</td><td>route-43, release-2.3</td></tr>
<tr><td>margins at the slow corner, func and bist</td><td>every check on <code>clk</code> +0.05 ns, slew and load 10% in hand</td><td>data setup +0.939 ns, clock-gating enables +1.075 ns, recovery +1.716 ns; slew 47.6% and load 44.8% in hand, at an SRAM output</td><td>route-43</td></tr>
<tr><td>hold, recovery, removal, pulse width</td><td>&gt;= 0</td><td>met in every mode and corner (hold +0.070 ns)</td><td>route-43, release-2.3</td></tr>
<tr><td>readout data and valid against <code>ro_clk</code></td><td>within 1.2 ns at the pads</td><td>met at every corner</td><td>route-43, release-2.3</td></tr>
<tr><td>skew of the 18 readout registers (DR-8)</td><td>0.15 ns</td><td>0.032 ns slow, 0.013 ns fast (flow's extraction)</td><td>route-43</td></tr>
<tr><td>electrical</td><td>within limits</td><td>only the <code>tdo</code> pad at 10.35 pF against its 10 pF table (DR-1)</td><td>route-43, release-2.3</td></tr>
<tr><td>power at the heavier load</td><td>recorded, heavier named</td><td>burst 145.4 mW against parallel March C- 65.4 mW</td><td>route-43</td></tr>
<tr><td>power at low occupancy, clock network there</td><td>at least 20% below release 1.3, clock network at least halved</td><td>57.9 mW (-44.1%), clock network 7.09 mW (-61.7%)</td><td>route-43, power-01</td></tr>
<tr><td>static IR drop</td><td>1.6% at the heavier load</td><td>0.86% on VDD, 0.81% on VSS at the burst</td><td>route-43, release-2.3</td></tr>
<tr><td>standard-cell area</td><td>at least 5% below release 1.3</td><td>987,384 µm², -5.2%</td><td>route-43, release-2.3</td></tr>
<tr><td>cells</td><td>90,000 planned; sign-off holds 135,000 at most</td><td>36,611 at synthesis, 48,532 after routing</td><td>route-43, release-2.3</td></tr>
<tr><td>scan chains</td><td>8, lengths within 2%</td><td>8 of 1,168 to 1,169 flops, 4 lockup latches; scan shift passes through every chain. The 18 readout registers are on no chain, so the scan vectors do not test them</td><td>route-43</td></tr>
<tr><td>utilization</td><td>52% ± 1</td><td>51.85%</td><td>route-43</td></tr>
<tr><td>core and die</td><td>square core at 52%; die at most 7,440,000 µm²</td><td>core 1,948.80 x 1,950.48 µm, die 2,688.88 x 2,690.92 µm (7,235,561 µm²)</td><td>route-43</td></tr>
<tr><td>discriminator nets (DR-9)</td><td>coupling 5%, slew 0.2 ns, delay change within 32.5 ps, on the worse of both capacitances</td><td>with the metal fill in place: coupling 2.71%; slew 0.1897 ns (0.1947 ns on the field solution's capacitance); delay change 5.8 and 5.6 ps (14.5 and 14.7 ps); fall less rise 1.2 ps</td><td>route-43</td></tr>
<tr><td>March C- on 12 macros through the TAP at 120.24 MHz</td><td>passes on the final netlist</td><td>passes, and a fault in one macro is reported with its address</td><td>route-43</td></tr>
<tr><td>no control output unknown after reset</td><td>four-state simulation</td><td>passes on the routed netlist</td><td>route-43</td></tr>
<tr><td>routing</td><td>clean, signals on Metal1 to Metal5</td><td>no violation, open or short; nothing above Metal5 but the 66 ports on their bond pads</td><td>route-43</td></tr>
<tr><td>DRC</td><td>clean</td><td>AFil.g2 alone (window over the corner block), also with the kit's extra rules</td><td>route-43, drc-extra-07</td></tr>
<tr><td>equivalence, register match, port budgets, constraints, crossings, clocks, LVS, antennas, grid, placement, macros</td><td>as specified, clean</td><td>pass</td><td>route-43, release-2.3</td></tr>
<tr><td>layout frozen outside the discriminator wiring</td><td>unchanged from the base layout</td><td>0 changes in 8 kept items</td><td>route-43, release-2.3</td></tr>
<tr><td>pad list, hand-off</td><td>complete</td><td>84 pads placed as listed; 28 hand-off files, 66 ports in the LEF and every Liberty</td><td>route-43</td></tr>
</table>

route-42 built release 2.3's layout in the worktree, signoff-18 is its whole sign-off
run with `--record`, and drc-extra-07 ran the kit's extra DRC rules on it. route-43
is `make signoff` on a clean clone of e3898d7, whose layout repeated route-42's
checksums, and its figures come from its own whole sign-off run and measurements.
release-2.3 is the run with the release bars on the clone's build. power-01 is
release 1.3's power, the reference for the power targets. The record of all of them
is [runs/release-2.3.rst](runs/release-2.3.rst).

## Build, test and sign-off

The project needs the installed `signoff` command, which is its sign-off, and the
team's synthesis, router, simulator and equivalence checker with OpenROAD, Yosys,
Verilator and KLayout as installed. [tools/README.rst](tools/README.rst) gives
their versions and which tool runs each step.

CI runs the test command on every landing, on a clean clone:

    make ci

It runs the sign-off command's RTL checks (lock, design, testbench, coverage and
mutants), the unit testbenches with the chip bench at ORDER_DEPTH 2 and 8 and its
mutant case, the layout flow through global placement with
scan, the checks of the placed design, equivalence of the placed netlist with the
RTL, the early sign-off of the constraints, the floorplan check with its bad case,
and March C-, its fault case and the four-state reset check on the placed netlist.

    make signoff

rebuilds the layout of release 2.3 from a clean checkout and runs every check on
it: placement, clock tree, routing, repair and the GDS with seal ring and fill, the
discriminator wiring (`make release-2.3`), the scan, BIST and reset simulations
on the routed netlist, the TopMetal2 space check (TM2.bR) on the GDS with its bad
case, the measurements of the routed chip with their bad cases,
the power of both heavy loads and of the three windows, the whole sign-off run of
`signoff/katydid_shield.toml`, the hand-off views and the proof of mutant 96
(`make mutant-proofs`). On a clean clone of e3898d7 it passed every step as one
target (92 min, route-43). The layout runs on four threads, at which it
repeats exactly.

`make release-2.3` builds release 2.3's discriminator wiring on the base layout and
checks its DEF, netlist, SPEF and database against `runs/release-2.3.sha256`. The
targets `make release-1.0` to `make release-1.3` stand together at commit 7473739,
`make release-2.0` at 226de41 and `make release-2.2` at be9050c, and each older release is built by `make
signoff` on a clean clone of its own commit, as [doc/releases.rst](doc/releases.rst)
describes. `make eco` and `signoff/katydid_eco.toml`, release 1.1's change stage
and configuration, stay in the tree outside `make signoff` and CI, and run at
commit 457f64c. `make handoff` writes the views for chip integration and the test
floor into `build/handoff`. The released views are route-43's, and the Katydid-TDC
integration notes, Hand-off views, say what each holds. The pad list
([doc/pad_list.rst](doc/pad_list.rst)) is generated from the floorplan script.

## Documents

- [doc/specification.rst](doc/specification.rst), the specification with the
  floorplan and clocking
- [doc/interface.rst](doc/interface.rst), the ports and registers
- [doc/integration.rst](doc/integration.rst), the integration notes and the
  hand-off views
- [doc/releases.rst](doc/releases.rst), releases 1.0 to 2.3 with their commits,
  builds, pictures and sign-off results
- [doc/design_review.rst](doc/design_review.rst), the design review table, and
  [doc/test_vectors.rst](doc/test_vectors.rst), the test floor's vectors
- [runs/](runs/), one record per run that decided something, and
  [runs/runs.csv](runs/runs.csv), the table of all runs
