Almere-PUM release notes
========================

Releases 1.0 to 1.7 of Almere-PUM, with their commits, sign-off runs and figures. The checkout
of each release commit rebuilds that release with the commands of the table below. Since the
bench, its vectors and the own-check benches of release 1.2 carry the phi-column mask, the
checkouts of releases 1.0 and 1.1.1 no longer pass the sign-off command's lock check against
the files of release 1.2, so their sign-off stands in their release records and is not run
again. The open-item list of release 1.3 no longer allows the row that release 1.2's list
holds, so the checkout of release 1.2 no longer passes the lock check either, and its sign-off
stands in its record. The lock of release 1.4 holds the limits of the three revision B levels,
which the checkout of release 1.3 lacks, so that checkout no longer passes the lock check
either, and its sign-off stands in its record too. The lock of release 1.5 adds the limits of
``pum_asap7_compact``. The checkout of release 1.4 has not been run against it, and the
sign-off of release 1.4 stands in its record and in the section below. The lock of release 1.6
no longer holds the revision B levels' limits, the main bench or ``framing_counts.hex``, and
its open-item list has the one row ``*``; the checkout of release 1.5 has not been run against
it. Release 1.6 lays out the four builds again as revision C (section Release 1.6). The lock of
release 1.7 holds the main bench and ``framing_counts.hex`` again in their release 1.6 form, and
its open-item list keeps the one row ``*``. Release 1.7, the current release, adds manufacturing
test to revision C and changes no layout (section Release 1.7).

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - rebuild, on a clean checkout of the commit
   * - 1.0
     - 3d275dc
     - ``make final-asap7 final-sg13g2 views-asap7 views-sg13g2 handoff-manifest``
   * - 1.1.1
     - 7ed9b6b
     - ``make eco-asap7 eco-sg13g2 signoff-own-eco handoff-manifest-eco``
   * - 1.2
     - 2806c0d
     - ``make final-asap7 final-sg13g2 views-asap7 views-sg13g2``, then ``make handoff-manifest
       HANDOFF_MANIFEST=build/views/handoff_manifest_1_2.txt``
   * - 1.3
     - 3b2b01e
     - ``make signoff``, then ``make handoff-manifest HANDOFF_MANIFEST=build/views/handoff_manifest_1_3.txt``
   * - 1.4
     - 0d5ea2c
     - ``make signoff``, then ``make handoff-manifest HANDOFF_MANIFEST=build/views/handoff_manifest_1_4.txt``
   * - 1.5
     - fe6ca97
     - ``make signoff``, then ``make handoff-manifest HANDOFF_MANIFEST=build/views/handoff_manifest_1_5.txt``
   * - 1.6
     - 0a9e354
     - ``make signoff``, then ``make handoff-manifest HANDOFF_MANIFEST=build/views/handoff_manifest_1_6.txt``
   * - 1.7
     - 85c2268
     - ``make signoff``, then ``make handoff-manifest HANDOFF_MANIFEST=build/views/handoff_manifest_1_7.txt``

Release 1.7
-----------

Release 1.7 adds stuck-at manufacturing test to the four levels of release 1.6, revision C, and
changes no RTL, constraint, flow setting or layout. The four final DEF files are release 1.6's
byte for byte: the release run rebuilt them from an empty build folder to 125efd88a2d1,
b963eff5f842, bab39130b518 and 1b18f392772d (SHA-256, first 12 digits), release 1.6's, and the
final netlists that the patterns are made from are release 1.6's as well. The release adds:

- A pattern generator in ``dft/``, which writes a full and an embedded pattern set for each
  build's final netlist in IEEE 1450 STIL, with the class of every uncollapsed fault, the
  masked bits with their causes, the load and unload parity of every scan cell and a summary
  (Almere-PUM specification, section Manufacturing test).
- Checks of the patterns on each final netlist: every pattern simulated serially with the
  kit's cell models, the parities set against the scan check's trace, 3,000 drawn detected
  faults injected one at a time, the fault universe counted apart from the generator, every
  redundancy claim proven again by a second engine, and the generator's selftest, each with a
  bad input that it fails on (Almere-PUM project checks, section Manufacturing test patterns).
- The test protocol, the pattern files of the hand-off and revision C's chain lengths in the
  integration notes, in place of the lengths of the trial netlists.
- The reading of the IHP abstract's change between releases 1.5 and 1.6, below.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pum_asap7``
     - ``pum_asap7_1g1``
     - ``pum_sg13g2``
     - ``pum_asap7_compact``
   * - test coverage, full set (goal 99%)
     - 99.97%
     - 99.97%
     - 99.97%
     - 99.97%
   * - fault coverage, full set
     - 93.26%
     - 93.25%
     - 94.92%
     - 95.74%
   * - faults, uncollapsed and collapsed
     - 199,192 (175,782)
     - 200,048 (175,574)
     - 214,742 (188,408)
     - 196,858 (171,954)
   * - patterns, full set
     - 2,635
     - 2,576
     - 2,455
     - 2,552
   * - sign-off verdict, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

The figures come from each build's ``summary.txt`` and sign-off report in the release run of release 1.7,
``make signoff SIGNOFF_ARGS=--release`` on a clean clone of 85c2268 (record "Release
1.7", ``runs/release_1_7.rst``). The embedded set's coverage, pattern count, test time
and boundary faults are given in the integration notes, section Manufacturing test. The faults
outside the full set's test coverage are listed by class and cause in the record "Manufacturing test, release 1.7" (``runs/test_1_7.rst``). At-speed (transition) patterns are not part of this release.

The hand-off of release 1.7, ``make handoff-manifest
HANDOFF_MANIFEST=build/views/handoff_manifest_1_7.txt`` in the release clone brought to 4f29eda,
lists 112 files: the 48 view files of release 1.6 byte for byte, each build's 10 pattern files
(the embedded and full STIL files, their fault and masked-bit lists, the chains file with the
per-cell parities, the boundary faults and the summaries), the pin orders, the reference model
with its vectors, and the integration notes with the test protocol. Every set's views and
patterns were written a second time to the same bytes.

IHP abstract of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The IHP abstract of release 1.6 (``almere_pum.lef``, SHA-256 6c5856249839) differs from that of
release 1.5 (e9181507b091), and release 1.6 did not read how. For release 1.7 the two hand-off
files were compared statement by statement, by a script kept outside the repository. The three
ASAP7 abstracts of release 1.6 have the bytes of release 1.5's, since ASAP7's cell LEFs carry no
antenna figures.

Everything but the antenna statements is unchanged. Both files have the same header and units,
the macro's ``CLASS BLOCK``, ``FOREIGN`` and ``SIZE 1209.6 BY 1209.6``, the same 701 pins with
the same names, directions and uses (353 inputs, 346 outputs, ``VDD`` and ``VSS``), the same
port layers and rectangles on every pin (252 pins on ``Metal2``, 447 on ``Metal3``, the supplies
on ``TopMetal1``) and the same ``OBS``, two rectangles on each of ``OVERLAP`` and ``Metal1`` to
``TopMetal1``. ``ANTENNAMODEL OXIDE1`` stands on the same 353 inputs.

The antenna statements changed on 695 of the 699 signal pins, 352 of the 353 inputs (all but
``clk``) and 343 of the 346 outputs:

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - statement
     - pins, 1.5 and 1.6
     - pins changed
     - change
   * - ``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALMETALSIDEAREA``
     - 699, 699
     - 692
     - 1,312 statements of each kind become 1,318. The partial metal area summed over the
       signal pins falls from 7,744.9 to 7,564.1 um2, larger on 357 pins and smaller on 335,
       and the largest single figure rises from 50.0 to 66.2 um2.
   * - ``ANTENNAPARTIALCUTAREA``
     - 408, 396
     - 291
     - 613 statements become 619, and the largest figure rises from 0.0361 to 0.0722 um2.
   * - ``ANTENNAGATEAREA``
     - 353, 353
     - 157
     - The area changed on two pins, ``scan_en`` (0.6643 to 0.4836 um2) and ``scan_in[4]``
       (0.1807 to 0.2132 um2). On the other 155 only the layer changed.
   * - ``ANTENNAMAXAREACAR``
     - 353, 353
     - 351
     - Larger on 221 inputs and smaller on 130. The median rises from 38.7 to 53.3, and the
       inputs above 100 from 49 to 82 and above 150 from 17 to 26. The largest falls from 239.1
       (``tower_in_data[227]``, which had a diode) to 198.8 (``tower_in_data[155]``), so no
       input is above the kit's cumulative ratio of 200.
   * - ``ANTENNAMAXSIDEAREACAR``
     - 353, 353
     - 351
     - The median rises from 176.9 to 241.8 and the largest falls from 1,079.7 to 898.6.
   * - ``ANTENNAMAXCUTCAR``
     - 353, 353
     - 157
     - Changed on the same 157 pins as the gate area, in layer and value, with figures from
       0.050 to 0.799 in both files.
   * - ``ANTENNADIFFAREA``
     - 348, 347
     - 138
     - Every output has one in both files. The area changed on ``scan_out[4]`` to
       ``scan_out[6]`` (0.7086 to 0.7068 um2) and only the layer on 132 other outputs. Among
       the inputs, ``tower_in_data[227]`` and ``tower_in_data[228]`` carried 2.0154 um2 in
       release 1.5, and ``apb_paddr[6]`` carries it in release 1.6.

The outline, pins and obstructions come from the floorplan, the pin order and the abstract's
scripts, which release 1.6 did not change (``flow/views/``, ``tools/views.tcl`` and
``doc/pins/`` are the same at fe6ca97 and 0a9e354). The antenna
statements are computed from the wiring and the cells on each pin's net inside the block, and
release 1.6 placed and routed the IHP build afresh from revision C's RTL, so they follow its new
routing. The input diodes are those of the router's antenna repair. Release 1.5's final DEF has
a diode cell on the nets of ``tower_in_data[227]`` and ``tower_in_data[228]``, and release 1.6's
one on ``apb_paddr[6]``, beside the 80 diodes of the spare groups. A chip that takes the IHP
macro of release 1.6 runs its antenna check again with this abstract (Almere-PUM integration
notes, section Views).

Release 1.6
-----------

Release 1.6 is revision C, the next base layers of every build. ``EVENT_COUNT`` counts complete
events on every build, edge for edge as revision B of release 1.4 counted them in metal alone,
by RTL of its own whose two flops take the core reset, and ``REVISION`` reads 0x01010600,
0x02010600, 0x03010600 and 0x04010600 (Almere-PUM specification, section Framing; Almere-PUM
interface). The main bench takes revision B's events run with six reset cases around the
last-ring beat and the counter's add, and its workload runs do not change. Revision B's levels,
patches and stage left the working tree; release 1.5 keeps them.

All four builds were laid out again. The flow's timer estimates wires with layer parasitics
fitted to sign-off's extraction on every build, the IHP build with a fit of its own, and each
repair margin is the setup goal, the worst optimism of that estimate and a guard, derived on the
first layout of revision C and confirmed on the final one: 66 and 4 ps on ``pum_asap7``, 13 ps
setup on the grade, 65 and 3 ps on the derivative, and 0.67 and 0.045 ns on IHP in place of
release 1.4's 0.9 ns. The clock tree balances every gated subtree to the free registers' mean,
in passes, and sets the gates of the stream input and tower output registers by trial from the
hold of the classes that each trades; the repair before detailed routing no longer pads
endpoints that meet hold. Hold buffers fell from 410, 294, 128 and 254 to 43, 37, 6 and 27.
Each IHP spare group has three tie-lows within the libraries' fanout limit of 8. The record
"Revision C, release 1.6" (``runs/revision_c_1_6.rst``) gives the attempts, the correlation
tables and every figure against the last release.

Release 1.6 is commit 0a9e354. From an empty build folder on a clean checkout of that commit,
``make signoff SIGNOFF_ARGS=--release`` rebuilt and signed off the four levels and ran the own
checks (``runs/release_1_6.rst``). Later commits change documents and records.

Release 1.5
-----------

Release 1.5 adds ``pum_asap7_compact``, a derivative of the ASAP7 1.0 GHz macro for a second
chip that keeps the link receiver in the north-west quarter but gives the block at most
8,400 um2. It holds revision A's RTL of release 1.4, whose ``REVISION`` reads build 4
(0x04010400), with the ports, pin order by edge, clocks, modes, latency and spare groups of
``pum_asap7``, in a box of side 91.26 um (8,328 um2 against 9,765 um2). Its starting utilization
is its own figure, 62.3% of the L's rows, while the product builds keep 52% (Almere-PUM
specification, section Compact derivative). The six levels of release 1.4 are unchanged, and the
release run rebuilt their final DEF files byte for byte.

The derivative's flow reads layer parasitics fitted net by net to sign-off's extraction of
release 1.4's routed ``pum_asap7``, in place of the platform's table. With them the flow's slack
after global route reads at most 0.2 ps over sign-off's at the 100 worst setup endpoints of the
final layout and at most 5.2 ps over it at the 100 worst hold endpoints, and the repair margins
follow from that: setup at the goal of 55 ps, hold at 5 ps. The fit also showed that the reports
of routed stages had timed them without their wires, the source of the 30 ps of optimism that
earlier records gave. The delay line's north-arm region grew to hold its cells within the
placement density, and a channel at the inner corner keeps the spare groups off the buses that
cross the pinch. The first layout already closed; the final one, the fifth attempt, reads setup
+83.4 ps, hold +5.7 ps and 11.655 mW against the goals of +55 ps and 11.71 mW, with 254 hold
buffers against ``pum_asap7``'s 410 (``runs/compact_1_5.rst``). The largest class of hold buffers,
on the hop from the framer into the delay line, follows the skew between gated subtrees and
stays open.

Release 1.5 is commit fe6ca97. From an empty build folder on a clean checkout of that commit,
``make signoff SIGNOFF_ARGS=--release`` rebuilt and signed off the seven levels and ran the own
checks in 7,949 s (``runs/release_1_5.rst``). A first release run, on 328bd97, signed off the seven levels
but failed the own check of the compact build's layer parasitics, since the file named sign-off's
SPEF by a checksum that took in the SPEF's date line; fe6ca97 leaves that line out. Each level gave SIGNOFF PASS with the release bars and every
goal met, and nothing is on the open-item list. The derivative's figures were recorded with
``--record`` on the working build, on the same final DEF. Later commits add bad inputs for the
new checks, gather the comparison of pin orders into one function, and change documents and
records.

Release 1.5 keeps revision B, the metal-only ECO of release 1.4: the patches of its RTL, model,
bench and interface document and its change tables in ``eco/``, its stage in
``flow/metal_eco.mk`` and ``flow/metal_eco/``, and the three levels ``pum_asap7_metal_eco``,
``pum_asap7_1g1_metal_eco`` and ``pum_sg13g2_metal_eco``. Later commits remove them from the
working tree. The seven levels of release 1.5 rebuild on a clean clone of the repository with
these commands, which took 7,949 s in the release run::

    git checkout fe6ca97
    make signoff SIGNOFF_ARGS=--release

The lock of release 1.6 no longer holds the limits of the revision B levels, the main bench or
``tests/cases/framing_counts.hex``, and its open-item list has the one row ``*``. The checkout
of release 1.5 has not been run against it.

The targets table of release 1.5's README, from release 1.4's recorded sign-off runs for the
six released levels (``runs/release_1_4.rst``) and the derivative's recorded run
(``runs/compact_1_5.rst``):

=================================  ======================  ======================  =========================  =================
target                             pum_asap7               pum_asap7_1g1           pum_sg13g2                 pum_asap7_compact
=================================  ======================  ======================  =========================  =================
sign-off verdict, release bars     SIGNOFF PASS            SIGNOFF PASS            SIGNOFF PASS               SIGNOFF PASS
revision B level, verdict          SIGNOFF PASS            SIGNOFF PASS            SIGNOFF PASS               none
``REVISION``, revision A, B        0x01010400, 0x01010401  0x02010400, 0x02010401  0x03010400, 0x03010401     0x04010400
``clk`` period                     1.0 ns                  0.9 ns                  6.0 ns                     1.0 ns
setup slack, A, B (goal)           +72.7, +72.6 ps (+55)   +109.0, +109.0 ps       +1.197, +1.197 ns (+0.51)  +83.4 ps (+55)
hold slack, all corners and modes  +9.5 ps                 +8.6 ps                 +53.7 ps                   +5.7 ps
power on the workload (goal)       11.71 mW (12.44)        12.76 mW (13.82)        64.22 mW (73.54)           11.66 mW (11.71)
latency, cycles per ring           14, 1                   14, 1                   14, 1                      14, 1
cells, synthesized and placed      22,336, 25,350          22,561, 25,416          23,177, 29,939             22,341, 24,769
die area, the box                  9,765 um2               9,765 um2               1,463,132 um2              8,328 um2
starting utilization of the rows   53.0%                   53.2%                   52.6%                      62.3%
static IR drop, worst rail         1.27%                   1.37%                   0.12%                      1.31%
DRC, LVS, antenna                  clean                   clean                   clean                      clean
mutants caught (bars 26, 14)       29 of 30, 19 of 20      29 of 30, 19 of 20      29 of 30, 19 of 20         29 of 30, 19 of 20
coverage, lines and branches       100%, 99.2%             100%, 99.2%             100%, 99.2%                100%, 99.2%
=================================  ======================  ======================  =========================  =================

Release 1.4
-----------

Release 1.4 was the release before release 1.5 added the compact ASAP7 derivative. It readied
the three macros for changes in metal alone and then made one. Revision A is the base: the
levels ``pum_asap7``, ``pum_asap7_1g1`` and ``pum_sg13g2`` rebuilt with 40 groups of spare
cells on a 7 by 7 grid over the L and a register ``REVISION`` (0x014) whose 32 bits each come
from a pair of tie cells, so that a metal change can set any bit. Revision B, the levels
``pum_asap7_metal_eco``, ``pum_asap7_1g1_metal_eco`` and ``pum_sg13g2_metal_eco``, is a change
of each revision A layout in the metal layers below ``M5`` (ASAP7) and ``Metal4`` (IHP):
``EVENT_COUNT`` counts complete events, events whose every accepted beat broke no framing
rule, in place of first-ring beats, and the metal revision of ``REVISION`` becomes 1
(Almere-PUM interface, sections Registers and Event count in revision B). Revision B adds,
removes, moves and resizes no cell. Its new logic, a clean-event flag and an event-step
register, takes 8 spare cells on each build, and the spares keep their names
(``runs/metal_eco_1_4.rst``).

The spares cost little on ASAP7: setup went from +75.9 to +72.7 ps on the 1.0 GHz macro and
the power from 11.62 to 11.71 mW. On IHP the first layout with spares read +0.491 ns of setup
at sign-off, under the goal of +0.51 ns, on the network bus from the west arm to the corner,
which the flow's own extraction read about 0.3 ns more optimistic than sign-off's, so the
repair never reached it. The repair's setup margin went from 0.05 to 0.9 ns, and setup was
+1.197 ns for 64.22 mW (``flow/sg13g2/config.mk``). The change of revision B took three
attempts: the first mapping missed the reset and failed sign-off's equivalence check, the
first IHP routing found two spare pins under other nets' wiring, and the first IHP revision B
pushed a buffer's fanout to 9 against the library's 8. The upper layers were held each time.

Release 1.4 is commit 0d5ea2c. From an empty build folder on a clean checkout of that commit,
``make signoff SIGNOFF_ARGS=--release`` rebuilt both revisions of the three builds, signed off
the six levels and ran the own checks of both revisions in 5,841 s (``runs/release_1_4.rst``).
Each level gave SIGNOFF PASS with the release bars and every goal met, nothing is on the
open-item list, and the own checks passed: release 1.4 is signed off on the six levels. Its
figures were recorded with ``--record`` on the working build, revision A on the layouts of
ff4d045 and revision B on those of 3061441, with the same final DEF files. Later commits
of release 1.4 changed documents, pictures and records, and added a picture target, only.

.. list-table::
   :header-rows: 1

   * - target
     - ASAP7 1.0 GHz, A
     - ASAP7 1.0 GHz, B
     - ASAP7 1.1 GHz, A
     - ASAP7 1.1 GHz, B
     - IHP, A
     - IHP, B
   * - sign-off verdict, with the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``REVISION``
     - 0x01010400
     - 0x01010401
     - 0x02010400
     - 0x02010401
     - 0x03010400
     - 0x03010401
   * - core clock, worst setup slack (goals +55 ps, +0.51 ns)
     - 1.0 ns, +72.7 ps
     - +72.6 ps
     - 0.9 ns, +109.0 ps
     - +109.0 ps
     - 6.0 ns, +1.197 ns
     - +1.197 ns
   * - hold, worst of all corners and modes
     - +9.5 ps
     - +9.5 ps
     - +8.6 ps
     - +8.6 ps
     - +53.7 ps
     - +53.7 ps
   * - power on the sign-off workload (goals 12.44, 13.82, 73.54 mW)
     - 11.71 mW
     - 11.71 mW
     - 12.76 mW
     - 12.76 mW
     - 64.22 mW
     - 64.22 mW
   * - clock power, sign-off's clock group
     - 2.56 mW
     - 2.56 mW
     - 2.86 mW
     - 2.86 mW
     - 13.59 mW
     - 13.59 mW
   * - latency, beat to beat, at most 16 cycles; throughput
     - 14, 1 ring a cycle
     - 14, 1
     - 14, 1
     - 14, 1
     - 14, 1
     - 14, 1
   * - cells: synthesized (revision B: the patched RTL), placed
     - 22,336, 25,350
     - 22,382, 25,350
     - 22,561, 25,416
     - 22,594, 25,416
     - 23,177, 29,939
     - 23,216, 29,939
   * - spare cells, of them taken by revision B
     - 520
     - 520, 8 taken
     - 520
     - 520, 8 taken
     - 600
     - 600, 8 taken
   * - cells added, removed, moved, resized; nets rerouted
     - 
     - 0, 0, 0, 0; 18
     - 
     - 0, 0, 0, 0; 17
     - 
     - 0, 0, 0, 0; 21
   * - starting utilization of the L's rows, spares included (at most 54%)
     - 53.0%
     - 
     - 53.2%
     - 
     - 52.6%
     - 
   * - farthest row site from a spare group
     - 10.01 um
     - 
     - 10.05 um
     - 
     - 122.31 um
     - 
   * - wire
     - 122,142 um
     - 122,189 um
     - 123,608 um
     - 123,668 um
     - 1,601,473 um
     - 1,602,654 um
   * - clock latency, skew
     - 253 ps, 58.0 ps
     - 253 ps, 58.0 ps
     - 254 ps, 45.6 ps
     - 254 ps, 45.6 ps
     - 2.276 ns, 0.339 ns
     - 2.276 ns, 0.339 ns
   * - port registers' offset from the mean (at most 50 ps / 45 ps / 0.3 ns)
     - 37.9 ps
     - 37.9 ps
     - 32.5 ps
     - 32.5 ps
     - 0.193 ns
     - 0.193 ns
   * - clock slew, typical corner (at most 60 ps / 60 ps / 150 ps)
     - 35.4 ps
     - 35.4 ps
     - 33.8 ps
     - 33.8 ps
     - 83.6 ps
     - 83.6 ps
   * - static IR drop, at most 3% / 3% / 2% per rail
     - 1.27%
     - 1.27%
     - 1.37%
     - 1.37%
     - 0.12%
     - 0.12%
   * - DRC, LVS, antenna (IHP)
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
   * - mutants caught (bars 26 of 30, 14 of 20); coverage (bar 90%)
     - 29 of 30, 19 of 20; 100% of lines, 99.2% of branches
     - same
     - same
     - same
     - same
     - same

Every figure comes from the recorded runs, whose figures ``runs/signoff.csv`` holds, except
the spare figures and the starting utilization, from the floorplan checks of the same layouts
in the own checks (``make place-report-BUILD``). The die, outline, pins and pin order are
release 1.3's, and so are the goals. The register ``REVISION`` is read in the bench of every
level, on the RTL and on the netlists.

The hand-off set of release 1.4 is six sets of views, one for each revision of each build
(``build/views/pum_BUILD/`` and ``build/views/pum_BUILD_metal_eco/``: GDS, the L-shaped LEF,
Liberty and SPEF at each corner, the netlists, the SDC and the pin order), the pin orders of
``doc/pins/``, and each revision's reference model with its vectors, revision B's from the
patched copy. Revision B's abstract has the bytes of revision A's. ``make signoff`` and then
``make handoff-manifest HANDOFF_MANIFEST=build/views/handoff_manifest_1_4.txt`` write it,
each set twice to the same bytes, and list it with the SHA-256 of each file
(``runs/release_1_4.rst``).

Release 1.3
-----------

Release 1.3 was the release before release 1.4 added spare cells and the metal-programmable
``REVISION`` register. It added a 1.1 GHz speed grade of the ASAP7 macro, the level ``pum_asap7_1g1``: the
same RTL, function, latency, ports, pin order and outline, synthesized and laid out at a
0.9 ns ``clk`` period, 9 ps under the period of 1.1 GHz, so that the part can run at 1.1 GHz. Its abstract and
pin order have the bytes of the 1.0 GHz macro's, so a chip can take either grade in the same
place. The 1.0 GHz ASAP7 macro and the IHP macro are release 1.2's, with the same final DEF
files, limits and goals.

Synthesis at 0.9 ns and the 1.0 GHz flow met every bar of the grade at the first trial, so no
lever of the closure plan was needed, and the network closed without a change of the RTL.
Only the lead of the stream input registers' clock was set again for the grade (10 ps in
place of 20 ps), which keeps those registers 24.1 ps from the mean arrival against the 45 ps
that sign-off allows at 0.9 ns (``runs/speed_grade_1_3.rst``). A run with larger buffers
above the leaves of the IHP clock tree shortened its latency and removed most of its hold
buffers, but lost setup under release 1.2's goal and was not taken
(``runs/clock_tree_1_3.rst``).

Release 1.3 is commit 3b2b01e. From an empty build folder on a clean checkout of that
commit, ``make signoff SIGNOFF_ARGS=--release`` rebuilt the three levels and ran the own checks
in 2,659 s (``runs/release_1_3.rst``). ``pum_asap7``, ``pum_asap7_1g1`` and ``pum_sg13g2``
gave SIGNOFF PASS with the release bars and every goal met, nothing is on the open-item list,
and the own checks passed: release 1.3 is signed off on the three levels. Its figures were
recorded on a clean clone of 9432b89 (2,602 s), with the same final DEF files. Later commits
change documents and records only.

.. list-table::
   :header-rows: 1

   * - target
     - ASAP7 1.0 GHz
     - ASAP7 1.1 GHz grade
     - IHP SG13G2
   * - sign-off verdict, with the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - core clock (SS 0.63 V 100 C / slow 1.08 V 125 C), worst setup slack
     - 1.0 ns, +75.9 ps (goal +55 ps)
     - 0.9 ns, +59.7 ps
     - 6.0 ns, +0.605 ns (goal +0.51 ns)
   * - hold, worst of all corners and modes
     - +10.1 ps
     - +7.1 ps
     - +64 ps
   * - power on the sign-off workload, typical corner
     - 11.62 mW (goal 12.44 mW)
     - 12.60 mW (goal 13.82 mW)
     - 62.79 mW (goal 73.54 mW)
   * - energy of the workload run
     - 87.4 nJ in 7,522 ns
     - 88.2 nJ in 6,995 ns
     - 2,594 nJ in 41,310 ns
   * - clock power, sign-off's clock group
     - 2.57 mW
     - 2.79 mW
     - 12.62 mW
   * - latency, beat to beat, at most 16 cycles
     - 14
     - 14
     - 14
   * - throughput, one ring per cycle
     - 1.000 cycles per ring
     - 1.000
     - 1.000
   * - cells: limit 44,000 / 46,000
     - 22,298 synthesized, 24,513 placed
     - 22,483 synthesized, 24,752 placed
     - 23,081 synthesized, 28,157 placed
   * - clock gates
     - 44
     - 44
     - 44
   * - die area, at most 9,766 / 1,463,133 um2 (box of the frozen outline)
     - 9,765 um2
     - 9,765 um2
     - 1,463,132 um2
   * - starting utilization, cell area over the area of the L
     - 52.1% of the rows, 53.2%
     - 52.4% of the rows, 53.2%
     - 51.9% of the rows, 55.2%
   * - wire
     - 122,652 um
     - 122,804 um
     - 1,629,120 um
   * - clock latency, skew
     - 249 ps, 53.3 ps
     - 250 ps, 40.0 ps
     - 2.172 ns, 0.365 ns
   * - port registers' offset from the mean (at most 50 ps / 45 ps / 0.3 ns)
     - 39.4 ps
     - 24.1 ps
     - 0.245 ns
   * - clock slew at the registers, typical corner (at most 60 ps / 60 ps / 150 ps)
     - 35.4 ps
     - 36.4 ps
     - 82.5 ps
   * - static IR drop at most 3% / 3% / 2% per rail
     - 1.23%
     - 1.28%
     - 0.10%
   * - SLVT at most 25% of cells (own Vt check)
     - 5.5%
     - 5.8%
     - not applicable
   * - DRC and LVS
     - clean
     - clean
     - clean
   * - mutants caught (bars 26 of 30, 14 of 20)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - coverage (bar 90%)
     - 100% of lines, 99.2% of branches
     - 100% of lines, 99.2% of branches
     - 100% of lines, 99.2% of branches

Every figure comes from the recorded run of 9432b89, whose figures ``runs/signoff.csv`` holds,
except the SLVT share, from the own checks of the same run (``make vt-mix``), and the
starting utilization, from its floorplan check. The 1.0 GHz and IHP layouts of that run are
release 1.2's byte for byte, and so are their figures. The power goal of the grade is release
1.2's 12.44 mW scaled by the clock ratio on the same whole run. About 2,400 ns of that run are
register transfers and reset waits timed by ``pclk``, so it is no bound on the energy of a
ring, and the grade used 0.9% more energy than the 1.0 GHz macro on it.

The hand-off set of release 1.3 is each build's views (``build/views/pum_asap7/``,
``build/views/pum_asap7_1g1/``, ``build/views/pum_sg13g2/``: GDS, the L-shaped LEF, Liberty
and SPEF at each corner, the netlists, the SDC, with ``clk`` at 0.9 ns for the grade, and the
pin order), the pin orders of ``doc/pins/``, which the grade shares with the 1.0 GHz macro,
and the reference model with its vectors. ``make signoff`` and then ``make handoff-manifest
HANDOFF_MANIFEST=build/views/handoff_manifest_1_3.txt`` write it, each build's views twice
to the same bytes, and list it with the SHA-256 of each file (``runs/release_1_3.rst``).
Release 1.2's hand-off set is given below.

Release 1.2
-----------

Release 1.2 was the base-layer revision of both builds before release 1.3 added the ASAP7
speed grade. The phi-column mask of
release 1.1.1 (``PHI_MASK``, 0x010) is part of the RTL, with the ports, pins, pin orders,
outline, register map, function and latency of release 1.1.1, and the power on the sign-off
workload is recovered: 11.62 mW on ASAP7 and 62.79 mW on IHP, against 13.33 mW and
79.40 mW in release 1.1.1 and 13.83 mW and 81.72 mW for the same RTL laid out with release
1.1.1's flow. Two changes made the saving (``runs/power_1_2.rst``):

- Four clock gates clock the register file, which had been clocked at every edge: one for
  the request, response and written registers and one for each counter. The registers keep
  their hold multiplexers, so ``scan_en`` leaves their values as they were.
- The clock tree's leaves take the smallest buffers that keep the clock slew within the
  limit. The tree builder had taken the largest buffer of the libraries for almost every
  leaf, and clock-buffer power fell from 3.96 to 2.51 mW (ASAP7) and from 27.80 to
  12.41 mW (IHP).

Release 1.2 is commit 2806c0d. From an empty build folder on a clean checkout of that
commit, ``make signoff SIGNOFF_ARGS=--release`` rebuilt both levels and ran the own checks
(``runs/release_1_2.rst``). ``pum_asap7`` and ``pum_sg13g2`` gave SIGNOFF PASS with the
release bars, their goals of at most 12.44 mW and 73.54 mW (90% of the baseline) and of a
setup slack of at least +0.055 ns and +0.51 ns met, and the own checks passed: release 1.2
is signed off on both builds. Its figures were recorded on a clean clone of df8822f, with the
same final DEF files. Later commits change documents and records only.

The hand-off set of release 1.2, which ``make signoff`` and then ``make handoff-manifest
HANDOFF_MANIFEST=build/views/handoff_manifest_1_2.txt`` write and list with the SHA-256 of
each file, each build's views written twice to the same bytes (``runs/release_1_2.rst``):

.. list-table::
   :header-rows: 1

   * - files
     - content
   * - ``build/views/pum_asap7/``, ``build/views/pum_sg13g2/``
     - for each build: ``almere_pum.gds``, the L-shaped ``almere_pum.lef``, Liberty and SPEF
       at each corner (``SS``, ``TT``, ``FF``; ``slow_1p08V_125C``, ``typ_1p20V_25C``,
       ``fast_1p32V_m40C``), ``almere_pum.v`` and ``almere_pum_physical.v``,
       ``almere_pum.sdc`` and ``almere_pum_pins.csv``
   * - ``doc/pins/pum_asap7.csv``, ``doc/pins/pum_sg13g2.csv``
     - the pin orders
   * - ``model/``, ``tests/cases/*.hex``
     - the reference model with its README, and its vector files

.. list-table::
   :header-rows: 1

   * - target
     - ASAP7 1.1.1
     - ASAP7 1.2
     - IHP SG13G2 1.1.1
     - IHP SG13G2 1.2
   * - sign-off verdict, with the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - core clock 1.0 ns / 6.0 ns (SS 0.63 V 100 C / slow 1.08 V 125 C), worst setup slack
     - +75.7 ps
     - +75.9 ps (goal +55 ps)
     - +0.636 ns
     - +0.605 ns (goal +0.51 ns)
   * - hold, worst of all corners and modes
     - +9.5 ps
     - +10.1 ps
     - +34 ps
     - +64 ps
   * - power on the sign-off workload, typical corner
     - 13.33 mW
     - 11.62 mW (goal 12.44 mW)
     - 79.40 mW
     - 62.79 mW (goal 73.54 mW)
   * - clock power, sign-off's clock group
     - 3.51 mW
     - 2.57 mW
     - 25.88 mW
     - 12.62 mW
   * - latency, beat to beat, at most 16 cycles
     - 14
     - 14
     - 14
     - 14
   * - throughput, one ring per cycle
     - 1.000 cycles per ring
     - 1.000
     - 1.000 cycles per ring
     - 1.000
   * - cells: limit 44,000 / 46,000
     - 22,267 synthesized, 24,363 placed
     - 22,298 synthesized, 24,513 placed
     - 23,465 synthesized, 27,647 placed
     - 23,081 synthesized, 28,157 placed
   * - clock gates
     - 40
     - 44
     - 40
     - 44
   * - die area, at most 9,766 / 1,463,133 um2 (box of the frozen outline)
     - 9,765 um2
     - 9,765 um2
     - 1,463,132 um2
     - 1,463,132 um2
   * - cell area over the area of the L
     - 53.8%
     - 53.2%
     - 57.1%
     - 55.2%
   * - wire
     - 121,660 um
     - 122,652 um
     - 1,615,756 um
     - 1,629,120 um
   * - clock skew, port registers' offset from the mean (at most 50 ps / 0.3 ns)
     - 48.4 ps, 30.6 ps
     - 53.3 ps, 39.4 ps
     - 0.294 ns, 0.233 ns
     - 0.365 ns, 0.245 ns
   * - clock slew at the registers, typical corner (at most 60 ps / 150 ps)
     - 46.7 ps
     - 35.4 ps
     - 81.7 ps
     - 82.5 ps
   * - static IR drop at most 3% / 2% per rail
     - 1.41%
     - 1.23%
     - 0.11%
     - 0.10%
   * - SLVT at most 25% of cells
     - 6.4%
     - 5.5%
     - not applicable
     - not applicable
   * - DRC and LVS
     - clean
     - clean
     - clean
     - clean
   * - mutants caught (bars 26 of 30, 14 of 20)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - coverage (bar 90%)
     - 100% of lines, 99.1% of branches
     - 100% of lines, 99.2% of branches
     - 100% of lines, 99.1% of branches
     - 100% of lines, 99.2% of branches

The release 1.1.1 figures are those of its ECO levels' recorded run (section Release 1.1.1,
``runs/release_1_1_1.rst``). The release 1.2 figures come from the recorded run of df8822f,
whose figures ``runs/signoff.csv`` holds, and whose layouts the release run rebuilt byte for
byte.

Release 1.1.1
-------------

Release 1.1.1 has the function, patches, ports, pins, outline, latency and ECO goals of
release 1.1 and redoes how the ECO stage places its cells and clocks the mask flops
(``runs/eco_1_1_1.rst``). The new cells are placed by incremental global placement with
every released cell locked, each masking gate stays on its input register, and the 32 mask
flops form one group at the register file's write logic, clocked by new leaf buffers
(``eco_clock_leaf_N``) on the nets that drive the write logic's leaves, whose arrival the
stage checks against the register file's leaves at the slow and fast corners. The IHP ECO
level now adds 1,075 cells against its goal of 1,109, where release 1.1 added 1,148, and
the ECO adds 4.4% (ASAP7) and 5.6% (IHP) to the wire of release 1.0 instead of 10.4% and
12.5%. IHP's clock skew is back at 0.294 ns from 0.713 ns.

Release 1.1.1 is commit 7ed9b6b. From an empty build folder on a clean checkout of that
commit, ``make signoff SIGNOFF_ARGS=--release`` rebuilt the four levels and ran the own
checks of both releases (``runs/release_1_1_1.rst``). All four levels, ``pum_asap7``,
``pum_sg13g2``, ``pum_asap7_eco`` and ``pum_sg13g2_eco``, gave SIGNOFF PASS with the release
bars, ``signoff/pending`` is empty, and the own checks passed on both releases: release
1.1.1 is signed off on both builds. Its figures were recorded on a clean clone of 97d00b1,
with the same final DEF files. Later commits change documents and records only.

The hand-off set of release 1.1.1, which ``make signoff-own-eco handoff-manifest-eco``
writes and lists with the SHA-256 of each file in ``build/views/handoff_manifest_1_1_1.txt``
(``runs/release_1_1_1.rst``):

.. list-table::
   :header-rows: 1

   * - files
     - content
   * - ``build/views/pum_asap7_eco/``, ``build/views/pum_sg13g2_eco/``
     - for each build: ``almere_pum.gds``, the L-shaped ``almere_pum.lef``, Liberty and SPEF
       at each corner (``SS``, ``TT``, ``FF``; ``slow_1p08V_125C``, ``typ_1p20V_25C``,
       ``fast_1p32V_m40C``), ``almere_pum.v`` and ``almere_pum_physical.v``,
       ``almere_pum.sdc`` and ``almere_pum_pins.csv``
   * - ``doc/pins/pum_asap7.csv``, ``doc/pins/pum_sg13g2.csv``
     - the pin orders
   * - ``build/eco/source/model/``, ``build/eco/source/tests/cases/*.hex``
     - the reference model of release 1.1.1 with its README, and its vector files

Release 1.1
-----------

Release 1.1 adds ``PHI_MASK`` (0x010), a mask of phi columns: a masked tower enters the
pipeline as 0, so it ranks as 0, leaves the block as 0 and is never counted as saturated.
With the mask at 0 every output and register equals release 1.0's. It is made as a
functional ECO on both released layouts, with the ports, pins, outline and latency of
release 1.0. The RTL, model, test-input and bench changes are the patches in ``eco/``,
which make applies to a copy, so the release 1.0 files stay as they are. The ECO stage
(``make eco-KIT``) copies the new cones of the 353 changed or added registers into each
build's final database, removes the released read multiplexer that they replace, hangs the
mask flops on the register file's clock leaves, repairs with buffers only and routes the
changed nets (``runs/eco_1_1.rst``).

Release 1.1 is commit 437271a (``runs/release_1_1.rst``). ``pum_asap7``, ``pum_sg13g2``
and ``pum_asap7_eco`` gave SIGNOFF PASS with the release bars, and ``pum_sg13g2_eco``
failed on its goal on added cells: release 1.1 was signed off on ASAP7 and not on IHP.
Release 1.1.1 replaces its ECO layouts and hand-off set. A checkout of 7ed9b6b rebuilds the
ECO layouts of release 1.1.1, and one of 437271a those of release 1.1.

Release 1.0 is commit 3d275dc, and the checkouts up to 7ed9b6b rebuild it: the release levels
``pum_asap7`` and ``pum_sg13g2`` sign off the layouts that the frozen RTL and scripts give,
and their final DEF files are the same byte for byte as those of the release run. The RTL
is frozen as of commit 3f5864e, and the outline is fixed at the box that the
specification's limits bound. Release 1.0 was signed off with the release bars and
nothing open (``runs/release_1_0.rst``).

.. list-table::
   :header-rows: 1

   * - rebuild
     - command, on a clean checkout of the release commit
   * - release 1.0 (3d275dc), both builds to GDS and their views
     - ``make final-asap7 final-sg13g2 views-asap7 views-sg13g2 handoff-manifest``
   * - release 1.1.1 (7ed9b6b), both ECO layouts and their views
     - ``make eco-asap7 eco-sg13g2 signoff-own-eco handoff-manifest-eco`` (the views need
       the ECO levels' sign-off reports of ``make signoff`` for their comparison)
   * - release 1.1
     - the same, on a checkout of 437271a
   * - release 1.1.1 (7ed9b6b), all four levels signed off, and the project's own checks of both
       releases
     - ``make signoff``

Figures of releases 1.0 and 1.1.1
---------------------------------

The release 1.0 figures come from its release run (``runs/release_1_0.rst``), and the
release 1.1.1 figures from the recorded run of release 1.1.1 (``runs/release_1_1_1.rst``),
whose figures ``runs/signoff.csv`` holds. The layouts of release 1.0 are the same in both.
``runs/eco_1_1_1.rst`` sets the figures of release 1.1 beside those of 1.1.1.

.. list-table::
   :header-rows: 1

   * - target
     - ASAP7 1.0
     - ASAP7 1.1.1
     - IHP SG13G2 1.0
     - IHP SG13G2 1.1.1
   * - sign-off verdict, with the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - core clock 1.0 ns / 6.0 ns (SS 0.63 V 100 C / slow 1.08 V 125 C), worst setup slack
     - +75.7 ps
     - +75.7 ps
     - +0.643 ns
     - +0.636 ns
   * - hold, worst of all corners and modes
     - +6.4 ps
     - +9.5 ps
     - +34 ps
     - +34 ps
   * - latency, beat to beat, at most 16 cycles
     - 14
     - 14
     - 14
     - 14
   * - throughput, one ring per cycle
     - 1.000 cycles per ring
     - 1.000
     - 1.000 cycles per ring
     - 1.000
   * - cells: limit 44,000 / 46,000
     - 21,864 synthesized, 23,854 placed
     - 22,267 synthesized, 24,363 placed
     - 23,006 synthesized, 27,012 placed
     - 23,465 synthesized, 27,647 placed
   * - ECO: released cells moved (goal 0), cells added (goal 822 / 1,109), released cells removed
     -
     - 0 moved, 796 added, 287 removed
     -
     - 0 moved, 1,075 added, 440 removed
   * - die area, at most 9,766 / 1,463,133 um2 (box of the frozen outline)
     - 9,765 um2
     - 9,765 um2
     - 1,463,132 um2
     - 1,463,132 um2
   * - cell area over the area of the L
     - 53.1%
     - 53.8%
     - 56.4%
     - 57.1%
   * - outline side s (box without its north-west quarter)
     - 98.82 um
     - 98.82 um
     - 1,209.60 um
     - 1,209.60 um
   * - static IR drop at most 3% / 2% per rail
     - 1.28%
     - 1.41%
     - 0.10%
     - 0.11%
   * - power on the sign-off workload
     - 12.32 mW
     - 13.33 mW (longer workload, with the mask runs)
     - 75.05 mW
     - 79.40 mW (the same)
   * - SLVT at most 25% of cells
     - 6.6%
     - 6.4%
     - not applicable
     - not applicable
   * - DRC and LVS
     - clean
     - clean
     - clean
     - clean
   * - mutants caught (bars 26 of 30, 14 of 20)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - coverage (bar 90%)
     - 100% of lines, 99.1% of branches
     - 100% of lines, 99.1% of branches
     - 100% of lines, 99.1% of branches
     - 100% of lines, 99.1% of branches

The cell counts are about half (ASAP7) and three quarters (IHP) of the requirement's
estimates and within 8% of the specification's own estimate, to which the planned size is
corrected (``doc/spec.rst``, section Budgets). The design was neither padded nor cut to
meet the requirement's counts.

