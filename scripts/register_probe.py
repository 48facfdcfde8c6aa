#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Registers of the register unit, as synthesis names them. The read snapshot
# holds whatever the last access addressed, so it is left out, as in the
# bench's probe of the RTL.
UNIT = "u_regs"
READ_SNAPSHOT = {"control_q", "counter_q", "slot_word_q", "in_slots_q", "in_counters_q", "in_control_q"}

INSTANCE = re.compile(r"(\w+)\s+\\(" + UNIT + r"\.\S+)\s*\((.*?)\)\s*;", re.S)
REGISTER = re.compile(r"^" + UNIT + r"\.(.+?)(?:\[(\d+)\])?\$_\w*DFF\w*_$")
OUTPUT = re.compile(r"\.(QN|Q)\s*\(")


def main():
    parser = argparse.ArgumentParser(description="Write the bench's core register probe for a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    registers = defaultdict(dict)
    for match in INSTANCE.finditer(Path(arguments.netlist).read_text()):
        name = REGISTER.match(match.group(2))
        output = OUTPUT.search(match.group(3))
        if not name or not output:
            continue
        path, index = name.group(1), int(name.group(2) or 0)
        if path in READ_SNAPSHOT:
            continue
        pin = f"dut.\\{match.group(2)} .{output.group(1)}"
        registers[path][index] = f"~{pin}" if output.group(1) == "QN" else pin

    if not registers:
        print(f"no register of {UNIT} in {arguments.netlist}", file=sys.stderr)
        return 1

    # Bits that synthesis removed as constant are left out of their register.
    lines = ["module rcu_tb_registers;", "  import rcu_ref::*;", "", "  task automatic visit_registers();"]
    for path in sorted(registers):
        bits = registers[path]
        value = ", ".join(bits[index] for index in sorted(bits, reverse=True))
        lines.append(f'    visit("{UNIT}.{path}", {{{value}}});')
    lines += ["  endtask", "", '  `include "tb/rcu_tb_registers.svh"', "endmodule", "",
              "bind rcu_tb rcu_tb_registers core_registers ();", ""]
    Path(arguments.out).write_text("\n".join(lines))
    print(f"{len(registers)} registers, {sum(len(bits) for bits in registers.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
