#!/usr/bin/env python3
"""Hold buffers of a routed layout by cause, read from its DEF: each chain of hold buffers is followed up to
the cell or port that drives it and down to the pins that it delays."""

import argparse
import collections
import glob
import os
import re
import sys

CAUSES = ("input port to register", "shift", "macro input", "other")


def pin_directions(lef_files):
    directions = {}
    for file_name in lef_files:
        master = pin = None
        with open(file_name) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master, pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    if not directions:
        sys.exit("hold_buffers: no pin directions in the LEF files")
    return directions


def read_def(file_name):
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(file_name) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    statement = [line]
                elif statement and not statement[-1].rstrip().endswith(";"):
                    statement.append(line)
                if statement and line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    name = text.split()[1]
                    head = text.split("+")[0]
                    nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    statement = []
    if not masters or not nets:
        sys.exit(f"hold_buffers: {file_name} has no components or no nets")
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed layout")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="an earlier stage's DEF; a buffer counts for the first stage that holds it")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, glob patterns allowed")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold buffers")
    parser.add_argument("--label", default="last", help="column of the buffers that no earlier stage holds")
    arguments = parser.parse_args()

    lef_files = [name for pattern in arguments.lef for name in sorted(glob.glob(pattern))]
    directions = pin_directions(lef_files)
    masters, nets = read_def(arguments.def_file)

    def is_output(instance, pin):
        master = masters.get(instance)
        if master is None:
            sys.exit(f"hold_buffers: {instance} is not a component")
        direction = directions.get((master, pin))
        if direction is None:
            sys.exit(f"hold_buffers: no direction for pin {pin} of {master}")
        return direction == "OUTPUT"

    buffers = sorted(name for name in masters if re.fullmatch(re.escape(arguments.prefix) + r"\d+", name))
    if not buffers:
        sys.exit("hold_buffers: the layout has no hold buffers")
    buffer_set = set(buffers)

    # Net of each instance pin, and driver and loads of each net
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[instance, pin] = net

    def driver(net):
        for instance, pin in nets[net]:
            if instance == "PIN":
                if pin not in ports_out:
                    return ("port", pin)
            elif is_output(instance, pin):
                return (instance, pin)
        return None

    def loads(net):
        found = []
        for instance, pin in nets[net]:
            if instance == "PIN":
                if pin in ports_out:
                    found.append(("port", pin))
            elif not is_output(instance, pin):
                found.append((instance, pin))
        return found

    ports_out = set()
    for net, connections in nets.items():
        if not any(is_output(instance, pin) for instance, pin in connections if instance != "PIN"):
            continue
        for instance, pin in connections:
            if instance == "PIN":
                ports_out.add(pin)

    # Chain ends of each buffer
    # Upwards the walk passes every buffer, so that a port reached through its input buffer counts as the port.
    def source(buffer):
        current = buffer
        seen = set()
        while current not in seen:
            seen.add(current)
            net = net_of.get((current, "A"))
            if net is None:
                sys.exit(f"hold_buffers: {current} has no input net")
            found = driver(net)
            if found is None:
                sys.exit(f"hold_buffers: net {net} has no driver")
            if found[0] == "port" or not masters[found[0]].startswith(("BUF", "HB")):
                return found
            current = found[0]
        sys.exit(f"hold_buffers: {buffer} sits on a loop of buffers")

    def sinks(buffer):
        pending = [buffer]
        found = []
        while pending:
            current = pending.pop()
            net = net_of.get((current, "Y"))
            if net is None:
                sys.exit(f"hold_buffers: {current} has no output net")
            for instance, pin in loads(net):
                if instance in buffer_set:
                    pending.append(instance)
                else:
                    found.append((instance, pin))
        return found

    macros = {name for name, master in masters.items() if master.startswith("fakeram")}
    stages = []
    for entry in arguments.stage:
        name, _, file_name = entry.partition("=")
        stage_masters, _ = read_def(file_name)
        stages.append((name, {b for b in stage_masters if re.fullmatch(re.escape(arguments.prefix) + r"\d+", b)}))

    counts = collections.Counter()
    by_stage = collections.Counter()
    for buffer in buffers:
        start = source(buffer)
        ends = sinks(buffer)
        if any(instance in macros for instance, _ in ends):
            cause = "macro input"
        elif ends and all(pin == "SI" or instance == "port" and pin.startswith("scan_out") for instance, pin in ends):
            cause = "shift"
        elif start[0] == "port" and start[1].startswith("scan_in"):
            cause = "shift"
        elif start[0] == "port":
            cause = "input port to register"
        else:
            cause = "other"
        stage = next((name for name, members in stages if buffer in members), arguments.label)
        counts[cause] += 1
        by_stage[stage, cause] += 1

    stage_names = [name for name, _ in stages] + [arguments.label]
    print(f"{'cause':<26}" + "".join(f"{name:>8}" for name in stage_names) + f"{'total':>8}")
    for cause in CAUSES:
        print(f"{cause:<26}" + "".join(f"{by_stage[name, cause]:>8}" for name in stage_names) + f"{counts[cause]:>8}")
    print(f"{'total':<26}" + "".join(f"{sum(by_stage[name, c] for c in CAUSES):>8}" for name in stage_names)
          + f"{len(buffers):>8}")


if __name__ == "__main__":
    main()
