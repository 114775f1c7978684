Release 1.3
===========

Release 1.3 adds the 1.1 GHz speed grade of the ASAP7 macro, ``pum_asap7_1g1``, signed off at
a 0.9 ns core clock with the RTL, outline, pins and pin order of ``pum_asap7``, and keeps the
1.0 GHz ASAP7 and the IHP macros of release 1.2. The grade's trial and closure are in
``runs/speed_grade_1_3.rst``, and the run on the IHP clock tree in ``runs/clock_tree_1_3.rst``.

Recorded run
------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 9432b89 with an empty build folder
rebuilt the three levels, signed them off side by side and ran the own checks in 2,602 s, and
exited 0. It wrote the figures of ``pum_asap7_1g1`` to ``runs/signoff.csv`` (commit 3b2b01e).
The final DEF files of ``pum_asap7`` and ``pum_sg13g2`` are release 1.2's byte for byte
(aa58441ad135 and b175d42b8d21), although the constraints now take the core period from the
level and every synthesis and flow step ran again, so their recorded figures did not change.
The grade's final DEF is c072b59a3e39.

.. list-table:: Sign-off excerpt of the recorded run
   :header-rows: 1

   * - item
     - ``pum_asap7``
     - ``pum_asap7_1g1``
     - ``pum_sg13g2``
   * - verdict
     - SIGNOFF PASS pum_asap7: 27 passed
     - SIGNOFF PASS pum_asap7_1g1: 27 passed
     - SIGNOFF PASS pum_sg13g2: 28 passed
   * - goal ``power_mw``
     - 11.622 (at most 12.44)
     - 12.604 (at most 13.82)
     - 62.793 (at most 73.54)
   * - goal ``setup_slack_ns``
     - 0.075881 (at least 0.055)
     - no goal; 0.059711
     - 0.60488 (at least 0.51)
   * - hold slack
     - 0.010075 ns
     - 0.007127 ns
     - 0.064428 ns
   * - port registers from the mean
     - 39.4 ps (at most 50)
     - 24.1 ps (at most 45)
     - 0.245 ns (at most 0.3)
   * - clock slew at the registers, typical corner
     - 35.435 ps (at most 60)
     - 36.445 ps (at most 60)
     - 82.489 ps (at most 150)
   * - IR drop, worst rail
     - 1.2306% (at most 3)
     - 1.2846% (at most 3)
     - 0.0978% (at most 2)
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 99.2%
     - 100%, 99.2%
     - 100%, 99.2%

The own checks that followed passed: the four-state reset check in its six runs (``clk``
1.0, 0.9 and 6.024 ns, busy and idle), the clock gating check in its twelve runs (44 registers
behind 44 gates), the floorplan check of the three placed layouts (16, 15 and 16 items; the
grade's die, rows, 701 pins and grid equal to the 1.0 GHz layout's) with the network's placed
area and longest net (ASAP7 1,216.0 um2 and 81.4 um, grade 1,387.8 um2 and 82.6 um, IHP
194,641.6 um2 and 848.5 um), the clock report at three corners, the scan shift through all 9
chains of 6,517 flops on the three final netlists, the Vt mix (SLVT on 5.5% and 5.8% of the
logic cells), TopMetal2 spacing, equal latency (14 cycles in all three builds), the hand-off
views with the notch check (the grade's abstract equal to the 1.0 GHz macro's), and the models
against sign-off, 120 rows on each build with no arc optimistic.

The grade against the 1.0 GHz build
-----------------------------------

Both columns come from the recorded run. Power is on each level's workload run, the same
bench entries at their own ``clk``.

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7 1.0 GHz
     - ASAP7 1.1 GHz grade
   * - ``clk`` period, worst setup slack (SS)
     - 1.0 ns, +75.9 ps
     - 0.9 ns, +59.7 ps
   * - worst hold (FF)
     - +10.1 ps
     - +7.1 ps
   * - power, internal / switching / leakage (mW)
     - 11.622, 8.137 / 3.469 / 0.016
     - 12.604, 8.806 / 3.783 / 0.015
   * - clock / sequential / combinational (mW)
     - 2.566 / 6.939 / 2.116
     - 2.786 / 7.472 / 2.345
   * - energy and length of the workload run
     - 87.41 nJ, 7,521.5 ns
     - 88.17 nJ, 6,995.3 ns
   * - cells synthesized, placed
     - 22,298, 24,513
     - 22,483, 24,752
   * - cell area (um2)
     - 3,898.5
     - 3,900.0
   * - network's placed cell area
     - 1,216.0 um2
     - 1,387.8 um2
   * - wire (um)
     - 122,652
     - 122,804
   * - clock latency, skew
     - 248.6 ps, 53.3 ps
     - 249.8 ps, 40.0 ps
   * - port registers from the mean
     - 39.4 ps of 50
     - 24.1 ps of 45
   * - IR drop
     - 1.23%
     - 1.28%
   * - SLVT share
     - 5.5%
     - 5.8%

The grade's run of the workload is 526 ns shorter, since only its ``clk`` cycles shorten, and
it drew 0.9% more energy on it. Its synthesis gave 0.6% more cell area at 0.9 ns. The final
cell areas differ by 1.5 um2, with the grade's network 171.8 um2 (14%) larger and the rest of
its cells that much smaller.
