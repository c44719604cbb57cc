"""Worst setup paths of the detailed route against the global route.

Takes the worst endpoints at the slow corner on the routed database and its extraction (7_route.odb
and 7_route.spef, before the trim stage and the ECO), times the same endpoints on the global route's
database with the global-route estimate (7_1_global.odb), and splits each endpoint's slack change
into the launch clock, the capture clock and the data path, so that the loss between the two stages
is laid to the clock tree or to the wires. Usage: python3 stage_paths.py [COUNT]
"""
import json
import os
import subprocess
import sys
import tempfile

BUILD = os.environ.get("BUILD_DIR", "build/asrc")
TECH = os.environ.get("TECH_DIR", "build/tech")
SDC = os.environ.get("SDC", "constraints/asrc_func.sdc")
COUNT = int(sys.argv[1]) if len(sys.argv) > 1 else 200

SESSION = """
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
source {tech}/corners.tcl
read_db {odb}
set ::clock_tree_built 1
read_sdc {sdc}
source {tech}/layers.tcl
source {tech}/wire_rc.tcl
{parasitics}
{report}
"""


def run(odb, parasitics, report):
    """Runs one OpenROAD session and returns the paths of its JSON report."""
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "paths.json")
        script = os.path.join(folder, "session.tcl")
        with open(script, "w") as file:
            file.write(SESSION.format(tech=TECH, odb=odb, sdc=SDC, parasitics=parasitics,
                                      report=report.format(out=out)))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(out):
            sys.exit(f"session on {odb} failed:\n{result.stdout[-2000:]}\n{result.stderr[-2000:]}")
        with open(out) as file:
            return json.load(file)["checks"]


def figures(path):
    """Launch clock arrival, capture clock arrival, data path delay and slack, in ps."""
    launch = path["source_clock_path"][-1]["arrival"] if path.get("source_clock_path") else 0.0
    capture = path["target_clock_path"][-1]["arrival"] if path.get("target_clock_path") else 0.0
    return {"launch": launch * 1e12, "capture": capture * 1e12,
            "data": (path["data_arrival_time"] - launch) * 1e12, "slack": path["slack"] * 1e12}


def escaped(pin):
    return "{" + pin.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    routed = run(f"{BUILD}/7_route.odb", f"read_spef -corner slow {BUILD}/7_route.spef",
                 f"report_checks -corner slow -path_delay max -group_path_count {COUNT} "
                 "-endpoint_path_count 1 -format json > {out}")
    pins = " ".join(escaped(path["endpoint"]) for path in routed)
    # one report for each endpoint, appended to one file and read back object by object
    report = ("file delete @OUT@\nforeach pin [list " + pins + "] {\n"
              "  report_checks -corner slow -path_delay max -to [get_pins $pin] -format json >> @OUT@\n}")
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "paths.json")
        script = os.path.join(folder, "session.tcl")
        with open(script, "w") as file:
            file.write(SESSION.format(tech=TECH, odb=f"{BUILD}/7_1_global.odb", sdc=SDC,
                                      parasitics="estimate_parasitics -global_routing",
                                      report=report.replace("@OUT@", out)))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(out):
            sys.exit(f"session on 7_1_global.odb failed:\n{result.stdout[-2000:]}\n{result.stderr[-2000:]}")
        with open(out) as file:
            text = file.read()
    decoder = json.JSONDecoder()
    global_paths = []
    at = 0
    while True:
        while at < len(text) and text[at].isspace():
            at += 1
        if at >= len(text):
            break
        checks, at = decoder.raw_decode(text, at)
        global_paths.append(checks["checks"])
    # report_checks gives one path for each path group: the one from the routed path's startpoint
    # is kept, or else the worst
    for index, path in enumerate(routed):
        if index >= len(global_paths):
            break
        candidates = global_paths[index]
        same = [check for check in candidates if check["startpoint"] == path["startpoint"]]
        pool = same or candidates
        global_paths[index] = min(pool, key=lambda check: check["slack"]) if pool else None
    if len(global_paths) != len(routed):
        sys.exit(f"{len(routed)} routed endpoints but {len(global_paths)} global-route reports")

    rows = []
    for path, before in zip(routed, global_paths):
        if before is None:
            sys.exit(f"no global-route path to {path['endpoint']}")
        after = figures(path)
        earlier = figures(before)
        rows.append((path["startpoint"], path["endpoint"], earlier, after))

    # the report gives each path group in turn, so the rows are sorted by the routed slack, and the
    # summary is taken over the worst COUNT of them
    rows.sort(key=lambda row: row[3]["slack"])
    rows = rows[:COUNT]
    print(f"{len(rows)} worst setup endpoints of the detailed route at SS, against the global route")
    print(f"{'slack GR':>9} {'slack DR':>9} {'change':>8} {'launch':>8} {'capture':>8} {'data':>8}  "
          "endpoint (from startpoint)")
    for start, end, earlier, after in rows[:40]:
        print(f"{earlier['slack']:9.1f} {after['slack']:9.1f} {after['slack'] - earlier['slack']:8.1f} "
              f"{after['launch'] - earlier['launch']:8.1f} {after['capture'] - earlier['capture']:8.1f} "
              f"{after['data'] - earlier['data']:8.1f}  {end} (from {start})")
    count = len(rows)
    for key in ("slack", "launch", "capture", "data"):
        mean = sum(after[key] - earlier[key] for _, _, earlier, after in rows) / count
        print(f"mean change of {key} over the {count} endpoints: {mean:+.1f} ps")
    macro_ends = sum(1 for _, end, _, _ in rows if "u_macro/" in end)
    macro_starts = sum(1 for start, _, _, _ in rows if "u_macro/" in start)
    print(f"endpoints on a macro: {macro_ends}; paths from a macro: {macro_starts}")


if __name__ == "__main__":
    main()
