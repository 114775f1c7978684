#!/usr/bin/env python3
import argparse
import pathlib
import sys

# record types that carry two dates, of the last change and the last access
DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
ENDLIB = 0x04


def fail(message):
    sys.exit(f"gds copy: {message}")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a GDS with the dates of its library and structures set to zero, as a GDS "
                    "writer leaves them with its time stamps off, and every other byte unchanged.")
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("copy", type=pathlib.Path)
    args = parser.parse_args()

    data = bytearray(args.source.read_bytes())
    counts = {name: 0 for name in DATED.values()}
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            fail(f"{args.source}: a record header is cut off at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or length % 2 or position + length > len(data):
            fail(f"{args.source}: a record of {length} bytes at byte {position} does not fit the stream")
        if kind in DATED:
            if length != 28:
                fail(f"{args.source}: {DATED[kind]} at byte {position} holds {length - 4} bytes, not two dates")
            data[position + 4:position + 28] = bytes(24)
            counts[DATED[kind]] += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break

    # A stream may be padded after ENDLIB to a whole block, with zeros only.
    if not ended or any(data[position:]):
        fail(f"{args.source}: no ENDLIB, or data after it")
    if counts["BGNLIB"] != 1 or counts["BGNSTR"] == 0:
        fail(f"{args.source}: {counts['BGNLIB']} libraries and {counts['BGNSTR']} structures")

    args.copy.write_bytes(data)
    print(f"gds copy: {args.copy.name}, dates of 1 library and {counts['BGNSTR']} structures set to zero")


if __name__ == "__main__":
    main()
