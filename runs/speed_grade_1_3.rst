Speed grade at 0.9 ns
=====================

The 1.1 GHz speed grade ``pum_asap7_1g1`` is the ASAP7 build at a 0.9 ns core clock, with
the RTL, outline, pins, regions and power grid of ``pum_asap7``. This record gives its
trial: synthesis at 0.9 ns, then the 1.0 GHz flow with no setting changed but the period.

Trial
-----

Commit 9a7249e, in the working build, at four threads:

.. code-block:: sh

   make synth-asap7_1g1 final-asap7_1g1
   make setup-classes-asap7_1g1 SETUP_STAGE=3_place REPORT_SLACK_MAX=100
   signoff run signoff/pum_asap7_1g1.toml --only power,slack,electrical,clocks \
     --out build/pum_asap7_1g1/so_trial -j 4
   make setup-classes-asap7_1g1 SETUP_STAGE=6_final REPORT_SLACK_MAX=120 \
     REPORT_SPEF=build/pum_asap7_1g1/so_trial/parasitics/SS.spef
   make hold-report-asap7_1g1 clock-report-asap7_1g1
   make vt-mix DEF=build/pum_asap7_1g1/flow/results/asap7/almere_pum/base/6_final.def

The 1.0 GHz figures beside them come from the same report scripts on release 1.2's layout
(DEF aa58441ad135), routed figures with the parasitics of its release run.

Synthesis at 0.9 ns gave 22,483 cells and 3,250.9 um2 against 22,298 cells and 3,231.7 um2
at 1.0 ns (+0.6%), with LVT on 12.2% of the cells against 7.8%. Synthesis chooses the form of
each adder by the clock and the library, and has no setting that picks one, so the 0.9 ns
clock is the whole of the first lever. The scan-inserted netlist fills 52.4% of the L's rows
(1.0 GHz: 52.1%), under the floorplan check's 54%, so the outline and the check's window
stay. The floorplan check passed 16 of 16, its die, rows, pins and grid equal to the 1.0 GHz
layout's.

.. list-table:: Worst setup slack by class of endpoint, slow corner, ps (endpoints within the margin)
   :header-rows: 1

   * - class
     - grade, placed
     - 1.0 GHz, placed
     - grade, routed
     - 1.0 GHz, routed
   * - multiply
     - +25.2 (9)
     - +50.5 (2)
     - +76.9 (6)
     - +73.3 (2)
   * - network two-level stages
     - +53.5 (644)
     - +68.0 (108)
     - +68.3 (978)
     - +94.6 (172)
   * - N6 and N7 reductions
     - +58.3 (64)
     - +62.4 (104)
     - +71.6 (158)
     - +91.0 (28)
   * - median
     - +24.7 (4)
     - +77.4 (3)
     - +93.1 (3)
     - none
   * - look-ahead
     - none
     - none
     - none
     - none
   * - smoother
     - +28.0 (3)
     - +80.3 (1)
     - +69.4 (3)
     - +103.8 (1)
   * - input hop
     - none
     - none
     - none
     - none
   * - output hop
     - none
     - none
     - +103.3 (6)
     - none
   * - register interface, counters
     - none
     - none
     - none
     - none
   * - margin
     - 100
     - 100
     - 120
     - 120

Placed figures are the flow's estimate with ideal clocks. Routed figures are over the built
tree with sign-off's slow parasitics. No endpoint failed in either stage, so WNS is positive
and TNS is 0 throughout. Scan links are timed only in the shift mode, at 10 ns, where the
worst setup slack was +4.95 ns.

The worst routed paths (``runs/speed_grade_1_3/trial_setup_6_final.txt``):

- network stage, ``half[1].level[2].value[15][1]`` to ``level[4].value[15][1]``, +68.3 ps.
- smoother, ``u_median.control_q[6]`` (``SDFHx2`` SLVT, 24 loads) through ``INVx2`` SLVT and a
  chain of nine ``FAx1`` in RVT to ``density[11]``, +69.4 ps.
- multiply, ``weight_aligned_q[2]`` (``SDFHx2`` SLVT, 17 loads, 11.0 fF) through three
  ``FAx1`` in LVT and twelve other gates to ``pileup[5]``, +76.9 ps.

Sign-off's four groups passed (4 of 4):

.. list-table:: Sign-off of the trial layout (``--only power,slack,electrical,clocks``)
   :header-rows: 1

   * - figure
     - grade, 0.9 ns
     - 1.0 GHz, release 1.2
   * - setup slack (SS)
     - +69.8 ps
     - +75.9 ps
   * - hold slack (FF)
     - +9.9 ps
     - +10.1 ps
   * - power on the workload
     - 12.574 mW (goal 13.82)
     - 11.622 mW (goal 12.44)
   * - clock latency, skew
     - 251 ps, 52.8 ps
     - 249 ps, 53.3 ps
   * - port registers from the mean (limit)
     - 40.1 ps (45)
     - 39.4 ps (50)
   * - clock-pin slew (TT, limit 60)
     - 36.4 ps
     - 35.4 ps
   * - SLVT share (own Vt check)
     - 5.1%
     - 5.5%
   * - hold buffers (by class: stream input, register interface, scan ports, scan links, functional)
     - 349 (42, 44, 5, 12, 246)
     - 347 (45, 43, 9, 24, 226)

The answer to the network's risk is that it closes without RTL: its worst stage is at
+68.3 ps with sign-off's parasitics, and the grade as a whole at +69.8 ps.

Closure
-------

No lever of the closure plan for timing was needed. The trial met every setup, hold, clock
and electrical bar of the grade with the 1.0 GHz flow, and the power goal with 9% to spare,
so SLVT, buffer trees, clock-tree changes and an RTL change had no failing path to act on.

One setting was set again for the grade: the lead of the stream input registers' clock
(``PORT_CLOCK_LEAD``). The flow moves their clock gates up the tree one level at a time,
about 30 ps a level, until the registers are clocked at least that far ahead of the mean
arrival, so that the clock makes their hold at the tower inputs. With the 1.0 GHz build's
20 ps the trial's input registers were 40.1 ps ahead, 89% of the 45 ps that sign-off allows
at 0.9 ns (50 ps at 1.0 ns). With 10 ps the gates move one level less. Run at 703ec14 with
``PORT_CLOCK_LEAD = 10`` added to ``flow/asap7_1g1/config.mk`` (committed in the next
commit), ``make final-asap7_1g1``, ``signoff run signoff/pum_asap7_1g1.toml --only
power,slack,electrical,clocks -j 4`` (4 of 4 groups passed) and the reports above
(``runs/speed_grade_1_3/lead10_*.txt``):

.. list-table:: Lead of the stream input registers, 20 ps (trial) and 10 ps
   :header-rows: 1

   * - figure
     - 20 ps
     - 10 ps
   * - port registers from the mean, SS (limit 45 ps)
     - 40.1 ps
     - 24.1 ps
   * - clock skew, SS
     - 52.8 ps
     - 40.0 ps
   * - setup slack, SS
     - +69.8 ps (network stage)
     - +59.7 ps (multiply, ``weight_aligned_q[2]`` to ``pileup[9]``)
   * - hold slack, FF
     - +9.9 ps
     - +7.1 ps (``tower_in_data[148]`` to a framer input register)
   * - hold buffers (stream input, register interface, scan ports, scan links, functional)
     - 349 (42, 44, 5, 12, 246)
     - 283 (143, 44, 4, 12, 80)
   * - power on the workload (goal 13.82 mW)
     - 12.574 mW
     - 12.604 mW
   * - final DEF
     - (trial)
     - c072b59a3e39

The later clock moves the hold of the input hop from the clock to 101 more delay cells on
the tower inputs, and takes 166 buffers off the hop from the input registers into the delay
line, whose only hold margin is the flop's clock-to-output. Setup lost 10 ps on a layout
that differs in every stage from the tree on. The multiply is now the worst class, at
+59.3 ps with sign-off's parasitics, the network stages at +82.5 ps and the N6 and N7
reductions at +71.4 ps (``runs/speed_grade_1_3/lead10_setup_6_final.txt``). The 10 ps lead
was taken: the port registers keep 20.9 ps of their 45 ps where the trial kept 4.9 ps, and
the grade keeps 59.7 ps of setup at 0.9 ns, and 68.7 ps at the 0.909 ns period of 1.1 GHz.

The flow's own extraction reads the routed layout about 30 ps faster than sign-off's on the
longest paths (the smoother path: +100.8 ps against +69.4 ps), from smaller wire
capacitance on the clock and data nets. The routed table above is therefore read with
sign-off's parasitics.
