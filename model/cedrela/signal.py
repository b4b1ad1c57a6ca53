import random

from . import CODE_WORDS

PI = 3.141592653589793
MASK32 = 0xFFFFFFFF
SAMPLE_RATE = 14.706e6
CHIP_RATE = 1.023e6
L1 = 1575.42e6

# G2 phase selection of GPS C/A codes, PRN 1 to 32
CA_TAPS = ((2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9), (3, 10), (2, 3),
           (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10), (1, 4), (2, 5), (3, 6), (4, 7),
           (5, 8), (6, 9), (1, 3), (4, 6), (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7),
           (3, 8), (4, 9))


def sine(x):
    """Sine from basic float operations only, so that every platform gives the same table."""
    x = x - 2 * PI * round(x / (2 * PI))
    term = x
    total = x
    for index in range(1, 16):
        term = -term * x * x / ((2 * index) * (2 * index + 1))
        total += term
    return total


SINE_TABLE = tuple(round(4096 * sine(2 * PI * index / 4096)) for index in range(4096))


def ca_code(prn):
    first, second = CA_TAPS[prn - 1]
    g1 = [1] * 10
    g2 = [1] * 10
    chips = []
    for _ in range(1023):
        chips.append(g1[9] ^ g2[first - 1] ^ g2[second - 1])
        feedback1 = g1[2] ^ g1[9]
        feedback2 = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [feedback1] + g1[:9]
        g2 = [feedback2] + g2[:9]
    return chips


def random_code(generator, length):
    return [generator.getrandbits(1) for _ in range(length)]


def code_words(chips):
    words = [0] * CODE_WORDS
    for index, chip in enumerate(chips):
        words[index >> 5] |= chip << (index & 31)
    return words[:-(-len(chips) // 32)]


def carrier_step(doppler):
    return round(doppler / SAMPLE_RATE * 2.0 ** 32) & MASK32


def code_step(doppler, subchips):
    rate = subchips * CHIP_RATE * (1.0 + doppler / L1) / SAMPLE_RATE
    return round(rate * 2.0 ** 32)


class Signal:
    """One satellite as received: code, optional BOC(1,1) subcarrier, carrier, antenna phases."""

    def __init__(self, chips, subchips, boc, rate, position, frequency, phase, amplitude,
                 antenna_phase=(0, 0, 0, 0)):
        self.chips = chips
        self.subchips = subchips
        self.boc = boc
        self.rate = rate
        self.modulus = len(chips) * subchips << 32
        self.position = position % self.modulus
        self.frequency = frequency
        self.phase = phase
        self.amplitude = amplitude
        self.antenna_phase = antenna_phase

    def at(self, sample):
        return (self.position + sample * self.rate) % self.modulus

    def value(self, sample, antenna):
        subchip = self.at(sample) >> 32
        chip = subchip // self.subchips
        bit = self.chips[chip]
        if self.boc:
            bit ^= (subchip % self.subchips) * 2 // self.subchips
        amplitude = -self.amplitude if bit else self.amplitude
        angle = (self.phase + sample * self.frequency + self.antenna_phase[antenna]) & MASK32
        index = angle >> 20
        return amplitude * SINE_TABLE[(index + 1024) & 4095], amplitude * SINE_TABLE[index]

    def registers(self, sample, lag=0, quarter=None):
        """Channel registers that put the prompt tap on this signal from the given sample on."""
        position = (self.at(sample) + (3 << 32) - lag) % self.modulus
        subchip = position >> 32
        quarter = self.subchips == 4 if quarter is None else quarter
        code_control = ((subchip // self.subchips) | (subchip % self.subchips) << 12
                        | int(quarter) << 16 | int(self.boc) << 17 | (len(self.chips) - 1) << 20)
        return position & MASK32, code_control


class Scene:
    """Sample source: the sum of signals and noise, quantized to two bits."""

    NOISE = 37837

    def __init__(self, seed, signals=(), threshold=None, fixed=None):
        self.generator = random.Random(seed)
        self.signals = list(signals)
        self.threshold = self.NOISE if threshold is None else threshold
        self.fixed = fixed
        self.next = 0

    def noise(self):
        bits = self.generator.getrandbits(64)
        total = (bits & 0xFFFF) + (bits >> 16 & 0xFFFF) + (bits >> 32 & 0xFFFF) + (bits >> 48)
        return total - 2 * 65536

    def __call__(self, sample, antenna):
        if sample != self.next:
            raise ValueError("samples requested out of order")
        self.next += 1
        if self.fixed is not None:
            return self.fixed(sample, antenna)
        i = self.noise() * 4096
        q = self.noise() * 4096
        for signal in self.signals:
            part_i, part_q = signal.value(sample, antenna)
            i += part_i
            q += part_q
        return quantize(i, self.threshold * 4096) << 2 | quantize(q, self.threshold * 4096)


def quantize(value, threshold):
    return (2 if value < 0 else 0) | (1 if abs(value) >= threshold else 0)
