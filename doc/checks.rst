Project checks
==============

The sign-off command does not measure every target of the specification. The short checks described here cover the rest: a four-state simulation of the resets, a scan shift simulation through every chain, the ASAP7 threshold-voltage mix, the TopMetal2 wide-line spacing of the IHP layout, the equal latency of every build and the manufacturing test patterns of every build. The make targets of the checks that run the simulator are in ``tools/checks.mk``, and the others in ``scripts/checks.mk``. Results and copies go to ``build/checks/``.

Every check prints a last line ``NAME PASS`` or ``NAME FAIL`` and exits non-zero when it fails. A check that cannot run fails in the same way: a missing netlist, GDS, report, cell model or kit file, a line that the script cannot parse, a crash of the simulator or a run without a verdict line is never a pass.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - check
     - command
     - passes when
     - not covered
   * - four-state reset
     - ``make xcheck``
     - no control output is x or z from the end of each reset synchronizer's delay on, in four runs of the RTL from an unknown state
     - lost resets that an x-optimistic ``case`` hides, data outputs, netlists, resets after the first
   * - scan shift
     - ``make scan-sim-asap7``, ``make scan-sim-sg13g2`` (``NETLIST=`` another netlist)
     - every scan flop is on exactly one of the 9 chains, each chain is as long as the stitching step logged, and a random pattern leaves each chain after exactly its length with the traced polarity
     - shift and capture timing, capture itself, the four flops of the reset synchronizers, which are not scanned
   * - threshold-voltage mix
     - ``make vt-mix`` (``DEF=`` another DEF or netlist)
     - SLVT cells are at most 25% of the ASAP7 logic cells
     - weighting by area or leakage
   * - TopMetal2 spacing
     - ``make tm2-spacing`` (``GDS=`` another GDS)
     - no TopMetal2 space under 5 um over a parallel run of more than 50 um beside a part wider than 5 um
     - every other TopMetal2 rule, and the presence of TopMetal2, which is only reported
   * - latency
     - ``make latency-equal``
     - every build's sign-off report gives the bench latency, all are equal, and they are within the specification's limit of 16 cycles
     - how the sign-off command forms the figure
   * - notch of the hand-off LEF
     - ``make notch-check-asap7``, ``make notch-check-sg13g2``
     - a receiver block placed in the notch of a test top is routed to all 291 tower inputs with no violation, no open and no overlap
     - the chip's own technology LEF, which must define the OVERLAP layer on ASAP7 (Almere-PUM integration notes)
   * - clock gating
     - ``make gating-check``
     - in the bench's run ``clock_gating`` with ``tb/pum_gating_checks.sv`` bound in, every gated register of the RTL holds through an empty slot while ``scan_en`` is low and loads while ``scan_en`` is high or its slot is full, at the clocks of every build (``tb/README.rst``, Clock gating checks)
     - netlists, in which ``scan_en`` shifts the chains
   * - hand-off models against sign-off
     - ``make views-compare-KIT VIEWS_SIGNOFF=build/signoff/pum_KIT`` (``VIEWS_DIR=`` another set of views)
     - sign-off's report names the layout that the views were written from, and every port arc of the slow, typical and fast models, in the functional and the shift mode, is no more optimistic than the same path in sign-off's own timing of that layout (``runs/views_against_signoff.rst``)
     - slews between the models' table points, the reset, ``scan_en`` and ``test_mode`` pins
   * - hand-off views rebuilt
     - ``make views-repeat-KIT``, ``make handoff-manifest``
     - the views written a second time from the same layout have the same bytes, GDS, SPEF and Liberty included
     - a rebuild of the layout itself, whose final DEF is compared by checksum in the run records
   * - outline of the speed grade
     - ``make place-report-asap7_1g1``, ``make views-asap7_1g1``
     - the floorplan check finds the grade's die, rows, pins and power grid in its placed DEF equal to those of the 1.0 GHz build's placed DEF, and its hand-off abstract and pin order have the bytes of the 1.0 GHz build's
     - cells, wires and blockages inside the L, which follow each build's own netlist
   * - setup by class
     - ``make setup-classes-KIT SETUP_STAGE=STAGE`` (``REPORT_SLACK_MAX=``, ``REPORT_SPEF=`` sign-off's parasitics)
     - reports the setup endpoints at the slow corner under the margin, their WNS, TNS and failing count by class of path, with the worst path of each class (``runs/speed_grade_1_3.rst``)
     - a bound: the figures are reported, not judged
   * - sorting network figures
     - ``make place-report-KIT``
     - reports the network's placed cell area, extent and longest net. The area and extent count the cells that the repair rebuilt on the network's nets, which lose the unit's name. A cell that the flow added joins the network when all its loads or all its drivers are network cells, taken again until no cell joins. The area of the cells named for the network is given beside it
     - a bound: the figures are reported, not judged
   * - size by unit
     - ``make unit-counts-KIT``
     - reports cells, flops and cell area of each unit of the synthesized netlist, and fails on a cell of no known unit or of no library
     - a bound: the figures are reported, not judged
   * - hold by class
     - ``make hold-report-KIT HOLD_STAGE=STAGE``
     - reports the hold endpoints within the repair's margin and the hold buffers by class of path, with the worst path of each class (``runs/closure.rst``). The classes are the stream, APB and other inputs, the scan ports, the scan links, the hop from the framer's tower registers into the delay line (``framer_delay_line``), the register interface, the network, other register paths and the outputs
     - a bound: the figures are reported, not judged
   * - power breakdown
     - ``make power-breakdown-KIT`` (``POWER_SIGNOFF=`` the sign-off folder, ``POWER_RESULTS=`` the flow's results folder of its layout, ``CLOCK_STAGE=`` another stage)
     - reports sign-off's power of the final layout by unit, by cell class and by register group, and fails when a register is reached by no clock, a cell other than a buffer, inverter, clock gate or register sits on a clock net, a loaded clock net of the routed layout has no wire, the report names another layout, an instance of the power table is no cell of the layout, or the per-instance sum is more than 0.5% off the report's total
     - a bound: the figures are reported, not judged
   * - spare cells and revision ties
     - ``make place-report-KIT`` (fault: ``make floorplan-spare-fault``)
     - the placed layout holds 40 fixed spare groups, one within 0.2 of the grid pitch of each of the 40 points of the L, with the cells of the specification's table by type, every row site of the L lies within ``(1/sqrt 2 + 0.2)`` pitches of a group, the 64 revision ties are found by name in fixed pairs side by side in the register file's area, and the starting utilization with the spares' area is at most 54%
     - whether a spare gate works, which no check exercises (the scan shift reaches the spare flops alone)
   * - tie fanout
     - ``make place-report-KIT`` (fault: ``make floorplan-tie-fanout-fault``)
     - every net of the placed layout that a tie cell drives carries no more loads than the smallest fanout limit that the flow's Liberty files set for that cell, its own ``max_fanout`` or else the library's ``default_max_fanout``, and the spare groups' tie-low nets are found. A tie cell without a limit in any library is counted and listed without one, as on ASAP7. The check fails when the flow names no Liberty file, a tie cell is in none of them, or a library weights loads by a ``fanout_load`` other than 1, since it counts pins
     - the capacitance and slew of the tie nets, which sign-off judges
   * - unconstrained endpoints
     - ``make ci-flow-KIT``
     - every endpoint that the timer lists as unconstrained is a register input driven by a tie cell, each such endpoint is named in the log, and any other unconstrained endpoint fails the step
     - endpoints that the timer does not list, since neither the flow's timer nor OpenROAD listed a tie-driven ``D`` pin on these layouts, so the passing branch for a listed one has not run
   * - corner channel of the compact build
     - ``make place-report-asap7_compact`` (fault: ``make floorplan-channel-fault``)
     - no spare cell stands in the channel that the build's settings close to the groups (``SPARE_CHANNEL``), and the group whose point falls in it stands within 0.2 of the pitch of the channel's nearest edge in place of its point
     - the routing that the channel keeps free, which the global router's congestion and the pinch report show
   * - pin order of the compact build
     - ``make views-asap7_compact`` (fault: ``make views-pin-order-fault``)
     - the pins of the compact build's layout have the edges, order and layers of ``doc/pins/pum_asap7.csv``, and their places those of ``doc/pins/pum_asap7_compact.csv``
     - the pitch along each edge, which follows the side
   * - layer parasitics
     - ``make layer-rc-check`` (fault: ``make layer-rc-fault``)
     - release 1.4's routed ``pum_asap7`` and ``pum_sg13g2``, rebuilt from release 1.5's commit fe6ca97 with that commit's Makefile, have the checksums of release 1.4's final DEF files, and the fit of each to sign-off's SPEF of it, made again, has the bytes of ``flow/asap7/layer_rc.tcl`` and ``flow/sg13g2/layer_rc.tcl``. The fit stops on a SPEF that lacks nets of the DEF, on signal wiring on a layer that it leaves out, on too few nets on a layer, on an unparsed line, on a Liberty unit that it does not know and on a value that is not positive and finite
     - how well a per-um value stands for a net's coupling, which the fit reports (``runs/compact_1_5.rst`` for ASAP7), and the fast corner on IHP, whose table is that of the slow corner (Almere-PUM specification, section Layer parasitics)
   * - flow's slack against sign-off's
     - ``make slack-correlation-BUILD SLACK_TABLE=...`` (fault: ``make slack-correlation-fault``)
     - reports the flow's slack after global route at sign-off's 100 worst setup and 100 worst hold endpoints, read from sign-off's own timing table of the slow and the fast corner, in ps on both kits. Each row says whether the flow's path starts at a port or a register, and the worst optimism of the paths from registers is given apart from the worst of all. The reading stops when the table holds fewer endpoints or no worst line, and the report when an endpoint or its path is not in the flow's database or the clock period read in the kit's time unit is not the build's
     - a bound: the figures are reported, not judged
   * - nets across the pinch
     - ``make pinch-report-BUILD``
     - reports the nets that cross each side of the pinch and the free tracks there
     - a bound: the figures are reported, not judged
   * - DRC windows read
     - ``make drc-windows DRC_FOLDERS=...``
     - places each clip of the ASAP7 sign-off DRC runs on the die's 10 x 10 grid and lists the windows read and not read, and fails on a clip that it cannot read or place
     - empty clips deep in the notch, which it counts without placing them
   * - pattern generator selftest
     - ``make patterns-selftest``
     - every test of the generator passes
     - what its tests leave out
   * - pattern simulation and parities
     - ``make pattern-sim-BUILD`` (fault: ``make pattern-sim-fault-BUILD``)
     - every expected bit of every pattern of both sets matches in a serial simulation of the final netlist with the kit's cell models, every X has a listed cause, and every scan cell has the chain position and parities that the generator gives it
     - the timing of the shift and capture cycles, faults other than stuck-at faults
   * - detection check
     - ``make detect-check-BUILD`` (fault: ``make detect-check-fault-BUILD``)
     - each of 3,000 faults drawn among those called detected changes an observed bit of the pattern named for it
     - detection claims outside the draw
   * - fault universe
     - ``make fault-universe-BUILD`` (fault: ``make fault-universe-fault-BUILD``)
     - the faults counted from the netlist and the Liberty pin directions are those of each set's fault list, site by site
     - the classes of the faults
   * - redundancy proof
     - ``make redundancy-proof-BUILD`` (fault: ``make redundancy-proof-fault-BUILD``)
     - a second proof engine proves every redundancy claim of the generator
     - the tied, unused, chain and untestable claims

``make signoff-own`` runs the four-state reset check, the clock gating check, the floorplan
check, the clock report, the scan shift, the Vt mix, TopMetal2, latency, the layer
parasitics of both kits, the views with the notch check, the comparison of the models with
sign-off, and the pattern sets of every final netlist with their checks (``make
test-patterns``, started first and run beside the others), on every build, after ``make
signoff`` has signed off every level. The reports of
size, hold, power, slack correlation, pinch and DRC windows are run by hand. The checks of the ECO stage of release
1.1.1 are described at that release's commit, 7ed9b6b, and those of revision B of release 1.4
at the commit of release 1.5, fe6ca97.

Two checks of the requirements do not apply here. The block is flat, one level, so there
is no flat timing across a hierarchy to run. The constraints set no maximum transition on
clock paths, so no own measurement of clock-pin slew is needed; sign-off's clock check
bounds the slew at the typical corner.

Four-state reset
----------------

``tb/pum_reset_x_tb.sv`` runs the RTL of ``rtl/files.f`` with its default parameters in the simulator's four states, so every register starts unknown. It runs once at the clocks of each build (``clk`` 1.0 ns and ``pclk`` 5.0 ns, then 6.024 ns and 20.0 ns) and once busy and once idle at each, four runs in all. ``pclk`` starts at a random phase drawn from the seed (``XCHECK_SEED``, default 1), moved off every ``clk`` edge.

Both resets are low from time 0 for their minimum lengths as the interface document gives them in its section Resets: ``presetn`` for 4 ``pclk`` periods and ``rst_n`` for 4 ``clk`` periods plus 4 ``pclk`` periods, each 1 ps longer, so that neither rises on a clock edge. ``scan_en``, ``test_mode`` and ``scan_in`` are held low.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - inputs
   * - busy
     - Events of 1 to 40 rings with gaps. ``tower_in_first`` and ``tower_in_last`` are x while ``tower_in_valid`` is low, and ``tower_in_data`` is x throughout. APB accesses to every register, read-only ones and illegal addresses, with ``apb_pwdata`` only on writes. Address, direction and write data are x while ``apb_psel`` is low. Both streams start at time 0, during the resets.
   * - idle
     - ``tower_in_valid``, ``apb_psel`` and ``apb_penable`` low, every other tower and APB input x.

The synchronized reset of a domain acts at the third or fourth edge after its port falls. ``tower_out_valid``, ``tower_out_first``, ``tower_out_last`` and ``scan_out[7:0]`` are therefore judged from the falling ``clk`` edge after the fourth rising one, and ``apb_pready``, ``apb_pslverr`` and ``scan_out[8]`` from the falling ``pclk`` edge after the fourth rising one. Each is judged at every falling edge of its clock and at every change, until 600 ``clk`` cycles and 100 ``pclk`` cycles have passed after both resets are released. A busy run also fails when it has no output beat or no completed access, or when an access gets no ``apb_pready`` within 200 ``pclk`` cycles.

Not covered:

* A four-state simulation is optimistic where a ``case`` selects on an unknown value, since the default branch then runs. A copy of the RTL in which ``apb_pslverr`` lost its reset passes the check, because the bridge's ``case`` on its unknown state takes the default branch before the reset asserts and clears the flag.
* Data outputs (``tower_out_data``, ``tower_out_density``, ``apb_prdata``) are not judged. The interface document leaves ``tower_out_data`` and ``tower_out_density`` unspecified from edge ``R + 1`` of a core reset (its section Resets) until the next output beat, and ``apb_prdata`` without meaning outside the cycle in which ``apb_pready`` is high. Where they are specified they are not judged either.
* Netlists, and resets applied after the first, which the testbench covers.

Scan shift
----------

``scripts/scan_chains.py`` traces the chains through the netlist first. From each ``scan_in`` port it follows the net through buffers and inverters to the scan data pin of one scan flop (``SCAN_DATA_PIN`` of ``flow/KIT/config.mk``), and from that flop's output to the next, until it reaches ``scan_out``. It counts the inversions on the way. ASAP7's scan flops (SDFH) have only the inverted output, so each of them inverts and a chain of odd length is inverted at its output. The trace fails when

* a chain forks, breaks, meets a flop twice or ends at another chain's ``scan_out``,
* a scan flop is on no chain, or shifts its own output, which is the state between the scan swap and the stitching,
* the netlist has no scan flops, as before the scan swap,
* a flop's clock does not lead through buffers and clock gates to its chain's port (chains 0 to 7 ``clk``, chain 8 ``pclk``), or its scan enable not through buffers to ``scan_en``,
* a chain holds a falling-edge scan flop, which the testbench does not model,
* a traced length differs from the line ``scan chain N: M flops`` that ``flow/scan_stitch.tcl`` wrote into the flow's log of the resizing step, ``3_4_place_resized.log`` (``SCAN_LOG=`` names another log, and ``SCAN_LOG=none`` leaves the comparison out).

``tb/pum_scan_tb.sv`` then runs the netlist with the kit's cell models, without delays and from an unknown state. ``scan_en`` and ``test_mode`` are high, both resets are released, every other input is low, and both clocks run at the shift period of the specification (10 ns on ASAP7, 40 ns on IHP), ``pclk`` a quarter period behind ``clk``. A random bit is driven into every chain at each falling edge of its clock, for the longest chain's length plus 200 shifts. Each chain passes when every bit at its ``scan_out`` after its traced length equals the bit driven that many shifts earlier, inverted where the trace found an odd number of inversions. A failing chain is reported with the number of wrong bits and with the delay and polarity at which the pattern does arrive, if there is one.

The IHP cell models contain the scan flops and ``sg13g2_slgcp_1``, a latch that is open while the clock is low and takes the OR of ``GATE`` and ``SCE``, followed by an AND with the clock. The ASAP7 models cover only the RVT cells, including the ``ICGx`` gates, which have the same latch and AND with the OR of ``ENA`` and ``SE``. ``scripts/cell_wrappers.py`` therefore writes LVT and SLVT modules that instantiate the RVT model of the same cell (``build/checks/scan_asap7/vt_wrappers.v``). Without delays, a flop whose clock passes a clock gate or buffers still takes the value that the flop ahead of it held before the edge. This was seen on a small case with 40 buffers in one clock path.

Not covered: shift and hold timing in the shift mode, which sign-off times, the capture cycle, the port timing of the scan pins, and the four flops of the reset synchronizers, which stay plain flops and are on no chain. The RVT models stand for the other threshold voltages.

Threshold-voltage mix
---------------------

``scripts/vt_mix.py`` counts the instances of ASAP7 standard cells by the suffix of their names: ``_ASAP7_75t_SL`` (SLVT), ``_L`` (LVT) and ``_R`` (RVT). From a DEF it counts every component, which must be placed or fixed. From a netlist it counts every instance of a cell of the LEF files. Cells whose LEF class is ``CORE SPACER``, ``CORE WELLTAP``, ``CORE ANTENNACELL`` or ``ENDCAP`` hold no logic (taps, fillers and decaps), so they are left out of the share that is judged. The shares with them are printed beside it. Macros are left out and counted.

The check passes when SLVT cells are at most 25% of the logic cells, the limit of the specification for the product's leakage budget. It fails on a cell that no LEF file describes, a standard cell without one of the three suffixes, an unplaced component or a layout without logic cells. The default layout is the placed DEF, ``build/pum_asap7/flow/results/asap7/almere_pum/base/3_place.def``.

Not covered: area and leakage, since the limit is on the number of cells.

TopMetal2 spacing
-----------------

``scripts/tm2_spacing.py`` reads the GDS with KLayout's Python module (``$PYTHON_EXE``). It takes the layer of drawn TopMetal2 (134/0) from the kit's layer map and the values of rule TM2.bR (5 um space for lines wider than 5 um over a parallel run of more than 50 um) from the kit's DRC rule values. The drawn shapes are merged, and the parts wider than 5 um are those that survive an opening by 2.5 um. Every space or notch under 5 um whose two edges project onto each other over more than 50 um is a fault when one of its edges bounds such a part. Power straps, rings and pins are measured alike. The script also reports the number of TopMetal2 shapes of every datatype, which the specification expects to be zero, since TopMetal2 belongs to the chip.

The default GDS is ``build/pum_sg13g2/flow/results/ihp-sg13g2/almere_pum/base/6_final.gds`` with the top cell ``almere_pum``. The check fails when the GDS cannot be read or has no such top cell, and when the map or the rule values are missing.

Not covered: every other TopMetal2 rule, which the sign-off DRC checks, and shapes on datatypes other than drawing, which are only counted. The kit's rule deck leaves out inductor areas, and this check does not, since the block draws no inductor. The presence of TopMetal2 does not fail this check. The floorplan check fails on it in the placed DEF.

Latency
-------

``scripts/latency_equal.py`` reads the figure ``bench_latency_cycles`` from the figures of the sign-off reports of every build, ``build/signoff/pum_BUILD/report.json`` (``LATENCY_REPORTS=`` names others). The sign-off command takes it from the testbench's line ``FIGURE latency_cycles``. The limit is the smallest maximum of the goal on that figure in the limits files (16 cycles). The check passes when every figure exists, is a whole number, all are equal and they are within the limit. It fails when a report is missing or unreadable, or gives no such figure, which is the case until the bench check of sign-off has run.

Not covered: how the sign-off command forms the figure, and the latency of the netlists.

Power breakdown
---------------

``flow/report_clock_network.tcl`` reads the database of the stage (``CLOCK_STAGE``, by default ``6_final``) in the flow's environment, without timing, and walks the clock network from the ports ``clk`` and ``pclk``. A buffer or inverter is a cell whose master name holds ``buf``, ``BUF``, ``inv`` or ``INV`` and that has one signal input and one output. A clock gate is an ``ICGx`` cell on ASAP7 and an ``sg13g2_slgcp`` or ``sg13g2_lgcp`` cell on IHP, entered at ``CLK`` and left at ``GCLK``. A register is reached at its clock pin and is gated when at least one clock gate lies between it and the port. The walk fails on a register or clock gate that no clock reaches, on any other cell or pin on a clock net, on a port other than the clock's own on its net, and on a net or cell that is reached twice. Its table, ``build/pum_KIT/flow/clock_network_STAGE.tsv``, gives every instance of the layout with its master, class, clock and level:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - class
     - cells
   * - ``clock_buffer``
     - buffers and inverters of the clock network, with their level, counted from 1 at the port
   * - ``clock_gate``
     - clock gates, with the number of buffers and inverters ahead of them
   * - ``register_gated``, ``register_ungated``
     - registers by their clock, with the number of buffers and inverters ahead of them
   * - ``buffer``
     - other cells of one signal input and one output
   * - ``physical``
     - cells without a signal input: fillers, decaps, taps, end caps and tie cells
   * - ``logic``
     - every other cell

The table's summary (the same name with ``.summary``) gives for each clock the ungated and gated sinks, the gates, the buffers by master and by level, the range of buffer depth at the sinks, and the routed wire of its nets, summed from the length of each net's wire. A database is taken as routed when any of its nets has a wire. There a loaded clock net without a wire fails the walk, while a net that drives no load is listed by its driver (``drivers_without_load``).

``scripts/power_breakdown.py`` then reads sign-off's per-instance table ``power/instances.tsv`` and its ``report.json`` from ``POWER_SIGNOFF`` (by default ``build/signoff/pum_KIT``). Where that sign-off ran on a layout of another checkout's build, ``POWER_RESULTS`` names that build's results folder, and both steps read the layout from there. It fails when the report gives no power figure or names no DEF of the stage with the checksum of the stage's DEF in the results folder, when a line of either table cannot be parsed, when an instance's total is not the sum of its internal, switching and leakage power, when an instance of the power table is not in the layout or has another master there, or when an instance of the layout has no row. The sum of the instances' total must be within 0.5% of the report's ``power_mw``, and both are printed with the sums of the three parts against the report's.

The power is summed by unit, the top-level instance prefix (``u_framer``, ``u_regs`` and so on). Cells that synthesis placed in the top module itself (``_N_``) form the unit ``top level``, and cells of any other name, which the flow added (clock buffers, repair and hold buffers, fillers), form ``flow-added``. The classes are those of the walk, with two more classes of buffers taken by name from ``buffer``: hold buffers (``holdN``) and repair buffers (``rebufferN``, ``fanoutN``, ``inputN``, ``outputN``, ``max_capN``, ``load_slewN``, ``splitN``, ``wireN``, ``scan_in_N_buffer`` and ``scan_out_N_buffer``). The rest of ``buffer`` and ``logic`` is other logic, and physical cells stay a class of their own. The breakdown gives the report's split (internal, switching and leakage, then clock, sequential and combinational), the sums by unit and by class with their count, parts and share, a matrix of unit by class, and the registers grouped by name without their trailing indices (``u_regs.area_weight``, ``u_delay_line.half[0].stage[3].towers_q``), as the largest 15 groups of ``u_regs`` and the largest 25 of the design. It is written to ``build/pum_KIT/power_breakdown.txt``, and as CSV to the file that ``POWER_CSV`` names.

Not covered: the power itself, which sign-off computes, and glitch power, which its activity leaves out. The report's clock group is printed beside the sum of clock buffers and gates and is not judged. A buffer on the clock network whose master name does not match fails the walk, like any other unexpected cell.

Manufacturing test patterns
---------------------------

The pattern generator in ``dft/`` writes, for each build's final netlist, the two pattern sets, the fault lists, the masked bits, the chains file and the summary that the Almere-PUM specification, section Manufacturing test, and the integration notes describe. The checks after the generator's selftest read only those files, the netlist and the kit's files, and do not call the generator.

Generator selftest
~~~~~~~~~~~~~~~~~~

``make patterns-selftest`` runs the generator's own tests. It passes when every test passes and fails when a test fails or cannot run.

Pattern simulation and parities
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make pattern-sim-BUILD`` simulates every pattern of both sets on the build's final netlist with the kit's cell models, the ASAP7 models with the threshold-voltage wrappers of the scan shift check. The stimulus and the expected bits are read from the STIL file itself: its signals, its waveform table at the shift period, its procedures and each pattern's load, capture and unload strings, applied serially through ``scan_in`` and compared at ``scan_out`` and, in the full set, at the output strobes. Every expected 0 or 1 must match. Every X in an unload or a strobe must be listed in the set's masked-bit file with a cause, and an X without a cause fails the check. The chain test is simulated first in each set.

The same target compares the parities. ``scripts/scan_chains.py`` traces the chains of the netlist as in the scan shift check and writes the position, load parity and unload parity of every scan cell, counting the inversion at each scan flop's capture, which every ASAP7 ``SDFH`` adds. The check fails where the generator's ``chains.txt`` gives another instance at a chain position, another parity, a cell that the trace does not find or a chain of another length.

Detection check
~~~~~~~~~~~~~~~

``make detect-check-BUILD`` draws 3,000 faults, at a fixed seed, among those that the generator calls detected, and injects each alone into a simulation of the netlist with the kit's cell models. The scan cells are loaded in parallel with the pattern that the generator names for the fault, the pattern's capture cycle is clocked, and the captured states and the strobed outputs are compared with those of the fault-free netlist at the bits that the pattern observes. Each fault must change at least one observed bit. With none failing, the draw bounds the share of false detection claims to about 0.1% at 95% confidence.

Fault universe
~~~~~~~~~~~~~~

``make fault-universe-BUILD`` counts the faults apart from the generator. It reads the netlist and the direction of every pin in the kit's Liberty files, gives two faults to every pin with direction input or output on every cell instance, connected or not, and two to every bit of every signal port, and compares the list site by site with each set's fault list. It fails on a fault that one list has and the other lacks, on a fault listed twice, on an instance whose cell is in no Liberty file and on a line that it cannot parse.

Redundancy proof
~~~~~~~~~~~~~~~~

``make redundancy-proof-BUILD`` proves every fault that the generator classes as redundant again, with a proof engine other than the generator's. It proves, on the one-frame model with both clocks pulsed and every pin free, that no assignment makes an observed value of the faulty model differ from the fault-free one. A fault that the engine finds detectable fails the check, and so does a proof that ends undecided.

Not covered:

* The tied, unused, chain and untestable classes are not proven again by a second tool. A wrong tied or unused claim takes a fault out of the denominator unseen, and a wrong chain claim raises the coverage, while a wrong untestable or undetected claim can only lower it. On the full sets of release 1.7 that is 943, 940, 8,505 and 943 tied, 1,600, 1,628, 1,712 and 1,606 unused and 20,401, 20,592, 22,279 and 20,362 chain faults on ``pum_asap7``, the grade, IHP and the derivative (``runs/test_1_7.rst``).
* Detection claims outside the draw of 3,000.
* The timing of the shift and capture cycles, which the shift and functional modes of sign-off cover as far as the specification's section Manufacturing test gives, and at-speed faults, which release 1.7 does not test.
* Faults other than single stuck-at faults, such as bridges and opens.

Fault demonstrations
--------------------

Each check has a bad input under ``tests/cases/faults/`` and a target that runs the check on it. The target passes only when the check fails on the bad input, and fails when the check passes.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - command
     - bad input
     - what the check reports
   * - ``make xcheck-fault``
     - ``xcheck_valid_reset.patch``, applied to a copy of ``rtl/`` in ``build/checks/xcheck_fault/``: ``tower_out_valid`` loses its reset
     - ``tower_out_valid`` is x from the first judged edge until the core reset is released, in all four runs
   * - ``make scan-sim-fault-asap7``, ``make scan-sim-fault-sg13g2``
     - ``scan_netlist.py`` writes two copies of the placed netlist: the scan inputs of the first and the eleventh scan flop of the file swapped, and the test enable of the first clock gate tied low
     - the swap cuts a loop of flops out of chain 8, which the trace reports as flops on no chain and a length short of the logged one. The closed clock gate holds its flops in shift, and the chains through them never deliver the pattern.
   * - ``make vt-mix-fault``
     - ``vt_mix_def.py`` writes a placed DEF of 4 SLVT and 6 LVT cells beside 10 taps
     - SLVT on 40% of the logic cells, where counting the taps would give 20%
   * - ``make tm2-spacing-fault``
     - ``tm2_lines.py`` writes a GDS of two TopMetal2 lines 6 um wide and 60 um long, 4 um apart
     - one space of 4 um over the length of the lines
   * - ``make gating-check-fault``
     - ``gating_test_enable.patch``, applied to a copy of ``rtl/`` in ``build/checks/gating_fault/``: every generic clock gate's test enable held at 1
     - the input register and the network's registers load with their slot empty and ``scan_en`` low, from the first edges on
   * - ``make cut-check-fault``
     - ``cut_presetn_ready.patch``, applied to a copy of ``rtl/`` in ``build/checks/cut_fault/``: the bridge's reset ends an access that it has started with ``apb_pready`` and without ``apb_pslverr``
     - an okay response where only no ``apb_pready`` is allowed, for the ``presetn`` cuts of ``mask_resets`` up to cycle 21 (``clk`` 1.0 ns) and cycle 14 (``clk`` 6.024 ns) in the bench entry ``resets`` then ``mask_resets``, which the unchanged RTL passes. The two ``rst_n`` branches of the cut checks cannot fail on any RTL (``tb/README.rst``, Runs of release 1.1.1).
   * - ``make notch-check-fault-KIT``
     - the router's abstract before the L outline is applied (``work/almere_pum_raw.lef``)
     - an overlap of the receiver block and the macro, and router violations at the tower inputs
   * - ``make unit-counts-fault``
     - ``unit_prefix.v`` and ``unit_cell.v``: an instance of no known unit and a cell of no library
     - the instance and the cell, by name
   * - ``make drc-windows-fault``
     - a clip that is no GDS, written into ``build/checks/faults/drc_windows/``
     - the unreadable clip
   * - ``make power-breakdown-fault``
     - ``clock_network_odb.tcl`` writes a copy of the final ASAP7 database in which the first register by name loses its clock and the first NAND2 gate takes an input from the second register's clock net. ``power_instances.py`` writes three copies of the ASAP7 sign-off's power table and report (``POWER_SIGNOFF``) into ``build/checks/faults/power/``: an added instance ``u_spare.rebuffer_extra``, the largest instance's total raised by 10%, and the report's ``power_mw`` raised by 1%.
     - the register without a clock and the NAND2 gate on the clock net by name, then the added instance, the instance whose total is not the sum of its parts, and the sum that differs from the report
   * - ``make floorplan-outline-fault``
     - ``moved_pin_def.py`` writes a copy of the speed grade's placed DEF with ``tower_in_data[0]`` moved by 216 database units (one M5 track) along its edge
     - the pin, by name, against the 1.0 GHz build's placed DEF
   * - ``make floorplan-spare-fault``
     - ``missing_spare_group_def.py`` writes a copy of the 1.0 GHz build's placed DEF without the spare group ``c5_r1``
     - the spare count by type, no group at ``c5_r1``, and a row site 13.98 um from the nearest group
   * - ``make floorplan-tie-fanout-fault``
     - ``joined_tie_nets_def.py`` writes a copy of the IHP build's placed DEF in which the loads of the tie-low net ``spare_c5_r1_low_2`` are moved onto ``spare_c5_r1_low``
     - the net ``spare_c5_r1_low`` by name, with more loads than the limit of 8
   * - ``make layer-rc-fault``
     - ``spef_missing_nets.py`` writes a copy of each kit's SPEF of release 1.4's layout without every tenth net
     - for each kit, the routed nets of the DEF that are missing from the SPEF, which therefore does not belong to the DEF
   * - ``make ci-flow-fault``
     - ``unconstrained_odb.tcl`` writes a copy of the placed database in which the ``D`` pin of the first register of the register file by name, ``u_regs.acknowledge``, hangs on a new input port without an input delay
     - that endpoint, by name, as an unconstrained endpoint not driven by a tie cell
   * - ``make views-abstract-fault``
     - a copy of the 1.0 GHz build's abstract with ``tower_in_data[0]`` moved 0.036 um east
     - the speed grade's abstract differs from it
   * - ``make latency-equal-fault``
     - ``latency_reports.py`` writes three pairs of reports, copies of the ASAP7 report where it exists: latencies of 14 and 15 cycles, 17 in both, and one report without the figure
     - each pair fails, for the difference, the limit and the missing figure
   * - ``make pattern-sim-fault-BUILD``
     - a copy of the final netlist with two neighbouring cells exchanged on a chain of 808 cells and on a chain of 809, a copy of the full set's STIL file with one expected bit flipped, and a set with a masked bit whose cause is missing
     - the exchanged cells in the STIL reader's comparison of the chains and, simulated with the unchanged chains' vectors, the wrong unload bits of their chains; the flipped bit by pattern, chain and position; the masked bit without a cause
   * - ``make parity-compare-fault-BUILD``
     - a copy of the generator's chains file with one cell's unload parity flipped
     - that cell by chain and position
   * - ``make fault-universe-fault-BUILD``
     - a copy of a set's fault list without the faults of one cell's pins
     - the missing faults of that instance
   * - ``make redundancy-proof-fault-BUILD``
     - a copy of a set's fault list in which a detected fault is listed as redundant
     - that fault, which the second engine finds detectable
   * - ``make detect-check-fault-BUILD``
     - a copy of a set's fault list in which a drawn detected fault names another pattern, one that does not detect it
     - that fault, which changes no observed bit of the named pattern

The rows of release 1.7 were seen failing on their bad inputs in CI (``make ci-patterns`` on the 1.0 GHz build's placed netlist) and, before the release, on the final netlist of ``pum_asap7`` and, for the fault universe and the redundancy proof, of every build (``runs/test_1_7.rst``).
