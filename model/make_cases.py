#!/usr/bin/env python3
# ============================================================================
# make_cases.py : serial case files for the testbench
# ============================================================================

import argparse
import random
from pathlib import Path

from galatea_model import (
    MIN_FRAME,
    MIN_HEADER,
    SLOT_BYTES,
    SLOTS,
    GalateaModel,
    Opcode,
    SlotState,
    Status,
    payload_pattern,
    signed16,
)

EGRESS_WAIT   = 200
RANDOM_LENGTH = 300
EDGE_LENGTHS  = (14, 15, 31, 32, 33, 59, 60, 61, 63, 64, 65, 1791, 1792, 1793, 1800)

LOAD          = Opcode.LOAD
STORE         = Opcode.STORE
ADJUST_HEAD   = Opcode.ADJUST_HEAD
ADJUST_TAIL   = Opcode.ADJUST_TAIL
ADJUST_META   = Opcode.ADJUST_META
READ_POINTERS = Opcode.READ_POINTERS
TRANSMIT      = Opcode.TRANSMIT
DROP          = Opcode.DROP


# ----------------------------------------------------------------------------
# Record writer
# ----------------------------------------------------------------------------

class CaseWriter:

    def __init__(self, seed=0):
        self.model = GalateaModel()
        self.random = random.Random(seed)
        self.lines = []
        self.records = 0

    def emit(self, line, record=True):
        self.lines.append(line)
        if record:
            self.records += 1

    def pointers(self, slot):
        state = self.model.slots[slot]
        return state.meta, state.data, state.end

    def live_slots(self):
        return [slot for slot in range(SLOTS) if self.model.slots[slot].state == SlotState.READY]

    def free_slots(self):
        return [slot for slot in range(SLOTS) if self.model.slots[slot].state == SlotState.FREE]

    def frame(self, length, seed):
        slot = self.model.in_slot
        assert slot is not None
        self.model.ingress_frame(payload_pattern(seed, length))
        self.emit(f"F {slot} {length} {seed:02x}")
        return slot

    def op(self, code, slot, offset=0, size=0, wdata=0, settle=True):
        response = self.model.op(code, slot, offset, size, wdata)
        assert response.undefined == 0
        self.emit(f"O {code} {slot} {offset & 0xFFFF:04x} {size} {wdata:016x} "
                  f"{response.status} {response.rdata:016x}")
        if code == TRANSMIT and response.status == Status.OK:
            sent = self.model.take_egress()
            assert sent.is_defined()
            self.emit(f"E {sent.slot} {sent.length}")
            payload = bytes(sent.payload)
            for start in range(0, sent.length, 8):
                group = payload[start:start + 8].ljust(8, b"\0")
                self.emit(f"B {int.from_bytes(group, 'little'):016x}", record=False)
            if settle:
                self.wait(EGRESS_WAIT)
        return response

    def wait(self, cycles):
        self.emit(f"W {cycles}")

    # Headroom and bytes past a received frame are undefined, so they are
    # stored over before a LOAD or TRANSMIT can show them.
    def fill(self, slot, start, stop):
        meta, data, end = self.pointers(slot)
        undefined = self.model.undefined_bytes(slot, max(start, meta), min(stop, end))
        while undefined:
            address = undefined[0]
            size = next(code for code in (3, 2, 1, 0) if address + (1 << code) <= min(stop, end))
            self.op(STORE, slot, address - data, size, self.random.getrandbits(64))
            undefined = [byte for byte in undefined if byte >= address + (1 << size)]

    def load(self, slot, offset, size):
        meta, data, end = self.pointers(slot)
        address = data + signed16(offset)
        inside = meta <= address and address + (1 << size) <= end
        if self.model.slots[slot].state == SlotState.READY and inside:
            self.fill(slot, address, address + (1 << size))
        return self.op(LOAD, slot, offset, size)

    def transmit(self, slot, followups=()):
        if self.model.slots[slot].state == SlotState.READY:
            meta, data, end = self.pointers(slot)
            self.fill(slot, data, end)
        response = self.op(TRANSMIT, slot, settle=False)
        for code, offset, size in followups:
            self.op(code, slot, offset, size, self.random.getrandbits(64), settle=False)
        if response.status == Status.OK:
            self.wait(EGRESS_WAIT)
        return response

    # A frame refused with LENGTH is lengthened to the minimum, at its tail
    # where the slot has room, and sent with its new bytes stored over
    def pad_and_send(self, slot):
        meta, data, end = self.pointers(slot)
        missing = MIN_FRAME - (end - data)
        if end + missing <= SLOT_BYTES:
            self.op(ADJUST_TAIL, slot, missing)
        else:
            self.op(ADJUST_HEAD, slot, -missing)
        return self.transmit(slot)

    def text(self):
        return "\n".join(self.lines) + "\n"


# ----------------------------------------------------------------------------
# basic.vec
# ----------------------------------------------------------------------------

def basic_case():
    writer = CaseWriter(seed=0x0B)
    op = writer.op

    # Frames of edge lengths
    short = writer.frame(64, 0x11)
    medium = writer.frame(100, 0x3C)
    long = writer.frame(1800, 0xA5)
    single = writer.frame(1, 0x7E)
    odd = writer.frame(33, 0x01)
    full_beat = writer.frame(32, 0x80)
    for slot in (short, medium, long, single, odd, full_beat):
        op(READ_POINTERS, slot)

    # Loads in one lane, across lanes and across rows
    for offset, size in ((0, 0), (1, 1), (2, 2), (0, 3), (7, 1), (6, 2), (4, 3), (31, 0),
                         (31, 1), (30, 2), (28, 3), (27, 3), (25, 3), (56, 3), (63, 0)):
        writer.load(short, offset, size)
    writer.load(short, 57, 3)
    writer.load(short, -1, 0)
    writer.load(single, 0, 0)
    writer.load(single, 0, 1)
    writer.load(odd, 32, 0)
    writer.load(odd, 25, 3)
    writer.load(long, 1791, 0)
    writer.load(long, 1784, 3)
    writer.load(long, 1785, 3)

    # Stores of every size, then loads over them
    op(STORE, medium, 30, 3, 0x0123456789ABCDEF)
    writer.load(medium, 28, 3)
    writer.load(medium, 32, 2)
    op(STORE, medium, 3, 0, 0xFFFFFFFFFFFFFF5A)
    op(STORE, medium, 62, 1, 0xEEEEEEEEEEEE1234)
    op(STORE, medium, 92, 2, 0xDDDDDDDD89ABCDEF)
    writer.load(medium, 0, 3)
    writer.load(medium, 60, 3)
    writer.load(medium, 92, 3)
    op(STORE, medium, 93, 3, 0)

    # Header push, metadata and tail trim
    op(ADJUST_HEAD, short, -4)
    op(STORE, short, 0, 2, 0x0000000008004500)
    op(ADJUST_META, short, -16)
    op(STORE, short, -16, 3, 0x1122334455667788)
    op(STORE, short, -8, 3, 0x99AABBCCDDEEFF00)
    writer.load(short, -12, 3)
    op(ADJUST_TAIL, short, -8)
    op(READ_POINTERS, short)

    # Egress, and ops to a slot once it is sent
    writer.transmit(short, followups=((STORE, 0, 3), (TRANSMIT, 0, 0), (DROP, 0, 0)))
    op(ADJUST_HEAD, medium, 5)
    writer.transmit(medium)
    writer.transmit(single)
    op(READ_POINTERS, single)
    writer.pad_and_send(single)
    writer.transmit(long)
    op(LOAD, short, 0, 0)
    op(READ_POINTERS, long)

    # DROP, then ops to the freed slot
    op(DROP, odd)
    op(DROP, odd)
    op(LOAD, odd, 0, 0)
    op(STORE, odd, 0, 0, 0xFF)
    op(TRANSMIT, odd)

    # Undefined opcodes and a slot never filled
    for code in range(8, 16):
        op(code, full_beat, code, code & 3, 0x0101010101010101 * code)
    for code in range(8):
        op(code, 31, 0, 0, 0)
    writer.wait(10)

    # Reuse of freed slots
    while writer.model.in_slot not in (short, odd):
        writer.frame(20, writer.records & 0xFF)
    reused = writer.frame(30, 0x5E)
    op(READ_POINTERS, reused)
    writer.load(reused, 22, 3)
    writer.transmit(reused)

    # Lengthened past its end row, the frame sends bytes of the slot's
    # earlier frame
    op(ADJUST_TAIL, reused, 30)
    writer.transmit(reused)
    op(DROP, full_beat)
    return writer


# ----------------------------------------------------------------------------
# adjust.vec
# ----------------------------------------------------------------------------

def adjust_case():
    writer = CaseWriter(seed=0xAD)
    op = writer.op

    # Head: slot base, minimum header, wrap of the offset
    head = writer.frame(64, 0x21)
    for offset in (-257, -256, 256, 51, 50, -307, -306, 0, -1, 0x8000, 0x7FFF):
        op(ADJUST_HEAD, head, offset)
    op(READ_POINTERS, head)

    # Tail: minimum header and slot end
    tail = writer.frame(64, 0x22)
    for offset in (-51, -50, -1, 1778, 1779, 1, 0, -1778, 0x8000, 0x7FFF):
        op(ADJUST_TAIL, tail, offset)
    op(READ_POINTERS, tail)

    # Meta: slot base and data
    meta = writer.frame(64, 0x23)
    for offset in (-257, -256, 257, 256, 1, -1, 0x8000, 0x7FFF):
        op(ADJUST_META, meta, offset)
    op(READ_POINTERS, meta)

    # Head push drags meta
    drag = writer.frame(64, 0x24)
    op(ADJUST_META, drag, -32)
    op(ADJUST_HEAD, drag, -50)
    op(ADJUST_HEAD, drag, -206)
    op(ADJUST_HEAD, drag, -1)
    op(ADJUST_HEAD, drag, 100)
    op(ADJUST_META, drag, 101)
    op(ADJUST_META, drag, 100)

    # Tail against a pulled head
    pulled = writer.frame(64, 0x25)
    op(ADJUST_HEAD, pulled, 30)
    op(ADJUST_TAIL, pulled, -20)
    op(ADJUST_TAIL, pulled, -1)
    op(ADJUST_HEAD, pulled, 1)
    op(ADJUST_HEAD, pulled, 0)
    op(ADJUST_META, pulled, 30)
    op(ADJUST_META, pulled, 1)

    # Full-length frame
    full = writer.frame(1792, 0x26)
    op(ADJUST_TAIL, full, 1)
    op(ADJUST_TAIL, full, 0)
    op(ADJUST_HEAD, full, 1779)
    op(ADJUST_HEAD, full, 1778)
    op(ADJUST_HEAD, full, -2034)
    op(READ_POINTERS, full)

    # Access bounds after each adjust
    bounds = writer.frame(80, 0x27)
    op(ADJUST_META, bounds, -24)
    for size in range(4):
        width = 1 << size
        writer.load(bounds, -24, size)
        writer.load(bounds, -25, size)
        writer.load(bounds, 80 - width, size)
        writer.load(bounds, 81 - width, size)
        op(STORE, bounds, -25, size, 0xFFFFFFFFFFFFFFFF)
        op(STORE, bounds, 81 - width, size, 0xFFFFFFFFFFFFFFFF)
    op(ADJUST_HEAD, bounds, 16)
    op(ADJUST_TAIL, bounds, -16)
    writer.load(bounds, -40, 3)
    writer.load(bounds, -41, 3)
    writer.load(bounds, 40, 3)
    writer.load(bounds, 41, 3)

    # Adjusts of slots that are not READY
    op(ADJUST_HEAD, 31, 0)
    op(ADJUST_TAIL, 31, 0)
    op(ADJUST_META, 31, 0)

    # Egress of adjusted frames, those below 60 bytes padded after LENGTH
    op(ADJUST_TAIL, drag, -(writer.model.slots[drag].end - 320))
    writer.transmit(drag, followups=((ADJUST_HEAD, 0, 0), (ADJUST_TAIL, 0, 0), (ADJUST_META, 0, 0)))
    writer.transmit(pulled)
    writer.pad_and_send(pulled)
    op(ADJUST_TAIL, head, 14 - (writer.model.slots[head].end - writer.model.slots[head].data))
    writer.transmit(head)
    writer.pad_and_send(head)
    op(ADJUST_TAIL, tail, 80)
    writer.transmit(tail)
    op(ADJUST_HEAD, full, 1500)
    writer.transmit(full)
    writer.transmit(bounds)
    writer.pad_and_send(bounds)
    op(DROP, meta)

    # Length rule across 60 bytes, moved by each pointer both ways
    for length, code, first, second in ((64, ADJUST_TAIL, -5, 1), (64, ADJUST_HEAD, 5, -1),
                                        (60, ADJUST_TAIL, -1, 1), (60, ADJUST_HEAD, 1, -1),
                                        (59, ADJUST_TAIL, 0, 1), (59, ADJUST_HEAD, 0, -1)):
        slot = writer.frame(length, 0x30 + length)
        op(code, slot, first)
        writer.transmit(slot)
        op(code, slot, second)
        writer.transmit(slot)
    return writer


# ----------------------------------------------------------------------------
# random_*.vec
# ----------------------------------------------------------------------------

def frame_length(rng):
    if rng.random() < 0.2:
        return rng.choice(EDGE_LENGTHS)
    return rng.randint(14, 1800)


def near(rng, low, high):
    base = rng.choice((low, high, low, high, rng.randint(min(low, high), max(low, high))))
    return base + rng.randint(-2, 2)


def wild(rng):
    return rng.choice((0x8000, 0x7FFF, rng.randrange(0x10000)))


def random_access(writer, rng, slot):
    meta, data, end = writer.pointers(slot)
    size = rng.randrange(4)
    if rng.random() < 0.05:
        offset = wild(rng)
    else:
        offset = near(rng, meta - data, end - data - (1 << size))
    if rng.random() < 0.5:
        writer.op(STORE, slot, offset, size, rng.getrandbits(64))
    else:
        writer.load(slot, offset, size)


def random_adjust(writer, rng, slot):
    meta, data, end = writer.pointers(slot)
    code = rng.choice((ADJUST_HEAD, ADJUST_TAIL, ADJUST_META))
    if rng.random() < 0.05:
        offset = wild(rng)
    elif code == ADJUST_HEAD:
        offset = near(rng, -data, end - MIN_HEADER - data)
        if rng.random() < 0.3:
            offset = meta - data + rng.randint(-2, 2)
    elif code == ADJUST_TAIL:
        offset = near(rng, data + MIN_HEADER - end, SLOT_BYTES - end)
    else:
        offset = near(rng, -meta, data - meta)
    writer.op(code, slot, offset)


def random_transmit(writer, rng, slot):
    meta, data, end = writer.pointers(slot)
    if end - data > 256 and rng.random() < 0.9:
        writer.op(ADJUST_TAIL, slot, data + rng.randint(MIN_HEADER, 200) - end)
    followups = []
    for _ in range(rng.choice((0, 0, 1, 2))):
        code = rng.choice((LOAD, STORE, ADJUST_HEAD, ADJUST_TAIL, ADJUST_META, READ_POINTERS, TRANSMIT, DROP))
        followups.append((code, rng.randint(-8, 8), rng.randrange(4)))
    response = writer.transmit(slot, followups)
    if response.status == Status.LENGTH and writer.model.slots[slot].state == SlotState.READY and rng.random() < 0.6:
        writer.pad_and_send(slot)


def random_drop(writer, rng, slot):
    writer.op(DROP, slot)
    if rng.random() < 0.3:
        code = rng.choice((LOAD, STORE, READ_POINTERS, TRANSMIT, DROP))
        writer.op(code, slot, 0, rng.randrange(4), rng.getrandbits(64))


def random_case(seed, most_live):
    writer = CaseWriter(seed)
    rng = writer.random
    target = rng.randint(2, 8)
    while writer.records < RANDOM_LENGTH:
        model = writer.model
        live = writer.live_slots()
        if rng.random() < 0.04:
            target = rng.choice((rng.randint(1, most_live), most_live))
        if model.in_slot is not None and (not live or len(live) < target and rng.random() < 0.6):
            writer.frame(frame_length(rng), rng.randrange(256))
            continue

        crowded = len(live) > target
        action = rng.choices(
            ("access", "adjust", "pointers", "transmit", "drop", "free", "opcode", "wait"),
            weights=(30, 22, 4, 14 if crowded else 6, 12 if crowded else 4, 4, 2, 2),
        )[0]
        slot = rng.choice(live)
        if action == "access":
            random_access(writer, rng, slot)
        elif action == "adjust":
            random_adjust(writer, rng, slot)
        elif action == "pointers":
            writer.op(READ_POINTERS, slot, rng.randrange(0x10000), rng.randrange(4), rng.getrandbits(64))
        elif action == "transmit":
            random_transmit(writer, rng, slot)
        elif action == "drop":
            random_drop(writer, rng, slot)
        elif action == "free" and writer.free_slots():
            code = rng.randrange(8)
            writer.op(code, rng.choice(writer.free_slots()), rng.randint(-8, 8), rng.randrange(4), rng.getrandbits(64))
        elif action == "opcode":
            writer.op(rng.randint(8, 15), rng.randrange(SLOTS), rng.randrange(0x10000), rng.randrange(4), rng.getrandbits(64))
        else:
            writer.wait(rng.randint(1, 30))
    return writer


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the serial case files.")
    parser.add_argument("--output", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()

    cases = {
        "basic": basic_case(),
        "adjust": adjust_case(),
        "random_1": random_case(seed=1, most_live=12),
        "random_2": random_case(seed=2, most_live=32),
    }
    arguments.output.mkdir(parents=True, exist_ok=True)
    for name, writer in cases.items():
        path = arguments.output / f"{name}.vec"
        path.write_text(writer.text(), encoding="ascii")
        print(f"{path}: {writer.records} records, {len(writer.lines)} lines")


if __name__ == "__main__":
    main()
