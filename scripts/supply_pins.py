#!/usr/bin/env python3
"""Compare the supply pins of a layout with those of the frozen start: the same nets, layers and shapes."""
import argparse
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def supply_pins(path):
    pins = {}
    with open(path) as layout:
        text = layout.read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL no PINS section in {path}")
    for block in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
        name = block.split()[0]
        if not re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        shapes = []
        for port in block.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                sys.exit(f"FAIL {path}: a port of {name} has no placement")
            x0, y0, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            if orientation not in ORIENTATIONS:
                sys.exit(f"FAIL {path}: {name} has an orientation {orientation} that this check does not read")
            turn = ORIENTATIONS[orientation]
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                ax, ay = turn(int(x1), int(y1))
                bx, by = turn(int(x2), int(y2))
                shapes.append((layer, min(ax, bx) + x0, min(ay, by) + y0, max(ax, bx) + x0, max(ay, by) + y0))
            if re.search(r"\+ (POLYGON|VIA) ", port):
                sys.exit(f"FAIL {path}: {name} has a polygon or via, which this check does not read")
        if not shapes:
            sys.exit(f"FAIL {path}: supply pin {name} has no shape")
        pins.setdefault(name, []).extend(shapes)
    if not pins:
        sys.exit(f"FAIL no supply pin in {path}")
    return {name: sorted(shapes) for name, shapes in pins.items()}


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("layout")
args = parser.parse_args()

start = supply_pins(args.start)
layout = supply_pins(args.layout)
misses = 0
for name in sorted(set(start) | set(layout)):
    before = set(start.get(name, []))
    after = set(layout.get(name, []))
    if before == after:
        layers = sorted({shape[0] for shape in after})
        print(f"pass  {name}: {len(after)} shapes on {' '.join(layers)} as in the start")
        continue
    misses += 1
    print(f"FAIL  {name}: {len(before - after)} shapes of the start missing, {len(after - before)} new")
    for shape in sorted(before - after)[:3]:
        print(f"      missing {shape}")
    for shape in sorted(after - before)[:3]:
        print(f"      new     {shape}")
print(f"{'PASS' if misses == 0 else 'FAIL'} supply pins of {args.layout} against {args.start}")
sys.exit(1 if misses else 0)
