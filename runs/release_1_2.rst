Release 1.2
===========

Release 1.2 holds the phi-column mask in the RTL and recovers power on both builds, with the
ports, pins, pin orders, outline, register map, function and latency of release 1.1.1. The
baseline and the attempts of the power recovery are in ``runs/power_1_2.rst``.

Recorded run
------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of df8822f with an empty build
folder wrote the figures of both levels to ``runs/signoff.csv`` (commit 2806c0d). Both
levels gave SIGNOFF PASS: ``pum_asap7`` with 27 checks and ``pum_sg13g2`` with 28, every goal
met. The final DEF files have the SHA-256 prefixes aa58441ad135 (ASAP7) and b175d42b8d21
(IHP). The own checks that followed failed on one check, the scan chain trace of the ASAP7
netlist, which did not know the ``CKINVDCx20`` inverters that the repair now puts on the
scan enable tree and reported 6,515 scan enables as not coming from ``scan_en``, while the
shift simulation of the same netlist passed. The trace takes those inverters from e5a582c
on, and then passed on the same netlist. Every other own check passed.

.. list-table:: Sign-off excerpt of the recorded run
   :header-rows: 1

   * - item
     - ASAP7
     - IHP
   * - verdict
     - SIGNOFF PASS pum_asap7: 27 passed
     - SIGNOFF PASS pum_sg13g2: 28 passed
   * - goal ``power_mw``
     - 11.622 (at most 12.44)
     - 62.793 (at most 73.54)
   * - goal ``setup_slack_ns``
     - 0.075881 (at least 0.055)
     - 0.60488 (at least 0.51)
   * - clock slew at the registers, typical corner
     - 35.435 ps (at most 60)
     - 82.489 ps (at most 150)
   * - IR drop, worst rail
     - 1.2306% (at most 3)
     - 0.0978% (at most 2)
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 271 of 271, 119 of 120
     - 271 of 271, 119 of 120

Release run
-----------

Release 1.2 is commit 2806c0d. ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
it with an empty build folder rebuilt both levels and ran the own checks in 1,966 s, and
exited 0. The final DEF files are those of the recorded run, byte for byte (aa58441ad135 and
b175d42b8d21).

.. list-table:: Sign-off excerpt of the release run
   :header-rows: 1

   * - level
     - verdict
     - record
   * - ``pum_asap7``
     - SIGNOFF PASS pum_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
       levels, faults
     - 19 of 19 figures within their tolerance of the record
   * - ``pum_sg13g2``
     - SIGNOFF PASS pum_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels,
       faults
     - 19 of 19

The lock check passed on both levels (22 locked files unchanged, the one pending row on the
locked list), and both goals of each level were met, as in the recorded run. The own checks
passed: the four-state reset check in its four runs, the clock gating check in its eight
runs (44 registers behind 44 gates), the floorplan check of both placed layouts (15 and 16
items) with the network's placed area and longest net (81.4 um on ASAP7, 848.5 um on IHP),
the clock report at three corners, the scan shift through all 9 chains of 6,517 flops on
both final netlists, the Vt mix (SLVT on 5.5% of the ASAP7 logic cells), TopMetal2 spacing,
equal latency (14 cycles), the hand-off views with the notch check, and the models against
sign-off, 120 rows on each build with no arc optimistic.

Before and after
----------------

Release 1.1.1 is its ECO levels' recorded run at 97d00b1, the baseline the recorded run of
4f1582f (the same RTL, with release 1.1.1's flow), and release 1.2 the recorded run of
df8822f. Power is on the same workload in all three.

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7 1.1.1
     - ASAP7 baseline
     - ASAP7 1.2
     - IHP 1.1.1
     - IHP baseline
     - IHP 1.2
   * - power (mW)
     - 13.332
     - 13.826
     - 11.622
     - 79.397
     - 81.717
     - 62.793
   * - internal / switching / leakage (mW)
     - 9.530 / 3.770 / 0.031
     - 9.978 / 3.818 / 0.030
     - 8.137 / 3.469 / 0.016
     - 62.685 / 16.704 / 0.008
     - 64.611 / 17.098 / 0.008
     - 48.482 / 14.304 / 0.007
   * - clock / sequential / combinational (mW)
     - 3.513 / 7.575 / 2.244
     - 4.039 / 7.615 / 2.173
     - 2.566 / 6.939 / 2.116
     - 25.880 / 47.805 / 5.712
     - 28.110 / 47.869 / 5.738
     - 12.623 / 44.426 / 5.744
   * - worst setup, slow corner
     - +75.7 ps
     - +69.1 ps
     - +75.9 ps
     - +0.636 ns
     - +0.418 ns
     - +0.605 ns
   * - worst hold
     - +9.5 ps
     - +8.4 ps
     - +10.1 ps
     - +34 ps
     - +68 ps
     - +64 ps
   * - cells synthesized, placed
     - 22,267, 24,363
     - 22,267, 24,497
     - 22,298, 24,513
     - 23,465, 27,647
     - 23,465, 27,666
     - 23,081, 28,157
   * - cell area (um2)
     - 3,943
     - 3,964
     - 3,898
     - 626,567
     - 630,446
     - 605,520
   * - wire (um)
     - 121,660
     - 119,987
     - 122,652
     - 1,615,756
     - 1,583,421
     - 1,629,120
   * - clock latency, skew (sign-off's figures)
     - 226.9 ps, 48.4 ps
     - 226.9 ps, 41.1 ps
     - 248.6 ps, 53.3 ps
     - 1.427 ns, 0.294 ns
     - 1.506 ns, 0.294 ns
     - 2.172 ns, 0.365 ns
   * - port registers' offset from the mean
     - 30.6 ps
     - 31.4 ps
     - 39.4 ps
     - 0.233 ns
     - 0.194 ns
     - 0.245 ns
   * - IR drop
     - 1.41%
     - 1.38%
     - 1.23%
     - 0.11%
     - 0.13%
     - 0.10%

The register file's gates took 532 flops off the clock at every edge, 857 to 325 ungated
``clk`` sinks, and the clock tree's leaves went from the largest buffers of the libraries to
``BUFx6f`` in LVT (ASAP7) and ``sg13g2_buf_4`` (IHP). The IHP cell area fell by 25,000 um2
with the smaller clock buffers, while the tree grew from 1,116 to 1,388 buffers and its
latency by 0.67 ns. The baseline and release 1.2 are laid out whole, where release 1.1.1
patched the layouts of release 1.0, so their placement and wire differ from release 1.1.1's
beyond the mask.

Hand-off set
------------

``make handoff-manifest HANDOFF_MANIFEST=build/views/handoff_manifest_1_2.txt`` on the same
clone, after the release run, wrote each build's views a second time into ``repeat/`` and
found the same checksums for all 12 views of each build (57 s), then listed the hand-off set
with its SHA-256, 46 entries: GDS with zeroed dates, the L-shaped LEF, Liberty and SPEF at
each corner (ASAP7's three SPEF files are the same, from its one set of extraction rules),
the netlists, the SDC and the pin order of each build, the pin orders of ``doc/pins/``, and
the reference model with its vectors. The list as written:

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


DRC windows
-----------

The ASAP7 deck reads 36 of the die's 100 windows in a run. Eleven further draws on the
release layout, ``signoff run signoff/pum_asap7.toml --only drc --seed N --out
build/drc12/seedN -j 2`` for N from 2 to 12 on the working build of the same layout (final
DEF aa58441ad135), each took 11 to 13 minutes and passed with 0 violations. ``make
drc-windows`` placed their clips and the release run's: 78 windows read, all 75 of the L.
The last windows of the L to be read were 00, 09 and 23, all three in the draw of seed 12.

CI
--

``.ci/run`` on a clean clone of 4d3b8e1 with an empty ``HOME`` passed 7 of 7 steps in
523 s: the model's tests, the vector files, lock, design, bench, mutants and coverage on both
levels, both builds through placement with the checks of constraints, supplies and
floorplan and the equivalence of the placed netlists, and the early sign-off of both placed
layouts.
