Release 1.7
===========

Release 1.7 adds stuck-at manufacturing test to the four levels of release 1.6, revision C:
a full and an embedded pattern set for each build's final netlist, made by the project's own
generator and checked apart from it (record "Manufacturing test, release 1.7",
``runs/test_1_7.rst``). No RTL, constraint, floorplan or flow setting changed, and the four
layouts are release 1.6's.

Lock
----

The lock holds the main bench ``tb/pum_tb.sv`` and ``tests/cases/framing_counts.hex`` again,
in their release 1.6 form, beside the other benches, the test inputs and the four limits files;
its open-item list keeps the one row ``*``. The project's files equal them, and ``tb/pending``
holds no row. The two new benches of the pattern checks, ``tb/pum_pattern_tb.sv`` and
``tb/pum_inject_tb.sv``, are not in the lock. ``signoff lock`` passed at every commit of this
release that was run (LOCK PASS).

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of 85c2268 with an empty build folder
(``/var/cache`` link, empty ``HOME``) rebuilt the four layouts, signed off the four levels side
by side and ran the own checks of every level, the pattern sets included, in 7,247 s (120 min
47 s), and ended without an error from make. The recording sign-off runs below, and for its
first half hour two CI runs, ran beside it. Every level gave SIGNOFF PASS with the release bars,
every goal met and the record check within its bounds, and nothing is on the open-item list.
The four final DEF files are release 1.6's byte for byte, and so are the final netlists that the
patterns were made from (against release 1.6's release run).

A first release run with ``SIGNOFF_ARGS="--release --record"`` stopped at the sign-off of each
level with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run
of your own``, since the sign-off command records only in a run of its own. It was stopped and
the release run above started again from an empty build folder.

.. list-table:: Sign-off excerpt of the release run
   :header-rows: 1

   * - level
     - verdict
     - goals, record
     - setup, hold, power
     - final DEF (SHA-256, first 12)
   * - ``pum_asap7``
     - SIGNOFF PASS pum_asap7: 28 passed
     - goals 6 of 6, record 19 of 19
     - +82.5 ps, +4.4 ps, 11.661 mW
     - 125efd88a2d1, release 1.6's
   * - ``pum_asap7_1g1``
     - SIGNOFF PASS pum_asap7_1g1: 28 passed
     - goals 5 of 5, record 19 of 19
     - +27.6 ps, +2.6 ps, 12.718 mW
     - b963eff5f842, release 1.6's
   * - ``pum_sg13g2``
     - SIGNOFF PASS pum_sg13g2: 29 passed
     - goals 6 of 6, record 19 of 19
     - +0.877 ns, +17.2 ps, 63.721 mW
     - bab39130b518, release 1.6's
   * - ``pum_asap7_compact``
     - SIGNOFF PASS pum_asap7_compact: 28 passed
     - goals 5 of 5, record 19 of 19
     - +87.3 ps, +3.9 ps, 11.561 mW
     - 1b18f392772d, release 1.6's

Mutants and coverage with the release bars: 29 of 30 mutants and 19 of 20 control mutants
caught on every level (bars 26 and 14), 100% of lines and 99.2% of branches.

The own checks passed on every level: the four-state reset check in 8 runs, the gating check
(16 benches), the floorplan checks of the four placed layouts (20 or 21 items each), the clock
reports at three corners, the scan shift through every chain of the four final netlists (9
chains, 6,559 flops), the Vt mix of the three ASAP7 layouts (SLVT on 0.9%, 2.2% and 3.6% of the
logic cells), ``TopMetal2`` of the IHP layout, equal latency (14 cycles), both layer fits made
again from release 1.4's layouts, rebuilt from fe6ca97, equal to the committed files byte for
byte, the views with the notch check and the pin order, the models against sign-off (120 rows
each, none optimistic), and the manufacturing test below.

Record
------

The final layouts are release 1.6's, whose figures ``runs/signoff.csv`` holds from the
recorded runs of release 1.6. They were recorded again with ``signoff run signoff/LEVEL.toml
--record --out build/so17/LEVEL -j 2`` on the working build, whose final DEF files are the same
bytes, beside the release run: each level gave SIGNOFF PASS (27, 27, 28 and 27 passed, record
not applicable in a recording run), and ``runs/signoff.csv`` came out byte for byte as it was, so
no figure moved. A first set of these runs was stopped part-way, to keep the machine's memory
for the release run's four sign-off runs.

Manufacturing test in the release run
-------------------------------------

``make test-patterns``, started by the own checks beside their other steps, made both pattern
sets of the four final netlists side by side at 4 threads each, in 1,878 to 1,946 s a build
under the load of the release run, and ran their checks. Every check passed on every build:

.. list-table::
   :header-rows: 1

   * - figure
     - ``pum_asap7``
     - ``pum_asap7_1g1``
     - ``pum_sg13g2``
     - ``pum_asap7_compact``
   * - test coverage, full set (goal 99%)
     - 99.974%
     - 99.970%
     - 99.969%
     - 99.971%
   * - fault coverage, full set
     - 93.261%
     - 93.246%
     - 94.918%
     - 95.740%
   * - test coverage, embedded set
     - 95.476%
     - 95.516%
     - 96.372%
     - 95.531%
   * - patterns, full and embedded
     - 2,635, 2,598
     - 2,576, 2,535
     - 2,455, 2,439
     - 2,552, 2,605
   * - test time, full and embedded
     - 21.37, 21.07 ms
     - 20.89, 20.56 ms
     - 79.64, 79.12 ms
     - 20.70, 21.13 ms
   * - boundary faults
     - 8,357
     - 8,311
     - 7,349
     - 8,373
   * - serial simulation, both sets
     - PASS
     - PASS
     - PASS
     - PASS
   * - parities, 6,559 cells
     - PASS
     - PASS
     - PASS
     - PASS
   * - detection check, 3,000 a set
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS
   * - fault universe, both sets
     - 199,192
     - 200,048
     - 214,742
     - 196,858
   * - redundancy claims proven again
     - 10,832
     - 10,887
     - 634
     - 5,784

The classes, causes, attempts and the checks' bad inputs are in the record "Manufacturing test,
release 1.7" (``runs/test_1_7.rst``).

CI
--

``.ci/run`` on a clean clone of 85c2268 with an empty ``HOME``, beside the release run's flows:
15 steps passed, 0 failed, in 14.7 min. The new step, ``make ci-patterns`` on the 1.0 GHz
build's placed netlist (the generator's selftest, a short run of 468 random patterns, their
serial simulation, parities and fault universe, and the bad input of every pattern check), took
5.2 min; it started only after the early sign-offs. At 4f29eda it starts right after that
build's placement, and ``.ci/run`` on a clean clone of 4f29eda, beside the release run's own
checks, passed 15 of 15 in 13.3 min, the step in 5.3 min. On a clean clone of f0e9f9b, with the
machine otherwise idle, it passed 15 of 15 in 10.5 min, the step in 4.1 min. Release 1.6's CI
took 11.0 min for 14 steps.

Hand-off
--------

After the release run, the release clone was brought to 4f29eda, which changes documents and
the order of CI's steps only, so that the hand-off carries the integration notes with the test
protocol. ``make handoff-manifest HANDOFF_MANIFEST=build/views/handoff_manifest_1_7.txt`` then
wrote each of the four sets of views a second time and found every checksum equal
(``views-repeat`` PASS, 12 views in each set), made every build's pattern sets a second time,
side by side at 4 threads, and found all 10 files of each byte for byte equal
(``patterns-repeat`` PASS: both STIL files, both fault lists, both masked-bit lists, the chains
file, the boundary faults and both summaries), and listed 112 files with their SHA-256 in
1,189 s. The 48 view files are release 1.6's byte for byte (against its hand-off manifest); the
40 pattern files and ``doc/integration.rst`` are new. By the first 12 digits of their SHA-256:

.. list-table::
   :header-rows: 1

   * - set
     - ``embedded.stil``
     - ``full.stil``
     - ``summary.txt``
     - ``almere_pum.lef``
   * - ``pum_asap7``
     - bfd55dd82e90
     - 553df9dee764
     - cffe63ba8032
     - a61307b46199
   * - ``pum_asap7_1g1``
     - b92e26635c43
     - 65e30ddc6eab
     - 94a7964a4e87
     - a61307b46199
   * - ``pum_sg13g2``
     - 4cfd560896d3
     - 1fd2d93367d8
     - f5606a82afc9
     - 6c5856249839
   * - ``pum_asap7_compact``
     - 2fe5b2546e97
     - cbefc8e636a3
     - a4b24cfb3fbb
     - 6ca161511eaa

The IHP abstract is release 1.6's, whose change from release 1.5's the release notes read
(Almere-PUM release notes, section Release 1.7). The integration notes in the hand-off are
4f29eda's. A later commit corrected one line of them, which named the release run's command with
``--record``; the release run was made with ``--release`` alone.

DRC windows
-----------

Sign-off's ASAP7 deck reads a draw of 36 of the die's 100 windows in each run and favours
windows with more wires. Release 1.6 had read, over nine draws of each final ASAP7 layout, 73,
74 and 74 of the L's 75 windows (record "Revision C, release 1.6"). Release 1.7 drew further
seeds on the same layouts, which are the final layouts of this release byte for byte, with
``signoff run signoff/LEVEL.toml --only drc --seed N --out build/drc17/LEVEL_seedN -j 2`` on the
working build:

- Seeds 10 and 11 on every layout and 12 on ``pum_asap7`` and the grade ran to their end, 927 to
  1,734 s each. ``pum_asap7``'s seed 11 read window 23.
- Seeds 22 to 27 on each layout were started and stopped once their 36 clips were written
  (``make drc-windows`` on the clips), since none held window 00, the corner window of the L
  that no draw had read.
- Seed 28 held window 00 on all three layouts and ran to its end (970 to 1,033 s).

Every draw that ran to its end passed with no violation. ``make drc-windows DRC_FOLDERS=...``
over the recorded run of release 1.6 and every complete draw of each layout:

.. list-table::
   :header-rows: 1

   * - layout
     - complete draws
     - windows read, of the L's 75
     - windows of the die not read (row, column)
   * - ``pum_asap7``
     - 13 (recorded run, seeds 2 to 12, 28)
     - 75
     - 50, 51, 53, 54, 60 to 64, 70 to 74, 80 to 83, 90 to 93, all in the notch
   * - ``pum_asap7_1g1``
     - 13 (recorded run, seeds 2 to 12, 28)
     - 75
     - the same
   * - ``pum_asap7_compact``
     - 12 (recorded run, seeds 2 to 11, 28)
     - 75
     - 50, 51, 54, 60 to 64, 70 to 74, 80 to 83, 90 to 93, all in the notch

Every window of the L has been read at least once on each ASAP7 layout, and no draw found a
violation.
