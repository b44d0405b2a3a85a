#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_apply_netlist.py  ECO netlist patch applied to a netlist
# ----------------------------------------------------------------------------
"""Apply an ECO netlist patch to the netlist of the released layout.

The result is proved equal to the patched RTL before the same patch is
applied to the layout database. New scan flops get scan_en on SE and a
constant on SI, since the chains are stitched on the layout.
"""

import argparse
import re
import sys


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name) or name.startswith("1'"):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("patch")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.frozen).read()
    body_start = text.index("module ")
    end = text.rindex("endmodule")
    header, body = text[:end], text[end:]

    # Instances: one statement each, in either layout of the text
    pattern = re.compile(r"(?<=;)(\s*)(\w+)\s+(\\\S+ |\w+)\s*\(((?:[^;])*?)\)\s*;", re.S)
    instances = {}
    for match in pattern.finditer(header, body_start):
        if match.group(2) in ("module", "input", "output", "wire", "assign"):
            continue
        name = match.group(3).strip()
        name = name[1:] if name.startswith("\\") else name
        instances[name] = match
    removed, added, rewired = set(), [], {}
    pins_of = {}
    nets_new = set()

    def net_of(ref):
        kind, value = ref.split(" ", 1)
        if kind == "port":
            return value
        inst, pin = value.rsplit("/", 1)
        if kind == "new":
            net = f"eco_net_{re.sub(r'[^A-Za-z0-9_]', '_', inst)}_{pin}"
            nets_new.add(net)
            pins_of.setdefault(inst, {})[pin] = net
            return net
        match = instances.get(inst)
        if match is None:
            raise SystemExit(f"eco_apply_netlist: instance {inst} not found")
        found = re.search(r"\." + pin + r"\(((?:\\\S+ |[^()])*)\)", match.group(4))
        if found is None:
            raise SystemExit(f"eco_apply_netlist: {inst} has no pin {pin}")
        return found.group(1).strip().lstrip("\\").strip()

    def clock_of(inst):
        match = instances.get(inst)
        if match is None:
            raise SystemExit(f"eco_apply_netlist: register {inst} not found")
        return re.search(r"\.CLK\(((?:\\\S+ |[^()])*)\)", match.group(4)).group(1).strip().lstrip("\\").strip()

    def pin_net(inst, pin):
        found = re.search(r"\." + pin + r"\(((?:\\\S+ |[^()])*)\)", instances[inst].group(4))
        return found.group(1).strip().lstrip("\\").strip() if found else None

    # Nets by driver, for the walk from a port through its buffers
    drivers = {}
    for name, match in instances.items():
        for pin in ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"):
            net = pin_net(name, pin)
            if net:
                drivers[net] = (name, match.group(2))

    masters = {}
    port_drivers = {}
    for line in open(args.patch):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] in ("add", "flop"):
            masters[words[1]] = words[2]
            pins_of.setdefault(words[1], {})
            if words[0] == "flop":
                pins_of[words[1]]["SE"] = "scan_en"
                pins_of[words[1]]["SI"] = "1'b0"
        elif words[0] == "connect":
            inst, pin = words[1].rsplit("/", 1)
            pins_of.setdefault(inst, {})[pin] = net_of(" ".join(words[2:]))
        elif words[0] == "clock":
            pins_of.setdefault(words[1], {})["CLK"] = clock_of(words[3])
        elif words[0] == "reconnect":
            if words[1] == "port":
                # The innermost port buffer takes the new driver, as on the layout
                net, owner = words[2], None
                while net in drivers and re.match(r"(BUF|HB)", drivers[net][1]):
                    owner = drivers[net][0]
                    net = pin_net(owner, "A")
                if owner is None:
                    raise SystemExit(f"eco_apply_netlist: port {words[2]} has no port buffer")
                rewired[(owner, "A")] = net_of(" ".join(words[3:]))
            else:
                inst, pin = words[1].rsplit("/", 1)
                rewired[(inst, pin)] = net_of(" ".join(words[2:]))
        elif words[0] == "remove":
            removed.add(words[1])
        else:
            raise SystemExit(f"eco_apply_netlist: unknown line '{line}'")

    # Output nets of every added cell, named after their pin
    for inst in masters:
        for pin in ("Y", "QN", "CON", "SN"):
            net = f"eco_net_{re.sub(r'[^A-Za-z0-9_]', '_', inst)}_{pin}"
            if net in nets_new:
                pins_of[inst].setdefault(pin, net)

    # A port whose driver moves keeps its name: the frozen driver gets an
    # inner net instead
    out = []
    last = 0
    renamed = {}
    for port in port_drivers:
        renamed[port] = f"eco_old_{re.sub(r'[^A-Za-z0-9_]', '_', port)}"
    for name, match in sorted(instances.items(), key=lambda item: item[1].start()):
        out.append(header[last:match.start()])
        last = match.end()
        chunk = match.group(0)
        if name in removed:
            continue
        for (inst, pin), net in rewired.items():
            if inst == name:
                chunk = re.sub(r"\." + pin + r"\((?:\\\S+ |[^()])*\)", f".{pin}({escape(net)})", chunk)
        for port, inner in renamed.items():
            chunk = chunk.replace(f"({port})", f"({inner})")
        out.append(chunk)
    out.append(header[last:])
    declarations = sorted(nets_new | set(renamed.values()))
    cells = []
    for inst, master in masters.items():
        connections = ",\n".join(f"    .{pin}({escape(net)})"
                                 for pin, net in sorted(pins_of[inst].items()))
        cells.append(f"  {master} {escape(inst)} (\n{connections}\n  );")
    for port, net in port_drivers.items():
        cells.append(f"  assign {port} = {escape(net)};")
    result = "".join(out)
    insert_at = result.index(";", result.index("module ")) + 1
    result = (result[:insert_at] + "\n" + "\n".join(f"  wire {escape(net)};" for net in declarations)
              + result[insert_at:] + "\n".join(cells) + "\n" + body)
    open(args.output, "w").write(result)
    print(f"eco_apply_netlist: {len(masters)} cells added, {len(removed)} removed, "
          f"{len(rewired) + len(port_drivers)} pins reconnected, written to {args.output}")


if __name__ == "__main__":
    sys.exit(main())
