#!/usr/bin/env python3
"""Power of sign-off's instance table (power/instances.tsv) by group and by unit."""

import argparse
import collections
import csv
import re
import sys

UNITS = {
    "u_ingress": "ingress",
    "u_rank": "rank",
    "u_update": "update",
    "u_window": "window",
    "u_egress": "egress",
    "u_regs": "registers",
    "u_reg_cdc": "register crossing",
    "u_core_reset": "resets",
    "u_apb_reset": "resets",
}


def unit_of(name):
    head = name.split(".", 1)[0]
    if head.startswith("gen_group"):
        return "bank groups"
    return UNITS.get(head, head)


def group_of(name, cell):
    if cell.startswith("fakeram"):
        return "banks", "banks"
    if name.startswith("spare_"):
        return "spare cells", "spare cells"
    if name.startswith("bank_clock_") or (cell.startswith("ICG") and ".u_bank." in name):
        return "clock network", "bank clock branch and gates"
    if name.startswith(("clkbuf_", "clkload", "cts_")):
        return "clock network", "register tree buffers"
    if cell.startswith("ICG"):
        return "clock network", "register clock gates"
    if "$_" in name or cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "registers", unit_of(name)
    if name.startswith("hold"):
        return "logic", "hold buffers"
    if name.startswith(("input", "output")):
        return "logic", "port buffers"
    if name.startswith(("rebuffer", "split", "wire", "max_cap", "max_length", "place", "repair")):
        return "logic", "repair buffers"
    if cell.startswith(("TAP", "FILLER", "DECAP")):
        return "physical", "taps, fill and decap"
    return "logic", "synthesized logic"


def read_table(path):
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            key = group_of(row["instance"], row["cell"])
            entry = groups[key]
            entry[0] += 1
            entry[1] += float(row["internal_w"])
            entry[2] += float(row["switching_w"])
            entry[3] += float(row["leakage_w"])
    if not groups:
        sys.exit(f"power_groups: {path} holds no instance")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="instances.tsv of each run, the first is the reference")
    parser.add_argument("--names", nargs="*", default=[], help="a column name for each table")
    args = parser.parse_args()
    names = args.names or [f"run {i + 1}" for i in range(len(args.tables))]
    if len(names) != len(args.tables):
        sys.exit("power_groups: give one name for each table")
    runs = [read_table(path) for path in args.tables]
    keys = sorted(set().union(*runs), key=lambda key: (key[0], -runs[0].get(key, [0, 0, 0, 0])[1]))

    print("group,part," + ",".join(f"{name} cells,{name} mW" for name in names))
    totals = [0.0] * len(runs)
    for key in keys:
        cells = []
        for index, run in enumerate(runs):
            count, internal, switching, leakage = run.get(key, [0, 0.0, 0.0, 0.0])
            power = (internal + switching + leakage) * 1e3
            totals[index] += power
            cells.append(f"{count},{power:.3f}")
        if all(float(cell.split(",")[1]) == 0.0 for cell in cells):
            continue
        print(f"{key[0]},{key[1]}," + ",".join(cells))
    print("total,," + ",".join(f",{total:.3f}" for total in totals))


if __name__ == "__main__":
    main()
