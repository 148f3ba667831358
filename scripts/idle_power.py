#!/usr/bin/env python3
"""Idle power against the workload's"""

import argparse
import json
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

LIMIT_PCT = 15.0
IDLE_WINDOW = {"from_ns": "idle_window_start_ns", "to_ns": "idle_window_end_ns"}


def write_idle_config(config, path):
    """Copy of the sign-off configuration whose power window is the idle one."""
    text = Path(config).read_text()
    table = re.search(r"^\[power\]\n(.*?)(?=^\[|\Z)", text, re.M | re.S)
    if not table:
        raise SystemExit(f"idle: FAIL, {config} has no [power] table")
    body = table.group(1)
    for key, figure in IDLE_WINDOW.items():
        body, count = re.subn(rf"^{key}\s*=.*$", f'{key} = "{figure}"', body, flags=re.M)
        if count != 1:
            raise SystemExit(f"idle: FAIL, [power] of {config} has no single {key}")
    text = text[:table.start(1)] + body + text[table.end(1):]
    Path(path).write_text(text)

    # Make sure nothing else changed
    original = tomllib.loads(Path(config).read_text())
    idle = tomllib.loads(text)
    for key in IDLE_WINDOW:
        original["power"].pop(key)
        idle["power"].pop(key)
    if original != idle:
        raise SystemExit(f"idle: FAIL, {path} differs from {config} beyond the power window")
    print(f"idle: {path} measures power from {IDLE_WINDOW['from_ns']} to {IDLE_WINDOW['to_ns']}")


def run_power(config, out, threads):
    print(f"idle: running the power check of {config} into {out}", flush=True)
    start = time.time()
    lines = []
    with subprocess.Popen(["signoff", "run", config, "--only", "power", "--out", out, "-j", str(threads)],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as run:
        for line in run.stdout:
            print(line, end="", flush=True)
            lines.append(line)
    Path(out).mkdir(parents=True, exist_ok=True)
    (Path(out) / "run.log").write_text("".join(lines))
    print(f"idle: exit {run.returncode} after {time.time() - start:.0f} s")
    return Path(out) / "report.json"


def standard_cell_power(report, window):
    """Power less the macros' from a sign-off report whose power check passed."""
    if not Path(report).is_file():
        print(f"idle: FAIL, no report {report} for the {window} window")
        return None
    report_data = json.loads(Path(report).read_text())
    power = report_data.get("checks", {}).get("power", {})
    figures = report_data.get("figures", {})
    if power.get("status") != "pass" or "power_mw" not in figures or "macro_power_mw" not in figures:
        failed = [item.get("text", "") for item in power.get("items", []) if item.get("status") != "pass"]
        print(f"idle: FAIL, the power check of the {window} window is {power.get('status', 'missing')} "
              f"in {report}{': ' + '; '.join(failed) if failed else ''}")
        return None
    cells = figures["power_mw"] - figures["macro_power_mw"]
    print(f"idle: {window} window of {figures.get('workload_ns', 0):.0f} ns: {figures['power_mw']:.3f} mW in all, "
          f"{figures['macro_power_mw']:.3f} mW in macros, {cells:.3f} mW in standard cells")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/msf.toml")
    parser.add_argument("--work", default="build/checks/idle_power")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--workload-report", help="report of a sign-off run that measured the workload window")
    parser.add_argument("--judge", nargs=2, metavar=("WORKLOAD_REPORT", "IDLE_REPORT"),
                        help="judge two reports and run nothing")
    args = parser.parse_args()

    if args.judge:
        workload_report, idle_report = args.judge
    else:
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        idle_config = work / "msf_idle.toml"
        write_idle_config(args.config, idle_config)
        if subprocess.run(["signoff", "validate", str(idle_config)]).returncode != 0:
            print(f"idle: FAIL, {idle_config} is not a valid configuration")
            return 1
        workload_report = args.workload_report or run_power(args.config, str(work / "workload"), args.threads)
        idle_report = run_power(str(idle_config), str(work / "idle"), args.threads)

    # Standard-cell power of each window
    workload = standard_cell_power(workload_report, "workload")
    idle = standard_cell_power(idle_report, "idle")
    if workload is None or idle is None or workload <= 0:
        print("idle: FAIL, the ratio could not be formed")
        return 1
    ratio = 100.0 * idle / workload
    passed = ratio <= LIMIT_PCT
    print(f"idle: {'pass' if passed else 'FAIL'}: idle standard-cell power {ratio:.1f}% of the workload's, "
          f"at most {LIMIT_PCT:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
