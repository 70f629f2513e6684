#!/usr/bin/env python3
# =====================================================================
# pin_map.py    Pin map tables from the block's abstract LEF
# =====================================================================

import argparse
import os
import re
import shlex
import sys
import textwrap

EDGES = (("W", "west", "south to north"), ("E", "east", "south to north"),
         ("N", "north", "west to east"), ("S", "south", "west to east"))
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "OUTPUT TRISTATE": "out"}
SUPPLY_USES = ("POWER", "GROUND")

# Statements of a PIN or PORT that carry nothing for the map
SKIPPED = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
           "PROPERTY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
           "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
           "ANTENNAMAXCUTCAR"}


class LefError(Exception):
    pass


# ---------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------

def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise LefError(f"{where}: '{token}' is not a number") from None


def until_semicolon(tokens, index, where):
    end = index
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise LefError(f"{where}: statement '{' '.join(tokens[index:index + 4])}' has no ';'")
    return tokens[index:end], end + 1


def read_pin(name, body):
    """Direction, use and shapes [(layer, x0, y0, x1, y1)] of one PIN block."""
    tokens = body.replace(";", " ; ").split()
    where = f"PIN {name}"
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    index = 0
    while index < len(tokens):
        keyword = tokens[index]
        if keyword == "DIRECTION":
            words, index = until_semicolon(tokens, index + 1, where)
            pin["direction"] = " ".join(words)
        elif keyword == "USE":
            words, index = until_semicolon(tokens, index + 1, where)
            pin["use"] = " ".join(words)
        elif keyword in SKIPPED:
            _, index = until_semicolon(tokens, index + 1, where)
        elif keyword == "PORT":
            index = read_port(tokens, index + 1, where, pin["shapes"])
        else:
            raise LefError(f"{where}: cannot read '{' '.join(tokens[index:index + 4])}'")
    if pin["direction"] not in DIRECTIONS:
        raise LefError(f"{where}: direction {pin['direction']!r} is missing or unknown")
    if not pin["shapes"]:
        raise LefError(f"{where}: no RECT in any PORT")
    return pin


def read_port(tokens, index, where, shapes):
    layer = None
    while index < len(tokens):
        keyword = tokens[index]
        if keyword == "END":
            return index + 1
        if keyword == "LAYER":
            words, index = until_semicolon(tokens, index + 1, where)
            if not words:
                raise LefError(f"{where}: LAYER without a name")
            layer = words[0]
        elif keyword == "CLASS":
            _, index = until_semicolon(tokens, index + 1, where)
        elif keyword == "RECT":
            words, index = until_semicolon(tokens, index + 1, where)
            if words[:1] == ["MASK"]:
                words = words[2:]
            if layer is None:
                raise LefError(f"{where}: RECT before any LAYER")
            if len(words) != 4:
                raise LefError(f"{where}: RECT with {len(words)} values instead of 4")
            x0, y0, x1, y1 = (number(word, where) for word in words)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            # Polygons, paths and vias have no box that the map could give
            raise LefError(f"{where}: cannot read '{' '.join(tokens[index:index + 4])}' in a PORT")
    raise LefError(f"{where}: PORT without END")


def read_lef(text):
    """Macro name, outline and pins of the first MACRO of an abstract."""
    text = re.sub(r"#[^\n]*", "", text)
    macro = re.search(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise LefError("no complete MACRO block")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise LefError(f"MACRO {name} has no SIZE")
    width, height = number(size.group(1), "SIZE"), number(size.group(2), "SIZE")

    headers = re.findall(r"^\s*PIN\s+(\S+)\s*$", body, re.M)
    if not headers:
        raise LefError(f"MACRO {name} has no PIN")
    blocks = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S)
    closed = {block[0] for block in blocks}
    for header in headers:
        if header not in closed:
            raise LefError(f"PIN {header} has no END {header}")
    if len(blocks) != len(headers):
        raise LefError(f"{len(headers)} PIN headers but {len(blocks)} readable PIN blocks")
    pins = [read_pin(pin_name, pin_body) for pin_name, pin_body in blocks]
    if len({pin["name"] for pin in pins}) != len(pins):
        raise LefError("a PIN name occurs twice")
    return name, width, height, pins


# ---------------------------------------------------------------------
# Grouping
# ---------------------------------------------------------------------

def place(pin, width, height):
    """Edge, layer and centre along the edge of a signal pin."""
    layers = sorted({shape[0] for shape in pin["shapes"]})
    x0 = min(shape[1] for shape in pin["shapes"])
    y0 = min(shape[2] for shape in pin["shapes"])
    x1 = max(shape[3] for shape in pin["shapes"])
    y1 = max(shape[4] for shape in pin["shapes"])
    tolerance = 0.0005
    if x0 <= tolerance:
        edge = "W"
    elif x1 >= width - tolerance:
        edge = "E"
    elif y0 <= tolerance:
        edge = "S"
    elif y1 >= height - tolerance:
        edge = "N"
    else:
        raise LefError(f"PIN {pin['name']} does not touch the outline ({x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f})")
    along = (y0 + y1) / 2 if edge in "WE" else (x0 + x1) / 2
    size = (y1 - y0, x1 - x0) if edge in "WE" else (x1 - x0, y1 - y0)
    return edge, "/".join(layers), along, size


def split_bit(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def runs(placed):
    """Consecutive pins of one port on one edge and layer, in position order."""
    ordered = sorted(placed, key=lambda item: (item["edge"], item["layer"], item["along"]))
    groups = []
    for item in ordered:
        port, bit = split_bit(item["name"])
        last = groups[-1] if groups else None
        if last and last["port"] == port and last["edge"] == item["edge"] and last["layer"] == item["layer"] \
                and last["direction"] == item["direction"] and bit is not None and last["bits"]:
            last["bits"].append(bit)
            last["positions"].append(item["along"])
        else:
            groups.append({"port": port, "edge": item["edge"], "layer": item["layer"],
                           "direction": item["direction"], "bits": [] if bit is None else [bit],
                           "positions": [item["along"]]})
    return groups


def label(group, widths):
    bits = group["bits"]
    if not bits:
        return f"``{group['port']}``"
    low, high = min(bits), max(bits)
    if len(bits) == 1:
        return f"``{group['port']}[{low}]``"
    if len(set(bits)) == high - low + 1 == len(bits):
        return f"``{group['port']}[{high}:{low}]``"
    return f"``{group['port']}[*]``, {len(bits)} of {widths[group['port']]}"


def pitch(positions):
    if len(positions) < 2:
        return ""
    steps = [round(after - before, 4) for before, after in zip(positions, positions[1:])]
    if max(steps) - min(steps) < 0.0005:
        return f"{steps[0]:.3f}"
    return f"{min(steps):.3f} to {max(steps):.3f}"


# ---------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------

def table(header, rows):
    columns = list(zip(header, *rows)) if rows else [[cell] for cell in header]
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=76, break_on_hyphens=False)


def supply_rows(pins):
    rows = []
    for pin in sorted(pins, key=lambda item: item["name"]):
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
            vertical = all(shape[4] - shape[2] >= shape[3] - shape[1] for shape in shapes)
            if vertical:
                widths = {round(shape[3] - shape[1], 4) for shape in shapes}
                centres = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
                extent = (min(shape[2] for shape in shapes), max(shape[4] for shape in shapes))
            else:
                widths = {round(shape[4] - shape[2], 4) for shape in shapes}
                centres = sorted((shape[2] + shape[4]) / 2 for shape in shapes)
                extent = (min(shape[1] for shape in shapes), max(shape[3] for shape in shapes))
            rows.append([f"``{pin['name']}``", pin["use"].lower(), layer,
                         "vertical" if vertical else "horizontal", str(len(shapes)),
                         f"{widths.pop():.3f}" if len(widths) == 1 else "varies", pitch(centres) or "n/a",
                         f"{centres[0]:.3f} to {centres[-1]:.3f}", f"{extent[0]:.3f} to {extent[1]:.3f}"])
    return rows


def pin_map(text, run, command):
    macro, width, height, pins = read_lef(text)
    signals = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
    supplies = [pin for pin in pins if pin["use"] in SUPPLY_USES]
    if not signals:
        raise LefError(f"MACRO {macro} has no signal PIN")
    if not supplies:
        raise LefError(f"MACRO {macro} has no POWER or GROUND PIN")

    placed = []
    for pin in signals:
        edge, layer, along, size = place(pin, width, height)
        placed.append({"name": pin["name"], "edge": edge, "layer": layer, "along": along, "size": size,
                       "direction": DIRECTIONS[pin["direction"]]})
    widths = {}
    for item in placed:
        port, bit = split_bit(item["name"])
        widths[port] = widths.get(port, 0) + 1
    groups = runs(placed)

    out = [f".. Generated by scripts/pin_map.py, do not edit: {command}", ""]
    out += paragraph(f"The abstract of run {run} places {len(signals):,} signal pins on the edges of the "
                     f"{width:.3f} x {height:.3f} um outline of ``{macro}``, as summarized below. Positions "
                     f"are pin centres in um from the block's south-west corner, y on the west and east edges "
                     f"and x on the north and south edges. The pin size is the width along the edge by the "
                     f"depth into the block.")
    out.append("")
    summary = []
    for edge, edge_name, _ in EDGES:
        for layer in sorted({item["layer"] for item in placed if item["edge"] == edge}):
            items = [item for item in placed if item["edge"] == edge and item["layer"] == layer]
            sizes = {(round(item["size"][0], 4), round(item["size"][1], 4)) for item in items}
            shape = "{:.3f} x {:.3f}".format(*sizes.pop()) if len(sizes) == 1 else "varies"
            summary.append([edge_name.capitalize(), layer, str(len(items)),
                            f"{min(item['along'] for item in items):.3f}",
                            f"{max(item['along'] for item in items):.3f}", shape,
                            str(sum(1 for group in groups if group["edge"] == edge and group["layer"] == layer))])
    out += table(["Edge", "Layer", "Pins", "From (um)", "To (um)", "Pin size (um)", "Runs"], summary)
    out.append("")
    out += paragraph("A run is a row of pins of one port with no other port's pin between them. A bus that "
                     "is split over several runs gets one row per run, as ``name[*]`` with its bit count. "
                     "The bits of a run follow the pin placer's order, not their index, so each bit's "
                     "position must be taken from the abstract.")

    for edge, edge_name, order in EDGES:
        rows = []
        for group in groups:
            if group["edge"] != edge:
                continue
            positions = group["positions"]
            rows.append([label(group, widths), group["direction"], group["layer"], f"{positions[0]:.3f}",
                         f"{positions[-1]:.3f}" if len(positions) > 1 else "", str(len(positions)),
                         pitch(positions)])
        if not rows:
            continue
        out.append("")
        count = sum(len(row_group["positions"]) for row_group in groups if row_group["edge"] == edge)
        out += paragraph(f"The {count:,} pins of the {edge_name} edge are listed below by run, from {order}.")
        out.append("")
        out += table(["Port", "Dir", "Layer", "From (um)", "To (um)", "Pins", "Pitch (um)"], rows)

    out.append("")
    out += paragraph(f"The supply pins of run {run} are straps across the whole block, listed below. "
                     f"Strap positions are centres in um, and the extent runs along the strap.")
    out.append("")
    out += table(["Net", "Use", "Layer", "Orientation", "Straps", "Width (um)", "Pitch (um)", "Centres (um)",
                  "Extent (um)"], supply_rows(supplies))
    return "\n".join(out) + "\n"


# ---------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------

GOOD = """VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 2.984 0.07 3.016 ;
    END
  END d[1]
  PIN d[0]
    DIRECTION INPUT ;
    PORT
      LAYER M6 ;
        RECT  0 2.6 0.07 2.632 ;
    END
  END d[0]
  PIN q
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT  9.916 4.0 10 4.024 ;
    END
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1 0.5 2.6 7.5 ;
        RECT  9 0.5 10.6 7.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  5 0.5 6.6 7.5 ;
    END
  END VSS
END blk
END LIBRARY
"""

BAD = [
    ("no pins", re.sub(r"  PIN .*?  END VSS\n", "", GOOD, flags=re.S), "has no PIN"),
    ("PIN without END", GOOD.replace("  END q\n", ""), "PIN q has no END q"),
    ("RECT with three values", GOOD.replace("RECT  9.916 4.0 10 4.024", "RECT  9.916 4.0 10"), "3 values"),
    ("RECT before LAYER", GOOD.replace("      LAYER M4 ;\n", ""), "RECT before any LAYER"),
    ("polygon shape", GOOD.replace("RECT  9.916 4.0 10 4.024 ;", "POLYGON 9.9 4 10 4 10 4.1 ;"), "cannot read"),
    ("no direction", GOOD.replace("    DIRECTION OUTPUT ;\n", ""), "direction"),
    ("no supply pin", re.sub(r"  PIN VDD.*?  END VSS\n", "", GOOD, flags=re.S), "no POWER or GROUND"),
    ("pin inside the outline", GOOD.replace("RECT  9.916 4.0 10 4.024", "RECT  5.0 4.0 5.084 4.024"),
     "does not touch the outline"),
]


def selftest():
    failed = 0
    try:
        text = pin_map(GOOD, "selftest", "selftest")
        good = "``d[1:0]``" in text and "``q``" in text and "``VDD``" in text
        print(f"{'PASS' if good else 'MISS'}    good abstract gives its table")
        failed += not good
    except LefError as error:
        print(f"MISS    good abstract refused: {error}")
        failed += 1
    for title, text, reason in BAD:
        try:
            pin_map(text, "selftest", "selftest")
            print(f"MISS    {title}: no error")
            failed += 1
        except LefError as error:
            right = reason in str(error)
            print(f"{'FOUND' if right else 'MISS'}   {title}: {error}")
            failed += not right
    print(f"PIN MAP SELF-TEST {'PASS' if not failed else 'FAIL'}: {len(BAD) + 1 - failed} of {len(BAD) + 1} cases as expected")
    return not failed


def main():
    parser = argparse.ArgumentParser(description="reStructuredText pin map of a block's abstract LEF")
    parser.add_argument("lef", nargs="?", help="abstract LEF of the block")
    parser.add_argument("--run", help="run that made the abstract, named in the tables")
    parser.add_argument("-o", "--out", help="file written, standard output without it")
    parser.add_argument("--selftest", action="store_true", help="built-in good and bad abstracts")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(0 if selftest() else 1)
    if not args.lef or not args.run:
        parser.error("give the LEF and --run")

    command = "python3 scripts/pin_map.py " + " ".join(shlex.quote(word) for word in sys.argv[1:])
    try:
        with open(args.lef) as handle:
            text = handle.read()
        result = pin_map(text, args.run, command)
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"pin_map: cannot read {args.lef}: {error}")
    except LefError as error:
        sys.exit(f"pin_map: {args.lef}: {error}")

    if args.out:
        # Written in one step, so a failed run leaves the old table in place
        temporary = args.out + ".new"
        with open(temporary, "w") as handle:
            handle.write(result)
        os.replace(temporary, args.out)
    else:
        sys.stdout.write(result)


if __name__ == "__main__":
    main()
