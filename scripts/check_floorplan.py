#!/usr/bin/env python3
"""Hold a floorplanned or placed latina_lsu DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

# Targets of the specification and the plan
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
HALO_UM = 2.0
CHANNEL_UM = (8.0, 10.0)
BACK_GAP_UM = 2 * HALO_UM
NORTH_STRIP_UM = 51.0
BAND_LENGTH_UM = (170.0, 190.0)
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_ONLY_LAYERS = ["M8", "M9"]
CHAINS = 16
CHAIN_SPREAD = 0.02
BUMP_PITCH_UM = 50.0
BUMP_ORIGIN_UM = 25.0
PAD_UM = 16.0
DATA_MACRO = "fakeram_256x128"
TAG_MACRO = "fakeram7_64x256"
EDGES = [
    ("ldr_", "east"), ("ord_", "east"),
    ("ld_", "west"), ("st_", "west"), ("rob_", "west"),
    ("l2_", "north"), ("snp_", "north"),
    ("cfg_", "south"), ("scan_", "south"), ("test_mode", "south"), ("clk", "south"),
    ("rst_n", "south"), ("ctrl_", "south"),
]
UPRIGHT = {"N", "FN"}
BUFFER_MASTERS = ("BUF", "INV", "CKINV", "HB")
PLATFORM_LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_64x256.lef",
]
FLOW_SETTINGS = {
    "floorplan.tcl": {
        "target_utilization": str(UTILIZATION),
        "halo": str(HALO_UM),
    },
    "scan.tcl": {"scan_chains": str(CHAINS)},
}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_masters(platform):
    sizes = {}
    classes = {}
    for name in PLATFORM_LEFS:
        with open(os.path.join(platform, name)) as lef:
            master = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE"):
                    master = words[1]
                elif master and words[0] == "CLASS":
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes, classes


def def_sections(path):
    sections = {}
    header = []
    current = None
    body = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS", "GROUPS", "SPECIALNETS", "NETS"):
                    current = words[0]
                    body = []
                else:
                    header.append(line)
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                sections[current] = " ".join(body)
                current = None
            else:
                body.append(line.strip())
    return header, sections


def statements(text):
    return [item.strip() for item in text.split(";") if item.strip().startswith("-")]


def parse_def(path):
    header, sections = def_sections(path)
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "regions": {}, "groups": {},
              "special": defaultdict(list), "nets": {}, "signal_layers": set()}
    for line in header:
        words = line.split()
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "ROW":
            x, y = float(words[3]), float(words[4])
            count_x, step_x = int(words[7]), float(words[11])
            design["rows"].append((x, y, x + count_x * step_x, words[2]))
    for item in statements(sections.get("COMPONENTS", "")):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        words = item.split()
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "status": status, "x": float(x), "y": float(y), "orient": orient}
        else:
            design["components"][words[1]] = {"master": words[2], "status": "UNPLACED", "x": 0.0, "y": 0.0, "orient": "N"}
    for item in statements(sections.get("PINS", "")):
        name = item.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) if place else None,
            "y": float(place.group(2)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    for item in statements(sections.get("BLOCKAGES", "")):
        if "PLACEMENT" not in item:
            continue
        numbers = [float(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", item) for value in value]
        design["blockages"].append({"soft": "SOFT" in item, "box": tuple(numbers[:4])})
    for item in statements(sections.get("REGIONS", "")):
        words = item.split()
        numbers = [float(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", item) for value in value]
        kind = re.search(r"\+\s+TYPE\s+(\S+)", item)
        design["regions"][words[1]] = {"box": tuple(numbers[:4]), "type": kind.group(1) if kind else None}
    for item in statements(sections.get("GROUPS", "")):
        head, _, tail = item.partition("+")
        words = head.split()
        region = re.search(r"REGION\s+(\S+)", tail)
        design["groups"][words[1]] = {"members": set(words[2:]), "region": region.group(1) if region else None}
    for item in statements(sections.get("SPECIALNETS", "")):
        net = item.split()[1]
        for layer, width, body in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", item):
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", body)
            if len(points) >= 2 and "*" not in points[0] and layer in SUPPLY_ONLY_LAYERS:
                x0, y0 = float(points[0][0]), float(points[0][1])
                x1 = x0 if points[1][0] == "*" else float(points[1][0])
                y1 = y0 if points[1][1] == "*" else float(points[1][1])
                half = float(width) / 2
                if x0 == x1:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                else:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                design["special"][(net, layer)].append(box)
    for item in statements(sections.get("NETS", "")):
        words = item.split()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        design["nets"][words[1]] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item):
            design["signal_layers"].add(layer)
    return design


def flow_settings(flow_dir, failures):
    for file_name, settings in FLOW_SETTINGS.items():
        path = os.path.join(flow_dir, file_name)
        if not failures.check(os.path.exists(path), f"settings: {path} is missing"):
            continue
        text = open(path).read()
        for name, value in settings.items():
            found = re.search(rf"^\s*set\s+{name}\s+(\S+)", text, re.M)
            failures.check(found is not None and float(found.group(1)) == float(value),
                           f"settings: {file_name} sets {name} to {found.group(1) if found else 'nothing'}, not {value}")
    layers = ""
    for file_name in sorted(os.listdir(flow_dir)):
        if file_name.endswith(".tcl"):
            found = re.search(r"set_routing_layers\s+.*-signal\s+(\S+)", open(os.path.join(flow_dir, file_name)).read())
            if found:
                layers = found.group(1)
    failures.check(layers == f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}",
                   f"settings: signal routing layers are '{layers}', not {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}")


def box_of(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width * dbu, component["y"] + height * dbu)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def check_outline(design, sizes, failures):
    lx, ly, ux, uy = design["die"]
    width, height = ux - lx, uy - ly
    failures.check(width > height, "outline: the long side does not run east-west")
    failures.check(abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                   f"outline: die aspect {width / height:.4f}, target {ASPECT}")
    rows = design["rows"]
    if not failures.check(rows, "outline: the DEF has no rows"):
        return None
    row_height = sizes[rows[0][3]][1] * design["dbu"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height)


def check_macros(design, sizes, failures, report):
    dbu = design["dbu"]
    data, tags = [], []
    for name, component in design["components"].items():
        if component["master"] == DATA_MACRO:
            data.append(name)
        elif component["master"] == TAG_MACRO:
            tags.append(name)
    failures.check(len(data) == 8 and len(tags) == 2, f"macros: {len(data)} data and {len(tags)} tag macros, not 8 and 2")
    for name in data + tags:
        component = design["components"][name]
        failures.check(component["orient"] in UPRIGHT, f"macros: {name} stands {component['orient']}, not R0 or MY")
        failures.check(component["status"] in ("FIXED", "FIRM", "PLACED"), f"macros: {name} is not placed")
    if len(data) != 8 or len(tags) != 2:
        return None

    # Data band: one row, facing pairs, pins into shared channels
    band = sorted(data, key=lambda name: design["components"][name]["x"])
    boxes = [box_of(design["components"][name], sizes, dbu) for name in band]
    failures.check(len({box[1] for box in boxes}) == 1, "macros: data macros do not stand in one row")
    channels = []
    for index, name in enumerate(band):
        expected = "FN" if index % 2 == 0 else "N"
        failures.check(design["components"][name]["orient"] == expected,
                       f"macros: {name} at band place {index} faces the wrong way ({design['components'][name]['orient']})")
        if index + 1 < len(band):
            gap = (boxes[index + 1][0] - boxes[index][2]) / dbu
            if index % 2 == 0:
                failures.check(CHANNEL_UM[0] <= gap <= CHANNEL_UM[1], f"macros: pin channel {index // 2} is {gap:.2f} um wide")
                channels.append((boxes[index][2], boxes[index][1], boxes[index + 1][0], boxes[index][3]))
            else:
                failures.check(0.0 <= gap <= BACK_GAP_UM, f"macros: back gap after {name} is {gap:.2f} um")
    band_box = (boxes[0][0], boxes[0][1], boxes[-1][2], boxes[0][3])
    length = (band_box[2] - band_box[0]) / dbu
    failures.check(BAND_LENGTH_UM[0] <= length <= BAND_LENGTH_UM[1], f"macros: data band is {length:.1f} um long")

    # Tags: back to back at the west end of the north strip, main tag facing west
    tag_boxes = sorted(((box_of(design["components"][name], sizes, dbu), name) for name in tags))
    (west_box, west_name), (east_box, east_name) = tag_boxes
    failures.check(design["components"][west_name]["orient"] == "N", f"macros: west tag {west_name} does not face west")
    failures.check(design["components"][east_name]["orient"] == "FN", f"macros: east tag {east_name} does not face east")
    failures.check(0.0 <= (east_box[0] - west_box[2]) / dbu <= BACK_GAP_UM, "macros: tags do not stand back to back")
    failures.check(min(west_box[1], east_box[1]) >= band_box[3] + 2 * HALO_UM * dbu, "macros: tags do not stand north of the band")
    failures.check(abs(west_box[0] - band_box[0]) <= 2 * HALO_UM * dbu, "macros: tags are not at the west end of the north strip")
    report["band_x_um"] = band_box[0] / dbu
    report["band_y_um"] = band_box[1] / dbu
    return {"boxes": boxes + [west_box, east_box], "band": band_box, "channels": channels}


def check_cells(design, sizes, classes, core, macros, failures, report, budget=None):
    dbu = design["dbu"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    north_strip = (core[3] - macros["band"][3]) / dbu if macros else 0
    if macros:
        failures.check(north_strip >= NORTH_STRIP_UM - 0.3, f"macros: north strip is {north_strip:.2f} um high")
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unplaced = []
    halo_breaks = []
    keep_out = [grow(box, HALO_UM * dbu - 1) for box in macros["boxes"]] if macros else []
    hard = [b["box"] for b in design["blockages"] if not b["soft"]]
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            failures.check(False, f"cells: {name} has the unknown master {master}")
            continue
        width, height = sizes[master]
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            area["macros"] += width * height
            continue
        if "WELLTAP" in kind:
            area["taps"] += width * height
        elif "SPACER" in kind or master.startswith(("FILLER", "DECAP")):
            continue
        else:
            area["cells"] += width * height
        if component["status"] == "UNPLACED":
            unplaced.append(name)
            continue
        box = box_of(component, sizes, dbu)
        if any(overlaps(box, zone) for zone in keep_out) or any(overlaps(box, zone) for zone in hard):
            halo_breaks.append(name)
    failures.check(not unplaced, f"cells: {len(unplaced)} cells are not placed, such as {unplaced[:3]}")
    failures.check(not halo_breaks, f"keep-outs: {len(halo_breaks)} cells lie in a macro halo or hard blockage, such as {halo_breaks[:3]}")
    utilization = sum(area.values()) / core_area
    report.update({"core_area_um2": round(core_area, 1), "cell_area_um2": round(area["cells"], 1),
                   "tap_area_um2": round(area["taps"], 1), "macro_area_um2": round(area["macros"], 1),
                   "utilization_pct": round(100 * utilization, 2), "north_strip_um": round(north_strip, 2)})
    if budget is None:
        failures.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                       f"utilization: {100 * utilization:.2f}%, target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f} points")
        return
    # A speed grade in the fixed outline is held to an area budget over the reference layout instead
    most_utilization, reference_cells, growth = budget
    report.update({"cell_growth_pct": round(100 * (area["cells"] / reference_cells - 1), 2)})
    failures.check(utilization <= most_utilization,
                   f"utilization: {100 * utilization:.2f}%, budget at most {100 * most_utilization:.1f}%")
    failures.check(area["cells"] <= reference_cells * (1 + growth),
                   f"cell area: {area['cells']:.1f} um2 is {100 * (area['cells'] / reference_cells - 1):.1f}% over the "
                   f"reference {reference_cells:.1f} um2, budget {100 * growth:.0f}%")


def check_channels(design, sizes, macros, failures):
    if not macros:
        return
    dbu = design["dbu"]
    for index, channel in enumerate(macros["channels"]):
        fences = [name for name, region in design["regions"].items()
                  if region["type"] == "FENCE" and region["box"][0] <= channel[0] and region["box"][2] >= channel[2]
                  and region["box"][1] <= channel[1] and region["box"][3] >= channel[3]]
        if not failures.check(len(fences) == 1, f"channels: pin channel {index} has no exclusive fence"):
            continue
        members = set()
        for group in design["groups"].values():
            if group["region"] == fences[0]:
                members |= group["members"]
        failures.check(members, f"channels: pin channel {index} holds no T registers")
        strangers = []
        for name, component in design["components"].items():
            if component["status"] == "UNPLACED" or component["master"] not in sizes:
                continue
            box = box_of(component, sizes, dbu)
            if overlaps(box, channel) and name not in members and not component["master"].startswith("TAPCELL"):
                strangers.append(name)
        failures.check(not strangers, f"channels: pin channel {index} holds {len(strangers)} other cells, such as {strangers[:3]}")
        across = [b["box"] for b in design["blockages"]
                  if not b["soft"] and b["box"][0] <= channel[0] + 1 and b["box"][2] >= channel[2] - 1]
        failures.check(any(box[1] < channel[1] and abs(box[3] - channel[1]) <= 2 for box in across),
                       f"keep-outs: pin channel {index} has no hard blockage at its south mouth")
        failures.check(any(abs(box[1] - channel[3]) <= 2 and box[3] > channel[3] for box in across),
                       f"keep-outs: pin channel {index} has no hard blockage at its north mouth")


def check_pins(design, failures):
    lx, ly, ux, uy = design["die"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not failures.check(pin["x"] is not None, f"pins: {name} is not placed"):
            continue
        distances = {"west": pin["x"] - lx, "east": ux - pin["x"], "south": pin["y"] - ly, "north": uy - pin["y"]}
        side = min(distances, key=distances.get)
        expected = next((edge for prefix, edge in EDGES if name.startswith(prefix)), None)
        failures.check(expected is not None, f"pins: {name} has no edge by its prefix")
        failures.check(expected is None or side == expected, f"pins: {name} lies on the {side} edge, not the {expected}")
        failures.check(pin["layer"] in SIGNAL_LAYERS, f"pins: {name} is on {pin['layer']}, outside {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}")


def check_layers(design, failures):
    stray = sorted(design["signal_layers"] - set(SIGNAL_LAYERS) - {"M1"})
    failures.check(not stray, f"layers: signal wires on {stray}")
    dbu = design["dbu"]
    lx, ly, ux, uy = design["die"]
    half = PAD_UM / 2 * dbu
    missing = []
    column = 0
    x = BUMP_ORIGIN_UM * dbu
    while x < ux:
        row = 0
        y = BUMP_ORIGIN_UM * dbu
        while y < uy:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            under_m9 = any(box[0] >= x - half and box[2] <= x + half for box in design["special"][(net, "M9")])
            under_m8 = any(box[1] >= y - half and box[3] <= y + half for box in design["special"][(net, "M8")])
            if not (under_m9 and under_m8):
                missing.append(f"{net}@({x / dbu:.0f},{y / dbu:.0f})")
            row += 1
            y += BUMP_PITCH_UM * dbu
        column += 1
        x += BUMP_PITCH_UM * dbu
    failures.check(not missing, f"grid: no M9 and M8 strap of the bump's net under {missing[:4]}")


def follow_buffers(design, net, drivers, masters, wanted):
    """Loads reached from a net through buffers and inverters that are wanted(instance, pin)."""
    found = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in design["nets"].get(current, []):
            if instance == "PIN":
                continue
            master = masters.get(instance, "")
            if wanted(instance, pin, master):
                found.append(instance)
            elif master.startswith(BUFFER_MASTERS) and pin == "A":
                output = drivers.get((instance, "Y"))
                if output:
                    frontier.append(output)
    return found


def check_chains(design, record_path, constraints, failures, report):
    masters = {name: component["master"] for name, component in design["components"].items()}
    flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    plain = [name for name, master in masters.items() if master.startswith(("DFF", "DHL"))]
    failures.check(not plain, f"scan: {len(plain)} plain registers are left, such as {plain[:3]}")
    net_of = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
            else:
                net_of[(instance, pin)] = net
    if not failures.check(any((flop, "SI") in net_of for flop in flops), "scan: the chains are not stitched"):
        return

    # Clock branch by the control clock gate that a clock pin is reached through
    gate = None
    if os.path.exists(constraints):
        found = re.search(r"set\s+control_gate\s+(\S+)", open(constraints).read())
        gate = found.group(1) if found else None
    failures.check(gate is not None, f"scan: no control clock gate named in {constraints}")
    drivers_of_net = {}
    for (instance, pin), net in net_of.items():
        if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
            drivers_of_net[net] = (instance, pin)

    def branch(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            driver = drivers_of_net.get(net)
            if driver is None:
                return "core"
            instance, pin = driver
            if gate and instance.replace("\\", "") == gate:
                return "control"
            source = "CLK" if pin == "GCLK" else "A"
            net = net_of.get((instance, source))
        return "core"

    synchronizer_inputs = set()
    for port in ("rst_n", "ctrl_rst_n"):
        if port in port_net:
            synchronizer_inputs.update(follow_buffers(design, port_net[port], net_of, masters,
                                                      lambda instance, pin, master: master.startswith("SDFH") and pin == "D"))

    chains = []
    seen = set()
    for chain in range(CHAINS):
        start = port_net.get(f"scan_in[{chain}]")
        if not failures.check(start is not None, f"scan: scan_in[{chain}] drives nothing"):
            continue
        elements = []
        net = start
        while True:
            steps = follow_buffers(design, net, net_of, masters,
                                   lambda instance, pin, master: (master.startswith("SDFH") and pin == "SI")
                                   or (master.startswith("DLL") and pin == "D"))
            if not steps:
                break
            if not failures.check(len(steps) == 1 and steps[0] not in seen, f"scan: chain {chain} forks or loops at {steps[:2]}"):
                break
            element = steps[0]
            seen.add(element)
            elements.append(element)
            net = net_of.get((element, "QN" if masters[element].startswith("SDFH") else "Q"))
            if net is None:
                break
        reached = set()
        frontier = [net] if net else []
        while frontier:
            current = frontier.pop()
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    reached.add(pin)
                elif masters.get(instance, "").startswith(BUFFER_MASTERS) and pin == "A" and (instance, "Y") in net_of:
                    frontier.append(net_of[(instance, "Y")])
        failures.check(f"scan_out[{chain}]" in reached, f"scan: chain {chain} does not reach scan_out[{chain}]")
        chain_flops = [element for element in elements if masters[element].startswith("SDFH")]
        if chain_flops:
            failures.check(chain_flops[-1] not in synchronizer_inputs,
                           f"scan: chain {chain} ends on the synchronizer stage {chain_flops[-1]}")
        for left, right in zip(elements, elements[1:]):
            if masters[left].startswith("SDFH") and masters[right].startswith("SDFH"):
                failures.check(branch(left) == branch(right),
                               f"scan: chain {chain} crosses clock branches between {left} and {right} without a lockup latch")
        chains.append(chain_flops)
    lengths = [len(chain) for chain in chains]
    report["chain_lengths"] = lengths
    failures.check(len(chains) == CHAINS, f"scan: {len(chains)} chains, not {CHAINS}")
    if lengths:
        failures.check(max(lengths) - min(lengths) <= max(1, CHAIN_SPREAD * max(lengths)),
                       f"scan: chain lengths run from {min(lengths)} to {max(lengths)}")
    missing = flops - seen
    failures.check(not missing, f"scan: {len(missing)} scan flops are in no chain, such as {sorted(missing)[:3]}")

    if record_path:
        if not failures.check(os.path.exists(record_path), f"scan: chain record {record_path} is missing"):
            return
        record = json.load(open(record_path))
        recorded = [[element["name"] for element in chain["elements"] if element["kind"] == "flop"] for chain in record["chains"]]
        failures.check(recorded == chains, "scan: the chain record differs from the stitched netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--flow", default="flow/latina_lsu")
    parser.add_argument("--constraints", default="constraints/latina_lsu_functional.tcl")
    parser.add_argument("--chains", help="chain record written at stitching")
    parser.add_argument("--floorplan", action="store_true", help="a floorplan: cells, utilization and chains are not judged yet")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--report", help="JSON file for the figures")
    parser.add_argument("--utilization-most", type=float,
                        help="a speed grade's utilization ceiling, judged with the cell area budget in place of the target")
    parser.add_argument("--reference-cells", type=float, help="standard-cell area of the reference layout, um2")
    parser.add_argument("--cell-growth", type=float, help="most growth of the standard-cell area over the reference")
    args = parser.parse_args()
    if args.utilization_most is not None and (args.reference_cells is None or args.cell_growth is None):
        parser.error("--utilization-most needs --reference-cells and --cell-growth")

    failures = Failures()
    report = {}
    try:
        sizes, classes = read_masters(args.platform)
        design = parse_def(args.def_file)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1
    flow_settings(args.flow, failures)
    core = check_outline(design, sizes, failures)
    macros = check_macros(design, sizes, failures, report)
    if core:
        budget = None
        if args.utilization_most is not None:
            budget = (args.utilization_most, args.reference_cells, args.cell_growth)
        check_cells(design, sizes, classes, core, macros, failures if not args.floorplan else Failures(), report, budget)
    check_channels(design, sizes, macros, failures)
    check_pins(design, failures)
    check_layers(design, failures)
    if not args.floorplan:
        check_chains(design, args.chains, args.constraints, failures, report)

    for key, value in report.items():
        print(f"{key}: {value}")
    if args.report:
        with open(args.report, "w") as out:
            json.dump({"failures": failures.items, **report}, out, indent=1)
    for item in failures.items:
        print(f"FAIL {item}")
    print("floorplan check " + ("failed" if failures.items else "passed"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
