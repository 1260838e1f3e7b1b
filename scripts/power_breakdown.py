#!/usr/bin/env python3
"""Power of a signed-off layout by group, unit and register bank, from the sign-off's power folder."""

import argparse
import collections
import re
import sys

CLOCK_HZ = 120.24e6
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
BIT = re.compile(r"\\?\[\d+\\?\]")


def read_activity(path):
    toggles = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match:
                name = match.group(1).replace("\\", "")
                toggles[name] = float(match.group(2))
    if not toggles:
        raise ValueError(f"{path}: no activity lines")
    return toggles


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            rows.append((fields[0], fields[1], *map(float, fields[2:])))
    return rows


def group_of(name, cell):
    if cell.startswith("RM_IHPSG13") or cell.startswith("hre_"):
        return "macro"
    if "lgcp" in cell:
        return "clock gate"
    if name.startswith("clkbuf") or name.startswith("clkload") or "clock_delay" in name:
        return "clock tree"
    if "u_mux" in name and "mux2" in cell:
        return "clock tree"
    if "sdfr" in cell or "dfr" in cell or "dllr" in cell:
        return "flop"
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
        return "fill"
    return "combinational"


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(flat)"
    unit = BIT.sub("", parts[0])
    if unit in ("g_strip", "g_lane") and len(parts) > 2:
        return unit + "." + parts[1]
    return unit


def bank_of(name):
    base = name.split("$")[0]
    return BIT.sub("", base)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the sign-off's output folder of one level")
    parser.add_argument("--title", default="")
    parser.add_argument("--banks", type=int, default=25, help="register banks listed")
    parser.add_argument("--rare", type=float, default=0.05,
                        help="data toggles a cycle below which a bank counts as rarely loaded")
    args = parser.parse_args()

    rows = read_instances(f"{args.folder}/power/instances.tsv")
    toggles = read_activity(f"{args.folder}/activity/activity.tcl")

    groups = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    banks = collections.defaultdict(lambda: [0, 0.0, 0.0])
    macros = []
    flops_by_class = collections.defaultdict(lambda: [0, 0.0])
    missing = 0
    for name, cell, internal, switching, leakage, total in rows:
        group = group_of(name, cell)
        groups[group] += total
        groups["leakage"] += leakage
        units[unit_of(name)][group] += total
        if group == "macro":
            macros.append((name, cell, total))
        if group == "flop":
            bank = banks[bank_of(name)]
            bank[0] += 1
            bank[1] += total
            data = toggles.get(name + ".Q")
            if data is None:
                missing += 1
                data = 0.0
            bank[2] += data / CLOCK_HZ

    if missing:
        sys.exit(f"{missing} flops have no activity on Q")

    total = sum(value for key, value in groups.items() if key != "leakage")
    out = [args.title] if args.title else []
    out.append(f"total {total * 1e3:.2f} mW from {len(rows)} instances")
    out.append("by group (mW):")
    for group in ("macro", "flop", "clock tree", "clock gate", "combinational", "fill"):
        out.append(f"  {group:14s} {groups[group] * 1e3:8.2f}")
    out.append(f"  {'leakage':14s} {groups['leakage'] * 1e3:8.3f}   (included above)")

    out.append("macros (mW):")
    for name, cell, power in sorted(macros):
        out.append(f"  {name:40s} {cell:34s} {power * 1e3:7.2f}")

    for name, cell, power in sorted(macros):
        prefix = name + "."
        enables = [(pin, toggles.get(prefix + pin)) for pin in ("A_MEN", "B_MEN", "A_WEN", "B_REN")]
        shown = ", ".join(f"{pin} {value / CLOCK_HZ:.3f}" for pin, value in enables if value is not None)
        if shown:
            out.append(f"  {name} enable toggles a cycle: {shown}")

    out.append("by unit (mW): flop, clock tree, clock gate, combinational")
    for unit, counter in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        if sum(counter.values()) < 1e-4:
            continue
        out.append(f"  {unit:28s} {counter['flop'] * 1e3:7.2f} {counter['clock tree'] * 1e3:7.2f}"
                   f" {counter['clock gate'] * 1e3:7.2f} {counter['combinational'] * 1e3:7.2f}")

    rare_count = 0
    rare_power = 0.0
    busy_count = 0
    busy_power = 0.0
    for bank, (count, power, rate) in banks.items():
        if rate / count < args.rare:
            rare_count += count
            rare_power += power
        else:
            busy_count += count
            busy_power += power
    out.append(f"flops: {rare_count} in rarely loaded banks (Q below {args.rare} toggles a cycle) "
               f"{rare_power * 1e3:.2f} mW, {busy_count} in busy banks {busy_power * 1e3:.2f} mW")
    out.append(f"register banks by power (mW, flops, Q toggles a cycle a flop), first {args.banks}:")
    for bank, (count, power, rate) in sorted(banks.items(), key=lambda item: -item[1][1])[:args.banks]:
        out.append(f"  {bank:48s} {power * 1e3:7.3f} {count:5d} {rate / count:7.4f}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
