import subprocess
import sys
import time

LEVELS = ["pum_asap7", "pum_sg13g2", "pum_asap7_1g1"]

steps = [("model tests", ["python3", "-m", "pytest", "-q", "-p", "no:cacheprovider", "model"]),
         ("vector files", ["python3", "model/make_cases.py", "--check"])]
for level in LEVELS:
    steps.append((f"{level} lock, design, bench, mutants, coverage",
                  ["signoff", "run", f"signoff/{level}.toml", "--only", "lock,design,bench,mutants,coverage",
                   "--out", f"build/ci/{level}"]))

# revision B: the patched copy, its model and vector files, and its bench on one level
# Its mutants and coverage run in the sign-off of the revision B levels, which keeps CI within
# 20 minutes.
METAL_ECO_LEVEL = "pum_asap7_metal_eco"
steps.append(("revision B copy, model tests and vector files", ["make", "--no-print-directory", "metal-eco-model"]))
steps.append((f"{METAL_ECO_LEVEL} lock, design, bench",
              ["signoff", "run", f"signoff/{METAL_ECO_LEVEL}.toml", "--only", "lock,design,bench",
               "--out", f"build/ci/{METAL_ECO_LEVEL}"]))

# A step whose input could not be made fails without running, as a stale copy could pass it.
needs = {f"{METAL_ECO_LEVEL} lock, design, bench": "revision B copy, model tests and vector files"}

steps.append(("flow through placement, constraints, supplies, floorplan, equivalence",
              ["make", "--no-print-directory", "ci-flow"]))
for level in LEVELS:
    build = level.removeprefix("pum_")
    steps.append((f"{level} early sign-off of the placed layout",
                  ["make", "--no-print-directory", f"early-{build}"]))

passed = 0
failed = []
for name, command in steps:
    if needs.get(name) in failed:
        failed.append(name)
        print(f"ci: FAIL {name}, not run after the failed step {needs[name]}", flush=True)
        continue
    start = time.time()
    print(f"ci: {name}: {' '.join(command)}", flush=True)
    result = subprocess.run(command)
    minutes = (time.time() - start) / 60
    if result.returncode == 0:
        passed += 1
        print(f"ci: pass {name} ({minutes:.1f} min)", flush=True)
    else:
        failed.append(name)
        print(f"ci: FAIL {name}, exit {result.returncode} ({minutes:.1f} min)", flush=True)

for name in failed:
    print(f"ci: failed step: {name}")
print(f"{passed} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
