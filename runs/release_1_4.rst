Release 1.4
===========

Release 1.4 rebuilds the three levels of release 1.3 as revision A, with 40 spare-cell groups and the register ``REVISION``, and adds revision B of each, a metal-only change of the revision A layout (``runs/metal_eco_1_4.rst``). Six levels are signed off: ``pum_asap7``, ``pum_asap7_1g1`` and ``pum_sg13g2`` (revision A) and ``pum_asap7_metal_eco``, ``pum_asap7_1g1_metal_eco`` and ``pum_sg13g2_metal_eco`` (revision B).

Lock
----

The limits of the three revision B levels were taken from the lock byte for byte, and each equals the limits of the revision A level below it. The project's open-item list, ``tb/pending``, holds no row. ``signoff lock`` passes on every level.

Changes to the bench and the test inputs
----------------------------------------

The bench and the test inputs are out of the lock for this release, because ``REVISION`` changes the response at 0x014. Every change to ``tb/`` and ``tests/``:

- ``tb/pum_tb.sv``: the expected ``REVISION`` value, ``{PUM_BUILD, 1, 4, 0}``, from the define that the bench takes from the level's design description, so each level expects its own value.
- ``tb/pum_tb.sv``, ``access_fails``: a read of 0x014 ends without ``apb_pslverr`` and a write ends with it, as for every read-only register. Up to release 1.3 both ended with it.
- ``tb/pum_tb.sv``, ``check_read_data``: every read of 0x014 that ends without error must return the level's value.
- ``tb/pum_tb.sv``, the run ``registers``: a group that reads 0x014, writes its complement, reads it again, writes 0 and all ones, and reads it, on every level. It draws no random number, so the stimulus after it is unchanged.
- ``tb/pum_tb.sv``: one comment of ``check_other_addresses`` names 0x010 and 0x014.
- ``tb/README.rst``: the runs ``registers`` and ``mask_window``, the expectations changed in release 1.4, and the runs of release 1.4 with their fault results.
- ``tests/cases/``: no change. The vector files hold no access to 0x014, and ``model/make_cases.py --check`` passes.
- ``tests/cases/faults/``: three new bad inputs for the new checks, ``missing_spare_group_def.py``, ``unconstrained_odb.tcl`` and ``held_wire_def.py`` (``doc/checks.rst``).

Every other check of the bench is as it was. Revision B's bench, model, test inputs and interface text are patches in ``eco/`` applied to a copy, and revision A's files are not changed by them.

Revision A
----------

Synthesis takes the build field of ``REVISION`` from the define ``PUM_BUILD`` of each level's design description and keeps the 64 tie cells. The flow sets the ties ``dont_touch`` before the floorplan step (``flow/revision_ties.tcl``), places each pair side by side at the place of the tie that its bit uses, and places the 40 spare groups after global placement, at the free sites nearest their grid points, fixed (``flow/spares.tcl``). The spare flops join the ``clk`` chains by the stitching, which then holds 808 or 809 flops on each ``clk`` chain and 90 on chain 8, 6,557 in all.

The starting utilization was read first, in the floorplan checks of the first layouts with spares, and is within the check's 54% on each build. The outline and the window are release 1.3's.

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7 1.0 GHz
     - ASAP7 1.1 GHz
     - IHP
   * - starting utilization of the L's rows, release 1.3, release 1.4 with the spares
     - 52.1%, 53.0%
     - 52.4%, 53.2%
     - 51.9%, 52.6%
   * - spare cells, their area
     - 520, 53.7 um2
     - 520, 53.7 um2
     - 600, 7,402.8 um2
   * - farthest cell of a group from its grid point
     - 1.76 um
     - 1.98 um
     - 18.44 um
   * - farthest row site of the L from a group
     - 10.01 um
     - 10.05 um
     - 122.31 um
   * - farthest revision tie from its read gate
     - 0.60 um
     - 0.89 um
     - 11.48 um

The first layouts with spares met every bar on ASAP7, and missed the IHP setup goal: ``signoff run --only power,slack,electrical,clocks`` read +0.491 ns against +0.51 ns. The worst path ran from ``u_sort_network.half[0].level[10]`` in the west arm to ``u_sort_network.reduction[1]`` in the corner, the network bus that ``runs/clock_tree_1_3.rst`` names. A layout of the same netlist without the spares read +0.599 ns in a slack-only run, with the same path's data 0.30 ns faster: the spares had shifted the placement, the path's launching register sat 58 um further west, and the repair sized the bus differently. The flow's own extraction read that layout's worst setup at about +0.8 ns, and with sign-off's parasitics loaded the flow's timer read about +0.5 ns (``make setup-classes-sg13g2 SETUP_STAGE=6_final`` with and without ``REPORT_SPEF``), so the repair, working to a margin of 0.05 ns, never reached the path. With the margin at 0.9 ns (commit ff4d045), the same check read +1.197 ns for 64.22 mW, against 63.94 mW before.

Revision A against release 1.3, from the recorded runs of each:

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7 1.0 GHz, 1.3 / 1.4
     - ASAP7 1.1 GHz, 1.3 / 1.4
     - IHP, 1.3 / 1.4
   * - setup
     - +75.9 / +72.7 ps
     - +59.7 / +109.0 ps
     - +0.605 / +1.197 ns
   * - hold
     - +10.1 / +9.5 ps
     - +7.1 / +8.6 ps
     - +64 / +54 ps
   * - power
     - 11.622 / 11.705 mW
     - 12.604 / 12.757 mW
     - 62.793 / 64.219 mW
   * - clock power
     - 2.566 / 2.565 mW
     - 2.786 / 2.855 mW
     - 12.623 / 13.591 mW
   * - placed cells
     - 24,513 / 25,350
     - 24,752 / 25,416
     - 28,157 / 29,939
   * - cell area
     - 3,898 / 3,974 um2
     - 3,900 / 3,966 um2
     - 605,520 / 620,200 um2
   * - utilization, sign-off's figure
     - 41.1 / 41.9%
     - 41.2 / 41.9%
     - 41.9 / 42.9%
   * - wire
     - 122,652 / 122,142 um
     - 122,804 / 123,608 um
     - 1,629,120 / 1,601,473 um
   * - hold buffers (``make hold-report-BUILD``)
     - 347 / 410
     - 283 / 294
     - 362 / 128

By class, release 1.3 against revision A (``make hold-report-BUILD``; stream input, register interface, scan ports, scan links, functional, and on IHP the outputs): ASAP7 45, 43, 9, 24, 226 against 125, 44, 7, 48, 186; the grade 143, 44, 4, 12, 80 against 48, 42, 5, 32, 167; IHP 7, 0, 5, 67, 22, 261 against 8, 0, 2, 65, 43, 10. The scan links of the ASAP7 builds doubled, and the spare flops' links, which span up to a grid pitch, are among them. The other moves follow a rebuilt tree and repair, and their causes were not read. The pictures ``doc/images/pum_BUILD_spares.png`` mark the groups and the tie pairs on the placed layouts.

Equivalence and scan with the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's equivalence of the placed netlists with the RTL (``make eq-BUILD`` in CI) passes with the spare flops present and no exception. In the CI run on d49312b the ASAP7 reference had 6,565 sequential outputs and the placed netlist 6,605: the 40 spare flops appear as 40 more free sequential outputs, whose only load is the next flop's scan input, which ``scan_en`` held at 0 shuts off, so none reaches a compare point. On IHP the checker also let off 80 cells of the placed netlist that only load a net, the 80 antenna diodes. Sign-off's ``equiv`` and ``rtl`` checks of the revision A levels pass with no ``[[retimed]]`` entry or other exception. The scan shift through every chain, spare flops included, and the four-state reset check pass on each build in the own checks (9 chains, 6,557 flops).

Recorded runs
-------------

``signoff run signoff/LEVEL.toml --record`` on the working build gave SIGNOFF PASS on each of the six levels, with every goal met, and wrote ``runs/signoff.csv`` (commit 0d5ea2c). Revision A was recorded on the layouts of ff4d045 and revision B on those of 3061441, whose final DEF files the release run below rebuilt byte for byte.

.. list-table:: Sign-off excerpt of the recorded runs
   :header-rows: 1

   * - level
     - verdict
     - goals
   * - ``pum_asap7``
     - SIGNOFF PASS pum_asap7: 27 passed
     - power_mw 11.705 (at most 12.44), setup_slack_ns 0.072651 (at least 0.055)
   * - ``pum_asap7_metal_eco``
     - SIGNOFF PASS pum_asap7_metal_eco: 28 passed
     - power_mw 11.706, setup_slack_ns 0.072649, cells_added, cells_removed, cells_moved, cells_resized 0, nets_rerouted 18
   * - ``pum_asap7_1g1``
     - SIGNOFF PASS pum_asap7_1g1: 27 passed
     - power_mw 12.757 (at most 13.82)
   * - ``pum_asap7_1g1_metal_eco``
     - SIGNOFF PASS pum_asap7_1g1_metal_eco: 28 passed
     - power_mw 12.758, cells 0, 0, 0, 0, nets_rerouted 17
   * - ``pum_sg13g2``
     - SIGNOFF PASS pum_sg13g2: 28 passed
     - power_mw 64.219 (at most 73.54), setup_slack_ns 1.19682 (at least 0.51)
   * - ``pum_sg13g2_metal_eco``
     - SIGNOFF PASS pum_sg13g2_metal_eco: 29 passed
     - power_mw 64.223, setup_slack_ns 1.196735, cells 0, 0, 0, 0, nets_rerouted 21

The revision B levels pass ``frozen`` against revision A's final DEF, with the ports, pins, pin order, outline, placement, base layers and clock tree kept and the held layers compared net by net, and ``equiv`` against the synthesized revision B RTL with no exception.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of 0d5ea2c with an empty build folder rebuilt the three revision A layouts, made revision B's patched copy, its reference netlists and the three metal-only changes, signed off the revision A levels side by side and then the revision B levels, and ran the own checks of both revisions, in 5,841 s, and exited 0. Every level gave SIGNOFF PASS with the release bars, every goal met and the record check within its bounds, and nothing is on the open-item list: release 1.4 is signed off on the six levels.

.. list-table:: Sign-off excerpt of the release run
   :header-rows: 1

   * - level
     - verdict
     - goals, record, and for revision B frozen
     - final DEF (SHA-256, first 12)
   * - ``pum_asap7``
     - SIGNOFF PASS pum_asap7: 28 passed
     - goals 5 of 5, record 19 of 19
     - 85ee81b82cb4
   * - ``pum_asap7_metal_eco``
     - SIGNOFF PASS pum_asap7_metal_eco: 29 passed
     - goals 9 of 9, record 19 of 19, frozen 17 of 17
     - c56366636e22
   * - ``pum_asap7_1g1``
     - SIGNOFF PASS pum_asap7_1g1: 28 passed
     - goals 4 of 4, record 19 of 19
     - 58a11d59fd4a
   * - ``pum_asap7_1g1_metal_eco``
     - SIGNOFF PASS pum_asap7_1g1_metal_eco: 29 passed
     - goals 8 of 8, record 19 of 19, frozen 17 of 17
     - a7504bc6ca74
   * - ``pum_sg13g2``
     - SIGNOFF PASS pum_sg13g2: 29 passed
     - goals 5 of 5, record 19 of 19
     - 686f87fe8e47
   * - ``pum_sg13g2_metal_eco``
     - SIGNOFF PASS pum_sg13g2_metal_eco: 30 passed
     - goals 9 of 9, record 19 of 19, frozen 15 of 15
     - 5ce3dda9cb2c

The final DEF files are those of the recorded runs byte for byte. The own checks passed on both revisions: the four-state reset check in 12 runs (the three builds' RTL and revision B's patched copy, busy and idle), the gating check of both RTLs, the floorplan checks (revision A's placed layouts, 40 spare groups and 64 ties on each, and revision B's final layouts with every spare of revision A in place), the clock reports, the scan shift through every chain of the six final netlists (9 chains, 6,557 flops), the Vt mix of the four ASAP7 layouts (SLVT 5.2% on the 1.0 GHz build, 6.9% on the grade, the same in both revisions), TopMetal2 of both IHP layouts, equal latency (14 cycles), the views with the notch check, revision B's abstract equal to revision A's byte for byte on each build, and the models against sign-off (120 rows each, none optimistic).

Hand-off
--------

After the release run, ``make handoff-manifest HANDOFF_MANIFEST=build/views/handoff_manifest_1_4.txt`` in the same clone wrote each of the six sets of views a second time and found every checksum equal (``views-repeat`` PASS, 12 views in each set), and listed 114 files with their SHA-256 in 200 s: the six sets, the pin orders, and the reference model with its vectors of each revision, revision B's from the patched copy. The abstracts and GDS files, by the first 12 digits of their SHA-256:

.. list-table::
   :header-rows: 1

   * - set
     - ``almere_pum.lef``
     - ``almere_pum.gds``
   * - ``build/views/pum_asap7``
     - a61307b46199
     - 5b086c029c6d
   * - ``build/views/pum_asap7_metal_eco``
     - a61307b46199
     - ca618a08737f
   * - ``build/views/pum_asap7_1g1``
     - a61307b46199
     - 337e9c27e9cb
   * - ``build/views/pum_asap7_1g1_metal_eco``
     - a61307b46199
     - 61cccaf5581d
   * - ``build/views/pum_sg13g2``
     - e9181507b091
     - ce1fcf231ecb
   * - ``build/views/pum_sg13g2_metal_eco``
     - e9181507b091
     - a2eb0366d7de

The four ASAP7 sets share one abstract, and the two IHP sets another.

DRC windows
-----------

The ASAP7 deck reads 36 of the die's 100 windows in a run. Further draws with ``signoff run signoff/LEVEL.toml --only drc --seed N --out build/drc14/LEVEL_seedN -j 2`` on the working build's layouts each found 0 violations in 12 to 16 minutes (718 to 964 s). Each draw's report gives the sha256 of the DEF that it read, which is the release run's final DEF of that layout (85ee81b82cb4, c56366636e22, 58a11d59fd4a, a7504bc6ca74); the GDS files differ from the release run's only in the date fields of their library and structure headers. ``make drc-windows`` placed their clips with those of the recorded and release runs:

.. list-table::
   :header-rows: 1

   * - layout
     - further draws, seeds
     - windows of the L read
     - windows read of the die's 100
   * - ``pum_asap7``
     - 2, 3, 4, 6 to 15, 20, 21
     - 75 of 75
     - 78
   * - ``pum_asap7_metal_eco``
     - 2, 3, 4, 6, 8, 20, 21
     - 75 of 75
     - 77
   * - ``pum_asap7_1g1``
     - 2, 3, 4, 5, 8, 20
     - 75 of 75
     - 78
   * - ``pum_asap7_1g1_metal_eco``
     - 2, 3, 4, 5, 8, 20
     - 75 of 75
     - 78

Every window of the L is read on each of the four layouts, so each revision of both ASAP7 builds has a full DRC coverage of its L. The windows not read lie in the notch (rows 5 to 9, columns 0 to 4), which holds no layout; the notch windows that the count does name hold only the L's shapes that reach across the notch's edge. The last window of the L to be read was 10 (row 1, column 0, in the west arm). The first 22 draws and the recorded and release runs left it unread on all four layouts; seeds 7 to 15 were then drawn on ``pum_asap7``, where seeds 8 and 15 read it, and seed 8 was drawn on the other three layouts and read it on each. The windows follow the seed: in the seeds drawn on several layouts (2, 3, 4, 8, 20), the placed windows of a draw differ in at most two of its 36 clips, and only between a 1.0 GHz layout and a grade's layout, never between the two revisions of one build. ``make drc-windows`` places a clip by the median centre of its shapes, so a clip at a window's edge may land in its neighbour; whether that or the draw itself makes the difference was not read further. Draws of seed 5 on the 1.0 GHz layouts and of seed 21 on the grade's were stopped unfinished and are not counted. The spares that revision B took on both ASAP7 builds, groups ``c4_r1`` and ``c4_r2``, lie in windows 26 and 36, which every count above includes.

CI
--

``.ci/run`` on a clean clone of d49312b with an empty ``HOME`` passed 11 of 11 steps in 1,070 s, beside the first wave of the release run and the own checks on the working build, which shared the machine's cores:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - model tests, vector files
     - 0.0, 0.0
   * - ``pum_asap7``, ``pum_sg13g2``, ``pum_asap7_1g1``: lock, design, bench, mutants, coverage
     - 2.8, 2.7, 2.9
   * - revision B's patched copy, its model tests and vector files
     - 0.0
   * - ``pum_asap7_metal_eco``: lock, design, bench (the patched bench)
     - 1.4
   * - the three builds through placement, with the checks of constraints, unconstrained endpoints, supplies and floorplan, and equivalence
     - 4.1
   * - early sign-off of the placed layouts, ``pum_asap7``, ``pum_sg13g2``, ``pum_asap7_1g1``
     - 1.5, 0.6, 1.7

On the release's records, a clean clone of 9d3b3d1 passed 11 of 11 in 1,066 s, beside two DRC draws: 3.3, 3.0 and 3.2 minutes for the revision A levels, 1.3 for the revision B bench, 3.7 for the flow and 1.3, 0.5 and 1.3 for the early sign-off.

An earlier run on a clean clone of f5d4538, which ran revision B's mutants and coverage in CI as well, passed 11 of 11 in 1,277 s beside three sign-off runs. The revision B step was then cut to the bench, since the sign-off runs of the revision B levels run its mutants and coverage, and CI must stay within 20 minutes.
