Release 1.2: baseline and power recovery
========================================

Release 1.2 takes the phi-column mask into the RTL and recovers power on both builds. This
record gives the baseline, the power breakdown that set the order of the work, and each
attempt with its cause, its fix and its figures before and after. Power is sign-off's, at
the typical corner, on the locked workload (``+test=workload +then=mask_workload``). The
breakdowns are written by ``make power-breakdown-KIT`` (``doc/checks.rst``, section Power
breakdown) and kept in ``runs/power_1_2/``: ``baseline_KIT.txt`` of the baseline,
``gates_KIT.txt``, ``tree_KIT.txt`` and ``tree_buf4_sg13g2.txt`` of the attempts, and
``release_KIT.txt`` of the release run of 2806c0d, whose layouts are those of the last
attempt on each build.

Baseline
--------

The baseline is commit 4f1582f: the four patches of release 1.1.1 applied to release 1.0's
files, laid out with the flow, constraints and synthesis of release 1.1.1. ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of 4f1582f with an empty build folder took 2,471 s
and exited 0: ``pum_asap7`` SIGNOFF PASS with 27 checks, ``pum_sg13g2`` SIGNOFF PASS with
28, and the own checks passed. The final DEF files have the SHA-256 prefixes 52662ed76e53
(ASAP7) and eec78328cb85 (IHP). ``runs/signoff.csv`` held these figures until the release's
own record replaced them.

The fold needed no change to the flow, the constraints or synthesis beyond taking out the
ECO stage. ``git diff --stat 7ed9b6b 4f1582f -- flow constraints tools`` lists 22 files, 5
lines added and 2,839 removed: ``flow/eco.mk`` and ``flow/eco/`` removed, and the ECO's
synthesis, four-state and gating targets removed from ``tools/synth.mk`` and
``tools/checks.mk``, with ``tools/README.rst`` to match. The mask flops are placed by the
placer with the rest of the register file, which has no region, and the chains take the
6,517 scan flops as before, 8 chains of ``clk`` flops and one of ``pclk`` flops. One check
followed later (9fb1308): the floorplan check allows a starting utilization of up to 54%,
since the mask takes the scan-inserted netlist past the outline's 52% (52.1% on ASAP7, 52.2%
on IHP, against a fixed side). The baseline's sign-off does not run that check.

The workload is 7,521 cycles of ``clk`` on ASAP7 (1.0 ns) and 6,857 on IHP (6.024 ns). On
ASAP7 ``workload`` checks 2,960 output beats, and ``mask_workload`` then sends 2,024 rings
in 2,024 cycles with 28 ``PHI_MASK`` writes, 4,985 output beats in all. The stage gates are
open in about two cycles of three.

.. list-table:: Baseline power from sign-off's report (mW)
   :header-rows: 1

   * - split
     - ASAP7
     - IHP
   * - total
     - 13.826
     - 81.717
   * - internal / switching / leakage
     - 9.978 / 3.818 / 0.030
     - 64.611 / 17.098 / 0.008
   * - clock / sequential / combinational
     - 4.039 / 7.615 / 2.173
     - 28.110 / 47.869 / 5.738

.. list-table:: Baseline per-instance power by cell class (mW, count)
   :header-rows: 1

   * - class
     - ASAP7
     - IHP
   * - clock buffers
     - 3.964 (450)
     - 27.800 (1,133)
   * - clock gates
     - 0.075 (40)
     - 0.310 (40)
   * - flops behind a gate
     - 6.592 (5,664)
     - 42.285 (5,664)
   * - flops clocked at every edge
     - 1.022 (857)
     - 5.584 (857)
   * - hold buffers
     - 0.010 (77)
     - 0.001 (5)
   * - repair buffers
     - 0.278 (1,632)
     - 1.314 (3,460)
   * - other logic
     - 1.885 (15,777)
     - 4.423 (15,603)

.. list-table:: Baseline per-instance power by unit (mW)
   :header-rows: 1

   * - unit
     - ASAP7
     - IHP
   * - ``u_delay_line``
     - 4.287
     - 25.896
   * - ``u_sort_network``
     - 2.939
     - 15.937
   * - ``u_regs``
     - 0.629
     - 3.446
   * - ``u_subtract``
     - 0.608
     - 3.139
   * - ``u_framer``
     - 0.448
     - 2.678
   * - ``u_area_multiply``, ``u_eta_smoother``, ``u_median``, ``u_apb_bridge``, synchronizers
     - 0.300
     - 1.364
   * - top level and cells the flow added (clock, repair and hold buffers)
     - 4.614
     - 29.256

The clock network of ``clk`` had 765 sinks clocked at every edge and 5,664 behind its 40
gates on both builds. ASAP7 drove them through 446 buffers (361 ``BUFx12f`` in SLVT, 22
``BUFx12``, 38 ``BUFx8``, 19 ``BUFx4``, 6 ``BUFx16f``) over 9,188 um of clock wire, IHP
through 1,116 (951 ``sg13g2_buf_16``, 124 ``sg13g2_buf_4``, 41 ``sg13g2_buf_8``) over
142,173 um. ``pclk`` clocks the bridge's 92 flops through 4 and 17 buffers. The largest
single register group was the area table, 320 flops clocked at every edge, 0.369 mW on
ASAP7 and 1.995 mW on IHP, more than any of the 144-flop stages behind a gate.

The breakdown set the order. Clock buffers took 29% (ASAP7) and 34% (IHP), and the leaf
buffers among them were nearly all the largest buffer of the libraries. The register file's
ungated flops and their leaves came next, 5 to 7% by the per-instance figures. Leakage is
0.2% and 0.01% of the total at the typical corner, so a threshold-voltage step could gain
at most 0.03 mW on ASAP7 and was not worth a run. The goals were set from the baseline:
``power_mw`` at most 12.44 mW (ASAP7) and 73.54 mW (IHP), 90% rounded down, and
``setup_slack_ns`` at least +0.055 ns and +0.51 ns. The IHP baseline itself read +0.418 ns,
under that floor.

Attempts
--------

Each attempt was judged by ``signoff run signoff/pum_KIT.toml --only
power,slack,electrical,clocks`` with its own ``--out`` on the working build of the commit
named, built with ``make final-KIT``.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - attempt
     - cause
     - fix
   * - 1, 257226c
     - The register file's 532 flops were clocked at every edge and change only on an access, a counter step or a core reset.
     - One gate for the request, response and written registers, enabled by the synchronized reset, the capture and the perform edge, and one gate for each counter, enabled by the reset or a step (Almere-PUM specification, section Scan and clock gating; rows G1 to G8 of the design review).
   * - 2, 083915c and 4c52c91
     - The tree builder sized each leaf from every buffer of the libraries and took the largest: ``BUFx12f`` in SLVT for leaves of 13 to 30 registers whose slew stayed near 25 ps, and ``sg13g2_buf_16`` for leaves of 8 registers. One leaf buffer on each build drove nothing once the input registers' gates had moved up the tree.
     - Buffers above ``BUFx8`` and every buffer but LVT (ASAP7), and ``sg13g2_buf_16`` (IHP), are barred while the tree is built and freed for the repair (``CTS_DONT_USE``). A buffer left without load by the port clock step is removed.
   * - 3, df8822f (IHP)
     - With ``sg13g2_buf_16`` barred the IHP leaves took ``sg13g2_buf_8`` and reached 88 ps of slew at the slow corner, against 150 ps allowed.
     - ``sg13g2_buf_8`` is barred as well, so the leaves take ``sg13g2_buf_4``. The same step on ASAP7 (leaves of ``BUFx4f``) gained 0.10 mW for 4 ps of setup and 2.4 ps of port skew, and was not taken.

.. list-table:: Power by cell class through the attempts, ASAP7 (mW)
   :header-rows: 1

   * - class
     - baseline
     - 1, gates
     - 2, tree
   * - clock buffers
     - 3.964
     - 3.284
     - 2.506
   * - clock gates
     - 0.075
     - 0.077
     - 0.060
   * - flops behind a gate
     - 6.592
     - 6.618
     - 6.559
   * - flops clocked at every edge
     - 1.022
     - 0.384
     - 0.379
   * - hold and repair buffers
     - 0.288
     - 0.269
     - 0.254
   * - other logic
     - 1.885
     - 1.909
     - 1.862
   * - total
     - 13.826
     - 12.540
     - 11.622
   * - worst setup, slow corner
     - +69.1 ps
     - +63.8 ps
     - +75.9 ps
   * - worst hold
     - +8.4 ps
     - +10.3 ps
     - +10.1 ps
   * - clock buffers, clock wire
     - 446, 9,188 um
     - 386, 9,213 um
     - 480, 9,113 um

.. list-table:: Power by cell class through the attempts, IHP (mW)
   :header-rows: 1

   * - class
     - baseline
     - 1, gates
     - 2, tree
     - 3, leaves of buf_4
   * - clock buffers
     - 27.800
     - 26.476
     - 18.381
     - 12.407
   * - clock gates
     - 0.310
     - 0.325
     - 0.258
     - 0.217
   * - flops behind a gate
     - 42.285
     - 42.457
     - 42.419
     - 42.254
   * - flops clocked at every edge
     - 5.584
     - 2.190
     - 2.173
     - 2.172
   * - hold and repair buffers
     - 1.315
     - 1.180
     - 1.201
     - 1.275
   * - other logic
     - 4.423
     - 4.457
     - 4.466
     - 4.469
   * - total
     - 81.717
     - 77.086
     - 68.898
     - 62.793
   * - worst setup, slow corner
     - +0.418 ns
     - +0.625 ns
     - +0.608 ns
     - +0.605 ns
   * - worst hold
     - +68 ps
     - +60 ps
     - +63 ps
     - +64 ps
   * - clock buffers, clock wire
     - 1,116, 142,173 um
     - 1,114, 144,576 um
     - 1,303, 145,241 um
     - 1,388, 147,294 um

The ASAP7 figures of attempt 2 are those of 4c52c91, whose port clock step removed the
unloaded leaf buffer. The IHP figures of attempt 2 come from the same flow without that
step (083915c), 0.01 mW above 4c52c91's 68.884 mW. The clock buffers of the gated registers
fell with their sinks in attempt 1 on ASAP7 and less on IHP, where each leaf of at most 8
registers serves only one gate. The smaller buffers of attempts 2 and 3 need more of them on
IHP, 1,388 against 1,116, and a deeper tree (9 to 13 buffers from the port to a register,
against 7 to 10), for 55% less clock-buffer power. Clock power by sign-off's own group went
from 4.039 to 2.566 mW (ASAP7) and from 28.110 to 12.623 mW (IHP).

The IHP input registers are clocked 0.245 ns ahead of the mean at the slow corner in
attempt 3, 82% of the 0.3 ns that sign-off's clock check allows a port register, where the
baseline had 0.194 ns. The hold buffers changed with the tree: ASAP7 kept 77 in the
baseline and 347 after attempt 2, IHP 5 and 362 after attempt 3, between delay-line stages
behind different gates, on the hop from the early-clocked input registers and at the APB
inputs (``make hold-report-KIT``). They draw 0.034 mW and 0.131 mW.

Not taken
---------

- Threshold voltage: leakage is 0.1% of ASAP7's total after attempt 2, so no run was made.
- Downsizing after routing: other logic is 1.86 mW (16%) on ASAP7 and 4.47 mW (7%) on IHP.
  The goals were met without it, and it was not tried.
- Long nets: the sorting network's logic is 0.91 mW on ASAP7 and the delay line's 0.24 mW,
  most of it in the cells' own internal power. No net's driver stood out in the
  per-instance figures, and nothing was changed.
- Hold buffers on scan links: 13 to 23 on ASAP7 across the attempts, at about 0.1 uW each,
  were left.
