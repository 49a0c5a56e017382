import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SKIPPED = {"tri", "supply0", "supply1", "parameter", "localparam", "defparam"}


class NetlistError(CheckError):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return TOKEN.findall(text)


def statements(words):
    statement = []
    for word in words:
        statement.append(word)
        if word == ";" or (len(statement) == 1 and word == "endmodule"):
            yield statement
            statement = []
    if statement:
        raise NetlistError("text after the last statement: %s" % " ".join(statement[:8]))


def name_of(word):
    return word[1:] if word.startswith("\\") else word


def constant_bits(word):
    size, _, value = word.partition("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(c * 4 if c in "xXzZ" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        text = "".join(c * 3 if c in "xXzZ" else format(int(c, 8), "03b") for c in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(width, "0")[-width:]
    return ["1'b%s" % c.lower() for c in text]


def expression_bits(module, words):
    # most significant bit first
    if not words:
        return []
    if words[0] == "{":
        if words[-1] != "}":
            raise NetlistError("unclosed concatenation in %s" % module.name)
        bits = []
        depth = 0
        part = []
        for word in words[1:-1]:
            if word == "," and depth == 0:
                bits += expression_bits(module, part)
                part = []
                continue
            if word in ("{", "["):
                depth += 1
            elif word in ("}", "]"):
                depth -= 1
            part.append(word)
        return bits + expression_bits(module, part)
    if "'" in words[0]:
        return constant_bits(words[0])
    name = name_of(words[0])
    if len(words) == 1:
        return module.bits(name)
    if words[1] == "[" and words[-1] == "]":
        inside = words[2:-1]
        if len(inside) == 1:
            return ["%s[%d]" % (name, int(inside[0]))]
        if len(inside) == 3 and inside[1] == ":":
            msb, lsb = int(inside[0]), int(inside[2])
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
    raise NetlistError("unsupported expression in %s: %s" % (module.name, " ".join(words)))


def declare(module, statement):
    kind = statement[0]
    rest = statement[1:-1]
    while rest and rest[0] in ("wire", "reg", "logic", "signed"):
        rest = rest[1:]
    declared = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        declared = (int(rest[1]), int(rest[3]))
        rest = rest[close + 1:]
    for word in rest:
        if word == ",":
            continue
        name = name_of(word)
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind
        if declared:
            module.ranges[name] = declared


def instance(module, statement):
    cell = name_of(statement[0])
    rest = statement[1:-1]
    if rest and rest[0] == "#":
        depth = 0
        for position, word in enumerate(rest[1:], 1):
            depth += (word == "(") - (word == ")")
            if depth == 0:
                rest = rest[position + 1:]
                break
    if len(rest) < 3 or rest[1] != "(" or rest[-1] != ")":
        raise NetlistError("cannot read the statement in %s: %s" % (module.name, " ".join(statement[:12])))
    name = name_of(rest[0])
    pins = {}
    body = rest[2:-1]
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise NetlistError("instance %s in %s has a connection by position" % (name, module.name))
        pin = name_of(body[position + 1])
        depth = 0
        end = position + 2
        while True:
            depth += (body[end] == "(") - (body[end] == ")")
            if depth == 0:
                break
            end += 1
        pins[pin] = body[position + 3:end]
        position = end + 1
    module.instances.append(Instance(cell, name, pins))


def read(paths):
    modules = {}
    for path in paths:
        try:
            read_file(path, modules)
        except (OSError, ValueError, IndexError) as error:
            raise NetlistError("%s: %s" % (path, error))
    return modules


def read_file(path, modules):
    module = None
    for statement in statements(tokens(read_text(path))):
        head = statement[0]
        if head == "module":
            module = Module(name_of(statement[1]))
            modules[module.name] = module
            if len(statement) > 3 and statement[2] == "(":
                module.ports = [name_of(word) for word in statement[3:-2] if word != ","]
        elif module is None:
            raise NetlistError("%s: statement outside a module: %s" % (path, " ".join(statement[:8])))
        elif head == "endmodule":
            module = None
        elif head in ("input", "output", "inout", "wire", "reg"):
            declare(module, statement)
        elif head == "assign":
            equal = statement.index("=")
            module.assigns.append((statement[1:equal], statement[equal + 1:-1]))
        elif head in SKIPPED:
            continue
        else:
            instance(module, statement)


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise NetlistError("no module %s" % name)
        return modules[name]
    used = {inst.cell for module in modules.values() for inst in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError("cannot tell the top module among %s" % ", ".join(sorted(m.name for m in tops)))
    return tops[0]


def cell_counts(modules, top):
    # each module counts as often as it is placed
    counts = {}
    for inst in top.instances:
        if inst.cell in modules:
            for cell, number in cell_counts(modules, modules[inst.cell]).items():
                counts[cell] = counts.get(cell, 0) + number
        else:
            counts[inst.cell] = counts.get(inst.cell, 0) + 1
    return counts
