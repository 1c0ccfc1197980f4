# ============================================================================
# galatea_model.py : transaction-level reference model of Galatea-PRE
# ============================================================================

from collections import deque
from dataclasses import dataclass
from enum import IntEnum

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

SLOTS           = 32
SLICES          = 8
SLOTS_PER_SLICE = 4
SLOT_BYTES      = 2048
HEADROOM        = 256
MAX_FRAME       = SLOT_BYTES - HEADROOM
MIN_HEADER      = 14
MIN_FRAME       = 60
BEAT_BYTES      = 32

RING_NODES      = 9
RING_REGISTERS  = 8


class Opcode(IntEnum):
    LOAD          = 0
    STORE         = 1
    ADJUST_HEAD   = 2
    ADJUST_TAIL   = 3
    ADJUST_META   = 4
    READ_POINTERS = 5
    TRANSMIT      = 6
    DROP          = 7


class Status(IntEnum):
    OK     = 0
    STATE  = 1
    BOUNDS = 2
    ADJUST = 3
    OPCODE = 4
    LENGTH = 5


class SlotState(IntEnum):
    FREE    = 0
    FILLING = 1
    READY   = 2
    SENDING = 3


class RingRegister(IntEnum):
    SCRATCH = 0
    CONTROL = 1
    COUNT0  = 2
    COUNT1  = 3
    COUNT2  = 4
    COUNT3  = 5
    COUNT4  = 6
    STATUS  = 7


SCRATCH_RESET = 0x0000
CONTROL_RESET = 0x0001
CONTROL_MASK  = 0x0003


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

@dataclass
class Slot:
    state: SlotState = SlotState.FREE
    meta: int = 0
    data: int = 0
    end: int = 0


@dataclass(frozen=True)
class Response:
    status: Status
    rdata: int = 0
    # Bit i is set when byte i of rdata was never written by a frame or a
    # store (headroom, or row bytes past a received frame), so its value is
    # undefined. Such bytes read as 0 here.
    undefined: int = 0


@dataclass(frozen=True)
class EgressFrame:
    slot: int
    payload: tuple

    @property
    def length(self):
        return len(self.payload)

    def is_defined(self):
        return None not in self.payload


@dataclass(frozen=True)
class RingResult:
    frame: bytes
    # False for a read of a statistics counter, which is not modelled.
    defined: bool = True


def pack_pointers(slot):
    return slot.data | (slot.end << 16) | (slot.meta << 32)


def signed16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def payload_pattern(seed, length):
    return bytes((seed + 7 * i + (i >> 8)) & 0xFF for i in range(length))


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class GalateaModel:

    def __init__(self):
        self.buffer = [[None] * SLOT_BYTES for _ in range(SLOTS)]
        self.scratch = [SCRATCH_RESET] * RING_NODES
        self.control = [CONTROL_RESET] * RING_NODES
        self.reset()

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def reset(self):
        """Reset of the clk domain: slots, pointers, allocator and egress."""
        self.slots = [Slot() for _ in range(SLOTS)]
        self.egress = deque()
        self.receiving = None
        self.beat_index = 0
        self.frame_length = 0
        self.last_slice = SLICES - 1
        self.allocated = None
        self._allocate()

    def ring_reset(self):
        """Reset of the ring_clk domain: SCRATCH and CONTROL of every node."""
        self.scratch = [SCRATCH_RESET] * RING_NODES
        self.control = [CONTROL_RESET] * RING_NODES

    # ------------------------------------------------------------------------
    # Slot allocator
    # ------------------------------------------------------------------------

    @property
    def in_slot(self):
        return self.allocated

    def _allocate(self):
        for step in range(1, SLICES + 1):
            slice_index = (self.last_slice + step) % SLICES
            for local in range(SLOTS_PER_SLICE):
                slot = slice_index * SLOTS_PER_SLICE + local
                if self.slots[slot].state == SlotState.FREE:
                    self.allocated = slot
                    self.last_slice = slice_index
                    return
        self.allocated = None

    def _free(self, slot):
        self.slots[slot].state = SlotState.FREE
        if self.allocated is None:
            self._allocate()

    # ------------------------------------------------------------------------
    # Ingress
    # ------------------------------------------------------------------------

    def ingress_beat(self, data, sop=False, eop=False, in_bytes=BEAT_BYTES):
        """Apply one accepted ingress beat of up to 32 bytes."""
        if sop:
            if self.allocated is None:
                raise RuntimeError("start beat with no slot allocated (in_ready is low)")
            if self.receiving is not None:
                self._finish_frame()
            self.receiving = self.allocated
            self.beat_index = 0
            self.frame_length = 0
            self.slots[self.receiving].state = SlotState.FILLING
            self._allocate()
        elif self.receiving is None:
            return

        count = in_bytes if eop and 1 <= in_bytes <= BEAT_BYTES else BEAT_BYTES
        base = HEADROOM + BEAT_BYTES * self.beat_index
        if base < SLOT_BYTES:
            row = self.buffer[self.receiving]
            for i in range(BEAT_BYTES):
                row[base + i] = data[i] if i < count and i < len(data) else None
            self.frame_length = min(self.frame_length + count, MAX_FRAME)
        self.beat_index += 1

        if eop:
            self._finish_frame()

    def _finish_frame(self):
        slot = self.slots[self.receiving]
        slot.state = SlotState.READY
        slot.meta = HEADROOM
        slot.data = HEADROOM
        slot.end = HEADROOM + self.frame_length
        self.receiving = None

    def ingress_frame(self, payload):
        """Send a whole frame as beats and return the slot it was written to."""
        slot = self.allocated
        beats = max(1, -(-len(payload) // BEAT_BYTES))
        for k in range(beats):
            chunk = payload[BEAT_BYTES * k:BEAT_BYTES * (k + 1)]
            last = k == beats - 1
            self.ingress_beat(chunk, sop=k == 0, eop=last, in_bytes=len(chunk) if last else BEAT_BYTES)
        return slot

    # ------------------------------------------------------------------------
    # Ops
    # ------------------------------------------------------------------------

    def op(self, code, slot, offset=0, size=0, wdata=0):
        """Carry out one op and return its response."""
        code &= 0xF
        slot &= 0x1F
        offset = signed16(offset)
        size = 1 << (size & 3)
        wdata &= (1 << 64) - 1

        if code > Opcode.DROP:
            return Response(Status.OPCODE)
        pointers = self.slots[slot]
        if pointers.state != SlotState.READY:
            return Response(Status.STATE)

        if code == Opcode.LOAD or code == Opcode.STORE:
            address = pointers.data + offset
            if address < pointers.meta or address + size > pointers.end:
                return Response(Status.BOUNDS)
            row = self.buffer[slot]
            if code == Opcode.STORE:
                for i in range(size):
                    row[address + i] = (wdata >> (8 * i)) & 0xFF
                return Response(Status.OK)
            rdata = 0
            undefined = 0
            for i in range(size):
                value = row[address + i]
                if value is None:
                    undefined |= 1 << i
                else:
                    rdata |= value << (8 * i)
            return Response(Status.OK, rdata, undefined)

        if code == Opcode.ADJUST_HEAD:
            head = pointers.data + offset
            if head < 0 or head + MIN_HEADER > pointers.end:
                return Response(Status.ADJUST)
            pointers.data = head
            pointers.meta = min(pointers.meta, head)
            return Response(Status.OK, pack_pointers(pointers))

        if code == Opcode.ADJUST_TAIL:
            tail = pointers.end + offset
            if tail < pointers.data + MIN_HEADER or tail > SLOT_BYTES:
                return Response(Status.ADJUST)
            pointers.end = tail
            return Response(Status.OK, pack_pointers(pointers))

        if code == Opcode.ADJUST_META:
            meta = pointers.meta + offset
            if meta < 0 or meta > pointers.data:
                return Response(Status.ADJUST)
            pointers.meta = meta
            return Response(Status.OK, pack_pointers(pointers))

        if code == Opcode.READ_POINTERS:
            return Response(Status.OK, pack_pointers(pointers))

        if code == Opcode.TRANSMIT:
            if pointers.end - pointers.data < MIN_FRAME:
                return Response(Status.LENGTH)
            pointers.state = SlotState.SENDING
            payload = tuple(self.buffer[slot][pointers.data:pointers.end])
            self.egress.append(EgressFrame(slot, payload))
            return Response(Status.OK)

        self._free(slot)
        return Response(Status.OK)

    # ------------------------------------------------------------------------
    # Egress
    # ------------------------------------------------------------------------

    def take_egress(self):
        """Send the oldest queued frame and free its slot."""
        frame = self.egress.popleft()
        self._free(frame.slot)
        return frame

    # ------------------------------------------------------------------------
    # Inspection
    # ------------------------------------------------------------------------

    def undefined_bytes(self, slot, start, stop):
        """Slot addresses in [start, stop) whose contents are undefined."""
        row = self.buffer[slot]
        return [address for address in range(max(start, 0), min(stop, SLOT_BYTES)) if row[address] is None]

    def spine_status(self):
        free = sum(1 for index, slot in enumerate(self.slots)
                   if slot.state == SlotState.FREE and index != self.allocated)
        # The ready bit stays set until the slot is reported free.
        ready = sum(1 for slot in self.slots if slot.state in (SlotState.READY, SlotState.SENDING))
        return free | (ready << 8)

    def slice_status(self, slice_index):
        value = 0
        for local in range(SLOTS_PER_SLICE):
            value |= int(self.slots[slice_index * SLOTS_PER_SLICE + local].state) << (2 * local)
        return value

    # ------------------------------------------------------------------------
    # Control ring
    # ------------------------------------------------------------------------

    def ring_frame(self, frame):
        """Pass one four-byte ring frame through every node."""
        header, flags, high, low = frame
        write = header >> 7
        node = (header >> 3) & 0xF
        register = header & 0x7
        if node >= RING_NODES or flags & 1:
            return RingResult(bytes(frame))

        if write:
            value = (high << 8) | low
            if register == RingRegister.SCRATCH:
                self.scratch[node] = value
            elif register == RingRegister.CONTROL:
                self.control[node] = value & CONTROL_MASK
            return RingResult(bytes((header, flags | 1, high, low)))

        defined = True
        if register == RingRegister.SCRATCH:
            value = self.scratch[node]
        elif register == RingRegister.CONTROL:
            value = self.control[node]
        elif register == RingRegister.STATUS:
            value = self.spine_status() if node == 0 else self.slice_status(node - 1)
        else:
            value = 0
            defined = False
        return RingResult(bytes((header, flags | 1, value >> 8, value & 0xFF)), defined)
