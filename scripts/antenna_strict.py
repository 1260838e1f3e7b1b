#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DECK_NAME = "IHP SG13G2 antenna deck, strict (a diode counts only where it joins on the same layer)"


class Unchecked(Exception):
    pass


def work_folder(path):
    real = os.path.realpath(path)
    repository = os.path.realpath(REPOSITORY)
    build = os.path.realpath(os.path.join(REPOSITORY, "build"))
    if os.path.commonpath([real, repository]) == repository and os.path.commonpath([real, build]) != build:
        raise Unchecked(f"{path} lies in the repository outside build/, so the deck copy is not written there")
    os.makedirs(path, exist_ok=True)
    return path


def strict_deck(folder):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise Unchecked("PDK_ROOT is not set")
    decks = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    kit_deck = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(kit_deck):
        raise Unchecked(f"the kit's antenna deck {kit_deck} is missing")

    # the diode flag is forced to 0 and each layer's ratio drops to 0 where a diode is joined at that layer,
    # so a diode that only a higher metal reaches no longer protects the lower layers
    edit = ("s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; "
            "s/area(#{var})/area(d) > 0.16 ? 0 : &/")
    result = subprocess.run(["sed", "-e", edit, "-e", f"s|^ *script_dir = .*|script_dir = '{decks}'|", kit_deck],
                            capture_output=True, text=True)
    if result.returncode:
        raise Unchecked(f"sed on the kit's antenna deck: {result.stderr.strip()}")
    text = result.stdout
    expected = ["put('has_diode', 0)", '{ "d" => diode, var =>', "area(d) > 0.16 ? 0 : area(#{var})",
                f"script_dir = '{decks}'"]
    missing = [piece for piece in expected if piece not in text]
    if missing:
        raise Unchecked(f"the kit's antenna deck did not take the edit ({'; '.join(missing)} not found)")

    path = os.path.join(folder, "antenna_strict.drc")
    with open(path, "w") as deck:
        deck.write(text)
    return path, text


def deck_rules(text):
    names = {"met": [], "via": []}
    ratios = {}
    for kind, layer, tag in re.findall(r"(met|via)_name: '(\w+)',\s*ratio: \"(\w+)\"", text):
        names[kind].append(layer)
        ratios[layer] = tag
    rules = {}
    for rule in re.findall(r"\.output\('(Ant\.\w+)'", text):
        rules[rule] = None
    for prefix, kind in re.findall(r"\.output\(\"(Ant\.\w)_#\{(met|via)_name\}\"", text):
        for layer in names[kind]:
            rules[f"{prefix}_{layer}"] = ratios[layer]
    if not ratios or not rules:
        raise Unchecked("no rule found in the strict deck")
    return rules


def category_names(element, prefix=""):
    names = {}
    for category in element.findall("category"):
        name = prefix + (category.findtext("name") or "")
        names[name] = category.findtext("description") or ""
        inner = category.find("categories")
        if inner is not None:
            names.update(category_names(inner, name + "."))
    return names


def read_report(path, top, rules):
    if not os.path.isfile(path):
        raise Unchecked(f"no report {path}")
    try:
        tree = ElementTree.parse(path)
    except ElementTree.ParseError as error:
        raise Unchecked(f"report {path} cannot be parsed: {error}")
    root = tree.getroot()
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise Unchecked(f"report {path} is not a KLayout report database")
    if root.findtext("top-cell") != top:
        raise Unchecked(f"report {path} is on top cell {root.findtext('top-cell')}, not {top}")

    categories = category_names(root.find("categories"))
    absent = [rule for rule in rules if rule not in categories]
    if absent:
        raise Unchecked(f"report {path} lacks the rules {' '.join(absent)}, so the deck did not finish")

    markers = Counter()
    largest = {}
    for item in root.find("items").findall("item"):
        parts = re.findall(r"'([^']*)'|([^.']+)", item.findtext("category") or "")
        rule = ".".join(quoted or plain for quoted, plain in parts)
        if rule not in categories:
            raise Unchecked(f"report {path} has a marker of an unknown rule {item.findtext('category')}")
        markers[rule] += 1
        tag = rules.get(rule)
        if not tag:
            continue
        values = {}
        for value in item.iter("value"):
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", (value.text or "").strip())
            if match:
                values[match.group(1)] = float(match.group(2))
        if tag not in values:
            raise Unchecked(f"a marker of {rule} in {path} gives no {tag}")
        largest[rule] = max(largest.get(rule, 0.0), values[tag])
    return categories, markers, largest


def main():
    parser = argparse.ArgumentParser(description="runs a strict copy of the kit's antenna deck on a GDS")
    parser.add_argument("gds")
    parser.add_argument("top", help="top cell")
    parser.add_argument("report", help="report database (.lyrdb) to write")
    parser.add_argument("--work", help="build folder for the deck copy and the log (default build/antenna/TOP)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--time-limit", type=float, default=60, help="minutes")
    args = parser.parse_args()

    start = time.time()
    try:
        if not os.path.isfile(args.gds):
            raise Unchecked(f"no layout {args.gds}")
        if not shutil.which("klayout"):
            raise Unchecked("klayout is not on the path")
        folder = work_folder(args.work or os.path.join(REPOSITORY, "build", "antenna", args.top))
        deck, text = strict_deck(folder)
        rules = deck_rules(text)

        if os.path.exists(args.report):
            os.remove(args.report)
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        log = os.path.join(folder, "antenna_strict.log")
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                   "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(args.report)}",
                   "-rd", f"threads={args.threads}", "-rd", f"log={log}"]
        print(" ".join(command), flush=True)
        with open(os.path.join(folder, "antenna_strict.out"), "w") as output:
            try:
                run = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.time_limit * 60)
            except subprocess.TimeoutExpired:
                raise Unchecked(f"the deck did not finish within {args.time_limit:g} minutes")
        if run.returncode:
            raise Unchecked(f"klayout stopped with exit {run.returncode} (see {output.name})")

        categories, markers, largest = read_report(args.report, args.top, rules)
    except Unchecked as error:
        print(f"FAIL antenna not checked: {error}")
        return 1
    minutes = (time.time() - start) / 60

    print(f"{DECK_NAME} on {args.top} ({args.gds}), report {args.report}, {minutes:.1f} min")
    print(f"{'rule':<18} {'markers':>7} {'largest ratio':>13}  limit")
    for rule in categories:
        limit = re.search(r"[:=] *([0-9.]+?)\.?$", categories[rule].strip())
        ratio = f"{largest[rule]:.1f}" if rule in largest else "-"
        print(f"{rule:<18} {markers[rule]:>7} {ratio:>13}  {limit.group(1) if limit else '-'}")
    total = sum(markers.values())
    if total:
        worst = max(largest, key=largest.get) if largest else None
        figure = f", largest ratio {largest[worst]:.1f} ({worst})" if worst else ""
        print(f"MARKERS antenna strict: {total} markers in {len(markers)} rules{figure}")
        return 2
    print("CLEAN antenna strict: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
