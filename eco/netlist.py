# Flat gate-level netlist reader

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


class Netlist:
    """Ports, wires and cell instances of one flat module."""

    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.order = []
        self.assigns = []
        words = list(tokens(open(path).read()))
        self._parse(words)

    def _parse(self, words):
        position = words.index("module")
        position = words.index(";", position) + 1
        while position < len(words):
            word = words[position]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                position = self._declaration(words, position)
            elif word == "assign":
                end = words.index(";", position)
                left, right = self._signal(words, position + 1)
                value, _ = self._signal(words, right + 1)
                self.assigns.append((left[0], value[0]))
                position = end + 1
            else:
                position = self._instance(words, position)

    def _declaration(self, words, position):
        kind = words[position]
        position += 1
        width = None
        if words[position] == "[":
            width = (int(words[position + 1]), int(words[position + 3]))
            position += 5
        while True:
            name = words[position]
            bits = [name] if width is None else [
                f"{name}[{index}]" for index in range(max(width), min(width) - 1, -1)]
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            position += 1
            if words[position] == ";":
                return position + 1
            position += 1

    def _signal(self, words, position):
        """One connection: a bit, a slice, a constant or a concatenation, as a list of bits, MSB first."""
        word = words[position]
        if word == "{":
            bits = []
            position += 1
            while words[position] != "}":
                part, position = self._signal(words, position)
                bits.extend(part)
                if words[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in word:
            size, value = word.split("'")
            base = {"b": 2, "d": 10, "h": 16}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)], position + 1
        if position + 1 < len(words) and words[position + 1] == "[":
            high = int(words[position + 2])
            if words[position + 3] == ":":
                low = int(words[position + 4])
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)], position + 6
            return [f"{word}[{high}]"], position + 4
        return [word], position + 1

    def _instance(self, words, position):
        master = words[position]
        name = words[position + 1]
        position += 2
        if words[position] != "(":
            raise ValueError(f"unparsed text at {master} {name}")
        position += 1
        pins = {}
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise ValueError(f"positional connection in {name}")
            pin = words[position + 1]
            position += 3
            if words[position] == ")":
                position += 1
                continue
            bits, position = self._signal(words, position)
            if words[position] != ")":
                raise ValueError(f"unparsed connection of {name}/{pin}")
            position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        if words[position + 1] != ";":
            raise ValueError(f"no semicolon after {name}")
        self.cells[name] = (master, pins)
        self.order.append(name)
        return position + 2
