#!/usr/bin/env python3

import pathlib
import re
import sys

# the bad copy fails for its fault when every run that differs had a grant for the PRB's own user
# loaded at the edge into stage 5 before its first difference, and every run without one passed
CHECK = "lockstep-merge-bad"
GRANT = re.compile(r"^LOCKSTEP grant loaded at the edge into stage 5 .*clk_core cycle (\d+).*the PRB's own user$")
MISMATCH = re.compile(r"LOCKSTEP MISMATCH (.*)$")


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


def read_run(path):
    lines = path.read_text(errors="replace").splitlines()
    if not any(line.startswith("LOCKSTEP comparing") for line in lines):
        fail(f"{path} has no line that starts the comparison")
    own_grants = []
    first_mismatch = None
    grant_before = None
    for line in lines:
        grant = GRANT.match(line)
        if grant:
            own_grants.append(int(grant.group(1)))
        mismatch = MISMATCH.search(line)
        if mismatch and first_mismatch is None:
            first_mismatch = mismatch.group(1)
            grant_before = own_grants[-1] if own_grants else None
    verdicts = [line for line in lines if not line.startswith("- ")]
    passed = (first_mismatch is None and verdicts and verdicts[-1] == "BENCH PASS"
              and not any(line.startswith("BENCH FAIL") or "%Error" in line for line in lines))
    return own_grants, first_mismatch, grant_before, passed


folders = [pathlib.Path(name) for name in sys.argv[1:]]
if not folders:
    fail("no log folder given")

runs = 0
differed = 0
problems = []
for folder in folders:
    logs = sorted(folder.glob("*.log"))
    if not logs:
        fail(f"no run log in {folder}")
    for path in logs:
        runs += 1
        own_grants, first_mismatch, grant_before, passed = read_run(path)
        name = f"{folder.name}/{path.stem}"
        if first_mismatch is not None:
            differed += 1
            if grant_before is None:
                problems.append(f"{name} differed with no grant of the PRB's own user at the edge before it")
            else:
                print(f"{name}: first difference {first_mismatch}, after the grant loaded at clk_core cycle {grant_before}")
        elif not passed:
            problems.append(f"{name} failed without an output difference")
        elif not own_grants:
            print(f"{name}: passed, no grant of the PRB's own user at the edge")
        else:
            print(f"{name}: passed, {len(own_grants)} grants of the PRB's own user at the edge left no trace at the ports")

if problems:
    fail("; ".join(problems))
if differed == 0:
    fail(f"no run of {runs} differed")
print(f"{CHECK}: PASS {differed} of {runs} runs differed, each after a grant of the PRB's own user loaded at the edge into stage 5")
