#!/usr/bin/env python3
"""The platform's DRC deck and the line-end deck over the whole layout of each level."""

import argparse
import math
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ["cdr_channel", "groyne_cdr"]
LINE_END_DECK = ROOT / "signoff" / "decks" / "short_edges.drc"
TIMEOUT = 7200


def platform_deck():
    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    deck = flow_home / "platforms" / "asap7" / "drc" / "asap7.lydrc"
    if not deck.is_file():
        raise RuntimeError(f"missing deck {deck}")
    return deck


def klayout(deck, variables, log):
    command = ["klayout", "-b", "-r", str(deck)]
    for name, value in variables.items():
        command += ["-rd", f"{name}={value}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT,
                                env={**os.environ, "TMPDIR": "/tmp"})
    text = pathlib.Path(log).read_text(errors="replace")
    if result.returncode or re.search(r"^ERROR", text, re.MULTILINE):
        tail = text.splitlines()[-5:]
        raise RuntimeError(f"klayout {deck.name} failed ({result.returncode}): " + " | ".join(tail))


def gap(value):
    """Distance between the two edges of an edge-pair marker, in nm; None for other markers."""
    numbers = re.fullmatch(r"edge-pair: \(([^;]+);([^)]+)\)[/|]\(([^;]+);([^)]+)\)", value.strip())
    if not numbers:
        return None
    points = [tuple(float(part) for part in numbers.group(index).split(",")) for index in range(1, 5)]
    (ax, ay), (bx, by), (cx, cy), (dx, dy) = points

    def to_segment(px, py, x1, y1, x2, y2):
        length = (x2 - x1) ** 2 + (y2 - y1) ** 2
        t = 0.0 if length == 0 else max(0.0, min(1.0, ((px - x1) * (x2 - x1) + (py - y1) * (y2 - y1)) / length))
        return math.hypot(px - x1 - t * (x2 - x1), py - y1 - t * (y2 - y1))

    distance = min(to_segment(ax, ay, cx, cy, dx, dy), to_segment(bx, by, cx, cy, dx, dy),
                   to_segment(cx, cy, ax, ay, bx, by), to_segment(dx, dy, ax, ay, bx, by))
    return distance * 1000.0


def read_markers(report):
    """Markers of a KLayout report database by rule: count, smallest gap and first place."""
    if not report.is_file():
        raise RuntimeError(f"missing report {report}")
    tree = ElementTree.parse(report)
    rules = {}
    for category in tree.getroot().iter("category"):
        name = category.findtext("name")
        if name:
            rules.setdefault(name.strip("'"), {"count": 0, "gap": None, "place": None})
    items = tree.getroot().find("items")
    for item in (items if items is not None else []):
        name = (item.findtext("category") or "").strip("'")
        if name not in rules:
            raise RuntimeError(f"{report.name}: marker of unknown rule {name!r}")
        rule = rules[name]
        rule["count"] += 1
        for value in item.iter("value"):
            text = value.text or ""
            distance = gap(text)
            if distance is not None and (rule["gap"] is None or distance < rule["gap"]):
                rule["gap"] = distance
            if rule["place"] is None:
                found = re.search(r"\(([-\d.]+),([-\d.]+)", text)
                if found:
                    rule["place"] = f"({float(found.group(1)):.3f}, {float(found.group(2)):.3f})"
    return rules


def check_level(level, build, out, threads):
    gds = build / level / "final" / "final.gds"
    if not gds.is_file():
        raise RuntimeError(f"missing layout {gds}")
    out.mkdir(parents=True, exist_ok=True)

    platform_report = out / "platform.lyrdb"
    line_end_report = out / "line_end.lyrdb"
    for report in (platform_report, line_end_report):
        report.unlink(missing_ok=True)
    klayout(platform_deck(), {"in_gds": gds, "report_file": platform_report}, out / "platform.log")
    klayout(LINE_END_DECK, {"input": gds, "top_cell": level, "report": line_end_report, "threads": threads},
            out / "line_end.log")

    failed = False
    for deck, report in (("platform", platform_report), ("line-end", line_end_report)):
        rules = read_markers(report)
        if not rules:
            raise RuntimeError(f"{report.name} lists no rules")
        for name, rule in sorted(rules.items()):
            if not rule["count"]:
                continue
            failed = True
            figure = f", smallest gap {rule['gap']:.1f} nm" if rule["gap"] is not None else ""
            print(f"FAIL {level} {deck} {name}: {rule['count']} markers{figure}, first at {rule['place']} um")
        clean = sum(1 for rule in rules.values() if not rule["count"])
        print(f"{level} {deck}: {len(rules)} rules, {clean} without a marker")
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default=None)
    parser.add_argument("--level", action="append", choices=LEVELS)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()
    build = (ROOT / args.build).resolve()
    out = pathlib.Path(args.out).resolve() if args.out else build / "checks" / "drc_full"

    passed = True
    for level in args.level or LEVELS:
        try:
            passed &= check_level(level, build, out / level, args.threads)
        except (RuntimeError, subprocess.TimeoutExpired, ElementTree.ParseError) as error:
            print(f"FAIL {level}: {error}")
            passed = False
    print("drc-full: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
