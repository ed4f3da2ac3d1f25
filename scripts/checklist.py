#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# checklist.py
# Specification targets against a sign-off run
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import json
import math
import re
import subprocess
import sys
import textwrap
from pathlib import Path

MODES                = ["func", "shift"]
CORNERS              = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
RAILS                = ["VDD", "VSS"]
IR_LIMIT_PCT         = 1.6
DIE_UM               = (2502.24, 1674.54)
CORE_UM              = (2478.24, 1651.86)
OUTLINE_TOLERANCE_UM = 0.005
MAX_UTILIZATION_PCT  = 70.0
SCAN_CHAINS          = 8
RESET_OUTPUTS        = 15
SKEW_LIMIT_NS        = {"core_clk": 0.43, "ahb_hclk": 0.83, "tap_tck": 0.6}
MACRO_LEAD_NS        = (0.7, 1.5)
SRAMS                = 10
DIODE_REACH_UM       = 20.0
ANTENNA_TOLERATED    = 220.0
ANTENNA_METAL_LIMIT  = 200.0

# Kinds of the electrical check: item prefix, target and unit of its figures
ELECTRICAL = [
    ("slew",        "Max slew",        "ns"),
    ("capacitance", "Max capacitance", "fF"),
    ("fanout",      "Max fanout",      ""),
]

# Rules of the kit's density deck, and the fill rules of the main deck
DENSITY_RULE = re.compile(r"^(AFil\.g\d?|GFil\.g|M\d\.[jk]|TM[12]\.[cd]|LBE\.i|DEN\.BND\.\d|\w*Fil\.\w+)$")

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class Malformed(Exception):
    pass


# ============================================================================
# Sign-off report
# ============================================================================

def load_report(path):
    if not path.is_file():
        raise Malformed(f"{path}: no such file")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Malformed(f"{path}: not JSON ({error})")
    if not isinstance(report, dict):
        raise Malformed(f"{path}: not an object")
    for key, kind in (("name", str), ("verdict", str), ("checks", dict), ("figures", dict), ("not_run", list)):
        if not isinstance(report.get(key), kind):
            raise Malformed(f"{path}: '{key}' is missing or not a {kind.__name__}")
    if report.get("early"):
        raise Malformed(f"{path}: an early run judges no layout")
    if report["verdict"] not in ("PASS", "OPEN", "PARTIAL", "FAIL"):
        raise Malformed(f"{path}: unknown verdict {report['verdict']!r}")
    for name, check in report["checks"].items():
        if not isinstance(check, dict) or check.get("status") not in ("pass", "fail", "error", "open", "n/a"):
            raise Malformed(f"{path}: check {name} has no known status")
        if not isinstance(check.get("items"), list):
            raise Malformed(f"{path}: check {name} has no item list")
        for item in check["items"]:
            if not (isinstance(item, dict) and isinstance(item.get("name"), str)
                    and item.get("status") in ("pass", "fail", "error") and isinstance(item.get("text"), str)):
                raise Malformed(f"{path}: check {name} has an item without name, status and text: {item!r}")
    for name, value in report["figures"].items():
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise Malformed(f"{path}: figure {name} is not a number: {value!r}")
    return report


def item_of(report, check, name):
    """The item, or None where the check did not run or has no such item."""
    found = report["checks"].get(check)
    if found is None:
        return None
    for item in found["items"]:
        if item["name"] == name:
            return item
    return None


def leading_number(item, unit, where):
    match = re.match(rf"\s*({NUMBER})\s*{re.escape(unit)}", item["text"])
    if not match:
        raise Malformed(f"{where}: cannot read a value in {unit} from {item['text']!r}")
    return float(match.group(1))


# ============================================================================
# Pending list
# ============================================================================

def load_pending(path):
    if not path.is_file():
        raise Malformed(f"{path}: no such file")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.match(r"^(\S+)\s+(\S.*)$", line)
        if not match or any(not part for part in match.group(1).split(":", 2)):
            raise Malformed(f"{path}:{number}: not a key and a reason: {line!r}")
        rows.append((match.group(1), match.group(2).rstrip()))
    return rows


def causes(row, name, pending):
    """The pending rows that cover a target, as signoff matches NAME:CHECK:ITEM"""
    found = []
    for key, reason in pending:
        parts = key.split(":", 2)
        if row.items is None:
            if key == row.key:
                found.append((key, reason))
            continue
        if len(parts) == 1:
            continue
        if not (fnmatch.fnmatchcase(name, parts[0]) or fnmatch.fnmatchcase(name, parts[0] + "-*")):
            continue
        if not fnmatch.fnmatchcase(row.key, parts[1]):
            continue
        if len(parts) == 3 and not any(fnmatch.fnmatchcase(item, parts[2]) for item in row.items):
            continue
        found.append((key, reason))
    return found


# ============================================================================
# Own checks
# ============================================================================

def read_log(path):
    if not path.is_file():
        raise Malformed(f"{path}: no such file")
    return path.read_text(errors="replace").splitlines()


def check_layout_items(path):
    lines = read_log(path)
    if any(line.startswith("Applying the faults") for line in lines):
        raise Malformed(f"{path}: a run with planted faults")
    items = {}
    verdict = None
    for line in lines:
        if line.startswith(("pass ", "FAIL ")):
            match = re.match(r"^(pass|FAIL) (\w+): (.*)$", line)
            if not match:
                raise Malformed(f"{path}: unreadable line {line!r}")
            items.setdefault(match.group(2), []).append((match.group(1) == "pass", match.group(3)))
        elif line.startswith("check_layout:"):
            if not re.match(r"^check_layout: (all passed|\d+ failed)$", line):
                raise Malformed(f"{path}: unreadable line {line!r}")
            verdict = line
    if verdict is None:
        raise Malformed(f"{path}: check_layout did not finish")
    failed = sum(not ok for found in items.values() for ok, _ in found)
    if verdict != ("check_layout: all passed" if failed == 0 else f"check_layout: {failed} failed"):
        raise Malformed(f"{path}: {failed} FAIL lines, but the log ends {verdict!r}")
    return items


def strict_antenna(path):
    """None where the strict deck has not run, else its verdict counts and markers"""
    if not path.is_file():
        return None
    lines = [line for line in read_log(path) if line.strip()]
    failed = [line for line in lines if line.startswith("FAIL antenna_strict:")]
    if failed:
        raise Malformed(f"{path}: {failed[0]}")
    if not lines or not lines[-1].startswith("antenna_strict:"):
        raise Malformed(f"{path}: no antenna_strict verdict line, so the listing did not finish")
    verdict = re.fullmatch(rf"antenna_strict: (\d+) markers, (\d+) above ({NUMBER})"
                           r"(?:, (\d+) over the via limit)?(?:, (\d+) without a ratio)?", lines[-1].rstrip())
    if not verdict:
        raise Malformed(f"{path}: cannot read the antenna_strict verdict {lines[-1]!r}")
    if float(verdict.group(3)) != ANTENNA_TOLERATED:
        raise Malformed(f"{path}: antenna_strict judged against {verdict.group(3)}, "
                        f"the specification tolerates {ANTENNA_TOLERATED:g}")
    counts = {"markers": int(verdict.group(1)), "above": int(verdict.group(2)),
              "via": int(verdict.group(4) or 0), "unread": int(verdict.group(5) or 0)}

    # Markers
    markers = []
    for line in lines[:-1]:
        match = re.fullmatch(rf"(\S+) at \({NUMBER}, {NUMBER}\) um: (.+)", line.rstrip())
        ratio = match and re.fullmatch(rf"(\w+) ({NUMBER}), (stands \(at most ({NUMBER})\)|above ({NUMBER})"
                                       rf"|over the via limit(?: {NUMBER})?)((?:, in .+)?)", match.group(2))
        bare = match and re.fullmatch(r"(?:no \w+ in the item|the rule carries no ratio)((?:, in .+)?)", match.group(2))
        if ratio:
            value = float(ratio.group(2))
            kind = {"stands": "stands", "above": "above", "over": "via"}[ratio.group(3).split()[0]]
            bound = ratio.group(4) or ratio.group(5)
            if bound is not None and float(bound) != ANTENNA_TOLERATED:
                raise Malformed(f"{path}: a marker judged against {bound}: {line!r}")

            # Ratios are printed rounded, so one just above the tolerance may print as equal to it
            if (kind == "stands" and value > ANTENNA_TOLERATED) or (kind == "above" and value < ANTENNA_TOLERATED):
                raise Malformed(f"{path}: a marker judged {kind}: {line!r}")
            places = ratio.group(6)
        elif bare:
            kind, value, places = "unread", None, bare.group(1)
        else:
            raise Malformed(f"{path}: unreadable line {line!r}")

        # Instances under the marker
        instances = []
        for place in places[len(", in "):].split(", in ") if places else []:
            if place.startswith("cell ") or place == "no instance":
                continue
            found = re.fullmatch(r"(\S+) \(\S+?(?:, one of \d+)?\)", place)
            if not found:
                raise Malformed(f"{path}: cannot read the instance {place!r} in {line!r}")
            instances.append(found.group(1))
        markers.append({"rule": match.group(1), "kind": kind, "value": value,
                        "instance": instances[0] if instances else None})

    listed = {key: sum(marker["kind"] == key for marker in markers) for key in ("above", "via", "unread")}
    listed["markers"] = len(markers)
    if listed != counts:
        raise Malformed(f"{path}: the verdict {lines[-1]!r} does not count the markers listed above it")
    return counts, markers


def summary(path, prefix):
    lines = read_log(path)
    found = [re.match(r"^(\d+) passed, (\d+) failed$", line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1:
        raise Malformed(f"{path}: {len(found)} summary lines, not one")
    failures = [line for line in lines if line.startswith(f"{prefix} FAIL")]
    return int(found[0].group(1)), int(found[0].group(2)), failures


# ============================================================================
# Rows
# ============================================================================

class Row:
    # key is a sign-off check judged on items, or an own key of the pending list where items is None
    def __init__(self, target, limit, key, items=None):
        self.target = target
        self.limit = limit
        self.key = key
        self.items = items
        self.cause = None
        self.measured = "not measured"
        self.source = "-"
        self.verdict = "not measured"

    def judge(self, measured, source, ok):
        self.measured = measured
        self.source = source
        self.verdict = "met" if ok else "not met"


def signoff_item_row(row, report, check, name, source, value_of, bound):
    """A row judged on one sign-off item. bound(value) must agree with the item's status."""
    item = item_of(report, check, name)
    where = f"report.json {check}/{name}"
    if item is None:
        return row
    if item["status"] == "error":
        row.measured = f"not measured ({item['text']})"
        return row
    value, text = value_of(item, where)
    ok = bound(value)
    if ok != (item["status"] == "pass"):
        raise Malformed(f"{where}: status {item['status']} disagrees with the figure {value}")
    row.judge(text, source, ok)
    return row


def slack_rows(report, source):
    """Worst of the register and port items of each kind, mode and corner"""
    rows = []
    for kind in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                row = Row(f"{kind.capitalize()}, {mode}, {corner}", "slack >= 0 ns", "slack",
                          [f"{prefix}{kind}/{mode}/{corner}" for prefix in ("", "output_")])
                rows.append(row)
                items = [item for item in (item_of(report, "slack", f"{prefix}{kind}/{mode}/{corner}")
                                           for prefix in ("", "output_")) if item]
                if not items:
                    continue
                untimed = [item["text"] for item in items if item["status"] == "error" or item["text"] == "no path is timed"]
                if untimed:
                    row.measured = f"not measured ({'; '.join(untimed)})"
                    continue
                values = []
                for item in items:
                    value = leading_number(item, "ns", f"report.json slack/{item['name']}")
                    if (value >= 0) != (item["status"] == "pass"):
                        raise Malformed(f"report.json slack/{item['name']}: status {item['status']} at {value} ns")
                    values.append(value)
                row.judge(f"{min(values):.3f} ns", source, min(values) >= 0)
    return rows


def pins_over(item, unit, where):
    """The count of pins over their limit, and the pins shown as (text, slack)"""
    match = re.fullmatch(r"(\d+) pins over; worst (.+?)(?:; listed pins need set_max_\w+ on the design)?",
                         item["text"])
    if not match:
        raise Malformed(f"{where}: cannot read a count of pins from {item['text']!r}")
    count = int(match.group(1))
    if (count == 0) != (item["status"] == "pass"):
        raise Malformed(f"{where}: status {item['status']} with {count} pins over")
    shown = []
    for part in match.group(2).split(", "):
        found = re.fullmatch(rf"\S+ ({NUMBER}){re.escape(' ' + unit) if unit else ''} \(at most ({NUMBER})\)", part)
        if not found:
            raise Malformed(f"{where}: cannot read a pin, its figure in {unit or 'loads'} and its limit from {part!r}")
        shown.append((part, float(found.group(2)) - float(found.group(1))))
    return count, shown


def electrical_rows(report, source):
    """Each kind over every mode and corner; the worst pin is the one of least slack"""
    rows = []
    sessions = [f"{mode}/{corner}" for mode in MODES for corner in CORNERS]
    check = report["checks"].get("electrical")
    for kind, target, unit in ELECTRICAL:
        row = Row(f"{target}, all sessions", "no pin over its limit", "electrical", [])
        rows.append(row)
        if check is None:
            continue

        # Items of the kind
        names = [item["name"] for item in check["items"] if item["name"].startswith(f"{kind}/")]
        unknown = [name for name in names if name[len(kind) + 1:] not in sessions]
        if unknown:
            raise Malformed(f"report.json electrical/{unknown[0]}: a mode or corner that the checklist does not know")
        errors = [item["text"] for item in check["items"] if item["name"] in names and item["status"] == "error"]
        missing = [session for session in sessions if f"{kind}/{session}" not in names]
        if errors or missing:
            if not errors:
                errors = [item["text"] for item in check["items"] if item["status"] == "error"]
            if not errors:
                errors = [f"no {kind} item" + (f" for {', '.join(missing)}" if len(missing) < len(sessions) else "")]
            row.measured = f"not measured ({'; '.join(errors)})"
            continue

        # Worst pin over all sessions
        total = 0
        worst = None
        for session in sessions:
            item = item_of(report, "electrical", f"{kind}/{session}")
            count, shown = pins_over(item, unit, f"report.json electrical/{item['name']}")
            total += count
            if count:
                row.items.append(item["name"])
            for text, slack in shown:
                if worst is None or slack < worst[1]:
                    worst = (text, slack, session)
        spread = f"{len(row.items)} of {len(sessions)}" if row.items else f"{len(sessions)}"
        row.judge(f"{total} pins over in {spread} sessions; worst {worst[0]}, {worst[2]}", source, not row.items)
    return rows


def skew_rows(layout, source):
    """Register skew of each clock, and the lead of the SRAM clock pins, at the slow corner"""
    rows = {clock: Row(f"Register skew, {clock}", f"<= {limit} ns, slow corner", "clock_skew")
            for clock, limit in SKEW_LIMIT_NS.items()}
    for ok, text in layout.get("clock_skew", []):
        match = re.fullmatch(rf"(\w+) at (\w+): (\d+) flops, insertion ({NUMBER}) to ({NUMBER}) ns "
                             rf"\(mean ({NUMBER})\), skew ({NUMBER}) ns, at most ({NUMBER}), earliest \S+, latest \S+",
                             text)
        if not match:
            raise Malformed(f"check_layout clock_skew: cannot read {text!r}")
        clock, corner = match.group(1, 2)
        early, late, skew, limit = (float(match.group(index)) for index in (4, 5, 7, 8))
        if clock not in rows:
            raise Malformed(f"check_layout clock_skew: {clock} has no skew target in the checklist")
        if corner != "slow":
            raise Malformed(f"check_layout clock_skew: {clock} judged at {corner}, the targets are at slow")
        if rows[clock].verdict != "not measured":
            raise Malformed(f"check_layout clock_skew: two lines for {clock}")
        if limit != SKEW_LIMIT_NS[clock]:
            raise Malformed(f"check_layout clock_skew: {clock} judged at {limit} ns, "
                            f"the specification's target is {SKEW_LIMIT_NS[clock]} ns")

        # The log rounds the skew, and check_layout judged it unrounded, so a
        # failing skew may print as equal to its limit
        if (ok and skew > limit) or (not ok and skew < limit):
            raise Malformed(f"check_layout clock_skew: {text!r} judged {'pass' if ok else 'FAIL'}")
        rows[clock].judge(f"{skew:.3f} ns, insertion {early:.3f} to {late:.3f}", source, ok)
    missing = [clock for clock, row in rows.items() if row.verdict == "not measured"]
    if "clock_skew" in layout and missing:
        raise Malformed(f"check_layout clock_skew: no line for {', '.join(missing)}")
    rows = list(rows.values())

    low, high = MACRO_LEAD_NS
    row = Row("SRAM clock lead", f"{low} to {high} ns, slow corner", "macro_lead")
    rows.append(row)
    found = layout.get("macro_lead")
    if not found:
        return rows
    if len(found) != SRAMS:
        raise Malformed(f"check_layout macro_lead: {len(found)} SRAMs, not {SRAMS}")
    leads = {}
    outside = []
    for ok, text in found:
        match = re.fullmatch(rf"(\S+) clock ({NUMBER}) ns ahead of its flops at (\w+), ({NUMBER}) to ({NUMBER})", text)
        bare = re.fullmatch(r"(\S+): no clocked flop or clock at its pins", text)
        if bare and not ok:
            name, lead = bare.group(1), None
        elif match:
            name, lead = match.group(1), float(match.group(2))
            if match.group(3) != "slow" or (float(match.group(4)), float(match.group(5))) != MACRO_LEAD_NS:
                raise Malformed(f"check_layout macro_lead: {name} judged at {match.group(3)} against "
                                f"{match.group(4)} to {match.group(5)} ns, the target is {low} to {high} ns at slow")
            if (ok and not low <= lead <= high) or (not ok and low < lead < high):
                raise Malformed(f"check_layout macro_lead: {text!r} judged {'pass' if ok else 'FAIL'}")
        else:
            raise Malformed(f"check_layout macro_lead: cannot read {text!r}")
        if name in leads:
            raise Malformed(f"check_layout macro_lead: two lines for {name}")
        leads[name] = lead
        if not ok:
            outside.append(name if lead is None else f"{name} {lead:.3f} ns")

    values = [lead for lead in leads.values() if lead is not None]
    measured = f"{min(values):.3f} to {max(values):.3f} ns over {len(values)} of {SRAMS} SRAMs" if values \
        else "no SRAM lead measured"
    if outside:
        measured += f"; {len(outside)} outside or unmeasured ({', '.join(outside[:2])})"
    row.judge(measured, source, not outside)
    return rows


def ir_rows(report, source):
    rows = []
    for rail in RAILS:
        row = Row(f"Static IR drop, {rail}", f"<= {IR_LIMIT_PCT}% at the workload power", "ir", [f"drop/{rail}"])

        def value_of(item, where):
            match = re.match(rf"\s*({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+)", item["text"])
            if not match:
                raise Malformed(f"{where}: cannot read the drop from {item['text']!r}")
            if float(match.group(2)) != IR_LIMIT_PCT:
                raise Malformed(f"{where}: judged at {match.group(2)}%, the specification's limit is {IR_LIMIT_PCT}%")
            text = f"{float(match.group(1)):.3f}% ({match.group(3)} mV at {match.group(4)})"
            if "power_mw" in report["figures"]:
                text += f", {report['figures']['power_mw']:.2f} mW"
            return float(match.group(1)), text
        rows.append(signoff_item_row(row, report, "ir", f"drop/{rail}", source, value_of,
                                     lambda value: value <= IR_LIMIT_PCT))
    return rows


def antenna_row(report, source):
    row = Row("Antenna violations", "none", "antenna", ["nets"])

    def value_of(item, where):
        match = re.match(r"\s*(\d+) nets break an antenna rule", item["text"])
        if not match:
            raise Malformed(f"{where}: cannot read a count from {item['text']!r}")
        return int(match.group(1)), f"{match.group(1)} nets"
    return signoff_item_row(row, report, "antenna", "nets", source, value_of, lambda value: value == 0)


def sram_diode_row(layout, source):
    row = Row("Antenna diodes at the SRAMs", f"every SRAM input and driven gate within {DIODE_REACH_UM:g} um",
              "sram_diodes")
    found = layout.get("sram_diodes")
    if not found:
        return row
    if len(found) != 1:
        raise Malformed(f"check_layout sram_diodes: {len(found)} lines, not one")
    ok, text = found[0]
    match = re.fullmatch(rf"(\d+) of (\d+) SRAM inputs and gates driven by SRAMs without a diode "
                         rf"within ({NUMBER}) um(?: (\S.*))?", text.rstrip())
    if not match:
        raise Malformed(f"check_layout sram_diodes: cannot read {text!r}")
    missing, total = int(match.group(1)), int(match.group(2))
    names = match.group(4).split(", ") if match.group(4) else []
    if float(match.group(3)) != DIODE_REACH_UM:
        raise Malformed(f"check_layout sram_diodes: judged within {match.group(3)} um, "
                        f"the specification's reach is {DIODE_REACH_UM:g} um")
    if len(names) != min(missing, 4) or missing > total:
        raise Malformed(f"check_layout sram_diodes: {text!r} names {len(names)} pins for {missing} of {total}")

    # check_layout also fails when it finds no SRAM pin at all
    if ok != (missing == 0 and total > 0):
        raise Malformed(f"check_layout sram_diodes: {text!r} judged {'pass' if ok else 'FAIL'}")
    measured = f"{missing} of {total} without a diode"
    if names:
        measured += f" ({names[0]})"
    elif total == 0:
        measured += " (no SRAM pin found)"
    row.judge(measured, source, ok)
    return row


def strict_antenna_row(strict, source):
    row = Row("Antenna, strict deck on the GDS",
              f"no ratio above {ANTENNA_TOLERATED:g} (limit {ANTENNA_METAL_LIMIT:g})", "antenna_strict")
    if strict is None:
        return row
    counts, markers = strict
    measured = f"{counts['markers']} markers, {counts['above']} above {ANTENNA_TOLERATED:g}"
    if counts["via"]:
        measured += f", {counts['via']} over the via limit"
    if counts["unread"]:
        measured += f", {counts['unread']} without a ratio"
    ratios = [marker for marker in markers if marker["kind"] in ("stands", "above")]
    if ratios:
        worst = max(ratios, key=lambda marker: marker["value"])
        measured += f"; worst {worst['value']:.1f} " + (f"in {worst['instance']}" if worst["instance"]
                                                         else f"({worst['rule']})")
    elif markers:
        measured += f"; first {markers[0]['rule']}" + (f" in {markers[0]['instance']}" if markers[0]["instance"]
                                                       else "")
    row.judge(measured, source, counts["above"] + counts["via"] + counts["unread"] == 0)
    return row


def deck_rows(report, source):
    density = Row("Fill and density", "no density or fill rule broken", "drc", [])
    drc = Row("DRC, filled GDS with spares", "no marker", "drc", [])
    lvs = Row("LVS, filled GDS with spares", "clean", "lvs", [])

    check = report["checks"].get("drc")
    if check is not None:
        deck = [item for item in check["items"] if item["name"] == "deck"]
        if check["status"] == "error" or not deck or deck[0]["status"] != "pass":
            texts = [item["text"] for item in check["items"] if item["status"] == "error"]
            drc.measured = density.measured = f"not measured ({'; '.join(texts) or 'the deck did not run'})"
        else:
            if "density" not in deck[0]["text"]:
                density.measured = "not measured (the run had no density deck)"
            rules = [item for item in check["items"] if item["name"].startswith("rule/")]
            for item in rules:
                if item["status"] == "pass":
                    raise Malformed(f"report.json drc/{item['name']}: a rule item that passes")
            dense = [item["name"][5:] for item in rules if DENSITY_RULE.match(item["name"][5:])]
            density.items = [f"rule/{rule}" for rule in dense]
            drc.items = [item["name"] for item in check["items"] if item["status"] != "pass"]
            if density.measured == "not measured":
                density.judge(", ".join(dense) or "none broken", source, not dense)
            count = report["figures"].get("drc_violations")
            if count is None:
                raise Malformed("report.json: the drc check ran but gives no drc_violations figure")
            failed = [item["name"][5:] for item in rules]
            drc.judge(f"{int(count)} marker{'' if int(count) == 1 else 's'}" + (f" ({', '.join(failed)})" if failed else ""), source,
                      check["status"] == "pass")

    check = report["checks"].get("lvs")
    if check is not None:
        top = [item for item in check["items"] if item["name"].startswith("top/")]
        if check["status"] == "error" or not top:
            texts = [item["text"] for item in check["items"] if item["status"] == "error"]
            lvs.measured = f"not measured ({'; '.join(texts) or 'no comparison'})"
        else:
            missed = [item["name"] for item in check["items"] if item["status"] != "pass"]
            lvs.items = missed
            lvs.judge(f"{len(missed)} items differ" + (f" ({', '.join(missed[:4])})" if missed else ""), source,
                      check["status"] == "pass")
    return [density, drc, lvs]


def gate_row(report, source):
    row = Row("BIST and TAP, final netlist", "bench test=bist passes", "gatesim", ["final/test=bist"])
    item = item_of(report, "gatesim", "final/test=bist")
    if item is None:
        return row
    if item["status"] == "error":
        row.measured = f"not measured ({item['text']})"
        return row
    row.judge(item["text"], source, item["status"] == "pass")
    return row


def throughput_rows(report, source):
    rows = []
    for figure, target, least in (("bench_peak_samples_per_clock", "Rate, one sample per column", 4.0),
                                  ("bench_mix_samples_per_clock", "Rate, decimation mix", 3.5)):
        row = Row(target, f">= {least} samples per clock", "goals", [figure])
        if figure in report["figures"]:
            value = report["figures"][figure]
            row.judge(f"{value:.4f}", source, value >= least)
        rows.append(row)
    return rows


def outline_rows(report, layout, source):
    rows = []
    figures = report["figures"]
    for name, size in (("die", DIE_UM), ("core", CORE_UM)):
        row = Row(f"Outline, {name}", f"{size[0]:,.2f} x {size[1]:,.2f} um", "outline")
        keys = [f"{name}_width_um", f"{name}_height_um"]
        if all(key in figures for key in keys):
            width, height = (figures[key] for key in keys)
            ok = abs(width - size[0]) <= OUTLINE_TOLERANCE_UM and abs(height - size[1]) <= OUTLINE_TOLERANCE_UM
            row.judge(f"{width:,.2f} x {height:,.2f} um", source, ok)
        rows.append(row)

    row = Row("Utilization", f"<= {MAX_UTILIZATION_PCT:.0f}% of the core", "utilization")
    found = layout.get("utilization")
    if found:
        ok, text = found[0]
        match = re.match(rf"({NUMBER})% of the core", text)
        if not match:
            raise Malformed(f"check_layout utilization: cannot read {text!r}")
        value = float(match.group(1))
        if ok != (value <= MAX_UTILIZATION_PCT):
            raise Malformed(f"check_layout utilization: {text!r} judged {'pass' if ok else 'FAIL'}")
        measured = f"{value:.2f}%"
        if "utilisation_pct" in figures:
            measured += f" (sign-off {figures['utilisation_pct']:.2f}%)"
        row.judge(measured, source, ok)
    rows.append(row)
    return rows


def layout_rows(layout, source):
    rows = []
    for item, key, target, limit, pattern in (
            ("decap", "decap_share", "Decap in every row", ">= 5% of a row's cell width",
             rf"least decap share ({NUMBER})%.*?(\d+) rows short"),
            ("spare_distance", "spare_distance", "Spare group distance", "<= 200 um from any site",
             rf"spare group ({NUMBER}) um")):
        row = Row(target, limit, key)
        found = layout.get(item)
        if found:
            ok, text = found[0]
            match = re.search(pattern, text)
            if not match:
                raise Malformed(f"check_layout {item}: cannot read {text!r}")
            measured = f"least {match.group(1)}%, {match.group(2)} rows short" if item == "decap" \
                else f"{float(match.group(1)):.1f} um"
            row.judge(measured, source, ok)
        rows.append(row)
    return rows


def sim_rows(scan, reset, source):
    row = Row("Scan shift, every chain", f"{SCAN_CHAINS} chains flush", "scan_shift")
    if scan:
        passed, failed, failures = scan
        if passed + failed != SCAN_CHAINS:
            raise Malformed(f"scan_shift.log: {passed + failed} chains, not {SCAN_CHAINS}")
        row.judge(f"{passed} of {SCAN_CHAINS}" + (f" ({failures[0]})" if failures else ""), source,
                  failed == 0 and not failures)
    rows = [row]

    row = Row("Control outputs after reset", "none unknown", "reset_x")
    if reset:
        passed, failed, failures = reset
        if passed + failed != RESET_OUTPUTS:
            raise Malformed(f"reset_x.log: {passed + failed} outputs, not {RESET_OUTPUTS}")
        row.judge(f"{failed} of {RESET_OUTPUTS} unknown", source, failed == 0 and not failures)
    rows.append(row)
    return rows


def all_rows(report, layout, scan, reset, strict, source):
    rows = slack_rows(report, source)
    rows += skew_rows(layout, source)
    rows += electrical_rows(report, source)
    rows += ir_rows(report, source)
    rows.append(antenna_row(report, source))
    rows.append(sram_diode_row(layout, source))
    rows.append(strict_antenna_row(strict, source))
    rows += deck_rows(report, source)
    rows += layout_rows(layout, source)
    rows.append(gate_row(report, source))
    rows += sim_rows(scan, reset, source)
    rows += throughput_rows(report, source)
    rows += outline_rows(report, layout, source)
    return rows


# ============================================================================
# Document
# ============================================================================

WIDTHS = (31, 24, 34, 18, 12)


# A word that ends in "_" reads as a hyperlink reference in
# reStructuredText (run 37: the IR row's clkbuf_1_1_0_u_ at a line end),
# so the underscore is escaped, and the cell wrapped narrower until every
# escaped line fits its column
TRAILING_UNDERSCORE = re.compile(r"(?<=\S)_(?=\s|$)")


def cell_lines(text, width):
    for narrower in range(width, 0, -1):
        lines = [TRAILING_UNDERSCORE.sub(r"\\_", line) for line in textwrap.wrap(text, narrower)]
        if all(len(line) <= width for line in lines):
            return lines or [""]
    raise Malformed(f"cell does not fit a column of {width}: {text}")


def table(rows):
    rule = " ".join("=" * width for width in WIDTHS)
    lines = [rule, " ".join(f"{title:<{width}}" for title, width in zip(
        ("Target", "Limit", "Measured", "Run", "Verdict"), WIDTHS)).rstrip(), rule]
    for row in rows:
        if len(row.target) > WIDTHS[0]:
            raise Malformed(f"target name too long for the table: {row.target}")
        verdict = row.verdict if row.cause is None else f"{row.verdict} ({row.cause})"
        cells = [[row.target]] + [cell_lines(text, width) for text, width in zip(
            (row.limit, row.measured, row.source, verdict), WIDTHS[1:])]
        for index in range(max(len(cell) for cell in cells)):
            parts = [cell[index] if index < len(cell) else "" for cell in cells]
            lines.append(" ".join(f"{part:<{width}}" for part, width in zip(parts, WIDTHS)).rstrip())
    lines.append(rule)
    return lines


def write(path, rows, groups, origin, verdict_text):
    met = sum(row.verdict == "met" for row in rows)
    missed = sum(row.verdict == "not met" for row in rows)
    unmeasured = sum(row.verdict == "not measured" for row in rows)

    # Causes, one item for each set of pending rows
    wrap = dict(width=72, subsequent_indent="   ", break_long_words=False, break_on_hyphens=False)
    causes_text = []
    for number, (found, targets) in enumerate(groups, 1):
        causes_text += textwrap.wrap(f"{number}. " + "; ".join(targets) + ".", **wrap)
        for key, reason in found:
            # Reasons are free text; escaped so that RST shows them as written
            reason = re.sub(r"(\w)_(?!\w)", r"\1\\_", re.sub(r"([\\*`|])", r"\\\1", reason))
            causes_text += [""] + textwrap.wrap(f"``{key}``: {reason}", initial_indent="   ", **wrap)
        causes_text.append("")
    if not groups:
        causes_text = ["No target is missed.", ""]
    lines = [
        f".. Generated by scripts/checklist.py {origin}. Do not edit.",
        "",
        "=========================================",
        "Wrangel-RAS Sign-off Checklist",
        "=========================================",
        "",
        "1 Targets",
        "=========",
        "",
        "Each target of the specification is given in Table 1 with the figure",
        "that a run measured, the run and commit that measured it, and its",
        "verdict. A target that no run has measured is written as not measured.",
        "A target that is not met gives in brackets the number of its cause in",
        "Section 2.",
        "",
        f"Of {len(rows)} targets, {met} are met, {missed} are not met and {unmeasured} are not measured.",
        "",
        "Table 1. Targets.",
        "",
        *table(rows),
        "",
        "2 Causes",
        "========",
        "",
        "Each cause is the reason of the row of the pending list that covers",
        "the targets, as written in the list.",
        "",
        *causes_text,
        "3 Sign-off verdict",
        "==================",
        "",
        *textwrap.wrap(verdict_text, 72),
        "",
    ]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Writes the sign-off checklist.")
    parser.add_argument("--report", type=Path, help="build/signoff/NAME/report.json")
    parser.add_argument("--build", type=Path, help="the flow's folder of the run, with reports/ and sim/")
    parser.add_argument("--run", help="the run's name in runs/runs.rst, such as 07")
    parser.add_argument("--commit", help="the commit that the run built")
    parser.add_argument("--none", action="store_true", help="no run yet: every target is not measured")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"),
                        help="the pending list, which gives the cause of each target not met")
    parser.add_argument("--out", type=Path, default=Path("doc/checklist.rst"))
    args = parser.parse_args()

    if args.none:
        if args.report or args.build:
            parser.error("--none takes no run")
        empty = {"checks": {}, "figures": {}}
        write(args.out, all_rows(empty, {}, None, None, None, "-"), [], "with --none, before any run",
              "No report.json of a sign-off run was given, so no target is measured here. "
              "Run 04, the last whole sign-off run, is recorded in runs/r04_full_pass.rst.")
        print(f"checklist: {args.out}, no run")
        return 0

    if not (args.report and args.build and args.run and args.commit):
        parser.error("--report, --build, --run and --commit are needed, or --none")
    try:
        found = subprocess.run(["git", "rev-parse", "--short", "--verify", f"{args.commit}^{{commit}}"],
                               capture_output=True, text=True)
        if found.returncode != 0:
            raise Malformed(f"{args.commit} is no commit of this repository")
        commit = found.stdout.strip()
        report = load_report(args.report)
        source = f"run {args.run} ({commit})"
        layout = check_layout_items(args.build / "reports/check_layout_slow.txt")
        check_layout_items(args.build / "reports/check_layout_fast.txt")
        scan = summary(args.build / "sim/scan_shift/scan_shift.log", "SCAN")
        reset = summary(args.build / "sim/reset_x/reset_x.log", "RESET")
        strict = strict_antenna(args.build / "reports/antenna_strict.txt")
        rows = all_rows(report, layout, scan, reset, strict, source)
        pending = load_pending(args.pending)
    except Malformed as error:
        print(f"FAIL checklist: {error}", file=sys.stderr)
        return 1

    # A cause for each target not met
    groups = []
    uncovered = []
    for row in rows:
        if row.verdict != "not met":
            continue
        found = causes(row, report["name"], pending)
        if not found:
            uncovered.append(row)
            continue
        for number, (known, targets) in enumerate(groups, 1):
            if known == found:
                targets.append(row.target)
                row.cause = number
                break
        else:
            groups.append((found, [row.target]))
            row.cause = len(groups)
    for row in uncovered:
        key = row.key if row.items is None else f"{report['name']}:{row.key}"
        print(f"FAIL checklist: {row.target} is not met, and no row of {args.pending} covers it ({key})",
              file=sys.stderr)
    if uncovered:
        return 1

    skipped = ", ".join(report["not_run"]) or "none"
    verdict_text = (f"The sign-off run {report['name']} (run {args.run}, commit {commit}) ended in SIGNOFF "
                    f"{report['verdict']}. Checks not run: {skipped}.")
    write(args.out, rows, groups, f"from {args.report}, {args.build} and {args.pending}", verdict_text)
    print(f"checklist: {args.out}, {sum(row.verdict == 'met' for row in rows)} of {len(rows)} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
