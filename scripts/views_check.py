import argparse
import re
import sys
from pathlib import Path

from pin_table import pins as lef_pins

ABOVE_M7 = ("M8", "M9", "V7", "V8", "V9", "Pad")
TIMING_SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
MODEL_CORNERS = ["SS", "TT", "FF"]


class Judge:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, text):
        print(f"{'ok  ' if ok else 'FAIL'}  {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


# SDC
# The hand-off constraints must read on a machine without this project or the
# sign-off installation, so a source command or an absolute path fails them.
SOURCE_LINE = re.compile(r"^\s*source\b")
ABSOLUTE_PATH = re.compile(r"""(^|[\s{"'\[=])~?/[\w.-]""")


def check_sdc(judge, path):
    if not judge.item(path.is_file(), f"{path.name} present"):
        return
    sources = []
    absolute = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if SOURCE_LINE.search(line):
            sources.append(number)
        if ABSOLUTE_PATH.search(line):
            absolute.append(number)
    judge.item(not sources, f"{path.name} has no source command"
               + (f" (lines {', '.join(map(str, sources[:5]))})" if sources else ""))
    judge.item(not absolute, f"{path.name} names no absolute path"
               + (f" (lines {', '.join(map(str, absolute[:5]))})" if absolute else ""))


# GDS
def layer_names(lyt):
    text = Path(lyt).read_text()
    found = re.search(r"layer_map\(('BOUNDARY[^)]*)\)", text)
    if not found:
        raise RuntimeError(f"{lyt} has no layer map")
    names = {}
    for entry in found.group(1).split(";"):
        name, number = re.fullmatch(r"'(\S+) : (\d+/\d+)'", entry).groups()
        names[number] = name
    return names


def check_gds(judge, gds, die, kit_lyt):
    import klayout.db as db

    if not judge.item(gds.is_file(), f"{gds.name} present"):
        return
    layout = db.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    judge.item(tops == ["rcu"], f"GDS top cell {', '.join(tops)}")

    names = layer_names(kit_lyt)
    top = layout.top_cell()
    present = []
    for index in layout.layer_indexes():
        if top.bbox_per_layer(index).empty():
            continue
        info = layout.get_info(index)
        number = f"{info.layer}/{info.datatype}"
        present.append((info.layer, info.datatype, names.get(number, number)))
    present.sort()
    print("      layers: " + " ".join(name for _, _, name in present))
    high = [name for _, _, name in present if name.split(".")[0] in ABOVE_M7]
    judge.item(not high, "GDS has no layer above M7" + (f" ({', '.join(high)})" if high else ""))

    box = top.dbbox()
    found = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
    judge.item(found == die, f"GDS box {found} equals the die {die}")


def die_area(def_path):
    units = None
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                return tuple(round(value / units, 3) for value in (min(xs), min(ys), max(xs), max(ys)))
    raise RuntimeError(f"{def_path} has no DIEAREA")


# SESSION REPORTS
def lines_of(log, prefix):
    if not log.is_file():
        return []
    return [line.split()[2:] for line in log.read_text().splitlines() if line.startswith(prefix)]


def check_model(judge, log, die, feed_points):
    text = log.read_text() if log.is_file() else ""
    problems = [line for line in text.splitlines() if re.search(r"\b(WARNING|ERROR)\b|^Error", line)]
    judge.item(log.is_file() and not problems, f"LEF and Liberty read without warnings"
               + (f" ({problems[0][:90]})" if problems else "") + ("" if log.is_file() else " (no log)"))

    size = [words for words in lines_of(log, "VIEWS LEF size")]
    judge.item(len(size) == 1 and (float(size[0][1]), float(size[0][2])) == (die[2] - die[0], die[3] - die[1])
               and size[0][4] == "BLOCK", f"LEF macro size {' '.join(size[0][1:3]) if size else 'unread'} is the die")

    supplies = {words[1]: words for words in lines_of(log, "VIEWS LEF supply")}
    for net in ("VDD", "VSS"):
        words = supplies.get(net)
        ok = words is not None and words[6] == "M7" and int(words[4]) == feed_points[net]
        judge.item(ok, f"LEF {net} pins: {' '.join(words[3:7]) if words else 'unread'}, "
                   f"{feed_points[net]} feed points on M7")

    signal = lines_of(log, "VIEWS LEF signal")
    layers = {words[2] for words in signal}
    judge.item(bool(signal) and layers <= {"M4", "M5"},
               f"LEF signal pins on {', '.join(f'{w[2]} ({w[4]})' for w in signal) or 'unread'}")

    obstructions = lines_of(log, "VIEWS LEF obstructions")
    names = obstructions[0][1].split(",") if obstructions and len(obstructions[0]) > 1 else []
    metals = [name for name in names if re.fullmatch(r"M\d+|V\d+|Pad", name)]
    judge.item(bool(metals) and all(name not in ABOVE_M7 for name in metals),
               f"LEF obstructions on {', '.join(metals) or 'unread'}")

    pins = lines_of(log, "VIEWS MODEL pins")
    judge.item(len(pins) == 1 and pins[0][5] == "0",
               f"every LEF pin in the Liberty model ({' '.join(pins[0][1:]) if pins else 'unread'})")

    models = {words[0]: words for words in lines_of(log, "VIEWS MODEL") if words[0] in MODEL_CORNERS}
    figures = {}
    for corner in MODEL_CORNERS:
        words = models.get(corner)
        ok = words is not None and int(words[2]) > 0
        judge.item(ok, f"Liberty model {corner}: {' '.join(words[1:]) if words else 'unread'}")
        if ok:
            figures[corner] = (int(words[2]), float(words[4]), float(words[6]))
    return figures


def check_timing(judge, log, mode, corner):
    text = log.read_text() if log.is_file() else ""
    span = re.search(r"^VIEWS READ BEGIN$(.*?)^VIEWS READ END$", text, re.M | re.S)
    problems = [line for line in (span.group(1) if span else "").splitlines() if re.search(r"warning|error", line, re.I)]
    judge.item(span is not None and not problems, f"{mode} {corner}: netlist, SPEF and SDC read cleanly"
               + (f" ({len(problems)} warnings, first: {problems[0][:90]})" if problems else "")
               + ("" if span else " (read markers missing)"))
    found = re.search(rf"^VIEWS SLACK {mode} {corner} setup (-?[\d.]+) hold (-?[\d.]+)$", text, re.M)
    judge.item(found is not None, f"{mode} {corner}: slack reported")
    return (float(found.group(1)), float(found.group(2))) if found else None


# PINS
# The abstract's signal pins must sit where the pin table puts them, since
# the chip's top level is wired to those shapes.
def read_pin_table(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        name, layer, *rect = line.split()
        table[name] = (layer, *(round(float(value) * 1000) for value in rect))
    return table


def check_pins(judge, lef, pin_table):
    table = read_pin_table(pin_table)
    try:
        found = {name: (layer, *(round(float(value) * 1000) for value in rect))
                 for name, layer, *rect in lef_pins(Path(lef).read_text())}
    except (OSError, ValueError) as error:
        judge.item(False, f"{Path(lef).name} pins readable ({error})")
        return
    moved = sorted(name for name in found if name in table and found[name] != table[name])
    extra = sorted(set(found) - set(table))
    missing = sorted(set(table) - set(found))
    judge.item(not moved, f"{len(found)} abstract pins on the pin table's layer and rectangle"
               + (f" ({len(moved)} differ, first {moved[0]}: {found[moved[0]]} against {table[moved[0]]})" if moved else ""))
    judge.item(not extra, "no abstract pin outside the pin table" + (f" ({len(extra)}, first {extra[0]})" if extra else ""))
    judge.item(not missing, "every pin of the table in the abstract" + (f" ({len(missing)} missing, first {missing[0]})" if missing else ""))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("files", nargs="+", type=Path)
    pin_check = commands.add_parser("pins")
    pin_check.add_argument("lef", type=Path)
    pin_check.add_argument("table", type=Path)
    every = commands.add_parser("all")
    every.add_argument("--views", type=Path, required=True)
    every.add_argument("--final", type=Path, required=True)
    every.add_argument("--logs", type=Path, required=True)
    every.add_argument("--sources", required=True)
    every.add_argument("--kit-lyt", required=True)
    every.add_argument("--pins", required=True)
    args = parser.parse_args()

    judge = Judge()
    if args.command == "sdc":
        for path in args.files:
            check_sdc(judge, path)
    elif args.command == "pins":
        check_pins(judge, args.lef, args.table)
    else:
        # VIEWS PRESENT
        views = ["rcu.lef", "rcu.v", "rcu_func.sdc", "rcu_shift.sdc"]
        views += [f"rcu_{corner}.{kind}" for corner in MODEL_CORNERS for kind in ("lib", "spef")]
        for name in views:
            path = args.views / name
            judge.item(path.is_file() and path.stat().st_size > 0, f"{name} present")
        judge.item((args.final / "rcu.odb").is_file(), "rcu.odb present")

        for mode in ("func", "shift"):
            check_sdc(judge, args.views / f"rcu_{mode}.sdc")
        check_pins(judge, args.views / "rcu.lef", args.pins)

        die = die_area(args.final / "rcu.def")
        check_gds(judge, args.final / "rcu.gds", die, args.kit_lyt)

        feed_points = {}
        for net in ("VDD", "VSS"):
            feed_points[net] = sum(1 for line in open(f"{args.sources}.{net}.csv") if line.strip())
        models = check_model(judge, args.logs / "model.log", die, feed_points)

        slacks = {}
        for mode, corner in TIMING_SESSIONS:
            slack = check_timing(judge, args.logs / f"timing_{mode}_{corner}.log", mode, corner)
            if slack:
                slacks[mode, corner] = slack

        # FIGURES
        print()
        print("mode   corner  setup_ps  hold_ps   (netlist, SPEF and hand-off SDC)")
        for (mode, corner), (setup, hold) in slacks.items():
            print(f"{mode:6s} {corner:6s} {setup:9.1f} {hold:8.1f}")
        print("corner  arcs  setup_ps  hold_ps   (Liberty model, ports at zero delay from the clock pins)")
        for corner, (arcs, setup, hold) in models.items():
            print(f"{corner:6s} {arcs:5d} {setup:9.1f} {hold:8.1f}")
        print()

    print(f"views: {judge.passed} passed, {judge.failed} failed")
    return 1 if judge.failed else 0


if __name__ == "__main__":
    sys.exit(main())
