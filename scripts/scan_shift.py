#!/usr/bin/env python3

import argparse
import re
import sys

TOP_CHAINS = 4
LANES = 4
LANE_CHAINS = 2


class Unreadable(Exception):
    pass


def read_chains(path):
    chains = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not lines or lines[0].split("\t")[:5] != ["chain", "position", "instance", "cell", "edge"]:
        raise Unreadable(f"{path}: no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) < 5 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Unreadable(f"{path}: unparsed line: {line}")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[3], fields[4]))
    return {chain: [entry[1:] for entry in sorted(entries)] for chain, entries in chains.items()}


def expected_shift(members):
    # lockup latches pass a bit within its cycle; a chain headed by falling-edge flops takes its
    # first bit half a cycle after the launching edge, so the bit leaves one cycle sooner
    flops = [edge for cell, edge in members if cell.startswith("sg13g2_sdf")]
    if not flops:
        raise Unreadable("a chain without flops")
    return len(flops) - (1 if flops[0] == "fall" else 0), len(flops), flops[0]


def main():
    parser = argparse.ArgumentParser(description="judges the shift simulation of every chain against the chain lists")
    parser.add_argument("--top", default="build/hre_top/scan_chains.txt")
    parser.add_argument("--lane", default="build/hre_lane/scan_chains.txt")
    parser.add_argument("--log", help="the simulation's log; without it, print the cycles that the simulation needs")
    arguments = parser.parse_args()

    try:
        top = read_chains(arguments.top)
        lane = read_chains(arguments.lane)
        if sorted(top) != list(range(TOP_CHAINS)) or sorted(lane) != list(range(LANE_CHAINS)):
            raise Unreadable(f"chain numbers {sorted(top)} and {sorted(lane)}")
        expected = {chain: expected_shift(top[chain]) for chain in range(TOP_CHAINS)}
        for index in range(LANES):
            for chain in range(LANE_CHAINS):
                expected[TOP_CHAINS + LANE_CHAINS * index + chain] = expected_shift(lane[chain])
    except Unreadable as error:
        print(f"FAIL cannot run: {error}")
        return 2

    if not arguments.log:
        print(max(shift for shift, _, _ in expected.values()) + 256)
        return 0

    try:
        with open(arguments.log) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL cannot run: {error}")
        return 2
    measured = {int(chain): None if shift == "none" else int(shift)
                for chain, shift in re.findall(r"^chain (\d+) shift (\d+|none)$", text, re.M)}

    misses = 0
    print(f"{'chain':>5} {'flops':>6} {'head':>5} {'expected':>9} {'measured':>9}")
    for chain in sorted(expected):
        shift, flops, head = expected[chain]
        seen = measured.get(chain, "missing")
        print(f"{chain:>5} {flops:>6} {head:>5} {shift:>9} {str(seen):>9}")
        if seen != shift:
            misses += 1
    if not re.search(r"^scan shift done after \d+ cycles$", text, re.M):
        print("FAIL the simulation did not finish")
        misses += 1
    if misses:
        print(f"FAIL scan shift: {misses} misses")
        return 1
    print(f"PASS scan shift: {len(expected)} chains shift their pattern through")
    return 0


if __name__ == "__main__":
    sys.exit(main())
