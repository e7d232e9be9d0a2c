#!/usr/bin/env python3
"""Splits a block's sign-off power into the parts that the release 1.2 record compares: the register files, the
ring memories, the lanes, the memory clock gates and the top's own cells and clock tree, from the sign-off's
per-instance power file, with the block's power figure from its report beside them."""

import argparse
import csv
import json
import re
import sys

PARTS = [
    ("register files (fakeregfile_64x64)", lambda name, cell: cell == "fakeregfile_64x64"),
    ("ring memories (fakeram_256x64)", lambda name, cell: cell == "fakeram_256x64"),
    ("lanes (ed_lane)", lambda name, cell: cell == "ed_lane"),
    ("memory clock gates", lambda name, cell: re.search(r"(read|write|ram_\d)_clock_gate\.u_icg$", name) is not None),
    ("the top's own cells and clock tree", lambda name, cell: True),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    arguments = parser.parse_args()

    totals = {label: 0.0 for label, _ in PARTS}
    counts = {label: 0 for label, _ in PARTS}
    with open(arguments.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                watts = float(row["total_w"])
            except (KeyError, ValueError):
                sys.exit(f"FAIL: unreadable row {row}")
            for label, matches in PARTS:
                if matches(row["instance"].replace("\\", ""), row["cell"]):
                    totals[label] += watts
                    counts[label] += 1
                    break
    report = json.load(open(arguments.report))
    figure = report.get("figures", {}).get("power_mw")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if figure is None:
        sys.exit("FAIL: the report gives no power_mw")
    instances = sum(totals.values()) * 1e3
    print(f"{'part':40} {'instances':>9} {'mW':>9}")
    for label, _ in PARTS:
        print(f"{label:40} {counts[label]:9d} {totals[label] * 1e3:9.2f}")
    print(f"{'the per-instance file in all':40} {sum(counts.values()):9d} {instances:9.2f}")
    print(f"{'the block figure power_mw':40} {'':9} {figure:9.2f}")
    print(f"{'beyond the per-instance file':40} {'':9} {figure - instances:9.2f}")


if __name__ == "__main__":
    main()
