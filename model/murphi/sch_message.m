-- =============================================================================
-- sch_message.m : message-level model of ordering and atomic grants
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and fault switch
-- -----------------------------------------------------------------------------
const
  PORT_COUNT   : 2;
  TAG_COUNT    : 2;
  GROUP_COUNT  : 1;
  SLOT_COUNT   : 4;
  ENTRY_COUNT  : 3;
  MEMBERS      : 2;
  LIMIT_PORT0  : 2;
  LIMIT_PORT1  : 1;
  LIMIT_MAX    : 2;
  QUEUE_COUNT  : 2;

  -- FAULT selects one broken rule so that the checks can be seen to fail:
  -- 0 none, 1 grant without the holder test, 2 one waiter queue per
  -- {port, hash} with first-match grants, 3 multicast node appended before
  -- its in-flight entries and port limits are reserved, 4 ATOMIC dispatch
  -- without the search for an undelivered ATOMIC arrival of its tag.
  FAULT        : 0;

  -- ARRIVAL_OWES true reads the list-order rule without the exception for
  -- ATOMIC arrivals, whose implicit switch then does not count as a switch
  -- at the pins. The model then fails, as the specification records.
  ARRIVAL_OWES : false;

type
  Port        : 0..PORT_COUNT-1;
  Tag         : scalarset(TAG_COUNT);
  Group       : 0..GROUP_COUNT-1;
  Queue       : 0..QUEUE_COUNT-1;
  Slot        : scalarset(SLOT_COUNT);
  Entry       : scalarset(ENTRY_COUNT);
  SlotIndex   : 0..SLOT_COUNT-1;
  SlotCount   : 0..SLOT_COUNT;
  EntryIndex  : 0..ENTRY_COUNT-1;
  EntryCount  : 0..ENTRY_COUNT;
  Count       : 0..LIMIT_MAX;
  MemberCount : 0..MEMBERS;

  TagType     : enum { ORDERED, ATOMIC, UNTAGGED };
  SlotState   : enum { SLOT_FREE, SLOT_QUEUED, SLOT_UNICAST, SLOT_PARENT,
                       SLOT_REPLICA };
  EntryState  : enum { ENTRY_FREE, ENTRY_RESERVED, ENTRY_ACTIVE };
  Progress    : enum { SWITCH_NONE, SWITCH_HEAD, SWITCH_QUEUED };
  View        : enum { VIEW_NONE, VIEW_HELD, VIEW_PENDING };
  WorkKind    : enum { WORK_DELIVERY, WORK_GRANT };
  Opcode      : enum { OP_SWITCH, OP_COMPLETE };

  SlotRecord : record
    state   : SlotState;
    kind    : TagType;
    tag     : Tag;
    done    : boolean;
    members : MemberCount;
  end;

  -- The scheduler's in-flight entry, the port's view of it, and two ghost
  -- sets for the order checks (entries owed ahead in the list, and waiters
  -- on the same tag that joined earlier).
  EntryRecord : record
    state      : EntryState;
    port       : Port;
    has_slot   : boolean;
    slot       : Slot;
    in_list    : boolean;
    node       : Slot;
    delivered  : boolean;
    progress   : Progress;
    target     : Tag;
    holds      : boolean;
    held       : Tag;
    view       : View;
    view_holds : boolean;
    view_tag   : Tag;
    owes_order : boolean;
    list_ahead : array [Entry] of boolean;
    wait_ahead : array [Entry] of boolean;
  end;

  WorkMessage : record
    valid : boolean;
    kind  : WorkKind;
    entry : Entry;
    tag   : Tag;
  end;

  CommandMessage : record
    valid  : boolean;
    opcode : Opcode;
    entry  : Entry;
    tag    : Tag;
  end;

  ReplicaRecord : record
    valid    : boolean;
    slot     : Slot;
    node     : Slot;
    reserved : boolean;
    entry    : Entry;
  end;

var
  slots        : array [Slot] of SlotRecord;
  entries      : array [Entry] of EntryRecord;
  group_queue  : array [Group] of array [SlotIndex] of Slot;
  group_length : array [Group] of SlotCount;
  list         : array [SlotIndex] of Slot;
  list_length  : SlotCount;
  wait_queue   : array [Queue] of array [EntryIndex] of Entry;
  wait_length  : array [Queue] of EntryCount;
  port_count   : array [Port] of Count;
  work         : array [Port] of WorkMessage;
  command      : array [Port] of CommandMessage;
  replica      : array [Port] of ReplicaRecord;
  repl_busy    : boolean;
  repl_parent  : Slot;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------
function port_limit(p : Port) : Count;
begin
  if p = 0 then
    return LIMIT_PORT0;
  else
    return LIMIT_PORT1;
  end;
end;

function queue_of(e : Entry) : Queue;
begin
  if FAULT = 2 then
    return entries[e].port;
  else
    return 0;
  end;
end;

function free_slots() : SlotCount;
var n : SlotCount;
begin
  n := 0;
  for s : Slot do
    if slots[s].state = SLOT_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_entries() : EntryCount;
var n : EntryCount;
begin
  n := 0;
  for e : Entry do
    if entries[e].state = ENTRY_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function tag_free(t : Tag) : boolean;
begin
  return forall e : Entry do
    !(entries[e].state = ENTRY_ACTIVE & entries[e].holds & entries[e].held = t)
  end;
end;

function at_head(e : Entry) : boolean;
begin
  return !entries[e].in_list | list[0] = entries[e].node;
end;

procedure free_slot(s : Slot);
begin
  undefine slots[s];
  slots[s].state := SLOT_FREE;
end;

procedure free_entry(e : Entry);
begin
  undefine entries[e];
  entries[e].state := ENTRY_FREE;
  for other : Entry do
    if entries[other].state != ENTRY_FREE then
      entries[other].list_ahead[e] := false;
      entries[other].wait_ahead[e] := false;
    end;
  end;
end;

procedure clear_entry_ghosts(e : Entry);
begin
  for other : Entry do
    entries[e].list_ahead[other] := false;
    entries[e].wait_ahead[other] := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Ordered list
-- -----------------------------------------------------------------------------
procedure list_append(s : Slot);
begin
  list[list_length] := s;
  list_length := list_length + 1;
end;

procedure list_pop();
begin
  for i : SlotIndex do
    if i + 1 < list_length then
      list[i] := list[i + 1];
    end;
  end;
  list_length := list_length - 1;
  undefine list[list_length];
end;

-- A new head that is DONE or has no member left is freed, and the next one
-- is taken at once.
procedure list_settle();
var s : Slot;
var finished : boolean;
begin
  finished := true;
  while finished & list_length > 0 do
    s := list[0];
    finished := (slots[s].state = SLOT_UNICAST & slots[s].done)
              | (slots[s].state = SLOT_PARENT & slots[s].members = 0);
    if finished then
      list_pop();
      free_slot(s);
    end;
  end;
end;

function list_position(s : Slot) : SlotIndex;
var position : SlotIndex;
begin
  for i : SlotIndex do
    if i < list_length then
      if list[i] = s then
        position := i;
      end;
    end;
  end;
  return position;
end;

-- Ghost set of entries that are ahead in the list and still owe a command
function owed_ahead(e : Entry) : boolean;
begin
  return entries[e].state != ENTRY_FREE & entries[e].in_list
         & entries[e].owes_order;
end;

-- Take an entry out of its list node (switch-in, or COMPLETE)
procedure leave_node(e : Entry; completed : boolean);
var n : Slot;
begin
  n := entries[e].node;
  if slots[n].state = SLOT_UNICAST then
    if list[0] = n then
      list_pop();
      if completed | entries[e].delivered then
        free_slot(n);
        entries[e].has_slot := false;
        undefine entries[e].slot;
      end;
    elsif completed then
      slots[n].done := true;
      entries[e].has_slot := false;
      undefine entries[e].slot;
    else
      error "switch-in of an entry that does not head its list";
    end;
  else
    assert slots[n].state = SLOT_PARENT "replica node is not a parent";
    assert slots[n].members > 0 "member count underflow";
    slots[n].members := slots[n].members - 1;
  end;
  entries[e].in_list := false;
  undefine entries[e].node;
  list_settle();
end;

-- -----------------------------------------------------------------------------
-- Waiter queues
-- -----------------------------------------------------------------------------
procedure queue_join(e : Entry);
var q : Queue;
begin
  if entries[e].holds then
    entries[e].holds := false;
    undefine entries[e].held;
  end;
  for other : Entry do
    entries[e].wait_ahead[other] :=
      entries[other].state = ENTRY_ACTIVE
      & entries[other].progress = SWITCH_QUEUED
      & entries[other].target = entries[e].target;
  end;
  q := queue_of(e);
  wait_queue[q][wait_length[q]] := e;
  wait_length[q] := wait_length[q] + 1;
  entries[e].progress := SWITCH_QUEUED;
end;

procedure queue_pop(q : Queue);
begin
  for i : EntryIndex do
    if i + 1 < wait_length[q] then
      wait_queue[q][i] := wait_queue[q][i + 1];
    end;
  end;
  wait_length[q] := wait_length[q] - 1;
  undefine wait_queue[q][wait_length[q]];
end;

function grantable(q : Queue) : boolean;
var e : Entry;
begin
  if wait_length[q] = 0 then
    return false;
  end;
  e := wait_queue[q][0];
  return (FAULT = 1 | tag_free(entries[e].target))
         & !work[entries[e].port].valid;
end;

-- -----------------------------------------------------------------------------
-- Dispatch
-- -----------------------------------------------------------------------------
procedure dispatch_entry(e : Entry; p : Port; s : Slot);
begin
  undefine entries[e];
  entries[e].state := ENTRY_ACTIVE;
  entries[e].port := p;
  entries[e].delivered := false;
  entries[e].holds := false;
  entries[e].view := VIEW_NONE;
  entries[e].view_holds := false;
  entries[e].progress := SWITCH_NONE;
  entries[e].has_slot := true;
  entries[e].slot := s;
  entries[e].in_list := false;
  entries[e].owes_order := false;
  clear_entry_ghosts(e);
  port_count[p] := port_count[p] + 1;
end;

procedure deliver(e : Entry; with_tag : boolean);
var p : Port;
begin
  p := entries[e].port;
  assert !work[p].valid "work output busy";
  assert !entries[e].delivered "entry delivered twice";
  work[p].valid := true;
  work[p].kind := WORK_DELIVERY;
  work[p].entry := e;
  if with_tag then
    work[p].tag := entries[e].target;
  else
    undefine work[p].tag;
  end;
  entries[e].delivered := true;
  if entries[e].has_slot & !(entries[e].in_list & entries[e].node = entries[e].slot) then
    free_slot(entries[e].slot);
    entries[e].has_slot := false;
    undefine entries[e].slot;
  end;
end;

function list_ahead_of(e : Entry) : boolean;
begin
  return exists other : Entry do entries[e].list_ahead[other] end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------
startstate "reset"
begin
  undefine slots;
  for s : Slot do
    slots[s].state := SLOT_FREE;
  end;
  undefine entries;
  for e : Entry do
    entries[e].state := ENTRY_FREE;
  end;
  undefine group_queue;
  for g : Group do
    group_length[g] := 0;
  end;
  undefine list;
  list_length := 0;
  undefine wait_queue;
  for q : Queue do
    wait_length[q] := 0;
  end;
  for p : Port do
    port_count[p] := 0;
    undefine work[p];
    work[p].valid := false;
    undefine command[p];
    command[p].valid := false;
    undefine replica[p];
    replica[p].valid := false;
  end;
  repl_busy := false;
  undefine repl_parent;
end;

-- -----------------------------------------------------------------------------
-- Ingress
-- -----------------------------------------------------------------------------
ruleset g : Group; kind : TagType; t : Tag do
  rule "ingress unicast"
    !repl_busy & free_slots() > 0
  ==>
  var s : Slot;
  begin
    for candidate : Slot do
      if slots[candidate].state = SLOT_FREE then
        s := candidate;
      end;
    end;
    undefine slots[s];
    slots[s].state := SLOT_QUEUED;
    slots[s].kind := kind;
    if kind = ATOMIC then
      slots[s].tag := t;
    end;
    group_queue[g][group_length[g]] := s;
    group_length[g] := group_length[g] + 1;
  end;
end;

rule "ingress multicast"
  !repl_busy & free_slots() > 0
==>
var s : Slot;
begin
  for candidate : Slot do
    if slots[candidate].state = SLOT_FREE then
      s := candidate;
    end;
  end;
  undefine slots[s];
  slots[s].state := SLOT_PARENT;
  slots[s].members := MEMBERS;
  repl_busy := true;
  repl_parent := s;
end;

-- -----------------------------------------------------------------------------
-- Replication
-- -----------------------------------------------------------------------------
-- Every member gets a slot, an in-flight entry and a unit of its port's
-- limit before the node is appended.
rule "replicate"
  repl_busy
  & (forall p : Port do !replica[p].valid end)
  & free_slots() >= MEMBERS
  & (FAULT = 3
     | (free_entries() >= MEMBERS
        & forall p : Port do port_count[p] < port_limit(p) end))
==>
var s : Slot;
var e : Entry;
begin
  for p : Port do
    for candidate : Slot do
      if slots[candidate].state = SLOT_FREE then
        s := candidate;
      end;
    end;
    undefine slots[s];
    slots[s].state := SLOT_REPLICA;
    replica[p].valid := true;
    replica[p].slot := s;
    replica[p].node := repl_parent;
    replica[p].reserved := FAULT != 3;
    if FAULT != 3 then
      for candidate : Entry do
        if entries[candidate].state = ENTRY_FREE then
          e := candidate;
        end;
      end;
      dispatch_entry(e, p, s);
      entries[e].state := ENTRY_RESERVED;
      entries[e].in_list := true;
      entries[e].node := repl_parent;
      entries[e].owes_order := true;
      for other : Entry do
        entries[e].list_ahead[other] := owed_ahead(other)
                                        & entries[other].node != repl_parent;
      end;
      replica[p].entry := e;
    end;
  end;
  list_append(repl_parent);
  repl_busy := false;
  undefine repl_parent;
end;

ruleset p : Port; e : Entry do
  rule "dispatch replica"
    replica[p].valid & !work[p].valid
    & (replica[p].reserved
       -> (entries[e].state = ENTRY_RESERVED & replica[p].entry = e))
    & (!replica[p].reserved
       -> (entries[e].state = ENTRY_FREE & port_count[p] < port_limit(p)))
  ==>
  var n : Slot;
  begin
    n := replica[p].node;
    if !replica[p].reserved then
      dispatch_entry(e, p, replica[p].slot);
      entries[e].in_list := true;
      entries[e].node := n;
      entries[e].owes_order := true;
      for other : Entry do
        entries[e].list_ahead[other] := owed_ahead(other)
                                        & list_position(entries[other].node)
                                          < list_position(n);
      end;
    end;
    entries[e].state := ENTRY_ACTIVE;
    deliver(e, false);
    undefine replica[p];
    replica[p].valid := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Unicast dispatch
-- -----------------------------------------------------------------------------
ruleset g : Group; p : Port; e : Entry do
  rule "dispatch unicast"
    group_length[g] > 0
    & entries[e].state = ENTRY_FREE
    & port_count[p] < port_limit(p)
    & (slots[group_queue[g][0]].kind != ATOMIC -> !work[p].valid)
    & (FAULT = 4 | slots[group_queue[g][0]].kind != ATOMIC
       | forall other : Entry do
           !(entries[other].state = ENTRY_ACTIVE & !entries[other].delivered
             & entries[other].progress != SWITCH_NONE
             & entries[other].target = slots[group_queue[g][0]].tag)
         end)
  ==>
  var s : Slot;
  var kind : TagType;
  begin
    s := group_queue[g][0];
    kind := slots[s].kind;
    for i : SlotIndex do
      if i + 1 < group_length[g] then
        group_queue[g][i] := group_queue[g][i + 1];
      end;
    end;
    group_length[g] := group_length[g] - 1;
    undefine group_queue[g][group_length[g]];

    dispatch_entry(e, p, s);
    if kind != UNTAGGED then
      for other : Entry do
        entries[e].list_ahead[other] := owed_ahead(other);
      end;
      slots[s].state := SLOT_UNICAST;
      slots[s].done := false;
      entries[e].in_list := true;
      entries[e].node := s;
      list_append(s);
    else
      slots[s].state := SLOT_UNICAST;
    end;
    undefine slots[s].kind;

    -- ATOMIC arrival: an ORDERED entry with an implicit switch to its tag
    if kind = ATOMIC then
      entries[e].progress := SWITCH_HEAD;
      entries[e].target := slots[s].tag;
      entries[e].owes_order := ARRIVAL_OWES;
    else
      entries[e].owes_order := kind = ORDERED;
      deliver(e, false);
    end;
    undefine slots[s].tag;
  end;
end;

-- -----------------------------------------------------------------------------
-- Tag switch and grant
-- -----------------------------------------------------------------------------
ruleset e : Entry do
  rule "switch-in at list head"
    entries[e].state = ENTRY_ACTIVE
    & entries[e].progress = SWITCH_HEAD
    & entries[e].in_list
    & at_head(e)
  ==>
  begin
    leave_node(e, false);
    queue_join(e);
  end;
end;

ruleset q : Queue do
  rule "grant"
    grantable(q)
    & (FAULT = 2 -> forall other : Queue do other < q -> !grantable(other) end)
  ==>
  var e : Entry;
  var p : Port;
  begin
    e := wait_queue[q][0];
    p := entries[e].port;
    assert !list_ahead_of(e) "granted while an entry ahead in its list is owed";
    assert !(exists other : Entry do entries[e].wait_ahead[other] end)
      "grant out of switch-in order";
    queue_pop(q);
    for other : Entry do
      if entries[other].state != ENTRY_FREE then
        entries[other].wait_ahead[e] := false;
      end;
    end;
    entries[e].progress := SWITCH_NONE;
    entries[e].holds := true;
    entries[e].held := entries[e].target;
    if entries[e].delivered then
      work[p].valid := true;
      work[p].kind := WORK_GRANT;
      work[p].entry := e;
      work[p].tag := entries[e].target;
    else
      deliver(e, true);
    end;
    undefine entries[e].target;
  end;
end;

-- -----------------------------------------------------------------------------
-- Commands
-- -----------------------------------------------------------------------------
ruleset p : Port do
  rule "command"
    command[p].valid
  ==>
  var e : Entry;
  begin
    e := command[p].entry;
    if !(entries[e].state = ENTRY_ACTIVE & entries[e].port = p
         & entries[e].delivered & entries[e].progress = SWITCH_NONE) then
      error "command for an entry that does not expect it";
    end;

    if command[p].opcode = OP_COMPLETE then
      if entries[e].in_list then
        leave_node(e, true);
      elsif entries[e].has_slot then
        free_slot(entries[e].slot);
      end;
      port_count[p] := port_count[p] - 1;
      free_entry(e);
    else
      entries[e].target := command[p].tag;
      entries[e].progress := SWITCH_HEAD;
      if !entries[e].in_list then
        queue_join(e);
      end;
    end;

    undefine command[p];
    command[p].valid := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Ports
-- -----------------------------------------------------------------------------
ruleset p : Port do
  rule "port accepts work"
    work[p].valid
  ==>
  var e : Entry;
  begin
    e := work[p].entry;
    if work[p].kind = WORK_DELIVERY then
      if entries[e].view != VIEW_NONE then
        error "delivery of a handle that the port holds";
      end;
      entries[e].view := VIEW_HELD;
      entries[e].view_holds := !isundefined(work[p].tag);
      if entries[e].view_holds then
        entries[e].view_tag := work[p].tag;
      end;
    else
      if entries[e].view != VIEW_PENDING then
        error "grant of a handle that has no SWITCH pending";
      end;
      entries[e].view := VIEW_HELD;
      entries[e].view_holds := true;
      entries[e].view_tag := work[p].tag;
    end;
    undefine work[p];
    work[p].valid := false;
  end;
end;

ruleset p : Port; e : Entry; t : Tag do
  rule "port sends SWITCH"
    !command[p].valid & entries[e].state = ENTRY_ACTIVE
    & entries[e].port = p & entries[e].view = VIEW_HELD
  ==>
  begin
    command[p].valid := true;
    command[p].opcode := OP_SWITCH;
    command[p].entry := e;
    command[p].tag := t;
    entries[e].view := VIEW_PENDING;
    entries[e].view_holds := false;
    undefine entries[e].view_tag;
    entries[e].owes_order := false;
    for other : Entry do
      if entries[other].state != ENTRY_FREE then
        entries[other].list_ahead[e] := false;
      end;
    end;
  end;
end;

ruleset p : Port; e : Entry do
  rule "port sends COMPLETE"
    !command[p].valid & entries[e].state = ENTRY_ACTIVE
    & entries[e].port = p & entries[e].view = VIEW_HELD
  ==>
  begin
    command[p].valid := true;
    command[p].opcode := OP_COMPLETE;
    command[p].entry := e;
    undefine command[p].tag;
    entries[e].view := VIEW_NONE;
    entries[e].view_holds := false;
    undefine entries[e].view_tag;
    entries[e].owes_order := false;
    for other : Entry do
      if entries[other].state != ENTRY_FREE then
        entries[other].list_ahead[e] := false;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
function view_holders(t : Tag) : 0..ENTRY_COUNT+PORT_COUNT;
var n : 0..ENTRY_COUNT+PORT_COUNT;
begin
  n := 0;
  for e : Entry do
    if entries[e].state = ENTRY_ACTIVE & entries[e].view_holds
       & entries[e].view_tag = t then
      n := n + 1;
    end;
  end;
  for p : Port do
    if work[p].valid & !isundefined(work[p].tag) then
      if work[p].tag = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function port_entries(p : Port) : EntryCount;
var n : EntryCount;
begin
  n := 0;
  for e : Entry do
    if entries[e].state != ENTRY_FREE & entries[e].port = p then
      n := n + 1;
    end;
  end;
  return n;
end;

-- At the pins a tag is held from its grant until the holder's next command
-- is transferred, and a grant on the work output counts as held.
invariant "one holder per atomic tag"
  forall t : Tag do view_holders(t) <= 1 end;

invariant "port count matches its entries"
  forall p : Port do port_count[p] = port_entries(p) end;

invariant "port limit kept"
  forall p : Port do port_count[p] <= port_limit(p) end;

liveness "all work drains"
  !repl_busy
  & list_length = 0
  & (forall s : Slot do slots[s].state = SLOT_FREE end)
  & (forall e : Entry do entries[e].state = ENTRY_FREE end)
  & (forall p : Port do !work[p].valid & !command[p].valid & !replica[p].valid end);
