#!/usr/bin/env python3
"""What the top delivers at every partition pin against the partition's port budgets, in the partition's frame."""

import argparse
import fnmatch
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from flat_timing import flow_settings  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
PARTITIONS = [f"u_chan{index}" for index in range(8)]
CORNERS = {"slow": "SS", "fast": "FF"}
TIMEOUT = 1800

# group: (direction, clock, port names)
GROUPS = {
    "samples": ("input", "clk_core", ["smp_data", "smp_valid"]),
    "bc_phase": ("input", "clk_core", ["bc_phase"]),
    "bc_freq": ("input", "clk_core", ["bc_freq"]),
    "bc_dev": ("input", "clk_core", ["bc_dev"]),
    "bc_delay": ("input", "clk_core", ["bc_delay"]),
    "bc_restart": ("input", "clk_core", ["bc_restart"]),
    "bist_cmd": ("input", "clk_core", ["bist_cmd"]),
    "rst_core_sync_n": ("input", "clk_core", ["rst_core_sync_n"]),
    "rst_ring_sync_n": ("input", "clk_ring", ["rst_ring_sync_n"]),
    "ring_in": ("input", "clk_ring", ["ring_in", "ring_in_frame"]),
    "edge_out": ("output", "clk_core", ["edge_out"]),
    "tie_rec": ("output", "clk_core", ["tie_rec"]),
    "tie_rec_valid": ("output", "clk_core", ["tie_rec_valid"]),
    "bist_err": ("output", "clk_core", ["bist_err"]),
    "ring_out": ("output", "clk_ring", ["ring_out", "ring_out_frame"]),
    "scan_out": ("output", "clk_ring", ["scan_out"]),
}
PORT_GROUP = {port: group for group, (_, _, ports) in GROUPS.items() for port in ports}
MODES = ["func", "bist"]
# A configuration entry named like "bist_cmd?13?" gives that bit a budget of its own, and
# the bit then forms a group of its own, listed after the bus's.
BIT_ENTRY = re.compile(r"^(\w+)\?(\d+)\?$")


class CheckError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise CheckError(f"{where}: {text!r} is not a finite number")
    return value


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin.split("/")[-1])


def group_of(pin):
    """The group of a partition pin or port: its bit's own group, else its bus's."""
    port = pin.split("/")[-1]
    return PORT_GROUP.get(port) or PORT_GROUP.get(base_name(port))


def add_bit_groups(path):
    if not path.is_file():
        raise CheckError(f"no {path}")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    bits = {}
    for entry in config.get("timing", {}).get("port", []):
        match = BIT_ENTRY.match(entry.get("name", ""))
        if not match:
            continue
        base, bit = match.groups()
        if base not in PORT_GROUP or GROUPS[PORT_GROUP[base]][2] != [base]:
            raise CheckError(f"{path}: {entry['name']} names a bit of no bus group")
        bits.setdefault(base, set()).add(int(bit))
    if not bits:
        return
    groups = {}
    for group, (direction, clock, ports) in GROUPS.items():
        groups[group] = (direction, clock, ports)
        for bit in sorted(bits.get(ports[0], ()) if ports == [group] else ()):
            name = f"{group}[{bit}]"
            groups[name] = (direction, clock, [name])
    GROUPS.clear()
    GROUPS.update(groups)
    PORT_GROUP.clear()
    PORT_GROUP.update({port: group for group, (_, _, ports) in GROUPS.items() for port in ports})


# budgets from the sign-off configuration
def toml_budgets(path):
    if not path.is_file():
        raise CheckError(f"no {path}")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    entries = config.get("timing", {}).get("port", [])
    budgets = {}
    for mode in MODES:
        for group, (direction, _, ports) in GROUPS.items():
            key = f"{direction}_ns"
            for port in ports:
                # the first entry that names the port in this mode binds, as in sign-off
                entry = next((entry for entry in entries
                              if fnmatch.fnmatchcase(port, entry["name"]) and mode in entry.get("modes", [])), None)
                if entry is None or key not in entry:
                    raise CheckError(f"{path}: no {key} for {port} in mode {mode}")
                low, high = (number(value, f"{path} {entry['name']} {key}") * 1000.0 for value in entry[key])
                previous = budgets.setdefault((mode, group), (low, high))
                if abs(previous[0] - low) > 1e-6 or abs(previous[1] - high) > 1e-6:
                    raise CheckError(f"{path}: the ports of {group} have different budgets in mode {mode}")
    return budgets


# the same figures as the partition's SDC states them
DELAY = re.compile(r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) "
                   r"\[get_ports \{?([^{}\[\]]+(?:\[(?:\*|\d+)\])?(?: [^{}\[\]]+(?:\[(?:\*|\d+)\])?)*)\}?\]$")
VARIABLE = re.compile(r"set (\w+) \[at_mean_arrival (\w+)\]$")
CLOCK = re.compile(r"create_clock -name (\w+) -period (\S+) \[get_ports \w+\]$")
UNCERTAINTY = re.compile(r"set_clock_uncertainty -(setup|hold) (\S+) \[all_clocks\]$")


def sdc_figures(path):
    if not path.is_file():
        raise CheckError(f"no {path}")
    variables, delays, periods, uncertainty = {}, {}, {}, {}
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        where = f"{path}:{number_}"
        if match := VARIABLE.match(text):
            variables[match.group(1)] = match.group(2)
        elif match := CLOCK.match(text):
            periods[match.group(1)] = number(match.group(2), where)
        elif text.startswith("set_clock_uncertainty"):
            match = UNCERTAINTY.match(text)
            if not match:
                raise CheckError(f"{where}: unparsed line: {text!r}")
            uncertainty[match.group(1)] = number(match.group(2), where)
        elif re.match(r"(set_input_delay|set_output_delay|remove_input_delay|remove_output_delay)\b", text):
            match = DELAY.match(text)
            if not match or match.group(2) not in variables:
                raise CheckError(f"{where}: unparsed line: {text!r}")
            direction, variable, side, value, ports = match.groups()
            for port in ports.split():
                name = port.removesuffix("[*]")
                if group_of(name) is None or GROUPS[group_of(name)][0] != direction:
                    raise CheckError(f"{where}: {port} is in no {direction} group")
                key = (direction, name, side)
                if key in delays:
                    raise CheckError(f"{where}: a second {side} delay on {port}")
                delays[key] = (variables[variable], number(value, where))
    missing = [name for name in ("clk_core", "clk_ring") if name not in periods]
    if missing or set(uncertainty) != {"setup", "hold"}:
        raise CheckError(f"{path}: no period for {missing} or no setup and hold uncertainty")
    return delays, periods, uncertainty


def agree(budgets, figures, mode, path):
    delays = figures[0]
    for group, (direction, clock, ports) in GROUPS.items():
        low, high = budgets[(mode, group)]
        for port in ports:
            for side, expected in (("min", low), ("max", high)):
                # a bit without a delay of its own takes its bus's, as in the SDC
                found = delays.get((direction, port, side)) or delays.get((direction, base_name(port), side))
                if found is None:
                    raise CheckError(f"{path}: no {direction} {side} delay on {port}")
                if found[0] != clock or abs(found[1] - expected) > 1e-6:
                    raise CheckError(f"{path}: {port} {side} is {found[1]:g} ps on {found[0]}, "
                                     f"the configuration says {expected:g} ps on {clock}")


# measurement files from flow/top/budgets.tcl
def read_partition(path):
    if not path.is_file():
        raise CheckError(f"no {path}")
    found = {"mean": {}, "reference": {}, "port": {}, "slack": {}}
    for index, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{index}"
        if len(words) == 2 and words[0] == "corner":
            continue
        if len(words) == 3 and words[0] == "mean":
            found["mean"][words[1]] = number(words[2], where)
        elif len(words) == 5 and words[0] in ("reference", "port"):
            found[words[0]].setdefault(words[1], []).append((number(words[3], where), number(words[4], where)))
        elif len(words) == 4 and words[0] == "slack" and words[2] in ("max", "min"):
            found["slack"][(words[1], words[2])] = number(words[3], where)
        else:
            raise CheckError(f"{where}: unparsed line: {line!r}")
    for clock in ("clk_core", "clk_ring"):
        for kind in ("mean", "reference", "port"):
            if clock not in found[kind]:
                raise CheckError(f"{path}: no {kind} for {clock}")
        if len(found["reference"][clock]) != 1:
            raise CheckError(f"{path}: {len(found['reference'][clock])} reference registers for {clock}")
    return found


def read_top(path):
    if not path.is_file():
        raise CheckError(f"no {path}")
    clocks, pins = {}, {}
    for index, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{index}"
        if words and words[0] in ("corner", "mean", "reference") and len(words) in (2, 3, 5):
            continue
        if len(words) == 4 and words[0] == "clock":
            clocks[words[1]] = (number(words[2], where), number(words[3], where))
        elif len(words) in (4, 5) and words[0] in ("input", "output") and words[2] in ("rise", "fall"):
            instance = words[1].split("/")[0]
            group = group_of(words[1])
            if group is None:
                continue
            if GROUPS[group][0] != words[0] or (len(words) == 5) != (words[0] == "output"):
                raise CheckError(f"{where}: {words[1]} is not an {GROUPS[group][0]} of group {group}")
            values = tuple(number(word, where) for word in words[3:])
            pins.setdefault((instance, group), []).append((words[1], *values))
        else:
            raise CheckError(f"{where}: unparsed line: {line!r}")
    return clocks, pins


# one session a level and corner
def measure(out, build, jobs):
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found")
    settings = flow_settings(["SLOW_CELL_LIBS", "FAST_CELL_LIBS", "MACRO_LIBS"])
    runs = []
    for corner, name in CORNERS.items():
        runs.append(("partition", corner, {
            "INPUT_DB": build / "cdr_channel" / "final" / "final.odb",
            "SPEF": build / "signoff" / "cdr_channel" / "parasitics" / f"{name}.spef",
            "SDC": ROOT / "flow" / "sdc" / "cdr_channel.func.sdc"}))
        runs.append(("top", corner, {
            "INPUT_DB": build / "groyne_cdr" / "final" / "final.odb",
            "SPEF": build / "signoff" / "groyne_cdr" / "parasitics" / f"{name}.spef",
            "CHANNEL_LIB": build / "cdr_channel" / "views" / f"cdr_channel_{corner}.lib",
            "SDC": ROOT / "flow" / "sdc" / "groyne_cdr.func.sdc"}))
    for _, _, files in runs:
        for path in files.values():
            if not path.is_file() or path.stat().st_size == 0:
                raise CheckError(f"no {path}")

    # Two threads in all, shared between the sessions that run at once.
    threads = str(max(1, 2 // jobs))
    pending = list(runs)
    running = []
    failures = []
    while pending or running:
        while pending and len(running) < jobs:
            level, corner, files = pending.pop(0)
            report = out / f"{level}.{corner}.txt"
            report.unlink(missing_ok=True)
            log = out / f"{level}.{corner}.log"
            environment = {**os.environ, **settings, "TMPDIR": "/tmp", "LEVEL": level, "CORNER": corner,
                           "REPORT": str(report), **{key: str(value) for key, value in files.items()}}
            handle = open(log, "w")
            process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads,
                                        str(ROOT / "flow" / "top" / "budgets.tcl")],
                                       cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, env=environment)
            running.append((process, handle, log, report))
        process, handle, log, report = running.pop(0)
        try:
            code = process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = "time-out"
        handle.close()
        text = log.read_text(errors="replace")
        if code != 0 or re.search(r"^(Error|\[ERROR)", text, re.MULTILINE) or not report.is_file():
            tail = " | ".join(text.splitlines()[-3:])
            failures.append(f"{log.name} ({code}): {tail}")
    if failures:
        raise CheckError("session failed: " + "; ".join(failures))


def ceiling(value, step=5.0):
    return step * math.ceil(value / step - 1e-9)


def floor(value, step=5.0):
    return step * math.floor(value / step + 1e-9)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build", help="build folder")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "checks" / "budgets")
    parser.add_argument("--config", type=pathlib.Path, default=ROOT / "signoff" / "cdr_channel.toml")
    parser.add_argument("--sdc-dir", type=pathlib.Path, default=ROOT / "flow" / "sdc")
    parser.add_argument("--measured", type=pathlib.Path,
                        help="judge the measurement files in this folder instead of running the sessions")
    parser.add_argument("--margin", type=float, default=20.0, help="ps over the worst figure, for new budgets")
    parser.add_argument("--jobs", type=int, default=1, choices=[1, 2])
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    failures = 0

    def item(passed, text):
        nonlocal failures
        print(("PASS " if passed else "FAIL ") + text)
        failures += 0 if passed else 1

    try:
        add_bit_groups(arguments.config)
        budgets = toml_budgets(arguments.config)
        figures = {}
        for mode in MODES:
            path = arguments.sdc_dir / f"cdr_channel.{mode}.sdc"
            figures[mode] = sdc_figures(path)
            agree(budgets, figures[mode], mode, path)
        item(True, f"{arguments.config.name}, cdr_channel.func.sdc and cdr_channel.bist.sdc state the same budgets")
        _, periods, uncertainty = figures["func"]

        folder = arguments.measured.resolve() if arguments.measured else out
        if not arguments.measured:
            measure(out, arguments.build.resolve(), arguments.jobs)
        partition = {corner: read_partition(folder / f"partition.{corner}.txt") for corner in CORNERS}
        top = {corner: read_top(folder / f"top.{corner}.txt") for corner in CORNERS}

        # Frames
        # The mean frame is the clock pin's arrival in the top, midway between early and
        # late, plus the mean from the partition's own session, as sign-off states it. That
        # mean holds the SDC's driving cell on the clock port, a stage the top's pin arrival
        # already holds, and OpenSTA counts a -reference_pin delay from that register's late
        # arrival in max checks and its early one in min checks. We judge in the reference
        # frame, which follows exactly that, and show the mean frame beside it.
        def frames(corner, instance, clock):
            clocks, _ = top[corner]
            pin = f"{instance}/{clock}"
            if pin not in clocks:
                raise CheckError(f"top.{corner}.txt: no clock arrival at {pin}")
            early, late = clocks[pin]
            session = partition[corner]
            mean = (early + late) / 2.0 + session["mean"][clock]
            reference = session["reference"][clock][0]
            port = session["port"][clock]
            port_early = sum(value[0] for value in port) / len(port)
            port_late = sum(value[1] for value in port) / len(port)
            if corner == "slow":
                return mean, late + reference[1] - port_late
            return mean, early + reference[0] - port_early

        # Inputs: arrival less the frame. Outputs (set_output_delay -max D asks the partition
        # for its data by T - D after the frame, less its setup uncertainty, and -min d
        # asks it to hold the data until d before the frame, plus its hold uncertainty):
        # the top's required time R turns into D = frame + T - u - R and d = frame + u - R.
        rows = []
        for group, (direction, clock, _) in GROUPS.items():
            low, high = budgets[("func", group)]
            for corner, side in (("slow", "max"), ("fast", "min")):
                _, pins = top[corner]
                for instance in PARTITIONS:
                    found = pins.get((instance, group))
                    if not found:
                        raise CheckError(f"{group}: no timed pins on {instance} at {corner}")
                    by_mean, by_reference = frames(corner, instance, clock)
                    figures_ = []
                    for name, arrival, *slack in found:
                        if direction == "input":
                            values = [arrival - by_mean, arrival - by_reference]
                        elif side == "max":
                            required = arrival + slack[0]
                            values = [frame + periods[clock] - uncertainty["setup"] - required
                                      for frame in (by_mean, by_reference)]
                        else:
                            required = arrival - slack[0]
                            values = [frame + uncertainty["hold"] - required for frame in (by_mean, by_reference)]
                        figures_.append((values, name))
                    pick = max if side == "max" else min
                    mean_value = pick(value[0] for value, _ in figures_)
                    judged, worst = pick(((values[1], name) for values, name in figures_), key=lambda item_: item_[0])
                    budget = high if side == "max" else low
                    margin = budget - judged if side == "max" else judged - budget
                    rows.append((group, direction, side, instance, judged, mean_value, budget, margin, worst))

        header = (f"{'group':16} {'end':4} {'partition':9} {'measured':>9} {'mean':>9} "
                  f"{'budget':>8} {'margin':>8}  worst pin")
        lines.append("Port budgets of cdr_channel against the top, func mode, ps in the partition's frame")
        lines.append("inputs: arrival at the pin; outputs: the output delay the top needs")
        lines.append("max at SS, min at FF, judged in the reference frame, the mean frame shown beside it")
        lines.append("")
        lines.append(header)
        for group, direction, side, instance, judged, mean_value, budget, margin, worst in rows:
            lines.append(f"{group:16} {side:4} {instance:9} {judged:9.1f} {mean_value:9.1f} "
                         f"{budget:8.1f} {margin:8.1f}  {worst}{'' if margin >= 0 else '  MISS'}")

        # worst per group and end
        lines.append("")
        lines.append("worst per group")
        lines.append(header)
        worst_rows = {}
        for row in rows:
            key = (row[0], row[2])
            if key not in worst_rows or row[7] < worst_rows[key][7]:
                worst_rows[key] = row
        for (group, side), row in worst_rows.items():
            _, direction, _, instance, judged, mean_value, budget, margin, worst = row
            lines.append(f"{group:16} {side:4} {instance:9} {judged:9.1f} {mean_value:9.1f} "
                         f"{budget:8.1f} {margin:8.1f}  {worst}")
            misses = [other[3] for other in rows if (other[0], other[2]) == (group, side) and other[7] < 0]
            item(not misses, f"{group} {side}: worst {judged:.1f} ps on {instance}, budget {budget:g}, "
                 f"margin {margin:.1f}" + (f", misses on {' '.join(misses)}" if misses else ""))

        # New budgets: the worst figure plus the margin, on a 5 ps grid. The partition's own
        # slack moves by the change of budget.
        lines.append("")
        lines.append(f"proposed budgets, {arguments.margin:g} ps over the worst partition, with the partition's slack")
        lines.append(f"{'group':16} {'end':4} {'worst':>9} {'now':>8} {'proposed':>9} {'slack now':>10} {'slack then':>11}")
        for (group, side), row in worst_rows.items():
            judged, budget = row[4], row[6]
            if side == "max":
                proposed = ceiling(judged + arguments.margin)
            else:
                proposed = floor(judged - arguments.margin)
            corner = "slow" if side == "max" else "fast"
            keys = [(port, s) for port, s in partition[corner]["slack"] if s == side and group_of(port) == group]
            slack_now = min((partition[corner]["slack"][key] for key in keys), default=None)
            if slack_now is None:
                lines.append(f"{group:16} {side:4} {judged:9.1f} {budget:8.1f} {proposed:9.1f} {'untimed':>10}")
                continue
            change = budget - proposed if side == "max" else proposed - budget
            lines.append(f"{group:16} {side:4} {judged:9.1f} {budget:8.1f} {proposed:9.1f} {slack_now:10.1f} "
                         f"{slack_now + change:11.1f}")
    except (CheckError, OSError, KeyError, ValueError, TypeError, tomllib.TOMLDecodeError,
            subprocess.SubprocessError) as error:
        item(False, f"budgets: {error}")

    report = out / "budgets.txt"
    report.write_text("\n".join(lines + [f"verdict: {'FAIL' if failures else 'PASS'}"]) + "\n")
    print(f"{'FAIL' if failures else 'PASS'} port budgets, table in {report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
