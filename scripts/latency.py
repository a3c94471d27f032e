#!/usr/bin/env python3
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
LIBERTY = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM_VIEWS = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog"
SRAM_MASTERS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
CLOCK_GATE = ROOT / "scripts" / "power_ratio.sv"
BENCH = ROOT / "tb" / "hmc_tb.sv"
PLUSARGS = ["+test=workload"]
LIMIT = 8
JOBS = int(os.environ.get("LATENCY_JOBS", "2"))
USAGE = "usage: latency.py rtl | netlist [NETLIST]"


class CannotRun(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT,
                                    env=dict(os.environ, TMPDIR="/tmp"))
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not on the PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        print("\n".join(Path(log).read_text(errors="replace").splitlines()[-15:]))
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}")


# cell and SRAM models
# The cells come from the Liberty's functions, and the clock gate, which has none there, from
# the power bench's model. Both the RTL and the netlist read the same models.
def models(work):
    for source in [LIBERTY, CLOCK_GATE] + [SRAM_VIEWS / f"{master}.v" for master in SRAM_MASTERS]:
        if not source.is_file():
            raise CannotRun(f"no model source {source}")
    cells = work / "cells.v"
    run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p",
         f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"], work / "yosys.out", 300)
    files = [cells, CLOCK_GATE]

    # The kit's SRAM models print every access unless VERBOSE is 0.
    for master in SRAM_MASTERS:
        text, count = re.subn(r"parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;",
                              (SRAM_VIEWS / f"{master}.v").read_text())
        if count != 1:
            raise CannotRun(f"could not quiet the SRAM model {master}")
        copy = work / f"{master}.v"
        copy.write_text(text)
        files.append(copy)
    return files


# physical cells without pins get empty modules, any other master without a model stops the run
def stubs(netlist, files, work):
    defined = set()
    for path in files:
        defined.update(re.findall(r"^\s*module\s+([\w$]+)", path.read_text(), re.M))
    masters = {}
    for master, connections in re.findall(r"^ (\w+) \S+ \((\);)?", netlist.read_text(), re.M):
        masters[master] = masters.get(master, True) and connections == ");"
    missing = sorted(master for master, bare in masters.items() if master not in defined and not bare)
    if missing:
        raise CannotRun(f"no model for {', '.join(missing)}")
    path = work / "stubs.v"
    path.write_text("".join(f"module {master}; endmodule\n" for master in sorted(masters) if master not in defined))
    return path


def main(target, netlist):
    work = Path(os.environ.get("LATENCY_DIR", "build/checks/latency")).resolve() / target
    if target == "rtl":
        design = json.loads((ROOT / "design.json").read_text())
        listed = os.environ.get("RTL_FILES", "").split() or design["files"]
        sources = [(ROOT / name).resolve() for name in listed]
    else:
        sources = [netlist]
    for source in sources + [BENCH]:
        if not source.is_file():
            raise CannotRun(f"no source {source}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on the PATH")
    work.mkdir(parents=True, exist_ok=True)

    files = models(work)
    if target == "netlist":
        files.append(stubs(netlist, files, work))

    build = work / "obj"
    shutil.rmtree(build, ignore_errors=True)
    start = os.times().elapsed
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
         "--timescale", "1ns/1ps", "--top-module", "hmc_tb", "-j", str(JOBS), "--Mdir", str(build.resolve()),
         "-o", "bench", *map(str, files), *map(str, sources), str(BENCH)], work / "build.log", 3600)
    built = os.times().elapsed

    log = work / "bench.log"
    run([str((build / "bench").resolve()), *PLUSARGS], log, 1800)
    finished = os.times().elapsed

    figures = {}
    verdicts = []
    for line in log.read_text(errors="replace").splitlines():
        if match := re.fullmatch(r"FIGURE (latency_m(?:in|ax)_cycles) (-?\d+)", line):
            if match.group(1) in figures:
                raise CannotRun(f"{match.group(1)} is printed twice in {log}")
            figures[match.group(1)] = int(match.group(2))
        elif line == "BENCH PASS" or line.startswith("BENCH FAIL:") or re.match(r"%(Error|Fatal)", line):
            verdicts.append(line)
    for name in ("latency_min_cycles", "latency_max_cycles"):
        if name not in figures:
            raise CannotRun(f"the bench printed no {name}, see {log}")
    low, high = figures["latency_min_cycles"], figures["latency_max_cycles"]

    problems = []
    if low < 0 or low != high:
        problems.append(f"latency spreads from {low} to {high} cycles")
    if high > LIMIT:
        problems.append(f"latency {high} cycles exceeds {LIMIT}")
    problems += [line for line in verdicts if line != "BENCH PASS"]
    if "BENCH PASS" not in verdicts:
        problems.append("no BENCH PASS")
    times = f"build {built - start:.0f} s, run {finished - built:.0f} s"
    if problems:
        print(f"latency {target} FAIL: {', '.join(problems)} ({times}, see {log})")
        return 1
    print(f"latency {target} PASS: {low} clk_core cycles on every sample, {' '.join(PLUSARGS)}, {times}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2 or sys.argv[1] not in ("rtl", "netlist") or (sys.argv[1] == "rtl" and len(sys.argv) > 2):
        print(USAGE)
        sys.exit(2)
    target = sys.argv[1]
    netlist = Path(sys.argv[2] if len(sys.argv) > 2 else os.environ.get("NETLIST", "build/backend/views/hmc_top.v"))
    try:
        sys.exit(main(target, netlist.resolve()))
    except CannotRun as error:
        print(f"FAIL latency {target} cannot run: {error}")
        sys.exit(1)
