Clock trees of release 1.2
==========================

Release 1.2 barred ``sg13g2_buf_8`` and ``sg13g2_buf_16`` from every level of the IHP clock
tree while it is built, so that its leaves take ``sg13g2_buf_4`` (``runs/power_1_2.rst``).
That also took the large buffers from the levels above the leaves, and the tree became
deeper. This record gives one run in which the levels above the leaves may take the large
buffers while the leaves keep ``sg13g2_buf_4``, and the same figures for the ASAP7 1.0 GHz
tree before and after release 1.2's change. The IHP run was not taken, so release 1.3's
IHP layout is release 1.2's.

IHP: larger buffers above the leaves
------------------------------------

The tree builder's own options could not give this tree. In eleven trial builds of the tree
on the placed database of release 1.2 (in memory, nothing written), a buffer barred with
``set_dont_use`` stayed barred for every option, ``-sink_clustering_buffer sg13g2_buf_4``
left about 900 of 1,030 leaves as ``sg13g2_buf_16`` once nothing was barred, and the second
call, which builds the root and the trunk, resized the leaves behind the gates that the
first call had built (950 of 1,026 became ``sg13g2_buf_16``). Holding those leaves with
``set_dont_touch`` through the second call kept them. The run therefore bars the large
buffers during the first call alone, which builds the gated branches (96% of the
registers), holds their leaves, and lets the second call take ``sg13g2_buf_4`` to
``sg13g2_buf_16`` with ``-sink_clustering_buffer sg13g2_buf_4`` (the diff in
``runs/clock_tree_1_3/ihp_upper_levels.diff``). The ASAP7 build sets neither new variable,
and its DEF from synthesis to the final stage stayed aa58441ad135 with the changed hooks.

Run: a clone of 8d8e5cf with that diff, the release 1.2 IHP build copied, at four threads:
``make cts-sg13g2``, ``make final-sg13g2``, then ``signoff run signoff/pum_sg13g2.toml
--only power,slack,electrical,clocks -j 4`` (four of four groups passed), ``make
clock-report-sg13g2``, ``make hold-report-sg13g2`` and ``make power-breakdown-sg13g2``.
The same reports were run first on the unchanged copy. The sign-off figures before come
from release 1.2's release run of the same layout (DEF b175d42b8d21). The register offsets
and the leaf counts were read with scratch scripts from sign-off's register arrivals and
the final database.

.. list-table:: IHP tree, release 1.2 and the run
   :header-rows: 1

   * - figure
     - release 1.2
     - larger buffers above the leaves
   * - latency, mean ``clk`` arrival, slow / fast (sign-off)
     - 2.172 / 0.875 ns
     - 1.593 / 0.694 ns
   * - buffers from the ``clk`` port to a register
     - 9 to 13
     - 8 to 11
   * - skew, slow / fast
     - 0.365 / 0.153 ns
     - 0.258 / 0.123 ns
   * - stream input registers ahead of the mean, slow / fast (limit 0.3 ns)
     - 0.245 / 0.103 ns
     - 0.172 / 0.075 ns
   * - output registers, earliest ahead of the mean / latest behind, slow
     - 0.198 / 0.022 ns
     - 0.072 / 0.053 ns
   * - hold buffers after the tree / final (``make hold-report-sg13g2``)
     - 48 / 362
     - 1 / 6
   * - final hold buffers by class: stream input, scan ports, scan links, functional, output
     - 7, 5, 67, 22, 261
     - 0, 1, 5, 0, 0
   * - leaf buffers ``buf_4``, ``buf_2``, ``buf_1`` (``clk`` and ``pclk``)
     - 842, 206, 29
     - 489, 594, 0
   * - buffers above the leaves ``buf_16``, ``buf_8``, ``buf_4``, smaller
     - 4, 0, 297, 27
     - 255, 8, 24, 2
   * - clock group power / clock buffers
     - 12.623 / 12.407 mW
     - 15.484 / 15.165 mW
   * - power on the workload (goal 73.54 mW)
     - 62.793 mW
     - 65.515 mW
   * - setup slack, slow / fast (goal +0.51 ns)
     - +0.605 / +2.396 ns
     - **+0.454** / +2.437 ns
   * - hold slack, slow / fast
     - +0.220 / +0.064 ns
     - +0.199 / +0.055 ns

Latency, levels, skew, port offset and hold buffers improved, and power stayed within its
goal, but setup fell to +0.454 ns, under release 1.2's goal of +0.51 ns, so the change was
not taken and no second run was made. The worst path is the same in both layouts, the bus
from ``u_sort_network.half[0].level[10]`` in the west arm to ``reduction[1]`` in the corner.
The new tree clocks its capture 0.106 ns before its launch, against 0.296 ns, but the data
path is 0.35 ns slower (4.955 ns against 4.605 ns): the launching register drives 97.5 fF
in place of 73.3 fF (0.786 ns against 0.660 ns), and the gates along the bus were sized
otherwise. The placement is release 1.2's in both. The flow never saw this path as
critical: its own extraction put every ``clk`` endpoint at +0.94 ns or more, and the repair
after global routing found no setup path under its margin of 0.05 ns, while sign-off reads
the bus about 0.5 ns slower. Any later tree change on IHP meets the same gap.

The 255 ``buf_16`` above the leaves draw 6.4 mW, and the smaller leaves give back 3.7 mW.
The 261 output hold buffers of release 1.2 went away because the output registers moved
from 0.198 ns ahead of the mean to 0.072 ns.

ASAP7 1.0 GHz tree
------------------

Nothing was changed. The same reports ran on the baseline layout of release 1.2's power
recovery (recorded at 4f1582f) and on release 1.2's layout (aa58441ad135), from a clone of
8d8e5cf; the sign-off figures are those of each layout's recorded run.

.. list-table:: ASAP7 tree, baseline and release 1.2
   :header-rows: 1

   * - figure
     - baseline
     - release 1.2
   * - latency, mean arrival, SS / FF
     - 0.227 / 0.136 ns
     - 0.249 / 0.142 ns
   * - buffers from the ``clk`` port to a register
     - 6 to 8
     - 6 to 9
   * - skew, SS / FF
     - 41.1 / 24.5 ps
     - 53.3 / 30.8 ps
   * - stream input registers ahead of the mean, SS (limit 50 ps)
     - 31.4 ps
     - 39.4 ps
   * - output registers, earliest ahead / latest behind, SS
     - 0.9 / 9.6 ps
     - 1.7 / 8.0 ps
   * - hold buffers after the tree / final
     - 12 / 77
     - 95 / 347
   * - final hold buffers by class: stream input, register interface, scan ports, scan links, functional
     - 5, 0, 5, 13, 54
     - 45, 43, 9, 24, 226
   * - clock group / clock buffer power
     - 4.039 / 3.964 mW
     - 2.566 / 2.506 mW
   * - setup slack, SS / FF
     - +69.1 / +366.5 ps
     - +75.9 / +359.4 ps
   * - hold slack, SS / FF
     - +27.9 / +8.4 ps
     - +27.3 / +10.1 ps

The functional class gained 172 buffers, on three kinds of hop that run from a flop through
one inverter to the next flop: the framer's input registers into stage 1 of the delay line
(51 to 132), one delay-line stage to the next (0 to 78) and ``density_q`` to the output
register of the density (0 to 16). Their whole hold margin is the flop's clock-to-output and
the inverter, about 36 to 41 ps at FF, and each stage sits behind its own gate, so launch and
capture share little of the tree. Before the hold repair, release 1.2 had 49 functional
endpoints under 15 ps (baseline 2) and 351 under 20 ps (baseline 133). Read on the final
layouts at FF, three changes brought them closer: the input registers' gates lead the mean
by 42.8 / 37.3 ps in place of 33.0 / 26.6 ps, since each level of the smaller buffers is
longer and the lead comes back as hold on the hop into stage 1; the clock slew rose from
31.4 to 35.4 ps, which raised the capturing flops' hold time from about -0.6 to 1.3 ps to
2.3 to 2.8 ps on the paths read; and single cells changed, such as an ``SDFHx3`` with 5.3 ps
of hold time capturing the density hop.

The register interface's inputs gained 43: the baseline met their hold by sizing the 45 port
buffers into delay cells, which the report does not count, and release 1.2's port buffers
are the smaller ``HB1xp67``, so the repair added a buffer on each path
(``apb_pwdata[15]`` to ``request_write_data[15]`` ends at +16.6 ps at FF against +14.6 ps).
The stream inputs gained 40, all on the north arm's input registers, and their cause was not
found: before the repair release 1.2 had fewer tight stream endpoints than the baseline (44
under 15 ps against 69). The scan links (+11) and scan ports (+4) were not read. The repair
pads beyond its margin: plain timing put 13 (release 1.2) and 6 (baseline) endpoints under
its 10 ps margin, where it added 252 and 65 buffers after global routing, and one hop that
was read had about 20 ps without its buffer. The causes above were read with scratch
scripts, which are not part of the project.
