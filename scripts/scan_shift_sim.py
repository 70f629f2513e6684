#!/usr/bin/env python3
# =====================================================================
# scan_shift_sim.py    Scan chain trace and gate-level shift simulation
# =====================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
SRAM_MODELS = [ROOT / "tb/models/fakeram_256x128.sv", ROOT / "tb/models/fakeram7_64x256.sv"]
DEFAULT_NETLIST = "build/flow/results/hfe/6_final.v"
DEFAULT_BUILD = "build/gatesim_own/scan_shift"
TOP = "hfe"

CHAINS = 9
CHAIN_CLOCK = ["clk"] * 8 + ["pclk"]
SHIFT_PERIOD_PS = 10000
SEQUENCE_MARGIN = 64
SEED = 0x5CA9

# Every flop output is delayed by this much in the simulation. Without it
# a flop whose clock arrives through more zero-delay buffers than its
# neighbour's would capture the neighbour's new value.
CLOCK_TO_Q_PS = 50

# Known Icarus notes on the cell models, harmless without timing checks
ICARUS_NOTES = [re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")]


class CheckError(Exception):
    pass


def relative(path):
    try:
        return str(Path(os.path.abspath(path)).relative_to(ROOT))
    except ValueError:
        return str(path)


# ---------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------

VT_SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")


def cell_files():
    files = sorted(CELL_DIR.glob("asap7sc7p5t_*.v"))
    if not files:
        raise CheckError(f"no ASAP7 cell models in {CELL_DIR}")
    physical = CELL_DIR / "empty.v"
    if not physical.is_file():
        raise CheckError(f"missing {physical}")
    return files + [physical]


def model_pins():
    """Pin directions of every cell and SRAM model, by module name."""
    pins = {}
    for path in cell_files():
        text = path.read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)\bendmodule", text, re.S):
            ports = {}
            for decl in re.finditer(r"\b(input|output|inout)\s+([^;]+);", match.group(3)):
                for name in decl.group(2).split(","):
                    ports[name.strip()] = decl.group(1)
            pins[match.group(1)] = ports
    for path in SRAM_MODELS:
        if not path.is_file():
            raise CheckError(f"missing {relative(path)}")
        text = path.read_text()
        name = re.search(r"\bmodule\s+(\w+)", text).group(1)
        pins[name] = {m.group(2): m.group(1) for m in
                      re.finditer(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text)}
    return pins


def model_name(master):
    match = VT_SUFFIX.match(master)
    return f"{match.group(1)}_ASAP7_75t_R" if match else master


def is_sequential(master):
    return re.match(r"^(DFF|SDF|DHL|DLL)", master) is not None


def is_scan_flop(master):
    return re.match(r"^SDF[HL]x", master) is not None


# ---------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<bad>.)
""", re.S | re.X)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"netlist line {line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, match.start()))
    return tokens


def constant_bits(text):
    match = re.match(r"^(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$", text)
    if not match:
        return [f"1'b{b}" for b in format(int(text), "032b")]
    width = int(match.group(1) or 32)
    base = {"b": 1, "o": 3, "h": 4}.get(match.group(2).lower())
    digits = match.group(3).replace("_", "").lower()
    if base is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(d * base if d in "xz?" else format(int(d, 16), f"0{base}b") for d in digits)
    bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:]
    return [f"1'b{b}" for b in bits]


class Instance:
    __slots__ = ("master", "name", "pins", "start")

    def __init__(self, master, name, start):
        self.master = master
        self.name = name
        self.pins = {}
        self.start = start


class Netlist:
    """Flat structural netlist of one module, connected bit by bit."""

    def __init__(self, path, top=TOP):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.tokens = tokenize(self.text)
        self.position = 0
        self.parse(top)
        self.connect()

    # token stream
    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", len(self.text))

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        self.position += 1
        return token

    def fail(self, message):
        line = self.text.count("\n", 0, self.peek()[2]) + 1
        raise CheckError(f"{relative(self.path)} line {line}: {message}")

    # grammar
    def parse(self, top):
        found = False
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail("expected module")
            self.take()
            name = self.take()[1]
            if name == top:
                self.parse_module()
                found = True
            else:
                while self.take()[1] != "endmodule":
                    if self.peek()[0] == "end":
                        self.fail("missing endmodule")
        if not found:
            raise CheckError(f"{relative(self.path)}: no module {top}")

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def parse_module(self):
        if self.peek()[1] == "(":
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                if self.peek()[1] in ("wire", "logic"):
                    self.take()
                bus = self.parse_range()
                while True:
                    name = self.take()[1]
                    if bus:
                        self.ranges[name] = bus
                    if keyword in ("input", "output", "inout"):
                        self.ports[name] = (keyword, self.expand(name, bus))
                    if self.take()[1] == ";":
                        break
            elif keyword == "assign":
                self.take()
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                self.assigns.extend(zip(left, right))
            elif self.peek()[0] == "name":
                self.parse_instance()
            else:
                self.fail(f"unexpected '{keyword}'")

    def parse_instance(self):
        start = self.peek()[2]
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.fail(f"parameters on {master} are not supported")
        instance = Instance(master, self.take()[1], start)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            instance.pins[pin] = self.parse_expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append(instance)

    def parse_expression(self):
        kind, value, _ = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            return constant_bits(value)
        if kind != "name":
            self.fail(f"unexpected '{value}' in a connection")
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
            self.take("]")
            return self.expand(value, (msb, lsb))
        return self.expand(value, self.ranges.get(value))

    @staticmethod
    def expand(name, bus):
        if bus is None:
            return [name]
        msb, lsb = bus
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    # connectivity
    def connect(self):
        parent = {}

        def find(bit):
            root = bit
            while parent.get(root, root) != root:
                root = parent[root]
            while bit != root:
                parent[bit], bit = root, parent[bit]
            return root

        # a constant stays the root of its set
        for left, right in self.assigns:
            first, second = find(left), find(right)
            if first == second:
                continue
            if first.startswith("1'b"):
                first, second = second, first
            parent[first] = second
        self.net = find

        pins = model_pins()
        self.drivers = {}
        self.loads = {}
        unknown = set()
        for instance in self.instances:
            directions = pins.get(model_name(instance.master))
            if directions is None:
                unknown.add(instance.master)
                continue
            for pin, bits in instance.pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise CheckError(f"{instance.name}: {instance.master} has no pin {pin}")
                table = self.drivers if direction == "output" else self.loads
                for index, bit in enumerate(bits):
                    table.setdefault(find(bit), []).append((instance, pin, index))
        if unknown:
            raise CheckError(f"no model for {len(unknown)} masters: {', '.join(sorted(unknown)[:8])}")
        self.port_of = {}
        for name, (direction, bits) in self.ports.items():
            for bit in bits:
                net = find(bit)
                self.port_of.setdefault(net, []).append((bit, direction))
        self.by_name = {instance.name: instance for instance in self.instances}

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        return self.net(bits[0]) if bits else None

    def statement(self, instance):
        end = self.text.index(";", instance.start)
        return instance.start, end + 1


# ---------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------

def cell_role(master):
    base = VT_SUFFIX.match(master).group(1) if VT_SUFFIX.match(master) else master
    if re.match(r"^(BUF|HB|CKBUF)", base):
        return "buffer"
    if re.match(r"^(INV|CKINV)", base):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    return "other"


def scan_successors(netlist, net, limit=32):
    """SI pins and scan ports reached from a net through buffers and inverters."""
    found = []
    waiting = [(net, 0, 0)]
    seen = set()
    while waiting:
        net, inversions, depth = waiting.pop()
        if net in seen or depth > limit:
            continue
        seen.add(net)
        for bit, direction in netlist.port_of.get(net, []):
            if direction == "output" and bit.startswith("scan_out["):
                found.append(("port", bit, inversions))
        for instance, pin, _ in netlist.loads.get(net, []):
            if is_scan_flop(instance.master):
                if pin == "SI":
                    found.append(("flop", instance, inversions))
                continue
            role = cell_role(instance.master)
            if role in ("buffer", "inverter"):
                out = netlist.pin_net(instance, "Y")
                if out is not None:
                    waiting.append((out, inversions + (role == "inverter"), depth + 1))
    return found


def source_port(netlist, net, through_gates, cache, limit=64):
    """Input port behind a net, with the inversions on the way."""
    path = []
    inversions = 0
    result = None
    for _ in range(limit):
        if net in cache:
            port, more = cache[net]
            result = (port, inversions + more) if port else None
            break
        path.append((net, inversions))
        ports = [bit for bit, direction in netlist.port_of.get(net, []) if direction == "input"]
        if ports:
            result = (ports[0], inversions)
            break
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            break
        instance = drivers[0][0]
        role = cell_role(instance.master)
        if role == "gate" and through_gates:
            net = netlist.pin_net(instance, "CLK")
        elif role in ("buffer", "inverter"):
            net = netlist.pin_net(instance, "A")
            inversions += role == "inverter"
        else:
            break
    for step_net, step_inversions in path:
        cache[step_net] = (result[0], result[1] - step_inversions) if result else (None, 0)
    return result


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.clocks = set()
        self.problems = []

    @property
    def parity(self):
        return (len(self.flops) + self.inversions) % 2


def trace_chains(netlist):
    chains = []
    owner = {}
    problems = []
    for index in range(CHAINS):
        chain = Chain(index)
        chains.append(chain)
        start = f"scan_in[{index}]"
        if start not in netlist.ports.get("scan_in", ("", []))[1]:
            chain.problems.append(f"no port {start}")
            continue
        successors = scan_successors(netlist, netlist.net(start))
        while True:
            last = chain.flops[-1].name if chain.flops else start
            if not successors:
                chain.problems.append(f"open after {last}")
                break
            if len(successors) > 1:
                names = [item[1] if item[0] == "port" else item[1].name for item in successors]
                chain.problems.append(f"forks after {last} into {', '.join(names[:4])}")
                break
            kind, target, inversions = successors[0]
            chain.inversions += inversions
            if kind == "port":
                if target != f"scan_out[{index}]":
                    chain.problems.append(f"ends at {target}")
                break
            if target.name in owner:
                chain.problems.append(f"reaches {target.name} again, already on chain {owner[target.name]}")
                break
            owner[target.name] = index
            chain.flops.append(target)
            successors = scan_successors(netlist, netlist.pin_net(target, "QN"))

    # clocks and scan enables of the chained flops
    clock_cache = {}
    enable_cache = {}
    wrong_enable = []
    for chain in chains:
        for flop in chain.flops:
            clock = source_port(netlist, netlist.pin_net(flop, "CLK"), True, clock_cache)
            chain.clocks.add(clock[0] if clock else "unknown")
            enable = source_port(netlist, netlist.pin_net(flop, "SE"), False, enable_cache)
            if enable != ("scan_en", 0):
                wrong_enable.append(flop.name)
        expected = CHAIN_CLOCK[chain.index]
        if chain.flops and chain.clocks != {expected}:
            chain.problems.append(f"clocked by {', '.join(sorted(chain.clocks))}, not {expected}")

    # flops left out
    scan_flops = [i for i in netlist.instances if is_scan_flop(i.master)]
    unchained = [i.name for i in scan_flops if i.name not in owner]
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain")
    if wrong_enable:
        problems.append(f"{len(wrong_enable)} scan flops with SE not on scan_en, such as {wrong_enable[0]}")
    others = {}
    for instance in netlist.instances:
        if is_sequential(instance.master) and not is_scan_flop(instance.master):
            others.setdefault(instance.master, []).append(instance.name)
    for master, names in sorted(others.items()):
        if not master.startswith("DFFASRHQN"):
            problems.append(f"{len(names)} non-scan flops {master}, such as {names[0]}")
    return chains, problems, len(scan_flops), others, unchained


def print_trace(chains, problems, scan_count, others, unchained):
    print(f"Scan flops in the netlist: {scan_count}")
    for master, names in sorted(others.items()):
        print(f"Flops outside the chains:  {len(names)} {master}")
    if unchained:
        print(f"Scan flops on no chain:    {len(unchained)}")
        for name in unchained[:20]:
            print(f"  {name}")
    print()
    print(f"{'Chain':<6}{'Clock':<7}{'Flops':>7}{'Inverters':>11}{'Parity':>10}  Trace")
    for chain in chains:
        clock = ",".join(sorted(chain.clocks)) or "-"
        status = "closed" if not chain.problems else "; ".join(chain.problems)
        print(f"{chain.index:<6}{clock:<7}{len(chain.flops):>7}{chain.inversions:>11}"
              f"{'inverted' if chain.parity else 'true':>10}  {status}")
    print(f"{'all':<6}{'':<7}{sum(len(c.flops) for c in chains):>7}")
    for problem in problems:
        print(f"Trace: {problem}")


def trace_ok(chains, problems):
    return not problems and all(not c.problems for c in chains)


# ---------------------------------------------------------------------
# Icarus set-up
# ---------------------------------------------------------------------

def simulation_sources(netlist_path, netlist, build):
    """Netlist copy on the kit models, flop wrappers and the model files."""
    pins = model_pins()
    wrapped = {}
    renamed = {}
    for master in sorted({i.master for i in netlist.instances}):
        model = model_name(master)
        if is_sequential(model):
            wrapped[master] = f"sim_{model}"
            renamed[master] = f"sim_{model}"
        elif model != master:
            renamed[master] = model

    text = Path(netlist_path).read_text()
    pattern = re.compile(r"^(\s*)(\w+)(?=\s)", re.M)
    text = pattern.sub(lambda m: m.group(1) + renamed.get(m.group(2), m.group(2)), text)
    netlist_copy = build / "netlist_sim.v"
    netlist_copy.write_text("`timescale 1ps/100fs\n" + text)

    lines = ["`timescale 1ps/100fs", ""]
    for model in sorted({model_name(m) for m in wrapped}):
        ports = pins[model]
        outputs = [p for p, d in ports.items() if d == "output"]
        lines.append(f"module sim_{model} ({', '.join(ports)});")
        for pin, direction in ports.items():
            lines.append(f"  {direction} {pin};")
        for pin in outputs:
            lines.append(f"  wire {pin}_cell;")
        links = ", ".join(f".{p}({p}_cell)" if p in outputs else f".{p}({p})" for p in ports)
        lines.append(f"  {model} u_cell ({links});")
        for pin in outputs:
            lines.append(f"  assign #{CLOCK_TO_Q_PS} {pin} = {pin}_cell;")
        lines.append("endmodule")
        lines.append("")
    wrappers = build / "flop_wrappers.v"
    wrappers.write_text("\n".join(lines))
    return [netlist_copy, wrappers] + SRAM_MODELS + cell_files()


def compile_bench(bench, top, sources, build, output):
    command = ["iverilog", "-g2012", "-s", top, "-o", str(output), str(bench)] + [str(s) for s in sources]
    started = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True, cwd=build)
    elapsed = time.monotonic() - started
    notes = 0
    unexpected = []
    for line in (result.stdout + result.stderr).splitlines():
        if any(p.search(line) for p in ICARUS_NOTES):
            notes += 1
        elif line.strip():
            unexpected.append(line)
    (build / f"{output.stem}_compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or unexpected:
        for line in unexpected[:20]:
            print(f"  iverilog: {line}")
        raise CheckError(f"iverilog failed on {bench.name} (exit {result.returncode}, "
                         f"{len(unexpected)} unexpected lines)")
    return elapsed, notes


def run_bench(image, plusargs, build, log, timeout):
    return run_benches(image, [plusargs], build, [log], timeout)[0]


def run_benches(image, plusarg_sets, build, logs, timeout):
    """Runs vvp once per plusarg set, side by side, and returns the outputs."""
    started = time.monotonic()
    processes = []
    for plusargs, log in zip(plusarg_sets, logs):
        command = ["vvp", "-n", str(image)] + [f"+{a}" for a in plusargs]
        handle = open(log, "w")
        processes.append((subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=build),
                          handle))
    failed = []
    for process, handle in processes:
        try:
            process.wait(timeout=max(1, timeout - (time.monotonic() - started)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            failed.append(f"vvp timed out after {timeout} s")
        handle.close()
        if process.returncode not in (0, None) and not failed:
            failed.append(f"vvp exit {process.returncode}")
    if failed:
        for process, _ in processes:
            if process.poll() is None:
                process.kill()
        raise CheckError(f"{failed[0]}, see {relative(logs[0].parent)}")
    elapsed = time.monotonic() - started
    return [(elapsed, Path(log).read_text()) for log in logs]


# ---------------------------------------------------------------------
# Shift simulation
# ---------------------------------------------------------------------

def shift_simulation(netlist_path, netlist, expected, build, timeout, jobs, label):
    """Shifts a random sequence through every chain and compares scan_out."""
    build.mkdir(parents=True, exist_ok=True)
    longest = max(length for length, _ in expected)
    sequence = longest + SEQUENCE_MARGIN
    generator = random.Random(SEED)
    stimulus = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(sequence + longest)]

    # The sequence is checked in windows that run side by side. Each run
    # starts from unknown flops and shifts in its own stretch of the
    # sequence followed by the next longest-chain's worth of bits, so
    # every bit of its window has passed the whole of every chain.
    bounds = [sequence * w // jobs for w in range(jobs + 1)]
    windows = [(bounds[w], bounds[w + 1]) for w in range(jobs) if bounds[w + 1] > bounds[w]]
    plusarg_sets = []
    logs = []
    for number, (first, last) in enumerate(windows):
        rows = stimulus[first:last + longest]
        stimulus_file = build / f"stimulus_{number}.mem"
        stimulus_file.write_text("".join("".join(str(b) for b in reversed(row)) + "\n" for row in rows))
        samples_file = build / f"samples_{number}.txt"
        if samples_file.exists():
            samples_file.unlink()
        plusarg_sets.append([f"cycles={len(rows)}", f"stimulus={stimulus_file}", f"samples={samples_file}"])
        logs.append(build / f"vvp_{number}.log")

    sources = simulation_sources(netlist_path, netlist, build)
    image = build / "scan_shift_tb.vvp"
    compile_time, notes = compile_bench(ROOT / "tb/scan_shift_tb.sv", "scan_shift_tb", sources, build, image)
    runs = run_benches(image, plusarg_sets, build, logs, timeout)
    cycles = [last - first + longest for first, last in windows]
    print(f"{label}: zero-delay cell models, {CLOCK_TO_Q_PS} ps on every flop output")
    print(f"{label}: iverilog {compile_time:.0f} s ({notes} model notes), {len(windows)} vvp runs of "
          f"{min(cycles)} to {max(cycles)} shift cycles at {SHIFT_PERIOD_PS / 1000:.0f} ns in "
          f"{runs[0][0]:.0f} s")

    samples = []
    for number, ((first, last), (_, output)) in enumerate(zip(windows, runs)):
        path = build / f"samples_{number}.txt"
        lines = path.read_text().split() if path.exists() else []
        if "scan_shift_tb done" not in output or len(lines) != last - first + longest:
            raise CheckError(f"{label}: run {number} wrote {len(lines)} of {last - first + longest} samples")
        samples.append(lines)

    results = []
    for index, (length, parity) in enumerate(expected):
        column = CHAINS - 1 - index
        checked = mismatches = unknown = 0
        first_miss = None
        for (first, last), lines in zip(windows, samples):
            for bit in range(first, last):
                value = lines[bit - first + length][column]
                checked += 1
                if value not in "01":
                    unknown += 1
                elif int(value) != stimulus[bit][index] ^ parity:
                    mismatches += 1
                else:
                    continue
                if first_miss is None:
                    first_miss = bit
        results.append((checked, mismatches, unknown, first_miss))
    return results


def print_shift(chains, expected, results):
    print(f"{'Chain':<6}{'Clock':<7}{'Flops':>7}{'Parity':>10}{'Bits':>7}{'Wrong':>7}{'X/Z':>6}"
          f"{'First bad':>11}  Result")
    good = True
    for chain, (length, parity), (checked, mismatches, unknown, first) in zip(chains, expected, results):
        ok = mismatches == 0 and unknown == 0 and checked > length
        good &= ok
        print(f"{chain.index:<6}{','.join(sorted(chain.clocks)) or '-':<7}{length:>7}"
              f"{'inverted' if parity else 'true':>10}{checked:>7}{mismatches:>7}{unknown:>6}"
              f"{'-' if first is None else f'bit {first}':>11}  {'pass' if ok else 'FAIL'}")
    return good


# ---------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------

def broken_copy(netlist, chains, build):
    """Copy in which the middle flop of chain 0 takes SI from two flops back."""
    chain = chains[0]
    if len(chain.flops) < 3:
        raise CheckError("chain 0 is too short to break")
    middle = len(chain.flops) // 2
    victim = chain.flops[middle]
    source = chain.flops[middle - 2]
    text = netlist.text
    start, end = netlist.statement(source)
    qn = re.search(r"\.QN\s*\(([^()]*)\)", text[start:end])
    start, end = netlist.statement(victim)
    si = re.search(r"\.SI\s*\(([^()]*)\)", text[start:end])
    if not qn or not si:
        raise CheckError(f"cannot find the QN of {source.name} or the SI of {victim.name}")
    statement = text[start:end]
    statement = statement[:si.start(1)] + qn.group(1) + statement[si.end(1):]
    build.mkdir(parents=True, exist_ok=True)
    path = build / "netlist_broken.v"
    path.write_text(text[:start] + statement + text[end:])
    return path, victim.name, source.name, middle


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def check(netlist_path, build, timeout, jobs):
    started = time.monotonic()
    netlist = Netlist(netlist_path)
    print(f"Netlist {relative(netlist_path)}: {len(netlist.instances)} instances, "
          f"read in {time.monotonic() - started:.0f} s")
    chains, problems, count, others, unchained = trace_chains(netlist)
    print_trace(chains, problems, count, others, unchained)
    traced = trace_ok(chains, problems)
    if not traced:
        print("Trace: FAIL, the simulation runs on the chains as far as they were traced")
    expected = [(len(c.flops), c.parity) for c in chains]
    if any(length == 0 for length, _ in expected):
        print("Shift simulation not run, because a chain has no flop traced")
        return False, chains, netlist
    print()
    results = shift_simulation(netlist_path, netlist, expected, build, timeout, jobs, "Shift simulation")
    print()
    simulated = print_shift(chains, expected, results)
    return traced and simulated, chains, netlist


def selftest(netlist_path, build, timeout, jobs):
    print("=== Self-test: chain 0 broken in a copy")
    good = Netlist(netlist_path)
    chains, problems, *_ = trace_chains(good)
    if not trace_ok(chains, problems):
        raise CheckError("the netlist does not trace cleanly, so no break can be placed")
    expected = [(len(c.flops), c.parity) for c in chains]
    broken_path, victim, source, position = broken_copy(good, chains, build / "broken")
    print(f"Broken copy: SI of {victim} (flop {position + 1} of chain 0) taken from the QN of {source}")

    broken = Netlist(broken_path)
    broken_chains, broken_problems, *rest = trace_chains(broken)
    print_trace(broken_chains, broken_problems, *rest)
    tracer_caught = not trace_ok(broken_chains, broken_problems)
    print(f"Tracer on the broken copy: {'FAIL as expected' if tracer_caught else 'passed, which is wrong'}")
    print()

    # The simulation is given the figures of the good netlist, as if the
    # break had slipped past the tracer.
    results = shift_simulation(broken_path, broken, expected, build / "broken", timeout, jobs, "Broken copy")
    simulation_caught = not print_shift(chains, expected, results)
    print(f"Simulation on the broken copy: {'FAIL as expected' if simulation_caught else 'passed, which is wrong'}")
    print()

    print("=== Good netlist")
    passed, *_ = check(netlist_path, build / "good", timeout, jobs)
    return tracer_caught and simulation_caught and passed


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation of the netlist")
    parser.add_argument("--netlist", help=f"default {DEFAULT_NETLIST}")
    parser.add_argument("--build", help=f"default {DEFAULT_BUILD}")
    parser.add_argument("--timeout", type=int, default=1800, help="vvp time limit in seconds")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5), help="vvp runs side by side")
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
        if args.selftest:
            passed = selftest(netlist_path, build, args.timeout, args.jobs)
        else:
            passed, *_ = check(netlist_path, build, args.timeout, args.jobs)
    except (CheckError, OSError, ValueError) as error:
        print(f"Error: {error}")
        passed = False
    minutes = (time.monotonic() - started) / 60
    word = "Self-test" if args.selftest else "Scan shift"
    print(f"{word}: {'PASS' if passed else 'FAIL'} ({minutes:.1f} min)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
