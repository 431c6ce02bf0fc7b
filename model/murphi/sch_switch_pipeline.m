-- =============================================================================
-- sch_switch_pipeline.m : cycle model of the tag-switch path and tables
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and fault switch
-- -----------------------------------------------------------------------------
const
  SLOT_COUNT   : 3;
  TAG_COUNT    : 2;
  LIST_COUNT   : 3;
  COPY_COUNT   : 2;
  BUFFER_DEPTH : 2;

  -- FAULT selects one broken rule so that the checks can be seen to fail:
  -- 0 none, 1 link read without forwarding from the write buffer, 2 list
  -- append not serialized against a head removal of the same list, 3 grant
  -- re-test request cleared when a test ends instead of when it starts,
  -- 4 head/tail copy given up while an operation in flight holds it,
  -- 5 operation not moved onto the copy that an operation ahead of it on
  -- its list takes.
  FAULT        : 0;

type
  Slot        : scalarset(SLOT_COUNT);
  Position    : 0..SLOT_COUNT-1;
  SlotCount   : 0..SLOT_COUNT;
  Tag         : scalarset(TAG_COUNT);
  List        : scalarset(LIST_COUNT);
  Copy        : scalarset(COPY_COUNT);
  BufferIndex : 0..BUFFER_DEPTH-1;
  BufferCount : 0..BUFFER_DEPTH;
  Stage       : 0..3;

  EntryState  : enum { ENTRY_FREE, ENTRY_ACTIVE, ENTRY_DONE };
  Progress    : enum { SWITCH_NONE, SWITCH_HEAD, SWITCH_JOIN, SWITCH_QUEUED };
  Field       : enum { FIELD_QUEUE, FIELD_ATOMIC };
  Input       : enum { INPUT_IDLE, INPUT_ORDERED, INPUT_SWITCH, INPUT_COMPLETE };

  HeadTail : record
    valid : boolean;
    head  : Slot;
    tail  : Slot;
  end;

  -- In-flight entry (one per slot in this model) with its ghost order set
  EntryRecord : record
    state    : EntryState;
    in_list  : boolean;
    flagged  : boolean;
    list     : List;
    progress : Progress;
    target   : Tag;
    holds    : boolean;
    held     : Tag;
    owes     : boolean;
    ahead    : array [Slot] of boolean;
  end;

  BufferWord : record
    field : Field;
    slot  : Slot;
    value : Slot;
  end;

  CopyRecord : record
    valid   : boolean;
    list    : List;
    word    : HeadTail;
    changed : boolean;
  end;

  -- A list unit registers its copy search one cycle before it reads the
  -- head/tail word (cached, copy).
  UnitRecord : record
    busy       : boolean;
    stage      : Stage;
    entry      : Slot;
    list       : List;
    cached     : boolean;
    copy       : Copy;
    word       : HeadTail;
    next_valid : boolean;
    next       : Slot;
  end;

  ListWords : array [List] of HeadTail;
  CopySet   : array [Copy] of CopyRecord;

var
  -- macros
  queue_link   : array [Slot] of Slot;
  atomic_link  : array [Slot] of Slot;
  list_word    : ListWords;
  queue_word   : HeadTail;
  buffer       : array [BufferIndex] of BufferWord;
  buffer_count : BufferCount;

  -- flip-flops
  entries      : array [Slot] of EntryRecord;
  append_unit  : UnitRecord;
  remove_unit  : UnitRecord;
  join_unit    : UnitRecord;
  grant_unit   : UnitRecord;
  copies       : CopySet;
  list_lock    : array [List] of boolean;
  queue_lock   : boolean;
  retest       : boolean;
  other_last   : boolean;

  -- ghost copies of the lists and the waiter queue
  list_order   : array [List] of array [Position] of Slot;
  list_length  : array [List] of SlotCount;
  queue_order  : array [Position] of Slot;
  queue_length : SlotCount;

-- -----------------------------------------------------------------------------
-- Link macro access
-- -----------------------------------------------------------------------------
function read_link(f : Field; s : Slot) : Slot;
var found : boolean;
var value : Slot;
begin
  found := false;
  if FAULT != 1 then
    for i : BufferIndex do
      if i < buffer_count then
        if buffer[i].field = f & buffer[i].slot = s then
          found := true;
          value := buffer[i].value;
        end;
      end;
    end;
  end;
  if !found then
    if f = FIELD_QUEUE then
      if isundefined(queue_link[s]) then
        error "queue link read before it was written";
      end;
      value := queue_link[s];
    else
      if isundefined(atomic_link[s]) then
        error "atomic link read before it was written";
      end;
      value := atomic_link[s];
    end;
  end;
  return value;
end;

procedure post_write(f : Field; s : Slot; v : Slot);
begin
  assert buffer_count < BUFFER_DEPTH "write buffer overflow";
  buffer[buffer_count].field := f;
  buffer[buffer_count].slot := s;
  buffer[buffer_count].value := v;
  buffer_count := buffer_count + 1;
end;

procedure drain_buffer();
begin
  if buffer[0].field = FIELD_QUEUE then
    queue_link[buffer[0].slot] := buffer[0].value;
  else
    atomic_link[buffer[0].slot] := buffer[0].value;
  end;
  for i : BufferIndex do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------
procedure idle_unit(var unit : UnitRecord);
begin
  undefine unit;
  unit.busy := false;
end;

procedure free_entry(s : Slot);
begin
  undefine entries[s];
  entries[s].state := ENTRY_FREE;
  for x : Slot do
    if entries[x].state != ENTRY_FREE then
      entries[x].ahead[s] := false;
    end;
  end;
  -- A freed slot holds no live link, so its words are dead.
  undefine queue_link[s];
  undefine atomic_link[s];
end;

procedure pin_command(s : Slot);
begin
  entries[s].owes := false;
  for x : Slot do
    if entries[x].state != ENTRY_FREE then
      entries[x].ahead[s] := false;
    end;
  end;
end;

function remove_ready(s : Slot) : boolean;
begin
  return entries[s].state != ENTRY_FREE & entries[s].flagged
         & (entries[s].state = ENTRY_DONE
            | (entries[s].state = ENTRY_ACTIVE
               & entries[s].progress = SWITCH_HEAD));
end;

function join_ready(s : Slot) : boolean;
begin
  return entries[s].state = ENTRY_ACTIVE
         & (entries[s].progress = SWITCH_JOIN
            | (entries[s].progress = SWITCH_HEAD & !entries[s].in_list));
end;

-- Other link traffic matters only while a write is posted, and one cycle of
-- it at a time is enough to hold a write past a dependent read.
function other_allowed() : boolean;
begin
  return buffer_count > 0 & !other_last;
end;

-- -----------------------------------------------------------------------------
-- Head/tail words and their copies
-- -----------------------------------------------------------------------------
function same_word(a : HeadTail; b : HeadTail) : boolean;
begin
  return a.valid = b.valid & (!a.valid | (a.head = b.head & a.tail = b.tail));
end;

-- word checked against the ghost list
function matches_list(word : HeadTail; l : List) : boolean;
begin
  return word.valid = (list_length[l] > 0)
         & (!word.valid
            | (word.head = list_order[l][0]
               & word.tail = list_order[l][list_length[l] - 1]));
end;

-- The word that the next operation on a list must find is in its copy, or
-- in the bank when no copy holds the list.
function list_in_step(l : List) : boolean;
begin
  for c : Copy do
    if copies[c].valid & copies[c].list = l then
      return matches_list(copies[c].word, l);
    end;
  end;
  return matches_list(list_word[l], l);
end;

-- Copy search at the start of an operation, registered as its hit. It runs
-- after the writes of the cycle, so a copy taken in this cycle is found and
-- one given up in this cycle is not.
procedure search_copies(var unit : UnitRecord);
begin
  unit.cached := false;
  undefine unit.copy;
  for c : Copy do
    if copies[c].valid & copies[c].list = unit.list then
      unit.cached := true;
      unit.copy := c;
    end;
  end;
end;

-- Head/tail read a cycle after the search, from the copy on a hit and from
-- the bank otherwise, with both as they stood at the clock edge
procedure read_list_word(var unit : UnitRecord; copies_before : CopySet;
                         bank_before : ListWords);
begin
  if unit.cached then
    unit.word := copies_before[unit.copy].word;
  else
    for c : Copy do
      if copies_before[c].valid & copies_before[c].list = unit.list
         & copies_before[c].changed then
        error "bank word read while its copy differs";
      end;
    end;
    unit.word := bank_before[unit.list];
  end;
  assert matches_list(unit.word, unit.list)
    "head/tail word read disagrees with its list";
end;

-- Once its copy has changed, a list's bank word is dead until the copy is
-- given up and written back, so it is left undefined.
procedure set_copy_word(c : Copy; word : HeadTail);
begin
  copies[c].word := word;
  if !copies[c].changed then
    copies[c].changed := !same_word(word, list_word[copies[c].list]);
    if copies[c].changed then
      undefine list_word[copies[c].list];
    end;
  end;
end;

-- Head/tail write into the unit's copy. On a miss a copy is taken, empty
-- copies first and then any other, but never the copy that the other list
-- unit holds. A copy given up is written back to the bank if it has
-- changed. The other unit, if it searched the same list and missed, is
-- moved onto the copy taken, since its bank read would miss this write.
procedure write_list_word(var unit : UnitRecord; var other : UnitRecord;
                          word : HeadTail);
var found  : boolean;
var victim : Copy;
begin
  if unit.cached then
    set_copy_word(unit.copy, word);
  else
    found := false;
    for c : Copy do
      if !found & !(copies[c].valid & copies[c].word.valid)
         & !(FAULT != 4 & other.busy & other.cached & other.copy = c) then
        found := true;
        victim := c;
      end;
    end;
    for c : Copy do
      if !found & !(FAULT != 4 & other.busy & other.cached & other.copy = c) then
        found := true;
        victim := c;
      end;
    end;
    assert found "no head/tail copy free to take";

    if copies[victim].valid & copies[victim].changed then
      list_word[copies[victim].list] := copies[victim].word;
    end;
    copies[victim].valid := true;
    copies[victim].list := unit.list;
    copies[victim].changed := false;
    set_copy_word(victim, word);

    if FAULT != 5 & other.busy & other.stage = 1 & other.list = unit.list
       & !other.cached then
      other.cached := true;
      other.copy := victim;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------
-- Every unit reads the flip-flops and macro words as they stood at the
-- clock edge, so the copies below are taken first. Writes to the head/tail
-- words and copies land at the end of the cycle, and posted link writes
-- drain one per cycle in which no read uses the link macro. The other flag
-- stands for a link read of dispatch or the free list, which takes the
-- macro for the cycle.
procedure clock(input : Input; var s : Slot; var l : List; var t : Tag;
                other : boolean);
var before        : array [Slot] of EntryRecord;
var bank_before   : ListWords;
var copies_before : CopySet;
var queue_before  : HeadTail;
var list_free     : array [List] of boolean;
var queue_free    : boolean;
var link_busy     : boolean;
var test_tag      : Tag;
var head          : Slot;
var list          : List;
var word          : HeadTail;
begin
  before := entries;
  bank_before := list_word;
  copies_before := copies;
  queue_before := queue_word;
  for x : List do
    list_free[x] := !list_lock[x];
  end;
  queue_free := !queue_lock;
  link_busy := other;
  other_last := other;

  -- Commands and dispatch at the pins
  switch input
  case INPUT_ORDERED:
    undefine entries[s];
    entries[s].state := ENTRY_ACTIVE;
    entries[s].in_list := true;
    entries[s].flagged := false;
    entries[s].list := l;
    entries[s].progress := SWITCH_NONE;
    entries[s].holds := false;
    entries[s].owes := true;
    for x : Slot do
      entries[s].ahead[x] := before[x].state = ENTRY_ACTIVE
                             & before[x].in_list & before[x].list = l
                             & before[x].owes;
    end;
  case INPUT_SWITCH:
    pin_command(s);
    entries[s].progress := SWITCH_HEAD;
    entries[s].target := t;
  case INPUT_COMPLETE:
    pin_command(s);
    if entries[s].holds then
      entries[s].holds := false;
      undefine entries[s].held;
      retest := true;
    end;
    if entries[s].in_list then
      entries[s].state := ENTRY_DONE;
    else
      free_entry(s);
    end;
  end;

  -- Head removal: copy search, head/tail read, link read, head/tail write
  if remove_unit.busy & remove_unit.stage = 1 then
    list := remove_unit.list;
    if list_free[list] then
      read_list_word(remove_unit, copies_before, bank_before);
      list_lock[list] := true;
      list_free[list] := false;
      remove_unit.stage := 2;
    end;
  elsif remove_unit.busy & remove_unit.stage = 2 then
    list := remove_unit.list;
    assert remove_unit.word.valid "removal read an empty head/tail word";
    head := remove_unit.word.head;
    assert head = remove_unit.entry "removal is not at the list head";
    assert list_length[list] > 0 & list_order[list][0] = head
      "head/tail word lost its head";
    if remove_unit.word.tail = head then
      remove_unit.next_valid := false;
    else
      link_busy := true;
      remove_unit.next_valid := true;
      remove_unit.next := read_link(FIELD_QUEUE, head);
    end;
    remove_unit.stage := 3;
  elsif remove_unit.busy & remove_unit.stage = 3 then
    list := remove_unit.list;
    head := remove_unit.entry;
    undefine word;
    if remove_unit.next_valid then
      assert list_length[list] > 1 & list_order[list][1] = remove_unit.next
        "removal read a stale next link";
      word.valid := true;
      word.head := remove_unit.next;
      word.tail := remove_unit.word.tail;
      entries[remove_unit.next].flagged := true;
    else
      assert list_length[list] = 1 "removal emptied a list that has more nodes";
      word.valid := false;
    end;
    write_list_word(remove_unit, append_unit, word);
    for i : Position do
      if i + 1 < list_length[list] then
        list_order[list][i] := list_order[list][i + 1];
      end;
    end;
    list_length[list] := list_length[list] - 1;
    undefine list_order[list][list_length[list]];
    if entries[head].state = ENTRY_DONE then
      free_entry(head);
    else
      entries[head].in_list := false;
      entries[head].flagged := false;
      undefine entries[head].list;
      entries[head].progress := SWITCH_JOIN;
    end;
    list_lock[list] := false;
    idle_unit(remove_unit);
  end;

  -- Grant: queue word read, holder test and atomic link read, queue write
  if grant_unit.busy & grant_unit.stage = 1 then
    if !grant_unit.word.valid then
      if FAULT = 3 then
        retest := false;
      end;
      queue_lock := false;
      idle_unit(grant_unit);
    else
      head := grant_unit.word.head;
      test_tag := before[head].target;
      if exists x : Slot do
           before[x].state = ENTRY_ACTIVE & before[x].holds
           & before[x].held = test_tag end then
        if FAULT = 3 then
          retest := false;
        end;
        queue_lock := false;
        idle_unit(grant_unit);
      elsif grant_unit.word.tail != head & link_busy then
        -- link macro taken by the removal read; the test is repeated
      else
        if grant_unit.word.tail != head then
          link_busy := true;
          grant_unit.next_valid := true;
          grant_unit.next := read_link(FIELD_ATOMIC, head);
        else
          grant_unit.next_valid := false;
        end;
        entries[head].holds := true;
        entries[head].held := test_tag;
        grant_unit.entry := head;
        grant_unit.stage := 2;
      end;
    end;
  elsif grant_unit.busy & grant_unit.stage = 2 then
    head := grant_unit.entry;
    assert queue_length > 0 & queue_order[0] = head "grant out of switch-in order";
    assert !(exists x : Slot do entries[head].ahead[x] end)
      "granted while an entry ahead in its list is owed";
    if grant_unit.next_valid then
      assert queue_length > 1 & queue_order[1] = grant_unit.next
        "grant read a stale atomic link";
      queue_word.valid := true;
      queue_word.head := grant_unit.next;
      queue_word.tail := grant_unit.word.tail;
    else
      undefine queue_word;
      queue_word.valid := false;
    end;
    for i : Position do
      if i + 1 < queue_length then
        queue_order[i] := queue_order[i + 1];
      end;
    end;
    queue_length := queue_length - 1;
    undefine queue_order[queue_length];
    entries[head].progress := SWITCH_NONE;
    undefine entries[head].target;
    queue_lock := false;
    retest := true;
    idle_unit(grant_unit);
  end;

  if !link_busy & buffer_count > 0 then
    drain_buffer();
  end;

  -- Append: copy search, head/tail read, then link and head/tail writes
  if append_unit.busy & append_unit.stage = 1 then
    list := append_unit.list;
    if list_free[list] | FAULT = 2 then
      read_list_word(append_unit, copies_before, bank_before);
      if FAULT != 2 then
        list_lock[list] := true;
      end;
      append_unit.stage := 2;
    end;
  elsif append_unit.busy & append_unit.stage = 2 then
    if append_unit.word.valid & buffer_count = BUFFER_DEPTH then
      -- write buffer full; the append waits
    else
      list := append_unit.list;
      head := append_unit.entry;
      undefine word;
      word.valid := true;
      word.tail := head;
      if append_unit.word.valid then
        assert list_length[list] > 0
               & list_order[list][list_length[list] - 1] = append_unit.word.tail
          "append read a stale tail";
        post_write(FIELD_QUEUE, append_unit.word.tail, head);
        word.head := append_unit.word.head;
      else
        assert list_length[list] = 0 "append found an empty word for a busy list";
        word.head := head;
        entries[head].flagged := true;
      end;
      write_list_word(append_unit, remove_unit, word);
      list_order[list][list_length[list]] := head;
      list_length[list] := list_length[list] + 1;
      list_lock[list] := false;
      idle_unit(append_unit);
    end;
  end;

  -- Switch-in: queue word read, then link and queue writes
  if join_unit.busy & join_unit.stage = 1 then
    if join_unit.word.valid & buffer_count = BUFFER_DEPTH then
      -- write buffer full; the switch-in waits
    else
      head := join_unit.entry;
      if join_unit.word.valid then
        post_write(FIELD_ATOMIC, join_unit.word.tail, head);
        queue_word.valid := true;
        queue_word.head := join_unit.word.head;
        queue_word.tail := head;
      else
        queue_word.valid := true;
        queue_word.head := head;
        queue_word.tail := head;
      end;
      if entries[head].holds then
        entries[head].holds := false;
        undefine entries[head].held;
      end;
      entries[head].progress := SWITCH_QUEUED;
      queue_order[queue_length] := head;
      queue_length := queue_length + 1;
      queue_lock := false;
      retest := true;
      idle_unit(join_unit);
    end;
  end;

  -- Starts: list units search the copies, queue units take their lock and
  -- read the queue word
  if input = INPUT_ORDERED then
    append_unit.busy := true;
    append_unit.stage := 1;
    append_unit.entry := s;
    append_unit.list := l;
    search_copies(append_unit);
  end;

  if !remove_unit.busy then
    for x : Slot do
      if !remove_unit.busy & remove_ready(x) then
        remove_unit.busy := true;
        remove_unit.stage := 1;
        remove_unit.entry := x;
        remove_unit.list := entries[x].list;
        search_copies(remove_unit);
      end;
    end;
  end;

  if !join_unit.busy & queue_free & !queue_lock then
    for x : Slot do
      if !join_unit.busy & join_ready(x) then
        join_unit.busy := true;
        join_unit.stage := 1;
        join_unit.entry := x;
        join_unit.word := queue_before;
        queue_lock := true;
      end;
    end;
  end;

  if !grant_unit.busy & retest & queue_free & !queue_lock then
    grant_unit.busy := true;
    grant_unit.stage := 1;
    grant_unit.word := queue_before;
    queue_lock := true;
    if FAULT != 3 then
      retest := false;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------
-- The start state is also the state that a core reset leaves, with the
-- tables cleared, every unit idle and no copy held.
startstate "reset"
begin
  undefine queue_link;
  undefine atomic_link;
  undefine list_word;
  for x : List do
    list_word[x].valid := false;
  end;
  undefine queue_word;
  queue_word.valid := false;
  undefine buffer;
  buffer_count := 0;
  undefine entries;
  for x : Slot do
    entries[x].state := ENTRY_FREE;
  end;
  idle_unit(append_unit);
  idle_unit(remove_unit);
  idle_unit(join_unit);
  idle_unit(grant_unit);
  undefine copies;
  for c : Copy do
    copies[c].valid := false;
  end;
  for x : List do
    list_lock[x] := false;
  end;
  queue_lock := false;
  retest := false;
  other_last := false;
  undefine list_order;
  for x : List do
    list_length[x] := 0;
  end;
  undefine queue_order;
  queue_length := 0;
end;

-- -----------------------------------------------------------------------------
-- Inputs of one cycle
-- -----------------------------------------------------------------------------
ruleset other : boolean do
  rule "cycle without input"
    !other | other_allowed()
  ==>
  var unused_slot : Slot;
  var unused_list : List;
  var unused : Tag;
  begin
    clock(INPUT_IDLE, unused_slot, unused_list, unused, other);
  end;
end;

ruleset s : Slot; l : List; other : boolean do
  rule "cycle with ORDERED dispatch"
    entries[s].state = ENTRY_FREE & !append_unit.busy
    & (!other | other_allowed())
  ==>
  var chosen_slot : Slot;
  var chosen_list : List;
  var unused : Tag;
  begin
    chosen_slot := s;
    chosen_list := l;
    clock(INPUT_ORDERED, chosen_slot, chosen_list, unused, other);
  end;
end;

ruleset s : Slot; other : boolean do
  rule "cycle with COMPLETE"
    entries[s].state = ENTRY_ACTIVE & entries[s].progress = SWITCH_NONE
    & (!other | other_allowed())
  ==>
  var chosen_slot : Slot;
  var unused_list : List;
  var unused : Tag;
  begin
    chosen_slot := s;
    clock(INPUT_COMPLETE, chosen_slot, unused_list, unused, other);
  end;
end;

ruleset s : Slot; t : Tag; other : boolean do
  rule "cycle with SWITCH"
    entries[s].state = ENTRY_ACTIVE & entries[s].progress = SWITCH_NONE
    & (!other | other_allowed())
  ==>
  var chosen_slot : Slot;
  var unused_list : List;
  var chosen : Tag;
  begin
    chosen_slot := s;
    chosen := t;
    clock(INPUT_SWITCH, chosen_slot, unused_list, chosen, other);
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
invariant "one holder per atomic tag"
  forall t : Tag do
    forall a : Slot do
      forall b : Slot do
        (a != b & entries[a].state = ENTRY_ACTIVE & entries[a].holds
         & entries[b].state = ENTRY_ACTIVE & entries[b].holds)
        -> entries[a].held != t | entries[b].held != t
      end
    end
  end;

invariant "list word matches the list"
  forall l : List do
    !list_lock[l] -> list_in_step(l)
  end;

invariant "one copy per list"
  forall a : Copy do
    forall b : Copy do
      (a != b & copies[a].valid & copies[b].valid)
      -> copies[a].list != copies[b].list
    end
  end;

invariant "unchanged copy agrees with its bank word"
  forall c : Copy do
    (copies[c].valid & !copies[c].changed)
    -> same_word(copies[c].word, list_word[copies[c].list])
  end;

invariant "queue word matches the waiter queue"
  !queue_lock
  -> (queue_word.valid = (queue_length > 0)
      & (queue_length > 0
         -> (queue_word.head = queue_order[0]
             & queue_word.tail = queue_order[queue_length - 1])));

-- A waiter that could be granted has a re-test pending or under way, so no
-- wake-up is lost even when no later traffic comes.
invariant "grant re-test pending"
  (queue_length > 0 & !queue_lock & !grant_unit.busy)
  -> (retest
      | exists x : Slot do
          entries[x].state = ENTRY_ACTIVE & entries[x].holds
          & entries[x].held = entries[queue_order[0]].target
        end);

liveness "all work drains"
  (forall s : Slot do entries[s].state = ENTRY_FREE end)
  & !append_unit.busy & !remove_unit.busy & !join_unit.busy
  & !grant_unit.busy & buffer_count = 0;
