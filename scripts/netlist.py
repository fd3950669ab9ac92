import re

PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)", re.M)
MODULE = re.compile(r"^module\s+([A-Za-z_]\w*)(.*?)^endmodule", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+")


class NetlistError(Exception):
    pass


def read_directions(model_paths):
    """{master: {pin: 'input' or 'output'}} with bus pins as declared."""
    directions = {}
    for path in model_paths:
        with open(path) as source:
            text = source.read()
        for match in MODULE.finditer(text):
            pins = {}
            for port in PORT_DECLARATION.finditer(match.group(2)):
                pins[port.group(4)] = port.group(1)
            directions[match.group(1)] = pins
    return directions


def net_key(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.instances = {}      # name: (master, {pin bit: net})
        self.ports = {}          # port bit: direction
        self.loads = {}          # net: [(instance, pin bit)]
        self.drivers = {}        # net: [(instance, pin bit)]
        self.port_nets = {}      # net: [port bits]
        self.widths = {}
        self.alias = {}
        self._read(path)

    def _find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def _expand(self, text):
        text = text.strip()
        if text.startswith("{"):
            if not text.endswith("}"):
                raise NetlistError(f"unparsed concatenation {text[:60]}")
            bits = []
            for token in TOKEN.findall(text[1:-1]):
                bits.extend(self._expand(token))
            return bits
        if not text:
            return []
        key = net_key(text)
        if key in self.widths:
            high, low = self.widths[key]
            step = -1 if high >= low else 1
            return [f"{key}[{index}]" for index in range(high, low + step, step)]
        return [key]

    def _read(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            raise NetlistError(f"{path} holds {len(modules)} modules, expected one flat module")
        self.top = modules[0]
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        assigns = []
        for statement in (piece.strip() for piece in body.split(";")):
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout", "wire"):
                match = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
                if not match:
                    raise NetlistError(f"unparsed declaration {statement[:80]}")
                names = [net_key(name) for name in match.group(4).split(",")]
                for name in names:
                    if match.group(2) is not None:
                        self.widths[name] = (int(match.group(2)), int(match.group(3)))
                    if word != "wire":
                        for bit in self._expand(name):
                            self.ports[bit] = word
                continue
            if word == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not match:
                    raise NetlistError(f"unparsed assign {statement[:80]}")
                assigns.append((match.group(1), match.group(2)))
                continue
            match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise NetlistError(f"unparsed statement {statement[:80]}")
            master, name, connections = match.group(1), net_key(match.group(2)), match.group(3).strip()
            if master not in self.directions:
                raise NetlistError(f"no model gives the pins of {master}")
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                bits = self._expand(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if connections and not pins:
                raise NetlistError(f"unparsed connections of {name}")
            self.instances[name] = (master, pins)

        for left, right in assigns:
            left_bits, right_bits = self._expand(left), self._expand(right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"assign of unequal widths: {left} = {right}")
            for a, b in zip(left_bits, right_bits):
                root_a, root_b = self._find(a), self._find(b)
                if root_a != root_b:
                    self.alias[root_a] = root_b

        for name, (master, pins) in self.instances.items():
            for pin, net in list(pins.items()):
                net = self._find(net)
                pins[pin] = net
                direction = self.directions[master].get(pin.split("[")[0])
                if direction is None:
                    raise NetlistError(f"{master} has no pin {pin}")
                table = self.loads if direction == "input" else self.drivers
                table.setdefault(net, []).append((name, pin))
        for bit in self.ports:
            self.port_nets.setdefault(self._find(bit), []).append(bit)

    def net_of_port(self, bit):
        return self._find(bit)

    def master(self, instance):
        return self.instances[instance][0]

    def pin_net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def output_nets(self, instance):
        master, pins = self.instances[instance]
        return [net for pin, net in pins.items() if self.directions[master].get(pin.split("[")[0]) == "output"]
