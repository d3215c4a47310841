"""Reader for the flat structural Verilog that OpenROAD writes."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]\(\)\{\}\.,:;=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def bits(module, tokens):
    """Expand one connection expression into a list of bit names, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        result = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                result += bits(module, part)
                part = []
                continue
            depth += token in "({["
            depth -= token in ")}]"
            part.append(token)
        return result + bits(module, part)
    name = tokens[0]
    if "'" in name:
        width, value = name.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]
    if name.startswith("\\"):
        return [name]
    if len(tokens) == 4 and tokens[1] == "[":
        return ["%s[%s]" % (name, tokens[2])]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    if len(tokens) == 1:
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]
    raise ValueError("unread expression in %s: %s" % (module.name, " ".join(tokens)))


def read(path):
    """Return the modules of a netlist file by name."""
    with open(path) as handle:
        tokens = TOKEN.findall(strip_comments(handle.read()))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise ValueError("%s: expected module at token %d, found %s" % (path, position, tokens[position]))
        module = Module(tokens[position + 1])
        end = tokens.index(";", position)
        module.ports = [token for token in tokens[position + 2:end] if token not in "(),"]
        position = end + 1
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                declared = statement[1:]
                if declared and declared[0] == "[":
                    bus = (int(declared[1]), int(declared[3]))
                    declared = declared[5:]
                else:
                    bus = None
                for name in declared:
                    if name == ",":
                        continue
                    if bus:
                        module.ranges[name] = bus
                    if keyword != "wire":
                        module.direction[name] = keyword
            elif keyword == "assign":
                split = statement.index("=")
                left = bits(module, statement[1:split])
                right = bits(module, statement[split + 1:])
                module.assigns += list(zip(left, right))
            else:
                instance = Instance(statement[0], statement[1])
                if statement[2] != "(" or statement[-1] != ")":
                    raise ValueError("unread statement in %s: %s" % (module.name, " ".join(statement[:8])))
                body = statement[3:-1]
                index = 0
                while index < len(body):
                    if body[index] == ",":
                        index += 1
                        continue
                    if body[index] != "." or body[index + 2] != "(":
                        raise ValueError("unread pin of %s in %s" % (instance.name, module.name))
                    pin = body[index + 1]
                    depth = 0
                    close = index + 2
                    while True:
                        depth += body[close] == "("
                        depth -= body[close] == ")"
                        if depth == 0:
                            break
                        close += 1
                    instance.pins[pin] = bits(module, body[index + 3:close])
                    index = close + 1
                module.instances[instance.name] = instance
        modules[module.name] = module
        position += 1
    return modules


def port_bits(module, direction):
    """Bit names of the module's ports of one direction."""
    result = []
    for name in module.ports:
        if module.direction.get(name) == direction:
            result += bits(module, [name])
    return result
