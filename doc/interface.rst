Almere-PUM interface
====================

Almere-PUM takes one eta ring of 32 towers in each ``clk`` cycle on a valid-only stream and returns the ring's towers, with the pileup subtracted, 14 cycles later. Its area table, ring count, counters and phi-column mask are reached through a 32-bit APB3 port on ``pclk``. This document gives what is seen at the ports and registers. The arithmetic and the framing rules are given in the Almere-PUM specification, sections Number formats and Framing, and the Python reference model implements both.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 7 6 8 55

   * - port
     - width
     - dir
     - clock
     - description
   * - ``clk``
     - 1
     - in
     -
     - core clock
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``tower_in_valid``
     - 1
     - in
     - clk
     - beat valid, no back-pressure
   * - ``tower_in_data``
     - 288
     - in
     - clk
     - 32 towers of 9 bits, tower ``i`` in bits ``9i+8:9i``
   * - ``tower_in_first``
     - 1
     - in
     - clk
     - first ring of an event, read only with ``tower_in_valid``
   * - ``tower_in_last``
     - 1
     - in
     - clk
     - last ring of an event, read only with ``tower_in_valid``
   * - ``tower_out_valid``
     - 1
     - out
     - clk
     - beat valid
   * - ``tower_out_data``
     - 288
     - out
     - clk
     - subtracted towers, same packing
   * - ``tower_out_first``
     - 1
     - out
     - clk
     - first-ring flag of the ring, passed through
   * - ``tower_out_last``
     - 1
     - out
     - clk
     - last-ring flag of the ring, passed through
   * - ``tower_out_density``
     - 12
     - out
     - clk
     - smoothed density of the ring, in eighths of a count
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - 12
     - in
     - pclk
     - byte address
   * - ``apb_pwdata``
     - 32
     - in
     - pclk
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - pclk
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - 1 each
     - out
     - pclk
     - APB3 response
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     -
     - scan shift enable and test mode, low in functional operation
   * - ``scan_in``
     - 9
     - in
     - clk / pclk
     - scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``pclk``
   * - ``scan_out``
     - 9
     - out
     - clk / pclk
     - scan chain outputs, tied low in the RTL and driven by the chains in the stitched netlist

The clock frequencies of each build are listed in the Almere-PUM specification, section Clocks.

Tower stream
------------

Every input of the stream is sampled at the rising edge of ``clk``. A beat driven before edge ``n`` is sampled at edge ``n``, and its output beat is launched at edge ``n + 13`` and sampled by the receiver at edge ``n + 14``. The latency is therefore 14 cycles from input beat to output beat, for both builds and both values of ``PHI_BINS``. A beat can be sent at every edge, so the throughput is one ring per cycle and a 40-ring event takes 40 cycles.

Every accepted beat gives exactly one output beat, in order and at the fixed latency. An output beat carries the ring's flags unchanged, its subtracted towers and its density. A beat that is dropped (see the section Resets, and the framing rule after a core reset) gives no output beat, so ``tower_out_valid`` is low at edge ``n + 14``.

While ``tower_out_valid`` is low:

* ``tower_out_first`` and ``tower_out_last`` are low,
* ``tower_out_data`` and ``tower_out_density`` hold the values of the last output beat,
* from edge ``R + 1`` of a core reset until the next output beat, ``tower_out_data`` and ``tower_out_density`` are unspecified.

``tower_out_valid``, ``tower_out_first`` and ``tower_out_last`` are known after the first ``clk`` edge at which the synchronized core reset is asserted.

Registers
---------

All registers are in the ``clk`` domain and 32 bits wide. Addresses are byte addresses on ``apb_paddr``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 8 48

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``RING_COUNT``
     - RW
     - 40
     - rings in an event, 1 to 40. Bits 5:0 hold the value and bits 31:6 read as 0.
   * - 0x004
     - ``EVENT_COUNT``
     - RO
     - 0
     - complete events, wraps at 2^32, as given in the section Event count
   * - 0x008
     - ``SATURATION_COUNT``
     - RO
     - 0
     - towers equal to 511 in accepted beats, wraps at 2^32
   * - 0x00C
     - ``FRAME_ERRORS``
     - RO
     - 0
     - beats that broke a framing rule, wraps at 2^32
   * - 0x010
     - ``PHI_MASK``
     - RW
     - 0
     - Bit ``i`` set masks tower ``i`` of every ring (bits ``9i+8:9i``). Every 32-bit value is legal, and all 32 bits read back.
   * - 0x014
     - ``REVISION``
     - RO
     - constant
     - bits 7:0 metal revision (0), 15:8 minor and 23:16 major release of the RTL that the layout holds (1.6), 31:24 build, the layout product (1 ASAP7 at 1.0 GHz, 2 the ASAP7 1.1 GHz grade, 3 IHP SG13G2, 4 the compact ASAP7 1.0 GHz derivative)
   * - 0x100 + 4i, i = 0 to 39
     - ``AREA_WEIGHT[i]``
     - RW
     - 0x80
     - area weight of ring index ``i``, unsigned 1.7. Bits 7:0 hold the value, bits 31:8 are ignored on write and read as 0.

An access ends with ``apb_pslverr`` high and changes nothing when

* the address is not in the table, which includes every address with bits 1:0 not zero, 0x018 to 0x0FC (0x014 to 0x0FC up to release 1.3, 0x010 to 0x0FC in release 1.0) and 0x1A0 to 0xFFC,
* it writes a read-only register,
* it writes ``RING_COUNT`` with a 32-bit value outside 1 to 40,
* the core is in reset, as given in the section Resets.

A read that ends with ``apb_pslverr`` returns ``apb_prdata`` 0. For a write, ``apb_prdata`` carries no meaning. A core reset returns every register to its reset value, the area table and ``PHI_MASK`` included. A reset of ``presetn`` alone changes no register.

Release 1.0 has no mask and ends every access to 0x010 with ``apb_pslverr``, as for the other addresses not in its table. From release 1.1 on, ``PHI_MASK`` is read and written there without error, and every other address keeps the response of release 1.0.

Up to release 1.3, 0x014 is not in the table. From release 1.4 on, a read of ``REVISION`` returns the constant of the build without error, a write ends with ``apb_pslverr`` as for every read-only register, and every other address keeps the response of release 1.3. The layouts of release 1.6 read:

.. list-table::
   :header-rows: 1
   :widths: 50 30

   * - build
     - ``REVISION``
   * - ASAP7 at 1.0 GHz
     - 0x01010600
   * - ASAP7 at 1.1 GHz
     - 0x02010600
   * - IHP SG13G2
     - 0x03010600
   * - compact ASAP7 1.0 GHz derivative
     - 0x04010600

Bits 23:8 give the release of the RTL that a layout holds, not the release in which the layout was made, and bits 31:24 tell the layout products apart. The layouts of releases 1.4 and 1.5 hold the RTL of release 1.4 and read 0x0104 in bits 23:8. Each bit of ``REVISION`` is taken from one of a pair of tie cells, so a later metal revision changes bits 7:0 without new base layers.

Event count
~~~~~~~~~~~

``EVENT_COUNT`` counts complete events. An event is counted at the beat of its last ring when every accepted beat of it, from its first ring on, broke no framing rule. A first-ring beat begins a new event clean, even when it breaks the event before it. The framing rules are those of the Almere-PUM specification, section Framing.

For a last ring sampled at edge ``n``, the step is formed at edge ``n + 1`` and the counter adds it at edge ``n + 2``. The window of a counter read given in the section Requests that meet holds for ``EVENT_COUNT`` as for the other counters.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - ``EVENT_COUNT``
   * - one-ring event
     - A beat with both flags is a complete event and is counted, also where it breaks an open event.
   * - first ring inside an open event
     - The open event is never counted. The first ring counts in ``FRAME_ERRORS`` and begins a new event, which is counted at its last ring if no later beat of it breaks a rule.
   * - gap inside an open event
     - The beat after the empty slot breaks a rule, so the event is not counted. A beat with only the last-ring flag after a closed event belongs to no event and counts nothing.
   * - ring past ``RING_COUNT``
     - An event of more rings than ``RING_COUNT`` is not counted. An event of exactly ``RING_COUNT`` rings is counted.
   * - ``RING_COUNT`` changed within an event
     - Each beat is judged with the value that it reads at edge ``n + 1``, with the window of a ``RING_COUNT`` write. A lower value that a later beat of the event reaches leaves the event uncounted. A higher value lets a beat pass that the old value would have broken.
   * - core reset
     - The counter reads 0 after edge ``R`` (section Resets) until it adds the first event whose first-ring beat is accepted at ``G`` or later. No event with a beat sampled before ``G`` is counted after the reset. A reset that acts at edge ``n`` of the event's last ring drops the beat, one that acts at ``n + 1`` clears the step, and one that acts at ``n + 2`` clears the counter in place of the add, so in none of these cases is the event counted.
   * - beats dropped after a core reset
     - The event open at the reset is never counted. The beats dropped after the reset belong to no event, so a last-ring flag among them counts nothing. The first first-ring beat accepted after the reset begins a clean event.
   * - edge of the step
     - An event is counted at edge ``n + 2`` of its last ring. A counter read includes every event whose last ring was sampled at least 3 ``clk`` edges before ``S``, and no event whose last ring was sampled after ``E``.

Up to release 1.5, ``EVENT_COUNT`` counts accepted first-ring beats on every layout of metal revision 0. The metal-only change of release 1.4 on builds 1 to 3, which reads 1 in bits 7:0 of ``REVISION``, counts complete events by the rule given here.

Phi-column mask
~~~~~~~~~~~~~~~

A ring takes the mask at the edge that samples its beat, and a masked tower is taken as 0 from the input register on:

* It is ranked as 0. With 16 bins its pair sum counts it as 0.
* Its output tower is 0, never 511, also where the input tower was 511.
* It is not counted in ``SATURATION_COUNT``.
* The unmasked towers of the ring are subtracted as in release 1.0, against the pileup of a density whose medians count the masked towers as 0.

The flags, ``EVENT_COUNT``, ``FRAME_ERRORS`` and the latency do not depend on the mask. With ``PHI_MASK`` at 0, every output beat equals that of release 1.0, and so does every register but ``EVENT_COUNT`` and ``REVISION``.

APB transfers
-------------

The port is an APB3 slave and every access has wait states, because the bridge carries it to the ``clk`` domain and back through two synchronizers in each direction (Almere-PUM specification, section Crossings). The master holds the access phase until ``apb_pready`` is high, as APB3 requires.

``apb_pready`` is high for exactly one ``pclk`` cycle at the end of each access and low at every other time. ``apb_pslverr`` is low whenever ``apb_pready`` is low. ``apb_prdata`` is valid in the cycle in which ``apb_pready`` is high.

``pclk`` may stop while no access is in progress and neither reset is low.

Edges of an access are named here as follows. ``S`` is the first ``pclk`` edge that samples the access phase (``apb_psel`` and ``apb_penable`` high), and ``E`` is the ``pclk`` edge at which ``apb_pready`` is sampled high.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - access
     - wait states (``pclk`` edges from ``S`` to ``E``, ``E`` not counted)
   * - performed, with the bridge idle and the core out of reset
     - 7 to 11, at the clock frequencies of either build
   * - refused while the bridge sees the core in reset
     - 1, with ``apb_pslverr``
   * - started in the wait after ``presetn`` (section Resets)
     - as performed, counted from the edge at which the bridge starts it

A performed access takes effect in the ``clk`` domain at one ``clk`` edge, the perform edge, which lies after ``S`` and before ``E``.

Requests that meet
------------------

Where a window is given, either outcome is correct inside it and the stated outcome is required outside it. The edges ``S`` and ``E`` are those of the APB access, and ``n`` is the ``clk`` edge that samples a beat.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - situation
     - outcome
   * - ``AREA_WEIGHT[i]`` written while rings of index ``i`` pass
     - A ring reads its weight at edge ``n + 9``. A ring whose edge ``n + 9`` is before ``S`` uses the old value, and one whose edge ``n + 9`` is after ``E`` uses the new value. A ring in between uses either, and once one ring has used the new value every later ring does too. Rings of other indices are not affected.
   * - ``RING_COUNT`` written during an event
     - A beat reads ``RING_COUNT`` when its index is formed, at edge ``n + 1``, with the same window as above. A lower value makes every following beat of the event whose previous index + 1 reaches it count in ``FRAME_ERRORS`` and take index ``RING_COUNT - 1``. A higher value lets the event go on without error. A value outside 1 to 40 ends with ``apb_pslverr`` and changes nothing.
   * - ``PHI_MASK`` written while rings pass
     - A ring takes the mask at edge ``n``, with its towers, and every tower of the ring is masked by the same value. A ring whose edge ``n`` is before ``S`` uses the old mask, and one whose edge ``n`` is after ``E`` uses the new mask. A ring in between uses either, and once one ring has used the new mask every later ring does too. Counted in ``clk`` edges, the write takes effect at the perform edge, the fourth or fifth ``clk`` edge after the ``pclk`` edge at which the bridge starts the access (``S`` for an idle bridge). A ring sampled at the perform edge or earlier uses the old mask, and a ring sampled later uses the new one.
   * - ``PHI_MASK`` written during an event
     - The rings of the event on each side of the switch use the old and the new mask, as in the row above, so one event can carry two masks. The ring index, the link bits, the flags, ``EVENT_COUNT`` and ``FRAME_ERRORS`` are not affected, and ``SATURATION_COUNT`` counts each ring under its own mask. The smoother reads the medians of linked neighbors, so the density of the last ring with the old mask and that of the first ring with the new mask each combine medians formed under both masks.
   * - ``PHI_MASK`` read
     - Returns the mask at the perform edge, all 32 bits, with ``apb_pslverr`` low.
   * - counter read while the counter counts
     - The value is the count at the perform edge. It includes every beat sampled at least 3 ``clk`` edges before ``S`` and no beat sampled after ``E``. The three counters are read by separate accesses, so two of them are never read at the same edge.
   * - a write and a read of the same register
     - APB carries one access at a time, so they are performed in the order of the port.
   * - access during a core reset
     - Refused with ``apb_pslverr`` after one wait state, no request is raised, and ``apb_prdata`` is 0. See the section Resets for the window.
   * - access started before the refusal window that has not ended when ``rst_n`` falls
     - It ends normally if the bridge saw its acknowledge before it saw the core in reset, which is possible only when it was performed before the synchronized core reset asserted. Otherwise its request is withdrawn and it ends with ``apb_pslverr``, whether it was performed or not. A write performed before the reset is undone by the reset. It always ends.
   * - access right after a core reset
     - Refused or performed according to the window in the section Resets. It is performed at most once.
   * - ``PHI_MASK`` written around a core reset
     - A write refused in the refusal window ends with ``apb_pslverr`` after one wait state, raises no request and leaves the mask at 0. A write in progress when ``rst_n`` falls ends as in the row for an access started before the refusal window, and a write performed before the synchronized core reset asserts is undone by it. A write whose access phase is sampled at the first ``pclk`` edge after ``rst_n`` rises is refused, since that edge lies before the window in the section Resets in which an access can first be performed. Every ring accepted after the reset uses mask 0 until the perform edge of the first write performed after it.
   * - ``PHI_MASK`` written around a ``presetn`` reset
     - An APB reset alone keeps the mask. A write in progress when ``presetn`` falls is performed once or not at all, and started again after the release if the master keeps its access phase, so the mask holds the old or the new value, and a read shows which. A write whose access phase is sampled in the first ``pclk`` cycle after ``presetn`` rises waits with ``apb_pready`` low. With no access left over it is started at the sixth or seventh ``pclk`` edge after ``presetn`` rises, and it is performed once. Rings sampled before that edge use the old mask.
   * - access during a ``presetn`` reset
     - While the bridge's synchronized reset is asserted, ``apb_pready`` and ``apb_pslverr`` are low and no request is raised. The access waits.
   * - access in progress when ``presetn`` falls
     - It ends normally if ``apb_pready`` is returned before the bridge's reset asserts. Otherwise it does not end at the port, and it is performed once, from the address and data of its access phase, or not at all. A master that keeps the access phase through the reset has it started as a new access after the release, so a write can be performed twice. The stream and the other registers are not affected.
   * - access right after a ``presetn`` reset
     - Started once the bridge has seen the acknowledge low at three consecutive edges after its reset is released, then performed normally. See the section Resets for the cycles.
   * - beat right after a core reset
     - See the section Resets. Beats are dropped until the first first-ring beat, and each dropped beat after the reset counts in ``FRAME_ERRORS``.
   * - beats during a ``presetn`` reset
     - Processed as usual.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` resets the APB bridge in the ``pclk`` domain. Each enters its domain through a synchronizer of two flops for both edges. The n-th edge after a change of a port is counted from the first edge that follows the change, which can still see the old level.

Minimum lengths
~~~~~~~~~~~~~~~

Both resets are applied with both clocks running. The Almere-PUM specification, section Resets, derives these lengths.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``presetn``
     - 4 ``pclk`` periods
   * - ``rst_n``
     - 4 ``clk`` periods plus 4 ``pclk`` periods

Core reset alone
~~~~~~~~~~~~~~~~

The synchronized core reset asserts at edge ``R``, the third or fourth ``clk`` edge after ``rst_n`` falls, and is released at edge ``G``, the third or fourth ``clk`` edge after ``rst_n`` rises. The ports behave normally before ``R``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port or register
     - seen
   * - tower outputs
     - A beat sampled at edge ``R - 14`` or earlier is output as usual. Every later ring in flight is lost. ``tower_out_valid``, ``tower_out_first`` and ``tower_out_last`` are low from edge ``R + 1`` until the first beat accepted after ``G`` comes out.
   * - tower inputs
     - Beats sampled from ``R`` to ``G - 1`` are dropped and not counted. From ``G`` on, beats are dropped until the first first-ring beat, and each such dropped beat counts in ``FRAME_ERRORS``. The first beat that can be accepted is therefore sampled at the third or fourth ``clk`` edge after ``rst_n`` rises.
   * - registers
     - Every register holds its reset value after edge ``R``, ``PHI_MASK`` included.
   * - ``EVENT_COUNT``
     - Reads 0 after edge ``R`` until it adds the first event whose first-ring beat is accepted at ``G`` or later. An event cut by the reset is never counted, nor is one whose last ring is sampled at ``R - 2``, ``R - 1`` or ``R`` (section Event count).
   * - APB
     - An access phase sampled from the fourth ``pclk`` edge after the fifth ``clk`` edge after ``rst_n`` falls is refused with ``apb_pslverr`` after one wait state, and refusal continues until the bridge sees the core out of reset. This is the refusal window. An access phase sampled from the fourth ``pclk`` edge after the fifth ``clk`` edge after ``rst_n`` rises is performed. One sampled before the third ``pclk`` edge after the third ``clk`` edge after ``rst_n`` rises is refused. One sampled between those two edges is refused or performed.
   * - access in progress
     - The bridge is not reset. An access whose acknowledge the bridge saw before it saw the core in reset ends with its own response. Any other access in progress has its request withdrawn and ends with ``apb_pslverr``. A write performed before ``R`` is undone by the reset in either case.

APB reset alone
~~~~~~~~~~~~~~~

The bridge's synchronized reset asserts at the third or fourth ``pclk`` edge after ``presetn`` falls and is released at the third or fourth ``pclk`` edge after ``presetn`` rises.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port or register
     - seen
   * - APB outputs
     - ``apb_pready`` and ``apb_pslverr`` are low while the bridge's reset is asserted, and ``apb_prdata`` carries no meaning.
   * - APB after the release
     - The bridge starts no request until it has seen the acknowledge low at three consecutive ``pclk`` edges. With no access left over, the first request is started at the sixth or seventh ``pclk`` edge after ``presetn`` rises, and an access phase sampled earlier waits with ``apb_pready`` low until then.
   * - tower stream
     - Not affected.
   * - registers
     - Not affected, ``PHI_MASK`` included, except that a write in progress when ``presetn`` fell is performed once or not at all, and started again after the release if the master keeps its access phase.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each domain behaves as it does alone. The first access after both are released is performed once the bridge sees the core out of reset and has completed its count after ``presetn``. A refusal raises no request, so it does not wait for that count: while the bridge still sees the core in reset, an access phase sampled from the first edge after the bridge's reset is released, the third or fourth ``pclk`` edge after ``presetn`` rises, is refused after one wait state.

Test mode
~~~~~~~~~

With ``test_mode`` high and ``scan_en`` low the block works as in functional operation, except that each reset pin bypasses its synchronizer. A reset then acts at the first edge of its clock after its pin changes, in place of the third or fourth. The first ``clk`` edge after ``rst_n`` falls clears ``tower_out_valid``, so the receiver samples it low from the second. A beat sampled at the first ``clk`` edge after ``rst_n`` rises can be accepted. The bridge's reset asserts and releases at the first ``pclk`` edge after ``presetn`` changes. The minimum lengths stay as given above.

Test vectors
------------

``model/make_cases.py`` writes the vector files in ``tests/cases/`` from the reference model with a fixed seed. Every file is read with ``$readmemh``. Its first line is a ``//`` comment that names the generator, and every other line is one word of hex digits, most significant first.

.. list-table::
   :header-rows: 1
   :widths: 28 54 18

   * - file
     - content
     - lines
   * - ``workload_in.hex``
     - 10 back-to-back events of 40 rings, without gaps
     - 400
   * - ``workload_out_32.hex``, ``workload_out_16.hex``
     - expected outputs of ``workload_in.hex`` with the reset area table, for ``PHI_BINS`` 32 and 16
     - 400
   * - ``weighted_weights.hex``
     - an area table, entry 0 first, with 0xFF at entry 0 and 0x00 at entry 39
     - 40
   * - ``weighted_out_32.hex``, ``weighted_out_16.hex``
     - expected outputs of ``workload_in.hex`` with ``weighted_weights.hex`` written first
     - 400
   * - ``workload_counts.hex``
     - ``EVENT_COUNT``, ``SATURATION_COUNT`` and ``FRAME_ERRORS`` after ``workload_in.hex``, with either table
     - 3
   * - ``framing_in.hex``
     - the framing cases that need neither a register write nor a reset during the run, with gaps, starting with two beats that must be dropped after the reset
     - 82
   * - ``framing_out_32.hex``, ``framing_out_16.hex``
     - expected outputs of ``framing_in.hex`` with the reset area table
     - 82
   * - ``framing_counts.hex``
     - the three counters after ``framing_in.hex``
     - 3

An input line is 73 hex digits (292 bits). Bits 291:288 are ``{0, valid, first, last}`` and bits 287:0 are ``tower_in_data``. Line ``j`` is driven before edge ``j`` of the run, on consecutive edges, including the lines with valid low.

An output line is 76 hex digits (304 bits). Bits 303:300 are ``{0, valid, first, last}``, bits 299:288 are ``tower_out_density`` and bits 287:0 are ``tower_out_data``. Line ``j`` is what the receiver samples at edge ``j + 14``. On a line with valid low the density and data are the held values of the last output beat, or 0 where no beat has been output yet, and they are compared only after the first output beat of the run.

A weight line is 2 hex digits and a count line is 8 hex digits.

The vector files with masks are:

.. list-table::
   :header-rows: 1
   :widths: 28 54 18

   * - file
     - content
     - lines
   * - ``masked_in.hex``
     - events with saturated towers for the mask runs
     - 27
   * - ``masked_masks.hex``
     - the ``PHI_MASK`` value of each part, in turn
     - 4
   * - ``masked_out_32.hex``, ``masked_out_16.hex``
     - expected outputs of ``masked_in.hex`` under each mask of ``masked_masks.hex`` in turn, with the reset area table, for ``PHI_BINS`` 32 and 16
     - 108
   * - ``masked_counts.hex``
     - the three counters after ``masked_in.hex`` under each mask in turn
     - 12

Each run starts after a core reset, once the synchronized reset has been released, with ``RING_COUNT`` at 40 and the area table at its reset value or written from ``weighted_weights.hex``. The counters are read after the last output beat. The expected outputs do not depend on the edge at which the run starts.
