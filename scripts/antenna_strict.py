#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_strict.py
# Markers of the strict antenna deck, with their instances
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

TOLERATED = 220.0
METAL_LIMIT = 200.0
GRID_UM = 20.0

METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_RATIOS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")
GEOMETRY = re.compile(r"(polygon|box|edge|edge-pair|path): \((.*)\)( .*)?")
TAGGED = re.compile(rf"\[#?(\w+)\] (float|int): ({NUMBER}|nan|inf|-inf)")
TRANS = re.compile(rf"([rm])({NUMBER}) \*({NUMBER}) ({NUMBER}),({NUMBER})")
LIMIT = re.compile(rf"= ({NUMBER})\.?$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unreadable(Exception):
    pass


# ============================================================================
# Report database
# ============================================================================

def text_of(element, tag, where):
    child = element.find(tag)
    if child is None:
        raise Unreadable(f"{where}: no <{tag}>")
    return (child.text or "").strip()


def unquote(name):
    # Names with dots are written in single quotes
    if len(name) >= 2 and name[0] == name[-1] == "'":
        return name[1:-1].replace("\\'", "'")
    return name


def parse_trans(text, where):
    match = TRANS.fullmatch(text.strip())
    if not match:
        raise Unreadable(f"{where}: cannot read the transformation {text!r}")
    kind, angle, scale, dx, dy = match.groups()
    return (kind == "m", math.radians(float(angle)), float(scale), float(dx), float(dy))


def apply_trans(trans, x, y):
    # A mirror at angle a is the mirror at the x axis turned by 2a
    mirror, angle, scale, dx, dy = trans
    if mirror:
        y, angle = -y, 2 * angle
    cos, sin = math.cos(angle), math.sin(angle)
    return (scale * (cos * x - sin * y) + dx, scale * (sin * x + cos * y) + dy)


def read_report(path):
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Unreadable(f"{path}: not a report database ({error})")
    if root.tag != "report-database":
        raise Unreadable(f"{path}: root <{root.tag}>, not <report-database>")
    top = text_of(root, "top-cell", path)
    if not top:
        raise Unreadable(f"{path}: no top cell")
    for section in ("categories", "cells", "items"):
        if root.find(section) is None:
            raise Unreadable(f"{path}: no <{section}> section")

    # Rules and their limits
    categories = {}
    for category in root.find("categories").iter("category"):
        categories[text_of(category, "name", path)] = text_of(category, "description", path)
    if not categories:
        raise Unreadable(f"{path}: no categories, so the deck wrote no rule")
    limits = {}
    for layer in METAL_RATIOS:
        rule = f"Ant.b_{layer}"
        limits[rule] = rule_limit(categories, rule, path)
        if limits[rule] != METAL_LIMIT:
            raise Unreadable(f"{path}: {rule} holds to {limits[rule]:g}, and the tolerance of "
                             f"{TOLERATED:g} is set against a limit of {METAL_LIMIT:g}")
    for layer in VIA_RATIOS:
        rule = f"Ant.d_{layer}"
        limits[rule] = rule_limit(categories, rule, path)

    # Cells
    references = {}
    for cell in root.find("cells").findall("cell"):
        name = text_of(cell, "name", path)
        variant = text_of(cell, "variant", path)
        refs = cell.find("references")
        found = [] if refs is None else refs.findall("ref")
        parent = None
        if found:
            parent = (unquote(text_of(found[0], "parent", path)),
                      parse_trans(text_of(found[0], "trans", path), f"{path}: cell {name}"))
        references[f"{name}:{variant}" if variant else name] = parent
    if top not in references:
        raise Unreadable(f"{path}: the top cell {top} is not among the cells")

    # Markers
    markers = []
    for number, item in enumerate(root.find("items").findall("item"), 1):
        where = f"{path}: item {number}"
        rule = unquote(text_of(item, "category", where))
        if rule not in categories:
            raise Unreadable(f"{where}: category {rule!r} is not declared")
        cell = unquote(text_of(item, "cell", where))
        if cell not in references:
            raise Unreadable(f"{where}: cell {cell!r} is not declared")
        centre, values = None, {}
        values_element = item.find("values")
        if values_element is None:
            raise Unreadable(f"{where}: no values")
        for value in values_element.findall("value"):
            text = (value.text or "").strip()
            geometry = GEOMETRY.fullmatch(text)
            tagged = TAGGED.fullmatch(text)
            if geometry:
                points = [(float(x), float(y)) for x, y in POINT.findall(geometry.group(2))]
                if not points or centre is not None:
                    raise Unreadable(f"{where}: cannot read {text[:80]!r} as its one marker shape")
                xs, ys = zip(*points)
                centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            elif tagged:
                values[tagged.group(1)] = float(tagged.group(3))
            else:
                raise Unreadable(f"{where}: cannot read the value {text[:80]!r}")
        if centre is None:
            raise Unreadable(f"{where}: no marker shape")
        x, y = to_top(references, cell, centre, top, where)
        markers.append({"rule": rule, "cell": cell, "x": x, "y": y, "values": values,
                        "limit": limits.get(rule)})
    return top, markers


def rule_limit(categories, rule, path):
    if rule not in categories:
        raise Unreadable(f"{path}: no category {rule}, so the deck did not run that rule")
    match = LIMIT.search(categories[rule])
    if not match:
        raise Unreadable(f"{path}: cannot read the limit of {rule} from {categories[rule]!r}")
    return float(match.group(1))


def to_top(references, cell, point, top, where):
    # The report keeps one placement of each cell, whatever its count
    seen = set()
    while cell != top:
        if cell in seen or references.get(cell) is None:
            raise Unreadable(f"{where}: cell {cell} has no placement that leads to {top}")
        seen.add(cell)
        cell, trans = references[cell]
        point = apply_trans(trans, *point)
    return point


# ============================================================================
# Placement
# ============================================================================

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise Unreadable(f"{path}: no such file")
        macro = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                if len(words) < 4 or words[2] != "BY":
                    raise Unreadable(f"{path}: cannot read the size of {macro}: {line.strip()!r}")
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words == ["END", macro]:
                macro = None
    if not sizes:
        raise Unreadable("the LEF files hold no macro with a size")
    return sizes


def read_def(path, sizes):
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    text = path.read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")

    # Outlines
    instances = []
    statements = [part.split() for part in section.group(2).split(";") if part.strip()]
    for words in statements:
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: cannot read the component {' '.join(words)[:120]!r}")
        name, master = words[1], words[2]
        placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if not placed:
            continue
        at = placed[0]
        if len(words) < at + 6 or words[at + 1] != "(" or words[at + 4] != ")" or words[at + 5] not in ORIENTATIONS:
            raise Unreadable(f"{path}: cannot read the placement of {name}")
        if master not in sizes:
            raise Unreadable(f"{path}: {name} is a {master}, which no LEF file gives a size")
        width, height = sizes[master]
        if words[at + 5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(words[at + 2]) / scale, float(words[at + 3]) / scale
        instances.append((name, master, x, y, x + width, y + height))
    if len(statements) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(statements)} components, and the section header says {section.group(1)}")
    return instances


class Placement:
    def __init__(self, instances):
        self.grid = defaultdict(list)
        self.count = Counter(master for _, master, *_ in instances)
        for instance in instances:
            _, _, x1, y1, x2, y2 = instance
            for i in range(math.floor(x1 / GRID_UM), math.floor(x2 / GRID_UM) + 1):
                for j in range(math.floor(y1 / GRID_UM), math.floor(y2 / GRID_UM) + 1):
                    self.grid[(i, j)].append(instance)

    def at(self, x, y):
        return [instance for instance in self.grid[(math.floor(x / GRID_UM), math.floor(y / GRID_UM))]
                if instance[2] <= x <= instance[4] and instance[3] <= y <= instance[5]]


# ============================================================================
# Listing
# ============================================================================

def judge(marker):
    family, _, layer = marker["rule"].partition("_")
    values = marker["values"]
    if family in ("Ant.b", "Ant.e") and layer in METAL_RATIOS:
        tag = METAL_RATIOS[layer]
        if tag not in values or not math.isfinite(values[tag]):
            return "unread", f"no {tag} in the item"
        if values[tag] > TOLERATED:
            return "above", f"{tag} {values[tag]:.2f}, above {TOLERATED:g}"
        return "stands", f"{tag} {values[tag]:.2f}, stands (at most {TOLERATED:g})"
    if family in ("Ant.d", "Ant.f") and layer in VIA_RATIOS:
        # The tolerance is for the metal limit; a via ratio has none
        tag = VIA_RATIOS[layer]
        if tag not in values or not math.isfinite(values[tag]):
            return "unread", f"no {tag} in the item"
        limit = f" {marker['limit']:g}" if marker["limit"] is not None else ""
        return "via", f"{tag} {values[tag]:.2f}, over the via limit{limit}"
    return "unread", "the rule carries no ratio"


def locate(marker, placement, top):
    words = []
    if marker["cell"] != top:
        words.append(f"in cell {marker['cell']} (the report places it once)")
    if placement is None:
        return words
    found = placement.at(marker["x"], marker["y"])
    if not found:
        words.append("in no instance")
    for name, master, *_ in found:
        if marker["cell"] != top and placement.count[master] > 1:
            words.append(f"in {name} ({master}, one of {placement.count[master]})")
        else:
            words.append(f"in {name} ({master})")
    return words


def main():
    parser = argparse.ArgumentParser(description="Lists the markers of the strict antenna deck.")
    parser.add_argument("report", type=Path, help="report database (.lyrdb) of the deck")
    parser.add_argument("--def", dest="def_file", type=Path, help="placed DEF of the layout")
    parser.add_argument("--lef", type=Path, nargs="+", default=[], help="LEF files with the macro sizes")
    args = parser.parse_args()

    try:
        if args.def_file and not args.lef:
            raise Unreadable("--def needs --lef for the macro sizes")
        top, markers = read_report(args.report)
        placement = Placement(read_def(args.def_file, read_lef_sizes(args.lef))) if args.def_file else None
    except (Unreadable, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL antenna_strict: {error}")
        return 1

    verdicts = Counter()
    for marker in markers:
        verdict, text = judge(marker)
        verdicts[verdict] += 1
        where = locate(marker, placement, top)
        print(f"{marker['rule']} at ({marker['x']:.3f}, {marker['y']:.3f}) um: {text}"
              + "".join(f", {word}" for word in where))

    # Verdict
    summary = f"antenna_strict: {len(markers)} markers, {verdicts['above']} above {TOLERATED:g}"
    if verdicts["via"]:
        summary += f", {verdicts['via']} over the via limit"
    if verdicts["unread"]:
        summary += f", {verdicts['unread']} without a ratio"
    print(summary)
    return 0 if verdicts["above"] + verdicts["via"] + verdicts["unread"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
