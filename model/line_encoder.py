# =============================================================================
# line_encoder.py
# PCIe transmit traffic down to PHY lane words
# =============================================================================

import random

# -----------------------------------------------------------------------------
# Symbols and codes
# -----------------------------------------------------------------------------

K_COM = 0xBC
K_SKP = 0x1C
K_FTS = 0x3C
K_IDL = 0x7C
K_EIE = 0xFC
K_PAD = 0xF7
K_STP = 0xFB
K_SDP = 0x5C
K_END = 0xFD
K_EDB = 0xFE

SKP_SYMBOL = 0xAA
SKP_END = 0xE1
SKP_END_CTL = 0x78
OS_EIOS = 0x66
OS_EIEOS = 0x00
OS_SDS = 0xE1
OS_TS1 = 0x1E
OS_TS2 = 0x2D

# D10.2, sent unscrambled as the last symbol of an 8b/10b EIEOS
EIEOS_LAST = 0x4A

HEADER_DATA = 0b10
HEADER_OS = 0b01

GEN3_SEEDS = [0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB,
              0x010F12, 0x19CFC9, 0x0277CE, 0x1BB807]

RATE_CODES = {2.5: 0, 5: 1, 8: 2, 16: 3, 32: 4}
WIDTH_CODES = {1: 0, 2: 1, 4: 2, 8: 3}


def control_value(rate, width, reversed_lanes=False, enable=True):
    return (int(enable)
            | (RATE_CODES[rate] << 1)
            | (WIDTH_CODES[width] << 4)
            | (int(reversed_lanes) << 6))


# -----------------------------------------------------------------------------
# CRCs
# -----------------------------------------------------------------------------

def crc_run(register, data, width, polynomial):
    top = width - 1
    mask = (1 << width) - 1
    for byte in data:
        for i in range(8):
            feedback = ((byte >> i) & 1) ^ ((register >> top) & 1)
            register = ((register << 1) & mask) ^ (polynomial if feedback else 0)
    return register


def crc_field(register, width, invert=True):
    value = (~register if invert else register) & ((1 << width) - 1)
    field = []
    for k in range(width // 8):
        byte = 0
        for i in range(8):
            byte |= ((value >> (width - 1 - (8 * k + i))) & 1) << i
        field.append(byte)
    return field


def lcrc_field(covered, mode="good"):
    register = crc_run(0xFFFFFFFF, covered, 32, 0x04C11DB7)
    field = crc_field(register, 32, invert=(mode != "inverted"))
    if mode == "bad":
        field[1] ^= 0x10
    return field


def ecrc_field(header_and_data, mode="good"):
    covered = list(header_and_data)
    covered[0] |= 0x01
    covered[2] |= 0x40
    field = crc_field(crc_run(0xFFFFFFFF, covered, 32, 0x04C11DB7), 32)
    if mode == "bad":
        field[3] ^= 0x01
    return field


def dllp_crc_field(body, mode="good"):
    field = crc_field(crc_run(0xFFFF, body, 16, 0x100B), 16)
    if mode == "bad":
        field[0] ^= 0x80
    return field


def fcrc(length):
    register = 0
    for i in range(10, -1, -1):
        feedback = ((length >> i) & 1) ^ ((register >> 3) & 1)
        register = ((register << 1) & 0xF) ^ (0x3 if feedback else 0)
    return register


# -----------------------------------------------------------------------------
# Packets
# -----------------------------------------------------------------------------

class Packet:
    """One TLP or DLLP as sent, with the close that the receiver must report."""

    def __init__(self, kind, body, lcrc="good", ecrc=None, dllp_crc="good", nullified=False):
        self.kind = kind
        self.body = body
        self.lcrc = lcrc
        self.ecrc = ecrc
        self.dllp_crc = dllp_crc
        self.nullified = nullified

    def expected_close(self):
        if self.kind == "dllp":
            return {"dllp": 1, "lcrc_error": 0, "ecrc_present": 0, "ecrc_error": 0,
                    "dllp_error": int(self.dllp_crc != "good"), "nullified": 0, "framing": 0}
        lcrc_ok = (self.lcrc == "inverted") if self.nullified else (self.lcrc == "good")
        return {"dllp": 0, "lcrc_error": int(not lcrc_ok),
                "ecrc_present": int(self.ecrc is not None),
                "ecrc_error": int(self.ecrc == "bad"),
                "dllp_error": 0, "nullified": int(self.nullified), "framing": 0}


def tlp_header(rng, data_dwords, digest, four_dw):
    if data_dwords:
        fmt_type = 0x60 if four_dw else 0x40
    else:
        fmt_type = rng.choice([0x20, 0x04]) if four_dw else rng.choice([0x00, 0x0A])
    length = data_dwords if data_dwords else (1 if fmt_type in (0x00, 0x20) else 0)
    header = [fmt_type, rng.randrange(0, 8) << 4,
              (0x80 if digest else 0) | (rng.randrange(0, 4) << 4) | ((length >> 8) & 0x3),
              length & 0xFF,
              rng.randrange(256), rng.randrange(256), rng.randrange(256),
              0x0F if length > 1 else 0x0F & rng.choice([0x0F, 0x03])]
    header += [rng.randrange(256) for _ in range(8 if four_dw else 4)]
    if four_dw or fmt_type in (0x00, 0x40):
        header[-1] &= 0xFC
    return header


def make_tlp(rng, sequence, total_bytes, ecrc=None, lcrc="good", nullified=False):
    """TLP whose 128b/130b form (STP token to last LCRC byte) is total_bytes long."""
    assert total_bytes % 4 == 0 and total_bytes >= 20
    digest_bytes = 4 if ecrc else 0
    room = total_bytes - 8 - digest_bytes
    four_dw = room >= 16 and (room == 16 or rng.random() < 0.4)
    header_bytes = 16 if four_dw else 12
    data_bytes = room - header_bytes
    assert data_bytes >= 0
    header = tlp_header(rng, data_bytes // 4, ecrc is not None, four_dw)
    data = [rng.randrange(256) for _ in range(data_bytes)]
    content = header + data
    if ecrc:
        content += ecrc_field(content, ecrc)
    sequence_bytes = [(sequence >> 8) & 0x0F, sequence & 0xFF]
    body = sequence_bytes + content
    body += lcrc_field(body, lcrc)
    return Packet("tlp", body, lcrc=lcrc, ecrc=ecrc, nullified=nullified)


def make_dllp(rng, crc="good"):
    kind = rng.choice(["ack", "nak", "fc_p", "fc_np", "fc_cpl"])
    if kind in ("ack", "nak"):
        sequence = rng.randrange(4096)
        body = [0x00 if kind == "ack" else 0x10, 0, (sequence >> 8) & 0xF, sequence & 0xFF]
    else:
        code = {"fc_p": 0x80, "fc_np": 0x90, "fc_cpl": 0xA0}[kind]
        body = [code, rng.randrange(256), rng.randrange(256), rng.randrange(256)]
    body += dllp_crc_field(body, crc)
    return Packet("dllp", body, dllp_crc=crc)


def stp_token(length, sequence, parity_error=False, fcrc_error=False):
    check = fcrc(length) ^ (0x5 if fcrc_error else 0)
    parity = (bin(length & 0x7FF).count("1") + bin(check).count("1")) & 1
    parity ^= int(parity_error)
    return [((length & 0xF) << 4) | 0xF,
            (parity << 7) | ((length >> 4) & 0x7F),
            (check << 4) | ((sequence >> 8) & 0xF),
            sequence & 0xFF]


def framed_128b(packet, parity_error=False):
    if packet.kind == "dllp":
        return [0xF0, 0xAC] + packet.body
    length = (len(packet.body) + 2) // 4
    sequence = (packet.body[0] << 8) | packet.body[1]
    return stp_token(length, sequence, parity_error) + packet.body[2:]


# -----------------------------------------------------------------------------
# 8b/10b
# -----------------------------------------------------------------------------

# 5b/6b codes abcdei for running disparity minus; the plus form is the
# complement wherever the minus form is unbalanced, and D.07 is the exception.
CODE_6B = ["100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
           "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
           "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
           "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011"]
CODE_6B_K28 = "001111"
CODE_4B_DATA = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
CODE_4B_A7 = "0111"
CODE_4B_K = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]

K_SYMBOLS = {0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE}


def _complement(code):
    return "".join("1" if c == "0" else "0" for c in code)


def _disparity(code):
    return 2 * code.count("1") - len(code)


def subblock_rd(code, rd):
    """Running disparity after a sub-block, as a receiver tracks it."""
    if code.count("1") * 2 > len(code) or code in ("000111", "0011"):
        return 1
    if code.count("1") * 2 < len(code) or code in ("111000", "1100"):
        return -1
    return rd


def encode_8b10b(value, control, rd):
    """Return (ten bits in transmission order, running disparity after)."""
    x = value & 0x1F
    y = value >> 5
    if control:
        assert value in K_SYMBOLS
        six = CODE_6B_K28 if x == 28 else CODE_6B[x]
    else:
        six = CODE_6B[x]
    if rd > 0 and (_disparity(six) != 0 or six == "111000"):
        six = _complement(six)
    rd = subblock_rd(six, rd)
    if control:
        four = CODE_4B_K[y]
    elif y == 7 and ((rd < 0 and x in (17, 18, 20)) or (rd > 0 and x in (11, 13, 14))):
        four = CODE_4B_A7
    else:
        four = CODE_4B_DATA[y]
    if rd > 0 and (control or _disparity(four) != 0 or four == "1100"):
        four = _complement(four)
    rd = subblock_rd(four, rd)
    return six + four, rd


def scramble_byte_8b10b(state):
    mask = 0
    for i in range(8):
        bit = (state >> 15) & 1
        mask |= bit << i
        state = ((state << 1) & 0xFFFF) ^ (0x0039 if bit else 0)
    return mask, state


def scramble_byte_128b(state):
    mask = 0
    for i in range(8):
        bit = (state >> 22) & 1
        mask |= bit << i
        state = ((state << 1) & 0x7FFFFF) ^ (0x210125 if bit else 0)
    return mask, state


class Symbol:
    """A transmit symbol before scrambling and encoding."""
    __slots__ = ("value", "control", "scramble", "fault")

    def __init__(self, value, control=False, scramble=True, fault=None):
        self.value = value
        self.control = control
        self.scramble = scramble and not control
        self.fault = fault


# -----------------------------------------------------------------------------
# Ordered sets
# -----------------------------------------------------------------------------

def ts_8b10b(kind, lane, rate, unassigned=False):
    identifier = 0x4A if kind == "ts1" else 0x45
    if unassigned:
        numbers = [Symbol(K_PAD, True), Symbol(K_PAD, True)]
    else:
        numbers = [Symbol(0x01, scramble=False), Symbol(lane, scramble=False)]
    fields = [0x20, 0x02 if rate == 2.5 else 0x06, 0x00]
    return ([Symbol(K_COM, True)] + numbers + [Symbol(v, scramble=False) for v in fields]
            + [Symbol(identifier, scramble=False) for _ in range(10)])


def skp_8b10b(count):
    return [Symbol(K_COM, True)] + [Symbol(K_SKP, True) for _ in range(count)]


def eios_8b10b():
    return [Symbol(K_COM, True)] + [Symbol(K_IDL, True) for _ in range(3)]


def fts_8b10b():
    return [Symbol(K_COM, True)] + [Symbol(K_FTS, True) for _ in range(3)]


def eieos_8b10b():
    return ([Symbol(K_COM, True)] + [Symbol(K_EIE, True) for _ in range(14)]
            + [Symbol(EIEOS_LAST, scramble=False)])


def eie_run_8b10b():
    """EIEOS of COM and 15 EIE, with no data symbol."""
    return [Symbol(K_COM, True)] + [Symbol(K_EIE, True) for _ in range(15)]


def ts_128b(kind, lane, rate):
    identifier = 0x4A if kind == "ts1" else 0x45
    rate_bits = {8: 0x0E, 16: 0x1E, 32: 0x3E}[rate]
    return ([OS_TS1 if kind == "ts1" else OS_TS2, 0x01, lane, 0x20, rate_bits, 0x00]
            + [identifier] * 10)


def eieos_128b(rate):
    run = {8: 1, 16: 2, 32: 8}[rate]
    return [0x00 if (k // run) % 2 == 0 else 0xFF for k in range(16)]


def eios_128b():
    return [OS_EIOS] * 16


def sds_128b():
    return [OS_SDS] + [0x55] * 15


def skp_128b(skp_symbols, end=SKP_END, tail=(0x00, 0x00, 0x00)):
    assert skp_symbols % 4 == 0 and 4 <= skp_symbols <= 20
    return [SKP_SYMBOL] * skp_symbols + [end] + list(tail)


# -----------------------------------------------------------------------------
# Link at 2.5 and 5 GT/s
# -----------------------------------------------------------------------------

class Link8b10b:
    """Striped symbol streams of one link at an 8b/10b rate."""

    def __init__(self, width, rate):
        self.width = width
        self.rate = rate
        self.lanes = [[] for _ in range(width)]
        self.stream_bytes = 0
        self.packets = []
        self.faults = {}
        self.since_skp = 0

    def _put(self, symbol):
        self.lanes[self.stream_bytes % self.width].append(symbol)
        self.stream_bytes += 1
        self.since_skp += 1

    def position(self, offset=0):
        """(window number since the last SKP, byte in window) of a stream byte ahead."""
        index = self.since_skp + offset
        return index // 32, index % 32

    def data(self, values):
        for value in values:
            self._put(Symbol(value))

    def idle(self, count=1):
        self.data([0x00] * count)

    def symbols(self, values, control=False):
        for value in values:
            self._put(Symbol(value, control))

    def align_to_lanes(self):
        while self.stream_bytes % self.width:
            self.idle()

    def packet(self, packet, end=None):
        start = K_STP if packet.kind == "tlp" else K_SDP
        if end is None:
            end = K_EDB if packet.nullified else K_END
        self._put(Symbol(start, True))
        for value in packet.body:
            self._put(Symbol(value))
        self._put(Symbol(end, True))
        self.packets.append(packet)

    def ordered_set(self, per_lane):
        """per_lane: a symbol list for every logical lane, or one list for all."""
        self.align_to_lanes()
        for lane in range(self.width):
            symbols = per_lane(lane) if callable(per_lane) else per_lane
            self.lanes[lane].extend(symbols)
        if len(symbols) > 1 and symbols[1].control and symbols[1].value == K_SKP:
            self.since_skp = 0
        else:
            self.since_skp += len(symbols) * self.width

    def lane_word_phase(self, lane=0):
        """Position within its lane word of the next symbol on a lane."""
        count = 0
        symbols = self.lanes[lane]
        k = 0
        while k < len(symbols):
            symbol = symbols[k]
            if (symbol.control and symbol.value == K_COM and k + 1 < len(symbols)
                    and symbols[k + 1].control and symbols[k + 1].value == K_SKP):
                count = 0
                k += 1
                while k < len(symbols) and symbols[k].control and symbols[k].value == K_SKP:
                    k += 1
                continue
            count += 1
            k += 1
        return count % 4

    def encode_lane(self, lane, prefix_bits=(), rd=-1):
        """Scramble and encode one logical lane; return its line bits."""
        bits = []
        state = 0xFFFF
        deferred = None
        self.faults[lane] = []
        for symbol in self.lanes[lane]:
            value = symbol.value
            if symbol.control and value == K_COM:
                state = 0xFFFF
            elif symbol.control and value == K_SKP:
                pass
            else:
                mask, state = scramble_byte_8b10b(state)
                if symbol.scramble:
                    value ^= mask
            code, next_rd = encode_8b10b(value, symbol.control, rd)
            fault = symbol.fault or deferred
            deferred = None
            if fault == "disparity":
                wrong, _ = encode_8b10b(value, symbol.control, -rd)
                if wrong == code or symbol.control:
                    # Balanced code, same in both columns: move the fault on.
                    deferred = fault
                    fault = None
                else:
                    code = wrong
            elif fault == "violation":
                code = self._violation(rd)
            if fault:
                next_rd = subblock_rd(code[6:], subblock_rd(code[:6], rd))
                self.faults[lane].append(len(bits) // 10)
            rd = next_rd
            bits.extend(int(c) for c in code)
        return list(prefix_bits) + bits

    @staticmethod
    def _violation(rd):
        # D.12 with the x.7 sub-block of the other column: in neither column,
        # and it leaves the running disparity where it was.
        return "001101" + ("1000" if rd < 0 else "0111")


# -----------------------------------------------------------------------------
# Link at 8, 16 and 32 GT/s
# -----------------------------------------------------------------------------

class Block:
    __slots__ = ("header", "symbols", "kind", "fault")

    def __init__(self, header, symbols, kind, fault=None):
        self.header = header
        self.symbols = symbols
        self.kind = kind
        self.fault = fault


class Link128b130b:
    """Striped block streams of one link at a 128b/130b rate."""

    def __init__(self, width, rate):
        self.width = width
        self.rate = rate
        self.lanes = [[] for _ in range(width)]
        self.pending = []
        self.packets = []
        self.rows_since_skp = 0

    @property
    def block_bytes(self):
        return 16 * self.width

    @property
    def rows_per_window(self):
        return 8 // self.width

    def data(self, values):
        for value in values:
            self.pending.append(value)
            if len(self.pending) == self.block_bytes:
                self._flush()

    def idle(self, count=1):
        self.data([0x00] * count)

    def _flush(self):
        for lane in range(self.width):
            self.lanes[lane].append(Block(HEADER_DATA, self.pending[lane::self.width], "data"))
        self.pending = []
        self.rows_since_skp += 4

    def finish_block(self, eds=False):
        if not self.pending and not eds:
            return
        room = self.block_bytes - len(self.pending)
        if eds:
            if room < 4:
                self.idle(room)
                room = self.block_bytes
            self.idle(room - 4)
            self.data([0x1F, 0x80, 0x90, 0x00])
        else:
            self.idle(room)

    def position(self, offset=0):
        """(window number since the last SKP, byte in window) of a stream byte ahead."""
        index = len(self.pending) + offset
        row = self.rows_since_skp + index // (4 * self.width)
        return (row // self.rows_per_window,
                (row % self.rows_per_window) * 4 * self.width + index % (4 * self.width))

    def packet(self, packet, parity_error=False):
        self.data(framed_128b(packet, parity_error))
        if packet.nullified:
            self.data([0xC0] * 4)
        self.packets.append(packet)

    def ordered_set(self, per_lane, kind, eds=False):
        self.finish_block(eds)
        for lane in range(self.width):
            symbols = per_lane(lane) if callable(per_lane) else per_lane
            self.lanes[lane].append(Block(HEADER_OS, list(symbols), kind))
        if kind == "skp":
            self.rows_since_skp = 0
        else:
            self.rows_since_skp += 4

    def lane_words(self, lane, logical_lane=None):
        """Scramble one logical lane; return [(word, header)]."""
        seed = GEN3_SEEDS[lane if logical_lane is None else logical_lane]
        state = seed
        words = []
        for block in self.lanes[lane]:
            symbols = list(block.symbols)
            if block.kind == "data":
                for k in range(len(symbols)):
                    mask, state = scramble_byte_128b(state)
                    symbols[k] ^= mask
            elif block.kind != "skp":
                for _ in symbols:
                    _, state = scramble_byte_128b(state)
                if block.kind == "eieos":
                    state = seed
            headers = [block.header] + [0] * (len(symbols) // 4 - 1)
            fault = block.fault or {}
            for index, header in fault.get("headers", {}).items():
                headers[index] = header
            for k in range(0, len(symbols), 4):
                word = symbols[k] | symbols[k + 1] << 8 | symbols[k + 2] << 16 | symbols[k + 3] << 24
                words.append((word, headers[k // 4]))
        return words


# -----------------------------------------------------------------------------
# PHY words
# -----------------------------------------------------------------------------

def bits_to_words(bits):
    """Pack line bits into 32-bit words, bit 0 earliest; a partial tail is dropped."""
    words = []
    for k in range(0, len(bits) - 31, 32):
        word = 0
        for i in range(32):
            word |= bits[k + i] << i
        words.append(word)
    return words


def word_cycles(count, start, spacing, gaps=()):
    """Cycles of count words from start, spacing cycles apart on average."""
    cycles = []
    gap_set = set(gaps)
    position = float(start)
    cycle = start
    for k in range(count):
        cycle = max(int(round(position)), cycle if not cycles else cycles[-1] + 1)
        while cycle in gap_set:
            cycle += 1
        cycles.append(cycle)
        position = cycle + spacing
    return cycles


class Phy:
    """PHY pins per core cycle: valid, sync header and data of eight lanes."""

    def __init__(self):
        self.valid = {}
        self.sync = {}
        self.data = {}

    def put(self, lane, cycle, word, header=0):
        assert not (self.valid.get(cycle, 0) >> lane) & 1, (lane, cycle)
        self.valid[cycle] = self.valid.get(cycle, 0) | (1 << lane)
        self.sync[cycle] = self.sync.get(cycle, 0) | (header << (2 * lane))
        self.data[cycle] = self.data.get(cycle, 0) | (word << (32 * lane))

    def put_lane(self, lane, cycles, words):
        assert len(cycles) == len(words)
        for cycle, item in zip(cycles, words):
            word, header = item if isinstance(item, tuple) else (item, 0)
            self.put(lane, cycle, word, header)

    def last_cycle(self):
        return max(self.valid) if self.valid else -1

    def lines(self, length=None):
        if length is None:
            length = self.last_cycle() + 1
        return [(self.valid.get(c, 0), self.sync.get(c, 0), self.data.get(c, 0))
                for c in range(length)]


def rng_for(name, seed=2026):
    return random.Random(f"{name}:{seed}")
