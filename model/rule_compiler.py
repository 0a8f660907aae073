#!/usr/bin/env python3
"""Rule compiler: literal pattern sets to Sunshine-DFA class maps and transition banks."""

import argparse
import random
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.sunshine_model import (BANKS, BANK_ENTRIES, BANK_WORDS, CASES, GROUPS, ROW_ENTRIES, UNCORRECTABLE,
                                  Tables, bank_word_command, class_map_command, config_beats, encode,
                                  pack_beat, write_hex)

# Groups matched in either case
CASELESS_GROUPS = (0, 3)
CLASSES = 64
ROWS_PER_BANK = BANK_ENTRIES // ROW_ENTRIES
COMMAND = "python3 model/rule_compiler.py"
WALK_SEED = 7
WALK_BYTES = 200_000


def parse_pattern(text):
    """A literal, with runs of hex bytes between bars as in |0d 0a|."""
    pattern = bytearray()
    parts = text.split("|")
    if len(parts) % 2 == 0:
        raise ValueError(f"unbalanced bar in pattern {text!r}")
    for index, part in enumerate(parts):
        if index % 2:
            pattern += bytes(int(token, 16) for token in part.split())
        else:
            pattern += part.encode("ascii")
    if not pattern:
        raise ValueError("empty pattern")
    return bytes(pattern)


def read_patterns(path):
    patterns = []
    with open(path) as stream:
        for line in stream:
            text = line.rstrip("\n")
            if text and not text.startswith("#"):
                patterns.append(parse_pattern(text))
    return patterns


class GroupDfa:
    """Aho-Corasick automaton of one rule group over its byte classes."""

    def __init__(self, patterns, caseless):
        def fold(byte):
            return ord(chr(byte).lower()) if caseless and byte < 128 else byte

        # Byte classes
        symbols = sorted({fold(byte) for pattern in patterns for byte in pattern})
        if len(symbols) >= CLASSES:
            raise ValueError(f"{len(symbols) + 1} byte classes, at most {CLASSES} fit")
        class_of = {symbol: index + 1 for index, symbol in enumerate(symbols)}
        self.byte_class = [class_of.get(fold(byte), 0) for byte in range(256)]
        self.classes = len(symbols) + 1
        self.patterns = patterns

        # Trie
        children = [{}]
        ends = [False]
        for pattern in patterns:
            node = 0
            for byte in pattern:
                klass = self.byte_class[byte]
                if klass not in children[node]:
                    children[node][klass] = len(children)
                    children.append({})
                    ends.append(False)
                node = children[node][klass]
            ends[node] = True

        # Failure links and transitions, breadth first
        states = len(children)
        fail = [0] * states
        self.next = [[0] * self.classes for _ in range(states)]
        self.accept = ends[:]
        self.order = [0]
        queue = deque()
        for klass in range(self.classes):
            child = children[0].get(klass)
            if child is not None:
                self.next[0][klass] = child
                queue.append(child)
        while queue:
            state = queue.popleft()
            self.order.append(state)
            self.accept[state] = self.accept[state] or self.accept[fail[state]]
            for klass in range(self.classes):
                child = children[state].get(klass)
                if child is None:
                    self.next[state][klass] = self.next[fail[state]][klass]
                else:
                    fail[child] = self.next[fail[state]][klass]
                    self.next[state][klass] = child
                    queue.append(child)

    @property
    def states(self):
        return len(self.next)


class Layout:
    """Rows of every group over the eight banks, and the entries that fill them."""

    def __init__(self, groups):
        self.groups = groups
        self.used = [0] * BANKS
        self.entries = [[0] * BANK_ENTRIES for _ in range(BANKS)]
        self.rows = []
        self.start_rows = []
        self.readable = [set() for _ in range(BANKS)]
        bank = 0

        # Start row in every bank, other states round robin
        for dfa in groups:
            starts = [self.allocate(copy) for copy in range(BANKS)]
            rows = {0: None}
            for state in dfa.order[1:]:
                rows[state] = self.allocate(bank)
                bank = (bank + 1) % BANKS
            self.start_rows.append(starts)
            self.rows.append(rows)

        for group, dfa in enumerate(groups):
            for row in self.start_rows[group]:
                self.fill(group, 0, row)
            for state in dfa.order[1:]:
                self.fill(group, state, self.rows[group][state])

    def allocate(self, bank):
        if self.used[bank] == ROWS_PER_BANK:
            raise ValueError(f"bank {bank} is full: the pattern sets need more than {BANKS * ROWS_PER_BANK} rows")
        row = (bank << 12) | (self.used[bank] * ROW_ENTRIES)
        self.used[bank] += 1
        return row

    def target(self, group, row, state):
        """Row entered from row. A return to start enters the start copy in the next bank."""
        if state == 0:
            return self.start_rows[group][((row >> 12) + 1) % BANKS]
        return self.rows[group][state]

    def fill(self, group, state, row):
        dfa = self.groups[group]
        bank = row >> 12
        for klass in range(ROW_ENTRIES):
            following = dfa.next[state][klass if klass < dfa.classes else 0]
            entry = (int(dfa.accept[following]) << 15) | self.target(group, row, following)
            offset = ((row & 0xFFF) + klass) % BANK_ENTRIES
            self.entries[bank][offset] = entry
            if klass < dfa.classes:
                self.readable[bank].add(offset >> 1)

    def word(self, bank, address):
        return (self.entries[bank][2 * address + 1] << 16) | self.entries[bank][2 * address]

    def class_map(self):
        return [sum(dfa.byte_class[byte] << (8 * group) for group, dfa in enumerate(self.groups))
                for byte in range(256)]


def compile_groups(cases):
    groups = []
    for group in range(GROUPS):
        patterns = read_patterns(Path(cases) / f"patterns_group{group}.txt")
        groups.append(GroupDfa(patterns, group in CASELESS_GROUPS))
    return Layout(groups)


def emit(layout, cases):
    cases = Path(cases)
    source = "from patterns_group0.txt to patterns_group3.txt"
    class_map = layout.class_map()
    write_hex(cases / "class_map.hex", [
        f"Generated by {COMMAND} {source}",
        "Class map, 256 words of 32 bits addressed by byte value",
        "Bits 8g+5:8g hold the byte's class in rule group g, class 0 for bytes in no pattern of the group",
    ], [f"{word:08x}" for word in class_map])

    words = [layout.word(bank, address) for bank in range(BANKS) for address in range(BANK_WORDS)]
    write_hex(cases / "bank_data.hex", [
        f"Generated by {COMMAND} {source}",
        "Transition banks, data bits 31:0 of every word, bank 0 first: line 2048*bank + word address",
        "Entry e of a bank is bits 15:0 of word e >> 1 when e is even and bits 31:16 when odd",
        "Entry bits: 15 accept, 14:12 bank of the next row, 11:0 entry offset of the next row",
    ], [f"{word:08x}" for word in words])
    write_hex(cases / "bank_codewords.hex", [
        f"Generated by {COMMAND} {source}",
        "Transition banks as stored, 39-bit codewords, bank 0 first: line 2048*bank + word address",
        "Bits 31:0 are the data of bank_data.hex, bits 38:32 the SEC-DED check bits of the interface's code",
    ], [f"{encode(word):010x}" for word in words])

    start_lines = []
    for group in range(GROUPS):
        for context in range(64):
            start_lines.append(f"{layout.start_rows[group][context % BANKS]:04x}")
    write_hex(cases / "start_rows.hex", [
        f"Generated by {COMMAND} {source}",
        "Start row of every context in every rule group: line 64*group + context",
        "Context c uses the copy of its group's start row in bank c mod 8, so bits 14:12 equal c mod 8",
        "Value bits 14:12 bank, 11:0 entry offset, as in the context command",
    ], start_lines)

    commands = [class_map_command(byte, word) for byte, word in enumerate(class_map)]
    for bank in range(BANKS):
        for address in sorted(layout.readable[bank]):
            commands.append(bank_word_command(bank, address, layout.word(bank, address)))
    beats = config_beats(commands)
    write_hex(cases / "tables_load.hex", [
        f"Generated by {COMMAND} {source}",
        "One configuration packet that loads the tables of class_map.hex and bank_data.hex",
        f"{len(beats)} beats: 256 class map commands, then a bank word command for every word that holds an entry",
        "a walk can read (classes below the group's class count), bank by bank. Other words are not written",
        "One beat a line, 88 bits with underscores between the fields:",
        "  87:80  tid",
        "  79:76  tuser (bit 0 flow start, bit 1 configuration packet)",
        "  75:72  tlast",
        "  71:64  tkeep",
        "  63:0   tdata (byte 0 in bits 7:0)",
        "A line of all ones (tid ff) follows the last beat",
    ], [pack_beat(beat) for beat in beats] + ["ff_f_f_ff_ffffffffffffffff"])


def random_walk(layout, group, flows=32, total=WALK_BYTES, seed=WALK_SEED):
    """Bank reads and accepts of flows walking random bytes in round robin from their own start rows."""
    tables = Tables()
    tables.class_map = layout.class_map()
    tables.banks = [[encode(layout.word(bank, address)) for address in range(BANK_WORDS)] for bank in range(BANKS)]
    generator = random.Random(seed)
    states = [layout.start_rows[group][flow % BANKS] for flow in range(flows)]
    reads = [0] * BANKS
    accepts = 0
    for step in range(total):
        flow = step % flows
        byte = generator.randrange(256)
        klass = (tables.class_map[byte] >> (8 * group)) & 0x3F
        reads[states[flow] >> 12] += 1
        entry, outcome = tables.read_entry(states[flow], klass)
        assert outcome != UNCORRECTABLE
        accepts += entry >> 15
        states[flow] = entry & 0x7FFF
    return reads, accepts / total


def report(layout):
    print("group  patterns  states  classes  rows  random-byte accept rate")
    for group, dfa in enumerate(layout.groups):
        _, rate = random_walk(layout, group, total=WALK_BYTES // 4)
        print(f"{group:5d}  {len(dfa.patterns):8d}  {dfa.states:6d}  {dfa.classes:7d}  "
              f"{dfa.states + BANKS - 1:4d}  {rate:.5f}")
    print(f"rows used per bank: {' '.join(str(count) for count in layout.used)} of {ROWS_PER_BANK}")

    reads, rate = random_walk(layout, 0)
    total = sum(reads)
    shares = " ".join(f"{100 * count / total:.1f}" for count in reads)
    print(f"bank spread, 32 flows of group 0, {total} random bytes (% a bank): {shares}")
    print(f"busiest bank {100 * max(reads) / total:.1f}% against 12.5% even, accept rate {rate:.5f}")


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=str(CASES), help="folder of the pattern sets and generated tables")
    options = parser.parse_args(arguments)
    layout = compile_groups(options.cases)
    emit(layout, options.cases)
    report(layout)


if __name__ == "__main__":
    main(sys.argv[1:])
