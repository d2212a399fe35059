Discriminator coupling from field solutions (coupling-01)
=========================================================

The specification (Budgets and margins, Discriminator nets) allows each
discriminator net to couple at most 5% of its wire capacitance C to all other
signal nets together. Until now ``make measure-dr9`` took that figure from the
flow's extraction, which printed 0.00% on release 1.1 and 0.50% on release 1.0
(eco-01, Coupling not seen). The kit's extraction rules give coupling only between
wires on the same layer less than 0.42 µm apart, lump every wider spacing into the
capacitance to ground, and give none between wires on different layers. This run
replaces the figure with two-dimensional field solutions of the real geometry.
Every net of both releases now has a figure, and both releases miss the limit by
a wide margin.

Method
------

``scripts/measure_coupling.py`` reads the routed DEF (regular and special wiring,
vias from the DEF and the technology LEF), the LEF abstracts of the cells placed
near the discriminator wiring and, with ``--gds``, the metal fill of the GDS.
Supply nets, supply pins, open pins and obstructions are ground. Every other net
is a conductor of its own, and each fill polygon is a floating conductor.

The wiring of each discriminator net is merged layer by layer and cut into
disjoint rectangles, so no area is counted twice. Along each rectangle we cut
sections at every point where the set of shapes crossing the section plane
within 25 µm of it changes (the field solver's validated window). A wire
parallel to the rectangle appears with its width, a crossing wire with its length
clipped to the window. Each distinct section, taken relative to the rectangle on
the 5 nm grid and with mirror images shared, is solved once by
``scripts/field_solver.py`` on the kit's typical layer stack and weighted by the
length over which it holds. The fill conductors are removed by the Schur
complement with zero net charge, so coupling through the fill counts. Shapes of
the net itself that stand within the solver's minimum spacing of a rectangle are
its continuation and are left out of its sections. At a junction this exposes the
side of the rectangle over the width of the joining wire, about 0.006 fF per
junction or under 0.5% of C on the comb nets. Via pad slivers narrower than the
solver's minimum width are left out (13 pieces, 0.09 µm² on release 1.1).

The solver checks each section against a solve with its panels doubled in size.
A section that fails the check is solved again with the panels halved, up to
twice more, and is taken when two successive solves agree. Otherwise the solver
refuses it. The first version of the solver refused sections of ``disc[16]`` on
release 1.1 and of ``disc[10]``, ``disc[11]``, ``disc[12]`` and ``disc[16]`` on
release 1.0, which refinement settled (case 4e of ``runs/coupling-validation.txt``).

A net gets no figure, and the measurement fails, where a shape in the window is
on a layer that the solver does not model, is not rectilinear, belongs to a cell
in no LEF or stands closer to the net than the solver accepts, where the solver
refuses a section, or where the solved sections cover the net's routed centre
line to worse than 0.5%. ``make measure-coupling`` writes
``$(MEASURE_DIR)/coupling/nets.txt`` and ``coupling.json``, from which
``scripts/measure_discriminator_nets.py --coupling-report`` now takes the figure.

Results
-------

Both releases were measured without the fill (``COUPLING_GDS=``), side by side on
4 processes each on the shared machine, with ``make measure-coupling`` and
``MEASURE_DIR`` set to ``build/measure-base`` and ``build/measure-eco11``. Both
runs exit with an error, as they should with nets over the limit:

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets measured
     - Share over 5%
     - Largest share
     - Run time
   * - release 1.0 (``base/6_final.def``)
     - 36 of 36
     - 30
     - 41.9% (``disc[28]``, 14.0 fF to ``disc[30]``)
     - 707 s
   * - release 1.1 (``eco/6_final.def``)
     - 36 of 36
     - 31
     - 46.0% (``disc[14]``, 10.0 fF to ``disc[15]``)
     - 273 s

From ``nets.txt`` of release 1.1::

     14 _1933_        1039.8     1039.8     1405   67.24     30.927  45.99%  _1934_ (disc[15]) 10.038 fF, ...
   largest coupling share: 45.99% (disc[14]), limit 5%
   FAIL disc[14] couples 45.99% of its C to other signal nets, limit 5%

Five nets of release 1.1 stay within the limit (``disc[0]``, ``disc[1]``,
``disc[18]``, ``disc[19]`` and ``disc[20]``), and six of release 1.0 (``disc[0]``
to ``disc[3]``, ``disc[18]`` and ``disc[19]``). In release 1.1 the worst nets are
the long ones of both edges, each coupled to its neighbours on both layers. A run
on a neighbouring layer 2.4 µm to the side couples about 0.017 fF/µm, and a run on
the same layer 4.8 µm away about 0.008 fF/µm, against about 0.07 fF/µm for a lone
wire. In release 1.0 the router's runs at double spacing did the same.
``disc[16]``, the net that the first solver could not finish on either release,
couples 44.3% on release 1.1 (12.7 fF to ``disc[17]``) and 16.5% on release 1.0.

Per net, C is the field solution's capacitance of the net and the largest
aggressor is given with its coupling:

.. list-table::
   :header-rows: 1

   * - Net
     - 1.0 C (fF)
     - 1.0 share
     - 1.0 largest (fF)
     - 1.1 C (fF)
     - 1.1 share
     - 1.1 largest (fF)
   * - ``disc[0]``
     - 5.2
     - 2.2%
     - ``disc[18]`` 0.11
     - 28.5
     - 1.4%
     - ``disc[18]`` 0.41
   * - ``disc[1]``
     - 4.9
     - 1.0%
     - ``disc[2]`` 0.05
     - 30.2
     - 2.9%
     - ``disc[2]`` 0.89
   * - ``disc[2]``
     - 7.7
     - 0.7%
     - ``disc[1]`` 0.05
     - 31.7
     - 6.4%
     - ``disc[1]`` 0.94
   * - ``disc[3]``
     - 11.0
     - 3.1%
     - ``disc[4]`` 0.32
     - 34.2
     - 8.3%
     - ``disc[4]`` 1.57
   * - ``disc[4]``
     - 13.8
     - 11.0%
     - ``disc[6]`` 0.54
     - 34.9
     - 14.0%
     - ``disc[5]`` 2.05
   * - ``disc[5]``
     - 18.1
     - 8.7%
     - ``disc[8]`` 0.58
     - 37.8
     - 15.0%
     - ``disc[6]`` 2.59
   * - ``disc[6]``
     - 20.5
     - 17.9%
     - ``disc[7]`` 1.07
     - 38.3
     - 21.5%
     - ``disc[7]`` 3.04
   * - ``disc[7]``
     - 23.3
     - 18.8%
     - ``disc[6]`` 1.07
     - 42.8
     - 19.7%
     - ``disc[8]`` 3.64
   * - ``disc[8]``
     - 38.6
     - 24.6%
     - ``disc[15]`` 2.25
     - 50.7
     - 30.4%
     - ``disc[9]`` 6.44
   * - ``disc[9]``
     - 53.8
     - 27.9%
     - ``disc[10]`` 6.05
     - 59.9
     - 29.2%
     - ``disc[10]`` 7.04
   * - ``disc[10]``
     - 49.0
     - 34.0%
     - ``disc[9]`` 6.06
     - 58.3
     - 39.5%
     - ``disc[11]`` 7.58
   * - ``disc[11]``
     - 52.1
     - 20.4%
     - ``disc[10]`` 2.89
     - 65.1
     - 32.7%
     - ``disc[12]`` 8.25
   * - ``disc[12]``
     - 57.6
     - 29.7%
     - ``disc[10]`` 4.25
     - 62.8
     - 43.2%
     - ``disc[13]`` 8.79
   * - ``disc[13]``
     - 61.8
     - 25.1%
     - ``disc[15]`` 5.99
     - 69.8
     - 34.6%
     - ``disc[14]`` 9.47
   * - ``disc[14]``
     - 61.3
     - 15.6%
     - ``disc[13]`` 2.22
     - 67.2
     - 46.0%
     - ``disc[15]`` 10.04
   * - ``disc[15]``
     - 69.8
     - 23.5%
     - ``disc[13]`` 5.98
     - 74.4
     - 36.6%
     - ``disc[16]`` 10.87
   * - ``disc[16]``
     - 72.1
     - 16.5%
     - ``disc[15]`` 3.39
     - 70.7
     - 44.3%
     - ``disc[17]`` 12.75
   * - ``disc[17]``
     - 80.5
     - 29.4%
     - ``_1823_`` 5.70
     - 77.8
     - 23.3%
     - ``disc[16]`` 12.75
   * - ``disc[18]``
     - 5.1
     - 2.3%
     - ``disc[0]`` 0.11
     - 34.9
     - 1.2%
     - ``disc[0]`` 0.37
   * - ``disc[19]``
     - 4.8
     - 0.0%
     - ``disc[20]`` 0.00
     - 38.3
     - 2.2%
     - ``disc[20]`` 0.79
   * - ``disc[20]``
     - 8.4
     - 13.0%
     - ``disc[21]`` 0.94
     - 31.9
     - 4.8%
     - ``disc[19]`` 0.84
   * - ``disc[21]``
     - 12.2
     - 15.5%
     - ``disc[20]`` 0.94
     - 40.7
     - 5.1%
     - ``disc[22]`` 1.24
   * - ``disc[22]``
     - 15.4
     - 9.8%
     - ``disc[21]`` 0.70
     - 40.5
     - 9.7%
     - ``disc[23]`` 1.60
   * - ``disc[23]``
     - 18.1
     - 22.2%
     - ``disc[26]`` 1.90
     - 44.1
     - 9.6%
     - ``disc[24]`` 2.06
   * - ``disc[24]``
     - 20.6
     - 14.1%
     - ``disc[23]`` 1.57
     - 43.7
     - 16.1%
     - ``disc[25]`` 2.47
   * - ``disc[25]``
     - 24.6
     - 10.6%
     - ``disc[31]`` 0.55
     - 48.8
     - 13.1%
     - ``disc[26]`` 3.00
   * - ``disc[26]``
     - 39.3
     - 28.7%
     - ``disc[31]`` 4.04
     - 54.8
     - 24.5%
     - ``disc[27]`` 5.25
   * - ``disc[27]``
     - 40.4
     - 10.2%
     - ``disc[32]`` 2.02
     - 62.9
     - 20.1%
     - ``disc[28]`` 5.73
   * - ``disc[28]``
     - 48.6
     - 41.9%
     - ``disc[30]`` 13.98
     - 59.5
     - 32.7%
     - ``disc[29]`` 6.21
   * - ``disc[29]``
     - 49.8
     - 33.2%
     - ``disc[31]`` 7.81
     - 67.3
     - 22.9%
     - ``disc[30]`` 6.73
   * - ``disc[30]``
     - 57.8
     - 39.9%
     - ``disc[28]`` 13.99
     - 63.1
     - 36.5%
     - ``disc[31]`` 7.20
   * - ``disc[31]``
     - 62.5
     - 34.3%
     - ``disc[29]`` 7.82
     - 72.1
     - 24.7%
     - ``disc[32]`` 7.73
   * - ``disc[32]``
     - 56.8
     - 11.1%
     - ``disc[27]`` 2.02
     - 67.0
     - 38.9%
     - ``disc[33]`` 8.22
   * - ``disc[33]``
     - 84.9
     - 12.4%
     - ``disc[34]`` 1.93
     - 76.8
     - 25.7%
     - ``disc[34]`` 8.78
   * - ``disc[34]``
     - 89.1
     - 17.6%
     - ``disc[35]`` 7.33
     - 70.8
     - 33.9%
     - ``disc[35]`` 9.48
   * - ``disc[35]``
     - 75.6
     - 14.3%
     - ``disc[34]`` 7.32
     - 83.1
     - 13.6%
     - ``disc[34]`` 9.47

Validation
----------

``make coupling-validate`` checks the solver against the kit's extraction rules,
the flow's own extraction of small layouts, closed forms and its own convergence,
and writes ``runs/coupling-validation.txt``. The rules give a coupling only at the
first spacing of their tables, so the solver's coupling is compared with them
there (tolerance 10%), and at wider spacings the sum per side of coupling and
fringe is compared (tolerance 6%, as for totals). All 15 checks pass:

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Result
     - Limit
   * - 1
     - Sum per side, Metal1 to Metal5 over the substrate
     - 5.5%
     - 6%
   * - 1b
     - Coupling at the first spacing (0.21 µm)
     - 6.3%
     - 10%
   * - 2
     - Sum per side with a plane two layers below or above
     - 3.4%
     - 6%
   * - 2
     - Coupling at the first spacing, same patterns
     - 5.8%
     - 10%
   * - 3
     - Middle of five Metal4 runs at 2.2 µm, total
     - 2.6%
     - 6%
   * - 4
     - Halving the panels, totals / couplings
     - 0.28% / 0.38%
     - 1% / 2%
   * - 4b
     - Thin wires and a plate against closed forms
     - 0.53%
     - 1%
   * - 4c
     - Line over a near plane against Sakurai and Tamaru
     - 2.2%
     - 6%
   * - 4d
     - Translation by 2,000 µm and reciprocity
     - 0.004%
     - 0.1%
   * - 4e
     - Refinement: the refused section of ``disc[16]`` settles at x2
     - pass
     - two successive solves agree
   * - 4e
     - Refinement held to 500 panels, and a forced coarse pair
     - both refused
     - refusal
   * - 6
     - The rules read as the flow's extraction reads them
     - 0.00%
     - 0.5%
   * -
     - Speed, 30 rectangles on one thread
     - 31.4 ms
     - 50 ms
   * -
     - Seven bad inputs
     - all refused
     - refusal

The report's last line::

   PASS field solver validation: 15 of 15 checks passed

Cases 1a, 2b and 5 carry no verdict. Over a plane on the adjacent layer the rules
lie up to 22% below the solver at the widest spacings while they agree at the
first. A lone wire over such a plane agrees with a closed form (case 4c), so the
difference lies in how the rules were generated.

``scripts/extraction_reference.py`` extracts small layouts with the kit's rules
as the ECO's extraction runs them. The rules give coupling only between wires on
the same layer less than 0.42 µm apart, on Metal2 to Metal5 (118 aF/µm at
0.21 µm and 66 aF/µm at 0.3 µm, nothing at 0.5 µm) and on Metal1 not at all.
Wires on neighbouring layers, side by side or crossing, get none even with the
coupling threshold at zero, and neither do five Metal4 runs at 2.2 µm. Attempt 1
of eco-01 recorded 21.1% of ``disc[16]``'s 80 fF (9.3 fF to ``disc[17]``). That
figure therefore came from wires within 0.42 µm of each other, most likely near
the pads or the block's pins, and not, as eco-01 (Coupling not seen) reads it,
from the 2.2 µm runs. The layout of attempt 1 was not kept, so the extraction and
the field solution could not be compared net by net on it.

Metal fill
----------

The fill lies in the gap on every metal layer, at 45 to 60% density on Metal1 to
Metal5. On the west edge Metal3, which carries no runs there, is tiled across the
whole gap between the Metal2 and Metal4 runs. With the fill read, a section holds
about 57 conductors and takes about 1 s to solve, and a net has 2,000 to 5,000
distinct sections. The fill was measured once, on release 1.1 and for two nets,
before the solver gained refinement. Neither net had a refused section, and
refinement touches only the sections that the check refuses:

.. list-table::
   :header-rows: 1

   * - Net
     - C without fill
     - Share without fill
     - C with fill
     - Share with fill
     - Run time with fill
   * - ``disc[14]``
     - 67.2 fF
     - 46.0%
     - 93.7 fF
     - 47.5%
     - 737 s
   * - ``disc[20]``
     - 31.9 fF
     - 4.8%
     - 42.0 fF
     - 9.1%
     - 266 s

The fill raises both C and the coupling, and it takes ``disc[20]`` over the limit.
The whole chip with the fill would take several hours on 8 processes, so it was
not run.

Capacitance
-----------

The field solution gives release 1.1's nets 28 to 83 fF without the fill, where
the extraction gives 80 fF to 32 of them. The difference lies in the combs. The
extraction books a comb finger's neighbours of the same net as capacitance to
ground, while in the solution a finger inside the comb adds only 0.019 fF/µm,
against the 0.078 to 0.082 fF/µm that the ECO planned with. On release 1.0, which
has no combs, the solution lies about 13% under the extraction (``disc[0]`` 5.2
against 6.0 fF, ``disc[1]`` 4.9 against 5.6 fF). This bears on release 1.1's load
matching, whose delay figures in eco-01 rest on the extraction, and it was not
traced further.

Bad case
--------

``make measure-coupling-case`` runs the tool on ``tests/cases/coupling_bad``, four
pads of the kit's input pad with runs on Metal2. It passes only when the tool
fails as it should::

   FAIL disc[2] cannot be measured: a shape on GatPoly, which the solver does not model within 25 um of its Metal2 wire at (380.00, 510.00)
   FAIL disc[3] cannot be measured: stray_metal on Metal2 stands closer to the net on Metal2 than the solver takes within 25 um of its Metal2 wire at (450.00, 610.00)
   FAIL disc[0] couples 36.51% of its C to other signal nets, limit 5%
   FAIL disc[1] couples 41.75% of its C to other signal nets, limit 5%

OpenRCX with the kit's rules on the same DEF gives ``disc[0]`` and ``disc[1]``,
1 µm apart over 420 µm, a coupling of 0 fF, so the former path would have printed
0.00% for both.

Not modelled
------------

* Three-dimensional effects: wire ends, corners, and a crossing wire, which a
  section sees as a plate as wide as its length in the window.
* Anything beyond 25 µm from the wire.
* The fill, in the figures of the release tables.
* Process corners and layer thickness variation: the typical stack alone.
* The inside of cells: pad cells are their obstruction (ground over the whole
  cell), standard cells their pin shapes and obstructions. Cell pin capacitance
  is not part of C.
* Activ and GatPoly fill and the wells under the gap, which are part of the
  substrate ground.
* Supplies as ideal ground.

Not done
--------

* The fill run of the whole chip, and any fill run on release 1.0.
* ``make measure-dr9`` was not run with the new report through the project
  Makefile. ``measure_discriminator_nets.py`` was run by hand only, on release
  1.1's delay logs and the report of the first solver.
