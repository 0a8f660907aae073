#!/usr/bin/env python3
"""Reference model of the Sunshine-DFA port behaviour, without timing."""

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

CONTEXTS = 32
GROUPS = 4
BANKS = 8
BANK_WORDS = 2048
BANK_ENTRIES = 2 * BANK_WORDS
ROW_ENTRIES = 64
SEGMENT_NUMBERS = 128

OP_CLASS_MAP = 1
OP_BANK_WORD = 2
OP_RAW_WORD = 3
OP_CONTEXT = 4

FLAG_UNCORRECTABLE = 1 << 0
FLAG_CORRECTED = 1 << 1
FLAG_MASK = 1 << 2
FLAG_TID = 1 << 3
FLAG_UNCONFIGURED = 1 << 4
FLAG_ABORTED = 1 << 5

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# SEC-DED code

COLUMNS = [value for value in range(128) if bin(value).count("1") == 3][:32]
COLUMN_BIT = {column: bit for bit, column in enumerate(COLUMNS)}

OK = "ok"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


def check_bits(data):
    check = 0
    for bit in range(32):
        if (data >> bit) & 1:
            check ^= COLUMNS[bit]
    return check


def encode(data):
    return (check_bits(data) << 32) | data


def decode(codeword):
    data = codeword & 0xFFFFFFFF
    syndrome = (codeword >> 32) ^ check_bits(data)
    if syndrome == 0:
        return data, OK
    if syndrome in COLUMN_BIT:
        return data ^ (1 << COLUMN_BIT[syndrome]), CORRECTED
    if bin(syndrome).count("1") == 1:
        return data, CORRECTED
    return data, UNCORRECTABLE


# Records

def match_record(flow, group, segment, state, offset):
    return (flow << 56) | (group << 54) | (segment << 47) | (state << 32) | offset


def end_record(flow, segment, flags):
    return (1 << 62) | (flow << 56) | (segment << 47) | (flags << 16)


def describe_record(record):
    kind = record >> 62
    flow = (record >> 56) & 0x3F
    segment = (record >> 47) & 0x7F
    if kind == 0:
        return (f"match flow {flow} group {(record >> 54) & 3} segment {segment} "
                f"state {(record >> 32) & 0x7FFF:04x} offset {record & 0xFFFFFFFF}")
    return f"end flow {flow} segment {segment} flags {(record >> 16) & 0x3F:02x}"


# Stream beats

@dataclass
class Beat:
    data: int
    keep: int = 0xFF
    last: bool = False
    tid: int = 0
    user: int = 0


def contiguous(keep):
    return keep & (keep + 1) == 0


def data_beats(tid, payload, start=False):
    """Beats of one data segment, eight bytes a beat, the last beat partly filled."""
    chunks = [payload[index:index + 8] for index in range(0, len(payload), 8)] or [b""]
    beats = []
    for index, chunk in enumerate(chunks):
        beats.append(Beat(data=int.from_bytes(chunk, "little"), keep=(1 << len(chunk)) - 1,
                          last=index == len(chunks) - 1, tid=tid, user=int(start)))
    return beats


def config_beats(commands):
    beats = [Beat(data=command) for command in commands]
    beats[-1].last = True
    for beat in beats:
        beat.user = 2
    return beats


def class_map_command(byte, word):
    return (OP_CLASS_MAP << 60) | (byte << 32) | word


def bank_word_command(bank, address, data):
    return (OP_BANK_WORD << 60) | (bank << 56) | (address << 40) | data


def raw_word_command(bank, address, codeword):
    return (OP_RAW_WORD << 60) | (bank << 56) | (address << 40) | codeword


def context_command(context, enable, group=0, start=0):
    return (OP_CONTEXT << 60) | (context << 48) | (int(enable) << 40) | (group << 32) | start


# Hex files

BEAT_SENTINEL = (1 << 88) - 1
RECORD_SENTINEL = (1 << 64) - 1


def pack_beat(beat):
    return f"{beat.tid:02x}_{beat.user:x}_{int(beat.last):x}_{beat.keep:02x}_{beat.data:016x}"


def unpack_beat(word):
    return Beat(data=word & ((1 << 64) - 1), keep=(word >> 64) & 0xFF, last=bool((word >> 72) & 0xF),
                tid=(word >> 80) & 0xFF, user=(word >> 76) & 0xF)


def write_hex(path, header, lines):
    with open(path, "w") as stream:
        for line in header:
            stream.write(f"// {line}\n" if line else "//\n")
        for line in lines:
            stream.write(f"{line}\n")


def read_hex(path):
    words = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if text:
                words.extend(int(token.replace("_", ""), 16) for token in text.split())
    return words


def read_beats(path):
    beats = []
    for word in read_hex(path):
        if word == BEAT_SENTINEL:
            break
        beats.append(unpack_beat(word))
    return beats


def read_records(path):
    records = []
    for word in read_hex(path):
        if word == RECORD_SENTINEL:
            break
        records.append(word)
    return records


# Tables

class Tables:
    def __init__(self):
        self.class_map = [0] * 256
        self.banks = [[None] * BANK_WORDS for _ in range(BANKS)]
        self.reads = [0] * BANKS

    @classmethod
    def from_files(cls, cases=CASES):
        tables = cls()
        tables.class_map = read_hex(Path(cases) / "class_map.hex")
        codewords = read_hex(Path(cases) / "bank_codewords.hex")
        for bank in range(BANKS):
            tables.banks[bank] = codewords[bank * BANK_WORDS:(bank + 1) * BANK_WORDS]
        return tables

    def read_entry(self, row, klass):
        bank = row >> 12
        entry = ((row & 0xFFF) + klass) % BANK_ENTRIES
        codeword = self.banks[bank][entry >> 1]
        self.reads[bank] += 1
        if codeword is None:
            raise ValueError(f"walk reads bank {bank} word {entry >> 1}, which was never written")
        data, outcome = decode(codeword)
        return (data >> (16 * (entry & 1))) & 0xFFFF, outcome


# Block

@dataclass
class Context:
    configured: bool = False
    group: int = 0
    start: int = 0
    state: int = 0
    offset: int = 0


@dataclass
class Model:
    tables: Tables = field(default_factory=Tables)
    contexts: int = CONTEXTS

    def __post_init__(self):
        self.pending = []
        self.reset()

    def reset(self, interface=True):
        """Tables stay through either reset, contexts and segment numbers do not.

        Records cut off by a reset depend on timing, so the caller gives only the beats that were taken.
        """
        self.context = [Context() for _ in range(self.contexts)]
        self.segment = 0
        self.dropping = not interface and bool(self.pending)
        self.pending = []

    def run(self, beats):
        records = []
        for beat in beats:
            # Rest of a packet cut by a core reset
            if self.dropping:
                self.dropping = not beat.last
                continue
            self.pending.append(beat)
            if beat.last:
                packet, self.pending = self.pending, []
                records.extend(self.packet(packet))
        return records

    def packet(self, beats):
        if beats[0].user & 2:
            for beat in beats:
                if beat.keep == 0xFF:
                    self.command(beat.data)
            return []
        return self.segment_records(beats)

    def command(self, data):
        opcode = data >> 60
        if opcode == OP_CLASS_MAP:
            self.tables.class_map[(data >> 32) & 0xFF] = data & 0xFFFFFFFF
        elif opcode == OP_BANK_WORD:
            self.tables.banks[(data >> 56) & 7][(data >> 40) & 0x7FF] = encode(data & 0xFFFFFFFF)
        elif opcode == OP_RAW_WORD:
            self.tables.banks[(data >> 56) & 7][(data >> 40) & 0x7FF] = data & ((1 << 39) - 1)
        elif opcode == OP_CONTEXT:
            number = (data >> 48) & 0x3F
            if number < self.contexts:
                start = data & 0x7FFF
                self.context[number] = Context(configured=bool((data >> 40) & 1),
                                               group=(data >> 32) & 3, start=start, state=start)

    def segment_records(self, beats):
        tid = beats[0].tid
        segment = self.segment
        self.segment = (self.segment + 1) % SEGMENT_NUMBERS
        if tid >= self.contexts:
            return [end_record(tid, segment, FLAG_TID)]

        # Bytes up to the first bad mask
        payload = bytearray()
        flags = 0
        for beat in beats:
            if not contiguous(beat.keep):
                flags |= FLAG_MASK
                break
            payload += beat.data.to_bytes(8, "little")[:beat.keep.bit_length()]

        context = self.context[tid]
        if not context.configured:
            return [end_record(tid, segment, flags | FLAG_UNCONFIGURED)]

        # A flow start restarts the flow even when no byte of the segment is walked
        if beats[0].user & 1:
            context.state = context.start
            context.offset = 0

        records = []
        for byte in payload:
            klass = (self.tables.class_map[byte] >> (8 * context.group)) & 0x3F
            entry, outcome = self.tables.read_entry(context.state, klass)
            offset = context.offset
            context.offset = (offset + 1) & 0xFFFFFFFF
            if outcome == UNCORRECTABLE:
                flags |= FLAG_UNCORRECTABLE
                context.state = context.start
                continue
            if outcome == CORRECTED:
                flags |= FLAG_CORRECTED
            context.state = entry & 0x7FFF
            if entry & 0x8000:
                records.append(match_record(tid, context.group, segment, context.state, offset))
        records.append(end_record(tid, segment, flags))
        return records


# Sustained workloads

WORKLOAD_FLOWS = 32
WORKLOAD_ROUNDS = 20
WORKLOADS = {
    "workload": (0, 20240, "rule group 0 (its random-byte accept rate is close to 0)"),
    "accept": (2, 20241, "rule group 2 (4 of 256 random bytes accept)"),
}


def workload_beats(start_rows, group, seed, flows=WORKLOAD_FLOWS, rounds=WORKLOAD_ROUNDS):
    generator = random.Random(seed)
    commands = [context_command(flow, True, group, start_rows[64 * group + flow]) for flow in range(flows)]
    beats = config_beats(commands)
    for round_number in range(rounds):
        for flow in range(flows):
            length = generator.randint(8, 64)
            payload = bytes(generator.randrange(256) for _ in range(length))
            beats += data_beats(flow, payload, start=round_number == 0)
    return beats


def write_workload(name, cases=CASES):
    cases = Path(cases)
    group, seed, description = WORKLOADS[name]
    beats = workload_beats(read_hex(cases / "start_rows.hex"), group, seed)
    model = Model(Tables())
    model.run(read_beats(cases / "tables_load.hex"))
    records = model.run(beats)
    spread = " ".join(f"{100 * count / sum(model.tables.reads):.1f}" for count in model.tables.reads)

    segments = sum(1 for beat in beats if beat.last and not beat.user & 2)
    walked = sum(beat.keep.bit_length() for beat in beats if not beat.user & 2)
    matches = sum(1 for record in records if record >> 62 == 0)
    command = "python3 model/sunshine_model.py --workload"
    write_hex(cases / f"{name}_input.hex", [
        f"Generated by {command}, from tables_load.hex and start_rows.hex",
        f"{WORKLOAD_FLOWS} flows of {description}, in round-robin order,",
        f"{WORKLOAD_ROUNDS} segments a flow, 8 to 64 random bytes a segment, seed {seed}",
        "Replay tables_load.hex first, then these beats, in file order, back to back on s_axis",
        f"The first packet is a configuration packet of context commands (flow f in group {group} "
        f"starts at start_rows.hex line {64 * group}+f)",
        "The first segment of every flow carries the flow start (tuser bit 0)",
        f"{len(beats)} beats, {segments} data segments, {walked} bytes walked, {matches} of them accept",
        f"Bank reads of the walk, banks 0 to 7 (%): {spread}",
        "One beat a line, 88 bits with underscores between the fields:",
        "  87:80  tid",
        "  79:76  tuser (bit 0 flow start, bit 1 configuration packet)",
        "  75:72  tlast",
        "  71:64  tkeep",
        "  63:0   tdata (byte 0 in bits 7:0)",
        "A line of all ones (tid ff) follows the last beat",
    ], [pack_beat(beat) for beat in beats] + ["ff_f_f_ff_ffffffffffffffff"])
    write_hex(cases / f"{name}_expected.hex", [
        f"Generated by {command}: the model's output for tables_load.hex then {name}_input.hex",
        f"{len(records)} records ({matches} match records, {len(records) - matches} end records), "
        "in the order m_axis must give them",
        "One 64-bit record a line as on m_axis_tdata, m_axis_tlast high exactly when bits 63:62 are 1 (end record)",
        "  match record: 63:62 kind 0, 61:56 flow, 55:54 group, 53:47 segment, 46:32 state, 31:0 offset",
        "  end record:   63:62 kind 1, 61:56 flow, 53:47 segment, 21:16 flags (16 uncorrectable, 17 corrected,",
        "                18 mask, 19 tid, 20 unconfigured, 21 aborted), other bits 0",
        "A line of all ones follows the last record",
    ], [f"{record:016x}" for record in records] + ["ffffffffffffffff"])
    return (f"{name}: group {group}, {len(beats)} beats, {segments} segments, {walked} bytes, "
            f"{matches} match records, accept rate {matches / walked:.5f}, bank reads (%) {spread}")


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", action="store_true", help="write the sustained workloads and their records")
    parser.add_argument("--cases", default=str(CASES), help="folder of the tables and workload files")
    parser.add_argument("--input", help="beat file to run after tables_load.hex; prints the records")
    options = parser.parse_args(arguments)
    if options.workload:
        for name in WORKLOADS:
            print(write_workload(name, options.cases))
    if options.input:
        model = Model(Tables())
        model.run(read_beats(Path(options.cases) / "tables_load.hex"))
        for record in model.run(read_beats(options.input)):
            print(f"{record:016x}  {describe_record(record)}")
    if not options.workload and not options.input:
        parser.print_help()


if __name__ == "__main__":
    main(sys.argv[1:])
