# ----------------------------------------------------------------------------
# kva_a1_interface.patch  Interface Specification of revision A1
# ----------------------------------------------------------------------------
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -156,9 +156,12 @@
 
 Append adds ``tokens`` (1 to 8,192) tokens to ``sequence``. The new tokens
 first fill the sequence's partial last block, and then take one new page for
-each further block. Appending to a sequence of length 0 creates it, and this
-is counted as a new-sequence allocation. The command is refused with RANGE
-when ``tokens`` is 0 or the new length would exceed 8,192.
+each further block. Appending to a sequence of length 0 creates it. A page
+counts as a new-sequence allocation when the append, or its retry, started
+with the sequence at length 0. While ``STATUS.low`` is set, new-sequence
+allocations are refused, as described in `Pool exhaustion and parked
+commands`_. The command is refused with RANGE when ``tokens`` is 0 or the new
+length would exceed 8,192.
 
 When the partial last block's page is shared with another sequence (after a
 fork), the append first copies it. The block takes a free page Q, sends the
@@ -181,6 +184,13 @@
 the parent's length, and with STATE when the child's length is not 0 or the
 child is the parent.
 
+A page's count holds at most 256 references. A fork increment that would take
+it past 256 keeps it at 256 and sets ``STATUS.saturated``. Through the ports a
+page holds at most 128 references, one for each sequence, so the limit is
+reached only by a corrupted count. A saturated count is lower than the page's
+references, so the page can return to the pool while a sequence still maps
+it.
+
 Release
 -------
 
@@ -194,10 +204,25 @@
 
 An append that needs a page when none is free stops where it is. The blocks
 it has added stay, its remaining tokens are parked with its sequence, and the
-command leaves the queue. ``STATUS.exhausted`` is set. The parked command is
-taken up again when a page is free and no queued command can run, and it
-completes normally when it finishes. A retry may start on a page that an
-earlier retry then takes. It then parks again at once and counts a refusal.
+command leaves the queue. ``STATUS.exhausted`` is set and ``REFUSALS`` counts
+the park. The parked command is taken up again when a page is free and no
+queued command can run, and it completes normally when it finishes. A retry
+may start on a page that an earlier retry then takes. It then parks again at
+once and counts a refusal.
+
+While ``STATUS.low`` is set, an append that found its sequence at length 0
+when it started is refused every page in the same way, and parks. Appends to
+running sequences, their copy-on-write and forks go on. An append that starts
+above the threshold takes pages until the free count falls below
+``LOW_THRESHOLD`` and then parks with the blocks it has added. Its sequence is
+then running, so its retry goes on whether the flag is set or not. A retried
+append whose sequence is still empty parks again while the flag is set, which
+sets ``STATUS.exhausted`` and counts in ``REFUSALS`` each time. Since a retry
+is made whenever a page is free and no queued command can run, ``REFUSALS``
+keeps rising while such an append waits. Once the flag clears, after releases
+or a write to ``LOW_THRESHOLD``, the next retry takes its pages and the append
+completes normally.
+
 While a command of a sequence is parked:
 
 * a command naming that sequence, as sequence, parent or child, completes at
@@ -253,8 +278,9 @@
                                                 readies rise at the core_clk edge after it;
                                                 bit 1 low: free pages below LOW_THRESHOLD;
                                                 bit 2 exhausted: a command was parked, sticky,
-                                                write 1 to clear; bit 3 reserved for the count
-                                                saturation flag of revision A1, reads 0
+                                                write 1 to clear; bit 3 saturated: a fork
+                                                increment was held at 256 references, sticky,
+                                                write 1 to clear
 0x008    LOW_THRESHOLD     RW      64           bits 11:0, free-page level of the low flag
 0x00C    FREE_COUNT        RO      2048         bits 11:0, free pages
 0x010    COUNTER_CLEAR     WO      0            write 1 to bit 0 to clear every counter, reads 0
@@ -266,12 +292,13 @@
 0x030    PAGE_ALLOCATIONS  RO      0            Pages taken from the pool
 0x034    PAGE_RELEASES     RO      0            Pages returned to the pool
 0x038    COPIES            RO      0            Copy commands sent
-0x03C    REFUSALS          RO      0            Parks for want of a page, each retry
-                                                that parks again counted anew
+0x03C    REFUSALS          RO      0            Parks for want of a page or for the low
+                                                flag, each retry that parks again counted
+                                                anew
 0x040    COMMANDS          RO      0            Completions sent
 =======  ================  ======  ===========  ====================================================
 
-STATUS bits 1 and 2 and the counters belong to the core domain. They read as
+STATUS bits 1 to 3 and the counters belong to the core domain. They read as
 their reset values while the core is in reset, and a configuration reset
 alone does not clear them.
 
@@ -350,6 +377,9 @@
                                           address handshake and the read data
 AXI read and write of one register in     The read returns the old value
 the same cycle
+Write of 1 to ``STATUS`` bit 2 or 3 and   The park or the overflow wins, and the
+a park or a count overflow in the same    bit stays 1
+core_clk cycle
 Write to LOW_THRESHOLD while the pool     The low flag follows the new threshold on the next
 changes                                   core_clk edge after the write
 ========================================  ======================================================
@@ -368,11 +398,18 @@
 Revision A1
 ===========
 
-Revision A1 keeps every port, field and register above and changes two
-behaviours. While ``STATUS.low`` is set, appends to sequences of length 0
-park instead of taking a page, and appends and copies of running sequences go
-on. A fork increment that would take a page past 256 references keeps it at
-256 and sets ``STATUS`` bit 3, which is sticky and cleared by writing 1. A
-page holds at most 128 references in normal use, one for each sequence, so
-the count cannot overflow through the ports in either revision. In revision
-A0 a count that had been corrupted past 256 references would wrap.
+This document describes revision A1. Revision A1 keeps every port, field and
+register of revision A0, and its throughput and latency. It differs from A0
+in the points given in the following table.
+
+========================================  ==================================  ======================================
+Item                                      Revision A0                         Revision A1
+========================================  ==================================  ======================================
+Append to a sequence of length 0 while    Takes pages while any page is free  Refused every page, parks and is
+``STATUS.low`` is set                                                         retried
+``REFUSALS``                              Parks for want of a page            Also parks and retries for the low
+                                                                              flag
+Fork increment past 256 references        Count wraps to 1 reference          Count held at 256, ``STATUS`` bit 3
+                                                                              set
+``STATUS`` bit 3                          Reserved, reads 0                   Saturated, sticky, write 1 to clear
+========================================  ==================================  ======================================
