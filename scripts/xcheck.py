#!/usr/bin/env python3
"""Four-state reset check of the whole design in Icarus."""

import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    build = ROOT / "build" / "xcheck"
    build.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            sys.exit(f"xcheck: {tool} not found")

    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    sources += sorted((ROOT / "sim").glob("*.v"))
    sources.append(ROOT / "tests" / "xcheck" / "xcheck_tb.sv")
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        sys.exit("xcheck: missing " + " ".join(missing))

    binary = build / "xcheck.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "xcheck_tb", "-I", str(ROOT / "rtl")]
    compile_command += [str(path) for path in sources]
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=600)
    (build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit("xcheck: compile failed")

    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=900)
    (build / "run.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("XCHECK")]
    for line in lines:
        print(line)
    if result.returncode != 0 or not lines or lines[-1] != "XCHECK PASS":
        sys.exit("xcheck: failed")


if __name__ == "__main__":
    main()
