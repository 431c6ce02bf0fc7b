# =============================================================================
# sch_model.py : reference model of the scheduling rules
# =============================================================================
"""Transaction-level model of TARTU-SCH as its interface specification states it.

The model keeps the group queues, ordered lists, waiter queues, atomic holders,
port limits and error counters. Time is not modelled: ``settle`` applies every
step that the rules allow until nothing changes. ``PinChecker`` checks a trace
of pin events against the rules that a testbench can see.
"""

from collections import deque
from dataclasses import dataclass, field

N_INFLIGHT = 128
NUM_PORTS = 16
NUM_SLOTS = 4096

ORDERED, ATOMIC, UNTAGGED, GRANT = 0, 1, 2, 3
SWITCH, COMPLETE = 1, 2

ERRORS = ("parity", "format", "empty_group", "command", "handle", "state")
REGISTER = {
    "parity": 0x020, "format": 0x024, "empty_group": 0x028,
    "command": 0x02C, "handle": 0x030, "state": 0x034,
    "enqueue": 0x010, "dequeue": 0x014, "free_slots": 0x008,
}


# -----------------------------------------------------------------------------
# Word formats
# -----------------------------------------------------------------------------
def descriptor_parity(descriptor):
    return sum((bin((descriptor >> (8 * i)) & 0xFF).count("1") & 1) << i for i in range(8))


def command_check(body):
    return sum((bin((body >> (11 * i)) & 0x7FF).count("1") & 1) << i for i in range(4))


def list_hash(tag):
    return (tag & 0x3FF) ^ ((tag >> 10) & 0x3FF) ^ ((tag >> 20) & 0x3FF) ^ (tag >> 30)


def atomic_hash(tag):
    return (tag ^ (tag >> 8) ^ (tag >> 16) ^ (tag >> 24)) & 0xFF


def descriptor(tag, tag_type, group, buffer):
    return (tag << 32) | (tag_type << 30) | (group << 26) | buffer


def ingress_word(desc, mcast=0):
    return (descriptor_parity(desc) << 72) | (mcast << 64) | desc


def command_word(opcode, handle, tag_type=0, tag=0):
    body = (tag << 12) | (tag_type << 10) | (handle << 2) | opcode
    return (command_check(body) << 44) | body


def members_of(word):
    return [p for p in range(NUM_PORTS) if (word >> (4 * p + 3)) & 1]


def copy_index(word, port):
    return (word >> (4 * port)) & 7


# -----------------------------------------------------------------------------
# Scheduler
# -----------------------------------------------------------------------------
@dataclass
class Place:
    """One place in an ordered list: a unicast entry or a multicast descriptor.

    An ATOMIC arrival counts as switched from its dispatch, so its place
    keeps no later entry waiting.
    """
    tag: int
    alive: int
    atomic: bool = False


@dataclass
class Entry:
    desc: int
    port: int
    place: Place = None
    atomic_arrival: bool = False
    delivered: bool = False
    holds: int = None
    switch_tag: int = None
    waiting: bool = False


@dataclass
class Port:
    mask: int = 0xFFFF
    limit: int = 8
    count: int = 0
    replicas: deque = field(default_factory=deque)


class Scheduler:
    def __init__(self):
        self.group_table = {}
        self.ports = [Port() for _ in range(NUM_PORTS)]
        self.group_queues = [deque() for _ in range(16)]
        self.lists = {}
        self.waiters = {}
        self.holders = {}
        self.entries = {}
        self.reserved = 0
        self.slots = NUM_SLOTS
        self.errors = dict.fromkeys(ERRORS, 0)
        self.enqueues = 0
        self.dequeues = 0
        self.events = []

    # counters saturate at 16 bits
    def _error(self, name):
        self.errors[name] = min(self.errors[name] + 1, 0xFFFF)
        return name

    def registers(self):
        values = {name: self.errors[name] for name in ERRORS}
        values.update(enqueue=self.enqueues & 0xFFFFFFFF, dequeue=self.dequeues & 0xFFFFFFFF,
                      free_slots=self.slots)
        return values

    # -------------------------------------------------------------------------
    # Ingress
    # -------------------------------------------------------------------------
    def ingress(self, word):
        desc = word & (2**64 - 1)
        mcast = (word >> 64) & 0xFF
        if (word >> 72) != descriptor_parity(desc):
            return self._error("parity")
        tag_type = (desc >> 30) & 3
        if tag_type == GRANT or (mcast and tag_type == ATOMIC):
            return self._error("format")
        tag = desc >> 32
        if mcast:
            table = self.group_table.get(mcast, 0)
            members = members_of(table)
            if not members:
                return self._error("empty_group")
            place = Place(tag, len(members)) if tag_type != UNTAGGED else None
            if place:
                self.lists.setdefault(list_hash(tag), []).append(place)
            for port in members:
                copy = (desc & ~(0xF << 26)) | (copy_index(table, port) << 26)
                self.ports[port].replicas.append((copy, place))
            self.reserved += len(members)
            self.slots -= len(members)
            self.enqueues += len(members)
            return "multicast"
        self.group_queues[(desc >> 26) & 0xF].append(desc)
        self.slots -= 1
        self.enqueues += 1
        return "unicast"

    # -------------------------------------------------------------------------
    # Dispatch
    # -------------------------------------------------------------------------
    def _free_handle(self):
        return next(h for h in range(N_INFLIGHT) if h not in self.entries)

    def _add_entry(self, desc, port, place):
        handle = self._free_handle()
        entry = Entry(desc, port, place)
        self.entries[handle] = entry
        self.ports[port].count += 1
        if (desc >> 30) & 3 == ATOMIC:
            entry.atomic_arrival = True
            entry.switch_tag = desc >> 32
        else:
            self._deliver(handle)
        return handle

    def _deliver(self, handle):
        entry = self.entries[handle]
        entry.delivered = True
        self.dequeues += 1
        self.events.append(("deliver", entry.port, handle, entry.desc))

    def _undelivered_atomic(self, tag):
        return any(e.atomic_arrival and not e.delivered and e.desc >> 32 == tag
                   for e in self.entries.values())

    def dispatch(self):
        moved = False
        for port_number, port in enumerate(self.ports):
            while port.replicas and port.count < port.limit and len(self.entries) < N_INFLIGHT:
                desc, place = port.replicas.popleft()
                self.reserved -= 1
                self._add_entry(desc, port_number, place)
                moved = True
        for group, queue in enumerate(self.group_queues):
            while queue and len(self.entries) + self.reserved < N_INFLIGHT:
                desc = queue[0]
                tag, tag_type = desc >> 32, (desc >> 30) & 3
                if tag_type == ATOMIC and self._undelivered_atomic(tag):
                    break
                ports = [p for p, s in enumerate(self.ports)
                         if (s.mask >> group) & 1 and s.count < s.limit and not s.replicas]
                if not ports:
                    break
                queue.popleft()
                place = None
                if tag_type != UNTAGGED:
                    place = Place(tag, 1, tag_type == ATOMIC)
                    self.lists.setdefault(list_hash(tag), []).append(place)
                self._add_entry(desc, min(ports, key=lambda p: self.ports[p].count), place)
                moved = True
        return moved

    # -------------------------------------------------------------------------
    # Lists, waiter queues and grants
    # -------------------------------------------------------------------------
    def _at_head(self, place):
        if place is None:
            return True
        for other in self.lists[list_hash(place.tag)]:
            if other is place:
                return True
            if other.alive > 0 and not other.atomic:
                return False
        return True

    def _leave(self, place):
        place.alive -= 1
        if place.alive == 0:
            places = self.lists[list_hash(place.tag)]
            while places and places[0].alive == 0:
                places.pop(0)

    def switch_engine(self):
        moved = False
        for handle, entry in sorted(self.entries.items()):
            if entry.switch_tag is not None and not entry.waiting and self._at_head(entry.place):
                if entry.place is not None:
                    self._leave(entry.place)
                    entry.place = None
                self._release(handle)
                self.waiters.setdefault(atomic_hash(entry.switch_tag), deque()).append(handle)
                entry.waiting = True
                moved = True
        for queue in self.waiters.values():
            if queue:
                handle = queue[0]
                entry = self.entries[handle]
                if entry.switch_tag not in self.holders:
                    queue.popleft()
                    self.holders[entry.switch_tag] = handle
                    entry.holds, entry.switch_tag, entry.waiting = entry.switch_tag, None, False
                    if entry.atomic_arrival and not entry.delivered:
                        self._deliver(handle)
                    else:
                        self.events.append(("grant", entry.port, handle, entry.holds))
                    moved = True
        return moved

    def _release(self, handle):
        entry = self.entries[handle]
        if entry.holds is not None:
            del self.holders[entry.holds]
            entry.holds = None

    def settle(self):
        while self.dispatch() | self.switch_engine():
            pass

    # -------------------------------------------------------------------------
    # Commands
    # -------------------------------------------------------------------------
    def command(self, port, word):
        body = word & (2**44 - 1)
        if word >> 44 != command_check(body):
            return self._error("command")
        opcode, handle = word & 3, (word >> 2) & 0xFF
        tag_type, tag = (word >> 10) & 3, word >> 12 & 0xFFFFFFFF
        if opcode in (0, 3) or (opcode == SWITCH and tag_type != ATOMIC):
            return self._error("command")
        entry = self.entries.get(handle)
        if entry is None or entry.port != port or not entry.delivered:
            return self._error("handle")
        if entry.switch_tag is not None:
            return self._error("state")
        if opcode == COMPLETE:
            self._release(handle)
            if entry.place is not None:
                self._leave(entry.place)
            del self.entries[handle]
            self.ports[port].count -= 1
            self.slots += 1
            return "complete"
        entry.switch_tag = tag
        return "switch"


# -----------------------------------------------------------------------------
# Pin-level checker
# -----------------------------------------------------------------------------
class PinChecker:
    """Checks pin events against the rules that the interface states.

    Events are tuples: ("accept", record, tag, tag_type, key, members),
    ("deliver", port, handle, record, tag_type, tag), ("switch", port,
    handle, tag), ("grant", port, handle, tag) and ("complete", port,
    handle). Records are numbered in arrival order, and key names the
    ordering domain (tag and group, or tag and multicast).
    """

    def __init__(self, limits):
        self.limits = limits
        self.records = {}
        self.entries = {}
        self.holders = {}
        self.count = [0] * NUM_PORTS
        self.faults = []

    def _ahead_alive(self, record):
        key = self.records[record]["key"]
        return [r for r, info in self.records.items()
                if r < record and info["key"] == key and info["alive"] > 0]

    def event(self, kind, *args):
        if kind == "accept":
            record, tag, tag_type, key, members = args
            self.records[record] = {"key": key, "alive": members if tag_type == ORDERED else 0}
        elif kind == "deliver":
            port, handle, record, tag_type, tag = args
            if handle in self.entries:
                self.faults.append(f"handle {handle} delivered while held")
            self.count[port] += 1
            if self.count[port] > self.limits[port]:
                self.faults.append(f"port {port} over its limit")
            self.entries[handle] = {"record": record, "in_list": tag_type == ORDERED, "holds": None}
            if tag_type == ATOMIC:
                self._grant(handle, tag, first=True)
        elif kind == "switch":
            port, handle, tag = args
            entry = self.entries[handle]
            self._release(handle)
            entry["first"] = entry["in_list"]
            if entry["in_list"]:
                self.records[entry["record"]]["alive"] -= 1
                entry["in_list"] = False
        elif kind == "grant":
            port, handle, tag = args
            self._grant(handle, tag, first=self.entries[handle].get("first", False))
        elif kind == "complete":
            port, handle = args
            entry = self.entries.pop(handle)
            if entry["holds"] is not None and self.holders.get(entry["holds"]) == handle:
                del self.holders[entry["holds"]]
            if entry["in_list"]:
                self.records[entry["record"]]["alive"] -= 1
            self.count[port] -= 1

    def _grant(self, handle, tag, first):
        if tag in self.holders:
            self.faults.append(f"tag {tag:#x} granted to {handle} while {self.holders[tag]} holds it")
        if first and self._ahead_alive(self.entries[handle]["record"]):
            self.faults.append(f"handle {handle} granted ahead of an earlier entry of its list")
        self.holders[tag] = handle
        self.entries[handle]["holds"] = tag

    def _release(self, handle):
        tag = self.entries[handle]["holds"]
        if tag is not None:
            if self.holders.get(tag) == handle:
                del self.holders[tag]
            self.entries[handle]["holds"] = None


def read_trace(path):
    """Reads a trace file: one event a line, fields separated by blanks."""
    events = []
    with open(path) as lines:
        for line in lines:
            line = line.split("#")[0].split()
            if line:
                events.append((line[0], *[int(x, 0) for x in line[1:]]))
    return events
