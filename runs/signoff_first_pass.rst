First sign-off pass
===================

Both levels were signed off whole from their first final layouts, each once, then again
after the fixes below with ``make signoff SIGNOFF_ARGS=--record``, which rebuilds both
builds to GDS (all steps were up to date) and runs ``signoff run`` whole on one level
after the other. The layouts are those of ``runs/routing.rst``; the final ones are those of
the flow of commit 38189fe. Each run wrote to a folder of its own:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - out folder
     - time
   * - ASAP7, first
     - notch clearance, data synchronizers unscanned
     - ``build/pum_asap7/signoff_first``
     - 14 min
   * - IHP, first
     - notch clearance, data synchronizers unscanned
     - ``build/pum_sg13g2/signoff_first``
     - 19 min
   * - ASAP7, ``--only drc,crossings,slack,clocks,electrical,ir,routing,lvs``
     - grid vias, data synchronizers scanned
     - ``build/pum_asap7/signoff_second``
     - 13 min
   * - both, ``make signoff``
     - final
     - ``build/signoff/pum_asap7``, ``build/signoff/pum_sg13g2``
     - 16 and 21 min

Configuration
-------------

``signoff/pum_KIT.toml`` now names the synthesized netlist, the final DEF and the GDS
of the flow. The first run of the crossing check found 83 crossings with no entry and
drafted their schemes. They are listed as the plan has them:

.. list-table::
   :header-rows: 1

   * - from
     - scheme
     - modes
   * - ``rst_n``, ``presetn``
     - reset, each through its two-flop synchronizer
     - func
   * - ``rst_n``, ``presetn``
     - other: ``test_mode`` takes the pins past the synchronizers
     - shift
   * - ``u_apb_bridge.request``, ``u_regs.acknowledge``, ``u_regs.core_ready``
     - synchroniser (``pum_sync``)
     - all
   * - request direction, address and write data of the bridge
     - qualified, by ``u_regs.u_request_sync.stable_q``
     - all
   * - read data and error of the register file
     - qualified, by ``u_apb_bridge.u_acknowledge_sync.stable_q``
     - all

The draft took ``u_regs.core_ready`` for a reset, because the core reset clears it; it
is a level of the handshake and is listed with the synchronizers. The crossing check
then passed 7 of 7 items on both levels, and again after the data synchronizers were
scanned.

Static IR drop is judged from feed points that stand for the package, not from every top
strap. On ASAP7 they are flip-chip bumps on a 25 um checkerboard, so that each rail's
bumps stand 50 um apart, with 16 um pads: each point is an M9 strap of the bump's rail
under its pad (8 points on VDD, 10 on VSS). On IHP the chip's TopMetal2 straps run east
to west over the block with each rail every 151.2 um, and each point is a crossing with a
TopMetal1 strap of the same rail (96 points on each). ``flow/feed_points.py`` writes the
lists from the final DEF.

First runs
----------

IHP passed every check but ``record``. ASAP7 passed every layout check but DRC:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 796 s
           fail rule/M6.W.2: 127 of 'Max. vertical width of M6 : 640nm' at (49.63, 41.74) in almere_pum, (55.03, 41.74) in almere_pum, (49.44, 47.14) in almere_pum and 124 more; stock blocks have none

The markers lie 5.4 um apart, on the grid's stacks from the M5 straps to the M8 mesh. A
stack had 14 rows of cuts, across the whole 1.6 um of the M8 strap, on every layer that it
passed, so each stack left M6 pads 0.12 um wide and 1.6 um tall, on a layer that runs
east to west and allows 0.64 um across it. The stacks now have at most four rows of cuts
(``add_pdn_connect -layers {M5 M8} -cut_pitch 0.114 -max_rows 4`` in
``flow/pdn_asap7.tcl``), and the M6 pads are 0.40 um tall. The deck then passed in
its 36 windows of the die's 100. The drop rose from 8.0 to 9.4 mV with the fewer
cuts.

In the ASAP7 run the bench's ``reset_min`` run failed (``read of 0x00000000 at 0x170:
pslverr, expected okay``), and with it coverage, mutants and gate simulation; the bench
was changed meanwhile, and the IHP run and the final runs passed all bench runs. The
``record`` check failed on both levels, since ``runs/signoff.csv`` had no row; the final
runs wrote it with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7 first
     - ASAP7 final
     - IHP first
     - IHP final
   * - setup slack, worst mode and corner
     - +68.0 ps
     - +93.9 ps
     - +0.672 ns
     - +0.623 ns
   * - hold slack, fast corner
     - +8.3 ps
     - +9.8 ps
     - +52 ps
     - +37 ps
   * - clock latency (mean at the slow corner)
     - 225 ps
     - 224 ps
     - 1.45 ns
     - 1.42 ns
   * - clock skew
     - 17 ps
     - 35 ps
     - 297 ps
     - 127 ps
   * - port registers from the mean
     - 7.6 ps
     - 21.8 ps
     - 178 ps
     - 65 ps
   * - clock-pin slew, typical
     - 31 ps
     - 32 ps
     - 72 ps
     - 64 ps
   * - static IR drop
     - 8.0 mV, 1.14%
     - 9.4 mV, 1.34%
     - 1.3 mV, 0.11%
     - 1.4 mV, 0.12%
   * - power
     - 12.5 mW
     - 12.7 mW
     - 79.4 mW
     - 75.0 mW
   * - cell area
     - 3,945 um2
     - 3,972 um2
     - 631,591 um2
     - 619,710 um2
   * - DRC markers judged
     - 127 (M6.W.2)
     - 0
     - 0
     - 0
   * - verdict
     - FAIL
     - PASS
     - FAIL (record)
     - PASS

The bars are sign-off's: clock slew at most 60 ps (ASAP7) and 150 ps (IHP) at the typical
corner, port registers within 5% of the period or 30 ps (ASAP7) and 2% or 300 ps (IHP)
of the mean arrival, and a drop of at most 3% and 2% of the supply.

Worst paths
-----------

From the final runs, at the corner where each is worst:

.. list-table::
   :header-rows: 1

   * - level
     - mode, check
     - corner
     - slack
     - from
     - to
   * - ASAP7
     - func, setup
     - SS
     - +93.9 ps
     - ``u_area_multiply.weight_aligned_q[1]``
     - ``u_area_multiply.pileup[9]``
   * - ASAP7
     - func, hold
     - FF
     - +9.8 ps
     - ``u_sort_network.half[0].level[6].value[15][5]``
     - ``u_sort_network.half[0].level[6].value[15][6]`` (scan input)
   * - ASAP7
     - shift, setup
     - SS
     - +4.99 ns
     - ``apb_penable``
     - ``u_apb_bridge.request_write_data[7]``
   * - ASAP7
     - shift, hold
     - FF
     - +9.8 ps
     - as in func
     -
   * - IHP
     - func, setup
     - slow
     - +0.623 ns
     - ``u_sort_network.half[1].level[10].value[8][1]``
     - ``u_sort_network.reduction[1].upper_value[0][1]``
   * - IHP
     - func, hold
     - fast
     - +37 ps
     - ``scan_in[2]``
     - ``u_delay_line.half[0].stage[3].towers_q[35]``
   * - IHP
     - shift, setup
     - slow
     - +18.2 ns
     - ``apb_psel``
     - ``u_apb_bridge.apb_prdata[23]``
   * - IHP
     - shift, hold
     - fast
     - +37 ps
     - as in func
     -

The worst setup path of ASAP7 is still the multiply stage: 129 ps from clock to output,
705 ps through 18 cells (five of them full adders) and 32 ps of setup. Both registers
hang on the north arm's branch of the trunk, since the multiply sits just north of the
middle. On IHP the worst is stage N6, the half-sorter bus of towers 16 to 31 that
crosses the inner corner to level 11: 4.78 ns from the launching clock pin, of which
0.59 ns from clock to output. Every path meets its target, so no RTL
change is asked for.

Not checked
-----------

- The ASAP7 deck runs on 36 of the die's 100 windows. Two more draws of the final layout
  (``--only drc --seed 2`` and ``--seed 3``, in ``build/pum_asap7/signoff_drc_seed*``)
  passed too, with 15,994 and 15,978 stock markers against 15,765, so other windows
  were read; a window that no draw reached is unchecked.
- The feed points stand for a package that is not designed yet.
- The shift mode is not searched for crossings by sign-off, and the scan chains are not
  traced by it; the project's own scan simulation covers them.

Run after the RTL freeze
------------------------

After the outlines were fixed at the freeze, ``make signoff SIGNOFF_ARGS=--record`` ran
again on commit 4c99b4b. Both final DEFs rebuilt with the same checksums, both levels gave
SIGNOFF PASS with the figures already in ``runs/signoff.csv``, and the bench's later runs
raised mutants to 28 of 30 and 19 of 20 and branch coverage to 99.1%. The own checks of
``make signoff-own`` then passed on the final layouts::

    xcheck PASS: no control output x or z after the reset synchronizers   (4 runs)
    scan shift PASS: 9 chains, 6485 flops, 1000 shifts at 10.0 ns
    scan shift PASS: 9 chains, 6485 flops, 1000 shifts at 40.0 ns
    vt mix PASS: SLVT on 6.9% of the logic cells (taps, fillers and decaps left out), at most 25%
    tm2 spacing PASS: build/pum_sg13g2/flow/results/ihp-sg13g2/almere_pum/base/6_final.gds
    latency PASS: 14 cycles in both builds, at most 16
    notch check: 291 nets, 0 without wire, global overflow on 0 gcell edges, 0 violations, 0 opens, 0 faults
    notch check: 291 nets, 0 without wire, global overflow on 156 gcell edges, 0 violations, 0 opens, 0 faults

The second notch check is IHP's, where the L's inner edge falls on a boundary of the
global router's cells (``doc/integration.rst``).
