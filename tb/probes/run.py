#!/usr/bin/env python3
"""Internal probes run"""

import argparse
import json
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]


def main():
    parser = argparse.ArgumentParser(description="Run every bench run with the internal probes bound into the RTL.")
    parser.add_argument("--work", default=str(ROOT / "build" / "probes"), help="build folder")
    parser.add_argument("--rtl", help="folder with a changed copy of the RTL files, by the same names")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    parser.add_argument("--only", nargs="*", default=[], help="run only these tests")
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs for every run, such as +probe_done_wait=10")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Take the RTL from the checkout or from the changed copy
    rtl = [ROOT / name for name in design["files"]]
    if args.rtl:
        rtl = [pathlib.Path(args.rtl) / pathlib.Path(name).name for name in design["files"]]
    missing = [str(path) for path in rtl if not path.is_file()]
    if missing:
        print(f"probes: FAIL: missing RTL files {missing}")
        return 1
    models = [ROOT / "tb" / "models" / f"{name}.sv" for name in design["macros"]] + [ROOT / "tb" / "models" / "icg_cell.sv"]
    bench = [ROOT / name for name in design["bench"]["files"]]
    probes = pathlib.Path(__file__).with_name("msf_probes.sv")

    # Build the bench with the probes
    print(f"probes: building in {work}", flush=True)
    start = time.time()
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", design["bench"]["top"],
               "--Mdir", str(work / "obj"), "-o", "bench", "-j", str(args.jobs),
               "--MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               f"-I{ROOT / 'rtl'}", f"-I{ROOT / 'tb'}", f"-I{ROOT / 'model'}",
               *map(str, models + rtl + bench + [probes])]
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode != 0:
            print(f"probes: FAIL: the build failed, see {work / 'build.log'}")
            return 1
    print(f"probes: built in {time.time() - start:.0f} s", flush=True)

    # Run every test and collect the probes' lines
    runs = design["bench"]["plusargs"]
    if args.only:
        runs = [run for run in runs if any(f"test={name}" in run.split() or f"+test={name}" in run.split() for name in args.only)]
    period = design["clocks"][0]["period_ns"]
    failed = 0
    for run in runs:
        name = run.replace("+", "").replace(" ", ",")
        start = time.time()
        try:
            result = subprocess.run([str(work / "obj" / "bench"), *run.split(), *args.plusargs, f"+period_ns={period}"], cwd=ROOT,
                                    capture_output=True, text=True, timeout=600)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output, result = "timed out", None
        (work / f"{name}.log").write_text(output)
        lines = output.strip().split("\n")
        passed = result is not None and result.returncode == 0 and "BENCH PASS" in lines \
            and "BENCH FAIL" not in output and "%Error" not in output
        errors = [line for line in lines if "%Error" in line or "BENCH FAIL" in line]
        print(f"probes: {name} {'pass' if passed else 'FAIL'} in {time.time() - start:.1f} s", flush=True)
        for line in errors[:3]:
            print(f"  {line}")
        for line in lines:
            if line.startswith("probe: "):
                print(f"  {line}")
        failed += not passed
    print(f"probes: {len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
