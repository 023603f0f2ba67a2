# Reference model tests

import pytest

import butterwort_model as bw
from butterwort_model import Chip, encode_record
from check_bench_log import check

ALIGN_CYCLE = 1000

# A chip built here leaves reset at cycle 0, so its rate period steps fall on multiples of 1024
FIRST_STEP = bw.RATE_UNIT


def tag_at(cycle, tag=0x10, origin=ALIGN_CYCLE):
    return (tag + (cycle - origin) // bw.CYCLES_PER_BIN) & 0xFF


def aligned_chip(tag=0x10, layers=8, window=None, origin=ALIGN_CYCLE, **registers):
    chip = Chip(layers=layers)
    for address, value in registers.items():
        chip.write(700, getattr(bw, address), value)
    cycle = 710
    if window is not None:
        chip.write(cycle, bw.WINDOW, window)
        chip.write(cycle, bw.CTRL, 0x0007)
        cycle += bw.CLEAR_CYCLES
    assert cycle < origin
    chip.record(origin, encode_record(7, 3, 63, 1, tag))
    return chip


def close_of(chip, bin_number):
    matches = [close for close in chip.closes if close.tag == bin_number]
    assert len(matches) == 1, f"bin {bin_number:#x} closed {len(matches)} times"
    return matches[0]


def tower(chip, bin_number):
    return close_of(chip, bin_number).word & 0xFFFF


# Window sums


def test_window_sums_slide_over_four_bins():
    chip = Chip()
    chip.record(1000, encode_record(0, 0, 0, 1, 0x10))
    chip.record(1030, encode_record(2, 2, 0, 3, 0x11))
    chip.record(1050, encode_record(1, 0, 0, 2, 0x12))
    chip.advance(1200)

    # Closes start one bin after alignment, at tag - L + 1
    assert [close.cycle for close in chip.closes] == [1023 + 23 * k for k in range(8)]
    assert [close.tag for close in chip.closes] == list(range(0x0F, 0x17))
    assert [close.word & 0xFFFF for close in chip.closes] == [0, 1, 4, 6, 6, 5, 2, 0]
    assert chip.closes[3].word == 0x820006


@pytest.mark.parametrize("length", [1, 2, 8])
def test_one_hit_stays_for_exactly_the_window_length(length):
    chip = aligned_chip(tag=0x10, window=0x0220 | (length - 1), origin=2000)
    chip.advance(2000 + 23 * 20)
    counted = [close.tag for close in chip.closes if close.word & 0xFFFF]
    assert counted == [0x10 + k for k in range(length)]
    assert chip.closes[0].tag == 0x10 - 2 + 1


def test_bin_field_carries_low_bits_of_closed_bin():
    chip = aligned_chip(tag=0x2D)
    chip.advance(1000 + 23 * 3)
    assert [(close.word >> 16) & 0x7 for close in chip.closes] == [0x4, 0x5, 0x6]


# Saturation


def test_count_saturates_at_1023_per_threshold():
    chip = aligned_chip(tag=0x40)
    for _ in range(1100):
        chip.record(1001, encode_record(1, 0, 9, 1, 0x40))
    chip.record(1002, encode_record(1, 1, 9, 2, 0x40))
    chip.advance(1100)

    # Aligning record sits in layer 7, bin 0x40, threshold 1
    assert tower(chip, 0x40) == 1023 + 1 + 2


def test_tower_saturates_at_65535():
    chip = aligned_chip(tag=0x40, WEIGHTS=0x0FFF)
    for half in range(5):
        for _ in range(1023):
            chip.record(1001, encode_record(half >> 1, (half & 1) << 1, 0, 3, 0x40))
    chip.advance(1100)
    word = close_of(chip, 0x40).word
    assert word & 0xFFFF == 0xFFFF
    assert close_of(chip, 0x40).layer_sums[0] == 2 * 1023 * 15
    assert word >> 19 == 0b11000


# Tag window


def test_tag_window_edges_at_default_latency_and_ahead():
    chip = aligned_chip(tag=0x10)
    outcomes = {tag: chip.record(1001, encode_record(0, 0, 1, 1, tag)).outcome for tag in range(0x0D, 0x15)}
    assert outcomes == {
        0x0D: "late", 0x0E: "late", 0x0F: "accepted", 0x10: "accepted",
        0x11: "accepted", 0x12: "accepted", 0x13: "early", 0x14: "early",
    }
    assert chip.read(1001, bw.DROP_LATE) == 2
    assert chip.read(1001, bw.DROP_EARLY) == 2
    assert chip.read(1001, bw.RECORDS) == 5


def test_hit_on_closing_edge_is_late():
    chip = aligned_chip(tag=0x10)
    assert chip.record(1022, encode_record(0, 0, 1, 1, 0x0F)).outcome == "accepted"
    assert chip.record(1023, encode_record(0, 0, 1, 1, 0x0F)).outcome == "late"
    assert chip.record(1023, encode_record(0, 0, 1, 1, 0x13)).outcome == "accepted"
    assert tower(chip, 0x0F) == 1


def test_tag_difference_wraps_at_256():
    chip = aligned_chip(tag=0x01)
    assert chip.record(1001, encode_record(0, 0, 1, 1, 0xFF)).outcome == "late"
    assert chip.record(1001, encode_record(0, 0, 1, 1, 0x00)).outcome == "accepted"
    assert chip.record(1001, encode_record(0, 0, 1, 1, 0x80)).outcome == "early"
    assert chip.record(1001, encode_record(0, 0, 1, 1, 0x81)).outcome == "late"


def test_malformed_records_are_dropped_first():
    chip = Chip(layers=6)
    assert chip.record(1000, encode_record(0, 0, 0, 0, 0x10)).outcome == "malformed"
    assert chip.record(1000, encode_record(0, 0, 0, 1, 0x10) | 0x1).outcome == "malformed"
    assert chip.record(1000, encode_record(0, 0, 0, 1, 0x10) | 0x10000).outcome == "malformed"
    assert chip.record(1000, encode_record(6, 0, 0, 1, 0x10)).outcome == "malformed"
    assert chip.read(1000, bw.DROP_MALFORMED) == 4
    assert chip.read(1000, bw.STATUS) & bw.STATUS_ALIGNED == 0


# Shower start


def shower_chip(threshold):
    chip = aligned_chip(tag=0x30, SHOWER_THRESHOLD=threshold)
    hits = [(0, 0, 3), (1, 0, 1), (2, 0, 1), (2, 2, 2), (3, 3, 3)]
    for layer, chip_number, code in hits:
        chip.record(1001, encode_record(layer, chip_number, 0, code, 0x31))
    chip.advance(1100)
    return close_of(chip, 0x31)


def test_shower_start_is_lowest_pair_over_threshold():
    close = shower_chip(2)

    # Aligning record of bin 0x30 adds 1 to layer 7
    assert close.layer_sums == [3, 1, 3, 3, 0, 0, 0, 1]
    assert close.word == 0x800000 | 1 << 22 | 2 << 19 | 1 << 16 | 11


def test_shower_start_needs_sums_above_threshold():
    close = shower_chip(3)
    assert close.word == 0x800000 | 1 << 16 | 11


def test_shower_search_stops_at_last_layer_pair():
    chip = Chip(layers=6)
    chip.record(1000, encode_record(4, 0, 0, 3, 0x30))
    for layer in (4, 5):
        for _ in range(6):
            chip.record(1001, encode_record(layer, 0, 0, 3, 0x30))
    chip.advance(1100)
    assert close_of(chip, 0x30).word >> 19 == 0b11100


# Alignment, restart and reset


def test_alignment_after_reset():
    chip = Chip()
    assert chip.record(500, encode_record(0, 0, 0, 1, 0x55)).outcome == "discarded"
    assert chip.record(700, encode_record(0, 0, 0, 1, 0x55) | 0x2).outcome == "malformed"
    assert chip.read(701, bw.STATUS) == bw.STATUS_READY
    chip.record(710, encode_record(0, 0, 0, 1, 0x80))
    assert chip.read(711, bw.STATUS) == bw.STATUS_READY | bw.STATUS_ALIGNED
    assert chip.read(711, bw.BIN) == 0x80
    chip.advance(733)
    assert [(close.cycle, close.tag) for close in chip.closes] == [(733, 0x7F)]
    assert chip.read(733, bw.BIN) == 0x81
    assert chip.read(733, bw.RECORDS) == 1


def test_restart_applies_window_and_realigns():
    chip = aligned_chip(tag=0x10)
    chip.record(1001, encode_record(0, 0, 0, 1, 0x11))
    chip.write(1050, bw.WINDOW, 0x0131)
    chip.advance(1080)
    assert chip.read(1080, bw.WINDOW) == 0x0131
    closes_before = len(chip.closes)

    # Restart drops the open bins and accepts nothing while it clears
    chip.write(1080, bw.CTRL, 0x0007)
    assert chip.read(1080, bw.CTRL) == 0x0006
    assert chip.record(1100, encode_record(0, 0, 0, 1, 0x13)).outcome == "discarded"
    chip.advance(1080 + bw.CLEAR_CYCLES + 100)
    assert len(chip.closes) == closes_before

    chip.record(1700, encode_record(0, 0, 0, 1, 0x20))
    chip.advance(1700 + 23 * 3)
    assert [close.tag for close in chip.closes[closes_before:]] == [0x1E, 0x1F, 0x20]
    assert [close.word & 0xFFFF for close in chip.closes[closes_before:]] == [0, 0, 1]
    assert chip.read(1800, bw.RECORDS) == 3


def test_reset_restores_registers_and_clears_counters():
    chip = aligned_chip(tag=0x10, WEIGHTS=0x0111)
    chip.record(1001, encode_record(0, 0, 0, 1, 0x01))
    chip.reset(1200, asserted=1100)
    assert chip.read(1201, bw.WEIGHTS) == 0x0321
    assert chip.read(1201, bw.DROP_LATE) == 0
    assert chip.read(1201, bw.STATUS) == bw.STATUS_TX_BUSY
    assert max(close.cycle for close in chip.closes) < 1100
    assert chip.read(1200 + bw.READY_CYCLES, bw.STATUS) == bw.STATUS_READY


# Memory test


def test_memory_test_keeps_the_applied_window():
    chip = aligned_chip(tag=0x10)
    chip.write(1050, bw.WINDOW, 0x0220)
    chip.mbist_start(1100)
    assert chip.read(1100, bw.STATUS) == bw.STATUS_TX_BUSY
    assert chip.unsure_bits(bw.STATUS) & bw.STATUS_MBIST_DONE
    assert chip.record(1200, encode_record(0, 0, 0, 1, 0x20)).outcome == "discarded"
    assert chip.read(1100 + bw.MBIST_CYCLES, bw.STATUS) & bw.STATUS_MBIST_DONE
    chip.mbist_end(7000)
    chip.advance(7000 + bw.CLEAR_CYCLES)
    assert chip.read(7000 + bw.CLEAR_CYCLES, bw.STATUS) == bw.STATUS_READY | bw.STATUS_MBIST_DONE

    # A WINDOW written before the test still waits for a restart
    chip.record(8000, encode_record(0, 0, 0, 1, 0x40))
    chip.advance(8000 + 23 * 6)
    assert [close.word & 0xFFFF for close in chip.closes if close.cycle > 8000] == [0, 1, 1, 1, 1, 0]


def test_memory_test_clears_noise_masks():
    chip = aligned_chip(tag=0x10, NOISE_LIMIT=0, RATE_PERIOD=1)
    pad = (7 << 8) | (3 << 6) | 63
    chip.advance(FIRST_STEP + bw.NOISE_WORDS + 10)
    assert chip.noise_mask(pad)
    chip.mbist_start(3000)
    chip.mbist_end(9000)
    assert not chip.noise_mask(pad)


# Noise filter


NOISY = encode_record(2, 1, 17, 1, 0)
NOISY_PAD = (2 << 8) | (1 << 6) | 17


def noisy_chip(ctrl=0x0006):
    chip = aligned_chip(tag=0x10, RATE_PERIOD=1, NOISE_LIMIT=3, CTRL=ctrl)
    return chip


def noisy_scans(chip):
    return [scan.step for scan in chip.scans if scan.memory == bw.noise_memory(NOISY_PAD)]


def hit(chip, cycle):
    return chip.record(cycle, NOISY | tag_at(cycle) << 8).outcome


def test_rate_period_counts_from_the_end_of_reset():
    chip = noisy_chip()
    outcomes = [hit(chip, 1001 + k) for k in range(4)]
    chip.advance(FIRST_STEP + bw.NOISE_WORDS + 10)
    outcomes.append(hit(chip, FIRST_STEP + bw.NOISE_WORDS + 20))
    assert outcomes == ["accepted"] * 4 + ["masked"]
    assert chip.scans[0].step == FIRST_STEP


def test_scan_visits_words_in_address_order():
    chip = noisy_chip()
    for k in range(4):
        hit(chip, 1001 + k)
    visit = FIRST_STEP + bw.noise_word(NOISY_PAD)

    # A hit queued before the scan reaches its word still counts in the old period
    assert hit(chip, visit - 5) == "accepted"
    assert chip.noise_count(NOISY_PAD) == 5
    assert hit(chip, visit + 5) == "masked"
    assert chip.noise_count(NOISY_PAD) == 1
    assert chip.scans[0].pads[NOISY_PAD] == (5, False, True)


def test_rate_period_is_read_at_every_step():
    chip = aligned_chip(tag=0x10, RATE_PERIOD=4, NOISE_LIMIT=3)
    hit(chip, 1001)
    chip.write(2100, bw.RATE_PERIOD, 2)
    chip.advance(5000)
    assert noisy_scans(chip) == [3 * bw.RATE_UNIT]


def test_restart_keeps_the_rate_period_steps():
    chip = noisy_chip()
    hit(chip, 1001)
    chip.write(1010, bw.CTRL, 0x0007)
    chip.advance(1700)
    chip.record(1700, encode_record(0, 0, 0, 1, 0x50))
    chip.record(1710, NOISY | 0x50 << 8)
    chip.advance(2500)
    assert noisy_scans(chip) == [FIRST_STEP, 2 * bw.RATE_UNIT]


def test_idle_memory_is_not_scanned():
    chip = noisy_chip()
    chip.advance(5000)
    assert noisy_scans(chip) == []
    assert [scan.step for scan in chip.scans] == [FIRST_STEP]


def test_late_records_are_not_counted_in_the_noise_filter():
    chip = noisy_chip()
    assert chip.record(1001, NOISY | 0x01 << 8).outcome == "late"
    assert chip.noise_count(NOISY_PAD) == 0


def test_mask_needs_mask_enable():
    chip = noisy_chip(ctrl=0x0002)
    outcomes = [hit(chip, 1001 + k) for k in range(4)]
    outcomes.append(hit(chip, FIRST_STEP + bw.NOISE_WORDS + 20))
    assert outcomes == ["accepted"] * 5
    assert chip.noise_mask(NOISY_PAD)


def test_no_scan_keeps_counting():
    chip = noisy_chip(ctrl=0x0004)
    for cycle in (1001, 1002, 1003, 1004, 2200, 3300):
        assert hit(chip, cycle) == "accepted"
    assert chip.noise_count(NOISY_PAD) == 6


# Registers


def test_register_map_after_reset():
    chip = Chip()
    expected = {0x00: 0xB7D1, 0x01: 0x0006, 0x02: 0x0223, 0x03: 0x0321, 0x04: 0x0010,
                0x05: 0x03E8, 0x06: 0x0064, 0x07: 0, 0x11: 0, 0x12: 0, 0x7F: 0}
    assert {address: chip.read(10, address) for address in expected} == expected
    chip.write(20, bw.ID, 0x1234)
    chip.write(20, bw.NOISE_LIMIT, 0xFFFF)
    chip.write(20, 0x7F, 0xFFFF)
    assert chip.read(30, bw.ID) == 0xB7D1
    assert chip.read(30, bw.NOISE_LIMIT) == 0x7FFF
    assert chip.read(30, 0x7F) == 0


def test_counter_clear_wins_over_increment_in_same_cycle():
    chip = aligned_chip(tag=0x10)
    chip.record(1001, encode_record(0, 0, 0, 1, 0x10))
    chip.write(1005, bw.RECORDS, 0)
    chip.record(1005, encode_record(0, 0, 0, 1, 0x10))
    assert chip.read(1005, bw.RECORDS) == 0
    chip.record(1006, encode_record(0, 0, 0, 1, 0x10))
    assert chip.read(1006, bw.RECORDS) == 1


# Bench log checker


CROSSING = 6
WORD_DELAY = 20


def bench_log(pin_records, end=1400, words=None, writes=(), reads=(), header=("RESET 0 10", "READY 620")):
    """Log of a chip that meets the interface exactly, with words WORD_DELAY cycles after their close."""
    chip = Chip(auto_ready=False)
    chip.reset(10, asserted=0)
    chip.mark_ready(620)
    actions = [(cycle + CROSSING, 1, lambda c=cycle + CROSSING, v=value: chip.record(c, v)) for cycle, value in pin_records]
    actions += [(cycle + 12, 0, lambda c=cycle + 12, a=address, v=value: chip.write(c, a, v)) for cycle, address, value in writes]
    for _, _, action in sorted(actions, key=lambda action: action[:2]):
        action()
    chip.advance(end)

    lines = list(header)
    lines += [f"REC {cycle} A {value:08x}" for cycle, value in pin_records]
    lines += [f"WRITE {cycle} {address:02x} {value:04x}" for cycle, address, value in writes]
    lines += [f"READ {cycle} {address:02x} {value:04x}" for cycle, address, value in reads]
    for close, value in zip(chip.closes, words or chip.words()):
        if close.cycle + WORD_DELAY <= end:
            lines.append(f"WORD {close.cycle + WORD_DELAY} {value:06x}")
    lines.append(f"END {end}")
    return lines, chip


TRAFFIC = [(1000, encode_record(0, 0, 0, 1, 0x10)), (1010, encode_record(3, 2, 5, 2, 0x11)),
           (1040, encode_record(5, 0, 1, 3, 0x11))]


def test_checker_accepts_model_log():
    lines, _ = bench_log(TRAFFIC, reads=[(1300, bw.RECORDS, 3)])
    report = check(lines)
    assert report.passed, report.problems
    assert report.words_checked == 16


def test_checker_finds_wrong_word():
    _, chip = bench_log(TRAFFIC)
    words = chip.words()
    words[3] ^= 0x1
    lines, _ = bench_log(TRAFFIC, words=words)
    report = check(lines)
    assert len(report.problems) == 1
    assert "expected" in report.problems[0]


@pytest.mark.parametrize("counted", [True, False])
def test_checker_allows_either_reading_at_a_close(counted):
    late = (1000 + 23 - 2, encode_record(1, 0, 0, 1, 0x0F))
    lines, chip = bench_log(TRAFFIC[:1] + [late])
    words = chip.words()
    if not counted:
        words = [word - 1 if 0x0F <= close.tag <= 0x12 else word for word, close in zip(words, chip.closes)]
        lines, _ = bench_log(TRAFFIC[:1] + [late], words=words)
    report = check(lines)
    assert report.passed, report.problems
    assert report.ambiguous_records == 1


@pytest.mark.parametrize("after, value, good", [(2, 0, True), (2, 1, True), (15, 0, False), (15, 1, True)])
def test_records_count_within_14_cycles_of_the_pins(after, value, good):
    lines, _ = bench_log(TRAFFIC[:1], reads=[(1000 + after, bw.RECORDS, value)])
    assert check(lines).passed == good


@pytest.mark.parametrize("value, good", [(0x0321, True), (0x0A5A, False)])
def test_write_just_before_a_reset_is_not_applied_after_it(value, good):
    lines = ["RESET 0 10", "READY 620", "WRITE 700 03 0a5a", "RESET 704 716", "READY 1320",
             f"READ 1400 03 {value:04x}", "END 1500"]
    assert check(lines).passed == good


@pytest.mark.parametrize("cycle, value, good", [(712, 0x0000, True), (712, 0xB7D1, False), (730, 0xB7D1, True)])
def test_read_during_reset_handover_returns_zero(cycle, value, good):
    lines = ["RESET 0 10", "READY 620", "RESET 700 716", f"READ {cycle} 00 {value:04x}", "READY 1320", "END 1500"]
    assert check(lines).passed == good


@pytest.mark.parametrize("value, good", [(2, True), (3, True), (1, False)])
def test_records_in_flight_at_a_restart_may_be_discarded(value, good):
    records = [(1000, encode_record(0, 0, 0, 1, 0x10)), (1020, encode_record(1, 0, 0, 1, 0x11)),
               (1042, encode_record(2, 0, 0, 1, 0x11))]
    lines, _ = bench_log(records, writes=[(1050, bw.CTRL, 0x0007)], reads=[(1700, bw.RECORDS, value)], end=1800)
    lines.append("READY 1600")
    assert check(lines).passed == good


@pytest.mark.parametrize("masked, good", [(2, True), (0, False)])
def test_noise_period_starts_at_the_end_of_reset(masked, good):

    # Steps fall at 1034 and 2058, and word 0 of the pad is visited at the first of them
    pad = (0, 0, 0, 1)
    records = [(900, encode_record(*pad, 0x20))]
    records += [(cycle, encode_record(*pad, 0x20 + (cycle + 6 - 906) // 23)) for cycle in (910, 920, 930, 1100, 1110)]
    writes = [(650, bw.RATE_PERIOD, 1), (660, bw.NOISE_LIMIT, 2)]
    lines, chip = bench_log(records, end=1500, writes=writes, reads=[(1400, bw.DROP_MASKED, masked)])
    assert [fate.outcome for fate in chip.fates] == ["accepted"] * 4 + ["masked"] * 2
    assert check(lines).passed == good


def overloaded_log(overflow):
    pins = [1000 + (23 * k) // 20 for k in range(900)]
    records = [(cycle, encode_record(3, 0, 0, 1, tag_at(cycle + CROSSING, 0x11, 1006) if k else 0x10))
               for k, cycle in enumerate(pins)]
    _, chip = bench_log(records, end=3300)
    words = chip.words()
    lost = next(index for index, close in enumerate(chip.closes) if close.cycle > 1900)
    words[lost] -= 1
    lines, _ = bench_log(records, end=3300, words=words, reads=[(3250, bw.DROP_OVERFLOW, overflow)])
    return [line.replace(" A ", " B ") if index % 2 else line for index, line in enumerate(lines)]


@pytest.mark.parametrize("overflow, good", [(1, True), (0, False)])
def test_overflow_read_allows_lost_records(overflow, good):
    report = check(overloaded_log(overflow))
    assert report.passed == good, report.problems


def memory_test_log(spans, status, result):
    lines = ["RESET 0 10", "READY 620", "MBIST 1000 1"]
    for low, high in spans:
        lines += [f"TEST {low} 1", f"TEST {high} 0"]
    lines += [f"READ 6300 10 {status:04x}", f"READ 6400 11 {result:04x}", "MBIST 6500 0", "READY 7020",
              f"READ 7100 10 {status & ~bw.STATUS_TX_BUSY | bw.STATUS_READY:04x}", f"READ 7200 11 {result:04x}",
              "END 7300"]
    return sorted(lines, key=lambda line: int(line.split()[1]))


BLOCKED_STATUS = bw.STATUS_MBIST_DONE | bw.STATUS_MBIST_FAIL | bw.STATUS_TX_BUSY
CLEAN_STATUS = bw.STATUS_MBIST_DONE | bw.STATUS_TX_BUSY


@pytest.mark.parametrize("spans, status, result, good", [
    ([(1040, 6240)], BLOCKED_STATUS, 0x3FF, True),
    ([(1040, 6240)], CLEAN_STATUS, 0x000, False),
    ([(1040, 6240)], BLOCKED_STATUS, 0x001, False),
    ([], BLOCKED_STATUS, 0x3FF, False),
    ([], CLEAN_STATUS, 0x000, True),
    ([(3000, 4000)], BLOCKED_STATUS, 0x3FF, True),
    ([(3000, 4000)], CLEAN_STATUS, 0x000, True),
])
def test_memory_test_with_test_mode_high_fails_every_macro(spans, status, result, good):
    report = check(memory_test_log(spans, status, result))
    assert report.passed == good, report.problems


def test_pins_are_not_judged_while_test_mode_is_high():
    lines = ["RESET 0 10", "READY 620", "TEST 700 1", "READ 800 00 1234", "REC 820 A 00080000", "WORD 900 800000",
             "TEST 1000 0", "READ 1100 00 b7d1", "END 1200"]
    report = check(lines)
    assert report.passed, report.problems
    assert any("test_mode" in note for note in report.notes)


@pytest.mark.parametrize("cycle, value, good", [(650, 0x0000, True), (650, 0xB7D1, True), (600, 0x0000, False),
                                                (717, 0xB7D1, True), (717, 0x0000, True), (725, 0x0000, False)])
def test_read_cut_by_a_reset_before_its_data_is_loaded_may_return_zero(cycle, value, good):
    lines = ["RESET 0 10", "READY 620", "RESET 700 712", f"READ {cycle} 00 {value:04x}", "READY 1320", "END 1500"]
    assert check(lines).passed == good


@pytest.mark.parametrize("cycle, value, good", [(706, 0x0A5A, False), (715, 0x0A5A, True), (715, 0x0321, True),
                                                (725, 0x0321, False)])
def test_write_in_the_reset_handover_clear_may_be_lost(cycle, value, good):
    lines = ["RESET 0 10", "READY 620", "RESET 700 712", f"WRITE {cycle} 03 0a5a", "READY 1320",
             f"READ 1400 03 {value:04x}", "END 1500"]
    assert check(lines).passed == good
