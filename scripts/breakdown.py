#!/usr/bin/env python3
"""Placed cells of each flow stage by kind, from the stage layouts (DEF).

usage: breakdown.py stages BUILD_DIR
       breakdown.py pivot INSTANCES_TSV ROW_FIELD COLUMN_FIELD [KIND_PATTERN]
       breakdown.py repairs BUILD_DIR INSTANCES_TSV
       breakdown.py clocks INSTANCES_TSV ACTIVITY
       breakdown.py power SIGNOFF_POWER_TSV

The kinds follow the instance names that the flow's steps give (see
scripts/breakdown.tcl). pivot counts the rows of breakdown.tcl's
instances.tsv by two of its fields. repairs gives the inserted cells of the
final layout by the stage that placed them, their repeater trees and their
own power. clocks splits flops and tree buffers by their clock rate. power
sums sign-off's power of each instance (power/instances.tsv of a sign-off
run) by the groups of the release comparison.
"""
import collections
import os
import re
import sys

STAGES = ["floorplan", "grid", "scan_swap", "place", "scan_stitch", "detail_place",
          "cts", "route_global", "route_detail", "eco", "closing", "final"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def kind_of(name, master):
    name = name.replace("\\", "")
    if master.startswith("fakeram"):
        return "sram"
    if PHYSICAL.match(master):
        return "physical"
    if name.startswith("clkbuf"):
        return "clock_tree"
    if name.startswith("sram_clock"):
        return "sram_tap"
    if master.startswith("ICG"):
        return "clock_gate"
    if re.match(r"^(DFF|SDF|DHL|DLL)", master):
        return "flop"
    if re.match(r"^hold\d+$", name):
        return "hold"
    if re.match(r"^(input|output)\d+$", name):
        return "port_buffer"
    match = re.match(r"^([a-z_]+?)_?\d+$", name)
    if match:
        return "repair_" + match.group(1)
    return "logic"


def components(path):
    inside = False
    with open(path) as layout:
        for line in layout:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "-":
                yield fields[1], fields[2]
    raise SystemExit(f"{path}: no COMPONENTS section")


def stages(build):
    counts = {}
    for stage in STAGES:
        path = os.path.join(build, stage, "rcu.def")
        if not os.path.isfile(path):
            continue
        counts[stage] = collections.Counter(kind_of(name, master) for name, master in components(path))
    if not counts:
        raise SystemExit(f"no stage layouts under {build}")
    kinds = sorted({kind for count in counts.values() for kind in count if kind != "physical"},
                   key=lambda kind: -max(count[kind] for count in counts.values()))
    print("%-20s" % "kind" + "".join("%13s" % stage for stage in counts))
    for kind in kinds:
        print("%-20s" % kind + "".join("%13d" % count[kind] for count in counts.values()))
    placed = {stage: sum(n for kind, n in count.items() if kind not in ("physical", "sram"))
              for stage, count in counts.items()}
    print("%-20s" % "placed cells" + "".join("%13d" % placed[stage] for stage in counts))


def read_instances(path):
    if not os.path.isfile(path):
        raise SystemExit(f"cannot read {path}")
    with open(path) as rows:
        header = rows.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in rows]


def print_table(title, table, row_keys, column_keys, number="%13d"):
    print(f"\n{title}")
    print("%-22s" % "" + "".join("%13s" % column for column in column_keys) + "%13s" % "total")
    for row in row_keys:
        values = [table[row, column] for column in column_keys]
        print("%-22s" % row + "".join(number % value for value in values) + number % sum(values))


def ends_bin(ends):
    ends = int(ends)
    return "1" if ends <= 1 else "2-4" if ends <= 4 else "5-16" if ends <= 16 else "17-64" if ends <= 64 else ">64"


def span_bin(span):
    span = float(span)
    return "<20" if span < 20 else "20-60" if span < 60 else "60-150" if span < 150 else ">150"


# A repeater's own power: what removing it saves at most, since the wire
# that it drives stays.
def own_power(row):
    pin = float(row["input_pin_mw"]) if row["input_pin_mw"] != "-" else 0.0
    return float(row["internal_mw"]) + float(row["leakage_mw"]) + pin


def total_power(row):
    return float(row["internal_mw"]) + float(row["switching_mw"]) + float(row["leakage_mw"])


def repairs(build, path):
    first = {}
    for stage in STAGES:
        layout = os.path.join(build, stage, "rcu.def")
        if not os.path.isfile(layout):
            continue
        for name, master in components(layout):
            name = name.replace("\\", "")
            if name not in first:
                first[name] = stage
    if not first:
        raise SystemExit(f"no stage layouts under {build}")
    rows = read_instances(path)
    inserted = [row for row in rows if row["kind"].startswith("repair_") or row["kind"] in ("hold", "port_buffer")]
    table = collections.Counter()
    for row in inserted:
        table[row["kind"], first.get(row["instance"], "?")] += 1
    stages_seen = [stage for stage in STAGES if any(key[1] == stage for key in table)]
    print_table("inserted cells of the final layout by the stage that first has their name", table,
                sorted({key[0] for key in table}), stages_seen)

    buffers = [row for row in rows if row["kind"] in ("repair_rebuffer", "repair_load_slew") and row["tree_ends"] != "-"]
    groups = sorted({row["net_group"] for row in buffers})
    table = collections.Counter((row["net_group"], first.get(row["instance"], "?")) for row in buffers)
    print_table("repair buffers by net group and stage", table, groups, stages_seen)
    ends = ["1", "2-4", "5-16", "17-64", ">64"]
    spans = ["<20", "20-60", "60-150", ">150"]
    table = collections.Counter((ends_bin(row["tree_ends"]), span_bin(row["tree_span_um"])) for row in buffers)
    print_table("repair buffers by tree end pins and span (um)", table, ends, spans)
    table = collections.Counter((first.get(row["instance"], "?"), ends_bin(row["tree_ends"])) for row in buffers)
    print_table("repair buffers by stage and tree end pins", table, stages_seen, ends)

    print("\nown power and power with driven nets (mW)")
    for label, kinds in (("repair buffers", ("repair_rebuffer", "repair_load_slew")), ("hold", ("hold",)),
                         ("port buffers", ("port_buffer",))):
        chosen = [row for row in rows if row["kind"] in kinds]
        for group in sorted({row["net_group"] for row in chosen}):
            members = [row for row in chosen if row["net_group"] == group]
            print("%-16s %-8s %6d %8.3f %8.3f" % (label, group, len(members), sum(map(own_power, members)),
                                                 sum(map(total_power, members))))


def clocks(path, activity_path):
    if not os.path.isfile(activity_path):
        raise SystemExit(f"cannot read {activity_path}")
    densities = {}
    line_format = re.compile(r'^set "::so::activity\((.+)\.(CLK|Y)\)" \{(\S+) (\S+)\}$')
    with open(activity_path) as activity:
        for line in activity:
            match = line_format.match(line)
            if match:
                densities[match.group(1).replace("\\", ""), match.group(2)] = float(match.group(3))
    rate = max(density for (name, pin), density in densities.items() if pin == "Y" and name.startswith("clkbuf"))
    rows = read_instances(path)
    print("clock rate %.4g transitions per s" % rate)
    for kind, pin in (("flop", "CLK"), ("clock_tree", "Y")):
        chosen = [row for row in rows if row["kind"] == kind]
        full = [row for row in chosen if densities.get((row["instance"], pin), 0.0) > 0.95 * rate]
        print("%-10s at full rate %6d %8.3f mW, behind gates %6d %8.3f mW" % (
            kind, len(full), sum(map(total_power, full)), len(chosen) - len(full),
            sum(map(total_power, chosen)) - sum(map(total_power, full))))
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        if row["kind"] != "flop":
            continue
        group = re.sub(r"\[\d+\]", "[*]", row["instance"])
        group = re.sub(r"(\.q)?(\[\*\])?\$_.*$", "", group)
        entry = groups[group]
        entry[0] += 1
        entry[1] += total_power(row)
        entry[2] += densities.get((row["instance"], "CLK"), 0.0) / rate
    print("\nflops by register, largest power first")
    for group, (count, power, share) in sorted(groups.items(), key=lambda item: -item[1][1])[:20]:
        print("%-45s %6d %8.3f mW  clocked in %3.0f%% of cycles" % (group, count, power, 100 * share / count))


def pivot(path, row_field, column_field, pattern=".*"):
    if not os.path.isfile(path):
        raise SystemExit(f"cannot read {path}")
    table = collections.Counter()
    with open(path) as rows:
        header = rows.readline().rstrip("\n").split("\t")
        for field in (row_field, column_field):
            if field not in header:
                raise SystemExit(f"{path}: no field {field}")
        row_index = header.index(row_field)
        column_index = header.index(column_field)
        kind_index = header.index("kind")
        for line in rows:
            fields = line.rstrip("\n").split("\t")
            if re.fullmatch(pattern, fields[kind_index]):
                table[fields[row_index], fields[column_index]] += 1
    row_keys = sorted({row for row, _ in table})
    column_keys = sorted({column for _, column in table})
    print("%-22s" % row_field + "".join("%10s" % column for column in column_keys) + "%10s" % "total")
    for row in row_keys:
        values = [table[row, column] for column in column_keys]
        print("%-22s" % row + "".join("%10d" % value for value in values) + "%10d" % sum(values))
    totals = [sum(table[row, column] for row in row_keys) for column in column_keys]
    print("%-22s" % "total" + "".join("%10d" % value for value in totals) + "%10d" % sum(totals))


POWER_GROUPS = [
    ("clock tree", ("clock_tree",)),
    ("flops", ("flop",)),
    ("repair buffers", ("repair_rebuffer", "repair_load_slew")),
    ("port buffers", ("port_buffer", "repair_port_buffer_eco")),
    ("hold buffers", ("hold",)),
]


def power(path):
    groups = collections.Counter()
    cells = collections.Counter()
    for row in read_instances(path):
        kind = kind_of(row["instance"], row["cell"])
        if kind in ("physical", "sram"):
            continue
        group = next((label for label, kinds in POWER_GROUPS if kind in kinds),
                     "logic, clock gates and SRAM taps")
        groups[group] += float(row["total_w"]) * 1e3
        cells[group] += 1
    print("%-34s %8s %10s" % ("group", "cells", "mW"))
    for label in [label for label, _ in POWER_GROUPS] + ["logic, clock gates and SRAM taps"]:
        print("%-34s %8d %10.2f" % (label, cells[label], groups[label]))
    print("%-34s %8d %10.2f" % ("logic", sum(cells.values()), sum(groups.values())))


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "stages":
        stages(sys.argv[2])
    elif len(sys.argv) in (5, 6) and sys.argv[1] == "pivot":
        pivot(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "repairs":
        repairs(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "clocks":
        clocks(*sys.argv[2:])
    elif len(sys.argv) == 3 and sys.argv[1] == "power":
        power(sys.argv[2])
    else:
        raise SystemExit(__doc__)
