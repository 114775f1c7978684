Revision B: the metal-only change of release 1.4
================================================

Revision B changes what ``EVENT_COUNT`` counts and sets the metal revision of ``REVISION`` to 1 on each revision A layout, in the metal layers below the held ones alone. The rule is given in the Almere-PUM interface document, section Event count in revision B, and the RTL, model, bench and interface text of revision B are the patches in ``eco/``, which ``make metal-eco-source`` applies to a copy in ``build/metal_eco/source``. The stage ``make metal-eco-BUILD`` (``flow/metal_eco/``) makes the change on the build's final revision A database and writes ``build/pum_BUILD_metal_eco/eco/6_final.{def,gds,v,odb,spef,sdc}``. Unless a figure names another run, it comes from the stage at commit 3061441 on the working build, whose final DEF files a later clean rebuild repeated byte for byte, and from the sign-off runs of the three revision B levels recorded on those layouts (``runs/release_1_4.rst``).

The change
----------

The revision B RTL adds two flops without reset to the framer. Their inputs are the next values of three flops that revision A already has, so that the layout can take them from those flops' ``D`` pins:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - term
     - next value of
     - expression
   * - F, first ring kept
     - ``control.first``
     - ``!reset & kept & input_first``
   * - L, last ring kept
     - ``control.last``
     - ``!reset & kept & input_last``
   * - E, framing error
     - ``frame_error_step``
     - ``!reset & input_valid & frame_error``

The clean flag loads ``F | (clean & !E)`` and the step register ``L & (F | (clean & !E))``. The step register's output replaces ``control.first`` at the event counter and its clock gate. A last ring sampled at edge ``n`` forms the step at edge ``n + 1``, and the counter adds it at edge ``n + 2``, the edges at which revision A counts a first ring.

Mapping onto spares
-------------------

The tables ``eco/change_asap7.tsv``, ``eco/change_asap7_1g1.tsv`` and ``eco/change_sg13g2.tsv`` give the gates by spare type and the nets or pins they connect. Seven gates are the same on the three builds (IHP takes ``Q_N`` where ASAP7 has ``QN``):

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - gate
     - spare type
     - inputs
   * - ``clean_kept``
     - nor2
     - the clean flop's ``QN``, and the net at ``frame_error_step``'s ``D`` pin
   * - ``clean_n``
     - nor2
     - the net at ``control.first``'s ``D`` pin, and ``clean_kept``
   * - ``clean``
     - inverter
     - ``clean_n``, to the clean flop's ``D``
   * - ``clean_flop``
     - scan flop
     - ``D`` from ``clean``
   * - ``step_n``
     - nand2
     - the net at ``control.last``'s ``D`` pin, and ``clean``
   * - ``step``
     - inverter
     - ``step_n``, to the step flop's ``D``
   * - ``step_flop``
     - scan flop
     - ``D`` from ``step``

Synthesis shares a term of ``control.first`` between the event counter and the sort network in each netlist, so each build needs one gate more to leave the sort network's first flag as it is:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - build
     - gate
     - use
   * - ASAP7 1.0 GHz
     - ``step_live``, nor2
     - the step outside reset, as ``_2424_`` forms it for ``control.first``, for the counter term ``u_regs._3147_/B2``
   * - ASAP7 1.1 GHz
     - ``step_true``, inverter
     - the step in true polarity for ``u_regs._3164_/A2``, ``u_regs._3165_/A`` and the counter clock gate, which took it from ``_2229_``
   * - IHP
     - ``step_live``, nor2
     - the step outside reset for ``u_regs._3669_/A2``, with its reset term taken ahead of ``rebuffer9755``

The counter's loads of ``control.first`` (directly, and on IHP through ``rebuffer10969``) move to the step flop's output. Its scan link, the sort network's first flag and every other scan input stay where they were. ``REVISION`` bit 0's read term moves from the pair's tie-low to its tie-high.

``flow/metal_eco/choose.py`` reads revision A's DEF, finds every free spare of each type by name and master, and takes the set that keeps the new wiring shortest, with the wire to the pins that move onto the step flop weighed three times. It passes over a spare whose pin lies more than half under another net's wiring on the layer above (43 on IHP, 2 on the ASAP7 1.1 GHz build, none on the 1.0 GHz build).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - build
     - group
     - spares used
   * - ASAP7 1.0 GHz
     - ``c4_r2``, ``c4_r1``
     - ``nor2_1``, ``nor2_2``, ``inv_1``, ``nand2_2``, ``flop_1`` of ``c4_r2``; ``inv_2``, ``nor2_1``, ``flop_1`` of ``c4_r1``
   * - ASAP7 1.1 GHz
     - ``c4_r2``, ``c4_r1``
     - ``nor2_1``, ``nor2_2``, ``inv_1``, ``inv_2``, ``nand2_2``, ``flop_1`` of ``c4_r2``; ``inv_2``, ``flop_1`` of ``c4_r1``
   * - IHP
     - ``c3_r2``, ``c2_r2``, ``c2_r1``
     - ``nor2_1``, ``nor2_2``, ``inv_1``, ``nand2_1``, ``flop_1`` of ``c3_r2``; ``inv_2`` of ``c2_r2``; ``nor2_2``, ``flop_1`` of ``c2_r1``

Routing
-------

The held layers are ``V4`` and ``M5`` to ``M9`` on ASAP7 and ``Via3``, ``Metal4`` and above on IHP, and new wiring runs on ``M2`` to ``M4`` and on ``Metal2`` and ``Metal3``. Before any spare is chosen, the layers of every net that the change touches are read from revision A's DEF. Taps are measured only to pins and to wiring below the held layers, so no join needs a held shape. On ASAP7 no changed net reaches ``V4``. On IHP the nets at ``control.first``'s and ``frame_error_step``'s ``D`` pins have ``Metal4`` wiring, which stays as it was, and their new pins join them on ``Metal3`` and below (``choose.txt`` in the stage's folder lists each changed net's layers).

``flow/metal_eco/patch.py`` makes the connection changes in the DEF. An old connection is cut at the via on the pin that leaves the net, and the wire and vias left dead-ended behind it are removed back to the point where the rest of the net goes on. The plan cut the via alone, but the stubs then broke the minimum area and blocked access to the spare pins. No held shape and no other pin is touched. ``flow/metal_eco/hold.py`` then writes a scratch layout in which every unchanged net, clock nets included, is special wiring, each wire an exact rectangle. A net that gains pins keeps its old wiring as special wiring, and its new pins get a scratch net to a tap drawn over its nearest wire below the held layers. The router routes the scratch nets on the low layers with its antenna repair off, since that adds cells, and ``flow/metal_eco/splice.py`` puts their wiring into the patched DEF, refusing any shape on a held layer and any added cell. Every other net keeps its DEF text byte for byte.

On ASAP7 the router added wiring only. On IHP it moved the old low-layer wiring of three nets that only lose pins, because their wires ran over the spare pins: the tie-low trunks of groups ``c3_r2`` and ``c2_r1`` and the net of ``rebuffer10969`` (``link_splice.txt``). None of the three has a held shape.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ASAP7 1.0 GHz
     - ASAP7 1.1 GHz
     - IHP
   * - stage time, ``make metal-eco-BUILD``
     - 43 s
     - 44 s
     - 55 s
   * - router's own rule check of the changed layout
     - clean
     - clean
     - clean, 0 antenna violations
   * - ``nets_rerouted`` (sign-off)
     - 18
     - 17
     - 21
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0

Function and timing
-------------------

Sign-off's ``equiv`` check proves each revision B netlist equal to the synthesized revision B RTL (``make synth-BUILD_metal_eco``) with no exception. The two spare flops pair with ``u_framer.event_clean_q`` and ``u_framer.event_step_q``, and all 6,523 registers' next states are proved. The change was timed with sign-off's own extraction of the changed layout. Setup and hold of the whole design moved by less than 0.01 ps on ASAP7. The worst paths into the event counter and into the two flops, before and after, each layout timed with the parasitics of its own recorded sign-off run (``make metal-eco-paths-BUILD METAL_ECO_PATHS_SIGNOFF=1``, reports ``paths_before_CORNER.txt`` and ``paths_after_CORNER.txt`` in the stage's folder), are all met:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - worst slack, before and after
     - ASAP7 1.0 GHz (ps)
     - ASAP7 1.1 GHz (ps)
     - IHP (ns)
   * - counter setup, slow corner
     - 278.3, 288.4
     - 244.1, 244.3
     - 1.874, 1.688
   * - counter hold, slow corner
     - 94.6, 86.9
     - 92.3, 77.7
     - 0.682, 0.631
   * - counter setup, fast corner
     - 611.7, 617.6
     - 561.3, 561.5
     - 4.320, 4.259
   * - counter hold, fast corner
     - 39.5, 37.8
     - 38.6, 35.1
     - 0.245, 0.212
   * - new flops, setup at the slow corner
     - 176.2
     - 164.4
     - 1.343
   * - new flops, hold at the fast corner
     - 41.0
     - 41.2
     - 0.226

No path of the change needed a spare buffer or delay cell.

Sign-off's antenna check of ``pum_sg13g2_metal_eco`` passed in the recorded and release runs, and the router's own antenna check of the changed IHP layout found no violation, so no antenna diode of the spare groups was connected. ASAP7 has no antenna rule. DRC and LVS of the three revision B layouts passed in the same runs. ``make metal-eco-frozen-BUILD`` judges the changed layout against revision A's alone, before any timing: on the working build at commit 84e93fe it passed 17 of 17 items on both ASAP7 builds and 15 of 15 on IHP (50, 54 and 49 s), with no cell added, removed, resized or moved and 18, 17 and 21 nets rerouted. The whole sign-off runs of the revision B levels judge ``frozen`` with the rest.

Attempts
--------

1. The first tables built the terms from register outputs and from internal nets of the framer, and left out the reset and the ``kept`` term. Frozen and slack passed on early copies of the revision A layouts, but sign-off's ``equiv`` check failed on IHP: the two spare flops found no partner and 33 registers' next states differed (``u_regs.event_count[*]`` and the flag). Cause: the layout did not take the RTL's next-state functions. Fix: the terms are taken from the ``D`` pins of ``control.first``, ``control.last`` and ``frame_error_step``, whose next values the RTL names.
2. The first IHP run of the corrected tables stopped in the router with ``DRT-0073``, no access point on ``spare_c3_r1_inv_2/Y`` and ``spare_c2_r1_inv_1/Y``. Cause: held ``Metal2`` wires of other nets ran over the whole pins. Fix: the chooser passes over such spares.
3. The first sign-off run of ``pum_sg13g2_metal_eco`` failed its electrical check: ``rebuffer9755/X`` drove 9 inputs, against the library's fanout limit of 8, because ``step_live`` took its reset term there. Fix: the term is taken at the buffer's input, whose net drove 7.

The upper layers were held in every attempt, so no layer is listed as changed.
