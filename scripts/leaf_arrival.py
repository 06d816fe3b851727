#!/usr/bin/env python3
"""Change of clock arrivals by leaf from the tree's placement estimate to extraction."""
import argparse
import math
import sys
from collections import defaultdict

STAGES = ("cts", "final")


def fail(text):
    sys.exit(f"FAIL leaf-arrival: {text}")


def read_table(path):
    header = {}
    flops = {}
    complete = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"no table {path} ({error.strerror})")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "end":
                complete = True
            elif fields[0] == "flop" and len(fields) == 11:
                name, master, clock, tree, leaf, driver = fields[1:7]
                try:
                    x, y, late, early = map(float, fields[7:11])
                except ValueError:
                    fail(f"{path}:{number}: {name} has no arrival or place ({' '.join(fields[7:11])})")
                if not all(math.isfinite(value) for value in (late, early)):
                    fail(f"{path}:{number}: {name} has no arrival")
                flops[name] = dict(master=master, clock=clock, tree=tree, leaf=leaf, driver=driver,
                                   x=x, y=y, late=late, early=early)
            elif fields[0] in ("mode", "corner", "stage", "database") and len(fields) == 2:
                header[fields[0]] = fields[1]
            elif fields[0] == "wires":
                header["wires"] = " ".join(fields[1:])
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if not complete:
        fail(f"{path} stops before its end line")
    if not flops:
        fail(f"{path} lists no flops")
    for key in ("mode", "corner", "stage", "database", "wires"):
        if key not in header:
            fail(f"{path} gives no {key}")
    if header["stage"] not in STAGES:
        fail(f"{path} is of stage {header['stage']}, not {' or '.join(STAGES)}")
    return header, flops


def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def mean(values):
    return sum(values) / len(values)


def near_pairs(leaves, centre, distance):
    """Leaf pairs on the same tree whose centres lie within distance (um)."""
    cells = defaultdict(list)
    for leaf in leaves:
        x, y = centre[leaf]
        cells[(int(x // distance), int(y // distance))].append(leaf)
    pairs = []
    for (column, row), members in cells.items():
        for other_column in (column - 1, column, column + 1):
            for other_row in (row - 1, row, row + 1):
                for first in members:
                    for second in cells.get((other_column, other_row), ()):
                        if first >= second:
                            continue
                        if math.dist(centre[first], centre[second]) <= distance:
                            pairs.append((first, second))
    return pairs


def compare(before, after, kind, distance, allowed, notes):
    """Leaf figures of one mode and corner for late or early arrivals."""
    names_before = set(before)
    names_after = set(after)
    only_before = sorted(names_before - names_after)
    only_after = sorted(names_after - names_before)
    if len(only_before) + len(only_after) > allowed:
        fail(f"the flop sets differ by {len(only_before)} names only after the tree "
             f"(first: {' '.join(only_before[:10])}) and {len(only_after)} only at the end "
             f"(first: {' '.join(only_after[:10])})")
    for name in only_before + only_after:
        notes.add(f"{name} is left out, it is in one database only")
    names = sorted(names_before & names_after)

    # leaves and trees after the tree is built
    members = defaultdict(list)
    for name in names:
        members[before[name]["leaf"]].append(name)
    tree_of = {}
    for leaf, flops in members.items():
        clocks = {before[name]["clock"] for name in flops} | {after[name]["clock"] for name in flops}
        if len(clocks) != 1:
            fail(f"leaf {leaf} is clocked by {' '.join(sorted(clocks))}")
        tree_of[leaf] = clocks.pop()
    physical = {}
    for leaf, flops in members.items():
        trees = {before[name]["tree"] for name in flops} | {after[name]["tree"] for name in flops}
        if len(trees) != 1:
            fail(f"leaf {leaf} hangs on the trees {' '.join(sorted(trees))}")
        physical[leaf] = trees.pop()
    centre = {leaf: (mean([before[name]["x"] for name in flops]), mean([before[name]["y"] for name in flops]))
              for leaf, flops in members.items()}

    arrival = {}
    spread = {}
    for stage, table in (("cts", before), ("final", after)):
        for leaf, flops in members.items():
            values = [table[name][kind] for name in flops]
            arrival[stage, leaf] = mean(values)
            spread[stage, leaf] = max(values) - min(values)
    tree_mean = {}
    for stage, table in (("cts", before), ("final", after)):
        for tree in set(tree_of.values()):
            tree_mean[stage, tree] = mean([table[name][kind] for name in names
                                           if tree_of[before[name]["leaf"]] == tree])

    shifts = {}
    for leaf, tree in tree_of.items():
        shifts[leaf] = ((arrival["final", leaf] - tree_mean["final", tree])
                        - (arrival["cts", leaf] - tree_mean["cts", tree]))

    changes = []
    by_tree = defaultdict(list)
    for leaf, tree in tree_of.items():
        by_tree[tree].append(leaf)
    for tree, leaves in by_tree.items():
        for first, second in near_pairs(leaves, centre, distance):
            change = ((arrival["final", second] - arrival["final", first])
                      - (arrival["cts", second] - arrival["cts", first]))
            changes.append((abs(change), change, first, second, math.dist(centre[first], centre[second]),
                            physical[first] == physical[second]))
    if not changes:
        fail(f"no two leaves lie within {distance} um on one tree")
    worst = max(changes)

    moved = sum(1 for name in names if after[name]["leaf"] != before[name]["leaf"])
    return dict(
        flops=len(names), leaves=len(members), trees=sorted(by_tree),
        physical=physical, tree_means={tree: (tree_mean["cts", tree], tree_mean["final", tree]) for tree in by_tree},
        shifts=shifts, changes=changes, worst=worst, members=members, arrival=arrival,
        spread_cts=[spread["cts", leaf] for leaf in members],
        spread_final=[spread["final", leaf] for leaf in members],
        widest=max(members, key=lambda leaf: spread["final", leaf]),
        spread=spread, moved=moved)


def summary(values):
    return (percentile(values, 0.5), percentile(values, 0.9), percentile(values, 0.99), max(values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="tables written by leaf_arrival.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--distance", type=float, default=30.0, help="pair distance, centre to centre (um)")
    parser.add_argument("--allowed", type=int, default=5, help="flops allowed in one table only")
    arguments = parser.parse_args()

    runs = defaultdict(dict)
    headers = {}
    for path in arguments.tables:
        header, flops = read_table(path)
        key = (header["mode"], header["corner"])
        if header["stage"] in runs[key]:
            fail(f"two tables of {header['stage']} for {key[0]} {key[1]}")
        runs[key][header["stage"]] = flops
        headers[key + (header["stage"],)] = header
    for key, stages in runs.items():
        for stage in STAGES:
            if stage not in stages:
                fail(f"no {stage} table for {key[0]} {key[1]}")

    order = sorted(runs, key=lambda key: (key[0], ["slow", "typical", "fast"].index(key[1])))
    notes = set()
    results = {}
    for key in order:
        for kind in ("late", "early"):
            results[key + (kind,)] = compare(runs[key]["cts"], runs[key]["final"], kind,
                                             arguments.distance, arguments.allowed, notes)

    lines = []
    first = order[0]
    lines.append("Clock arrival by leaf, placement estimate after the tree against extraction")
    lines.append("")
    lines.append(f"after the tree: {headers[first + ('cts',)]['database']}, {headers[first + ('cts',)]['wires']}")
    lines.append(f"at the end:     {headers[first + ('final',)]['database']}, {headers[first + ('final',)]['wires']}")
    lines.append("Leaves are the CLK nets after the tree. Arrivals are of the rising clock edge,")
    lines.append("with the SDC's derates. Pairs are leaves of one tree within "
                 f"{arguments.distance:g} um, centre to centre.")
    lines.append("Pair change is |d(arr_B - arr_A)| from estimate to extraction, leaf shift is the")
    lines.append("change of a leaf's mean arrival less its tree's mean. Figures in ps.")

    for kind in ("late", "early"):
        lines.append("")
        lines.append(f"{kind} arrivals ({'max' if kind == 'late' else 'min'})")
        lines.append(f"{'mode':6} {'corner':8} {'flops':>6} {'leaves':>6} {'pairs':>6}"
                     f" | {'pair change: median':>19} {'p90':>6} {'p99':>6} {'max':>6}"
                     f" | {'leaf shift: p90':>15} {'max':>6}"
                     f" | {'spread est: median':>18} {'max':>6} | {'spread ext: median':>18} {'max':>6}")
        for key in order:
            result = results[key + (kind,)]
            pair = summary([change[0] for change in result["changes"]])
            shift = [abs(value) for value in result["shifts"].values()]
            before = summary(result["spread_cts"])
            after = summary(result["spread_final"])
            lines.append(f"{key[0]:6} {key[1]:8} {result['flops']:6} {result['leaves']:6} {len(result['changes']):6}"
                         f" | {pair[0]:19.2f} {pair[1]:6.2f} {pair[2]:6.2f} {pair[3]:6.2f}"
                         f" | {percentile(shift, 0.9):15.2f} {max(shift):6.2f}"
                         f" | {before[0]:18.2f} {before[3]:6.2f} | {after[0]:18.2f} {after[3]:6.2f}")
            if all(change[5] for change in result["changes"]):
                continue
            for label, same in (("same tree", True), ("across trees", False)):
                subset = [change[0] for change in result["changes"] if change[5] == same]
                pair = summary(subset)
                lines.append(f"{'':6} {label:>22} {len(subset):6}"
                             f" | {pair[0]:19.2f} {pair[1]:6.2f} {pair[2]:6.2f} {pair[3]:6.2f} |")

    lines.append("")
    lines.append("Tree means (late, ps), estimate and extraction")
    for key in order:
        result = results[key + ("late",)]
        parts = [f"{tree} {cts:.1f} -> {final:.1f}" for tree, (cts, final) in sorted(result["tree_means"].items())]
        lines.append(f"  {key[0]:6} {key[1]:8} " + ", ".join(parts))

    lines.append("")
    lines.append("Largest pair change (late), leaf A and leaf B with their mean arrivals")
    for key in order:
        result = results[key + ("late",)]
        size, change, leaf_a, leaf_b, distance, same = result["worst"]
        arrival = result["arrival"]
        lines.append(f"  {key[0]} {key[1]}: d = {change:+.2f} ps over {distance:.1f} um")
        for label, leaf in (("A", leaf_a), ("B", leaf_b)):
            flop = result["members"][leaf][0]
            lines.append(f"    {label} {leaf} ({result['physical'][leaf]} tree, {len(result['members'][leaf])} flops, e.g. {flop}):"
                         f" {arrival['cts', leaf]:.2f} -> {arrival['final', leaf]:.2f}")

    lines.append("")
    lines.append("Widest leaf at the end (late)")
    for key in order:
        result = results[key + ("late",)]
        leaf = result["widest"]
        lines.append(f"  {key[0]} {key[1]}: {leaf}, {len(result['members'][leaf])} flops,"
                     f" spread {result['spread']['cts', leaf]:.2f} -> {result['spread']['final', leaf]:.2f} ps")

    moved = {results[key + ("late",)]["moved"] for key in order}
    lines.append("")
    lines.append(f"Flops on another CLK net at the end than after the tree: {', '.join(map(str, sorted(moved)))}")
    drivers = defaultdict(int)
    table = runs[first]["cts"]
    for leaf in {flop["leaf"] for flop in table.values()}:
        master = next(flop["driver"] for flop in table.values() if flop["leaf"] == leaf)
        drivers[master.split("_ASAP7")[0]] += 1
    lines.append("Leaf drivers after the tree: " + ", ".join(f"{master} {count}" for master, count in sorted(drivers.items())))
    for note in sorted(notes):
        lines.append(f"Note: {note}")

    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
