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

The current release is 2.1 (commit 226de41). It has about 50,000 cells after
routing, 298 clock gates, 12 SRAMs and 84 pads on a die of 2,688.40 x 2,690.92 µm.
Its RTL and layout are release 2.0's, and its clean build repeats release 2.0's
checksums. Release 2.1 strengthens the testbench, so that its own twelve runs meet
the mutant bars of a release, and reports the core-clock margins by check type.

<img src="doc/images/routed.png" width="320" alt="Routed layout of releases 2.0 and 2.1">

## Sign-off state

**The design is not signed off.** Only a whole run of the sign-off command that
ends in SIGNOFF PASS signs it off, and no run has reached it. The whole sign-off
run of release 2.1 (signoff-15) ends in SIGNOFF OPEN with 28 checks passing. It is
held open by the three `katydid_shield:` rows of `signoff/pending`, which are the
`tdo` setup, the `tdo` pad load and the Activ density AFil.g2. The run with the
release bars (release-2.1) passes 28 checks, `mutants` among them, and fails on
those three alone.

| item | state | figure and cause |
|---|---|---|
| `tdo` setup, slow corner, every mode | **open**, row `katydid_shield:slack:output_setup/*/slow_1p08V_125C` | -1.330 ns. The port's driver, the `tck` pad and the 30 mA pad into 10 pF take 5.58 ns of the 4.75 ns that the 45% budget leaves (DR-1) |
| `tdo` pad load | **open**, row `katydid_shield:electrical:capacitance/*` | 10.35 pF against the tri-state pad's 10 pF table, and no tri-state pad of the kit has a larger one (DR-1) |
| Activ density AFil.g2 | **open**, row `katydid_shield:drc:rule/AFil.g2` | in the window over the corner block, which has no layout yet. Legal fill outside it reaches 15.7% at most against 25%, so the block must bring 18.3% Activ of its area |
| mutants at a release | closed, pass | 29 of 30 and 17 of 20 in control by the twelve runs (bars 26 and 14). Survivors 23, 96, 106 and 108 are listed with their reasons in the specification (Verification, Mutants that no pad shows) |
| standard-cell area | **open**, missed after three attempts | 995,264 µm², 4.4% under release 1.3 against 5% |
| bounce of the core's VSS on the discriminator walls | open, not budgeted | the specification gives it no share (R4-5) |
| production test patterns | open, not in this hand-off | the scan vectors test chain integrity only, and not the 18 readout registers, which are on no chain |
| releases 1.0 and 1.1 | open, rows `katydid:` and `katydid_eco:` | the same three checks on their own layouts |
| discriminator coupling of releases 1.0 and 1.1 | open, own row `dr9_coupling_1.1` | 41.9% and 46.0% by field solution against 5% (coupling-01), fixed from release 1.2 on |
| every other check, the sign-off command's and the project's own | closed, pass | removal in shift from `rst_n` to the gated flops has only +0.15 ns at the fast corner |

## Targets and results

Each figure is release 2.1's, from the run named beside it and that run's commit.
A commit marked + had the run's own uncommitted changes on top of it. Power and
IR drop are estimates, since they rest on the corner block's assumed 20 mW, and
power is taken at the typical corner without glitches.

<table>
<tr><th>target</th><th>specification</th><th>measured</th><th>run</th><th>commit</th></tr>
<tr><td>testbench on the RTL and both netlists</td><td>every run passes</td><td>12 of 12 runs on the RTL, 24 of 24 on the two netlists</td><td>signoff-15, release-2.1</td><td>226de41</td></tr>
<tr><td>mutants caught at a release</td><td>26 of 30, 14 of 20 in control</td><td>29 of 30 (survivor 23), 17 of 20 in control (survivors 96, 106, 108), by the twelve runs alone</td><td>release-2.1, signoff-15</td><td>226de41</td></tr>
<tr><td>RTL coverage</td><td>90% of lines and branches</td><td>99.6% of lines, 99.0% of branches, by the twelve runs alone</td><td>release-2.1, signoff-15</td><td>226de41</td></tr>
<tr><td>slice and readout throughput</td><td>100 edges in 100 cycles, 100 records in 600 cycles</td><td>100 and 100</td><td>signoff-15 (workload run)</td><td>226de41</td></tr>
<tr><td>setup after routing, slow corner, every mode</td><td>&gt;= 0</td><td>-1.33 ns on <code>tdo</code> only (DR-1); every other path met</td><td>signoff-15, release-2.1</td><td>226de41</td></tr>
<tr><td>margins at the slow corner, func and bist</td><td>every check on <code>clk</code> +0.05 ns, slew and load 10% in hand</td><td>
data setup +0.576 ns, clock-gating enables +0.750 ns, recovery +2.255 ns; slew 23.3%, load 13.0% in hand
</td><td>route-32, margins-01</td><td>226de41</td></tr>
<tr><td>hold, recovery, removal, pulse width</td><td>&gt;= 0</td><td>met in every mode and corner (hold +0.078 ns)</td><td>signoff-15, release-2.1</td><td>226de41</td></tr>
<tr><td>readout data and valid against <code>ro_clk</code></td><td>within 1.2 ns at the pads</td><td>met at every corner</td><td>signoff-15, release-2.1</td><td>226de41</td></tr>
<tr><td>skew of the 18 readout registers (DR-8)</td><td>0.15 ns</td><td>0.035 ns slow, 0.014 ns fast (flow's extraction)</td><td>route-32</td><td>226de41</td></tr>
<tr><td>electrical</td><td>within limits</td><td>only the <code>tdo</code> pad at 10.35 pF against its 10 pF table (DR-1)</td><td>signoff-15, release-2.1</td><td>226de41</td></tr>
<tr><td>power at the heavier load</td><td>recorded, heavier named</td><td>burst 146.0 mW against parallel March C- 65.9 mW</td><td>route-32, release-2.1</td><td>226de41</td></tr>
<tr><td>power at low occupancy, clock network there</td><td>at least 20% below release 1.3, clock network at least halved</td><td>58.1 mW (-43.9%), clock network 7.26 mW (-60.9%)</td><td>route-32, power-01</td><td>226de41, 171fa1e+</td></tr>
<tr><td>static IR drop</td><td>1.6% at the heavier load</td><td>0.84% on VDD, 0.80% on VSS at the burst</td><td>signoff-15, release-2.1</td><td>226de41</td></tr>
<tr><td>standard-cell area</td><td>at least 5% below release 1.3</td><td>995,264 µm², -4.4% (missed)</td><td>route-29, route-32</td><td>fd9d2c4, 226de41</td></tr>
<tr><td>cells</td><td>90,000 planned; sign-off holds 135,000 at most</td><td>36,597 at synthesis, 49,653 after routing</td><td>signoff-15, route-29</td><td>226de41, fd9d2c4</td></tr>
<tr><td>scan chains</td><td>8, lengths within 2%</td><td>8 of 1,166 to 1,167 flops, 4 lockup latches; scan shift passes through every chain. The 18 readout registers are on no chain, so the scan vectors do not test them</td><td>route-32</td><td>226de41</td></tr>
<tr><td>utilization</td><td>52% ± 1</td><td>52.09%</td><td>route-32</td><td>226de41</td></tr>
<tr><td>core and die</td><td>square core at 52%; die at most 7,440,000 µm²</td><td>core 1,948.32 x 1,950.48 µm, die 2,688.40 x 2,690.92 µm (7,234,270 µm²)</td><td>signoff-15, release-2.1</td><td>226de41</td></tr>
<tr><td>discriminator nets (DR-9)</td><td>coupling 5%, slew 0.2 ns, delay change within 32.5 ps, on the worse of both capacitances</td><td>with the metal fill in place: coupling 2.07%; slew 0.1897 ns (0.1947 ns on the field solution's capacitance); delay change 5.7 and 5.4 ps (14.4 and 14.5 ps); fall less rise 1.2 ps</td><td>route-32</td><td>226de41</td></tr>
<tr><td>March C- on 12 macros through the TAP at 120.24 MHz</td><td>passes on the final netlist</td><td>passes, and a fault in one macro is reported with its address</td><td>route-32</td><td>226de41</td></tr>
<tr><td>no control output unknown after reset</td><td>four-state simulation</td><td>passes on the routed netlist</td><td>route-32</td><td>226de41</td></tr>
<tr><td>routing</td><td>clean, signals on Metal1 to Metal5</td><td>no violation, open or short; nothing above Metal5 but the 66 ports on their bond pads</td><td>signoff-15, route-32</td><td>226de41</td></tr>
<tr><td>DRC</td><td>clean</td><td>AFil.g2 alone (window over the corner block); the kit's extra rules add no marker</td><td>signoff-15, release-2.1, drc-extra-05</td><td>226de41, 4cf0809</td></tr>
<tr><td>equivalence, register match, port budgets, constraints, crossings, clocks, LVS, antennas, grid, placement, macros</td><td>as specified, clean</td><td>pass</td><td>signoff-15, release-2.1</td><td>226de41</td></tr>
<tr><td>layout frozen outside the discriminator wiring</td><td>unchanged from the base layout</td><td>0 changes in 8 kept items</td><td>signoff-15, release-2.1</td><td>226de41</td></tr>
<tr><td>pad list, hand-off</td><td>complete</td><td>84 pads placed as listed; 28 hand-off files, 66 ports in the LEF and every Liberty</td><td>route-32</td><td>226de41</td></tr>
</table>

route-32 is `make signoff` on a clean clone of 226de41, signoff-15 its whole
sign-off run and release-2.1 the run with the release bars. Each of their figures
equals that of release 2.0's runs (route-31, signoff-14, release-2.0) wherever both
measured it, mutants and the margin lines aside. margins-01 read the same margins
on release 2.0's database in the worktree. route-29 is release
2.0's base layout before the discriminator wiring, and power-01 is release 1.3's
power, the reference for the power targets. The release history, with release
2.0's full tables, is in [doc/releases.rst](doc/releases.rst), and release 2.1's
record in [runs/release-2.1.rst](runs/release-2.1.rst).

## Build, test and sign-off

The project needs the installed `signoff` command, which is its sign-off, and the
team's synthesis, router, simulator and equivalence checker with OpenROAD, Yosys,
Verilator and KLayout as installed. [tools/README.rst](tools/README.rst) gives
their versions and which tool runs each step.

CI runs the test command on every landing, on a clean clone:

    make ci

It runs the sign-off command's RTL checks (lock, design, testbench, coverage and
mutants), the unit testbenches, the layout flow through global placement with
scan, the checks of the placed design, equivalence of the placed netlist with the
RTL, the early sign-off of the constraints, the floorplan check with its bad case,
and March C-, its fault case and the four-state reset check on the placed netlist.

    make signoff

rebuilds the layout of releases 2.0 and 2.1 from a clean checkout and runs every
check on it:
placement, clock tree, routing, repair and the GDS with seal ring and fill, the
discriminator wiring (`make release-2.0`), the scan, BIST and reset simulations
on the routed netlist, the measurements of the routed chip with their bad cases,
the power of both heavy loads and of the three windows, the whole sign-off run of
`signoff/katydid_shield.toml`, the hand-off views and the proof of mutant 96
(`make mutant-proofs`). On a clean clone of 226de41 it passed all 25 steps in 101
minutes with eight sign-off jobs (route-32). The
layout runs on four threads, at which it repeats exactly.

`make release-2.0` builds release 2.0's discriminator wiring on the base layout and
checks its DEF, netlist, SPEF and database against `runs/release-2.0.sha256`, which
release 2.1's layout also meets. The
targets `make release-1.0` to `make release-1.3` are not on main. They stand
together at commit 7473739, and each older release is built by `make signoff` on a
clean clone of its own commit, as [doc/releases.rst](doc/releases.rst) describes.
`make handoff` writes the views for chip integration and the test floor into
`build/handoff`. The released views are route-32's, and the Katydid-TDC
integration notes, Hand-off views, say what each holds. The pad list
([doc/pad_list.rst](doc/pad_list.rst)) is generated from the floorplan script.

## Documents

- [doc/specification.rst](doc/specification.rst), the specification with the
  floorplan and clocking
- [doc/interface.rst](doc/interface.rst), the ports and registers
- [doc/integration.rst](doc/integration.rst), the integration notes and the
  hand-off views
- [doc/releases.rst](doc/releases.rst), releases 1.0 to 2.1 with their commits,
  builds, pictures and sign-off results
- [doc/design_review.rst](doc/design_review.rst), the design review table, and
  [doc/test_vectors.rst](doc/test_vectors.rst), the test floor's vectors
- [runs/](runs/), one record per run that decided something, and
  [runs/runs.csv](runs/runs.csv), the table of all runs
