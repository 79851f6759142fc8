import re

token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:#=]|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return token_pattern.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def parse_range(stream, position):
    high = int(stream[position + 1])
    low = int(stream[position + 3])
    return (high, low), position + 5


# bits of one connection, most significant first
def parse_expression(stream, position, module):
    item = stream[position]
    if item == "{":
        bits = []
        position += 1
        while stream[position] != "}":
            part, position = parse_expression(stream, position, module)
            bits.extend(part)
            if stream[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", item):
        base = item.split("'")[1][0].lower()
        width = int(item.split("'")[0])
        digits = item.split("'")[1][1:].replace("_", "")
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)], position + 1
    name = clean(item)
    position += 1
    if position < len(stream) and stream[position] == "[" and not item.startswith("\\"):
        index = stream[position + 1]
        if stream[position + 2] == ":":
            (high, low), position = parse_range(stream, position)
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        return [f"{name}[{index}]"], position + 3
    return module.bits(name), position


def parse(path):
    with open(path) as file:
        stream = tokens(file.read())
    modules = {}
    position = 0
    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        module = Module(clean(stream[position + 1]))
        position += 2
        if stream[position] == "(":
            while stream[position] != ")":
                if stream[position] not in "(,":
                    module.ports.append(clean(stream[position]))
                position += 1
            position += 1
        position += 1
        while stream[position] != "endmodule":
            word = stream[position]
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                position += 1
                width = None
                if stream[position] == "[":
                    width, position = parse_range(stream, position)
                while stream[position] != ";":
                    if stream[position] != ",":
                        name = clean(stream[position])
                        if word in ("input", "output", "inout"):
                            module.directions[name] = word
                        if width is not None:
                            module.widths[name] = width
                    position += 1
                position += 1
            elif word == "assign":
                left, position = parse_expression(stream, position + 1, module)
                right, position = parse_expression(stream, position + 1, module)
                instance = Instance("assign", f"assign_{len(module.instances)}")
                instance.pins["A"] = right
                instance.pins["Y"] = left
                module.instances.append(instance)
                position += 1
            else:
                instance = Instance(word, clean(stream[position + 1]))
                position += 3
                while stream[position] != ")":
                    if stream[position] == ".":
                        pin = clean(stream[position + 1])
                        position += 3
                        if stream[position] == ")":
                            bits = []
                        else:
                            bits, position = parse_expression(stream, position, module)
                        instance.pins[pin] = bits
                        position += 1
                    else:
                        position += 1
                position += 2
                module.instances.append(instance)
        modules[module.name] = module
        position += 1
    return modules


# pin bits of every instance, and the instance pins on each net
class Connectivity:

    def __init__(self, module, masters):
        self.module = module
        self.loads = {}
        self.pin_net = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                master = masters.get(instance.master)
                names = master.bits(pin) if master is not None else [pin] if len(bits) == 1 else \
                    [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for name, net in zip(names, bits):
                    self.pin_net[(instance.name, name)] = net
                    self.loads.setdefault(net, []).append((instance, name))
