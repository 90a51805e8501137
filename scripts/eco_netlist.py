"""Gate-level netlists of the top for the functional ECO: parsing, cell
functions from Liberty, and bit-parallel simulation."""

import gzip
import random
import re
from collections import defaultdict

# Cells with state or a clock output, by master prefix
FLOP_PREFIXES = ("DFFHQN", "SDFH", "DFFASRHQN", "DFFLQN", "DHLx", "DLLx")
CLOCK_GATE_PREFIXES = ("ICGx",)
SCAN_PINS = {"SI", "SE"}


def read_liberty_functions(paths):
    """Output pin functions and pin directions of every combinational cell."""
    functions = {}
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = cell_match.group(1)
            start = cell_match.end()
            depth = 1
            index = start
            while depth:
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            cell_functions = {}
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)\s*\{', body):
                pin = pin_match.group(1)
                rest = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", rest)
                if direction:
                    pins[pin] = direction.group(1)
                head = rest.split("timing", 1)[0]
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
                if function and pins.get(pin) == "output":
                    cell_functions[pin] = function.group(1)
            directions[name] = pins
            if cell_functions:
                functions[name] = cell_functions
    return functions, directions


def compile_function(expression, inputs):
    """A Liberty function as Python code on bit-parallel integers."""
    code = expression.replace("*", "&").replace("+", "|").replace("!", "~")
    code = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: f"v['{m.group(1)}']", code)
    if code.strip() in ("0", "1"):
        code = "MASK" if code.strip() == "1" else "0"
    return code


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


TOKEN = re.compile(r"\\\S+|\d+'[bh][0-9a-fA-FxXzZ]+|[A-Za-z_][A-Za-z0-9_$]*|\[[^\]]*\]|[(){},.;=:]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def net_name(token):
    """Escaped identifiers keep their backslash, so that 'a[1]' the bit and
    '\\a[1]' the name stay apart. A plain name needs none."""
    if token.startswith("\\") and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token[1:]):
        return token[1:]
    return token


class Netlist:
    """One flat module: ports, vectors, instances with bit-level connections."""

    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.assigns = []
        with open(path) as handle:
            self._parse(list(tokens(handle.read())))

    def _bits(self, items):
        """Expand one connection expression into bit nets, LSB first."""
        bits = []
        for item in reversed(items):
            bits.extend(item)
        return bits

    def _expression(self, stream, position):
        """Parse a connection expression; return (bits LSB first, next position)."""
        token = stream[position]
        if token == "{":
            parts = []
            position += 1
            while stream[position] != "}":
                if stream[position] == ",":
                    position += 1
                    continue
                bits, position = self._expression(stream, position)
                parts.append(bits)
            return self._bits(parts), position + 1
        if re.match(r"\d+'[bh]", token):
            width, value = token.split("'")
            base = 2 if value[0] == "b" else 16
            number = int(value[1:], base)
            return [("const", (number >> bit) & 1) for bit in range(int(width))], position + 1
        name = net_name(token)
        position += 1
        if position < len(stream) and stream[position].startswith("["):
            select = stream[position][1:-1]
            position += 1
            if ":" in select:
                high, low = (int(value) for value in select.split(":"))
                return [f"{name}[{bit}]" for bit in range(low, high + 1)], position
            return [f"{name}[{int(select)}]"], position
        if name in self.widths:
            low, high = self.widths[name]
            return [f"{name}[{bit}]" for bit in range(low, high + 1)], position
        return [name], position

    def _parse(self, stream):
        position = 0
        length = len(stream)
        while position < length:
            token = stream[position]
            if token == "module":
                while stream[position] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "wire", "inout"):
                position += 1
                vector = None
                if stream[position].startswith("["):
                    high, low = (int(value) for value in stream[position][1:-1].split(":"))
                    vector = (min(high, low), max(high, low))
                    position += 1
                names = []
                while stream[position] != ";":
                    if stream[position] != ",":
                        names.append(net_name(stream[position]))
                    position += 1
                position += 1
                for name in names:
                    if vector:
                        self.widths[name] = vector
                    bits = [f"{name}[{bit}]" for bit in range(vector[0], vector[1] + 1)] if vector else [name]
                    if token == "input":
                        self.inputs.extend(bits)
                    elif token == "output":
                        self.outputs.extend(bits)
            elif token == "assign":
                left, position = self._expression(stream, position + 1)
                assert stream[position] == "="
                right, position = self._expression(stream, position + 1)
                assert stream[position] == ";"
                position += 1
                for target, source in zip(left, right):
                    self.assigns.append((target, source))
            elif token == "endmodule":
                position += 1
            else:
                master = token
                name = net_name(stream[position + 1])
                position += 2
                assert stream[position] == "(", (master, name, stream[position])
                position += 1
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ",":
                        position += 1
                        continue
                    assert stream[position] == ".", stream[position:position + 3]
                    pin = stream[position + 1]
                    position += 2
                    assert stream[position] == "("
                    position += 1
                    if stream[position] == ")":
                        bits = []
                    else:
                        bits, position = self._expression(stream, position)
                    assert stream[position] == ")", stream[position:position + 3]
                    position += 1
                    pins[pin] = bits
                position += 1
                assert stream[position] == ";"
                position += 1
                self.instances[name] = (master, pins)


def database_name(name):
    """The name that OpenROAD's database gives a netlist name."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def pin_bits(pin, bits):
    """Bit-level pin names of a connection, a bus as pin[i]."""
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{index}]", bit) for index, bit in enumerate(bits)]


class Simulator:
    """Random bit-parallel simulation of one netlist in functional mode."""

    def __init__(self, netlist, functions, cell_directions, macro_directions, held):
        self.netlist = netlist
        self.held = held
        self.sources = {}       # net -> key of a free value ('port:x', 'reg:name', 'macro:inst/pin')
        self.registers = {}     # register name -> (instance, master, QN net or None, Q net or None)
        self.endpoints = {}     # key -> net
        self.gates = []         # (instance, master, {pin: net} inputs, [(output pin, net, code)])
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.constants = {}
        compiled = {}
        for instance, (master, pins) in netlist.instances.items():
            directions = cell_directions.get(master) or macro_directions.get(master) or {}
            flat = {}
            for pin, bits in pins.items():
                for bit_pin, net in pin_bits(pin, bits):
                    flat[bit_pin] = net
            pin_directions = {}
            for bit_pin, net in flat.items():
                if isinstance(net, tuple):
                    continue
                direction = directions.get(bit_pin) or directions.get(bit_pin.split("[")[0])
                pin_directions[bit_pin] = direction
                if direction == "output":
                    self.drivers[net] = (instance, bit_pin)
                elif direction == "input":
                    self.sinks[net].append((instance, bit_pin))
            if master.startswith(FLOP_PREFIXES):
                name = instance
                q = flat.get("Q")
                qn = flat.get("QN")
                self.registers[name] = (instance, master, qn, q)
                if qn and not isinstance(qn, tuple):
                    self.sources[qn] = ("regn", name)
                if q and not isinstance(q, tuple):
                    self.sources[q] = ("reg", name)
                self.endpoints[f"reg:{name}/D"] = flat.get("D")
                for pin in ("SETN", "RESETN"):
                    if pin in flat:
                        self.endpoints[f"reg:{name}/{pin}"] = flat[pin]
            elif master.startswith(CLOCK_GATE_PREFIXES):
                self.endpoints[f"gate:{instance}/ENA"] = flat.get("ENA")
                gclk = flat.get("GCLK")
                if gclk:
                    self.constants[gclk] = 0
            elif master in functions:
                inputs = {pin: net for pin, net in flat.items() if directions.get(pin) == "input"}
                outputs = []
                for pin, expression in functions[master].items():
                    net = flat.get(pin)
                    if net is None or isinstance(net, tuple):
                        continue
                    key = (master, pin)
                    if key not in compiled:
                        compiled[key] = compile(compile_function(expression, inputs), key[0], "eval")
                    outputs.append((pin, net, compiled[key]))
                self.gates.append((instance, master, inputs, outputs))
            else:
                for bit_pin, direction in pin_directions.items():
                    net = flat[bit_pin]
                    if direction == "output":
                        self.sources[net] = ("macro", f"{instance}/{bit_pin}")
                    elif direction == "input":
                        self.endpoints[f"macro:{instance}/{bit_pin}"] = net
                    elif direction is None:
                        raise SystemExit(f"no direction for {master} pin {bit_pin}")
        for port in netlist.inputs:
            self.sources[port] = ("port", port)
        for port in netlist.outputs:
            self.endpoints[f"port:{port}"] = port
        self.aliases = {}
        for target, source in netlist.assigns:
            self.aliases[target] = source
        self._order()

    def _order(self):
        produced = {}
        for index, (instance, master, inputs, outputs) in enumerate(self.gates):
            for pin, net, code in outputs:
                produced[net] = index
        order = []
        state = [0] * len(self.gates)
        for start in range(len(self.gates)):
            if state[start]:
                continue
            stack = [(start, iter(self.gates[start][2].values()))]
            state[start] = 1
            while stack:
                index, pending = stack[-1]
                advanced = False
                for net in pending:
                    if isinstance(net, tuple):
                        continue
                    net = self.aliases.get(net, net)
                    driver = produced.get(net)
                    if driver is not None and state[driver] == 0:
                        state[driver] = 1
                        stack.append((driver, iter(self.gates[driver][2].values())))
                        advanced = True
                        break
                    if driver is not None and state[driver] == 1:
                        raise SystemExit(f"combinational loop through {self.gates[driver][0]}")
                if not advanced:
                    state[index] = 2
                    order.append(index)
                    stack.pop()
        self.order = order

    def run(self, free_values, width):
        """Values of every net, given a value for each free key."""
        mask = (1 << width) - 1
        values = {}
        for net, key in self.sources.items():
            kind, name = key
            if kind == "port" and name in self.held:
                values[net] = mask if self.held[name] else 0
            elif kind == "regn":
                values[net] = free_values[("reg", name)] ^ mask
            else:
                values[net] = free_values[key]
        for net, value in self.constants.items():
            values[net] = value
        environment = {"MASK": mask}
        for index in self.order:
            instance, master, inputs, outputs = self.gates[index]
            pins = {}
            for pin, net in inputs.items():
                if isinstance(net, tuple):
                    pins[pin] = mask if net[1] else 0
                else:
                    net = self.aliases.get(net, net)
                    pins[pin] = values.get(net, 0)
            environment["v"] = pins
            for pin, net, code in outputs:
                values[net] = eval(code, environment) & mask
        for target, source in self.aliases.items():
            if isinstance(source, tuple):
                values[target] = mask if source[1] else 0
            else:
                values[target] = values.get(source, 0)
        return values


def free_keys(simulators):
    keys = set()
    for simulator in simulators:
        for net, key in simulator.sources.items():
            kind, name = key
            keys.add(("reg", name) if kind == "regn" else key)
    return keys
