# Albula-DPD reference model

from collections import namedtuple
from math import isqrt

# Pipeline of each speed grade: the latency, and the edges from the input register to the table write
GRADES = {"1228.8": (19, 12), "1474.56": (23, 15)}
LATENCY, WRITE_DELAY = GRADES["1228.8"]
ENTRIES = 128
FULL_SCALE = 32767
BYPASS_ENTRY = 0x4000 << 48

OPCODE_STATIC = 1
OPCODE_KERNEL = 2
OPCODE_SELECTS = 3
OPCODE_COMMIT = 4
OPCODE_RETURN = 5

Output = namedtuple("Output", "valid i q")


class UnknownTableEntry(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    return max(low, min(value, -low - 1))


def entry_fields(entry):
    return [signed(entry >> shift, 16) for shift in (48, 32, 16, 0)]


def pack_entry(fields):
    entry = 0
    for field in fields:
        entry = (entry << 16) | (field & 0xFFFF)
    return entry


def magnitude(i, q):
    return min(isqrt(i * i + q * q), FULL_SCALE)


def static_term(entry, i, q, frac):
    gain_i, gain_q, slope_i, slope_q = entry_fields(entry)

    # Keep frac * x at its full 24 bits
    frac_i = frac * i
    frac_q = frac * q

    term_i = ((gain_i * i - gain_q * q) << 8) + slope_i * frac_i - slope_q * frac_q
    term_q = ((gain_i * q + gain_q * i) << 8) + slope_i * frac_q + slope_q * frac_i
    return term_i, term_q


def product_term(i, q, i1, q1):
    a_i = (i * i - q * q) >> 15
    a_q = (2 * i * q) >> 15
    p_i = (a_i * i1 + a_q * q1) >> 19
    p_q = (a_q * i1 - a_i * q1) >> 19
    return saturate(p_i, 12), saturate(p_q, 12)


def basis_terms(i, q, history):
    terms = [(past_i >> 4, past_q >> 4) for past_i, past_q in history]
    terms.append(product_term(i, q, *history[0]))
    return terms


def lane_term(term, gain_i, gain_q):
    term_i, term_q = term
    return (term_i * gain_i - term_q * gain_q) << 11, (term_i * gain_q + term_q * gain_i) << 11


def round_output(total, symmetric=False):
    rounded = saturate((total + (1 << 21)) >> 22, 16)

    # Lift -32768 to -32767 under symmetric saturation
    if symmetric:
        return max(rounded, -FULL_SCALE)
    return rounded


class DpdModel:

    def __init__(self, lanes=4, symmetric_saturation=False, grade="1228.8", return_to_bypass=False):
        if not 2 <= lanes <= 6:
            raise ValueError(f"LANES must be 2 to 6, not {lanes}")
        self.latency, self.write_delay = GRADES[grade]
        self.lanes = lanes
        self.symmetric_saturation = symmetric_saturation
        self.return_to_bypass = return_to_bypass
        self.pairs = (lanes + 1) // 2

        # Leave the tables unknown until written
        self.static = [[None] * ENTRIES for _ in range(2)]
        self.kernel = [[[None] * ENTRIES for _ in range(self.pairs)] for _ in range(2)]

        # Start in reset, as if rst_n had been low
        self.synchronizer = [0, 0]
        self.pipeline = [None] * self.latency
        self.edge = -1
        self.result_edge = None
        self.reset_state()

    def reset_state(self):
        self.tag = 0
        self.armed = False
        self.return_armed = False
        self.bypass = True
        self.selects = [[0] * self.lanes for _ in range(2)]
        self.packet = None
        self.history = [(0, 0)] * 4

    def step(self, rst_n, in_valid, in_config, in_frame, in_i, in_q):
        self.edge += 1

        # Advance the two-stage synchronizer
        in_reset = not self.synchronizer[1]
        self.synchronizer = [1 if rst_n else 0, self.synchronizer[0]]

        # Flush on a reset edge
        if in_reset:
            self.drop_pipeline()
            self.reset_state()
            self.result_edge = None
            return Output(0, 0, 0)

        # Accept the word at the input register
        slot = self.pipeline.pop(0)
        entered = None
        if in_valid:
            if in_config:
                entered = self.enter_config(bool(in_frame), ((in_i & 0xFFFF) << 16) | (in_q & 0xFFFF))
            else:
                entered = self.enter_sample(bool(in_frame), signed(in_i, 16), signed(in_q, 16))
        self.pipeline.append(entered)

        # Deliver the result loaded at this edge
        if slot is None or slot[1] is None:
            self.result_edge = None
            return Output(0, 0, 0)
        self.result_edge = slot[0]
        return Output(1, slot[1], slot[2])

    def drop_pipeline(self):
        # Undo the table writes that the reset catches before they reach the macros, newest
        # first, so that an entry written twice in flight gets back its value from before both.
        for slot in reversed(self.pipeline):
            if slot is None or slot[3] is None:
                continue
            if self.edge - slot[0] < self.write_delay:
                bank, table, address, previous = slot[3]
                self.table(bank, table)[address] = previous
        self.pipeline = [None] * self.latency

    def table(self, bank, table):
        return self.static[bank] if table == "static" else self.kernel[bank][table]

    def read(self, bank, table, address):
        entry = self.table(bank, table)[address]
        if entry is None:
            name = "static table" if table == "static" else f"kernel pair {table}"
            raise UnknownTableEntry(f"edge {self.edge}: {name} bank {bank} entry {address} is read but unknown")
        return entry

    def enter_config(self, header, word):
        if header:
            self.decode_header(word)
            return (self.edge, None, None, None)
        return (self.edge, None, None, self.decode_data(word))

    def decode_header(self, word):
        opcode = word >> 28
        address = word & 0x7F
        self.packet = None

        # Open a table packet
        if opcode == OPCODE_STATIC:
            self.packet = ["static", address, None]
        elif opcode == OPCODE_KERNEL:
            pair = (word >> 8) & 7
            if pair < self.pairs:
                self.packet = [pair, address, None]

        # Write the shadow selects
        elif opcode == OPCODE_SELECTS:
            shadow = 1 - self.tag
            self.selects[shadow] = [(word >> (3 * lane)) & 7 for lane in range(self.lanes)]

        # Arm the swap, which cancels an armed return
        elif opcode == OPCODE_COMMIT:
            self.armed = True
            self.return_armed = False

        # Arm the return, which cancels an armed swap
        elif opcode == OPCODE_RETURN and self.return_to_bypass:
            self.return_armed = True
            self.armed = False

    def decode_data(self, word):
        if self.packet is None:
            return None

        # Hold the first data word
        table, address, first = self.packet
        if first is None:
            self.packet[2] = word
            return None

        # Write the shadow bank of this word
        bank = 1 - self.tag
        previous = self.table(bank, table)[address]
        self.table(bank, table)[address] = (first << 32) | word
        self.packet = None
        return (bank, table, address, previous)

    def enter_sample(self, frame, i, q):

        # Take the swap on a frame mark
        swapped = frame and self.armed
        if swapped:
            self.tag ^= 1
            self.armed = False
            self.bypass = False

        # Take the return on a frame mark, with no swap
        if frame and self.return_armed:
            self.return_armed = False
            self.bypass = True

        # Find index and fraction
        m = magnitude(i, q)
        index = m >> 8
        frac = m & 0xFF

        # Add the static term
        entry = BYPASS_ENTRY if self.bypass else self.read(self.tag, "static", index)
        total_i, total_q = static_term(entry, i, q, frac)

        # Add the lanes that are on, none under bypass
        terms = basis_terms(i, q, self.history)
        for lane, select in enumerate(self.selects[self.tag]):
            if self.bypass or not 1 <= select <= 5:
                continue
            fields = entry_fields(self.read(self.tag, lane // 2, index))
            gain_i, gain_q = fields[0:2] if lane % 2 == 0 else fields[2:4]
            lane_i, lane_q = lane_term(terms[select - 1], gain_i, gain_q)
            total_i += lane_i
            total_q += lane_q

        # Copy the selects into the new shadow bank
        if swapped:
            self.selects[1 - self.tag] = list(self.selects[self.tag])

        # Shift the delay line
        self.history = [(i, q)] + self.history[:3]

        symmetric = self.symmetric_saturation
        return (self.edge, round_output(total_i, symmetric), round_output(total_q, symmetric), None)
