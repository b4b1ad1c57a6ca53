import math

from . import CHANNELS, CODE_WORDS, BLOCK_SAMPLES, AmbiguousCase
from .core import Core
from .sequencer import Schedule
from .registers import (OKAY, SLVERR, DECERR, ID_VALUE, IRQ_FRAME, IRQ_OVERRUN,
                        IRQ_SATURATION, IRQ_CORE_RESET, IRQ_MODE, IRQ_BITS, decode, core_domain)
from .program import (WRITE, READ, WAIT_SAMPLE, WAIT_CYCLES, RESET, DMA, WAIT_WORDS,
                      NEXT_RUN, RESET_WITH_READ, IRQ_EVENT, END, NO_DATA_COMPARE, NO_COMPARE)

# Cost of one AXI4-Lite access in sample periods (68 ns), taken generously so
# that the windows below bound the real arrival time at the core.
FABRIC_COST = 1.0
CORE_COST = 3.0
FABRIC_CYCLES_PER_SAMPLE = 4
MARGIN = 100
SETTLE_CYCLES = 3000
# A restart acts at epoch control after the round of the sample RESTART_EARLY
# before its window and before the round of the sample RESTART_LATE after it.
RESTART_EARLY = 4
RESTART_LATE = 4


class Device:
    """Cedrela-CORR as seen at its pins, driven by a test program."""

    def __init__(self, source):
        self.source = source
        self.code = [[0] * CODE_WORDS for _ in range(CHANNELS)]
        self.frames = []
        self.core = Core(self.code, self._on_frame, self._on_saturation, self._on_mode)
        self.runs = []
        self.schedule = None
        self.running = False
        self.run_end = None
        self.position = 0
        self.base = 0
        self.armed = 0
        self.low = 0.0
        self.high = 0.0
        self.known = True
        self.discard_until = 0
        self.settling = False
        self.needs_restart = False
        self.covered = 0
        self.dma_ready = True
        self.holds = []
        self.hold_start = None
        self.smp_zero = True
        self.smp_clear_pending = False
        self.saturation_events = []
        self.core_resets = []
        self.tag_latencies = set()
        self.parity_log = []
        self.steady_reads = []
        self.floor = 0.0                  # earliest time of the next access, in samples of all runs
        self.last_mode_change = None
        self._fabric_reset()

    # FABRIC REGISTERS
    def _fabric_reset(self):
        self.irq_enable = 0
        self.smp_control = 0
        self.slots = [0] * 8
        self.irq_value = 0
        self.irq_maybe = 0
        self.core_transfers = 0
        self.smp_commands = 0
        self.parity_known = True
        self.frame_mark = len(self.frames)
        self.mode_events = []
        self.mode_cleared_until = -math.inf

    def _core_parity(self):
        return self.core_transfers if self.parity_known else None

    # CALLBACKS FROM THE CORE
    def _on_frame(self, frame):
        frame.run = len(self.runs) - 1
        self.frames.append(frame)

    def _on_mode(self, where):
        self.last_mode_change = where
        if where <= self.mode_cleared_until:
            self.irq_maybe |= IRQ_MODE
        else:
            self.mode_events.append(where)

    def _on_saturation(self, channel):
        self.saturation_events.append(self.base + self.position)
        self.irq_maybe |= IRQ_SATURATION

    # TIME
    def now(self):
        return self.base + self.position

    def advance(self, target):
        if not self.running:
            return
        end = target if self.run_end is None else min(target, self.run_end)
        run = self.runs[-1]
        index = len(self.runs) - 1
        core = self.core
        while self.position < end:
            sample = self.position
            antenna, blank, block_start = self.schedule.tag(sample)
            bits = self.source(self.base + sample, antenna) & 15
            run.append((antenna << 4) | bits)
            if sample >= self.discard_until:
                core.sample(antenna, blank, block_start, bits, self.base + sample)
            self.position += 1
        if self.run_end is not None and self.position >= self.run_end:
            self.running = False
        self._update_irq()

    def _update_irq(self):
        now = self.now()
        if self.irq_maybe & IRQ_SATURATION:
            if self.saturation_events and (not self.running or now - self.saturation_events[-1] >= MARGIN):
                self.irq_value |= IRQ_SATURATION
                self.irq_maybe &= ~IRQ_SATURATION
        if any(frame.confirmed for frame in self.frames[self.frame_mark:]) and not self.irq_value & IRQ_FRAME:
            self.irq_maybe |= IRQ_FRAME

    # MODE EVENTS
    # IRQ_STATUS.mode is set a few clk_fab cycles after the core's first round
    # in the new mode, which comes a few samples after that epoch's first
    # sample passed the pins. An event counts as set once MARGIN samples lie
    # between it and the access, and as unknown when closer.
    def _access_window(self):
        earliest = max(self.floor, self.base + self.low)
        latest = self.base + self.high if self.known or not self.running else math.inf
        return earliest, latest

    def _next_mode_change(self):
        """First sample of the next epoch that changes the mode, over all runs, or None."""
        core = self.core
        if not self.running or (core.control >> 16) & 1 == core.mode:
            return None
        if core.waiting:
            following = max(self.discard_until, self.position)
            following += -following % BLOCK_SAMPLES
        else:
            following = self.position - core.samples_in_epoch + core.epoch_blocks * BLOCK_SAMPLES
        return self.base + following

    def _mode_unknown(self):
        """Takes the events that lie far enough back into IRQ_STATUS and tells
        whether one may still be on its way."""
        earliest, latest = self._access_window()
        if any(where + MARGIN <= earliest for where in self.mode_events):
            self.irq_value |= IRQ_MODE
        self.mode_events = [where for where in self.mode_events if where + MARGIN > earliest]
        upcoming = self._next_mode_change()
        return bool(self.mode_events) or (upcoming is not None and upcoming <= latest + MARGIN)

    def _clear_mode(self):
        unknown = self._mode_unknown()
        self.irq_value &= ~IRQ_MODE
        self.mode_events = []
        if unknown:
            self.irq_maybe |= IRQ_MODE
            self.mode_cleared_until = self._access_window()[1] + MARGIN
        else:
            self.irq_maybe &= ~IRQ_MODE

    def _mode_known(self):
        """CORE_STATUS.mode cannot change around the access."""
        earliest, latest = self._access_window()
        upcoming = self._next_mode_change()
        recent = self.last_mode_change is not None and self.last_mode_change + MARGIN > earliest
        return not recent and (upcoming is None or upcoming > latest + MARGIN)

    def _settled(self):
        return not self.running and all(
            frame.optional or self._frame_end(number) <= self.covered or frame.settled
            for number, frame in enumerate(self.frames) if frame.confirmed)

    def _frame_end(self, number):
        return sum(len(frame.words) for frame in self.frames[:number + 1])

    def _deliver(self, settle):
        for number, frame in enumerate(self.frames):
            if not frame.confirmed or frame.optional:
                continue
            if settle or self._frame_end(number) <= self.covered:
                frame.settled = True
                if number >= self.frame_mark:
                    self.irq_value |= IRQ_FRAME
                    self.irq_maybe &= ~IRQ_FRAME

    def _epoch_window(self):
        """True when the program's time is at least MARGIN samples from any epoch boundary."""
        if not self.running:
            return True
        if not self.known or self.core.timing_uncertain:
            return False
        core = self.core
        if core.waiting:
            previous = -math.inf
            following = self.discard_until if self.discard_until > self.position else self.position
            if self.discard_until <= self.position and self.position % BLOCK_SAMPLES:
                following = self.position - self.position % BLOCK_SAMPLES + BLOCK_SAMPLES
        else:
            previous = self.position - core.samples_in_epoch
            following = previous + core.epoch_blocks * BLOCK_SAMPLES
        return self.low - previous >= MARGIN and following - self.high >= MARGIN

    def _require_window(self, what):
        if not self._epoch_window():
            raise AmbiguousCase("%s placed near an epoch boundary (sample %.0f to %.0f of run %d)"
                                % (what, self.low, self.high, len(self.runs) - 1))

    def _restart(self, data, acts_after=None):
        """A restart while samples flow, taken only when every sample at which
        it may act lies inside one block, clear of the block's first and last
        sample. Which epoch it abandons and which block start begins epoch 0
        are then fixed.

        acts_after states the sample right after whose round the restart acts,
        as found by simulating the RTL. It must lie in the window, which may
        then span a block boundary. A restart right after an epoch's last
        round finds that epoch complete."""
        if not self.known or self.core.timing_uncertain:
            raise AmbiguousCase("restart with unknown timing")
        if self.last_mode_change is not None and self.last_mode_change + MARGIN > self.base + self.low:
            raise AmbiguousCase("restart right after a mode change, with rounds behind the samples")
        first = math.floor(self.low) - RESTART_EARLY
        last = math.ceil(self.high) + RESTART_LATE
        if acts_after is not None:
            if not first <= acts_after < last:
                raise AmbiguousCase("restart stated to act after sample %d, outside its window %d to %d of run %d"
                                    % (acts_after, first, last, len(self.runs) - 1))
            first = acts_after
        elif first < 0 or first // BLOCK_SAMPLES != last // BLOCK_SAMPLES:
            raise AmbiguousCase("restart may act at sample %d to %d of run %d, across a block boundary"
                                % (first, last, len(self.runs) - 1))
        self.advance(first + 1)
        self.core.write_control(data, self.now(), running=True)

    # PROGRAM
    def execute(self, program):
        for op in program.ops:
            handler = {WRITE: self._write, READ: self._read, WAIT_SAMPLE: self._wait_sample,
                       WAIT_CYCLES: self._wait_cycles, RESET: self._reset, DMA: self._dma,
                       WAIT_WORDS: self._wait_words, NEXT_RUN: self._next_run,
                       RESET_WITH_READ: self._reset_with_read, IRQ_EVENT: self._irq_event,
                       END: self._end}[op.kind]
            try:
                handler(op)
            except AmbiguousCase as error:
                raise AmbiguousCase("op %d (%s): %s" % (program.ops.index(op), op.note or op.kind, error))

    def _wait_sample(self, op):
        if not self.running and self.run_end is not None and op.a >= self.run_end:
            raise AmbiguousCase("wait for sample %d after the run ended at %d" % (op.a, self.run_end))
        if not self.runs:
            raise AmbiguousCase("wait for a sample before any run")
        self.advance(op.a)
        self.low = self.high = float(op.a)
        self.floor = self.base + self.low
        self.known = True

    def _wait_cycles(self, op):
        self.high += op.a / FABRIC_CYCLES_PER_SAMPLE
        self.floor += op.a / FABRIC_CYCLES_PER_SAMPLE
        if op.a >= 16:
            self.settling = False
        if op.a >= 80 and self.smp_clear_pending and not self.running:
            self.smp_zero = True
            self.smp_clear_pending = False
        if op.a >= SETTLE_CYCLES and not self.running and self.dma_ready:
            self._deliver(True)

    def _dma(self, op):
        # A random tready at the rates used here drains faster than the packer fills, so only
        # a held tready counts as a stall.
        ready = op.a != 1
        if not ready and self.dma_ready:
            self.hold_start = (self.now(), self.high - self.low)
            self.irq_maybe |= IRQ_OVERRUN
        if ready and not self.dma_ready:
            self.holds.append((self.hold_start[0], self.now()))
        self.dma_ready = ready

    def _wait_words(self, op):
        total = sum(len(frame.words) for frame in self.frames)
        if any(frame.optional for frame in self.frames) or self.holds or not self.dma_ready:
            raise AmbiguousCase("word count wait after a loss or a stall")
        if op.a > total:
            raise AmbiguousCase("waits for %d words, the model gives %d" % (op.a, total))
        self.covered = max(self.covered, op.a)
        self._deliver(False)
        self.known = False

    def _next_run(self, op):
        self.armed += 1

    def _irq_event(self, op):
        bits, limit = op.a, op.c
        if bits != IRQ_MODE:
            raise AmbiguousCase("irq event on bits %02X, only the mode change is modelled" % bits)
        if self.irq_enable & bits != bits:
            raise AmbiguousCase("irq event on bits that IRQ_ENABLE leaves off")
        if not self.running or not self.known:
            raise AmbiguousCase("irq event with no run or with unknown timing")
        self._mode_unknown()
        if self.mode_events or (self.irq_value | self.irq_maybe) & self.irq_enable:
            raise AmbiguousCase("irq may be high before the event")
        if self.mode_cleared_until >= self.base + self.low:
            raise AmbiguousCase("irq event close to an uncertain clear")
        horizon = self.low + limit / FABRIC_CYCLES_PER_SAMPLE - MARGIN
        while not self.mode_events:
            if not self.running or self.position >= horizon:
                raise AmbiguousCase("no mode change within %d clk_fab cycles" % limit)
            self.advance(self.position + 1)
        where = self.mode_events.pop()
        if where < self.base + self.high:
            raise AmbiguousCase("mode change at sample %d, before the irq event could start" % (where - self.base))
        self.high += limit / FABRIC_CYCLES_PER_SAMPLE + 4 * FABRIC_COST
        self.low = float(where - self.base)
        self.floor = where

    def _end(self, op):
        if self.running:
            raise AmbiguousCase("program ends with the sequencer running")
        if self.core.pending is not None and not self.core.pending.confirmed:
            raise AmbiguousCase("last frame not dumped")
        self._check_steady()

    # AXI ACCESS
    def _cost(self, name):
        self.high += CORE_COST if core_domain(name) else FABRIC_COST

    def _write(self, op):
        address, data, strobe = op.a, op.b & 0xFFFFFFFF, op.strobe
        decoded = decode(address)
        if decoded is None:
            if strobe != 0xF:
                raise AmbiguousCase("partial strobe to an unmapped address")
            op.set_write(DECERR)
            self.high += FABRIC_COST
            return
        name, first, second = decoded
        if op.acts_after is not None and not (name == "core_ctrl" and data >> 31 and self.running):
            raise AmbiguousCase("acting sample stated for a write that is no restart while samples flow")
        self._cost(name)
        if strobe != 0xF:
            op.set_write(SLVERR)
            return
        if core_domain(name) and self.settling:
            raise AmbiguousCase("core write right after a core reset")
        op.set_write(OKAY)
        if core_domain(name):
            self.core_transfers += 1

        if name == "irq_status":
            if data & IRQ_MODE:
                self._clear_mode()
            data &= ~IRQ_MODE
            self.irq_value &= ~data
            if self._settled():
                self.irq_maybe &= ~data
                self.frame_mark = len(self.frames)
            else:
                self.irq_maybe |= data & IRQ_FRAME
                if self.running:
                    self.irq_maybe |= data & IRQ_SATURATION
                if self.holds or not self.dma_ready:
                    self.irq_maybe |= data & IRQ_OVERRUN
        elif name == "irq_enable":
            self.irq_enable = data & IRQ_BITS
        elif name == "smp_ctrl":
            self.smp_control = data & 0x7F1
            self.smp_commands += 1
            self._sequencer_command()
        elif name == "slot":
            self.slots[first] = data & 0xFFF3
        elif name == "smp_clear":
            if data & 1:
                self.smp_clear_pending = True
        elif name == "core_ctrl":
            if data >> 31 and self.running:
                self._restart(data, op.acts_after)
            else:
                if self.running:
                    self._require_window("CORE_CTRL write")
                self.core.write_control(data, self.now())
            if data >> 31:
                self.needs_restart = False
        elif name == "channel":
            if self.running:
                self._require_window("channel write")
            self.core.write_channel(first, second, data)
        elif name == "code":
            state = self.core.channels[first]
            if state.enabled or self.core.staged[first].get(5, 0):
                raise AmbiguousCase("code word written while channel %d runs" % first)
            self.code[first][second] = data

    def _read(self, op):
        data, response, flags, unknown = self._read_value(op.a)
        if op.steady:
            self._note_steady(op)
        op.set_read(data, response, flags, unknown)

    # STEADY CODE READS
    # A code read waits only for a cycle in which a channel of its SRAM
    # fetches. Channels fetch when they prime and when the chip enters
    # another word, so reads far from those samples all take the same time.
    def _note_steady(self, op):
        decoded = decode(op.a)
        if decoded is None or decoded[0] != "code":
            raise AmbiguousCase("steady read of a register other than code memory")
        if not self.running or self.core.waiting or self.settling:
            raise AmbiguousCase("steady read while no epoch runs")
        self._require_window("steady read")
        self.steady_reads.append((self.base + self.low, self.base + self.high, decoded[1] // 4,
                                  self.core.mode))

    def _check_steady(self):
        if len({mode for _, _, _, mode in self.steady_reads}) > 1:
            raise AmbiguousCase("steady reads in both modes")
        for low, high, memory, _ in self.steady_reads:
            for sample, fetched in self.core.fetch_log:
                if fetched == memory and low - MARGIN <= sample <= high + MARGIN:
                    raise AmbiguousCase("steady read at sample %.0f to %.0f meets a fetch on code SRAM %d at %d"
                                        % (low, high, memory, sample))

    def _read_value(self, address):
        """(data, response, flags, data bits that cannot be predicted)"""
        decoded = decode(address)
        if decoded is None:
            self.high += FABRIC_COST
            return 0, DECERR, 0, 0
        name, first, second = decoded
        self._cost(name)
        if core_domain(name):
            if self.settling:
                self.parity_known = False
                return 0, OKAY, NO_COMPARE, 0
            self.core_transfers += 1
        if name == "irq_status":
            self._update_irq()
            unknown = self.irq_maybe | (IRQ_MODE if self._mode_unknown() else 0)
            return self.irq_value & ~unknown, OKAY, 0, unknown
        if name == "core_status":
            core = self.core
            if self._epoch_window() and not core.count_uncertain:
                return core.status(), OKAY, 0, 0
            if self._mode_known():
                return core.status() & 1, OKAY, 0, 0xFFFFFFFE
            return core.status(), OKAY, NO_DATA_COMPARE, 0
        data, response, flags = self._register_value(name, first, second)
        return data, response, flags, 0

    def _register_value(self, name, first, second):
        core = self.core
        if name == "id":
            return ID_VALUE, OKAY, 0
        if name == "irq_enable":
            return self.irq_enable, OKAY, 0
        if name == "stream_status":
            return 0, OKAY, 0 if self._settled() else NO_DATA_COMPARE
        if name == "smp_ctrl":
            return self.smp_control, OKAY, 0
        if name == "smp_status":
            return 0, OKAY, 0 if self.smp_zero else NO_DATA_COMPARE
        if name == "smp_clear":
            return 0, OKAY, 0
        if name == "slot":
            return self.slots[first], OKAY, 0
        if name == "core_ctrl":
            return core.control, OKAY, 0
        if name == "channel":
            return core.read_channel(first, second), OKAY, 0
        return self.code[first][second], OKAY, 0

    # SEQUENCER
    def _sequencer_command(self):
        schedule = Schedule(self.smp_control, self.slots)
        run = self.smp_control & 1
        if run and not self.running:
            if not self.armed:
                raise AmbiguousCase("sequencer started without a new run")
            if self.needs_restart:
                raise AmbiguousCase("sequencer started on an epoch left by a sample reset")
            if schedule.slots[0][0] == 0:
                raise AmbiguousCase("slot 0 uses antenna 0")
            self.armed -= 1
            if self.runs:
                self.base += len(self.runs[-1])
            self.runs.append([])
            self.schedule = schedule
            self.tag_latencies.add(schedule.tag_latency)
            self.running = True
            self.run_end = None
            self.position = 0
            self.discard_until = 0
            self.low = self.high = 0.0
            self.floor = self.base
            self.known = True
            self.smp_zero = False
            self.smp_clear_pending = False
        elif run and self.running:
            if not schedule.same(self.schedule):
                raise AmbiguousCase("schedule changed while running")
        elif not run and self.running:
            self._stop()

    def _stop(self):
        if not self.known:
            raise AmbiguousCase("stop with unknown timing")
        latency = self.schedule.tag_latency
        first = self.low + latency + 1
        last = self.high + latency + 1 + 4
        block = int(first) // BLOCK_SAMPLES
        offset = first - block * BLOCK_SAMPLES
        if offset < 1 or math.ceil(last) >= (block + 1) * BLOCK_SAMPLES - 1:
            raise AmbiguousCase("stop command near a block boundary (offset %.1f to %.1f)"
                                % (offset, last - block * BLOCK_SAMPLES))
        self.run_end = (block + 1) * BLOCK_SAMPLES
        self.advance(self.run_end)

    # RESETS
    def _reset(self, op):
        domain, hold, phase = op.a, op.b, op.c
        span = (hold + phase / 1000.0) / 68.0
        slack = (17.0 + 34.0) / 68.0
        self.advance(int(self.low))
        if domain == 0:
            self._reset_fabric()
        elif domain == 1:
            self._reset_core(self.low + span, self.high + span + slack)
        else:
            self._reset_sample()
        self.high += span + slack

    def _reset_with_read(self, op):
        address, hold, cycles = op.a, op.b, op.c
        decoded = decode(address)
        if decoded is None or not core_domain(decoded[0]):
            raise AmbiguousCase("outstanding read must address the core")
        self.advance(int(self.low))
        delay = (cycles + 4) / FABRIC_CYCLES_PER_SAMPLE
        span = hold / 68.0
        self._reset_core(self.low + delay + span, self.high + delay + span + 1.0)
        self.high += delay + span + 1.0

    def _mark_undelivered(self):
        for number, frame in enumerate(self.frames):
            if frame.confirmed and not frame.settled and self._frame_end(number) > self.covered:
                frame.optional = True

    def _reset_fabric(self):
        if self.core.pending is not None and not self.core.pending.confirmed:
            raise AmbiguousCase("fabric reset within the first block of an epoch")
        upcoming = self._next_mode_change()
        if upcoming is not None and upcoming <= self.base + self.high + 2 * MARGIN:
            raise AmbiguousCase("fabric reset while the link may come back at a mode change")
        self.parity_log.append(("fabric", self._core_parity(), self.smp_commands))
        self._mark_undelivered()
        self._fabric_reset()
        if self.running:
            self.smp_zero = False

    def _reset_core(self, release_low, release_high):
        self.parity_log.append(("core", self._core_parity(), self.smp_commands))
        self.parity_known = True
        self.core.abandon("core reset")
        self._mark_undelivered()

        # A mode change that reached the fabric side before the link went down
        # sets IRQ_STATUS.mode. The return to F1 under the reset never does,
        # and a core register read waits for the link, so it sees F1 at once.
        upcoming = self._next_mode_change()
        if self._mode_unknown() or (upcoming is not None and upcoming <= self.base + release_high + MARGIN):
            self.irq_maybe |= IRQ_MODE
            self.mode_events = []
        self.core.reset()
        self.core_resets.append(self.now())
        self.irq_value |= IRQ_CORE_RESET
        self.core_transfers = 0
        self.settling = True
        self.needs_restart = False
        if self.running:
            first = math.ceil(release_low + 1)
            last = math.ceil(release_high + 4)
            start = -(-first // BLOCK_SAMPLES) * BLOCK_SAMPLES
            self.discard_until = start
            self.core.timing_uncertain = start < last
            self.advance(int(release_low))

    def _reset_sample(self):
        self.parity_log.append(("sample", self._core_parity(), self.smp_commands))
        if self.running:
            self.run_end = self.position
            self.running = False
            for channel in self.core.active:
                self.core.channels[channel].uncertain = True
            if self.core.active or not self.core.waiting:
                self.needs_restart = True
        self.smp_zero = True
        self.smp_clear_pending = False
        self.smp_commands = 0
