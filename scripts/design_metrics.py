#!/usr/bin/env python3
# =====================================================================
# design_metrics.py    Runs the gating, SLVT and utilization check
# =====================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "design_metrics.tcl")
RESULTS = "build/flow/results/hfe"
JUDGED = ("gated_flops", "slvt_cells", "start_utilization")

# Spoiled copies for the bad-input case
SPOIL = r"""
set db [odb::dbDatabase_create]
odb::read_db $db $::env(SOURCE)
set block [[$db getChip] getBlock]
set changed 0

switch $::env(SPOIL) {
  clocks {
    set root [[$block findBTerm clk] getNet]
    set index 0
    foreach inst [$block getInsts] {
      if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
      if {[incr index] % 2} continue
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect $root
      incr changed
    }
  }
  slvt {
    set index 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] ne "CORE" || [string match DECAP* $name]} continue
      if {![regexp {^(.*_ASAP7_75t_)[RL]$} $name -> stem]} continue
      if {[incr index] % 2} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr changed
      }
    }
  }
  macros {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
        incr changed
      }
    }
  }
  buffers {
    set inverter [$db findMaster INVx2_ASAP7_75t_R]
    set buffer   [$db findMaster BUFx4_ASAP7_75t_R]
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm GCLK]
      set loads  [$output getNet]
      set first  [odb::dbNet_create $block spoil_a$changed]
      set second [odb::dbNet_create $block spoil_b$changed]
      set one    [odb::dbInst_create $block $inverter spoil_inv_a$changed]
      set two    [odb::dbInst_create $block $inverter spoil_inv_b$changed]
      $output disconnect
      $output connect $first
      [$one findITerm A] connect $first
      [$one findITerm Y] connect $second
      [$two findITerm A] connect $second
      [$two findITerm Y] connect $loads
      incr changed
    }
    set root [[$block findBTerm clk] getNet]
    set tree [odb::dbNet_create $block spoil_clk_tree]
    foreach iterm [$root getITerms] {
      $iterm disconnect
      $iterm connect $tree
    }
    set driver [odb::dbInst_create $block $buffer spoil_clk_buffer]
    [$driver findITerm A] connect $root
    [$driver findITerm Y] connect $tree
  }
  empty {
    foreach inst [$block getInsts] {
      odb::dbInst_destroy $inst
      incr changed
    }
  }
}

puts "SPOILED $changed"
odb::write_db $db $::env(OUTPUT)
"""


def run_check(database, floorplan, quiet=False):
    environment = dict(os.environ, DB=database, FLOORPLAN=floorplan)
    result = subprocess.run(["openroad", "-no_splash", "-exit", CHECK], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if not quiet:
        print(result.stdout, end="")
    return result.returncode, result.stdout


def spoil(source, output, how, folder):
    script = os.path.join(folder, "spoil.tcl")
    with open(script, "w") as handle:
        handle.write(SPOIL)
    environment = dict(os.environ, SOURCE=source, OUTPUT=output, SPOIL=how)
    result = subprocess.run(["openroad", "-no_splash", "-exit", script], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    found = re.search(r"^SPOILED (\d+)$", result.stdout, re.M)
    if result.returncode or not found or not os.path.isfile(output):
        sys.exit(f"error: the spoiled copy {output} could not be written:\n{result.stdout}")
    return int(found[1])


# ---------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------

def bad_cases(database, floorplan, folder):
    for path in (database, floorplan):
        if not os.path.isfile(path):
            sys.exit(f"error: {path} does not exist")
    os.makedirs(folder, exist_ok=True)
    missed = 0

    def expect(title, status, output, failing, reason=r"^DESIGN METRICS FAIL"):
        nonlocal missed
        shown = [name for name in failing if re.search(rf"^FAIL\s+{name}\s", output, re.M)]
        ok = status != 0 and shown == list(failing) and re.search(reason, output, re.M) is not None
        missed += not ok
        error = re.search(r"^ERROR (.*)$", output, re.M)
        seen = ", ".join(shown) if shown else error[1] if error else "nothing"
        print(f"{'PASS' if ok else 'FAIL'}  bad case {title}: exit {status}, {seen}")

    # Half of the flops on the root clock, half of the logic cells SLVT
    # and a floorplan without its macros: each judged item must fail.
    clocks = os.path.join(folder, "clocks.odb")
    spoiled = os.path.join(folder, "clocks_slvt.odb")
    bare = os.path.join(folder, "floorplan_no_macros.odb")
    moved = spoil(database, clocks, "clocks", folder)
    swapped = spoil(clocks, spoiled, "slvt", folder)
    removed = spoil(floorplan, bare, "macros", folder)
    os.remove(clocks)
    print(f"Spoiled copies: {moved} flop clock pins moved to the clk port net, {swapped} cells swapped "
          f"to their SLVT twins, {removed} macros removed from the floorplan")
    status, output = run_check(spoiled, bare)
    expect("spoiled databases", status, output, JUDGED)

    # Two inverters behind every gate and a buffer at the root of clk must
    # leave the counts as they were.
    status, output = run_check(database, floorplan, quiet=True)
    counts = re.findall(r"^  (?:Behind|Not behind) a clock gate +(\d+)$", output, re.M)
    buffered = os.path.join(folder, "buffered.odb")
    inserted = spoil(database, buffered, "buffers", folder)
    status, changed = run_check(buffered, floorplan, quiet=True)
    same = len(counts) == 2 and counts == re.findall(r"^  (?:Behind|Not behind) a clock gate +(\d+)$", changed, re.M)
    missed += not same
    print(f"{'PASS' if same else 'FAIL'}  buffered clock tree ({inserted} gates with two inverters each, a buffer "
          f"at clk): gated and ungated flops {' and '.join(counts) or 'not found'} before, "
          f"{'the same' if same else 'different'} after")

    status, output = run_check(os.path.join(folder, "missing.odb"), floorplan, quiet=True)
    expect("missing database", status, output, (), r"^ERROR database .* does not exist")

    empty = os.path.join(folder, "empty.odb")
    spoil(floorplan, empty, "empty", folder)
    status, output = run_check(empty, floorplan, quiet=True)
    expect("empty design", status, output, (), r"^ERROR .* holds no standard cells")
    return missed


def main():
    parser = argparse.ArgumentParser(description="Flops behind clock gates, SLVT share and starting utilization")
    parser.add_argument("--db", default=f"{RESULTS}/6_final.odb", help="database to judge")
    parser.add_argument("--floorplan", default=f"{RESULTS}/2_1_floorplan.odb", help="floorplan database")
    parser.add_argument("--bad", action="store_true", help="spoil copies of both databases, which must fail")
    parser.add_argument("--folder", default="build/metrics_own", help="folder for the spoiled copies")
    args = parser.parse_args()
    if shutil.which("openroad") is None:
        sys.exit("error: openroad is not on PATH")

    if args.bad:
        missed = bad_cases(args.db, args.floorplan, os.path.join(args.folder, "bad"))
        print("design_metrics bad cases: " + (f"{missed} did not give the expected result" if missed else "every case gave the expected result"))
        sys.exit(1 if missed else 0)

    status, _ = run_check(args.db, args.floorplan)
    sys.exit(status)


if __name__ == "__main__":
    main()
