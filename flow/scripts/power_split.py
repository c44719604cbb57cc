#!/usr/bin/env python3
"""Splits sign-off's total power at TT into macros, clock cells, other cells and leakage, from the
per-instance table of its power check and its total in report.json.

usage: power_split.py SIGNOFF_DIR     (build/signoff/asrc)

The table holds no line for the macros' fixed power, so the total's excess over the table's sum is
counted in the macros. Clock cells are the clock-tree buffers (BUFx*_SL) and clock gates (ICG*). The spare cells (spare_*)
are summed apart as well, and stay counted in the other cells.
Exits non-zero when the table or the total is missing.
"""
import csv
import json
import os
import re
import sys


def main():
    folder = sys.argv[1]
    report = json.load(open(os.path.join(folder, "report.json")))
    total = None
    for item in report["checks"]["power"]["items"]:
        if item["name"] == "total":
            total = float(re.match(r"([0-9.]+) mW", item["text"]).group(1))
    if total is None:
        sys.exit("no total power item in report.json")
    sums = {"macros": 0.0, "clock cells": 0.0, "other cells": 0.0}
    leakage = 0.0
    spare_power = 0.0
    spare_leakage = 0.0
    spares = 0
    rows = 0
    with open(os.path.join(folder, "power", "instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            power = float(row["total_w"]) * 1e3
            leakage += float(row["leakage_w"]) * 1e3
            if row["instance"].startswith("spare_"):
                spares += 1
                spare_power += power
                spare_leakage += float(row["leakage_w"]) * 1e3
            if row["cell"].startswith("fakeram"):
                sums["macros"] += power
            elif re.match(r"BUFx\d+\w*_ASAP7_75t_SL$|ICG", row["cell"]):
                sums["clock cells"] += power
            else:
                sums["other cells"] += power
    if not rows:
        sys.exit("the per-instance table is empty")
    fixed = total - sum(sums.values())
    sums["macros"] += fixed
    print("total %.2f mW at TT: macros %.2f (of it %.2f fixed), clock cells %.2f, other cells %.2f; "
          "leakage %.2f mW of all" % (total, sums["macros"], fixed, sums["clock cells"], sums["other cells"],
                                      leakage))
    print("spare cells (tie cells included): %d, %.4f mW, of it leakage %.4f mW" % (spares, spare_power, spare_leakage))


if __name__ == "__main__":
    main()
