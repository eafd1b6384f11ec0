#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

import numpy

BIN_UM = 40.0
TOLERANCE_UM = 0.01
CELL_REACH_UM = 1.0
SECTION_ENDS = ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD", ";")  # each starts a wire, and ";" ends the net
# The bond pads' feeds and the ring's drains into the core come from one solution, so they differ
# only by the tables' four digits and by the pads' own current, which sign-off leaves out.
BALANCE_SHARE = 0.02
# DEF orientation as a rotation, a mirror before it and the shift back onto the placed box
ORIENTATIONS = {"N": (0, False, ("", "")), "S": (180, False, ("width", "height")), "W": (90, False, ("height", "")),
                "E": (270, False, ("", "width")), "FN": (180, True, ("width", "")), "FS": (0, True, ("", "height")),
                "FW": (90, True, ("", "")), "FE": (270, True, ("height", "width"))}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# LEF

def read_lefs(paths):
    """Routing and cut layers in order with their DC limits and resistances, the LEF vias' cut
    counts and boxes, and the masters."""
    technology = {"layers": [], "kinds": {}, "limits": {}, "ohms": {}, "vias": {}, "via_boxes": {}}
    kinds = technology["kinds"]
    masters = {}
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
            technology["layers"].append(name)
            kinds[name] = kind.group(1)
            limit = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)", body)
            if limit:
                technology["limits"][name] = float(limit.group(1))
            ohms = re.search(r"^\s*RESISTANCE\s+(RPERSQ\s+)?([\d.eE+-]+)", body, re.M)
            if ohms:
                technology["ohms"][name] = float(ohms.group(2))
        for match in re.finditer(r"^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            cuts, layer, corners = defaultdict(int), None, []
            for line in match.group(2).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and kinds.get(layer) == "CUT":
                    cuts[layer] += 1
                elif words[:1] == ["RECT"] and kinds.get(layer) == "ROUTING":
                    corners.append([float(value) for value in words[1:5]])
            if len(cuts) == 1:
                technology["vias"][match.group(1)] = next(iter(cuts.items()))
                if corners:
                    technology["via_boxes"][match.group(1)] = (min(box[0] for box in corners), min(box[1] for box in corners),
                                                               max(box[2] for box in corners), max(box[3] for box in corners))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([^;]+);", body)
            pins = defaultdict(list)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        pins[pin.group(1)].append((layer, tuple(float(value) for value in words[1:5])))
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1).split() if kind else ["CORE"],
                "pins": pins,
            }
    return technology, masters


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


def is_ring(master):
    return master["class"][0] in ("PAD", "COVER")


# DEF

def read_def(path, nets, technology, masters):
    """For each net: the grid's wires and via metal by layer, the pins of its cells and macros by
    layer, its vias by cut layer with their boxes, and every placed instance with its pins on the net."""
    kinds = technology["kinds"]
    units = None
    vias = dict(technology["vias"])
    via_boxes = dict(technology["via_boxes"])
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
            if not all(key in words for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE")):
                fail(f"the DEF's via {name} has no cut size, spacing or enclosure")
            rows, columns = (int(words[words.index("ROWCOL") + offset]) for offset in (1, 2)) if "ROWCOL" in words else (1, 1)
            size = [float(words[words.index("CUTSIZE") + offset]) / units for offset in (1, 2)]
            spacing = [float(words[words.index("CUTSPACING") + offset]) / units for offset in (1, 2)]
            enclosure = [float(words[words.index("ENCLOSURE") + offset]) / units for offset in (1, 2, 3, 4)]
            half_width = (columns * size[0] + (columns - 1) * spacing[0]) / 2
            half_height = (rows * size[1] + (rows - 1) * spacing[1]) / 2
            metal[name] = [(words[index + 1], half_width + enclosure[0], half_height + enclosure[1]),
                           (words[index + 3], half_width + enclosure[2], half_height + enclosure[3])]
            reach_x = max(half_width + enclosure[0], half_width + enclosure[2])
            reach_y = max(half_height + enclosure[1], half_height + enclosure[3])
            via_boxes[name] = (-reach_x, -reach_y, reach_x, reach_y)
            return
        cuts = defaultdict(int)
        corners = []
        for index, word in enumerate(words[:-1]):
            if word == "RECT" and kinds.get(words[index + 1]) == "CUT":
                cuts[words[index + 1]] += 1
            elif word == "RECT" and kinds.get(words[index + 1]) == "ROUTING":
                values = [float(value) / units for value in words[index + 2:index + 10] if value not in "()"][:4]
                corners.append(values)
        if len(cuts) != 1 or not corners:
            fail(f"the DEF's via {name} has no single cut layer or no metal")
        vias[name] = next(iter(cuts.items()))
        via_boxes[name] = (min(box[0] for box in corners), min(box[1] for box in corners),
                           max(box[2] for box in corners), max(box[3] for box in corners))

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
            if words[index] == "+" and index + 1 < len(words) and words[index + 1] in SECTION_ENDS[:-1]:
                index += 1
                continue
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
                    reach = via_boxes.get(word)
                    if reach is None:
                        fail(f"the via {word} on {name} has no metal to place it by")
                    box = (x + reach[0], y + reach[1], x + reach[2], y + reach[3])
                    placed[name][cut].append((x, y, count, word, box))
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

    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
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

    instances = []
    pins = {net: defaultdict(list) for net in nets}
    for name, master_name, origin, orientation in components:
        master = masters.get(master_name)
        if master is None:
            fail(f"no LEF has the master {master_name} of {name}")
        on_net = {}
        for net in nets:
            joined = [pin for instance, pin in joins[net] if instance in ("*", name) and pin in master["pins"]]
            if joined:
                on_net[net] = joined[0]
                if not is_ring(master):
                    for pin in joined:
                        for layer, box in master["pins"][pin]:
                            pins[net][layer].append((f"pin {name}", place(box, origin, orientation, master["size"])))
        box = place((0.0, 0.0) + master["size"], origin, orientation, master["size"])
        instances.append({"name": name, "master": master_name, "origin": origin, "orientation": orientation,
                          "box": box, "nets": on_net})
    return shapes, pins, placed, instances


# SEARCH

def index_boxes(items, box_of):
    bins = defaultdict(list)
    for item in items:
        box = box_of(item)
        for column in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for row in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                bins[(column, row)].append(item)
    return bins


def inside(box, x, y, reach=TOLERANCE_UM):
    return box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach


def found_at(bins, x, y):
    return bins.get((int(x // BIN_UM), int(y // BIN_UM)), ())


def width_across(kind, box, x0, y0, x1, y1):
    """A grid wire's drawn width. Pin shapes abut in short pieces along a rail, so their extent
    across the segment counts instead."""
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


def pin_width(bins, x0, y0, x1, y1):
    """The widest pin shape at the segment's nodes or middle. The solver ties each pin to its cell
    with short slanted segments, which run beside the pin's metal rather than along a narrow part of
    it, and its nodes can lie a little outside the shapes."""
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    for reach in (TOLERANCE_UM, CELL_REACH_UM):
        under = [(width_across(kind, box, x0, y0, x1, y1), kind) for x, y in ((x0, y0), middle, (x1, y1))
                 for kind, box in found_at(bins, x, y) if inside(box, x, y, reach)]
        if under:
            return max(under)
    return None


# KIT LAYOUT

def read_layer_map(path, stack):
    """GDS layer and datatype of each routing and cut layer, and of the metals' pin labels."""
    drawn, labels = {}, {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read the layer map {path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if len(words) != 4 or not (words[2].isdigit() and words[3].isdigit()):
                continue
            name, purposes, number = words[0], words[1], (int(words[2]), int(words[3]))
            if name == "NAME" and purposes.endswith("/PIN"):
                labels.setdefault(purposes[:-4], number)
            elif name in stack and {"NET", "VIA"} & set(purposes.split(",")):
                drawn.setdefault(name, number)
    missing = [name for name in stack if name not in drawn]
    if missing:
        fail(f"the layer map {path} has no drawing layer for {', '.join(missing)}")
    return drawn, labels


class CellLayout:
    """One pin's metal in a cell's layout: merged polygons per layer in microns, and its via
    groups, each the cuts that join one polygon to one polygon of the layer above."""

    def __init__(self, master, pin, polygons, groups, size):
        self.master, self.pin, self.polygons, self.groups, self.size = master, pin, polygons, groups, size
        self.widths = {}
        self.carriers = set()


def read_cell_layout(database, layouts, master, pin, stack, drawn, labels, size):
    for path, layout in layouts:
        cell = layout.cell(master)
        if cell is not None:
            break
    else:
        fail(f"no layout file holds the cell {master}")
    # Extract from a flat copy in memory, since the bond pad's metal lies in a child cell.
    flat = database.Layout()
    flat.dbu = layout.dbu
    top = flat.create_cell(master)
    top.copy_tree(cell)
    top.flatten(True)
    layout, cell = flat, top
    metals = stack[0::2]
    extraction = database.LayoutToNetlist(database.RecursiveShapeIterator(layout, cell, []))
    regions = {name: extraction.make_layer(layout.layer(*drawn[name]), name) for name in stack}
    for name in metals:
        extraction.connect(regions[name])
        if name in labels:
            text = extraction.make_text_layer(layout.layer(*labels[name]), f"{name} label")
            extraction.connect(regions[name], text)
    for lower, cut, upper in zip(stack[0::2], stack[1::2], stack[2::2]):
        extraction.connect(regions[lower], regions[cut])
        extraction.connect(regions[cut], regions[upper])
    extraction.extract_netlist()
    circuit = extraction.netlist().circuit_by_name(master)
    # A net with several labels is named by all of them.
    nets = [net for net in circuit.each_net() if pin in (net.name or "").split(",")]
    if not nets:
        # The bond pad has no labels, and its metal is one net.
        nets = [net for net in circuit.each_net()
                if any(not extraction.shapes_of_net(net, regions[name], True).is_empty() for name in metals)]
        if len(nets) != 1:
            fail(f"{path} has no net {pin} in {master}")

    polygons = {}
    for name in metals:
        region = database.Region()
        for net in nets:
            region += extraction.shapes_of_net(net, regions[name], True)
        polygons[name] = [polygon.to_dtype(layout.dbu) for polygon in region.merged().each()]
    groups = defaultdict(lambda: [0, None])
    for lower, cut, upper in zip(stack[0::2], stack[1::2], stack[2::2]):
        for net in nets:
            for shape in extraction.shapes_of_net(net, regions[cut], True).each():
                box = shape.bbox().to_dtype(layout.dbu)
                centre = box.center()
                below = [index for index, polygon in enumerate(polygons[lower]) if polygon.inside(centre)]
                above = [index for index, polygon in enumerate(polygons[upper]) if polygon.inside(centre)]
                if len(below) != 1 or len(above) != 1:
                    fail(f"a {cut} cut of {master} at ({centre.x:g}, {centre.y:g}) lies on no single {lower} and {upper} polygon")
                group = groups[(cut, lower, below[0], upper, above[0])]
                group[0] += 1
                group[1] = box if group[1] is None else group[1] + box
    layout_of_pin = CellLayout(master, pin, polygons,
                               [key + (count, box) for key, (count, box) in groups.items()], size)
    narrowest(database, layout_of_pin)
    return layout_of_pin


def narrowest(database, cell):
    """Each polygon's narrowest cross-section between the places where current enters or leaves it:
    its via groups and the cell edges that it touches. The cross-sections run across the direction
    in which those places lie furthest apart."""
    width, height = cell.size
    for layer, polygons in cell.polygons.items():
        for index, polygon in enumerate(polygons):
            box = polygon.bbox()
            ends = [group[-1].center() for group in cell.groups
                    if (group[1], group[2]) == (layer, index) or (group[3], group[4]) == (layer, index)]
            middle = box.center()
            for touches, point in ((box.left <= TOLERANCE_UM, (0.0, middle.y)), (box.right >= width - TOLERANCE_UM, (width, middle.y)),
                                   (box.bottom <= TOLERANCE_UM, (middle.x, 0.0)), (box.top >= height - TOLERANCE_UM, (middle.x, height))):
                if touches:
                    ends.append(database.DPoint(*point))
            spread_x = max((point.x for point in ends), default=0) - min((point.x for point in ends), default=0)
            spread_y = max((point.y for point in ends), default=0) - min((point.y for point in ends), default=0)
            if len(ends) >= 2:
                cell.carriers.add((layer, index))
            if len(ends) < 2 or max(spread_x, spread_y) < TOLERANCE_UM:
                cell.widths[(layer, index)] = min(box.width(), box.height())
                continue
            along_x = spread_x >= spread_y
            low = min(point.x if along_x else point.y for point in ends)
            high = max(point.x if along_x else point.y for point in ends)
            steps = sorted({point.x if along_x else point.y for point in polygon.each_point_hull()} | {low, high})
            steps = [step for step in steps if low <= step <= high]
            region = database.Region(polygon.to_itype(0.001))
            chords = []
            for first, second in zip(steps, steps[1:]):
                position = int(round((first + second) / 2 * 1000))
                line = (database.Box(position, int(box.bottom * 1000) - 1, position + 1, int(box.top * 1000) + 1) if along_x
                        else database.Box(int(box.left * 1000) - 1, position, int(box.right * 1000) + 1, position + 1))
                chords.append((region & database.Region(line)).area() / 1000.0)
            cell.widths[(layer, index)] = min(chords) if chords else min(box.width(), box.height())


def cell_transform(database, instance, size):
    rotation, mirror, shift = ORIENTATIONS[instance["orientation"]]
    offset = {"": 0.0, "width": size[0], "height": size[1]}
    return database.DCplxTrans(1.0, rotation, mirror, database.DVector(instance["origin"][0] + offset[shift[0]],
                                                                       instance["origin"][1] + offset[shift[1]]))


# PAD RING

class Ring:
    """The metal of one net in the pad ring's cells and bond pads, as a resistor network: a node per
    polygon, a resistor per via group and one where polygons of neighbouring cells touch."""

    def __init__(self, database, instances, cells, technology):
        self.database = database
        self.instances = instances
        self.cells = cells
        self.technology = technology
        self.nodes = []
        self.node_of = {}
        self.shapes = []
        self.edges = []
        self.injection = defaultdict(float)
        self.spots = defaultdict(list)  # where each injection enters its polygon
        self.transforms = []
        self.by_box = index_boxes(range(len(instances)), lambda index: instances[index]["box"])
        for number, instance in enumerate(instances):
            cell = cells[number]
            transform = cell_transform(database, instance, cell.size)
            self.transforms.append(transform)
            for layer, polygons in cell.polygons.items():
                for index, polygon in enumerate(polygons):
                    self.node_of[(number, layer, index)] = len(self.nodes)
                    self.nodes.append((number, layer, index))
                    self.shapes.append(transform * polygon)
            for group_index, (cut, lower, below, upper, above, count, _) in enumerate(cell.groups):
                if cut not in technology["ohms"]:
                    fail(f"{cut} has no resistance in the technology LEF")
                self.edges.append((self.node_of[(number, lower, below)], self.node_of[(number, upper, above)],
                                   count / technology["ohms"][cut], ("via", number, group_index)))
        self.join_neighbours()

    def join_neighbours(self):
        done = set()
        for number, instance in enumerate(self.instances):
            box = instance["box"]
            for column in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
                for row in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                    for other in self.by_box.get((column, row), ()):
                        if other <= number or (number, other) in done:
                            continue
                        done.add((number, other))
                        if self.touch(box, self.instances[other]["box"]):
                            self.join_pair(number, other)

    @staticmethod
    def touch(first, second):
        return (first[0] <= second[2] + TOLERANCE_UM and second[0] <= first[2] + TOLERANCE_UM
                and first[1] <= second[3] + TOLERANCE_UM and second[1] <= first[3] + TOLERANCE_UM)

    def join_pair(self, first, second):
        database = self.database
        for layer in self.cells[first].polygons:
            if layer not in self.cells[second].polygons:
                continue
            if layer not in self.technology["ohms"]:
                fail(f"{layer} has no sheet resistance in the technology LEF")
            for index_a in range(len(self.cells[first].polygons[layer])):
                node_a = self.node_of[(first, layer, index_a)]
                shape_a = self.shapes[node_a]
                box_a = shape_a.bbox()
                for index_b in range(len(self.cells[second].polygons[layer])):
                    node_b = self.node_of[(second, layer, index_b)]
                    shape_b = self.shapes[node_b]
                    if not self.touch((box_a.left, box_a.bottom, box_a.right, box_a.top),
                                      (shape_b.bbox().left, shape_b.bbox().bottom, shape_b.bbox().right, shape_b.bbox().top)):
                        continue
                    contact = (database.Region(shape_a.to_itype(0.001)).sized(1)
                               & database.Region(shape_b.to_itype(0.001))).bbox()
                    if contact.empty():
                        continue
                    point = contact.to_dtype(0.001).center()
                    ohms = 0.0
                    for node, number, index in ((node_a, first, index_a), (node_b, second, index_b)):
                        middle = self.shapes[node].bbox().center()
                        width = self.cells[number].widths[(layer, index)]
                        ohms += self.technology["ohms"][layer] * (abs(middle.x - point.x) + abs(middle.y - point.y)) / width
                    self.edges.append((node_a, node_b, 1.0 / max(ohms, 1e-9), ("join", contact.to_dtype(0.001))))

    def inject(self, node, milliamperes, box):
        self.injection[node] += milliamperes
        self.spots[node].append((milliamperes, box))

    def locate(self, layer, x, y):
        """The node of the ring polygon under a point on a layer, if any."""
        point = self.database.DPoint(x, y)
        for number in found_at(self.by_box, x, y):
            if not inside(self.instances[number]["box"], x, y):
                continue
            for index in range(len(self.cells[number].polygons.get(layer, ()))):
                node = self.node_of[(number, layer, index)]
                shape = self.shapes[node]
                box = shape.bbox()
                if not inside((box.left, box.bottom, box.right, box.top), x, y):
                    continue
                if shape.inside(point) or any(shape.inside(self.database.DPoint(x + dx, y + dy))
                                              for dx, dy in ((TOLERANCE_UM, 0), (-TOLERANCE_UM, 0), (0, TOLERANCE_UM), (0, -TOLERANCE_UM))):
                    return node
        return None

    def solve(self):
        """Node voltages in millivolts, one component at a time, each grounded at one node."""
        count = len(self.nodes)
        parent = list(range(count))

        def root(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for first, second, _, _ in self.edges:
            parent[root(first)] = root(second)
        members = defaultdict(list)
        for node in range(count):
            members[root(node)].append(node)
        voltages = numpy.zeros(count)
        for nodes in members.values():
            fed = sum(self.injection.get(node, 0.0) for node in nodes if self.injection.get(node, 0.0) > 0)
            drained = -sum(self.injection.get(node, 0.0) for node in nodes if self.injection.get(node, 0.0) < 0)
            if fed == 0 and drained == 0:
                continue
            if abs(fed - drained) > BALANCE_SHARE * max(fed, drained):
                where = self.instances[self.nodes[nodes[0]][0]]["name"]
                fail(f"the ring metal joined to {where} is fed {fed:.3f} mA and drained {drained:.3f} mA")
            # Drains take the feed in proportion, so the tables' rounding does not float the network.
            ratio = fed / drained if drained else 0.0
            position = {node: place_index for place_index, node in enumerate(nodes)}
            size = len(nodes)
            matrix = numpy.zeros((size, size))
            for first, second, siemens, _ in self.edges:
                if first in position and second in position:
                    a, b = position[first], position[second]
                    matrix[a, a] += siemens
                    matrix[b, b] += siemens
                    matrix[a, b] -= siemens
                    matrix[b, a] -= siemens
            currents = numpy.array([self.injection.get(node, 0.0) * (ratio if self.injection.get(node, 0.0) < 0 else 1.0)
                                    for node in nodes])
            solution = numpy.linalg.solve(matrix[1:, 1:], currents[1:])
            for node, volts in zip(nodes[1:], solution):
                voltages[node] = volts
        return voltages


# TABLES

def read_table(path):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"no current table: {error}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            fail(f"{path} does not begin with the header of a current table")
        for line, row in enumerate(reader, 2):
            try:
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
            except (ValueError, IndexError):
                fail(f"{path} line {line} is not a segment: {row}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {line} cannot be judged: {row}")
            yield line, row, row[0], values[0], values[1], row[3], values[2], values[3], abs(values[4]) * 1e3


def nearest_via(bins, x0, y0, x1, y1, reach):
    """The DEF via whose metal lies nearest to both nodes of a segment, if within reach."""
    best = None
    for entry in {id(entry): entry for x, y in ((x0, y0), (x1, y1)) for entry in found_at(bins, x, y)}.values():
        box = entry[4]
        distance = max(math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3])) for x, y in ((x0, y0), (x1, y1)))
        if best is None or distance < best[0]:
            best = (distance, entry)
    return best[1] if best is not None and best[0] <= reach else None


# CHECK

class Verdicts:
    def __init__(self):
        self.faults = 0

    def judge(self, value, limit, share):
        over = value > limit * share
        self.faults += over
        return f"{100 * value / limit:6.1f}% of the limit" + (" OVER" if over else "")


def measure(net, arguments, technology, shapes, pins, placed, instances, context):
    """Judges every grid wire and via of a net, the pins of its cells and macros, and the pad ring
    with the supply pads' paths from their bond pads."""
    layers, kinds, limits = technology["layers"], technology["kinds"], technology["limits"]
    scale = arguments.scale
    if not any(kind == "grid" for boxes in shapes[net].values() for kind, _ in boxes):
        fail(f"the DEF has no grid wires on {net}")
    wire_bins = {layer: index_boxes(boxes, lambda item: item[1]) for layer, boxes in shapes[net].items()}
    pin_bins = {layer: index_boxes(boxes, lambda item: item[1]) for layer, boxes in pins[net].items()}
    via_bins = {cut: index_boxes(entries, lambda entry: entry[4]) for cut, entries in placed[net].items()}
    cells_of_net = [(number, instance) for number, instance in enumerate(instances) if net in instance["nets"]]
    cell_bins = index_boxes([instance["box"] for _, instance in cells_of_net if not is_ring_instance(instance, context)],
                            lambda box: box)

    ring_instances = [instance for _, instance in cells_of_net if is_ring_instance(instance, context)]
    ring_cells = [context["cell"](instance["master"], instance["nets"][net]) for instance in ring_instances]
    ring = Ring(context["database"], ring_instances, ring_cells, technology)
    bond_pads = {number for number, instance in enumerate(ring_instances) if context["masters"][instance["master"]]["class"][0] == "COVER"}

    worst_wire, worst_pin = {}, {}
    via_current = defaultdict(float)
    feeds = defaultdict(float)
    drain_nodes = {}
    counts = defaultdict(int)
    unread = []
    for line, row, layer0, x0, y0, layer1, x1, y1, milliamperes in read_table(f"{arguments.tables}/{net}.current.csv"):
        counts["rows"] += 1
        if layer0 not in kinds or layer1 not in kinds:
            fail(f"{net} table line {line} names a layer that the technology LEF has not: {row}")
        if layer0 == layer1:
            node0, node1 = ring.locate(layer0, x0, y0), ring.locate(layer1, x1, y1)
            if node0 is not None and node1 is not None:
                number0, number1 = ring.nodes[node0][0], ring.nodes[node1][0]
                if number0 != number1 and (number0 in bond_pads) != (number1 in bond_pads):
                    feeds[(number0, number1) if number0 in bond_pads else (number1, number0)] += milliamperes
                counts["ring"] += 1
                continue
            found = wire_width(wire_bins.get(layer0, {}), x0, y0, x1, y1)
            if node0 is not None or node1 is not None:
                # A grid wire drawn onto a ring pin drains the ring there.
                x, y = (x0, y0) if node0 is not None else (x1, y1)
                ring.inject(node0 if node0 is not None else node1, -milliamperes, context["database"].DBox(x, y, x, y))
                if found is None:
                    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                    under = [min(box[2] - box[0], box[3] - box[1]) for kind, box in found_at(wire_bins.get(layer0, {}), *middle)
                             if inside(box, *middle)]
                    found = (max(under), "grid") if under else None
            if found is not None:
                width, kind = found
                record_worst(worst_wire, layer0, milliamperes * scale / width, width, milliamperes * scale, kind, (x0, y0, x1, y1))
                counts["wires"] += 1
                continue
            found = pin_width(pin_bins.get(layer0, {}), x0, y0, x1, y1)
            if found is not None and in_cells(cell_bins, x0, y0, x1, y1):
                width, kind = found
                record_worst(worst_pin, layer0, milliamperes * scale / width, width, milliamperes * scale, kind, (x0, y0, x1, y1))
                counts["pins"] += 1
                continue
            unread.append(row)
            continue

        low, high = sorted((layer0, layer1), key=layers.index)
        between = layers[layers.index(low) + 1:layers.index(high)]
        if len(between) != 1 or kinds[between[0]] != "CUT":
            fail(f"{net} table line {line} joins {layer0} and {layer1}, which no single cut layer does")
        cut = between[0]
        entry = nearest_via(via_bins.get(cut, {}), x0, y0, x1, y1, arguments.via_reach)
        if entry is None:
            unread.append(row)
            continue
        key = (cut,) + entry[:4]
        via_current[key] += milliamperes
        counts["via rows"] += 1
        if key not in drain_nodes:
            for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1)):
                node = ring.locate(layer, x, y)
                if node is not None:
                    drain_nodes[key] = (node, context["database"].DBox(*entry[4]))

    # A DEF via that lands on a ring pin drains the ring with all of its current.
    for key, (node, box) in drain_nodes.items():
        ring.inject(node, -via_current[key], box)

    if unread:
        print(f"FAULT {net}: {len(unread)} segments lie on no grid wire, DEF via, ring cell, or pin of a cell or macro, for example:")
        for row in unread[:5]:
            print("  " + ",".join(row))
    return {"counts": counts, "unread": unread, "worst_wire": worst_wire, "worst_pin": worst_pin, "vias": via_current,
            "feeds": feeds, "ring": ring, "bond_pads": bond_pads, "drain_vias": list(drain_nodes),
            "drain_nodes": drain_nodes}


def is_ring_instance(instance, context):
    return is_ring(context["masters"][instance["master"]])


def in_cells(bins, x0, y0, x1, y1):
    return all(any(inside(box, x, y, CELL_REACH_UM) for box in found_at(bins, x, y)) for x, y in ((x0, y0), (x1, y1)))


def record_worst(worst, layer, density, width, milliamperes, kind, where):
    if layer not in worst or density > worst[layer][0]:
        worst[layer] = (density, width, milliamperes, kind, where)


def report(net, result, arguments, technology, verdicts, summary):
    counts = result["counts"]
    summary.update(counts=dict(counts), unread=len(result["unread"]))
    print(f"\n{net}: {counts['rows']} segments: {counts['wires']} on grid wires, {counts['via rows']} in DEF vias, "
          f"{counts['pins']} on pins of cells and macros, {counts['ring']} on the pad ring's cells")
    if result["unread"]:
        verdicts.faults += 1
    report_grid(net, result, arguments, technology, verdicts, summary)
    report_ring(net, result, arguments, technology, verdicts, summary)


def report_grid(net, result, arguments, technology, verdicts, summary):
    """The worst wire and via of each layer, and the worst pin segment of the cells and macros."""
    layers, limits = technology["layers"], technology["limits"]
    scale, grid_share, share = arguments.scale, arguments.grid_share, arguments.share
    print(f"{net} grid, the worst wire and via of each layer and the worst pin segment, against {100 * grid_share:g}%:")
    grid = summary["grid"] = {"bar": grid_share, "wires": [], "vias": [], "pins": []}
    worst = 0.0
    for layer in layers:
        if layer in result["worst_wire"]:
            density, width, milliamperes, kind, (x0, y0, x1, y1) = result["worst_wire"][layer]
            need_limit(layer, limits)
            worst = max(worst, density / limits[layer])
            print(f"  wire {layer:10} {density:8.4f} mA/um  {verdicts.judge(density, limits[layer], grid_share)}  "
                  f"{milliamperes:.3f} mA in {width:g} um at ({x0:g}, {y0:g})-({x1:g}, {y1:g})")
            grid["wires"].append(entry(layer, density, "mA/um", limits, grid_share, milliamperes=milliamperes,
                                       width=width, at=[x0, y0, x1, y1]))
    worst_via = {}
    for (cut, x, y, count, name), milliamperes in result["vias"].items():
        per_cut = milliamperes * scale / count
        if cut not in worst_via or per_cut > worst_via[cut][0]:
            worst_via[cut] = (per_cut, count, name, x, y)
    for layer in layers:
        if layer in worst_via:
            per_cut, count, name, x, y = worst_via[layer]
            need_limit(layer, limits)
            worst = max(worst, per_cut / limits[layer])
            print(f"  via  {layer:10} {per_cut:8.4f} mA/cut {verdicts.judge(per_cut, limits[layer], grid_share)}  "
                  f"{count} cuts of {name} at ({x:g}, {y:g})")
            grid["vias"].append(entry(layer, per_cut, "mA/cut", limits, grid_share, milliamperes=per_cut * count,
                                      cuts=count, via=name, at=[x, y]))
    for layer in layers:
        if layer in result["worst_pin"]:
            density, width, milliamperes, kind, (x0, y0, x1, y1) = result["worst_pin"][layer]
            need_limit(layer, limits)
            worst = max(worst, density / limits[layer])
            print(f"  pin  {layer:10} {density:8.4f} mA/um  {verdicts.judge(density, limits[layer], grid_share)}  "
                  f"{milliamperes:.3f} mA in {width:g} um ({kind}) at ({x0:g}, {y0:g})")
            grid["pins"].append(entry(layer, density, "mA/um", limits, grid_share, milliamperes=milliamperes,
                                      width=width, owner=kind[4:], at=[x0, y0, x1, y1]))
    grid["worst_percent"] = 100 * worst
    print(f"{net} grid worst {100 * worst:.1f}% of the DC limit: {bar(worst, share)} the {100 * share:g}% bar, "
          f"{bar(worst, grid_share)} the grid's {100 * grid_share:g}% bar")


def report_ring(net, result, arguments, technology, verdicts, summary):
    """Each supply pad's path from its bond pad through the pad cell, then the rest of the pad ring
    and the vias that join it to the core ring."""
    layers, limits = technology["layers"], technology["limits"]
    scale, share = arguments.scale, arguments.share
    ring = result["ring"]
    for bond in sorted(result["bond_pads"]):
        if not any(key[0] == bond for key in result["feeds"]):
            print(f"FAULT {net}: the bond pad {ring.instances[bond]['name']} feeds no pad cell in the tables")
            verdicts.faults += 1
    for (bond, pad), milliamperes in result["feeds"].items():
        # The bond wire lands on the bond pad's top metal.
        top = max((layer for layer, polygons in ring.cells[bond].polygons.items() if polygons), key=layers.index)
        if len(ring.cells[bond].polygons[top]) != 1:
            fail(f"the bond pad {ring.instances[bond]['name']} has no single polygon on {top}")
        node = ring.node_of[(bond, top, 0)]
        ring.inject(node, milliamperes, ring.shapes[node].bbox())
    elements = judge_ring(ring, technology, scale, verdicts, net)

    worst_path = 0.0
    paths = summary["pads"] = []
    pads = {pad: bond for bond, pad in result["feeds"]}
    for pad, bond in sorted(pads.items(), key=lambda item: ring.instances[item[0]]["name"]):
        mine = [element for element in elements if element[1] in (pad, bond)]
        name = ring.instances[pad]["name"]
        if not mine:
            print(f"FAULT {net} pad {name}: nothing on its path was judged")
            verdicts.faults += 1
            continue
        fraction, number, layer, value, unit, where = max(mine)
        worst_path = max(worst_path, fraction)
        print(f"{net} pad {name} ({ring.instances[pad]['master']}, {result['feeds'][(bond, pad)] * scale:.3f} mA from "
              f"{ring.instances[bond]['name']}): narrowest at {layer} of {ring.instances[number]['master']}, "
              f"{value:.4f} {unit} {verdicts.judge(value, limits[layer], share)}  {where}")
        paths.append({"pad": name, "master": ring.instances[pad]["master"], "bond_pad": ring.instances[bond]["name"],
                      "feed_milliamperes": result["feeds"][(bond, pad)] * scale, "bar": share,
                      "narrowest": entry(layer, value, unit, limits, share, cell=ring.instances[number]["master"], where=where),
                      "layers": []})
        for fraction, number, layer, value, unit, where in worst_by_layer(mine, layers):
            print(f"  {layer:10} {value:8.4f} {unit:6} {100 * fraction:6.1f}% of the limit  {ring.instances[number]['master']}, {where}")
            paths[-1]["layers"].append(entry(layer, value, unit, limits, share, cell=ring.instances[number]["master"], where=where))
        for fraction, number, layer, value, unit, where in sorted(mine, reverse=True):
            if value > limits[layer] * share:
                print(f"  OVER {net} pad {name} {layer} of {ring.instances[number]['master']}: {value:.4f} {unit}  {where}")
    if not pads:
        print(f"FAULT {net}: no supply pad is fed from a bond pad")
        verdicts.faults += 1

    on_paths = set(pads) | set(pads.values())
    print(f"{net} ring, the worst of each layer beside the supply pads and of the vias into the core ring, against {100 * share:g}%:")
    worst_ring = 0.0
    ring_summary = summary["ring"] = {"bar": share, "layers": [], "drain_vias": [], "drains": drains(result, ring, limits, scale, share)}
    for fraction, number, layer, value, unit, where in worst_by_layer([element for element in elements if element[1] not in on_paths], layers):
        worst_ring = max(worst_ring, fraction)
        print(f"  {layer:10} {value:8.4f} {unit:6} {verdicts.judge(value, limits[layer], share)}  "
              f"{ring.instances[number]['name']} ({ring.instances[number]['master']}), {where}")
        ring_summary["layers"].append(entry(layer, value, unit, limits, share, instance=ring.instances[number]["name"],
                                            cell=ring.instances[number]["master"], where=where))
    worst_drain = {}
    for key in result["drain_vias"]:
        cut, x, y, count, name = key
        per_cut = result["vias"][key] * scale / count
        if cut not in worst_drain or per_cut > worst_drain[cut][0]:
            worst_drain[cut] = (per_cut, count, name, x, y)
    for layer in layers:
        if layer in worst_drain:
            per_cut, count, name, x, y = worst_drain[layer]
            worst_ring = max(worst_ring, per_cut / limits[layer])
            number_of_vias = len([key for key in result["drain_vias"] if key[0] == layer])
            print(f"  {layer:10} {per_cut:8.4f} mA/cut {verdicts.judge(per_cut, limits[layer], share)}  into the core ring, "
                  f"{count} cuts of {name} at ({x:g}, {y:g}), the worst of {number_of_vias}")
            ring_summary["drain_vias"].append(entry(layer, per_cut, "mA/cut", limits, share, cuts=count, via=name,
                                                    at=[x, y], of=number_of_vias))
    summary["pad_paths_worst_percent"], ring_summary["worst_percent"] = 100 * worst_path, 100 * worst_ring
    print(f"{net} pad paths worst {100 * worst_path:.1f}% and pad ring worst {100 * worst_ring:.1f}% of the DC limit: "
          f"{bar(max(worst_path, worst_ring), share)} the {100 * share:g}% bar")


def entry(layer, value, unit, limits, share, **place):
    """One judged figure as the summary file holds it."""
    return dict(layer=layer, density=value, unit=unit, limit=limits[layer], percent=100 * value / limits[layer],
                over=value > limits[layer] * share, **place)


def drains(result, ring, limits, scale, share):
    """Every place where the ring hands current to the grid, by instance: the DEF vias that land
    on ring pins and the grid wires drawn onto them."""
    found = []
    for key, (node, _) in result["drain_nodes"].items():
        cut, x, y, count, name = key
        milliamperes = result["vias"][key] * scale
        found.append({"instance": ring.instances[ring.nodes[node][0]]["name"], "layer": ring.nodes[node][1], "x": x, "y": y,
                      "milliamperes": milliamperes, "via": entry(cut, milliamperes / count, "mA/cut", limits, share,
                                                                  cuts=count, name=name)})
    for node, spots in ring.spots.items():
        for milliamperes, box in spots:
            # Wire drains are injected at a point, via drains over the via's box.
            if milliamperes < 0 and box.width() == 0 and box.height() == 0:
                found.append({"instance": ring.instances[ring.nodes[node][0]]["name"], "layer": ring.nodes[node][1],
                              "x": box.left, "y": box.bottom, "milliamperes": -milliamperes * scale, "via": None})
    return found


def judge_ring(ring, technology, scale, verdicts, net):
    """Solves the ring's network and returns every via group and polygon that carries current, with
    its share of the DC limit."""
    limits = technology["limits"]
    voltages = ring.solve()
    ends = defaultdict(list)
    elements = []
    for first, second, siemens, what in ring.edges:
        milliamperes = siemens * (voltages[first] - voltages[second]) * scale
        if what[0] == "via":
            number, group_index = what[1], what[2]
            cut, _, _, _, _, count, box = ring.cells[number].groups[group_index]
            box = ring.transforms[number] * box
            need_limit(cut, limits)
            elements.append((abs(milliamperes) / count / limits[cut], number, cut, abs(milliamperes) / count, "mA/cut",
                             f"{count} cuts at ({box.center().x:g}, {box.center().y:g})"))
        else:
            box = what[1]
        ends[first].append((milliamperes, box))
        ends[second].append((-milliamperes, box))
    for node, spots in ring.spots.items():
        ends[node].extend((-milliamperes * scale, box) for milliamperes, box in spots)
    for node, (number, layer, index) in enumerate(ring.nodes):
        if not any(abs(milliamperes) > 0 for milliamperes, _ in ends[node]):
            continue
        need_limit(layer, limits)
        found = cross_sections(ring.database, ring.shapes[node], ends[node])
        if found is None:
            print(f"FAULT {net}: {layer} of {ring.instances[number]['name']} carries current across no chord")
            verdicts.faults += 1
            continue
        density, width, milliamperes, where = found
        elements.append((density / limits[layer], number, layer, density, "mA/um",
                         f"{milliamperes:.3f} mA in {width:g} um at {where}"))
    return elements


def worst_by_layer(elements, layers):
    worst = {}
    for element in elements:
        if element[2] not in worst or element > worst[element[2]]:
            worst[element[2]] = element
    return [worst[layer] for layer in layers if layer in worst]


def bar(fraction, share):
    return "under" if fraction <= share else "OVER"


def cross_sections(database, shape, ends):
    """The worst current density across a polygon. Each place where current leaves it (a via group,
    a contact with a neighbour, a drain) is spread evenly over its extent, so the current through a
    cross-section is what leaves beyond it. Both directions are scanned, and the density is taken
    against the polygon's chord at the cross-section."""
    region = database.Region(shape.to_itype(0.001))
    box = shape.bbox()
    worst = None
    for along_x in (True, False):
        low, high = (box.left, box.right) if along_x else (box.bottom, box.top)
        spans = [((end.left, end.right) if along_x else (end.bottom, end.top), milliamperes) for milliamperes, end in ends]
        steps = {point.x if along_x else point.y for point in shape.each_point_hull()} | {low, high}
        for (start, stop), _ in spans:
            steps |= {start, stop}
        steps = sorted(step for step in steps if low <= step <= high)
        for first, second in zip(steps, steps[1:]):
            if second - first < 1e-6:
                continue
            position = int(round((first + second) / 2 * 1000))
            line = (database.Box(position, int(box.bottom * 1000) - 1, position + 1, int(box.top * 1000) + 1) if along_x
                    else database.Box(int(box.left * 1000) - 1, position, int(box.right * 1000) + 1, position + 1))
            chord = (region & database.Region(line)).area() / 1000.0
            if chord <= 0:
                continue
            for cut in (first + 1e-6, second - 1e-6):
                passing = abs(sum(milliamperes * (min(max((cut - start) / (stop - start), 0.0), 1.0) if stop > start
                                                  else float(start < cut)) for (start, stop), milliamperes in spans))
                if worst is None or passing / chord > worst[0]:
                    where = f"{'x' if along_x else 'y'} = {cut:.2f}"
                    worst = (passing / chord, chord, passing, where)
    return worst


def need_limit(layer, limits):
    if layer not in limits:
        fail(f"{layer} carries supply current and has no DCCURRENTDENSITY")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells, pads and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the pad ring's cells and bond pads")
    parser.add_argument("--layer-map", required=True, help="the kit's map of layer names to GDS layers")
    parser.add_argument("--tables", required=True, help="folder of NET.current.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=0.40, help="bar for the pad paths and the pad ring")
    parser.add_argument("--grid-share", type=float, default=0.32, help="bar for the grid's wires and vias")
    parser.add_argument("--via-reach", type=float, default=5.0, help="um from a via's nodes to its metal")
    parser.add_argument("--json", help="also write every judged figure to this file")
    parser.add_argument("--fewer-cuts", nargs=3, metavar=("CELL", "LAYER", "COUNT"),
                        help="judge CELL as if each of its via groups on LAYER had at most COUNT cuts")
    arguments = parser.parse_args()
    if arguments.json and os.path.exists(arguments.json):
        os.remove(arguments.json)

    try:
        import klayout.db as database
    except ImportError as error:
        fail(f"the klayout module is missing: {error}")

    technology, masters = read_lefs(arguments.lef)
    layers, kinds = technology["layers"], technology["kinds"]
    if not any(layer in technology["limits"] for layer in layers):
        fail(f"{arguments.lef[0]} gives no DCCURRENTDENSITY")
    first_metal = next(index for index, layer in enumerate(layers) if kinds[layer] == "ROUTING")
    stack = layers[first_metal:]
    if [kinds[layer] for layer in stack] != ["ROUTING", "CUT"] * (len(stack) // 2) + ["ROUTING"]:
        fail("the technology LEF's layers do not alternate between metal and cut from the first metal up")
    drawn, labels = read_layer_map(arguments.layer_map, stack)
    layouts = []
    for path in arguments.gds:
        layout = database.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
        layouts.append((path, layout))

    cache = {}

    def cell_layout(master, pin):
        if (master, pin) not in cache:
            cell = read_cell_layout(database, layouts, master, pin, stack, drawn, labels, masters[master]["size"])
            if arguments.fewer_cuts and arguments.fewer_cuts[0] == master:
                cell.groups = [group[:5] + (min(group[5], int(arguments.fewer_cuts[2])), group[6])
                               if group[0] == arguments.fewer_cuts[1] else group for group in cell.groups]
            cache[(master, pin)] = cell
            describe(cell, stack)
        return cache[(master, pin)]

    shapes, pins, placed, instances = read_def(arguments.def_file, arguments.nets, technology, masters)
    print("limits: " + ", ".join(f"{layer} {technology['limits'][layer]:g}" for layer in layers if layer in technology["limits"])
          + " (mA/um for wires, mA/cut for vias)")
    print(f"currents scaled by {arguments.scale:g}; the grid is held to {100 * arguments.grid_share:g}% of each limit, "
          f"the pad paths and the pad ring to {100 * arguments.share:g}%")
    if arguments.fewer_cuts:
        print(f"judging {arguments.fewer_cuts[0]} with at most {arguments.fewer_cuts[2]} cuts per {arguments.fewer_cuts[1]} group")

    verdicts = Verdicts()
    context = {"database": database, "cell": cell_layout, "masters": masters}
    summary = {"def": arguments.def_file, "tables": arguments.tables, "scale": arguments.scale, "share": arguments.share,
               "grid_share": arguments.grid_share, "fewer_cuts": arguments.fewer_cuts,
               "limits": {layer: technology["limits"][layer] for layer in layers if layer in technology["limits"]},
               "layers": layers, "nets": {}}
    for net in arguments.nets:
        result = measure(net, arguments, technology, shapes, pins, placed, instances, context)
        report(net, result, arguments, technology, verdicts, summary["nets"].setdefault(net, {}))

    # The file is written only once every net has been judged, so a crash leaves none.
    if arguments.json:
        summary.update(faults=verdicts.faults, result="FAIL" if verdicts.faults else "PASS")
        # The ring's figures come out of numpy as its own scalar types.
        written = json.dumps(summary, indent=1, default=lambda value: value.item())
        with open(arguments.json, "w") as stream:
            stream.write(written + "\n")

    if verdicts.faults:
        print(f"\nFAIL current density: {verdicts.faults} faults")
        sys.exit(1)
    print("\nPASS current density")


def describe(cell, stack):
    """What the layout gave for a pin: the narrowest widths of the polygons that current can pass
    through, and the cut counts of the via groups."""
    parts = []
    for layer in stack:
        widths = sorted(cell.widths[key] for key in cell.carriers if key[0] == layer)
        counts = sorted(group[5] for group in cell.groups if group[0] == layer)
        if len(widths) == 1:
            parts.append(f"{layer} {widths[0]:g} um")
        elif widths:
            parts.append(f"{layer} {len(widths)} polygons {widths[0]:g} to {widths[-1]:g} um")
        if len(counts) == 1:
            parts.append(f"{layer} {counts[0]} cuts")
        elif counts:
            parts.append(f"{layer} {len(counts)} groups of {counts[0]} to {counts[-1]} cuts ({sum(counts)})")
    print(f"layout {cell.master} {cell.pin}: " + ", ".join(parts))


if __name__ == "__main__":
    main()
