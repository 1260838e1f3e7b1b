#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

TARGET_UTILIZATION = 0.56
# the outline is snapped to whole rows (under 0.5 points) and sized from the
# first synthesis, and a later netlist may grow or shrink by about 3% of cell
# area (1.7 points) before the outline must be derived again
UTILIZATION_TOLERANCE = 0.02
RING_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
STORE_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
ORIENTATIONS = {RING_MASTER: "R0", STORE_MASTER: "MX"}
DEF_ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
                    "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SOUTH_PORTS = ["strip"]
NORTH_PORTS = ["clk_lhc", "rst_lhc_n", "acc_", "cfg_", "frag_", "stat_", "scan_"]
CENTRE_PORT = "clk_lhc"
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
SCAN_CHAINS = 2
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# cells that repair may put between a port or a flop and the next flop
PASSING = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, name, value):
        print(f"  {name:34s} {value}")

    def expect(self, ok, what):
        print(f"{'pass' if ok else 'FAIL'}  {what}")
        if not ok:
            self.misses += 1


def read_settings(files):
    script = (
        "foreach file $argv { source $file }\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || $name in {argv argv0 argc env tcl_interactive}} continue\n"
        "  puts \"$name\\t[string map {\\n { } \\t { }} [set ::$name]]\"\n"
        "}\n"
    )
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", *files], input=script,
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise Unreadable(f"settings {' '.join(files)}: {error}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split()
    return settings


def setting(settings, name):
    if name not in settings:
        raise Unreadable(f"the settings lack {name}")
    return settings[name]


def read_figures(path, required=("cell_area_um2", "core_area_um2", "macro_area_um2", "free_area_um2",
                                  "utilization_free", "utilization_core", "flops", "cells")):
    figures = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 2:
                    raise Unreadable(f"{path}: unparsed line: {line.rstrip()}")
                figures[words[0]] = float(words[1])
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for key in required:
        if key not in figures:
            raise Unreadable(f"{path}: no figure {key}")
    return figures


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise Unreadable(f"the DEF has no {name} section")
        found[name] = match.group(1)
    return found


def statements(section):
    return [item.strip() for item in re.split(r";\s*$", section, flags=re.M) if item.strip().startswith("-")]


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": {},
              "pins": {}, "nets": {}, "regions": {}}
    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    for item in statements(regions.group(1) if regions else ""):
        name = item.split()[1]
        layout["regions"][name] = [tuple(int(value) / scale for value in box)
                                   for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)]
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        _, x, y, _, columns, _, step, _ = row.groups()
        layout["rows"].append((int(x) / scale, int(y) / scale, (int(x) + int(columns) * int(step)) / scale))
    if not layout["rows"]:
        raise Unreadable(f"{path}: no rows")
    parts = sections(text)

    for item in statements(parts["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
        layout["components"][name] = {
            "master": master,
            "location": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "orientation": place.group(3) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
            "region": region.group(1) if (region := re.search(r"\+ REGION (\S+)", rest)) else None,
        }

    for item in statements(parts["PINS"]):
        name = item.split()[1]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        direction = direction.group(1) if direction else None
        if not layers or not place:
            layout["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "direction": direction, "shapes": []}
            continue
        x, y = int(place.group(1)), int(place.group(2))
        if place.group(3) != "N":
            raise Unreadable(f"{path}: pin {name} has orientation {place.group(3)}, which this check does not turn")
        shapes = [(layer, (x + int(x0)) / scale, (y + int(y0)) / scale, (x + int(x1)) / scale, (y + int(y1)) / scale)
                  for layer, x0, y0, x1, y1 in layers]
        layout["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "direction": direction, "shapes": shapes}

    for item in statements(parts["NETS"]):
        name = item.split()[1]
        head = item.split("+")[0]
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
        wires = re.findall(r"(?:ROUTED|NEW) (\S+)", item)
        layout["nets"][name].append(("WIRES", wires))
    return layout


def is_flop(master):
    return master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df")


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def edge_of(shapes, die):
    x0, y0, x1, y1 = die
    sides = set()
    for _, left, bottom, right, top in shapes:
        if bottom <= y0:
            sides.add("south")
        if top >= y1:
            sides.add("north")
        if left <= x0:
            sides.add("west")
        if right >= x1:
            sides.add("east")
    return sides


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            if any(box[0] <= xs[i] < box[2] and box[1] <= ys[j] < box[3] for box in boxes):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def check_utilization(report, figures, layout, sizes, settings, spare_figures):
    print("utilization after global placement of the scan netlist")
    for key in ("cells", "flops", "flop_share_cells", "cell_area_um2", "core_area_um2", "macro_area_um2",
                "free_area_um2", "utilization_free", "utilization_core"):
        if key in figures:
            report.figure(key, f"{figures[key]:.4f}" if figures[key] < 10 else f"{figures[key]:.1f}")

    target = float(setting(settings, "target_utilization")[0])
    report.expect(abs(target - TARGET_UTILIZATION) < 1e-9,
                  f"settings: target utilization {target} is the floorplan's {TARGET_UTILIZATION}")

    # the same bases, again from the layout
    rows_left = min(row[0] for row in layout["rows"])
    rows_right = max(row[2] for row in layout["rows"])
    rows_bottom = min(row[1] for row in layout["rows"])
    rows_top = max(row[1] for row in layout["rows"]) + sizes["row_height"]
    core = (rows_left, rows_bottom, rows_right, rows_top)
    core_area = (rows_right - rows_left) * (rows_top - rows_bottom)
    macro_area = 0.0
    boxes = []
    for name, component in layout["components"].items():
        if component["master"] not in sizes["macros"]:
            continue
        width, height = sizes["macros"][component["master"]]
        if component["orientation"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["location"]
        macro_area += width * height
        left, bottom, right, top = component["halo"] or (0, 0, 0, 0)
        boxes.append((max(x - left, core[0]), max(y - bottom, core[1]),
                      min(x + width + right, core[2]), min(y + height + top, core[3])))
    free_area = core_area - union_area(boxes)
    report.figure("core_area_um2 (layout)", f"{core_area:.1f}")
    report.figure("free_area_um2 (layout)", f"{free_area:.1f}")
    report.expect(abs(free_area - figures["free_area_um2"]) <= 0.005 * free_area
                  and abs(core_area - figures["core_area_um2"]) <= 0.005 * core_area,
                  "the figures belong to this layout (core and free area within 0.5%)")

    utilization_free = figures["cell_area_um2"] / free_area
    utilization_core = (figures["cell_area_um2"] + macro_area) / core_area
    equivalent_core = (TARGET_UTILIZATION * free_area + macro_area) / core_area
    report.figure("utilization, free area", f"{utilization_free:.4f}")
    report.figure("utilization, core with macros", f"{utilization_core:.4f} (target there {equivalent_core:.4f})")
    report.expect(abs(utilization_free - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"utilization of the free area {utilization_free:.3f} within {TARGET_UTILIZATION}"
                  f" +-{UTILIZATION_TOLERANCE}")
    report.expect(abs(utilization_core - equivalent_core) <= UTILIZATION_TOLERANCE,
                  f"utilization with macros {utilization_core:.3f} within {equivalent_core:.3f}"
                  f" +-{UTILIZATION_TOLERANCE}")

    # the spare islands come after global placement and are left out of the figures above
    prefix = setting(settings, "spare_prefix")[0]
    spares = sum(1 for name in layout["components"] if name.startswith(prefix))
    report.figure("spare cells", spares)
    report.expect(spares == spare_figures["spare_cells"],
                  f"the layout holds the {spare_figures['spare_cells']:.0f} spare cells of the spare report")
    with_spares = (figures["cell_area_um2"] + spare_figures["spare_area_um2"]) / free_area
    report.figure("utilization with spares, free area", f"{with_spares:.4f}")
    report.expect(abs(with_spares - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"utilization with spares {with_spares:.3f} within {TARGET_UTILIZATION} +-{UTILIZATION_TOLERANCE}")


def check_macros(report, layout, sizes, settings):
    print("macros")
    halo = float(setting(settings, "macro_halo")[0])
    report.expect(halo > 0, f"settings: macro halo {halo} um")
    for master, orientation in ORIENTATIONS.items():
        key = "ring_orientation" if master == RING_MASTER else "store_orientation"
        master_key = "ring_master" if master == RING_MASTER else "store_master"
        report.expect(setting(settings, master_key) == [master], f"settings: {master_key} is {master}")
        report.expect(setting(settings, key) == [orientation],
                      f"settings: {key} {' '.join(setting(settings, key))} is the floorplan's {orientation}")
        placed = [(name, item) for name, item in layout["components"].items() if item["master"] == master]
        report.expect(len(placed) == 1, f"one instance of {master} ({len(placed)})")
        for name, item in placed:
            actual = DEF_ORIENTATIONS.get(item["orientation"], item["orientation"])
            report.figure(name, f"{actual} at {item['location']}, halo {item['halo']}")
            report.expect(actual == orientation, f"{name}: orientation {actual} is {orientation}")
            report.expect(item["halo"] is not None and min(item["halo"]) >= halo,
                          f"{name}: halo of at least {halo} um on every side")
            width, height = sizes["macros"][master]
            x, y = item["location"]
            left, bottom, right, top = item["halo"] or (0, 0, 0, 0)
            keep_out = (x - left, y - bottom, x + width + right, y + height + top)
            inside = [row for row in layout["rows"]
                      if row[0] < keep_out[2] and row[2] > keep_out[0]
                      and row[1] < keep_out[3] and row[1] + sizes["row_height"] > keep_out[1]]
            report.expect(not inside, f"{name}: no row inside the keep-out ({len(inside)})")


def check_pins(report, layout, settings):
    print("pins")
    die = layout["die"]
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if not pin["shapes"]]
    report.expect(not unplaced, f"every signal pin placed ({len(unplaced)} not)")

    south = sorted((name for name in signal if any(name.startswith(port + "[") or name == port
                                                    for port in SOUTH_PORTS)), key=bit_index)
    wrong = [name for name in south if edge_of(signal[name]["shapes"], die) != {"south"}]
    report.figure("south pins", len(south))
    report.expect(south and not wrong, f"strip pins on the south edge ({len(wrong)} elsewhere)")
    xs = [signal[name]["shapes"][0][1] for name in south]
    report.expect(xs == sorted(xs) and len(set(xs)) == len(xs), "strip pins in strip order from west to east")
    report.expect(setting(settings, "south_pins") == SOUTH_PORTS, "settings: south pins are the strips")

    north = [name for name in signal if name not in south]
    outside = [name for name in north if not any(name.startswith(port) for port in NORTH_PORTS)]
    report.expect(not outside, f"no pin outside the floorplan's groups ({' '.join(outside[:5])})")
    wrong = [name for name in north if edge_of(signal[name]["shapes"], die) != {"north"}]
    report.figure("north pins", len(north))
    report.expect(not wrong, f"the other pins on the north edge ({' '.join(wrong[:5])})")
    if CENTRE_PORT in signal and signal[CENTRE_PORT]["shapes"]:
        shape = signal[CENTRE_PORT]["shapes"][0]
        offset = (shape[1] + shape[3]) / 2 - (die[0] + die[2]) / 2
        pitch = float(setting(settings, "pin_pitch")[0])
        report.figure("clk_lhc from the centre", f"{offset:.2f} um")
        report.expect(abs(offset) <= pitch, f"clk_lhc within one pin pitch ({pitch} um) of the north centre")
    else:
        report.expect(False, "clk_lhc is placed")
    report.expect(setting(settings, "centre_pin") == [CENTRE_PORT], "settings: clk_lhc is the centre pin")

    # groups by interface: each group's pins form one run along the edge
    order = sorted(north, key=lambda name: signal[name]["shapes"][0][1])
    groups = [next(port for port in NORTH_PORTS if name.startswith(port)) for name in order]
    runs = [group for index, group in enumerate(groups) if index == 0 or group != groups[index - 1]]
    split = [group for group in set(runs) if runs.count(group) > 1 and group != "cfg_"]
    report.figure("north runs west to east", " ".join(runs))
    report.expect(not split, f"each interface in one run, the register bus split at clk_lhc ({' '.join(split)})")


def check_sampler(report, layout):
    print("sampler row")
    boxes = layout["regions"].get("sampler", [])
    report.expect(len(boxes) > 0, "a sampler region along the south edge")
    if not boxes:
        return
    bottom = min(box[1] for box in boxes)
    top = max(box[3] for box in boxes)
    report.figure("sampler region", f"{bottom:.2f} to {top:.2f} um")
    report.expect(bottom <= layout["die"][1] + 10.0, "the sampler region starts at the south edge")
    components = layout["components"]
    loads = {}
    for net, connections in layout["nets"].items():
        loads[net] = [(owner, pin) for owner, pin in connections if owner != "WIRES"]
    outputs = {}
    for net, connections in loads.items():
        for owner, pin in connections:
            outputs[(owner, pin)] = net
    first = set()
    strips = [name for name in layout["pins"] if name.startswith("strip[")]
    for strip in strips:
        todo = [net for net, connections in loads.items() if ("PIN", strip) in connections]
        while todo:
            for owner, pin in loads.get(todo.pop(), []):
                master = components.get(owner, {}).get("master", "")
                if master.startswith(PASSING) and pin == "A":
                    todo.append(outputs.get((owner, "Y" if master.startswith("sg13g2_inv") else "X")))
                elif is_flop(master) and pin == "D":
                    first.add(owner)
    report.figure("flops that take a strip", len(first))
    report.expect(len(first) >= len(strips), "every strip reaches its sampling flops")
    outside = [name for name in first if components[name]["region"] != "sampler"
               or not bottom <= components[name]["location"][1] < top]
    report.expect(not outside, f"every flop that takes a strip lies in the sampler row ({len(outside)} not)")


def check_layers(report, layout, settings):
    print("routing layers")
    top = setting(settings, "signal_layers")[0].split("-")[-1]
    report.figure("settings: signal layers", setting(settings, "signal_layers")[0])
    report.expect(top == TOP_SIGNAL_LAYER, f"settings: top signal layer {top} is {TOP_SIGNAL_LAYER}")
    limit = LAYER_ORDER.index(TOP_SIGNAL_LAYER)
    high_pins = [name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                 and any(LAYER_ORDER.index(shape[0]) > limit for shape in pin["shapes"] if shape[0] in LAYER_ORDER)]
    report.expect(not high_pins, f"no signal pin above {TOP_SIGNAL_LAYER} ({len(high_pins)})")
    high_wires = [name for name, connections in layout["nets"].items()
                  for kind, wires in connections if kind == "WIRES"
                  for layer in wires if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit]
    report.expect(not high_wires, f"no signal wire above {TOP_SIGNAL_LAYER} ({len(high_wires)})")
    supply = {name: pin for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    report.figure("supply pins", " ".join(sorted(supply)))
    layers = {shape[0] for pin in supply.values() for shape in pin["shapes"]}
    report.expect(len(supply) == 2 and layers == {SUPPLY_PIN_LAYER},
                  f"VDD and VSS pins on {SUPPLY_PIN_LAYER} alone ({' '.join(sorted(layers))})")
    report.expect(setting(settings, "supply_pin_layers") == [SUPPLY_PIN_LAYER],
                  f"settings: supply pins on {SUPPLY_PIN_LAYER}")


def check_scan(report, layout, settings, chain_file):
    print("scan chains")
    report.expect(setting(settings, "scan_chains") == [str(SCAN_CHAINS)],
                  f"settings: {SCAN_CHAINS} chains")
    components = layout["components"]
    flops = {name for name, item in components.items() if is_flop(item["master"])}
    plain = [name for name in flops if not components[name]["master"].startswith("sg13g2_sdf")]
    report.figure("flops", len(flops))
    report.expect(not plain, f"every flop is a scan flop ({len(plain)} are not)")

    loads = {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            if owner != "WIRES":
                loads.setdefault(net, []).append((owner, pin))
    net_of = {}
    for net, connections in loads.items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net

    def next_stops(net):
        # scan data inputs behind buffers and inverters, and the ports
        stops, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads.get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out["):
                        stops.append(("PIN", pin))
                    continue
                master = components.get(owner, {}).get("master", "")
                if pin == "SCD" and master.startswith("sg13g2_sdf"):
                    stops.append((owner, "SCD"))
                elif pin == "D" and master.startswith("sg13g2_dllrq"):
                    stops.append((owner, "D"))
                elif pin == "A" and master.startswith(PASSING):
                    output = net_of.get((owner, "Y" if master.startswith("sg13g2_inv") else "X"))
                    if output:
                        todo.append(output)
        return stops

    ports = sorted((name for name in layout["pins"] if name.startswith("scan_in[")), key=bit_index)
    on_chain = {}
    chains = 0
    for port in ports:
        net = net_of.get(("PIN", port))
        members = []
        end = None
        while net is not None:
            stops = next_stops(net)
            if len(stops) != 1:
                break
            owner, pin = stops[0]
            if owner == "PIN":
                end = pin
                break
            if pin == "SCD":
                if owner in on_chain:
                    break
                on_chain[owner] = port
                members.append(owner)
            net = net_of.get((owner, "Q"))
        if members and end == "scan_out[" + port[len("scan_in["):]:
            chains += 1
            report.figure(f"chain {port} to {end}", f"{len(members)} flops")
        else:
            report.expect(False, f"the chain from {port} ends at {end or 'no scan_out'} after {len(members)} flops")
    report.expect(chains == SCAN_CHAINS, f"{chains} chains from scan_in to scan_out, {SCAN_CHAINS} in the floorplan")
    # spare flops are held in reset with their clock tied, and a chain through one would be cut by it
    prefix = setting(settings, "spare_prefix")[0]
    spares = {name for name in flops if name.startswith(prefix)}
    report.figure("spare flops", len(spares))
    report.expect(not spares & set(on_chain), f"no spare flop on a chain ({len(spares & set(on_chain))} are)")
    off = sorted(flops - set(on_chain) - spares)
    report.expect(not off, f"every flop but the spares on a chain ({len(off)} not, such as {' '.join(off[:3])})")

    try:
        with open(chain_file) as handle:
            listed = [line.split("\t") for line in handle.read().splitlines()[1:] if line]
    except OSError as error:
        report.expect(False, f"chain list {chain_file}: {error}")
        return
    listed_flops = {row[2] for row in listed if len(row) > 3 and row[3].startswith("sg13g2_sdf")}
    report.expect(listed_flops == set(on_chain), f"the chain list names the traced flops ({len(listed_flops)})")


def read_sizes(lef_files, settings):
    sizes = {"macros": {}, "row_height": float(setting(settings, "row_height")[0])}
    for path in lef_files:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE (\S+) BY (\S+) ;", macro.group(2))
            if size and re.search(r"CLASS BLOCK", macro.group(2)):
                sizes["macros"][macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    for master in ORIENTATIONS:
        if master not in sizes["macros"]:
            raise Unreadable(f"no LEF gives the size of {master}")
    return sizes


def main():
    parser = argparse.ArgumentParser(description="checks the lane's placed layout and settings against the floorplan")
    parser.add_argument("--settings", nargs="+", default=["flow/hre_lane.tcl"],
                        help="settings files, sourced in order")
    parser.add_argument("--def", dest="def_file", default="build/hre_lane/place.def")
    parser.add_argument("--utilization", default="build/hre_lane/reports/place_utilization.txt")
    parser.add_argument("--chains", default="build/hre_lane/scan_chains.txt")
    parser.add_argument("--spares", default="build/hre_lane/reports/spare_figures.txt")
    sram_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    parser.add_argument("--lef", nargs="+", help="LEF files of the macros",
                        default=[os.path.join(sram_lef, master + ".lef") for master in ORIENTATIONS])
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        sizes = read_sizes(arguments.lef, settings)
        figures = read_figures(arguments.utilization)
        spare_figures = read_figures(arguments.spares, ("spare_cells", "spare_area_um2"))
        layout = read_def(arguments.def_file)
    except Unreadable as error:
        print(f"FAIL  cannot run: {error}")
        return 2

    check_utilization(report, figures, layout, sizes, settings, spare_figures)
    check_macros(report, layout, sizes, settings)
    check_pins(report, layout, settings)
    check_sampler(report, layout)
    check_layers(report, layout, settings)
    check_scan(report, layout, settings, arguments.chains)

    if report.misses:
        print(f"floorplan check: {report.misses} misses")
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"FAIL  cannot run: {error}")
        sys.exit(2)
