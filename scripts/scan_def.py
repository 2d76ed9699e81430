#!/usr/bin/env python3
"""Scan chain order of latina_lsu as DEF SCANCHAINS, traced from the scan inputs of the netlist."""

import argparse
import json
import re
import sys

DESIGN = "latina_lsu"
CHAINS = 16
DBU = 1000

# Chain elements by master prefix: kind, scan input, output and scan bits
ELEMENTS = {"SDFH": ("flop", "SI", "QN", 1), "DLL": ("lockup", "D", "Q", 0)}

# Buffers and inverters pass a scan path from A to Y
PASSING = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")

SCAN_PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")


def element_of(master):
    for prefix, element in ELEMENTS.items():
        if master.startswith(prefix):
            return element
    return None


def port_number(name):
    return int(SCAN_PORT.match(name).group(2))


def def_name(name):
    """Instance name as DEF and the database write it, with bus brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]/])", r"\\\1", name)


# Netlist

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    """Ports with their directions, instances as (master, {pin: net}), and assigned nets as {left: right}."""
    with open(path) as netlist_file:
        text = netlist_file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
    if len(modules) != 1:
        raise ValueError(f"{path} holds {len(modules)} modules, not one flat module")

    # Escaped names may hold any printing character but white space, so statements end at a ';' outside them
    statements = re.findall(r"(?:\\\S*\s|[^;\\])+;", text[text.index(modules[0]) + len(modules[0]):])
    ports = {}
    instances = {}
    assigned = {}
    for statement in statements[1:]:
        statement = statement.strip().rstrip(";").strip()
        words = statement.split()
        if not words or words[0] == "endmodule":
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            found = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.DOTALL)
            kind, high, low, names = found.groups()
            if kind == "wire":
                continue
            for name in re.findall(r"\\\S+|\w+", names):
                name = net_name(name)
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
        elif words[0] == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            assigned[net_name(left)] = net_name(right)
        else:
            found = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.DOTALL)
            if not found:
                raise ValueError(f"{path}: statement not understood: {statement[:120]}")
            master, name, body = found.groups()
            pins = {pin: net_name(net) for pin, net in
                    re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)", body) if net.strip()}
            instances[net_name(name)] = (master, pins)
    if "endmodule" not in text:
        raise ValueError(f"{path} ends without endmodule")
    return ports, instances, assigned


def trace_chains(ports, instances, assigned):
    """Chains from each scan_in port along the SI connections to a scan_out port, and the problems found."""
    problems = []
    drivers = {}
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
    for name, (master, pins) in instances.items():
        element = element_of(master)
        if element and element[2] in pins:
            drivers[pins[element[2]]] = ("element", name)
        elif PASSING.match(master) and "Y" in pins:
            drivers[pins["Y"]] = ("passing", name)
    for left, right in assigned.items():
        drivers.setdefault(left, ("assigned", right))

    def source_of(net):
        """Scan source behind a net through buffers, inverters and assigns, with the inverters passed."""
        inverters = 0
        for _ in range(len(instances) + len(assigned) + 1):
            kind, name = drivers.get(net, (None, None))
            if kind == "passing":
                master, pins = instances[name]
                inverters += bool(INVERTING.match(master))
                net = pins.get("A")
            elif kind == "assigned":
                net = name
            else:
                return (kind, name), inverters
        return (None, None), inverters

    # Each scan input and scan output port, traced back to the element or port that feeds it
    following = {}
    inverters = {}
    sinks = [(("element", name), pins.get(element_of(master)[1])) for name, (master, pins) in instances.items()
             if element_of(master)]
    sinks += [(("port", name), name) for name, direction in ports.items()
              if direction == "output" and SCAN_PORT.match(name)]
    for sink, net in sinks:
        if net is None:
            problems.append(f"{def_name(sink[1])} has no scan input connected")
            continue
        source, passed = source_of(net)
        if source[0] is None:
            if sink[0] == "port":
                problems.append(f"{sink[1]} is driven by no chain")
            continue
        following.setdefault(source, []).append(sink)
        inverters[sink] = passed

    chains = []
    placed = {}
    starts = sorted((port_number(name), name) for name, direction in ports.items()
                    if direction == "input" and SCAN_PORT.match(name))
    for number, scan_in in starts:
        chain = {"chain": number, "scan_in": scan_in, "scan_out": None, "elements": [], "inverting": 0}
        current = ("port", scan_in)
        while True:
            after = following.get(current, [])
            if len(after) != 1:
                where = scan_in if current[0] == "port" else def_name(current[1])
                problems.append(f"chain {number} {'ends' if not after else 'forks'} at {where}"
                                + (f" into {', '.join(def_name(name) for _, name in after[:3])}" if after else ""))
                break
            sink = after[0]
            chain["inverting"] += inverters[sink]
            if sink[0] == "port":
                chain["scan_out"] = sink[1]
                if sink[1] != f"scan_out[{number}]":
                    problems.append(f"chain {number} runs from {scan_in} to {sink[1]}")
                break
            if sink[1] in placed:
                problems.append(f"chain {number} meets {def_name(sink[1])} again, which chain {placed[sink[1]]} holds")
                break
            placed[sink[1]] = number
            kind = element_of(instances[sink[1]][0])[0]
            chain["elements"].append((sink[1], kind))
            chain["inverting"] += kind == "flop"
            current = sink
        chain["inverting"] %= 2
        chains.append(chain)

    loose = sorted(name for name, (master, _) in instances.items() if element_of(master) and name not in placed)
    if loose:
        problems.append(f"the chains leave out {len(loose)} of the scan flops and lockup latches: "
                        f"{', '.join(def_name(name) for name in loose[:4])}")
    if len(chains) != CHAINS:
        problems.append(f"the netlist has {len(chains)} scan_in ports, not {CHAINS}")
    return chains, problems


# DEF

def write_def(path, design, chains, instances):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", "", f"SCANCHAINS {len(chains)} ;"]
    for chain in chains:
        # The database's DEF reader stops on a chain without a partition, so each chain is a partition of
        # its own
        name = f"chain_{chain['chain']}"
        lines += [f"    - {name}", f"      + PARTITION {name}", f"      + START PIN {chain['scan_in']}",
                  "      + ORDERED"]
        for name, _ in chain["elements"]:
            _, scan_input, output, bits = element_of(instances[name][0])
            lines.append(f"        {def_name(name)} ( IN {scan_input} ) ( OUT {output} )"
                         + (f" ( BITS {bits} )" if bits != 1 else ""))
        lines += [f"      + STOP PIN {chain['scan_out']} ;"]
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def read_def(path):
    """Chains of a DEF SCANCHAINS section, each {name, start, stop, elements: [(instance, in, out, bits)]}."""
    problems = []
    with open(path) as def_file:
        text = re.sub(r"#[^\n]*", " ", def_file.read())
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    if not re.match(r"\s*VERSION\s+5\.\d+\s*;", text):
        problems.append("the DEF does not begin with its VERSION")
    if not design:
        problems.append("the DEF names no DESIGN")
    if not re.search(r"^\s*END\s+DESIGN\s*$", text, re.MULTILINE):
        problems.append("the DEF ends without END DESIGN")
    section = re.search(r"^\s*SCANCHAINS\s+(\d+)\s*;(.*?)^\s*END\s+SCANCHAINS\s*$", text, re.MULTILINE | re.DOTALL)
    if not section:
        return None, [], problems + ["the DEF holds no SCANCHAINS section"]

    chains = []
    for statement in (item.strip() for item in section.group(2).split(";")):
        if not statement:
            continue
        if not statement.startswith("-"):
            problems.append(f"the SCANCHAINS section holds '{statement[:60]}'")
            continue
        name, *parts = re.split(r"\s\+\s+", " " + statement[1:].strip() + " ")
        chain = {"name": name.strip(), "partition": None, "start": None, "stop": None, "elements": []}
        for part in parts:
            words = part.split()
            if words[0] in ("START", "STOP") and len(words) in (2, 3):
                chain[words[0].lower()] = tuple(words[1:])
            elif words[0] in ("ORDERED", "FLOATING"):
                if words[0] == "FLOATING":
                    problems.append(f"{chain['name']} leaves its order to the tool (FLOATING)")
                body = " ".join(words[1:])
                for instance, options in re.findall(r"(\S+)((?:\s*\(\s*(?:IN|OUT|BITS)\s+\S+\s*\))*)", body):
                    pins = dict(re.findall(r"\(\s*(IN|OUT|BITS)\s+(\S+)\s*\)", options))
                    try:
                        bits = int(pins.get("BITS", 1))
                    except ValueError:
                        problems.append(f"{chain['name']} gives {instance} the bits '{pins['BITS']}'")
                        bits = None
                    chain["elements"].append((instance, pins.get("IN"), pins.get("OUT"), bits))
            elif words[0] == "PARTITION" and len(words) in (2, 4):
                chain["partition"] = words[1]
            elif words[0] == "COMMONSCANPINS":
                problems.append(f"{chain['name']} has COMMONSCANPINS, which the hand-off does not use")
            else:
                problems.append(f"{chain['name']} has a statement '{part.strip()[:60]}' that is not DEF")
        chains.append(chain)
    if int(section.group(1)) != len(chains):
        problems.append(f"SCANCHAINS announces {section.group(1)} chains and lists {len(chains)}")
    return design.group(1) if design else None, chains, problems


def compare_def(chains, netlist_chains, instances):
    """Problems of DEF chains against the chains of the netlist: order, pins, ports and every flop once."""
    problems = []
    if len(chains) != CHAINS:
        problems.append(f"the DEF has {len(chains)} chains, not {CHAINS}")
    by_port = {chain["scan_in"]: chain for chain in netlist_chains}
    listed = {}
    for chain in chains:
        name = chain["name"]
        start, stop = chain["start"] or (), chain["stop"] or ()
        if len(start) != 2 or start[0] != "PIN" or start[1] not in by_port:
            problems.append(f"{name} does not start at a scan_in port ({' '.join(start) or 'no START'})")
            continue
        traced = by_port.pop(start[1])
        number = traced["chain"]
        if stop != ("PIN", traced["scan_out"]):
            problems.append(f"chain {number} stops at {' '.join(stop) or 'nothing'}, "
                            f"the netlist at {traced['scan_out']}")
        expected = [def_name(element) for element, _ in traced["elements"]]
        found = [element[0] for element in chain["elements"]]
        for instance in found:
            listed.setdefault(instance, []).append(number)
        for place, (ours, theirs) in enumerate(zip(found, expected)):
            if ours != theirs:
                problems.append(f"chain {number} departs from the netlist's SI order at element {place + 1}: "
                                f"the DEF lists {ours}, the netlist has {theirs}")
                break
        else:
            if len(found) != len(expected):
                problems.append(f"chain {number} lists {len(found)} elements, the netlist's SI order {len(expected)}")
        masters = {def_name(element): instances[element][0] for element, _ in traced["elements"]}
        for instance, scan_input, output, bits in chain["elements"]:
            if instance in masters:
                _, want_input, want_output, want_bits = element_of(masters[instance])
                if (scan_input, output, bits) != (want_input, want_output, want_bits):
                    problems.append(f"chain {number} gives {instance} ( IN {scan_input} ) ( OUT {output} ) "
                                    f"( BITS {bits} ), not {want_input}, {want_output} and {want_bits}")
    if by_port:
        problems.append(f"no chain of the DEF starts at {', '.join(sorted(by_port, key=port_number))}")

    flops = {def_name(name) for name, (master, _) in instances.items()
             if element_of(master) and element_of(master)[0] == "flop"}
    missing = sorted(flops - set(listed))
    if missing:
        problems.append(f"the DEF leaves out {len(missing)} of the netlist's scan flops: {', '.join(missing[:4])}")
    repeated = sorted(name for name, numbers in listed.items() if len(numbers) > 1)
    if repeated:
        problems.append(f"the DEF lists {len(repeated)} elements more than once: {', '.join(repeated[:4])}")
    return problems


def read_record(path):
    with open(path) as record_file:
        record = json.load(record_file)
    return {chain["chain"]: chain for chain in record["chains"]}


def compare_record(chains, record):
    """Problems of chains, each (number, [instance as DEF names it], flops), against the chain record."""
    problems = []
    for number, names, flops in chains:
        recorded = record.get(number)
        if recorded is None:
            problems.append(f"chain {number} is not in the chain record")
            continue
        if flops != recorded["length"]:
            problems.append(f"chain {number} holds {flops} flops, the chain record {recorded['length']}")
        order = [element["name"] for element in recorded["elements"]]
        if order != names:
            place = next((index for index, pair in enumerate(zip(order, names)) if pair[0] != pair[1]),
                         min(len(order), len(names)))
            problems.append(f"chain {number} departs from the chain record at element {place + 1}")
    missing = sorted(set(record) - {number for number, _, _ in chains})
    if missing:
        problems.append(f"chains {', '.join(map(str, missing))} of the chain record are missing")
    return problems


def record_form(chains):
    return [(chain["chain"], [def_name(name) for name, _ in chain["elements"]],
             sum(kind == "flop" for _, kind in chain["elements"])) for chain in chains]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist of the hand-off")
    parser.add_argument("--chains", required=True, help="scan_chains.json of the clock tree stage")
    parser.add_argument("--design", default=DESIGN)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        ports, instances, assigned = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"scan: {error}")
    chains, problems = trace_chains(ports, instances, assigned)
    try:
        problems += compare_record(record_form(chains), read_record(args.chains))
    except (OSError, ValueError, KeyError) as error:
        problems.append(f"the chain record {args.chains} can't be read: {error!r}")
    for problem in problems:
        print(f"FAIL scan: {problem}")
    if problems:
        return 1

    write_def(args.output, args.design, chains, instances)
    for chain in chains:
        kinds = [kind for _, kind in chain["elements"]]
        latches = kinds.count("lockup")
        print(f"scan: chain {chain['chain']}, {kinds.count('flop')} flops, {latches} lockup "
              f"latch{'' if latches == 1 else 'es'}, scan_out shows scan_in{' inverted' if chain['inverting'] else ''}")
    print(f"scan: {len(chains)} chains written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
