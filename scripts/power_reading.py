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
import tomllib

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
    "Spare cells",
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


def sram_instances(instances):
    return sorted(name for name, (master, _) in instances.items() if master.startswith("fakeram_"))


def fixed_sram_mw(limits_path, masters):
    """Fixed power of each SRAM master, as the limits give it to sign-off."""
    with open(limits_path, "rb") as limits:
        macro_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    missing = sorted(set(masters) - set(macro_mw))
    if missing:
        sys.exit(f"power-reading: no power.macro_mw for {', '.join(missing)} in {limits_path}")
    return {master: float(macro_mw[master]) for master in masters}


# ============================================================================
# Period
# ============================================================================

def core_period_ps(sdc_path):
    """Period of core_clk in a mode's constraints. Sign-off writes them in
    ns, so ns is taken unless the file sets its time unit."""
    text = open(sdc_path).read()
    unit = re.search(r"^\s*set_units\b.*-time\s+(\w+)", text, re.M)
    scale = {"ns": 1e3, "ps": 1.0}.get(unit.group(1) if unit else "ns")
    if scale is None:
        sys.exit(f"power-reading: time unit {unit.group(1)} of {sdc_path} is neither ns nor ps")
    periods = []
    for line in text.splitlines():
        if re.match(r"\s*create_clock\b", line) and re.search(r"-name\s+\{?core_clk\b", line):
            period = re.search(r"-period\s+([0-9.eE+-]+)", line)
            if period:
                periods.append(float(period.group(1)) * scale)
    if len(periods) != 1:
        sys.exit(f"power-reading: {len(periods)} core_clk periods in {sdc_path}, one expected")
    return periods[0]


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
    # Spare cells for metal-only fixes, their flops' clock pins with them
    if name.startswith("spare_"):
        return "Spare cells"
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
    sram_pulses = {}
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
                sram_pulses[row["instance"]] = row["pulses_per_s"]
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
    parser.add_argument("--sdc", required=True, help="constraints of the run's power check, for core_clk")
    parser.add_argument("--limits", required=True, help="limits of the run, for the SRAMs' fixed power")
    parser.add_argument("--json", help="group figures in mW, for a later comparison")
    args = parser.parse_args()

    rows = read_table(args.table)
    instances, loads = read_netlist(args.netlist)
    units = assign_units(instances, loads)
    figures = json.load(open(args.report))["figures"]
    total_mw = figures["power_mw"]
    period_ps = core_period_ps(args.sdc)
    srams = sram_instances(instances)
    if not srams:
        sys.exit(f"power-reading: no fakeram_* instance in {args.netlist}")
    masters = collections.Counter(instances[name][0] for name in srams)
    master_mw = fixed_sram_mw(args.limits, masters)
    fixed_mw = sum(master_mw[master] * count for master, count in masters.items())

    groups, leakage, pulses_per_s = summarize(rows, units)
    if sorted(pulses_per_s) != srams:
        sys.exit(f"power-reading: {len(pulses_per_s)} SRAMs in the instance table, {len(srams)} in the netlist")
    pulses = [pulses_per_s[name] * period_ps * 1e-12 for name in srams]
    # An SRAM clock is a gated core_clk, so more than one pulse a cycle means
    # that the period and the activity do not belong together
    if min(pulses) <= 0 or max(pulses) > 1.0:
        sys.exit(f"power-reading: SRAM clock pulses per cycle {min(pulses):.3f} to {max(pulses):.3f}"
                 f" at {period_ps:.1f} ps, outside 0 to 1")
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
    summary["SRAM fixed"] = fixed_mw
    fixed_text = ", ".join(f"{count} at {master_mw[master]:g} mW" for master, count in sorted(masters.items()))
    table.append([f"SRAM fixed power, {fixed_text}", len(srams), f"{fixed_mw:.3f}",
                  f"{100 * fixed_mw / total_mw:.1f}", ""])
    table.append(["Sum", "", f"{measured_mw + fixed_mw:.3f}", f"{100 * (measured_mw + fixed_mw) / total_mw:.1f}", ""])

    print(f"Sign-off power_mw {total_mw:.3f}, clock_power_mw {figures['clock_power_mw']:.3f};"
          f" instance table {measured_mw:.3f} mW beside the fixed {fixed_mw:g} mW")
    print()
    print(rst_table(["Group", "Cells", "mW", "Share %", "Largest (mW)"], table))
    print()
    master_text = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    pulse_text = ", ".join(f"{value:.3f}" for value in pulses)
    print(f"SRAM clock pulses per core cycle of {period_ps:.1f} ps ({master_text}):")
    print(f"  per SRAM {pulse_text}, mean {sum(pulses) / len(pulses):.3f}; all SRAMs {sum(pulses):.3f}")
    clock = groups.get("Clock buffers and inverters")
    if clock:
        print(f"Clock buffers and inverters: internal {clock['internal'] * 1e3:.3f} mW,"
              f" switching {clock['switching'] * 1e3:.3f} mW")
    if args.json:
        summary["pulses"] = pulses
        summary["pulses_total"] = sum(pulses)
        summary["sram_count"] = len(srams)
        summary["period_ps"] = period_ps
        summary["power_mw"] = total_mw
        summary["clock_power_mw"] = figures["clock_power_mw"]
        json.dump(summary, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    sys.exit(main())
