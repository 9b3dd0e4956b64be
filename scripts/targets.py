#!/usr/bin/env python3
"""Physical targets of both levels that the sign-off tool leaves out."""

import argparse
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.5
MAX_ASPECT = 2.0
MAX_CHANNEL = 12.0
KEEPOUT = 55.0
SLVT_LIMIT = 25.0
BROADCAST_STAGES = 11
BROADCAST_LIMIT = 12
PARTITIONS = [f"u_chan{index}" for index in range(8)]
PHASE_BITS = 24
EDGE_BITS = 65
PARTITION_LAYERS = {f"M{index}" for index in range(1, 7)}
TOP_SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
TOP_POWER_LAYERS = {"M8", "M9"}
TOP_RAIL_LAYERS = {"M1", "M2"}
TIMEOUT = 900


def flow_settings(names):
    """Library lists from the environment, else from flow/config.mk."""
    if all(os.environ.get(name) for name in names):
        return {name: os.environ[name] for name in names}
    rules = "include flow/config.mk\nprint:\n" + "".join(f"\t@echo '{name}=$({name})'\n" for name in names)
    result = subprocess.run(["make", "-s", "-f", "-", "print"], input=rules, text=True, capture_output=True,
                            cwd=ROOT, env={**os.environ, "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")},
                            timeout=60)
    if result.returncode:
        raise RuntimeError("flow settings: " + result.stderr.strip())
    settings = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    missing = [name for name in names if not settings.get(name)]
    if missing:
        raise RuntimeError("flow settings: " + " ".join(missing) + " empty")
    return settings


def openroad(script, log, environment):
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
                                cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT,
                                env={**os.environ, "TMPDIR": "/tmp", **environment})
    if result.returncode:
        tail = pathlib.Path(log).read_text(errors="replace").splitlines()[-5:]
        raise RuntimeError(f"openroad {script.name} failed ({result.returncode}): " + " | ".join(tail))


def read_measures(path):
    """Each line of a targets report, by its first word; an unknown line stops the check."""
    known = {"die", "core", "area", "vt", "partition", "signal_wires", "supply_shapes", "pins", "keepout",
             "keepout_hits", "edge_pins", "broadcast", "phase_input", "edge_source", "clock_port"}
    measures = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] not in known:
            raise RuntimeError(f"{path}:{number}: unparsed line: {line!r}")
        measures.setdefault(words[0], []).append(words[1:])
    return measures


def one(measures, key, path):
    if key not in measures or len(measures[key]) != 1:
        raise RuntimeError(f"{path}: no single '{key}' line")
    return measures[key][0]


class Results:
    def __init__(self):
        self.failures = 0

    def item(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def check_partition(results, measures, path, placed):
    x0, y0, x1, y1 = map(float, one(measures, "die", path))
    cx0, cy0, cx1, cy1 = map(float, one(measures, "core", path))
    _, cell_area, _, macro_area = one(measures, "area", path)
    core_area = (cx1 - cx0) * (cy1 - cy0)
    utilization = 100.0 * (float(cell_area) + float(macro_area)) / core_area
    results.item(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization, cdr_channel: {utilization:.1f}% (cells {float(cell_area):.0f} um2, macros "
                 f"{float(macro_area):.0f} um2, core {core_area:.0f} um2; target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE})")

    width, height = x1 - x0, y1 - y0
    aspect = max(width, height) / min(width, height)
    results.item(aspect <= MAX_ASPECT, f"aspect, cdr_channel: {width:.2f} x {height:.2f} um, {aspect:.2f}:1 (at most {MAX_ASPECT:.0f}:1)")

    check_vt(results, measures, path, "cdr_channel")

    wires = one(measures, "signal_wires", path)
    supply = one(measures, "supply_shapes", path)
    pins = one(measures, "pins", path)
    used = set(wires[1:]) | {entry.split(":", 1)[1] for entry in pins}
    for entry in supply:
        kind, layers = entry.split(":", 1)
        used |= set(layers.split("-"))
    stray = sorted(used - PARTITION_LAYERS)
    routed = int(wires[0]) > 0
    passed = not stray and (placed or routed)
    results.item(passed, f"layers, cdr_channel: {int(wires[0])} routed nets on {' '.join(sorted(wires[1:])) or '-'}, "
                 f"supply and pins on {' '.join(sorted(used - set(wires[1:]))) or '-'}"
                 + (f"; above M6: {' '.join(stray)}" if stray else "")
                 + ("" if routed or placed else "; no routed wires in a final database"))


def check_vt(results, measures, path, design):
    cells, low, regular, super_low, other = map(int, one(measures, "vt", path)[1:])
    share = 100.0 * super_low / cells if cells else 100.0
    results.item(cells > 0 and other == 0 and share <= SLVT_LIMIT,
                 f"SLVT, {design}: {super_low} of {cells} cells, {share:.1f}% (at most {SLVT_LIMIT:.0f}%; "
                 f"LVT {low}, RVT {regular}" + (f", {other} of no known Vt" if other else "") + ")")


def check_view(results, top, channel, path):
    x0, y0, x1, y1 = map(float, one(channel, "die", path))
    sizes = {(round(words[3] - words[1], 3), round(words[4] - words[2], 3))
             for words in ([words[0]] + list(map(float, words[1:5])) for words in top.get("partition", []))}
    size = (round(x1 - x0, 3), round(y1 - y0, 3))
    results.item(sizes == {size}, f"partition outline: {size[0]:.2f} x {size[1]:.2f} um in its database, "
                 + ", ".join(f"{width:.2f} x {height:.2f}" for width, height in sorted(sizes)) + " in the top")


def check_top(results, measures, path, placed):
    die = list(map(float, one(measures, "die", path)))
    boxes = {words[0]: list(map(float, words[1:5])) for words in measures.get("partition", [])}
    missing = [name for name in PARTITIONS if name not in boxes]
    if missing or len(boxes) != len(PARTITIONS):
        results.item(False, f"channels, groyne_cdr: partitions found {' '.join(sorted(boxes)) or 'none'}")
    else:
        row = sorted(boxes.items(), key=lambda item: item[1][0])
        gaps = [right[1][0] - left[1][2] for left, right in zip(row, row[1:])]
        in_row = len({box[1] for box in boxes.values()}) == 1
        ordered = [name for name, _ in row] == PARTITIONS
        results.item(in_row and ordered and all(0 < gap <= MAX_CHANNEL for gap in gaps),
                     f"channels, groyne_cdr: {min(gaps):.2f} to {max(gaps):.2f} um between partitions "
                     f"(at most {MAX_CHANNEL:.0f})" + ("" if in_row else "; not in one row")
                     + ("" if ordered else "; not in channel order west to east"))

    left, bottom, right, top = map(float, one(measures, "keepout", path))
    hits = {words[0]: (int(words[1]), words[2]) for words in measures.get("keepout_hits", [])}
    kinds = ["cells", "rows", "pins", "supply", "wires"]
    square = right - left >= KEEPOUT - 1e-3 and top - bottom >= KEEPOUT - 1e-3 and right == die[2] and top == die[3]
    found = [f"{kind} {hits[kind][0]} ({hits[kind][1]})" for kind in kinds if kind in hits and hits[kind][0]]
    results.item(square and set(kinds) <= set(hits) and not found,
                 f"keep-out, groyne_cdr: {right - left:.1f} x {top - bottom:.1f} um at the northeast corner, "
                 + ("free of cells, rows, pins, supply and wires" if not found else "holds " + ", ".join(found)))

    check_vt(results, measures, path, "groyne_cdr")

    wires = one(measures, "signal_wires", path)
    supply = one(measures, "supply_shapes", path)
    pins = one(measures, "pins", path)
    problems = []
    signal_layers = set(wires[1:]) | {entry.split(":", 1)[1] for entry in pins if entry.startswith("SIGNAL:")}
    if signal_layers - TOP_SIGNAL_LAYERS:
        problems.append("signals on " + " ".join(sorted(signal_layers - TOP_SIGNAL_LAYERS)))
    supply_pins = {entry.split(":", 1)[1] for entry in pins if not entry.startswith("SIGNAL:")}
    if not supply_pins or supply_pins - TOP_POWER_LAYERS:
        problems.append("supply pins on " + (" ".join(sorted(supply_pins)) or "no layer"))
    straps = {entry.split(":", 1)[1] for entry in supply if entry.startswith("STRIPE:")}
    rails = {entry.split(":", 1)[1] for entry in supply if entry.startswith("FOLLOWPIN:")}
    if not TOP_POWER_LAYERS <= straps:
        problems.append("no straps on " + " ".join(sorted(TOP_POWER_LAYERS - straps)))
    if straps - TOP_POWER_LAYERS:
        problems.append("straps also on " + " ".join(sorted(straps - TOP_POWER_LAYERS)))
    if rails - TOP_RAIL_LAYERS:
        problems.append("rails on " + " ".join(sorted(rails - TOP_RAIL_LAYERS)))
    routed = int(wires[0]) > 0
    if not routed and not placed:
        problems.append("no routed wires in a final database")
    results.item(not problems,
                 f"layers, groyne_cdr: {int(wires[0])} routed nets on {' '.join(sorted(wires[1:])) or '-'}, "
                 f"signal pins on {' '.join(sorted(signal_layers - set(wires[1:]))) or '-'}, straps on "
                 f"{' '.join(sorted(straps)) or '-'}, rails on {' '.join(sorted(rails)) or '-'}, supply pins on "
                 f"{' '.join(sorted(supply_pins)) or '-'}" + ("; " + "; ".join(problems) if problems else ""))


def check_broadcast(results, top, channel):
    problems = []

    # edge output registers
    sources = {int(words[0]): words[1] for words in channel.get("edge_source", [])}
    registered = [bit for bit, name in sources.items() if name == f"edge_out[{bit}]_reg"]
    constant = [bit for bit, name in sources.items() if name == "constant"]
    other = sorted(set(sources) - set(registered) - set(constant))
    if len(sources) != EDGE_BITS or other or not registered:
        problems.append(f"edge_out bits not straight from their register: {other or 'count ' + str(len(sources))}")

    # partition: pins to the phase input register
    inside = {}
    for bit, depth in channel.get("phase_input", []):
        if depth == "none":
            problems.append(f"bc_phase[{bit}] reaches no ph_q[{bit}] register")
        else:
            inside[int(bit)] = int(depth)
    if sorted(inside) != list(range(PHASE_BITS)) and not problems:
        problems.append(f"phase input bits found: {len(inside)} of {PHASE_BITS}")

    # top: each partition's edge pins to every partition's broadcast pins
    pins = {words[0]: int(words[1]) for words in top.get("edge_pins", [])}
    for name in PARTITIONS:
        if pins.get(name) != EDGE_BITS:
            problems.append(f"{name}: {pins.get(name, 0)} of {EDGE_BITS} edge_out pins connected")
    stages = {}
    for words in top.get("broadcast", []):
        source, target, bit, depth = words
        bit = int(bit)
        if bit in inside:
            stages[(source, target, bit)] = int(depth) + inside[bit]
    expected = {(source, target, bit) for source in PARTITIONS for target in PARTITIONS for bit in range(PHASE_BITS)}
    unreached = expected - set(stages)
    if unreached:
        source, target, bit = sorted(unreached)[0]
        problems.append(f"{len(unreached)} of {len(expected)} paths unreached, first {source} to {target} bc_phase[{bit}]")
    counts = sorted(set(stages.values()))
    top_depths = sorted({int(words[3]) for words in top.get("broadcast", [])})
    inside_depths = sorted(set(inside.values()))
    if len(counts) > 1:
        problems.append("stage counts differ: " + " ".join(map(str, counts)))
    if counts and max(counts) > BROADCAST_LIMIT:
        problems.append(f"over the limit of {BROADCAST_LIMIT}")
    elif counts and counts != [BROADCAST_STAGES]:
        problems.append(f"the specification's latency table gives {BROADCAST_STAGES}")
    summary = (f"{counts[0]} register stages" if len(counts) == 1 else "stages " + " to ".join(map(str, [counts[0], counts[-1]]))
               if counts else "no stage count")
    results.item(not problems,
                 f"phase broadcast: {summary} from each partition's edge_out register to every partition's ph_q "
                 f"(top {' '.join(map(str, top_depths)) or '-'}, partition {' '.join(map(str, inside_depths)) or '-'}; "
                 f"{len(stages)} paths; specified {BROADCAST_STAGES}, at most {BROADCAST_LIMIT})"
                 + ("; " + "; ".join(problems) if problems else ""))


def check_insertion(results, level, measures, reports, placed):
    direct = {words[0]: words[1] for words in measures.get("clock_port", [])}
    if set(direct) != {"clk_core", "clk_ring"} or "missing" in direct.values():
        results.item(False, f"clock insertion, {level}: clock ports not found")
        return
    untreed = [f"{clock} ({count} registers on the port)" for clock, count in direct.items() if int(count)]
    if untreed:
        stage = "placed" if placed else "final"
        results.item(False, f"clock insertion, {level}: no clock tree in the {stage} database: {', '.join(untreed)}")
        return
    for corner, path in reports:
        latencies = {}
        unclocked = []
        for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
            words = line.split()
            if len(words) != 5 or words[0] != "latency":
                raise RuntimeError(f"{path}:{number}: unparsed line: {line!r}")
            if words[3] == "none" or not words[2]:
                unclocked.append(words[1])
                continue
            latencies.setdefault(words[2], []).append(float(words[3]))
        parts = []
        for clock in sorted(latencies):
            values = latencies[clock]
            parts.append(f"{clock} {sum(values) / len(values):.1f} ps mean over {len(values)} registers, "
                         f"{min(values):.1f} to {max(values):.1f}")
        results.item(bool(latencies) and not unclocked,
                     f"clock insertion, {level}, {corner}: " + ("; ".join(parts) or "no port registers")
                     + (f"; {len(unclocked)} port registers unclocked, first {unclocked[0]}" if unclocked else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", action="store_true", help="read the placed databases instead of the final ones")
    parser.add_argument("--channel-db", help="cdr_channel database")
    parser.add_argument("--top-db", help="groyne_cdr database")
    arguments = parser.parse_args()

    stage = "place/place.odb" if arguments.placed else "final/final.odb"
    databases = {
        "cdr_channel": pathlib.Path(arguments.channel_db or ROOT / "build" / "cdr_channel" / stage),
        "groyne_cdr": pathlib.Path(arguments.top_db or ROOT / "build" / "groyne_cdr" / stage),
    }
    out = ROOT / "build" / "checks" / "targets"
    out.mkdir(parents=True, exist_ok=True)
    results = Results()

    try:
        if shutil.which("openroad") is None:
            raise RuntimeError("openroad not found")
        for design, database in databases.items():
            if not database.is_file():
                raise RuntimeError(f"{design}: no database {database}")
            print(f"read {design}: {database.resolve()}")

        # measurements, one session a level
        measures = {}
        for design, database in databases.items():
            report = out / f"{design}.txt"
            report.unlink(missing_ok=True)
            openroad(ROOT / "flow" / "signoff" / "targets.tcl", out / f"{design}.log",
                     {"INPUT_DB": str(database), "REPORT": str(report), "KEEPOUT": str(KEEPOUT),
                      "LEVEL": "top" if design == "groyne_cdr" else "partition"})
            measures[design] = read_measures(report)

        check_partition(results, measures["cdr_channel"], out / "cdr_channel.txt", arguments.placed)
        check_top(results, measures["groyne_cdr"], out / "groyne_cdr.txt", arguments.placed)
        check_view(results, measures["groyne_cdr"], measures["cdr_channel"], out / "cdr_channel.txt")
        check_broadcast(results, measures["groyne_cdr"], measures["cdr_channel"])

        # clock insertion at the port registers, once a tree stands
        settings = flow_settings(["SLOW_CELL_LIBS", "FAST_CELL_LIBS", "MACRO_LIBS", "RC_TCL"])
        for design, database in databases.items():
            treed = all(words[1] == "0" for words in measures[design].get("clock_port", []))
            reports = []
            if treed:
                for corner in ("slow", "fast"):
                    libraries = settings[f"{corner.upper()}_CELL_LIBS"] + " " + settings["MACRO_LIBS"]
                    if design == "groyne_cdr":
                        view = ROOT / "build" / "cdr_channel" / "views" / f"cdr_channel_{corner}.lib"
                        if not view.is_file():
                            raise RuntimeError(f"no partition view {view}")
                        libraries += f" {view}"
                    spef = database.parent / "final.spef"
                    if not arguments.placed and not spef.is_file():
                        raise RuntimeError(f"{design}: no parasitics {spef}")
                    report = out / f"{design}.{corner}.latency.txt"
                    report.unlink(missing_ok=True)
                    openroad(ROOT / "flow" / "signoff" / "insertion.tcl", out / f"{design}.{corner}.latency.log",
                             {"INPUT_DB": str(database), "REPORT": str(report), "LIBS": libraries,
                              "SDC": str(ROOT / "flow" / "sdc" / f"{design}.func.sdc"),
                              "SPEF": "" if arguments.placed else str(spef), "RC_TCL": settings["RC_TCL"]})
                    reports.append((corner, report))
            check_insertion(results, design, measures[design], reports, arguments.placed)
    except (OSError, RuntimeError, ValueError, KeyError, IndexError, ZeroDivisionError,
            subprocess.TimeoutExpired) as error:
        results.item(False, f"targets: {error}")

    stage_name = "placed" if arguments.placed else "final"
    if results.failures:
        print(f"FAIL targets on the {stage_name} databases: {results.failures} items")
        return 1
    print(f"PASS targets on the {stage_name} databases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
