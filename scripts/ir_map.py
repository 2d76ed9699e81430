#!/usr/bin/env python3
"""Static IR-drop maps of one sign-off run, one picture for each supply net."""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

from check_floorplan import box_of, read_masters

SUPPLY_VOLTS = 0.7
GROUND_NETS = ("VSS", "GND")
BIN_UM = 1.0
PIXELS_PER_BIN = 4
AXIS_STEP_UM = 50.0
EMPTY_BIN = (230, 230, 230)

# Drawing margins in pixels
LEFT = 70
TOP = 74
BOTTOM = 56
BAR_GAP = 28
BAR_WIDTH = 22
RIGHT = 110

# Colour scale from no drop (dark blue) to the top of the scale (dark red)
SCALE = np.array([
    [0.00, 48, 18, 59],
    [0.15, 65, 105, 225],
    [0.35, 30, 190, 200],
    [0.55, 120, 225, 70],
    [0.75, 250, 200, 40],
    [0.90, 240, 90, 20],
    [1.00, 122, 4, 3],
])

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


class InputError(Exception):
    pass


def read_voltages(path):
    """Instance, x and y in um, and voltage of every supply pin in a solver's voltage table."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path} is empty")
    with open(path, newline="") as table:
        text = table.read()
    if not text.endswith("\n"):
        raise InputError(f"{path} is cut off in its last line")

    rows = csv.reader(text.splitlines())
    header = next(rows)
    columns = {name.split()[0].lower(): index for index, name in enumerate(header) if name.strip()}
    missing = [name for name in ("instance", "x", "y", "voltage") if name not in columns]
    if missing:
        raise InputError(f"{path} has no column {', '.join(missing)} in its header '{','.join(header)}'")

    names, xs, ys, volts = [], [], [], []
    for line, row in enumerate(rows, start=2):
        if len(row) != len(header):
            raise InputError(f"{path} line {line}: {len(row)} fields where the header has {len(header)}")
        try:
            xs.append(float(row[columns["x"]]))
            ys.append(float(row[columns["y"]]))
            volts.append(float(row[columns["voltage"]]))
        except ValueError:
            raise InputError(f"{path} line {line}: '{','.join(row)}' does not hold numbers") from None
        names.append(row[columns["instance"]])
    if not names:
        raise InputError(f"{path} holds no pins")
    voltage = np.array(volts)
    if not np.all(np.isfinite(voltage)):
        raise InputError(f"{path} holds a voltage that is not a number")
    return names, np.array(xs), np.array(ys), voltage


def read_run(path, def_file):
    """Figures of a sign-off run, after checking that it read this DEF."""
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}") from None
    digest = hashlib.sha256()
    with open(def_file, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in report.get("inputs", {}).values():
        raise InputError(f"the run of {path} did not read {def_file}")
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "ir_drop_mv") if name not in figures]
    if missing:
        raise InputError(f"{path} gives no {', '.join(missing)}")
    return figures


def read_outline(path, sizes, classes):
    """Die box and the box of every block macro, in um."""
    blocks = {master for master, kind in classes.items() if kind.startswith("BLOCK")}
    dbu = None
    die = None
    macros = []
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                words = line.split()
                if len(words) < 3 or words[2] not in blocks:
                    continue
                match = COMPONENT.match(line)
                if not match:
                    raise InputError(f"{path}: macro {words[1]} has no placement on its line")
                name, master, x, y, orient = match.groups()
                box = box_of({"master": master, "x": float(x), "y": float(y), "orient": orient}, sizes, dbu)
                macros.append((name, tuple(value / dbu for value in box)))
    if dbu is None or die is None or len(die) < 4:
        raise InputError(f"{path} gives no units or die area")
    return tuple(value / dbu for value in die[:4]), macros


def drop_of(net, volts, supply):
    """Drop in mV of each pin: below the supply on a power net, above zero on a ground net."""
    drop = volts if net in GROUND_NETS else supply - volts
    return 1000.0 * drop


def nice_step(top):
    raw = top / 5.0
    power = 10.0 ** math.floor(math.log10(raw))
    for factor in (1.0, 2.0, 2.5, 5.0, 10.0):
        if raw <= factor * power:
            return factor * power
    return 10.0 * power


def colours(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    return np.stack([np.interp(fraction, SCALE[:, 0], SCALE[:, channel]) for channel in (1, 2, 3)], axis=-1)


def write_ppm(path, image):
    with open(path, "wb") as out:
        out.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
        out.write(image.astype(np.uint8).tobytes())


def draw_map(path, die, macros, xs, ys, drop, worst, title, subtitle, top_mv):
    """One picture: the largest drop in each bin, macro outlines, the worst pin and a scale in mV."""
    columns = int(math.ceil((die[2] - die[0]) / BIN_UM))
    rows = int(math.ceil((die[3] - die[1]) / BIN_UM))

    # Largest drop in each bin
    grid = np.full(rows * columns, -np.inf)
    column = np.clip(((xs - die[0]) / BIN_UM).astype(int), 0, columns - 1)
    row = np.clip(((ys - die[1]) / BIN_UM).astype(int), 0, rows - 1)
    np.maximum.at(grid, row * columns + column, drop)
    grid = grid.reshape(rows, columns)[::-1]
    tiles = np.where(np.isfinite(grid)[..., None], colours(grid / top_mv), EMPTY_BIN)
    tiles = tiles.repeat(PIXELS_PER_BIN, axis=0).repeat(PIXELS_PER_BIN, axis=1)

    # Canvas with the map and the scale bar
    map_width, map_height = tiles.shape[1], tiles.shape[0]
    bar_left = LEFT + map_width + BAR_GAP
    image = np.full((TOP + map_height + BOTTOM, bar_left + BAR_WIDTH + RIGHT, 3), 255.0)
    image[TOP:TOP + map_height, LEFT:LEFT + map_width] = tiles
    ramp = colours(np.linspace(1.0, 0.0, map_height))
    image[TOP:TOP + map_height, bar_left:bar_left + BAR_WIDTH] = ramp[:, None, :]

    def to_pixels(x, y):
        scale = PIXELS_PER_BIN / BIN_UM
        return LEFT + (x - die[0]) * scale, TOP + map_height - (y - die[1]) * scale

    # Outlines, worst pin, axes and labels
    commands = ["font DejaVu-Sans", "stroke-antialias 1", "text-antialias 1"]
    commands.append("fill none stroke black stroke-width 1")
    commands.append(f"rectangle {LEFT},{TOP} {LEFT + map_width},{TOP + map_height}")
    commands.append(f"rectangle {bar_left},{TOP} {bar_left + BAR_WIDTH},{TOP + map_height}")
    commands.append("stroke-width 2")
    for _, box in macros:
        left, bottom = to_pixels(box[0], box[1])
        right, upper = to_pixels(box[2], box[3])
        commands.append(f"rectangle {left:.1f},{upper:.1f} {right:.1f},{bottom:.1f}")
    worst_x, worst_y = to_pixels(xs[worst], ys[worst])
    for colour, width in (("white", 5), ("black", 2)):
        commands.append(f"stroke {colour} stroke-width {width}")
        commands.append(f"circle {worst_x:.1f},{worst_y:.1f} {worst_x + 10:.1f},{worst_y:.1f}")
        for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            commands.append(f"line {worst_x + 10 * dx:.1f},{worst_y + 10 * dy:.1f} {worst_x + 18 * dx:.1f},{worst_y + 18 * dy:.1f}")

    commands.append("stroke none fill black font-size 13")
    step = nice_step(top_mv)
    value = 0.0
    while value <= top_mv * (1.0 + 1e-9):
        y = TOP + map_height * (1.0 - value / top_mv)
        commands.append(f"line {bar_left + BAR_WIDTH},{y:.1f} {bar_left + BAR_WIDTH + 5},{y:.1f}")
        commands.append(f"text {bar_left + BAR_WIDTH + 8},{y + 5:.1f} '{value:g}'")
        value += step
    commands.append(f"text {bar_left - 4},{TOP - 10} 'drop, mV'")
    position = 0.0
    while position <= die[2] - die[0] + 1e-6:
        x, _ = to_pixels(die[0] + position, die[1])
        commands.append(f"line {x:.1f},{TOP + map_height} {x:.1f},{TOP + map_height + 5}")
        commands.append(f"text {x - 10:.1f},{TOP + map_height + 20} '{position:g}'")
        position += AXIS_STEP_UM
    position = 0.0
    while position <= die[3] - die[1] + 1e-6:
        _, y = to_pixels(die[0], die[1] + position)
        commands.append(f"line {LEFT - 5},{y:.1f} {LEFT},{y:.1f}")
        commands.append(f"text {LEFT - 38},{y + 5:.1f} '{position:g}'")
        position += AXIS_STEP_UM
    commands.append(f"text {LEFT + map_width / 2 - 10:.0f},{TOP + map_height + 42} 'x, um'")
    commands.append(f"text 8,{TOP + map_height / 2:.0f} 'y, um'")
    commands.append(f"font-size 20 text {LEFT},28 '{title}'")
    commands.append(f"font-size 14 text {LEFT},54 '{subtitle}'")

    # The overlay goes in as one argument, because ImageMagick's usual policy refuses -draw @file.
    folder = os.path.dirname(os.path.abspath(path))
    with tempfile.TemporaryDirectory(dir=folder) as scratch:
        raster = os.path.join(scratch, "map.ppm")
        picture = os.path.join(scratch, "map.png")
        write_ppm(raster, image)
        result = subprocess.run(["convert", raster, "-draw", "\n".join(commands), picture], capture_output=True, text=True)
        if result.returncode != 0 or result.stderr.strip() or not os.path.isfile(picture):
            raise InputError(f"convert could not write {path}: {result.stderr.strip()}")
        os.replace(picture, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="output folder of a sign-off run of power and ir, with report.json and ir/NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the run read")
    parser.add_argument("--workload", required=True, help="name of the workload, for titles and file names")
    parser.add_argument("--out", required=True, help="folder for the pictures")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, default=SUPPLY_VOLTS)
    parser.add_argument("--top-mv", type=float, help="top of the colour scale; default: the net's worst drop")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    stem = re.sub(r"\W+", "_", args.workload.lower()).strip("_")
    try:
        tables = {net: read_voltages(os.path.join(args.run, "ir", f"{net}.voltage.csv")) for net in args.nets}
        figures = read_run(os.path.join(args.run, "report.json"), args.def_file)
        sizes, classes = read_masters(args.platform)
        die, macros = read_outline(args.def_file, sizes, classes)
    except (OSError, InputError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"{args.workload}: {args.run}, {figures['power_mw']:.2f} mW, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"{len(macros)} macros")

    drops = {}
    for net, (names, xs, ys, volts) in tables.items():
        drop = drop_of(net, volts, args.volts)
        if drop.min() < -0.05:
            print(f"FAIL {net} has a pin {-drop.min():.2f} mV beyond the {args.volts:g} V supply")
            return 1
        outside = (xs < die[0] - BIN_UM) | (xs > die[2] + BIN_UM) | (ys < die[1] - BIN_UM) | (ys > die[3] + BIN_UM)
        if outside.any():
            print(f"FAIL {net}: {int(outside.sum())} pins lie outside the die of {args.def_file}")
            return 1
        drops[net] = drop

    # The run's own worst drop must be the one drawn, or the supply or the tables are not the run's.
    worst_mv = max(drop.max() for drop in drops.values())
    if len(drops) > 1 and abs(worst_mv - figures["ir_drop_mv"]) > 0.05:
        print(f"FAIL the tables give a worst drop of {worst_mv:.2f} mV where the run reports {figures['ir_drop_mv']:.2f} mV")
        return 1

    os.makedirs(args.out, exist_ok=True)
    for net, drop in drops.items():
        names, xs, ys, _ = tables[net]
        worst = int(np.argmax(drop))
        percent = drop[worst] / (10.0 * args.volts)
        picture = os.path.join(args.out, f"{stem}_{net}.png")
        title = f"{args.workload}, {net}: worst drop {drop[worst]:.2f} mV, {percent:.2f}% of {args.volts:g} V"
        subtitle = (f"{figures['power_mw']:.1f} mW. Largest drop in each {BIN_UM:g} um bin, mean {drop.mean():.2f} mV "
                    f"over {len(drop)} pins. Macros outlined, worst pin marked at ({xs[worst]:.1f}, {ys[worst]:.1f}) um")
        try:
            draw_map(picture, die, macros, xs, ys, drop, worst, title, subtitle, args.top_mv or drop[worst])
        except (OSError, InputError) as error:
            print(f"FAIL {error}")
            return 1
        print(f"{net}: worst {drop[worst]:.2f} mV ({percent:.2f}%) at {names[worst]} ({xs[worst]:.2f}, {ys[worst]:.2f}), "
              f"mean {drop.mean():.2f} mV over {len(drop)} pins, {picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
