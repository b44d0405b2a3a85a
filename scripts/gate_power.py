#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_power.py  Register clock power and activity by clock gate
# ----------------------------------------------------------------------------
"""Splits the register clock pins of the power reading by the clock gate, or
clock port, that drives them, and sets each gate's enable duty beside the
data activity of its registers."""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_reading  # noqa: E402

CLOCK_PORTS = ("core_clk", "hclk")
REGISTER_CELLS = re.compile(r"(SDF|DFF|DHL|DLL)")
# A register's clock pin and its gate's output see the same edges in the
# zero-delay workload, so a larger gap means that the activity belongs to
# another netlist
CLOCK_MATCH = 0.005
RECONCILE_W = 1e-9


def fail(message):
    print(f"gate_power: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Inputs
# ============================================================================

def read_activity(path):
    """Pin toggles per second and static probability, by pin name."""
    line_pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"activity {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = line_pattern.match(line)
        if not match:
            fail(f"activity {path} line {number} not parsed: {line[:80]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"activity {path} line {number} not parsed: {line[:80]}")
    if not activity:
        fail(f"activity {path} holds no pin activity")
    return activity


def pin_activity(activity, pin):
    if pin not in activity:
        fail(f"no workload activity for {pin}; the activity is not of this netlist")
    return activity[pin]


def data_pin(activity, register):
    for pin in ("QN", "Q"):
        if f"{register}.{pin}" in activity:
            return activity[f"{register}.{pin}"]
    fail(f"no workload activity for the output of {register}")


# ============================================================================
# Gates
# ============================================================================

def root_port(name, sources):
    seen = set()
    while name not in CLOCK_PORTS:
        if name in seen or name not in sources:
            fail(f"clock source of {name} is not traced to a clock port")
        seen.add(name)
        name = sources[name]
    return name


def gate_figures(rows, activity):
    sources = {row["instance"]: row["clock_source"] for row in rows}
    cycles = {}
    for port in CLOCK_PORTS:
        cycles[port] = pin_activity(activity, port)[0] / 2
        if cycles[port] <= 0:
            fail(f"clock port {port} does not toggle in the workload")

    gates = collections.OrderedDict()
    for port in CLOCK_PORTS:
        gates[port] = {"gate": f"{port} (ungated)", "unit": "", "clock": port, "duty": 1.0, "enable": 1.0,
                       "own_w": 0.0, "tree_w": 0.0, "registers": [], "srams": 0}
    for row in sorted(rows, key=lambda row: row["instance"]):
        if row["cell"].startswith("ICG"):
            name = row["instance"]
            port = root_port(row["clock_source"], sources)
            pulses = pin_activity(activity, f"{name}.GCLK")[0] / 2
            gates[name] = {"gate": re.sub(r"\.u_icg$", "", name), "unit": name.split(".", 1)[0],
                           "clock": port, "duty": pulses / cycles[port],
                           "enable": pin_activity(activity, f"{name}.ENA")[1],
                           "own_w": row["internal_w"] + row["switching_w"], "tree_w": 0.0,
                           "registers": [], "srams": 0}
    if len(gates) == len(CLOCK_PORTS):
        fail("the instance table holds no clock gate")

    tree_above = 0.0
    for row in rows:
        source = row["clock_source"]
        if row["clock_role"] == "tree" and not row["cell"].startswith("ICG"):
            if source in CLOCK_PORTS:
                tree_above += row["internal_w"] + row["switching_w"]
            elif source in gates:
                gates[source]["tree_w"] += row["internal_w"] + row["switching_w"]
            else:
                fail(f"clock buffer {row['instance']} has no traced source")
        elif row["clock_role"] == "sink":
            if source not in gates:
                fail(f"clock sink {row['instance']} has no traced source")
            gate = gates[source]
            if row["cell"].startswith("fakeram"):
                gate["srams"] += 1
                continue
            if not REGISTER_CELLS.match(row["cell"]):
                fail(f"clock sink {row['instance']} of cell {row['cell']} is neither register nor SRAM")
            name = row["instance"]
            port_cycles = cycles[gate["clock"]]
            pulses = pin_activity(activity, f"{name}.CLK")[0] / 2 / port_cycles
            if abs(pulses - gate["duty"]) > CLOCK_MATCH * max(gate["duty"], 1e-3):
                fail(f"{name} takes {pulses:.4f} clock pulses per cycle where its source "
                     f"{gate['gate']} gives {gate['duty']:.4f}")
            changes = data_pin(activity, name)[0] / port_cycles
            gate["registers"].append({"name": name, "pins_w": row["clock_part_w"],
                                      "pulses": pulses, "changes": changes})
    return gates, tree_above, cycles


def bank_of(register):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$\w+$", "", register))


def summarize_gate(gate):
    registers = gate["registers"]
    duty = gate["duty"]
    banks = collections.defaultdict(list)
    for register in registers:
        banks[bank_of(register["name"])].append(register)

    # A bank changes in no more cycles than the sum of its bits' changes and
    # in no fewer than its busiest bit, so the pulses in which the whole bank
    # holds its value are bounded from both sides
    bank_rows = []
    for bank, members in sorted(banks.items()):
        changes = [member["changes"] for member in members]
        pins_w = sum(member["pins_w"] for member in members)
        held_low = max(0.0, 1 - sum(changes) / duty) if duty > 0 else 0.0
        held_high = max(0.0, 1 - max(changes) / duty) if duty > 0 else 0.0
        bank_rows.append({"bank": bank, "bits": len(members), "pins_w": pins_w, "changes": sum(changes),
                          "busiest": max(changes), "held_low": held_low, "held_high": held_high})

    # A pulse that finds a register's own bit unchanged costs its clock pin in
    # full, which only a gate per register could save
    bit_held_w = sum(register["pins_w"] * max(0.0, 1 - register["changes"] / register["pulses"])
                     for register in registers if register["pulses"] > 0)
    count = len(registers)
    return {"count": count, "pins_w": sum(row["pins_w"] for row in bank_rows),
            "mean_change": sum(register["changes"] for register in registers) / count if count else 0.0,
            "held_low_w": sum(row["pins_w"] * row["held_low"] for row in bank_rows),
            "held_high_w": sum(row["pins_w"] * row["held_high"] for row in bank_rows),
            "bit_held_w": bit_held_w, "banks": bank_rows}


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instance table of power_groups.tcl")
    parser.add_argument("activity", help="workload activity of the same sign-off run")
    parser.add_argument("report", help="sign-off report.json of the same run")
    parser.add_argument("--top", default="eqf_top", help="top module the run must be of")
    parser.add_argument("--largest", type=int, default=15, help="rows of the gate and bank tables")
    parser.add_argument("--tsv", help="figures of every gate")
    parser.add_argument("--banks", help="figures of every register bank")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        fail(f"report {args.report}: {error}")
    if report.get("top") != args.top:
        fail(f"run {args.report} is of {report.get('top')}, not {args.top}")
    figures = report.get("figures", {})
    if "workload_ns" not in figures:
        fail(f"report {args.report} holds no workload figures")
    rows = power_reading.read_table(args.table)
    activity = read_activity(args.activity)
    gates, tree_above, cycles = gate_figures(rows, activity)
    summaries = {name: summarize_gate(gate) for name, gate in gates.items()}

    # Reconciliation with the group
    groups, _, _ = power_reading.summarize(rows, {})
    group_w = groups["Register clock pins"]["dynamic"]
    split_w = sum(summary["pins_w"] for summary in summaries.values())
    if abs(split_w - group_w) > RECONCILE_W:
        fail(f"gates sum to {split_w * 1e3:.6f} mW against {group_w * 1e3:.6f} mW for the group")

    # Totals
    gated = [name for name in gates if name not in CLOCK_PORTS]
    workload_s = figures["workload_ns"] * 1e-9
    total = {key: sum(summaries[name][key] for name in gates)
             for key in ("count", "held_low_w", "held_high_w", "bit_held_w")}
    ungated_w = sum(summaries[port]["pins_w"] for port in CLOCK_PORTS)
    ungated_low_w = sum(summaries[port]["held_low_w"] for port in CLOCK_PORTS)
    print(f"Run {os.path.dirname(os.path.abspath(args.report))}: {cycles['core_clk'] * workload_s:.0f} core_clk"
          f" and {cycles['hclk'] * workload_s:.0f} hclk cycles in the workload")
    print(f"{len(gated)} clock gates; {total['count']} registers and"
          f" {sum(gate['srams'] for gate in gates.values())} SRAM clock pins behind gates and ports")
    print()
    print(f"Register clock pins   {split_w * 1e3:8.4f} mW by gate and port")
    print(f"Reading's group       {group_w * 1e3:8.4f} mW, difference {(split_w - group_w) * 1e3:+.1e} mW")
    print(f"Ungated registers     {ungated_w * 1e3:8.4f} mW")
    print(f"Clock gates           {sum(gates[name]['own_w'] for name in gated) * 1e3:8.4f} mW")
    print(f"Tree below the gates  {sum(gates[name]['tree_w'] for name in gated) * 1e3:8.4f} mW")
    print(f"Tree above the gates  {tree_above * 1e3:8.4f} mW")
    print(f"Sign-off clock power  {figures.get('clock_power_mw', float('nan')):8.4f} mW")
    print()
    print(f"Pins in pulses where the bank holds   {total['held_low_w'] * 1e3:.4f} to {total['held_high_w'] * 1e3:.4f} mW"
          f" ({ungated_low_w * 1e3:.4f} mW or more ungated)")
    print(f"Pins in pulses where the bit holds    {total['bit_held_w'] * 1e3:.4f} mW")
    print()

    order = sorted(gates, key=lambda name: -summaries[name]["pins_w"])
    table = []
    for name in order[:args.largest]:
        gate, summary = gates[name], summaries[name]
        table.append([gate["gate"], gate["unit"] or gate["clock"], summary["count"], gate["srams"],
                      f"{gate['duty']:.3f}", f"{summary['mean_change']:.3f}", f"{summary['pins_w'] * 1e3:.3f}",
                      f"{(gate['own_w'] + gate['tree_w']) * 1e3:.3f}",
                      f"{summary['held_low_w'] * 1e3:.3f}-{summary['held_high_w'] * 1e3:.3f}"])
    print(f"Largest {args.largest} by register clock pin power. Duty is gated clock pulses (GCLK toggles / 2) per")
    print("cycle of the clock port. Data is output toggles per register per cycle. Held is the pin power")
    print("in pulses where a register bank keeps its value, as bounds from the toggle counts.")
    print()
    print(power_reading.rst_table(["Gate", "Unit", "Regs", "SRAMs", "Duty", "Data", "Pins mW", "Gate+tree mW",
                                   "Held mW"], table))
    print()

    banks = [(gates[name], bank) for name in gates for bank in summaries[name]["banks"]]
    banks.sort(key=lambda item: -item[1]["pins_w"] * item[1]["held_low"])
    table = []
    for gate, bank in banks[:args.largest]:
        table.append([bank["bank"], gate["gate"], bank["bits"], f"{gate['duty']:.3f}", f"{bank['changes']:.4f}",
                      f"{bank['pins_w'] * 1e3:.4f}", f"{bank['held_low']:.3f}"])
    print(f"Largest {args.largest} banks by pin power in pulses where they hold. Changes is the sum of the bits'")
    print("output toggles per cycle, an upper bound on the cycles in which the bank changes.")
    print()
    print(power_reading.rst_table(["Bank", "Gate", "Bits", "Duty", "Changes", "Pins mW", "Held at least"], table))
    print()

    table = []
    for gate, bank in sorted(((gates[port], bank) for port in CLOCK_PORTS for bank in summaries[port]["banks"]),
                             key=lambda item: (item[0]["clock"], -item[1]["pins_w"], item[1]["bank"])):
        table.append([bank["bank"], gate["clock"], bank["bits"], f"{bank['changes'] / bank['bits']:.4f}",
                      f"{bank['busiest']:.4f}", f"{bank['pins_w'] * 1e3:.4f}"])
    print("Registers clocked straight from the tree, with output toggles per bit and cycle:")
    print()
    print(power_reading.rst_table(["Bank", "Clock", "Bits", "Data mean", "Data max", "Pins mW"], table))

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("gate\tunit\tclock\tregisters\tsrams\tenable_duty\tena_probability\tdata_mean"
                      "\tpins_mw\tgate_mw\ttree_mw\theld_low_mw\theld_high_mw\tbit_held_mw\n")
            for name in order:
                gate, summary = gates[name], summaries[name]
                out.write("\t".join([
                    gate["gate"], gate["unit"], gate["clock"], str(summary["count"]), str(gate["srams"]),
                    f"{gate['duty']:.5f}", f"{gate['enable']:.5f}", f"{summary['mean_change']:.5f}",
                    f"{summary['pins_w'] * 1e3:.5f}", f"{gate['own_w'] * 1e3:.5f}", f"{gate['tree_w'] * 1e3:.5f}",
                    f"{summary['held_low_w'] * 1e3:.5f}", f"{summary['held_high_w'] * 1e3:.5f}",
                    f"{summary['bit_held_w'] * 1e3:.5f}"]) + "\n")
    if args.banks:
        with open(args.banks, "w") as out:
            out.write("bank\tgate\tclock\tbits\tenable_duty\tchanges\tbusiest\tpins_mw\theld_low\theld_high\n")
            for gate, bank in banks:
                out.write("\t".join([
                    bank["bank"], gate["gate"], gate["clock"], str(bank["bits"]), f"{gate['duty']:.5f}",
                    f"{bank['changes']:.5f}", f"{bank['busiest']:.5f}", f"{bank['pins_w'] * 1e3:.5f}",
                    f"{bank['held_low']:.4f}", f"{bank['held_high']:.4f}"]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
