Release 1.1
===========

Release 1.1 is commit 437271a. It was cloned into an empty folder beside the working
checkout, so that sign-off's lock check could compare the specification's limits, and the
clone's empty build folder was filled by one command::

    make signoff SIGNOFF_ARGS=--release

It synthesized both builds of release 1.0 and the patched RTL of release 1.1, ran the flow
to GDS, ran the ECO stage on each final database, signed off the four levels whole with the
release bars and ran ``make signoff-own`` on both releases. It took 55 minutes 5 seconds of wall
time at the flow's four threads, the two kits' levels side by side, and exited 1, because
the IHP ECO level failed its goal on added cells. The figures that ``runs/signoff.csv``
holds were recorded by the same command with ``--record`` on a clean clone of f5f2672
(59 minutes); the later commits give the same final DEF files of all four levels.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passed
     - failed
   * - ``pum_asap7`` (release 1.0)
     - SIGNOFF PASS, release bars
     - 28
     -
   * - ``pum_sg13g2`` (release 1.0)
     - SIGNOFF PASS, release bars
     - 29
     -
   * - ``pum_asap7_eco`` (release 1.1)
     - SIGNOFF PASS, release bars
     - 29
     -
   * - ``pum_sg13g2_eco`` (release 1.1)
     - SIGNOFF FAIL
     - 29
     - goals: ``cells_added`` 1,148, at most 1,109

The release bars allow nothing open, so the IHP ECO level's row in ``signoff/pending`` makes
it fail, where the recorded run, without those bars, gave SIGNOFF OPEN. Every other check of
that level passed, the ``[frozen]`` table and ``cells_moved`` among them. The checks that did
not apply: the layout holds no macro and no level is a hardened block, no view is listed for
``[[rebuilt]]``, ASAP7's kit has no antenna rules, no ``[[fault]]`` of the project's own is
listed, and the release levels freeze nothing. The record check passed 19 of 19 items on
each level.

Last lines of each level::

    SIGNOFF PASS pum_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pum_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS pum_asap7_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    FAIL  goals        4 of 5 items passed, 0 s
            fail cells_added: 1148 (at most 1109) [open: ...]
    SIGNOFF FAIL pum_sg13g2_eco (not signed off): 29 passed; failed: goals; not applicable: macros, rebuilt, levels, faults

Function of release 1.1 on both ECO levels: bench 16 of 16 items, latency 14 cycles, 1.000
cycles per ring; mutants 29 of 30 over all modules and 19 of 20 in control logic, the same
two survivors as release 1.0; coverage 100% of lines and 99.1% of branches of the patched
RTL; equivalence of the ECO netlist with the patched RTL's netlist, and of the ECO netlist
with the patched RTL (13 of 19,900 compare points of the multiplier rest on 20,000 random
cycles, as in release 1.0); gate simulation 24 of 24 items.

Release 1.0's expectations that release 1.1 changes: an access to 0x010 ends without
``apb_pslverr``, a read of it returns ``PHI_MASK`` and a write sets all 32 bits; the bench's
register model holds ``PHI_MASK``; and every ring enters the bench's scoreboard masked, with
``SATURATION_COUNT`` counted on the masked ring. With the mask at 0 the last two give release
1.0's values. Sign-off takes at most twelve bench runs, and release 1.0 uses twelve, so each
run of the mask follows a release run in the same simulation (``workload`` then
``mask_workload``, for example), after both resets.

Own checks
----------

``make signoff-own`` passed on both releases:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - four-state reset, four runs
     - PASS (``rtl/``)
     - PASS (patched RTL and bench)
   * - clock gating, at the clocks of both builds
     - PASS, 40 registers behind 40 gates
     - PASS, 40 registers behind 40 gates
   * - scan shift through every chain of the final netlists
     - PASS, 9 chains, 6,485 flops, on both builds
     - PASS, 9 chains, 6,517 flops, on both builds (lengths traced, not compared with a log)
   * - SLVT share of the ASAP7 logic cells, at most 25%
     - 6.6%
     - 6.4%
   * - TopMetal2 spacing of the IHP GDS
     - PASS, no TopMetal2
     - PASS, no TopMetal2
   * - equal latency
     - 14 cycles in both builds
     - 14 cycles in both builds
   * - views with the notch check, models against sign-off (no optimism allowed)
     - PASS on both builds, 120 rows each, three corners in both modes
     - PASS on both builds, 120 rows each, three corners in both modes

Hand-off set of release 1.1
---------------------------

``make handoff-manifest-eco`` wrote the views of both ECO layouts a second time, found the
same bytes, and listed the set in ``build/views/handoff_manifest_1_1.txt``:

::

    1d9b7798ce87...  build/views/pum_asap7_eco/almere_pum.gds
    a61307b46199...  build/views/pum_asap7_eco/almere_pum.lef
    367f98a9de22...  build/views/pum_asap7_eco/almere_pum.sdc
    1ce48ec09cfa...  build/views/pum_asap7_eco/almere_pum.v
    8a503c996ab3...  build/views/pum_asap7_eco/almere_pum_FF.lib
    eeaaaa6021b9...  build/views/pum_asap7_eco/almere_pum_FF.spef
    58003330bff0...  build/views/pum_asap7_eco/almere_pum_SS.lib
    eeaaaa6021b9...  build/views/pum_asap7_eco/almere_pum_SS.spef
    d6033a156b8d...  build/views/pum_asap7_eco/almere_pum_TT.lib
    eeaaaa6021b9...  build/views/pum_asap7_eco/almere_pum_TT.spef
    4b35ba9f4f2d...  build/views/pum_asap7_eco/almere_pum_physical.v
    5c9578c04c5b...  build/views/pum_asap7_eco/almere_pum_pins.csv
    636749f886bf...  build/views/pum_sg13g2_eco/almere_pum.gds
    314882aa6a52...  build/views/pum_sg13g2_eco/almere_pum.lef
    7bde845b1a33...  build/views/pum_sg13g2_eco/almere_pum.sdc
    73e75a741999...  build/views/pum_sg13g2_eco/almere_pum.v
    193624eb745a...  build/views/pum_sg13g2_eco/almere_pum_fast_1p32V_m40C.lib
    b902189f6130...  build/views/pum_sg13g2_eco/almere_pum_fast_1p32V_m40C.spef
    2f4fbd02e9b9...  build/views/pum_sg13g2_eco/almere_pum_physical.v
    4ec60b3eeab0...  build/views/pum_sg13g2_eco/almere_pum_pins.csv
    db5d407e00d8...  build/views/pum_sg13g2_eco/almere_pum_slow_1p08V_125C.lib
    a1fec2fb396c...  build/views/pum_sg13g2_eco/almere_pum_slow_1p08V_125C.spef
    aa36622a1cee...  build/views/pum_sg13g2_eco/almere_pum_typ_1p20V_25C.lib
    47f8cc46a7a7...  build/views/pum_sg13g2_eco/almere_pum_typ_1p20V_25C.spef

The list goes on with the pin orders (``doc/pins/``), the patched model and its README, and
the 16 vector files of the patched ``tests/cases/``, each with its checksum.

CI
--

``.ci/run`` on a clean clone of f2fe460, with an empty ``HOME``, ran the ten steps of
``make test`` and passed them all in 11 minutes 6 seconds: the model tests and vector files;
lock, design, bench, mutants and coverage on the two release levels and, on the patched
copy, on the two ECO levels; the flow of both builds through placement with its checks and
the equivalence of the placed netlists; and the early sign-off of both placed layouts.
