from . import BLOCK_SAMPLES


def minimum_blank(blocks):
    return 2 + 2 * -(-blocks // 125)


class Schedule:
    """Tags of every sample of a run, from SMP_CTRL and the slot registers."""

    def __init__(self, control, slots):
        self.control = control & 0x7F1
        self.slots_written = tuple(slot & 0xFFF3 for slot in slots)
        self.tag_latency = (control >> 4) & 15
        last = (control >> 8) & 7
        self.slots = []
        for value in self.slots_written[:last + 1]:
            antenna = value & 3
            blocks = (value >> 8) & 0xFF or 1
            blank = min(8, max((value >> 4) & 15, minimum_blank(blocks)))
            self.slots.append((antenna, blank, blocks))
        self.tags = []
        for antenna, blank, blocks in self.slots:
            for index in range(blocks * BLOCK_SAMPLES):
                self.tags.append((antenna, index < blank, index % BLOCK_SAMPLES == 0))

    def same(self, other):
        return self.control == other.control and self.slots_written == other.slots_written

    def tag(self, sample):
        return self.tags[sample % len(self.tags)]


def slot_value(antenna, blocks, blank=0):
    return (antenna & 3) | ((blank & 15) << 4) | ((blocks & 0xFF) << 8)


def control_value(run, tag_latency=0, last_slot=0):
    return (run & 1) | ((tag_latency & 15) << 4) | ((last_slot & 7) << 8)
