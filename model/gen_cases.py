#!/usr/bin/env python3
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cedrela import TAPS, PROMPT_TAP, BLOCK_SAMPLES, RESULT_WORDS
from cedrela.device import Device, SETTLE_CYCLES
from cedrela.program import Program, FABRIC_DOMAIN, CORE_DOMAIN, SAMPLE_DOMAIN
from cedrela.sequencer import Schedule, slot_value, control_value
from cedrela.stream import Frame, STATUS_MODE
from cedrela.signal import (Scene, Signal, ca_code, random_code, code_words, carrier_step,
                            code_step, sine, PI, MASK32, SAMPLE_RATE)
from cedrela.registers import (ID, IRQ_STATUS, IRQ_ENABLE, STREAM_STATUS, SMP_CTRL, SMP_STATUS,
                               SMP_CLEAR, CORE_CTRL, CORE_STATUS, CARR_FREQ, CARR_PHASE, CODE_RATE,
                               CODE_PHASE, CODE_CTRL, CHAN_CTRL, IRQ_FRAME, IRQ_OVERRUN, IRQ_CORE_RESET,
                               IRQ_MODE, IRQ_BITS, channel_address, code_address, slot_address)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EPOCH_BLOCKS = 40
EPOCH = EPOCH_BLOCKS * BLOCK_SAMPLES
FRAME_F1 = 32 * RESULT_WORDS
END_TIMEOUT_US = 400
ANTENNA_POSITIONS = ((0.0, 0.0, 0.0), (2.63, 0.0, 0.0), (0.0, 2.63, 0.0), (2.63, 2.63, 0.05))
# An irq event op starts this many samples before the epoch that changes the
# mode, and the bench waits for the event up to EVENT_LIMIT clk_fab cycles.
EVENT_LEAD = 20
EVENT_LIMIT = 600


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.program = Program()
        self.signals = []
        self.expect = {}
        self.fixed = None
        self.seed = seed
        self.control = 0
        self.checks = []
        self.by_channel = {}
        self.outside = None               # frames and runs of a case that the model cannot run

    # SETUP HELPERS
    def schedule(self, slots, tag_latency):
        """Slot registers from (antenna, blocks, blank) triples."""
        for index, (antenna, blocks, blank) in enumerate(slots):
            self.program.write(slot_address(index), slot_value(antenna, blocks, blank), note="slot")
        self.control = control_value(0, tag_latency, len(slots) - 1)
        self.expect["tag_latency"] = tag_latency

    def start(self):
        self.program.next_run(note="next run")
        self.program.write(SMP_CTRL, self.control | 1, note="start")

    def stop(self, after):
        """Stop the sequencer in the block that holds sample 'after' of the current run."""
        latency = self.expect["tag_latency"]
        sample = after
        while (sample + latency + 1) % BLOCK_SAMPLES != 3:
            sample += 1
        self.program.wait_sample(sample, note="stop point")
        self.program.write(SMP_CTRL, self.control, note="stop")
        return sample

    def load_code(self, channel, words):
        for index, word in enumerate(words):
            self.program.write(code_address(channel, index), word, note="code")

    def channel(self, channel, frequency=None, carrier=None, rate=None, code_phase=None,
                code_control=None, enable=None):
        values = ((CARR_FREQ, frequency), (CARR_PHASE, carrier), (CODE_RATE, rate),
                  (CODE_PHASE, code_phase), (CODE_CTRL, code_control), (CHAN_CTRL, enable))
        for register, value in values:
            if value is not None:
                self.program.write(channel_address(channel, register), value, note="channel")

    def track(self, channel, signal, sample, lag=0, enable=1):
        code_phase, code_control = signal.registers(sample, lag)
        self.channel(channel, signal.frequency, self.random.getrandbits(32), signal.rate,
                     code_phase, code_control, enable)

    def satellite(self, chips, subchips, doppler, cn0, boc=False):
        snr = 10 ** (cn0 / 10.0) / SAMPLE_RATE
        amplitude = round(Scene.NOISE * math.sqrt(2 * snr))
        antenna_phase = self.geometry()
        position = (self.random.randrange(len(chips) * subchips) << 32) | self.random.getrandbits(32)
        signal = Signal(chips, subchips, boc, code_step(doppler, subchips), position,
                        carrier_step(doppler), self.random.getrandbits(32), amplitude, antenna_phase)
        self.signals.append(signal)
        return signal

    def geometry(self):
        azimuth = self.random.uniform(0, 2 * PI)
        elevation = self.random.uniform(0.2, 1.4)
        direction = (sine(elevation + PI / 2) * sine(azimuth), sine(elevation + PI / 2) * sine(azimuth + PI / 2),
                     sine(elevation))
        phases = []
        for position in ANTENNA_POSITIONS:
            cycles = sum(axis * unit for axis, unit in zip(position, direction))
            phases.append((round((cycles % 1.0) * 65536) & 0xFFFF) << 16)
        return tuple(phases)

    def channels(self, channels, lengths, strong=(), quarter=(), boc=(), start=0, prn=None, enable=1):
        """One satellite per channel, its code loaded and the channel tracking it."""
        for index, (channel, length) in enumerate(zip(channels, lengths)):
            if length == 1023:
                chips = ca_code(channel % 32 + 1 if prn is None else prn[index])
            else:
                chips = random_code(self.random, length)
            subchips = 4 if channel in quarter else 2
            cn0 = self.random.uniform(58, 61) if channel in strong else self.random.uniform(42, 50)
            signal = self.satellite(chips, subchips, self.random.uniform(-4500, 4500), cn0,
                                    boc=channel in boc)
            self.by_channel[channel] = signal
            self.load_code(channel, code_words(chips))
            self.track(channel, signal, start, lag=self.random.getrandbits(29), enable=enable)


def run_end(case, stop):
    """First sample after the block in which the sequencer stops."""
    return ((stop + case.expect["tag_latency"] + 1) // BLOCK_SAMPLES + 1) * BLOCK_SAMPLES


# CASES
def workload():
    case = Case("workload", 101)
    program = case.program
    program.write(IRQ_ENABLE, 0x1F, note="irq enable")
    case.schedule([(1, 10, 4), (2, 10, 4), (3, 10, 4), (0, 10, 4)], tag_latency=2)

    # 32 satellites, 6 of them strong
    strong = set(case.random.sample(range(32), 6))
    for channel in range(32):
        subchips = 4 if channel % 4 == 3 else 2
        doppler = case.random.uniform(-4500, 4500)
        cn0 = case.random.uniform(60, 63) if channel in strong else case.random.uniform(42, 50)
        signal = case.satellite(ca_code(channel + 1), subchips, doppler, cn0)
        signal.strong = channel in strong
        case.load_code(channel, code_words(signal.chips))
    for channel, signal in enumerate(case.signals):
        case.track(channel, signal, 0, lag=case.random.getrandbits(29))
    program.write(CORE_CTRL, EPOCH_BLOCKS, note="core control")

    case.start()
    program.wait_sample(3 * EPOCH + 300)
    program.read(SMP_STATUS, note="high water while running")
    stop = case.stop(4 * EPOCH + 150)
    case.expect.update({"channels": 32, "figure_first_frame": 1, "figure_last_frame": 3,
                        "figure_channel_samples": 32 * EPOCH * 2})
    program.wait_words(4 * FRAME_F1, note="all words")
    program.wait_sample(run_end(case, stop) - 1)
    program.wait_cycles(64)
    program.read(SMP_STATUS, note="high water kept after the stop")
    program.read(IRQ_STATUS, note="irq after run", require=True)
    program.read(STREAM_STATUS, note="stream idle", require=True)
    program.write(SMP_CLEAR, 1, note="clear sample status")
    program.wait_cycles(100)
    program.read(SMP_STATUS, note="sample status cleared", require=True)
    program.end(END_TIMEOUT_US)

    def check(device):
        frames = device.frames
        assert len(frames) == 4 and all(len(frame.words) == FRAME_F1 for frame in frames)
        errors = []
        for frame in frames[1:]:
            for index, channel in enumerate(frame.channels):
                signal = case.signals[channel]
                if not signal.strong:
                    continue
                status = frame.words[index * RESULT_WORDS + RESULT_WORDS - 1]
                for step in (1, 2, 3):
                    measured = status >> (64 - 16 * step) & 0xFFFF
                    expected = (signal.antenna_phase[step] - signal.antenna_phase[0]) >> 16 & 0xFFFF
                    errors.append(abs(((measured - expected + 32768) & 0xFFFF) - 32768))
        errors.sort()
        case.report = "median phase error %d, worst %d (of 65536)" % (errors[len(errors) // 2], errors[-1])
        assert errors[len(errors) // 2] < 8192, case.report
    case.checks.append(check)
    return case


def f2():
    case = Case("f2", 202)
    program = case.program
    case.schedule([(3, 15, 4), (1, 15, 4), (2, 15, 5), (0, 3, 4)], tag_latency=5)
    active = [0, 1, 2, 3, 8, 9, 10, 11, 16, 17, 18, 19, 24, 25, 26, 27]
    lengths = [1023, 1023, 511, 4096, 32, 33, 64, 1, 100, 700, 1023, 300, 1023, 127, 1000, 255]
    case.channels(active, lengths, strong=(1, 10, 19, 24), quarter=(2, 9, 17, 26, 27), boc=(25,))
    epoch = 48 * BLOCK_SAMPLES
    program.write(CORE_CTRL, 48 | 1 << 16 | 2 << 17, note="F2, reference antenna 2")

    case.start()
    program.dma(2, 160, 77, note="random tready")
    program.wait_sample(epoch + 300)
    case.channel(9, frequency=carrier_step(-1234.5))
    signal = case.by_channel[16]
    code_phase, code_control = signal.registers(2 * epoch)
    case.channel(16, code_phase=code_phase, code_control=code_control)
    program.write(CORE_CTRL, 48 | 1 << 16 | 1 << 17, note="reference antenna 1")
    program.read(CORE_STATUS, note="epoch 1", require=True)
    program.read(channel_address(9, CARR_FREQ), require=True)
    case.stop(3 * epoch + 150)
    program.wait_words(3 * 16 * RESULT_WORDS)
    program.read(IRQ_STATUS, note="irq after run", require=True)
    program.end(END_TIMEOUT_US)
    case.expect["channels"] = 16

    def check(device):
        assert [len(frame.words) for frame in device.frames] == [240] * 3
        assert all(frame.mode == 1 for frame in device.frames)
    case.checks.append(check)
    return case


def switch():
    case = Case("switch", 303)
    program = case.program
    case.schedule([(2, 10, 4), (0, 10, 4), (3, 10, 4), (1, 10, 4)], tag_latency=3)
    lengths = [case.random.randrange(20, 65) for _ in range(32)]
    case.channels(list(range(32)), lengths, strong=(0, 5, 14, 23, 30), quarter=(6, 13, 20, 31))
    program.write(CORE_CTRL, EPOCH_BLOCKS, note="F1")
    program.write(IRQ_ENABLE, IRQ_MODE, note="mode irq alone")

    # nine mode changes at the minimum epoch, each one's irq seen and cleared
    case.start()
    for epoch in range(9):
        program.wait_sample(epoch * EPOCH + 200)
        mode = 1 if epoch % 2 == 0 else 0
        program.write(CORE_CTRL, EPOCH_BLOCKS | mode << 16, note="mode for epoch %d" % (epoch + 1))
        program.wait_sample((epoch + 1) * EPOCH - EVENT_LEAD)
        program.irq_event(IRQ_MODE, mode, EVENT_LIMIT, note="mode irq of epoch %d" % (epoch + 1))
    case.stop(9 * EPOCH + 150)
    words = 5 * FRAME_F1 + 4 * 16 * RESULT_WORDS
    program.wait_words(words, note="all frames")
    program.read(IRQ_STATUS, note="no drop and no overrun", require=True)

    # core resets in F2 at several clock phases, none of which sets the mode irq
    phases = (0, 4250, 8400, 11000, 14500)
    program.reset(CORE_DOMAIN, 300, phases[0], note="core reset in F2, sequencer stopped")
    for phase_ps in phases[1:]:
        program.wait_cycles(20)
        program.read(IRQ_STATUS, note="core reset alone", require=IRQ_MODE | IRQ_CORE_RESET)
        program.write(IRQ_STATUS, IRQ_CORE_RESET)
        program.write(CORE_CTRL, EPOCH_BLOCKS | 1 << 16 | 1 << 31, note="restart in F2")
        case.start()
        program.wait_sample(100)
        program.read(IRQ_STATUS, note="F2 again", require=IRQ_MODE | IRQ_CORE_RESET)
        program.write(IRQ_STATUS, IRQ_MODE)
        program.reset(CORE_DOMAIN, 250, phase_ps, note="core reset in F2")
        program.wait_cycles(20)
        case.stop(130)
    program.read(IRQ_STATUS, note="core reset alone", require=IRQ_MODE | IRQ_CORE_RESET)
    program.read(CORE_CTRL, note="core control after reset", require=True)
    program.read(CORE_STATUS, note="core waiting", require=True)
    program.end(END_TIMEOUT_US)
    case.expect.update({"channels": 32, "toggles": 9, "core_resets": len(phases), "min_same_cycle_clears": 1})

    def check(device):
        assert [frame.mode for frame in device.frames] == [0, 1] * 4 + [0]
        assert sum(len(frame.words) for frame in device.frames) == words
    case.checks.append(check)
    return case


def resets():
    case = Case("resets", 404)
    program = case.program
    program.write(IRQ_ENABLE, 0x1F)
    slots = [(3, 10, 4), (0, 10, 4), (1, 10, 4), (2, 10, 4)]
    case.schedule(slots, tag_latency=4)
    active = [0, 3, 7, 8, 15, 20, 26, 31]
    case.channels(active, [64] * 8, strong=(3, 15, 26), quarter=(7, 20))
    program.write(CORE_CTRL, EPOCH_BLOCKS)
    case.start()

    # fabric reset with a whole frame held in the result FIFO
    # The reset comes after an odd number of core transfers and SMP_CTRL writes, where a
    # handshake that takes one side's reset only would replay the last request.
    program.wait_sample(EPOCH - 100)
    program.dma(1, note="hold for the fabric reset")
    program.wait_sample(EPOCH + 400)
    program.reset(FABRIC_DOMAIN, 200, 3000, note="fabric reset")
    program.read(channel_address(0, CARR_FREQ), note="first access after fabric reset", require=True)
    program.read(IRQ_ENABLE, require=True)
    program.read(SMP_CTRL, require=True)
    program.read(slot_address(0), require=True)
    program.write(IRQ_ENABLE, 0x1F)
    for index, (antenna, blocks, blank) in enumerate(slots):
        program.write(slot_address(index), slot_value(antenna, blocks, blank))
    program.write(SMP_CTRL, case.control | 1, note="same schedule again")
    signal = case.by_channel[3]
    case.channel(3, frequency=(signal.frequency + carrier_step(150.0)) & MASK32)
    program.dma(0)

    # core reset with an outstanding read and a stalled stream
    program.wait_sample(2 * EPOCH - 100)
    program.dma(1, note="hold for the core reset")
    program.wait_sample(2 * EPOCH + 300)
    program.reset_with_read(code_address(8, 1), 300, 2, note="core reset under a read")
    program.read(CORE_STATUS, note="first access after core reset")
    program.wait_cycles(20)
    program.read(CORE_CTRL, note="core control reset", require=True)
    program.read(channel_address(0, CARR_FREQ), note="channel cleared", require=True)
    program.read(code_address(8, 1), note="code kept", require=True)
    program.dma(0)
    program.write(IRQ_STATUS, 0x1F)

    # channels again from epoch 1 after the reset
    epoch0 = 2 * EPOCH + 320
    program.wait_sample(epoch0 + 120)
    for channel in active:
        case.track(channel, case.by_channel[channel], epoch0 + EPOCH)
    program.write(CORE_CTRL, EPOCH_BLOCKS)

    # sample reset, then a restart on realigned channels
    reset_sample = epoch0 + 2 * EPOCH + 300
    program.wait_sample(reset_sample)
    program.reset(SAMPLE_DOMAIN, 300, 5000, note="sample reset")
    program.read(SMP_STATUS, note="first access after sample reset", require=True)
    for channel in active:
        code_phase, code_control = case.by_channel[channel].registers(reset_sample)
        case.channel(channel, carrier=case.random.getrandbits(32), code_phase=code_phase,
                     code_control=code_control)
    program.write(CORE_CTRL, EPOCH_BLOCKS | 1 << 31, note="restart")
    case.start()
    case.stop(EPOCH + 150)
    program.wait_cycles(SETTLE_CYCLES)
    program.read(IRQ_STATUS, note="irq at the end", require=True, override=IRQ_FRAME)
    resets_in_f2(case, slots)
    program.end(END_TIMEOUT_US)
    case.expect.update({"channels": 8, "min_cut_frames": 1, "max_cut_frames": 1,
                        "min_lost": 0, "max_lost": 0, "core_resets": 2})

    def check(device):
        kinds = [entry[0] for entry in device.parity_log]
        assert kinds == ["fabric", "core", "sample"] * 2, kinds
        assert device.parity_log[0][1] % 2 == 1 and device.parity_log[0][2] % 2 == 1
        assert device.parity_log[2][2] % 2 == 1
        assert [frame.optional for frame in device.frames[:4]] == [True, True, False, False]
        assert device.frames[2].start == epoch0 + EPOCH and device.frames[3].start == reset_sample
        assert [frame.mode for frame in device.frames[4:]] == [1, 1]
    case.checks.append(check)
    return case


def resets_in_f2(case, slots):
    """Each reset alone once more, in a run in F2. The mode irq must see
    neither the fabric side's stages restarting at F1 nor the core's return
    to F1 under its reset."""
    program = case.program
    events = IRQ_MODE | IRQ_CORE_RESET
    program.write(IRQ_ENABLE, IRQ_BITS)
    program.write(IRQ_STATUS, IRQ_BITS)
    program.write(CORE_CTRL, EPOCH_BLOCKS | 1 << 16 | 1 << 31, note="restart in F2")
    case.start()

    # the first epoch in F2 changes the mode
    program.wait_sample(EPOCH // 2)
    program.read(IRQ_STATUS, note="mode changed", require=events)
    program.write(IRQ_STATUS, IRQ_MODE)
    program.read(IRQ_STATUS, note="mode bit cleared", require=events)

    # fabric reset
    program.wait_sample(EPOCH + 300)
    program.reset(FABRIC_DOMAIN, 200, 3000, note="fabric reset in F2")
    program.read(IRQ_STATUS, note="first access after fabric reset", require=events)
    program.wait_cycles(40)
    program.read(IRQ_STATUS, note="mode stages through", require=events)
    program.read(CORE_STATUS, note="link back, still F2", require=1)
    program.read(IRQ_STATUS, note="link up again", require=events)
    program.write(IRQ_ENABLE, IRQ_BITS)
    for index, (antenna, blocks, blank) in enumerate(slots):
        program.write(slot_address(index), slot_value(antenna, blocks, blank))
    program.write(SMP_CTRL, case.control | 1, note="same schedule again")

    # core reset
    program.wait_sample(2 * EPOCH + 300)
    program.reset(CORE_DOMAIN, 250, 7000, note="core reset in F2")
    program.read(CORE_STATUS, note="first access after core reset")
    program.read(IRQ_STATUS, note="core reset without a mode change", require=events)
    program.wait_cycles(20)
    program.read(CORE_STATUS, note="F1 after the core reset", require=1)
    program.read(IRQ_STATUS, note="core reset without a mode change", require=events)
    program.write(IRQ_STATUS, IRQ_CORE_RESET)

    # F2 again from the reset's epoch 1, then a sample reset
    epoch0 = 2 * EPOCH + 320
    program.wait_sample(epoch0 + 200)
    program.write(CORE_CTRL, EPOCH_BLOCKS | 1 << 16, note="F2 again")
    program.wait_sample(epoch0 + EPOCH + 300)
    program.read(IRQ_STATUS, note="mode changed", require=events)
    program.reset(SAMPLE_DOMAIN, 300, 5000, note="sample reset in F2")
    program.read(SMP_STATUS, note="first access after sample reset", require=True)
    program.read(IRQ_STATUS, note="mode bit kept", require=events)
    program.write(IRQ_STATUS, IRQ_MODE)
    program.wait_cycles(100)
    program.read(IRQ_STATUS, note="no mode change", require=events)
    program.read(CORE_STATUS, note="still F2", require=1)


def registers():
    case = Case("registers", 505)
    program = case.program

    # fabric registers
    program.read(ID, require=True)
    program.write(ID, 0x12345678)
    program.read(ID, require=True)
    program.read(IRQ_STATUS, require=True)
    program.write(IRQ_STATUS, IRQ_BITS)
    program.read(IRQ_STATUS, require=True)
    for value in (0x15, 0x2A, 0x3F, 0x00):
        program.write(IRQ_ENABLE, value)
        program.read(IRQ_ENABLE, require=True)
    program.read(STREAM_STATUS, require=True)
    program.write(STREAM_STATUS, 0xFFFFFFFF)
    program.read(STREAM_STATUS, require=True)
    program.read(SMP_STATUS, require=True)
    program.write(SMP_STATUS, 0xFFFFFFFF)
    program.read(SMP_STATUS, require=True)
    for value in (0x7F0, 0x351, 0x000):
        if value:
            program.write(SMP_CLEAR, 1, note="transfer in flight")
        program.write(SMP_CTRL, value & ~1)
        program.read(SMP_CTRL, require=True)
    program.write(SMP_CLEAR, 1)
    program.read(SMP_CLEAR, require=True)
    for slot in range(8):
        program.write(slot_address(slot), 0xFFF3 ^ (slot * 0x1111 & 0xFFF3))
    for slot in range(8):
        program.read(slot_address(slot), require=True)

    # strobe errors and unmapped addresses
    program.write(IRQ_ENABLE, 0x1F, strobe=0x7)
    program.write(IRQ_ENABLE, 0x1F, strobe=0x1)
    program.read(IRQ_ENABLE, require=True)
    unmapped = (0x001C, 0x0040, 0x00FC, 0x0108, 0x0200, 0x1018, 0x101C, 0x13F8, 0x1400,
                0x2000, 0x7FFC, 0xC000, 0xE004, 0xFFFC)
    for address in unmapped:
        program.read(address, require=True)
        program.write(address, 0xA5A5A5A5)
    program.read(IRQ_ENABLE, require=True)

    # core registers
    program.read(CORE_CTRL, require=True)
    program.read(CORE_STATUS, require=True)
    for value in (0x00050030, 0x0003FFFF, 0x80000028, 0x00000005):
        program.write(CORE_CTRL, value)
        program.read(CORE_CTRL, require=True)
    program.write(CORE_STATUS, 0xFFFFFFFF)
    program.read(CORE_STATUS, require=True)
    program.write(CORE_CTRL, 0x1234, strobe=0xE)
    program.read(CORE_CTRL, require=True)
    for channel in range(32):
        pattern = 0x9E3779B9 * (channel + 1) & MASK32
        values = (pattern, pattern ^ 0xFFFFFFFF, 0xFFFFFFFF if channel % 2 else pattern >> 1,
                  pattern >> 3, (channel * 37 % 512) | (channel % 2) << 12 | (channel % 3 % 2) << 16
                  | (channel % 5 == 0) << 17 | 511 << 20, 0)
        for register, value in enumerate(values):
            program.write(channel_address(channel, register), value)
        for register in range(6):
            program.read(channel_address(channel, register), require=True)
    program.write(channel_address(5, CARR_FREQ), 0xDEADBEEF, strobe=0x3)
    program.read(channel_address(5, CARR_FREQ), require=True)

    # code memory
    for channel in range(32):
        for word in (0, 127, channel * 3 + 1):
            program.write(code_address(channel, word), 0x5A5A0000 ^ channel << 8 ^ word * 0x01010001 & MASK32)
    for channel in range(32):
        for word in (0, 127, channel * 3 + 1):
            program.read(code_address(channel, word), require=True)
    program.write(code_address(9, 0), 0xFFFFFFFF, strobe=0x8)
    program.read(code_address(9, 0), require=True)

    # a short run on an eight-slot schedule
    slots = [(1, 2, 0), (2, 0, 9), (3, 3, 2), (0, 1, 4), (2, 4, 6), (1, 1, 15), (3, 2, 4), (0, 5, 5)]
    case.schedule(slots, tag_latency=15)
    for slot in range(8):
        program.read(slot_address(slot), require=True)
    active = [4, 13, 22]
    case.channels(active, [150, 1023, 40], strong=(4, 13), quarter=(22,), prn=(None, 7, None))
    program.write(CORE_CTRL, EPOCH_BLOCKS | 3 << 17)
    case.start()
    program.wait_sample(EPOCH + 320)
    program.read(CORE_STATUS, note="running epoch 1", require=True)
    program.read(code_address(13, 5), note="code read while fetching", require=True)
    program.read(code_address(13, 31), require=True)
    program.read(channel_address(13, CODE_CTRL), require=True)
    # The clear lands before the last block ends, so the high water after it
    # comes from the samples that follow.
    stop = case.stop(2 * EPOCH + 150)
    program.write(SMP_CLEAR, 1, note="clear in the last block")
    program.wait_words(2 * 3 * RESULT_WORDS)

    # Let the last block and the tag pipeline drain before clearing.
    program.wait_sample(run_end(case, stop) - 1)
    program.wait_cycles(64)
    program.write(IRQ_ENABLE, 0x1F)
    program.read(IRQ_STATUS, require=True)
    program.read(IRQ_STATUS, note="a read leaves the bits set", require=True)
    program.write(IRQ_STATUS, IRQ_FRAME)
    program.read(IRQ_STATUS, require=True)
    program.read(STREAM_STATUS, require=True)

    # A fabric reset after an odd number of schedule transfers, the last a
    # clear, must leave the sample domain alone.
    program.read(SMP_STATUS, note="high water before the fabric reset")
    program.reset(FABRIC_DOMAIN, 200, 6000, note="fabric reset with the sequencer stopped")
    for address in (IRQ_ENABLE, IRQ_STATUS, SMP_CTRL) + tuple(slot_address(slot) for slot in range(8)):
        program.read(address, note="reset value", require=True)
    program.wait_cycles(64)
    program.read(SMP_STATUS, note="high water kept")
    program.write(SMP_CLEAR, 1)
    program.wait_cycles(100)
    program.read(SMP_STATUS, require=True)
    program.end(END_TIMEOUT_US)
    case.expect.update({"channels": 3, "test_mode": 1})
    return case


def stalls():
    case = Case("stalls", 606)
    program = case.program
    case.schedule([(1, 10, 4), (3, 10, 5), (0, 10, 4), (2, 10, 7)], tag_latency=1)
    lengths = [32] * 32
    case.channels(list(range(32)), lengths, strong=(2, 9, 19, 28))
    program.write(CORE_CTRL, EPOCH_BLOCKS)
    few = (0, 5, 11, 12, 18, 25, 31)
    holds = ((1, 2), (3, 5), (6, 9))
    changes = {0: ("mode", 1), 1: ("mode", 0), 3: ("enable", few), 4: ("enable", range(32)),
               7: ("enable", (14,))}
    enabled = set(range(32))

    case.start()
    events = []
    for start, end in holds:
        events.append((start * EPOCH - 100, "hold"))
        events.append((end * EPOCH - 100, "free"))
    for epoch in changes:
        events.append((epoch * EPOCH + 200, epoch))
    for sample, event in sorted(events):
        program.wait_sample(sample)
        if event == "hold":
            program.dma(1)
        elif event == "free":
            program.dma(0)
        else:
            kind, value = changes[event]
            if kind == "mode":
                program.write(CORE_CTRL, EPOCH_BLOCKS | value << 16)
            else:
                for channel in range(32):
                    if (channel in value) != (channel in enabled):
                        case.channel(channel, enable=int(channel in value))
                enabled = set(value)
    case.stop(9 * EPOCH + 150)
    program.wait_cycles(SETTLE_CYCLES)
    program.read(IRQ_STATUS, note="frame, overrun and mode", require=True,
                 override=IRQ_FRAME | IRQ_OVERRUN | IRQ_MODE)
    program.end(END_TIMEOUT_US)

    def check(device):
        lengths = [len(frame.words) for frame in device.frames]
        assert lengths == [480, 240, 480, 480, 105, 480, 480, 480, 15], lengths
        cut, lost = predict_stalls(device)
        assert (cut, lost) == (2, 1), (cut, lost)
        case.expect.update({"min_cut_frames": cut, "max_cut_frames": cut,
                            "min_lost": lost, "max_lost": lost})
    case.checks.append(check)
    case.expect["channels"] = 32
    return case


def predict_stalls(device, depth=512, ends=4):
    """Cut and skipped frames for DMA holds that each cover whole packing periods."""
    level = 0
    frames_held = 0
    cut = lost = 0
    for frame in device.frames:
        packing = frame.packing + BLOCK_SAMPLES
        held = any(start < packing < end for start, end in device.holds)
        for start, end in device.holds:
            if abs(packing - start) < 100 or abs(packing - end) < 100:
                raise ValueError("hold edge near a packing start")
        if not held:
            level = frames_held = 0
            continue
        opened = False
        for _ in frame.channels:
            if level + RESULT_WORDS + 1 <= depth and frames_held < ends:
                level += RESULT_WORDS
                opened = True
            else:
                if opened:
                    level += 1
                    cut += 1
                    frames_held += 1
                else:
                    lost += 1
                break
        else:
            frames_held += 1
    return cut, lost


def boc():
    case = Case("boc", 707)
    program = case.program
    case.schedule([(2, 10, 4), (3, 10, 4), (0, 10, 4), (1, 10, 4)], tag_latency=0)
    chips = random_code(case.random, 4092)
    doppler = 1830.0
    signal = case.satellite(chips, 4, doppler, 60.0, boc=True)
    signal.rate = 2 * code_step(doppler, 2)
    signal.position &= ~((1 << 33) - 1)

    # BOC quarter chip, plain quarter chip, BOC half chip
    for channel in (0, 1, 9):
        case.load_code(channel, code_words(chips))
    case.track(0, signal, 0)
    plain_phase, plain_control = signal.registers(0)
    case.channel(1, signal.frequency, case.random.getrandbits(32), signal.rate, plain_phase,
                 plain_control & ~(1 << 17), 1)
    half = Signal(chips, 2, True, signal.rate // 2, signal.position >> 1, signal.frequency,
                  signal.phase, 0)
    case.track(9, half, 0)
    program.write(CORE_CTRL, 5, note="acts as 40 blocks")
    program.read(CORE_CTRL, require=True)
    case.start()
    case.stop(2 * EPOCH + 150)
    program.wait_words(2 * 3 * RESULT_WORDS)
    program.end(END_TIMEOUT_US)
    case.expect["channels"] = 3

    def check(device):
        frame = device.frames[1]
        magnitude = {}
        for index, channel in enumerate(frame.channels):
            words = frame.words[index * RESULT_WORDS:index * RESULT_WORDS + 2 * TAPS]
            entries = [value for word in words for value in (word >> 32, word & MASK32)]
            taps = [0] * TAPS
            for number, entry in enumerate(entries):
                i = (entry >> 16) - 65536 * (entry >> 31)
                q = (entry & 0xFFFF) - 65536 * (entry >> 15 & 1)
                taps[number % TAPS] += (i * i + q * q) ** 0.5
            magnitude[channel] = taps
        assert max(range(TAPS), key=magnitude[0].__getitem__) == PROMPT_TAP, magnitude[0]
        assert max(range(TAPS), key=magnitude[9].__getitem__) == PROMPT_TAP, magnitude[9]
        assert magnitude[1][PROMPT_TAP] < 0.4 * magnitude[0][PROMPT_TAP], magnitude[1]
        case.report = "prompt %.0f (BOC), %.0f (plain), %.0f (BOC half chip)" % (
            magnitude[0][PROMPT_TAP], magnitude[1][PROMPT_TAP], magnitude[9][PROMPT_TAP])
    case.checks.append(check)
    return case


def saturation():
    case = Case("saturation", 808)
    program = case.program
    blocks = 250
    case.schedule([(1, 240, 8), (2, 10, 4)], tag_latency=6)
    chips = random_code(case.random, 255)
    other = random_code(case.random, 255)
    rate = code_step(0.0, 2)
    signal = Signal(chips, 2, False, rate, case.random.getrandbits(40), 0, 0, 0)

    # one channel per saturating direction, one on another code
    sectors = {0: 0, 1: 4, 2: 7, 3: 3}
    for channel in (0, 1, 2, 3, 4):
        case.load_code(channel, code_words(other if channel == 4 else chips))
        code_phase, code_control = signal.registers(0)
        carrier = sectors.get(channel, 0) << 29 | 1 << 28
        case.channel(channel, 0, carrier, rate, code_phase, code_control, 1)
    program.write(CORE_CTRL, blocks)
    case.start()
    stop = case.stop(blocks * BLOCK_SAMPLES + 150)
    program.wait_words(5 * RESULT_WORDS)
    program.read(IRQ_STATUS, note="frame and saturation", require=True)

    # small prompts in a second run
    # Each antenna sees its own fixed sample in 5 to 20% of its samples and
    # random ones in the rest, so the prompt sums stay at tens.
    second_run = run_end(case, stop)
    fixed = case.random.sample(range(16), 4)
    share = [case.random.uniform(0.80, 0.95) for _ in range(4)]
    noise = random.Random(1414)

    def samples(sample, antenna):
        if sample < second_run:
            subchip = signal.at(sample) >> 32
            return 0xF if chips[subchip // 2] else 0x5
        if noise.random() < share[antenna]:
            return noise.getrandbits(4)
        return fixed[antenna]
    case.fixed = samples

    # Codes stand still, and the carriers turn by 0 to 0.26 cycles an epoch.
    case.schedule([(1, 10, 8), (2, 10, 8), (3, 10, 8), (0, 10, 8)], tag_latency=6)
    for channel in (0, 1, 2, 3, 4):
        case.channel(channel, enable=0)
    small = [7, 12, 17, 30]
    for channel, doppler in zip(small, (0.0, 1500.0, -3000.0, 6000.0)):
        case.load_code(channel, code_words(random_code(case.random, 64)))
        case.channel(channel, carrier_step(doppler), case.random.getrandbits(32), 0, 0, 63 << 20, 1)
    program.write(CORE_CTRL, EPOCH_BLOCKS | 1 << 31, note="F1 from a new epoch 0")
    case.start()
    program.wait_sample(EPOCH + 300)
    program.write(CORE_CTRL, EPOCH_BLOCKS | 2 << 17, note="reference antenna 2 from epoch 2")
    case.stop(3 * EPOCH + 150)
    program.wait_words(5 * RESULT_WORDS + 3 * len(small) * RESULT_WORDS)
    program.end(END_TIMEOUT_US)
    case.expect["channels"] = 5

    def check(device):
        frame = device.frames[0]
        flags = [frame.words[index * RESULT_WORDS + RESULT_WORDS - 1] >> 4 & 1 for index in range(5)]
        assert flags == [1, 1, 1, 1, 0], flags
        assert [len(frame.channels) for frame in device.frames] == [5, 4, 4, 4]

        # offsets against the atan2 angles of the prompt sums
        magnitudes = []
        worst = 0
        for frame in device.frames[1:]:
            reference = 2 if frame.epoch == 2 else 0
            for index in range(len(frame.channels)):
                words = frame.words[index * RESULT_WORDS:(index + 1) * RESULT_WORDS]
                angles = []
                for antenna in range(4):
                    entry = PROMPT_TAP + antenna * TAPS
                    word = words[entry // 2] >> (0 if entry % 2 else 32) & MASK32
                    i = (word >> 16) - 65536 * (word >> 31)
                    q = (word & 0xFFFF) - 65536 * (word >> 15 & 1)
                    magnitudes.append(max(abs(i), abs(q)))
                    angles.append(65536 * math.atan2(q, i) / (2 * math.pi))
                for step in (1, 2, 3):
                    antenna = (reference + step) % 4
                    measured = words[-1] >> (64 - 16 * step) & 0xFFFF
                    error = (measured - angles[antenna] + angles[reference] + 32768) % 65536 - 32768
                    worst = max(worst, abs(error))
        magnitudes.sort()
        case.report = "small prompt parts %d to %d, median %d, worst offset error %.1f" % (
            magnitudes[0], magnitudes[-1], magnitudes[len(magnitudes) // 2], worst)
        assert magnitudes[0] > 0 and magnitudes[-1] < 512, case.report
        assert worst < 10, case.report
    case.checks.append(check)
    return case


def code_reads():
    case = Case("code_reads", 1010)
    program = case.program
    case.schedule([(3, 10, 4), (0, 10, 4), (2, 10, 4), (1, 10, 4)], tag_latency=2)

    # Channel 11 is alone on the first code SRAM of slice 1 (channels 8 to 11)
    active = [1, 11, 18, 27]
    case.channels(active, [1023] * 4, strong=(11, 18))
    for channel in (8, 9, 10):
        case.load_code(channel, [case.random.getrandbits(32) for _ in range(32)])
    program.write(CORE_CTRL, EPOCH_BLOCKS | 1 << 16, note="F2")
    case.start()

    # Reads of that SRAM within one code word of channel 11. The pauses of
    # one to three clk_fab cycles move each read to another cycle of the round.
    first = quiet_word(case.by_channel[11], EPOCH + 200, 150, 250)
    program.wait_sample(first)
    for index in range(16):
        channel = 11 if index % 2 else 8 + index // 2 % 3
        program.read(code_address(channel, 7 * index % 32), note="code read in a run", steady=True)
        program.wait_cycles(1 + index % 3)
    case.stop(2 * EPOCH + 150)
    program.wait_words(2 * len(active) * RESULT_WORDS)
    program.end(END_TIMEOUT_US)
    case.expect["channels"] = len(active)

    def check(device):
        assert len(device.steady_reads) == 16
        assert [len(frame.words) for frame in device.frames] == [len(active) * RESULT_WORDS] * 2
    case.checks.append(check)
    return case


def quiet_word(signal, after, before, span):
    """First sample from 'after' on around which a channel tracking the signal from sample 0
    stays in one code word, 'before' samples back and 'span' samples on."""
    def word(sample):
        return (signal.at(sample) >> 32) // signal.subchips // 32

    sample = after
    while word(sample - before) != word(sample + span):
        sample += 1
    return sample


def long_run():
    case = Case("long_run", 909)
    program = case.program
    blocks = 256
    epoch = blocks * BLOCK_SAMPLES
    switches = 100
    # Slots of the longest length, one block shorter than the epoch, so that
    # the switches move along the slot.
    case.schedule([(1, 255, 8), (2, 255, 8), (3, 255, 8), (0, 255, 8)], tag_latency=2)
    active = [1, 6, 9, 14, 17, 22, 25, 30]
    lengths = [case.random.randrange(20, 65) for _ in active]
    case.channels(active, lengths, strong=(1, 14, 22), quarter=(9, 30))
    program.write(CORE_CTRL, blocks, note="F1")

    case.start()
    for index in range(switches):
        program.wait_sample(index * epoch + 200)
        mode = 1 if index % 2 == 0 else 0
        program.write(CORE_CTRL, blocks | mode << 16, note="mode for epoch %d" % (index + 1))
        if index % 10 == 9:
            program.read(SMP_STATUS, note="high water of ten epochs")
            program.write(SMP_CLEAR, 1, note="clear sample status")
    case.stop((switches + 1) * epoch + 150)
    f1_epochs = switches // 2 + 1
    words = f1_epochs * 8 * RESULT_WORDS + (switches + 1 - f1_epochs) * 4 * RESULT_WORDS
    program.wait_words(words, note="all frames")
    program.read(SMP_STATUS, note="high water of the last epochs")
    program.read(IRQ_STATUS, note="no drop and no overrun", require=True)
    program.end(END_TIMEOUT_US)
    run_us = (switches + 2) * epoch * 0.068
    case.expect.update({"channels": 8, "toggles": switches, "smp_ppm": 500, "max_us": int(run_us * 1.3)})

    def check(device):
        assert [frame.mode for frame in device.frames] == [0, 1] * (switches // 2) + [0]
        assert sum(len(frame.words) for frame in device.frames) == words
    case.checks.append(check)
    return case


def deadline():
    case = Case("deadline", 1111)
    program = case.program
    slots = [(1, 1, 8), (2, 1, 8), (3, 1, 8), (0, 1, 8)]
    case.schedule(slots, tag_latency=0)
    channels = list(range(24, 32))
    for channel in channels:
        case.channel(channel, enable=1)
    program.write(CORE_CTRL, EPOCH_BLOCKS, note="F1")
    case.start()
    program.wait_sample(3000)
    program.write(CORE_CTRL, EPOCH_BLOCKS | 1 << 16, note="F2 from epoch 1")

    # The request for F1 must reach the core between the last round of epoch 1
    # and the first of epoch 2. Sample 15,569 is the middle of that 16-sample
    # window, found by simulating the RTL, since the model has no clock.
    program.wait_sample(15569)
    program.write(CORE_CTRL, EPOCH_BLOCKS, note="F1 after the last round of epoch 1")
    program.end(END_TIMEOUT_US)
    case.expect.update({"channels": 8, "smp_ppm": 15000000, "status_only": 1, "deadline_cuts": 1,
                        "min_cut_frames": 1, "max_cut_frames": 1, "min_lost": 0, "max_lost": 0})

    # Dropped samples leave the correlation words and offsets open, so the
    # frames give only the status fields that the bench compares.
    def outside():
        frames = []
        for epoch, mode in ((0, 0), (1, 1), (2, 0)):
            active = [channel for channel in channels if mode == 0 or channel % 8 < 4]
            words = []
            for channel in active:
                words += [0] * (RESULT_WORDS - 1)
                words.append(channel << 11 | epoch << 6 | (STATUS_MODE if mode else 0))
            frames.append(Frame(epoch, mode, active, words))
        schedule = Schedule(case.control, [slot_value(*slot) for slot in slots])
        run = [schedule.tag(sample)[0] << 4 | 0x5 for sample in range(1920 * BLOCK_SAMPLES)]
        return frames, [run]
    case.outside = outside
    return case


def deadline_commit():
    case = Case("deadline_commit", 1515)
    program = case.program
    slots = [(1, 1, 8), (2, 1, 8), (3, 1, 8), (0, 1, 8)]
    case.schedule(slots, tag_latency=0)
    channels = list(range(16, 23)) + list(range(24, 32))
    for channel in channels:
        case.channel(channel, enable=1)
    program.write(CORE_CTRL, EPOCH_BLOCKS, note="F1")
    case.start()
    program.wait_sample(3000)
    program.write(CORE_CTRL, EPOCH_BLOCKS | 1 << 16, note="F2 from epoch 1")

    # Slice 3 stores channels 24 to 31 ahead while slice 2 is packed, so that
    # they commit back to back once channel 22 is done, and epoch 2 opens in
    # the commit of channel 24. The request for F1 lies well inside epoch 1
    # (samples 10,000 to 15,450 in an RTL simulation), so the mux switches
    # right after the last round of epoch 1.
    program.wait_sample(12800)
    program.write(CORE_CTRL, EPOCH_BLOCKS, note="F1 from epoch 2")
    program.end(END_TIMEOUT_US)
    case.expect.update({"channels": len(channels), "smp_ppm": 15000000, "status_only": 1, "deadline_cuts": 1,
                        "min_cut_frames": 1, "max_cut_frames": 1, "min_lost": 0, "max_lost": 0})

    def outside():
        frames = []
        for epoch, mode in ((0, 0), (1, 1), (2, 0)):
            active = [channel for channel in channels if mode == 0 or channel % 8 < 4]
            words = []
            for channel in active:
                words += [0] * (RESULT_WORDS - 1)
                words.append(channel << 11 | epoch << 6 | (STATUS_MODE if mode else 0))
            frames.append(Frame(epoch, mode, active, words))
        schedule = Schedule(case.control, [slot_value(*slot) for slot in slots])
        run = [schedule.tag(sample)[0] << 4 | 0x5 for sample in range(1920 * BLOCK_SAMPLES)]
        return frames, [run]
    case.outside = outside
    return case


def restarts():
    """Restarts while samples flow, each of which must keep the frame of an
    epoch that took all its samples. Two F1 restarts follow an epoch in bank
    0. Three more are timed so that their pulse meets epoch control in the
    cycle of a round at an epoch's end: the last round of an F2 epoch, the
    round that opens the next F2 epoch and the last round of an F1 epoch. At
    a last round the epoch is complete, so its frame comes whole with its
    own epoch number, and at an opening round only the new epoch is
    abandoned. The new epoch 0 begins at the next block start."""
    case = Case("restarts", 1212)
    program = case.program
    case.schedule([(1, 10, 0), (2, 10, 0), (3, 10, 0), (0, 10, 0)], tag_latency=0)
    first_restart = EPOCH + 4
    second = first_restart - first_restart % BLOCK_SAMPLES + BLOCK_SAMPLES
    second_restart = second + 2 * EPOCH + 40
    third = second_restart - second_restart % BLOCK_SAMPLES + BLOCK_SAMPLES

    # Eight channels run from the start. The other 24 are set up for epoch 1
    # after the first restart and enabled there.
    first = [0, 5, 10, 15, 16, 21, 26, 31]
    others = [channel for channel in range(32) if channel not in first]
    case.channels(first, [1023] * 8, strong=first[::3])
    lengths = [case.random.randrange(20, 65) for _ in others]
    case.channels(others, lengths, strong=others[::4], start=second + EPOCH, enable=None)
    program.write(CORE_CTRL, EPOCH_BLOCKS, note="F1")
    f2 = EPOCH_BLOCKS | 1 << 16
    case.start()

    # The samples from a restart to the next block start are not taken, so
    # every channel stands still through a restart. A moving channel would end
    # in a state that depends on the restart's exact sample.
    program.wait_sample(200)
    for channel in first:
        case.channel(channel, frequency=0, rate=0)

    # eight channels, restart in the first block of epoch 1
    program.wait_sample(first_restart)
    program.write(CORE_CTRL, EPOCH_BLOCKS | 1 << 31, note="restart four samples into epoch 1")
    program.wait_sample(second + 300)
    program.read(CORE_STATUS, note="epoch 0 again", require=True)

    # Epoch 0 after a restart takes bank 1, so the bank 0 epoch that the
    # second restart follows is epoch 1 of the new count.
    for channel in others:
        case.channel(channel, enable=1)
    program.wait_sample(second + EPOCH + 200)
    for channel in others:
        case.channel(channel, frequency=0, rate=0)

    # 32 channels, restart while epoch 1's frame is written
    program.wait_sample(second_restart)
    program.write(CORE_CTRL, EPOCH_BLOCKS | 1 << 31, note="restart while epoch 1's frame is written")
    program.wait_sample(third + 300)
    program.read(CORE_STATUS, note="epoch 0 again", require=True)

    # A restart into F2 abandons epoch 1, which is in bank 0, so the F2 epoch
    # 0 takes bank 0 and its epoch 1 bank 1.
    f2_restart = third + EPOCH + 4
    fourth = f2_restart - f2_restart % BLOCK_SAMPLES + BLOCK_SAMPLES
    program.wait_sample(f2_restart)
    program.write(CORE_CTRL, f2 | 1 << 31, note="restart into F2")

    # The write times below come from RTL simulations of this bench, with the
    # write moved a clk_fab cycle at a time and a probe on restart, issue and
    # epoch_end in a scratch copy of epoch control. They must be found again
    # whenever an earlier operation changes, because the bench orders AW and
    # W by the count of writes. Each pulse meets its round at one cycle only.
    # One cycle earlier a last-round restart abandons the epoch, and one
    # later it falls between the epochs and no longer tests the last round.
    # The pulse comes 6 clk_fab cycles after the write's handshake in F2 and
    # 8 clk_pll cycles in F1.

    # F2, last round of epoch 1
    last = fourth + 2 * EPOCH - 1
    program.wait_sample(last)
    program.wait_cycles(7)
    program.write(CORE_CTRL, f2 | 1 << 31, note="restart at the last round of epoch 1", acts_after=last)
    fifth = last + 1
    program.wait_sample(fifth + 300)
    program.read(CORE_STATUS, note="epoch 0 again", require=True)

    # F2, round that opens epoch 2. The mode is kept, since a new one would
    # hold that round back for the clock switch.
    opening = fifth + 2 * EPOCH
    program.wait_sample(opening)
    program.wait_cycles(7)
    program.write(CORE_CTRL, f2 | 1 << 31, note="restart at the round that opens epoch 2", acts_after=opening)
    sixth = opening + BLOCK_SAMPLES
    program.wait_sample(sixth + 300)
    program.read(CORE_STATUS, note="epoch 0 again", require=True)
    program.write(CORE_CTRL, EPOCH_BLOCKS, note="F1 from epoch 1")

    # F1, last round of epoch 1
    last = sixth + 2 * EPOCH - 1
    program.wait_sample(last)
    program.wait_cycles(3)
    program.write(CORE_CTRL, EPOCH_BLOCKS | 1 << 31, note="restart at the last round of epoch 1 in F1",
                  acts_after=last)
    seventh = last + 1
    program.wait_sample(seventh + 300)
    program.read(CORE_STATUS, note="epoch 0 again", require=True)
    case.stop(seventh + 400)
    program.wait_cycles(SETTLE_CYCLES)
    program.read(IRQ_STATUS, note="frames without overrun", require=True)
    program.end(END_TIMEOUT_US)
    case.expect.update({"channels": 32, "min_cut_frames": 0, "max_cut_frames": 0,
                        "min_lost": 0, "max_lost": 0})

    def check(device):
        frames = device.frames
        epochs = [0, 0, 1, 0] + [0, 1] * 3
        assert [frame.epoch for frame in frames] == epochs, [frame.epoch for frame in frames]
        starts = [0, second, second + EPOCH, third, fourth, fourth + EPOCH, fifth, fifth + EPOCH,
                  sixth, sixth + EPOCH]
        assert [frame.start for frame in frames] == starts, [frame.start for frame in frames]
        assert [frame.mode for frame in frames] == [0] * 4 + [1] * 5 + [0]
        assert [len(frame.channels) for frame in frames] == [8, 8, 32, 32] + [16] * 5 + [32]
        assert all(len(frame.words) == len(frame.channels) * RESULT_WORDS for frame in frames)
        assert device.core.status() == 0
    case.checks.append(check)
    return case


CASES = {"workload": workload, "f2": f2, "switch": switch, "resets": resets, "registers": registers,
         "stalls": stalls, "boc": boc, "saturation": saturation, "code_reads": code_reads,
         "long_run": long_run, "deadline": deadline, "deadline_commit": deadline_commit,
         "restarts": restarts}


# OUTPUT
def build(name):
    case = CASES[name]()
    if case.outside:
        frames, runs = case.outside()
        latencies = {case.expect["tag_latency"]}
    else:
        scene = Scene(case.seed * 7919, case.signals, fixed=case.fixed)
        device = Device(scene)
        device.execute(case.program)
        for check in case.checks:
            check(device)
        frames, runs, latencies = device.frames, device.runs, device.tag_latencies

    folder = os.path.join(ROOT, "tests", "cases", name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "ops.hex"), "w") as handle:
        handle.write("\n".join(case.program.lines()) + "\n")
    with open(os.path.join(folder, "samples.hex"), "w") as handle:
        lines = []
        for index, run in enumerate(runs):
            if index:
                lines.append("100")
            lines.extend("%02X" % value for value in run)
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "stream.hex"), "w") as handle:
        for frame in frames:
            handle.write("\n".join(frame.lines()) + "\n")

    expect = dict(case.expect)
    expect["frames"] = len(frames)
    expect["words"] = sum(len(frame.words) for frame in frames)
    expect["runs"] = len(runs)
    expect["samples"] = sum(len(run) for run in runs)
    expect["smp_ppm"] = case.expect.get("smp_ppm", 0)
    if len(latencies) > 1:
        raise ValueError("tag latency changes between runs")
    with open(os.path.join(folder, "expect.txt"), "w") as handle:
        for key, value in expect.items():
            handle.write("%s %s\n" % (key, value))
        for number, frame in enumerate(frames):
            if frame.optional:
                handle.write("optional_frame %d\n" % number)
    return case, expect


def main():
    names = sys.argv[1:] or list(CASES)
    for name in names:
        begin = time.time()
        case, expect = build(name)
        print("%-19s %6d samples %5d words %3d frames %5d ops  %.1f s  %s"
              % (name, expect["samples"], expect["words"], expect["frames"], len(case.program.ops),
                 time.time() - begin, getattr(case, "report", "")))


if __name__ == "__main__":
    main()
