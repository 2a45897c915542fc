# ============================================================================
# netlist.py : structural Verilog reader and cell library
# ============================================================================

# Nets are held one bit at a time. A bit of a declared bus is "name[i]",
# an escaped scalar keeps its backslash ("\\a_row[0]"), so the two never
# meet. Constants are the bits 1'b0, 1'b1, 1'bx and 1'bz.

import re

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<other>\S)
""", re.X | re.S)

CONSTANT_BITS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz", "?": "1'bz"}


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character '{match.group()}'")
        tokens.append((kind, match.group(kind)))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
        return ["1'b1" if value >> index & 1 else "1'b0" for index in reversed(range(width))]
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "d":
        value = int(digits)
        bits = ["1'b1" if value >> index & 1 else "1'b0" for index in reversed(range(width))]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [CONSTANT_BITS[digit]] * per_digit
            else:
                value = int(digit, 16)
                bits += ["1'b1" if value >> index & 1 else "1'b0" for index in reversed(range(per_digit))]
    fill = bits[0] if bits and bits[0] in ("1'bx", "1'bz") else "1'b0"
    bits = [fill] * max(0, width - len(bits)) + bits
    return bits[-width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        return {port: self.bits_of(port) for port in self.ports}


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        kind, text = self.take()
        if text != value:
            raise NetlistError(f"expected '{value}', found '{text}'")

    def identifier(self):
        kind, text = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a name, found '{text}'")
        return text

    def range(self):
        self.expect("[")
        msb = int(self.take()[1])
        self.expect(":")
        lsb = int(self.take()[1])
        self.expect("]")
        return msb, lsb

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take()
            if self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.expect("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression(module)
            self.expect("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(text)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{name}[{msb}]"]
        return module.bits_of(name)

    def skip_statement(self):
        while self.take()[1] not in (";", None):
            pass

    def module(self):
        self.expect("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, text = self.take()
                if kind in ("name", "escaped"):
                    module.ports.append(text)
            self.take()
        self.expect(";")

        while True:
            kind, text = self.peek()
            if text is None:
                raise NetlistError(f"module {module.name} has no endmodule")
            if text == "endmodule":
                self.take()
                return module
            if text in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                width = None
                if self.peek()[1] == "[":
                    width = self.range()
                while True:
                    name = self.identifier()
                    if width:
                        module.ranges[name] = width
                    if text in ("input", "output", "inout"):
                        module.directions[name] = text
                    if self.take()[1] == ";":
                        break
                continue
            if text == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.expect("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        right = (["1'b0"] * len(left) + right)[-len(left):]
                    module.assigns += list(zip(left, right))
                    if self.take()[1] == ";":
                        break
                continue
            if kind in ("name", "escaped"):
                cell = self.identifier()
                if self.peek()[1] == "#":
                    self.take()
                    depth = 0
                    while True:
                        symbol = self.take()[1]
                        depth += symbol == "("
                        depth -= symbol == ")"
                        if depth == 0:
                            break
                name = self.identifier()
                self.expect("(")
                pins = {}
                while self.peek()[1] != ")":
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    if self.peek()[1] != ".":
                        raise NetlistError(f"{cell} {name}: connections by position are not read")
                    self.take()
                    pin = self.identifier()
                    self.expect("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.expect(")")
                self.expect(")")
                self.expect(";")
                module.instances.append(Instance(cell, name, pins))
                continue
            self.skip_statement()


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    parser = Parser(tokenize(text))
    modules = {}
    while parser.peek()[1] is not None:
        if parser.peek()[1] == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

class Library:
    """Pin directions and kinds of the cells, read from the cell models"""

    def __init__(self):
        self.pins = {}
        self.ranges = {}
        self.kinds = {}

    def add_models(self, path):
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            pins = {}
            ranges = {}
            declarations  = re.findall(r"^\s*(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M)
            declarations += re.findall(r"(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", match.group(2))
            for direction, msb, lsb, pin in declarations:
                pins[pin] = direction
                if msb:
                    ranges[pin] = (int(msb), int(lsb))
            self.pins[name] = pins
            self.ranges[name] = ranges
            self.kinds[name] = self.kind_of(name, pins, body)

    @staticmethod
    def kind_of(name, pins, body):
        inputs  = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        if "assign GCLK" in body:
            return "clock_gate"
        if "next_state" in body:
            return "scan_flop" if {"SI", "SE", "CLK"} <= set(inputs) else "flop"
        if "wire enable" in body:
            return "latch"
        if len(inputs) == 1 and len(outputs) == 1:
            assign = re.search(rf"assign\s+{outputs[0]}\s*=\s*(~?)\s*{inputs[0]}\s*;", body)
            if assign:
                return "inverter" if assign.group(1) else "buffer"
        if not inputs and len(outputs) == 1:
            assign = re.search(rf"assign\s+{outputs[0]}\s*=\s*1'b([01])\s*;", body)
            if assign:
                return "tie" + assign.group(1)
        return "logic"

    def add_module(self, module):
        self.pins[module.name] = dict(module.directions)
        self.ranges[module.name] = {port: module.ranges[port] for port in module.directions if port in module.ranges}
        self.kinds[module.name] = "module"

    def pin_bit_names(self, cell, pin, count):
        """Names of a pin's bits in the order a connection lists them, MSB first"""
        if pin not in self.ranges.get(cell, {}):
            return [pin] * count
        msb, lsb = self.ranges[cell][pin]
        step = -1 if msb >= lsb else 1
        names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
        if len(names) != count:
            raise NetlistError(f"{cell}.{pin} is {len(names)} bits wide, connected to {count}")
        return names

    def direction(self, cell, pin):
        return self.pins.get(cell, {}).get(pin)


class Design:
    """One module's drivers and loads, bit by bit"""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.drivers = {}
        self.loads = {}
        self.instances = {instance.name: instance for instance in module.instances}
        problems = []

        for port in module.ports:
            direction = module.directions.get(port)
            for bit in module.bits_of(port):
                if direction == "input":
                    self.drive(bit, ("port", bit), problems)
                elif direction == "output":
                    self.loads.setdefault(bit, []).append(("port", bit))

        for instance in module.instances:
            if instance.cell not in library.pins:
                raise NetlistError(f"{module.name}: cell {instance.cell} of {instance.name} has no model")
            for pin, bits in instance.pins.items():
                direction = library.direction(instance.cell, pin)
                if direction is None:
                    raise NetlistError(f"{module.name}: {instance.cell} has no pin {pin} ({instance.name})")
                for pin_bit, bit in zip(library.pin_bit_names(instance.cell, pin, len(bits)), bits):
                    reference = ("pin", instance.name, pin_bit)
                    if direction == "output":
                        self.drive(bit, reference, problems)
                    else:
                        self.loads.setdefault(bit, []).append(reference)

        for left, right in module.assigns:
            self.drive(left, ("assign", right), problems)
            self.loads.setdefault(right, []).append(("assign", left))

        if problems:
            raise NetlistError(f"{module.name}: " + "; ".join(problems[:5]))

    def drive(self, bit, reference, problems):
        if bit.startswith("1'b"):
            return
        if bit in self.drivers:
            problems.append(f"net {bit} has two drivers")
        self.drivers[bit] = reference

    def net_of(self, instance_name, pin_bit):
        """The net on one bit of an instance pin, "scan_in[2]" or "SI" """
        instance = self.instances[instance_name]
        pin = pin_bit.split("[")[0]
        bits = instance.pins.get(pin, [])
        if not bits:
            return None
        names = self.library.pin_bit_names(instance.cell, pin, len(bits))
        return bits[names.index(pin_bit)]

    def kind(self, instance_name):
        return self.library.kinds.get(self.instances[instance_name].cell, "logic")
