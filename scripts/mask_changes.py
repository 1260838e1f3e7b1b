#!/usr/bin/env python3

import argparse
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool

import klayout.db as db

METALS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
# fill and slits are cut on the metal masks themselves, so a refill after a metal change is allowed
MASK_PURPOSES = {"drawing", "pin", "text", "label", "filler", "slit"}


class Unchecked(Exception):
    pass


def kit_layer_names():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise Unchecked("PDK_ROOT is not set, so the kit's layer names cannot be read")
    path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Unchecked(f"the kit's layer properties {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.strip())
    if not names:
        raise Unchecked(f"the kit's layer properties {path} name no layer")
    return names, path


def is_metal(name):
    base, _, purpose = name.partition(".")
    return base in METALS and purpose in MASK_PURPOSES


def read_top(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unchecked(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unchecked(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops)}), not one")
    return layout, tops[0]


def layer_shapes(layout, top, key):
    index = layout.find_layer(*key)
    region = db.Region()
    texts = Counter()
    if index is None:
        return region, texts
    region = db.Region(top.begin_shapes_rec(index))
    region.merged_semantics = False
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        texts[(text.string, text.trans.rot, text.trans.disp.x, text.trans.disp.y)] += 1
    return region, texts


def load_pair(old, new):
    global layouts
    layouts = [read_top(old), read_top(new)]


def compare_layer(task):
    key, name = task
    (old_layout, old_top), (new_layout, new_top) = layouts
    old_region, old_texts = layer_shapes(old_layout, old_top, key)
    new_region, new_texts = layer_shapes(new_layout, new_top, key)
    old_count = old_region.count() + sum(old_texts.values())
    new_count = new_region.count() + sum(new_texts.values())

    # not_in matches by geometry only, so a repeated identical polygon is caught by the totals
    old_only = old_region.not_in(new_region).count()
    new_only = new_region.not_in(old_region).count()
    repeated = abs((old_region.count() - old_only) - (new_region.count() - new_only))
    text_changes = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
    changed = old_only + new_only + repeated + text_changes

    return {"layer": f"{key[0]}/{key[1]}", "name": name, "class": "metal/via" if is_metal(name) else "other",
            "old": old_count, "new": new_count, "changed": changed}


def compare(old, new, jobs):
    names, properties = kit_layer_names()
    old_layout, old_top = read_top(old)
    new_layout, new_top = read_top(new)
    if old_top.name != new_top.name:
        raise Unchecked(f"top cells differ ({old_top.name} in {old}, {new_top.name} in {new})")
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise Unchecked(f"database units differ ({old_layout.dbu} against {new_layout.dbu} um)")

    keys = set()
    for layout in (old_layout, new_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    unnamed = sorted(key for key in keys if key not in names)
    if unnamed:
        listed = ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed)
        raise Unchecked(f"no name in the kit's layer properties for {listed}")
    if not keys:
        raise Unchecked(f"neither {old} nor {new} holds a layer")

    top, dbu = old_top.name, old_layout.dbu
    del old_layout, new_layout, old_top, new_top

    tasks = [(key, names[key]) for key in sorted(keys)]
    try:
        with ProcessPoolExecutor(jobs, initializer=load_pair, initargs=(old, new)) as pool:
            rows = list(pool.map(compare_layer, tasks))
    except (BrokenProcessPool, RuntimeError) as error:
        raise Unchecked(f"the comparison stopped: {error}")
    return rows, top, dbu, properties


def write_table(path, rows, header):
    columns = list(rows[0])
    widths = {column: max(len(column), *(len(str(row[column])) for row in rows)) for column in columns}

    def line(values):
        cells = [str(values[column]).ljust(widths[column]) if column in ("layer", "name", "class")
                 else str(values[column]).rjust(widths[column]) for column in columns]
        return "  ".join(cells).rstrip() + "\n"

    with open(path, "w") as table:
        table.write("\n".join(header) + "\n\n")
        table.write(line({column: column for column in columns}))
        for row in rows:
            table.write(line(row))


def main():
    parser = argparse.ArgumentParser(description="lists the mask layers that differ between two releases of one level")
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the later release")
    parser.add_argument("--out", required=True, help="plain-text change list")
    parser.add_argument("--csv", help="the same list as CSV")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at once, one process each")
    parser.add_argument("--all-layers", action="store_true",
                        help="a release that may change every layer: list the other layers' changes and pass")
    args = parser.parse_args()

    start = time.time()
    try:
        rows, top, dbu, properties = compare(args.old, args.new, args.jobs)
    except Unchecked as error:
        message = f"FAIL mask changes not checked: {error}"
        with open(args.out, "w") as table:
            table.write(message + "\n")
        print(message)
        return 2
    seconds = time.time() - start

    changed = [row for row in rows if row["changed"]]
    front = [row for row in changed if row["class"] != "metal/via"]
    listed = ", ".join(f"{row['name']} ({row['layer']}) {row['changed']}" for row in (front or changed))
    if front and args.all_layers:
        metal = ", ".join(f"{row['name']} ({row['layer']}) {row['changed']}" for row in changed
                          if row["class"] == "metal/via")
        summary = (f"PASS mask changes of a release on every layer: changed shapes on layers other than metal and "
                   f"via: {listed}; on metal and via: {metal or 'none'}")
    elif front:
        summary = f"FAIL mask changes: changed shapes on layers other than metal and via: {listed}"
    elif changed:
        summary = f"PASS mask changes: changed shapes on metal and via layers only: {listed}"
    else:
        summary = "PASS mask changes: no layer differs"
    summary += f"; {len(rows)} layers of top cell {top} compared in {seconds:.0f} s"

    header = [f"old: {args.old}", f"new: {args.new}",
              f"top cell {top}, flattened, shapes compared by exact geometry in database units of {dbu} um "
              f"(texts by string and position)",
              f"layer names from {properties}", summary]
    write_table(args.out, rows, header)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    print(summary)
    return 1 if front and not args.all_layers else 0


if __name__ == "__main__":
    sys.exit(main())
