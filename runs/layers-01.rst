Signal layers on the routed chip (layers-01)
============================================

The specification keeps signals on Metal1 to Metal5. The locked limits set no top
signal layer, because every signal port of the padded chip ends on its bond pad in
TopMetal2, so we hold the rule with our own check, ``make check-signal-layers``
(``scripts/check_signal_layers.py``). It reads the routed DEF and, for every net
that is not a supply, each wire, patch and via in NETS and in SPECIALNETS and each
port shape in PINS. A shape above Metal5 passes only on a net that reaches a pad
cell's bond-side pin (the pin whose LEF shapes reach TopMetal2, ``pad`` on the
``sg13g2_IOPad`` cells) and only where it lies wholly in the pad ring. The core is
the bounding box of the rows. The pad ring is the die less a box bounded by the
core-side edges of the pad cells, which on this die lie about 50 µm outside the core.
Port shapes above Metal5 must also lie on a bond pad of their own net, and each
bond pad of a signal pad must abut its pad cell's bond-side pin on the same net.
The check fails when the DEF can't be read, has no NETS section or holds a line
that it does not understand.

Run on route-17
---------------

The check was run on the routed DEF of route-17 (commit 86cc98a) and passed in
10 s.

.. code-block:: text

   core (rows)       (370.08, 370.44) (2356.32, 2358.72) um
   pad ring inside   (320.00, 320.00) (2406.00, 2408.00) um, die (0.00, 0.00) (2726.32, 2728.72) um
   nets checked      58722 (58656 in NETS, 66 signal nets in SPECIALNETS); 6 supply nets left out
   above Metal5      0 wires and vias on pad-to-bond-pad nets in the pad ring
   ports above Metal5 66 on the bond pads of 66 pad nets
   check_signal_layers: PASS no signal wire, via or port above Metal5 outside the pad ring

.. list-table::
   :header-rows: 1

   * - Layer
     - Wires and patches
     - Vias
   * - Metal2
     - 294,100
     - 205,566 (Via1)
   * - Metal3
     - 162,021
     - 186,857 (Via2)
   * - Metal4
     - 43,666
     - 42,485 (Via3)
   * - Metal5
     - 15,856
     - 21,156 (Via4)
   * - TopVia1 to TopMetal2
     - 0
     - 0

The router drew nothing above Metal5. The 66 port nets have no wiring in the DEF.
Each is one special net that joins the port, the pad cell's ``pad`` pin and the
bond pad, and its only shape above Metal5 is the 70 × 70 µm TopMetal2 port on the
bond pad, about 70 µm to 140 µm in from the die edge. All 84 bond pads lie in the pad
ring, and the 66 of the signal pads abut the bond-side pin of their pad cell on the
same net. Metal1 carries no signal wire of its own, only the via landings on the
cell pins.

Bad cases
---------

``make signal-layers-case`` (part of ``measure-cases``) copies the routed DEF twice
and plants one fault in each copy. The target passes only when the check fails with
the expected lines. Both faults were caught:

.. code-block:: text

   FAIL _0001_ via TopVia1 (TopVia1EWNS) (1647.09, 1605.75) (1648.59, 1607.25) um: net has no pad cell bond-side pin, inside the core
   FAIL _0001_ wire TopMetal1 (1647.02, 1605.68) (1668.66, 1607.32) um: net has no pad cell bond-side pin, inside the core
   FAIL bunch_rst wire TopMetal2 (1362.16, 1363.36) (1414.16, 1365.36) um: inside the core

The first copy gives a core net a via from Metal5 to TopMetal1 and a 20 µm
TopMetal1 wire. The second gives the pad net ``bunch_rst`` a 50 µm TopMetal2 wire in
the middle of the core. By hand we also saw the check accept TopMetal1 and TopMetal2
wires of ``bunch_rst`` between its pad cell and bond pad, and reject a TopMetal1
wire of ``tdi`` in the 50 µm gap between the pad ring and the core. It failed as
well on a missing file, a DEF without NETS, a DEF cut short and a junk line among
the nets.

Not checked
-----------

The check reads the DEF alone, so the layouts inside the cells (pad cells, SRAMs,
corner block) and the merged GDS are not looked at. Supply nets are left out, and
the bond pads of the supply pads are checked for position only.
