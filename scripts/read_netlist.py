import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFERS = re.compile(r"^(BUFx\w+|HB\dxp\d+|CKBUF\w*)_ASAP7_75t_\w+$")
INVERTERS = re.compile(r"^(INVx\w+|INVxp\w+|CKINV\w*)_ASAP7_75t_\w+$")
SCAN_FLOPS = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")


def plain(name):
    """A name as the chain file and reports write it: no escape, no Tcl backslashes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        self._drivers = None

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        return [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]

    def drivers(self, outputs_of=None):
        """Net to (instance, pin) of its driver; a port bit drives itself as (None, port)."""
        if self._drivers is None:
            drivers = {}
            for name, (direction, _) in self.ports.items():
                if direction == "input":
                    for bit in self.port_bits(name):
                        drivers[bit] = (None, bit)
            for name, (cell, pins) in self.instances.items():
                outputs = outputs_of(cell) if outputs_of and outputs_of(cell) is not None else OUTPUT_PINS
                for pin, net in pins.items():
                    if (pin in outputs or pin.split("[")[0] in outputs) and net:
                        drivers[net] = (name, pin)
            for target, source in self.assigns.items():
                drivers[target] = ("assign", source)
            self._drivers = drivers
        return self._drivers


def _net(tokens, index):
    """One net expression: a name with an optional bit, a constant, or a concatenation of
    those as a list, most significant first. Returns (net, next index)."""
    token = tokens[index]
    if token == ")":
        return None, index
    if token == "{":
        nets = []
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            net, index = _net(tokens, index)
            nets.append(net)
        return nets, index + 1
    name = plain(token)
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        name = f"{name}[{tokens[index + 1]}]"
        index += 3
    return name, index


def read(path):
    """Every module of a netlist file, by name."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
        if tokens[0] == "module":
            module = Module(plain(tokens[1]))
            modules[module.name] = module
            continue
        if module is None:
            raise ValueError(f"{path}: text outside a module: {' '.join(tokens[:6])}")
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            width = None
            index = 1
            if tokens[index] == "[":
                width = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            if head != "wire":
                for name in tokens[index:]:
                    if name != ",":
                        module.ports[plain(name)] = (head, width)
            continue
        if head == "assign":
            target, index = _net(tokens, 1)
            source, _ = _net(tokens, index + 1)
            module.assigns[target] = source
            continue
        # an instance: CELL NAME ( .PIN(NET), ... )
        if len(tokens) < 3 or tokens[2] != "(":
            raise ValueError(f"{path}: statement not read: {' '.join(tokens[:8])}")
        cell, name = tokens[0], plain(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise ValueError(f"{path}: instance {name}: pins by order are not read")
            pin = tokens[index + 1]
            net, index = _net(tokens, index + 3)
            if isinstance(net, list):
                for bit, element in enumerate(reversed(net)):
                    pins[f"{pin}[{bit}]"] = element
            else:
                pins[pin] = net
            index += 1
        module.instances[name] = (cell, pins)
    return modules


def read_top(path, top=None):
    modules = read(path)
    if top is None:
        if len(modules) != 1:
            raise ValueError(f"{path}: {len(modules)} modules, name the top")
        return next(iter(modules.values()))
    return modules[top]


# edits for test cases, each naming a pin of an instance by its plain name
#   swap PIN INSTANCE_A INSTANCE_B    exchange the nets on PIN of two instances
#   tie PIN INSTANCE VALUE            connect PIN to a constant (1'b0 or 1'b1)

def read_edits(path):
    edits = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] not in ("swap", "tie") or len(words) != 4:
            raise ValueError(f"{path}:{number}: edit not read: {line}")
        edits.append(words)
    if not edits:
        raise ValueError(f"{path}: no edits")
    return edits


def _statement_span(text, instance):
    if re.fullmatch(r"\w+", instance):
        pattern = r"(?<=\s)" + re.escape(instance) + r"\s*\("
    else:
        pattern = re.escape("\\" + instance) + r"\s"
    found = list(re.finditer(pattern, text))
    if len(found) != 1:
        raise ValueError(f"instance {instance} found {len(found)} times in the netlist")
    start = found[0].start()
    return start, text.index(";", start)


def _pin_net(text, start, end, pin):
    match = re.compile(r"\.%s\s*\(\s*([^()]*?)\s*\)" % re.escape(pin)).search(text, start, end)
    if not match:
        raise ValueError(f"pin {pin} not found")
    return match


def apply_edits(text, edits):
    """The netlist text with the edits made; each edit changes one pin connection."""
    for words in edits:
        kind, pin = words[0], words[1]
        if kind == "swap":
            first, second = words[2], words[3]
            spans = sorted([(_statement_span(text, first), first), (_statement_span(text, second), second)])
            matches = [_pin_net(text, start, end, pin) for (start, end), _ in spans]
            nets = [match.group(1) for match in matches]
            # replace the later one first so that the earlier span stays valid
            for match, net in reversed(list(zip(matches, reversed(nets)))):
                text = text[:match.start(1)] + net + text[match.end(1):]
        else:
            start, end = _statement_span(text, words[2])
            match = _pin_net(text, start, end, pin)
            text = text[:match.start(1)] + words[3] + text[match.end(1):]
    return text
