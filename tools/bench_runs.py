#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_runs.py  Testbench runs of design.json, side by side
# ----------------------------------------------------------------------------
"""Runs the bench's plusargs entries with one simulator command and judges them."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time

# Lines that simulators print after $finish, and the bench's figures
TRAILER = re.compile(r"^(FIGURE |- |\S+: \$finish|\$finish|Simulation |poppy: |\[\d+\] \S*\$finish)")
TROUBLE = re.compile(r"%(Error|Fatal)|\*\*\* ?(Error|Fatal)|^(ERROR|FATAL)\b", re.M)


# A run passes when the command exits 0, prints no BENCH FAIL and no error,
# and its last line, trailers and FIGURE lines aside, is BENCH PASS.
def verdict(output, code):
    """None for a pass, else the reason."""
    if "BENCH FAIL" in output:
        return re.search(r"BENCH FAIL.*", output)[0].strip()
    trouble = TROUBLE.search(output)
    if trouble:
        line = output[trouble.start():].split("\n", 1)[0]
        return line.strip()
    if code != 0:
        return f"exit code {code}"
    lines = [line.strip() for line in output.splitlines() if line.strip() and not TRAILER.match(line.strip())]
    if not lines:
        return "no verdict printed"
    if lines[-1] != "BENCH PASS":
        return f"last line is {lines[-1]!r}"
    return None


def run_one(command, plusargs, period, log, timeout):
    start = time.monotonic()
    argv = command + plusargs.split() + [f"+period_ns={period}"]
    try:
        done = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              errors="replace", timeout=timeout)
        output, code = done.stdout, done.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout if isinstance(expired.stdout, str) else ""
        output += f"\nno verdict after {timeout} s\n"
        code = -1
    log.write_text(output)
    seconds = time.monotonic() - start
    reason = verdict(output, code) if code != -1 else f"no verdict after {timeout} s"
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", output, re.M))
    return reason, seconds, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--period", default="0.941")
    parser.add_argument("--only", action="append", default=[], help="run name, for example test=gaps,seed=2")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("command", nargs="+")
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path("design.json").read_text())
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        if not arguments.only or name in arguments.only:
            runs.append((name, plusargs))
    if not runs:
        print("bench_runs: no run selected", file=sys.stderr)
        return 2

    arguments.logs.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {name: pool.submit(run_one, arguments.command, plusargs, arguments.period,
                                     arguments.logs / f"run.{name.replace('=', '_')}.log", arguments.timeout)
                   for name, plusargs in runs}
        results = {name: future.result() for name, future in futures.items()}

    failed = 0
    total = 0.0
    for name, (reason, seconds, figures) in results.items():
        total += seconds
        shown = " ".join(f"{key}={value}" for key, value in figures.items())
        print(f"{name:40s} {'PASS' if reason is None else 'FAIL'} {seconds:7.1f} s  {shown}")
        if reason is not None:
            failed += 1
            print(f"    {reason}")
    print(f"{len(results) - failed} of {len(results)} runs passed, {total:.1f} s of run time")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
