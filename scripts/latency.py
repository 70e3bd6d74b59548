#!/usr/bin/env python3
"""Latency from the lane buffer read to the DAC port register, at every lock of the relock runs."""

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_CYCLES = 10
JOBS = 4

# runs that lock more than once
RELOCK_RUNS = ["resets", "lane_stop", "slip", "skew", "config"]

# The testbench prints one line per lock from what the ports show. stat_locked rises one edge
# after G(0), word s is read from its buffer in the cycle that ends at G(s), and the first codes
# at the port tell which word that port edge shows. A port register at G(s) + 8 gives 9 cycles.
LATENCY_LINE = re.compile(r"^LATENCY (\d+) cycles from buffer read to port register, lock (\d+)$", re.M)


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out, log {log}")
        except OSError as error:
            fail(f"{command[0]} did not start: {error}")
    if status != 0:
        fail(f"{command[0]} exited with {status}, log {log}")
    return Path(log).read_text(errors="replace")


def build_bench(design, work):
    bench = design["bench"]
    sources = [ROOT / "tests/cases/icg_model.sv", ROOT / "models/fakeregfile_128x64.sv"]
    sources += [ROOT / name for name in design["files"] + bench["files"]]
    for source in sources:
        if not source.is_file():
            fail(f"missing {source}")
    binary = work / "obj" / "bench"
    if binary.exists() and all(source.stat().st_mtime < binary.stat().st_mtime for source in sources):
        return binary
    command = ["verilator", "--binary", "--timing", "-j", str(JOBS), "--timescale", bench.get("timescale", "1ps/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench["top"], "--Mdir", str(work / "obj"),
               "-o", "bench"]
    command += [str(source) for source in sources]
    run(command, work / "build.log", timeout=1800)
    if not binary.exists():
        fail(f"no simulator was built, log {work / 'build.log'}")
    return binary


def latencies(binary, test, period_ns, work):
    log = work / f"{test}.log"
    output = run([str(binary), f"+test={test}", f"+period_ns={period_ns}"], log, timeout=600)
    lines = output.splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"run {test} did not pass, log {log}")
    return [int(cycles) for cycles, _ in LATENCY_LINE.findall(output)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=int, default=LIMIT_CYCLES, help="largest latency in core cycles")
    parser.add_argument("--runs", nargs="+", default=RELOCK_RUNS, help="testbench runs, each with two locks or more")
    parser.add_argument("--work", type=Path, default=ROOT / "build/latency")
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="design description, from the root")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.resolve()
    design = json.loads((ROOT / args.design).read_text())
    period_ns = design["clocks"][0]["period_ns"]

    binary = build_bench(design, work)
    with ThreadPoolExecutor(JOBS) as pool:
        results = dict(zip(args.runs, pool.map(lambda test: latencies(binary, test, period_ns, work), args.runs)))

    seen = set()
    for test, values in results.items():
        print(f"{test}: {len(values)} locks, latency {' '.join(str(value) for value in values) or 'not printed'}")
        if len(values) < 2:
            fail(f"run {test} printed {len(values)} latency lines, at least two locks are needed")
        seen.update(values)
    if len(seen) != 1:
        fail(f"the latency differs between locks: {sorted(seen)} cycles")
    latency = seen.pop()
    print(f"latency {latency} core cycles at every lock (limit {args.limit})")
    if latency > args.limit:
        fail(f"latency of {latency} cycles is above the limit of {args.limit}")
    print("LATENCY PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as error:
        print(f"LATENCY FAIL: {error}")
        sys.exit(1)
