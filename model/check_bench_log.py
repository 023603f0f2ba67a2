#!/usr/bin/env python3
# Bench log checker

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import butterwort_model as model  # noqa: E402

CROSSING_CYCLES = 3
CROSSING_SPREAD = 2
WRITE_DELAY = 12
READ_WINDOW = 10
MBIST_DELAY = 2
LATENCY_LIMIT = 32
WORD_SLACK = 8
CANDIDATE_LIMIT = 4096

FIELD_COUNTS = {"RESET": 2, "READY": 1, "REC": 3, "WRITE": 3, "READ": 3, "MBIST": 2, "WORD": 2, "END": 1}

JUDGED = ("late", "early", "masked", "accepted")


@dataclass
class Event:
    kind: str
    cycle: int
    fields: list
    line: int


@dataclass
class Ambiguous:
    cycle: int
    epoch: int
    options: list
    nominal: tuple
    bin: int
    taken: bool = False


@dataclass
class Probe:
    cycle: int
    address: int
    value: int
    low: int = None
    high: int = None


@dataclass
class Report:
    problems: list = field(default_factory=list)
    notes: list = field(default_factory=list)
    records: int = 0
    ambiguous_records: int = 0
    words_checked: int = 0
    ambiguous_words: int = 0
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
            if kind == "RESET":
                values = [int(parts[2])]
            elif kind == "REC":
                if parts[2] not in ("A", "B"):
                    raise ValueError(parts[2])
                values = [parts[2], int(parts[3], 16)]
            elif kind in ("WRITE", "READ"):
                values = [int(parts[2], 16), int(parts[3], 16)]
            elif kind == "MBIST":
                values = [int(parts[2])]
            elif kind == "WORD":
                values = [int(parts[2], 16)]
            else:
                values = []
        except ValueError:
            problems.append(f"line {number}: unreadable field: {text.strip()}")
            continue
        events.append(Event(kind, cycle, values, number))
    return events, problems


def merge_cycles(records):
    """Nominal cycle at which each record reaches the merge, one record per cycle."""
    last = None
    cycles = {}
    for event in sorted(records, key=lambda event: (event.cycle, event.fields[0])):
        arrival = event.cycle + CROSSING_CYCLES
        cycle = arrival if last is None else max(arrival, last + 1)
        cycles[id(event)] = cycle
        last = cycle
    return cycles


class Replay:
    def __init__(self, events, layers, slack):
        self.events = events
        self.layers = layers
        self.slack = slack
        self.chip = model.Chip(layers=layers)
        self.ambiguous = []
        self.probes = []
        self.optional_windows = []
        self.parameter_changes = []
        self.clear_windows = []

    def schedule(self):
        actions = []
        records = [event for event in self.events if event.kind == "REC"]
        merged = merge_cycles(records)
        registers = dict(model.RESET_VALUES)

        for event in self.events:
            if event.kind == "RESET":
                release = event.fields[0]
                actions.append((event.cycle, 0, lambda a=event.cycle: self.chip.assert_reset(a)))
                actions.append((release, 1, lambda r=release: self.chip.reset(r)))
                self.optional_windows.append((event.cycle - LATENCY_LIMIT - CROSSING_SPREAD, release))
                registers = dict(model.RESET_VALUES)
            elif event.kind == "MBIST":
                cycle = event.cycle + MBIST_DELAY
                if event.fields[0]:
                    actions.append((cycle, 2, lambda c=cycle: self.chip.mbist_start(c)))
                    self.optional_windows.append((cycle - LATENCY_LIMIT - CROSSING_SPREAD, cycle))
                else:
                    actions.append((cycle, 2, lambda c=cycle: self.chip.mbist_end(c)))
            elif event.kind == "READY":
                actions.append((event.cycle, 3, lambda c=event.cycle: self.chip.mark_ready(c)))
            elif event.kind == "WRITE":
                address, value = event.fields
                cycle = event.cycle + WRITE_DELAY
                actions.append((cycle, 4, lambda c=cycle, a=address, v=value: self.chip.write(c, a, v)))
                window = (event.cycle, cycle)
                if address == model.CTRL and value & model.CTRL_RESTART:
                    self.optional_windows.append(window)
                if address in (model.WEIGHTS, model.SHOWER_THRESHOLD):
                    old = registers[address]
                    new = value & model.WRITE_MASKS[address]
                    self.parameter_changes.append((window, address, old, new))
                if address in model.COUNTERS:
                    self.clear_windows.append((window, address))
                if address in model.WRITE_MASKS:
                    registers[address] = value & model.WRITE_MASKS[address]
            elif event.kind == "REC":
                cycle = merged[id(event)]
                port, value = event.fields
                actions.append((cycle, 5, lambda c=cycle, p=port, v=value: self._record(c, p, v)))
            elif event.kind == "READ":
                address, value = event.fields
                probe = Probe(event.cycle, address, value)
                self.probes.append(probe)
                late = event.cycle + READ_WINDOW + CROSSING_SPREAD + self.slack
                actions.append((event.cycle, 6, lambda p=probe: self._probe(p, "low")))
                actions.append((late, 6, lambda p=probe, c=late: self._probe(p, "high", c)))
            elif event.kind == "END":
                actions.append((event.cycle, 7, lambda c=event.cycle: self.chip.advance(c)))
                self.optional_windows.append((event.cycle - LATENCY_LIMIT - CROSSING_SPREAD, event.cycle))
        return sorted(actions, key=lambda action: (action[0], action[1]))

    def _probe(self, probe, side, cycle=None):
        value = self.chip.read(cycle if cycle is not None else probe.cycle, probe.address)
        setattr(probe, side, value)

    def _record(self, cycle, port, value):
        earliest = self.chip.outcome_at(value, cycle - CROSSING_SPREAD)
        latest = self.chip.outcome_at(value, cycle + CROSSING_SPREAD + self.slack)
        fate = self.chip.record(cycle, value, port)
        nominal = (fate.outcome, fate.key)
        options = [nominal]
        for option in (earliest, latest):
            if option[0] in JUDGED and fate.outcome in JUDGED and option not in options:
                options.append(option)
        if len(options) > 1:
            bins = [key[1] for _, key in options if key is not None]
            self.ambiguous.append(Ambiguous(cycle, fate.epoch, options, nominal, min(bins) if bins else None))

    def run(self):
        for _, _, action in self.schedule():
            action()
        return self.chip


def is_optional(close, windows):
    return any(low < close.cycle <= high for low, high in windows)


def parameter_options(close, changes):
    options = {(close.weights, close.threshold)}
    for (low, high), address, old, new in changes:
        if not low < close.cycle <= high:
            continue
        for weights, threshold in list(options):
            if address == model.WEIGHTS:
                options.add((model.weights_from_register(new), threshold))
                options.add((model.weights_from_register(old), threshold))
            else:
                options.add((weights, new))
                options.add((weights, old))
    return options


def branch(candidates, ambiguous):
    nominal_outcome, nominal_key = ambiguous.nominal
    grown = []
    for candidate in candidates:
        for outcome, key in ambiguous.options:
            delta = dict(candidate)
            if nominal_key is not None:
                delta[nominal_key] = delta.get(nominal_key, 0) - 1
            if key is not None:
                delta[key] = delta.get(key, 0) + 1
            grown.append({k: v for k, v in delta.items() if v})
    return unique(grown)


def unique(candidates):
    seen = {}
    for candidate in candidates:
        seen.setdefault(frozenset(candidate.items()), candidate)
    return list(seen.values())


def predicted_words(close, candidate, options, layers):
    counts = dict(close.counts)
    for key, delta in candidate.items():
        if close.bin - close.length < key[1] <= close.bin:
            counts[key] = counts.get(key, 0) + delta
    return {model.trigger_word(close.bin, counts, close.length, weights, threshold, layers)[0]
            for weights, threshold in options}


def check_words(replay, chip, bench_words, report):
    candidates = [{}]
    epoch = None
    waiting = sorted((item for item in replay.ambiguous if item.bin is not None), key=lambda item: item.cycle)
    index = 0

    for close in chip.closes:

        # Start each alignment afresh
        if close.epoch != epoch:
            epoch = close.epoch
            candidates = [{}]

        # Branch on records near a boundary
        for item in waiting:
            if item.epoch == close.epoch and item.bin <= close.bin and not item.taken:
                item.taken = True
                candidates = branch(candidates, item)
        if len(candidates) > CANDIDATE_LIMIT:
            report.problems.append(f"bin {close.tag:#04x}: more than {CANDIDATE_LIMIT} readings of the records near its close")
            candidates = candidates[:1]

        # Pair the close with a bench word
        word = bench_words[index] if index < len(bench_words) else None
        optional = is_optional(close, replay.optional_windows)
        in_time = word is not None and close.cycle - CROSSING_SPREAD <= word.cycle <= close.cycle + LATENCY_LIMIT + WORD_SLACK
        if optional and not (in_time and (word.fields[0] >> 16) & 0x7 == close.bin & 0x7):
            report.optional_skipped += 1
            continue
        if not in_time:
            report.problems.append(f"bin {close.tag:#04x} closed at cycle {close.cycle}: no trigger word, expected {close.word:06x}")
            continue
        index += 1

        # Compare with every reading
        options = parameter_options(close, replay.parameter_changes)
        readings = [predicted_words(close, candidate, options, chip.layers) for candidate in candidates]
        everything = set().union(*readings)
        report.words_checked += 1
        if len(everything) > 1:
            report.ambiguous_words += 1
        latency = word.cycle - close.cycle
        report.worst_latency = latency if report.worst_latency is None else max(report.worst_latency, latency)
        observed = word.fields[0]
        if observed in everything:
            candidates = [c for c, words in zip(candidates, readings) if observed in words]
        else:
            expected = " or ".join(f"{value:06x}" for value in sorted(everything))
            report.problems.append(
                f"bin {close.tag:#04x} closed at cycle {close.cycle}: word {observed:06x} at cycle {word.cycle}, expected {expected}"
            )

        # Forget bins that left the window
        oldest = close.bin - close.length + 1
        candidates = unique([{k: v for k, v in c.items() if k[1] > oldest} for c in candidates])

    for word in bench_words[index:]:
        report.problems.append(f"cycle {word.cycle}: unexpected trigger word {word.fields[0]:06x}")


def check_reads(replay, report):
    for probe in replay.probes:
        report.reads_checked += 1
        low, high = probe.low, probe.high
        if low is None or high is None:
            report.problems.append(f"read of {probe.address:#04x} at cycle {probe.cycle}: not replayed")
            continue
        if probe.address in model.COUNTERS:
            near = sum(1 for item in replay.ambiguous if item.cycle <= probe.cycle + READ_WINDOW + CROSSING_SPREAD + replay.slack)
            cleared = any(
                window[0] <= probe.cycle + READ_WINDOW and window[1] >= probe.cycle - WRITE_DELAY and address == probe.address
                for window, address in replay.clear_windows
            )
            smallest = 0 if cleared else min(low, high) - near
            largest = max(low, high) + near
            good = smallest <= probe.value <= largest
            expected = f"{smallest} to {largest}"
        elif probe.address == model.STATUS:
            mask = ~model.STATUS_TX_BUSY & 0xFFFF
            good = probe.value & mask in (low & mask, high & mask)
            expected = f"{low & mask:04x} or {high & mask:04x} (tx_busy not compared)"
        else:
            good = probe.value in (low, high)
            expected = f"{low:04x}" if low == high else f"{low:04x} or {high:04x}"
        if not good:
            report.problems.append(
                f"read of {probe.address:#04x} at cycle {probe.cycle}: {probe.value:04x}, expected {expected}"
            )


def check(lines, layers=8, slack=0):
    report = Report()
    events, report.problems = parse_log(lines)
    if not any(event.kind == "RESET" for event in events):
        report.problems.append("log has no RESET line")
    if not any(event.kind == "END" for event in events):
        report.problems.append("log has no END line")

    replay = Replay(events, layers, slack)
    chip = replay.run()
    report.records = sum(1 for event in events if event.kind == "REC")
    report.ambiguous_records = len(replay.ambiguous)

    bench_words = sorted((event for event in events if event.kind == "WORD"), key=lambda event: event.cycle)
    check_words(replay, chip, bench_words, report)
    check_reads(replay, report)

    if replay.slack == 0 and any(event.kind == "READ" and event.fields[0] == model.DROP_OVERFLOW and event.fields[1] for event in events):
        report.notes.append("DROP_OVERFLOW is not predicted by the model, so a sender that ignored tx_busy is not checked")
    return report


def main():
    parser = argparse.ArgumentParser(description="Compare a bench log with the Butterwort-HDT reference model.")
    parser.add_argument("log", type=Path)
    parser.add_argument("--layers", type=int, default=8)
    parser.add_argument("--slack", type=int, default=0, help="extra merge cycles a record may wait behind a full bank queue")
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
    print(f"records {report.records} ({report.ambiguous_records} near a boundary), "
          f"words {report.words_checked} ({report.ambiguous_words} with more than one reading, "
          f"{report.optional_skipped} optional not sent), reads {report.reads_checked}, "
          f"worst word delay after the nominal close {latency}")
    print("CHECK PASS" if report.passed else f"CHECK FAIL: {len(report.problems)} mismatches")
    return 0 if report.passed else 1


if __name__ == "__main__":
    sys.exit(main())
