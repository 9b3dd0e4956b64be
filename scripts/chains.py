#!/usr/bin/env python3
"""Scan chain lists of both levels: count, balance, synchronizer ends and lock-up latches."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

LEVELS = {"cdr_channel": 4, "groyne_cdr": 2}
COPIES = {"cdr_channel": 8, "groyne_cdr": 1}
PARTITION = "cdr_channel"
BALANCE = 1.10
CLOCKS = {"clk_core", "clk_ring"}
# newest first: the chains must stand in the database that is read
STAGES = ["final/final.odb", "route/route.odb", "cts/cts.odb", "place/place.odb", "scan/scan.odb"]
TIMEOUT = 600


def read_chains(path):
    chains = {}
    seen = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit() or words[3] not in CLOCKS:
            raise RuntimeError(f"{path}:{number}: unparsed line: {line!r}")
        chain, position, instance, clock = int(words[0]), int(words[1]), words[2], words[3]
        if instance in seen:
            raise RuntimeError(f"{path}:{number}: {instance} on a chain twice")
        seen.add(instance)
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise RuntimeError(f"{path}:{number}: position {position} after {len(members)} entries of chain {chain}")
        members.append((instance, clock))
    if not chains:
        raise RuntimeError(f"{path}: no chains")
    return chains


def synchronizer_paths(top):
    """Hierarchical paths of every cdc_sync instance under a module, from the RTL, partitions left out."""
    sources = {}
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            sources[match.group(1)] = match.group(2)
    if top not in sources or "cdc_sync" not in sources:
        raise RuntimeError(f"RTL: no module {top} or cdc_sync")
    instance = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(")
    children = {name: [(child, label) for child, label in instance.findall(body) if child in sources]
                for name, body in sources.items()}
    found = []
    pending = [(top, "")]
    while pending:
        module, prefix = pending.pop()
        for child, label in children[module]:
            path = f"{prefix}{label}"
            if child == "cdc_sync":
                found.append(path)
            elif child != PARTITION:
                pending.append((child, path + "."))
    return found


def newest_database(build, design, chains_file):
    for stage in STAGES:
        database = build / design / stage
        if database.is_file() and database.stat().st_mtime >= chains_file.stat().st_mtime:
            return database
    raise RuntimeError(f"{design}: no database as new as {chains_file}")


def trace_links(design, database, chains, out):
    """Lock-up latch at each change of clock, and the last flop at each scan output, from the database."""
    request = out / f"{design}.links.txt"
    report = out / f"{design}.trace.txt"
    report.unlink(missing_ok=True)
    lines = []
    for chain, members in sorted(chains.items()):
        for (previous, previous_clock), (following, clock) in zip(members, members[1:]):
            if clock != previous_clock:
                lines.append(f"{chain} {{{previous}}} {{{following}}}")
    request.write_text("\n".join(lines) + "\n")
    log = out / f"{design}.trace.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
                                 str(ROOT / "flow" / "signoff" / "chains.tcl")], cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=TIMEOUT,
                                env={**os.environ, "TMPDIR": "/tmp", "INPUT_DB": str(database),
                                     "REQUEST": str(request), "REPORT": str(report)})
    if result.returncode or not report.is_file():
        raise RuntimeError(f"{design}: chain trace failed, see {log}")
    links, outputs, inputs = {}, {}, {}
    for number, line in enumerate(report.read_text().splitlines(), 1):
        words = line.split()
        if len(words) >= 3 and words[0] == "link" and words[1].isdigit():
            links.setdefault(int(words[1]), []).append(words[2:])
        elif len(words) == 4 and words[0] == "output" and words[1].isdigit():
            outputs[int(words[1])] = (words[2], words[3])
        elif len(words) == 4 and words[0] == "input":
            inputs[(words[1], words[2])] = words[3]
        else:
            raise RuntimeError(f"{report}:{number}: unparsed line: {line!r}")
    return links, outputs, inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), help="check one level alone")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build", help="build tree to read")
    arguments = parser.parse_args()
    levels = [arguments.level] if arguments.level else list(LEVELS)

    out = ROOT / "build" / "checks" / "chains"
    out.mkdir(parents=True, exist_ok=True)
    failures = 0

    def item(passed, text):
        nonlocal failures
        print(("PASS " if passed else "FAIL ") + text)
        failures += 0 if passed else 1

    lengths = []
    for design in levels:
        try:
            if shutil.which("openroad") is None:
                raise RuntimeError("openroad not found")
            chains_file = arguments.build / design / "scan" / "chains.txt"
            if not chains_file.is_file():
                raise RuntimeError(f"no chain list {chains_file}")
            chains = read_chains(chains_file)
            database = newest_database(arguments.build, design, chains_file)
            print(f"read {design}: {chains_file.resolve()}, {database.resolve()}")

            # chain count
            expected = LEVELS[design]
            item(sorted(chains) == list(range(expected)),
                 f"{design}: chains {' '.join(map(str, sorted(chains)))} (expected {expected}, numbered from 0)")
            for chain, members in sorted(chains.items()):
                lengths.extend([(f"{design} {chain}", len(members))] * COPIES[design])

            # chain ends on a synchronizer's first stage
            paths = synchronizer_paths(design)
            first_stage = re.compile(r"^(" + "|".join(re.escape(path) for path in paths) + r")\.meta(\[\d+\])?_reg$")
            stages = {instance for members in chains.values() for instance, _ in members if first_stage.match(instance)}
            covered = {path for path in paths if any(instance.startswith(path + ".meta") for instance in stages)}
            item(bool(paths) and covered == set(paths),
                 f"{design}: {len(stages)} synchronizer first stages on the chains from {len(paths)} cdc_sync instances"
                 + ("" if covered == set(paths) else
                    "; none found for " + " ".join(sorted(set(paths) - covered)[:4])))
            links, outputs, inputs = trace_links(design, database, chains, out)

            # The partitions' chains take the low scan ports, four to a partition, and the top's own come after.
            offset = 0
            if design != PARTITION:
                offset = LEVELS[PARTITION] * COPIES[PARTITION]
                for port in range(offset):
                    copy, chain = divmod(port, LEVELS[PARTITION])
                    instance = f"u_chan{copy}"
                    source = inputs.get((instance, f"scan_in[{chain}]"), "none")
                    driver = " ".join(outputs.get(port, ("none", "none")))
                    item(source == f"scan_in[{port}]" and driver == f"{instance} scan_out[{chain}]",
                         f"{design} port {port}: scan_in[{port}] to {instance}/scan_in[{chain}] (traced from {source}), "
                         f"scan_out[{port}] from {instance}/scan_out[{chain}] (traced from {driver.replace(' ', '/')})")

            # chain ends
            for chain, members in sorted(chains.items()):
                last = members[-1][0]
                port = offset + chain
                traced = outputs.get(port, ("none", "none"))[0]
                problems = []
                if first_stage.match(last):
                    problems.append(f"ends on the first stage {last}")
                if traced != last:
                    problems.append(f"scan_out[{port}] driven by {traced}, not by {last}")
                item(not problems, f"{design} chain {chain}: ends on {last} at scan_out[{port}]" + ("; " + "; ".join(problems) if problems else ""))

            # lock-up latch at every change of clock
            for chain, members in sorted(chains.items()):
                changes = [(index, members[index - 1][1], members[index][1])
                           for index in range(1, len(members)) if members[index][1] != members[index - 1][1]]
                found = links.get(chain, [])
                problems = []
                if len(found) != len(changes):
                    problems.append(f"{len(found)} links traced for {len(changes)} changes")
                for (index, launch, capture), words in zip(changes, found):
                    if words[0] != "latch":
                        problems.append(f"no lock-up latch before position {index} ({' '.join(words)})")
                        continue
                    master, latch_clock, launch_root, capture_root, source = words[1:6]
                    if not master.startswith("DLL"):
                        problems.append(f"{master} before position {index} is no low-transparent latch")
                    if latch_clock != launch_root or launch_root != launch or capture_root != capture:
                        problems.append(f"latch before position {index} clocked by {latch_clock}, "
                                        f"launch {launch_root}, capture {capture_root}")
                    if source != members[index - 1][0]:
                        problems.append(f"latch before position {index} fed by {source}")
                summary = ", ".join(f"{launch} to {capture} at {index}" for index, launch, capture in changes) or "one clock"
                item(not problems, f"{design} chain {chain}: {len(members)} flops, {summary}"
                     + ("" if not changes or problems else ", lock-up latch in place")
                     + ("; " + "; ".join(problems) if problems else ""))
        except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
            item(False, f"{design}: {error}")

    # balance over every chain of the chip
    if lengths:
        longest = max(lengths, key=lambda entry: entry[1])
        shortest = min(lengths, key=lambda entry: entry[1])
        ratio = longest[1] / shortest[1] if shortest[1] else float("inf")
        count = len(lengths)
        complete = count == sum(LEVELS[design] * COPIES[design] for design in levels)
        item(ratio <= BALANCE and complete,
             f"balance: {count} chains, longest {longest[1]} ({longest[0]}), shortest {shortest[1]} ({shortest[0]}), "
             f"ratio {ratio:.3f} (at most {BALANCE:.2f})" + ("" if complete else f"; not all {sum(LEVELS[design] * COPIES[design] for design in levels)} chains read"))

    scope = f"{arguments.level} alone" if arguments.level else "both levels"
    if failures:
        print(f"FAIL chains, {scope}: {failures} items")
        return 1
    print(f"PASS chains, {scope}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
