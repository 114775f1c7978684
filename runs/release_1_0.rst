Release 1.0
===========

Release 1.0 is commit 3d275dc. It was cloned into an empty folder beside the working
checkout, so that sign-off's lock check could compare the specification's limits, and the
clone's empty build folder was filled by one command::

    make signoff SIGNOFF_ARGS=--release

It synthesized both builds, ran the flow to GDS, signed off both levels whole with the
release bars and ran ``make signoff-own``. It took 33 minutes 5 seconds of wall time at the
flow's four threads, with a peak of 4.4 GB, and exited 0.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passed
     - not applicable
   * - ``pum_asap7``
     - SIGNOFF PASS, release bars
     - 28
     - frozen, macros, antenna, rebuilt, levels, faults
   * - ``pum_sg13g2``
     - SIGNOFF PASS, release bars
     - 29
     - frozen, macros, rebuilt, levels, faults

The checks that did not apply, with sign-off's reasons: the configuration freezes nothing;
the layout holds no macro, and no level is a hardened block; no view is listed for
``[[rebuilt]]``; ASAP7's kit has no antenna rules; no ``[[fault]]`` of the project's own is
listed. ``signoff/pending`` is empty, and nothing was open. The record check passed 19 of 19
items on each level against ``runs/signoff.csv`` of the recorded run of 56b00af. The only
figure that differed is power, 12.319 mW against 12.338 mW on ASAP7 and 75.052 mW against
75.019 mW on IHP. The bench file changed between the two runs (the flush at the end of
``resets``), and power comes from the activity of its run ``workload``; the difference was
not traced further.

Last lines of each level::

    figures: bench_latency_cycles=14 bench_cycles_per_ring=1 ... cell_area_um2=3889.8
      wire_length_um=1.1658e+05 power_mw=12.319 period_ns=1 setup_slack_ns=0.075688
      hold_slack_ns=0.006354 ...
    SIGNOFF PASS pum_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: bench_latency_cycles=14 bench_cycles_per_ring=1 ... cell_area_um2=6.1933e+05
      wire_length_um=1.5296e+06 power_mw=75.052 period_ns=6 setup_slack_ns=0.64272
      hold_slack_ns=0.034166 ...
    SIGNOFF PASS pum_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Mutants: 29 of 30 over all modules and 19 of 20 in control logic on each level, with one
more control mutant proved equivalent. Coverage: 258 of 258 lines and 110 of 111 branches.
The other figures are in the README's table.

Own checks
----------

``make signoff-own`` passed every check on the release layouts::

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

Layouts
-------

The final DEF files of the release run are those of the recorded run and of the working
build, byte for byte:

.. list-table::
   :header-rows: 1

   * - build
     - ``6_final.def``, SHA-256
   * - ASAP7
     - ``8c8d00e2c3c00e4fc33b104ba2470817b9d5f9366331c3ea31fc2afd42688e6a``
   * - IHP SG13G2
     - ``077a343288d95e4b7fb941a141b6d41212b8a2f7a986fcbe68ad4d31c1986a0f``

ASAP7 DRC windows
-----------------

Sign-off's ASAP7 deck reads 36 of the die's 100 windows in a run, drawn by the run's seed,
and its report says so in a note without naming the windows. To read every window, the DRC
check ran on the same layout (the working build, with the DEF above) with 16 more seeds,
each with its own output folder, two at a time on three threads each::

    signoff run signoff/pum_asap7.toml --only drc --seed N --out build/drc/seedN -j 3    (N = 2 to 17)

Every draw passed with 0 violations (and 15,550 to 17,024 markers in the rules that stock
blocks break too, which sign-off does not judge). Each draw took 6.5 to 9 minutes.

Each run leaves one GDS clip for each window that it read. ``scripts/drc_windows.py``
(``make drc-windows DRC_FOLDERS=...``) places each clip on the 10 x 10 grid by the median
centre of its layers' shapes, and a clip that holds only a strip of the L's edge on the
notch window next to it. Rows count from the south, columns from the west, so the notch is
rows 5 to 9 and columns 0 to 4. Over the release run's own draw and the 16 others:

.. list-table::
   :header-rows: 1

   * - windows
     - read
   * - the 75 windows of the L
     - all 75, each at least once
   * - the 9 notch windows along the L's edges
     - 52, 64, 74, 84 and 94, as strips of the L's edge
   * - the other notch windows
     - none: 50, 51, 53, 54, 60 to 63, 70 to 73, 80 to 83, 90 to 93

No clip of any draw came out empty, so the draws appear to take only windows that hold
some of the layout. The windows of the notch hold no layout but the strips of the L that
reach into their edges. Those strips lie in the L's own windows as well, which were all
read. The placing of a clip by its content is the script's and not sign-off's, and it was
seen to fail on an unreadable clip (``make drc-windows-fault``).

Hand-off set
------------

``make views-asap7 views-sg13g2`` in ``make signoff-own`` wrote the views, and
``make handoff-manifest`` in the release clone listed the set with its checksums. The GDS
and SPEF files carried the date of their run, so their checksums differ from one run to the
next, and the DEF above fixes the layout. The Liberty files carry no date, and a later
build of the views from the same layouts gave them the checksums listed below. Since then
the views are written without dates, and every set is checked against a second build
(``runs/views_against_signoff.rst``, section Rebuilds of the hand-off set).

.. code-block:: text

    384622530e1ca43e351e828b43f88f3e43f7ed26b7ed72faf1dab8c7d1b7c071  build/views/pum_asap7/almere_pum.gds
    a61307b4619959fb91d241c0e7ed87eb8c33fc4c7cc1e8f23bbfd7b47eb33782  build/views/pum_asap7/almere_pum.lef
    93bde02c5f98c51fc5708a0a6718efadd17be181ba38f38754a4f81e8392dfbc  build/views/pum_asap7/almere_pum.sdc
    b409d105b07845b12fc055a74b1c2c4ce8c818813d9dc94610b8bf45d29697af  build/views/pum_asap7/almere_pum.v
    8e1e7feb413fefeebeecc1b510de8a5ba8f836fdac38637dc310985ea13dcb0b  build/views/pum_asap7/almere_pum_FF.lib
    b84cc013f63f06c0058701c08abe82646d8649451aa137adebdf1f3d2e91f529  build/views/pum_asap7/almere_pum_FF.spef
    5b2d4a4621f5f9b2c67a5c22f82f6ae5542aa6442de90d67c9f1ea6aae0a866e  build/views/pum_asap7/almere_pum_SS.lib
    b84cc013f63f06c0058701c08abe82646d8649451aa137adebdf1f3d2e91f529  build/views/pum_asap7/almere_pum_SS.spef
    4fee6dddac7f2041a1417872bb092f405eb74ab28749d55ca0eb905803b0f6f2  build/views/pum_asap7/almere_pum_TT.lib
    b84cc013f63f06c0058701c08abe82646d8649451aa137adebdf1f3d2e91f529  build/views/pum_asap7/almere_pum_TT.spef
    bc647fcbe6b28bb42bafefde66bedbbc6cb819eaa094c6217be9e6c2caa78bc6  build/views/pum_asap7/almere_pum_physical.v
    5c9578c04c5b7bb9ffd83f9c5591e7a86dadec7ff04b99ea78425ebdf728aa6f  build/views/pum_asap7/almere_pum_pins.csv
    118635cb1a4ff1398fee9f9c0abb59cd58a629a540d8d271fceb468397ad8032  build/views/pum_sg13g2/almere_pum.gds
    314882aa6a52d1dd285c6d3a67fedef08c6be19fb13f1348f44d0cbb26adcdec  build/views/pum_sg13g2/almere_pum.lef
    e010cbb4af52c2bef7ef570dc9165b09e089be0e24f4ecf7e7dfda4ff3357229  build/views/pum_sg13g2/almere_pum.sdc
    5a0c69d3f5f0346ea898ac7ddd8e8dd0d12259f60a172db8661a8ae41fb908d7  build/views/pum_sg13g2/almere_pum.v
    c623092dbb42a7abc8c7d92102684b667df7a82571975c75c1654da06e52cceb  build/views/pum_sg13g2/almere_pum_fast_1p32V_m40C.lib
    b463541f6b1dd9fc93aa43323cd4fff278e828198e4a5b8b7b1e87681eb44520  build/views/pum_sg13g2/almere_pum_fast_1p32V_m40C.spef
    51b51d77f4f27c7a3c262925d80cc8937d4c9f6156dbcd76c79dac990f08599a  build/views/pum_sg13g2/almere_pum_physical.v
    4ec60b3eeab03d10a8d7e829fc9e8568984d7e9796bd913e43dda3ed0f30a3af  build/views/pum_sg13g2/almere_pum_pins.csv
    05e2ffd66241df181087b177a50d5c95db526d13b7c8ff79a6836d4f8371d335  build/views/pum_sg13g2/almere_pum_slow_1p08V_125C.lib
    3ed7a06bfc2267bd77f03454dd8f48525dabdaeca5e72c2b2cc45035e89188f8  build/views/pum_sg13g2/almere_pum_slow_1p08V_125C.spef
    3a3026c86c55353829aaaa56f9831908dc9f4a14d2cce0174f445fef6f653b61  build/views/pum_sg13g2/almere_pum_typ_1p20V_25C.lib
    160a5fc9684c6f30c3383f5e97f72edc137d9bd527a7d3259b63bd31386bb3c4  build/views/pum_sg13g2/almere_pum_typ_1p20V_25C.spef
    5c9578c04c5b7bb9ffd83f9c5591e7a86dadec7ff04b99ea78425ebdf728aa6f  doc/pins/pum_asap7.csv
    4ec60b3eeab03d10a8d7e829fc9e8568984d7e9796bd913e43dda3ed0f30a3af  doc/pins/pum_sg13g2.csv
    3f9924b6b4532f091e330ee9d6cab33086605599cf0c8193528676a8b63f9eec  model/make_cases.py
    5865e0093704f49408d68970a9d31c0ba669c0a7e5642512c0ec460437b43dbf  model/pum_model.py
    bae28e1da30db436b76c316bbe8126e817fcf5c42e84523633ba1d14774d9eac  model/test_model.py
    0a19cd947b2f861adcd0ad2019c7950ba0cc8477c82551782de4f931f8f6902d  model/README.rst
    3cb27d23df9a2a3d3a8891d2ec9f17686436bd5b6c47c498e8bb66c8e23782ec  tests/cases/framing_counts.hex
    b141559d311e116b2d919775c089a947187ee32ee2c8faa3f7fe901624d02ce5  tests/cases/framing_in.hex
    c27f572f1167066a27804b3e42166dee84f773842a67d5f558e1c35a6af325a3  tests/cases/framing_out_16.hex
    662ef8bd79d25be7a228e0be5dc77a7ba0f7d3666de745d297c1c3139df3f9e5  tests/cases/framing_out_32.hex
    81308fbcd0205371fa93124478279ec392c2e55ae2e007f87e78cfd6084cfc4d  tests/cases/weighted_out_16.hex
    eb1b2490451af01091bfb26c6caad1377a70fdeba449e78ced42abc14e19c1c2  tests/cases/weighted_out_32.hex
    71589c9c6d88acb1cb022b2b1649a4bb8afeed45d08574d27cdcde946730a228  tests/cases/weighted_weights.hex
    b3551bc79fe8203737bc50cfc9c681226a3fb4f1d5e5de547633466959b91613  tests/cases/workload_counts.hex
    7df2c4954ff08cb11d352e7c1ab8d0ef4db379b9e0263a70bfd0af78742057db  tests/cases/workload_in.hex
    a5b455ff3e1fecbee2b64d3a7da05e0130181d0adf613d44ea1d6d404c710934  tests/cases/workload_out_16.hex
    2d39e9a9f390b4e11e876e91aee8045544579db86dfae3ffae207159232acf8f  tests/cases/workload_out_32.hex

What was not checked
--------------------

- The models of the typical corners and of the shift mode were not compared with sign-off.
  They were compared later on the same layouts (``runs/views_against_signoff.rst``, section
  Typical corners and shift mode).
- The 20 windows of the notch away from the L's edges were not drawn by any DRC run.
- The IR drop rests on feed points that stand for a package not yet designed.
- Sign-off's bench ran on the RTL and on both netlists; the flush at the end of ``resets``
  was judged on the synthesized netlists and left unjudged on the placed ones, whose scan
  chains it shifts (``tb/README.rst``).
- The bench's prediction for a core reset acting at the fourth edge of its synchronizer
  was not seen to pass, since every run saw the third.
- No fault of the project's own is registered with sign-off (``[[fault]]``); the project's
  checks show their faults with their own ``-fault`` targets (``doc/checks.rst``).
