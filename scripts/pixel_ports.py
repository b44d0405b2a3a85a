#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pixel_ports.py  Pixel port cells and registers against their pins
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

from layout_nets import Layout, LayoutError, euclid, kit_lefs, manhattan, register_name

PIXEL_INPUT = re.compile(r"^s_axis_(tdata\[\d+\]|tvalid|tuser|tlast)$")
READY = "s_axis_tready"
COEF_OUTPUT = re.compile(r"^coef_(data\[\d+\]|valid|fault)$")
BUFFER_MASTER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
# Logic depth at which the walk from a port stops
WALK_DEPTH = 16


class ReadingError(Exception):
    pass


# ============================================================================
# Walks
# ============================================================================

def forward_registers(layout, net):
    """Registers and clock gates whose data the port reaches through logic."""
    registers = set()
    gates = set()
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, depth = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in layout.loads(current):
            if inst == "PIN":
                continue
            master = layout.master(inst)
            if master.startswith("ICG"):
                gates.add(inst)
            elif layout.is_sequential(inst):
                registers.add(inst)
            elif depth < WALK_DEPTH:
                frontier.extend((output, depth + 1) for _, output in layout.outputs(inst))
            else:
                raise ReadingError("the walk from %s passes more than %d cells" % (net, WALK_DEPTH))
    return registers, gates


def backward_registers(layout, net):
    """Registers and ports that reach a net through logic."""
    sources = set()
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, depth = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        inst, pin = layout.driver(current)
        if inst == "PIN":
            sources.add(("PIN", pin))
        elif layout.is_sequential(inst):
            sources.add((inst, pin))
        elif depth < WALK_DEPTH:
            frontier.extend((input_net, depth + 1) for _, input_net in layout.inputs(inst))
        else:
            raise ReadingError("the walk back from %s passes more than %d cells" % (net, WALK_DEPTH))
    return sources


def output_register(layout, net):
    """The register that drives a net through buffers and inverters alone."""
    cells = []
    start = net
    for _ in range(WALK_DEPTH):
        inst, pin = layout.driver(net)
        if inst == "PIN" or layout.is_sequential(inst):
            return inst, cells
        if not BUFFER_MASTER.match(layout.master(inst)):
            return None, cells + [inst]
        cells.append(inst)
        inputs = layout.inputs(inst)
        if len(inputs) != 1:
            raise ReadingError("buffer %s has %d signal inputs" % (inst, len(inputs)))
        net = inputs[0][1]
    raise ReadingError("the walk back from %s passes more than %d buffers" % (start, WALK_DEPTH))


# ============================================================================
# Reading
# ============================================================================

def read_layout(path, lefs, measure):
    layout = Layout(path, lefs)
    ports = sorted(name for name in layout.design.pins if PIXEL_INPUT.match(name))
    if not ports or READY not in layout.design.pins:
        raise ReadingError("%s has no pixel ports" % path)
    rows = []
    for port in ports:
        pin = layout.port_centre(port)
        net = layout.pin_net.get(("PIN", port))
        if net is None:
            raise ReadingError("port %s of %s is not connected" % (port, path))
        first = [inst for inst, _ in layout.loads(net) if inst != "PIN"]
        registers, gates = forward_registers(layout, net)
        if not first or not registers:
            raise ReadingError("port %s of %s reaches no cell or no register" % (port, path))
        cell = max(first, key=lambda inst: measure(pin, layout.centre(inst)))
        register = max(registers, key=lambda inst: measure(pin, layout.centre(inst)))
        rows.append({"port": port,
                     "cell": cell, "cell_master": layout.master(cell),
                     "cell_distance": measure(pin, layout.centre(cell)),
                     "register": register, "register_count": len(registers),
                     "register_distance": measure(pin, layout.centre(register)),
                     "registers": sorted((measure(pin, layout.centre(inst)), inst) for inst in registers),
                     "gates": sorted(gates),
                     "gate_distances": [measure(pin, layout.centre(gate)) for gate in sorted(gates)],
                     "gate_distance": max((measure(pin, layout.centre(gate)) for gate in gates), default=None)})

    pin = layout.port_centre(READY)
    net = layout.pin_net.get(("PIN", READY))
    driver, _ = layout.driver(net)
    if driver == "PIN":
        raise ReadingError("%s of %s is driven by a port" % (READY, path))
    sources = [inst for inst, _ in backward_registers(layout, net) if inst != "PIN"]
    if not sources:
        raise ReadingError("%s of %s has no register behind it" % (READY, path))
    ready = {"driver": driver, "driver_master": layout.master(driver),
             "driver_distance": measure(pin, layout.centre(driver)),
             "registers": sorted(((measure(pin, layout.centre(inst)), inst) for inst in sources), reverse=True)}

    outputs = []
    for port in sorted(name for name in layout.design.pins if COEF_OUTPUT.match(name)):
        pin = layout.port_centre(port)
        net = layout.pin_net.get(("PIN", port))
        if net is None:
            raise ReadingError("port %s of %s is not connected" % (port, path))
        driver, _ = layout.driver(net)
        if driver == "PIN":
            raise ReadingError("%s of %s is driven by a port" % (port, path))
        register, cells = output_register(layout, net)
        if register == "PIN":
            raise ReadingError("%s of %s is driven by a port through buffers" % (port, path))
        outputs.append({"port": port,
                        "driver": driver, "driver_master": layout.master(driver),
                        "driver_distance": measure(pin, layout.centre(driver)),
                        "register": register, "cells": cells,
                        "register_distance": None if register is None else measure(pin, layout.centre(register))})
    if not outputs:
        raise ReadingError("%s has no coefficient ports" % path)
    return layout, rows, ready, outputs


def port_key(row):
    match = re.match(r"^(s_axis_tdata|coef_data)\[(\d+)\]$", row["port"])
    return (0, int(match.group(2))) if match else (1, row["port"])


def misses(rows, ready, outputs, limit):
    """Judged distances beyond the limit, as (port, cell, um)."""
    found = []
    for row in sorted(rows, key=port_key):
        found += [(row["port"], register_name(inst), distance) for distance, inst in row["registers"]
                  if distance > limit]
        found += [(row["port"], gate, distance) for gate, distance in zip(row["gates"], row["gate_distances"])
                  if distance > limit]
    if ready["driver_distance"] > limit:
        found.append((READY, ready["driver"], ready["driver_distance"]))
    for row in sorted(outputs, key=port_key):
        if row["register"] is None:
            found.append((row["port"], "no register through buffers, %s" % row["cells"][-1], None))
        elif row["register_distance"] > limit:
            found.append((row["port"], register_name(row["register"]), row["register_distance"]))
    return found


def worst_output(outputs, kind):
    """The farthest coefficient register of one port kind."""
    group = [row for row in outputs if row["port"].split("[")[0] == kind]
    if not group:
        return None, None
    row = max(group, key=lambda row: float("inf") if row["register"] is None else row["register_distance"])
    return row["register_distance"], row["port"]


def report_layout(label, path, rows, ready, outputs, limit, judged):
    lines = ["%s  %s" % (label, path)]
    lines.append("  %-17s %-34s %-22s %7s  %-44s %7s  %s" % (
        "Port", "First cell", "Master", "um", "Farthest input register", "um", "Registers, gates"))
    for row in sorted(rows, key=port_key):
        lines.append("  %-17s %-34s %-22s %7.1f  %-44s %7.1f  %d, %s" % (
            row["port"], row["cell"], row["cell_master"], row["cell_distance"],
            register_name(row["register"]), row["register_distance"], row["register_count"],
            ", ".join("%s %.1f um" % (gate, row["gate_distance"]) for gate in row["gates"]) or "none"))
    lines.append("  %-17s %-34s %-22s %7.1f" % (READY, ready["driver"], ready["driver_master"],
                                                ready["driver_distance"]))
    for distance, inst in ready["registers"]:
        lines.append("  %-17s %-57s %7.1f  behind %s" % ("", register_name(inst), distance, READY))
    lines.append("  %-17s %-34s %-22s %7s  %-44s %7s  %s" % (
        "Port", "Driver", "Master", "um", "Output register", "um", "Cells between"))
    for row in sorted(outputs, key=port_key):
        lines.append("  %-17s %-34s %-22s %7.1f  %-44s %7s  %s" % (
            row["port"], row["driver"], row["driver_master"], row["driver_distance"],
            register_name(row["register"]) if row["register"] else "none through buffers",
            "%.1f" % row["register_distance"] if row["register"] else "-",
            ", ".join(row["cells"]) or "none"))
    worst_register = max(rows, key=lambda row: row["register_distance"])
    worst_cell = max(rows, key=lambda row: row["cell_distance"])
    far = [row["port"] for row in sorted(rows, key=port_key) if row["register_distance"] > limit]
    lines.append("  worst input register %.1f um (%s), worst first cell %.1f um (%s), %s driver %.1f um, "
                 "farthest register behind it %.1f um, %s" % (
                     worst_register["register_distance"], worst_register["port"],
                     worst_cell["cell_distance"], worst_cell["port"], READY, ready["driver_distance"],
                     ready["registers"][0][0],
                     "every input register within %g um" % limit if not far else
                     "%d ports beyond %g um: %s" % (len(far), limit, " ".join(far))))
    coef_data, coef_port = worst_output(outputs, "coef_data")
    coef_valid, _ = worst_output(outputs, "coef_valid")
    coef_fault, _ = worst_output(outputs, "coef_fault")
    worst_driver = max(outputs, key=lambda row: row["driver_distance"])
    lines.append("  worst coefficient register %s (%s), coef_valid %s, coef_fault %s, "
                 "worst output driver %.1f um (%s)" % (
                     "%.1f um" % coef_data if coef_data is not None else "through logic", coef_port,
                     "%.1f um" % coef_valid if coef_valid is not None else "through logic",
                     "%.1f um" % coef_fault if coef_fault is not None else "through logic",
                     worst_driver["driver_distance"], worst_driver["port"]))
    found = misses(rows, ready, outputs, limit)
    if judged:
        lines.append("  judged against %g um, %s" % (
            limit, "every distance within" if not found else "%d misses" % len(found)))
        for port, cell, distance in found:
            lines.append(("  miss %-17s %-51s %s" % (
                port, cell, "%7.1f" % distance if distance is not None else "")).rstrip())
    lines.append("")
    data = max((row for row in rows if row["port"].startswith("s_axis_tdata")),
               key=lambda row: row["register_distance"])
    control = {row["port"]: row["register_distance"] for row in rows}
    gate = max((row["gate_distance"] for row in rows if row["gates"]), default=None)
    summary = (label, data["register_distance"], data["port"], control.get("s_axis_tlast"),
               control.get("s_axis_tuser"), control.get("s_axis_tvalid"), worst_cell["cell_distance"],
               worst_cell["port"], ready["driver_distance"], ready["registers"][0][0], not far,
               gate, coef_data, coef_port, coef_valid, coef_fault, worst_driver["driver_distance"],
               worst_driver["port"], len(found) if judged else None)
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description="Pixel port cells and registers against their pins")
    parser.add_argument("layouts", nargs="+", metavar="LABEL=DEF")
    parser.add_argument("--limit", type=float, default=20.0, help="distance of a port register or cell in um")
    parser.add_argument("--enforce", action="append", default=[], metavar="LABEL",
                        help="fail when a judged distance of this layout exceeds the limit")
    parser.add_argument("--measure", choices=("straight", "manhattan"), default="manhattan")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report")
    args = parser.parse_args()
    measure = euclid if args.measure == "straight" else manhattan

    lines = ["Pixel ports of the final layouts",
             "Distances in um from the pin centre to the cell centre, %s." % (
                 "in a straight line" if args.measure == "straight" else "in x plus y"),
             "An input register is one whose data the port reaches through logic alone.",
             "An output register is one that drives its port through buffers and inverters alone.",
             ""]
    summaries = []
    missing = []
    failed = []
    passed = True
    try:
        lefs = kit_lefs(args.lef)
        labels = [item.partition("=")[0] for item in args.layouts]
        for label in args.enforce:
            if label not in labels:
                raise ReadingError("no layout labelled %s to judge" % label)
        for item in args.layouts:
            label, _, path = item.partition("=")
            if not path:
                raise ReadingError("give LABEL=DEF, not %s" % item)
            if not os.path.exists(path):
                missing.append((label, path))
                continue
            _, rows, ready, outputs = read_layout(path, lefs, measure)
            text, summary = report_layout(label, path, rows, ready, outputs, args.limit, label in args.enforce)
            lines += text
            summaries.append(summary)
    except (ReadingError, LayoutError) as error:
        lines.append("pixel-ports: FAIL, %s" % error)
        passed = False
    if passed:
        lines.append("Input register distances per port kind, the worst first cell, and the driver of %s" % READY)
        lines.append("with the farthest register behind it, in um")
        lines.append("%-8s %-25s %6s %6s %6s  %-24s %7s %7s  %s" % (
            "Layout", "Worst data register", "tlast", "tuser", "tvalid", "Worst first cell", "Ready", "Behind",
            "Input registers"))
        for (label, data, data_port, last, user, valid, cell, cell_port, driver, behind, holds) in \
                (summary[:11] for summary in summaries):
            lines.append("%-8s %6.1f %-18s %6.1f %6.1f %6.1f  %6.1f %-17s %7.1f %7.1f  %s" % (
                label, data, data_port, last, user, valid, cell, cell_port, driver, behind,
                "within %g um" % args.limit if holds else "beyond %g um" % args.limit))
        for label, path in missing:
            lines.append("%-10s not measured, %s not found" % (label, path))
        lines.append("")
        lines.append("Input clock gate, output register distances per port kind and the worst output driver,")
        lines.append("in um, with the judgement of each layout against %g um" % args.limit)
        lines.append("%-8s %6s  %-25s %6s %6s  %-24s  %s" % (
            "Layout", "Gate", "Worst coef_data register", "valid", "fault", "Worst output driver", "Judged"))
        for summary in summaries:
            label = summary[0]
            gate, coef_data, coef_port, coef_valid, coef_fault, driver, driver_port, count = summary[11:]
            lines.append("%-8s %6s  %6s %-18s %6s %6s  %6.1f %-17s  %s" % (
                label, "%.1f" % gate if gate is not None else "-",
                "%.1f" % coef_data if coef_data is not None else "-", coef_port or "",
                "%.1f" % coef_valid if coef_valid is not None else "-",
                "%.1f" % coef_fault if coef_fault is not None else "-", driver, driver_port,
                "reported only" if count is None else "holds" if not count else "%d misses" % count))
            if count:
                failed.append((label, count))
        for label, path in missing:
            lines.append("%-10s not measured, %s not found" % (label, path))
        lines.append("")
        lines.append("pixel-ports: %d layouts read, %d missing" % (len(summaries), len(missing)))
        if missing or not summaries:
            passed = False
        if failed or missing:
            lines.append("pixel-ports: FAIL, %s" % ", ".join(
                ["%s has %d misses against %g um" % (label, count, args.limit) for label, count in failed] +
                ["%s not measured" % label for label, _ in missing]))
            passed = False
        elif args.enforce:
            lines.append("pixel-ports: PASS, %s within %g um" % (" ".join(args.enforce), args.limit))
    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write(text)
    sys.stdout.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
