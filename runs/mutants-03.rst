Mutant survivors of the frozen RTL (mutants-03)
===============================================

signoff-03 left six mutants alive on the frozen RTL: 7, 9, 22 and 25 of the 30
drawn over all modules, and 97 and 102 in control logic. We went through each one
against the specification and a hand-mutated copy of the RTL, wrote two new runs
for the two that the pads can show, and gave the others a written reason in
Katydid-TDC specification, Verification. The RTL is unchanged.

The new runs come from ``model/make_limit_cases.py`` and stand as an extra bench
of ``katydid_tb`` in ``signoff/katydid.toml``. The testbench gained two steps: a
check of two stored counters (one at least a minimum, their sum exact) and a
cycle-by-cycle check of the readout pads around an ``rst_n`` release. Each step
was seen to fail on a vector file with its expectation moved by one::

   BENCH FAIL counters 21 and 23 add up to 2152, expected 2153 (phase 26, cycle 103086)
   BENCH FAIL readout pads 1 0 0000 in cycle 2 after the rst_n rise (phase 2, cycle 235)

Full queues (97 and 102)
------------------------

Mutant 97 writes slice 5's queue even when its half is full, and 102 moves slice
0's queue floor to the newest edge on every write into a non-empty queue. The
existing runs filled queues only in collect mode, where the order check allows
forced exits and the drop counters are not compared, and the one directed floor
test (order, slice 2) stopped its writes before the floor could matter.

``queue_full`` backs up every wire's queue in turn with trailing edges that R7
ignores, one per cycle against one dequeue every other cycle, until the queue is
full and drops. Thresholds 1 and 2 carry a calibration offset of +100 cycles, so
their edges sit far ahead of the wire's real pulses. A pulse on threshold 0 goes
in near the tail, and a pulse on a slice three away, 10 cycles later, must leave
after it. With 102 the watermark follows the newest edge and lets the younger
record out first. With 97 the records differ, and QUEUE_DROP plus PAIR_ERROR no
longer equals the trailing edges played. The floor of 102 is high only in the
cycles between its wire's dequeue slots, so each wire runs twice, and a bunch
reset with one record ahead of each test moves the merge rounds by a cycle
between the two. Before that, the hand-mutated copy with the mutant on wire 1
alone passed.

The corner block's configuration (9)
------------------------------------

Mutant 9 holds bit 0 of the ``clk`` copy of CB_CFG at 1, which reaches only the
corner block's ``cb_cfg`` pins. A check of those pins against the ring writes
caught it on the hand-mutated copy, but sign-off's design check refuses a bench
that reads inside the chip::

   fail bench/inside: 2 places where the bench reaches inside the design: tb/katydid_tb.sv:811 dut.u_corner, ...

so the check was taken out again. The corner block's behavioural view ignores
``cb_cfg``, and no pad shows the bit. It stays a survivor until that view acts on
the pins or passes them to the testbench.

Mutants that no pad shows (7, 22, 25)
-------------------------------------

Mutant 7 clocks output FIFO entry 15 on the falling edge. The entry takes the
same record half a cycle early, and no read can see it because the FIFO is never
written while full. Mutant 22 releases slice 3's reset one edge early, while
TABLE_LOADED keeps every slice stopped for at least a ring frame. Mutant 25 leaves
the formatter's word count out of reset, but the count is set to 0 by the same
edge that raises ``ro_valid``. The specification gives each reason in full.

``reset_release`` makes the access that the requirements ask for in the first
cycle after a reset: it releases ``rst_n`` in mid-cycle with edges on all 36
discriminators in the last reset cycle and the first free one, and a
``bunch_rst`` in that first cycle. The readout pads are checked cycle by cycle,
nothing may be captured or counted, and the records of the following traffic
show the boundary at tb = 3. The same edges run through a CORE_RESET release. It
passes on the design and on the hand-mutated copy of 22, as the reasoning says.

Results
-------

``signoff run signoff/katydid.toml --only bench,coverage,mutants -j 4 --out
build/signoff/mt4`` on the working tree over commit a8a7244 took 7 minutes 8 s::

   PASS  coverage     3 of 3 items passed, 96 s
   PASS  bench        16 of 16 items passed, 97 s
   PASS  mutants      2 of 2 items passed, 427 s
           note: control: set aside by rule, without proof, and redrawn: 101, 106. ...
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (signoff-03)
     - After (build/signoff/mt4)
   * - Mutants caught, all modules
     - 26 of 30 (survivors 7, 9, 22, 25)
     - 26 of 30 (survivors 7, 9, 22, 25)
   * - Mutants caught, control logic
     - 18 of 20 (survivors 97, 102)
     - 20 of 20 (97 and 102 caught by ``queue_full``)
   * - Control logic, design bench alone
     - 18 of 20
     - 18 of 20
   * - Line and branch coverage
     - 98.9% and 98.5%
     - 98.9% and 98.5% (1032 of 1043 lines, 454 of 461 branches)
   * - Bench runs
     - 11
     - 11, plus 2 in the extra bench (about 1 s each)

The mutant numbers are those of signoff-03 and did not move. ``design`` passes
(14 of 14) with the pin check taken out.

Not done
--------

An extra bench counts for coverage and mutants only. The bench check and gatesim
run the 11 runs of ``design.json``, so the two new runs have not run on the
netlists, and at a release, where only the design's own bench counts, 97 and 102
are survivors again (18 of 20, above the bar of 14). ``design.json`` allows one
more run, so both cases would have to share one vector file to move there. The
CORE_RESET release is not checked to the cycle, because its cycle shows at the
pads only when ``ro_clk`` starts again, one cycle after the first free one. The
whole sign-off was not run.

After this record
-----------------

The first release run (on commit eff1e50) counted only the design's eleven runs
and left 97 and 102 alive. ``queue_full`` then became the design bench's twelfth
run, and the release run of release 1.0 caught both, with 24 of 24 gate-level runs
passing (runs/release-1.0.rst). ``reset_release`` stays in the extra bench, since
the design bench holds twelve runs at most.

