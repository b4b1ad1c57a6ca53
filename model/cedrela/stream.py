from . import TAPS, ANTENNAS, PROMPT_TAP
from .phase import phase

STATUS_OVERRUN = 1 << 0
STATUS_RESET = 1 << 1
STATUS_LOST = 1 << 2
STATUS_MISSING = 1 << 3
STATUS_SATURATED = 1 << 4
STATUS_MODE = 1 << 5


def entry_word(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def channel_words(channel, accumulator, epoch, mode, reference):
    entries = []
    for antenna in range(ANTENNAS):
        written = accumulator.written[antenna]
        for tap in range(TAPS):
            if written:
                entries.append(entry_word(accumulator.i[antenna][tap], accumulator.q[antenna][tap]))
            else:
                entries.append(0)
    words = [(entries[2 * index] << 32) | entries[2 * index + 1] for index in range(TAPS * 2)]

    # phase offsets against the reference antenna
    phases = [phase(accumulator.i[antenna][PROMPT_TAP], accumulator.q[antenna][PROMPT_TAP])
              for antenna in range(ANTENNAS)]
    offsets = []
    for step in (1, 2, 3):
        antenna = (reference + step) % ANTENNAS
        if accumulator.written[antenna] and accumulator.written[reference]:
            offsets.append((phases[antenna] - phases[reference]) & 0xFFFF)
        else:
            offsets.append(0)

    status = (offsets[0] << 48) | (offsets[1] << 32) | (offsets[2] << 16)
    status |= (channel & 0x1F) << 11
    status |= (epoch & 0x1F) << 6
    if mode:
        status |= STATUS_MODE
    if accumulator.saturated:
        status |= STATUS_SATURATED
    if not all(accumulator.written):
        status |= STATUS_MISSING
    words.append(status)
    return words


class Frame:
    __slots__ = ("epoch", "mode", "channels", "words", "optional", "confirmed",
                 "start", "packing", "run", "settled")

    def __init__(self, epoch, mode, channels, words):
        self.epoch = epoch
        self.mode = mode
        self.channels = channels
        self.words = words
        self.optional = False
        self.confirmed = False
        self.start = None
        self.packing = None
        self.run = None
        self.settled = False

    def lines(self):
        last = len(self.words) - 1
        return ["%d %016X" % (1 if index == last else 0, word) for index, word in enumerate(self.words)]
