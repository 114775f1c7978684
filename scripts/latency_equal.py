#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys
import tomllib

FIGURE = "bench_latency_cycles"


class Failure(Exception):
    pass


def measured_latency(path):
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"{path} can't be read: {error}")
    value = report.get("figures", {}).get(FIGURE) if isinstance(report, dict) else None
    if value is None:
        raise Failure(f"{path} has no figure {FIGURE}; the bench check has not run there")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or value != int(value):
        raise Failure(f"{path}: {FIGURE} is {value!r}, not a whole number of cycles")
    return int(value)


def latency_limit(path):
    limits = tomllib.loads(pathlib.Path(path).read_text())
    bounds = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == FIGURE and "max" in goal]
    if not bounds:
        raise Failure(f"{path} sets no maximum of {FIGURE}")
    return min(bounds)


def main():
    parser = argparse.ArgumentParser(description="Compare the measured latency of the builds.")
    parser.add_argument("--reports", nargs="+", required=True, help="the sign-off report of each build")
    parser.add_argument("--limits", nargs="+", required=True, help="the limits files that bound the latency")
    arguments = parser.parse_args()

    try:
        limit = min(latency_limit(path) for path in arguments.limits)
        latencies = [measured_latency(path) for path in arguments.reports]
        for path, latency in zip(arguments.reports, latencies):
            print(f"{path}: {FIGURE} {latency}")
        if len(latencies) < 2:
            raise Failure("one report alone has nothing to compare")
        if len(set(latencies)) != 1:
            raise Failure(f"the builds differ in latency: {', '.join(str(latency) for latency in latencies)} cycles")
        if latencies[0] > limit:
            raise Failure(f"the latency of {latencies[0]} cycles is over the limit of {limit}")
    except (Failure, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"latency FAIL: {error}")
        return 1
    print(f"latency PASS: {latencies[0]} cycles in all {len(latencies)} builds, at most {limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
