-- ----------------------------------------------------------------------------
-- kva_coherence.m  Lane cache, bank and command-unit message model
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================
-- Lanes and pages are scalarsets, so the checker folds states that differ
-- only by a renaming of lanes or pages.
const
  LANE_COUNT  : 2;
  BLOCK_COUNT : 2;
  PAGE_COUNT  : 3;

type
  lane_t   : scalarset(LANE_COUNT);
  block_t  : 0..BLOCK_COUNT-1;
  page_t   : scalarset(PAGE_COUNT);
  count_t  : 0..3;

  entry_t : record
    valid : boolean;
    page  : page_t;
  end;

  word_t : array [block_t] of entry_t;

  -- A cache line keeps its own presence bit, so a cached fault can be told
  -- apart from an empty line.
  line_t : record
    present : boolean;
    result  : entry_t;
  end;

  -- Results a gather may return: a fault or a set of pages
  result_set_t : record
    fault : boolean;
    pages : array [page_t] of boolean;
  end;

  lane_stage_t : enum {
    LANE_IDLE,
    LANE_LOOKUP,
    LANE_DISPATCH,
    LANE_RETURN,
    LANE_RESPONSE
  };

  lane_rec_t : record
    stage      : lane_stage_t;
    block      : block_t;
    result     : entry_t;
    fillable   : boolean;
    overlap    : boolean;
    allowed    : result_set_t;
    cache      : array [block_t] of line_t;
    invalidate : boolean;
  end;

  bank_phase_t : enum {BANK_IDLE, BANK_HELD, BANK_MODIFY};
  bank_op_t    : enum {BANK_ENTRY_WRITE, BANK_READ_CLEAR};

  bank_rec_t : record
    phase : bank_phase_t;
    op    : bank_op_t;
    block : block_t;
    page  : page_t;
    word  : word_t;
  end;

  command_kind_t : enum {COMMAND_FORK, COMMAND_FILL, COMMAND_COPY, COMMAND_RELEASE};

  command_state_t : enum {
    COMMAND_IDLE,
    COMMAND_COUNT,
    COMMAND_POP,
    COMMAND_COPY_WAIT,
    COMMAND_WRITE_WAIT,
    COMMAND_CLEAR_WAIT,
    COMMAND_INVALIDATE_WAIT,
    COMMAND_DECREMENT,
    COMMAND_COMPLETE
  };

  command_rec_t : record
    state       : command_state_t;
    kind        : command_kind_t;
    block       : block_t;
    source      : page_t;
    destination : page_t;
    copied      : boolean;
    held        : word_t;
  end;

-- ============================================================================
-- State
-- ============================================================================
var
  table    : word_t;
  lanes    : array [lane_t] of lane_rec_t;
  bank     : bank_rec_t;
  command  : command_rec_t;

  -- Channels into the command unit
  bank_return     : boolean;
  returned_word   : word_t;
  bank_done       : boolean;
  copy_valid      : boolean;
  invalidate_done : array [lane_t] of boolean;

  -- Allocator and the other sequences' references
  free_page   : array [page_t] of boolean;
  references  : array [page_t] of count_t;
  parent_page : array [page_t] of boolean;
  other_page  : array [page_t] of boolean;

  -- Results a gather accepted now may return
  visible : array [block_t] of result_set_t;

-- ============================================================================
-- Helpers
-- ============================================================================
function same_entry(first : entry_t; second : entry_t) : boolean;
begin
  if first.valid & second.valid then
    return first.page = second.page;
  end;
  return first.valid = second.valid;
end;

function allows(set : result_set_t; result : entry_t) : boolean;
begin
  if result.valid then
    return set.pages[result.page];
  end;
  return set.fault;
end;

procedure add_result(var set : result_set_t; result : entry_t);
begin
  if result.valid then
    set.pages[result.page] := true;
  else
    set.fault := true;
  end;
end;

procedure only_result(var set : result_set_t; result : entry_t);
begin
  set.fault := false;
  for page : page_t do
    set.pages[page] := false;
  end;
  add_result(set, result);
end;

function holders(page : page_t) : count_t;
var count : 0..8;
begin
  count := 0;
  for block : block_t do
    if table[block].valid then
      if table[block].page = page then
        count := count + 1;
      end;
    end;
  end;
  if parent_page[page] then
    count := count + 1;
  end;
  if other_page[page] then
    count := count + 1;
  end;

  -- References held by the command between its steps
  if command.state != COMMAND_IDLE & command.state != COMMAND_COMPLETE then
    switch command.kind
    case COMMAND_RELEASE:
      for block : block_t do
        if command.held[block].valid & !table[block].valid then
          if command.held[block].page = page then
            count := count + 1;
          end;
        end;
      end;
    case COMMAND_FORK:
      if command.state = COMMAND_WRITE_WAIT & command.source = page & !table[command.block].valid then
        count := count + 1;
      end;
    case COMMAND_FILL:
      if !isundefined(command.destination) then
        if command.destination = page & !table[command.block].valid then
          count := count + 1;
        end;
      end;
    case COMMAND_COPY:
      if !isundefined(command.destination) then
        if command.destination = page & table[command.block].page != page then
          count := count + 1;
        end;
      end;
      if command.source = page & table[command.block].page != page then
        count := count + 1;
      end;
    endswitch;
  end;
  if bank_return then
    for block : block_t do
      if returned_word[block].valid & !table[block].valid then
        if returned_word[block].page = page then
          count := count + 1;
        end;
      end;
    end;
  end;
  if command.state = COMMAND_COMPLETE & command.kind = COMMAND_RELEASE then
    for block : block_t do
      if command.held[block].valid then
        if command.held[block].page = page then
          count := count + 1;
        end;
      end;
    end;
  end;

  if count > 3 then
    error "reference count overflow in model";
  end;
  return count;
end;

function sequence_length() : 0..BLOCK_COUNT;
var length : 0..BLOCK_COUNT;
begin
  length := 0;
  for block : block_t do
    if table[block].valid then
      length := block + 1;
    end;
  end;
  return length;
end;

procedure clear_lane(lane : lane_t);
begin
  lanes[lane].stage := LANE_IDLE;
  undefine lanes[lane].block;
  undefine lanes[lane].result;
  undefine lanes[lane].fillable;
  undefine lanes[lane].overlap;
  undefine lanes[lane].allowed;
end;

procedure release_page(page : page_t);
begin
  assert references[page] > 0 "release of a page without references";
  references[page] := references[page] - 1;
  if references[page] = 0 then
    free_page[page] := true;
  end;
end;

procedure take_page(page : page_t);
begin
  assert free_page[page] "allocation of a page that is not free";
  free_page[page] := false;
  references[page] := 1;
end;

-- Bank write performed: in-flight gathers and later gathers may see it
procedure publish(block : block_t; result : entry_t);
begin
  add_result(visible[block], result);
  for lane : lane_t do
    if lanes[lane].stage != LANE_IDLE then
      if lanes[lane].block = block then
        add_result(lanes[lane].allowed, result);
      end;
    end;
  end;
end;

procedure drop_sequence(lane : lane_t);
begin
  for block : block_t do
    lanes[lane].cache[block].present := false;
    undefine lanes[lane].cache[block].result;
  end;
  if lanes[lane].stage = LANE_DISPATCH | lanes[lane].stage = LANE_RETURN then
    lanes[lane].fillable := false;
  end;
end;

procedure start_command(kind : command_kind_t; block : block_t);
begin
  command.state := COMMAND_IDLE;
  command.kind := kind;
  command.block := block;
  command.copied := false;
  undefine command.source;
  undefine command.destination;
  for held : block_t do
    command.held[held].valid := false;
    undefine command.held[held].page;
  end;
end;

procedure issue_entry_write(block : block_t; page : page_t);
begin
  assert bank.phase = BANK_IDLE "holding register occupied";
  bank.phase := BANK_HELD;
  bank.op := BANK_ENTRY_WRITE;
  bank.block := block;
  bank.page := page;
  command.state := COMMAND_WRITE_WAIT;
end;

procedure broadcast_invalidate();
begin
  for lane : lane_t do
    lanes[lane].invalidate := true;
    invalidate_done[lane] := false;
  end;
  command.state := COMMAND_INVALIDATE_WAIT;
end;

-- ============================================================================
-- Start state
-- ============================================================================
startstate "reset"
begin
  for block : block_t do
    table[block].valid := false;
    undefine table[block].page;
    only_result(visible[block], table[block]);
  end;

  for lane : lane_t do
    clear_lane(lane);
    for block : block_t do
      lanes[lane].cache[block].present := false;
      undefine lanes[lane].cache[block].result;
    end;
    lanes[lane].invalidate := false;
    invalidate_done[lane] := false;
  end;

  bank.phase := BANK_IDLE;
  undefine bank.op;
  undefine bank.block;
  undefine bank.page;
  undefine bank.word;

  undefine command;
  command.state := COMMAND_IDLE;

  bank_return := false;
  undefine returned_word;
  bank_done := false;
  copy_valid := false;

  for page : page_t do
    free_page[page] := true;
    references[page] := 0;
    parent_page[page] := false;
    other_page[page] := false;
  end;
end;

-- ============================================================================
-- Other sequences
-- ============================================================================
-- The parent owns at most one page and another sequence at most one, which
-- is enough to reuse every page that this sequence gives up.
ruleset page : page_t do
  rule "parent allocates"
    free_page[page] & !exists other : page_t do parent_page[other] end
  ==>
  begin
    take_page(page);
    parent_page[page] := true;
  end;

  -- A fork of the child names the parent, so the scoreboard holds the
  -- parent's release off until the fork completes.
  rule "parent releases"
    parent_page[page]
    & !(command.state != COMMAND_IDLE & command.kind = COMMAND_FORK)
  ==>
  begin
    parent_page[page] := false;
    release_page(page);
  end;

  rule "other sequence allocates"
    free_page[page] & !exists other : page_t do other_page[other] end
  ==>
  begin
    take_page(page);
    other_page[page] := true;
  end;

  rule "other sequence releases"
    other_page[page]
  ==>
  begin
    other_page[page] := false;
    release_page(page);
  end;
end;

-- ============================================================================
-- Sequence commands
-- ============================================================================
ruleset page : page_t do
  rule "fork from parent"
    command.state = COMMAND_IDLE & sequence_length() = 0 & parent_page[page]
  ==>
  begin
    start_command(COMMAND_FORK, 0);
    command.source := page;
    command.state := COMMAND_COUNT;
  end;
end;

rule "append into a new block"
  command.state = COMMAND_IDLE & sequence_length() < BLOCK_COUNT
==>
begin
  start_command(COMMAND_FILL, sequence_length());
  command.state := COMMAND_POP;
end;

rule "append into a shared last block"
  command.state = COMMAND_IDLE & sequence_length() > 0
  & references[table[sequence_length() - 1].page] > 1
==>
var last : block_t;
begin
  last := sequence_length() - 1;
  start_command(COMMAND_COPY, last);
  command.source := table[last].page;
  command.state := COMMAND_POP;
end;

rule "release"
  command.state = COMMAND_IDLE & sequence_length() > 0
==>
begin
  start_command(COMMAND_RELEASE, 0);
  for lane : lane_t do
    if lanes[lane].stage != LANE_IDLE then
      lanes[lane].overlap := true;
    end;
  end;
  assert bank.phase = BANK_IDLE "holding register occupied";
  bank.phase := BANK_HELD;
  bank.op := BANK_READ_CLEAR;
  undefine bank.block;
  undefine bank.page;
  command.state := COMMAND_CLEAR_WAIT;
end;

-- ============================================================================
-- Command unit
-- ============================================================================
rule "fork count increment"
  command.state = COMMAND_COUNT
==>
begin
  assert references[command.source] > 0 "fork of a free page";
  references[command.source] := references[command.source] + 1;
  issue_entry_write(command.block, command.source);
end;

ruleset page : page_t do
  rule "pop granted"
    command.state = COMMAND_POP & free_page[page]
  ==>
  begin
    take_page(page);
    command.destination := page;
    if command.kind = COMMAND_COPY then
      copy_valid := true;
      command.state := COMMAND_COPY_WAIT;
    else
      issue_entry_write(command.block, page);
    end;
  end;
end;

-- copy_ready is free to stay low for any number of cycles
rule "copy handshake"
  copy_valid
==>
begin
  copy_valid := false;
  if command.state != COMMAND_COPY_WAIT then
    error "copy handshake in an unexpected state";
  end;
  cover "copy handshake after a gather of the source" exists lane : lane_t do lanes[lane].stage != LANE_IDLE end;
  command.copied := true;
  issue_entry_write(command.block, command.destination);
end;

rule "bank done"
  bank_done
==>
begin
  bank_done := false;
  switch command.state
  case COMMAND_WRITE_WAIT:
    if command.kind = COMMAND_COPY then
      broadcast_invalidate();
    else
      command.state := COMMAND_COMPLETE;
    end;
  case COMMAND_CLEAR_WAIT:
    if bank_return then
      error "clear performed before its word was returned";
    end;
    broadcast_invalidate();
  else
    error "bank done in an unexpected state";
  endswitch;
end;

rule "release word returned"
  bank_return
==>
begin
  bank_return := false;
  if command.state != COMMAND_CLEAR_WAIT then
    error "release word in an unexpected state";
  end;
  command.held := returned_word;
  undefine returned_word;
end;

-- A word's pages are freed only after its zero write is performed, because
-- lanes keep the bank busy for many cycles between the read and the write
-- slot. The invalidate comes later still, so a freed page can be reused
-- while a lane cache still holds it.
ruleset block : block_t do
  rule "release page"
    command.state != COMMAND_IDLE & command.kind = COMMAND_RELEASE
    & command.state != COMMAND_CLEAR_WAIT
    & command.held[block].valid
  ==>
  begin
    command.held[block].valid := false;
    release_page(command.held[block].page);
    undefine command.held[block].page;
  end;
end;

ruleset lane : lane_t do
  rule "invalidate applied"
    invalidate_done[lane]
  ==>
  begin
    invalidate_done[lane] := false;
    if command.state != COMMAND_INVALIDATE_WAIT then
      error "invalidate acknowledge in an unexpected state";
    end;
    if forall other : lane_t do !lanes[other].invalidate & !invalidate_done[other] end then
      if command.kind = COMMAND_COPY then
        command.state := COMMAND_DECREMENT;
      else
        command.state := COMMAND_COMPLETE;
      end;
    end;
  end;
end;

rule "source decrement"
  command.state = COMMAND_DECREMENT
==>
begin
  assert command.copied "source released before the copy handshake";
  release_page(command.source);
  command.state := COMMAND_COMPLETE;
end;

rule "completion queued"
  command.state = COMMAND_COMPLETE
  & !(command.kind = COMMAND_RELEASE
      & exists block : block_t do command.held[block].valid end)
==>
begin
  for block : block_t do
    only_result(visible[block], table[block]);
  end;
  undefine command;
  command.state := COMMAND_IDLE;
end;

-- ============================================================================
-- Bank
-- ============================================================================
-- Lane reads and command slots interleave freely, which covers the lanes'
-- round-robin priority and the command's age limit. Each rule below is one
-- bank slot.
rule "bank command read slot"
  bank.phase = BANK_HELD
==>
begin
  bank.word := table;
  bank.phase := BANK_MODIFY;
  if bank.op = BANK_READ_CLEAR then
    bank_return := true;
    returned_word := table;
  end;
end;

-- A clear waits until its word has been taken, so the done never
-- overtakes the pages that the release engine still has to free.
rule "bank command write slot"
  bank.phase = BANK_MODIFY & !bank_done
  & !(bank.op = BANK_READ_CLEAR & bank_return)
==>
begin
  if bank.op = BANK_ENTRY_WRITE then
    table := bank.word;
    table[bank.block].valid := true;
    table[bank.block].page := bank.page;
    publish(bank.block, table[bank.block]);
  else
    for block : block_t do
      table[block].valid := false;
      undefine table[block].page;
      publish(block, table[block]);
    end;
  end;
  bank_done := true;
  bank.phase := BANK_IDLE;
  undefine bank.op;
  undefine bank.block;
  undefine bank.page;
  undefine bank.word;
end;

-- ============================================================================
-- Lanes
-- ============================================================================
ruleset lane : lane_t; block : block_t do
  rule "gather accepted"
    lanes[lane].stage = LANE_IDLE
  ==>
  begin
    lanes[lane].stage := LANE_LOOKUP;
    lanes[lane].block := block;
    lanes[lane].overlap := command.state != COMMAND_IDLE & command.kind = COMMAND_RELEASE;
    lanes[lane].allowed := visible[block];
  end;
end;

ruleset lane : lane_t do
  rule "lookup"
    lanes[lane].stage = LANE_LOOKUP
  ==>
  var block : block_t;
  begin
    block := lanes[lane].block;
    if lanes[lane].cache[block].present then
      lanes[lane].result := lanes[lane].cache[block].result;
      lanes[lane].stage := LANE_RESPONSE;
    else
      lanes[lane].fillable := true;
      lanes[lane].stage := LANE_DISPATCH;
    end;
  end;

  rule "bank lane read slot"
    lanes[lane].stage = LANE_DISPATCH
  ==>
  begin
    lanes[lane].result := table[lanes[lane].block];
    lanes[lane].stage := LANE_RETURN;
  end;

  rule "return"
    lanes[lane].stage = LANE_RETURN
  ==>
  begin
    cover "miss marked not fillable returns" !lanes[lane].fillable & lanes[lane].result.valid;
    if lanes[lane].fillable & lanes[lane].result.valid then
      lanes[lane].cache[lanes[lane].block].present := true;
      lanes[lane].cache[lanes[lane].block].result := lanes[lane].result;
    end;
    undefine lanes[lane].fillable;
    lanes[lane].stage := LANE_RESPONSE;
  end;

  rule "invalidate"
    lanes[lane].invalidate
  ==>
  begin
    lanes[lane].invalidate := false;
    drop_sequence(lane);
    invalidate_done[lane] := true;
  end;

  -- Same cycle: the fill is written first and the invalidate clears after
  -- it, which is how the lane resolves the collision.
  rule "return and invalidate in one cycle"
    lanes[lane].stage = LANE_RETURN & lanes[lane].invalidate
  ==>
  begin
    if lanes[lane].fillable & lanes[lane].result.valid then
      lanes[lane].cache[lanes[lane].block].present := true;
      lanes[lane].cache[lanes[lane].block].result := lanes[lane].result;
    end;
    cover "fill and invalidate in one cycle" lanes[lane].fillable & lanes[lane].result.valid;
    lanes[lane].invalidate := false;
    drop_sequence(lane);
    invalidate_done[lane] := true;
    assert forall block : block_t do !lanes[lane].cache[block].present end
      "fill won over an invalidate in the same cycle";
    undefine lanes[lane].fillable;
    lanes[lane].stage := LANE_RESPONSE;
  end;

  rule "response handshake"
    lanes[lane].stage = LANE_RESPONSE
  ==>
  var result : entry_t;
  begin
    result := lanes[lane].result;

    -- A gather that overlaps a release may return a page that has already
    -- been freed and reused, so its result is not checked.
    if !lanes[lane].overlap then
      assert allows(lanes[lane].allowed, result) "gather returned a page it may not see";
      if result.valid & command.state != COMMAND_IDLE & command.kind = COMMAND_COPY then
        if !isundefined(command.destination) then
          if result.page = command.destination then
            assert command.copied "new page returned before the copy handshake";
          end;
        end;
      end;
    end;
    clear_lane(lane);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "faults are never cached"
  forall lane : lane_t do forall block : block_t do
    lanes[lane].cache[block].present -> lanes[lane].cache[block].result.valid
  end end;

invariant "caches agree with the table between commands"
  command.state = COMMAND_IDLE ->
  forall lane : lane_t do forall block : block_t do
    lanes[lane].cache[block].present ->
      same_entry(lanes[lane].cache[block].result, table[block])
  end end;

invariant "a stale cached page belongs to a command not yet invalidated there"
  forall lane : lane_t do forall block : block_t do
    (lanes[lane].cache[block].present
     & !same_entry(lanes[lane].cache[block].result, table[block]))
    -> (command.state = COMMAND_POP
        | command.state = COMMAND_COPY_WAIT
        | command.state = COMMAND_WRITE_WAIT
        | command.state = COMMAND_CLEAR_WAIT
        | (command.state = COMMAND_INVALIDATE_WAIT & lanes[lane].invalidate))
  end end;

invariant "free pages have no references"
  forall page : page_t do
    free_page[page] -> (references[page] = 0 & holders(page) = 0)
  end;

invariant "counts equal references"
  forall page : page_t do
    references[page] = holders(page)
  end;

invariant "new page not in the table before the copy handshake"
  (command.state != COMMAND_IDLE & command.kind = COMMAND_COPY & !command.copied)
  -> forall block : block_t do
       !(table[block].valid & !isundefined(command.destination)
         & table[block].page = command.destination)
     end;

liveness "every command and gather can finish"
  command.state = COMMAND_IDLE & bank.phase = BANK_IDLE
  & forall lane : lane_t do lanes[lane].stage = LANE_IDLE & !lanes[lane].invalidate end;
