"""Block-level reference model of Prion-AGG, which returns one beat per block in arrival order.
Arithmetic, table state and beat fields are bit-exact, but cycle timing is not modelled."""

from dataclasses import dataclass
from enum import IntEnum

BANKS = 2
SLOTS = 256
JOBS = 16
VALUES = 16

ID_VALUE = 0x50414731
ADDRESS_ID = 0x0000
ADDRESS_STATUS = 0x0004
ADDRESS_JOB_MASK = 0x0100
ADDRESS_COUNTERS = 0x0200

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1

FP32_SIGN = 0x80000000
FP32_EXPONENT = 0x7F800000
FP32_FRACTION = 0x007FFFFF
FP32_NAN = 0x7FC00000
FP32_NEGATIVE_ZERO = 0x80000000
BF16_NAN = 0x7FC0


class Kind(IntEnum):
    ACK = 1
    RESULT = 2
    DUPLICATE = 3
    RESEND = 4
    FORWARD = 5
    EVICT = 6


class CoreInReset(Exception):
    """A core register access cannot complete while the core is held in reset."""


# Hashes

def rotate_left8(value, amount):
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def hashes(job, index):
    b0 = index & 0xFF
    b1 = (index >> 8) & 0xFF
    b2 = (index >> 16) & 0xFF
    b3 = (index >> 24) & 0xFF
    h0 = b0 ^ b1 ^ b2 ^ b3 ^ (job & 0xF)
    h1 = (rotate_left8(b0, 1) ^ rotate_left8(b1, 3) ^ rotate_left8(b2, 5)
          ^ rotate_left8(b3, 7) ^ ((job & 0xF) << 4))
    return h0, h1


# Floating point

def is_nan32(bits):
    return (bits & FP32_EXPONENT) == FP32_EXPONENT and (bits & FP32_FRACTION) != 0


def flush32(bits):
    if bits & FP32_EXPONENT == 0:
        return bits & FP32_SIGN
    return bits


def bf16_to_fp32(value):
    return flush32((value & 0xFFFF) << 16)


def fp32_add(a, b):
    a = flush32(a & MASK32)
    b = flush32(b & MASK32)
    if is_nan32(a) or is_nan32(b):
        return FP32_NAN

    sign_a = a >> 31
    sign_b = b >> 31
    exponent_a = (a >> 23) & 0xFF
    exponent_b = (b >> 23) & 0xFF

    # infinities
    if exponent_a == 0xFF and exponent_b == 0xFF:
        return a if sign_a == sign_b else FP32_NAN
    if exponent_a == 0xFF:
        return a
    if exponent_b == 0xFF:
        return b

    # zeros
    if exponent_a == 0 and exponent_b == 0:
        return (sign_a & sign_b) << 31
    if exponent_a == 0:
        return b
    if exponent_b == 0:
        return a

    # exact sum on a common exponent
    exponent = min(exponent_a, exponent_b)
    term_a = ((1 << 23) | (a & FP32_FRACTION)) << (exponent_a - exponent)
    term_b = ((1 << 23) | (b & FP32_FRACTION)) << (exponent_b - exponent)
    total = (-term_a if sign_a else term_a) + (-term_b if sign_b else term_b)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # round to 24 bits, nearest even
    width = magnitude.bit_length()
    if width > 24:
        drop = width - 24
        kept = magnitude >> drop
        rest = magnitude - (kept << drop)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            drop += 1
        magnitude = kept
        exponent += drop
    else:
        magnitude <<= 24 - width
        exponent -= 24 - width

    # Both inputs are normal, so a sum below 2^-126 is a multiple of 2^-149 and
    # was exact. Flushing before or after rounding therefore gives the same zero.
    if exponent >= 0xFF:
        return (sign << 31) | FP32_EXPONENT
    if exponent <= 0:
        return sign << 31
    return (sign << 31) | (exponent << 23) | (magnitude & FP32_FRACTION)


def fp32_to_bf16(bits):
    bits &= MASK32
    if is_nan32(bits):
        return BF16_NAN
    upper = bits >> 16
    lower = bits & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper & 0xFFFF


# Packing

def pack_fields(values, width):
    word = 0
    for position, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * position)
    return word


def unpack_fields(word, width, count):
    return [(word >> (width * position)) & ((1 << width) - 1) for position in range(count)]


def decode_side(side):
    return {
        "index": side & MASK32,
        "job": (side >> 32) & 0xF,
        "peer": (side >> 36) & 0x1F,
        "retransmit": (side >> 41) & 1,
        "handle": (side >> 42) & ((1 << 22) - 1),
    }


@dataclass(frozen=True)
class Beat:
    kind: Kind
    job: int
    index: int
    peer: int
    retransmit: int
    payload: int
    bitmap: int

    @property
    def header(self):
        return (self.index
                | self.job << 32
                | self.peer << 36
                | self.retransmit << 41
                | int(self.kind) << 42)

    @property
    def bits(self):
        return self.header | self.payload << 64 | self.bitmap << 576

    @classmethod
    def unpack(cls, bits):
        return cls(kind=Kind((bits >> 42) & 0x7),
                   job=(bits >> 32) & 0xF,
                   index=bits & MASK32,
                   peer=(bits >> 36) & 0x1F,
                   retransmit=(bits >> 41) & 1,
                   payload=(bits >> 64) & ((1 << 512) - 1),
                   bitmap=(bits >> 576) & MASK32)


class Slot:
    __slots__ = ("index", "job", "bitmap", "stamp", "shadow_job", "shadow_index",
                 "active_valid", "shadow_valid", "active_tag", "shadow_tag",
                 "accumulator", "shadow")

    def __init__(self):
        self.index = 0
        self.job = 0
        self.bitmap = 0
        self.stamp = 0
        self.shadow_job = 0
        self.shadow_index = 0
        self.active_valid = False
        self.shadow_valid = False
        self.active_tag = 0
        self.shadow_tag = 0
        self.accumulator = [0] * VALUES
        self.shadow = [0] * VALUES

    @property
    def word(self):
        return (self.index
                | self.job << 32
                | self.bitmap << 36
                | self.shadow_job << 68
                | self.shadow_index << 72
                | self.stamp << 104)

    def holds(self, job, index):
        return self.active_valid and self.job == job and self.index == index

    def shadows(self, job, index):
        return self.shadow_valid and self.shadow_job == job and self.shadow_index == index


class PrionAggModel:
    def __init__(self, lanes=8, hash_pair=hashes):
        self.lanes = lanes
        self.hash_pair = hash_pair
        self.banks = [[Slot() for _ in range(SLOTS)] for _ in range(BANKS)]
        self.masks = [0] * JOBS
        self.count = 0
        self.counters = {kind: 0 for kind in Kind}
        self.core_in_reset = False

    # Resets

    def set_core_reset(self, asserted):
        if asserted:
            for bank in self.banks:
                for slot in bank:
                    slot.active_valid = False
                    slot.shadow_valid = False
                    slot.active_tag = 0
                    slot.shadow_tag = 0
            self.masks = [0] * JOBS
            self.count = 0
            self.counters = {kind: 0 for kind in Kind}
        self.core_in_reset = asserted

    def core_reset(self):
        self.set_core_reset(True)
        self.set_core_reset(False)

    # Register port

    def read(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_STATUS:
            return (self.lanes << 8) | int(self.core_in_reset)
        if address < ADDRESS_JOB_MASK:
            return 0
        self._check_core()
        job = self._job_of(address)
        if job is not None:
            return self.masks[job]
        kind = self._kind_of(address)
        if kind is not None:
            return self.counters[kind]
        return 0

    def write(self, address, data):
        if address < ADDRESS_JOB_MASK:
            return
        self._check_core()
        job = self._job_of(address)
        if job is None:
            return
        self.masks[job] = data & MASK32
        if self.masks[job] == 0:
            self.flush(job)

    def flush(self, job):
        for bank in self.banks:
            for slot in bank:
                if slot.active_valid and slot.active_tag == job:
                    slot.active_valid = False
                if slot.shadow_valid and slot.shadow_tag == job:
                    slot.shadow_valid = False

    def _check_core(self):
        if self.core_in_reset:
            raise CoreInReset("core register access while the core is in reset")

    @staticmethod
    def _job_of(address):
        offset = address - ADDRESS_JOB_MASK
        if 0 <= offset < 4 * JOBS and offset % 4 == 0:
            return offset // 4
        return None

    @staticmethod
    def _kind_of(address):
        offset = address - ADDRESS_COUNTERS
        if 0 <= offset < 4 * len(Kind) and offset % 4 == 0:
            return Kind(offset // 4 + 1)
        return None

    # Blocks

    def block_from_ports(self, side, data):
        fields = decode_side(side)
        return self.block(fields["job"], fields["index"], fields["peer"],
                          fields["retransmit"], unpack_fields(data, 16, VALUES))

    def block(self, job, index, peer, retransmit, values):
        if self.core_in_reset:
            return None
        assert len(values) == VALUES

        bit = 1 << peer
        mask = self.masks[job]

        def beat(kind, payload=0, bitmap=0, key=(job, index)):
            self.counters[kind] = (self.counters[kind] + 1) & MASK32
            return Beat(kind, key[0], key[1], peer, retransmit, payload, bitmap)

        # mask test
        if mask & bit == 0:
            return beat(Kind.FORWARD, pack_fields(values, 16))

        stamp = self.count
        self.count = (self.count + 1) & MASK24
        addends = [bf16_to_fp32(value) for value in values]
        h0, h1 = self.hash_pair(job, index)
        candidates = (self.banks[0][h0], self.banks[1][h1])

        # hit
        for position, slot in enumerate(candidates):
            if not slot.holds(job, index):
                continue
            other = candidates[1 - position]
            if slot.bitmap & bit == 0:
                slot.accumulator = [fp32_add(old, new) for old, new in zip(slot.accumulator, addends)]
                slot.bitmap |= bit
                slot.stamp = stamp
                if slot.bitmap & mask != mask:
                    return beat(Kind.ACK, bitmap=slot.bitmap)
                sums = slot.accumulator
            elif slot.bitmap & mask == mask:
                sums = [fp32_add(old, FP32_NEGATIVE_ZERO) for old in slot.accumulator]
            else:
                return beat(Kind.DUPLICATE, bitmap=slot.bitmap)
            slot.active_valid = False
            self._complete(slot, other, job, index, sums)
            return beat(Kind.RESULT, pack_fields(slot.shadow, 16), slot.bitmap)

        # retransmit after a miss
        if retransmit:
            for slot in candidates:
                if slot.shadows(job, index):
                    return beat(Kind.RESEND, pack_fields(slot.shadow, 16))
            return beat(Kind.FORWARD, pack_fields(values, 16))

        position = self._choose(candidates, stamp)
        slot = candidates[position]
        other = candidates[1 - position]

        # complete on arrival
        if bit & mask == mask:
            sums = [fp32_add(FP32_NEGATIVE_ZERO, new) for new in addends]
            self._complete(slot, other, job, index, sums)
            return beat(Kind.RESULT, pack_fields(slot.shadow, 16), bit)

        # allocate, after an eviction if occupied
        if slot.active_valid:
            result = beat(Kind.EVICT, pack_fields(slot.accumulator, 32), slot.bitmap,
                          key=(slot.job, slot.index))
        else:
            result = beat(Kind.ACK, bitmap=bit)
        # a shadow of the same key belongs to an earlier round
        for candidate in candidates:
            if candidate.shadows(job, index):
                candidate.shadow_valid = False
        slot.job = job
        slot.index = index
        slot.bitmap = bit
        slot.stamp = stamp
        slot.active_valid = True
        slot.active_tag = job
        slot.accumulator = [fp32_add(FP32_NEGATIVE_ZERO, new) for new in addends]
        return result

    @staticmethod
    def _choose(candidates, stamp):
        for position, slot in enumerate(candidates):
            if not slot.active_valid:
                return position
        ages = [(stamp - slot.stamp) & MASK24 for slot in candidates]
        return 1 if ages[1] > ages[0] else 0

    @staticmethod
    def _complete(slot, other, job, index, sums):
        slot.shadow = [fp32_to_bf16(value) for value in sums]
        slot.shadow_job = job
        slot.shadow_index = index
        slot.shadow_valid = True
        slot.shadow_tag = job
        if other.shadows(job, index):
            other.shadow_valid = False
