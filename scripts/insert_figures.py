#!/usr/bin/env python3
"""insert_figures.py LOG PENDING PREFIX LIMIT

The insertion-rate figures of a workload log against LIMIT cycles per
insertion. A figure above the limit passes only as a miss listed in the
PENDING file under PREFIX_cycles_per_insert_CASE, and a listed figure that
meets the limit fails, so that its row is removed.
"""
import re
import sys

CASES = ["one_leaf", "two_leaves", "fill_in_step", "five_slots_one_leaf", "five_slots_in_step"]


def fail(message):
    print(f"insert_figures: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: insert_figures.py LOG PENDING PREFIX LIMIT")
log_path, pending_path, prefix, limit_text = sys.argv[1:]
try:
    limit = float(limit_text)
    with open(log_path) as log:
        log_lines = log.read().splitlines()
    with open(pending_path) as pending:
        pending_lines = pending.read().splitlines()
except (OSError, ValueError) as error:
    fail(str(error))

listed = {line.split()[0] for line in pending_lines if line.strip() and not line.startswith("#")}
figures = {}
for line in log_lines:
    match = re.match(r"^FIGURE cycles_per_insert_(\w+) (\S+)$", line)
    if match:
        figures[match.group(1)] = float(match.group(2))

faults = []
for case in CASES:
    key = f"{prefix}_cycles_per_insert_{case}"
    if case not in figures:
        faults.append(f"no figure for {case} in {log_path}")
        continue
    value = figures[case]
    if value > limit and key in listed:
        print(f"insert_figures: MISS {case} {value:.4f} above {limit}, listed as {key}")
    elif value > limit:
        faults.append(f"{case} {value:.4f} above {limit} and not listed")
    elif key in listed:
        faults.append(f"{case} {value:.4f} meets {limit} but {key} is listed")
    else:
        print(f"insert_figures: REPORT {case} {value:.4f}")
if faults:
    fail("; ".join(faults))
print(f"insert_figures: PASS {len(CASES)} figures, misses only where listed")
