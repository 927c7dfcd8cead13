# ============================================================================
# netlist.py : reader of the flow's flat synthesized netlist
# ============================================================================

import re
from pathlib import Path


class Netlist:
    """A flat Yosys netlist: instances, their pins' nets and the ports."""

    def __init__(self, path):
        self.path = str(path)
        self.cells = {}   # instance -> (master, {pin: net})
        self.ports = {}   # port bit -> "input" / "output"
        self._parse(Path(path).read_text())

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    def _parse(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = text.split(";")
        for statement in statements:
            body = statement.strip()
            if not body or body.startswith("module") or body.startswith("endmodule"):
                body = body.split("endmodule")[-1].strip()
                if not body or body.startswith("module"):
                    continue
            head = body.split(None, 1)[0]
            if head in ("input", "output"):
                match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\S+)", body)
                name = self._name(match.group(5))
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = head
                else:
                    self.ports[name] = head
                continue
            if head in ("wire", "inout", "reg"):
                continue
            if head == "assign":
                raise SystemExit(f"netlist: {self.path} has an assign statement, not handled: {body[:80]}")
            match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", body, re.S)
            if not match:
                raise SystemExit(f"netlist: {self.path}: cannot read '{body[:80]}'")
            master, inst, pins_text = match.group(1), self._name(match.group(2)), match.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)", pins_text):
                if pin.group(2) is None:
                    continue
                value = pin.group(2).strip()
                if value.startswith("{"):
                    # A concatenation lists the bus from its highest bit.
                    bits = [b.strip() for b in re.findall(r"\\\S+\s|[^,{}\s]+", value)]
                    for index, bit in enumerate(bits):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = self._net(bit)
                else:
                    pins[pin.group(1)] = self._net(value)
            self.cells[inst] = (master, pins)

    def _net(self, token):
        if re.fullmatch(r"1'b[01]", token):
            return "1'b" + token[-1]
        return self._name(token)
