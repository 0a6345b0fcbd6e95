"""Reader for the flat structural Verilog that OpenROAD and Yosys write."""
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def plain(name):
    """An instance or net name without Verilog escapes."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, top):
        self.top = top
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def drivers(self, outputs_of):
        """Map each net to the (instance, pin) that drives it, by the given output pin sets."""
        driven = {}
        for name, (master, pins) in self.instances.items():
            outputs = outputs_of(master)
            for pin, net in pins.items():
                if pin in outputs and isinstance(net, str):
                    driven[net] = (name, pin)
        return driven

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def read(path, top=None):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = [index for index, token in enumerate(tokens) if token == "module"]
    if not modules:
        raise NetlistError(f"{path} holds no module")
    start = None
    for index in modules:
        if top is None or plain(tokens[index + 1]) == top:
            start = index
    if start is None:
        raise NetlistError(f"{path} has no module {top}")
    netlist = Netlist(plain(tokens[start + 1]))
    position = tokens.index(";", start) + 1

    def expression(at):
        """One connection expression: a net, a constant, a bit select or a concatenation."""
        if tokens[at] == "{":
            parts = []
            at += 1
            while tokens[at] != "}":
                part, at = expression(at)
                parts.append(part)
                if tokens[at] == ",":
                    at += 1
            return parts, at + 1
        name = tokens[at]
        at += 1
        if at < len(tokens) and tokens[at] == "[":
            close = tokens.index("]", at)
            name += "".join(tokens[at:close + 1])
            at = close + 1
        return plain(name), at

    while position < len(tokens):
        word = tokens[position]
        if word == "endmodule":
            return netlist
        end = tokens.index(";", position)
        if word in ("input", "output", "inout"):
            names = [plain(token) for token in tokens[position + 1:end] if token not in (",",) and not token.startswith("[")]
            width = None
            if tokens[position + 1] == "[":
                close = tokens.index("]", position)
                width = (int(tokens[position + 2]), int(tokens[position + 4]))
                names = [plain(token) for token in tokens[close + 1:end] if token != ","]
            for name in names:
                netlist.ports[name] = (word, width)
            position = end + 1
        elif word in ("wire", "reg", "supply0", "supply1", "tri"):
            position = end + 1
        elif word == "assign":
            left, at = expression(position + 1)
            if tokens[at] != "=":
                raise NetlistError(f"unreadable assign near {left}")
            right, at = expression(at + 1)
            netlist.aliases[left] = right
            position = at + 1
        else:
            master = word
            name = plain(tokens[position + 1])
            at = position + 2
            if tokens[at] == "#":
                raise NetlistError(f"{name}: parameters in a gate netlist are not read")
            if tokens[at] != "(":
                raise NetlistError(f"unreadable statement at {master} {name}")
            at += 1
            pins = {}
            while tokens[at] != ")":
                if tokens[at] != ".":
                    raise NetlistError(f"{name}: connections by position are not read")
                pin = tokens[at + 1]
                if tokens[at + 2] != "(":
                    raise NetlistError(f"{name}: unreadable connection of {pin}")
                if tokens[at + 3] == ")":
                    pins[pin] = None
                    at += 4
                else:
                    net, at = expression(at + 3)
                    if tokens[at] != ")":
                        raise NetlistError(f"{name}: unreadable connection of {pin}")
                    pins[pin] = net
                    at += 1
                if tokens[at] == ",":
                    at += 1
            if tokens[at + 1] != ";":
                raise NetlistError(f"{name}: missing semicolon")
            netlist.instances[name] = (master, pins)
            position = at + 2
    raise NetlistError(f"{path}: module {netlist.top} has no endmodule")
