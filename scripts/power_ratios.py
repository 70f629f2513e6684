#!/usr/bin/env python3
# =====================================================================
# power_ratios.py    Idle and quarter-rate standard-cell power ratios
# =====================================================================

import argparse
import json
import os
import re
import sys

# Run: default report, limit of the ratio to full load, bench run
RUNS = {
    "full":    ("build/signoff/power_full/report.json",    None, "test=workload"),
    "idle":    ("build/signoff/power_idle/report.json",    0.15, "test=quarter"),
    "quarter": ("build/signoff/power_quarter/report.json", 0.40, "test=quarter"),
}
TABLE = "build/signoff/power_ratios.txt"
SELFTEST = "build/metrics_own/power_selftest"

# An average over fewer cycles says little, so a shorter window is refused.
CLK_PERIOD_NS = 0.909
MIN_CYCLES = 100

FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "workload_ns")

ESTIMATE = "* Estimate: the SRAM macros have abstract, typical-only models, so every figure is an estimate."


class Miss(Exception):
    pass


def close(a, b, relative=1e-6, absolute=1e-9):
    return abs(a - b) <= max(relative * max(abs(a), abs(b)), absolute)


# ---------------------------------------------------------------------
# One report
# ---------------------------------------------------------------------

def read_run(name, path):
    if not os.path.isfile(path):
        raise Miss(f"{path} does not exist")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Miss(f"{path} cannot be read ({error})")

    check = report.get("checks", {}).get("power") if isinstance(report.get("checks"), dict) else None
    if not isinstance(check, dict):
        raise Miss(f"{path} holds no power check")
    if check.get("status") != "pass":
        missed = [f"{item.get('name')}: {item.get('text')}" for item in check.get("items", []) if item.get("status") != "pass"]
        raise Miss(f"the power check of {path} is {check.get('status')!r}" + (f" ({missed[0]})" if missed else ""))

    figures = {}
    for figure in FIGURES:
        value = check.get("figures", {}).get(figure, {})
        value = value.get("value") if isinstance(value, dict) else None
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Miss(f"{path} has no figure {figure}")
        figures[figure] = float(value)

    total = next((item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"), "")
    found = re.search(r" on the run (.+), mode (\S+), corner (\S+)$", total)
    if not found:
        raise Miss(f"{path}: the run, mode and corner cannot be read from the item total ({total!r})")
    run, mode, corner = found.groups()
    if run != RUNS[name][2]:
        raise Miss(f"{path} measured the run {run}, not {RUNS[name][2]}")

    # The window is only stated in the check's notes.
    window = None
    for note in check.get("notes", []):
        if found := re.fullmatch(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", note):
            window = tuple(float(value) for value in found.groups())
    if window is None:
        raise Miss(f"{path} states no window of the run")
    start, end, length = window
    if not 0 <= start < end <= length + 1:
        raise Miss(f"{path}: the window {start:g} to {end:g} ns does not lie within the run's {length:g} ns")
    if end - start < MIN_CYCLES * CLK_PERIOD_NS:
        raise Miss(f"{path}: the window {start:g} to {end:g} ns holds fewer than {MIN_CYCLES} cycles of clk")
    if not close(figures["workload_ns"], end - start, relative=1e-4, absolute=0.01):
        raise Miss(f"{path}: workload_ns {figures['workload_ns']:g} is not the window's {end - start:g} ns")

    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    parts = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    if not close(cells, parts):
        raise Miss(f"{path}: total less macro and pad power is {cells:.6g} mW, but the clock, sequential and "
                   f"combinational parts add up to {parts:.6g} mW")
    if cells <= 0:
        raise Miss(f"{path}: the standard-cell power is {cells:.6g} mW")

    own = os.path.relpath(os.path.dirname(path)) + os.sep
    inputs = {key: value for key, value in report.get("inputs", {}).items() if not key.startswith(own)}
    return {"path": path, "figures": figures, "cells": cells, "run": run, "method": (mode, corner),
            "window": window, "inputs": inputs}


# ---------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------

def compare(paths):
    lines, problems, runs = [], [], {}
    for name, path in paths.items():
        try:
            runs[name] = read_run(name, path)
        except Miss as error:
            problems.append(f"{name}: {error}")

    if len(runs) == len(RUNS):
        methods = {run["method"] for run in runs.values()}
        if len(methods) > 1:
            problems.append(f"the runs differ in mode or corner: {sorted(methods)}")
        common = set.intersection(*(set(run["inputs"]) for run in runs.values()))
        changed = sorted(key for key in common if len({run["inputs"][key] for run in runs.values()}) > 1)
        if changed:
            problems.append(f"the runs read different versions of {', '.join(changed[:3])}")
        if not any(key.endswith(".odb") for key in common):
            problems.append("no database appears among the inputs of all three runs")
        idle, quarter = runs["idle"]["window"], runs["quarter"]["window"]
        if idle[2] != quarter[2]:
            problems.append(f"the idle and quarter-rate windows come from runs of {idle[2]:g} and {quarter[2]:g} ns")
        if idle[0] < quarter[1] and quarter[0] < idle[1]:
            problems.append(f"the idle window {idle[0]:g}-{idle[1]:g} ns overlaps the quarter-rate one "
                            f"{quarter[0]:g}-{quarter[1]:g} ns")

    lines.append("Standard-cell power of the final netlist with extracted parasitics")
    if "full" in runs:
        lines.append(f"Mode {runs['full']['method'][0]}, corner {runs['full']['method'][1]}")
    lines.append("")
    lines.append(f"{'Run':<8} {'Bench run':<14} {'Window (ns)':>21} {'Total mW':>10} {'Macro mW':>10} "
                 f"{'Cell mW':>10} {'Ratio':>7} {'Limit':>6}  Result")
    full = runs.get("full")
    for name, run in runs.items():
        figures, limit = run["figures"], RUNS[name][1]
        start, end, _ = run["window"]
        result, ratio = "-", "-"
        if full and limit is not None:
            value = run["cells"] / full["cells"]
            ratio = f"{value:.3f}*"
            result = "PASS" if value <= limit else "FAIL"
            if result == "FAIL":
                problems.append(f"{name}: standard-cell power is {value:.3f} of full load, above {limit:.2f}")
        elif name == "full":
            ratio = f"{1:.3f}*"
        lines.append(f"{name:<8} {run['run']:<14} {start:>10.1f}-{end:<10.1f} {figures['power_mw']:>9.4f}* "
                     f"{figures['macro_power_mw']:>9.4f}* {run['cells']:>9.4f}* {ratio:>7} "
                     f"{'-' if limit is None else f'{limit:.2f}':>6}  {result}")
    lines.append("")
    lines.append(ESTIMATE)
    pads = {name: run["figures"]["pad_power_mw"] for name, run in runs.items()}
    if pads:
        lines.append("Cell power is the total less macro and pad power (pad power "
                     + ", ".join(f"{value:g} mW in {name}" for name, value in pads.items()) + ").")
    lines.append("")
    lines.append("Reports read:")
    for name, path in paths.items():
        lines.append(f"  {name:<8} {path}")
    if problems:
        lines.append("")
        lines += [f"FAIL  {problem}" for problem in problems]
    lines.append("")
    lines.append(f"POWER RATIOS {'FAIL' if problems else 'PASS'}")
    return lines, not problems


def report(paths, table):
    lines, ok = compare(paths)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(table) or ".", exist_ok=True)
    with open(table, "w") as handle:
        handle.write(text)
    return ok


# ---------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------

def fabricated(run, window, total, macro, status="pass", drop=None):
    start, end, length = window
    cells = total - macro
    parts = {"clock": 0.3 * cells, "sequential": 0.3 * cells, "combinational": 0.4 * cells, "macro": macro, "pad": 0.0}
    figures = {"power_mw": total, "workload_ns": end - start} | {f"{part}_power_mw": value for part, value in parts.items()}
    figures.pop(drop, None)
    check = {
        "status": status,
        "items": [{"name": "annotated", "status": "pass", "text": "100 % (at least 95) of 260000 pins"},
                  {"name": "total", "status": status, "text": f"{total:.4g} mW on the run {run}, mode func, corner typical"}],
        "figures": {name: {"value": value, "recorded": name == "power_mw", "scale": None} for name, value in figures.items()},
        "notes": [f"activity is counted from {start:g} to {end:g} ns of the run's {length:g}"],
    }
    return {"verdict": "PARTIAL", "figures": {name: value for name, value in figures.items()},
            "checks": {"power": check}, "inputs": {"build/flow/results/hfe/6_final.odb": "0" * 64}}


def selftest():
    full = ("test=workload", (2000.0, 22000.0, 23000.0), 40.0, 26.0)
    idle = ("test=quarter", (500.0, 1500.0, 60000.0), 27.5, 26.0)
    quarter = ("test=quarter", (1600.0, 58000.0, 60000.0), 31.0, 26.0)
    cases = [
        ("pass", {}, True, None),
        ("idle_miss", {"idle": ("test=quarter", (500.0, 1500.0, 60000.0), 29.0, 26.0)}, False, "idle: standard-cell power is"),
        ("missing_figure", {"quarter": (*quarter, "pass", "macro_power_mw")}, False, "has no figure macro_power_mw"),
        ("failed_check", {"full": (*full, "fail")}, False, "the power check of"),
        ("overlap", {"idle": ("test=quarter", (1000.0, 2000.0, 60000.0), 27.5, 26.0)}, False, "overlaps"),
        ("missing_file", {"quarter": None}, False, "does not exist"),
    ]
    failed = 0
    for title, changes, expected, reason in cases:
        folder = os.path.join(SELFTEST, title)
        paths = {}
        for name, values in {"full": full, "idle": idle, "quarter": quarter}.items():
            values = changes.get(name, values)
            paths[name] = os.path.join(folder, name, "report.json")
            os.makedirs(os.path.dirname(paths[name]), exist_ok=True)
            if os.path.exists(paths[name]):
                os.remove(paths[name])
            if values is not None:
                with open(paths[name], "w") as handle:
                    json.dump(fabricated(*values), handle, indent=1)
        print(f"=== case {title}")
        lines, ok = compare(paths)
        print("\n".join(lines))
        with open(os.path.join(folder, "power_ratios.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        right = ok == expected and (reason is None or any(reason in line for line in lines if line.startswith("FAIL")))
        failed += not right
        print(f"--- case {title}: {'passed' if ok else 'failed'}, as {'expected' if right else 'NOT expected'}\n")
    print(f"power_ratios self-test: {len(cases) - failed} of {len(cases)} cases as expected")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Idle and quarter-rate standard-cell power against full load")
    for name, (path, _, _) in RUNS.items():
        parser.add_argument(f"--{name}", default=path, help=f"report.json of the {name} run")
    parser.add_argument("--table", default=TABLE, help="where the table is written")
    parser.add_argument("--selftest", action="store_true", help=f"fabricated reports in {SELFTEST}")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(0 if selftest() else 1)
    sys.exit(0 if report({name: getattr(args, name) for name in RUNS}, args.table) else 1)


if __name__ == "__main__":
    main()
