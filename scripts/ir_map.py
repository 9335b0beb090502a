#!/usr/bin/env python3
import argparse
import csv
import json
import os
import sys
import tomllib

BUMP_PITCH = 50.0                  # um, from the die's lower-left corner
PAD = 16.0                         # um square
BIN = 5.0                          # um
SCALE = 4.0                        # pixels per um
WORST_ROWS = 10
RAILS = ("VDD", "VSS")
RAMP = [(0.0, (48, 18, 59)), (0.25, (50, 124, 201)), (0.5, (36, 196, 152)), (0.75, (236, 208, 45)), (1.0, (203, 42, 4))]


class InputError(Exception):
    pass


def read_voltages(path, rail, supply):
    if not os.path.exists(path):
        raise InputError(f"{path} does not exist")
    points = []
    with open(path) as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drop = supply - voltage if rail == "VDD" else voltage
            points.append({"instance": row["Instance"].replace("\\", ""), "layer": row["Layer"],
                           "x": float(row["X location"]), "y": float(row["Y location"]),
                           "voltage": voltage, "drop": drop})
    if not points:
        raise InputError(f"{path} has no nodes")

    # The file holds node voltages only, so the supply is checked against
    # them. A node above VDD or below ground, or a least drop beyond 1%, means
    # that the analysis ran at another supply.
    least = min(point["drop"] for point in points)
    if least < -1e-6:
        raise InputError(f"{rail} has a node {-least * 1000:.1f} mV beyond the {supply:.2f} V supply")
    if least > 0.01 * supply:
        raise InputError(f"every {rail} node is at least {least * 1000:.1f} mV from the rail, so {path} was not made at {supply:.2f} V")
    return points


def read_log_supply(path):
    if not os.path.exists(path):
        return None
    for line in open(path):
        if line.startswith("Supply voltage"):
            return float(line.split(":")[1].split()[0])
    return None


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return "#%02x%02x%02x" % tuple(round(a + (b - a) * weight) for a, b in zip(first, second))
    return "#%02x%02x%02x" % RAMP[-1][1]


def bins(points):
    worst = {}
    for point in points:
        key = (int(point["x"] // BIN), int(point["y"] // BIN))
        if key not in worst or point["drop"] > worst[key]["drop"]:
            worst[key] = point
    return worst


def bumps(width, height):
    sites = []
    for column in range(int(width // BUMP_PITCH) + 1):
        for row in range(int(height // BUMP_PITCH) + 1):
            sites.append((column * BUMP_PITCH, row * BUMP_PITCH, "VDD" if (column + row) % 2 == 0 else "VSS"))
    return sites


def draw(rails, width, height, supply, limit_pct, caption, path):
    scale_mv = max(max(point["drop"] for point in points) for points in rails.values()) * 1000
    scale_mv = 5 * (int(scale_mv / 5) + 1)
    panel = height * SCALE
    left, top, gap, bar = 40, 60, 50, 110
    total_width = left + width * SCALE + bar + 60
    total_height = top + len(rails) * (panel + gap)
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{total_width:.0f}" height="{total_height:.0f}" '
           f'font-family="sans-serif" font-size="13">',
           '<!-- Written by scripts/ir_map.py (make ir-map) from the static IR voltages and the report of a '
           'sign-off run; not edited by hand. -->',
           f'<rect width="100%" height="100%" fill="white"/>',
           f'<text x="{left}" y="22" font-size="15">Static IR drop at the peak workload, estimate</text>',
           f'<text x="{left}" y="42">{caption}. Grey squares hold no cell.</text>']

    for index, (rail, points) in enumerate(rails.items()):
        origin_y = top + index * (panel + gap) + 18
        worst = max(points, key=lambda point: point["drop"])

        def sx(x):
            return left + x * SCALE

        def sy(y):
            return origin_y + panel - y * SCALE

        out.append(f'<text x="{left}" y="{origin_y - 6:.0f}">{rail}: worst {worst["drop"] * 1000:.1f} mV '
                   f'({worst["drop"] / supply * 100:.2f}% of {supply:.2f} V) at ({worst["x"]:.1f}, {worst["y"]:.1f}) um, '
                   f'{worst["instance"]}</text>')
        out.append(f'<rect x="{sx(0)}" y="{sy(height):.1f}" width="{width * SCALE:.1f}" height="{panel:.1f}" fill="#dddddd"/>')
        for (column, row), point in sorted(bins(points).items()):
            x0, y0 = column * BIN, row * BIN
            x1, y1 = min(x0 + BIN, width), min(y0 + BIN, height)
            out.append(f'<rect x="{sx(x0):.1f}" y="{sy(y1):.1f}" width="{(x1 - x0) * SCALE:.1f}" '
                       f'height="{(y1 - y0) * SCALE:.1f}" fill="{colour(point["drop"] * 1000 / scale_mv)}"/>')

        # BUMPS
        # Each pad is outlined as far as it lies on the die, the rail's own
        # pads wide and the other rail's thin. The outline is made of filled
        # strips, which every SVG renderer draws.
        for x, y, net in bumps(width, height):
            line = 2.5 if net == rail else 1.0
            x0, x1 = sx(max(x - PAD / 2, 0)), sx(min(x + PAD / 2, width))
            y0, y1 = sy(min(y + PAD / 2, height)), sy(max(y - PAD / 2, 0))
            for strip in ((x0, y0, x1 - x0, line), (x0, y1 - line, x1 - x0, line),
                          (x0, y0, line, y1 - y0), (x1 - line, y0, line, y1 - y0)):
                out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="white"/>' % strip)
            out.append(f'<text x="{(x0 + x1) / 2:.1f}" y="{(y0 + y1) / 2 + 4:.1f}" fill="white" text-anchor="middle" '
                       f'font-size="11">{net}</text>')
        out.append(f'<path d="M{sx(worst["x"]) - 7:.1f},{sy(worst["y"]):.1f} h14 M{sx(worst["x"]):.1f},'
                   f'{sy(worst["y"]) - 7:.1f} v14" stroke="black" stroke-width="2.5"/>')
        out.append(f'<rect x="{sx(0)}" y="{sy(height):.1f}" width="{width * SCALE:.1f}" height="{panel:.1f}" '
                   f'fill="none" stroke="black"/>')

    # SCALE
    bar_x = left + width * SCALE + 30
    bar_top, bar_height = top + 18, total_height - top - gap - 18
    steps = 50
    for step in range(steps):
        fraction = 1 - (step + 0.5) / steps
        out.append(f'<rect x="{bar_x}" y="{bar_top + step * bar_height / steps:.1f}" width="20" '
                   f'height="{bar_height / steps + 0.5:.1f}" fill="{colour(fraction)}"/>')
    for tick in range(0, scale_mv + 1, 5):
        y = bar_top + bar_height * (1 - tick / scale_mv)
        out.append(f'<text x="{bar_x + 26}" y="{y + 4:.1f}">{tick} mV</text>')
    limit_mv = limit_pct / 100 * supply * 1000
    if limit_mv <= scale_mv:
        y = bar_top + bar_height * (1 - limit_mv / scale_mv)
        out.append(f'<path d="M{bar_x - 4},{y:.1f} h28" stroke="black" stroke-width="2"/>')
        out.append(f'<text x="{bar_x + 26}" y="{y + 4:.1f}">limit {limit_pct}%</text>')
    out.append("</svg>")
    with open(path, "w") as file:
        file.write("\n".join(out) + "\n")


def worst_points(points):
    ranked = sorted(bins(points).values(), key=lambda point: -point["drop"])
    return ranked[:WORST_ROWS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--supply", type=float, required=True, help="V, the platform's typical supply")
    parser.add_argument("--output", required=True, help="folder for ir_map.svg and ir_worst.csv")
    args = parser.parse_args()

    try:
        if not os.path.exists(args.report):
            raise InputError(f"{args.report} does not exist")
        figures = json.load(open(args.report)).get("figures", {})
        missing = [name for name in ("macro_power_mw", "power_mw", "die_width_um", "die_height_um") if name not in figures]
        if missing:
            raise InputError(f"{args.report} has no {', '.join(missing)}")
        limit_pct = tomllib.load(open(args.limits, "rb"))["limits"]["ir_drop_pct"]
        rails = {}
        for rail in RAILS:
            logged = read_log_supply(os.path.join(args.voltages, f"{rail}.log"))
            if rail == "VDD" and logged is not None and abs(logged - args.supply) > 1e-6:
                raise InputError(f"the analysis ran VDD at {logged} V, the platform's supply is {args.supply} V")
            rails[rail] = read_voltages(os.path.join(args.voltages, f"{rail}.voltage.csv"), rail, args.supply)
    except (InputError, KeyError, ValueError) as error:
        print(f"FAIL IR map: {error}")
        return 1

    macro_mw = figures["macro_power_mw"]
    total_mw = figures["power_mw"]
    caption = (f"Register files at {macro_mw:.1f} mW of {total_mw:.1f} mW in all (sign-off's macro_power_mw), "
               f"{args.supply:.2f} V supply, bumps every {BUMP_PITCH:.0f} um with VDD at the lower-left corner")
    os.makedirs(args.output, exist_ok=True)
    draw(rails, figures["die_width_um"], figures["die_height_um"], args.supply, limit_pct, caption,
         os.path.join(args.output, "ir_map.svg"))

    # WORST POINTS
    # One point per 5 um square, so that a row of cells on one rail segment
    # does not fill the table.
    header = ["rail", "rank", "instance", "layer", "x_um", "y_um", "voltage_v", "drop_mv", "drop_pct"]
    rows = []
    for rail, points in rails.items():
        for rank, point in enumerate(worst_points(points), 1):
            rows.append([rail, rank, point["instance"], point["layer"], f"{point['x']:.3f}", f"{point['y']:.3f}",
                         f"{point['voltage']:.6f}", f"{point['drop'] * 1000:.2f}", f"{point['drop'] / args.supply * 100:.3f}"])
    with open(os.path.join(args.output, "ir_worst.csv"), "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(header)
        writer.writerows(rows)

    print(f"Estimate: {caption}.")
    print(f"{'rail':4} {'rank':>4}  {'instance':44} {'layer':5} {'x um':>8} {'y um':>8} {'drop mV':>8} {'% of VDD':>8}")
    for row in rows:
        print(f"{row[0]:4} {row[1]:>4}  {row[2]:44} {row[3]:5} {row[4]:>8} {row[5]:>8} {row[7]:>8} {row[8]:>8}")
    for rail, points in rails.items():
        worst = max(points, key=lambda point: point["drop"])
        print(f"{rail}: {len(points)} nodes, worst {worst['drop'] * 1000:.2f} mV, "
              f"{worst['drop'] / args.supply * 100:.2f}% against the limit of {limit_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
