#!/usr/bin/env python3
"""Macro clock lead and macro input hold of one layout stage, held to the plan's limits."""

import argparse
import csv
import sys

LEAD_FF_PS = 45.0


def read_table(path):
    with open(path) as table:
        lines = table.read().splitlines()
    notes = {}
    rows = []
    for line in lines:
        if line.startswith("#"):
            words = line[1:].split()
            if words and words[0] == "hold_buffers":
                words = words[1:]
            notes.update(zip(words[0::2], words[1::2]))
        elif line.strip():
            rows.append(line)
    return notes, list(csv.DictReader(rows, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("leads", help="macro_clock.tsv of a stage")
    parser.add_argument("holds", help="macro_hold.tsv of the same stage")
    args = parser.parse_args()

    notes, leads = read_table(args.leads)
    _, holds = read_table(args.holds)
    if not leads or not holds:
        print("FAIL no macro rows in the reports")
        return 1

    failures = []
    print(f"{'macro':<40} {'lead SS':>8} {'lead FF':>8} {'hold FF':>8}")
    macros = sorted({row["macro"] for row in leads})
    for macro in macros:
        by_corner = {row["corner"]: row for row in leads if row["macro"] == macro}
        if set(by_corner) != {"slow", "fast"}:
            failures.append(f"{macro} lacks a corner")
            continue
        lead_ff = float(by_corner["fast"]["lead"])
        print(f"{macro:<40} {float(by_corner['slow']['lead']):8.1f} {lead_ff:8.1f} "
              f"{float(by_corner['fast']['hold_worst']):8.1f}")
        if lead_ff < LEAD_FF_PS:
            failures.append(f"{macro} leads its registers by {lead_ff:.1f} ps at FF, under {LEAD_FF_PS:.0f} ps")

    fast_holds = [row for row in holds if row["corner"] == "fast"]
    failing = [row for row in fast_holds if float(row["hold_slack"]) < 0.0]
    worst = min(fast_holds, key=lambda row: float(row["hold_slack"]))
    print(f"macro inputs at FF: {len(fast_holds)}, worst hold {float(worst['hold_slack']):.1f} ps "
          f"at {worst['pin']}, {len(failing)} failing")
    for row in failing:
        failures.append(f"{row['pin']} misses hold by {-float(row['hold_slack']):.1f} ps at FF")
    kinds = {key: notes[key] for key in ("total", "macro", "scan", "other") if key in notes}
    print("hold buffers: " + ", ".join(f"{key} {value}" for key, value in kinds.items()))
    if "macro" not in kinds:
        failures.append("the report gives no count of hold buffers on macro inputs")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS macro clock lead and macro input hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
