#!/usr/bin/env python3
"""Compare two gate netlists at register names, and list the cones that differ.

The compare points are every input pin of a register, clock gate or macro, keyed by instance and pin, and every
output port. Each point's fan-in cone runs back to ports, register and macro outputs and tie cells, which are the
leaves; a leaf is known by its name in both netlists. A point is judged in three steps:

1. structure: cones built of the same cells, pins and leaves are equal;
2. random vectors: both cones are simulated on the same vectors, a leaf taking its vector from its name; a vector
   that parts them proves that the point differs;
3. proof: a cone that changed in structure but not on the vectors goes to the SMT solver z3, which proves it equal
   (unsat) or finds the input that parts them (sat).

Cell functions come from the kit's Liberty files. A cell without a function, a point on one side only, a net with no
driver inside a cone, a loop, a missing z3 or an answer other than sat or unsat fails the run, since the comparison
would then be incomplete.

    cone_diff.py OLD.v NEW.v --lib-dir DIR [--vectors N] [--timeout S] [--jobs N]

Prints one line a differing point, with its cone's gate count in each netlist, and ends with
'cone_diff: N points differ' (exit 0) or 'cone_diff: FAIL ...' (exit 1).
"""

import argparse
import glob
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import concurrent.futures
import sys

sys.setrecursionlimit(200000)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram)")


def read_functions(lib_dir):
    """Output pin functions of every cell in the slow Liberty files of lib_dir, as parsed trees."""
    functions = {}
    paths = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    if not paths:
        raise ValueError(f"no Liberty files in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell is not None and pin is not None:
                    functions[cell][pin] = parse_function(match.group(1))
    return functions


TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_]*)|(?P<op>[()!*+^&|'])|(?P<const>[01]))")


def parse_function(text):
    """Parse a Liberty function into a tree of ('var', pin), ('const', 0|1), ('not', x) and ('and'|'or'|'xor', a, b).

    Precedence, tightest first: ! and ', AND (*, & or a space), ^, OR (+ or |)."""
    tokens = []
    position = 0
    while text[position:].strip():
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}'")
        position = match.end()
        if match.group("name"):
            tokens.append(("name", match.group("name")))
        elif match.group("const"):
            tokens.append(("const", int(match.group("const"))))
        else:
            tokens.append(("op", match.group("op")))
    tokens.append(("end", None))
    position = 0

    def peek():
        return tokens[position]

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        kind, value = take()
        if (kind, value) == ("op", "!"):
            result = ("not", unary())
        elif kind == "name":
            result = ("var", value)
        elif kind == "const":
            result = ("const", value)
        elif (kind, value) == ("op", "("):
            result = either()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced brackets in '{text}'")
        else:
            raise ValueError(f"cannot read function '{text}'")
        while peek() == ("op", "'"):
            take()
            result = ("not", result)
        return result

    def both():
        result = unary()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
                result = ("and", result, unary())
            elif kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!")):
                result = ("and", result, unary())
            else:
                return result

    def exclusive():
        result = both()
        while peek() == ("op", "^"):
            take()
            result = ("xor", result, both())
        return result

    def either():
        result = exclusive()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            result = ("or", result, exclusive())
        return result

    tree = either()
    if peek()[0] != "end":
        raise ValueError(f"cannot read function '{text}'")
    return tree


def to_python(tree):
    kind = tree[0]
    if kind == "var":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "m" if tree[1] else "0"
    if kind == "not":
        return f"(m^{to_python(tree[1])})"
    op = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_python(tree[1])}{op}{to_python(tree[2])})"


def to_smt(tree, inputs):
    kind = tree[0]
    if kind == "var":
        return inputs[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {to_smt(tree[1], inputs)})"
    return f"({kind} {to_smt(tree[1], inputs)} {to_smt(tree[2], inputs)})"


def leaf_value(name, bits):
    """A random vector of the given width, fixed by the leaf's name."""
    data = b""
    counter = 0
    while len(data) * 8 < bits:
        data += hashlib.sha256(f"{name}#{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(data, "little") & ((1 << bits) - 1)


class Cones:
    def __init__(self, design, functions, bits):
        self.design = design
        self.functions = functions
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.values = {}
        self.shapes = {}
        self.cones = {}
        self.leaves = {}
        self.compiled = {}
        self.ports = {design.net(port) for port in design.ports}

    def points(self):
        """Every input pin of a register, clock gate or macro, keyed by instance and pin, and every output port."""
        result = {}
        for instance, cell in self.design.cells.items():
            if not SEQUENTIAL.match(cell):
                continue
            for pin, nets in self.design.pins.get(instance, {}).items():
                if pin in netlist.OUTPUT_PINS:
                    continue
                for index, net in enumerate(nets):
                    key = f"{instance}/{pin}" + (f"[{index}]" if len(nets) > 1 else "")
                    result[key] = None if net is None else self.design.net(net)
        for port in self.design.ports:
            net = self.design.net(port)
            if net in self.design.driver or net != port:
                result[f"port {port}"] = net
        return result

    def leaf(self, current, name):
        self.values[current] = leaf_value(name, self.bits)
        self.shapes[current] = hashlib.sha256(name.encode()).hexdigest()
        self.cones[current] = frozenset()
        self.leaves[current] = name

    def evaluate(self, current, path=None):
        """Give a net its vector, its shape (a hash of its cone's structure) and the gates of its cone."""
        if current is None or current in self.values:
            return
        path = set() if path is None else path
        driver = self.design.driver.get(current)
        if driver is None:
            if current in self.ports:
                self.leaf(current, f"port:{current}")
                return
            raise ValueError(f"net {current} has no driver")
        instance, pin = driver
        cell = self.design.cells[instance]
        if SEQUENTIAL.match(cell):
            self.leaf(current, f"reg:{instance}/{pin}")
            return
        function = self.functions.get(cell, {}).get(pin)
        if function is None:
            if re.match(r"^TIE(HI|LO)", cell):
                self.leaf(current, "const:" + ("1" if cell.startswith("TIEHI") else "0"))
                self.values[current] = self.mask if cell.startswith("TIEHI") else 0
                return
            raise ValueError(f"cell {cell} of {instance} has no function for pin {pin}")
        if instance in path:
            raise ValueError(f"loop through {instance}")
        path.add(instance)
        inputs = {}
        for input_pin, nets in sorted(self.design.pins[instance].items()):
            if input_pin in netlist.OUTPUT_PINS:
                continue
            input_net = self.design.net(nets[0]) if nets and nets[0] is not None else None
            if input_net is None:
                raise ValueError(f"{instance}/{input_pin} is unconnected")
            self.evaluate(input_net, path)
            inputs[input_pin] = input_net
        path.discard(instance)
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = compile(to_python(function), f"{cell}/{pin}", "eval")
        vector = {name: self.values[net] for name, net in inputs.items()}
        self.values[current] = eval(self.compiled[key], {"v": vector, "m": self.mask}) & self.mask
        # the shape names the function, not the cell, so that a resized or re-flavoured gate keeps it, and a
        # buffer takes its input's shape
        if function[0] == "var":
            self.shapes[current] = self.shapes[inputs[function[1]]]
        else:
            shape = repr(function) + "|" + "|".join(f"{name}={self.shapes[net]}" for name, net in inputs.items())
            self.shapes[current] = hashlib.sha256(shape.encode()).hexdigest()
        cone = {instance}
        for net in inputs.values():
            cone |= self.cones[net]
        self.cones[current] = frozenset(cone)

    def smt(self, net, prefix, lines, done, leaves):
        """Define the SMT term of a net and its cone; leaves are shared by name between netlists."""
        if net is None:
            return "false"
        if net in self.leaves:
            name = self.leaves[net]
            if name.startswith("const:"):
                return "true" if name.endswith("1") else "false"
            symbol = "|" + name.replace("|", "_") + "|"
            leaves.add(symbol)
            return symbol
        symbol = f"|{prefix}:{net}|"
        if symbol in done:
            return symbol
        instance, pin = self.design.driver[net]
        cell = self.design.cells[instance]
        inputs = {}
        for input_pin, nets in self.design.pins[instance].items():
            if input_pin not in netlist.OUTPUT_PINS:
                inputs[input_pin] = self.smt(self.design.net(nets[0]), prefix, lines, done, leaves)
        lines.append(f"(define-fun {symbol} () Bool {to_smt(self.functions[cell][pin], inputs)})")
        done.add(symbol)
        return symbol


def prove(old, new, pairs, timeout, jobs):
    """Ask z3 whether each pair of cones is equal, in chunks side by side: a list of True (unsat) or False (sat).

    Any other answer fails, since an undecided point is not a result."""
    chunks = [pairs[start:start + 200] for start in range(0, len(pairs), 200)]

    def script(chunk):
        lines, leaves, done, checks = [], set(), set(), []
        for old_net, new_net in chunk:
            first = old.smt(old_net, "old", lines, done, leaves)
            second = new.smt(new_net, "new", lines, done, leaves)
            checks += ["(push)", f"(assert (not (= {first} {second})))", "(check-sat)", "(pop)"]
        return "\n".join([f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)] + lines + checks)

    def run(chunk):
        result = subprocess.run(["z3", "-in", f"-t:{timeout * 1000}"], input=script(chunk), capture_output=True,
                                text=True)
        answers = result.stdout.split()
        if len(answers) != len(chunk) or set(answers) - {"sat", "unsat"}:
            raise ValueError(f"z3 gave no answer for every point ({' '.join(answers[:4])} {result.stderr[:80]})")
        return [answer == "unsat" for answer in answers]

    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        return [answer for answers in pool.map(run, chunks) for answer in answers]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--vectors", type=int, default=1024)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each proof")
    parser.add_argument("--jobs", type=int, default=8, help="z3 processes side by side")
    args = parser.parse_args()
    counts = {"structure": 0, "proof": 0}
    differ = []
    try:
        if shutil.which("z3") is None:
            raise ValueError("z3 is not on PATH")
        functions = read_functions(args.lib_dir)
        old = Cones(netlist.read_verilog(args.old), functions, args.vectors)
        new = Cones(netlist.read_verilog(args.new), functions, args.vectors)
        old_points = old.points()
        new_points = new.points()
        one_side = sorted(set(old_points) ^ set(new_points))
        if one_side:
            raise ValueError(f"{len(one_side)} points on one side only, such as {one_side[:4]}")
        pending = []
        for key in sorted(old_points):
            old_net, new_net = old_points[key], new_points[key]
            old.evaluate(old_net)
            new.evaluate(new_net)
            if old_net is None or new_net is None:
                if old_net != new_net:
                    differ.append((key, "unconnected on one side", 0, 0))
                continue
            sizes = (len(old.cones[old_net]), len(new.cones[new_net]))
            if old.values[old_net] != new.values[new_net]:
                differ.append((key, "a vector parts them", *sizes))
            elif old.shapes[old_net] == new.shapes[new_net]:
                counts["structure"] += 1
            else:
                pending.append((key, old_net, new_net, sizes))
        answers = prove(old, new, [(old_net, new_net) for _, old_net, new_net, _ in pending], args.timeout, args.jobs)
        for (key, _, _, sizes), equal in zip(pending, answers):
            if equal:
                counts["proof"] += 1
            else:
                differ.append((key, "z3 found an input that parts them", *sizes))
        differ.sort()
    except (ValueError, OSError, KeyError, RecursionError) as error:
        print(f"cone_diff: FAIL: {error}")
        return 1
    print(f"cone_diff: {len(old_points)} points: {counts['structure']} equal in structure, "
          f"{counts['proof']} proved equal by z3, {len(differ)} differ")
    for key, how, old_size, new_size in differ:
        print(f"differs  {key}  cone {old_size} -> {new_size} gates  ({how})")
    print(f"cone_diff: {len(differ)} points differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
