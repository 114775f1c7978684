--- a/model/README.rst
+++ b/model/README.rst
@@ -10,6 +10,8 @@
      - content
    * - ``median``, ``smooth``, ``pileup``, ``subtract``
      - arithmetic of the number formats
+   * - ``mask_towers``
+     - the towers of a ring with every column whose ``PHI_MASK`` bit is set taken as 0
    * - ``ring_output``
      - density and subtracted towers of one ring, from its towers, weight, neighbor medians and link bits
    * - ``bitonic_levels``, ``network_median``
@@ -23,8 +25,10 @@
 
 A beat given to ``step(n)`` comes out of ``step(n + 14)``, and the ``reset`` argument is the synchronized core reset at that edge.
 
+``PHI_MASK`` (0x010) is a register of ``Registers`` with reset value 0, and bit ``i`` masks tower ``i`` of every ring. ``PumStream`` applies the mask that the register holds at a beat's edge as the beat enters the input register, so a masked tower is ranked as 0 (with 16 bins its pair sum counts it as 0), its copy in the delay line is 0, its output tower is 0 and never 511, and it is not counted in ``SATURATION_COUNT``. ``ring_output`` takes the mask as ``phi_mask`` and expects the neighbor medians of the masked neighbors. With the mask at 0 every result is that of release 1.0.
+
 The tests run from the top of the checkout::
 
    python3 -m pytest model/
 
-``make_cases.py`` writes the vector files of ``tests/cases/`` and, with ``--check``, compares them with the files instead. The tests fail when a committed file differs from what the model gives. The layout of the files is given in the Almere-PUM interface, section Test vectors.
+``make_cases.py`` writes the vector files of ``tests/cases/``, the ``masked_*.hex`` files among them, and, with ``--check``, compares them with the files instead. The tests fail when a committed file differs from what the model gives. The layout of the files is given in the Almere-PUM interface, section Test vectors.
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -125,11 +125,38 @@
     return beats
 
 
-def run(beats, phi_bins, weights=None):
+def masked_beats(rng):
+    beats = []
+
+    # hot event, from a fifth to nearly all towers saturated
+    for ring in range(16):
+        share = 0.2 + 0.05 * ring
+        towers = [model.SATURATED if rng.random() < share else draw(rng, 300) for _ in range(model.TOWERS)]
+        beats.append((True, ring == 0, ring == 15, towers))
+    beats.append((False, False, False, None))
+
+    # ordinary event
+    for ring in range(8):
+        beats.append((True, ring == 0, ring == 7, workload_ring(rng, 30)))
+
+    # one-ring events, saturated and a ramp
+    beats.append((True, True, True, [model.SATURATED] * model.TOWERS))
+    beats.append((True, True, True, [15 * i for i in range(model.TOWERS)]))
+    return beats
+
+
+def phi_masks(rng):
+    # a dead link of eight columns, one tower of every pair, a drawn mask and every column
+    return [0x00FF0000, 0xAAAAAAAA, int(rng.random() * 2**32), model.WORD_MASK]
+
+
+def run(beats, phi_bins, weights=None, phi_mask=None):
     stream = model.PumStream(phi_bins)
     if weights is not None:
         for entry, weight in enumerate(weights):
             assert not stream.write(model.ADDRESS_AREA_WEIGHT + 4 * entry, weight)
+    if phi_mask is not None:
+        assert not stream.write(model.ADDRESS_PHI_MASK, phi_mask)
     outputs = []
     for valid, first, last, towers in beats + [(False, False, False, None)] * model.LATENCY:
         outputs.append(stream.step(valid, first, last, towers))
@@ -168,12 +195,17 @@
     workload = workload_beats(rng)
     weights = weight_table(rng)
     framing = framing_beats(rng)
+    masked = masked_beats(rng)
+    masks = phi_masks(rng)
     events = len([b for b in workload if b[1]])
     cases = {
         "workload_in.hex": text(f"{events} back-to-back events of 40 rings, seed {SEED}", input_lines(workload)),
         "weighted_weights.hex": text(f"AREA_WEIGHT table for the weighted run, seed {SEED}",
                                      [f"{w:02x}" for w in weights]),
         "framing_in.hex": text(f"framing cases after a core reset, seed {SEED}", input_lines(framing)),
+        "masked_in.hex": text(f"events with saturated towers for the PHI_MASK runs, seed {SEED}", input_lines(masked)),
+        "masked_masks.hex": text(f"PHI_MASK of each part of masked_out_*.hex and masked_counts.hex, seed {SEED}",
+                                 [f"{m:08x}" for m in masks]),
     }
     for phi_bins in model.PHI_BINS_LEGAL:
         outputs, counts = run(workload, phi_bins)
@@ -190,6 +222,18 @@
             f"expected outputs of framing_in.hex, reset weights, PHI_BINS {phi_bins}", output_lines(outputs))
         cases["framing_counts.hex"] = text(
             "EVENT_COUNT, SATURATION_COUNT and FRAME_ERRORS after framing_in.hex", [f"{c:08x}" for c in counts])
+        lines = []
+        count_lines = []
+        for mask in masks:
+            outputs, counts = run(masked, phi_bins, phi_mask=mask)
+            lines += output_lines(outputs)
+            count_lines += [f"{c:08x}" for c in counts]
+        cases[f"masked_out_{phi_bins}.hex"] = text(
+            f"expected outputs of masked_in.hex with each mask of masked_masks.hex in turn, reset weights, PHI_BINS {phi_bins}",
+            lines)
+        cases["masked_counts.hex"] = text(
+            "EVENT_COUNT, SATURATION_COUNT and FRAME_ERRORS after masked_in.hex with each mask of masked_masks.hex in turn",
+            count_lines)
     return cases
 
 
--- a/model/pum_model.py
+++ b/model/pum_model.py
@@ -9,12 +9,14 @@
 WEIGHT_RESET = 0x80
 RING_COUNT_RESET = 40
 RING_COUNT_MAX = 40
+PHI_MASK_RESET = 0
 WORD_MASK = 0xFFFFFFFF
 
 ADDRESS_RING_COUNT = 0x000
 ADDRESS_EVENT_COUNT = 0x004
 ADDRESS_SATURATION_COUNT = 0x008
 ADDRESS_FRAME_ERRORS = 0x00C
+ADDRESS_PHI_MASK = 0x010
 ADDRESS_AREA_WEIGHT = 0x100
 
 PHI_BINS_LEGAL = (32, 16)
@@ -22,6 +24,11 @@
 
 # ring arithmetic
 
+def mask_towers(towers, phi_mask):
+    """Towers of a ring with every column whose PHI_MASK bit is set taken as 0."""
+    return tuple(0 if phi_mask >> i & 1 else t for i, t in enumerate(towers))
+
+
 def median(towers, phi_bins=32):
     if phi_bins == 32:
         ranked = sorted(towers)
@@ -44,12 +51,14 @@
     return tuple(t if t == SATURATED else max(t - amount, 0) for t in towers)
 
 
-def ring_output(towers, weight, previous_median, next_median, link, next_link, phi_bins=32):
+def ring_output(towers, weight, previous_median, next_median, link, next_link, phi_bins=32, phi_mask=0):
     """Density and subtracted towers of one ring.
 
     A neighbor median is used only when its link bit is set: link is the
     ring's own link bit and next_link that of the ring in the following cycle.
+    The neighbor medians are those of the neighbors' masked towers.
     """
+    towers = mask_towers(towers, phi_mask)
     own = median(towers, phi_bins)
     previous = previous_median if link else own
     following = next_median if next_link else own
@@ -130,6 +139,7 @@
 
     def reset(self):
         self.ring_count = RING_COUNT_RESET
+        self.phi_mask = PHI_MASK_RESET
         self.weights = [WEIGHT_RESET] * WEIGHT_ENTRIES
         self.event_count = 0
         self.saturation_count = 0
@@ -151,6 +161,7 @@
             ADDRESS_EVENT_COUNT: self.event_count,
             ADDRESS_SATURATION_COUNT: self.saturation_count,
             ADDRESS_FRAME_ERRORS: self.frame_errors,
+            ADDRESS_PHI_MASK: self.phi_mask,
         }
         if address in values:
             return values[address], False
@@ -166,6 +177,9 @@
         if address == ADDRESS_RING_COUNT and 1 <= data <= RING_COUNT_MAX:
             self.ring_count = data
             return False
+        if address == ADDRESS_PHI_MASK:
+            self.phi_mask = data
+            return False
         return True
 
 
@@ -201,8 +215,10 @@
     result is what a receiver samples at the same edge, so a beat given to
     step(n) comes out of step(n + LATENCY). read() and write() act between two
     edges: a read returns the values held after the previous edge, and a write
-    is used from the next edge on. The framer works at edge 1 of a beat and the
-    counters add the beat at edge 2.
+    is used from the next edge on. The input register takes the masked towers
+    of a beat with PHI_MASK as it stands at that edge, so a ring that is
+    sampled after a PHI_MASK write uses the new mask in every later stage. The
+    framer works at edge 1 of a beat and the counters add the beat at edge 2.
     """
 
     def __init__(self, phi_bins=32):
@@ -330,7 +346,7 @@
                 raise ValueError("a valid beat needs 32 towers")
             if any(not 0 <= t <= SATURATED for t in towers):
                 raise ValueError("towers are 9-bit values")
-            new[0] = Ring(tuple(towers), bool(first), bool(last))
+            new[0] = Ring(mask_towers(towers, self.registers.phi_mask), bool(first), bool(last))
 
         self.stages = new
         return seen
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -437,15 +437,174 @@
     assert registers.read(address) == (9, False)
 
 
-@pytest.mark.parametrize("address", [0x001, 0x002, 0x010, 0x0FC, 0x101, 0x1A0, 0x200, 0xFFC])
+@pytest.mark.parametrize("address", [0x001, 0x002, 0x011, 0x014, 0x0FC, 0x101, 0x1A0, 0x200, 0xFFC])
 def test_other_addresses_err(address):
     registers = model.Registers()
     assert registers.read(address) == (0, True)
     assert registers.write(address, 3) is True
     assert registers.read(0x000) == (40, False)
+    assert registers.read(0x010) == (0, False)
     assert all(w == 0x80 for w in registers.weights)
 
 
+def test_phi_mask_takes_every_value():
+    registers = model.Registers()
+    assert registers.read(model.ADDRESS_PHI_MASK) == (0, False)
+    for value in (1, 0x80000000, 0xAAAAAAAA, model.WORD_MASK, 0x5A5A5A5A, 0):
+        assert registers.write(model.ADDRESS_PHI_MASK, value) is False
+        assert registers.read(model.ADDRESS_PHI_MASK) == (value, False)
+    assert registers.read(0x000) == (40, False)
+    assert all(w == 0x80 for w in registers.weights)
+
+
+# phi-column mask
+
+def masked_reference(rings, phi_mask, phi_bins=32, weight=0x80):
+    """Outputs of one linked event from ring_output, each ring with its own mask."""
+    masks = phi_mask if isinstance(phi_mask, list) else [phi_mask] * len(rings)
+    medians = [model.median(model.mask_towers(t, m), phi_bins) for t, m in zip(rings, masks)]
+    results = []
+    for n, (towers, mask) in enumerate(zip(rings, masks)):
+        previous = medians[n - 1] if n > 0 else None
+        following = medians[n + 1] if n + 1 < len(rings) else None
+        results.append(model.ring_output(towers, weight, previous, following, n > 0, n + 1 < len(rings),
+                                         phi_bins, mask))
+    return results
+
+
+def test_mask_towers_takes_bit_i_for_tower_i():
+    towers = ramp(1)
+    masked = model.mask_towers(towers, 0x80000005)
+    assert masked[0] == 0 and masked[2] == 0 and masked[31] == 0
+    assert [t for i, t in enumerate(masked) if i not in (0, 2, 31)] == [t for i, t in enumerate(towers) if i not in (0, 2, 31)]
+    assert model.mask_towers(towers, 0) == tuple(towers)
+
+
+@pytest.mark.parametrize("phi_bins", model.PHI_BINS_LEGAL)
+def test_mask_zero_gives_the_release_vectors(phi_bins):
+    def beats_of(name):
+        beats = []
+        for word in read_hex(name):
+            valid, first, last = (word >> 290) & 1, (word >> 289) & 1, (word >> 288) & 1
+            beats.append((bool(valid), bool(first), bool(last), list(model.unpack_towers(word)) if valid else None))
+        return beats
+
+    def lines_of(name):
+        return [line for line in (make_cases.CASES / name).read_text().splitlines() if not line.startswith("//")]
+
+    workload = beats_of("workload_in.hex")
+    weights = read_hex("weighted_weights.hex")
+    framing = beats_of("framing_in.hex")
+    outputs, counts = make_cases.run(workload, phi_bins, phi_mask=0)
+    assert make_cases.output_lines(outputs) == lines_of(f"workload_out_{phi_bins}.hex")
+    assert list(counts) == read_hex("workload_counts.hex")
+    outputs, _ = make_cases.run(workload, phi_bins, weights, phi_mask=0)
+    assert make_cases.output_lines(outputs) == lines_of(f"weighted_out_{phi_bins}.hex")
+    outputs, counts = make_cases.run(framing, phi_bins, phi_mask=0)
+    assert make_cases.output_lines(outputs) == lines_of(f"framing_out_{phi_bins}.hex")
+    assert list(counts) == read_hex("framing_counts.hex")
+
+
+def test_masked_saturated_towers_leave_the_ranking_and_the_count():
+    stream = PumStream()
+    assert stream.write(model.ADDRESS_PHI_MASK, 0x000000FF) is False
+    towers = [SATURATED] * 20 + [40] * 12
+    assert model.median(towers) == 1022
+    outputs = drive(stream, [beat(towers, True, True)])
+    masked = model.mask_towers(towers, 0xFF)
+    assert model.median(masked) == 80
+    assert outputs[0].density == 4 * 80
+    assert outputs[0].towers[:8] == (0,) * 8
+    assert outputs[0].towers[8:20] == (SATURATED,) * 12
+    assert outputs[0].towers[20:] == (40 - model.pileup(320, 0x80),) * 12
+    assert stream.counters() == (1, 12, 0)
+
+
+def test_masked_tower_is_never_511_at_the_output():
+    stream = PumStream()
+    stream.write(model.ADDRESS_PHI_MASK, 0x55555555)
+    stream.write(model.ADDRESS_AREA_WEIGHT, 0xFF)
+    rings = [flat(SATURATED), [SATURATED, 7] * 16, [0, SATURATED] * 16]
+    outputs = drive(stream, [beat(t, n == 0, n == 2) for n, t in enumerate(rings)])
+    for out in outputs:
+        assert all(t == 0 for t in out.towers[0::2])
+    assert outputs[0].towers[1::2] == (SATURATED,) * 16
+    assert outputs[2].towers[1::2] == (SATURATED,) * 16
+    assert [out.density for out in outputs] == [d for d, _ in masked_reference(rings, 0x55555555)]
+    assert stream.counters() == (1, 32, 0)
+
+
+@pytest.mark.parametrize("phi_bins", model.PHI_BINS_LEGAL)
+def test_all_columns_masked(phi_bins):
+    stream = PumStream(phi_bins)
+    stream.write(model.ADDRESS_PHI_MASK, model.WORD_MASK)
+    stream.write(model.ADDRESS_AREA_WEIGHT + 4, 0xFF)
+    rings = [flat(SATURATED), ramp(), flat(300)] + [ramp(n) for n in range(5)]
+    beats = [beat(t, n == 0, n == 7) for n, t in enumerate(rings)] + [IDLE, beat(flat(SATURATED))]
+    outputs = drive(stream, beats)
+    valid = [out for out in outputs if out.valid]
+    assert len(valid) == 9
+    assert all(out.density == 0 and out.towers == (0,) * model.TOWERS for out in valid)
+    assert [out.first for out in valid] == [True] + [False] * 8
+    assert stream.counters() == (1, 0, 1)
+
+
+def test_16_bins_count_a_masked_tower_as_0_in_its_pair():
+    towers = []
+    for j in range(16):
+        towers += [100 + j, 300]
+    assert model.median(towers, 16) == (407 + 408) >> 1
+    assert model.median(model.mask_towers(towers, 0xAAAAAAAA), 16) == (107 + 108) >> 1
+    assert model.median(model.mask_towers(towers, 0x55555555), 16) == 300
+
+    saturated = [SATURATED] * 18 + [10] * 14
+    assert model.median(saturated, 16) == 1022
+    assert model.median(model.mask_towers(saturated, 0x0002AAAA), 16) == 511
+
+    stream = PumStream(16)
+    stream.write(model.ADDRESS_PHI_MASK, 0xAAAAAAAA)
+    outputs = drive(stream, [beat(towers, True, True)])
+    assert outputs[0].density == 4 * 107
+    assert outputs[0].towers[1::2] == (0,) * 16
+    assert outputs[0].towers[0::2] == tuple(100 + j - model.pileup(4 * 107, 0x80) for j in range(16))
+
+
+@pytest.mark.parametrize("phi_bins", model.PHI_BINS_LEGAL)
+def test_mask_changed_between_rings(phi_bins):
+    stream = PumStream(phi_bins)
+    rings = [ramp(10 * n) for n in range(6)]
+    masks = [0, 0, 0x0000FFFF, 0x0000FFFF, 0xFFFF0000, 0]
+    seen = []
+    for n in range(len(rings) + LATENCY):
+        if 0 < n < len(rings) and masks[n] != masks[n - 1]:
+            assert stream.write(model.ADDRESS_PHI_MASK, masks[n]) is False
+        valid = n < len(rings)
+        seen.append(stream.step(valid, n == 0, n == len(rings) - 1, rings[n] if valid else None))
+    outputs = seen[LATENCY:]
+    reference = masked_reference(rings, masks, phi_bins)
+    assert [(out.density, out.towers) for out in outputs] == reference
+    assert [out.density for out in outputs] != [d for d, _ in masked_reference(rings, 0, phi_bins)]
+
+
+def test_mask_written_after_a_ring_is_sampled_does_not_reach_it():
+    stream = PumStream()
+    seen = [stream.step(*beat(ramp(50), True, True))]
+    stream.write(model.ADDRESS_PHI_MASK, model.WORD_MASK)
+    seen += [stream.step() for _ in range(LATENCY)]
+    assert seen[LATENCY].valid
+    assert seen[LATENCY].towers == model.ring_output(ramp(50), 0x80, None, None, False, False)[1]
+
+
+def test_core_reset_clears_the_mask():
+    stream = PumStream()
+    stream.write(model.ADDRESS_PHI_MASK, 0x0F0F0F0F)
+    stream.step(reset=True)
+    assert stream.read(model.ADDRESS_PHI_MASK) == (0, False)
+    outputs = drive(stream, [beat(flat(SATURATED), True, True)])
+    assert outputs[0].towers == (SATURATED,) * model.TOWERS
+    assert stream.counters() == (1, 32, 0)
+
+
 # vector files
 
 def read_hex(name):
@@ -506,3 +665,25 @@
         assert (expected[n] >> 288) & 0xFFF == density
         assert model.unpack_towers(expected[n]) == towers
     assert max(densities) == 4088
+
+
+@pytest.mark.parametrize("phi_bins", model.PHI_BINS_LEGAL)
+def test_masked_files_equal_towers_masked_before_the_input(phi_bins):
+    words = read_hex("masked_in.hex")
+    masks = read_hex("masked_masks.hex")
+    expected = read_hex(f"masked_out_{phi_bins}.hex")
+    counts = read_hex("masked_counts.hex")
+    assert len(masks) == 4 and len(expected) == 4 * len(words) and len(counts) == 12
+    for part, mask in enumerate(masks):
+        beats = []
+        saturated = 0
+        for word in words:
+            valid, first, last = (word >> 290) & 1, (word >> 289) & 1, (word >> 288) & 1
+            towers = list(model.mask_towers(model.unpack_towers(word), mask)) if valid else None
+            saturated += towers.count(SATURATED) if valid else 0
+            beats.append((bool(valid), bool(first), bool(last), towers))
+        outputs, _ = make_cases.run(beats, phi_bins)
+        lines = [int(line, 16) for line in make_cases.output_lines(outputs)]
+        assert expected[part * len(words):(part + 1) * len(words)] == lines
+        assert counts[3 * part:3 * part + 3] == [4, saturated, 0]
+    assert counts[-2] == 0
