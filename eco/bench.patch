--- a/tb/README.rst
+++ b/tb/README.rst
@@ -36,6 +36,9 @@
    * - ``test_mode``
      - ``test_mode`` high from power-up, ``scan_en`` low. Each reset acts at the first edge of its clock after its pin falls and is released at the first edge after it rises: output rings lost from the first ``clk`` edge, a one-ring event sampled at the first edge after ``rst_n`` rises output, beats without a first-ring flag dropped and counted in ``FRAME_ERRORS`` from that edge, a refusal due at the edge after ``S`` stopped by ``presetn`` falling before ``S``, and a refusal started right after ``presetn`` rises ending at the third ``pclk`` edge. Traffic, weight writes, counter reads, a write cut by ``presetn`` with the whole table read back, both resets together and random accesses, all judged as in functional mode.
      - Specification: Resets, Scan and clock gating.
+   * - ``events``
+     - ``EVENT_COUNT`` under the rule of revision B, one directed case for each row of its table, each ended by an exact count: one-ring events, first rings inside open events, gaps and stray last rings, events of ``RING_COUNT`` rings and one more at 40 and 5, a 40-ring event across a ``RING_COUNT`` write that lowers it to 39 and one across a write that raises it to 40, and an open event cut by a core reset whose remaining beats and last ring are dropped. Then 300 first rings with exact reads among them, and reads among back-to-back one-ring and 40-ring events. Every other run judges ``EVENT_COUNT`` by the same rule wherever it is read.
+     - Interface: Event count in revision B, Requests that meet (counter read).
    * - ``counters``
      - 4,200 back-to-back one-ring events, then 4,200 back-to-back stray beats, all towers saturated, with the counters read during and after them: ``EVENT_COUNT`` and ``FRAME_ERRORS`` past 4,096 and ``SATURATION_COUNT`` past 2^18.
      - Specification: Framing. Interface: Registers.
@@ -168,7 +171,7 @@
 
 The first run comes with its own seed and stimulus, and a line with its counts and errors is printed before the second starts. Every run reads the vector files of ``tests/cases`` in the checkout. The ECO levels passed ``+cases`` with the vector files of their patched copy, which release 1.2 holds in ``tests/cases`` itself. Only the first run of an entry prints figures, so sign-off's figures are still those of ``workload``.
 
-The compact derivative's level, ``pum_asap7_compact``, runs the twelve entries of ``pum_asap7`` at the same clocks, with the define ``PUM_BUILD=4`` in its design description, so its bench expects 0x04010400 at 0x014. Its runs are given in the record "Compact derivative, release 1.5" (``runs/compact_1_5.rst``).
+Revision B is made of builds 1 to 3 alone. The compact derivative's level, ``pum_asap7_compact``, runs the bench of revision A and not this one.
 
 Expectations changed in release 1.1
 -----------------------------------
@@ -184,7 +187,7 @@
 
 The bench of release 1.4 changes these expectations of release 1.3, and no others:
 
-* A read of 0x014 ends okay with ``REVISION``, where release 1.3 expected ``apb_pslverr`` and read data 0. The bench forms the value from the define ``PUM_BUILD`` in bits 31:24, 1 in bits 23:16, 4 in bits 15:8 and 0 in bits 7:0, so a level reads 0x01010400 (``pum_asap7``), 0x02010400 (``pum_asap7_1g1``), 0x03010400 (``pum_sg13g2``) or, from release 1.5 on, 0x04010400 (``pum_asap7_compact``). Every read of 0x014 that ends okay must return that value.
+* A read of 0x014 ends okay with ``REVISION``, where release 1.3 expected ``apb_pslverr`` and read data 0. The bench forms the value from the define ``PUM_BUILD`` in bits 31:24, 1 in bits 23:16, 4 in bits 15:8 and 1 in bits 7:0, so a level reads 0x01010401 (``pum_asap7``), 0x02010401 (``pum_asap7_1g1``) or 0x03010401 (``pum_sg13g2``). Every read of 0x014 that ends okay must return that value.
 * A write to 0x014 still ends with ``apb_pslverr``.
 
 Sign-off passes the define from the bench's defines in the level's design description, and the own checks that compile the bench pass it from the level's defines. Without it the bench does not compile. ``registers`` reads ``REVISION``, writes its complement, 0 and all ones, and reads it after each write. The lists of addresses in ``registers`` and ``mask_window`` reach 0x014 as well, and the random accesses of ``reset_min`` and ``test_mode`` can reach it.
@@ -347,6 +350,21 @@
 
 The synthesized netlist of ``pum_asap7`` with the bench built for build 2 failed the same way, reading 0x01010400 where 0x02010400 was expected.
 
+The runs above were made on revision A, whose ``REVISION`` holds metal revision 0, and their messages give revision A's values. The entry ``+test=registers +then=mask_window`` of this bench was also run in the simulator on the RTL of revision B, with the defines and clocks of each revision B level, and passed on all three. It failed on two copies of that RTL, on every level unless the table says otherwise:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 60
+
+   * - copy
+     - first failure
+   * - bit 10 of ``REVISION`` on the other tie
+     - ``read of REVISION returned 0x01010001, expected 0x01010401`` (0x02010001 and 0x03010001 on the other levels)
+   * - the build field fixed at 3
+     - ``read of REVISION returned 0x03010401, expected 0x01010401`` on ``pum_asap7_metal_eco`` and 0x02010401 expected on ``pum_asap7_1g1_metal_eco``. ``pum_sg13g2_metal_eco`` passes, as it must.
+
+The copies that leave 0x014 undecoded or let a write there end okay, and the synthesized netlists, were not run on revision B.
+
 Mutants
 -------
 
--- a/tb/pum_tb.sv
+++ b/tb/pum_tb.sv
@@ -23,8 +23,8 @@
   localparam int PHI_MASK_RESET = 0;
   localparam int ALL_REGISTERS = -1;
 
-  // REVISION: build from the level's design description, release 1.4, metal revision 0
-  localparam bit [31:0] REVISION = {8'(`PUM_BUILD), 8'd1, 8'd4, 8'd0};
+  // REVISION: build from the level's design description, release 1.4, metal revision 1
+  localparam bit [31:0] REVISION = {8'(`PUM_BUILD), 8'd1, 8'd4, 8'd1};
 
   localparam longint FOREVER_PS = 64'h3FFF_FFFF_FFFF_FFFF;
 
@@ -768,6 +768,7 @@
 
   bit model_gate_open = 1'b0;
   bit model_event_open = 1'b0;
+  bit model_event_clean = 1'b0;
   bit model_previous_accepted = 1'b0;
   bit model_previous_last = 1'b0;
   int model_previous_index = 0;
@@ -1287,7 +1288,9 @@
               report_error("testbench: a RING_COUNT write in flight reached a ring whose index depends on it");
         end
 
-        step.events = tower_in_first;
+        // an event counts at its last ring when no beat of it from its first ring on broke a rule
+        model_event_clean = tower_in_first || (model_event_clean && !error);
+        step.events = tower_in_last && model_event_clean;
         step.saturated = (saturated < saturated_new) ? saturated : saturated_new;
         step.saturated_extra = (saturated < saturated_new) ? saturated_new - saturated : saturated - saturated_new;
         step.errors = error;
@@ -1490,7 +1493,8 @@
     TRAFFIC_SINGLES,
     TRAFFIC_STRAYS,
     TRAFFIC_DISTINCT,
-    TRAFFIC_VECTORS
+    TRAFFIC_VECTORS,
+    TRAFFIC_PLANNED
   } traffic_t;
 
   typedef enum int {
@@ -1516,6 +1520,7 @@
   bit       must_start_event = 1'b0;
   bit       new_idle_data = 1'b0;
   int       driven_beats = 0;
+  logic [2:0] planned_beats [$];
 
   function automatic logic [287:0] random_ring();
     logic [287:0] ring;
@@ -1631,10 +1636,12 @@
     logic [287:0] data;
     int           lowest;
     longint       sample_ps;
+    bit           planned;
 
     valid = 1'b0;
     first = 1'b0;
     last = 1'b0;
+    planned = 1'b0;
     data = tower_in_data;
     drive_vector_line = -1;
     sample_ps = now_ps() + period_ps / 2;
@@ -1688,6 +1695,13 @@
           drive_vector_line = vector_position;
           vector_position++;
         end
+      TRAFFIC_PLANNED:
+        if (planned_beats.size() == 0)
+          traffic = TRAFFIC_IDLE;
+        else begin
+          {valid, first, last} = planned_beats.pop_front();
+          planned = 1'b1;
+        end
       default: ;
     endcase
 
@@ -1695,14 +1709,15 @@
       data = (traffic == TRAFFIC_DISTINCT) ? distinct_ring() : random_ring();
 
       // the core reset may release at this edge or the next, so the beat must stand alone
-      if (release_unsure()) begin
+      // A planned beat keeps its flags, and the scoreboard fails one that a reset or a write in flight leaves unsure.
+      if (release_unsure() && !planned) begin
         first = 1'b1;
         last = 1'b1;
         restart_event(1'b1);
-      end else if (must_start_event && !first) begin
+      end else if (must_start_event && !first && !planned) begin
         first = 1'b1;
         restart_event(last);
-      end else if (!first && ring_count_unsettled(sample_ps, lowest) && model_previous_index + 1 >= lowest) begin
+      end else if (!first && !planned && ring_count_unsettled(sample_ps, lowest) && model_previous_index + 1 >= lowest) begin
         first = 1'b1;
         restart_event(last);
       end
@@ -3134,6 +3149,132 @@
     read_counters();
   endtask
 
+  // EVENT_COUNT: one directed case for each row of the rule's table, each judged by the scoreboard and ended by an
+  // exact count
+  int events_expected = 0;
+
+  // one slot a letter: F first ring, O one-ring event, x ring inside an event, L last ring, - empty slot
+  task automatic play_beats(string text);
+    foreach (text[i])
+      planned_beats.push_back({text[i] != "-", text[i] == "F" || text[i] == "O", text[i] == "L" || text[i] == "O"});
+    @(posedge clk);
+    traffic = TRAFFIC_PLANNED;
+    wait (traffic == TRAFFIC_IDLE);
+  endtask
+
+  function automatic string event_beats(int rings, string middle = "x");
+    string text;
+
+    if (rings == 1)
+      return "O";
+    text = "F";
+    for (int i = 2; i < rings; i++)
+      text = {text, middle};
+    return {text, "L"};
+  endfunction
+
+  task automatic expect_events(int added, string name);
+    transfer_t t;
+
+    drain();
+    events_expected += added;
+    access(1'b0, EVENT_COUNT_ADDRESS, '0, t);
+    if (t.response != RESPONSE_OKAY || t.rdata != events_expected)
+      report_error($sformatf("EVENT_COUNT after %s reads %0d, expected %0d", name, t.rdata, events_expected));
+    read_register(FRAME_ERRORS_ADDRESS);
+  endtask
+
+  // A 40-ring event starts within two clk edges of the access phase of a RING_COUNT write, which is performed at
+  // the fourth clk edge after it or later, so the write lands inside the event. The write must have ended before
+  // the last ring reads RING_COUNT, or the scoreboard fails the ring.
+  task automatic event_across_ring_count_write(int value);
+    transfer_t t;
+
+    fork
+      access(1'b1, RING_COUNT_ADDRESS, value, t);
+      begin
+        do
+          @(posedge pclk);
+        while (!(apb_psel === 1'b1 && apb_penable === 1'b1));
+        play_beats(event_beats(40));
+      end
+    join
+    if (t.response != RESPONSE_OKAY)
+      report_error($sformatf("RING_COUNT write of %0d inside an event ended with %s", value, response_name(t.response)));
+  endtask
+
+  task automatic run_events();
+    int        beats_before;
+    transfer_t t;
+
+    set_watchdog(20000);
+    start_run();
+    events_expected = 0;
+
+    // one-ring events
+    play_beats("O-OO");
+    expect_events(3, "one-ring events");
+
+    // a first ring inside an open event begins a clean event
+    play_beats("FxxFxL");
+    expect_events(1, "a first ring inside an open event");
+    play_beats("Fx-FxL-FxO");
+    expect_events(2, "a first ring after a gap and a one-ring event inside open events");
+
+    // a gap, and last rings outside an event
+    play_beats("Fx-xL-Fxx-L");
+    expect_events(0, "events with a gap");
+    play_beats("FxL-OL-L");
+    expect_events(2, "stray last rings after closed events");
+
+    // a ring past RING_COUNT
+    play_beats({event_beats(40), event_beats(41)});
+    expect_events(1, "events of 40 and 41 rings");
+    write_register(RING_COUNT_ADDRESS, 5);
+    play_beats({event_beats(5), event_beats(6), "-", event_beats(5)});
+    expect_events(2, "events of 5, 6 and 5 rings at RING_COUNT 5");
+
+    // RING_COUNT changed within an event
+    write_register(RING_COUNT_ADDRESS, 40);
+    event_across_ring_count_write(39);
+    expect_events(0, "a 40-ring event with RING_COUNT lowered to 39 inside it");
+    event_across_ring_count_write(40);
+    expect_events(1, "a 40-ring event with RING_COUNT raised from 39 to 40 inside it");
+
+    // beats dropped after a core reset: the open event is lost, and its last ring after the reset counts nothing
+    play_beats("Fxxxxxx");
+    pulse_core_reset(core_reset_minimum());
+    events_expected = 0;
+    wait_clk(8);
+    play_beats("xxL-xL-FxL");
+    expect_events(1, "beats dropped after a core reset");
+
+    // The count steps at edge 2 of the last ring: first rings alone never move it, and reads among back-to-back
+    // events are judged by the read window.
+    fork
+      play_beats(event_beats(300, "F"));
+      for (int i = 0; i < 4; i++) begin
+        access(1'b0, EVENT_COUNT_ADDRESS, '0, t);
+        if (t.rdata != events_expected)
+          report_error($sformatf("EVENT_COUNT reads %0d among first rings alone, expected %0d", t.rdata, events_expected));
+      end
+    join
+    expect_events(1, "a run of first rings");
+    beats_before = driven_beats;
+    start_traffic(TRAFFIC_SINGLES);
+    repeat (4)
+      read_register(EVENT_COUNT_ADDRESS);
+    stop_traffic();
+    expect_events(driven_beats - beats_before, "back-to-back one-ring events");
+    beats_before = driven_beats;
+    event_length = 40;
+    start_traffic(TRAFFIC_EVENTS);
+    repeat (6)
+      read_register(EVENT_COUNT_ADDRESS);
+    stop_traffic();
+    expect_events((driven_beats - beats_before) / 40, "back-to-back 40-ring events");
+  endtask
+
   task automatic pulse_scan_enable(int cycles);
     @(negedge clk);
     scan_en = 1'b1;
@@ -3803,6 +3944,7 @@
       "reset_min": run_reset_min();
       "test_mode": run_test_mode();
       "counters": run_counters();
+      "events": run_events();
       "clock_gating": run_clock_gating();
       "mask_window": run_mask_window();
       "mask_saturation": run_mask_saturation();
