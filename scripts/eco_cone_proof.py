#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cone_proof.py  Metal ECO patch proved on output cones
# ----------------------------------------------------------------------------
"""Prove a spare-cell patch of the released layout on the cones it changes.

The patch is applied to the layout's netlist, and each named endpoint is
compared with the same endpoint of the resynthesized patched design. Both
cones stop at registers and ports, which keep their names in both netlists,
so the registers are cut points. The comparison is exhaustive: every
assignment of the cut points that either cone reads is evaluated.
"""

import argparse
import re
import sys

import eco_netlist_diff as diff

MAX_SOURCES = 26


def read_patch(path):
    lines = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            lines.append(line.split())
    return lines


def apply_patch(netlist, lines):
    """Apply spare, break and connect lines to a netlist in place."""
    instances = netlist.instances
    used, broken, made = [], 0, 0

    def pin_net(inst, pin):
        if inst not in instances:
            raise SystemExit(f"eco_cone_proof: instance {inst} is not in the layout")
        pins = instances[inst][1]
        if pin not in pins:
            raise SystemExit(f"eco_cone_proof: {inst} has no connected pin {pin}")
        return pins[pin]

    for words in lines:
        kind = words[0]
        if kind == "spare":
            inst, master = words[1], words[2]
            if inst not in instances:
                raise SystemExit(f"eco_cone_proof: spare {inst} is not in the layout")
            if instances[inst][0] != master:
                raise SystemExit(f"eco_cone_proof: {inst} is {instances[inst][0]}, not {master}")
            used.append(inst)
        elif kind == "break":
            inst, pin = words[1].rsplit("/", 1)
            if words[2] != "net":
                raise SystemExit(f"eco_cone_proof: unknown break reference {' '.join(words[2:])}")
            if pin_net(inst, pin) != words[3]:
                raise SystemExit(f"eco_cone_proof: {inst}/{pin} is on {pin_net(inst, pin)}, not {words[3]}")
            del instances[inst][1][pin]
            broken += 1
        elif kind == "connect":
            inst, pin = words[1].rsplit("/", 1)
            ref_kind, ref = words[2], words[3]
            ref_inst, ref_pin = ref.rsplit("/", 1)
            if ref_kind == "pin":
                net = pin_net(ref_inst, ref_pin)
            elif ref_kind == "new":
                if ref_inst not in used:
                    raise SystemExit(f"eco_cone_proof: {ref_inst} is not a used spare")
                net = instances[ref_inst][1].setdefault(ref_pin, f"eco_lf_{ref_inst}_{ref_pin}")
            else:
                raise SystemExit(f"eco_cone_proof: unknown reference {ref_kind}")
            if inst not in instances:
                raise SystemExit(f"eco_cone_proof: instance {inst} is not in the layout")
            if pin in instances[inst][1]:
                raise SystemExit(f"eco_cone_proof: {inst}/{pin} is connected without a break line")
            instances[inst][1][pin] = net
            made += 1
        else:
            raise SystemExit(f"eco_cone_proof: unknown patch line '{' '.join(words)}'")
    return used, broken, made


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="netlist of the released layout")
    parser.add_argument("patch")
    parser.add_argument("reference", help="synthesized netlist of the patched design")
    parser.add_argument("--endpoint", action="append", required=True,
                        help="output port or REGISTER/PIN whose cone is compared")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    layout = diff.Netlist(args.layout)
    reference = diff.Netlist(args.reference)
    used, broken, made = apply_patch(layout, read_patch(args.patch))
    print(f"patch             {len(used)} spare cells used, {broken} connections broken, {made} made")

    masters = {master for netlist in (layout, reference) for master, _ in netlist.instances.values()}
    cells = diff.read_liberty(args.liberty, masters)
    patched = diff.Analysis(layout, cells)
    golden = diff.Analysis(reference, cells)

    failed = 0
    for endpoint in args.endpoint:
        nets = []
        for analysis, netlist in ((patched, layout), (golden, reference)):
            if endpoint in netlist.outputs:
                nets.append(endpoint)
                continue
            key, pin = endpoint.rsplit("/", 1)
            found = [pins[pin] for name, (_, pins) in netlist.instances.items()
                     if diff.register_key(name) == key and pin in pins]
            if len(found) != 1:
                raise SystemExit(f"eco_cone_proof: endpoint {endpoint} not found once in a netlist")
            nets.append(found[0])
        sources = sorted(patched.leaves(nets[0]) | golden.leaves(nets[1]))
        if len(sources) > MAX_SOURCES:
            raise SystemExit(f"eco_cone_proof: {endpoint} reads {len(sources)} cut points, "
                             f"above the {MAX_SOURCES} that are enumerated")
        ours = patched.truth_table(nets[0], sources)
        theirs = golden.truth_table(nets[1], sources)
        if ours == theirs:
            print(f"proved            {endpoint}: equal on all 2^{len(sources)} assignments of "
                  f"{len(sources)} cut points")
            continue
        failed += 1
        first = (ours ^ theirs) & -(ours ^ theirs)
        index = first.bit_length() - 1
        assignment = ", ".join(f"{name}={index >> bit & 1}" for bit, name in enumerate(sources))
        print(f"FAILED            {endpoint}: differs, for example at {assignment}")
    if failed:
        print(f"eco-cone-proof: FAIL, {failed} of {len(args.endpoint)} endpoints differ")
        return 1
    print(f"eco-cone-proof: PASS, {len(args.endpoint)} endpoints proved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
