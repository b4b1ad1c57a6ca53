--- a/model/cedrela/core.py
+++ b/model/cedrela/core.py
@@ -10,10 +10,11 @@
 class Core:
     """Core domain: channels, epoch control, accumulation and the packer's frames."""
 
-    def __init__(self, code, on_frame, on_saturation):
+    def __init__(self, code, on_frame, on_saturation, on_mode=None):
         self.code = code
         self.on_frame = on_frame
         self.on_saturation = on_saturation
+        self.on_mode = on_mode          # an epoch began in the other mode
         self.fetch_log = []             # (sample, code SRAM) of every code word fetch
         self.reset()
 
@@ -106,7 +107,10 @@
 
         # control fields
         self.epoch_blocks = max(40, self.control & 0xFFFF)
-        self.mode = (self.control >> 16) & 1
+        mode = (self.control >> 16) & 1
+        if mode != self.mode and self.on_mode:
+            self.on_mode(where)
+        self.mode = mode
         self.reference = (self.control >> 17) & 3
 
         # staged channel writes
--- a/model/cedrela/device.py
+++ b/model/cedrela/device.py
@@ -4,9 +4,9 @@
 from .core import Core
 from .sequencer import Schedule
 from .registers import (OKAY, SLVERR, DECERR, ID_VALUE, IRQ_FRAME, IRQ_OVERRUN,
-                        IRQ_SATURATION, IRQ_CORE_RESET, decode, core_domain)
+                        IRQ_SATURATION, IRQ_CORE_RESET, IRQ_MODE, IRQ_BITS, decode, core_domain)
 from .program import (WRITE, READ, WAIT_SAMPLE, WAIT_CYCLES, RESET, DMA, WAIT_WORDS,
-                      NEXT_RUN, RESET_WITH_READ, END, NO_DATA_COMPARE, NO_COMPARE)
+                      NEXT_RUN, RESET_WITH_READ, IRQ_EVENT, END, NO_DATA_COMPARE, NO_COMPARE)
 
 # Cost of one AXI4-Lite access in sample periods (68 ns), taken generously so
 # that the windows below bound the real arrival time at the core.
@@ -24,7 +24,7 @@
         self.source = source
         self.code = [[0] * CODE_WORDS for _ in range(CHANNELS)]
         self.frames = []
-        self.core = Core(self.code, self._on_frame, self._on_saturation)
+        self.core = Core(self.code, self._on_frame, self._on_saturation, self._on_mode)
         self.runs = []
         self.schedule = None
         self.running = False
@@ -49,6 +49,8 @@
         self.tag_latencies = set()
         self.parity_log = []
         self.steady_reads = []
+        self.floor = 0.0                  # earliest time of the next access, in samples of all runs
+        self.last_mode_change = None
         self._fabric_reset()
 
     # FABRIC REGISTERS
@@ -62,6 +64,8 @@
         self.smp_commands = 0
         self.parity_known = True
         self.frame_mark = len(self.frames)
+        self.mode_events = []
+        self.mode_cleared_until = -math.inf
 
     def _core_parity(self):
         return self.core_transfers if self.parity_known else None
@@ -71,6 +75,13 @@
         frame.run = len(self.runs) - 1
         self.frames.append(frame)
 
+    def _on_mode(self, where):
+        self.last_mode_change = where
+        if where <= self.mode_cleared_until:
+            self.irq_maybe |= IRQ_MODE
+        else:
+            self.mode_events.append(where)
+
     def _on_saturation(self, channel):
         self.saturation_events.append(self.base + self.position)
         self.irq_maybe |= IRQ_SATURATION
@@ -107,6 +118,55 @@
         if any(frame.confirmed for frame in self.frames[self.frame_mark:]) and not self.irq_value & IRQ_FRAME:
             self.irq_maybe |= IRQ_FRAME
 
+    # MODE EVENTS
+    # IRQ_STATUS.mode is set a few clk_fab cycles after the core's first round
+    # in the new mode, which comes a few samples after that epoch's first
+    # sample passed the pins. An event counts as set once MARGIN samples lie
+    # between it and the access, and as unknown when closer.
+    def _access_window(self):
+        earliest = max(self.floor, self.base + self.low)
+        latest = self.base + self.high if self.known or not self.running else math.inf
+        return earliest, latest
+
+    def _next_mode_change(self):
+        """First sample of the next epoch that changes the mode, over all runs, or None."""
+        core = self.core
+        if not self.running or (core.control >> 16) & 1 == core.mode:
+            return None
+        if core.waiting:
+            following = max(self.discard_until, self.position)
+            following += -following % BLOCK_SAMPLES
+        else:
+            following = self.position - core.samples_in_epoch + core.epoch_blocks * BLOCK_SAMPLES
+        return self.base + following
+
+    def _mode_unknown(self):
+        """Takes the events that lie far enough back into IRQ_STATUS and tells
+        whether one may still be on its way."""
+        earliest, latest = self._access_window()
+        if any(where + MARGIN <= earliest for where in self.mode_events):
+            self.irq_value |= IRQ_MODE
+        self.mode_events = [where for where in self.mode_events if where + MARGIN > earliest]
+        upcoming = self._next_mode_change()
+        return bool(self.mode_events) or (upcoming is not None and upcoming <= latest + MARGIN)
+
+    def _clear_mode(self):
+        unknown = self._mode_unknown()
+        self.irq_value &= ~IRQ_MODE
+        self.mode_events = []
+        if unknown:
+            self.irq_maybe |= IRQ_MODE
+            self.mode_cleared_until = self._access_window()[1] + MARGIN
+        else:
+            self.irq_maybe &= ~IRQ_MODE
+
+    def _mode_known(self):
+        """CORE_STATUS.mode cannot change around the access."""
+        earliest, latest = self._access_window()
+        upcoming = self._next_mode_change()
+        recent = self.last_mode_change is not None and self.last_mode_change + MARGIN > earliest
+        return not recent and (upcoming is None or upcoming > latest + MARGIN)
+
     def _settled(self):
         return not self.running and all(
             frame.optional or self._frame_end(number) <= self.covered or frame.settled
@@ -153,7 +213,8 @@
             handler = {WRITE: self._write, READ: self._read, WAIT_SAMPLE: self._wait_sample,
                        WAIT_CYCLES: self._wait_cycles, RESET: self._reset, DMA: self._dma,
                        WAIT_WORDS: self._wait_words, NEXT_RUN: self._next_run,
-                       RESET_WITH_READ: self._reset_with_read, END: self._end}[op.kind]
+                       RESET_WITH_READ: self._reset_with_read, IRQ_EVENT: self._irq_event,
+                       END: self._end}[op.kind]
             try:
                 handler(op)
             except AmbiguousCase as error:
@@ -166,10 +227,12 @@
             raise AmbiguousCase("wait for a sample before any run")
         self.advance(op.a)
         self.low = self.high = float(op.a)
+        self.floor = self.base + self.low
         self.known = True
 
     def _wait_cycles(self, op):
         self.high += op.a / FABRIC_CYCLES_PER_SAMPLE
+        self.floor += op.a / FABRIC_CYCLES_PER_SAMPLE
         if op.a >= 16:
             self.settling = False
         if op.a >= 80 and self.smp_clear_pending and not self.running:
@@ -202,6 +265,31 @@
     def _next_run(self, op):
         self.armed += 1
 
+    def _irq_event(self, op):
+        bits, limit = op.a, op.c
+        if bits != IRQ_MODE:
+            raise AmbiguousCase("irq event on bits %02X, only the mode change is modelled" % bits)
+        if self.irq_enable & bits != bits:
+            raise AmbiguousCase("irq event on bits that IRQ_ENABLE leaves off")
+        if not self.running or not self.known:
+            raise AmbiguousCase("irq event with no run or with unknown timing")
+        self._mode_unknown()
+        if self.mode_events or (self.irq_value | self.irq_maybe) & self.irq_enable:
+            raise AmbiguousCase("irq may be high before the event")
+        if self.mode_cleared_until >= self.base + self.low:
+            raise AmbiguousCase("irq event close to an uncertain clear")
+        horizon = self.low + limit / FABRIC_CYCLES_PER_SAMPLE - MARGIN
+        while not self.mode_events:
+            if not self.running or self.position >= horizon:
+                raise AmbiguousCase("no mode change within %d clk_fab cycles" % limit)
+            self.advance(self.position + 1)
+        where = self.mode_events.pop()
+        if where < self.base + self.high:
+            raise AmbiguousCase("mode change at sample %d, before the irq event could start" % (where - self.base))
+        self.high += limit / FABRIC_CYCLES_PER_SAMPLE + 4 * FABRIC_COST
+        self.low = float(where - self.base)
+        self.floor = where
+
     def _end(self, op):
         if self.running:
             raise AmbiguousCase("program ends with the sequencer running")
@@ -234,6 +322,9 @@
             self.core_transfers += 1
 
         if name == "irq_status":
+            if data & IRQ_MODE:
+                self._clear_mode()
+            data &= ~IRQ_MODE
             self.irq_value &= ~data
             if self._settled():
                 self.irq_maybe &= ~data
@@ -245,7 +336,7 @@
                 if self.holds or not self.dma_ready:
                     self.irq_maybe |= data & IRQ_OVERRUN
         elif name == "irq_enable":
-            self.irq_enable = data & 0x1F
+            self.irq_enable = data & IRQ_BITS
         elif name == "smp_ctrl":
             self.smp_control = data & 0x7F1
             self.smp_commands += 1
@@ -274,10 +365,10 @@
             self.code[first][second] = data
 
     def _read(self, op):
-        data, response, flags = self._read_value(op.a)
+        data, response, flags, unknown = self._read_value(op.a)
         if op.steady:
             self._note_steady(op)
-        op.set_read(data, response, flags)
+        op.set_read(data, response, flags, unknown)
 
     # STEADY CODE READS
     # A code read waits only for a cycle in which a channel of its SRAM
@@ -303,23 +394,36 @@
                                         % (low, high, memory, sample))
 
     def _read_value(self, address):
+        """(data, response, flags, data bits that cannot be predicted)"""
         decoded = decode(address)
         if decoded is None:
             self.high += FABRIC_COST
-            return 0, DECERR, 0
+            return 0, DECERR, 0, 0
         name, first, second = decoded
         self._cost(name)
         if core_domain(name):
             if self.settling:
                 self.parity_known = False
-                return 0, OKAY, NO_COMPARE
+                return 0, OKAY, NO_COMPARE, 0
             self.core_transfers += 1
+        if name == "irq_status":
+            self._update_irq()
+            unknown = self.irq_maybe | (IRQ_MODE if self._mode_unknown() else 0)
+            return self.irq_value & ~unknown, OKAY, 0, unknown
+        if name == "core_status":
+            core = self.core
+            if self._epoch_window() and not core.count_uncertain:
+                return core.status(), OKAY, 0, 0
+            if self._mode_known():
+                return core.status() & 1, OKAY, 0, 0xFFFFFFFE
+            return core.status(), OKAY, NO_DATA_COMPARE, 0
+        data, response, flags = self._register_value(name, first, second)
+        return data, response, flags, 0
+
+    def _register_value(self, name, first, second):
         core = self.core
         if name == "id":
             return ID_VALUE, OKAY, 0
-        if name == "irq_status":
-            self._update_irq()
-            return self.irq_value, OKAY, NO_DATA_COMPARE if self.irq_maybe else 0
         if name == "irq_enable":
             return self.irq_enable, OKAY, 0
         if name == "stream_status":
@@ -334,9 +438,6 @@
             return self.slots[first], OKAY, 0
         if name == "core_ctrl":
             return core.control, OKAY, 0
-        if name == "core_status":
-            fixed = self._epoch_window() and not core.count_uncertain
-            return core.status(), OKAY, 0 if fixed else NO_DATA_COMPARE
         if name == "channel":
             return core.read_channel(first, second), OKAY, 0
         return self.code[first][second], OKAY, 0
@@ -363,6 +464,7 @@
             self.position = 0
             self.discard_until = 0
             self.low = self.high = 0.0
+            self.floor = self.base
             self.known = True
             self.smp_zero = False
             self.smp_clear_pending = False
@@ -419,6 +521,9 @@
     def _reset_fabric(self):
         if self.core.pending is not None and not self.core.pending.confirmed:
             raise AmbiguousCase("fabric reset within the first block of an epoch")
+        upcoming = self._next_mode_change()
+        if upcoming is not None and upcoming <= self.base + self.high + 2 * MARGIN:
+            raise AmbiguousCase("fabric reset while the link may come back at a mode change")
         self.parity_log.append(("fabric", self._core_parity(), self.smp_commands))
         self._mark_undelivered()
         self._fabric_reset()
@@ -430,6 +535,14 @@
         self.parity_known = True
         self.core.abandon("core reset")
         self._mark_undelivered()
+
+        # A mode change that reached the fabric side before the link went down
+        # sets IRQ_STATUS.mode. The return to F1 under the reset never does,
+        # and a core register read waits for the link, so it sees F1 at once.
+        upcoming = self._next_mode_change()
+        if self._mode_unknown() or (upcoming is not None and upcoming <= self.base + release_high + MARGIN):
+            self.irq_maybe |= IRQ_MODE
+            self.mode_events = []
         self.core.reset()
         self.core_resets.append(self.now())
         self.irq_value |= IRQ_CORE_RESET
--- a/model/cedrela/program.py
+++ b/model/cedrela/program.py
@@ -9,6 +9,8 @@
 WAIT_WORDS = 0x07
 NEXT_RUN = 0x08
 RESET_WITH_READ = 0x09
+MASKED_READ = 0x0A
+IRQ_EVENT = 0x0B
 END = 0x0F
 
 NO_DATA_COMPARE = 1 << 4
@@ -41,13 +43,22 @@
         if self.strobe != 0xF:
             self.c |= STROBE_GIVEN | (self.strobe << 4)
 
-    def set_read(self, data, response, flags):
+    def set_read(self, data, response, flags, unknown=0):
+        """unknown: data bits that the model cannot predict. A read with some
+        of them and a predictable rest becomes a masked read."""
         if self.override is not None:
-            data, flags = self.override, flags & ~(NO_DATA_COMPARE | NO_COMPARE)
-        if self.require and flags & (NO_DATA_COMPARE | NO_COMPARE):
+            data, flags, unknown = self.override, flags & ~(NO_DATA_COMPARE | NO_COMPARE), 0
+        required = 0xFFFFFFFF if self.require is True else int(self.require)
+        if required and (flags & (NO_DATA_COMPARE | NO_COMPARE) or unknown & required):
             raise ValueError("read of %04X at '%s' has no predictable value" % (self.a, self.note))
         self.b = data & 0xFFFFFFFF
         self.c = (response & 3) | flags
+        if unknown and not flags & (NO_DATA_COMPARE | NO_COMPARE):
+            if response != OKAY or self.steady:
+                raise ValueError("masked read of %04X at '%s' must be a plain OKAY read" % (self.a, self.note))
+            self.kind = MASKED_READ
+            self.b &= ~unknown & 0xFFFFFFFF
+            self.c = ~unknown & 0xFFFFFFFF
         if self.steady:
             self.c |= STEADY_LATENCY
 
@@ -71,7 +82,8 @@
         return self.add(WRITE, address, data, OKAY, strobe=strobe, note=note)
 
     def read(self, address, note="", require=False, override=None, steady=False):
-        """steady: a code read that no fetch on its SRAM holds up, answered as fast as the others."""
+        """steady: a code read that no fetch on its SRAM holds up, answered as fast as the others.
+        require: True, or the data bits that must be predictable."""
         return self.add(READ, address, note=note, require=require, override=override, steady=steady)
 
     def wait_sample(self, sample, note=""):
@@ -95,6 +107,13 @@
     def reset_with_read(self, address, hold_ns, cycles, note=""):
         return self.add(RESET_WITH_READ, address, hold_ns, cycles, note=note)
 
+    def irq_event(self, bits, key, limit, note=""):
+        """Wait for irq from the IRQ_STATUS bits of an event that comes within
+        limit clk_fab cycles. The bench aims a clearing write at the event's
+        cycle, from the delay that it saw at the last event of the same key,
+        and leaves the bits clear."""
+        return self.add(IRQ_EVENT, bits, key, limit, note=note)
+
     def end(self, timeout_us, note=""):
         return self.add(END, timeout_us, note=note)
 
--- a/model/cedrela/registers.py
+++ b/model/cedrela/registers.py
@@ -17,7 +17,8 @@
 CHANNEL_BASE = 0x1000
 CODE_BASE = 0x8000
 
-ID_VALUE = (0xCED0C0 << 8) | TAPS
+REVISION = 1
+ID_VALUE = (0xCED0C0 << 8) | (REVISION << 4) | TAPS
 
 CARR_FREQ = 0
 CARR_PHASE = 1
@@ -31,6 +32,8 @@
 IRQ_SAMPLE_DROP = 1 << 2
 IRQ_SATURATION = 1 << 3
 IRQ_CORE_RESET = 1 << 4
+IRQ_MODE = 1 << 5
+IRQ_BITS = 0x3F
 
 FABRIC_NAMES = {ID: "id", IRQ_STATUS: "irq_status", IRQ_ENABLE: "irq_enable",
                 STREAM_STATUS: "stream_status", SMP_CTRL: "smp_ctrl",
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -16,8 +16,8 @@
                             code_step, sine, PI, MASK32, SAMPLE_RATE)
 from cedrela.registers import (ID, IRQ_STATUS, IRQ_ENABLE, STREAM_STATUS, SMP_CTRL, SMP_STATUS,
                                SMP_CLEAR, CORE_CTRL, CORE_STATUS, CARR_FREQ, CARR_PHASE, CODE_RATE,
-                               CODE_PHASE, CODE_CTRL, CHAN_CTRL, IRQ_FRAME, IRQ_OVERRUN,
-                               channel_address, code_address, slot_address)
+                               CODE_PHASE, CODE_CTRL, CHAN_CTRL, IRQ_FRAME, IRQ_OVERRUN, IRQ_CORE_RESET,
+                               IRQ_MODE, IRQ_BITS, channel_address, code_address, slot_address)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 EPOCH_BLOCKS = 40
@@ -25,6 +25,10 @@
 FRAME_F1 = 32 * RESULT_WORDS
 END_TIMEOUT_US = 400
 ANTENNA_POSITIONS = ((0.0, 0.0, 0.0), (2.63, 0.0, 0.0), (0.0, 2.63, 0.0), (2.63, 2.63, 0.05))
+# An irq event op starts this many samples before the epoch that changes the
+# mode, and the bench waits for the event up to EVENT_LIMIT clk_fab cycles.
+EVENT_LEAD = 20
+EVENT_LIMIT = 600
 
 
 class Case:
@@ -220,33 +224,41 @@
     lengths = [case.random.randrange(20, 65) for _ in range(32)]
     case.channels(list(range(32)), lengths, strong=(0, 5, 14, 23, 30), quarter=(6, 13, 20, 31))
     program.write(CORE_CTRL, EPOCH_BLOCKS, note="F1")
+    program.write(IRQ_ENABLE, IRQ_MODE, note="mode irq alone")
 
-    # nine mode changes at the minimum epoch
+    # nine mode changes at the minimum epoch, each one's irq seen and cleared
     case.start()
     for epoch in range(9):
         program.wait_sample(epoch * EPOCH + 200)
         mode = 1 if epoch % 2 == 0 else 0
         program.write(CORE_CTRL, EPOCH_BLOCKS | mode << 16, note="mode for epoch %d" % (epoch + 1))
+        program.wait_sample((epoch + 1) * EPOCH - EVENT_LEAD)
+        program.irq_event(IRQ_MODE, mode, EVENT_LIMIT, note="mode irq of epoch %d" % (epoch + 1))
     case.stop(9 * EPOCH + 150)
     words = 5 * FRAME_F1 + 4 * 16 * RESULT_WORDS
     program.wait_words(words, note="all frames")
     program.read(IRQ_STATUS, note="no drop and no overrun", require=True)
 
-    # core resets in F2 at several clock phases
+    # core resets in F2 at several clock phases, none of which sets the mode irq
     phases = (0, 4250, 8400, 11000, 14500)
     program.reset(CORE_DOMAIN, 300, phases[0], note="core reset in F2, sequencer stopped")
     for phase_ps in phases[1:]:
         program.wait_cycles(20)
+        program.read(IRQ_STATUS, note="core reset alone", require=IRQ_MODE | IRQ_CORE_RESET)
+        program.write(IRQ_STATUS, IRQ_CORE_RESET)
         program.write(CORE_CTRL, EPOCH_BLOCKS | 1 << 16 | 1 << 31, note="restart in F2")
         case.start()
         program.wait_sample(100)
+        program.read(IRQ_STATUS, note="F2 again", require=IRQ_MODE | IRQ_CORE_RESET)
+        program.write(IRQ_STATUS, IRQ_MODE)
         program.reset(CORE_DOMAIN, 250, phase_ps, note="core reset in F2")
         program.wait_cycles(20)
         case.stop(130)
+    program.read(IRQ_STATUS, note="core reset alone", require=IRQ_MODE | IRQ_CORE_RESET)
     program.read(CORE_CTRL, note="core control after reset", require=True)
     program.read(CORE_STATUS, note="core waiting", require=True)
     program.end(END_TIMEOUT_US)
-    case.expect.update({"channels": 32, "toggles": 9, "core_resets": len(phases)})
+    case.expect.update({"channels": 32, "toggles": 9, "core_resets": len(phases), "min_same_cycle_clears": 1})
 
     def check(device):
         assert [frame.mode for frame in device.frames] == [0, 1] * 4 + [0]
@@ -319,21 +331,78 @@
     case.stop(EPOCH + 150)
     program.wait_cycles(SETTLE_CYCLES)
     program.read(IRQ_STATUS, note="irq at the end", require=True, override=IRQ_FRAME)
+    resets_in_f2(case, slots)
     program.end(END_TIMEOUT_US)
     case.expect.update({"channels": 8, "min_cut_frames": 1, "max_cut_frames": 1,
-                        "min_lost": 0, "max_lost": 0, "core_resets": 1})
+                        "min_lost": 0, "max_lost": 0, "core_resets": 2})
 
     def check(device):
         kinds = [entry[0] for entry in device.parity_log]
-        assert kinds == ["fabric", "core", "sample"], kinds
+        assert kinds == ["fabric", "core", "sample"] * 2, kinds
         assert device.parity_log[0][1] % 2 == 1 and device.parity_log[0][2] % 2 == 1
         assert device.parity_log[2][2] % 2 == 1
-        assert [frame.optional for frame in device.frames] == [True, True, False, False]
+        assert [frame.optional for frame in device.frames[:4]] == [True, True, False, False]
         assert device.frames[2].start == epoch0 + EPOCH and device.frames[3].start == reset_sample
+        assert [frame.mode for frame in device.frames[4:]] == [1, 1]
     case.checks.append(check)
     return case
 
 
+def resets_in_f2(case, slots):
+    """Each reset alone once more, in a run in F2. The mode irq must see
+    neither the fabric side's stages restarting at F1 nor the core's return
+    to F1 under its reset."""
+    program = case.program
+    events = IRQ_MODE | IRQ_CORE_RESET
+    program.write(IRQ_ENABLE, IRQ_BITS)
+    program.write(IRQ_STATUS, IRQ_BITS)
+    program.write(CORE_CTRL, EPOCH_BLOCKS | 1 << 16 | 1 << 31, note="restart in F2")
+    case.start()
+
+    # the first epoch in F2 changes the mode
+    program.wait_sample(EPOCH // 2)
+    program.read(IRQ_STATUS, note="mode changed", require=events)
+    program.write(IRQ_STATUS, IRQ_MODE)
+    program.read(IRQ_STATUS, note="mode bit cleared", require=events)
+
+    # fabric reset
+    program.wait_sample(EPOCH + 300)
+    program.reset(FABRIC_DOMAIN, 200, 3000, note="fabric reset in F2")
+    program.read(IRQ_STATUS, note="first access after fabric reset", require=events)
+    program.wait_cycles(40)
+    program.read(IRQ_STATUS, note="mode stages through", require=events)
+    program.read(CORE_STATUS, note="link back, still F2", require=1)
+    program.read(IRQ_STATUS, note="link up again", require=events)
+    program.write(IRQ_ENABLE, IRQ_BITS)
+    for index, (antenna, blocks, blank) in enumerate(slots):
+        program.write(slot_address(index), slot_value(antenna, blocks, blank))
+    program.write(SMP_CTRL, case.control | 1, note="same schedule again")
+
+    # core reset
+    program.wait_sample(2 * EPOCH + 300)
+    program.reset(CORE_DOMAIN, 250, 7000, note="core reset in F2")
+    program.read(CORE_STATUS, note="first access after core reset")
+    program.read(IRQ_STATUS, note="core reset without a mode change", require=events)
+    program.wait_cycles(20)
+    program.read(CORE_STATUS, note="F1 after the core reset", require=1)
+    program.read(IRQ_STATUS, note="core reset without a mode change", require=events)
+    program.write(IRQ_STATUS, IRQ_CORE_RESET)
+
+    # F2 again from the reset's epoch 1, then a sample reset
+    epoch0 = 2 * EPOCH + 320
+    program.wait_sample(epoch0 + 200)
+    program.write(CORE_CTRL, EPOCH_BLOCKS | 1 << 16, note="F2 again")
+    program.wait_sample(epoch0 + EPOCH + 300)
+    program.read(IRQ_STATUS, note="mode changed", require=events)
+    program.reset(SAMPLE_DOMAIN, 300, 5000, note="sample reset in F2")
+    program.read(SMP_STATUS, note="first access after sample reset", require=True)
+    program.read(IRQ_STATUS, note="mode bit kept", require=events)
+    program.write(IRQ_STATUS, IRQ_MODE)
+    program.wait_cycles(100)
+    program.read(IRQ_STATUS, note="no mode change", require=events)
+    program.read(CORE_STATUS, note="still F2", require=1)
+
+
 def registers():
     case = Case("registers", 505)
     program = case.program
@@ -343,9 +412,9 @@
     program.write(ID, 0x12345678)
     program.read(ID, require=True)
     program.read(IRQ_STATUS, require=True)
-    program.write(IRQ_STATUS, 0x1F)
+    program.write(IRQ_STATUS, IRQ_BITS)
     program.read(IRQ_STATUS, require=True)
-    for value in (0x15, 0x0A, 0x1F, 0x00):
+    for value in (0x15, 0x2A, 0x3F, 0x00):
         program.write(IRQ_ENABLE, value)
         program.read(IRQ_ENABLE, require=True)
     program.read(STREAM_STATUS, require=True)
@@ -492,7 +561,8 @@
                 enabled = set(value)
     case.stop(9 * EPOCH + 150)
     program.wait_cycles(SETTLE_CYCLES)
-    program.read(IRQ_STATUS, note="frame and overrun", require=True, override=IRQ_FRAME | IRQ_OVERRUN)
+    program.read(IRQ_STATUS, note="frame, overrun and mode", require=True,
+                 override=IRQ_FRAME | IRQ_OVERRUN | IRQ_MODE)
     program.end(END_TIMEOUT_US)
 
     def check(device):
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -13,6 +13,37 @@
 writes its frames without the model and the bench compares only their
 status fields.
 
+Release 2.1 adds two operations to ``ops.hex`` and one key to
+``expect.txt``, beside those of the verification plan.
+
+.. list-table::
+   :header-rows: 1
+
+   * - KK or key
+     - meaning
+   * - ``0A``
+     - AXI4-Lite read of address A that must answer OKAY, with B expected in
+       the data bits that are set in C. The model writes it in place of
+       ``02`` when only some bits can be predicted, such as an
+       ``IRQ_STATUS`` bit whose event may be under way.
+   * - ``0B``
+     - wait for ``irq`` from the ``IRQ_STATUS`` bits A, at most C ``clk_fab``
+       cycles, with no other enabled bit set. Once an event of the same key
+       B has been seen, the bench aims a write of A to ``IRQ_STATUS`` at the
+       rise that sets the bits. A write that acts at or before that rise
+       must leave them set, and one that acts after must clear them. The
+       bench then reads the bits, clears them if set, and reads them clear.
+   * - ``min_same_cycle_clears``
+     - the fewest ``0B`` writes that must act at their event's own rise
+
+The ``switch`` case uses ``0B`` at each of its nine mode changes, keyed by
+the new mode, and the ``resets`` case ends with a run in F2 in which each
+domain's reset is applied alone once more.
+
+The bench takes its cases from the ``tests/cases`` folder beside its own
+``tb`` folder, so that the patched copy that ``make rev1-src`` writes runs on
+its own cases when sign-off starts it from the top of the repository.
+
 The folders whose names end in ``_bad`` are written by hand, except the
 antenna case, whose GDS ``make_case.py`` writes into the build folder at run
 time from the kit's inverter, and the spare cell case, whose ``make_case.py``
--- a/tests/cases/f2/ops.hex
+++ b/tests/cases/f2/ops.hex
@@ -470,5 +470,5 @@
 03 0000099D 00000000 00000000
 01 00000010 00000350 00000000
 07 000002D0 00000000 00000000
-02 00000004 00000001 00000000
+02 00000004 00000021 00000000
 0F 00000190 00000000 00000000
--- a/tests/cases/long_run/ops.hex
+++ b/tests/cases/long_run/ops.hex
@@ -292,5 +292,5 @@
 01 00000010 00000320 00000000
 07 000023A0 00000000 00000000
 02 00000014 00000000 00000010
-02 00000004 00000001 00000000
+02 00000004 00000021 00000000
 0F 00000190 00000000 00000000
--- a/tests/cases/registers/ops.hex
+++ b/tests/cases/registers/ops.hex
@@ -1,15 +1,15 @@
-02 00000000 CED0C007 00000000
+02 00000000 CED0C017 00000000
 01 00000000 12345678 00000000
-02 00000000 CED0C007 00000000
+02 00000000 CED0C017 00000000
 02 00000004 00000000 00000000
-01 00000004 0000001F 00000000
+01 00000004 0000003F 00000000
 02 00000004 00000000 00000000
 01 00000008 00000015 00000000
 02 00000008 00000015 00000000
-01 00000008 0000000A 00000000
-02 00000008 0000000A 00000000
-01 00000008 0000001F 00000000
-02 00000008 0000001F 00000000
+01 00000008 0000002A 00000000
+02 00000008 0000002A 00000000
+01 00000008 0000003F 00000000
+02 00000008 0000003F 00000000
 01 00000008 00000000 00000000
 02 00000008 00000000 00000000
 02 0000000C 00000000 00000000
--- a/tests/cases/resets/expect.txt
+++ b/tests/cases/resets/expect.txt
@@ -4,11 +4,13 @@
 max_cut_frames 1
 min_lost 0
 max_lost 0
-core_resets 1
-frames 4
-words 480
-runs 2
-samples 3996
+core_resets 2
+frames 6
+words 600
+runs 3
+samples 6536
 smp_ppm 0
 optional_frame 0
 optional_frame 1
+optional_frame 4
+optional_frame 5
--- a/tests/cases/resets/ops.hex
+++ b/tests/cases/resets/ops.hex
@@ -181,4 +181,45 @@
 01 00000010 00000340 00000000
 04 00000BB8 00000000 00000000
 02 00000004 00000001 00000000
+01 00000008 0000003F 00000000
+01 00000004 0000003F 00000000
+01 00000100 80010028 00000000
+08 00000000 00000000 00000000
+01 00000010 00000341 00000000
+03 00000140 00000000 00000000
+02 00000004 00000020 00000000
+01 00000004 00000020 00000000
+02 00000004 00000000 00000000
+03 000003AC 00000000 00000000
+05 00000000 000000C8 00000BB8
+02 00000004 00000000 00000000
+04 00000028 00000000 00000000
+02 00000004 00000000 00000000
+02 00000104 00010001 00000000
+02 00000004 00000000 00000000
+01 00000008 0000003F 00000000
+01 00000020 00000A43 00000000
+01 00000024 00000A40 00000000
+01 00000028 00000A41 00000000
+01 0000002C 00000A42 00000000
+01 00000010 00000341 00000000
+03 0000062C 00000000 00000000
+05 00000001 000000FA 00001B58
+02 00000104 00000000 00000020
+0A 00000004 00000010 FFFFFFFE
+04 00000014 00000000 00000000
+0A 00000104 00000000 00000001
+0A 00000004 00000010 FFFFFFFE
+01 00000004 00000010 00000000
+03 00000708 00000000 00000000
+01 00000100 00010028 00000000
+03 000009EC 00000000 00000000
+0A 00000004 00000020 FFFFFFFE
+05 00000002 0000012C 00001388
+02 00000014 00000000 00000000
+0A 00000004 00000020 FFFFFFFE
+01 00000004 00000020 00000000
+04 00000064 00000000 00000000
+0A 00000004 00000000 FFFFFFFE
+02 00000104 00010001 00000000
 0F 00000190 00000000 00000000
--- a/tests/cases/resets/samples.hex
+++ b/tests/cases/resets/samples.hex
@@ -3995,3 +3995,2544 @@
 08
 0C
 0A
+100
+39
+32
+32
+32
+34
+38
+3A
+38
+33
+33
+30
+33
+34
+34
+38
+3A
+32
+3A
+34
+30
+3A
+3F
+30
+3E
+3A
+3B
+30
+36
+3B
+32
+38
+32
+32
+39
+39
+38
+38
+39
+38
+34
+30
+30
+30
+39
+39
+39
+32
+3A
+33
+30
+3E
+32
+3F
+3C
+38
+37
+36
+3C
+39
+30
+3A
+33
+32
+36
+30
+3C
+3C
+34
+32
+3B
+3A
+3B
+34
+3E
+37
+36
+3E
+31
+39
+36
+30
+3E
+31
+32
+3A
+39
+36
+31
+31
+30
+32
+31
+3F
+3B
+3A
+3A
+39
+3E
+3C
+3F
+3C
+3E
+39
+39
+3F
+3C
+33
+3E
+38
+38
+32
+30
+38
+3B
+34
+32
+3A
+38
+38
+3A
+3A
+34
+3A
+32
+31
+33
+33
+34
+34
+34
+33
+3F
+3E
+3F
+3C
+3B
+3A
+32
+36
+32
+36
+36
+3A
+3A
+37
+33
+3A
+36
+3B
+39
+32
+30
+3D
+31
+38
+32
+3B
+3C
+38
+30
+00
+02
+02
+0C
+09
+02
+06
+01
+04
+02
+07
+04
+09
+02
+04
+0A
+04
+0A
+06
+07
+01
+07
+06
+06
+04
+04
+05
+02
+00
+06
+03
+0A
+09
+09
+0B
+08
+0B
+08
+01
+02
+01
+00
+08
+02
+09
+0A
+0A
+0A
+08
+0B
+0B
+06
+09
+01
+0B
+0D
+03
+0B
+08
+08
+08
+01
+09
+05
+0B
+0D
+0A
+0C
+0B
+0E
+0C
+03
+0D
+07
+03
+0B
+08
+05
+0C
+0A
+08
+0A
+0A
+06
+03
+0B
+09
+02
+00
+0A
+00
+0F
+00
+09
+02
+09
+04
+09
+00
+03
+01
+06
+0A
+0C
+04
+01
+0D
+05
+0A
+09
+0A
+05
+0C
+06
+0C
+06
+0B
+09
+0A
+08
+02
+02
+0E
+0D
+06
+0B
+00
+03
+02
+0E
+05
+00
+00
+08
+0C
+02
+02
+0B
+03
+01
+0C
+0E
+0B
+00
+0F
+0F
+0E
+0C
+09
+0D
+03
+0E
+0D
+03
+09
+06
+05
+02
+08
+0B
+1D
+11
+16
+11
+15
+14
+12
+17
+1A
+15
+10
+15
+14
+12
+17
+1F
+1E
+11
+12
+1A
+10
+12
+10
+11
+11
+12
+15
+14
+10
+10
+15
+11
+11
+19
+1B
+10
+15
+1A
+13
+1F
+1B
+1F
+1E
+18
+1A
+1B
+12
+16
+1B
+10
+15
+11
+16
+17
+16
+16
+15
+10
+11
+1A
+19
+1A
+1E
+19
+1C
+1E
+18
+1A
+1E
+1E
+1A
+1A
+1A
+16
+15
+1A
+12
+1A
+1F
+16
+1F
+18
+14
+1B
+1E
+1B
+1D
+1C
+12
+10
+1A
+12
+1A
+16
+10
+16
+10
+13
+10
+12
+1F
+1A
+18
+14
+13
+1A
+1C
+12
+1A
+1B
+11
+10
+1B
+14
+1E
+1E
+1F
+1F
+10
+10
+18
+11
+12
+18
+19
+13
+1C
+1C
+11
+1B
+1E
+1E
+1A
+18
+1A
+19
+13
+18
+12
+19
+18
+15
+1A
+18
+18
+10
+19
+1D
+18
+10
+12
+10
+10
+1E
+1C
+1E
+18
+18
+11
+18
+22
+2E
+28
+2D
+23
+2E
+24
+2E
+2F
+2F
+2C
+2F
+2A
+22
+28
+21
+29
+22
+25
+27
+29
+26
+22
+21
+2E
+27
+2A
+20
+21
+29
+22
+2B
+2C
+2B
+28
+24
+27
+28
+29
+2B
+22
+2F
+2B
+21
+22
+2E
+28
+2C
+20
+2D
+20
+2A
+20
+2E
+28
+24
+2E
+23
+2E
+20
+2A
+2A
+2F
+22
+2C
+26
+2B
+20
+2C
+29
+26
+29
+21
+23
+25
+27
+2C
+29
+28
+2A
+25
+20
+22
+2B
+20
+20
+29
+2A
+22
+2C
+2C
+2E
+2A
+2D
+20
+2C
+28
+29
+2E
+2E
+27
+29
+22
+2B
+28
+23
+24
+2A
+23
+20
+23
+26
+23
+23
+22
+21
+2A
+2B
+24
+24
+28
+26
+25
+23
+26
+24
+27
+26
+25
+26
+24
+23
+2E
+2A
+23
+24
+2B
+22
+26
+2F
+27
+24
+2B
+2E
+2F
+23
+2E
+28
+2E
+2C
+2B
+2B
+2A
+28
+2D
+22
+2B
+26
+2F
+2A
+37
+32
+3C
+36
+3A
+3B
+37
+30
+36
+3A
+3B
+3A
+38
+38
+38
+35
+3A
+30
+33
+38
+3D
+35
+32
+32
+3B
+3A
+3F
+3B
+33
+3C
+3A
+38
+39
+35
+3B
+3F
+3A
+34
+38
+3A
+35
+33
+31
+35
+38
+3E
+31
+32
+31
+3A
+3A
+34
+30
+38
+31
+35
+31
+3F
+36
+33
+31
+39
+34
+34
+39
+31
+34
+36
+38
+3A
+31
+3C
+39
+38
+32
+32
+33
+3B
+33
+3B
+3C
+3E
+30
+3A
+3A
+3B
+32
+3E
+3A
+3A
+3C
+38
+35
+3A
+3A
+3F
+32
+3E
+3B
+36
+3E
+3B
+3F
+3E
+38
+3A
+31
+3B
+39
+30
+3B
+3F
+3B
+38
+38
+36
+31
+30
+38
+30
+34
+31
+38
+38
+39
+3E
+31
+3A
+3E
+30
+30
+30
+32
+30
+3A
+32
+3A
+30
+3B
+33
+32
+30
+32
+32
+35
+30
+3C
+3E
+3E
+32
+31
+36
+39
+31
+3A
+37
+3B
+39
+33
+37
+0D
+05
+01
+05
+02
+00
+08
+04
+01
+0C
+05
+06
+07
+00
+08
+0B
+0D
+0B
+03
+06
+0B
+01
+02
+0A
+00
+02
+0A
+05
+0A
+02
+09
+00
+08
+05
+00
+05
+0A
+00
+02
+09
+08
+0C
+08
+0E
+00
+02
+0A
+08
+0D
+0A
+0E
+0C
+0D
+0B
+0A
+0B
+0C
+02
+00
+02
+0A
+01
+02
+0E
+09
+02
+0C
+0F
+02
+09
+04
+03
+0A
+02
+02
+0A
+0A
+07
+0E
+00
+0E
+01
+09
+02
+03
+01
+00
+08
+04
+0A
+06
+02
+08
+00
+08
+04
+09
+02
+00
+04
+05
+06
+0A
+07
+06
+0A
+02
+0A
+02
+08
+00
+00
+03
+0F
+0D
+0F
+0A
+0E
+0A
+0F
+02
+0A
+0E
+0A
+0F
+02
+0B
+0E
+01
+0B
+05
+01
+01
+00
+0E
+06
+02
+05
+0A
+0C
+0A
+05
+0B
+00
+09
+02
+02
+08
+06
+00
+03
+07
+02
+02
+0C
+04
+0A
+08
+02
+0C
+1B
+17
+13
+10
+16
+13
+13
+11
+19
+11
+11
+1E
+14
+1C
+1F
+10
+11
+12
+1A
+1D
+1A
+13
+1A
+1A
+10
+1C
+11
+1E
+1E
+19
+1A
+12
+18
+1F
+1E
+1D
+1E
+15
+16
+12
+12
+1A
+1A
+16
+1C
+1B
+13
+18
+14
+17
+18
+12
+16
+14
+1D
+12
+18
+17
+15
+1A
+13
+12
+1A
+10
+1B
+17
+1E
+10
+1E
+12
+1E
+1D
+1C
+1D
+1E
+19
+14
+1D
+18
+19
+18
+15
+11
+1F
+12
+16
+10
+18
+18
+1B
+1E
+19
+12
+13
+14
+1A
+12
+18
+1C
+1E
+1B
+1F
+1C
+10
+12
+15
+1E
+1C
+1C
+10
+19
+10
+13
+11
+16
+10
+17
+1C
+1A
+1B
+18
+10
+16
+11
+18
+10
+13
+1A
+1D
+10
+1C
+1A
+10
+1A
+10
+10
+16
+18
+1D
+19
+1C
+19
+1D
+1A
+1D
+10
+11
+1C
+16
+1A
+11
+12
+12
+1E
+1D
+1B
+1E
+1E
+17
+17
+21
+26
+2D
+29
+2A
+2E
+26
+23
+26
+28
+2E
+2E
+2D
+28
+22
+28
+2A
+2A
+23
+2B
+2F
+2D
+22
+25
+22
+2A
+28
+2F
+27
+20
+28
+27
+23
+2F
+2B
+27
+24
+2A
+2A
+20
+2A
+20
+21
+26
+26
+27
+29
+20
+2E
+2B
+2B
+20
+2F
+28
+28
+2A
+20
+23
+22
+2F
+2C
+2B
+2A
+2A
+29
+2C
+24
+2A
+22
+2B
+24
+27
+20
+2A
+22
+2E
+24
+28
+23
+2E
+28
+2B
+22
+2A
+2E
+22
+2F
+23
+2B
+26
+20
+23
+27
+2A
+27
+22
+23
+2B
+2A
+2E
+22
+2B
+23
+2E
+2F
+2F
+22
+26
+23
+2B
+24
+29
+22
+2E
+27
+2C
+26
+22
+28
+2E
+2C
+29
+28
+2E
+20
+22
+2E
+20
+21
+21
+2E
+24
+2C
+26
+2A
+20
+24
+29
+25
+22
+29
+25
+21
+21
+28
+21
+20
+25
+22
+25
+2C
+2A
+20
+28
+2B
+2F
+2D
+2B
+2B
+23
+33
+36
+38
+37
+3B
+32
+32
+35
+38
+31
+35
+38
+31
+30
+35
+36
+39
+33
+31
+38
+3A
+3A
+36
+36
+32
+36
+3A
+32
+38
+36
+3A
+38
+37
+39
+37
+39
+3B
+34
+3C
+30
+3F
+33
+35
+35
+33
+32
+30
+36
+36
+3C
+3E
+3A
+32
+34
+32
+38
+34
+36
+30
+3B
+36
+35
+32
+39
+3A
+32
+3E
+35
+39
+33
+30
+35
+3C
+3A
+35
+33
+39
+3E
+3A
+3C
+3D
+36
+3E
+39
+35
+30
+31
+30
+38
+3C
+36
+30
+3A
+3E
+3A
+38
+3D
+38
+39
+38
+3D
+3C
+39
+30
+3C
+3D
+38
+3A
+34
+3D
+3C
+3E
+3E
+3E
+30
+3E
+38
+30
+3F
+3C
+39
+3C
+39
+34
+36
+36
+30
+34
+32
+36
+32
+38
+36
+38
+30
+32
+3E
+39
+3D
+3A
+3F
+39
+3C
+3F
+33
+3A
+30
+3C
+3E
+30
+38
+39
+31
+3A
+36
+30
+38
+32
+34
+35
+0E
+00
+0C
+02
+09
+00
+07
+03
+00
+0B
+01
+04
+00
+02
+04
+07
+02
+0A
+03
+00
+02
+04
+0B
+00
+0B
+08
+08
+00
+08
+0B
+07
+0B
+0A
+0E
+01
+0D
+0F
+01
+0A
+08
+09
+0E
+0A
+0A
+0C
+0E
+0A
+02
+06
+02
+00
+07
+07
+02
+00
+06
+06
+0B
+02
+06
+0F
+0A
+08
+0F
+0A
+00
+06
+0A
+06
+0A
+01
+0B
+07
+00
+02
+08
+08
+00
+0F
+09
+0D
+09
+08
+02
+04
+0E
+0C
+00
+0A
+03
+08
+02
+0A
+0B
+08
+00
+00
+07
+0D
+08
+02
+00
+06
+07
+0F
+0C
+07
+0A
+08
+09
+0E
+04
+0A
+0E
+0A
+0F
+08
+00
+02
+02
+00
+0E
+02
+0E
+0A
+0A
+0A
+08
+02
+0B
+08
+0F
+06
+07
+00
+0F
+02
+04
+09
+04
+03
+02
+03
+06
+03
+02
+00
+07
+03
+08
+03
+02
+0C
+08
+0D
+0A
+09
+0A
+08
+0E
+1E
+1A
+1C
+14
+16
+1D
+14
+18
+18
+19
+15
+1A
+11
+12
+19
+18
+1A
+1A
+1C
+1A
+1E
+1A
+1A
+1E
+1C
+1F
+1A
+1F
+18
+1B
+1B
+11
+18
+15
+18
+14
+11
+1A
+14
+10
+10
+16
+16
+1A
+11
+12
+16
+11
+17
+12
+1A
+13
+19
+10
+15
+14
+1C
+10
+1A
+15
+10
+16
+16
+16
+19
+14
+14
+1A
+14
+10
+11
+18
+14
+10
+1C
+14
+1B
+1F
+1A
+18
+1E
+1F
+1E
+1F
+1F
+12
+12
+1A
+1D
+1E
+15
+10
+10
+10
+10
+18
+14
+17
+14
+10
+11
+15
+14
+18
+1E
+1C
+18
+10
+10
+12
+17
+1F
+1E
+1A
+11
+1B
+16
+1A
+19
+1B
+1F
+1D
+1B
+13
+1A
+10
+1A
+13
+1E
+1C
+1A
+13
+1E
+1C
+13
+1B
+1B
+11
+12
+12
+17
+1C
+1B
+18
+1A
+18
+13
+1B
+1A
+1D
+13
+19
+1E
+1A
+1C
+1C
+14
+18
+17
+1C
+28
+2D
+20
+20
+2E
+2B
+22
+28
+23
+2F
+28
+24
+21
+23
+2D
+22
+20
+2A
+2C
+28
+20
+2D
+23
+28
+2F
+22
+28
+2C
+29
+2A
+2A
+2B
+28
+25
+20
+24
+24
+28
+2F
+20
+24
+27
+21
+21
+2A
+2A
+21
+23
+20
+20
+25
+2A
+29
+29
+2C
+29
+20
+2B
+21
+27
+26
+29
+2A
+24
+2B
+26
+27
+28
+24
+25
+22
+2A
+2C
+23
+2A
+2A
+2A
+28
+2B
+23
+2A
+28
+28
+2B
+26
+2A
+28
+20
+2C
+2C
+2A
+29
+28
+28
+2E
+2A
+24
+2E
+24
+21
+2A
+2C
+2C
+2C
+2A
+28
+29
+22
+21
+2E
+2C
+26
+2C
+2E
+28
+26
+20
+24
+23
+2A
+22
+24
+22
+29
+26
+20
+29
+2F
+2F
+23
+2F
+2A
+23
+2E
+2D
+2A
+21
+2C
+28
+2B
+2C
+20
+2A
+22
+20
+2D
+29
+20
+2C
+2C
+20
+2F
+2A
+29
+2C
+28
+2D
+29
+2A
+25
+36
+36
+36
+31
+32
+31
+34
+35
+33
+38
+3B
+35
+33
+3A
+32
+31
+38
+3A
+3C
+3B
+35
+32
+36
+3F
+39
+32
+31
+30
+3B
+3A
+3A
+39
+35
+3E
+38
+30
+32
+31
+36
+30
+39
+34
+30
+3C
+31
+32
+31
+38
+34
+35
+38
+30
+3A
+34
+32
+35
+30
+36
+38
+3E
+32
+3A
+3B
+3E
+32
+3E
+30
+31
+3A
+33
+38
+31
+31
+3D
+37
+30
+31
+39
+38
+30
+30
+38
+31
+32
+38
+30
+33
+30
+3B
+36
+37
+3B
+3B
+30
+3A
+33
+3A
+3F
+3F
+31
+3E
+3C
+30
+36
+32
+36
+3A
+3E
+34
+38
+3E
+3B
+36
+37
+33
+32
+38
+34
+34
+33
+38
+3F
+3D
+3A
+32
+3B
+3A
+3D
+32
+30
+38
+35
+3B
+39
+31
+39
+38
+36
+32
+30
+3B
+38
+32
+38
+30
+3C
+38
+36
+35
+32
+32
+30
+34
+35
+36
+34
+38
+3C
+3A
+34
+08
+07
+02
+04
+05
+03
+06
+04
+05
+00
+08
+01
+00
+00
+08
+00
+03
+0D
+0F
+0E
+0E
+08
+0C
+03
+0B
+02
+02
+02
+03
+04
+07
+00
+04
+04
+07
+04
+00
+04
+04
+0F
+04
+02
+04
+0B
+02
+01
+0A
+0D
+0C
+08
+06
+08
+0C
+0E
+0A
+0B
+02
+01
+08
+0A
+0B
+08
+02
+03
+0D
+03
+02
+0C
+08
+02
+0E
+0B
+06
+02
+0A
+0A
+0A
+03
+05
+0A
+0F
+0A
+0A
+03
+08
+06
+02
+00
+02
+08
+03
+0E
+0B
+03
+0F
+0E
+0E
+04
+04
+03
+07
+03
+04
+09
+08
+07
+00
+0B
+04
+0E
+0A
+0C
+0C
+09
+07
+09
+0E
+09
+09
+0C
+08
+00
+0B
+0E
+0D
+02
+08
+00
+08
+0C
+00
+02
+0C
+0F
+00
+03
+06
+03
+0C
+05
+02
+01
+04
+0F
+05
+00
+0C
+01
+00
+01
+0C
+07
+04
+0C
+08
+00
+05
+0A
+04
+01
+15
+16
+11
+19
+11
+15
+11
+11
+10
+12
+1A
+10
+12
+10
+1D
+11
+18
+19
+10
+1D
+18
+12
+19
+19
+19
+1A
+17
+1B
+1E
+1E
+1A
+1F
+1D
+19
+1D
+12
+18
+15
+14
+15
+14
+14
+11
+10
+11
+10
+13
+15
+18
+10
+12
+1A
+18
+19
+11
+1B
+1A
+1D
+10
+12
+1B
+19
+1E
+12
+12
+18
+13
+1F
+12
+1E
+10
+1A
+18
+18
+10
+14
+13
+16
+19
+16
+16
+10
+16
+14
+1C
+16
+14
+18
+16
+10
+11
+14
+12
+11
+18
+15
+1A
+12
+12
+18
+1A
+1A
+1A
+1B
+1B
+13
+1B
+1B
+18
+13
+12
+1A
+1E
+13
+11
+15
+12
+15
+10
+16
+18
+11
+11
+1E
+12
+1C
+18
+1C
+1D
+12
+1F
+18
+19
+1A
+1A
+16
+1C
+1D
+11
+15
+15
+11
+15
+16
+1C
+11
+14
+18
+14
+1C
+16
+11
+1A
+15
+11
+12
+16
+1E
+13
+17
+2A
+2B
+2D
+21
+2B
+20
+23
+23
+2E
+2E
+22
+24
+22
+22
+27
+24
+23
+29
+28
+2A
+22
+2A
+20
+24
+26
+22
+27
+24
+2E
+2E
+28
+28
+21
+21
+21
+2F
+2A
+20
+23
+25
+2C
+20
+29
+22
+2D
+24
+20
+28
+28
+2C
+2B
+22
+2C
+25
+21
+20
+29
+21
+21
+20
+29
+29
+28
+2F
+2A
+2E
+23
+2D
+2E
+2C
+22
+28
+22
+21
+28
+28
+2B
+22
+29
+2E
+2E
+28
+2C
+23
+21
+20
+23
+23
+29
+21
+24
+2C
+2A
+27
+22
+2E
+24
+27
+21
+26
+27
+26
+22
+29
+23
+28
+23
+29
+25
+25
+20
+21
+22
+2E
+2B
+20
+2B
+2A
+2A
+25
+20
+2A
+2F
+2E
+23
+2C
+28
+28
+23
+2C
+2A
+28
+2A
+28
+20
+2E
+20
+27
+20
+20
--- a/tests/cases/resets/stream.hex
+++ b/tests/cases/resets/stream.hex
@@ -478,3 +478,123 @@
 0 FFC20054FFBC00BA
 0 FF8E00580004FFC6
 1 E32E89EABD76F800
+0 004C000200700012
+0 002E005800200066
+0 FFE80042FFB4004A
+0 FFEA001C0052FFE8
+0 FFBE0020FFCAFF90
+0 FF98FF86FFA0FFDA
+0 FFB8FFBEFFA2001C
+0 FFB8000EFFD8FFCE
+0 002AFF70000AFF24
+0 FF9AFF8CFFAAFFD0
+0 FFD00006FFD60024
+0 FF92FF9CFFE60008
+0 003E007C001EFFD8
+0 FFDEFF80FFFC002A
+0 6FDC8E86F9FE0020
+0 FFF20020FFEAFFFC
+0 004CFFEE0048FFD2
+0 FFA6FFB0FF86FF84
+0 FFE6FF7C0012FF94
+0 FFB4FF7EFF90FFAE
+0 002CFEF60050FF62
+0 FFD00046FFD2FFF4
+0 005C002E00720020
+0 00680052007A00C4
+0 004600500022FFD0
+0 008EFFD4FF8CFFC2
+0 FFD2FFB80030FFCA
+0 00E6FFD8008A0060
+0 001E008C000CFFFA
+0 DDFE3FF810241820
+0 FF64FFEAFF780026
+0 FF9A0010FFC0002A
+0 00020054FFEA0038
+0 FFDAFFF0FFBA0000
+0 0096001400AC005E
+0 FFBC0036FFC4FFA6
+0 009CFFB200640032
+0 001EFF740044FF8E
+0 0016FFC8FF7AFFF8
+0 FF3C0012FF22009C
+0 FFB600700016FFF0
+0 0016FF8C004EFFAC
+0 0034FFAA00360030
+0 004E009C00180076
+0 FB8E1A386D8E4020
+0 FF820044FF700052
+0 FF660034FF46001C
+0 FF9C0046FFB40026
+0 FFA4FFB60092000C
+0 FF680056FFE4FFE6
+0 0046FF74FFDCFF86
+0 008AFFAC009C0002
+0 FFBCFFD200060020
+0 FFA60028FF1C004A
+0 FFC2009C004C008E
+0 000C0036FFDE000C
+0 0010FFB20052FFDC
+0 009A006CFFF8FFE6
+0 FF84FF62FFEA0024
+1 58EEF9509EF2D020
+0 004A001C006C0006
+0 FFFA0030FFA60028
+0 0014000A00460028
+0 FFD40016FF960008
+0 FFBA0050004EFFC0
+0 000EFF54FFA0FFC2
+0 002C004E00B60040
+0 001A006CFFEE0028
+0 FFCCFFC6FFEEFF3C
+0 FFB8FF56FF6EFF58
+0 FFD2FF300020FFFC
+0 0072FFD20060FFB0
+0 00ACFFF000D4FFBC
+0 0050FFC4FFEAFFFE
+0 53E04D548D580060
+0 FFCE0020FFCEFF7C
+0 0050FFAE00980012
+0 005200100018FFDA
+0 FFE4FFDEFFCA0034
+0 FFDE00200050FFA6
+0 0096FF10002EFFD0
+0 00280082FFCA0070
+0 FFD2006CFF82001C
+0 0032003C00FA00A0
+0 0078006E00100002
+0 FFE0FFDEFFECFFF6
+0 FFBEFFBC0030FFAA
+0 00E0FFDA0084FFF2
+0 FFA2FFF4FFB0000A
+0 D2B812B0F4B21860
+0 FF8AFFF0FFE4FFAA
+0 00380002007E0034
+0 0084002200580006
+0 FFEAFFE8004C0002
+0 0022FFB8FFECFFBA
+0 FFBEFFE00050FFCE
+0 0088FF76005CFFBE
+0 004AFF9000980036
+0 00060084FF9A004C
+0 0032008C00EC00CA
+0 00A6008400820000
+0 00A2007C00500046
+0 FFECFFBAFFD2FFCC
+0 FFE6FFF4FFCEFFD8
+0 828A5642A5C44060
+0 0066FFDCFFC2FFFC
+0 FF68001AFF0E0060
+0 FF88001E0028FFF6
+0 0036FFF4FF90FFA2
+0 FF56003C00600016
+0 00A4FF720012FFC0
+0 FFBEFFF4FFCE0028
+0 FFFAFF90FFE8FFB2
+0 FF5EFFACFEFCFF56
+0 FFECFF7E009A001C
+0 00440042001C006A
+0 FFE8FFEEFF9CFFE2
+0 FF88FFBAFF96FFA4
+0 FFCCFFF2000E0008
+1 725C2704254ED060
--- a/tests/cases/stalls/ops.hex
+++ b/tests/cases/stalls/ops.hex
@@ -332,5 +332,5 @@
 03 00001721 00000000 00000000
 01 00000010 00000310 00000000
 04 00000BB8 00000000 00000000
-02 00000004 00000003 00000000
+02 00000004 00000023 00000000
 0F 00000190 00000000 00000000
--- a/tests/cases/switch/expect.txt
+++ b/tests/cases/switch/expect.txt
@@ -2,6 +2,7 @@
 channels 32
 toggles 9
 core_resets 5
+min_same_cycle_clears 1
 frames 9
 words 3360
 runs 5
--- a/tests/cases/switch/ops.hex
+++ b/tests/cases/switch/ops.hex
@@ -250,67 +250,103 @@
 01 000013F0 02411020 00000000
 01 000013F4 00000001 00000000
 01 00000100 00000028 00000000
+01 00000008 00000020 00000000
 08 00000000 00000000 00000000
 01 00000010 00000331 00000000
 03 000000C8 00000000 00000000
 01 00000100 00010028 00000000
+03 0000026C 00000000 00000000
+0B 00000020 00000001 00000258
 03 00000348 00000000 00000000
 01 00000100 00000028 00000000
+03 000004EC 00000000 00000000
+0B 00000020 00000000 00000258
 03 000005C8 00000000 00000000
 01 00000100 00010028 00000000
+03 0000076C 00000000 00000000
+0B 00000020 00000001 00000258
 03 00000848 00000000 00000000
 01 00000100 00000028 00000000
+03 000009EC 00000000 00000000
+0B 00000020 00000000 00000258
 03 00000AC8 00000000 00000000
 01 00000100 00010028 00000000
+03 00000C6C 00000000 00000000
+0B 00000020 00000001 00000258
 03 00000D48 00000000 00000000
 01 00000100 00000028 00000000
+03 00000EEC 00000000 00000000
+0B 00000020 00000000 00000258
 03 00000FC8 00000000 00000000
 01 00000100 00010028 00000000
+03 0000116C 00000000 00000000
+0B 00000020 00000001 00000258
 03 00001248 00000000 00000000
 01 00000100 00000028 00000000
+03 000013EC 00000000 00000000
+0B 00000020 00000000 00000258
 03 000014C8 00000000 00000000
 01 00000100 00010028 00000000
+03 0000166C 00000000 00000000
+0B 00000020 00000001 00000258
 03 0000171F 00000000 00000000
 01 00000010 00000330 00000000
 07 00000D20 00000000 00000000
 02 00000004 00000001 00000000
 05 00000001 0000012C 00000000
 04 00000014 00000000 00000000
+02 00000004 00000011 00000000
+01 00000004 00000010 00000000
 01 00000100 80010028 00000000
 08 00000000 00000000 00000000
 01 00000010 00000331 00000000
 03 00000064 00000000 00000000
+02 00000004 00000021 00000000
+01 00000004 00000020 00000000
 05 00000001 000000FA 0000109A
 04 00000014 00000000 00000000
 03 0000008F 00000000 00000000
 01 00000010 00000330 00000000
 04 00000014 00000000 00000000
+02 00000004 00000011 00000000
+01 00000004 00000010 00000000
 01 00000100 80010028 00000000
 08 00000000 00000000 00000000
 01 00000010 00000331 00000000
 03 00000064 00000000 00000000
+02 00000004 00000021 00000000
+01 00000004 00000020 00000000
 05 00000001 000000FA 000020D0
 04 00000014 00000000 00000000
 03 0000008F 00000000 00000000
 01 00000010 00000330 00000000
 04 00000014 00000000 00000000
+02 00000004 00000011 00000000
+01 00000004 00000010 00000000
 01 00000100 80010028 00000000
 08 00000000 00000000 00000000
 01 00000010 00000331 00000000
 03 00000064 00000000 00000000
+02 00000004 00000021 00000000
+01 00000004 00000020 00000000
 05 00000001 000000FA 00002AF8
 04 00000014 00000000 00000000
 03 0000008F 00000000 00000000
 01 00000010 00000330 00000000
 04 00000014 00000000 00000000
+02 00000004 00000011 00000000
+01 00000004 00000010 00000000
 01 00000100 80010028 00000000
 08 00000000 00000000 00000000
 01 00000010 00000331 00000000
 03 00000064 00000000 00000000
+02 00000004 00000021 00000000
+01 00000004 00000020 00000000
 05 00000001 000000FA 000038A4
 04 00000014 00000000 00000000
 03 0000008F 00000000 00000000
 01 00000010 00000330 00000000
+02 00000004 00000011 00000000
 02 00000100 00000028 00000000
 02 00000104 00000000 00000000
 0F 00000190 00000000 00000000
