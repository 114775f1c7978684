import os
import pathlib
import re
import subprocess
import sys
import time

LEVELS = ["pum_asap7", "pum_sg13g2", "pum_asap7_1g1"]
COMPACT_LEVEL = "pum_asap7_compact"

# Each step runs at a fixed thread count, since the flow repeats exactly only at one. Steps
# run side by side while their threads fit the machine's cores, in the order below, where
# a step that does not fit lets a later one start.
BENCH_THREADS = 3
LOGS = pathlib.Path("build/ci/logs")


def flow_threads():
    text = pathlib.Path("tools/flow.mk").read_text()
    match = re.search(r"^FLOW_THREADS := (\d+)$", text, re.M)
    if not match:
        sys.exit("ci: tools/flow.mk sets no FLOW_THREADS")
    return int(match.group(1))


steps = []


def step(name, command, threads=1, needs=()):
    steps.append({"name": name, "command": command, "threads": threads, "needs": list(needs)})


# the longest steps first
for level in LEVELS:
    step(f"{level} lock, design, bench, mutants, coverage",
         ["signoff", "run", f"signoff/{level}.toml", "--only", "lock,design,bench,mutants,coverage",
          "--out", f"build/ci/{level}", "-j", str(BENCH_THREADS)], BENCH_THREADS)

# The flow through placement, constraints, supplies, floorplan and equivalence, then the
# early sign-off of the placed layout. The speed grade's floorplan check reads the 1.0 GHz
# build's placed layout, so it follows that build.
threads = flow_threads()
for level in LEVELS + [COMPACT_LEVEL]:
    build = level.removeprefix("pum_")
    after = ["pum_asap7 flow through placement"] if build == "asap7_1g1" else []
    step(f"{level} flow through placement", ["make", "--no-print-directory", f"ci-flow-{build}"], threads, after)
    # the manufacturing test's short pattern run and bad inputs, on the 1.0 GHz build's placed
    # netlist, ahead of the early sign-offs
    if level == "pum_asap7":
        step("pum_asap7 test patterns of the placed netlist, pattern checks and their bad inputs",
             ["make", "--no-print-directory", "ci-patterns"], threads, ["pum_asap7 flow through placement"])
    step(f"{level} early sign-off of the placed layout", ["make", "--no-print-directory", f"early-{build}"],
         threads, [f"{level} flow through placement"])

step("model tests", ["python3", "-m", "pytest", "-q", "-p", "no:cacheprovider", "model"])
step("vector files", ["python3", "model/make_cases.py", "--check"])
# the derivative's bench, the one run of the RTL that reads its build
step(f"{COMPACT_LEVEL} lock, design, bench",
     ["signoff", "run", f"signoff/{COMPACT_LEVEL}.toml", "--only", "lock,design,bench",
      "--out", f"build/ci/{COMPACT_LEVEL}", "-j", str(BENCH_THREADS)], BENCH_THREADS)

budget = max(threads, (os.cpu_count() or 1) - 1)
LOGS.mkdir(parents=True, exist_ok=True)
start_all = time.time()
waiting = list(steps)
running = {}
passed = []
failed = []


def report(entry, code):
    minutes = (time.time() - entry["start"]) / 60
    log = entry["log"]
    print(f"ci: ---- {entry['name']}: {' '.join(entry['command'])}", flush=True)
    sys.stdout.write(log.read_text(errors="replace"))
    if code == 0:
        passed.append(entry["name"])
        print(f"ci: pass {entry['name']} ({minutes:.1f} min)", flush=True)
    else:
        failed.append(entry["name"])
        print(f"ci: FAIL {entry['name']}, exit {code} ({minutes:.1f} min)", flush=True)


while waiting or running:
    # A step whose input could not be made fails without running, as a stale copy could pass it.
    for entry in list(waiting):
        missed = [need for need in entry["needs"] if need in failed]
        if missed:
            waiting.remove(entry)
            failed.append(entry["name"])
            print(f"ci: FAIL {entry['name']}, not run after the failed step {missed[0]}", flush=True)

    used = sum(entry["threads"] for entry in running.values())
    for entry in list(waiting):
        if any(need not in passed for need in entry["needs"]):
            continue
        if running and used + entry["threads"] > budget:
            continue
        waiting.remove(entry)
        entry["log"] = LOGS / (re.sub(r"\W+", "_", entry["name"]).strip("_") + ".log")
        entry["start"] = time.time()
        with entry["log"].open("w") as output:
            process = subprocess.Popen(entry["command"], stdout=output, stderr=subprocess.STDOUT)
        running[process.pid] = entry
        entry["process"] = process
        used += entry["threads"]
        print(f"ci: start {entry['name']} ({entry['threads']} threads, {used} of {budget} in use)", flush=True)

    if not running:
        for entry in waiting:
            failed.append(entry["name"])
            print(f"ci: FAIL {entry['name']}, its steps before it never ran", flush=True)
        break
    pid, status = os.wait()
    if pid not in running:
        continue
    entry = running.pop(pid)
    report(entry, os.waitstatus_to_exitcode(status))

for name in failed:
    print(f"ci: failed step: {name}")
print(f"{len(passed)} passed, {len(failed)} failed in {(time.time() - start_all) / 60:.1f} min")
sys.exit(1 if failed else 0)
