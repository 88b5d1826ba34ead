# ----------------------------------------------------------------------
# model.patch
# Release 1.2 bit-error count clear in the model
# ----------------------------------------------------------------------
diff --git a/model/cumbia_pre_model.py b/model/cumbia_pre_model.py
index eda87d8..c168e23 100644
--- a/model/cumbia_pre_model.py
+++ b/model/cumbia_pre_model.py
@@ -179,7 +179,8 @@ class PatternLock:
     step(bit) takes one UI. After it, mode is SEEDING, CONFIRMING or
     LOCKED, and position is the PRBS position of that UI while locked
     (0 on the locking UI). errors counts data bits that differed from
-    the prediction since lock, saturating at 0xFFFF.
+    the prediction since lock or the last STATUS write, saturating at
+    0xFFFF.
     """
 
     def __init__(self, poly=DEFAULT_POLY):
@@ -682,6 +683,11 @@ class CumbiaPre:
 
         if address in WRITE_MASKS:
             self.registers[address] = data & WRITE_MASKS[address]
+        if address == STATUS:
+            # The clear falls between the UIs on either side of the
+            # packet, so a read right after it is exact and no change
+            # is marked.
+            self.lock.errors = 0
         if address == LOCK_POLY:
             self.lock.restart(data & 0x1FF)
             self.changed[STATUS] = self.index
diff --git a/model/test_model.py b/model/test_model.py
index 47a5829..cbe17ae 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -40,6 +40,41 @@ def fold_lanes(lane_samples, start, periods):
     return [m.fold(samples, start, periods) for samples in lane_samples]
 
 
+def is_status_write(word):
+    return bool(word >> 43 & 1 and word >> 40 & 1) and (word >> 32 & 0xFF) == m.STATUS
+
+
+class Link:
+    """Words of one PRBS pattern, fed to a model as they are made."""
+
+    def __init__(self, model, rng, poly=VICTIM, position=0):
+        self.model = model
+        self.rng = rng
+        self.bits = m.data_bits(poly)
+        self.position = position
+
+    def ui(self, flip=False, start=False, idle=False, flags=0):
+        bit = 0 if idle else int(self.bits[self.position % m.PERIOD]) ^ int(flip)
+        samples = self.rng.integers(-512, 512, 4)
+        self.model.feed(flags | m.sample_word(samples, bit, int(start)))
+        self.position += 1
+
+    def uis(self, count, flip=False):
+        for _ in range(count):
+            self.ui(flip=flip)
+
+    def until_locked(self):
+        while self.model.lock.mode != m.LOCKED:
+            self.ui()
+
+    def write(self, address, value=0):
+        self.model.feed(m.config_word(address, value))
+
+    def read(self, address):
+        self.model.feed(m.config_word(address, write=False))
+        return self.model.readbacks[-1][1] & 0xFFFFFFFF
+
+
 class ModelTest(unittest.TestCase):
 
     def verify(self, check, good, broken):
@@ -358,6 +393,161 @@ class ModelTest(unittest.TestCase):
             with self.assertRaises(AssertionError):
                 check(Unaligned)
 
+    # ------------------------------------------------------------------
+    # Bit-error count clear
+    # ------------------------------------------------------------------
+
+    def test_status_clear(self):
+        """A STATUS write clears STATUS [31:16] in stream order.
+
+        Errors counted while locked clear, a differing bit on the UI
+        before the write is cleared and one on the UI after it is
+        counted, a read in the next packet returns zero, and a count
+        saturated at 0xFFFF clears like any other. Broken copy: the
+        release 1.1 model, in which the write has no effect.
+        """
+        class Release11(m.CumbiaPre):
+            def _packet(self, word):
+                errors = self.lock.errors
+                super()._packet(word)
+                if is_status_write(word):
+                    self.lock.errors = errors
+
+        def check(model_class):
+            link = Link(model_class(), np.random.default_rng(17))
+            link.until_locked()
+            link.uis(20)
+            for _ in range(5):
+                link.ui(flip=True)
+                link.uis(3)
+            link.uis(20)
+            assert link.read(m.STATUS) >> 16 == 5, "errors before the clear"
+
+            link.write(m.STATUS, 0x5A5A5A5A)
+            assert link.read(m.STATUS) >> 16 == 0, "read right after the clear"
+
+            link.ui(flip=True)
+            link.write(m.STATUS, 0)
+            link.ui(flip=True)
+            link.uis(20)
+            value = link.read(m.STATUS)
+            assert value >> 16 == 1, "UIs on either side of the write"
+            assert value & 0xFFFF == m.LOCKED | m.LANES << 4, "other STATUS fields"
+
+            link.uis(m.COUNT_MAX + 100, flip=True)
+            link.uis(20)
+            assert link.read(m.STATUS) >> 16 == m.COUNT_MAX, "count not saturated"
+            link.write(m.STATUS, 0xFFFFFFFF)
+            assert link.read(m.STATUS) >> 16 == 0, "saturated count not cleared"
+            link.ui(flip=True)
+            link.uis(20)
+            assert link.read(m.STATUS) >> 16 == 1, "count after the saturated clear"
+
+        self.verify(check, m.CumbiaPre, Release11)
+
+    def test_status_clear_keeps_state(self):
+        """A STATUS write changes nothing but STATUS [31:16].
+
+        One stream is fed to two models, and STATUS writes only to the
+        second: while seeding and confirming, back to back, while locked
+        with errors, during a folding record up to the packet before its
+        last UI, and during the transform. After every word the lock
+        (state, fill, matches, position), the registers, EVENTS, DROPS,
+        CYCLES, the folding record, the beats and the read-backs, with
+        STATUS [31:16] masked, must agree. Broken copies: a write taken
+        as a lock restart, and a write that also clears EVENTS as a
+        write to an RC register does.
+        """
+        class Restart(m.CumbiaPre):
+            def _packet(self, word):
+                super()._packet(word)
+                if is_status_write(word):
+                    self.lock.restart()
+
+        class ClearsEvents(m.CumbiaPre):
+            def _packet(self, word):
+                super()._packet(word)
+                if is_status_write(word):
+                    self.ignored = 0
+                    self.abandoned = 0
+
+        def snapshot(model):
+            lock, folding = model.lock, model.folding
+            readbacks = [beat & ~(0xFFFF << 16) if (beat >> 32 & 0xFF) == m.STATUS else beat
+                         for _, beat in model.readbacks]
+            return dict(
+                lock=(lock.mode, lock.state, lock.filled, lock.matches, lock.position, lock.poly),
+                registers=dict(model.registers),
+                counters={address: model.read(address) for address in (m.EVENTS, m.DROPS, m.CYCLES)},
+                status=model.status() & 0xFFFF,
+                pending=model.pending,
+                folding=None if folding is None else (folding.fields, folding.start_position, len(folding.samples)),
+                beats=len(model.beats),
+                readbacks=readbacks,
+            )
+
+        def check(model_class):
+            reference = Link(m.CumbiaPre(), np.random.default_rng(18), position=200)
+            cleared = Link(model_class(), np.random.default_rng(18), position=200)
+            clears = 0
+
+            def step(action, *arguments, **options):
+                getattr(reference, action)(*arguments, **options)
+                getattr(cleared, action)(*arguments, **options)
+                assert snapshot(cleared.model) == snapshot(reference.model), f"state differs after {action}"
+
+            def clear(*values):
+                nonlocal clears
+                for value in values:
+                    cleared.write(m.STATUS, value)
+                    clears += 1
+                assert snapshot(cleared.model) == snapshot(reference.model), "state differs after the clear"
+
+            # Idle link with an ignored start, then seeding and confirming
+            for index in range(30):
+                step("ui", idle=True, start=index == 10)
+            clear(0)
+            step("write", m.LOCK_POLY, VICTIM)
+            step("uis", 4)
+            assert reference.model.lock.mode == m.SEEDING
+            clear(0xFFFFFFFF)
+            step("uis", 30)
+            assert reference.model.lock.mode == m.CONFIRMING
+            clear(1, 2)
+            while reference.model.lock.mode != m.LOCKED:
+                step("ui")
+
+            # Locked with errors, then a record of N = 1 with clears in its fold
+            for _ in range(6):
+                step("ui", flip=True)
+                clear(0)
+                step("ui", flip=True)
+            step("uis", 20)
+            for address in (m.STATUS, m.EVENTS, m.DROPS, m.CYCLES, m.ID):
+                step("read", address)
+            step("ui", start=True, flags=m.HOLD)
+            for index in range(1, m.PERIOD):
+                if index in (100, 300, m.PERIOD - 1):
+                    clear(index, index)
+                step("ui", flip=index % 50 == 0)
+                if index == 220:
+                    step("read", m.STATUS)
+            assert reference.model.pending and cleared.model.beats == reference.model.beats
+
+            # Transform, then the next record
+            step("uis", 30)
+            clear(0)
+            step("read", m.EVENTS)
+            step("ui", start=True, flags=m.HOLD)
+            step("read", m.CYCLES)
+            assert clears == 17
+            assert reference.model.ignored == 1 and reference.model.completed == 1
+
+        self.verify(check, m.CumbiaPre, Restart)
+        if not BROKEN:
+            with self.assertRaises(AssertionError):
+                check(ClearsEvents)
+
     # ------------------------------------------------------------------
     # Extremes
     # ------------------------------------------------------------------
