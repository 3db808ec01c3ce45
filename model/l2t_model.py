from collections import deque
from enum import Enum, IntEnum
from typing import NamedTuple

from l2t_table import (
    BANKS, EMPTY, EMPTY_BUCKET, KNOWN_OPS, LOCAL_PAIRS, OWNER_BUCKETS, PARTITIONS,
    PORT_MASK, ROWS, TIMESTAMP_MASK, WAYS, Entry, H, H_inverse, Op, StreamWord, apply_update,
    bank_of, is_group_key, local_pair_of, local_row_of, lowest_invalid_way, matching_way,
    mirror_location, owner_location, partition_of, rebuild_hashed, remainder_of,
    replace_way, row_of, tournament,
)

LOOKUP_LATENCY = 8
VISIBILITY_CYCLES = 64
CLEAR_CYCLES = 256
MIN_AGING_INTERVAL = 16
RECEIVE_BUFFER_DEPTH = 2
UPDATE_CYCLES = 2
DEFAULT_WRITE_QUEUE_DEPTH = 4
COUNTER_MASK = 0xFFFFFFFF


class ProtocolError(Exception):
    pass


class LearnOutcome(Enum):
    GROUP_SOURCE = "dropped, group key"
    WRONG_PARTITION = "dropped, another partition"
    LEARNED = "written to the lowest invalid way"
    BUCKET_FULL = "dropped, bucket full"
    REFRESHED = "age set to 0"
    MOVED = "port replaced"
    STATIC = "static entry, unchanged"


class CommandResult(IntEnum):
    DONE = 0
    ABSENT = 1
    FULL = 2
    WRONG_PARTITION = 3


class CommandOp(IntEnum):
    STATIC_ADD = 0
    DELETE = 1


class LookupResult(NamedTuple):
    hit: bool
    port: int
    reads_memory: bool


# register map
REGISTER_ADDRESSES = {
    "CONTROL": 0x0000,
    "AGING": 0x0004,
    "STATUS": 0x0008,
    "CMD_KEY_LO": 0x0010,
    "CMD_KEY_HI": 0x0014,
    "CMD_PORT": 0x0018,
    "CMD_CTRL": 0x001C,
    "LOOKUPS": 0x0040,
    "HITS": 0x0044,
    "LEARNS": 0x0048,
    "MOVES": 0x004C,
    "AGES": 0x0050,
    "LEARN_DROPS": 0x0054,
    "MIRROR_ERRORS": 0x0058,
    "STREAM_STALLS": 0x005C,
    "STREAM_DROPS": 0x0060,
}
REGISTER_NAMES = {address: name for name, address in REGISTER_ADDRESSES.items()}
COUNTERS = ("LOOKUPS", "HITS", "LEARNS", "MOVES", "AGES", "LEARN_DROPS",
            "MIRROR_ERRORS", "STREAM_STALLS", "STREAM_DROPS")
WRITE_MASKS = {
    "CONTROL": 0x00000033,
    "AGING": 0x00FFFFFF,
    "CMD_KEY_LO": 0xFFFFFFFF,
    "CMD_KEY_HI": 0x0FFFFFFF,
    "CMD_PORT": PORT_MASK,
}
RESET_VALUES = {
    "CONTROL": 0,
    "AGING": 0x00FF0400,
    "CMD_KEY_LO": 0,
    "CMD_KEY_HI": 0,
    "CMD_PORT": 0,
}
CMD_GO = 1 << 31

# sticky error flags of STATUS, each set whenever its counter counts
STATUS_FLAGS = {"MIRROR_ERRORS": 2, "STREAM_DROPS": 3}


class OwnerCopy:
    """The learn engine's copy of the 512 buckets of one partition, with ages."""

    def __init__(self):
        self.buckets = [[EMPTY_BUCKET] * ROWS for _ in range(LOCAL_PAIRS)]
        self.ages = [[[0] * WAYS for _ in range(ROWS)] for _ in range(LOCAL_PAIRS)]
        self.sweep_position = 0

    def bucket(self, local_pair, local_row):
        return self.buckets[local_pair][local_row]

    def _write(self, local_pair, local_row, way, entry):
        bucket = self.buckets[local_pair][local_row]
        self.buckets[local_pair][local_row] = replace_way(bucket, way, entry)
        self.ages[local_pair][local_row][way] = 0

    def learn(self, hashed, port, pipe_id):
        if is_group_key(H_inverse(hashed)):
            return LearnOutcome.GROUP_SOURCE
        if partition_of(hashed) != pipe_id:
            return LearnOutcome.WRONG_PARTITION
        local_pair, local_row = local_pair_of(hashed), local_row_of(hashed)
        bucket = self.buckets[local_pair][local_row]
        remainder = remainder_of(hashed)
        way = matching_way(bucket, remainder)

        if way is None:
            way = lowest_invalid_way(bucket)
            if way is None:
                return LearnOutcome.BUCKET_FULL
            self._write(local_pair, local_row, way, Entry(remainder, port, True, False))
            return LearnOutcome.LEARNED

        entry = bucket[way]
        if entry.static:
            return LearnOutcome.STATIC
        if entry.port == port:
            self.ages[local_pair][local_row][way] = 0
            return LearnOutcome.REFRESHED
        self._write(local_pair, local_row, way, entry._replace(port=port))
        return LearnOutcome.MOVED

    def command(self, op, hashed, port, pipe_id):
        """Apply a table command; returns its result and the port of its stream word."""
        if partition_of(hashed) != pipe_id:
            return CommandResult.WRONG_PARTITION, port
        local_pair, local_row = local_pair_of(hashed), local_row_of(hashed)
        bucket = self.buckets[local_pair][local_row]
        remainder = remainder_of(hashed)
        way = matching_way(bucket, remainder)

        if op == CommandOp.DELETE:
            if way is None:
                return CommandResult.ABSENT, port
            deleted_port = bucket[way].port
            self._write(local_pair, local_row, way, EMPTY)
            return CommandResult.DONE, deleted_port

        if way is None:
            way = lowest_invalid_way(bucket)
            if way is None:
                return CommandResult.FULL, port
        self._write(local_pair, local_row, way, Entry(remainder, port, True, True))
        return CommandResult.DONE, port

    def next_visit(self):
        local_row, local_pair = divmod(self.sweep_position, 2)
        return local_pair, local_row

    def age_visit(self, pipe_id, limit):
        """Visit the next bucket of the sweep; returns the (hashed, port) of each deleted entry."""
        local_pair, local_row = self.next_visit()
        self.sweep_position = (self.sweep_position + 1) % OWNER_BUCKETS
        ages = self.ages[local_pair][local_row]
        deleted = []
        for way, entry in enumerate(self.buckets[local_pair][local_row]):
            if not entry.valid or entry.static:
                continue
            if ages[way] >= limit:
                hashed = rebuild_hashed(entry.remainder, local_pair, local_row, pipe_id)
                deleted.append((hashed, entry.port))
                self._write(local_pair, local_row, way, EMPTY)
            else:
                ages[way] += 1
        return deleted


class Mirror:
    """All 2048 buckets with the per-bank write queues and the four stream receivers."""

    def __init__(self, count, write_queue_depth=DEFAULT_WRITE_QUEUE_DEPTH):
        self.count = count
        self.write_queue_depth = write_queue_depth
        self.memory = [[EMPTY_BUCKET] * ROWS for _ in range(BANKS)]
        self.queues = [deque() for _ in range(BANKS)]
        self.free_cycles = [0] * BANKS
        self.receive_buffers = [deque() for _ in range(PARTITIONS)]

    def buffer_has_room(self, stream):
        return len(self.receive_buffers[stream]) < RECEIVE_BUFFER_DEPTH

    def receive(self, stream, word):
        """Check a transferred word; returns False when it is dropped."""
        if word.op not in KNOWN_OPS or word.partition != stream:
            self.count("STREAM_DROPS")
            return False
        self.receive_buffers[stream].append(word)
        return True

    def visible_bucket(self, bank, row):
        bucket = self.memory[bank][row]
        for word in self.queues[bank]:
            if row_of(word.hashed) == row:
                bucket, _ = apply_update(bucket, word)
        return bucket

    def merge(self):
        heads = [buffer[0] if buffer else None for buffer in self.receive_buffers]
        granted = {}
        for bank in range(BANKS):
            if len(self.queues[bank]) >= self.write_queue_depth:
                continue
            timestamps = [head.timestamp if head is not None and bank_of(head.hashed) == bank
                          else None for head in heads]
            stream = tournament(timestamps)
            if stream is None:
                continue
            self.queues[bank].append(self.receive_buffers[stream].popleft())
            granted[bank] = stream
        return granted

    def drain(self, busy_banks=()):
        for bank in range(BANKS):
            if not self.queues[bank] or bank in busy_banks:
                continue
            self.free_cycles[bank] += 1
            if self.free_cycles[bank] < UPDATE_CYCLES:
                continue
            self.free_cycles[bank] = 0
            word = self.queues[bank].popleft()
            row = row_of(word.hashed)
            self.memory[bank][row], found = apply_update(self.memory[bank][row], word)
            if not found:
                self.count("MIRROR_ERRORS")

    def idle(self):
        return not any(self.queues) and not any(self.receive_buffers)


class ArlesL2T:
    """One instance: owner copy, mirror, lookups and the register map."""

    def __init__(self, write_queue_depth=DEFAULT_WRITE_QUEUE_DEPTH):
        self.write_queue_depth = write_queue_depth
        self.core_reset()

    def core_reset(self):
        self.cycle = 0
        self.registers = dict(RESET_VALUES)
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.error_flags = dict.fromkeys(STATUS_FLAGS, False)
        self.counted_cycle = dict.fromkeys(STATUS_FLAGS)
        self.owner = OwnerCopy()
        self.mirror = Mirror(self._count, self.write_queue_depth)
        self.stream_out = deque()
        self.aging_timer = 0
        self.command_op = CommandOp.STATIC_ADD
        self.command_busy = False
        self.command_done = False
        self.command_result = 0
        self.pending_command = None
        self.previous_lookup = None
        self.lookup_bank = None
        self.stall_cycle = None

    # control fields
    @property
    def pipe_id(self):
        return self.registers["CONTROL"] & 0x3

    @property
    def learn_enabled(self):
        return bool(self.registers["CONTROL"] >> 4 & 1)

    @property
    def aging_enabled(self):
        return bool(self.registers["CONTROL"] >> 5 & 1)

    @property
    def aging_interval(self):
        return max(MIN_AGING_INTERVAL, self.registers["AGING"] & 0xFFFF)

    @property
    def aging_limit(self):
        return self.registers["AGING"] >> 16 & 0xFF

    @property
    def clear_done(self):
        return self.cycle >= CLEAR_CYCLES

    @property
    def timestamp(self):
        return self.cycle & TIMESTAMP_MASK

    def _count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK
        if name in STATUS_FLAGS and amount:
            self.error_flags[name] = True
            self.counted_cycle[name] = self.cycle

    def _send(self, op, hashed, port):
        self.stream_out.append(StreamWord(hashed, port, self.timestamp, int(op)))
        counter = {Op.LEARN: "LEARNS", Op.MOVE: "MOVES", Op.AGE: "AGES"}.get(op)
        if counter:
            self._count(counter)

    # time
    def advance(self, cycles=1, busy_banks=()):
        """Run whole core cycles; busy_banks are taken by lookups in every one of them."""
        for _ in range(cycles):
            if self.clear_done:
                busy = set(busy_banks)
                if self.lookup_bank is not None:
                    busy.add(self.lookup_bank)
                self.mirror.drain(busy)
                self.mirror.merge()
                self._aging_tick()
            self.lookup_bank = None
            self.cycle += 1
            if self.cycle == CLEAR_CYCLES and self.pending_command is not None:
                self._run_command()

    def _aging_tick(self):
        if not self.aging_enabled:
            self.aging_timer = 0
            return
        self.aging_timer += 1
        if self.aging_timer < self.aging_interval:
            return
        self.aging_timer = 0
        for hashed, port in self.owner.age_visit(self.pipe_id, self.aging_limit):
            self._send(Op.AGE, hashed, port)

    # learn port
    @property
    def learn_ready(self):
        return self.clear_done and self.learn_enabled

    def learn(self, key, port):
        if not self.learn_ready:
            raise ProtocolError("learn request transferred while learn_ready is low")
        if not 0 <= port <= PORT_MASK:
            raise ValueError(f"port {port} does not fit in 9 bits")
        hashed = H(key)
        outcome = self.owner.learn(hashed, port, self.pipe_id)
        if outcome in (LearnOutcome.GROUP_SOURCE, LearnOutcome.WRONG_PARTITION,
                       LearnOutcome.BUCKET_FULL):
            self._count("LEARN_DROPS")
        elif outcome == LearnOutcome.LEARNED:
            self._send(Op.LEARN, hashed, port)
        elif outcome == LearnOutcome.MOVED:
            self._send(Op.MOVE, hashed, port)
        return outcome

    # streams
    @property
    def stream_out_valid(self):
        return bool(self.stream_out)

    def pop_stream_out(self):
        return self.stream_out.popleft().pack()

    def stream_in_ready(self, stream):
        return self.clear_done and self.mirror.buffer_has_room(stream)

    def stream_in(self, stream, value):
        """Offer a word on stream_in<stream>; returns True when it is transferred."""
        if not self.stream_in_ready(stream):
            if self.clear_done and self.stall_cycle != self.cycle:
                self.stall_cycle = self.cycle
                self._count("STREAM_STALLS")
            return False
        self.mirror.receive(stream, StreamWord.unpack(value))
        return True

    # lookups
    def lookup(self, key):
        hashed = H(key)
        bank, row = bank_of(hashed), row_of(hashed)
        if self.previous_lookup is not None and self.previous_lookup[0] == self.cycle:
            raise ProtocolError("two lookups in one cycle")
        self._count("LOOKUPS")

        if not self.clear_done:
            self.previous_lookup = (self.cycle, bank, row, False)
            return LookupResult(False, 0, False)

        # reuse needs a bucket that came from a read or from a reuse of one
        previous = self.previous_lookup
        reuse = (previous is not None and previous[0] == self.cycle - 1
                 and previous[1:] == (bank, row, True))
        self.previous_lookup = (self.cycle, bank, row, True)
        if not reuse:
            self.lookup_bank = bank

        bucket = self.mirror.visible_bucket(bank, row)
        way = matching_way(bucket, remainder_of(hashed))
        if way is None:
            return LookupResult(False, 0, not reuse)
        self._count("HITS")
        return LookupResult(True, bucket[way].port, not reuse)

    # buckets
    def visible_bucket(self, bank, row):
        return self.mirror.visible_bucket(bank, row)

    def owner_bucket(self, bank, row):
        pipe, local_pair, local_row = owner_location(bank, row)
        if pipe != self.pipe_id:
            raise ValueError(f"bank {bank} row {row} belongs to partition {pipe}")
        return self.owner.bucket(local_pair, local_row)

    def owner_buckets(self):
        for local_pair in range(LOCAL_PAIRS):
            for local_row in range(ROWS):
                bank, row = mirror_location(local_pair, local_row, self.pipe_id)
                yield bank, row, self.owner.bucket(local_pair, local_row)

    # register port
    def _command_key(self):
        return (self.registers["CMD_KEY_HI"] << 32) | self.registers["CMD_KEY_LO"]

    def _run_command(self):
        op, key, port = self.pending_command
        self.pending_command = None
        hashed = H(key)
        result, word_port = self.owner.command(op, hashed, port, self.pipe_id)
        if result == CommandResult.DONE:
            self._send(Op.DELETE if op == CommandOp.DELETE else Op.STATIC_ADD, hashed, word_port)
        self.command_result = int(result)
        self.command_busy = False
        self.command_done = True

    def reg_write(self, address, data):
        name = REGISTER_NAMES.get(self._register_address(address))
        data &= COUNTER_MASK
        if name in WRITE_MASKS:
            self.registers[name] = data & WRITE_MASKS[name]
        elif name == "STATUS":
            # a count in the cycle of the clear wins, whichever call came first
            for counter, bit in STATUS_FLAGS.items():
                if data >> bit & 1 and self.counted_cycle[counter] != self.cycle:
                    self.error_flags[counter] = False
        elif name == "CMD_CTRL" and not self.command_busy:
            self.command_op = CommandOp(data & 1)
            if data & CMD_GO:
                self.pending_command = (self.command_op, self._command_key(),
                                        self.registers["CMD_PORT"])
                self.command_busy = True
                self.command_done = False
                self.command_result = 0
                if self.clear_done:
                    self._run_command()

    def reg_read(self, address):
        name = REGISTER_NAMES.get(self._register_address(address))
        if name in self.registers:
            return self.registers[name]
        if name in self.counters:
            return self.counters[name]
        if name == "STATUS":
            flags = sum(int(self.error_flags[counter]) << bit for counter, bit in STATUS_FLAGS.items())
            return int(self.clear_done) | (int(self.command_busy) << 1) | flags
        if name == "CMD_CTRL":
            return (int(self.command_op) | (int(self.command_busy) << 8)
                    | (int(self.command_done) << 9) | (self.command_result << 10))
        return 0

    @staticmethod
    def _register_address(address):
        if not 0 <= address <= 0xFFFF:
            raise ValueError(f"register address 0x{address:x} does not fit in 16 bits")
        return address & 0xFFFC
