from . import TAPS, CHANNELS

OKAY = 0
SLVERR = 2
DECERR = 3

ID = 0x0000
IRQ_STATUS = 0x0004
IRQ_ENABLE = 0x0008
STREAM_STATUS = 0x000C
SMP_CTRL = 0x0010
SMP_STATUS = 0x0014
SMP_CLEAR = 0x0018
SLOT_BASE = 0x0020
CORE_CTRL = 0x0100
CORE_STATUS = 0x0104
CHANNEL_BASE = 0x1000
CODE_BASE = 0x8000

REVISION = 1
ID_VALUE = (0xCED0C0 << 8) | (REVISION << 4) | TAPS

CARR_FREQ = 0
CARR_PHASE = 1
CODE_RATE = 2
CODE_PHASE = 3
CODE_CTRL = 4
CHAN_CTRL = 5

IRQ_FRAME = 1 << 0
IRQ_OVERRUN = 1 << 1
IRQ_SAMPLE_DROP = 1 << 2
IRQ_SATURATION = 1 << 3
IRQ_CORE_RESET = 1 << 4
IRQ_MODE = 1 << 5
IRQ_BITS = 0x3F

FABRIC_NAMES = {ID: "id", IRQ_STATUS: "irq_status", IRQ_ENABLE: "irq_enable",
                STREAM_STATUS: "stream_status", SMP_CTRL: "smp_ctrl",
                SMP_STATUS: "smp_status", SMP_CLEAR: "smp_clear"}


def channel_address(channel, register):
    return CHANNEL_BASE + 32 * channel + 4 * register


def code_address(channel, word):
    return CODE_BASE + 512 * channel + 4 * word


def slot_address(slot):
    return SLOT_BASE + 4 * slot


def decode(address):
    """Return (name, index, index) for a mapped address, or None."""
    if address & 3 or address > 0xFFFF:
        return None
    if address in FABRIC_NAMES:
        return (FABRIC_NAMES[address], 0, 0)
    if SLOT_BASE <= address < SLOT_BASE + 32:
        return ("slot", (address - SLOT_BASE) >> 2, 0)
    if address == CORE_CTRL:
        return ("core_ctrl", 0, 0)
    if address == CORE_STATUS:
        return ("core_status", 0, 0)
    if CHANNEL_BASE <= address < CHANNEL_BASE + 32 * CHANNELS:
        offset = address - CHANNEL_BASE
        register = (offset & 31) >> 2
        if register <= CHAN_CTRL:
            return ("channel", offset >> 5, register)
        return None
    if CODE_BASE <= address < CODE_BASE + 512 * CHANNELS:
        offset = address - CODE_BASE
        return ("code", offset >> 9, (offset & 511) >> 2)
    return None


def core_domain(name):
    return name in ("core_ctrl", "core_status", "channel", "code")
