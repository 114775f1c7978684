Release 1.1.1: the ECO's placement redone
=========================================

Release 1.1.1 keeps the function, patches, ports, pins, outline, latency and goals of
release 1.1, and redoes how the ECO stage places the new cells and clocks the mask flops
(Almere-PUM specification, section Engineering change). Release 1.1 had left the IHP ECO
level open on its goal of added cells, 1,148 against at most 1,109, and had added 10.4%
(ASAP7) and 12.5% (IHP) to the wire. The figures of release 1.1 below come from its
recorded run (``runs/eco_1_1.rst``) and from ``make eco-earlier-KIT`` and
``make eco-mask-report-KIT ECO_VARIANTS=eco11`` on release 1.1's ECO layouts, kept in the
working build as the flow variant ``eco11`` (DEF SHA-256 151c64cf02bc on ASAP7 and
c7092cb59598 on IHP, those of release 1.1's record). The figures of release 1.1.1 come
from ``make eco-record-KIT`` and from sign-off runs of the ECO levels on the working build
at commit f464840, and the sign-off figures of the table from the recorded run of release
1.1.1 (ECO DEF SHA-256 0a0b504c5b95 on ASAP7 and 165bc18334df on IHP), unless
a paragraph names the recorded run.

Added cells by class
--------------------

``flow/eco/count_added.py`` sorts every placed cell of an ECO layout that the release's
final layout lacks, fillers and taps left out, by the stage's edits and the name prefix
that the repair commands give: copied cone cells, new flops, tie cells, clock buffers, and
repair buffers by reason. A cell of no class stops it. Release 1.1, counted on its own
layouts (``make eco-earlier-KIT``):

.. list-table::
   :header-rows: 1

   * - class
     - ASAP7
     - IHP
   * - copied cone cells
     - 730
     - 925
   * - new flops
     - 32
     - 32
   * - tie cells
     - 0
     - 12
   * - clock buffers
     - 0
     - 0
   * - fanout buffers
     - 0
     - 86
   * - slew and capacitance buffers
     - 19
     - 18
   * - setup buffers
     - 0
     - 74
   * - hold buffers
     - 0
     - 1
   * - total
     - 781
     - 1,148

The record of release 1.1 gave 86 + 74 buffers against 159 repair cells and 24 against
32 tie cells. The stage made one tie cell for each of the 32 reset pins of the IHP mask
flops, and 32 were in its database after placement (``eco_3_place``). The repair removed 20
of them and joined their pins to the other 12, which drive 2 to 7 pins each
(``eco_4_repair``). The
repair added 179 buffers (86 fanout, 18 slew and capacitance, 74 setup, 1 hold), and 179
less the 20 tie cells gives the 159 of the record. The 24 was a count of lines naming
``eco_tie`` in the final DEF, which holds each of the 12 tie cells and its net.

To meet 1,109, release 1.1.1 had to add 39 cells fewer on IHP. The copied cones, the flops
and the fanout buffers do not depend on placement, so the floor was 925 + 32 + 4 shared tie
cells + up to 4 clock buffers + about 86 fanout buffers + about 18 slew buffers, about
1,069, which left about 40 cells for setup and hold buffers against the 75 of release 1.1.
The grouping of the mask flops at the write logic had to remove most of the setup buffers.

Placement of the new cells
--------------------------

``flow/eco/edit.tcl`` locks every released cell, starts each masking gate on its input
register and fixes it there through global placement, fences the mask flops in a square
around the center of the write logic's registers (``write_data_q`` and ``address_q``), and
starts every other new cell at the mean place of the placed cells that it connects. It
then runs incremental global placement at the flow's density, places the clock leaves and
tie cells, stitches the scan chain and legalizes, the fence still holding the flops. The
fence grows from four rows a side until its free row area is four times the flops' area:
151.2 um square with 8,158 um2 free on IHP, 11.3 um square with 47.1 um2 free on ASAP7.
The legalizer moved 28 new cells (IHP) and 17 (ASAP7) by more than 12 rows, the farthest a
mask flop by 82 um within the IHP fence. Read before routing (``eco.txt``, distance in
rows of the cell height): each masking gate lies a mean 0.96 rows and at most 2.9 rows from
its register on IHP, and a mean 1.44 and at most 6.0 rows on ASAP7.

On the routed layouts (``make eco-record-KIT``, ``flow/eco/compare_layouts.py`` with the
edits):

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7 1.1
     - ASAP7 1.1.1
     - IHP 1.1
     - IHP 1.1.1
   * - masking gate from its register, mean / max (um)
     - 11.13 / 31.81
     - 0.39 / 1.62
     - 207.50 / 439.14
     - 3.62 / 10.98
   * - masking gates in the notch-edge strip (5 um / 60 um wide)
     - 72
     - 114
     - 50
     - 82
   * - growth of the strip's cell area over release 1.0 (um2)
     - 6.52
     - 9.97
     - 477.19
     - 765.68
   * - area of the gates whose registers lie in the strip (um2)
     - 9.54
     - 9.54
     - 698.54
     - 698.54
   * - wire of the new nets (um)
     - 9,677
     - 5,805
     - 168,144
     - 97,158
   * - wire of the released nets whose pins changed, release 1.0 / ECO (um)
     - 5,311 / 8,988
     - 5,038 / 5,587
     - 84,607 / 122,781
     - 82,750 / 87,550
   * - wire of the whole layout against release 1.0
     - +10.36%
     - +4.36%
     - +12.46%
     - +5.63%

The strip holds 109 (ASAP7) and 77 (IHP) of the 288 input registers. It now gains about
the area of the gates of those registers, where release 1.1 gave it two thirds of it.
The ECO pictures (``doc/images/pum_asap7_eco.png``, ``doc/images/pum_sg13g2_eco.png``,
``make picture-eco-KIT``) show the mask flops as one group at the south edge below the
register file's write logic, and the masking gates along the notch's inner edges.

Clock leaves of the mask flops
------------------------------

The write logic's own leaves had 6 + 2 sinks of room on ASAP7 (the fullest sibling leaf
holds 23) and 1 on IHP (8 sinks a leaf), short of 32, so all mask flops hang on new leaf
buffers named ``eco_clock_leaf_N``. Each is driven by a net that drives a leaf of the write
logic, the net with the most write-logic registers first, within IHP's fanout limit of 8
on the driving net too. A new leaf copies the widest leaf buffer of its driving net and sits
beside the buffer that drives that net, and takes the flops nearest it:

.. list-table::
   :header-rows: 1

   * - build
     - driving net, sinks before / after
     - new leaves
   * - ASAP7
     - ``clknet_leaf_2_clock_trunk_corner_net``, 10 / 12
     - 2 of ``BUFx4``, 16 flops each
   * - IHP
     - ``clknet_3_0__f_clock_trunk_corner_net``, 5 / 8, and ``clknet_2_4__f_clock_trunk_west_arm_net``, 5 / 6
     - 3 of ``sg13g2_buf_8`` and 1 of ``sg13g2_buf_4``, 8 flops each

Clock arrival with the final layouts' parasitics (``make eco-leaves-KIT``, one corner a
session): the spread of the register file's released flops, each new leaf, and the range
of the released leaves below each driving net, in release 1.0 and after the ECO.

.. list-table::
   :header-rows: 1

   * - leaves
     - IHP slow (ns), 1.0 / 1.1.1
     - IHP fast (ns), 1.0 / 1.1.1
     - ASAP7 slow (ps), 1.0 / 1.1.1
     - ASAP7 fast (ps), 1.0 / 1.1.1
   * - register file's spread
     - 1.3735-1.4382 / 1.3889-1.4835
     - 0.5894-0.6152 / 0.5961-0.6337
     - 225.6-242.9 / 228.1-243.5
     - 129.4-143.4 / 130.2-143.7
   * - new leaves
     - 1.4193-1.4396
     - 0.6055-0.6191
     - 231.6-234.7
     - 132.2-135.3
   * - released leaves below ``clknet_3_0__f`` (IHP) or ``clknet_leaf_2`` (ASAP7)
     - 1.3841-1.4382 / 1.4294-1.4835
     - 0.5915-0.6152 / 0.6101-0.6337
     - 225.6-230.1 / 228.4-233.2
     - 129.4-134.0 / 131.3-135.9
   * - released leaves below ``clknet_2_4__f`` (IHP)
     - 1.3752-1.3925 / 1.3889-1.4062
     - 0.5898-0.5975 / 0.5960-0.6039
     -
     -

Each leaf, with the earliest and latest arrival at its registers; the released leaves are
those below the driving nets (``clknet_leaf_2`` on ASAP7, ``clknet_3_0__f`` and the west
arm's ``clknet_2_4__f`` on IHP):

ASAP7, ps:

::

    leaf                                       kind                  slow 1.0          slow 1.1.1            fast 1.0          fast 1.1.1
    register file                              spread             225.6-242.9         228.1-243.5         129.4-143.4         130.2-143.7
    clknet_leaf_23                             released           226.9-228.4         230.1-231.6         130.3-131.9         132.6-134.3
    clknet_leaf_24                             released           226.2-228.1         229.6-231.6         129.7-131.9         132.1-134.3
    clknet_leaf_25                             released           226.2-227.2         229.2-230.2         129.7-130.9         132.0-133.1
    clknet_leaf_26                             released           228.0-229.1         231.1-232.2         130.7-131.9         133.0-134.2
    clknet_leaf_27                             released           225.6-226.7         228.4-229.6         129.4-130.7         131.3-132.7
    clknet_leaf_28                             released           228.4-230.1         231.4-233.2         132.0-134.0         133.9-135.9
    eco_clock_leaf_1_net                       new                          -         231.7-234.7                   -         132.2-135.3
    eco_clock_leaf_2_net                       new                          -         231.6-233.2                   -         132.6-134.1

IHP, ns:

::

    leaf                                       kind                  slow 1.0          slow 1.1.1            fast 1.0          fast 1.1.1
    register file                              spread           1.3735-1.4382       1.3889-1.4835       0.5894-0.6152       0.5961-0.6337
    clknet_leaf_26 (west arm)                  released         1.3817-1.3820       1.3954-1.3957       0.5927-0.5930       0.5990-0.5994
    clknet_leaf_27 (west arm)                  released         1.3923-1.3925       1.4061-1.4062       0.5973-0.5975       0.6037-0.6039
    clknet_leaf_28 (west arm)                  released                1.3752       1.3889-1.3890              0.5898       0.5960-0.5961
    clknet_leaf_29 (west arm)                  released         1.3816-1.3818       1.3953-1.3955       0.5930-0.5932       0.5993-0.5995
    clknet_leaf_30 (west arm)                  released         1.3845-1.3847       1.3982-1.3984       0.5943-0.5944       0.6005-0.6007
    clknet_leaf_4                              released         1.4217-1.4220       1.4664-1.4668       0.6083-0.6087       0.6265-0.6269
    clknet_leaf_5                              released         1.4196-1.4198       1.4643-1.4645       0.6072-0.6075       0.6254-0.6257
    clknet_leaf_6                              released         1.3841-1.3848       1.4294-1.4302       0.5915-0.5923       0.6101-0.6110
    clknet_leaf_7                              released         1.4249-1.4250       1.4693-1.4694       0.6097-0.6099       0.6278-0.6280
    clknet_leaf_8                              released         1.4378-1.4382       1.4832-1.4835       0.6149-0.6152       0.6334-0.6337
    eco_clock_leaf_4_net                       new                          -       1.4379-1.4396                   -       0.6173-0.6191
    eco_clock_leaf_1_net                       new                          -       1.4268-1.4274                   -       0.6092-0.6098
    eco_clock_leaf_2_net                       new                          -       1.4232-1.4240                   -       0.6072-0.6080
    eco_clock_leaf_3_net                       new                          -       1.4193-1.4198                   -       0.6055-0.6059

Every new leaf lies within the spread at both corners, which the stage checks on its final
layout. The three IHP leaves on ``clknet_3_0__f`` load that net, and its five released
leaves, which clock most of the write logic, arrive 44 to 45 ps later at the slow corner
and 18 to 19 ps later at the fast one. Their flops are those of the latest leaf of the
register file, so its spread grows by as much. The west-arm leaves move by 14 ps and 6 ps,
and the ASAP7 leaves by 2 to 3 ps.

Every scan link into and out of the mask flops, traced through repair buffers
(``make eco-scan-links-KIT``, 33 links a build), holds at both corners in both modes. The
worst hold is at the fast corner, the same in both modes:

.. list-table::
   :header-rows: 1

   * - build
     - entry link
     - links between mask flops, worst
     - exit link
   * - ASAP7
     - ``write_data_q[13]`` to ``phi_mask[2]``, +22.3 ps
     - +24.2 ps
     - ``phi_mask[28]`` to ``write_data_q[9]``, +38.8 ps
   * - IHP
     - ``write_data_q[5]`` to ``phi_mask[4]``, +251 ps
     - +178 ps
     - ``phi_mask[30]`` to ``write_data_q[4]``, +314 ps

The new flops' 32 reset pins on IHP share 4 tie cells, one a leaf of 8 flops, each at the
center of its flops. The repair kept them.

Sign-off of the ECO levels
--------------------------

``signoff run signoff/pum_KIT_eco.toml`` on the working build at commit f464840 passed every
check on both levels but ``record``, whose recorded wire length was release 1.1's, and on
IHP the goal check, which asked that the pending row for ``cells_added`` be removed since
nothing failed under it any more. The row was removed (commit b4e2e21). The ``[frozen]``
check allowed 440 (IHP) and 287 (ASAP7) placement changes, the removed cells, and 36 and 34
clock-tree changes, the mask flops and the new leaf buffers named in
``signoff/pum_KIT_eco.frozen.toml``. The recorded run (commit 97d00b1) and the release run
with the release bars (commit 7ed9b6b) gave SIGNOFF PASS on both ECO levels, with the same
final DEF files (``runs/release_1_1_1.rst``).

Before and after
----------------

Release 1.1 against release 1.1.1 (``flow/eco/compare_releases.py`` on each release's
sign-off report, counts, layout figures and mask reports). The mask-path and input-register
slacks of both releases come from ``make eco-mask-report-KIT`` with the final layouts'
parasitics, and differ from those of ``runs/eco_1_1.rst``, which held no wire. Power is
taken on the same workload in both releases (the bench's workload run followed by
``mask_workload``).

IHP:

.. include:: eco_1_1_1_table_sg13g2.rst

ASAP7:

.. include:: eco_1_1_1_table_asap7.rst

The IHP count falls by 73: the 74 setup buffers and the hold buffer are gone, the mask
flops' write paths being short, and 8 tie cells fewer, while the mask nets, which now run
from the group to the notch's edges, take 29 more slew buffers and 23 fewer fanout
buffers. IHP's clock skew returns from 0.713 ns to 0.294 ns, that of release 1.0
(0.296 ns). ASAP7 adds 15 cells more than release 1.1: 2 leaf buffers and 13 more slew
buffers on the longer mask nets.

The IHP ``EVENT_COUNT`` path
----------------------------

The worst setup path of IHP is the 32-bit ``EVENT_COUNT`` counter in all three releases,
from ``event_count[0]`` to ``event_count[31]`` through 22 stages of its carry logic.
``make eco-path-sg13g2 ECO_VARIANTS="base eco11 eco"`` splits it at the slow corner with
the final layouts' parasitics:

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - release 1.0
     - release 1.1
     - release 1.1.1
   * - slack
     - 0.6688
     - 0.5848
     - 0.6516
   * - launch clock arrival
     - 1.4040
     - 1.4383
     - 1.4196
   * - capture clock arrival
     - 1.2763
     - 1.3041
     - 1.2927
   * - clock to output
     - 0.4370
     - 0.4379
     - 0.4355
   * - data path, output to D
     - 4.3606
     - 4.4397
     - 4.3808

In release 1.1 the path lost 84 ps. The launch leaf arrived 34.3 ps and the capture leaf
27.8 ps later than in release 1.0, 6.5 ps against the path, and the data path took 79 ps
longer.
Of the path's 23 nets only ``event_count[0]`` changed its pins, where the copied read
multiplexer replaced the released one as its load, and that net's stage did not slow down.
The other 22 nets kept their pins and their wires, yet their stages slowed by up to 14 ps
each: their extracted capacitance changed by -17% to +12% with the wires that the ECO
routed beside them. So the read multiplexer's loads account for none of the loss, the leaf
loads for 6.5 ps, and the new wires around the counter for the rest. In release 1.1.1 the
path loses 17 ps: 0.8 ps gained on the clock and 20 ps on the data path.

ASAP7 DRC windows
-----------------

Sign-off's ASAP7 deck reads 36 of the die's 100 windows in a run, drawn by the run's seed.
The ECO reroutes about 2,000 nets across the L, so the DRC check ran on the ECO layout
(working build, DEF SHA-256 0a0b504c5b95, that of the recorded run) with further seeds,
two at a time on three threads each, until every window of the L had been read::

    signoff run signoff/pum_asap7_eco.toml --only drc --seed N --out build/drc111/seedN -j 3    (N = 2 to 13)

Every draw passed with 0 violations (and 15,817 to 17,295 markers in the rules that stock
blocks break too, which sign-off does not judge), each in 9 to 14 minutes.
``make drc-windows DRC_FOLDERS="build/drc111/seed*/drc"`` placed their clips on the
10 x 10 grid: the 12 draws read 79 windows, all 75 of the L and the notch windows 52, 74,
84 and 94 as strips of the L's edge. The windows read after each pair of draws were 52,
67, 69, 73, 74 and 75 of the L's 75; window 00, the L's south-west corner, was read last,
by seed 12. The recorded and release runs' own draws come on top.

Bench
-----

The bench patch of release 1.1.1 adds two things to ``mask_resets`` and the clock gating
checks (``eco/bench.patch``, bench README of release 1.1.1):

* A ``PHI_MASK`` write is cut by ``rst_n``, and separately by ``presetn``, at every ``clk``
  cycle of its transfer, from the APB setup phase to the end of the access (cycles 0 to 63
  at ``clk`` 1.0 ns and ``pclk`` 5.0 ns, 0 to 42 at 6.024 ns and 20.0 ns), and each outcome
  is judged against the windows of the interface document: the response, whether the write
  was performed once or not at all by read-back and by the rings that used the mask, and
  the mask cleared by a core reset. Every cut passed with seeds 1 and 2 at both settings.
* The clock gating check expects the input register's D with the towers of the mask
  forced to 0, so it holds with any mask, where it held only with the mask at 0.

A write cut by ``presetn`` after the bridge has started it is always performed: the request
is high for at least one ``pclk`` period, 5 ``clk`` periods on ASAP7 and 3.3 on IHP, and the
register file performs it at the fourth ``clk`` edge after it rises. Missing it would need
a ``pclk`` period under one ``clk`` period, which the specification rules out. Only a cut in
the setup phase, before the bridge starts the access, leaves the mask old. Sign-off on both
ECO levels (``--only lock,design,bench,mutants,coverage``) gave bench 16 of 16 items,
mutants 29 of 30 and 19 of 20 caught (the survivors of release 1.1), and 100% of lines and
99.1% of branches. The new cut checks were seen failing on broken copies of the RTL, and
three of their branches were not reached by any broken copy (bench README).

Runs that decided something
---------------------------

Every ECO run below took under a minute a build on four threads.

* Masking gates free in global placement, then put back within three rows of their
  register: the placer had pushed 239 of the 288 IHP gates (167 of ASAP7) out of the full
  strip, and after legalization they lay a mean 4.65 rows from their registers. Fixing the
  gates on their registers through global placement gave 0.96 rows.
* The capacity of a leaf, first the fullest leaf of the whole tree, was 46 sinks on ASAP7,
  a gated leaf, and put 29 flops on one leaf of the write logic. It is now the fullest leaf
  below the write logic's driving nets, 23.
* The write logic's spare load taken first and new leaves for the rest: on ASAP7 the two
  new leaves of 12 flops arrived 1.7 ps before the register file's earliest flop at the
  slow corner, with placement estimates of the wires. All flops now go on new leaves when
  the spare load is short.
* Leaf masters and places on IHP, judged on routed layouts with the final parasitics,
  against the spread of the register file at the slow corner:

  .. list-table::
     :header-rows: 1

     * - new leaf buffers
       - new leaves (ns)
       - spread (ns)
       - released leaves below ``clknet_3_0__f``, later than release 1.0 (ps)
     * - ``sg13g2_buf_4`` beside the driving buffer
       - 1.4399-1.4833
       - 1.3903-1.4697
       - 30
     * - ``sg13g2_buf_4`` at the flops
       - 1.4280-1.4794
       - 1.3895-1.4766
       - 36
     * - ``sg13g2_buf_8`` beside the driving buffer
       - 1.3727-1.4275
       - 1.3886-1.4843
       - 45
     * - ``sg13g2_buf_8`` at the flops
       - 1.3721-1.4329
       - 1.3884-1.4936
       - 53
     * - widest of the driving net, beside the driving buffer (kept)
       - 1.4193-1.4396
       - 1.3889-1.4835
       - 45
     * - widest of the driving net, at the flops
       - 1.4245-1.4324
       - 1.3865-1.4924
       - 49

  A ``sg13g2_buf_4`` leaf on ``clknet_3_0__f`` came 13 ps late, and a ``sg13g2_buf_8``
  leaf on the west arm's ``clknet_2_4__f`` 16 ps early. The widest leaf buffer of each
  driving net (``sg13g2_buf_8`` and ``sg13g2_buf_4``) puts every new leaf within the spread.
  On ASAP7 both places lie within the spread, and the place beside the driving buffer moves
  the released leaves by 1 ps less.
* The leaf and mask-path reports of release 1.1 read the router's extraction after
  ``extract_parasitics``, which annotated no net of the layout (27,993 drivers without
  parasitics): their arrivals and slacks held no wire. They now read the final SPEF and
  stop on a routed net without parasitics (``make eco-leaves-fault-KIT``).
* A first full run with ``sg13g2_buf_8`` for every IHP leaf was signed off in part before
  the rule above replaced it. That run was stopped.

Checks seen failing
-------------------

``make eco-leaves-fault-KIT`` passed on both builds: the leaf check failed on a leaf of the
``pclk`` tree listed as new (IHP: arrival 0.4952 ns at the slow corner against the spread
1.3889 to 1.4835 ns) and on a copy of the SPEF without the 855 (IHP) clock-leaf nets
(``no parasitics on the routed net of clkbuf_leaf_0_clock_trunk_corner_net/X``).
``flow/eco/count_added.py`` with the IHP layouts and the ASAP7 edits stopped on the first
cell of no class.

Not covered
-----------

* The released leaves below ``clknet_3_0__f`` on IHP arrive 45 ps later at the slow corner
  than in release 1.0, and the register file's spread widens by as much. Sign-off's hold,
  clock and port-skew checks pass, and no released cell changed, but the shift is larger
  than the 14 to 28 ps of release 1.1's leaves.
* The new leaves and their masters were chosen from the runs above, on the release's
  layouts only.
* The notch-edge strip is a fixed 5 um (ASAP7) or 60 um (IHP) band, which holds fewer than
  half of the input registers.
