#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pixel_arcs.py  Pixel port arcs of Liberty models, port by port
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from port_arc_diff import ARC_KINDS, TABLES, Reader, fail, parse_liberty

PIXEL = re.compile(r"^s_axis_(tdata\[\d+\]|tvalid|tuser|tlast|tready)$")
KIND_ORDER = ("setup", "hold", "clock to output, late", "clock to output, early")


def read_model(path, options):
    """Worst arc of each pixel port and kind: {port: {kind: (value, edge)}}, and pin capacitances."""
    library = parse_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1:
        fail("%s holds %d cells, expected the macro alone" % (path, len(cells)))
    reader = Reader(library, path, options.clock_slew, options.data_slew, options.load, None)
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")
    arcs = {}
    capacitance = {}
    for pin in pins:
        for name in pin.args:
            if not PIXEL.match(name):
                continue
            if "capacitance" in pin.attributes:
                capacitance[name] = float(pin.attributes["capacitance"])
            for timing in pin.children("timing"):
                timing_type = timing.attributes.get("timing_type", "combinational")
                if timing_type not in ARC_KINDS:
                    fail("%s: pin %s has timing_type %s" % (path, name, timing_type))
                kind, sign = ARC_KINDS[timing_type]
                if kind == "clock to output":
                    if "sdf_cond" in timing.attributes:
                        kind, sign = "clock to output, early", -1
                    else:
                        kind = "clock to output, late"
                if kind not in KIND_ORDER:
                    continue
                if timing.attributes.get("related_pin") != options.clock:
                    fail("%s: %s arc of %s is related to %s" % (path, kind, name,
                                                                timing.attributes.get("related_pin")))
                for table in timing.groups:
                    if table.kind not in TABLES:
                        continue
                    value = reader.value(table, "%s %s of %s" % (timing_type, table.kind, name))
                    current = arcs.setdefault(name, {}).get(kind)
                    if current is None or sign * value > sign * current[0]:
                        arcs[name][kind] = (value, TABLES[table.kind])
    if not arcs:
        fail("%s: no pixel port arc found" % path)
    return arcs, capacitance


def port_key(name):
    match = re.match(r"^s_axis_tdata\[(\d+)\]$", name)
    return (0, int(match.group(1)), "") if match else (1, 0, name)


def main():
    parser = argparse.ArgumentParser(description="Pixel port arcs of Liberty models, port by port")
    parser.add_argument("models", nargs="+", metavar="LABEL=LIB")
    parser.add_argument("--ports", default="s_axis_tlast,s_axis_tuser,s_axis_tvalid,s_axis_tdata[8],s_axis_tready",
                        help="ports of the short table; the worst other s_axis_tdata bit is added")
    parser.add_argument("--worst-of", default="", help="LABEL whose arcs pick the worst other data bit")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="clock pin transition in ps")
    parser.add_argument("--data-slew", type=float, default=20.0, help="data pin transition in ps")
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF")
    options = parser.parse_args()

    models = []
    for item in options.models:
        label, _, path = item.partition("=")
        if not path:
            fail("give LABEL=LIB, not %s" % item)
        models.append((label, path) + read_model(path, options))
    chosen = [port.strip() for port in options.ports.split(",") if port.strip()]
    ports = sorted(set().union(*(arcs.keys() for _, _, arcs, _ in models)), key=port_key)
    for port in chosen:
        if port not in ports:
            fail("port %s has no arc in the models" % port)

    print("pixel-arcs: tables interpolated at clock transition %.1f ps, data transition %.1f ps, load %.2f fF"
          % (options.clock_slew, options.data_slew, options.load))
    for label, path, _, _ in models:
        print("pixel-arcs: %-10s %s" % (label, path))
    print("Worst edge of each arc in ps: largest setup, hold and late delay, smallest early delay.")
    print("Pin capacitance in fF.")
    print()

    header = "%-17s %-22s" % ("Port", "Arc") + "".join(" %14s" % label for label, _, _, _ in models)
    print(header)
    for port in ports:
        for kind in KIND_ORDER:
            cells = []
            for _, _, arcs, _ in models:
                value = arcs.get(port, {}).get(kind)
                cells.append(" %14s" % ("%.1f %s" % value if value else "-"))
            if any(cell.strip() != "-" for cell in cells):
                print("%-17s %-22s%s" % (port, kind, "".join(cells)))
        if any(port in capacitance for _, _, _, capacitance in models):
            print("%-17s %-22s%s" % (port, "pin capacitance", "".join(
                " %14s" % ("%.2f" % capacitance[port] if port in capacitance else "-")
                for _, _, _, capacitance in models)))
    print()

    # Worst other data bit of each arc kind in the chosen model
    labels = [label for label, _, _, _ in models]
    pick = options.worst_of or labels[-1]
    if pick not in labels:
        fail("--worst-of %s names no model" % pick)
    pick_arcs = models[labels.index(pick)][2]
    others = [port for port in ports if port.startswith("s_axis_tdata") and port not in chosen]
    print("Chosen ports, with the worst other s_axis_tdata bit of each arc in %s" % pick)
    print(header)
    for kind in ("setup", "hold"):
        worst = max((port for port in others if kind in pick_arcs.get(port, {})),
                    key=lambda port: pick_arcs[port][kind][0], default=None)
        for port in [name for name in chosen if name != "s_axis_tready"] + ([worst] if worst else []):
            print("%-17s %-22s%s" % (port + ("*" if port == worst else ""), kind, "".join(
                " %14s" % ("%.1f %s" % arcs[port][kind] if kind in arcs.get(port, {}) else "-")
                for _, _, arcs, _ in models)))
    for kind in ("clock to output, late", "clock to output, early"):
        for port in [name for name in chosen if name == "s_axis_tready"]:
            print("%-17s %-22s%s" % (port, kind, "".join(
                " %14s" % ("%.1f %s" % arcs[port][kind] if kind in arcs.get(port, {}) else "-")
                for _, _, arcs, _ in models)))
    print("* worst other data bit of that arc in %s" % pick)
    return 0


if __name__ == "__main__":
    sys.exit(main())
