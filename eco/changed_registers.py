#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPO, "eco", "register_cones.tcl")
SYNTH = os.path.join(REPO, "flow", "synth.tcl")
RENAME = "yosys rename -wire {t:$_*DFF*}"
RESULTS = ("registers.txt", "outputs.txt", "blackbox_pins.txt", "old.json", "new.json")

GATES = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_",
    "$_MUX4_", "$_MUX8_", "$_MUX16_",
}
SYMMETRIC = {"$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_"}
ASSOCIATIVE = {"$_AND_", "$_OR_", "$_XOR_"}
FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_[NP01]+_$")


def fail(message):
    sys.exit(f"changed_registers: {message}")


def digest(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=16).digest()


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def generic_steps(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    lines = [line for line in lines if line and not line.startswith("#")]
    starts = [index for index, line in enumerate(lines) if line.startswith("read_liberty")]
    if not starts or RENAME not in lines:
        fail(f"{path} has no read_liberty or no {RENAME}")
    return lines[starts[0]: lines.index(RENAME) + 1]


def read_list(path):
    if not os.path.isfile(path):
        fail(f"file list {path} not found")
    with open(path) as handle:
        if path.endswith(".json"):
            files = json.load(handle)["files"]
        else:
            files = [line.split("#")[0].strip() for line in handle]
    base = os.path.dirname(os.path.abspath(path))
    files = [os.path.normpath(os.path.join(base, name)) for name in files if name]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        fail(f"{path} names missing files: {' '.join(missing)}")
    if not files:
        fail(f"{path} names no files")
    if any(character.isspace() for name in files for character in name):
        fail(f"{path} names a path with white space, which the yosys script cannot pass on")
    return files


def bit_names(name, net):
    width = len(net["bits"])
    if width == 1:
        return [name]
    offset = net.get("offset", 0)
    indices = range(offset + width - 1, offset - 1, -1) if net.get("upto") else range(offset, offset + width)
    return [f"{name}[{index}]" for index in indices]


def cones(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    blackboxes = {name for name, module in modules.items() if module.get("attributes", {}).get("blackbox")}
    tops = [name for name in modules if name not in blackboxes]
    if len(tops) != 1:
        fail(f"{path} holds {len(tops)} modules that are not black boxes, expected one flat top")
    top = modules[tops[0]]
    cells = top["cells"]

    # public names of every bit
    public = {}
    for name, net in top["netnames"].items():
        if net["hide_name"]:
            continue
        for bit, label in zip(net["bits"], bit_names(name, net)):
            public.setdefault(bit, set()).add(label)

    # drivers and leaves
    driver = {}
    leaf = {}
    for name, port in top["ports"].items():
        if port["direction"] == "inout":
            fail(f"top port {name} is an inout")
        if port["direction"] == "input":
            for bit, label in zip(port["bits"], bit_names(name, port)):
                leaf[bit] = digest("input", label)
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in GATES and kind not in blackboxes and not FLOP.match(kind):
            fail(f"cell {name} of {path} has type {kind}, which is neither a generic gate, a flip-flop nor a black box")
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"].get(pin)
            if direction is None or direction == "inout":
                fail(f"pin {pin} of cell {name} ({kind}) has no input or output direction")
            if direction != "output":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if bit in driver or bit in leaf:
                    fail(f"net bit {bit} at {name}/{pin} has more than one driver")
                driver[bit] = name
                if kind in blackboxes:
                    leaf[bit] = digest("blackbox", name, pin, index)

    # register names
    registers = {}
    unnamed = []
    for name, cell in cells.items():
        kind = cell["type"]
        if not FLOP.match(kind):
            continue
        register = name[: -len(kind)] if name.endswith(kind) else None
        q = cell["connections"]["Q"][0]
        if cell["hide_name"] or register not in public.get(q, ()):
            unnamed.append(f"{name} ({kind})")
            continue
        if register in registers:
            fail(f"two flip-flops are named {register}")
        registers[register] = name
        leaf[q] = digest("register", register)
    if unnamed:
        fail(f"{len(unnamed)} flip-flops of {path} cannot be named after their Q net, for example {', '.join(unnamed[:5])}")

    # merkle hash over the gates
    memo = {}
    terms = {}

    def walk(start):
        stack = [start]
        open_nodes = set()
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            if isinstance(bit, str):
                memo[bit] = digest("constant", bit)
                stack.pop()
                continue
            if bit in leaf:
                memo[bit] = leaf[bit]
                stack.pop()
                continue
            if bit not in driver:
                fail(f"net {' '.join(sorted(public.get(bit, {str(bit)})))} has no driver")
            cell = cells[driver[bit]]
            pins = sorted(pin for pin, direction in cell["port_directions"].items() if direction == "input")
            inputs = [bit for pin in pins for bit in cell["connections"][pin]]
            missing = [bit for bit in inputs if bit not in memo]
            if missing:
                if bit in open_nodes:
                    fail(f"combinational loop through cell {driver[bit]}")
                open_nodes.add(bit)
                stack.extend(missing)
                continue
            # Inputs of a symmetric gate are sorted, because yosys can swap them when a patch
            # elsewhere in the design renumbers its objects. A tree of AND, OR or XOR gates
            # hashes as one gate over all its operands, since yosys can also regroup a reduction.
            hashes = []
            for input_bit in inputs:
                if cell["type"] in ASSOCIATIVE and input_bit in terms and terms[input_bit][0] == cell["type"]:
                    hashes += terms[input_bit][1]
                else:
                    hashes.append(memo[input_bit])
            if cell["type"] in SYMMETRIC:
                hashes.sort()
            if cell["type"] in ASSOCIATIVE:
                terms[bit] = (cell["type"], hashes)
            memo[bit] = digest("gate", cell["type"], sorted(cell["parameters"].items()), hashes)
            open_nodes.discard(bit)
            stack.pop()
        return memo[start]

    def pin_hashes(cell):
        hashes = []
        for pin in sorted(cell["connections"]):
            if cell["port_directions"][pin] == "input":
                hashes.append((pin, [walk(bit) for bit in cell["connections"][pin]]))
        return hashes

    # cones of registers, outputs and black-box pins
    register_hashes = {}
    for register, name in registers.items():
        cell = cells[name]
        register_hashes[register] = digest("flop", cell["type"], sorted(cell["parameters"].items()), pin_hashes(cell))
    output_hashes = {}
    for name, port in top["ports"].items():
        if port["direction"] == "output":
            for bit, label in zip(port["bits"], bit_names(name, port)):
                output_hashes[label] = walk(bit)
    blackbox_hashes = {}
    for name, cell in cells.items():
        if cell["type"] in blackboxes:
            for pin, hashes in pin_hashes(cell):
                blackbox_hashes[f"{name}/{pin}"] = digest(cell["type"], hashes)
    return register_hashes, output_hashes, blackbox_hashes


def compare(old, new):
    lines = []
    for name in old.keys() | new.keys():
        if name not in new:
            lines.append(("removed", name))
        elif name not in old:
            lines.append(("added", name))
        elif old[name] != new[name]:
            lines.append(("changed", name))
    lines.sort(key=lambda line: (line[0], natural(line[1])))
    return lines


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.writelines(f"{kind} {name}\n" for kind, name in lines)


def count(lines, kind):
    return sum(1 for line in lines if line[0] == kind)


# arguments
parser = argparse.ArgumentParser(
    description="List the registers whose next-state cones differ between two RTL versions.",
    epilog="A file list is a design.json or a text file with one RTL path a line; relative paths start at the list's folder.")
parser.add_argument("old_list")
parser.add_argument("new_list")
parser.add_argument("out_dir")
arguments = parser.parse_args()
old_files = read_list(arguments.old_list)
new_files = read_list(arguments.new_list)
out_dir = os.path.abspath(arguments.out_dir)
os.makedirs(out_dir, exist_ok=True)
for name in RESULTS:
    if os.path.exists(os.path.join(out_dir, name)):
        os.remove(os.path.join(out_dir, name))

# same generic netlist as the flow
if generic_steps(SCRIPT) != generic_steps(SYNTH):
    fail(f"{SCRIPT} no longer repeats the steps of {SYNTH} up to {RENAME}")

# generic netlists, both runs at once
runs = {}
for version, files in (("old", old_files), ("new", new_files)):
    environment = dict(os.environ, RTL_FILES=" ".join(files), CONE_JSON=os.path.join(out_dir, f"{version}.json"))
    log = os.path.join(out_dir, f"{version}.log")
    runs[version] = subprocess.Popen(["yosys", "-q", "-l", log, "-c", SCRIPT], cwd=REPO, env=environment,
                                     stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
for version, process in runs.items():
    if process.wait() != 0:
        with open(os.path.join(out_dir, f"{version}.log")) as handle:
            sys.stderr.writelines(handle.readlines()[-20:])
        fail(f"yosys failed on the {version} list, see {out_dir}/{version}.log")

# cone hashes
old_registers, old_outputs, old_blackboxes = cones(os.path.join(out_dir, "old.json"))
new_registers, new_outputs, new_blackboxes = cones(os.path.join(out_dir, "new.json"))

# differences
registers = compare(old_registers, new_registers)
outputs = compare(old_outputs, new_outputs)
blackboxes = compare(old_blackboxes, new_blackboxes)
write_lines(os.path.join(out_dir, "registers.txt"), registers)
write_lines(os.path.join(out_dir, "outputs.txt"), outputs)
write_lines(os.path.join(out_dir, "blackbox_pins.txt"), blackboxes)
print(f"{len(old_registers)} registers old and {len(new_registers)} new, {count(registers, 'changed')} changed, "
      f"{count(registers, 'added')} added, {count(registers, 'removed')} removed, "
      f"{len(outputs)} output bits and {len(blackboxes)} black-box pins differ")
