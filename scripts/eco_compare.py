#!/usr/bin/env python3
"""Logic change between two synthesized netlists, as the cones an ECO must rebuild on the routed block."""

import argparse
import gzip
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

# endpoints whose function the routed block can take a new cone for
REBUILT_PINS = {"D"}


def fail(message):
    print(f"ECO_COMPARE FAIL: {message}")
    sys.exit(1)


# Liberty

def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Library:
    """Pin directions, output functions and the sequential cells of the libraries."""

    def __init__(self, paths):
        self.pins = {}
        self.functions = {}
        self.sequential = set()
        self.cells_of = {}
        for path in paths:
            self.read(path)

    def logic_files(self):
        """Files with at least one logic cell, the ones Yosys reads as models"""
        return [path for path, cells in self.cells_of.items()
                if any(cell not in self.sequential and self.pins[cell] and
                       all((cell, pin) in self.functions for pin, direction in self.pins[cell].items()
                           if direction == "output") for cell in cells)]

    def read(self, path):
        cell = pin = None
        depth = 0
        header = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable|clock_gating_integrated_cell)\s*\(\s*\"?([^\")]*)\"?\s*\)")
        for line in read_text(path).splitlines():
            match = header.match(line)
            if match:
                kind, name = match.groups()
                if kind == "cell" and depth == 1:
                    cell = name
                    self.pins[cell] = {}
                    self.cells_of.setdefault(path, []).append(cell)
                elif kind in ("pin", "bus") and depth == 2 and cell:
                    pin = name
                elif kind in ("ff", "latch", "statetable") and cell:
                    self.sequential.add(cell)
            elif cell and re.match(r"^\s*clock_gating_integrated_cell\s*:", line):
                self.sequential.add(cell)
            elif cell and pin and depth == 3:
                direction = re.match(r"^\s*direction\s*:\s*\"?(\w+)", line)
                if direction:
                    self.pins[cell][pin] = direction.group(1)
                function = re.match(r"^\s*function\s*:\s*\"([^\"]*)\"", line)
                if function:
                    self.functions[(cell, pin)] = function.group(1).replace(" ", "")
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None

    def direction(self, master, pin):
        base = pin.split("[")[0]
        if master not in self.pins or base not in self.pins[master]:
            fail(f"no direction for {master}/{pin} in the libraries")
        return self.pins[master][base]


# Netlist

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def clean_name(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat gate netlist from Yosys: ports, instances, and the drivers and loads of every net bit."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}
        self.alias = {}
        self.read(path)
        self.index()

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            return [bit for part in split_concatenation(expression[1:-1]) for bit in self.bits(part)]
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ]+)", expression)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
        select = re.fullmatch(rf"({IDENTIFIER})\s*\[(\d+)\]", expression)
        if select:
            return [f"{clean_name(select.group(1))}[{select.group(2)}]"]
        name = clean_name(expression)
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def read(self, path):
        text = read_text(path)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "wire"):
                declaration = re.fullmatch(rf"\s*(?:\[(\d+):(\d+)\])?\s*({IDENTIFIER})\s*", words[1])
                if not declaration:
                    fail(f"{path}: can't read the declaration '{statement.strip()[:80]}'")
                high, low, name = declaration.groups()
                name = clean_name(name)
                if high is not None:
                    self.ranges[name] = (int(high), int(low))
                if words[0] != "wire":
                    getattr(self, words[0] + "s").extend(self.bits(name))
                continue
            if words[0] == "assign":
                fail(f"{path}: assign statements are not expected in a mapped netlist")
            instance = re.fullmatch(rf"\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*", statement, re.S)
            if not instance:
                fail(f"{path}: can't read the statement '{statement.strip()[:80]}'")
            master, name, connections = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                bits = self.bits(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            self.instances[clean_name(name)] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = {}
        for name in self.inputs:
            self.driver[name] = ("port", name, None)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.library.direction(master, pin) == "output":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_boundary(self, name):
        master = self.instances[name][0]
        return master in self.library.sequential or not all(
            (master, pin) in self.library.functions for pin, net in self.instances[name][1].items()
            if self.library.direction(master, pin) == "output")

    def leaf_name(self, name):
        """The name a register goes by in the comparison: its own, or that of the register it stands for"""
        return self.alias.get(name, name)

    def endpoints(self):
        """Input pins of registers, clock gates and macros, and output ports: {name: net}"""
        points = {}
        for name, (master, pins) in self.instances.items():
            if self.is_boundary(name):
                for pin, net in pins.items():
                    if self.library.direction(master, pin) != "output":
                        points[f"{self.leaf_name(name)}/{pin}"] = net
        for port in self.outputs:
            points[port] = port
        return points

    def source(self, net):
        """The leaf a net starts from: ('const', value), ('port', name), ('pin', inst/pin) or None if driven by logic"""
        if re.fullmatch(r"1'b[01]", net):
            return ("const", net[-1])
        driver = self.driver.get(net)
        if driver is None:
            fail(f"{self.path}: net {net} has no driver")
        kind, name, pin = driver
        if kind == "port":
            return ("port", name)
        if self.is_boundary(name):
            return ("pin", f"{self.leaf_name(name)}/{pin}")
        return None

    def cone(self, nets):
        """Logic cells feeding the nets, back to ports, register, gate and macro outputs and constants"""
        cells = []
        leaves = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.source(net)
            if leaf:
                leaves.add(leaf)
                continue
            name = self.driver[net][1]
            if name in cells:
                continue
            cells.append(name)
            master, pins = self.instances[name]
            for pin, input_net in pins.items():
                if self.library.direction(master, pin) != "output":
                    stack.append(input_net)
        return cells, leaves

    def signature(self, net, memo):
        """A hash of the cone's structure by cell function, equal only for cones that compute the same"""
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.source(current)
            if leaf:
                memo[current] = ":".join(leaf)
                stack.pop()
                continue
            name, out_pin = self.driver[current][1:]
            master, pins = self.instances[name]
            inputs = sorted((pin, input_net) for pin, input_net in pins.items()
                            if self.library.direction(master, pin) != "output")
            pending = [input_net for _, input_net in inputs if input_net not in memo]
            if pending:
                stack.extend(pending)
                continue
            text = self.library.functions[(master, out_pin)] + "(" + ",".join(
                f"{pin}={memo[input_net]}" for pin, input_net in inputs) + ")"
            memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]


def split_statements(body):
    statements = []
    start = 0
    depth = 0
    escaped = False
    for position, char in enumerate(body):
        if escaped:
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == ";" and depth == 0:
            statements.append(body[start:position])
            start = position + 1
    return statements


def split_concatenation(text):
    parts = []
    current = ""
    depth = 0
    escaped = False
    for char in text:
        if escaped:
            escaped = not char.isspace()
            current += char
            continue
        if char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        current += char
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


# Functional comparison

def escaped(name):
    return "\\" + name + " "


def cut_module(netlist, module, inputs, outputs):
    """The netlist's logic between the common leaves and endpoints as a module of its own.
    Internal nets carry the module name, so that equiv_make pairs the ports only."""
    lines = []
    driven_by_leaf = {}
    for net, (kind, name, pin) in netlist.driver.items():
        if kind == "port":
            driven_by_leaf[net] = name
        elif netlist.is_boundary(name):
            driven_by_leaf[net] = f"{netlist.leaf_name(name)}/{pin}"

    def wire(net):
        if re.fullmatch(r"1'b[01]", net):
            return net
        if net in driven_by_leaf:
            return escaped(driven_by_leaf[net])
        return escaped(f"{module}.{net}")

    cells, _ = netlist.cone(outputs.values())
    ports = sorted(inputs) + sorted(outputs)
    lines.append(f"module {module} (" + ", ".join(escaped(port) for port in ports) + ");")
    lines += [f"  input {escaped(port)};" for port in sorted(inputs)]
    lines += [f"  output {escaped(port)};" for port in sorted(outputs)]
    internal = set()
    for name in cells:
        for pin, net in netlist.instances[name][1].items():
            if not re.fullmatch(r"1'b[01]", net) and net not in driven_by_leaf:
                internal.add(net)
    lines += [f"  wire {escaped(module + '.' + net)};" for net in sorted(internal)]
    for number, name in enumerate(cells):
        master, pins = netlist.instances[name]
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {escaped(module + '.cell' + str(number))} ({connections});")
    for port, net in sorted(outputs.items()):
        lines.append(f"  assign {escaped(port)} = {wire(net)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def functional_differences(released, patched, endpoints, work, log):
    """Endpoints whose function differs, by SAT on every pair of cones in Yosys"""
    inputs = set()
    for netlist in (released, patched):
        for net, (kind, name, pin) in netlist.driver.items():
            if kind == "port":
                inputs.add(name)
            elif netlist.is_boundary(name):
                inputs.add(f"{netlist.leaf_name(name)}/{pin}")
    (work / "released.v").write_text(cut_module(released, "released", inputs,
                                                {point: released.endpoint_net[point] for point in endpoints}))
    (work / "patched.v").write_text(cut_module(patched, "patched", inputs,
                                               {point: patched.endpoint_net[point] for point in endpoints}))
    script = [f"read_liberty -ignore_miss_func {path}" for path in released.library.logic_files()]
    script += [f"read_verilog {work / 'released.v'} {work / 'patched.v'}",
               "flatten released patched",
               "equiv_make released patched equivalence",
               "hierarchy -top equivalence",
               "equiv_simple",
               "equiv_status"]
    (work / "compare.ys").write_text("\n".join(script) + "\n")
    with open(log, "w") as output:
        result = subprocess.run(["yosys", "-s", str(work / "compare.ys")], stdout=output, stderr=subprocess.STDOUT)
    text = Path(log).read_text()
    if result.returncode != 0:
        fail(f"yosys ended with {result.returncode} (log {log})")
    proven = re.search(r"Found (\d+) \$equiv cells in equivalence:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not proven:
        fail(f"no equiv_status summary in {log}")
    total, good, bad = (int(value) for value in proven.groups())
    if total != len(endpoints):
        fail(f"equiv_make paired {total} of {len(endpoints)} endpoints (log {log})")
    unproven = set()
    for line in text.splitlines():
        match = re.match(r"\s*Unproven \$equiv \S+: (\S+) (\S+)", line)
        if match:
            unproven.add(re.sub(r"_gold$", "", clean_name(match.group(1))))
    if len(unproven) != bad or not unproven <= set(endpoints):
        fail(f"can't match the {bad} unproven cells of {log} to endpoints")
    return unproven


def compare_endpoints(released, patched, work):
    """Endpoints of both netlists whose function differs: equal by structure first, by SAT for the rest"""
    released.endpoint_net = released.endpoints()
    patched.endpoint_net = patched.endpoints()
    common = sorted(set(released.endpoint_net) & set(patched.endpoint_net))
    released_memo, patched_memo = {}, {}
    undecided = [point for point in common
                 if released.signature(released.endpoint_net[point], released_memo)
                 != patched.signature(patched.endpoint_net[point], patched_memo)]
    print(f"{len(common)} common endpoints, {len(common) - len(undecided)} equal by structure, "
          f"{len(undecided)} left to the functional check")
    if not undecided:
        return []
    return sorted(functional_differences(released, patched, undecided, work, work / "equivalence.log"))


# Change file

def routed_names(path):
    """Instance and port names of the routed netlist"""
    text = read_text(path)
    instances = {clean_name(name) for name in re.findall(rf"^\s*\w+\s+({IDENTIFIER})\s*\(", text, re.M)}
    ports = set()
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", text, re.M):
        if high:
            ports.update(f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            ports.add(name)
    return instances, ports


def clock_source(netlist, net):
    """Port or clock gate that a register's clock comes from, through buffers and inverters"""
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            fail(f"clock net {net} has no driver")
        kind, name, pin = driver
        if kind == "port":
            return ("port", name)
        master = netlist.instances[name][0]
        if re.match(r"(BUF|INV|HB)", master):
            net = netlist.instances[name][1]["A"]
        else:
            return ("gate", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="synthesized netlist of the signed-off layout")
    parser.add_argument("patched", help="synthesized netlist of the patched sources")
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries of the synthesis corner")
    parser.add_argument("--routed", required=True, help="netlist of the routed layout, for the names that must exist")
    parser.add_argument("--output", required=True, help="change file for the ECO script")
    arguments = parser.parse_args()

    if not shutil.which("yosys"):
        fail("yosys is not on PATH")
    for path in [arguments.released, arguments.patched, arguments.routed] + arguments.liberty:
        if not Path(path).is_file():
            fail(f"missing {path}")
    library = Library(arguments.liberty)
    released = Netlist(arguments.released, library)
    patched = Netlist(arguments.patched, library)
    print(f"{arguments.released}: {len(released.instances)} cells")
    print(f"{arguments.patched}: {len(patched.instances)} cells")

    # registers by name
    released_boundary = {name for name in released.instances if released.is_boundary(name)}
    patched_boundary = {name for name in patched.instances if patched.is_boundary(name)}
    added = sorted(patched_boundary - released_boundary)
    removed = sorted(released_boundary - patched_boundary)
    for name in sorted(released_boundary & patched_boundary):
        if released.instances[name][0] != patched.instances[name][0]:
            fail(f"{name} is a {released.instances[name][0]} in one netlist and a {patched.instances[name][0]} in the other")
    if set(released.inputs) != set(patched.inputs) or set(released.outputs) != set(patched.outputs):
        fail("the two netlists have different ports")

    # A register that Yosys keeps under another name in one of the runs (one of two merged equal
    # registers, say) stands for the register of its scope that lost its name, if that is the only
    # pair there. The pair holds if its own next state proves equal with the names swapped.
    def scope(name):
        return name.split("$")[0].rpartition(".")[0]

    pairs = {}
    for group in {scope(name) for name in added}:
        gone = [name for name in removed if scope(name) == group]
        new = [name for name in added if scope(name) == group]
        if len(gone) == 1 and len(new) == 1 and \
                released.instances[gone[0]][0] == patched.instances[new[0]][0]:
            pairs[new[0]] = gone[0]
    work = Path(arguments.output).parent / "compare"
    work.mkdir(parents=True, exist_ok=True)
    while True:
        patched.alias = dict(pairs)
        changed = compare_endpoints(released, patched, work)
        broken = [new for new, old in pairs.items() if f"{old}/D" in changed]
        if not broken:
            break
        for new in broken:
            del pairs[new]
    added = [name for name in added if name not in pairs]
    removed = [name for name in removed if name not in pairs.values()]
    for new, old in sorted(pairs.items()):
        print(f"{new} stands for {old}")
    print(f"{len(changed)} endpoints changed function: {', '.join(changed)}")
    for point in changed:
        name, _, pin = point.rpartition("/")
        if pin not in REBUILT_PINS or not released.instances.get(name, ("",))[0].startswith("DFF"):
            fail(f"the change reaches {point}, which the ECO can't rebuild")

    # new registers: their data and clock
    new_registers = []
    for name in added:
        master, pins = patched.instances[name]
        if not master.startswith("DFF") or set(pins) != {"D", "CLK", "QN"}:
            fail(f"new instance {name} is a {master}, and only new flops are supported")
        new_registers.append((name, master, pins["QN"], clock_source(patched, pins["CLK"])))
    for name in removed:
        if not released.instances[name][0].startswith("DFF"):
            fail(f"{name} ({released.instances[name][0]}) is gone, and only flops can be removed")

    # new cones
    rebuilt = [(point, patched.endpoint_net[point]) for point in changed]
    rebuilt += [(f"{name}/D", patched.instances[name][1]["D"]) for name, *_ in new_registers]
    cells, leaves = patched.cone([net for _, net in rebuilt])
    new_names = {name for name, *_ in new_registers}

    instances, ports = routed_names(arguments.routed)
    missing = []
    for kind, name in sorted(leaves):
        if kind == "port" and name not in ports:
            missing.append(name)
        elif kind == "pin" and name.rpartition("/")[0] not in instances | new_names:
            missing.append(name)
    if missing:
        fail(f"cone inputs not in the routed layout: {', '.join(missing)}")
    for name in removed:
        if name not in instances:
            fail(f"removed register {name} is not in the routed layout")

    # The change file holds one Tcl list a line
    lines = [f"# from {arguments.released} to {arguments.patched}"]
    for new, old in sorted(pairs.items()):
        lines.append(f"same {old} {new}")
    for name in removed:
        lines.append(f"remove {name}")
    for name, master, output_net, (kind, source) in new_registers:
        lines.append(f"register {name} {master} {output_net} {kind} {source}")
    for point, net in rebuilt:
        name, _, pin = point.rpartition("/")
        lines.append(f"endpoint {name} {pin} {net}")
    for kind, name in sorted(leaves):
        if kind == "const":
            continue
        if kind == "port":
            lines.append(f"input {name} port {name}")
        else:
            instance, _, pin = name.rpartition("/")
            own = {old: new for new, old in pairs.items()}.get(instance, instance)
            lines.append(f"input {patched.instances[own][1][pin]} pin {instance} {pin}")
    for name in cells:
        master, pins = patched.instances[name]
        lines.append(f"cell {name} {master} " + " ".join(f"{pin} {net}" for pin, net in sorted(pins.items())))
    Path(arguments.output).write_text("\n".join(lines) + "\n")

    print(f"registers: {len(changed)} changed, {len(new_registers)} new, {len(removed)} removed")
    for name in added:
        print(f"  new {name}")
    for name in removed:
        print(f"  removed {name}")
    print(f"new cones: {len(cells)} cells from {len([leaf for leaf in leaves if leaf[0] != 'const'])} inputs")
    print(f"change written to {arguments.output}")


if __name__ == "__main__":
    main()
