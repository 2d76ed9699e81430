#!/usr/bin/env python3
"""Hold the scan_en tree of a placed design to its insertion target at SS."""

import argparse
import sys

# Scan enable and clock-gate test pins that the tree must reach
ENABLE_PINS = ("/SE", "/TE")


def read_report(path):
    rows = []
    with open(path) as report:
        header = report.readline().rstrip("\n")
        if header != "pin\tinsertion_ps":
            raise ValueError(f"{path} does not begin with the header 'pin<TAB>insertion_ps'")
        for number, line in enumerate(report, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: expected a pin and an insertion, found '{line.rstrip()}'")
            rows.append((fields[0], float(fields[1])))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="scan_enable.tsv written by placement")
    parser.add_argument("--target", type=float, required=True, help="insertion target in ps")
    parser.add_argument("--least-pins", type=int, default=1000, help="fewest enable pins the report must hold")
    args = parser.parse_args()

    try:
        rows = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL scan enable: {error}")
        return 1

    failures = []
    enable_rows = [row for row in rows if row[0].endswith(ENABLE_PINS)]
    if len(enable_rows) < args.least_pins:
        failures.append(f"the report holds {len(enable_rows)} enable pins, fewer than {args.least_pins}")
    if enable_rows:
        pin, worst = max(enable_rows, key=lambda row: row[1])
        mean = sum(row[1] for row in enable_rows) / len(enable_rows)
        late = sum(1 for row in enable_rows if row[1] > args.target)
        print(f"scan enable: {len(enable_rows)} pins, insertion {min(row[1] for row in enable_rows):.1f} to "
              f"{worst:.1f} ps (mean {mean:.1f} ps) at SS, target {args.target:.0f} ps")
        if late:
            failures.append(f"{late} of them past the {args.target:.0f} ps target, the latest {pin} at {worst:.1f} ps")

    for failure in failures:
        print(f"FAIL scan enable: {failure}")
    print("scan enable check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
