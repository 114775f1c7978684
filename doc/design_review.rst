Almere-PUM design review
========================

The plan was reviewed before design work, independently of its writing, by working concrete cases through it, and only faults shown by a failing case were reported. Rows R1 to R10 are those findings, and rows S1 to S4 come from a second reading of the plan while the specification was written. Every fix is now in the Almere-PUM specification or the Almere-PUM interface.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Latency was counted from the sampling edge of the input to the launch edge of the output, which gives 13. The receiver samples at edge 14, and three spare stages would have taken it to 17, above the limit of 16.
     - serious
     - Latency is 14 cycles beat to beat, for both builds and both ``PHI_BINS`` values.
     - ``test=workload``, latency of every ring and ``FIGURE latency_cycles``. ``model/test_model.py``, latency tests for both ``PHI_BINS``.
   * - R2
     - The weight read by ring index, the 12 by 8 bit product and the rounding were all in stage 11. On IHP that path is about 5.6 to 6.4 ns against 4.9 ns, and on ASAP7 about 1,000 ps in LVT.
     - serious
     - The weight is read and registered in the look-ahead stage. The multiply stage holds only the product and the rounding.
     - ``runs/trial_synthesis.rst`` and ``runs/placement.rst``, worst path through the multiply stage at the slow corner in both builds.
   * - R3
     - Resets went straight into flops with a synchronous reset. ``rst_n`` falling just before a ``clk`` edge changes the input of ``tower_out_valid`` inside its setup window, and ``presetn`` does the same to ``apb_pready``, unseen by timing.
     - serious
     - ``pum_reset_sync`` synchronizes both edges of each reset through two flops, with a test-mode bypass. The minimum lengths count the synchronizer cycles.
     - ``test=resets`` and ``test=reset_min``, each reset alone and together, in mid-traffic and in each cycle of a transfer. Reset paths timed at sign-off.
   * - R4
     - The output flags rode in the delay line without reset and were loaded through a clock gate, so they stayed unknown after reset until a ring came out.
     - minor
     - Valid, flags, link bit and ring index travel in an ungated control pipeline with a synchronous reset.
     - Four-state reset simulation (``make xcheck``), no control output unknown after reset. Every bench run checks that the flags are low while valid is low.
   * - R5
     - A weight written during an event was said to apply from some ring of that event on. Entry 0 written while ring 10 is in the multiply stage first reaches ring 0 of the next event.
     - minor
     - The rule is given per entry and per edge, with the window in which either value may be used.
     - ``test=weights``, writes during traffic checked against the window. ``model/test_model.py``, weight read at edge 9.
   * - R6
     - The outline estimate was too small for the cells. At a 90 um side the L holds 3,159 um2 at 52%, of which 6,400 scan flops take 2,333 um2, leaving less than the smallest inverter for each remaining cell. The IHP estimate of 1,200 um was short in the same way.
     - minor
     - Estimates of 95 to 120 um and 1,200 to 1,300 um. The side is set at RTL freeze from the scan-inserted netlist, and wire and clock budgets use the larger side.
     - ``runs/trial_synthesis.rst``, cell count and area in both builds, and ``runs/placement.rst``, placed utilization.
   * - R7
     - The 16-bin network has 10 levels and its cross-half level is stride 8, so it cannot use the 32-bin stage boundaries.
     - minor
     - A separate level-to-stage mapping keeps every stage, its edge and the latency.
     - ``model/test_model.py``, level counts and latency for ``PHI_BINS`` 16. The bench's seven first runs, including ``workload_out_16.hex``, passed once on a copy of the RTL with ``PHI_BINS`` 16. That copy is not part of CI, because the bench cannot override the package.
   * - R8
     - The north arm held 42% of the cell area in a third of the L, a local utilization of 66% against 47% and 44% in the other regions.
     - minor
     - The last 4 delay-line stages of towers 16 to 31 move to the east of the corner's northern strip.
     - ``runs/placement.rst``, placed utilization of each part of the L in both builds, and the placed pictures in ``doc/images``.
   * - R9
     - Stage budgets were optimistic. ASAP7 leaves about 830 ps per stage, a compare-exchange with 18 selects takes about 280 ps, and three reduction levels in N7 left about 90 ps.
     - minor
     - N7 holds two levels and level 15 moves to the median stage. SLVT goes first to N6, N7 and the multiply stage.
     - ``runs/placement.rst``, worst paths at placement at the slow corner in both builds.
   * - R10
     - The plan allowed stages to be added before freeze, which the latency limit rules out, as R1 shows.
     - minor
     - No stage is added. A stage that does not close gives logic to a neighbor.
     - ``test=workload``, latency figure unchanged from the first bench run to release.
   * - S1
     - A core reset in the middle of an access leaves the bridge's request high. When the core leaves reset, the register file sees the old request and performs it a second time.
     - serious
     - ``pum_regs`` is armed only after it has seen the request low since its reset or its last perform. The minimum length of ``rst_n`` ensures that the bridge sees the core-ready level low and withdraws the request.
     - ``test=resets`` and ``test=reset_min``, core reset in each cycle of a transfer, and the write of 0x90 to ``AREA_WEIGHT[5]`` cut by a core reset.
   * - S2
     - An APB reset during an access can change the address and data while the register file is still sampling them, so a corrupted write can be performed.
     - serious
     - Address, write data and direction sit in flops without reset, loaded only when a request starts. After ``presetn`` the bridge starts no request until it has seen the acknowledge low for 3 ``pclk`` cycles.
     - ``test=reset_min``, ``presetn`` in each cycle of a transfer. The stability of address and data while the request or the synchronized acknowledge is high cannot be observed at the ports, so it rests on the RTL structure and the crossing check of sign-off.
   * - S3
     - The ring index of a beat that is neither a first-ring beat nor linked was undefined, so the model and the RTL could pick different area weights for it.
     - minor
     - Such a beat continues with the previous index + 1, saturating at ``RING_COUNT`` - 1. After a core reset, beats are dropped until the first first-ring beat.
     - ``test=framing`` with ``framing_in.hex``. ``model/test_model.py``, every framing case.
   * - S4
     - The LEF of the hand-off would describe the whole bounding box and claim the notch, where the link-receiver block sits.
     - serious
     - The L outline is given as ``OVERLAP`` shapes, and the notch is kept out of the ``OBS`` shapes.
     - ``make notch-check-KIT`` places a receiver block in the notch and routes it to all 291 tower inputs of each build's LEF. It fails on a SIZE-only or fully obstructed abstract.

Release 1.1
-----------

The plan of release 1.1, the phi-column mask as a functional ECO on both released layouts (Almere-PUM specification, section Phi-column mask), was reviewed in one round against the requirements and the whole plan, by working cases through the change and the released design. The mask's function held in every case worked: an ordinary write, masks over saturated towers, all 32 columns masked, 16 bins, both resets, latency and throughput. Rows E1 to E5 are the faults found in carrying the change into the frozen layouts. Their fixes are in the specification, section Phi-column mask.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The read data register of ``pum_regs`` gains the mask as an input, so its whole fan-in cone of 454 readable bits comes from the new synthesis, and the released read multiplexer, a few hundred cells, is swept as dead logic. The ``[frozen]`` placement check fails on any removed released cell, while the plan excepted only the added flops. The estimate of about 400 added cells was short as well.
     - serious
     - Every replaced released cell is listed by name in the ECO record and excepted with its reason. The estimate is recounted at about 520 added cells, or about 820 with the read multiplexer replaced whole.
     - The ``[frozen]`` check of each ECO level (``signoff/pum_asap7_eco.toml``, ``signoff/pum_sg13g2_eco.toml``) and the removed cells by name and reason in ``runs/eco_1_1_removed_asap7.tsv`` and ``runs/eco_1_1_removed_sg13g2.tsv``.
   * - E2
     - The goal on added cells was the count that synthesis of the patch predicts. Synthesis inserts no fanout or hold buffers, so repair alone takes ``cells_added`` over the goal, and a released cell that repair resizes is legalized and counts as moved.
     - serious
     - The goal is the count of the copied cones plus a stated allowance for repair buffers. Repair adds buffers only and neither resizes nor moves a released cell.
     - The goals ``cells_moved`` and ``cells_added`` of each ECO level, and the stage's own check that no released cell moved or changed (``flow/eco/check_release.tcl``). No released cell moved or was resized on either build. IHP added 1,148 cells against its goal of 1,109 and stays open on it, since the allowance left out the library's fanout limit on the copied nets (``runs/eco_1_1.rst``).
   * - E3
     - The mask flops, placed beside their masking gates on the notch's inner edges, were to hang on the register file's clock leaves in the corner, up to 0.48 ``s`` beyond the inner corner (586 um on IHP). The leaf loads would rise several times and shift the clock of the released flops on them, and the frozen clock tree admits no new clock buffer to correct it.
     - serious
     - The 32 mask flops sit beside the register file, on its leaves within their spare load. The mask nets cover the distance to the gates in a full cycle, with buffers.
     - The clock and port-skew checks of each ECO level, and the leaf loads and flop arrivals before and after in ``runs/eco_1_1.rst``.
   * - E4
     - The ECO steps could not run as listed. The released database has filler in every free site, the flops were to be swapped to wider scan flops after placement without legalization, no ``global_connect`` followed, and no antenna repair followed the rerouted mask nets.
     - minor
     - The steps are reordered: fillers removed, flops placed as scan flops, legalization with the released cells locked, routing with antenna repair, fill and ``global_connect``.
     - The placement, routing, antenna and LVS checks of each ECO level.
   * - E5
     - The ECO stage wrote only the GDS, although the input arcs and the pin capacitance of ``tower_in_data`` change with the masking gates.
     - minor
     - Every hand-off view is written from the ECO database and compared with sign-off as in release 1.0.
     - ``make views-compare-KIT`` on the views of the ECO layouts, run by ``make signoff-own-eco`` (``runs/release_1_1.rst``).

Release 1.1.1
-------------

Release 1.1 left the IHP ECO level open on its goal of added cells and added about a tenth to the wire of both builds. The plan of release 1.1.1 redoes the ECO's placement and the mask flops' clocking (Almere-PUM specification, section Engineering change). Rows P1 to P4 are the faults found in that plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan blamed placement alone for the IHP count. Of the 159 repair cells of release 1.1, 86 are fanout buffers set by sink counts (each mask net has 11 sinks against the library's fanout limit of 8), and new clock buffers count as added cells too. The floor is then about 1,079, which leaves about 30 cells for setup and hold buffers against the 74 setup buffers of release 1.1. The record's own counts also disagreed (86 + 74 against 159 repair cells, 24 against 32 tie cells).
     - serious
     - Added cells are counted by class before the rebuild. The new flops' reset pins share tie cells within the fanout limit. The goal is unchanged.
     - ``flow/eco/count_added.py`` (``make eco-record-KIT``, and ``make eco-earlier-KIT`` for an earlier layout), with the count of both releases by class in ``runs/eco_1_1_1.rst``. The ``cells_added`` goal in the sign-off run of each ECO level.
   * - P2
     - New leaf buffers hung from any trunk net with spare load can clock the mask flops about 0.5 ns early at the slow corner, as the early leaf of release 1.1 did. The chain's exit link from the last mask flop would then miss hold in shift mode at the fast corner, and the mask paths into the input registers would lose the same. Rerouting the driving net moves every released leaf below it, the output registers among them.
     - serious
     - New leaves hang at the depth of the register file's own leaves, from nets that drive leaves of its write logic, and are kept only within the spread of the register file's leaf arrivals at both corners.
     - The leaf check at the end of ``make eco-KIT``, which stops the stage on a new leaf outside the spread. ``make eco-leaves-KIT`` (arrival of every new leaf and of every released leaf below the driving nets, release 1.0 and ECO, slow and fast) and ``make eco-scan-links-KIT`` (setup and hold of every scan link of the mask flops in both modes at both corners), recorded in ``runs/eco_1_1_1.rst``. Sign-off's clock and slack checks and port skew.
   * - P3
     - Each masking gate started at the mean place of its net's other cells, its eight sibling gates among them, so the gates of a column drifted together away from their registers, and the strip along the notch gained far less area than the 288 gates hold. Incremental global placement would push them further out of the full strip.
     - minor
     - Each gate starts on its input register and stays there through global placement, so that only legalization moves it.
     - ``flow/eco/compare_layouts.py`` with the ECO's edits (``make eco-record-KIT``): each gate's distance from its register and the strip's growth against the gates' area, in ``runs/eco_1_1_1.rst``.
   * - P4
     - The generator of the ``[frozen]`` exceptions listed only removed cells and the mask flops, and its reason said that no clock cell changes. New clock buffers would fail the ``clock_tree`` check, and a wildcard wide enough for the tree builder's names would also excuse released clock buffers.
     - minor
     - New clock buffers get their own name prefix, ``eco_clock_``. The generator lists exactly those by name, and the reason says what was added.
     - ``flow/eco/frozen_except.py`` (``make eco-frozen-KIT``) and the ``[frozen]`` check of each ECO level in sign-off.

Release 1.2
-----------

The plan of release 1.2 takes the mask into the RTL and recovers power on both builds (Almere-PUM specification, sections Engineering change and Scan and clock gating). Rows Q1 to Q5 are the faults found in that plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The open-item list of the lock holds the one row ``*``, which was read as a key that covers no sign-off item, so that a row such as ``pum_asap7:goals:power_mw`` would fail the lock. The lock check (``signoff lock``) on a clean clone of 4d3b8e1 with that row and a row ``pum_asap7:timing:setup/*`` added to ``tb/pending`` gave LOCK PASS, so the list stays free. The same lock stops a checkout of release 1.0 or 1.1.1 from passing, since their bench differs from the locked one.
     - minor
     - The sign-off of releases 1.0 and 1.1.1 stands in their release records and is not run again on the current bench.
     - The rebuild table of the README. The lock check of both release 1.2 levels in CI.
   * - Q2
     - A setup floor of 2% of the period (20 ps, 0.12 ns) would let the recovery spend 55.7 ps of ASAP7's margin of +75.7 ps and 0.52 ns of IHP's +0.636 ns. The 2% is the record's tolerance between runs, not a margin, and ASAP7's margin was seen to shrink by 40 ps between the flow and sign-off.
     - serious
     - A goal on ``setup_slack_ns`` keeps release 1.1.1's margin within 2% of the period: at least +0.055 ns and +0.51 ns.
     - The ``setup_slack_ns`` goal in each release 1.2 sign-off run.
   * - Q3
     - The levers were overstated. The workload carries 4,985 output beats in 7,521 cycles on ASAP7 (the baseline's sign-off run), so the stage gates are open in about two cycles of three, and the delay-line stages hang on different gates, so their hold buffers cannot be removed by sharing a branch. The ASAP7 hold buffers drew 0.010 mW in the baseline and 0.034 mW in release 1.2 (``runs/power_1_2.rst``).
     - serious
     - The levers follow the workload's duty. The ungated register file comes first. Hold buffers stay, but for those on scan links.
     - The power breakdown of the baseline and of the release in the release 1.2 record (``make power-breakdown-KIT``).
   * - Q4
     - A locked clock gating check names the 40 gated registers and fails on a 41st gate, so gating the register file could not pass.
     - minor
     - The gating check stays unlocked and grows with each new gate. Existing gates and gated registers keep their names.
     - ``make gating-check`` in the own checks of release 1.2, and ``make gating-check-fault`` with a broken register-file gate.
   * - Q5
     - The ECO levels' saturation run names a folder of the ECO stage's copy with ``+cases``, which no longer exists once the stage leaves make, so that run fails on a missing file.
     - minor
     - The release levels take the twelve bench entries with paths under ``rtl/``, ``tb/``, ``tests/cases`` and ``model/`` and no ``+cases``.
     - The bench check of both release 1.2 levels in CI.

The register file's clock gates were planned and that plan was reviewed once before the RTL was written, by reading the RTL, the locked benches and the gating check and by running the locked benches and the four-state check on a sketch of the change. At the ports the gated sketch behaved as the ungated RTL in every run tried. Rows G1 to G8 are the findings, and their fixes are in the RTL, the gating check and the specification, section Scan and clock gating.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The planned check counted the register-file gates apart from the bench's own gate count and judged its own counts after the bench had printed its verdict, so a gate that never opened on ``scan_en`` could not fail the run.
     - serious
     - Each register-file gate is a gated register of the bench's own count, and its edges count as the bench's three kinds, so the bench judges 44 registers behind 44 gates and each kind before its verdict.
     - ``make gating-check``: 44 registers behind 44 gates in every run.
   * - G2
     - The planned check compared each gate with its own enable, so a missing or extra enable term passed. A write gate held open and one whose test enable was tied low passed every locked run tried.
     - serious
     - The check compares the gated clock at every edge with a load condition written apart from the RTL's enable, and with ``scan_en``.
     - ``make gating-check-fault``: the access gate held open, its test enable tied low, and the saturation gate enabled by bit 0 of the step alone each fail.
   * - G3
     - The run ``clock_gating`` makes no register write and no saturation step above 1, so the write path and the counter's wider steps never reach the check.
     - minor
     - The gating check also runs ``registers`` with ``mask_window``, ``saturation`` with ``mask_saturation`` and ``test_mode``, with the same checks bound in.
     - ``make gating-check``, eight runs.
   * - G4
     - The specification gave 40 gates and tabled only the pipeline's.
     - minor
     - The register-file gates, their enables and the hold multiplexers are in the specification.
     - Almere-PUM specification, section Scan and clock gating.
   * - G5
     - In the reset bypass of ``test_mode`` the ``rst_n`` pin reaches the register-file gates' enables within the cycle, so a pin edge near a ``clk`` edge could give a short gated pulse.
     - minor
     - The specification bars ``rst_n`` from changing near a ``clk`` edge in ``test_mode``, as for every flop that the bypass resets.
     - Almere-PUM specification, section Scan and clock gating. Not judged by a run.
   * - G6
     - Behind the kept hold multiplexers, a mutant of a gate's enable changes no output, so the bench cannot catch it.
     - minor
     - Surviving mutants of the enables are listed with their reason in the bench README. The gating check stands for them.
     - Sign-off's mutant check on both levels.
   * - G7
     - The planned write gate took the address decode and the ring count's legality compare into its enable, a long path into a gate whose clock arrives ahead of the leaves.
     - minor
     - One gate serves the request, response and written registers, enabled by the synchronized reset, the capture and the perform edge, all flop outputs. The hold multiplexers still refuse a write that ends in an error.
     - Sign-off's timing of both levels.
   * - G8
     - The planned saving was optimistic. From the per-instance power of release 1.1.1 the gated flops and the buffers below them come to about 0.75 to 0.89 mW on ASAP7 and 4.2 to 4.8 mW on IHP, 5 to 7% of either build, before the gates' own power.
     - minor
     - The saving is measured against the baseline of release 1.2, and the clock tree is the second lever.
     - The power breakdown in the release 1.2 record.

Release 1.3
-----------

The plan of release 1.3 adds a speed grade of the ASAP7 build at a 0.9 ns core clock, with the outline and pins of the 1.0 GHz macro (Almere-PUM specification, section Clocks). Rows S1 to S5 are the faults found in that plan. No RTL change was needed, so none was reviewed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Moving logic across a stage boundary could not relieve the sorting network. Its compare levels and the median sum fill eight stages at two levels each, the stage before them is the input register at the pins, and the look-ahead stage after them has no room at 0.9 ns, so every stage but one would still hold two levels.
     - serious
     - The network closes with synthesis, threshold voltage, load and the clock tree, shown early by a placement trial at 0.9 ns. An RTL change is limited to the multiply.
     - The placement and routed trial by class of endpoint (``runs/speed_grade_1_3.rst``): no network endpoint failed, the worst stage at +68.3 ps routed. The setup slack of the grade's sign-off runs.
   * - S2
     - The load lever offered copies of the multiply's weight register made by the timing repair. Synthesis keeps every register for equivalence, the repair copies only combinational drivers, and a register copied after the chains are stitched would sit on no chain.
     - serious
     - The repair copies no register. A copied register is an RTL change.
     - The scan chain trace and shift simulation of the grade's final netlist, and the equivalence of its placed netlist in CI.
   * - S3
     - The shared outline leaves about 135 um2 between the 1.0 GHz netlist's starting utilization of 52.1% and the floorplan check's 54%. Synthesis at 0.9 ns could grow the netlist past it, and the check would fail or its window be widened.
     - serious
     - The grade's synthesis runs first and its starting utilization is read. Past 54% synthesis keeps the 1.0 GHz settings or those that fit. The outline and the window stay.
     - The floorplan check of the grade in CI and in the own checks: 52.4% of the L's rows. The die-area goal of the grade's sign-off.
   * - S4
     - The open-item list allowed the row ``*``, which matches every level, so a miss of a released level after a change for the grade could be listed and signed off as OPEN.
     - serious
     - The list allows rows of the grade alone, ``pum_asap7_1g1:*``, and own checks under keys ending in ``_1g1``. The project's row ``*`` is removed, and ``tb/pending`` holds no row.
     - The lock check of every level.
   * - S5
     - The power goal of the grade was called a bound on the energy of a ring, while about 2,400 ns of the workload run are register transfers and reset waits timed by ``pclk``, which do not shorten with ``clk``.
     - minor
     - The goal is release 1.2's goal scaled by the clock ratio on the same whole run, with that note in the grade's configuration.
     - The ``power_mw`` goal of the grade's sign-off runs: 12.604 mW against 13.82, and the workload's energy beside the 1.0 GHz build's in the release 1.3 record.

Release 1.4
-----------

The plan of release 1.4 adds spare cells and a metal-programmable ``REVISION`` register to the three builds (revision A) and makes a metal-only change on each (revision B), as the Almere-PUM specification, section Spare cells and metal revisions, describes. The revision B counting rule was worked through one-ring events, a first ring that breaks an open event, gaps, events past ``RING_COUNT``, ``RING_COUNT`` changed within an event and beats dropped after a reset, and held in each. Rows M1 to M6 are the faults found in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The build field of ``REVISION`` was a parameter of synthesis only. Sign-off runs the RTL and the bench with the design description's defines, never top parameters, so on ``pum_sg13g2`` a read of 0x014 would give 0x03010400 from the netlist and 0x01010400 from the RTL, and the ``rtl`` check and the bench on one side would fail.
     - serious
     - The build field is the define ``PUM_BUILD`` of each level's design description, read by synthesis, the bench and sign-off's runs of the RTL alike.
     - The bench and gate-level runs of each level reading 0x014, which failed on copies with a bit on its other tie and with another build's define (``tb/README.rst``), and the ``rtl`` and ``equiv`` checks of the six levels in the recorded runs of release 1.4.
   * - M2
     - The spare flops' ``D`` pins are driven by a tie cell, so they have no clocked arrival, and the flow's check for unconstrained endpoints in CI would list them at placement and fail every landing.
     - serious
     - That check passes an endpoint driven by a tie cell only by name in its log, and still fails on any other unconstrained endpoint.
     - The flow check of the three revision A levels in CI, which names the 40 tie-driven endpoints, and ``make ci-flow-fault``, which fails on ``u_regs.acknowledge``'s input hung on an unconstrained port. The flow's timer listed none of the tie-driven endpoints, so the branch that passes a listed one has not run.
   * - M3
     - Sign-off's comparison of held layers is per net. A rewired net that already has wiring on ``M5`` or ``Metal4`` would lose those shapes if routed afresh below them, and the ``frozen`` check would fail with no routing choice to restore them. Clock wiring is not confined to ``M5``, so holding that layer alone does not hold the clock nets.
     - serious
     - A changed net keeps every shape on a held layer. An old connection is cut on the lowest layer next to the leaving pin and the rest stays as part of its net, new wiring runs on the low layers, the changed nets' layers are read from revision A's layout before taps are chosen, every unchanged net is held, and the ``frozen`` check judges the changed layout first.
     - The ``frozen`` check of each revision B level, layers and base layers, passed in the recorded runs with no cell added, removed, moved or resized and 18, 17 and 21 nets rerouted; ``make metal-eco-splice-fault-KIT`` refuses a wire on a held layer (``runs/metal_eco_1_4.rst``).
   * - M4
     - The revision tie pairs would not survive the floorplan step, whose dead-logic removal deletes each unused tie and whose tie repair moves each used tie beside its load, so bit 0 would have no tie-high beside it in revision B. An instance that is ``dont_touch`` also refuses new connections.
     - minor
     - The pairs are ``dont_touch`` before the floorplan step and are found by name by the floorplan check. The change releases ``dont_touch`` on an instance for its rewiring and sets it again.
     - The floorplan check of the 64 ties, found by name in fixed pairs beside their read gates on the three layouts, and the ``frozen`` base layers of revision B.
   * - M5
     - Timing the change with revision A's parasitics for the unchanged nets would hide the coupling that new low-layer wires add to them, with no resizing allowed afterwards.
     - minor
     - The changed layout is timed with sign-off's own extraction of it, and the event counter's paths are reported before and after.
     - Setup and hold in each revision B sign-off run, and the counter paths before and after (``runs/metal_eco_1_4.rst``): all met, the worst counter setup moving from +278.3 to +288.4 ps (ASAP7) and from +1.874 to +1.688 ns (IHP).
   * - M6
     - On IHP a net of the change may not climb above ``Metal3``, so it has no antenna repair: no cell may be added and no jumper can use a held layer, and a ``Metal2`` run of about 240 um to a ``nor2_1`` input breaks the cumulative ratio of 200.
     - minor
     - Each IHP spare group holds two antenna diodes.
     - The antenna check of ``pum_sg13g2_metal_eco``, passed in its recorded run. The change's nets needed no diode, so the diodes stay unconnected.

Release 1.5
-----------

The plan of release 1.5 adds a compact derivative of the ASAP7 1.0 GHz macro, ``pum_asap7_compact``, in the box of at most 8,400 um2 that a second chip gives the block (Almere-PUM specification, section Compact derivative). Its pinch report counts 557 and 675 nets across the two sides of the pinch against 2,599 and 2,866 free tracks of ``M2`` to ``M7`` (record "Compact derivative, release 1.5"). Rows D1 to D5 are the faults found in the plan, which leaves the RTL as it is.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - An open-item list that allows every row (``*``) would take a row of a released level, such as ``pum_asap7:goals:setup_slack_ns``, and the run would end SIGNOFF OPEN with exit 0. This release edits scripts that the released levels share (spares, stitching, regions, parasitics), so such a miss can arise. It is the fault S4 of release 1.3 again.
     - serious
     - The locked list allows rows of the derivative alone, ``pum_asap7_compact:*``, and own checks under keys ending in ``_compact``.
     - The lock check of every level, which must read LOCK PASS, and the six released levels' final DEF files compared with release 1.4's in the release run (record "Release 1.5", ``runs/release_1_5.rst``).
   * - D2
     - The outline arithmetic was off. The outline script moves the side in steps of 0.54 um, so the largest side within 8,400 um2 is 91.26 um (8,328 um2), where revision A's cells fill 62.3% of the 6,050 um2 of rows, not 61.7%. The 1.0 GHz build's placement density of 0.62 lies below the 0.63 that the cells and port buffers need there. The plan did not state that the derivative departs from the starting utilization of 52%.
     - serious
     - Side 91.26 um, with its figures corrected. The 52% stays with the two product builds. The derivative's starting utilization follows from its chip's box and is stated beside the box in the specification and the README. The derivative sets its own placement density, 0.68, with its reason in its settings.
     - The floorplan check of ``pum_asap7_compact`` with its own window of 60.3 to 63.5%, and the locked die-area goal in its sign-off run.
   * - D3
     - Stitching each spare flop next to its nearest chain flop would join a trunk leaf to a gated leaf in about 80 links. Each is a hold path with about 35 ps of skew against about 37 ps of clock-to-output at the fast corner, the class that keeping links inside their clock group had cut from 346 to 18 buffers. Long links were not the cause of the rise of the ASAP7 scan-link buffers from 24 to 48 in release 1.4.
     - serious
     - Spare flops stay in the chains of their clock group, ordered by clock leaf and then by place. The scan-link class is counted against 48 before the change is taken.
     - The hold buffers by class in the record "Compact derivative, release 1.5" (``make hold-report-asap7_compact``), and the scan shift simulation (``make scan-sim-asap7_compact``). The stitching runs before the clock tree is built, so the spare flops are ordered within their clock group by place, and not by leaf; the class counts 30 buffers against 48, and no further change was taken.
   * - D4
     - CI runs its steps one after another, and took 1,066 and 1,070 s on clean clones in release 1.4 (record "Release 1.4", section CI). The derivative's synthesis, placement, equivalence and early sign-off add about 150 to 175 s, past 20 minutes, before its bench.
     - serious
     - The independent steps of the levels run side by side at a fixed thread count, and CI is timed on a clean clone. The derivative's bench runs in CI, as the one RTL run that reads build 4.
     - The CI time on a clean clone in the record "Release 1.5".
   * - D5
     - The reference model refused build 4 (``Registers(4)`` raised, and a test asserted that 4 is invalid). Make reads each level's clock period from its own settings file, and a file that only includes the 1.0 GHz build's settings does not state it. The derivative's hand-off set also left out the reference model.
     - minor
     - Build 4 is added to the model and its tests, the derivative's settings state ``PUM_CLK_PERIOD_NS``, and the model with its vectors is in the derivative's hand-off set.
     - The model tests in CI, ``make synth-asap7_compact``, and the hand-off manifest.

Release 1.6
-----------

The plan of release 1.6 takes the event rule of revision B into the RTL of every build and lays out the four builds again as revision C, with the flow's timer correlated to sign-off's extraction on every build, repair margins derived from that correlation and the hold buffers cut at their cause in the clock tree (Almere-PUM specification, sections Framing, Clocks and Layer parasitics). Rows C1 to C5 are the faults found in that plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The setup repair margins were to come from the correlation table alone, while the setup goals stand. On IHP a margin of the remaining gap plus a guard of about 0.1 ns stops the repair near +0.1 ns in the flow, about +0.04 ns at sign-off, against the goal of +0.51 ns, and on ASAP7 near +20 ps against +55 ps. The margins were also to be derived on the final layout, which is already built with the old ones.
     - serious
     - The setup margin is the setup goal plus the worst remaining optimism plus a stated guard, and the hold margin the hold optimism plus a guard. Both are derived on the first routed layout of revision C and confirmed on its final layout.
     - The correlation tables of each build and the setup goals in each level's sign-off run (record "Revision C, release 1.6", ``runs/revision_c_1_6.rst``).
   * - C2
     - Each IHP spare group ties 19 inputs low against a fanout limit of 8. A second tie-low leaves nets of 10 and 9 loads, so every group would still be over.
     - serious
     - Three tie-lows a group on IHP, with 8, 8 and 3 loads, and the spare check counts the loads of every tie net against the limit of the flow's libraries.
     - The floorplan check of ``pum_sg13g2``, which fails on two joined tie-low nets (``make floorplan-tie-fanout-fault``), and the electrical check of its sign-off run.
   * - C3
     - The lead trades hold classes. Bringing the stream input registers from 29 or 30 ps ahead to 20 ps ahead helps the hop into the delay line and captures every tower input up to 10 ps later, in the class of 125 buffers whose cause had not been found. Removing all 67 framer-to-delay-line buffers and the 48 scan-link buffers leaves about 295 on ``pum_asap7`` against the aim of 205.
     - moderate
     - The setting of the stream input registers' gates is chosen at the fast corner from both classes that it trades, with the input paths' setup at the slow corner, and both classes are counted before and after. Every class's cause is named with the count that its fix should reach. The aim of 205 stays, with the three-attempts rule.
     - The hold buffers by class of each build in the record "Revision C, release 1.6".
   * - C4
     - The power goals were the last figures rounded up, a room of under 0.1%, while a balanced tree adds clock buffers. The main bench, which runs the power workload, leaves the lock.
     - moderate
     - Goals at the last figure plus 1% (11.82, 12.89 and 64.86 mW; the derivative keeps 11.71 mW), with release 1.2's goals beside them. The workload's inputs stay locked, and the bench's difference from release 1.5 is confined to the events run and ``REVISION``.
     - The power goals in each sign-off run, and the bench's difference in the record "Release 1.6" (``runs/release_1_6.rst``).
   * - C5
     - The event logic's flops may take the core reset, a new state under reset, yet the reset bench stays locked and the main bench took only revision B's events run, whose one reset case cuts an open event. A reset between a last-ring beat and the counter's add two edges later was not tested.
     - moderate
     - The events run gains a reset at the last-ring beat, at each edge until the add and after a beat that broke a framing rule, each ended by an exact count and an access in the first cycle after the reset ends.
     - The events run of the main bench on every level, on the RTL and the netlists (``tb/README.rst``).


Release 1.7
-----------

The plan of release 1.7, stuck-at manufacturing test of the four layouts of revision C without a change to them (Almere-PUM specification, section Manufacturing test), was reviewed in one round across ordinary operation, limits and mode changes, and the budgets. The one-clock capture, the clock gates' functional enable in capture, the unchanged layouts and the lock were worked and held. Rows T1 to T5 are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - ASAP7's ``SDFH`` has only ``QN``, so each scan flop inverts. With one polarity for each chain, as the scan check traces it, the flop next to ``scan_out`` of a chain traced as true holds 1 and shows 0 at the first unload strobe, and about half the loaded and expected bits of every pattern would be wrong.
     - serious
     - Each cell has its own load and unload parity, which the pattern generator traces from the netlist and the Liberty functions and which must agree cell for cell with the scan check's trace.
     - ``make pattern-sim-BUILD``, serial simulation of every pattern and the parity comparison on each final netlist, and its bad inputs, one chain's order swapped on a chain of each length parity (``make pattern-sim-fault-BUILD``). Runs: the release run of release 1.7 on both sets of every build, and CI (``runs/test_1_7.rst``).
   * - T2
     - The patterns set the 288 tower bits and the register interface and strobe the outputs, but in the product these pins face the link receiver, the jet stage and the chip's bus, and the block has no boundary wrapper. Applied as written, good dies fail. With those bits masked, about 5,000 boundary faults go untested and the coverage falls to about 96 to 97%.
     - serious
     - Two sets for each build. The full set drives and strobes the ports, as the chip's flat pattern generation sees the block, with a goal of 99%. The embedded set has the functional inputs at X and the outputs unobserved, is the hand-off pattern file, and has its figure recorded with the boundary faults listed by port. A boundary wrapper is the next base revision's test point if the chip needs it.
     - The coverage of both sets and the boundary faults by port of every build in each build's ``summary.txt`` of the release run of release 1.7 (``runs/test_1_7.rst``).
   * - T3
     - Redundancy proven under the protocol's held pins overlaps ATPG untestability. The core reset synchronizer's input to the bypass multiplexer, stuck at 0, meets both rules, so its class depended on the order of the rules and it left the denominator. A claimed redundant fault injected into the set that left it undetected always passes, so a wrong proof would raise the figure unseen.
     - serious
     - Redundancy is proven with ``test_mode``, ``scan_en`` and every other pin free. Faults blocked only by the protocol are ATPG untestable. A second engine proves every redundancy claim again, and a detectable fault placed in the redundant list must fail that proof.
     - ``make redundancy-proof-BUILD`` on every build, and its bad input (``make redundancy-proof-fault-BUILD``). Runs: the release run of release 1.7 on both sets of every build, and CI (``runs/test_1_7.rst``).
   * - T4
     - No check counted the fault universe, so a generator that drops the pins of a cell (clock gates, scan flops with ``QN`` only, full adders, tie cells) shrinks the denominator and passes the simulation, the injection draw and the repeat alike. The 44 clock gates alone carry about 350 faults.
     - serious
     - The fault universe is counted apart from the generator, from the netlist and the Liberty pin directions, and compared instance by instance. Its bad input is a fault list missing the pins of one cell.
     - ``make fault-universe-BUILD`` on every build, and ``make fault-universe-fault-BUILD``. Runs: the release run of release 1.7 on both sets of every build, and CI (``runs/test_1_7.rst``).
   * - T5
     - A draw of 200 detected faults, none failing, bounds false detection claims only to about 1.5% at 95% confidence, more than the 1% of room that the goal leaves, and a generator that over-claims by 0.5% passes it 37% of the time. Serial injection of a larger draw costs about 810 shifts per pattern per fault.
     - serious
     - 3,000 drawn detected faults on each build, each injected into a simulation with the kit's cell models that loads the pattern that the generator names in parallel and clocks its capture cycle. The fault-free set is simulated serially in whole.
     - ``make detect-check-BUILD`` on every build, and its bad input, a detected fault whose named pattern is replaced by one that misses it (``make detect-check-fault-BUILD``). Runs: the release run of release 1.7 on both sets of every build, and CI (``runs/test_1_7.rst``).

Lesser points were taken into the plan as well. Detections by the chain test count as detected. A masked bit needs a cause. Proof and search limits are counts, not times, so that the bytes repeat under load. Each reset pin stays steady around the capture pulse, whose hold no mode times. The integration notes' chain lengths and polarities were those of the trial netlists, and now are revision C's.
