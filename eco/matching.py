import random
import re
import subprocess

# Nets of the new netlist that compute what a net of the start database already computes, over
# the registers, ports and macro outputs that both share. Random simulation finds candidates,
# and z3 proves each pair before a cone may end on the start net.

WIDTH = 4096
MASK = (1 << WIDTH) - 1
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[!&|^+*()'01])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SystemExit(f"matching: unparsed Liberty function: {text}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def conjunction():
        node = unary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def atom():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise SystemExit(f"matching: unbalanced Liberty function: {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"^[A-Za-z_]", token):
            raise SystemExit(f"matching: unparsed Liberty function: {text}")
        return ("pin", token)

    node = either()
    if peek() is not None:
        raise SystemExit(f"matching: unparsed Liberty function: {text}")
    return node


def read_functions(path):
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return MASK ^ evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt(node, symbols):
    kind = node[0]
    if kind == "pin":
        return symbols[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt(node[1], symbols)})"
    return f"({kind} {smt(node[1], symbols)} {smt(node[2], symbols)})"


def leaf_pattern(key):
    # Half of the patterns are fair coins. The rest lean towards 0 or 1 by key, so that wide
    # address decodes and enables also meet their rare values.
    source = random.Random(key)
    fair = source.getrandbits(WIDTH // 2)
    a, b, c = (source.getrandbits(WIDTH // 2) for _ in range(3))
    lean = a & b & c if source.random() < 0.5 else a | b | c
    return fair | (lean << (WIDTH // 2))


class Functions:
    """Values of every net of one netlist under the shared leaf patterns."""

    def __init__(self, design, functions, leaf_of, side):
        self.design = design
        self.functions = functions
        self.leaf_of = leaf_of
        self.side = side
        self.values = {}

    def gate(self, net):
        """The driving cell, output pin and Liberty function of a logic net, or None for a leaf."""
        net = self.design.resolve(net)
        if net.startswith("const:") or self.leaf_of(self.design, net) is not None:
            return None
        name, pin = self.design.drivers[net]
        return name, pin, self.functions[self.design.cells[name]["master"]][pin]

    def inputs(self, net):
        name, pin, function = self.gate(net)
        pins = self.design.cells[name]["pins"]
        return {input_pin: self.design.resolve(pins[input_pin][0]) for input_pin in used_pins(function)}

    def value(self, net):
        net = self.design.resolve(net)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top.startswith("const:"):
                self.values[top] = MASK if top.endswith("1") else 0
                stack.pop()
                continue
            leaf = self.leaf_of(self.design, top)
            if leaf is not None:
                self.values[top] = leaf_pattern(leaf)
                stack.pop()
                continue
            inputs = self.inputs(top)
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[top] = evaluate(self.gate(top)[2], {p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]


def used_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(used_pins(child) for child in node[1:]))


def prove(pairs, sides, leaf_of, out_path, timeout_ms=20000):
    """Pairs (new net, start net, inverted) that z3 shows equal (or complementary) for every leaf value."""
    symbols = {}
    leaves = {}
    lines = [f"(set-option :timeout {timeout_ms})"]

    def symbol(side, net):
        key = (side, net)
        if key in symbols:
            return symbols[key]
        functions = sides[side]
        stack = [net]
        while stack:
            top = stack[-1]
            if (side, top) in symbols:
                stack.pop()
                continue
            if top.startswith("const:"):
                symbols[(side, top)] = "true" if top.endswith("1") else "false"
                stack.pop()
                continue
            leaf = leaf_of(functions.design, top)
            if leaf is not None:
                if leaf not in leaves:
                    leaves[leaf] = f"l{len(leaves)}"
                    lines.append(f"(declare-const {leaves[leaf]} Bool)")
                symbols[(side, top)] = leaves[leaf]
                stack.pop()
                continue
            inputs = functions.inputs(top)
            missing = [n for n in inputs.values() if (side, n) not in symbols]
            if missing:
                stack.extend(missing)
                continue
            name = f"{side}{len(symbols)}"
            expression = smt(functions.gate(top)[2], {p: symbols[(side, n)] for p, n in inputs.items()})
            lines.append(f"(define-fun {name} () Bool {expression})")
            symbols[(side, top)] = name
            stack.pop()
        return symbols[key]

    for new_net, start_net, inverted in pairs:
        left = symbol("n", new_net)
        right = symbol("s", start_net)
        relation = f"(= {left} {right})" if inverted else f"(not (= {left} {right}))"
        lines += ["(push)", f"(assert {relation})", "(check-sat)", "(pop)"]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if not pairs:
        return []
    result = subprocess.run(["z3", "-smt2", out_path], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(a not in ("sat", "unsat", "unknown") for a in answers):
        raise SystemExit(f"matching: z3 gave {len(answers)} answers for {len(pairs)} pairs: {result.stderr[:400]}")
    return [pair for pair, answer in zip(pairs, answers) if answer == "unsat"]
