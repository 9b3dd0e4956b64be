#!/usr/bin/env python3
"""Four-state reset check of the whole design in Icarus.

Icarus reads only part of SystemVerilog, so Yosys elaborates the RTL first
(read_slang, proc) and writes it back as plain Verilog with the macros left as
cells; the behavioural macro models then stand in for them.
"""

import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    build = ROOT / "build" / "xcheck"
    build.mkdir(parents=True, exist_ok=True)
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            sys.exit(f"xcheck: {tool} not found")

    design = json.loads((ROOT / "design.json").read_text())
    rtl = [ROOT / name for name in design["files"]]
    models = sorted((ROOT / "sim").glob("*.v"))
    bench = ROOT / "tests" / "xcheck" / "xcheck_tb.sv"
    missing = [str(path) for path in rtl + models + [bench] if not path.exists()]
    if missing or not models:
        sys.exit("xcheck: missing " + (" ".join(missing) or "macro models"))

    # elaborate to plain Verilog
    liberty = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    # a hardened block among the macros is elaborated from its RTL
    modules = {pathlib.Path(name).stem for name in design["files"]}
    macros = [liberty / f"{name}.lib" for name in design["macros"] if name not in modules]
    elaborated = build / "elaborated.v"
    script = build / "elaborate.ys"
    script.write_text(
        "read_liberty -lib " + " ".join(str(path) for path in macros) + "\n"
        + f"read_slang -I {ROOT / 'rtl'} " + " ".join(str(path) for path in rtl) + f" --top {design['top']}\n"
        + f"hierarchy -top {design['top']}\n"
        + "proc\n"
        + "opt_clean\n"
        + f"write_verilog -noattr {elaborated}\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True, timeout=900,
                            env={**os.environ, "TMPDIR": "/tmp"})
    (build / "elaborate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not elaborated.exists():
        print(result.stdout + result.stderr)
        sys.exit("xcheck: elaboration failed")
    sources = [elaborated] + models + [bench]

    binary = build / "xcheck.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "xcheck_tb"]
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
