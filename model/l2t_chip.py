from collections import deque

from l2t_model import DEFAULT_WRITE_QUEUE_DEPTH, ArlesL2T
from l2t_table import PARTITIONS


class StreamRouting:
    """The chip's replication of each stream_out to the four instances.

    A word is held until every instance has taken it. Core reset discards every
    held word, because a word from before the reset would reach a cleared mirror
    that its owner no longer matches.
    """

    def __init__(self):
        self.held = [deque() for _ in range(PARTITIONS)]

    def collect(self, instances):
        for pipe, instance in enumerate(instances):
            if instance.stream_out_valid:
                self.held[pipe].append([instance.pop_stream_out(), set()])

    def deliver(self, instances, blocked=()):
        """Offer each stream's held word to the instances that lack it.

        blocked holds (pipe, instance) pairs whose link is not offered this cycle.
        """
        for pipe, queue in enumerate(self.held):
            if not queue:
                continue
            value, taken = queue[0]
            for target, instance in enumerate(instances):
                if target in taken or (pipe, target) in blocked:
                    continue
                if instance.stream_in(pipe, value):
                    taken.add(target)
            if len(taken) == len(instances):
                queue.popleft()

    def discard(self):
        for queue in self.held:
            queue.clear()

    def idle(self):
        return not any(self.held)


class Chip:
    """Four instances, one per pipe, with their resets released together."""

    def __init__(self, write_queue_depth=DEFAULT_WRITE_QUEUE_DEPTH):
        self.instances = [ArlesL2T(write_queue_depth) for _ in range(PARTITIONS)]
        self.routing = StreamRouting()

    def core_reset(self):
        for instance in self.instances:
            instance.core_reset()
        self.routing.discard()

    def configure(self, control_bits=0x10, aging=None):
        for pipe, instance in enumerate(self.instances):
            instance.reg_write(0x0000, pipe | control_bits)
            if aging is not None:
                instance.reg_write(0x0004, aging)

    def step(self, blocked=(), busy_banks=None):
        self.routing.collect(self.instances)
        self.routing.deliver(self.instances, blocked)
        for index, instance in enumerate(self.instances):
            instance.advance(1, busy_banks[index] if busy_banks else ())

    def idle(self):
        return self.routing.idle() and all(
            instance.mirror.idle() and not instance.stream_out_valid
            for instance in self.instances)

    def settle(self, limit=100000):
        for _ in range(limit):
            if self.idle():
                return
            self.step()
        raise RuntimeError(f"streams still busy after {limit} cycles")
