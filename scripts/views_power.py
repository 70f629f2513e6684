#!/usr/bin/env python3
# =====================================================================
# views_power.py    Power reports and their index among the views
# =====================================================================

import argparse
import json
import os
import re
import shutil
import sys

RUNS = ("idle", "quarter", "full")
FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw", "clock_power_mw",
           "leakage_power_mw", "workload_ns")

HEADER = """\
Power of the halo fold and unfold engine, hfe
==============================================

Estimates only. The SRAM macros (fakeram_256x128, fakeram7_64x256) have
abstract models with a typical view only, so their power, and every total
below, rests on those models. Each figure is the sign-off power check on
the final netlist with extracted parasitics, over a window of a gate-level
bench run, without glitches.

The table lists the three load cases. Cell power is the total less macro
and pad power.
"""


class Miss(Exception):
    pass


def read_run(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Miss(f"{path} is missing or empty")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Miss(f"{path} cannot be read ({error})")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise Miss(f"{path} holds no power check")
    if check.get("status") != "pass":
        raise Miss(f"the power check of {path} is {check.get('status')!r}")

    figures = {}
    for name in FIGURES:
        value = check.get("figures", {}).get(name, {})
        value = value.get("value") if isinstance(value, dict) else None
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Miss(f"{path} has no figure {name}")
        figures[name] = float(value)

    total = next((item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"), "")
    found = re.search(r" on the run (\S+), mode (\S+), corner (\S+)$", total)
    if not found:
        raise Miss(f"{path}: no run, mode and corner in {total!r}")
    window = None
    for note in check.get("notes", []):
        if match := re.fullmatch(r"activity is counted from (\S+) to (\S+) ns of the run's \S+", note):
            window = tuple(float(value) for value in match.groups())
    if window is None:
        raise Miss(f"{path} states no window")
    return {"figures": figures, "run": found.group(1), "mode": found.group(2),
            "corner": found.group(3), "window": window}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff", help="folder of the power_* runs")
    parser.add_argument("--views", default="build/views")
    args = parser.parse_args()

    rows, problems = [], []
    for name in RUNS:
        source = os.path.join(args.signoff, f"power_{name}", "report.json")
        try:
            run = read_run(source)
        except Miss as error:
            problems.append(str(error))
            continue
        shutil.copyfile(source, os.path.join(args.views, f"power_{name}.json"))
        rows.append((name, source, run))
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}", file=sys.stderr)
        return 1

    lines = [HEADER]
    lines.append(f"{'Load':<8} {'Bench run':<14} {'Mode':<5} {'Corner':<6} {'Window (ns)':<19} "
                 f"{'Total mW':>9} {'Macro mW':>9} {'Cell mW':>8} {'Clock mW':>9} {'Leak mW':>8}  Report")
    for name, source, run in rows:
        figures = run["figures"]
        cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
        start, end = run["window"]
        lines.append(f"{name:<8} {run['run']:<14} {run['mode']:<5} {run['corner']:<6} {f'{start:.1f}-{end:.1f}':<19} "
                     f"{figures['power_mw']:>9.3f} {figures['macro_power_mw']:>9.3f} {cells:>8.3f} "
                     f"{figures['clock_power_mw']:>9.3f} {figures['leakage_power_mw']:>8.3f}  power_{name}.json")
    lines.append("")
    lines.append("The reports are copies of the power check's report.json of each run:")
    for name, source, _ in rows:
        lines.append(f"  {f'power_{name}.json':<20} from {source}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.views, "power.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
