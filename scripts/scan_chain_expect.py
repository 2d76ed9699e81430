#!/usr/bin/env python3
"""Shift depth and polarity of every scan chain, from the chain record, for the shift testbench."""

import argparse
import json
import sys

CHAINS = 16

# Polarity of each element kind for the flop output that the record names
INVERTS = {"QN": {"flop": 1, "lockup": 0}, "Q": {"flop": 0, "lockup": 0}}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", help="scan_chains.json written at stitching")
    parser.add_argument("-o", "--output", required=True, help="expectations for $readmemh")
    args = parser.parse_args()

    with open(args.record) as record_file:
        record = json.load(record_file)
    inverts = INVERTS.get(record.get("flop_output"))
    if inverts is None:
        sys.exit(f"scan record: unknown flop output {record.get('flop_output')!r}")
    chains = sorted(record["chains"], key=lambda chain: chain["chain"])
    if [chain["chain"] for chain in chains] != list(range(CHAINS)):
        sys.exit(f"scan record: chains {[chain['chain'] for chain in chains]}, not 0 to {CHAINS - 1}")

    # Each flop is one shift cycle. A lockup latch is open in the low phase, so it adds none.
    lines = []
    for chain in chains:
        kinds = [element["kind"] for element in chain["elements"]]
        unknown = set(kinds) - set(inverts)
        if unknown:
            sys.exit(f"scan record: chain {chain['chain']} holds elements of kind {sorted(unknown)}")
        flops = kinds.count("flop")
        if flops != chain["length"]:
            sys.exit(f"scan record: chain {chain['chain']} lists {flops} flops but gives length {chain['length']}")
        inverted = sum(inverts[kind] for kind in kinds) % 2
        lockups = kinds.count("lockup")
        lines.append(f"{flops:04x} {inverted:x} // chain {chain['chain']}: {flops} flops, "
                     f"{lockups} lockup latch{'' if lockups == 1 else 'es'}")

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
