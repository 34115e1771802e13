#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

EDGES = ("west", "north", "east", "south")

# Statements that a PIN block may hold besides LAYER and RECT
PIN_LINES = [
    re.compile(r"DIRECTION (INPUT|OUTPUT|INOUT|OUTPUT TRISTATE|FEEDTHRU) ;"),
    re.compile(r"USE (SIGNAL|POWER|GROUND|CLOCK|ANALOG) ;"),
    re.compile(r"SHAPE (ABUTMENT|RING|FEEDTHRU) ;"),
    re.compile(r"PORT"),
    re.compile(r"END"),
]
LAYER = re.compile(r"LAYER (\S+) ;")
RECT = re.compile(r"RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;")
BIT = re.compile(r"(.+)\[(\d+)\]$")
SHORT = {"input": "in", "output": "out"}


class LefError(Exception):
    pass


def read_lef(path):
    try:
        with open(path) as lef:
            lines = lef.read().splitlines()
    except OSError as error:
        raise LefError(f"can't read {path}: {error.strerror}")

    size = None
    pins = {}
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        where = f"{path}:{number}"
        if pin is None:
            match = re.fullmatch(r"SIZE ([\d.]+) BY ([\d.]+) ;", line)
            if match:
                size = (float(match[1]), float(match[2]))
            match = re.fullmatch(r"PIN (\S+)", line)
            if match:
                pin = {"name": match[1], "direction": None, "use": None, "shapes": []}
                layer = None
            continue

        if not line:
            continue
        if line == f"END {pin['name']}":
            if not pin["shapes"]:
                raise LefError(f"{where}: pin {pin['name']} has no shape")
            pins[pin["name"]] = pin
            pin = None
            continue
        match = LAYER.fullmatch(line)
        if match:
            layer = match[1]
            continue
        match = RECT.fullmatch(line)
        if match:
            if layer is None:
                raise LefError(f"{where}: RECT before any LAYER in pin {pin['name']}")
            pin["shapes"].append((layer, *map(float, match.groups())))
            continue
        if not any(pattern.fullmatch(line) for pattern in PIN_LINES):
            raise LefError(f"{where}: can't parse '{line}' in pin {pin['name']}")
        if line.startswith("DIRECTION"):
            pin["direction"] = line.split()[1].lower()
        elif line.startswith("USE"):
            pin["use"] = line.split()[1].lower()

    if pin is not None:
        raise LefError(f"{path}: pin {pin['name']} has no END")
    if size is None:
        raise LefError(f"{path}: no SIZE line")
    if not pins:
        raise LefError(f"{path}: no PIN")
    return size, pins


def edge_of(pin, width, height):
    edges = set()
    for _, x1, y1, x2, y2 in pin["shapes"]:
        if x1 <= 0:
            edges.add("west")
        if x2 >= width:
            edges.add("east")
        if y1 <= 0:
            edges.add("south")
        if y2 >= height:
            edges.add("north")
    if len(edges) != 1:
        found = ", ".join(sorted(edges)) or "no edge"
        raise LefError(f"pin {pin['name']} touches {found}, expected one edge")
    return edges.pop()


def signal_rows(pins, width, height):
    groups = defaultdict(list)
    for pin in pins.values():
        edge = edge_of(pin, width, height)
        layers = sorted({shape[0] for shape in pin["shapes"]})
        _, x1, y1, x2, y2 = pin["shapes"][0]
        if edge in ("west", "east"):
            position, along, depth = (y1 + y2) / 2, y2 - y1, x2 - x1
        else:
            position, along, depth = (x1 + x2) / 2, x2 - x1, y2 - y1
        match = BIT.fullmatch(pin["name"])
        base, index = (match[1], int(match[2])) if match else (pin["name"], None)
        key = (base, pin["direction"] or "", edge, "/".join(layers), round(along, 3), round(depth, 3))
        groups[key].append((index, position))

    rows = []
    for (base, direction, edge, layer, along, depth), bits in groups.items():
        bits.sort(key=lambda bit: -1 if bit[0] is None else bit[0])
        runs = [[bits[0]]]
        for bit in bits[1:]:
            if bit[0] is not None and runs[-1][-1][0] is not None and bit[0] == runs[-1][-1][0] + 1:
                runs[-1].append(bit)
            else:
                runs.append([bit])
        for run in runs:
            low, high = run[0][0], run[-1][0]
            if low is None:
                name = base
            elif low == high:
                name = f"{base}[{low}]"
            else:
                name = f"{base}[{high}:{low}]"
            positions = [position for _, position in run]
            if len(run) == 1:
                order = ""
            elif positions == sorted(positions):
                order = "ascending"
            elif positions == sorted(positions, reverse=True):
                order = "descending"
            else:
                order = "mixed"
            rows.append({
                "name": name, "direction": direction, "edge": edge, "layer": layer,
                "bits": len(run), "from": min(positions), "to": max(positions),
                "order": order, "along": along, "depth": depth,
            })
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["from"], row["name"]))
    return rows


def supply_rows(pins):
    rows = []
    for pin in sorted(pins.values(), key=lambda pin: pin["name"]):
        by_layer = defaultdict(list)
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            by_layer[layer].append((x1, y1, x2, y2))
        for layer, shapes in sorted(by_layer.items()):
            vertical = all(y2 - y1 > x2 - x1 for x1, y1, x2, y2 in shapes)
            if vertical:
                centres = sorted((x1 + x2) / 2 for x1, _, x2, _ in shapes)
                widths = {round(x2 - x1, 3) for x1, _, x2, _ in shapes}
                spans = {(y1, y2) for _, y1, _, y2 in shapes}
            else:
                centres = sorted((y1 + y2) / 2 for _, y1, _, y2 in shapes)
                widths = {round(y2 - y1, 3) for _, y1, _, y2 in shapes}
                spans = {(x1, x2) for x1, _, x2, _ in shapes}
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            rows.append({
                "net": pin["name"], "use": pin["use"], "layer": layer,
                "direction": "vertical" if vertical else "horizontal", "straps": len(shapes),
                "width": "/".join(f"{width:g}" for width in sorted(widths)),
                "first": centres[0], "last": centres[-1],
                "pitch": f"{steps.pop():g}" if len(steps) == 1 else ("" if not steps else "varies"),
                "span": (f"{min(a for a, _ in spans):g} to {max(b for _, b in spans):g}"),
            })
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in cells[1:])
    return lines


def write_table(path, lef_path, size, pins):
    width, height = size
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("power", "ground")}
    signals = {name: pin for name, pin in pins.items() if name not in supplies}
    if not signals:
        raise LefError(f"{lef_path}: no signal pin")
    if not supplies:
        raise LefError(f"{lef_path}: no supply pin")

    rows = signal_rows(signals, width, height)
    shapes = {(row["along"], row["depth"]) for row in rows}
    signal = []
    for row in rows:
        position = f"{row['from']:.3f}" if row["bits"] == 1 else f"{row['from']:.3f} to {row['to']:.3f}"
        cells = [f"``{row['name']}``", SHORT.get(row["direction"], row["direction"]), row["edge"], row["layer"],
                 row["bits"], position, row["order"]]
        if len(shapes) > 1:
            cells += [f"{row['along']:g}", f"{row['depth']:g}"]
        signal.append(cells)
    header = ["Pins", "Dir", "Edge", "Layer", "Bits", "Position (um)", "Bit order"]
    if len(shapes) > 1:
        header += ["Width (um)", "Depth (um)"]
    supply = [[f"``{row['net']}``", row["layer"], row["straps"], row["direction"], row["width"],
               f"{row['first']:.3f}", f"{row['last']:.3f}", row["pitch"], row["span"]]
              for row in supply_rows(supplies)]

    lines = [
        f".. Generated by scripts/pin_table.py from {lef_path} ('make pin-table'). Do not edit by hand.",
        "",
    ]
    lines += list_table("Signal pins", header, signal)
    lines += ["", "Positions are pin centres measured from the die's lower left corner, y on the west and east edges "
              "and x on the north and south edges."]
    if len(shapes) == 1:
        along, depth = shapes.pop()
        lines += [f"Every signal pin is {along:g} um wide along its edge and {depth:g} um deep."]
    lines += [""]
    lines += list_table(
        "Supply pins",
        ["Net", "Layer", "Straps", "Run", "Width (um)", "First centre (um)", "Last centre (um)", "Pitch (um)",
         "Extent (um)"],
        supply)
    lines += [""]

    try:
        with open(path, "w") as table:
            table.write("\n".join(lines))
    except OSError as error:
        raise LefError(f"can't write {path}: {error.strerror}")
    return len(signal), len(supply)


def main():
    parser = argparse.ArgumentParser(description="Pin table of a LEF abstract, in RST.")
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("table", help="RST file to write")
    arguments = parser.parse_args()
    try:
        size, pins = read_lef(arguments.lef)
        signal, supply = write_table(arguments.table, arguments.lef, size, pins)
    except LefError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    print(f"pin_table: {len(pins)} pins in {signal} signal rows and {supply} supply rows written to {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
