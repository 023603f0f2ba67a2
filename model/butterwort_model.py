# Butterwort-HDT reference model

from dataclasses import dataclass, field

CYCLES_PER_BIN = 23
COUNT_LIMIT = 1023
TOWER_LIMIT = 65535
COUNTER_LIMIT = 65535
NOISE_COUNT_LIMIT = 32767
PADS = 2048
NOISE_MEMORIES = 2
NOISE_WORDS = 512
PADS_PER_MEMORY = PADS // NOISE_MEMORIES
RATE_UNIT = 1024
READY_CYCLES = 600
CLEAR_CYCLES = 512
MBIST_CYCLES = 5200
CHIP_ID = 0xB7D1

ID = 0x00
CTRL = 0x01
WINDOW = 0x02
WEIGHTS = 0x03
SHOWER_THRESHOLD = 0x04
NOISE_LIMIT = 0x05
RATE_PERIOD = 0x06
RECORDS = 0x08
DROP_LATE = 0x09
DROP_EARLY = 0x0A
DROP_MALFORMED = 0x0B
DROP_MASKED = 0x0C
DROP_OVERFLOW = 0x0D
STATUS = 0x10
MBIST_RESULT = 0x11
BIN = 0x12

RESET_VALUES = {
    CTRL: 0x0006,
    WINDOW: 0x0223,
    WEIGHTS: 0x0321,
    SHOWER_THRESHOLD: 0x0010,
    NOISE_LIMIT: 0x03E8,
    RATE_PERIOD: 0x0064,
}

# Bits outside the named fields read 0, and the restart bit is never stored.
WRITE_MASKS = {
    CTRL: 0x0006,
    WINDOW: 0x07F7,
    WEIGHTS: 0x0FFF,
    SHOWER_THRESHOLD: 0xFFFF,
    NOISE_LIMIT: 0x7FFF,
    RATE_PERIOD: 0xFFFF,
}

COUNTERS = (RECORDS, DROP_LATE, DROP_EARLY, DROP_MALFORMED, DROP_MASKED, DROP_OVERFLOW)

CTRL_RESTART = 0x1
CTRL_SCAN_ENABLE = 0x2
CTRL_MASK_ENABLE = 0x4

STATUS_READY = 0x01
STATUS_ALIGNED = 0x02
STATUS_MBIST_DONE = 0x04
STATUS_MBIST_FAIL = 0x08
STATUS_TX_BUSY = 0x10

OUTCOME_COUNTER = {
    "accepted": RECORDS,
    "late": DROP_LATE,
    "early": DROP_EARLY,
    "malformed": DROP_MALFORMED,
    "masked": DROP_MASKED,
    "overflow": DROP_OVERFLOW,
}


@dataclass(frozen=True)
class Record:
    layer: int
    chip: int
    pad: int
    threshold: int
    tag: int
    reserved: int

    @classmethod
    def decode(cls, value):
        return cls(
            layer=(value >> 29) & 0x7,
            chip=(value >> 27) & 0x3,
            pad=(value >> 21) & 0x3F,
            threshold=(value >> 19) & 0x3,
            tag=(value >> 8) & 0xFF,
            reserved=((value >> 16) & 0x7) | (value & 0xFF),
        )

    @property
    def pad_index(self):
        return (self.layer << 8) | (self.chip << 6) | self.pad

    @property
    def half_layer(self):
        return (self.layer << 1) | (self.chip >> 1)


def encode_record(layer, chip, pad, threshold, tag):
    return (layer << 29) | (chip << 27) | (pad << 21) | (threshold << 19) | ((tag & 0xFF) << 8)


def noise_memory(pad_index):
    return pad_index >> 10


def noise_word(pad_index):
    return (pad_index >> 1) & (NOISE_WORDS - 1)


@dataclass(frozen=True)
class WindowSetting:
    length: int
    latency: int
    ahead: int

    @classmethod
    def from_register(cls, value):
        return cls(
            length=(value & 0x7) + 1,
            latency=max(1, (value >> 4) & 0xF),
            ahead=(value >> 8) & 0x7,
        )


def signed_bin_difference(tag, current):
    return ((tag - current + 128) & 0xFF) - 128


def weights_from_register(value):
    return (value & 0xF, (value >> 4) & 0xF, (value >> 8) & 0xF)


def window_sums(counts, closing_bin, length, halves):
    sums = [[0, 0, 0] for _ in range(halves)]
    for (half, bin_number, threshold), count in counts.items():
        if closing_bin - length < bin_number <= closing_bin and half < halves:
            sums[half][threshold - 1] += min(count, COUNT_LIMIT)
    return sums


def trigger_word(closing_bin, counts, length, weights, threshold, layers):
    """Returns the 24-bit word and the layer sums behind it."""
    sums = window_sums(counts, closing_bin, length, 2 * layers)

    # Weight the half-layers
    energy = [sum(w * s for w, s in zip(weights, half)) for half in sums]
    layer_sums = [energy[2 * layer] + energy[2 * layer + 1] for layer in range(layers)]
    tower = min(sum(layer_sums), TOWER_LIMIT)

    # Search the shower start
    found = 0
    start_layer = 0
    for layer in range(layers - 1):
        if layer_sums[layer] > threshold and layer_sums[layer + 1] > threshold:
            found = 1
            start_layer = layer
            break

    word = (1 << 23) | (found << 22) | (start_layer << 19) | ((closing_bin & 0x7) << 16) | tower
    return word, layer_sums


@dataclass
class Close:
    cycle: int
    bin: int
    epoch: int
    length: int
    weights: tuple
    threshold: int
    layers: int
    counts: dict
    word: int
    layer_sums: list

    @property
    def tag(self):
        return self.bin & 0xFF


@dataclass
class Fate:
    cycle: int
    port: str
    value: int
    outcome: str
    epoch: int
    key: tuple = None
    pad: int = None
    window_key: tuple = None
    mask: bool = False
    mask_enable: bool = False


@dataclass
class Scan:
    """One pass of the noise scan over one memory, with the pads it changed or cleared."""
    memory: int
    step: int
    limit: int
    visits: list = field(default_factory=list)
    pads: dict = field(default_factory=dict)
    end: int = None
    aborted: bool = False


@dataclass
class NoiseMemory:
    count: list = field(default_factory=lambda: [0] * PADS_PER_MEMORY)
    mask: list = field(default_factory=lambda: [False] * PADS_PER_MEMORY)
    took_hit: bool = False
    scan: Scan = None
    cursor: int = 0


@dataclass
class Chip:
    layers: int = 8
    ready_cycles: int = READY_CYCLES
    clear_cycles: int = CLEAR_CYCLES
    mbist_cycles: int = MBIST_CYCLES
    auto_ready: bool = True
    closes: list = field(default_factory=list)
    fates: list = field(default_factory=list)
    scans: list = field(default_factory=list)
    skipped_scans: list = field(default_factory=list)

    def __post_init__(self):
        self.now = 0
        self.epoch = 0
        self.in_reset = False
        self.ready = False
        self.ready_at = None
        self.next_step = None
        self.mbist_done_at = None
        self.aligned = False
        self.registers = dict(RESET_VALUES)
        self.memories = []
        self.reset(0)

    # Resets and restarts

    def reset(self, cycle, asserted=None):
        if asserted is not None:
            self.assert_reset(asserted)
        self.advance(cycle)
        self._clear_state()
        self.in_reset = False
        self.next_step = cycle + RATE_UNIT
        self.period_steps = 0
        self._stop_window_engine()
        self._begin_clear(cycle, self.ready_cycles)

    def assert_reset(self, cycle):
        self.advance(cycle)
        self._clear_state()
        self.in_reset = True
        self.next_step = None

    def _clear_state(self):
        for memory in getattr(self, "memories", []):
            self._abort_scan(memory)
        self.registers = dict(RESET_VALUES)
        self.counters = {address: 0 for address in COUNTERS}
        self.cleared_in = {}
        self.memories = [NoiseMemory() for _ in range(NOISE_MEMORIES)]
        self.mbist_active = False
        self.mbist_done = False
        self.mbist_done_at = None
        self.mbist_done_unsure = False
        self.bin_register = 0
        self.ready = False
        self.ready_at = None
        self._stop_window_engine()

    def restart(self, cycle):
        self.advance(cycle)
        self._stop_window_engine()
        self._begin_clear(cycle, self.clear_cycles)

    def mark_ready(self, cycle):
        self.advance(cycle)
        if not self.ready and not self.in_reset and not self.mbist_active:
            self.ready = True
            self.ready_at = None

    def _stop_window_engine(self, apply_window=True):
        self.aligned = False
        self.counts = {}
        if apply_window:
            self.window = WindowSetting.from_register(self.registers[WINDOW])

    def _begin_clear(self, cycle, length):
        self.ready = False
        self.ready_at = cycle + length if self.auto_ready else None

    def _become_ready(self, cycle):
        self.ready = True
        self.ready_at = None

    # Memory test

    def mbist_start(self, cycle):
        self.advance(cycle)
        self.mbist_active = True
        self.mbist_done = False
        self.mbist_done_at = cycle + self.mbist_cycles
        self.mbist_done_unsure = True
        self.ready = False
        self.ready_at = None
        for memory in self.memories:
            self._abort_scan(memory)

        # The applied window setting survives the test, since only a restart applies WINDOW.
        self._stop_window_engine(apply_window=False)

    def mbist_end(self, cycle):
        self.advance(cycle)
        if not self.mbist_active:
            return
        self.mbist_active = False
        self.mbist_done_at = None
        self.memories = [NoiseMemory() for _ in range(NOISE_MEMORIES)]
        self._stop_window_engine(apply_window=False)
        self._begin_clear(cycle, self.clear_cycles)

    def _finish_mbist(self, cycle):
        self.mbist_done = True
        self.mbist_done_at = None
        self.mbist_done_unsure = False

    # Time

    def _next_boundary(self):
        if not self.aligned:
            return None
        return self.origin_cycle + CYCLES_PER_BIN * (self.boundaries + 1)

    def advance(self, cycle):
        if cycle < self.now:
            raise ValueError(f"event at cycle {cycle} is before cycle {self.now}")
        while not self.in_reset:
            pending = [
                (self.ready_at, 0, self._become_ready),
                (self.mbist_done_at, 1, self._finish_mbist),
                (self.next_step, 2, self._step),
                (self._next_boundary(), 3, self._close),
            ]
            pending = [item for item in pending if item[0] is not None and item[0] <= cycle]
            if not pending:
                break
            when, _, action = min(pending, key=lambda item: (item[0], item[1]))
            self._advance_scans(when)
            self.now = when
            action(when)
        if not self.in_reset:
            self._advance_scans(cycle)
        self.now = cycle

    # Noise scan

    def _step(self, cycle):
        self.next_step = cycle + RATE_UNIT
        self.period_steps += 1
        if self.period_steps < max(1, self.registers[RATE_PERIOD]):
            return
        self.period_steps = 0
        for number, memory in enumerate(self.memories):
            self._end_period(number, memory, cycle)

    def _end_period(self, number, memory, cycle):
        took_hit = memory.took_hit
        memory.took_hit = False
        if not self.registers[CTRL] & CTRL_SCAN_ENABLE or self.mbist_active:
            return
        if memory.scan is not None:
            self.skipped_scans.append((number, cycle))
            return
        if not took_hit and not any(memory.mask):
            return
        memory.scan = Scan(number, cycle, self.registers[NOISE_LIMIT])
        memory.cursor = cycle
        self.scans.append(memory.scan)

    def _advance_scans(self, until):
        for memory in self.memories:
            self._advance_scan(memory, until)

    def _advance_scan(self, memory, until):
        scan = memory.scan
        while scan is not None and memory.cursor < until:
            word = len(scan.visits)
            for half in (0, 1):
                slot = (word << 1) | half
                pad = (scan.memory << 10) | slot
                count = memory.count[slot]
                before = memory.mask[slot]
                after = count > scan.limit
                if count or before or after:
                    scan.pads[pad] = (count, before, after)
                memory.mask[slot] = after
                memory.count[slot] = 0
            scan.visits.append(memory.cursor)
            memory.cursor += 1
            if len(scan.visits) == NOISE_WORDS:
                scan.end = scan.visits[-1]
                memory.scan = scan = None

    def _abort_scan(self, memory):
        if memory.scan is not None:
            memory.scan.aborted = True
            memory.scan = None

    def _count_hit(self, pad, cycle):
        memory = self.memories[noise_memory(pad)]
        slot = pad & (PADS_PER_MEMORY - 1)

        # Take the cycle from the scan, which runs only in cycles that no hit uses
        self._advance_scan(memory, cycle)
        if memory.scan is not None:
            memory.cursor = max(memory.cursor, cycle + 1)

        memory.count[slot] = min(memory.count[slot] + 1, NOISE_COUNT_LIMIT)
        memory.took_hit = True
        return memory.mask[slot]

    def noise_mask(self, pad):
        return self.memories[noise_memory(pad)].mask[pad & (PADS_PER_MEMORY - 1)]

    def noise_count(self, pad):
        return self.memories[noise_memory(pad)].count[pad & (PADS_PER_MEMORY - 1)]

    # Bin close

    def current_bin(self):
        return self.origin_bin + self.boundaries

    def _close(self, cycle):
        self.boundaries += 1
        closing = self.current_bin() - self.window.latency
        self.bin_register = self.current_bin() & 0xFF
        length = self.window.length
        weights = weights_from_register(self.registers[WEIGHTS])
        threshold = self.registers[SHOWER_THRESHOLD]
        window_counts = {
            key: count for key, count in self.counts.items() if closing - length < key[1] <= closing
        }
        word, layer_sums = trigger_word(closing, window_counts, length, weights, threshold, self.layers)
        self.closes.append(
            Close(cycle, closing, self.epoch, length, weights, threshold, self.layers, window_counts, word, layer_sums)
        )

        # Drop the leaving bin
        self.counts = {key: count for key, count in self.counts.items() if key[1] > closing - length + 1}

    # Records

    def _bump(self, address):
        if self.cleared_in.get(address) == self.now:
            return
        value = self.counters[address] + 1
        if address == RECORDS:
            value &= 0xFFFF
        self.counters[address] = min(value, COUNTER_LIMIT)

    def tag_outcome(self, value, cycle):
        """Tag window outcome ("late", "early" or "window") and accumulation key at a cycle, without side effects."""
        record = Record.decode(value)
        current = self.origin_bin + (cycle - self.origin_cycle) // CYCLES_PER_BIN
        difference = signed_bin_difference(record.tag, current & 0xFF)
        key = (record.half_layer, current + difference, record.threshold)
        if difference <= -self.window.latency:
            return "late", key
        if difference > self.window.ahead:
            return "early", key
        return "window", key

    def malformed(self, record):
        return record.reserved != 0 or record.threshold == 0 or record.layer >= self.layers

    def accepting(self):
        return not self.in_reset and self.ready and not self.mbist_active

    def record(self, cycle, value, port="A"):
        self.advance(cycle)
        record = Record.decode(value)
        fate = Fate(cycle, port, value, "discarded", self.epoch, pad=record.pad_index)

        # Check the record
        if not self.accepting():
            pass
        elif self.malformed(record):
            fate.outcome = "malformed"
        else:
            if not self.aligned:
                self._align(cycle, record.tag)
            fate.epoch = self.epoch
            window, key = self.tag_outcome(value, cycle)
            fate.window_key = key
            if window != "window":
                fate.outcome = window
            else:
                fate.mask = self._count_hit(record.pad_index, cycle)
                fate.mask_enable = bool(self.registers[CTRL] & CTRL_MASK_ENABLE)
                if fate.mask and fate.mask_enable:
                    fate.outcome = "masked"
                else:
                    fate.outcome = "accepted"
                    fate.key = key

        # Count and accumulate
        if fate.outcome in OUTCOME_COUNTER:
            self._bump(OUTCOME_COUNTER[fate.outcome])
        if fate.key is not None:
            self.counts[fate.key] = self.counts.get(fate.key, 0) + 1
        self.fates.append(fate)
        return fate

    def _align(self, cycle, tag):
        self.epoch += 1
        self.aligned = True
        self.origin_cycle = cycle
        self.origin_bin = tag
        self.boundaries = 0
        self.bin_register = tag

    def fifo_overflow(self, cycle):
        self.advance(cycle)
        if self.accepting():
            self._bump(DROP_OVERFLOW)

    # Registers

    def write(self, cycle, address, value):
        self.advance(cycle)
        if self.in_reset:
            return
        value &= 0xFFFF
        if address in WRITE_MASKS:
            self.registers[address] = value & WRITE_MASKS[address]
            if address == CTRL and value & CTRL_RESTART:
                self.restart(cycle)
        elif address in COUNTERS:
            self.counters[address] = 0
            self.cleared_in[address] = cycle

    def read(self, cycle, address):
        self.advance(cycle)
        if self.in_reset:
            return 0
        if address == ID:
            return CHIP_ID
        if address in self.registers:
            return self.registers[address]
        if address in self.counters:
            return self.counters[address]
        if address == STATUS:
            status = 0
            if self.ready:
                status |= STATUS_READY
            if self.aligned:
                status |= STATUS_ALIGNED
            if self.mbist_done:
                status |= STATUS_MBIST_DONE
            if not self.ready:
                status |= STATUS_TX_BUSY
            return status
        if address == MBIST_RESULT:
            return 0
        if address == BIN:
            return self.bin_register
        return 0

    def unsure_bits(self, address):
        """Bits of a read that the model cannot predict at this cycle."""
        if address != STATUS:
            return 0
        bits = STATUS_TX_BUSY
        if self.mbist_done_unsure:
            bits |= STATUS_MBIST_DONE
        return bits

    # Results

    def words(self):
        return [close.word for close in self.closes]
