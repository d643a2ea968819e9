"""Logic of a flat gate netlist"""

import gzip
import random
import re

SEQUENTIAL_PREFIXES = ("SDF", "DFF", "DHL", "DLL", "ICG", "fakeram")
SUPPLY_PINS = ("VDD", "VSS")


def read_liberty_functions(paths):
    """Return {cell: {output pin: function}} from Liberty files, plain or gzipped."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            outputs = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                if pin.group(1) in SUPPLY_PINS:
                    continue
                head = body[pin.end():pin.end() + 4000]
                head = re.split(r"\n\s*(?:timing|internal_power)\s*\(", head)[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", head)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
                if direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            functions.setdefault(match.group(1), outputs)
    return functions


class Netlist:
    """Instances, pins and nets of one flat Verilog module."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        header_end = text.index(");", text.index("module")) + 2
        body = text[header_end:]
        self.inputs = []
        for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", body, re.M):
            high, low, name = match.groups()
            if high is None:
                self.inputs.append(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                self.inputs += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
        self.aliases = {}
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.aliases[match.group(1)] = match.group(2)
        self.instances = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            cell, name, connections = match.groups()
            if cell in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            pins = {pin.group(1): pin.group(2).strip() for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", connections)}
            self.instances[name.lstrip("\\")] = (cell, pins)

    def registers(self):
        """Return {RTL register name: instance name} for every flip-flop."""
        found = {}
        for name, (cell, pins) in self.instances.items():
            if cell.startswith(("SDF", "DFF")):
                found[name.split("$")[0]] = name
        return found


class Simulator:
    """Evaluates every net of a netlist on many random vectors at once, one bit per vector."""

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            outputs = functions.get(cell)
            if outputs is None:
                if pins:
                    raise ValueError(f"no Liberty function for cell {cell} of {name}")
                continue
            sequential = cell.startswith(SEQUENTIAL_PREFIXES)
            for pin, net in pins.items():
                if pin in outputs or (cell.startswith("fakeram") and pin.startswith("rd_out")):
                    self.drivers[net] = (name, pin, None if sequential else outputs[pin])
        self.compiled = {}

    def source_value(self, key):
        return random.Random(key).getrandbits(self.width)

    def run(self, registers):
        """registers: {RTL register name: value of Q}; every other register output, macro output and input port
        is random, seeded by its name, so two netlists of one design see the same values."""
        values = {"1'b0": 0, "1'b1": self.mask}
        netlist = self.netlist

        def evaluate(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current in netlist.aliases:
                    source = netlist.aliases[current]
                    if source in values:
                        values[current] = values[source]
                        stack.pop()
                    else:
                        stack.append(source)
                    continue
                driver = self.drivers.get(current)
                if driver is None or driver[2] is None:
                    values[current] = self.source(current, driver, registers)
                    stack.pop()
                    continue
                name, pin, function = driver
                cell, pins = netlist.instances[name]
                arguments, compiled = self.compile(cell, pin, function)
                missing = [pins[argument] for argument in arguments if pins[argument] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                values[current] = compiled(*[values[pins[argument]] for argument in arguments]) & self.mask
                stack.pop()
            return values[net]

        return evaluate

    def source(self, net, driver, registers):
        if driver is None:
            return self.source_value(net)
        name, pin, _ = driver
        cell = self.netlist.instances[name][0]
        if not cell.startswith(("SDF", "DFF")):
            return self.source_value(f"{name}/{pin}")
        register = name.split("$")[0]
        value = registers[register] if register in registers else self.source_value(register)
        return ~value & self.mask if pin.startswith("QN") else value

    def compile(self, cell, pin, function):
        key = (cell, pin)
        if key not in self.compiled:
            arguments = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = (arguments, eval("lambda " + ",".join(arguments) + ": " + expression))
        return self.compiled[key]
