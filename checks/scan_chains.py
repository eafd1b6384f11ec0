#!/usr/bin/env python3
import argparse
import re
import sys

# Chain k enters at its input pad and leaves through the output select u_scan_out_k.
CHAIN_INPUTS = ["u_pad_hit_x0_data_0", "u_pad_hit_x2_data_0", "u_pad_hit_y0_data_0", "u_pad_hit_y2_data_0"]
CHAIN_OUTPUTS = ["u_core.u_scan_out_0.u_cell", "u_core.u_scan_out_1.u_cell",
                 "u_core.u_scan_out_2.u_cell", "u_core.u_scan_out_3.u_cell"]
CLOCK_PAD = "u_pad_clk_core"
SPARE = re.compile(r"spare_\d+_")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({NAME})\s+({NAME})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()\s]+)?\s*\)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def clean(name):
    return name.strip().lstrip("\\").strip()


def output_pins(paths):
    """Output ports of every module in the cell and macro models."""
    outputs = {}
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", match.group(2)):
                words = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", declaration.group(1)).replace(",", " ").split()
                names.update(words)
            outputs[match.group(1)] = names
    return outputs


def read_netlist(path, top):
    """Instances of the top module as {name: (cell, {pin: net})}, with the statement spans."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = re.search(rf"\bmodule\s+{top}\b", text)
    if not start:
        fail(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    instances = {}
    position = text.find(";", start.end()) + 1
    while position < end:
        stop = text.find(";", position)
        if stop < 0 or stop > end:
            break
        statement = text[position:stop]
        match = INSTANCE.match(statement)
        if match and match.group(1) not in ("wire", "input", "output", "inout", "assign", "supply0", "supply1"):
            pins = {pin: clean(net) if net else None for pin, net in CONNECTION.findall(match.group(3))}
            instances[clean(match.group(2))] = (clean(match.group(1)), pins, (position, stop))
        position = stop + 1
    return text, instances


def clock_edges(instances, drivers, members):
    """Whether each flop takes the rising edge of clk_core in test mode, where every clock mux
    selects the core clock and every clock gate is open."""
    sense = {}

    def inverted(net):
        trail = []
        while net not in sense:
            if net is None or net not in drivers or len(trail) > 500:
                fail(f"the clock net {net} does not lead back to {CLOCK_PAD}")
            trail.append(net)
            name, cell, pin = drivers[net]
            pins = instances[name][1]
            if name == CLOCK_PAD:
                sense[net] = 0
                trail.pop()
                break
            if BUFFERS.match(cell):
                net = pins.get("A")
            elif INVERTERS.match(cell):
                trail[-1] = (trail[-1], 1)
                net = pins.get("A")
            elif cell == "sg13g2_slgcp_1":
                net = pins.get("CLK")
            elif cell == "sg13g2_mux2_1":
                net = pins.get("A1")
            else:
                fail(f"the clock net {net} is driven by {name} ({cell}), which the trace does not follow")
        value = sense[net]
        for step in reversed(trail):
            if isinstance(step, tuple):
                step, flip = step
                value ^= flip
            sense[step] = value
        return value

    return [not inverted(instances[name][1]["CLK"]) for name in members]


def shift_cycles(rising):
    """Clock cycles from a bit at the chain's input to the same bit at its output, with the input
    set while the clock is low and the output read just before a rising edge. A falling-edge flop
    takes its bit half a cycle after the rising-edge flop before it."""
    moment = -1
    for edge in rising:
        moment += 1
        if (moment % 2 == 0) != edge:
            moment += 1
    return moment // 2 + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="bluff_tst")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--plusargs", required=True, help="file to write the chains' lengths into")
    parser.add_argument("--broken", help="also write a copy of the netlist with one flop's scan enable tied low")
    parser.add_argument("--broken-chain", type=int, default=3)
    arguments = parser.parse_args()

    outputs = output_pins(arguments.models)
    text, instances = read_netlist(arguments.netlist, arguments.top)
    drivers = {}
    for name, (cell, pins, _) in instances.items():
        if cell not in outputs:
            fail(f"no model gives the pins of {cell} ({name})")
        for pin, net in pins.items():
            if pin in outputs[cell] and net:
                drivers[net] = (name, cell, pin)
    # Spare flops have their inputs tied and belong to no chain.
    spares = {name for name, (cell, pins, _) in instances.items() if "SCD" in pins and SPARE.match(name)}
    flops = {name for name, (cell, pins, _) in instances.items() if "SCD" in pins} - spares
    print(f"{arguments.netlist}: {len(instances)} instances, {len(flops)} scan flops and {len(spares)} spare flops")

    chains = []
    for chain, (start, finish) in enumerate(zip(CHAIN_INPUTS, CHAIN_OUTPUTS)):
        if finish not in instances:
            fail(f"chain {chain}: no output select {finish}")
        net = instances[finish][1].get("A1")
        members, inverted, seen = [], 0, set()
        while True:
            if net is None or net in seen:
                fail(f"chain {chain}: the trace from {finish} stops or loops at net {net}")
            seen.add(net)
            if net not in drivers:
                fail(f"chain {chain}: net {net} has no driver")
            name, cell, pin = drivers[net]
            pins = instances[name][1]
            if name == start:
                break
            if name in spares:
                fail(f"chain {chain}: spare flop {name} is on the chain after {len(members)} flops")
            if name in flops and pin in ("Q", "Q_N"):
                members.append(name)
                inverted ^= pin == "Q_N"
                net = pins["SCD"]
            elif BUFFERS.match(cell):
                net = pins.get("A")
            elif INVERTERS.match(cell):
                inverted ^= 1
                net = pins.get("A")
            else:
                fail(f"chain {chain}: net {net} after {len(members)} flops is driven by {name} ({cell}.{pin}), "
                     f"which is neither a scan flop, a buffer nor the pad {start}")
        members.reverse()
        rising = clock_edges(instances, drivers, members)
        cycles = shift_cycles(rising)
        chains.append((members, inverted, cycles))
        print(f"chain {chain}: {start} -> {len(members)} flops ({rising.count(False)} on the falling edge) -> {finish}, "
              f"{cycles} shifts" + (", inverted" if inverted else ""))
        print(f"chain {chain}: first {members[0] if members else '-'}, last {members[-1] if members else '-'}")

    stitched = [name for members, _, _ in chains for name in members]
    twice = len(stitched) - len(set(stitched))
    left = flops - set(stitched)
    with open(arguments.plusargs, "w") as stream:
        for chain, (_, inverted, cycles) in enumerate(chains):
            stream.write(f"+chain{chain}_length={cycles} +chain{chain}_invert={inverted}\n")

    if arguments.broken:
        members = chains[arguments.broken_chain][0]
        victim = members[len(members) // 2]
        position, stop = instances[victim][2]
        statement = re.sub(r"\.SCE\s*\(\s*(\\\S+\s*|[^()\s]+)\s*\)", ".SCE(1'b0)", text[position:stop])
        with open(arguments.broken, "w") as stream:
            stream.write(text[:position] + statement + text[stop:])
        print(f"scan enable of {victim} (chain {arguments.broken_chain}, flop {len(members) // 2 + 1}) "
              f"tied low in {arguments.broken}")

    faults = 0
    if twice:
        print(f"FAULT {twice} flops are on more than one chain")
        faults += 1
    if left:
        print(f"FAULT {len(left)} scan flops are on no chain, for example {sorted(left)[:5]}")
        faults += 1
    for chain, (members, _, _) in enumerate(chains):
        if members and re.search(r"\.meta(\[\d+\])?\$", members[-1]):
            print(f"FAULT chain {chain} ends on the first stage of a synchronizer, {members[-1]}")
            faults += 1
    if any(not members for members, _, _ in chains):
        print("FAULT a chain holds no flop")
        faults += 1
    if faults:
        print("FAIL scan chains")
        sys.exit(1)
    print(f"PASS scan chains: {len(stitched)} flops in {len(chains)} chains")


if __name__ == "__main__":
    main()
