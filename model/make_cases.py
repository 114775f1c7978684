import argparse
import sys
from pathlib import Path
from random import Random

import pum_model as model

SEED = 1

# The vectors hold no access to REVISION, so those of build 1 serve every level.
BUILD = 1

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATOR = "model/make_cases.py"


# towers drawn with Random.random() alone, whose sequence is fixed across Python versions

def draw(rng, count):
    return int(rng.random() * count)


def workload_ring(rng, level):
    towers = []
    for _ in range(model.TOWERS):
        roll = rng.random()
        if roll < 0.01:
            towers.append(model.SATURATED)
        elif roll < 0.05:
            towers.append(60 + draw(rng, 451))
        else:
            spread = rng.random() + rng.random() + rng.random() - 1.5
            towers.append(min(max(round(level + spread * (level + 4)), 0), 510))
    return towers


def saturated_ring(rng):
    # ten saturated pairs, so that the median is 1022 for both PHI_BINS
    pairs = [(model.SATURATED, model.SATURATED)] * 10 + [(500 + draw(rng, 11), 500 + draw(rng, 11)) for _ in range(6)]
    for i in range(len(pairs) - 1, 0, -1):
        j = draw(rng, i + 1)
        pairs[i], pairs[j] = pairs[j], pairs[i]
    return [t for pair in pairs for t in pair]


def workload_beats(rng):
    levels = (2, 8, 15, 25, 40, 60, 5, 30, 90, 12)
    beats = []
    for event, level in enumerate(levels):
        for ring in range(40):
            eta_profile = 0.6 + 0.8 * ring * (39 - ring) / 380.25
            if event == 8 and ring < 2:
                towers = saturated_ring(rng)
            else:
                towers = workload_ring(rng, level * eta_profile)
            beats.append((True, ring == 0, ring == 39, towers))
    return beats


def weight_table(rng):
    weights = [draw(rng, 256) for _ in range(model.WEIGHT_ENTRIES)]
    weights[0] = 0xFF
    weights[1] = 0x01
    weights[model.WEIGHT_ENTRIES - 1] = 0x00
    return weights


def framing_beats(rng):
    beats = []

    def ring(first=False, last=False):
        towers = [model.SATURATED if rng.random() < 0.02 else draw(rng, 48) for _ in range(model.TOWERS)]
        beats.append((True, first, last, towers))

    def gap(cycles=1):
        beats.extend([(False, False, False, None)] * cycles)

    # dropped after reset
    ring()
    ring(last=True)
    gap()

    # short event, back-to-back event, single-ring event
    ring(first=True)
    ring()
    ring()
    ring(last=True)
    ring(first=True)
    ring()
    ring(last=True)
    ring(first=True, last=True)
    gap(2)

    # gap inside an open event
    ring(first=True)
    ring()
    gap()
    ring()
    ring(last=True)

    # first ring inside an open event, after a gap and directly
    ring(first=True)
    ring()
    gap()
    ring(first=True)
    ring()
    ring(first=True)
    ring(last=True)

    # stray beats after a closed event
    ring()
    ring()
    gap()
    ring(last=True)
    gap()

    # event longer than RING_COUNT, then strays past it
    ring(first=True)
    for _ in range(42):
        ring()
    ring(last=True)
    ring()
    ring()
    gap(3)

    ring(first=True)
    ring()
    ring(last=True)
    return beats


def masked_beats(rng):
    beats = []

    # hot event, from a fifth to nearly all towers saturated
    for ring in range(16):
        share = 0.2 + 0.05 * ring
        towers = [model.SATURATED if rng.random() < share else draw(rng, 300) for _ in range(model.TOWERS)]
        beats.append((True, ring == 0, ring == 15, towers))
    beats.append((False, False, False, None))

    # ordinary event
    for ring in range(8):
        beats.append((True, ring == 0, ring == 7, workload_ring(rng, 30)))

    # one-ring events, saturated and a ramp
    beats.append((True, True, True, [model.SATURATED] * model.TOWERS))
    beats.append((True, True, True, [15 * i for i in range(model.TOWERS)]))
    return beats


def phi_masks(rng):
    # a dead link of eight columns, one tower of every pair, a drawn mask and every column
    return [0x00FF0000, 0xAAAAAAAA, int(rng.random() * 2**32), model.WORD_MASK]


def run(beats, phi_bins, weights=None, phi_mask=None, build=BUILD):
    stream = model.PumStream(phi_bins, build=build)
    if weights is not None:
        for entry, weight in enumerate(weights):
            assert not stream.write(model.ADDRESS_AREA_WEIGHT + 4 * entry, weight)
    if phi_mask is not None:
        assert not stream.write(model.ADDRESS_PHI_MASK, phi_mask)
    outputs = []
    for valid, first, last, towers in beats + [(False, False, False, None)] * model.LATENCY:
        outputs.append(stream.step(valid, first, last, towers))
    return outputs[model.LATENCY:], stream.counters()


# one line per cycle, hex, fields from the most significant end

def flags(valid, first, last):
    return (int(valid) << 2) | (int(first) << 1) | int(last)


def input_lines(beats):
    lines = []
    for valid, first, last, towers in beats:
        data = model.pack_towers(towers) if valid else 0
        lines.append(f"{flags(valid, first, last):01x}{data:072x}")
    return lines


def output_lines(outputs):
    lines = []
    for beat in outputs:
        density = beat.density if beat.density is not None else 0
        data = model.pack_towers(beat.towers) if beat.towers is not None else 0
        lines.append(f"{flags(beat.valid, beat.first, beat.last):01x}{density:03x}{data:072x}")
    return lines


def text(note, lines):
    return "\n".join([f"// generated by {GENERATOR}: {note}"] + lines) + "\n"


def build_cases(build=BUILD):
    rng = Random(SEED)
    workload = workload_beats(rng)
    weights = weight_table(rng)
    framing = framing_beats(rng)
    masked = masked_beats(rng)
    masks = phi_masks(rng)
    events = len([b for b in workload if b[1]])
    cases = {
        "workload_in.hex": text(f"{events} back-to-back events of 40 rings, seed {SEED}", input_lines(workload)),
        "weighted_weights.hex": text(f"AREA_WEIGHT table for the weighted run, seed {SEED}",
                                     [f"{w:02x}" for w in weights]),
        "framing_in.hex": text(f"framing cases after a core reset, seed {SEED}", input_lines(framing)),
        "masked_in.hex": text(f"events with saturated towers for the PHI_MASK runs, seed {SEED}", input_lines(masked)),
        "masked_masks.hex": text(f"PHI_MASK of each part of masked_out_*.hex and masked_counts.hex, seed {SEED}",
                                 [f"{m:08x}" for m in masks]),
    }
    for phi_bins in model.PHI_BINS_LEGAL:
        outputs, counts = run(workload, phi_bins, build=build)
        cases[f"workload_out_{phi_bins}.hex"] = text(
            f"expected outputs of workload_in.hex, reset weights, PHI_BINS {phi_bins}", output_lines(outputs))
        cases["workload_counts.hex"] = text(
            "EVENT_COUNT, SATURATION_COUNT and FRAME_ERRORS after workload_in.hex", [f"{c:08x}" for c in counts])
        outputs, _ = run(workload, phi_bins, weights, build=build)
        cases[f"weighted_out_{phi_bins}.hex"] = text(
            f"expected outputs of workload_in.hex with weighted_weights.hex, PHI_BINS {phi_bins}",
            output_lines(outputs))
        outputs, counts = run(framing, phi_bins, build=build)
        cases[f"framing_out_{phi_bins}.hex"] = text(
            f"expected outputs of framing_in.hex, reset weights, PHI_BINS {phi_bins}", output_lines(outputs))
        cases["framing_counts.hex"] = text(
            "EVENT_COUNT, SATURATION_COUNT and FRAME_ERRORS after framing_in.hex", [f"{c:08x}" for c in counts])
        lines = []
        count_lines = []
        for mask in masks:
            outputs, counts = run(masked, phi_bins, phi_mask=mask, build=build)
            lines += output_lines(outputs)
            count_lines += [f"{c:08x}" for c in counts]
        cases[f"masked_out_{phi_bins}.hex"] = text(
            f"expected outputs of masked_in.hex with each mask of masked_masks.hex in turn, reset weights, PHI_BINS {phi_bins}",
            lines)
        cases["masked_counts.hex"] = text(
            "EVENT_COUNT, SATURATION_COUNT and FRAME_ERRORS after masked_in.hex with each mask of masked_masks.hex in turn",
            count_lines)
    return cases


def main():
    parser = argparse.ArgumentParser(description="Write the vector files of the testbench.")
    parser.add_argument("--output", type=Path, default=CASES, help="folder for the files")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    arguments = parser.parse_args()

    stale = []
    for name, content in sorted(build_cases().items()):
        path = arguments.output / name
        if arguments.check:
            if not path.exists() or path.read_text() != content:
                stale.append(name)
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(content)
    if stale:
        print("out of date: " + " ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
