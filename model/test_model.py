#!/usr/bin/env python3
"""Self-tests of the rule compiler and the reference model."""

import argparse
import filecmp
import random
import shutil
import sys
import tempfile
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import rule_compiler
from model.sunshine_model import (BANKS, CASES, COLUMNS, CORRECTED, FLAG_CORRECTED, FLAG_MASK, FLAG_TID,
                                  FLAG_UNCONFIGURED, FLAG_UNCORRECTABLE, OK, UNCORRECTABLE, WORKLOADS, Beat,
                                  Model, Tables, check_bits, class_map_command, config_beats, context_command,
                                  data_beats, decode, encode, end_record, raw_word_command, read_beats, read_hex,
                                  read_records, write_workload)

GENERATED = ["class_map.hex", "bank_data.hex", "bank_codewords.hex", "start_rows.hex", "tables_load.hex"]


def fold(data, caseless):
    return data.lower() if caseless else data


def loaded_model(cases):
    model = Model(Tables())
    model.run(read_beats(Path(cases) / "tables_load.hex"))
    return model


def configure(model, context, group, start):
    model.run(config_beats([context_command(context, True, group, start)]))


def matches(records):
    return [record & 0xFFFFFFFF for record in records if record >> 62 == 0]


def flags(record):
    return (record >> 16) & 0x3F


def search_mismatches(model, cases, group, seed):
    """Offsets where the walk of one flow and a plain substring search disagree."""
    patterns = rule_compiler.read_patterns(Path(cases) / f"patterns_group{group}.txt")
    caseless = group in rule_compiler.CASELESS_GROUPS
    generator = random.Random(seed)
    payload = bytearray()
    while len(payload) < 3000:
        if generator.random() < 0.3:
            planted = bytearray(generator.choice(patterns))
            if caseless:
                planted = bytearray(byte ^ 0x20 if chr(byte).isalpha() and generator.random() < 0.5 else byte
                                    for byte in planted)
            payload += planted
        else:
            payload += bytes(generator.randrange(256) for _ in range(generator.randint(0, 12)))

    folded = fold(bytes(payload), caseless)
    expected = [end for end in range(len(folded))
                if any(folded[:end + 1].endswith(fold(pattern, caseless)) for pattern in patterns)]

    # Split into segments of a continuing flow
    start_rows = read_hex(Path(cases) / "start_rows.hex")
    configure(model, 5, group, start_rows[64 * group + 5])
    seen = []
    position = 0
    first = True
    while position < len(payload):
        length = generator.randint(0, 40)
        seen += matches(model.run(data_beats(5, bytes(payload[position:position + length]), start=first)))
        first = False
        position += length
    return sorted(set(seen) ^ set(expected))


# SEC-DED

def test_columns():
    assert COLUMNS[:3] == [7, 11, 13] and COLUMNS[31] == 98
    assert len(set(COLUMNS)) == 32 and all(bin(column).count("1") == 3 for column in COLUMNS)
    assert check_bits(0) == 0 and check_bits(1) == 7 and check_bits(0x80000000) == 98


def test_secded_single_and_double_errors():
    generator = random.Random(3)
    for data in [0, 0xFFFFFFFF, 0x12345678] + [generator.getrandbits(32) for _ in range(20)]:
        codeword = encode(data)
        assert decode(codeword) == (data, OK)
        for bit in range(39):
            corrected, outcome = decode(codeword ^ (1 << bit))
            assert outcome == CORRECTED and corrected == data, (hex(data), bit)
        for first in range(39):
            for second in range(first + 1, 39):
                _, outcome = decode(codeword ^ (1 << first) ^ (1 << second))
                assert outcome == UNCORRECTABLE, (hex(data), first, second)


# Compiled tables

def test_generated_files_are_current(cases):
    with tempfile.TemporaryDirectory() as folder:
        for path in Path(cases).glob("patterns_group*.txt"):
            shutil.copy(path, folder)
        rule_compiler.emit(rule_compiler.compile_groups(folder), folder)
        for name in WORKLOADS:
            write_workload(name, folder)
        for name in GENERATED + [f"{name}_{kind}.hex" for name in WORKLOADS for kind in ("input", "expected")]:
            assert filecmp.cmp(Path(folder) / name, Path(cases) / name, shallow=False), f"{name} is stale"


def test_codewords_match_data(cases):
    data = read_hex(Path(cases) / "bank_data.hex")
    codewords = read_hex(Path(cases) / "bank_codewords.hex")
    assert len(data) == len(codewords) == BANKS * 2048
    assert all(encode(word) == codeword for word, codeword in zip(data, codewords))
    class_map = read_hex(Path(cases) / "class_map.hex")
    assert len(class_map) == 256 and all(word & 0xC0C0C0C0 == 0 for word in class_map)


def test_start_copies_and_returns(cases):
    layout = rule_compiler.compile_groups(cases)
    start_rows = read_hex(Path(cases) / "start_rows.hex")
    for group, dfa in enumerate(layout.groups):
        copies = layout.start_rows[group]
        assert [row >> 12 for row in copies] == list(range(BANKS))
        assert all(start_rows[64 * group + context] == copies[context % BANKS] for context in range(64))
        rows = copies + [layout.rows[group][state] for state in dfa.order[1:]]
        for row in rows:
            bank = row >> 12
            for klass in range(dfa.classes):
                entry = layout.entries[bank][(row & 0xFFF) + klass]
                if entry & 0x7FFF in copies:
                    assert entry & 0x7FFF == copies[(bank + 1) % BANKS], (group, hex(row), klass)
    assert max(layout.used) <= rule_compiler.ROWS_PER_BANK
    assert max(layout.used) - min(layout.used) <= 1


def test_load_covers_every_read(cases):
    model = loaded_model(cases)
    image = Tables.from_files(cases)
    assert image.class_map == model.tables.class_map
    layout = rule_compiler.compile_groups(cases)
    for group, dfa in enumerate(layout.groups):
        rows = layout.start_rows[group] + [layout.rows[group][state] for state in dfa.order[1:]]
        for row in rows:
            for byte in range(256):
                klass = (model.tables.class_map[byte] >> (8 * group)) & 0x3F
                entry, outcome = model.tables.read_entry(row, klass)
                assert outcome == OK and (entry, outcome) == image.read_entry(row, klass)
                assert entry == layout.entries[row >> 12][(row & 0xFFF) + klass]


def test_accept_share_of_group_two(cases):
    model = loaded_model(cases)
    start = read_hex(Path(cases) / "start_rows.hex")[128]
    accepting = 0
    for byte in range(256):
        klass = (model.tables.class_map[byte] >> 16) & 0x3F
        accepting += model.tables.read_entry(start, klass)[0] >> 15
    assert accepting == 4


def test_walk_agrees_with_search(cases):
    for group in range(4):
        model = loaded_model(cases)
        assert search_mismatches(model, cases, group, seed=group) == [], f"group {group}"


def test_search_check_sees_a_bad_table(cases):
    model = loaded_model(cases)
    for bank in range(BANKS):
        for address, codeword in enumerate(model.tables.banks[bank]):
            if codeword is not None and codeword & (1 << 15):
                model.tables.banks[bank][address] = encode(codeword & 0xFFFF7FFF)
    assert search_mismatches(model, cases, 2, seed=9) != []


# Port rules

def test_discards_and_segment_numbers(cases):
    model = loaded_model(cases)
    records = model.run(data_beats(63, b"abc", start=True))
    assert records == [end_record(63, 0, FLAG_TID)]
    records = model.run(data_beats(31, b"abc", start=True))
    assert records == [end_record(31, 1, FLAG_UNCONFIGURED)]
    records = model.run([Beat(0x41, keep=0x05, last=True, tid=32, user=1)])
    assert records == [end_record(32, 2, FLAG_TID)]
    records = model.run([Beat(0x41, keep=0x05, last=True, tid=4)])
    assert records == [end_record(4, 3, FLAG_UNCONFIGURED | FLAG_MASK)]
    for number in range(4, 130):
        assert model.run(data_beats(63, b""))[0] == end_record(63, number % 128, FLAG_TID)


def test_offsets_restarts_and_masks(cases):
    model = loaded_model(cases)
    start = read_hex(Path(cases) / "start_rows.hex")[128 + 3]
    configure(model, 3, 2, start)

    # Flow start, continuation, restart
    assert matches(model.run(data_beats(3, b"'x<", start=True))) == [0, 2]
    assert matches(model.run(data_beats(3, b"ab;"))) == [5]
    records = model.run(data_beats(3, b"`", start=True))
    assert matches(records) == [0]
    assert (records[0] >> 54) & 3 == 2 and (records[0] >> 56) & 0x3F == 3

    # Empty beats and empty segments
    beats = [Beat(0, keep=0, tid=3), Beat(ord("'"), keep=1, tid=3), Beat(0, keep=0, last=True, tid=3)]
    records = model.run(beats)
    assert matches(records) == [1] and flags(records[-1]) == 0
    assert matches(model.run(data_beats(3, b"x<"))) == [3]
    records = model.run([Beat(0, keep=0, last=True, tid=3, user=1)])
    assert len(records) == 1 and flags(records[0]) == 0
    assert matches(model.run(data_beats(3, b"<"))) == [0]

    # A flow start whose first beat has a bad mask still restarts the flow
    assert matches(model.run(data_beats(3, b"x<"))) == [2]
    beats = data_beats(3, b"<<<<<<<<", start=True)
    beats[0].keep = 0x05
    records = model.run(beats)
    assert len(records) == 1 and flags(records[0]) == FLAG_MASK
    assert matches(model.run(data_beats(3, b"x<"))) == [1]

    # Bad mask drops its beat and the rest
    beats = data_beats(3, b"<<<<<<<<" + b"<" * 8 + b"<<", start=True)
    beats[1].keep = 0x0D
    records = model.run(beats)
    assert matches(records) == list(range(8)) and flags(records[-1]) == FLAG_MASK
    assert matches(model.run(data_beats(3, b"x<"))) == [9]


def test_configuration_packets(cases):
    model = loaded_model(cases)
    start_rows = read_hex(Path(cases) / "start_rows.hex")

    # Ignored beats and commands
    beats = config_beats([context_command(7, True, 2, start_rows[128 + 7]), context_command(40, True, 2, 0),
                          0xF << 60])
    beats[0].keep = 0x7F
    model.run(beats)
    assert flags(model.run(data_beats(7, b"'"))[0]) == FLAG_UNCONFIGURED
    assert model.run(config_beats([context_command(7, True, 2, start_rows[128 + 7])])) == []
    assert matches(model.run(data_beats(7, b"x'"))) == [1]

    # Class map rewrite is seen by the next segment only
    model.run(config_beats([class_map_command(ord("x"), model.tables.class_map[ord("'")])]))
    assert matches(model.run(data_beats(7, b"x"))) == [2]

    # Disable, then reset
    model.run(config_beats([context_command(7, False)]))
    assert flags(model.run(data_beats(7, b"'"))[0]) == FLAG_UNCONFIGURED
    configure(model, 7, 2, start_rows[128 + 7])
    model.reset()
    assert model.run(data_beats(7, b"'")) == [end_record(7, 0, FLAG_UNCONFIGURED)]

    # A core reset drops the rest of a cut packet, an interface reset starts framing afresh
    configure(model, 7, 2, start_rows[128 + 7])
    beats = data_beats(7, b"'" * 20, start=True)
    assert model.run(beats[:2]) == []
    model.reset(interface=False)
    assert model.run(beats[2:]) == []
    configure(model, 7, 2, start_rows[128 + 7])
    assert model.run(beats[:2]) == []
    model.reset()
    records = model.run(beats[2:])
    assert records == [end_record(7, 0, FLAG_UNCONFIGURED)]


def test_error_correction(cases):
    model = loaded_model(cases)
    start = read_hex(Path(cases) / "start_rows.hex")[128 + 1]
    configure(model, 1, 2, start)
    klass = (model.tables.class_map[ord("'")] >> 16) & 0x3F
    bank = start >> 12
    address = ((start & 0xFFF) + klass) >> 1
    good = model.tables.banks[bank][address]

    # Single errors in data and check bits
    for bit in (0, 21, 35):
        model.run(config_beats([raw_word_command(bank, address, good ^ (1 << bit))]))
        records = model.run(data_beats(1, b"'", start=True))
        assert matches(records) == [0] and flags(records[-1]) == FLAG_CORRECTED, bit
        assert model.tables.banks[bank][address] == good ^ (1 << bit)

    # Double error: byte consumed, no record, back to the context's own start row
    model.run(config_beats([raw_word_command(bank, address, good ^ 0b11)]))
    records = model.run(data_beats(1, b"'<", start=True))
    assert matches(records) == [1] and flags(records[-1]) == FLAG_UNCORRECTABLE

    # Only the context's own copy is bad, so a second read there fails again
    records = model.run(data_beats(1, b"''", start=True))
    assert matches(records) == [] and flags(records[-1]) == FLAG_UNCORRECTABLE
    model.run(config_beats([raw_word_command(bank, address, good)]))
    assert matches(model.run(data_beats(1, b"'"))) == [2]


def test_workload_files(cases):
    for name in WORKLOADS:
        model = loaded_model(cases)
        records = model.run(read_beats(Path(cases) / f"{name}_input.hex"))
        expected = read_records(Path(cases) / f"{name}_expected.hex")
        assert len(records) == len(expected), f"{name}: {len(records)} records, file has {len(expected)}"
        for index, (record, line) in enumerate(zip(records, expected)):
            assert record == line, f"{name} record {index}: model {record:016x}, file {line:016x}"
        assert sum(1 for record in records if record >> 62) == 640


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=str(CASES), help="folder of the tables and workload files")
    options = parser.parse_args(arguments)
    failed = 0
    for name, test in list(globals().items()):
        if not name.startswith("test_"):
            continue
        try:
            test(options.cases) if test.__code__.co_argcount else test()
            print(f"ok    {name}")
        except AssertionError:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{failed} failed" if failed else "all passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
