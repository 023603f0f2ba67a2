# Butterwort-HDT reference model

from dataclasses import dataclass, field

CYCLES_PER_BIN = 23
COUNT_LIMIT = 1023
TOWER_LIMIT = 65535
COUNTER_LIMIT = 65535
NOISE_COUNT_LIMIT = 32767
PADS = 2048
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


@dataclass
class Chip:
    layers: int = 8
    ready_cycles: int = READY_CYCLES
    clear_cycles: int = CLEAR_CYCLES
    mbist_cycles: int = MBIST_CYCLES
    closes: list = field(default_factory=list)
    fates: list = field(default_factory=list)

    def __post_init__(self):
        self.now = 0
        self.epoch = 0
        self.in_reset = False
        self.ready = False
        self.ready_at = None
        self.next_scan = None
        self.mbist_done_at = None
        self.aligned = False
        self.registers = dict(RESET_VALUES)
        self.reset(0)

    # Resets and restarts

    def reset(self, cycle, asserted=None):
        if asserted is not None:
            self.assert_reset(asserted)
        self.advance(cycle)
        self.registers = dict(RESET_VALUES)
        self.counters = {address: 0 for address in COUNTERS}
        self.cleared_in = {}
        self.noise_count = [0] * PADS
        self.noise_mask = [False] * PADS
        self.mbist_active = False
        self.mbist_done = False
        self.mbist_done_at = None
        self.bin_register = 0
        self.in_reset = False
        self._stop_window_engine()
        self._begin_clear(cycle, self.ready_cycles)

    def assert_reset(self, cycle):
        self.advance(cycle)
        self.in_reset = True
        self._stop_window_engine()
        self.ready = False
        self.ready_at = None
        self.next_scan = None

    def restart(self, cycle):
        self.advance(cycle)
        self._stop_window_engine()
        self._begin_clear(cycle, self.clear_cycles, new_rate_period=False)

    def mark_ready(self, cycle):
        self.advance(cycle)
        if not self.ready and self.ready_at is not None:
            self._become_ready(cycle)

    def _stop_window_engine(self, apply_window=True):
        self.aligned = False
        self.counts = {}
        if apply_window:
            self.window = WindowSetting.from_register(self.registers[WINDOW])

    def _begin_clear(self, cycle, length, new_rate_period=True):
        self.ready = False
        self.ready_at = cycle + length
        if new_rate_period:
            self.next_scan = None

    def _become_ready(self, cycle):
        self.ready = True
        self.ready_at = None
        if self.next_scan is None:
            self.next_scan = cycle + self._rate_period()

    # Memory test

    def mbist_start(self, cycle):
        self.advance(cycle)
        self.mbist_active = True
        self.mbist_done = False
        self.mbist_done_at = cycle + self.mbist_cycles
        self.ready = False
        self.ready_at = None
        self.next_scan = None
        self._stop_window_engine(apply_window=False)

    def mbist_end(self, cycle):
        self.advance(cycle)
        self.mbist_active = False
        self.mbist_done_at = None
        self.noise_count = [0] * PADS
        self.noise_mask = [False] * PADS

        # Keep the window setting, because WINDOW takes effect only at a restart or a core reset.
        self._stop_window_engine(apply_window=False)
        self._begin_clear(cycle, self.clear_cycles)

    # Time

    def _rate_period(self):
        return max(1, self.registers[RATE_PERIOD]) * RATE_UNIT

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
                (self.next_scan, 2, self._scan),
                (self._next_boundary(), 3, self._close),
            ]
            pending = [item for item in pending if item[0] is not None and item[0] <= cycle]
            if not pending:
                break
            when, _, action = min(pending, key=lambda item: (item[0], item[1]))
            self.now = when
            action(when)
        self.now = cycle

    def _finish_mbist(self, cycle):
        self.mbist_done = True
        self.mbist_done_at = None

    # Noise scan

    def _scan(self, cycle):
        if self.registers[CTRL] & CTRL_SCAN_ENABLE:
            limit = self.registers[NOISE_LIMIT]
            self.noise_mask = [count > limit for count in self.noise_count]
            self.noise_count = [0] * PADS
        self.next_scan = cycle + self._rate_period()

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

    def _judge(self, record, cycle):
        """Outcome and accumulation key of a checked record at a cycle of the current alignment."""
        current = self.origin_bin + (cycle - self.origin_cycle) // CYCLES_PER_BIN
        difference = signed_bin_difference(record.tag, current & 0xFF)
        if difference <= -self.window.latency:
            return "late", None
        if difference > self.window.ahead:
            return "early", None
        if self.noise_mask[record.pad_index] and self.registers[CTRL] & CTRL_MASK_ENABLE:
            return "masked", None
        return "accepted", (record.half_layer, current + difference, record.threshold)

    def malformed(self, record):
        return record.reserved != 0 or record.threshold == 0 or record.layer >= self.layers

    def outcome_at(self, value, cycle):
        """Outcome that a record would meet at another cycle, without side effects."""
        record = Record.decode(value)
        if self.in_reset or not self.ready or self.mbist_active:
            return "discarded", None
        if self.malformed(record):
            return "malformed", None
        if not self.aligned:
            return "aligning", None
        return self._judge(record, cycle)

    def record(self, cycle, value, port="A"):
        self.advance(cycle)
        record = Record.decode(value)
        key = None

        # Check the record
        if self.in_reset or not self.ready or self.mbist_active:
            outcome = "discarded"
        elif self.malformed(record):
            outcome = "malformed"
        else:
            pad = record.pad_index
            self.noise_count[pad] = min(self.noise_count[pad] + 1, NOISE_COUNT_LIMIT)
            if not self.aligned:
                self._align(cycle, record.tag)
            outcome, key = self._judge(record, cycle)

        # Count and accumulate
        if outcome in OUTCOME_COUNTER:
            self._bump(OUTCOME_COUNTER[outcome])
        if key is not None:
            self.counts[key] = self.counts.get(key, 0) + 1
        fate = Fate(cycle, port, value, outcome, self.epoch, key)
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
        if self.ready and not self.mbist_active:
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
            if self.in_reset or not self.ready or self.mbist_active:
                status |= STATUS_TX_BUSY
            return status
        if address == MBIST_RESULT:
            return 0
        if address == BIN:
            return self.bin_register
        return 0

    # Results

    def words(self):
        return [close.word for close in self.closes]
