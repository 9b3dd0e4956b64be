#!/usr/bin/env python3
"""The platform's metal and via rules, in windows over the whole layout, and the line-end deck
over each level."""

import argparse
import concurrent.futures
import math
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ["cdr_channel", "groyne_cdr"]
PARTITIONS = {"cdr_channel"}
LINE_END_DECK = ROOT / "signoff" / "decks" / "short_edges.drc"
TIMEOUT = 3600


SECTIONS = ["M1", "M2", "M3", "V1", "V2", "V3", "M4", "M5", "V4", "V5", "M6", "M7", "V6", "V7", "M8", "M9",
            "V8", "V9"]
FRONT_END = ["WELL", "FIN", "GATE", "ACTIVE", "GCUT", "NSELECT/PSELECT", "SDT", "LISD", "LIG", "V0"]
WINDOW_UM = 20.0
HALO_UM = 2.0

# rules that the platform's stock gcd block breaks with the installed flow at its
# defaults (the run record "Whole-layout DRC: the clock pin, M3 supply pads and the
# line-end rules"); the specification allows no class of error beyond a stock block's
STOCK_RULES = {"  ", "GATE.S.1", "LIG.S.4-5", "V1.S.4", "V2.M3.AUX.2", "V4.M5.AUX.2", "V5.M6.AUX.2",
               "M1.S.2", "M1.S.4", "M1.S.5", "M3.S.2"}


UPPER_SECTIONS = ["M6", "M7", "V5", "V6", "V7", "M8", "M9", "V8", "V9"]
LOWER_LAYERS = [19, 20, 21, 25, 30, 35, 40, 45, 50]


def backend_deck(out, sections=SECTIONS, name="platform_backend"):
    """A run-time copy of the platform's deck: its layer set-up and its metal and via sections.

    The front-end rules take hours over a whole die, and only the kit's cells draw those
    layers, so the copy leaves out every section from WELL to V0. Each window runs on one
    thread."""
    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    deck = flow_home / "platforms" / "asap7" / "drc" / "asap7.lydrc"
    if not deck.is_file():
        raise RuntimeError(f"missing deck {deck}")
    lines = (ElementTree.parse(deck).getroot().findtext("text") or "").split("\n")
    heads = {line.split()[1]: index for index, line in enumerate(lines)
             if re.fullmatch(r"###\s+\S+.*", line)}
    unknown = sorted(set(heads) - set(SECTIONS) - set(FRONT_END))
    if unknown or any(name not in heads for name in SECTIONS + FRONT_END):
        raise RuntimeError(f"{deck.name}: sections not as expected: {' '.join(unknown)}")
    last = next(index for index, line in enumerate(lines) if index > max(heads.values()) and line.startswith("#####"))
    ends = sorted(heads.values()) + [last]
    set_up = lines[:heads["WELL"]]
    replaced = {"threads(8)": "threads(1)", "verbose(true)": "verbose(false)"}
    for index, line in enumerate(set_up):
        if line.strip() in replaced:
            set_up[index] = replaced.pop(line.strip())
    if replaced:
        raise RuntimeError(f"{deck.name}: no line {' '.join(replaced)}")
    body = []
    for section in sections:
        begin = heads[section]
        body += lines[begin:next(index for index in ends if index > begin)]
    copy = out / f"{name}.drc"
    copy.write_text("\n".join(set_up + body) + "\n")
    return copy


def cut_windows(gds, level, out, part, parts):
    """Every parts-th window of the die, from the part-th on, clipped with its halo into a file
    of its own; returns (file, core box in um) for each."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(level)
    if top is None:
        raise RuntimeError(f"{gds.name} has no cell {level}")
    die = top.dbbox()

    # the level's own shapes below M6, partitions left out
    partitions = [instance.dbbox() for instance in top.each_inst() if instance.cell.name in PARTITIONS]
    own = db.Region()
    for number in LOWER_LAYERS:
        shapes = top.begin_shapes_rec(layout.layer(number, 0))
        for index in top.each_child_cell():
            if layout.cell(index).name in PARTITIONS:
                shapes.unselect_cells(layout.cell(index).name)
        own.insert(shapes)
    own_boxes = own.merged()

    columns = max(1, math.ceil(die.width() / WINDOW_UM))
    rows = max(1, math.ceil(die.height() / WINDOW_UM))
    windows = []
    for number in range(part, columns * rows, parts):
        column, row = divmod(number, rows)
        core = db.DBox(die.left + column * WINDOW_UM, die.bottom + row * WINDOW_UM,
                       min(die.right, die.left + (column + 1) * WINDOW_UM),
                       min(die.top, die.bottom + (row + 1) * WINDOW_UM))
        window = core.enlarged(HALO_UM, HALO_UM)
        # Inside a partition the top draws nothing below M6 (its LEF blocks M1 to M6), and
        # the partition's own layout is checked at its own level, so such a window runs
        # the sections from M6 up.
        inside = any(partition.contains(window.p1) and partition.contains(window.p2) for partition in partitions)
        upper = inside and own_boxes.interacting(db.Region(window.to_itype(layout.dbu))).is_empty()
        clipped = layout.clip(top.cell_index(), window.to_itype(layout.dbu))
        # flat, so that every marker comes in the die's coordinates
        layout.flatten(clipped, -1, False)
        options = db.SaveLayoutOptions()
        options.select_cell(clipped)
        path = out / f"window{number}.gds"
        layout.write(str(path), options)
        layout.prune_cell(clipped, -1)
        windows.append((str(path), (core.left, core.bottom, core.right, core.top), upper))
    return windows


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


def read_markers(report, core=None):
    """Markers of a KLayout report database by rule: count, smallest gap and first place; with a
    core box, only the markers whose first point lies in it."""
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
        values = [value.text or "" for value in item.iter("value")]
        if core is not None:
            found = re.search(r"\(([-\d.]+),([-\d.]+)", values[0] if values else "")
            if not found:
                raise RuntimeError(f"{report.name}: marker of {name!r} without a place")
            x, y = float(found.group(1)), float(found.group(2))
            if not (core[0] <= x < core[2] and core[1] <= y < core[3]):
                continue
        rule["count"] += 1
        for text in values:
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
    windows_dir = out / "windows"
    windows_dir.mkdir(exist_ok=True)
    for old in windows_dir.iterdir():
        old.unlink()
    line_end_report = out / "line_end.lyrdb"
    line_end_report.unlink(missing_ok=True)
    decks = {False: backend_deck(out), True: backend_deck(out, UPPER_SECTIONS, "platform_upper")}

    # windows, cut by a few processes beside the line-end deck over the whole layout
    cutters = max(1, min(3, threads // 4))
    with concurrent.futures.ProcessPoolExecutor(cutters + 1) as pool:
        line_end = pool.submit(klayout, LINE_END_DECK, {"input": gds, "top_cell": level, "report": line_end_report,
                                                        "threads": 1}, out / "line_end.log")
        cuts = [pool.submit(cut_windows, gds, level, windows_dir, part, cutters) for part in range(cutters)]
        windows = [window for cut in cuts for window in cut.result()]
        line_end.result()

    # the platform's rules in each window; a marker counts in the window whose core holds it
    def run(window):
        path, core, upper = window
        report = pathlib.Path(path).with_suffix(".lyrdb")
        klayout(decks[upper], {"in_gds": path, "report_file": report}, pathlib.Path(path).with_suffix(".log"))
        return core, read_markers(report, core)

    platform = {}
    with concurrent.futures.ThreadPoolExecutor(threads) as pool:
        for core, rules in pool.map(run, windows):
            for name, rule in rules.items():
                total = platform.setdefault(name, {"count": 0, "gap": None, "place": None})
                total["count"] += rule["count"]
                if rule["gap"] is not None and (total["gap"] is None or rule["gap"] < total["gap"]):
                    total["gap"] = rule["gap"]
                total["place"] = total["place"] or rule["place"]
    upper = sum(1 for window in windows if window[2])
    print(f"{level}: platform rules M1 to M9 in {len(windows)} windows of {WINDOW_UM:.0f} um,"
          f" {upper} of them inside a partition from M6 up")

    failed = False
    for deck_name, rules in (("platform", platform), ("line-end", read_markers(line_end_report))):
        if not rules:
            raise RuntimeError(f"{deck_name} lists no rules")
        for name, rule in sorted(rules.items()):
            if not rule["count"]:
                continue
            figure = f", smallest gap {rule['gap']:.1f} nm" if rule["gap"] is not None else ""
            stock = name in STOCK_RULES
            failed |= not stock
            print(f"{'STOCK' if stock else 'FAIL'} {level} {deck_name} {name.strip() or repr(name)}: {rule['count']}"
                  f" markers{figure}, first at {rule['place']} um")
        clean = sum(1 for rule in rules.values() if not rule["count"])
        print(f"{level} {deck_name}: {len(rules)} rules, {clean} without a marker")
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
