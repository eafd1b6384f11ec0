#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict

BIN_UM = 40.0
TOLERANCE_UM = 0.01
CELL_REACH_UM = 1.0
SECTION_ENDS = ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD", ";")  # each starts a wire, and ";" ends the net


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# LEF

def read_lefs(paths):
    """Routing and cut layers in order with their DC limits, the LEF vias' cut counts, and the masters."""
    layers, kinds, limits, vias, masters = [], {}, {}, {}, {}
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"\bTYPE\s+(\w+)", body)
            if not kind or kind.group(1) not in ("ROUTING", "CUT") or name in kinds:
                continue
            layers.append(name)
            kinds[name] = kind.group(1)
            limit = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)", body)
            if limit:
                limits[name] = float(limit.group(1))
        for match in re.finditer(r"^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            cuts, layer = defaultdict(int), None
            for line in match.group(2).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and kinds.get(layer) == "CUT":
                    cuts[layer] += 1
            if len(cuts) == 1:
                vias[match.group(1)] = next(iter(cuts.items()))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            pins = defaultdict(list)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        pins[pin.group(1)].append((layer, tuple(float(value) for value in words[1:5])))
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return layers, kinds, limits, vias, masters


def place(box, origin, orientation, size):
    """A master's box in die coordinates for a DEF orientation."""
    x, y = origin
    width, height = size
    corners = []
    for px, py in ((box[0], box[1]), (box[2], box[3])):
        moved = {
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }[orientation]
        corners.append((x + moved[0], y + moved[1]))
    (x0, y0), (x1, y1) = corners
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# DEF

def read_def(path, nets, kinds, vias, masters):
    """For each net: its shapes by layer (grid wires and pad pins), its vias by cut layer, the
    boxes of cells and macros, inside which the solver's segments are the cells' own metal, and
    every placed instance with its master's class and box."""
    units = None
    vias = dict(vias)
    metal = {}
    shapes = {net: defaultdict(list) for net in nets}
    placed = {net: defaultdict(list) for net in nets}
    joins = {net: [] for net in nets}
    components = []
    section = None
    statement = []

    def via_definition(words):
        name = words[1]
        count = 1
        if "ROWCOL" in words:
            index = words.index("ROWCOL")
            count = int(words[index + 1]) * int(words[index + 2])
        if "LAYERS" in words:
            index = words.index("LAYERS")
            vias[name] = (words[index + 2], count)
            if all(key in words for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE")):
                rows, columns = (int(words[words.index("ROWCOL") + offset]) for offset in (1, 2)) if "ROWCOL" in words else (1, 1)
                size = [float(words[words.index("CUTSIZE") + offset]) / units for offset in (1, 2)]
                spacing = [float(words[words.index("CUTSPACING") + offset]) / units for offset in (1, 2)]
                enclosure = [float(words[words.index("ENCLOSURE") + offset]) / units for offset in (1, 2, 3, 4)]
                half_width = (columns * size[0] + (columns - 1) * spacing[0]) / 2
                half_height = (rows * size[1] + (rows - 1) * spacing[1]) / 2
                metal[name] = [(words[index + 1], half_width + enclosure[0], half_height + enclosure[1]),
                               (words[index + 3], half_width + enclosure[2], half_height + enclosure[3])]
            return
        cuts = defaultdict(int)
        for index, word in enumerate(words[:-1]):
            if word in ("RECT", "POLYGON") and kinds.get(words[index + 1]) == "CUT":
                cuts[words[index + 1]] += 1
        if len(cuts) != 1:
            fail(f"the DEF's via {name} has no single cut layer")
        vias[name] = next(iter(cuts.items()))

    def component(words):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                origin = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                components.append((words[1], words[2], origin, words[index + 5]))
                return

    def special_net(words):
        name = words[1]
        if name not in shapes:
            return
        index = 2
        while index < len(words) and words[index] == "(":
            joins[name].append((words[index + 1], words[index + 2]))
            index += 4
        while index < len(words):
            if words[index] not in SECTION_ENDS[:-1]:
                index += 2 if words[index] == "+" else 1
                continue
            layer, width = words[index + 1], float(words[index + 2]) / units
            index += 3
            points = []
            while index < len(words) and words[index] not in SECTION_ENDS:
                word = words[index]
                if word == "+":
                    if words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                        index += 3
                        continue
                    fail(f"the DEF's special net {name} has '+ {words[index + 1]}', which is not read")
                if word == "(":
                    last = points[-1] if points else (None, None)
                    x = last[0] if words[index + 1] == "*" else float(words[index + 1]) / units
                    y = last[1] if words[index + 2] == "*" else float(words[index + 2]) / units
                    points.append((x, y))
                    index += 4 if words[index + 3] == ")" else 5
                    continue
                if word in vias:
                    cut, count = vias[word]
                    x, y = points[-1]
                    placed[name][cut].append((x, y, count, word))
                    for layer, half_width, half_height in metal.get(word, ()):
                        shapes[name][layer].append(("via", (x - half_width, y - half_height, x + half_width, y + half_height)))
                    index += 1
                    continue
                fail(f"unread word '{word}' in the DEF's special net {name}")
            half = width / 2
            for start, end in zip(points, points[1:]):
                if start[1] == end[1]:
                    box = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
                elif start[0] == end[0]:
                    box = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
                else:
                    fail(f"a diagonal wire on {name}")
                shapes[name][layer].append(("grid", box))

    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                if words[0] == "-":
                    statement = []
                statement.extend(words)
                if words[-1] == ";":
                    {"VIAS": via_definition, "COMPONENTS": component, "SPECIALNETS": special_net}[section](statement)
                    statement = []
    if units is None:
        fail(f"{path} has no UNITS line")

    cells = []
    instances = []
    for name, master_name, origin, orientation in components:
        master = masters.get(master_name)
        if master is None:
            fail(f"no LEF has the master {master_name} of {name}")
        instances.append((name, master_name, master["class"], place((0.0, 0.0) + master["size"], origin, orientation, master["size"])))
        pad = master["class"] in ("PAD", "COVER")
        for net in nets:
            for instance, pin in joins[net]:
                if instance in ("*", name) and pin in master["pins"]:
                    for layer, box in master["pins"][pin]:
                        box = place(box, origin, orientation, master["size"])
                        if pad:
                            shapes[net][layer].append((f"pad {name}", box))
        if not pad:
            box = place((0.0, 0.0) + master["size"], origin, orientation, master["size"])
            cells.append((box[0] - CELL_REACH_UM, box[1] - CELL_REACH_UM, box[2] + CELL_REACH_UM, box[3] + CELL_REACH_UM))
    return shapes, placed, cells, instances


# SEARCH

def index_boxes(items, box_of):
    bins = defaultdict(list)
    for item in items:
        box = box_of(item)
        for column in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for row in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                bins[(column, row)].append(item)
    return bins


def inside(box, x, y):
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
            and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


def found_at(bins, x, y):
    return bins.get((int(x // BIN_UM), int(y // BIN_UM)), ())


def width_across(kind, box, x0, y0, x1, y1):
    """A grid wire's drawn width. A pad's pin shapes abut in short pieces along the ring, so
    their extent across the segment counts instead."""
    if kind in ("grid", "via") or (x0 != x1 and y0 != y1) or (x0 == x1 and y0 == y1):
        return min(box[2] - box[0], box[3] - box[1])
    return box[3] - box[1] if y0 == y1 else box[2] - box[0]


def wire_width(bins, x0, y0, x1, y1):
    """The widest shape under the segment's middle, if both nodes lie on shapes; with its kind."""
    if not any(inside(box, x0, y0) for _, box in found_at(bins, x0, y0)):
        return None
    if not any(inside(box, x1, y1) for _, box in found_at(bins, x1, y1)):
        return None
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    under = [(width_across(kind, box, x0, y0, x1, y1), kind) for kind, box in found_at(bins, *middle)
             if inside(box, *middle)]
    return max(under) if under else None


def in_cells(bins, x0, y0, x1, y1):
    """The solver joins the supply pins of cells and macros to each other and to the rails, with
    nodes that can lie a little outside the pin shapes."""
    return all(any(inside(box, x, y) for box in found_at(bins, x, y)) for x, y in ((x0, y0), (x1, y1)))


# CHECK

def measure(net, table, shapes, placed, cell_bins, layers, kinds, limits, first_metal, scale, via_reach):
    """The worst wire per layer and the current of every via of one net, from its current table."""
    if not any(kind == "grid" for boxes in shapes[net].values() for kind, _ in boxes):
        fail(f"the DEF has no grid wires on {net}")
    wire_bins = {layer: index_boxes(boxes, lambda item: item[1]) for layer, boxes in shapes[net].items()}
    via_bins = {cut: index_boxes(entries, lambda entry: entry[:2] * 2) for cut, entries in placed[net].items()}

    worst_wire = {}
    via_current = defaultdict(float)
    rows = cell_rows = pad_vias = 0
    cell_most = 0.0
    unread = []
    try:
        stream = open(table)
    except OSError as error:
        fail(f"no current table for {net}: {error}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            fail(f"{table} does not begin with the header of a current table")
        for row in reader:
            rows += 1
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1, amperes = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except (ValueError, IndexError):
                fail(f"{table} line {rows + 1} is not a segment: {row}")
            if not math.isfinite(amperes) or layer0 not in kinds or layer1 not in kinds:
                fail(f"{table} line {rows + 1} cannot be judged: {row}")
            milliamperes = abs(amperes) * 1e3 * scale

            if layer0 == layer1:
                found = wire_width(wire_bins.get(layer0, {}), x0, y0, x1, y1)
                if found is None:
                    if layer0 == first_metal or in_cells(cell_bins, x0, y0, x1, y1):
                        cell_rows += 1
                        cell_most = max(cell_most, milliamperes)
                    else:
                        unread.append(row)
                    continue
                width, kind = found
                if layer0 not in limits:
                    fail(f"{layer0} carries supply current and has no DCCURRENTDENSITY")
                density = milliamperes / width
                if layer0 not in worst_wire or density > worst_wire[layer0][0]:
                    worst_wire[layer0] = (density, width, milliamperes, kind, (x0, y0, x1, y1))
                continue

            low, high = sorted((layer0, layer1), key=layers.index)
            between = layers[layers.index(low) + 1:layers.index(high)]
            if len(between) != 1 or kinds[between[0]] != "CUT":
                fail(f"{table} line {rows + 1} joins {layer0} and {layer1}, which no single cut layer does")
            cut = between[0]
            near = None
            for entry in (entry for x, y in ((x0, y0), (x1, y1)) for entry in found_at(via_bins.get(cut, {}), x, y)):
                distance = max(math.dist(entry[:2], (x0, y0)), math.dist(entry[:2], (x1, y1)))
                if near is None or distance < near[0]:
                    near = (distance, entry)
            if near is not None and near[0] <= via_reach:
                via_current[(cut,) + near[1]] += milliamperes
            elif in_cells(cell_bins, x0, y0, x1, y1):
                cell_rows += 1
                cell_most = max(cell_most, milliamperes)
            elif wire_width(wire_bins.get(layer0, {}), x0, y0, x0, y0) and wire_width(wire_bins.get(layer1, {}), x1, y1, x1, y1):
                pad_vias += 1
            else:
                unread.append(row)

    worst_via = {}
    for (cut, x, y, count, name), milliamperes in via_current.items():
        if cut not in limits:
            fail(f"{cut} carries supply current and has no DCCURRENTDENSITY")
        per_cut = milliamperes / count
        if cut not in worst_via or per_cut > worst_via[cut][0]:
            worst_via[cut] = (per_cut, count, name, x, y)
    return {"rows": rows, "cell_rows": cell_rows, "cell_most": cell_most, "pad_vias": pad_vias, "unread": unread,
            "worst_wire": worst_wire, "worst_via": worst_via, "vias": len(via_current)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells, pads and macros")
    parser.add_argument("--tables", required=True, help="folder of NET.current.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=0.40)
    parser.add_argument("--via-reach", type=float, default=10.0, help="um from a via's nodes to its placement")
    arguments = parser.parse_args()

    layers, kinds, limits, lef_vias, masters = read_lefs(arguments.lef)
    if not any(layer in limits for layer in layers):
        fail(f"{arguments.lef[0]} gives no DCCURRENTDENSITY")
    shapes, placed, cells, _ = read_def(arguments.def_file, arguments.nets, kinds, lef_vias, masters)
    cell_bins = index_boxes(cells, lambda box: box)
    # Off the rails, the first metal carries only the cells' own supply pins.
    first_metal = next(layer for layer in layers if kinds[layer] == "ROUTING")
    print("limits: " + ", ".join(f"{layer} {limits[layer]:g}" for layer in layers if layer in limits)
          + " (mA/um for wires, mA/cut for vias)")
    print(f"currents scaled by {arguments.scale:g} and held to {100 * arguments.share:g}% of each limit")

    faults = 0
    for net in arguments.nets:
        table = f"{arguments.tables}/{net}.current.csv"
        result = measure(net, table, shapes, placed, cell_bins, layers, kinds, limits, first_metal,
                         arguments.scale, arguments.via_reach)
        print(f"\n{net}: {result['rows']} segments in {table}")
        print(f"{net}: {result['cell_rows']} segments on the pins of cells and macros are their own metal and not judged "
              f"(at most {result['cell_most']:.4f} mA)")
        if result["pad_vias"]:
            print(f"{net}: {result['pad_vias']} vias inside the pads' pin stacks have no cut count in their LEF and are not judged")
        if result["unread"]:
            print(f"FAULT {net}: {len(result['unread'])} segments lie on no wire, via or pad of the DEF, for example:")
            for row in result["unread"][:5]:
                print("  " + ",".join(row))
            faults += 1

        print(f"{'net':5} {'layer':10} {'worst':>9} {'allowed':>9} {'of limit':>9}  where")
        for layer in layers:
            if layer in result["worst_wire"]:
                density, width, milliamperes, kind, (x0, y0, x1, y1) = result["worst_wire"][layer]
                allowed = limits[layer] * arguments.share
                over = density > allowed
                faults += over
                print(f"{net:5} {layer:10} {density:9.4f} {allowed:9.4f} {100 * density / limits[layer]:8.1f}%  "
                      f"mA/um, {milliamperes:.3f} mA in {width:g} um ({kind}) at ({x0:g}, {y0:g})-({x1:g}, {y1:g})"
                      + (" OVER" if over else ""))
        for layer in layers:
            if layer in result["worst_via"]:
                per_cut, count, name, x, y = result["worst_via"][layer]
                allowed = limits[layer] * arguments.share
                over = per_cut > allowed
                faults += over
                print(f"{net:5} {layer:10} {per_cut:9.4f} {allowed:9.4f} {100 * per_cut / limits[layer]:8.1f}%  "
                      f"mA/cut, {count} cuts of {name} at ({x:g}, {y:g})" + (" OVER" if over else ""))
        print(f"{net}: {result['vias']} vias of the DEF carry current")

    if faults:
        print(f"\nFAIL current density: {faults} faults")
        sys.exit(1)
    print("\nPASS current density")


if __name__ == "__main__":
    main()
