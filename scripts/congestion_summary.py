#!/usr/bin/env python3
"""Summary of global route congestion reports: count, busiest windows, first entries."""

import argparse
import collections
import re
import sys

ENTRY = re.compile(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)"
                   r".*?bbox = \(([\d.]+), ([\d.]+)\)", re.S)


def summary(path, title, windows, entries):
    with open(path) as handle:
        text = handle.read()
    found = ENTRY.findall(text)
    if text.count("violation type:") != len(found):
        raise ValueError(f"{path}: {text.count('violation type:') - len(found)} entries not parsed")
    busiest = collections.Counter()
    over = 0
    for kind, _, _, congestion, x, y in found:
        busiest[(kind.lower(), int(float(x) // 100 * 100), int(float(y) // 20 * 20))] += 1
        over += int(congestion)
    lines = [title, f"  {len(found)} congested gcell edges, {over} tracks over"]
    for (kind, x, y), count in busiest.most_common(windows):
        lines.append(f"  {count:4d} {kind:10s} x {x}-{x + 100} um, y {y}-{y + 20} um")
    for raw in text.split("violation type:")[1:entries + 1]:
        for line in ("violation type:" + raw).strip().splitlines():
            line = line.strip()
            if line.startswith("srcs:"):
                line = line[:90] + " ..."
            lines.append("    " + line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--windows", type=int, default=6)
    parser.add_argument("--entries", type=int, default=2)
    parser.add_argument("reports", nargs="+", help="TITLE=PATH")
    arguments = parser.parse_args()
    out = []
    for item in arguments.reports:
        title, _, path = item.rpartition("=")
        try:
            out += summary(path, title, arguments.windows, arguments.entries) + [""]
        except (OSError, ValueError) as error:
            print(f"FAIL {error}", file=sys.stderr)
            return 1
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
