#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_split.py  Hold buffers of a netlist by the paths they serve
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
HOLD_PATTERN = re.compile(r"^hold\d+$")


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise SystemExit("hold_split: no module in %s" % path)
    body = module.group(3)
    inputs = set()
    for match in re.finditer(r"\binput\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", body):
        inputs.add(match.group(2))
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        name = name.lstrip("\\")
        connections = re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)
        cells[name] = master
        for pin, value in connections:
            for net in value.strip("{} \n").split(","):
                net = net.strip().lstrip("\\").strip()
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return cells, drivers, loads, inputs


def classify(load_name, load_pin, cells, source):
    master = cells.get(load_name, "")
    unit = load_name.split(".", 1)[0] if "." in load_name else "top level"
    if master.startswith("fakeram"):
        return "SRAM interface"
    if load_pin == "SI":
        return "scan shift (to SI)"
    if "sync" in load_name and ("stage" in load_name or "reset" in load_name):
        return "synchronizers and crossings"
    if unit == "u_cdc":
        return "synchronizers and crossings"
    if source == "port":
        return "input ports"
    if load_pin == "SE":
        return "scan enable"
    return "functional, " + unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    cells, drivers, loads, inputs = read_netlist(args.netlist)
    holds = {name for name in cells if HOLD_PATTERN.match(name)}
    if not holds:
        raise SystemExit("hold_split: no hold buffer (hold*) in %s" % args.netlist)
    input_net = {}
    output_net = {}
    for net, (name, pin) in drivers.items():
        if name in holds:
            output_net[name] = net
    for net, pins in loads.items():
        for name, pin in pins:
            if name in holds:
                input_net[name] = net

    # Chains start at a hold buffer whose input is not driven by another
    counts = collections.Counter()
    chains = collections.Counter()
    longest = collections.Counter()
    unclassified = 0
    for head in sorted(holds):
        net = input_net.get(head)
        if net is None or head not in output_net:
            raise SystemExit("hold_split: hold buffer %s is not connected" % head)
        if net in drivers and drivers[net][0] in holds:
            continue
        source = "port" if net in inputs and net not in drivers else "cell"
        members = []
        ends = []
        frontier = [head]
        while frontier:
            name = frontier.pop()
            members.append(name)
            for load, pin in loads.get(output_net[name], []):
                if load in holds:
                    frontier.append(load)
                else:
                    ends.append((load, pin))
        if not ends:
            unclassified += len(members)
            continue
        classes = collections.Counter(classify(load, pin, cells, source) for load, pin in ends)
        chosen = classes.most_common(1)[0][0]
        counts[chosen] += len(members)
        chains[chosen] += 1
        longest[chosen] = max(longest[chosen], len(members))
    total = sum(counts.values()) + unclassified
    if total != len(holds):
        raise SystemExit("hold_split: %d buffers counted of %d" % (total, len(holds)))
    print("hold-split: %d hold buffers in %s" % (len(holds), args.netlist))
    print("%-34s %7s %7s %7s %8s" % ("class", "buffers", "share", "chains", "longest"))
    for name, count in counts.most_common():
        print("%-34s %7d %6.1f%% %7d %8d" % (name, count, 100.0 * count / len(holds), chains[name], longest[name]))
    if unclassified:
        print("%-34s %7d" % ("no load found", unclassified))
    return 0


if __name__ == "__main__":
    sys.exit(main())
