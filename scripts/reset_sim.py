#!/usr/bin/env python3
# =====================================================================
# reset_sim.py    Four-state reset simulation of the gate-level netlist
# =====================================================================

import argparse
import os
import sys
import time
from pathlib import Path

from scan_shift_sim import (CLOCK_TO_Q_PS, DEFAULT_NETLIST, ROOT, CheckError, Netlist, compile_bench,
                            relative, run_bench, simulation_sources)

DEFAULT_BUILD = "build/gatesim_own/reset"

# Order of the bits in each sample line of the bench
CONTROL_OUTPUTS = ["net_in_ready", "net_out_valid", "net_out_last", "sol_req_ready", "sol_rsp_valid",
                   "blk_done_valid", "apb_pready", "apb_pslverr", "apb_irq"]
APB_OUTPUTS = {"apb_pready", "apb_pslverr", "apb_irq"}
LEFT_OUT = ("Not checked: the data buses net_out_data, sol_rsp_data, blk_done_id and apb_prdata "
            "(except in the ID read), and scan_out, which may stay unknown with scan_en low.")

RST_CYCLES = 8
PRESET_CYCLES = 4
ID_VALUE = 0x48464501


# ---------------------------------------------------------------------
# Bench run
# ---------------------------------------------------------------------

def read_samples(path):
    events = {}
    samples = []
    read = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "s" and len(fields) == 3 and len(fields[2]) == len(CONTROL_OUTPUTS):
            samples.append((float(fields[1]), fields[2]))
        elif fields[0] == "e" and len(fields) >= 3:
            events[fields[1]] = [float(f) for f in fields[2:]]
        elif fields[0] == "a" and len(fields) == 6:
            read = {"time": float(fields[1]), "cycles": int(fields[2]), "pready": fields[3],
                    "pslverr": fields[4], "prdata": fields[5]}
        else:
            raise CheckError(f"unparsed line in {relative(path)}: {line}")
    return events, samples, read


def evaluate(events, samples, read, reset):
    """Prints the table of control outputs and returns the verdict."""
    good = True
    for name in ("assert", "rst_n", "presetn", "done"):
        if name not in events:
            raise CheckError(f"the bench gave no '{name}' event")
    if reset:
        clk_edges = int(events["rst_n"][1])
        pclk_edges = int(events["presetn"][1])
        print(f"Resets fall together at {events['assert'][0] / 1000:.3f} ns. rst_n rises at "
              f"{events['rst_n'][0] / 1000:.3f} ns after {clk_edges} rising clk edges, presetn at "
              f"{events['presetn'][0] / 1000:.3f} ns after {pclk_edges} rising pclk edges.")
        if clk_edges < RST_CYCLES or pclk_edges < PRESET_CYCLES:
            print(f"Reset shorter than {RST_CYCLES} clk or {PRESET_CYCLES} pclk cycles")
            good = False
    else:
        print("Resets held high throughout, so the release times below are those of the normal run.")

    end = events["done"][0]
    print(f"Samples at every clk edge up to {end / 1000:.3f} ns: {len(samples)}")
    print()
    print(f"{'Output':<16}{'From (ns)':>11}{'Edges':>7}{'Not 0/1':>9}{'First (ns)':>12}"
          f"{'In reset':>10}  Result")
    for bit, name in enumerate(CONTROL_OUTPUTS):
        start = events["presetn" if name in APB_OUTPUTS else "rst_n"][0]
        window = [(t, value[bit]) for t, value in samples if start <= t <= end]
        during = [value[bit] for t, value in samples if t < start]
        bad = [(t, v) for t, v in window if v not in "01"]
        ok = bool(window) and not bad
        good &= ok
        first = f"{bad[0][0] / 1000:.3f}" if bad else "-"
        print(f"{name:<16}{start / 1000:>11.3f}{len(window):>7}{len(bad):>9}{first:>12}"
              f"{during[-1] if during else '-':>10}  {'pass' if ok else 'FAIL'}")
    print(LEFT_OUT)
    print()

    if read is None:
        print("APB read of ID: no result from the bench")
        return False
    value = int(read["prdata"], 2) if set(read["prdata"]) <= set("01") else None
    ok = read["pready"] == "1" and read["pslverr"] == "0" and value == ID_VALUE
    shown = f"0x{value:08X}" if value is not None else read["prdata"]
    print(f"APB read of ID at {read['time'] / 1000:.3f} ns after {read['cycles']} pclk edges: "
          f"pready {read['pready']}, pslverr {read['pslverr']}, prdata {shown} "
          f"(expected 0x{ID_VALUE:08X}), {'pass' if ok else 'FAIL'}")
    return good and ok


def reset_run(image, build, reset, timeout, label):
    samples_file = build / f"samples_{label}.txt"
    if samples_file.exists():
        samples_file.unlink()
    plusargs = [f"samples={samples_file}"] + ([] if reset else ["no_reset"])
    run_time, output = run_bench(image, plusargs, build, build / f"vvp_{label}.log", timeout)
    if "reset_x_tb done" not in output or not samples_file.exists():
        raise CheckError(f"the bench did not finish, see {relative(build / f'vvp_{label}.log')}")
    print(f"vvp {run_time:.0f} s")
    events, samples, read = read_samples(samples_file)
    return evaluate(events, samples, read, reset)


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the netlist")
    parser.add_argument("--netlist", help=f"default {DEFAULT_NETLIST}")
    parser.add_argument("--build", help=f"default {DEFAULT_BUILD}")
    parser.add_argument("--timeout", type=int, default=1800, help="vvp time limit in seconds")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    netlist_path = Path(os.path.abspath(args.netlist)) if args.netlist else ROOT / DEFAULT_NETLIST
    build = Path(os.path.abspath(args.build)) if args.build else ROOT / DEFAULT_BUILD
    build.mkdir(parents=True, exist_ok=True)

    started = time.monotonic()
    try:
        if not netlist_path.is_file():
            raise CheckError(f"no netlist {relative(netlist_path)}")
        netlist = Netlist(netlist_path)
        print(f"Netlist {relative(netlist_path)}: {len(netlist.instances)} instances")
        sources = simulation_sources(netlist_path, netlist, build)
        image = build / "reset_x_tb.vvp"
        compile_time, notes = compile_bench(ROOT / "tb/reset_x_tb.sv", "reset_x_tb", sources, build, image)
        print(f"Zero-delay cell models, {CLOCK_TO_Q_PS} ps on every flop output")
        print(f"iverilog {compile_time:.0f} s ({notes} model notes)")
        print()

        if args.selftest:
            print("=== Self-test: resets never asserted")
            caught = not reset_run(image, build, False, args.timeout, "no_reset")
            print(f"Run without reset: {'FAIL as expected' if caught else 'passed, which is wrong'}")
            print()
            print("=== Normal run")
            passed = reset_run(image, build, True, args.timeout, "reset") and caught
        else:
            passed = reset_run(image, build, True, args.timeout, "reset")
    except (CheckError, OSError, ValueError) as error:
        print(f"Error: {error}")
        passed = False
    minutes = (time.monotonic() - started) / 60
    word = "Self-test" if args.selftest else "Reset X check"
    print(f"{word}: {'PASS' if passed else 'FAIL'} ({minutes:.1f} min)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
