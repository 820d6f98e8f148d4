# Netlist and DEF reader

import re

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_REPEATER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF|CLKBUF)")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The spare clusters of the layout are known by this instance prefix.
SPARE_PREFIX = "spare_"

# Liberty is not read, so drivers are known by pin name. These are every
# output pin of the kit's cells and of the fakeram macros.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "IQ", "CON", "SN", "H", "L", "rd_out"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.=:#])
  | (?P<other>\S)
""", re.VERBOSE | re.DOTALL)


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


class Design:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.driver = {}
        self.ports = set()

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def join(self, first, second):
        first = self.net(first)
        second = self.net(second)
        if first != second:
            self.alias[second] = first

    def connect(self, instance, pin, nets):
        self.pins.setdefault(instance, {})[pin] = nets

    def index_drivers(self):
        for instance, pins in self.pins.items():
            for pin, nets in pins.items():
                if pin not in OUTPUT_PINS:
                    continue
                for net in nets:
                    if net is None:
                        continue
                    net = self.net(net)
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)

    def input_net(self, instance, pin):
        nets = self.pins.get(instance, {}).get(pin)
        if not nets or nets[0] is None:
            return None
        return self.net(nets[0])

    def spares(self):
        """Split the spare cells into idle ones and ones in use.

        A spare whose output reaches a port, a cell outside the spares or a spare in use
        is in use, since an ECO has wired it into the logic, and it is counted as logic."""
        names = {name for name in self.cells if is_spare(name)}
        if not names:
            return set(), []
        outputs = {}
        loads = {}
        for instance, pins in self.pins.items():
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    net = self.net(net)
                    if pin in OUTPUT_PINS:
                        if instance in names:
                            outputs.setdefault(instance, set()).add(net)
                    else:
                        loads.setdefault(net, set()).add(instance)
        ports = {self.net(port) for port in self.ports}

        # grow the set in use back from the logic, one spare stage at a time
        used = set()
        while True:
            found = set()
            for instance, nets in outputs.items():
                if instance in used:
                    continue
                for net in nets:
                    readers = loads.get(net, set())
                    if net in ports or readers - names or readers & used:
                        found.add(instance)
                        break
            if not found:
                break
            used |= found
        return names - used, sorted(used)

    def trace_clock(self, net):
        """Walk a clock net back to its source, returning (gated, source, cells)."""
        gated = False
        cells = []
        while net is not None:
            if net not in self.driver:
                return gated, net, cells
            instance, _ = self.driver[net]
            if instance in cells:
                raise ValueError(f"clock loop through {instance}")
            cell = self.cells[instance]
            if CLOCK_GATE.match(cell):
                gated = True
                cells.append(instance)
                net = self.input_net(instance, "CLK")
            elif CLOCK_REPEATER.match(cell):
                cells.append(instance)
                net = self.input_net(instance, "A")
            else:
                return gated, f"{instance} ({cell})", cells
        return gated, "unconnected", cells


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise ValueError(f"line {line}: cannot parse '{match.group()}'")
        value = match.group()
        if kind == "name" and value.startswith("\\"):
            value = value[1:]
        yield kind, value


def statements(text):
    statement = []
    for kind, value in tokens(text):
        if kind == "name" and value == "endmodule":
            if statement:
                raise ValueError(f"statement before endmodule is not closed: {statement[:6]}")
            yield ["endmodule"]
        elif value == ";":
            yield statement
            statement = []
        else:
            statement.append(value)
    if statement:
        raise ValueError(f"file ends inside a statement: {statement[:6]}")


def bits(expression, widths):
    """Expand a connection such as a, a[3], a[3:0] or {a, 1'b0} to one entry a bit."""
    result = []
    position = 0
    while position < len(expression):
        item = expression[position]
        position += 1
        if item in ("{", "}", ","):
            continue
        if "'" in item or item.isdigit():
            size = int(item.split("'")[0] or 1) if "'" in item else 32
            result.extend([None] * size)
            continue
        if position < len(expression) and expression[position] == "[":
            close = expression.index("]", position)
            index = expression[position + 1:close]
            position = close + 1
            if len(index) == 3 and index[1] == ":":
                high, low = int(index[0]), int(index[2])
                step = -1 if high >= low else 1
                result.extend(f"{item}[{i}]" for i in range(high, low + step, step))
            else:
                result.append(f"{item}[{index[0]}]")
        elif item in widths:
            high, low = widths[item]
            step = -1 if high >= low else 1
            result.extend(f"{item}[{i}]" for i in range(high, low + step, step))
        else:
            result.append(item)
    return result


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    design = Design()
    modules = []
    widths = {}
    instance_cells = []
    inside = False
    for statement in statements(text):
        if not statement:
            continue
        keyword = statement[0]

        # track modules and bus widths
        if keyword == "module":
            if inside:
                raise ValueError(f"module {statement[1]} starts inside module {modules[-1]}")
            modules.append(statement[1])
            widths = {}
            inside = True
        elif keyword == "endmodule":
            inside = False
        elif not inside:
            raise ValueError(f"statement outside a module: {' '.join(statement[:6])}")
        elif keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            body = [item for item in statement[1:] if item not in ("wire", "reg", "logic", "signed")]
            span = None
            if body and body[0] == "[":
                span = (int(body[1]), int(body[3]))
                body = body[5:]
            for item in body:
                if item == ",":
                    continue
                if span is not None:
                    widths[item] = span
                if keyword in ("input", "output", "inout"):
                    if span is None:
                        design.ports.add(item)
                    else:
                        step = -1 if span[0] >= span[1] else 1
                        design.ports.update(f"{item}[{i}]" for i in range(span[0], span[1] + step, step))

        # join nets that are assigned to each other
        elif keyword == "assign":
            equals = statement.index("=")
            left = bits(statement[1:equals], widths)
            right = bits(statement[equals + 1:], widths)
            if len(left) != len(right):
                raise ValueError(f"assign of unequal widths: {' '.join(statement)}")
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    design.join(source, target)

        # record an instance and its named connections
        else:
            cell = keyword
            position = 1
            if statement[position] == "#":
                depth = 0
                while True:
                    position += 1
                    depth += {"(": 1, ")": -1}.get(statement[position], 0)
                    if depth == 0:
                        break
                position += 1
            instance = statement[position]
            body = statement[position + 1:]
            if not body or body[0] != "(" or body[-1] != ")":
                raise ValueError(f"cannot parse statement: {' '.join(statement[:8])}")
            design.cells[instance] = cell
            instance_cells.append(cell)
            body = body[1:-1]
            position = 0
            while position < len(body):
                if body[position] == ",":
                    position += 1
                    continue
                if body[position] != "." or body[position + 2] != "(":
                    raise ValueError(f"{instance}: only named connections are read")
                pin = body[position + 1]
                depth = 0
                end = position + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(body[end], 0)
                    if depth == 0:
                        break
                    end += 1
                design.connect(instance, pin, bits(body[position + 3:end], widths))
                position = end + 1

    # refuse a hierarchical or cut netlist
    if not modules:
        raise ValueError("no module found")
    if inside:
        raise ValueError(f"module {modules[-1]} has no endmodule")
    nested = sorted(set(instance_cells) & set(modules))
    if nested:
        raise ValueError(f"netlist is not flat: instances of {', '.join(nested[:4])}")
    design.index_drivers()
    return design


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = Design()
    for section in ("COMPONENTS", "NETS"):
        match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}", text, re.M | re.S)
        if not match:
            raise ValueError(f"no {section} section")
        for entry in match.group(1).split(";"):
            words = entry.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                raise ValueError(f"cannot parse {section} entry: {entry.strip()[:60]}")
            name = words[1].replace("\\", "")

            # record a component and its cell
            if section == "COMPONENTS":
                design.cells[name] = words[2]
                continue

            # record the pins of a net up to its first option
            connections = []
            for word in words[2:]:
                if word == "+":
                    break
                connections.append(word)
            items = " ".join(connections).replace("(", " ( ").replace(")", " ) ").split()
            for position in range(0, len(items), 4):
                group = items[position:position + 4]
                if len(group) != 4 or group[0] != "(" or group[3] != ")":
                    raise ValueError(f"cannot parse net {name}")
                instance = group[1].replace("\\", "")
                if instance == "PIN":
                    design.ports.add(name)
                    continue
                if instance == "*":
                    continue
                design.connect(instance, group[2], [name])
    design.index_drivers()
    return design


def read_design(path):
    if path.endswith(".def"):
        return read_def(path)
    return read_verilog(path)
