# =============================================================================
# test_model.py : rules and design-review cases on the reference model
# =============================================================================

import pathlib

import pytest

import gen_cases
import sch_model as m

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def only(port, limit=8):
    return {p: (0xFFFF if p == port else 0, limit) for p in range(16)}


def make(ports=None):
    model = m.Scheduler()
    for port, (mask, limit) in (ports or {}).items():
        model.ports[port].mask, model.ports[port].limit = mask, limit
    return model


def held(model, port):
    return {h: e for h, e in model.entries.items() if e.port == port and e.delivered}


def handle_of(model, buffer, port):
    return next(h for h, e in model.entries.items() if e.port == port and e.desc & 0x3FFFFFF == buffer)


def grants(model):
    return [event for event in model.events if event[0] == "grant"]


# -----------------------------------------------------------------------------
# Word formats and checks
# -----------------------------------------------------------------------------
def test_parity_is_even_per_byte():
    desc = m.descriptor(0x12345678, m.ORDERED, 3, 0x155)
    word = m.ingress_word(desc)
    for byte in range(8):
        ones = bin((desc >> (8 * byte)) & 0xFF).count("1") + ((word >> (72 + byte)) & 1)
        assert ones % 2 == 0


def test_ingress_classification_order():
    model = make()
    bad = m.ingress_word(m.descriptor(1, m.GRANT, 0, 1)) ^ (1 << 72)
    assert model.ingress(bad) == "parity"
    assert model.ingress(m.ingress_word(m.descriptor(1, m.GRANT, 0, 2))) == "format"
    assert model.ingress(m.ingress_word(m.descriptor(1, m.ORDERED, 0, 3), 5)) == "empty_group"
    model.group_table[6] = 0x7777_7777_7777_7777
    assert model.ingress(m.ingress_word(m.descriptor(1, m.ORDERED, 0, 4), 6)) == "empty_group"
    assert model.errors["parity"] == 1 and model.errors["format"] == 1 and model.errors["empty_group"] == 2
    assert model.enqueues == 0


def test_command_checks_in_order():
    model = make({0: (1, 8)})
    model.ingress(m.ingress_word(m.descriptor(7, m.ORDERED, 0, 9)))
    model.settle()
    handle = next(iter(held(model, 0)))
    assert model.command(0, m.command_word(m.COMPLETE, handle) ^ (1 << 45)) == "command"
    assert model.command(0, m.command_word(3, 200)) == "command"
    assert model.command(0, m.command_word(m.SWITCH, handle, m.ORDERED, 5)) == "command"
    assert model.command(1, m.command_word(m.COMPLETE, handle)) == "handle"
    assert model.command(0, m.command_word(m.COMPLETE, 130)) == "handle"
    assert model.command(0, m.command_word(m.SWITCH, handle, m.ATOMIC, 5)) == "switch"
    model.settle()
    assert model.command(0, m.command_word(m.COMPLETE, handle)) == "complete"
    assert model.command(0, m.command_word(m.COMPLETE, handle)) == "handle"


def test_error_counters_saturate():
    model = make()
    for _ in range(0x10002):
        model.command(0, m.command_word(0, 1))
    assert model.errors["command"] == 0xFFFF


# -----------------------------------------------------------------------------
# Dispatch, limits and masks
# -----------------------------------------------------------------------------
def test_limit_and_mask():
    model = make({p: (0, 8) for p in range(16)} | {3: (1 << 5, 2)})
    for buffer in range(5):
        model.ingress(m.ingress_word(m.descriptor(buffer, m.UNTAGGED, 5, buffer)))
    model.settle()
    assert len(held(model, 3)) == 2
    assert all(e.port == 3 for e in model.entries.values())
    model.ports[3].limit = 0
    model.command(3, m.command_word(m.COMPLETE, next(iter(held(model, 3)))))
    model.settle()
    assert len(held(model, 3)) == 1


def test_replica_copy_index_and_members():
    model = make()
    model.group_table[4] = 0xA000_0000_0000_00B9
    model.ingress(m.ingress_word(m.descriptor(0x55, m.ORDERED, 0, 0x77), 4))
    model.settle()
    delivered = {e.port: (e.desc >> 26) & 0xF for e in model.entries.values()}
    assert delivered == {0: 1, 1: 3, 15: 2}
    assert model.enqueues == 3 and model.dequeues == 3


def test_second_atomic_arrival_waits_and_other_groups_go_on():
    model = make()
    for buffer in range(3):
        model.ingress(m.ingress_word(m.descriptor(0xAB, m.ATOMIC, 0, buffer)))
    model.ingress(m.ingress_word(m.descriptor(0xCD, m.ORDERED, 1, 10)))
    model.settle()
    undelivered = [e for e in model.entries.values() if e.atomic_arrival and not e.delivered]
    assert len(undelivered) == 1 and len(model.group_queues[0]) == 1
    assert model.holders[0xAB] in model.entries
    assert any(e.desc & 0x3FFFFFF == 10 for e in model.entries.values())


# -----------------------------------------------------------------------------
# Ordering and atomic tags
# -----------------------------------------------------------------------------
def test_switch_waits_for_list_head():
    model = make(only(0))
    for buffer in (1, 2):
        model.ingress(m.ingress_word(m.descriptor(0x77, m.ORDERED, 0, buffer)))
    model.settle()
    first, second = handle_of(model, 1, 0), handle_of(model, 2, 0)
    model.command(0, m.command_word(m.SWITCH, second, m.ATOMIC, 0x900))
    model.settle()
    assert not grants(model)
    model.command(0, m.command_word(m.COMPLETE, first))
    model.settle()
    assert grants(model) == [("grant", 0, second, 0x900)]


def test_grants_follow_switch_order_not_handle_order():
    model = make(only(0))
    for buffer in range(4):
        model.ingress(m.ingress_word(m.descriptor(0x100 + buffer, m.UNTAGGED, 0, buffer)))
    model.settle()
    handles = [handle_of(model, b, 0) for b in range(4)]
    for handle in reversed(handles):
        model.command(0, m.command_word(m.SWITCH, handle, m.ATOMIC, 0x42))
        model.settle()
    order = []
    while len(order) < 4:
        holder = model.holders[0x42]
        order.append(holder)
        model.command(0, m.command_word(m.COMPLETE, holder))
        model.settle()
    assert order == list(reversed(handles))


def test_complete_while_switch_waits_is_a_state_error_and_grant_still_comes():
    model = make(only(0))
    for buffer in (1, 2):
        model.ingress(m.ingress_word(m.descriptor(0x300 + buffer, m.UNTAGGED, 0, buffer)))
    model.settle()
    a, b = handle_of(model, 1, 0), handle_of(model, 2, 0)
    model.command(0, m.command_word(m.SWITCH, a, m.ATOMIC, 0x5))
    model.settle()
    model.command(0, m.command_word(m.SWITCH, b, m.ATOMIC, 0x5))
    model.settle()
    assert model.command(0, m.command_word(m.COMPLETE, b)) == "state"
    model.command(0, m.command_word(m.COMPLETE, a))
    model.settle()
    assert model.holders[0x5] == b


def test_command_ahead_of_its_delivery_is_a_handle_error_and_the_entry_lives_on():
    model = make(only(0))
    model.ingress(m.ingress_word(m.descriptor(0x61, m.UNTAGGED, 0, 1)))
    model.settle()
    holder = handle_of(model, 1, 0)
    model.command(0, m.command_word(m.SWITCH, holder, m.ATOMIC, 0x61))
    model.settle()
    model.ingress(m.ingress_word(m.descriptor(0x61, m.ATOMIC, 0, 2)))
    model.settle()
    arrival = handle_of(model, 2, 0)
    assert not model.entries[arrival].delivered
    assert model.command(0, m.command_word(m.COMPLETE, arrival)) == "handle"
    assert model.command(0, m.command_word(m.SWITCH, arrival, m.ATOMIC, 0x7)) == "handle"
    model.command(0, m.command_word(m.COMPLETE, holder))
    model.settle()
    assert model.entries[arrival].delivered and model.holders[0x61] == arrival
    assert model.command(0, m.command_word(m.COMPLETE, arrival)) == "complete"
    assert not model.entries and model.errors["handle"] == 2


def test_switch_releases_old_tag_when_it_joins_the_new_queue():
    model = make()
    model.ingress(m.ingress_word(m.descriptor(0x10, m.ATOMIC, 0, 1)))
    model.ingress(m.ingress_word(m.descriptor(0x20, m.UNTAGGED, 0, 2)))
    model.ingress(m.ingress_word(m.descriptor(0x30, m.UNTAGGED, 0, 3)))
    model.settle()
    arrival, waiter, blocker = (next(h for h, e in model.entries.items() if e.desc & 0xFF == b) for b in (1, 2, 3))
    model.command(model.entries[blocker].port, m.command_word(m.SWITCH, blocker, m.ATOMIC, 0x99))
    model.command(model.entries[waiter].port, m.command_word(m.SWITCH, waiter, m.ATOMIC, 0x10))
    model.settle()
    model.command(model.entries[arrival].port, m.command_word(m.SWITCH, arrival, m.ATOMIC, 0x99))
    model.settle()
    assert model.holders[0x10] == waiter and model.holders[0x99] == blocker


def test_atomic_arrival_keeps_no_later_entry_waiting():
    model = make(only(0))
    assert m.list_hash(0x40) == m.list_hash(0x441)
    model.ingress(m.ingress_word(m.descriptor(0x9, m.UNTAGGED, 0, 9)))
    model.settle()
    holder = handle_of(model, 9, 0)
    model.command(0, m.command_word(m.SWITCH, holder, m.ATOMIC, 0x441))
    model.settle()
    model.ingress(m.ingress_word(m.descriptor(0x40, m.ORDERED, 0, 1)))
    model.ingress(m.ingress_word(m.descriptor(0x441, m.ATOMIC, 0, 2)))
    model.ingress(m.ingress_word(m.descriptor(0x40, m.ORDERED, 0, 3)))
    model.settle()
    first, last = handle_of(model, 1, 0), handle_of(model, 3, 0)
    model.command(0, m.command_word(m.COMPLETE, first))
    model.command(0, m.command_word(m.SWITCH, last, m.ATOMIC, 0x7))
    model.settle()
    assert ("grant", 0, last, 0x7) in grants(model)
    assert not any(e.delivered for e in model.entries.values() if e.atomic_arrival)


def test_atomic_multicast_is_a_format_error():
    model = make()
    model.group_table[2] = 0x8
    assert model.ingress(m.ingress_word(m.descriptor(0x1, m.ATOMIC, 0, 1), 2)) == "format"
    assert model.errors["format"] == 1 and model.enqueues == 0


# -----------------------------------------------------------------------------
# Design-review cases
# -----------------------------------------------------------------------------
def test_r3_back_pressured_member_keeps_its_reserved_entry():
    model = make({p: (0xFFFF, 15) for p in range(14)} | {14: (0, 8), 15: (0, 0)})
    model.group_table[12] = 0x8800_0000_0000_0000
    model.ingress(m.ingress_word(m.descriptor(0xEE, m.ORDERED, 0, 1), 12))
    for buffer in range(2, 300):
        model.ingress(m.ingress_word(m.descriptor(0xEE, m.ORDERED, buffer % 16, buffer)))
    model.settle()
    for handle, entry in list(model.entries.items()):
        if entry.delivered and entry.place is not None and entry.port < 14:
            model.command(entry.port, m.command_word(m.SWITCH, handle, m.ATOMIC, 0x1))
    model.settle()
    assert len(model.entries) + model.reserved <= m.N_INFLIGHT
    assert model.reserved == 1
    model.ports[15].limit = 8
    model.settle()
    for port in (14, 15):
        replica = next(h for h, e in model.entries.items() if e.port == port)
        model.command(port, m.command_word(m.COMPLETE, replica))
    model.settle()
    assert grants(model)


def test_r4_head_node_frees_done_and_wakes_every_switch_pending_replica():
    model = make()
    model.group_table[11] = 0x00D0_0000
    model.group_table[10] = 0xCBA90
    model.ingress(m.ingress_word(m.descriptor(0x5A, m.ORDERED, 0, 1), 11))
    model.ingress(m.ingress_word(m.descriptor(0x5A, m.ORDERED, 0, 2), 10))
    model.settle()
    blocker = handle_of(model, 1, 5)
    r1, r2, r3, r4 = (handle_of(model, 2, p) for p in range(1, 5))
    model.command(1, m.command_word(m.COMPLETE, r1))
    model.command(2, m.command_word(m.SWITCH, r2, m.ATOMIC, 0x61))
    model.command(3, m.command_word(m.SWITCH, r3, m.ATOMIC, 0x62))
    model.settle()
    assert not grants(model)
    model.command(5, m.command_word(m.COMPLETE, blocker))
    model.settle()
    assert {g[2] for g in grants(model)} == {r2, r3}
    assert r4 in model.entries


def test_r13_multicast_and_unicast_of_one_tag_in_free_order():
    model = make()
    model.group_table[3] = 0x8
    model.ingress(m.ingress_word(m.descriptor(0x7, m.ORDERED, 0, 1)))
    model.ingress(m.ingress_word(m.descriptor(0x7, m.ORDERED, 0, 2), 3))
    model.settle()
    assert model.dequeues == 2


# -----------------------------------------------------------------------------
# Pin checker and generated cases
# -----------------------------------------------------------------------------
def test_checker_accepts_good_trace():
    checker = m.PinChecker([8] * 16)
    for event in m.read_trace(CASES / "trace_good.txt"):
        checker.event(*event)
    assert checker.faults == []


def test_checker_rejects_bad_trace():
    checker = m.PinChecker([8] * 16)
    for event in m.read_trace(CASES / "trace_bad.txt"):
        checker.event(*event)
    assert len(checker.faults) == 2


@pytest.mark.parametrize("name", ["errors.hex", "errors_bad.hex"])
def test_generated_cases_are_current(tmp_path, name):
    gen_cases.write_all(tmp_path)
    assert (tmp_path / name).read_text() == (CASES / name).read_text()
