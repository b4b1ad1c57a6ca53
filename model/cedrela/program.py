from .registers import OKAY

WRITE = 0x01
READ = 0x02
WAIT_SAMPLE = 0x03
WAIT_CYCLES = 0x04
RESET = 0x05
DMA = 0x06
WAIT_WORDS = 0x07
NEXT_RUN = 0x08
RESET_WITH_READ = 0x09
MASKED_READ = 0x0A
IRQ_EVENT = 0x0B
END = 0x0F

NO_DATA_COMPARE = 1 << 4
NO_COMPARE = 1 << 5
STEADY_LATENCY = 1 << 6
STROBE_GIVEN = 1 << 8

FABRIC_DOMAIN = 0
CORE_DOMAIN = 1
SAMPLE_DOMAIN = 2


class Op:
    __slots__ = ("kind", "a", "b", "c", "strobe", "note", "require", "override", "steady", "acts_after")

    def __init__(self, kind, a=0, b=0, c=0, strobe=0xF, note="", require=False, override=None,
                 steady=False, acts_after=None):
        self.kind = kind
        self.a = a
        self.b = b
        self.c = c
        self.strobe = strobe
        self.note = note
        self.require = require
        self.override = override
        self.steady = steady
        self.acts_after = acts_after

    def set_write(self, response):
        self.c = response
        if self.strobe != 0xF:
            self.c |= STROBE_GIVEN | (self.strobe << 4)

    def set_read(self, data, response, flags, unknown=0):
        """unknown: data bits that the model cannot predict. A read with some
        of them and a predictable rest becomes a masked read."""
        if self.override is not None:
            data, flags, unknown = self.override, flags & ~(NO_DATA_COMPARE | NO_COMPARE), 0
        required = 0xFFFFFFFF if self.require is True else int(self.require)
        if required and (flags & (NO_DATA_COMPARE | NO_COMPARE) or unknown & required):
            raise ValueError("read of %04X at '%s' has no predictable value" % (self.a, self.note))
        self.b = data & 0xFFFFFFFF
        self.c = (response & 3) | flags
        if unknown and not flags & (NO_DATA_COMPARE | NO_COMPARE):
            if response != OKAY or self.steady:
                raise ValueError("masked read of %04X at '%s' must be a plain OKAY read" % (self.a, self.note))
            self.kind = MASKED_READ
            self.b &= ~unknown & 0xFFFFFFFF
            self.c = ~unknown & 0xFFFFFFFF
        if self.steady:
            self.c |= STEADY_LATENCY

    def line(self):
        return "%02X %08X %08X %08X" % (self.kind, self.a & 0xFFFFFFFF, self.b & 0xFFFFFFFF,
                                        self.c & 0xFFFFFFFF)


class Program:
    """A test program in the bench's operation format."""

    def __init__(self):
        self.ops = []

    def add(self, *args, **options):
        op = Op(*args, **options)
        self.ops.append(op)
        return op

    def write(self, address, data, strobe=0xF, note="", acts_after=None):
        """acts_after: for a restart while samples flow, the sample of the run
        right after whose round it acts at epoch control, as a simulation of
        the RTL shows. It is not written to the file."""
        return self.add(WRITE, address, data, OKAY, strobe=strobe, note=note, acts_after=acts_after)

    def read(self, address, note="", require=False, override=None, steady=False):
        """steady: a code read that no fetch on its SRAM holds up, answered as fast as the others.
        require: True, or the data bits that must be predictable."""
        return self.add(READ, address, note=note, require=require, override=override, steady=steady)

    def wait_sample(self, sample, note=""):
        return self.add(WAIT_SAMPLE, sample, note=note)

    def wait_cycles(self, cycles, note=""):
        return self.add(WAIT_CYCLES, cycles, note=note)

    def reset(self, domain, hold_ns, phase_ps=0, note=""):
        return self.add(RESET, domain, hold_ns, phase_ps, note=note)

    def dma(self, mode, probability=0, seed=0, note=""):
        return self.add(DMA, mode, probability, seed, note=note)

    def wait_words(self, words, note=""):
        return self.add(WAIT_WORDS, words, note=note)

    def next_run(self, note=""):
        return self.add(NEXT_RUN, note=note)

    def reset_with_read(self, address, hold_ns, cycles, note=""):
        return self.add(RESET_WITH_READ, address, hold_ns, cycles, note=note)

    def irq_event(self, bits, key, limit, note=""):
        """Wait for irq from the IRQ_STATUS bits of an event that comes within
        limit clk_fab cycles. The bench aims a clearing write at the event's
        cycle, from the delay that it saw at the last event of the same key,
        and leaves the bits clear."""
        return self.add(IRQ_EVENT, bits, key, limit, note=note)

    def end(self, timeout_us, note=""):
        return self.add(END, timeout_us, note=note)

    def lines(self):
        return [op.line() for op in self.ops]
