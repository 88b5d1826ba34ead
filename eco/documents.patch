# ----------------------------------------------------------------------
# documents.patch
# Release 1.2 bit-error count clear in the documents
# ----------------------------------------------------------------------
diff --git a/doc/interface.rst b/doc/interface.rst
index 95fe4ad..38ec692 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -76,8 +76,15 @@ section 4. The access rules are as follows.
 - A write to ``EVENTS`` or ``DROPS`` clears that register. When a
   clearing write and a counted event fall in the same cycle, the clear
   wins and the event is not counted.
-- Writes to ``ID``, ``STATUS``, ``CYCLES`` and unmapped addresses have
-  no effect. Reads of unmapped addresses return zero.
+- A write to ``STATUS``, whatever its data, clears the bit-error count
+  [31:16] and nothing else. The lock, the PRBS position, a running
+  record, the other registers and the read-back queue are unaffected,
+  and the write returns no beat. A differing UI (a locked UI whose
+  data bit differs from the prediction) presented before the packet is
+  cleared from the count, and one presented after the packet is
+  counted.
+- Writes to ``ID``, ``CYCLES`` and unmapped addresses have no effect.
+  Reads of unmapped addresses return zero.
 
 3 Requests That Meet
 ====================
@@ -112,6 +119,15 @@ Read of ``STATUS`` or ``CYCLES`` while a        The read returns the value befor
 record starts or completes                      order is free.
 Clearing write to ``EVENTS`` or ``DROPS`` and   The clear wins; the event is lost.
 an event in the same cycle
+Differing UI just before a ``STATUS`` write     The write clears the count, that UI included. A read right
+                                                after the write returns [31:16] as zero, and the lock stays
+                                                locked.
+Differing UI just after a ``STATUS`` write      The UI is counted after the clear. A read right after that
+                                                UI returns [31:16] as 1.
+``STATUS`` write with a saturated count         The count clears from 0xFFFF to zero like any other value,
+                                                and counts again from the next differing UI.
+``STATUS`` write while a record runs            The record continues and sends its full set of beats. Only
+                                                the count is cleared.
 ==============================================  =============================================================
 
 3.2 Result Port
diff --git a/doc/specification.rst b/doc/specification.rst
index 091b315..40cd943 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -108,7 +108,7 @@ counter.
 Address  Name             Access  Reset        Fields
 =======  ===============  ======  ===========  ==============================================
 0x00     ``ID``           RO      0x43505245   Block identifier
-0x01     ``STATUS``       RO      see 4.2      Lock state, busy, folding, lanes, bit errors
+0x01     ``STATUS``       RO/RC   see 4.2      Lock state, busy, folding, lanes, bit errors
 0x02     ``LOCK_POLY``    RW      0x00000110   [8:0] victim polynomial; a write restarts the lock
 0x03     ``RECORD``       RW      0x00000000   [7:0] N-1, [9:8] first phase, [13:12] aggressor count
 0x04     ``ISI_WINDOW``   RW      0x00000000   [3:0] pre-cursor taps, [12:8] post-cursor taps
@@ -125,8 +125,9 @@ Address  Name             Access  Reset        Fields
 =======  ===============  ======  ===========  ==============================================
 
 RC registers are read-only, and any write to them clears every field.
-Counters saturate at 0xFFFF, except the completed-record count, which
-wraps.
+In ``STATUS`` only the bit-error count, [31:16], is RC, and the other
+fields ignore a write (section 4.2). Counters saturate at 0xFFFF,
+except the completed-record count, which wraps.
 
 4.2 Field Rules
 ---------------
@@ -134,7 +135,22 @@ wraps.
 The ``STATUS`` fields are as follows: [1:0] lock state (0 seeding,
 1 confirming, 2 locked), [2] busy, [3] folding, [6:4] ``LANES``,
 [31:16] data bits that differed from the prediction since lock
-(saturating, cleared when the lock restarts).
+(saturating, cleared when the lock restarts or ``STATUS`` is written).
+
+A write to ``STATUS`` clears the bit-error count whatever its data,
+and a count saturated at 0xFFFF clears like any other value. Nothing
+else changes. The lock state, the PRBS position, a folding or
+transforming record, the shadow copies, ``EVENTS``, ``DROPS``,
+``CYCLES`` and the read-back queue are unaffected, and the write
+returns no beat.
+
+The clear keeps stream order, as the clear by a ``LOCK_POLY`` write
+does. A differing data bit on a UI presented before the write packet
+is cleared from the count, and one on a UI presented after the packet
+is counted. Both clears are decoded from the packet while it is in the
+west input registers, and load the count at the end of that cycle.
+Neither passes through a further register, because the UI right
+after the packet would then be cleared instead of counted.
 
 Window lengths and post-cursor counts are 5-bit fields whose values
 above 16 are taken as 16. A start lag of 511 is taken as lag 0. The
@@ -183,7 +199,9 @@ advance the lock.
 ---------------------------------------
 
 The lock has three states. Reset, and any write to ``LOCK_POLY``,
-restart it in seeding with s = 0 and both counters at zero.
+restart it in seeding with s = 0 and both counters at zero. A write to
+``STATUS`` clears only the bit-error count and never restarts the lock
+(section 4.2).
 
 - Seeding: each UI shifts its data bit d into s (s = ((s << 1) & 0x1FF)
   | d) and counts the filled bits up to 9. When 9 bits are filled and
@@ -211,8 +229,9 @@ From the UI after the locking UI, each UI has a position p that counts
 modulo 511, and s advances by next(s) on every UI without reference to
 the data. The Hadamard index of position p is the state s\ :sub:`p`
 = next\ :sup:`p`\ (0x001). A data bit that differs from s[0] after the
-step is counted in ``STATUS`` [31:16], and the lock stays locked. Only
-a ``LOCK_POLY`` write or a reset leaves the locked state.
+step is counted in ``STATUS`` [31:16], and the lock stays locked. The
+count is cleared when the lock restarts and by a write to ``STATUS``.
+Only a ``LOCK_POLY`` write or a reset leaves the locked state.
 
 6 Records and Fold
 ==================
@@ -942,3 +961,24 @@ sign-off runs were built from. The outline at freeze is the die of
 x 116.100 um, and is held to it from then on. A later change of the RTL
 needs a reason from a report, a review or a failing test, and is listed
 in the review table with that reason.
+
+16 Revision History
+===================
+
+Release 1.2 makes one functional change. A write to ``STATUS`` clears
+the bit-error count, [31:16], and leaves every other field, register
+and record as it was (sections 4.1, 4.2, 5.2 and 5.3). Up to release
+1.1 only a reset or a ``LOCK_POLY`` write cleared the count.
+
+A host reads the count as the link's bit-error figure over a
+measurement interval. With release 1.1 it could zero the count only by
+restarting the lock. The lock then seeds again and needs 64
+confirmations and up to 510 UIs of alignment before the count runs
+again (section 5.2), and a ``LOCK_POLY`` write presented before the
+last UI of a folding record abandons that record (section 6.6). The
+clear of release 1.2 leaves the lock and every record running.
+
+Release 1.2 is made as a metal-only change on the release 1.1 layout,
+and the logic of the clear is built from its spare cells (section
+13.6). The release 1.2 RTL differs from the RTL frozen in section 15
+only by the clear.
