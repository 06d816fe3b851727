#!/usr/bin/env python3
"""Hold buffers and delay cells of the NIU by cause, from the six tables of scripts/hold_cause.tcl."""

import argparse
import hashlib
import os
import pathlib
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
# flow step of each stage database, in flow order; the ECO's delay cells are
# told from its buffers by kind
STEPS = (
    ("4_1_cts.odb", "buffer", "repair after the trees, flow SDC (POST_CTS_TCL)"),
    ("4_2_cts_shift_hold.odb", "buffer", "shift-mode hold repair after the trees"),
    ("5_1_grt_orfs.odb", "buffer", "repair at global route, flow SDC"),
    ("5_1_grt_eco.odb", "delay", "global-route ECO, delay cells on shift-mode pins"),
    ("5_1_grt_eco.odb", "buffer", "global-route ECO, hold repair"),
)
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
    stages = {"cells": {}}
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
            else:
                raise Failure(f"{where}: unexpected line: {line}")
    if not ended:
        raise Failure(f"{path}: no end line, the session stopped while writing")
    for key in ("database", "stages"):
        if key not in stages:
            raise Failure(f"{path}: no {key} line")
    known = {stage for stage, _, _ in STEPS}
    for stage in stages["stages"]:
        if stage not in known:
            raise Failure(f"{path}: no flow step is known for {stage}")
    return stages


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
    parser.add_argument("--out", required=True)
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

    # causes
    standard_area = first["standard_area"]
    totals = {cause: {"cells": 0, "area": 0.0, "buffer": 0, "delay": 0, "margin_cells": 0, "margin_area": 0.0}
              for cause in CAUSES}
    endpoints = {cause: {} for cause in CAUSES}
    cause_of = {}
    # A cell that no session needs is placed by its path in the session
    # where it comes closest to being needed.
    unneeded = {cause: {"cells": 0, "area": 0.0, "buffer": 0, "delay": 0, "together": 0, "together_area": 0.0}
                for cause in UNNEEDED}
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
        step = steps[step_of(stages["cells"][name], cell["kind"], arguments.stages)]
        step["cells"] += 1
        step["area"] += cell["area"]
        if cause == "none":
            closest = min(timed, key=lambda entry: entry["margin"]) if timed else None
            closest_cause = classify([closest])[0] if closest else "untimed"
            step["unneeded"] += 1
            step["unneeded_area"] += cell["area"]
            step[closest_cause] += 1
            group = unneeded[closest_cause]
            group["cells"] += 1
            group["area"] += cell["area"]
            group[cell["kind"]] += 1
            if any(entry["path_margin"] < first["hold_margin"] for entry in timed):
                group["together"] += 1
                group["together_area"] += cell["area"]
        total = totals[cause]
        total["cells"] += 1
        total["area"] += cell["area"]
        total[cell["kind"]] += 1
        if needing and all(path["margin"] >= 0.0 for path in needing):
            total["margin_cells"] += 1
            total["margin_area"] += cell["area"]
        if path is not None:
            entry = endpoints[cause].setdefault(path["end"], {"cells": 0, "area": 0.0, "starts": set(),
                                                             "sessions": set()})
            entry["cells"] += 1
            entry["area"] += cell["area"]
            entry["starts"].add(path["start"])
            entry["sessions"].add(f"{path['mode']} {path['corner']}")

    hold_area = sum(total["area"] for total in totals.values())
    hold_pct = 100.0 * hold_area / standard_area
    passed = hold_pct <= LIMIT_PCT

    # document
    if not os.path.isfile(arguments.def_file):
        raise Failure(f"no DEF {arguments.def_file}")
    database = os.path.basename(arguments.database)
    def_name = os.path.basename(arguments.def_file)
    def_digest = digest_of(arguments.def_file)
    buffers = sum(total["buffer"] for total in totals.values())
    delays = sum(total["delay"] for total in totals.values())
    title = "Hold cells by cause"
    lines = [
        ".. Generated by scripts/hold_cause.tcl and scripts/hold_report.py (make hold-report)",
        f".. from {database}, whose DEF {def_name} has sha256 {def_digest}, wires {first['wires']}.",
        ".. Do not edit.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]
    lines += paragraph(
        f"The NIU's hold cells are the buffers that repair_timing inserts (``hold<n>``, after the tree "
        f"in func and in shift mode and again in the global-route ECO) and the delay cells that the "
        f"ECO puts ahead of shift-mode hold pins (``niu_eco_shift_hold_<n>``). The database "
        f"``{database}``, whose DEF ``{def_name}`` has the SHA-256 digest {def_digest}, holds "
        f"{buffers:,} of the first and {delays:,} of the second. Each cell was timed in func "
        f"and shift mode at the slow, typical and fast corners, one corner a session, on wires "
        f"{first['wires']}.")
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
        rows.append([CAUSE_NAMES[cause], total["buffer"], total["delay"], f"{total['area']:.2f}",
                     f"{100.0 * total['area'] / standard_area:.2f}%", total["margin_cells"]])
    rows.append(["all hold cells", buffers, delays, f"{hold_area:.2f}", f"{hold_pct:.2f}%",
                 sum(total["margin_cells"] for total in totals.values())])
    lines += grid(["cause", "buffers", "delay cells", "area um2", "share", "margin only"], rows)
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
        rows.append([CAUSE_NAMES[cause], group["buffer"], group["delay"], f"{group['area']:.2f}",
                     f"{100.0 * group['area'] / standard_area:.2f}%", group["together"],
                     f"{group['together_area']:.2f}"])
    lines += grid(["path of a cell no session needs", "buffers", "delay cells", "area um2", "share",
                   "together", "together um2"], rows)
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
    lines += grid(["step", "stage database", "cells", "area um2", "needed by none", "um2"] + shown, rows)
    lines.append("")
    lines += ["Modes and corners", "=================", ""]
    lines += paragraph(
        "The table gives the cells that each session needs, by their cause above. Most of them "
        "lie on the worst path of some endpoint, and the others had a path search of their own "
        "(last column).")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            table = tables[(mode, corner)]
            needed = [name for name, cell in table["cells"].items() if cell["needed"]]
            row = [mode, corner]
            for cause in CAUSES[:-1]:
                row.append(sum(1 for name in needed if cause_of[name] == cause))
            row += [f"{sum(table['cells'][name]['area'] for name in needed):.2f}", table["searched"]]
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

    lines += ["Limits", "======", ""]
    lines += paragraph(
        "Each cell is judged with every other cell in place. Two cells on one path are then both "
        "needed when neither covers the path's need alone, and neither is needed when either does. "
        "The second table counts the latter. The own delay leaves out the change in the driving "
        "cell's delay when the cell's load passes to it, and each cell is judged on the worst path "
        "through it only.")
    lines += paragraph(
        "The routed ECO's cells (``niu_eco_route_hold_<n>``) are not counted, as in the hold area "
        "check, since make final does not run that stage.")
    if not first["wires"].startswith("extracted"):
        lines += paragraph(
            f"The wires were {first['wires']}, so the figures will move once the database is "
            "extracted.")

    out = pathlib.Path(arguments.out)
    part = out.with_name(out.name + ".part")
    part.write_text("\n".join(lines).rstrip() + "\n")
    part.replace(out)

    print(f"FIGURE hold_cells {len(first['cells'])}")
    for cause in CAUSES:
        total = totals[cause]
        print(f"FIGURE hold_{cause}_cells {total['cells']}")
        print(f"FIGURE hold_{cause}_area_um2 {total['area']:.2f}")
        print(f"FIGURE hold_{cause}_pct {100.0 * total['area'] / standard_area:.2f}")
        print(f"FIGURE hold_{cause}_margin_only_cells {total['margin_cells']}")
    for step in step_names:
        key = step_stage[step].replace(".odb", "").replace("-", "after_eco") + ("_delay" if "delay cells" in step else "")
        print(f"FIGURE hold_step_{key}_cells {steps[step]['cells']}")
        print(f"FIGURE hold_step_{key}_unneeded_cells {steps[step]['unneeded']}")
    for cause in UNNEEDED:
        print(f"FIGURE hold_none_{cause}_cells {unneeded[cause]['cells']}")
        print(f"FIGURE hold_none_{cause}_together_cells {unneeded[cause]['together']}")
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
