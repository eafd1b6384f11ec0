#!/usr/bin/env python3
import argparse
import math
import re
import sys
import textwrap
from pathlib import Path

MODES = ["func", "mbist", "shift", "capture"]
FUNCTIONAL_MODES = ["func", "mbist"]
TEST_PERIOD = 40.0
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
FIGURES = [
    ("wns", "worst slack max"),
    ("tns", "tns max"),
    ("hold", "worst slack min"),
    ("hold_tns", "tns min"),
]
GROUPS = ["hit_inputs", "trigger_outputs", "spi_inputs", "spi_output"]
CONES = ["register_file", "counters", "spi", "coincidence", "trigger_outputs"]
# Cones that keep this much setup slack at the fastest grade in the functional modes, for a change
# made later in metal.
HEADROOM_CONES = ["register_file", "counters", "spi"]
HEADROOM = 0.5
# Drivers that may lack parasitics: ports and pad pins, which are joined without wires, and macro pins.
BARE = re.compile(r"^([a-z_0-9]+(\[\d+\])?|u_pad_\w+/pad|\S+\.u_macro/\S+)$")
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"


class Unreadable(Exception):
    pass


def number(text, where, label):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Unreadable(f"{where}: {label}: cannot read '{text}'")
    return value


def one_line(lines, prefix, where):
    found = [line for line in lines if line.startswith(prefix + " ")]
    if len(found) != 1:
        raise Unreadable(f"{where}: {prefix}: {len(found)} lines, expected 1")
    return found[0][len(prefix) + 1:].strip()


def read_report(path, mode, corner, period):
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"{path}: missing")
    text = path.read_text()
    lines = text.splitlines()
    if one_line(lines, "mode", path) != mode or one_line(lines, "corner", path) != corner:
        raise Unreadable(f"{path}: mode or corner differs from its place")
    # The grade's period names the folder and the session's variable. The constraints make it the
    # clk_core period in the functional modes; the test modes run clk_core at the test clock's.
    given = number(one_line(lines, "core period", path), path, "core period")
    timed = number(one_line(lines, "clk_core period", path), path, "clk_core period")
    expected = float(period) if mode in FUNCTIONAL_MODES else TEST_PERIOD
    if abs(given - float(period)) > 1e-6 or abs(timed - expected) > 5e-5:
        raise Unreadable(f"{path}: core period {given:g} ns and clk_core period {timed:g} ns, "
                         f"expected {period} ns and {expected:g} ns from its place")
    result = {"path": path}
    for key, prefix in FIGURES:
        result[key] = number(one_line(lines, prefix, path), path, prefix)

    # PARASITICS
    annotation = re.search(r"^Found (\d+) unannotated drivers\.\n(.*?)^Found (\d+) partially unannotated drivers\.",
                           text, re.M | re.S)
    if not annotation:
        raise Unreadable(f"{path}: no parasitic annotation counts")
    bare = annotation.group(2).split()
    if len(bare) != int(annotation.group(1)):
        raise Unreadable(f"{path}: {annotation.group(1)} unannotated drivers counted, {len(bare)} listed")
    listed = re.search(r"^open outputs (\d+):(.*)$", text, re.M)
    if not listed or len(listed.group(2).split()) != int(listed.group(1)):
        raise Unreadable(f"{path}: no list of open outputs, or a count that differs from it")
    open_outputs = {name.replace("\\", "") for name in listed.group(2).split()}
    stray = [name for name in bare if not BARE.match(name) and name.replace("\\", "") not in open_outputs]
    if stray or int(annotation.group(3)):
        raise Unreadable(f"{path}: parasitics do not fit the layout: {annotation.group(3)} drivers partly annotated, "
                         f"{len(stray)} unannotated besides ports, pads and macros ({' '.join(stray[:3])})")

    # PORT GROUPS
    ports = {}
    pattern = re.compile(r"^port (\S+) (setup|hold) slack " + NUMBER + r" from (\S+) to (\S+), budget (.+)$")
    for line in lines:
        if not line.startswith("port "):
            continue
        match = pattern.match(line)
        if not match:
            raise Unreadable(f"{path}: cannot read '{line}'")
        group, check, slack, start, end, budget = match.groups()
        ports[(group, check)] = (float(slack), start, end, budget)
    for group in GROUPS:
        for check in ("setup", "hold"):
            if (group, check) not in ports:
                raise Unreadable(f"{path}: no {check} line for port group {group}")
    result["ports"] = ports
    core = {}
    pattern = re.compile(r"^clk_core (setup|hold) slack " + NUMBER + r" from (\S+) to (\S+)$")
    for line in lines:
        if line.startswith("clk_core ") and not line.startswith("clk_core period "):
            match = pattern.match(line)
            if not match:
                raise Unreadable(f"{path}: cannot read '{line}'")
            core[match.group(1)] = (float(match.group(2)), match.group(3), match.group(4))
    for check in ("setup", "hold"):
        if check not in core:
            raise Unreadable(f"{path}: no {check} line for clk_core")
    result["core"] = core
    cones = {}
    pattern = re.compile(r"^cone (\S+) setup slack " + NUMBER + r" from (\S+) to (\S+)$")
    for line in lines:
        if line.startswith("cone "):
            match = pattern.match(line)
            if not match:
                raise Unreadable(f"{path}: cannot read '{line}'")
            cones[match.group(1)] = (float(match.group(2)), match.group(3), match.group(4))
    for cone in CONES:
        if cone not in cones:
            raise Unreadable(f"{path}: no setup line for cone {cone}")
    result["cones"] = cones
    forwarded = re.search(r"^forwarded trig_clk arrival rise max " + NUMBER + " min " + NUMBER + "$", text, re.M)
    if not forwarded:
        raise Unreadable(f"{path}: no arrival of the forwarded trig_clk")
    result["trig_clk"] = (float(forwarded.group(1)), float(forwarded.group(2)))

    # WORST PATHS
    result["worst"] = {}
    for check, title in (("setup", "WORST SETUP PATHS"), ("hold", "WORST HOLD PATHS")):
        if title not in text:
            raise Unreadable(f"{path}: no section {title}")
        section = text.split(title, 1)[1].split("\nWORST ", 1)[0]
        path_text = section.split("Startpoint:")[1:2]
        if not path_text or not re.search(NUMBER + r"\s+slack \((MET|VIOLATED)\)", path_text[0]):
            raise Unreadable(f"{path}: no whole path under {title}")
        result["worst"][check] = "Startpoint:" + path_text[0]
    return result


def summary_lines(grades):
    lines = []
    for period, results in grades.items():
        lines.append(f"clk_core period {period} ns")
        lines.append(f"{'mode':8} {'corner':16} {'wns':>9} {'tns':>9} {'hold':>9} {'hold_tns':>9} {'core':>9} "
                     f"{'core_hold':>9}")
        for mode in MODES:
            for corner in CORNERS:
                figures = results[mode, corner]
                lines.append(f"{mode:8} {corner:16} " + " ".join(f"{figures[key]:9.4f}" for key, _ in FIGURES)
                             + f" {figures['core']['setup'][0]:9.4f} {figures['core']['hold'][0]:9.4f}")
    return lines


def path_excerpt(path_text):
    kept = []
    wanted = ["data arrival time", "data required time"]
    for line in path_text.splitlines():
        stripped = line.strip()
        if stripped.startswith(("Startpoint:", "Endpoint:", "Path Group:")) or re.match(r"^\((?!Path)", stripped):
            kept.append(stripped)
        elif wanted and stripped.endswith(wanted[0]):
            kept.append(stripped)
            wanted.pop(0)
        elif "slack (" in stripped:
            kept.append(stripped)
            break
    return kept


def paragraph(text):
    return textwrap.wrap(text, width=79, break_on_hyphens=False, break_long_words=False) + [""]


def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    return out


def grade_title(period):
    return f"clk_core at {period} ns ({1e3 / float(period):.0f} MHz)"


def record(grades, commit, reports):
    first_results = next(iter(grades.values()))
    first = first_results[MODES[0], CORNERS[0]]
    header_lines = first["path"].read_text().splitlines()
    sources = {line.split()[0]: line.split(None, 1)[1] for line in header_lines[:8] if " " in line}
    out = ["==============", "Timing by mode", "==============", ""]
    out += paragraph("This file is generated by ``make timing-record`` (``flow/timing_summary.py``) from the "
                     f"reports of ``make timing-reports`` in ``{reports}``. Do not edit it.")
    out += paragraph(f"The layout is that of commit {commit}, read from its final database "
                     f"(``{sources.get('database', 'unknown')}``). Each mode is timed at each corner in a session "
                     "of its own, with clocks propagated through the built tree, the corner's extracted parasitics "
                     f"(from ``{Path(sources.get('parasitics', 'unknown')).parent}``) and that corner's Liberty "
                     "alone: cells from the flow platform, pads and SRAMs from the kit. The SRAMs' fast view is at "
                     "-55 C.")
    out += paragraph("The one layout is timed at the core period of each speed grade: "
                     + " and ".join(f"``CORE_PERIOD_NS`` = {period}" for period in grades)
                     + ". Each report names the period that its session was given and the ``clk_core`` period "
                     "that the constraints made of it, and the two must agree with the report's folder.")
    out += paragraph("Slack and TNS are in ns, and TNS sums the negative slack of every end. Setup and hold "
                     "include the recovery and removal checks of asynchronous resets. Slew, capacitance and fanout "
                     "limits and pulse widths are not reported here. The clk_core columns give the worst path "
                     "that clk_core captures, whose period is the grade's in the functional modes; the port "
                     "groups' budgets, the hit and SPI clocks and the test modes' 40 ns clock are the same at both "
                     "grades.")
    for period, results in grades.items():
        title = grade_title(period)
        out += [title, "=" * len(title), ""]
        out += grade_record(results)
    return "\n".join(out).rstrip()


def grade_record(results):
    out = []
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            figures = results[mode, corner]
            rows.append([mode, corner] + [f"{figures[key]:.3f}" for key, _ in FIGURES]
                        + [f"{figures['core'][check][0]:.3f}" for check in ("setup", "hold")])
    out += table(["Mode", "Corner", "WNS", "TNS", "Hold WNS", "Hold TNS", "clk_core setup", "clk_core hold"], rows)
    out += ["", "Port groups", "-----------", ""]
    out += paragraph("The worst slack of each port group over the three corners, against the external delay "
                     "that the constraints give the group in that mode.")
    rows = []
    for mode in MODES:
        for group in GROUPS:
            cells = [mode, group]
            for check in ("setup", "hold"):
                corner = min(CORNERS, key=lambda name: results[mode, name]["ports"][group, check][0])
                slack = results[mode, corner]["ports"][group, check][0]
                cells.append(f"{slack:.3f} ({corner.split('_')[0]})")
            cells.append(results[mode, CORNERS[0]]["ports"][group, "setup"][3])
            rows.append(cells)
    out += table(["Mode", "Group", "Setup", "Hold", "Budget"], rows)
    arrivals = ", ".join(f"{results['func', corner]['trig_clk'][1]:.3f} to {results['func', corner]['trig_clk'][0]:.3f} ns "
                         f"({corner.split('_')[0]})" for corner in CORNERS)
    out.append("")
    out += paragraph(f"In the functional mode the forwarded ``trig_clk`` rises at its port at {arrivals}, early and "
                     "late with the derates, and the trigger outputs' budget is measured from that edge.")
    out += ["Cones", "-----", ""]
    out += paragraph(f"The worst setup slack into each cone in the functional modes over the three corners. The "
                     f"{', '.join(HEADROOM_CONES)} cones keep at least {HEADROOM} ns at the fastest grade, for a "
                     "change made later in metal.")
    rows = []
    for mode in FUNCTIONAL_MODES:
        for cone in CONES:
            corner = min(CORNERS, key=lambda name: results[mode, name]["cones"][cone][0])
            slack, start, end = results[mode, corner]["cones"][cone]
            rows.append([mode, cone, f"{slack:.3f} ({corner.split('_')[0]})", f"``{start}``", f"``{end}``"])
    out += table(["Mode", "Cone", "Setup", "From", "To"], rows)
    out.append("")
    out += ["Worst paths", "-----------", ""]
    out += paragraph("The worst setup and hold path of each mode over the three corners.")
    for mode in MODES:
        for check, key in (("setup", "wns"), ("hold", "hold")):
            corner = min(CORNERS, key=lambda name: results[mode, name][key])
            out += [f"{mode}, {check}, {corner}::", ""]
            out += ["   " + line for line in path_excerpt(results[mode, corner]["worst"][check])]
            out.append("")
    return out




def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path, help="folder with one subfolder for each period")
    parser.add_argument("--periods", required=True, nargs="+", help="the grades' core periods in ns")
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("--record", type=Path)
    parser.add_argument("--commit")
    args = parser.parse_args()
    if args.record and not args.commit:
        parser.error("--record needs --commit")

    grades = {}
    faults = []
    for period in args.periods:
        grades[period] = {}
        for mode in MODES:
            for corner in CORNERS:
                try:
                    grades[period][mode, corner] = read_report(args.reports / period / mode / f"{corner}.rpt",
                                                               mode, corner, period)
                except Unreadable as fault:
                    faults.append(str(fault))
    # HEADROOM
    fastest = min(args.periods, key=float)
    if fastest in grades and not faults:
        for mode in FUNCTIONAL_MODES:
            for corner in CORNERS:
                for cone in HEADROOM_CONES:
                    slack = grades[fastest][mode, corner]["cones"][cone][0]
                    if slack < HEADROOM:
                        faults.append(f"{mode} {corner} at {fastest} ns: cone {cone} setup slack {slack:.4f} ns "
                                      f"below {HEADROOM} ns")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        args.summary.unlink(missing_ok=True)
        return 1

    args.summary.write_text("\n".join(summary_lines(grades)) + "\n")
    if args.record:
        args.record.write_text(record(grades, args.commit, args.reports) + "\n")
        print(f"wrote {args.record}")
    print(f"PASS {sum(len(results) for results in grades.values())} reports read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
