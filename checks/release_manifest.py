#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser(description="compare rebuilt hand-off files with a release's MANIFEST")
parser.add_argument("manifest")
parser.add_argument("rebuilt", help="folder of the rebuilt hand-off files")
parser.add_argument("--name", default="release-manifest")
args = parser.parse_args()

name = args.name


def fail(message):
    print(f"{name}: FAIL {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return os.path.getsize(path), sha.hexdigest()


if not os.path.isfile(args.manifest):
    fail(f"no manifest {args.manifest}")
if not os.path.isdir(args.rebuilt):
    fail(f"no folder {args.rebuilt}")

# list-table rows: file, view, grade, bytes, SHA-256
rows = []
cells = None
for number, line in enumerate(open(args.manifest), 1):
    start = re.match(r"^   \* - (.*)$", line)
    more = re.match(r"^     - (.*)$", line)
    if start:
        cells = [start.group(1).strip()]
        rows.append((number, cells))
    elif more and cells is not None:
        cells.append(more.group(1).strip())
    elif line.strip() and not line.startswith(" "):
        cells = None

if not rows or rows[0][1][:1] != ["file"]:
    fail(f"{args.manifest} has no table with a file column")

listed = []
for number, row in rows[1:]:
    if len(row) != 5:
        fail(f"{args.manifest} line {number}: {len(row)} cells, not 5")
    path = re.fullmatch(r"``([^`]+)``", row[0])
    size = re.fullmatch(r"[0-9]+", row[3])
    sha = re.fullmatch(r"``([0-9a-f]{64})``", row[4])
    if not (path and size and sha):
        fail(f"{args.manifest} line {number}: unreadable row {row}")
    listed.append((path.group(1), int(size.group(0)), sha.group(1)))

kinds = [os.path.basename(path) for path, _, _ in listed]
for pattern, what in ((r".*\.gds$", "GDS"), (r".*_slow\.spef$", "slow SPEF"), (r".*_fast\.spef$", "fast SPEF")):
    if not any(re.match(pattern, kind) for kind in kinds):
        fail(f"{args.manifest} lists no {what}")

# every committed view beside the manifest must be listed in it
release_dir = os.path.dirname(args.manifest)
committed = sorted(entry for entry in os.listdir(release_dir) if entry != os.path.basename(args.manifest))
missing = [entry for entry in committed if entry not in kinds]
if missing:
    fail(f"{args.manifest} does not list {', '.join(missing)}")

differences = 0
for path, size, sha in listed:
    rebuilt = os.path.join(args.rebuilt, os.path.basename(path))
    if not os.path.isfile(rebuilt):
        print(f"{name}: FAIL {rebuilt} missing, listed as {path}")
        differences += 1
        continue
    rebuilt_size, rebuilt_sha = digest(rebuilt)
    if (rebuilt_size, rebuilt_sha) != (size, sha):
        print(f"{name}: FAIL {rebuilt}: {rebuilt_size} bytes, SHA-256 {rebuilt_sha[:16]}, "
              f"against {size} bytes, {sha[:16]} for {path}")
        differences += 1
    else:
        print(f"{name}: equal {rebuilt} ({size} bytes)")

if differences:
    fail(f"{differences} of {len(listed)} files differ from {args.manifest}")
print(f"{name}: PASS {len(listed)} rebuilt files equal to {args.manifest} in size and SHA-256")
