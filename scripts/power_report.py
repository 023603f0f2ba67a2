# Power reports by group and unit

import os
import re
import subprocess
import textwrap
import time

from netlist import liberty_cells

GROUPS = ("sequential", "combinational", "clock", "macro", "pad")
STANDARD_CELL_GROUPS = ("sequential", "combinational", "clock")
REPORT_GROUPS = {"Sequential": "sequential", "Combinational": "combinational", "Clock": "clock",
                 "Macro": "macro", "Pad": "pad", "Total": "total"}
UNIT_ORDER = ("u_rx_port_a", "u_rx_port_b", "u_rx_fifo_a", "u_rx_fifo_b", "u_rx_merge", "u_noise_bank_0",
              "u_noise_bank_1", "gen_accum", "u_window_engine", "u_trigger_tx", "u_spi_slave", "u_reg_file",
              "u_mbist_ctrl", "u_clock_reset")
UNIT_NAME = re.compile(r"u_core\.(gen_accum\[\d+\]|u_\w+?)\.")
PAD_CELLS = re.compile(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad")
SHARED_CLOCK = "clock tree of several units"
PAD_RING = "pad ring"
UNPLACED = "not placed in a unit"
FANOUT_LIMIT = 64
TITLES = {"full": "Full-load power", "partial": "Partial-load power", "idle": "Idle power"}
BENCH_RUNS = {"full": "workload", "partial": "partial", "idle": "idle"}
LOAD_NAMES = {"full": "full load", "partial": "partial load", "idle": "idle"}


class ReportError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_instances(path):
    """Instance name to (cell, drives a clock, [(direction, net)])."""
    instances = {}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if len(words) < 3 or words[2] not in ("0", "1"):
                raise ReportError(f"unread line in {path}: {line.strip()[:80]}")
            nets = []
            for word in words[3:]:
                direction, _, net = word.partition(":")
                if direction not in ("in", "out") or not net:
                    raise ReportError(f"unread pin {word} in {path}")
                nets.append((direction, unescape(net)))
            instances[words[0]] = (words[1], words[2] == "1", nets)
    if not instances:
        raise ReportError(f"{path} lists no instance")
    return instances


def read_instance_power(path, instances):
    """Instance name to (internal, switching, leakage, total) in W."""
    power = {}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if len(words) != 5:
                raise ReportError(f"unread line in {path}: {line.strip()[:80]}")
            power[words[0]] = tuple(float(word) for word in words[1:])
    missing = len(set(instances) - set(power))
    if missing:
        raise ReportError(f"{path} lacks the power of {missing} instances")
    return power


def read_group_totals(path):
    """Group totals of report_power, in W, as (internal, switching, leakage, total)."""
    totals = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$", line.strip())
            if match and match.group(1) in REPORT_GROUPS:
                totals[REPORT_GROUPS[match.group(1)]] = tuple(float(match.group(index)) for index in range(2, 6))
    if set(totals) != set(REPORT_GROUPS.values()):
        raise ReportError(f"{path} lacks a power group")
    return totals


def group_of(cell, clock, kinds):
    """The group that report_power puts an instance in."""
    if cell.startswith("RM_"):
        return "macro"
    if PAD_CELLS.match(cell):
        return "pad"
    if clock:
        return "clock"
    if cell in kinds and kinds[cell].kind != "logic":
        return "sequential"
    return "combinational"


def place_units(instances):
    """Give every instance a unit, by name where it has one and by its connections where it has not.

    A clock cell goes to the unit of everything that it clocks, or to the shared tree when that is more than one
    unit. Any other cell takes the unit that most of its neighbours have, on nets of at most FANOUT_LIMIT pins, in
    waves out from the named cells. What is left takes the unit of a cell that drives it.
    """
    units = {}
    for name, (cell, _, _) in instances.items():
        if PAD_CELLS.match(cell):
            units[name] = PAD_RING
            continue
        match = UNIT_NAME.match(name)
        if match:
            units[name] = match.group(1)

    # Index the nets
    drivers = {}
    pins = {}
    for name, (_, _, nets) in instances.items():
        for direction, net in nets:
            pins.setdefault(net, []).append(name)
            if direction == "out":
                drivers.setdefault(net, []).append(name)
    clock_nets = {net for net, names in drivers.items() if any(instances[name][1] for name in names)}

    # Spread the names over the data nets
    wave = [name for name in instances if name not in units and not instances[name][1]]
    while wave:
        chosen = {}
        for name in wave:
            votes = {}
            for _, net in instances[name][2]:
                if net in clock_nets or len(pins[net]) > FANOUT_LIMIT:
                    continue
                for other in pins[net]:
                    unit = units.get(other)
                    if other != name and unit and unit != PAD_RING:
                        votes[unit] = votes.get(unit, 0) + 1
            if votes:
                chosen[name] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not chosen:
            break
        units.update(chosen)
        wave = [name for name in wave if name not in chosen]

    # Follow each clock cell down to what it clocks
    below = {}

    def clocked_units(name, trail):
        if name in below:
            return below[name]
        found = set()
        trail.add(name)
        for direction, net in instances[name][2]:
            if direction != "out":
                continue
            for other in pins[net]:
                if other == name or other in trail:
                    continue
                if instances[other][1] and other not in units:
                    found |= clocked_units(other, trail)
                elif units.get(other) not in (None, PAD_RING):
                    found.add(units[other])
        trail.discard(name)
        below[name] = found
        return found

    for name, (_, clock, _) in instances.items():
        if clock and name not in units:
            found = clocked_units(name, set())
            if found:
                units[name] = next(iter(found)) if len(found) == 1 else SHARED_CLOCK

    # Give dummy clock loads and antenna diodes the unit of what drives them
    for name, (_, _, nets) in instances.items():
        if name in units:
            continue
        for direction, net in nets:
            owners = [units.get(driver) for driver in drivers.get(net, []) if direction == "in"]
            if owners and owners[0] is not None:
                units[name] = owners[0]
                break
        else:
            units[name] = UNPLACED
    return units


def unit_key(unit):
    """Data-flow order, banks by number, then the shared rows."""
    match = re.match(r"gen_accum\[(\d+)\]$", unit)
    if match:
        return (UNIT_ORDER.index("gen_accum"), int(match.group(1)), unit)
    if unit in UNIT_ORDER:
        return (UNIT_ORDER.index(unit), 0, unit)
    tail = (SHARED_CLOCK, PAD_RING, UNPLACED)
    if unit in tail:
        return (len(UNIT_ORDER) + 1 + tail.index(unit), 0, unit)
    return (len(UNIT_ORDER), 0, unit)


def table(headers, rows, align):
    """One reStructuredText simple table, columns aligned left (l) or right (r)."""
    cells = [headers] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) if side == "l" else text.rjust(width)
                         for text, width, side in zip(row, widths, align)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def commit():
    """The checkout's commit, and the tracked files that differ from it."""
    try:
        found = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, timeout=30)
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired):
        return None
    if found.returncode != 0:
        return None
    paths = sorted(line[3:].strip() for line in changed.stdout.splitlines() if line.strip())
    if not paths:
        return found.stdout.strip()
    return found.stdout.strip() + " with changes to " + ", ".join(f"``{path}``" for path in paths)


def fill(text):
    return textwrap.fill(text, width=100, break_on_hyphens=False, break_long_words=False)


def milliwatts(watts):
    return f"{1e3 * watts:.3f}"


def write_reports(build, loads, windows, annotated, ratios, limits, enable_limit, sources):
    """Write one report per load into build/reports and return the files."""
    kinds = liberty_cells(sources["liberty"])
    instances = read_instances(os.path.join(build, "instances.txt"))
    units = place_units(instances)
    groups = {name: group_of(cell, clock, kinds) for name, (cell, clock, _) in instances.items()}
    revision = commit()
    stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(sources["odb"])))
    folder = os.path.join(build, "reports")
    os.makedirs(folder, exist_ok=True)
    written = []
    for load in loads:
        power = read_instance_power(os.path.join(build, f"{load}.instances.txt"), instances)
        totals = read_group_totals(os.path.join(build, f"{load}.power.rpt"))

        # Sum by group and check the sums against report_power
        by_group = {group: [0.0, 0.0, 0.0, 0.0] for group in GROUPS}
        by_unit = {}
        counts = {}
        for name, values in power.items():
            group = groups[name]
            unit = units[name]
            for index, value in enumerate(values):
                by_group[group][index] += value
            row = by_unit.setdefault(unit, {group: 0.0 for group in GROUPS})
            row[group] += values[3]
            counts[unit] = counts.get(unit, 0) + 1
        for group in GROUPS:
            if abs(by_group[group][3] - totals[group][3]) > max(2e-3 * totals[group][3], 1e-6):
                raise ReportError(f"the {load} instances sum to {milliwatts(by_group[group][3])} mW of {group} "
                                  f"power, report_power gives {milliwatts(totals[group][3])} mW")

        # Ratios and enable duty
        window = windows[load]
        duties = window["enable_high_cycles"]
        mean_duty = 100.0 * sum(duties.values()) / max(1, len(duties) * window["cycles"])
        idle = windows["idle"]
        rows = []
        for other, limit in limits.items():
            share = ratios[other]
            rows.append([f"{'Idle' if other == 'idle' else 'Partial-load'} standard-cell power, share of full load",
                         f"at most {limit:.0f}%", f"{share:.1f}%", "pass" if share <= limit else "fail"])
        rows.append(["Highest macro enable duty at idle", f"at most {enable_limit:.0f}%",
                     f"{idle['worst_enable_high_pct']:.2f}%",
                     "pass" if idle["worst_enable_high_pct"] <= enable_limit else "fail"])
        if load != "idle":
            rows.append([f"Highest macro enable duty at {LOAD_NAMES[load]}", "",
                         f"{window['worst_enable_high_pct']:.2f}%", ""])
        rows.append([f"Mean duty of the 40 macro enables at {LOAD_NAMES[load]}", "", f"{mean_duty:.2f}%", ""])
        ratio_table = table(["Figure", "Limit", "Measured", "Result"], rows, "llll")

        total = totals["total"][3]
        group_rows = []
        for group in GROUPS:
            internal, switching, leakage, value = by_group[group]
            group_rows.append([group, milliwatts(internal), milliwatts(switching), f"{1e6 * leakage:.2f}",
                               milliwatts(value), f"{100.0 * value / total:.1f}%"])
        cells = [sum(by_group[group][index] for group in STANDARD_CELL_GROUPS) for index in range(4)]
        group_rows.append(["standard cells", milliwatts(cells[0]), milliwatts(cells[1]), f"{1e6 * cells[2]:.2f}",
                           milliwatts(cells[3]), f"{100.0 * cells[3] / total:.1f}%"])
        all_groups = [sum(by_group[group][index] for group in GROUPS) for index in range(4)]
        group_rows.append(["total", milliwatts(all_groups[0]), milliwatts(all_groups[1]),
                           f"{1e6 * all_groups[2]:.2f}", milliwatts(all_groups[3]), "100.0%"])
        group_table = table(["Group", "Internal (mW)", "Switching (mW)", "Leakage (uW)", "Total (mW)", "Share"],
                            group_rows, "lrrrrr")

        unit_rows = []
        for unit in sorted(by_unit, key=unit_key):
            row = by_unit[unit]
            value = sum(row.values())
            unit_rows.append([unit, f"{counts[unit]}"] + [milliwatts(row[group]) for group in GROUPS]
                             + [milliwatts(value), f"{100.0 * value / total:.1f}%"])
        unit_rows.append(["total", f"{len(power)}"] + [milliwatts(by_group[group][3]) for group in GROUPS]
                         + [milliwatts(all_groups[3]), "100.0%"])
        unit_table = table(["Unit", "Cells", "Sequential", "Combinational", "Clock", "Macro", "Pad", "Total (mW)",
                            "Share"], unit_rows, "lrrrrrrrr")

        # Write the report
        title = TITLES[load]
        source = f"the parasitics of ``{sources['spef']}``" if sources["spef"] else \
            "parasitics estimated from placement, which makes every figure an estimate"
        made_from = f" at commit {revision}" if revision else ""
        sections = [
            f"{title}\n{'=' * len(title)}",
            fill(f"This report is generated by ``scripts/power_ratios.py`` (``make power-ratios``){made_from}. "
                 f"It reads the database ``{sources['odb']}`` (written {stamp}) with {source}, the typical Liberty "
                 f"views at 1.2 V and 25 C, and the functional constraints. The activity is that of the bench's "
                 f"``{BENCH_RUNS[load]}`` run on the netlist of the same database, from {window['start_ns']:,.0f} ns "
                 f"to {window['end_ns']:,.0f} ns ({window['cycles']:,} ``clk`` cycles), and the trace gave "
                 f"{annotated[load]:.1f}% of the pins their activity."),
            "Ratios\n------",
            ratio_table,
            fill("The ratios compare standard-cell power (sequential, combinational and clock) with that of the "
                 "full load. An enable's duty is the share of ``clk`` cycles in the window in which it was high "
                 "before the edge."),
            "By group\n--------",
            group_table,
            "By unit\n-------",
            "All figures are in mW.",
            unit_table,
            fill("A cell belongs to the unit whose instance name it carries. The flat netlist leaves most logic "
                 "cells and every buffer that the flow added without one, so such a cell is placed by its "
                 "connections. A clock buffer, delay cell or gate goes to the unit of everything it clocks, or to "
                 f"the {SHARED_CLOCK} when that spans more than one unit, and a dummy clock load or antenna diode "
                 "goes with the cell that drives it. Any other cell takes the unit of most of its neighbours on "
                 f"nets of at most {FANOUT_LIMIT} pins. Each memory test collar is counted in the bank beside it, "
                 "and the unit-level clock gates in ``u_clock_reset``."),
        ]
        text = "\n\n".join(sections) + "\n"
        path = os.path.join(folder, f"{load}.rst")
        with open(path, "w") as handle:
            handle.write(text)
        written.append(path)
    return written
