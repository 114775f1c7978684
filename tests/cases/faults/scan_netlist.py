#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# scan data pin of the scan flops and test enable pin of the clock gates, by kit
KITS = {
    "asap7": {"flop": r"SDF\w+", "data": "SI", "gate": r"ICGx\w+", "test_enable": "SE"},
    "sg13g2": {"flop": r"sg13g2_sdf\w+", "data": "SCD", "gate": r"sg13g2_s?lgcp\w*", "test_enable": "SCE"},
}

INSTANCE = r"^\s*({master})\s+(\\\S+\s|\w+)\s*\((.*?)\);"


def pin_connection(pin):
    return re.compile(r"\.{pin}\(([^()]*)\)".format(pin=pin))


def swap_scan_inputs(text, kit, first, second):
    """Swap the scan data nets of the flops that come first and second in the file's order."""
    pattern = re.compile(INSTANCE.format(master=kit["flop"]), re.S | re.M)
    pin = pin_connection(kit["data"])
    flops = list(pattern.finditer(text))
    if len(flops) <= second:
        raise ValueError(f"the netlist has {len(flops)} scan flops, fewer than {second + 1}")
    nets = [pin.search(flops[index].group(0)).group(1) for index in (first, second)]
    edits = []
    for index, net in zip((first, second), reversed(nets)):
        match = flops[index]
        edits.append((match.start(), match.end(), pin.sub(f".{kit['data']}({net})", match.group(0))))
        print(f"{match.group(2).strip()}: {kit['data']} now on {net.strip()}")
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def disable_test_enable(text, kit):
    """Tie the test enable of the first clock gate low, so that it closes in shift when its enable is low."""
    pattern = re.compile(INSTANCE.format(master=kit["gate"]), re.S | re.M)
    match = pattern.search(text)
    if not match:
        raise ValueError("the netlist has no clock gate")
    replacement = pin_connection(kit["test_enable"]).sub(f".{kit['test_enable']}(1'b0)", match.group(0))
    print(f"{match.group(2).strip()}: {kit['test_enable']} tied low")
    return text[:match.start()] + replacement + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Copy a stitched netlist with one scan fault.")
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--fault", required=True, choices=["swap-scan-inputs", "gate-test-enable"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        text = pathlib.Path(arguments.netlist).read_text()
        kit = KITS[arguments.kit]
        if arguments.fault == "swap-scan-inputs":
            text = swap_scan_inputs(text, kit, 0, 10)
        else:
            text = disable_test_enable(text, kit)
        pathlib.Path(arguments.out).write_text(text)
    except (OSError, ValueError, AttributeError) as error:
        print(f"no faulty netlist written: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
