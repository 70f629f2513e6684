#!/usr/bin/env python3
# =====================================================================
# views_check.py    Hand-off views read back by their tools
# =====================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CORNERS = ("SS", "TT", "FF")
CORNER_LIBS = {"SS": "WC_NLDM_LIB_FILES", "TT": "TC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
LOADS = ("idle", "quarter", "full")
TIMEOUT = 1800

# View, file
VIEWS = [("GDS", "hfe.gds"), ("abstract", "hfe.lef")] \
    + [(f"timing model {corner}", f"hfe_{corner}.lib") for corner in CORNERS] \
    + [("netlist", "hfe.v")] \
    + [(f"parasitics {corner}", f"hfe_{corner}.spef") for corner in CORNERS] \
    + [("constraints", "hfe.sdc"), ("power index", "power.txt")] \
    + [(f"power {load}", f"power_{load}.json") for load in LOADS]

# The fakeram macros have an abstract only, so their GDS cells are empty.
EMPTY_CELLS = re.compile(r"fakeram.*")

GDS_SCRIPT = r"""
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
print("TOPS " + " ".join(cell.name for cell in tops))
if len(tops) == 1:
    box = tops[0].dbbox()
    print(f"BOX {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}")
print("CELLS %d" % layout.cells())
print("EMPTY " + " ".join(cell.name for cell in layout.each_cell() if cell.is_empty()))
"""


def platform(names):
    values = {}
    for name in names:
        result = subprocess.run(["make", "--no-print-directory", "-C", FLOW_HOME,
                                 f"DESIGN_CONFIG={ROOT}/flow/config.mk", f"print-{name}"],
                                capture_output=True, text=True, timeout=300)
        found = re.search(rf"^{name}: (.*)$", result.stdout, re.M)
        if result.returncode or not found or not found.group(1).split():
            raise RuntimeError(f"the platform gives no {name} ({result.stderr.strip()[-200:]})")
        values[name] = found.group(1).strip()
    return values


def run_tool(command, env, log):
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"{command[0]} did not finish ({error})"
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode:
        return result.stdout, f"{command[0]} ended with status {result.returncode} (see {log})"
    if "VIEW END" not in result.stdout:
        return result.stdout, f"{command[0]} stopped before its end (see {log})"
    return result.stdout, None


def read_names(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


# ---------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------

def groups(text, keyword):
    """(name, body) of every group KEYWORD("name") { ... } in the text."""
    for found in re.finditer(rf'(?<![\w]){keyword}\s*\(\s*"?([^")]*)"?\s*\)\s*\{{', text):
        depth, index = 1, found.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield found.group(1), text[found.end():index - 1]


def first_values(body, table):
    return [float(match.group(1)) for match in
            re.finditer(rf'{table}\s*\([^)]*\)\s*\{{[^}}]*?values\s*\(\s*"\s*(-?[0-9.eE+-]+)', body)]


def model_figures(path, corner, misses):
    with open(path, errors="replace") as handle:
        text = handle.read()
    figures = {}
    if not re.search(rf"^\s*library\s*\(\s*hfe_{corner}\s*\)", text, re.M):
        misses.append(f"{path}: the library is not hfe_{corner}")
    cells = dict(groups(text, "cell"))
    if "hfe" not in cells:
        misses.append(f"{path}: no cell hfe")
        return figures
    cell = cells["hfe"]
    supplies = {name: re.search(r"pg_type\s*:\s*(\w+)", body) for name, body in groups(cell, "pg_pin")}
    for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        if not supplies.get(name) or supplies[name].group(1) != kind:
            misses.append(f"{path}: no pg_pin {name} of type {kind}")

    pins = dict(groups(cell, "pin"))
    for clock in ("clk", "pclk"):
        tree = {}
        for _, timing in groups(pins.get(clock, ""), "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            values = first_values(timing, "cell_rise")
            if kind and values:
                tree[kind.group(1)] = values[0]
        if not tree.get("min_clock_tree_path", 0) > 0 or not tree.get("max_clock_tree_path", 0) > 0:
            misses.append(f"{path}: {clock} has no clock tree path (ideal clock)")
            continue
        outputs = []
        for name, body in pins.items():
            if not re.search(r"direction\s*:\s*output", body):
                continue
            for _, timing in groups(body, "timing"):
                if re.search(rf'related_pin\s*:\s*"{clock}"', timing) and re.search(r"timing_type\s*:\s*rising_edge", timing):
                    outputs += first_values(timing, "cell_rise") + first_values(timing, "cell_fall")
        if not outputs:
            misses.append(f"{path}: no clock-to-output arc from {clock}")
            continue
        figures[clock] = {"tree_min": tree["min_clock_tree_path"], "tree_max": tree["max_clock_tree_path"],
                          "out_min": min(outputs), "out_max": max(outputs)}
        # The earliest output leaves from a register behind the tree,
        # so it cannot come before the tree's shortest branch.
        if min(outputs) < tree["min_clock_tree_path"]:
            misses.append(f"{path}: {clock} to output {min(outputs):.1f} ps is shorter than the clock tree's "
                          f"{tree['min_clock_tree_path']:.1f} ps")
    return figures


# ---------------------------------------------------------------------
# The check
# ---------------------------------------------------------------------

def check(views, work):
    os.makedirs(work, exist_ok=True)
    misses, lines = [], []

    # Presence
    lines.append(f"{'View':<22} {'File':<20} {'Bytes':>12}")
    present = set()
    for view, name in VIEWS:
        path = os.path.join(views, name)
        size = os.path.getsize(path) if os.path.isfile(path) else None
        lines.append(f"{view:<22} {name:<20} {'missing' if size is None else size:>12}")
        if not size:
            misses.append(f"{view}: {path} is {'missing' if size is None else 'empty'}")
        else:
            present.add(name)

    # Constraints as text
    if "hfe.sdc" in present:
        with open(os.path.join(views, "hfe.sdc"), errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                if re.match(r"\s*source\b", line):
                    misses.append(f"hfe.sdc line {number} sources a file: {line.strip()}")
                if re.search(r"[\s{\"\[]/[A-Za-z]", line):
                    misses.append(f"hfe.sdc line {number} names a path: {line.strip()[:100]}")

    # Power reports
    for load in LOADS:
        name = f"power_{load}.json"
        if name not in present:
            continue
        try:
            with open(os.path.join(views, name)) as handle:
                power = json.load(handle)["checks"]["power"]
            total = power["figures"]["power_mw"]["value"]
            lines.append(f"power {load:<8} {total:8.3f} mW ({power['status']})")
            if power["status"] != "pass":
                misses.append(f"{name}: the power check is {power['status']}")
        except (OSError, ValueError, KeyError, TypeError) as error:
            misses.append(f"{name} cannot be read ({error!r})")
    if "power.txt" in present:
        with open(os.path.join(views, "power.txt")) as handle:
            index = handle.read()
        if "Estimates only" not in index or "typical view only" not in index:
            misses.append("power.txt does not mark the figures as estimates on typical-only SRAM models")
        for load in LOADS:
            if not re.search(rf"^{load}\s+\S+.*power_{load}\.json$", index, re.M):
                misses.append(f"power.txt has no row for {load}")

    # Timing models as text
    models = {}
    for corner in CORNERS:
        name = f"hfe_{corner}.lib"
        if name in present:
            models[corner] = model_figures(os.path.join(views, name), corner, misses)
    for clock in ("clk", "pclk"):
        for corner in CORNERS:
            figures = models.get(corner, {}).get(clock)
            if figures:
                lines.append(f"model {corner} {clock:<4}  tree {figures['tree_min']:7.1f} to {figures['tree_max']:7.1f} ps, "
                             f"to outputs {figures['out_min']:7.1f} to {figures['out_max']:7.1f} ps")
        # With several corners loaded, the fast model took the slow one's
        # clock-to-output. The corners must come in order.
        earliest = [models.get(corner, {}).get(clock, {}).get("out_min") for corner in CORNERS]
        if None not in earliest and not earliest[0] > earliest[1] > earliest[2]:
            misses.append(f"{clock} to output does not fall from SS to TT to FF: {earliest}")

    # Tools
    try:
        kit = platform([*CORNER_LIBS.values(), "ADDITIONAL_LIBS", "TECH_LEF"])
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        misses.append(str(error))
        kit = None
    env = dict(os.environ, VIEWS_DIR=os.path.abspath(views), WORK_DIR=os.path.abspath(work))
    for name in ("lef_pins.txt", "netlist_ports.txt", *(f"lib_pins_{corner}.txt" for corner in CORNERS)):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    outputs = []
    size = None
    if kit and "hfe.lef" in present:
        env["TECH_LEF"] = kit["TECH_LEF"]
        output, error = run_tool(["openroad", "-no_splash", "-no_init", "-exit",
                                  os.path.join(ROOT, "flow", "views_check_lef.tcl")], env,
                                 os.path.join(work, "lef.log"))
        outputs.append(output or "")
        if error:
            misses.append(f"abstract: {error}")
        if found := re.search(r"^VIEW lef size (\S+) (\S+)$", output or "", re.M):
            size = (float(found.group(1)), float(found.group(2)))

    if "hfe.gds" in present:
        python = os.environ.get("PYTHON_EXE", "python3")
        try:
            result = subprocess.run([python, "-c", GDS_SCRIPT, os.path.join(views, "hfe.gds")],
                                    capture_output=True, text=True, timeout=TIMEOUT)
            gds = result.stdout
            if result.returncode:
                misses.append(f"GDS: KLayout ended with status {result.returncode}: {result.stderr.strip()[-300:]}")
        except (OSError, subprocess.TimeoutExpired) as error:
            misses.append(f"GDS: KLayout did not finish ({error})")
            gds = ""
        tops = re.search(r"^TOPS ?(.*)$", gds, re.M)
        box = re.search(r"^BOX (\S+) (\S+) (\S+) (\S+)$", gds, re.M)
        empty = re.search(r"^EMPTY ?(.*)$", gds, re.M)
        cells = re.search(r"^CELLS (\d+)$", gds, re.M)
        if not tops or tops.group(1).split() != ["hfe"]:
            misses.append(f"GDS: the top cells are {tops.group(1).split() if tops else 'unread'}, not hfe alone")
        if not box:
            misses.append("GDS: no outline of hfe")
        else:
            left, bottom, right, top = (float(value) for value in box.groups())
            lines.append(f"GDS outline {right - left:.3f} x {top - bottom:.3f} um, {cells.group(1) if cells else '?'} cells, "
                         f"empty: {empty.group(1) if empty else '?'}")
            if size and (abs(left) > 1e-3 or abs(bottom) > 1e-3 or abs(right - size[0]) > 1e-3 or abs(top - size[1]) > 1e-3):
                misses.append(f"GDS: outline {left:g} {bottom:g} {right:g} {top:g} is not the abstract's {size[0]:g} x {size[1]:g}")
        if not empty:
            misses.append("GDS: empty cells not listed")
        else:
            unexpected = [name for name in empty.group(1).split() if not EMPTY_CELLS.fullmatch(name)]
            if unexpected:
                misses.append(f"GDS: empty cells other than the fakeram macros: {unexpected[:5]}")

    timing_views = {f"hfe_{corner}.lib" for corner in CORNERS} | {f"hfe_{corner}.spef" for corner in CORNERS} | {"hfe.v", "hfe.sdc"}
    if kit and timing_views <= present:
        for corner, variable in CORNER_LIBS.items():
            env[f"LIBS_{corner}"] = kit[variable]
        env["MACRO_LIBS"] = kit["ADDITIONAL_LIBS"]
        output, error = run_tool(["sta", "-no_splash", "-exit", os.path.join(ROOT, "flow", "views_check.tcl")],
                                 env, os.path.join(work, "sta.log"))
        outputs.append(output or "")
        if error:
            misses.append(f"timing views: {error}")
    elif kit:
        misses.append("timing views: not read, since " + ", ".join(sorted(timing_views - present)) + " is missing or empty")

    for output in outputs:
        for line in output.splitlines():
            if line.startswith("MISS "):
                misses.append(line[5:])
            elif line.startswith("VIEW ") and line != "VIEW END":
                lines.append(line[5:])

    # One set of ports in every view
    ports = {"abstract": read_names(os.path.join(work, "lef_pins.txt")),
             "netlist": read_names(os.path.join(work, "netlist_ports.txt"))}
    for corner in CORNERS:
        ports[f"timing model {corner}"] = read_names(os.path.join(work, f"lib_pins_{corner}.txt"))
    reference = ports["netlist"]
    for view, names in ports.items():
        if names is None:
            misses.append(f"{view}: no port list was read")
        elif reference is not None and names != reference:
            extra, lost = sorted(names - reference), sorted(reference - names)
            misses.append(f"{view}: ports differ from the netlist's, {len(extra)} more ({extra[:3]}), "
                          f"{len(lost)} fewer ({lost[:3]})")
    if reference is not None:
        lines.append(f"ports {len(reference)} in the netlist, the abstract and the timing models")
    return lines, misses


# ---------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------

def spoil(views, work):
    """A copy of the views with four planted faults, and the text that
    each must leave among the misses."""
    copy = os.path.join(work, "spoiled")
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    for _, name in VIEWS:
        source = os.path.abspath(os.path.join(views, name))
        if name != "hfe.gds" and os.path.exists(source):
            os.symlink(source, os.path.join(copy, name))
    faults = {"GDS missing": "GDS: ", "SDC port renamed": "SDC ", "FF model cut short": "hfe_FF.lib",
              "abstract without VDD": "no supply pin VDD"}

    def rewrite(name, change):
        path = os.path.join(copy, name)
        with open(os.path.join(views, name), errors="replace") as handle:
            text = handle.read()
        os.remove(path)
        new = change(text)
        if new == text:
            raise RuntimeError(f"the fault in {name} could not be planted")
        with open(path, "w") as handle:
            handle.write(new)

    rewrite("hfe.sdc", lambda text: text.replace("[get_ports {apb_psel}]", "[get_ports {apb_psel_n}]", 1))
    rewrite("hfe_FF.lib", lambda text: text[:len(text) // 2])
    rewrite("hfe.lef", lambda text: re.sub(r"\n  PIN VDD\n.*?\n  END VDD", "", text, count=1, flags=re.S))
    return copy, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--work", default="build/flow/views_check")
    parser.add_argument("--selftest", action="store_true",
                        help="plant faults in a copy of the views and fail unless each is found")
    args = parser.parse_args()

    if args.selftest:
        try:
            copy, faults = spoil(args.views, os.path.join(args.work, "selftest"))
        except (OSError, RuntimeError) as error:
            print(f"VIEWS SELF-TEST FAIL: {error}")
            return 1
        lines, misses = check(copy, os.path.join(args.work, "selftest"))
        for miss in misses:
            print(f"  found: {miss}")
        unfound = [fault for fault, text in faults.items() if not any(text in miss for miss in misses)]
        for fault in faults:
            print(f"{'FOUND ' if fault not in unfound else 'MISSED'}  {fault}")
        if unfound:
            print("VIEWS SELF-TEST FAIL: the spoiled copy passed on " + ", ".join(unfound))
            return 1
        print("VIEWS SELF-TEST PASS: each planted fault fails the check")
        return 0

    lines, misses = check(args.views, args.work)
    print(f"Views in {args.views}\n")
    print("\n".join(lines))
    print()
    for miss in misses:
        print(f"FAIL  {miss}")
    print(f"VIEWS CHECK {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
