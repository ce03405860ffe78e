#!/usr/bin/env python3
"""Seeds whose drc draw takes in the windows that scripts/drc_windows.py lists as not yet checked."""

import argparse
import hashlib
import math
import re
import sys


def fail(message):
    print(f"drc_seeds: {message}", file=sys.stderr)
    sys.exit(1)


# The sign-off command (1.6d) ranks each window by this key divided by a weight that grows with the window's signal
# wires, and checks the first fifth. A window with few wires is drawn only when its key is very small, so we pick
# seeds by the key alone. Coverage is still counted from the runs' window files, so a seed that misses because the
# command draws differently shows up there.
def key(top, seed, column, row):
    draw = int.from_bytes(hashlib.sha256(f"{top} {seed} {(column, row)}".encode()).digest()[:6]) + 1
    return -math.log(draw / 2 ** 48)


def windows_left(text):
    if "not checked, by row" not in text:
        fail("no list of the windows not checked")
    left = []
    for line in text.split("not checked, by row", 1)[1].splitlines()[1:]:
        if not line.strip():
            continue
        found = re.fullmatch(r"\s*row (\d+): (\d+) of (\d+):((?: \d+)*)\s*", line)
        if not found:
            fail(f"unread line '{line}'")
        columns = [int(column) for column in found.group(4).split()]
        if len(columns) != int(found.group(2)):
            fail(f"row {found.group(1)} lists {len(columns)} windows, not {found.group(2)}")
        left += [(column, int(found.group(1))) for column in columns]
    return left


def main():
    parser = argparse.ArgumentParser(
        description="Fails when the list cannot be read or a window has no seed in the range.")
    parser.add_argument("windows_output", help="the output of scripts/drc_windows.py")
    parser.add_argument("--top", default="npe_slice")
    parser.add_argument("--limit", type=float, default=0.004)
    parser.add_argument("--first", type=int, default=100)
    parser.add_argument("--last", type=int, default=200000)
    arguments = parser.parse_args()
    with open(arguments.windows_output) as file:
        left = windows_left(file.read())
    if not left:
        print("drc_seeds: every window has been checked")
        return

    # seeds that reach each window
    reach = {}
    for seed in range(arguments.first, arguments.last + 1):
        hits = [window for window in left if key(arguments.top, seed, *window) < arguments.limit]
        if hits:
            reach[seed] = set(hits)
    unreached = set(left) - set().union(*reach.values())
    if unreached:
        fail(f"no seed from {arguments.first} to {arguments.last} reaches {sorted(unreached)}")

    # greedy cover
    wanted = set(left)
    while wanted:
        seed = max(reach, key=lambda each: (len(reach[each] & wanted), -each))
        hits = sorted(reach[seed] & wanted)
        print(seed, " ".join(f"{column},{row}" for column, row in hits))
        wanted -= reach[seed]


if __name__ == "__main__":
    main()
