Compact derivative, release 1.5
===============================

``pum_asap7_compact`` is the ASAP7 1.0 GHz macro of release 1.4, revision A, laid out again in
a box of side 91.26 um (8,328 um2) for a second chip that gives the block at most 8,400 um2.
Its RTL, ports, pin order, clocks, modes, latency and spare groups are those of ``pum_asap7``
(Almere-PUM specification, section Compact derivative). This record gives the floorplan
figures, the correlation of the flow's timer with sign-off, each attempt at closure with its
cause and fix, the hold buffers by class and the final figures against ``pum_asap7``.

Every run below was made on the working build at the thread count of ``tools/flow.mk`` (4).
The final layout is that of the settings of commit e6a9c42 (``flow/asap7_compact/config.mk``),
whose final DEF has the sha256 prefix given in the release record. Its sign-off figures are
those of ``signoff run signoff/pum_asap7_compact.toml --out build/so_compact7 -j 4`` (27 checks
passed, the record check failing only because ``runs/signoff.csv`` had no row yet) and of the
recorded run that followed (``--record``), which gave the same figures.

Floorplan
---------

``flow/outline.py`` keeps the side fixed at 91.26 um (``PUM_FIXED_SIDE``), the largest side in
steps of two rows whose box fits 8,400 um2. The floorplan check of the placed layout
(``make place-report-asap7_compact``) read a starting utilization of 62.3% of the L's rows
(3,713.0 um2 of the scan-inserted netlist and 53.7 um2 of spare cells over 6,050.3 um2), within
the level's window of 60.3 to 63.5%, and 63.7% placed. ``pum_asap7`` reads 53.0% at 98.82 um.

Regions
~~~~~~~

The delay line's cells are the same in both builds. Their area below is the fill that the
global placement prints (lines ``region``) times the box, rounded, so it carries the rounding of
the printed percent.

.. list-table::
   :header-rows: 1

   * - region
     - cells (um2)
     - box at 98.82 um, fill
     - same fractions at 91.26 um, fill
     - derived box at 91.26 um, fill
   * - ``west_arm_delay``, towers 0 to 15, stages 1 to 6
     - about 352
     - 0.01 0.01 0.49 0.15, 656 um2, 54%
     - 560 um2, 63%
     - unchanged, 63%
   * - ``corner_south_delay``, towers 0 to 15, stages 7 to 12
     - about 352
     - 0.51 0.04 0.99 0.18, 656 um2, 54%
     - 560 um2, 63%
     - unchanged, 63%
   * - ``north_arm_delay``, towers 16 to 31, stages 1 to 8
     - about 472
     - 0.51 0.85 0.99 0.99, 656 um2, 72%
     - 560 um2, 84%
     - 0.51 0.81 0.99 0.99, 720 um2, 66%
   * - ``corner_north_delay``, towers 16 to 31, stages 9 to 12
     - about 236
     - 0.75 0.30 0.99 0.49, 445 um2, 53%
     - 380 um2, 62%
     - unchanged, 62%

The data flow keeps each region where it was: towers 0 to 15 run along the south edge from the
west arm into the corner, towers 16 to 31 along the north edge of the north arm and finish in
the east of the corner's northern strip, clear of the inner corner. The boxes were set so that
each region's cells fit the placement density of 0.68. At the old fractions the north arm's
region was 84% full and the global placer raised its density to 0.85 for it (GPL-0302). With
the region grown south to 0.81 of the side the warning is gone.

Pinch
~~~~~

``make pinch-report-asap7_compact`` on the placed layout counts the nets with pins on both
sides of each side of the pinch, and the tracks of the layers that cross it, less those under a
supply shape at the side. A net is a half-sorter net when it touches ``u_sort_network`` and a
density net when it touches the median, smoother or multiply.

.. list-table::
   :header-rows: 1

   * - side
     - nets across, half-sorter, density, other
     - free tracks
     - share
     - ``pum_asap7`` at 49.41 um
   * - west arm to corner, 45.63 um, ``M2``, ``M4``, ``M6``
     - 557, 210, 46, 301
     - 1,017 + 951 + 631 = 2,599
     - 21.4%
     - 580 nets, 2,821 tracks, 20.6%
   * - north arm to corner, 45.63 um, ``M3``, ``M5``, ``M7``
     - 675, 279, 8, 388
     - 1,251 + 902 + 713 = 2,866
     - 23.6%
     - 659 nets, 3,098 tracks, 21.3%

The bus counts do not shrink with the outline, and the pinch loses 8% of its tracks, so its
share rises by about two points. The global router's tightest area sits at the inner corner on
each attempt (below), where the buses from both arms meet.

Corner channel and spares
~~~~~~~~~~~~~~~~~~~~~~~~~

The spare grid's pitch is 13.04 um. The point of group ``c3_r3`` is the inner corner itself.
The channel closed to the groups (``SPARE_CHANNEL``) is the square from 0.40 to 0.60 of the side,
and that group stands at the nearest free sites outside it, at most 9.46 um from its point. The
floorplan check passed: 40 groups of 13 cells, every other cell within 1.9 um of its point, every
row site within 11.8 um of a group (farthest 9.31 um), 64 revision ties in their pairs.

Each group's tie-low drives 19 inputs (two inverters, two NAND2, two NOR2, the AOI22, the XOR2,
the buffer, the delay cell and the flop's ``D``), read from the final DEF's 40 nets
``spare_cC_rR_low``, and each tie-high drives none. The ASAP7 libraries set no fanout limit,
and sign-off's electrical check of capacitance and slew passed on every net, so no group needed
a second tie-low.

Layer parasitics
----------------

``make layer-rc`` fitted the file ``flow/asap7_compact/layer_rc.tcl`` to release 1.4's routed
``pum_asap7`` (final DEF 85ee81b82cb4) and sign-off's SPEF of it (2618ed661d0f, its checksum taken without the line
``*DATE``, which changes with every extraction; its three corner
files are the same file). 25,011 signal nets of default width were fitted, and 513 clock nets were
read apart. Per um, in kOhm and fF:

.. list-table::
   :header-rows: 1

   * - layer
     - r platform, fitted
     - c platform, fitted
     - R2 of c on dominant nets
   * - ``M2``
     - 0.0462, 0.0297
     - 0.185, 0.161
     - 0.957
   * - ``M3``
     - 0.0363, 0.0313
     - 0.154, 0.138
     - 0.967
   * - ``M4``
     - 0.0203, 0.0180
     - 0.189, 0.145
     - 0.945
   * - ``M5``
     - 0.0193, 0.0190
     - 0.172, 0.136
     - 0.903
   * - ``M6``
     - 0.0119, 0.0119
     - 0.176, 0.131
     - 0.927
   * - ``M7``
     - 0.0125, 0.0125
     - 0.147, 0.143
     - 0.890

Vias ``V1`` to ``V6`` came out 2 to 4% above the platform's values. The platform's table reads the
total capacitance of the signal nets 17.8% high and their resistance 8.8% high; the fitted one
reads them 1.2% low and 0.1% high, with a mean error of 12.3% on the capacitance of a net of 5 um
or more against 22.1%. Capacitance per um is only moderately linear in the routed length (rms
14 to 21% on the nets that lie mostly on one layer), and the fit was made at about 53% utilization.
``make layer-rc-fault`` shows the script refusing a SPEF with a tenth of the nets dropped, and
``make layer-rc-check`` refits and compares the file byte for byte.

Slack against sign-off
~~~~~~~~~~~~~~~~~~~~~~

``make slack-correlation-BUILD`` times the database after global route with the flow's
estimate of its global routes, as the repair there sees it, at the 100 worst setup endpoints of
sign-off's slow corner and the 100 worst hold endpoints of its fast corner, taken from
sign-off's own table of the corner. Optimism is the flow's slack less sign-off's; a negative
figure is a pessimistic flow.

.. list-table::
   :header-rows: 1

   * - layout, table
     - setup worst, mean (ps)
     - hold worst, mean (ps)
     - over 10 ps
   * - ``pum_asap7`` of release 1.4, platform
     - -11.2, -18.4
     - +10.6, +2.9
     - 3 hold endpoints
   * - ``pum_asap7`` of release 1.4, fitted
     - +1.1, -6.8
     - +7.2, +1.8
     - none
   * - derivative, attempt 4 (first with the fit), platform
     - -7.5, -27.8
     - +4.3, +1.5
     - none
   * - derivative, attempt 4, fitted
     - -2.0, -15.0
     - +3.7, +1.0
     - none
   * - derivative, final (attempt 5), platform
     - -10.8, -20.9
     - +5.6, +1.0
     - none
   * - derivative, final, fitted
     - +0.2, -10.3
     - +5.2, +0.6
     - none

The worst optimism with the fitted table is +0.2 ps for setup and +5.2 ps for hold on the final
layout, within the aim of 10 ps. What remains for hold sits at the stream input registers of the
framer, where the clock tree's arrivals after detailed routing differ from those of the
global routes. The repair margins were derived on attempt 4: the setup margin is the setup goal
of 55 ps itself, since the flow read at least 2.0 ps under sign-off there, and the hold margin of
5 ps covered the 3.7 ps found there. On the final layout the hold optimism read 5.2 ps, 0.2 ps over
that margin, and sign-off's hold slack is +5.7 ps.

The released levels keep the platform's table. On release 1.4's ``pum_asap7`` it reads setup
8 to 11 ps pessimistic at the worst endpoints and hold up to 10.6 ps optimistic, the gap that
their flow carries (the 1.1 GHz grade and IHP were not measured). The figure of about 30 ps
of optimism given in earlier records came from reports of routed stages that timed the layout
without its extracted wires, since the timer saw an extraction only once it was written and
read back as a SPEF. ``flow/routed.tcl`` now does so for the setup, clock and class reports, so
their figures for routed stages from earlier releases were made without wire parasitics.

Attempts
--------

Each attempt was judged at global route: no overflow in the final congestion table and placed
timing at the slow corner within 5% of the period.

.. list-table::
   :header-rows: 1

   * - attempt
     - settings
     - placed setup (ps)
     - global route
     - hold buffers after global route
     - result
   * - 1
     - the 1.0 GHz build's regions and settings, side 91.26 um, density 0.68, platform table,
       margins 40 and 10 ps
     - +49
     - no overflow; tightest area (42.2, 44.5) to (44.5, 46.7) um, 76%; WNS +54.1 ps, no
       setup repair
     - 353
     - routed with no router marker; sign-off (stopped after timing) setup +70.9 ps, hold
       +8.9 ps; north-arm region 84% full and the placer raised its density
   * - 2
     - regions derived (north arm to 0.81), spare channel 0.50 0.40 0.60 0.50
     - +106
     - tightest area (43.3, 43.3) to (45.6, 45.6) um, 85%; repair resized 6,624 cells, WNS
       +55.8 ps
     - 331
     - the displaced group ``c3_r3`` stood in the west arm's corner under the notch, where
       the buses cross; not routed
   * - 3
     - channel 0.40 0.40 0.60 0.60
     - not read
     - tightest area (43.3, 43.3) to (45.6, 45.6) um, 82%; WNS +73.9 ps
     - 319
     - not routed; the final congestion table was not read
   * - 4
     - fitted layer parasitics
     - +96
     - one track of horizontal overflow left; tightest area (42.2, 44.5) to (44.5, 46.7)
       um, 88%; WNS +66.0 ps, no setup repair
     - 183 (239 on the final)
     - routed with no router marker; sign-off (stopped after timing) setup +73.0 ps, hold
       +7.8 ps; correlation above
   * - trial 5a
     - margins 60 and 8 ps
     - not read
     - no overflow, tightest 76%
     - 331
     - more hold buffers on the hop from the framer into the delay line; not taken
   * - trial 5b
     - margins 60 and 8 ps, ``PORT_CLOCK_LEAD`` 10 ps
     - not read
     - no overflow, tightest 76%
     - 496
     - 144 stream-input and 42 register-interface buffers; not taken
   * - trials 5c and 5d
     - margins 55 and 5 ps, the tree builder's skew bound 20 ps and 15 ps in place of 30 ps
       (``CTS_LIMITS``)
     - not read
     - one track of horizontal overflow left in each; tightest 89% and 85%; WNS +92.6 and
       +90.2 ps
     - 587 and 505
     - 467 and 373 buffers on the framer's and the delay line's own hops; not taken
   * - 5, final
     - margins 55 and 5 ps from the correlation
     - +96
     - no overflow; tightest area (42.2, 44.5) to (44.5, 46.7) um, 87%; WNS +72.4 ps
     - 254
     - routed with no router marker; every check of the level passed at sign-off

Trials 5a to 5d were run in scratch folders with the settings on the command line of
``flow/stages.py``. The hold buffer counts moved by up to 100 between runs that changed only a
margin, so the count of one run says little about a single setting.

Hold buffers by class
---------------------

``make hold-report-BUILD HOLD_STAGE=6_final`` classes each hold buffer by the start and end of
the chain that it serves. The stream inputs are the tower inputs into the framer's registers,
the register interface the APB inputs and the paths that end in the bridge or the register
file, the network the paths that end in ``u_sort_network``.

.. list-table::
   :header-rows: 1

   * - class
     - ``pum_asap7`` release 1.4
     - derivative, attempt 1
     - derivative, final
   * - stream inputs
     - 125
     - 2
     - 49
   * - register interface (APB inputs, then other paths)
     - 44, 0
     - 0, 0
     - 16, 1
   * - scan links (scan ports apart)
     - 48 (7)
     - 19 (7)
     - 30 (9)
   * - network
     - 1
     - 9
     - 6
   * - other (framer into the delay line)
     - 185 (67)
     - 316 (246)
     - 143 (126)
   * - total
     - 410
     - 353
     - 254

Scan links: the spare flops stand in the chains of their clock group, the free registers of
their part of the L, which one trunk buffer feeds, in the band order of their places. The
stitching runs after global placement and before the tree is built, so the tree's leaves are not
known there and the order could not be set by leaf. The class counts 30 against release 1.4's
48, 9 of them on links to or from a spare flop, so no change to the order was taken.

Stream inputs and the hop from the framer into the delay line: the framer's registers are the
stream input registers, which ``flow/port_clock.tcl`` clocks ahead of the mean arrival
(``PORT_CLOCK_LEAD``, 20 ps at the slow corner) by moving their clock gates up the tree. A clock
ahead of the mean helps the hold of the tower inputs but takes the same time from the hold of the
next hop, a register-to-register path whose clock-to-output is all its hold. The two classes
trade against each other, and the move goes by whole levels of the tree, so the registers stand
up to 40 ps ahead. In the final layout the two framer gates stand 29.2 and 30.1 ps ahead at the slow corner,
against the 20 ps asked. A lead of 10 ps (trial 5b) left one framer gate in place and gave 144
stream-input buffers, and its buffers moved to the hop between two delay-line stages (220),
as they did in trial 5a. The buffers thus follow the skew between the leaves of different clock
gates along the shift paths, framer to delay line and stage to stage, which changes from one
tree to the next. A tighter skew bound for the tree builder did not cut it (trials 5c and 5d).
A finer lead, such as a delay on a gate's clock in place of a level, and a balance of the gated
subtrees against each other were not tried. This class is the largest and stays open.

The network's 6 buffers and the register interface's one other buffer sit on paths from the
core reset synchronizer's output register to the network's control registers and to
``EVENT_COUNT``. The APB inputs' 16 follow the stream inputs' cause on ``pclk``.

Final figures against ``pum_asap7``
-----------------------------------

Sign-off figures of ``build/so_compact7`` against release 1.4's recorded ``pum_asap7``
(revision A); the placed figures are from the floorplan reports (``make place-report-BUILD``),
and skew and port offset from the clock reports (``make clock-report-BUILD``) at the slow
corner, both made with the extraction read back.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pum_asap7``
     - ``pum_asap7_compact``
   * - die box
     - 9,765 um2 (98.82 um)
     - 8,328 um2 (91.26 um)
   * - setup slack, slow corner (goal +55 ps)
     - +72.7 ps
     - +83.4 ps
   * - hold slack, fast corner
     - +9.5 ps
     - +5.7 ps
   * - power on the workload (goal 11.71 mW)
     - 11.705 mW
     - 11.655 mW
   * - clock power
     - 2.565 mW
     - 2.613 mW
   * - placed cells, cell area
     - 25,350, 3,974 um2
     - 24,769, 3,922 um2
   * - starting utilization, placed
     - 53.0%, 54.8%
     - 62.3%, 63.7%
   * - wire length
     - 122,142 um
     - 118,034 um
   * - hold buffers
     - 410
     - 254
   * - global route overflow, router markers
     - none, 0
     - none, 0
   * - static IR drop, worst rail
     - 1.27% (8.9 mV)
     - 1.31% (9.2 mV)
   * - clock skew, sign-off
     - 58.0 ps
     - 48.4 ps
   * - port registers from the mean, sign-off
     - 37.9 ps
     - 29.0 ps
   * - clock report at the slow corner: skew, port offset, slew
     - 63.7 ps, 41.8 ps, 52.4 ps
     - 51.9 ps, 31.8 ps, 52.2 ps
   * - network: placed area, extent, longest net
     - 1,219 um2, 84.0 by 69.1 um, 79.5 um
     - 1,358 um2, 86.3 by 59.9 um, 81.8 um
   * - SLVT share of the logic cells
     - not read again
     - 5.1% (at most 25%)

The smaller box shortened the wire by 3% and left the power 0.05 mW under the goal, with
0.05 mW more clock power. The network's cell area rose by 11%; which repair step added it was
not read. The IR drop rose by 3%, less than the 16% more current a unit area suggested; its
cause was not read further.

Own checks
----------

On the final layout: floorplan check 19 passed; clock report at the three corners; scan shift
through the final netlist, 9 chains, 6,557 flops, 1,009 shifts; Vt mix 5.1% SLVT; hand-off
views with the notch check, the pins in the order and layers of ``doc/pins/pum_asap7.csv``.

DRC windows
-----------

The ASAP7 deck reads 36 of the die's 100 windows in a run. Beside the draw of the level's
sign-off run (``build/so_compact7``), eight further draws read the final layout (final DEF
b2035c9aa438), each ``signoff run signoff/pum_asap7_compact.toml --only drc --seed N --out
build/drc15/compact_seedN -j 2`` for seeds 2 to 9, each with drc PASS and 0 violations in 1,003
to 1,022 s beside other runs. ``make drc-windows DRC_FOLDERS="build/so_compact7/drc
build/drc15/compact_seed2/drc ... build/drc15/compact_seed9/drc"`` counts 76 of the 100 windows
read, all 75 of the L and one in the notch; the 24 windows not read lie in the notch.
