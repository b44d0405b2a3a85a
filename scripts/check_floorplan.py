#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.01
# An SRAM may stand off its edge by less than one M4 track pitch, which puts
# its pins on tracks
SRAM_EDGE_PLAY = 0.048
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Ports by interface and the edge that each must sit on
PORT_EDGES = [
    (r"s_axis_.*", "west"),
    (r"coef_.*", "east"),
    (r"(hsel|haddr.*|htrans.*|hwrite|hsize.*|hwdata.*|hready|hreadyout|hresp|hrdata.*)", "south"),
    (r"(core_clk|core_rst_n|hclk|hresetn)", "south"),
    (r"(scan_en|scan_in.*|scan_out.*)", "south"),
]

# Spare cells (spare_<NN>_<kind>) are left out of the chain and scan enable
# counts
SPARE_PREFIX = "spare_"
FLOP_PREFIXES = ("SDF", "DFF", "ASYNC_DFF")

# DEF orientation of each LEF orientation name
DEF_ORIENTATION = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN",
                   "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}


class CheckError(Exception):
    pass


# ============================================================================
# Settings
# ============================================================================

SETTING_NAMES = [
    "target_utilization", "target_aspect", "sram_master", "sram_orientation",
    "sram_band_width", "sram_halo", "signal_layers", "clock_layers", "power_layers",
    "scan_chain_count", "scan_balance_limit", "tech_lef", "cell_lefs", "sram_lef",
    "sram_layout", "sram_count", "sram_row_edge", "south_pins_east_of_srams", "outline_aspect_rule",
]


def read_settings(config):
    """Source the flow's settings in tclsh and return the named values."""
    script = "if {[catch {source {%s}} message]} { puts stderr $message; exit 1 }\n" % config
    for name in SETTING_NAMES:
        script += 'puts "%s=[set %s]"\n' % (name, name)
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True,
                                text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError("cannot read settings %s: %s" % (config, error))
    if result.returncode != 0:
        raise CheckError("cannot read settings %s: %s" % (config, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value
    missing = [name for name in SETTING_NAMES if name not in settings]
    if missing:
        raise CheckError("settings lack %s" % ", ".join(missing))
    return settings


# ============================================================================
# LEF
# ============================================================================

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError("LEF %s not found" % path)
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


# ============================================================================
# DEF
# ============================================================================

SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
            "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
            "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES"}


def def_statements(path):
    """Yield (section, words) for each statement, with name escapes removed."""
    if not os.path.exists(path):
        raise CheckError("DEF %s not found" % path)
    section = None
    words = []
    after_end = False
    with open(path) as def_file:
        for line in def_file:
            if line.lstrip().startswith("#"):
                continue
            for word in line.replace("\\", "").split():
                if not words:
                    if after_end:
                        section = None
                        after_end = False
                        continue
                    if word == "END":
                        after_end = True
                        continue
                    if section is None and word in SECTIONS:
                        section = word
                words.append(word)
                if word == ";":
                    yield section, words
                    words = []
    if words:
        raise CheckError("%s ends inside a statement" % path)


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.site_width = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.pin_net = {}
        self.special_layers = set()
        self.wire_layers = set()
        self.read(path)

    def read(self, path):
        for section, words in def_statements(path):
            if section is None:
                self.read_header(words)
            elif section == "COMPONENTS" and words[0] == "-":
                self.read_component(words)
            elif section == "PINS" and words[0] == "-":
                self.read_pin(words)
            elif section == "BLOCKAGES" and words[0] == "-":
                self.blockages.append(words)
            elif section == "NETS" and words[0] == "-":
                self.read_net(words)
            elif section == "SPECIALNETS" and words[0] == "-":
                self.special_layers.update(w for w in words if w in LAYER_ORDER)
        if self.dbu is None or self.die is None:
            raise CheckError("%s has no UNITS or DIEAREA" % path)
        if not self.rows:
            raise CheckError("%s has no rows" % path)

    def read_header(self, words):
        if words[0] == "UNITS":
            self.dbu = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
            xs, ys = numbers[0::2], numbers[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            x, y = float(words[3]), float(words[4])
            count = int(words[7])
            step = float(words[11])
            self.rows.append((x, y, x + count * step))
            self.site_width = step

    def read_component(self, words):
        name, master = words[1], words[2]
        component = {"master": master, "status": None, "x": None, "y": None,
                     "orient": None, "halo": None}
        index = 3
        while index < len(words):
            word = words[index]
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component["status"] = word
                component["x"] = float(words[index + 2])
                component["y"] = float(words[index + 3])
                component["orient"] = words[index + 5]
                index += 6
            elif word == "HALO":
                values = words[index + 1:index + 5]
                if values and values[0] == "SOFT":
                    values = words[index + 2:index + 6]
                component["halo"] = [float(v) for v in values]
                index += 5
            else:
                index += 1
        self.components[name] = component

    def read_pin(self, words):
        name = words[1]
        pin = {"net": None, "use": "SIGNAL", "layers": [], "rects": [], "x": None, "y": None}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
                pin["rects"].append([float(words[index + 3]), float(words[index + 4]),
                                     float(words[index + 7]), float(words[index + 8])])
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["x"] = float(words[index + 2])
                pin["y"] = float(words[index + 3])
            index += 1
        self.pins[name] = pin

    def read_net(self, words):
        name = words[1]
        terminals = []
        index = 2
        while index < len(words) and words[index] == "(":
            terminals.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[name] = terminals
        for terminal in terminals:
            self.pin_net[terminal] = name
        for word in words[index:]:
            if word in LAYER_ORDER:
                self.wire_layers.add(word)

    def core(self):
        xs = [row[0] for row in self.rows] + [row[2] for row in self.rows]
        ys = [row[1] for row in self.rows]
        row_height = min(b - a for a, b in zip(sorted(set(ys)), sorted(set(ys))[1:]))
        return (min(xs), min(ys), max(xs), max(ys) + row_height)


# ============================================================================
# Checks
# ============================================================================

def micron(design, value):
    return value / design.dbu


def check_utilization(start, sizes, settings, report):
    core = start.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / start.dbu ** 2
    used = 0.0
    for name, component in start.components.items():
        master = component["master"]
        if master not in sizes:
            raise CheckError("master %s of %s is in no LEF" % (master, name))
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = used / core_area
    target = float(settings["target_utilization"])
    report(abs(utilization - target) <= UTILIZATION_TOLERANCE,
           "utilization at start %.4f (target %.2f +- %.2f)"
           % (utilization, target, UTILIZATION_TOLERANCE))


def check_outline(design, settings, report):
    core = design.core()
    width = micron(design, core[2] - core[0])
    height = micron(design, core[3] - core[1])
    aspect = width / height
    target = float(settings["target_aspect"])
    rule = settings["outline_aspect_rule"]
    if rule == "ratio":
        report(abs(aspect - target) <= ASPECT_TOLERANCE,
               "core %.3f x %.3f um, aspect %.4f (target %.2f)" % (width, height, aspect, target))
        return
    if rule != "row_site":
        raise CheckError("unknown outline_aspect_rule %s" % rule)

    # Whole rows and sites round the height and the width, so the core may
    # miss the aspect by one row and one site:
    # |width - aspect * height| <= site width + aspect * row height
    row_ys = sorted({row[1] for row in design.rows})
    row_height = micron(design, min(b - a for a, b in zip(row_ys, row_ys[1:])))
    site_width = micron(design, design.site_width)
    error = abs(width - target * height)
    limit = site_width + target * row_height
    report(error <= limit + 1e-6,
           "core %d rows x %.0f sites, %.3f x %.3f um, |width - %.2f x height| %.3f um (up to %.3f um)"
           % (len(row_ys), width / site_width, width, height, target, error, limit))


def check_srams(design, sizes, settings, report):
    master = settings["sram_master"]
    orientation = DEF_ORIENTATION[settings["sram_orientation"]]
    width, height = sizes[master]
    core = [micron(design, v) for v in design.core()]
    band_east = core[0] + float(settings["sram_band_width"])
    count = int(settings["sram_count"])
    srams = {n: c for n, c in design.components.items() if c["master"] == master}
    report(len(srams) == count, "%d SRAMs (%d expected)" % (len(srams), count))
    north = south = 0
    for name, sram in sorted(srams.items()):
        if sram["x"] is None:
            report(False, "SRAM %s is not placed" % name)
            continue
        x, y = micron(design, sram["x"]), micron(design, sram["y"])
        report(sram["status"] == "FIXED", "SRAM %s is fixed (%s)" % (name, sram["status"]))
        report(sram["orient"] == orientation,
               "SRAM %s in DEF orientation %s (%s, that is %s)"
               % (name, sram["orient"], orientation, settings["sram_orientation"]))
        report(x >= core[0] - 1e-3 and x + width <= band_east + 1e-3,
               "SRAM %s spans x %.3f to %.3f, inside the west %.0f um"
               % (name, x, x + width, float(settings["sram_band_width"])))
        if -1e-3 < core[3] - (y + height) < SRAM_EDGE_PLAY:
            north += 1
        elif -1e-3 < y - core[1] < SRAM_EDGE_PLAY:
            south += 1
        else:
            report(False, "SRAM %s at y %.3f is against neither the north nor the south edge"
                   % (name, y))
        halo = sram["halo"]
        report(halo is not None and min(halo) > 0, "SRAM %s has a halo of %s um"
               % (name, "none" if halo is None else " ".join("%.2f" % micron(design, v) for v in halo)))
    if settings["sram_layout"] == "row":
        expected = (count, 0) if settings["sram_row_edge"] == "north" else (0, count)
    else:
        expected = (count // 2, count - count // 2)
    report((north, south) == expected, "SRAM groups: %d north, %d south (%d and %d)"
           % ((north, south) + expected))


def check_blockages(design, settings, report):
    core = [micron(design, v) for v in design.core()]
    band_east = core[0] + float(settings["sram_band_width"])
    mouths = 0
    for words in design.blockages:
        if "PLACEMENT" not in words or "SOFT" not in words or "RECT" not in words:
            continue
        index = words.index("RECT")
        x0 = micron(design, float(words[index + 2]))
        x1 = micron(design, float(words[index + 6]))
        if x0 >= core[0] and x1 <= band_east + 1.0:
            mouths += 1
    columns = int(settings["sram_count"])
    if settings["sram_layout"] != "row":
        columns //= 2
    expected = columns * (1 if settings["sram_layout"] == "row" else 2)
    report(mouths >= expected,
           "%d soft placement blockages at the channel mouths (%d or more)" % (mouths, expected))


def pin_edge(design, pin):
    rect = pin["rects"][0]
    x = pin["x"] + (rect[0] + rect[2]) / 2
    y = pin["y"] + (rect[1] + rect[3]) / 2
    distances = {
        "west": x - design.die[0], "east": design.die[2] - x,
        "south": y - design.die[1], "north": design.die[3] - y,
    }
    return min(distances, key=distances.get), micron(design, x)


def check_pins(design, settings, report):
    core = [micron(design, v) for v in design.core()]
    band_east = core[0] + float(settings["sram_band_width"])
    # With no SRAM against the south edge the south pins may lie anywhere
    # along it, and only the order of the two clocks is judged
    east_of_srams = settings["south_pins_east_of_srams"] == "1"
    misplaced = []
    counted = 0
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = None
        for pattern, edge in PORT_EDGES:
            if re.fullmatch(pattern, name):
                expected = edge
                break
        if expected is None:
            misplaced.append("%s (no interface)" % name)
            continue
        if pin["x"] is None or not pin["rects"]:
            misplaced.append("%s (not placed)" % name)
            continue
        edge, x = pin_edge(design, pin)
        if edge != expected:
            misplaced.append("%s on %s, not %s" % (name, edge, expected))
        elif edge == "south" and east_of_srams and x <= band_east:
            misplaced.append("%s at x %.2f, within the SRAM group" % (name, x))
        counted += 1
    report(not misplaced and counted > 0,
           "%d signal pins on their interface's edge%s"
           % (counted, "" if not misplaced else ": " + "; ".join(misplaced[:10])))
    clocks = {}
    for name in ("core_clk", "hclk"):
        if name in design.pins and design.pins[name]["x"] is not None:
            clocks[name] = pin_edge(design, design.pins[name])[1]
    if east_of_srams:
        report(len(clocks) == 2 and band_east < clocks["core_clk"] < clocks["hclk"],
               "core_clk east of the SRAM group and west of hclk (%s)"
               % ", ".join("%s %.2f" % item for item in sorted(clocks.items())))
    else:
        report(len(clocks) == 2 and clocks["core_clk"] < clocks["hclk"],
               "core_clk west of hclk, no SRAM against the south edge (%s)"
               % ", ".join("%s %.2f" % item for item in sorted(clocks.items())))


def layer_index(name):
    if name not in LAYER_ORDER:
        raise CheckError("unknown layer %s" % name)
    return LAYER_ORDER.index(name)


def check_layers(design, settings, report):
    low, _, high = settings["signal_layers"].partition("-")
    report(low == "M1" and high == "M7", "signal layers %s (M1-M7)" % settings["signal_layers"])
    clock_high = settings["clock_layers"].partition("-")[2]
    report(layer_index(clock_high) <= layer_index("M7"),
           "clock layers %s, none above M7" % settings["clock_layers"])
    report(settings["power_layers"].split() == ["M8", "M9"],
           "power mesh on %s (M8 M9)" % settings["power_layers"])
    high_pins = sorted({layer for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND")
                        for layer in pin["layers"] if layer_index(layer) > layer_index("M7")})
    report(not high_pins, "signal pins on M1 to M7 only%s"
           % ("" if not high_pins else ", found " + " ".join(high_pins)))
    high_wires = sorted(l for l in design.wire_layers if layer_index(l) > layer_index("M7"))
    report(not high_wires, "signal wires on M1 to M7 only%s"
           % ("" if not high_wires else ", found " + " ".join(high_wires)))
    report("M9" in design.special_layers, "supply mesh reaches M9")


# ============================================================================
# Scan chains
# ============================================================================

def cell_kind(master):
    if master.startswith("SDFH"):
        return "scan"
    if master.startswith("DLL"):
        return "lockup"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    if master.startswith("ICG"):
        return "gate"
    return "other"


def spares_note(names, kind, action):
    """Note of the spare cells of one kind left out of a count, or nothing."""
    if not names:
        return ""
    names = sorted(names)
    return ", %d spare %s%s %s (%s%s)" % (len(names), kind, "" if len(names) == 1 else "s", action,
                                         " ".join(names[:3]), " ..." if len(names) > 3 else "")


def fanout_targets(design, net):
    """Pins reached from a net through buffers and inverters."""
    targets = []
    seen = set()
    queue = [net]
    while queue:
        current = queue.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        for inst, pin in design.nets.get(current, []):
            if inst == "PIN":
                targets.append(("PIN", pin))
                continue
            kind = cell_kind(design.components[inst]["master"])
            if kind in ("buffer", "inverter") and pin == "A":
                queue.append(design.pin_net.get((inst, "Y")))
            elif kind == "scan" and pin in ("SI", "SE"):
                targets.append((inst, pin))
            elif kind == "lockup" and pin == "D":
                targets.append((inst, pin))
            elif kind == "gate" and pin == "SE":
                targets.append((inst, pin))
    return targets


def trace_chain(design, index):
    port = "scan_in[%d]" % index
    net = design.pin_net.get(("PIN", port))
    if net is None:
        raise CheckError("port scan_in[%d] is not connected" % index)
    flops = []
    lockups = 0
    while True:
        targets = [t for t in fanout_targets(design, net)
                   if t[1] == "SI" or t[1] == "D" or t[0] == "PIN" and t[1].startswith("scan_out")]
        if not targets:
            raise CheckError("chain %d breaks after %d flops: nothing follows %s"
                             % (index, len(flops), flops[-1] if flops else "scan_in"))
        if len(targets) > 1:
            raise CheckError("chain %d forks after %d flops into %s"
                             % (index, len(flops), ", ".join("%s/%s" % t for t in targets[:4])))
        inst, pin = targets[0]
        if inst == "PIN":
            if pin != "scan_out[%d]" % index:
                raise CheckError("chain %d ends at %s" % (index, pin))
            return flops, lockups
        if pin == "D":
            lockups += 1
            net = design.pin_net.get((inst, "Q"))
        else:
            flops.append(inst)
            net = design.pin_net.get((inst, "QN"))
        if len(flops) > len(design.components):
            raise CheckError("chain %d loops" % index)


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


def check_scan(design, settings, report):
    count = int(settings["scan_chain_count"])
    limit = float(settings["scan_balance_limit"])
    spares = {n for n in design.components if is_spare(n)}
    spare_flops = {n for n in spares if design.components[n]["master"].startswith(FLOP_PREFIXES)}
    scan_flops = {n for n, c in design.components.items()
                  if cell_kind(c["master"]) == "scan" and n not in spares}
    lengths = []
    on_chains = set()
    spares_on_chains = set()
    lockups = 0
    for index in range(count):
        try:
            flops, chain_lockups = trace_chain(design, index)
        except CheckError as error:
            report(False, str(error))
            flops, chain_lockups = [], 0
        lengths.append(len([flop for flop in flops if flop not in spares]))
        lockups += chain_lockups
        on_chains.update(flop for flop in flops if flop not in spares)
        spares_on_chains.update(flop for flop in flops if flop in spares)
    report(count == 8, "%d scan chains (8)" % count)
    report(min(lengths) > 0 and max(lengths) <= (1 + limit) * min(lengths),
           "chain lengths %s, within %.0f%%%s" % (" ".join(map(str, lengths)), 100 * limit,
           spares_note(spares_on_chains, "flop", "on them not counted")))
    report(on_chains == scan_flops,
           "%d of %d scan flops on the chains%s" % (len(on_chains & scan_flops), len(scan_flops),
           spares_note(spare_flops, "flop", "left out")))
    report(lockups == 1, "%d lockup latch on the chains (1)" % lockups)
    enable_net = design.pin_net.get(("PIN", "scan_en"))
    reached = fanout_targets(design, enable_net) if enable_net else []
    enable_flops = {inst for inst, pin in reached if pin == "SE" and inst in scan_flops}
    gates = {n for n, c in design.components.items() if cell_kind(c["master"]) == "gate" and n not in spares}
    spare_gates = {n for n in spares if cell_kind(design.components[n]["master"]) == "gate"}
    enable_gates = {inst for inst, pin in reached if pin == "SE" and inst in gates}
    report(enable_flops == scan_flops and enable_gates == gates,
           "scan_en reaches %d of %d scan flops and %d of %d clock gates%s"
           % (len(enable_flops), len(scan_flops), len(enable_gates), len(gates),
              spares_note(spare_gates, "clock gate", "left out")))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--start", required=True, help="DEF of the design before placement")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--config", default="flow/config.tcl", help="settings of the flow")
    args = parser.parse_args()

    failures = []

    def report(passed, message):
        print("%s  %s" % ("PASS" if passed else "FAIL", message))
        if not passed:
            failures.append(message)

    try:
        settings = read_settings(args.config)
        sizes = read_lef_sizes([settings["tech_lef"], settings["sram_lef"]]
                               + settings["cell_lefs"].split())
        start = Design(args.start)
        placed = Design(args.placed)
        check_utilization(start, sizes, settings, report)
        check_outline(placed, settings, report)
        check_srams(placed, sizes, settings, report)
        check_blockages(placed, settings, report)
        check_pins(placed, settings, report)
        check_layers(placed, settings, report)
        check_scan(placed, settings, report)
    except (CheckError, ValueError, IndexError, KeyError) as error:
        print("FAIL  check could not run: %s" % error)
        return 1
    if failures:
        print("check_floorplan: %d check(s) failed" % len(failures))
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
