#!/usr/bin/env python3
"""Context files of the Liberty models, and the models held to flat timing of the netlist and SPEF."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

DESIGN = "latina_lsu"
MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_models.tcl")
TOOL_MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR)\b|(Warning|Error)\b)")

# Port classes of the placement report, and the resets, which it leaves out
CLASSES = {
    "west_inputs": (("ld_*", "st_*", "rob_*"), "input"),
    "west_outputs": (("ld_*", "st_*"), "output"),
    "east_outputs": (("ldr_*", "ord_*"), "output"),
    "north_inputs": (("l2_*", "snp_*"), "input"),
    "north_outputs": (("l2_*", "snp_*"), "output"),
    "config_inputs": (("cfg_*",), "input"),
    "config_outputs": (("cfg_*",), "output"),
    "phase_and_test_inputs": (("ctrl_clk_phase", "test_mode", "scan_in[*]"), "input"),
    "scan_enable": (("scan_en",), "input"),
    "test_outputs": (("scan_out[*]",), "output"),
}
RESETS = ("rst_n", "ctrl_rst_n")

# Setup and the latest clock-to-output at SS and TT, hold and the earliest clock-to-output at TT and FF
CHECKS = {"SS": ("setup", "max"), "TT": ("setup", "max", "hold", "min"), "FF": ("hold", "min")}


def glob_match(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def netlist_ports(netlist):
    """Bit-level ports and directions from the module header of the flat netlist."""
    ports = {}
    with open(netlist) as text:
        for line in text:
            found = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif line.startswith("endmodule"):
                break
    if not ports:
        raise ValueError(f"{netlist} declares no ports")
    return ports


def liberty_pins(path):
    """{pin: [(related pin, timing type)]} of the cell in a model."""
    pins = {}
    current = None
    related = None
    with open(path) as text:
        for line in text:
            found = re.match(r'\s{4}pin\("([^"]+)"\)', line)
            if found:
                current = found.group(1)
                pins[current] = []
                continue
            found = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
            if found:
                related = found.group(1)
                continue
            found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if found and current:
                pins[current].append((related, found.group(1)))
    return pins


def library_name(path):
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*library\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                return found.group(1)
    return None


# Context files

def write_context(args):
    """Fill a context template with the grade, the core period and the cfg_ pins that have arcs in every model."""
    timed = None
    for model in args.models:
        pins = {pin for pin, arcs in liberty_pins(model).items() if pin.startswith("cfg_") and arcs}
        if timed is not None and pins != timed:
            print(f"context: {os.path.basename(model)} has cfg_ arcs on other pins than {args.models[0]}")
            return 1
        timed = pins
    directions = netlist_ports(args.netlist)
    with open(args.template) as text:
        context = text.read()
    context = context.replace("@GRADE@", args.grade).replace("@CORE_PERIOD@", args.period)
    for key, direction in (("@CONFIG_INPUTS@", "input"), ("@CONFIG_OUTPUTS@", "output")):
        names = sorted(pin for pin in timed if directions[pin] == direction)
        rows = [" ".join(names[start:start + 8]) for start in range(0, len(names), 8)]
        context = context.replace(key, "\n  " + "\n  ".join(rows) + "\n" if rows else "")
    left = re.findall(r"@[A-Z_]+@", context)
    if left:
        print(f"context: {args.template} keeps {', '.join(left)}")
        return 1
    with open(args.output, "w") as out:
        out.write(context)
    return 0


# Constraints of both sides

def sdc_commands(path):
    """Commands of a written SDC file, each joined from its continued lines."""
    commands = []
    pending = ""
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            if not pending and (not line.strip() or line.startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            commands.append(pending + line)
            pending = ""
    return commands


def split_constraints(path):
    """The external environment of a mode's constraints, and the block's own part, without the port delays."""
    environment, block, port_clocks = [], [], []
    for command in sdc_commands(path):
        word = command.split()[0]
        if word in ("set_input_delay", "set_output_delay", "current_design"):
            continue
        found = re.match(r"create_clock -name (\w+) .*\[get_ports", command)
        if found:
            port_clocks.append(found.group(1))
            environment.append(command)
            continue
        if word in ("set_clock_uncertainty", "set_propagated_clock"):
            (environment if re.search(r"\{?(\w+)\}?\]?$", command).group(1) in port_clocks else block).append(command)
        elif word in ("set_case_analysis", "set_driving_cell", "set_load"):
            environment.append(command)
        elif word == "set_timing_derate" and "get_lib_cells" not in command:
            environment.append(command)
        else:
            block.append(command)
    return environment, block, port_clocks


def choose_ports(ports, report, sample, extra):
    """A sample of every port class of the placement report, its worst port first, and the resets."""
    with open(report) as text:
        lines = [line.split() for line in text.read().splitlines()[1:] if line.strip()]
    chosen = {}
    problems = []
    for fields in lines:
        name, count = fields[0], int(fields[1])
        if name not in CLASSES:
            problems.append(f"the placement report has a class {name} that the check does not know")
            continue
        patterns, direction = CLASSES[name]
        members = sorted(port for port, way in ports.items() if way == direction
                         and any(glob_match(port, pattern) for pattern in patterns))
        if len(members) != count:
            problems.append(f"class {name} holds {len(members)} ports in the netlist, {count} in the placement report")
        worst = fields[4] if direction == "input" else fields[-1]
        picked = [worst] if worst in members else []
        step = max(1, len(members) // sample)
        picked += [port for port in members[::step] if port not in picked][:sample]
        picked += [port for port in members if any(glob_match(port, pattern) for pattern in extra)
                   and port not in picked]
        chosen[name] = picked
    for name in CLASSES:
        if name not in chosen:
            problems.append(f"the placement report lacks the class {name}")
    chosen["resets"] = [port for port in RESETS if port in ports]
    return chosen, problems


def environment_file(path, lines, clock, inputs, outputs):
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
        for port in inputs:
            out.write(f"set_input_delay 0 -clock {clock} [get_ports {{{port}}}]\n")
        for port in outputs:
            out.write(f"set_output_delay 0 -clock {clock} [get_ports {{{port}}}]\n")


def block_file(path, lines, mode, ports):
    """The block's own constraints, and the flat form of the context file's cfg_ multicycle: on the netlist the
    configuration registers run on ctrl_clk, so the launch edge moves for inputs and the capture edge for outputs."""
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
        if mode == "shift":
            return
        for port, direction in ports.items():
            if not port.startswith("cfg_"):
                continue
            if direction == "input":
                out.write(f"set_multicycle_path 2 -setup -start -from [get_ports {{{port}}}]\n")
                out.write(f"set_multicycle_path 1 -hold -start -from [get_ports {{{port}}}]\n")
            else:
                out.write(f"set_multicycle_path 2 -setup -end -to [get_ports {{{port}}}]\n")
                out.write(f"set_multicycle_path 1 -hold -end -to [get_ports {{{port}}}]\n")


def wrapper_file(path, ports):
    buses = {}
    for port, direction in ports.items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        base, bit = (found.group(1), int(found.group(2))) if found else (port, None)
        buses.setdefault(base, (direction, []))[1].append(bit)
    lines = [f"module {DESIGN}_wrapper ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits[0] is not None else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append(f"  {DESIGN} u_block (" + ", ".join(f".{base}({base})" for base in buses) + ");")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# The kit's clock gate passes no edge in the timer while its enable or test enable is held high, so flat timing
# reads copies of the sequential libraries without that condition, as sign-off does
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def ungated_libraries(folder, corners):
    os.makedirs(folder, exist_ok=True)
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    problems = []
    for corner in corners:
        names = [name for name in sorted(os.listdir(kit)) if re.fullmatch(rf"asap7sc7p5t_SEQ_\w+_{corner}_nldm_\d+\.lib", name)]
        if not names:
            problems.append(f"no sequential library of {corner} in {kit}")
        for name in names:
            with open(os.path.join(kit, name)) as text:
                lines = text.read().split("\n")
            kept = [line for line in lines if line.strip() != GATE_CONDITION]
            if len(kept) == len(lines):
                problems.append(f"{name} holds no clock gate condition to take out")
            with open(os.path.join(folder, name), "w") as out:
                out.write("\n".join(kept))
    return problems


# Timer sessions

def timer_job(label, work, timeout, **settings):
    out = os.path.join(work, f"{label}.txt")
    log_file = os.path.join(work, f"{label}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, MODEL_CHECK_OUT=out)
    environment.update({f"MODEL_CHECK_{key.upper()}": value for key, value in settings.items()})
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", SCRIPT], env=environment, capture_output=True,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        return label, ["sta is not installed"], None
    except subprocess.TimeoutExpired:
        return label, [f"the {label} session ran past {timeout} s"], None
    text = result.stdout + result.stderr
    with open(log_file, "w") as log:
        log.write(text)
    problems = []
    judged = False
    for line in text.splitlines():
        if line.startswith("check: kit read"):
            judged = True
        elif line.startswith("check: error"):
            problems.append(line[len("check: error "):])
        elif TOOL_MESSAGE.match(line) and (judged or re.search(r"error", line, re.IGNORECASE)):
            problems.append(line.strip())
    if result.returncode != 0 or "check: done" not in text:
        problems.append(f"the {label} session did not finish (status {result.returncode}, see {log_file})")
    records = {}
    if os.path.isfile(out):
        with open(out) as text:
            for line in text.read().splitlines():
                fields = line.split()
                if len(fields) < 3 or (fields[2] != "none" and len(fields) != 3):
                    problems.append(f"{label} wrote an unreadable record '{line}'")
                    continue
                records[(fields[0], fields[1])] = (None if fields[2] == "none" else float(fields[2]),
                                                   fields[3] if len(fields) > 3 else "")
    return label, problems, records


# Read-back of the test modes

def readback(mode, pins, port_clock):
    """Problems with the arcs that a mode's model must and must not carry."""
    problems = []
    for held in ("test_mode",) if mode == "func" else ("test_mode", "scan_en"):
        if pins.get(held):
            problems.append(f"{held} has arcs, but the mode holds it constant")
    if mode == "func" and not any(related == "clk" for related, _ in pins.get("scan_en", [])):
        problems.append("scan_en has no arc on clk")
    for pin, arcs in pins.items():
        if pin.startswith(("scan_in[", "scan_out[")):
            if not arcs:
                problems.append(f"{pin} has no arc")
            elif {related for related, _ in arcs} != {port_clock}:
                problems.append(f"{pin} has arcs on {', '.join(sorted({related for related, _ in arcs}))}, "
                                f"not {port_clock}")
    return problems


def compare(check, port, flat, model, bound, reset):
    """One port's verdict: (problem or None, optimism, pessimism, note)."""
    flat_slack, reason = flat
    model_slack, _ = model
    if flat_slack is None and model_slack is None:
        if reason in ("constant", "unread"):
            return None, None, None, reason
        if reset and check in ("hold", "min"):
            return None, None, None, "no hold check"
        return f"{check} at {port}: neither side times it, and the port is not constant or unread", None, None, ""
    if flat_slack is None:
        return f"{check} at {port}: the model has an arc that flat timing lacks", None, None, ""
    if model_slack is None:
        return f"{check} at {port}: flat timing has a path that the model lacks", None, None, ""
    optimism = model_slack - flat_slack
    if optimism > 0.0005:
        return (f"{check} at {port}: the model is {optimism:.3f} ps more optimistic than flat timing "
                f"(slack {model_slack:.3f} against {flat_slack:.3f} ps)"), optimism, -optimism, ""
    if -optimism > bound:
        return (f"{check} at {port}: the model is {-optimism:.3f} ps more pessimistic than flat timing, past the "
                f"{bound:g} ps bound"), optimism, -optimism, ""
    return None, optimism, -optimism, ""


def check(args):
    views = args.views
    prefix = f"{DESIGN}_{args.grade}"
    work = args.work
    os.makedirs(work, exist_ok=True)
    replaced = dict(item.split("=", 1) for item in args.replace)
    failures = []
    ports = netlist_ports(os.path.join(views, f"{DESIGN}.v"))
    chosen, problems = choose_ports(ports, args.classes, args.sample, args.also)
    failures += [f"classes: {problem}" for problem in problems]
    sample = [port for members in chosen.values() for port in members]
    port_file = os.path.join(work, "ports.txt")
    with open(port_file, "w") as out:
        out.write("\n".join(sample) + "\n")
    wrapper = os.path.join(work, "wrapper.v")
    wrapper_file(wrapper, ports)
    print(f"check-models {args.grade}: {len(sample)} ports, " +
          ", ".join(f"{name} {len(members)}" for name, members in chosen.items()))

    def view(name):
        path = replaced.get(name, os.path.join(views, name))
        return path if os.path.isfile(path) else None

    jobs = []
    mode_setup = {}
    for mode in args.modes:
        sdc = view(f"{DESIGN}_{mode}.sdc")
        context = view(f"{prefix}_{mode}_context.sdc")
        models = {corner: view(f"{prefix}_{mode}_{corner}.lib") for corner in CORNERS}
        missing = [name for name, path in [(f"{DESIGN}_{mode}.sdc", sdc), (f"{prefix}_{mode}_context.sdc", context)]
                   + [(f"{prefix}_{mode}_{corner}.lib", path) for corner, path in models.items()] if path is None]
        if missing:
            failures.append(f"{mode}: {', '.join(missing)} missing")
            continue
        for corner, path in models.items():
            expected = f"{prefix}_{mode}_{corner}"
            if library_name(path) != expected:
                failures.append(f"{mode}: {os.path.basename(path)} holds library {library_name(path)}, not {expected}")
        environment, block, port_clocks = split_constraints(sdc)
        if len(port_clocks) != 1:
            failures.append(f"{mode}: {os.path.basename(sdc)} creates {len(port_clocks)} clocks at ports, not one")
            continue
        clock = port_clocks[0]
        inputs = [port for port in sample if ports[port] == "input" and port not in RESETS
                  and port not in ("clk", "scan_clk")]
        outputs = [port for port in sample if ports[port] == "output"]
        environment_path = os.path.join(work, f"{mode}_environment.sdc")
        environment_file(environment_path, environment, clock, inputs, outputs)
        block_path = os.path.join(work, f"{mode}_block.sdc")
        block_file(block_path, block, mode, ports)
        for problem in readback(mode, liberty_pins(models["SS"]), clock):
            failures.append(f"{mode}: read-back of {os.path.basename(models['SS'])}: {problem}")
        mode_setup[mode] = models
        for corner in CORNERS:
            checks = " ".join(CHECKS.get(corner, ()))
            common = dict(corner=corner, ports=port_file, environment=environment_path, checks=checks)
            jobs.append(dict(label=f"{mode}_{corner}_model", side="model", model=models[corner], context=context,
                             wrapper=wrapper, **common))
            if checks:
                jobs.append(dict(label=f"{mode}_{corner}_flat", side="flat", block=block_path,
                                 netlist=os.path.join(views, f"{DESIGN}.v"),
                                 spef=os.path.join(views, f"{DESIGN}_{corner}.spef"), **common))

    liberty = os.path.join(work, "liberty")
    failures += [f"libraries: {problem}" for problem in ungated_libraries(liberty, CHECKS)]
    for job in jobs:
        job["liberty"] = liberty

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(timer_job, job.pop("label"), work, args.timeout, **job) for job in
                   sorted(jobs, key=lambda job: job["side"] != "flat")]
        for future in futures:
            label, problems, records = future.result()
            results[label] = records
            failures += [f"{label}: {problem}" for problem in problems]

    print(f"{'mode':<8} {'check':<6} {'corner':<6} {'ports':>5} {'worst optimism':>27} {'worst pessimism':>27} "
          f"{'bound':>6}  verdict")
    for mode in mode_setup:
        for corner, kinds in CHECKS.items():
            flat = results.get(f"{mode}_{corner}_flat")
            model = results.get(f"{mode}_{corner}_model")
            for kind in kinds:
                if flat is None or model is None:
                    failures.append(f"{mode}: no {kind} records at {corner}")
                    continue
                optimism, pessimism, compared, notes, local = None, None, 0, {}, []
                direction = "input" if kind in ("setup", "hold") else "output"
                for port in sample:
                    if ports[port] != direction or port in ("clk", "scan_clk"):
                        continue
                    key = (kind, port)
                    if key not in flat or key not in model:
                        local.append(f"{kind} at {port}: no record from {'flat timing' if key not in flat else 'the model'}")
                        continue
                    problem, more, less, note = compare(kind, port, flat[key], model[key], args.bound,
                                                        port in RESETS)
                    if problem:
                        local.append(problem)
                    if note:
                        notes[note] = notes.get(note, 0) + 1
                    if more is not None:
                        compared += 1
                        if optimism is None or more > optimism[0]:
                            optimism = (more, port)
                        if pessimism is None or less > pessimism[0]:
                            pessimism = (less, port)
                failures += [f"{mode} {corner}: {problem}" for problem in local]
                shown = (f"{optimism[0]:+8.1f} {optimism[1]:<18.18s} {pessimism[0]:8.1f} {pessimism[1]:<18.18s}"
                         if optimism else f"{'':>48}")
                extra = ", ".join(f"{count} {note}" for note, count in notes.items())
                print(f"{mode:<8} {kind:<6} {corner:<6} {compared:5d} {shown} {args.bound:6g}  "
                      f"{'FAIL' if local else 'PASS'}" + (f" ({extra})" if extra else ""))
    print("worst optimism: model slack less flat slack, in ps (above 0 fails); worst pessimism: flat less model")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "PASS" if not failures else "FAIL"
    print(f"check-models {args.grade}: {verdict}, {len(failures)} faults")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    context = commands.add_parser("context", help="fill a context template for a grade and mode")
    context.add_argument("template")
    context.add_argument("--models", nargs="+", required=True, help="the mode's models of every corner")
    context.add_argument("--netlist", required=True)
    context.add_argument("--grade", required=True)
    context.add_argument("--period", required=True, help="core period in ps")
    context.add_argument("-o", "--output", required=True)

    checking = commands.add_parser("check", help="hold the models to flat timing at a sample of ports")
    checking.add_argument("views", help="folder of the models, context files, netlist, SPEF and mode constraints")
    checking.add_argument("--grade", required=True)
    checking.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    checking.add_argument("--classes", required=True, help="port_classes.rpt of the placement")
    checking.add_argument("--sample", type=int, default=6, help="ports of each class besides its worst")
    checking.add_argument("--also", nargs="*", default=[], help="port patterns sampled besides")
    checking.add_argument("--bound", type=float, required=True, help="pessimism allowed, in ps")
    checking.add_argument("--replace", action="append", default=[], metavar="VIEW=FILE",
                          help="check FILE in place of the folder's VIEW")
    checking.add_argument("--work", required=True)
    checking.add_argument("--jobs", type=int, default=2)
    checking.add_argument("--timeout", type=int, default=1200, help="seconds for one timer session")
    args = parser.parse_args()
    return write_context(args) if args.command == "context" else check(args)


if __name__ == "__main__":
    sys.exit(main())
