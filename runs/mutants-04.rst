Extra runs folded into the design bench (mutants-04)
====================================================

At a release only the twelve runs of ``design.json`` count, and on the frozen RTL of
release 2.0 they caught 24 of the 30 mutants drawn over all modules (bar 26) and 14 of
the 20 in control logic (bar 14). Survivors 4, 7, 8, 29 and 30 over all modules and
103 and 110 in control logic were caught only by the extra runs ``pending_pairs``,
``drop_counts`` and ``bist_after_traffic`` (runs/rtl-freeze-2.rst), and 23, slice
3's reset synchronizer releasing one edge early, by none. The RTL and the draw are
unchanged.

Folding
-------

``model/make_cases.py`` gained ``fold``, which plays another run's steps at the end
of a run, after a reset of their own and with that run's seed, so their stimulus is
the extra run's. ``model/make_gating_cases.py`` gives the steps of ``pending_pairs``
and ``drop_counts`` as functions, and those two runs call them as before, so their
files are byte-identical. Three runs grew:

.. list-table::
   :header-rows: 1

   * - Run
     - Folded steps
     - Vector lines added
   * - ``pairing``
     - ``pending_pairs`` (seed 44)
     - 783
   * - ``backlog``
     - ``drop_counts`` (seed 45)
     - 11,466
   * - ``bist_reload``
     - one word loaded and read back in every slice, March C- through the TAP, each
       word read back as 0 (the read-back of ``bist_after_traffic``)
     - 49

The folded vectors of ``pairing`` and ``backlog`` equal ``pending_pairs.hex`` and
``drop_counts.hex`` op for op, with every pad and wait cycle shifted by 85,519 and
108,345 cycles. ``git diff --numstat`` shows no deleted line in any grown file, and
the three generators rewrite every other vector file byte for byte. The fold first
sets the readout monitor to ignore, because ``ro_clk`` stops as soon as ``rst_n``
falls, and a check in that cycle failed ``pairing`` and ``bist_reload`` at the
first try (``ro_clk did not toggle``).

A later phase goes in the same way. Its steps begin with ``case.phase()`` and
``case.reset()``, and one more ``fold(case, steps, seed)`` line goes before
``case.end()`` of the run, which is then regenerated alone (``python3
model/make_cases.py bist_reload``). Every run stays below the testbench's watchdog of
600,000 cycles (``resets`` ends at 403,639, ``tap_bist`` at 14,048) and its 70,000
vector lines (``backlog`` has 23,733).

The release of a slice's reset (23)
-----------------------------------

The slice synchronizers take ``rst_n & ~CORE_RESET`` outside test mode, as the
``clk`` synchronizer does, and their outputs pass the test-mode mux to each slice.
``resets`` now ends with three phases. ``rst_n`` alone is held 500 ns and released
in mid-cycle, with an edge on every wire in each cycle from four before the rise to
six after it, so that each slice sees edges in the last cycle of its reset and the
first after it, early release or not. The readout pads are checked cycle by cycle
and the first ring frame must go out at once. Threshold 0 of every wire is then
loaded, and 12 pulses must give the model's records and counters. Last, CORE_RESET
is written 1 and then 0 with RUN set and edges on every wire in each of the 1,020
cycles around its release, and every counter must read 0 with every slice idle. The
model takes the edges after each release with every slice stopped and asserts that
none is captured or counted.

The phases pass on the RTL, and with mutant 23 on (the release's mutant bench with
the new vectors, ``+signoff_mutant=23``) ``resets`` still ends with ``BENCH PASS``, as
it does in ``fold-mut-clean`` below. No pad can show
the mutant. Every ``clk``-domain reset clears TABLE_LOADED and ``slice_run``, so slice
3 is stopped in its early cycle and its capture takes nothing, while ``now``, the
BIST broadcast and the calibration port come from logic still in reset. Only its idle
flag, floor and ``reset_done`` settle one edge sooner. The idle flag reaches the ring
through the bridge's request synchronizer, which passes a request two edges after
the ``clk`` release at the earliest, and the floor meets empty order buffers. The
counter check was seen to fail once, on a copy of the vectors with slice 3's
CAPTURE_DROP expected as 1::

   BENCH FAIL ring frame 80700000 returned c0700001: expected taken 1 hop 0 ack 1 data 0001 mask ffff (phase 12, cycle 396893)

Results
-------

``fold-mut-clean`` ran ``--only design,bench,coverage,mutants -j 8`` on a clone of
6a7f6ef with these files alone (5 min 30 s). ``--release`` does not combine with
``--only``, so the release figures are sign-off's notes for the design's own bench::

   note: all: 96.7% by the design's own bench alone, which is what binds at a release
   note: control: 80.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Figure
     - Twelve runs before
     - Twelve runs after
     - With the extra runs, after
     - Bar
   * - Mutants over all modules
     - 24 of 30
     - 29 of 30
     - 29 of 30
     - 26 of 30
   * - Mutants in control logic
     - 14 of 20
     - 16 of 20 (17 of 20 with the first-fail check, ``bench21``)
     - 16 of 20 (17 of 20, ``bench21``)
     - 14 of 20
   * - Line coverage
     - 99.6%
     - 99.6%
     - 99.6% (1168 of 1173)
     - 90%
   * - Branch coverage
     - 99.0%
     - 99.0%
     - 99.6% (504 of 506)
     - 90%

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught now by
   * - 4
     - Bit 13 of slice 1's AGE_DROP inverted
     - ``backlog``, phase 5 (``counters 2a and 28 add up to 24784, expected 8400``)
   * - 7
     - A compare bit of slice 5's arbiter stuck at 1
     - ``pairing``, phase 6 (record 42 differs)
   * - 8
     - Enable of slice 2's BIST operation gate stuck at 0
     - ``bist_reload``, phase 6 (a loaded word still reads back after the March)
   * - 23
     - Slice 3's reset synchronizer releasing one edge early
     - None, no pad shows it
   * - 29
     - Load of a second pending entry inverted (slice 1)
     - ``pairing``, phase 6 (PAIR_ERROR of slice 1)
   * - 30
     - Bit 10 of slice 0's CAPTURE_DROP inverted
     - ``backlog``, phase 5 (``counter 20 is 441, expected at least 2100``)
   * - 103 (control)
     - R4 term of slice 1's error count inverted
     - ``pairing``, phase 6 (PAIR_ERROR of slice 1)
   * - 110 (control)
     - Slice 3's second-entry take stuck at 1
     - ``pairing``, phase 6 (PAIR_ERROR of slice 3)

In ``fold-mut-clean`` the control survivors are 93, 96, 106 and 108, as before, and
104 is set aside by the RAM-pin rule and redrawn, as at the release.

The bench's MBIST_STATUS step then gained a check of the first-fail fields, which
must read 0 for every macro whose fail flag is expected low (runs/mutants-survivors.rst).
With it, ``tap_bist``'s passing March catches 93. The committed bench (53243ee, run in
the worktree at 226de41 as ``bench21``, ``--only design,bench,coverage,mutants,gatesim
-j 4``, 36 min) gives::

   PASS  coverage     3 of 3 items passed, 257 s
           note: lines: 99.6% by the design's own bench alone, which is what binds at a release
           note: branches: 99.0% by the design's own bench alone, which is what binds at a release
   PASS  bench        17 of 17 items passed, 264 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 1868 s
   PASS  mutants      2 of 2 items passed, 2160 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

so the twelve runs alone catch 29 of 30 over all modules and 17 of 20 in control,
and so do the twelve with the extra runs (``mutants.csv``: 93 caught by
``test=tap_bist``). The survivors are 23 over all modules and 96, 106 and 108 in
control.

Run times
---------

Each run was timed alone on one core with the same bench build, before and after.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
   * - ``workload``
     - 2.84
     - 2.78
   * - ``random``
     - 2.70
     - 2.69
   * - ``pairing``
     - 1.63
     - 2.98
   * - ``ring_cal``
     - 4.46
     - 4.34
   * - ``tap_bist``
     - 0.27
     - 0.27
   * - ``resets``
     - 6.96
     - 8.01
   * - ``order``
     - 3.47
     - 3.40
   * - ``epoch``
     - 2.55
     - 2.53
   * - ``backlog``
     - 2.11
     - 2.69
   * - ``pulses``
     - 3.01
     - 3.02
   * - ``bist_reload``
     - 4.19
     - 4.66
   * - ``queue_full``
     - 2.14
     - 2.15
   * - All twelve
     - 36.3
     - 39.5

Sign-off's bench check gives 36.5 s before (``fold-bench-before``) and 39.4 s after
(``fold-bench``), both ``--only design,bench -j 8``. In the two mutants runs it
reported 41 and 40 s, with its note that over 40 s slows gatesim and mutants. The bench, coverage and mutants checks of ``fold-mut-clean`` took 53, 54
and 329 s.

The twelve runs also pass at gate level. ``fold-gatesim`` (``--only design,gatesim
-j 8`` on the same clone, 13 min 37 s) ran them on the synthesis netlist and on the
final netlist of the shielded layout, each from three random starts and from all
ones::

   PASS  gatesim      24 of 24 items passed, 816 s

Not done
--------

Mutant 23 stays a survivor, so the specification's reason for it stands, now with
``resets`` as the run that passes with it on. No proof of the whole chip was made
for it, and it is listed as a weakness of the bench. Sign-off's bench check reads
40 to 41 s for the twelve runs when the machine is loaded, against its 40 s
guideline, while each run alone adds up to 39.5 s. The whole sign-off and ``make ci``
were not run for this record; they are in the release record (runs/release-2.1.rst).
