# ----------------------------------------------------------------------------
# kva_a1_bench.patch  Revision A1 reference model and directed tests
# ----------------------------------------------------------------------------
diff -ruN a/model/kva_ref_pkg.sv b/model/kva_ref_pkg.sv
--- a/model/kva_ref_pkg.sv
+++ b/model/kva_ref_pkg.sv
@@ -13,6 +13,7 @@
   localparam int     MAX_TOKENS      = 8192;
   localparam longint NEVER           = 64'h7fff_ffff_ffff_ffff;
   localparam int     LEVEL_SLACK     = 8;
+  localparam int     LOW_RESET       = 64;
 
   localparam int OP_APPEND  = 1;
   localparam int OP_FORK    = 2;
@@ -173,6 +174,7 @@
     kva_ref_page    owner[PAGES];
     int             live_pages;
     int             page_serial;
+    int             low_threshold = LOW_RESET;
 
     // Commands
     kva_ref_command inflight[$];
@@ -189,6 +191,11 @@
     longint         refusals;
     longint         completions;
 
+    // A new-sequence append parked by the low flag is retried whenever a page
+    // is free, and each retry counts a refusal. REFUSALS is then only bounded
+    // below until no such append is left.
+    bit             refusals_open;
+
     function new();
       reset();
     endfunction
@@ -217,6 +224,7 @@
       copies             = 0;
       refusals           = 0;
       completions        = 0;
+      refusals_open      = stalled_count() != 0;
     endfunction
 
     function int free_count();
@@ -231,6 +239,24 @@
       return parked_list.size();
     endfunction
 
+    function bit low();
+      return free_count() < low_threshold;
+    endfunction
+
+    // Parked appends that a retry would park again for the low flag
+    function int stalled_count();
+      int count = 0;
+      if (free_count() == 0 || !low()) return 0;
+      foreach (parked_list[index]) if (length[parked_list[index].sequence_id] == 0) count++;
+      return count;
+    endfunction
+
+    // The configuration domain keeps the threshold through a core reset
+    function void set_threshold(int value, longint cycle);
+      low_threshold = value;
+      resume_parked(cycle);
+    endfunction
+
     // ------------------------------------------------------------------------
     // Pages
     // ------------------------------------------------------------------------
@@ -382,7 +408,10 @@
     endfunction
 
     // Continues an append: copy-on-write first, then one page per new block.
-    // Stops and parks when the pool is empty.
+    // Stops and parks when the pool is empty, or when the low flag refuses a
+    // page to a sequence that was empty as the append entered the engine. A
+    // sequence that has blocks by then is running on its retry, which is
+    // taken at once.
     function void grow(kva_ref_command command, longint cycle);
       int sequence_id = command.sequence_id;
       if (command.cow_needed && !command.cow_done) begin
@@ -406,6 +435,15 @@
           park(command);
           return;
         end
+        if (command.new_sequence && low()) begin
+          if (block == 0) begin
+            refusals_open = 1;
+            park(command);
+            return;
+          end
+          refusals++;
+          command.new_sequence = 0;
+        end
         void'(set_entry(sequence_id, block, take_page(command), cycle, command));
       end
       length[sequence_id] = command.target_length;
@@ -426,6 +464,10 @@
       foreach (waiting[index]) begin
         kva_ref_command command = waiting[index];
         if (free_count() == 0) break;
+        if (length[command.sequence_id] == 0 && low()) begin
+          refusals_open = 1;
+          continue;
+        end
         unpark(command);
         // A resumed append enters the grow engine again, and its pages count
         // as new-sequence pages only when the sequence is still empty.
@@ -603,6 +645,7 @@
       command.copy_version.from_cycle = cycle + 1;
       copies++;
       drop_reference(command.copy_source, command);
+      resume_parked(cycle);
       return 1;
     endfunction
 
diff -ruN a/tb/kva_tb.sv b/tb/kva_tb.sv
--- a/tb/kva_tb.sv
+++ b/tb/kva_tb.sv
@@ -609,6 +609,14 @@
     wait_cycles(4);
   endtask
 
+  task automatic wait_commands(int limit);
+    int waited = 0;
+    while (command_queue.size() != 0 || command_holding || !model.quiet()) begin
+      @(posedge core_clk);
+      if (++waited > limit) fail($sformatf("commands not drained within %0d cycles", limit));
+    end
+  endtask
+
   function automatic void set_lanes(int mode);
     for (int lane = 0; lane < LANE_COUNT; lane++) lane_mode[lane] = mode;
   endfunction
@@ -815,7 +823,14 @@
   task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, input int mode,
                            output bit [1:0] response, output bit aborted);
     bit [31:0] unused;
+    bit [11:0] threshold;
     axi_transfer(1, address, data, strobe, mode, unused, response, aborted);
+    if (address == REG_LOW_THRESHOLD && !aborted && response == OKAY) begin
+      threshold = model.low_threshold;
+      if (strobe[0]) threshold[7:0]  = data[7:0];
+      if (strobe[1]) threshold[11:8] = data[11:8];
+      model.set_threshold(threshold, cycle);
+    end
   endtask
 
   task automatic read_register(input bit [11:0] address, output bit [31:0] data);
@@ -862,13 +877,29 @@
     expect_register(REG_COPIES, copies_seen, {where, ": COPIES"});
     expect_register(REG_PAGE_ALLOCATIONS, model.allocations, {where, ": PAGE_ALLOCATIONS"});
     expect_register(REG_PAGE_RELEASES, model.releases, {where, ": PAGE_RELEASES"});
-    expect_register(REG_REFUSALS, model.refusals, {where, ": REFUSALS"});
+    check_refusals(where);
     if (with_new_sequences) expect_register(REG_NEW_SEQUENCES, model.new_sequence_pages, {where, ": NEW_SEQUENCES"});
     read_register(REG_CACHE_HITS, hits);
     if (hits > translations_seen - faults_seen)
       fail($sformatf("%s: CACHE_HITS %0d above the %0d translations without fault", where, hits, translations_seen - faults_seen));
   endtask
 
+  // Retries of a stalled new-sequence append are counted as they happen, so
+  // after them REFUSALS is checked against the parks as a lower bound, and the
+  // value read becomes the model's count.
+  task automatic check_refusals(string where);
+    bit [31:0] refusals;
+    if (!model.refusals_open) begin
+      expect_register(REG_REFUSALS, model.refusals, {where, ": REFUSALS"});
+      return;
+    end
+    read_register(REG_REFUSALS, refusals);
+    if (refusals < model.refusals)
+      fail($sformatf("%s: REFUSALS %0d, below the %0d parks and retries seen", where, refusals, model.refusals));
+    model.refusals = refusals;
+    if (model.stalled_count() == 0) model.refusals_open = 0;
+  endtask
+
   task automatic check_free_count(string where);
     expect_register(REG_FREE_COUNT, model.free_count(), {where, ": FREE_COUNT"});
   endtask
@@ -906,6 +937,7 @@
     #(drive_ns + offset_ns);
     cfg_rst_n = 0;
     if (trace) note("cfg_rst_n falls");
+    model.set_threshold(LOW_RESET, cycle);
     #(2.0 * period_ns - drive_ns - offset_ns - period_ns / 50.0);
     check_cfg_closed("just before the first cfg_clk edge after cfg_rst_n fell");
     #(2.0 * period_ns * cycles_low - (2.0 * period_ns - drive_ns - offset_ns - period_ns / 50.0));
@@ -954,7 +986,9 @@
     int tokens;
     if (kind < 45) begin
       tokens = random.chance(80) ? random.range(1, 200) : random.range(1, 1200);
-      if (model.live_pages + blocks_of(tokens) + 1 > pool_guard) begin
+      // An empty sequence would stall while the pool is low, and the ports
+      // do not show when its retry runs once the flag clears.
+      if (model.live_pages + blocks_of(tokens) + 1 > pool_guard || (model.length[sequence_id] == 0 && model.low())) begin
         void'(send(OP_RELEASE, sequence_id, 0, 0, fence));
         return;
       end
@@ -1507,6 +1541,10 @@
   task automatic test_exhaust();
     int ids[8];
 
+    // The low flag is set only on an empty pool, where a page is refused to
+    // every append, so these parks are those of revision A0
+    write_register(REG_LOW_THRESHOLD, 1);
+
     // Every page taken
     for (int sequence_id = 0; sequence_id < 16; sequence_id++) void'(send(OP_APPEND, sequence_id, 0, 120 * TOKENS_PER_PAGE));
     void'(send(OP_APPEND, 16, 0, 125 * TOKENS_PER_PAGE));
@@ -1583,6 +1621,234 @@
     park_each_sequence();
     parked_fence();
     check_counters("after exhaustion");
+    low_pool_stall();
+    low_fence();
+  endtask
+
+  // Appends to empty sequences take pages until free_pages are left, the
+  // low flag being kept to an empty pool meanwhile
+  task automatic fill_to(int free_pages, int first_sequence);
+    int sequence_id = first_sequence;
+    int pages;
+    write_register(REG_LOW_THRESHOLD, 1);
+    wait_quiet(8000);
+    pages = model.free_count() - free_pages;
+    while (pages > 0) begin
+      void'(send(OP_APPEND, sequence_id++, 0, (pages > BLOCKS ? BLOCKS : pages) * TOKENS_PER_PAGE));
+      pages -= BLOCKS;
+    end
+    wait_quiet(8000);
+    expect_register(REG_FREE_COUNT, free_pages, "pool filled to its mark");
+  endtask
+
+  // ==========================================================================
+  // Revision A1: new sequences stall while the pool is low
+  // ==========================================================================
+  task automatic low_pool_stall();
+    int        ids[8];
+    int        fresh[4] = '{100, 101, 102, 106};
+    int        stalled[4];
+    bit [31:0] new_before;
+    bit [31:0] refusals_before;
+    bit [31:0] refusals_first;
+    bit [31:0] refusals_second;
+
+    release_all();
+    write_register(REG_LOW_THRESHOLD, 1);
+    write_register(REG_STATUS, 32'h4);
+    build(90, 100);
+    run_command(OP_FORK, 91, 90, 100, ST_OK, "fork 90->91");
+    build(92, 3 * TOKENS_PER_PAGE);
+
+    // A new sequence that meets the threshold parks once, with the blocks it
+    // has, and goes on as a running sequence
+    fill_to(100, 0);
+    write_register(REG_LOW_THRESHOLD, 64);
+    expect_register(REG_STATUS, 32'h1, "100 free pages, threshold 64");
+    read_register(REG_NEW_SEQUENCES, new_before);
+    read_register(REG_REFUSALS, refusals_before);
+    run_command(OP_APPEND, 103, 0, 50 * TOKENS_PER_PAGE, ST_OK, "new sequence across the threshold");
+    wait_quiet(1000);
+    expect_register(REG_NEW_SEQUENCES, new_before + 37, "NEW_SEQUENCES: pages down to 63 free");
+    expect_register(REG_REFUSALS, refusals_before + 1, "REFUSALS: one park at the threshold");
+    expect_register(REG_FREE_COUNT, 50, "every block of the crossing append");
+    expect_register(REG_STATUS, 32'h7, "low and exhausted after the crossing");
+    write_register(REG_STATUS, 32'h4);
+    expect_register(REG_STATUS, 32'h3, "low, 50 free pages");
+    sweep(103);
+
+    // New sequences park and retry, running ones go on beside them
+    stalled[0] = send(OP_APPEND, fresh[0], 0, TOKENS_PER_PAGE);
+    ids[0]     = send(OP_APPEND, 92, 0, 2 * TOKENS_PER_PAGE);
+    stalled[1] = send(OP_APPEND, fresh[1], 0, 3 * TOKENS_PER_PAGE);
+    ids[1]     = send(OP_APPEND, 91, 0, 10);
+    stalled[2] = send(OP_APPEND, fresh[2], 0, 1);
+    ids[2]     = send(OP_FORK, 104, 92, 3 * TOKENS_PER_PAGE);
+    stalled[3] = send(OP_APPEND, fresh[3], 0, 2 * TOKENS_PER_PAGE);
+    expect_status(ids[0], ST_OK, "append to a running sequence while low");
+    expect_status(ids[1], ST_OK, "copy-on-write append while low");
+    expect_status(ids[2], ST_OK, "fork while low");
+    if (done_cycle[ids[1]] <= copy_cycle) fail("copy-on-write append while low completed before its copy");
+    expect_parked(stalled[0], "new sequence while low");
+    foreach (fresh[index])
+      if (done_cycle.exists(stalled[index])) fail($sformatf("append to new seq %0d completed while low", fresh[index]));
+    expect_register(REG_STATUS, 32'h7, "low and exhausted with new sequences parked");
+    expect_register(REG_FREE_COUNT, 47, "pages of the running appends only");
+    read_register(REG_REFUSALS, refusals_first);
+    if (refusals_first < model.refusals)
+      fail($sformatf("REFUSALS %0d with four new sequences parked, expected at least %0d", refusals_first, model.refusals));
+    wait_cycles(300);
+    read_register(REG_REFUSALS, refusals_second);
+    if (refusals_second <= refusals_first)
+      fail($sformatf("REFUSALS held at %0d while parked new sequences met free pages, expected a count for each retry",
+                     refusals_second));
+    note($sformatf("REFUSALS rose by %0d over about 300 cycles of retries", refusals_second - refusals_first));
+    write_register(REG_STATUS, 32'h4);
+    wait_cycles(100);
+    expect_register(REG_STATUS, 32'h7, "exhausted set again by a retry");
+    run_command(OP_APPEND, 92, 0, 20, ST_OK, "second append to a running sequence while low");
+
+    // A stalled sequence answers BUSY, and CANCELLED to its release
+    run_command(OP_APPEND, fresh[0], 0, 5, ST_BUSY, "append to a stalled sequence");
+    run_command(OP_FORK, 105, fresh[1], 64, ST_BUSY, "fork from a stalled sequence");
+    run_command(OP_FORK, fresh[0], 92, 64, ST_BUSY, "fork into a stalled sequence");
+    sweep(fresh[0], 2);
+    sweep(fresh[1], 4);
+    run_command(OP_RELEASE, fresh[2], 0, 0, ST_OK, "release of a stalled sequence");
+    if (done_status[stalled[2]] != ST_CANCELLED)
+      fail($sformatf("stalled append completed %s, expected CANCELLED", status_name(done_status[stalled[2]])));
+
+    // A lower threshold clears the flag, and the stalled appends complete
+    write_register(REG_LOW_THRESHOLD, 32);
+    foreach (fresh[index])
+      if (index != 2) expect_status(stalled[index], ST_OK, $sformatf("append to seq %0d after the flag cleared", fresh[index]));
+    wait_quiet(2000);
+    expect_register(REG_FREE_COUNT, 40, "stalled appends took their pages");
+    read_register(REG_REFUSALS, refusals_first);
+    wait_cycles(200);
+    expect_register(REG_REFUSALS, refusals_first, "REFUSALS steady with nothing stalled");
+    expect_register(REG_STATUS, 32'h5, "not low, exhausted");
+    write_register(REG_STATUS, 32'h4);
+    expect_register(REG_STATUS, 32'h1, "exhausted cleared");
+    for (int index = 0; index < 4; index++) if (index != 2) sweep(fresh[index]);
+
+    // A release clears the flag
+    write_register(REG_LOW_THRESHOLD, 64);
+    ids[0] = send(OP_APPEND, fresh[2], 0, 2 * TOKENS_PER_PAGE);
+    expect_parked(ids[0], "new sequence while low again");
+    ids[1] = send(OP_RELEASE, 0, 0, 0);
+    expect_status(ids[1], ST_OK, "release of 128 pages");
+    expect_status(ids[0], ST_OK, "stalled append after a release");
+    wait_quiet(2000);
+    expect_register(REG_FREE_COUNT, 40 + 128 - 2, "pool after the release");
+    sweep(fresh[2]);
+    check_free_count("after the low-pool stall");
+    check_counters("after the low-pool stall");
+    if (model.refusals_open) fail("model: stalled appends left after the low-pool stall");
+    release_all();
+  endtask
+
+  // ==========================================================================
+  // Revision A1: a fenced append of a running sequence among stalled ones
+  // ==========================================================================
+  // A fenced append of a running sequence parks on an empty pool beside
+  // appends to empty sequences, and the low flag is raised. A release then
+  // frees pages, which the new sequences are refused while the running one's
+  // retry goes on. Retries go round robin, the pointer stepping through the
+  // 128 sequences a cycle at a time, and a refused retry parks again within
+  // a few tens of cycles, so with at most 13 parked sequences the running
+  // append has had its turn within 2,000 cycles. The first trial is the one
+  // of sequence 115 among 118, 60, 114 and 93. The others draw their numbers,
+  // with one stalled sequence just ahead of the running one in the scan, where
+  // its retry is still in the grow engine as the running one's turn comes.
+  task automatic low_fence();
+    int stalled[$] = '{118, 60, 114, 93};
+    int counts[4] = '{1, 2, 6, 11};
+
+    low_fence_trial(115, stalled);
+    foreach (counts[trial]) begin
+      int running = random.range(19, 127);
+      stalled.delete();
+      stalled.push_back(running - 1);
+      while (stalled.size() < counts[trial]) begin
+        int candidate = random.range(18, 127);
+        if (candidate != running && !(candidate inside {stalled})) stalled.push_back(candidate);
+      end
+      low_fence_trial(running, stalled);
+    end
+    write_register(REG_LOW_THRESHOLD, 64);
+  endtask
+
+  task automatic low_fence_trial(int running, int stalled[$]);
+    int        running_id;
+    int        release_id;
+    int        stalled_ids[$];
+    longint    start;
+    bit [31:0] free_pages;
+    bit [31:0] new_before;
+    bit [31:0] refusals_first;
+    bit [31:0] refusals_second;
+    string     where = $sformatf("fenced append of seq %0d among %0d stalled", running, stalled.size());
+
+    // Seq 1 holds nine pages, seqs 2 to 17 the rest of the pool
+    release_all();
+    write_register(REG_LOW_THRESHOLD, 0);
+    write_register(REG_STATUS, 32'h4);
+    build(running, 87);
+    build(1, 9 * TOKENS_PER_PAGE);
+    fill_pool(2);
+
+    // Parked before the low flag rises
+    running_id = send(OP_APPEND, running, 0, MAX_TOKENS - 87, 1);
+    expect_parked(running_id, where);
+    expect_register(REG_STATUS, 32'h5, {where, ": exhausted, not low at threshold 0"});
+    foreach (stalled[index]) stalled_ids.push_back(send(OP_APPEND, stalled[index], 0, 5));
+    expect_parked(stalled_ids[$], {where, ": appends to empty sequences"});
+    write_register(REG_LOW_THRESHOLD, 300);
+    expect_register(REG_STATUS, 32'h7, {where, ": low and exhausted"});
+    read_register(REG_NEW_SEQUENCES, new_before);
+
+    // Nine pages for the running sequence
+    release_id = send(OP_RELEASE, 1, 0, 0);
+    expect_status(release_id, ST_OK, {where, ": release of seq 1"});
+    start = cycle;
+    do read_register(REG_FREE_COUNT, free_pages);
+    while (free_pages != 0 && cycle - start < 2000);
+    if (free_pages != 0)
+      fail($sformatf("%s: FREE_COUNT %0d %0d cycles after the release of seq 1, the running append did not take the free pages",
+                     where, free_pages, cycle - start));
+    note($sformatf("%s: nine free pages taken within %0d cycles", where, cycle - start));
+    if (done_cycle.exists(running_id)) fail({where, ": completed with pages missing"});
+    foreach (stalled_ids[index])
+      if (done_cycle.exists(stalled_ids[index])) fail($sformatf("%s: append to new seq %0d completed while low", where, stalled[index]));
+    expect_register(REG_NEW_SEQUENCES, new_before, {where, ": NEW_SEQUENCES, no page to a stalled new sequence"});
+    check_free_count(where);
+
+    // The rest completes it, and the new sequences stay parked with 11 pages free
+    release_id = send(OP_RELEASE, 2, 0, 0);
+    expect_status(release_id, ST_OK, {where, ": release of seq 2"});
+    expect_status(running_id, ST_OK, where);
+    read_register(REG_REFUSALS, refusals_first);
+    wait_cycles(300);
+    read_register(REG_REFUSALS, refusals_second);
+    if (refusals_second <= refusals_first)
+      fail($sformatf("%s: REFUSALS held at %0d with new sequences parked and pages free", where, refusals_second));
+    foreach (stalled_ids[index])
+      if (done_cycle.exists(stalled_ids[index])) fail($sformatf("%s: append to new seq %0d completed while low", where, stalled[index]));
+    expect_register(REG_NEW_SEQUENCES, new_before, {where, ": NEW_SEQUENCES while low"});
+    expect_register(REG_FREE_COUNT, 11, {where, ": pages left after the running append"});
+    sweep(running);
+
+    // Threshold 0 lets the new sequences go
+    write_register(REG_LOW_THRESHOLD, 0);
+    foreach (stalled_ids[index])
+      expect_status(stalled_ids[index], ST_OK, $sformatf("%s: append to new seq %0d after the flag cleared", where, stalled[index]));
+    wait_quiet(2000);
+    expect_register(REG_NEW_SEQUENCES, new_before + stalled.size(), {where, ": NEW_SEQUENCES after the flag cleared"});
+    check_free_count(where);
+    check_counters(where);
+    foreach (stalled[index]) sweep(stalled[index], 2);
+    release_all();
   endtask
 
   // Appends to empty sequences from first_sequence on take every free page
@@ -1817,6 +2083,8 @@
     int refusals_parked;
     bit [31:0] refusals;
 
+    // New sequences take the last pages, so the low flag is kept to an empty pool
+    write_register(REG_LOW_THRESHOLD, 1);
     release_all();
     build(fenced, TOKENS_PER_PAGE);
     build(74, MAX_TOKENS);
@@ -1851,6 +2119,7 @@
     model.refusals = refusals;
     check_free_count("after the fenced retries");
     release_all();
+    write_register(REG_LOW_THRESHOLD, 64);
   endtask
 
   // ==========================================================================
@@ -1860,6 +2129,12 @@
     int order[$];
     int parent = 0;
 
+`ifdef KVA_COUNT_BACKDOOR
+    count_saturation();
+`else
+    note("count saturation tests left out: they preload counts through the backdoor, built with KVA_COUNT_BACKDOOR only");
+`endif
+
     for (int round = 0; round < 3; round++) begin
       build(parent, 100);
       for (int child = 1; child < 128; child++) void'(send(OP_FORK, child, parent, round == 2 ? 64 : 100));
@@ -1921,6 +2196,153 @@
     check_counters("after counts");
   endtask
 
+`ifdef KVA_COUNT_BACKDOOR
+  // ==========================================================================
+  // Reference-count backdoor
+  // ==========================================================================
+  // Through the ports a page holds at most 128 references, one a sequence,
+  // so the saturation tests preload stored counts (references minus one) in
+  // the model of the count macro. Only at quiescence, since the count
+  // pipeline may hold a bypassed copy for two cycles after an operation.
+  function automatic bit [63:0] count_word(int page);
+    if (page[3]) return dut.u_alloc.g_count[1].u_count.u_macro.memory[page[10:4]];
+    return dut.u_alloc.g_count[0].u_count.u_macro.memory[page[10:4]];
+  endfunction
+
+  function automatic int peek_count(int page);
+    bit [63:0] word = count_word(page);
+    return int'(word[page[2:0]*8 +: 8]);
+  endfunction
+
+  function automatic void poke_count(int page, int stored);
+    bit [63:0] word = count_word(page);
+    word[page[2:0]*8 +: 8] = stored[7:0];
+    if (page[3]) dut.u_alloc.g_count[1].u_count.u_macro.memory[page[10:4]] = word;
+    else dut.u_alloc.g_count[0].u_count.u_macro.memory[page[10:4]] = word;
+  endfunction
+
+  // ==========================================================================
+  // Revision A1: count saturation and STATUS bit 3
+  // ==========================================================================
+  task automatic count_saturation();
+    int page;
+    int id;
+
+    build(0, 40);
+    sweep(0);
+    page = model.page_of(0, 0);
+    if (page < 0) fail("page of seq 0 block 0 not seen");
+    expect_register(REG_STATUS, 32'h1, "STATUS before the preload");
+
+    // 255 references preloaded; the first fork reaches 256, the second saturates
+    poke_count(page, 254);
+    run_command(OP_FORK, 1, 0, 40, ST_OK, "fork to 256 references");
+    wait_quiet(200);
+    expect_register(REG_STATUS, 32'h1, "no saturation at 256 references");
+    if (peek_count(page) != 255) fail($sformatf("stored count %0d at 256 references, expected 255", peek_count(page)));
+    run_command(OP_FORK, 2, 0, 40, ST_OK, "fork past 256 references");
+    wait_quiet(200);
+    expect_register(REG_STATUS, 32'h9, "saturation flag after a fork past 256 references");
+    if (peek_count(page) != 255) fail($sformatf("stored count %0d after saturation, expected 255", peek_count(page)));
+
+    // Held by writes of 0 and of other bits, and by a write with byte 0 off
+    wait_cycles(300);
+    expect_register(REG_STATUS, 32'h9, "saturation flag held");
+    write_register(REG_STATUS, 32'h0);
+    expect_register(REG_STATUS, 32'h9, "saturation flag kept by a write of 0");
+    write_register(REG_STATUS, 32'hFFFF_FFF7);
+    expect_register(REG_STATUS, 32'h9, "saturation flag kept by a write of 1 to every other bit");
+    write_register(REG_STATUS, 32'h8, 4'b1110);
+    expect_register(REG_STATUS, 32'h9, "saturation flag kept with byte strobe 0 low");
+
+    // Still shared, so an append to the partial block copies it
+    id = send(OP_APPEND, 2, 0, 5);
+    expect_status(id, ST_OK, "append to a saturated shared page");
+    if (done_cycle[id] <= copy_cycle) fail("append to a saturated page completed without a copy");
+    if (copy_source_seen != page) fail($sformatf("copy source %0d, expected the saturated page %0d", copy_source_seen, page));
+    wait_quiet(200);
+    if (peek_count(page) != 254) fail($sformatf("stored count %0d after the copy, expected 254", peek_count(page)));
+
+    write_register(REG_STATUS, 32'h8, 4'b0001, WRITE_W_FIRST);
+    expect_register(REG_STATUS, 32'h1, "saturation flag cleared by a write of 1");
+    wait_cycles(100);
+    expect_register(REG_STATUS, 32'h1, "saturation flag stays clear");
+    for (int sequence_id = 0; sequence_id < 3; sequence_id++) sweep(sequence_id);
+
+    clear_meets_overflow(page);
+    saturation_resets(page);
+  endtask
+
+  // A fork past the limit is sent at each offset around a write that clears
+  // bit 3, so one offset puts its overflow on the clearing edge. The bit must
+  // be lost up to one offset and kept from the next on. Which of those two
+  // offsets meets the clearing edge does not show at the ports.
+  task automatic clear_meets_overflow(int page);
+    bit [31:0] status;
+    bit        kept[40];
+    int        first_kept = -1;
+
+    poke_count(page, 255);
+    for (int offset = 0; offset < 40; offset++) begin
+      int id;
+      @(posedge cfg_clk);
+      fork
+        begin
+          wait_cycles(24);
+          write_register(REG_STATUS, 32'h8);
+        end
+        begin
+          wait_cycles(offset);
+          id = send(OP_FORK, 10 + offset, 0, 40);
+        end
+      join
+      expect_status(id, ST_OK, $sformatf("fork past the limit at offset %0d", offset));
+      wait_quiet(200);
+      read_register(REG_STATUS, status);
+      kept[offset] = status[3];
+      if (status != 32'h1 && status != 32'h9) fail($sformatf("STATUS %h after a clear beside a fork at offset %0d", status, offset));
+      if (status[3]) begin
+        write_register(REG_STATUS, 32'h8);
+        expect_register(REG_STATUS, 32'h1, "saturation flag cleared after the offset");
+      end
+      if (first_kept < 0 && status[3]) first_kept = offset;
+      if (first_kept >= 0 && !status[3])
+        fail($sformatf("saturation flag lost at offset %0d after being kept at offset %0d", offset, first_kept));
+    end
+    if (first_kept <= 0) fail($sformatf("saturation flag %s at every offset around the clear", first_kept < 0 ? "lost" : "kept"));
+    note($sformatf("saturation flag kept from fork offset %0d on", first_kept));
+    if (peek_count(page) != 255) fail($sformatf("stored count %0d after the offsets, expected 255", peek_count(page)));
+    poke_count(page, model.refs_of(0, 0) - 1);
+    sweep(10);
+    sweep(49);
+  endtask
+
+  // Bit 3 is core state: kept by a configuration reset, 0 while the core
+  // is in reset and cleared by it
+  task automatic saturation_resets(int page);
+    poke_count(page, 255);
+    run_command(OP_FORK, 60, 0, 40, ST_OK, "fork past the limit before the resets");
+    wait_quiet(200);
+    expect_register(REG_STATUS, 32'h9, "saturation flag before the resets");
+    poke_count(page, model.refs_of(0, 0) - 1);
+    cfg_reset_pulse(period_ns * 0.3, 2);
+    expect_register(REG_STATUS, 32'h9, "saturation flag kept by a configuration reset");
+    fork
+      core_reset_pulse(period_ns * 0.4, 160);
+      begin
+        wait_cycles(4);
+        expect_register(REG_STATUS, 32'h0, "STATUS during a core reset with the saturation flag set");
+        if (core_rst_n) fail("register read outlasted the core reset; lengthen it");
+      end
+    join
+    wait_core_open();
+    expect_register(REG_STATUS, 32'h1, "saturation flag cleared by the core reset");
+    sweep(0);
+    check_free_count("after the core reset");
+    check_counters("after the core reset");
+  endtask
+`endif
+
   // Pops and pushes a few slots apart, around all four free-list macros
   task automatic churn_near_empty();
     int pages[3] = '{4, 3, 7};
@@ -1928,6 +2350,9 @@
     int spare;
     int id;
 
+    // New sequences take the last pages, so the low flag is kept to an empty pool
+    write_register(REG_LOW_THRESHOLD, 1);
+
     foreach (pages[phase]) begin
       int free_pages = pages[phase];
       for (int sequence_id = 0; sequence_id < 15; sequence_id++) void'(send(OP_APPEND, sequence_id, 0, MAX_TOKENS));
@@ -1955,6 +2380,7 @@
       end
       release_all();
     end
+    write_register(REG_LOW_THRESHOLD, 64);
   endtask
 
   // A release streams pages back while an append takes as many, with five to
@@ -1967,6 +2393,9 @@
     int spare;
     int id;
 
+    // New sequences take the last pages, so the low flag is kept to an empty pool
+    write_register(REG_LOW_THRESHOLD, 1);
+
     foreach (free_pages[phase]) begin
       int pages = free_pages[phase];
       for (int sequence_id = 0; sequence_id < 15; sequence_id++) void'(send(OP_APPEND, sequence_id, 0, MAX_TOKENS));
@@ -1996,6 +2425,7 @@
       check_free_count("refills beside pushes");
       release_all();
     end
+    write_register(REG_LOW_THRESHOLD, 64);
   endtask
 
   // Count updates of one page from sequences that share no name, back to back
@@ -2260,6 +2690,9 @@
     int sink = 41;
     int partial = 42;
 
+    // The parked sequence is rebuilt on a nearly empty pool, so the low flag
+    // is kept to an empty pool
+    write_register(REG_LOW_THRESHOLD, 1);
     release_all();
     build(sink, 8 * TOKENS_PER_PAGE);
     build(partial, 10);
@@ -2283,6 +2716,23 @@
     end
     sweep(partial);
     release_all();
+
+    // Revision A1: new sequences parked by the low flag and retried while
+    // the completions are held
+    build(partial, 10);
+    write_register(REG_LOW_THRESHOLD, 4095);
+    for (int held = 0; held < 8; held++) begin
+      for (int beside = 0; beside < 2; beside++) begin
+        cancel_behind_held(target, held, beside ? partial : -1,
+                           $sformatf("release of a stalled new sequence behind %0d held results%s", held,
+                                     beside ? " and an append" : ""));
+        wait_quiet(2000);
+      end
+    end
+    write_register(REG_LOW_THRESHOLD, 64);
+    sweep(partial);
+    check_counters("after releases of stalled new sequences");
+    release_all();
   endtask
 
   task automatic cancel_behind_held(int target, int held, int beside, string what);
@@ -2430,6 +2880,10 @@
     id = send(OP_APPEND, 5, 0, 8 * TOKENS_PER_PAGE);
     expect_status(id, ST_OK, "append of 8 new blocks");
     wait_quiet(500);
+    // The flag rose after the first page, so the new sequence parked once
+    expect_register(REG_STATUS, 32'h7, "low with 2040 free pages, one park at the threshold");
+    expect_register(REG_REFUSALS, 1, "REFUSALS after a new sequence crossed the threshold");
+    write_register(REG_STATUS, 32'h4);
     expect_register(REG_STATUS, 32'h3, "low with 2040 free pages");
     write_register(REG_LOW_THRESHOLD, PAGES - 8);
     expect_register(REG_STATUS, 32'h1, "not low at the threshold");
@@ -2520,7 +2974,8 @@
     check_counters("after counter traffic");
     exact_cache_hits();
 
-    // Exhausted flag
+    // Exhausted flag, with the low flag on an empty pool only
+    write_register(REG_LOW_THRESHOLD, 1);
     id = model.free_count() / 128;
     for (int sequence_id = 0; sequence_id < id; sequence_id++)
       void'(send(OP_APPEND, 20 + sequence_id, 0, MAX_TOKENS));
@@ -2539,6 +2994,7 @@
     wait_quiet(2000);
     expect_register(REG_REFUSALS, 1, "REFUSALS");
     check_counters("after exhaustion");
+    write_register(REG_LOW_THRESHOLD, 64);
 
     // Counter clear of one byte lane
     write_register(REG_COUNTER_CLEAR, 32'h0);
@@ -2620,6 +3076,9 @@
     write_register(REG_LOW_THRESHOLD, 1000);
 
     for (int round = 0; round < 4; round++) begin
+      // A new sequence still in the grow engine would stall as the threshold
+      // rises, at a cycle the ports do not show, so commands drain first
+      wait_commands(3000);
       write_register(REG_LOW_THRESHOLD, 4000 + round);
       axi_ready_delay = 1000;
       fork
@@ -2877,10 +3336,11 @@
   // Parts of the exhaust and order runs that can also be run alone
   initial begin wait (started); if (test_name == "parked_fence") begin parked_fence(); pass(); end end
   initial begin wait (started); if (test_name == "cancel_order") begin cancel_order(); pass(); end end
+  initial begin wait (started); if (test_name == "low_fence")    begin low_fence();    pass(); end end
 
   initial begin
-    automatic string known[14] = '{"workload", "random", "conflicts", "coherence", "cow", "exhaust", "counts", "order", "axi",
-                                   "reset_core", "reset_cfg", "reset_both", "parked_fence", "cancel_order"};
+    automatic string known[15] = '{"workload", "random", "conflicts", "coherence", "cow", "exhaust", "counts", "order", "axi",
+                                   "reset_core", "reset_cfg", "reset_both", "parked_fence", "cancel_order", "low_fence"};
     automatic bit found = 0;
     wait (started);
     foreach (known[index]) if (test_name == known[index]) found = 1;
