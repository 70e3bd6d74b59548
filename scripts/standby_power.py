#!/usr/bin/env python3
"""Standby power of the standard cells against the full workload, from testbench activity."""

import argparse
import json
import os
import re
import subprocess
import sys
import textwrap
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PCT = 15.0
JOBS = 4
OPENROAD_THREADS = 2

# The table macros are budgeted at 3 mW each at full load, for the IR drop
MACRO_COUNT = 24
MACRO_BUDGET_MW = 3.0

# The run that each window comes from, and the figures that bound it
WINDOWS = {
    "workload": ("workload", "workload_start_ns", "workload_end_ns"),
    "standby": ("standby", "standby_start_ns", "standby_end_ns"),
}

# Activity is recorded from a little before the window, in two runs that stop at its start and at
# its end. The difference leaves out the transition that the recorder counts for every bit that
# is high when recording starts.
LEAD_NS = 50

# least shares of annotated pins
REGISTER_SHARE = 0.95
MACRO_SHARE = 0.95

REGISTER_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)")
YOSYS_CELL_SUFFIX = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


def run(command, log, cwd=ROOT, env=None, timeout=1800):
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, cwd=cwd, env=env, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out, log {log}")
        except OSError as error:
            fail(f"{command[0]} did not start: {error}")
    if status != 0:
        fail(f"{command[0]} exited with {status}, log {log}")
    return Path(log).read_text(errors="replace")


# simulation

def build_bench(design, work):
    bench = design["bench"]
    sources = [ROOT / "tests/cases/icg_model.sv", ROOT / "models/fakeregfile_128x64.sv"]
    sources += [ROOT / name for name in design["files"] + bench["files"]]
    sources.append(ROOT / "tests/cases/activity_tb.sv")
    for source in sources:
        if not source.is_file():
            fail(f"missing {source}")

    # Tracing any signal of the testbench stops Verilator 5.046 with an internal error, so the
    # testbench files are left out of the trace and the wrapper traces its own instance.
    config = work / "activity.vlt"
    config.write_text("`verilator_config\n" + "".join(
        f'tracing_off -file "{ROOT / name}"\n' for name in bench["files"]))

    binary = work / "obj" / "bench"
    if binary.exists() and all(source.stat().st_mtime < binary.stat().st_mtime for source in sources):
        return binary
    command = ["verilator", "--binary", "--timing", "--trace-saif", "-j", str(JOBS),
               "--timescale", bench.get("timescale", "1ps/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "activity_tb", "--Mdir", str(work / "obj"), "-o", "bench", str(config)]
    command += [str(source) for source in sources]
    run(command, work / "build.log")
    if not binary.exists():
        fail(f"no simulator was built, log {work / 'build.log'}")
    return binary


def simulate(binary, test, period_ns, log, extra=()):
    command = [str(binary), f"+test={test}", *extra, f"+period_ns={period_ns}"]
    output = run(command, log, timeout=600)
    if "ACTIVITY FAIL" in output:
        fail(f"run {test}: {next(line for line in output.splitlines() if 'ACTIVITY FAIL' in line)}")
    return output


def window_figures(binary, name, period_ns, work):
    test, start_figure, end_figure = WINDOWS[name]
    output = simulate(binary, test, period_ns, work / f"{test}.log")
    lines = output.splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"run {test} did not pass, log {work / f'{test}.log'}")
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", output, re.M))
    if start_figure not in figures or end_figure not in figures:
        fail(f"run {test} printed no {start_figure} and {end_figure}")
    return int(figures[start_figure]), int(figures[end_figure])


def record(binary, name, test, window, period_ns, work):
    start_ns, end_ns = window
    saif = {}
    for edge, stop_ns in (("start", start_ns), ("end", end_ns)):
        saif[edge] = work / f"{name}_{edge}.saif"
        saif[edge].unlink(missing_ok=True)
        extra = [f"+activity_file={saif[edge]}", f"+activity_from_ns={start_ns - LEAD_NS}",
                 f"+activity_to_ns={stop_ns}"]
        output = simulate(binary, test, period_ns, work / f"{name}_{edge}.log", extra)
        if f"ACTIVITY WINDOW {start_ns - LEAD_NS} {stop_ns}" not in output:
            fail(f"run {test} did not reach {stop_ns} ns, log {work / f'{name}_{edge}.log'}")
        if not saif[edge].is_file():
            fail(f"run {test} wrote no activity file")
    return saif


def read_saif(path):
    """Toggle count and time high of every bit of the traced instance, by flat RTL name."""
    bits = {}
    stack = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        match = SAIF_NET.match(text)
        if match and stack and stack[-1] == "NET":
            path_names = [entry for entry in stack if entry not in ("NET", "SAIFILE")]
            if path_names[:2] == ["activity_tb", "dut"]:
                name = ".".join(path_names[2:] + [match.group(1)]).replace("\\", "")
                bits[name] = (int(match.group(4)), int(match.group(3)))
        elif text.startswith("(INSTANCE "):
            stack.append(text.split()[1])
        elif text in ("(NET", "(SAIFILE"):
            stack.append(text[1:])
        elif text == ")":
            if not stack:
                fail(f"{path}:{number}: unbalanced")
            stack.pop()
        elif not (text.startswith("//") or text == "" or (text.startswith("(") and text.endswith(")"))):
            fail(f"{path}:{number}: unparsed line")
    if stack:
        fail(f"{path}: unbalanced")
    if not bits:
        fail(f"{path} holds no signal of the design")
    return bits


def window_activity(saif, window):
    """Transitions and duty of each bit inside the window."""
    before = read_saif(saif["start"])
    through = read_saif(saif["end"])
    length_ps = (window[1] - window[0]) * 1000
    activity = {}
    for name, (toggles, high_ps) in through.items():
        toggles_before, high_before = before.get(name, (0, 0))
        activity[name] = (toggles - toggles_before, (high_ps - high_before) / length_ps)
    return activity


# mapping onto the netlist

def read_pins(path):
    pins = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"unparsed line in {path}: {line}")
        pins.append(fields)
    if not pins:
        fail(f"{path} is empty")
    return pins


def rtl_name(kind, pin, net, cell):
    """RTL bit that a driver pin carries, and whether its value is inverted."""
    instance, _, terminal = pin.rpartition("/")
    if kind == "pin" and REGISTER_CELL.match(cell) and terminal in ("Q", "QN"):
        match = YOSYS_CELL_SUFFIX.match(instance)
        if match:
            return match.group(1).replace("\\", ""), terminal == "QN"
    return net.replace("\\", ""), False


def annotate(pins, activity, window, period_ns, path):
    length_ps = (window[1] - window[0]) * 1000
    period_ps = period_ns * 1000
    counts = {}
    with open(path, "w") as out:
        for kind, pin, net, cell in pins:
            group = kind
            if kind == "pin" and cell.startswith("ICG"):
                group = "clock gate"
            elif kind == "pin" and REGISTER_CELL.match(cell):
                group = "register"
            name, inverted = rtl_name(kind, pin, net, cell)
            total, found = counts.get(group, (0, 0))
            if name in activity:
                toggles, duty = activity[name]
                duty = min(max(1.0 - duty if inverted else duty, 0.0), 1.0)
                out.write(f"{kind}\t{pin}\t{toggles * period_ps / length_ps:.6g}\t{duty:.4f}\n")
                found += 1
            counts[group] = (total + 1, found)
    return counts


def check_shares(counts):
    for group, least in (("port", 1.0), ("clock gate", 1.0), ("register", REGISTER_SHARE), ("macro", MACRO_SHARE)):
        total, found = counts.get(group, (0, 0))
        if total == 0:
            fail(f"the netlist shows no {group} outputs")
        if found < least * total:
            fail(f"only {found} of {total} {group} outputs got activity, at least {least:.0%} must")


# power

def openroad(args, step, output, log, activity_file=None, groups_file=None, group_map_file=None):
    env = dict(os.environ, ODB_FILE=str(args.database), SDC_FILE=str(args.sdc), STEP=step, OUTPUT=str(output),
               SPEF_FILE=str(args.spef or ""))
    if activity_file:
        env["ACTIVITY_FILE"] = str(activity_file)
    if groups_file:
        env["GROUPS_OUTPUT"] = str(groups_file)
    if group_map_file:
        env["GROUP_MAP_OUTPUT"] = str(group_map_file)
    text = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(OPENROAD_THREADS),
                str(ROOT / "scripts/standby_power.tcl")], log, env=env)
    if "STANDBY_POWER FAIL" in text:
        fail(next(line for line in text.splitlines() if "STANDBY_POWER FAIL" in line).split(": ", 1)[1])
    if not Path(output).is_file():
        fail(f"OpenROAD wrote no {output}, log {log}")


def read_power(path):
    groups = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                groups[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError:
                fail(f"unparsed power line in {path}: {line}")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in groups or len(groups[group]) != 4:
            fail(f"no {group} line in {path}")
    parts = sum(groups[group][3] for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad"))
    if abs(parts - groups["Total"][3]) > 1e-3 * max(groups["Total"][3], 1e-12):
        fail(f"the groups in {path} do not add up to the total")
    return groups


def standard_cell_mw(groups):
    return 1e3 * sum(groups[group][3] for group in ("Sequential", "Combinational", "Clock"))


# where the power goes

# Groups that the power script writes, in the order of the report
BRANCHES = [
    ("tree core_clk", "core_clk tree, ungated branch, with the 8 clock gates"),
    ("tree channel gate", "core_clk tree below the channel gates"),
    ("tree write gate", "core_clk tree below the write gates"),
    ("tree lane_clk", "Lane clock trees"),
    ("registers core_clk", "Registers on the ungated branch"),
    ("registers channel gate", "Slot pipeline registers (channel gates)"),
    ("registers write gate", "Copies and write ports (write gates)"),
    ("registers lane_clk", "Lane registers"),
    ("logic", "Logic and buffers"),
    ("fill and taps", "Taps and fill"),
]


def read_groups(path, total):
    groups = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line}")
        try:
            groups[fields[0]] = [int(fields[1])] + [1e3 * float(value) for value in fields[2:]]
        except ValueError:
            fail(f"unparsed figure in {path}: {line}")
    known = {key for key, _ in BRANCHES} | {"macros"}
    if set(groups) - known:
        fail(f"unknown groups in {path}: {sorted(set(groups) - known)}")
    for key in ("tree core_clk", "tree lane_clk", "registers core_clk", "registers channel gate",
                "registers write gate", "registers lane_clk", "logic", "macros"):
        if key not in groups:
            fail(f"no {key} group in {path}")
    cells = sum(figures[4] for key, figures in groups.items() if key != "macros")
    if abs(cells - total) > 1e-3 * max(total, 1e-9):
        fail(f"the groups in {path} add up to {cells:.4f} mW, not the {total:.4f} mW of the report")
    return groups


# sign-off's power, from fully annotated activity
# Columns of power/instances.tsv, and the factor to mW
INSTANCE_COLUMN = "instance"
TOTAL_COLUMN = "total_w"
LEAKAGE_COLUMN = "leakage_w"
POWER_SCALE = 1e3


def read_group_map(path):
    groups = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"unparsed line in {path}: {line}")
        groups[fields[0]] = fields[1]
    if not groups:
        fail(f"{path} is empty")
    return groups


def signoff_power(folder, group_of):
    """Power by group from one sign-off run's power/instances.tsv, in mW, with its window."""
    report_path = folder / "report.json"
    table = folder / "power" / "instances.tsv"
    for path in (report_path, table):
        if not path.is_file():
            fail(f"no sign-off power result {path}")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    lines = table.read_text().splitlines()
    if len(lines) < 2:
        fail(f"{table} holds no instance")
    header = lines[0].split("\t")
    columns = {name: index for index, name in enumerate(header)}
    for name in (INSTANCE_COLUMN, TOTAL_COLUMN, LEAKAGE_COLUMN):
        if name not in columns:
            fail(f"{table} has no column {name} (it has {', '.join(header)})")
    sums = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"unparsed line in {table}: {line}")
        name = fields[columns[INSTANCE_COLUMN]]
        if name not in group_of:
            fail(f"instance {name} of {table} has no group")
        try:
            total = float(fields[columns[TOTAL_COLUMN]]) * POWER_SCALE
            leakage = float(fields[columns[LEAKAGE_COLUMN]]) * POWER_SCALE
        except ValueError:
            fail(f"unparsed figure in {table}: {line}")
        group = group_of[name]
        cells, leakage_sum, total_sum = sums.get(group, (0, 0.0, 0.0))
        sums[group] = (cells + 1, leakage_sum + leakage, total_sum + total)
    missing = set(group_of.values()) - set(sums)
    if missing - {"fill and taps"}:
        fail(f"{table} has no instance of the groups {sorted(missing)}")
    return figures, sums


# report

# Flop counts of the specification's estimate, section "Clock tree and standby power"
ESTIMATE_FLOPS = {
    "registers channel gate": 5260,
    "registers write gate": 2060,
    "registers core_clk": 780,
    "registers lane_clk": 1640,
}


def rst_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def paragraph(text):
    return textwrap.wrap(text, 76, break_on_hyphens=False) + [""]


def report_text(args, windows, period_ns, coverage, results, power, ratio, signoff=None):
    standby_totals, standby = results["standby"]
    workload_totals, workload = results["workload"]

    cycles = {name: (end - start) / period_ns for name, (start, end) in windows.items()}
    parasitics = f"extracted, ``{args.spef.name}`` of the run" if args.spef else "estimated from placement"
    lines = ["GAYAL-DPC standby-power report", "==============================", ""]
    lines += paragraph(f"This report is generated by ``make {args.target}``, which runs "
                       "``scripts/standby_power.py`` with ``scripts/standby_power.tcl``. Edits by hand are lost "
                       "at the next run.")
    lines += [".. list-table::", "   :widths: 30 70", "",
              "   * - Run", f"     - {args.run}",
              "   * - Commit", f"     - {args.commit}",
              "   * - Layout", f"     - ``{args.database.name}`` of the run",
              "   * - Parasitics", f"     - {parasitics}",
              "   * - Corner", "     - TT (0.7 V, 25 C)", ""]
    lines += paragraph("In standby the port is muted, the four lanes stay locked, the configuration path keeps "
                       "taking packets, and the tables hold their contents. The standard-cell power in standby "
                       f"must be at most {args.limit:g}% of that at full load.")
    lines += paragraph("Both figures use the typical corner. The limit is a ratio of the powers drawn in normal "
                       "use, which the typical corner stands for, and the table macro has a power view at the "
                       "typical corner only, so the macro figures below can be given only there.")

    if signoff is None:
        fail("the report needs sign-off's power runs (--signoff-power)")
    signoff_cells = {name: signoff[name]["cells_mw"] for name in WINDOWS}
    signoff_ratio = 100.0 * signoff_cells["standby"] / signoff_cells["workload"]
    signoff_groups = {name: signoff[name]["groups"] for name in WINDOWS}

    lines += ["Activity", "--------", ""]
    lines += paragraph("Both figures below come from the same two runs of the testbench (tb/gayal_dpc_tb.sv) and "
                       "the same window of each, and differ in how the activity reaches the cells.")
    lines += paragraph("Sign-off's power check runs each bench run on the final netlist itself and records the "
                       "activity of every pin over the window, clock pins included, from the simulation. Its "
                       f"output folders are ``{signoff['workload']['folder']}`` (full load) and "
                       f"``{signoff['standby']['folder']}`` (standby), and ``power/instances.tsv`` in each gives "
                       "the power of every instance.")
    lines += paragraph("This script's own estimate builds the bench from the RTL with Verilator and records SAIF "
                       "over the window. Register outputs, clock gate outputs, input ports and macro outputs of "
                       "the netlist are annotated from the register or net of the same RTL name (at least 95% of "
                       "the registers and macro outputs and every port and clock gate must be found), and the "
                       "timer propagates activity through the logic between them.")
    lines += rst_table(
        ["Window", "Bench run", "From, ns", "To, ns", "Core cycles", "Driver pins annotated by this script"],
        [["Full load", "``+test=workload``", f"{windows['workload'][0]:,}", f"{windows['workload'][1]:,}",
          f"{cycles['workload']:,.0f}", f"{coverage['workload'][0]:,} of {coverage['workload'][1]:,}"],
         ["Standby", "``+test=standby``", f"{windows['standby'][0]:,}", f"{windows['standby'][1]:,}",
          f"{cycles['standby']:,.0f}", f"{coverage['standby'][0]:,} of {coverage['standby'][1]:,}"]],
        [14, 20, 14, 14, 14, 24])
    lines += paragraph("At full load the port is unmuted and every slot corrects random PAM4 symbols from all "
                       "four lanes, with random tables, levels and coefficients loaded. In the standby window "
                       "the ``mute`` pin is high from 20 cycles before the window, and four packets land in it: "
                       "a table entry in all phases, a nominal level, a coefficient and a table entry in phase 2.")

    lines += ["Totals", "------", ""]
    lines += rst_table(
        ["Standard cells", "Standby", "Full load", "Ratio", "Limit"],
        [["Sign-off's recorded activity (the measurement)", f"{signoff_cells['standby']:.3f} mW",
          f"{signoff_cells['workload']:.3f} mW", f"{signoff_ratio:.1f}%", f"{args.limit:g}%"],
         ["Propagated activity (this script's estimate)", f"{power['standby']:.3f} mW",
          f"{power['workload']:.3f} mW", f"{ratio:.1f}%", f"{args.limit:g}%"]],
        [34, 16, 16, 14, 20])
    lines += paragraph(f"The measurement is sign-off's figure, {signoff_ratio:.1f}%, so the limit is "
                       + ("met" if signoff_ratio <= args.limit else "missed")
                       + f"; the estimate, {ratio:.1f}%, is shown beside it. Sign-off's figure is taken because "
                       "its activity is recorded at the pins of the final netlist rather than propagated "
                       "through the logic, and because it is the figure that sign-off's own power and IR drop "
                       "checks use. The check fails if either figure is above the limit.")

    def group_mw(groups, keys, column):
        return sum(groups[key][column] for key in keys if key in groups)

    logic_keys = ["logic"]
    tree_and_register_keys = [key for key, _ in BRANCHES if key not in ("logic", "fill and taps")]
    differences = {}
    for name in WINDOWS:
        own = results[name][1]
        differences[name] = (group_mw(own, logic_keys, 4) - group_mw(signoff_groups[name], logic_keys, 2),
                             group_mw(own, tree_and_register_keys, 4)
                             - group_mw(signoff_groups[name], tree_and_register_keys, 2))
    lines += paragraph(
        "The two differ mostly in the logic between the registers. At full load the estimate gives the logic and "
        f"buffers {differences['workload'][0]:+.3f} mW against sign-off, and the clock trees and registers "
        f"{differences['workload'][1]:+.3f} mW; in standby the figures are {differences['standby'][0]:+.3f} and "
        f"{differences['standby'][1]:+.3f} mW. Propagation takes each cell's inputs as independent, so through "
        "the slot datapath (the pattern index, table read, FIR and code registers of 24 slots) it counts "
        "transitions that the recorded activity shows to cancel or not to occur. That raises the full-load "
        "figure more than the standby one, in which the slot pipelines are stopped, so the estimate's ratio is "
        "the lower. Sign-off simulates without cell delays, so, as its report notes, glitch power is left "
        "out of its figures.")

    lines += ["Where the power goes", "--------------------", ""]
    rows = []
    standby_cells = 0
    for key, label in BRANCHES:
        if key not in signoff_groups["standby"] and key not in signoff_groups["workload"]:
            continue
        cells, leakage, total = signoff_groups["standby"].get(key, (0, 0.0, 0.0))
        full = signoff_groups["workload"].get(key, (0, 0.0, 0.0))[2]
        if key == "fill and taps" and max(total, full) < 0.0005:
            continue
        standby_cells += cells
        own_standby = standby.get(key, [0, 0, 0, 0, 0])[4]
        own_full = workload.get(key, [0, 0, 0, 0, 0])[4]
        rows.append([label, f"{cells:,}", f"{total:.3f}", f"{leakage:.3f}", f"{full:.3f}", f"{own_standby:.3f}",
                     f"{own_full:.3f}"])
    signoff_leakage = sum(leakage for key, (_, leakage, _) in signoff_groups["standby"].items() if key != "macros")
    rows.append(["Standard cells", f"{standby_cells:,}", f"{signoff_cells['standby']:.3f}",
                 f"{signoff_leakage:.3f}", f"{signoff_cells['workload']:.3f}", f"{power['standby']:.3f}",
                 f"{power['workload']:.3f}"])
    lines += rst_table(["Group", "Cells", "Standby, mW", "Of which leakage, mW", "Full load, mW",
                        "Estimate standby, mW", "Estimate full load, mW"], rows, [28, 10, 12, 12, 12, 13, 13])

    measured = signoff_groups["standby"]

    def share(keys, column=2):
        return group_mw(measured, keys, column)

    ungated = share(["tree core_clk", "registers core_clk"])
    lanes = share(["tree lane_clk", "registers lane_clk"])
    copies = share(["tree write gate", "registers write gate"])
    stopped = share(["tree channel gate", "registers channel gate"])
    stopped_leakage = share(["tree channel gate", "registers channel gate"], 1)
    logic = share(["logic"])
    lines += paragraph("The first five columns are sign-off's, the last two this script's estimate. Each clock "
                       "tree group holds the buffers and inverters of that branch, and each register group the "
                       "registers that the branch clocks, with the power of their clock pins. Logic and buffers "
                       "are counted apart, whatever their domain.")
    lines += paragraph(f"Of the {signoff_cells['standby']:.3f} mW in standby, the ungated branch of the core clock "
                       f"with its registers takes {ungated:.3f} mW and the four lane domains {lanes:.3f} mW. The "
                       f"write-gated copies and write ports take {copies:.3f} mW, because their gates open only "
                       f"for the four writes of the window. The stopped slot pipelines still draw {stopped:.3f} mW, "
                       f"of which {stopped_leakage:.3f} mW is leakage, and the logic {logic:.3f} mW. Leakage over "
                       f"all standard cells is {signoff_leakage:.3f} mW.")

    registers = {key: standby.get(key, [0])[0] for key in ESTIMATE_FLOPS}
    clocked = registers["registers core_clk"] + registers["registers lane_clk"] / 4
    full = clocked + registers["registers channel gate"]
    lines += paragraph("The specification (\"GAYAL-DPC specification\", section \"Clock tree and standby power\") "
                       "estimated the standby share from flop counts, counting a lane flop as a quarter of a core "
                       "flop, at about 18% of the flops clocked at full load. The layout's register counts by "
                       "branch are:")
    rows = []
    for key, label in BRANCHES:
        if key in ESTIMATE_FLOPS:
            rows.append([label, f"{ESTIMATE_FLOPS[key]:,}", f"{registers[key]:,}",
                         "every cycle" if key in ("registers core_clk", "registers lane_clk") else "on writes"
                         if key == "registers write gate" else "no"])
    lines += rst_table(["Branch", "Flops in the estimate", "Registers in the layout", "Clocked in standby"], rows,
                       [40, 20, 20, 20])
    lines += paragraph(f"Counted the same way, the layout clocks {clocked:,.0f} flop equivalents in standby against "
                       f"{full:,.0f} at full load, or {100.0 * clocked / full:.0f}%. The measured power share of "
                       f"{signoff_ratio:.1f}% is " + ("lower, because the logic of the stopped slots, most of the "
                       "cells, no longer switches." if signoff_ratio < 100.0 * clocked / full else "not lower."))

    standby_macros = 1e3 * standby_totals["Macro"][3]
    workload_macros = 1e3 * workload_totals["Macro"][3]
    signoff_macros = {name: signoff_groups[name].get("macros", (0, 0.0, 0.0))[2] for name in WINDOWS}
    budget = MACRO_COUNT * MACRO_BUDGET_MW
    with_macros = 100.0 * (signoff_cells["standby"] + signoff_macros["standby"]) / (
        signoff_cells["workload"] + signoff_macros["workload"])
    lines += ["Table macros", "------------", ""]
    lines += paragraph(f"The macros are left out of the ratio. Sign-off's instance table gives "
                       f"{signoff_macros['standby']:.3f} mW for the 24 in standby and "
                       f"{signoff_macros['workload']:.3f} mW at full load from their typical view (the estimate: "
                       f"{standby_macros:.3f} and {workload_macros:.3f} mW). With those, the whole block draws "
                       f"{signoff_cells['standby'] + signoff_macros['standby']:.3f} mW in standby against "
                       f"{signoff_cells['workload'] + signoff_macros['workload']:.3f} mW, or {with_macros:.1f}%. "
                       f"The power grid is sized for {MACRO_BUDGET_MW:g} mW in each macro at full load, "
                       f"{budget:.0f} mW in all, and sign-off's IR drop check adds that figure to each macro's own.")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="placed or later database")
    parser.add_argument("--sdc", type=Path, help="its constraints (default: constraints/func.sdc)")
    parser.add_argument("--spef", type=Path, help="extracted parasitics (default: estimated from placement)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/standby_power")
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="design description, from the root")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest standby share in percent")
    parser.add_argument("--standby-window", type=int, nargs=2, metavar=("FROM_NS", "TO_NS"),
                        help="another window of the standby run instead of its figures")
    parser.add_argument("--report", type=Path, help="write the standby-power report here")
    parser.add_argument("--run", help="name of the run that built the database, for the report")
    parser.add_argument("--commit", help="commit of the database's sources, for the report")
    parser.add_argument("--target", default="standby-power-report", help="make target named in the report")
    parser.add_argument("--signoff-power", type=Path, nargs=2, metavar=("FULL_LOAD", "STANDBY"),
                        help="output folders of sign-off's power check over the full-load and the standby window; "
                             "their ratio is then the measurement")
    args = parser.parse_args()
    if args.report and not (args.run and args.commit):
        fail("a report needs --run and --commit")

    args.database = Path(os.path.abspath(args.database))
    args.sdc = Path(os.path.abspath(args.sdc or ROOT / "constraints/func.sdc"))
    for path in (args.database, args.sdc, args.spef):
        if path and not path.is_file():
            fail(f"no file {path}")
    for folder in args.signoff_power or ():
        if not folder.is_dir():
            fail(f"no sign-off output folder {folder}")
    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.resolve()

    design = json.loads((ROOT / args.design).read_text())
    period_ns = design["clocks"][0]["period_ns"]

    binary = build_bench(design, work)
    with ThreadPoolExecutor(JOBS) as pool:
        windows = dict(zip(WINDOWS, pool.map(lambda name: window_figures(binary, name, period_ns, work), WINDOWS)))
        if args.standby_window:
            windows["standby"] = tuple(args.standby_window)
        for name, (start_ns, end_ns) in windows.items():
            if not LEAD_NS < start_ns < end_ns:
                fail(f"the {name} window {start_ns} to {end_ns} ns is empty")
            print(f"{name} window: {start_ns} to {end_ns} ns ({(end_ns - start_ns) / period_ns:.0f} core cycles)")
        saifs = dict(zip(WINDOWS, pool.map(
            lambda name: record(binary, name, WINDOWS[name][0], windows[name], period_ns, work), WINDOWS)))

    pins_file = work / "pins.tsv"
    openroad(args, "pins", pins_file, work / "pins.log")
    pins = read_pins(pins_file)

    coverage = {}
    activity_files = {}
    for name in WINDOWS:
        activity = window_activity(saifs[name], windows[name])

        # the recording must cover the window, which the core clock counts
        edges = 2 * (windows[name][1] - windows[name][0]) / period_ns
        if abs(activity.get("core_clk", (0, 0))[0] - edges) > 0.01 * edges:
            fail(f"the {name} recording shows {activity.get('core_clk', (0, 0))[0]} core_clk transitions, "
                 f"expected {edges:.0f}")

        activity_files[name] = work / f"{name}_activity.tsv"
        counts = annotate(pins, activity, windows[name], period_ns, activity_files[name])
        total = sum(count[0] for count in counts.values())
        found = sum(count[1] for count in counts.values())
        shares = ", ".join(f"{group} {count[1]}/{count[0]}" for group, count in sorted(counts.items()))
        print(f"{name} activity: {found} of {total} driven nets ({100.0 * found / total:.1f}%) annotated: {shares}")
        check_shares(counts)
        coverage[name] = (found, total)

    def power_run(name):
        report = work / f"{name}_power.rpt"
        groups_file = work / f"{name}_groups.tsv"
        group_map = work / "group_map.tsv" if name == "workload" else None
        openroad(args, "power", report, work / f"{name}_power.log", activity_files[name], groups_file, group_map)
        totals = read_power(report)
        return totals, read_groups(groups_file, standard_cell_mw(totals))

    with ThreadPoolExecutor(len(WINDOWS)) as pool:
        results = dict(zip(WINDOWS, pool.map(power_run, WINDOWS)))
    power = {}
    for name in WINDOWS:
        totals, groups = results[name]
        power[name] = standard_cell_mw(totals)
        print(f"{name} power: {power[name]:.3f} mW in standard cells (sequential "
              f"{1e3 * totals['Sequential'][3]:.3f}, combinational {1e3 * totals['Combinational'][3]:.3f}, "
              f"clock {1e3 * totals['Clock'][3]:.3f}), macros {1e3 * totals['Macro'][3]:.3f} mW left out")
        for key, label in BRANCHES:
            if key in groups:
                cells, _, _, leakage, total = groups[key]
                print(f"  {name} {label}: {cells} cells, {total:.3f} mW, leakage {leakage:.3f} mW")

    if power["workload"] <= 0:
        fail("the workload draws no power")
    ratio = 100.0 * power["standby"] / power["workload"]
    print(f"database {args.database}, typical corner (TT, 0.7 V, 25 C)")
    print(f"propagated activity: standby {power['standby']:.3f} mW against workload {power['workload']:.3f} mW: "
          f"{ratio:.1f}% (limit {args.limit:g}%)")

    # sign-off's fully annotated activity over the same windows
    signoff = None
    if args.signoff_power:
        group_of = read_group_map(work / "group_map.tsv")
        signoff = {}
        for name, folder in zip(WINDOWS, args.signoff_power):
            figures, sums = signoff_power(folder.resolve(), group_of)
            # the same window as this script's
            length_ns = windows[name][1] - windows[name][0]
            if abs(figures.get("workload_ns", -1.0) - length_ns) > 1.0:
                fail(f"sign-off's {name} power in {folder} covers {figures.get('workload_ns')} ns, "
                     f"not the {length_ns} ns window")
            cells_mw = sum(total for group, (_, _, total) in sums.items() if group != "macros")
            shown = folder.resolve()
            if shown.is_relative_to(ROOT):
                shown = shown.relative_to(ROOT)
            elif folder.resolve().is_relative_to((ROOT / "build").resolve()):
                shown = Path("build") / folder.resolve().relative_to((ROOT / "build").resolve())
            signoff[name] = {"figures": figures, "groups": sums, "cells_mw": cells_mw, "folder": shown}
            print(f"sign-off {name}: {cells_mw:.3f} mW in standard cells, macros "
                  f"{sums.get('macros', (0, 0, 0))[2]:.3f} mW left out ({folder})")
            for key, label in BRANCHES:
                if key in sums:
                    cells, leakage, total = sums[key]
                    print(f"  sign-off {name} {label}: {cells} cells, {total:.3f} mW, leakage {leakage:.3f} mW")
        if signoff["workload"]["cells_mw"] <= 0:
            fail("sign-off's workload window draws no power")
        signoff_ratio = 100.0 * signoff["standby"]["cells_mw"] / signoff["workload"]["cells_mw"]
        print(f"sign-off's annotated activity: standby {signoff['standby']['cells_mw']:.3f} mW against workload "
              f"{signoff['workload']['cells_mw']:.3f} mW: {signoff_ratio:.1f}% (limit {args.limit:g}%)")
    if args.report:
        args.report.write_text(report_text(args, windows, period_ns, coverage, results, power, ratio, signoff))
        print(f"wrote {args.report}")
    if ratio > args.limit:
        fail(f"standby power is {ratio:.1f}% of the workload's with propagated activity, above {args.limit:g}%")
    if signoff and signoff_ratio > args.limit:
        fail(f"standby power is {signoff_ratio:.1f}% of the workload's with sign-off's activity, "
             f"above {args.limit:g}%")
    print("STANDBY_POWER PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as error:
        print(f"STANDBY_POWER FAIL: {error}")
        sys.exit(1)
