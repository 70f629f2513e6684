#!/usr/bin/env python3
# =====================================================================
# race_cones.py    Register file netlist with one core reset per register
# =====================================================================

import argparse
import copy
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "hfe_regs"
MODULE = "hfe_regs_race"
RAW_NET = "rst_core_pclk_n"
GROUP_PORT = "rst_core_pclk_n_group"
CLOCK = "pclk"

GATES = {
    "$_BUF_":    ("A",),
    "$_NOT_":    ("A",),
    "$_AND_":    ("A", "B"),
    "$_NAND_":   ("A", "B"),
    "$_OR_":     ("A", "B"),
    "$_NOR_":    ("A", "B"),
    "$_XOR_":    ("A", "B"),
    "$_XNOR_":   ("A", "B"),
    "$_ANDNOT_": ("A", "B"),
    "$_ORNOT_":  ("A", "B"),
    "$_MUX_":    ("A", "B", "S"),
    "$_NMUX_":   ("A", "B", "S"),
    "$_AOI3_":   ("A", "B", "C"),
    "$_OAI3_":   ("A", "B", "C"),
    "$_AOI4_":   ("A", "B", "C", "D"),
    "$_OAI4_":   ("A", "B", "C", "D"),
}

EXPRESSIONS = {
    "$_BUF_":    "{A}",
    "$_NOT_":    "~{A}",
    "$_AND_":    "{A} & {B}",
    "$_NAND_":   "~({A} & {B})",
    "$_OR_":     "{A} | {B}",
    "$_NOR_":    "~({A} | {B})",
    "$_XOR_":    "{A} ^ {B}",
    "$_XNOR_":   "~({A} ^ {B})",
    "$_ANDNOT_": "{A} & ~{B}",
    "$_ORNOT_":  "{A} | ~{B}",
    "$_MUX_":    "{S} ? {B} : {A}",
    "$_NMUX_":   "~({S} ? {B} : {A})",
    "$_AOI3_":   "~(({A} & {B}) | {C})",
    "$_OAI3_":   "~(({A} | {B}) & {C})",
    "$_AOI4_":   "~(({A} & {B}) | ({C} & {D}))",
    "$_OAI4_":   "~(({A} | {B}) & ({C} | {D}))",
}

FLOPS = {"$_DFF_P_": "posedge", "$_DFF_N_": "negedge"}


class ConeError(Exception):
    pass


# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------

def synthesize(regs, sync, out):
    script = "; ".join([
        f"read_slang {regs} {sync} --top {TOP}",
        f"synth -flatten -top {TOP}",
        "dffunmap",
        "opt_clean",
        "check -assert",
        f"write_json {out / 'synth.json'}",
    ])
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-p", script],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise ConeError(f"yosys failed, see {out / 'yosys.log'}: {result.stdout.strip()[-400:]}")
    return json.loads((out / "synth.json").read_text())


# ---------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------

class Netlist:
    def __init__(self, design):
        if TOP not in design.get("modules", {}):
            raise ConeError(f"no module {TOP} in the synthesized design")
        module = design["modules"][TOP]
        self.ports = module["ports"]
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: item[1]["hide_name"]):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((name, index, net["hide_name"], len(net["bits"])))

        self.driver = {}
        self.inputs = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.inputs[bit] = (name, index)
                    self.drive(bit, ("port", name))
            elif port["direction"] != "output":
                raise ConeError(f"port {name} has direction {port['direction']}")

        self.gates = {}
        self.flops = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind in GATES:
                expected = set(GATES[kind]) | {"Y"}
                if set(pins) != expected or any(len(bits) != 1 for bits in pins.values()):
                    raise ConeError(f"cell {name} ({kind}) has pins {sorted(pins)}")
                self.gates[name] = cell
                self.drive(pins["Y"][0], ("gate", name))
            elif kind in FLOPS:
                if set(pins) != {"C", "D", "Q"}:
                    raise ConeError(f"flop {name} ({kind}) has pins {sorted(pins)}")
                self.flops[name] = cell
                self.drive(pins["Q"][0], ("flop", name))
            else:
                raise ConeError(f"cell {name} has type {kind}, which this script does not map")

        if RAW_NET not in self.ports or self.ports[RAW_NET]["direction"] != "input" \
                or len(self.ports[RAW_NET]["bits"]) != 1:
            raise ConeError(f"no one-bit input {RAW_NET} in {TOP}")
        self.raw = self.ports[RAW_NET]["bits"][0]

        for name, cell in self.gates.items():
            for pin in GATES[cell["type"]]:
                self.check_source(cell["connections"][pin][0], f"pin {pin} of {name}")
        for name, cell in self.flops.items():
            self.check_source(cell["connections"]["D"][0], f"pin D of {name}")
            clock = cell["connections"]["C"][0]
            if clock not in self.inputs or len(self.ports[self.inputs[clock][0]]["bits"]) != 1:
                raise ConeError(f"flop {name} is clocked by {self.label(clock)}, not by a clock port")
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for bit in port["bits"]:
                    self.check_source(bit, f"output {name}")

        self.order = self.sort_gates()

    def drive(self, bit, source):
        if not isinstance(bit, int):
            raise ConeError(f"{source[0]} {source[1]} drives the constant {bit}")
        if bit in self.driver:
            raise ConeError(f"net {self.label(bit)} has two drivers, {self.driver[bit][1]} and {source[1]}")
        self.driver[bit] = source

    def check_source(self, bit, where):
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                raise ConeError(f"{where} is tied to '{bit}'")
        elif bit not in self.driver:
            raise ConeError(f"{where} reads net {self.label(bit)}, which nothing drives")

    def label(self, bit):
        if isinstance(bit, str):
            return f"1'b{bit}"
        for name, index, hidden, width in self.names.get(bit, []):
            return name if width == 1 else f"{name}[{index}]"
        return f"bit {bit}"

    def fanin(self, name):
        cell = self.gates[name]
        return [cell["connections"][pin][0] for pin in GATES[cell["type"]]]

    def sort_gates(self):
        order = []
        state = {}
        for root in self.gates:
            if root in state:
                continue
            stack = [(root, iter(self.fanin(root)))]
            state[root] = "open"
            while stack:
                name, pending = stack[-1]
                for bit in pending:
                    source = self.driver.get(bit)
                    if not source or source[0] != "gate":
                        continue
                    if state.get(source[1]) == "open":
                        raise ConeError(f"combinational loop through net {self.label(bit)}")
                    if source[1] not in state:
                        state[source[1]] = "open"
                        stack.append((source[1], iter(self.fanin(source[1]))))
                        break
                else:
                    state[name] = "done"
                    order.append(name)
                    stack.pop()
        return order

    def register(self, flop):
        bit = self.flops[flop]["connections"]["Q"][0]
        candidates = [(name, index) for name, index, hidden, width in self.names.get(bit, [])
                      if not hidden and name not in self.ports]
        if not candidates:
            raise ConeError(f"flop {flop} drives no named register")
        candidates.sort(key=lambda item: (not item[0].endswith("_q"), "." in item[0], item[0]))
        return candidates[0]


# ---------------------------------------------------------------------
# Cone copies
# ---------------------------------------------------------------------

def reaches_raw(netlist):
    tainted = {netlist.raw}
    for name in netlist.order:
        if any(bit in tainted for bit in netlist.fanin(name)):
            tainted.add(netlist.gates[name]["connections"]["Y"][0])
    return tainted


def split(netlist):
    tainted = reaches_raw(netlist)
    clock_bit = netlist.ports.get(CLOCK, {}).get("bits", [None])[0]
    if clock_bit is None:
        raise ConeError(f"no clock input {CLOCK} in {TOP}")

    groups = {}
    for flop, cell in netlist.flops.items():
        if cell["connections"]["D"][0] not in tainted:
            continue
        name, index = netlist.register(flop)
        if cell["connections"]["C"][0] != clock_bit:
            raise ConeError(f"{name} on {netlist.label(cell['connections']['C'][0])} reads {RAW_NET}")
        groups.setdefault(name, []).append(flop)
    for name, port in netlist.ports.items():
        if port["direction"] == "output" and any(bit in tainted for bit in port["bits"]):
            raise ConeError(f"output {name} is combinational from {RAW_NET}")
    if not groups:
        raise ConeError(f"no register reads {RAW_NET}")

    # Only the gates between the net and the register are copied, because
    # the rest of each cone is the same logic in every copy.
    copies = {}
    for name in sorted(groups):
        wanted = {netlist.flops[flop]["connections"]["D"][0] for flop in groups[name]}
        gates = []
        for gate in reversed(netlist.order):
            output = netlist.gates[gate]["connections"]["Y"][0]
            if output in wanted and output in tainted:
                gates.append(gate)
                wanted.update(bit for bit in netlist.fanin(gate) if bit in tainted)
        copies[name] = list(reversed(gates))
    return groups, copies


# ---------------------------------------------------------------------
# Verilog
# ---------------------------------------------------------------------

def net(bit):
    return f"1'b{bit}" if isinstance(bit, str) else f"n{bit}"


def write_verilog(netlist, groups, copies, source, path):
    names = sorted(groups)
    lines = [
        f"// {path.name}: generated by scripts/race_cones.py from {source}",
        "`timescale 1ps/100fs",
        "",
        f"module {MODULE} (",
    ]
    declarations = []
    for name, port in netlist.ports.items():
        width = len(port["bits"])
        vector = f" [{width - 1}:0]" if width > 1 else ""
        declarations.append(f"  {port['direction']:<6} wire{vector} {name}")
    declarations.append(f"  input  wire [{len(names) - 1}:0] {GROUP_PORT}")
    lines.append(",\n".join(declarations))
    lines += [");", ""]

    flop_bits = {cell["connections"]["Q"][0] for cell in netlist.flops.values()}
    for bit in sorted(netlist.driver):
        lines.append(f"  {'reg ' if bit in flop_bits else 'wire'} {net(bit)};  // {netlist.label(bit)}")
    lines.append("")

    for bit, (name, index) in sorted(netlist.inputs.items()):
        width = len(netlist.ports[name]["bits"])
        lines.append(f"  assign {net(bit)} = {name}{f'[{index}]' if width > 1 else ''};")
    for name, port in netlist.ports.items():
        if port["direction"] == "output":
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                lines.append(f"  assign {name}{f'[{index}]' if width > 1 else ''} = {net(bit)};")
    lines.append("")

    lines.append("  // Shared logic")
    for gate in netlist.order:
        cell = netlist.gates[gate]
        pins = {pin: net(cell["connections"][pin][0]) for pin in GATES[cell["type"]]}
        lines.append(f"  assign {net(cell['connections']['Y'][0])} = {EXPRESSIONS[cell['type']].format(**pins)};")
    lines.append("")

    copied = {}
    for index, name in enumerate(names):
        lines.append(f"  // Cone of {name}, core reset on {GROUP_PORT}[{index}]")
        local = {netlist.raw: f"{GROUP_PORT}[{index}]"}
        for gate in copies[name]:
            cell = netlist.gates[gate]
            output = cell["connections"]["Y"][0]
            local[output] = f"g{index}_{net(output)}"
            pins = {pin: local.get(cell["connections"][pin][0], net(cell["connections"][pin][0]))
                    for pin in GATES[cell["type"]]}
            lines.append(f"  wire {local[output]} = {EXPRESSIONS[cell['type']].format(**pins)};")
        for flop in groups[name]:
            copied[flop] = local[netlist.flops[flop]["connections"]["D"][0]]
        lines.append("")

    lines.append("  // Registers")
    for flop, cell in sorted(netlist.flops.items(), key=lambda item: netlist.label(item[1]["connections"]["Q"][0])):
        pins = cell["connections"]
        data = copied.get(flop, net(pins["D"][0]))
        lines.append(f"  always @({FLOPS[cell['type']]} {net(pins['C'][0])}) {net(pins['Q'][0])} <= {data};")
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


def write_groups(groups, path):
    names = sorted(groups)
    lines = [
        f"// {path.name}: generated by scripts/race_cones.py",
        "",
        f"localparam int GROUPS = {len(names)};",
        "",
        "function automatic string group_name(input int index);",
        "  case (index)",
    ]
    for index, name in enumerate(names):
        lines.append(f"    {index:<3}: return \"{name}\";")
    lines += ["    default: return \"?\";", "  endcase", "endfunction", ""]
    path.write_text("\n".join(lines))


# ---------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------

def spoiled(design):
    module = design["modules"][TOP]
    gates = [name for name, cell in sorted(module["cells"].items()) if cell["type"] in GATES]
    first = gates[0]

    unknown = copy.deepcopy(design)
    unknown["modules"][TOP]["cells"][first]["type"] = "$_DLATCH_P_"

    loop = copy.deepcopy(design)
    pins = loop["modules"][TOP]["cells"][first]["connections"]
    pins["A"] = list(pins["Y"])

    missing = copy.deepcopy(design)
    pins = missing["modules"][TOP]["cells"][first]["connections"]
    pins["A"] = [1 + max(bit for cell in module["cells"].values() for bits in cell["connections"].values()
                         for bit in bits if isinstance(bit, int))]

    no_net = copy.deepcopy(design)
    ports = no_net["modules"][TOP]["ports"]
    ports["rst_core_pclk_renamed"] = ports.pop(RAW_NET)

    return [("unknown cell type", unknown), ("loop", loop), ("undriven net", missing),
            (f"no {RAW_NET}", no_net)]


def selftest(design):
    good = True
    for label, spoilt in spoiled(design):
        try:
            split(Netlist(spoilt))
        except ConeError as error:
            print(f"Self-test  {label:<24} refused: {error}")
        else:
            print(f"Self-test  {label:<24} accepted, which is wrong")
            good = False
    return good


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=f"{TOP} netlist with the core reset split by register")
    parser.add_argument("--regs", default=str(ROOT / "rtl/hfe_regs.sv"))
    parser.add_argument("--sync", default=str(ROOT / "rtl/hfe_sync.sv"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    out = Path(os.path.abspath(args.out))
    out.mkdir(parents=True, exist_ok=True)
    try:
        for source in (args.regs, args.sync):
            if not Path(source).is_file():
                raise ConeError(f"no RTL file {source}")
        design = synthesize(os.path.abspath(args.regs), os.path.abspath(args.sync), out)
        netlist = Netlist(design)
        groups, copies = split(netlist)
        write_verilog(netlist, groups, copies, args.regs, out / f"{MODULE}.v")
        write_groups(groups, out / "race_groups.svh")
    except (ConeError, OSError, ValueError, KeyError) as error:
        print(f"RACE CONES FAIL: {error}")
        return 1

    print(f"{len(netlist.gates)} gates, {len(netlist.flops)} flops, {len(groups)} registers read {RAW_NET}")
    print(f"{'Register':<20}{'Bits':>6}{'Copied gates':>14}")
    for name in sorted(groups):
        print(f"{name:<20}{len(groups[name]):>6}{len(copies[name]):>14}")
    if args.selftest and not selftest(design):
        print("RACE CONES FAIL: a spoiled netlist was accepted")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
