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
                     "gates": sorted(gates),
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
    return layout, rows, ready


def port_key(row):
    match = re.match(r"^s_axis_tdata\[(\d+)\]$", row["port"])
    return (0, int(match.group(1))) if match else (1, row["port"])


def report_layout(label, path, rows, ready, limit):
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
    lines.append("")
    data = max((row for row in rows if row["port"].startswith("s_axis_tdata")),
               key=lambda row: row["register_distance"])
    control = {row["port"]: row["register_distance"] for row in rows}
    summary = (label, data["register_distance"], data["port"], control.get("s_axis_tlast"),
               control.get("s_axis_tuser"), control.get("s_axis_tvalid"), worst_cell["cell_distance"],
               worst_cell["port"], ready["driver_distance"], ready["registers"][0][0], not far)
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description="Pixel port cells and registers against their pins")
    parser.add_argument("layouts", nargs="+", metavar="LABEL=DEF")
    parser.add_argument("--limit", type=float, default=20.0, help="distance of an input register in um")
    parser.add_argument("--measure", choices=("straight", "manhattan"), default="manhattan")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report")
    args = parser.parse_args()
    measure = euclid if args.measure == "straight" else manhattan

    lines = ["Pixel ports of the final layouts",
             "Distances in um from the pin centre to the cell centre, %s." % (
                 "in a straight line" if args.measure == "straight" else "in x plus y"),
             "An input register is one whose data the port reaches through logic alone.",
             ""]
    summaries = []
    missing = []
    passed = True
    try:
        lefs = kit_lefs(args.lef)
        for item in args.layouts:
            label, _, path = item.partition("=")
            if not path:
                raise ReadingError("give LABEL=DEF, not %s" % item)
            if not os.path.exists(path):
                missing.append((label, path))
                continue
            _, rows, ready = read_layout(path, lefs, measure)
            text, summary = report_layout(label, path, rows, ready, args.limit)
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
        for (label, data, data_port, last, user, valid, cell, cell_port, driver, behind, holds) in summaries:
            lines.append("%-8s %6.1f %-18s %6.1f %6.1f %6.1f  %6.1f %-17s %7.1f %7.1f  %s" % (
                label, data, data_port, last, user, valid, cell, cell_port, driver, behind,
                "within %g um" % args.limit if holds else "beyond %g um" % args.limit))
        for label, path in missing:
            lines.append("%-10s not measured, %s not found" % (label, path))
        lines.append("")
        lines.append("pixel-ports: %d layouts read, %d missing" % (len(summaries), len(missing)))
        if missing or not summaries:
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
