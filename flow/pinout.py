#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = ["south", "east", "north", "west"]

# TEST MODE ROLES
# From the top level and its clock, reset and scan output selects: test_mode puts every clock
# domain on clk_core and every reset on rst_n, and four output selects put the scan chain ends on
# the trigger and SPI outputs.
ROLES = {
    "clk_core": "Scan clock. Every clock domain runs on it in test mode.",
    "rst_n": "Asynchronous reset, straight to every register in test mode.",
    "test_mode": "Held at 1 for scan and at 0 in operation.",
    "scan_en": "Shift (1) or capture (0).",
    "hit_x0_data[0]": "Scan input of chain 0.",
    "hit_x2_data[0]": "Scan input of chain 1.",
    "hit_y0_data[0]": "Scan input of chain 2.",
    "hit_y2_data[0]": "Scan input of chain 3.",
    "trig_data[0]": "Scan output of chain 0.",
    "trig_data[1]": "Scan output of chain 1.",
    "trig_req": "Scan output of chain 2.",
    "spi_miso": "Scan output of chain 3, driven throughout test mode.",
    "trig_clk": "Forwards clk_core.",
    "spi_sclk": "Unused, its domain runs on clk_core.",
    "spi_cs_n": "Captured input.",
    "spi_mosi": "Captured input.",
}
for view in "xy":
    for layer in range(4):
        ROLES[f"hit_{view}{layer}_clk"] = "Unused, its link runs on clk_core."
        for bit in range(2):
            ROLES.setdefault(f"hit_{view}{layer}_data[{bit}]", "Captured input.")

SUPPLY_TYPES = {"VDD": "core supply", "VSS": "core supply", "IOVDD": "I/O supply", "IOVSS": "I/O supply"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
COLUMNS = ["Pad", "Edge", "Order", "Instance", "Cell", "Signal", "Dir", "Type", "Bond x (um)",
           "Bond y (um)", "Test mode"]
WIDTHS = "4 6 5 16 13 11 5 8 7 7 18"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# DEF
def read_def(path):
    """Die, pad and bond pad placements and the port shapes of a DEF, in um."""
    die = None
    units = None
    components = {}
    pins = {}
    section = None
    pin = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match and re.match(r"sg13g2_IOPad|bondpad_|sg13g2_Corner", words[2]):
                    components[words[1]] = (words[2], int(match[1]) / units, int(match[2]) / units, match[3])
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"direction": None, "use": "SIGNAL", "ports": []}
                    pins[words[1]] = pin
                    pin["direction"] = re.search(r"DIRECTION (\w+)", line)[1]
                    use = re.search(r"USE (\w+)", line)
                    if use:
                        pin["use"] = use[1]
                elif words[:2] == ["+", "LAYER"]:
                    box = [int(value) / units for value in re.findall(r"-?\d+", line.split("(", 1)[1])]
                    pin["ports"].append({"layer": words[2], "box": box})
                elif words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                    pin["ports"][-1]["at"] = [int(value) / units for value in re.findall(r"-?\d+", line.split("(", 1)[1])]
    if die is None or len(die) != 4:
        fail(f"no die area in {path}")
    return die, components, pins


def read_bond_lef(path):
    """Name, size and top layer of the bond pad."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    name = re.search(r"MACRO (\S+)", text)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    pin = re.search(r"PIN \S+(.*?)END \S+", text, re.S)
    if not (name and size and pin):
        fail(f"no macro, size or pin in {path}")
    layers = re.findall(r"LAYER (\S+) ;", pin[1])
    return name[1], float(size[1]), float(size[2]), layers[-1]


# PADS
def pad_table(def_path, lef_path):
    die, components, pins = read_def(def_path)
    bond_name, bond_width, bond_height, top_layer = read_bond_lef(lef_path)
    x_min, y_min, x_max, y_max = die

    # Ports by the centre of each of their shapes.
    port_at = {}
    for name, pin in pins.items():
        for port in pin["ports"]:
            if "at" not in port:
                fail(f"port {name} has an unplaced shape")
            left, bottom, right, top = port["box"]
            centre = (round(port["at"][0] + (left + right) / 2, 3), round(port["at"][1] + (bottom + top) / 2, 3))
            if centre in port_at:
                fail(f"ports {port_at[centre]} and {name} share the centre {centre}")
            port_at[centre] = name

    pads = []
    for instance, (cell, x, y, _) in sorted(components.items()):
        if not cell.startswith("sg13g2_IOPad"):
            continue
        bond = components.get(f"IO_BOND_{instance}")
        if bond is None or bond[0] != bond_name:
            fail(f"pad {instance} has no {bond_name}")
        centre = (round(bond[1] + bond_width / 2, 3), round(bond[2] + bond_height / 2, 3))
        signal = port_at.pop(centre, None)
        if signal is None:
            fail(f"no port on the bond pad of {instance} at {centre}")
        pin = pins[signal]
        if pin["use"] == "SIGNAL":
            kind = "signal"
            direction = DIRECTIONS[pin["direction"]]
            if cell == "sg13g2_IOPadTriOut16mA":
                direction = "tri"
        else:
            kind = SUPPLY_TYPES.get(signal)
            if kind is None:
                fail(f"supply port {signal} is neither a core nor an I/O supply")
            direction = "supply"
        distances = {"south": centre[1] - y_min, "north": y_max - centre[1], "west": centre[0] - x_min,
                     "east": x_max - centre[0]}
        edge = min(distances, key=distances.get)
        role = ROLES.get(signal, "none") if kind == "signal" else "none"
        pads.append({"instance": instance, "cell": cell, "signal": signal, "direction": direction, "type": kind,
                     "edge": edge, "x": centre[0], "y": centre[1], "role": role})
    if port_at:
        fail(f"ports without a pad: {sorted(set(port_at.values()))}")

    # Order on each edge is west to east or south to north. Pads are numbered anticlockwise from
    # the south-west corner.
    numbered = []
    for edge in EDGES:
        members = sorted((pad for pad in pads if pad["edge"] == edge),
                         key=lambda pad: pad["x"] if edge in ("south", "north") else pad["y"])
        for order, pad in enumerate(members, 1):
            pad["order"] = order
        numbered += members if edge in ("south", "east") else members[::-1]
    for number, pad in enumerate(numbered, 1):
        pad["number"] = number

    pitches = []
    for edge in EDGES:
        members = [pad for pad in numbered if pad["edge"] == edge]
        for first, second in zip(members, members[1:]):
            pitches.append(abs(first["x"] - second["x"]) + abs(first["y"] - second["y"]))
    edge_distance = min(min(pad["y"] - y_min, y_max - pad["y"], pad["x"] - x_min, x_max - pad["x"]) for pad in pads)
    facts = {"margin": edge_distance - bond_width / 2, "die": die, "bond": (bond_name, bond_width, bond_height, top_layer), "pitch": min(pitches),
             "corners": sum(1 for cell, *_ in components.values() if cell == "sg13g2_Corner")}
    return numbered, facts


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def row_cells(pad):
    return [str(pad["number"]), pad["edge"], str(pad["order"]), f"``{pad['instance']}``", f"``{pad['cell']}``",
            f"``{pad['signal']}``", pad["direction"], pad["type"], number(pad["x"]), number(pad["y"]), pad["role"]]


# DOCUMENT
def write_document(pads, facts, def_path):
    x_min, y_min, x_max, y_max = facts["die"]
    bond_name, bond_width, bond_height, top_layer = facts["bond"]
    counts = {edge: sum(1 for pad in pads if pad["edge"] == edge) for edge in EDGES}
    kinds = {kind: sum(1 for pad in pads if pad["type"] == kind) for kind in ("signal", "core supply", "I/O supply")}
    lines = [
        "================",
        "Bluff-TST pinout",
        "================",
        "",
        "..",
        "   Generated by make pinout (flow/pinout.py) from the final DEF. Do not edit.",
        "",
        f"Bluff-TST is a wire-bonded die with {len(pads)} pads in one ring, {kinds['signal']} for signals,",
        f"{kinds['core supply']} for the core supply and {kinds['I/O supply']} for the I/O supply. Each pad has "
        f"its own {number(bond_width)} x {number(bond_height)} um bond",
        "pad between the pad cell and the seal ring. This note gives the bond pad of every pad for the",
        f"package and the bonding diagram. It was generated from {def_path} by ``make pinout``",
        "and is compared with that DEF by ``make pinout-check``.",
        "",
        "",
        "Die",
        "===",
        "",
        "Coordinates are in um with the origin at the lower left corner of the die, as seen from above",
        "with the pads facing up. North is the top edge.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 40 60",
        "",
        "   * - Item",
        "     - Value",
        "   * - Die outline",
        f"     - ({number(x_min)}, {number(y_min)}) to ({number(x_max)}, {number(y_max)}), "
        f"{number(x_max - x_min)} x {number(y_max - y_min)} um",
        "   * - Seal ring",
        f"     - The kit's seal ring, in the outer {number(facts['margin'])} um of the die outside every bond pad",
        "   * - Bond pad",
        f"     - ``{bond_name}``, {number(bond_width)} x {number(bond_height)} um, opening on {top_layer}",
        "   * - Bond pad centres from the die edge",
        f"     - {number(facts['margin'] + bond_width / 2)} um",
        "   * - Smallest bond pad pitch",
        f"     - {number(facts['pitch'])} um, centre to centre on one edge",
        "   * - Pads per edge",
        f"     - south {counts['south']}, east {counts['east']}, north {counts['north']}, west {counts['west']}",
        "   * - Corner cells",
        f"     - {facts['corners']}, ``sg13g2_Corner``",
        "",
        "",
        "Pads",
        "====",
        "",
        "Pads are numbered anticlockwise from the south-west corner. The order on an edge runs west to",
        "east on the south and north edges and south to north on the east and west edges. The bond pad",
        "centre is given in die coordinates. The supply pads of one net form one port of the layout, with",
        "a shape on each of their bond pads.",
        "",
        "The last column gives the use of each port in scan test, with ``test_mode`` at 1. Four scan",
        "chains then shift in on hit data pads and out on the trigger and SPI outputs.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        f"   :widths: {WIDTHS}",
        "",
    ]
    for cells in [COLUMNS] + [row_cells(pad) for pad in pads]:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return "\n".join(lines) + "\n"


# CHECK
def read_rows(text):
    """Rows of the pad table in a document, as lists of cells."""
    rows = []
    in_pads = False
    for line in text.splitlines():
        if line == "Pads":
            in_pads = True
        if not in_pads:
            continue
        if line.startswith("   * - "):
            rows.append([line[7:]])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:])
    return rows


def check(document, expected):
    faults = []
    found_rows = {row[3]: row for row in read_rows(document)[1:] if len(row) > 3}
    wanted_rows = {row[3]: row for row in read_rows(expected)[1:]}
    for instance, wanted in wanted_rows.items():
        found = found_rows.pop(instance, None)
        if found is None:
            faults.append(f"pad {instance} is missing from the table")
            continue
        if len(found) != len(COLUMNS):
            faults.append(f"pad {instance} has {len(found)} columns, not {len(COLUMNS)}")
            continue
        for column, wanted_cell, found_cell in zip(COLUMNS, wanted, found):
            if wanted_cell != found_cell:
                faults.append(f"pad {instance}: {column} is {found_cell} in the table and {wanted_cell} in the DEF")
    for instance in found_rows:
        faults.append(f"pad {instance} is in the table but not in the DEF")
    if not faults:
        for index, (wanted, found) in enumerate(zip(expected.splitlines(), document.splitlines()), 1):
            if wanted != found:
                faults.append(f"line {index} reads '{found}', the DEF gives '{wanted}'")
        if len(expected.splitlines()) != len(document.splitlines()):
            faults.append(f"the table has {len(document.splitlines())} lines, the DEF gives {len(expected.splitlines())}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Pinout and bonding table from the final DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--bond-lef", required=True)
    parser.add_argument("--output", required=True, help="document to write, or to compare with --check")
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    pads, facts = pad_table(arguments.def_path, arguments.bond_lef)
    expected = write_document(pads, facts, arguments.def_path)
    if not arguments.check:
        with open(arguments.output, "w") as stream:
            stream.write(expected)
        print(f"wrote {arguments.output}: {len(pads)} pads")
        return

    try:
        with open(arguments.output) as stream:
            document = stream.read()
    except OSError as error:
        fail(f"cannot read {arguments.output}: {error}")
    faults = check(document, expected)
    for fault in faults[:40]:
        print(f"FAULT {fault}")
    print(f"pads {len(pads)} in the DEF, {len(read_rows(document)[1:])} in the table")
    if faults:
        fail(f"{arguments.output} differs from {arguments.def_path} in {len(faults)} places")
    print(f"PASS {arguments.output} matches {arguments.def_path}: {len(pads)} pads")


if __name__ == "__main__":
    main()
