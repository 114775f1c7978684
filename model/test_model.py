from random import Random

import pytest

import make_cases
import pum_model as model
from pum_model import LATENCY, SATURATED, PumStream

IDLE = (False, False, False, None)

# a build for the tests that do not read REVISION
BUILD = 1


def flat(value):
    return [value] * model.TOWERS


def ramp(start=0):
    return [start + i for i in range(model.TOWERS)]


def drive(stream, beats):
    """Outputs of a beat list, line for line, with the latency removed."""
    outputs = [stream.step(*beat) for beat in beats + [IDLE] * LATENCY]
    return outputs[LATENCY:]


def beat(towers, first=False, last=False):
    return (True, first, last, towers)


def errors(stream):
    return stream.counters()[2]


# numbers

def test_median_32_known_ring():
    towers = ramp()
    Random(3).shuffle(towers)
    assert model.median(towers, 32) == 15 + 16


def test_median_32_uses_ranks_16_and_17():
    towers = [0] * 15 + [100, 200] + [300] * 15
    assert model.median(towers, 32) == 300


def test_median_16_sums_adjacent_pairs():
    towers = []
    for j in range(16):
        towers += [10 * j, 0]
    assert model.median(towers, 16) == (70 + 80) >> 1


def test_median_16_pairs_are_2j_and_2j_plus_1():
    towers = [0] * 16 + [200] * 16
    assert model.median(towers, 16) == 200
    towers = [0, 200] * 16
    assert model.median(towers, 16) == 200
    towers = [0] * 8 + [200] * 8 + [0] * 8 + [200] * 8
    assert model.median(towers, 16) == 200


def test_median_16_truncates_the_half():
    bins = [71 if j < 8 else 80 for j in range(16)]
    towers = []
    for value in bins:
        towers += [value, 0]
    assert model.median(towers, 16) == (71 + 80) >> 1 == 75


def test_median_16_saturated_ranks_as_511():
    assert model.median(flat(SATURATED), 16) == 1022


def test_density_of_edge_rings_uses_own_median():
    towers = flat(10)
    own = model.median(towers)
    assert own == 20
    density, _ = model.ring_output(towers, 0x80, 999, 999, link=False, next_link=False)
    assert density == 4 * own
    density, _ = model.ring_output(towers, 0x80, 40, 999, link=True, next_link=False)
    assert density == 40 + 2 * own + own
    density, _ = model.ring_output(towers, 0x80, 999, 60, link=False, next_link=True)
    assert density == own + 2 * own + 60


def test_density_4088_with_weight_ff_gives_pileup_1018():
    towers = [SATURATED] * 20 + [500] * 12
    density, result = model.ring_output(towers, 0xFF, 1022, 1022, link=True, next_link=True)
    assert density == 4088
    assert model.pileup(density, 0xFF) == 1018
    assert result == tuple(SATURATED if t == SATURATED else 0 for t in towers)


def test_pileup_rounds_half_up():
    assert model.pileup(4, 0x80) == 1
    assert model.pileup(3, 0x80) == 0
    assert model.pileup(12, 0x80) == 2
    assert model.pileup(4088, 0x80) == 511
    assert model.pileup(4088, 0x00) == 0
    assert model.pileup(0, 0xFF) == 0


def test_saturated_tower_passes_unchanged():
    assert model.subtract((SATURATED, 510, 0), 1018) == (SATURATED, 0, 0)
    assert model.subtract((SATURATED,), 0) == (SATURATED,)


def test_subtract_clamps_at_zero():
    assert model.subtract((5, 6, 7, 100), 6) == (0, 0, 1, 94)


def test_ring_output_of_a_known_ring():
    towers = ramp()
    density, result = model.ring_output(towers, 0x80, 0, 0, link=False, next_link=False)
    assert density == 4 * 31
    assert result == tuple(max(t - 16, 0) for t in towers)


@pytest.mark.parametrize("phi_bins", model.PHI_BINS_LEGAL)
def test_network_median_matches_ranking(phi_bins):
    rng = Random(phi_bins)
    for _ in range(2000):
        towers = [SATURATED if rng.random() < 0.1 else int(rng.random() * 512) for _ in range(model.TOWERS)]
        assert model.network_median(towers, phi_bins) == model.median(towers, phi_bins)


@pytest.mark.parametrize("phi_bins, half_sorter_levels, total_levels", [(32, 10, 15), (16, 6, 10)])
def test_network_levels(phi_bins, half_sorter_levels, total_levels):
    levels = model.bitonic_levels(phi_bins)
    half = phi_bins // 2
    reduction_levels = half.bit_length() - 1
    assert len(levels) == half_sorter_levels + 1 + reduction_levels == total_levels
    for level in levels[:half_sorter_levels]:
        assert all((low < half) == (high < half) for low, high, _ in level)
    assert all(high - low == half for low, high, _ in levels[half_sorter_levels])


def test_illegal_phi_bins():
    with pytest.raises(ValueError):
        PumStream(24, build=BUILD)
    with pytest.raises(ValueError):
        model.median(flat(0), 8)


# stream timing

@pytest.mark.parametrize("phi_bins", model.PHI_BINS_LEGAL)
def test_latency_is_14_beat_to_beat(phi_bins):
    stream = PumStream(phi_bins, build=BUILD)
    seen = [stream.step(*(beat(flat(7), True, True) if n == 0 else IDLE)) for n in range(30)]
    assert [n for n, out in enumerate(seen) if out.valid] == [14]
    assert seen[14].first and seen[14].last


@pytest.mark.parametrize("phi_bins", model.PHI_BINS_LEGAL)
def test_sustained_events_one_ring_per_cycle(phi_bins):
    stream = PumStream(phi_bins, build=BUILD)
    beats = [beat(ramp(e), ring == 0, ring == 39) for e in range(5) for ring in range(40)]
    outputs = drive(stream, beats)
    assert all(out.valid for out in outputs)
    assert [out.first for out in outputs] == [b[1] for b in beats]
    assert [out.last for out in outputs] == [b[2] for b in beats]
    assert stream.counters() == (5, 0, 0)


def test_idle_outputs_hold_data_and_drop_flags():
    stream = PumStream(build=BUILD)
    outputs = drive(stream, [beat(ramp(), True, True), IDLE, IDLE])
    assert outputs[0].valid and outputs[0].first and outputs[0].last
    for out in outputs[1:]:
        assert not (out.valid or out.first or out.last)
        assert out.density == outputs[0].density
        assert out.towers == outputs[0].towers


def test_outputs_unknown_after_reset():
    stream = PumStream(build=BUILD)
    out = stream.step()
    assert not out.valid and out.density is None and out.towers is None


# smoother window

def medians_of(rings):
    return [model.median(towers) for towers in rings]


def test_linked_event_smooths_with_neighbors_and_weights_by_index():
    stream = PumStream(build=BUILD)
    for entry, weight in enumerate((0x40, 0x80, 0xC0, 0xFF)):
        assert not stream.write(model.ADDRESS_AREA_WEIGHT + 4 * entry, weight)
    rings = [flat(10), flat(30), ramp(), flat(100)]
    beats = [beat(t, n == 0, n == 3) for n, t in enumerate(rings)]
    outputs = drive(stream, beats)
    m = medians_of(rings)
    densities = [m[0] * 3 + m[1], m[0] + 2 * m[1] + m[2], m[1] + 2 * m[2] + m[3], m[2] + 3 * m[3]]
    assert [out.density for out in outputs] == densities
    for out, towers, density, weight in zip(outputs, rings, densities, (0x40, 0x80, 0xC0, 0xFF)):
        assert out.towers == model.subtract(towers, model.pileup(density, weight))
    assert errors(stream) == 0


def test_back_to_back_events_are_not_mixed():
    stream = PumStream(build=BUILD)
    beats = [beat(flat(10), True, False), beat(flat(20), False, True),
             beat(flat(300), True, False), beat(flat(400), False, True)]
    outputs = drive(stream, beats)
    assert [out.density for out in outputs] == [20 * 3 + 40, 20 + 3 * 40, 600 * 3 + 800, 600 + 3 * 800]
    assert errors(stream) == 0


# framing cases

def test_single_ring_event():
    stream = PumStream(build=BUILD)
    outputs = drive(stream, [beat(flat(10), True, True)])
    assert outputs[0].density == 80
    assert stream.counters() == (1, 0, 0)


def test_short_event_is_not_an_error():
    stream = PumStream(build=BUILD)
    drive(stream, [beat(flat(1), n == 0, n == 4) for n in range(5)])
    assert stream.counters() == (1, 0, 0)


def test_gap_inside_open_event():
    stream = PumStream(build=BUILD)
    rings = [flat(10), flat(20), flat(30), flat(40)]
    beats = [beat(rings[0], True), beat(rings[1]), IDLE, beat(rings[2]), beat(rings[3], last=True)]
    outputs = drive(stream, beats)
    valid = [out for out in outputs if out.valid]
    assert [out.density for out in valid] == [20 * 3 + 40, 20 + 3 * 40, 60 * 3 + 80, 60 + 3 * 80]
    assert stream.counters() == (0, 0, 1)
    assert stream.previous_index == 3


def test_first_ring_inside_open_event_after_gap():
    stream = PumStream(build=BUILD)
    drive(stream, [beat(flat(1), True), beat(flat(1)), IDLE, beat(flat(1), True), beat(flat(1), last=True)])
    assert stream.counters() == (1, 0, 1)
    assert stream.previous_index == 1


def test_first_ring_directly_after_last_low():
    stream = PumStream(build=BUILD)
    beats = [beat(flat(10), True), beat(flat(20)), beat(flat(300), True), beat(flat(400), last=True)]
    outputs = drive(stream, beats)
    assert outputs[1].density == 20 + 3 * 40
    assert outputs[2].density == 600 * 3 + 800
    assert stream.counters() == (1, 0, 1)


def test_stray_beat_after_closed_event():
    stream = PumStream(build=BUILD)
    beats = [beat(flat(10), True), beat(flat(10), last=True), beat(flat(50))]
    outputs = drive(stream, beats)
    assert outputs[1].density == 80
    assert outputs[2].valid and outputs[2].density == 400
    assert stream.counters() == (1, 0, 1)
    assert stream.previous_index == 2


def test_stray_run_after_short_event_counts_its_first_beat():
    stream = PumStream(build=BUILD)
    beats = [beat(flat(10), True, True), beat(flat(20)), beat(flat(30)), IDLE, beat(flat(40))]
    outputs = drive(stream, beats)
    assert outputs[1].density == 40 * 3 + 60
    assert outputs[2].density == 40 + 3 * 60
    assert outputs[4].density == 320
    assert stream.counters() == (1, 0, 2)
    assert stream.previous_index == 3


def test_event_longer_than_ring_count():
    stream = PumStream(build=BUILD)
    weights = list(range(1, 41))
    for entry, weight in enumerate(weights):
        stream.write(model.ADDRESS_AREA_WEIGHT + 4 * entry, weight)
    beats = [beat(flat(100), n == 0, n == 44) for n in range(45)]
    outputs = drive(stream, beats)
    pileups = [100 - out.towers[0] for out in outputs]
    assert pileups == [model.pileup(800, w) for w in weights] + [model.pileup(800, 40)] * 5
    assert stream.counters() == (0, 0, 5)
    assert stream.previous_index == 39


def test_stray_past_ring_count_counts_once():
    stream = PumStream(build=BUILD)
    beats = [beat(flat(1), n == 0, n == 39) for n in range(40)] + [beat(flat(1))]
    drive(stream, beats)
    assert stream.counters() == (1, 0, 1)


def test_stray_run_past_ring_count_counts_every_beat():
    stream = PumStream(build=BUILD)
    beats = [beat(flat(1), n == 0, n == 39) for n in range(40)] + [beat(flat(1)), beat(flat(1))]
    drive(stream, beats)
    assert stream.counters() == (1, 0, 2)


def test_beats_dropped_until_first_ring_after_reset():
    stream = PumStream(build=BUILD)
    beats = [beat(flat(SATURATED)), beat(flat(SATURATED), last=True), IDLE,
             beat(flat(SATURATED), True), beat(flat(1), last=True)]
    outputs = drive(stream, beats)
    assert [out.valid for out in outputs] == [False, False, False, True, True]
    assert outputs[3].first and outputs[3].density == 3 * 1022 + 2
    assert stream.counters() == (1, 32, 2)


def test_beats_during_reset_are_dropped_silently():
    stream = PumStream(build=BUILD)
    for _ in range(3):
        stream.step(*beat(flat(SATURATED)), reset=True)
    stream.step(*beat(flat(2), True, True))
    seen = [stream.step() for _ in range(LATENCY)]
    assert [n for n, out in enumerate(seen) if out.valid] == [LATENCY - 1]
    assert stream.counters() == (1, 0, 0)


def test_reset_flushes_rings_in_flight():
    stream = PumStream(build=BUILD)
    seen = []
    for n in range(40):
        if n == 20:
            seen.append(stream.step(reset=True))
        else:
            seen.append(stream.step(*beat(flat(5), n == 0, False)))
    valid_edges = [n for n, out in enumerate(seen) if out.valid]
    assert valid_edges == list(range(14, 21))
    stream.step()
    stream.step()
    assert stream.counters() == (0, 0, 19)


def test_reset_restores_registers_and_counters():
    stream = PumStream(build=BUILD)
    stream.write(model.ADDRESS_RING_COUNT, 5)
    stream.write(model.ADDRESS_AREA_WEIGHT + 4 * 7, 0x11)
    drive(stream, [beat(flat(SATURATED), True, True)])
    stream.step(reset=True)
    assert stream.read(model.ADDRESS_RING_COUNT) == (40, False)
    assert stream.read(model.ADDRESS_AREA_WEIGHT + 4 * 7) == (0x80, False)
    assert stream.counters() == (0, 0, 0)


def test_ring_count_lowered_during_event():
    stream = PumStream(build=BUILD)
    for n in range(10):
        stream.step(*beat(flat(1), n == 0))
    assert stream.write(model.ADDRESS_RING_COUNT, 8) is False
    for n in range(3):
        stream.step(*beat(flat(1), last=n == 2))
    for _ in range(2):
        stream.step()
    assert stream.previous_index == 7
    assert stream.counters() == (0, 0, 4)


def test_ring_count_raised_during_event():
    stream = PumStream(build=BUILD)
    stream.write(model.ADDRESS_RING_COUNT, 4)
    for n in range(3):
        stream.step(*beat(flat(1), n == 0))
    stream.write(model.ADDRESS_RING_COUNT, 40)
    for n in range(3):
        stream.step(*beat(flat(1), last=n == 2))
    stream.step()
    stream.step()
    assert stream.previous_index == 5
    assert stream.counters() == (1, 0, 0)


def test_ring_count_one():
    stream = PumStream(build=BUILD)
    stream.write(model.ADDRESS_RING_COUNT, 1)
    drive(stream, [beat(flat(1), True), beat(flat(1)), beat(flat(1), last=True)])
    assert stream.previous_index == 0
    assert stream.counters() == (0, 0, 2)


def test_weight_is_read_at_edge_9():
    stream = PumStream(build=BUILD)
    seen = []
    for n in range(20):
        if n == 10:
            stream.write(model.ADDRESS_AREA_WEIGHT, 0x00)
        seen.append(stream.step(*(beat(flat(100), True, True) if n in (0, 1) else IDLE)))
    assert seen[14].towers[0] == 100 - model.pileup(800, 0x80)
    assert seen[15].towers[0] == 100


def test_counters_add_a_beat_at_edge_2_and_wrap():
    stream = PumStream(build=BUILD)
    stream.registers.saturation_count = model.WORD_MASK
    stream.registers.event_count = model.WORD_MASK
    stream.registers.frame_errors = model.WORD_MASK
    stream.step(*beat([SATURATED] * 2 + [0] * 30, True, True))
    stream.step(*beat(flat(0), last=True))
    assert stream.counters() == (model.WORD_MASK,) * 3
    stream.step()
    assert stream.counters() == (0, 1, model.WORD_MASK)
    stream.step()
    assert stream.counters() == (0, 1, 0)


# complete events

def events(stream):
    return stream.counters()[0]


def test_event_counted_at_edge_2_of_its_last_ring():
    stream = PumStream(build=BUILD)
    seen = []
    for n in range(8):
        stream.step(*(beat(flat(1), n == 0, n == 3) if n < 4 else IDLE))
        seen.append(events(stream))
    assert seen == [0, 0, 0, 0, 0, 1, 1, 1]


def test_one_ring_event_is_counted():
    stream = PumStream(build=BUILD)
    drive(stream, [beat(flat(1), True, True), IDLE, beat(flat(1), True, True), beat(flat(1), True, True)])
    assert stream.counters() == (3, 0, 0)


def test_first_ring_that_breaks_an_open_event_starts_clean():
    stream = PumStream(build=BUILD)
    drive(stream, [beat(flat(1), True), beat(flat(1)), beat(flat(1), True), beat(flat(1)), beat(flat(1), last=True)])
    assert stream.counters() == (1, 0, 1)


def test_one_ring_event_that_breaks_an_open_event_is_counted():
    stream = PumStream(build=BUILD)
    drive(stream, [beat(flat(1), True), beat(flat(1)), beat(flat(1), True, True)])
    assert stream.counters() == (1, 0, 1)


def test_gap_leaves_the_event_uncounted():
    stream = PumStream(build=BUILD)
    drive(stream, [beat(flat(1), True), beat(flat(1)), IDLE, beat(flat(1)), beat(flat(1), last=True),
                   beat(flat(1), True), beat(flat(1), last=True)])
    assert stream.counters() == (1, 0, 1)


def test_gap_before_the_last_ring_leaves_the_event_uncounted():
    stream = PumStream(build=BUILD)
    drive(stream, [beat(flat(1), True), beat(flat(1)), IDLE, beat(flat(1), last=True)])
    assert stream.counters() == (0, 0, 1)


def test_stray_last_ring_is_not_an_event():
    stream = PumStream(build=BUILD)
    drive(stream, [beat(flat(1), True, True), beat(flat(1), last=True), IDLE, beat(flat(1), last=True)])
    assert stream.counters() == (1, 0, 2)


def test_event_of_ring_count_rings_is_counted_and_one_more_is_not():
    stream = PumStream(build=BUILD)
    drive(stream, [beat(flat(1), n == 0, n == 39) for n in range(40)])
    assert stream.counters() == (1, 0, 0)
    drive(stream, [beat(flat(1), n == 0, n == 40) for n in range(41)])
    assert stream.counters() == (1, 0, 1)
    assert not stream.write(model.ADDRESS_RING_COUNT, 5)
    drive(stream, [beat(flat(1), n == 0, n == 4) for n in range(5)] + [beat(flat(1), n == 0, n == 5) for n in range(6)])
    assert stream.counters() == (2, 0, 2)


def test_last_ring_past_ring_count_is_not_counted():
    stream = PumStream(build=BUILD)
    stream.write(model.ADDRESS_RING_COUNT, 3)
    drive(stream, [beat(flat(1), n == 0, n == 3) for n in range(4)])
    assert stream.counters() == (0, 0, 1)


def test_ring_count_lowered_within_an_event_below_its_length():
    stream = PumStream(build=BUILD)
    for n in range(6):
        stream.step(*beat(flat(1), n == 0))
    assert not stream.write(model.ADDRESS_RING_COUNT, 8)
    drive(stream, [beat(flat(1), last=n == 3) for n in range(4)])
    assert stream.counters() == (0, 0, 2)


def test_ring_count_lowered_within_an_event_to_its_length():
    stream = PumStream(build=BUILD)
    for n in range(6):
        stream.step(*beat(flat(1), n == 0))
    assert not stream.write(model.ADDRESS_RING_COUNT, 8)
    drive(stream, [beat(flat(1), last=n == 1) for n in range(2)])
    assert stream.counters() == (1, 0, 0)


def test_ring_count_raised_within_an_event_past_the_old_length():
    stream = PumStream(build=BUILD)
    assert not stream.write(model.ADDRESS_RING_COUNT, 4)
    for n in range(4):
        stream.step(*beat(flat(1), n == 0))
    assert not stream.write(model.ADDRESS_RING_COUNT, 6)
    drive(stream, [beat(flat(1), last=n == 1) for n in range(2)])
    assert stream.counters() == (1, 0, 0)


def test_ring_count_raised_too_late_in_an_event():
    stream = PumStream(build=BUILD)
    assert not stream.write(model.ADDRESS_RING_COUNT, 4)
    for n in range(6):
        stream.step(*beat(flat(1), n == 0))
    assert not stream.write(model.ADDRESS_RING_COUNT, 40)
    drive(stream, [beat(flat(1), last=True)])
    assert stream.counters() == (0, 0, 1)


def test_beats_dropped_after_a_reset_end_no_event():
    stream = PumStream(build=BUILD)
    for n in range(5):
        stream.step(*beat(flat(1), n == 0))
    stream.step(reset=True)
    stream.step(reset=True)
    drive(stream, [beat(flat(1)), beat(flat(1), last=True), beat(flat(1), True, True)])
    assert stream.counters() == (1, 0, 2)


def test_reset_after_a_clean_last_ring_drops_its_count():
    stream = PumStream(build=BUILD)
    stream.step(*beat(flat(1), True))
    stream.step(*beat(flat(1), last=True))
    stream.step(reset=True)
    stream.step(reset=True)
    drive(stream, [])
    assert stream.counters() == (0, 0, 0)


def reset_for_three_edges(stream):
    for _ in range(3):
        stream.step(*beat(flat(1), last=True), reset=True)


@pytest.mark.parametrize("offset", [0, 1, 2, 3])
def test_core_reset_from_the_last_ring_to_after_its_add(offset):
    stream = PumStream(build=BUILD)
    stream.step(*beat(flat(1), True))
    edges = [beat(flat(1), last=True), IDLE, IDLE]
    for inputs in edges[:offset]:
        stream.step(*inputs)
    assert stream.counters()[0] == (1 if offset == 3 else 0)
    reset_for_three_edges(stream)
    assert stream.counters() == (0, 0, 0)
    drive(stream, [IDLE] * 3)
    assert stream.counters() == (0, 0, 0)
    drive(stream, [beat(flat(1), last=True), beat(flat(1), True), beat(flat(1), last=True)])
    assert stream.counters() == (1, 0, 1)


@pytest.mark.parametrize("offset", [1, 2, 3])
def test_core_reset_after_a_beat_that_broke_a_rule(offset):
    stream = PumStream(build=BUILD)
    drive(stream, [beat(flat(1), True), beat(flat(1)), IDLE])
    stream.step(*beat(flat(1)))
    for _ in range(offset - 1):
        stream.step()
    assert stream.counters()[2] == (1 if offset == 3 else 0)
    reset_for_three_edges(stream)
    drive(stream, [beat(flat(1)), beat(flat(1), last=True), IDLE, beat(flat(1), True), beat(flat(1), last=True)])
    assert stream.counters() == (1, 0, 2)


# registers

def test_register_reset_values():
    registers = model.Registers(BUILD)
    assert registers.read(0x000) == (40, False)
    for address in (0x004, 0x008, 0x00C):
        assert registers.read(address) == (0, False)
    for entry in range(40):
        assert registers.read(0x100 + 4 * entry) == (0x80, False)


@pytest.mark.parametrize("value, error", [(0, True), (1, False), (40, False), (41, True), (0x10001, True)])
def test_ring_count_write_range(value, error):
    registers = model.Registers(BUILD)
    assert registers.write(0x000, value) is error
    assert registers.read(0x000) == (40 if error else value, False)


def test_weight_write_keeps_bits_7_to_0():
    registers = model.Registers(BUILD)
    assert registers.write(0x100 + 4 * 39, 0xFFFFFF5A) is False
    assert registers.read(0x100 + 4 * 39) == (0x5A, False)


@pytest.mark.parametrize("address", [0x004, 0x008, 0x00C])
def test_write_to_read_only_register_errs(address):
    registers = model.Registers(BUILD)
    registers.event_count = registers.saturation_count = registers.frame_errors = 9
    assert registers.write(address, 0) is True
    assert registers.read(address) == (9, False)


@pytest.mark.parametrize("address", [0x001, 0x002, 0x011, 0x015, 0x018, 0x0FC, 0x101, 0x1A0, 0x200, 0xFFC])
def test_other_addresses_err(address):
    registers = model.Registers(BUILD)
    assert registers.read(address) == (0, True)
    assert registers.write(address, 3) is True
    assert registers.read(0x000) == (40, False)
    assert registers.read(0x010) == (0, False)
    assert all(w == 0x80 for w in registers.weights)


# revision

@pytest.mark.parametrize("build, value", [(1, 0x01010600), (2, 0x02010600), (3, 0x03010600), (4, 0x04010600)])
def test_revision_reads_the_build(build, value):
    assert model.revision(build) == value
    assert model.Registers(build).read(model.ADDRESS_REVISION) == (value, False)
    stream = PumStream(build=build)
    assert stream.read(model.ADDRESS_REVISION) == (value, False)
    stream.step(reset=True)
    assert stream.read(model.ADDRESS_REVISION) == (value, False)


@pytest.mark.parametrize("build", model.BUILDS)
def test_revision_write_errs_and_changes_nothing(build):
    registers = model.Registers(build)
    before = registers.read(model.ADDRESS_REVISION)
    for value in (0, model.WORD_MASK, ~model.revision(build) & model.WORD_MASK, model.revision(build)):
        assert registers.write(model.ADDRESS_REVISION, value) is True
        assert registers.read(model.ADDRESS_REVISION) == before
    assert registers.read(0x000) == (40, False)
    assert registers.read(model.ADDRESS_PHI_MASK) == (0, False)
    assert all(w == 0x80 for w in registers.weights)
    assert (registers.event_count, registers.saturation_count, registers.frame_errors) == (0, 0, 0)


def test_build_has_no_default():
    with pytest.raises(TypeError):
        model.Registers()
    with pytest.raises(TypeError):
        PumStream()
    with pytest.raises(TypeError):
        PumStream(32)
    for build in (0, 5, None):
        with pytest.raises(ValueError):
            model.Registers(build)


def test_vector_files_are_those_of_every_build():
    files = make_cases.build_cases(make_cases.BUILD)
    for build in (1, 2, 3, 4):
        assert make_cases.build_cases(build) == files


def test_phi_mask_takes_every_value():
    registers = model.Registers(BUILD)
    assert registers.read(model.ADDRESS_PHI_MASK) == (0, False)
    for value in (1, 0x80000000, 0xAAAAAAAA, model.WORD_MASK, 0x5A5A5A5A, 0):
        assert registers.write(model.ADDRESS_PHI_MASK, value) is False
        assert registers.read(model.ADDRESS_PHI_MASK) == (value, False)
    assert registers.read(0x000) == (40, False)
    assert all(w == 0x80 for w in registers.weights)


# phi-column mask

def masked_reference(rings, phi_mask, phi_bins=32, weight=0x80):
    """Outputs of one linked event from ring_output, each ring with its own mask."""
    masks = phi_mask if isinstance(phi_mask, list) else [phi_mask] * len(rings)
    medians = [model.median(model.mask_towers(t, m), phi_bins) for t, m in zip(rings, masks)]
    results = []
    for n, (towers, mask) in enumerate(zip(rings, masks)):
        previous = medians[n - 1] if n > 0 else None
        following = medians[n + 1] if n + 1 < len(rings) else None
        results.append(model.ring_output(towers, weight, previous, following, n > 0, n + 1 < len(rings),
                                         phi_bins, mask))
    return results


def test_mask_towers_takes_bit_i_for_tower_i():
    towers = ramp(1)
    masked = model.mask_towers(towers, 0x80000005)
    assert masked[0] == 0 and masked[2] == 0 and masked[31] == 0
    assert [t for i, t in enumerate(masked) if i not in (0, 2, 31)] == [t for i, t in enumerate(towers) if i not in (0, 2, 31)]
    assert model.mask_towers(towers, 0) == tuple(towers)


@pytest.mark.parametrize("phi_bins", model.PHI_BINS_LEGAL)
def test_mask_zero_gives_the_release_vectors(phi_bins):
    def beats_of(name):
        beats = []
        for word in read_hex(name):
            valid, first, last = (word >> 290) & 1, (word >> 289) & 1, (word >> 288) & 1
            beats.append((bool(valid), bool(first), bool(last), list(model.unpack_towers(word)) if valid else None))
        return beats

    def lines_of(name):
        return [line for line in (make_cases.CASES / name).read_text().splitlines() if not line.startswith("//")]

    workload = beats_of("workload_in.hex")
    weights = read_hex("weighted_weights.hex")
    framing = beats_of("framing_in.hex")
    outputs, counts = make_cases.run(workload, phi_bins, phi_mask=0)
    assert make_cases.output_lines(outputs) == lines_of(f"workload_out_{phi_bins}.hex")
    assert list(counts) == read_hex("workload_counts.hex")
    outputs, _ = make_cases.run(workload, phi_bins, weights, phi_mask=0)
    assert make_cases.output_lines(outputs) == lines_of(f"weighted_out_{phi_bins}.hex")
    outputs, counts = make_cases.run(framing, phi_bins, phi_mask=0)
    assert make_cases.output_lines(outputs) == lines_of(f"framing_out_{phi_bins}.hex")
    assert list(counts) == read_hex("framing_counts.hex")


def test_masked_saturated_towers_leave_the_ranking_and_the_count():
    stream = PumStream(build=BUILD)
    assert stream.write(model.ADDRESS_PHI_MASK, 0x000000FF) is False
    towers = [SATURATED] * 20 + [40] * 12
    assert model.median(towers) == 1022
    outputs = drive(stream, [beat(towers, True, True)])
    masked = model.mask_towers(towers, 0xFF)
    assert model.median(masked) == 80
    assert outputs[0].density == 4 * 80
    assert outputs[0].towers[:8] == (0,) * 8
    assert outputs[0].towers[8:20] == (SATURATED,) * 12
    assert outputs[0].towers[20:] == (40 - model.pileup(320, 0x80),) * 12
    assert stream.counters() == (1, 12, 0)


def test_masked_tower_is_never_511_at_the_output():
    stream = PumStream(build=BUILD)
    stream.write(model.ADDRESS_PHI_MASK, 0x55555555)
    stream.write(model.ADDRESS_AREA_WEIGHT, 0xFF)
    rings = [flat(SATURATED), [SATURATED, 7] * 16, [0, SATURATED] * 16]
    outputs = drive(stream, [beat(t, n == 0, n == 2) for n, t in enumerate(rings)])
    for out in outputs:
        assert all(t == 0 for t in out.towers[0::2])
    assert outputs[0].towers[1::2] == (SATURATED,) * 16
    assert outputs[2].towers[1::2] == (SATURATED,) * 16
    assert [out.density for out in outputs] == [d for d, _ in masked_reference(rings, 0x55555555)]
    assert stream.counters() == (1, 32, 0)


@pytest.mark.parametrize("phi_bins", model.PHI_BINS_LEGAL)
def test_all_columns_masked(phi_bins):
    stream = PumStream(phi_bins, build=BUILD)
    stream.write(model.ADDRESS_PHI_MASK, model.WORD_MASK)
    stream.write(model.ADDRESS_AREA_WEIGHT + 4, 0xFF)
    rings = [flat(SATURATED), ramp(), flat(300)] + [ramp(n) for n in range(5)]
    beats = [beat(t, n == 0, n == 7) for n, t in enumerate(rings)] + [IDLE, beat(flat(SATURATED))]
    outputs = drive(stream, beats)
    valid = [out for out in outputs if out.valid]
    assert len(valid) == 9
    assert all(out.density == 0 and out.towers == (0,) * model.TOWERS for out in valid)
    assert [out.first for out in valid] == [True] + [False] * 8
    assert stream.counters() == (1, 0, 1)


def test_16_bins_count_a_masked_tower_as_0_in_its_pair():
    towers = []
    for j in range(16):
        towers += [100 + j, 300]
    assert model.median(towers, 16) == (407 + 408) >> 1
    assert model.median(model.mask_towers(towers, 0xAAAAAAAA), 16) == (107 + 108) >> 1
    assert model.median(model.mask_towers(towers, 0x55555555), 16) == 300

    saturated = [SATURATED] * 18 + [10] * 14
    assert model.median(saturated, 16) == 1022
    assert model.median(model.mask_towers(saturated, 0x0002AAAA), 16) == 511

    stream = PumStream(16, build=BUILD)
    stream.write(model.ADDRESS_PHI_MASK, 0xAAAAAAAA)
    outputs = drive(stream, [beat(towers, True, True)])
    assert outputs[0].density == 4 * 107
    assert outputs[0].towers[1::2] == (0,) * 16
    assert outputs[0].towers[0::2] == tuple(100 + j - model.pileup(4 * 107, 0x80) for j in range(16))


@pytest.mark.parametrize("phi_bins", model.PHI_BINS_LEGAL)
def test_mask_changed_between_rings(phi_bins):
    stream = PumStream(phi_bins, build=BUILD)
    rings = [ramp(10 * n) for n in range(6)]
    masks = [0, 0, 0x0000FFFF, 0x0000FFFF, 0xFFFF0000, 0]
    seen = []
    for n in range(len(rings) + LATENCY):
        if 0 < n < len(rings) and masks[n] != masks[n - 1]:
            assert stream.write(model.ADDRESS_PHI_MASK, masks[n]) is False
        valid = n < len(rings)
        seen.append(stream.step(valid, n == 0, n == len(rings) - 1, rings[n] if valid else None))
    outputs = seen[LATENCY:]
    reference = masked_reference(rings, masks, phi_bins)
    assert [(out.density, out.towers) for out in outputs] == reference
    assert [out.density for out in outputs] != [d for d, _ in masked_reference(rings, 0, phi_bins)]


def test_mask_written_after_a_ring_is_sampled_does_not_reach_it():
    stream = PumStream(build=BUILD)
    seen = [stream.step(*beat(ramp(50), True, True))]
    stream.write(model.ADDRESS_PHI_MASK, model.WORD_MASK)
    seen += [stream.step() for _ in range(LATENCY)]
    assert seen[LATENCY].valid
    assert seen[LATENCY].towers == model.ring_output(ramp(50), 0x80, None, None, False, False)[1]


def test_core_reset_clears_the_mask():
    stream = PumStream(build=BUILD)
    stream.write(model.ADDRESS_PHI_MASK, 0x0F0F0F0F)
    stream.step(reset=True)
    assert stream.read(model.ADDRESS_PHI_MASK) == (0, False)
    outputs = drive(stream, [beat(flat(SATURATED), True, True)])
    assert outputs[0].towers == (SATURATED,) * model.TOWERS
    assert stream.counters() == (1, 32, 0)


# vector files

def read_hex(name):
    path = make_cases.CASES / name
    return [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]


def test_vector_files_are_current():
    cases = make_cases.build_cases()
    for name, content in cases.items():
        path = make_cases.CASES / name
        assert path.exists(), f"{name} is missing, run model/make_cases.py"
        assert path.read_text() == content, f"{name} is out of date, run model/make_cases.py"


def test_vector_file_layout():
    cases = make_cases.build_cases()
    lines = cases["workload_in.hex"].splitlines()
    assert lines[0].startswith("// generated by model/make_cases.py")
    assert len(lines) == 401 and all(len(line) == 73 for line in lines[1:])
    lines = cases["workload_out_32.hex"].splitlines()
    assert len(lines) == 401 and all(len(line) == 76 for line in lines[1:])


def test_framing_counts_file():
    beats = read_hex("framing_in.hex")
    accepted = False
    saturated = 0
    for word in beats:
        valid, first = word >> 290 & 1, word >> 289 & 1
        accepted = accepted or (valid and first)
        if valid and accepted:
            saturated += model.unpack_towers(word).count(SATURATED)
    assert read_hex("framing_counts.hex") == [5, saturated, 13]


@pytest.mark.parametrize("phi_bins", model.PHI_BINS_LEGAL)
@pytest.mark.parametrize("weighted", [False, True])
def test_workload_files_match_event_arithmetic(phi_bins, weighted):
    beats = read_hex("workload_in.hex")
    name = f"weighted_out_{phi_bins}.hex" if weighted else f"workload_out_{phi_bins}.hex"
    expected = read_hex(name)
    weights = read_hex("weighted_weights.hex") if weighted else [0x80] * 40
    assert len(beats) == len(expected) == 400
    rings = [model.unpack_towers(word) for word in beats]
    medians = [model.median(towers, phi_bins) for towers in rings]
    densities = []
    for n, word in enumerate(beats):
        index = n % 40
        assert word >> 288 == 0b100 | (index == 0) << 1 | (index == 39)
        link = index > 0
        next_link = index < 39
        previous = medians[n - 1] if link else None
        following = medians[n + 1] if next_link else None
        density, towers = model.ring_output(rings[n], weights[index], previous, following, link, next_link, phi_bins)
        densities.append(density)
        assert expected[n] >> 300 == word >> 288
        assert (expected[n] >> 288) & 0xFFF == density
        assert model.unpack_towers(expected[n]) == towers
    assert max(densities) == 4088


@pytest.mark.parametrize("phi_bins", model.PHI_BINS_LEGAL)
def test_masked_files_equal_towers_masked_before_the_input(phi_bins):
    words = read_hex("masked_in.hex")
    masks = read_hex("masked_masks.hex")
    expected = read_hex(f"masked_out_{phi_bins}.hex")
    counts = read_hex("masked_counts.hex")
    assert len(masks) == 4 and len(expected) == 4 * len(words) and len(counts) == 12
    for part, mask in enumerate(masks):
        beats = []
        saturated = 0
        for word in words:
            valid, first, last = (word >> 290) & 1, (word >> 289) & 1, (word >> 288) & 1
            towers = list(model.mask_towers(model.unpack_towers(word), mask)) if valid else None
            saturated += towers.count(SATURATED) if valid else 0
            beats.append((bool(valid), bool(first), bool(last), towers))
        outputs, _ = make_cases.run(beats, phi_bins)
        lines = [int(line, 16) for line in make_cases.output_lines(outputs)]
        assert expected[part * len(words):(part + 1) * len(words)] == lines
        assert counts[3 * part:3 * part + 3] == [4, saturated, 0]
    assert counts[-2] == 0
