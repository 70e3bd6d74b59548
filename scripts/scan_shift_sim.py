#!/usr/bin/env python3
"""Scan shift simulation of every chain on a gate netlist, in Icarus with the ASAP7 cell models."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent.parent
RESULTS = HERE / "build/flow/results/asap7/gayal_dpc/base"
STITCH_LOG = HERE / "build/flow/logs/asap7/gayal_dpc/base/3_3_place_gp.log"
CHAINS = 12


def fail(message):
    print(f"SCAN_SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, log, seconds, **options):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds, **options)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran over {seconds} s (log {log})")
    except OSError as error:
        fail(f"{command[0]}: {error}")
    return result.returncode


def stitched_lengths(log):
    """Chain lengths as the stitching step or an ECO round reported them, the last report of each chain counting."""
    lengths = {}
    for line in Path(log).read_text().splitlines():
        match = re.match(r"\s*Scan chain\s+(\d+):\s+\S+\s+(\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{log} reports chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


def trace_chains(netlist):
    """Flops and inverters on each chain, traced back from scan_out through SI pins."""
    text = Path(netlist).read_text()
    alias = {}
    for target, source in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        alias[target] = source
    driver = {}
    scan_flops = 0
    for cell, pins in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\((\s*\..*?)\);", text, re.M | re.S):
        connections = {name: net.strip() for name, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        if cell.startswith("SDF"):
            scan_flops += 1
            driver[connections.get("QN")] = ("flop", connections.get("SI"), cell)
        elif re.match(r"(BUF|HB)", cell):
            driver[connections.get("Y")] = ("buffer", connections.get("A"), cell)
        elif cell.startswith("INV"):
            driver[connections.get("Y")] = ("inverter", connections.get("A"), cell)
        else:
            for name, net in connections.items():
                driver.setdefault(net, ("other", None, cell))
    chains = {}
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops = inverters = 0
        while True:
            net = alias.get(net, net)
            if net == f"scan_in[{chain}]":
                chains[chain] = (flops, inverters, None)
                break
            kind, source, cell = driver.get(net, ("none", None, None))
            if kind == "flop":
                flops += 1
            elif kind == "inverter":
                inverters += 1
            elif kind != "buffer" or flops > scan_flops:
                chains[chain] = (flops, inverters, f"net {net} is driven by {cell or 'nothing'}")
                break
            net = source
    return chains, scan_flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", help="netlist (.v) or database (.odb); default: the flow's latest")
    logs = parser.add_mutually_exclusive_group()
    logs.add_argument("--stitch-log", default=str(STITCH_LOG), help="log of the stitching step")
    logs.add_argument("--eco-log", help="log of an ECO round that reports the chains again, read in place of the stitching step's")
    arguments = parser.parse_args()
    chain_log = Path(arguments.eco_log or arguments.stitch_log)

    work = Path(os.environ.get("CHECK_WORK", os.path.join(os.environ.get("TMPDIR", "/tmp"), "gayal_dpc_checks"))) / "scan_shift"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    cells = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    harness = HERE / "tests/cases/scan_shift_tb.sv"
    macro_model = HERE / "models/fakeregfile_128x64.sv"

    for tool in ("openroad", "iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    for path in (harness, macro_model, chain_log):
        if not path.is_file():
            fail(f"missing {path}")

    # netlist
    design = arguments.design
    if design is None:
        for stage in ("6_final", "5_route", "4_cts", "3_place", "3_3_place_gp"):
            if (RESULTS / f"{stage}.odb").is_file():
                design = str(RESULTS / f"{stage}.odb")
                break
        else:
            fail(f"no database with chains in {RESULTS}")
    if not Path(design).is_file():
        fail(f"missing {design}")
    if design.endswith(".odb"):
        netlist = work / "netlist.v"
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {{{design}}}\nwrite_verilog {{{netlist}}}\n")
        if run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / "write_netlist.log", 600) != 0:
            fail(f"openroad did not write the netlist (log {work / 'write_netlist.log'})")
    else:
        netlist = Path(design)
    print(f"netlist {netlist} from {design}")

    # expected chains
    lengths = stitched_lengths(chain_log)
    traced, scan_flops = trace_chains(netlist)
    problems = []
    for chain in range(CHAINS):
        flops, inverters, broken = traced[chain]
        if broken:
            problems.append(f"chain {chain} breaks after {flops} flops ({broken})")
        elif flops != lengths[chain]:
            problems.append(f"chain {chain} has {flops} flops in the netlist, {lengths[chain]} stitched")
    if sum(lengths.values()) != scan_flops:
        problems.append(f"{scan_flops} scan flops in the netlist, {sum(lengths.values())} stitched")
    inverters = sum(traced[chain][1] for chain in range(CHAINS))
    print(f"{scan_flops} scan flops in the netlist, {sum(lengths.values())} stitched, {inverters} inverters on the chains")

    # The platform ships RVT models only. Run-time copies carry the LVT and SLVT names, and
    # each flop output gets 10 ps, so that a flop behind a clock gate or buffer, clocked some
    # zero-delay steps later, never takes the value its neighbour has just loaded.
    sources = sorted(cells.glob("asap7sc7p5t_*_RVT_*.v")) + [cells / "empty.v"]
    if len(sources) != 6:
        fail(f"found {len(sources) - 1} RVT model files in {cells}, expected 5")
    models = work / "cells.v"
    with open(models, "w") as output:
        for suffix in ("R", "L", "SL"):
            for source in sources:
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", source.read_text())
                output.write(re.sub(r"\bbuf \(QN, int_fwire_IQN\);", "buf #0.01 (QN, int_fwire_IQN);", text))

    # simulation
    image = work / "scan_shift.vvp"
    if run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(harness), str(netlist),
            str(models), str(macro_model)], work / "build.log", 1200) != 0:
        fail(f"Icarus did not build the netlist (log {work / 'build.log'})")
    plusargs = []
    for chain in range(CHAINS):
        flops, inverters, _ = traced[chain]
        plusargs += [f"+length{chain}={lengths[chain]}", f"+invert{chain}={(lengths[chain] + inverters) % 2}"]
    log = work / "run.log"
    status = run(["vvp", "-n", str(image)] + plusargs, log, 3600)
    output = log.read_text().splitlines()
    for line in output:
        if line.startswith("chain") or line.startswith("SCAN RUN"):
            print(line)
    if status != 0:
        problems.append(f"vvp exited with {status}")
    elif "SCAN RUN PASS" not in output or any("FAIL" in line for line in output):
        problems.append(f"the shifted pattern did not come out of every chain (log {log})")

    if problems:
        fail("; ".join(problems))
    print("SCAN_SHIFT PASS")


if __name__ == "__main__":
    main()
