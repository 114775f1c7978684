Almere-PUM integration
======================

Almere-PUM is handed to chip integration as a hard macro, cell ``almere_pum``, of which each product carries one instance. The ASAP7 build runs at 1.0 GHz in the time-multiplexed Level-1 calorimeter trigger processor, and the IHP SG13G2 build at 166 MHz in the radiation-tolerant trigger ASIC. Both builds have the same ports, register map and latency, which the Almere-PUM interface document gives. The macro has the outline of an L. Its notch, the north-west quarter of its bounding box, holds the link receiver, and the tower inputs sit on the notch's two inner edges.

Views
-----

``make views-asap7`` and ``make views-sg13g2`` write the views of a build into ``build/views/pum_asap7/`` and ``build/views/pum_sg13g2/``. Each corner is named as in the kit: ``SS``, ``TT`` and ``FF`` on ASAP7, ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` on IHP.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``almere_pum.gds``
     - the flow's final GDS, copied
   * - ``almere_pum.lef``
     - abstract with the L outline (see Outline and obstructions)
   * - ``almere_pum_CORNER.lib``
     - timing model of one corner (see Timing views)
   * - ``almere_pum.v``
     - netlist of the logic, without taps, fillers, decaps and antenna diodes
   * - ``almere_pum_physical.v``
     - netlist of every cell, with the supply connections
   * - ``almere_pum_CORNER.spef``
     - parasitics of one corner
   * - ``almere_pum.sdc``
     - the functional constraints (``constraints/func.sdc``) as the timer read them on the layout, with the kit's figures filled in and the port budgets referred to the clock tree
   * - ``almere_pum_pins.csv``
     - pin order, the same rows as ``doc/pins/pum_KIT.csv``
   * - ``asap7_tech_1x_201209_overlap.lef``
     - ASAP7 only: the kit's technology LEF with its OVERLAP layer defined
   * - ``manifest.txt``
     - SHA-256 of the source layout and of every view

The views come from the flow's final layout (``6_final.def``). ``VIEWS_STAGE`` names another stage of the flow's results, and ``VIEWS_DEF`` a DEF or database of the flow. A database is read by the place-and-route tool itself, and its DEF is written beside the views for the scripts that read DEF. Views of a placed layout (``make views-asap7 VIEWS_STAGE=3_place``) have ideal clocks and estimated parasitics and no GDS, and serve only to try the chip's flow early.

A run takes about 20 seconds on either routed build and 13 seconds on a placed one. It fails when the notch check fails, when the layout's pins differ from ``doc/pins/``, and when the final stage has no GDS. The scripts are in ``flow/views/``: ``abstract.tcl`` and ``abstract_outline.py`` for the LEF, ``timing.tcl`` for each corner, ``netlist.tcl`` for the netlists and the SDC, and ``pin_order.py``. Each corner's worst setup and hold paths are kept in ``work/timing_CORNER.txt``.

Outline and obstructions
------------------------

A LEF macro has a rectangular ``SIZE``, which is the bounding box of side ``s``. The L is given by two rectangles on the technology's OVERLAP layer in ``OBS``: the southern half, ``(0, 0)`` to ``(s, s/2)``, and the north arm, ``(s/2, s/2)`` to ``(s, s)``. A placer that honours OVERLAP shapes lets another block sit in the notch. Every routing layer from the lowest up to that of the supply pins is obstructed over the same two rectangles and nowhere else, so the notch is free on every layer. The obstructions cover the pins as well, which the routers reach from the pin's outer end.

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7
     - IHP SG13G2
   * - side ``s``
     - 98.82 um
     - 1,209.60 um
   * - notch
     - 49.41 um square
     - 604.80 um square
   * - obstructed over the L
     - M1 to M9, and the Vt implant layers
     - Metal1 to TopMetal1
   * - free over the L
     - Pad
     - TopMetal2
   * - OVERLAP layer
     - not defined by the kit, see below
     - defined by the kit

The side is set at RTL freeze. Until then it follows the synthesized netlist, and the ``SIZE`` of the LEF is the figure to use.

ASAP7's technology LEF (``asap7_tech_1x_201209.lef``) has its OVERLAP layer commented out, and a LEF of a block can't add a layer to the technology. The chip's ASAP7 technology LEF must therefore define it::

    LAYER OVERLAP
      TYPE OVERLAP ;
    END OVERLAP

``asap7_tech_1x_201209_overlap.lef`` in the views is the kit's file with these three lines added before the first layer. With the kit's file as it is, the place-and-route tool leaves out the OVERLAP shapes, and the macro then claims its whole bounding box. OpenROAD 26Q2 warns (``ODB-0176``) and drops every obstruction of the macro.

The abstract of the routed IHP build carries the antenna figures of its ports (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA`` and the partial metal areas). ASAP7's cell LEFs have none, and so neither has its abstract.

Pins
----

The pin order is the one that the Almere-PUM specification gives in section Floorplan, Pins. ``doc/pins/pum_asap7.csv`` and ``doc/pins/pum_sg13g2.csv`` give every signal pin with its edge, its place along the edge, the centre of its shape and its layer. Every pin is a rectangle inside the L with one side on the L's edge.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 24 24

   * - edge
     - where
     - pins
     - ASAP7 layer, shape
     - IHP layer, shape
   * - ``notch_north``
     - ``y = s/2``, ``0 < x < s/2``, facing north into the notch
     - 147
     - M5, 0.024 x 0.192 um
     - Metal2, 0.2 x 1.92 um
   * - ``notch_west``
     - ``x = s/2``, ``s/2 < y < s``, facing west into the notch
     - 144
     - M4, 0.192 x 0.024 um
     - Metal3, 1.68 x 0.2 um
   * - ``east``
     - ``x = s``
     - 303
     - M4, 0.192 x 0.024 um
     - Metal3, 1.68 x 0.2 um
   * - ``south``
     - ``y = 0``
     - 105
     - M5, 0.024 x 0.192 um
     - Metal2, 0.2 x 1.92 um

The 291 tower inputs (``tower_in_data``, ``tower_in_valid``, ``tower_in_first`` and ``tower_in_last``) are the pins of the two notch edges.

Supply pins
-----------

``VDD`` and ``VSS`` are vertical stripes of the block's grid. Stripes over the west arm end short of the notch, and all others run from the south edge of the box to its north edge.

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7
     - IHP SG13G2
   * - layer
     - M9
     - TopMetal1
   * - stripes of each net
     - 9
     - 16
   * - width
     - 1.6 um
     - 3.2 um
   * - pitch
     - 10.8 um
     - 75.6 um
   * - ``VSS`` west of ``VDD``
     - 5.4 um
     - 6.2 um
   * - first ``VDD`` stripe, left edge
     - x = 8.545 um
     - x = 22.04 um
   * - end of the west-arm stripes
     - y = 48.41 um
     - y = 603.16 um

Timing views
------------

Each corner's model is written by ``write_timing_model`` in a session of its own, with that corner's cell libraries alone loaded. With several corners in one session, every model would get the slow corner's clock-to-output. The constraints are ``constraints/func.sdc`` without its ``set_driving_cell`` lines, because the driver of the clock port would otherwise enter every arc of the model. The chip's own constraints give the drivers. On the routed layout the clocks are propagated and the parasitics extracted with the kit's rules.

.. list-table::
   :header-rows: 1

   * - corner
     - ASAP7 cells
     - ASAP7 extraction rules
     - IHP cells
     - IHP extraction rules
   * - slow
     - SS, 0.63 V, 100 C
     - ``rcx_patterns.rules`` of the platform
     - 1.08 V, 125 C
     - ``ihp-sg13g2.max.magic.rules``
   * - typical
     - TT, 0.70 V, 25 C
     - the same
     - 1.20 V, 25 C
     - ``ihp-sg13g2.nom.magic.rules``
   * - fast
     - FF, 0.77 V, 0 C
     - the same
     - 1.32 V, -40 C
     - ``ihp-sg13g2.min.magic.rules``

ASAP7 has a single set of extraction rules, so its three SPEF files hold the same parasitics and its corners differ in the cells alone. The ASAP7 models count in ps and fF, the IHP models in ns and pF.

The models describe the functional mode:

- ``scan_en`` and ``test_mode`` are held at 0, so they have no arcs, and scan shift is not modelled.
- ``scan_in`` has setup and hold checks to its clock, and ``scan_out`` a clock-to-output arc.
- ``rst_n`` and ``presetn`` have a setup check only, since the constraints bound them with a maximum delay and release their hold.
- Path exceptions that have ``-to`` or ``-through`` are left out of the models. These are the bounds on the crossings between the APB bridge and the register file, which run between registers inside the block and so have no arc in a model.
- ``clk`` and ``pclk`` carry the insertion delay of the block's clock trees (``max_clock_tree_path``, ``min_clock_tree_path``).

Notch check
-----------

``make notch-check-asap7`` and ``make notch-check-sg13g2`` try the abstract as the chip will use it. ``tests/notch/notch_top.py`` writes a test top from the abstract and the layout's DEF: the macro at the origin, and a receiver block (``notch_receiver``) in the notch, drawn back from the notch's inner edges by a channel of 2 um on ASAP7 and 10 um on IHP. The receiver has an output pin facing each of the 291 tower inputs, on the same layer and track, and a net joins each pair. ``tests/notch/notch_check.tcl`` then reads the technology LEF, the abstract and the receiver, checks the placement, and routes the nets globally and in detail in the place-and-route tool.

The check fails on an overlap of the two blocks, on a violation left by the detailed router, on an open net and on a net without wire. Its results go to ``build/views/pum_KIT/notch/``. ``NOTCH_LEF`` runs it on another abstract. ``make views-KIT`` runs it on every abstract that it writes.

.. list-table::
   :header-rows: 1

   * - abstract
     - ASAP7
     - IHP SG13G2
   * - L outline, placed layout
     - passes
     - passes
   * - L outline, routed layout
     - passes
     - passes
   * - SIZE only, no OVERLAP shapes
     - fails on the overlap
     - fails on the overlap
   * - OVERLAP shapes, obstructions over the whole box
     - fails with 291 violations
     - fails with 1,455 violations
   * - the tool's abstract as written, with neither
     - fails on the overlap and with 291 violations
     - fails on the overlap and with 1,228 violations

A passing run takes about 3 seconds, of which the routing takes 0.1 seconds. The failing abstracts were made from those of the placed layouts, by deleting the OVERLAP rectangles and by taking the tool's abstract before the outline is applied (``work/almere_pum_raw.lef``).

On IHP the global router reports overflow on 156 gcell edges at the tower inputs, because the inner edges of the L, at 604.8 um, fall on the boundary of its 7.2 um gcells, and it then sees no room in a pin's gcell. The detailed router routes every net clean all the same. On ASAP7, whose inner edges fall inside a gcell, there is no overflow. A chip flow that stops on global-route overflow will need to allow it there, or to place the macro so that its inner edges are off the gcell grid. OpenROAD 26Q2 routes both tops clean too, with an overflow of its own on IHP, but its ``check_placement`` reports no overlap of two fixed blocks even with the SIZE-only abstract, so in OpenROAD this check proves the routing alone.
