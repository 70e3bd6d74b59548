#!/usr/bin/env python3
"""Standby power of the standard cells against the full workload, from testbench activity."""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PCT = 15.0
JOBS = 4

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

def openroad(args, step, output, log, activity_file=None):
    env = dict(os.environ, ODB_FILE=str(args.database), SDC_FILE=str(args.sdc), STEP=step, OUTPUT=str(output),
               SPEF_FILE=str(args.spef or ""))
    if activity_file:
        env["ACTIVITY_FILE"] = str(activity_file)
    text = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(JOBS),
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="placed or later database")
    parser.add_argument("--sdc", type=Path, help="its constraints (default: beside the database)")
    parser.add_argument("--spef", type=Path, help="extracted parasitics (default: estimated from placement)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/standby_power")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest standby share in percent")
    parser.add_argument("--standby-window", type=int, nargs=2, metavar=("FROM_NS", "TO_NS"),
                        help="another window of the standby run instead of its figures")
    args = parser.parse_args()

    args.database = Path(os.path.abspath(args.database))
    args.sdc = Path(os.path.abspath(args.sdc or args.database.with_suffix(".sdc")))
    for path in (args.database, args.sdc, args.spef):
        if path and not path.is_file():
            fail(f"no file {path}")
    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.resolve()

    design = json.loads((ROOT / "design.json").read_text())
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

    power = {}
    for name in WINDOWS:
        activity = window_activity(saifs[name], windows[name])

        # the recording must cover the window, which the core clock counts
        edges = 2 * (windows[name][1] - windows[name][0]) / period_ns
        if abs(activity.get("core_clk", (0, 0))[0] - edges) > 0.01 * edges:
            fail(f"the {name} recording shows {activity.get('core_clk', (0, 0))[0]} core_clk transitions, "
                 f"expected {edges:.0f}")

        activity_file = work / f"{name}_activity.tsv"
        counts = annotate(pins, activity, windows[name], period_ns, activity_file)
        total = sum(count[0] for count in counts.values())
        found = sum(count[1] for count in counts.values())
        shares = ", ".join(f"{group} {count[1]}/{count[0]}" for group, count in sorted(counts.items()))
        print(f"{name} activity: {found} of {total} driven nets ({100.0 * found / total:.1f}%) annotated: {shares}")
        check_shares(counts)
        report = work / f"{name}_power.rpt"
        openroad(args, "power", report, work / f"{name}_power.log", activity_file)
        groups = read_power(report)
        power[name] = standard_cell_mw(groups)
        print(f"{name} power: {power[name]:.3f} mW in standard cells (sequential "
              f"{1e3 * groups['Sequential'][3]:.3f}, combinational {1e3 * groups['Combinational'][3]:.3f}, "
              f"clock {1e3 * groups['Clock'][3]:.3f}), macros {1e3 * groups['Macro'][3]:.3f} mW left out")

    if power["workload"] <= 0:
        fail("the workload draws no power")
    ratio = 100.0 * power["standby"] / power["workload"]
    print(f"database {args.database}, typical corner (TT, 0.7 V, 25 C)")
    print(f"standby {power['standby']:.3f} mW against workload {power['workload']:.3f} mW: {ratio:.1f}% "
          f"(limit {args.limit:g}%)")
    if ratio > args.limit:
        fail(f"standby power is {ratio:.1f}% of the workload's, above {args.limit:g}%")
    print("STANDBY_POWER PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as error:
        print(f"STANDBY_POWER FAIL: {error}")
        sys.exit(1)
