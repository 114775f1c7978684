Hand-off views against sign-off
===============================

The Liberty models of both builds were compared with sign-off's own timing of the same layouts, port by port, at the slow and fast corners. The layouts are those of the sign-off run recorded at commit 4c99b4b: each build's ``6_final.def`` and sign-off's output folder of that run, kept together outside the flow's folders. The layouts of the recorded run of 56b00af were compared again by the same commands (section Layouts of the recorded run). The typical corners and the shift mode were compared later on the release layouts, and the hand-off set was then made to rebuild to the same bytes (sections Typical corners and shift mode, and Rebuilds of the hand-off set).

The models written by the views scripts as they stood were optimistic at almost every port group, by up to 30 ps on ASAP7 and over 1 ns on IHP. Two causes were found, parasitics other than sign-off's and clock-to-output arcs without the derates. After the fixes below, every port bit of both builds lies within 1 ps of sign-off.

Method
------

``flow/views/compare_signoff.py`` runs sign-off's own ``timing/func/CORNER/sta.tcl`` in OpenROAD on a copy whose paths point into sign-off's output folder, so the session reads the same database, Liberty files, SPEF and constraints. It runs twice for each corner, with sign-off's reports replaced by those of ``flow/views/signoff_ports.tcl``. The first session records, in sign-off's setting, the slew at every port, the clock of its delay and the load on each output. The second session drops the drivers, port delays and clock uncertainty of the constraints, gives every port and clock pin the slew that it had in the first, and sets a delay of 0 to its clock on each port. A path then counts from the edge at the clock pin, as a Liberty arc does, with sign-off's parasitics, derates and propagated clocks. An input's setup is the period less the worst setup slack of its paths, its hold the negative worst hold slack, and an output's clock-to-output the arrival of its latest and earliest path.

The script reads each model's arcs at the same clock slew, data slews and load, the load with the output pin's own capacitance added, which is how the timer reads a model. It takes the worst over the bits of each group and the worst difference of any single bit. A model is optimistic where its setup or hold is smaller than sign-off's, its maximum clock-to-output smaller or its minimum larger. The script fails where that exceeds the tolerance at any bit, and where a port has an arc on one side only.

Commands, for each build (``asap7``, ``sg13g2``)::

    make views-asap7 VIEWS_DEF=$PWD/build/vcmp/asap7/6_final.def VIEWS_WORK=$PWD/build/views/flow_asap7
    make views-compare-asap7 VIEWS_SIGNOFF=build/vcmp/asap7/signoff

``VIEWS_WORK`` keeps the logs out of the flow's folder, which was being rebuilt. The comparison took 2 min 20 s on ASAP7 and 1 min 12 s on IHP with 4 threads. The models before the change were those that ``make views-KIT`` had written with the committed scripts from the same layouts, whose manifests give the same SHA-256 of ``6_final.def``. They were compared by calling the script on their folder with ``--reuse``, which reads the sign-off sessions of an earlier run.

Causes
------

Parasitics. Sign-off extracts the layout once in OpenROAD with the platform's rules and sets the resistance of each cut layer (ASAP7's technology LEF has none). On IHP it takes ``IHP_rcx_patterns.rules`` and scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one, through the SPEF's ``C_UNIT``. The views extracted in the place-and-route tool, on IHP with the kit's ``max`` and ``min`` magic rules. Summed over the nets, their SPEF files held:

.. list-table::
   :header-rows: 1

   * - build and corner
     - capacitance against sign-off's
     - resistance against sign-off's
     - net by net, capacitance
   * - ASAP7 SS
     - 1.12 times
     - 0.98 times
     - 0.72 to 2.73 times
   * - IHP slow
     - 2.51 times
     - 0.24 times
     - 1.33 to 6.09 times
   * - IHP fast
     - 2.52 times
     - 0.19 times
     - 1.31 to 6.16 times

The same tool with sign-off's rules and via resistances still read 12% more capacitance than sign-off on ASAP7 and 4% more on IHP, unevenly over the nets (0.93 to 2.57 times on IHP).

Derates. The tool's ``write_timing_model`` applies the constraints' derates to the setup and hold checks but not to its delay arcs. Written from one ASAP7 SS session on sign-off's SPEF with derates of 1.0, 1.05 and 1.10, the setup of ``tower_in_data[5]`` moved from -72.96 to -56.89 and -40.83 ps, while the clock-to-output of ``tower_out_data[5]``, read at an ideal clock edge and 4 fF, stayed 384.9 ps in all three. The session's own timer read that path at 404.0 ps with the derates of 1.05, 5% later. The clock tree paths stayed nominal too.

Fix
---

- ``flow/views/parasitics.tcl`` extracts the layout once in OpenROAD, with the rules and via resistances of sign-off (``VIEWS_RULES_KIT``, ``VIEWS_VIA_OHMS_KIT`` in ``flow/views.mk``), and writes each corner's SPEF with its capacitance unit scaled as sign-off's (``VIEWS_CORNERS_KIT``). Each corner's model is written from that file, which is the one handed over. Apart from the date line, the SPEF files of both builds are equal to sign-off's.
- ``write_derated_model`` in ``tools/views.tcl`` writes the model and scales its clock-to-output tables and clock tree paths by the constraints' derates, late 1.05 and early 0.95.
- ``make views-compare-KIT`` runs the comparison, at first with a tolerance of 1 ps (``VIEWS_COMPARE_TOLERANCE``), and since the recorded run of 56b00af with none and a guard band in the models (below).

A third set of models, with the derates applied but from the tool's own extraction with sign-off's rules, via resistances and scaling, was written by the same ``timing.tcl`` and compared. It was still optimistic by up to 6.3 ps on ASAP7 and 24.1 ps on IHP, so the extraction was moved to OpenROAD.

Results
-------

The worst single port bit of each corner, where a negative margin is on the optimistic side, and the number of port groups with a bit beyond 1 ps on that side, out of 20:

.. list-table::
   :header-rows: 1

   * - build and corner
     - before
     - derates, the tool's extraction
     - after
   * - ASAP7 SS
     - -30.1 ps, ``scan_out[5]`` clock to output max, 18 groups
     - -6.3 ps, the same bit, 14 groups
     - -0.9 ps, ``apb_psel`` hold, none
   * - ASAP7 FF
     - -15.9 ps, ``scan_out[5]`` clock to output max, 15 groups
     - -3.3 ps, the same bit, 9 groups
     - -0.4 ps, ``apb_psel`` hold, none
   * - IHP slow
     - -1,114.7 ps, ``scan_out[6]`` clock to output min, 12 groups
     - -24.1 ps, ``tower_in_data[50]`` setup, 12 groups
     - -0.8 ps, ``tower_in_data[58]`` setup, none
   * - IHP fast
     - -343.6 ps, ``apb_pready`` clock to output min, 13 groups
     - -7.6 ps, ``tower_in_data[50]`` setup, 10 groups
     - -0.5 ps, ``tower_in_data[58]`` setup, none

The comparison failed on the models before the change and passed after it::

    compare sign-off: FAIL, a model is optimistic (40 rows, tolerance 1.0 ps)
    compare sign-off: PASS (40 rows, tolerance 1.0 ps)

Group by group, the worst value over the bits in ps, with the worst single bit's margin:

ASAP7

======  ============  ===================  ========  ======  =========  =====  =========
corner  ports         check                sign-off  before  worst bit  after  worst bit
======  ============  ===================  ========  ======  =========  =====  =========
SS      tower_in_*    setup                -15.2     -12.3   -1.9       -15.7  -0.7
SS      tower_in_*    hold                 168.9     168.7   -3.4       168.3  -0.7
SS      apb_* inputs  setup                392.0     401.5   -1.0       392.0  -0.5
SS      apb_* inputs  hold                 13.6      13.8    -2.0       13.3   -0.9
SS      scan_in       setup                -41.0     -46.7   -5.7       -41.5  -0.7
SS      scan_in       hold                 157.1     154.8   -3.2       156.6  -0.7
SS      scan_in[8]    setup                37.0      36.9    -0.1       36.5   -0.5
SS      scan_in[8]    hold                 12.2      10.9    -1.3       11.3   -0.9
SS      tower_out_*   clock to output max  445.2     422.6   -22.6      445.7  +0.2
SS      tower_out_*   clock to output min  326.2     344.6   -25.6      326.2  -0.0
SS      apb_prdata    clock to output max  312.8     303.3   -14.2      312.6  -0.2
SS      apb_prdata    clock to output min  212.4     226.2   -18.7      212.1  +0.2
SS      apb_pready    clock to output max  286.1     276.1   -9.9       286.1  +0.0
SS      apb_pready    clock to output min  234.1     249.5   -15.4      233.9  +0.3
SS      apb_pslverr   clock to output max  285.8     276.7   -9.2       285.8  -0.0
SS      apb_pslverr   clock to output min  232.7     248.4   -15.7      232.5  +0.2
SS      scan_out      clock to output max  506.4     476.3   -30.1      506.9  +0.3
SS      scan_out      clock to output min  325.4     345.5   -23.7      325.4  -0.0
SS      scan_out[8]   clock to output max  259.9     250.5   -9.4       259.8  -0.2
SS      scan_out[8]   clock to output min  214.8     229.1   -14.3      214.6  +0.2
FF      tower_in_*    setup                -23.5     -22.0   -0.7       -23.7  -0.3
FF      tower_in_*    hold                 107.1     107.0   -1.8       106.9  -0.3
FF      apb_* inputs  setup                189.9     193.7   -0.3       190.0  -0.1
FF      apb_* inputs  hold                 19.0      19.1    -1.0       18.9   -0.4
FF      scan_in       setup                -45.0     -47.9   -3.1       -45.2  -0.2
FF      scan_in       hold                 100.9     101.0   -1.7       100.7  -0.3
FF      scan_in[8]    setup                12.8      13.1    +0.3       12.7   -0.1
FF      scan_in[8]    hold                 17.1      16.4    -0.7       16.7   -0.4
FF      tower_out_*   clock to output max  235.6     223.7   -11.9      235.7  -0.0
FF      tower_out_*   clock to output min  176.6     187.2   -13.0      176.5  +0.0
FF      apb_prdata    clock to output max  150.3     145.4   -6.7       150.2  -0.2
FF      apb_prdata    clock to output min  109.2     116.0   -8.9       108.9  +0.1
FF      apb_pready    clock to output max  138.8     133.6   -5.2       138.8  -0.1
FF      apb_pready    clock to output min  119.2     126.7   -7.6       119.0  +0.2
FF      apb_pslverr   clock to output max  138.6     133.7   -5.0       138.6  -0.0
FF      apb_pslverr   clock to output min  118.8     126.5   -7.7       118.6  +0.2
FF      scan_out      clock to output max  267.7     251.8   -15.9      267.8  +0.1
FF      scan_out      clock to output min  182.5     192.4   -11.7      182.4  +0.0
FF      scan_out[8]   clock to output max  130.2     125.5   -4.8       130.2  -0.0
FF      scan_out[8]   clock to output min  111.6     118.8   -7.2       111.4  +0.1
======  ============  ===================  ========  ======  =========  =====  =========

IHP SG13G2 (slow is ``slow_1p08V_125C``, fast is ``fast_1p32V_m40C``)

======  ============  ===================  ========  ======  =========  ======  =========
corner  ports         check                sign-off  before  worst bit  after   worst bit
======  ============  ===================  ========  ======  =========  ======  =========
slow    tower_in_*    setup                37.5      364.6   -162.4     37.5    -0.8
slow    tower_in_*    hold                 1079.2    1244.8  -344.4     1079.3  -0.7
slow    apb_* inputs  setup                3147.5    4415.2  +19.2      3147.7  -0.4
slow    apb_* inputs  hold                 -49.2     -76.2   -178.5     -49.1   -0.1
slow    scan_in       setup                -213.1    338.1   -178.0     -212.6  -0.2
slow    scan_in       hold                 1077.8    1240.5  -379.3     1077.5  -0.8
slow    scan_in[8]    setup                135.3     179.6   +44.3      135.4   +0.1
slow    scan_in[8]    hold                 34.7      5.7     -29.0      34.6    -0.1
slow    tower_out_*   clock to output max  2491.4    3189.8  +118.7     2492.0  -0.5
slow    tower_out_*   clock to output min  1787.5    2109.8  -877.1     1787.4  -0.2
slow    apb_prdata    clock to output max  1528.9    2245.5  +51.7      1529.6  +0.6
slow    apb_prdata    clock to output min  955.8     1101.0  -745.8     955.8   -0.5
slow    apb_pready    clock to output max  1706.1    2817.4  +1111.3    1706.2  +0.1
slow    apb_pready    clock to output min  1451.2    2535.2  -1084.1    1451.0  +0.2
slow    apb_pslverr   clock to output max  1497.1    2099.2  +602.1     1497.3  +0.3
slow    apb_pslverr   clock to output min  1287.5    1930.1  -642.6     1287.4  +0.1
slow    scan_out      clock to output max  3160.7    4124.6  +191.5     3160.9  -0.3
slow    scan_out      clock to output min  1877.7    2251.3  -1114.7    1877.5  +0.0
slow    scan_out[8]   clock to output max  1517.6    2263.0  +745.3     1518.0  +0.4
slow    scan_out[8]   clock to output min  1303.4    2076.3  -772.9     1303.3  +0.1
fast    tower_in_*    setup                -57.5     63.0    -16.3      -57.5   -0.5
fast    tower_in_*    hold                 495.9     504.9   -157.2     495.9   -0.1
fast    apb_* inputs  setup                1224.9    1614.8  +13.1      1225.5  -0.0
fast    apb_* inputs  hold                 -9.1      -25.7   -65.7      -9.2    -0.2
fast    scan_in       setup                -191.0    43.6    -24.7      -190.7  -0.1
fast    scan_in       hold                 491.7     506.3   -170.5     491.8   -0.2
fast    scan_in[8]    setup                28.3      55.9    +27.6      28.4    +0.1
fast    scan_in[8]    hold                 35.8      14.3    -21.5      35.7    -0.1
fast    tower_out_*   clock to output max  1025.3    1207.3  -9.8       1025.8  -0.2
fast    tower_out_*   clock to output min  765.5     841.9   -254.1     765.3   -0.1
fast    apb_prdata    clock to output max  591.0     812.3   +0.6       591.1   +0.1
fast    apb_prdata    clock to output min  396.4     436.3   -235.3     396.4   -0.0
fast    apb_pready    clock to output max  651.5     997.2   +345.7     651.6   +0.0
fast    apb_pready    clock to output min  556.8     900.4   -343.6     556.4   +0.4
fast    apb_pslverr   clock to output max  584.4     764.8   +180.4     584.6   +0.2
fast    apb_pslverr   clock to output min  505.5     707.5   -201.9     505.1   +0.4
fast    scan_out      clock to output max  1261.1    1508.2  +14.8      1261.3  +0.1
fast    scan_out      clock to output min  801.9     895.2   -317.3     801.6   -0.3
fast    scan_out[8]   clock to output max  583.6     814.7   +231.1     583.8   +0.2
fast    scan_out[8]   clock to output min  505.0     748.0   -243.0     504.2   +0.7
======  ============  ===================  ========  ======  =========  ======  =========

What is left
------------

After the change the worst bit lies 0.93 ps on the optimistic side (``apb_psel`` hold at ASAP7 SS). To find where that comes from, the second session of ASAP7 SS was run once more with every port and clock slew set to 20 ps, an index point of the model's tables, and the model was read at the same point. There no check lay more than 0.07 ps under sign-off's, so the rest at sign-off's slews of the inputs and clocks, 10 to 37 ps, comes from the linear reading of the tables between their points. The same run of IHP slow at 96.6 ps, an index point of its tables, left ``tower_in_data[194]`` hold 0.55 ps under sign-off's, a difference between the two timers. The tolerance of 1 ps covered both on these layouts, and not on the next ones (below).

The notch check passed on both builds after the change, with the technology LEF copy now written into its own folder (``build/views/pum_asap7/notch/``) and no longer into the views:

.. code-block:: text

    notch check: 291 nets, 0 without wire, global overflow on 0 gcell edges, 0 violations, 0 opens, 0 faults, 0.086 s
    notch check: 291 nets, 0 without wire, global overflow on 156 gcell edges, 0 violations, 0 opens, 0 faults, 0.071 s

``make notch-check-fault-asap7`` and ``make notch-check-fault-sg13g2`` ran it on the tool's abstract before the outline is applied. It failed there on the overlap (``DPL-0033``) and with 291 and 1,228 router violations, as the fault targets require.

Layouts of the recorded run
---------------------------

The same comparison ran in ``make signoff-own`` of the recorded run of 56b00af
(``runs/closure.rst``), on that run's layouts and sign-off folders. ASAP7 passed, with its
worst bit 0.9 ps on the optimistic side. IHP failed: three bits read beyond the tolerance of
1 ps, where the layout had moved the ports' slews between the models' table points::

    slow_1p08V_125C  tower_in_*  clk  hold                 -1.1 tower_in_data[246]  optimistic
    slow_1p08V_125C  scan_in     clk  hold                 -1.3 scan_in[7]          optimistic
    slow_1p08V_125C  scan_out    clk  clock to output max  -1.4 scan_out[7]         optimistic
    compare sign-off: FAIL, a model is optimistic (40 rows, tolerance 1.0 ps)

So the models now carry a guard band (``VIEWS_GUARD_KIT`` in ``flow/views.mk``): 2 ps on
ASAP7 and 3 ps on IHP are added to every setup and hold constraint and to every late delay
arc, and taken from every early one, and the comparison allows no optimism at all
(``VIEWS_COMPARE_TOLERANCE = 0``). On the same layouts every bit then read on the
pessimistic side, by at least 1.1 ps on ASAP7 (``scan_in[8]`` hold, SS) and 1.6 ps on IHP
(``scan_out[7]`` clock to output, slow)::

    compare sign-off: PASS (40 rows, tolerance 0.0 ps)    (ASAP7)
    compare sign-off: PASS (40 rows, tolerance 0.0 ps)    (IHP)

Typical corners and shift mode
------------------------------

The models of the typical corners (ASAP7 ``TT``, IHP ``typ_1p20V_25C``) and the shift mode had not been compared with sign-off. They were compared on the release layouts, the final DEFs ``8c8d00e2c3c0`` (ASAP7) and ``077a343288d9`` (IHP) of the recorded run of 56b00af and of release 1.0.

The views have no shift-mode model. They are written from the functional constraints, in which ``scan_en`` and ``test_mode`` are held at 0. The chip times its scan chains with the same models, so each corner's model was held against sign-off's shift session of that corner too. ``flow/views/compare_signoff.py`` takes ``--shift-corners`` for this and runs sign-off's ``timing/shift/CORNER/sta.tcl`` with the same two port steps as in the functional mode. A port arc that the shift session times and the model lacks fails the comparison. An arc of the model that the shift session does not time is listed. None was, because sign-off's shift sessions time every port bit that the functional ones do. ``make views-compare-KIT`` now compares all three corners in both modes, 12 sessions in all.

When this comparison was made, sign-off's output folders in the working build (``build/signoff/pum_KIT``) held an earlier layout of each build. Their ``report.json`` named ``6_final.def`` with SHA-256 ``2b9494ae94a7`` (ASAP7) and ``5258881cfdca`` (IHP), the layouts of 4c99b4b. Against them, the first comparison of the release views put single bits up to 68.3 ps on the optimistic side (``tower_in_data[272]`` setup at ASAP7 SS), and the comparison failed on both builds. It had compared two layouts, so the script now checks first that sign-off's report names the layout that the views' manifest names, by its checksum. On the sign-off folder of 4c99b4b it then stops at once::

    make views-compare-asap7 VIEWS_DIR=build/views11/pum_asap7 VIEWS_SIGNOFF=build/vcmp/asap7/signoff
    compare sign-off: the views were written from build/pum_asap7/flow/results/asap7/almere_pum/base/6_final.def (8c8d00e2c3c0), and sign-off in build/vcmp/asap7/signoff read build/pum_asap7/flow/results/asap7/almere_pum/base/6_final.def (2b9494ae94a7)

Sign-off's timing was therefore run again on the release layouts, into a folder of its own, and the views were written and compared from there::

    signoff run signoff/pum_asap7.toml --only slack --out build/views11/signoff_asap7 -j 4
    make views-asap7 VIEWS_DIR=build/views11/pum_asap7 VIEWS_WORK=$PWD/build/views11/work_asap7
    make views-compare-asap7 VIEWS_DIR=build/views11/pum_asap7 VIEWS_SIGNOFF=build/views11/signoff_asap7

and the same for ``sg13g2``. Sign-off's slack check passed 30 of 30 items on each build, with the release run's figures (setup slack 0.075688 ns and hold slack 0.006354 ns on ASAP7, 0.64272 ns and 0.034166 ns on IHP), in 2 min 5 s and 1 min 12 s. At the slow and fast corners its sessions gave the same tables of port slews and arcs, byte for byte, as the comparison against the recorded run's sign-off had. The comparison took 6 min 0 s on ASAP7 and 2 min 26 s on IHP with 4 threads, and passed on both::

    compare sign-off: PASS (120 rows, func at SS TT FF, shift at SS TT FF, tolerance 0.0 ps)
    compare sign-off: PASS (120 rows, func at slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C, shift at slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C, tolerance 0.0 ps)

The worst single bit of each session over 1,386 port arcs, where a positive margin is on the safe side, and the largest difference between sign-off's arcs of the two modes:

.. list-table::
   :header-rows: 1

   * - build and corner
     - functional mode
     - shift mode
     - shift against functional, sign-off
   * - ASAP7 SS
     - +1.10 ps, ``scan_in[8]`` hold
     - +1.10 ps, ``scan_in[8]`` hold
     - 0.002 ps
   * - ASAP7 TT
     - +1.55 ps, ``scan_in[1]`` hold
     - +1.55 ps, ``scan_in[1]`` hold
     - 0.002 ps
   * - ASAP7 FF
     - +1.62 ps, ``apb_penable`` hold
     - +1.62 ps, ``apb_penable`` hold
     - 0.002 ps
   * - IHP slow
     - +1.65 ps, ``scan_out[7]`` clock to output max
     - +1.69 ps, ``scan_in[7]`` hold
     - 0.32 ps
   * - IHP typical
     - +1.72 ps, ``tower_in_data[63]`` setup
     - +1.72 ps, ``tower_in_data[63]`` setup
     - 0.19 ps
   * - IHP fast
     - +2.46 ps, ``scan_out[7]`` clock to output min
     - +2.42 ps, ``scan_out[7]`` clock to output min
     - 0.09 ps

The typical corners lie within the band that the slow and fast corners showed. In shift, each port's worst path runs to or from the same register as in the functional mode, at every corner of both builds. The differences of up to 0.32 ps on IHP were not traced. The typical models, group by group, with the worst value over the bits of the model and of sign-off and the margin of the worst single bit, in ps:

============  ===================  =====  ========  =========  ======  ========  =========
ports         check                ASAP7  sign-off  worst bit  IHP     sign-off  worst bit
============  ===================  =====  ========  =========  ======  ========  =========
tower_in_*    setup                0.4    -1.3      +1.6       91.4    88.4      +1.7
tower_in_*    hold                 135.3  133.7     +1.6       616.1   613.2     +2.8
apb_* inputs  setup                257.6  252.4     +1.7       1771.1  1767.1    +2.1
apb_* inputs  hold                 20.0   17.7      +1.6       -16.9   -19.5     +2.5
scan_in       setup                -18.4  -20.1     +1.6       -194.5  -196.9    +2.4
scan_in       hold                 122.1  120.5     +1.5       708.8   705.8     +2.3
scan_in[8]    setup                29.5   27.7      +1.7       91.6    88.2      +3.4
scan_in[8]    hold                 9.6    8.0       +1.6       17.4    14.8      +2.6
tower_out_*   clock to output max  325.5  323.3     +2.1       1608.3  1605.1    +2.5
tower_out_*   clock to output min  234.4  236.5     +2.0       1136.0  1139.1    +2.8
apb_prdata    clock to output max  210.0  208.0     +1.8       905.9   903.1     +2.8
apb_prdata    clock to output min  144.4  146.5     +2.1       596.6   600.3     +3.4
apb_pready    clock to output max  196.8  194.7     +2.0       947.5   944.5     +3.0
apb_pready    clock to output min  161.3  163.4     +2.1       797.3   800.7     +3.4
apb_pslverr   clock to output max  190.8  188.8     +2.0       985.0   982.0     +3.0
apb_pslverr   clock to output min  155.8  157.9     +2.1       826.2   829.7     +3.5
scan_out      clock to output max  357.5  355.2     +2.1       1818.8  1815.8    +2.3
scan_out      clock to output min  223.1  225.2     +2.0       1188.5  1191.8    +2.6
scan_out[8]   clock to output max  176.5  174.5     +2.0       896.5   894.0     +2.6
scan_out[8]   clock to output min  144.9  147.0     +2.1       758.7   762.7     +4.0
============  ===================  =====  ========  =========  ======  ========  =========

To see the comparison fail on a typical model, the setup tables of ``tower_in_data[5]`` in a copy of the ASAP7 ``TT`` model were lowered by 5 ps, and the copy was compared with ``make views-compare-asap7 VIEWS_DIR=build/views11/fault_typical_asap7 VIEWS_SIGNOFF=build/views11/signoff_asap7``. The group's worst value still read on the safe side, and the single bit did not::

    func   TT      tower_in_*    clk    setup                0.4       -1.3         +1.7       -3.3 tower_in_data[5]     optimistic
    shift  TT      tower_in_*    clk    setup                0.4       -1.3         +1.7       -3.3 tower_in_data[5]     optimistic
    compare sign-off: FAIL, a model is optimistic (120 rows, func at SS TT FF, shift at SS TT FF, tolerance 0.0 ps)

For scan, the models leave out what the functional constraints hold constant. ``scan_en`` and ``test_mode`` have no arcs, and the block's sign-off does not time them either, since both modes hold them by case analysis. In test mode each reset pin bypasses its synchronizer and reaches the reset logic of its domain's registers, where the shift constraints bound its wires to one shift period. The models give each reset pin only its functional check to the synchronizer.

Rebuilds of the hand-off set
----------------------------

The GDS and SPEF files of the views carried the date of their run. The GDS was the flow's ``6_final.gds``, copied, whose library and structure headers (``BGNLIB``, ``BGNSTR``) hold the dates of its writing. The SPEF files held the date of the extraction in ``*DATE``. The Liberty files, abstract, netlists, SDC and pin order hold no date. A later build of them from the same layouts gave each the checksum of the release 1.0 record (``runs/release_1_0.rst``).

The views now write both without dates:

- ``flow/views/gds_copy.py`` copies the GDS with the 12 date words of each ``BGNLIB`` and ``BGNSTR`` record set to zero, as a GDS writer leaves them with its time stamps off, and every other byte unchanged. It fails on a stream that it cannot walk to ``ENDLIB``, as on the ASAP7 GDS cut after 1,000,001 bytes (``a record of 6 bytes at byte 999996 does not fit the stream``). The flow's own GDS, which sign-off checked, is not changed. A GDS writer such as KLayout's with its time stamps off would rewrite the whole stream, and the hand-off file would then no longer be the signed-off file apart from its dates. KLayout read each copy as the same layout as the flow's file (``LayoutDiff``, run once by hand, not part of the target), and the string records of both GDS files hold no other date and no path.
- ``flow/views/parasitics.tcl`` writes ``*DATE ""`` into each corner's SPEF file. The timer reads it, since each corner's model is written from that file.

``make views-repeat-KIT`` writes the set a second time into ``repeat/`` beside it, from the layout that its manifest names, and fails unless both manifests are equal. ``make handoff-manifest`` runs it for each build before it lists the set, with ``HANDOFF_VIEWS`` for the views' folders and ``HANDOFF_MANIFEST`` for the list. On the release layouts::

    make handoff-manifest HANDOFF_VIEWS="build/views11/pum_asap7 build/views11/pum_sg13g2" \
      HANDOFF_MANIFEST=build/views11/handoff_manifest.txt VIEWS_WORK=$PWD/build/views11/work

    views-repeat-asap7 PASS: 12 views in build/views11/pum_asap7 have the checksums of a second build
    views-repeat-sg13g2 PASS: 12 views in build/views11/pum_sg13g2 have the checksums of a second build

It took 56 s and listed 41 files. The files that changed against the release 1.0 record:

.. code-block:: text

    a1a8ff739dba72118a0f58662220f38dbb658030d0967baf683ee457a052ff8b  build/views11/pum_asap7/almere_pum.gds
    7588508dae4263329f6d2f415f738ff860089d71c40189b97171615deb7c53ee  build/views11/pum_asap7/almere_pum_FF.spef
    7588508dae4263329f6d2f415f738ff860089d71c40189b97171615deb7c53ee  build/views11/pum_asap7/almere_pum_SS.spef
    7588508dae4263329f6d2f415f738ff860089d71c40189b97171615deb7c53ee  build/views11/pum_asap7/almere_pum_TT.spef
    86070d778874fefc59f62fdddef1de02889977ad57f87e0e533e66bab39e8ed8  build/views11/pum_sg13g2/almere_pum.gds
    8a6439e7738afb66095fb297a3815d99808da394691b4e97190ef8823cf96fa7  build/views11/pum_sg13g2/almere_pum_fast_1p32V_m40C.spef
    a7508ceecea6c4952e5cb35513e2c44fe14168bbef1263d3551cc3431098ee1f  build/views11/pum_sg13g2/almere_pum_slow_1p08V_125C.spef
    eb60cd7680789fe8d217847e4e3557dab04bd3f4d26c9d0ffe6a9b00d109a093  build/views11/pum_sg13g2/almere_pum_typ_1p20V_25C.spef

The same target on the ASAP7 set of release 1.0, as the earlier scripts wrote it (``build/views/pum_asap7``, copied), failed on the GDS and the three SPEF files, and ``make handoff-manifest`` with that folder stopped there and wrote no list. Its output, without the lines of SS and TT::

    2c2
    < 572f745fe29e586e4c1f24a5aa2f3549591af65fe39d72d8074a21ffe07066e9  almere_pum.gds
    ---
    > a1a8ff739dba72118a0f58662220f38dbb658030d0967baf683ee457a052ff8b  almere_pum.gds
    7c7
    < 685a25823598293cfa620bf30bd18be246d8644de07ec2e86d3b0a9b94be01a0  almere_pum_FF.spef
    ---
    > 7588508dae4263329f6d2f415f738ff860089d71c40189b97171615deb7c53ee  almere_pum_FF.spef
    views-repeat-asap7 FAIL: the checksums of a second build differ in build/views11/release10_asap7

The ECO layouts of release 1.1 will stand at ``build/pum_KIT/flow/results/PLATFORM/almere_pum/eco/6_final.*``. ``VIEWS_DIR`` sends a set to another folder, and ``views-compare-KIT`` reads the views from it. The targets were tried on a copy of the ASAP7 release DEF and GDS in a folder laid out the same way::

    make views-asap7 VIEWS_DEF=$PWD/build/views11/eco_layout/results/asap7/almere_pum/eco/6_final.def \
      VIEWS_DIR=build/views11/pum_asap7_eco VIEWS_WORK=$PWD/build/views11/work_eco
    make views-repeat-asap7 VIEWS_DIR=build/views11/pum_asap7_eco VIEWS_WORK=$PWD/build/views11/work_eco

Both passed, with the notch check, and the 12 views have the checksums of those of the release layout.

Not covered
-----------

- Only the port arcs were compared. The clock tree paths were scaled by the derates but not compared with sign-off.
- Views of a placed layout (``VIEWS_STAGE=3_place``) were not made, so the path that estimates the parasitics in place of an extraction did not run.
- ``make views-KIT`` without ``VIEWS_WORK`` was checked with ``make -n`` alone, which shows the flow's work folder, because that folder was being rebuilt. A database in place of the DEF (``VIEWS_DEF=6_final.odb``) was run on ASAP7 and gave the same models.
- The reset pins, ``scan_en`` and ``test_mode`` were compared in neither mode.
- Two builds of the views were compared, each from the same flow GDS. The flow's GDS was not written a second time, so that a later flow run gives the same hand-off GDS rests on its dates being the only difference, as the recorded run's GDS files showed (``runs/closure.rst``, Recorded run).
- The views of the ECO layouts were tried on a copy of a release layout only, and their comparison with sign-off was not run from the ECO folder.
