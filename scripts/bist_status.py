#!/usr/bin/env python3
"""BIST status crossing of top_regs, simulated alone in Verilator."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "bist_status")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            sys.exit(f"bist_status: {tool} not found")

    # The whole RTL list is read, so a module that top_regs gains later comes along;
    # Verilator builds only what the bench instantiates.
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [ROOT / name for name in design["files"]]
    models = sorted((ROOT / "sim").glob("*.v"))
    bench = ROOT / "tests" / "bist_status" / "bist_status_tb.sv"
    missing = [str(path) for path in rtl + models + [bench] if not path.exists()]
    if missing or not models:
        sys.exit("bist_status: missing " + (" ".join(missing) or "macro models"))

    binary = build / "obj" / "bist_status_tb"
    compile_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "--timescale", "1ns/1fs", "--top-module", "bist_status_tb", "-I" + str(ROOT / "rtl"),
                       "-j", str(args.jobs), "--build-jobs", str(args.jobs),
                       "-Mdir", str(build / "obj"), "-o", "bist_status_tb"]
    compile_command += [str(path) for path in rtl + models + [bench]]
    if binary.exists():
        binary.unlink()
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=1200)
    (build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        print(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit("bist_status: compile failed")

    result = subprocess.run([str(binary)], capture_output=True, text=True, timeout=600, cwd=build)
    (build / "run.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith(("fail ", "ring reset:", "BIST_STATUS")):
            print(line)
    lines = [line for line in result.stdout.splitlines() if line.startswith("BIST_STATUS")]
    if result.returncode != 0 or not lines or not lines[-1].startswith("BIST_STATUS PASS"):
        sys.exit("bist_status: failed")


if __name__ == "__main__":
    main()
