import re
import sys
from collections import Counter

import klayout.db as db


def final_def(path):
    units = die = None
    masters = Counter()
    in_components = False
    with open(path) as lines:
        for line in lines:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"\s+- (\S+) (\S+)", line)
                if match:
                    masters[match.group(2)] += 1
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
    if not units or not die or not masters:
        raise SystemExit(f"{path} gives no units, die or components")
    return [value / units for value in die], masters


def main():
    level, gds, design_def = sys.argv[1:4]
    view = f"{level}/{level}.gds"
    die, masters = final_def(design_def)

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print(f"FAIL {view}: KLayout refused it: {error}")
        return 1
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        print(f"FAIL {view}: top cells {', '.join(tops) or 'none'}, not {level}")
        return 1
    top = layout.top_cell()
    box = top.dbbox()
    found = [box.left, box.bottom, box.right, box.top]
    if any(abs(a - b) > 1e-3 for a, b in zip(found, die)):
        faults.append(f"bounding box {box} against the die {die}")

    # every component of the final database stands directly under the top cell, beside the vias;
    # a master that is read twice gets a suffix such as $1
    placed = Counter()
    vias = 0
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name.split("$")[0]
        if name in masters:
            placed[name] += instance.size()
        else:
            vias += instance.size()
    differ = sorted(name for name in masters if masters[name] != placed[name])
    for name in differ[:4]:
        faults.append(f"{placed[name]} instances of {name} against {masters[name]} in the final database")
    empty = sorted(name for name in masters if layout.cell(name) is None or layout.cell(name).is_empty())
    if empty:
        faults.append(f"{len(empty)} masters without a layout, such as {', '.join(empty[:4])}")

    blocks = ", ".join(f"{placed[name]} {name}" for name in sorted(placed) if name.startswith(("RM_", "hre_")))
    if faults:
        print(f"FAIL {view}: " + "; ".join(faults))
        return 1
    print(f"PASS {view}: top cell {level}, {layout.cells()} cells, bounding box "
          f"({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um as the final database's die, "
          f"{sum(placed.values())} instances of {len(masters)} masters under the top as the final database's components "
          f"({blocks}), each master with a layout, {vias} vias and other cells beside them; "
          f"not checked: DRC, LVS, the shapes themselves")
    return 0


sys.exit(main())
