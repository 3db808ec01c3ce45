from enum import IntEnum
from typing import NamedTuple, Optional, Sequence

KEY_BITS = 60
KEY_MASK = (1 << KEY_BITS) - 1
BANKS = 8
ROWS = 256
WAYS = 4
PARTITIONS = 4
LOCAL_PAIRS = 2
OWNER_BUCKETS = LOCAL_PAIRS * ROWS
REMAINDER_BITS = 49
PORT_BITS = 9
PORT_MASK = (1 << PORT_BITS) - 1
ENTRY_BITS = 64
TIMESTAMP_BITS = 16
TIMESTAMP_MASK = (1 << TIMESTAMP_BITS) - 1
TIMESTAMP_HALF = 1 << (TIMESTAMP_BITS - 1)
WORD_BITS = 88
# the I/G bit of the MAC's first octet, which is in key bits 47:40
GROUP_BIT = 40


# hash layers in order: (shift, towards the msb)
LAYERS = (
    (30, False),
    (15, False),
    (11, True),
    (7, False),
)


def _check_60(value, name):
    if not 0 <= value <= KEY_MASK:
        raise ValueError(f"{name} 0x{value:x} does not fit in {KEY_BITS} bits")


def apply_layer(value, layer):
    shift, left = LAYERS[layer]
    if left:
        return value ^ ((value << shift) & KEY_MASK)
    return value ^ (value >> shift)


def invert_layer(value, layer):
    # y = x ^ (x >> s) is undone by x = y ^ (y >> s) ^ (y >> 2s) ^ ...
    shift, left = LAYERS[layer]
    result = value
    term = value
    while True:
        term = (term << shift) & KEY_MASK if left else term >> shift
        if not term:
            return result
        result ^= term


def H(key):
    _check_60(key, "key")
    value = key
    for layer in range(len(LAYERS)):
        value = apply_layer(value, layer)
    return value


def H_inverse(hashed):
    _check_60(hashed, "hashed key")
    value = hashed
    for layer in reversed(range(len(LAYERS))):
        value = invert_layer(value, layer)
    return value


def is_group_key(key):
    return bool(key >> GROUP_BIT & 1)


# fields of the hashed key
def bank_of(hashed):
    return hashed & 0x7


def row_of(hashed):
    return (hashed >> 3) & 0xFF


def remainder_of(hashed):
    return hashed >> 11


def partition_of(hashed):
    return (hashed >> 3) & 0x3


def local_pair_of(hashed):
    return (hashed >> 2) & 0x1


def local_row_of(hashed):
    return ((hashed & 0x3) << 6) | ((hashed >> 5) & 0x3F)


def compose_hashed(bank, row, remainder):
    return (remainder << 11) | (row << 3) | bank


def owner_location(bank, row):
    """Owner pipe, local pair and local row of a mirror bucket."""
    return row & 0x3, bank >> 2, ((bank & 0x3) << 6) | (row >> 2)


def mirror_location(local_pair, local_row, pipe_id):
    """Bank and row of an owner bucket."""
    bank = (local_pair << 2) | (local_row >> 6)
    row = ((local_row & 0x3F) << 2) | pipe_id
    return bank, row


def rebuild_hashed(remainder, local_pair, local_row, pipe_id):
    bank, row = mirror_location(local_pair, local_row, pipe_id)
    return compose_hashed(bank, row, remainder)


def rebuild_key(remainder, local_pair, local_row, pipe_id):
    return H_inverse(rebuild_hashed(remainder, local_pair, local_row, pipe_id))


# entries and buckets
class Entry(NamedTuple):
    remainder: int = 0
    port: int = 0
    valid: bool = False
    static: bool = False

    def pack(self):
        return (self.remainder
                | (self.port << 49)
                | (int(self.valid) << 58)
                | (int(self.static) << 59))

    @classmethod
    def unpack(cls, value):
        if value >> 60:
            raise ValueError(f"entry 0x{value:016x} has reserved bits set")
        return cls(value & ((1 << REMAINDER_BITS) - 1),
                   (value >> 49) & PORT_MASK,
                   bool((value >> 58) & 1),
                   bool((value >> 59) & 1))


EMPTY = Entry()
EMPTY_BUCKET = (EMPTY,) * WAYS


def pack_bucket(bucket):
    """Low and high macro rows of a bucket, the lower way in bits 63:0."""
    words = [entry.pack() for entry in bucket]
    return words[0] | (words[1] << 64), words[2] | (words[3] << 64)


def unpack_bucket(low, high):
    mask = (1 << ENTRY_BITS) - 1
    return tuple(Entry.unpack(value) for value in
                 (low & mask, low >> 64, high & mask, high >> 64))


def matching_way(bucket, remainder) -> Optional[int]:
    for way, entry in enumerate(bucket):
        if entry.valid and entry.remainder == remainder:
            return way
    return None


def lowest_invalid_way(bucket) -> Optional[int]:
    for way, entry in enumerate(bucket):
        if not entry.valid:
            return way
    return None


def replace_way(bucket, way, entry):
    return bucket[:way] + (entry,) + bucket[way + 1:]


# stream words
class Op(IntEnum):
    LEARN = 1
    MOVE = 2
    AGE = 3
    STATIC_ADD = 4
    DELETE = 5


KNOWN_OPS = frozenset(int(op) for op in Op)


class StreamWord(NamedTuple):
    hashed: int
    port: int
    timestamp: int
    op: int

    def pack(self):
        return ((self.hashed << 28) | (self.port << 19)
                | (self.timestamp << 3) | self.op)

    @classmethod
    def unpack(cls, value):
        if not 0 <= value < (1 << WORD_BITS):
            raise ValueError(f"stream word 0x{value:x} does not fit in {WORD_BITS} bits")
        return cls(value >> 28, (value >> 19) & PORT_MASK,
                   (value >> 3) & TIMESTAMP_MASK, value & 0x7)

    @property
    def partition(self):
        return partition_of(self.hashed)


def older(first, second):
    """True when timestamp first is older than second in serial arithmetic."""
    return 1 <= ((second - first) & TIMESTAMP_MASK) <= TIMESTAMP_HALF - 1


def tournament(timestamps: Sequence[Optional[int]]) -> Optional[int]:
    """Stream granted among four heads (None where a stream has no head for the bank)."""

    def match(low, high):
        if timestamps[low] is None:
            return high
        if timestamps[high] is None:
            return low
        return high if older(timestamps[high], timestamps[low]) else low

    semifinal = (match(0, 1), match(2, 3))
    winner = match(*semifinal)
    return None if timestamps[winner] is None else winner


def apply_update(bucket, word):
    """Mirror bucket after one update, and whether the update found a way."""
    remainder = remainder_of(word.hashed)
    way = matching_way(bucket, remainder)
    if word.op in (Op.LEARN, Op.STATIC_ADD):
        if way is None:
            way = lowest_invalid_way(bucket)
        if way is None:
            return bucket, False
        entry = Entry(remainder, word.port, True, word.op == Op.STATIC_ADD)
        return replace_way(bucket, way, entry), True
    if way is None:
        return bucket, False
    if word.op == Op.MOVE:
        return replace_way(bucket, way, bucket[way]._replace(port=word.port)), True
    return replace_way(bucket, way, EMPTY), True
