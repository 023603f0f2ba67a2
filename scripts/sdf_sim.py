# Netlist simulation with the layout's delays

import os
import re
import subprocess

from netlist import liberty_cells

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S))", re.S)
PAD_RING = re.compile(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad")
FILL_CELL = re.compile(r"sg13g2_fill_\d+$")
GROUP_SIZE = 256
MISSED_LIMIT = 0.001
TRIPLE = r"\((-?[\d.]+)::(-?[\d.]+)\)"
BUS_ARC = re.compile(r"\(IOPATH (\w+) (\w+)\[\d+\] " + TRIPLE + " " + TRIPLE + r"\)$")
BOND_PAD = "module bondpad_70x70 (\n  inout pad\n);\nendmodule\n"


class SdfError(Exception):
    pass


def cell_models(paths, build):
    """Copy the kit's cell models with every ifnone line removed, so the path below it holds in every state.

    Icarus does not take ifnone before an edge-sensitive path, and the kit writes one for most arcs. Each such
    path becomes unconditional, which is what the state-independent delay of the SDF describes.
    """
    models = []
    for path in paths:
        with open(path) as handle:
            lines = handle.readlines()
        kept = [line for line in lines if line.strip() != "ifnone"]
        if len(kept) == len(lines):
            models.append(path)
            continue
        copy = os.path.join(build, "kit_" + os.path.basename(path))
        with open(copy, "w") as handle:
            handle.writelines(kept)
        print(f"sdf_sim: {len(lines) - len(kept)} ifnone conditions taken out of {os.path.basename(path)} "
              f"in {copy}", flush=True)
        models.append(copy)
    stub = os.path.join(build, "bondpad_70x70.v")
    with open(stub, "w") as handle:
        handle.write(BOND_PAD)
    return models + [stub]


class Design:
    """The flat netlist as OpenROAD writes it: ports, and instances with the nets on each pin."""

    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ports = []
        self.declarations = []
        self.instances = {}
        self._read()

    def _peek(self):
        return self.tokens[self.position][3] if self.position < len(self.tokens) else ""

    def _next(self):
        if self.position >= len(self.tokens):
            raise SdfError("the netlist ends early")
        escaped, name, number, symbol = self.tokens[self.position]
        self.position += 1
        return escaped[1:] if escaped else name or number or symbol

    def _expect(self, symbol):
        found = self._next()
        if found != symbol:
            raise SdfError(f"netlist: expected {symbol}, found {found}")

    def _net(self):
        """One net as ("net", name), a constant as ("constant", text), or None for an open pin."""
        if self._peek() in (")", ",", "}"):
            return None
        escaped, name, number, symbol = self.tokens[self.position]
        self.position += 1
        if number:
            return ("constant", number)
        if escaped:
            return ("net", escaped[1:])
        if not name:
            raise SdfError(f"netlist: unread net at {symbol}")
        if self._peek() == "[":
            self.position += 1
            index = self._next()
            self._expect("]")
            name = f"{name}[{index}]"
        return ("net", name)

    def _read(self):
        self._expect("module")
        self.name = self._next()
        self._expect("(")
        while True:
            self.ports.append(self._next())
            if self._next() == ")":
                break
        self._expect(";")
        while True:
            word = self._next()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bits = None
                if self._peek() == "[":
                    self.position += 1
                    high = int(self._next())
                    self._expect(":")
                    low = int(self._next())
                    self._expect("]")
                    bits = (high, low)
                names = []
                while True:
                    names.append(self._next())
                    if self._next() == ";":
                        break
                if word != "wire":
                    self.declarations.append((word, bits, names))
                continue
            if word == "assign":
                raise SdfError("netlist: assign statements are not read")
            cell = word
            name = self._next()
            self._expect("(")
            pins = []
            while True:
                token = self._next()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    raise SdfError(f"netlist: unread connection of {name}")
                pin = self._next()
                self._expect("(")
                if self._peek() == "{":
                    self.position += 1
                    parts = []
                    while True:
                        parts.append(self._net())
                        if self._next() == "}":
                            break
                    pins.append((pin, parts, True))
                else:
                    pins.append((pin, [self._net()], False))
                self._expect(")")
            self._expect(";")
            self.instances[name] = (cell, pins)

    def port_nets(self):
        nets = set()
        for _, bits, names in self.declarations:
            for name in names:
                if bits is None:
                    nets.add(name)
                else:
                    nets.update(f"{name}[{bit}]" for bit in range(min(bits), max(bits) + 1))
        return nets


def identifier(name, taken):
    """A simple identifier for a name, unique in its scope, since Icarus reads no escapes in SDF paths."""
    base = re.sub(r"[^A-Za-z0-9_]", "_", name)
    if not re.match(r"[A-Za-z_]", base):
        base = "n" + base
    candidate = base
    count = 0
    while candidate in taken:
        count += 1
        candidate = f"{base}_{count}"
    taken.add(candidate)
    return candidate


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def cell_blocks(lines):
    """Yield the lines of each CELL entry of an SDF file, after the header lines."""
    block = []
    depth = 0
    for line in lines:
        if not block and line.strip() != "(CELL":
            continue
        block.append(line)
        depth += line.count("(") - line.count(")")
        if depth == 0:
            yield block
            block = []


def skipped(lines, start):
    """Index after the parenthesized block that starts at lines[start]."""
    depth = 0
    index = start
    while True:
        depth += lines[index].count("(") - lines[index].count(")")
        index += 1
        if depth <= 0:
            return index


def prepare(netlist, sdf, liberty, build, wrapped=None):
    """Write the netlist in groups of cells, and the SDF in the same scopes, for Icarus.

    Icarus finds each SDF instance by a linear search of its scope, which takes hours in a flat netlist of this
    size, and it reads no escaped names. The cells are placed in modules of GROUP_SIZE under simple names, and the
    pad ring stays at the top. Icarus annotates an interconnect only inside one scope, so a wire that enters a
    group is annotated from the group's port to the load pin, with its whole delay. wrapped maps instances whose
    macro model sits one level down, as instance u_macro of another module, to the macro's cell name.
    """
    wrapped = wrapped or {}
    design = Design(netlist)
    kinds = liberty_cells(liberty)
    port_nets = design.port_nets()

    # Sort the cells into groups
    names = sorted(name for name, (cell, _) in design.instances.items() if not FILL_CELL.match(cell))
    top_cells = [name for name in names if PAD_RING.match(design.instances[name][0])]
    bond_pads = {name for name in top_cells if design.instances[name][0].startswith("bondpad")}
    core_cells = [name for name in names if not PAD_RING.match(design.instances[name][0])]
    scope = {name: None for name in top_cells}
    groups = [core_cells[start:start + GROUP_SIZE] for start in range(0, len(core_cells), GROUP_SIZE)]
    for number, members in enumerate(groups):
        for name in members:
            scope[name] = number
    taken = {None: set(design.ports) | {f"g{number}" for number in range(len(groups))}}
    local = {name: identifier(name, taken.setdefault(scope[name], set())) for name in names}

    # Find each net's driver and the scopes that use it
    drivers = {}
    users = {}
    pin_net = {}
    for name in names:
        cell = design.instances[name][0]
        kind = kinds.get(wrapped.get(name, cell))
        for pin, parts, bus in design.instances[name][1]:
            for index, part in enumerate(parts):
                if part is None or part[0] != "net":
                    continue
                net = part[1]
                users.setdefault(net, set()).add(scope[name])
                pin_net[(name, f"{pin}[{len(parts) - 1 - index}]" if bus else pin)] = net
                if kind is not None and pin in kind.outputs:
                    drivers.setdefault(net, []).append(scope[name])
    for net, found in drivers.items():
        if len(found) > 1:
            raise SdfError(f"net {net} has {len(found)} drivers")

    def crosses(net):
        return net in port_nets or len(users[net]) > 1

    # Name the nets of each scope
    net_name = {None: {net: net for net in port_nets}}
    for net in sorted(users):
        for where in sorted(users[net], key=lambda item: -1 if item is None else item):
            if net not in net_name.setdefault(where, {}):
                net_name[where][net] = identifier(net, taken[where])
        if crosses(net) and net not in net_name[None]:
            net_name[None][net] = identifier(net, taken[None])

    # Write the grouped netlist
    simple_netlist = os.path.join(build, "netlist_sdf.v")
    with open(simple_netlist, "w") as out:
        for number, members in enumerate(groups):
            nets = sorted(net for net in users if number in users[net])
            ports = [net for net in nets if crosses(net)]
            names_here = net_name[number]
            out.write(f"module butterwort_group_{number} (\n  " + ",\n  ".join(names_here[net] for net in ports)
                      + "\n);\n")
            for net in ports:
                out.write(f"  {'output' if drivers.get(net) == [number] else 'input'} {names_here[net]};\n")
            for net in nets:
                if not crosses(net):
                    out.write(f"  wire {names_here[net]};\n")
            for name in members:
                out.write(instance_text(design, name, local[name], names_here))
            out.write("endmodule\n\n")

        out.write(f"module {design.name} (\n  " + ",\n  ".join(design.ports) + "\n);\n")
        for kind, bits, port_names in design.declarations:
            width = f" [{bits[0]}:{bits[1]}]" if bits else ""
            out.write(f"  {kind}{width} {', '.join(port_names)};\n")
        for net, name in sorted(net_name[None].items()):
            if net not in port_nets:
                out.write(f"  wire {name};\n")
        for name in top_cells:
            out.write(instance_text(design, name, local[name], net_name[None]))
        for number in range(len(groups)):
            connections = ",\n    ".join(f".{net_name[number][net]}({net_name[None][net]})"
                                          for net in sorted(users) if number in users[net] and crosses(net))
            out.write(f"  butterwort_group_{number} g{number} (\n    {connections}\n  );\n")
        out.write("endmodule\n")

    # Rewrite the SDF in the same scopes
    def split(token):
        match = re.match(r"^(.*[^\\])\.([^.]+)$", token)
        if not match:
            return None, token
        return unescape(match.group(1)), match.group(2)

    counts = {"cells": 0, "arcs": 0, "interconnects": 0, "conditional": 0, "pad wires": 0, "checks": 0,
              "bist arcs": 0, "bus arcs": 0, "wrapper wires": 0, "changed wires": 0}
    wires = {}
    cells = []
    with open(sdf) as source:
        header = []
        for line in source:
            if line.strip() == "(CELL":
                break
            header.append(line)
        source.seek(0)
        for block in cell_blocks(source):
            cell_type = re.search(r'\(CELLTYPE\s+"([^"]+)"\)', "".join(block[:3])).group(1)
            index = 0
            kept = []
            buses = {}
            while index < len(block):
                line = block[index]
                text = line.strip()
                if text.startswith("(INSTANCE "):
                    name = unescape(text[len("(INSTANCE "):-1])
                    if name not in scope:
                        raise SdfError(f"{sdf} names instance {name}, which the netlist lacks")
                    where = "" if scope[name] is None else f"g{scope[name]}."
                    macro = ".u_macro" if name in wrapped else ""
                    line = line.replace(text, f"(INSTANCE {where}{local[name]}{macro})")
                    counts["cells"] += 1
                elif text.startswith("(INTERCONNECT "):
                    words = text.split(" ", 3)
                    source_name, source_pin = split(words[1])
                    load_name, load_pin = split(words[2])
                    index += 1
                    if source_name is None or load_name is None or load_name in bond_pads:
                        counts["pad wires"] += 1
                        continue
                    if source_name in wrapped or load_name in wrapped:
                        counts["wrapper wires"] += 1
                        continue
                    where = scope[load_name]
                    net = pin_net.get((load_name, load_pin))
                    if net is None or pin_net.get((source_name, source_pin)) != net:
                        counts["changed wires"] += 1
                        continue
                    if scope[source_name] == where:
                        start = f"{local[source_name]}.{source_pin}"
                    elif where is None:
                        start = f"g{scope[source_name]}.{net_name[scope[source_name]][net]}"
                    else:
                        start = net_name[where][net]
                    wires.setdefault(where, []).append(
                        f"    (INTERCONNECT {start} {local[load_name]}.{load_pin} {words[3]}\n")
                    counts["interconnects"] += 1
                    continue
                elif text.startswith("(COND ") or text.startswith("(TIMINGCHECK"):
                    counts["conditional" if text.startswith("(COND ") else "checks"] += 1
                    index = skipped(block, index)
                    continue
                elif text.startswith("(IOPATH "):
                    counts["arcs"] += 1
                    match = BUS_ARC.match(text)
                    if match:
                        buses.setdefault((match.group(1), match.group(2)), []).append(match.groups()[2:])
                        index += 1
                        continue
                kept.append(line)
                index += 1

            # Give each bus one arc, since Icarus takes no bit of a bus in an IOPATH
            # The macro's read arcs differ by some tens of ps between bits, so the bus takes the earliest and the
            # latest of its bits. The BIST clock gets the read delay of its clock, because the Liberty has no arc
            # from BIST_CLK to DOUT, the kit model keeps 1 ns there, and both clocks of a port share one net, on
            # which the model would take the shorter of the two paths.
            if buses:
                arcs = []
                for (start, bus), bits in sorted(buses.items()):
                    rise = (min(float(bit[0]) for bit in bits), max(float(bit[1]) for bit in bits))
                    fall = (min(float(bit[2]) for bit in bits), max(float(bit[3]) for bit in bits))
                    starts = [start]
                    if cell_type.startswith("RM_") and re.match(r"[AB]_CLK$", start):
                        starts.append(start.replace("_CLK", "_BIST_CLK"))
                        counts["bist arcs"] += 1
                    for name in starts:
                        arcs.append(f"    (IOPATH {name} {bus} ({rise[0]:.4f}::{rise[1]:.4f}) "
                                    f"({fall[0]:.4f}::{fall[1]:.4f}))\n")
                    counts["bus arcs"] += 1
                position = next(number for number, line in enumerate(kept) if line.strip() == "(ABSOLUTE") + 1
                kept[position:position] = arcs
                buses.clear()
            if cell_type != design.name:
                cells.extend(kept)
    if not counts["cells"] or not counts["interconnects"]:
        raise SdfError(f"{sdf} holds {counts['cells']} cells and {counts['interconnects']} interconnects")

    simple_sdf = os.path.join(build, os.path.basename(sdf))
    with open(simple_sdf, "w") as out:
        out.writelines(header)
        for where in sorted(wires, key=lambda item: -1 if item is None else item):
            cell = design.name if where is None else f"butterwort_group_{where}"
            instance = "(INSTANCE)" if where is None else f"(INSTANCE g{where})"
            out.write(f" (CELL\n  (CELLTYPE \"{cell}\")\n  {instance}\n  (DELAY\n   (ABSOLUTE\n")
            out.writelines(wires[where])
            out.write("   )\n  )\n )\n")
        out.writelines(cells)
        out.write(")\n")
    counts["groups"] = len(groups)
    return simple_netlist, simple_sdf, counts


def instance_text(design, name, local_name, net_names):
    cell, pins = design.instances[name]

    def net_text(part):
        if part is None:
            return ""
        return part[1] if part[0] == "constant" else net_names[part[1]]

    connections = []
    for pin, parts, bus in pins:
        if bus:
            connections.append(f".{pin}({{{', '.join(net_text(part) for part in parts)}}})")
        else:
            connections.append(f".{pin}({net_text(parts[0])})")
    return f"  {cell} {local_name} (\n    " + ",\n    ".join(connections) + "\n  );\n"


def build(top, sources, build_dir, corner, log):
    """Compile with specify blocks and interconnect delays, taking the SDF's max or min values."""
    binary = os.path.join(build_dir, f"{top}.vvp")
    command = ["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-T" + ("max" if corner == "slow" else "min"),
               "-s", top, "-o", binary, *sources]
    with open(log, "w") as handle:
        built = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return binary if built.returncode == 0 else None


def messages(log):
    """SDF errors and warnings that Icarus printed while annotating."""
    found = []
    with open(log) as handle:
        for line in handle:
            if re.match(r"\s*(SDF (ERROR|WARNING)|Error: |VPI error)", line):
                found.append(line.strip())
    return found


def annotation(log, sdf, counts, listing):
    """Check Icarus's SDF messages and list the interconnects that it could not place.

    Icarus places one interconnect per net into a macro's bus pins, so where a net reaches two bits of a macro,
    or a bus bit and another pin in the same group, it reports the second. Those are listed, and any other
    message fails. Return the fault, or None and the wires left out with their largest delay.
    """
    lines = []
    for message in messages(log):
        match = re.match(r"SDF ERROR: .*:(\d+): Could not find intermodpath", message)
        if match:
            lines.append(int(match.group(1)))
        elif "Could not insert intermodpath" not in message:
            return message, None
    wanted = set(lines)
    wires = []
    with open(sdf) as handle:
        for number, line in enumerate(handle, 1):
            if number in wanted:
                wires.append(line.strip())
    with open(listing, "w") as handle:
        handle.writelines(wire + "\n" for wire in wires)
    if len(wires) > MISSED_LIMIT * counts["interconnects"]:
        placed = counts["interconnects"] - len(wires)
        return f"Icarus placed only {placed} of {counts['interconnects']} interconnects", None
    largest = max((float(value) for wire in wires for value in re.findall(r"[\d.]+(?=\))", wire)), default=0.0)
    return None, (len(wires), largest)


def summary(counts, corner):
    text = (f"{counts['cells']} cells with {counts['arcs']} arcs ({counts['bus arcs']} macro buses as one arc each, "
            f"{counts['bist arcs']} BIST clock arcs added) and {counts['interconnects']} interconnects at the "
            f"{corner} corner, in {counts['groups']} groups; left out: {counts['conditional']} state-dependent arcs, "
            f"{counts['checks']} timing check blocks, {counts['pad wires']} wires from the ports to the pads and "
            f"from the pads to their bond pads")
    if counts["wrapper wires"]:
        text += f", {counts['wrapper wires']} wires into the replaced macro"
    if counts["changed wires"]:
        text += f", {counts['changed wires']} wire(s) that the netlist no longer has"
    return text
