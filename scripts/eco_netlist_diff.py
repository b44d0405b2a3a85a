#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_netlist_diff.py  Logic changes between two netlists, as a patch
# ----------------------------------------------------------------------------
"""Compare the frozen and the patched synthesized netlists and write the ECO.

Registers, ports and macro pins keep their names in both netlists, while
synthesis numbers every gate and net afresh. Each net is therefore given a
signature: its value under 2,048 random patterns on the named sources, with
the cell functions of the Liberty files. An endpoint whose signature differs
and that reads a new register has changed logic. The patch copies the changed
logic of the patched netlist, and stops at every net that an existing net
equals over its whole truth table, so that existing gates are reused.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

PATTERNS = 2048
MASK     = (1 << PATTERNS) - 1
MIN_ONES = 64

# A net is reused only when its whole truth table over its named sources
# equals the existing net's, which is computed up to this many sources
EXACT_SOURCES = 18

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
FLOP       = re.compile(r"^(DFF|SDF)")
BUFFER     = re.compile(r"^(BUF|HB)")
SUFFIX     = re.compile(r"\$_[A-Z0-9_]+_$")
TIE        = {"TIELOx1": ("L", 0), "TIEHIx1": ("H", 1)}


# ============================================================================
# Reading
# ============================================================================

def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def read_liberty(paths, wanted):
    """Output functions and input pins of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"\n\s*cell\s*\((\w+)\)\s*\{", text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            heads = [(m.start(), m.group(2)) for m in re.finditer(r"\n\s*(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", body)]
            pins = {}
            for number, (head, pin) in enumerate(heads):
                tail = heads[number + 1][0] if number + 1 < len(heads) else len(body)
                group = body[head:tail]
                direction = re.search(r"direction\s*:\s*(\w+)\s*;", group)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', group)
                pins[pin] = (direction.group(1) if direction else "internal",
                             function.group(1) if function else None)
            cells[name] = pins
    return cells


def compile_released(text):
    """The evaluation with which release 1.1's patch was derived, in which a
    negation takes the AND after it (!A * !B reads as !A ^ B). It is kept
    only so that that patch is written again as released."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^']", text)
    out = []
    for token in tokens:
        if token == "!":
            out.append("ones ^ ")
        elif token == "*":
            out.append(" & ")
        elif token == "+":
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token in "()":
            out.append(token)
        else:
            out.append(f"v[{token!r}]")
    return eval("lambda v, ones: " + "".join(out))


def compile_function(text):
    """Liberty Boolean function to a Python lambda over a dict of values
    and the all-ones word of their width."""
    if RELEASED_EVALUATION:
        return compile_released(text)
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^']", text)
    position = 0

    # A negation binds to the operand after it alone, so it is written with
    # parentheses of its own: Python's & would otherwise take the operand
    # first and the XOR with ones would invert the product
    def operand():
        nonlocal position
        if position >= len(tokens):
            raise ValueError("function %r ends early" % text)
        token = tokens[position]
        position += 1
        if token == "!":
            return "(ones ^ %s)" % operand()
        if token == "(":
            inner = expression()
            if position >= len(tokens) or tokens[position] != ")":
                raise ValueError("function %r has an open parenthesis" % text)
            position += 1
            result = "(%s)" % inner
        elif re.match(r"[A-Za-z_]", token):
            result = "v[%r]" % token
        else:
            raise ValueError("function %r has %r where an operand belongs" % (text, token))
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            result = "(ones ^ %s)" % result
        return result

    def expression():
        nonlocal position
        out = [operand()]
        while position < len(tokens) and tokens[position] in "*+^":
            out.append({"*": " & ", "+": " | ", "^": " ^ "}[tokens[position]])
            position += 1
            out.append(operand())
        return "".join(out)

    python = expression()
    if position != len(tokens):
        raise ValueError("function %r has %r left over" % (text, tokens[position]))
    return eval("lambda v, ones: " + python)


class Netlist:
    """One flat structural netlist: ports, instances and the net drivers."""

    def __init__(self, path):
        text = open(path).read()
        module = text[text.index("module "):]
        self.inputs, self.outputs = [], []
        for direction, width, names in re.findall(r"\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(low, high + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        # One instance a statement, in either layout of the text
        self.instances = {}
        for statement in re.split(r";\s*\n", module):
            match = re.match(r"\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            name = match.group(2).strip()
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\(((?:\\\S+ |[^()])*)\)", match.group(3)):
                nets = [item.strip() for item in value.strip().strip("{}").split(",") if item.strip()]
                if len(nets) == 1:
                    pins[pin] = self.net_name(nets[0])
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = self.net_name(net)
            self.instances[name] = (match.group(1), pins)

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:]
        return text


def register_key(name):
    return SUFFIX.sub("", name)


# ============================================================================
# Signatures
# ============================================================================

def random_word(name):
    data = b""
    counter = 0
    while len(data) * 8 < PATTERNS:
        data += hashlib.sha512(f"{name}#{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(data, "little") & MASK


class Analysis:
    """Net drivers, signatures and endpoints of one netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.source = {}
        for name in netlist.inputs:
            self.source[name] = f"port:{name}"
        for inst, (master, pins) in netlist.instances.items():
            info = cells.get(master)
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == "output":
                    self.driver[net] = (inst, pin)
                    if self.is_leaf(master):
                        self.source[net] = self.leaf_name(inst, master, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.values = {}

    def direction(self, master, pin):
        info = self.cells.get(master)
        if info is None:
            raise SystemExit(f"eco_netlist_diff: no Liberty view of {master}")
        base_pin = pin.split("[")[0]
        if base_pin not in info:
            raise SystemExit(f"eco_netlist_diff: {master} has no pin {base_pin}")
        return info[base_pin][0]

    @staticmethod
    def is_leaf(master):
        return bool(SEQUENTIAL.match(base_name(master))) or not master.endswith(("_R", "_L", "_SL"))

    @staticmethod
    def leaf_name(inst, master, pin):
        if FLOP.match(base_name(master)):
            return f"reg:{register_key(inst)}:{pin}"
        return f"inst:{inst}:{pin}"

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'h0", "1'b0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'h1", "1'b1"):
                self.values[current] = MASK
                stack.pop()
                continue
            if current in self.source:
                self.values[current] = random_word(self.source[current])
                stack.pop()
                continue
            if current not in self.driver:
                raise SystemExit(f"eco_netlist_diff: net {current} has no driver")
            inst, pin = self.driver[current]
            master, pins = self.netlist.instances[inst]
            inputs = [net for name, net in pins.items() if self.direction(master, name) == "input"]
            missing = [net for net in inputs if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            info = self.cells[master]
            base = base_name(master)
            if base in TIE:
                result = MASK if TIE[base][1] else 0
            else:
                function = compile_cached(master, pin, info[pin][1])
                result = function({name: self.values[net] for name, net in pins.items()
                                   if self.direction(master, name) == "input"}, MASK) & MASK
            for name, net_name in pins.items():
                if name == pin:
                    self.values[net_name] = result
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Endpoint name to the net that it reads."""
        points = {}
        for name in self.netlist.outputs:
            points[f"port:{name}"] = name
        for inst, (master, pins) in self.netlist.instances.items():
            if not self.is_leaf(master):
                continue
            key = f"reg:{register_key(inst)}" if FLOP.match(base_name(master)) else f"inst:{inst}"
            for pin, net in pins.items():
                if self.direction(master, pin) == "input" and pin not in ("CLK", "clk"):
                    points[f"{key}:{pin}"] = net
        return points

    def truth_table(self, net, order):
        """Value of a net for every assignment of the named sources in order."""
        width = 1 << len(order)
        ones = (1 << width) - 1
        table = {}
        for index, source in enumerate(order):
            block = 1 << index
            repeated = ((1 << block) - 1) << block
            span = block * 2
            while span < width:
                repeated |= repeated << span
                span *= 2
            table[source] = repeated & ones
        values = {}

        def walk(current):
            if current in values:
                return values[current]
            if current in self.source:
                result = table[self.source[current]]
            elif current in ("1'h0", "1'b0"):
                result = 0
            elif current in ("1'h1", "1'b1"):
                result = ones
            else:
                inst, pin = self.driver[current]
                master, pins = self.netlist.instances[inst]
                base = base_name(master)
                if base in TIE:
                    result = ones if TIE[base][1] else 0
                else:
                    inputs = {name: walk(n) for name, n in pins.items()
                              if self.direction(master, name) == "input"}
                    result = compile_cached(master, pin, self.cells[master][pin][1])(inputs, ones) & ones
            values[current] = result
            return result

        return walk(net)

    def leaves(self, net):
        """Named sources that the logic of a net reads."""
        found, stack, seen = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.source:
                found.add(self.source[current])
            elif current in self.driver:
                inst, _ = self.driver[current]
                master, pins = self.netlist.instances[inst]
                stack.extend(n for p, n in pins.items() if self.direction(master, p) == "input")
        return found

    def clock_source(self, inst):
        master, pins = self.netlist.instances[inst]
        net = pins.get("CLK") or pins.get("clk")
        for _ in range(64):
            if net in self.netlist.inputs:
                return f"port:{net}"
            driver = self.driver.get(net)
            if driver is None:
                return "none"
            driver_master = base_name(self.netlist.instances[driver[0]][0])
            if driver_master.startswith("ICG"):
                return f"gate:{driver[0]}"
            if not re.match(r"^(BUF|INV|HB)", driver_master):
                return f"cell:{driver[0]}"
            net = self.netlist.instances[driver[0]][1]["A"]
        return "deep"


_compiled = {}
RELEASED_EVALUATION = False


def compile_cached(master, pin, text):
    key = (master, pin)
    if key not in _compiled:
        if text is None:
            raise SystemExit(f"eco_netlist_diff: {master}/{pin} has no function")
        _compiled[key] = compile_function(text)
    return _compiled[key]


# ============================================================================
# Patch
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("patched")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout", required=True,
                        help="netlist of the released layout; only its gates are reused or removed")
    parser.add_argument("--prefix", default="eco_fc")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--title", default="ECO netlist patch")
    parser.add_argument("--support", action="store_true",
                        help="count as changed an endpoint whose logic reads other registers or ports")
    parser.add_argument("--released-evaluation", action="store_true",
                        help="evaluate cells as when release 1.1's patch was derived")
    args = parser.parse_args()
    global RELEASED_EVALUATION
    RELEASED_EVALUATION = args.released_evaluation

    old = Netlist(args.frozen)
    new = Netlist(args.patched)
    layout = Netlist(args.layout)
    masters = {master for netlist in (old, new, layout) for _, (master, _) in netlist.instances.items()}
    scan_masters = {re.sub(r"^DFFHQNx(\d)", lambda m: f"SDFHx{m.group(1)}", master) for master in masters}
    cells = read_liberty(args.liberty, masters | scan_masters)
    old_analysis = Analysis(old, cells)
    new_analysis = Analysis(new, cells)
    layout_analysis = Analysis(layout, cells)

    if old.inputs != new.inputs or old.outputs != new.outputs:
        raise SystemExit("eco_netlist_diff: the ports differ, which an ECO cannot follow")

    # Registers by name
    old_registers = {register_key(name): name for name, (master, _) in old.instances.items()
                     if FLOP.match(base_name(master))}
    new_registers = {register_key(name): name for name, (master, _) in new.instances.items()
                     if FLOP.match(base_name(master))}
    added_registers = sorted(set(new_registers) - set(old_registers))
    removed_registers = sorted(set(old_registers) - set(new_registers))

    # Endpoints: data, then clocks
    old_points = old_analysis.endpoints()
    new_points = new_analysis.endpoints()
    # An endpoint has changed when its logic reads a new register. One whose
    # logic differs only by another choice of synthesis, on register states
    # that the frozen design never reaches, keeps its frozen logic; the
    # equivalence proofs of the ECO netlist decide that.
    new_leaves = {f"reg:{key}:QN" for key in added_registers}
    changed, same, added, differs = [], 0, [], []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            added.append(point)
        elif new_analysis.value(net) == old_analysis.value(old_points[point]):
            same += 1
        elif new_analysis.leaves(net) & new_leaves:
            changed.append(point)
        elif args.support and new_analysis.leaves(net) != old_analysis.leaves(old_points[point]):
            changed.append(point)
        else:
            differs.append(point)
    removed = sorted(set(old_points) - set(new_points))
    clock_changed = []
    for key in sorted(set(old_registers) & set(new_registers)):
        if old_analysis.clock_source(old_registers[key]) != new_analysis.clock_source(new_registers[key]):
            clock_changed.append(key)

    # Nets of the released layout by signature, flop outputs first. Layout
    # repair moved gates behind new inverters and buffers, so a gate keeps
    # its name but not always its synthesized function: only the layout's
    # own logic is matched.
    by_signature = {}
    for net, (inst, pin) in layout_analysis.driver.items():
        master = layout.instances[inst][0]
        base = base_name(master)
        if SEQUENTIAL.match(base) and not FLOP.match(base):
            continue
        if not Analysis.is_leaf(master) or FLOP.match(base):
            signature = layout_analysis.value(net)
            rank = 0 if FLOP.match(base) else 1
            if signature not in by_signature or rank < by_signature[signature][0]:
                by_signature[signature] = (rank, inst, pin)

    lines = []
    added_cells = {}
    net_ref = {}
    counter = [0]

    def reference(net):
        """Patch reference of a net of the patched netlist."""
        if net in net_ref:
            return net_ref[net]
        if net in new.inputs:
            net_ref[net] = f"port {net}"
            return net_ref[net]
        inst, pin = new_analysis.driver[net]
        master = new.instances[inst][0]
        base = base_name(master)
        if FLOP.match(base) and register_key(inst) in new_registers and register_key(inst) not in old_registers:
            net_ref[net] = f"new {inst}/{pin}"
            return net_ref[net]
        # A net is reused when its signature varies enough to tell functions
        # apart, it reads the same named sources, and its truth table over
        # them is the existing net's. Signatures alone miss a difference on
        # a few states, which synthesis may choose freely where the frozen
        # design never goes.
        signature = new_analysis.value(net)
        ones = bin(signature).count("1")
        if signature in by_signature and MIN_ONES <= ones <= PATTERNS - MIN_ONES:
            _, old_inst, old_pin = by_signature[signature]
            old_net = layout.instances[old_inst][1][old_pin]
            sources = new_analysis.leaves(net)
            if layout_analysis.leaves(old_net) == sources and len(sources) <= EXACT_SOURCES:
                order = sorted(sources)
                if layout_analysis.truth_table(old_net, order) == new_analysis.truth_table(net, order):
                    net_ref[net] = f"pin {old_inst}/{old_pin}"
                    return net_ref[net]
        if SEQUENTIAL.match(base):
            raise SystemExit(f"eco_netlist_diff: net {net} comes from {inst}, which the frozen netlist lacks")
        counter[0] += 1
        name = f"{args.prefix}_{counter[0]:03d}"
        net_ref[net] = f"new {name}/{pin}"
        added_cells[name] = (master, inst)
        connections = []
        for input_pin, input_net in new.instances[inst][1].items():
            if new_analysis.direction(master, input_pin) == "input":
                connections.append((input_pin, reference(input_net)))
        lines.append(f"add        {name:<14} {master}")
        for input_pin, ref in connections:
            lines.append(f"connect    {name + '/' + input_pin:<22} {ref}")
        return net_ref[net]

    # New registers as scan flops, clocked like an existing register of
    # the same clock source
    flop_lines = []
    for key in added_registers:
        inst = new_registers[key]
        master, pins = new.instances[inst]
        twin = re.sub(r"^DFFHQNx(\d)", lambda m: f"SDFHx{m.group(1)}", master)
        source = new_analysis.clock_source(inst)
        siblings = [name for name, candidate in old_registers.items()
                    if name in new_registers and new_analysis.clock_source(new_registers[name]) == source]
        if not siblings:
            raise SystemExit(f"eco_netlist_diff: no existing register shares the clock of {inst}")
        sibling = max(siblings, key=lambda name: (len(common_prefix(name, key)), name))
        flop_lines.append((inst, twin, old_registers[sibling], pins["D"]))

    for inst, twin, sibling, data_net in flop_lines:
        data_ref = reference(data_net)
        lines.append(f"flop       {inst} {twin}")
        lines.append(f"connect    {inst + '/D':<22} {data_ref}")
        lines.append(f"clock      {inst:<22} like {sibling}")

    # Existing endpoints whose logic changed are moved onto the new logic
    for point in changed:
        net = new_points[point]
        ref = reference(net)
        if point.startswith("port:"):
            lines.append(f"reconnect  port {point[5:]:<17} {ref}")
        else:
            kind, name, pin = point.split(":")
            target = old_registers[name] if kind == "reg" else name
            lines.append(f"reconnect  {target + '/' + pin:<22} {ref}")

    # Frozen gates left without a load
    dead = sweep_dead(layout, layout_analysis, changed, net_ref)
    for inst in dead:
        lines.append(f"remove     {inst}")

    if removed_registers or removed or clock_changed:
        raise SystemExit(f"eco_netlist_diff: registers removed {removed_registers[:5]}, endpoints removed "
                         f"{removed[:5]}, clocks changed {clock_changed[:5]}; not handled")

    with open(args.patch, "w") as file:
        file.write("# " + "-" * 76 + "\n")
        file.write(f"# {args.patch.split('/')[-1]}  {args.title}\n")
        file.write("# " + "-" * 76 + "\n")
        file.write("# Written by scripts/eco_netlist_diff.py from the frozen and the patched\n")
        file.write("# synthesized netlists. References: 'pin INST/PIN' is the net on that pin of\n")
        file.write("# the released layout, 'new INST/PIN' a pin that this patch adds, 'port NAME'\n")
        file.write("# an input port, 'like INST' the clock net of that register.\n\n")
        file.write("\n".join(lines) + "\n")

    with open(args.report, "w") as file:
        file.write(f"frozen netlist    {args.frozen}: {len(old.instances)} instances\n")
        file.write(f"patched netlist   {args.patched}: {len(new.instances)} instances\n")
        file.write(f"endpoints         {same} equal, {len(changed)} changed, {len(added)} added, "
                   f"{len(removed)} removed, {len(differs)} differ without a new register\n")
        file.write(f"registers         {len(added_registers)} added, {len(removed_registers)} removed, "
                   f"{len(clock_changed)} with another clock\n")
        file.write(f"patch             {len(flop_lines)} flops and {len(added_cells)} gates added, "
                   f"{len(changed)} endpoints reconnected, {len(dead)} gates of the layout removed\n")
        for point in changed:
            file.write(f"changed           {point}\n")
        for point in added:
            file.write(f"added             {point}\n")
        for inst, twin, sibling, _ in flop_lines:
            file.write(f"new register      {inst}  clock like {sibling}\n")
    print(open(args.report).read(), end="")


def common_prefix(first, second):
    size = 0
    for a, b in zip(first, second):
        if a != b:
            break
        size += 1
    return first[:size]


def sweep_dead(layout, analysis, changed, net_ref):
    """Gates of the released layout whose every load has moved away.

    A changed output port is driven through its port buffers, and the
    innermost buffer takes the new logic; a changed register pin is moved
    itself. Gates that the patch reuses stay.
    """
    reused = {ref.split(" ", 1)[1].rsplit("/", 1)[0] for ref in net_ref.values() if ref.startswith("pin ")}
    moved, queue = set(), []
    for point in changed:
        if point.startswith("port:"):
            net, pin_owner = point[5:], None
            while net in analysis.driver:
                inst, _ = analysis.driver[net]
                if not BUFFER.match(base_name(layout.instances[inst][0])):
                    break
                pin_owner = inst
                net = layout.instances[inst][1]["A"]
            if pin_owner is None:
                raise SystemExit(f"eco_netlist_diff: port {point[5:]} has no port buffer in the layout")
            moved.add((pin_owner, "A"))
            queue.append(net)
        else:
            kind, name, pin = point.split(":")
            inst = next(i for i in layout.instances if register_key(i) == name) if kind == "reg" else name
            moved.add((inst, pin))
            queue.append(layout.instances[inst][1][pin])
    outputs = set(layout.outputs)
    dead = set()

    def live(net):
        if net in outputs:
            return True
        return any((inst, pin) not in moved and inst not in dead for inst, pin in analysis.loads.get(net, []))

    while queue:
        net = queue.pop()
        if net not in analysis.driver:
            continue
        inst, _ = analysis.driver[net]
        master, pins = layout.instances[inst]
        if Analysis.is_leaf(master) or inst in dead or inst in reused or base_name(master).startswith("TIE"):
            continue
        results = [n for p, n in pins.items() if analysis.direction(master, p) == "output"]
        if not any(live(n) for n in results):
            dead.add(inst)
            queue.extend(n for p, n in pins.items() if analysis.direction(master, p) == "input")
    return sorted(dead)


if __name__ == "__main__":
    sys.exit(main())
