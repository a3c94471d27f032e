#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "four_state.sv"
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_VIEWS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_VIEWS = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog"
SRAM_MASTERS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
ID_VALUE = 0x484D4301
USAGE = "usage: four_state.py rtl | netlist [NETLIST]"


class CannotRun(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp"))
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not on the PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        print("\n".join(Path(log).read_text(errors="replace").splitlines()[-15:]))
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}")


# run-time copies of the SRAM models
# Icarus refuses the kit's models because mem is used above its declaration. The copy
# declares it first and turns off the model's message on every access.
def sram_models(work):
    copies = []
    for master in SRAM_MASTERS:
        source = SRAM_VIEWS / f"{master}.v"
        if not source.is_file():
            raise CannotRun(f"no SRAM model {source}")
        text = source.read_text()
        declaration = re.compile(r"^\s*reg\s*\[DATA_WIDTH-1:0\]\s*mem\s*\[0:RAM_DEPTH-1\];\s*$", re.M)
        if len(declaration.findall(text)) != 1:
            raise CannotRun(f"{source}: the mem declaration is not where the fix expects it")
        text = declaration.sub("", text)
        text, count = re.subn(r"^(\s*parameter VERBOSE = )1 ;.*$", r"\g<1>0 ;\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];",
                              text, flags=re.M)
        if count != 1:
            raise CannotRun(f"{source}: no VERBOSE parameter to place the mem declaration after")
        copy = work / f"{master}.v"
        copy.write_text(text)
        copies.append(copy)
    return copies


def main(target, netlist):
    if target == "rtl":
        design = json.loads((ROOT / "design.json").read_text())
        listed = os.environ.get("RTL_FILES", "").split() or design["files"]
        sources = [Path(name) if Path(name).is_absolute() else ROOT / name for name in listed]
        work = Path(os.environ.get("FOUR_STATE_DIR", "build/four_state")) / "rtl"
    else:
        sources = [netlist]
        work = Path(os.environ.get("FOUR_STATE_DIR", "build/four_state")) / "netlist"
    for source in sources:
        if not source.is_file():
            raise CannotRun(f"no source {source}")
    work.mkdir(parents=True, exist_ok=True)

    cells = [CELL_VIEWS / "primitives.v", CELL_VIEWS / "sky130_fd_sc_hd.v"]
    for model in cells:
        if not model.is_file():
            raise CannotRun(f"no cell model {model}")

    # Icarus 12 rejects the RTL's constant functions
    try:
        banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True, timeout=60).stdout
    except (FileNotFoundError, subprocess.TimeoutExpired):
        raise CannotRun("iverilog is not on the PATH or does not answer")
    version = re.search(r"Icarus Verilog version (\d+)", banner)
    if not version or int(version.group(1)) < 13:
        raise CannotRun(f"Icarus Verilog 13 or later is needed, found '{banner.splitlines()[0] if banner else ''}'")

    # The kit's functional models get a clock-to-Q delay of 1 ns, so that a flop behind
    # a deeper clock buffer does not take its neighbour's new value.
    image = work / "four_state.vvp"
    image.unlink(missing_ok=True)
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "four_state", "-o", str(image),
         str(BENCH), *map(str, sources), *map(str, sram_models(work)), *map(str, cells)],
        work / "compile.log", 600)
    log = work / "simulation.log"
    run(["vvp", "-n", str(image)], log, 900)

    unknown_lines = []
    errors = []
    reads = []
    summary = None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("unknown "):
            unknown_lines.append(line)
        elif line.startswith("error: "):
            errors.append(line[len("error: "):])
        elif match := re.fullmatch(r"read ([0-9a-fxzXZ]{4}) ([0-9a-fxzXZ]{8}) ([01xz]) ([01xz])", line):
            reads.append(match.groups())
        elif match := re.fullmatch(r"summary (\d+) (\d+) (\d+) (\d+)", line):
            summary = [int(value) for value in match.groups()]
        elif re.search(r"\$finish called at", line):
            continue
        else:
            raise CannotRun(f"unparsed simulation output: {line}")
    if summary is None:
        raise CannotRun(f"the simulation gave no summary, see {log}")

    samples, unknowns, valid_edges, closed_edges = summary
    problems = []
    if unknowns:
        first = unknown_lines[0].split() if unknown_lines else ["", "?", "", "?", "?"]
        noun = "sample" if unknowns == 1 else "samples"
        problems.append(f"{unknowns} unknown output {noun}, the first {first[3]} = {first[4]} at {first[1]} ns")
    problems += errors
    if len(reads) != 2:
        problems.append(f"{len(reads)} of 2 register reads were made")
    for address, data, response, ready in reads:
        if ready != "1":
            problems.append(f"the read of {address} had no end, hreadyout {ready}")
        elif not re.fullmatch(r"[0-9a-f]{8}", data) or response != "0":
            problems.append(f"the read of {address} gave {data}, hresp {response}")
        elif address == "0000" and int(data, 16) != ID_VALUE:
            problems.append(f"ID read {data}, expected {ID_VALUE:08x}")
    identity = next((data for address, data, response, ready in reads if address == "0000"), "none")
    if problems:
        print(f"four-state {target} FAIL: {', '.join(problems)} ({samples} samples checked, see {log})")
        return 1
    print(f"four-state {target} PASS: {samples} output samples known from the first edge in reset to the end, "
          f"ID read {identity}, tx_out_valid high at {valid_edges} edges, tx_in_ready low at {closed_edges} "
          f"edges after the release")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2 or sys.argv[1] not in ("rtl", "netlist") or (sys.argv[1] == "rtl" and len(sys.argv) > 2):
        print(USAGE)
        sys.exit(2)
    target = sys.argv[1]
    netlist = Path(sys.argv[2] if len(sys.argv) > 2 else os.environ.get("NETLIST", "build/backend/views/hmc_top.v"))
    try:
        sys.exit(main(target, netlist))
    except CannotRun as error:
        print(f"four-state {target} FAIL: cannot run, {error}")
        sys.exit(1)
