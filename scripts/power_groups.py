#!/usr/bin/env python3
"""Sign-off power of the NIU split into clock tree, registers, macros and the rest."""

import argparse
import csv
import json
import math
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock tree", "registers", "macros", "rest", "tap, fill and decap"]

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)$")
REPEATER = re.compile(r"^(BUF|INV|CKINVDC|HB)\w*$")
CLOCK_GATE = re.compile(r"^ICG\w*$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)\w*$")
# The niu_clock_mux cells are the only logic gates that a clock may pass.
CLOCK_MUX = re.compile(r"^u_clocking/u_\w+_mux/")
MACRO_CLOCK_PINS = {"wclk", "rclk"}
# Same names as the hold-buffer area check: repair_timing's hold<n> and the ECO's shift-hold cells.
HOLD_BUFFER = re.compile(r"(^|/)(hold[0-9]+|niu_eco_shift_hold_[0-9_]+)$")


class Failure(Exception):
    pass


def read_table(path):
    rows = {}
    with open(path, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise Failure(f"{path}: header {header} is not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise Failure(f"{path} line {number}: {len(row)} fields, not {len(COLUMNS)}")
            name, cell = row[0], row[1]
            try:
                values = [float(field) for field in row[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: a power field is not a number: {row[2:]}")
            # Liberty's internal power may be slightly negative, so only finiteness is required.
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path} line {number}: a power field is not finite")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise Failure(f"{path} line {number}: total {total} is not the sum of its parts")
            if name in rows:
                raise Failure(f"{path} line {number}: {name} appears twice")
            rows[name] = (cell, values)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Instances and the loads of every net of a flat gate-level netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    modules = re.findall(r"^\s*module\s", text, flags=re.M)
    if len(modules) != 1:
        raise Failure(f"{path}: {len(modules)} modules, expected one flat module")
    body = text.split(";", 1)[1]

    instances = {}
    loads = {}
    aliases = {}
    statement_start = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)")
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for statement in body.split(";"):
        keyword = statement_start.match(statement)
        if not keyword:
            if statement.strip():
                raise Failure(f"{path}: cannot read the statement {statement.strip()[:80]!r}")
            continue
        word = keyword.group(1)
        if word in ("input", "output", "inout", "wire", "endmodule"):
            continue
        if word == "assign":
            match = re.match(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s?|[^=\s]+)\s*$", statement + " ")
            if not match:
                raise Failure(f"{path}: cannot read {statement.strip()!r}")
            aliases.setdefault(net_name(match.group(2)), []).append(net_name(match.group(1)))
            continue
        match = instance.match(statement)
        if not match:
            raise Failure(f"{path}: cannot read the statement {statement.strip()[:80]!r}")
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin_name, expression in pin.findall(connections):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [net_name(part) for part in expression.strip("{}").split(",")]
            elif expression:
                nets = [net_name(expression)]
            else:
                nets = []
            pins[pin_name] = nets
        if connections.count(".") and not pins:
            raise Failure(f"{path}: cannot read the pins of {name}")
        if name in instances:
            raise Failure(f"{path}: {name} appears twice")
        instances[name] = (master, pins)
        for pin_name, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((name, pin_name))
    return instances, loads, aliases


def clock_ports(sdc_paths):
    ports = set()
    for path in sdc_paths:
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"\s*create_clock\b.*\[get_ports\s+\{?(\w+)\}?\s*\]", line)
            if match:
                ports.add(match.group(1))
    if not ports:
        raise Failure(f"no create_clock on a port in {', '.join(map(str, sdc_paths))}")
    return sorted(ports)


def family(master):
    match = STANDARD_CELL.match(master)
    return match.group(1) if match else None


def clock_tree(instances, loads, aliases, ports, macros):
    """Cells that a clock passes on its way from a port to the clock pins."""
    tree = set()
    drivers = set()
    sinks = 0
    pending = list(ports)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        pending.extend(aliases.get(net, []))
        for name, pin_name in loads.get(net, []):
            if (name, pin_name) in drivers:
                continue
            master, pins = instances[name]
            kind = family(master)
            output = None
            if kind and REPEATER.match(kind) and pin_name == "A":
                output = "Y"
            elif kind and CLOCK_GATE.match(kind) and pin_name == "CLK":
                output = "GCLK"
            elif kind and CLOCK_MUX.match(name) and pin_name != "Y":
                output = "Y"
            elif kind and REGISTER.match(kind) and pin_name == "CLK":
                sinks += 1
                continue
            elif master in macros and pin_name in MACRO_CLOCK_PINS:
                sinks += 1
                continue
            if output is None:
                raise Failure(f"the clock net {net} reaches {name}/{pin_name} ({master}), "
                              "which is neither a clock cell nor a clock pin")
            # CTS's dummy loads (clkload*) leave their output unconnected.
            tree.add(name)
            drivers.add((name, output))
            pending.extend(pins.get(output, []))
    if sinks == 0:
        raise Failure(f"no clock pin is reached from the ports {', '.join(ports)}")
    return tree, sinks


def classify(name, master, tree, macros):
    """Group and part of one instance."""
    kind = family(master)
    if master in macros:
        return "macros", master
    if kind is None:
        raise Failure(f"{name}: {master} is neither an ASAP7 standard cell nor a macro "
                      "with a power.macro_mw entry")
    if PHYSICAL.match(kind):
        return "tap, fill and decap", None
    if name in tree:
        if CLOCK_GATE.match(kind):
            return "clock tree", "clock gates"
        if REPEATER.match(kind):
            return "clock tree", "buffers and inverters"
        return "clock tree", "clock muxes"
    if CLOCK_GATE.match(kind):
        raise Failure(f"{name}: clock gate {master} is not on a clock from a port")
    if REGISTER.match(kind):
        return "registers", "latches" if kind.startswith(("DLL", "DHL")) else "flip-flops"
    if HOLD_BUFFER.search(name):
        return "rest", "hold buffers"
    return "rest", "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=pathlib.Path,
                        help="sign-off output of the block (power/instances.tsv, report.json)")
    parser.add_argument("netlist", type=pathlib.Path, help="final gate-level netlist")
    parser.add_argument("--run", default="", help="run name for the title line, such as r09")
    parser.add_argument("--limits", type=pathlib.Path, default=ROOT / "signoff/niu.limits.toml")
    parser.add_argument("--sdc", type=pathlib.Path, nargs="+",
                        default=[ROOT / "constraints/func.sdc", ROOT / "constraints/shift.sdc"])
    arguments = parser.parse_args()

    table_path = arguments.signoff / "power" / "instances.tsv"
    rows = read_table(table_path)
    report = json.loads((arguments.signoff / "report.json").read_text())
    try:
        signoff_mw = float(report["figures"]["power_mw"])
        signoff_groups = {name: float(report["figures"][f"{name}_power_mw"])
                          for name in ("clock", "sequential", "combinational", "macro")}
        total_item = next(item["text"] for item in report["checks"]["power"]["items"]
                          if item["name"] == "total")
    except (KeyError, TypeError, StopIteration, ValueError):
        raise Failure(f"{arguments.signoff / 'report.json'}: a power figure or the power total item is missing")

    # Sign-off adds power.macro_mw to each macro on top of the table's Liberty figures.
    limits = tomllib.loads(arguments.limits.read_text())
    macros = {name: float(mw) for name, mw in limits.get("power", {}).get("macro_mw", {}).items()}

    instances, loads, aliases = read_netlist(arguments.netlist)
    ports = clock_ports(arguments.sdc)
    tree, sinks = clock_tree(instances, loads, aliases, ports, macros)

    # table against netlist
    for name, (cell, _) in rows.items():
        if name in instances:
            if instances[name][0] != cell:
                raise Failure(f"{name} is {cell} in the table and {instances[name][0]} in the netlist")
        elif not (family(cell) and PHYSICAL.match(family(cell))):
            raise Failure(f"{name} ({cell}) is in the power table but not in the netlist")
    missing = [name for name in instances if name not in rows]
    if missing:
        raise Failure(f"{len(missing)} netlist instances have no power, such as {missing[0]}")

    # groups
    sums = {}
    for name, (cell, values) in rows.items():
        group, part = classify(name, cell, tree, macros)
        added = macros.get(cell, 0.0)
        figures = [1] + [value * 1e3 for value in values[:3]] + [added, values[3] * 1e3 + added]
        for key in [(group, None), (group, part)] if part else [(group, None)]:
            entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
            for index, figure in enumerate(figures):
                entry[index] += figure
    total = [sum(entry[index] for (group, part), entry in sums.items() if part is None)
             for index in range(6)]
    total_mw = total[5]
    if abs(total_mw - signoff_mw) > 0.005:
        raise Failure(f"the groups add up to {total_mw:.3f} mW, sign-off reports {signoff_mw:.3f} mW")

    run = f"{arguments.run}'s " if arguments.run else ""
    print(f"# generated by scripts/power_groups.py from {run}sign-off power table "
          f"({table_path.name}, {len(rows)} instances)")
    print(f"# sign-off: {total_item}")
    print(f"# clock tree: {len(tree)} cells from the ports {', '.join(ports)} to {sinks} clock pins")
    print("# sign-off's own groups: "
          + ", ".join(f"{name} {mw:.3f}" for name, mw in signoff_groups.items()) + " mW")
    print(f"# added: {', '.join(f'{mw:g} mW per {name}' for name, mw in macros.items())} "
          "(power.macro_mw, not in the table)")
    print(f"{'group':<24} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} "
          f"{'added':>7} {'total mW':>9} {'share':>7}")

    def line(label, entry):
        print(f"{label:<24} {entry[0]:>7} {entry[1]:>9.3f} {entry[2]:>9.3f} {entry[3]:>8.3f} "
              f"{entry[4]:>7.3f} {entry[5]:>9.3f} {100.0 * entry[5] / total_mw:>6.1f}%")

    for group in GROUPS:
        if (group, None) not in sums:
            raise Failure(f"no instance falls in the group {group}")
        line(group, sums[(group, None)])
        parts = sorted(((entry, part) for (name, part), entry in sums.items()
                        if name == group and part is not None), key=lambda item: -item[0][5])
        if len(parts) > 1:
            for entry, part in parts:
                line(f"  {part}", entry)
    line("total", total)


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        sys.exit(1)
