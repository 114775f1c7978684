Almere-PUM specification
========================

Almere-PUM estimates the pileup density of each eta ring of calorimeter towers and subtracts it from every tower of the ring. In the Level-1 calorimeter trigger it sits between the link receiver, which delivers one ring of 32 phi towers per beat, and the jet stage, which takes the subtracted towers. One SystemVerilog RTL is hardened twice as a flat block without macros, on ASAP7 at 1.0 GHz and on IHP SG13G2 at 166 MHz. From release 1.3 on, the ASAP7 build has a second speed grade, signed off at 0.9 ns so that it runs at 1.1 GHz, with the outline, pins and pin order of the 1.0 GHz macro. From release 1.4 on, every layout holds spare cells and a metal-programmable ``REVISION`` register, so that a later change of function can be made in metal alone. Release 1.5 adds a compact derivative of the ASAP7 1.0 GHz macro for a second chip, laid out in a smaller box from the same RTL (section Compact derivative). Release 1.6 lays out every build again from an RTL that counts complete events in ``EVENT_COUNT``. Release 1.7 adds stuck-at test patterns for the four layouts of release 1.6 and changes none of them (section Manufacturing test). All builds have the same ports, register map and latency.

Everything seen at the ports and registers is given in the Almere-PUM interface document. This document describes the design behind it.

The outline was fixed at the RTL freeze of release 1.0, and a change to the RTL needs a reason from a report, a review or a failing test. Release 1.2 holds the phi-column mask of release 1.1.1 in its RTL (section Phi-column mask). Release 1.6 changes the RTL once more, to take in the rule by which ``EVENT_COUNT`` counts complete events (section Framing). The metal-only change of release 1.4 had made that rule on spare cells of the layouts of builds 1 to 3 alone, and every build now holds it in its RTL and its base layers. The RTL is frozen again on this change. Figures measured on netlists and layouts name the release that they were measured on.

Function
--------

Each beat carries one eta ring of 32 towers, with a first-ring and a last-ring flag. An event is up to 40 rings sent back to back. The block takes one ring in every cycle of ``clk`` without back-pressure, so a 40-ring event takes 40 cycles. For each ring the block

1. ranks the towers in a bitonic sorting network and forms the median,
2. smooths the median along eta with the neighboring rings of the same event,
3. multiplies the smoothed density by the area weight of the ring's position in the event,
4. subtracts the result from every tower, clamping at zero and passing saturated towers unchanged.

The towers wait beside the network in a flop delay line and meet the pileup at the output register. The output beat carries the subtracted towers, the ring's flags and the smoothed density as a 12-bit sideband. The area-weight table, the ring count and three counters are reached through a 32-bit APB3 port. The phi-column mask sets the towers of masked phi columns to 0 as the ring enters the input register.

The Python reference model (``model/pum_model.py``) implements this document bit for bit, for both values of ``PHI_BINS``, and its tests are in ``model/test_model.py``. The model includes the mask.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 22 14 40

   * - quantity
     - bits
     - unit
     - range
     - formed as
   * - tower
     - 9
     - count of 0.5 GeV
     - 0 to 511
     - input, 511 means saturated
   * - bin (``PHI_BINS`` 16)
     - 10
     - count
     - 0 to 1022
     - tower ``2j`` + tower ``2j+1``
   * - median
     - 10
     - half count
     - 0 to 1022
     - 32 bins: rank 16 + rank 17. 16 bins: (rank 8 + rank 9) >> 1
   * - density
     - 12
     - eighth of a count
     - 0 to 4088
     - previous + 2 * own + next, of medians
   * - area weight
     - 8
     - unsigned 1.7, 0x80 is 1.0
     - 0 to 255/128
     - ``AREA_WEIGHT[index]``
   * - pileup
     - 10
     - count
     - 0 to 1018
     - (density * weight + 512) >> 10
   * - output tower
     - 9
     - count
     - 0 to 511
     - 511 if the input tower is 511, otherwise max(input - pileup, 0)

Ranks are counted from 1, smallest first. A saturated tower enters the ranking and the bin sums as 511, and a masked tower enters them as 0. The median with 32 bins is the mean of ranks 16 and 17 in half counts and is exact. With 16 bins the sum of ranks 8 and 9 is in counts of a tower pair, so the shift by one gives the mean per tower in half counts and drops a quarter count where the sum is odd.

The smoother adds the medians with weights 1, 2 and 1. The result, in half counts, is four times the smoothed median, so it is the exact density in eighths of a count and needs no rounding. The largest product is 4088 * 255 + 512 = 1,042,952, which needs 20 bits, and gives a pileup of 1018. The 512 rounds the pileup half up to whole counts.

An output tower of 511 always comes from a saturated input, because an unsaturated tower is at most 510 and the pileup is never negative.

Framing
-------

The framer works in stage N1 on every beat that the input register accepted. A beat is accepted when ``tower_in_valid`` was high at a ``clk`` edge at which the synchronized core reset was released, and the rule after a core reset below does not drop it.

Link bit
   A beat is linked when the previous ``clk`` cycle also carried an accepted beat, that beat had ``tower_in_last`` low, and this beat has ``tower_in_first`` low. An empty slot has the link bit low.

Ring index
   The index is 0 on a first-ring beat. On every other accepted beat it is min(index of the previous accepted beat + 1, ``RING_COUNT`` - 1). This holds for a linked beat, for a beat after a gap inside an open event, and for a stray beat after a closed event. ``RING_COUNT`` is read when the index is formed, at edge 1 of the beat.

Open event
   An event is open from an accepted first-ring beat with ``tower_in_last`` low until the next accepted beat with ``tower_in_last`` high.

Frame errors
   ``FRAME_ERRORS`` counts a beat once, however many of these rules it breaks:

   a. the beat is neither a first-ring beat nor linked,
   b. the beat is not a first-ring beat, and the previous index + 1 is ``RING_COUNT`` or more,
   c. the beat is a first-ring beat while an event is open.

   An event that ends with its last-ring flag before ``RING_COUNT`` rings is not an error.

After a core reset
   Beats are dropped until the first accepted beat with ``tower_in_first`` high. A dropped beat gives no output and moves neither ``EVENT_COUNT`` nor ``SATURATION_COUNT``. Each beat dropped this way after the reset has ended counts in ``FRAME_ERRORS`` under rule a.

Counters
   ``EVENT_COUNT`` counts complete events. An event is counted at the beat of its last ring when no accepted beat of it, from its first ring on, broke a rule above. A first-ring beat begins a new event clean, even when it breaks the event before it, which is then never counted. The framer keeps a flag that the open event is clean, which a first-ring beat sets and a beat that breaks a rule clears, and the event step of a last-ring beat is that flag as the beat leaves it (Almere-PUM interface, section Event count). ``SATURATION_COUNT`` adds the number of towers equal to 511 in each accepted beat, 0 to 32, as held by the input register. A masked tower is 0 there and never counts. All three counters are 32 bits wide and wrap. The framer forms the step of each counter at edge 1 of the beat, and the counters add it at edge 2.

A beat that breaks a rule is still processed and output like any other. Its index selects the area weight, so an event longer than ``RING_COUNT`` rings uses ``AREA_WEIGHT[RING_COUNT - 1]`` for every ring past the last index.

Smoothing window
~~~~~~~~~~~~~~~~

For ring ``k`` the smoother takes

* previous = median(k-1) if the link bit of ring ``k`` is set, otherwise median(k),
* next = median(k+1) if the link bit of the slot in the cycle right after ring ``k`` is set, otherwise median(k),

and forms previous + 2 * median(k) + next. A gap, a last-ring flag on ring ``k`` or a first-ring flag on the following beat therefore ends the window, and rings of two events are never mixed.

Cases
~~~~~

The counter columns give the change caused by the beat. ``n`` is the number of towers of the beat equal to 511, and ``p`` is the index of the previous accepted beat. A beat adds to ``EVENT_COUNT`` only where it carries the last-ring flag and ends a clean event, so a first-ring beat that also carries the last-ring flag adds 1 as a one-ring event in every row in which it can stand, and a last-ring beat that breaks a rule adds 0.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 6 8 10 14

   * - case
     - beat
     - ring index
     - link
     - events
     - saturation
     - frame errors
   * - first-ring beat, no event open
     - processed
     - 0
     - 0
     - 0
     - +n
     - 0
   * - linked beat with p + 1 below ``RING_COUNT``
     - processed
     - p + 1
     - 1
     - 0
     - +n
     - 0
   * - last-ring beat before ``RING_COUNT`` rings (short event)
     - processed
     - p + 1
     - 1
     - +1 if clean
     - +n
     - 0
   * - first-ring beat with last-ring flag (one-ring event)
     - processed
     - 0
     - 0
     - +1
     - +n
     - 0
   * - first-ring beat in the cycle after a last-ring beat
     - processed
     - 0
     - 0
     - 0
     - +n
     - 0
   * - linked beat with p + 1 at or above ``RING_COUNT`` (event too long, or ``RING_COUNT`` lowered during the event)
     - processed
     - ``RING_COUNT`` - 1
     - 1
     - 0
     - +n
     - +1 (b)
   * - beat after a gap inside an open event
     - processed
     - min(p + 1, ``RING_COUNT`` - 1)
     - 0
     - 0
     - +n
     - +1 (a)
   * - first-ring beat while an event is open, after a gap or right after a beat with last low
     - processed
     - 0
     - 0
     - 0
     - +n
     - +1 (c)
   * - stray beat after a closed event, in the next cycle or after a gap
     - processed
     - min(p + 1, ``RING_COUNT`` - 1)
     - 0
     - 0
     - +n
     - +1 (a, also when b holds)
   * - stray beat right after a stray beat with last low
     - processed
     - min(p + 1, ``RING_COUNT`` - 1)
     - 1
     - 0
     - +n
     - +1 only if p + 1 is ``RING_COUNT`` or more (b)
   * - beat without first-ring flag after a core reset, before any first-ring beat
     - dropped, no output
     - none
     - none
     - 0
     - 0
     - +1 (a)
   * - beat sampled while the synchronized core reset is asserted
     - dropped, no output
     - none
     - none
     - 0
     - 0
     - 0
   * - beat in the pipeline when the synchronized core reset asserts
     - lost, no output
     - none
     - none
     - reset
     - reset
     - reset

A stray beat with its last-ring flag low does not open an event, so the beats of a stray run after an event that ended short count once, for the first beat of the run.

Pipeline
--------

Every stage takes one ring per cycle. The input beat is sampled at edge 0, and each stage register is loaded at the edge given in the table. The 16-bin build keeps every stage and its edge, with its own mapping of network levels to stages.

.. list-table::
   :header-rows: 1
   :widths: 12 6 41 41

   * - stage
     - edge
     - ``PHI_BINS`` 32
     - ``PHI_BINS`` 16
   * - input
     - 0
     - input register at the pins, phi-column mask at its D side
     - same
   * - N1
     - 1
     - levels 1 and 2, link bit, ring index, counter steps
     - pair sums, link bit, ring index, counter steps
   * - N2
     - 2
     - levels 3 and 4
     - levels 1 and 2
   * - N3
     - 3
     - levels 5 and 6
     - levels 3 and 4
   * - N4
     - 4
     - levels 7 and 8
     - level 5
   * - N5
     - 5
     - levels 9 and 10, registered at the half-sorter outputs
     - level 6, registered at the half-sorter outputs
   * - N6
     - 6
     - half-sorter buses to the corner, level 11 (stride 16), level 12
     - half-sorter buses to the corner, level 7 (stride 8), level 8
   * - N7
     - 7
     - levels 13 and 14
     - level 9
   * - median
     - 8
     - level 15 (ranks 16 and 17), rank 16 + rank 17
     - level 10 (ranks 8 and 9), sum and shift
   * - look-ahead
     - 9
     - median of the next ring arrives, area weight read by ring index
     - same
   * - smoother
     - 10
     - previous + 2 * own + next
     - same
   * - multiply
     - 11
     - product and rounding
     - same
   * - broadcast
     - 12
     - one copy of the pileup for each half of the subtractors
     - same
   * - output
     - 13
     - subtract, clamp, saturation bypass, output register
     - same

The output register is loaded at edge 13 and the receiver samples it at edge 14, so the latency is 14 cycles from input beat to output beat (``LATENCY`` in ``pum_pkg``). It is the same in both builds and for both values of ``PHI_BINS``, and it stays within the limit of 16 cycles. No stage is added to close timing. A stage that does not close gives logic to a neighbor that has room, and the broadcast stage has the most.

Sorting network
~~~~~~~~~~~~~~~

The network is a bitonic sorter of which only the outputs that the median reads are built. With 32 bins, phases 1 to 4 (levels 1 to 10) never compare lanes of different halves, so towers 0 to 15 and towers 16 to 31 are each ranked by a half-sorter of their own, the lower half ascending and the upper half descending. Level 11 compares lane ``i`` with lane ``i + 16``, after which the lower half holds the 16 smallest values. Rank 16 is then the largest value of the lower half and rank 17 the smallest of the upper half. Levels 12 to 15 are written as these two reductions, a maximum tree and a minimum tree of four levels each.

With 16 bins, N1 forms the pair sums, half-sorters of 8 bins take levels 1 to 6, level 7 compares bin ``j`` with bin ``j + 8``, and levels 8 to 10 reduce each half to rank 8 and rank 9.

.. list-table::
   :header-rows: 1

   * - ``PHI_BINS``
     - lane width
     - levels
     - compare-exchanges
     - maximum and minimum units
   * - 32
     - 9 bits
     - 15
     - 160 in the half-sorters, 16 in level 11
     - 30
   * - 16
     - 10 bits
     - 10
     - 48 in the half-sorters, 8 in level 7
     - 14

Each compare-exchange of 9 bits drives 18 multiplexer selects from one comparator. ``network_median`` in the reference model follows this structure, and its tests check the level counts, that no level before the stride merge crosses the halves, and that the result equals the ranked median.

Density path and delay line
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The median stage registers the median of each ring. At edge 9 the look-ahead stage takes the ring's own median, its previous median and its area weight. The previous median is the old content of the look-ahead register, which is the median of the ring ahead, when the ring's link bit is set, and the ring's own median otherwise. The weight is read from the area table by the ring index and held for one more cycle to meet the density. At edge 10 the median register already holds the median of the ring behind, and the smoother reads it as the next median when that ring's link bit is set. The multiply stage forms the 20-bit product and the rounded pileup, and carries the density on to the sideband. The broadcast stage keeps one copy of the pileup for towers 0 to 15 and one for towers 16 to 31, each placed near its subtractors.

The towers wait in a delay line of 12 stages of 288 flops (edges 1 to 12, 3,456 flops) and reach the output stage together with the pileup of their ring. The valid bit, the flags, the link bit and the ring index travel beside it in a control pipeline. Data flops of the network, the density path and the delay line have no reset. The control pipeline has a synchronous reset and no clock gate, so every control output is known after reset.

Phi-column mask
---------------

The register ``PHI_MASK`` at 0x010 is a mask of phi columns for runs in which an input link or a column of towers is dead or noisy. Bit ``i`` masks tower ``i`` of every ring, bits ``9i+8:9i`` of ``tower_in_data``. The register's access, its reset and the window of a write at the ports are given in the Almere-PUM interface document, sections Registers and Requests that meet. Release 1.0 has no mask. Releases 1.1 and 1.1.1 added it as a functional ECO on the layouts of release 1.0, and from release 1.2 on it is part of the RTL.

Masked tower
~~~~~~~~~~~~

The mask is applied at one point, the D side of the 288 data flops of the input register, where a gate loads every tower whose mask bit is 1 as 0. A ring therefore takes the mask at its own sampling edge, edge 0, together with its towers. The network, the delay line and the saturation count all read the input register, so they see the same masked ring. From the input register on, a masked tower is an ordinary tower of value 0:

* With 32 bins it enters the ranking as 0. With 16 bins its pair sum counts it as 0, and a bin whose two towers are both masked is 0.
* Its copy in the delay line is 0, so its output tower is max(0 - pileup, 0) = 0 and never 511.
* It is not counted in ``SATURATION_COUNT``, which counts the towers of the input register that equal 511.
* The unmasked towers of the ring are processed as without a mask, against a pileup whose median counts the masked towers as 0. A masked tower can only lower the ranked values, so the median of a ring never rises when a column is masked.

With all 32 columns masked, every tower of the ring is 0, its median is 0 and every output tower is 0. Its density is 0 when each of its linked neighbors is fully masked as well. The flags, the link bit, the ring index, ``EVENT_COUNT``, ``FRAME_ERRORS``, the latency and the throughput do not depend on the mask.

With ``PHI_MASK`` at 0 the gates pass ``tower_in_data`` unchanged, so the mask changes nothing that is seen at the ports but the value read at address 0x010.

Mask write
~~~~~~~~~~

``PHI_MASK`` is a register of ``pum_regs`` in the ``clk`` domain, 32 flops with the synchronous core reset. It is written at the perform edge of its access, like ``RING_COUNT`` and the area table, and every 32-bit value is legal and reads back unchanged. The mask reaches the input register through no other flop, so a ring sampled at the perform edge or earlier takes the old mask and a ring sampled at any later edge takes the new one.

The perform edge is the fourth or fifth ``clk`` edge after the ``pclk`` edge at which the bridge raises the request. The request reaches the logic behind its synchronizer at the third or fourth ``clk`` edge (section Resets), where ``pum_regs`` captures it, and the perform edge is the next one. An access to an idle bridge raises its request at ``S``, the first ``pclk`` edge that samples the access phase, so a ring sampled up to the fourth ``clk`` edge after ``S`` takes the old mask and a ring sampled from the sixth takes the new one. An access that waits, after a ``presetn`` reset, counts these edges from the edge at which the bridge starts it. The perform edge always lies before ``E``, the edge at which ``apb_pready`` is sampled high, which gives the window that the interface document states at the ports.

The rings of one event can take two masks. Every ring sampled up to the perform edge takes the old mask and every later ring the new one, and each ring is masked whole. The smoother of the last ring with the old mask reads the median of the first ring with the new mask, and the other way round, so the densities of these two rings each combine medians of both masks.

A core reset clears the mask at the first edge at which the synchronized core reset is asserted, together with the other registers, and every ring accepted after it takes mask 0 until a write is performed. The APB reset does not reach the mask, so a ``presetn`` reset alone keeps it.

Mask timing
~~~~~~~~~~~

The mask paths are ordinary one-cycle paths of ``clk`` with no timing exception. Each runs from a mask flop beside the register file in the corner, through buffers, to its 9 masking gates at the input registers along the notch's inner edges, which is about ``s`` of Manhattan distance and up to about ``1.5 s`` of wire. The gate also lies on the path from ``tower_in_data`` to the input register, which has about 570 ps on ASAP7 and 3.4 ns on IHP after the input delay (section Port timing), and it adds hold margin to that path.

Engineering change
~~~~~~~~~~~~~~~~~~

Releases 1.1 and 1.1.1 made the mask as a functional ECO on the final layouts of release 1.0, with its RTL, model, vectors and bench as patches to release 1.0's files. The change, its stage and its counts are recorded in the records "Release 1.1: the phi-column mask as an ECO" and "Release 1.1.1: the ECO's placement redone", and the release notes give their sign-off. Release 1.2 takes the four patches into ``rtl/``, ``model/``, ``tests/cases/`` and ``tb/`` as they stand, so the mask is synthesized, placed and routed with the rest of the design, and the register file's 32 mask flops are placed with the register file.

Verification
~~~~~~~~~~~~

The bench has these runs for the mask:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - checks
   * - ``mask_window``
     - Ordinary writes of ``PHI_MASK`` with rings on both sides of the write window, the old mask before it and the new one after it, read-back, and the response of release 1.0 at every other address.
   * - ``mask_saturation``
     - Masks over saturated towers, with their output towers at 0 and ``SATURATION_COUNT`` counting only the unmasked saturated towers.
   * - ``mask_all``
     - All 32 columns masked.
   * - ``mask_workload``
     - A mask changed every few rings in a sustained back-to-back workload.
   * - ``mask_resets``
     - Writes around both resets: during an event, refused during a core reset, in the first cycle after each reset ends, the mask cleared by a core reset alone and kept by an APB reset alone.

For the 16-bin setting the mask is checked by the tests of the reference model and by its vectors for ``PHI_BINS`` 16, with no bench run of its own. This document gives what each run checks, not its result.

Units
-----

Each module is one file in ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - module
     - clock
     - content
   * - ``almere_pum``
     - both
     - top, wiring only. Its parameter ``KIT`` (``asap7``, ``sg13g2``, default ``generic``) selects the body of every clock gate
   * - ``pum_pkg``
     -
     - ``PHI_BINS`` (32, or 16), ``LATENCY`` = 14, widths, register addresses
   * - ``pum_framer``
     - clk
     - input register, phi-column mask at its D side, link bit, ring index, steps of the event, saturation and framing-error counters
   * - ``pum_sort_network``
     - clk
     - half-sorters, stride merge, reductions up to the median stage, control pipeline N2 to N7
   * - ``pum_compare_exchange``
     -
     - one compare-exchange of two bins
   * - ``pum_median``
     - clk
     - last reduction level (ranks 16 and 17, or 8 and 9) and the median register
   * - ``pum_eta_smoother``
     - clk
     - look-ahead and smoother
   * - ``pum_area_multiply``
     - clk
     - weight select and product
   * - ``pum_delay_line``
     - clk
     - tower delay line with a clock gate for each half of each stage
   * - ``pum_subtract``
     - clk
     - broadcast copies, 32 subtractors, output register
   * - ``pum_regs``
     - clk
     - area table, ring count, counters, ``PHI_MASK``, request handling, core-ready level
   * - ``pum_apb_bridge``
     - pclk
     - APB slave, request and acknowledge handshake
   * - ``pum_sync``
     -
     - synchronizer wrapper, two flops
   * - ``pum_reset_sync``
     -
     - reset synchronizer wrapper, both edges synchronized, test-mode bypass
   * - ``pum_clock_gate``
     -
     - clock gate wrapper with test enable, the kit's cell for ``asap7`` and ``sg13g2``, a latch and an AND gate for ``generic`` (simulation)

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other. In the ``shift`` mode ``scan_en`` and ``test_mode`` are high and both clocks run at the shift frequency.

.. list-table::
   :header-rows: 1

   * - clock
     - ASAP7
     - ASAP7, 1.1 GHz grade
     - IHP SG13G2
   * - ``clk``, mode ``func``
     - 1.0 GHz (1.000 ns)
     - 1.11 GHz (0.900 ns)
     - 166 MHz (6.024 ns, 6.0 ns in the SDC)
   * - ``pclk``, mode ``func``
     - 200 MHz (5 ns)
     - 200 MHz (5 ns)
     - 50 MHz (20 ns)
   * - ``clk`` and ``pclk``, mode ``shift``
     - 100 MHz
     - 100 MHz
     - 25 MHz
   * - ratio of the ``func`` periods, ``pclk`` to ``clk``
     - 5.0
     - 5.6
     - 3.3

The crossing rules below rely on ``clk`` being more than three times as fast as ``pclk``, which every build meets. The functional constraints take the ``clk`` period from the level that is built or signed off. The tower port delays (0.4 ns in, 0.5 ns out on ASAP7) are absolute, so the speed grade's input and output hops have 100 ps less than the 1.0 GHz build's.

Each clock has its own tree. ``clk`` enters a root buffer above its pin on the south edge, which drives one trunk buffer for each part of the L, and the tree builder builds the branches behind the clock gates first and then the rest below the trunk. From release 1.2 on, the builder may drive the tree only with buffers up to ``BUFx8`` in LVT on ASAP7 and up to ``sg13g2_buf_4`` on IHP, so that each leaf takes the smallest buffer that keeps the clock slew within the limit, since it had taken the largest buffer of the libraries for almost every leaf. The timing repair afterwards has every buffer again. The sign-off figures of the tree are in the Almere-PUM release record of release 1.2.

The repair after the tree (``flow/cts_repair.tcl``) repairs setup first, because its resizing of registers moves their clock arrivals. The tree is then balanced at the fast corner, where hold is judged (``flow/clock_balance.tcl``). The builder balances each gated subtree on its own and then the trunk over the gates and the free registers, the ``clk`` registers behind no gate, so each gate's registers can arrive ahead of the free registers or behind them. Each gate of ``clk`` other than those of the stream input and tower output registers is brought to the mean arrival of the free registers, within ``CLOCK_BALANCE_TOLERANCE``. A gate whose registers arrive late is moved up the tree one level at a time, and a tree buffer that this leaves without load is removed. A gate still outside the tolerance, which then arrives early, is tried with each size among ``CLOCK_BALANCE_GATES``, without a buffer and with each buffer of ``CLOCK_BALANCE_CELLS`` at its clock pin, and keeps the setting that brings it nearest the mean. It takes at most two such buffers in a pass. Each gate moved or padded changes the load, and so the arrival, of the tree above it and of the gates already set, so the gates are taken again, pass by pass, until every gate is within the tolerance or ``CLOCK_BALANCE_PASSES`` have run, and once more after the port registers' gates are set.

The gates of the stream input registers and of the tower output registers are scheduled after the balance. This replaces the fixed lead that releases 1.0 to 1.5 gave the stream input registers. Each of these gates trades two classes of hold paths. An earlier clock at the stream input registers helps the paths from ``tower_in_data`` into them and costs the paths that leave them, which are the hop into the delay line and the scan links. A later clock at the tower output registers helps the paths to ``tower_out_*`` and costs the paths into them. A gate moved up the tree also shares less of its clock path with its neighbours, whose paths then carry the derate of the part that is no longer shared, so the setting is found by trial. Each gate is tried on the tree net that drives it and on each of the ``CLOCK_LEAD_LEVELS`` nets above it, without a buffer or with one buffer of ``CLOCK_BALANCE_CELLS`` at its clock pin, and with each size among ``CLOCK_BALANCE_GATES``. It keeps the setting at which the endpoints of both classes fall least under the hold margin at the fast corner, summed over the endpoints, and among equal settings the one with the most slack at the worst endpoint. A setting is not taken when it brings the setup of the port paths under the setup margin or puts the registers more than ``CLOCK_LEAD_MAX`` from the free registers' mean, and the stage stops with an error when no setting is left. Paths between the registers of these gates are not counted. The port budgets count from the mean arrival, which the balance moves, so the constraints are read again after it. Hold is then repaired at the slow and fast corners.

The repair after global routing (``flow/global_route.tcl``) repairs hold only where it fails, with a margin just below zero (``GLOBAL_ROUTE_HOLD_SLACK_MARGIN``). With a margin of zero or more, that repair also pads every endpoint that meets hold by less than an allowance of the repair for coupling and variation. On a trial of the 1.0 GHz build this padding added 325 hold buffers while no endpoint failed hold (``tools/logs/hold_padding.log``). The derived hold margin is kept for the repair after the clock tree.

The repair acts only on paths under its margins. The setup margin is the build's setup goal plus the worst optimism of the flow's slack after global route against sign-off's and a guard. The hold margin is the worst hold optimism of paths from registers and a guard (section Layer parasitics). The guards are 10 ps for setup and 2 ps for hold on ASAP7, and 0.02 ns and 0.01 ns on IHP. The margins were derived on the first routed layout of each build in release 1.6 and are confirmed on its final layout (Almere-PUM release record, revision C). The compact derivative takes the settings of the ASAP7 column except its margins.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - setting
     - ASAP7
     - IHP SG13G2
   * - ``CLOCK_BALANCE_CELLS``, buffers tried at a gate's clock pin
     - ``BUFx2``, ``BUFx3`` and ``BUFx4`` in LVT, ``BUFx2`` and ``BUFx3`` in RVT
     - ``sg13g2_buf_1``, ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8``
   * - ``CLOCK_BALANCE_GATES``, gate sizes tried
     - ``ICGx1``, ``ICGx2`` and ``ICGx3`` in LVT and RVT
     - ``sg13g2_slgcp_1``, the library's one clock gate with a test enable
   * - ``CLOCK_BALANCE_TOLERANCE``
     - 2.5 ps
     - 25 ps, half the hold uncertainty
   * - ``CLOCK_BALANCE_PASSES``, passes over the gates
     - 3
     - 3
   * - ``CLOCK_LEAD_LEVELS``, tree levels tried above a port register's gate
     - 3
     - 2
   * - ``CLOCK_LEAD_MAX``, largest offset of a port register's gate
     - 30 ps
     - 0.3 ns
   * - ``SETUP_SLACK_MARGIN``
     - 66 ps on ``pum_asap7``, 13 ps on the speed grade, whose setup goal is a pass, and 65 ps on the derivative
     - 0.67 ns
   * - ``HOLD_SLACK_MARGIN``
     - 4 ps, and 3 ps on the derivative
     - 0.045 ns
   * - ``GLOBAL_ROUTE_HOLD_SLACK_MARGIN``
     - -0.001 ps
     - -0.001 ps

``CLOCK_LEAD_MAX`` is set against sign-off's bound on the port registers, 5% of the period from the mean arrival at every corner. On ASAP7 it is set for the speed grade's period, the shortest of the three builds. The schedule measures the offset at the fast corner alone. On IHP the bound is the whole 5% of the 6.0 ns period, so at the slow corner only sign-off's clock check holds the offset within it. The clock report (``make clock-report-BUILD``) gives at each corner the skew of the ``clk`` registers outside the stream input registers' gates, the lead of the stream input registers, the offset of each output register group and the largest offset of any other gate's registers from the free registers. The log of the clock tree stage gives each gate's setting and the widest step between the offsets that the settings of a port register's gate reach.

The final layouts of release 1.6 hold fewer hold buffers than each build's last release (Almere-PUM release record, revision C, ``runs/revision_c_1_6.rst``):

.. list-table::
   :header-rows: 1

   * - build
     - hold buffers in the last release
     - hold buffers in release 1.6
   * - ``pum_asap7``
     - 410 (release 1.4)
     - 43
   * - ``pum_asap7_1g1``
     - 294 (release 1.4)
     - 37
   * - ``pum_sg13g2``
     - 128 (release 1.4)
     - 6
   * - ``pum_asap7_compact``
     - 254 (release 1.5)
     - 27

Resets
------

Each reset enters its own domain through a ``pum_reset_sync`` of two flops, which synchronizes both the assertion and the release. Inside each domain the reset is synchronous, so every reset path is timed and every flop except the two flops of each reset synchronizer can be a scan flop. ``test_mode`` high passes the reset port straight to the domain.

In this section the n-th edge after a change of a port is counted from the first edge that follows the change, which can still see the old level. A level change at a synchronizer input reaches the logic behind it at the third edge after the change, or the fourth if the first flop resolves to the old level.

Flops with reset are the control pipeline, the framer state and counter steps, the counters, ``RING_COUNT``, the area table, ``PHI_MASK``, the handshake flops of ``pum_regs`` (armed, perform, acknowledge and core-ready) and the state of the bridge, its request, ``apb_pready`` and ``apb_pslverr``. Flops without reset are the data flops of the network, the density path, the delay line and the output register, the address, write-data, direction and read-data flops of the bridge, the copies of address, write data and direction that ``pum_regs`` captures and its read-data and error flops, and the flops of every ``pum_sync`` and ``pum_reset_sync``. A synchronizer without reset never shows a reset value in place of the level that it carries.

Core reset alone
~~~~~~~~~~~~~~~~

The synchronized core reset asserts at the third or fourth ``clk`` edge after ``rst_n`` falls, and the ports behave normally until then. At every edge at which it is asserted:

* the control pipeline is cleared, so every ring in flight is lost and ``tower_out_valid``, ``tower_out_first`` and ``tower_out_last`` go low,
* the input beat is dropped without being counted,
* the framer state, the three counters, ``RING_COUNT``, the area table and ``PHI_MASK`` return to their reset values,
* ``pum_regs`` lowers its acknowledge, clears its armed flag and drives the core-ready level low.

The synchronized core reset is released at the third or fourth ``clk`` edge after ``rst_n`` rises. The input register samples normally from that edge on, and the framer drops beats until the first first-ring beat. The core-ready level rises at the same edge.

The framer's clean-event flag and event step are cleared with the rest of the framer state, and ``EVENT_COUNT`` is cleared at every edge at which the reset is asserted, three or more for a reset of the minimum length. The counter therefore reads 0 from the first of these edges until it adds the first event after the reset. If the first edge of the reset samples an event's last ring, the beat is dropped. If it is the next edge, it clears the event's step, and if it is the edge after that, at which the counter would add the event, the counter is cleared instead. After the release the framer drops beats until a first-ring beat, so no event cut by the reset is ever counted, and only events whose first-ring beat is accepted after the release are counted.

On the ``pclk`` side the bridge sees the core-ready level low from the third or fourth ``pclk`` edge after it falls. From then on a new access ends with ``apb_pslverr`` after one wait state and raises no request. A request that is still high is withdrawn. The bridge lowers it, waits until it sees the acknowledge low, and ends the access with ``apb_pslverr``. An access whose acknowledge the bridge saw before the core-ready level fell ends with its own response. A write that ``pum_regs`` performed before the reset is undone by the reset itself, so the error response never hides a write that stays in effect.

``pum_regs`` takes a request only when it is armed, and it is armed only after it has seen the request low since its last reset or its last perform. After a core reset it therefore never performs a request that was already high, which the bridge withdraws when it sees the core-ready level low.

APB reset alone
~~~~~~~~~~~~~~~

The bridge's synchronized reset asserts at the third or fourth ``pclk`` edge after ``presetn`` falls. At every edge at which it is asserted the bridge returns to idle, lowers its request and drives ``apb_pready`` and ``apb_pslverr`` low. The address, write data and direction keep their values, because they have no reset and are loaded only when a request starts.

The core keeps running. The tower stream, the counters and the registers are not affected, except that a request that was high when the bridge reset is performed once, intact, or not at all. Its outcome is not reported.

The bridge's reset is released at the third or fourth ``pclk`` edge after ``presetn`` rises. The bridge then raises no request until it has seen the acknowledge low at three consecutive ``pclk`` edges. An access phase in that time waits with ``apb_pready`` low.

Both resets
~~~~~~~~~~~

Both domains behave as described above, each from its own synchronized reset. After both are released the first access is performed once the bridge has seen the core-ready level high and has counted the acknowledge low for three cycles.

Minimum lengths
~~~~~~~~~~~~~~~

Both resets must be applied with both clocks running.

``presetn`` must be low for at least 4 ``pclk`` periods. A low level of four periods is sampled cleanly by at least three consecutive edges of the first synchronizer flop, so the bridge's reset is asserted at three or more ``pclk`` edges, and one of them clears every flop of the bridge. The three edges are needed by the handshake. A request withdrawn by the reset can still be taken at up to the fourth ``clk`` edge after it falls (one ``clk`` period of path and two synchronizer flops) and performed at the fifth, and the acknowledge then stays high for one ``clk`` period. It has fallen by the sixth ``clk`` edge, 6 ns on ASAP7 and 36 ns on IHP, before the second ``pclk`` edge after the request fell (10 ns and 40 ns), so any acknowledge of it is visible to the bridge by the fourth ``pclk`` edge after the request fell. The rule rests on ``clk`` being faster than ``pclk`` by at least this ratio, which both builds give. With three reset edges the count of low acknowledges starts no earlier than the third ``pclk`` edge after the request fell, so it sees that acknowledge and starts again.

``rst_n`` must be low for at least 4 ``clk`` periods plus 4 ``pclk`` periods. The 4 ``clk`` periods assert the synchronized core reset at three or more ``clk`` edges, and one of them clears every flop of the core. The 4 ``pclk`` periods hold the core-ready level low for at least four ``pclk`` periods less one ``clk`` period, which the bridge's synchronizer captures at two or more edges. The bridge must see it, because otherwise a request that was high during the reset is neither performed nor withdrawn and the access never ends.

Crossings
---------

All registers are in the ``clk`` domain. The bridge carries each access across as a four-phase handshake, and every level crosses through a ``pum_sync`` of two flops.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - signal
     - from
     - to
     - crossing
   * - request
     - ``pclk``
     - ``clk``
     - level, through ``pum_sync``
   * - acknowledge
     - ``clk``
     - ``pclk``
     - level, through ``pum_sync``
   * - core-ready
     - ``clk``
     - ``pclk``
     - level, through ``pum_sync``
   * - address (12), write data (32), direction
     - ``pclk``
     - ``clk``
     - held stable from the start of the request until it is performed
   * - read data (32), error
     - ``clk``
     - ``pclk``
     - held stable while the acknowledge is high
   * - ``rst_n``, ``presetn``
     - port
     - own domain
     - through ``pum_reset_sync``

An access runs as follows.

1. At the ``pclk`` edge that samples the access phase (``apb_psel`` and ``apb_penable`` high), with the bridge idle, the core-ready level high and the acknowledge seen low at three consecutive edges since it was last seen high, the bridge loads address, write data and direction, raises the request and keeps ``apb_pready`` low. A completed access leaves that count complete by the next access phase, so only the count after ``presetn`` delays a request.
2. ``pum_regs`` takes address, write data and direction into its own flops at the ``clk`` edge at which it first sees the synchronized request high while it is armed, and clears its armed flag. It performs the access at the next ``clk`` edge, the perform edge, where it loads the read data and the error and raises the acknowledge.
3. The bridge, at the edge at which it sees the acknowledge high, takes the read data and the error and lowers the request.
4. ``pum_regs``, at the edge at which it sees the request low, lowers the acknowledge and is armed again.
5. The bridge, at the edge at which it sees the acknowledge low, drives ``apb_pready`` high for one ``pclk`` cycle with ``apb_pslverr`` and ``apb_prdata``.

The multi-bit paths are launched at least two edges before the receiving logic uses them, and the handshake holds them while they are in use. The constraints give the crossing paths a maximum delay of one ``clk`` period without clock latency and remove their hold checks, and the crossing check of sign-off covers the synchronizers. There are no clock groups.

Scan and clock gating
---------------------

Every flop is a scan flop except the four flops of the two reset synchronizers. Chains 0 to 7 hold the ``clk`` flops and chain 8 the ``pclk`` flops, so no chain crosses a clock domain and no lockup latch is needed. The flops are swapped to scan flops after the floorplan and stitched by location after the first global placement, so each ``clk`` chain collects the flops of one part of the L. The synthesized netlists of commit 3f5864e hold 6,485 flops to scan, 6,395 on ``clk`` and 90 on ``pclk`` (the bridge and its two synchronizers), so each ``clk`` chain holds 799 or 800 flops and chain 8 holds 90. ``scan_out`` is tied low in the RTL and connected when the chains are stitched. From release 1.4 on, the 40 spare flops (section Spare cells and metal revisions) join the ``clk`` chains by the same stitching, so the chains hold 6,557 flops, 808 or 809 on each ``clk`` chain and 90 on chain 8, as the floorplan check of the release 1.4 layouts counts them. Release 1.6 adds the two flops of the framer's event logic, and its final netlists hold 6,559 scan flops, 808 or 809 on each ``clk`` chain and 90 on chain 8 (release run of release 1.6, ``make scan-sim-BUILD`` on each final netlist).

In the ``shift`` mode ``scan_en`` and ``test_mode`` are high by case analysis, every clock gate is open through its test enable, and ``test_mode`` bypasses the reset synchronizers.

The data registers of the input, of the network stages N1 to N7, of the delay line and of the output are clock-gated by the valid bit of the ring that they load, each through a ``pum_clock_gate`` with its test enable tied to ``scan_en``. The gate is the kit's integrated clock gate (ASAP7 ``ICGx1_ASAP7_75t_L``, IHP ``sg13g2_slgcp_1``). A register that holds towers has one gate for each half of the ring, and each reduction register of N6 and N7 has one gate, 40 gates in all for either value of ``PHI_BINS``. From release 1.2 on, four more gates clock the register file, which changes only on an access, a counter step or a core reset, 44 gates in all.

.. list-table::
   :header-rows: 1

   * - register
     - loaded at edge
     - enable
     - gates
   * - input register, 288 data flops
     - 0
     - ``tower_in_valid``
     - 2
   * - network stages N1 to N5, 288 flops each (160 with 16 bins)
     - 1 to 5
     - valid bit of the stage before
     - 10
   * - network stages N6 and N7, 144 and 36 flops (80 and 40 with 16 bins)
     - 6 and 7
     - valid bit of the stage before
     - 2
   * - delay-line stages 1 to 12
     - 1 to 12
     - valid bit of the stage before
     - 24
   * - output register, towers and density
     - 13
     - valid bit of the broadcast stage, while the synchronized core reset is not asserted
     - 2
   * - register file: request fields, response, ``RING_COUNT``, ``PHI_MASK``, area table, 436 flops
     - any
     - synchronized core reset, capture of a request, or perform edge
     - 1
   * - ``EVENT_COUNT``, ``SATURATION_COUNT``, ``FRAME_ERRORS``, 32 flops each
     - any
     - synchronized core reset, or a step of the counter that is not 0
     - 3

The registers behind the register file's first gate keep their hold multiplexers, so that they load only what their own condition selects, even where ``scan_en`` opens the gate. A counter loads its sum, which a step of 0 leaves as it was. The median, look-ahead, smoother, multiply and broadcast registers are not gated. The control pipeline, the handshake flops of the register file and the output valid and flags are never gated.

The synchronized core reset is part of each register-file gate's enable, so the gated registers take their reset values. In the ``test_mode`` reset bypass that enable follows the ``rst_n`` pin within the cycle, so ``rst_n`` must not change within a setup or hold window of a ``clk`` edge while ``test_mode`` is high, as for every other flop that the bypass resets.

Manufacturing test
------------------

The four layouts of release 1.6 are tested for stuck-at faults through their scan chains. The patterns are generated on each build's final netlist of release 1.6, and release 1.7 changes no RTL, constraint or layout to do so. A fault that the patterns cannot reach without a change of the design is listed for the next base revision.

Scan cells
~~~~~~~~~~

The scan flops are ASAP7 ``SDFHx1`` to ``SDFHx4`` and IHP ``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbpq_2`` and, in the spare groups, ``sg13g2_sdfrbp_1``. The asynchronous clear of every IHP flop is tied high. The four flops of the reset synchronizers are plain flops (ASAP7 ``DFFHQNx1``, IHP ``sg13g2_dfrbpq_1``), whose outputs reach the logic only through the reset bypass that ``test_mode`` closes.

The state of a flop is the first variable of the ``ff`` group of its Liberty cell. That is ``IQN`` for ``SDFH``, which ``QN`` shows, and ``IQ`` for the IHP flops, which ``Q`` shows. ``SDFH`` has no true output, and its next state is the inverse of the selected input, so each ASAP7 scan flop inverts the data once as it shifts. A single polarity per chain therefore cannot load or unload a pattern, and each cell has two parities of its own. Positions count from 0 at the cell next to ``scan_in``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - parity
     - value of a cell
   * - load parity
     - the state that a 0 at ``scan_in`` leaves in the cell after the shifts that bring it there, 0 for the same value and 1 for the inverse, counting every inversion from ``scan_in`` up to and including the cell's own capture: the output functions of the cells before it, the buffers and inverters of the links and its own next-state function
   * - unload parity
     - the value at ``scan_out`` that a state of 0 in the cell gives once it has shifted there

Where the links of a chain add no inversion or an even number, cell ``p`` of an ASAP7 chain of ``n`` cells has load parity ``(p + 1) mod 2`` and unload parity ``(n - 1 - p) mod 2``, and every IHP cell has 0 for both. The pattern generator traces the parities of each cell from the netlist and the Liberty functions, and the scan check's trace of the same netlist must agree with it cell for cell (Almere-PUM project checks, section Manufacturing test patterns).

Test protocol
~~~~~~~~~~~~~

``test_mode`` is high throughout the test, so each reset pin bypasses its synchronizer and the synchronizer flops are never read. A pattern is a load, a capture of two cycles and an unload, and the unload of each pattern is the load of the next.

1. Load. ``scan_en``, ``rst_n`` and ``presetn`` are high, and both clocks pulse in every cycle. Each chain takes one bit per cycle for as many cycles as the longest chain has cells. The functional inputs are held at 0 in the full set and are X in the embedded set.
2. Capture. ``scan_en`` is low, and the pattern sets ``rst_n`` and ``presetn``, each high or low. In the full set the pattern also sets every functional input, and every output is strobed before the clock pulse. Then one clock pulses once, ``clk`` in a ``clk`` pattern and ``pclk`` in a ``pclk`` pattern. The other clock stays low and its flops hold. A second cycle follows without a pulse or a strobe, in which every input keeps its value.
3. Unload. The captured states shift out while the next pattern shifts in.

The clock gates keep their functional enable in the capture cycle, because their test enable is ``scan_en``. A gated flop captures where its gate's enable, the OR of ``ENA`` (IHP ``GATE``) and the test enable as the gate's latch holds it while the clock is low, is 1 in the capture cycle, and holds otherwise. The register-file gates take the synchronized core reset in their enable, which follows ``rst_n`` within the cycle in the bypass (section Scan and clock gating).

Each set starts with a chain test, which loads the sequence 0011 repeated over the longest chain's length and unloads it with the next load, with no capture between.

One waveform table serves the load, capture and unload cycles. The period ``T`` is the shift period of section Clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - event
     - ASAP7 builds
     - IHP SG13G2
   * - period ``T``
     - 10 ns
     - 40 ns
   * - inputs change
     - 0
     - 0
   * - outputs strobed
     - 0.4 ``T``, 4 ns
     - 0.4 ``T``, 16 ns
   * - ``clk`` rises, where it pulses
     - 0.5 ``T``, 5 ns
     - 0.5 ``T``, 20 ns
   * - ``pclk`` rises, where it pulses
     - 0.75 ``T``, 7.5 ns
     - 0.75 ``T``, 30 ns
   * - a pulsed clock falls
     - 0 of the next cycle
     - 0 of the next cycle

``pclk`` rises a quarter period after ``clk``, as in the scan shift check. ``rst_n`` and ``presetn`` change only at the start of a capture and at the start of the load after its second cycle. They are therefore steady from 0.5 ``T`` before to 1.5 ``T`` after the rising edge of a ``clk`` pattern's pulse, and from 0.75 ``T`` before to 1.25 ``T`` after that of a ``pclk`` pattern, more than the half shift period on either side that the protocol asks.

Capture timing
~~~~~~~~~~~~~~

With ``scan_en`` low and ``test_mode`` high, the capture paths within one clock are the functional paths, since ``test_mode`` changes only the reset bypass. Neither the functional nor the shift mode holds this setting, so each path of the capture cycle is timed by one of them or rests on the protocol.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path in the capture cycle
     - timing
   * - register to register within ``clk`` or within ``pclk``
     - the functional mode, at the build's ``clk`` and ``pclk`` periods, far shorter than ``T``
   * - ``rst_n`` and ``presetn`` through the bypass to the registers and to the register-file gates' enables
     - bounded to one shift period by the shift constraints (``constraints/shift.sdc``). The capture cycle leaves them 0.5 ``T`` to a ``clk`` pulse and 0.75 ``T`` to a ``pclk`` pulse, a margin that no mode checks against that bound
   * - hold of ``rst_n`` and ``presetn`` at the capture edge
     - not timed, since neither mode has a hold check from the reset pins. The protocol's steady window stands in for it
   * - registers of one clock to those of the other
     - bounded to one ``clk`` period in the functional mode. In a capture they carry only states set by the load, which last changed 0.75 ``T`` (``clk`` pattern) or 1.25 ``T`` (``pclk`` pattern) before the pulse. One capture pulses one clock, so no path between the clocks is launched and captured in the same pattern
   * - ``scan_en`` falling to the capture pulse, and ``test_mode``
     - not timed, since both modes hold them by case analysis. ``scan_en`` has 0.5 ``T`` (``clk``) or 0.75 ``T`` (``pclk``) to settle at every scan flop and clock gate

The capture pulse follows the last shift pulse by one shift period, so the patterns test no path at the functional clock. At-speed (transition) patterns are not part of release 1.7.

Faults and classes
~~~~~~~~~~~~~~~~~~

The fault model is a single stuck-at-0 or stuck-at-1 on every logic pin of every cell instance of the final netlist and on every bit of every signal port, counted uncollapsed, with the collapsed count given beside it. A logic pin is a pin whose direction in the kit's Liberty is input or output, whether or not the netlist connects it. Fill, tap and decap cells have none. A fault on a cell input affects that pin alone, a fault on a cell output affects the whole net that it drives, a fault on an input port affects the port's net and a fault on an output port affects the port alone.

Redundancy and ATPG untestability are proven on a model of one capture frame. Its inputs are the input ports other than the clocks and the state of every flop, synchronizer flops included. It observes every output port with the clocks low and the next state of every flop, that is the Liberty next state where the flop's clock is pulsed and its state otherwise. A clock pin counts as pulsed when its net follows the pulsed clock port through buffers, inverters and clock gates, each gate passing the clock where ``ENA`` or ``SE`` (IHP ``GATE`` or ``SCE``) is 1 in the frame.

Each fault is put in the first class of the table whose rule it meets.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - class
     - rule
   * - tied
     - a tie cell sets the site to the stuck value
   * - unused
     - no structural path leads from the site to a scan flop input or an output port, through any cells, plain flops included (the open outputs of the spare cells, for example)
   * - redundant
     - a complete SAT proof on the frame with both clocks pulsed together, and ``test_mode``, ``scan_en``, both resets, every other input and the synchronizer flops' states free, with their next states observed, shows that no assignment changes an observed value
   * - detected
     - a pattern of the set detects it in fault simulation of that set
   * - chain
     - the site is on the scan path or the clock tree, and a simulation of the chain test's load and unload with the fault present detects it
   * - untestable
     - complete proofs on the frame with ``test_mode`` high and ``scan_en`` low, once with ``clk`` pulsed alone and once with ``pclk`` pulsed alone, with the resets and functional inputs free and the synchronizer flops' next states not observed, show that no pattern of the protocol detects it
   * - undetected
     - every other fault, among them the faults whose proof reached its conflict limit, which are listed as ``aborted``

Test coverage is the detected and chain faults over all faults less the tied, unused and redundant ones, so untestable, undetected and aborted faults count against it. Fault coverage is the detected and chain faults over all faults. A proof that does not end is never counted as redundant or untestable. The limits of proofs and searches are counts of conflicts and backtracks, not times, so that the classes and patterns repeat whatever the machine's load.

Pattern sets
~~~~~~~~~~~~

The block has no boundary wrapper. In the product the tower inputs come from the link receiver, the tower outputs go to the jet stage and the register interface to the chip's bus, so a tester reaches only the test pins: the clocks, the resets, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``. Each build has two pattern sets.

.. list-table::
   :header-rows: 1
   :widths: 12 22 20 30 16

   * - set
     - functional inputs
     - functional outputs
     - use
     - goal
   * - full
     - 0 while the chains shift, set by the pattern in each capture cycle
     - strobed in each capture cycle
     - the block as the chip's own flat pattern generation sees it, where the neighbours' scan flops drive and capture the ports
     - test coverage of at least 99%
   * - embedded
     - X in every cycle
     - not observed, only ``scan_out`` is
     - the hand-off pattern file, applied through the test pins alone
     - recorded, no goal

A bit that the generator cannot predict, because an X reaches it, is written as X in the pattern file and listed with its cause. In the full set the synchronizer flops are the only X sources and ``test_mode`` blocks them, so no observed bit should be masked. In the embedded set the functional inputs are X sources, which reach the tower input registers and the APB bridge among others.

The boundary faults are the faults that the full set detects and that the embedded set leaves outside the classes detected and chain. Each is listed by the ports whose setting or strobe its detecting pattern of the full set needs, the functional ports in the fault's input and output cones or the faulty port itself. The chip's own pattern generation can reach them, and a boundary wrapper is the test point for the next base revision if the chip needs the embedded figure to rise (Almere-PUM integration notes, section Manufacturing test).

Floorplan
---------

The outline is a square box of side ``s`` without its north-west quarter, where the link-receiver block sits. The origin is the south-west corner of the box. The notch is the quarter ``0 <= x <= s/2``, ``s/2 <= y <= s``, and its inner corner is at (``s/2``, ``s/2``). The south-west, south-east and north-east quarters are called the west arm, the corner and the north arm. The notch has no rows and is kept free on every layer. For the two product builds ``s`` was fixed at RTL freeze so that the cells of the synthesized netlist, with scan flops in place of its flops, fill at most 52% of the L's rows. It is 98.82 um on ASAP7 and 1,209.60 um on IHP, as the section Budgets derives. The compact derivative takes its side from the box that its chip gives it, and its starting utilization follows from that box (section Compact derivative).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - region
     - content
   * - west arm
     - input registers and half-sorter of towers 0 to 15, first half of their delay line
   * - north arm
     - input registers, half-sorter, first 8 delay-line stages, subtractors and outputs of towers 16 to 31
   * - corner
     - stride merge, reductions, median, smoother, multiply, register file, second half of the delay line of towers 0 to 15 along the south, last 4 delay-line stages of towers 16 to 31 in the east of its northern strip, subtractors and outputs of towers 0 to 15
   * - south band
     - APB bridge, synchronizers, reset synchronizers

The half-sorter buses and the pileup broadcast cross the pinch at the inner corner, so the corner region keeps a routing channel there free of delay-line flops.

Pins
~~~~

Pins on the east edge and on the notch's west-facing edge use the horizontal pin layer (ASAP7 M4, IHP Metal3). Pins on the south edge and on the notch's north-facing edge use the vertical pin layer (ASAP7 M5, IHP Metal2). Within a tower the nine bits, and within every other bus its bits, run from bit 0 in the direction of the order.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - edge
     - pins, in order
   * - notch, north-facing (``y = s/2``, ``0 <= x <= s/2``)
     - west to east: ``tower_in_data`` towers 0 to 15, then ``tower_in_last``, ``tower_in_first`` and ``tower_in_valid`` at the inner corner, so that tower 15 is the tower nearest the inner corner
   * - notch, west-facing (``x = s/2``, ``s/2 <= y <= s``)
     - south to north: ``tower_in_data`` towers 16 to 31, with tower 16 nearest the inner corner
   * - east (``x = s``)
     - south to north: ``tower_out_data`` towers 0 to 15 south of the middle, then ``tower_out_valid``, ``tower_out_first``, ``tower_out_last`` and ``tower_out_density[11:0]`` at the middle, then towers 16 to 31 north of it
   * - south (``y = 0``)
     - west to east: ``scan_in`` and ``scan_out`` of chains 0 to 7 in pairs, ``scan_en``, ``test_mode``, ``rst_n``, ``clk`` at ``x`` of about ``0.58 s``, ``pclk``, ``presetn``, ``scan_in[8]`` and ``scan_out[8]``, then ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` in the eastern third

``clk`` sits below the centroid of the L. The three quarters have their centers at ``x = s/4``, ``3s/4`` and ``3s/4``, so the centroid is at ``x = 7s/12``, about ``0.58 s``. The farthest clock sink, at the north-east corner of the L, is then about ``1.42 s`` of Manhattan distance from the pin.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - item
     - ASAP7
     - IHP SG13G2
   * - followpins
     - M1 and M2
     - Metal1
   * - straps
     - M5 and M6
     - Metal5 and TopMetal1
   * - mesh
     - M8 and M9, power only
     - none
   * - supply pins
     - M9
     - TopMetal1
   * - signal routing
     - M1 to M7
     - Metal1 to Metal5
   * - left to the chip
     - none
     - TopMetal2, no ring and no strap
   * - static IR drop, each rail
     - 3% of the supply
     - 2% of the supply

The grid covers the L and leaves the notch empty. At the slow corner the IR-drop limits are 19 mV on ASAP7 (0.63 V) and 22 mV on IHP (1.08 V).

Layer parasitics
----------------

Each build estimates its wires with layer parasitics fitted to sign-off's extraction, in place of the platform's table. The flow reads the file that ``LAYER_PARASITICS_FILE`` names at every stage that estimates wires. ``flow/fit_layer_rc.py`` (``make layer-rc``) writes each file, fitted net by net to sign-off's SPEF of a routed layout of release 1.4. A file gives the resistance and capacitance per um of each routing layer that carries signal wiring, the resistance of each via between them, and the wire values that placement uses (``set_wire_rc``). The other layers and vias keep the platform's values.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ASAP7
     - IHP SG13G2
   * - file
     - ``flow/asap7/layer_rc.tcl``
     - ``flow/sg13g2/layer_rc.tcl``
   * - builds that read it
     - ``pum_asap7``, ``pum_asap7_1g1``, ``pum_asap7_compact``
     - ``pum_sg13g2``
   * - layout and extraction fitted
     - release 1.4's ``pum_asap7``, ``SS.spef``
     - release 1.4's ``pum_sg13g2``, ``slow_1p08V_125C.spef``
   * - layers fitted
     - ``M2`` to ``M7``
     - ``Metal2`` to ``Metal5``
   * - vias fitted
     - ``V1`` to ``V6``
     - ``Via1`` to ``Via4``

The three ASAP7 builds share one file, since they share the kit, the layer stack and the router's settings. Sign-off's ASAP7 corners hold the same parasitics, since the kit has one set of extraction rules. Its IHP corners are one extraction with the capacitance scaled for each corner, and the IHP file is one table for both corners, fitted to the slow corner's extraction, where setup is repaired. A table for each corner is not used, because the flow's timer misreads per-corner tables when both corners are loaded (``tools/README.rst``). The fast corner's estimate therefore carries the slow corner's capacitance.

This checkout no longer builds release 1.4's layouts. ``make layer-rc`` unpacks release 1.5's commit fe6ca97, whose final layouts are those of release 1.4, into ``build/release_1_5/``, builds both layouts there with that commit's Makefile, and requires each final DEF to have the checksum of release 1.4's final DEF. Sign-off then extracts each DEF (``signoff run --only parasitics``), and the extraction is kept while the DEF is unchanged. ``make layer-rc-check`` fits both files again from these inputs and compares each with the committed file byte for byte. Run with commit ee87bf3, it took 559 s and found both files equal. ``make layer-rc-fault`` gives the fit of each kit a copy of its SPEF without every tenth net, which the fit must refuse as the extraction of another layout. Release 1.5 used the fitted table on the compact derivative alone, and the record "Compact derivative, release 1.5" gives the gap that the platform's table left against sign-off's extraction.

``make slack-correlation-BUILD`` sets the flow's slack after global route against sign-off's, at the 100 worst setup endpoints of the slow corner and the 100 worst hold endpoints of the fast corner, which it reads from sign-off's timing tables. The flow's side is estimated with the table that ``SLACK_TABLE`` names, or with the platform's table where it names none. The repair margins of section Clocks are built on the worst optimism that it reports. Each row says whether the flow's path starts at a port or at a register, and the worst optimism of the paths from registers is given apart. A path from a port counts from a register that each timer picks at the mean clock arrival, and the two timers can pick different registers. On the first routed layout of ``pum_asap7`` in release 1.6, sign-off picked ``u_regs.event_count[27]`` and the flow a register of the network, which made 13.3 ps of the hold gap at the stream inputs, against 1.4 ps on the paths from registers (commit cc1348a).

Spare cells and metal revisions
-------------------------------

From release 1.4 on, each layout holds spare cells and a revision register whose value is set in metal, so that a later change of function can be made in the metal layers alone. Release 1.4 has two revisions of each build. Release 1.4 rebuilt the layouts of release 1.3 with the spares and ``REVISION``, and then made one such change on builds 1 to 3, the rule by which ``EVENT_COUNT`` counts complete events, with metal revision 1. Release 1.6 takes that rule into the RTL of every build, so the layouts of release 1.6 hold fresh spare groups and read metal revision 0.

Spare groups
~~~~~~~~~~~~

Spare cells stand in 40 groups. The box is divided into 7 by 7 squares of side ``s/7`` (14.1 um on ASAP7, 172.8 um on IHP), and a group is placed at the center of every square that is not in the notch. The nine squares of the notch get none. Every site of the L then lies within about ``s/(7 sqrt 2)`` of a group, 10 um on ASAP7 and 122 um on IHP. The groups are placed after the first global placement, at the free sites nearest their points and whatever unit's area a point falls in, and are then fixed, so that no later stage moves them.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - cell in a group
     - count
     - ASAP7
     - IHP SG13G2
   * - inverter
     - 2
     - ``INVx1_ASAP7_75t_L``
     - ``sg13g2_inv_1``
   * - 2-input NAND
     - 2
     - ``NAND2x1_ASAP7_75t_L``
     - ``sg13g2_nand2_1``
   * - 2-input NOR
     - 2
     - ``NOR2x1_ASAP7_75t_L``
     - ``sg13g2_nor2_1``
   * - AND-OR-invert 2-2
     - 1
     - ``AOI22x1_ASAP7_75t_L``
     - ``sg13g2_a22oi_1``
   * - XOR
     - 1
     - ``XOR2x1_ASAP7_75t_L``
     - ``sg13g2_xor2_1``
   * - buffer
     - 1
     - ``BUFx2_ASAP7_75t_L``
     - ``sg13g2_buf_2``
   * - hold delay cell
     - 1
     - ``HB1xp67_ASAP7_75t_L``
     - ``sg13g2_dlygate4sd3_1``
   * - scan flop
     - 1
     - ``SDFHx1_ASAP7_75t_L``
     - ``sg13g2_sdfrbp_1``
   * - tie-high
     - 1
     - ``TIEHIx1_ASAP7_75t_L``
     - ``sg13g2_tiehi``
   * - tie-low
     - 1 (ASAP7), 3 (IHP)
     - ``TIELOx1_ASAP7_75t_L``
     - ``sg13g2_tielo``
   * - antenna diode
     - 2 (IHP)
     - none, the kit has no antenna rule
     - ``sg13g2_antennanp``
   * - cells in a group
     -
     - 13
     - 17

Every gate input of a group is tied low and every gate output is open. The gates are ``dont_touch``, so that no repair removes or resizes them. The spare flop takes ``D`` from a tie-low and any other input, such as the IHP flop's reset, from the tie-high. It is clocked by ``clk`` as an ungated sink of the tree, and is stitched into the nearest chain of the ``clk`` group, so that logic put on it later stays testable and the tree builder balances it with the other sinks. It is not ``dont_touch``, because the tree builder stops at such a flop. The IHP groups hold two antenna diodes, because a net of a metal-only change may not climb above ``Metal3`` and a long ``Metal2`` run to a gate input breaks the antenna ratio. Spares are the only cells that serve no function.

A group ties 19 inputs low: those of the eight gates, the buffer and the delay cell, and the flop's ``D``. The IHP libraries set a fanout limit of 8 (``default_max_fanout``), so each IHP group has three tie-lows, which take the inputs in turn up to that limit (``SPARE_TIE_FANOUT``). Their nets carry 8, 8 and 3 loads, named ``spare_cCOLUMN_rROW_low``, ``_low_2`` and ``_low_3``. The ASAP7 libraries set no fanout limit, and each ASAP7 group keeps one tie-low of 19 loads. The floorplan check counts the loads of every tie net of the placed layout against the limit that the flow's libraries set for its tie cell, and it fails on a net over the limit.

A spare flop's ``D`` pin is driven by a constant, so it is an endpoint without a clocked arrival. The flow's check of unconstrained endpoints passes such an endpoint only where its driver is a tie cell, and lists it by name.

Revision ties
~~~~~~~~~~~~~

Each bit of ``REVISION`` comes from its own ``pum_tie_pair``, a tie-high and a tie-low cell placed side by side in the register file's area, with the bit's read term wired to one of them. Both ties are kept ``dont_touch`` from synthesis on, and from before the floorplan step in the flow, whose dead-logic removal would delete the unused tie and whose tie repair would move the used one beside its load. The build field of ``REVISION`` is the define ``PUM_BUILD`` of each level's design description, which synthesis, the bench and sign-off read alike, so the netlists of the four builds differ there only in the tie that each bit takes.

Metal-only change
~~~~~~~~~~~~~~~~~

A metal-only change keeps every base layer: diffusion, poly, implants, wells, contacts and the place of every cell, fill and tap cells included. It also keeps the upper routing layers, ``V4`` and ``M5`` to ``M9`` on ASAP7 and ``Via3``, ``Metal4`` and above on IHP. The change

* adds, removes, moves and resizes no cell, and changes only connections,
* puts new logic on spare cells of the needed type, the nearest free ones, which keep their names,
* mends a hold or slew problem of a new path only with a spare buffer or delay cell,
* releases ``dont_touch`` on an instance only for its rewiring and sets it again after it,
* cuts an old connection on the lowest layer next to the pin that leaves the net, and leaves the rest of the old wiring in place as part of its net,
* keeps every shape that a changed net has on a held layer, and runs new wiring on the low layers only,
* holds every unchanged net, clock nets included.

Sign-off compares the held layers net by net with the base layout, and times the changed layout with its own extraction of it, because new low-layer wires change the coupling of their unchanged neighbours. The scripted stage that made the change of release 1.4 is not part of this checkout. It is kept at release 1.5's commit fe6ca97.

Compact derivative
------------------

A second chip of the trigger processor keeps the link receiver in the north-west quarter of the block but gives the block a box of at most 8,400 um2, 14% under the 9,765 um2 box of the released ASAP7 macro. Release 1.5 adds a derivative of the ASAP7 1.0 GHz macro for it, the level ``pum_asap7_compact``. It holds the RTL of the other builds with no change, and with it the function, ports, pin order by edge, clocks, modes, latency of 14 cycles and spare groups of the 1.0 GHz build, at a ``clk`` period of 1.0 ns. Its ``REVISION`` reads build 4, 0x04010400 in release 1.5 and 0x04010600 from release 1.6 on. The derivative is a macro of its own, with its own layout and views.

Its flow settings (``flow/asap7_compact/config.mk``) include those of the 1.0 GHz build and override only the side, the utilization window, the placement density, the delay-line regions and the spare channel described below. It reads the layer parasitics of the other ASAP7 builds (section Layer parasitics). Its limits are those of ``pum_asap7`` with the die area at most 8,400 um2 (``signoff/pum_asap7_compact.limits.toml``). Its goals in ``signoff/pum_asap7_compact.toml`` are a setup slack of at least +55 ps and a power of at most 11.71 mW on the workload. The power goal is the 11.705 mW of the 1.0 GHz build in release 1.4, so that the smaller macro draws no more than the macro it comes from.

Outline
~~~~~~~

The outline script moves the side in steps of two rows (0.54 um), and 91.26 um is the largest side whose box fits within 8,400 um2. The L keeps its shape, its notch and its pin sides. Each side is fixed in the flow settings (``PUM_FIXED_SIDE``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ASAP7 1.0 GHz build
     - compact derivative
   * - box side ``s``
     - 98.82 um
     - 91.26 um
   * - box area ``s^2``
     - 9,765 um2
     - 8,328 um2
   * - area of the L
     - 7,324 um2
     - 6,246 um2
   * - area of the L's rows
     - 7,112 um2
     - 6,050 um2
   * - width of the pinch between each arm and the corner, ``s/2``
     - 49.41 um
     - 45.63 um
   * - starting utilization of the L's rows, release 1.4's netlist and spares
     - 53.0%
     - 62.3%
   * - window of the floorplan check
     - 50 to 54%
     - 60.3 to 63.5%
   * - placement density
     - 0.62
     - 0.68
   * - spare grid pitch ``s/7``
     - 14.1 um
     - 13.04 um

The starting utilization of 52%, by which the side was fixed at RTL freeze, holds for the two product builds, ASAP7 at 98.82 um and IHP at 1,209.60 um, which keep it and the floorplan check's window of 54%. With the spares of release 1.4, the floorplan check of that release read 53.0% on the ASAP7 build, within that window. The derivative's chip fixes its box, so its starting utilization follows from the box and the netlist and is a figure of the derivative alone. At 91.26 um the 3,713.0 um2 of the scan-inserted netlist and the 53.7 um2 of spare cells fill 62.3% of the L's rows. The floorplan check holds this level to a window of 60.3 to 63.5% (``PUM_UTILIZATION`` 62.3, ``PUM_UTILIZATION_MAX`` 63.5).

The placement density is raised from 0.62 to 0.68. The movable cells and the port buffers need 0.63 of the free rows at this side, so the placer would raise the 1.0 GHz build's setting on every run.

Delay-line regions
~~~~~~~~~~~~~~~~~~

The delay line is placed in four regions, whose boxes are given as fractions of the side (x1 y1 x2 y2, from the south-west corner of the box). The fill is the area of the region's cells over the area of its box. At 91.26 um the regions of the 1.0 GHz build would hold their cells at 62% to 63%, within the placement density, except the north arm's, which would be 84% full. That region grows south to 0.81 of the side. The derivative's boxes are set in its flow settings as ``DELAY_REGION_BOXES``, by region name.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - region
     - cells
     - 1.0 GHz build, box and fill
     - compact derivative, box and fill
   * - ``west_arm_delay``
     - towers 0 to 15, stages 1 to 6
     - 0.01 0.01 0.49 0.15, 54%
     - 0.01 0.01 0.49 0.15, 63%
   * - ``corner_south_delay``
     - towers 0 to 15, stages 7 to 12
     - 0.51 0.04 0.99 0.18, 54%
     - 0.51 0.04 0.99 0.18, 63%
   * - ``north_arm_delay``
     - towers 16 to 31, stages 1 to 8
     - 0.51 0.85 0.99 0.99, 72%
     - 0.51 0.81 0.99 0.99, 66%
   * - ``corner_north_delay``
     - towers 16 to 31, stages 9 to 12
     - 0.75 0.30 0.99 0.49, 53%
     - 0.75 0.30 0.99 0.49, 62%

The global placement prints each fill in its log (lines starting ``region``). The figures of the 1.0 GHz build are those of release 1.4's ``pum_asap7``, and those of the derivative are from its placement in the record "Compact derivative, release 1.5" (``runs/compact_1_5.rst``).

Corner channel
~~~~~~~~~~~~~~

The half-sorter buses and the density broadcast cross the pinch at the inner corner. In the derivative a square of a fifth of the side about the inner corner, 0.40 to 0.60 of the side in x and in y, is closed to the spare groups where it lies inside the L (``SPARE_CHANNEL``). The point of group ``c3_r3`` is the inner corner itself, so that group takes the nearest free sites outside the channel. A first trial closed only the part from 0.50 to 0.60 in x and 0.40 to 0.50 in y. It placed that group in the west arm's corner under the notch, where the global router's tightest area rose from 76% to 85% of what detailed routing can fill (record "Compact derivative, release 1.5").

Pins, grid and spares
~~~~~~~~~~~~~~~~~~~~~

The pins keep the order and the layers of section Pins, spread at the pitch that the side gives. The tower inputs on the notch edges stand about 0.28 um apart, against about 0.31 um at 98.82 um. The derivative's pin positions are listed in ``doc/pins/pum_asap7_compact.csv``. The power grid keeps the pattern and pitches of the 1.0 GHz build (section Power grid). The 40 spare groups stand on the 7 by 7 grid of section Spare groups at a pitch of 13.04 um.

The pinch report (``make pinch-report-BUILD``) counts the nets that cross each side of the pinch between the arms and the corner, 45.63 um wide, and the free tracks of ``M2`` to ``M7`` there. Its figures for the derivative are in the record "Compact derivative, release 1.5".

Budgets
-------

The sizes in this section are measured on the synthesized netlists of the frozen RTL, commit 3f5864e (``build/pum_asap7/synth/almere_pum.v`` and ``build/pum_sg13g2/synth/almere_pum.v``), beside the estimates that were made before synthesis. The stage and port timing figures are still the estimates, and the placed and routed timing of each build replaces them (``runs/placement.rst``, ``runs/routing.rst``).

Planned size
~~~~~~~~~~~~

The requirement expects about 45,000 cells on ASAP7 and about 31,000 on IHP. The specification's own estimate, made from the architecture before synthesis, was 291 input flops, 1,600 network flops, 3,456 delay-line flops, 303 output flops and about 700 flops elsewhere, and about 15,000 logic cells for the compare-exchange logic of about 190 units, the 32 subtractors and the multiplier, before scan and repair. That is about 21,400 cells.

Synthesis of the frozen RTL gives 21,864 cells on ASAP7 and 23,006 on IHP, each with 6,489 flops and 40 clock gates. This is about half of the requirement's count on ASAP7 and three quarters of it on IHP, and within 8% of the specification's own estimate. The planned size is corrected to the measured counts, and ``PHI_BINS`` stays at 32. The design is neither padded nor cut to approach the requirement's counts. The specification's limits allow 44,000 cells on ASAP7 and 46,000 on IHP, about twice the measured counts. The trial synthesis before the freeze had counted 21,753 and 22,854 cells (``runs/trial_synthesis.rst``).

The counts by unit come from ``make unit-counts-asap7`` and ``make unit-counts-sg13g2``, which run ``scripts/unit_counts.py`` on these netlists. The script sorts every cell into a unit by its instance name and takes its area from the kit's Liberty at the slow corner. A cell of no known unit, or one that the Liberty files do not hold, stops the count. The network's flops and clock gates, which the Liberty marks as such, are counted apart from its logic. The top level holds the cells that synthesis placed between the units and at the ports, under generated names. The script's totals equal the counts of cells, flops, clock gates, inverters and buffers and the cell area that synthesis reports for the same netlists.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - unit
     - flops
     - ASAP7 cells
     - ASAP7 area (um2)
     - IHP cells
     - IHP area (um2)
   * - framer and input register (``u_framer``)
     - 316
     - 531
     - 115.3
     - 662
     - 18,834.9
   * - network registers, with 12 clock gates (``u_sort_network``)
     - 1,680
     - 1,692
     - 493.0
     - 1,692
     - 82,671.3
   * - network compare-exchanges and reductions (``u_sort_network``)
     - 0
     - 7,915
     - 760.1
     - 11,036
     - 94,449.6
   * - median (``u_median``)
     - 20
     - 115
     - 15.3
     - 148
     - 2,138.3
   * - eta smoother (``u_eta_smoother``)
     - 38
     - 129
     - 20.1
     - 183
     - 3,183.5
   * - area multiply (``u_area_multiply``)
     - 41
     - 477
     - 63.9
     - 799
     - 9,232.8
   * - delay line, with 24 clock gates (``u_delay_line``)
     - 3,456
     - 6,648
     - 1,152.6
     - 3,483
     - 170,067.3
   * - subtractors and output register (``u_subtract``)
     - 338
     - 1,401
     - 210.8
     - 2,052
     - 34,033.9
   * - register file (``u_regs``)
     - 504
     - 1,995
     - 282.1
     - 2,412
     - 41,038.3
   * - APB bridge (``u_apb_bridge``)
     - 86
     - 209
     - 37.9
     - 357
     - 6,426.6
   * - synchronizers (``pum_sync``, three)
     - 6
     - 10
     - 1.9
     - 6
     - 293.9
   * - reset synchronizers (``pum_reset_sync``, two)
     - 4
     - 6
     - 1.3
     - 4
     - 196.0
   * - top level
     - 0
     - 736
     - 32.8
     - 172
     - 1,028.7
   * - total
     - 6,489
     - 21,864
     - 3,187.1
     - 23,006
     - 463,595.3

The framer and the output register hold 2 clock gates each. The area is that of the synthesized cells, before the scan swap, which the section Box side adds.

The estimate and the design differ as follows. The logic cells are all cells but the flops and the clock gates.

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - part
     - estimate
     - ASAP7
     - IHP
   * - compare-exchanges: 176 compare-exchanges and 28 of the 30 maximum and minimum units, logic cells
     - about 15,000 for these four parts together
     - 7,915
     - 11,036
   * - median reductions: level 15 and the sum, logic cells
     -
     - 95
     - 128
   * - subtractors: 32 subtractors with clamp and saturation bypass, logic cells
     -
     - 1,061
     - 1,712
   * - multiply: weight select, product and rounding, logic cells
     -
     - 436
     - 758
   * - sum of the four parts above
     - about 15,000
     - 9,507
     - 13,634
   * - delay line, logic cells beside its flops
     - none
     - 3,168
     - 3
   * - registers: register file, bridge and synchronizers, logic cells
     - none
     - 1,620
     - 2,179
   * - the rest: framer, smoother and top level, logic cells
     - none
     - 1,040
     - 661
   * - flops
     - 6,420
     - 6,489
     - 6,489
   * - clock gates
     - none
     - 40
     - 40
   * - total
     - about 21,400
     - 21,864
     - 23,006

* The compare-exchanges, median reductions, subtractors and multiply take 9,507 logic cells on ASAP7 and 13,634 on IHP, against about 15,000. ASAP7 builds most multiplexer bits of a compare-exchange from one AND-OR cell (``AO32x1``, 3,670 in the network), while IHP builds them from an AND-OR-INVERT cell and an inverter (4,233 ``a22oi`` and ``a221oi`` cells and 4,919 inverters in the network). The IHP network has 39% more cells than the ASAP7 network.
* The estimate counted the delay line as flops alone. The ASAP7 flops have only an inverted output (``DFFHQNx1``), and synthesis keeps the polarity of every register, so an inverter sits between consecutive delay-line stages on every bit (11 times 288, 3,168 cells). The same inverters follow the flops of the other units. The ASAP7 top level holds 733 inverters and buffers, 288 of them after the input register and most of the others at the output ports and between the bridge and the register file. The IHP flop has a true output, and its delay line holds only 3 buffers on the test enable of its clock gates.
* The estimate gave no logic for the register file, the bridge, the framer and the smoother. The register file alone takes 1,491 logic cells on ASAP7 and 1,908 on IHP, for three 32-bit counters with their adders, the address decode, the 40-entry read multiplexer and the write enables of the area table.
* The flops differ by 69, as the next table shows.

Flops
~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - estimate
     - measured
   * - input register (288 data, valid, first, last)
     - 291
     - 291
   * - network, N1 to the median register
     - 1,630
     - 1,630
   * - delay line, 12 stages of 288
     - 3,456
     - 3,456
   * - output register (288 data, 12 density, valid, first, last)
     - 303
     - 303
   * - control pipeline and density path
     - 180
     - 194
   * - area table, ring count, counters, framer state and counter steps, request capture and read data
     - 470
     - 519
   * - bridge and the synchronizers
     - 90
     - 96
   * - total
     - 6,420
     - 6,489

The network count is 5 stages of 288 flops, 16 lanes after level 12, 4 lanes after level 14 and the 10-bit median. The control pipeline holds 92 flops (valid bit, flags, link bit and ring index from N1 to the median stage, then the flags up to the broadcast stage), and the density path holds 102 (medians, density, weight, pileup and their copies). The register group holds the 45 flops that capture the request's address, write data and direction in the ``clk`` domain, which the RTL gained at the freeze. The synchronizers add 10 flops to the bridge's 86. The measured counts are those of the table of units, regrouped by reading the RTL. With 16 bins the network holds 930 data flops in place of 1,630 (5 stages of 160 flops, 8 and 4 lanes of 10 bits and the median). The 16-bin setting has not been synthesized from the frozen RTL.

Box side
~~~~~~~~

``flow/outline.py`` fixes the side. It reads the synthesized netlist and counts every flop at the LEF size of its scan twin (ASAP7 ``SDFH`` for ``DFFHQN``, IHP ``sg13g2_sdfrbpq`` for ``sg13g2_dfrbpq``), except the four flops of the reset synchronizers, and every other cell at its own LEF size. That gives the cell area ``A`` of the scan-inserted netlist. The side starts at ``sqrt(A / (0.75 * 0.52))``, rounded up to a whole number of double rows (0.54 um on ASAP7, 7.56 um on IHP), and grows by double rows until ``A`` is at most 52% of the area of the rows that fit in the L inside the core margin (0.54 um, 3.78 um). The notch edges then fall on row boundaries. The flow runs the script at every floorplan with the settings of ``flow/asap7/config.mk`` and ``flow/sg13g2/config.mk``, where ``PUM_FIXED_SIDE`` has held the result since the freeze, and prints its figures in the floorplan log (lines starting ``outline:``). Run on the netlists of commit 3f5864e without the fixed side, it gives the same sides and the figures of the table below. One double row less (98.28 um, 1,202.04 um) puts 52.04% and 52.38% of the rows under cells.

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7
     - IHP SG13G2
   * - cells
     - 21,864
     - 23,006
   * - flops, of which swapped to scan flops
     - 6,489, 6,485
     - 6,489, 6,485
   * - cell area with the scan flops
     - 3,659.9 um2
     - 557,875.4 um2
   * - box side ``s``
     - 98.82 um
     - 1,209.60 um
   * - area of the L, ``0.75 s^2``
     - 7,324.0 um2
     - 1,097,349.1 um2
   * - area of the L's rows
     - 7,111.8 um2
     - 1,078,972.9 um2
   * - utilization of the rows
     - 51.5%
     - 51.7%
   * - box area ``s^2``, against the die-area goal of the specification's limits
     - 9,765 um2, at most 9,766 um2
     - 1,463,132 um2, at most 1,463,133 um2
   * - side estimated before synthesis
     - 95 to 118 um
     - 1,200 to 1,300 um

Before synthesis the side was estimated from scan flops of 0.36 um2 (ASAP7) and 64 um2 (IHP), logic cells of 0.08 um2 and 10 um2, and a number of logic cells between 15,000 and the requirement's count less the flops. The measured side lies near the lower end of that range on both kits. With it, the half-sorter buses of N6 travel up to ``s/2``, 605 um on IHP, and the clock reaches the far corner of the L over about ``1.42 s``, 1.72 mm on IHP.

Stage timing
~~~~~~~~~~~~

The time left for logic in each stage is the period less the setup uncertainty, a 5% derate, the clock-to-output time and the setup time, at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7
     - IHP SG13G2
   * - period
     - 1,000 ps
     - 6,000 ps
   * - uncertainty, derate, clock-to-output, setup
     - 30, 50, 60, 30 ps
     - 180, 300, 400, 270 ps
   * - left for logic and wire
     - about 830 ps
     - about 4,850 ps
   * - one 9-bit compare-exchange with 18 selects
     - about 280 ps (LVT)
     - about 1,400 ps
   * - one reduction level
     - about 250 ps
     - not estimated
   * - slack of a stage with two compare-exchange levels
     - about 270 ps
     - about 2,050 ps

Two network levels therefore fit a stage in both builds, with the wire delay of the IHP build taking most of its slack. The weight read (about 2.2 ns on IHP) and the product with rounding (about 3.5 ns) are in separate stages for that reason. Synthesis maps ASAP7 with LVT and RVT cells and takes RVT wherever a path has time (92.7% of the cells of the frozen netlist). SLVT cells are left to timing repair, within the limit of 25% of ASAP7 cells.

The speed grade is synthesized at 0.9 ns and laid out with the 1.0 GHz build's flow settings, outline, pins and power grid. Synthesis at the shorter clock gave 0.6% more cell area and LVT on 12.2% of the cells, and the placed and routed grade of release 1.3 kept every stage within the period without a change of the RTL. Its worst path, in the multiply, ended about 60 ps inside the period at the slow corner, and the network's worst stage about 82 ps (Almere-PUM closure record, speed grade at 0.9 ns). Up to release 1.5 the grade's flow settings differed from the 1.0 GHz build's in the period and in a smaller fixed lead of the stream input registers' clock, which kept those registers within the 45 ps that sign-off allows them at 0.9 ns. From release 1.6 on the grade has no lead of its own, and its settings differ from the 1.0 GHz build's in the period and the setup repair margin (section Clocks).

Port timing
~~~~~~~~~~~

Every stream input is captured by the input register at the pins, and every stream output is launched by the output register at the pins, so a port path holds only the pin wire and buffering.

.. list-table::
   :header-rows: 1

   * - path
     - ASAP7
     - IHP SG13G2
   * - tower input delay
     - 400 ps, leaving about 570 ps to the input register
     - 2.4 ns, leaving about 3.4 ns
   * - tower output delay
     - 500 ps, leaving about 470 ps from the output register
     - 3.0 ns, leaving about 2.8 ns
   * - APB input and output delay, 45% of the ``pclk`` period
     - 2.25 ns
     - 9.0 ns

Hand-off abstract
-----------------

Each build is handed over as a hard macro with GDS, LEF, Liberty at each corner, the final netlist, SPEF and SDC, together with the pin orders of the section Pins and the reference model. The LEF must describe the L and leave the notch free for the link-receiver block. Its ``SIZE`` is the bounding box, and the L outline is given as shapes on the ``OVERLAP`` layer that cover the three quarters of the L. The ``OBS`` shapes cover only the L, with no blockage over the notch, so the receiver can be placed in the notch and routed to the tower input pins from it.

The notch check (``make notch-check-asap7``, ``make notch-check-sg13g2``) places a receiver block in the notch of a test top and routes all 291 tower inputs to it from the abstract. On the abstracts of both final layouts it routes every net with 0 violations, and it fails on an abstract that has only the ``SIZE`` box and on one whose obstructions cover the whole box. The Almere-PUM integration document, section Notch check, describes the check and its results, and ``runs/signoff_first_pass.rst``, section Run after the RTL freeze, records the passing runs.
