Almere-PUM integration
======================

Almere-PUM is handed to chip integration as a hard macro, cell ``almere_pum``, of which each product carries one instance. The ASAP7 build serves the time-multiplexed Level-1 calorimeter trigger processor and the IHP SG13G2 build the radiation-tolerant trigger ASIC. Both builds have the ports, register map and latency that the Almere-PUM interface document gives. The macro has the outline of an L. Its notch, the north-west quarter of its bounding box, holds the link receiver. The tower inputs sit on the notch's two inner edges, the tower outputs on the east edge, and the clocks, resets, register interface and scan ports on the south edge.

Release 1.2 holds the register ``PHI_MASK`` in its RTL, as release 1.1.1 held it by an ECO on the layouts of release 1.0, and keeps their ports, pins, outline and latency. Its layouts are new, so the chip must take the views of release 1.2 as a whole, in place of those of release 1.1.1.

Release 1.3 adds a second ASAP7 macro, the 1.1 GHz speed grade ``pum_asap7_1g1``, signed off at a 0.9 ns ``clk`` period. It is the same RTL with its own synthesis and layout, and its abstract (``almere_pum.lef``) and pin order have the bytes of the 1.0 GHz macro's, so a chip can place either grade in the same spot and connect it the same way. Its Liberty, SPEF, netlists, GDS and SDC are its own, and its SDC declares ``clk`` at 0.9 ns. The tower port budgets are absolute (0.4 ns in, 0.5 ns out), as for the 1.0 GHz macro. The 1.0 GHz macro and the IHP macro of release 1.3 are those of release 1.2, with the same final DEF files. The figures of this document were measured on release 1.0 unless they are marked otherwise. The release notes list the hand-off sets of the earlier releases.

Release 1.4 rebuilds the three macros with 40 groups of spare cells and a ``REVISION`` register whose bits are set in metal (Almere-PUM specification, section Spare cells and metal revisions), and adds a second revision of each, revision B, made in the metal layers below ``M5`` (ASAP7) and ``Metal4`` (IHP) alone. A chip takes one revision of each macro. Both revisions of a build have the same abstract byte for byte, so the chip's placement and top-level routing do not change between them. Their GDS, netlists, Liberty and SPEF are each revision's own. The chip's software tells the builds and revisions apart by ``REVISION`` (Almere-PUM interface, section Registers). Revision B is not built from this checkout. Its layouts and its three hand-off sets, in ``build/views/pum_BUILD_metal_eco/``, rebuild from the commit of release 1.5, fe6ca97 (Almere-PUM release notes, section Release 1.5). The spare cells are placed and powered cells whose outputs are open. They appear in the netlists, the spare flops on the ``clk`` scan chains.

Release 1.5 adds a third ASAP7 macro, the compact derivative ``pum_asap7_compact``, for a chip that gives the block a box of at most 8,400 um2. It is revision A's RTL of release 1.4 at 1.0 GHz, with the ports, clocks, modes, latency and spare groups of the 1.0 GHz macro, laid out in a box of side 91.26 um with the same L shape, notch and pin sides (Almere-PUM specification, section Compact derivative). Unlike the speed grade, it does not share the 1.0 GHz macro's abstract. It is a macro of its own, with its own LEF, GDS, Liberty, SPEF, netlists and SDC, and its own pin positions in ``doc/pins/pum_asap7_compact.csv``. Its pins keep the order by edge and the layers of ``pum_asap7``, at the closer pitch that the smaller side gives, so the chip connects it in the same order but can't place it in the footprint of the 1.0 GHz macro. A chip that leaves the block the 9,765 um2 box of the 1.0 GHz macro takes that macro or the speed grade, and a chip that leaves it less takes the derivative. In release 1.5 the derivative reads ``REVISION`` 0x04010400 and has no revision B. ``make views-asap7_compact`` writes its views into ``build/views/pum_asap7_compact/``. No figure of this document was measured on it.

Release 1.6 lays out the four macros again from an RTL in which ``EVENT_COUNT`` counts complete events on every build, the rule that revision B of release 1.4 made in metal on builds 1 to 3 (Almere-PUM interface, section Event count). Ports, pins, pin order, outlines, clocks, modes and latency do not change, and the spare groups keep their grid and cells, except that each IHP group has two more tie-lows (Almere-PUM specification, section Spare groups). Every layout is new, so a chip takes the views of release 1.6 of each macro as a whole. The macros of release 1.6 read metal revision 0 and RTL release 1.6 in ``REVISION``: 0x01010600 on the ASAP7 1.0 GHz macro, 0x02010600 on the speed grade, 0x03010600 on the IHP macro and 0x04010600 on the compact derivative. A chip that took revision B of release 1.4 sees ``EVENT_COUNT`` count by the same rule in release 1.6, and tells the releases apart by ``REVISION``.

Release 1.7 hands off stuck-at test patterns for the four macros of release 1.6 and changes no layout, so every view of release 1.6 stays as it is. Each hand-off set gains two pattern sets with their fault lists and summary and the parities of every scan cell (section Manufacturing test).

A figure marked (layout of 56b00af) was measured on the routed layouts of the sign-off run recorded at commit 56b00af, or on the views written from them, and changes with the layout. A later commit that leaves the flow's inputs unchanged (the RTL, the constraints and the flow's scripts and settings) rebuilds these layouts byte for byte, with the same final DEF, whose SHA-256 the views' ``manifest.txt`` gives. The command that measures a figure again is given beside it.

Views
-----

``make views-asap7``, ``make views-asap7_1g1`` and ``make views-sg13g2`` write the views of a build into ``build/views/pum_BUILD/`` from the flow's final layout (``6_final.def``) and the committed scripts alone. ``VIEWS_DEF`` names another DEF or database of the flow and ``VIEWS_STAGE`` another stage of its results. ``VIEWS_DIR`` names another folder for the views. ``VIEWS_WORK`` names a folder for the runs' logs in place of the flow's own work folder, so that views of a kept layout can be made while the flow is rebuilt. Views of a placed layout (``VIEWS_STAGE=3_place``) have ideal clocks, estimated parasitics and no GDS, and serve only to try the chip's flow early.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``almere_pum.gds``
     - the flow's final GDS, with the dates of its library and structure headers set to zero
   * - ``almere_pum.lef``
     - abstract with the L outline (section Placement)
   * - ``almere_pum_CORNER.lib``
     - timing model of one corner (section Timing views)
   * - ``almere_pum_CORNER.spef``
     - parasitics of one corner, those from which its model was written, with an empty ``*DATE``
   * - ``almere_pum.v``
     - netlist of the logic, without taps, fillers, decaps and antenna diodes
   * - ``almere_pum_physical.v``
     - netlist of every cell, with the supply connections
   * - ``almere_pum.sdc``
     - the functional constraints (``constraints/func.sdc``) as the timer read them on the layout, with the kit's figures filled in and the port delays referred to registers of the clock tree
   * - ``almere_pum_pins.csv``
     - pin order, the same rows as ``doc/pins/pum_KIT.csv``
   * - ``manifest.txt``
     - SHA-256 of the source layout and of every view

The corners carry the kit's names: ``SS``, ``TT`` and ``FF`` on ASAP7, ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` on IHP. Beside the views, ``work/`` keeps the extracted parasitics, each corner's worst paths (``timing_CORNER.txt``) and the models as the place-and-route tool wrote them, ``notch/`` the notch check, ``compare/`` the comparison with sign-off and ``repeat/`` a second build of the set. None of these is part of the hand-off.

No view holds a date or a path of the machine that wrote it, so the same layout always gives the same bytes. ``make views-repeat-KIT`` writes the set a second time into ``repeat/``, from the layout that the manifest names, and fails unless every checksum agrees. ``make handoff-manifest`` runs it for each build, then lists the views, the pin orders and the reference model with its vectors, with their SHA-256, in ``build/views/handoff_manifest.txt``. ``HANDOFF_VIEWS`` names the views' folders, one for each build in the order ``asap7``, ``sg13g2``, ``asap7_1g1``, ``asap7_compact``, ``HANDOFF_FILES`` the files listed after them and ``HANDOFF_MANIFEST`` another list. The flow's own ``6_final.gds``, which sign-off checked, keeps its dates. The hand-off copy differs from it in those bytes alone.

A run takes about 30 seconds on either routed build, the notch check included, and a second build as long (layout of 56b00af, ``make views-KIT`` and ``make views-repeat-KIT``). It fails when the notch check fails, when the layout's pins differ from ``doc/pins/``, when the final stage has no GDS and when the constraints hold a derate that the models cannot carry. The scripts are in ``flow/views/``: ``abstract.tcl`` and ``abstract_outline.py`` for the LEF, ``parasitics.tcl`` for the SPEF files, ``timing.tcl`` for each corner's model, ``netlist.tcl`` for the netlists and the SDC, ``pin_order.py``, and ``compare_signoff.py`` with ``signoff_ports.tcl`` for the comparison with sign-off.

The IHP abstract of release 1.6 differs from release 1.5's in the antenna statements of its signal pins alone, which follow the block's own routing to each pin, while its outline, pins and obstructions are unchanged. A chip-level antenna check therefore reads new figures at 695 of the 699 signal pins, a cumulative area ratio inside the block above 100 at 82 inputs in place of 49 (the largest 198.8, within the kit's 200), and the block's one input diode on ``apb_paddr[6]`` in place of ``tower_in_data[227]`` and ``tower_in_data[228]``, so it is run again with the abstract of release 1.6 (Almere-PUM release notes, section Release 1.7).

Placement
---------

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
   * - free in the notch
     - every layer
     - every layer
   * - OVERLAP layer
     - not defined by the kit, see below
     - defined by the kit

The macro is placed in orientation N only, because the notch and the pin edges are fixed to it. Its pins are centred on the tracks of its own layout, which section Pins gives from the macro's origin. The chip's tracks of the pin layers meet them when the origin is placed so that the chip's track grid, seen from it, is the block's. The side was fixed at RTL freeze, and the ``SIZE`` of the LEF is the figure to use.

ASAP7's technology LEF (``asap7_tech_1x_201209.lef``) has its OVERLAP layer commented out, and a LEF of a block can't add a layer to the technology. The chip's ASAP7 technology LEF must therefore define it::

    LAYER OVERLAP
      TYPE OVERLAP ;
    END OVERLAP

With the kit's file as it is, the place-and-route tool leaves out the OVERLAP shapes, and the macro then claims its whole bounding box. OpenROAD 26Q2 warns (``ODB-0176``) and drops every obstruction of the macro. The notch check reads a copy of the kit's file with these three lines added before the first layer, which it writes into its own results.

The abstract of the routed IHP build carries the antenna figures of its ports (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA`` and the partial metal areas). ASAP7's cell LEFs have none, and so neither has its abstract.

Pins
----

The pin order is the one that the Almere-PUM specification gives in section Floorplan, Pins. ``doc/pins/pum_asap7.csv`` and ``doc/pins/pum_sg13g2.csv`` give every signal pin with its edge, its place along the edge, the centre of its shape and its layer. ``doc/pins/pum_asap7_compact.csv`` gives the compact derivative's pins in the same form, in the order of ``pum_asap7.csv`` on each edge. Every pin is a rectangle inside the L with one side on the L's edge, centred on a track of its layer.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 24 24

   * - edge
     - where
     - pins
     - ASAP7 layer, shape, tracks
     - IHP layer, shape, tracks
   * - ``notch_north``
     - ``y = s/2``, ``0 < x < s/2``, facing north into the notch
     - 147
     - M5, 0.024 x 0.192 um, ``x = 0.012 + 0.048 k``
     - Metal2, 0.2 x 1.92 um, ``x = 0.48 k``
   * - ``notch_west``
     - ``x = s/2``, ``s/2 < y < s``, facing west into the notch
     - 144
     - M4, 0.192 x 0.024 um, ``y = 0.012 + 0.048 k``
     - Metal3, 1.68 x 0.2 um, ``y = 0.42 k``
   * - ``east``
     - ``x = s``
     - 303
     - M4, as above
     - Metal3, as above
   * - ``south``
     - ``y = 0``
     - 105
     - M5, as above
     - Metal2, as above

The 291 tower inputs (``tower_in_data``, ``tower_in_valid``, ``tower_in_first`` and ``tower_in_last``) are the pins of the two notch edges.

Supply
------

``VDD`` and ``VSS`` are vertical stripes of the block's grid. Stripes over the west arm end short of the notch, and all others run nearly the full height of the box.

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
   * - stripes span in y
     - 0.531 to 98.289 um
     - 3.15 to 1,206.45 um (``VSS``), 3.56 to 1,206.04 um (``VDD``)
   * - end of the west-arm stripes
     - y = 48.41 um
     - y = 603.16 um
   * - static drop limit of the block
     - 3% of the supply
     - 2% of the supply

The static drop was judged from feed points that stand for the chip's supply, and the chip must feed the stripes at least as densely. On ASAP7 they are flip-chip bumps on a 25 um checkerboard, so that each rail's bumps stand 50 um apart, with 16 um pads. Each feed point is an M9 stripe of the bump's rail under its pad, 8 on ``VDD`` and 10 on ``VSS``. On IHP the chip's TopMetal2 straps run east to west over the block with each rail every 151.2 um, ``VDD`` and ``VSS`` interleaved. Each feed point is a crossing with a TopMetal1 stripe of the same rail, where a TopVia2 joins them, 96 on each rail. ``flow/feed_points.py`` writes the lists from the final DEF (``--bumps 25 --pad 16`` and ``--chip-straps 151.2``), and ``signoff/pum_asap7.toml`` and ``signoff/pum_sg13g2.toml`` hold them under ``[power] sources``. The block's own drop from these points was 1.28% (9.0 mV) on ASAP7 and 0.10% (1.2 mV) on IHP (layout of 56b00af, ``signoff run``, figures ``ir_drop_pct`` and ``ir_drop_mv``). The chip's drop to the feed points adds to it.

Clocks
------

The chip drives both clocks at their pins. ``clk`` clocks the tower stream, the register file and scan chains 0 to 7, and ``pclk`` clocks the APB bridge and chain 8. Their frequencies in each mode are given in the Almere-PUM specification, section Clocks, and the views' ``almere_pum.sdc`` declares the functional ones. The block divides no clock. Its clock gates sit inside its own trees. The paths between the two clocks run between registers inside the block, where its constraints bound them, so they have no arc in the models and the chip needs no constraint between the two clocks for this block.

The insertion delays of the trees stand in the models as ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin. For a rising edge arriving with no slew at the pin they are:

.. list-table::
   :header-rows: 1

   * - corner
     - ASAP7 ``clk``
     - ASAP7 ``pclk``
     - IHP ``clk``
     - IHP ``pclk``
   * - slow
     - 173 to 254 ps
     - 54 to 66 ps
     - 1,049 to 1,470 ps
     - 331 to 394 ps
   * - fast
     - 106 to 151 ps
     - 33 to 41 ps
     - 480 to 673 ps
     - 150 to 181 ps

These carry the early derate on the minimum and the late derate on the maximum, and no guard band (layout of 56b00af, ``make views-compare-KIT``, lines ``insertion delay of the model``). The typical models hold theirs too. The block's registers see a clock edge later than its pin by these delays, so the tower inputs need their data held up to 176 ps (ASAP7 SS) and 943 ps (IHP slow) after the edge at the pin (section Timing views). The chip's tree therefore clocks the sender about as late as the block's registers, or the chip pays that hold on its wires.

The registers at the tower ports are clocked off the mean arrival of ``clk`` on purpose. From release 1.6 on, the flow sets the clock gates of the framer's registers that take ``tower_in_data`` and of the output registers that drive ``tower_out_*`` by trial, from the hold of the paths on both sides of them, within a bound of the flow's settings (Almere-PUM specification, section Clocks). Releases 1.0 to 1.5 clocked the framer's registers ahead of the mean by a fixed lead instead. This is useful skew and not a timing exception, and the port budgets of section Timing views still count from the mean. Sign-off's clock check holds every port register within 5% of the period from the mean. On the layout of 56b00af, with the fixed lead, it read the framer's registers up to 30.7 ps ahead at SS and 17.3 ps at FF on ASAP7, and 0.235 ns at slow and 0.090 ns at fast on IHP (``signoff run``, items ``port_skew`` of the check ``clocks``). A register clocked earlier also captures earlier. At the tower inputs the hold is therefore easier to meet than at a register clocked at the mean, and the setup must be met against the earlier capture. An output register clocked later launches later, which helps the hold and costs the setup at the receiver in the same way. The models' arcs at these pins include the offset, so the chip needs no constraint of its own for it.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the APB bridge. Both are active low and may change at any time, and each enters its domain through a two-flop synchronizer for both edges, which ``test_mode`` bypasses. What each reset does and its minimum low time are given in the Almere-PUM interface document, section Resets. In the models each reset pin has a setup check to its clock and no hold check, taken from the bound of one clock period that the constraints put on its wire inside the block. Since the reset is synchronized inside, the chip may treat the pin as asynchronous and bound its own wire in the same way.

Timing views
------------

The block was closed against port budgets that count from the mean clock arrival at its registers, as the constraints set them with sign-off's ``at_mean_arrival``:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - maximum delay outside, ASAP7
     - maximum delay outside, IHP
   * - ``tower_in_*``
     - ``clk``
     - 400 ps
     - 2.4 ns
   * - ``tower_out_*``
     - ``clk``
     - 500 ps
     - 3.0 ns
   * - ``apb_*``, ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 2.25 ns
     - 9.0 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 450 ps
     - 2.7 ns

Every minimum delay outside is 0. The models turn these paths into arcs that count from the clock pin of the macro. Their worst values over the bits of each port group, at the slews and loads that the constraints give the ports (drivers ``BUFx2_ASAP7_75t_R`` and ``sg13g2_buf_2``, loads of 4 fF and 20 fF), are below, with the guard band included (layout of 56b00af, ``make views-compare-KIT``). A setup or hold value is the time by which the data at the pin must lead or follow the clock edge at the clock pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ASAP7 SS
     - ASAP7 TT
     - ASAP7 FF
     - IHP slow
     - IHP typical
     - IHP fast
   * - ``tower_in_*``, setup / hold
     - ``clk``
     - 16 / 176 ps
     - 0 / 135 ps
     - -6 / 112 ps
     - 243 / 943 ps
     - 91 / 616 ps
     - 24 / 437 ps
   * - ``apb_*`` inputs, setup / hold
     - ``pclk``
     - 388 / 17 ps
     - 258 / 20 ps
     - 189 / 22 ps
     - 2,899 / -49 ps
     - 1,771 / -17 ps
     - 1,129 / -7 ps
   * - ``scan_in[7:0]``, setup / hold
     - ``clk``
     - 3 / 161 ps
     - -18 / 122 ps
     - -28 / 101 ps
     - -198 / 1,089 ps
     - -194 / 709 ps
     - -186 / 497 ps
   * - ``scan_in[8]``, setup / hold
     - ``pclk``
     - 52 / 3 ps
     - 29 / 10 ps
     - 19 / 15 ps
     - 171 / 6 ps
     - 92 / 17 ps
     - 42 / 29 ps
   * - ``tower_out_*``, clock to output max / min
     - ``clk``
     - 466 / 329 ps
     - 325 / 234 ps
     - 247 / 178 ps
     - 2,570 / 1,792 ps
     - 1,608 / 1,136 ps
     - 1,063 / 763 ps
   * - ``apb_prdata``, clock to output max / min
     - ``pclk``
     - 314 / 210 ps
     - 210 / 144 ps
     - 152 / 107 ps
     - 1,490 / 960 ps
     - 906 / 597 ps
     - 579 / 394 ps
   * - ``apb_pready``, ``apb_pslverr``, clock to output max / min
     - ``pclk``
     - 294 / 228 ps
     - 197 / 156 ps
     - 143 / 115 ps
     - 1,624 / 1,325 ps
     - 985 / 797 ps
     - 628 / 517 ps
   * - ``scan_out[7:0]``, clock to output max / min
     - ``clk``
     - 504 / 302 ps
     - 357 / 223 ps
     - 275 / 178 ps
     - 2,926 / 1,877 ps
     - 1,819 / 1,189 ps
     - 1,194 / 798 ps
   * - ``scan_out[8]``, clock to output max / min
     - ``pclk``
     - 259 / 210 ps
     - 176 / 145 ps
     - 130 / 108 ps
     - 1,477 / 1,265 ps
     - 897 / 759 ps
     - 573 / 490 ps

Each corner's model is written by the place-and-route tool's ``write_timing_model`` in a session of its own, with that corner's cell libraries alone loaded, on the routed layout with propagated clocks. With several corners in one session, every model would get the slow corner's clock-to-output. The constraints are ``constraints/func.sdc`` without its ``set_driving_cell`` lines, because the driver of the clock pin would otherwise enter every arc of the model. The chip's own constraints give the drivers.

The models are written to agree with the block's sign-off without being optimistic, in four ways:

- The parasitics are sign-off's. OpenROAD extracts the routed layout once with the rules and via resistances that sign-off uses, and each corner's SPEF file is that extraction with its capacitance scaled as sign-off scales it. The model of each corner is written from that corner's file, which is handed over with it.
- Every arc carries the constraints' 5% derates. The tool applies them to the setup and hold checks but leaves its delay arcs nominal, so the clock-to-output arcs and the clock tree paths are scaled afterwards, the late tables by 1.05 and the early ones by 0.95 (``tools/views.tcl``). A comment at the head of each model names the factors and the guard band.
- Every setup and hold constraint and every maximum clock-to-output arc carries a guard band of 2 ps on ASAP7 and 3 ps on IHP, which is taken off every minimum clock-to-output arc (``VIEWS_GUARD_KIT`` in ``flow/views.mk``). The clock tree paths carry none. The band covers the timer's linear reading of the tables between their slew points, which without it put single port bits up to 0.9 ps (ASAP7) and 1.4 ps (IHP) on the optimistic side of sign-off (layout of 56b00af, ``runs/views_against_signoff.rst``).
- ``make views-compare-KIT VIEWS_SIGNOFF=FOLDER`` compares the model of every corner with the same paths in sign-off's own timing sessions of the same layout, in the functional and the shift mode, read from sign-off's output folder. It fails where a model's setup or hold is smaller than sign-off's, its maximum clock-to-output smaller or its minimum larger, at any bit. It stops before that unless sign-off's report names the layout from which the views were written, by its SHA-256.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - extraction rules
     - capacitance
   * - ASAP7 SS, TT and FF, 0.63 V 100 C, 0.70 V 25 C, 0.77 V 0 C
     - the kit's SS, TT and FF
     - ``rcx_patterns.rules`` of the platform, vias of 17.2 ohm (V1 to V3), 11.8 ohm (V4, V5), 8.2 ohm (V6, V7) and 6.3 ohm (V8, V9)
     - as extracted at every corner
   * - IHP slow, 1.08 V 125 C
     - the kit's slow corner
     - ``IHP_rcx_patterns.rules``, vias as in the kit's technology LEF
     - 1.12 times the extracted
   * - IHP typical, 1.20 V 25 C
     - the kit's typical corner
     - the same
     - as extracted
   * - IHP fast, 1.32 V -40 C
     - the kit's fast corner
     - the same
     - 0.88 times the extracted

ASAP7 has a single set of extraction rules, so its three SPEF files hold the same parasitics and its corners differ in the cells alone. With the guard band, every port bit of both builds reads on the pessimistic side of sign-off at every corner and in both modes, by at least 1.1 ps on ASAP7 (``scan_in[8]`` hold, SS) and 1.6 ps on IHP (``scan_out[7]`` clock to output maximum, slow). At the typical corners the least margin is 1.5 ps on ASAP7 (``scan_in[1]`` hold) and 1.7 ps on IHP (``tower_in_data[63]`` setup) (layout of 56b00af, ``make views-compare-KIT``).

Three points matter when the chip is timed with the models:

- The clock-to-output arcs already hold the block's derates and guard band. A chip run that derates all cell delays derates them a second time unless the macro's cell is excluded (``set_timing_derate -cell_delay -late 1.0`` and ``-early 1.0`` on ``almere_pum``). The setup and hold checks are not touched by cell-delay derates.
- The models hold no clock uncertainty. The chip's own uncertainty applies to the paths through them.
- The clock-to-output arcs run from the macro's clock pin through its tree. OpenSTA reads them so with propagated clocks. With ideal clocks it takes the insertion delay off each arc, so the chip is timed with propagated clocks. An output pin's ``capacitance`` is the block's wire to the port, which the timer adds to the load outside.

The models are written from the functional constraints, and there is no model of the shift mode:

- ``scan_en`` and ``test_mode`` are held at 0, so they have no arcs. The block's sign-off holds both by case analysis in either mode and times neither, so the chip's test sequence gives them their own settling time before the clocks run in the new mode.
- ``scan_in`` has setup and hold checks to its clock, and ``scan_out`` a clock-to-output arc. In the shift mode every port arc runs to or from the same register as in the functional mode, and sign-off's shift sessions read them within 0.32 ps of the functional ones (layout of 56b00af, ``make views-compare-KIT``). The chip therefore times the chains with the same models at the shift clocks of the specification's section Clocks.
- In test mode each reset pin bypasses its synchronizer and reaches the reset logic of the registers of its domain. The block's shift constraints bound those wires to one shift period, and the models do not describe that path, so ``rst_n`` and ``presetn`` are held steady while the chains shift.
- Path exceptions that have ``-to`` or ``-through`` are left out of the models. These are the bounds on the crossings between the APB bridge and the register file, which run between registers inside the block and so have no arc in a model.
- The ASAP7 models count in ps and fF, the IHP models in ns and pF.

Scan
----

The chains are those of the Almere-PUM specification, section Scan and clock gating. In the ``shift`` mode the chip holds ``scan_en`` and ``test_mode`` high and runs both clocks at the shift frequency of the specification's section Clocks. ``test_mode`` alone, with ``scan_en`` low, takes each reset pin past its synchronizer, as the interface document gives in section Resets, Test mode. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. ``constraints/shift.sdc`` times the shift mode in the block, which the views do not model.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - cells, ASAP7
     - cells, IHP
     - ``scan_out`` on ASAP7
   * - 0
     - ``clk``
     - 808
     - 808
     - true
   * - 1
     - ``clk``
     - 809
     - 809
     - inverted
   * - 2
     - ``clk``
     - 808
     - 808
     - true
   * - 3, 4
     - ``clk``
     - 809 each
     - 809 each
     - inverted
   * - 5
     - ``clk``
     - 808
     - 808
     - true
   * - 6, 7
     - ``clk``
     - 809 each
     - 809 each
     - inverted
   * - 8
     - ``pclk``
     - 90
     - 90
     - true

Every chain of IHP leaves at its true level. ASAP7's scan flops have an inverted output only, so a chain leaves at its true or inverted level as the inversions along it add up, and on these netlists a chain of odd length leaves inverted. The lengths and polarities were traced in the final netlists of release 1.6, 6,559 scan flops in all, by ``scripts/scan_chains.py`` in the release run of release 1.6 (``make scan-sim-BUILD NETLIST=build/pum_BUILD/flow/results/PLATFORM/almere_pum/base/6_final.v``, which writes them to ``build/checks/scan_BUILD/chains.f``). The three ASAP7 builds' files are equal byte for byte, and the IHP build's has the same lengths. The chains are stitched by location, so the order of the flops along a chain is each build's own.

A chain's polarity at ``scan_out`` does not load or unload a pattern on ASAP7, since each scan flop inverts as it shifts. The load and unload parity of every cell are in ``chains.txt`` of the build's hand-off set (section Manufacturing test), and the scan check's trace agrees with it cell for cell on all four builds in the release run of release 1.7 (``make parity-compare-BUILD``, ``runs/test_1_7.rst``).

Manufacturing test
------------------

Each macro of release 1.6 is handed off in release 1.7 with two sets of stuck-at patterns for its final netlist, written in IEEE 1450-1999 STIL. The protocol, the fault classes and the two sets are those of the Almere-PUM specification, section Manufacturing test. For the tester the block has nine scan chains of at most 809 cells (section Scan). The chip drives ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``, ``test_mode`` and ``scan_in[8:0]`` from the tester and brings ``scan_out[8:0]`` back to it, and the embedded set needs no other pin.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - pins
     - load and unload cycles
     - capture cycle of a ``clk`` pattern
     - capture cycle of a ``pclk`` pattern
   * - ``test_mode``
     - 1
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``rst_n``, ``presetn``
     - 1
     - set by the pattern
     - set by the pattern
   * - ``clk``
     - pulse
     - pulse
     - 0
   * - ``pclk``
     - pulse
     - 0
     - pulse
   * - ``scan_in[8:0]``
     - load data
     - not used
     - not used
   * - ``scan_out[8:0]``
     - unload data, strobed
     - strobed in the full set
     - strobed in the full set
   * - functional inputs
     - 0 in the full set, X in the embedded set
     - set by the full set, X in the embedded set
     - set by the full set, X in the embedded set
   * - functional outputs
     - not strobed
     - strobed in the full set
     - strobed in the full set

Every cycle has the period ``T`` of the shift mode, 10 ns on the ASAP7 macros and 40 ns on the IHP macro, and one waveform table. Inputs change at 0, outputs are strobed at 0.4 ``T``, a pulsed ``clk`` rises at 0.5 ``T`` and a pulsed ``pclk`` at 0.75 ``T``, and both fall at the start of the next cycle. A pattern takes the longest chain's 809 shift cycles and the two cycles of its capture, 811 cycles or 8.11 us on ASAP7 and 32.44 us on IHP, and a set takes that for each pattern plus its chain test and the last unload. The block's sign-off times neither ``scan_en`` nor ``test_mode`` (section Timing views), so the protocol rests on ``scan_en`` settling at every scan flop and clock gate within half a period of the cycle start, before the earliest capture pulse. ``rst_n`` and ``presetn`` change only at the start of a capture and of the load after it, and are held steady in between, through the capture's second cycle, which has no pulse.

A STIL file declares every port bit as a signal and each chain as a ``ScanChain`` with its length, its ports, its clock and its cells from ``scan_in`` to ``scan_out``, with ``!`` before a cell where the data is inverted from the element before it. Its procedures are ``load_unload``, ``capture_clk`` and ``capture_pclk``. Each set opens with the chain test, a load of 0011 repeated and its unload, which has no number, and the capture patterns are numbered from 0 in file order, each marked ``Ann {* pattern N *}``. A chain's load and unload strings are as long as the longest chain. Character ``i`` of a load string is driven at ``scan_in`` in shift cycle ``i``, and a chain shorter than the longest takes its padding of 0 first. Character ``i`` of an unload string is the value expected at ``scan_out`` in shift cycle ``i``, strobed before that cycle's pulse, and a chain of ``n`` cells has its cells' values in the first ``n`` characters, the cell next to ``scan_out`` first, and X after them.

The embedded set is the tester's pattern file. It observes ``scan_out`` alone and takes the functional inputs as X in every cycle, so the chip may leave them to the link receiver and the chip's bus, and every bit that they reach is masked. Its functional outputs are not observed. The full set sets and strobes the functional ports as well, which is how the chip's own flat pattern generation sees the block, with the neighbours' scan flops on those ports. The faults that only the full set detects are the boundary faults, listed by port in the fault summary of the hand-off. The chip's own pattern generation can target them with the netlist of the hand-off. Release 1.7 changes no layout, so a boundary wrapper is the test point for the next base revision if the chip needs the embedded figure to rise. The chip must hold the test pins as the table above gives them. It need hold no functional input, but nearly all masked bits of the embedded set come from ``tower_in_valid`` at X, which reaches the clock gates of the input register and the stages behind it (740,969 of the 745,505 masked bits of ``pum_asap7``, ``runs/test_1_7.rst``); a chip that holds ``tower_in_valid`` low in test could unmask them with patterns of its own, which the embedded set does not assume.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file, ``SET`` being ``full`` or ``embedded``
     - content
   * - ``SET.stil``
     - the patterns. ``embedded.stil`` is applied by the tester, and ``full.stil`` serves the chip's own flat pattern generation
   * - ``SET_faults.txt``
     - every uncollapsed fault as ``SITE VALUE CLASS PATTERN``, sorted by site and value, and for a detected fault the number of the first pattern that detects it
   * - ``SET_masked.txt``
     - every X in an unload or output strobe as ``PATTERN CHAIN_OR_PORT POSITION CAUSE``, with the X source that causes it
   * - ``chains.txt``
     - every scan cell as ``CHAIN POSITION INSTANCE LOAD_PARITY UNLOAD_PARITY``, position 0 next to ``scan_in``
   * - ``summary.txt``, ``summary.json``
     - for each set the faults by class, uncollapsed and collapsed, test and fault coverage, pattern count and test time, the largest groups of undetected and untestable faults by cell and by unit, the boundary faults by port, the generator's settings and the SHA-256 of the netlist

.. list-table::
   :header-rows: 1

   * - figure
     - ``pum_asap7``
     - ``pum_asap7_1g1``
     - ``pum_sg13g2``
     - ``pum_asap7_compact``
   * - test coverage, embedded set
     - 95.48%
     - 95.52%
     - 96.37%
     - 95.53%
   * - boundary faults
     - 8,357
     - 8,311
     - 7,349
     - 8,373
   * - patterns, embedded set
     - 2,598
     - 2,535
     - 2,439
     - 2,605
   * - test time, embedded set
     - 21.07 ms
     - 20.56 ms
     - 79.12 ms
     - 21.13 ms

The figures come from each build's ``summary.txt`` in the release run of release 1.7 on commit 85c2268, ``make signoff SIGNOFF_ARGS=--release`` (``runs/release_1_7.rst``, ``runs/test_1_7.rst``). At-speed (transition) patterns are not part of this release.

Threshold voltages
------------------

The IHP build has one threshold voltage. The ASAP7 build mixes three. Of its 23,854 logic cells, leaving out taps, fillers and decaps, 1,563 (6.6%) are SLVT, 3,361 (14.1%) LVT and 18,930 (79.4%) RVT, against the specification's limit of 25% SLVT (layout of 56b00af, ``make vt-mix DEF=6_final.def``).

Notch check
-----------

``make notch-check-asap7`` and ``make notch-check-sg13g2`` try the abstract as the chip will use it. ``tests/notch/notch_top.py`` writes a test top from the abstract and the layout's DEF: the macro at the origin, and a receiver block (``notch_receiver``) in the notch, drawn back from the notch's inner edges by a channel of 2 um on ASAP7 and 10 um on IHP. The receiver has an output pin facing each of the 291 tower inputs, on the same layer and track, and a net joins each pair. ``tests/notch/notch_check.tcl`` then reads the technology LEF, the abstract and the receiver, checks the placement, and routes the nets globally and in detail in the place-and-route tool.

The check fails on an overlap of the two blocks, on a violation left by the detailed router, on an open net and on a net without wire. Its results go to ``build/views/pum_KIT/notch/``. ``NOTCH_LEF`` runs it on another abstract and ``NOTCH_DIR`` into another folder. ``make views-KIT`` runs it on every abstract that it writes. ``make notch-check-fault-KIT`` runs it on the tool's abstract before the outline is applied (``work/almere_pum_raw.lef``) and passes only when the check fails there on the overlap and on router violations.

.. list-table::
   :header-rows: 1

   * - abstract
     - ASAP7
     - IHP SG13G2
   * - L outline, routed layout (layout of 56b00af)
     - passes
     - passes
   * - L outline, placed layout
     - passes
     - passes
   * - SIZE only, no OVERLAP shapes
     - fails on the overlap
     - fails on the overlap
   * - OVERLAP shapes, obstructions over the whole box
     - fails with 291 violations
     - fails with 1,455 violations
   * - the tool's abstract as written, with neither (layout of 56b00af)
     - fails on the overlap and with 291 violations
     - fails on the overlap and with 1,228 violations

The rows without a commit were run on abstracts of the placed layouts and not on the layout of 56b00af. A passing run takes a few seconds, of which the routing takes 0.1 seconds.

On IHP the global router reports overflow on 156 gcell edges at the tower inputs (layout of 56b00af). The inner edges of the L, at 604.8 um, fall on the boundary of its 7.2 um gcells (84 of them), and it then sees no room in a pin's gcell. The detailed router routes every net clean all the same. On ASAP7, whose inner edges fall inside a gcell, there is no overflow. A chip flow that stops on global-route overflow will need to allow it there, or to place the macro so that its inner edges are off the gcell grid. OpenROAD 26Q2 routes both tops clean too, with an overflow of its own on IHP, but its ``check_placement`` reports no overlap of two fixed blocks even with the SIZE-only abstract, so in OpenROAD this check proves the routing alone.
