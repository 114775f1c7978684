Release 1.1.1
=============

The ECO layouts of release 1.1.1 replace those of release 1.1; the layouts of release 1.0
are unchanged. ``runs/eco_1_1_1.rst`` gives what changed and why.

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
