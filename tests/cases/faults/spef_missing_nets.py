#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF without every n-th net.")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--every", type=int, default=10)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    kept = []
    dropped = 0
    index = 0
    skipping = False
    with open(arguments.spef) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                index += 1
                skipping = index % arguments.every == 0
                dropped += skipping
            if not skipping:
                kept.append(line)
            if line.startswith("*END"):
                skipping = False
    if dropped == 0:
        sys.exit(f"spef_missing_nets: no net dropped from {arguments.spef}")
    with open(arguments.out, "w") as stream:
        stream.writelines(kept)
    print(f"{arguments.out}: {dropped} of the {index} nets of {arguments.spef} dropped")


if __name__ == "__main__":
    main()
