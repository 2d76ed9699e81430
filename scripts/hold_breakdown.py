#!/usr/bin/env python3
"""Hold buffers of a stage by the mode and corner that needed them, by endpoint kind and by cause, and the
loss of hold slack per endpoint from one stage to a later one."""

import argparse
import collections
import csv
import json
import os
import re
import statistics
import sys

csv.field_size_limit(sys.maxsize)

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "typical", "fast")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
UNCERTAINTY = 8.0
PS = 1e12


def endpoint_kind(pin, macros):
    instance, _, name = pin.rpartition("/")
    if not instance:
        return "output port"
    if instance in macros:
        return "macro input"
    if name == "SI":
        return "scan input"
    if name == "ENA":
        return "clock gate enable"
    if name == "D" and instance.startswith("scan_lockup"):
        return "other"
    if name == "D":
        return "data input"
    return "other"


def read_checks(file_name, macros):
    checks = {}
    with open(file_name) as file:
        for check in json.load(file)["checks"]:
            if check.get("type") != "check":
                continue
            source = check["source_clock_path"]
            target = check["target_clock_path"]
            if not source or not target:
                continue
            launch = source[-1]["arrival"] * PS
            capture = target[-1]["arrival"] * PS
            credit = -check["crpr"] * PS
            library_hold = -check["margin"] * PS
            start = check["startpoint"]
            instance = start.rpartition("/")[0]
            if "/" not in start:
                launch_kind = "port"
            elif instance in macros:
                launch_kind = "macro"
            else:
                launch_kind = "register"
            source_pins = [point["pin"] for point in source]
            target_pins = [point["pin"] for point in target]
            common = 0
            for first, second in zip(source_pins, target_pins):
                if first != second:
                    break
                common += 1
            shared_leaf = launch_kind != "port" and len(source_pins) > 1 and len(target_pins) > 1 \
                and source_pins[-2] == target_pins[-2]
            checks[check["endpoint"]] = {
                "slack": check["slack"] * PS,
                "data": check["data_arrival_time"] * PS - launch,
                "skew": capture - launch,
                "credit": credit,
                "effective_skew": capture - credit - launch,
                "library_hold": library_hold,
                "start": start,
                "launch_kind": launch_kind,
                "shared_leaf": shared_leaf,
                "common_pins": common,
                "target_depth": len(target_pins),
            }
    return checks


def cause(record, margin):
    meets_without_skew = record["data"] - record["library_hold"] - UNCERTAINTY - margin >= 0.0
    if record["launch_kind"] == "port":
        return "port budget at mean arrival"
    if record["launch_kind"] == "macro":
        return "macro output"
    if meets_without_skew:
        return "skew"
    if record["effective_skew"] <= 10.0:
        return "short path"
    return "short path and skew"


def bin_order(label):
    if label.startswith("under"):
        return -1.0
    number = re.match(r"-?[\d.]+", label)
    return float(number.group(0)) if number else float("inf")


def percentiles(values):
    if not values:
        return "-"
    values = sorted(values)
    pick = lambda share: values[min(len(values) - 1, int(share * len(values)))]
    return "%6.1f %6.1f %6.1f %6.1f %6.1f" % (values[0], pick(0.25), pick(0.5), pick(0.75), values[-1])


def table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))


def read_macros(folder):
    file_name = os.path.join(folder, "macros.txt")
    if not os.path.exists(file_name):
        sys.exit("hold_breakdown: %s is missing" % file_name)
    with open(file_name) as file:
        return {line.strip() for line in file if line.strip()}


def breakdown(arguments):
    modes = [mode for mode in MODES if os.path.isdir(os.path.join(arguments.folder, mode))]
    if not modes:
        sys.exit("hold_breakdown: no mode folder in %s" % arguments.folder)
    macros = read_macros(os.path.join(arguments.folder, modes[0]))
    buffers = collections.defaultdict(lambda: {"loads": set(), "kinds": set(), "endpoints": set()})
    with open(os.path.join(arguments.folder, modes[0], "buffers.tsv")) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            entry = buffers[row["buffer"]]
            entry["loads"].add(row["load"])
            entry["kinds"].add(row["kind"])
            entry["endpoints"].update(row["endpoints"].split())

    timing = {}
    for mode in modes:
        for corner in CORNERS:
            file_name = os.path.join(arguments.folder, mode, "hold_%s.json" % corner)
            if not os.path.exists(file_name):
                sys.exit("hold_breakdown: %s is missing" % file_name)
            timing[mode, corner] = read_checks(file_name, macros)

    margin = arguments.margin
    needed = collections.Counter()
    worst_scene = collections.Counter()
    only_mode = collections.Counter()
    by_kind = collections.Counter()
    by_cause = collections.Counter()
    kind_cause = collections.Counter()
    samples = collections.defaultdict(lambda: {"skew": [], "data": [], "credit": []})
    shared = collections.Counter()
    lines = []
    slack_bins = collections.Counter()
    for name, entry in sorted(buffers.items()):
        worst = None
        scenes = set()
        for (mode, corner), checks in timing.items():
            for endpoint in entry["endpoints"]:
                record = checks.get(endpoint)
                if record is None:
                    continue
                if record["slack"] < margin:
                    scenes.add((mode, corner))
                if worst is None or record["slack"] < worst[2]["slack"] - 0.05:
                    worst = (mode, corner, record, endpoint)
        for scene in scenes:
            needed[scene] += 1
        modes_needing = {mode for mode, _ in scenes}
        if len(modes_needing) == 1:
            only_mode[next(iter(modes_needing))] += 1
        if worst is None:
            slack_bins["over the report limit"] += 1
            lines.append([name, "-", "-", "-", "-", "-", "-", "-", "-"])
            continue
        mode, corner, record, endpoint = worst
        slack = record["slack"]
        slack_bins["under 0" if slack < 0 else "0 to %g" % margin if slack < margin else
                   "%g to %g" % (margin, margin + 5) if slack < margin + 5 else "%g and over" % (margin + 5)] += 1
        if not scenes:
            lines.append([name, mode, CORNER_NAMES[corner], endpoint, "-", "-", "%.1f" % slack, "-", "-"])
            continue
        worst_scene[mode, corner] += 1
        kind = endpoint_kind(endpoint, macros)
        reason = cause(record, margin)
        by_kind[kind] += 1
        by_cause[reason] += 1
        kind_cause[kind, reason] += 1
        samples[reason]["skew"].append(record["effective_skew"])
        samples[reason]["data"].append(record["data"])
        samples[reason]["credit"].append(record["credit"])
        if record["launch_kind"] == "register":
            shared["shared leaf" if record["shared_leaf"] else "different leaves"] += 1
        lines.append([name, mode, CORNER_NAMES[corner], endpoint, kind, reason, "%.1f" % slack,
                      "%.1f" % record["effective_skew"], "%.1f" % record["data"]])
    worst_scene["none"] = sum(count for key, count in slack_bins.items()
                              if not key.startswith("under") and not key.startswith("0 to"))

    total = len(buffers)
    print("%d hold buffers, margin %.1f ps, modes %s" % (total, margin, " ".join(modes)))
    rows = []
    for mode in modes:
        rows.append([mode] + ["%d / %d" % (needed[mode, corner], worst_scene[mode, corner]) for corner in CORNERS]
                    + [only_mode[mode]])
    rows.append(["none", "", "", "", worst_scene["none"]])
    table("(a) buffers needed by each mode and corner / by the worst one", ["mode"] + [CORNER_NAMES[c] for c in CORNERS]
          + ["this mode only"], rows)
    table("worst slack of the buffer's endpoints without the buffers", ["slack, ps", "buffers"],
          [[key, count] for key, count in sorted(slack_bins.items(), key=lambda item: bin_order(item[0]))])
    table("(b) by endpoint kind of the worst endpoint", ["kind", "buffers"],
          [[kind, count] for kind, count in by_kind.most_common()])
    table("(c) by cause", ["cause", "buffers", "effective skew min q1 med q3 max", "data delay min q1 med q3 max",
                           "common path credit med"],
          [[reason, count, percentiles(samples[reason]["skew"]), percentiles(samples[reason]["data"]),
            "%.1f" % statistics.median(samples[reason]["credit"]) if samples[reason]["credit"] else "-"]
           for reason, count in by_cause.most_common()])
    table("kind by cause", ["kind", "cause", "buffers"],
          [[kind, reason, count] for (kind, reason), count in kind_cause.most_common()])
    table("register to register: launch and capture leaf", ["leaves", "buffers"],
          [[key, count] for key, count in shared.most_common()])
    if arguments.endpoints:
        with open(arguments.endpoints, "w") as file:
            file.write("\t".join(["buffer", "mode", "corner", "endpoint", "kind", "cause", "slack", "effective_skew",
                                  "data"]) + "\n")
            for line in lines:
                file.write("\t".join(line) + "\n")


END_LINE = re.compile(r"^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$")


def read_ends(file_name):
    """Hold slack by endpoint from a report in the timer's end format, ps"""
    slacks = {}
    with open(file_name) as file:
        for line in file:
            match = END_LINE.match(line.strip())
            if match:
                slacks[match.group(1)] = float(match.group(2))
    if not slacks:
        sys.exit("hold_breakdown: no endpoint in %s" % file_name)
    return slacks


def read_signoff(file_name):
    """Hold slack by endpoint from sign-off's table of one mode and corner, ps"""
    slacks = {}
    with open(file_name) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"]:
                slacks[fields[5]] = float(fields[4]) * 1000.0
    if not slacks:
        sys.exit("hold_breakdown: no hold slack in %s" % file_name)
    return slacks


def loss(arguments):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            early_file = os.path.join(arguments.early, mode, "hold_%s.end" % corner)
            if not os.path.exists(early_file):
                continue
            early = read_ends(early_file)
            if arguments.signoff:
                late = read_signoff(os.path.join(arguments.late, mode, CORNER_NAMES[corner], "sta.tsv"))
            else:
                late = read_ends(os.path.join(arguments.late, mode, "hold_%s.end" % corner))
            ends = [end for end, slack in early.items() if slack < arguments.below and end in late]
            if not ends:
                continue
            for kind in ("all", "scan input", "other"):
                chosen = [end for end in ends if kind == "all" or (end.endswith("/SI") == (kind == "scan input"))]
                losses = sorted(early[end] - late[end] for end in chosen)
                if not losses:
                    continue
                pick = lambda share: losses[min(len(losses) - 1, int(share * len(losses)))]
                rows.append([mode, CORNER_NAMES[corner], kind, len(losses), "%.1f" % min(early.values()),
                             "%.1f" % min(late.values())] + ["%.1f" % value for value in
                                                             (pick(0.5), pick(0.95), pick(0.99), losses[-1])])
    if not rows:
        sys.exit("hold_breakdown: no endpoint in both timings")
    table("hold slack lost per endpoint from the first timing to the second, ps (endpoints under %g ps first)"
          % arguments.below, ["mode", "corner", "endpoints", "count", "worst first", "worst second", "median",
                              "95%", "99%", "most"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    buffers = commands.add_parser("buffers", help="hold buffers by mode and corner, endpoint kind and cause")
    buffers.add_argument("folder", help="folder with one subfolder a mode (buffers.tsv, macros.txt, hold_CORNER.json)")
    buffers.add_argument("--margin", type=float, required=True, help="hold margin of the stage's repair, ps")
    buffers.add_argument("--endpoints", help="write one line per buffer here (TSV)")
    compare = commands.add_parser("loss", help="hold slack lost per endpoint between two timings")
    compare.add_argument("early", help="folder with one subfolder a mode (hold_CORNER.end)")
    compare.add_argument("late", help="the same for a later stage, or sign-off's timing folder with --signoff")
    compare.add_argument("--signoff", action="store_true", help="the later timing is sign-off's (MODE/CORNER/sta.tsv)")
    compare.add_argument("--below", type=float, default=40.0, help="endpoints with less slack than this at first, ps")
    arguments = parser.parse_args()
    if arguments.command == "buffers":
        breakdown(arguments)
    else:
        loss(arguments)


if __name__ == "__main__":
    main()
