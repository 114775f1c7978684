Clock tree and routing
======================

Both builds were taken from the placed design to GDS with ``make final-asap7`` and
``make final-sg13g2``: clock tree, timing repair over the built tree, global route with
repair, detailed route with antenna repair, fill, the final database with its DEF and
netlist, and the GDS merge. The flow's figures are at the slow corner with the 5%
derates and the setup uncertainty, on the flow's own parasitics. Sign-off's figures are in
``runs/signoff_first_pass.rst``.

The runs were made on the working tree between commits 8f49bbe and 38189fe, and the final
layouts are those of the flow as committed in 38189fe, on the netlists ``e00ad138c42c`` (ASAP7) and ``a1269b02c83a`` (IHP). The trials of the clock tree
ran from the placed database of the same flow in a separate session. Each build takes
under two minutes from the netlist to GDS on four threads, and a build from a clean copy
of the tree gave the same ASAP7 DEF, byte for byte.

Clock tree
----------

``flow/clock_tree.tcl`` builds the structure that the tree builder then fills in:

- Each clock gate moves to the centre of the registers that it drives. The placer had
  pulled the gates of a unit together along their enable net, up to 40 um from their
  registers on ASAP7.
- A root buffer sits on the south edge above the ``clk`` pin, at 0.58 of the side.
- A trunk buffer for each part of the L (west arm, corner, north arm) sits at the centre
  of the clock pins of that part and takes them over from the root.
- The nets behind the 40 clock gates are built first, then the root and the trunk in the
  flow's own call, so that the trunk is balanced against the known delay of the gated
  branches. ``pclk`` gets a tree of its own for chain 8 and the bridge.

``scan_en`` keeps the buffer tree that placement repair built (7 levels and at most 48
loads a net on ASAP7, 18 levels and at most 8 on IHP, where Liberty limits fanout to 8).
The tree builder aims at 50 ps (ASAP7) and 140 ps (IHP) of slew at the slow corner and
at 30 ps and 0.2 ns of skew, and on ASAP7 its wires are priced as M5.

The first build listed the root, the trunk and all gated nets in one call. The tree
builder then balanced no tree against another, and the gated branches came out about
200 ps later than the free ones on ASAP7::

    [WARNING CTS-0928] By the timer the registers of clk lie 144.9 ps apart, over all ways and edges, derates included.
    88.94         network latency u_eta_smoother.density[4]$_DFF_P_/CLK
           294.61 network latency u_delay_line.half[1].stage[10].towers_q[136]$_DFF_P_/CLK

Hold repair then took 1,336 buffers on ASAP7. The tree from the port alone, with the
gates moved, was tried for comparison. All three were built on the same placement:

.. list-table::
   :header-rows: 1

   * - build
     - tree
     - registers apart, by the timer (CTS-0928)
     - hold buffers after the tree
   * - ASAP7
     - root, trunk and gated nets in one call
     - 144.9 ps
     - 1,336
   * - ASAP7
     - from the port, no trunk (trial)
     - 41.9 ps
     - not repaired
   * - ASAP7
     - gated nets first, then root and trunk
     - 52.2 ps
     - 710
   * - IHP
     - root, trunk and gated nets in one call
     - 1,107 ps
     - 217
   * - IHP
     - gated nets first, then root and trunk
     - 439 ps
     - 88

The two-step build is kept. The tree from the port came out 10 ps tighter by the timer
on that placement, but the two-step build gives the structure of the plan, a root at the
pin and a branch for each part of the L, and sign-off's clock check passes it with room
(35 ps of skew at SS, and 22 ps at the port registers against 30).

``make clock-report-KIT`` (``flow/report_clock.tcl``) reads the extracted final layout
in one session for each corner, as sign-off does. Skew is the spread of the register
clock pins; the port registers are those whose data comes from a port or goes to one,
and their offset is the largest distance from the mean arrival.

.. list-table::
   :header-rows: 1

   * - build
     - corner
     - insertion, ps
     - mean, ps
     - skew, ps
     - port offset, ps
     - worst clock-pin slew, ps
   * - ASAP7
     - slow
     - 172 to 210
     - 203
     - 38
     - 30
     - 34
   * - ASAP7
     - typical
     - 126 to 155
     - 149
     - 28
     - 22
     - 24
   * - ASAP7
     - fast
     - 101 to 124
     - 119
     - 23
     - 18
     - 20
   * - IHP
     - slow
     - 1,023 to 1,222
     - 1,191
     - 200
     - 168
     - 62
   * - IHP
     - typical
     - 648 to 783
     - 761
     - 135
     - 113
     - 41
   * - IHP
     - fast
     - 443 to 533
     - 519
     - 90
     - 76
     - 29

Sign-off reads the ASAP7 tree about 10% later (a mean of 224 ps at SS), with 35 ps of
skew and 22 ps at the port registers. Its port registers leave out the ends of the scan
chains, which this report counts.

Repair after the tree
---------------------

The tree step builds the tree only (``SKIP_CTS_REPAIR_TIMING = 1``), and
``flow/cts_repair.tcl`` reads ``constraints/func.sdc`` again with the tree built, so that
the port delays count from the tree's mean arrival. It frees ``scan_en`` before the
repair: the chains join each flop's output straight to the next scan input, and
sign-off times that shift with ``scan_en`` at 1. Setup and hold are then repaired at the
slow and fast corners with margins of 5 and 10 ps on ASAP7 and 0.05 ns on IHP.

Most of the hold buffers serve those scan links and the framer's input registers:

.. list-table::
   :header-rows: 1

   * - build
     - hold buffers after the tree
     - after global route
     - setup WNS after the tree
     - hold WNS after the tree
   * - ASAP7
     - 794
     - 364
     - met (+5 ps margin)
     - +10 ps (margin)
   * - IHP
     - 86
     - 69
     - met (+0.05 ns margin)
     - +0.05 ns (margin)

Routing
-------

The first detailed routes of both builds ended with markers that did not fall::

    [WARNING DRT-9910] 582 violations are left after 9 rounds; this layout does not close.
        291 violation type: Short
        291 violation type: Lef58SpacingEndOfLine
        bbox = (2.0720, 49.4100) - (2.1760, 49.4100) on Layer M5

There was one marker or two for each of the 291 tower input pins (IHP: 291 shorts on
Metal2 and Metal3 at y = 604.8 um). The pins end on the notch edges, and the notch's
obstruction began exactly there, so the router took each pin as touching it.
``flow/global_route.tcl`` now keeps the obstruction on the two pin layers back from the
notch edges by the spacing that a wide shape needs (0.072 um on M4 and M5, 0.6 um on
Metal2 and Metal3), which leaves no room for a wire between. The pin shapes and layers
were right, and every pin now has its route: the detailed routes end with no marker, and
sign-off's trace of the wires finds no open.

IHP takes the global-route adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5, and its tracks at 0.48 by 0.42 um from placement. The global route
of the clearance run left one Metal2 edge over the adjusted capacity by one track near
the east edge (GRT-9010, with free tracks), which the detailed route took without a
marker; the route after the change of the scan chains below left none. The first
detailed route of IHP leaves 103 to 130 antenna violations, which are mended with diodes
and a second route. Fill on IHP
uses ``sg13g2_fill_1`` to ``_8`` alone, since decap cells break Metal1 spacing.

Before and after
----------------

Cell area is the flow's, taps included and fill left out. Where the flow's log of a run
was overwritten before its figure was taken, sign-off's figure of that layout is given
and marked so.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS
     - TNS
     - hold WNS
     - global route overflow
     - router markers
     - cell area (um2)
   * - ASAP7, tree in one call
     - tree
     - met
     - 0
     - +10 ps, 1,336 hold buffers
     -
     -
     - 3,947
   * - ASAP7, first route
     - detailed route
     - +45 ps at global route
     - 0
     - +10 ps
     - 0
     - 582
     - 3,977
   * - ASAP7, notch clearance
     - GDS
     - +68 ps (sign-off)
     - 0
     - +8 ps (sign-off)
     - 0
     - 0
     - 3,976
   * - ASAP7, scanned data synchronizers, grid vias
     - GDS
     - +66 ps
     - 0
     - +10 ps
     - 0
     - 0
     - 4,003
   * - IHP, first route
     - detailed route
     - not kept
     - not kept
     - not kept
     - not kept
     - 291
     - not kept
   * - IHP, notch clearance
     - GDS
     - +0.66 ns
     - 0
     - +0.05 ns
     - 1 track, with free tracks
     - 0
     - 631,591
   * - IHP, scanned data synchronizers
     - GDS
     - +0.65 ns
     - 0
     - +0.05 ns
     - 0
     - 0
     - 619,710

Scan of the data synchronizers
------------------------------

The plan scans every flop but the reset synchronizers, and the three data synchronizers
(request, acknowledge, core ready) had been left plain. They are now scan flops, and
``flow/scan_stitch.tcl`` puts each second stage right after its first stage in the chain,
so that the first stage's output feeds the second stage alone, scan input included, and
no chain ends on a first stage. Chains 0 to 7 now hold 6,395 flops and chain 8 holds 90.
Sign-off's crossing check passes on both builds with them.

Pictures
--------

``doc/images/pum_asap7_routed.png`` and ``doc/images/pum_sg13g2_routed.png`` show the
final layouts of the sign-off runs, drawn by ``make picture-routed-asap7`` and ``make
picture-routed-sg13g2`` from ``6_final.def`` of commit 38189fe: cells colored by unit as in the placed pictures, fill hidden, and the two top
signal layers (M6 and M7, Metal4 and Metal5).

.. image:: ../doc/images/pum_asap7_routed.png

.. image:: ../doc/images/pum_sg13g2_routed.png

Not checked
-----------

- The tree from the port was compared at the tree step alone, not routed.
- The IHP global-route adjustments were taken as they are and not compared with others.
- No ECO was needed: sign-off found no setup, hold, slew or capacitance miss in either
  build, so no ECO step is in the flow yet.
- Hold on ASAP7 leaves 8 to 10 ps at the fast corner, which is what the block keeps for a
  top that times it flat.
