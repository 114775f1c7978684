Manufacturing test, release 1.7
===============================

Release 1.7 makes stuck-at patterns for the four final netlists of release 1.6 with the
project's own generator (``dft/``) and checks them apart from it (Almere-PUM specification,
section Manufacturing test; Almere-PUM project checks, section Manufacturing test patterns).
No RTL, constraint, flow setting or layout changed. The figures below are those of the release
run of release 1.7 (``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
85c2268, record "Release 1.7", ``runs/release_1_7.rst``), which wrote its pattern files
with ``make test-patterns`` inside the own checks, seed 1 and 4 threads for each build, the four
builds side by side. The generator of commit 5375934 on the final netlists of release 1.6's
release run, before the release commit, had written the same pattern, fault, masked-bit and
chain files byte for byte (run t4 below); the release run's final netlists are those netlists
byte for byte.

Fault counts
------------

Faults are uncollapsed, with the collapsed count in brackets. Collapsing joins faults of the
same model nodes and the two sides of a buffer or inverter whose input net has one load.

Full set, the functional ports set and strobed:

.. list-table::
   :header-rows: 1

   * - class
     - ``pum_asap7``
     - ``pum_asap7_1g1``
     - ``pum_sg13g2``
     - ``pum_asap7_compact``
   * - all faults
     - 199,192 (175,782)
     - 200,048 (175,574)
     - 214,742 (188,408)
     - 196,858 (171,954)
   * - tied
     - 943 (918)
     - 940 (912)
     - 8,505 (8,353)
     - 943 (918)
   * - unused
     - 1,600 (1,600)
     - 1,628 (1,628)
     - 1,712 (1,712)
     - 1,606 (1,606)
   * - redundant
     - 10,832 (10,733)
     - 10,887 (10,780)
     - 634 (627)
     - 5,784 (5,727)
   * - detected
     - 165,367 (142,275)
     - 165,945 (141,826)
     - 181,549 (155,558)
     - 168,109 (143,459)
   * - detected by the chain test
     - 20,401 (20,225)
     - 20,592 (20,390)
     - 22,279 (22,103)
     - 20,362 (20,208)
   * - ATPG untestable
     - 46 (28)
     - 53 (35)
     - 58 (50)
     - 51 (33)
   * - undetected
     - 3 (3)
     - 3 (3)
     - 5 (5)
     - 3 (3)
   * - aborted
     - 0
     - 0
     - 0
     - 0
   * - test coverage (goal 99%)
     - 99.974%
     - 99.970%
     - 99.969%
     - 99.971%
   * - fault coverage
     - 93.261%
     - 93.246%
     - 94.918%
     - 95.740%
   * - patterns, ``clk`` and ``pclk``
     - 2,635 (2,591, 44)
     - 2,576 (2,529, 47)
     - 2,455 (2,409, 46)
     - 2,552 (2,508, 44)
   * - test time, patterns at 811 cycles
     - 21.37 ms
     - 20.89 ms
     - 79.64 ms
     - 20.70 ms
   * - masked bits
     - 0
     - 0
     - 0
     - 0

Embedded set, the functional inputs at X and the functional outputs not observed:

.. list-table::
   :header-rows: 1

   * - class
     - ``pum_asap7``
     - ``pum_asap7_1g1``
     - ``pum_sg13g2``
     - ``pum_asap7_compact``
   * - detected
     - 155,645 (136,434)
     - 156,264 (136,018)
     - 172,748 (149,382)
     - 158,348 (137,627)
   * - detected by the chain test
     - 21,766 (21,576)
     - 21,962 (21,728)
     - 23,746 (23,558)
     - 21,751 (21,581)
   * - ATPG untestable
     - 46 (28)
     - 53 (35)
     - 43 (35)
     - 50 (32)
   * - undetected
     - 8,357 (4,490)
     - 8,313 (4,472)
     - 7,349 (4,736)
     - 8,374 (4,461)
   * - aborted
     - 3 (3)
     - 1 (1)
     - 5 (5)
     - 2 (2)
   * - test coverage
     - 95.476%
     - 95.516%
     - 96.372%
     - 95.531%
   * - fault coverage
     - 89.065%
     - 89.092%
     - 91.502%
     - 91.487%
   * - patterns, ``clk`` and ``pclk``
     - 2,598 (2,565, 33)
     - 2,535 (2,498, 37)
     - 2,439 (2,408, 31)
     - 2,605 (2,569, 36)
   * - test time
     - 21.07 ms
     - 20.56 ms
     - 79.12 ms
     - 21.13 ms
   * - masked bits
     - 745,505
     - 726,145
     - 699,972
     - 746,801

The tied, unused and redundant counts are the full set's in both sets. The chain test adds
8,090 ns on ASAP7 and 32,360 ns on IHP to each set, and the last unload as much again. Test
time counts each pattern as the longest chain's 809 shift cycles and the capture's two cycles
at the shift period.

Outside the test coverage
-------------------------

Full set, by class and cause, ``pum_asap7`` first:

- ATPG untestable, the reset synchronizers: 32 faults on ASAP7 (``D``, ``CLK`` and ``QN`` of
  the four plain flops) and 40 on IHP (with ``RESET_B``). ``test_mode`` high takes each reset
  pin past its synchronizer, so their outputs are never read. Test point for the next base
  revision: a scan flop for the second stage of each synchronizer, or an observation flop on
  its output.
- ATPG untestable, the bypass multiplexers of the two resets (``_2212_``, ``_2213_``,
  ``u_apb_bridge._131_``, ``u_apb_bridge._132_`` on ``pum_asap7``, ``_1328_``, ``_1329_``,
  ``u_apb_bridge._236_`` on IHP) and ``test_mode`` stuck at 1: 13 faults on ``pum_asap7``. The
  synchronizer's side of each multiplexer is chosen only with ``test_mode`` low. The same
  test point serves them.
- ATPG untestable, scan enables stuck at 0: 1 on ``pum_asap7`` (``u_subtract``), 8 on the
  grade and 4 on the derivative (``u_sort_network``), 18 on IHP (16 in ``u_delay_line``, 2 in
  ``u_sort_network``). The capture cycle holds ``scan_en`` low, so the fault shows only while
  shifting, and the chain test's 0011 flush did not make those flops' data and scan inputs
  differ. A second flush pattern in the chain test was not tried.
- Undetected: 3 faults on each ASAP7 build and 5 on IHP, ``test_mode`` stuck at 0 and the
  multiplexer inputs beside it, which the search found only with a synchronizer's state, X
  under the protocol.

Redundant faults are mostly stuck-at-1 faults on one of two inputs of an ``AO32``, ``AO332`` or
``OA332`` cell that synthesis tied to one net, so that a three-input term does the work of a
two-input one (``u_sort_network._10089_`` has ``A2`` and ``A3`` on the same net): 7,495 of
``pum_asap7``'s 10,832 are on ``A2`` or ``A3`` in ``u_sort_network``. IHP's library maps the same
logic without such cells and has 634.

Embedded set: the 8,357 undetected faults of ``pum_asap7`` are the boundary faults, detected in
the full set. With ``tower_in_valid`` at X every clock gate whose enable it reaches captures X,
so 740,969 of the 745,505 masked bits on ``pum_asap7`` are caused by ``tower_in_valid``, 2,249
each by ``tower_in_first`` and ``tower_in_last`` and 38 by ``apb_psel``. A chip that holds
``tower_in_valid`` at a known level in test would see most of those bits; the embedded set does
not assume it. ``boundary_faults.txt`` of each hand-off set lists every boundary fault with the
functional ports in its input and output cones and in the input cones of the observation points
that it reaches, and ``summary.txt`` counts them by port. A fault counts once at each port that
it lists:

.. list-table::
   :header-rows: 1

   * - port
     - ``pum_asap7``
     - ``pum_asap7_1g1``
     - ``pum_sg13g2``
     - ``pum_asap7_compact``
   * - ``apb_paddr``
     - 164
     - 168
     - 193
     - 169
   * - ``apb_penable``
     - 491
     - 497
     - 523
     - 483
   * - ``apb_prdata``
     - 192
     - 192
     - 192
     - 192
   * - ``apb_pready``
     - 6
     - 6
     - 6
     - 6
   * - ``apb_psel``
     - 491
     - 497
     - 523
     - 483
   * - ``apb_pslverr``
     - 6
     - 6
     - 6
     - 6
   * - ``apb_pwdata``
     - 386
     - 388
     - 427
     - 387
   * - ``apb_pwrite``
     - 43
     - 43
     - 46
     - 46
   * - none of the functional ports
     - 0
     - 0
     - 12
     - 0
   * - ``scan_en``
     - 1
     - 1
     - 1
     - 1
   * - ``tower_in_data``
     - 4,500
     - 4,452
     - 4,652
     - 4,526
   * - ``tower_in_first``
     - 17
     - 13
     - 23
     - 15
   * - ``tower_in_last``
     - 17
     - 13
     - 15
     - 15
   * - ``tower_in_valid``
     - 3,933
     - 3,885
     - 4,085
     - 3,961
   * - ``tower_out_data``
     - 2,880
     - 2,880
     - 1,728
     - 2,880
   * - ``tower_out_density``
     - 120
     - 120
     - 72
     - 120
   * - ``tower_out_first``
     - 10
     - 10
     - 6
     - 10
   * - ``tower_out_last``
     - 10
     - 10
     - 6
     - 10
   * - ``tower_out_valid``
     - 10
     - 10
     - 6
     - 10
   * - boundary faults
     - 8,357
     - 8,311
     - 7,349
     - 8,373


Attempts
--------

Each attempt ran on ``pum_asap7``'s final netlist of release 1.6 with seed 1.

1. Random patterns alone, 1,024 at a time with fault dropping, 2,048 tried: full-set test
   coverage 89.9% (1,330 patterns kept). 16,384 random patterns left 33,717 faults, against
   36,477 after 4,096, so random patterns alone could not reach the goal.
2. The SAT search: each fault's output cone and the input cone of its observed points,
   dual-rail (0, 1, X), CaDiCaL with 20,000 conflicts to search and 100,000 to prove, cubes
   merged first fit into patterns of one clock, the rest filled at random (run t1): 98.911%,
   10,831 redundant. 1,849 scan-enable faults stuck at 0 came out untestable, because the chain
   test started from X and a flop that the fault holds keeps its X throughout.
3. The chain test simulated again from an all-0 and an all-1 first state, a fault counting
   where both show it, and each redundancy claim first proven at the cell's own outputs (run
   t2): 99.974%. The search and proofs took 150 s in place of 540 s.
4. The serial simulation of the embedded set failed on 115,411 bits that were X in the kit's
   models and 0 or 1 in the generator's: a clock gate whose enable is X passes an X edge, which
   the kit's flop models turn into X whatever the data. The generator now gives an X next state
   for an X pulse (``dft/model.py``), and the embedded set passes. The full set has no X pulse
   and did not change. The chain test's cycle simulation now carries 256 faults a pass (run
   t4): 57 s in place of 95 s on a draw of 7,992 faults, with the same results.

Run t4, the generator of commit ``5375934`` on release 1.6's final netlists, took 19 to 20
minutes a build at 4 threads with the four builds side by side.

Checks
------

Each check ran on the release run's files (``make test-patterns``, build/test/BUILD.log) and
its bad input in CI (``make ci-patterns`` on the 1.0 GHz build's placed netlist, a short
random run of 468 patterns):

.. list-table::
   :header-rows: 1

   * - check
     - release run
     - bad input, seen to fail
   * - generator selftest (``make patterns-selftest``)
     - 25 classes of the small netlist as expected
     - the copy with the redundant gate's input on a live pin: 5 classes differ
   * - serial simulation (``make pattern-sim-BUILD``)
     - both sets of every build passed: 18,201,234, 17,793,839, 16,958,334 and 17,628,119 bits of the full sets compared (``pum_asap7``, grade, IHP, derivative), none masked; 16,301,336, 15,907,479, 15,303,988 and 16,345,953 bits of the embedded sets, with 745,505, 726,145, 699,972 and 746,801 masked bits, each with its cause; 152 to 352 s a set
     - two neighbouring cells exchanged on chain 0 (808 cells) and on chain 1 (809): the
       ScanCells comparison fails, and the simulation with the unchanged chains' vectors
       fails at chain 0 cell 548 and chain 1 cell 409; one expected bit flipped: 1 bit
       differs; a masked bit without a cause: the reader fails
   * - parities (``make parity-compare-BUILD``)
     - 6,559 cells on 9 chains on every build, order and parities equal
     - line 100's unload parity flipped: fails at chain 0 position 98
   * - detection (``make detect-check-BUILD``)
     - 3,000 of 3,000 in each set of every build, on 378 to 422 patterns a draw, and no fault-free bit different from the pattern file; 94 to 173 s a set
     - a drawn fault given a pattern that misses it (``u_delay_line._08465_/Y 0`` under
       pattern 0 on the placed netlist): 1 of 3,000 fails
   * - fault universe (``make fault-universe-BUILD``)
     - both sets on every build, equal site by site: 199,192, 200,048, 214,742 and 196,858 faults
     - the list without one clock gate's pins: 8 faults missing
   * - redundancy proof (``make redundancy-proof-BUILD``)
     - every claim proven in both sets: 10,832, 10,887, 634 and 5,784
     - a detected fault claimed redundant: refuted
   * - repeat (``make patterns-repeat-BUILD``, in the hand-off)
     - all 10 files of every build byte for byte equal in a second run at the same seed and thread count
     -

Before the release run, the same checks ran on run t4's files: the serial simulation of both
sets of ``pum_asap7`` (2,635 and 2,598 patterns, 18,201,234 and 16,301,336 bits compared, 0
and 745,505 masked) and of ``pum_sg13g2`` (2,455 and 2,439 patterns, 16,958,334 and 15,303,988
bits, 0 and 699,972 masked), and the detection check of both sets of ``pum_asap7`` (3,000 of
3,000 each, 0 fault-free bits different from the file). The release run's pattern files are
those of run t4 byte for byte, the boundary-fault file and the summaries aside, whose boundary
faults by port were counted anew after run t4.

Not covered
-----------

- The tied, unused, chain and untestable classes have no second engine. The 3,000 drawn
  faults bound false detection claims to about 0.1%; no such bound stands for the chain class.
- The parallel load of the detection check is fault-free, so it cannot show what a fault does
  to the shift; the serial simulation covers the fault-free shift of every pattern.
- The chain test uses one flush pattern; scan-enable faults it misses stay untestable.
- At-speed patterns, and faults other than single stuck-at faults.
