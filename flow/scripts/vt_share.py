#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|L|R|SRAM)\s")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOR = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def netlist_cells(path):
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                yield match.group(1), match.group(2)


# reading a database needs the odb module, so run it under openroad -python
def database_cells(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    for instance in database.getChip().getBlock().getInsts():
        match = CELL.match(instance.getMaster().getName() + " ")
        if match:
            yield match.group(1), match.group(2)


def slvt_cap(path):
    try:
        with open(path) as settings:
            found = re.search(r"set slvt_cap_percent (\S+)", settings.read())
    except OSError as error:
        sys.exit(f"no SLVT cap: {error}")
    if not found:
        sys.exit(f"{path} sets no slvt_cap_percent")
    return float(found.group(1))


parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist or database.")
parser.add_argument("design", help="gate-level Verilog or an OpenROAD .odb")
parser.add_argument("--cap", type=float, help="largest SLVT share in percent (default: build/tech/vt.tcl)")
parser.add_argument("--settings", default="build/tech/vt.tcl")
arguments = parser.parse_args()

cap = arguments.cap if arguments.cap is not None else slvt_cap(arguments.settings)
cells = database_cells(arguments.design) if arguments.design.endswith(".odb") else netlist_cells(arguments.design)

# taps, fillers and decaps carry no logic, so they count on neither side
counts = collections.Counter(flavor for name, flavor in cells if not name.startswith(PHYSICAL))
total = sum(counts.values())
if not total:
    sys.exit(f"{arguments.design} holds no ASAP7 standard cell")

for flavor in ("L", "R", "SL", "SRAM"):
    if counts[flavor]:
        print(f"{FLAVOR[flavor]:5} {counts[flavor]:8} {100.0 * counts[flavor] / total:6.2f}%")
print(f"total {total:8}")
share = 100.0 * counts["SL"] / total
verdict = "within" if share <= cap else "over"
print(f"SLVT share {share:.2f}% is {verdict} the cap of {cap:g}%")
sys.exit(0 if share <= cap else 1)
