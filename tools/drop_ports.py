#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_ports.py  Turn output ports of a netlist into wires
# ----------------------------------------------------------------------------
"""drop_ports.py NETLIST TOP OUT PORT... : the ports become internal wires of TOP."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST TOP OUT PORT...")
    source, top, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports.py: no module {top} in {source}")
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports.py: {top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports.py: no output declaration of {port} in {source}")
        repeated = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\n", re.M)
        found = repeated.findall(text)
        if len(found) > 1:
            text = repeated.sub("", text, count=len(found) - 1)

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
