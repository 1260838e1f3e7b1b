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
# cell pins that drive their net
DRIVERS = ("OUTPUT", "INOUT")
LONGEST = 10
RECT = r"RECT (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;"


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


def read_lef_pins(paths):
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
            origin = re.search(r"ORIGIN (\S+) (\S+) ;", body)
            shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
            pins = {}
            # a pin stands at the centre of its largest rectangle
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\S+) ;", pin.group(2))
                rects = [tuple(float(value) for value in rect) for rect in re.findall(RECT, pin.group(2))]
                largest = max(rects, key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]), default=None)
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else None,
                    "point": None if largest is None else ((largest[0] + largest[2]) / 2 + shift[0],
                                                           (largest[1] + largest[3]) / 2 + shift[1]),
                }
            macros[macro.group(1)] = {"size": (float(size.group(1)), float(size.group(2))) if size else None,
                                      "pins": pins}
    return macros


def turn(point, size, orientation):
    x, y = point
    width, height = size
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orientation]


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
    parser.add_argument("--start", help="the layout that a metal-only change started from, whose pins that joined "
                        "another net are measured as legs")
    arguments = parser.parse_args()

    report = check_floorplan.Report()
    try:
        settings = check_floorplan.read_settings(arguments.settings or [f"flow/{arguments.level}.tcl"])
        prefix = check_floorplan.setting(settings, "spare_prefix")[0]
        sizes = read_lef_sizes(arguments.lef + ([arguments.lane_lef] if arguments.level == "hre_top" else []))
        layout = check_floorplan.read_def(arguments.def_file)
        start = check_floorplan.read_def(arguments.start) if arguments.start else None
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

    spares_in_use(report, arguments, layout, start, islands, kinds, masters, total)

    if report.misses:
        print(f"spare report: {report.misses} misses")
        return 1
    print("spare report: pass")
    return 0


def spares_in_use(report, arguments, layout, start, islands, kinds, masters, total):
    components = layout["components"]
    members = {net: [(owner, pin) for owner, pin in connections if owner != "WIRES"]
               for net, connections in layout["nets"].items()}
    net_of = {member: net for net, connections in members.items() for member in connections}
    pins_of = {}
    for owner, pin in net_of:
        pins_of.setdefault(owner, []).append(pin)

    # a spare is in use once a pin is on a net other than its island's tie nets
    used = {}
    for island, names in islands.items():
        ties = {net_of[(name, pin)] for name in names if components[name]["master"] in TIES
                for pin in pins_of.get(name, [])}
        for name in names:
            if components[name]["master"] in TIES:
                continue
            if any(net_of[(name, pin)] not in ties for pin in pins_of.get(name, [])):
                used.setdefault(island, []).append(name)

    joined = []
    if start is not None:
        spares = {name for names in islands.values() for name in names}
        start_net_of = {(owner, pin): net for net, connections in start["nets"].items()
                        for owner, pin in connections if owner != "WIRES"}
        joined = sorted(member for member, net in net_of.items() if member[0] != "PIN"
                        and member[0] not in spares and start_net_of.get(member) != net)
    if not used and not joined:
        return

    lef = read_lef_pins(arguments.lef + ([arguments.lane_lef] if arguments.level == "hre_top" else []))
    unread = []
    alone = []
    points = {}

    def name_of(member):
        return f"port {member[1]}" if member[0] == "PIN" else f"{member[0]}/{member[1]}"

    def pin_data(member):
        owner, pin = member
        if owner == "PIN":
            port = layout["pins"].get(pin)
            if port is None or not port["shapes"] or port["direction"] is None:
                return None
            _, left, bottom, right, top = port["shapes"][0]
            return {"direction": port["direction"], "point": ((left + right) / 2, (bottom + top) / 2)}
        component = components.get(owner)
        macro = lef.get(component["master"]) if component else None
        data = macro["pins"].get(pin) if macro else None
        if data is None or data["point"] is None or data["direction"] is None or macro["size"] is None:
            return None
        x, y = turn(data["point"], macro["size"], component["orientation"])
        return {"direction": data["direction"], "point": (component["location"][0] + x, component["location"][1] + y)}

    def read_pin(member):
        if member not in points:
            points[member] = pin_data(member)
            if points[member] is None:
                unread.append(member)
        return points[member]

    def drives(member):
        data = read_pin(member)
        if data is None:
            return False
        if member[0] == "PIN":
            return data["direction"] in ("INPUT", "INOUT")
        return data["direction"] in DRIVERS

    def legs(pins):
        found = []
        for member in pins:
            here = read_pin(member)
            others = [(other, read_pin(other)) for other in members[net_of[member]] if other != member]
            if here is None or any(data is None for _, data in others):
                continue
            if not others:
                alone.append(member)
                continue
            distance, nearest = min((abs(data["point"][0] - here["point"][0])
                                     + abs(data["point"][1] - here["point"][1]), other) for other, data in others)
            found.append((distance, net_of[member], member, nearest))
        return sorted(found, key=lambda leg: (-leg[0], leg[2]))

    def show_legs(title, found):
        print(title)
        report.figure("legs", len(found))
        report.figure(f"beyond {REACH:.0f} um", sum(1 for leg in found if leg[0] > REACH))
        report.figure("longest", f"{found[0][0]:.1f} um" if found else "-")
        print(f"  the {min(LONGEST, len(found))} longest")
        for distance, net, member, nearest in found[:LONGEST]:
            print(f"  {distance:8.1f}  {net}  {name_of(member)} to {name_of(nearest)}")

    if used:
        in_use = {}
        for names in used.values():
            for name in names:
                in_use[components[name]["master"]] = in_use.get(components[name]["master"], 0) + 1
        count = sum(in_use.values())
        print("spares in use by kind")
        print(f"  {'kind':24s} {'cells':>6s} {'used':>6s} {'left':>6s}")
        for master in masters:
            taken = in_use.get(master, 0)
            print(f"  {master:24s} {total[master]:6d} {taken:6d} {total[master] - taken:6d}")
        print(f"  {'all kinds':24s} {sum(total.values()):6d} {count:6d} {sum(total.values()) - count:6d}")
        print(f"spares in use by island ({len(used)} of {len(islands)} islands)")
        print(f"  {'island':6s} {'used':>5s} {'left':>5s}  cells")
        for island in sorted(used, key=int):
            by_kind = {}
            for name in sorted(used[island]):
                by_kind.setdefault(components[name]["master"], []).append(name.rsplit("_", 1)[1])
            cells = ", ".join(f"{master} {' '.join(indexes)}" for master, indexes in sorted(by_kind.items()))
            left = sum(kinds[island].values()) - len(used[island])
            print(f"  {island:6s} {len(used[island]):5d} {left:5d}  {cells}")

        # every input of a spare in use needs a driver on its net
        inputs = []
        undriven = []
        for names in used.values():
            for name in sorted(names):
                macro = lef.get(components[name]["master"])
                if macro is None:
                    unread.append((name, "*"))
                    continue
                for pin, data in sorted(macro["pins"].items()):
                    if data["direction"] != "INPUT":
                        continue
                    member = (name, pin)
                    net = net_of.get(member)
                    if net is None or not any(drives(other) for other in members[net] if other != member):
                        undriven.append(member)
                    else:
                        inputs.append(member)
        report.expect(not undriven, f"every input of a used spare is connected ({len(undriven)} left open"
                      + (f", such as {name_of(undriven[0])})" if undriven else ")"))
        # long legs are reported and not judged, because the antenna check judges a metal-only change's wires
        show_legs(f"legs of the used spares' inputs, x plus y to the nearest other pin of the net "
                  f"(pins at the centre of their largest LEF rectangle)", legs(inputs))

    if joined:
        show_legs(f"legs of the lane cells' pins that are on another net than in {arguments.start}", legs(joined))
        report.expect(not alone, f"every such pin shares its net with another pin ({len(alone)} alone"
                      + (f", such as {name_of(alone[0])})" if alone else ")"))

    report.expect(not unread, f"every pin of the measured nets read from the layout and the LEF ({len(unread)} not"
                  + (f", such as {name_of(unread[0])})" if unread else ")"))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"FAIL  cannot run: {error}")
        sys.exit(2)
