#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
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

    def __init__(self, instances, masters):
        self.boxes = {instance["name"]: instance["box"] for instance in instances}
        self.kind = {instance["name"]: masters[instance["master"]]["class"][0] for instance in instances}
        self.pads = [(name, self.kind[name], box) for name, box in self.boxes.items() if self.kind[name] in ("PAD", "COVER")]
        self.macros = [(name, box) for name, box in self.boxes.items() if self.kind[name] == "BLOCK"]
        core = [box for name, box in self.boxes.items() if self.kind[name] == "CORE"]
        if not core or not self.macros or not self.pads:
            fail("the DEF lacks core cells, macros or pads")
        self.core = (min(box[0] for box in core), min(box[1] for box in core),
                     max(box[2] for box in core), max(box[3] for box in core))
        self.pad_bins = density.index_boxes(self.pads, lambda item: item[2])
        self.macro_bins = density.index_boxes(self.macros, lambda item: item[1])
        everything = list(self.boxes.values())
        self.die = (min(box[0] for box in everything), min(box[1] for box in everything),
                    max(box[2] for box in everything), max(box[3] for box in everything))

    def pad_at(self, x, y):
        for name, kind, box in density.found_at(self.pad_bins, x, y):
            if density.inside(box, x, y):
                return name
        return None

    def macro_at(self, x, y):
        for name, box in density.found_at(self.macro_bins, x, y):
            if density.inside(box, x, y):
                return name
        return None

    def side(self, name):
        if name not in self.boxes:
            fail(f"the density figures name {name}, which the DEF has not")
        box = self.boxes[name]
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        gaps = {"west": middle[0] - self.die[0], "east": self.die[2] - middle[0],
                "south": middle[1] - self.die[1], "north": self.die[3] - middle[1]}
        return min(gaps, key=gaps.get)

    def describe(self, x, y):
        """The place's name, and whether a macro's abstract view decides the figure."""
        pad = self.pad_at(x, y)
        if pad:
            return f"pad ring, {pad}", False
        macro = self.macro_at(x, y)
        if macro:
            return f"over {macro}", True
        core = self.core
        if core[0] <= x <= core[2] and core[1] <= y <= core[3]:
            return "core", False
        return "core ring", False


# DENSITY FIGURES

def read_density(path, def_file, tables, nets, scale):
    """The current-density check's figures, which must be of this layout and sign-off run."""
    try:
        with open(path) as stream:
            figures = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"no figures of the current-density check: {error}")
    for key, given in (("def", def_file), ("tables", tables)):
        if os.path.realpath(figures.get(key, "")) != os.path.realpath(given):
            fail(f"{path} was made from {figures.get(key)}, not {given}")
    if figures.get("scale") != scale:
        fail(f"{path} scales the currents by {figures.get('scale')}, not {scale:g}")
    if figures.get("result") not in ("PASS", "FAIL") or not isinstance(figures.get("faults"), int):
        fail(f"{path} gives no verdict")
    for net in nets:
        judged = figures.get("nets", {}).get(net)
        if not judged or not {"grid", "pads", "ring"} <= set(judged):
            fail(f"{path} has no figures for {net}")
        if not judged["pads"] or not judged["grid"]["wires"] or not judged["grid"]["vias"]:
            fail(f"{path} gives no supply pad, grid wire or grid via on {net}")
    return figures


def percent_text(item):
    return f"{item['percent']:.1f}" + (" OVER" if item["over"] else "")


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
    parser.add_argument("--density", required=True, help="the figures written by current_density.py --json")
    parser.add_argument("--tables", required=True, help="sign-off's ir folder, with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--instance-power", required=True, help="the power check's instances.tsv")
    parser.add_argument("--activity-log", required=True, help="the log of the workload run that gave the activity")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--supply", type=float, required=True, help="volts on the power rail in that run")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--pad-share-min", type=float, default=0.10,
                        help="least share of its rail's current that every supply pad must carry")
    parser.add_argument("--grade", required=True, help="name of the configuration whose sign-off run is judged")
    parser.add_argument("--other-grade", action="append", default=[], metavar="NAME=FOLDER",
                        help="another configuration's sign-off folder, whose power is listed and must not be higher")
    parser.add_argument("--commit", required=True, help="commit of the layout")
    parser.add_argument("--target", default="make power-integrity")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    nets = [arguments.power, arguments.ground]
    scale = arguments.scale

    # LAYOUT AND RUN
    workload = read_workload(arguments.report, arguments.activity_log)
    grades = [(arguments.grade, workload)]
    for entry in arguments.other_grade:
        name, _, folder = entry.partition("=")
        if not name or not folder:
            fail(f"--other-grade {entry} is not NAME=FOLDER")
        grades.append((name, read_workload(f"{folder}/report.json", f"{folder}/activity/run.log")))
    watts = read_instance_power(arguments.instance_power)
    sources, ir_check = rails.read_sources(arguments.report, nets)
    figures = read_density(arguments.density, arguments.def_file, arguments.tables, nets, scale)
    technology, masters = density.read_lefs(arguments.lef)
    _, _, _, instances = density.read_def(arguments.def_file, [], technology, masters)
    floor = Floor(instances, masters)
    limits = figures["limits"]
    grid_share = figures["grid_share"]
    share = figures["share"]
    faults = []

    # GRID
    rows = []
    for net in nets:
        grid = figures["nets"][net]["grid"]
        for kind, items in (("wire", grid["wires"]), ("via", grid["vias"]), ("cell pin", grid["pins"])):
            for item in items:
                if kind == "via":
                    x, y = item["at"]
                    size = f"{item['cuts']} cut{'s' if item['cuts'] > 1 else ''} of {item['via']}"
                    where = f"({x:g}, {y:g})"
                else:
                    x0, y0, x1, y1 = item["at"]
                    x, y = (x0 + x1) / 2, (y0 + y1) / 2
                    size = f"{item['width']:g} um"
                    where = f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"
                place, estimate = floor.describe(x, y)
                if kind == "cell pin":
                    place = f"pin of {item['owner']}"
                if item["over"]:
                    faults.append(f"{net} {item['layer']} {kind} at {item['percent']:.1f}% of the DC limit, "
                                  f"over the grid's {100 * grid_share:g}%")
                rows.append([net, f"{item['layer']} {kind}", f"{place}, {where}", size, number(item["milliamperes"]),
                             f"{item['density']:.4f} {item['unit']}",
                             percent_text(item) + (" (estimate)" if estimate else "")])

    # PAD PATHS
    path_rows, feeds = [], {}
    for net in nets:
        feeds[net] = {}
        for path in sorted(figures["nets"][net]["pads"], key=lambda path: path["pad"]):
            narrowest = path["narrowest"]
            feeds[net][path["pad"]] = path["feed_milliamperes"]
            if narrowest["over"]:
                faults.append(f"{net} path of {path['pad']} at {narrowest['percent']:.1f}% of the DC limit "
                              f"({narrowest['layer']} of {narrowest['cell']})")
            path_rows.append([net, path["pad"], floor.side(path["pad"]), number(path["feed_milliamperes"]),
                              f"{narrowest['layer']} of {narrowest['cell']}, {narrowest['where']}",
                              f"{narrowest['density']:.4f} {narrowest['unit']}", percent_text(narrowest)])

    # PAD RING AND ITS JOINS
    ring_rows, join_rows = [], []
    for net in nets:
        ring = figures["nets"][net]["ring"]
        for item in ring["layers"]:
            if item["over"]:
                faults.append(f"{net} pad ring {item['layer']} at {item['percent']:.1f}% of the DC limit ({item['instance']})")
            ring_rows.append([net, item["layer"], f"{item['instance']} ({item['cell']}), {item['where']}",
                              f"{item['density']:.4f} {item['unit']}", percent_text(item)])
        for item in ring["drain_vias"]:
            if item["over"]:
                faults.append(f"{net} {item['layer']} into the core ring at {item['percent']:.1f}% of the DC limit")
        if not ring["drains"]:
            fail(f"no {net} current leaves the pad ring for the core ring in the density figures")
        by_side = defaultdict(list)
        for drain in ring["drains"]:
            by_side[floor.side(drain["instance"])].append(drain)
        for side in ("west", "east", "south", "north"):
            drains = by_side.get(side, [])
            vias = [drain for drain in drains if drain["via"]]
            wires = [drain for drain in drains if not drain["via"]]
            worst = max(vias, key=lambda drain: drain["via"]["density"], default=None)
            worst_text, worst_percent = "none", ""
            if worst:
                via = worst["via"]
                worst_text = (f"{via['cuts']} cuts of {via['name']} at ({worst['x']:g}, {worst['y']:g}), "
                              f"{via['density']:.4f} mA/cut")
                worst_percent = f"{via['percent']:.1f}"
            join_rows.append([net, side, str(len(vias)), number(sum(drain["milliamperes"] for drain in vias)),
                              str(len(wires)), number(sum(drain["milliamperes"] for drain in wires)), worst_text,
                              worst_percent or "none"])

    # Faults that the check counted but that have no figure above, such as unread segments
    listed = sum(item["over"] for net in nets for group in ("wires", "vias", "pins")
                 for item in figures["nets"][net]["grid"][group])
    listed += sum(path["narrowest"]["over"] for net in nets for path in figures["nets"][net]["pads"])
    listed += sum(item["over"] for net in nets for group in ("layers", "drain_vias")
                  for item in figures["nets"][net]["ring"][group])
    if figures["faults"] > listed:
        faults.append(f"{figures['faults'] - listed} further faults of the current-density check, which its log names")

    # IR DROP AND PAD SHARES
    limit_mv = arguments.supply * arguments.limit_pct * 10
    ir_rows, feed_rows, share_lines, idle = [], [], [], []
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
        rail = sum(feeds[net].values())
        if rail <= 0:
            fail(f"no current enters {net} at its pads")
        for pad in sorted(feeds[net], key=feeds[net].get, reverse=True):
            box = floor.boxes[pad]
            distance = abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
            portion = feeds[net][pad] / rail
            share_lines.append(f"{net} pad {pad} ({floor.side(pad)}) {feeds[net][pad]:.3f} mA, {100 * portion:.1f}% of the rail")
            if portion < arguments.pad_share_min:
                idle.append(f"{net} pad {pad} carries {100 * portion:.1f}% of its rail's current, "
                            f"under {100 * arguments.pad_share_min:g}%")
            feed_rows.append([net, pad, floor.side(pad), number(feeds[net][pad]),
                              f"{100 * portion:.1f}" + (" (under the bar)" if portion < arguments.pad_share_min else ""),
                              f"{distance:.0f}"])

    # WRITE
    figures_power = workload["figures"]
    clock_period, clock_cycles = workload["clocks"]["clk_core"]
    spi = workload["clocks"].get("spi_sclk")
    limits_text = ", ".join(f"{layer} {limits[layer]:g}" for layer in figures["layers"] if layer in limits)
    lines = ["===============", "Power integrity", "===============", ""]
    lines += paragraph(
        f"This record is generated by ``{arguments.target}`` (``checks/power_integrity.py``) and is not edited by "
        f"hand. It reads the layout of commit {arguments.commit} (``{arguments.def_file}``), the power and ir "
        f"checks of the sign-off run on it (``{arguments.tables}``, ``{arguments.report}``) and the figures that "
        f"the current-density check judged on both (``{arguments.density}``), which gave "
        f"{figures['result']} with {figures['faults']} fault{'' if figures['faults'] == 1 else 's'}.")
    lines += ["Workload", "========", ""]
    lines += paragraph(
        f"The currents are those of sign-off's power check ({workload['total']}). Its activity comes from the "
        f"testbench's sustained workload run, back-to-back power-virus events (16 clusters in every layer, one "
        f"accept per pair), which printed ``FIGURE seed_cycles {workload['seed_cycles']}``. The power is "
        f"averaged over {figures_power['workload_ns'] / 1e3:.1f} us of it ({clock_period:g} ns ``clk_core`` period).")
    spare_watts = [power for name, (_, power) in watts.items() if re.match(r"spare_\d+_", name)]
    bullets = [
        f"Total {figures_power['power_mw']:.2f} mW, of which clock {figures_power['clock_power_mw']:.2f} mW, SRAM macros "
        f"{figures_power['macro_power_mw']:.2f} mW and pads {figures_power['pad_power_mw']:.2f} mW.",
        (f"The {len(spare_watts):,} spare cells draw {1e3 * sum(spare_watts):.4f} mW of the total, so the design "
         f"without them draws {figures_power['power_mw'] - 1e3 * sum(spare_watts):.2f} mW."
         if spare_watts else "The layout has no spare cells."),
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
    lines += [""]
    lines += paragraph(
        f"Each speed grade's sign-off run measured its own power on the same layout and workload. The figures "
        f"below are judged at the power of {arguments.grade}, which must be the highest.")
    grade_rows = []
    for name, entry in grades:
        period = entry["clocks"]["clk_core"][0]
        power = entry["figures"]
        grade_rows.append([name, f"{period:g}", f"{power['power_mw']:.2f}", f"{power['clock_power_mw']:.2f}",
                           f"{power['macro_power_mw']:.2f}", f"{power['pad_power_mw']:.2f}",
                           f"{scale * power['power_mw']:.2f}", str(entry["seed_cycles"])])
        if power["power_mw"] > workload["figures"]["power_mw"]:
            faults.append(f"{name} draws {power['power_mw']:.2f} mW, more than the judged grade "
                          f"{arguments.grade} ({workload['figures']['power_mw']:.2f} mW)")
    lines += table(["Grade", "clk_core as the run measured it (ns)", "Total (mW)", "Clock (mW)", "SRAM (mW)", "Pads (mW)",
                    f"{scale:g} x total (mW)", "seed_cycles"], grade_rows)

    lines += ["", "Grid wires and vias", "===================", ""]
    lines += paragraph(
        f"The DC limits are the technology LEF's ({limits_text}, in mA/um for wires and mA/cut for vias). "
        f"The grid is held to {100 * grid_share:g}% of them, four fifths of the {100 * share:g}% allowed for a 125 C "
        "junction over a 15-year orbit, and the pad paths and the pad ring to the full "
        f"{100 * share:g}%. The table gives the worst wire and the worst via of each layer and net, and the worst "
        "segment on the pins of cells and macros. The current is the segment's for a wire and the whole via's "
        "for a via. A layer without a row has no segment of the net's table on a grid wire or via.")
    lines += table(["Net", "Layer", "Place", "Width or cuts", "Current (mA)", "Density", "% of DC limit"], rows)
    bullets = []
    for net in nets:
        counts = figures["nets"][net]["counts"]
        bullets.append(f"{net}: {counts.get('rows', 0)} segments read, {counts.get('wires', 0)} on grid wires, "
                       f"{counts.get('via rows', 0)} in DEF vias, {counts.get('pins', 0)} on the pins of cells and "
                       f"macros and {counts.get('ring', 0)} inside the pad ring's cells. "
                       f"{figures['nets'][net]['unread']} lie on no shape.")
    for bullet in bullets:
        lines += textwrap.wrap(bullet, 100, initial_indent="* ", subsequent_indent="  ", break_on_hyphens=False)

    lines += ["", "Pad paths", "=========", ""]
    lines += paragraph(
        "Each core supply pad takes its current from its bond pad, and the current runs through the pad "
        "cell's metal stack into the pad ring. The pad cells' metal and cuts are read from the kit's layout. "
        "The table gives each pad's feed and the narrowest point of its path.")
    lines += table(["Net", "Pad", "Edge", "Feed (mA)", "Narrowest point", "Density", "% of DC limit"], path_rows)
    lines += paragraph(
        "Beside the supply pads, the worst polygon or via group of each layer in the pad ring is the following.")
    lines += table(["Net", "Layer", "Place", "Density", "% of DC limit"], ring_rows)
    lines += paragraph(
        "The pad ring hands its current to the core ring through DEF vias that land on its pins and through "
        "grid wires drawn onto them. The table gives both by edge, with the worst via.")
    lines += table(["Net", "Edge", "Vias", "Via current (mA)", "Wires", "Wire current (mA)", "Worst via",
                    "% of DC limit"], join_rows)

    lines += ["Static IR drop", "==============", ""]
    lines += paragraph(
        f"The limit is {arguments.limit_pct:g}% of {arguments.supply:g} V ({limit_mv:.1f} mV) per rail at "
        f"{scale:g} times the power. Sign-off fed each rail at its pads ({'; '.join(sources[net] for net in nets)}). "
        "Filler and tap cells have pins but no power, so the worst powered cell is given besides the worst pin.")
    lines += table(["Net", "Point", "Instance", "Place (um)", "Drop at 1 x (mV)", f"Drop at {scale:g} x (mV)",
                    "% of supply"], ir_rows)
    lines += paragraph(
        f"Every pad of a rail feeds the whole grid, and each must carry at least "
        f"{100 * arguments.pad_share_min:g}% of its rail's current. The table gives each pad's share of the "
        "feeds from the bond pads and its distance from the rail's worst pin, along x and y.")
    lines += table(["Net", "Pad", "Edge", f"Current at {scale:g} x (mA)", "Share (%)", "Distance (um)"], feed_rows)

    lines += ["Result", "======", ""]
    if faults:
        lines += ["Over the limit:", ""] + [f"* {fault}" for fault in faults] + [""]
    if idle:
        lines += ["Under the pad share:", ""] + [f"* {pad}" for pad in idle] + [""]
    if not faults and not idle:
        lines += paragraph(f"Every figure above is within its limit at {scale:g} times the workload's power.")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    print(f"wrote {arguments.output}")
    for line in share_lines:
        print(line)
    for fault in faults:
        print(f"OVER {fault}")
    for pad in idle:
        print(f"FAULT {pad}")
    if faults or idle:
        print(f"FAIL power integrity: {len(faults)} figures over their limits, {len(idle)} pads under their share")
        sys.exit(1)
    print("PASS power integrity")


if __name__ == "__main__":
    main()
