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

Release run
-----------

Release 1.3 is commit 3b2b01e. ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of it
with an empty build folder rebuilt the three levels and ran the own checks in 2,659 s, and
exited 0. The final DEF files are those of the recorded run, byte for byte (aa58441ad135,
b175d42b8d21 and c072b59a3e39).

.. list-table:: Sign-off excerpt of the release run
   :header-rows: 1

   * - level
     - verdict
     - goals, record
   * - ``pum_asap7``
     - SIGNOFF PASS pum_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
       levels, faults
     - 5 of 5, 19 of 19 figures within their tolerance of the record
   * - ``pum_asap7_1g1``
     - SIGNOFF PASS pum_asap7_1g1: 28 passed; not applicable: frozen, macros, antenna,
       rebuilt, levels, faults
     - 4 of 4, 19 of 19
   * - ``pum_sg13g2``
     - SIGNOFF PASS pum_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels,
       faults
     - 5 of 5, 19 of 19

The lock check passed on every level, with no row in the open-item list. The own checks passed
as in the recorded run: six runs of the four-state reset check, twelve of the clock gating
check, the floorplan check of the three placed layouts (15 and 16 items), the scan shift of all
three final netlists, the Vt mix of both ASAP7 layouts (5.5% and 5.8% SLVT), TopMetal2, equal
latency of 14 cycles, the views with the notch check, the grade's abstract equal to the 1.0 GHz
macro's, and the models against sign-off (120 rows a build, none optimistic).

Hand-off set
------------

``make handoff-manifest HANDOFF_MANIFEST=build/views/handoff_manifest_1_3.txt`` on the same
clone, after the release run, wrote each build's views a second time into ``repeat/`` and found
the same checksums for all 12 views of each of the three builds (93 s), then listed the
hand-off set with its SHA-256, 58 entries. The views of ``pum_asap7`` and ``pum_sg13g2`` have
the checksums of release 1.2's set, file for file. The grade's LEF and pin order have those of
the 1.0 GHz macro, and its SDC declares ``clk`` at 0.9 ns. The list as written:

.. code-block:: text

   b5ce62e62c6a72037296300e6102b78dee1e66cbe01d4e81846d2b68a6198ee2  build/views/pum_asap7/almere_pum.gds
   a61307b4619959fb91d241c0e7ed87eb8c33fc4c7cc1e8f23bbfd7b47eb33782  build/views/pum_asap7/almere_pum.lef
   2a93f85917b5e04c58d1ec95132b7d9f9db854ed38f5dcb873926b742365d158  build/views/pum_asap7/almere_pum.sdc
   fd7bd0eecf271721a00ea4181e261e719626120c372d7d3278bf2371b00ba033  build/views/pum_asap7/almere_pum.v
   f53c2df348866a07d43a44f915145558e101bf8d60c9c3361031ebcc09064dcc  build/views/pum_asap7/almere_pum_FF.lib
   06c47722dd346b71475343a0169b1bc185f6d974538f8a5a4aefe577d9d73dd5  build/views/pum_asap7/almere_pum_FF.spef
   5ea59b0f5174ddc385e0b7a72eec80af0a6b70413ff5cee0bd8004fcfd891566  build/views/pum_asap7/almere_pum_SS.lib
   06c47722dd346b71475343a0169b1bc185f6d974538f8a5a4aefe577d9d73dd5  build/views/pum_asap7/almere_pum_SS.spef
   5775378aa18e123359030d2c2e1845cbb00a749bfd0ec8c4fab65a0ae4a4dd8e  build/views/pum_asap7/almere_pum_TT.lib
   06c47722dd346b71475343a0169b1bc185f6d974538f8a5a4aefe577d9d73dd5  build/views/pum_asap7/almere_pum_TT.spef
   95cb1e0250e5ceeb2a4e5cf131a9a925c2727f2cad720c754fed4fff128c0dc8  build/views/pum_asap7/almere_pum_physical.v
   5c9578c04c5b7bb9ffd83f9c5591e7a86dadec7ff04b99ea78425ebdf728aa6f  build/views/pum_asap7/almere_pum_pins.csv
   061346675b7e1e94addfd002828fa944e36c4116778b683d47f340175e27bce2  build/views/pum_sg13g2/almere_pum.gds
   6621b881b1030ce2ff694336a8c968510c9e9f1ff53e0d28a8adc5d8323b1c90  build/views/pum_sg13g2/almere_pum.lef
   cc2303419943900ac31b042a77001b073c690518a2c14da4c50d2fac4ccb3b90  build/views/pum_sg13g2/almere_pum.sdc
   d2e2b58b12a9f347fe01054b6f7cbd85e5e3163e07a60dc1007cd0c8107bbf52  build/views/pum_sg13g2/almere_pum.v
   8a8c62a5a71583224ef00089f46fc4c82bae1b175308dff30c6e1315a27fc1b3  build/views/pum_sg13g2/almere_pum_fast_1p32V_m40C.lib
   02b0449461f55f4f3e3e32590ad5f07ec30647092e547957789eaf771929a891  build/views/pum_sg13g2/almere_pum_fast_1p32V_m40C.spef
   1e9dcc530d01f86edcea2856ed27de92c052b332477f2fabad9e5e17dc61e2ba  build/views/pum_sg13g2/almere_pum_physical.v
   4ec60b3eeab03d10a8d7e829fc9e8568984d7e9796bd913e43dda3ed0f30a3af  build/views/pum_sg13g2/almere_pum_pins.csv
   29d108e3494e51ee4debd09d1ab869fcae42db2f4de3950267db1cbf1d090365  build/views/pum_sg13g2/almere_pum_slow_1p08V_125C.lib
   dd3e83be0e2c60c0d48333a3a3b48d88304897ac227b2e0ffab7126b022f873c  build/views/pum_sg13g2/almere_pum_slow_1p08V_125C.spef
   d39b8c1b2134ed59d903f208f04969f009533bff3c56810fa30b36832c38ec8c  build/views/pum_sg13g2/almere_pum_typ_1p20V_25C.lib
   f421a123784dedcba91c9243bd7d0707e87090c0441efaaf2c3cd140b00b9eae  build/views/pum_sg13g2/almere_pum_typ_1p20V_25C.spef
   3898081167a84ae82f9a2e8473a87e81b9ce9a47bd3735dbaef1fc194daa905b  build/views/pum_asap7_1g1/almere_pum.gds
   a61307b4619959fb91d241c0e7ed87eb8c33fc4c7cc1e8f23bbfd7b47eb33782  build/views/pum_asap7_1g1/almere_pum.lef
   49ef92c5293b8064eff77df032b01bd4153ab92e390c00afc424777ab20761de  build/views/pum_asap7_1g1/almere_pum.sdc
   4c80000f0553d0eb1f3eb803bca7e232fd4e16adc2d324224d3b5c6293d0a4f4  build/views/pum_asap7_1g1/almere_pum.v
   153684308f8566e4a3168b781e3fb6cde813026bff2c8dc30f8a0a56444d18be  build/views/pum_asap7_1g1/almere_pum_FF.lib
   55f9fdead316dd73c9ebac98a01d66eb76d2111505d938121585f5b13fd56c06  build/views/pum_asap7_1g1/almere_pum_FF.spef
   cc11f71dd0128a8f813dfaa865aae573e2dc86c82cead8f934daabc0a8a625ef  build/views/pum_asap7_1g1/almere_pum_SS.lib
   55f9fdead316dd73c9ebac98a01d66eb76d2111505d938121585f5b13fd56c06  build/views/pum_asap7_1g1/almere_pum_SS.spef
   bb746df21556f01a8383f254d2c9c61d4ba2b6318a27064c9015b7b59da1ae38  build/views/pum_asap7_1g1/almere_pum_TT.lib
   55f9fdead316dd73c9ebac98a01d66eb76d2111505d938121585f5b13fd56c06  build/views/pum_asap7_1g1/almere_pum_TT.spef
   08c25322f757d553b40ff40a0c4cd4e17b6ce7127fdcb7c759f20b23a54b019d  build/views/pum_asap7_1g1/almere_pum_physical.v
   5c9578c04c5b7bb9ffd83f9c5591e7a86dadec7ff04b99ea78425ebdf728aa6f  build/views/pum_asap7_1g1/almere_pum_pins.csv
   5c9578c04c5b7bb9ffd83f9c5591e7a86dadec7ff04b99ea78425ebdf728aa6f  doc/pins/pum_asap7.csv
   4ec60b3eeab03d10a8d7e829fc9e8568984d7e9796bd913e43dda3ed0f30a3af  doc/pins/pum_sg13g2.csv
   7eef395ede12d8b7e500c2f846ecad40708d429f42796859827e770b7c5adb1c  model/make_cases.py
   97582ae3e9482ad694e702d4f3f039ebbd448c25be39a9ddcb6050dac02aa756  model/pum_model.py
   7242c9f5c5ddbf7924800aa0e0766dd290a5488a753e42f8467e69dcacb4d45f  model/test_model.py
   95b58283e29754c5c8c6e4dc097a27bca76ea197f483fec551e8bbfa561e91f8  model/README.rst
   3cb27d23df9a2a3d3a8891d2ec9f17686436bd5b6c47c498e8bb66c8e23782ec  tests/cases/framing_counts.hex
   b141559d311e116b2d919775c089a947187ee32ee2c8faa3f7fe901624d02ce5  tests/cases/framing_in.hex
   c27f572f1167066a27804b3e42166dee84f773842a67d5f558e1c35a6af325a3  tests/cases/framing_out_16.hex
   662ef8bd79d25be7a228e0be5dc77a7ba0f7d3666de745d297c1c3139df3f9e5  tests/cases/framing_out_32.hex
   78a34c7bd98c346a68aca745ac26f59dec700cba717ba6508953bae155fa550b  tests/cases/masked_counts.hex
   dc96ccdc7b38bdf7464657e5e9022e057037a3800b78c4e4bbd9587afe299795  tests/cases/masked_in.hex
   5b13e7790b04895af8a228a75a49772bade614ae0279aa262921e5c8202f9105  tests/cases/masked_masks.hex
   50ae6e88020422e827ea407a09136f7b78ed03fa99d959b976edfa7e4519a906  tests/cases/masked_out_16.hex
   58225c8a35a9a75218a36e52ab51562a21da714157606fe0f129b13f8a1224e3  tests/cases/masked_out_32.hex
   81308fbcd0205371fa93124478279ec392c2e55ae2e007f87e78cfd6084cfc4d  tests/cases/weighted_out_16.hex
   eb1b2490451af01091bfb26c6caad1377a70fdeba449e78ced42abc14e19c1c2  tests/cases/weighted_out_32.hex
   71589c9c6d88acb1cb022b2b1649a4bb8afeed45d08574d27cdcde946730a228  tests/cases/weighted_weights.hex
   b3551bc79fe8203737bc50cfc9c681226a3fb4f1d5e5de547633466959b91613  tests/cases/workload_counts.hex
   7df2c4954ff08cb11d352e7c1ab8d0ef4db379b9e0263a70bfd0af78742057db  tests/cases/workload_in.hex
   a5b455ff3e1fecbee2b64d3a7da05e0130181d0adf613d44ea1d6d404c710934  tests/cases/workload_out_16.hex
   2d39e9a9f390b4e11e876e91aee8045544579db86dfae3ffae207159232acf8f  tests/cases/workload_out_32.hex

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

``make power-breakdown-asap7_1g1`` on the release run's layout and sign-off folder
(``runs/release_1_3/power_asap7_1g1.txt``, against ``runs/power_1_2/release_asap7.txt`` of
the same 1.0 GHz layout) puts the grade's extra 0.982 mW mostly in the sorting network
(3.376 mW in 9,414 cells against 2.866 mW in 7,741), the delay line (4.580 against 4.244 mW)
and the clock buffers (2.721 against 2.506 mW). Power rose by 8.4% for 11.1% more clock
frequency, since the run's ``pclk`` sections do not shorten.

The grade's run of the workload is 526 ns shorter, since only its ``clk`` cycles shorten, and
it drew 0.9% more energy on it. Its synthesis gave 0.6% more cell area at 0.9 ns. The final
cell areas differ by 1.5 um2, with the grade's network 171.8 um2 (14%) larger and the rest of
its cells that much smaller.

DRC windows
-----------

The ASAP7 deck reads 36 of the die's 100 windows in a run. Twelve further draws on the grade's
layout, ``signoff run signoff/pum_asap7_1g1.toml --only drc --seed N --out build/drc13/seedN
-j 2`` for N from 2 to 13 on the working build of the same layout (final DEF c072b59a3e39), two
at a time beside the recorded and release runs, each took 11 to 15 minutes and passed with 0
violations. ``make drc-windows`` placed their clips and those of the recorded and release
runs: 79 windows read, all 75 of the L. The last window of the L to be read was 00, in the draw
of seed 12. The layouts of ``pum_asap7`` and ``pum_sg13g2`` are release 1.2's, whose draws are
in ``runs/release_1_2.rst``.

CI
--

``.ci/run`` on a clean clone of 1664b3e with an empty ``HOME`` passed 9 of 9 steps in 805 s,
beside two DRC draws: the model's tests, the vector files, lock, design, bench, mutants and
coverage on each of the three levels (2.6, 2.3 and 2.6 minutes), the three builds through
placement with the constraint, supply and floorplan checks and the equivalence of the placed
netlists with the RTL (3.0 minutes together), and the early sign-off of each placed layout
(1.2, 0.4 and 1.3 minutes). The grade added its own bench step, its share of the flow step,
whose parts were not timed apart, and its early sign-off, and the whole run stayed within the
20 minutes that CI has. An earlier clean clone, of 9a7249e, passed in 765 s.
