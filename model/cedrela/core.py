from . import CHANNELS, TAPS, ANTENNAS, BLOCK_SAMPLES, AmbiguousCase
from .correlator import Channel, Accumulator, sample_level
from .stream import Frame, channel_words

CORE_CTRL_RESET = 40
CHANNEL_READ_MASK = (0xFFFFFFFF, 0xFFFFFFFF, 0x7FFFFFFF, 0xFFFFFFFF, 0xFFF33FFF, 0x00000001)
CORE_CTRL_READ_MASK = 0x0007FFFF


class Core:
    """Core domain: channels, epoch control, accumulation and the packer's frames."""

    def __init__(self, code, on_frame, on_saturation, on_mode=None):
        self.code = code
        self.on_frame = on_frame
        self.on_saturation = on_saturation
        self.on_mode = on_mode          # an epoch began in the other mode
        self.fetch_log = []             # (sample, code SRAM) of every code word fetch
        self.reset()

    def reset(self):
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.shadow = [[0] * 6 for _ in range(CHANNELS)]
        self.staged = [dict() for _ in range(CHANNELS)]
        self.control = CORE_CTRL_RESET
        self.waiting = True
        self.count_uncertain = False
        self.epoch = 0
        self.mode = 0
        self.epoch_blocks = 40
        self.reference = 0
        self.active = []
        self.priming = set()
        self.accumulators = {}
        self.antenna_blocks = [0] * ANTENNAS
        self.block_count = 0
        self.block_position = BLOCK_SAMPLES
        self.block_antenna = 0
        self.pending = None
        self.epoch_start = None
        self.samples_in_epoch = 0
        self.timing_uncertain = False

    # REGISTER ACCESS
    def write_channel(self, channel, register, value):
        value &= CHANNEL_READ_MASK[register]
        self.shadow[channel][register] = value
        self.staged[channel][register] = value

    def read_channel(self, channel, register):
        return self.shadow[channel][register]

    def write_control(self, value, where=None, running=False):
        """where: the sample at which a restart acts. running: samples flow."""
        self.control = value & CORE_CTRL_READ_MASK
        if value >> 31:
            self.restart(where, running)

    def status(self):
        return (self.mode & 1) | (int(self.waiting) << 1) | ((self.epoch & 0xFFFF) << 16)


    # EPOCH CONTROL
    def restart(self, where=None, running=False):
        """Abandon the epoch in progress. The next block start begins epoch 0.

        An epoch whose samples were all taken keeps its bank, so its frame
        still comes, even when the restart falls in the next epoch's first block."""
        if not running:
            self._check_pending("restart")
        elif self.pending is not None:
            self.pending.confirmed = True
        if not self.waiting and self.block_count == self.epoch_blocks:
            self._end_epoch(where)
        else:
            self.pending = None

        # Samples between the restart and the next block start are not taken,
        # so a channel that moves ends in a state that depends on the restart's
        # exact sample.
        if running and not self.waiting:
            for channel in self.active:
                state = self.channels[channel]
                if state.carrier_frequency or state.code_rate:
                    state.uncertain = True
        self.count_uncertain = self.count_uncertain or not self.waiting or self.epoch != 0 or self.mode != 0
        self.waiting = True
        self.timing_uncertain = False

    def abandon(self, reason):
        self._check_pending(reason)

    def _check_pending(self, reason):
        if self.pending is not None and not self.pending.confirmed:
            raise AmbiguousCase("%s within the first block of epoch %d" % (reason, self.epoch))

    def _end_epoch(self, where):
        if self.timing_uncertain and self.active:
            raise AmbiguousCase("epoch timing uncertain with active channels")
        for channel in self.priming:
            written = self.accumulators[channel].written
            for antenna in range(len(written)):
                if self.antenna_blocks[antenna] and not written[antenna]:
                    raise AmbiguousCase("antenna %d of channel %d had only its priming block"
                                        % (antenna, channel))
        words = []
        for channel in self.active:
            words.extend(channel_words(channel, self.accumulators[channel], self.epoch,
                                       self.mode, self.reference))
        if words:
            frame = Frame(self.epoch, self.mode, list(self.active), words)
            frame.start = self.epoch_start
            frame.packing = where
            self.pending = frame
            self.on_frame(frame)
        else:
            self.pending = None

    def _begin_epoch(self, first, where):
        self.epoch = 0 if first else (self.epoch + 1) & 0xFFFF
        self.waiting = False
        self.count_uncertain = False
        self.epoch_start = where
        self.samples_in_epoch = 0

        # control fields
        self.epoch_blocks = max(40, self.control & 0xFFFF)
        mode = (self.control >> 16) & 1
        if mode != self.mode and self.on_mode:
            self.on_mode(where)
        self.mode = mode
        self.reference = (self.control >> 17) & 3

        # staged channel writes
        self.priming = set()
        for channel in range(CHANNELS):
            staged = self.staged[channel]
            state = self.channels[channel]
            if not staged:
                continue
            if self.mode and channel % 8 >= 4:
                raise AmbiguousCase("channel %d written for an F2 epoch" % channel)
            was_enabled = state.enabled
            if 0 in staged:
                state.carrier_frequency = staged[0]
            if 1 in staged:
                state.carrier_phase = staged[1]
            if 2 in staged:
                state.code_rate = staged[2]
            if 3 in staged:
                state.code_phase = staged[3]
            if 4 in staged:
                state.set_code_control(staged[4])
                limit = 3 if state.quarter else 1
                if state.chip >= state.length or state.subchip > limit:
                    raise AmbiguousCase("channel %d code position outside its code" % channel)
            if 5 in staged:
                state.enabled = bool(staged[5] & 1)
                if state.enabled and was_enabled and 4 not in staged:
                    raise AmbiguousCase("channel %d enabled again while enabled" % channel)
            if state.uncertain and 1 in staged and 3 in staged and 4 in staged:
                state.uncertain = False
            if state.enabled and (4 in staged or not was_enabled):
                self.priming.add(channel)
                state.line = [0] * TAPS
                self.fetch_log.append((where, channel // 4))
            self.staged[channel] = {}

        self.active = [channel for channel in range(CHANNELS)
                       if self.channels[channel].enabled and not (self.mode and channel % 8 >= 4)]
        for channel in self.active:
            if self.channels[channel].uncertain:
                raise AmbiguousCase("channel %d state unknown after a sample reset or a restart" % channel)
        self.accumulators = {channel: Accumulator() for channel in self.active}
        self.antenna_blocks = [0] * ANTENNAS
        self.block_count = 0

    # SAMPLES
    def sample(self, antenna, blank, block_start, bits, where):
        if block_start:
            if self.block_position != BLOCK_SAMPLES and not self.waiting:
                raise AmbiguousCase("block start inside a block")
            if self.waiting:
                self._begin_epoch(True, where)
            elif self.block_count == self.epoch_blocks:
                self._end_epoch(where)
                self._begin_epoch(False, where)
            self.block_position = 0
            self.block_antenna = antenna
            for channel in self.active:
                self.channels[channel].clear_partials()
        elif self.waiting:
            return
        elif antenna != self.block_antenna:
            raise AmbiguousCase("antenna changes inside a block")

        # correlate and step
        i = sample_level(bits >> 2)
        q = sample_level(bits)
        priming = self.block_count == 0 and self.priming
        code = self.code
        for channel in self.active:
            state = self.channels[channel]
            if not blank:
                state.correlate(i, q)
            if state.step(code[channel], priming and channel in self.priming):
                self.fetch_log.append((where, channel // 4))

        self.block_position += 1
        self.samples_in_epoch += 1
        if self.block_position == BLOCK_SAMPLES:
            self._dump()
            self.block_count += 1
            if self.pending is not None and self.block_count == 1:
                self.pending.confirmed = True

    def _dump(self):
        self.antenna_blocks[self.block_antenna] += 1
        first = self.block_count == 0
        for channel in self.active:
            if first and channel in self.priming:
                continue
            state = self.channels[channel]
            if self.accumulators[channel].dump(self.block_antenna, state.partial_i, state.partial_q):
                self.on_saturation(channel)
