Runs
====

One row for each run that decided something. Slack is at the slow corner with the 5%
derates and the setup uncertainty, in ns. Area is the standard-cell area. The record
named in the last column gives the commands, the report lines and what the run changed.

The records of the ECO stages of releases 1.1 and 1.1.1 and of revision B of release 1.4
(``metal_eco_1_4.rst``) name make targets, scripts and sign-off levels that the working tree no
longer holds. Their commands run on a checkout of the commit in their row, or of the release
commit that keeps the stage: 7ed9b6b for release 1.1.1 and fe6ca97 for revision B.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, ASAP7, 32 bins
     - aaf2208 + RTL of 5da4cdb
     - synthesis
     - met (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 3,167
     - trial_synthesis.rst
   * - trial synthesis, IHP, 32 bins
     - aaf2208 + RTL of 5da4cdb
     - synthesis
     - met (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 460,260
     - trial_synthesis.rst
   * - first placement, IHP
     - RTL of 5da4cdb
     - detailed placement
     - -1.458
     - -470.9
     - not timed
     - not run
     - not run
     -
     - placement.rst
   * - placement, ASAP7
     - 3f5864e
     - detailed placement
     - +0.024
     - 0
     - 0.000 (ideal clocks)
     - trial route clean
     - not run
     - 3,752
     - placement.rst
   * - placement, IHP
     - 3f5864e
     - detailed placement
     - +0.740
     - 0
     - +0.069 (ideal clocks)
     - trial route clean
     - not run
     - 576,713
     - placement.rst
   * - first route, ASAP7
     - 8f49bbe + flow changes
     - detailed route
     - +0.045 (global route)
     - 0
     - +0.010
     - 0
     - 582 router markers at the tower pins
     - 3,977
     - routing.rst
   * - first route, IHP
     - 8f49bbe + flow changes
     - detailed route
     - not kept
     - not kept
     - not kept
     - 0
     - 291 router markers at the tower pins
     - not kept
     - routing.rst
   * - first whole sign-off, ASAP7
     - 38189fe
     - GDS, SIGNOFF FAIL
     - +0.068
     - 0
     - +0.0083
     - 0
     - 127 (M6.W.2)
     - 3,945
     - signoff_first_pass.rst
   * - first whole sign-off, IHP
     - 38189fe
     - GDS, SIGNOFF FAIL (record only)
     - +0.672
     - 0
     - +0.052
     - 0
     - 0
     - 631,591
     - signoff_first_pass.rst
   * - recorded sign-off, ASAP7
     - 5d11860
     - GDS, SIGNOFF PASS
     - +0.094
     - 0
     - +0.0098
     - 0
     - 0
     - 3,972
     - signoff_first_pass.rst
   * - recorded sign-off, IHP
     - 5d11860
     - GDS, SIGNOFF PASS
     - +0.623
     - 0
     - +0.037
     - 0
     - 0
     - 619,710
     - signoff_first_pass.rst
   * - final sign-off with own checks, ASAP7
     - 4c99b4b
     - GDS, SIGNOFF PASS
     - +0.094
     - 0
     - +0.0098
     - 0
     - 0
     - 3,972
     - signoff_first_pass.rst
   * - final sign-off with own checks, IHP
     - 4c99b4b
     - GDS, SIGNOFF PASS
     - +0.623
     - 0
     - +0.037
     - 0
     - 0
     - 619,710
     - signoff_first_pass.rst
   * - hold and setup fixes, ASAP7, ``signoff run --only slack,clocks,electrical``
     - d1da384
     - GDS
     - +0.076
     - 0
     - +0.0064
     - 0
     - not run
     - not read
     - closure.rst
   * - recorded sign-off after closure, ASAP7
     - 56b00af
     - GDS, SIGNOFF PASS
     - +0.076
     - 0
     - +0.0064
     - 0
     - 0
     - 3,890
     - closure.rst
   * - recorded sign-off after closure, IHP
     - 56b00af
     - GDS, SIGNOFF PASS
     - +0.643
     - 0
     - +0.034
     - 0
     - 0
     - 619,327
     - closure.rst
   * - release 1.0, ASAP7, ``--release``
     - 3d275dc
     - GDS, SIGNOFF PASS
     - +0.076
     - 0
     - +0.0064
     - 0
     - 0
     - 3,890
     - release_1_0.rst
   * - release 1.0, IHP, ``--release``
     - 3d275dc
     - GDS, SIGNOFF PASS
     - +0.643
     - 0
     - +0.034
     - 0
     - 0
     - 619,327
     - release_1_0.rst
   * - DRC draws 2 to 17, ASAP7, ``--only drc --seed N``
     - layout of 3d275dc
     - GDS
     - not run
     - not run
     - not run
     - not run
     - 0 in each
     - not read
     - release_1_0.rst

   * - first ECO sign-off, ASAP7, shared logic matched by synthesis names
     - working build before d15443a
     - GDS, power and IR drop in error
     - not read
     - not read
     - not read
     - not run
     - not run
     -
     - eco_1_1.rst
   * - ECO sign-off with unescaped names, ASAP7 and IHP
     - working build before 6a2dbf7
     - GDS, parasitics failed (94 and 98 nets)
     - not read
     - not read
     - -0.078 (IHP, mask scan link)
     - not run
     - not run
     -
     - eco_1_1.rst
   * - recorded sign-off of release 1.1, ASAP7 ECO
     - f5f2672
     - GDS, SIGNOFF PASS
     - +0.076
     - 0
     - +0.0096
     - not read
     - 0
     - 3,942
     - eco_1_1.rst
   * - recorded sign-off of release 1.1, IHP ECO
     - f5f2672
     - GDS, SIGNOFF OPEN (cells added over the goal)
     - +0.567
     - 0
     - +0.036
     - not read
     - 0
     - 627,095
     - eco_1_1.rst
   * - ECO with the masking gates free in global placement, ASAP7 and IHP
     - working build before f464840
     - placement (``eco_3_place``)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     -
     - eco_1_1_1.rst
   * - ECO leaf buffers and places, IHP, six variants
     - working build before f464840
     - routed (flow variant ``try``)
     - +0.646 to +0.648
     - 0
     - +0.047
     - not read
     - not run
     -
     - eco_1_1_1.rst
   * - ECO sign-off with ``sg13g2_buf_8`` on every new leaf, IHP, stopped
     - working build before f464840
     - GDS, sign-off stopped after 11 checks had passed
     - +0.644 (flow)
     - 0
     - +0.047 (flow)
     - not read
     - not run
     -
     - eco_1_1_1.rst
   * - ECO sign-off of release 1.1.1, ASAP7 ECO, working build
     - f464840
     - GDS, SIGNOFF FAIL (record only)
     - +0.076
     - 0
     - +0.0095
     - not read
     - 0
     - 3,943
     - eco_1_1_1.rst
   * - ECO sign-off of release 1.1.1, IHP ECO, working build
     - f464840
     - GDS, SIGNOFF FAIL (record, and the pending row of a goal now met)
     - +0.636
     - 0
     - +0.034
     - not read
     - 0
     - 626,567
     - eco_1_1_1.rst
   * - DRC draws 2 to 13, ASAP7 ECO of release 1.1.1, ``--only drc --seed N``
     - layout of f464840
     - GDS
     - not run
     - not run
     - not run
     - not run
     - 0 in each
     - not read
     - eco_1_1_1.rst
   * - recorded sign-off of release 1.1.1, ASAP7 ECO
     - 97d00b1
     - GDS, SIGNOFF PASS
     - +0.076
     - 0
     - +0.0095
     - not read
     - 0
     - 3,943
     - release_1_1_1.rst
   * - recorded sign-off of release 1.1.1, IHP ECO
     - 97d00b1
     - GDS, SIGNOFF PASS
     - +0.636
     - 0
     - +0.034
     - not read
     - 0
     - 626,567
     - release_1_1_1.rst
   * - release run of 1.1.1, four levels with the release bars
     - 7ed9b6b
     - GDS, SIGNOFF PASS on all four
     - +0.076 / +0.636 (ECO levels)
     - 0
     - +0.0095 / +0.034 (ECO levels)
     - not read
     - 0
     - 3,943 / 626,567 (ECO levels)
     - release_1_1_1.rst
   * - recorded baseline of release 1.2, ASAP7
     - 4f1582f
     - GDS, SIGNOFF PASS
     - +0.069
     - 0
     - +0.0084
     - not read
     - 0
     - 3,964
     - power_1_2.rst
   * - recorded baseline of release 1.2, IHP
     - 4f1582f
     - GDS, SIGNOFF PASS
     - +0.418
     - 0
     - +0.068
     - not read
     - 0
     - 630,446
     - power_1_2.rst
   * - register-file gates, both builds, ``--only power,slack,electrical,clocks``
     - 9fb1308
     - GDS, power 12.540 / 77.086 mW
     - +0.064 / +0.625
     - 0
     - +0.010 / +0.060
     - not read
     - not run
     - not read
     - power_1_2.rst
   * - clock tree without the largest buffers, both builds, ``--only power,slack,electrical,clocks``
     - 4c52c91 (ASAP7), 083915c (IHP)
     - GDS, power 11.622 / 68.898 mW
     - +0.076 / +0.608
     - 0
     - +0.010 / +0.063
     - not read
     - not run
     - not read
     - power_1_2.rst
   * - IHP leaves of sg13g2_buf_4, ``--only power,slack,electrical,clocks``
     - df8822f
     - GDS, power 62.793 mW
     - +0.605
     - 0
     - +0.064
     - not read
     - not run
     - not read
     - power_1_2.rst
   * - ASAP7 leaves of BUFx4f, ``--only power,slack,electrical,clocks``
     - 4c52c91 + leaf buffers up to BUFx5
     - GDS, power 11.520 mW, not taken
     - +0.072
     - 0
     - +0.010
     - not read
     - not run
     - not read
     - power_1_2.rst
   * - recorded sign-off of release 1.2, ASAP7
     - df8822f
     - GDS, SIGNOFF PASS
     - +0.076
     - 0
     - +0.0101
     - not read
     - 0
     - 3,898
     - release_1_2.rst
   * - recorded sign-off of release 1.2, IHP
     - df8822f
     - GDS, SIGNOFF PASS
     - +0.605
     - 0
     - +0.064
     - not read
     - 0
     - 605,520
     - release_1_2.rst
   * - release run of 1.2, both levels with the release bars
     - 2806c0d
     - GDS, SIGNOFF PASS on both
     - +0.076 / +0.605
     - 0
     - +0.0101 / +0.064
     - not read
     - 0
     - 3,898 / 605,520
     - release_1_2.rst
   * - DRC draws 2 to 12, ASAP7 layout of release 1.2, ``--only drc --seed N``
     - layout of df8822f
     - GDS
     - not run
     - not run
     - not run
     - not run
     - 0 in each
     - not read
     - release_1_2.rst
   * - trial of the 1.1 GHz speed grade, 1.0 GHz flow at 0.9 ns, ``--only power,slack,electrical,clocks``
     - 9a7249e
     - GDS, 4 of 4 groups passed
     - +0.070
     - 0
     - +0.0099
     - not read
     - not run
     - not read
     - speed_grade_1_3.rst
   * - IHP tree with larger buffers above the leaves, ``--only power,slack,electrical,clocks``, not taken
     - 8d8e5cf + ``clock_tree_1_3/ihp_upper_levels.diff``
     - GDS, 4 of 4 groups passed
     - +0.454
     - 0
     - +0.055
     - not read
     - not run
     - not read
     - clock_tree_1_3.rst
   * - speed grade with a stream-input lead of 10 ps, ``--only power,slack,electrical,clocks``
     - 703ec14 + ``PORT_CLOCK_LEAD = 10``
     - GDS, 4 of 4 groups passed
     - +0.060
     - 0
     - +0.0071
     - not read
     - not run
     - not read
     - speed_grade_1_3.rst
   * - recorded sign-off of release 1.3, the three levels (ASAP7 / grade / IHP)
     - 9432b89
     - GDS, SIGNOFF PASS on the three
     - +0.076 / +0.060 / +0.605
     - 0
     - +0.0101 / +0.0071 / +0.064
     - not read
     - 0
     - 3,898 / 3,900 / 605,520
     - release_1_3.rst
   * - release run of 1.3, the three levels with the release bars (ASAP7 / grade / IHP)
     - 3b2b01e
     - GDS, SIGNOFF PASS on the three
     - +0.076 / +0.060 / +0.605
     - 0
     - +0.0101 / +0.0071 / +0.064
     - not read
     - 0
     - 3,898 / 3,900 / 605,520
     - release_1_3.rst
   * - DRC draws 2 to 13, speed grade's layout of release 1.3, ``--only drc --seed N``
     - layout of 9432b89
     - GDS
     - not run
     - not run
     - not run
     - not run
     - 0 in each
     - not read
     - release_1_3.rst
   * - first layouts with spares, ``--only power,slack,electrical,clocks`` (ASAP7 / grade / IHP)
     - 3e271ce
     - GDS; IHP missed its setup goal of +0.51 ns
     - +0.0727 / +0.1090 / +0.491
     - 0
     - +0.0095 / +0.0086 / +0.053
     - not read
     - not run
     - 3,974 / 3,966 / not read
     - release_1_4.rst
   * - IHP with the setup repair's margin at 0.9 ns, same checks
     - ff4d045
     - GDS
     - +1.197
     - 0
     - +0.054
     - not read
     - not run
     - 620,200
     - release_1_4.rst
   * - recorded sign-off of revision A of release 1.4, working build (ASAP7 / grade / IHP)
     - ff4d045
     - GDS, SIGNOFF PASS on the three
     - +0.0727 / +0.1090 / +1.197
     - 0
     - +0.0095 / +0.0086 / +0.054
     - not read
     - 0
     - 3,974 / 3,966 / 620,200
     - release_1_4.rst
   * - metal-only change, first tables, ``--only equiv`` on IHP
     - 61a895b
     - revision B layout; equivalence failed on 33 registers
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - metal_eco_1_4.rst
   * - first sign-off of ``pum_sg13g2_metal_eco``, stopped after the electrical check failed
     - 64885de
     - revision B layout; ``rebuffer9755/X`` drove 9 inputs against 8
     - +1.197
     - 0
     - not read
     - not read
     - not run
     - not read
     - metal_eco_1_4.rst
   * - recorded sign-off of revision B of release 1.4, working build (ASAP7 / grade / IHP)
     - 3061441
     - GDS, SIGNOFF PASS on the three
     - +0.0726 / +0.1090 / +1.197
     - 0
     - +0.0095 / +0.0086 / +0.054
     - not read
     - 0
     - 3,974 / 3,966 / 620,200
     - metal_eco_1_4.rst
   * - release run of 1.4, the six levels with the release bars (ASAP7 A / B, grade A / B, IHP A / B)
     - 0d5ea2c
     - GDS, SIGNOFF PASS on the six
     - +0.0727 / +0.0726, +0.1090 / +0.1090, +1.197 / +1.197
     - 0
     - +0.0095, +0.0086, +0.054 (both revisions)
     - not read
     - 0
     - 3,974, 3,966, 620,200 (both revisions)
     - release_1_4.rst
   * - DRC draws on the four ASAP7 layouts of release 1.4, seeds 2 to 15, 20 and 21 (6 to 15 a layout), ``--only drc --seed N``
     - layouts of 0d5ea2c
     - GDS
     - not run
     - not run
     - not run
     - not run
     - 0 in each
     - not read
     - release_1_4.rst
   * - ``pum_asap7_compact`` attempt 1, the 1.0 GHz build's settings at side 91.26 um
     - e6023b9
     - routed, sign-off stopped after timing
     - +0.0709
     - 0
     - +0.0089
     - 0
     - 0 router markers
     - not read
     - compact_1_5.rst
   * - ``pum_asap7_compact`` attempts 2 to 4 and trials: derived regions, corner channel, fitted layer parasitics, margins
     - 745bba5 and the working settings of the record
     - global route; attempt 4 routed
     - +0.0730 (attempt 4, sign-off)
     - 0
     - +0.0078 (attempt 4)
     - 1 track (attempt 4)
     - 0 router markers (attempt 4)
     - not read
     - compact_1_5.rst
   * - ``pum_asap7_compact`` final, margins from the correlation, ``signoff run`` of the level
     - e6a9c42
     - GDS
     - +0.0834
     - 0
     - +0.0057
     - 0
     - 0
     - 3,922
     - compact_1_5.rst
   * - slack correlation of the flow's timer with sign-off, platform and fitted tables, on release 1.4's ``pum_asap7`` and the derivative
     - 493a755
     - reports
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - compact_1_5.rst
   * - release run of release 1.5, ``make signoff SIGNOFF_ARGS=--release`` from an empty build folder, seven levels and the own checks
     - fe6ca97
     - GDS, sign-off of seven levels
     - +0.0727, +0.109, +1.197, +0.0834 (revision A and the compact one)
     - 0
     - +0.0095, +0.0086, +0.054, +0.0057
     - not read
     - 0 in each
     - 3,974, 3,966, 620,200, 3,922
     - release_1_5.rst
   * - trials a0 to a3 of the clock balance and port-register schedule, on release 1.5's RTL, ``pum_asap7`` and ``pum_sg13g2`` (a3 also the grade and the derivative)
     - 76c10e3 (a3)
     - GDS, sign-off timing of a3
     - +0.0884, +0.026, +0.672, +0.0832 (a3)
     - 0
     - +0.0049, +0.0053, +0.028, +0.0039 (a3)
     - not read
     - not run
     - not read
     - revision_c_1_6.rst
   * - revision C, attempts c1 (margins of the trials) and c2 (derived margins), four levels
     - a7c0d38 (c1); c2 with 788e62f's margins, IHP at 0.64 ns, without the passes of 5234c4f
     - GDS, ``signoff run`` of each level
     - c1: +0.0947, +0.0308, +0.904, +0.0903
     - 0
     - c1: +0.0047, +0.0054, +0.022, +0.0045
     - 0
     - 0 in each
     - c1: 3,925, 3,970, 613,977, 3,960
     - revision_c_1_6.rst
   * - revision C final, balance in passes, ``signoff run --record`` of the four levels
     - 788e62f
     - GDS, sign-off of four levels
     - +0.0825, +0.0276, +0.877, +0.0873
     - 0
     - +0.0044, +0.0026, +0.017, +0.0039
     - 0 (IHP 1 track)
     - 0 in each
     - 3,917, 3,957, 612,587, 3,960
     - revision_c_1_6.rst
   * - release run of release 1.6, ``make signoff SIGNOFF_ARGS=--release`` from an empty build folder, four levels and the own checks
     - 0a9e354
     - GDS, sign-off of four levels
     - +0.0825, +0.0276, +0.877, +0.0873
     - 0
     - +0.0044, +0.0026, +0.017, +0.0039
     - 0 (IHP 1 track)
     - 0 in each
     - 3,917, 3,957, 612,587, 3,960
     - release_1_6.rst
   * - stuck-at patterns of ``pum_asap7``, random patterns alone: full-set test coverage 89.9%
     - generator before 5375934
     - patterns of the final netlist of release 1.6
     - not timed
     -
     -
     -
     - not run
     -
     - test_1_7.rst
   * - stuck-at patterns of ``pum_asap7``, SAT search and proofs (t1): 98.911%; chain test from known first states (t2): 99.974%
     - generator before 5375934
     - patterns of the final netlist of release 1.6
     - not timed
     -
     -
     -
     - not run
     -
     - test_1_7.rst
   * - stuck-at patterns of the four builds (t4): full-set test coverage 99.974%, 99.970%, 99.969% and 99.971%
     - 5375934
     - patterns of the final netlists of release 1.6
     - not timed
     -
     -
     -
     - not run
     -
     - test_1_7.rst
   * - DRC draws by seed on the three final ASAP7 layouts, seeds 10 to 12 and 28 run, 22 to 27 stopped after their draw: every window of the L read on each
     - 7ff1098
     - sign-off DRC of the final GDS
     - not timed
     -
     -
     -
     - 0 in each complete draw
     -
     - release_1_7.rst
   * - release run of release 1.7, ``make signoff SIGNOFF_ARGS=--release`` from an empty build folder, four levels and the own checks with the pattern sets
     - 85c2268
     - GDS, sign-off of four levels
     - +0.0825, +0.0276, +0.877, +0.0873
     - 0
     - +0.0044, +0.0026, +0.017, +0.0039
     - 0 (IHP 1 track)
     - 0 in each
     - 3,917, 3,957, 612,587, 3,960
     - release_1_7.rst
   * - the four levels' final layouts recorded again, ``signoff run --record``
     - 85c2268, working build
     - GDS, sign-off of four levels
     - +0.0825, +0.0276, +0.877, +0.0873
     - 0
     - +0.0044, +0.0026, +0.017, +0.0039
     - 0 (IHP 1 track)
     - 0 in each
     - 3,917, 3,957, 612,587, 3,960
     - release_1_7.rst
   * - ``make signoff`` after the interface text and the crossing reason changed, on a new machine from an empty build folder
     - 6b0d94c
     - GDS, sign-off of four levels
     - +0.0825, +0.0276, +0.877, +0.0873
     - 0
     - +0.0044, +0.0026, +0.017, +0.0039
     - 0 (IHP 1 track)
     - 0 in each
     - 3,917, 3,957, 612,587, 3,960
     - interface_text.rst
