#!/usr/bin/env python3
# =====================================================================
# sram_lead.py    SRAM clock lead on the routed, extracted layout
# =====================================================================

import argparse
import contextlib
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(HERE)
CHECK = os.path.join(HERE, "sram_lead.tcl")
RESULTS = "build/flow/results/hfe"
SIGNOFF = "build/signoff/hfe"
SDC = "constraints/hfe_func.sdc"
TABLE = "build/signoff/sram_lead.txt"
FOLDER = "build/metrics_own/sram_lead"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

LEAD_LOW_PS = 60.0
LEAD_HIGH_PS = 100.0
JUDGED = "SS"
MACROS = {"fakeram_256x128": 8, "fakeram7_64x256": 4}

# Corner, the flow's list of its standard-cell Liberty
CORNERS = {"SS": "WC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
TIMEOUT_S = 1800


class Miss(Exception):
    pass


# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------

# The lists come from the flow's own settings, so the check reads the
# same Liberty as the stages that time both corners.
def flow_settings(folder):
    names = [*CORNERS.values(), "ADDITIONAL_LIBS", "PLATFORM_TCL"]
    command = ["make", "--no-print-directory", "-s", "-C", FLOW_HOME,
               f"DESIGN_CONFIG={PROJECT}/flow/config.mk", f"WORK_HOME={os.path.abspath(folder)}/orfs",
               *[f"print-{name}" for name in names]]
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Miss(f"the flow's settings cannot be read ({error})")
    settings = {}
    for line in result.stdout.splitlines():
        found = re.fullmatch(r"(\w+): (.*)", line)
        if found and found[1] in names:
            settings[found[1]] = found[2].split()
    missing = [name for name in names if not settings.get(name)]
    if result.returncode or missing:
        raise Miss(f"the flow's settings lack {', '.join(missing) or 'nothing'} (exit {result.returncode}):\n{result.stdout}")
    for path in sum(settings.values(), []):
        if not os.path.isfile(path):
            raise Miss(f"{path}, named by the flow's settings, does not exist")
    return settings


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The sign-off's SPEF serves only if its run read this very database;
# after a new flow run the sign-off folder may still hold an older one.
def signoff_database(signoff, database):
    report = os.path.join(signoff, "report.json")
    if not os.path.isfile(report):
        return f"{report} does not exist"
    try:
        with open(report) as handle:
            inputs = json.load(handle).get("inputs", {})
    except (OSError, ValueError, AttributeError) as error:
        return f"{report} cannot be read ({error})"
    if not isinstance(inputs, dict) or not any(key.endswith(".odb") for key in inputs):
        return f"{report} records no database"
    if sha256(database) not in {value for key, value in inputs.items() if key.endswith(".odb")}:
        return f"the sign-off run of {report} read another database"
    return None


def choose_parasitics(database, signoff, given):
    chosen = {}
    fallback = os.path.join(os.path.dirname(database), "6_final.spef")
    reason = None
    for corner in CORNERS:
        if given.get(corner):
            chosen[corner] = (given[corner], "given on the command line")
            continue
        extracted = os.path.join(signoff, "parasitics", f"{corner}.spef")
        if not os.path.isfile(extracted):
            chosen[corner] = (fallback, f"the flow's extraction, since {extracted} does not exist")
            continue
        if reason is None:
            reason = signoff_database(signoff, database) or ""
        if reason:
            chosen[corner] = (fallback, f"the flow's extraction, since {reason}")
        else:
            chosen[corner] = (extracted, "the sign-off's extraction of this database")
    for path, _ in chosen.values():
        if not os.path.isfile(path):
            raise Miss(f"parasitics {path} do not exist")
    return chosen


# ---------------------------------------------------------------------
# One corner
# ---------------------------------------------------------------------

FIELDS = {
    "corner": 1, "database": 1, "parasitics": 1, "constraints": 1, "liberty": 1, "spef_warnings": 1,
    "macro": 10, "start": 3, "annotation": 3, "unannotated_clock": 1, "end": 1,
}


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise Miss(f"{path}: the line {line!r} holds {text!r} where a number belongs")


def parse_corner(path, corner, database, spef):
    if not os.path.isfile(path):
        raise Miss(f"{path} was not written")
    result = {"macros": {}, "starts": [], "unannotated": [], "header": {}}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise Miss(f"{path} is empty")
    for line in lines:
        words = line.split("\t")
        if words[0] not in FIELDS or len(words) != FIELDS[words[0]] + 1:
            raise Miss(f"{path}: the line {line!r} cannot be read")
        kind, values = words[0], words[1:]
        if kind == "macro":
            name, master, pin = values[:3]
            registers, others, clock, mean, lead, low, high = (number(value, path, line) for value in values[3:])
            if name in result["macros"]:
                raise Miss(f"{path}: {name} appears twice")
            if registers < 1 or registers != int(registers) or abs(mean - clock - lead) > 0.01 or not low <= mean <= high:
                raise Miss(f"{path}: the figures of {name} do not agree ({line!r})")
            result["macros"][name] = {"master": master, "pin": pin, "registers": int(registers), "others": int(others),
                                      "clock": clock, "mean": mean, "lead": lead}
        elif kind == "start":
            result["starts"].append(tuple(values))
        elif kind == "unannotated_clock":
            result["unannotated"].append(values[0])
        elif kind == "annotation":
            result["header"][kind] = [int(number(value, path, line)) for value in values]
        elif kind in result["header"]:
            raise Miss(f"{path}: {kind} appears twice")
        else:
            result["header"][kind] = values[0]

    header = result["header"]
    missing = [kind for kind in FIELDS if kind not in ("macro", "start", "unannotated_clock") and kind not in header]
    if missing:
        raise Miss(f"{path} lacks {', '.join(missing)}")
    if lines[-1].split("\t")[0] != "end" or int(number(header["end"], path, lines[-1])) != len(result["macros"]):
        raise Miss(f"{path} does not end with its count of {len(result['macros'])} macros")
    if header["corner"] != corner or header["database"] != database or header["parasitics"] != spef:
        raise Miss(f"{path} was written for {header['corner']}, {header['database']} and {header['parasitics']}")
    for name, _, _ in result["starts"]:
        if name not in result["macros"]:
            raise Miss(f"{path}: a start point of {name}, which has no figures")
    if len(result["unannotated"]) != result["header"]["annotation"][2]:
        raise Miss(f"{path}: the unannotated clock drivers do not add up")
    return result


def run_corner(corner, settings, database, spef, folder):
    output = os.path.join(folder, f"sram_lead_{corner}.txt")
    log = os.path.join(folder, f"sram_lead_{corner}.log")
    if os.path.exists(output):
        os.remove(output)
    libraries = settings[CORNERS[corner]] + settings["ADDITIONAL_LIBS"]
    environment = dict(os.environ, CORNER=corner, LIBS=" ".join(libraries), PLATFORM_TCL=settings["PLATFORM_TCL"][0],
                       DB=database, SPEF=spef, SDC=os.path.join(PROJECT, SDC), OUT=output)
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "4", CHECK], env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Miss(f"the {corner} session took more than {TIMEOUT_S} s")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    error = re.search(r"^(?:ERROR|\[ERROR [A-Z]+-\d+\]|Error:) ?(.*)$", result.stdout, re.M)
    if result.returncode or error:
        raise Miss(f"the {corner} session ended with exit {result.returncode}"
                   + (f": {error[1]}" if error else f", see {log}"))
    result = parse_corner(output, corner, database, spef)
    result["log"] = log
    return result, len(libraries)


# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------

def judge(database, parasitics, corners, libraries):
    lines, problems = [], []
    lines.append("SRAM clock lead on the routed layout with extracted parasitics")
    lines.append(f"Database     {database}")
    lines.append(f"Constraints  {SDC}, clocks propagated, one corner per session")
    for corner, (spef, source) in parasitics.items():
        lines.append(f"{corner}           {CORNERS[corner]} and both SRAM views ({libraries[corner]} Liberty files), "
                     f"{spef} ({source})")
    lines.append("")
    lines.append("The lead is the mean late arrival of the rising clk edge at the clock pins of the clk registers that")
    lines.append(f"drive a macro's inputs, less that at the macro's clock pin. It must lie within {LEAD_LOW_PS:.0f} to "
                 f"{LEAD_HIGH_PS:.0f} ps at {JUDGED}")
    lines.append("and is reported only at FF. Figures are in ps.")
    lines.append("")

    names = sorted(set().union(*(set(result["macros"]) for result in corners.values())))
    lines.append(f"{'Macro':<22} {'Master':<16} {'Registers':>9} {'Others':>6}   {'SS clk':>7} {'SS mean':>7} "
                 f"{'SS lead':>7}   {'FF clk':>7} {'FF mean':>7} {'FF lead':>7}  Result")
    masters = {}
    for name in names:
        entries = {corner: result["macros"].get(name) for corner, result in corners.items()}
        if any(entry is None for entry in entries.values()):
            problems.append(f"{name} is measured at {', '.join(c for c, e in entries.items() if e)} only")
            continue
        first = entries[JUDGED]
        for corner, entry in entries.items():
            if (entry["master"], entry["registers"], entry["others"]) != (first["master"], first["registers"], first["others"]):
                problems.append(f"{name}: the registers behind its inputs differ between {JUDGED} and {corner}")
        masters[first["master"]] = masters.get(first["master"], 0) + 1
        lead = first["lead"]
        result = "PASS" if LEAD_LOW_PS <= lead <= LEAD_HIGH_PS else "FAIL"
        if result == "FAIL":
            problems.append(f"{name}: {JUDGED} lead {lead:.1f} ps, outside {LEAD_LOW_PS:.0f} to {LEAD_HIGH_PS:.0f}")
        ss, ff = entries["SS"], entries["FF"]
        lines.append(f"{name:<22} {first['master']:<16} {first['registers']:>9} {first['others']:>6}   "
                     f"{ss['clock']:>7.1f} {ss['mean']:>7.1f} {ss['lead']:>7.1f}   "
                     f"{ff['clock']:>7.1f} {ff['mean']:>7.1f} {ff['lead']:>7.1f}  {result}")

    leads = {corner: [result["macros"][name]["lead"] for name in names if name in result["macros"]] for corner, result in corners.items()}
    if all(leads.values()):
        lines.append("")
        lines.append("Range of the leads: " + ", ".join(f"{min(values):.1f} to {max(values):.1f} ps at {corner}"
                                                        for corner, values in leads.items()))
    if masters != MACROS:
        problems.append("the layout holds " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
                        + ", not " + ", ".join(f"{count} {master}" for master, count in MACROS.items()))

    starts = sorted({start for result in corners.values() for start in result["starts"]})
    if starts:
        lines.append("")
        lines.append("Start points behind the macros' inputs that are not clk registers, left out of the mean:")
        for name, pin, kind in starts:
            lines.append(f"  {name:<22} {pin:<40} {kind}")

    for corner, result in corners.items():
        warnings = int(result["header"]["spef_warnings"])
        if warnings:
            problems.append(f"{corner}: {warnings} warning(s) while the parasitics were read, see {result['log']}")
        if result["unannotated"]:
            problems.append(f"{corner}: {len(result['unannotated'])} driver(s) of the clock network without parasitics, "
                            f"such as {result['unannotated'][0]}")
    return lines, problems


def finish(lines, problems, errors, table):
    if errors:
        lines += [""] + [f"ERROR {error}" for error in errors]
    if problems:
        lines += [""] + [f"FAIL  {problem}" for problem in problems]
    lines.append("")
    missed = len(problems) + len(errors)
    lines.append(f"SRAM LEAD FAIL ({missed} missed)" if missed else "SRAM LEAD PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(os.path.abspath(table)), exist_ok=True)
    with open(table, "w") as handle:
        handle.write(text)
    return 2 if errors else 1 if problems else 0


def check(database, signoff, given, folder, table):
    if os.path.exists(table):
        os.remove(table)
    lines = ["SRAM clock lead on the routed layout with extracted parasitics", f"Database     {database}"]
    try:
        if shutil.which("openroad") is None:
            raise Miss("openroad is not on PATH")
        if not os.path.isfile(database):
            raise Miss(f"database {database} does not exist")
        os.makedirs(folder, exist_ok=True)
        settings = flow_settings(folder)
        parasitics = choose_parasitics(database, signoff, given)
        corners, libraries = {}, {}
        for corner in CORNERS:
            corners[corner], libraries[corner] = run_corner(corner, settings, database, parasitics[corner][0], folder)
    except Miss as error:
        return finish(lines, [], [str(error)], table)
    lines, problems = judge(database, parasitics, corners, libraries)
    return finish(lines, problems, [], table)


# ---------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------

# The first macro by name is clocked straight from the clk port's net.
SPOIL = r"""
set db [odb::dbDatabase_create]
odb::read_db $db $::env(SOURCE)
set block [[$db getChip] getBlock]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macro [$block findInst [lindex [lsort $macros] 0]]
set root [[$block findBTerm clk] getNet]
set pin [$macro findITerm clk]
$pin disconnect
$pin connect $root
puts "SPOILED [$macro getName]"
odb::write_db $db $::env(OUTPUT)
"""


def spoil(source, output, folder):
    script = os.path.join(folder, "spoil.tcl")
    with open(script, "w") as handle:
        handle.write(SPOIL)
    environment = dict(os.environ, SOURCE=source, OUTPUT=output)
    result = subprocess.run(["openroad", "-no_splash", "-exit", script], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
    found = re.search(r"^SPOILED (\S+)$", result.stdout, re.M)
    if result.returncode or not found or not os.path.isfile(output):
        sys.exit(f"error: the spoiled copy {output} could not be written:\n{result.stdout}")
    return found[1]


def bad_cases(database, signoff, given, folder):
    if not os.path.isfile(database):
        sys.exit(f"error: {database} does not exist")
    os.makedirs(folder, exist_ok=True)
    missed = 0

    def expect(title, status, output, wanted, reason):
        nonlocal missed
        ok = status == wanted and re.search(reason, output, re.M) is not None \
            and re.search(r"^SRAM LEAD FAIL", output, re.M) is not None
        missed += not ok
        shown = re.search(r"^(?:FAIL  |ERROR )(.*)$", output, re.M)
        print(f"{'PASS' if ok else 'FAIL'}  bad case {title}: exit {status}, {shown[1] if shown else 'nothing'}")

    def quietly(*arguments):
        table = os.path.join(folder, "sram_lead.txt")
        with open(os.path.join(folder, "sram_lead.out"), "w") as log, contextlib.redirect_stdout(log):
            status = check(*arguments, folder, table)
        with open(table) as handle:
            return status, handle.read()

    # The spoiled copy is timed with the parasitics that the check would
    # read for the database itself.
    try:
        parasitics = choose_parasitics(database, signoff, given)
    except Miss as error:
        sys.exit(f"error: {error}")
    spef = {corner: path for corner, (path, _) in parasitics.items()}
    spoiled = os.path.join(folder, "root_clock.odb")
    macro = spoil(database, spoiled, folder)
    print(f"Spoiled copy: the clock pin of {macro} moved to the clk port's net")
    status, output = quietly(spoiled, signoff, spef)
    print(output, end="")
    expect("clock pin on the clock root", status, output, 1,
           rf"^FAIL  {re.escape(macro)}: {JUDGED} lead \d+\.\d ps, outside")

    # The same corner's result with its first figure line cut short
    written = os.path.join(folder, f"sram_lead_{JUDGED}.txt")
    cut = os.path.join(folder, "cut.txt")
    with open(written) as handle:
        text = handle.read()
    with open(cut, "w") as handle:
        handle.write(re.sub(r"^(macro\t.*)\t\S+$", r"\1", text, count=1, flags=re.M))
    try:
        parse_corner(cut, JUDGED, spoiled, spef[JUDGED])
        status, output = 0, "SRAM LEAD PASS"
    except Miss as error:
        status, output = 2, f"ERROR {error}\nSRAM LEAD FAIL"
    expect("figure line cut short", status, output, 2, r"^ERROR .* cannot be read")

    status, output = quietly(database, signoff, dict(spef, FF=os.path.join(folder, "missing.spef")))
    expect("missing parasitics", status, output, 2, r"^ERROR parasitics .* do not exist")
    return missed


def main():
    parser = argparse.ArgumentParser(description="SRAM clock lead on the mean of the registers that drive its inputs")
    parser.add_argument("--db", default=f"{RESULTS}/6_final.odb", help="routed database")
    parser.add_argument("--signoff", default=SIGNOFF, help="sign-off folder whose parasitics/SS.spef and FF.spef serve")
    parser.add_argument("--spef-ss", help="parasitics for SS, instead of the choice above")
    parser.add_argument("--spef-ff", help="parasitics for FF, instead of the choice above")
    parser.add_argument("--table", default=TABLE, help="where the table is written")
    parser.add_argument("--folder", default=FOLDER, help="folder for the sessions' logs and the spoiled copy")
    parser.add_argument("--bad", action="store_true", help="spoil a copy of the database, which must fail")
    args = parser.parse_args()
    given = {"SS": args.spef_ss, "FF": args.spef_ff}
    if shutil.which("openroad") is None:
        sys.exit("error: openroad is not on PATH")

    if args.bad:
        missed = bad_cases(args.db, args.signoff, given, os.path.join(args.folder, "bad"))
        print("sram_lead bad cases: " + (f"{missed} did not give the expected result" if missed else "every case gave the expected result"))
        sys.exit(1 if missed else 0)

    sys.exit(check(args.db, args.signoff, given, args.folder, args.table))


if __name__ == "__main__":
    main()
