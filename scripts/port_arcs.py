#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_arcs.py  Largest port arc of each kind in Liberty models
# ----------------------------------------------------------------------------

import argparse
import re
import sys

ARC_KINDS = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "rising_edge": "clock to output", "falling_edge": "clock to output",
    "max_clock_tree_path": "clock tree, max", "min_clock_tree_path": "clock tree, min",
}
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")
SKIPPED_PORTS = ("core_rst_n", "hresetn")


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base == "scan_out":
        return "scan_out[7]" if name == "scan_out[7]" else "scan_out[0:6]"
    return base


def read_arcs(path):
    """Return {(port group, arc kind): largest value} of one model."""
    text = open(path).read()
    arcs = {}
    pins = list(re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text))
    if not pins:
        raise SystemExit("port_arcs: no pin groups in %s" % path)
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        body = text[match.end():end]
        group = port_group(match.group(1))
        if group in SKIPPED_PORTS:
            continue
        for timing in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
            kind_match = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            if not kind_match or kind_match.group(1) not in ARC_KINDS:
                continue
            kind = ARC_KINDS[kind_match.group(1)]
            values = []
            for table in TABLES:
                for block in re.findall(r"\b%s\s*\([^)]*\)\s*\{(.*?)\}" % table, timing, re.S):
                    found = re.search(r"values\s*\((.*?)\)\s*;", block, re.S)
                    if not found:
                        raise SystemExit("port_arcs: %s table of %s has no values" % (table, group))
                    values += [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", found.group(1))]
            if not values:
                raise SystemExit("port_arcs: %s arc of %s has no table" % (kind, match.group(1)))
            key = (group, kind)
            arcs[key] = max(arcs.get(key, -1e9), max(values))
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="LABEL=FILE of each Liberty model")
    args = parser.parse_args()
    columns = []
    for item in args.models:
        label, _, path = item.partition("=")
        if not path:
            raise SystemExit("port_arcs: give LABEL=FILE, not %s" % item)
        columns.append((label, read_arcs(path)))
    keys = []
    for _, arcs in columns:
        for key in arcs:
            if key not in keys:
                keys.append(key)
    print("%-14s %-16s %s" % ("Port", "Arc", "  ".join("%7s" % label for label, _ in columns)))
    for key in keys:
        cells = []
        for _, arcs in columns:
            cells.append("%7.1f" % arcs[key] if key in arcs else "%7s" % "-")
        print("%-14s %-16s %s" % (key[0], key[1], "  ".join(cells)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
