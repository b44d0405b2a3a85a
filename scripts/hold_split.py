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
SEQUENTIAL_PATTERN = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeram)")
PIN_KINDS = {"SI": "scan in", "SE": "scan enable", "RESETN": "reset", "SETN": "set",
             "ENA": "gate enable", "CLK": "clock", "clk": "clock"}


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise SystemExit("hold_split: no module in %s" % path)
    body = module.group(3)
    inputs = set()
    for match in re.finditer(r"\binput\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", body):
        inputs.add(match.group(2))
    outputs = set()
    for match in re.finditer(r"\boutput\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body):
        if match.group(1) is None:
            outputs.add(match.group(3))
            continue
        low, high = sorted((int(match.group(1)), int(match.group(2))))
        outputs.update("%s[%d]" % (match.group(3), bit) for bit in range(low, high + 1))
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
    return cells, drivers, loads, inputs, outputs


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


# ============================================================================
# Top-level chains traced to their registers
# ============================================================================

def name_prefix(name):
    if re.match(r"^_\d+_$", name):
        return "_N_ (synthesis)"
    return re.sub(r"\d+", "N", name)


def cell_label(name):
    if "." not in name:
        return name_prefix(name)
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*$", "", name))


def endpoint_group(name, pin, cells):
    """Return (unit, group) of a register pin, SRAM pin or output port."""
    if name is None:
        return "output ports", "port " + re.sub(r"\[\d+\]", "[*]", pin)
    base = re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*$", "", name))
    unit = base.split(".", 1)[0] if "." in base else "top level"
    if cells[name].startswith("fakeram"):
        return unit, "%s (%s)" % (base, pin)
    kind = PIN_KINDS.get(pin)
    return unit, base if kind is None else "%s (%s)" % (base, kind)


# Hold buffers of other chains are passed like any buffer
def trace_forward(ends, cells, outputs_of, loads, outputs, depth_limit):
    """Endpoints reached from a chain's loads through combinational cells."""
    endpoints = set()
    passed = set()
    cut = set()
    dead = set()
    deepest = 0
    frontier = list(ends)
    level = 1
    while frontier:
        following = []
        for name, pin in frontier:
            if SEQUENTIAL_PATTERN.match(cells[name]):
                endpoints.add((name, pin))
                continue
            if name in passed:
                continue
            if level > depth_limit:
                cut.add(name)
                continue
            passed.add(name)
            deepest = level
            nets = outputs_of.get(name, [])
            if not nets:
                dead.add(name)
            for net in nets:
                if net in outputs:
                    endpoints.add((None, net))
                following.extend(loads.get(net, []))
        frontier = following
        level += 1
    return endpoints, passed, cut, dead, deepest


def trace_backward(net, cells, drivers, inputs_of, inputs, depth_limit):
    """Startpoints that reach a chain's head net through combinational cells."""
    starts = set()
    passed = set()
    cut = set()
    undriven = set()
    deepest = 0
    frontier = [net]
    level = 1
    while frontier:
        following = []
        for net in frontier:
            if net not in drivers:
                if re.sub(r"\[\d+\]$", "", net) in inputs:
                    starts.add(("input port", net))
                else:
                    undriven.add(net)
                continue
            name, pin = drivers[net]
            if SEQUENTIAL_PATTERN.match(cells[name]):
                starts.add((name, pin))
                continue
            if name in passed:
                continue
            if level > depth_limit:
                cut.add(name)
                continue
            passed.add(name)
            deepest = level
            following.extend(inputs_of.get(name, []))
        frontier = following
        level += 1
    return starts, passed, cut, undriven, deepest


def start_group(name, pin, cells):
    if name == "input port":
        return "input ports", "port " + re.sub(r"\[\d+\]", "[*]", pin)
    base = re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*$", "", name))
    unit = base.split(".", 1)[0] if "." in base else "top level"
    if cells[name].startswith("fakeram"):
        return unit, "%s (%s)" % (base, pin)
    return unit, base


def print_table(title, rows, limit=None):
    """rows: {key: (chains, buffers, pins)}, largest buffer count first"""
    print()
    print(title)
    print("  %-72s %6s %7s %6s" % ("", "chains", "buffers", "pins"))
    ordered = sorted(rows.items(), key=lambda item: (-item[1][1], -item[1][0], item[0]))
    for key, (chains, buffers, pins) in ordered[:limit]:
        print("  %-72s %6d %7d %6d" % (key, chains, buffers, pins))
    if limit is not None and len(ordered) > limit:
        print("  (%d more groups)" % (len(ordered) - limit))


def trace_top(top_chains, cells, drivers, loads, inputs, outputs, depth_limit):
    outputs_of = collections.defaultdict(list)
    for net, (name, pin) in drivers.items():
        outputs_of[name].append(net)
    inputs_of = collections.defaultdict(list)
    for net, pins in loads.items():
        for name, pin in pins:
            inputs_of[name].append(net)

    # Cells at the chain ends and in front of the chain heads
    load_masters = collections.Counter()
    load_prefixes = collections.defaultdict(collections.Counter)
    load_chains = collections.defaultdict(set)
    head_drivers = collections.defaultdict(lambda: [0, 0])
    port_heads = []
    port_buffered = []
    for head, net, members, ends in top_chains:
        for name, pin in ends:
            if "." in name:
                continue
            load_masters[cells[name]] += 1
            load_prefixes[name_prefix(name)][cells[name]] += 1
            load_chains[name_prefix(name)].add(head)
        if net in drivers:
            driver = drivers[net][0]
            label = (cell_label(driver), cells[driver])
            driver_inputs = inputs_of.get(driver, [])
            if (len(driver_inputs) == 1 and driver_inputs[0] not in drivers
                    and re.sub(r"\[\d+\]$", "", driver_inputs[0]) in inputs):
                port_buffered.append((driver_inputs[0], len(members)))
        elif re.sub(r"\[\d+\]$", "", net) in inputs:
            label = ("port " + re.sub(r"\[\d+\]", "[*]", net), "no driver")
            port_heads.append((net, len(members)))
        else:
            label = ("undriven net", "")
        head_drivers[label][0] += 1
        head_drivers[label][1] += len(members)

    print()
    print("trace-top: %d chains, %d buffers of class functional, top level"
          % (len(top_chains), sum(len(chain[2]) for chain in top_chains)))
    print()
    print("Top-level load cells by master")
    print("  %-46s %6s" % ("master", "cells"))
    for master, count in sorted(load_masters.items(), key=lambda item: (-item[1], item[0])):
        print("  %-46s %6d" % (master, count))
    print()
    print("Top-level load cells by name prefix")
    print("  %-24s %6s %6s  %s" % ("prefix", "cells", "chains", "masters"))
    for prefix, masters in sorted(load_prefixes.items(), key=lambda item: (-sum(item[1].values()), item[0])):
        print("  %-24s %6d %6d  %s" % (prefix, sum(masters.values()), len(load_chains[prefix]),
                                       " ".join("%s:%d" % item for item in masters.most_common())))
    print()
    print("Drivers of the chain heads")
    print("  %-46s %-22s %6s %7s" % ("driver", "master", "chains", "buffers"))
    for label, (chains, buffers) in sorted(head_drivers.items(), key=lambda item: (-item[1][1], item[0])):
        print("  %-46s %-22s %6d %7d" % (label[0], label[1], chains, buffers))
    for title, found in (("head input on an input port net", port_heads),
                         ("head behind a buffer whose input is an input port net", port_buffered)):
        ports = collections.Counter(re.sub(r"\[\d+\]", "[*]", port) for port, _ in found)
        print("  chains with %s: %d (%d buffers)%s"
              % (title, len(found), sum(size for _, size in found),
                 "".join(", %s %d" % item for item in sorted(ports.items()))))

    # Forward and backward cones of every chain
    units = collections.defaultdict(lambda: [set(), 0, 0])
    groups = collections.defaultdict(lambda: [set(), 0, 0])
    start_units = collections.defaultdict(lambda: [set(), 0, 0])
    start_groups = collections.defaultdict(lambda: [set(), 0, 0])
    pairs = collections.defaultdict(lambda: [set(), 0, 0])
    bound_chains = []
    dead_cells = set()
    undriven_nets = set()
    passed_total = 0
    forward_deepest = 0
    backward_deepest = 0
    empty = 0
    for head, net, members, ends in top_chains:
        endpoints, passed, cut, dead, deepest = trace_forward(ends, cells, outputs_of, loads, outputs, depth_limit)
        starts, _, back_cut, undriven, back_deepest = trace_backward(net, cells, drivers, inputs_of, inputs, depth_limit)
        passed_total += len(passed)
        forward_deepest = max(forward_deepest, deepest)
        backward_deepest = max(backward_deepest, back_deepest)
        dead_cells |= dead
        undriven_nets |= undriven
        if cut or back_cut:
            bound_chains.append((head, len(cut), len(back_cut)))
        if not endpoints:
            empty += 1
        end_keys = [endpoint_group(name, pin, cells) for name, pin in endpoints]
        start_keys = [start_group(name, pin, cells) for name, pin in starts]
        for table, keys, column in ((units, end_keys, 0), (groups, end_keys, 1),
                                    (start_units, start_keys, 0), (start_groups, start_keys, 1)):
            for key, pins in collections.Counter(key[column] for key in keys).items():
                table[key][0].add(head)
                table[key][2] += pins
        end_units = {key[0] for key in end_keys}
        begin_units = {key[0] for key in start_keys}
        for begin in begin_units:
            for end in end_units:
                pairs["%s -> %s" % (begin, end)][0].add(head)
    sizes = {chain[0]: len(chain[2]) for chain in top_chains}
    for table in (units, groups, start_units, start_groups, pairs):
        for key, row in table.items():
            row[1] = sum(sizes[head] for head in row[0])

    def rows(table):
        return {key: (len(row[0]), row[1], row[2]) for key, row in table.items()}

    print()
    print("Forward trace through %d combinational cells, at most %d deep (backward %d), depth bound %d"
          % (passed_total, forward_deepest, backward_deepest, depth_limit))
    print("A chain counts once in every group that it reaches, so the columns do not add up.")
    print_table("Endpoints by unit", rows(units))
    print_table("Endpoints by register (15 largest)", rows(groups), 15)
    print_table("Startpoints by unit", rows(start_units))
    print_table("Startpoints by register (15 largest)", rows(start_groups), 15)
    pair_rows = {key: (len(row[0]), row[1], 0) for key, row in pairs.items()}
    print()
    print("Paths by unit, startpoint -> endpoint")
    print("  %-72s %6s %7s" % ("", "chains", "buffers"))
    for key, (chains, buffers, _) in sorted(pair_rows.items(), key=lambda item: (-item[1][1], item[0])):
        print("  %-72s %6d %7d" % (key, chains, buffers))
    print()
    if bound_chains:
        print("Depth bound %d reached on %d chains (head, cells cut forward, backward):"
              % (depth_limit, len(bound_chains)))
        for head, forward, backward in bound_chains:
            print("  %-12s %5d %5d" % (head, forward, backward))
    else:
        print("Depth bound %d not reached" % depth_limit)
    if empty:
        print("Chains without an endpoint: %d" % empty)
    if dead_cells:
        print("Combinational cells without an output net: %d (%s)"
              % (len(dead_cells), " ".join(sorted(dead_cells)[:5])))
    if undriven_nets:
        print("Undriven nets in front of the chains: %d (%s)"
              % (len(undriven_nets), " ".join(sorted(undriven_nets)[:5])))

    # A cut cone leaves the tables short, so the run must not pass
    if bound_chains:
        print("hold_split: depth bound %d reached on %d chains, the trace is incomplete"
              % (depth_limit, len(bound_chains)), file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--trace-top", action="store_true",
                        help="trace the chains of class functional, top level to their registers")
    parser.add_argument("--depth", type=int, default=24,
                        help="combinational cells passed at most by --trace-top")
    args = parser.parse_args()
    if args.depth < 1:
        raise SystemExit("hold_split: --depth must be at least 1")
    cells, drivers, loads, inputs, outputs = read_netlist(args.netlist)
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
    top_chains = []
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
        if chosen == "functional, top level":
            top_chains.append((head, net, members, ends))
    total = sum(counts.values()) + unclassified
    if total != len(holds):
        raise SystemExit("hold_split: %d buffers counted of %d" % (total, len(holds)))
    print("hold-split: %d hold buffers in %s" % (len(holds), args.netlist))
    print("%-34s %7s %7s %7s %8s" % ("class", "buffers", "share", "chains", "longest"))
    for name, count in counts.most_common():
        print("%-34s %7d %6.1f%% %7d %8d" % (name, count, 100.0 * count / len(holds), chains[name], longest[name]))
    if unclassified:
        print("%-34s %7d" % ("no load found", unclassified))
    if args.trace_top:
        if not top_chains:
            raise SystemExit("hold_split: no chain of class functional, top level in %s" % args.netlist)
        return trace_top(top_chains, cells, drivers, loads, inputs, outputs, args.depth)
    return 0


if __name__ == "__main__":
    sys.exit(main())
