#!/usr/bin/env python3
"""Picture of the static drop from node voltages (sign-off's ir check or make ir-probe), VDD above VSS."""
import argparse
import csv
import subprocess
import sys

SUPPLY_VOLTS = {"VDD": 0.7, "VSS": 0.0}


def read_drops(path, net):
    drops = []
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream)
        expected = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
        if rows.fieldnames is None or not expected <= set(rows.fieldnames):
            raise SystemExit(f"{path}: header {rows.fieldnames} is not the probe's")
        for row in rows:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise SystemExit(f"{path}: line {rows.line_num} is not a node voltage: {row}")
            drops.append((x, y, abs(SUPPLY_VOLTS[net] - volts)))
    if not drops:
        raise SystemExit(f"{path}: no node voltages")
    return drops


# blue at no drop, through green and yellow, to red at the limit and beyond
def colour(fraction):
    stops = [(0.0, (30, 60, 160)), (0.33, (40, 170, 90)), (0.66, (240, 210, 40)), (1.0, (200, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vdd", help="VDD node voltages (CSV)")
    parser.add_argument("vss", help="VSS node voltages (CSV)")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--floorplan", required=True, help="the flow's niu_floorplan.txt, for the die")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--bin-um", type=float, default=1.5)
    parser.add_argument("--scale", type=int, default=3)
    options = parser.parse_args()

    die = None
    with open(options.floorplan) as stream:
        for line in stream:
            if line.startswith("die area"):
                die = line.split()[2:]
    if die is None or len(die) != 4:
        raise SystemExit(f"{options.floorplan}: no die area line")
    options.width_um, options.height_um = float(die[2]), float(die[3])

    limit_volts = options.limit_pct / 100 * SUPPLY_VOLTS["VDD"]
    columns = int(options.width_um / options.bin_um) + 1
    rows = int(options.height_um / options.bin_um) + 1
    gap = 4
    pixels = [[(255, 255, 255)] * columns for _ in range(2 * rows + gap)]
    for band, net in enumerate(("VDD", "VSS")):
        worst = {}
        drops = read_drops(options.vdd if net == "VDD" else options.vss, net)
        for x, y, drop in drops:
            if not (0 <= x <= options.width_um and 0 <= y <= options.height_um):
                raise SystemExit(f"{net} node at {x}, {y} lies outside the die")
            key = (int(x / options.bin_um), int(y / options.bin_um))
            worst[key] = max(worst.get(key, 0.0), drop)
        top = band * (rows + gap)
        for (column, row), drop in worst.items():
            pixels[top + rows - 1 - row][column] = colour(drop / limit_volts)
        peak = max(drop for _, _, drop in drops)
        print(f"{net}: {len(drops)} nodes, worst drop {peak * 1e3:.1f} mV "
              f"({peak / SUPPLY_VOLTS['VDD'] * 100:.2f}% of {SUPPLY_VOLTS['VDD']} V)")

    header = f"P6 {columns} {len(pixels)} 255\n".encode()
    body = bytes(value for line in pixels for pixel in line for value in pixel)
    subprocess.run(["convert", "ppm:-", "-scale", f"{options.scale * 100}%", options.image],
                   input=header + body, check=True)


if __name__ == "__main__":
    sys.exit(main())
