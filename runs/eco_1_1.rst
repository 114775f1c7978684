Release 1.1: the phi-column mask as an ECO
==========================================

Release 1.1 adds ``PHI_MASK`` (0x010) to both released layouts. The RTL, model, test
inputs and bench of the change are the patches in ``eco/``, which ``make eco-source``
applies to a copy in ``build/eco/source/``. ``make eco-KIT`` then runs the ECO stage on the
release's final database, which make rebuilds from the frozen files, and writes the
layout of the ECO level ``pum_KIT_eco`` as the flow variant ``eco``. The figures below
come from the recorded run of both releases (``make signoff SIGNOFF_ARGS=--record`` on a
clean clone of commit f5f2672 with an empty build folder,
59 minutes), unless a paragraph names another. The figures of cell classes, utilization,
leaves and mask paths come from ``make eco-record-KIT`` on the working build of the same
layouts: its ECO DEF files have the same SHA-256 as the recorded run's (ASAP7
151c64cf02bc, IHP c7092cb59598), and the release DEF files are those of release 1.0.

The leaf arrivals of the section Mask flops on the clock leaves and the slacks of mask
paths and input-register paths in the tables below came from ``make eco-leaves-KIT`` and
``make eco-mask-report-KIT`` as they stood then, which timed the layouts after an
extraction that annotated no net. Those figures hold no wire delay and are superseded by
the figures of both releases with the final layouts' parasitics in ``runs/eco_1_1_1.rst``.
The sign-off figures of this record are not affected.

The stage
---------

``flow/eco/cones.py`` compares every register of the release's synthesized netlist with
the patched RTL's, synthesized by the release's own script. Synthesis maps the two
netlists differently in places (2,714 registers of ASAP7 and 2,677 of IHP have other
structure in their fan-in), so a register whose structure differs is evaluated on 4,096
random patterns, and where those agree its two next-state functions are proved equal by z3.
An undecided proof stops the stage. Exactly the expected registers changed on both kits:
the 288 input registers, the 32 bits of the read data register and the error register of
the register file, and 32 new mask flops. The new fan-in cones end at registers, ports,
constants and at nets whose function equals a net of the release's final netlist, which
are taken from the layout there (117 such nets on ASAP7). The ASAP7 cones hold 730 cells,
the IHP cones 925.

``flow/eco/edit.tcl`` copies the cones into the database, connects the changed registers,
removes the logic left without a load, hangs the mask flops on clock leaves, chains them,
removes the fillers and legalizes the new cells with every released cell locked.
``flow/eco/repair.tcl`` repairs with buffers only, every released cell under
``set_dont_touch`` and locked. ``flow/eco/route.tcl`` destroys the wires of every net whose
pins changed, routes them incrementally, repairs antennas, times the routed wires and runs
one more buffer-only repair round if they miss, then fills and connects the supplies.
``flow/eco/check_release.tcl`` then checks that every released cell, but the removed dead
logic, is where it was and of its master, after the repair and after the routing. The
stage saves ``eco_1_cones``, ``eco_2_netlist``, ``eco_3_place``, ``eco_4_repair``,
``eco_5_route`` and ``6_1_fill``, and the flow's own last steps write the final database,
DEF, netlist, parasitics and GDS from it. The hand-off views of release 1.1 are written from
that database by ``make signoff-own-eco``.

Removed released cells
----------------------

The read data and error registers took their whole new cones, so the released read
multiplexer and error decode were left without a load and removed: 287 cells on ASAP7
(280 of ``u_regs`` and 7 repair buffers of that cone) and 440 on IHP (386 of ``u_regs``
and 54 repair cells). Each is listed by name with its reason in
``runs/eco_1_1_removed_asap7.tsv`` and ``runs/eco_1_1_removed_sg13g2.tsv`` (written by
``make eco-record-KIT``): every one lay in the released fan-in of ``response_data`` or
``response_error``. The ``[frozen]`` table of each ECO level excepts exactly these cells
and the mask flops (``signoff/pum_KIT_eco.frozen.toml``, generated from the same list).

Mask flops on the clock leaves
------------------------------

The 32 mask flops sit in the register file's part of the L, on the clock leaves that clock
the register file, each within its spare load: the sink count of the fullest leaf of the
tree less its own, and on IHP at most the library's fanout limit of 8. Each flop goes to the
leaf with the most spare load left. On ASAP7 the register file's own leaves took all 32, 1
to 4 a leaf over 16 leaves. On IHP those leaves had 26 sinks of room, so the nearest leaves
of the same trunk took the rest, over 11 leaves. The flops of one leaf follow one another
in the scan chain, which they join at one link of the register file's chain
(``core_ready`` to ``acknowledge`` on ASAP7, ``address_q[9]`` to ``address_q[0]`` on IHP).

Load and clock arrival of the released flops of each such leaf at the slow corner, before
and after (``make eco-leaves-KIT``):

.. list-table::
   :header-rows: 1

   * - build
     - leaves
     - sinks a leaf, before / after
     - leaf driver slew, before / after
     - rise of the released flops' arrival
   * - ASAP7
     - 16
     - 16 to 19 / 20 to 21
     - 29.5 to 33.2 ps / 34.3 to 35.6 ps
     - 1.3 to 2.7 ps
   * - IHP
     - 11
     - 1 to 7 / 5 to 8
     - 0.033 to 0.058 ns / 0.050 to 0.062 ns
     - 3.6 to 28.5 ps

Sign-off's clock check, with its skew at the port registers, passed on both ECO levels.

Before and after
----------------

ASAP7, release 1.0 against release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (ECO)
   * - sign-off verdict
     - PASS
     - PASS
   * - worst setup slack (ps)
     - 75.7
     - 75.7
   * - worst hold slack (ps)
     - 6.4
     - 9.6
   * - mask paths into the input registers, setup at slow / hold at fast (ps)
     - no mask
     - 732.0 / 42.3
   * - mask paths to any end, setup at slow / hold at fast (ps)
     - no mask
     - 594.0 / 16.5
   * - paths into the input registers, hold at fast (ps)
     - 1.6
     - 12.3
   * - placed cells
     - 23,854
     - 24,348
   * - cell area (um2)
     - 3,889.8
     - 3,941.9
   * - cell area over the area of the L
     - 53.11%
     - 53.82%
   * - cell area over the area of the notch-edge strip
     - 44.80%
     - 46.12%
   * - wire length (um)
     - 116,582
     - 128,655
   * - power (mW)
     - 12.32
     - 13.37
   * - static IR drop (% of supply)
     - 1.28
     - 1.42
   * - clock skew (ps)
     - 47.3
     - 47.8
   * - port skew (ps)
     - 30.7
     - 30.6
   * - cells added (sign-off's frozen check)
     -
     - 781
   * - cells removed (sign-off's frozen check)
     -
     - 287
   * - cells resized (sign-off's frozen check)
     -
     - 0
   * - cells moved (sign-off's frozen check)
     -
     - 0
   * - nets rerouted (sign-off's frozen check)
     -
     - 2,023

IHP, release 1.0 against release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (ECO)
   * - sign-off verdict
     - PASS
     - OPEN
   * - worst setup slack (ns)
     - 0.643
     - 0.567
   * - worst hold slack (ns)
     - 0.034
     - 0.036
   * - mask paths into the input registers, setup at slow / hold at fast (ns)
     - no mask
     - 4.387 / 0.037
   * - mask paths to any end, setup at slow / hold at fast (ns)
     - no mask
     - 4.223 / 0.037
   * - paths into the input registers, hold at fast (ns)
     - 0.073
     - 0.037
   * - placed cells
     - 27,012
     - 27,720
   * - cell area (um2)
     - 619,327.3
     - 627,094.7
   * - cell area over the area of the L
     - 56.44%
     - 57.15%
   * - cell area over the area of the notch-edge strip
     - 45.53%
     - 46.19%
   * - wire length (um)
     - 1,529,581
     - 1,720,134
   * - power (mW)
     - 75.05
     - 79.71
   * - static IR drop (% of supply)
     - 0.10
     - 0.11
   * - clock skew (ns)
     - 0.296
     - 0.713
   * - port skew (ns)
     - 0.235
     - 0.238
   * - cells added (sign-off's frozen check)
     -
     - 1,148
   * - cells removed (sign-off's frozen check)
     -
     - 440
   * - cells resized (sign-off's frozen check)
     -
     - 0
   * - cells moved (sign-off's frozen check)
     -
     - 0
   * - nets rerouted (sign-off's frozen check)
     -
     - 2,716

The ECO adds 730 (ASAP7) and 925 (IHP) copied cells, 32 mask flops, and on IHP tie
cells for the flops' reset pins (24 in the final layout). Repair added 19 cells on ASAP7 and 159 on IHP. No
released cell moved or changed its size. The notch-edge strip is the band of 5 um (ASAP7)
and 60 um (IHP) along the notch's two inner edges, where the input registers and the
masking gates sit. The wire grows by 10.4% and 12.5%. About a quarter of it is the mask
nets from the register file to the notch edges (up to 1.5 ``s``), and the rest the copied
read multiplexer, whose cells take the mean place of what they connect instead of a
placement of their own, and the released nets that gained its loads.

The masking gate adds hold margin on the stream inputs, as the plan expected: the worst
hold into the input registers at the fast corner rose from +1.6 ps to +12.3 ps on ASAP7.
On IHP the worst hold into them is now a mask path, +37 ps.

The worst setup path of ASAP7 is the release's (+75.7 ps). On IHP it is still the 32-bit
``EVENT_COUNT`` counter, which bounds release 1.0 after the clock tree too, now at
+0.567 ns against +0.643 ns. Its bits gained the loads of the copied read multiplexer, and
several of the register file's leaves gained mask flops. Which of the two costs the 76 ps
was not separated. IHP's clock skew rose from 0.296 ns to 0.713 ns because two mask flops
hang on a leaf of the corner trunk whose arrival is 0.60 ns, against about 1.1 ns for the
other leaves that took mask flops. Skew is no limit, and the port registers, the hold
checks and sign-off's clock check are met. The power of release 1.1 comes from its own
workload run, which goes on into ``mask_workload``, so the two power figures are not
measured on the same activity.

Runs that decided something
---------------------------

* The first ECO runs matched shared logic by the names of the release's synthesized
  netlist. The ASAP7 layout then passed equivalence with the patched netlist but failed the
  sign-off workload on the final netlist: reads of 0x004 and 0x008 ended with
  ``apb_pslverr`` and read 0. Shared logic is now matched in the release's final netlist,
  which is the layout's own, and the workload, equivalence and RTL checks pass. The faulty
  match itself was not traced further.
* New cells and nets were first made with plain brackets in their names, where the
  database escapes them. Sign-off's parasitics check then found 94 (ASAP7) and 98 (IHP)
  nets with partial parasitics, the leaves of the mask flops among them. Names are now
  escaped as the flow's own.
* Masking gates first started half way between their input register and the mask flop,
  which cost 19 mm of wire on ASAP7. They now start at the input register.
* On IHP the first leaf choice counted flops only and put 10 sinks on one leaf, over the
  fanout limit. Sinks are now all pins of the leaf.
* On IHP a scan link between mask flops on two leaves missed hold by 77 ps after routing.
  The flops of one leaf now follow one another, and the stage times the routed wires and
  repairs once more if they miss. Neither build needed that round in the recorded run.

Cells added against the goal
----------------------------

Each ECO level has the goals ``cells_moved`` at most 0 and ``cells_added`` at most the
copied cones plus a repair allowance stated before the first routed ECO: 60 on ASAP7, the
plan's estimate, and 120 on IHP. ASAP7 adds 781 against 822. IHP adds 1,148 against 1,109,
and the level is open on this goal (``signoff/pending``). The allowance counted repeaters for
the mask nets' length, but not the library's fanout limit of 8 on the copied nets, which
synthesis leaves to repair: the repair added 86 fanout buffers (37 on the mask nets, which
drive nine masking gates and the read multiplexer, 21 on ``write_data_q``) and 74 buffers
for setup. Most of the setup buffers are on the write paths of the mask flops, which
stood up to 400 um from ``write_data_q`` (-3.6 ns before repair). Two attempts to lower
the count were taken back:

* Each released signal taken at the emptiest net of its buffer tree: 1,150 cells.
* The mask flops placed on the leaves nearest ``write_data_q``, at most an even share of
  them a leaf: the share came to one flop a leaf, the flops spread over 32 leaves, and
  1,174 cells were added. This run also showed that the search for leaves of the register
  file's trunk passed through clock gates, and it put mask flops on gated leaves of the
  network and the subtractor. The search now follows buffers alone. The recorded layouts
  are the same with and without that fix, since no gated leaf was chosen there.

The goal was not changed.

Not covered
-----------

* The read multiplexer's copy is placed by the mean place of its connections and
  legalized, not placed by the placer, which costs wire.
* The mask paths' timing and the leaf figures come from the project's own reports
  (``make eco-mask-report-KIT``, ``make eco-leaves-KIT``), with one corner a session and
  the router's extraction. Sign-off's own slack covers every path.
* The ECO stage was run on the release's layouts only, not on other draws.
