#!/usr/bin/env python3
"""Manifest, read-back check and boundary timing of a hand-off folder of latina_lsu."""

import argparse
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import re
import struct
import subprocess
import sys
import tomllib
import zlib

import scan_def

DESIGN = "latina_lsu"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture")
WORKLOADS = ("power_virus", "sustained_workload")
SUPPLY_NETS = ("VDD", "VSS")
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
VIEW_SCRIPT = os.path.join(SCRIPTS, "delivery_views.tcl")
SECTIONS = ("grade", "manifest", "names", "lef", "shared", "liberty", "netlist", "sdc", "spef", "gds", "pins",
            "scan", "maps")

# Speed grades, and a grade as it stands in a file or library name (800mhz, 1ghz)
GRADES = ("800mhz", "1ghz")
GRADE_WORD = re.compile(r"(?<![0-9a-z])(\d+(?:p\d+)?[mg]hz)(?![0-9a-z])", re.IGNORECASE)

# Nominal voltage and temperature of each corner's Liberty model
OPERATING_POINTS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}

# The netlist leaves out fillers and taps, and the GDS draws DEF vias as cells of their own
PHYSICAL_ONLY = re.compile(r"^((FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL)|VIA_.*)$")
MACRO = re.compile(r"^fakeram")

TOOL_MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR)\b|(Warning|Error)\b)")
PIN_EDGES = ("west", "north", "east", "south")
MOST_SHOWN = 40


class Views:
    """File names of one grade's hand-off folder: the abstract and the pin order are shared by the grades, and
    every other view carries the grade after the design's name."""

    def __init__(self, design, grade):
        self.design = design
        self.grade = grade
        self.prefix = f"{design}_{grade}"
        self.lef = f"{design}.lef"
        self.pins = f"{design}_pins.txt"
        self.shared = (self.lef, self.pins)
        self.gds = f"{self.prefix}.gds"
        self.netlist = f"{self.prefix}.v"
        self.scan = f"{self.prefix}_scan.def"

    def model(self, mode, corner):
        return f"{self.prefix}_{mode}_{corner}.lib"

    def context(self, mode):
        return f"{self.prefix}_{mode}_context.sdc"

    def spef(self, corner):
        return f"{self.prefix}_{corner}.spef"

    def sdc(self, mode):
        return f"{self.prefix}_{mode}.sdc"

    def map(self, workload, net):
        return f"ir_maps/{self.prefix}_{workload}_{net}.png"

    def names(self):
        names = [self.gds, self.lef, self.netlist, self.pins, self.scan]
        names += [self.model(mode, corner) for mode in MODES for corner in CORNERS]
        names += [self.context(mode) for mode in MODES]
        names += [self.spef(corner) for corner in CORNERS]
        names += [self.sdc(mode) for mode in MODES]
        names += [self.map(workload, net) for workload in WORKLOADS for net in SUPPLY_NETS]
        return names


def grade_words(name):
    return [word.lower() for word in GRADE_WORD.findall(name)]


def other_grade(grade):
    return next(name for name in GRADES if name != grade)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Grade

def check_grade(grade, level, config_file):
    """The grade as its own sign-off configuration has it: the level that it signs off and the period of clk."""
    found = re.fullmatch(r"(\d+(?:p\d+)?)(mhz|ghz)", grade)
    if not found:
        return [f"'{grade}' is no grade name such as 800mhz or 1ghz"], ""
    try:
        with open(config_file, "rb") as text:
            config = tomllib.load(text)
        with open(config["include"], "rb") as text:
            limits = tomllib.load(text)
        period = next(clock["period_ns"] for clock in limits["timing"]["clock"] if clock["name"][0] == "clk")
    except (OSError, KeyError, StopIteration, tomllib.TOMLDecodeError) as error:
        return [f"{config_file} and its limits give no period of clk: {error!r}"], ""

    problems = []
    megahertz = float(found.group(1).replace("p", ".")) * (1000 if found.group(2) == "ghz" else 1)
    if abs(1000 / period - megahertz) > 0.5:
        problems.append(f"the grade {grade} runs at {megahertz:g} MHz, but {config_file} clocks clk at {period:g} ns "
                        f"({1000 / period:g} MHz)")
    if os.path.splitext(os.path.basename(config_file))[0] != level:
        problems.append(f"{config_file} is not the configuration of level {level}")
    layout = config.get("files", {}).get("def", "")
    if f"/{level}/" not in f"/{layout}":
        problems.append(f"{config_file} signs off {layout or 'no layout'}, which is not of level {level}")
    return problems, f"{grade}, level {level}, clk at {period:g} ns in {config_file}"


# Manifest

def write_manifest(args):
    views = Views(args.design, args.grade)
    problems, _ = check_grade(args.grade, args.level, args.config)
    entries = []
    for name in views.names():
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            problems.append(f"{name} is missing")
            continue
        entries.append({"name": name, "bytes": os.path.getsize(path), "sha256": sha256(path)})

    # The sign-off runs behind the IR maps must have read the layout that is handed off
    runs = []
    def_hash = sha256(args.def_file) if args.def_file else None
    gds_file = os.path.join(args.folder, views.gds)
    gds_hash = sha256(gds_file) if os.path.isfile(gds_file) else None
    for run in args.signoff:
        report_file = os.path.join(run, "report.json")
        try:
            with open(report_file) as report:
                report = json.load(report)
        except (OSError, ValueError) as error:
            problems.append(f"no sign-off report in {run}: {error}")
            continue
        inputs = report.get("inputs", {})
        if def_hash and def_hash not in inputs.values():
            problems.append(f"{run} read another layout than {args.def_file}; run the sign-off again")
        layouts = [digest for key, digest in inputs.items() if key.endswith(".gds")]
        if gds_hash and layouts and gds_hash not in layouts:
            problems.append(f"{run} read another GDS than the one handed off")
        runs.append({"run": run, "verdict": report.get("verdict", "unknown"),
                     "power_mw": report.get("figures", {}).get("power_mw"),
                     "ir_drop_pct": report.get("figures", {}).get("ir_drop_pct")})

    if not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", args.commit):
        problems.append(f"'{args.commit}' is not a commit")
    if not args.run:
        problems.append("the run is not named")
    for problem in problems:
        print(f"FAIL manifest: {problem}")
    if problems:
        return 1

    manifest = {"design": args.design, "grade": args.grade, "level": args.level, "run": args.run,
                "commit": args.commit, "signoff": runs, "files": entries}
    with open(os.path.join(args.folder, "manifest.json"), "w") as out:
        json.dump(manifest, out, indent=2)
        out.write("\n")
    print(f"manifest: {len(entries)} files of the {args.grade} grade, run {args.run}, commit {args.commit}")
    return 0


def check_manifest(path, folder, views, level):
    try:
        with open(path) as text:
            manifest = json.load(text)
    except (OSError, ValueError) as error:
        return [f"manifest.json can't be read: {error}"], ""
    problems = []
    for key in ("design", "grade", "level", "run", "commit", "signoff", "files"):
        if key not in manifest:
            problems.append(f"manifest.json has no '{key}'")
    if problems:
        return problems, ""
    if manifest["design"] != views.design:
        problems.append(f"manifest.json names design {manifest['design']}, not {views.design}")
    if manifest["grade"] != views.grade:
        problems.append(f"manifest.json names the grade {manifest['grade']}, not {views.grade}")
    if manifest["level"] != level:
        problems.append(f"manifest.json names the level {manifest['level']}, not {level}")
    if not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", str(manifest["commit"])):
        problems.append(f"manifest.json names no commit ('{manifest['commit']}')")
    for run in manifest["signoff"]:
        if not {"run", "verdict"} <= set(run):
            problems.append(f"manifest.json sign-off entry {run} lacks its run or verdict")

    listed = {}
    for entry in manifest["files"]:
        if not {"name", "bytes", "sha256"} <= set(entry):
            problems.append(f"manifest.json entry {entry} lacks name, bytes or sha256")
            continue
        listed[entry["name"]] = entry
    present = set()
    for root, _, files in os.walk(folder):
        for name in files:
            present.add(os.path.relpath(os.path.join(root, name), folder))
    present.discard("manifest.json")
    for name in views.names():
        if name not in listed:
            problems.append(f"{name} is not in the manifest")
    for name in sorted(set(listed) | present):
        if name not in present:
            problems.append(f"{name} is in the manifest but not in the folder")
        elif name not in listed:
            problems.append(f"{name} is in the folder but not in the manifest")
        else:
            file = os.path.join(folder, name)
            if os.path.getsize(file) != listed[name]["bytes"]:
                problems.append(f"{name} has {os.path.getsize(file)} bytes, the manifest {listed[name]['bytes']}")
            elif sha256(file) != listed[name]["sha256"]:
                problems.append(f"{name} differs from its sha256 in the manifest")
    verdicts = ", ".join(str(run["verdict"]) for run in manifest["signoff"] if "verdict" in run) or "none"
    detail = (f"{len(listed)} files of the {manifest['grade']} grade, run {manifest['run']}, commit "
              f"{manifest['commit']}, sign-off verdicts {verdicts}")
    return problems, detail


# Names

def check_names(folder, views):
    """Every file of the folder named for this grade, apart from the shared abstract and pin order."""
    problems = []
    count = 0
    for root, _, files in os.walk(folder):
        for file in files:
            name = os.path.relpath(os.path.join(root, file), folder)
            if name == "manifest.json":
                continue
            count += 1
            words = grade_words(os.path.basename(name))
            others = sorted(set(words) - {views.grade})
            if others:
                problems.append(f"{name} is named for the grade {others[0]}, not {views.grade}")
            elif name in views.shared:
                continue
            elif not words:
                problems.append(f"{name} is a view of one grade, but its name carries no grade")
            elif not re.match(re.escape(views.prefix) + r"[_.]", os.path.basename(name)):
                problems.append(f"{name} does not begin with {views.prefix}")
    detail = f"{count} files, all but {' and '.join(views.shared)} named for the {views.grade} grade"
    return problems, detail


def check_shared(folder, paths, views, other):
    """The abstract and the pin order byte for byte as in the other grade's folder, where that folder is there."""
    if not other or not os.path.isdir(other):
        return [], f"no folder of the other grade at {other or '(none given)'}, not compared"
    problems = []
    compared = []
    for name in views.shared:
        theirs = os.path.join(other, name)
        if not os.path.isfile(theirs):
            problems.append(f"{other} holds no {name}")
        elif not os.path.isfile(paths[name]):
            continue
        elif sha256(theirs) != sha256(paths[name]):
            problems.append(f"{name} differs from the one in {other}")
        else:
            compared.append(name)
    return problems, f"{' and '.join(compared)} byte for byte as in {other}"


# Tools

def run_tool(command, environment, log_file, timeout, kit_marker, judged=True):
    """Problems of one tool session: a failure to start or finish, and every warning or error it printed."""
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        return [f"{command[0]} is not installed"]
    except subprocess.TimeoutExpired:
        return [f"{' '.join(command)} ran past {timeout} s"]
    text = result.stdout + result.stderr
    with open(log_file, "w") as log:
        log.write(text)

    problems = []
    kit_read = not kit_marker
    job = environment.get("DELIVERY_JOB", "")
    for line in text.splitlines():
        if line.startswith("delivery: kit read"):
            kit_read = True
        elif line.startswith("delivery: error"):
            problems.append(line[len("delivery: error "):])
        elif judged and TOOL_MESSAGE.match(line) and (kit_read or re.search(r"error", line, re.IGNORECASE)):
            problems.append(line.strip())
    if result.returncode != 0:
        problems.append(f"{command[0]} stopped with status {result.returncode} (see {log_file})")
    elif f"delivery: {job} done" not in text:
        problems.append(f"{command[0]} did not finish the {job} job (see {log_file})")
    return problems


class Session:
    def __init__(self, args):
        self.args = args
        self.work = args.work
        os.makedirs(self.work, exist_ok=True)

    def job(self, name, tool="sta", label=None, judged=True, **files):
        label = label or name
        out = os.path.join(self.work, f"{label}.txt")
        if os.path.exists(out):
            os.remove(out)
        environment = dict(os.environ, DELIVERY_JOB=name, DELIVERY_OUT=out)
        environment.update({f"DELIVERY_{key.upper()}": value for key, value in files.items()})
        command = [tool, "-no_splash", "-exit", VIEW_SCRIPT]
        log_file = os.path.join(self.work, f"{label}.log")
        problems = run_tool(command, environment, log_file, self.args.timeout,
                            kit_marker=name not in ("liberty", "guard"), judged=judged)
        return label, problems


def read_records(path):
    if not os.path.isfile(path):
        return None
    with open(path) as text:
        return [line.split() for line in text.read().splitlines() if line.strip()]


def netlist_facts(records):
    ports = {}
    cells = {}
    for record in records:
        if record[0] == "port" and len(record) == 3:
            ports[record[1]] = record[2]
        elif record[0] == "cell" and len(record) == 3:
            cells[record[1]] = int(record[2])
        else:
            raise ValueError(f"unexpected record {' '.join(record)}")
    return ports, cells


def lef_facts(records):
    """Size of the abstract and each signal pin's direction, layer and centre."""
    size = None
    pins = {}
    supplies = {}
    for record in records:
        if record[0] == "macro" and len(record) == 4:
            size = (record[1], float(record[2]), float(record[3]))
        elif record[0] == "pin" and len(record) == 7:
            name, direction, kind, layer, x, y = record[1:]
            if kind in ("POWER", "GROUND"):
                supplies.setdefault(name, (kind, set()))[1].add(layer)
            else:
                pins.setdefault(name, []).append((direction, layer, float(x), float(y)))
        else:
            raise ValueError(f"unexpected record {' '.join(record)}")
    return size, pins, supplies


def short_list(names, most=6):
    names = sorted(names)
    shown = ", ".join(names[:most])
    return shown + (f" and {len(names) - most} more" if len(names) > most else "")


# Checks on the records of the tools

def compare_ports(what, ports, netlist_ports):
    problems = []
    missing = set(netlist_ports) - set(ports)
    extra = set(ports) - set(netlist_ports)
    if missing:
        problems.append(f"{what} lacks {len(missing)} ports of the netlist: {short_list(missing)}")
    if extra:
        problems.append(f"{what} has {len(extra)} ports that the netlist lacks: {short_list(extra)}")
    turned = [name for name in set(ports) & set(netlist_ports) if ports[name] != netlist_ports[name]]
    if turned:
        problems.append(f"{what} gives {len(turned)} ports another direction than the netlist: {short_list(turned)}")
    return problems


def check_model(path, views, mode, corner, records, netlist_ports):
    """One model: its library named for the grade, mode and corner, the one cell, the corner's operating point
    and the netlist's ports."""
    name = views.model(mode, corner)
    library = os.path.splitext(name)[0]
    problems = []
    with open(path, errors="replace") as text:
        head = text.read(4096)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", head)
    if not voltage or not temperature:
        problems.append(f"{name} states no nominal voltage or temperature")
    elif (float(voltage.group(1)), float(temperature.group(1))) != OPERATING_POINTS[corner]:
        problems.append(f"{name} is at {voltage.group(1)} V and {temperature.group(1)} C, which is not the "
                        f"{corner} corner")
    if records is None:
        return problems + [f"the timer wrote no record of {name}"]

    libraries = [record[1] for record in records if record[0] == "library"]
    cells = [record[2] for record in records if record[0] == "cell"]
    for found in libraries:
        others = sorted(set(grade_words(found)) - {views.grade})
        if others:
            problems.append(f"{name} holds library {found}, which names the grade {others[0]}, not {views.grade}")
        elif found != library:
            problems.append(f"{name} holds library {found}, not {library}")
    if not libraries:
        problems.append(f"{name} holds no library")
    if cells != [views.design]:
        problems.append(f"{name} holds the cells {', '.join(cells) or 'none'}, not only {views.design}")

    # Bus pins come with their bits, and the bits are what the netlist names
    buses = {re.sub(r"\[\d+\]$", "", port) for port in netlist_ports if port.endswith("]")}
    pins = {record[1]: record[2] for record in records if record[0] == "pin" and record[1] not in buses}
    problems += compare_ports(name, pins, netlist_ports)
    return problems


def foreign_model(path, library, out):
    """A copy of a model with its library renamed, for a context file to refuse."""
    with open(path, errors="replace") as text:
        model = text.read()
    found = re.search(r"^\s*library\s*\(\s*\"?([^)\"\s]+)\"?\s*\)", model, re.MULTILINE)
    if not found:
        return False
    with open(out, "w") as copy:
        copy.write(model[:found.start(1)] + library + model[found.end(1):])
    return True


def write_wrapper(ports, design, path):
    """Chip-level stand-in: a module that passes every port of the block through under the same name."""
    buses = {}
    for name, direction in ports.items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        buses.setdefault(base, (direction, []))[1].append(bit)
    declarations = []
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits[0] is not None else ""
        declarations.append(f"  {direction} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in buses)
    with open(path, "w") as out:
        out.write(f"module {design}_wrapper ({', '.join(buses)});\n" + "\n".join(declarations)
                  + f"\n  {design} u_block (\n{connections}\n  );\nendmodule\n")


def write_clocks(sdc, path):
    """The clocks that a mode's constraints create at the block's ports, as the chip brings them to its pins."""
    with open(sdc) as text, open(path, "w") as out:
        lines = [line for line in text if line.startswith("create_clock") and "[get_ports" in line]
        out.writelines(lines)
    return len(lines)


def check_gds(census, lef_size, netlist_cells, design):
    problems = []
    if census["tops"] != [design]:
        problems.append(f"the GDS has top cells {census['tops']}, not only {design}")
    if lef_size:
        width = (census["bbox"][2] - census["bbox"][0]) * census["dbu"]
        height = (census["bbox"][3] - census["bbox"][1]) * census["dbu"]
        if abs(width - lef_size[1]) > 0.001 or abs(height - lef_size[2]) > 0.001:
            problems.append(f"the GDS top cell spans {width:.3f} x {height:.3f} um, the abstract "
                            f"{lef_size[1]:.3f} x {lef_size[2]:.3f} um")
    drawn = {name: count for name, count in census["counts"].items() if not PHYSICAL_ONLY.match(name)}
    differing = [name for name in set(drawn) | set(netlist_cells) if drawn.get(name, 0) != netlist_cells.get(name, 0)]
    for name in sorted(differing)[:8]:
        problems.append(f"the GDS places {drawn.get(name, 0)} of {name}, the netlist {netlist_cells.get(name, 0)}")
    if len(differing) > 8:
        problems.append(f"and {len(differing) - 8} more masters differ in count")
    macros = sum(count for name, count in drawn.items() if MACRO.match(name))
    cells = sum(count for name, count in drawn.items() if not MACRO.match(name))
    netlist_macros = sum(count for name, count in netlist_cells.items() if MACRO.match(name))
    if netlist_macros != 10:
        problems.append(f"the netlist holds {netlist_macros} macros, not 10")
    empty = sorted(name for name, blank in census["empty"].items() if blank)
    detail = (f"top cell {design}, {macros} macros and {cells} standard cells as in the netlist; "
              f"{', '.join(empty) or 'no macro'} drawn empty")
    return problems, detail


def check_pins(path, netlist_ports, lef_size, lef_pins):
    """The pin order: every netlist port once, on the edge and layer of its pin in the abstract, in order."""
    problems = []
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or lines[0].split() != ["port", "dir", "edge", "layer", "x_um", "y_um"]:
        return ["the pin order does not begin with its header line"]
    seen = {}
    along = {edge: [] for edge in PIN_EDGES}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        try:
            name, direction, edge, layer = fields[:4]
            x, y = float(fields[4]), float(fields[5])
            if len(fields) != 6 or edge not in PIN_EDGES or direction not in ("input", "output"):
                raise ValueError
        except (ValueError, IndexError):
            problems.append(f"line {number} is not 'port dir edge layer x y': '{line}'")
            continue
        seen.setdefault(name, []).append(number)
        along[edge].append((y if edge in ("west", "east") else x, name))
        if name in netlist_ports and netlist_ports[name] != direction:
            problems.append(f"{name} is listed as {direction}, the netlist has it {netlist_ports[name]}")
        if lef_size:
            gaps = {"west": x, "east": lef_size[1] - x, "south": y, "north": lef_size[2] - y}
            if min(gaps, key=gaps.get) != edge:
                problems.append(f"{name} is listed on the {edge} edge, but ({x}, {y}) is nearest the "
                                f"{min(gaps, key=gaps.get)} edge")
        shapes = lef_pins.get(name, [])
        if name in netlist_ports and not any(shape[1] == layer and abs(shape[2] - x) < 0.002
                                             and abs(shape[3] - y) < 0.002 for shape in shapes):
            problems.append(f"{name} on {layer} at ({x}, {y}) has no pin there in the abstract")

    for name, numbers in sorted(seen.items()):
        if len(numbers) > 1:
            problems.append(f"{name} is listed {len(numbers)} times (lines {', '.join(map(str, numbers))})")
    for name in sorted(set(netlist_ports) - set(seen)):
        problems.append(f"{name} is missing from the pin order")
    for name in sorted(set(seen) - set(netlist_ports)):
        problems.append(f"{name} is listed but is no port of the netlist")
    for edge, positions in along.items():
        if [position for position, _ in positions] != sorted(position for position, _ in positions):
            problems.append(f"the {edge} edge is not listed in order")
    return problems


def check_scan(path, netlist, unparsed, record_file, tool_records, design):
    """The chain order: DEF SCANCHAINS read alike by the database, in the netlist's SI order, of the record's lengths."""
    name, chains, problems = scan_def.read_def(path)
    if not chains:
        return problems, ""
    if name != design:
        problems.append(f"the scan DEF is of design {name}, not {design}")
    if netlist is None:
        return problems + [unparsed], ""
    ports, instances, assigned = netlist
    traced, found = scan_def.trace_chains(ports, instances, assigned)
    problems += [f"the netlist: {problem}" for problem in found]
    problems += scan_def.compare_def(chains, traced, instances)

    # The chains as the DEF lists them, numbered by their scan_in port
    listed = []
    for chain in chains:
        start = re.fullmatch(r"scan_in\[(\d+)\]", (chain["start"] or ("", ""))[-1])
        if start:
            listed.append((int(start.group(1)), [element[0] for element in chain["elements"]],
                           sum(element[3] or 0 for element in chain["elements"])))
    if not record_file:
        problems.append("no chain record is given (--chains)")
    else:
        try:
            problems += scan_def.compare_record(listed, scan_def.read_record(record_file))
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"the chain record {record_file} can't be read: {error!r}")

    if tool_records is None:
        problems.append("the database wrote no chain list")
    else:
        read = {}
        for record in tool_records:
            if len(record) != 4 or not record[3].isdigit():
                problems.append(f"unexpected record {' '.join(record)}")
                continue
            read.setdefault(record[0], []).append((record[2], int(record[3])))
        for chain in chains:
            ours = [(element[0], element[3]) for element in chain["elements"]]
            if read.pop(chain["name"], None) != ours:
                problems.append(f"the database read {chain['name']} otherwise than the DEF lists it")
        for other in sorted(read):
            problems.append(f"the database read a chain {other} that the DEF does not list")

    lengths = [flops for _, _, flops in listed]
    latches = sum(len(names) - flops for _, names, flops in listed)
    detail = (f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops and "
              f"{latches} lockup latches, read by the database, in the netlist's SI order and of the chain record's "
              f"lengths")
    return problems, detail


def check_png(path):
    """A whole PNG: signature, chunks with their CRC, a header with a size, and the end chunk."""
    with open(path, "rb") as image:
        data = image.read()
    if not data.startswith(b"\x89PNG\r\n\x1a\n"):
        return "is no PNG"
    position = 8
    size = None
    while position + 12 <= len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if len(body) < length or position + 12 + length > len(data):
            return "is cut off"
        (crc,) = struct.unpack(">I", data[position + 8 + length:position + 12 + length])
        if zlib.crc32(kind + body) != crc:
            return f"has a bad {kind.decode(errors='replace')} chunk"
        if kind == b"IHDR":
            size = struct.unpack(">II", body[:8])
        if kind == b"IEND":
            return None if size and min(size) > 0 else "has no picture size"
        position += 12 + length
    return "ends without its end chunk"


def gds_census(path):
    """Run under the KLayout Python: top cells, outline and instance count per cell of the GDS."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    counts = {}
    empty = {}
    if len(tops) == 1:
        for instance in tops[0].each_inst():
            name = layout.cell(instance.cell_index).name
            counts[name] = counts.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
        for name in counts:
            if MACRO.match(name):
                empty[name] = layout.cell(layout.cell_by_name(name)).bbox().empty()
    box = tops[0].bbox() if tops else kdb.Box()
    print(json.dumps({"tops": [cell.name for cell in tops], "dbu": layout.dbu,
                      "bbox": [box.left, box.bottom, box.right, box.top], "counts": counts, "empty": empty}))


def read_gds(path, work, timeout):
    interpreter = os.environ.get("PYTHON_EXE")
    if not interpreter:
        return None, ["PYTHON_EXE is not set, so the GDS can't be read"]
    try:
        result = subprocess.run([interpreter, os.path.abspath(__file__), "gds-census", path], capture_output=True,
                                text=True, timeout=timeout)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        return None, [f"the GDS reader did not run: {error}"]
    with open(os.path.join(work, "gds.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        return None, [f"the GDS reader stopped: {(result.stderr.strip().splitlines() or ['no message'])[-1]}"]
    try:
        return json.loads(result.stdout.strip().splitlines()[-1]), []
    except (ValueError, IndexError):
        return None, ["the GDS reader printed no census"]


# Check

def check(args):
    folder = args.folder
    views = Views(args.design, args.grade)
    design = views.design
    sections = args.only.split(",") if args.only else list(SECTIONS)
    unknown = [name for name in sections if name not in SECTIONS]
    if unknown:
        print(f"FAIL check: no section {', '.join(unknown)}")
        return 1
    paths = {name: os.path.join(folder, name) for name in views.names()}
    manifest = os.path.join(folder, "manifest.json")
    for replacement in args.replace:
        name, _, path = replacement.partition("=")
        if name == "manifest.json" and path:
            manifest = path
        elif name not in paths or not path:
            print(f"FAIL check: --replace {replacement} names no view")
            return 1
        else:
            paths[name] = path

    results = []

    def record(section, problems, detail=""):
        results.append((section, problems, detail))

    if not os.path.isdir(folder):
        print(f"FAIL check: {folder} is no folder")
        return 1
    record("grade", *check_grade(args.grade, args.level, args.config))
    if "manifest" in sections:
        record("manifest", *check_manifest(manifest, folder, views, args.level))
    if "names" in sections:
        record("names", *check_names(folder, views))
    missing = [name for name, path in paths.items() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        record("files", [f"{name} is missing or empty" for name in missing])

    def present(*names):
        return all(name not in missing for name in names)

    # Ports of the netlist as written, for the models and the chip-level stand-in that reads them
    ports, parsed, unparsed = None, None, f"{views.netlist} is missing"
    if any(name in sections for name in ("liberty", "scan")) and present(views.netlist):
        try:
            parsed = scan_def.read_netlist(paths[views.netlist])
            ports = parsed[0]
        except (OSError, ValueError) as error:
            unparsed = f"the netlist can't be read: {error}"
    session = Session(args)
    wrapper = os.path.join(args.work, "wrapper.v")
    if ports:
        write_wrapper(ports, design, wrapper)

    # Tool sessions, two at a time
    jobs = []
    need_netlist = any(name in sections for name in ("netlist", "gds", "pins"))
    need_lef = any(name in sections for name in ("lef", "gds", "pins"))
    if need_netlist and present(views.netlist):
        jobs.append(dict(name="netlist", netlist=paths[views.netlist]))
    if need_lef and present(views.lef):
        jobs.append(dict(name="lef", tool="openroad", lef=paths[views.lef]))

    # Each model alone with its mode's context file on the stand-in, and the context file once more with the SS
    # model renamed to the other grade, which it must refuse
    context_problems = {}
    for mode in MODES if "liberty" in sections else ():
        needed = [views.sdc(mode), views.context(mode)] + [views.model(mode, corner) for corner in CORNERS]
        absent = [name for name in needed if not present(name)]
        if absent:
            context_problems[mode] = [f"the models can't be read with their context without {', '.join(absent)}"]
            continue
        if not ports:
            context_problems[mode] = [unparsed]
            continue
        clocks = os.path.join(args.work, f"clocks_{mode}.sdc")
        if write_clocks(paths[views.sdc(mode)], clocks) == 0:
            context_problems[mode] = [f"{views.sdc(mode)} creates no clock at a port"]
            continue
        context_problems[mode] = []
        for corner in CORNERS:
            jobs.append(dict(name="liberty", label=f"liberty_{mode}_{corner}", liberty=paths[views.model(mode, corner)],
                             wrapper=wrapper, clocks=clocks, context=paths[views.context(mode)]))
        foreign = os.path.join(args.work, f"foreign_{mode}_SS.lib")
        library = f"{design}_{other_grade(views.grade)}_{mode}_SS"
        if foreign_model(paths[views.model(mode, "SS")], library, foreign):
            jobs.append(dict(name="guard", label=f"guard_{mode}", judged=False, liberty=foreign, wrapper=wrapper,
                             clocks=clocks, context=paths[views.context(mode)]))
        else:
            context_problems[mode].append(f"{views.model(mode, 'SS')} names no library")

    for mode in MODES:
        if "sdc" in sections and present(views.netlist, views.sdc(mode)):
            jobs.append(dict(name="sdc", label=f"sdc_{mode}", netlist=paths[views.netlist],
                             sdc=paths[views.sdc(mode)]))
    spefs = [views.spef(corner) for corner in CORNERS]
    if "spef" in sections and present(views.netlist, *spefs):
        jobs.append(dict(name="spef", netlist=paths[views.netlist], spef=" ".join(paths[name] for name in spefs)))
    if "scan" in sections and present(views.netlist, views.scan):
        jobs.append(dict(name="scan", tool="openroad", netlist=paths[views.netlist], scan=paths[views.scan]))

    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(session.job, **job) for job in jobs]
        if "gds" in sections and present(views.gds):
            census_future = pool.submit(read_gds, paths[views.gds], args.work, args.timeout)
        else:
            census_future = None
        for future in futures:
            label, problems = future.result()
            outcomes[label] = problems
        census, census_problems = census_future.result() if census_future else (None, [])

    # Netlist and abstract first, since the other views are held to them
    netlist_ports, netlist_cells = None, None
    if "netlist" in outcomes:
        try:
            records = read_records(os.path.join(args.work, "netlist.txt"))
            if records is None:
                raise ValueError("the timer wrote no port list")
            netlist_ports, netlist_cells = netlist_facts(records)
        except ValueError as error:
            outcomes["netlist"].append(str(error))
        if "netlist" in sections:
            detail = (f"{len(netlist_ports)} ports and {sum(netlist_cells.values())} instances linked"
                      if netlist_ports else "")
            record("netlist", outcomes["netlist"], detail)
    lef_size, lef_pins, supplies = None, {}, {}
    if "lef" in outcomes:
        try:
            records = read_records(os.path.join(args.work, "lef.txt"))
            if records is None:
                raise ValueError("the database wrote no pin list")
            lef_size, lef_pins, supplies = lef_facts(records)
        except ValueError as error:
            outcomes["lef"].append(str(error))
        if "lef" in sections:
            problems = list(outcomes["lef"])
            if lef_size and lef_size[0] != "BLOCK":
                problems.append(f"the abstract is of class {lef_size[0]}, not BLOCK")
            for net in SUPPLY_NETS:
                if net not in supplies:
                    problems.append(f"the abstract has no {net} pin")
            if netlist_ports is not None:
                directions = {name: shapes[0][0] for name, shapes in lef_pins.items()}
                problems += compare_ports("the abstract", directions, netlist_ports)
            detail = ""
            if lef_size:
                layers = ", ".join(f"{net} on {'/'.join(sorted(layers))}" for net, (_, layers) in sorted(supplies.items()))
                detail = f"{lef_size[1]} x {lef_size[2]} um, {len(lef_pins)} signal pins, {layers}"
            record("lef", problems, detail)

    if "shared" in sections:
        record("shared", *check_shared(folder, paths, views, args.other))

    for mode in context_problems:
        problems = list(context_problems[mode])
        if not problems:
            for corner in CORNERS:
                name = views.model(mode, corner)
                problems += check_model(paths[name], views, mode, corner,
                                        read_records(os.path.join(args.work, f"liberty_{mode}_{corner}.txt")), ports)
                problems += outcomes[f"liberty_{mode}_{corner}"]
            if f"guard_{mode}" in outcomes:
                problems += [f"with library {design}_{other_grade(views.grade)}_{mode}_SS: {problem}"
                             for problem in outcomes[f"guard_{mode}"]]
        record(f"liberty/{mode}", problems,
               f"{', '.join(CORNERS)} models of library {views.prefix}_{mode}_CORNER, ports as in the netlist, each "
               f"read with {views.context(mode)} without a warning, which stops the timer on the other grade's library")

    for mode in MODES:
        if f"sdc_{mode}" in outcomes:
            record(f"sdc/{mode}", outcomes[f"sdc_{mode}"], "read against the netlist, every object found")

    if "spef" in outcomes:
        problems = list(outcomes["spef"])
        with open(os.path.join(args.work, "spef.log")) as log:
            for line in log:
                found = re.match(r"delivery: (\S+) leaves (\d+) loaded nets without parasitics", line)
                if found and int(found.group(2)) > 0:
                    problems.append(line[len("delivery: "):].strip())
        record("spef", problems, f"{', '.join(CORNERS)} read against the netlist, every loaded net annotated")

    if "gds" in sections and census_future:
        problems = list(census_problems)
        detail = ""
        if census and netlist_cells is not None:
            found, detail = check_gds(census, lef_size, netlist_cells, design)
            problems += found
        elif census:
            problems.append("the GDS can't be held to the netlist, which did not link")
        record("gds", problems, detail)

    if "pins" in sections and present(views.pins):
        if netlist_ports is None or lef_size is None:
            record("pins", ["the pin order can't be held to the netlist and the abstract, which did not load"])
        else:
            record("pins", check_pins(paths[views.pins], netlist_ports, lef_size, lef_pins),
                   f"{len(netlist_ports)} ports, each once, on the edge, layer and place of its pin")

    if "scan" in outcomes:
        problems, detail = check_scan(paths[views.scan], parsed, unparsed, args.chains,
                                      read_records(os.path.join(args.work, "scan.txt")), design)
        record("scan", outcomes["scan"] + problems, detail)

    if "maps" in sections:
        problems = []
        for workload in WORKLOADS:
            for net in SUPPLY_NETS:
                name = views.map(workload, net)
                if present(name):
                    fault = check_png(paths[name])
                    if fault:
                        problems.append(f"{name} {fault}")
        record("maps", problems, f"{len(WORKLOADS) * len(SUPPLY_NETS)} pictures whole")

    failed = 0
    for section, problems, detail in results:
        if problems:
            failed += 1
            for problem in problems[:MOST_SHOWN]:
                print(f"FAIL {section}: {problem}")
            if len(problems) > MOST_SHOWN:
                print(f"FAIL {section}: and {len(problems) - MOST_SHOWN} more (see {args.work})")
        else:
            print(f"PASS {section}: {detail}")
    print(f"check-delivery of the {views.grade} grade: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


# Boundary timing

def boundary(args):
    """Worst setup and clock-to-output of each port group in the SS model, and what is left for the neighbour."""
    folder = args.folder
    views = Views(args.design, args.grade)
    design = views.design
    session = Session(args)
    with open(args.limits, "rb") as text:
        limits = tomllib.load(text)

    _, problems = session.job("netlist", netlist=os.path.join(folder, views.netlist))
    if problems:
        print("\n".join(f"FAIL netlist: {problem}" for problem in problems))
        return 1
    ports, _ = netlist_facts(read_records(os.path.join(args.work, "netlist.txt")))

    # Wrapper that passes every port through, the mode's clocks at its pins, and the block's drivers and loads
    # from its functional view
    wrapper = os.path.join(args.work, "wrapper.v")
    write_wrapper(ports, design, wrapper)
    sdc_path = os.path.join(folder, views.sdc("func"))
    clocks_path = os.path.join(args.work, "clocks.sdc")
    if not write_clocks(sdc_path, clocks_path):
        print(f"FAIL boundary: {views.sdc('func')} creates no clock at a port")
        return 1
    environment = os.path.join(args.work, "environment.sdc")
    setup = os.path.join(args.work, "setup.sdc")
    references = {}
    with open(sdc_path) as sdc, open(environment, "w") as out, open(setup, "w") as flat:
        for line in sdc:
            if line.startswith(("set_driving_cell", "set_load")):
                out.write(line)
            if line.startswith(("create_clock", "create_generated_clock", "set_propagated_clock", "set_case_analysis",
                                "set_timing_derate", "set_driving_cell")):
                flat.write(line)
            found = re.match(r"set_input_delay \S+ -clock \[get_clocks \{(\w+)\}\] -max .*-reference_pin "
                             r"\[get_pins \{(\S+)\}\]", line)
            if found:
                references.setdefault(found.group(1), found.group(2))
    missing = [clock for clock in ("clk", "ctrl_clk") if clock not in references]
    if missing:
        print(f"FAIL boundary: {views.sdc('func')} gives no reference register for {', '.join(missing)}")
        return 1

    # Clock arrival at the reference registers, counted as sign-off counts the budgets
    _, problems = session.job("reference", netlist=os.path.join(folder, views.netlist),
                              spef=os.path.join(folder, views.spef("SS")), setup=setup,
                              references=" ".join(f"{clock} {{{pin}}}" for clock, pin in references.items()))
    if problems:
        print("\n".join(f"FAIL reference: {problem}" for problem in problems))
        return 1
    arrivals = {record[1]: (record[2], float(record[3]), float(record[4]))
                for record in read_records(os.path.join(args.work, "reference.txt"))}

    clocks = {clock["name"][0]: clock for clock in limits["timing"]["clock"]}
    core_period = clocks["clk"]["period_ns"] * 1000
    _, problems = session.job("boundary", liberty=os.path.join(folder, views.model("func", "SS")), wrapper=wrapper,
                              clocks=clocks_path, context=os.path.join(folder, views.context("func")),
                              environment=environment)
    if problems:
        print("\n".join(f"FAIL boundary: {problem}" for problem in problems))
        return 1
    slacks = {(record[0], record[1]): float(record[2]) for record in read_records(os.path.join(args.work, "boundary.txt"))}

    # Port groups as the limits give their budgets; the configuration port runs on ctrl_clk, and both resets
    # are bounded by a maximum delay rather than a budget
    groups = [entry for entry in limits["timing"]["port"] if "func" in entry.get("modes", ["func"])]
    rows = {}
    for name, direction in ports.items():
        base = re.sub(r"\[\d+\]$", "", name)
        if base in ("clk", "scan_clk", "rst_n", "ctrl_rst_n"):
            continue
        key = "input_ns" if direction == "input" else "output_ns"
        group = next(entry for entry in groups if any(fnmatch.fnmatch(base, pattern) for pattern in entry["name"])
                     and key in entry)
        clock = "ctrl_clk" if base.startswith("cfg_") else "clk"
        label = (", ".join(group["name"]), direction)
        row = rows.setdefault(label, {"clock": clock, "budget": group[key][1] * 1000, "ports": 0, "untimed": 0,
                                      "worst": None})
        row["ports"] += 1
        slack = slacks.get((direction, name))
        if slack is None:
            row["untimed"] += 1
            continue
        # The model relates every arc to clk, so a port's own figure is the core period less its slack, over the
        # context file's two periods for the configuration port
        figure = core_period * (2 if clock == "ctrl_clk" else 1) - slack
        if row["worst"] is None or figure > row["worst"][0]:
            row["worst"] = (figure, name)

    print(f"{'ports':<22} {'dir':<6} {'clock':<8} {'budget':>7} {'count':>5} {'worst port':<20} {'figure':>7} "
          f"{'left':>7} {'margin':>7}")
    for (label, direction), row in rows.items():
        clock = clocks[row["clock"]]
        period = clock["period_ns"] * 1000
        uncertainty = clock["uncertainty_ns"][1] * 1000
        _, late, early = arrivals[row["clock"]]
        if row["worst"] is None:
            print(f"{label:<22} {direction:<6} {row['clock']:<8} {row['budget']:7.0f} {row['ports']:5d} not timed by the model")
            continue
        figure, name = row["worst"]
        if direction == "input":
            left = period - uncertainty - figure - late
        else:
            left = period - uncertainty - figure + early
        print(f"{label:<22} {direction:<6} {row['clock']:<8} {row['budget']:7.0f} {row['ports']:5d} {name:<20} "
              f"{figure:7.1f} {left:7.1f} {left - row['budget']:7.1f}"
              + (f"  ({row['untimed']} ports without arcs)" if row["untimed"] else ""))
    print("figure: setup at the pin for inputs, clock-to-output for outputs, both from the clk pin, in ps at SS,")
    print("with the context file's derates")
    for clock, (pin, late, early) in arrivals.items():
        print(f"{clock} at its reference register {pin}: {late:.1f} ps late, {early:.1f} ps early at SS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    manifest = commands.add_parser("manifest", help="write manifest.json into a hand-off folder")
    manifest.add_argument("folder")
    manifest.add_argument("--run", required=True, help="the run that the views come from, e.g. 08")
    manifest.add_argument("--commit", required=True, help="the commit, with -dirty for a changed tree")
    manifest.add_argument("--def", dest="def_file", help="the layout that the views were made from")
    manifest.add_argument("--signoff", action="append", default=[], help="a sign-off run behind the IR maps")

    reading = commands.add_parser("check", help="read every view back in the tool that consumes it")
    reading.add_argument("folder")
    reading.add_argument("--only", help=f"sections, comma-separated, of {', '.join(SECTIONS)}")
    reading.add_argument("--replace", action="append", default=[], metavar="VIEW=FILE",
                         help="check FILE in place of the folder's view VIEW")
    reading.add_argument("--chains", help="scan_chains.json of the clock tree stage, for the scan section")
    reading.add_argument("--other", help="the other grade's hand-off folder, compared where it is there")

    timing = commands.add_parser("boundary", help="port figures of the SS model and the time left outside")
    timing.add_argument("folder")
    timing.add_argument("--limits", default=f"signoff/{DESIGN}.limits.toml")

    for command in (reading, timing):
        command.add_argument("--work", help="folder for logs and records (default: FOLDER_check)")
        command.add_argument("--jobs", type=int, default=2)
        command.add_argument("--timeout", type=int, default=1200, help="seconds for one tool session")

    census = commands.add_parser("gds-census")
    census.add_argument("gds")

    for command in (manifest, reading, timing):
        command.add_argument("--design", default=DESIGN)
        command.add_argument("--grade", required=True, choices=GRADES, help="the speed grade of the folder")
    for command in (manifest, reading):
        command.add_argument("--level", required=True, help="the grade's level, e.g. latina_lsu_1ghz")
        command.add_argument("--config", required=True, help="the grade's sign-off configuration")
    args = parser.parse_args()

    if args.command == "gds-census":
        gds_census(args.gds)
        return 0
    if args.command == "manifest":
        return write_manifest(args)
    args.work = args.work or args.folder.rstrip("/") + "_check"
    return check(args) if args.command == "check" else boundary(args)


if __name__ == "__main__":
    sys.exit(main())
