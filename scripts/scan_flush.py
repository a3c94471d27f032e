#!/usr/bin/env python3
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "scan_flush.sv"
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
LIBERTY = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
PREFIX = "sky130_fd_sc_hd__"
JOBS = 4

# chain plan of the scan stage
CHAINS = {index: ("clk_core", "u_mux_core.u_cell") for index in range(6)}
CHAINS[6] = ("clk_obs", "u_mux_obs.u_cell")
CHAINS[7] = ("hclk", "u_mux_hclk.u_cell")

# the bench's own models and the netlist's assign statements, and their outputs
OWN_OUTPUTS = {
    "assign": {"X"},
    PREFIX + "sdlclkp_4": {"GCLK"},
    "sky130_sram_2kbyte_1rw1r_32x512_8": {"dout0", "dout1"},
    "sky130_sram_1kbyte_1rw1r_32x256_8": {"dout0", "dout1"},
}

BUFFERS = {"assign", "buf", "clkbuf", "bufbuf", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25", "clkdlybuf4s50",
           "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s", "dlymetal6s4s", "dlymetal6s6s"}
INVERTERS = {"inv", "clkinv", "clkinvlp"}
CLOCK_GATES = {"sdlclkp", "dlclkp"}

failures = []


class CannotRun(Exception):
    pass


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def family(cell):
    if not cell.startswith(PREFIX):
        return cell
    return re.sub(r"_\d+$", "", cell[len(PREFIX):])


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
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}")


# netlist reader
# A flat structural netlist as write_verilog gives it: declarations and named pin connections.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)"
                   r"|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, comment, symbol = match.groups()
        if comment is not None:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.stream = tokens(path.read_text())
        self.parse()

    def next(self):
        try:
            return next(self.stream)
        except StopIteration:
            raise CannotRun("the netlist ends inside a statement")

    def expect(self, value):
        kind, text = self.next()
        if text != value:
            raise CannotRun(f"netlist: '{value}' expected, '{text}' found")

    def parse(self):
        modules = 0
        for kind, text in self.stream:
            if text != "module":
                raise CannotRun(f"netlist: 'module' expected, '{text}' found")
            modules += 1
            if modules > 1:
                raise CannotRun("the netlist has more than one module, and a flat one is needed")
            self.name = self.next()[1]
            self.skip_to(";")
            self.body()
        if not modules:
            raise CannotRun("the netlist has no module")

    def skip_to(self, symbol):
        while self.next()[1] != symbol:
            pass

    def body(self):
        while True:
            kind, text = self.next()
            if text == "endmodule":
                return
            if text in ("input", "output", "inout", "wire"):
                self.declaration(text)
            elif text == "assign":
                self.assignment()
            elif kind == "name":
                self.instance(text)
            else:
                raise CannotRun(f"netlist: unexpected '{text}'")

    def declaration(self, direction):
        bits = None
        names = []
        while True:
            kind, text = self.next()
            if text == ";":
                break
            if text == "[":
                high = int(self.next()[1])
                self.expect(":")
                low = int(self.next()[1])
                self.expect("]")
                bits = range(min(high, low), max(high, low) + 1)
            elif kind == "name":
                names.append(text)
        if direction not in ("input", "output"):
            return
        target = self.inputs if direction == "input" else self.outputs
        for name in names:
            target.update([name] if bits is None else [f"{name}[{bit}]" for bit in bits])

    def instance(self, cell):
        kind, name = self.next()
        if kind != "name":
            raise CannotRun(f"netlist: instance name expected after {cell}")
        self.expect("(")
        pins = {}
        kind, text = self.next()
        while text != ")":
            if text != ".":
                raise CannotRun(f"netlist: named connection expected in {name}")
            pin = self.next()[1]
            self.expect("(")
            nets, text = self.expression()
            if text != ")":
                raise CannotRun(f"netlist: ')' expected after pin {pin} of {name}")
            pins[pin] = nets
            kind, text = self.next()
            if text == ",":
                kind, text = self.next()
        self.expect(";")
        if name in self.cells:
            raise CannotRun(f"netlist: instance {name} appears twice")
        self.cells[name] = cell
        self.pins[name] = pins

    # an assign of nets is kept as buffers from A to X
    def assignment(self):
        targets, text = self.expression()
        if text != "=":
            raise CannotRun("netlist: '=' expected in an assign")
        sources, text = self.expression()
        if text != ";" or len(targets) != len(sources) or not targets:
            raise CannotRun("netlist: an assign that is not a plain copy of nets")
        for target, source in zip(targets, sources):
            name = f"assign {target}"
            self.cells[name] = "assign"
            self.pins[name] = {"X": [target], "A": [source]}

    def expression(self):
        kind, text = self.next()
        if text == ")":
            return [], text
        if text != "{":
            net, follow = self.net((kind, text))
            return [net], follow
        nets = []
        while True:
            net, text = self.net(self.next())
            nets.append(net)
            if text == "}":
                return nets, self.next()[1]
            if text != ",":
                raise CannotRun("netlist: bad concatenation")

    def net(self, token):
        kind, text = token
        if kind == "constant":
            return "'" + text, self.next()[1]
        if kind != "name":
            raise CannotRun(f"netlist: net expected, '{text}' found")
        follow = self.next()[1]
        if follow == "[":
            bit = self.next()[1]
            self.expect("]")
            return f"{text}[{bit}]", self.next()[1]
        return text, follow


def single(nets):
    return nets[0] if len(nets) == 1 else None


def model_outputs(models):
    outputs = {}
    module = None
    for line in models.read_text().splitlines():
        match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if match:
            module = match.group(1)
            outputs[module] = set()
        match = re.match(r"\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", line)
        if match and module:
            outputs[module].add(match.group(1))
    return outputs


class Tracer:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.driver = {}
        for name, cell in netlist.cells.items():
            for pin, nets in netlist.pins[name].items():
                if pin not in outputs.get(cell, ()):
                    continue
                net = single(nets)
                if net is None:
                    continue
                if net in self.driver or net in netlist.inputs:
                    raise CannotRun(f"net {net} has more than one driver")
                self.driver[net] = (name, pin)

    def pin_net(self, instance, pin):
        net = single(self.netlist.pins[instance].get(pin, []))
        if net is None:
            raise LookupError(f"{instance} has no net on pin {pin}")
        return net

    def walk(self, net):
        flops = []
        inverted = False
        seen = set()
        while net not in self.netlist.inputs:
            if net in seen:
                raise LookupError(f"the path loops at net {net}")
            seen.add(net)
            if net not in self.driver:
                raise LookupError(f"net {net} has no driver, {len(flops)} flops along")
            instance, pin = self.driver[net]
            kind = family(self.netlist.cells[instance])
            if kind in BUFFERS and pin == "X":
                net = self.pin_net(instance, "A")
            elif kind in INVERTERS and pin == "Y":
                inverted = not inverted
                net = self.pin_net(instance, "A")
            elif kind.startswith("sdf") and pin == "Q":
                flops.append(instance)
                net = self.pin_net(instance, "SCD")
            else:
                raise LookupError(f"net {net} is driven by {self.netlist.cells[instance]} {instance}.{pin}, "
                                  f"{len(flops)} flops along")
        return list(reversed(flops)), inverted, net

    def chain(self, index):
        if f"scan_out[{index}]" not in self.netlist.outputs:
            raise LookupError(f"no output port scan_out[{index}]")
        flops, inverted, port = self.walk(f"scan_out[{index}]")
        if port != f"scan_in[{index}]":
            raise LookupError(f"scan_out[{index}] leads back to port {port}")
        return flops, inverted

    def clock_root(self, flop):
        net = self.pin_net(flop, "CLK")
        inverted = False
        while net not in self.netlist.inputs:
            if net not in self.driver:
                return f"undriven net {net}", inverted
            instance, pin = self.driver[net]
            kind = family(self.netlist.cells[instance])
            if kind in BUFFERS or kind in INVERTERS:
                inverted ^= kind in INVERTERS
                net = self.pin_net(instance, "A")
            elif kind in CLOCK_GATES:
                net = self.pin_net(instance, "CLK")
            else:
                return instance, inverted
        return f"port {net}", inverted


# stimulus
# Each chain gets a marker with both transitions and then seeded random bits, so that
# no shift of the pattern matches itself.
MARKER = [0, 0, 0, 0, 1, 1, 1, 1, 0, 0, 1, 1, 0, 1, 0, 1, 1, 0]


def pattern(index, cycles):
    source = random.Random(index)
    return MARKER + [source.getrandbits(1) for cycle in range(cycles - len(MARKER))]


def judge(index, length, inverted, sent, seen):
    cycles = len(sent)
    expected = [bit ^ inverted for bit in sent]
    wrong = [cycle for cycle in range(length, cycles) if seen[cycle] != expected[cycle - length]]
    clock = CHAINS[index][0]
    if not wrong:
        print(f"chain {index} {clock:8s} {length:4d} flops, pattern returned after {length} shifts")
        return
    found = None
    for delay in range(cycles - len(MARKER)):
        if all(seen[cycle] == expected[cycle - delay] for cycle in range(delay, cycles)):
            found = delay
            break
    if found is not None:
        fail(f"chain {index}: the pattern returned after {found} shifts, but the chain has {length} flops")
    else:
        fail(f"chain {index}: the pattern did not come back, {len(wrong)} of {cycles - length} bits differ, "
             f"first after {wrong[0]} shifts")


def main(netlist_path):
    work = Path(os.environ.get("SCAN_FLUSH_DIR", "build/scan_flush"))
    if not netlist_path.is_file():
        raise CannotRun(f"no netlist at {netlist_path}")
    if not LIBERTY.is_file():
        raise CannotRun(f"no Liberty at {LIBERTY}")
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on the PATH")

    # cell models from the Liberty
    # Cells whose Liberty gives no function (the clock gates) are left out by yosys and
    # modelled in the bench.
    models = work / "cells.v"
    run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p",
         f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {models}"],
        work / "yosys.out", 300)
    outputs = model_outputs(models)
    outputs.update(OWN_OUTPUTS)

    netlist = Netlist(netlist_path)
    missing = sorted({cell for name, cell in netlist.cells.items() if cell not in outputs and netlist.pins[name]})
    if missing:
        raise CannotRun(f"no model for {', '.join(missing)}")
    physical = sorted({cell for cell in netlist.cells.values() if cell not in outputs})
    stubs = work / "physical.v"
    stubs.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in physical))

    # chains and their clocks
    tracer = Tracer(netlist, outputs)
    chains = {}
    for index, (clock, root) in CHAINS.items():
        try:
            flops, inverted = tracer.chain(index)
        except LookupError as error:
            fail(f"chain {index}: cannot trace, {error}")
            continue
        if not flops:
            fail(f"chain {index}: no flops between scan_in[{index}] and scan_out[{index}]")
            continue
        chains[index] = (flops, inverted)
        strays = {}
        for flop in flops:
            try:
                source, clock_inverted = tracer.clock_root(flop)
            except LookupError as error:
                source, clock_inverted = str(error), False
            if source != root or clock_inverted:
                label = source + (" inverted" if clock_inverted else "")
                strays.setdefault(label, []).append(flop)
        for source, members in strays.items():
            fail(f"chain {index} ({clock}): {len(members)} flops are clocked from {source}, not {root}, "
                 f"first {members[0]}")

    scan_flops = {name for name, cell in netlist.cells.items() if family(cell).startswith("sdf")}
    stitched = [flop for flops, inverted in chains.values() for flop in flops]
    unstitched = sorted(scan_flops - set(stitched))
    if len(stitched) != len(set(stitched)):
        fail("a flop appears in two chains")
    if unstitched and len(chains) == len(CHAINS):
        fail(f"{len(unstitched)} of {len(scan_flops)} scan flops are in no chain")
        for flop in unstitched[:10]:
            try:
                flops, inverted, port = tracer.walk(tracer.pin_net(flop, "SCD"))
                match = re.fullmatch(r"scan_in\[(\d+)\]", port)
                owner = f"chain {match.group(1)}" if match else f"port {port}"
                fail(f"{owner}: {flop} is fed from {port} after {len(flops)} flops but leads to no scan_out port")
            except LookupError as error:
                fail(f"{flop} is in no chain, its SCD cannot be traced ({error})")
    if not chains:
        raise CannotRun("no chain could be traced")

    # shift
    cycles = 2 * max(len(flops) for flops, inverted in chains.values()) + 2 * len(MARKER)
    sent = {index: pattern(index, cycles) for index in CHAINS}
    stimulus = work / "stimulus.hex"
    with open(stimulus, "w") as output:
        for cycle in range(cycles):
            output.write("%02x\n" % sum(sent[index][cycle] << index for index in CHAINS))

    build = work / "verilated"
    shutil.rmtree(build, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "--build-jobs", str(JOBS), "--top-module", "scan_flush",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "--Mdir", str(build), "-o", "scan_flush",
         str(BENCH), str(netlist_path), str(models), str(stubs)], work / "verilator.log", 1800)
    log = work / "simulation.log"
    run([str(build / "scan_flush"), f"+stimulus={stimulus}", f"+cycles={cycles}"], log, 600)

    seen = {index: [None] * cycles for index in CHAINS}
    finished = False
    for line in log.read_text().splitlines():
        match = re.fullmatch(r"out (\d+) ([01]{8})", line)
        if match and int(match.group(1)) < cycles:
            for index in CHAINS:
                seen[index][int(match.group(1))] = int(match.group(2)[7 - index])
        elif line == f"done {cycles}":
            finished = True
        elif not line.startswith("- "):
            raise CannotRun(f"unparsed simulation output: {line}")
    if not finished or None in seen[0]:
        raise CannotRun(f"the simulation did not report all {cycles} shifts, see {log}")

    for index, (flops, inverted) in sorted(chains.items()):
        judge(index, len(flops), int(inverted), sent[index], seen[index])
    return cycles, len(stitched)


if __name__ == "__main__":
    netlist_name = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("NETLIST", "build/backend/views/hmc_top.v")
    try:
        cycles, flops = main(Path(netlist_name))
    except CannotRun as error:
        print(f"FAIL scan flush cannot run: {error}")
        sys.exit(1)
    if failures:
        noun = "item" if len(failures) == 1 else "items"
        print(f"scan flush FAIL: {len(failures)} failed {noun} in {netlist_name}")
        sys.exit(1)
    print(f"scan flush PASS: {len(CHAINS)} chains, {flops} flops, {cycles} shifts, {netlist_name}")
