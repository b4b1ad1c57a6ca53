from . import TAPS, ANTENNAS

# WIPEOFF TABLE, INDEXED BY CARRIER PHASE BITS 31:29
COSINE = (2, 1, -1, -2, -2, -1, 1, 2)
SINE = (1, 2, 2, 1, -1, -2, -2, -1)

MASK32 = 0xFFFFFFFF


def sample_level(bits):
    level = 3 if bits & 1 else 1
    return -level if bits & 2 else level


def wipe(i, q, phase):
    sector = phase >> 29
    cosine = COSINE[sector]
    sine = SINE[sector]
    return i * cosine + q * sine, q * cosine - i * sine


def saturate16(value):
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


class Channel:
    __slots__ = ("carrier_frequency", "carrier_phase", "code_rate", "code_phase",
                 "chip", "subchip", "quarter", "boc", "length", "enabled",
                 "line", "partial_i", "partial_q", "uncertain")

    def __init__(self):
        self.carrier_frequency = 0
        self.carrier_phase = 0
        self.code_rate = 0
        self.code_phase = 0
        self.chip = 0
        self.subchip = 0
        self.quarter = False
        self.boc = False
        self.length = 1
        self.enabled = False
        self.line = [0] * TAPS
        self.partial_i = [0] * TAPS
        self.partial_q = [0] * TAPS
        self.uncertain = False

    def set_code_control(self, value):
        self.chip = value & 0xFFF
        self.subchip = (value >> 12) & 3
        self.quarter = bool(value >> 16 & 1)
        self.boc = bool(value >> 17 & 1)
        self.length = ((value >> 20) & 0xFFF) + 1

    def clear_partials(self):
        self.partial_i = [0] * TAPS
        self.partial_q = [0] * TAPS

    def correlate(self, i, q):
        wiped_i, wiped_q = wipe(i, q, self.carrier_phase)
        line = self.line
        partial_i = self.partial_i
        partial_q = self.partial_q
        for tap in range(TAPS):
            if line[tap]:
                partial_i[tap] -= wiped_i
                partial_q[tap] -= wiped_q
            else:
                partial_i[tap] += wiped_i
                partial_q[tap] += wiped_q

    def replica_bit(self, code):
        bit = (code[self.chip >> 5] >> (self.chip & 31)) & 1
        if self.boc:
            bit ^= (self.subchip >> 1) & 1 if self.quarter else self.subchip & 1
        return bit

    def step(self, code, priming, count=1):
        """Advance the NCOs by count samples (2 for a catch-up round).

        Returns True when the chip moves into another code word, which the
        slice then fetches."""
        self.carrier_phase = (self.carrier_phase + count * self.carrier_frequency) & MASK32
        total = self.code_phase + count * self.code_rate
        self.code_phase = total & MASK32
        ticks = total >> 32
        if ticks > 1:
            raise ValueError("code rate gives more than one tick in a step")
        if not ticks:
            return False
        crossed = False
        self.subchip += 1
        if self.subchip > (3 if self.quarter else 1):
            self.subchip = 0
            crossed = self.chip & 31 == 31 or self.chip + 1 >= self.length
            self.chip += 1
            if self.chip == self.length:
                self.chip = 0
        self.line.pop()
        self.line.insert(0, 0 if priming else self.replica_bit(code))
        return crossed


class Accumulator:
    """One epoch bank of one channel: entries by antenna and tap, with flags."""

    __slots__ = ("i", "q", "written", "saturated")

    def __init__(self):
        self.i = [[0] * TAPS for _ in range(ANTENNAS)]
        self.q = [[0] * TAPS for _ in range(ANTENNAS)]
        self.written = [False] * ANTENNAS
        self.saturated = False

    def dump(self, antenna, partial_i, partial_q):
        entry_i = self.i[antenna]
        entry_q = self.q[antenna]
        hit = False
        if not self.written[antenna]:
            entry_i[:] = partial_i
            entry_q[:] = partial_q
            self.written[antenna] = True
            return False
        for tap in range(TAPS):
            entry_i[tap], high = saturate16(entry_i[tap] + partial_i[tap])
            entry_q[tap], low = saturate16(entry_q[tap] + partial_q[tap])
            hit = hit or high or low
        if hit:
            self.saturated = True
        return hit
