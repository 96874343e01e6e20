#!/usr/bin/env python3
"""Static drop of the sca power grid from its five taps, per rail.

Run as: python3 scripts/grid_drop.py [--power MW]

The grid is solved as a resistor mesh with the sheet and via resistances
of the platform's tech LEF, and the load spread evenly over the core.
"""

import argparse
import os
import re
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy


def fail(message):
    print(f"grid_drop: FAIL ({message})")
    sys.exit(1)


# Core, rows and straps, in um, with the core's lower left corner at 0
CORE_WIDTH = 2633.28
CORE_HEIGHT = 1315.44
ROW_HEIGHT = 3.78
RAIL_WIDTH = 0.44
METAL5_WIDTH = 2.2
METAL5_PITCH = 37.8
TOP_WIDTH = 4.0
TOP_PITCH = 50.0

# The first net's straps sit at the offset and the second's half a pitch
# later, as pdngen lays out a two-net stripe.
OFFSETS = {"VSS": (12.5, 9.45), "VDD": (37.5, 9.45 + METAL5_PITCH / 2)}
TAPS = (0.1, 0.3, 0.5, 0.7, 0.9)

# SRAM strips as the macro stage places them: no rails and no Metal5 there,
# and the TopMetal1 straps feed the macros directly.
STRIPS = ((414.24, 718.20, 1824.48, CORE_HEIGHT), (1844.48, 612.36, 2218.42, CORE_HEIGHT))

# Cuts per via as pdngen builds them: a rail crossing stacks Via1 to Via4
# with 10 cuts each and TopVia1 with 4, a Metal5 strap crossing has 8.
RAIL_STACK = {"Via1": 10, "Via2": 10, "Via3": 10, "Via4": 10, "TopVia1": 4}
STRAP_VIA = {"TopVia1": 8}

VOLTAGE = 1.2
MEASURED_POWER = 128.0
POWER_FACTOR = 1.25
LIMIT = 0.02


def tech_resistances(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1", text, re.M | re.S):
        name, body = match.groups()
        sheet = re.search(r"RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)", body)
        cut = re.search(r"^\s*RESISTANCE\s+([\d.eE+-]+)\s*;", body, re.M)
        if sheet:
            layers[name] = float(sheet.group(1))
        elif cut and re.search(r"TYPE\s+CUT", body):
            layers[name] = float(cut.group(1))
    needed = ["Metal1", "Metal5", "TopMetal1", *RAIL_STACK, *STRAP_VIA]
    missing = [name for name in needed if name not in layers]
    if missing:
        fail(f"no resistance for {', '.join(missing)} in {path}")
    return layers


def inside_strips(x, y):
    return any(left <= x <= right and y >= bottom for left, bottom, right, _ in STRIPS)


def solve(rail, sheet, power):
    top_offset, metal5_offset = OFFSETS[rail]
    columns = numpy.arange(top_offset, CORE_WIDTH, TOP_PITCH)
    rows = numpy.arange(metal5_offset, CORE_HEIGHT, METAL5_PITCH)
    count = len(columns) * len(rows)

    # Three layers share one index per crossing: TopMetal1, Metal5, and the
    # rails of one Metal5 pitch lumped together.
    def node(layer, column, row):
        return layer * count + column * len(rows) + row

    rails_per_band = METAL5_PITCH / (2 * ROW_HEIGHT)
    stack = sum(sheet[via] / cuts for via, cuts in RAIL_STACK.items())
    strap_via = sum(sheet[via] / cuts for via, cuts in STRAP_VIA.items())
    resistors = []
    for i, x in enumerate(columns):
        for j, y in enumerate(rows):
            blocked = inside_strips(x, y)
            if j + 1 < len(rows):
                resistors.append((node(0, i, j), node(0, i, j + 1),
                                  sheet["TopMetal1"] * METAL5_PITCH / TOP_WIDTH, "TopMetal1 north-south"))
            if blocked:
                continue
            resistors.append((node(0, i, j), node(1, i, j), strap_via, "TopVia1 to Metal5"))
            resistors.append((node(0, i, j), node(2, i, j), stack / rails_per_band, "rail via stacks"))
            if i + 1 < len(columns) and not inside_strips(columns[i + 1], y):
                resistors.append((node(1, i, j), node(1, i + 1, j),
                                  sheet["Metal5"] * TOP_PITCH / METAL5_WIDTH, "Metal5 east-west"))
                resistors.append((node(2, i, j), node(2, i + 1, j),
                                  sheet["Metal1"] * TOP_PITCH / RAIL_WIDTH / rails_per_band, "Metal1 rails east-west"))

    # Load, even over the core: from the rails where there are rows, from
    # the TopMetal1 straps over the SRAMs
    current = power * 1e-3 / VOLTAGE
    density = current / (CORE_WIDTH * CORE_HEIGHT)
    load = numpy.zeros(3 * count)
    for i, x in enumerate(columns):
        for j, y in enumerate(rows):
            layer = 0 if inside_strips(x, y) else 2
            load[node(layer, i, j)] = density * TOP_PITCH * METAL5_PITCH
    load *= current / load.sum()

    taps = sorted({node(0, int(numpy.abs(columns - share * CORE_WIDTH).argmin()),
                        int(numpy.abs(rows - CORE_HEIGHT / 2).argmin())) for share in TAPS})
    if len(taps) != len(TAPS):
        fail(f"two taps of {rail} land on one node")

    conductance = numpy.zeros((3 * count, 3 * count))
    for a, b, resistance, _ in resistors:
        g = 1.0 / resistance
        conductance[a, a] += g
        conductance[b, b] += g
        conductance[a, b] -= g
        conductance[b, a] -= g
    used = numpy.flatnonzero(numpy.diag(conductance) > 0)
    free = numpy.setdiff1d(used, taps)
    if not numpy.isclose(load[free].sum() + load[taps].sum(), current):
        fail("load falls on nodes outside the grid")
    reduced = conductance[numpy.ix_(free, free)]

    drop = numpy.zeros(3 * count)
    drop[free] = numpy.linalg.solve(reduced, load[free])
    worst = int(numpy.argmax(drop))

    # Each resistor's share of the worst drop is R * i * i', with i' the
    # current that a unit load at the worst node alone draws through it.
    probe = numpy.zeros(3 * count)
    unit = numpy.zeros(3 * count)
    unit[worst] = 1.0
    probe[free] = numpy.linalg.solve(reduced, unit[free])
    shares = {}
    for a, b, resistance, kind in resistors:
        shares[kind] = shares.get(kind, 0.0) + (drop[a] - drop[b]) * (probe[a] - probe[b]) / resistance
    if not numpy.isclose(sum(shares.values()), drop[worst], rtol=1e-6):
        fail(f"shares of {rail} do not add up to its drop")

    # Along one rail from its stack to the cell midway between two straps
    rail_current = density * 2 * ROW_HEIGHT
    local = sheet["Metal1"] / RAIL_WIDTH * rail_current * (TOP_PITCH / 2) ** 2 / 2
    shares["Metal1 rail to the cell"] = local

    layer, index = divmod(worst, count)
    column, row = divmod(index, len(rows))
    place = (columns[column], rows[row])
    return drop[worst] + local, shares, place, [columns[(t % count) // len(rows)] for t in taps]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", type=float, default=MEASURED_POWER, help="workload power at typical in mW")
    parser.add_argument("--lef", help="tech LEF, by default the platform's")
    options = parser.parse_args()
    if options.lef is None:
        if not os.environ.get("FLOW_HOME"):
            fail("FLOW_HOME is not set")
        options.lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
    if options.power <= 0:
        fail("give a positive power")

    sheet = tech_resistances(options.lef)
    print("sheet (ohm/sq): " + ", ".join(f"{name} {sheet[name]}" for name in ("Metal1", "Metal5", "TopMetal1")))
    print("cut (ohm): " + ", ".join(f"{name} {sheet[name]}" for name in RAIL_STACK))

    power = POWER_FACTOR * options.power
    limit = LIMIT * VOLTAGE * 1e3
    worst_ratio = 0.0
    for rail in ("VDD", "VSS"):
        total, shares, place, taps = solve(rail, sheet, power)
        millivolts = total * 1e3
        worst_ratio = max(worst_ratio, millivolts / limit)
        print()
        print(f"{rail}: taps on the straps at x = {', '.join(f'{x:.1f}' for x in taps)} um")
        print(f"{rail}: {millivolts:.2f} mV at {power:.1f} mW ({100 * total / VOLTAGE:.2f}% of {VOLTAGE} V), "
              f"{millivolts / power:.4f} mV per mW, worst at x {place[0]:.1f} um, y {place[1]:.1f} um")
        for kind, value in sorted(shares.items(), key=lambda item: -item[1]):
            print(f"  {kind:26} {value * 1e3:7.2f} mV  {100 * value / total:5.1f}%")
        print(f"{rail}: the limit of {limit:.1f} mV holds up to {options.power * limit / millivolts:.0f} mW "
              f"of workload power")
    if worst_ratio > 1.0:
        fail(f"drop exceeds {100 * LIMIT:.1f}% at {POWER_FACTOR} times {options.power} mW")


if __name__ == "__main__":
    main()
