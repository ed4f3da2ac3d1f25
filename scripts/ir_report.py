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
import tomllib
import zlib
from pathlib import Path

RAILS = ["VDD", "VSS"]
TAPS_PER_RAIL = 10
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"

# A tap is taken as the square of a trunk's width around its point, as
# sign-off places it, and its current as what leaves that square
TAP_HALF_UM = 10.0
TAP_REACH_UM = 50.0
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
    for rail in RAILS:
        if f"{rail} at the {TAPS_PER_RAIL} points of power.sources" not in notes:
            raise Unreadable(f"{path}: the ir check's notes do not say that {rail} was fed at its "
                             f"{TAPS_PER_RAIL} power.sources: {notes!r}")
    return report, drops, float(power)


def load_taps(config):
    if not config.is_file():
        raise Unreadable(f"{config}: no such file")
    with open(config, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    taps = {}
    for rail in RAILS:
        points = sources.get(rail)
        if not isinstance(points, list) or len(points) != TAPS_PER_RAIL:
            raise Unreadable(f"{config}: power.sources.{rail} does not hold {TAPS_PER_RAIL} taps")
        for point in points:
            if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                    and all(isinstance(value, (int, float)) for value in point[1:])):
                raise Unreadable(f"{config}: power.sources.{rail} holds {point!r}, not [layer, x, y]")
        taps[rail] = [(layer, float(x), float(y)) for layer, x, y in points]
    return taps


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


def load_segments(path):
    segments = []
    for line, row in read_rows(path, CURRENT_HEADER):
        where = f"{path}, line {line}"
        segments.append(((row[0], number(row[1], where), number(row[2], where)),
                         (row[3], number(row[4], where), number(row[5], where)),
                         number(row[6], where)))
    if not segments:
        raise Unreadable(f"{path}: no rows")
    return segments


# ============================================================================
# Figures
# ============================================================================

def tap_currents(taps, segments, source):
    by_layer = {}
    for segment in segments:
        for node in segment[:2]:
            by_layer.setdefault(node[0], set()).add(node)
    found = []
    for layer, x, y in taps:
        nodes = by_layer.get(layer)
        if not nodes:
            raise Unreadable(f"{source}: no node on {layer}")
        inside = {node for node in nodes if abs(node[1] - x) <= TAP_HALF_UM and abs(node[2] - y) <= TAP_HALF_UM}
        nearest = min(nodes, key=lambda node: math.hypot(node[1] - x, node[2] - y))
        distance = math.hypot(nearest[1] - x, nearest[2] - y)
        if distance > TAP_REACH_UM:
            raise Unreadable(f"{source}: the tap at {layer} ({x}, {y}) has no node within {TAP_REACH_UM} um")
        inside = inside or {nearest}
        amps = sum(abs(current) for one, other, current in segments if (one in inside) != (other in inside))
        found.append((layer, x, y, distance, 1e3 * amps))
    return found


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
    for _, x, y in taps:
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
    parser.add_argument("--config", type=Path, default=Path("signoff/wrangel_ras.toml"))
    parser.add_argument("--volts", type=float, default=1.2, help="VDD at the corner of the power run")
    parser.add_argument("--die", type=float, nargs=2, default=(2502.24, 1674.54), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", type=Path, help="default: RUN/ir_report.rst")
    args = parser.parse_args()
    out = args.out or args.run / "ir_report.rst"

    try:
        report, drops, power = load_report(args.run)
        taps = load_taps(args.config)
        voltages, feeds, pictures = {}, {}, {}
        for rail in RAILS:
            voltages[rail] = load_voltages(args.run / "ir" / f"{rail}.voltage.csv", rail, args.volts)
            stated = drops[rail]
            if stated["instance"] not in voltages[rail]:
                raise Unreadable(f"{rail}: the worst instance {stated['instance']} of report.json is not in its voltage file")
            found = voltages[rail][stated["instance"]][0]
            if abs(found - stated["mv"]) > max(0.006 * stated["mv"], 0.001):
                raise Unreadable(f"{rail}: {stated['instance']} drops {found:.4g} mV in its voltage file "
                                 f"and {stated['mv']:g} mV in report.json; check --volts")
            segments = load_segments(args.run / "ir" / f"{rail}.current.csv")
            feeds[rail] = tap_currents(taps[rail], segments, f"{rail}.current.csv")
            picture = out.parent / f"ir_map_{rail}.png"
            pictures[rail] = (picture, drop_map(picture, voltages[rail], taps[rail], args.die))
    except Unreadable as error:
        print(f"ir_report: FAIL {error}", file=sys.stderr)
        return 1

    lines = [
        f".. Generated by scripts/ir_report.py from {args.run}. Do not edit.",
        "",
        f"Static IR drop of sign-off run {report.get('name')}",
        "=" * len(f"Static IR drop of sign-off run {report.get('name')}"),
        "",
        f"The drop was solved by sign-off at the workload power of {power:.2f} mW, with",
        f"each rail fed only at its {TAPS_PER_RAIL} taps of power.sources ({args.config}).",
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
        total = sum(feed[4] for feed in feeds[rail])
        lines += ["", f"Table {number}. Feed taps of {rail}, {total:.2f} mA in all against "
                  f"{power / args.volts:.2f} mA drawn at {args.volts:g} V.", ""]
        lines += simple_table(["Tap", "Layer", "x (um)", "y (um)", "Nearest node (um)", "Current (mA)"],
                              [[index + 1, layer, f"{x:.2f}", f"{y:.2f}", f"{distance:.2f}", f"{amps:.3f}"]
                               for index, (layer, x, y, distance, amps) in enumerate(feeds[rail])])
    figure = 0
    for rail in RAILS:
        figure += 1
        picture, top = pictures[rail]
        lines += ["", f".. figure:: {picture.name}", "",
                  f"   Figure {figure}. {rail} drop in {MAP_BIN_UM:g} um bins, from blue at 0 to red at "
                  f"{top:.2f} mV. Grey bins hold no cell pin, and white squares mark the taps."]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"ir_report: {out}, " + ", ".join(f"{rail} {drops[rail]['pct']:.4g}%" for rail in RAILS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
