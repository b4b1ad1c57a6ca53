#!/usr/bin/env python3
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cedrela import TAPS, RESULT_WORDS, AmbiguousCase
from cedrela.correlator import Channel, COSINE, SINE, wipe, saturate16
from cedrela.device import Device
from cedrela.phase import ANGLES, angle_table, phase
from cedrela.program import Program
from cedrela.registers import (DECERR, SMP_CTRL, CORE_CTRL, CHAN_CTRL, CODE_CTRL, CODE_RATE, decode,
                               channel_address, code_address, slot_address)
from cedrela.sequencer import Schedule, slot_value, control_value
from cedrela.signal import ca_code

FAILURES = []


def check(condition, label):
    if not condition:
        FAILURES.append(label)
        print("FAIL %s" % label)


def test_phase():
    check(ANGLES == angle_table(), "angle table against round(65536 atan(2^-i) / 2 pi)")
    vectors = [(1000, 0), (0, 1000), (-1000, 0), (0, -1000), (3, -7), (-32768, -32768),
               (32767, 32767), (-5, 12), (12345, -23456), (0, 0), (8, 0), (0, 8), (11, 26)]
    golden = [1, 16383, 32769, 49153, 53377, 40959, 8191, 20501, 54205, 18181, 1, 16383, 12209]
    check([phase(i, q) for i, q in vectors] == golden, "phase golden vectors")

    # small prompt sums as well as large ones, after the scaling of step 1
    generator = random.Random(7)
    entries = [(i, q) for i in range(-64, 65) for q in range(-64, 65) if i or q]
    entries += [(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768)) for _ in range(20000)]
    entries += [(20000 * math.cos(2 * math.pi * step / 720), 20000 * math.sin(2 * math.pi * step / 720))
                for step in range(720)]
    worst = 0
    for i, q in entries:
        i, q = round(i), round(q)
        expected = round(65536 * math.atan2(q, i) / (2 * math.pi))
        worst = max(worst, abs((phase(i, q) - expected + 32768) % 65536 - 32768))
    check(worst <= 4, "phase within 4 of round(65536 atan2(Q, I) / 2 pi), worst %d" % worst)


def test_wipeoff():
    for sector in range(8):
        angle = math.degrees(math.atan2(SINE[sector], COSINE[sector])) % 360
        check(45 * sector < angle < 45 * (sector + 1), "wipeoff sector %d" % sector)
    levels = (1, 3, -1, -3)
    results = [value for i in levels for q in levels for sector in range(8)
               for value in wipe(i, q, sector << 29)]
    check(max(results) == 9 and min(results) == -9, "wiped samples within [-9, 9]")


def test_catch_up():
    generator = random.Random(5)
    code = [generator.getrandbits(32) for _ in range(128)]
    for _ in range(2000):
        single = Channel()
        single.set_code_control(generator.randrange(0, 1023) | generator.randrange(2) << 12
                                | generator.randrange(2) << 17 | 1022 << 20)
        single.carrier_frequency = generator.getrandbits(32)
        single.carrier_phase = generator.getrandbits(32)
        single.code_rate = generator.getrandbits(31)
        single.code_phase = generator.getrandbits(32)
        single.line = [generator.getrandbits(1) for _ in range(TAPS)]
        double = Channel()
        for name in Channel.__slots__:
            value = getattr(single, name)
            setattr(double, name, list(value) if isinstance(value, list) else value)
        single.step(code, False)
        single.step(code, False)
        double.step(code, False, 2)
        same = all(getattr(single, name) == getattr(double, name) for name in Channel.__slots__)
        if not same:
            check(False, "double step equals two single steps")
            return


def test_arithmetic():
    check(saturate16(32767 + 144) == (32767, True), "positive saturation")
    check(saturate16(-32768 - 1) == (-32768, True), "negative saturation")
    check(saturate16(-32768) == (-32768, False), "no saturation at the limit")
    chips = ca_code(1)
    check(int("".join(map(str, chips[:10])), 2) == 0o1440, "C/A code PRN 1")


def test_registers():
    check(decode(0x101C) is None and decode(0x13F8) is None, "channel registers 6 and 7 unmapped")
    check(decode(0x1014) == ("channel", 0, CHAN_CTRL), "channel control decode")
    check(decode(0xBFFC) == ("code", 31, 127) and decode(0xC000) is None, "code memory decode")
    check(decode(0x001C) is None and decode(0x0018) is not None, "fabric map")
    schedule = Schedule(control_value(1, 3, 1), [slot_value(1, 0, 9), slot_value(2, 200, 1)])
    check(schedule.slots == [(1, 8, 1), (2, 6, 200)], "slot length 0, blank limits")


def test_frame():
    """One channel, four antennas, a noise-free carrier: offsets and the frame layout."""
    offsets = (0, 9000, 21000, 47000)

    def source(sample, antenna):
        angle = 2 * math.pi * (sample * 0.011 + offsets[antenna] / 65536.0)
        i = math.cos(angle)
        q = math.sin(angle)
        return (i < 0) << 3 | (abs(i) > 0.5) << 2 | (q < 0) << 1 | (abs(q) > 0.5)

    program = Program()
    for slot, antenna in enumerate((1, 2, 3, 0)):
        program.write(slot_address(slot), slot_value(antenna, 10, 4))
    for word in range(2):
        program.write(code_address(12, word), 0)
    program.write(channel_address(12, 0), round(0.011 * 2 ** 32))
    program.write(channel_address(12, CODE_RATE), 1 << 30)
    program.write(channel_address(12, CODE_CTRL), 63 << 20)
    program.write(channel_address(12, CHAN_CTRL), 1)
    program.write(CORE_CTRL, 40 | 1 << 17)
    program.write(0x7000, 0)
    program.next_run()
    program.write(SMP_CTRL, control_value(1, 0, 3))
    program.wait_sample(640 + 290)
    program.write(SMP_CTRL, control_value(0, 0, 3))
    program.end(100)
    device = Device(source)
    device.execute(program)

    check(program.ops[-6].c == DECERR, "unmapped write answered DECERR")
    check(len(device.frames) == 1 and len(device.frames[0].words) == RESULT_WORDS, "one frame of one channel")
    status = device.frames[0].words[-1]
    check(status >> 11 & 0x1F == 12 and status >> 6 & 0x1F == 0 and status & 0x3F == 0, "status fields")
    for index, antenna in enumerate((2, 3, 0)):
        measured = status >> (48 - 16 * index) & 0xFFFF
        expected = (offsets[antenna] - offsets[1]) & 0xFFFF
        error = (measured - expected + 32768) % 65536 - 32768
        check(abs(error) < 2000, "offset of antenna %d against reference 1 (error %d)" % (antenna, error))


def test_stated_restart():
    """A restart stated to act right after the round of a sample near the end of epoch 1."""
    def outcome(acts_after, wait=1277):
        program = Program()
        for slot, antenna in enumerate((1, 2, 3, 0)):
            program.write(slot_address(slot), slot_value(antenna, 10, 0))
        program.write(code_address(3, 0), 0x0F0F0F0F)
        program.write(channel_address(3, CODE_CTRL), 31 << 20)
        program.write(channel_address(3, CHAN_CTRL), 1)
        program.write(CORE_CTRL, 40)
        program.next_run()
        program.write(SMP_CTRL, control_value(1, 0, 3))
        program.wait_sample(wait)
        program.write(CORE_CTRL, 40 | 1 << 31, acts_after=acts_after)
        program.wait_sample(1410)
        program.write(SMP_CTRL, control_value(0, 0, 3))
        program.end(100)
        device = Device(lambda sample, antenna: (sample * 7 + antenna * 5) & 15)
        device.execute(program)
        frames = [(frame.epoch, frame.start, len(frame.words)) for frame in device.frames]
        return frames, device.core.epoch_start

    # before the last round, at it, and at the round that opens epoch 2
    check(outcome(1278) == ([(0, 0, RESULT_WORDS)], 1280), "restart before the last round abandons epoch 1")
    both = [(0, 0, RESULT_WORDS), (1, 640, RESULT_WORDS)]
    check(outcome(1279) == (both, 1280), "restart at the last round keeps epoch 1's frame")
    check(outcome(1280) == (both, 1296), "restart at the opening round abandons epoch 2 alone")
    try:
        outcome(1279, wait=1200)
        check(False, "restart stated outside its window refused")
    except AmbiguousCase:
        pass


def main():
    for test in (test_phase, test_wipeoff, test_catch_up, test_arithmetic, test_registers, test_frame,
                 test_stated_restart):
        test()
    if FAILURES:
        print("SELFTEST FAIL (%d)" % len(FAILURES))
        sys.exit(1)
    print("SELFTEST PASS")


if __name__ == "__main__":
    main()
