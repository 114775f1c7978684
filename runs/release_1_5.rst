Release 1.5
===========

Release 1.5 adds ``pum_asap7_compact``, the ASAP7 1.0 GHz macro of release 1.4, revision A, laid
out again in a box of 8,328 um2 (side 91.26 um) for a second chip (``runs/compact_1_5.rst``). The
six levels of release 1.4 do not change. Seven levels are signed off.

Lock
----

``signoff/pum_asap7_compact.limits.toml`` was taken from the lock byte for byte: the limits of
``pum_asap7`` with the die area at most 8,400 um2. The bench, the gating checks and the test
inputs are locked in release 1.4's form and were not changed; revision B's bench patch, which is
not locked, was regenerated for the new bench notes. The project's open-item list,
``tb/pending``, holds no row, narrower than the locked list, which allows rows of the derivative
alone. ``signoff lock`` passes on every level.

Changes that the released levels share
--------------------------------------

The release edits scripts that the released levels run: the delay-line regions take other boxes
by name from a build's settings (``flow/regions.tcl``), the spare placement closes a channel that
a build's settings name (``flow/spares.tcl``), the floorplan check judges that channel
(``scripts/check_floorplan.py``), the flow's step records count the new settings
(``flow/stages.py``), and the setup, clock and class reports of routed stages read their
extraction back as a SPEF (``flow/routed.tcl``). The released builds set none of the new
settings. After these edits the working build rebuilt the three revision A layouts from the
floorplan on, and each final DEF had release 1.4's bytes; the release run below repeats that
from an empty build folder, with revision B's too.

The clock reports of the own checks now time routed layouts with their wires, so their figures
differ from release 1.4's, which were made without them (``runs/compact_1_5.rst``, section Slack
against sign-off). The reference model accepts build 4, and revision B's patched copy refuses
it.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of fe6ca97 with an empty build folder
rebuilt the four revision A layouts, made revision B's patched copy, its reference netlists and
the three metal-only changes, signed off revision A's three levels and the compact one side by
side and then the three revision B levels, and ran the own checks of every level, in
7,949 s (132 min 29 s), and ended without an error from make. Every level gave SIGNOFF PASS with the release bars,
every goal met and the record check within its bounds, and nothing is on the open-item list.

A first release run, on a clean clone of 328bd97 from 21:51, gave the same seven verdicts, goals,
record checks and final DEF files, and the own checks passed until ``layer-rc-check`` failed:
its refit of ``flow/asap7_compact/layer_rc.tcl`` from that run's SPEF of ``pum_asap7`` differed
from the committed file in the first line alone, which named the SPEF by a checksum of the whole
file, and a SPEF's ``*DATE`` line changes with every extraction of the same layout. Every fitted
value was the same. fe6ca97 names the SPEF by its checksum without that line, the compact
layout rebuilt with the new file to the same final DEF, and the first run was stopped during
revision B's views and run again as above.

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
   * - ``pum_asap7_compact``
     - SIGNOFF PASS pum_asap7_compact: 28 passed
     - goals 5 of 5, record 19 of 19
     - b2035c9aa438

The six released final DEF files are release 1.4's byte for byte (``runs/release_1_4.rst``), and
the compact one is that of the recorded run. The compact level's goals hold setup at +83.4 ps
(at least +55) and power at 11.655 mW (at most 11.71), with the locked box of at most 8,400 um2.

The own checks passed on every level: the four-state reset check in 14 runs (the four builds'
RTL and revision B's patched copy at each released build's clocks, busy and idle), the gating check of both RTLs, the floorplan
checks (the four revision A placed layouts, 40 spare groups and 64 ties on each, the compact one
with its channel, and revision B's final layouts with every spare of revision A in place), the
clock reports, the scan shift through every chain of the seven final netlists (9 chains, 6,557
flops), the Vt mix of the five ASAP7 layouts (SLVT 5.2% on the 1.0 GHz build, 6.9% on the grade,
5.1% on the compact one), TopMetal2 of both IHP layouts, equal latency (14 cycles), the refit of
the compact build's layer parasitics equal to the committed file byte for byte, the views with
the notch check, the compact build's pins in the order and layers of ``doc/pins/pum_asap7.csv``,
revision B's abstract equal to revision A's byte for byte on each build, and the models against
sign-off (120 rows each, none optimistic).

Hand-off
--------

After the release run, ``make handoff-manifest HANDOFF_MANIFEST=build/views/handoff_manifest_1_5.txt``
in the same clone wrote each of the seven sets of views a second time and found every checksum
equal (``views-repeat`` PASS, 12 views in each set), and listed 127 files with their SHA-256 in
269 s: the seven sets, the three pin orders, and the reference model with its vectors of each
revision, revision B's from the patched copy. The derivative's set holds its GDS, LEF, Liberty
and SPEF at each corner, netlists, SDC and pin order, beside the model (which accepts build 4) and
its vectors. The abstracts and GDS files, by the first 12 digits of their SHA-256:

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
   * - ``build/views/pum_asap7_compact``
     - 6ca161511eaa
     - 8bbebbbaab43

The six released sets have release 1.4's abstracts and GDS files byte for byte, and the
derivative has an abstract of its own.

CI
--

``.ci/run`` on a clean clone with an empty ``HOME`` runs the independent steps side by side at a
pinned thread count each (sign-off's bench runs at 3, the flow at the 4 of ``tools/flow.mk``),
as many as the machine's cores hold, in ``scripts/ci.py``. The derivative adds its bench, its
flow through placement with equivalence, and its early sign-off.

.. list-table::
   :header-rows: 1

   * - clone of
     - steps
     - time
     - beside
   * - deacd55 (the derivative added, steps in their old order)
     - 16 of 16 passed
     - 14.4 min
     - a sign-off run of the derivative and four DRC draws
   * - 5112adf (the benches first)
     - 16 of 16 passed
     - 11.5 min (691 s)
     - the derivative's recorded sign-off run and four DRC draws
   * - fe6ca97, the release commit
     - 16 of 16 passed
     - 10.3 min (619 s)
     - the release run's flows and first sign-off wave

Release 1.4's CI ran its 11 steps one after another in 1,066 to 1,137 s. Step times of the run on
5112adf, in minutes (on fe6ca97 the three benches took 6.7 to 7.1 and the other steps were within
0.6 min of these): the three benches with mutants and coverage 8.5 to 9.0, each flow through
placement with equivalence 1.3 to 2.4, each early sign-off 0.9 to 2.4, the derivative's bench 1.7,
revision B's copy 0.1 and its bench 1.7, the model tests and vector files under 0.1.
