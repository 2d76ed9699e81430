#!/usr/bin/env python3
"""Count the Vt flavours of the standard cells in a DEF or a netlist and hold SLVT to its share."""

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.35
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters(path):
    text = open(path).read()
    if "COMPONENTS" in text:
        body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", body, re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a DEF or a Verilog netlist")
    args = parser.parse_args()

    counts = Counter()
    for master in masters(args.design):
        found = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", master)
        if found and not found.group(1).startswith(PHYSICAL):
            counts[FLAVOURS[found.group(2)]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL no standard cells in {args.design}")
        return 1
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"{flavour:5} {counts[flavour]:7d} {100 * counts[flavour] / total:6.2f}%")
    share = counts["SLVT"] / total
    if share > SLVT_LIMIT:
        print(f"FAIL SLVT holds {100 * share:.2f}% of {total} cells, more than {100 * SLVT_LIMIT:.0f}%")
        return 1
    print(f"Vt mix passed: SLVT {100 * share:.2f}% of {total} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
