Core-clock margins by check type (margins-01)
=============================================

``scripts/measure_margins.tcl`` printed the first path that the timer returned for
``clk`` as the setup margin. The timer lists its paths by path group, with the
asynchronous group ahead of ``clk``, so the figure was the worst recovery check at
a flop's ``RESET_B`` and not a setup check. Release 1.3's +0.538 ns and release
2.0's +2.255 ns were both recovery figures. The count of endpoints under 0.05 ns
covered every group, so both releases passed for the right reason, but every
document that called the figure setup on ``clk`` was wrong.

The script now prints one figure for each kind of check captured by ``clk`` at
the slow corner, each with its endpoint:

* data setup at flops, latches and SRAM pins (path group ``clk``, setup and latch
  setup checks, the clock gates' pins left out);
* recovery at the asynchronous resets (group ``asynchronous``);
* the clock-gating checks at the enable pins (``GATE``, ``SCE``) of the kit's
  integrated gates, which the RTL's ``clock_gate`` wraps. The timer books these
  as ordinary setup checks in the ``clk`` group, since the Liberty gives them
  setup arcs. Its ``gated clock`` group holds only checks that it infers on plain
  logic gates, and it is empty on this layout. It is read too, so an inferred check
  would count.

The count of endpoints on ``clk`` under 0.05 ns over every group stays, and now
fails the run by itself. A group with no path, or with a slack that cannot be
read, fails the run with its own line, and no figure is printed for it. The slew
and load lines are unchanged.

What was run
------------

Release 2.0's routed database ``build/shield/final/katydid.odb`` (sha256
0be021968814bec4, equal to the database that signoff-12 and signoff-14 read) and
signoff-12's extraction of it
(``build/signoff/katydid_shield/parasitics/slow_1p08V_125C.spef``), the files that
``make shield-measure-margins`` reads in the worktree. ``sha256sum -c
runs/release-2.0.sha256`` in the change stage's result folder gave OK for the DEF,
netlist, SPEF and database. The target itself was not called, because it writes to
``build/measure-shield``. ``make measure-margins`` ran with the same variables and
``MEASURE_DIR=build/measure-margins21``, one thread, 31 s for both modes. No
layout was built::

   measure_margins: data setup on clk in func at slow: worst 0.576 ns at u_core.u_slice_4.u_hit_capture.g_disc[5].head[3]$_DFF_PN0_/D (setup)
   measure_margins: recovery on clk in func at slow: worst 2.255 ns at u_core.u_slice_4.u_hit_capture.g_disc[2].head[10]$_DFF_PN0_/RESET_B (recovery)
   measure_margins: clock gating on clk in func at slow: worst 0.750 ns at u_core.u_slice_4.u_hit_capture.g_disc[5].u_gate_head.u_cell/GATE (setup)
   measure_margins: every group on clk in func at slow: 0 endpoints under 0.050 ns
   measure_margins: max_slew in func at slow: 23.3% of the limit in hand; least slack at u_core.u_slice_2.u_sram_queue.u_macro/A_DIN[26], 0.4566 of 0.5952
   measure_margins: max_capacitance in func at slow: 13.0% of the limit in hand; least slack at u_core.u_slice_2.u_sram_queue.u_macro/A_DOUT[25], 0.0557 of 0.0640
   measure_margins: PASS func at slow
   measure_margins: PASS bist at slow   (the same figures)

Sign-off's own path table of signoff-12 (``timing/func/slow_1p08V_125C/sta.tsv``)
gives the same two setup slacks, 0.576027 ns at ``head[3]`` and 0.750426 ns at the
gate. Both endpoints are in slice 4's hit capture, launched from
``g_disc[1].head[17]``. On the gates alone, the order buffers' entry gates have
1.848 ns to spare and the coarse counter's boundary gate 3.406 ns.

Release 1.3 was measured the same way on its release run's own export and
extraction (``build/signoff/release-1.3``, 34 s). That run read the worktree's
layout with the checksums of ``runs/release-1.3.sha256``, and its slew, load and
recovery lines repeat release 1.3's printed ones::

   measure_margins: data setup on clk in func at slow: worst 0.694 ns at u_core.u_slice_4.u_edge_arbiter.edge_pol$_DFF_PN0_/D (setup)
   measure_margins: recovery on clk in func at slow: worst 0.538 ns at u_core.u_out_fifo.g_entry[3].data[39]$_DFF_PN0_/RESET_B (recovery)
   measure_margins: clock gating on clk in func at slow: worst 2.725 ns at u_core.u_out_fifo.g_entry[2].u_clock_gate.u_cell/GATE (setup)

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, func and bist)
     - printed before
     - release 1.3
     - release 2.0
   * - data setup on ``clk``
     - "setup" +0.538 ns (1.0 to 1.3), +2.255 ns (2.0)
     - +0.694 ns, ``edge_pol`` in slice 4's arbiter
     - +0.576 ns, ``g_disc[5].head[3]`` in slice 4's hit capture
   * - recovery on ``clk``
     - not named
     - +0.538 ns, ``g_entry[3].data[39]`` in the output FIFO
     - +2.255 ns, ``g_disc[2].head[10]`` in slice 4's hit capture
   * - clock-gating enables on ``clk``
     - not measured
     - +2.725 ns, the gate of output FIFO entry 2
     - +0.750 ns, ``g_disc[5].u_gate_head`` in slice 4's hit capture
   * - endpoints on ``clk`` under 0.05 ns
     - 0
     - 0
     - 0

No data setup or clock-gating check on ``clk`` is under 0.05 ns in either mode, so
nothing needs fixing. Release 2.0 has less data-setup margin than the old line
suggested, 0.58 ns and not 2.26 ns, and its tightest paths all lie in slice 4's
hit capture, which also holds the tightest gate enables.

Bad cases
---------

``make measure-margins-case`` runs the script on the small bad layout, whose
flops have neither data nor reset connected and which has no clock gate. It now
also requires the three missing groups to fail the run::

   measure_margins: no data setup path ends on clk in func
   measure_margins: no recovery path ends on clk in func
   measure_margins: no clock gating path ends on clk in func
   measure_margins: FAIL no data setup path on clk; no recovery path on clk; no clock gating path on clk; max_capacitance -245925.0% in hand, under 10%

``make measure-margins-gating-case`` (new) runs func on release 2.0's database
with every clock gate's ``GATE`` and ``SCE`` cut by a false path, and passes
only if the other two figures are printed and the missing gating group fails
the run (15 s)::

   measure_margins: data setup on clk in func at slow: worst 0.576 ns at u_core.u_slice_4.u_hit_capture.g_disc[5].head[3]$_DFF_PN0_/D (setup)
   measure_margins: recovery on clk in func at slow: worst 2.255 ns at u_core.u_slice_4.u_hit_capture.g_disc[2].head[10]$_DFF_PN0_/RESET_B (recovery)
   measure_margins: no clock gating path ends on clk in func
   measure_margins: FAIL no clock gating path on clk

A first version of the script kept the path objects of one search and read them
after the next. The timer frees them then, and openroad stopped with signal 11 in
both modes. The script now keeps only the slack, endpoint and check name.

Not run
-------

* ``make shield-measure-margins`` itself, and no layout or extraction was made
  again. The figures are signoff-12's extraction of the database that release 2.0
  checks, not signoff-14's extraction in the clean clone. The recovery, slew and
  load lines equal signoff-14's printed ones.
* Releases 1.0 to 1.2 and the routes before them (route-17 +1.129 ns, route-19
  +0.878 ns, route-20 +0.538 ns) were not measured again. Their databases are no
  longer in the worktree, and their printed figures came from the same first-path
  rule.
* ``measure-margins-gating-case`` needs sign-off's extraction, so it is not part
  of ``measure-cases`` or ``make signoff``. It was run by hand.
* Hold, removal and the fast corner are outside this script. Sign-off judges them.
