#!/usr/bin/env python3
# Bench log checker

import argparse
import sys
from collections import defaultdict, deque
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import butterwort_model as model  # noqa: E402

# Record crossing, in core cycles after the REC cycle
MERGE_EARLIEST = 5
MERGE_NOMINAL = 6
MERGE_LATEST = 8
COUNTER_LATEST = 14

# Register access
WRITE_DELAY = 12
READ_WINDOW = 10
HANDOVER_CYCLES = 5
PARAMETER_WINDOW = 20

# A reset between a read's 8th edge and its 16th, which loads the data 8 SCK periods later at 10 MHz
READ_LOAD_CYCLES = 93

# Stops and starts
RESTART_MARGIN = 10
MBIST_DELAY = 6
MBIST_MARGIN = 10
READY_MARGIN = 8
FLIGHT_CYCLES = 34

# Trigger words
LATENCY_LIMIT = 32
WORD_SLACK = 8
CLOSE_EARLY = 1
CLOSE_LATE = 2

# Memory test: the March writes every word before its first read
MARCH_FIRST_READ = 512

# Flow control and noise scan
FIFO_DEPTH = 16
FIFO_MARGIN = 4
BANK_HITS = 19
BANK_MARGIN = 4
VISIT_MARGIN = 8

CANDIDATE_LIMIT = 4096

FIELD_COUNTS = {"RESET": 2, "READY": 1, "REC": 3, "WRITE": 3, "READ": 3, "MBIST": 2, "TEST": 2, "WORD": 2,
                "END": 1}

# Pin events that test_mode hands over to the scan test
TEST_MODE_KINDS = ("REC", "WRITE", "READ", "WORD")

# Model cycles that a read can reflect, around its 8th edge
MODEL_READS = {
    model.ID: (0, READ_WINDOW),
    model.MBIST_RESULT: (0, READ_WINDOW),
    model.BIN: (-CLOSE_LATE, READ_WINDOW + CLOSE_EARLY),
    model.STATUS: (-CLOSE_LATE, READ_WINDOW + WRITE_DELAY - 1),
}


@dataclass
class Event:
    kind: str
    cycle: int
    fields: list
    line: int


@dataclass
class Change:
    low: int
    high: int
    value: int
    optional: bool = False


@dataclass
class Arrival:
    port: str
    value: int
    pins: int
    nominal: int = 0
    latest: int = 0
    droppable: bool = False

    @property
    def wait(self):
        return max(0, self.latest - self.pins - MERGE_LATEST)


@dataclass
class Judged:
    arrival: Arrival
    fate: model.Fate
    states: set
    masks: set = field(default_factory=set)
    options: set = field(default_factory=set)
    grouped: bool = False
    discardable: bool = False
    mask: bool = False
    mask_enable: bool = False


@dataclass
class Item:
    epoch: int
    bin: int
    options: list
    ranged: bool = False
    taken: bool = False


@dataclass
class Increment:
    low: int
    high: int
    sure: bool


@dataclass
class Probe:
    cycle: int
    address: int
    value: int
    seen: list = field(default_factory=list)


@dataclass
class Report:
    problems: list = field(default_factory=list)
    notes: list = field(default_factory=list)
    records: int = 0
    ambiguous_records: int = 0
    droppable_records: int = 0
    words_checked: int = 0
    ambiguous_words: int = 0
    ranged_words: int = 0
    optional_skipped: int = 0
    reads_checked: int = 0
    worst_latency: int = None

    @property
    def passed(self):
        return not self.problems


def parse_log(lines):
    events = []
    problems = []
    for number, text in enumerate(lines, start=1):
        parts = text.split()
        if not parts or parts[0] not in FIELD_COUNTS:
            continue
        kind = parts[0]
        if len(parts) != FIELD_COUNTS[kind] + 1:
            problems.append(f"line {number}: {kind} needs {FIELD_COUNTS[kind]} fields: {text.strip()}")
            continue
        try:
            cycle = int(parts[1])
            if kind in ("RESET", "MBIST", "TEST"):
                values = [int(parts[2])]
            elif kind == "REC":
                if parts[2] not in ("A", "B"):
                    raise ValueError(parts[2])
                values = [parts[2], int(parts[3], 16)]
            elif kind in ("WRITE", "READ"):
                values = [int(parts[2], 16), int(parts[3], 16)]
            elif kind == "WORD":
                values = [int(parts[2], 16)]
            else:
                values = []
        except ValueError:
            problems.append(f"line {number}: unreadable field: {text.strip()}")
            continue
        events.append(Event(kind, cycle, values, number))
    return events, problems


def test_mode_spans(events):
    """Cycles from each rise of test_mode to its fall, or to the end of the log."""
    spans = []
    start = None
    for event in sorted((event for event in events if event.kind in ("TEST", "END")), key=lambda event: event.cycle):
        level = event.fields[0] if event.kind == "TEST" else 0
        if level and start is None:
            start = event.cycle
        elif not level and start is not None:
            spans.append((start, event.cycle))
            start = None
    return spans


def in_spans(cycle, spans):
    return any(low <= cycle <= high for low, high in spans)


@dataclass
class BlockedChip(model.Chip):
    """The reference model with the macro enables held low while test_mode is high.

    Every read of a memory test in that time returns the macro's held output. March C- reads both data
    backgrounds, so a test whose reads all fall there reports every macro failing. A test with only part of
    its reads there has an unknown result.
    """

    test_spans: list = field(default_factory=list)

    def _clear_state(self):
        super()._clear_state()
        self.blocked = None

    def mbist_start(self, cycle):
        super().mbist_start(cycle)
        rise = cycle - MBIST_DELAY
        first, last = rise + MARCH_FIRST_READ, rise + self.mbist_cycles
        if any(low <= first and last <= high for low, high in self.test_spans):
            self.blocked = "all"
        elif any(low <= last and rise <= high for low, high in self.test_spans):
            self.blocked = "unknown"
        else:
            self.blocked = None

    def mbist_end(self, cycle):
        running = self.mbist_active and not self.mbist_done
        super().mbist_end(cycle)
        if running and self.blocked:
            self.blocked = "unknown"

    def all_macros(self):
        return (1 << (self.layers + model.NOISE_MEMORIES)) - 1

    def read(self, cycle, address):
        value = super().read(cycle, address)
        if self.in_reset or self.blocked != "all" or not self.mbist_done:
            return value
        if address == model.MBIST_RESULT:
            return self.all_macros()
        if address == model.STATUS:
            return value | model.STATUS_MBIST_FAIL
        return value

    def unsure_bits(self, address):
        bits = super().unsure_bits(address)
        if self.blocked == "unknown" or (self.blocked == "all" and self.mbist_done_unsure):
            if address == model.MBIST_RESULT:
                bits |= self.all_macros()
            elif address == model.STATUS:
                bits |= model.STATUS_MBIST_FAIL
        return bits


class Timeline:
    """Resets, register contents and clears of the core, taken from the log lines alone."""

    def __init__(self, events):
        self.resets = sorted((event.cycle, event.fields[0]) for event in events if event.kind == "RESET")
        self.mbist_changes = sorted((event.cycle, event.fields[0]) for event in events if event.kind == "MBIST")
        self.test_spans = test_mode_spans(events)
        self.changes = defaultdict(list)
        self.writes = []
        self.lost = []
        self.restarts = []

        # Reset every register and counter
        for asserted, _ in self.resets:
            for address, value in model.RESET_VALUES.items():
                self.changes[address].append(Change(asserted, asserted, value))
            for address in model.COUNTERS:
                self.changes[address].append(Change(asserted, asserted, 0))

        # Place each write, or lose it to a reset
        for event in sorted((event for event in events if event.kind == "WRITE"), key=lambda event: event.cycle):
            address, value = event.fields
            change = self._write_effect(event.cycle, value)
            if change is None:
                self.lost.append(event)
                continue
            if address in model.WRITE_MASKS:
                change.value = value & model.WRITE_MASKS[address]
            elif address in model.COUNTERS:
                change.value = 0
            else:
                continue
            self.changes[address].append(change)
            self.writes.append((event, address, value, change))
            if address == model.CTRL and value & model.CTRL_RESTART:
                self.restarts.append((event.cycle, change))
        for changes in self.changes.values():
            changes.sort(key=lambda change: (change.low, change.high))

    def _write_effect(self, cycle, value):
        change = Change(cycle + 1, cycle + WRITE_DELAY, value)
        for asserted, release in self.resets:
            if cycle < asserted <= change.high:
                change.high = asserted - 1
            if asserted <= cycle < release:
                return None
            if release <= cycle <= release + HANDOVER_CYCLES + 1:
                change.optional = True
        return change if change.low <= change.high else None

    def values(self, address, first, last):
        """Values that a read-write register can hold at some cycle from first to last."""
        current = {model.RESET_VALUES.get(address, 0)}
        seen = set()
        for change in self.changes[address]:
            if change.high <= first:
                current = current | {change.value} if change.optional else {change.value}
            elif change.low <= last:
                seen.add(change.value)
        return current | seen

    def handover(self, cycle):
        """'zero' when a read at this cycle is lost to a reset, 'either' when the reset cuts its hand-over."""
        for asserted, release in self.resets:
            if asserted < cycle < release:
                return "zero"
            if asserted - READ_LOAD_CYCLES <= cycle <= asserted or release <= cycle <= release + HANDOVER_CYCLES + 1:
                return "either"
        return None

    def in_reset(self, cycle):
        return any(asserted <= cycle <= release for asserted, release in self.resets)

    def mbist_level(self, cycle):
        level = 0
        for when, value in self.mbist_changes:
            if when <= cycle:
                level = value
        return level


class Replay:
    def __init__(self, events, layers, slack, report):
        self.events = events
        self.layers = layers
        self.slack = slack
        self.report = report
        self.timeline = Timeline(events)
        self.chip = BlockedChip(layers=layers, auto_ready=False, test_spans=self.timeline.test_spans)
        self.judged = []
        self.probes = []
        self.optional_windows = []
        self.readies = []
        self.stops = []

    # Not-ready spans and the READY line that ends each

    def plan_readiness(self):
        readies = sorted(event.cycle for event in self.events if event.kind == "READY")
        starts = []
        for asserted, release in self.timeline.resets:
            starts.append((asserted, release))
            if self.timeline.mbist_level(release):
                starts.append((release, None))
        for cycle, change in self.timeline.restarts:
            starts.append((cycle + 1, change.high))
        level = 0
        for cycle, value in self.timeline.mbist_changes:
            if self.timeline.in_reset(cycle):
                level = value
                continue
            if value and not level:
                starts.append((cycle, None))
            elif level and not value:
                starts.append((cycle, cycle))
            level = value
        starts.sort(key=lambda start: start[0])
        for index, (start, clear) in enumerate(starts):
            self.stops.append(start)
            if clear is None:
                continue
            following = starts[index + 1][0] if index + 1 < len(starts) else None
            ready = next((cycle for cycle in readies if cycle >= clear and (following is None or cycle <= following)), None)
            if ready is None and (following is None or following > clear + model.READY_CYCLES):
                ready = clear + model.READY_CYCLES
            if ready is not None:
                self.readies.append(ready)

    # Merge cycles, waits for bank credits and full FIFOs

    def plan_arrivals(self):
        arrivals = sorted(
            (Arrival(event.fields[0], event.fields[1], event.cycle) for event in self.events if event.kind == "REC"),
            key=lambda arrival: (arrival.pins, arrival.port),
        )
        stops = sorted(self.stops)
        stop_index = 0
        last_nominal = None
        last_served = None
        banks = defaultdict(deque)
        fifos = {"A": deque(), "B": deque()}

        for arrival in arrivals:
            nominal = arrival.pins + MERGE_NOMINAL
            arrival.nominal = nominal if last_nominal is None else max(nominal, last_nominal + 1)
            last_nominal = arrival.nominal

            # Empty the queues at every stop
            while stop_index < len(stops) and stops[stop_index] <= arrival.pins:
                banks.clear()
                for fifo in fifos.values():
                    fifo.clear()
                last_served = None
                stop_index += 1

            # Fill level of the own FIFO as the record arrives
            fifo = fifos[arrival.port]
            while fifo and fifo[0] <= arrival.pins:
                fifo.popleft()
            arrival.droppable = len(fifo) >= FIFO_DEPTH - FIFO_MARGIN

            # Serve in order, at most 19 hits of one bank in any 23 cycles
            served = arrival.pins + MERGE_LATEST
            if last_served is not None:
                served = max(served, last_served + 1)
            record = model.Record.decode(arrival.value)
            hits = banks[record.layer] if record.layer < self.layers else None
            while hits is not None:
                while hits and hits[0] <= served - model.CYCLES_PER_BIN:
                    hits.popleft()
                if len(hits) < BANK_HITS:
                    break
                served = hits[-BANK_HITS] + model.CYCLES_PER_BIN
            if len(fifo) < FIFO_DEPTH:
                last_served = served
                fifo.append(served - 2)
                if hits is not None:
                    hits.append(served)
            waited = served > arrival.pins + MERGE_LATEST
            arrival.latest = served + (BANK_MARGIN if waited else 0) + self.slack
        return arrivals

    # Rule out losses by a later DROP_OVERFLOW read of 0
    def confirm_losses(self, arrivals):
        reads = sorted((event.cycle, event.fields[1]) for event in self.events
                       if event.kind == "READ" and event.fields[0] == model.DROP_OVERFLOW)
        clears = self.timeline.changes[model.DROP_OVERFLOW]
        unread = 0
        for arrival in arrivals:
            if not arrival.droppable:
                continue
            counted = arrival.pins + COUNTER_LATEST + arrival.wait
            evidence = None
            for cycle, value in reads:
                if any(arrival.pins < change.low <= cycle for change in clears):
                    break
                if cycle >= counted:
                    evidence = value
                    break
            if evidence == 0:
                arrival.droppable = False
            elif evidence is None:
                unread += 1
        if unread:
            self.report.notes.append(f"{unread} records may have met a full FIFO and no later read of DROP_OVERFLOW "
                                     "tells whether any was lost")

    # Actions in cycle order

    def schedule(self, arrivals):
        actions = []
        chip = self.chip

        for asserted, release in self.timeline.resets:
            actions.append((asserted, 0, lambda a=asserted: chip.assert_reset(a)))
            actions.append((release, 0, lambda r=release: chip.reset(r)))
            self.optional_windows.append((asserted - FLIGHT_CYCLES - CLOSE_LATE, asserted))
            if self.timeline.mbist_level(release):
                actions.append((release, 6, lambda r=release: chip.mbist_start(r)))

        for cycle, level in self.timeline.mbist_changes:
            if self.timeline.in_reset(cycle):
                continue
            if level:
                start = cycle + MBIST_DELAY
                actions.append((start, 6, lambda c=start: chip.mbist_start(c)))
                self.optional_windows.append((cycle - FLIGHT_CYCLES - CLOSE_LATE, start))
            else:
                actions.append((cycle, 1, lambda c=cycle: chip.mbist_end(c)))

        for cycle in self.readies:
            actions.append((cycle, 2, lambda c=cycle: chip.mark_ready(c)))

        # A restart write acts after the records of its cycle
        for event, address, value, change in self.timeline.writes:
            restart = address == model.CTRL and value & model.CTRL_RESTART
            actions.append((change.high, 5 if restart else 3,
                            lambda c=change.high, a=address, v=value: chip.write(c, a, v)))
            if restart:
                self.optional_windows.append((event.cycle - CLOSE_LATE, change.high))

        for arrival in arrivals:
            actions.append((arrival.nominal, 4, lambda a=arrival: self._record(a)))

        for event in self.events:
            if event.kind == "READ":
                probe = Probe(event.cycle, event.fields[0], event.fields[1])
                self.probes.append(probe)
                if probe.address in MODEL_READS:
                    before, after = MODEL_READS[probe.address]
                    for cycle in range(max(0, probe.cycle + before), probe.cycle + after + 1):
                        actions.append((cycle, 7, lambda p=probe, c=cycle: self._probe(p, c)))
            elif event.kind == "END":
                actions.append((event.cycle, 8, lambda c=event.cycle: chip.advance(c)))
                self.optional_windows.append((event.cycle - FLIGHT_CYCLES - CLOSE_LATE, event.cycle))

        # The trigger port belongs to the scan test while test_mode is high
        for low, high in self.timeline.test_spans:
            self.optional_windows.append((low - FLIGHT_CYCLES - CLOSE_LATE, high))

        return sorted(actions, key=lambda action: (action[0], action[1]))

    def steps(self):
        ends = [event.cycle for event in self.events if event.kind == "END"]
        last = max(ends, default=0)
        steps = []
        for index, (_, release) in enumerate(self.timeline.resets):
            following = self.timeline.resets[index + 1][0] if index + 1 < len(self.timeline.resets) else last
            steps += list(range(release + model.RATE_UNIT, following, model.RATE_UNIT))
        return steps

    def _probe(self, probe, cycle):
        probe.seen.append((self.chip.read(cycle, probe.address), self.chip.unsure_bits(probe.address)))

    def _record(self, arrival):
        chip = self.chip
        states = set()
        record = model.Record.decode(arrival.value)
        if chip.accepting() and chip.aligned and not chip.malformed(record):
            first = max(chip.origin_cycle, arrival.pins + MERGE_EARLIEST - (MERGE_LATEST - MERGE_NOMINAL))
            last = arrival.latest + (MERGE_NOMINAL - MERGE_EARLIEST)
            states = {chip.tag_outcome(arrival.value, first)[0], chip.tag_outcome(arrival.value, last)[0]}

        # Keep the mask of the pad, which a late or early record never reads
        chip.advance(arrival.nominal)
        mask = chip.noise_mask(record.pad_index)
        mask_enable = bool(chip.registers[model.CTRL] & model.CTRL_MASK_ENABLE)

        fate = chip.record(arrival.nominal, arrival.value, arrival.port)
        if fate.window_key is not None:
            states.add(fate.outcome if fate.outcome in ("late", "early") else "window")
            if {"late", "early"} <= states:
                states.add("window")
        self.judged.append(Judged(arrival, fate, states, mask=mask, mask_enable=mask_enable))

    def run(self):
        self.plan_readiness()
        arrivals = self.plan_arrivals()
        self.confirm_losses(arrivals)
        for _, _, action in self.schedule(arrivals):
            action()
        return self.chip


# Noise masks near each scan visit

def noise_window(judged):
    return judged.arrival.pins + MERGE_EARLIEST - 2, judged.arrival.latest + COUNTER_LATEST - MERGE_LATEST + 1


def straddles(judged, visit):
    first, last = noise_window(judged)
    return first <= visit + VISIT_MARGIN and visit - VISIT_MARGIN <= last


def counted(judged):
    return judged.fate.outcome in ("accepted", "masked")


def may_change_count(judged):
    return len(judged.states) > 1 or judged.arrival.droppable or judged.discardable


def judge_masks(replay, chip, report):
    visits = defaultdict(list)
    for scan in chip.scans:
        for word, cycle in enumerate(scan.visits):
            visits[(scan.memory, word)].append((cycle, scan))

    by_pad = defaultdict(list)
    for judged in replay.judged:
        if "window" in judged.states:
            by_pad[judged.fate.pad].append(judged)
            judged.masks = {judged.mask}

    clears = sorted([release for _, release in replay.timeline.resets] +
                    [cycle for cycle, level in replay.timeline.mbist_changes if not level])
    groups = []

    for pad, hits in by_pad.items():
        pad_visits = visits.get((model.noise_memory(pad), model.noise_word(pad)), [])
        unsure_after = set()

        for index, (visit, scan) in enumerate(pad_visits):
            count, before, after = scan.pads.get(pad, (0, False, False))
            previous = pad_visits[index - 1][0] if index else None
            following = pad_visits[index + 1][0] if index + 1 < len(pad_visits) else None
            cleared = max((clear for clear in clears if clear < visit), default=None)
            if previous is not None and cleared is not None and previous < cleared:
                previous = None
            start = previous if previous is not None else cleared

            # Range of the count that the visit judged
            minus = plus = 0
            for judged in hits:
                when = judged.fate.cycle
                inside = (start is None or when > start) and when < visit
                near = straddles(judged, visit) or (previous is not None and straddles(judged, previous))
                if counted(judged) and inside and (near or may_change_count(judged)):
                    minus += 1
                elif not counted(judged) and inside:
                    plus += 1
                elif counted(judged) and near and not inside:
                    plus += 1
            if count - minus <= scan.limit < count + plus:
                unsure_after.add(visit)

            # Mask seen by hits around the visit
            before_options = {before}
            if previous is not None and previous in unsure_after:
                before_options = {False, True}
            after_options = {False, True} if visit in unsure_after else {after}
            for judged in hits:
                if straddles(judged, visit):
                    judged.masks |= before_options | after_options

            # Hits of a period whose mask is unsure move together
            if visit in unsure_after:
                end = following
                for clear in clears:
                    if clear > visit and (end is None or clear < end):
                        end = clear
                members = []
                for judged in hits:
                    when = judged.fate.cycle
                    if when <= visit or (end is not None and when >= end):
                        continue
                    if straddles(judged, visit) or (following is not None and straddles(judged, following)):
                        continue
                    enables = mask_enables(replay, judged)
                    if len(judged.states) == 1 and not judged.arrival.droppable and enables == {True}:
                        members.append(judged)
                        judged.grouped = True
                    else:
                        judged.masks |= {False, True}
                if members:
                    groups.append(members)

    for scan in chip.scans:
        if scan.end is not None and scan.end + VISIT_MARGIN >= scan.step + model.RATE_UNIT:
            report.notes.append(f"the noise scan of memory {scan.memory} from cycle {scan.step} may still run at the next step, "
                                "so the next scan may be skipped, which the checker does not follow")
    for scan in chip.scans:
        last = scan.end if scan.end is not None else scan.step + model.RATE_UNIT
        if len(replay.timeline.values(model.NOISE_LIMIT, scan.step, last)) > 1:
            report.notes.append(f"NOISE_LIMIT changes during the noise scan from cycle {scan.step}, which the checker takes at its step")
    for step in replay.steps():
        scan_enables = {value & model.CTRL_SCAN_ENABLE for value in replay.timeline.values(model.CTRL, step - 1, step + 1)}
        if len(replay.timeline.values(model.RATE_PERIOD, step - 1, step + 1)) > 1 or len(scan_enables) > 1:
            report.notes.append(f"RATE_PERIOD or CTRL.scan_en changes at the rate period step of cycle {step}, "
                                "which the checker takes as written 12 cycles after the frame")
    for memory, cycle in chip.skipped_scans:
        report.notes.append(f"the model skipped the scan of memory {memory} at cycle {cycle}, because the previous one was still running")
    return groups


def mask_enables(replay, judged):
    first, last = noise_window(judged)
    return {bool(value & model.CTRL_MASK_ENABLE) for value in replay.timeline.values(model.CTRL, first, last)}


# Outcome options of every record

def judge_records(replay, chip, report):
    restarts = [cycle for cycle, _ in replay.timeline.restarts]
    rises = [cycle for cycle, level in replay.timeline.mbist_changes if level]

    # Records in flight at a restart or as the memory test starts
    for judged in replay.judged:
        pins = judged.arrival.pins
        if judged.fate.outcome != "discarded":
            judged.discardable = (
                any(cycle - RESTART_MARGIN + 1 <= pins <= cycle + WRITE_DELAY - MERGE_NOMINAL for cycle in restarts)
                or any(cycle - MBIST_MARGIN <= pins <= cycle for cycle in rises)
            )

    groups = judge_masks(replay, chip, report)
    near_ready = 0

    for judged in replay.judged:
        fate = judged.fate
        pins = judged.arrival.pins
        nominal = (fate.outcome, fate.key)
        options = {nominal}
        if fate.outcome == "discarded":
            if any(ready - READY_MARGIN <= pins < ready for ready in replay.readies):
                near_ready += 1
        elif fate.outcome != "malformed":
            enables = mask_enables(replay, judged) | {judged.mask_enable}
            masks = judged.masks or {judged.mask}
            for state in judged.states:
                if state != "window":
                    options.add((state, None))
                elif judged.grouped:
                    continue
                else:
                    for mask in masks:
                        for enable in enables:
                            options.add(("masked", None) if mask and enable else ("accepted", fate.window_key))

        if judged.discardable:
            options.add(("discarded", None))
        if judged.arrival.droppable and fate.outcome != "discarded":
            options.add(("overflow", None))
        judged.options = options

    if near_ready:
        report.notes.append(f"{near_ready} records arrived within {READY_MARGIN} cycles before a READY line and are taken as discarded")
    return groups


def word_items(replay):
    items = []
    for judged in replay.judged:
        fate = judged.fate
        deltas = []
        for outcome, key in judged.options:
            delta = defaultdict(int)
            if fate.key is not None:
                delta[fate.key] -= 1
            if key is not None:
                delta[key] += 1
            delta = {k: v for k, v in delta.items() if v}
            if delta not in deltas:
                deltas.append(delta)
        if len(deltas) > 1:
            if {} not in deltas:
                deltas.insert(0, {})
            bins = [key[1] for delta in deltas for key in delta]
            items.append(Item(fate.epoch, min(bins), deltas, judged.arrival.droppable))
    return items


def group_items(groups):
    items = []
    for members in groups:
        flip = defaultdict(int)
        for judged in members:
            fate = judged.fate
            if fate.outcome == "accepted":
                flip[fate.key] -= 1
            else:
                flip[fate.window_key] += 1
        flip = {k: v for k, v in flip.items() if v}
        if flip:
            items.append(Item(members[0].fate.epoch, min(key[1] for key in flip), [{}, flip], True))
    return items


# Trigger words

def is_optional(close, windows):
    return any(low < close.cycle <= high for low, high in windows)


def parameter_options(close, timeline):
    first = close.cycle - CLOSE_EARLY
    last = close.cycle + CLOSE_LATE + PARAMETER_WINDOW
    weights = {model.weights_from_register(value) for value in timeline.values(model.WEIGHTS, first, last)}
    thresholds = timeline.values(model.SHOWER_THRESHOLD, first, last)
    return [(w, t) for w in weights for t in thresholds]


def branch(candidates, item):
    grown = []
    for candidate in candidates:
        for delta in item.options:
            merged = dict(candidate)
            for key, value in delta.items():
                merged[key] = merged.get(key, 0) + value
            grown.append({k: v for k, v in merged.items() if v})
    return unique(grown)


def unique(candidates):
    seen = {}
    for candidate in candidates:
        seen.setdefault(frozenset(candidate.items()), candidate)
    return list(seen.values())


def in_window(close, key):
    return close.bin - close.length < key[1] <= close.bin


def shower_bits(word):
    return (word >> 19) & 0xF


def add_range(ranges, item):
    for key in {key for delta in item.options for key in delta}:
        changes = [delta.get(key, 0) for delta in item.options]
        ranges[key] = (ranges[key][0] + max(0, -min(changes)), ranges[key][1] + max(0, max(changes)))


def readings(close, candidate, ranges, options):
    """Words that a candidate allows, each as a (smallest, largest) pair of possible records."""
    counts = dict(close.counts)
    for key, delta in candidate.items():
        if in_window(close, key):
            counts[key] = counts.get(key, 0) + delta
    fewest = dict(counts)
    for key, (less, more) in ranges.items():
        if in_window(close, key):
            fewest[key] = max(0, fewest.get(key, 0) - less)
            counts[key] = counts.get(key, 0) + more
    pairs = set()
    for weights, threshold in options:
        most = model.trigger_word(close.bin, counts, close.length, weights, threshold, close.layers)[0]
        least = model.trigger_word(close.bin, fewest, close.length, weights, threshold, close.layers)[0]
        pairs.add((least, most))
    return pairs


def matches(observed, pair):
    least, most = pair
    if least == most:
        return observed == most
    if (observed >> 16) & 0x87 != (most >> 16) & 0x87:
        return False
    if shower_bits(least) == shower_bits(most) and shower_bits(observed) != shower_bits(most):
        return False
    return (least & 0xFFFF) <= (observed & 0xFFFF) <= (most & 0xFFFF)


def check_words(replay, chip, items, bench_words, report):
    candidates = [{}]
    ranges = defaultdict(lambda: (0, 0))
    epoch = None
    waiting = sorted(items, key=lambda item: item.bin)
    index = 0

    for close in chip.closes:

        # Start each alignment afresh
        if close.epoch != epoch:
            epoch = close.epoch
            candidates = [{}]
            ranges.clear()

        # Branch on records that may have gone either way, or widen the count ranges when that grows too far
        for item in waiting:
            if item.epoch == close.epoch and item.bin <= close.bin and not item.taken:
                item.taken = True
                if item.ranged or len(candidates) * len(item.options) > CANDIDATE_LIMIT:
                    add_range(ranges, item)
                else:
                    candidates = branch(candidates, item)

        # Pair the close with a bench word
        word = bench_words[index] if index < len(bench_words) else None
        optional = is_optional(close, replay.optional_windows)
        earliest = close.cycle - CLOSE_EARLY - 1
        latest = close.cycle + CLOSE_LATE + LATENCY_LIMIT + WORD_SLACK
        in_time = word is not None and earliest <= word.cycle <= latest
        if optional and not (in_time and (word.fields[0] >> 16) & 0x7 == close.bin & 0x7):
            report.optional_skipped += 1
            continue
        if not in_time:
            report.problems.append(f"bin {close.tag:#04x} closed at cycle {close.cycle}: no trigger word, expected {close.word:06x}")
            continue
        index += 1

        # Compare with every reading
        options = parameter_options(close, replay.timeline)
        pairs = [readings(close, candidate, ranges, options) for candidate in candidates]
        everything = set().union(*pairs)
        report.words_checked += 1
        if len(everything) > 1:
            report.ambiguous_words += 1
        if any(least != most for least, most in everything):
            report.ranged_words += 1
        latency = word.cycle - close.cycle
        report.worst_latency = latency if report.worst_latency is None else max(report.worst_latency, latency)
        observed = word.fields[0]
        kept = [candidate for candidate, found in zip(candidates, pairs) if any(matches(observed, pair) for pair in found)]
        if kept:
            candidates = kept
        else:
            expected = " or ".join(
                f"{least:06x}" if least == most else f"{least:06x} to {most:06x}" for least, most in sorted(everything)
            )
            report.problems.append(
                f"bin {close.tag:#04x} closed at cycle {close.cycle}: word {observed:06x} at cycle {word.cycle}, expected {expected}"
            )

        # Forget bins that left the window
        oldest = close.bin - close.length + 1
        candidates = unique([{k: v for k, v in c.items() if k[1] > oldest} for c in candidates])
        for key in [key for key in ranges if key[1] <= oldest]:
            del ranges[key]

    for word in bench_words[index:]:
        report.problems.append(f"cycle {word.cycle}: unexpected trigger word {word.fields[0]:06x}")


# Register reads

def counter_increments(replay, groups):
    increments = defaultdict(list)
    for judged in replay.judged:
        arrival = judged.arrival
        low = arrival.pins + MERGE_EARLIEST
        high = arrival.pins + COUNTER_LATEST + arrival.wait

        # A reset clears every count still in flight
        for asserted, _ in replay.timeline.resets:
            if low < asserted <= high:
                high = asserted - 1
        counters = {model.OUTCOME_COUNTER.get(outcome) for outcome, _ in judged.options}
        if judged.grouped:
            counters |= {model.RECORDS, model.DROP_MASKED}
        sure = len(counters) == 1 and None not in counters
        for address in counters - {None}:
            increments[address].append(Increment(low, high, sure))
    return increments


def counter_range(timeline, address, cycle, increments):
    first, last = cycle, cycle + READ_WINDOW
    clears = timeline.changes[address]
    sure_before = [change for change in clears if change.high <= first and not change.optional]
    maybe = [change for change in clears if change.low <= last and (change.optional or change.high > first)]
    earliest_clear = max((change.low for change in sure_before), default=None)
    if any(change.high > first for change in maybe):
        latest_clear = None
    else:
        latest_clear = max((change.high for change in sure_before + maybe), default=-1)

    smallest = 0
    if latest_clear is not None:
        smallest = sum(1 for item in increments if item.sure and item.low > latest_clear and item.high <= first)
    largest = sum(1 for item in increments if (earliest_clear is None or item.high > earliest_clear) and item.low <= last)
    if address != model.RECORDS:
        smallest = min(smallest, model.COUNTER_LIMIT)
        largest = min(largest, model.COUNTER_LIMIT)
    return smallest, largest


def check_reads(replay, increments, report):
    timeline = replay.timeline
    for probe in replay.probes:
        report.reads_checked += 1
        handover = timeline.handover(probe.cycle)
        if handover == "zero":
            good = probe.value == 0
            expected = "0000, a read lost to the reset"
        elif probe.address in model.COUNTERS:
            smallest, largest = counter_range(timeline, probe.address, probe.cycle, increments[probe.address])
            if probe.address == model.RECORDS and largest - smallest < 0x10000:
                good = (probe.value - smallest) % 0x10000 <= largest - smallest
            else:
                good = smallest <= probe.value <= largest
            expected = f"{smallest} to {largest}"
        elif probe.address in model.WRITE_MASKS:
            values = timeline.values(probe.address, probe.cycle, probe.cycle + READ_WINDOW)
            good = probe.value in values
            expected = " or ".join(f"{value:04x}" for value in sorted(values))
        elif probe.address in MODEL_READS:
            if not probe.seen:
                report.problems.append(f"read of {probe.address:#04x} at cycle {probe.cycle}: not replayed")
                continue
            good = any((probe.value & ~unsure) == (value & ~unsure) for value, unsure in probe.seen)
            values = sorted({(value, unsure) for value, unsure in probe.seen})
            expected = " or ".join(f"{value:04x}" + (f" (mask {unsure:04x} not compared)" if unsure else "") for value, unsure in values)
        else:
            good = probe.value == 0
            expected = "0000"
        if handover == "either" and probe.value == 0:
            good = True
        if not good:
            report.problems.append(f"read of {probe.address:#04x} at cycle {probe.cycle}: {probe.value:04x}, expected {expected}")


def check(lines, layers=8, slack=0):
    report = Report()
    events, report.problems = parse_log(lines)

    # Receive, SPI and transmit pins serve the scan test while test_mode is high
    spans = test_mode_spans(events)
    held = {id(event) for event in events if event.kind in TEST_MODE_KINDS and in_spans(event.cycle, spans)}
    if held:
        events = [event for event in events if id(event) not in held]
        report.notes.append(f"{len(held)} record, frame or word lines while test_mode is high are not judged")
    if not any(event.kind == "RESET" for event in events):
        report.problems.append("log has no RESET line")
    if not any(event.kind == "END" for event in events):
        report.problems.append("log has no END line")

    replay = Replay(events, layers, slack, report)
    chip = replay.run()
    groups = judge_records(replay, chip, report)
    items = word_items(replay) + group_items(groups)

    report.records = len(replay.judged)
    report.ambiguous_records = sum(1 for judged in replay.judged if len(judged.options) > 1 or judged.grouped)
    report.droppable_records = sum(1 for judged in replay.judged if judged.arrival.droppable)
    if report.droppable_records:
        report.notes.append(f"{report.droppable_records} records may have met a full FIFO, so the words that they "
                            "reach are checked against a range of the tower sum")
    for event in replay.timeline.lost:
        report.notes.append(f"the write of {event.fields[0]:#04x} at cycle {event.cycle} is lost to a reset")

    bench_words = sorted((event for event in events if event.kind == "WORD"), key=lambda event: event.cycle)
    check_words(replay, chip, items, bench_words, report)
    check_reads(replay, counter_increments(replay, groups), report)
    return report


def main():
    parser = argparse.ArgumentParser(description="Compare a bench log with the Butterwort-HDT reference model.")
    parser.add_argument("log", type=Path)
    parser.add_argument("--layers", type=int, default=8)
    parser.add_argument("--slack", type=int, default=0, help="extra cycles that a record may wait in the merge")
    arguments = parser.parse_args()

    print(f"check_bench_log: reading {arguments.log}", flush=True)
    try:
        lines = arguments.log.read_text().splitlines()
    except OSError as error:
        print(f"CHECK FAIL: {error}")
        return 1

    report = check(lines, arguments.layers, arguments.slack)
    for problem in report.problems:
        print(f"MISMATCH {problem}")
    for note in report.notes:
        print(f"note: {note}")
    latency = "none" if report.worst_latency is None else f"{report.worst_latency} cycles"
    print(f"records {report.records} ({report.ambiguous_records} with more than one outcome, "
          f"{report.droppable_records} at a possibly full FIFO), "
          f"words {report.words_checked} ({report.ambiguous_words} with more than one reading, "
          f"{report.ranged_words} against a range, "
          f"{report.optional_skipped} optional not sent), reads {report.reads_checked}, "
          f"worst word delay after the nominal close {latency}")
    print("CHECK PASS" if report.passed else f"CHECK FAIL: {len(report.problems)} mismatches")
    return 0 if report.passed else 1


if __name__ == "__main__":
    sys.exit(main())
