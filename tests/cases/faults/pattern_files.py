#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CALL = r'Call\s+"?{}"?\s*\{{'


def change_unload(text, masked):
    """Flip the first expected H or L of a chain's unload after the first capture, or mask it."""
    capture = re.search(r'Call\s+"?capture_p?clk"?', text)
    if not capture:
        raise ValueError("the pattern file has no capture call")
    call = re.compile(CALL.format("load_unload")).search(text, capture.end())
    if not call:
        raise ValueError("no load_unload call follows the first capture")
    end = text.index("}", call.end())
    for assignment in re.finditer(r'"?(scan_out\[\d+\])"?\s*=\s*([^;]*);', text[call.end():end]):
        data_start = call.end() + assignment.start(2)
        repeated = False
        for token in re.finditer(r"\S+", assignment.group(2)):
            if token.group(0).startswith("\\"):
                repeated = True
                continue
            if repeated:
                repeated = False
                continue
            found = re.search(r"[HL]", token.group(0))
            if found:
                place = data_start + token.start() + found.start()
                changed = "X" if masked else "L" if text[place] == "H" else "H"
                print(f"{assignment.group(1)}: expected bit {token.start() + found.start()} of the first unload "
                      f"after a capture changed from {text[place]} to {changed}")
                return text[:place] + changed + text[place + 1:]
    raise ValueError("the first unload after a capture has no H or L of a scan_out signal")


def main():
    parser = argparse.ArgumentParser(description="Copy a pattern file or its masked-bit list with one fault.")
    parser.add_argument("--fault", required=True, choices=["flip-unload", "mask-unload", "drop-masked"])
    parser.add_argument("--input", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        text = pathlib.Path(arguments.input).read_text()
        if arguments.fault in ("flip-unload", "mask-unload"):
            text = change_unload(text, arguments.fault == "mask-unload")
        else:
            lines = text.splitlines(keepends=True)
            listed = [number for number, line in enumerate(lines) if line.strip() and not line.startswith("#")]
            if not listed:
                raise ValueError(f"{arguments.input} lists no masked bit")
            print(f"masked-bit line removed: {lines[listed[0]].strip()}")
            text = "".join(lines[:listed[0]] + lines[listed[0] + 1:])
        pathlib.Path(arguments.out).write_text(text)
    except (OSError, ValueError) as error:
        print(f"no faulty copy written: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
