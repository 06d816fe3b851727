#!/usr/bin/env python3
"""Tie the register pairs of a flattened two-copy miter together.

Each flip-flop of the test copy that has a twin of the same name in the gold
copy is removed, its readers read the gold flip-flop, and an assertion that the
two next-state inputs are equal takes its place. Both copies thus start from one
arbitrary state, and the assertions show that each merged pair would have held
equal values. In the start-only form the test flip-flops stay, and their readers
see the gold values in the first cycle only.
"""

import argparse
import json
import re
import sys

PLAIN_FFS = ("$dff", "$ff")
OTHER_FFS = ("$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$aldff", "$adffe",
             "$dffsr", "$dffsre", "$dlatch", "$mem_v2", "$anyinit")


def binary(value):
    return format(value, "032b")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flat", help="yosys JSON of the flattened miter")
    parser.add_argument("output", help="yosys JSON to write")
    parser.add_argument("--top", default="ott_miter")
    parser.add_argument("--gold", default="gold.")
    parser.add_argument("--test", default="test.")
    parser.add_argument("--keep", action="append", default=[],
                        help="regular expression of test registers to leave apart")
    parser.add_argument("--start-only", metavar="SIGNAL",
                        help="one-bit signal that is low in the first cycle only")
    args = parser.parse_args()

    with open(args.flat) as handle:
        design = json.load(handle)
    module = design["modules"][args.top]
    cells = module["cells"]
    netnames = module["netnames"]
    keep = [re.compile(pattern) for pattern in args.keep]

    # flip-flop outputs
    ff_of_bit = {}
    for name, cell in cells.items():
        if cell["type"] in PLAIN_FFS:
            for index, bit in enumerate(cell["connections"]["Q"]):
                ff_of_bit[bit] = (name, index)
        elif cell["type"] in OTHER_FFS:
            sys.exit(f"share_state: {name} is a {cell['type']}, run memory_map and dffunmap first")

    # names of each bit
    names_of_bit = {}
    for net, entry in netnames.items():
        if net.startswith("$"):
            continue
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                names_of_bit.setdefault(bit, []).append((net, index))

    def label_of(bit):
        return max((net for net, _ in names_of_bit[bit]),
                   key=lambda net: (len(netnames[net]["bits"]), -len(net)))

    # test bits and their gold twins
    twin = {}
    kept = set()
    unmatched = []
    for bit, (cell_name, _) in ff_of_bit.items():
        names = [(net, index) for net, index in names_of_bit.get(bit, [])
                 if net.startswith(args.test)]
        if not names:
            continue
        if any(pattern.fullmatch(net) for net, _ in names for pattern in keep):
            kept.add(cell_name)
            continue
        found = None
        for net, index in names:
            gold_net = netnames.get(args.gold + net[len(args.test):])
            if gold_net and len(gold_net["bits"]) == len(netnames[net]["bits"]):
                gold_bit = gold_net["bits"][index]
                if gold_bit in ff_of_bit:
                    found = gold_bit
                    break
        if found is None:
            unmatched.append(names[0])
        else:
            twin[bit] = found
    if unmatched:
        sys.exit("share_state: no gold twin for "
                 + ", ".join(f"{net}[{index}]" for net, index in unmatched[:10]))
    split = kept & {ff_of_bit[bit][0] for bit in twin}
    if split:
        sys.exit("share_state: flip-flops both kept and merged: " + ", ".join(sorted(split)[:10]))

    next_bit = max(bit for entry in netnames.values() for bit in entry["bits"]
                   if isinstance(bit, int)) + 1

    # test bits grouped by flip-flop
    groups = {}
    for bit in twin:
        cell_name, _ = ff_of_bit[bit]
        group = groups.setdefault(cell_name, {"labels": [], "bits": []})
        group["bits"].append(bit)
        if label_of(bit) not in group["labels"]:
            group["labels"].append(label_of(bit))

    replace = {}
    if args.start_only:
        start = netnames.get(args.start_only)
        if start is None or len(start["bits"]) != 1:
            sys.exit(f"share_state: no one-bit signal {args.start_only}")

        # gold value in the first cycle, own value after it
        for cell_name, group in sorted(groups.items()):
            width = len(group["bits"])
            result = list(range(next_bit, next_bit + width))
            next_bit += width
            cells[f"$share$start${cell_name}"] = {
                "hide_name": 1,
                "type": "$mux",
                "parameters": {"WIDTH": binary(width)},
                "attributes": {"src": f"share_state start {' '.join(group['labels'])}"},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": [twin[bit] for bit in group["bits"]],
                                "B": list(group["bits"]),
                                "S": list(start["bits"]),
                                "Y": result},
            }
            replace.update(zip(group["bits"], result))
        skip = {f"$share$start${cell_name}" for cell_name in groups}
        swap_names = False
    else:
        # next-state checks in place of the merged test flip-flops
        for cell_name, group in sorted(groups.items()):
            test_d, gold_d = [], []
            for bit in group["bits"]:
                _, index = ff_of_bit[bit]
                gold_cell, gold_index = ff_of_bit[twin[bit]]
                test_d.append(cells[cell_name]["connections"]["D"][index])
                gold_d.append(cells[gold_cell]["connections"]["D"][gold_index])
            width = len(test_d)
            equal = next_bit
            next_bit += 1
            cells[f"$share$eq${cell_name}"] = {
                "hide_name": 1,
                "type": "$eq",
                "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(width),
                               "B_SIGNED": binary(0), "B_WIDTH": binary(width),
                               "Y_WIDTH": binary(1)},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": test_d, "B": gold_d, "Y": [equal]},
            }
            cells[f"$share$assert${cell_name}"] = {
                "hide_name": 1,
                "type": "$assert",
                "parameters": {},
                "attributes": {"src": f"share_state next {' '.join(group['labels'])}"},
                "port_directions": {"A": "input", "EN": "input"},
                "connections": {"A": [equal], "EN": ["1"]},
            }
        for cell_name in groups:
            del cells[cell_name]
        replace = dict(twin)
        skip = set()
        swap_names = True

    # rewire the readers
    def swap(bits):
        return [replace.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]

    for name, cell in cells.items():
        if name in skip:
            continue
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port, "input") != "output":
                cell["connections"][port] = swap(bits)
    if swap_names:
        for entry in netnames.values():
            entry["bits"] = swap(entry["bits"])
    for entry in module.get("ports", {}).values():
        if entry["direction"] == "output":
            entry["bits"] = swap(entry["bits"])

    with open(args.output, "w") as handle:
        json.dump(design, handle)

    action = "given the gold start" if args.start_only else "merged into their gold twins"
    print(f"share_state: {len(groups)} test flip-flops {action}, {len(kept)} kept apart")


if __name__ == "__main__":
    main()
