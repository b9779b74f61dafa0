// ----------------------------------------------------------------------------
// kva_ref_pkg.sv  Reference model of the port behaviour
// ----------------------------------------------------------------------------
package kva_ref_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int     SEQUENCES       = 128;
  localparam int     BLOCKS          = 128;
  localparam int     PAGES           = 2048;
  localparam int     TOKENS_PER_PAGE = 64;
  localparam int     MAX_TOKENS      = 8192;
  localparam longint NEVER           = 64'h7fff_ffff_ffff_ffff;
  localparam int     LEVEL_SLACK     = 8;

  localparam int OP_APPEND  = 1;
  localparam int OP_FORK    = 2;
  localparam int OP_RELEASE = 3;

  localparam int ST_OK        = 0;
  localparam int ST_BUSY      = 1;
  localparam int ST_CANCELLED = 2;
  localparam int ST_RANGE     = 3;
  localparam int ST_STATE     = 4;
  localparam int ST_OPCODE    = 5;

  function automatic string status_name(int status);
    case (status)
      ST_OK:        return "OK";
      ST_BUSY:      return "BUSY";
      ST_CANCELLED: return "CANCELLED";
      ST_RANGE:     return "RANGE";
      ST_STATE:     return "STATE";
      ST_OPCODE:    return "OPCODE";
      default:      return $sformatf("code%0d", status);
    endcase
  endfunction

  function automatic string status_set(bit [7:0] allowed);
    string text = "";
    for (int code = 0; code < 8; code++) begin
      if (allowed[code]) begin
        if (text != "") text = {text, "|"};
        text = {text, status_name(code)};
      end
    end
    return text;
  endfunction

  function automatic bit [39:0] pack_command(int opcode, int sequence_id, int parent, int tokens, int tag, bit fence);
    bit [39:0] data;
    data[39:37] = opcode[2:0];
    data[36:30] = sequence_id[6:0];
    data[29:23] = parent[6:0];
    data[22:9]  = tokens[13:0];
    data[8:1]   = tag[7:0];
    data[0]     = fence;
    return data;
  endfunction

  function automatic int blocks_of(int tokens);
    return (tokens + TOKENS_PER_PAGE - 1) / TOKENS_PER_PAGE;
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================
  // Own xorshift generator, so that a seed gives the same traffic on every
  // simulator and on netlists whose $urandom is reseeded.
  class kva_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9e37_79b9 ^ seed;
      if (state == 0) state = 32'h1234_5678;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Model objects
  // ==========================================================================
  // A physical page as the model sees it. Its number is learned when a
  // response or copy command first shows it.
  class kva_ref_page;
    int id;
    int number = -1;
    int refs   = 0;
    bit shared = 0;
  endclass

  // One value of a entry_page entry and the cycles in which a gather may see it
  class kva_ref_version;
    kva_ref_page page;
    longint      from_cycle;
    longint      until_cycle = NEVER;
  endclass

  class kva_ref_command;
    int          id;
    int          order;
    int          opcode;
    int          sequence_id;
    int          parent;
    int          tokens;
    int          tag;
    bit          fence;
    longint      accepted;
    bit [7:0]    allowed;
    bit          done;
    bit          parked;
    bit          was_parked;
    bit          park_pending;
    int          target_length;
    bit          new_sequence;
    bit          cow_needed;
    bit          cow_done;
    int          cow_block;
    int          quarters;
    bit          copy_seen;
    kva_ref_page    copy_source;
    kva_ref_page    copy_destination;
    kva_ref_version copy_version;
    kva_ref_version closes[$];
    kva_ref_command after;
    int          pages_taken;
    int          pages_returned;

    function bit names(int number);
      if (opcode == OP_FORK) return sequence_id == number || parent == number;
      if (opcode == OP_APPEND || opcode == OP_RELEASE) return sequence_id == number;
      return 0;
    endfunction

    function string describe();
      case (opcode)
        OP_APPEND:  return $sformatf("append seq %0d tokens %0d tag %0d", sequence_id, tokens, tag);
        OP_FORK:    return $sformatf("fork %0d->%0d tokens %0d tag %0d", parent, sequence_id, tokens, tag);
        OP_RELEASE: return $sformatf("release seq %0d tag %0d", sequence_id, tag);
        default:    return $sformatf("opcode %0d tag %0d", opcode, tag);
      endcase
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================
  class kva_ref_model;

    // Sequences and entry_page
    int             length[SEQUENCES];
    kva_ref_page    entry_page[SEQUENCES][BLOCKS];
    kva_ref_version history[SEQUENCES*BLOCKS][$];

    // Pool
    kva_ref_page    owner[PAGES];
    int             live_pages;
    int             page_serial;

    // Commands
    kva_ref_command inflight[$];
    kva_ref_command parked_of[SEQUENCES];
    kva_ref_command parked_list[$];
    kva_ref_command copies_expected[$];
    int             order_serial;

    // Expected counters
    longint         allocations;
    longint         releases;
    longint         new_sequence_pages;
    longint         copies;
    longint         refusals;
    longint         completions;

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SEQUENCES; s++) begin
        length[s]    = 0;
        parked_of[s] = null;
        for (int b = 0; b < BLOCKS; b++) begin
          entry_page[s][b] = null;
          history[s*BLOCKS+b].delete();
        end
      end
      for (int p = 0; p < PAGES; p++) owner[p] = null;
      live_pages = 0;
      inflight.delete();
      parked_list.delete();
      copies_expected.delete();
      clear_counters();
    endfunction

    function void clear_counters();
      allocations        = 0;
      releases           = 0;
      new_sequence_pages = 0;
      copies             = 0;
      refusals           = 0;
      completions        = 0;
    endfunction

    function int free_count();
      return PAGES - live_pages;
    endfunction

    function bit quiet();
      return inflight.size() == 0;
    endfunction

    function int parked_count();
      return parked_list.size();
    endfunction

    // ------------------------------------------------------------------------
    // Pages
    // ------------------------------------------------------------------------
    function kva_ref_page take_page(kva_ref_command command);
      kva_ref_page page = new;
      page.id   = page_serial++;
      page.refs = 1;
      live_pages++;
      allocations++;
      command.pages_taken++;
      if (command.new_sequence) new_sequence_pages++;
      return page;
    endfunction

    function void drop_reference(kva_ref_page page, kva_ref_command command);
      page.refs--;
      if (page.refs == 0) begin
        live_pages--;
        releases++;
        if (command != null) command.pages_returned++;
        if (page.number >= 0 && owner[page.number] == page) owner[page.number] = null;
      end
    endfunction

    // Binds a page object to the number seen at a port. A live page may not
    // take a number that another live page holds.
    function bit bind_page(kva_ref_page page, int number, output string why);
      why = "";
      if (number < 0 || number >= PAGES) begin
        why = $sformatf("page %0d out of range", number);
        return 0;
      end
      if (page.number == number) return 1;
      if (page.number >= 0) begin
        why = $sformatf("page seen as %0d, earlier as %0d", number, page.number);
        return 0;
      end
      if (page.refs > 0) begin
        if (owner[number] != null && owner[number] != page) begin
          why = $sformatf("page %0d handed out while still referenced (%0d refs)", number, owner[number].refs);
          return 0;
        end
        owner[number] = page;
      end
      page.number = number;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Table entries
    // ------------------------------------------------------------------------
    function kva_ref_version set_entry(int sequence_id, int block, kva_ref_page page, longint from_cycle, kva_ref_command command);
      int             index = sequence_id*BLOCKS + block;
      kva_ref_version version;
      if (history[index].size() == 0) begin
        version = new;
        version.page       = null;
        version.from_cycle = -1;
        history[index].push_back(version);
      end
      command.closes.push_back(history[index][$]);
      version = new;
      version.page       = page;
      version.from_cycle = from_cycle;
      history[index].push_back(version);
      entry_page[sequence_id][block] = page;
      return version;
    endfunction

    // Versions that no gather in flight can still see are pruned.
    function void prune(int index, longint oldest_request);
      while (history[index].size() > 1 && history[index][0].until_cycle < oldest_request)
        void'(history[index].pop_front());
    endfunction

    // ------------------------------------------------------------------------
    // Command acceptance
    // ------------------------------------------------------------------------
    function kva_ref_command accept(bit [39:0] data, longint cycle, int id);
      kva_ref_command command = new;
      command.id       = id;
      command.order    = order_serial++;
      command.opcode   = data[39:37];
      command.sequence_id = data[36:30];
      command.parent   = data[29:23];
      command.tokens   = data[22:9];
      command.tag      = data[8:1];
      command.fence    = data[0];
      command.accepted = cycle;
      inflight.push_back(command);

      if (command.opcode != OP_APPEND && command.opcode != OP_FORK && command.opcode != OP_RELEASE) begin
        command.allowed[ST_OPCODE] = 1;
        return command;
      end

      if (command.opcode == OP_RELEASE && parked_of[command.sequence_id] != null) begin
        kva_ref_command parked = parked_of[command.sequence_id];
        parked.allowed = 0;
        parked.allowed[ST_CANCELLED] = 1;
        unpark(parked);
        command.after = parked;
        run_release(command, cycle);
        return command;
      end

      if (parked_of[command.sequence_id] != null || (command.opcode == OP_FORK && parked_of[command.parent] != null)) begin
        command.allowed[ST_BUSY] = 1;
        return command;
      end

      case (command.opcode)
        OP_APPEND:  run_append(command, cycle);
        OP_FORK:    run_fork(command, cycle);
        OP_RELEASE: run_release(command, cycle);
      endcase
      return command;
    endfunction

    function void unpark(kva_ref_command command);
      command.parked = 0;
      parked_of[command.sequence_id] = null;
      foreach (parked_list[index]) begin
        if (parked_list[index] == command) begin
          parked_list.delete(index);
          break;
        end
      end
    endfunction

    function void run_append(kva_ref_command command, longint cycle);
      int old_length = length[command.sequence_id];
      if (command.tokens == 0 || old_length + command.tokens > MAX_TOKENS) begin
        command.allowed[ST_RANGE] = 1;
        return;
      end
      command.allowed[ST_OK] = 1;
      command.new_sequence   = (old_length == 0);
      command.target_length  = old_length + command.tokens;
      if (old_length % TOKENS_PER_PAGE != 0) begin
        int last = old_length / TOKENS_PER_PAGE;
        if (entry_page[command.sequence_id][last].refs > 1) begin
          command.cow_needed = 1;
          command.cow_block  = last;
          command.quarters   = (old_length % TOKENS_PER_PAGE + 15) / 16 - 1;
        end
      end
      grow(command, cycle);
    endfunction

    // Continues an append: copy-on-write first, then one page per new block.
    // Stops and parks when the pool is empty.
    function void grow(kva_ref_command command, longint cycle);
      int sequence_id = command.sequence_id;
      if (command.cow_needed && !command.cow_done) begin
        kva_ref_page source;
        kva_ref_page destination;
        if (free_count() == 0) begin
          park(command);
          return;
        end
        source      = entry_page[sequence_id][command.cow_block];
        destination = take_page(command);
        command.copy_source      = source;
        command.copy_destination = destination;
        command.copy_version     = set_entry(sequence_id, command.cow_block, destination, NEVER, command);
        command.cow_done         = 1;
        copies_expected.push_back(command);
      end
      for (int block = blocks_of(length[sequence_id]); block < blocks_of(command.target_length); block++) begin
        if (free_count() == 0) begin
          length[sequence_id] = block * TOKENS_PER_PAGE;
          park(command);
          return;
        end
        void'(set_entry(sequence_id, block, take_page(command), cycle, command));
      end
      length[sequence_id] = command.target_length;
    endfunction

    function void park(kva_ref_command command);
      if (!command.parked) begin
        refusals++;
        command.parked     = 1;
        command.was_parked = 1;
        parked_of[command.sequence_id] = command;
        parked_list.push_back(command);
      end
    endfunction

    function void resume_parked(longint cycle);
      kva_ref_command waiting[$] = parked_list;
      foreach (waiting[index]) begin
        kva_ref_command command = waiting[index];
        if (free_count() == 0) break;
        unpark(command);
        // A resumed append enters the grow engine again, and its pages count
        // as new-sequence pages only when the sequence is still empty.
        command.new_sequence = (length[command.sequence_id] == 0);
        grow(command, cycle);
      end
    endfunction

    function void run_fork(kva_ref_command command, longint cycle);
      bit state_error = length[command.sequence_id] != 0 || command.sequence_id == command.parent;
      bit range_error = command.tokens == 0 || command.tokens > length[command.parent];
      if (state_error) command.allowed[ST_STATE] = 1;
      if (range_error) command.allowed[ST_RANGE] = 1;
      if (state_error || range_error) return;
      command.allowed[ST_OK] = 1;
      for (int block = 0; block < blocks_of(command.tokens); block++) begin
        kva_ref_page page = entry_page[command.parent][block];
        page.refs++;
        page.shared = 1;
        if (page.refs > 256) $display("MODEL NOTE page reference count above 256");
        void'(set_entry(command.sequence_id, block, page, cycle, command));
      end
      length[command.sequence_id] = command.tokens;
    endfunction

    function void run_release(kva_ref_command command, longint cycle);
      int sequence_id = command.sequence_id;
      command.allowed[ST_OK] = 1;
      for (int block = 0; block < blocks_of(length[sequence_id]); block++) begin
        kva_ref_page page = entry_page[sequence_id][block];
        void'(set_entry(sequence_id, block, null, cycle, command));
        drop_reference(page, command);
      end
      length[sequence_id] = 0;
      resume_parked(cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Completion
    // ------------------------------------------------------------------------
    function kva_ref_command find_tag(int tag);
      foreach (inflight[index])
        if (inflight[index].tag == tag) return inflight[index];
      return null;
    endfunction

    // Orders are checked among commands that run: a command refused for its
    // fields may complete before older commands of its sequence_id.
    function bit ordered(kva_ref_command command);
      return command.allowed[ST_OK] || command.allowed[ST_STATE] || command.allowed[ST_CANCELLED];
    endfunction

    function bit complete(int tag, int status, int level, longint cycle, output kva_ref_command command, output string why);
      int lower;
      int upper;
      int level_low;
      int level_high;
      why = "";
      command = find_tag(tag);
      if (command == null) begin
        why = $sformatf("completion tag %0d matches no outstanding command", tag);
        return 0;
      end
      if (command.parked) begin
        why = $sformatf("completion of parked command (%s) status %s", command.describe(), status_name(status));
        return 0;
      end
      if (!command.allowed[status]) begin
        why = $sformatf("%s: status %s, expected %s", command.describe(), status_name(status), status_set(command.allowed));
        return 0;
      end
      if (command.cow_done && !command.copy_seen && status == ST_OK) begin
        why = $sformatf("%s completed before its copy handshake", command.describe());
        return 0;
      end
      if (command.after != null && !command.after.done) begin
        why = $sformatf("%s completed before the cancelled %s", command.describe(), command.after.describe());
        return 0;
      end

      // Order and fences
      foreach (inflight[index]) begin
        kva_ref_command older = inflight[index];
        if (older == command || older.order > command.order || older.parked) continue;
        if (command.fence) begin
          why = $sformatf("fenced %s completed before older %s", command.describe(), older.describe());
          return 0;
        end
        // A fenced command that parked lets later commands start, and the
        // model cannot tell when its retry raises the fence again
        if (older.fence && !older.was_parked) begin
          why = $sformatf("%s completed before older fenced %s", command.describe(), older.describe());
          return 0;
        end
        if (ordered(command) && ordered(older) &&
            (older.names(command.sequence_id) || (command.opcode == OP_FORK && older.names(command.parent)))) begin
          why = $sformatf("%s overtook older %s of a common sequence_id", command.describe(), older.describe());
          return 0;
        end
      end

      // Free level at the time the completion was queued
      lower = free_count();
      upper = free_count();
      foreach (inflight[index]) begin
        if (inflight[index] == command) continue;
        lower -= inflight[index].pages_returned;
        upper += inflight[index].pages_taken;
      end
      lower      = (lower - LEVEL_SLACK < 0) ? 0 : lower - LEVEL_SLACK;
      upper      = upper + LEVEL_SLACK;
      level_low  = (lower / 64 > 31) ? 31 : lower / 64;
      level_high = (upper / 64 > 31) ? 31 : upper / 64;
      if (level < level_low || level > level_high) begin
        why = $sformatf("%s: free level %0d, expected %0d to %0d (model free count %0d)",
                        command.describe(), level, level_low, level_high, free_count());
        return 0;
      end

      command.done = 1;
      foreach (command.closes[index]) command.closes[index].until_cycle = cycle;
      foreach (inflight[index]) begin
        if (inflight[index] == command) begin
          inflight.delete(index);
          break;
        end
      end
      completions++;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Copy command
    // ------------------------------------------------------------------------
    function bit copy(int source, int destination, int quarters, longint cycle, output string why);
      kva_ref_command command = null;
      int             pick = -1;
      why = "";
      foreach (copies_expected[index]) begin
        if (copies_expected[index].copy_source.number == source) begin
          pick = index;
          break;
        end
      end
      if (pick < 0) begin
        foreach (copies_expected[index]) begin
          if (copies_expected[index].copy_source.number < 0) begin
            pick = index;
            break;
          end
        end
      end
      if (pick < 0) begin
        why = $sformatf("copy %0d->%0d quarters %0d matches no copy-on-write append; expected:", source, destination, quarters);
        foreach (copies_expected[index])
          why = {why, $sformatf(" [%s source %0d quarters %0d]", copies_expected[index].describe(),
                                copies_expected[index].copy_source.number, copies_expected[index].quarters)};
        return 0;
      end
      command = copies_expected[pick];
      copies_expected.delete(pick);
      if (quarters != command.quarters) begin
        why = $sformatf("copy for %s: quarters %0d, expected %0d", command.describe(), quarters, command.quarters);
        return 0;
      end
      if (!bind_page(command.copy_source, source, why)) begin
        why = $sformatf("copy source for %s: %s", command.describe(), why);
        return 0;
      end
      if (!bind_page(command.copy_destination, destination, why)) begin
        why = $sformatf("copy destination for %s: %s", command.describe(), why);
        return 0;
      end
      command.copy_seen = 1;
      command.copy_version.from_cycle = cycle + 1;
      copies++;
      drop_reference(command.copy_source, command);
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Gather check
    // ------------------------------------------------------------------------
    // A gather may return any value of its entry that was possible at some
    // cycle between its request and its response handshake.
    function bit check_gather(int sequence_id, int block, bit fault, int page, longint request_cycle,
                              longint response_cycle, output string why);
      int             index = sequence_id*BLOCKS + block;
      kva_ref_version fresh = null;
      int             unbound = 0;
      string          seen = "";
      why = "";
      if (fault && page != 0) begin
        why = $sformatf("fault with page %0d", page);
        return 0;
      end
      if (history[index].size() == 0) begin
        if (fault) return 1;
        why = $sformatf("page %0d for a block never written, expected fault", page);
        return 0;
      end
      foreach (history[index][position]) begin
        kva_ref_version version = history[index][position];
        if (version.from_cycle > response_cycle || version.until_cycle < request_cycle) continue;
        if (version.page == null) begin
          if (fault) return 1;
          seen = {seen, " fault"};
        end
        else if (version.page.number < 0) begin
          if (fresh == null || fresh.page != version.page) unbound++;
          fresh = version;
          seen = {seen, " new-page"};
        end
        else begin
          if (!fault && version.page.number == page) return 1;
          seen = {seen, $sformatf(" page-%0d", version.page.number)};
        end
      end
      // With two unseen pages possible the number is not bound, and it only
      // has to be free of every page the model has seen live.
      if (!fault && fresh != null && unbound == 1) begin
        if (bind_page(fresh.page, page, why)) return 1;
        why = $sformatf("page %0d: %s", page, why);
        return 0;
      end
      if (!fault && fresh != null) begin
        if (page >= 0 && page < PAGES && owner[page] == null) return 1;
        why = $sformatf("page %0d, held by another live page", page);
        return 0;
      end
      why = $sformatf("%s, expected one of:%s", fault ? "fault" : $sformatf("page %0d", page), seen);
      return 0;
    endfunction

    function string history_of(int sequence_id, int block);
      int    index = sequence_id*BLOCKS + block;
      string text  = $sformatf("seq %0d block %0d history:", sequence_id, block);
      foreach (history[index][position]) begin
        kva_ref_version version = history[index][position];
        text = {text, $sformatf(" [%s from %0d until %0d]",
                                version.page == null ? "fault" : $sformatf("page %0d", version.page.number),
                                version.from_cycle, version.until_cycle == NEVER ? -1 : version.until_cycle)};
      end
      return text;
    endfunction

    // Page number of a stable entry, -1 when unknown or not mapped
    function int page_of(int sequence_id, int block);
      if (entry_page[sequence_id][block] == null) return -1;
      return entry_page[sequence_id][block].number;
    endfunction

    // Whether an append to a partial page that is or was shared needs a copy
    // depends on the free order of other sequences' commands, so such
    // appends are sent alone.
    function bit copy_uncertain(int sequence_id);
      int last = length[sequence_id] / TOKENS_PER_PAGE;
      if (length[sequence_id] % TOKENS_PER_PAGE == 0) return 0;
      return entry_page[sequence_id][last] != null && entry_page[sequence_id][last].shared;
    endfunction

    function int refs_of(int sequence_id, int block);
      if (entry_page[sequence_id][block] == null) return 0;
      return entry_page[sequence_id][block].refs;
    endfunction

  endclass

endpackage
