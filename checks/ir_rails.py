#!/usr/bin/env python3
import argparse
import csv
import json
import math
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_sources(report, nets):
    """The ir check's record of how each rail was fed. The run must have fed each rail at its pads,
    or the drop says nothing about the chip."""
    try:
        with open(report) as stream:
            check = json.load(stream)["checks"]["ir"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no ir check in {report}: {error}")
    notes = check.get("notes", [])
    entries = [entry.strip() for note in notes for entry in note.split(":")[-1].split(";")]
    sources = {}
    for net in nets:
        fed = [entry for entry in entries if entry.startswith(f"{net} over its ")]
        if len(fed) != 1 or not fed[0].endswith(", at pads"):
            fail(f"the run did not feed {net} at its pads alone; its notes: {'; '.join(notes) or 'none'}")
        sources[net] = fed[0]
    return sources, check


def read_drops(table, net, power, supply):
    """Every pin of a rail's voltage table with its drop in volts."""
    try:
        stream = open(table)
    except OSError as error:
        fail(f"no voltage table for {net}: {error}")
    pins = []
    with stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{table} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{table} line {len(pins) + 2} has no voltage: {row}")
            if not math.isfinite(volts):
                fail(f"{table} line {len(pins) + 2} has no voltage: {row}")
            if power:
                if volts > supply + 1e-6 or volts < 0.8 * supply:
                    fail(f"{table} line {len(pins) + 2} reads {volts} V, which does not fit a supply of {supply} V")
                drop = supply - volts
            else:
                if volts < -1e-6 or volts > 0.2 * supply:
                    fail(f"{table} line {len(pins) + 2} reads {volts} V, which does not fit a ground rail")
                drop = volts
            pins.append((drop, row))
    if not pins:
        fail(f"{table} has no pins")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder of NET.voltage.csv")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--power", nargs="+", default=["VDD"])
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    parser.add_argument("--supply", type=float, required=True, help="volts on the power rails in that run")
    parser.add_argument("--nominal", type=float, default=1.2)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--scale", type=float, default=1.25)
    arguments = parser.parse_args()

    # SOURCES
    sources, _ = read_sources(arguments.report, arguments.power + arguments.ground)
    for net in arguments.power + arguments.ground:
        print(f"sources: {sources[net]}")

    limit_mv = arguments.nominal * arguments.limit_pct * 10
    print(f"drop scaled by {arguments.scale:g} and held to {arguments.limit_pct:g}% of {arguments.nominal:g} V "
          f"({limit_mv:.1f} mV); the run's power rails were at {arguments.supply:g} V")
    print(f"{'rail':5} {'pins':>7} {'drop (mV)':>10} {'scaled':>8} {'limit':>7}  worst point")

    faults = 0
    for net in arguments.power + arguments.ground:
        pins = read_drops(f"{arguments.tables}/{net}.voltage.csv", net, net in arguments.power, arguments.supply)
        drop, row = pins[0]
        for pin in pins:
            if pin[0] > drop:
                drop, row = pin
        scaled = drop * arguments.scale * 1e3
        over = scaled > limit_mv
        faults += over
        print(f"{net:5} {len(pins):7d} {drop * 1e3:10.2f} {scaled:8.2f} {limit_mv:7.1f}  "
              f"{row['Instance']}/{row['Terminal']} on {row['Layer']} at ({row['X location']}, {row['Y location']})"
              + (" OVER" if over else ""))

    if faults:
        print(f"FAIL ir drop: {faults} rails over")
        sys.exit(1)
    print("PASS ir drop")


if __name__ == "__main__":
    main()
