import re
import sys

# usage: cones.py NETLIST ENDPOINTS OUT_TCL [START_NETLIST START_NETS]
# ENDPOINTS lines: "changed REGISTER", "added REGISTER", "removed REGISTER" or "pin INSTANCE/PIN"
# With START_NETLIST, a gate of a cone whose whole fan-in equals a net of the start netlist, cell
# for cell up to registers, ports and macros, is not copied: the cone takes that net instead,
# where the start database (START_NETS: net, driving cell, pin) still has it on the same cell.

CELL = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$")
DECLARE = re.compile(r"^\s*(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
CONSTANT = re.compile(r"^(\d+)'h([0-9a-fA-F]+)$")

FLOP = re.compile(r"^sky130_fd_sc_hd__(df|sdf|dlx|dlr|edf|sedf)\w*$")
MACRO = re.compile(r"^sky130_sram_\w+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__(sdlclkp|dlclkp)\w*$")
CLOCK_ROOT = re.compile(r"^u_(mux|gate)_\w+\.u_cell$")
RESET_PINS = {"RESET_B", "SET_B"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM"}


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].rstrip()
    return text


def register_base(instance):
    return instance.replace("\\", "").split("$")[0]


def bits(expression, widths):
    """Bit names of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        result = []
        for part in split_concat(expression[1:-1]):
            result += bits(part, widths)
        return result
    constant = CONSTANT.match(expression)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(2), 16)
        return [f"const:{(value >> b) & 1}" for b in reversed(range(width))]
    select = re.match(r"^(\\\S+|\w+)\s*\[(\d+)(?::(\d+))?\]$", expression)
    if select:
        name = identifier(select.group(1))
        high = int(select.group(2))
        low = int(select.group(3)) if select.group(3) is not None else high
        return [f"{name}[{b}]" for b in range(high, low - 1, -1)]
    name = identifier(expression)
    if name in widths:
        high, low = widths[name]
        return [f"{name}[{b}]" for b in range(high, low - 1, -1)]
    return [name]


def split_concat(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    parts.append(current)
    return [p for p in parts if p.strip()]


def read_netlist(path):
    widths = {}
    ports = set()
    cells = {}
    aliases = {}
    current = None
    for line in open(path):
        declaration = DECLARE.match(line)
        if declaration:
            name = identifier(declaration.group(5))
            if declaration.group(2):
                widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
            if declaration.group(1) == "input":
                ports.update(bits(name, widths))
            continue
        cell = CELL.match(line)
        if cell:
            current = identifier(cell.group(2))
            cells[current] = {"master": cell.group(1), "pins": {}}
            continue
        if current is not None:
            pin = PIN.match(line)
            if pin:
                cells[current]["pins"][pin.group(1)] = bits(pin.group(2), widths)
                continue
            if line.strip() == ");":
                current = None
                continue
            raise SystemExit(f"cones: unparsed line in a cell: {line.rstrip()}")
        assign = ASSIGN.match(line)
        if assign:
            for left, right in zip(bits(assign.group(1), widths), bits(assign.group(2), widths)):
                aliases[left] = right
    return ports, cells, aliases


class Netlist:
    def __init__(self, path):
        self.ports, self.cells, self.aliases = read_netlist(path)
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin, nets in cell["pins"].items():
                is_output = pin in OUTPUT_PINS or (MACRO.match(cell["master"]) and pin.startswith("dout"))
                if not is_output:
                    continue
                for position, net in enumerate(reversed(nets)):
                    label = pin if len(nets) == 1 else f"{pin}[{position}]"
                    self.drivers[self.resolve(net)] = (name, label)
        self.hashes = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def structure(self, net):
        """A key for the logic that drives a net, down to registers, ports and macros."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.hashes:
                stack.pop()
                continue
            if top.startswith("const:") or top in self.ports or top not in self.drivers:
                self.hashes[top] = hash(("leaf", top))
                stack.pop()
                continue
            name, pin = self.drivers[top]
            cell = self.cells[name]
            if FLOP.match(cell["master"]) or MACRO.match(cell["master"]) or CLOCK_GATE.match(cell["master"]) \
                    or CLOCK_ROOT.match(name):
                label = register_base(name) if FLOP.match(cell["master"]) else name
                self.hashes[top] = hash(("leaf", label, pin))
                stack.pop()
                continue
            inputs = [(input_pin, self.resolve(nets[0])) for input_pin, nets in sorted(cell["pins"].items())
                      if input_pin not in OUTPUT_PINS]
            missing = [input_net for _, input_net in inputs if input_net not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            # Drive strength does not change the function. Buffers count, so that a reused net
            # keeps the fanout that synthesis gave it.
            family = re.sub(r"_\d+$", "", cell["master"])
            self.hashes[top] = hash((family, pin, tuple((p, self.hashes[n]) for p, n in inputs)))
            stack.pop()
        return self.hashes[net]


def main():
    netlist, endpoint_file, out_path = sys.argv[1:4]
    design = Netlist(netlist)
    ports, cells, aliases, drivers, resolve = design.ports, design.cells, design.aliases, design.drivers, design.resolve

    # nets of the start netlist by the structure that drives them
    reusable = {}
    if len(sys.argv) > 5:
        kept = set()
        for line in open(sys.argv[5]):
            net_name, driver_name, driver_pin = line.split()
            kept.add((net_name.replace("\\", ""), driver_name.replace("\\", ""), driver_pin))
        start = Netlist(sys.argv[4])
        for net, (name, pin) in start.drivers.items():
            if FLOP.match(start.cells[name]["master"]) or MACRO.match(start.cells[name]["master"]):
                continue
            if (net, name, pin) in kept:
                reusable.setdefault(start.structure(net), net)

    registers = {register_base(name): name for name, cell in cells.items() if FLOP.match(cell["master"])}

    # asynchronous reset and set pins of the start netlist by the name of their net
    start_masters = {}
    reset_groups = {}
    if len(sys.argv) > 5:
        for name, cell in start.cells.items():
            if not FLOP.match(cell["master"]):
                continue
            start_masters[register_base(name)] = cell
            for pin in RESET_PINS & set(cell["pins"]):
                net = start.resolve(cell["pins"][pin][0])
                if not net.startswith("_"):
                    reset_groups.setdefault(net, []).append(f"{register_base(name)}:{pin}")

    endpoints = []
    for line in open(endpoint_file):
        fields = line.split()
        if not fields or fields[0] == "removed":
            continue
        if fields[0] in ("changed", "added"):
            if fields[1] not in registers:
                raise SystemExit(f"cones: register {fields[1]} is not in {netlist}")
            endpoints.append((fields[0], fields[1]))
        elif fields[0] == "pin":
            endpoints.append(("pin", fields[1]))
        else:
            raise SystemExit(f"cones: unknown endpoint line: {line.rstrip()}")

    # walk each endpoint's inputs back to registers, ports, macro outputs and constants
    leaf_of = {}
    cone_cells = []
    cone_nets = {}
    used_groups = {}

    def reference(net):
        net = resolve(net)
        if net.startswith("const:"):
            return net
        if net in ports:
            return f"port:{net}"
        if net not in drivers:
            raise SystemExit(f"cones: net {net} has no driver")
        name, pin = drivers[net]
        master = cells[name]["master"]
        if FLOP.match(master):
            return f"flop:{register_base(name)}:{pin}"
        if MACRO.match(master) or CLOCK_GATE.match(master) or CLOCK_ROOT.match(name):
            return f"inst:{name}:{pin}"
        key = design.structure(net)
        if key in reusable:
            return f"net:{reusable[key]}"
        if name not in leaf_of:
            leaf_of[name] = True
            cone_cells.append(name)
            for input_pin, input_nets in cells[name]["pins"].items():
                if input_pin in OUTPUT_PINS:
                    continue
                for input_net in input_nets:
                    reference(input_net)
        cone_nets[net] = f"new:{net}"
        return f"new:{net}"

    lines = []
    for kind, name in endpoints:
        if kind == "pin":
            instance, pin = name.rsplit("/", 1)
            base = re.match(r"^(\w+)\[(\d+)\]$", pin)
            cell = cells.get(instance)
            if cell is None:
                raise SystemExit(f"cones: instance {instance} is not in {netlist}")
            nets = cell["pins"][base.group(1)] if base else cell["pins"][pin]
            net = nets[len(nets) - 1 - int(base.group(2))] if base else nets[0]
            lines.append(f"pin {{{instance}}} {{{pin}}} {{{reference(net)}}}")
            continue
        instance = registers[name]
        cell = cells[instance]
        connections = []
        for pin, nets in sorted(cell["pins"].items()):
            if pin in OUTPUT_PINS or pin == "CLK":
                continue
            # A changed register keeps its reset or set net where its start cell had the pin, since
            # the comparison found the change in its data. An added register takes the named
            # reset net of the start netlist from the nearest register on it.
            if pin in RESET_PINS:
                if kind == "changed" and pin in start_masters.get(name, {}).get("pins", {}):
                    continue
                net = resolve(nets[0])
                if net in reset_groups:
                    used_groups.setdefault(net, len(used_groups))
                    connections.append(f"{pin} {{group:{used_groups[net]}}}")
                    continue
            connections.append(f"{pin} {{{reference(nets[0])}}}")
        clock = reference(cell["pins"]["CLK"][0])
        if not clock.startswith("inst:"):
            raise SystemExit(f"cones: the clock of {name} is not a clock gate or mux output: {clock}")
        lines.append(f"register {kind} {{{name}}} {{{instance}}} {cell['master']} {{{' '.join(connections)}}} {{{clock}}}")

    for name in cone_cells:
        cell = cells[name]
        connections = []
        for pin, nets in sorted(cell["pins"].items()):
            ref = f"new:{resolve(nets[0])}" if pin in OUTPUT_PINS else reference(nets[0])
            connections.append(f"{pin} {{{ref}}}")
        lines.append(f"cell {{{name}}} {cell['master']} {{{' '.join(connections)}}}")

    # candidate pins of each reset net, of which the nearest is taken once the cells are placed
    for key, number in sorted(used_groups.items(), key=lambda item: item[1]):
        lines.append(f"group {number} {{{' '.join(reset_groups[key])}}}")

    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    added = sum(1 for kind, _ in endpoints if kind == "added")
    reused = len({line for line in lines if "{net:" in line})
    print(f"cones: {len(endpoints)} endpoints ({added} added registers), {len(cone_cells)} cells in their cones"
          f" to copy, {reused} lines reuse nets of the start netlist")


if __name__ == "__main__":
    main()
