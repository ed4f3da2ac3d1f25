#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_report.py
# IR drop excerpt of a sign-off run
# ----------------------------------------------------------------------------

import argparse
import csv
import json
import math
import re
import struct
import sys
import zlib
from pathlib import Path

RAILS = ["VDD", "VSS"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"

# Sign-off feeds a net at the boxes of ir/NET.tcl, which lie inside the die
# and so are not centred on the points of power.sources. The grid nodes in
# a box are the source, so a tap's current is what leaves them.
SUM_TOLERANCE = 0.01
MAP_BIN_UM = 10.0
MAP_SCALE = 2
WORST_POINTS = 10


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: {text!r} is not finite")
    return value


# ============================================================================
# Inputs
# ============================================================================

def load_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: not JSON ({error})")
    check = report.get("checks", {}).get("ir") if isinstance(report, dict) else None
    if not isinstance(check, dict):
        raise Unreadable(f"{path}: no ir check; run sign-off with the layout group")
    if check.get("status") not in ("pass", "fail", "open"):
        raise Unreadable(f"{path}: the ir check did not run ({check.get('status')}): "
                         + "; ".join(item.get("text", "") for item in check.get("items", [])))
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise Unreadable(f"{path}: no power_mw figure, so the workload power is not known")

    drops = {}
    for rail in RAILS:
        items = [item for item in check.get("items", []) if item.get("name") == f"drop/{rail}"]
        if len(items) != 1:
            raise Unreadable(f"{path}: {len(items)} items drop/{rail}, not one")
        item = items[0]
        match = re.fullmatch(rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+) \(({NUMBER}), ({NUMBER})\)",
                             item.get("text", ""))
        if not match:
            raise Unreadable(f"{path}: cannot read drop/{rail}: {item.get('text')!r}")
        drops[rail] = {"pct": float(match[1]), "limit": float(match[2]), "mv": float(match[3]),
                       "instance": match[4], "x": float(match[5]), "y": float(match[6]), "status": item.get("status")}
        if (drops[rail]["pct"] <= drops[rail]["limit"]) != (item.get("status") == "pass"):
            raise Unreadable(f"{path}: drop/{rail} is {item.get('status')} at {match[1]}% against {match[2]}%")

    notes = " ".join(check.get("notes", []))
    counts = {}
    for rail in RAILS:
        match = re.search(rf"\b{rail} at the (\d+) points of power\.sources", notes)
        if not match:
            raise Unreadable(f"{path}: the ir check's notes do not say that {rail} was fed at "
                             f"power.sources: {notes!r}")
        counts[rail] = int(match[1])
    return report, drops, float(power), counts


def load_units(run):
    path = run / "layout" / "final.def"
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                return int(match[1])
            if re.match(r"\s*(COMPONENTS|END\s+DESIGN)\b", line):
                break
    raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS line")


def load_sources(path, units):
    """[(layer, x0, y0, x1, y1)] in um, the boxes that sign-off fed"""
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    lines = [line for line in path.read_text().splitlines() if line.startswith("set ::so::sources ")]
    if len(lines) != 1:
        raise Unreadable(f"{path}: {len(lines)} lines set ::so::sources, not one")
    box = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
    rest = re.sub(box, "", lines[0])
    if re.fullmatch(r"set ::so::sources \[list\s*\]", rest) is None:
        raise Unreadable(f"{path}: cannot read ::so::sources: {lines[0][:200]!r}")
    return [(layer, *(int(value) / units for value in corners))
            for layer, *corners in re.findall(box, lines[0])]


def read_rows(path, header):
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        first = next(reader, None)
        if first != header:
            raise Unreadable(f"{path}: header {first!r}, not {header!r}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise Unreadable(f"{path}, line {line}: {len(row)} fields, not {len(header)}")
            yield line, row


def load_voltages(path, rail, volts):
    """{instance: (drop in mV, terminal, x, y)}, the worst terminal of each"""
    worst = {}
    for line, row in read_rows(path, VOLTAGE_HEADER):
        where = f"{path}, line {line}"
        name = row[0].replace("\\", "")
        if not name:
            raise Unreadable(f"{where}: no instance")
        x, y, value = (number(text, where) for text in row[3:6])
        drop = 1e3 * abs((volts if rail == "VDD" else 0.0) - value)
        if name not in worst or drop > worst[name][0]:
            worst[name] = (drop, row[1], x, y)
    if not worst:
        raise Unreadable(f"{path}: no rows")
    return worst


def tap_currents(path, sources, units):
    """[(mA, nodes)] per source box, from the segments that leave the box"""
    margin = 0.5 / units
    cache = {}

    def tap_of(node):
        if node not in cache:
            cache[node] = next((index for index, (layer, x0, y0, x1, y1) in enumerate(sources)
                                if node[0] == layer and x0 - margin <= node[1] <= x1 + margin
                                and y0 - margin <= node[2] <= y1 + margin), None)
        return cache[node]

    amps = [0.0] * len(sources)
    rows = 0
    for line, row in read_rows(path, CURRENT_HEADER):
        where = f"{path}, line {line}"
        one = (row[0], number(row[1], where), number(row[2], where))
        other = (row[3], number(row[4], where), number(row[5], where))
        current = number(row[6], where)
        rows += 1
        if tap_of(one) != tap_of(other):
            for node in (one, other):
                if tap_of(node) is not None:
                    amps[tap_of(node)] += abs(current)
    if not rows:
        raise Unreadable(f"{path}: no rows")

    nodes = [sum(1 for tap in cache.values() if tap == index) for index in range(len(sources))]
    for (layer, x0, y0, x1, y1), count in zip(sources, nodes):
        if not count:
            raise Unreadable(f"{path}: no {layer} node in the source box ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
    return [(1e3 * value, count) for value, count in zip(amps, nodes)]


# ============================================================================
# Figures
# ============================================================================


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(share):
    """Blue through green and yellow to red"""
    stops = [(0.0, (40, 40, 200)), (0.33, (40, 180, 80)), (0.66, (230, 210, 40)), (1.0, (220, 30, 30))]
    share = min(max(share, 0.0), 1.0)
    for (low, one), (high, other) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(one, other))
    return stops[-1][1]


def drop_map(path, voltages, taps, die):
    width, height = (math.ceil(size / MAP_BIN_UM) for size in die)
    bins = {}
    for drop, _, x, y in voltages.values():
        key = (min(int(x / MAP_BIN_UM), width - 1), min(int(y / MAP_BIN_UM), height - 1))
        bins[key] = max(bins.get(key, 0.0), drop)
    top = max(bins.values())
    pixels = []
    for row in range(height * MAP_SCALE):
        y = height - 1 - row // MAP_SCALE
        for column in range(width * MAP_SCALE):
            x = column // MAP_SCALE
            pixels.append(colour(bins[(x, y)] / top) if (x, y) in bins else (90, 90, 90))
    for _, x0, y0, x1, y1 in taps:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        cx, cy = int(x / MAP_BIN_UM) * MAP_SCALE, (height - 1 - min(int(y / MAP_BIN_UM), height - 1)) * MAP_SCALE
        for dx in range(-3, 4):
            for dy in range(-3, 4):
                if 0 <= cx + dx < width * MAP_SCALE and 0 <= cy + dy < height * MAP_SCALE:
                    pixels[(cy + dy) * width * MAP_SCALE + cx + dx] = (255, 255, 255)
    write_png(path, pixels, width * MAP_SCALE, height * MAP_SCALE)
    return top


# ============================================================================
# Excerpt
# ============================================================================

def simple_table(titles, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(titles, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{title:<{width}}" for title, width in zip(titles, widths)).rstrip(), rule]
    lines += [" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Writes the IR drop excerpt of a sign-off run.")
    parser.add_argument("run", type=Path, help="build/signoff/NAME, with report.json and ir/")
    parser.add_argument("--volts", type=float, default=1.2, help="VDD at the corner of the power run")
    parser.add_argument("--die", type=float, nargs=2, default=(2502.24, 1674.54), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", type=Path, help="default: RUN/ir_report.rst")
    args = parser.parse_args()
    out = args.out or args.run / "ir_report.rst"

    try:
        out.parent.mkdir(parents=True, exist_ok=True)
        report, drops, power, counts = load_report(args.run)
        units = load_units(args.run)
        drawn = power / args.volts
        taps, voltages, feeds, pictures = {}, {}, {}, {}
        for rail in RAILS:
            deck = args.run / "ir" / f"{rail}.tcl"
            taps[rail] = load_sources(deck, units)
            if len(taps[rail]) != counts[rail]:
                raise Unreadable(f"{deck}: {len(taps[rail])} source boxes, and report.json notes "
                                 f"{counts[rail]} points of power.sources")
            voltages[rail] = load_voltages(args.run / "ir" / f"{rail}.voltage.csv", rail, args.volts)
            stated = drops[rail]
            if stated["instance"] not in voltages[rail]:
                raise Unreadable(f"{rail}: the worst instance {stated['instance']} of report.json is not in its voltage file")
            found = voltages[rail][stated["instance"]][0]
            if abs(found - stated["mv"]) > max(0.006 * stated["mv"], 0.001):
                raise Unreadable(f"{rail}: {stated['instance']} drops {found:.4g} mV in its voltage file "
                                 f"and {stated['mv']:g} mV in report.json; check --volts")
            feeds[rail] = tap_currents(args.run / "ir" / f"{rail}.current.csv", taps[rail], units)

            # Tap sum against the drawn current
            total = sum(amps for amps, _ in feeds[rail])
            if abs(total - drawn) > SUM_TOLERANCE * drawn:
                raise Unreadable(f"{rail}: the taps of {rail}.current.csv sum to {total:.3f} mA, and "
                                 f"{power:.2f} mW at {args.volts:g} V draws {drawn:.3f} mA")

            picture = out.parent / f"ir_map_{rail}.png"
            pictures[rail] = (picture, drop_map(picture, voltages[rail], taps[rail], args.die))
    except (Unreadable, OSError, UnicodeDecodeError, csv.Error) as error:
        print(f"FAIL ir_report: {error}", file=sys.stderr)
        return 1

    lines = [
        f".. Generated by scripts/ir_report.py from {args.run}. Do not edit.",
        "",
        f"Static IR drop of sign-off run {report.get('name')}",
        "=" * len(f"Static IR drop of sign-off run {report.get('name')}"),
        "",
        f"The drop was solved by sign-off at the workload power of {power:.2f} mW, with",
        "each rail fed only at its taps of power.sources, the boxes of ir/VDD.tcl and",
        "ir/VSS.tcl. A tap's current is the sum over the segments of ir/NET.current.csv",
        "that leave the grid nodes inside its box.",
        "Drops count from the rail's own supply level, VDD from "
        f"{args.volts:g} V and VSS from 0 V.",
        "",
        "Table 1. Drop per rail.",
        "",
    ]
    lines += simple_table(["Rail", "Drop (%)", "Drop (mV)", "Limit (%)", "Worst instance", "x (um)", "y (um)", "Verdict"],
                          [[rail, f"{drops[rail]['pct']:.4g}", f"{drops[rail]['mv']:.3g}", f"{drops[rail]['limit']:g}",
                            f"``{drops[rail]['instance']}``", f"{drops[rail]['x']:.1f}", f"{drops[rail]['y']:.1f}",
                            "met" if drops[rail]["status"] == "pass" else "not met"] for rail in RAILS])
    number = 1
    for rail in RAILS:
        number += 1
        worst = sorted(voltages[rail].items(), key=lambda entry: -entry[1][0])[:WORST_POINTS]
        lines += ["", f"Table {number}. Worst {WORST_POINTS} instances of {rail}, fill and decap cells included.", ""]
        lines += simple_table(["Instance", "Pin", "x (um)", "y (um)", "Drop (mV)"],
                              [[f"``{name}``", terminal, f"{x:.1f}", f"{y:.1f}", f"{drop:.3f}"]
                               for name, (drop, terminal, x, y) in worst])
    for rail in RAILS:
        number += 1
        total = sum(amps for amps, _ in feeds[rail])
        lines += ["", f"Table {number}. Feed taps of {rail}, {total:.2f} mA in all against "
                  f"{drawn:.2f} mA drawn at {args.volts:g} V.", ""]
        lines += simple_table(["Tap", "Layer", "x (um)", "y (um)", "Nodes", "Current (mA)"],
                              [[index + 1, layer, f"{x0:.3f} to {x1:.3f}", f"{y0:.2f} to {y1:.2f}", count,
                                f"{amps:.3f}"]
                               for index, ((layer, x0, y0, x1, y1), (amps, count))
                               in enumerate(zip(taps[rail], feeds[rail]))])
    figure = 0
    for rail in RAILS:
        figure += 1
        picture, top = pictures[rail]
        lines += ["", f".. figure:: {picture.name}", "",
                  f"   Figure {figure}. {rail} drop in {MAP_BIN_UM:g} um bins, from blue at 0 to red at "
                  f"{top:.2f} mV. Grey bins hold no cell pin, and white squares mark the taps."]
    out.write_text("\n".join(lines) + "\n")
    print(f"ir_report: {out}, " + ", ".join(f"{rail} {drops[rail]['pct']:.4g}%" for rail in RAILS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
