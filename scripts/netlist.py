"""Gate-level netlists: a reader for structural Verilog, and cell models from the platform's Liberty."""

import os
import re
import subprocess

VTS = ("LVT", "RVT", "SLVT")
LIBRARIES = ("AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
             "OA_{vt}_SS_nldm_211120.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
             "SEQ_{vt}_SS_nldm_220123.lib")


# Structural Verilog as written by OpenROAD and Yosys

# Comments and Yosys attributes are skipped.
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)"
                   r"|(/\*.*?\*/|//[^\n]*|\(\*.*?\*\))|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, comment, symbol = match.groups()
        if comment is not None:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    per_digit = {"b": 1, "h": 4, "d": 0}[base]
    if per_digit:
        bits = "".join(format(int(d, 16), f"0{per_digit}b") if d not in "xXzZ" else d.lower() * per_digit
                       for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []
        self.nets = set()

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, expected=None):
        item = self.peek()
        if item[0] is None or expected is not None and item[1] != expected:
            raise ValueError(f"expected {expected} at token {self.position}, found {item[1]}")
        self.position += 1
        return item[1]

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    token = self.take()
                    if token not in (",", "input", "output", "inout", "wire"):
                        module.ports.append(token)
                self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                span = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    module.nets.add(name)
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.aliases += list(zip(left, right))
            elif word in ("always", "initial", "specify", "function", "task", "primitive"):
                raise ValueError(f"{module.name} is not a structural netlist ({word})")
            else:
                master = word
                if self.peek()[1] == "#":
                    depth = 0
                    while True:
                        token = self.take()
                        depth += token == "("
                        depth -= token == ")"
                        if token == ")" and depth == 0:
                            break
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


def written(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def rename_clashes(path, work):
    """A copy of the netlist in which no instance has the name of a net, which Verilog forbids."""
    clashes = {}
    with open(path) as handle:
        text = handle.read()
    for module in Parser(text).modules().values():
        for master, name, _ in module.instances:
            if name in module.nets:
                clashes[(master, name)] = f"{name}_cell"
    if not clashes:
        return path, 0
    for (master, name), new_name in clashes.items():
        pattern = re.compile(rf"^(\s*{re.escape(master)}\s+){re.escape(written(name))}(\s*\()", re.M)
        text = pattern.sub(lambda match: match.group(1) + written(new_name) + match.group(2), text, count=1)
    copy = os.path.join(work, os.path.splitext(os.path.basename(path))[0] + "_renamed.v")
    with open(copy, "w") as handle:
        handle.write(text)
    return copy, len(clashes)


def netlist_paths(paths, work):
    """Netlists as given, with a database written out as Verilog first."""
    found = []
    for path in paths:
        if not os.path.exists(path):
            raise FileNotFoundError(f"{path} does not exist")
        if path.endswith(".odb"):
            os.makedirs(work, exist_ok=True)
            stem = f"{os.path.basename(os.path.dirname(os.path.abspath(path)))}_{os.path.basename(path)[:-4]}"
            verilog = os.path.join(work, stem + ".v")
            script = os.path.join(work, stem + ".tcl")
            if os.path.exists(verilog):
                os.remove(verilog)
            with open(script, "w") as handle:
                handle.write(f"read_db {os.path.abspath(path)}\nwrite_verilog {os.path.abspath(verilog)}\n")
            result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                    capture_output=True, text=True, timeout=1200)
            if result.returncode != 0 or not os.path.exists(verilog):
                raise RuntimeError(f"openroad could not write {path} as Verilog: {result.stdout[-300:]}")
            path = verilog
        found.append(path)
    return found


# Port directions of the cell models

def model_directions(paths):
    directions = {}
    declaration = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg)?\s*(\[[^\]]*\])?\s*([^;]*);", re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*(.*?)endmodule", text, re.S | re.M):
            pins = directions.setdefault(name, {})
            header, _, rest = body.partition(";")
            if re.search(r"\b(input|output|inout)\b", header):
                for direction, pin in re.findall(r"\b(input|output|inout)\s+(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)", header):
                    pins[pin] = direction
                continue
            for direction, _, names in declaration.findall(rest):
                for pin in re.split(r"\s*,\s*", names.strip()):
                    if pin:
                        pins[pin] = direction
    return directions


# Cell models from the platform's Liberty

def write_cell_models(platform, path):
    script = [f"read_liberty -ignore_miss_func {platform}/lib/NLDM/asap7sc7p5t_{name.format(vt=vt)}"
              for vt in VTS for name in LIBRARIES]
    script.append(f"write_verilog -noattr {path}")
    if os.path.exists(path):
        os.remove(path)
    with open(path + ".ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", path + ".ys"], capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.exists(path):
        raise RuntimeError(f"yosys could not write the cell models: {result.stderr.strip()[-400:]}")
