# ----------------------------------------------------------------------------
# layout_nets.py  Drivers, loads and places of a layout's nets
# ----------------------------------------------------------------------------

import glob
import math
import os
import re

from check_floorplan import Design
from check_spares import KIT_LEFS, placed_box, read_lefs

SEQUENTIAL_PREFIXES = ("DFF", "SDF", "ASYNC_DFF", "DLL", "DHL")
REGISTER_PREFIXES = ("DFF", "SDF", "ASYNC_DFF")


class LayoutError(Exception):
    pass


def kit_lefs(extra=()):
    """Cell and SRAM LEFs of the kit, or the files given."""
    if extra:
        return list(extra)
    kit = os.environ.get("FLOW_HOME")
    if not kit:
        raise LayoutError("FLOW_HOME is not set and no LEF given")
    lef_dir = os.path.join(kit, "platforms", "asap7", "lef")
    files = [os.path.join(lef_dir, name) for name in KIT_LEFS]
    files += sorted(glob.glob(os.path.join(lef_dir, "fakeram_*.lef")))
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise LayoutError("LEF %s not found" % missing[0])
    return files


class PortDesign(Design):
    """The floorplan check's DEF reader, with the port directions kept."""

    def read_pin(self, words):
        super().read_pin(words)
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        self.pins[words[1]]["direction"] = direction


class Layout:
    def __init__(self, def_path, lef_paths):
        if not os.path.exists(def_path):
            raise LayoutError("DEF %s not found" % def_path)
        self.macros = read_lefs(lef_paths)
        self.design = PortDesign(def_path)
        self.units = self.design.dbu
        self.components = self.design.components
        self.nets = self.design.nets
        self.pin_net = self.design.pin_net

    # Cells and pins

    def master(self, inst):
        return self.components[inst]["master"]

    def pin_info(self, inst, pin):
        macro = self.macros.get(self.master(inst))
        if macro is None:
            raise LayoutError("master %s of %s is in no LEF read" % (self.master(inst), inst))
        return macro["pins"].get(pin, {"direction": "INPUT", "use": "SIGNAL"})

    def is_register(self, inst):
        return inst != "PIN" and self.master(inst).startswith(REGISTER_PREFIXES)

    def is_sequential(self, inst):
        return inst != "PIN" and self.master(inst).startswith(SEQUENTIAL_PREFIXES + ("ICG",))

    def net_of(self, inst, pin):
        return self.pin_net.get((inst, pin))

    def driver(self, net):
        """The one driver of a net: (inst, pin), with inst PIN for an input port."""
        found = []
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.design.pins.get(pin, {}).get("direction") == "INPUT":
                    found.append((inst, pin))
            elif self.pin_info(inst, pin)["direction"] == "OUTPUT":
                found.append((inst, pin))
        if len(found) != 1:
            raise LayoutError("net %s has %d drivers" % (net, len(found)))
        return found[0]

    def loads(self, net):
        found = []
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.design.pins.get(pin, {}).get("direction") == "OUTPUT":
                    found.append((inst, pin))
            elif self.pin_info(inst, pin)["direction"] in ("INPUT", "INOUT"):
                found.append((inst, pin))
        return found

    def inputs(self, inst):
        """Signal input pins of a cell with their nets."""
        macro = self.macros[self.master(inst)]
        return [(pin, self.net_of(inst, pin)) for pin, info in sorted(macro["pins"].items())
                if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND", "CLOCK")
                and self.net_of(inst, pin) is not None]

    def outputs(self, inst):
        macro = self.macros[self.master(inst)]
        return [(pin, self.net_of(inst, pin)) for pin, info in sorted(macro["pins"].items())
                if info["direction"] == "OUTPUT" and self.net_of(inst, pin) is not None]

    # Places in um

    def centre(self, inst):
        component = self.components[inst]
        if component["x"] is None:
            raise LayoutError("%s is not placed" % inst)
        llx, lly, urx, ury = placed_box(component, self.macros[component["master"]], self.units)
        return ((llx + urx) / 2 / self.units, (lly + ury) / 2 / self.units)

    def port_centre(self, name):
        pin = self.design.pins.get(name)
        if pin is None or pin["x"] is None or not pin["rects"]:
            raise LayoutError("port %s is not placed" % name)
        rect = pin["rects"][0]
        return ((pin["x"] + (rect[0] + rect[2]) / 2) / self.units,
                (pin["y"] + (rect[1] + rect[3]) / 2) / self.units)

    def place(self, inst, pin=None):
        return self.port_centre(pin) if inst == "PIN" else self.centre(inst)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def euclid(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def register_name(inst):
    """RTL name of a register cell, without the synthesis suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", inst)
