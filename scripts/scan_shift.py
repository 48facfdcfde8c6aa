#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MISS = 1
CANNOT_RUN = 2

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)([A-Z]+)$")

WALK_LENGTH = 24
WINDOW = 256


class CannotRun(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# NETLIST
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}.,:=]")


def tokens(text):
    found = TOKEN.findall(text)
    if sum(len(token) for token in found) != len(re.sub(r"\s+", "", text)):
        raise CannotRun(f"cannot read statement: {text.strip()[:120]}")
    return found


class Netlist:
    def __init__(self, path, outputs_of):
        self.ports = {}
        self.order = []
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.outputs_of = outputs_of
        self.read(Path(path).read_text())

    def read(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        start = re.search(r"\bmodule\s+(\S+)\s*\(", text)
        if not start or text.count("\nmodule ") + text.startswith("module ") > 1:
            raise CannotRun("the netlist must hold exactly one module")
        self.top = plain(start.group(1))
        end = text.find("endmodule", start.end())
        if end < 0:
            raise CannotRun("the netlist module has no endmodule")
        body = text[start.end():end]
        header_end = body.find(";")
        for statement in body[header_end + 1:].split(";"):
            if statement.strip():
                self.statement(tokens(statement))

    def bits(self, items):
        if len(items) >= 4 and items[1] == "[" and items[3] == "]":
            return [f"{plain(items[0])}[{items[2]}]"], items[4:]
        if items[0] == "{":
            nets = []
            rest = items[1:]
            while rest and rest[0] != "}":
                if rest[0] == ",":
                    rest = rest[1:]
                    continue
                more, rest = self.bits(rest)
                nets += more
            return nets, rest[1:]
        name = items[0]
        if "'" in name:
            return [name], items[1:]
        if name in self.ports and self.ports[name][1] > 1:
            width = self.ports[name][1]
            return [f"{name}[{index}]" for index in reversed(range(width))], items[1:]
        return [plain(name)], items[1:]

    def statement(self, items):
        kind = items[0]
        if kind in ("input", "output", "inout", "wire"):
            width = 1
            rest = items[1:]
            if rest[0] == "[":
                if rest[2] != ":" or rest[4] != "]":
                    raise CannotRun(f"cannot read range in {' '.join(items)}")
                width = abs(int(rest[1]) - int(rest[3])) + 1
                rest = rest[5:]
            if kind == "wire":
                return
            for name in rest:
                if name != ",":
                    self.ports[plain(name)] = (kind, width)
                    self.order.append(plain(name))
                    for bit in self.port_bits(plain(name)):
                        if kind == "input":
                            self.driver[bit] = ("port", bit)
            return
        if kind == "assign":
            left, rest = self.bits(items[1:])
            if not rest or rest[0] != "=":
                raise CannotRun(f"cannot read {' '.join(items)}")
            right, rest = self.bits(rest[1:])
            if rest or len(left) != len(right):
                raise CannotRun(f"cannot read {' '.join(items)}")
            for target, source in zip(left, right):
                self.driver[target] = ("assign", source)
            return

        # Cell instance
        cell, name = items[0], plain(items[1])
        if items[2] != "(" or items[-1] != ")":
            raise CannotRun(f"cannot read instance {name}")
        self.cells[name] = cell
        pins = {}
        rest = items[3:-1]
        while rest:
            if rest[0] == ",":
                rest = rest[1:]
                continue
            if rest[0] != "." or rest[2] != "(":
                raise CannotRun(f"cannot read the pins of {name}")
            pin = rest[1]
            if rest[3] == ")":
                rest = rest[4:]
                continue
            nets, rest = self.bits(rest[3:])
            if not rest or rest[0] != ")":
                raise CannotRun(f"cannot read pin {pin} of {name}")
            rest = rest[1:]
            pins[pin] = nets
            if pin in self.outputs_of(cell):
                for net in nets:
                    if net in self.driver and "'" not in net:
                        raise CannotRun(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.pins[name] = pins

    def port_bits(self, name):
        width = self.ports[name][1]
        if width == 1:
            return [name]
        return [f"{name}[{index}]" for index in range(width)]

    def pin(self, instance, pin):
        nets = self.pins[instance].get(pin)
        return nets[0] if nets else None


# CELL MODELS
def read_models(paths):
    primitives = []
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        primitives += re.findall(r"^\s*primitive\b.*?^\s*endprimitive\b", text, flags=re.S | re.M)
        for block in re.findall(r"^\s*module\b.*?^\s*endmodule\b", text, flags=re.S | re.M):
            name = re.match(r"\s*module\s+(\w+)", block).group(1)
            modules[name] = block
    return primitives, modules


def module_outputs(block):
    text = re.sub(r"//[^\n]*", "", block)
    outputs = set()
    for match in re.finditer(r"\boutput\b(?:\s+(?:reg|wire|logic)\b)?\s*(?:\[[^\]]*\])?\s*([^;)]*)", text):
        for name in re.split(r"\s*,\s*", match.group(1).strip()):
            name = name.split()[0] if name.split() else ""
            if name in ("input", "output", "inout", ""):
                break
            outputs.add(name)
    return outputs


class Library:
    def __init__(self, kit_paths, extra_paths):
        self.primitives, self.kit = read_models(kit_paths)
        extra_primitives, self.extra = read_models(extra_paths)
        self.primitives += extra_primitives
        unique = {}
        for block in self.primitives:
            unique.setdefault(re.match(r"\s*primitive\s+(\w+)", block).group(1), block)
        self.primitives = list(unique.values())
        self.outputs = {}
        self.models = {}

    def model(self, cell):
        if cell not in self.models:
            self.models[cell] = self.find_model(cell)
        return self.models[cell]

    def find_model(self, cell):
        if cell in self.extra:
            return self.extra[cell]
        if cell in self.kit:
            return self.kit[cell]

        # The kit has models of one threshold flavour only. The cells of the
        # other flavours have the same function, so they take its model.
        match = FLAVOUR.match(cell)
        if match:
            for name in self.kit:
                other = FLAVOUR.match(name)
                if other and other.group(1) == match.group(1):
                    return re.sub(r"\bmodule\s+\w+", f"module {cell}", self.kit[name], count=1)
        return None

    def outputs_of(self, cell):
        if cell not in self.outputs:
            block = self.model(cell)
            self.outputs[cell] = module_outputs(block) if block else set()
        return self.outputs[cell]


# TRACING
def trace_chain(netlist, scan_out):
    """Walk back from a scan output to the scan input that feeds it."""
    flops = []
    inversions = 0
    seen = set()
    net = scan_out
    while True:
        source = netlist.driver.get(net)
        if source is None:
            return flops, inversions, None, f"net {net} has no driver"
        instance, pin = source
        if instance == "port":
            return flops, inversions, pin, None
        if instance == "assign":
            net = pin
            continue
        if instance in seen:
            return flops, inversions, None, f"the chain loops at {instance}"
        seen.add(instance)
        cell = netlist.cells[instance]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(instance)
            inversions += 1
            net = netlist.pin(instance, "SI")
        elif BUFFER.match(cell):
            net = netlist.pin(instance, "A")
        elif INVERTER.match(cell):
            inversions += 1
            net = netlist.pin(instance, "A")
        else:
            return flops, inversions, None, f"the chain passes through {cell} {instance} (pin {pin})"
        if net is None:
            return flops, inversions, None, f"{instance} has an open input"


def trace_root(netlist, net, cache, through_gates):
    """Port that drives a net through buffers, inverters and, for clocks, clock gates."""
    path = []
    while net not in cache:
        source = netlist.driver.get(net)
        if source is None:
            result = (None, 0, f"net {net} has no driver")
            break
        instance, pin = source
        if instance == "port":
            result = (pin, 0, None)
            break
        if instance == "assign":
            path.append((net, 0))
            net = pin
            continue
        cell = netlist.cells[instance]
        if BUFFER.match(cell):
            path.append((net, 0))
            net = netlist.pin(instance, "A")
        elif INVERTER.match(cell):
            path.append((net, 1))
            net = netlist.pin(instance, "A")
        elif through_gates and CLOCK_GATE.match(cell) and pin == "GCLK":
            path.append((net, 0))
            net = netlist.pin(instance, "CLK")
        else:
            result = (None, 0, f"{cell} {instance} drives {net}")
            break
        if net is None:
            result = (None, 0, f"{instance} has an open input")
            break
    else:
        result = cache[net]
    if net is not None:
        cache[net] = result
    for step, inverts in reversed(path):
        port, inversions, problem = result
        result = (port, inversions + inverts, problem)
        cache[step] = result
    return result


# CHAIN FILE
def read_chain_file(path):
    chains = {}
    clocks = {}
    current = None
    lines = Path(path).read_text().splitlines()
    if lines and lines[0].split("\t")[:4] == ["chain", "position", "clock", "instance"]:
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 4 or not fields[1].isdigit():
                raise CannotRun(f"{path}:{number}: cannot read '{line}'")
            chain, position, clock, instance = fields
            chains.setdefault(chain, [])
            if int(position) != len(chains[chain]):
                raise CannotRun(f"{path}:{number}: position {position} out of order")
            chains[chain].append(plain(instance))
            clocks[chain] = clock
        return chains, clocks
    for number, line in enumerate(lines, 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == "chain":
            if len(fields) != 3 or fields[1] in chains:
                raise CannotRun(f"{path}:{number}: cannot read '{line}'")
            current = fields[1]
            chains[current] = []
            clocks[current] = fields[2]
        elif len(fields) == 1 and current is not None:
            chains[current].append(plain(fields[0]))
        else:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
    return chains, clocks


# PATTERN
def pattern(chain, cycles):
    bits = []
    state = (0xACE1 ^ (chain * 0x9E37)) & 0xFFFF or 1
    for cycle in range(cycles):
        if cycle < WALK_LENGTH:
            bits.append(1 if cycle == chain % WALK_LENGTH else 0)
        elif cycle < 2 * WALK_LENGTH:
            bits.append(0 if cycle - WALK_LENGTH == chain % WALK_LENGTH else 1)
        else:
            feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
            state = (state >> 1) | (feedback << 15)
            bits.append(state & 1)
    return bits


# PREPARE
def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "record.txt").unlink(missing_ok=True)
    library = Library(arguments.kit_models, arguments.models)
    netlist = Netlist(arguments.netlist, library.outputs_of)
    file_chains, file_clocks = read_chain_file(arguments.chains)
    report = []
    misses = []

    def miss(message):
        misses.append(message)
        report.append(f"MISS {message}")

    # Models for every cell type
    missing = sorted({cell for cell in netlist.cells.values() if library.model(cell) is None})
    empty = [cell for cell in missing
             if all(not netlist.pins[name] for name, other in netlist.cells.items() if other == cell)]
    unknown = [cell for cell in missing if cell not in empty]
    if unknown:
        raise CannotRun(f"no model for {', '.join(unknown)}")

    for port in ["scan_in", "scan_out", "scan_en"] + arguments.high:
        if port not in netlist.ports:
            raise CannotRun(f"the netlist has no port {port}")
    count = netlist.ports["scan_in"][1]
    if netlist.ports["scan_out"][1] != count:
        miss(f"scan_in has {count} bits and scan_out {netlist.ports['scan_out'][1]}")

    # Chains traced back from the scan outputs
    clock_cache = {}
    enable_cache = {}
    traced = {}
    owner = {}
    no_clock = []
    no_enable = []
    for chain in range(count):
        scan_in = f"scan_in[{chain}]" if count > 1 else "scan_in"
        scan_out = f"scan_out[{chain}]" if count > 1 else "scan_out"
        flops, inversions, start, problem = trace_chain(netlist, scan_out)
        flops.reverse()
        if problem is None and start != scan_in:
            problem = f"it starts at port {start}"
        clocks = set()
        for flop in flops:
            if flop in owner:
                miss(f"{flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
            port, clock_inversions, clock_problem = trace_root(netlist, netlist.pin(flop, "CLK"), clock_cache, True)
            if clock_problem:
                no_clock.append(f"{flop} ({clock_problem})")
            else:
                clocks.add(port if clock_inversions % 2 == 0 else f"inverted {port}")
            port, enable_inversions, enable_problem = trace_root(netlist, netlist.pin(flop, "SE"), enable_cache, False)
            if enable_problem or port != "scan_en" or enable_inversions % 2:
                no_enable.append(f"{flop} ({enable_problem or port})")
        traced[chain] = {"flops": flops, "parity": inversions % 2, "clocks": sorted(clocks),
                         "complete": problem is None}
        if problem:
            miss(f"chain {chain} is broken after {len(flops)} flops from scan_out: {problem}")
        if len(clocks) > 1:
            miss(f"chain {chain} mixes clocks {', '.join(sorted(clocks))}")
        report.append(f"chain {chain:2d}  {'/'.join(sorted(clocks)) or '-':5s}  {len(flops):5d} flops  "
                      f"{inversions - len(flops):3d} inverters  parity {'inverting' if inversions % 2 else 'true'}")

    if no_clock:
        miss(f"{len(no_clock)} scan flops have a clock from no port, for example {no_clock[0]}")
    if no_enable:
        miss(f"{len(no_enable)} scan flops have SE apart from scan_en, for example {no_enable[0]}")

    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    outside = [name for name in scan_flops if name not in owner]
    if outside:
        miss(f"{len(outside)} scan flops are on no chain, for example {', '.join(outside[:3])}")
    plain_flops = sum(1 for cell in netlist.cells.values() if PLAIN_FLOP.match(cell))
    report.append(f"scan flops {len(scan_flops)}, on chains {len(owner)}, plain flops {plain_flops}")

    # Chain file against the netlist
    for name in file_chains:
        if not name.isdigit() or int(name) >= count:
            miss(f"chain file names chain {name}, which has no scan_in bit")
    expected = {}
    for chain in range(count):
        listed = file_chains.get(str(chain))
        found = traced[chain]["flops"]
        if listed is None:
            miss(f"chain {chain} is not in the chain file")
            continue
        expected[chain] = len(listed)
        if len(listed) != len(found):
            miss(f"chain {chain} has {len(found)} flops in the netlist and {len(listed)} in the chain file")
        else:
            for position, (name, other) in enumerate(zip(listed, found)):
                if name != other:
                    miss(f"chain {chain} position {position} is {other} in the netlist and {name} in the chain file")
                    break
        clocks = traced[chain]["clocks"]
        if clocks and clocks != [file_clocks[str(chain)]]:
            miss(f"chain {chain} is on {'/'.join(clocks)} and on {file_clocks[str(chain)]} in the chain file")
    listed_flops = {name for names in file_chains.values() for name in names}
    not_scan = [name for name in listed_flops if not SCAN_FLOP.match(netlist.cells.get(name, ""))]
    if not_scan:
        miss(f"{len(not_scan)} names of the chain file are no scan flop, for example {', '.join(sorted(not_scan)[:3])}")

    # Testbench inputs
    longest = max([expected.get(chain, len(traced[chain]["flops"])) for chain in range(count)] + [0])
    cycles = longest + WINDOW
    words = [pattern(chain, cycles) for chain in range(count)]
    with open(out / "pattern.mem", "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(words[chain][cycle]) for chain in reversed(range(count))) + "\n")

    clock_ports = sorted({clock for chain in traced.values() for clock in chain["clocks"]
                          if not clock.startswith("inverted")})
    connections = []
    for port in netlist.order:
        kind, width = netlist.ports[port]
        if port in clock_ports:
            value = f"clocks[{clock_ports.index(port)}]"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port in arguments.high:
            value = "1'b1" if width == 1 else "'1"
        elif kind == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    with open(out / "scan_shift_dut.svh", "w") as stream:
        stream.write(f"localparam int CHAINS = {count};\n")
        stream.write(f"localparam int CLOCKS = {max(1, len(clock_ports))};\n")
        stream.write(f"localparam int CYCLES = {cycles};\n")
        stream.write("logic [CHAINS-1:0] scan_in;\nwire [CHAINS-1:0] scan_out;\n")
        stream.write("logic [CLOCKS-1:0] clocks;\n\n")
        stream.write(f"{netlist.top} dut (\n" + ",\n".join(connections) + "\n);\n")

    used = sorted(set(netlist.cells.values()))
    with open(out / "models.v", "w") as stream:
        stream.write("\n\n".join(library.primitives) + "\n\n")
        for cell in used:
            if cell in empty:
                # Physical cells such as taps have no pins and no model.
                stream.write(f"module {cell} ();\nendmodule\n\n")
            else:
                stream.write(library.model(cell) + "\n\n")

    with open(out / "expect.json", "w") as stream:
        json.dump({"cycles": cycles, "chains": {
            str(chain): {"length": expected.get(chain), "parity": traced[chain]["parity"],
                         "complete": traced[chain]["complete"]} for chain in range(count)},
            "structure_misses": len(misses)}, stream, indent=1)
    (out / "structure.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


# JUDGE
RECORD = re.compile(r"^(\d+) ([01xzXZ]+)$")


def follows(bits, observed):
    """Delay and polarity under which the scan output repeats the input."""
    text_in = "".join(str(bit) for bit in bits)
    text_not = "".join(str(1 - bit) for bit in bits)
    for delay in range(len(observed) - 64):
        window = observed[delay:]
        if "x" in window or "z" in window:
            continue
        if window == text_in[:len(window)]:
            return f"follows scan_in after {delay} cycles"
        if window == text_not[:len(window)]:
            return f"follows scan_in inverted after {delay} cycles"
    return "repeats no delay of scan_in"


def judge(arguments):
    out = Path(arguments.out)
    expect = json.loads((out / "expect.json").read_text())
    cycles = expect["cycles"]
    count = len(expect["chains"])
    record = Path(arguments.record)
    if not record.exists():
        raise CannotRun(f"no simulation record {record}")
    rows = []
    for number, line in enumerate(record.read_text().splitlines(), 1):
        match = RECORD.match(line.strip())
        if not match or int(match.group(1)) != len(rows) or len(match.group(2)) != count:
            raise CannotRun(f"{record}:{number}: cannot read '{line}'")
        rows.append(match.group(2).lower())
    if len(rows) != cycles:
        raise CannotRun(f"the simulation recorded {len(rows)} of {cycles} cycles")

    misses = expect["structure_misses"]
    lines = []
    for chain in range(count):
        bits = pattern(chain, cycles)
        observed = "".join(row[count - 1 - chain] for row in rows)
        entry = expect["chains"][str(chain)]
        length, parity = entry["length"], entry["parity"]
        if length is None:
            misses += 1
            lines.append(f"MISS chain {chain:2d}  no length in the chain file, scan_out {follows(bits, observed)}")
            continue

        # A broken chain has no parity to expect, so only unknowns are counted.
        tail = observed[length:]
        unknown = sum(1 for value in tail if value in "xz")
        wrong = None
        if entry["complete"]:
            wanted = "".join(str(bit ^ parity) for bit in bits[:cycles - length])
            wrong = sum(1 for value, want in zip(tail, wanted) if value != want)
        if unknown or wrong != 0:
            misses += 1
            compared = "parity unknown, chain broken" if wrong is None else f"{wrong} wrong"
            lines.append(f"MISS chain {chain:2d}  {length} flops, {len(tail)} bits compared, {compared}, "
                         f"{unknown} unknown; scan_out {follows(bits, observed)}")
        else:
            lines.append(f"chain {chain:2d}  {length:5d} flops  {len(tail):5d} bits match  "
                         f"{'inverting' if parity else 'true'}")
    print("\n".join(lines))
    (out / "shift.txt").write_text("\n".join(lines) + "\n")
    if misses:
        print(f"SCAN SHIFT FAIL: {expect['structure_misses']} misses in the netlist, "
              f"{misses - expect['structure_misses']} in the shift")
        return MISS
    print(f"SCAN SHIFT PASS: {count} chains, {cycles} shift cycles")
    return 0


# FAULTS
def pin_span(text, instance, pin):
    match = re.search(r"(?<=\s)\\?" + re.escape(instance) + r"\s+\([^;]*?\." + pin + r"\(([^()]*)\)", text)
    if not match:
        raise CannotRun(f"no pin {pin} of {instance} in the netlist")
    return match.span(1)


def net_of(text, instance, pin):
    start, end = pin_span(text, instance, pin)
    return text[start:end]


def connect(text, instance, pin, net):
    start, end = pin_span(text, instance, pin)
    return text[:start] + net + text[end:]


def inject(arguments):
    """Copy of a netlist with one chain broken, for the check's failing case."""
    text = Path(arguments.netlist).read_text()
    chains, _ = read_chain_file(arguments.chains)
    flops = chains[arguments.chain]
    position = arguments.position
    first, second, third = flops[position:position + 3]

    if arguments.fault == "bypass":
        # The second flop takes the first one's scan input, so the first
        # leaves the chain and the chain is one flop shorter.
        text = connect(text, second, "SI", net_of(text, first, "SI"))
    elif arguments.fault == "open":
        text = connect(text, first, "SI", "")
    elif arguments.fault == "clock":
        text = connect(text, first, "CLK", arguments.other_clock)
    elif arguments.fault == "swap":
        # Neighbours trade places, so only the order differs from the chain file.
        before, first_out, second_out = (net_of(text, name, "SI") for name in (first, second, third))
        text = connect(text, second, "SI", before)
        text = connect(text, first, "SI", second_out)
        text = connect(text, third, "SI", first_out)
    Path(arguments.out).write_text(text)
    print(f"{arguments.fault}: chain {arguments.chain} at position {position} ({first})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--kit-models", nargs="+", required=True)
    step.add_argument("--models", nargs="*", default=[])
    step.add_argument("--high", nargs="*", default=[])
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--out", required=True)
    step.add_argument("--record", required=True)
    step = commands.add_parser("inject")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--fault", choices=["bypass", "open", "swap", "clock"], required=True)
    step.add_argument("--chain", default="5")
    step.add_argument("--position", type=int, default=700)
    step.add_argument("--other-clock", default="pclk")
    step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return {"prepare": prepare, "judge": judge, "inject": inject}[arguments.command](arguments)
    except CannotRun as problem:
        print(f"SCAN SHIFT CANNOT RUN: {problem}")
        return CANNOT_RUN
    except (OSError, KeyError, IndexError, ValueError) as problem:
        print(f"SCAN SHIFT CANNOT RUN: {type(problem).__name__} {problem}")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
