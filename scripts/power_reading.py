#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_reading.py  Power by group from an instance power table
# ----------------------------------------------------------------------------
"""Sums the instance table of power_groups.tcl into the groups of the power
reading, and writes the tables of the run record in reStructuredText."""

import argparse
import collections
import json
import re
import sys

FIXED_SRAM_MW = 18.0
CLOCK_HZ = 1.0625e9
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "rd_out"}
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "max_cap", "max_length", "load_slew",
                   "input", "output", "remap")
GROUP_ORDER = [
    "Clock buffers and inverters",
    "Clock gates",
    "Register clock pins",
    "Register data",
    "Hold buffers",
    "Repair and port buffers",
    "SRAM clock pins and outputs",
    "Scan and ECO cells",
]


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    """Instances with their nets by pin, and the loads of each net."""
    text = open(path).read()
    instances = {}
    loads = collections.defaultdict(list)
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", body, re.S):
            pins[pin] = re.findall(r"\\\S+|[\w\[\]]+", nets.strip("{}"))
        instances[name] = (master, pins)
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append(name)
    return instances, loads


def unit_of(name):
    return name.split(".", 1)[0] if name.startswith("u_") else None


def assign_units(instances, loads):
    """A cell without a unit in its name takes the unit of the nearest named
    cells that it drives, forward through other unnamed cells."""
    units = {}
    for name in instances:
        if unit_of(name) is None:
            seen = {name}
            frontier = [name]
            found = collections.Counter()
            while frontier and not found and len(seen) < 2000:
                following = []
                for cell in frontier:
                    for pin, nets in instances[cell][1].items():
                        if pin not in OUTPUT_PINS:
                            continue
                        for net in nets:
                            for load in loads.get(net, []):
                                if load in seen:
                                    continue
                                seen.add(load)
                                if unit_of(load):
                                    found[unit_of(load)] += 1
                                else:
                                    following.append(load)
                frontier = following
            units[name] = found.most_common(1)[0][0] if found else "top level"
    return units


# ============================================================================
# Groups
# ============================================================================

def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            for key in ("internal_w", "switching_w", "leakage_w", "clock_part_w", "pulses_per_s"):
                fields[key] = float(fields[key])
            rows.append(fields)
    return rows


def group_of(row, units):
    name, cell, role = row["instance"], row["cell"], row["clock_role"]
    if cell.startswith("fakeram"):
        return "SRAM clock pins and outputs"
    if cell.startswith("ICG"):
        return "Clock gates"
    if role == "tree":
        return "Clock buffers and inverters"
    if row["clock_part_w"] > 0 or (role == "sink" and re.match(r"(SDF|DFF|DLL|DHL)", cell)):
        return "Registers"
    if name.startswith("hold"):
        return "Hold buffers"
    if name.startswith(REPAIR_PREFIXES):
        return "Repair and port buffers"
    if name.startswith(("scan_", "eco_")):
        return "Scan and ECO cells"
    unit = unit_of(name) or units.get(name, "top level")
    return "Logic, " + unit


def summarize(rows, units):
    groups = collections.defaultdict(lambda: {"dynamic": 0.0, "internal": 0.0, "switching": 0.0,
                                              "count": 0, "members": collections.Counter()})
    leakage = collections.Counter()
    sram_pulses = []
    for row in rows:
        group = group_of(row, units)
        dynamic = row["internal_w"] + row["switching_w"]
        leakage[group] += row["leakage_w"]
        if group == "Registers":
            clock = row["clock_part_w"]
            parts = [("Register clock pins", clock, row["cell"]),
                     ("Register data", dynamic - clock, unit_of(row["instance"]) or "top level")]
        else:
            key = row["cell"] if not group.startswith("Logic") else re.sub(r"_ASAP7.*", "", row["cell"])
            if group == "SRAM clock pins and outputs":
                key = row["instance"]
                sram_pulses.append(row["pulses_per_s"] / CLOCK_HZ)
            parts = [(group, dynamic, key)]
        for name, value, key in parts:
            entry = groups[name]
            entry["dynamic"] += value
            entry["count"] += 1
            entry["members"][key] += value
            if name == group:
                entry["internal"] += row["internal_w"]
                entry["switching"] += row["switching_w"]
    return groups, leakage, sram_pulses


# ============================================================================
# Tables
# ============================================================================

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def largest(counter, count=3):
    return ", ".join(f"{re.sub(r'_ASAP7_75t_', ' ', key)} {value * 1e3:.2f}"
                     for key, value in counter.most_common(count))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instance table of power_groups.tcl")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("report", help="sign-off report.json of the same run")
    parser.add_argument("--json", help="group figures in mW, for a later comparison")
    args = parser.parse_args()

    rows = read_table(args.table)
    instances, loads = read_netlist(args.netlist)
    units = assign_units(instances, loads)
    figures = json.load(open(args.report))["figures"]
    total_mw = figures["power_mw"]

    groups, leakage, pulses = summarize(rows, units)
    measured_mw = sum(entry["dynamic"] for entry in groups.values()) * 1e3 + sum(leakage.values()) * 1e3

    order = [name for name in GROUP_ORDER if name in groups]
    order += sorted((name for name in groups if name.startswith("Logic")), key=lambda name: -groups[name]["dynamic"])
    table = []
    summary = {}
    for name in order:
        entry = groups[name]
        power_mw = entry["dynamic"] * 1e3
        summary[name] = power_mw
        table.append([name, entry["count"], f"{power_mw:.3f}", f"{100 * power_mw / total_mw:.1f}",
                      largest(entry["members"])])
    leakage_mw = sum(leakage.values()) * 1e3
    summary["Leakage"] = leakage_mw
    table.append(["Leakage, every cell and SRAM", "", f"{leakage_mw:.3f}", f"{100 * leakage_mw / total_mw:.1f}",
                  largest(leakage)])
    summary["SRAM fixed"] = FIXED_SRAM_MW
    table.append(["SRAM fixed power, six at 3 mW", 6, f"{FIXED_SRAM_MW:.3f}", f"{100 * FIXED_SRAM_MW / total_mw:.1f}", ""])
    table.append(["Sum", "", f"{measured_mw + FIXED_SRAM_MW:.3f}", f"{100 * (measured_mw + FIXED_SRAM_MW) / total_mw:.1f}", ""])

    print(f"Sign-off power_mw {total_mw:.3f}, clock_power_mw {figures['clock_power_mw']:.3f};"
          f" instance table {measured_mw:.3f} mW beside the fixed {FIXED_SRAM_MW:.0f} mW")
    print()
    print(rst_table(["Group", "Cells", "mW", "Share %", "Largest (mW)"], table))
    print()
    pulse_text = ", ".join(f"{value:.3f}" for value in pulses)
    print(f"SRAM clock pulses per core cycle: {pulse_text} (mean {sum(pulses) / max(len(pulses), 1):.3f})")
    clock = groups.get("Clock buffers and inverters")
    if clock:
        print(f"Clock buffers and inverters: internal {clock['internal'] * 1e3:.3f} mW,"
              f" switching {clock['switching'] * 1e3:.3f} mW")
    if args.json:
        summary["pulses"] = pulses
        summary["power_mw"] = total_mw
        summary["clock_power_mw"] = figures["clock_power_mw"]
        json.dump(summary, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    sys.exit(main())
