-- ----------------------------------------------------------------------------
-- kva_alloc.m  Allocator and command dispatch, cycle by cycle
-- ----------------------------------------------------------------------------

-- Each rule is one core_clk cycle: the rule picks the command offered at the
-- port in that cycle and computes every register's next value.

-- ============================================================================
-- Sizes
-- ============================================================================
const
  PAGE_COUNT     : 4;
  SLOTS_PER_WORD : 2;
  WORD_COUNT     : 3;
  SLOT_COUNT     : SLOTS_PER_WORD * WORD_COUNT;
  SEQUENCE_COUNT : 3;
  BLOCK_COUNT    : 2;
  QUEUE_DEPTH    : 2;
  LOW_THRESHOLD  : 2;
  COUNT_LIMIT    : 3;

type
  page_t     : scalarset(PAGE_COUNT);
  slot_t     : 0..SLOT_COUNT-1;
  word_t     : 0..WORD_COUNT-1;
  lane_t     : 0..SLOTS_PER_WORD-1;
  free_t     : 0..PAGE_COUNT;
  sequence_t : 0..SEQUENCE_COUNT-1;
  block_t    : 0..BLOCK_COUNT-1;
  length_t   : 0..BLOCK_COUNT;
  queue_t    : 0..QUEUE_DEPTH-1;
  fill_t     : 0..QUEUE_DEPTH;
  stored_t   : 0..COUNT_LIMIT;
  ahead_t    : 0..QUEUE_DEPTH+2;

  slot_entry_t : record
    valid : boolean;
    page  : page_t;
  end;

  -- Read-ahead entry: a word being read or held, with its poppable slots
  ahead_state_t : enum {AHEAD_EMPTY, AHEAD_READING, AHEAD_HELD};

  ahead_entry_t : record
    state : ahead_state_t;
    word  : word_t;
    held  : array [lane_t] of boolean;
    data  : array [lane_t] of slot_entry_t;
  end;

  count_op_t : enum {COUNT_INCREMENT, COUNT_DECREMENT};

  count_stage_t : record
    valid : boolean;
    op    : count_op_t;
    page  : page_t;
    value : stored_t;
  end;

  opcode_t : enum {OP_APPEND, OP_FORK, OP_RELEASE};
  status_t : enum {STATUS_OK, STATUS_BUSY, STATUS_CANCELLED, STATUS_RANGE, STATUS_STATE};

  command_t : record
    opcode   : opcode_t;
    sequence : sequence_t;
    parent   : sequence_t;
    -- Earlier accepted commands that name the sequence or the parent and
    -- have not started yet
    ahead    : array [sequence_t] of ahead_t;
  end;

  grow_state_t : enum {GROW_IDLE, GROW_APPEND, GROW_FORK};

-- ============================================================================
-- State
-- ============================================================================
var
  -- Free list
  memory     : array [slot_t] of slot_entry_t;
  head       : slot_t;
  tail       : slot_t;
  free_count : free_t;
  low_free   : boolean;
  read_ahead : array [0..1] of ahead_entry_t;

  -- Reference counts, stored as references minus one
  stored      : array [page_t] of stored_t;
  count_read  : count_stage_t;
  count_write : count_stage_t;

  -- Command queue and engines
  queue        : array [queue_t] of command_t;
  queue_fill   : fill_t;
  grow_state   : grow_state_t;
  grow_command : command_t;
  grow_block   : length_t;
  release_busy : boolean;
  release_command : command_t;
  release_block   : length_t;
  parked       : array [sequence_t] of boolean;
  parked_command : array [sequence_t] of command_t;

  -- Block tables and ghost state
  blocks     : array [sequence_t] of array [block_t] of slot_entry_t;
  length     : array [sequence_t] of length_t;
  references : array [page_t] of 0..SEQUENCE_COUNT * BLOCK_COUNT;
  in_list    : array [page_t] of boolean;
  waiting    : array [sequence_t] of ahead_t;
  outstanding : 0..QUEUE_DEPTH + 1 + SEQUENCE_COUNT;

-- ============================================================================
-- Helpers
-- ============================================================================
function word_of(slot : slot_t) : word_t;
begin
  return slot / SLOTS_PER_WORD;
end;

function lane_of(slot : slot_t) : lane_t;
begin
  return slot % SLOTS_PER_WORD;
end;

function next_slot(slot : slot_t) : slot_t;
begin
  return (slot + 1) % SLOT_COUNT;
end;

function next_word(word : word_t) : word_t;
begin
  return (word + 1) % WORD_COUNT;
end;

-- Slot lies in the list between head and tail
function listed(slot : slot_t) : boolean;
begin
  return (slot + SLOT_COUNT - head) % SLOT_COUNT < free_count;
end;

function names(command : command_t; sequence : sequence_t) : boolean;
begin
  return command.sequence = sequence | (command.opcode = OP_FORK & command.parent = sequence);
end;

function count_in_flight(page : page_t) : boolean;
begin
  return (count_read.valid & count_read.page = page)
       | (count_write.valid & count_write.page = page);
end;

function pop_available() : boolean;
begin
  return read_ahead[0].state = AHEAD_HELD & read_ahead[0].held[lane_of(head)];
end;

function parked_commands() : 0..SEQUENCE_COUNT;
var count : 0..SEQUENCE_COUNT;
begin
  count := 0;
  for sequence : sequence_t do
    if parked[sequence] then
      count := count + 1;
    end;
  end;
  return count;
end;

function listed_pages() : free_t;
var count : 0..SLOT_COUNT;
begin
  count := 0;
  for slot : slot_t do
    if listed(slot) then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_pages() : free_t;
var count : free_t;
begin
  count := 0;
  for page : page_t do
    if in_list[page] then
      count := count + 1;
    end;
  end;
  return count;
end;

function table_references(page : page_t) : 0..SEQUENCE_COUNT * BLOCK_COUNT;
var count : 0..SEQUENCE_COUNT * BLOCK_COUNT;
begin
  count := 0;
  for sequence : sequence_t do
    for block : block_t do
      if blocks[sequence][block].valid then
        if blocks[sequence][block].page = page then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

procedure clear_command(var command : command_t);
begin
  undefine command;
end;

-- Command leaves the waiting set, started or completed without work
procedure leave_waiting(command : command_t; position : queue_t);
begin
  for sequence : sequence_t do
    if names(command, sequence) then
      waiting[sequence] := waiting[sequence] - 1;
      for index : queue_t do
        if index > position & index < queue_fill then
          if names(queue[index], sequence) then
            queue[index].ahead[sequence] := queue[index].ahead[sequence] - 1;
          end;
        end;
      end;
    end;
  end;
end;

procedure check_order(command : command_t);
begin
  for sequence : sequence_t do
    if names(command, sequence) then
      assert command.ahead[sequence] = 0 "command started ahead of an earlier one on its sequence";
    end;
  end;
end;

procedure remove_entry(index : queue_t);
begin
  for later : queue_t do
    if later >= index & later + 1 < queue_fill then
      queue[later] := queue[later + 1];
    end;
  end;
  queue_fill := queue_fill - 1;
  clear_command(queue[queue_fill]);
end;

-- Only a parked append is ever cancelled
procedure complete(command : command_t; status : status_t);
begin
  assert outstanding > 0 "completion without a command";
  assert status != STATUS_CANCELLED | command.opcode = OP_APPEND "cancelled command is not an append";
  outstanding := outstanding - 1;
end;

-- ============================================================================
-- Start state, after the initialization sequencer
-- ============================================================================
startstate "initialized"
begin
  head := 0;
  free_count := PAGE_COUNT;
  low_free := false;

  for slot : slot_t do
    memory[slot].valid := false;
    undefine memory[slot].page;
  end;
  tail := 0;
  for page : page_t do
    memory[tail].valid := true;
    memory[tail].page := page;
    tail := tail + 1;
  end;

  for entry : 0..1 do
    read_ahead[entry].state := AHEAD_HELD;
    read_ahead[entry].word := entry;
    for lane : lane_t do
      read_ahead[entry].held[lane] := true;
      read_ahead[entry].data[lane] := memory[entry * SLOTS_PER_WORD + lane];
    end;
  end;

  for page : page_t do
    stored[page] := 0;
    references[page] := 0;
    in_list[page] := true;
  end;
  count_read.valid := false;
  undefine count_read.op;
  undefine count_read.page;
  undefine count_read.value;
  count_write := count_read;

  for index : queue_t do
    clear_command(queue[index]);
  end;
  queue_fill := 0;
  outstanding := 0;
  grow_state := GROW_IDLE;
  clear_command(grow_command);
  undefine grow_block;
  release_busy := false;
  clear_command(release_command);
  undefine release_block;

  for sequence : sequence_t do
    parked[sequence] := false;
    clear_command(parked_command[sequence]);
    length[sequence] := 0;
    waiting[sequence] := 0;
    for block : block_t do
      blocks[sequence][block].valid := false;
      undefine blocks[sequence][block].page;
    end;
  end;
end;

-- ============================================================================
-- One cycle
-- ============================================================================
procedure cycle(offered : boolean; opcode : opcode_t; sequence : sequence_t; parent : sequence_t);
var
  write_valid   : boolean;
  write_freed   : boolean;
  write_value   : stored_t;
  captured      : count_stage_t;
  issue         : count_stage_t;
  push_valid    : boolean;
  push_page     : page_t;
  page          : page_t;
  issued_now    : boolean;
  base          : slot_t;
  found         : boolean;
  blocked       : boolean;
  command       : command_t;
  owner         : sequence_t;
  target        : sequence_t;
begin
  -- Reference-count write-back stage
  write_valid := false;
  write_freed := false;
  push_valid := false;
  undefine write_value;
  undefine push_page;
  if count_write.valid then
    if count_write.op = COUNT_INCREMENT then
      assert count_write.value < COUNT_LIMIT "reference count overflow";
      write_valid := true;
      write_value := count_write.value + 1;
    elsif count_write.value = 0 then
      -- Last reference: the page goes back to the list and no count is
      -- written, because a free page's count is already 0.
      assert references[count_write.page] = 0 "page freed while referenced";
      write_freed := true;
      push_valid := true;
      push_page := count_write.page;
    else
      write_valid := true;
      write_value := count_write.value - 1;
    end;
  end;

  -- Reference-count read stage, bypassed from the write-back stage
  captured := count_read;
  if count_read.valid then
    captured.value := stored[count_read.page];
    if count_write.valid then
      if count_write.page = count_read.page then
        assert !write_freed "count operation on a page being freed";
        cover "count bypassed from the write-back stage" true;
        captured.value := write_value;
      end;
    end;
  end;

  -- Release engine, first on the count port
  issue.valid := false;
  undefine issue.op;
  undefine issue.page;
  undefine issue.value;
  if release_busy then
    target := release_command.sequence;
    if release_block > 0 then
      page := blocks[target][release_block - 1].page;
      issue.valid := true;
      issue.op := COUNT_DECREMENT;
      issue.page := page;
      references[page] := references[page] - 1;
      blocks[target][release_block - 1].valid := false;
      undefine blocks[target][release_block - 1].page;
      length[target] := release_block - 1;
      release_block := release_block - 1;
    else
      complete(release_command, STATUS_OK);
      release_busy := false;
      clear_command(release_command);
      undefine release_block;
    end;
  end;

  -- Grow engine
  switch grow_state
  case GROW_APPEND:
    target := grow_command.sequence;
    if length[target] = BLOCK_COUNT then
      complete(grow_command, STATUS_RANGE);
    elsif pop_available() then
      page := read_ahead[0].data[lane_of(head)].page;
      assert read_ahead[0].data[lane_of(head)].valid & memory[head].valid & memory[head].page = page
        "pop of a slot that holds no free page";
      assert in_list[page] "pop of a page that is not free";
      read_ahead[0].held[lane_of(head)] := false;
      memory[head].valid := false;
      undefine memory[head].page;
      head := next_slot(head);
      free_count := free_count - 1;
      in_list[page] := false;
      references[page] := 1;
      blocks[target][length[target]].valid := true;
      blocks[target][length[target]].page := page;
      length[target] := length[target] + 1;
      complete(grow_command, STATUS_OK);
    else
      -- Refused: the command waits in its descriptor, not in the queue
      cover "append refused a page" true;
      parked[target] := true;
      parked_command[target] := grow_command;
    end;
    grow_state := GROW_IDLE;
    clear_command(grow_command);
  case GROW_FORK:
    target := grow_command.sequence;
    owner := grow_command.parent;
    if grow_block = 0 & length[target] != 0 then
      complete(grow_command, STATUS_STATE);
      grow_state := GROW_IDLE;
      clear_command(grow_command);
      undefine grow_block;
    elsif grow_block = length[owner] then
      complete(grow_command, STATUS_OK);
      grow_state := GROW_IDLE;
      clear_command(grow_command);
      undefine grow_block;
    elsif !issue.valid then
      page := blocks[owner][grow_block].page;
      issue.valid := true;
      issue.op := COUNT_INCREMENT;
      issue.page := page;
      references[page] := references[page] + 1;
      blocks[target][grow_block].valid := true;
      blocks[target][grow_block].page := page;
      length[target] := grow_block + 1;
      grow_block := grow_block + 1;
    end;
  else
  endswitch;

  -- Read-ahead: move to the next word once the front word is used up
  if word_of(head) != read_ahead[0].word then
    assert read_ahead[1].state != AHEAD_EMPTY & read_ahead[1].word = word_of(head)
      "head left the read-ahead buffer";
    read_ahead[0] := read_ahead[1];
    read_ahead[1].state := AHEAD_EMPTY;
    undefine read_ahead[1].word;
    undefine read_ahead[1].held;
    undefine read_ahead[1].data;
  end;

  -- Read of the next word; the macro returns the data from before this
  -- cycle's push
  issued_now := false;
  if read_ahead[1].state = AHEAD_EMPTY then
    read_ahead[1].state := AHEAD_READING;
    read_ahead[1].word := next_word(read_ahead[0].word);
    base := read_ahead[1].word * SLOTS_PER_WORD;
    for lane : lane_t do
      read_ahead[1].data[lane] := memory[base + lane];
      undefine read_ahead[1].held[lane];
    end;
    issued_now := true;
  end;

  -- Push into its own slot, forwarded into a word that is read ahead or
  -- being read
  if push_valid then
    assert !in_list[push_page] "page pushed twice";
    memory[tail].valid := true;
    memory[tail].page := push_page;
    for entry : 0..1 do
      if read_ahead[entry].state != AHEAD_EMPTY then
        if read_ahead[entry].word = word_of(tail) then
          read_ahead[entry].data[lane_of(tail)] := memory[tail];
          cover "push forwarded into a word being read" read_ahead[entry].state = AHEAD_READING;
          if read_ahead[entry].state = AHEAD_HELD then
            read_ahead[entry].held[lane_of(tail)] := true;
          end;
        end;
      end;
    end;
    tail := next_slot(tail);
    free_count := free_count + 1;
    in_list[push_page] := true;
  end;

  -- Read data lands one cycle after the read
  for entry : 0..1 do
    if read_ahead[entry].state = AHEAD_READING & !(entry = 1 & issued_now) then
      read_ahead[entry].state := AHEAD_HELD;
      base := read_ahead[entry].word * SLOTS_PER_WORD;
      for lane : lane_t do
        read_ahead[entry].held[lane] := listed(base + lane);
      end;
    end;
  end;

  low_free := free_count < LOW_THRESHOLD;

  -- Count macro write and pipeline advance
  if write_valid then
    stored[count_write.page] := write_value;
  end;
  count_write := captured;
  count_read := issue;
  if !count_write.valid then
    undefine count_write.op;
    undefine count_write.page;
    undefine count_write.value;
  end;

  -- Retry of a refused command, lowest sequence first
  found := false;
  if grow_state = GROW_IDLE & pop_available() then
    for candidate : sequence_t do
      if !found & parked[candidate] then
        found := true;
        cover "refused command retried" true;
        grow_command := parked_command[candidate];
        parked[candidate] := false;
        clear_command(parked_command[candidate]);
        grow_state := GROW_APPEND;
      end;
    end;
  end;

  -- Dispatch of the oldest command that may run
  for index : queue_t do
    if !found & index < queue_fill then
      command := queue[index];
      blocked := false;
      for earlier : queue_t do
        if earlier < index then
          for named : sequence_t do
            if names(command, named) & names(queue[earlier], named) then
              blocked := true;
            end;
          end;
        end;
      end;
      for named : sequence_t do
        if names(command, named) then
          if grow_state != GROW_IDLE then
            if names(grow_command, named) then
              blocked := true;
            end;
          end;
          if release_busy then
            if names(release_command, named) then
              blocked := true;
            end;
          end;
        end;
      end;

      if !blocked then
        target := command.sequence;
        if command.opcode = OP_RELEASE then
          if !release_busy then
            found := true;
            if parked[target] then
              cover "release cancels a refused command" true;
              complete(parked_command[target], STATUS_CANCELLED);
              parked[target] := false;
              clear_command(parked_command[target]);
            end;
            release_busy := true;
            release_command := command;
            release_block := length[target];
          end;
        elsif parked[target] | (command.opcode = OP_FORK & parked[command.parent]) then
          found := true;
          cover "command to a refused sequence completes busy" true;
          complete(command, STATUS_BUSY);
        elsif grow_state = GROW_IDLE then
          found := true;
          grow_command := command;
          if command.opcode = OP_APPEND then
            grow_state := GROW_APPEND;
          else
            grow_state := GROW_FORK;
            grow_block := 0;
          end;
        end;

        if found then
          cover "command passes an older waiting one" index > 0;
          check_order(command);
          leave_waiting(command, index);
          remove_entry(index);
        end;
      end;
    end;
  end;

  -- Command port
  if offered then
    assert queue_fill < QUEUE_DEPTH "command accepted into a full queue";
    command.opcode := opcode;
    command.sequence := sequence;
    command.parent := parent;
    for named : sequence_t do
      command.ahead[named] := 0;
      if names(command, named) then
        command.ahead[named] := waiting[named];
        waiting[named] := waiting[named] + 1;
      end;
    end;
    if opcode != OP_FORK then
      undefine command.parent;
    end;
    queue[queue_fill] := command;
    queue_fill := queue_fill + 1;
    outstanding := outstanding + 1;
  end;
end;

-- ============================================================================
-- Cycles
-- ============================================================================
rule "cycle without a command"
  true
==>
begin
  cycle(false, OP_APPEND, 0, 0);
end;

ruleset sequence : sequence_t do
  rule "cycle with append"
    queue_fill < QUEUE_DEPTH
  ==>
  begin
    cycle(true, OP_APPEND, sequence, sequence);
  end;

  rule "cycle with release"
    queue_fill < QUEUE_DEPTH
  ==>
  begin
    cycle(true, OP_RELEASE, sequence, sequence);
  end;
end;

ruleset sequence : sequence_t; parent : sequence_t do
  rule "cycle with fork"
    queue_fill < QUEUE_DEPTH & sequence != parent
  ==>
  begin
    cycle(true, OP_FORK, sequence, parent);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "free count equals pages in the list"
  free_count = listed_pages() & free_count = free_pages()
  & forall slot : slot_t do listed(slot) = memory[slot].valid end;

invariant "listed pages are the free pages"
  forall page : page_t do
    in_list[page] = exists slot : slot_t do memory[slot].valid & memory[slot].page = page end
  end;

invariant "no page is free and referenced"
  forall page : page_t do
    in_list[page] ->
      (references[page] = 0 & stored[page] = 0 & !count_in_flight(page)
       & forall sequence : sequence_t do forall block : block_t do
           !(blocks[sequence][block].valid & blocks[sequence][block].page = page)
         end end)
  end;

invariant "counts equal references"
  forall page : page_t do
    (!in_list[page] & !count_in_flight(page)) ->
      (stored[page] + 1 = references[page] & references[page] = table_references(page))
  end;

invariant "read-ahead holds only free pages"
  forall entry : 0..1 do forall lane : lane_t do
    (read_ahead[entry].state = AHEAD_HELD & read_ahead[entry].held[lane]) ->
      (listed(read_ahead[entry].word * SLOTS_PER_WORD + lane)
       & read_ahead[entry].data[lane].valid
       & read_ahead[entry].data[lane].page = memory[read_ahead[entry].word * SLOTS_PER_WORD + lane].page)
  end end;

invariant "every accepted command completes exactly once"
  outstanding = queue_fill + parked_commands()
                + (grow_state != GROW_IDLE ? 1 : 0) + (release_busy ? 1 : 0);

-- Two words read ahead at one slot per cycle keep the head page held, so an
-- append is refused only when the list is empty.
invariant "a listed page can always be popped"
  free_count > 0 -> pop_available();

invariant "low-free-pages flag follows the free count"
  low_free = (free_count < LOW_THRESHOLD);

liveness "the queue drains"
  queue_fill = 0 & grow_state = GROW_IDLE & !release_busy;

liveness "refused commands resolve"
  forall sequence : sequence_t do !parked[sequence] end;
