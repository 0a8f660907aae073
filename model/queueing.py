#!/usr/bin/env python3
"""Cycle-level queueing model of the walker, its byte supply and its record path."""

import argparse
import random
import sys
import time
from collections import deque
from dataclasses import dataclass, replace

LOOP = 7
LANES = 4
BANKS = 8
SLOTS = 128
SEGMENTS = 128
RECORD_SLOTS = 64
RECORD_QUEUE = 4
DESCRIPTOR_DEPTH = 16
FREE_DEPTH = 16
RELEASE_DEPTH = 8
WORD_BYTES = 8

# Two synchronizer flops plus the pointer register on the far side
CROSSING = 3

PKT_PER_CORE = 800.0 / 900.0


@dataclass(frozen=True)
class Scenario:
    name: str
    contexts: int = 32
    spread: str = "copies"
    start_share: float = 0.75
    accept_rate: float = 0.0
    shortest: int = 8
    longest: int = 64
    flow_order: str = "round_robin"
    supply: str = "full"
    output_ready: float = 1.0
    slots: int = SLOTS
    segments: int = SEGMENTS


class Crossing:
    """Asynchronous FIFO seen from both sides, each side late by the synchronizer."""

    def __init__(self, depth):
        self.depth = depth
        self.entries = deque()
        self.returns = deque()

    def full(self, now):
        while self.returns and self.returns[0] <= now:
            self.returns.popleft()
        return len(self.entries) + len(self.returns) >= self.depth

    def push(self, now, item):
        self.entries.append((now + CROSSING, item))

    def head(self, now):
        if self.entries and self.entries[0][0] <= now:
            return self.entries[0][1]
        return None

    def pop(self, now):
        self.entries.popleft()
        self.returns.append(now + CROSSING)


class Traffic:
    """Endless input: segments of random length in round-robin or random flow order."""

    def __init__(self, scenario, rng):
        self.scenario = scenario
        self.rng = rng
        self.count = 0
        self.started = set()
        self.segment = None
        self.remaining = 0
        self.beat = 0

    def next_beat(self):
        if self.remaining == 0:
            self.open_segment()
        count = min(WORD_BYTES, self.remaining)
        self.remaining -= count
        context, first = self.segment
        beat = (context, count, self.beat == 0 and first, self.beat == 0, self.remaining == 0)
        self.beat += 1
        return beat

    def open_segment(self):
        scenario = self.scenario
        if scenario.flow_order == "round_robin":
            context = self.count % scenario.contexts
        else:
            context = self.rng.randrange(scenario.contexts)
        first = context not in self.started
        self.started.add(context)
        self.count += 1
        self.segment = (context, first)
        self.remaining = self.rng.randint(scenario.shortest, scenario.longest)
        self.beat = 0


class Model:
    def __init__(self, scenario, seed):
        self.scenario = scenario
        self.rng = random.Random(seed)
        self.traffic = Traffic(scenario, random.Random(seed + 1))
        contexts = scenario.contexts

        # Context file
        self.in_flight = [False] * contexts
        self.current = [None] * contexts
        self.position = [0] * contexts
        self.next_word = [None] * contexts
        self.load_pending = [False] * contexts
        if scenario.spread == "single":
            self.start_bank = [0] * contexts
        else:
            self.start_bank = [context % BANKS for context in range(contexts)]
        self.state_bank = list(self.start_bank)
        self.accept = [None] * contexts

        # Scheduler pointers
        self.bank_pointer = [0] * BANKS
        self.grant_pointer = 0
        self.pipeline = deque()

        # Byte supply
        self.free_slots = set(range(scenario.slots))
        self.word_queue = [deque() for _ in range(contexts)]
        self.prefetch_pointer = 0
        self.loads = []
        self.descriptors = Crossing(DESCRIPTOR_DEPTH)
        self.free_fifo = Crossing(FREE_DEPTH)
        self.phase = 0.0

        # Segment table and record path
        self.segment_open = [None] * contexts
        self.segments_used = 0
        self.segment_count = 0
        self.done = {}
        self.records = {}
        self.head = 0
        self.record_queue = deque()
        self.written = set()
        self.record_slots_free = RECORD_SLOTS
        self.slot_returns = deque()
        self.release = Crossing(RELEASE_DEPTH)
        self.record_count = 0

        self.bytes = 0
        self.replays = 0

        # Words always present and records always taken
        if scenario.supply == "ideal":
            for context in range(contexts):
                self.current[context] = (WORD_BYTES, False, False, None)

    # Stage 1: per-bank round robin, then four of the eight winners
    def pick(self):
        requests = [[] for _ in range(BANKS)]
        current = self.current
        in_flight = self.in_flight
        position = self.position
        for context in range(self.scenario.contexts):
            word = current[context]
            if word is not None and not in_flight[context]:
                if word[1] and position[context] == 0:
                    requests[self.start_bank[context]].append(context)
                else:
                    requests[self.state_bank[context]].append(context)
        picks = []
        for step in range(BANKS):
            bank = (self.grant_pointer + step) % BANKS
            candidates = requests[bank]
            if not candidates:
                continue
            pointer = self.bank_pointer[bank]
            winner = candidates[0]
            for context in candidates:
                if context >= pointer:
                    winner = context
                    break
            picks.append((winner, bank))
            self.bank_pointer[bank] = winner + 1
            if len(picks) == LANES:
                break
        if picks:
            self.grant_pointer = (picks[-1][1] + 1) % BANKS
        return picks

    # A return to start goes to the copy in the next bank, or to the one start row
    def next_bank(self, bank):
        scenario = self.scenario
        rng = self.rng
        if scenario.spread != "uniform" and rng.random() < scenario.start_share:
            return (bank + 1) % BANKS if scenario.spread == "copies" else 0
        return rng.randrange(BANKS)

    # Stage 7: record claim or replay, then write-back
    def update(self, finished, measuring):
        ideal = self.scenario.supply == "ideal"
        queue_free = RECORD_QUEUE - len(self.record_queue)
        slots_free = self.record_slots_free
        for context, bank in finished:
            self.in_flight[context] = False
            word = self.current[context]
            # The accept flag belongs to the byte, so a replayed step gets the same answer
            if self.accept[context] is None:
                self.accept[context] = self.rng.random() < self.scenario.accept_rate
            if self.accept[context] and not ideal:
                reserve = 0 if word[3] == self.head else 1
                if queue_free <= reserve or slots_free <= reserve:
                    self.replays += measuring
                    continue
                queue_free -= 1
                slots_free -= 1
                record = self.record_count
                self.record_count += 1
                self.record_queue.append(record)
                self.records[word[3]].append(record)
            self.accept[context] = None
            self.bytes += measuring
            self.state_bank[context] = self.next_bank(bank)
            self.position[context] += 1
            if self.position[context] < word[0]:
                continue
            self.position[context] = 0
            if ideal:
                continue
            if word[2]:
                self.done[word[3]] = True
            self.current[context] = self.next_word[context]
            self.next_word[context] = None
        self.record_slots_free = slots_free

    # Buffer controller: descriptors in, one prefetch read a cycle
    def prefetch_choice(self):
        contexts = self.scenario.contexts
        word_queue = self.word_queue
        next_word = self.next_word
        load_pending = self.load_pending
        for step in range(contexts):
            context = (self.prefetch_pointer + step) % contexts
            if word_queue[context] and next_word[context] is None and not load_pending[context]:
                return context
        return None

    def buffer_controller(self, now, chosen):
        contexts = self.scenario.contexts
        landed = self.loads
        self.loads = []

        descriptor = self.descriptors.head(now)
        if descriptor is not None:
            context, slot, count, first, start, last = descriptor
            if not start or self.segments_used < self.scenario.segments:
                self.descriptors.pop(now)
                if start:
                    segment = self.segment_count
                    self.segment_count += 1
                    self.segments_used += 1
                    self.segment_open[context] = segment
                    self.records[segment] = deque()
                segment = self.segment_open[context]
                self.word_queue[context].append((count, first, last, segment, slot))

        if not self.free_fifo.full(now) and self.free_slots:
            slot = min(self.free_slots)
            self.free_slots.discard(slot)
            self.free_fifo.push(now, slot)

        for context in range(contexts):
            if self.current[context] is None and self.next_word[context] is not None and not self.in_flight[context]:
                self.current[context] = self.next_word[context]
                self.next_word[context] = None

        for context, word, slot in landed:
            self.next_word[context] = word
            self.load_pending[context] = False
            self.free_slots.add(slot)

        if chosen is not None:
            count, first, last, segment, slot = self.word_queue[chosen].popleft()
            self.loads.append((chosen, (count, first, last, segment), slot))
            self.load_pending[chosen] = True
            self.prefetch_pointer = (chosen + 1) % contexts

    # Record queue, reorder and the returned read count
    def reorder(self, now):
        if self.record_queue:
            self.written.add(self.record_queue.popleft())

        while self.slot_returns and self.slot_returns[0] <= now:
            self.slot_returns.popleft()
            self.record_slots_free += 1

        if self.head < self.segment_count and not self.release.full(now):
            pending = self.records[self.head]
            if pending and pending[0] in self.written:
                record = pending.popleft()
                self.written.discard(record)
                self.release.push(now, ("match", record))
            elif not pending and self.done.get(self.head):
                self.release.push(now, ("end", self.head))
                del self.records[self.head]
                del self.done[self.head]
                self.head += 1
                self.segments_used -= 1

    # Packet side: ingress and egress at 800 MHz
    def packet_side(self, now):
        self.phase += PKT_PER_CORE
        while self.phase >= 1.0:
            self.phase -= 1.0
            slot = self.free_fifo.head(now)
            if slot is not None and not self.descriptors.full(now):
                self.free_fifo.pop(now)
                context, count, first, start, last = self.traffic.next_beat()
                self.descriptors.push(now, (context, slot, count, first, start, last))
            entry = self.release.head(now)
            if entry is not None and self.rng.random() < self.scenario.output_ready:
                self.release.pop(now)
                if entry[0] == "match":
                    self.slot_returns.append(now + 1 + CROSSING)

    def run(self, warmup, cycles):
        ideal = self.scenario.supply == "ideal"
        for now in range(warmup + cycles):
            measuring = now >= warmup
            picks = self.pick()
            chosen = None if ideal else self.prefetch_choice()
            finished = self.pipeline.popleft() if len(self.pipeline) == LOOP - 1 else []
            self.update(finished, measuring)
            for context, _ in picks:
                self.in_flight[context] = True
            self.pipeline.append(picks)
            if not ideal:
                self.reorder(now)
                self.buffer_controller(now, chosen)
                self.packet_side(now)
        return self.bytes / cycles, self.replays / max(self.bytes, 1)


def simulate(scenario, warmup, cycles, seed):
    model = Model(scenario, seed)
    return model.run(warmup, cycles)


def scenarios():
    ideal = Scenario("uniform banks, words always present", spread="uniform", supply="ideal")
    base = Scenario("start-row copies, 8 to 64 bytes, round robin")
    return [
        replace(ideal, name="uniform banks, words always present, 28 contexts", contexts=28),
        ideal,
        replace(ideal, name="uniform banks, words always present, 48 contexts", contexts=48),
        Scenario("uniform banks, 8 to 64 bytes, round robin", spread="uniform"),
        base,
        replace(base, name="start-row copies, 1% of bytes accept", accept_rate=0.01),
        replace(base, name="one start row for every context", spread="single"),
        replace(base, name="start-row copies, random flow order", flow_order="random"),
        replace(base, name="start-row copies, 256 to 1024 bytes", shortest=256, longest=1024),
        replace(base, name="start-row copies, 1% accept, m_axis_tready half the time", accept_rate=0.01, output_ready=0.5),
        replace(base, name="start-row copies, every byte accepts", accept_rate=1.0),
        replace(base, name="start-row copies, 64-entry segment table", segments=64),
        replace(base, name="start-row copies, 64-slot byte buffer", slots=64),
    ]


def accept_limit(target, warmup, cycles, seed):
    base = Scenario("accept-rate search")
    low, high = 0.0, 0.08
    for _ in range(8):
        middle = (low + high) / 2
        rate, _ = simulate(replace(base, accept_rate=middle), warmup, cycles, seed)
        if rate >= target:
            low = middle
        else:
            high = middle
    return low


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--warmup", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--target", type=float, default=3.5)
    arguments = parser.parse_args()

    started = time.time()
    print(f"{'scenario':<56} {'bytes/cycle':>11} {'replays/byte':>12}")
    for scenario in scenarios():
        rate, replays = simulate(scenario, arguments.warmup, arguments.cycles, arguments.seed)
        print(f"{scenario.name:<56} {rate:>11.2f} {replays:>12.3f}")

    limit = accept_limit(arguments.target, arguments.warmup, arguments.cycles, arguments.seed)
    print(f"accept rate at which the rate falls to {arguments.target}: {100 * limit:.2f}% of bytes")
    print(f"model time {time.time() - started:.0f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
