#!/usr/bin/env python3
"""Hold buffers and delay cells of the NIU by cause, from the six tables of scripts/hold_cause.tcl."""

import argparse
import hashlib
import os
import pathlib
import re
import sys
import textwrap

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
CAUSES = ("cross", "chain", "macro", "functional", "none")
CAUSE_NAMES = {
    "cross": "cross-domain scan",
    "chain": "scan chains within one tree",
    "macro": "macro pins",
    "functional": "functional paths",
    "none": "needed by no mode and corner",
    "untimed": "no timed hold path",
}
CELL_FIELDS = ("kind", "master", "area", "delay", "slack", "margin", "needed", "path_margin",
               "start", "start_tree", "end", "end_tree", "end_kind")
HEADERS = ("mode", "corner", "database", "wires", "hold_margin", "standard_area", "searched")
UNNEEDED = ("cross", "chain", "macro", "functional", "untimed")
KINDS = ("buffer", "delay", "slew")
# flow step of each stage database, in flow order; the ECO's delay cells and
# slew buffers are told from its hold buffers by kind
STEPS = (
    ("4_1_cts.odb", "buffer", "repair after the trees, flow SDC (POST_CTS_TCL)"),
    ("4_2_cts_shift_hold.odb", "buffer", "shift-mode hold repair after the trees"),
    ("5_1_grt_orfs.odb", "buffer", "repair at global route, flow SDC"),
    ("5_1_grt_eco.odb", "delay", "global-route ECO, delay cells on shift-mode pins"),
    ("5_1_grt_eco.odb", "buffer", "global-route ECO, hold repair"),
    ("5_1_grt_eco.odb", "slew", "global-route ECO, slew buffers after hold cells"),
)
# buffers and delay cells of the final database by generator, as
# scripts/hold_stages.tcl names them: origin, names, hold cells or not
REPEATERS = {
    "hold": ("hold repair (repair_timing)", "``hold<n>``", True),
    "shift_hold": ("global-route ECO, shift-mode delay cells", "``niu_eco_shift_hold_<n>``", True),
    "slew_hold": ("global-route ECO, slew buffers after hold cells", "``niu_eco_slew_buffer_<n>``", True),
    "slew_other": ("global-route ECO, slew buffers after other delay cells", "``niu_eco_slew_buffer_<n>``",
                   False),
    "eco_ports": ("global-route ECO, port buffers", "``niu_eco_port_buffer_<n>``, ``niu_eco_output_buffer_<n>``",
                  False),
    "ports": ("port buffers at placement", "``input<n>``, ``output<n>``", False),
    "placement": ("timing-driven global placement", "``place<n>``", False),
    "design": ("slew, capacitance and wire repair (repair_design)", "``wire<n>``, ``load_slew<n>`` and others",
               False),
    "setup": ("setup repair (repair_timing)", "``rebuffer<n>``, ``split<n>``", False),
    "cts": ("clock tree synthesis", "``clkbuf_*``, ``clkload<n>``", False),
    "roots": ("clock roots and leaf buffers", "``<clock>_root_buffer`` and others", False),
    "trunk": ("test-clock trunk, balancing the trees", "``test_clock_*``", False),
    "macro_taps": ("macro clock taps", "``<macro>_<pin>_buffer``", False),
}
FLAVOURS = ("SL", "L", "R")
LIMIT_PCT = 8.0
LARGEST = 5


class Failure(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: {text} is no number") from None


def read_table(path):
    table = {"cells": {}, "path": path}
    ended = False
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            where = f"{path}:{count}"
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            if ended:
                raise Failure(f"{where}: line after the end: {line}")
            key, _, rest = line.partition(" ")
            if key == "end" and not rest:
                ended = True
            elif key == "cell":
                fields = rest.split()
                if len(fields) != len(CELL_FIELDS) + 1:
                    raise Failure(f"{where}: expected {len(CELL_FIELDS) + 1} fields: {line}")
                name = fields[0]
                cell = dict(zip(CELL_FIELDS, fields[1:]))
                cell["area"] = number(cell["area"], where)
                if cell["needed"] not in ("0", "1"):
                    raise Failure(f"{where}: needed is 0 or 1: {line}")
                cell["needed"] = cell["needed"] == "1"
                if cell["margin"] != "-" and (cell["end"] == "-" or cell["path_margin"] == "-"):
                    raise Failure(f"{where}: a timed cell without a path: {line}")
                for field in ("delay", "slack", "margin", "path_margin"):
                    if cell[field] != "-":
                        cell[field] = number(cell[field], where)
                if name in table["cells"]:
                    raise Failure(f"{where}: {name} twice")
                table["cells"][name] = cell
            elif key in HEADERS and rest:
                table[key] = rest
            else:
                raise Failure(f"{where}: unexpected line: {line}")
    if not ended:
        raise Failure(f"{path}: no end line, the session stopped while writing")
    for key in HEADERS:
        if key not in table:
            raise Failure(f"{path}: no {key} line")
    table["standard_area"] = number(table["standard_area"], path)
    table["hold_margin"] = number(table["hold_margin"], path)
    for name, cell in table["cells"].items():
        if cell["needed"] != (cell["margin"] != "-" and cell["margin"] < table["hold_margin"]):
            raise Failure(f"{path}: {name} is marked needed {int(cell['needed'])} with margin {cell['margin']}")
    if not table["cells"]:
        raise Failure(f"{path}: no hold cells")
    return table


def read_stages(path):
    stages = {"cells": {}, "slew": {}, "repeaters": {}, "vt": {}}
    ended = False
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            where = f"{path}:{count}"
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            if ended:
                raise Failure(f"{where}: line after the end: {line}")
            key, _, rest = line.partition(" ")
            fields = rest.split()
            if key == "end" and not rest:
                ended = True
            elif key == "database" and len(fields) == 1:
                stages["database"] = fields[0]
            elif key == "stages" and fields:
                stages["stages"] = fields
            elif key == "cell" and len(fields) == 2:
                if fields[0] in stages["cells"]:
                    raise Failure(f"{where}: {fields[0]} twice")
                stages["cells"][fields[0]] = fields[1]
            elif key == "slew" and len(fields) == 5:
                if fields[0] in stages["slew"]:
                    raise Failure(f"{where}: {fields[0]} twice")
                stages["slew"][fields[0]] = {"stage": fields[1], "hold": fields[2], "master": fields[3],
                                             "area": number(fields[4], where)}
            elif key == "repeater" and len(fields) == 4:
                if fields[0] not in REPEATERS:
                    raise Failure(f"{where}: no origin is known for the generator {fields[0]}")
                if fields[0] in stages["repeaters"]:
                    raise Failure(f"{where}: {fields[0]} twice")
                stages["repeaters"][fields[0]] = {"cells": int(number(fields[1], where)),
                                                  "delay": int(number(fields[2], where)),
                                                  "area": number(fields[3], where)}
            elif key == "vt" and len(fields) == 7:
                name, before, after, steps, area_before, area_after, kind = fields
                if kind not in ("register", "hold", "other"):
                    raise Failure(f"{where}: unexpected kind {kind}: {line}")
                if name in stages["vt"]:
                    raise Failure(f"{where}: {name} twice")
                steps = int(number(steps, where))
                if steps == 0 or abs(steps) >= len(FLAVOURS):
                    raise Failure(f"{where}: {steps} flavour steps: {line}")
                stages["vt"][name] = {"before": before, "after": after, "steps": steps, "kind": kind,
                                      "area_before": number(area_before, where),
                                      "area_after": number(area_after, where)}
            elif key == "vt_base" and len(fields) == 2:
                stages["vt_base"] = fields[0]
                stages["vt_base_cells"] = int(number(fields[1], where))
            elif key in ("slew_buffer_master", "port_hold_distance") and len(fields) == 1:
                stages[key] = fields[0]
            else:
                raise Failure(f"{where}: unexpected line: {line}")
    if not ended:
        raise Failure(f"{path}: no end line, the session stopped while writing")
    for key in ("database", "stages", "vt_base", "slew_buffer_master", "port_hold_distance"):
        if key not in stages:
            raise Failure(f"{path}: no {key} line")
    for generator in ("hold", "shift_hold"):
        if generator not in stages["repeaters"]:
            raise Failure(f"{path}: no repeater line for {generator}")
    known = {stage for stage, _, _ in STEPS}
    for stage in stages["stages"]:
        if stage not in known:
            raise Failure(f"{path}: no flow step is known for {stage}")
    return stages


# The threshold-voltage ECO's own counts, from its report. Every line must be
# one that flow/eco_vt.tcl writes. Since 1.3.3 a skew step may go either way,
# so each kept skew step (instance and new master) is returned as well.
SKEW_STEP = re.compile(r"NIU eco vt: \w+ skew \S+ to \S+ ps, (\S+) to (\S+)")
VT_LINES = (
    (re.compile(r"NIU threshold-voltage swaps on the routed database, generated by flow/eco_vt\.tcl"), ()),
    (re.compile(r"NIU eco vt (before|after): setup WNS \S+ ps \(slow\), hold WNS \S+ ps \(.*\)"), ()),
    (re.compile(r"NIU eco vt: (\d+) cells one step faster for setup"), ("setup",)),
    (re.compile(r"NIU eco vt: (\d+) steps slower on launching registers of shift-mode hold misses, "
                r"(\d+) taken back for setup"), ("shift", "shift_undone")),
    (re.compile(r"NIU eco vt: (\d+) cells one step slower for hold, (\d+) steps taken back for setup"),
     ("hold", "hold_undone")),
    (re.compile(r"NIU eco vt: \w+ skew \S+ ps, \S+ has no faster flavour"), ()),
    (re.compile(r"NIU eco vt: \w+ skew \S+ ps, \S+ has no flavour to step to"), ()),
    (re.compile(r"NIU eco vt: \w+ skew \S+ ps, \S+ to \S+ taken back"), ()),
    (SKEW_STEP, ()),
    (re.compile(r"NIU eco vt: \w+ skew over its registers at SS \S+ ps, \S+ before the steps"), ()),
    (re.compile(r"NIU eco vt: (\d+) clock cells one step faster for skew"), ("skew",)),
    (re.compile(r"NIU eco vt: (\d+) clock cells one step faster or slower for skew"), ("skew",)),
    (re.compile(r"NIU eco vt after skew: setup WNS \S+ ps \(slow\), hold WNS \S+ ps \(.*\)"), ()),
    (re.compile(r"NIU eco vt: supplies connected, \d+ dont_touch cells among them"), ()),
)


def read_vt_report(path):
    counts = {}
    skew_steps = []
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            line = line.strip()
            if not line:
                continue
            for pattern, keys in VT_LINES:
                match = pattern.fullmatch(line)
                if match:
                    break
            else:
                raise Failure(f"{path}:{count}: unexpected line: {line}")
            if pattern is SKEW_STEP:
                skew_steps.append(match.groups())
                continue
            numbers = [group for group in match.groups() if group and group.isdigit()]
            for key, value in zip(keys, numbers):
                if key in counts:
                    raise Failure(f"{path}:{count}: a second count of {key}: {line}")
                counts[key] = int(value)
    for key in ("setup", "shift", "hold", "skew"):
        if key not in counts:
            raise Failure(f"{path}: no count of the {key} steps")
    if len(skew_steps) != counts["skew"]:
        raise Failure(f"{path}: {len(skew_steps)} skew steps listed, {counts['skew']} counted")
    return counts, skew_steps


def flavour_of(master, where):
    for flavour in FLAVOURS:
        if master.endswith(f"_ASAP7_75t_{flavour}"):
            return FLAVOURS.index(flavour)
    raise Failure(f"{where}: {master} has no known flavour")


def step_of(stage, kind, where):
    if stage == "-":
        return "after the global-route ECO"
    for known, known_kind, step in STEPS:
        if known == stage and known_kind == kind:
            return step
    for known, _, step in STEPS:
        if known == stage:
            return step
    raise Failure(f"{where}: no flow step is known for {stage}")


def crosses(path):
    return path["start_tree"] == "port" or path["end_tree"] == "port" or path["start_tree"] != path["end_tree"]


# The cause of one needing path. A chain link is scan in either mode, since
# func times the SI pins too. In shift mode every path between two trees or
# from a port is cross-domain scan.
def path_cause(path):
    if path["end_kind"] in ("SI", "lockup"):
        return "cross" if crosses(path) else "chain"
    if path["mode"] == "shift" and crosses(path):
        return "cross"
    if path["end_kind"] == "macro":
        return "macro"
    return "functional"


# A cell that a func path to a D or macro pin needs serves the function
# first. Otherwise the first cause that a needing path gives wins, in the
# order cross-domain scan, chains, macro pins, functional paths, and the
# worst path of that cause decides.
def classify(needing):
    if not needing:
        return "none", None
    worst_first = sorted(needing, key=lambda path: path["margin"])
    for path in worst_first:
        if path["mode"] == "func" and path_cause(path) in ("macro", "functional"):
            return path_cause(path), path
    for cause in CAUSES[:-1]:
        for path in worst_first:
            if path_cause(path) == cause:
                return cause, path
    raise Failure(f"no cause for the path to {worst_first[0]['end']}")


def paragraph(text):
    return textwrap.wrap(text, 79, break_on_hyphens=False) + [""]


def digest_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def grid(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF written from the database")
    parser.add_argument("--stages", required=True, help="table of scripts/hold_stages.tcl")
    parser.add_argument("--vt-report", required=True, help="report of flow/eco_vt.tcl (niu_eco_vt.txt)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default="", help="which release's database, for the document's text")
    parser.add_argument("tables", nargs="+")
    arguments = parser.parse_args()

    tables = {}
    for path in arguments.tables:
        table = read_table(path)
        session = (table["mode"], table["corner"])
        if session in tables:
            raise Failure(f"{path}: {session[0]} at {session[1]} is also in {tables[session]['path']}")
        tables[session] = table
    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in tables]
    if missing:
        raise Failure(f"no table for {', '.join(missing)}")
    if len(tables) != len(MODES) * len(CORNERS):
        raise Failure(f"tables for {sorted(tables)}, expected {MODES} at {CORNERS}")

    # every session read the same database
    first = tables[(MODES[0], CORNERS[0])]
    if not os.path.isfile(arguments.database):
        raise Failure(f"no database {arguments.database}")
    for table in tables.values():
        if table["database"] != os.path.basename(arguments.database):
            raise Failure(f"{table['path']} read {table['database']}, not {arguments.database}")
        if table["cells"].keys() != first["cells"].keys() or table["standard_area"] != first["standard_area"]:
            raise Failure(f"{table['path']} and {first['path']} see different cells")
        for key in ("wires", "hold_margin"):
            if table[key] != first[key]:
                raise Failure(f"{table['path']} has {key} {table[key]}, {first['path']} {first[key]}")

    # flow step of each cell
    stages = read_stages(arguments.stages)
    if stages["database"] != os.path.basename(arguments.database):
        raise Failure(f"{arguments.stages} read {stages['database']}, not {arguments.database}")
    if stages["cells"].keys() != first["cells"].keys():
        raise Failure(f"{arguments.stages} and {first['path']} see different cells")
    step_names = [step for _, _, step in STEPS] + ["after the global-route ECO"]
    steps = {step: {"cells": 0, "area": 0.0, "unneeded": 0, "unneeded_area": 0.0,
                    **{cause: 0 for cause in UNNEEDED}} for step in step_names}
    step_stage = {step: stage for stage, _, step in STEPS}
    step_stage["after the global-route ECO"] = "-"

    # slew buffers, each with the hold cell that drives it
    slew_of = {name: [] for name in first["cells"]}
    for name, buffer in sorted(stages["slew"].items()):
        if buffer["hold"] not in slew_of:
            raise Failure(f"{arguments.stages}: {name} follows {buffer['hold']}, which no session timed")
        slew_of[buffer["hold"]].append({"kind": "slew", "area": buffer["area"], "stage": buffer["stage"]})

    # The generators' counts must agree with the cells that the sessions timed.
    repeaters = stages["repeaters"]
    expected = {
        "hold": sum(1 for cell in first["cells"].values() if cell["kind"] == "buffer"),
        "shift_hold": sum(1 for cell in first["cells"].values() if cell["kind"] == "delay"),
        "slew_hold": len(stages["slew"]),
    }
    for generator, cells in expected.items():
        found = repeaters.get(generator, {"cells": 0})["cells"]
        if found != cells:
            raise Failure(f"{arguments.stages} has {found} cells of {REPEATERS[generator][1]} by name, "
                          f"where the sessions and slew lines give {cells}")

    # causes
    # A slew buffer goes wherever the hold cell that drives it goes.
    standard_area = first["standard_area"]
    totals = {cause: {"cells": 0, "area": 0.0, **{kind: 0 for kind in KINDS}, "margin_cells": 0,
                      "margin_area": 0.0} for cause in CAUSES}
    endpoints = {cause: {} for cause in CAUSES}
    cause_of = {}
    # A cell that no session needs is placed by its path in the session
    # where it comes closest to being needed.
    unneeded = {cause: {"cells": 0, "area": 0.0, **{kind: 0 for kind in KINDS}, "together": 0,
                        "together_area": 0.0} for cause in UNNEEDED}
    for name, cell in first["cells"].items():
        needing = []
        timed = []
        for (mode, corner), table in tables.items():
            entry = dict(table["cells"][name], mode=mode, corner=corner)
            if entry["margin"] != "-":
                timed.append(entry)
            if entry["needed"]:
                needing.append(entry)
        cause, path = classify(needing)
        cause_of[name] = cause
        closest_cause = None
        together = False
        if cause == "none":
            closest = min(timed, key=lambda entry: entry["margin"]) if timed else None
            closest_cause = classify([closest])[0] if closest else "untimed"
            together = any(entry["path_margin"] < first["hold_margin"] for entry in timed)
        margin_only = bool(needing) and all(path["margin"] >= 0.0 for path in needing)
        members = [{"kind": cell["kind"], "area": cell["area"], "stage": stages["cells"][name]}] + slew_of[name]
        for member in members:
            area = member["area"]
            step = steps[step_of(member["stage"], member["kind"], arguments.stages)]
            step["cells"] += 1
            step["area"] += area
            if cause == "none":
                step["unneeded"] += 1
                step["unneeded_area"] += area
                step[closest_cause] += 1
                group = unneeded[closest_cause]
                group["cells"] += 1
                group["area"] += area
                group[member["kind"]] += 1
                if together:
                    group["together"] += 1
                    group["together_area"] += area
            total = totals[cause]
            total["cells"] += 1
            total["area"] += area
            total[member["kind"]] += 1
            if margin_only:
                total["margin_cells"] += 1
                total["margin_area"] += area
        if path is not None:
            entry = endpoints[cause].setdefault(path["end"], {"cells": 0, "area": 0.0, "starts": set(),
                                                             "sessions": set()})
            entry["cells"] += len(members)
            entry["area"] += sum(member["area"] for member in members)
            entry["starts"].add(path["start"])
            entry["sessions"].add(f"{path['mode']} {path['corner']}")

    hold_area = sum(total["area"] for total in totals.values())
    hold_pct = 100.0 * hold_area / standard_area
    passed = hold_pct <= LIMIT_PCT

    # threshold-voltage steps
    # A cell that took a step each way shows no change between the two
    # databases, so the ECO's counts may exceed the masters' by the same
    # number in both directions, and by nothing else.
    vt_counts, skew_steps = read_vt_report(arguments.vt_report)
    # The direction of a skew step is its new master's flavour against the
    # cell's master before the ECO, which no other step touches on a clock cell.
    vt_counts["skew_faster"] = 0
    vt_counts["skew_slower"] = 0
    for name, master in skew_steps:
        if name not in stages["vt"]:
            raise Failure(f"{arguments.vt_report}: skew step on {name}, whose master the ECO did not change")
        before = flavour_of(stages["vt"][name]["before"], arguments.vt_report)
        after = flavour_of(master, arguments.vt_report)
        if after == before:
            raise Failure(f"{arguments.vt_report}: skew step on {name} to its own flavour")
        vt_counts["skew_faster" if after < before else "skew_slower"] += 1
    vt_rows = {}
    for direction, sign in (("slower", 1), ("faster", -1)):
        changed = [entry for entry in stages["vt"].values() if entry["steps"] * sign > 0]
        vt_rows[direction] = {
            "steps": sum(entry["steps"] * sign for entry in changed),
            "cells": len(changed),
            **{kind: sum(1 for entry in changed if entry["kind"] == kind) for kind in ("register", "hold", "other")},
            "area": sum(entry["area_before"] for entry in changed),
            "change": sum(entry["area_after"] - entry["area_before"] for entry in changed),
        }
    vt_hold = vt_counts["shift"] + vt_counts["hold"] + vt_counts["skew_slower"]
    vt_faster = vt_counts["setup"] + vt_counts["skew_faster"]
    vt_both_ways = vt_faster - vt_rows["faster"]["steps"]
    if vt_both_ways < 0 or vt_hold - vt_rows["slower"]["steps"] != vt_both_ways:
        raise Failure(f"{arguments.vt_report} counts {vt_faster} steps faster and {vt_hold} slower, "
                      f"where the masters of {stages['vt_base']} and {stages['database']} give "
                      f"{vt_rows['faster']['steps']} and {vt_rows['slower']['steps']}")
    if abs(vt_rows["slower"]["change"]) > 1e-6:
        raise Failure(f"the steps for hold change the cell area by {vt_rows['slower']['change']:.3f} um2, "
                      "which the hold area leaves out")

    # document
    if not os.path.isfile(arguments.def_file):
        raise Failure(f"no DEF {arguments.def_file}")
    database = os.path.basename(arguments.database)
    label = f" ({arguments.label})" if arguments.label else ""
    def_name = os.path.basename(arguments.def_file)
    def_digest = digest_of(arguments.def_file)
    counts = {kind: sum(total[kind] for total in totals.values()) for kind in KINDS}
    title = "Hold cells by cause"
    lines = [
        ".. Generated by scripts/hold_cause.tcl, scripts/hold_stages.tcl and scripts/hold_report.py",
        f".. (make hold-report) from {database}{label}, whose DEF {def_name} has sha256 {def_digest},",
        f".. wires {first['wires']}. Do not edit.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]
    lines += paragraph(
        f"The NIU's hold cells are the buffers that repair_timing inserts (``hold<n>``, after the tree "
        f"in func and in shift mode and again in the global-route ECO), the delay cells that the "
        f"ECO puts ahead of shift-mode hold pins (``niu_eco_shift_hold_<n>``), and the buffers that "
        f"the ECO puts behind hold cells whose wires miss the slew limit (``niu_eco_slew_buffer_<n>``). "
        f"The database ``{database}``{label}, whose DEF ``{def_name}`` has the SHA-256 digest {def_digest}, "
        f"holds {counts['buffer']:,} of the first, {counts['delay']:,} of the second and "
        f"{counts['slew']:,} of the third. Each hold buffer and delay cell was timed in func and shift "
        f"mode at the slow, typical and fast corners, one corner a session, on wires "
        f"{first['wires']}. A slew buffer goes with the hold cell that drives it, in every table.")
    margin = first["hold_margin"]
    lines += paragraph(
        f"A cell is needed in a mode and corner when the worst hold path through its output, less "
        f"the cell's own delay on that path (its output arrival minus its input arrival for the same "
        f"transition), would keep less than the {margin:g} ps margin that the flow's hold repair "
        f"gives (HOLD_SLACK_MARGIN). A needed cell without which no session would go below zero "
        f"only keeps that margin, and the first table's last column counts such cells.")
    lines += paragraph(
        "The SI pins and the lockup latches are timed in func mode as well, as sign-off times them. "
        "OpenSTA does not apply the SE condition that the Liberty puts on the SI hold checks, so "
        "with scan_en low every chain link is still checked there, on the func clocks.")
    lines += paragraph(
        "A cell that a func path into a D pin needs serves the functional paths, and one that a "
        "func path into a macro pin needs serves the macro pins. Any other needed cell is "
        "cross-domain scan when one of its needing paths ends at an SI pin or a lockup latch and "
        "launches and captures on different clock trees, or is a shift-mode path between two trees "
        "or from or to a port. It serves the scan chains within one tree when a needing path ends "
        "at an SI pin or a lockup latch of the same tree, in either mode. The rest go to the macro "
        "pins or the functional paths by where their needing path ends. A cell that no session "
        "needs has a line of its own.")
    lines += ["Causes", "======", ""]
    lines += paragraph(
        f"Shares are of the {standard_area:,.1f} um2 of standard cells. Every hold cell counts "
        f"against one budget of {LIMIT_PCT:.0f}%, and the check fails above it.")
    rows = []
    for cause in CAUSES:
        total = totals[cause]
        rows.append([CAUSE_NAMES[cause], total["buffer"], total["delay"], total["slew"], f"{total['area']:.2f}",
                     f"{100.0 * total['area'] / standard_area:.2f}%", total["margin_cells"]])
    rows.append(["all hold cells", counts["buffer"], counts["delay"], counts["slew"], f"{hold_area:.2f}",
                 f"{hold_pct:.2f}%", sum(total["margin_cells"] for total in totals.values())])
    lines += grid(["cause", "buffers", "delay cells", "slew buffers", "area um2", "share", "margin only"], rows)
    lines.append("")
    verdict = "within" if passed else "over"
    lines += paragraph(f"The hold cells take {hold_pct:.2f}% of the standard-cell area, {verdict} the "
                       f"{LIMIT_PCT:.0f}% budget.")
    lines += paragraph(
        "The cells that no session needs are placed below by their worst path in the session where "
        "they come closest to being needed, with the same rules. When such a cell shares a path "
        "with other hold cells and the path would keep less than the margin without all of them, "
        "the path needs them together but none of them alone. The last two columns count those "
        "cells and their area.")
    rows = []
    for cause in UNNEEDED:
        group = unneeded[cause]
        if cause == "untimed" and not group["cells"]:
            continue
        rows.append([CAUSE_NAMES[cause], group["buffer"], group["delay"], group["slew"], f"{group['area']:.2f}",
                     f"{100.0 * group['area'] / standard_area:.2f}%", group["together"],
                     f"{group['together_area']:.2f}"])
    lines += grid(["path of a cell no session needs", "buffers", "delay cells", "slew buffers", "area um2",
                   "share", "together", "together um2"], rows)
    lines.append("")
    lines += paragraph(
        "Each hold cell comes from one step of the flow, found from the stage databases that the "
        "flow keeps: a cell belongs to the earliest stage database after which its name stays in "
        "every later one. The last four columns place the cells that no session needs by the path "
        "of the table above.")
    rows = []
    shown = [cause for cause in UNNEEDED if cause != "untimed" or unneeded[cause]["cells"]]
    for step in step_names:
        entry = steps[step]
        if step == "after the global-route ECO" and not entry["cells"]:
            continue
        rows.append([step, step_stage[step], entry["cells"], f"{entry['area']:.2f}", entry["unneeded"],
                     f"{entry['unneeded_area']:.2f}"] + [entry[cause] for cause in shown])
    rows.append(["all hold cells", "", sum(entry["cells"] for entry in steps.values()),
                 f"{sum(entry['area'] for entry in steps.values()):.2f}",
                 sum(entry["unneeded"] for entry in steps.values()),
                 f"{sum(entry['unneeded_area'] for entry in steps.values()):.2f}"]
                + [sum(entry[cause] for entry in steps.values()) for cause in shown])
    lines += grid(["step", "stage database", "cells", "area um2", "needed by none", "um2"] + shown, rows)
    lines.append("")
    lines += ["Modes and corners", "=================", ""]
    lines += paragraph(
        "The table gives the cells that each session needs, with their slew buffers, by their cause "
        "above. Most of them lie on the worst path of some endpoint, and the others had a path "
        "search of their own (last column).")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            table = tables[(mode, corner)]
            needed = [name for name, cell in table["cells"].items() if cell["needed"]]
            row = [mode, corner]
            for cause in CAUSES[:-1]:
                row.append(sum(1 + len(slew_of[name]) for name in needed if cause_of[name] == cause))
            area = sum(table["cells"][name]["area"] + sum(buffer["area"] for buffer in slew_of[name])
                       for name in needed)
            row += [f"{area:.2f}", table["searched"]]
            rows.append(row)
    lines += grid(["mode", "corner", "cross", "chain", "macro", "functional", "area um2", "searches"],
                  rows)
    lines.append("")
    lines += ["Largest endpoints", "=================", ""]
    lines += paragraph(
        "The endpoints with the most hold-cell area in each cause, with the sessions whose "
        "path decided the cause.")
    for cause in CAUSES[:-1]:
        ranked = sorted(endpoints[cause].items(), key=lambda item: (-item[1]["area"], item[0]))[:LARGEST]
        heading = CAUSE_NAMES[cause].capitalize()
        lines += [heading, "-" * len(heading), ""]
        if not ranked:
            lines += ["No cell has this cause.", ""]
            continue
        rows = []
        for end, entry in ranked:
            starts = sorted(entry["starts"])
            start = f"``{starts[0]}``" + (f" and {len(starts) - 1} more" if len(starts) > 1 else "")
            rows.append([f"``{end}``", start, entry["cells"], f"{entry['area']:.2f}",
                         ", ".join(sorted(entry["sessions"]))])
        lines += grid(["endpoint", "startpoint", "cells", "area um2", "sessions"], rows)
        lines.append("")

    lines += ["Buffers and delay cells", "=======================", ""]
    lines += paragraph(
        f"Every buffer and HB delay cell of ``{database}`` is placed below by the generator that "
        "its name comes from, and the report stops on a name that no generator gives, so that a "
        "new form of hold repair cannot go uncounted. The rows marked as hold cells are the cells "
        "of the tables above.")
    rows = []
    for generator, (origin, names, counted) in REPEATERS.items():
        if generator not in repeaters:
            continue
        entry = repeaters[generator]
        rows.append([origin, names, entry["cells"], entry["delay"], f"{entry['area']:.2f}",
                     "yes" if counted else "no"])
    lines += grid(["origin", "names", "cells", "delay cells", "area um2", "hold cell"], rows)
    lines.append("")
    after_buffers = sum(len(slew_of[name]) for name, cell in first["cells"].items() if cell["kind"] == "buffer")
    after_delays = counts["slew"] - after_buffers
    lines += paragraph(
        f"The global-route ECO puts a slew buffer (``{stages['slew_buffer_master']}``, "
        "NIU_ECO_SLEW_BUFFER) at the site of each HB delay cell whose own wire misses the slew "
        "limit with its margin, driven by that cell. The buffer is recognised by its name and by "
        "the cell that drives it, and it is a hold cell when that cell is one. Of the "
        f"{counts['slew']:,} here, {after_buffers:,} follow ``hold<n>`` buffers and {after_delays:,} "
        "follow shift-mode delay cells.")
    lines += paragraph(
        "The ECO's port buffers are not hold cells. Every input port that switches gets one, unless "
        "its only load is a buffer, or a delay cell closer than "
        f"{stages['port_hold_distance']} um to the port (NIU_ECO_PORT_HOLD_DISTANCE), which then "
        "serves as the port's buffer. A hold cell can save a port buffer but never adds one.")
    other_delays = sum(entry["delay"] for generator, entry in repeaters.items() if not REPEATERS[generator][2])
    if other_delays:
        lines += paragraph(
            f"The {other_delays:,} delay cells outside the hold rows come from generators that do not "
            "repair hold. The resizer counts an HB cell as a buffer and may repair slew with one, and "
            "the test-clock trunk uses them to bring the trees' insertion from tclk together.")
    lines += paragraph(
        f"No step after the detailed route inserts a cell. Each of the {stages['vt_base_cells']:,} "
        f"standard cells of ``{database}`` is in ``{stages['vt_base']}``. The report stops on a "
        "standard cell that the route lacks and on a delay cell of the routed ECO "
        "(``niu_eco_route_hold_<n>``, make eco-route), which make final does not run.")

    lines += ["Threshold-voltage steps", "=======================", ""]
    lines += paragraph(
        "The threshold-voltage ECO (flow/eco_vt.tcl) swaps flavours on the routed database one step "
        "at a time, toward RVT for hold, toward SLVT for setup, and either way on clock cells for "
        "skew (SLVT, LVT and RVT from fast to "
        f"slow). Its steps are found by comparing, instance by instance, the masters of "
        f"``{stages['vt_base']}``, which the ECO reads, with those of ``{database}``.")
    rows = []
    for direction, purpose in (("slower", "hold and skew"), ("faster", "setup and skew")):
        row = vt_rows[direction]
        rows.append([f"{direction}, for {purpose}", row["steps"], row["cells"], row["register"], row["hold"],
                     row["other"], f"{row['area']:.2f}", f"{row['change']:.2f}"])
    lines += grid(["direction", "steps", "cells", "registers", "hold cells", "other cells", "area um2",
                   "change um2"], rows)
    lines.append("")
    if vt_both_ways:
        agreement = (f"{vt_both_ways:,} more in each direction than the masters show, from cells that took "
                     "a step each way")
    else:
        agreement = "as the masters show"
    lines += paragraph(
        f"The ECO's report ({os.path.basename(arguments.vt_report)}) counts {vt_counts['setup']:,} steps "
        f"for setup, {vt_counts['skew_faster']:,} faster and {vt_counts['skew_slower']:,} slower on "
        f"clock cells for skew, and for hold "
        f"{vt_counts['shift']:,} on the launching registers of shift-mode hold "
        f"misses and {vt_counts['hold']:,} on other cells, {agreement}. A flavour step keeps the "
        f"cell's size, so the {vt_rows['slower']['steps']:,} slower steps on "
        f"{vt_rows['slower']['cells']:,} cells add no area to the hold cells above.")

    lines += ["Limits", "======", ""]
    lines += paragraph(
        "Each cell is judged with every other cell in place. Two cells on one path are then both "
        "needed when neither covers the path's need alone, and neither is needed when either does. "
        "The second table counts the latter. The own delay leaves out the change in the driving "
        "cell's delay when the cell's load passes to it, and each cell is judged on the worst path "
        "through it only. It also leaves out the delay of the cell's slew buffer, so a hold cell "
        "that needs that delay as well can be judged unneeded.")
    lines += paragraph(
        "The hold area check (make check-hold) counts ``hold<n>`` and ``niu_eco_shift_hold_<n>`` "
        "only, without the slew buffers.")
    if not first["wires"].startswith("extracted"):
        lines += paragraph(
            f"The wires were {first['wires']}, so the figures will move once the database is "
            "extracted.")

    out = pathlib.Path(arguments.out)
    part = out.with_name(out.name + ".part")
    part.write_text("\n".join(lines).rstrip() + "\n")
    part.replace(out)

    print(f"FIGURE hold_cells {sum(total['cells'] for total in totals.values())}")
    print(f"FIGURE hold_slew_buffers {counts['slew']}")
    for cause in CAUSES:
        total = totals[cause]
        print(f"FIGURE hold_{cause}_cells {total['cells']}")
        print(f"FIGURE hold_{cause}_area_um2 {total['area']:.2f}")
        print(f"FIGURE hold_{cause}_pct {100.0 * total['area'] / standard_area:.2f}")
        print(f"FIGURE hold_{cause}_margin_only_cells {total['margin_cells']}")
    for step in step_names:
        key = step_stage[step].replace(".odb", "").replace("-", "after_eco")
        key += "_delay" if "delay cells" in step else "_slew" if "slew buffers" in step else ""
        print(f"FIGURE hold_step_{key}_cells {steps[step]['cells']}")
        print(f"FIGURE hold_step_{key}_unneeded_cells {steps[step]['unneeded']}")
    for cause in UNNEEDED:
        print(f"FIGURE hold_none_{cause}_cells {unneeded[cause]['cells']}")
        print(f"FIGURE hold_none_{cause}_together_cells {unneeded[cause]['together']}")
    for generator, entry in repeaters.items():
        print(f"FIGURE repeaters_{generator}_cells {entry['cells']}")
    for direction, purpose in (("slower", "hold"), ("faster", "setup")):
        print(f"FIGURE vt_{purpose}_steps {vt_rows[direction]['steps']}")
        print(f"FIGURE vt_{purpose}_cells {vt_rows[direction]['cells']}")
    print(f"FIGURE standard_cell_area_um2 {standard_area:.1f}")
    print(f"FIGURE hold_area_um2 {hold_area:.2f}")
    print(f"FIGURE hold_pct {hold_pct:.2f}")
    print(f"NOTE report written to {arguments.out}")
    if not passed:
        print(f"FAIL hold_report: hold cells take {hold_pct:.2f}% of the standard-cell area, over {LIMIT_PCT:.0f}%")
        return 1
    print("PASS hold_report")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as failure:
        print(f"FAIL hold_report: {failure}")
        sys.exit(1)
