#!/usr/bin/env python3
import argparse
import csv
import json
import os
import sys
import textwrap
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import current_density as density
import ir_rails as rails

fail = density.fail


# INPUTS

def read_workload(report, activity_log):
    """What the currents come from: the power check's run and the workload bench's own figures."""
    try:
        with open(report) as stream:
            power = json.load(stream)["checks"]["power"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no power check in {report}: {error}")
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    if len(total) != 1 or "case=" not in total[0]:
        fail(f"the power check in {report} names no run case")
    figures = {name: entry.get("value") for name, entry in power.get("figures", {}).items()}
    for name in ("power_mw", "macro_power_mw", "pad_power_mw", "clock_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"the power check in {report} has no figure {name}")

    clocks, seed_cycles = {}, None
    try:
        with open(activity_log) as stream:
            for line in stream:
                words = line.split()
                if words[:2] == ["FIGURE", "seed_cycles"]:
                    seed_cycles = int(words[2])
                elif words[:2] == ["SIGNOFF", "clock"] and len(words) == 5:
                    clocks[words[2]] = (float(words[3]), int(words[4]))
    except (OSError, ValueError) as error:
        fail(f"cannot read the workload run's log {activity_log}: {error}")
    if seed_cycles is None or "clk_core" not in clocks:
        fail(f"{activity_log} gives no seed_cycles figure or no clk_core count")
    return {"total": total[0], "figures": figures, "notes": power.get("notes", []), "clocks": clocks,
            "seed_cycles": seed_cycles}


def read_instance_power(path):
    watts = {}
    try:
        with open(path) as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            if not reader.fieldnames or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
                fail(f"{path} is not a table of instance power")
            for row in reader:
                watts[row["instance"]] = (row["cell"], float(row["total_w"]))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not watts:
        fail(f"{path} lists no instance")
    return watts


# PLACES

class Floor:
    """Names the place of a point: a pad, a bond pad, a macro, the core or its margin."""

    def __init__(self, instances):
        self.boxes = {name: box for name, _, _, box in instances}
        self.kind = {name: kind for name, _, kind, _ in instances}
        self.pads = [item for item in instances if item[2] in ("PAD", "COVER")]
        self.macros = [item for item in instances if item[2] == "BLOCK"]
        core = [box for _, _, kind, box in instances if kind == "CORE"]
        if not core or not self.macros or not self.pads:
            fail("the DEF lacks core cells, macros or pads")
        self.core = (min(box[0] for box in core), min(box[1] for box in core),
                     max(box[2] for box in core), max(box[3] for box in core))
        self.pad_bins = density.index_boxes(self.pads, lambda item: item[3])
        self.macro_bins = density.index_boxes(self.macros, lambda item: item[3])
        everything = [box for _, _, _, box in instances]
        self.die = (min(box[0] for box in everything), min(box[1] for box in everything),
                    max(box[2] for box in everything), max(box[3] for box in everything))

    def pad_at(self, x, y):
        for name, _, kind, box in density.found_at(self.pad_bins, x, y):
            if density.inside(box, x, y):
                return name, kind
        return None, None

    def macro_at(self, x, y):
        for name, _, _, box in density.found_at(self.macro_bins, x, y):
            if density.inside(box, x, y):
                return name
        return None

    def side(self, box):
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        gaps = {"west": middle[0] - self.die[0], "east": self.die[2] - middle[0],
                "south": middle[1] - self.die[1], "north": self.die[3] - middle[1]}
        return min(gaps, key=gaps.get)

    def describe(self, x, y):
        """The place's name, and whether a macro's abstract view decides the figure."""
        pad, _ = self.pad_at(x, y)
        if pad:
            return f"pad ring, {pad}", False
        macro = self.macro_at(x, y)
        if macro:
            return f"over {macro}", True
        core = self.core
        if core[0] <= x <= core[2] and core[1] <= y <= core[3]:
            return "core", False
        return "core ring", False


# PAD CONNECTIONS

def pad_connections(net, table, shapes, floor, scale):
    """The current each bond pad feeds into its pad, and the current that crosses from the pad ring
    into the core ring, by side."""
    bond_pads = {kind[4:] for boxes in shapes[net].values() for kind, _ in boxes
                 if kind.startswith("pad ") and floor.kind.get(kind[4:]) == "COVER"}
    if not bond_pads:
        fail(f"no bond pad is joined to {net} in the DEF")
    pad_of = {}
    for bond in bond_pads:
        box = floor.boxes[bond]
        touching = [name for name, _, kind, other in floor.pads if kind == "PAD"
                    and other[0] <= box[2] + 1 and box[0] <= other[2] + 1
                    and other[1] <= box[3] + 1 and box[1] <= other[3] + 1]
        if len(touching) != 1:
            fail(f"bond pad {bond} touches {len(touching)} pads")
        pad_of[bond] = touching[0]
    wire_bins = {layer: density.index_boxes(boxes, lambda item: item[1]) for layer, boxes in shapes[net].items()}

    feeds = {bond: {"milliamperes": 0.0, "worst": None} for bond in bond_pads}
    joins = defaultdict(lambda: {"milliamperes": 0.0, "segments": 0, "worst": None})
    with open(table) as stream:
        reader = csv.reader(stream)
        next(reader)
        for row in reader:
            layer0, layer1 = row[0], row[3]
            x0, y0, x1, y1, amperes = (float(row[index]) for index in (1, 2, 4, 5, 6))
            milliamperes = abs(amperes) * 1e3 * scale
            (pad0, kind0), (pad1, kind1) = floor.pad_at(x0, y0), floor.pad_at(x1, y1)
            found = density.wire_width(wire_bins.get(layer0, {}), x0, y0, x1, y1) if layer0 == layer1 else None

            if (kind0 == "COVER") != (kind1 == "COVER"):
                bond = pad0 if kind0 == "COVER" else pad1
                if bond in feeds:
                    feed = feeds[bond]
                    feed["milliamperes"] += milliamperes
                    if found and (feed["worst"] is None or milliamperes / found[0] > feed["worst"][0]):
                        feed["worst"] = (milliamperes / found[0], milliamperes, found[0], layer0)
                continue

            if (pad0 is None) != (pad1 is None) and "COVER" not in (kind0, kind1):
                side = floor.side(floor.boxes[pad0 or pad1])
                join = joins[side]
                join["milliamperes"] += milliamperes
                join["segments"] += 1
                if found and (join["worst"] is None or milliamperes / found[0] > join["worst"][0]):
                    join["worst"] = (milliamperes / found[0], milliamperes, found[0], layer0, (x0, y0, x1, y1))
    for bond, feed in feeds.items():
        if feed["worst"] is None:
            fail(f"no segment of the {net} current table joins bond pad {bond} to its pad")
    if not joins:
        fail(f"no {net} current crosses from the pad ring into the core ring")
    return pad_of, feeds, dict(joins)


# REPORT

def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False) + [""]


def number(value, digits=3):
    return f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells, pads and macros")
    parser.add_argument("--tables", required=True, help="sign-off's ir folder, with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--instance-power", required=True, help="the power check's instances.tsv")
    parser.add_argument("--activity-log", required=True, help="the log of the workload run that gave the activity")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--supply", type=float, required=True, help="volts on the power rail in that run")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=0.40)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--via-reach", type=float, default=10.0)
    parser.add_argument("--commit", required=True, help="commit of the layout")
    parser.add_argument("--target", default="make power-integrity")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    nets = [arguments.power, arguments.ground]

    # LAYOUT AND RUN
    workload = read_workload(arguments.report, arguments.activity_log)
    watts = read_instance_power(arguments.instance_power)
    sources, ir_check = rails.read_sources(arguments.report, nets)
    layers, kinds, limits, lef_vias, masters = density.read_lefs(arguments.lef)
    if not any(layer in limits for layer in layers):
        fail(f"{arguments.lef[0]} gives no DCCURRENTDENSITY")
    shapes, placed, cells, instances = density.read_def(arguments.def_file, nets, kinds, lef_vias, masters)
    floor = Floor(instances)
    cell_bins = density.index_boxes(cells, lambda box: box)
    first_metal = next(layer for layer in layers if kinds[layer] == "ROUTING")
    scale, share = arguments.scale, arguments.share

    # CURRENT DENSITY
    findings = []
    faults = []
    notes = []
    for net in nets:
        current_table = f"{arguments.tables}/{net}.current.csv"
        result = density.measure(net, current_table, shapes, placed, cell_bins, layers, kinds, limits, first_metal,
                                 scale, arguments.via_reach)
        if result["unread"]:
            fail(f"{len(result['unread'])} segments of {current_table} lie on no wire, via or pad of the DEF")
        notes.append((net, result))
        for layer in layers:
            if layer in result["worst_wire"]:
                value, width, milliamperes, kind, (x0, y0, x1, y1) = result["worst_wire"][layer]
                place, estimate = floor.describe((x0 + x1) / 2, (y0 + y1) / 2)
                where = f"{place}, ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {width:g} um wide"
                findings.append((net, layer, "wire", where, milliamperes, value, "mA/um", estimate))
            if layer in result["worst_via"]:
                value, count, name, x, y = result["worst_via"][layer]
                place, estimate = floor.describe(x, y)
                where = f"{place}, ({x:g}, {y:g}), {count} cuts of {name}"
                findings.append((net, layer, "via", where, value * count, value, "mA/cut", estimate))

    rows = []
    for net, layer, kind, where, milliamperes, value, unit, estimate in findings:
        allowed = limits[layer] * share
        percent = 100 * value / allowed
        if percent > 100:
            faults.append(f"{net} {layer} {kind} at {percent:.1f}% of the derated limit")
        mark = " (estimate)" if estimate else ""
        rows.append([net, f"{layer} {kind}", where, number(milliamperes), f"{value:.4f} {unit}",
                     f"{allowed:.3f}", f"{percent:.1f}{mark}"])

    # PADS
    pad_rows, join_rows, feeds_by_net = [], [], {}
    for net in nets:
        pad_of, feeds, joins = pad_connections(net, f"{arguments.tables}/{net}.current.csv", shapes, floor, scale)
        feeds_by_net[net] = (pad_of, feeds)
        for bond in sorted(feeds, key=lambda name: pad_of[name]):
            value, milliamperes, width, layer = feeds[bond]["worst"]
            allowed = limits[layer] * share
            percent = 100 * value / allowed
            if percent > 100:
                faults.append(f"{net} feed of {pad_of[bond]} at {percent:.1f}% of the derated limit")
            pad_rows.append([net, pad_of[bond], floor.side(floor.boxes[pad_of[bond]]), number(feeds[bond]["milliamperes"]),
                             f"{layer}, {width:g} um", f"{value:.4f}", f"{allowed:.3f}", f"{percent:.1f}"])
        for side in ("west", "east", "south", "north"):
            join = joins.get(side)
            if join is None:
                join_rows.append([net, side, "0", "0", "none", "none", "0"])
                continue
            value, milliamperes, width, layer, (x0, y0, x1, y1) = join["worst"]
            allowed = limits[layer] * share
            percent = 100 * value / allowed
            if percent > 100:
                faults.append(f"{net} {side} join at {percent:.1f}% of the derated limit")
            join_rows.append([net, side, str(join["segments"]), number(join["milliamperes"]),
                              f"{layer} at ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {width:g} um wide",
                              f"{value:.4f} mA/um, {milliamperes:.3f} mA", f"{100 * value / allowed:.1f}"])

    # IR DROP
    limit_mv = arguments.supply * arguments.limit_pct * 10
    ir_rows, feed_rows = [], []
    for net in nets:
        pins = rails.read_drops(f"{arguments.tables}/{net}.voltage.csv", net, net == arguments.power, arguments.supply)
        worst = max(pins, key=lambda pin: pin[0])
        powered = [pin for pin in pins if watts.get(pin[1]["Instance"].replace("\\", ""), ("", 0.0))[1] > 0.0
                   and floor.kind.get(pin[1]["Instance"]) != "BLOCK"]
        macro_pins = [pin for pin in pins if floor.kind.get(pin[1]["Instance"]) == "BLOCK"]
        if not powered or not macro_pins:
            fail(f"the {net} voltage table has no powered cell or no macro pin")
        for label, (drop, row), estimate in (("worst pin", worst, floor.kind.get(worst[1]["Instance"]) == "BLOCK"),
                                             ("worst powered cell", max(powered, key=lambda pin: pin[0]), False),
                                             ("worst macro pin", max(macro_pins, key=lambda pin: pin[0]), True)):
            name = row["Instance"].replace("\\", "")
            cell = watts.get(name, (floor.kind.get(row["Instance"], ""), 0.0))[0]
            scaled = drop * scale * 1e3
            percent = scaled / (arguments.supply * 10)
            if scaled > limit_mv:
                faults.append(f"{net} {label} drops {scaled:.2f} mV")
            ir_rows.append([net, label, f"``{name}/{row['Terminal']}`` ({cell})",
                            f"({float(row['X location']):g}, {float(row['Y location']):g})", number(drop * 1e3, 2),
                            number(scaled, 2), f"{percent:.2f}" + (" (estimate)" if estimate else "")])

        x, y = float(worst[1]["X location"]), float(worst[1]["Y location"])
        pad_of, feeds = feeds_by_net[net]
        for bond in sorted(feeds, key=lambda name: feeds[name]["milliamperes"], reverse=True):
            box = floor.boxes[pad_of[bond]]
            distance = abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
            feed_rows.append([net, pad_of[bond], floor.side(box), number(feeds[bond]["milliamperes"]),
                              f"{100 * feeds[bond]['milliamperes'] / sum(feed['milliamperes'] for feed in feeds.values()):.0f}",
                              f"{distance:.0f}"])

    # WRITE
    figures = workload["figures"]
    clock_period, clock_cycles = workload["clocks"]["clk_core"]
    spi = workload["clocks"].get("spi_sclk")
    limits_text = ", ".join(f"{layer} {limits[layer]:g}" for layer in layers if layer in limits)
    lines = ["===============", "Power integrity", "===============", ""]
    lines += paragraph(
        f"This record is generated by ``{arguments.target}`` (``checks/power_integrity.py``) and is not edited by "
        f"hand. It reads the layout of commit {arguments.commit} (``{arguments.def_file}``) and the power and ir "
        f"checks of the sign-off run on it (``{arguments.tables}``, ``{arguments.report}``).")
    lines += ["Workload", "========", ""]
    lines += paragraph(
        f"The currents are those of sign-off's power check ({workload['total']}). Its activity comes from the "
        f"testbench's sustained workload run, back-to-back power-virus events (16 clusters in every layer, one "
        f"accept per pair), which printed ``FIGURE seed_cycles {workload['seed_cycles']}``. The power is "
        f"averaged over {figures['workload_ns'] / 1e3:.1f} us of it ({clock_period:g} ns ``clk_core`` period).")
    bullets = [
        f"Total {figures['power_mw']:.2f} mW, of which clock {figures['clock_power_mw']:.2f} mW, SRAM macros "
        f"{figures['macro_power_mw']:.2f} mW and pads {figures['pad_power_mw']:.2f} mW.",
        f"Every current and drop below is the run's figure times {scale:g}.",
        ("The power is that of the steady seeding phase, between the third and the last trigger pulse, as "
         "the window note below gives."
         if any("counted from" in note for note in workload["notes"]) else
         "The power is the mean over the whole run, which also holds the reset and the SPI configuration"
         + (f" (``spi_sclk`` ran {spi[1]} cycles, {spi[0] * spi[1] / 1e3:.1f} us)." if spi else ".")
         + " The seeding phase alone was not measured, and it may draw more than this mean."),
    ]
    bullets += [f"Sign-off's power check says \"{note}\"." for note in workload["notes"]]
    bullets += [f"Sign-off's ir check says \"{note}\"." for note in ir_check.get("notes", []) if not note.startswith("static")]
    bullets.append(
        "The SRAM power comes from the kit's slow-corner Liberty, whose access energies are single values, and "
        "the grid solver sees each macro only through its LEF abstract (one node per supply pin). A figure at a "
        "macro's pins or over a macro is marked as an estimate.")
    for bullet in bullets:
        lines += textwrap.wrap(bullet, 100, initial_indent="* ", subsequent_indent="  ", break_on_hyphens=False)
    lines += ["", "Grid wires and vias", "===================", ""]
    lines += paragraph(
        f"The DC limits are the technology LEF's ({limits_text}, in mA/um for wires and mA/cut for vias), "
        f"derated to {100 * share:g}% for a 125 C junction over a 15-year orbit. The table gives the worst wire and the worst via of "
        "each layer and net. The current is the segment's for a wire and the whole via's for a via.")
    lines += table(["Net", "Layer", "Place", "Current (mA)", "Density", "Derated limit", "% of derated limit"], rows)
    bullets = []
    for net, result in notes:
        bullets.append(f"{net}: {result['rows']} segments read, and {result['vias']} vias of the DEF carry current. "
                       f"{result['cell_rows']} segments on the pins of cells and macros are their own metal and are "
                       f"not judged (at most {result['cell_most']:.3f} mA).")
        if result["pad_vias"]:
            bullets.append(f"{net}: {result['pad_vias']} vias inside the pads' pin stacks have no cut count in "
                           "the LEF and are not judged.")
    for bullet in bullets:
        lines += textwrap.wrap(bullet, 100, initial_indent="* ", subsequent_indent="  ", break_on_hyphens=False)
    lines += ["", "Pad connections", "===============", ""]
    lines += paragraph(
        "Each supply pad takes its current from its bond pad. The table gives that feed, judged over the bond "
        "pad's width on the layer of the feed.")
    lines += table(["Net", "Pad", "Edge", "Current (mA)", "Layer, width", "Density (mA/um)", "Derated limit",
                    "% of derated limit"], pad_rows)
    worst_pad = max(pad_rows, key=lambda row: float(row[7]))
    joined = sorted({row[1] for row in join_rows if row[2] != "0"})
    lines += paragraph(
        f"The worst pad connection is ``{worst_pad[1]}`` ({worst_pad[0]}) at {worst_pad[7]}% of its derated "
        "limit. Current then runs in the pad ring's own rails and crosses into the core ring where the two are "
        f"joined, which is on the {' and '.join(joined)} edges only. The table gives the current across those "
        "joins by edge, and the worst joining segment.")
    lines += table(["Net", "Edge", "Segments", "Current (mA)", "Worst segment", "Its load",
                    "% of derated limit"], join_rows)
    lines += ["Static IR drop", "==============", ""]
    lines += paragraph(
        f"The limit is {arguments.limit_pct:g}% of {arguments.supply:g} V ({limit_mv:.1f} mV) per rail at "
        f"{scale:g} times the power. Sign-off fed each rail at its pads ({'; '.join(sources[net] for net in nets)}). "
        "Filler and tap cells have pins but no power, so the worst powered cell is given besides the worst pin.")
    lines += table(["Net", "Point", "Instance", "Place (um)", "Drop at 1 x (mV)", f"Drop at {scale:g} x (mV)",
                    "% of supply"], ir_rows)
    lines += paragraph(
        "Every pad of a rail feeds the whole grid. The table gives each pad's share of its rail's current and "
        "its distance from the rail's worst pin, along x and y.")
    lines += table(["Net", "Pad", "Edge", f"Current at {scale:g} x (mA)", "Share (%)", "Distance (um)"], feed_rows)
    lines += ["Result", "======", ""]
    if faults:
        lines += ["Over the limit:", ""] + [f"* {fault}" for fault in faults] + [""]
    else:
        lines += paragraph(f"Every figure above is within its limit at {scale:g} times the workload's power.")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    print(f"wrote {arguments.output}")
    for fault in faults:
        print(f"OVER {fault}")
    if faults:
        print(f"FAIL power integrity: {len(faults)} figures over their limits")
        sys.exit(1)
    print("PASS power integrity")


if __name__ == "__main__":
    main()
