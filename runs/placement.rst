Placement
=========

Both builds were placed with ``make place-asap7`` and ``make place-sg13g2``: the L
outline with its blocked notch, the pins, the power grid, the scan swap, global placement
with the delay-line regions, scan stitching, placement repair and detailed placement.
Figures are at the slow corner with 5% derates and the setup uncertainty, on estimated
wires and ideal clocks, so hold is not yet meaningful. Utilization is the cell area over
the rows of the L, taps left out. The network's area is the cell area of
``u_sort_network``, and its longest net the longest half perimeter of a net with a pin in
it, clock nets, scan inputs and scan output buffers left out. Wire length is the sum of
half perimeters, clock nets left out.

Unless said otherwise the runs were made on the RTL of commit 3f5864e, whose synthesized
netlists have the checksums (first 12 digits of sha256) ``e00ad138c42c`` (ASAP7) and
``a1269b02c83a`` (IHP). The comparison runs changed one setting each on the command line
of ``flow/stages.py`` and wrote to a scratch folder.

Outline
-------

``flow/outline.py`` sizes the side so that the scan-inserted cells fill at most 52% of
the L's rows, with the side a multiple of two rows. The core keeps a margin of one row on
IHP and two on ASAP7 from the die edges and from the notch.

.. list-table::
   :header-rows: 1

   * - build
     - cells of the netlist
     - cell area after the scan swap
     - side s
     - die box
     - L, 0.75 s\ :sup:`2`
     - rows of the L
     - starting utilization
   * - ASAP7
     - 21,864
     - 3,659 um2
     - 98.82 um
     - 9,765 um2
     - 7,324 um2
     - 7,112 um2
     - 51.5%
   * - IHP SG13G2
     - 23,006
     - 557,788 um2
     - 1,209.60 um
     - 1,463,132 um2
     - 1,097,349 um2
     - 1,078,973 um2
     - 51.7%

Grid
----

The first ASAP7 grid joined M6 to the M9 mesh by stacked vias. The grid generator found
all of the lower grid cut off from the supply pins and stopped. M6 and M8 run the same
way, so the stacks now go from M5 to M8. With the M8 straps at the offset of the M9
straps, every VDD stack met an M6 VSS strap on its way, and VDD was left unconnected
without an error; ``make ci-flow`` found it. The M8 straps are now centred in the gaps
between pairs of M6 straps, both nets get their stacks, and ``flow/check_grid.tcl``
checks each supply net at the end of the grid step.

On IHP, Metal5 straps of 1.8 um left bands of rails some 20 um wide without a connection
to TopMetal1, and the grid step stopped. A Metal5 wire over 1.4 um needs two cuts a via
(``MINIMUMCUT 2 WIDTH 1.4``), which the rail stacks lack. At 1.2 um, between two rails,
the grid builds and checks clean. Nothing is drawn on TopMetal2. The messages of these
runs are kept in ``tools/logs/placement_traps.log``.

Regions
-------

The global placer closes every region to the cells of no region, whatever the region's
type. The first regions, which tiled the L with the registers of each unit, left no room
for the network's logic, whose gates carry only the unit's name, and the placer stopped. The regions now hold the
delay line alone, its registers and clock gates found by name and the inverters between
its stages by their inputs, and they are removed after global placement. The comparison
ran without any region.

.. list-table::
   :header-rows: 1

   * - build
     - regions
     - setup WNS
     - wire length
     - utilization of west arm, corner, north arm
     - network extent
   * - ASAP7
     - delay line
     - +0.024 ns
     - 91.7 mm
     - 50.2, 52.7, 55.4%
     - 81.4 x 68.8 um
   * - ASAP7
     - none
     - +0.042 ns
     - 72.9 mm
     - 50.4, 55.9, 52.7%
     - 78.4 x 81.8 um
   * - IHP
     - delay line
     - +0.740 ns
     - 1,237 mm
     - 50.7, 54.0, 55.7%
     - 1,126 x 885 um
   * - IHP
     - none
     - +0.682 ns
     - 1,001 mm
     - 53.5, 53.9, 52.9%
     - 1,044 x 1,092 um

Without regions the placer filled the east of the north arm and most of the corner with
the delay line and pressed the half-sorter of towers 16 to 31 into a strip along the
notch. The regions follow the floorplan of the plan and give the network room, but they
cost about a quarter of the wire length, most of it on delay-line nets that toggle every
cycle. The north delay line runs east along the north edge, down into the corner and back
up to its subtractors. Setup changes by less than the spread between runs (below). The
placer alone held the three parts within 3 points of each other, so the crowding of the
north arm that moved four delay stages into the corner does not show at placement. The
regions stay as planned; whether the four stages should return to the north arm is a
question for the plan.

The other units were left to the placer. The share of each unit's registers that lies in
the part of the L that the plan gives it:

.. list-table::
   :header-rows: 1

   * - registers
     - planned part
     - ASAP7
     - IHP
   * - framer and half-sorter, towers 0 to 15
     - west arm
     - 100%
     - 100%
   * - framer, half-sorter and subtractors, towers 16 to 31
     - north arm
     - 92%
     - 95%
   * - subtractors, towers 0 to 15
     - corner
     - 95%
     - 100%
   * - rank reductions, median, smoother, multiply, register file
     - corner
     - 55%
     - 61%
   * - delay line, each part
     - its region
     - 100%
     - 100%

The register file spills into the east of the west arm (217 of its 506 flops on ASAP7),
and the smoother and multiply sit just north of the middle, beside the subtractors that
take the pileup. A region for ``u_regs.*`` in the corner, between the south delay line
and the inner corner, brought the last row to 89% on both builds. It cost 4% of wire
length on ASAP7 and 3% on IHP; setup gained 42 ps on ASAP7 and lost 0.20 ns on IHP. With
no clear gain it was not kept.

Scan swap and constraints
-------------------------

The first placed run of IHP, on the RTL of commit 5da4cdb, missed setup by 1.458 ns
(TNS -470.9 ns) on the crossing from the bridge to the register file::

    Startpoint: u_apb_bridge.request_write_data[7]$_DFFE_PP_ (clocked by pclk)
    Endpoint: u_regs.area_weight[245]$_DFFE_PP_ (clocked by clk)
    ... 42.95 data arrival time ... -1.46 slack (VIOLATED)

The path was timed against the 2 ns between edges of pclk and clk, although the
constraints bound it by ``set_max_delay -ignore_clock_latency``. The scan swap makes each
scan flop as a new instance under the old name, and the new instance is in none of the
exceptions that named the old one. ``flow/scan_swap.tcl`` now reads the project's
constraints again over the scan flops, and the same run met setup by 0.514 ns. On the
current RTL, which registers the request fields before the decode, the flow's constraint
file without the second reading keeps 16 of its 360 references to the bridge; the crossing
then meets its wrong bound, but on ASAP7 repair spends threshold swaps on it:

.. list-table::
   :header-rows: 1

   * - build
     - constraints after the swap
     - setup WNS
     - SLVT share
   * - ASAP7
     - read again
     - +0.024 ns
     - 3.5%
   * - ASAP7
     - as written before the swap
     - +0.042 ns
     - 6.7%
   * - IHP
     - read again
     - +0.740 ns
     - 0%
   * - IHP
     - as written before the swap
     - +0.841 ns
     - 0%

Two runs that differ only in the order of the scan chains (below) gave +0.989 and
+0.740 ns on IHP and +22 and +24 ps on ASAP7, so none of these settings is judged by its
slack alone.

Scan chains
-----------

Before stitching each scan flop shifts its own output back in. ``flow/scan_stitch.tcl``
runs after global placement: eight chains of 799 or 800 flops on clk and one of 86 flops
on pclk, taken in bands from the south edge up, west to east and back. The ASAP7 chains
invert at each flop, since SDFH has only QN.

.. list-table::
   :header-rows: 1

   * - build
     - chains
     - wire length
     - setup WNS
   * - ASAP7
     - none, each flop on itself
     - 87.6 mm
     - +0.018 ns
   * - ASAP7
     - bands of s / 16
     - 96.5 mm
     - +0.022 ns
   * - ASAP7
     - bands of 1.8 um
     - 91.7 mm
     - +0.024 ns
   * - IHP
     - none, each flop on itself
     - 1,192 mm
     - +0.743 ns
   * - IHP
     - bands of s / 16
     - 1,303 mm
     - +0.989 ns
   * - IHP
     - bands of 22 um
     - 1,237 mm
     - +0.740 ns

A link runs about 1 / (density x band) along a band and a third of the band across it,
which is least at a band of sqrt(3 / density). Those bands cut the wire of the chains from
8.9 to 4.1 mm on ASAP7 and from 111 to 45 mm on IHP.

The first stitched run left the supply pins of the 18 new port buffers open. ``make
ci-flow`` found them while its check was tried on a database with one more supply pin
disconnected on purpose, and the script now ends with ``global_connect``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7
     - IHP SG13G2
   * - stage reached
     - detailed placement
     - detailed placement
   * - setup WNS / TNS, slow corner
     - +0.024 ns / 0
     - +0.740 ns / 0
   * - target at placement
     - -0.050 ns
     - -0.30 ns
   * - hold WNS, ideal clocks
     - 0.000 ns
     - +0.069 ns
   * - trial route
     - clean
     - clean
   * - cells
     - 23,130
     - 25,658
   * - cell area
     - 3,752 um2
     - 576,713 um2
   * - utilization of the L's rows
     - 52.8%
     - 53.5%
   * - SLVT share of cells
     - 3.5%
     -
   * - network cell area
     - 1,372 um2
     - 194,166 um2
   * - network extent
     - 81.4 x 68.8 um
     - 1,126.1 x 884.5 um
   * - longest network net
     - 84.0 um
     - 907.9 um
   * - wire length
     - 91.7 mm
     - 1,237 mm

The worst setup path of ASAP7 is the multiply, from
``u_area_multiply.weight_aligned_q[4]`` to ``u_area_multiply.pileup[8]``: +23.6 ps, with
84.8 ps from clock to output, 821 ps in 20 gates and 40.3 ps of setup. Next come levels 1
and 2 of the half-sorter, +35.7 ps from ``u_framer.half[1].towers_q[102]``. On IHP the
32-bit counters of the register file are worst (+0.74 ns from ``u_regs.event_count[0]``
to ``u_regs.event_count[31]``), then levels 7 and 8 of the half-sorter (+0.87 ns). All
paths meet the placement targets, so no RTL change is asked for. The multiply has little
room left on ASAP7 for the clock tree and the routes.

On both builds the longest network net is a valid bit of the control pipeline that
enables clock gates of the network and of both delay-line halves. On IHP it is
``_0697_``, driven by ``u_sort_network.control_q[6][9]``, to the stage-7 clock gates of
both halves: 908 um, from the corner's south band to the north edge. A copy of that
register for each half, as the broadcast stage has for the pileup, would halve it.

Checks
------

``scripts/check_floorplan.py`` passed on both placed designs (15 items on ASAP7, 16 on
IHP, where TopMetal2 is checked too). It failed with exit 1 on a copy of the ASAP7 DEF
with ``tower_in_data[5]`` moved to the south edge (``tower_in_data[5] on south, not
notch_north``), and on a copy with one scan input taken off its net (``chain 0 ends at
nothing after 490 flops; 309 scan flops on no chain``). ``make ci-flow`` passed on both
builds, and proved both placed netlists equivalent to the RTL with the scan enable held
at 0. Its checks failed on a constraint file with lookups of ``u_no_such_unit.*`` and
``no_such_port``, on one without the output delays of ``apb_prdata`` (32 unconstrained
endpoints), and on a database with one VDD pin disconnected. ``make early-asap7`` and ``make early-sg13g2`` gave SIGNOFF
PARTIAL, the early run's best verdict, with the taps of ASAP7 judged on all 23,130 cells.

From an empty flow folder and with the netlists already synthesized, ``make ci-flow``
took 2 min 4 s for both builds; the flow itself took 38 s on ASAP7 and 22 s on IHP.

Not checked yet
---------------

- Routing. The trial route is clean, but the global router prints no overflow, and no
  pin on the notch edges has been reached by the detailed router yet.
- Static IR drop. The grids have not been analysed; ASAP7 needs layer resistances for M8
  and M9 before the flow's own analysis runs.
- The cut spacing of the ASAP7 grid vias above M5 rests on the cut pitch of 0.114 um,
  not on a DRC run.
- Hold and the scan shift paths: the flow's constraints hold ``scan_en`` at 0, so the
  chains are neither timed nor repaired in the flow.
- The chains end far from their pins: the last flop of a chain in the north arm drives a
  net of about 1 mm on IHP to its scan output buffer on the south edge.
- The flops of ``pum_sync`` stay plain along with those of ``pum_reset_sync``, to keep
  the crossings free of scan logic; the plan names only the reset synchronizers.
- The side follows the netlist until the RTL is frozen; ``PUM_FIXED_SIDE`` then holds it.
