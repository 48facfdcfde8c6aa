#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1

INSTANCE = re.compile(r'^\s*([A-Za-z][\w]*)\s+(\\\S+|[\w\[\]\.\$]+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^\s\)]+)\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w, ]+);', re.M)

OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK'}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def is_register(cell):
    return cell.startswith(('DFF', 'SDF', 'ICG', 'DHL', 'DLL', 'fakeram'))


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(');') + 2:]
        self.inputs, self.outputs = set(), set()
        for kind, _, high, low, names in PORT.findall(body):
            for name in (n.strip() for n in names.split(',')):
                bits = [f'{name}[{i}]' for i in range(int(low), int(high) + 1)] if high else [name]
                (self.inputs if kind == 'input' else self.outputs).update(bits)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ('module', 'input', 'output', 'wire'):
                continue
            name = plain(name)
            self.cells[name] = cell
            self.pins[name] = {pin: plain(net) for pin, net in PIN.findall(pins)}
            for pin, net in self.pins[name].items():
                if pin in OUTPUT_PINS or (cell.startswith('fakeram') and pin.startswith('rd_out')) \
                        or (cell.startswith('TIE') and pin in ('H', 'L')):
                    self.driver[net] = (name, pin)
        self.value = {}

    def simulate(self, functions, leaves):
        """Value of every net over random words: leaves give register
        outputs and ports, functions the gates of the library."""
        self.value = {}
        self.leaves = leaves
        self.functions = functions

    def net_value(self, net):
        if net in self.value:
            return self.value[net]
        if net in self.inputs:
            result = self.leaves(('port', net))
        elif net not in self.driver:
            result = 0
        else:
            name, pin = self.driver[net]
            cell = self.cells[name]
            if cell.startswith('TIE'):
                result = MASK if pin == 'H' else 0
            elif is_register(cell):
                result = self.leaves(('reg', name, pin))
            else:
                function = self.functions[cell.split('_ASAP7')[0]][pin]
                values = {p: self.net_value(n) for p, n in self.pins[name].items() if p not in OUTPUT_PINS}
                result = eval(function, {}, values) & MASK
        self.value[net] = result
        return result

    def endpoints(self):
        """Register and macro inputs, and output ports, with the nets on them."""
        ends = {}
        for name, cell in self.cells.items():
            if not is_register(cell):
                continue
            for pin, net in self.pins[name].items():
                if pin in OUTPUT_PINS or pin == 'CLK' or (cell.startswith('fakeram') and pin == 'clk'):
                    continue
                if cell.startswith('fakeram') and pin.startswith('rd_out'):
                    continue
                ends[(name, pin)] = net
        for port in self.outputs:
            ends[('port', port)] = port
        return ends


def read_functions(paths):
    """Output functions of every cell, as Python expressions on its pins."""
    import gzip
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        for line in opener(path, 'rt'):
            line = line.strip()
            match = re.match(r'cell\s*\(\s*"?(\w+?)(_ASAP7\w*)?"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'function\s*:\s*"(.*)"', line)
            if match and cell and pin:
                expression = match.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                functions[cell][pin] = compile(expression, cell, 'eval')
    return functions


def main():
    if len(sys.argv) < 8:
        sys.exit('usage: eco_cones.py OLD.v NEW.v LAYOUT.v EDITS.tcl REPORT.txt PREFIX LIBERTY...')
    old_path, new_path, layout_path, edits_path, report_path, prefix = sys.argv[1:7]
    libraries = sys.argv[7:]
    old, new, layout = Netlist(old_path), Netlist(new_path), Netlist(layout_path)

    # CHANGED ENDS
    # Both netlists are simulated on the same random words at every register
    # output and input port. An end whose word differs has changed. Ends that
    # agree are taken as unchanged, which the equivalence of the patched
    # layout against the patched RTL then proves.
    import random
    functions = read_functions(libraries)
    words = {}

    def leaf_word(key):
        if key not in words:
            words[key] = random.Random(str(key)).getrandbits(WIDTH)
        return words[key]

    old.simulate(functions, leaf_word)
    new.simulate(functions, leaf_word)
    old_ends, new_ends = old.endpoints(), new.endpoints()
    changed = []
    for end, net in sorted(new_ends.items()):
        if end not in old_ends or old.net_value(old_ends[end]) != new.net_value(net):
            changed.append(end)
    removed = sorted(set(old_ends) - set(new_ends))

    # CONES
    # Walk back from each changed end to the registers, ports and ties of the
    # new netlist. Every gate on the way, buffers too, is copied.
    cone_cells, cone_nets = [], set()
    seen = set()

    def walk(net):
        if net in cone_nets or net in new.inputs:
            return
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f'net {net} of the new netlist has no driver')
        name, pin = driver
        cell = new.cells[name]
        if is_register(cell) or cell.startswith('TIE'):
            return
        cone_nets.add(net)
        if name in seen:
            return
        seen.add(name)
        cone_cells.append(name)
        for p, n in new.pins[name].items():
            if p not in OUTPUT_PINS:
                walk(n)

    for end in changed:
        if end[0] == 'port':
            raise SystemExit(f'output port {end[1]} changed: not handled')
        walk(new_ends[end])

    new_registers = sorted({end[0] for end in changed if end[0] not in old.cells})
    for name in new_registers:
        if name in layout.cells:
            raise SystemExit(f'new register {name} already in the layout')

    # LEAVES
    # A cone input is a register output, a port, a tie or a new register.
    # Registers and ports are found in the layout under their own names.
    def leaf(net):
        if net in new.inputs:
            return ('port', net)
        name, pin = new.driver[net]
        cell = new.cells[name]
        if cell.startswith('TIE'):
            return ('tie', pin)
        if name in new_registers:
            return ('new', name, pin)
        if name not in layout.cells:
            raise SystemExit(f'register {name} is not in the layout')
        return ('reg', name, pin)

    with open(edits_path, 'w') as out:
        out.write('# Generated by scripts/eco_cones.py from the synthesized netlists; do not edit.\n')
        out.write(f'set eco_new_registers {{{" ".join("{" + r + "}" for r in new_registers)}}}\n')
        out.write('set eco_new_register_masters {' + ' '.join(
            '{' + new.cells[r] + '}' for r in new_registers) + '}\n')
        out.write('set eco_cells {\n')
        for index, name in enumerate(cone_cells):
            out.write(f'    {{{prefix}{index} {new.cells[name]} {{{name}}}}}\n')
        out.write('}\n')
        net_index = {net: f'{prefix}net{i}' for i, net in enumerate(sorted(cone_nets))}
        out.write('set eco_pins {\n')
        for index, name in enumerate(cone_cells):
            for pin, net in sorted(new.pins[name].items()):
                if net in net_index:
                    target = ('cone', net_index[net])
                else:
                    target = leaf(net)
                out.write(f'    {{{prefix}{index} {pin} {" ".join("{" + str(t) + "}" for t in target)}}}\n')
        out.write('}\n')
        out.write('set eco_ends {\n')
        for name, pin in changed:
            net = new_ends[(name, pin)]
            target = ('cone', net_index[net]) if net in net_index else leaf(net)
            out.write(f'    {{{{{name}}} {pin} {" ".join("{" + str(t) + "}" for t in target)}}}\n')
        out.write('}\n')

    with open(report_path, 'w') as report:
        report.write(f'changed ends {len(changed)}\n')
        for end in changed:
            report.write(f'  {end[0]} {end[1]}\n')
        report.write(f'new registers {len(new_registers)}\n')
        for name in new_registers:
            report.write(f'  {name} {new.cells[name]}\n')
        report.write(f'removed ends {len(removed)}\n')
        for end in removed:
            report.write(f'  {end[0]} {end[1]}\n')
        report.write(f'cone cells {len(cone_cells)}\n')
        report.write(f'cone nets {len(cone_nets)}\n')
    print(open(report_path).read().split('\n')[0], len(new_registers), 'new registers,', len(cone_cells), 'cone cells')


if __name__ == '__main__':
    main()
