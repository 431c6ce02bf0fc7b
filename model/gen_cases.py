#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : scripted bench cases with outcomes from the model
# =============================================================================
"""Writes tests/cases/errors.hex and tests/cases/errors_bad.hex.

Each line of a case is one 128-bit step for the testbench (op in bits
127:120). The model runs the same steps and supplies the register values
that the EXPECT steps hold. errors_bad.hex differs in one expected value and
must make the bench fail.
"""

import argparse
import pathlib

import sch_model as m

OP_SEND, OP_GROUP, OP_PORT, OP_SETTLE, OP_COMMAND = 0x01, 0x02, 0x03, 0x04, 0x05
OP_WAIT, OP_EXPECT, OP_MANUAL, OP_GRANTED, OP_NOT_GRANTED = 0x06, 0x07, 0x08, 0x09, 0x0B
OP_DRAIN, OP_END = 0x0A, 0xFF

LITERAL, HELD, FREE, LAST = 0, 1, 2, 3


class Case:
    """Builds the step list and runs each step on the model as it goes."""

    def __init__(self):
        self.lines = []
        self.model = m.Scheduler()
        self.buffers = 0
        self.last_handle = {}

    def _line(self, op, port=0, body=0):
        self.lines.append((op << 120) | (port << 116) | body)

    def port(self, port, mask, limit):
        self._line(OP_PORT, port, (limit << 16) | mask)
        self.model.ports[port].mask, self.model.ports[port].limit = mask, limit

    def manual(self, port, on=1):
        self._line(OP_MANUAL, port, on)

    def group(self, group, word):
        self._line(OP_GROUP, 0, (group << 104) | word)
        self.model.group_table[group] = word

    def descriptor(self, tag, tag_type, group):
        self.buffers += 1
        return m.descriptor(tag, tag_type, group, (self.buffers * 0x2A5B3) & 0x3FFFFFF)

    def send(self, word):
        self._line(OP_SEND, 0, word)
        self.model.ingress(word)

    def settle(self):
        self._line(OP_SETTLE)
        self.model.settle()
        for handle, entry in self.model.entries.items():
            if entry.delivered:
                self.last_handle[(entry.desc & 0x3FFFFFF, entry.port)] = handle

    def _handle(self, mode, buffer, port, literal):
        if mode in (HELD, LAST):
            return self.last_handle[(buffer, port)]
        if mode == FREE:
            return max(h for h in range(m.N_INFLIGHT) if h not in self.model.entries)
        return literal

    def command(self, port, opcode, tag_type=0, tag=0, ref=None, mode=LITERAL, handle=0, flip=0):
        """A command from port; ref is (buffer, holder port) of the entry it names."""
        buffer, ref_port = ref if ref else (0, 0)
        word = m.command_word(opcode, 0, tag_type, tag)
        body = (ref_port << 108) | (buffer << 82) | (mode << 80) | (1 << 79) | (flip << 75) | word
        self._line(OP_COMMAND, port, body | (handle << 2))
        real = self._handle(mode, buffer, ref_port, handle)
        real_word = m.command_word(opcode, real, tag_type, tag) ^ (flip << 44)
        outcome = self.model.command(port, real_word)
        self.model.settle()
        return outcome

    def granted(self, buffer, port, timeout, expected=True):
        self._line(OP_GRANTED if expected else OP_NOT_GRANTED, 0, (port << 108) | (buffer << 82) | timeout)
        holds = self.model.entries[self.last_handle[(buffer, port)]].holds is not None
        assert holds == expected, "the model disagrees with the case"

    def expect_registers(self, wrong=None):
        for name, value in self.model.registers().items():
            if name == wrong:
                value += 1
            self._line(OP_EXPECT, 0, (m.REGISTER[name] << 96) | value)

    def text(self, title):
        head = [f"// {line}" for line in title]
        return "\n".join(head + [f"{line:032x}" for line in self.lines] + [f"{OP_END << 120:032x}", ""])


def errors_case(wrong=None):
    case = Case()
    for port in range(16):
        case.port(port, 1 << port if port < 4 else 0, 8)
    for port in range(4):
        case.manual(port)
    case.group(7, 0)
    case.group(8, 0x7777_7777_7777_7777)
    case.group(9, 0xED00)

    # parity: one data bit of each byte, one parity bit, and parity beside other faults
    for byte in range(8):
        word = m.ingress_word(case.descriptor(0x100 + byte, m.ORDERED, 0))
        case.send(word ^ (1 << (8 * byte + byte % 8)))
    case.send(m.ingress_word(case.descriptor(0x200, m.ORDERED, 0)) ^ (1 << 75))
    bad_type = case.descriptor(0x201, m.GRANT, 1)
    case.send(m.ingress_word(bad_type) ^ (1 << 79))
    case.send(m.ingress_word(case.descriptor(0x202, m.ORDERED, 0), 9) ^ (1 << 72))

    # format and empty groups
    case.send(m.ingress_word(case.descriptor(0x300, m.GRANT, 1)))
    case.send(m.ingress_word(case.descriptor(0x301, m.GRANT, 0), 9))
    case.send(m.ingress_word(case.descriptor(0x302, m.GRANT, 0), 7))
    case.send(m.ingress_word(case.descriptor(0x303, m.ATOMIC, 0), 9))
    case.send(m.ingress_word(case.descriptor(0x400, m.ORDERED, 0), 7))
    case.send(m.ingress_word(case.descriptor(0x401, m.UNTAGGED, 0), 8))

    # four good words, one of them multicast to ports 2 and 3
    first = case.descriptor(0x1111_0001, m.ORDERED, 0)
    second = case.descriptor(0x2222_0002, m.UNTAGGED, 1)
    third = case.descriptor(0x3333_0003, m.ORDERED, 2)
    fourth = case.descriptor(0x4444_0004, m.ORDERED, 0)
    for desc, mcast in ((first, 0), (second, 0), (third, 0), (fourth, 9)):
        case.send(m.ingress_word(desc, mcast))
    case.settle()
    e1, e2, e3, e4 = (first & 0x3FFFFFF, 0), (second & 0x3FFFFFF, 1), (third & 0x3FFFFFF, 2), (fourth & 0x3FFFFFF, 3)

    # malformed commands leave the entry as it was
    for bit in range(4):
        assert case.command(0, m.COMPLETE, ref=e1, mode=HELD, flip=1 << bit) == "command"
    assert case.command(0, 0, ref=e1, mode=HELD) == "command"
    assert case.command(0, 3, ref=e1, mode=HELD) == "command"
    for tag_type in (0, 2, 3):
        assert case.command(0, m.SWITCH, tag_type, 0xABC, ref=e1, mode=HELD) == "command"
    for handle in (128, 200, 255):
        assert case.command(0, m.COMPLETE, handle=handle) == "handle"
    assert case.command(0, m.COMPLETE, ref=e2, mode=HELD) == "handle"
    assert case.command(3, m.SWITCH, 1, 0xA5A5, ref=e1, mode=HELD) == "handle"
    assert case.command(0, m.COMPLETE, mode=FREE) == "handle"

    # a SWITCH that waits for its grant turns later commands of the entry into state errors
    assert case.command(1, m.SWITCH, 1, 0xCAFE_0001, ref=e2, mode=HELD) == "switch"
    case.granted(*e2, 100)
    assert case.command(0, m.SWITCH, 1, 0xCAFE_0001, ref=e1, mode=HELD) == "switch"
    case.granted(*e1, 100, expected=False)
    assert case.command(0, m.COMPLETE, ref=e1, mode=HELD) == "state"
    assert case.command(0, m.SWITCH, 1, 0xCAFE_0002, ref=e1, mode=HELD) == "state"
    assert case.command(1, m.COMPLETE, ref=e2, mode=HELD) == "complete"
    case.granted(*e1, 100)
    assert case.command(1, m.COMPLETE, ref=e2, mode=LAST) == "handle"

    # the rest complete normally
    assert case.command(0, m.COMPLETE, ref=e1, mode=HELD) == "complete"
    assert case.command(2, m.COMPLETE, ref=e3, mode=HELD) == "complete"
    assert case.command(2, m.COMPLETE, ref=(e4[0], 2), mode=HELD) == "complete"
    assert case.command(3, m.COMPLETE, ref=e4, mode=HELD) == "complete"
    case._line(OP_DRAIN)
    case.expect_registers(wrong)
    return case


TITLE = [
    "Generated by model/gen_cases.py from the reference model; do not edit.",
    "Malformed ingress words and commands, and the error counters they leave.",
]
BAD_TITLE = [
    "Generated by model/gen_cases.py from the reference model; do not edit.",
    "As errors.hex, but ERROR_STATE is expected one too high, so the bench must fail.",
]


def write_all(folder):
    folder = pathlib.Path(folder)
    (folder / "errors.hex").write_text(errors_case().text(TITLE))
    (folder / "errors_bad.hex").write_text(errors_case("state").text(BAD_TITLE))


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    write_all(parser.parse_args().out)
