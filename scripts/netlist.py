# Flat netlist reader

import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)"
CONSTANT = r"\d*'[bhd][0-9a-fA-FxXzZ_]+"
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.\s*([A-Za-z_][\w$]*)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PIN = re.compile(r"(?:^|,)\s*\.\s*[A-Za-z_][\w$]*\s*\(")
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)


class NetlistError(Exception):
    pass


def net_name(text):
    """Normalize one net reference, or return None for a constant or an open pin."""
    text = text.strip()
    if text == "" or re.fullmatch(CONSTANT, text):
        return None
    if text.startswith("\\"):
        return text[1:].strip()
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(\[\s*(\d+)\s*\])?", text)
    if not match:
        raise NetlistError(f"unread net expression: {text[:80]}")
    return match.group(1) + (f"[{match.group(3)}]" if match.group(2) else "")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class Netlist:
    """One flat module: instances with their pin nets, ports and assign aliases."""

    def __init__(self, path, top=None):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.vectors = {}
        self._read(top)
        self._index()

    def _read(self, top):
        with open(self.path) as handle:
            text = strip_comments(handle.read())
        modules = re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)\s*(.*?)\bendmodule\b", text, flags=re.S)
        if not modules:
            raise NetlistError(f"{self.path}: no module")
        if top is None and len(modules) > 1:
            raise NetlistError(f"{self.path}: {len(modules)} modules and no top named")
        chosen = [body for name, body in modules if top is None or name == top]
        if len(chosen) != 1:
            raise NetlistError(f"{self.path}: module {top} not found once")
        self.module = top or modules[0][0]
        body = chosen[0]

        # Skip the port list
        header_end = body.find(";")
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            self._statement(statement)

    def _statement(self, statement):
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, msb, lsb, names = declaration.groups()
            for name in [n.strip() for n in names.split(",") if n.strip()]:
                name = name[1:] if name.startswith("\\") else name
                bits = (int(msb), int(lsb)) if msb is not None else None
                if kind in ("input", "output", "inout"):
                    self.ports[name] = (kind, bits)
                if bits is not None:
                    self.vectors[name] = bits
            return
        assign = ASSIGN.match(statement)
        if assign:
            self.assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
            return
        instance = INSTANCE.match(statement)
        if instance:
            cell, name, body = instance.groups()
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            connected = 0
            for match in CONNECTION.finditer(body):
                pins.update(self._pin_bits(match.group(1), match.group(2)))
                connected += 1
            if connected != len(PIN.findall(body)):
                raise NetlistError(f"unread connections of {name}")
            self.instances[name] = (cell, pins)
            return
        raise NetlistError(f"unread statement: {statement[:100]}")

    def _pin_bits(self, pin, text):
        text = text.strip()
        if text.startswith("{"):
            if not text.endswith("}"):
                raise NetlistError(f"unread concatenation on pin {pin}")
            parts = [part for part in text[1:-1].split(",")]
            return {f"{pin}[{len(parts) - 1 - index}]": net_name(part) for index, part in enumerate(parts)}
        if not text.startswith("\\") and text in self.vectors:
            return {f"{pin}[{index}]": net for index, net in enumerate(reversed(self.expand(text)))}
        return {pin: net_name(text)}

    def expand(self, name):
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _index(self):
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None:
                    self.loads.setdefault(net, []).append((name, pin))

    def port_bits(self, name):
        kind, bits = self.ports[name]
        if bits is None:
            return [name]
        msb, lsb = bits
        step = 1 if msb >= lsb else -1
        return [f"{name}[{index}]" for index in range(lsb, msb + step, step)]

    def cells(self):
        counts = {}
        for cell, _ in self.instances.values():
            counts[cell] = counts.get(cell, 0) + 1
        return counts


class Cell:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.inputs = set()
        self.kind = "logic"


def liberty_cells(paths):
    """Read each cell's pin directions and whether it is a flop, latch or clock gate."""
    cells = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin:
                    (cell.outputs if match.group(1) == "output" else cell.inputs).add(pin)
                    continue
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell.kind = "clock_gate"
                elif re.match(r"\s*ff\s*\(", line) and cell.kind == "logic":
                    cell.kind = "flop"
                elif re.match(r"\s*latch\s*\(", line) and cell.kind == "logic":
                    cell.kind = "latch"
    if not cells:
        raise NetlistError("no cells in the Liberty files")
    return cells
