#!/usr/bin/env python3
"""SRAM power of the lane and the block with each macro's enables in the joint states that their wiring allows."""

import argparse
import functools
import json
import math
import os
import re
import sys
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ENABLES = ("MEN", "WEN", "REN")
CONSTANT = re.compile(r"1'b([01])")
NET = re.compile(r"([~!]?)\s*(\w+)")
ACCESS = {(1, 1, 0): "writes", (1, 0, 1): "reads", (1, 1, 1): "read-writes", (1, 0, 0): "enabled idle edges"}


class Failure(Exception):
    pass


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        raise Failure(f"arguments: {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def close(first, second):
    return math.isclose(first, second, rel_tol=1e-5, abs_tol=1e-6)


def block_end(text, start):
    """Index after the brace that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    return None


# wiring of the SRAM wrappers

class Wrapper:
    def __init__(self, path, module, cell, instance, pins):
        self.path = path
        self.module = module
        self.cell = cell
        self.instance = instance
        self.pins = pins          # pin: ("constant", value), ("net", name, inverted), or None for buses

    def ports(self):
        return sorted(pin[0] for pin in self.pins if re.fullmatch(r"[A-Z]_MEN", pin))

    def nets(self):
        """{net: [(pin, inverted)]} of the scalar pins that share a net."""
        shared = {}
        for pin, literal in sorted(self.pins.items()):
            if literal and literal[0] == "net":
                shared.setdefault(literal[1], []).append((pin, literal[2]))
        return shared


def strip_comments(text):
    return re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))


def read_wrapper(path):
    text = strip_comments(read_text(path))
    module = re.search(r"\bmodule\s+(\w+)", text)
    if not module:
        raise Failure(f"{path}: no module")
    # one-bit signals
    widths = {}
    for declaration in re.finditer(r"\b(?:logic|wire|reg)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)", text):
        high, low, name = declaration.groups()
        widths[name] = abs(int(high) - int(low)) + 1 if high else 1
    macros = list(re.finditer(r"\b(RM_IHPSG13_\w+)\s+(\w+)\s*\((.*?)\)\s*;", text, re.S))
    if len(macros) != 1:
        raise Failure(f"{path}: {len(macros)} SRAM macros, this check reads wrappers of one")
    cell, instance, body = macros[0].groups()
    connections = re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)
    if len(connections) != len(re.findall(r"\.\w+\s*\(", body)):
        raise Failure(f"{path}: unparsed connection of {instance}")
    pins = {}
    for pin, expression in connections:
        expression = expression.strip()
        constant = CONSTANT.fullmatch(expression)
        net = NET.fullmatch(expression)
        if constant:
            pins[pin] = ("constant", int(constant.group(1)))
        elif net and widths.get(net.group(2)) == 1:
            pins[pin] = ("net", net.group(2), bool(net.group(1)))
        else:
            pins[pin] = None
    wrapper = Wrapper(path, module.group(1), cell, instance, pins)
    for port in wrapper.ports():
        for pin in (f"{port}_CLK",) + tuple(f"{port}_{enable}" for enable in ENABLES):
            if pins.get(pin) is None:
                raise Failure(f"{path}: {instance}.{pin} is wired to something other than one bit or a constant")
    return wrapper


def read_wrappers(rtl):
    paths = sorted((rtl / "common").glob("hre_sram_*.sv"))
    if not paths:
        raise Failure(f"no SRAM wrapper rtl/common/hre_sram_*.sv under {rtl}")
    wrappers = {}
    for path in paths:
        wrapper = read_wrapper(path)
        if wrapper.cell in wrappers:
            raise Failure(f"{wrapper.cell} is wrapped both in {wrappers[wrapper.cell].path} and in {path}")
        wrappers[wrapper.cell] = wrapper
    return wrappers


def implications(text):
    """(a, b) pairs where an assign of the text makes a imply b."""
    pairs = set()
    for target, expression in re.findall(r"\bassign\s+(\w+)\s*=\s*([^;]+);", text):
        terms = [term.strip() for term in re.split(r"\|\|?", expression)]
        if len(terms) > 1 and all(re.fullmatch(r"\w+", term) for term in terms):
            pairs.update((term, target) for term in terms)
        terms = [term.strip() for term in re.split(r"&&?", expression)]
        if len(terms) > 1 and all(re.fullmatch(r"\w+", term) for term in terms):
            pairs.update((target, term) for term in terms)
    return pairs


def net_order(rtl, wrapper, instance, nets):
    """(first, second) of the wrapper's two nets, where the parent's RTL makes first imply second."""
    parts = instance.split(".")
    wrapper_instance = parts[-2] if len(parts) > 1 else ""
    pattern = rf"\b{wrapper.module}\s+(?:#\s*\(.*?\)\s*)?{re.escape(wrapper_instance)}\s*\((.*?)\)\s*;"
    orders = set()
    for path in sorted(rtl.rglob("*.sv")):
        if path.resolve() == wrapper.path.resolve():
            continue
        text = strip_comments(read_text(path))
        for match in re.finditer(pattern, text, re.S):
            connections = {port: signal.strip() for port, signal in
                           re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(1))}
            pairs = implications(text)
            found = [(first, second) for first, second in (nets, nets[::-1])
                     if (connections.get(first), connections.get(second)) in pairs]
            if len(found) != 1:
                signals = [connections.get(net) or net for net in nets]
                raise Failure(f"{path}: no assign makes {signals[0]} imply {signals[1]} or the other way, so the "
                              f"joint state of {' and '.join(nets)} of {instance} is not known")
            orders.add(found[0])
    if not orders:
        raise Failure(f"no instance {wrapper_instance} of {wrapper.module} under {rtl}, so the joint state of "
                      f"{' and '.join(nets)} of {instance} is not known")
    if len(orders) != 1:
        raise Failure(f"the instances {wrapper_instance} of {wrapper.module} order {' and '.join(nets)} differently")
    return orders.pop()


# sign-off output

def read_activity(path):
    activity = {}
    with open_or_fail(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity'):
                continue
            match = ACTIVITY.match(line.strip())
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except (AttributeError, ValueError):
                raise Failure(f"{path}:{number}: unparsed activity line")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def open_or_fail(path):
    try:
        return open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def read_instances(path):
    rows = []
    with open_or_fail(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}: header {header}, not {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError
                rows.append((fields[0], fields[1], *map(float, fields[2:])))
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed instance line")
    return rows


class Level:
    def __init__(self, folder):
        self.folder = Path(folder)
        if not self.folder.is_dir():
            raise Failure(f"no sign-off output folder {folder}")
        path = self.folder / "report.json"
        try:
            report = json.loads(read_text(path))
            self.name = report["top"]
            power = report["checks"]["power"]
            self.power_mw = float(power["figures"]["power_mw"]["value"])
            self.window_s = float(power["figures"]["workload_ns"]["value"]) * 1e-9
            totals = [item["text"] for item in power["items"] if item["name"] == "total"]
        except (ValueError, KeyError, TypeError) as error:
            raise Failure(f"{path}: cannot read the power check's figures ({error})")
        corners = [match.group(1) for match in (re.search(r"\bcorner (\S+)", text) for text in totals) if match]
        if len(corners) != 1:
            raise Failure(f"{path}: the power check names no corner in its total")
        self.corner = corners[0]
        self.activity = read_activity(self.folder / "activity" / "activity.tcl")
        self.instances = read_instances(self.folder / "power" / "instances.tsv")

    def check_liberty(self, cell):
        """The Liberty of the cell that the power check read, from its session script."""
        script = self.folder / "power" / "power.tcl"
        listed = re.search(r"set ::so::libs \[list (.*)\]", read_text(script))
        if not listed:
            raise Failure(f"{script}: no list of Liberty files")
        wanted = f"{cell}_{self.corner}"
        for name in re.findall(r'"([^"]+)"', listed.group(1)):
            path = Path(name) if Path(name).is_file() else self.folder / "power" / Path(name).name
            if library_name(path) == wanted:
                return path
        raise Failure(f"{script}: the power check read no Liberty {wanted}")


# Liberty

@functools.lru_cache(maxsize=None)
def library_name(path):
    with open_or_fail(path) as handle:
        for line in handle:
            library = re.match(r'\s*library\s*\(\s*"?([\w.]+)"?\s*\)', line)
            if library:
                return library.group(1)
    return None


@functools.lru_cache(maxsize=None)
def clock_states(path, cell, port):
    """{(MEN, WEN, REN): (rise pJ, fall pJ)} of the port's clock pin."""
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text, re.I) or \
            not re.search(r'voltage_unit\s*:\s*"1V"', text):
        raise Failure(f"{path}: energies are not in pF x V^2")
    cells = re.findall(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
    if cells != [cell]:
        raise Failure(f"{path}: cells {cells}, not {cell}")
    pins = [match.end() - 1 for match in re.finditer(rf'\bpin\s*\(\s*"?{port}_CLK"?\s*\)\s*\{{', text)]
    if len(pins) != 1:
        raise Failure(f"{path}: {len(pins)} pins {port}_CLK")
    end = block_end(text, pins[0])
    if end is None:
        raise Failure(f"{path}: {port}_CLK is not closed")
    block = text[pins[0]:end]
    names = [f"{port}_{enable}" for enable in ENABLES]
    states = {}
    groups = [match.end() - 1 for match in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", block)]
    for start in groups:
        end = block_end(block, start)
        if end is None:
            raise Failure(f"{path}: an internal_power group of {port}_CLK is not closed")
        group = block[start:end]
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group)
        energies = [re.search(rf'\b{kind}_power\s*\(\s*"?scalar"?\s*\)\s*\{{\s*values\s*\(\s*"?([-+0-9.eE]+)"?\s*\)',
                              group) for kind in ("rise", "fall")]
        if not when or not all(energies):
            raise Failure(f"{path}: unparsed internal_power group of {port}_CLK")
        bits = {}
        for term in when.group(1).split("&"):
            literal = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", term)
            if not literal or literal.group(2) not in names or literal.group(2) in bits:
                raise Failure(f'{path}: {port}_CLK state "{when.group(1)}" is not one of {", ".join(names)}')
            bits[literal.group(2)] = 0 if literal.group(1) else 1
        if len(bits) != 3:
            raise Failure(f'{path}: {port}_CLK state "{when.group(1)}" does not name all of {", ".join(names)}')
        states[tuple(bits[name] for name in names)] = tuple(float(energy.group(1)) for energy in energies)
    if len(groups) != 8 or len(states) != 8:
        raise Failure(f"{path}: {port}_CLK has {len(groups)} when states, not the eight of {', '.join(names)}")
    return states


# one macro

def net_activity(wrapper, instance, activity):
    """{net: (density, duty)}, after checking that the pins on each net, and the tied pins, agree."""
    def of(pin):
        name = f"{instance}.{pin}"
        if name not in activity:
            raise Failure(f"{instance} ({wrapper.cell}) has no activity for {pin}")
        return activity[name]

    mismatches = []
    for pin, literal in sorted(wrapper.pins.items()):
        if literal and literal[0] == "constant":
            density, duty = of(pin)
            if density != 0 or duty != literal[1]:
                mismatches.append(f"{pin} is tied to {literal[1]} but has {density:g} {duty:g}")
    nets = {}
    for net, pins in wrapper.nets().items():
        values = [(pin, *of(pin), inverted) for pin, inverted in pins]
        seen = [(density, 1 - duty if inverted else duty) for _, density, duty, inverted in values]
        if not all(close(density, seen[0][0]) and close(duty, seen[0][1]) for density, duty in seen):
            mismatches.append(f"{', '.join(('~' if inverted else '') + pin for pin, _, _, inverted in values)} "
                              f"share net {net} but have "
                              f"{', '.join(f'{density:g} {duty:g}' for _, density, duty, _ in values)}")
        nets[net] = seen[0]
    if mismatches:
        raise Failure(f"{instance}: the activity does not follow the wiring of {wrapper.path.name}: "
                      + "; ".join(mismatches))
    return nets


def joint_states(rtl, wrapper, instance, port, nets):
    """{(MEN, WEN, REN): probability} on a clock edge, from the wiring and the nets' duties."""
    literals = [wrapper.pins[f"{port}_{enable}"] for enable in ENABLES]
    names = sorted({literal[1] for literal in literals if literal[0] == "net"})
    if len(names) == 0:
        assignments = [({}, 1.0)]
    elif len(names) == 1:
        duty = nets[names[0]][1]
        assignments = [({names[0]: 1}, duty), ({names[0]: 0}, 1 - duty)]
    elif len(names) == 2:
        first, second = net_order(rtl, wrapper, instance, names)
        first_duty, second_duty = nets[first][1], nets[second][1]
        if first_duty > second_duty + 1e-6:
            raise Failure(f"{instance}: {first} implies {second} in the RTL, but its duty {first_duty:g} exceeds "
                          f"{second_duty:g} in the activity")
        assignments = [({first: 1, second: 1}, first_duty),
                       ({first: 0, second: 1}, max(second_duty - first_duty, 0.0)),
                       ({first: 0, second: 0}, 1 - second_duty)]
    else:
        raise Failure(f"{instance}: {port} enables on {len(names)} nets, the joint state is not known")
    states = {}
    for values, probability in assignments:
        state = tuple(literal[1] if literal[0] == "constant" else values[literal[1]] ^ literal[2]
                      for literal in literals)
        states[state] = states.get(state, 0.0) + probability
    return states


def macro_power(level, rtl, wrapper, liberty, instance):
    """(accesses text, check's clock-pin W, joint clock-pin W) of one macro."""
    if instance.split(".")[-1] != wrapper.instance:
        raise Failure(f"{instance} ({wrapper.cell}) is not the instance {wrapper.instance} of {wrapper.path.name}")
    nets = net_activity(wrapper, instance, level.activity)
    accesses, check, joint = [], 0.0, 0.0
    for port in wrapper.ports():
        states = clock_states(liberty, wrapper.cell, port)
        if clock_states(level.check_liberty(wrapper.cell), wrapper.cell, port) != states:
            raise Failure(f"the Liberty that the power check read for {wrapper.cell} differs from the kit's "
                          f"{liberty} in the {port}_CLK energies")
        density = level.activity[f"{instance}.{port}_CLK"][0]
        duties = [level.activity[f"{instance}.{port}_{enable}"][1] for enable in ENABLES]
        joints = joint_states(rtl, wrapper, instance, port, nets)
        edges = density * level.window_s / 2
        for state, (rise, fall) in states.items():
            # the timer weighs each state by the product of the pins' own duties
            independent = math.prod(duty if bit else 1 - duty for bit, duty in zip(state, duties))
            check += (rise + fall) / 2 * 1e-12 * density * independent
            joint += (rise + fall) / 2 * 1e-12 * density * joints.get(state, 0.0)
        counts = [f"{joints[state] * edges:.0f} {ACCESS[state]}" for state in ACCESS if joints.get(state, 0) > 0]
        accesses.append(f"{port} {', '.join(counts) or 'none'}")
    return "; ".join(accesses), check, joint


def level_sram(level, rtl, wrappers, liberty):
    """[(instance, accesses, check mW, corrected mW)] of the level's SRAMs."""
    rows = []
    for instance, cell, internal_w, _, _, total_w in level.instances:
        if cell not in wrappers:
            if cell.startswith("RM_IHPSG13"):
                raise Failure(f"{level.name}: {instance} is a {cell}, which no wrapper in rtl/common holds")
            continue
        accesses, check, joint = macro_power(level, rtl, wrappers[cell], liberty(cell, level.corner), instance)
        if check > internal_w * (1 + 1e-6):
            raise Failure(f"{instance}: the clock-pin share {check * 1e3:.4f} mW computed for the check exceeds "
                          f"its internal power {internal_w * 1e3:.4f} mW in instances.tsv")
        # the check's clock-pin share out, the joint one in
        rows.append((instance, accesses, total_w * 1e3, (total_w - check + joint) * 1e3))
    if not rows:
        raise Failure(f"{level.folder}/power/instances.tsv: no SRAM instance")
    return rows


def main():
    parser = Arguments(description=__doc__)
    parser.add_argument("--lane", required=True, help="the lane's sign-off output folder")
    parser.add_argument("--top", required=True, help="the block's sign-off output folder")
    parser.add_argument("--limit", required=True, type=float, help="the block's power goal, mW")
    parser.add_argument("--liberty", help="the kit's SRAM Liberty folder, by default under $PDK_ROOT")
    parser.add_argument("--rtl", default=Path(__file__).resolve().parent.parent / "rtl", type=Path,
                        help="the RTL folder with common/hre_sram_*.sv")
    args = parser.parse_args()

    if args.liberty:
        kit = Path(args.liberty)
    elif os.environ.get("PDK_ROOT"):
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    else:
        raise Failure("no --liberty and no PDK_ROOT")

    def liberty(cell, corner):
        path = kit / f"{cell}_{corner}.lib"
        if not path.is_file():
            raise Failure(f"no kit Liberty {path}")
        return path

    # inputs
    wrappers = read_wrappers(args.rtl)
    lane, top = Level(args.lane), Level(args.top)
    if lane.corner != top.corner:
        raise Failure(f"the lane's power check ran at {lane.corner}, the block's at {top.corner}")

    # each level's figure is the sum of its instances, and the block's adds its lanes at the lane's figure
    lane_own = sum(row[5] for row in lane.instances) * 1e3
    if not close(lane_own, lane.power_mw):
        raise Failure(f"{lane.name}: power_mw {lane.power_mw:.4f} is not the sum {lane_own:.4f} of instances.tsv")
    count = sum(1 for row in top.instances if row[1] == lane.name)
    top_own = sum(row[5] for row in top.instances) * 1e3
    if count == 0:
        raise Failure(f"{top.name}: no instance of {lane.name} in instances.tsv")
    if not close(top_own + count * lane.power_mw, top.power_mw):
        raise Failure(f"{top.name}: power_mw {top.power_mw:.4f} is not its instances' {top_own:.4f} and {count} "
                      f"lanes at {lane.power_mw:.4f} from {lane.folder}")

    # SRAMs and totals
    rows = [(instance, level.name, accesses, check, corrected)
            for level in (lane, top)
            for instance, accesses, check, corrected in level_sram(level, args.rtl, wrappers, liberty)]
    lane_mw = lane.power_mw + sum(row[4] - row[3] for row in rows if row[1] == lane.name)
    top_own_mw = top_own + sum(row[4] - row[3] for row in rows if row[1] == top.name)
    block_mw = top_own_mw + count * lane_mw

    # report
    print(f"corner {lane.corner}, kit Liberty {kit}, windows {lane.window_s * 1e9:.3f} and "
          f"{top.window_s * 1e9:.3f} ns")
    table = [("instance", "level", "accesses (enabled edges)", "check mW", "corrected mW")]
    table += [(instance, level, accesses, f"{check:.3f}", f"{corrected:.3f}")
              for instance, level, accesses, check, corrected in rows]
    widths = [max(len(line[column]) for line in table) for column in range(5)]
    for line in table:
        print("  ".join(f"{line[column]:<{widths[column]}}" if column < 3 else f"{line[column]:>{widths[column]}}"
                        for column in range(5)))
    print(f"lane {lane.name}: check {lane.power_mw:.3f} mW, corrected {lane_mw:.3f} mW")
    print(f"block {top.name}: check {top.power_mw:.3f} mW, corrected {block_mw:.3f} mW "
          f"(own {top_own_mw:.3f} mW and {count} lanes at {lane_mw:.3f} mW)")
    verdict = "PASS" if block_mw <= args.limit else "FAIL"
    sign = "<=" if block_mw <= args.limit else ">"
    print(f"{verdict} sram power: block {block_mw:.2f} mW (check {top.power_mw:.2f} mW) {sign} {args.limit:g} mW")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL sram power: {failure}")
        sys.exit(1)
    except UnicodeDecodeError as error:
        print(f"FAIL sram power: a file is not text ({error})")
        sys.exit(1)
