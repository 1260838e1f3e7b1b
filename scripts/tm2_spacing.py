#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db

LAYER = "TopMetal2"
GDS_LAYER = (134, 0)
# TM2.bR: a line wider than 5 um keeps 5 um from its neighbour where they run side by side for over 50 um
WIDE = 5.0
SPACE = 5.0
RUN = 50.0


class Unreadable(Exception):
    pass


def def_shapes(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    scale = int(units.group(1))
    region = db.Region()

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for item in re.split(r";\s*$", pins.group(1) if pins else "", flags=re.M):
        for port in re.split(r"\+ PORT", item):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            boxes = re.findall(rf"\+ LAYER {LAYER} (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if boxes and not place:
                raise Unreadable(f"{path}: a {LAYER} pin shape without a location")
            if boxes and place.group(3) != "N":
                raise Unreadable(f"{path}: a {LAYER} pin turned {place.group(3)}, which this check does not turn")
            for x0, y0, x1, y1 in boxes:
                x, y = int(place.group(1)), int(place.group(2))
                region.insert(db.Box(x + int(x0), y + int(y0), x + int(x1), y + int(y1)))

    nets = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not nets:
        raise Unreadable(f"{path}: no SPECIALNETS")
    for line in nets.group(1).splitlines():
        wire = re.search(rf"(?:ROUTED|NEW) {LAYER} (\d+)(.*)", line)
        if wire:
            width = int(wire.group(1))
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", wire.group(2))
            via = re.search(r"\) (\S+)\s*$", wire.group(2).strip())
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                path_points = [db.Point(int(x0), int(y0)), db.Point(int(x1), int(y1))]
                region.insert(db.Path(path_points, width).polygon())
            elif len(points) == 1 and via:
                # a via's metal lies within the straps that it joins, so it is not read here
                continue
            else:
                raise Unreadable(f"{path}: unparsed wire: {line.strip()}")
            continue
        rect = re.search(rf"\+ RECT {LAYER} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if rect:
            region.insert(db.Box(*(int(value) for value in rect.groups())))
        elif re.search(rf"\b{LAYER}\b", line) and "POLYGON" in line:
            raise Unreadable(f"{path}: a {LAYER} polygon, which this check does not read: {line.strip()}")
    return region, 1.0 / scale


def gds_shapes(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    cell = layout.cell(top) if top else layout.top_cell()
    if cell is None:
        raise Unreadable(f"{path}: no cell {top}")
    index = layout.find_layer(*GDS_LAYER)
    if index is None:
        raise Unreadable(f"{path}: no layer {GDS_LAYER[0]}/{GDS_LAYER[1]}")
    # a copy of the shapes, so that the region outlives the layout
    region = db.Region()
    region.insert(db.Region(cell.begin_shapes_rec(index)))
    return region, layout.dbu


def main():
    parser = argparse.ArgumentParser(description=f"checks the {LAYER} spacing rule TM2.bR on a DEF or a GDS")
    parser.add_argument("layout", help="DEF or GDS of the top")
    parser.add_argument("--top", default="hre_top", help="top cell of a GDS")
    arguments = parser.parse_args()

    try:
        if arguments.layout.endswith(".def"):
            shapes, dbu = def_shapes(arguments.layout)
        else:
            shapes, dbu = gds_shapes(arguments.layout, arguments.top)
    except Unreadable as error:
        print(f"FAIL cannot run: {error}")
        return 2
    if shapes.is_empty():
        print(f"FAIL cannot run: no {LAYER} shape in {arguments.layout}")
        return 2

    merged = shapes.merged()
    half = round(WIDE / 2 / dbu)
    wide = merged.sized(-half).sized(half) & merged
    touching_wide = wide.sized(1)
    # over 50 um: one database unit more than the run
    pairs = merged.space_check(round(SPACE / dbu), False, db.Metrics.Euclidian, None, round(RUN / dbu) + 1, None)
    faults = []
    for pair in pairs.each():
        sides = db.Edges([pair.first, pair.second])
        wide_side = not sides.interacting(touching_wide).is_empty()
        if wide_side:
            faults.append(pair)
        box = pair.bbox()
        print(f"  {'FAULT' if wide_side else 'narrow'} at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
              f"({box.right * dbu:.2f}, {box.top * dbu:.2f}) um, {pair.distance() * dbu:.2f} um apart")

    widths = sorted({round(min(box.width(), box.height()) * dbu, 3) for box in (polygon.bbox() for polygon in merged.each())})
    print(f"{LAYER} shapes: {shapes.count()} drawn, {merged.count()} after merging, "
          f"widths {', '.join(str(width) for width in widths[:6])} um")
    print(f"wide parts (over {WIDE} um): {wide.count()}")
    print(f"pairs closer than {SPACE} um that run side by side for over {RUN} um: {pairs.count()}, "
          f"with a wide line: {len(faults)}")
    if faults:
        print(f"FAIL TM2.bR: {len(faults)} of {pairs.count()} close pairs have a wide line")
        return 1
    print("PASS TM2.bR")
    return 0


if __name__ == "__main__":
    sys.exit(main())
