#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
# the eco's patched copy brings its own testbenches
BENCH = Path(os.environ.get("BENCH_DIR", "tb"))
CELL_MODELS = sorted((KIT / "stdcell").glob("asap7sc7p5t_*.v"))
KIT_MACRO_MODELS = [KIT / "fakeram7_256x256.v", KIT / "fakeram_256x128.v"]
OPENROAD = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit"]
CLOCK_TO_OUTPUT_NS = 0.01
SIMULATION_LIMIT_S = 3600

# icarus skips these timing paths of the kit's async-clear flop, and no timing is simulated
COMPILE_NOISE = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")


def fail(text):
    print(f"FAIL {text}", flush=True)
    sys.exit(1)


def run(command, log=None, env=None, timeout=None):
    started = time.time()
    try:
        result = subprocess.run(command, env=env, timeout=timeout, text=True,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not end within {timeout} s")
    if log:
        log.write_text(result.stdout)
    return result, time.time() - started


def write_netlist(odb, directory, netlist_only):
    env = dict(os.environ, ODB=str(odb), CHECK_DIR=str(directory))
    if netlist_only:
        env["NETLIST_ONLY"] = "1"
    result, seconds = run(OPENROAD + ["flow/scripts/scan_chains.tcl"], log=directory / "scan_chains.log", env=env)
    print(result.stdout, end="")
    if result.returncode != 0:
        fail(f"scan_chains.tcl on {odb} ended with code {result.returncode}")
    print(f"{'netlist' if netlist_only else 'netlist and trace'}: {seconds:.0f} s")


# every flavor maps to the RVT model, the only one the kit has, and each flop and latch gets a
# short clock-to-output delay so that zero-delay clock buffers and gates cannot race its data
def prepare(netlist, directory):
    kit_modules = {}
    for model in CELL_MODELS:
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", model.read_text(),
                                 re.M | re.S):
            kit_modules[match.group(1)] = (match.group(2), match.group(3))

    storage = {name for name in kit_modules if re.match(r"(DFF|SDF|DHL|DLL)", name)}
    used = set()
    source = Path(netlist).read_text()

    # clock tree synthesis can give a buffer the name of the net it drives, which verilog does not allow
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", source, re.M))
    clashes = set()

    def rename(match):
        indent, base, name, rest = match.group(1), match.group(2), match.group(3), match.group(4)
        if base not in kit_modules:
            return match.group(0)
        used.add(base)
        if name in nets:
            clashes.add(name)
            name += "_cell"
        suffix = "_delayed" if base in storage else ""
        return f"{indent}{base}_ASAP7_75t_R{suffix} {name}{rest}"

    text = re.sub(r"^(\s*)(\w+)_ASAP7_75t_(?:L|SL|R)\s+(\\\S+|\w+)(\s*\()", rename, source, flags=re.M)
    (directory / "netlist.v").write_text(text)
    if clashes:
        print(f"renamed {len(clashes)} cells named like a net: {' '.join(sorted(clashes))}")

    wrappers = ["`timescale 1ns / 1ps\n"]
    for base in sorted(used & storage):
        ports, body = kit_modules[base]
        outputs = re.search(r"^\s*output\s+([^;]+);", body, re.M).group(1).replace(" ", "").split(",")
        inputs = re.search(r"^\s*input\s+([^;]+);", body, re.M).group(1).replace(" ", "").split(",")
        connections = ", ".join(f".{pin}({pin}_cell)" if pin in outputs else f".{pin}({pin})"
                                for pin in outputs + inputs)
        lines = [f"module {base}_ASAP7_75t_R_delayed ({ports});",
                 f"  output {', '.join(outputs)};",
                 f"  input {', '.join(inputs)};",
                 f"  wire {', '.join(pin + '_cell' for pin in outputs)};",
                 f"  {base}_ASAP7_75t_R model ({connections});"]
        lines += [f"  assign #({CLOCK_TO_OUTPUT_NS}) {pin} = {pin}_cell;" for pin in outputs]
        lines.append("endmodule\n")
        wrappers.append("\n".join(lines))
    (directory / "storage.v").write_text("\n".join(wrappers))

    # the kit's macro models are read without their specify blocks, whose edge paths icarus cannot parse
    macros = ["`timescale 1ns / 1ps\n"]
    for model in KIT_MACRO_MODELS:
        text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", model.read_text(), flags=re.M | re.S)
        macros.append(f"// {model}\n{text}")
    (directory / "macros.v").write_text("\n".join(macros))
    print(f"netlist {netlist}: {len(used)} cell types, {len(used & storage)} with output delay")


def simulate(bench, top, directory, plusargs, verdict):
    image = directory / f"{top}.vvp"
    sources = [bench, directory / "storage.v", directory / "netlist.v", directory / "macros.v",
               BENCH / "fakeram7_64x256.sv"] + CELL_MODELS
    command = ["iverilog", "-g2012", "-s", top, "-o", str(image)] + [str(source) for source in sources]
    result, seconds = run(command, log=directory / "compile.log")
    for line in result.stdout.splitlines():
        if not COMPILE_NOISE.search(line):
            print(line)
    if result.returncode != 0:
        fail(f"iverilog ended with code {result.returncode}")
    print(f"compile: {seconds:.0f} s")

    result, seconds = run(["vvp", "-n", str(image)] + plusargs, log=directory / f"{top}.log",
                          timeout=SIMULATION_LIMIT_S)
    macro_warnings = 0
    for line in result.stdout.splitlines():
        if line.startswith("warning: ce_in=1"):
            macro_warnings += 1
        else:
            print(line)
    if macro_warnings:
        print(f"{macro_warnings} macro accesses with an unknown address or write enable")
    print(f"simulation: {seconds:.0f} s")
    if result.returncode != 0:
        fail(f"vvp ended with code {result.returncode}")
    if verdict not in result.stdout:
        fail(f"the simulation did not reach '{verdict}'")


# SIM_NETLIST replaces the written netlist in the simulation alone, so the trace still comes from ODB
def scan():
    directory = Path(os.environ.get("CHECK_DIR", "build/work/checks/scan"))
    directory.mkdir(parents=True, exist_ok=True)
    odb = Path(os.environ.get("ODB", "build/asrc/8_final.odb"))
    write_netlist(odb, directory, netlist_only=False)
    prepare(os.environ.get("SIM_NETLIST", directory / "asrc.v"), directory)
    simulate(BENCH / "scan_shift_tb.sv", "scan_shift_tb", directory, [f"+chains={directory / 'chains.txt'}"],
             "SCAN SHIFT PASS")


def reset():
    directory = Path(os.environ.get("CHECK_DIR", "build/work/checks/reset"))
    directory.mkdir(parents=True, exist_ok=True)
    if "ODB" in os.environ:
        write_netlist(Path(os.environ["ODB"]), directory, netlist_only=True)
        netlist = directory / "asrc.v"
    else:
        netlist = os.environ.get("NETLIST", "build/synth/asrc.v")
    prepare(netlist, directory)
    simulate(BENCH / "reset_xprop_tb.sv", "reset_xprop_tb", directory, [], "RESET XPROP PASS")


def main():
    parser = argparse.ArgumentParser(description="gate-level scan shift and reset checks in icarus")
    parser.add_argument("check", choices=["scan", "reset"])
    arguments = parser.parse_args()
    started = time.time()
    {"scan": scan, "reset": reset}[arguments.check]()
    print(f"{arguments.check} check passed in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
