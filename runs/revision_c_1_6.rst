Revision C, release 1.6
=======================

Release 1.6 lays out the four builds again as revision C, from an RTL that counts complete
events in ``EVENT_COUNT`` (Almere-PUM specification, section Framing). This record gives the
trials and attempts of the layouts with their paths, causes and fixes, the correlation of the
flow's timer with sign-off on every build, the derived repair margins, the hold buffers by
class and the final figures of each build against its last release.

Every run below was made on the working build at the thread count of ``tools/flow.mk`` (4).
The final layouts are those of commit 788e62f. Their sign-off figures are those of
``signoff run signoff/pum_BUILD.toml --record --out build/so16/BUILD_final -j 4``, which
wrote ``runs/signoff.csv``. "Last release" is release 1.4 for ``pum_asap7``,
``pum_asap7_1g1`` and ``pum_sg13g2`` and release 1.5 for ``pum_asap7_compact``, read from
the sign-off runs of release 1.5's release run, whose layouts of the three product builds are
release 1.4's byte for byte (record "Release 1.5").

Trials on release 1.5's RTL
---------------------------

The clock and hold steps were first tried on the RTL of release 1.5, whose netlists differ from
revision C's in the event logic alone (two flops and their gates). Each trial ran the whole
flow of ``pum_asap7`` and ``pum_sg13g2`` and counted the hold buffers by class
(``make hold-report-BUILD``).

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - trial
     - change
     - hold buffers, ``pum_asap7`` / ``pum_sg13g2``
     - cause read, and the next fix
   * - a0
     - every gated subtree balanced to the free registers' mean before the repair, and the
       stream input registers' lead chosen from a slack table of both hold classes
     - 425 (framer to delay line 299) / 165 (tower outputs 73)
     - The framer's gates moved up three levels, and the hop into the delay line took the
       derate of the clock path that they no longer shared, which the slack table did not
       hold. On IHP the output registers' gate was brought 53 ps earlier, and the tower
       outputs lost that much hold. The port registers' gates are set by trial from the
       hold of both classes that each trades.
   * - a1
     - port registers' gates set by trial; output registers' gate never moved up
     - 388 (stream inputs 108, framer 150) / 194
     - 63 buffers were added after the tree and 325 after global routing. The trial had
       read the input paths against the reference register of the constraints as read
       before the balance, which the balance had moved, so the constraints are read again
       after it.
   * - a2
     - balance after the setup repair, whose resizing of registers had moved their clock
       arrivals by up to 12 ps; output registers' gates set by trial as the input ones
     - 447 / 214
     - After global routing the repair found no hold miss and still padded 474 endpoints
       that met hold narrowly, with 325 buffers (``tools/logs/hold_padding.log``). A
       trial without threshold swaps in that repair left 331, so the swaps were not the
       cause.
   * - a3
     - hold margin of the repair after global routing just below zero
     - 122 / 4
     - Sign-off timing: ``pum_asap7`` setup +88.4 ps, hold +4.9 ps; ``pum_sg13g2`` +0.672 ns,
       +0.028 ns. The speed grade read 65 buffers (+26.0/+5.3 ps) and the derivative 77
       (+83.2/+3.9 ps).

Attempts on revision C
----------------------

Attempt c1 is the first routed layout of revision C, with the margins of the trials: setup
65 ps and hold 5 ps on ASAP7 (10 ps setup on the grade), 0.57 and 0.05 ns on IHP, and IHP
estimating with its fitted table. Its correlation (below) gave the margins of c2. On the
final layout of c2, ``pum_asap7`` read a largest gate offset of 15.1 ps at the fast corner with
wires, where the balance had left every gate within 2.5 ps. Measured again on the database
written right after the balance, the offsets were already there: each gate moved or padded
had changed the load of the tree above the gates set before it. The balance now takes the
gates again in passes (commit 5234c4f), and attempt c3, the final one, has three passes.
The IHP setup margin moved from 0.64 to 0.67 ns after c2, whose worst setup optimism, 0.134
ns, was larger than c1's.

.. list-table::
   :header-rows: 1

   * - attempt
     - ``pum_asap7``
     - ``pum_asap7_1g1``
     - ``pum_sg13g2``
     - ``pum_asap7_compact``
   * - c1: margins of the trials
     - 143 buffers, +94.7/+4.7 ps, 11.651 mW
     - 65, +30.8/+5.4 ps, 12.888 mW
     - 5, +0.904/+0.022 ns, 63.850 mW
     - 55, +90.3/+4.5 ps, 11.535 mW
   * - c2: derived margins
     - 94, +82.4/+4.6 ps, 11.638 mW, SIGNOFF PASS
     - 61, not signed off
     - 5, +0.843/+0.018 ns, 63.709 mW, SIGNOFF PASS
     - 55, +130.0/+4.5 ps, 11.550 mW, SIGNOFF PASS
   * - c3: balance in passes, final
     - see the final figures
     - see the final figures
     - see the final figures
     - see the final figures

Attempt c1 is the flow of commit a7c0d38, and c2 that flow with the margins of commit 788e62f (IHP at 0.64 ns) and without the passes of commit 5234c4f. Their runs are ``signoff run ... --out build/so16/BUILD_c1`` and ``_c2``. The
c1 runs failed only the record check, whose rows were release 1.5's. The grade's c2 run and an
IHP run of a margin of 0.67 ns without passes were stopped when the passes were taken.

Correlation of the flow's timer with sign-off
---------------------------------------------

The three ASAP7 builds read ``flow/asap7/layer_rc.tcl``, fitted to sign-off's SPEF of release
1.4's ``pum_asap7``, and the IHP build ``flow/sg13g2/layer_rc.tcl``, fitted by the same script
to sign-off's slow SPEF of release 1.4's ``pum_sg13g2`` (``Metal2`` to ``Metal5``, ``Via1`` to
``Via4``). ``make layer-rc-check`` rebuilds both layouts from release 1.5's commit fe6ca97
and fits both files again byte for byte (559 s from an empty folder, commit ee87bf3).

The ASAP7 fit holds on release 1.5's compact layout at 62% utilization. Fitted again from that
layout's sign-off SPEF and final DEF (b2035c9aa438, 24,391 signal nets), the resistance per um
and the via resistance agree with the ASAP7 fit within 0.1% and 0.4%, and the capacitance per
um within -2.3% (``M2``) to +4.7% (``M6``). Against that SPEF the ASAP7 fit reads the summed
signal capacitance 3.0% low and the resistance 0.1% high, with an rms error per net of 14.7% in
C, against 1.2% low and 15.4% on ``pum_asap7`` itself.

The IHP fit, per um of the detailed routes, reads the summed signal capacitance of release
1.4's SPEF within 0.6% and the resistance within 0.1% (platform's table: C 1.009, R 0.503 of
the SPEF). Two further fits were tried on release 1.4's layout and not kept: per um of the
global routes, which more often put wire on the upper layers (detailed over global route 1.24
on ``Metal2``, 0.72 on ``Metal5``), moved the worst optimism from 168.5 to 143.7 ps for setup
and from 44.9 to 61.3 ps for hold; and a table for each corner, which the flow's timer
misreads with both corners loaded (``tools/README.rst``). What remains is coupling that one
value per layer cannot hold: the half-sorter buses on ``Metal5`` extract at 0.205 fF/um and
lone long wires at 0.106 fF/um.

``make slack-correlation-BUILD SLACK_TABLE=...`` sets the flow's slack after global route
against sign-off's own endpoint tables, at the 100 worst setup endpoints of the slow corner
and the 100 worst hold endpoints of the fast corner, in ps; optimism is the flow's slack less
sign-off's. Paths from ports count from the register that each timer picks at the mean clock
arrival, and on c1 sign-off picked ``u_regs.event_count[27]`` and the flow a network
register, which made 13.3 ps of the hold gap at the stream inputs against 1.4 ps on register
paths, so register paths are given apart.

.. list-table::
   :header-rows: 1

   * - layout, table
     - setup worst, mean
     - hold worst (register paths), mean
   * - ``pum_asap7`` c1, platform / fitted
     - -7.2, -13.8 / +0.9, -5.1
     - +19.0 (3.3), +5.2 / +13.3 (1.4), +4.2
   * - ``pum_asap7`` c2, platform / fitted
     - -10.7, -15.8 / +1.1, -5.2
     - +19.3 (3.0), +1.9 / +13.6 (1.2), +1.6
   * - ``pum_asap7`` final, platform / fitted
     - -8.6, -14.5 / -0.9, -5.0
     - +3.8 (3.5), +1.0 / +3.1 (1.5), +0.7
   * - ``pum_asap7_1g1`` c1, platform / fitted
     - -8.7, -16.4 / +2.5, -6.0
     - +5.7 (2.0), +1.9 / +2.9 (1.5), +1.3
   * - ``pum_asap7_1g1`` final, platform / fitted
     - -10.0, -13.9 / -1.1, -3.7
     - +7.6 (2.5), +2.3 / +4.2 (2.6), +1.6
   * - ``pum_asap7_compact`` c1, platform / fitted
     - -11.0, -19.7 / -2.8, -7.6
     - +3.8 (3.2), -1.2 / +1.0 (1.0), -1.3
   * - ``pum_asap7_compact`` final, platform / fitted
     - -13.0, -21.5 / -1.5, -9.3
     - +1.4 (1.4), -2.7 / +1.0 (1.0), -2.2
   * - ``pum_sg13g2`` c1, platform / fitted
     - +92.0, +40.3 / +102.6, +52.2
     - +103.3 (36.7), +4.8 / +73.2 (33.2), +12.0
   * - ``pum_sg13g2`` c2, platform / fitted
     - +150.0, +44.2 / +133.4, +57.0
     - +106.1 (31.6), +6.7 / +76.3 (31.9), +11.8
   * - ``pum_sg13g2`` final, platform / fitted
     - +126.9, +20.4 / +70.1, +32.1
     - +44.7 (44.7), -3.1 / +33.4 (33.4), +3.3

The aims were a worst optimism of 1% of the period for setup, and 10 ps (ASAP7) and 25 ps
(IHP) for hold. The three ASAP7 builds meet them on their final layouts with the fitted table,
the grade measured for the first time. IHP misses both, at +70.1 ps against 60 ps for setup and
+33.4 ps against 25 ps for hold, after the three fits above; the worst IHP hold endpoints are
scan links over long lone wires and the worst setup endpoints the half-sorter buses into the
corner.

Repair margins
--------------

The setup margin is the setup goal, the worst setup optimism with the fitted table and a guard
of 10 ps (ASAP7) or 0.02 ns (IHP). The hold margin is the worst hold optimism of register paths
and a guard of 2 ps (ASAP7) or 0.01 ns (IHP). The repair after global routing repairs hold
only where it fails (``GLOBAL_ROUTE_HOLD_SLACK_MARGIN``), so the hold margin acts after the
clock tree.

.. list-table::
   :header-rows: 1

   * - build
     - derived on c1 (optimism)
     - optimism on the final layout, room left
   * - ``pum_asap7``
     - setup 55 + 0.9 + 10 = 66 ps, hold 1.4 + 2 = 4 ps (was 40 and 10 in release 1.4)
     - setup -0.9 within 11 ps, hold 1.5 within 4 ps: confirmed
   * - ``pum_asap7_1g1``
     - setup 0 + 2.5 + 10 = 13 ps, hold that of ``pum_asap7`` (1.5 + 2 < 4 ps)
     - setup -1.1 within 13 ps, hold 2.6 within 4 ps: confirmed
   * - ``pum_asap7_compact``
     - setup 55 + 0 + 10 = 65 ps (-2.8 read as 0), hold 1.0 + 2 = 3 ps (was 55 and 5)
     - setup -1.5 within 10 ps, hold 1.0 within 3 ps: confirmed
   * - ``pum_sg13g2``
     - setup 0.51 + 0.103 + 0.02 = 0.64 ns on c1, 0.51 + 0.134 + 0.02 = 0.67 ns after c2,
       hold 0.033 + 0.01 = 0.045 ns (was 0.9 and 0.05)
     - setup +0.070 within 0.16 ns, hold 0.033 within 0.045 ns: confirmed

Release 1.4 had raised the IHP setup margin to 0.9 ns to cover a gap that was measured without
wires. On revision C's layout with the fitted table, a run with 0.9 ns in place of 0.57 ns,
all else equal, read 63.854 mW against 63.850 mW (``signoff run --only gatesim,power`` in a
scratch clone, and the c1 run), and the final margin of 0.67 ns reads the final power below.
The margin costs little power on this layout: at 0.9 ns the repair added 1,156 buffers and at
0.64 ns 609, most of them small.

Clock tree and hold
-------------------

Each gate of ``clk`` is brought to the free registers' mean at the fast corner, after the
setup repair, by moving it up the tree and by trial of buffers at its clock pin and sizes of
the gate, in three passes; the stream input and tower output registers' gates are set by trial
from the hold of both classes that each trades (Almere-PUM specification, section Clocks).
The logs of the tree step give, on the final layouts:

.. list-table::
   :header-rows: 1

   * - build
     - largest offset after passes 1, 2, 3 of the first balance
     - stream input registers' gates: offset at the fast corner, setting
     - widest step of the settings
   * - ``pum_asap7``
     - 7.6, 4.0, 3.2 ps
     - -14.2 ps (``ICGx2`` RVT, one level up), -12.6 ps (two levels up, ``BUFx4``)
     - 6.2 and 6.3 ps
   * - ``pum_asap7_1g1``
     - 4.6, 3.5, 3.0 ps
     - -13.7 and -15.0 ps (one level up each)
     - 6.4 and 6.2 ps
   * - ``pum_asap7_compact``
     - 4.3, 2.9, 2.9 ps
     - -11.5 and -14.2 ps (one level up each)
     - 6.3 and 6.7 ps
   * - ``pum_sg13g2``
     - 72, 26, 23 ps
     - -42 ps (in place) and -37 ps (one level up, ``sg13g2_buf_1``)
     - 48 and 45 ps

On ASAP7 the settings reach any lead from about -25 to +12 ps in steps of at most 6.7 ps, so
an asked lead lands within 3.4 ps of them. IHP has one clock gate with a test enable and a
buffer or a level of its tree is 45 to 75 ps at the fast corner, so its steps are coarser than
5 ps; its balance tolerance is 25 ps, half its hold uncertainty. Three gates on ASAP7 stay
between 2.5 and 3.2 ps of the mean after the passes, the nearest setting that the buffers and
sizes give.

Hold buffers by class (``make hold-report-BUILD`` on the final database), with each class's
cause and its count in the last release:

.. list-table::
   :header-rows: 1

   * - class
     - ``pum_asap7``, 1.4 / C
     - grade, 1.4 / C
     - IHP, 1.4 / C
     - derivative, 1.5 / C
   * - stream inputs
     - 125 / 5
     - 48 / 3
     - 8 / 2
     - 49 / 20
   * - framer into the delay line
     - 67 / 11
     - in functional / 20
     - in functional / 0
     - 126 / 4
   * - scan links
     - 48 / 7
     - 32 / 8
     - 65 / 3
     - 30 / 1
   * - scan ports
     - 7 / 4
     - 5 / 6
     - 2 / 1
     - 9 / 2
   * - register interface
     - 44 / 0
     - 42 / 0
     - 0 / 0
     - 17 / 0
   * - network
     - 1 / 0
     - in functional / 0
     - in functional / 0
     - 6 / 0
   * - other
     - 118 / 16
     - 167 (all functional) / 0
     - 43 functional, 10 outputs / 0
     - 17 / 0
   * - total (aim)
     - 410 / 43 (205)
     - 294 / 37 (294)
     - 128 / 6 (128)
     - 254 / 27 (254)

The classes' causes, as read on the trials and attempts above:

- The largest single cause was the repair before detailed routing, which padded every endpoint
  that met hold narrowly (325 buffers on ``pum_asap7`` in trial a2, none of them on a hold
  miss). Its margin there is now just below zero, and the count that this fix should reach was
  the 63 to 122 buffers added after the tree; the trials read 122 (a3).
- Stream inputs: the tower inputs reach their registers through one buffer and one AND2 gate,
  against a hold requirement of the derate over the whole clock insertion, the 8 ps hold
  uncertainty and the register's hold time, counted from the mean arrival. The lead of their
  gates covers it. The whole-level lead of release 1.4 had left 125 buffers; the setting by
  trial leaves 2 to 5 on the product builds. The derivative keeps 20 on its ``half[0]`` inputs,
  whose gate the trial set at -11.5 ps with 2 fan-out endpoints under the margin: a larger lead
  there would put more of the hop into the delay line under it.
- Framer into the delay line: the lead itself, and the derate of the clock path that a gate
  moved up the tree no longer shares with the delay line's gates. The trial counts both
  classes with the shared path as it is, so the fix should leave only the endpoints that the
  routed clock moved: 11, 20 and 4 remain on ASAP7 against 67, not counted, and 126.
- Scan links and the delay line's own hops (93 in release 1.4): the skew between gated subtrees,
  which no logic covers. The balance in passes leaves every gate within 3.2 ps at the fast
  corner after the tree (5.4 ps with wires on the final layout), and 7, 8, 1 and 3 scan links
  remain.
- Register interface: the APB inputs' 44 buffers of release 1.4 followed the hold margin of
  10 ps; none are left at the derived margin of 4 ps.
- Other, ``pum_asap7``: 9 on the median into the smoother's ``own_q`` and 6 on the multiply's
  weight alignment, register-to-register hops between ungated registers across the corner,
  which the balance of gates does not touch; their cause was not read further.

Clock figures with wires
~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-report-BUILD`` on the final databases, extraction read back, against release
1.5's clock reports of the same builds (release 1.4's layouts for the product builds). Skew is
the spread of the ``clk`` registers' arrivals, and the port offset the largest distance of a
port register from their mean.

.. list-table::
   :header-rows: 1

   * - build, corner
     - skew, 1.5 / C
     - skew outside the led group, C
     - port offset, 1.5 / C
     - lead of the led group, C
     - largest gate offset, C
   * - ``pum_asap7``, slow
     - 63.7 / 54.8 ps
     - 47.5 ps
     - 41.8 / 31.2 ps
     - 29.9 ps
     - 14.9 ps
   * - ``pum_asap7``, fast
     - 36.4 / 37.3 ps
     - 31.2 ps
     - 22.9 / 18.8 ps
     - 16.0 ps
     - 5.4 ps
   * - ``pum_asap7_1g1``, slow
     - 49.9 / 45.3 ps
     - 39.1 ps
     - 36.3 / 31.1 ps
     - 25.7 ps
     - 18.4 ps
   * - ``pum_asap7_1g1``, fast
     - 28.4 / 27.4 ps
     - 22.4 ps
     - 20.6 / 20.4 ps
     - 15.7 ps
     - 5.6 ps
   * - ``pum_asap7_compact``, slow
     - 51.9 / 41.2 ps
     - 41.2 ps
     - 31.8 / 30.5 ps
     - 24.9 ps
     - 16.2 ps
   * - ``pum_asap7_compact``, fast
     - 30.9 / 27.7 ps
     - 27.7 ps
     - 18.6 / 18.9 ps
     - 14.4 ps
     - 5.4 ps
   * - ``pum_sg13g2``, slow
     - 0.343 / 0.279 ns
     - 0.279 ns
     - 0.192 / 0.146 ns
     - 0.098 ns
     - 0.086 ns
   * - ``pum_sg13g2``, fast
     - 0.143 / 0.129 ns
     - 0.129 ns
     - 0.082 / 0.066 ns
     - 0.042 ns
     - 0.042 ns

The balance is made at the fast corner; at the slow corner the same gates spread about three
times as far (up to 18.4 ps on the grade), since the buffers at their clock pins and the moved
levels scale differently from the trunk.

Spares on IHP
-------------

Each IHP spare group has three tie-lows, whose nets carry 8, 8 and 3 of the 19 tied inputs
(``SPARE_TIE_FANOUT`` 8). The floorplan check counts the loads of every tie net against the
fanout limit that the flow's libraries set (``default_max_fanout`` of the slow and fast IHP
libraries, 8; none on ASAP7): on the final IHP layout it passed with the spare tie-low nets at
8, 8 and 3 in all 40 groups. ``make floorplan-tie-fanout-fault`` joins two tie-low nets of group
``c5_r1`` and the check fails on a net of 16 loads. The ASAP7 placed layout did not change for
this (same DEF before and after the change). The electrical check of IHP's sign-off run passes
with no pin over its fanout limit.

Network area
------------

The derivative's network area of release 1.5, 11% over ``pum_asap7``'s, was a matter of
counting. The placement report counted cells named ``u_sort_network.*``, and the setup repair
at placement rebuilds cones of logic under new names: on release 1.4's ``pum_asap7`` it rebuilt
1,750 cones, 1,379 of them in the network (157.5 um2 named cells removed, 185.0 um2 new
cells), against 143 cones on the derivative. Counting the cells that the repair rebuilt on the
network's nets, the network was 1,415.1 um2 on ``pum_asap7`` and 1,383.5 um2 on the derivative
at placement, 2.2% smaller, and 1,412.0 against 1,376.1 um2 on the final layouts (the stage
databases and DEF files of release 1.5's release run, read with a script of their own). The
placement report now counts those cells (``network_cell_area_um2``) and keeps the named area
beside it. Revision C does not keep the gap: see the final figures.

Final figures against the last release
--------------------------------------

Sign-off figures of the recorded runs against release 1.5's release run; hold buffers, the
network and the starting utilization from ``make hold-report-BUILD`` and ``make
place-report-BUILD``, the overflow from the final congestion table of global routing. The
network area counts the cells that the repair rebuilt on its nets; the last release's is the
same count, made on release 1.5's databases (section Network area), and was not made for the
grade and IHP.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pum_asap7``, 1.4 / C
     - ``pum_asap7_1g1``, 1.4 / C
     - ``pum_sg13g2``, 1.4 / C
     - ``pum_asap7_compact``, 1.5 / C
   * - verdict
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS
   * - setup slack (goal)
     - +72.7 / +82.5 ps (+55)
     - +109.0 / +27.6 ps (pass)
     - +1.197 / +0.877 ns (+0.51)
     - +83.4 / +87.3 ps (+55)
   * - hold slack
     - +9.5 / +4.4 ps
     - +8.6 / +2.6 ps
     - +0.054 / +0.017 ns
     - +5.7 / +3.9 ps
   * - power on the workload (goals 1.6, 1.2)
     - 11.705 / 11.661 mW (11.82, 12.44)
     - 12.757 / 12.718 mW (12.89, 13.82)
     - 64.219 / 63.721 mW (64.86, 73.54)
     - 11.655 / 11.561 mW (11.71)
   * - clock power
     - 2.565 / 2.613 mW
     - 2.855 / 2.818 mW
     - 13.591 / 13.226 mW
     - 2.613 / 2.602 mW
   * - placed cells
     - 25,350 / 24,610
     - 25,416 / 24,912
     - 29,939 / 28,468
     - 24,769 / 25,139
   * - cell area
     - 3,974 / 3,917 um2
     - 3,966 / 3,957 um2
     - 620,200 / 612,587 um2
     - 3,922 / 3,960 um2
   * - utilization: sign-off's, starting
     - 41.9 / 41.3%, 53.0 / 53.0%
     - 41.9 / 41.7%, 53.2 / 53.2%
     - 42.9 / 42.4%, 52.6 / 52.9%
     - 48.6 / 49.0%, 62.3 / 62.3%
   * - wire
     - 122,142 / 122,746 um
     - 123,608 / 122,458 um
     - 1,601,473 / 1,611,817 um
     - 118,034 / 118,936 um
   * - hold buffers
     - 410 / 43
     - 294 / 37
     - 128 / 6
     - 254 / 27
   * - overflow in the final congestion table, router markers
     - 0 / 0, 0 / 0
     - 0 / 0, 0 / 0
     - 3 / 1, 0 / 0
     - 0 / 0, 0 / 0
   * - static IR drop, worst rail
     - 1.27 / 1.29%
     - 1.37 / 1.31%
     - 0.12 / 0.09%
     - 1.31 / 1.32%
   * - clock skew, sign-off
     - 58.0 / 50.2 ps
     - 45.6 / 39.8 ps
     - 0.339 / 0.266 ns
     - 48.4 / 39.4 ps
   * - port registers from the mean, sign-off
     - 37.9 / 28.5 ps
     - 32.5 / 27.2 ps
     - 0.193 / 0.133 ns
     - 29.0 / 26.5 ps
   * - network: area, extent, longest net
     - 1,415 / 1,386 um2, 84.0 by 69.1 / 83.3 by 69.1 um, 79.5 / 73.7 um
     - not read / 1,398 um2, 84.1 by 69.1 um, 85.3 um
     - not read / 203,371 um2, 1,124 by 1,013 um, 951 um
     - 1,384 / 1,450 um2, 86.3 by 59.9 / 82.1 by 61.6 um, 81.8 / 72.7 um
   * - repair margins, setup and hold
     - 40, 10 / 66, 4 ps
     - 40, 10 / 13, 4 ps
     - 0.9, 0.05 / 0.67, 0.045 ns
     - 55, 5 / 65, 3 ps
   * - final DEF, sha256
     - 85ee81b82cb4 / 125efd88a2d1
     - 58a11d59fd4a / b963eff5f842
     - 686f87fe8e47 / bab39130b518
     - b2035c9aa438 / 1b18f392772d

Every power goal is met: the product builds draw 0.3% to 0.8% less than in release 1.4, the
derivative 0.8% less than in release 1.5. The IHP setup margin's cut from 0.9 to 0.67 ns returns
little of it: a run at 0.9 ns on revision C read 63.854 mW against 63.850 mW at 0.57 ns. The
clock power fell on every build but ``pum_asap7``, where the balance's buffers add 0.05 mW.

The speed grade's setup slack fell from +109.0 to +27.6 ps, since its repair margin fell from
the 1.0 GHz build's 40 ps to its own 13 ps. Its hold slack is +2.6 ps, within the 4 ps margin
and above the 2.6 ps of worst hold optimism that the correlation reads.

The derivative's network reads 1,450 um2 against 1,384 um2 in release 1.5, 4.8% more, and 5%
over ``pum_asap7``'s 1,386 um2, where release 1.5 had it 2.2% under. Its named area is 1,052
um2 against 1,372 um2 on ``pum_asap7``: its setup repair at placement, with the fitted table
and its own margin, rebuilt more of the network than ``pum_asap7``'s. Which step grew it was
not read on revision C.

DRC windows
-----------

Sign-off's ASAP7 deck reads a draw of 36 of the die's 100 windows in each run. Beside the
recorded run of each final ASAP7 layout, ``signoff run signoff/LEVEL.toml --only drc --seed N
--out build/drc16/LEVEL_seedN -j 2`` ran with seeds 2 to 9 on each, and every draw passed with
no violation. ``make drc-windows DRC_FOLDERS=...`` over the nine draws of each layout counts the
windows read:

.. list-table::
   :header-rows: 1

   * - layout
     - windows read, of the L's 75
     - windows of the L not read (row, column)
   * - ``pum_asap7``
     - 73
     - 00, 23
   * - ``pum_asap7_1g1``
     - 74
     - 00
   * - ``pum_asap7_compact``
     - 74
     - 00

Every window of the L is not yet read on any of the three layouts; further seeds were not run.
