#!/usr/bin/env python3
import argparse
import math
import re
import sys
import textwrap
from pathlib import Path

MODES = ["func", "mbist", "shift", "capture"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
FIGURES = [
    ("wns", "worst slack max"),
    ("tns", "tns max"),
    ("hold", "worst slack min"),
    ("hold_tns", "tns min"),
]
GROUPS = ["hit_inputs", "trigger_outputs", "spi_inputs", "spi_output"]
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


def read_report(path, mode, corner):
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"{path}: missing")
    text = path.read_text()
    lines = text.splitlines()
    if one_line(lines, "mode", path) != mode or one_line(lines, "corner", path) != corner:
        raise Unreadable(f"{path}: mode or corner differs from its place")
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
    stray = [name for name in bare if not BARE.match(name)]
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


def summary_lines(results):
    lines = [f"{'mode':8} {'corner':16} {'wns':>9} {'tns':>9} {'hold':>9} {'hold_tns':>9}"]
    for mode in MODES:
        for corner in CORNERS:
            figures = results[mode, corner]
            lines.append(f"{mode:8} {corner:16} " + " ".join(f"{figures[key]:9.4f}" for key, _ in FIGURES))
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


def record(results, commit, reports):
    first = results[MODES[0], CORNERS[0]]
    header_lines = first["path"].read_text().splitlines()
    sources = {line.split()[0]: line.split(None, 1)[1] for line in header_lines[:5] if " " in line}
    out = ["==============", "Timing by mode", "==============", ""]
    out += paragraph("This file is generated by ``make timing-record`` (``flow/timing_summary.py``) from the "
                     f"reports of ``make timing-reports`` in ``{reports}``. Do not edit it.")
    out += paragraph(f"The layout is that of commit {commit}, read from its final database "
                     f"(``{sources.get('database', 'unknown')}``). Each mode is timed at each corner in a session "
                     "of its own, with clocks propagated through the built tree, the corner's extracted parasitics "
                     f"(from ``{Path(sources.get('parasitics', 'unknown')).parent}``) and that corner's Liberty "
                     "alone: cells from the flow platform, pads and SRAMs from the kit. The SRAMs' fast view is at "
                     "-55 C.")
    out += paragraph("Slack and TNS are in ns, and TNS sums the negative slack of every end. Setup and hold "
                     "include the recovery and removal checks of asynchronous resets. Slew, capacitance and fanout "
                     "limits and pulse widths are not reported here.")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            figures = results[mode, corner]
            rows.append([mode, corner] + [f"{figures[key]:.3f}" for key, _ in FIGURES])
    out += table(["Mode", "Corner", "WNS", "TNS", "Hold WNS", "Hold TNS"], rows)
    out += ["", "Port groups", "===========", ""]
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
    out += ["Worst paths", "===========", ""]
    out += paragraph("The worst setup and hold path of each mode over the three corners.")
    for mode in MODES:
        for check, key in (("setup", "wns"), ("hold", "hold")):
            corner = min(CORNERS, key=lambda name: results[mode, name][key])
            out += [f"{mode}, {check}, {corner}::", ""]
            out += ["   " + line for line in path_excerpt(results[mode, corner]["worst"][check])]
            out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("--record", type=Path)
    parser.add_argument("--commit")
    args = parser.parse_args()
    if args.record and not args.commit:
        parser.error("--record needs --commit")

    results = {}
    faults = []
    for mode in MODES:
        for corner in CORNERS:
            try:
                results[mode, corner] = read_report(args.reports / mode / f"{corner}.rpt", mode, corner)
            except Unreadable as fault:
                faults.append(str(fault))
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        args.summary.unlink(missing_ok=True)
        return 1

    args.summary.write_text("\n".join(summary_lines(results)) + "\n")
    if args.record:
        args.record.write_text(record(results, args.commit, args.reports) + "\n")
        print(f"wrote {args.record}")
    print(f"PASS {len(results)} reports read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
