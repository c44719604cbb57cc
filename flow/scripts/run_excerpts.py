#!/usr/bin/env python3
"""Report excerpts of one run for runs/: the sign-off command's verdict lines, its clock, IR, slack
and power items from report.json, and the own scripts' result lines, all read from the run's
time-stamped make output.

usage: run_excerpts.py RUN COMMIT MAKE_LOG REPORT_JSON > runs/RUN_reports.txt

Exits non-zero when the log holds no verdict line or the report lacks an item that it names.
"""
import json
import re
import sys

VERDICT = re.compile(r"^(PASS|FAIL|ERROR|N/A)\s+\S+\s+|^figures: |^SIGNOFF ")
ITEMS = ["port_skew/func/SS/pclk", "port_skew/func/SS/clk", "slew/func/TT", "setup/func/SS",
         "output_setup/func/SS", "hold/func/FF", "output_hold/func/FF", "setup/shift/SS",
         "output_setup/shift/SS", "drop/VDD", "drop/VSS", "total"]
OWN = re.compile(r"^(_\d+_ \(TIE|tie cells: |\S+ insertion |ok   \d+ chains|SLVT share |SCAN SHIFT |"
                 r"RESET XPROP |global route capacitance |gap: |(place|cts|global_route|detailed_route|final)"
                 r"\s+(shift\s+)?-?\d|stage margins: |miss: |tie nets and macro input slews: |\s+\d+\.\d ps  \S|"
                 r"macro inputs: |rc correlation: |make signoff: )")


def main():
    run, commit, log_path, report_path = sys.argv[1:5]
    with open(log_path) as handle:
        lines = [re.sub(r"^\d\d:\d\d:\d\d ", "", line.rstrip("\n")) for line in handle]
    ends = [index for index, line in enumerate(lines) if line.startswith("SIGNOFF ")]
    if not ends:
        sys.exit("no SIGNOFF verdict line in " + log_path)
    end = ends[-1]
    with open(report_path) as handle:
        report = json.load(handle)
    found = {}
    for check in report["checks"].values():
        for item in check.get("items", []):
            found.setdefault(item["name"], "  %s %s %s" % (item["status"], item["name"], item.get("text", "")))
    out = ["# excerpts of run %s (commit %s): the sign-off command's verdict lines and items, and the own"
           " scripts' lines; written by flow/scripts/run_excerpts.py" % (run, commit), "",
           "## signoff run (verdict lines)"]
    out += [line for line in lines[:end + 1] if VERDICT.match(line)]
    out += ["", "## signoff run (clock, IR, slack and power items)"]
    for name in ITEMS:
        if name not in found:
            sys.exit("report holds no item " + name)
        out.append(found[name])
    out += ["", "## own scripts"]
    out += [line for line in lines[end + 1:] if OWN.match(line)]
    print("\n".join(out))


if __name__ == "__main__":
    main()
