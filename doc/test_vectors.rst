========================
Katydid-TDC test vectors
========================

The chip goes to the test floor with two sets of vectors. The scan vectors shift
through the eight scan chains at 20 MHz and show that every chain is intact. The
memory BIST vectors start March C- on the 12 SRAM macros through the TAP at
10 MHz and read the result from MBIST_STATUS. Both are plain text files with one
row per clock cycle, made from the final routed netlist and played back on it by
a testbench before they are handed over. ``make handoff-vectors`` writes them to
``build/handoff/vectors``.

.. list-table::
   :header-rows: 1
   :widths: 24 50 12 14

   * - File
     - Contents
     - Rows
     - Duration
   * - ``scan_chains.vec``
     - Reset, flush and shift of all eight chains together
     - 3,500
     - 175 µs
   * - ``bist_tap.vec``
     - March C- and the status read of a good chip
     - 941
     - 94.1 µs
   * - ``bist_tap_fault.vec``
     - The same run on a chip whose macro 7 fails first at port A, address 0x5a
     - 941
     - 94.1 µs

Every file begins with comment lines (``#``) that give its format, its timing and
where its expected outputs come from, so a file can be read without this
document. Rows are numbered from the first row that is not a comment, which is
how the testbenches report them.


Scan vectors
============

Chains
------

In test mode scan-in k enters on ``disc[9 + k]``, scan enable on ``disc[17]``, and
scan-out k leaves on ``ro_data[k]`` (Katydid-TDC specification, Scan). The chain
lengths come from the stitch step's chain table of the layout, so they change
when the layout is redone. The header of ``scan_chains.vec`` lists them for the
netlist that it was made from, with the SHA-256 of that netlist and of its chain
table. On route-20 they are:

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 16 36

   * - Chain
     - Scan-in
     - Scan-out
     - Flops
     - Lockup latches
   * - 0
     - ``disc[9]``
     - ``ro_data[0]``
     - 1,157
     - 2
   * - 1
     - ``disc[10]``
     - ``ro_data[1]``
     - 1,157
     - 2
   * - 2
     - ``disc[11]``
     - ``ro_data[2]``
     - 1,158
     - 0
   * - 3
     - ``disc[12]``
     - ``ro_data[3]``
     - 1,157
     - 0
   * - 4
     - ``disc[13]``
     - ``ro_data[4]``
     - 1,157
     - 0
   * - 5
     - ``disc[14]``
     - ``ro_data[5]``
     - 1,158
     - 0
   * - 6
     - ``disc[15]``
     - ``ro_data[6]``
     - 1,157
     - 0
   * - 7
     - ``disc[16]``
     - ``ro_data[7]``
     - 1,158
     - 0

A lockup latch passes the bit on within the same cycle, so the number of shift
cycles through a chain equals its flop count.

Format and timing
-----------------

Each row is one ``clk`` cycle of 50 ns. ``clk`` is low in the first half of the
cycle and high in the second, so each row ends with one shift edge at 25 ns. The
inputs change at the start of the row and the scan-out pads are compared at
24 ns, 1 ns before the rising edge. A bit launched by the rising edge of one row
is therefore compared 49 ns later, in the next row. The shift budget of the
specification keeps 45% of the period outside the chip, which leaves the
scan-out pads valid 27.5 ns after the edge, so the strobe has about 21 ns in hand.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Column
     - Pads
     - Content
   * - rst_n
     - ``rst_n``
     - 0 in the reset rows, then 1
   * - test_mode
     - ``test_mode``
     - 1 in every row
   * - clk
     - ``clk``
     - Always ``P``, one pulse low then high
   * - se
     - ``disc[17]``
     - Scan enable, 1 in every row
   * - si
     - ``disc[9]`` to ``disc[16]``
     - Eight characters, chain 0 first
   * - so
     - ``ro_data[0]`` to ``ro_data[7]``
     - Eight expected levels, chain 0 first, X for no compare
   * - phase
     - none
     - reset, flush, load or unload

``trst_n`` and ``tck`` are held low and ``tms`` high, so the TAP stays in
Test-Logic-Reset. ``ring_clk`` is held low because the ring domain runs on
``clk`` in test mode, and every other input pad is held low. No other output is
compared.

Sequence
--------

With L the longest chain (1,158 flops on route-20), the file has four phases:

.. list-table::
   :header-rows: 1
   :widths: 12 14 36 38

   * - Phase
     - Rows
     - Scan-in
     - Scan-out k shows
   * - reset
     - 10
     - 0, with ``rst_n`` low for 500 ns, the specification's minimum
     - 0, the cleared last flop
   * - flush
     - L + 16
     - 0011 repeated
     - the chain's reset contents for its first L\ :sub:`k` rows, then 0011
   * - load
     - L
     - pseudo-random bits, seed 1
     - the end of the flush pattern, then the first random bits
   * - unload
     - L
     - 0
     - the rest of the random bits, then zeros

Every scan-out level from the first row on is compared, 28,000 bits on route-20.
The flush pattern takes every flop through both transitions and both levels.
Every chain gets the same flush pattern, so it is the random load, different on
each chain, that shows each scan-out pad to carry its own chain. As an
example, chain 2 is 1,158 flops long, so the first 1 of the flush pattern, which
enters at row 13, reaches ``ro_data[2]`` at row 1,171.

Expected outputs
----------------

``make scan-vectors`` writes the stimulus from the chain table, with every
expected level X, and plays it on the final netlist in a four-state simulation
that starts from X, recording the level of every scan-out pad in every row. The
recording becomes the expected outputs, with one check. Wherever chain k holds
bits shifted in after the reset rows (row r at least L\ :sub:`k` rows after the
first flush row), the recorded level must equal the scan-in bit of row
r − L\ :sub:`k`, or no file is written. The bits that are still reset contents
take the recorded level, and an unknown level there becomes X. On route-20 every
chain flop is cleared by ``rst_n`` in test mode, so no expected level is X. The
finished file is then played back on the same netlist and must match in every
compared bit.

Coverage
--------

The scan vectors test chain integrity alone: the scan-in and scan enable pads
and their gating with ``test_mode``, the shift path through every scan flop and
lockup latch, the scan-out muxes and pads, and the reset bypass that lets
``rst_n`` clear the chains in test mode. Scan enable never falls, so no capture
cycle is run and the functional logic is not tested. The TAP flops and the 18
readout registers (``ro_phase``, ``ro_valid_q`` and ``ro_data_q``) are not on a
chain, so the scan vectors do not test them. The SRAM arrays are left to the
memory BIST, and shifting at 20 MHz says nothing about speed at 120.24 MHz.

No stuck-at or transition pattern set is generated. Before the chip has a fault
coverage figure, production test still needs such a set from an ATPG tool, with
capture cycles on the same chains and pads, along with the usual parametric and
leakage tests of the pads.


Memory BIST vectors
===================

Format and timing
-----------------

Each row is one ``tck`` cycle of 100 ns (10 MHz). ``tck`` is low in the first
half of the cycle and high in the second. ``rst_n``, ``trst_n``, ``tms`` and
``tdi`` change at the start of the row, and ``tdo`` is compared 1 ns before the
rising edge of ``tck``, as 0, 1, or Z for high impedance, with X for no compare.
The last column names the register bit that is on ``tdo`` in that row, such as
``status[10]``. Throughout the run ``clk`` runs at 120.24 MHz and ``ring_clk`` at
10 MHz, both free-running and asynchronous to ``tck``, and ``disc``,
``bunch_rst``, ``test_mode`` and ``ring_in`` are held low. The March runs on
``clk``, so the core clock must not stop during the run.

Sequence
--------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Rows
     - Action
   * - 1 to 6
     - ``rst_n`` and ``trst_n`` low for 600 ns, against the 500 ns minimum of ``rst_n``
   * - 7 to 13
     - Test-Logic-Reset, then Run-Test/Idle
   * - 14 to 50
     - IDCODE read (bits in rows 17 to 48), 32'h14B54001, selected by the reset
   * - 51 to 68
     - Instruction MBIST_CTRL, then 1 shifted into it, which requests a run at
       Update-DR (row 65)
   * - 69 to 206
     - Instruction MBIST_STATUS and a first read while the March runs (rows 82 to
       204): done 0, refused 0, busy 1, the rest not compared
   * - 207 to 806
     - 600 cycles (60 µs) in Run-Test/Idle against the March's 43 µs
   * - 807 to 934
     - MBIST_STATUS read, all 123 bits compared (rows 810 to 932)
   * - 935 to 941
     - Test-Logic-Reset and Run-Test/Idle

Outside Shift-IR and Shift-DR every row expects ``tdo`` at Z, which checks the
pad's enable as well. The status bits are given in Katydid-TDC interface, TAP.
The two files differ only in the expected levels of the final status read:

.. list-table::
   :header-rows: 1
   :widths: 12 20 34 17 17

   * - Row
     - Bit
     - Meaning
     - ``bist_tap.vec``
     - ``bist_tap_fault.vec``
   * - 810
     - ``status[0]``
     - done
     - 1
     - 1
   * - 820
     - ``status[10]``
     - fail of macro 7 (slice 3 queue)
     - 0
     - 1
   * - 888 to 896
     - ``status[78]`` to ``status[86]``
     - first failing access of macro 7, {port, address}
     - all 0
     - {0, 0x5a}, so rows 889, 891, 892 and 894 read 1

Every other fail flag and first-fail field reads 0 in both files.

Expected outputs and playback
-----------------------------

The expected ``tdo`` levels are written by ``tests/bist/make_bist_vectors.py``
from the TAP's codes and the MBIST_STATUS layout, and both files are committed in
``tests/cases``. The fault file is made with ``--fault-macro 7 --fault-port 0
--fault-address 0x5a --fault-bit 13 --fault-value 1``. ``make bist-vectors``
runs the generator again and stops if either file differs from the committed
one, so the files and the generator cannot drift apart.

For the fault case the testbench's SRAM models hold bit 13 of word 0x5a of slice
3's queue macro at 1 in the array, so both ports read it. The March finds it
at the first read of 0 from that word, through port A. Each file is played back
on the final netlist with and without that fault, and only the matching pair may
pass.

.. list-table::
   :header-rows: 1
   :widths: 26 22 16 36

   * - File
     - Chip
     - Required
     - route-20
   * - ``bist_tap.vec``
     - good
     - pass
     - pass, 820 ``tdo`` bits compared
   * - ``bist_tap_fault.vec``
     - fault in macro 7
     - pass
     - pass, 820 ``tdo`` bits compared, macro 7 fails first at port A address 0x5a
   * - ``bist_tap.vec``
     - fault in macro 7
     - fail
     - fails, 5 ``tdo`` mismatches (rows 820, 889, 891, 892, 894)
   * - ``bist_tap_fault.vec``
     - good
     - fail
     - fails, 5 ``tdo`` mismatches on the same rows


Make targets
============

The targets are in ``tools/handoff_vectors.mk``. They read the netlist
``VECTORS_NETLIST``, by default the final netlist ``6_final.v``, and the chain
table ``SCAN_CHAINS`` of the same layout. Work files go to ``build/vectors``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it runs
   * - ``scan-vectors``
     - Stimulus, recording run, check against the chain lengths, playback, and
       ``scan_chains.vec`` into ``$(HANDOFF_DIR)/vectors`` once the playback passes
   * - ``scan-vectors-bad``
     - A copy of ``scan_chains.vec`` with one expected bit of chain 3 inverted
       must fail the playback at that row alone, and a chain table one flop short
       of chain 3 must stop the expected outputs from being written
   * - ``bist-vectors``
     - Both BIST files regenerated and compared with ``tests/cases``, played back
       with and without the fault as in the table above, and copied into
       ``$(HANDOFF_DIR)/vectors``
   * - ``bist-vectors-bad``
     - The two crossed playbacks that must fail
   * - ``handoff-vectors``
     - All four

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Variable
     - Default
     - Use
   * - ``VECTORS_NETLIST``
     - ``$(FINAL_NETLIST)``
     - Netlist that the vectors are made from and played back on
   * - ``SCAN_CHAINS``
     - ``scan_chains.tsv`` of the flow's results
     - Chain table of that netlist
   * - ``HANDOFF_DIR``
     - ``build/handoff``
     - The files go to its ``vectors`` folder
   * - ``VECTORS_DIR``
     - ``build/vectors``
     - Logs, recordings and the bad cases
   * - ``VECTORS_SEED``
     - 1
     - Seed of the random load
   * - ``VECTORS_THREADS``
     - 4
     - Simulator threads

On route-20 (``6_final.v``, SHA-256 beginning 4070530a2fccd96c) ``make
handoff-vectors`` passed with every bad case failing as it should, in about 11
seconds from an empty build folder.
