#!/usr/bin/env python3
# ================================================================
#  clock_power.py  Power by cell class from a power run
# ================================================================

import csv
import re
import sys

CLASSES = [
    ("clock gates", lambda name, cell: cell == "sg13g2_slgcp_1"),
    ("clock tree cells", lambda name, cell: re.match(r"(clkbuf|clkload|clkpad|clksplit|delaybuf|regs_delay)_", name)
        or name.endswith("_leaf")),
    ("registers", lambda name, cell: re.match(r"sg13g2_s?dfrbpq?_\d+$", cell)),
    ("SRAMs", lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("other cells", lambda name, cell: True),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_power.py instances.tsv")
    totals = {label: [0, 0.0, 0.0, 0.0] for label, _ in CLASSES}
    with open(sys.argv[1], newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        missing = {"instance", "cell", "internal_w", "switching_w", "leakage_w"} - set(rows.fieldnames or [])
        if missing:
            sys.exit(f"clock_power: columns missing: {sorted(missing)}")
        for row in rows:
            for label, test in CLASSES:
                if test(row["instance"], row["cell"]):
                    entry = totals[label]
                    entry[0] += 1
                    entry[1] += float(row["internal_w"])
                    entry[2] += float(row["switching_w"])
                    entry[3] += float(row["leakage_w"])
                    break
    count = sum(entry[0] for entry in totals.values())
    if count == 0:
        sys.exit("clock_power: no instance read")
    print(f"{'class':18} {'cells':>7} {'internal mW':>12} {'switching mW':>13} {'total mW':>9}")
    for label, _ in CLASSES:
        cells, internal, switching, leakage = totals[label]
        print(f"{label:18} {cells:7d} {internal * 1e3:12.3f} {switching * 1e3:13.3f} {(internal + switching + leakage) * 1e3:9.3f}")
    total = sum(entry[1] + entry[2] + entry[3] for entry in totals.values())
    print(f"{'all':18} {count:7d} {'':12} {'':13} {total * 1e3:9.3f}")


if __name__ == "__main__":
    main()
