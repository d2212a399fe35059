Control survivors of release 2.0 (mutants-survivors)
====================================================

Release 2.0's draw (``build/signoff/release-2.0/mutants`` of its clean clone) leaves
four control mutants that no run of the design bench catches. Three of them sit in
``slice_bist`` and change only what the result registers do around a failing
compare, and the fourth opens the clock gate of slice 4's calibration access stage.
The RTL and the draw are unchanged. Every run below used the draw's own
``mutated.v`` with ``+signoff_mutant=N`` (150 is no mutant).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 93
     - Enable of slice 4's calibration result gate stuck at 1
     - Caught by ``tap_bist`` (design bench) once MBIST_STATUS reads compare the
       first-fail fields, and by the BIST testbench on a passing March (own bench)
   * - 96
     - Enable of slice 4's access-stage gate stuck at 1
     - Proved invisible at every output of ``cal_lookup`` with ``test_mode`` low.
       Survives, see below
   * - 106
     - Slice 3's queue fail flag stuck at 0
     - Caught by the BIST testbench with a stuck bit in slice 3's queue (own
       bench). No run of the design bench catches it in the specified use
   * - 108
     - ``~queue_failed`` inverted in slice 3's queue result enable
     - As 106

A failing compare from the pads, tried and not adopted
------------------------------------------------------

The kit's SRAM model never fails, and a March starts only with every slice idle, so
we looked for a way to make the March itself read a word that it did not write.
The sequencer's address bank is gated and steps only after the second operation of
a two-operation element, and in test mode every gate of the ``clk`` domain is open
(Katydid-TDC specification, Clock gating). If ``test_mode`` is high for two rising
edges inside element 1 (r0, w1 going up), the address takes exactly one extra
step, so one word is read but never written with 1. Element 2 then reads 0 where it
expects 1, in every calibration macro and in every queue through port A. Element 4
writes 0 everywhere, so every later read passes, and each fail flag must hold
through those passing reads. With a single edge the step depends on which operation
the edge meets, so the run uses two.

A case generator (``make_bist_cases.py``, not committed) wrote ``bist_fail_flags.hex``. After a
reset it starts a March through the TAP, raises ``test_mode`` 400 cycles after the
start request for two edges, and expects MBIST_STATUS bits 14:0 to read 0x7FF9
(done, all 12 fail flags). A second March with ``test_mode`` low must then read
0x0001. The run's stimulus sits in ``bist_fail_ops(case)``, so a case generator
can append it. The unchanged bench runs it as ``+test=bist_fail_flags``::

   M=/var/cache/katydid/rel20/main/build/signoff/release-2.0/mutants
   verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
     --Mdir build/mutants-survivors/bench_mutated/obj --cc --main --exe --prefix Vbench \
     --top-module katydid_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
     --output-split-cfuncs 1000 -Itb -Irtl -I. $M/bench0/models.sv (design.json's files \
     without rtl/katydid_top.sv) $M/rtl30.sv $M/nets.v $M/mutated.v tb/katydid_tb.sv
   make -s -C build/mutants-survivors/bench_mutated/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1
   build/mutants-survivors/bench_mutated/obj/bench +verilator+seed+1 +verilator+rand+reset+1 \
     +test=bist_fail_flags +period_ns=8.3167 +signoff_mutant=N

The same build with ``rtl/katydid_top.sv`` in place of the last three design files
(``bench_rtl``) gives the original RTL.

.. list-table::
   :header-rows: 1

   * - Design
     - ``bist_fail_flags``
   * - RTL, and ``mutated.v`` with no mutant
     - BENCH PASS, 170 us simulated in 0.4 s
   * - 93
     - BENCH FAIL MBIST_STATUS 77f9, expected done/refused/busy/fail 7ff9
   * - 96
     - BENCH PASS
   * - 106
     - BENCH FAIL MBIST_STATUS 7bf9, expected done/refused/busy/fail 7ff9
   * - 108
     - BENCH FAIL MBIST_STATUS 7bf9, expected done/refused/busy/fail 7ff9

With 93 the calibration result gate is always open, so ``cal_failed`` takes each
compare's result and is 0 again after the next passing read (bit 11). With 106 and
108 slice 3's queue flag (bit 10) is never set. We moved the pulse from 270 to 740
cycles after the request (all of element 1) with one, two and three edges. Two and
three edges catch all three mutants at every position and pass without a mutant.
One edge gave 0x0001 at every even position we tried, which is the reason for two.

Appended to the ``tap_bist`` run, with ``bist_fail_ops(case)`` called just
before its ``case.end()``, the run passes on the RTL, fails on 93, 106 and 108 with
the same lines, and takes 286 us instead of 117 us (0.64 s). The first 29 steps of
the appended file are exactly the locked file's. Appended to ``bist_reload`` the
first March is refused (0x0002), because that run ends with the slices running. It
would first need RUN cleared and the slices idle.

Test mode is the scan mode, and the specification says that ``test_mode`` is static
during a test, so this run uses the pin outside its stated use. For that reason it
was not added to the design bench, and its generator and vector file were not
kept. It shows that 106 and 108 are not hidden by the logic itself, only by the
lack of a failing read in the specified use. The expected status
follows from the specification's gating table and its rule that every gate is open
in test mode, and the TAP is specified with ``test_mode`` high and low. In the final
netlist the scan enable is ``disc[17]`` gated by ``test_mode`` and stays low, so the
flops capture as in the RTL. Sign-off's gate-level runs were not made with the new
run.

The BIST testbench (own bench)
------------------------------

``tests/bist/bist_tb.sv`` reads the whole of MBIST_STATUS and checks every macro's
fail flag and first failing address. We built it in Verilator with the fault models
of ``tests/bist/sram_fault_models.sv`` ahead of the draw's ``models.v``, so that they
replace the kit's macros, and ran it on ``mutated.v``::

   verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
     --Mdir build/mutants-survivors/bist_mutated/obj --binary --top-module bist_tb -o bist \
     --x-initial unique --x-assign unique --output-groups 4 tests/bist/bist_tb.sv \
     tests/bist/sram_fault_models.sv $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
     $M/models.v corner/tdc_corner_model.sv $M/mutated.v -j 4
   bist +vectors=tests/cases/bist_tap.vec +signoff_mutant=N
   bist +vectors=fault_s3q.vec +signoff_mutant=N +fault_instance=u_core.u_slice_3.u_sram_queue.u_macro \
     +fault_address=90 +fault_bit=13 +fault_value=1 +fault_ports=AB +expect_macro=7 +expect_port=0 +expect_address=90

``fault_s3q.vec`` comes from ``tests/bist/make_bist_vectors.py --fault-macro 7
--fault-port 0 --fault-address 90``. Verilator has two states, so the 654 rows that
expect ``tdo`` released read 0 and the row check misses in every run, the
unmutated ones included. The other tdo bits all match there, and the decoded checks
below are the ones that count.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Passing March
     - Stuck bit in slice 3's queue, address 0x5a
   * - None
     - every macro passes
     - macro 7 fails first at port A 0x5a, the rest pass
   * - 93
     - MISS macro 8 (slice 4 calibration) passes (fail 0, first 0ff)
     - the same miss
   * - 96
     - every macro passes
     - as without a mutant
   * - 106
     - every macro passes
     - MISS macro 7 (slice 3 queue) fails first at port B address 0x5a
   * - 108
     - every macro passes
     - MISS macro 7 (slice 3 queue) fails first at port A address 0x00

Mutant 93 also shows without any failure. Its open gate loads the last March
address (0xFF) into slice 4's first failing calibration address after a passing
run, and MBIST_STATUS shows it. The design bench read all 123 bits but compared
only bits 14:0. Its MBIST_STATUS step now also requires a first failing access of
0 for every macro whose fail flag is expected low, since an accepted start clears
the field and only a failing access loads it (Katydid-TDC interface, MBIST_STATUS).
With that check, ``tap_bist``'s existing passing March catches 93, built as above
from the draw's ``mutated.v`` with the changed bench::

   no mutant   tap_bist: BENCH PASS (and all twelve runs and the six extra runs)
   93          BENCH FAIL MBIST_STATUS first failing access of passing macro 8 is 0ff, expected 0 (phase 2, cycle 12400)
   96, 106, 108  BENCH PASS

Mutant 96
---------

The access stage of ``cal_lookup`` feeds only the word stage, and the word stage
loads only when ``access_valid`` is set. That is exactly when the original gate
opened, so the extra loads reach nothing. ``formal/mutant_96.sby`` proves this on
the module. It reads ``rtl/cal_lookup.sv`` and ``rtl/clock_gate.sv`` with a latch
model of the kit's gate cell (``formal/sg13g2_slgcp_1.sv``), copies the module and
ties ``u_gate_access``'s ``enable`` pin to 1 in the copy, which is the mutant as the
draw gives it. ``formal/cal_lookup_equiv.sv`` starts both in reset and asserts that
all 56 output bits are equal in every step, with ``clk``, ``rst_n`` and every other
input free (``multiclock on``, abc pdr)::

   make -f scripts/mutants.mk mutant-proofs MUTANT_PROOF_DIR=build/mutants-survivors/proofs

   mutant 96 open: PASS, expected PASS
   mutant 96 closed: FAIL, expected FAIL
   mutant 96 open_test_mode: FAIL, expected FAIL
   mutant-proofs PASS

The equivalence checker of the flow compares registers by correspondence, and the
mutant's access-stage registers hold other values than the original's, so the
proof needs an unbounded sequential engine. ``open`` holds ``test_mode`` low and is
proved in about a second. ``closed`` ties the
same pin to 0, which the word stage sees, and fails at step 6 under the same
assumptions. With the ``open`` task pointed at the word gate stuck at 0, the target
fails (``mutant 96 open: FAIL, expected PASS``, ``mutant-proofs FAIL``).

``open_test_mode`` leaves ``test_mode`` free and fails at step 8. The trace loads
the mutant's access stage with no valid edge and then opens the word and add gates
with two ``test_mode`` pulses, so ``add_wire`` and ``add_threshold`` differ while
``add_valid`` is low. We have not shown whether a sequence of ``test_mode``
pulses carries that difference on to a pad,
so 96 stays a survivor and a weakness of the bench. It is invisible in func and
bist. With ``test_mode`` held high, the gate cell's test enable opens the gate in
both designs, so only a change of ``test_mode`` in mid-operation, which the
specification excludes, reaches the module's outputs. ``make signoff`` runs
``make mutant-proofs`` as its last step.

Not run
-------

Sign-off itself was not run, and neither were its gate-level runs of the new case.
With ``+verilator+rand+reset+2`` and seeds 1 and 3 the RTL stops at 20 ns on the
assertion at ``rtl/pair_engine.sv:265``, in the locked ``tap_bist`` as well as in the
new case, while seeds 2 and 4 pass both. With all zeros and all ones (the setting of
sign-off's mutant runs) both pass.
