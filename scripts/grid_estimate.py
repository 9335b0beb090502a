#!/usr/bin/env python3
import argparse
import os
import re

os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np

VOLTS = 0.7                     # the kit's nominal supply
PEAK_MW = 60.0
MACRO_MW = 2.5
MACROS = 12
SCALE = 1.25
LIMIT_PCT = 3.0
BUMP_PITCH = 50.0
PAD = 16.0
MACRO_SIZE = (8.36, 33.6)
STEP = 1.08


def platform_resistance():
    """Ohms a square from the platform's per-length RC and the tech LEF's minimum widths, ohms a cut for vias."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    tech = open(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")).read()
    widths = {name: float(width) for name, width in re.findall(r"^LAYER (M\d)\s.*?^\s*WIDTH ([\d.]+)", tech, re.M | re.S)}
    sheet, cut = {}, {}
    for line in open(os.path.join(platform, "setRC.tcl")):
        match = re.match(r"set_layer_rc -layer (M\d) -resistance ([\d.eE+-]+)", line)
        if match:
            sheet[match.group(1)] = float(match.group(2)) * 1000 * widths[match.group(1)]
        match = re.match(r"set_layer_rc -via (V\d) -resistance ([\d.eE+-]+)", line)
        if match:
            cut[match.group(1)] = float(match.group(2)) * 1000
    # The kit gives M8 and M9 no resistance: take M7's, as sign-off does.
    sheet["M8"] = sheet["M9"] = sheet["M7"]
    return sheet, cut


def read_straps(path):
    straps = {}
    for line in open(path):
        match = re.match(r"add_pdn_stripe -grid core -layer (M[5-8]) (.*)", line)
        if match:
            options = dict(re.findall(r"-(\w+) ([\d.]+)", match.group(2)))
            straps.setdefault(match.group(1), []).append({key: float(value) for key, value in options.items()})
        match = re.search(r"add_pdn_stripe -grid core -layer M9 (.*)", line)
        if match:
            straps["M9"] = {key: float(value) for key, value in re.findall(r"-(\w+) ([\d.]+)", match.group(1)) if key != "offset"}
        match = re.match(r"add_pdn_stripe -grid macros -layer M5 (.*)", line)
        if match:
            straps["macro M5"] = {key: float(value) for key, value in re.findall(r"-(\w+) ([\d.]+)", match.group(1))}
    return straps


def read_outline(path):
    text = open(path).read()
    die = [float(value) for value in re.search(r"DIE_AREA\s*\??=\s*([\d. ]+)", text).group(1).split()]
    core = [float(value) for value in re.search(r"CORE_AREA\s*\??=\s*([\d. ]+)", text).group(1).split()]
    return die, core


def cuts(width_a, width_b, cut_width, pitch):
    return max(1, int((width_a - cut_width) / pitch) + 1) * max(1, int((width_b - cut_width) / pitch) + 1)


def solve(net, die, core, straps, sheet, cut, single_point=False):
    x0, y0, x1, y1 = core
    columns = int(round((x1 - x0) / STEP))
    rows = int(round((y1 - y0) / STEP))
    xs = x0 + (np.arange(columns) + 0.5) * STEP
    ys = y0 + (np.arange(rows) + 0.5) * STEP
    shift = 0 if net == "VDD" else 1            # second strap of each pair
    north_band = y1 - MACRO_SIZE[1] - 1.08

    # Layers 0 to 5: rails (M1 and M2), M5, M6, M7, M8, M9
    layers = 6
    count = layers * rows * columns

    def node(layer, row, column):
        return (layer * rows + row) * columns + column

    edges_from, edges_to, conductance = [], [], []

    def connect(a, b, g):
        keep = g > 0
        edges_from.append(np.ravel(a)[np.ravel(keep)])
        edges_to.append(np.ravel(b)[np.ravel(keep)])
        conductance.append(np.ravel(g)[np.ravel(keep)])

    grid_rows, grid_columns = np.meshgrid(np.arange(rows), np.arange(columns), indexing="ij")
    inside_macro = np.zeros((rows, columns), bool)
    macro_sites = []
    for slice_index in range(8):
        right = x0 + (slice_index + 1) * (x1 - x0) / 8
        macro_sites.append((right - MACRO_SIZE[0], y1 - MACRO_SIZE[1]))
    for slice_index in range(4):
        right = x0 + (slice_index + 1) * (x1 - x0) / 4
        macro_sites.append((right - MACRO_SIZE[0], y0))
    for mx, my in macro_sites:
        inside_macro |= (xs[None, :] >= mx) & (xs[None, :] <= mx + MACRO_SIZE[0]) & (ys[:, None] >= my) & (ys[:, None] <= my + MACRO_SIZE[1])

    # Rails: horizontal, a VDD and a VSS rail per 0.54 um row pair, absent over macros
    rail = 0.018 / (0.54 * sheet["M1"]) + 0.018 / (0.54 * sheet["M2"])
    g = np.where(inside_macro[:, :-1] | inside_macro[:, 1:], 0.0, rail)
    connect(node(0, grid_rows[:, :-1], grid_columns[:, :-1]), node(0, grid_rows[:, 1:], grid_columns[:, 1:]), g)

    # M5: vertical, smeared, half density in the north band
    m5 = straps["M5"][0]
    full = m5["width"] / (m5["pitch"] / len(straps["M5"]) * sheet["M5"])
    g = np.where(ys[:-1, None] >= north_band, full / 2, full) * np.ones((rows - 1, columns))
    macro_m5 = straps["macro M5"]["width"] / (straps["macro M5"]["pitch"] * sheet["M5"])
    g = np.where(inside_macro[:-1, :] & inside_macro[1:, :], macro_m5, g)
    connect(node(1, grid_rows[:-1, :], grid_columns[:-1, :]), node(1, grid_rows[1:, :], grid_columns[1:, :]), g)

    # M6: horizontal, smeared
    m6 = straps["M6"][0]
    g = np.full((rows, columns - 1), m6["width"] / (m6["pitch"] * sheet["M6"]))
    connect(node(2, grid_rows[:, :-1], grid_columns[:, :-1]), node(2, grid_rows[:, 1:], grid_columns[:, 1:]), g)

    # M7: discrete vertical straps, the second set stopping below the north band
    m7_columns = np.zeros((rows, columns))
    for index, strap in enumerate(straps["M7"]):
        centre = strap["offset"] + shift * (strap["width"] + strap["spacing"])
        while centre < x1 - x0:
            column = min(columns - 1, int(centre / STEP))
            reach = ys < (north_band if index == 1 else y1 + 1)
            m7_columns[reach, column] += strap["width"] / (STEP * sheet["M7"])
            centre += strap["pitch"]
    connect(node(3, grid_rows[:-1, :], grid_columns[:-1, :]), node(3, grid_rows[1:, :], grid_columns[1:, :]),
            np.minimum(m7_columns[:-1, :], m7_columns[1:, :]))

    # M8: horizontal, smeared
    m8 = straps["M8"][0]
    g = np.full((rows, columns - 1), m8["width"] / (m8["pitch"] * sheet["M8"]))
    connect(node(4, grid_rows[:, :-1], grid_columns[:, :-1]), node(4, grid_rows[:, 1:], grid_columns[:, 1:]), g)

    # M9: strap pairs beside each bump column, placed as in the grid script
    m9 = straps["M9"]
    m9_columns = np.zeros(columns, bool)
    bump_columns = [index * BUMP_PITCH for index in range(int(die[2] // BUMP_PITCH) + 1)]
    span = m9["number_of_straps"] * m9["pitch"] - m9["spacing"]
    m9_x = []
    for bump_x in bump_columns:
        centre = min(max(bump_x, x0 + span / 2 + 0.5), x1 - span / 2 - 0.5)
        for pair in range(int(m9["number_of_straps"])):
            strap_x = centre - span / 2 + m9["width"] / 2 + pair * m9["pitch"] + shift * (m9["width"] + m9["spacing"])
            m9_x.append((bump_x, strap_x))
            m9_columns[min(columns - 1, int((strap_x - x0) / STEP))] = True
    g = np.where(m9_columns[None, :], m9["width"] / (STEP * sheet["M9"]), 0.0) * np.ones((rows - 1, columns))
    connect(node(5, grid_rows[:-1, :], grid_columns[:-1, :]), node(5, grid_rows[1:, :], grid_columns[1:, :]), g)

    # VIAS: crossings per node area over the resistance of one crossing
    area = STEP * STEP
    stack = cut["V2"] + cut["V3"] + cut["V4"]                       # rail to M5, one cut a level
    g = np.where(inside_macro, 0.0, area / (0.54 * m5["pitch"] / len(straps["M5"])) / stack)
    g = np.where((ys[:, None] >= north_band) & ~inside_macro, g / 2, g)
    connect(node(0, grid_rows, grid_columns), node(1, grid_rows, grid_columns), g)
    g = np.where(inside_macro, area / (straps["macro M5"]["pitch"] * m6["pitch"]), area / (m5["pitch"] / len(straps["M5"]) * m6["pitch"])) / (cut["V5"] / 2)
    connect(node(1, grid_rows, grid_columns), node(2, grid_rows, grid_columns), g)
    v6 = cut["V6"] / cuts(m6["width"], straps["M7"][0]["width"], 0.032, 0.078)
    g = np.where(m7_columns > 0, STEP / m6["pitch"] / v6, 0.0)
    connect(node(2, grid_rows, grid_columns), node(3, grid_rows, grid_columns), g)
    v7 = cut["V7"] / cuts(straps["M7"][0]["width"], m8["width"], 0.032, 0.1)
    g = np.where(m7_columns > 0, STEP / m8["pitch"] / v7, 0.0)
    connect(node(3, grid_rows, grid_columns), node(4, grid_rows, grid_columns), g)
    v8 = cut["V8"] / cuts(m9["width"], m8["width"], 0.04, 0.114)
    g = np.where(m9_columns[None, :], STEP / m8["pitch"] / v8, 0.0) * np.ones((rows, columns))
    connect(node(4, grid_rows, grid_columns), node(5, grid_rows, grid_columns), g)

    # LOAD
    amps = np.zeros(count)
    logic = (PEAK_MW - MACROS * MACRO_MW) * SCALE / 1000 / VOLTS
    cells = ~inside_macro
    amps[node(0, grid_rows[cells], grid_columns[cells])] = logic / cells.sum()
    macro_amps = MACRO_MW * SCALE / 1000 / VOLTS
    for mx, my in macro_sites:
        over = (xs[None, :] >= mx) & (xs[None, :] <= mx + MACRO_SIZE[0]) & (ys[:, None] >= my) & (ys[:, None] <= my + MACRO_SIZE[1])
        amps[node(1, grid_rows[over], grid_columns[over])] += macro_amps / over.sum()

    # BUMPS: the M9 strap under the part of each pad on the die, or its centre only
    fixed = np.zeros(count, bool)
    for column_index, bump_x in enumerate(bump_columns):
        for row_index in range(int(die[3] // BUMP_PITCH) + 1):
            bump_y = row_index * BUMP_PITCH
            if (column_index + row_index) % 2 != shift:
                continue
            under = [strap_x for column_x, strap_x in m9_x if column_x == bump_x and abs(strap_x - bump_x) <= PAD / 2 and 0 <= strap_x <= die[2]]
            if single_point:
                under = sorted(under, key=lambda strap_x: abs(strap_x - bump_x))[:1]
            column = np.array([min(columns - 1, int((strap_x - x0) / STEP)) for strap_x in under], int)
            if single_point:
                rows_under = [int(np.argmin(np.abs(ys - bump_y)))]
            else:
                rows_under = np.flatnonzero(np.abs(ys - bump_y) <= PAD / 2)
            for row in rows_under:
                fixed[node(5, row, column)] = True

    # SOLVE by conjugate gradients on the free nodes
    first = np.concatenate(edges_from)
    second = np.concatenate(edges_to)
    g = np.concatenate(conductance)
    diagonal = np.bincount(first, g, count) + np.bincount(second, g, count)
    free = ~fixed & (diagonal > 0)

    def apply(volts):
        result = diagonal * volts - np.bincount(first, g * volts[second], count) - np.bincount(second, g * volts[first], count)
        result[~free] = 0.0
        return result

    drop = np.zeros(count)
    residual = np.where(free, amps, 0.0)
    precondition = np.where(free, 1.0 / np.where(diagonal > 0, diagonal, 1.0), 0.0)
    z = precondition * residual
    direction = z.copy()
    rz = residual @ z
    for _ in range(20000):
        product = apply(direction)
        alpha = rz / (direction @ product)
        drop += alpha * direction
        residual -= alpha * product
        if np.sqrt(residual @ residual) < 1e-12:
            break
        z = precondition * residual
        rz_next = residual @ z
        direction = z + rz_next / rz * direction
        rz = rz_next
    rails = drop[: rows * columns].reshape(rows, columns)
    rails = np.where(inside_macro, 0.0, rails)
    macros = drop[rows * columns: 2 * rows * columns].reshape(rows, columns)
    worst = np.unravel_index(np.argmax(rails), rails.shape)
    return {
        "amps": amps.sum(),
        "rail_mv": rails.max() * 1000,
        "macro_mv": np.where(inside_macro, macros, 0.0).max() * 1000,
        "where": (xs[worst[1]], ys[worst[0]]),
    }


def main():
    parser = argparse.ArgumentParser(description="Resistive estimate of the supply grid before placement.")
    parser.add_argument("pdn")
    parser.add_argument("config")
    arguments = parser.parse_args()
    sheet, cut = platform_resistance()
    straps = read_straps(arguments.pdn)
    die, core = read_outline(arguments.config)
    print(f"supply {VOLTS} V, load {PEAK_MW} mW x {SCALE}, limit {LIMIT_PCT}% = {VOLTS * LIMIT_PCT * 10:.1f} mV")
    print("ohms a square: " + ", ".join(f"{layer} {value:.3f}" for layer, value in sorted(sheet.items())))
    print(f"{'net':4} {'feed':14} {'amps':>7} {'rail mV':>8} {'rail %':>7} {'macro mV':>9}  worst rail at")
    for single_point in (False, True):
        for net in ("VDD", "VSS"):
            result = solve(net, die, core, straps, sheet, cut, single_point)
            feed = "pad centre" if single_point else "straps under pad"
            print(f"{net:4} {feed:14} {result['amps'] * 1000:7.1f} {result['rail_mv']:8.2f} "
                  f"{result['rail_mv'] / VOLTS / 10:7.2f} {result['macro_mv']:9.2f}  ({result['where'][0]:.1f}, {result['where'][1]:.1f}) um")


if __name__ == "__main__":
    main()
