"""Reader of the flat Verilog netlist of the final stage, with the kit's Liberty."""

import collections
import gzip
import os
import re

KIT_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Liberty of the netlist's cells at the typical corner, the groups that the
# layout's settings read
STANDARD_LIBS = [f"asap7sc7p5t_{group}_{vt}_TT_nldm_211120.lib.gz"
                 for vt in ("RVT", "LVT", "SLVT") for group in ("AO", "OA", "SIMPLE")] + \
                [f"asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz" for vt in ("RVT", "LVT", "SLVT")] + \
                [f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib" for vt in ("RVT", "LVT", "SLVT")]


class InputError(Exception):
    """An input file that cannot be read or understood."""


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path} is unreadable: {error.strerror}")


def read_body(path, heading):
    """Numbered lines after a first line that starts with heading."""
    lines = read_lines(path)
    if not lines or not lines[0].startswith(heading):
        raise InputError(f"{path} is empty or its first line does not start with '{heading}'")
    return list(enumerate(lines[1:], 2))


def read_rows(path, heading, width, value_index):
    """Rows of a tab-separated file after its heading, keyed by their first
    field: (fields, the number in field value_index)."""
    rows = {}
    for number, line in read_body(path, heading):
        fields = line.split("\t")
        try:
            if len(fields) != width or not fields[0]:
                raise ValueError
            value = float(fields[value_index])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line '{line[:80]}'")
        if fields[0] in rows:
            raise InputError(f"{path}:{number}: {fields[0]} appears twice")
        rows[fields[0]] = (fields, value)
    return rows


def write_report(folder, name, lines):
    print("\n".join(lines))
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},.;:])
  | (?P<other>\S)
""", re.X | re.S)

Instance = collections.namedtuple("Instance", "name cell pins")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.nets = set()
        self.instances = {}
        self._read()

    def _error(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise InputError(f"{self.path}:{line}: {message}")

    def _statements(self):
        """Tokens of each statement as (kind, text, offset) tuples."""
        tokens = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                self._error(position, f"unreadable text '{self.text[position:position + 20]}'")
            position = match.end()
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group()
            if kind == "name" and value.startswith("\\"):
                value = value[1:]
            tokens.append((kind, value, match.start()))
            if value == ";" and kind == "symbol":
                yield tokens
                tokens = []
            elif value == "endmodule" and len(tokens) == 1:
                yield tokens
                tokens = []
        if position != len(self.text):
            self._error(position, "unreadable text at the end")
        if tokens:
            self._error(tokens[0][2], "statement without a closing semicolon")

    def _read(self):
        try:
            with open(self.path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise InputError(f"{self.path} is unreadable: {error.strerror}")
        ended = False
        for tokens in self._statements():
            head = tokens[0][1]
            if ended:
                self._error(tokens[0][2], "text after endmodule, where a flat netlist ends")
            if head == "module":
                if self.module is not None:
                    self._error(tokens[0][2], "a second module; a flat netlist holds one")
                self.module = tokens[1][1]
            elif head == "endmodule":
                ended = True
            elif head in ("input", "output", "wire"):
                self._declaration(tokens)
            elif len(tokens) >= 4 and tokens[0][0] == tokens[1][0] == "name" and tokens[2][1] == "(":
                try:
                    self._instance(tokens)
                except IndexError:
                    self._error(tokens[0][2], f"{tokens[1][1]}: unparsed connections")
            else:
                text = " ".join(token[1] for token in tokens[:6])
                self._error(tokens[0][2], f"unparsed statement '{text} ...'")
        if not ended:
            raise InputError(f"{self.path}: no endmodule")
        del self.text

    def _declaration(self, tokens):
        values = [token[1] for token in tokens]
        bits = None
        index = 1
        if values[1] == "[":
            if len(values) < 7 or values[3] != ":" or values[5] != "]":
                self._error(tokens[0][2], f"unparsed range in '{' '.join(values[:8])}'")
            high, low = int(values[2]), int(values[4])
            bits = range(min(high, low), max(high, low) + 1)
            index = 6
        names = values[index:-1]
        if not names or names[1::2] != [","] * (len(names) // 2) or len(names) % 2 == 0:
            self._error(tokens[0][2], f"unparsed declaration '{' '.join(values[:8])}'")
        for name in names[::2]:
            expanded = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            self.nets.update(expanded)
            if values[0] != "wire":
                for bit in expanded:
                    self.ports[bit] = values[0]

    def _instance(self, tokens):
        cell, name = tokens[0][1], tokens[1][1]
        if name in self.instances:
            self._error(tokens[0][2], f"instance {name} appears twice")
        pins = {}
        index = 3
        while tokens[index][1] == ".":
            pin = tokens[index + 1][1]
            if tokens[index + 2][1] != "(":
                self._error(tokens[index][2], f"{name}: unparsed connection of pin {pin}")
            nets, index = self._expression(tokens, index + 3, name)
            if tokens[index][1] != ")":
                self._error(tokens[index][2], f"{name}: unparsed connection of pin {pin}")
            index += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            if tokens[index][1] == ",":
                index += 1
        if [token[1] for token in tokens[index:]] != [")", ";"]:
            self._error(tokens[index][2], f"{name}: unparsed text after its connections")
        self.instances[name] = Instance(name, cell, pins)

    def _expression(self, tokens, index, name):
        """Nets of one connection, most significant first, and the next index."""
        kind, value, position = tokens[index]
        if value == ")":
            return [], index
        if value == "{":
            nets = []
            index += 1
            while True:
                part, index = self._expression(tokens, index, name)
                nets.extend(part)
                if tokens[index][1] == ",":
                    index += 1
                elif tokens[index][1] == "}":
                    return nets, index + 1
                else:
                    self._error(tokens[index][2], f"{name}: unparsed concatenation")
        if kind != "name":
            self._error(position, f"{name}: unparsed net '{value}'")
        net = value
        index += 1
        if tokens[index][1] == "[":
            if tokens[index + 1][0] != "number" or tokens[index + 2][1] != "]":
                self._error(position, f"{name}: unparsed bit select of {value}")
            net = f"{value}[{tokens[index + 1][1]}]"
            index += 3
        if net not in self.nets:
            self._error(position, f"{name}: net {net} is not declared (a whole bus is not read)")
        return [net], index


# Liberty

GROUP = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.storage = None
        self.clock_gate = False
        self.macro = False

    def direction(self, pin):
        return self.directions.get(pin.split("[")[0])

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def _single_function(self):
        inputs, outputs = self.inputs(), self.outputs()
        if self.storage or self.macro or len(inputs) != 1 or len(outputs) != 1:
            return None, None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        return inputs[0], function

    def is_buffer(self):
        pin, function = self._single_function()
        return pin is not None and function == pin

    def is_inverter(self):
        pin, function = self._single_function()
        return pin is not None and function in (f"!{pin}", f"{pin}'")


def read_liberty(paths, wanted):
    """Cells named in wanted, from the Liberty files in paths."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                if "{" in line or "}" in line:
                    match = GROUP.match(line)
                    opens = line.count("{")
                    if match:
                        kind, name = match.groups()
                        stack.append((kind, name))
                        opens -= 1
                        if kind == "cell":
                            cell = Cell(name) if name in wanted and name not in cells else None
                            if cell:
                                cells[name] = cell
                        elif cell and kind in ("ff", "latch"):
                            cell.storage = kind
                        elif cell and kind == "memory":
                            cell.macro = True
                    stack.extend([("", "")] * opens)
                    for _ in range(line.count("}")):
                        if not stack:
                            raise InputError(f"{path}: a closing brace too many")
                        if stack.pop()[0] == "cell":
                            cell = None
                    continue
                if cell is None or ":" not in line:
                    continue
                match = ATTRIBUTE.match(line)
                if not match:
                    continue
                key, value = match.groups()
                kind, pin = stack[-1]
                if kind == "cell":
                    if key == "area":
                        cell.area = float(value)
                    elif key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                elif kind in ("pin", "bus") and stack[-2][0] == "cell":
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clock_pins.add(pin)
    return cells


# Netlist and cells together

class Design:
    """Connectivity of a netlist. A port stands as the pin (None, port) of its own net."""

    def __init__(self, netlist_path, platform_dir):
        self.netlist = Netlist(netlist_path)
        self.instances = self.netlist.instances
        self.ports = self.netlist.ports
        wanted = {instance.cell for instance in self.instances.values()}
        library_dir = os.path.join(platform_dir, "lib", "NLDM")
        paths = [os.path.join(library_dir, name) for name in STANDARD_LIBS]
        for path in paths:
            if not os.path.isfile(path):
                raise InputError(f"missing Liberty file {path}")
        self.cells = read_liberty(paths, wanted)
        macro_paths = [os.path.join(library_dir, f"{name}.lib") for name in sorted(wanted - set(self.cells))]
        self.cells.update(read_liberty([path for path in macro_paths if os.path.isfile(path)], wanted))
        for cell in self.cells.values():
            if cell.area is None or not cell.directions:
                raise InputError(f"the Liberty of {cell.name} gives no area or no pins")
        self.physical = set()
        for instance in self.instances.values():
            if instance.cell in self.cells:
                continue
            if instance.pins:
                raise InputError(f"{instance.name}: cell {instance.cell} has connections and no Liberty view")
            self.physical.add(instance.name)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for instance in self.instances.values():
            if instance.name in self.physical:
                continue
            cell = self.cells[instance.cell]
            for pin, net in instance.pins.items():
                direction = cell.direction(pin)
                if direction == "output":
                    if net in self.driver:
                        raise InputError(f"net {net} has two drivers: {self.pin_name(self.driver[net])} "
                                           f"and {instance.name}/{pin}")
                    self.driver[net] = (instance.name, pin)
                elif direction == "input":
                    self.loads[net].append((instance.name, pin))
                else:
                    raise InputError(f"{instance.name}: pin {pin} of {instance.cell} has direction {direction}")

    @staticmethod
    def pin_name(pin):
        instance, name = pin
        return name if instance is None else f"{instance}/{name}"

    def cell(self, name):
        return self.cells.get(self.instances[name].cell)

    def output_net(self, name):
        """Net on the single output of a buffer, inverter or clock gate."""
        instance = self.instances[name]
        outputs = [pin for pin in self.cell(name).outputs() if pin in instance.pins]
        return instance.pins[outputs[0]] if len(outputs) == 1 else None

    def input_net(self, name):
        instance = self.instances[name]
        inputs = [pin for pin in self.cell(name).inputs() if pin in instance.pins]
        return instance.pins[inputs[0]] if len(inputs) == 1 else None

    def is_register(self, name):
        cell = self.cell(name)
        return cell is not None and cell.storage is not None and not cell.clock_gate

    def is_macro(self, name):
        cell = self.cell(name)
        return cell is not None and cell.macro

    def clock_net(self, name):
        """Net on the clock pin of a register: its clock leaf."""
        instance = self.instances[name]
        pins = [pin for pin in self.cell(name).clock_pins if pin in instance.pins]
        return instance.pins[pins[0]] if len(pins) == 1 else None


def read_records(paths):
    """Names of the hold repairs' records in order, and the count from each file."""
    names = []
    counts = []
    for path in paths:
        body = read_body(path, "#")
        for number, line in body:
            if not re.fullmatch(r"\S+", line):
                raise InputError(f"{path}:{number}: not an instance name: '{line}'")
            names.append(line)
        counts.append((path, len(body)))
    return names, counts
