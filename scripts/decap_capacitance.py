import argparse
import os
import re
import shutil
import subprocess
import sys

DECAP_CELLS = ["sg13g2_decap_4", "sg13g2_decap_8"]


def measure(work_dir, voltage, frequency):
    """Small-signal capacitance of each decap cell between VDD and VSS, in fF, at the typical corner."""
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    os.makedirs(work_dir, exist_ok=True)
    shutil.copy(os.path.join(kit, "libs.tech/ngspice/.spiceinit"), work_dir)
    lines = [
        "decap cell capacitance, typical corner",
        ".lib cornerMOSlv.lib mos_tt",
        ".include sg13g2_stdcell.spice",
        ".temp 25",
    ]
    for index, cell in enumerate(DECAP_CELLS):
        lines.append(f"Vsupply{index} supply{index} 0 dc {voltage} ac 1")
        lines.append(f"Xdecap{index} supply{index} 0 {cell}")
    lines += [".control", f"ac lin 1 {frequency} {frequency}"]
    for index, cell in enumerate(DECAP_CELLS):
        lines.append(f"let c{index} = -imag(i(vsupply{index})) / (2 * pi * frequency)")
        lines.append(f"echo {cell} $&c{index}")
    lines += [".endc", ".end"]
    with open(os.path.join(work_dir, "decap.spice"), "w") as deck:
        deck.write("\n".join(lines) + "\n")

    environment = dict(os.environ, PDK="ihp-sg13g2")
    run = subprocess.run(["ngspice", "-b", "decap.spice"], cwd=work_dir, env=environment,
                         capture_output=True, text=True)
    with open(os.path.join(work_dir, "decap.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0:
        sys.exit(f"ngspice failed (exit {run.returncode}), see {work_dir}/decap.log")
    capacitance = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] in DECAP_CELLS:
            capacitance[fields[0]] = float(fields[1]) * 1e15
    missing = [cell for cell in DECAP_CELLS if not capacitance.get(cell, 0) > 0]
    if missing:
        sys.exit(f"no capacitance measured for {' '.join(missing)}, see {work_dir}/decap.log")
    return capacitance


def components(path):
    """Design name and the master of every component of a DEF."""
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not design or not section:
        sys.exit(f"{path}: no DESIGN or COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return design.group(1), masters


def main():
    parser = argparse.ArgumentParser(description="Decap cells of final layouts and their capacitance.")
    parser.add_argument("defs", nargs="+", help="final DEF of each level, partitions first")
    parser.add_argument("--work-dir", default="build/decap_capacitance")
    parser.add_argument("--voltage", type=float, default=1.2)
    parser.add_argument("--frequency", type=float, default=120.24e6)
    arguments = parser.parse_args()

    capacitance = measure(arguments.work_dir, arguments.voltage, arguments.frequency)
    print(f"capacitance at the typical corner, {arguments.voltage} V, 25 C, {arguments.frequency / 1e6:.2f} MHz:")
    for cell in DECAP_CELLS:
        print(f"  {cell:16s} {capacitance[cell]:7.2f} fF")

    levels = {}
    for path in arguments.defs:
        design, masters = components(path)
        counts = {cell: masters.count(cell) for cell in DECAP_CELLS}
        own = sum(counts[cell] * capacitance[cell] for cell in DECAP_CELLS) / 1000
        total = own
        copies = []
        for partition, (_, partition_total) in levels.items():
            count = masters.count(partition)
            if count:
                total += count * partition_total
                copies.append(f"{count} x {partition}")
        levels[design] = (counts, total)
        cells = ", ".join(f"{counts[cell]} {cell}" for cell in DECAP_CELLS)
        print(f"{design}: {cells}, {own:.1f} pF of its own" + (f", {total:.1f} pF with {', '.join(copies)}" if copies else ""))


main()
