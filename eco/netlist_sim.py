# ----------------------------------------------------------------------------
# netlist_sim.py: bit-parallel simulation of a flat gate netlist
# ----------------------------------------------------------------------------

import gzip
import random
import re

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_functions(lib_files):
    """Output pin functions of every combinational cell, as Liberty strings."""
    functions = {}
    for path in lib_files:
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def tokenize(text):
    return re.findall(r"[A-Za-z_][\w]*|[!'()*&+|^]|[01]", text)


def compile_function(text):
    """Liberty boolean string to a Python expression over inputs and MASK."""
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            value = expr_or()
            take()
        elif token == "1":
            value = "MASK"
        elif token == "0":
            value = "0"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def expr_and():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def expr_xor():
        value = expr_and()
        while peek() == "^":
            take()
            value = f"({value} ^ {expr_and()})"
        return value

    def expr_or():
        value = expr_xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {expr_xor()})"
        return value

    return expr_or()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------


def read_netlist(path):
    """Instances as (master, name, {pin: net}) from a flat structural netlist."""
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[\w.$\[\]]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, ports = match.groups()
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", ports):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            pins[pin] = net
        instances.append((master, name.lstrip("\\"), pins))
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    return instances, assigns


class Netlist:
    """Combinational evaluation with every register output and port free."""

    def __init__(self, netlist_path, lib_files):
        self.functions = read_functions(lib_files)
        self.instances, self.assigns = read_netlist(netlist_path)
        self.driver = {}
        self.loads = {}
        self.gates = []
        self.free_nets = set()
        compiled = {}
        for master, name, pins in self.instances:
            outputs = self.functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            is_comb = outputs and all(pin in outputs or pin in self._inputs(outputs) for pin in pins)
            if outputs and not master.startswith(("SDF", "DFF", "ICG", "DHL", "DLL", "fakeregfile")):
                for pin, function in outputs.items():
                    if pin not in pins:
                        continue
                    key = (master, pin)
                    if key not in compiled:
                        compiled[key] = compile(compile_function(function), key[0], "eval")
                    self.gates.append((pins[pin], compiled[key], pins, name))
            else:
                for pin, net in pins.items():
                    if pin in ("Q", "QN", "GCLK") or master.startswith("fakeregfile") and pin.startswith("r"):
                        self.free_nets.add(net)
                        self.driver[net] = (name, pin)
        self.masters = {name: master for master, name, _ in self.instances}
        self.pins = {name: pins for _, name, pins in self.instances}
        self._order()

    @staticmethod
    def _inputs(outputs):
        names = set()
        for function in outputs.values():
            names.update(token for token in tokenize(function) if re.match(r"[A-Za-z_]", token))
        return names

    def _order(self):
        produced = {gate[0]: gate for gate in self.gates}
        order = []
        state = {}

        for start in produced:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(produced[net])
                    continue
                if state.get(net) or net not in produced:
                    continue
                state[net] = 1
                stack.append((net, True))
                gate = produced[net]
                for pin, source in gate[2].items():
                    if source != net and source in produced and not state.get(source):
                        stack.append((source, False))
        self.order = order

    def simulate(self, values, width):
        """values: net -> int for free nets; returns net -> int for all nets."""
        mask = (1 << width) - 1
        nets = dict(values)
        nets.setdefault("1'b0", 0)
        nets.setdefault("1'b1", mask)
        for output, code, pins, name in self.order:
            v = {pin: nets.get(net, 0) for pin, net in pins.items()}
            nets[output] = eval(code, {"v": v, "MASK": mask})
        for target, source in self.assigns:
            nets[target] = nets.get(source, 0)
        return nets


def random_word(width, probability, generator):
    """A word of width bits, each 1 with the given probability."""
    word = 0
    for bit in range(width):
        if generator.random() < probability:
            word |= 1 << bit
    return word
