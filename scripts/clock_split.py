#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_split.py  Launch and capture clock split of setup paths
# ----------------------------------------------------------------------------

import argparse
import re
import sys

LATE = 1.05
EARLY = 0.95


def read_paths(path):
    text = open(path).read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint:"):
            continue
        start = re.search(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not slack:
            raise SystemExit("clock_split: path to %s has no slack line" % end)
        sections = re.split(r"\n\s+[-\d.]+\s+[-\d.]+\s+clock core_clk \(rise edge\)\n", block)
        if len(sections) != 3 or "Path Group: core_clk" not in block:
            continue
        crpr = re.search(r"(-?[\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism", block)
        if not crpr:
            raise SystemExit("clock_split: path to %s has no reconvergence line" % end)
        launch = clock_pins(sections[1], stop=start)
        capture = clock_pins(sections[2], stop=end)
        paths.append(dict(start=start, end=end, slack=float(slack.group(1)),
                          crpr=float(crpr.group(1)), launch=launch, capture=capture))
    if not paths:
        raise SystemExit("clock_split: no core_clk path read from %s" % path)
    return sorted(paths, key=lambda p: p["slack"])


def clock_pins(section, stop):
    """Clock pins in order as (pin, increment, arrival), to the register."""
    pins = []
    for line in section.splitlines():
        match = re.match(r"\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)", line)
        if not match:
            continue
        pins.append((match.group(3), float(match.group(1)), float(match.group(2))))
        instance = stop.rsplit("/", 1)[0]
        if match.group(3).startswith(instance + "/") or match.group(3) == stop:
            return pins
    raise SystemExit("clock_split: clock path to %s not found" % stop)


def split(path):
    launch, capture = path["launch"], path["capture"]
    common = 0
    while (common < min(len(launch), len(capture)) and launch[common][0] == capture[common][0]):
        common += 1
    shared_late = sum(p[1] for p in launch[:common])
    shared_early = sum(p[1] for p in capture[:common])
    launch_branch = sum(p[1] for p in launch[common:])
    capture_branch = sum(p[1] for p in capture[common:])
    launch_nominal = launch_branch / LATE
    capture_nominal = capture_branch / EARLY
    return dict(
        common=launch[common - 1][0] if common else "(port)",
        launch_arrival=launch[-1][2], capture_arrival=capture[-1][2] - 941.0,
        shared=shared_late / LATE, shared_derate=shared_late - shared_early,
        launch_branch=launch_nominal, capture_branch=capture_nominal,
        branch_derate=(launch_branch - launch_nominal) + (capture_nominal - capture_branch),
        skew=launch_nominal - capture_nominal,
        launch_gates=sum(1 for p in launch[common:] if "ICG" in p[0] or "gate" in p[0]),
        capture_gates=sum(1 for p in capture[common:] if "ICG" in p[0] or "gate" in p[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    paths = read_paths(args.report)[:args.count]
    if len(paths) < args.count:
        raise SystemExit("clock_split: %d core_clk paths found, %d asked" % (len(paths), args.count))
    print("%-5s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s  %s" % (
        "path", "slack", "launch", "capture", "differ", "shared", "sh.der", "CRPR",
        "l.branch", "c.branch", "br.der", "skew / endpoint"))
    for index, path in enumerate(paths, 1):
        s = split(path)
        print("%-5d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s" % (
            index, path["slack"], s["launch_arrival"], s["capture_arrival"],
            s["launch_arrival"] - s["capture_arrival"], s["shared"], s["shared_derate"],
            path["crpr"], s["launch_branch"], s["capture_branch"], s["branch_derate"], s["skew"],
            path["end"]))
        print("      common point %s" % s["common"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
