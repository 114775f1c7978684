Trial synthesis
===============

The RTL was synthesized for both kits at the slow corner, with ``PHI_BINS`` at 32 (the
package's value) and at 16, to count cells and flops and to choose the network size.
Each netlist was then compared with the RTL by the equivalence checker, and the 32-bin
netlists went through the early sign-off run.

The runs were made from commit aaf2208 with the RTL not yet committed;
``sha256sum $(cat rtl/files.f) | sha256sum`` gave ``3e7eb9bc10c0`` for its 15 files.
The commands were::

    make -f tools/synth.mk synth-asap7 synth-sg13g2
    make -f tools/synth.mk synth-asap7 synth-sg13g2 PHI_BINS=16
    make -f tools/synth.mk eq-asap7 eq-sg13g2

Each synthesis took about 4 s of wall time, and each equivalence check under 20 s.

Counts
------

.. list-table::
   :header-rows: 1

   * - kit
     - PHI_BINS
     - cells
     - flops
     - clock gates
     - buffers and inverters
     - cell area (um2)
     - Vt mix
   * - ASAP7
     - 32
     - 21,753
     - 6,443
     - 40
     - 7,571
     - 3,167
     - 92.4% RVT, 7.6% LVT
   * - ASAP7
     - 16
     - 16,495
     - 5,743
     - 40
     - 6,169
     - 2,526
     - 95.6% RVT, 4.4% LVT
   * - IHP SG13G2
     - 32
     - 22,854
     - 6,443
     - 40
     - 6,780
     - 460,260
     -
   * - IHP SG13G2
     - 16
     - 15,701
     - 5,743
     - 40
     - 3,288
     - 372,358
     -

The counts are before the scan swap, the clock tree and timing repair. The flop count is
close to the planned 6,400. Synthesis reads the LVT and RVT libraries of ASAP7 and
chooses RVT wherever a path has time. It reads no SLVT, so the SLVT share is 0% until
timing repair.

Both kits are nearer their expected count at 32 bins: ASAP7 is 23,200 cells below
45,000 at 32 bins and 28,500 below at 16, and IHP is 8,100 below 31,000 at 32 bins and
15,300 below at 16. ``PHI_BINS`` therefore stays at 32, the planned size. The netlist
was neither padded nor cut to approach the expected counts.

Timing
------

By its estimate of the layout, synthesis meets the clock in all four runs: with 0 ps to
spare at 1,000 ps on ASAP7 and 0.001 ns at 6.0 ns on IHP for 32 bins. It trades any
spare time for area, so these margins say little about the layout.

The table gives the worst setup slack into each pipeline stage of the 32-bin netlists
from synthesis's own timing report (``group_slack.txt``). That report uses ideal clocks
and wire loads by fan-out, and it does not see the buffers that synthesis leaves to
placement on the nets with many loads, which is why it is negative where the estimate
above is met.

.. list-table::
   :header-rows: 1

   * - stage
     - register group
     - ASAP7 (ps)
     - IHP (ns)
   * - input
     - ``u_framer`` input register
     - 501
     - 3.02
   * - N1
     - ``u_sort_network.half[*].level[2]``, framer control
     - -49
     - -0.44
   * - N2
     - ``level[4]``
     - -58
     - -0.27
   * - N3
     - ``level[6]``
     - -59
     - -0.27
   * - N4
     - ``level[8]``
     - -59
     - -0.32
   * - N5
     - ``level[10]``
     - -72
     - -0.32
   * - N6
     - ``reduction[1]``
     - -49
     - -0.35
   * - N7
     - ``reduction[3]``
     - -33
     - -0.34
   * - median
     - ``u_median.median``
     - 74
     - -0.52
   * - look-ahead
     - ``u_area_multiply.weight_q``, ``u_eta_smoother``
     - 89
     - 3.12
   * - smoother
     - ``u_eta_smoother.density``
     - -54
     - 0.85
   * - multiply
     - ``u_area_multiply.pileup``
     - -48
     - -0.89
   * - broadcast
     - ``u_subtract`` broadcast registers
     - 589
     - 4.21
   * - output
     - ``u_subtract.half[*].towers_q``
     - -16
     - 0.99
   * - counters
     - ``u_regs.frame_errors``
     - -25
     - -0.70

On ASAP7 the worst path is N5: two compare-exchange levels, each with a select net of
16 to 17 loads and slews of 140 to 160 ps. On IHP the worst are the product and rounding
of the multiply stage and the median sum. The 32-bit counters of the register file also
miss by this report on both kits. Placement and repair decide these stages, and the
placed timing replaces this table.

Equivalence
-----------

The first check of each kit ended with ``INCONCLUSIVE (exit 2)``. The reference holds x
where the area weight is read at an index of 40 to 63 (``pum_area_multiply.sv`` line 22
and ``pum_regs.sv`` line 109, warning SV-276), and under ``golden_x: free`` the netlist
had to agree with every value of it. The job now gives ``golden_x: dont_care`` whenever
the reference findings list an x, so the netlist may hold any value there.

.. list-table::
   :header-rows: 1

   * - kit
     - netlist
     - verdict
   * - ASAP7
     - ``build/pum_asap7/synth/almere_pum.v``
     - EQUIVALENT (exit 0), registers free, ``golden_x: dont_care``, ``control_rule: off``
   * - IHP SG13G2
     - ``build/pum_sg13g2/synth/almere_pum.v``
     - EQUIVALENT (exit 0), registers free, ``golden_x: dont_care``, ``control_rule: off``
   * - ASAP7
     - the same netlist with one AND2 in ``u_subtract`` changed to an OR2
     - NOT-EQUIVALENT (exit 1), the changed cell named as the suspect, and the make target failed
   * - ASAP7
     - ``3_place.def`` of the placement run in ``build/pum_asap7/flow``, written as Verilog
       by place and route (scan flops swapped in, chains not yet stitched)
     - EQUIVALENT (exit 0), ``scan_en`` held at 0, 1,082 unconnected tap cells dropped
   * - IHP SG13G2
     - ``3_place.def`` of the placement run in ``build/pum_sg13g2/flow``, written alike
     - EQUIVALENT (exit 0), ``scan_en`` held at 0

The tool's messages for the first three rows are in ``tools/logs/``. The placed
netlists were compared with ``make -f tools/synth.mk eq-KIT NETLIST=FILE``, which finds
the scan flops, holds ``scan_en`` at 0 and leaves ``scan_out`` out of both designs.

Early sign-off
--------------

``signoff run signoff/pum_KIT.toml --early`` on the 32-bin netlists passed lock,
constrained and exceptions on both kits, and failed sdc on both:

.. code-block:: text

   fail input_delay/shift: apb_paddr[0], apb_paddr[10], apb_paddr[11] and 335 more: no [[timing.port]] gives input_ns (the SDC has [0, 4.5] ns as written at SS)
   fail output_delay/shift: apb_prdata[0], apb_prdata[10], apb_prdata[11] and 334 more: no [[timing.port]] gives output_ns (the SDC has [0, 4.5] ns as written at SS)

The lines are ASAP7's, and IHP's are alike. The constrained check wants an input delay
on every input in every mode, and the sdc check wants a port budget for every delay, but
the budgets of the stream and register ports are given for the functional mode only.
With port entries for the shift mode and for the scan ports added to a copy of each
configuration (45% of the period, as the shift constraints use), sdc passed 21 of 21
items on both kits. Those entries belong in ``signoff/pum_asap7.toml`` and
``signoff/pum_sg13g2.toml``. Sign-off noted that ``rst_n`` and ``presetn`` are timed by
their maximum delay alone, which is intended.

Not checked
-----------

- The scan ports drive nothing before stitching, so their budgets and whether the
  exceptions still match paths are checked only on the placed netlist.
- The equivalence check runs with ``control_rule: off`` and so does not look for
  glitches on clocks and resets. The crossings are left to the crossing check of sign-off.
- No slack here includes placement, clock tree or parasitics.
