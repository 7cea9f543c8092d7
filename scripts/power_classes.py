#!/usr/bin/env python3
"""Top power by class

Sums the per-instance power that signoff writes (power/instances.tsv) over
the top's own cells, split into the clock tree, hold buffers and the rest of
the logic. The lanes and the SRAM macros are listed apart.
"""

import csv
import sys


def power_class(name, cell):
    if cell == "cull_lane":
        return "lanes"
    if cell.startswith("fakeregfile"):
        return "SRAM macros"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "physical"
    if name.startswith(("clock_", "clkbuf", "clkload")) or cell.startswith("ICG"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    return "logic"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_classes.py build/signoff/tbr/power/instances.tsv")
    totals = {}
    counts = {}
    with open(sys.argv[1], newline="") as table:
        rows = csv.DictReader(table, delimiter="\t")
        if rows.fieldnames is None or "total_w" not in rows.fieldnames:
            sys.exit(f"power_classes: no total_w column in {sys.argv[1]}")
        for row in rows:
            kind = power_class(row["instance"], row["cell"])
            totals[kind] = totals.get(kind, 0.0) + float(row["total_w"])
            counts[kind] = counts.get(kind, 0) + 1
    if "logic" not in totals:
        sys.exit("power_classes: no logic cells found")

    # Print the table, the top's own classes first
    own = ["clock tree", "hold buffers", "logic"]
    print(f"{'class':<14} {'cells':>8} {'mW':>9}")
    for kind in own + ["SRAM macros", "lanes", "physical"]:
        print(f"{kind:<14} {counts.get(kind, 0):>8} {1e3 * totals.get(kind, 0.0):>9.3f}")
    top_own = sum(totals.get(kind, 0.0) for kind in own)
    print(f"{'top own':<14} {sum(counts.get(kind, 0) for kind in own):>8} {1e3 * top_own:>9.3f}")


if __name__ == "__main__":
    main()
