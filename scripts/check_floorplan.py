#!/usr/bin/env python3
# =====================================================================
# check_floorplan.py    Floorplan, pin, grid and scan rules of the layout
# =====================================================================

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database reader comes with OpenROAD, so the script runs itself
    # again inside it.
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

# ---------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------

UTILIZATION_PCT = 54.0
UTILIZATION_ROOM = 1.5
CHANNEL_UM = 20.0
HALO_UM = 2.0
ROW_REGION_UM = 14.0
WEST_FREE_M6_TRACKS = 258
TOP_SIGNAL_LAYER = "M7"
MACRO_COUNT = 12
RESET_SYNC_FLOPS = 6
CHAINS = 9
PCLK_CHAIN = 8

# Orientation of each macro in the plan
ORIENTATION = {
    "u_ingress.pb0.u_ram": "MY", "u_ingress.pb1.u_ram": "MY",
    "u_unfold.st0.u_ram": "MY", "u_unfold.st1.u_ram": "MY",
    "u_grid.g0.u_ram": "MY", "u_grid.g2.u_ram": "R0", "u_grid.g1.u_ram": "MY", "u_grid.g3.u_ram": "R0",
    "u_grid.g4.u_ram": "MY", "u_grid.g6.u_ram": "R0", "u_grid.g5.u_ram": "MY", "u_grid.g7.u_ram": "R0",
}

WEST_COLUMN = ["u_ingress.pb0.u_ram", "u_ingress.pb1.u_ram", "u_unfold.st0.u_ram", "u_unfold.st1.u_ram"]

# Macros whose pin edges face each other across a channel
FACING = [("u_grid.g0.u_ram", "u_grid.g2.u_ram"), ("u_grid.g1.u_ram", "u_grid.g3.u_ram"),
          ("u_grid.g4.u_ram", "u_grid.g6.u_ram"), ("u_grid.g5.u_ram", "u_grid.g7.u_ram")]

# Port groups: patterns, edge, layers, half of the edge (None for any)
PIN_PLAN = [
    (["net_in_*"], "west", {"M6"}, "north"),
    (["net_out_*"], "west", {"M6"}, "south"),
    (["apb_*", "blk_*", "clk", "pclk", "rst_n", "presetn"], "north", {"M5"}, None),
    (["sol_*"], "east", {"M4"}, None),
    (["scan_*"], "south", {"M5"}, None),
]
CLOCK_PORT = "clk"
CLOCK_CENTRE_UM = 2.0


class Report:
    def __init__(self, pending):
        self.failed = 0
        self.open = 0
        self.pending = pending
        self.seen = set()

    def result(self, name, problems, summary):
        key = f"floorplan.{name}"
        self.seen.add(key)
        if problems and key in self.pending:
            self.open += 1
            print(f"OPEN  {name}: {summary} (pending: {self.pending[key]})")
        elif key in self.pending:
            self.failed += 1
            print(f"FAIL  {name}: passes, so its row {key} in the pending list must be removed")
        elif problems:
            self.failed += 1
            print(f"FAIL  {name}: {summary}")
            for problem in problems[:10]:
                print(f"        {problem}")
            if len(problems) > 10:
                print(f"        and {len(problems) - 10} more")
        else:
            print(f"PASS  {name}: {summary}")


# Rows of the pending list that belong to this script: 'floorplan.NAME reason'
def read_pending(path):
    pending = {}
    if not os.path.exists(path):
        return pending
    with open(path) as file:
        for line in file:
            words = line.split(None, 1)
            if words and words[0].startswith("floorplan."):
                if len(words) < 2:
                    sys.exit(f"error: pending row {words[0]} has no reason")
                pending[words[0]] = words[1].strip()
    return pending


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found and "\\" not in found[2]:
                settings[found[1]] = found[2]
    return settings


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"error: {path} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"error: {path} could not be read")
    return db, db.getChip().getBlock()


def box_of(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, by):
    return (box[0] - by, box[1] - by, box[2] + by, box[3] + by)


def matches(patterns, name):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------

def check_settings(report, settings):
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_SIGNAL_LAYER}")
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        problems.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    try:
        for name in ("CORE_WIDTH", "CORE_HEIGHT"):
            if float(settings[name]) <= 0.0:
                problems.append(f"{name} is {settings[name]}")
        if float(settings["MACRO_HALO"]) < HALO_UM:
            problems.append(f"MACRO_HALO is {settings['MACRO_HALO']}, under {HALO_UM:g} um")
        if float(settings["CHANNEL_WIDTH"]) < CHANNEL_UM:
            problems.append(f"CHANNEL_WIDTH is {settings['CHANNEL_WIDTH']}, under {CHANNEL_UM:g} um")
    except (KeyError, ValueError) as error:
        problems.append(f"setting missing or unreadable: {error}")
    report.result("settings", problems, f"signals on M1 to {TOP_SIGNAL_LAYER}, outline, halo and channel settings")


def check_utilization(report, block):
    dbu = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea(), dbu)
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / dbu / dbu
    utilization = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    problems = []
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_ROOM:
        problems.append(f"{utilization:.2f}% at the floorplan")
    report.result("utilization", problems,
                  f"{utilization:.2f}% of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core "
                  f"at the floorplan (target {UTILIZATION_PCT:g} +/- {UTILIZATION_ROOM:g})")


def macros_of(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}


def check_macros(report, db, block):
    dbu = block.getDbUnitsPerMicron()
    grid = db.getTech().getManufacturingGrid()
    core = box_of(block.getCoreArea(), dbu)
    macros = macros_of(block)
    problems = []
    if len(macros) != MACRO_COUNT:
        problems.append(f"{len(macros)} macros, not {MACRO_COUNT}")
    for name in sorted(set(ORIENTATION) - set(macros)):
        problems.append(f"{name} is missing")
    for name, inst in sorted(macros.items()):
        box = box_of(inst.getBBox(), dbu)
        x, y = inst.getLocation()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if inst.getOrient() not in ("R0", "MY") or ORIENTATION.get(name, inst.getOrient()) != inst.getOrient():
            problems.append(f"{name} is {inst.getOrient()}, the plan has {ORIENTATION.get(name, 'R0 or MY')}")
        if x % grid or y % grid:
            problems.append(f"{name} at ({x / dbu}, {y / dbu}) is off the {grid / dbu} um grid")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{name} reaches outside the core")
        for other, second in macros.items():
            if other > name and overlap(box, box_of(second.getBBox(), dbu)):
                problems.append(f"{name} overlaps {other}")
    report.result("macros", problems, f"{len(macros)} macros fixed, inside the core, on grid, apart, in R0 or MY as planned")


def pin_edge(inst, dbu):
    """The edge that holds the signal pins: west in R0, east in MY."""
    box = box_of(inst.getBBox(), dbu)
    return ("west", box[0]) if inst.getOrient() == "R0" else ("east", box[2])


def check_channels(report, block):
    dbu = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea(), dbu)
    macros = macros_of(block)
    problems, widths = [], []
    for name, inst in sorted(macros.items()):
        box = box_of(inst.getBBox(), dbu)
        side, x = pin_edge(inst, dbu)
        if side == "east":
            ahead = [box_of(other.getBBox(), dbu)[0] for other in macros.values() if other is not inst
                     and box_of(other.getBBox(), dbu)[0] >= x and overlap((x, box[1], core[2], box[3]), box_of(other.getBBox(), dbu))]
            width = min(ahead + [core[2]]) - x
        else:
            ahead = [box_of(other.getBBox(), dbu)[2] for other in macros.values() if other is not inst
                     and box_of(other.getBBox(), dbu)[2] <= x and overlap((core[0], box[1], x, box[3]), box_of(other.getBBox(), dbu))]
            width = x - max(ahead + [core[0]])
        widths.append(width)
        if width < CHANNEL_UM:
            problems.append(f"{name} has {width:.2f} um in front of its {side} pin edge")
    for first, second in FACING:
        if first in macros and second in macros:
            a, b = pin_edge(macros[first], dbu), pin_edge(macros[second], dbu)
            if not (a[0] == "east" and b[0] == "west" and a[1] < b[1]):
                problems.append(f"{first} and {second} do not face each other")
    report.result("channels", problems, f"every pin edge has at least {min(widths, default=0):.2f} um free (rule {CHANNEL_UM:g}), banks face their channels")


def check_halos(report, block):
    dbu = block.getDbUnitsPerMicron()
    macros = [box_of(inst.getBBox(), dbu) for inst in macros_of(block).values()]
    problems = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_of(inst.getBBox(), dbu)
        for macro in macros:
            if overlap(box, grown(macro, HALO_UM - 1e-6)):
                problems.append(f"{inst.getName()} ({inst.getMaster().getName()}) lies within {HALO_UM:g} um of a macro")
                break
    for row in block.getRows():
        box = box_of(row.getBBox(), dbu)
        if any(overlap(box, grown(macro, HALO_UM - 1e-6)) for macro in macros):
            problems.append(f"row {row.getName()} reaches into a macro halo")
    report.result("halos", problems, f"no row or cell within {HALO_UM:g} um of a macro")


def check_rows(report, block):
    """Row regions beside macros are cut away or tall enough to be tapped, and every row that holds cells has a tap."""
    dbu = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea(), dbu)
    macros = [box_of(inst.getBBox(), dbu) for inst in macros_of(block).values()]
    problems = []
    for macro in macros:
        for edge, limit in ((macro[3], core[3]), (macro[1], core[1])):
            upward = edge == macro[3]
            neighbours = [other[1] if upward else other[3] for other in macros
                          if other is not macro and other[0] < macro[2] and macro[0] < other[2]
                          and (other[1] >= edge if upward else other[3] <= edge)]
            gap = abs(min(neighbours + [limit]) - edge) if upward else abs(edge - max(neighbours + [limit]))
            if 2 * HALO_UM < gap < ROW_REGION_UM:
                problems.append(f"a {gap:.2f} um gap {'above' if upward else 'below'} the macro at ({macro[0]:.3f}, {macro[1]:.3f})")
    tapped, used = set(), set()
    rows = list(block.getRows())
    row_boxes = [box_of(row.getBBox(), dbu) for row in rows]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_of(inst.getBBox(), dbu)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for index, row in enumerate(row_boxes):
            if row[0] <= centre[0] <= row[2] and row[1] <= centre[1] <= row[3]:
                (tapped if inst.getMaster().getName().startswith("TAPCELL") else used).add(index)
                break
    for index in sorted(used - tapped):
        problems.append(f"row {rows[index].getName()} holds cells but no tap")
    report.result("rows", problems, f"{len(rows)} rows, each row region beside a macro cut or at least {ROW_REGION_UM:g} um, every used row tapped")


def side_of(box, die):
    for side, distance in (("west", box[0] - die[0]), ("east", die[2] - box[2]),
                           ("south", box[1] - die[1]), ("north", die[3] - box[3])):
        if abs(distance) < 1e-6:
            return side
    return None


def check_pins(report, block):
    dbu = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea(), dbu)
    middle = (die[1] + die[3]) / 2
    problems, counted = [], 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        plan = [entry for entry in PIN_PLAN if matches(entry[0], name)]
        if not plan:
            problems.append(f"{name} is in no group of the pin plan")
            continue
        _, edge, layers, half = plan[0]
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            problems.append(f"{name} is not placed")
            continue
        counted += 1
        for box in boxes:
            layer, shape = box.getTechLayer().getName(), box_of(box, dbu)
            side = side_of(shape, die)
            centre_y = (shape[1] + shape[3]) / 2
            if side != edge:
                problems.append(f"{name} is on the {side or 'inside'} edge, the plan has {edge}")
            if layer not in layers:
                problems.append(f"{name} is on {layer}, the plan has {' or '.join(sorted(layers))}")
            if half == "north" and centre_y < middle or half == "south" and centre_y > middle:
                problems.append(f"{name} is outside the {half} half of the {edge} edge")
            if name == CLOCK_PORT and abs((shape[0] + shape[2]) / 2 - (die[0] + die[2]) / 2) > CLOCK_CENTRE_UM:
                problems.append(f"{name} is {(shape[0] + shape[2]) / 2 - (die[0] + die[2]) / 2:.2f} um from the middle of the north edge")
    report.result("pins", problems, f"{counted} ports on their planned edges and layers, {CLOCK_PORT} at the middle of the north edge")


def source_port(net, seen):
    """The input port behind a net, through any chain of buffers."""
    start = net
    for _ in range(64):
        if net is None:
            break
        if net.getName() in seen:
            seen[start.getName()] = seen[net.getName()]
            return seen[net.getName()]
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if ports or len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            seen[start.getName()] = ports[0] if ports else None
            return seen[start.getName()]
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return None


def scan_sinks(net):
    """SI pins and output ports that a net reaches, through buffers."""
    found, waiting = [], [net]
    while waiting:
        net = waiting.pop()
        found += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(iterm.getInst())
            elif master.startswith("BUF") and iterm.isInputSignal():
                waiting += [pin.getNet() for pin in iterm.getInst().getITerms() if pin.isOutputSignal() and pin.getNet()]
    return found


def clock_port(net):
    """The clock port behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        master = drivers[0].getMaster().getName()
        if master.startswith("ICG"):
            net = drivers[0].findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB)", master):
            net = [pin for pin in drivers[0].getITerms() if pin.isInputSignal()][0].getNet()
        else:
            return None
    return None


def check_scan(report, block):
    seen = {}

    def on_scan_en(iterm):
        return iterm.getNet() is not None and source_port(iterm.getNet(), seen) == "scan_en"

    counts = {"scan": 0, "sync": 0, "open": 0}
    flops = []
    problems = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if re.match(r"DFFHQN?x\d", master):
            problems.append(f"{inst.getName()} is still {master}")
        elif master.startswith("DFFASRHQN"):
            counts["sync"] += 1
            if not re.search(r"u_clocks\.u_sync_\w+\.u_stage[12]$", inst.getName()):
                problems.append(f"{inst.getName()} is a set-reset flop outside the reset synchronizers")
        elif master.startswith("SDFH"):
            counts["scan"] += 1
            flops.append(inst)
            if not on_scan_en(inst.findITerm("SE")):
                problems.append(f"{inst.getName()}/SE is not on scan_en")
            if inst.findITerm("SI").getNet() is None:
                counts["open"] += 1
        elif master.startswith("ICG") and not on_scan_en(inst.findITerm("SE")):
            problems.append(f"{inst.getName()}/SE is not on scan_en")
    if counts["sync"] != RESET_SYNC_FLOPS:
        problems.append(f"{counts['sync']} reset synchronizer flops, not {RESET_SYNC_FLOPS}")
    if counts["open"]:
        problems.append(f"{counts['open']} of {counts['scan']} scan inputs are open")
    report.result("scan", problems, f"{counts['scan']} scan flops with SE on scan_en, clock gates on scan_en, "
                  f"{counts['sync']} reset synchronizer flops kept out")
    return flops


def check_chains(report, block, flops):
    """Nine chains from scan_in[i] to scan_out[i]: eight of equal length in clk, the last in pclk."""
    problems, lengths, visited = [], [], set()
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        sinks = scan_sinks(port.getNet()) if port and port.getNet() else []
        chain = []
        while len(sinks) == 1 and not isinstance(sinks[0], str):
            flop = sinks[0]
            if flop.getName() in visited:
                problems.append(f"chain {index} meets {flop.getName()} a second time")
                break
            visited.add(flop.getName())
            chain.append(flop)
            qn = flop.findITerm("QN").getNet()
            sinks = scan_sinks(qn) if qn else []
        if sinks != [f"scan_out[{index}]"]:
            problems.append(f"chain {index} ends after {len(chain)} flops at {[getattr(s, 'getName', lambda: s)() for s in sinks][:3]}, not at scan_out[{index}]")
        lengths.append(len(chain))
        wanted = "pclk" if index == PCLK_CHAIN else "clk"
        for flop in chain:
            clock = clock_port(flop.findITerm("CLK").getNet())
            if clock != wanted:
                problems.append(f"chain {index} holds {flop.getName()}, clocked from {clock}")
        for first, second in zip(chain, chain[1:] + [None]):
            found = re.search(r"^(.*\.u_sync_\w+)\.meta_q", first.getName())
            if found and (second is None or not second.getName().startswith(found[1] + ".")):
                problems.append(f"synchronizer stage {first.getName()} is followed by "
                                f"{second.getName() if second else 'the scan output'}, not by its second stage")
    missing = [flop.getName() for flop in flops if flop.getName() not in visited]
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
    core = [length for index, length in enumerate(lengths) if index != PCLK_CHAIN]
    if core and max(core) - min(core) > max(2, 0.02 * max(core)):
        problems.append(f"clk chains from {min(core)} to {max(core)} flops")
    report.result("chains", problems, f"chain lengths {lengths}")


def check_layers(report, db, block):
    order = {layer.getName(): layer.getRoutingLevel() for layer in db.getTech().getLayers() if layer.getRoutingLevel() > 0}
    top = order[TOP_SIGNAL_LAYER]
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if order.get(box.getTechLayer().getName(), 0) > top:
                    problems.append(f"{bterm.getName()} has a pin on {box.getTechLayer().getName()}")
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder.begin(net.getWire())
        while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and order.get(layer.getName(), 0) > top:
                problems.append(f"{net.getName()} is routed on {layer.getName()}")
                break
    report.result("layers", problems, f"no signal pin or wire above {TOP_SIGNAL_LAYER}")


def check_grid(report, db, block):
    dbu = block.getDbUnitsPerMicron()
    tech = db.getTech()
    problems = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in ("POWER", "GROUND") and (iterm.getNet() is None or iterm.getNet().getSigType() != kind):
                problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is not on a {kind.lower()} net")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None or not net.getSWires():
            problems.append(f"{name} has no grid")
        elif not any(box.getTechLayer().getName() == "M9" for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()):
            problems.append(f"{name} has no pins on M9 for the bumps")

    # Free M6 tracks over the west SRAM column, in each half
    macros = macros_of(block)
    column = [box_of(macros[name].getBBox(), dbu) for name in WEST_COLUMN if name in macros]
    free = []
    if column:
        left, right = min(box[0] for box in column), max(box[2] for box in column)
        layer = tech.findLayer("M6")
        spacing = layer.getSpacing() / dbu
        half_width = layer.getWidth() / dbu / 2
        straps = []
        for name in ("VDD", "VSS"):
            for swire in block.findNet(name).getSWires():
                for box in swire.getWires():
                    if not box.isVia() and box.getTechLayer().getName() == "M6":
                        shape = box_of(box, dbu)
                        if shape[0] < right and left < shape[2]:
                            straps.append((shape[1], shape[3]))
        tracks = [y / dbu for y in block.findTrackGrid(layer).getGridY()]
        core = box_of(block.getCoreArea(), dbu)
        middle = (core[1] + core[3]) / 2
        for low, high in ((middle, core[3]), (core[1], middle)):
            usable = [y for y in tracks if low <= y <= high
                      and not any(bottom - spacing - half_width < y < top + spacing + half_width for bottom, top in straps)]
            free.append(len(usable))
            if len(usable) < WEST_FREE_M6_TRACKS:
                problems.append(f"{len(usable)} free M6 tracks over the west column between {low:.1f} and {high:.1f} um")
    else:
        problems.append("no west SRAM column found")
    report.result("grid", problems, f"supply pins on their nets, VDD and VSS pins on M9, free M6 tracks over the west column {free} (at least {WEST_FREE_M6_TRACKS} each half)")


def main():
    parser = argparse.ArgumentParser(description="Floorplan, pin, grid and scan rules of the placed layout")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    args = parser.parse_args()

    report = Report(read_pending(args.pending))
    settings = read_settings(args.config)
    check_settings(report, settings)

    _, floorplan = read_block(args.floorplan)
    check_utilization(report, floorplan)

    db, block = read_block(args.placed)
    check_macros(report, db, block)
    check_channels(report, block)
    check_halos(report, block)
    check_rows(report, block)
    check_pins(report, block)
    flops = check_scan(report, block)
    check_chains(report, block, flops)
    check_layers(report, db, block)
    check_grid(report, db, block)

    for key in sorted(set(report.pending) - report.seen):
        report.failed += 1
        print(f"FAIL  pending row {key} names no check")

    if report.failed:
        print(f"check_floorplan: {report.failed} checks failed")
        sys.exit(1)
    if report.open:
        print(f"check_floorplan: all checks passed but {report.open} open on the pending list")
        return
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
