# ----------------------------------------------------------------------
# bench.patch
# Release 1.2 bit-error count clear in the bench
# ----------------------------------------------------------------------
diff --git a/model/generate_cases.py b/model/generate_cases.py
index 207dad4..dfbea94 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -128,11 +128,12 @@ class Stream:
         assert self.model.lock.position == (self.position - 1) % m.PERIOD, "lock position off"
 
     # Records
-    def record(self, periods, flags=m.HOLD, inserts=None, starts=(), samples=None, last_flags=0):
+    def record(self, periods, flags=m.HOLD, inserts=None, starts=(), samples=None, last_flags=0, flips=()):
         """One record of N x 511 UIs.
 
         inserts maps a UI offset to actions that send words before that
-        UI, and starts lists offsets whose UI carries an ignored start.
+        UI, starts lists offsets whose UI carries an ignored start, and
+        flips those whose data bit differs from the pattern.
         """
         inserts = inserts or {}
         length = periods * m.PERIOD
@@ -141,7 +142,7 @@ class Stream:
                 action()
             word_flags = (flags if index == 0 else 0) | (last_flags if index == length - 1 else 0)
             self.ui(start=index == 0 or index in starts, flags=word_flags,
-                    samples=None if samples is None else samples(index))
+                    samples=None if samples is None else samples(index), flip=index in flips)
             if index == 0:
                 assert self.model.folding is not None, "record start not accepted"
                 assert self.model.folding.fields.periods == periods, "record length differs from RECORD"
@@ -231,7 +232,25 @@ def case_n256(stream):
     stream.write(m.RECORD, record_value(256, 3, 0))
     stream.write(m.ISI_WINDOW, window_value(3, 8))
     stream.uis(16)
-    stream.record(256, last_flags=m.IDLE_AFTER)
+
+    # Bit errors in the fold, enough to saturate the count, and STATUS
+    # clears from 0xFFFF and between differing UIs
+    def clear(count=1):
+        return [lambda: stream.write(m.STATUS, 0xFFFFFFFF)] * count
+
+    read = [lambda: stream.read(m.STATUS)]
+    inserts = {
+        68000:  read,
+        68100:  clear() + read,
+        80001:  clear(),
+        80100:  read,
+        90000:  clear(2),
+        90100:  read,
+        100000: clear() + read,
+    }
+    flips = set(range(1000, 70000)) | {80000, 80001, 89999, 90000, 90001, 95000}
+    stream.record(256, last_flags=m.IDLE_AFTER, inserts=inserts, flips=flips)
+    assert stream.model.lock.errors == 0
 
 
 def case_extremes(stream):
@@ -300,11 +319,53 @@ def case_lock(stream):
     stream.read(m.STATUS)
     stream.idle = False
 
-    # Non-default polynomial after reset
+    # Non-default polynomial after reset, with STATUS writes while
+    # seeding and confirming. The pattern is placed so that the lock
+    # takes the fewest UIs, and a disturbed seed or confirmation would
+    # delay it by a whole period.
     stream.write(m.LOCK_POLY, OTHER)
     stream.set_pattern(OTHER)
     stream.read(m.LOCK_POLY)
+    shortest = 9 + m.MATCH_TARGET - 1
+    stream.position = m.PERIOD - shortest
+    assert stream.locking_offset() == shortest
+    first = stream.position
+    stream.uis(4)
+    assert stream.model.lock.mode == m.SEEDING
+    stream.write(m.STATUS, 0xFFFFFFFF)
+    stream.uis(36)
+    assert stream.model.lock.mode == m.CONFIRMING
+    stream.write(m.STATUS, 0)
+    stream.write(m.STATUS, 0x00010000)
     stream.until_locked()
+    assert stream.position - first == shortest + 1 + 24
+    stream.read(m.STATUS)
+
+    # Count cleared while locked, with differing UIs on either side
+    # of the writes and a read right after a write
+    for _ in range(5):
+        stream.ui(flip=True)
+        stream.uis(3)
+    stream.uis(20)
+    stream.read(m.STATUS)
+    stream.write(m.STATUS, 0x5A5A5A5A)
+    stream.read(m.STATUS)
+    stream.uis(4)
+    stream.ui(flip=True)
+    stream.write(m.STATUS, 0)
+    stream.ui(flip=True)
+    stream.uis(3)
+    stream.ui(flip=True)
+    stream.write(m.STATUS, 0xFFFFFFFF)
+    stream.write(m.STATUS, 0x0000FFFF)
+    stream.ui(flip=True)
+    stream.write(m.STATUS, 1)
+    stream.ui(flip=True)
+    stream.ui(flip=True)
+    stream.uis(20)
+    stream.read(m.STATUS)
+    assert stream.model.lock.errors == 2
+
     stream.write(m.RECORD, record_value(2, 0, 1))
     stream.write(m.ISI_WINDOW, window_value(2, 5))
     stream.write(m.VICTIM_SPAN, window_value(2, 8))
@@ -335,9 +396,20 @@ def case_lock(stream):
     switch(OTHER)
     stream.until_locked()
 
-    # Start while folding is ignored
-    stream.record(2, inserts={300: [lambda: stream.read(m.STATUS)]}, starts=(600,))
-    stream.uis(40)
+    # Start while folding is ignored. STATUS writes in the fold, one
+    # before the last UI, and in the transform leave the record and
+    # EVENTS alone.
+    inserts = {
+        150:  [lambda: stream.write(m.STATUS, 0)],
+        300:  [lambda: stream.read(m.STATUS)],
+        1021: [lambda: stream.write(m.STATUS, 0)],
+    }
+    stream.record(2, inserts=inserts, starts=(600,), flips=(100, 120, 200, 210, 500, 1020, 1021))
+    stream.uis(5)
+    stream.ui(flip=True)
+    stream.write(m.STATUS, 0)
+    stream.ui(flip=True)
+    stream.uis(33)
     stream.read(m.EVENTS, m.HOLD)
     stream.read(m.STATUS)
     stream.read(m.CYCLES, m.IDLE_AFTER)
diff --git a/tb/cumbia_pre_tb.sv b/tb/cumbia_pre_tb.sv
index 3b8c6c6..74945a7 100644
--- a/tb/cumbia_pre_tb.sv
+++ b/tb/cumbia_pre_tb.sv
@@ -104,6 +104,7 @@ module cumbia_pre_tb;
   // Run options
   // ----------------------------------------------------------------------
 
+  string  case_folder;
   string  case_name;
   string  ready_name;
   string  reset_name;
@@ -770,7 +771,7 @@ module cumbia_pre_tb;
 
     file_names = '{"stimulus.hex", "expected.hex", "readback.hex"};
 
-    folder = {"tests/cases/", case_name, "/"};
+    folder = {case_folder, case_name, "/"};
     foreach (file_names[index]) begin
       handle = $fopen({folder, file_names[index]}, "r");
       if (handle == 0) begin
@@ -831,6 +832,7 @@ module cumbia_pre_tb;
     int          markers;
 
     // Options
+    case_folder = "tests/cases/";
     case_name = "workload";
     ready_name = "high";
     reset_name = "cycle";
@@ -841,6 +843,10 @@ module cumbia_pre_tb;
     inject_period = 0;
     max_cycles = 2000000;
     error_limit = 10;
+    void'($value$plusargs("cases=%s", case_folder));
+    if (case_folder.len() > 0 && case_folder.getc(case_folder.len() - 1) != "/") begin
+      case_folder = {case_folder, "/"};
+    end
     void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("gaps=%d", gap_percent));
diff --git a/tb/run_local.py b/tb/run_local.py
index 434da54..31ece95 100644
--- a/tb/run_local.py
+++ b/tb/run_local.py
@@ -6,22 +6,27 @@
 import json
 import subprocess
 import sys
+import time
 
 simulator = sys.argv[1]
-design = json.load(open("design.json"))
+design = json.load(open(sys.argv[2] if len(sys.argv) > 2 else "design.json"))
 period = design["clocks"][0]["period_ns"]
 
 failed = 0
+total = 0.0
 for plusargs in design["bench"]["plusargs"]:
+    begin = time.monotonic()
     result = subprocess.run([simulator, *plusargs.split(), f"+period_ns={period}"], capture_output=True, text=True)
+    seconds = time.monotonic() - begin
+    total += seconds
     lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
     last = lines[-1] if lines else "(no output)"
     passed = result.returncode == 0 and last == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
     failed += not passed
     figures = " ".join(line.split(None, 1)[1] for line in lines if line.startswith("FIGURE"))
-    print(f"{'PASS' if passed else 'FAIL'}  {plusargs:<80} {figures}")
+    print(f"{'PASS' if passed else 'FAIL'}  {seconds:5.1f} s  {plusargs:<80} {figures}")
     if not passed:
         print("\n".join(lines[-10:]))
 
-print(f"{len(design['bench']['plusargs']) - failed} of {len(design['bench']['plusargs'])} runs passed")
+print(f"{len(design['bench']['plusargs']) - failed} of {len(design['bench']['plusargs'])} runs passed in {total:.1f} s")
 sys.exit(1 if failed else 0)
diff --git a/tb/README.rst b/tb/README.rst
index f5c0c49..8215fba 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -73,7 +73,8 @@ sign-off tool.
 =======================  ===================================================================
 Plusarg                  Effect
 =======================  ===================================================================
-``+case=NAME``           Case folder under ``tests/cases``
+``+cases=DIR``           Folder that holds the case folders, default ``tests/cases/``
+``+case=NAME``           Case folder under the ``+cases`` folder
 ``+seed=N``              Seed of the bench's own random sequence
 ``+gaps=P``              Before each word, 1 to 3 gap cycles with probability P %
 ``+gap_pairs``           One gap cycle after every second UI, which falls between the two
@@ -108,10 +109,14 @@ Run  Plusargs
 2    ``+case=stalls +seed=1 +gaps=30 +ready=random``                                          Random gaps and stalls, DR-14
 3    ``+case=stalls +seed=2 +gaps=60 +ready=random +ready_low=50 +ready_burst=8 +inject=23``  Second seed, long stalls with reads in
                                                                                               flight
-4    ``+case=n256 +ready=sweep``                                                              N = 256, stalls in the readout, DR-7
+4    ``+case=n256 +ready=sweep``                                                              N = 256, stalls in the readout, DR-7,
+                                                                                              ``STATUS`` clear from 0xFFFF and between
+                                                                                              differing UIs without gaps
 5    ``+case=extremes +gap_pairs +ready=sweep +inject=37``                                    DR-9, DR-1 (fold word split by a gap)
 6    ``+case=crosstalk +ready=sweep +inject=13``                                              DR-3, DR-1 (freeze at every stage slot)
-7    ``+case=lock +seed=4 +gaps=20 +ready=random``                                            DR-5, abandoned record, ignored starts
+7    ``+case=lock +seed=4 +gaps=20 +ready=random``                                            DR-5, abandoned record, ignored starts,
+                                                                                              ``STATUS`` clear in every lock state, in a
+                                                                                              fold and in a transform
 8    ``+case=reads +overflow``                                                                DR-11, register map, read-back overflow,
                                                                                               completed-record count up to 128
 9    ``+case=reset +reset=quiet``                                                             DR-4, reset in a fold and in a readout
@@ -123,6 +128,11 @@ Run  Plusargs
                                                                                               ``res_valid``
 ===  =======================================================================================  ============================================
 
+The release 1.2 runs are the same, each with ``+cases`` set to the
+cases generated in the patched copy of the design. The ``n256``,
+``lock`` and ``reads`` runs fail on the release 1.1 RTL, which does
+not clear the bit-error count on a ``STATUS`` write.
+
 5 Local Runs
 ============
 
@@ -144,6 +154,11 @@ that term:
        tb/models/icg_cell_model.v build/bench/fakeram_256x64.v tb/cumbia_pre_tb.sv
    build/bench/obj/sim +case=stalls +seed=1 +gaps=30 +ready=random +period_ns=0.8888
 
+``python3 tb/run_local.py SIM [DESIGN]`` runs every run of a design
+description (default ``design.json``) with the simulator ``SIM`` and
+prints each result with its run time. ``make bench`` and
+``make eco-bench`` build the bench and call it.
+
 The sign-off check of the runs is
 ``signoff run signoff/cumbia_pre.toml --only design,bench``.
 
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index e306d7e..cbe4b24 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -12,17 +12,19 @@ Testbench Cases
 
 Every case folder holds ``stimulus.hex``, ``expected.hex`` and
 ``readback.hex``, written by ``python3 model/generate_cases.py`` from
-the bit-exact model and never edited by hand. Each file starts with one
-comment line, then the entry count in hex at the width of an entry,
-then one entry a line. A stimulus entry is the 44-bit acquisition word
-in bits 43:0 with the bench markers above it. An expected entry holds a
-96-bit result beat in bits 95:0, and a read-back entry holds bits 39:0
-of a read-back beat. Both carry their reset segment, the count of reset
-markers before the words that produced them, in their top four bits.
-Read-back beats are not in ``expected.hex``. At a reset marker the
-beats of the ending segment that were not yet received are no longer
-expected, those received must be a prefix of the segment, and none may
-arrive afterwards. The bench compares only bits 31:16 of a ``CYCLES``
+the bit-exact model and never edited by hand. With ``--out DIR`` the
+folders are written under ``DIR``, and the bench reads them with
+``+cases=DIR``. Each file starts with one comment line, then the entry
+count in hex at the width of an entry, then one entry a line. A
+stimulus entry is the 44-bit acquisition word in bits 43:0 with the
+bench markers above it. An expected entry holds a 96-bit result beat in
+bits 95:0, and a read-back entry holds bits 39:0 of a read-back beat.
+Both carry their reset segment, the count of reset markers before the
+words that produced them, in their top four bits. Read-back beats are
+not in ``expected.hex``. At a reset marker the beats of the ending
+segment that were not yet received are no longer expected, those
+received must be a prefix of the segment, and none may arrive
+afterwards. The bench compares only bits 31:16 of a ``CYCLES``
 read-back, whose bits 15:0 are written as zero, and reports bits 15:0
 as the ``transform_cycles`` figure.
 
@@ -44,7 +46,10 @@ Random ``acq_valid`` gaps between entries never change the expected
 values. Every accepted record start carries the hold marker, and every
 read of ``STATUS``, ``EVENTS`` or ``CYCLES`` is placed at least 16
 words after the last change of that register from the UI stream and
-never while a record may still be transforming.
+never while a record may still be transforming. A ``STATUS`` write
+clears the bit-error count in stream order, so a ``STATUS`` read in the
+next packet returns zero when no UI of the 16 words before it changed
+the register.
 
 2 Cases
 =======
@@ -60,22 +65,30 @@ workload     6,453    1,545   1           Lock, N = 4, three planted aggressors,
 stalls       4,440    1,030   16          N = 2, one aggressor, two records, reads every 250 words
                                           during the folds and transforms, ``RECORD`` written in a
                                           fold and read back
-n256         130,956  515     0           N = 256, one record, no aggressor, idle after the last UI
+n256         130,966  515     5           N = 256, one record, no aggressor, idle after the last UI,
+                                          69,000 differing UIs in the fold that saturate the bit-error
+                                          count, ``STATUS`` cleared from 0xFFFF, between differing UIs
+                                          and twice back to back, with a read right after two of them
 extremes     5,812    1,545   0           Every sample -512, every sample +511, and -512 and +511 in
                                           alternate UIs, three aggressors, widest window and span,
                                           cursor ties, saturated aggressor taps
 crosstalk    8,422    2,060   0           No aggressor with a 64 LSB postcursor outside the ISI window,
                                           with span (crosstalk 450) and without (12,622,314), one
                                           planted aggressor with three and with one transform
-lock         4,364    1,545   6           Idle link with a start before lock, non-default
+lock         4,462    1,545   10          Idle link with a start before lock, non-default
                                           ``LOCK_POLY`` after reset, record abandoned by a write in
                                           its fold, start on the locking UI, write during a transform,
-                                          start while folding, ``EVENTS`` at the end
+                                          start while folding, ``EVENTS`` at the end, and ``STATUS``
+                                          writes while seeding and confirming (a lock disturbed by them
+                                          would be a period late), while locked between differing UIs
+                                          and back to back, in a fold up to the packet before its last
+                                          UI and in a transform
 reads        72,394   65,920  89          Reset values and masked writes of every register, unmapped
                                           addresses, field values above 16, bit errors in ``STATUS``,
                                           four bursts of five reads across the main readout, counter
-                                          clears, then 127 records of N = 1 without aggressors and
-                                          ``CYCLES`` read when the completed-record count is 128
+                                          clears and the ``STATUS`` clear, then 127 records of N = 1
+                                          without aggressors and ``CYCLES`` read when the
+                                          completed-record count is 128
 reset        9,404    1,030   6           Reset in a fold and in a readout, first word after reset a
                                           UI and then a configuration write read back at once, lock
                                           restarted in each segment, full record in the last segment
