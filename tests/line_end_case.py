#!/usr/bin/env python3
"""The line-end deck on a drawn case: every expected marker and no other."""

import argparse
import pathlib
import subprocess
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import drc_full

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M8": 80, "M9": 90}
CASE = ROOT / "tests" / "cases" / "line_end" / "shapes.txt"


def read_case(path):
    shapes = []
    expected = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "rect" and len(words) == 6 and words[1] in LAYERS:
            shapes.append((words[1], [float(word) for word in words[2:]]))
        elif words[0] == "expect" and len(words) == 4:
            expected[words[1]] = (int(words[2]), float(words[3]))
        else:
            raise SystemExit(f"{path.name}:{number}: unread line: {line}")
    return shapes, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/checks/line_end_case")
    args = parser.parse_args()
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    shapes, expected = read_case(CASE)
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("line_end_case")
    for layer, (x1, y1, x2, y2) in shapes:
        top.shapes(layout.layer(LAYERS[layer], 0)).insert(db.DBox(x1, y1, x2, y2))
    gds = out / "case.gds"
    layout.write(str(gds))

    report = out / "line_end.lyrdb"
    report.unlink(missing_ok=True)
    drc_full.klayout(drc_full.LINE_END_DECK, {"input": gds, "top_cell": "line_end_case", "report": report,
                                              "threads": 1}, out / "line_end.log")
    rules = drc_full.read_markers(report)

    failed = False
    for name in sorted(set(rules) | set(expected)):
        count, gap = expected.get(name, (0, None))
        found = rules.get(name)
        if found is None:
            print(f"FAIL {name}: the deck has no such rule")
            failed = True
        elif found["count"] != count or (gap is not None and abs(found["gap"] - gap) > 0.01):
            print(f"FAIL {name}: {found['count']} markers at {found['gap']} nm, expected {count} at {gap} nm")
            failed = True
    print(f"line-end case: {len(expected)} rules expected to fire, {len(rules)} checked: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
