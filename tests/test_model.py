# =============================================================================
# test_model.py
# Checks of the reference model on hand-made inputs
# =============================================================================

import filecmp
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import pcie_rx_model as model  # noqa: E402

SEED_LANE0 = 0x1DBFBC


# -----------------------------------------------------------------------------
# Helpers written from the interface specification
# -----------------------------------------------------------------------------

def crc_field(data, width, polynomial, start):
    register = model.crc_residue(data, width, polynomial, start)
    value = ~register & ((1 << width) - 1)
    return [sum(((value >> (width - 1 - (8 * k + i))) & 1) << i for i in range(8))
            for k in range(width // 8)]


def gen3_masks(count, state=SEED_LANE0):
    masks = []
    for _ in range(count):
        mask = 0
        for i in range(8):
            bit = (state >> 22) & 1
            mask |= bit << i
            state = ((state << 1) & 0x7FFFFF) ^ (0x210125 if bit else 0)
        masks.append(mask)
    return masks


def block_words(symbols):
    return [symbols[k] | symbols[k + 1] << 8 | symbols[k + 2] << 16 | symbols[k + 3] << 24
            for k in range(0, 16, 4)]


def x1_gen3_lines(data_symbols):
    """Lane 0 at 8 GT/s: lock, EIEOS, TS2, SDS, then one data block."""
    ts1 = [0x1E] + [0x4A] * 15
    ts2 = [0x2D] + [0x45] * 15
    eieos = [0x00, 0xFF] * 8
    sds = [0xE1] + [0x55] * 15
    words = []
    for symbols in [ts1] * 8 + [eieos, ts2, sds]:
        words += [(w, 0b01 if k == 0 else 0) for k, w in enumerate(block_words(symbols))]
    # The data block follows TS2 and SDS: 32 symbols since the seed.
    masks = gen3_masks(32 + 16)[32:]
    scrambled = [value ^ mask for value, mask in zip(data_symbols, masks)]
    words += [(w, 0b10 if k == 0 else 0) for k, w in enumerate(block_words(scrambled))]
    lines = [(0, 0, 0)] * 100
    for word, header in words:
        lines += [(1, header, word), (0, 0, 0), (0, 0, 0), (0, 0, 0)]
    return lines + [(0, 0, 0)] * 700


# -----------------------------------------------------------------------------
# Codes and CRCs
# -----------------------------------------------------------------------------

def test_crc_residues():
    data = [0x00, 0x05, 0x40, 0x00, 0x00, 0x01, 0x01, 0x00, 0x00, 0x0F, 0x12, 0x34, 0x56, 0x78]
    lcrc = crc_field(data, 32, 0x04C11DB7, 0xFFFFFFFF)
    assert model.lcrc_residue(data + lcrc) == 0xC704DD7B
    inverted = [b ^ 0xFF for b in lcrc]
    assert model.lcrc_residue(data + inverted) == 0
    dllp = [0x00, 0x00, 0x01, 0x23]
    assert model.dllp_residue(dllp + crc_field(dllp, 16, 0x100B, 0xFFFF)) == 0xF6AA


def test_8b10b_codes():
    assert model.decode_symbol("0011111010", -1) == (0xBC, True, False, +1)
    assert model.decode_symbol("1100000101", +1) == (0xBC, True, False, -1)
    assert model.decode_symbol("1010101010", -1) == (0xB5, False, False, -1)
    # K28.5 of the wrong column is a disparity error, not a code violation
    assert model.decode_symbol("1100000101", -1) == (0xBC, True, True, -1)
    assert model.decode_symbol("0011011000", -1)[2]


def test_gen1_scrambler_start():
    state = 0xFFFF
    masks = []
    for _ in range(4):
        mask, state = model._scramble_8b10b(state)
        masks.append(mask)
    assert masks == [0xFF, 0x17, 0xC0, 0x14]


def test_fcrc_and_parity():
    # Length 5: bits 10..0 are 00000000101, fed through X^4 + X + 1 from zero
    assert model.fcrc_of(5) == 0xF
    assert model.fcrc_of(0) == 0


def test_decode_errors_8b10b():
    # Code violation recorded as 00h, disparity error keeps its value, and
    # the scrambler advances over both
    symbols = [(0x12, False, False, 10, False), (0x34, False, True, 11, True),
               (0x56, False, True, 12, False), (0x78, False, False, 13, False)]
    words = model._words_8b10b(symbols)
    assert len(words) == 1
    assert words[0].data == [0x12 ^ 0xFF, 0x00, 0x56 ^ 0xC0, 0x78 ^ 0x14]
    assert words[0].flags == [0, model.FLAG_ERROR, model.FLAG_ERROR, 0]


def scrambler_masks(count):
    state = 0xFFFF
    masks = []
    for _ in range(count):
        mask, state = model._scramble_8b10b(state)
        masks.append(mask)
    return masks


def test_com_pad_starts_training_set():
    # Link and lane numbers not yet assigned: the data symbols stay as sent,
    # and the scrambler still advances over all 15 symbols after the COM
    pad = [(0xF7, True)] * 2
    fields = [(value, False) for value in [0x20, 0x02, 0x00] + [0x4A] * 10]
    after = [(value, False) for value in [0x12, 0x34, 0x56, 0x78]]
    symbols = [(value, control, False, 100 + k, False)
               for k, (value, control) in enumerate([(0xBC, True)] + pad + fields + after)]
    words = model._words_8b10b(symbols)
    assert len(words) == 5
    data = [byte for word in words[:4] for byte in word.data]
    flags = [flag for word in words[:4] for flag in word.flags]
    assert data == [0xBC, 0xF7, 0xF7, 0x20, 0x02, 0x00] + [0x4A] * 10
    assert flags == [model.FLAG_CONTROL | model.FLAG_OS] * 3 + [model.FLAG_OS] * 13
    masks = scrambler_masks(19)[15:]
    assert words[4].data == [value ^ mask for (value, _), mask in zip(after, masks)]
    assert words[4].flags == [0] * 4


def test_com_with_other_control_symbol_is_one_symbol_set():
    symbols = [(value, control, False, 100 + k, False)
               for k, (value, control) in enumerate([(0xBC, True), (0xFB, True),
                                                     (0x12, False), (0x34, False)])]
    words = model._words_8b10b(symbols)
    assert len(words) == 1
    assert words[0].data == [0xBC, 0xFB] + [v ^ m for v, m in zip([0x12, 0x34],
                                                                  scrambler_masks(3)[1:])]
    assert words[0].flags == [model.FLAG_CONTROL | model.FLAG_OS, model.FLAG_CONTROL, 0, 0]


def test_eieos_data_symbol_stays_as_sent():
    # D10.2 ends the EIEOS unscrambled, and the scrambler advances over it
    eie = [(0xFC, True)] * 14
    after = [(value, False) for value in [0x12, 0x34, 0x56, 0x78]]
    symbols = [(value, control, False, 100 + k, False)
               for k, (value, control) in enumerate([(0xBC, True)] + eie + [(0x4A, False)]
                                                    + after)]
    words = model._words_8b10b(symbols)
    assert len(words) == 5
    data = [byte for word in words[:4] for byte in word.data]
    flags = [flag for word in words[:4] for flag in word.flags]
    assert data == [0xBC] + [0xFC] * 14 + [0x4A]
    assert flags == [model.FLAG_CONTROL | model.FLAG_OS] * 15 + [model.FLAG_OS]
    masks = scrambler_masks(19)[15:]
    assert words[4].data == [value ^ mask for (value, _), mask in zip(after, masks)]
    assert words[4].flags == [0] * 4


@pytest.mark.parametrize("after", [0x3C, 0x1C])
def test_word_held_for_its_com_counts_from_the_com(after):
    # Three data symbols and a COM at cycle 103, and the symbol after the COM
    # (FTS, or SKP for a padded word and a SKP word) at cycle 250
    values = [(0x00, False)] * 3 + [(0xBC, True), (after, True), (0x00, False)]
    cycles = [100, 101, 102, 103, 250, 251]
    symbols = [(value, control, False, cycle, False)
               for (value, control), cycle in zip(values, cycles)]
    words = model._words_8b10b(symbols)
    count = 1 if after == 0x3C else 2
    assert [(word.cycle, word.presented) for word in words[:count]] == [(250, 103)] * count


@pytest.mark.parametrize("phase", [0, 4, 21, 22])
def test_lock_takes_disparity_from_positive_com(phase):
    bits = "10" * 16
    text = bits[:phase] + "1100000101" + "1010101010" * 12
    text += bits[:-len(text) % 32]
    words = [(100 + 6 * k, int(text[32 * k:32 * k + 32][::-1], 2))
             for k in range(len(text) // 32)]
    counters = model.LaneCounters()
    model.front_end_8b10b(words, counters)
    assert counters.locked
    assert counters.errors == []


# -----------------------------------------------------------------------------
# Block lock at 8 GT/s
# -----------------------------------------------------------------------------

def test_header_faults_flag_their_words():
    ts1 = block_words([0x1E] + [0x4A] * 15)
    words = []
    for _ in range(4):
        words += [(w, 0b01 if k == 0 else 0) for k, w in enumerate(ts1)]
    # Misplaced header beside word 2, then a first header of 11, then a good block
    for headers in ([0b10, 0, 0b01, 0], [0b11, 0, 0, 0], [0b10, 0, 0, 0]):
        words += list(zip([0x11111111] * 4, headers))
    stream = [(cycle, word, header) for cycle, (word, header) in enumerate(words)]
    counters = model.LaneCounters()
    lane_words, locks = model.front_end_128b(stream, counters, 0, 2)
    assert [locked for _, locked, *_ in locks] == [True]
    assert len(lane_words) == 12
    error = [model.FLAG_ERROR] * 4
    flags = [word.flags for word in lane_words]
    assert flags[2] == error and flags[4] == error
    assert all(flags[k] == [0] * 4 for k in range(12) if k not in (2, 4))
    assert len(counters.errors) == 2 and counters.slips == []


# -----------------------------------------------------------------------------
# Lane to record at 8 GT/s x1
# -----------------------------------------------------------------------------

def dllp_symbols():
    body = [0x00, 0x00, 0x01, 0x23]
    return [0xF0, 0xAC] + body + crc_field(body, 16, 0x100B, 0xFFFF)


def test_x1_gen3_records():
    data = [0x00] * 5 + dllp_symbols() + [0x00] * 3
    result = model.run(x1_gen3_lines(data), [(0, "control", 0x05)], end_cycle=1400)
    records = [model.record_fields(r.value) for r in result.records]
    assert len(records) == 2

    # Alignment on the block after EIEOS: TS2 and SDS fill the first window
    first = records[0]
    assert first["bytes"] == [0x2D] + [0x45] * 15 + [0xE1] + [0x55] * 15
    assert first["flags"] == [model.FLAG_OS] * 32
    assert (first["rate"], first["width"], first["reverse"], first["padded"]) == (2, 0, 0, 0)

    # The data block is half a window, ended by the idle timeout
    second = records[1]
    assert second["bytes"][:16] == data and second["bytes"][16:] == [0] * 16
    assert second["flags"][:16] == [0] * 5 + [model.FLAG_START] + [0] * 10
    assert second["flags"][16:] == [model.FLAG_CONTROL | model.FLAG_OS] * 16
    assert second["padded"] == 1 and second["slots_used"] == 1
    slot = second["slots"][0]
    assert slot == 1 | (12 << 1) | (1 << 6)
    assert result.counter("DLLP_COUNT") == 1 and result.counter("DLLP_CRC_ERRORS") == 0


def test_bad_dllp_crc_is_flagged():
    symbols = dllp_symbols()
    symbols[7] ^= 0x01
    data = [0x00] * 5 + symbols + [0x00] * 3
    result = model.run(x1_gen3_lines(data), [(0, "control", 0x05)], end_cycle=1400)
    assert result.counter("DLLP_CRC_ERRORS") == 1


# -----------------------------------------------------------------------------
# Framing across windows
# -----------------------------------------------------------------------------

def window_of(data, flags=None):
    window = model.Window.__new__(model.Window)
    window.data = list(data)
    window.flags = list(flags) if flags else [0] * 32
    window.successor = True
    return window


def test_dllp_on_byte_29_closes_in_next_window():
    first = [0x00] * 29 + dllp_symbols()[:3]
    second = dllp_symbols()[3:] + [0x00] * 27
    log = []
    closes, marks, starts = model.frame_128b([window_of(first), window_of(second)], log)
    assert starts == [(0, 29)]
    assert [(c.window, c.position, c.dllp, c.dllp_error) for c in closes] == [(1, 4, 1, 0)]
    assert marks == []


def test_unknown_token_is_framing_error():
    first = [0x00] * 10 + [0x42] + [0x00] * 21
    log = []
    closes, marks, _ = model.frame_128b([window_of(first)], log)
    assert closes == [] and marks == [(0, 10)]


def plain_row(cycle, width=8):
    return (cycle, [model.LaneWord([0] * 4, [0] * 4, cycle) for _ in range(width)])


def test_full_window_finished_by_idle_time():
    rows = [plain_row(100), plain_row(101), plain_row(600)]
    windows, leftover = model.form_windows(rows, [], 8)
    assert leftover == [] and len(windows) == 3
    assert (windows[0].successor, windows[0].ready_cycle) == (True, 101)
    assert (windows[1].successor, windows[1].ready_cycle) == (False, 101 + model.IDLE_TIMEOUT)
    assert windows[2].ready_cycle is None
    with pytest.raises(model.AmbiguousTiming):
        model.form_windows([plain_row(100), plain_row(100 + model.IDLE_TIMEOUT + 10)], [], 8)


# A failed marker check in the cycle that also completes the row before it:
# that row belongs to the window that the restart finishes.
def test_restart_after_rows_of_its_cycle():
    rows = [plain_row(100, 2), plain_row(113, 2), plain_row(126, 2), plain_row(900, 2)]
    windows, leftover = model.form_windows(rows, [(126, 3)], 2)
    assert [len(w.rows) for w in windows] == [3]
    assert (windows[0].successor, windows[0].ready_cycle) == (False, 126)
    assert len(leftover) == 1


# A window that waits for its successor past the idle time is finished by the
# timeout, even when a restart comes before the next row.
def test_idle_time_before_restart():
    rows = [plain_row(100), plain_row(900)]
    windows, _ = model.form_windows(rows, [(500, 1)], 8)
    assert (windows[0].successor, windows[0].ready_cycle) == (False, 100 + model.IDLE_TIMEOUT)


# -----------------------------------------------------------------------------
# Counting
# -----------------------------------------------------------------------------

def test_id_gives_release():
    assert model.ID_VALUE >> 8 == 0x505254
    assert (model.ID_VALUE >> 4) & 0xF == 2
    assert model.ID_VALUE & 0xF == model.CLOSES_PER_WINDOW


def counted(name, cycles, clears=()):
    result = model.Result()
    result.counter_events[name] = list(cycles)
    result.clears = list(clears)
    return result


def test_clear_takes_the_increment_of_its_cycle():
    result = counted("FRAMING_ERRORS", [10, 20, 20, 30, 30], clears=[20])
    assert result.counter("FRAMING_ERRORS") == 2
    assert result.counter("FRAMING_ERRORS", at=20) == 0
    assert result.counter("FRAMING_ERRORS", at=19) == 1


def test_snapshot_leaves_the_increment_of_its_cycle_to_the_next_read():
    result = counted("DLLP_CRC_ERRORS", [10] + [20] * 4)
    assert result.counter("DLLP_CRC_ERRORS", at=20) == 1
    assert result.counter("DLLP_CRC_ERRORS", at=21) == 5


def test_counters_saturate_at_their_width():
    cycles = [k // 8 for k in range(70000)]
    assert counted("FRAMING_ERRORS", cycles).counter("FRAMING_ERRORS") == 0xFFFF
    assert counted("TLP_COUNT", cycles).counter("TLP_COUNT") == 70000
    # A CLEAR starts it again from zero
    result = counted("FRAMING_ERRORS", cycles + [9000, 9001], clears=[8999])
    assert result.counter("FRAMING_ERRORS") == 2


def test_counter_range_while_busy():
    # Eight events a cycle from 1,000 to 2,999
    cycles = [1000 + k // 8 for k in range(8 * 2000)]
    result = counted("FRAMING_ERRORS", cycles)
    latency = model.COUNT_LATENCY
    low, high = result.counter_range("FRAMING_ERRORS", (1600, 1700))
    assert (low, high) == (8 * (1600 - latency - 1000), 8 * (1700 - 1000))
    # Read after the link is idle, with a CLEAR known to within a window
    low, high = result.counter_range("FRAMING_ERRORS", (4000, 4100), clear=(2000, 2100))
    assert (low, high) == (8 * (3000 - 2101), 8 * (3000 - 2001 + latency))
    # Once idle, a read is exact
    assert result.counter_range("FRAMING_ERRORS", (4000, 4100)) == (16000, 16000)
    assert counted("FRAMING_ERRORS", cycles * 5).counter_range(
        "FRAMING_ERRORS", (4000, 4100)) == (0xFFFF, 0xFFFF)


def test_window_of_edb_tokens_holds_eight_framing_errors():
    log = []
    windows = [window_of([0x00] * 32), window_of([0xC0] * 32), window_of([0x00] * 32)]
    closes, marks, _ = model.frame_128b(windows, log)
    assert closes == [] and marks == [(1, 4 * k) for k in range(8)]


def test_window_of_dllps_holds_four_closes():
    log = []
    closes, marks, _ = model.frame_128b([window_of(dllp_symbols() * 4), window_of([0] * 32)], log)
    assert [(c.window, c.position, c.dllp) for c in closes] == [(0, 8 * k + 7, 1) for k in range(4)]
    assert marks == []


def test_stray_end_symbols_are_framing_errors_at_every_byte():
    log = []
    window = window_of([0xFD] * 32, [model.FLAG_CONTROL] * 32)
    closes, marks, _ = model.frame_8b10b([window, window_of([0] * 32)], log)
    assert closes == [] and marks == [(0, j) for j in range(32)]


# -----------------------------------------------------------------------------
# Record FIFO
# -----------------------------------------------------------------------------

def fifo_result(ready_cycles, events):
    result = model.Result()
    for cycle in ready_cycles:
        window = model.Window.__new__(model.Window)
        window.first_cycle = window.ready_cycle = cycle
        result.records.append(model.Record(window, 0, 0))
    model._record_fifo(result, events)
    return result


def overflow_bits(result):
    return [(record.cycle, record.group, (record.value >> 456) & 1) for record in result.records]


def test_fab_reset_drops_and_flags_overflow():
    # Reset at 2000 for 200 fab cycles: 1950 may be lost, 2030 and 2060 are
    # dropped, and 2400 is the next record written.
    result = fifo_result([1000, 1950, 2030, 2060, 2400], [(2000, "fab_reset", 200)])
    assert overflow_bits(result) == [(1000, 0, 0), (1950, 1, 0), (2400, 0, 1)]
    assert result.counter_bounds("FIFO_DROPS") == (2, 3)
    assert result.status() & (1 << 11)


def test_fab_reset_without_traffic_leaves_overflow_clear():
    result = fifo_result([1000, 2400], [(2000, "fab_reset", 200)])
    assert overflow_bits(result) == [(1000, 0, 0), (2400, 0, 0)]
    assert result.counter_bounds("FIFO_DROPS") == (0, 0)


def test_window_near_fab_reset_release_is_refused():
    with pytest.raises(model.AmbiguousTiming):
        fifo_result([2100], [(2000, "fab_reset", 200)])


def test_held_ready_fills_fifo():
    windows = [1100 + k for k in range(133)]
    result = fifo_result(windows + [2200], [(1000, "ready_hold", 2000)])
    bits = overflow_bits(result)
    assert len(bits) == 131
    assert all(group == 0 and not flag for _, group, flag in bits[:128])
    assert [group for _, group, _ in bits[128:130]] == [1, 1]
    assert bits[-1] == (2200, 0, 1)
    assert result.counter_bounds("FIFO_DROPS") == (3, 5)


# -----------------------------------------------------------------------------
# Deskew depth
# -----------------------------------------------------------------------------

def lanes_with_skew(skew):
    lanes = []
    for lane, delay in enumerate([0, skew]):
        words = [model.LaneWord([0] * 4, [0] * 4, 100 + delay + k,
                                marker=model.MARK_SKP if k == 80 else 0)
                 for k in range(200)]
        lanes.append(words)
    locks = [[(50, True)], [(50 + skew, True)]]
    return lanes, locks


# At 64 words lane 0 gives up one word before lane 1's marker arrives; lane 1
# then holds that marker alone and fails too.
@pytest.mark.parametrize("skew, errors", [(0, 0), (63, 0), (64, 2)])
def test_deskew_depth(skew, errors):
    lanes, locks = lanes_with_skew(skew)
    rows, deskew_errors, restarts, aligned = model.align(lanes, locks, guard=0)
    assert len(deskew_errors) == errors
    assert aligned == (errors == 0)
    if not errors:
        assert rows[0][1][0].marker == model.MARK_SKP


# -----------------------------------------------------------------------------
# Alignment at lock
# -----------------------------------------------------------------------------

def lanes_from(first, markers, count=100, presented=None):
    """Two lanes of words one cycle apart from cycle first; markers: {index: type}."""
    lanes = []
    for _ in range(2):
        words = []
        for k in range(count):
            word = model.LaneWord([0] * 4, [0] * 4, first + k, marker=markers.get(k, 0))
            if k == 0 and presented is not None:
                word.presented = presented
            words.append(word)
        lanes.append(words)
    return lanes


def test_first_lock_takes_marker_in_next_word():
    lanes = lanes_from(16, {0: model.MARK_SDS})
    rows, deskew_errors, _, aligned = model.align(lanes, [[(15, True)], [(12, True)]])
    assert aligned and not deskew_errors
    assert [word.marker for word in rows[0][1]] == [model.MARK_SDS] * 2
    assert rows[0][0] == 16


def test_marker_ahead_of_first_lock():
    # A marker shortly before the lock may still be in its front end when
    # the lock acts; one well before it is left.
    lanes = lanes_from(10, {4: model.MARK_SDS, 90: model.MARK_SKP})
    with pytest.raises(model.AmbiguousTiming):
        model.align(lanes, [[(15, True)], [(15, True)]])
    rows, deskew_errors, _, aligned = model.align(lanes, [[(40, True)], [(40, True)]])
    assert aligned and not deskew_errors
    assert rows[0][0] == 100 and rows[0][1][0].marker == model.MARK_SKP


@pytest.mark.parametrize("first, presented", [(16, None), (20, 16), (20, 12)])
def test_marker_that_meets_first_lock_is_refused(first, presented):
    # Lane 1 locks at 16. A marker in that PHY word, or a SKP COM word at
    # 8b/10b rates that reaches from it or before it to a later one, may
    # fall on either side.
    lanes = lanes_from(first, {0: model.MARK_SKP}, presented=presented)
    with pytest.raises(model.AmbiguousTiming):
        model.align(lanes, [[(10, True)], [(16, True)]])


def test_lock_on_skp_block_is_refused():
    lanes = lanes_from(16, {0: model.MARK_SDS})
    with pytest.raises(model.AmbiguousTiming):
        model.align(lanes, [[(15, True)], [(15, True, True)]])


@pytest.mark.parametrize("back", [30, 40])
def test_lock_after_loss_takes_marker_in_next_word(back):
    # Lane 0 loses lock at 30 and locks again at back, at 30 in the PHY word
    # of the loss. A marker in the next word is taken.
    locks = [[(10, True), (30, False), (back, True)], [(10, True)]]
    rows, deskew_errors, restarts, aligned = model.align(
        lanes_from(back + 1, {0: model.MARK_SKP}), locks)
    assert aligned and not deskew_errors and not restarts
    assert rows[0][0] == back + 1 and rows[0][1][0].marker == model.MARK_SKP


def test_marker_near_lock_after_loss_is_refused():
    # A marker in the PHY word of the returning lock may fall either way, and
    # so may one that the aligned lanes passed on shortly before the loss
    locks = [[(10, True), (60, False), (60, True)], [(10, True)]]
    with pytest.raises(model.AmbiguousTiming):
        model.align(lanes_from(60, {0: model.MARK_SKP}), locks)
    with pytest.raises(model.AmbiguousTiming):
        model.align(lanes_from(11, {0: model.MARK_SKP, 40: model.MARK_SKP}), locks)
    lanes = lanes_from(11, {0: model.MARK_SKP, 90: model.MARK_SKP})
    rows, deskew_errors, restarts, aligned = model.align(lanes, locks)
    assert aligned and not deskew_errors and restarts == [(60, 49)]
    assert rows[49][0] == 101 and rows[49][1][0].marker == model.MARK_SKP


def test_sds_after_fourth_ts1_block_is_taken():
    ts1 = [0x1E] + [0x4A] * 15
    sds = [0xE1] + [0x55] * 15
    data = list(range(16))
    words = []
    for symbols in [ts1] * 4 + [sds]:
        words += [(w, 0b01 if k == 0 else 0) for k, w in enumerate(block_words(symbols))]
    # L takes the seed at lock and the SDS advances it 16 symbols
    scrambled = [value ^ mask for value, mask in zip(data, gen3_masks(32)[16:])]
    words += [(w, 0b10 if k == 0 else 0) for k, w in enumerate(block_words(scrambled))]
    lines = [(0, 0, 0)] * 100 + [(1, header, word) for word, header in words]
    lines += [(0, 0, 0)] * 700
    result = model.run(lines, [(0, "control", 0x05)], end_cycle=len(lines))
    assert len(result.records) == 1
    record = result.records[0]
    assert record.cycle == 116
    assert model.record_fields(record.value)["bytes"] == sds + data


# -----------------------------------------------------------------------------
# Committed cases
# -----------------------------------------------------------------------------

def test_committed_cases_match_generator(tmp_path):
    root = Path(__file__).resolve().parents[1]
    subprocess.run([sys.executable, str(root / "tests" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    runs = sorted(p.name for p in tmp_path.iterdir())
    assert runs == sorted(gen_cases.CASE_BUILDERS)
    for run in runs:
        for name in ("phy.hex", "script.hex", "records.hex", "record_info.hex"):
            committed = root / "tests" / "cases" / run / name
            assert committed.exists(), committed
            assert filecmp.cmp(committed, tmp_path / run / name, shallow=False), committed
