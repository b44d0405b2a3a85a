#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_arc_diff.py  Port arcs of two Liberty models by port group
# ----------------------------------------------------------------------------

import argparse
import re
import sys

GROUPS = ("pixel stream s_axis_*", "s_axis_tready", "coefficients coef_*", "AHB inputs",
          "AHB outputs", "scan", "resets", "clocks", "other")

# Arc kind and the direction in which it is worst: +1 largest, -1 smallest
ARC_KINDS = {
    "setup_rising": ("setup", 1), "setup_falling": ("setup", 1),
    "hold_rising": ("hold", 1), "hold_falling": ("hold", 1),
    "recovery_rising": ("recovery", 1), "recovery_falling": ("recovery", 1),
    "removal_rising": ("removal", 1), "removal_falling": ("removal", 1),
    "rising_edge": ("clock to output", 1), "falling_edge": ("clock to output", 1),
    "max_clock_tree_path": ("clock tree, max", 1), "min_clock_tree_path": ("clock tree, min", -1),
    "min_pulse_width": ("min pulse width", 1), "minimum_period": ("minimum period", 1),
    "combinational": ("combinational", 1),
}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\r?\n|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def fail(message):
    raise SystemExit("port_arc_diff: " + message)


# ============================================================================
# Liberty reader
# ============================================================================

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            line = text.count("\n", 0, position) + 1
            fail("%s line %d: unreadable text %r" % (path, line, gap.strip()[:20]))
        position = match.end()
        token = match.group(0)
        if token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append((token, match.start()))
    if text[position:].strip():
        fail("%s: unreadable text at the end" % path)
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        fail("cannot read %s: %s" % (path, error))
    tokens = tokenize(text, path)
    if not tokens:
        fail("%s is empty" % path)
    cursor = [0]

    def where():
        offset = tokens[min(cursor[0], len(tokens) - 1)][1]
        return "%s line %d" % (path, text.count("\n", 0, offset) + 1)

    def take(expected=None):
        if cursor[0] >= len(tokens):
            fail("%s ends inside a group" % path)
        token = tokens[cursor[0]][0]
        if expected is not None and token != expected:
            fail("%s: expected %r, found %r" % (where(), expected, token))
        cursor[0] += 1
        return token

    def peek():
        return tokens[cursor[0]][0] if cursor[0] < len(tokens) else None

    def body(group, closed):
        while True:
            token = peek()
            if token is None:
                if closed:
                    fail("%s ends inside group %s" % (path, group.kind))
                return
            if token == "}":
                if not closed:
                    fail("%s: unmatched '}'" % where())
                take()
                return
            name = take()
            if not re.match(r"^[A-Za-z_][\w.]*$", name):
                fail("%s: unexpected %r" % (where(), name))
            token = take()
            if token == ":":
                value = []
                while peek() not in (";", "}", None):
                    value.append(unquote(take()))
                if peek() == ";":
                    take()
                group.attributes[name] = " ".join(value)
            elif token == "(":
                args = []
                while peek() != ")":
                    token = take()
                    if token != ",":
                        args.append(unquote(token))
                take(")")
                if peek() == "{":
                    take()
                    child = Group(name, args)
                    body(child, True)
                    group.groups.append(child)
                else:
                    if peek() == ";":
                        take()
                    group.complex.setdefault(name, []).append(args)
            else:
                fail("%s: unexpected %r after %s" % (where(), token, name))

    top = Group("file", [])
    body(top, False)
    libraries = top.children("library")
    if len(libraries) != 1:
        fail("%s holds %d library groups, expected one" % (path, len(libraries)))
    return libraries[0]


# ============================================================================
# Tables
# ============================================================================

def numbers(strings, what):
    values = []
    for item in strings:
        for field in item.split(","):
            field = field.strip()
            if not field:
                continue
            try:
                values.append(float(field))
            except ValueError:
                fail("%s: %r is not a number" % (what, field))
    return values


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


class Reader:
    """Evaluates tables at one slew and load, or at their first index."""

    def __init__(self, library, path, clock_slew, data_slew, load, index):
        self.path = path
        self.points = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew,
                       "constrained_pin_transition": data_slew,
                       "total_output_net_capacitance": load}
        self.index = index
        self.templates = {}
        for template in library.children("lu_table_template"):
            variables = []
            for number in (1, 2, 3):
                variable = template.attributes.get("variable_%d" % number)
                if variable is None:
                    break
                axis = template.complex.get("index_%d" % number)
                if axis:
                    axis = numbers(axis[0], "%s: template %s" % (path, template.args[0]))
                variables.append((variable, axis))
            self.templates[template.args[0]] = variables

    def value(self, table, what):
        name = table.args[0] if table.args else ""
        values = table.complex.get("values")
        if not values:
            fail("%s: %s has no values" % (self.path, what))
        flat = numbers(values[0], "%s: %s" % (self.path, what))
        if name == "scalar":
            if len(flat) != 1:
                fail("%s: scalar table of %s holds %d values" % (self.path, what, len(flat)))
            return flat[0]
        if name not in self.templates:
            fail("%s: %s uses template %s, which is not defined" % (self.path, what, name))
        axes = []
        for number, (variable, axis) in enumerate(self.templates[name], 1):
            own = table.complex.get("index_%d" % number)
            if own:
                axis = numbers(own[0], "%s: %s" % (self.path, what))
            if not axis:
                fail("%s: %s has no index_%d" % (self.path, what, number))
            if any(high <= low for low, high in zip(axis, axis[1:])):
                fail("%s: index_%d of %s does not rise" % (self.path, number, what))
            if variable not in self.points:
                fail("%s: %s varies with %s, which this reading does not set" % (self.path, what, variable))
            axes.append((variable, axis))
        size = 1
        for _, axis in axes:
            size *= len(axis)
        if size != len(flat):
            fail("%s: %s holds %d values for %d index points" % (self.path, what, len(flat), size))
        if len(axes) > 2:
            fail("%s: %s has %d axes, at most two are read" % (self.path, what, len(axes)))
        if self.index is not None:
            return flat[0]
        if len(axes) == 1:
            return interpolate(axes[0][1], flat, self.points[axes[0][0]])
        width = len(axes[1][1])
        rows = [interpolate(axes[1][1], flat[row * width:(row + 1) * width], self.points[axes[1][0]])
                for row in range(len(axes[0][1]))]
        return interpolate(axes[0][1], rows, self.points[axes[0][0]])


# ============================================================================
# Port arcs
# ============================================================================

def port_group(name, direction, is_clock):
    base = re.sub(r"\[\d+\]$", "", name)
    if is_clock:
        return "clocks"
    if re.search(r"(rst|reset)", base):
        return "resets"
    if base.startswith("scan_"):
        return "scan"
    if base == "s_axis_tready":
        return "s_axis_tready"
    if base.startswith("s_axis_"):
        return "pixel stream s_axis_*"
    if base.startswith("coef_"):
        return "coefficients coef_*"
    if base.startswith("h"):
        return "AHB inputs" if direction == "input" else "AHB outputs"
    return "other"


def read_arcs(path, options):
    """Return ({(group, kind, clock, edge): (worst value, pin)}, {group: pins})."""
    library = parse_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1:
        fail("%s holds %d cells, expected the macro alone" % (path, len(cells)))
    reader = Reader(library, path, options.clock_slew, options.data_slew, options.load, options.index)
    pins = []
    for pin in cells[0].children("pin"):
        pins.append((pin, pin.attributes.get("direction")))
    for bus in cells[0].children("bus"):
        for pin in bus.children("pin"):
            pins.append((pin, pin.attributes.get("direction", bus.attributes.get("direction"))))
    if not pins:
        fail("%s: cell %s has no pins" % (path, cells[0].args[0]))
    arcs = {}
    counts = {}
    for pin, direction in pins:
        if direction not in ("input", "output", "inout"):
            fail("%s: pin %s has direction %s" % (path, pin.args, direction))
        for name in pin.args:
            group = port_group(name, direction, pin.attributes.get("clock") == "true")
            counts[group] = counts.get(group, 0) + 1
            found = {}
            for timing in pin.children("timing"):
                timing_type = timing.attributes.get("timing_type", "combinational")
                if timing_type not in ARC_KINDS:
                    fail("%s: pin %s has timing_type %s, which this reading does not know"
                         % (path, name, timing_type))
                kind, sign = ARC_KINDS[timing_type]
                clock = timing.attributes.get("related_pin", name)

                # The model writer puts the early times of an output arc in the
                # group with an sdf_cond, and the late times in the plain group
                if kind == "clock to output":
                    if "sdf_cond" in timing.attributes:
                        kind, sign = "clock to output, early", -1
                    else:
                        kind = "clock to output, late"
                tables = [table for table in timing.groups if table.kind in TABLES]
                if not tables:
                    fail("%s: %s arc of %s has no table" % (path, timing_type, name))
                for table in tables:
                    what = "%s %s of %s" % (timing_type, table.kind, name)
                    value = reader.value(table, what)
                    key = (group, kind, clock, TABLES[table.kind])
                    found.setdefault(key, []).append(value)
                    current = arcs.get(key)
                    if current is None or sign * value > sign * current[0]:
                        arcs[key] = (value, name)
            for key, values in found.items():
                if key[1] != "clock to output, early":
                    continue
                late = found.get((key[0], "clock to output, late") + key[2:])
                if late and min(values) > max(late):
                    fail("%s: early arc of %s lies above its late arc" % (path, name))
    if not arcs:
        fail("%s: no port arc found" % path)
    return arcs, counts


def main():
    parser = argparse.ArgumentParser(description="Port arcs of two Liberty models by port group")
    parser.add_argument("old", help="Liberty model of the earlier release")
    parser.add_argument("new", help="Liberty model of the later release")
    parser.add_argument("--limit", type=float, default=30.0, help="change in ps that flags a group")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="clock pin transition in ps")
    parser.add_argument("--data-slew", type=float, default=20.0, help="data pin transition in ps")
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF")
    parser.add_argument("--index", choices=("first",),
                        help="read each table at the first index of every axis instead")
    options = parser.parse_args()

    old_arcs, old_counts = read_arcs(options.old, options)
    new_arcs, new_counts = read_arcs(options.new, options)

    print("port-arc-diff: old %s" % options.old)
    print("port-arc-diff: new %s" % options.new)
    if options.index:
        print("Tables read at the first index of each axis, the smallest transition and load of each table")
    else:
        print("Tables interpolated at clock transition %.1f ps, data transition %.1f ps, load %.2f fF"
              % (options.clock_slew, options.data_slew, options.load))
    print("Worst over the group's pins: largest setup, hold and late delay, smallest early delay")
    print("Edge of the data pin for constraints, of the output for delays, of the clock for clock arcs")
    print()
    print("%-22s %-22s %-9s %-4s %8s %8s %8s  %-16s %s"
          % ("Group", "Arc", "Clock", "Edge", "Old", "New", "Change", "Worst pin, new", "Flag"))
    keys = sorted(set(old_arcs) | set(new_arcs), key=lambda key: (GROUPS.index(key[0]), key[1:]))
    moved = {}
    for key in keys:
        old = old_arcs.get(key)
        new = new_arcs.get(key)
        group, kind, clock, edge = key
        if old is None or new is None:
            flag = "only in new" if old is None else "only in old"
            moved.setdefault(group, []).append((float("inf"), kind, clock, edge))
            print("%-22s %-22s %-9s %-4s %8s %8s %8s  %-16s %s" % (
                group, kind, clock, edge, "-" if old is None else "%.1f" % old[0],
                "-" if new is None else "%.1f" % new[0], "-", new[1] if new else old[1], flag))
            continue
        change = new[0] - old[0]
        flag = ""
        if abs(change) > options.limit:
            flag = "moved > %g ps" % options.limit
            moved.setdefault(group, []).append((abs(change), kind, clock, edge))
        print("%-22s %-22s %-9s %-4s %8.1f %8.1f %+8.1f  %-16s %s" % (
            group, kind, clock, edge, old[0], new[0], change, new[1], flag))

    print()
    print("%-22s %9s %9s  %s" % ("Group", "Pins, old", "Pins, new", "Largest move"))
    for group in GROUPS:
        if group not in old_counts and group not in new_counts:
            continue
        changes = [item for item in moved.get(group, []) if item[0] != float("inf")]
        missing = len(moved.get(group, [])) - len(changes)
        note = "%.1f ps, %s %s %s (flagged)" % max(changes) if changes else "within %g ps" % options.limit
        if missing:
            note += ", %d arcs in one model only" % missing
        print("%-22s %9d %9d  %s" % (group, old_counts.get(group, 0), new_counts.get(group, 0), note))
    flagged = [group for group in GROUPS if group in moved]
    print()
    print("port-arc-diff: %d of %d groups move by more than %g ps%s"
          % (len(flagged), len(set(old_counts) | set(new_counts)), options.limit,
             (": " + ", ".join(flagged)) if flagged else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
