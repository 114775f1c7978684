--- a/model/README.rst
+++ b/model/README.rst
@@ -27,9 +27,11 @@
 
 A beat given to ``step(n)`` comes out of ``step(n + 14)``, and the ``reset`` argument is the synchronized core reset at that edge.
 
+This copy models revision B. ``EVENT_COUNT`` counts complete events: an event is counted at the beat of its last ring, which the counter adds at the second edge after it, when no accepted beat of it from its first ring on broke a framing rule.
+
 ``PHI_MASK`` (0x010) is a register of ``Registers`` with reset value 0, and bit ``i`` masks tower ``i`` of every ring. ``PumStream`` applies the mask that the register holds at a beat's edge as the beat enters the input register, so a masked tower is ranked as 0 (with 16 bins its pair sum counts it as 0), its copy in the delay line is 0, its output tower is 0 and never 511, and it is not counted in ``SATURATION_COUNT``. ``ring_output`` takes the mask as ``phi_mask`` and expects the neighbor medians of the masked neighbors. With the mask at 0 every result is that of release 1.0.
 
-``Registers`` and ``PumStream`` take the build as the argument ``build``, which has no default: 1 for ASAP7 at 1.0 GHz, 2 for the ASAP7 1.1 GHz grade, 3 for IHP SG13G2 and 4 for the compact ASAP7 1.0 GHz derivative. A read of ``REVISION`` (0x014) returns the build in bits 31:24, the release of the RTL that the layout holds in bits 23:8 and metal revision 0 in bits 7:0. Every build holds the RTL of release 1.4, build 4 included, although its layout was added in release 1.5. The value is therefore 0x01010400, 0x02010400, 0x03010400 or 0x04010400. A write there ends with an error and changes nothing, and a core reset leaves the value. Every other address answers as in release 1.3. The vector files hold no access to ``REVISION``, so ``make_cases.py`` writes them with build 1 and a test shows that the four builds give the same files.
+``Registers`` and ``PumStream`` take the build as the argument ``build``, which has no default: 1 for ASAP7 at 1.0 GHz, 2 for the ASAP7 1.1 GHz grade and 3 for IHP SG13G2. Revision B is made of these three builds alone, and the copy refuses build 4, the compact ASAP7 1.0 GHz derivative, as it refuses any other value. A read of ``REVISION`` (0x014) returns the build in bits 31:24, the release of the RTL that the layout holds in bits 23:8 and metal revision 1 in bits 7:0, so 0x01010401, 0x02010401 or 0x03010401. A write there ends with an error and changes nothing, and a core reset leaves the value. Every other address answers as in release 1.3. The vector files hold no access to ``REVISION``, so ``make_cases.py`` writes them with build 1 and a test shows that the three builds give the same files.
 
 The tests run from the top of the checkout::
 
--- a/model/pum_model.py
+++ b/model/pum_model.py
@@ -21,10 +21,11 @@
 ADDRESS_AREA_WEIGHT = 0x100
 
 # REVISION: build, major and minor release of the RTL, metal revision
-BUILDS = (1, 2, 3, 4)
+# Build 4 is refused, since revision B is made of builds 1 to 3 alone.
+BUILDS = (1, 2, 3)
 RELEASE_MAJOR = 1
 RELEASE_MINOR = 4
-METAL_REVISION = 0
+METAL_REVISION = 1
 
 PHI_BINS_LEGAL = (32, 16)
 
@@ -143,8 +144,7 @@
 def revision(build):
     """REVISION of a build.
 
-    1 is ASAP7 at 1.0 GHz, 2 the ASAP7 1.1 GHz grade, 3 IHP SG13G2 and 4 the
-    compact ASAP7 1.0 GHz derivative.
+    1 is ASAP7 at 1.0 GHz, 2 the ASAP7 1.1 GHz grade and 3 IHP SG13G2.
     """
     if build not in BUILDS:
         raise ValueError(f"the build must be one of {BUILDS}, not {build}")
@@ -253,6 +253,7 @@
         self.output = OutputBeat()
         self.synchronized = False
         self.event_open = False
+        self.event_clean = False
         self.previous_accepted = False
         self.previous_last = False
         self.previous_index = 0
@@ -296,8 +297,10 @@
             error = not link or unsaturated >= ring_count
 
         # counter steps, added at the next edge
+        # An event is counted at its last ring when no beat of it from its first ring on broke a rule.
+        clean = ring.first or (self.event_clean and not error)
         saturated = sum(1 for t in ring.towers if t == SATURATED)
-        self.counter_steps = (int(ring.first), saturated, int(error))
+        self.counter_steps = (int(ring.last and clean), saturated, int(error))
 
         # framer state
         if ring.first:
@@ -305,6 +308,7 @@
             self.event_open = not ring.last
         elif ring.last:
             self.event_open = False
+        self.event_clean = clean
         self.previous_accepted = True
         self.previous_last = ring.last
         self.previous_index = index
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -235,14 +235,14 @@
     outputs = drive(stream, beats)
     valid = [out for out in outputs if out.valid]
     assert [out.density for out in valid] == [20 * 3 + 40, 20 + 3 * 40, 60 * 3 + 80, 60 + 3 * 80]
-    assert stream.counters() == (1, 0, 1)
+    assert stream.counters() == (0, 0, 1)
     assert stream.previous_index == 3
 
 
 def test_first_ring_inside_open_event_after_gap():
     stream = PumStream(build=BUILD)
     drive(stream, [beat(flat(1), True), beat(flat(1)), IDLE, beat(flat(1), True), beat(flat(1), last=True)])
-    assert stream.counters() == (2, 0, 1)
+    assert stream.counters() == (1, 0, 1)
     assert stream.previous_index == 1
 
 
@@ -252,7 +252,7 @@
     outputs = drive(stream, beats)
     assert outputs[1].density == 20 + 3 * 40
     assert outputs[2].density == 600 * 3 + 800
-    assert stream.counters() == (2, 0, 1)
+    assert stream.counters() == (1, 0, 1)
 
 
 def test_stray_beat_after_closed_event():
@@ -285,7 +285,7 @@
     outputs = drive(stream, beats)
     pileups = [100 - out.towers[0] for out in outputs]
     assert pileups == [model.pileup(800, w) for w in weights] + [model.pileup(800, 40)] * 5
-    assert stream.counters() == (1, 0, 5)
+    assert stream.counters() == (0, 0, 5)
     assert stream.previous_index == 39
 
 
@@ -359,7 +359,7 @@
     for _ in range(2):
         stream.step()
     assert stream.previous_index == 7
-    assert stream.counters() == (1, 0, 4)
+    assert stream.counters() == (0, 0, 4)
 
 
 def test_ring_count_raised_during_event():
@@ -371,6 +371,7 @@
     for n in range(3):
         stream.step(*beat(flat(1), last=n == 2))
     stream.step()
+    stream.step()
     assert stream.previous_index == 5
     assert stream.counters() == (1, 0, 0)
 
@@ -380,7 +381,7 @@
     stream.write(model.ADDRESS_RING_COUNT, 1)
     drive(stream, [beat(flat(1), True), beat(flat(1)), beat(flat(1), last=True)])
     assert stream.previous_index == 0
-    assert stream.counters() == (1, 0, 2)
+    assert stream.counters() == (0, 0, 2)
 
 
 def test_weight_is_read_at_edge_9():
@@ -408,6 +409,134 @@
     assert stream.counters() == (0, 1, 0)
 
 
+# complete events
+
+def events(stream):
+    return stream.counters()[0]
+
+
+def test_event_counted_at_edge_2_of_its_last_ring():
+    stream = PumStream(build=BUILD)
+    seen = []
+    for n in range(8):
+        stream.step(*(beat(flat(1), n == 0, n == 3) if n < 4 else IDLE))
+        seen.append(events(stream))
+    assert seen == [0, 0, 0, 0, 0, 1, 1, 1]
+
+
+def test_one_ring_event_is_counted():
+    stream = PumStream(build=BUILD)
+    drive(stream, [beat(flat(1), True, True), IDLE, beat(flat(1), True, True), beat(flat(1), True, True)])
+    assert stream.counters() == (3, 0, 0)
+
+
+def test_first_ring_that_breaks_an_open_event_starts_clean():
+    stream = PumStream(build=BUILD)
+    drive(stream, [beat(flat(1), True), beat(flat(1)), beat(flat(1), True), beat(flat(1)), beat(flat(1), last=True)])
+    assert stream.counters() == (1, 0, 1)
+
+
+def test_one_ring_event_that_breaks_an_open_event_is_counted():
+    stream = PumStream(build=BUILD)
+    drive(stream, [beat(flat(1), True), beat(flat(1)), beat(flat(1), True, True)])
+    assert stream.counters() == (1, 0, 1)
+
+
+def test_gap_leaves_the_event_uncounted():
+    stream = PumStream(build=BUILD)
+    drive(stream, [beat(flat(1), True), beat(flat(1)), IDLE, beat(flat(1)), beat(flat(1), last=True),
+                   beat(flat(1), True), beat(flat(1), last=True)])
+    assert stream.counters() == (1, 0, 1)
+
+
+def test_gap_before_the_last_ring_leaves_the_event_uncounted():
+    stream = PumStream(build=BUILD)
+    drive(stream, [beat(flat(1), True), beat(flat(1)), IDLE, beat(flat(1), last=True)])
+    assert stream.counters() == (0, 0, 1)
+
+
+def test_stray_last_ring_is_not_an_event():
+    stream = PumStream(build=BUILD)
+    drive(stream, [beat(flat(1), True, True), beat(flat(1), last=True), IDLE, beat(flat(1), last=True)])
+    assert stream.counters() == (1, 0, 2)
+
+
+def test_event_of_ring_count_rings_is_counted_and_one_more_is_not():
+    stream = PumStream(build=BUILD)
+    drive(stream, [beat(flat(1), n == 0, n == 39) for n in range(40)])
+    assert stream.counters() == (1, 0, 0)
+    drive(stream, [beat(flat(1), n == 0, n == 40) for n in range(41)])
+    assert stream.counters() == (1, 0, 1)
+    assert not stream.write(model.ADDRESS_RING_COUNT, 5)
+    drive(stream, [beat(flat(1), n == 0, n == 4) for n in range(5)] + [beat(flat(1), n == 0, n == 5) for n in range(6)])
+    assert stream.counters() == (2, 0, 2)
+
+
+def test_last_ring_past_ring_count_is_not_counted():
+    stream = PumStream(build=BUILD)
+    stream.write(model.ADDRESS_RING_COUNT, 3)
+    drive(stream, [beat(flat(1), n == 0, n == 3) for n in range(4)])
+    assert stream.counters() == (0, 0, 1)
+
+
+def test_ring_count_lowered_within_an_event_below_its_length():
+    stream = PumStream(build=BUILD)
+    for n in range(6):
+        stream.step(*beat(flat(1), n == 0))
+    assert not stream.write(model.ADDRESS_RING_COUNT, 8)
+    drive(stream, [beat(flat(1), last=n == 3) for n in range(4)])
+    assert stream.counters() == (0, 0, 2)
+
+
+def test_ring_count_lowered_within_an_event_to_its_length():
+    stream = PumStream(build=BUILD)
+    for n in range(6):
+        stream.step(*beat(flat(1), n == 0))
+    assert not stream.write(model.ADDRESS_RING_COUNT, 8)
+    drive(stream, [beat(flat(1), last=n == 1) for n in range(2)])
+    assert stream.counters() == (1, 0, 0)
+
+
+def test_ring_count_raised_within_an_event_past_the_old_length():
+    stream = PumStream(build=BUILD)
+    assert not stream.write(model.ADDRESS_RING_COUNT, 4)
+    for n in range(4):
+        stream.step(*beat(flat(1), n == 0))
+    assert not stream.write(model.ADDRESS_RING_COUNT, 6)
+    drive(stream, [beat(flat(1), last=n == 1) for n in range(2)])
+    assert stream.counters() == (1, 0, 0)
+
+
+def test_ring_count_raised_too_late_in_an_event():
+    stream = PumStream(build=BUILD)
+    assert not stream.write(model.ADDRESS_RING_COUNT, 4)
+    for n in range(6):
+        stream.step(*beat(flat(1), n == 0))
+    assert not stream.write(model.ADDRESS_RING_COUNT, 40)
+    drive(stream, [beat(flat(1), last=True)])
+    assert stream.counters() == (0, 0, 1)
+
+
+def test_beats_dropped_after_a_reset_end_no_event():
+    stream = PumStream(build=BUILD)
+    for n in range(5):
+        stream.step(*beat(flat(1), n == 0))
+    stream.step(reset=True)
+    stream.step(reset=True)
+    drive(stream, [beat(flat(1)), beat(flat(1), last=True), beat(flat(1), True, True)])
+    assert stream.counters() == (1, 0, 2)
+
+
+def test_reset_after_a_clean_last_ring_drops_its_count():
+    stream = PumStream(build=BUILD)
+    stream.step(*beat(flat(1), True))
+    stream.step(*beat(flat(1), last=True))
+    stream.step(reset=True)
+    stream.step(reset=True)
+    drive(stream, [])
+    assert stream.counters() == (0, 0, 0)
+
+
 # registers
 
 def test_register_reset_values():
@@ -452,7 +581,7 @@
 
 # revision
 
-@pytest.mark.parametrize("build, value", [(1, 0x01010400), (2, 0x02010400), (3, 0x03010400), (4, 0x04010400)])
+@pytest.mark.parametrize("build, value", [(1, 0x01010401), (2, 0x02010401), (3, 0x03010401)])
 def test_revision_reads_the_build(build, value):
     assert model.revision(build) == value
     assert model.Registers(build).read(model.ADDRESS_REVISION) == (value, False)
@@ -482,14 +611,14 @@
         PumStream()
     with pytest.raises(TypeError):
         PumStream(32)
-    for build in (0, 5, None):
+    for build in (0, 4, 5, None):
         with pytest.raises(ValueError):
             model.Registers(build)
 
 
 def test_vector_files_are_those_of_every_build():
     files = make_cases.build_cases(make_cases.BUILD)
-    for build in (1, 2, 3, 4):
+    for build in (1, 2, 3):
         assert make_cases.build_cases(build) == files
 
 
@@ -684,7 +813,7 @@
         accepted = accepted or (valid and first)
         if valid and accepted:
             saturated += model.unpack_towers(word).count(SATURATED)
-    assert read_hex("framing_counts.hex") == [9, saturated, 13]
+    assert read_hex("framing_counts.hex") == [5, saturated, 13]
 
 
 @pytest.mark.parametrize("phi_bins", model.PHI_BINS_LEGAL)
