# ----------------------------------------------------------------------------
# netlist.py: reader for structural Verilog netlists
# ----------------------------------------------------------------------------

import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE = re.compile(r"\bmodule\s+(" + IDENTIFIER + r")\s*(.*?)\bendmodule\b", re.S)
CONNECTION = re.compile(r"\.(" + IDENTIFIER + r")\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", re.S)
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1)\b\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?(.*)$", re.S)
KEYWORDS = {"assign", "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
            "parameter", "localparam", "specify", "initial", "always"}


def plain(name):
    """Name without the escape and its closing blank."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Module:
    def __init__(self, name, start):
        self.name = name
        self.start = start
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []
        self.unparsed = []


STATEMENT = re.compile(r"(?:\\\S+|[^;\\])+;")


def statements(body, offset):
    """Statements of a module body with their spans in the file."""
    for match in STATEMENT.finditer(body):
        text = match.group(0)[:-1]
        stripped = text.lstrip()
        if stripped:
            yield stripped.rstrip(), offset + match.start() + len(text) - len(stripped), offset + match.end()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", lambda match: " " * len(match.group(0)), text, flags=re.S)
    return re.sub(r"(^|\s)//[^\n]*", lambda match: " " * len(match.group(0)), text)


def read(path):
    """Modules of a netlist by name, and the text the spans refer to."""
    with open(path) as handle:
        text = handle.read()
    clean = strip_comments(text)
    modules = {}
    for match in MODULE.finditer(clean):
        module = Module(plain(match.group(1)), match.start())
        body_start = match.start(2)
        body = match.group(2)
        header_end = body.find(";")
        header = body[:header_end]
        module.ports = [plain(port) for port in re.findall(IDENTIFIER, header.strip().lstrip("(").rstrip(")"))]
        for statement, start, end in statements(body[header_end + 1:], body_start + header_end + 1):
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                for name in re.findall(IDENTIFIER, names):
                    name = plain(name)
                    if kind in ("input", "output", "inout"):
                        module.direction[name] = kind
                        module.width[name] = (width, msb, lsb)
                continue
            if statement.startswith("assign"):
                left, _, right = statement[len("assign"):].partition("=")
                module.assigns.append((plain(left), plain(right)))
                continue
            instance = INSTANCE.match(statement)
            if instance and instance.group(1) not in KEYWORDS \
                    and not CONNECTION.sub("", instance.group(3)).strip(" \t\n,"):
                pins = {plain(pin): expression for pin, expression in CONNECTION.findall(instance.group(3))}
                module.instances.append(Instance(plain(instance.group(1)), plain(instance.group(2)), pins, start, end))
                continue
            module.unparsed.append(" ".join(statement.split()))
        modules[module.name] = module
    return modules, text


def top(modules):
    """The one module that no other module instantiates."""
    used = {instance.cell for module in modules.values() for instance in module.instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise ValueError("netlist has %d top modules: %s" % (len(roots), " ".join(roots[:5])))
    return modules[roots[0]]


def leaves(modules, module, prefix=""):
    """Library cell instances below a module, with their hierarchical names."""
    for instance in module.instances:
        name = prefix + instance.name
        if instance.cell in modules:
            yield from leaves(modules, modules[instance.cell], name + "/")
        else:
            yield name, instance
