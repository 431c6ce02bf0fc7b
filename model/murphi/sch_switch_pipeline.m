-- =============================================================================
-- sch_switch_pipeline.m : cycle model of the tag-switch path and tables
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and fault switch
-- -----------------------------------------------------------------------------
const
  SLOT_COUNT   : 3;
  TAG_COUNT    : 2;
  BUFFER_DEPTH : 2;

  -- FAULT selects one broken rule so that the checks can be seen to fail:
  -- 0 none, 1 link read without forwarding from the write buffer, 2 list
  -- append not serialized against a head removal of the same list, 3 grant
  -- re-test request cleared when a test ends instead of when it starts.
  FAULT        : 0;

type
  Slot        : scalarset(SLOT_COUNT);
  Position    : 0..SLOT_COUNT-1;
  SlotCount   : 0..SLOT_COUNT;
  Tag         : scalarset(TAG_COUNT);
  BufferIndex : 0..BUFFER_DEPTH-1;
  BufferCount : 0..BUFFER_DEPTH;
  Stage       : 0..2;

  EntryState  : enum { ENTRY_FREE, ENTRY_ACTIVE, ENTRY_DONE };
  Progress    : enum { SWITCH_NONE, SWITCH_HEAD, SWITCH_JOIN, SWITCH_QUEUED };
  Field       : enum { FIELD_QUEUE, FIELD_ATOMIC };
  Input       : enum { INPUT_IDLE, INPUT_ORDERED, INPUT_UNTAGGED,
                       INPUT_SWITCH, INPUT_COMPLETE };

  HeadTail : record
    valid : boolean;
    head  : Slot;
    tail  : Slot;
  end;

  -- In-flight entry (one per slot in this model) with its ghost order set
  EntryRecord : record
    state    : EntryState;
    in_list  : boolean;
    linked   : boolean;
    flagged  : boolean;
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

  UnitRecord : record
    busy       : boolean;
    stage      : Stage;
    entry      : Slot;
    word       : HeadTail;
    next_valid : boolean;
    next       : Slot;
  end;

var
  -- macros
  queue_link   : array [Slot] of Slot;
  atomic_link  : array [Slot] of Slot;
  list_word    : HeadTail;
  queue_word   : HeadTail;
  buffer       : array [BufferIndex] of BufferWord;
  buffer_count : BufferCount;

  -- flip-flops
  entries      : array [Slot] of EntryRecord;
  append_unit  : UnitRecord;
  remove_unit  : UnitRecord;
  join_unit    : UnitRecord;
  grant_unit   : UnitRecord;
  list_lock    : boolean;
  queue_lock   : boolean;
  retest       : boolean;
  other_last   : boolean;

  -- ghost copies of the list and the waiter queue
  list_order   : array [Position] of Slot;
  list_length  : SlotCount;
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
  for other : Slot do
    if entries[other].state != ENTRY_FREE then
      entries[other].ahead[s] := false;
    end;
  end;
  -- A freed slot holds no live link, so its words are dead.
  undefine queue_link[s];
  undefine atomic_link[s];
end;

procedure pin_command(s : Slot);
begin
  entries[s].owes := false;
  for other : Slot do
    if entries[other].state != ENTRY_FREE then
      entries[other].ahead[s] := false;
    end;
  end;
end;

function tag_held(t : Tag) : boolean;
begin
  return exists s : Slot do
    entries[s].state = ENTRY_ACTIVE & entries[s].holds & entries[s].held = t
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
-- One clock cycle
-- -----------------------------------------------------------------------------
-- Every unit reads the flip-flops and macro words as they stood at the
-- clock edge, so the copies below are taken first. Writes to the head/tail
-- words land at the end of the cycle, and posted link writes drain one per
-- cycle in which no read uses the link macro. The other flag stands for a
-- link read of dispatch or the free list, which takes the macro for the
-- cycle.
procedure clock(input : Input; var s : Slot; var t : Tag; other : boolean);
var before        : array [Slot] of EntryRecord;
var list_before   : HeadTail;
var queue_before  : HeadTail;
var list_free     : boolean;
var queue_free    : boolean;
var link_busy     : boolean;
var test_tag      : Tag;
var head          : Slot;
var list_settled  : boolean;
begin
  before := entries;
  list_before := list_word;
  queue_before := queue_word;
  list_free := !list_lock;
  queue_free := !queue_lock;
  link_busy := other;
  other_last := other;

  -- Commands and dispatch at the pins
  switch input
  case INPUT_ORDERED, INPUT_UNTAGGED:
    undefine entries[s];
    entries[s].state := ENTRY_ACTIVE;
    entries[s].in_list := input = INPUT_ORDERED;
    entries[s].linked := false;
    entries[s].flagged := false;
    entries[s].progress := SWITCH_NONE;
    entries[s].holds := false;
    entries[s].owes := input = INPUT_ORDERED;
    for other : Slot do
      entries[s].ahead[other] := input = INPUT_ORDERED
                                 & before[other].state = ENTRY_ACTIVE
                                 & before[other].in_list & before[other].owes;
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

  -- Head removal: head/tail read, link read, head/tail write
  if remove_unit.busy & remove_unit.stage = 1 then
    assert remove_unit.word.valid "removal read an empty head/tail word";
    head := remove_unit.word.head;
    assert head = remove_unit.entry "removal is not at the list head";
    assert list_length > 0 & list_order[0] = head "head/tail word lost its head";
    if remove_unit.word.tail = head then
      remove_unit.next_valid := false;
      remove_unit.stage := 2;
    else
      link_busy := true;
      remove_unit.next_valid := true;
      remove_unit.next := read_link(FIELD_QUEUE, head);
      remove_unit.stage := 2;
    end;
  elsif remove_unit.busy & remove_unit.stage = 2 then
    head := remove_unit.entry;
    if remove_unit.next_valid then
      assert list_length > 1 & list_order[1] = remove_unit.next
        "removal read a stale next link";
      list_word.valid := true;
      list_word.head := remove_unit.next;
      list_word.tail := remove_unit.word.tail;
      entries[remove_unit.next].flagged := true;
    else
      assert list_length = 1 "removal emptied a list that has more nodes";
      undefine list_word;
      list_word.valid := false;
    end;
    for i : Position do
      if i + 1 < list_length then
        list_order[i] := list_order[i + 1];
      end;
    end;
    list_length := list_length - 1;
    undefine list_order[list_length];
    if entries[head].state = ENTRY_DONE then
      free_entry(head);
    else
      entries[head].in_list := false;
      entries[head].linked := false;
      entries[head].flagged := false;
      entries[head].progress := SWITCH_JOIN;
    end;
    list_lock := false;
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

  -- Append: head/tail read, then link and head/tail writes
  if append_unit.busy & append_unit.stage = 1 then
    if append_unit.word.valid & buffer_count = BUFFER_DEPTH then
      -- write buffer full; the append waits
    else
      head := append_unit.entry;
      if append_unit.word.valid then
        assert list_length > 0 & list_order[list_length - 1] = append_unit.word.tail
          "append read a stale tail";
        post_write(FIELD_QUEUE, append_unit.word.tail, head);
        list_word.valid := true;
        list_word.head := append_unit.word.head;
        list_word.tail := head;
      else
        assert list_length = 0 "append found an empty word for a busy list";
        list_word.valid := true;
        list_word.head := head;
        list_word.tail := head;
        entries[head].flagged := true;
      end;
      entries[head].linked := true;
      list_order[list_length] := head;
      list_length := list_length + 1;
      list_lock := false;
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

  -- Starts: each unit takes its lock and reads its head/tail word
  if (input = INPUT_ORDERED) then
    append_unit.busy := true;
    append_unit.stage := 1;
    append_unit.entry := s;
    append_unit.word := list_before;
    if FAULT != 2 then
      list_lock := true;
    end;
    list_free := false;
  end;

  if !remove_unit.busy & list_free & !list_lock then
    for x : Slot do
      if !remove_unit.busy & remove_ready(x) then
        remove_unit.busy := true;
        remove_unit.stage := 1;
        remove_unit.entry := x;
        remove_unit.word := list_before;
        list_lock := true;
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
startstate "reset"
begin
  undefine queue_link;
  undefine atomic_link;
  undefine list_word;
  list_word.valid := false;
  undefine queue_word;
  queue_word.valid := false;
  undefine buffer;
  buffer_count := 0;
  undefine entries;
  for s : Slot do
    entries[s].state := ENTRY_FREE;
  end;
  idle_unit(append_unit);
  idle_unit(remove_unit);
  idle_unit(join_unit);
  idle_unit(grant_unit);
  list_lock := false;
  queue_lock := false;
  retest := false;
  other_last := false;
  undefine list_order;
  list_length := 0;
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
  var unused : Tag;
  begin
    clock(INPUT_IDLE, unused_slot, unused, other);
  end;
end;

ruleset s : Slot; other : boolean do
  rule "cycle with ORDERED dispatch"
    entries[s].state = ENTRY_FREE & !append_unit.busy & (FAULT = 2 | !list_lock)
    & (!other | other_allowed())
  ==>
  var chosen_slot : Slot;
  var unused : Tag;
  begin
    chosen_slot := s;
    clock(INPUT_ORDERED, chosen_slot, unused, other);
  end;

  rule "cycle with UNTAGGED dispatch"
    entries[s].state = ENTRY_FREE & (!other | other_allowed())
  ==>
  var chosen_slot : Slot;
  var unused : Tag;
  begin
    chosen_slot := s;
    clock(INPUT_UNTAGGED, chosen_slot, unused, other);
  end;

  rule "cycle with COMPLETE"
    entries[s].state = ENTRY_ACTIVE & entries[s].progress = SWITCH_NONE
    & (!other | other_allowed())
  ==>
  var chosen_slot : Slot;
  var unused : Tag;
  begin
    chosen_slot := s;
    clock(INPUT_COMPLETE, chosen_slot, unused, other);
  end;
end;

ruleset s : Slot; t : Tag; other : boolean do
  rule "cycle with SWITCH"
    entries[s].state = ENTRY_ACTIVE & entries[s].progress = SWITCH_NONE
    & (!other | other_allowed())
  ==>
  var chosen_slot : Slot;
  var chosen : Tag;
  begin
    chosen_slot := s;
    chosen := t;
    clock(INPUT_SWITCH, chosen_slot, chosen, other);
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
  !list_lock
  -> (list_word.valid = (list_length > 0)
      & (list_length > 0
         -> (list_word.head = list_order[0]
             & list_word.tail = list_order[list_length - 1])));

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
