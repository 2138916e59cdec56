#!/usr/bin/env python3
# Netlist reader and scan chain tracer

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DLL")
EMPTY_CELL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", re.M)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.assigns = []


def strip_empty_cells(text):
    """Drop fill and tap cells, which have no pins."""
    return EMPTY_CELL.sub("", text)


def bits(name, width):
    if name not in width:
        return [name]
    msb, lsb = width[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"netlist: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def range(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection, most significant first."""
        token = self.take()
        if token == "{":
            result = []
            while True:
                result += self.expression(module)
                if self.take() == "}":
                    return result
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1)]
        net = self.name(token)
        if self.peek() == "[" and not token.startswith("\\"):
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [f"{net}[{index}]" for index in range(msb, lsb + step, step)]
        return bits(net, module.width)

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        result = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                continue
            module = Module(self.name(self.take()))
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    token = self.take()
                    if token != ",":
                        module.ports.append(self.name(token))
                self.take(")")
            self.take(";")
            self.body(module)
            result[module.name] = module
        return result

    def body(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                span = None
                if self.peek() == "[":
                    span = self.range()
                while True:
                    net = self.name(self.take())
                    if span is not None:
                        module.width[net] = span
                    if token != "wire":
                        module.direction[net] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += list(zip(left, right))
            else:
                cell = token
                name = self.name(self.take())
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances[name] = (cell, pins)


def read(paths):
    """Modules of every netlist file, fill and tap cells left out."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(strip_empty_cells(handle.read())).modules())
    return modules


class Connectivity:
    """Drivers and loads of one module's nets, bit by bit."""

    def __init__(self, module, modules):
        self.module = module
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            block = modules.get(cell)
            for pin, nets in pins.items():
                if block is not None:
                    pin_bits = bits(pin, block.width)
                    is_output = block.direction.get(pin) == "output"
                else:
                    pin_bits = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                    is_output = pin in OUTPUT_PINS
                for pin_bit, net in zip(pin_bits, nets):
                    if is_output:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("=", left))
            self.driver[left] = ("=", right)
        for port in module.ports:
            for net in bits(port, module.width):
                if module.direction.get(port) == "output":
                    self.loads.setdefault(net, []).append(("<port>", net))

    def cell(self, name):
        return self.module.instances[name][0]

    def pin_net(self, name, pin):
        cell, pins = self.module.instances[name]
        if pin in pins:
            return pins[pin][0]
        bus, index = re.match(r"(.*)\[(\d+)\]$", pin).groups()
        nets = pins[bus]
        return nets[len(nets) - 1 - int(index)]

    def chain_loads(self, net):
        """Chain pins that a net reaches through buffers and inverters, with the inversions on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "=":
                    pending.append((pin, inversions))
                    continue
                if name == "<port>":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, pin, inversions))
                    continue
                cell = self.cell(name)
                if BUFFER.match(cell) and pin == "A":
                    pending.append((self.pin_net(name, "Y"), inversions))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.pin_net(name, "Y"), inversions + 1))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, pin, inversions))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("latch", name, pin, inversions))
                elif pin.startswith("scan_in["):
                    found.append(("block", name, pin, inversions))
        return found


def trace_chain(connectivity, chain):
    """Elements of one chain from its scan_in port to its scan_out port."""
    elements = []
    inversions = 0
    net = f"scan_in[{chain}]"
    target = f"scan_out[{chain}]"
    while True:
        loads = connectivity.chain_loads(net)
        if len(loads) != 1:
            where = elements[-1][1] if elements else f"scan_in[{chain}]"
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in loads) or "nothing"
            raise ValueError(f"chain {chain}: after {where} the chain reaches {names}")
        kind, name, pin, count = loads[0]
        inversions += count
        if kind == "port":
            if name != target:
                raise ValueError(f"chain {chain} ends at {name}")
            return elements, inversions
        if len(elements) > 200000:
            raise ValueError(f"chain {chain} does not end")
        elements.append((kind, name))
        if kind == "flop":
            inversions += 1
            net = connectivity.pin_net(name, "QN")
        elif kind == "latch":
            net = connectivity.pin_net(name, "Q")
        else:
            net = connectivity.pin_net(name, pin.replace("scan_in", "scan_out"))
