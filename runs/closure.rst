Closure under the frozen outline
================================

This record covers the work between the sign-off run of 4c99b4b and the recorded run of
the closure: the specification's new limits, hold repair by class, the reading of the
worst setup paths, and the functional test of the clock gates. The flow's own figures
come from ``make hold-report-KIT`` and ``make setup-report-KIT`` (``flow/report_hold.tcl``,
``flow/report_setup.tcl``), which run on the flow's databases.

Limits
------

The specification's limits now set ``cells`` to 44,000 on ASAP7 and 46,000 on IHP, twice
the trial synthesis count, and add a goal on ``die_area_um2`` at the box of the frozen
outline: at most 9,766 um2 and 1,463,133 um2. Both files were taken into ``signoff/``
unchanged, and ``signoff lock`` passes. The outline is the one fixed at the RTL freeze
(``PUM_FIXED_SIDE``), a box of 9,765.39 um2 and 1,463,132.16 um2. The specification
states the measured size by unit in its section Budgets (``make unit-counts-KIT``).

Hold repair by class
--------------------

``make hold-report-KIT HOLD_STAGE=STAGE`` times a database of the flow as its repair times
it, over the built tree with ``scan_en`` free, and sorts every endpoint within the repair's
margin (10 ps on ASAP7, 0.05 ns on IHP) by the start and end of its worst path:

* stream inputs: from ``tower_in_*``,
* APB inputs: from ``apb_*``,
* scan ports: from ``scan_in*``,
* scan links: from a register to the scan data pin of the next one in its chain,
* functional: the rest, from register to register.

It prints the worst path of each class with both clock paths, and sorts the hold buffers of
a database by the class of the path that each chain of them serves, bus by bus. The clock
tree step now saves its database before the repair (``4_1_cts_tree.odb``), so the paths
before repair can be read.

Before
~~~~~~

The layouts of 4c99b4b held 1,158 hold buffers on ASAP7 (794 from the repair after the
tree, 364 after global routing) and 155 on IHP (86 and 69).

.. list-table::
   :header-rows: 1

   * - class
     - ASAP7 endpoints before repair, worst
     - ASAP7 buffers
     - IHP endpoints before repair, worst
     - IHP buffers
   * - stream inputs
     - 288, -28.4 ps (slow)
     - 694
     - 68, +0.002 ns (fast)
     - 154
   * - APB inputs
     - 45, +0.5 ps (fast)
     - 45
     - 0
     - 0
   * - scan ports
     - 7, -33.0 ps (slow)
     - 18
     - 1, +0.033 ns
     - 1
   * - scan links
     - 229, -5.8 ps (fast)
     - 328
     - 0
     - 0
   * - functional
     - 0
     - 73
     - 0
     - 0

The endpoints are those of the tree before its repair, the buffers those of the final
layouts of 4c99b4b, counted with the final version of the report. Functional hold buffers appear only after the setup repair has rebuilt and resized logic,
most of them in the repair after global routing. APB inputs reach their registers through
a gate of the bridge and were within the margin only.

What the paths show
~~~~~~~~~~~~~~~~~~~

Stream inputs. The worst ASAP7 path runs from ``tower_in_data[226]`` through its port
buffer (26.6 ps) to ``u_framer.half[1].towers_q[82]``. The port's budget counts from the
mean clock arrival, so the data starts at the clock pin of the register nearest the mean,
a delay-line register whose clock arrives at 210.1 ps with the early derate. The framer's
register is clocked at 252.9 ps with the late derate, through the north arm's trunk and
the framer's gate. The two clock paths part at the first buffer after the root, so about
220 ps of tree carries the derates of 0.95 and 1.05, which alone cost about 22 ps, and
the framer's branch sits a few picoseconds behind the mean. With 8 ps of uncertainty and
7.5 ps of hold time, a zero minimum input delay cannot be met by a register clocked at
the mean. On IHP the same path met by 2 ps and was buffered to the 0.05 ns margin.

Scan ports. The same holds for ``scan_in`` into the first flop of each chain, with a port
buffer of 22 ps.

Scan links. The worst ASAP7 link ran from ``u_subtract.half[0].pileup_q[2]``, a free
register on a leaf of the corner's trunk (116 ps at the fast corner), to
``u_delay_line.half[1].stage[10].towers_q[13]``, which sits behind a clock gate (about
150 ps). The chains were stitched in bands across the L without regard to the tree, so
about a third of the links joined a free register to a gated one, or two gates, and saw
their skew with nothing but a clock-to-output of about 37 ps to cover it. IHP's
clock-to-output of about 0.3 ns covers the same skew.

Functional. The buffers after global routing serve paths that are short by design: the
delay line's stages, each a plain copy of the one before on a gate of its own, the hop
from the input register into the first delay stage, and the copy of the density into the
output register.

Fixes
~~~~~

Scan links, ASAP7. ``SCAN_CLOCK_GROUPS`` makes ``flow/scan_stitch.tcl`` keep the registers
of each clock gate together in the chain, and the free registers of each part of the L,
which the trunk feeds from one buffer; the 43 groups follow one another in the band
order. Endpoints within the margin before repair fell from 229 to 9, and the worst link
from -5.8 ps to +6.3 ps. The chains' wire grew by about 2% of the total. On IHP the same
grouping saved one buffer for 5% more wire, so IHP keeps the band order.

Stream inputs. ``flow/port_clock.tcl`` moves the clock gates of the registers that take
``tower_in_data`` up the tree, one level at a time, until those registers are clocked
``PORT_CLOCK_LEAD`` ahead of the mean arrival at the slow corner. The lead is useful skew
and no timing exception: the input paths keep their full setup budget, which is 600 ps on
ASAP7 and 3.6 ns on IHP less a port buffer. On IHP one level gives 0.13 to 0.22 ns, and
the stream inputs need no buffer at all. The lead costs IHP four buffers on the scan links
that leave the input registers. On ASAP7 the lead comes back as hold on the
registers' fan-out, whose first hop, into the delay line, has no logic. Two levels (about
60 ps) moved 166 endpoints onto that hop. One level (``PORT_CLOCK_LEAD = 20``, about 32 ps)
leaves 88 buffers on the inputs and 67 on the hop, against 694 before.

Delay cells, ASAP7. The platform's dont-use list bars every cell with an ``xp`` size, which
takes in the kit's delay cells ``HB1xp67`` to ``HB4xp67``, so the repair built each hold
delay from two or three ``BUFx2``. ``HOLD_DELAY_CELLS`` frees them for the repairs after
the tree and after global routing.

Where buffering stays. The remaining ASAP7 buffers delay paths with no logic between two
registers on different branches: 72 between delay-line stages, 67 from the input register
into the first stage, 16 from the density into the output register, and the inputs and
chain heads that the lead does not reach. A stage of the delay line and the stage after it
hang on two gates, and only a common buffer above both gates would spare their skew. That
is a change of the tree's topology, against about 5 um2 of buffers, and was not made.

Setup margin, ASAP7. With the hold changes, the repair after the tree saw no setup path
under its margin of 5 ps and resized one cell, where the run of 4c99b4b had resized 5,326.
Sign-off then read +54.3 ps on the network's two-level stage
(``u_sort_network.half[0].level[2]`` to ``level[4]``), 40 ps under the earlier run, with
the data path 48 ps slower on the same clock paths (``build/pre/so_asap7``). The flow's
estimate read 10 to 15 ps under sign-off's on both layouts. ``SETUP_SLACK_MARGIN`` is now
40 ps, and sign-off read +75.7 ps (``signoff run --only slack,clocks,electrical``,
``build/pre/slack_asap7_m40``).

Hold buffers after
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - class
     - ASAP7 before
     - ASAP7 after
     - IHP before
     - IHP after
   * - stream inputs
     - 694
     - 88
     - 154
     - 0
   * - APB inputs
     - 45
     - 4
     - 0
     - 0
   * - scan ports
     - 18
     - 9
     - 1
     - 1
   * - scan links
     - 328
     - 17
     - 0
     - 4
   * - functional
     - 73
     - 167
     - 0
     - 0
   * - all
     - 1,158
     - 285
     - 155
     - 5

The hold uncertainty, the derates and the port budgets are unchanged. The hold margin of
the repairs stays at 10 ps and 0.05 ns.

Worst setup paths
-----------------

After the tree the paths were read with ``make setup-report-KIT SETUP_STAGE=4_cts``, at the
slow corner with the project's constraints over the built tree and parasitics estimated
from the placement. After routing they were read in sign-off's report of the recorded run
(``timing/func/SS/setup.rpt`` and ``timing/func/slow_1p08V_125C/setup.rpt``).

ASAP7, after the tree. The worst path of ``clk`` is the multiply stage, from
``u_eta_smoother.density[3]`` to ``u_area_multiply.pileup[9]``, +59.5 ps. Its clock-to-output
is 126 ps, since each density bit drives the partial products of every weight bit, and
eight full adders (``FAx1``, 30 to 90 ps each) with their carry logic take 740 ps of the
rest. The network follows: the N6 reductions at +62.1 ps, the half-sorters' two-level
stages at +70.7 ps and the N7 reductions at +72.2 ps, with 40 endpoints of ``clk`` within
+75 ps.

IHP, after the tree. The worst paths of ``clk`` are the increments of the three 32-bit
counters, +0.67 to +0.68 ns; that of ``SATURATION_COUNT`` runs from
``u_regs.saturation_count[0]`` to bit 31 through a carry chain of nine ``and3`` cells of
0.26 ns each, after 1.7 ns of clock-to-output and prefix logic. The multiply stage follows
at +0.75 ns, the half-sorters at +0.80 ns and the N6 and N7 reductions, whose buses cross
the inner corner of the L, at +0.81 and +0.86 ns.

ASAP7, after routing. Sign-off's worst path of ``clk`` at SS is the multiply stage again, from
``u_area_multiply.weight_aligned_q[2]`` to ``u_area_multiply.pileup[9]``, +75.7 ps. The weight
bit (``SDFHx2``, SLVT) drives 10.4 fF and reaches its partial products after 82 ps, and the
sum then runs through nine ``FAx1`` carries, most of them LVT, with their inverters and
``AO``/``MAJ`` gates, 770 ps in all. The network's two-level stage from ``half[1].level[2]``
to ``level[4]`` follows at +80.9 ps, and the 20 worst endpoints lie within +90 ps. At a
period of 900 ps both would miss by about 20 ps. What would be tried next, in this order:
SLVT on the adder chain of the multiply, which the repair left in LVT because it met its
margin, and a copy of the weight and density registers for each half of the partial
products, to halve their load; for the network, SLVT on the comparators of the two-level
stages and a buffer tree on the 18 multiplexer selects that each comparator drives. A
faster final adder for the product would be a synthesis change that the frozen RTL allows.

IHP, after routing. Sign-off's worst path of ``clk`` at the slow corner is an N6 reduction,
from ``u_sort_network.half[1].level[10].value[8][1]`` to
``u_sort_network.reduction[1].upper_value[0][1]``, +0.643 ns. It holds two comparisons in
chains of ``a221oi`` cells, 3.6 ns, and the bus from the north arm to the reduction's
registers, which the repair drove with three buffers (0.26, 0.24 and 0.26 ns). The counters
that led after the tree were sped up by the repair after global routing. At 5.4 ns the
reductions would meet by about 40 ps. What would be tried next: placing the reduction
registers of each half's N6 bus at the inner corner, where the two halves' buses meet, so
that the bus is one span of the L instead of two, and a stronger single driver in place of
the chain of ``buf_1`` and ``buf_2``.

Clock gating test
-----------------

``tb/pum_gating_checks.sv`` checks each of the 40 gated registers of the RTL at every edge
of the bench's run ``clock_gating`` (``make gating-check``, ``make gating-check-fault``), and
the run ``resets`` now ends with a flush of the pipeline by ``scan_en`` after a core reset in
mid-traffic, which shows at the ports which ring each gated stage held (``tb/README.rst``).
Sign-off's mutant check then caught 29 of 30 mutants over all modules and 19 of 20 in
control logic on both levels, the test enable of the gate of level 4 in half 0 stuck at 1
among them (``signoff run --only lock,design,bench,mutants,coverage,gatesim``, folders
``build/flush/so_asap7`` and ``build/flush/so_sg13g2``). Two mutants survive, for the reasons
in ``tb/README.rst``.

Recorded run
------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 56b00af in an empty
build folder. The clone stood beside the working checkout, so that sign-off's lock check
could compare the specification's limits. It rebuilt both layouts from synthesis and signed
off both levels whole, then ran ``make signoff-own``. It took 35 minutes 39 seconds of wall
time on four threads for the flow and sign-off (``FLOW_THREADS``), with a peak of 4.4 GB. The final
DEFs of this run are byte for byte those of the working build (SHA-256 ``8c8d00e2c3c0`` on
ASAP7 and ``077a343288d9`` on IHP). The GDS files differ in their time stamps only.

* ``pum_asap7``: SIGNOFF PASS, 27 checks passed, none failed.
* ``pum_sg13g2``: SIGNOFF PASS, 28 checks passed, none failed.
* ``make signoff-own``: every check passed but the comparison of the IHP models with
  sign-off, in which three port bits read up to 1.4 ps optimistic (``scan_out[7]`` clock to
  output, ``scan_in[7]`` and ``tower_in_data[246]`` hold). The models now carry a guard band
  of 2 ps on ASAP7 and 3 ps on IHP (commit 62265f5), and ``make signoff-own`` was run again
  at that commit on the same build folder (below).

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7, 4c99b4b
     - ASAP7, 56b00af
     - IHP, 4c99b4b
     - IHP, 56b00af
   * - hold buffers
     - 1,158
     - 285
     - 155
     - 5
   * - placed cells
     - 24,653
     - 23,854
     - 27,038
     - 27,012
   * - cell area (um2)
     - 3,971.6
     - 3,889.8
     - 619,710
     - 619,327
   * - power (mW)
     - 12.69
     - 12.34
     - 74.97
     - 75.02
   * - worst setup slack
     - +93.9 ps
     - +75.7 ps
     - +0.623 ns
     - +0.643 ns
   * - worst hold slack
     - +9.8 ps
     - +6.4 ps
     - +37.1 ps
     - +34.2 ps
   * - clock skew
     - 35.4 ps
     - 47.3 ps
     - 127 ps
     - 296 ps
   * - wire length (um)
     - 113,880
     - 116,582
     - 1,510,790
     - 1,529,580
   * - static IR drop
     - 1.34%
     - 1.28%
     - 0.12%
     - 0.10%

Four figures moved past the record check's 2%, and each was traced before the record was
written:

* ASAP7 cell area, -2.1%: 873 fewer hold buffers and the smaller setup repair.
* ASAP7 power, -2.8%: the same buffers, and 0.2 mW less clock power.
* ASAP7 wire length, +2.4%: the scan chains kept inside their clock groups.
* ASAP7 worst setup, -18.2 ps (within the check's 20 ps): the network and multiply paths
  after the repair's changed sizing (section Fixes).

The clock skew grew on both builds because the stream input registers are clocked ahead
of the mean on purpose. Sign-off's clock check bounds the arrival of every port register
against the mean at 5% of the period and passed, with the framer's registers 30.7 ps from
the mean on ASAP7 (SS) and 0.235 ns on IHP (slow), the worst of each. On IHP that is 78% of
the 0.3 ns allowed: one level of IHP's tree is worth 0.13 to 0.24 ns, and the lead cannot be
set finer than a level by moving the gate.

``make signoff-own`` at commit 62265f5, on the layouts and sign-off folders of the recorded
run, took 4 minutes 19 seconds and passed every check::

    xcheck PASS: no control output x or z after the reset synchronizers   (4 runs)
    BENCH PASS                                                            (clock_gating, 2 clock pairs)
    scan shift PASS: 9 chains, 6485 flops, 1000 shifts at 10.0 ns
    scan shift PASS: 9 chains, 6485 flops, 1000 shifts at 40.0 ns
    vt mix PASS: SLVT on 6.6% of the logic cells (taps, fillers and decaps left out), at most 25%
    tm2 spacing PASS: build/pum_sg13g2/flow/results/ihp-sg13g2/almere_pum/base/6_final.gds
    latency PASS: 14 cycles in both builds, at most 16
    notch check: 291 nets, 0 without wire, global overflow on 0 gcell edges, 0 violations, 0 opens, 0 faults
    notch check: 291 nets, 0 without wire, global overflow on 156 gcell edges, 0 violations, 0 opens, 0 faults
    compare sign-off: PASS (40 rows, tolerance 0.0 ps)                    (ASAP7)
    compare sign-off: PASS (40 rows, tolerance 0.0 ps)                    (IHP)

CI, ``.ci/run`` on a clean clone of c61e975 with an empty ``HOME``, called ``make test`` and
passed its 7 steps in 6 minutes 22 seconds.
