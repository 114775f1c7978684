Release 1.1.1
=============

Release 1.1.1 is commit 7ed9b6b. Its ECO layouts replace those of release 1.1; the layouts
of release 1.0 are unchanged. ``runs/eco_1_1_1.rst`` gives what changed and why.

Release run
-----------

Commit 7ed9b6b was cloned into an empty folder beside the working checkout and its empty
build folder filled by one command::

    make signoff SIGNOFF_ARGS=--release

It synthesized both builds of release 1.0 and the patched RTL, ran the flow to GDS, ran the
ECO stage on each final database, signed off the four levels whole with the release bars
and ran ``make signoff-own`` on both releases. It took 4,292 seconds (72 minutes) of wall
time at the flow's four threads, with the CI run beside it for its first 13 minutes, and
exited 0.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passed
   * - ``pum_asap7`` (release 1.0)
     - SIGNOFF PASS, release bars
     - 28
   * - ``pum_sg13g2`` (release 1.0)
     - SIGNOFF PASS, release bars
     - 29
   * - ``pum_asap7_eco`` (release 1.1.1)
     - SIGNOFF PASS, release bars
     - 29
   * - ``pum_sg13g2_eco`` (release 1.1.1)
     - SIGNOFF PASS, release bars
     - 30

Last lines of each level::

    SIGNOFF PASS pum_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pum_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS pum_asap7_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pum_sg13g2_eco: 30 passed; not applicable: macros, rebuilt, levels, faults

The record check passed 19 of 19 items on each level, and the goals 3 of 3 on the release
levels and 5 of 5 on the ECO levels, ``cells_moved`` 0 and ``cells_added`` 796 (ASAP7, at
most 822) and 1,075 (IHP, at most 1,109) among them. The ``[frozen]`` check passed 7 of 7
items on both ECO levels. The final DEF files have the SHA-256 of the recorded run below,
those of release 1.0 included. ``make signoff-own`` passed on both releases, with the
reset, gating, scan shift, Vt mix, TopMetal2, latency, view and model checks as in the
recorded run, the clock gating check now with the masked D of the input register.

Hand-off set
------------

``make handoff-manifest-eco`` on the same build wrote the views of both ECO layouts a second
time, found the same bytes (12 views a build), and listed the set of release 1.1.1 in
``build/views/handoff_manifest_1_1_1.txt``:

::

    fc126a791e7c...  build/views/pum_asap7_eco/almere_pum.gds
    a61307b46199...  build/views/pum_asap7_eco/almere_pum.lef
    367f98a9de22...  build/views/pum_asap7_eco/almere_pum.sdc
    5467cda848cb...  build/views/pum_asap7_eco/almere_pum.v
    d0e0e499a3b8...  build/views/pum_asap7_eco/almere_pum_FF.lib
    d967e369b4c4...  build/views/pum_asap7_eco/almere_pum_FF.spef
    1d88c304c18a...  build/views/pum_asap7_eco/almere_pum_SS.lib
    d967e369b4c4...  build/views/pum_asap7_eco/almere_pum_SS.spef
    a472fc7ce1af...  build/views/pum_asap7_eco/almere_pum_TT.lib
    d967e369b4c4...  build/views/pum_asap7_eco/almere_pum_TT.spef
    7532d765c4b7...  build/views/pum_asap7_eco/almere_pum_physical.v
    5c9578c04c5b...  build/views/pum_asap7_eco/almere_pum_pins.csv
    41c1d9921f0c...  build/views/pum_sg13g2_eco/almere_pum.gds
    5b4db9859add...  build/views/pum_sg13g2_eco/almere_pum.lef
    df745b727ba3...  build/views/pum_sg13g2_eco/almere_pum.sdc
    24a5a366c483...  build/views/pum_sg13g2_eco/almere_pum.v
    2a84ca48614a...  build/views/pum_sg13g2_eco/almere_pum_fast_1p32V_m40C.lib
    b69a2a77339d...  build/views/pum_sg13g2_eco/almere_pum_fast_1p32V_m40C.spef
    d6ca0e701fbd...  build/views/pum_sg13g2_eco/almere_pum_physical.v
    4ec60b3eeab0...  build/views/pum_sg13g2_eco/almere_pum_pins.csv
    e01733f40bff...  build/views/pum_sg13g2_eco/almere_pum_slow_1p08V_125C.lib
    bd5d07d9f644...  build/views/pum_sg13g2_eco/almere_pum_slow_1p08V_125C.spef
    48ff7704c206...  build/views/pum_sg13g2_eco/almere_pum_typ_1p20V_25C.lib
    b43dec9dc8a3...  build/views/pum_sg13g2_eco/almere_pum_typ_1p20V_25C.spef
    5c9578c04c5b...  doc/pins/pum_asap7.csv
    4ec60b3eeab0...  doc/pins/pum_sg13g2.csv
    7eef395ede12...  build/eco/source/model/make_cases.py
    97582ae3e948...  build/eco/source/model/pum_model.py
    7242c9f5c5dd...  build/eco/source/model/test_model.py
    95b58283e297...  build/eco/source/model/README.rst
    3cb27d23df9a...  build/eco/source/tests/cases/framing_counts.hex
    b141559d311e...  build/eco/source/tests/cases/framing_in.hex
    c27f572f1167...  build/eco/source/tests/cases/framing_out_16.hex
    662ef8bd79d2...  build/eco/source/tests/cases/framing_out_32.hex
    78a34c7bd98c...  build/eco/source/tests/cases/masked_counts.hex
    dc96ccdc7b38...  build/eco/source/tests/cases/masked_in.hex
    5b13e7790b04...  build/eco/source/tests/cases/masked_masks.hex
    50ae6e880204...  build/eco/source/tests/cases/masked_out_16.hex
    58225c8a35a9...  build/eco/source/tests/cases/masked_out_32.hex
    81308fbcd020...  build/eco/source/tests/cases/weighted_out_16.hex
    eb1b2490451a...  build/eco/source/tests/cases/weighted_out_32.hex
    71589c9c6d88...  build/eco/source/tests/cases/weighted_weights.hex
    b3551bc79fe8...  build/eco/source/tests/cases/workload_counts.hex
    7df2c4954ff0...  build/eco/source/tests/cases/workload_in.hex
    a5b455ff3e1f...  build/eco/source/tests/cases/workload_out_16.hex
    2d39e9a9f390...  build/eco/source/tests/cases/workload_out_32.hex

CI
--

``.ci/run`` on a clean clone of 7ed9b6b with an empty ``HOME``, beside the release run:
10 steps passed and none failed, in 803 seconds.


Recorded run
------------

The figures of ``runs/signoff.csv`` were recorded on a clean clone of commit 97d00b1 in an
empty folder beside the working checkout, so that sign-off's lock check could compare the
specification's limits, with an empty build folder and one command::

    make signoff SIGNOFF_ARGS=--record

It synthesized both builds of release 1.0 and the patched RTL, ran the flow to GDS, ran the
ECO stage on each final database, signed off the four levels whole and ran
``make signoff-own`` on both releases. It took 4,920 seconds (82 minutes) of wall time at the
flow's four threads, with twelve DRC draws of the ASAP7 ECO layout running beside it for
part of the time, and exited 0.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passed
   * - ``pum_asap7`` (release 1.0)
     - SIGNOFF PASS
     - 27
   * - ``pum_sg13g2`` (release 1.0)
     - SIGNOFF PASS
     - 28
   * - ``pum_asap7_eco`` (release 1.1.1)
     - SIGNOFF PASS
     - 28
   * - ``pum_sg13g2_eco`` (release 1.1.1)
     - SIGNOFF PASS
     - 29

Last lines of each level::

    SIGNOFF PASS pum_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pum_asap7_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pum_sg13g2: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS pum_sg13g2_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record

A recording run does not judge the record itself. The other checks that did not apply: the
layout holds no macro and no level is a hardened block, no view is listed for
``[[rebuilt]]``, ASAP7's kit has no antenna rules, no ``[[fault]]`` of the project's own is
listed, and the release levels freeze nothing. ``signoff/pending`` is empty.

The final DEF files of the run, SHA-256:

.. list-table::
   :header-rows: 1

   * - level
     - ``6_final.def``
   * - ``pum_asap7``
     - 8c8d00e2c3c0..., that of release 1.0
   * - ``pum_sg13g2``
     - 077a343288d9..., that of release 1.0
   * - ``pum_asap7_eco``
     - 0a0b504c5b95..., that of the working build of ``runs/eco_1_1_1.rst``
   * - ``pum_sg13g2_eco``
     - 165bc18334df..., that of the working build of ``runs/eco_1_1_1.rst``

``make signoff-own`` passed on both releases. On the ECO layouts: the four-state reset check
(four runs) and the clock gating check on the patched RTL, the scan shift through 9 chains of
6,517 flops in each ECO netlist, SLVT on 6.4% of the ASAP7 logic cells, no TopMetal2 shape
closer than the rule on IHP, a latency of 14 cycles in both builds, the hand-off views with
the notch check, and the models against sign-off (120 rows a build, no arc more optimistic
than sign-off).
