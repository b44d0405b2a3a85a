#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crossing_bins.py  Phase bins reached by the crossing runs
# ----------------------------------------------------------------------------
"""Counts the core_clk phase bins that the bench's crossing runs reach."""

import argparse
import json
import pathlib
import re
import sys

ACTION_PAIRWRITE = 5
END_SEGMENT = 0xFF

NOTE = re.compile(r"^note: no hclk edge in phase bin (\d+) of core_clk at (\S+) ns$")
START = re.compile(r"^run (\S+) seed (\d+) core period (\S+) ns, (\d+) swaths$")
TROUBLE = re.compile(r"BENCH FAIL|%Error|%Fatal|\*\*\* ?(Error|Fatal)|^(ERROR|FATAL)\b")

# Bench text that the count rests on
BENCH_NOTE = "no hclk edge in phase bin"
BENCH_BINS = re.compile(r"found = core_phase_bin\((\d+)\) == wanted_bin;")
BENCH_WANTED = re.compile(r"wanted_bin = step % (\d+);")
BENCH_HCLK = re.compile(r"localparam real HCLK_PERIOD_NS = ([\d.]+);")


class CheckError(Exception):
    pass


# ============================================================================
# Bench and vectors of the source copy
# ============================================================================

def bench_constants(source, design):
    text = "".join((source / name).read_text() for name in design["bench"]["files"])
    if BENCH_NOTE not in text:
        raise CheckError("the bench prints no phase-bin note, so silence would prove nothing")
    bins = BENCH_BINS.search(text)
    wanted = BENCH_WANTED.search(text)
    hclk = BENCH_HCLK.search(text)
    if not bins or not wanted or not hclk:
        raise CheckError("the bench's bin count, bin order or hclk period was not found")
    if bins[1] != wanted[1]:
        raise CheckError(f"the bench searches {bins[1]} bins but steps through {wanted[1]}")
    return int(bins[1]), float(hclk[1])


def plusarg(words, key, default):
    for word in words:
        if word.startswith(f"+{key}="):
            return word.split("=", 1)[1]
    return default


def pair_writes(table):
    """Swaths and pair-write swaths in a swath table, before its end row."""
    rows = 0
    count = 0
    for number, line in enumerate(table.read_text().splitlines(), 1):
        line = line.split("//", 1)[0].strip()
        if not line:
            continue
        if not re.fullmatch(r"[0-9A-Fa-f_]+", line):
            raise CheckError(f"{table}:{number}: unparsed row {line!r}")
        row = int(line.replace("_", ""), 16)
        if (row >> 120) & 0xFF == END_SEGMENT:
            return rows, count
        rows += 1
        if row & 0xF == ACTION_PAIRWRITE:
            count += 1
    raise CheckError(f"{table} has no end row")


def crossing_runs(source):
    """Runs of design.json whose swath table holds pair writes."""
    design = json.loads((source / "design.json").read_text())
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        test = plusarg(words, "test", "workload")
        cases = pathlib.Path(plusarg(words, "cases", "tests/cases/"))
        table = source / cases / f"{test}.swaths.hex"
        if not table.is_file():
            raise CheckError(f"{table} is missing")
        swaths, writes = pair_writes(table)
        if writes:
            name = ",".join(word.lstrip("+") for word in words)
            runs.append((name, test, swaths, writes))
    if not runs:
        raise CheckError(f"no run of {source / 'design.json'} has pair writes")
    return design, runs


# ============================================================================
# Logs
# ============================================================================

def judge(log, test, swaths, writes, bins, period):
    """Bins reached and the number of missed writes, or a CheckError."""
    if not log.is_file():
        raise CheckError(f"{log} is missing")
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]

    starts = [START.match(line) for line in lines if line.startswith("run ")]
    if len(starts) != 1 or not starts[0]:
        raise CheckError(f"{log}: no single start line of the bench")
    start = starts[0]
    if start[1] != test:
        raise CheckError(f"{log}: the bench ran {start[1]}, not {test}")
    if abs(float(start[3]) - period) > 0.0005:
        raise CheckError(f"{log}: the bench ran at {start[3]} ns, not {period:.3f} ns")
    if int(start[4]) != swaths:
        raise CheckError(f"{log}: the bench read {start[4]} swaths, the table holds {swaths}")

    trouble = next((line for line in lines if TROUBLE.search(line)), None)
    if trouble:
        raise CheckError(f"{log}: {trouble}")
    if "BENCH PASS" not in lines:
        raise CheckError(f"{log}: no BENCH PASS")

    # Every pair write asks for bin step % bins and prints a note only when
    # its search of 64 hclk edges misses, so a bin is reached when it has
    # fewer notes than writes that asked for it
    asked = [len(range(bin_number, writes, bins)) for bin_number in range(bins)]
    missed = [0] * bins
    for line in lines:
        if "phase bin" not in line:
            continue
        note = NOTE.match(line)
        if not note:
            raise CheckError(f"{log}: unparsed line {line!r}")
        bin_number = int(note[1])
        if bin_number >= bins or abs(float(note[2]) - period) > 0.0005:
            raise CheckError(f"{log}: note out of range {line!r}")
        missed[bin_number] += 1
        if missed[bin_number] > asked[bin_number]:
            raise CheckError(f"{log}: more notes for bin {bin_number} than writes asked for it")
    reached = [bin_number for bin_number in range(bins) if missed[bin_number] < asked[bin_number]]
    return reached, sum(missed)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["runs", "check"])
    parser.add_argument("--src", required=True, type=pathlib.Path)
    parser.add_argument("--logs", type=pathlib.Path)
    parser.add_argument("--period", type=float)
    parser.add_argument("--report", type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        design, runs = crossing_runs(arguments.src)
        bins, hclk_period = bench_constants(arguments.src, design)
    except (CheckError, OSError, KeyError, ValueError) as error:
        message = f"crossing-bins: FAIL, {error}\n"
        print(message, end="", file=sys.stderr)
        if arguments.report:
            arguments.report.parent.mkdir(parents=True, exist_ok=True)
            arguments.report.write_text(message)
        return 1

    if arguments.action == "runs":
        print(" ".join(run[0] for run in runs))
        return 0
    if arguments.logs is None or arguments.period is None:
        print("crossing-bins: FAIL, check needs --logs and --period", file=sys.stderr)
        return 1

    # The hclk edges step through core_clk by the remainder of the two periods
    drift = round(hclk_period * 1000.0) % round(arguments.period * 1000.0)
    report = [f"crossing-bins: {arguments.src} at {arguments.period:.3f} ns, "
              f"hclk edges move {drift} ps of core_clk each, {bins} bins of "
              f"{arguments.period * 1000.0 / bins:.1f} ps"]
    failed = False
    for name, test, swaths, writes in runs:
        log = arguments.logs / f"run.{name.replace('=', '_')}.log"
        try:
            if writes < bins:
                raise CheckError(f"{writes} pair writes cannot ask for {bins} bins")
            reached, missed = judge(log, test, swaths, writes, bins, arguments.period)
        except (CheckError, OSError, ValueError) as error:
            report.append(f"{name:24s} FAIL  {error}")
            failed = True
            continue
        # A missed write still lands, at a phase the run did not choose, so
        # it fails the run even where another write reached the same bin
        absent = sorted(set(range(bins)) - set(reached))
        verdict = "PASS" if not absent and not missed else "FAIL"
        failed = failed or verdict == "FAIL"
        report.append(f"{name:24s} {verdict}  bins reached {len(reached):2d} of {bins}, "
                      f"{missed} of {writes} pair writes missed their bin")
        report.append(f"{'':24s}       reached {' '.join(map(str, reached)) or 'none'}")
        if absent:
            report.append(f"{'':24s}       missing {' '.join(map(str, absent))}")
    report.append(f"crossing-bins: {'FAIL' if failed else 'PASS'}")

    text = "\n".join(report) + "\n"
    print(text, end="")
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
