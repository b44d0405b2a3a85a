#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_flops.py  Spare flops by clock domain and clock gate
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import OrderedDict

from check_floorplan import CheckError, trace_chain
from layout_nets import Layout, LayoutError, kit_lefs, manhattan, register_name

SPARE_FLOP = re.compile(r"^spare_(\d+)_flop$")
CLOCK_PASS_PREFIXES = ("BUF", "HB", "INV", "CKINV")
# Logic depth at which the walk back from a gate enable stops
ENABLE_DEPTH = 12


class TraceError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    """Master and pin connections of each cell of a flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        raise TraceError(str(error))
    cell = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    cells = {}
    for statement in text.split(";"):
        match = cell.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(match.group(3))}
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not cells:
        raise TraceError("%s holds no cell instance" % path)
    return cells


def agree(netlist, inst, pin, net):
    """A connection of the layout must be the netlist's own."""
    if netlist is None:
        return
    entry = netlist.get(inst)
    if entry is None:
        raise TraceError("%s is in the layout but not in the netlist" % inst)
    if entry[1].get(pin) != net:
        raise TraceError("%s/%s is on net %s in the layout and on %s in the netlist"
                         % (inst, pin, net, entry[1].get(pin)))


# ============================================================================
# RTL enables
# ============================================================================

def read_rtl(directory):
    """Text of each module in the RTL folder."""
    modules = {}
    if not os.path.isdir(directory):
        raise TraceError("RTL folder %s not found" % directory)
    for name in sorted(os.listdir(directory)):
        if not name.endswith(".sv"):
            continue
        text = open(os.path.join(directory, name)).read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    if "eqf_top" not in modules:
        raise TraceError("RTL folder %s holds no eqf_top" % directory)
    return modules


def child_module(modules, parent, instance):
    pattern = (r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?" + re.escape(instance) + r"\s*\(")
    match = re.search(pattern, modules.get(parent, ""))
    return match.group(1) if match and match.group(1) in modules else None


def gate_enable(modules, gate):
    """RTL enable of a clock gate cell u_a.g_b[3].u_c_gate.u_icg, or None."""
    parts = re.findall(r"[^.\[\]]+(?:\[\d+\])?", gate)
    if len(parts) < 2 or parts[-1] != "u_icg":
        return None
    module = "eqf_top"
    for part in parts[:-2]:
        if part.startswith("g_"):
            continue
        module = child_module(modules, module, re.sub(r"\[\d+\]$", "", part))
        if module is None:
            return None
    wrapper = parts[-2]
    match = re.search(r"\beqf_clock_gate\s+" + re.escape(wrapper) + r"\s*\((.*?)\);", modules[module], re.S)
    if not match:
        return None
    enable = re.search(r"\.enable\s*\((.*?)\)\s*,\s*\.", match.group(1), re.S)
    return " ".join(enable.group(1).split()) if enable else None


# ============================================================================
# Tracing
# ============================================================================

def trace_clock(layout, netlist, net, memo):
    """Clock port and clock gates (nearest first) behind a clock net."""
    if net in memo:
        return memo[net]
    gates = []
    cells = 0
    current = net
    for _ in range(64):
        if current is None:
            raise TraceError("the trace from %s reaches an open input" % net)
        if current in memo:
            port, behind, below = memo[current]
            memo[net] = (port, gates + behind, cells + below)
            return memo[net]
        try:
            inst, pin = layout.driver(current)
        except LayoutError as error:
            raise TraceError(str(error))
        if inst == "PIN":
            memo[net] = (pin, gates, cells)
            return memo[net]
        master = layout.master(inst)
        agree(netlist, inst, pin, current)
        if master.startswith("ICG"):
            gates.append(inst)
            current = layout.net_of(inst, "CLK")
            agree(netlist, inst, "CLK", current)
        elif master.startswith(CLOCK_PASS_PREFIXES):
            cells += 1
            current = layout.net_of(inst, "A")
            agree(netlist, inst, "A", current)
        else:
            raise TraceError("net %s is driven by %s (%s), which is no clock buffer, inverter or gate"
                             % (current, inst, master))
    raise TraceError("the trace from %s passes more than 64 cells" % net)


def enable_sources(layout, net):
    """Driver of an enable net, and the registers and ports of its fan-in."""
    inst, pin = layout.driver(net)
    first = "port %s" % pin if inst == "PIN" else "%s (%s)" % (register_name(inst), layout.master(inst))
    sources = set()
    cells = set()
    frontier = [(net, 0)]
    seen = set()
    cut = False
    while frontier:
        current, depth = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        inst, pin = layout.driver(current)
        if inst == "PIN":
            sources.add("port " + pin)
        elif layout.is_sequential(inst):
            sources.add(register_name(inst))
        elif depth >= ENABLE_DEPTH:
            cut = True
        else:
            cells.add(inst)
            frontier.extend((input_net, depth + 1) for _, input_net in layout.inputs(inst))
    return first, sources, len(cells), cut


def bus_groups(names):
    """Register bits folded into buses: name[0..7]."""
    buses = OrderedDict()
    for name in sorted(names):
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    folded = []
    for base, bits in buses.items():
        bits = [bit for bit in bits if bit is not None]
        folded.append("%s[%d..%d]" % (base, min(bits), max(bits)) if len(bits) > 1 else
                      "%s[%d]" % (base, bits[0]) if bits else base)
    return folded


# ============================================================================
# Report
# ============================================================================

def reading(args):
    layout = Layout(args.def_file, kit_lefs(args.lef))
    netlist = read_netlist(args.netlist) if args.netlist else None
    modules = read_rtl(args.rtl)

    flops = sorted((name for name in layout.components if SPARE_FLOP.match(name)),
                   key=lambda name: int(SPARE_FLOP.match(name).group(1)))
    if not flops:
        raise TraceError("%s holds no spare flop" % args.def_file)

    # Chains and their clock domains
    memo = {}
    chain_count = len([name for name in layout.design.pins if re.match(r"^scan_in\[\d+\]$", name)])
    if chain_count == 0:
        raise TraceError("%s has no scan_in port" % args.def_file)
    chain_flops = []
    for index in range(chain_count):
        try:
            members = [flop for flop in trace_chain(layout.design, index)[0] if not SPARE_FLOP.match(flop)]
        except CheckError as error:
            raise TraceError(str(error))
        for position, flop in enumerate(members):
            port, _, _ = trace_clock(layout, netlist, layout.net_of(flop, "CLK"), memo)
            chain_flops.append((flop, index, position, len(members), port, layout.centre(flop)))

    # Registers on free-running leaves, by domain
    free_running = {}
    for inst in layout.components:
        if layout.is_register(inst) and not SPARE_FLOP.match(inst) and layout.net_of(inst, "CLK"):
            net = layout.net_of(inst, "CLK")
            port, gates, _ = trace_clock(layout, netlist, net, memo)
            if not gates:
                free_running.setdefault(port, []).append((inst, net, layout.centre(inst)))

    rows = []
    for flop in flops:
        master = layout.master(flop)
        if not master.startswith("SDF"):
            raise TraceError("%s is %s, not a scan flop" % (flop, master))
        net = layout.net_of(flop, "CLK")
        agree(netlist, flop, "CLK", net)
        port, gates, cells = trace_clock(layout, netlist, net, memo)
        if port not in ("core_clk", "hclk"):
            raise TraceError("clock of %s comes from port %s" % (flop, port))
        place = layout.centre(flop)
        row = {"flop": flop, "place": place, "port": port, "leaf": net, "cells": cells,
               "gate": gates[0] if gates else None, "gates": gates}
        if gates:
            enable_net = layout.net_of(gates[0], "ENA")
            agree(netlist, gates[0], "ENA", enable_net)
            first, sources, cone, cut = enable_sources(layout, enable_net)
            row.update(enable_net=enable_net, enable_driver=first, sources=bus_groups(sources), cone=cone,
                       cut=cut, rtl=gate_enable(modules, gates[0]),
                       gate_distance=manhattan(place, layout.centre(gates[0])))
        same = [entry for entry in chain_flops if entry[4] == port]
        if not same:
            raise TraceError("no chain flop on %s for %s" % (port, flop))
        nearest = min(same, key=lambda entry: manhattan(place, entry[5]))
        row["chain"] = nearest[:4] + (manhattan(place, nearest[5]), layout.net_of(nearest[0], "SE"))
        row["free"] = {}
        for domain, registers in sorted(free_running.items()):
            inst, leaf, where = min(registers, key=lambda entry: manhattan(place, entry[2]))
            row["free"][domain] = (inst, leaf, manhattan(place, where))
        rows.append(row)
    return rows, chain_count


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def gate_label(gate):
    return re.sub(r"\.u_icg$", "", gate)


def write_report(args, rows, chain_count):
    lines = ["Spare flops of %s" % args.def_file,
             "netlist  %s" % (args.netlist or "not read"),
             "RTL      %s" % args.rtl,
             "",
             "Places are cell centres in um. Distances are in x plus y, in um, from the",
             "spare flop to its clock gate and to the nearest chain flop of its domain,",
             "given as chain, position from scan_in, chain length and its scan enable net.",
             "Tree counts the clock buffers and inverters between the clock port and the flop.",
             ""]
    header = "%-14s %15s %-8s %5s  %-46s %6s  %s" % ("Spare flop", "Place", "Domain", "Tree", "Clock gate",
                                                   "Gate", "Nearest chain flop")
    lines.append(header)
    for row in rows:
        chain_flop, index, position, length, distance, enable = row["chain"]
        lines.append("%-14s %15s %-8s %5d  %-46s %6s  chain %d, %d of %d, %.1f um, %s, %s" % (
            row["flop"], "(%.2f, %.2f)" % row["place"], row["port"], row["cells"],
            gate_label(row["gate"]) if row["gate"] else "none, free-running leaf " + row["leaf"],
            "%.1f" % row["gate_distance"] if row["gate"] else "-",
            index, position + 1, length, distance, enable, register_name(chain_flop)))
    lines.append("")

    lines.append("Nearest register on a free-running leaf of each domain")
    for row in rows:
        lines.append("%-14s %s" % (row["flop"], ", ".join(
            "%s %.1f um, %s on %s" % (domain, distance, register_name(inst), leaf)
            for domain, (inst, leaf, distance) in row["free"].items())))
    lines.append("")

    lines.append("Enables of the clock gates")
    gates = OrderedDict()
    for row in rows:
        key = (row["port"], row["gate"])
        gates.setdefault(key, []).append(row)
    for (port, gate), members in sorted(gates.items(), key=lambda item: (item[0][0], natural(item[0][1] or ""))):
        if gate is None:
            continue
        row = members[0]
        lines.append("  %s (%s)" % (gate_label(gate), port))
        lines.append("    RTL enable     %s" % (row["rtl"] or "not found in the RTL"))
        lines.append("    enable net     %s, driven by %s" % (row["enable_net"], row["enable_driver"]))
        lines.append("    fan-in         %d cells%s, from %s" % (
            row["cone"], " (cut at depth %d)" % ENABLE_DEPTH if row["cut"] else "",
            ", ".join(row["sources"]) or "nothing"))
    lines.append("")

    lines.append("Spare flops by clock domain and clock gate")
    lines.append("%-8s %-46s %-48s %s" % ("Domain", "Clock gate", "RTL enable", "Spare flops"))
    for (port, gate), members in sorted(gates.items(), key=lambda item: (item[0][0], natural(item[0][1] or ""))):
        lines.append("%-8s %-46s %-48s %d (%s)" % (
            port, gate_label(gate) if gate else "none (free-running)",
            (members[0]["rtl"] or "-") if gate else "-", len(members),
            " ".join(re.sub(r"^spare_(\d+)_flop$", r"\1", row["flop"]) for row in members)))
    gated = sum(1 for row in rows if row["gate"])
    lines.append("")
    lines.append("spare-flops: %d spare flops traced to their clock ports, %d behind a clock gate, "
                 "%d free-running, %d gates, %d chains" % (len(rows), gated, len(rows) - gated,
                                                           len({row["gate"] for row in rows if row["gate"]}),
                                                           chain_count))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Spare flops by clock domain and clock gate")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--netlist", help="netlist of the same layout, checked hop by hop")
    parser.add_argument("--rtl", default="rtl", help="RTL folder for the gate enables")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        rows, chain_count = reading(args)
        lines = write_report(args, rows, chain_count)
        passed = True
    except (TraceError, LayoutError) as error:
        lines = ["spare-flops: FAIL, %s" % error]
        passed = False
    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write(text)
    sys.stdout.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
