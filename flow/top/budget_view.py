#!/usr/bin/env python3
"""Timing view of cdr_channel whose port arcs are the partition's port budgets, for the top's stages."""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import budget_check  # noqa: E402
from budget_check import GROUPS, CheckError  # noqa: E402

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"(\w+)"')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)')
TABLE = re.compile(r'^\s*(\w+)\((\w+)\)\s*\{')
VALUES = re.compile(r'^(\s*values\(")([^"]+)("\);.*)$')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", type=pathlib.Path, required=True, help="the partition's own view")
    parser.add_argument("--corner", choices=["slow", "fast"], required=True)
    parser.add_argument("--partition", type=pathlib.Path, required=True,
                        help="the partition's clock figures from flow/top/budgets.tcl at this corner")
    parser.add_argument("--config", type=pathlib.Path, default=ROOT / "signoff" / "cdr_channel.toml")
    parser.add_argument("--sdc", type=pathlib.Path, default=ROOT / "flow" / "sdc" / "cdr_channel.func.sdc")
    parser.add_argument("--top-sdc", type=pathlib.Path, default=ROOT / "flow" / "sdc" / "groyne_cdr.func.sdc",
                        help="the top's constraints, whose derates act on the clock-to-output arcs")
    parser.add_argument("--credit", nargs="*", default=[], metavar="GROUP:PS",
                        help="what the top's check reads beyond the budget check on an input group, ps")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    credits = {}
    for item in arguments.credit:
        group, _, value = item.partition(":")
        try:
            credits[group] = float(value)
        except ValueError:
            sys.exit(f"budget view: {item!r} is not GROUP:PS")
    try:
        budget_check.add_bit_groups(arguments.config)
        budgets = budget_check.toml_budgets(arguments.config)
        _, periods, uncertainty = budget_check.sdc_figures(arguments.sdc)
        partition = budget_check.read_partition(arguments.partition)
    except CheckError as error:
        sys.exit(f"budget view: {error}")

    # The top derates a clock-to-output arc as a cell delay, late at SS and early at FF,
    # while the budget's figure holds the partition's own derates already.
    derates = dict(re.findall(r"^set_timing_derate -(early|late) (\S+)$", arguments.top_sdc.read_text(), re.MULTILINE))
    if set(derates) != {"early", "late"}:
        sys.exit(f"budget view: no early and late derate in {arguments.top_sdc}")
    derate = float(derates["late" if arguments.corner == "slow" else "early"])

    # Latency from the clock port to the register that the budgets count from: late at
    # SS for the maximum, early at FF for the minimum, as the budget check takes it.
    latency = {}
    for clock in ("clk_core", "clk_ring"):
        reference = partition["reference"][clock][0]
        port = partition["port"][clock]
        if arguments.corner == "slow":
            latency[clock] = reference[1] - sum(value[1] for value in port) / len(port)
        else:
            latency[clock] = reference[0] - sum(value[0] for value in port) / len(port)

    # Arc values, ps. Each arc takes the stricter of the budget and the partition's own
    # figure, since the top's sign-off times the partitions by their own views. An
    # input's setup (SS) or hold (FF) takes the budget's edge, and the uncertainty that
    # the top's check subtracts again is added back. The budget check counts an input
    # from the clock pin's late arrival at SS and its early one at FF, where the top's
    # setup check reads the pin's early arrival and its hold check the late one, less
    # the clock path that launch and capture share. The credit gives that difference
    # back, so that the stages neither pad nor speed up a path further than the budget
    # asks. An output's clock-to-output arc at any load is the latest (SS) or earliest
    # (FF) time that its budget lets the data change, before the top's derate: the
    # budget check reads what the top needs at the pin, whatever it loads the pin with.
    targets = {}
    for group, (direction, clock, ports) in GROUPS.items():
        if group == "ring_out":
            continue
        low, high = budgets[("func", group)]
        period = periods[clock]
        credit = credits.get(group, 0.0)
        if direction == "input" and arguments.corner == "slow":
            value = period - uncertainty["setup"] - latency[clock] - high - credit
            targets[group] = (clock, "setup_rising", value)
        elif direction == "input":
            value = latency[clock] + low - uncertainty["hold"] - credit
            targets[group] = (clock, "hold_rising", value)
        elif arguments.corner == "slow":
            targets[group] = (clock, "rising_edge", (latency[clock] + period - uncertainty["setup"] - high) / derate)
        else:
            targets[group] = (clock, "rising_edge", (latency[clock] + uncertainty["hold"] - low) / derate)

    text = arguments.view.read_text().splitlines()
    out = []
    pin = related = kind = None
    table = None
    changed = {}
    for line in text:
        if match := PIN.match(line):
            pin = match.group(1)
        elif match := RELATED.match(line):
            related = match.group(1)
        elif match := TYPE.match(line):
            kind = match.group(1)
        elif match := TABLE.match(line):
            table = match.group(1)
        elif (match := VALUES.match(line)) and pin is not None:
            group = budget_check.group_of(pin)
            target = targets.get(group)
            if target and target[0] == related and target[1] == kind:
                values = [float(value) for value in match.group(2).split(",")]
                if table in ("cell_rise", "cell_fall"):
                    pick = max if arguments.corner == "slow" else min
                    values = [pick(value, target[2]) for value in values]
                elif table in ("rise_constraint", "fall_constraint"):
                    values = [max(value, target[2]) for value in values]
                else:
                    out.append(line)
                    continue
                line = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
                changed[group] = changed.get(group, 0) + 1
        out.append(line)

    unknown = [group for group in credits if group not in targets or GROUPS[group][0] != "input"]
    if unknown:
        sys.exit(f"budget view: a credit for {', '.join(unknown)}, which is no input group")
    missing = [group for group in targets if group not in changed]
    if missing:
        sys.exit(f"budget view: no {arguments.corner} arcs found for {', '.join(missing)}")
    arguments.out.write_text("\n".join(out) + "\n")
    for group, (clock, kind, value) in targets.items():
        print(f"budget view {arguments.corner}: {group:16} {kind:13} {value:8.1f} ps on {clock}, {changed[group]} tables")


if __name__ == "__main__":
    main()
