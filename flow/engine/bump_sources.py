#!/usr/bin/env python3
"""Write the engine's bump feed points for static IR-drop analysis as a [power] table."""

import argparse
import math
import re
import sys


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_straps(path, layer):
    """Die box and the straps of each supply net on one layer, in microns."""
    units = None
    die = None
    straps = {}
    net = None
    in_special = False
    stripe = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"^\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                found = stripe.search(line)
                if found and found.group(1) == layer:
                    width = float(found.group(2))
                    x1, y1 = float(found.group(3)), float(found.group(4))
                    x2 = x1 if found.group(5) == "*" else float(found.group(5))
                    y2 = y1 if found.group(6) == "*" else float(found.group(6))
                    straps.setdefault(net, []).append((x1, y1, x2, y2, width))
    if units is None or die is None:
        sys.exit(f"{path}: no units or die area")
    scale = 1.0 / units
    die = [value * scale for value in die]
    straps = {name: [tuple(value * scale for value in strap) for strap in shapes] for name, shapes in straps.items()}
    return die, straps


def bump_sites(die, pitch, size, shift=0.0):
    """Bump centres on a grid centred on the die, with whole footprints inside it."""
    width, height = die[2] - die[0], die[3] - die[1]
    columns = int(math.floor((width - size - 2 * abs(shift)) / pitch)) + 1
    rows = int(math.floor((height - size) / pitch)) + 1
    if columns < 1 or rows < 1:
        sys.exit("the die is smaller than one bump")
    x0 = die[0] + (width - (columns - 1) * pitch) / 2 + shift
    y0 = die[1] + (height - (rows - 1) * pitch) / 2
    for row in range(rows):
        for column in range(columns):
            yield column, row, x0 + column * pitch, y0 + row * pitch


def net_of(column, row):
    return "VDD" if (column + row) % 2 == 0 else "VSS"


def best_shift(die, pitch, size, straps, strap_pitch):
    """Shift of the bump array, within one strap pitch, that puts the most straps of its own net under the
    worst-fed bump; the chip's bump array and the block's straps are assumed to be aligned so."""
    best = (-1, 0.0)
    steps = 40
    for step in range(steps + 1):
        shift = strap_pitch * (step / steps - 0.5)
        fewest = min(len(feed_points(straps[net_of(column, row)], x, y, size, 1))
                     for column, row, x, y in bump_sites(die, pitch, size, shift))
        if fewest > best[0] or (fewest == best[0] and abs(shift) < abs(best[1])):
            best = (fewest, shift)
    return best[1]


def feed_points(straps, x, y, size, points_per_strap):
    """Points on the vertical straps that lie under the footprint, spread along it."""
    half = size / 2
    step = size / points_per_strap
    points = []
    for x1, y1, x2, y2, width in straps:
        if x1 != x2:
            continue
        if abs(x1 - x) > half - width / 2:
            continue
        for index in range(points_per_strap):
            point_y = y - half + step * (index + 0.5)
            if min(y1, y2) <= point_y <= max(y1, y2):
                points.append((x1, point_y))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--points", type=int, default=4, help="feed points along each strap under a bump")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    pitch = float(settings["BUMP_PITCH"])
    size = float(settings["BUMP_SIZE"])
    die, straps = read_straps(arguments.def_file, arguments.layer)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"{arguments.def_file}: no {arguments.layer} straps on {net}")

    # VDD and VSS bumps alternate in both directions
    strap_pitch = float(settings["TOP_STRAP_PITCH"])
    shift = best_shift(die, pitch, size, straps, strap_pitch)
    sources = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    for column, row, x, y in bump_sites(die, pitch, size, shift):
        net = net_of(column, row)
        points = feed_points(straps[net], x, y, size, arguments.points)
        if not points:
            sys.exit(f"bump at {x:.3f} {y:.3f} has no {net} strap under it")
        sources[net] += points
        bumps[net] += 1

    print(f"# generated by flow/engine/bump_sources.py from the engine floorplan ({die[2] - die[0]:.3f} x "
          f"{die[3] - die[1]:.3f} um): {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps at a {pitch:g} um pitch, "
          f"{size:g} um pads, array moved {shift:+.2f} um in x")
    print("[power]")
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for x, y in sources[net]:
            print(f'  ["{arguments.layer}", {x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main()
