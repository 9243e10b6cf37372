"""Flat gate-level netlist with the cell functions of a Liberty file, and random simulation of its logic."""

import re

import numpy as np

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(path):
    """Cell name -> {'inputs': [...], 'outputs': {pin: function or None}, 'sequential': bool}."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as source:
        for line in source:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = {"inputs": [], "outputs": {}, "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                cell["sequential"] = True
            else:
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match and cell is not None:
                    pin = match.group(1)
                    pin_depth = depth
                elif pin is not None:
                    direction = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                    if direction:
                        if direction.group(1) == "input":
                            if pin not in cell["inputs"]:
                                cell["inputs"].append(pin)
                        else:
                            cell["outputs"].setdefault(pin, None)
                    function = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if function:
                        cell["outputs"][pin] = function.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(text, inputs):
    """A Liberty function as a Python expression over numpy boolean arrays named by pin."""
    if text is None or "IQ" in text:
        return None
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b0\b", "zero", expression)
    expression = re.sub(r"\b1\b", "~zero", expression)
    return compile(expression.strip(), text, "eval")


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:]
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set(plain(name) for names in re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M)
                          for name in names.split(","))
        for master, name, pins in INSTANCE.findall(body):
            if master in ("input", "output", "wire", "assign", "module", "endmodule"):
                continue
            connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net.strip()}
            name = plain(name)
            self.instances[name] = (master, connections)
            cell = cells.get(master)
            for pin, net in connections.items():
                if cell is not None and pin in cell["outputs"]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_source(self, net):
        """A net whose value the simulation draws at random: a register, latch or gate output, a port or a macro."""
        driver = self.drivers.get(net)
        if driver is None:
            return True
        master = self.instances[driver[0]][0]
        cell = self.cells.get(master)
        return cell is None or cell["sequential"] or cell["outputs"].get(driver[1]) is None

    def cone(self, nets):
        """Every net in the combinational fan-in of the given nets, in evaluation order."""
        order = []
        seen = set()
        for root in nets:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    order.append(net)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                stack.append((net, True))
                if self.is_source(net):
                    continue
                name, pin = self.drivers[net]
                master, connections = self.instances[name]
                for input_pin in self.cells[master]["inputs"]:
                    if input_pin in connections:
                        stack.append((connections[input_pin], False))
        return order

    def simulate(self, order, samples, seed=1, fixed=None):
        """Values of every net in the order, with sources drawn at random unless fixed gives them."""
        random = np.random.default_rng(seed)
        zero = np.zeros(samples, dtype=bool)
        values = {}
        compiled = {}
        for net in order:
            if fixed and net in fixed:
                values[net] = fixed[net]
            elif net in ("1'b0", "1'h0"):
                values[net] = zero
            elif net in ("1'b1", "1'h1"):
                values[net] = ~zero
            elif self.is_source(net):
                values[net] = random.integers(0, 2, samples).astype(bool)
            else:
                name, pin = self.drivers[net]
                master, connections = self.instances[name]
                key = (master, pin)
                if key not in compiled:
                    cell = self.cells[master]
                    compiled[key] = compile_function(cell["outputs"][pin], cell["inputs"])
                scope = {input_pin: values[connections[input_pin]]
                         for input_pin in self.cells[master]["inputs"] if input_pin in connections}
                scope["zero"] = zero
                values[net] = eval(compiled[key], {}, scope)
        return values

    def register(self, name, pin="Q"):
        """The net on a pin of the register whose instance name starts with name and a '$' suffix or nothing."""
        for instance, (master, connections) in self.instances.items():
            if instance == name or instance.startswith(name + "$"):
                return connections[pin]
        raise KeyError(f"no register {name}")
