#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
from check_floorplan import Unreadable  # noqa: E402

# the greatest distance from a logic cell to an island, x plus y (plan, section Spare cells)
REACH = 140.0
# the cells that release 1.5's change of the window selector mapped to (83) and the inverter that read
# renumber beside them, which a metal-only change of that size must find within REACH of the window table
NEED = {
    "sg13g2_and2_1": 23,
    "sg13g2_nand2b_1": 18,
    "sg13g2_nand2_1": 16,
    "sg13g2_inv_2": 12,
    "sg13g2_a21o_1": 11,
    "sg13g2_nand3_1": 1,
    "sg13g2_sdfrbpq_1": 3,
}
NOT_LOGIC = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
WINDOW = "u_window."
SAMPLER_REGION = "sampler"
DERANDOMIZER = "u_derand.*"
LANE_MASTER = "hre_lane"
SRAMS = ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE (\S+) BY (\S+) ;", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def footprint(component, sizes):
    master = component["master"]
    if master not in sizes:
        raise Unreadable(f"no LEF gives the size of {master}")
    width, height = sizes[master]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def union(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def lane_regions(layout, boxes, settings):
    # sampler rows, side channels and the window selector's band, in that order
    core = union([(row[0], row[1], row[2], row[1]) for row in layout["rows"]])
    halo = float(check_floorplan.setting(settings, "macro_halo")[0])
    macros = [box for name, box in boxes.items() if layout["components"][name]["master"].startswith("RM_")]
    if not macros:
        raise Unreadable("the lane has no macro")
    if SAMPLER_REGION not in layout["regions"]:
        raise Unreadable(f"the layout has no region {SAMPLER_REGION}")
    sampler = union(layout["regions"][SAMPLER_REGION])
    span = union(macros)
    span = (span[0] - halo, span[1] - halo, span[2] + halo, span[3] + halo)
    channels = [(core[0], span[1], span[0], span[3]), (span[2], span[1], core[2] + 1.0, span[3])]
    # the band spans the rows of the window selector's cells outside the channels, from the tenth
    # percentile of their height up
    heights = sorted(centre(box)[1] for name, box in boxes.items() if name.startswith(WINDOW)
                     and not any(inside(centre(box), channel) for channel in channels))
    if not heights:
        raise Unreadable(f"no cell of {WINDOW} outside the side channels")
    low = heights[len(heights) // 10]
    band = (core[0], low, core[2] + 1.0, max(heights) + 10.0)
    regions = [("sampler rows", [sampler]), ("side channels", channels), ("window selector band", [band])]
    return regions


def top_regions(layout, boxes):
    # the corridor under the derandomizers and the row of strip buffers under the lanes
    core = union([(row[0], row[1], row[2], row[1]) for row in layout["rows"]])
    lanes = [box for name, box in boxes.items() if layout["components"][name]["master"] == LANE_MASTER]
    derandomizers = [box for name, box in boxes.items()
                     if re.fullmatch(DERANDOMIZER.replace(".", r"\.").replace("*", ".*"), name)
                     and layout["components"][name]["master"].startswith("RM_")]
    if not lanes or not derandomizers:
        raise Unreadable("the top has no lanes or no derandomizers")
    lane_span = union(lanes)
    macro_span = union(derandomizers)
    corridor = (macro_span[0], lane_span[3], core[2] + 1.0, macro_span[1])
    strip_row = (core[0], core[1], core[2] + 1.0, lane_span[1])
    return [("corridor", [corridor]), ("strip buffer row", [strip_row])]


def main():
    parser = argparse.ArgumentParser(description="spare islands of a placed or routed level: capacity by kind, "
                                     "reach by region and the window table's neighbourhood")
    parser.add_argument("--level", choices=("hre_lane", "hre_top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", help="settings files, sourced in order (default flow/LEVEL.tcl)")
    parser.add_argument("--utilization", help="the placement's utilization figures, for the lane")
    parser.add_argument("--spares", help="the placement's spare figures, for the lane")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    sram_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    parser.add_argument("--lef", nargs="+", help="LEF files of the cells and macros",
                        default=[os.path.join(platform, "sg13g2_stdcell.lef")]
                        + [os.path.join(sram_lef, master + ".lef") for master in SRAMS])
    parser.add_argument("--lane-lef", default="build/hre_lane/hre_lane.lef", help="the lane's LEF, for the top")
    arguments = parser.parse_args()

    report = check_floorplan.Report()
    try:
        settings = check_floorplan.read_settings(arguments.settings or [f"flow/{arguments.level}.tcl"])
        prefix = check_floorplan.setting(settings, "spare_prefix")[0]
        sizes = read_lef_sizes(arguments.lef + ([arguments.lane_lef] if arguments.level == "hre_top" else []))
        layout = check_floorplan.read_def(arguments.def_file)
        boxes = {name: footprint(item, sizes) for name, item in layout["components"].items()
                 if item["location"] is not None}
        unplaced = [name for name, item in layout["components"].items() if item["location"] is None]
        if unplaced:
            raise Unreadable(f"{len(unplaced)} components unplaced, such as {unplaced[0]}")
        if arguments.level == "hre_lane":
            regions = lane_regions(layout, boxes, settings)
        else:
            regions = top_regions(layout, boxes)
        figures = spare_figures = None
        if arguments.utilization:
            if not arguments.spares:
                raise Unreadable("--utilization needs --spares")
            figures = check_floorplan.read_figures(arguments.utilization)
            spare_figures = check_floorplan.read_figures(arguments.spares, ("spare_area_um2",))
    except Unreadable as error:
        print(f"FAIL  cannot run: {error}")
        return 2

    # islands at the mean of their cells' centres
    islands = {}
    for name, item in layout["components"].items():
        match = re.fullmatch(re.escape(prefix) + r"(\d+)_\d+", name)
        if match:
            islands.setdefault(match.group(1), []).append(name)
    print(f"spare islands of {arguments.level} in {arguments.def_file}")
    report.expect(bool(islands), f"the layout holds spare islands ({len(islands)})")
    if not islands:
        print(f"spare report: {report.misses} misses")
        return 1
    places = {}
    kinds = {}
    for island, names in islands.items():
        points = [centre(boxes[name]) for name in names]
        places[island] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        kinds[island] = {}
        for name in names:
            master = layout["components"][name]["master"]
            if master in TIES:
                continue
            kinds[island][master] = kinds[island].get(master, 0) + 1

    def region_of(point):
        for region, region_boxes in regions:
            if any(inside(point, box) for box in region_boxes):
                return region
        return "rest"

    region_names = [region for region, _ in regions] + ["rest"]

    # capacity by kind
    total = {}
    for holds in kinds.values():
        for master, count in holds.items():
            total[master] = total.get(master, 0) + count
    masters = sorted(total)
    print("capacity by kind (tie cells left out)")
    report.figure("islands", len(islands))
    report.figure("spare cells", sum(len(names) for names in islands.values()))
    for master in masters:
        report.figure(master, total[master])
    print("islands by region")
    print(f"  {'region':24s} {'islands':>7s} {'gates':>6s} {'flops':>6s}")
    for region in region_names:
        inside_region = [island for island, place in places.items() if region_of(place) == region]
        flops = sum(count for island in inside_region for master, count in kinds[island].items()
                    if check_floorplan.is_flop(master))
        gates = sum(count for island in inside_region for count in kinds[island].values()) - flops
        print(f"  {region:24s} {len(inside_region):7d} {gates:6d} {flops:6d}")

    # reach by region
    logic = {name: centre(box) for name, box in boxes.items()
             if not name.startswith(prefix)
             and not layout["components"][name]["master"].startswith(NOT_LOGIC + ("RM_", LANE_MASTER))}
    island_points = list(places.values())
    by_region = {region: [] for region in region_names}
    for name, point in logic.items():
        distance = min(abs(point[0] - x) + abs(point[1] - y) for x, y in island_points)
        by_region[region_of(point)].append((distance, name))
    print(f"reach of the logic cells, x plus y to the nearest island centre (budget {REACH:.0f} um)")
    print(f"  {'region':24s} {'cells':>6s} {'farthest':>9s} {'beyond':>7s}")
    beyond_all = []
    for region in region_names:
        entries = sorted(by_region[region], reverse=True)
        beyond = [entry for entry in entries if entry[0] > REACH]
        beyond_all += beyond
        farthest = f"{entries[0][0]:.1f}" if entries else "-"
        print(f"  {region:24s} {len(entries):6d} {farthest:>9s} {len(beyond):7d}")
    worst = max(beyond_all, default=None)
    report.expect(not beyond_all, f"every logic cell within {REACH:.0f} um of an island ({len(beyond_all)} beyond"
                  + (f", the farthest {worst[1]} at {worst[0]:.1f} um)" if worst else ")"))

    # the window table's neighbourhood
    if arguments.level == "hre_lane":
        patterns = check_floorplan.setting(settings, "spare_need_cells")
        registers = [centre(boxes[name]) for name in logic
                     if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)
                     and check_floorplan.is_flop(layout["components"][name]["master"])]
        report.expect(bool(registers), f"registers of {' '.join(patterns)} found ({len(registers)})")
        near = [island for island, (x, y) in places.items()
                if any(abs(px - x) + abs(py - y) <= REACH for px, py in registers)]
        held = {}
        for island in near:
            for master, count in kinds[island].items():
                held[master] = held.get(master, 0) + count
        print(f"the window table's neighbourhood: {len(registers)} registers, {len(near)} islands within {REACH:.0f} um")
        for master, count in NEED.items():
            report.expect(held.get(master, 0) >= count,
                          f"{master}: {held.get(master, 0)} within {REACH:.0f} um of the window table, {count} needed")

    if figures is not None:
        print("utilization of the free area after global placement")
        free = figures["free_area_um2"]
        report.figure("without spares", f"{figures['cell_area_um2'] / free:.4f}")
        report.figure("with spares", f"{(figures['cell_area_um2'] + spare_figures['spare_area_um2']) / free:.4f}")

    if report.misses:
        print(f"spare report: {report.misses} misses")
        return 1
    print("spare report: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"FAIL  cannot run: {error}")
        sys.exit(2)
