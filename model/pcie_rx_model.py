# =============================================================================
# pcie_rx_model.py
# Reference model of the pcie_rx_tile receive decode tile
# =============================================================================

import math
from collections import deque

CLOSES_PER_WINDOW = 2
RELEASE = 2
ID_VALUE = 0x50525400 | (RELEASE << 4) | CLOSES_PER_WINDOW

IDLE_TIMEOUT = 256
DESKEW_DEPTH = 63

# Latest core cycle, after its last row at the pins, at which a window's
# events reach their counters. Four cycles after the record is offered is
# specified, but not when the record is offered after the row, so the bound
# covers the idle time of a window that waits for its successor.
COUNT_LATENCY = 256

# Record FIFO. The specification states no latency from a window to its
# FIFO write, nor how soon the FIFO re-opens, so the model takes generous
# bounds for both and refuses any outcome that falls within them.
FIFO_DEPTH = 128
OUTPUT_STAGE = 2
FAB_PER_CORE = 1.1
WRITE_LATENCY = 100
RESET_SEEN = 16
REOPEN_TIME = 100
HOLD_GUARD = 150

GEN3_SEEDS = [0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB,
              0x010F12, 0x19CFC9, 0x0277CE, 0x1BB807]

LCRC_RESIDUE = 0xC704DD7B
DLLP_RESIDUE = 0xF6AA

FLAG_CONTROL = 1
FLAG_OS = 2
FLAG_ERROR = 4
FLAG_START = 8
PAD = (0x00, FLAG_CONTROL | FLAG_OS)

MARK_SKP = 1
MARK_SDS = 2
MARK_EIEOS = 3

COUNTER_NAMES = ["TLP_COUNT", "DLLP_COUNT", "LCRC_ERRORS", "ECRC_ERRORS", "DLLP_CRC_ERRORS",
                 "NULLIFIED", "FRAMING_ERRORS", "CLOSE_OVERFLOWS", "FIFO_DROPS", "DESKEW_ERRORS"]
COUNTER_ADDRESS = {name: 0x10 + 4 * k for k, name in enumerate(COUNTER_NAMES)}
COUNTER_BITS = {name: (32 if name in ("TLP_COUNT", "DLLP_COUNT") else 16) for name in COUNTER_NAMES}


class AmbiguousTiming(Exception):
    """Raised when an outcome would depend on the tile's internal latency."""


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

class Config:
    def __init__(self, value):
        self.value = value
        self.enable = value & 1
        self.rate = min((value >> 1) & 7, 4)
        self.width_code = (value >> 4) & 3
        self.width = 1 << self.width_code
        self.reverse = (value >> 6) & 1

    @property
    def encoding_8b10b(self):
        return self.rate < 2

    def physical_lane(self, logical):
        return self.width - 1 - logical if self.reverse else logical


# -----------------------------------------------------------------------------
# CRC
# -----------------------------------------------------------------------------

def crc_residue(data, width, polynomial, start):
    register = start
    mask = (1 << width) - 1
    top = width - 1
    for byte in data:
        for i in range(8):
            feedback = ((byte >> i) & 1) ^ ((register >> top) & 1)
            register = ((register << 1) & mask) ^ (polynomial if feedback else 0)
    return register


def lcrc_residue(data):
    return crc_residue(data, 32, 0x04C11DB7, 0xFFFFFFFF)


def dllp_residue(data):
    return crc_residue(data, 16, 0x100B, 0xFFFF)


def fcrc_of(length):
    register = 0
    for i in range(10, -1, -1):
        feedback = ((length >> i) & 1) ^ ((register >> 3) & 1)
        register = ((register << 1) & 0xF) ^ (0x3 if feedback else 0)
    return register


# -----------------------------------------------------------------------------
# 8b/10b decode table
# -----------------------------------------------------------------------------

# Data 5b/6b and 3b/4b sub-blocks as sent with negative running disparity,
# in transmission order (abcdei, fghj).
_SIX_MINUS = {
    0: "100111", 1: "011101", 2: "101101", 3: "110001", 4: "110101", 5: "101001",
    6: "011001", 7: "111000", 8: "111001", 9: "100101", 10: "010101", 11: "110100",
    12: "001101", 13: "101100", 14: "011100", 15: "010111", 16: "011011", 17: "100011",
    18: "010011", 19: "110010", 20: "001011", 21: "101010", 22: "011010", 23: "111010",
    24: "110011", 25: "100110", 26: "010110", 27: "110110", 28: "001110", 29: "101110",
    30: "011110", 31: "101011"}
_FOUR_MINUS = {0: "1011", 1: "1001", 2: "0101", 3: "1100", 4: "1101", 5: "1010", 6: "0110", 7: "1110"}
_FOUR_K_MINUS = {0: "1011", 1: "0110", 2: "1010", 3: "1100", 4: "1101", 5: "0101", 6: "1001", 7: "0111"}
_CONTROL = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE]


def _flip(code):
    return code.translate(str.maketrans("01", "10"))


def _rd_after(code, rd):
    ones = code.count("1")
    if 2 * ones > len(code) or code in ("000111", "0011"):
        return +1
    if 2 * ones < len(code) or code in ("111000", "1100"):
        return -1
    return rd


def _sub(code_minus, rd):
    unbalanced = code_minus.count("1") * 2 != len(code_minus)
    if rd > 0 and (unbalanced or code_minus in ("111000", "1100")):
        return _flip(code_minus)
    return code_minus


def _build_decode_table():
    table = {}
    for rd in (-1, +1):
        for value in range(256):
            x, y = value & 31, value >> 5
            six = _sub(_SIX_MINUS[x], rd)
            mid = _rd_after(six, rd)
            if y == 7 and ((mid < 0 and x in (17, 18, 20)) or (mid > 0 and x in (11, 13, 14))):
                four = "0111" if mid < 0 else "1000"
            else:
                four = _sub(_FOUR_MINUS[y], mid)
            table[(rd, six + four)] = (value, False, _rd_after(four, mid))
        for value in _CONTROL:
            x, y = value & 31, value >> 5
            six = _sub("001111" if x == 28 else _SIX_MINUS[x], rd)
            mid = _rd_after(six, rd)
            # Control 4b sub-blocks alternate with disparity even when balanced.
            four = _FOUR_K_MINUS[y] if mid < 0 else _flip(_FOUR_K_MINUS[y])
            table[(rd, six + four)] = (value, True, _rd_after(four, mid))
    return table


DECODE_TABLE = _build_decode_table()
VALID_CODES = {code for _, code in DECODE_TABLE}
COM_CODES = {"0011111010": -1, "1100000101": +1}


def decode_symbol(code, rd):
    """Return (value, control, error, running disparity after).

    A code of the other column decodes to its value with the error set; a
    code in neither column decodes to 00h data."""
    entry = DECODE_TABLE.get((rd, code))
    if entry:
        return entry[0], entry[1], False, entry[2]
    other = DECODE_TABLE.get((-rd, code))
    if other:
        return other[0], other[1], True, other[2]
    return 0x00, False, True, _rd_after(code[6:], _rd_after(code[:6], rd))


# -----------------------------------------------------------------------------
# Lane words
# -----------------------------------------------------------------------------

class LaneWord:
    """A word is complete at cycle. Its stamp counts from presented, the cycle
    in which its last symbol was at the pins, which is earlier for a word that
    waits for the symbol after its COM."""
    __slots__ = ("data", "flags", "marker", "skp", "eios", "cycle", "presented")

    def __init__(self, data, flags, cycle, marker=0, skp=False, eios=False, presented=None):
        self.data = data
        self.flags = flags
        self.cycle = cycle
        self.marker = marker
        self.skp = skp
        self.eios = eios
        self.presented = cycle if presented is None else presented


class LaneCounters:
    def __init__(self):
        self.errors = []
        self.slips = []
        self.locked = False


# -----------------------------------------------------------------------------
# Lane front end at 2.5 and 5 GT/s
# -----------------------------------------------------------------------------

def front_end_8b10b(words, counters):
    """words: [(cycle, data)]. Return (lane words, lock events [(cycle, locked)])."""
    bits = []
    bit_cycle = []
    for cycle, data in words:
        for i in range(32):
            bits.append((data >> i) & 1)
            bit_cycle.append(cycle)
    text = "".join(map(str, bits))

    sessions = []
    lock_events = []
    position = 0
    while True:
        found = _find_com(text, position)
        if found is None:
            break
        start, rd = found
        symbols = []
        errors_since_com = 0
        position = start
        lost = False
        while position + 10 <= len(text):
            code = text[position:position + 10]
            cycle = bit_cycle[position + 9]
            value, control, error, rd_next = decode_symbol(code, rd)
            if not symbols:
                lock_events.append((cycle, True))
                counters.locked = True
            rd = rd_next
            position += 10
            if error:
                counters.errors.append(cycle)
                errors_since_com += 1
            elif control and value == 0xBC:
                errors_since_com = 0
            violation = error and code not in VALID_CODES
            symbols.append((value, control, error, cycle, violation))
            if errors_since_com == 16:
                counters.slips.append(cycle)
                counters.locked = False
                lock_events.append((cycle, False))
                lost = True
                break
        sessions.append(symbols)
        if not lost:
            break

    lane_words = []
    for symbols in sessions:
        lane_words.extend(_words_8b10b(symbols))
    return lane_words, lock_events


def _find_com(text, start):
    best = None
    for pattern, rd in COM_CODES.items():
        index = text.find(pattern, start)
        if index >= 0 and (best is None or index < best[0]):
            best = (index, rd)
    return best


def _words_8b10b(symbols):
    words = []
    current = []
    state = 0xFFFF
    in_set = 0
    set_kind = None
    k = 0
    ready = None
    while k < len(symbols):
        value, control, error, cycle, violation = symbols[k]

        # SKP ordered set: own lane word, SKP symbols dropped
        if control and value == 0xBC and not error:
            if k + 1 >= len(symbols):
                break
            after = symbols[k + 1]
            if after[1] and after[0] == 0x1C and not after[2]:
                # The padded word counts as presented with the COM that ends it
                ready = after[3]
                if current:
                    current += [PAD] * (4 - len(current))
                    words.append(_lane_word(current, ready, presented=cycle))
                    current = []
                state = 0xFFFF
                com = (0xBC, FLAG_CONTROL | FLAG_OS)
                words.append(LaneWord([0xBC, 0, 0, 0], [com[1]] + [PAD[1]] * 3, ready,
                                      marker=MARK_SKP, skp=True, presented=cycle))
                k += 1
                while k < len(symbols) and symbols[k][1] and symbols[k][0] == 0x1C \
                        and not symbols[k][2]:
                    k += 1
                in_set = 0
                continue
            state = 0xFFFF
            kind = {0x7C: "eios", 0xFC: "eieos", 0x3C: "fts", 0xF7: "ts"}.get(after[0]) \
                if after[1] else None
            if after[2]:
                kind = None
            if kind is None and not after[1] and not after[2]:
                kind = "ts"
            set_kind = kind
            in_set = {"eios": 4, "eieos": 16, "fts": 4, "ts": 16}.get(kind, 1)
            current.append((0xBC, FLAG_CONTROL | FLAG_OS, set_kind == "eios"))
            in_set -= 1
            k += 1
            # A word holding a COM is known only once the symbol after it
            # has shown that the set is not a SKP ordered set.
            ready = after[3]
            if len(current) == 4:
                words.append(_lane_word(current, ready, presented=cycle))
                current = []
                ready = None
            continue

        # Every other symbol
        if control and value == 0x1C and not error:
            mask = 0
        else:
            mask, state = _scramble_8b10b(state)
        error_flag = FLAG_ERROR if error else 0
        if violation:
            entry = (0x00, FLAG_ERROR | (FLAG_OS if in_set else 0), in_set and set_kind == "eios")
        elif in_set:
            # Data symbols of every ordered set are sent unscrambled
            entry = (value, FLAG_OS | (FLAG_CONTROL if control else 0) | error_flag,
                     set_kind == "eios")
        elif control:
            entry = (value, FLAG_CONTROL | error_flag, False)
        else:
            entry = (value ^ mask, error_flag, False)
        if in_set:
            in_set -= 1
        current.append(entry)
        if len(current) == 4:
            words.append(_lane_word(current, max(cycle, ready or 0)))
            current = []
            ready = None
        k += 1
    return words


def _lane_word(entries, cycle, presented=None):
    return LaneWord([e[0] for e in entries], [e[1] for e in entries], cycle,
                    eios=any(len(e) > 2 and e[2] for e in entries), presented=presented)


def _scramble_8b10b(state):
    mask = 0
    for i in range(8):
        bit = (state >> 15) & 1
        mask |= bit << i
        state = ((state << 1) & 0xFFFF) ^ (0x0039 if bit else 0)
    return mask, state


# -----------------------------------------------------------------------------
# Lane front end at 8, 16 and 32 GT/s
# -----------------------------------------------------------------------------

def _scramble_128b(state):
    mask = 0
    for i in range(8):
        bit = (state >> 22) & 1
        mask |= bit << i
        state = ((state << 1) & 0x7FFFFF) ^ (0x210125 if bit else 0)
    return mask, state


def front_end_128b(words, counters, logical_lane, rate):
    """words: [(cycle, data, header)]. Return (lane words, lock events)."""
    seed = GEN3_SEEDS[logical_lane]
    skp_ends = (0xE1, 0x78) if rate >= 3 else (0xE1,)
    lane_words = []
    lock_events = []
    state = seed
    mode = "search"
    good = 0
    bad_run = 0
    after_eieos = False
    k = 0
    while k < len(words):
        cycle, data, header = words[k]
        if mode == "search":
            if header not in (1, 2):
                k += 1
                continue
            mode = "check"
            good = 0

        # Collect one block
        first_symbol = data & 0xFF
        if header == 1 and first_symbol == 0xAA:
            kind = "skp"
        elif header == 1:
            kind = "os"
        else:
            kind = "data"
        limit = 6 if kind == "skp" else 4
        ended = kind != "skp"
        block = []
        header_faults = []
        for j in range(limit):
            if k + j >= len(words):
                break
            word = words[k + j]
            header_faults.append(word[2] not in (1, 2) if j == 0 else word[2] != 0)
            block.append(word)
            if kind == "skp" and j > 0 and (word[1] & 0xFF) in skp_ends:
                ended = True
                break
        if len(block) < limit and not (kind == "skp" and ended):
            break
        bad = any(header_faults) or not ended
        k += len(block)

        if mode == "check":
            if bad:
                mode = "search"
                continue
            good += 1
            if good == 4:
                mode = "locked"
                bad_run = 0
                state = seed
                after_eieos = False
                counters.locked = True
                lock_events.append((block[-1][0], True, kind == "skp"))
            continue

        # Locked
        if bad:
            counters.errors.append(block[-1][0])
            bad_run += 1
            if bad_run == 4:
                counters.slips.append(block[-1][0])
                counters.locked = False
                lock_events.append((block[-1][0], False))
                mode = "search"
                continue
        else:
            bad_run = 0

        symbols = []
        for _, data, _ in block:
            symbols += [(data >> (8 * i)) & 0xFF for i in range(4)]
        error_flags = [FLAG_ERROR if fault else 0 for fault in header_faults for _ in range(4)]
        if kind == "skp" and not bad:
            end_word = block[-1]
            flags = [FLAG_OS] * 4
            lane_words.append(LaneWord([(end_word[1] >> (8 * i)) & 0xFF for i in range(4)],
                                       flags, end_word[0], marker=MARK_SKP, skp=True))
            continue
        if kind == "data":
            out = []
            for value in symbols:
                mask, state = _scramble_128b(state)
                out.append(value ^ mask)
            flags = error_flags
            marker = MARK_EIEOS if after_eieos else 0
            after_eieos = False
        else:
            out = symbols
            for _ in symbols:
                _, state = _scramble_128b(state)
            flags = [FLAG_OS | flag for flag in error_flags]
            first = symbols[0]
            marker = 0
            if first == 0x00 and not bad:
                state = seed
                after_eieos = True
            else:
                if after_eieos:
                    marker = MARK_EIEOS
                elif first == 0xE1 and not bad:
                    marker = MARK_SDS
                after_eieos = False
        for j, (word_cycle, _, _) in enumerate(block):
            lane_words.append(LaneWord(out[4 * j:4 * j + 4], flags[4 * j:4 * j + 4], word_cycle,
                                       marker=marker if j == 0 else 0,
                                       eios=(kind == "os" and not bad and symbols[0] == 0x66)))
    return lane_words, lock_events


# -----------------------------------------------------------------------------
# Deskew and alignment
# -----------------------------------------------------------------------------

def align(lanes, lock_events, guard=24):
    """lanes: per logical lane, [LaneWord]. Return (rows, deskew error cycles,
    restarts, aligned at the end).

    A restart is (cycle, rows before it). The rows that a cycle completes ahead
    of a failed marker check come before the restart that the check makes,
    although they share its cycle.

    lock_events: per logical lane, [(cycle, locked)] or [(cycle, locked, on_marker)],
    on_marker being true when the word that completes the lock is a marker.
    guard: cycles before the lanes' lock in which no marker may lie. Before a
    first lock that is a marker seen while a lane is not locked; before a
    lock that returns after a loss it is any marker, since one that the
    aligned lanes passed on just before the loss may still be in a front
    end when the lock acts."""
    width = len(lanes)
    events = []
    for lane, items in enumerate(lock_events):
        for item in items:
            cycle, locked_now = item[:2]
            on_marker = len(item) > 2 and item[2]
            events.append((cycle, 0, lane, (locked_now, on_marker)))
    for lane, items in enumerate(lanes):
        for order, word in enumerate(items):
            events.append((word.cycle, 1, lane, order))
    events.sort()

    locked = [False] * width
    taken = [False] * width
    buffers = [deque() for _ in range(width)]
    further = [0] * width
    marker_type = None
    aligned = False
    rows = []
    deskew_errors = []
    restarts = []
    all_locked_cycle = None
    discarded_marker = None
    last_marker = None
    returning = False

    def restart():
        nonlocal marker_type, aligned
        marker_type = None
        aligned = False
        for lane in range(width):
            taken[lane] = False
            buffers[lane].clear()
            further[lane] = 0

    index = 0
    while index < len(events):
        cycle = events[index][0]
        while index < len(events) and events[index][0] == cycle:
            _, kind, lane, item = events[index]
            index += 1
            if kind == 0:
                locked_now, on_marker = item
                locked[lane] = locked_now
                if not locked_now:
                    if aligned:
                        restarts.append((cycle, len(rows)))
                    restart()
                    all_locked_cycle = None
                    returning = True
                elif all(locked):
                    all_locked_cycle = cycle
                    if on_marker:
                        raise AmbiguousTiming(f"lane {lane} locks on a marker at {cycle}")
                    near = last_marker if returning else discarded_marker
                    if near is not None and cycle - near < guard:
                        raise AmbiguousTiming(f"marker at {near} near lock of all "
                                              f"lanes at {cycle}")
                continue
            word = lanes[lane][item]

            # A lock, first or returning after a loss, takes markers from
            # the next PHY word on, and one whose words reach the word that
            # completes it may fall either way (interface specification,
            # section 6). A marker shortly before the lock may still be in
            # its front end when the lock acts, so markers near it are
            # refused at the lock.
            if word.marker:
                last_marker = cycle
                if all_locked_cycle is not None and word.presented <= all_locked_cycle:
                    raise AmbiguousTiming(f"marker {word.marker} of lane {lane} from {word.presented} to {cycle} meets lock "
                                          f"of all lanes at {all_locked_cycle}")

            if aligned:
                buffers[lane].append(word)
            elif all(locked):
                if taken[lane]:
                    buffers[lane].append(word)
                    further[lane] += 1
                elif word.marker and marker_type in (None, word.marker):
                    marker_type = word.marker
                    taken[lane] = True
                    buffers[lane].append(word)
                    further[lane] = 0
            elif word.marker:
                discarded_marker = cycle
        if not aligned and all(taken):
            aligned = True
        if not aligned and any(taken[lane] and further[lane] >= DESKEW_DEPTH
                               for lane in range(width)):
            deskew_errors.append(cycle)
            restart()
        while aligned and all(buffers):
            row = [buffers[lane].popleft() for lane in range(width)]
            markers = {word.marker for word in row}
            if markers != {0} and len(markers) > 1:
                deskew_errors.append(cycle)
                restarts.append((cycle, len(rows)))
                restart()
                break
            rows.append((max(word.cycle for word in row), row))
    return rows, deskew_errors, restarts, aligned


# -----------------------------------------------------------------------------
# Windows
# -----------------------------------------------------------------------------

class Window:
    def __init__(self, rows, width):
        self.rows = rows
        # The stamp counts from the first row's last word at the pins
        self.first_cycle = max(word.presented for word in rows[0][1])
        self.last_cycle = rows[-1][0]
        self.data = [PAD[0]] * 32
        self.flags = [PAD[1]] * 32
        for r, (_, words) in enumerate(rows):
            for lane, word in enumerate(words):
                for symbol in range(4):
                    j = 4 * width * r + symbol * width + lane
                    self.data[j] = word.data[symbol]
                    self.flags[j] = word.flags[symbol]
        self.successor = True
        self.ready_cycle = None
        self.closes = []
        self.framing = False
        self.group = 0

    @property
    def padded(self):
        return any(self.data[j] == PAD[0] and self.flags[j] == PAD[1] for j in range(32))


def form_windows(rows, restarts, width, timeout_guard=48):
    """Split aligned rows into windows at the restarts that align gives.
    Return windows in order."""
    per_window = 8 // width
    windows = []
    current = []
    last_cycle = None
    restart_set = sorted(restarts)

    def finish(successor, ready=None):
        nonlocal current
        if current:
            window = Window(current, width)
            window.successor = successor
            window.ready_cycle = ready
            windows.append(window)
        current = []

    # Idle timeout up to a row or a restart, for a partly filled window and
    # for a full one that waits for its successor alike
    def idle_until(now):
        waiting = not current and windows and windows[-1].ready_cycle is None
        if (current or waiting) and last_cycle is not None:
            gap = now - last_cycle
            if abs(gap - IDLE_TIMEOUT) < timeout_guard:
                raise AmbiguousTiming(f"row gap of {gap} cycles at {now}")
            if gap > IDLE_TIMEOUT and current:
                finish(False, last_cycle + IDLE_TIMEOUT)
            elif gap > IDLE_TIMEOUT:
                windows[-1].successor = False
                windows[-1].ready_cycle = last_cycle + IDLE_TIMEOUT

    for index, (cycle, row) in enumerate(rows):
        while restart_set and restart_set[0][1] <= index:
            restart = restart_set.pop(0)[0]
            idle_until(restart)
            finish(False, restart)
            if windows and windows[-1].ready_cycle is None:
                windows[-1].successor = False
                windows[-1].ready_cycle = restart

        idle_until(cycle)
        if not current and windows and windows[-1].ready_cycle is None:
            windows[-1].ready_cycle = cycle
        last_cycle = cycle
        if any(word.skp for word in row):
            finish(True, cycle)
            current = [(cycle, row)]
            finish(True)
            continue
        current.append((cycle, row))
        if any(word.eios for word in row):
            finish(False, cycle)
        elif len(current) == per_window:
            finish(True)
    return windows, current


# -----------------------------------------------------------------------------
# Framing
# -----------------------------------------------------------------------------

class Close:
    def __init__(self, window, position, dllp, body, start_window, start_position):
        self.window = window
        self.position = position
        self.dllp = dllp
        self.body = body
        self.lcrc_error = 0
        self.ecrc_present = 0
        self.ecrc_error = 0
        self.dllp_error = 0
        self.nullified = 0
        self.framing = 0
        self.start_window = start_window
        self.start_position = start_position

    def slot(self):
        return (1 | (self.position << 1) | (self.dllp << 6) | (self.lcrc_error << 7)
                | (self.ecrc_present << 8) | (self.ecrc_error << 9) | (self.dllp_error << 10)
                | (self.nullified << 11) | (self.framing << 12))

    def summary(self):
        return {"dllp": self.dllp, "lcrc_error": self.lcrc_error,
                "ecrc_present": self.ecrc_present, "ecrc_error": self.ecrc_error,
                "dllp_error": self.dllp_error, "nullified": self.nullified,
                "framing": self.framing}


def _stream(windows):
    """Flatten windows to (data, flags, window index, position) entries."""
    entries = []
    for index, window in enumerate(windows):
        for j in range(32):
            entries.append((window.data[j], window.flags[j], index, j))
        if not window.successor:
            entries.extend([(PAD[0], PAD[1], index, None)] * 4)
    return entries


def _check_tlp(close, body):
    """body: sequence bytes (two) through the last LCRC byte."""
    covered = [body[0] & 0x0F] + list(body[1:])
    residue = lcrc_residue(covered)
    if close.nullified:
        close.lcrc_error = int(residue != 0)
    else:
        close.lcrc_error = int(residue != LCRC_RESIDUE)
    header = body[2:]
    if len(header) > 2 and header[2] & 0x80:
        close.ecrc_present = 1
        region = list(body[2:-4])
        region[0] |= 0x01
        region[2] |= 0x40
        close.ecrc_error = int(lcrc_residue(region) != LCRC_RESIDUE)


def frame_128b(windows, log):
    entries = _stream(windows)
    closes = []
    framing_marks = []
    starts = []

    def is_data(i):
        return i < len(entries) and not entries[i][1] & (FLAG_OS | FLAG_CONTROL)

    def byte(i):
        return entries[i][0]

    def mark_error(i):
        framing_marks.append(entries[i][2:4])
        log.append(("framing", entries[i][2], entries[i][3]))

    i = 0
    skip = False
    while i < len(entries):
        if not is_data(i):
            skip = False
            i += 1
            continue
        if skip:
            i += 1
            continue
        b0 = byte(i)
        if b0 == 0x00:
            i += 1
        elif b0 == 0x1F and all(is_data(i + n) for n in range(4)) and \
                [byte(i + n) for n in range(4)] == [0x1F, 0x80, 0x90, 0x00]:
            i += 4
        elif b0 & 0x0F == 0x0F:
            if not all(is_data(i + n) for n in range(4)):
                mark_error(i)
                skip = True
                i += 1
                continue
            b1, b2 = byte(i + 1), byte(i + 2)
            length = ((b1 & 0x7F) << 4) | (b0 >> 4)
            check = b2 >> 4
            parity = (bin(length).count("1") + bin(check).count("1") + (b1 >> 7)) & 1
            if parity or check != fcrc_of(length) or length < 5:
                mark_error(i)
                skip = True
                i += 1
                continue
            end = i + 4 * length - 1
            starts.append(entries[i][2:4])
            stop = next((n for n in range(i, end + 1) if not is_data(n)), None)
            if stop is not None:
                mark_error(stop)
                i = stop
                continue
            tlp = [byte(n) for n in range(i, end + 1)]
            close = Close(entries[end][2], entries[end][3], 0, tlp, entries[i][2], entries[i][3])
            following = end + 1
            if all(is_data(following + n) and byte(following + n) == 0xC0 for n in range(4)):
                close.nullified = 1
                i = following + 4
            else:
                i = following
            body = [tlp[2] & 0x0F, tlp[3]] + tlp[4:]
            _check_tlp(close, body)
            if close.ecrc_present and len(body) - 2 < 20:
                close.framing = 1
                close.lcrc_error = close.ecrc_present = close.ecrc_error = 0
                framing_marks.append((close.window, close.position))
            closes.append(close)
            log.append(("close", close))
        elif b0 == 0xF0:
            if not is_data(i + 1) or byte(i + 1) != 0xAC:
                mark_error(i)
                skip = True
                i += 1
                continue
            end = i + 7
            starts.append(entries[i][2:4])
            stop = next((n for n in range(i, end + 1) if not is_data(n)), None)
            if stop is not None:
                mark_error(stop)
                i = stop
                continue
            body = [byte(n) for n in range(i + 2, end + 1)]
            close = Close(entries[end][2], entries[end][3], 1, body, entries[i][2],
                          entries[i][3])
            close.dllp_error = int(dllp_residue(body) != DLLP_RESIDUE)
            closes.append(close)
            log.append(("close", close))
            i = end + 1
        elif b0 == 0xC0 and all(is_data(i + n) for n in range(4)) and \
                all(byte(i + n) == 0xC0 for n in range(4)):
            mark_error(i)
            i += 4
        else:
            mark_error(i)
            skip = True
            i += 1
    return closes, framing_marks, starts


def frame_8b10b(windows, log):
    entries = _stream(windows)
    closes = []
    framing_marks = []
    starts = []
    packet = None

    def mark_error(i):
        framing_marks.append(entries[i][2:4])
        log.append(("framing", entries[i][2], entries[i][3]))

    for i, (value, flags, window, position) in enumerate(entries):
        control = flags & FLAG_CONTROL
        if flags & FLAG_OS:
            if packet:
                mark_error(i)
                packet = None
            continue
        if not control:
            if packet:
                packet["body"].append(value)
            continue
        if value in (0xFB, 0x5C):
            if packet:
                mark_error(i)
            packet = {"dllp": int(value == 0x5C), "body": [], "start": (window, position)}
            starts.append((window, position))
        elif value in (0xFD, 0xFE):
            if not packet:
                mark_error(i)
                continue
            close = Close(window, position, packet["dllp"], packet["body"], *packet["start"])
            body = packet["body"]
            if packet["dllp"]:
                if value == 0xFE or len(body) != 6:
                    close.framing = 1
                else:
                    close.dllp_error = int(dllp_residue(body) != DLLP_RESIDUE)
            else:
                close.nullified = int(value == 0xFE)
                if len(body) < 18:
                    close.framing = 1
                else:
                    _check_tlp(close, body)
                    if close.ecrc_present and len(body) - 2 < 20:
                        close.framing = 1
                        close.lcrc_error = close.ecrc_present = close.ecrc_error = 0
            if close.framing:
                framing_marks.append((window, position))
                log.append(("framing", window, position))
            closes.append(close)
            log.append(("close", close))
            packet = None
        else:
            if packet:
                mark_error(i)
                packet = None
    return closes, framing_marks, starts


# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

class Result:
    def __init__(self):
        self.windows = []
        self.records = []
        self.counter_events = {name: [] for name in COUNTER_NAMES}
        self.uncertain_events = {name: [] for name in COUNTER_NAMES}
        self.lanes = [LaneCounters() for _ in range(8)]
        self.clears = []
        self.log = []
        self.deskew_errors = []
        self.aligned = False
        self.segments = []

    # An event in the cycle of a CLEAR is cleared with the count, and one in
    # the cycle of a snapshot is left to the next read.
    def last_clear(self, at=None):
        return max([c for c in self.clears if at is None or c <= at], default=-1)

    def counter(self, name, at=None):
        start = self.last_clear(at)
        count = sum(1 for c in self.counter_events[name]
                    if c > start and (at is None or c < at))
        return min(count, (1 << COUNTER_BITS[name]) - 1)

    def counter_bounds(self, name, at=None):
        """Lowest and highest value that the counter can hold."""
        start = self.last_clear(at)
        extra = sum(1 for c in self.uncertain_events[name]
                    if c > start and (at is None or c < at))
        low = self.counter(name, at)
        return low, min(low + extra, (1 << COUNTER_BITS[name]) - 1)

    def counter_range(self, name, read, clear=None):
        """Lowest and highest value of a read taken while the link is busy.

        read:  (first, last) core cycles within which the snapshot is taken.
        clear: (first, last) core cycles within which the last CLEAR took
               effect; by default the last CLEAR before the read, at its own
               cycle. An event reaches its counter between its window's last
               row at the pins and COUNT_LATENCY cycles later."""
        first, last = read
        if clear is None:
            clear = (self.last_clear(first),) * 2
        largest = (1 << COUNTER_BITS[name]) - 1
        events = self.counter_events[name]
        low = sum(1 for c in events if c > clear[1] and c + COUNT_LATENCY < first)
        high = sum(1 for c in events + self.uncertain_events[name]
                   if c + COUNT_LATENCY > clear[0] and c < last)
        return min(low, largest), min(high, largest)

    def lane_register(self, lane, at=None):
        start = self.last_clear(at)
        counters = self.lanes[lane]
        errors = sum(1 for c in counters.errors if c > start and (at is None or c < at))
        slips = sum(1 for c in counters.slips if c > start and (at is None or c < at))
        return min(errors, 0xFFFF) | (min(slips, 0xFF) << 16) | (int(counters.locked) << 24)

    def status(self):
        value = 0
        for lane in range(8):
            value |= int(self.lanes[lane].locked) << lane
        value |= int(self.aligned) << 8
        value |= int(self.counter("DESKEW_ERRORS") > 0) << 9
        value |= int(self.counter("CLOSE_OVERFLOWS") > 0) << 10
        value |= int(self.counter("FIFO_DROPS") > 0) << 11
        return value


class Record:
    """A record the tile offers. loose: the deskew error bit may be either."""

    def __init__(self, window, value, group, loose=False):
        self.window = window
        self.value = value
        self.group = group
        self.loose = loose
        self.cycle = window.first_cycle


def lane_streams(lines, config, start, end, blocked=()):
    """Valid words of each physical lane in use between cycles start and end."""
    streams = [[] for _ in range(config.width)]
    for cycle in range(start, min(end, len(lines))):
        if any(low <= cycle < high for low, high in blocked):
            continue
        valid, sync, data = lines[cycle]
        for lane in range(config.width):
            if (valid >> lane) & 1:
                streams[lane].append((cycle, (data >> (32 * lane)) & 0xFFFFFFFF,
                                      (sync >> (2 * lane)) & 3))
    return streams


def run(lines, events, end_cycle=None, closes_per_window=CLOSES_PER_WINDOW):
    """Decode PHY lines.

    lines:  [(valid, sync, data)] per core cycle.
    events: [(cycle, kind, value)] with kind "control" (CONTROL value that
            restarts the link), "clear" or "core_reset" (value: cycles held);
            the caller keeps the PHY idle around them. PHY words are ignored
            from a core reset until the fifth edge after its release.
            Kind "fab_reset" (value: fab cycles held) and "ready_hold"
            (rec_ready low from cycle to value, with an empty FIFO at the
            start) act on the record FIFO alone.
    end_cycle: cycle at which the run ends; a partial window whose last row is
            more than the idle timeout before it is finished.
    """
    result = Result()
    if end_cycle is None:
        end_cycle = len(lines)
    events = sorted(events, key=lambda e: e[0])
    boundaries = [e for e in events if e[1] in ("control", "core_reset")]
    blocked = [(cycle, cycle + value + 4) for cycle, kind, value in events if kind == "core_reset"]
    config = Config(0x30)
    held = Config(0x30)
    pending_overflow = False
    pending_deskew = False
    segment_start = 0
    for k in range(len(boundaries) + 1):
        segment_end = boundaries[k][0] if k < len(boundaries) else end_cycle
        if config.enable:
            state = _run_segment(lines, config, segment_start, segment_end,
                                 k == len(boundaries), end_cycle, result, closes_per_window,
                                 pending_overflow, pending_deskew, blocked)
            pending_overflow, pending_deskew = state
        if k < len(boundaries):
            cycle, kind, value = boundaries[k]
            if kind == "control":
                held = Config(value)
                config = held
            else:
                config = held
                result.clears.append(cycle)
                pending_overflow = pending_deskew = False
                for lane in result.lanes:
                    lane.locked = False
                result.aligned = False
            for lane in result.lanes:
                lane.locked = False
            result.aligned = False
            segment_start = cycle
    for cycle, kind, value in events:
        if kind == "clear":
            result.clears.append(cycle)
    _record_fifo(result, events)
    return result


def _record_fifo(result, events):
    """Drop the windows that find the record FIFO in reset or full."""
    resets = [(cycle, cycle + math.ceil((value + 2) / FAB_PER_CORE))
              for cycle, kind, value in events if kind == "fab_reset"]
    holds = [(cycle, value) for cycle, kind, value in events if kind == "ready_hold"]
    offered = [0] * len(holds)
    kept = []
    pending = False
    uncertain = False
    for record in result.records:
        ready = record.window.ready_cycle
        fate = "written"

        # Fab reset: dropped from the moment the FIFO is seen in reset until it re-opens
        for start, release in resets:
            if ready + WRITE_LATENCY < start or ready >= release + REOPEN_TIME:
                continue
            if ready < start + RESET_SEEN:
                fate = "maybe"
            elif ready + WRITE_LATENCY < release:
                fate = "dropped"
            else:
                raise AmbiguousTiming(f"window ready at {ready} near the fab reset release "
                                      f"at {release}")

        # Held rec_ready: the FIFO, and perhaps the output stage, fill up
        for index, (start, end) in enumerate(holds):
            if ready < start - HOLD_GUARD or ready >= end + REOPEN_TIME:
                continue
            if ready < start or (ready + WRITE_LATENCY >= end and offered[index] >= FIFO_DEPTH):
                raise AmbiguousTiming(f"window ready at {ready} near the rec_ready hold "
                                      f"from {start} to {end}")
            if offered[index] >= FIFO_DEPTH + OUTPUT_STAGE:
                fate = "dropped"
            elif offered[index] >= FIFO_DEPTH:
                fate = "maybe"
            offered[index] += 1

        if fate == "dropped":
            result.counter_events["FIFO_DROPS"].append(ready)
            pending = True
            continue
        if fate == "maybe":
            if pending:
                raise AmbiguousTiming(f"window ready at {ready} may take the overflow bit")
            result.uncertain_events["FIFO_DROPS"].append(ready)
            record.group = 1
            uncertain = True
            kept.append(record)
            continue
        if uncertain and not pending:
            raise AmbiguousTiming(f"overflow bit of the window ready at {ready} is not known")
        if pending:
            record.value |= 1 << (448 + 8)
        pending = uncertain = False
        kept.append(record)
    result.records = kept


def _run_segment(lines, config, start, end, last, end_cycle, result, closes_per_window,
                 pending_overflow, pending_deskew, blocked):
    streams = lane_streams(lines, config, start, end, blocked)
    logical_words = [None] * config.width
    logical_locks = [None] * config.width
    for logical in range(config.width):
        physical = config.physical_lane(logical)
        counters = result.lanes[physical]
        if config.encoding_8b10b:
            words, locks = front_end_8b10b([(c, d) for c, d, _ in streams[physical]], counters)
        else:
            words, locks = front_end_128b(streams[physical], counters, logical, config.rate)
        logical_words[logical] = words
        logical_locks[logical] = locks
    rows, deskew_errors, restarts, aligned = align(logical_words, logical_locks)
    for cycle in deskew_errors:
        result.counter_events["DESKEW_ERRORS"].append(cycle)
    result.deskew_errors += deskew_errors

    windows, leftover = form_windows(rows, restarts, config.width)
    if leftover:
        windows.append(Window(leftover, config.width))

    # Last window: idle timeout, or the lock restart at the segment's end.
    # Either finishes it the same way, so only the time differs.
    if windows and windows[-1].ready_cycle is None:
        tail = windows[-1]
        idle = (end_cycle if last else end) - tail.last_cycle
        if last and idle <= IDLE_TIMEOUT + 48:
            raise AmbiguousTiming(f"run ends {idle} cycles after its last row")
        tail.successor = False
        tail.ready_cycle = tail.last_cycle + min(idle, IDLE_TIMEOUT)

    log = []
    if config.encoding_8b10b:
        closes, marks, starts = frame_8b10b(windows, log)
    else:
        closes, marks, starts = frame_128b(windows, log)
    for close in closes:
        windows[close.window].closes.append(close)
    for window_index, position in marks:
        windows[window_index].framing = True
    for window_index, position in starts:
        windows[window_index].flags[position] |= FLAG_START
    result.log += log

    # Counters: every close and framing error counts, recorded or not.
    for close in closes:
        cycle = windows[close.window].last_cycle
        result.counter_events["DLLP_COUNT" if close.dllp else "TLP_COUNT"].append(cycle)
        if close.lcrc_error:
            result.counter_events["LCRC_ERRORS"].append(cycle)
        if close.ecrc_error:
            result.counter_events["ECRC_ERRORS"].append(cycle)
        if close.dllp_error:
            result.counter_events["DLLP_CRC_ERRORS"].append(cycle)
        if close.nullified and not close.dllp:
            result.counter_events["NULLIFIED"].append(cycle)
    for window_index, position in marks:
        result.counter_events["FRAMING_ERRORS"].append(windows[window_index].last_cycle)

    # A deskew error sets the bit of the first record offered after it. A
    # window's record is offered no earlier than the window is ready: when
    # the first row of its successor comes, or the timeout or restart that
    # finishes it. The specification does not say how much later, so the
    # model takes the time the successor is ready, which is after the
    # successor ends, plus WRITE_LATENCY as the bound.
    # An error within those bounds goes to this record or to the next, and
    # both bits may be either (loose); the next record must then be offered
    # after the error.
    deskew_queue = sorted(deskew_errors)
    open_error = None
    for index, window in enumerate(windows):
        window.closes.sort(key=lambda c: c.position)
        if len(window.closes) > closes_per_window:
            result.counter_events["CLOSE_OVERFLOWS"].append(window.last_cycle)
            pending_overflow = True
            window.dropped = True
            result.windows.append(window)
            continue
        window.dropped = False
        first = window.ready_cycle
        last = first
        if window.successor and index + 1 < len(windows):
            last = max(first, windows[index + 1].ready_cycle)
        last += WRITE_LATENCY
        while deskew_queue and deskew_queue[0] <= first:
            deskew_queue.pop(0)
            pending_deskew = True
        loose = open_error is not None
        if open_error is not None and open_error > first:
            raise AmbiguousTiming(f"deskew error at {open_error} near the records of two "
                                  f"windows")
        open_error = None
        if deskew_queue and deskew_queue[0] <= last:
            open_error = deskew_queue.pop(0)
            loose = True
        loose = loose and not pending_deskew
        value = _record_value(window, config, pending_overflow, pending_deskew or loose,
                              closes_per_window)
        pending_overflow = False
        pending_deskew = False
        result.windows.append(window)
        result.records.append(Record(window, value, window.group, loose))
    if deskew_queue:
        pending_deskew = True
    if open_error is not None:
        raise AmbiguousTiming(f"deskew error at {open_error} near the last record of a segment")
    result.aligned = aligned
    result.segments.append((start, end, config.value, len(windows)))
    return pending_overflow, pending_deskew


def _record_value(window, config, overflow, deskew, closes_per_window):
    value = 0
    for j in range(32):
        value |= window.data[j] << (8 * j)
        value |= (window.flags[j] & 0xF) << (256 + 4 * j)
    slots = window.closes[:closes_per_window]
    header = (len(slots)
              | (config.rate << 2)
              | (config.width_code << 5)
              | (config.reverse << 7)
              | (int(overflow) << 8)
              | (int(any(f & FLAG_ERROR for f in window.flags)) << 9)
              | (int(window.framing) << 10)
              | (int(any(c.lcrc_error or c.ecrc_error or c.dllp_error for c in slots)) << 11)
              | (int(deskew) << 12)
              | (int(window.padded) << 13))
    value |= header << 448
    for k, close in enumerate(slots):
        value |= close.slot() << (464 + 16 * k)
    return value


# -----------------------------------------------------------------------------
# Record fields
# -----------------------------------------------------------------------------

def record_fields(value):
    """Split a record into named fields, for messages and tests."""
    header = (value >> 448) & 0xFFFF
    fields = {
        "bytes": [(value >> (8 * j)) & 0xFF for j in range(32)],
        "flags": [(value >> (256 + 4 * j)) & 0xF for j in range(32)],
        "stamp": (value >> 384) & ((1 << 64) - 1),
        "slots_used": header & 3,
        "rate": (header >> 2) & 7,
        "width": (header >> 5) & 3,
        "reverse": (header >> 7) & 1,
        "overflow": (header >> 8) & 1,
        "decode_error": (header >> 9) & 1,
        "framing_error": (header >> 10) & 1,
        "crc_error": (header >> 11) & 1,
        "deskew_error": (header >> 12) & 1,
        "padded": (header >> 13) & 1,
        "slots": [(value >> (464 + 16 * k)) & 0xFFFF for k in range(3)],
    }
    return fields
