import os
import re
import sys

import matching

# usage: cones.py NETLIST ENDPOINTS OUT_TCL START_SYNTH_NETLIST START_NETLIST START_CELLS LIBERTY
# ENDPOINTS lines: "changed REGISTER", "added REGISTER", "removed REGISTER" or "pin INSTANCE/PIN"
# A gate of a cone whose output computes what a net of the start database (START_NETLIST, written
# from it) computes, or its complement, is not copied: the cone takes that net, or an inverter on
# it, once z3 has proved the pair. Of several such nets, the one whose driver lies nearest to the
# registers that the cone feeds is taken (START_CELLS: the database's cells and places). A changed
# register whose data input then comes to its own start net is left as it is. START_SYNTH_NETLIST
# gives the named reset nets.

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


def declare(declaration, widths, ports):
    name = identifier(declaration.group(5))
    if declaration.group(2):
        widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
    if declaration.group(1) == "input":
        ports.update(bits(name, widths))


def read_netlist(path):
    widths = {}
    ports = set()
    cells = {}
    aliases = {}
    current = None
    for line in open(path):
        declaration = DECLARE.match(line)
        if declaration:
            declare(declaration, widths, ports)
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


def connection_text(text, start):
    """The text inside the parentheses that open at start, escaped names read whole."""
    depth = 0
    position = start
    while position < len(text):
        char = text[position]
        if char == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:position], position + 1
        position += 1
    raise SystemExit(f"cones: unbalanced connection: {text[start:start + 80]}")


def read_statements(path):
    """A netlist in any layout of lines, as OpenROAD writes it."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    widths = {}
    ports = set()
    cells = {}
    aliases = {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("module", "endmodule")):
            continue
        declaration = DECLARE.match(statement + ";")
        if declaration:
            declare(declaration, widths, ports)
            continue
        assign = ASSIGN.match(statement + ";")
        if assign:
            for left, right in zip(bits(assign.group(1), widths), bits(assign.group(2), widths)):
                aliases[left] = right
            continue
        cell = re.match(r"^(sky130_\w+) (\\\S+|\w+) ?\(", statement)
        if not cell:
            raise SystemExit(f"cones: unparsed statement in {path}: {statement[:120]}")
        name = identifier(cell.group(2))
        pins = {}
        body, _ = connection_text(statement, cell.end() - 1)
        for pin in re.finditer(r"\.(\w+) ?\(", body):
            inside, _ = connection_text(body, pin.end() - 1)
            pins[pin.group(1)] = bits(inside, widths)
        cells[name] = {"master": cell.group(1), "pins": pins}
    return ports, cells, aliases


class Netlist:
    def __init__(self, path, reader=read_netlist):
        self.ports, self.cells, self.aliases = reader(path)
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin, nets in cell["pins"].items():
                is_output = pin in OUTPUT_PINS or (MACRO.match(cell["master"]) and pin.startswith("dout"))
                if not is_output:
                    continue
                for position, net in enumerate(reversed(nets)):
                    label = pin if len(nets) == 1 else f"{pin}[{position}]"
                    self.drivers[self.resolve(net)] = (name, label)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def main():
    netlist, endpoint_file, out_path, synth_path, start_path, cells_path, liberty = sys.argv[1:8]
    design = Netlist(netlist)
    ports, cells, aliases, drivers, resolve = design.ports, design.cells, design.aliases, design.drivers, design.resolve
    start = Netlist(synth_path)
    layout = Netlist(start_path, read_statements)
    functions = matching.read_functions(liberty)

    def leaf_of(netlist_design, net):
        if net in netlist_design.ports:
            return f"port:{net}"
        if net not in netlist_design.drivers:
            return f"undriven:{id(netlist_design)}:{net}"
        name, pin = netlist_design.drivers[net]
        master = netlist_design.cells[name]["master"]
        if FLOP.match(master):
            return f"flop:{register_base(name)}:{pin}"
        if MACRO.match(master) or CLOCK_GATE.match(master) or CLOCK_ROOT.match(name):
            return f"inst:{name}:{pin}"
        if pin not in functions.get(master, {}):
            return f"cell:{id(netlist_design)}:{name}:{pin}"
        return None

    sides = {"n": matching.Functions(design, functions, leaf_of, "n"),
             "s": matching.Functions(layout, functions, leaf_of, "s")}

    # start nets by the values that they take, with their loads
    loads = {}
    for cell in layout.cells.values():
        for pin, nets in cell["pins"].items():
            if pin not in OUTPUT_PINS and not pin.startswith("dout"):
                for net in nets:
                    net = layout.resolve(net)
                    loads[net] = loads.get(net, 0) + 1
    by_value = {}
    for net in layout.drivers:
        if leaf_of(layout, net) is None:
            by_value.setdefault(sides["s"].value(net), []).append(net)
    places = {}
    for line in open(cells_path):
        fields = line.split()
        places[fields[0].replace("\\", "")] = (int(fields[2]), int(fields[3]))

    def driver_place(net):
        return places.get(layout.drivers[net][0].replace("\\", ""))

    registers = {register_base(name): name for name, cell in cells.items() if FLOP.match(cell["master"])}

    # asynchronous reset and set pins of the start netlist by the name of their net
    start_masters = {}
    reset_groups = {}
    for name, cell in start.cells.items():
        if not FLOP.match(cell["master"]):
            continue
        start_masters[register_base(name)] = cell
        for pin in RESET_PINS & set(cell["pins"]):
            net = start.resolve(cell["pins"][pin][0])
            if not net.startswith("_"):
                reset_groups.setdefault(net, []).append(f"{register_base(name)}:{pin}")
    layout_flops = {register_base(name): cell for name, cell in layout.cells.items() if FLOP.match(cell["master"])}
    flop_names = {register_base(name): name.replace("\\", "") for name, cell in layout.cells.items()
                  if FLOP.match(cell["master"])}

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

    # walk each endpoint's inputs back to registers, ports, macro outputs, constants and the start
    # nets that compute the same
    def walk(reuse):
        copied = {}
        cone_cells = []
        cone_nets = []
        used_groups = {}
        inverters = {}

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
            if net in reuse:
                start_net, inverted, _ = reuse[net]
                if not inverted:
                    return f"net:{start_net}"
                inverters.setdefault(start_net, f"eco_invert_{len(inverters)}")
                return f"new:{inverters[start_net]}"
            if name not in copied:
                copied[name] = True
                cone_cells.append(name)
                for input_pin, input_nets in cells[name]["pins"].items():
                    if input_pin in OUTPUT_PINS:
                        continue
                    for input_net in input_nets:
                        reference(input_net)
            cone_nets.append(net)
            return f"new:{net}"

        lines = []
        unchanged = 0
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
            same = kind == "changed" and name in layout_flops
            for pin, nets in sorted(cell["pins"].items()):
                if pin in OUTPUT_PINS or pin == "CLK":
                    continue
                # A changed register keeps its reset or set net where its start cell had the pin,
                # since the comparison found the change in its data. An added register takes the
                # named reset net of the start netlist from the nearest register on it.
                if pin in RESET_PINS:
                    if kind == "changed" and pin in start_masters.get(name, {}).get("pins", {}):
                        continue
                    net = resolve(nets[0])
                    if net in reset_groups:
                        used_groups.setdefault(net, len(used_groups))
                        connections.append(f"{pin} {{group:{used_groups[net]}}}")
                        continue
                ref = reference(nets[0])
                start_pin = layout_flops.get(name, {}).get("pins", {}).get(pin)
                if not start_pin or ref != f"net:{layout.resolve(start_pin[0])}":
                    same = False
                connections.append(f"{pin} {{{ref}}}")
            if same:
                unchanged += 1
                continue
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
        for start_net, name in inverters.items():
            lines.append(f"cell {{{name}}} sky130_fd_sc_hd__inv_1 {{A {{net:{start_net}}} Y {{new:{name}}}}}")

        # candidate pins of each reset net, of which the nearest is taken once the cells are placed
        for key, number in sorted(used_groups.items(), key=lambda item: item[1]):
            lines.append(f"group {number} {{{' '.join(reset_groups[key])}}}")
        return lines, cone_cells, cone_nets, inverters, unchanged

    # first the whole cones, then the same walk ending on the proven start nets
    _, whole_cells, whole_nets, _, _ = walk({})

    # where each net of the cones is wanted: the mean place of the registers that it feeds, a new
    # register standing at the mean of the start registers in its cone
    wanted = {}
    for kind, name in endpoints:
        if kind == "pin":
            continue
        cell = cells[registers[name]]
        stack = [resolve(nets[0]) for pin, nets in cell["pins"].items() if pin not in OUTPUT_PINS and pin != "CLK"]
        cone = set()
        leaves = []
        while stack:
            net = stack.pop()
            if net in cone or net.startswith("const:") or net in ports or net not in drivers:
                continue
            cone.add(net)
            driver, _ = drivers[net]
            master = cells[driver]["master"]
            if FLOP.match(master):
                start_flop = layout_flops.get(register_base(driver))
                if start_flop is not None:
                    leaves.append(register_base(driver))
                continue
            if MACRO.match(master) or CLOCK_GATE.match(master) or CLOCK_ROOT.match(driver):
                continue
            stack += [resolve(nets[0]) for pin, nets in cells[driver]["pins"].items() if pin not in OUTPUT_PINS]
        anchors = [name] if name in layout_flops else leaves
        points = [places[flop_names[anchor]] for anchor in anchors if flop_names.get(anchor) in places]
        if not points:
            continue
        anchor = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        for net in cone:
            wanted.setdefault(net, []).append(anchor)

    def distance(net, start_net):
        place = driver_place(start_net)
        points = wanted.get(net)
        if place is None or not points:
            return 0
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        return abs(place[0] - x) + abs(place[1] - y)

    pairs = []
    for net in dict.fromkeys(whole_nets):
        value = sides["n"].value(net)
        for inverted, key in ((False, value), (True, matching.MASK ^ value)):
            candidates = sorted(by_value.get(key, []), key=lambda start_net: (distance(net, start_net), loads.get(start_net, 0), start_net))
            pairs += [(net, start_net, inverted) for start_net in candidates[:3]]
    proven = matching.prove(pairs, sides, leaf_of, os.path.splitext(out_path)[0] + ".smt2")
    # the nearest proven net, an inverter counting as 50 um
    reuse = {}
    for net, start_net, inverted in proven:
        cost = distance(net, start_net) + (50000 if inverted else 0)
        if net not in reuse or cost < reuse[net][2]:
            reuse[net] = (start_net, inverted, cost)
    lines, cone_cells, _, inverters, unchanged = walk(reuse)

    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    added = sum(1 for kind, _ in endpoints if kind == "added")
    reused = len({line for line in lines if "{net:" in line})
    print(f"cones: {len(endpoints)} endpoints ({added} added registers), {unchanged} changed registers equal"
          f" to their start cones, {len(whole_cells)} cells in the whole cones, {len(pairs)} candidate"
          f" pairs of which {len(proven)} proven, {len(cone_cells)} cells to copy and {len(inverters)}"
          f" inverters, {reused} lines reuse nets of the start database")


if __name__ == "__main__":
    main()
