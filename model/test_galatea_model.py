# ============================================================================
# test_galatea_model.py : unit tests of the reference model
# ============================================================================

import re
from pathlib import Path

import pytest

from galatea_model import (
    CONTROL_RESET,
    GalateaModel,
    Opcode,
    SlotState,
    Status,
    payload_pattern,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def pointers(data, end, meta):
    return data | (end << 16) | (meta << 32)


def receive(model, length, seed=0x11):
    return model.ingress_frame(payload_pattern(seed, length))


def little_endian(payload, start, size):
    return int.from_bytes(payload[start:start + size], "little")


@pytest.fixture
def model():
    return GalateaModel()


# ----------------------------------------------------------------------------
# Reset and ingress
# ----------------------------------------------------------------------------

def test_reset_state(model):
    assert model.in_slot == 0
    assert all(slot.state == SlotState.FREE for slot in model.slots)
    assert all(model.op(Opcode.READ_POINTERS, slot).status == Status.STATE for slot in range(32))


def test_frame_pointers_after_ingress(model):
    slot = receive(model, 64)
    assert slot == 0
    response = model.op(Opcode.READ_POINTERS, slot)
    assert response.status == Status.OK
    assert response.rdata == pointers(256, 320, 256)


def test_truncation_past_1792_bytes(model):
    payload = payload_pattern(0x5A, 1800)
    slot = model.ingress_frame(payload)
    assert model.op(Opcode.READ_POINTERS, slot).rdata == pointers(256, 2048, 256)
    assert model.op(Opcode.LOAD, slot, 1791, 0).rdata == payload[1791]
    assert model.op(Opcode.LOAD, slot, 1792, 0).status == Status.BOUNDS
    assert model.op(Opcode.ADJUST_TAIL, slot, 1).status == Status.ADJUST


def test_exact_1792_byte_frame(model):
    slot = receive(model, 1792)
    assert model.op(Opcode.READ_POINTERS, slot).rdata == pointers(256, 2048, 256)


@pytest.mark.parametrize("in_bytes, length", [(5, 37), (32, 64), (0, 64), (33, 64), (63, 64)])
def test_in_bytes_of_end_beat(model, in_bytes, length):
    model.ingress_beat(bytes(32), sop=True)
    model.ingress_beat(bytes(32), eop=True, in_bytes=in_bytes)
    assert model.op(Opcode.READ_POINTERS, 0).rdata == pointers(256, 256 + length, 256)


def test_beat_without_start_is_discarded(model):
    model.ingress_beat(bytes(32), eop=True, in_bytes=20)
    assert model.in_slot == 0
    assert model.slots[0].state == SlotState.FREE


def test_start_beat_inside_frame_ends_previous(model):
    model.ingress_beat(payload_pattern(1, 32), sop=True)
    model.ingress_beat(payload_pattern(2, 32))
    model.ingress_beat(payload_pattern(3, 32), sop=True, eop=True, in_bytes=20)
    assert model.op(Opcode.READ_POINTERS, 0).rdata == pointers(256, 320, 256)
    assert model.op(Opcode.READ_POINTERS, 4).rdata == pointers(256, 276, 256)


def test_filling_slot_faults(model):
    model.ingress_beat(bytes(32), sop=True)
    assert model.slots[0].state == SlotState.FILLING
    assert model.op(Opcode.LOAD, 0, 0, 0).status == Status.STATE
    model.ingress_beat(bytes(32), eop=True, in_bytes=32)
    assert model.op(Opcode.LOAD, 0, 0, 0).status == Status.OK


def test_start_beat_needs_an_allocated_slot(model):
    for _ in range(32):
        receive(model, 20)
    assert model.in_slot is None
    with pytest.raises(RuntimeError):
        receive(model, 20)


# ----------------------------------------------------------------------------
# Slot allocator
# ----------------------------------------------------------------------------

def test_round_robin_over_slices(model):
    slots = [receive(model, 20) for _ in range(12)]
    assert slots == [0, 4, 8, 12, 16, 20, 24, 28, 1, 5, 9, 13]


def test_round_robin_skips_full_slices(model):
    for _ in range(32):
        receive(model, 20)
    model.op(Opcode.DROP, 30)
    model.op(Opcode.DROP, 6)
    assert model.in_slot == 30
    assert receive(model, 20) == 30
    assert model.in_slot == 6


def test_allocated_slot_kept_when_another_frees(model):
    receive(model, 20)
    receive(model, 20)
    assert model.in_slot == 8
    model.op(Opcode.DROP, 0)
    assert model.in_slot == 8


def test_free_slot_allocated_when_none_was(model):
    for _ in range(32):
        receive(model, 20)
    model.op(Opcode.DROP, 13)
    assert model.in_slot == 13
    model.op(Opcode.DROP, 22)
    assert model.in_slot == 13
    assert receive(model, 20) == 13
    assert model.in_slot == 22


# ----------------------------------------------------------------------------
# Rule order and responses
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("code", range(8, 16))
def test_undefined_opcode_checked_first(model, code):
    response = model.op(code, 0, 0x7FFF, 3, 0x1234)
    assert response.status == Status.OPCODE
    assert response.rdata == 0


def test_state_checked_before_bounds(model):
    assert model.op(Opcode.LOAD, 0, 5000, 3).status == Status.STATE
    assert model.op(Opcode.ADJUST_HEAD, 0, -5000).status == Status.STATE


def test_faults_change_nothing(model):
    slot = receive(model, 64)
    before = model.op(Opcode.READ_POINTERS, slot).rdata
    for code, offset in [(Opcode.ADJUST_HEAD, -257), (Opcode.ADJUST_TAIL, -51), (Opcode.ADJUST_META, 1)]:
        response = model.op(code, slot, offset)
        assert response.status == Status.ADJUST
        assert response.rdata == 0
    response = model.op(Opcode.STORE, slot, -1, 0, 0xFF)
    assert response.status == Status.BOUNDS
    assert model.op(Opcode.READ_POINTERS, slot).rdata == before
    assert model.op(Opcode.LOAD, slot, 0, 0).rdata == payload_pattern(0x11, 1)[0]


def test_ignored_fields(model):
    slot = receive(model, 64)
    assert model.op(Opcode.READ_POINTERS, slot, 0x1234, 3, 0xFFFF).rdata == pointers(256, 320, 256)
    assert model.op(Opcode.LOAD, slot, 0, 0, 0xFFFF).rdata == payload_pattern(0x11, 1)[0]
    assert model.op(Opcode.ADJUST_META, slot, -8, 2, 0xFFFF).rdata == pointers(256, 320, 248)


def test_offset_is_sixteen_bit_twos_complement(model):
    slot = receive(model, 64)
    assert model.op(Opcode.ADJUST_HEAD, slot, 0xFFFC).rdata == pointers(252, 320, 252)


# ----------------------------------------------------------------------------
# Adjusts
# ----------------------------------------------------------------------------

def test_head_push_of_four_on_64_byte_frame(model):
    slot = receive(model, 64)
    response = model.op(Opcode.ADJUST_HEAD, slot, -4)
    assert response.status == Status.OK
    assert response.rdata & 0xFFFF == 252
    assert response.rdata == pointers(252, 320, 252)


def test_head_push_drags_meta(model):
    slot = receive(model, 64)
    assert model.op(Opcode.ADJUST_META, slot, -32).rdata == pointers(256, 320, 224)
    assert model.op(Opcode.ADJUST_HEAD, slot, -50).rdata == pointers(206, 320, 206)


def test_head_push_within_meta_keeps_meta(model):
    slot = receive(model, 64)
    model.op(Opcode.ADJUST_META, slot, -32)
    assert model.op(Opcode.ADJUST_HEAD, slot, -20).rdata == pointers(236, 320, 224)


def test_head_pull_leaves_meta(model):
    slot = receive(model, 64)
    assert model.op(Opcode.ADJUST_HEAD, slot, 14).rdata == pointers(270, 320, 256)


@pytest.mark.parametrize("offset, status", [(-256, Status.OK), (-257, Status.ADJUST),
                                            (50, Status.OK), (51, Status.ADJUST),
                                            (-32768, Status.ADJUST), (32767, Status.ADJUST)])
def test_head_boundaries(model, offset, status):
    slot = receive(model, 64)
    assert model.op(Opcode.ADJUST_HEAD, slot, offset).status == status


@pytest.mark.parametrize("offset, status", [(-50, Status.OK), (-51, Status.ADJUST),
                                            (1728, Status.OK), (1729, Status.ADJUST),
                                            (-32768, Status.ADJUST), (32767, Status.ADJUST)])
def test_tail_boundaries(model, offset, status):
    slot = receive(model, 64)
    assert model.op(Opcode.ADJUST_TAIL, slot, offset).status == status


@pytest.mark.parametrize("offset, status", [(-256, Status.OK), (-257, Status.ADJUST),
                                            (0, Status.OK), (1, Status.ADJUST),
                                            (-32768, Status.ADJUST), (32767, Status.ADJUST)])
def test_meta_boundaries(model, offset, status):
    slot = receive(model, 64)
    assert model.op(Opcode.ADJUST_META, slot, offset).status == status


def test_meta_follows_pulled_head(model):
    slot = receive(model, 64)
    model.op(Opcode.ADJUST_HEAD, slot, 20)
    assert model.op(Opcode.ADJUST_META, slot, 20).rdata == pointers(276, 320, 276)
    assert model.op(Opcode.ADJUST_META, slot, 1).status == Status.ADJUST


def test_tail_checked_against_moved_head(model):
    slot = receive(model, 64)
    model.op(Opcode.ADJUST_HEAD, slot, 30)
    assert model.op(Opcode.ADJUST_TAIL, slot, -20).rdata == pointers(286, 300, 256)
    assert model.op(Opcode.ADJUST_TAIL, slot, -1).status == Status.ADJUST
    assert model.op(Opcode.ADJUST_HEAD, slot, 1).status == Status.ADJUST


def test_short_frame_fails_header_rule(model):
    slot = receive(model, 10)
    assert model.op(Opcode.ADJUST_HEAD, slot, 0).status == Status.ADJUST
    assert model.op(Opcode.ADJUST_TAIL, slot, 3).status == Status.ADJUST
    assert model.op(Opcode.ADJUST_TAIL, slot, 4).rdata == pointers(256, 270, 256)


# ----------------------------------------------------------------------------
# Loads and stores
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("offset", [0, 1, 4, 7, 12, 24, 27, 28, 31, 60, 92])
@pytest.mark.parametrize("size", [0, 1, 2, 3])
def test_loads_across_lanes_and_rows(model, offset, size):
    payload = payload_pattern(0x3C, 100)
    slot = model.ingress_frame(payload)
    response = model.op(Opcode.LOAD, slot, offset, size)
    assert response.status == Status.OK
    assert response.rdata == little_endian(payload, offset, 1 << size)


def test_store_writes_only_size_bytes(model):
    payload = payload_pattern(0x3C, 100)
    slot = model.ingress_frame(payload)
    assert model.op(Opcode.STORE, slot, 30, 1, 0x1122334455667788).rdata == 0
    expected = bytearray(payload[28:36])
    expected[2:4] = bytes((0x88, 0x77))
    assert model.op(Opcode.LOAD, slot, 28, 3).rdata == int.from_bytes(expected, "little")


def test_store_then_load_across_row(model):
    slot = receive(model, 100)
    model.op(Opcode.STORE, slot, 29, 3, 0x0123456789ABCDEF)
    assert model.op(Opcode.LOAD, slot, 29, 3).rdata == 0x0123456789ABCDEF
    assert model.op(Opcode.LOAD, slot, 32, 1).rdata == 0x6789


@pytest.mark.parametrize("size", [0, 1, 2, 3])
def test_access_bounds(model, size):
    slot = receive(model, 64)
    model.op(Opcode.ADJUST_META, slot, -16)
    width = 1 << size
    assert model.op(Opcode.STORE, slot, -16, size, 0).status == Status.OK
    assert model.op(Opcode.LOAD, slot, -17, size).status == Status.BOUNDS
    assert model.op(Opcode.LOAD, slot, 64 - width, size).status == Status.OK
    assert model.op(Opcode.LOAD, slot, 65 - width, size).status == Status.BOUNDS


def test_metadata_area_is_readable(model):
    slot = receive(model, 64)
    model.op(Opcode.ADJUST_META, slot, -8)
    model.op(Opcode.STORE, slot, -8, 3, 0xCAFEF00D12345678)
    assert model.op(Opcode.LOAD, slot, -6, 2).rdata == 0xF00D1234


def test_headroom_is_undefined_until_written(model):
    slot = receive(model, 64)
    model.op(Opcode.ADJUST_HEAD, slot, -4)
    response = model.op(Opcode.LOAD, slot, 0, 3)
    assert response.status == Status.OK
    assert response.undefined == 0x0F
    model.op(Opcode.STORE, slot, 0, 2, 0xAABBCCDD)
    assert model.op(Opcode.LOAD, slot, 0, 3).undefined == 0


def test_end_row_tail_is_undefined(model):
    slot = receive(model, 40)
    model.op(Opcode.ADJUST_TAIL, slot, 30)
    assert model.op(Opcode.LOAD, slot, 36, 3).undefined == 0xF0
    assert model.undefined_bytes(slot, 256, 326) == list(range(296, 326))


# ----------------------------------------------------------------------------
# TRANSMIT, DROP and egress
# ----------------------------------------------------------------------------

def test_transmit_sends_data_to_end(model):
    payload = payload_pattern(0x77, 80)
    slot = model.ingress_frame(payload)
    model.op(Opcode.ADJUST_HEAD, slot, 6)
    model.op(Opcode.ADJUST_TAIL, slot, -3)
    assert model.op(Opcode.TRANSMIT, slot).status == Status.OK
    assert model.slots[slot].state == SlotState.SENDING
    frame = model.take_egress()
    assert frame.slot == slot
    assert bytes(frame.payload) == payload[6:77]
    assert model.slots[slot].state == SlotState.FREE


def test_transmit_twice_faults_second(model):
    slot = receive(model, 64)
    assert model.op(Opcode.TRANSMIT, slot).status == Status.OK
    response = model.op(Opcode.TRANSMIT, slot)
    assert response.status == Status.STATE
    assert response.rdata == 0
    assert len(model.egress) == 1


def test_ops_after_transmit_fault(model):
    payload = payload_pattern(0x11, 64)
    slot = model.ingress_frame(payload)
    model.op(Opcode.TRANSMIT, slot)
    assert model.op(Opcode.STORE, slot, 0, 3, 0xFFFFFFFFFFFFFFFF).status == Status.STATE
    assert model.op(Opcode.LOAD, slot, 0, 0).status == Status.STATE
    assert model.op(Opcode.ADJUST_TAIL, slot, -10).status == Status.STATE
    assert model.op(Opcode.READ_POINTERS, slot).status == Status.STATE
    assert model.op(Opcode.DROP, slot).status == Status.STATE
    assert bytes(model.take_egress().payload) == payload
    assert model.op(Opcode.STORE, slot, 0, 3, 0).status == Status.STATE


def test_egress_in_transmit_order(model):
    slots = [receive(model, 60 + index, seed=index) for index in range(4)]
    for slot in (slots[2], slots[0], slots[3]):
        model.op(Opcode.TRANSMIT, slot)
    model.op(Opcode.TRANSMIT, slots[0])
    sent = [model.take_egress() for _ in range(3)]
    assert [frame.slot for frame in sent] == [slots[2], slots[0], slots[3]]
    assert [frame.length for frame in sent] == [62, 60, 63]
    assert not model.egress


def test_faulted_transmit_sends_nothing(model):
    assert model.op(Opcode.TRANSMIT, 9).status == Status.STATE
    assert not model.egress


def test_drop_then_reuse(model):
    slot = receive(model, 64)
    assert model.op(Opcode.DROP, slot).status == Status.OK
    assert model.slots[slot].state == SlotState.FREE
    assert model.op(Opcode.DROP, slot).status == Status.STATE
    assert model.op(Opcode.STORE, slot, 0, 0, 1).status == Status.STATE
    assert model.op(Opcode.TRANSMIT, slot).status == Status.STATE
    for _ in range(7):
        receive(model, 20)
    assert model.in_slot == slot
    payload = payload_pattern(0x42, 30)
    assert model.ingress_frame(payload) == slot
    assert model.op(Opcode.READ_POINTERS, slot).rdata == pointers(256, 286, 256)
    assert model.op(Opcode.LOAD, slot, 22, 3).rdata == little_endian(payload, 22, 8)


def test_reuse_keeps_stale_bytes_outside_frame(model):
    slot = receive(model, 64)
    model.op(Opcode.ADJUST_META, slot, -8)
    model.op(Opcode.STORE, slot, -8, 3, 0x0102030405060708)
    model.op(Opcode.DROP, slot)
    for _ in range(7):
        receive(model, 20)
    receive(model, 20)
    model.op(Opcode.ADJUST_META, slot, -8)
    response = model.op(Opcode.LOAD, slot, -8, 3)
    assert response.rdata == 0x0102030405060708
    assert response.undefined == 0


# ----------------------------------------------------------------------------
# Frame length rule
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("length, status", [(1, Status.LENGTH), (14, Status.LENGTH), (59, Status.LENGTH),
                                            (60, Status.OK), (61, Status.OK), (64, Status.OK)])
def test_transmit_length_bound(model, length, status):
    slot = receive(model, length)
    assert model.op(Opcode.TRANSMIT, slot).status == status


def test_length_fault_changes_nothing(model):
    payload = payload_pattern(0x31, 59)
    slot = model.ingress_frame(payload)
    before = model.op(Opcode.READ_POINTERS, slot).rdata
    response = model.op(Opcode.TRANSMIT, slot)
    assert response == model.op(Opcode.TRANSMIT, slot)
    assert (response.status, response.rdata) == (Status.LENGTH, 0)
    assert model.slots[slot].state == SlotState.READY
    assert not model.egress
    assert model.op(Opcode.READ_POINTERS, slot).rdata == before
    assert model.op(Opcode.LOAD, slot, 58, 0).rdata == payload[58]
    assert ring_read(model, 1, 7).frame[2:] == bytes((0x00, 0x02))
    assert model.op(Opcode.DROP, slot).status == Status.OK
    assert model.slots[slot].state == SlotState.FREE


def test_state_checked_before_length(model):
    assert model.op(Opcode.TRANSMIT, 0).status == Status.STATE
    model.ingress_beat(bytes(32), sop=True)
    assert model.op(Opcode.TRANSMIT, 0).status == Status.STATE
    model.ingress_beat(bytes(32), eop=True, in_bytes=10)
    assert model.op(Opcode.TRANSMIT, 0).status == Status.LENGTH
    short = receive(model, 20)
    assert model.op(Opcode.DROP, short).status == Status.OK
    assert model.op(Opcode.TRANSMIT, short).status == Status.STATE
    slot = receive(model, 60)
    assert model.op(Opcode.TRANSMIT, slot).status == Status.OK
    assert model.op(Opcode.TRANSMIT, slot).status == Status.STATE
    assert len(model.egress) == 1


@pytest.mark.parametrize("length, code, offset, status", [
    (64, Opcode.ADJUST_TAIL, -4, Status.OK), (64, Opcode.ADJUST_TAIL, -5, Status.LENGTH),
    (64, Opcode.ADJUST_HEAD, 4, Status.OK), (64, Opcode.ADJUST_HEAD, 5, Status.LENGTH),
    (60, Opcode.ADJUST_TAIL, -1, Status.LENGTH), (60, Opcode.ADJUST_HEAD, 1, Status.LENGTH),
    (59, Opcode.ADJUST_TAIL, 1, Status.OK), (59, Opcode.ADJUST_HEAD, -1, Status.OK),
    (59, Opcode.ADJUST_META, -1, Status.LENGTH), (60, Opcode.ADJUST_META, -8, Status.OK)])
def test_length_after_adjust(model, length, code, offset, status):
    slot = receive(model, length)
    assert model.op(code, slot, offset).status == Status.OK
    assert model.op(Opcode.TRANSMIT, slot).status == status


def test_length_fault_then_resize_both_ways(model):
    slot = receive(model, 59)
    assert model.op(Opcode.TRANSMIT, slot).status == Status.LENGTH
    model.op(Opcode.ADJUST_TAIL, slot, 1)
    model.op(Opcode.ADJUST_HEAD, slot, 1)
    assert model.op(Opcode.TRANSMIT, slot).status == Status.LENGTH
    model.op(Opcode.ADJUST_HEAD, slot, -1)
    assert model.op(Opcode.TRANSMIT, slot).status == Status.OK
    assert model.take_egress().length == 60


def test_resize_and_padding_after_length_fault(model):
    payload = payload_pattern(0x52, 20)
    slot = model.ingress_frame(payload)
    assert model.op(Opcode.TRANSMIT, slot).status == Status.LENGTH
    assert model.op(Opcode.ADJUST_TAIL, slot, 40).rdata == pointers(256, 316, 256)
    assert model.undefined_bytes(slot, 256, 316) == list(range(276, 316))
    for offset in range(20, 60, 8):
        model.op(Opcode.STORE, slot, offset, 3, 0)
    assert model.op(Opcode.TRANSMIT, slot).status == Status.OK
    frame = model.take_egress()
    assert frame.is_defined()
    assert bytes(frame.payload) == payload + bytes(40)


def test_lengthened_frame_sends_stale_bytes(model):
    old = payload_pattern(0x13, 100)
    slot = model.ingress_frame(old)
    model.op(Opcode.DROP, slot)
    for _ in range(7):
        receive(model, 64)
    payload = payload_pattern(0x77, 30)
    assert model.ingress_frame(payload) == slot
    assert model.op(Opcode.TRANSMIT, slot).status == Status.LENGTH
    model.op(Opcode.ADJUST_TAIL, slot, 30)
    assert model.op(Opcode.TRANSMIT, slot).status == Status.OK
    sent = model.take_egress().payload
    assert bytes(sent[:30]) == payload
    assert sent[30:32] == (None, None)
    assert bytes(sent[32:]) == old[32:60]


def test_short_frames_left_ready_stop_ingress(model):
    for _ in range(32):
        slot = receive(model, 59)
        assert model.op(Opcode.TRANSMIT, slot).status == Status.LENGTH
    assert model.in_slot is None
    assert ring_read(model, 0, 7).frame[2:] == bytes((32, 0))
    with pytest.raises(RuntimeError):
        receive(model, 100)
    assert model.op(Opcode.DROP, 9).status == Status.OK
    assert model.in_slot == 9
    assert receive(model, 100) == 9


# ----------------------------------------------------------------------------
# Resets and control ring
# ----------------------------------------------------------------------------

def ring_read(model, node, register):
    return model.ring_frame(bytes(((node << 3) | register, 0, 0, 0)))


def ring_write(model, node, register, value):
    return model.ring_frame(bytes((0x80 | (node << 3) | register, 0, value >> 8, value & 0xFF)))


def test_ring_reset_values(model):
    for node in range(9):
        assert ring_read(model, node, 0).frame == bytes((node << 3, 1, 0, 0))
        assert ring_read(model, node, 1).frame == bytes(((node << 3) | 1, 1, 0, CONTROL_RESET))


def test_ring_writes(model):
    assert ring_write(model, 3, 0, 0xBEEF).frame[1] == 1
    assert ring_read(model, 3, 0).frame[2:] == bytes((0xBE, 0xEF))
    ring_write(model, 3, 1, 0xFFFE)
    assert ring_read(model, 3, 1).frame[2:] == bytes((0x00, 0x02))
    assert ring_write(model, 3, 7, 0x1234).frame[1] == 1
    assert ring_read(model, 3, 7).frame[2:] == bytes((0, 0))
    assert ring_read(model, 3, 2).defined is False


def test_ring_frame_flags(model):
    assert ring_read(model, 9, 0).frame == bytes((9 << 3, 0, 0, 0))
    assert model.ring_frame(bytes((0x80, 0xF3, 0x12, 0x34))).frame == bytes((0x80, 0xF3, 0x12, 0x34))
    assert ring_read(model, 0, 0).frame == bytes((0, 1, 0, 0))
    assert model.ring_frame(bytes((0x08, 0xA4, 0x55, 0x66))).frame == bytes((0x08, 0xA5, 0, 0))


def test_ring_status(model):
    receive(model, 64)
    receive(model, 64)
    model.op(Opcode.TRANSMIT, 4)
    assert ring_read(model, 1, 7).frame[2:] == bytes((0x00, 0x02))
    assert ring_read(model, 2, 7).frame[2:] == bytes((0x00, 0x03))
    assert ring_read(model, 0, 7).frame[2:] == bytes((2, 29))  # the slot on in_slot is not counted


def test_clk_reset(model):
    ring_write(model, 5, 0, 0x1234)
    slot = receive(model, 64)
    receive(model, 64)
    model.op(Opcode.TRANSMIT, slot)
    model.reset()
    assert not model.egress
    assert all(state.state == SlotState.FREE for state in model.slots)
    assert model.in_slot == 0
    assert model.op(Opcode.READ_POINTERS, slot).status == Status.STATE
    assert ring_read(model, 5, 0).frame[2:] == bytes((0x12, 0x34))


def test_ring_reset(model):
    ring_write(model, 5, 0, 0x1234)
    ring_write(model, 5, 1, 0x0002)
    slot = receive(model, 64)
    model.ring_reset()
    assert ring_read(model, 5, 0).frame[2:] == bytes((0, 0))
    assert ring_read(model, 5, 1).frame[2:] == bytes((0, 1))
    assert model.op(Opcode.READ_POINTERS, slot).status == Status.OK


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

RECORD = {
    "F": re.compile(r"F \d+ \d+ [0-9a-f]{2}"),
    "O": re.compile(r"O \d+ \d+ [0-9a-f]{4} [0-3] [0-9a-f]{16} [0-5] [0-9a-f]{16}"),
    "E": re.compile(r"E \d+ \d+"),
    "B": re.compile(r"B [0-9a-f]{16}"),
    "W": re.compile(r"W \d+"),
}


def replay(lines):
    model = GalateaModel()
    index = 0
    previous = None
    while index < len(lines):
        line = lines[index]
        assert RECORD[line[:1]].fullmatch(line), line
        fields = line.split()
        index += 1
        if fields[0] == "F":
            assert model.in_slot == int(fields[1]), line
            model.ingress_frame(payload_pattern(int(fields[3], 16), int(fields[2])))
        elif fields[0] == "O":
            code, slot, offset, size, wdata = int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4]), int(fields[5], 16)
            response = model.op(code, slot, offset, size, wdata)
            assert (response.status, response.rdata) == (int(fields[6]), int(fields[7], 16)), line
            assert response.undefined == 0, line
            if code == Opcode.TRANSMIT and response.status == Status.OK:
                assert lines[index].startswith("E "), line
        elif fields[0] == "E":
            assert previous is not None and previous.split()[1] == str(int(Opcode.TRANSMIT)), line
            frame = model.take_egress()
            assert (frame.slot, frame.length) == (int(fields[1]), int(fields[2])), line
            groups = -(-frame.length // 8)
            payload = bytearray()
            for group in lines[index:index + groups]:
                assert RECORD["B"].fullmatch(group), group
                payload += int(group.split()[1], 16).to_bytes(8, "little")
            index += groups
            assert tuple(payload[:frame.length]) == frame.payload, line
            assert not any(payload[frame.length:]), line
        else:
            assert fields[0] == "W", line
        previous = line
    assert not model.egress


@pytest.mark.parametrize("name", ["basic", "adjust", "random_1", "random_2"])
def test_case_file_replays(name):
    path = CASES / f"{name}.vec"
    if not path.exists():
        pytest.skip(f"{path} not generated")
    replay(path.read_text(encoding="ascii").splitlines())
