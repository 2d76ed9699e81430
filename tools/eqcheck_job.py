#!/usr/bin/env python3
"""Lay out an eqcheck run: inputs one folder below the job, netlist copies and the job file."""

import argparse
import pathlib
import re
import shutil
import sys


def strip_ports(text, ports):
    """Turn output ports of the top into plain wires, for outputs that the golden design lacks."""
    for port in ports:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        if not header:
            sys.exit("eqcheck_job: no module header in the netlist")
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"eqcheck_job: the netlist has no port {port}")
        names.remove(port)
        text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
        text, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"wire\1{port};", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def bridge_lockups(text, cell, buffer):
    """Replace scan lockup latches by buffers where they feed nothing but scan inputs.

    With the scan enable held at 0 the latches cannot be seen, yet a register-by-register proof finds no partner
    for them. A latch whose output reaches any other pin stops the job, so that no functional latch is bridged.
    """
    latch = re.compile(rf"\b{re.escape(cell)}\s+(\S+)\s*\(\s*\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\s*\);")
    outputs = {match.group(3).strip() for match in latch.finditer(text)}

    # Loads of each net, and the output of each buffer or inverter by its input net
    loads = {}
    passes = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        for pin, net in connections.items():
            if not (master == cell and pin == "Q") and pin not in ("Y", "QN", "Q"):
                loads.setdefault(net, []).append((master, name, pin))
        if re.match(r"(BUF|INV|HB)", master) and "A" in connections and "Y" in connections:
            passes[(name, connections["A"])] = connections["Y"]

    # A lockup output may reach scan inputs through buffers and inverters that layout repair added
    frontier = list(outputs)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for master, name, pin in loads.get(net, []):
            if pin == "SI":
                continue
            if (name, net) in passes and pin == "A":
                following = passes[(name, net)]
                if following not in seen:
                    seen.add(following)
                    frontier.append(following)
                continue
            sys.exit(f"eqcheck_job: lockup output {net} reaches {name}/{pin}")

    def bridge(match):
        name, data, output = (group.strip() for group in match.groups())
        return f"{buffer} {name} (.A({data}), .Y({output}));"

    text, count = latch.subn(bridge, text)
    print(f"eqcheck_job: {count} lockup latches bridged")
    return text


def golden_x(findings):
    """dont_care where the reference holds values that the RTL leaves open, as the reference's notes advise."""
    kinds = {"x", "undriven", "full_case", "parallel_case"}
    lines = pathlib.Path(findings).read_text().splitlines()
    open_values = [line for line in lines if line.split(" ", 1)[0] in kinds]
    for line in open_values:
        print(f"eqcheck_job: {line}")
    return "dont_care" if open_values else "free"


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="job folder, not behind a symbolic link")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--golden-netlist", help="a netlist as golden, paired register by register; else in/ref.v")
    parser.add_argument("--stages", help="the synthesis stages that guide the search")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--ignore-cell", nargs="*", default=[])
    parser.add_argument("--lockup", nargs=2, metavar=("LATCH", "BUFFER"), help="lockup latch cell and its bridge")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, required=True, help="budget_wall_s, in seconds")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    if folder.resolve() != folder.absolute():
        sys.exit(f"eqcheck_job: {folder} lies behind a symbolic link")
    inputs = folder / "in"
    inputs.mkdir(exist_ok=True)

    netlist = strip_ports(pathlib.Path(args.netlist).read_text(), args.remove_port)
    if args.lockup:
        netlist = bridge_lockups(netlist, *args.lockup)
    (inputs / "net.v").write_text(netlist)

    if args.golden_netlist:
        golden = strip_ports(pathlib.Path(args.golden_netlist).read_text(), args.remove_port)
        (inputs / "golden.v").write_text(golden)
        paths = ["  - ['in/golden.v']", "  - ['in/net.v']"]
        claim = ["registers: paired"]
    else:
        if not (inputs / "ref.v").exists():
            sys.exit(f"eqcheck_job: no reference at {inputs / 'ref.v'}")
        paths = ["  - ['in/ref.v', 'in/ref.v.boxes']", "  - ['in/net.v', 'in/ref.v.boxes']"]
        claim = ["mode: replace", f"golden_x: {golden_x(inputs / 'ref.findings')}", "coarse_cells: true"]

    lines = ["input_paths:", *paths,
             f"verilog_design1_top: '{args.top}'",
             f"verilog_design2_top: '{args.top}'",
             f"liberty_files: {quoted(str(pathlib.Path(path).resolve()) for path in args.liberty)}",
             *claim,
             f"clock: {quoted(args.clock)}"]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        pairs = (item.split("=") for item in args.constant)
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in pairs) + "}")
    if args.ignore_cell:
        lines.append(f"ignored_cells: {quoted(args.ignore_cell)}")
    if args.stages:
        lines.append("hints: ['in/stages']")
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(args.stages, inputs / "stages")
    lines += [f"threads: {args.threads}",
              f"budget_wall_s: {args.wall}",
              "report_json: 'report.json'",
              "log_file: 'eqcheck.log'"]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
