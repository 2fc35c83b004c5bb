import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]")
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def constant_bits(token):
    width, value = token.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(d * 4 if d in "xz" else f"{int(d, 16):04b}" for d in digits)
    elif base == "d" and digits.isdigit():
        bits = f"{int(digits):b}"
    else:
        raise NetlistError(f"unread constant {token}")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"'{b}" for b in bits]


class Netlist:
    def __init__(self, path):
        path = Path(path)
        if not path.is_file():
            raise NetlistError(f"no netlist {path}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
        self.ranges = {}
        self.directions = {}
        self.ports = []
        self.instances = {}
        self.aliases = {}
        self.name = None
        statement = []
        for token in TOKEN.findall(text):
            if token in ("endmodule", "endcase"):
                continue
            if token == ";":
                self.read_statement(statement)
                statement = []
            else:
                statement.append(token[1:] if token.startswith("\\") else token)
        if self.name is None:
            raise NetlistError(f"no module in {path}")

    def read_statement(self, words):
        if not words:
            return
        if words[0] == "module":
            if self.name is not None:
                raise NetlistError("more than one module")
            self.name = words[1]
            self.ports = [w for w in words[3:] if w not in (",", ")", "(")]
        elif words[0] in KEYWORDS:
            position = 1
            span = None
            if words[1] == "[":
                span = (int(words[2]), int(words[4]))
                position = 6
            for name in words[position:]:
                if name != ",":
                    if span:
                        self.ranges[name] = span
                    if words[0] in ("input", "output", "inout"):
                        self.directions[name] = words[0]
        elif words[0] == "assign":
            equals = words.index("=")
            left = self.bits(words[1:equals])
            right = self.bits(words[equals + 1:])
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.aliases[target] = source
        else:
            self.read_instance(words)

    def read_instance(self, words):
        master, name = words[0], words[1]
        if words[2] != "(":
            raise NetlistError(f"unread statement {' '.join(words[:6])}")
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise NetlistError(f"unread connection of {name}")
            pin = words[position + 1]
            depth = 1
            end = position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
            pins[pin] = self.bits(words[position + 3:end - 1])
            position = end
        self.instances[name] = {"master": master, "pins": pins}

    def bits(self, words):
        if not words:
            return []
        if words[0] == "{":
            result = []
            depth = 0
            start = 1
            for index, word in enumerate(words[1:-1], 1):
                depth += {"{": 1, "}": -1}.get(word, 0)
                if word == "," and depth == 0:
                    result += self.bits(words[start:index])
                    start = index + 1
            return result + self.bits(words[start:-1])
        if "'" in words[0]:
            return constant_bits(words[0])
        name = words[0]
        if len(words) == 1:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            return [name]
        if words[1] == "[" and words[3] == "]":
            return [f"{name}[{words[2]}]"]
        if words[1] == "[" and words[3] == ":":
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        raise NetlistError(f"unread expression {' '.join(words)}")

    def port_bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def net(self, bit):
        seen = 0
        while bit in self.aliases and seen < 100:
            bit = self.aliases[bit]
            seen += 1
        return bit
