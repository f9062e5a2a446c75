import heapq
import sys
from collections import deque
from pathlib import Path
from typing import NamedTuple

OP_NOP = 0
OP_GATE = 1
OP_BEGIN = 2
OP_END = 3
OP_CONFIG = 4
OP_LIST_WRITE = 5
OP_LIST_READ = 6

CAUSE_OPCODE = 1
CAUSE_BANK = 2
CAUSE_LIST_WRITE = 3
CAUSE_LIST_READ = 4
CAUSE_CONFIG = 5

STATUS_PENDING = 0
STATUS_ACTIVE = 1
STATUS_DETECTED = 2
STATUS_UNDETECTED = 3

PIN_OUT = 3

KIND_ENTRY = 1
KIND_ERROR = 2

FAULTS = 4096
BANKS = 8
ROWS = 256
SPACING = 6
WRITE_DELAY = 3
SLOT_BITS = 54
ENTRY_BITS = 39
PATTERNS_WRAP = 1 << 16


class StreamError(Exception):
    pass


def mask(width):
    return (1 << width) - 1


def field(word, lsb, width):
    return (word >> lsb) & mask(width)


class Slot(NamedTuple):
    observe: int
    table: int
    a: int
    b: int
    c: int
    dest: int


class Entry(NamedTuple):
    gate: int
    pin: int
    polarity: int
    status: int = STATUS_PENDING
    pattern: int = 0


class Shape(NamedTuple):
    observe: int
    operands: tuple


class Program(NamedTuple):
    shapes: list
    tables: list


# packet encoding

def slot_word(slot):
    if slot is None:
        return 0
    word = 1 << 53
    word |= slot.observe << 52
    word |= slot.table << 44
    word |= slot.a << 33
    word |= slot.b << 22
    word |= slot.c << 11
    word |= slot.dest
    return word


def slot_from_word(word):
    if not field(word, 53, 1):
        return None
    return Slot(field(word, 52, 1), field(word, 44, 8), field(word, 33, 11), field(word, 22, 11), field(word, 11, 11),
                field(word, 0, 11))


def opcode(packet):
    return field(packet, 124, 4)


def gate_packet(slot0, slot1=None):
    return OP_GATE << 124 | slot_word(slot1) << SLOT_BITS | slot_word(slot0)


def gate_slots(packet):
    return slot_from_word(field(packet, 0, SLOT_BITS)), slot_from_word(field(packet, SLOT_BITS, SLOT_BITS))


def nop_packet():
    return OP_NOP << 124


def begin_packet(pattern):
    return OP_BEGIN << 124 | pattern


def end_packet():
    return OP_END << 124


def config_packet(patterns, count, start):
    return OP_CONFIG << 124 | int(start) << 29 | count << 16 | (patterns % PATTERNS_WRAP)


def list_write_packet(pair, even, odd):
    return OP_LIST_WRITE << 124 | pair << 78 | odd << 39 | even


def list_read_packet(index):
    return OP_LIST_READ << 124 | index


def config_fields(packet):
    patterns = field(packet, 0, 16) or PATTERNS_WRAP
    return patterns, field(packet, 16, 13), field(packet, 29, 1)


def entry_word(entry):
    word = entry.gate
    word |= entry.pin << 16
    word |= entry.polarity << 18
    word |= entry.status << 19
    word |= entry.pattern << 21
    return word


def entry_from_word(word):
    return Entry(field(word, 0, 16), field(word, 16, 2), field(word, 18, 1), field(word, 19, 2), field(word, 21, 18))


def error_word(number, code, cause):
    return KIND_ERROR << 62 | cause << 36 | code << 32 | (number & mask(32))


def list_entry_word(index, word):
    return KIND_ENTRY << 62 | index << 39 | word


# bank rule

def bank(address):
    return address >> 8


def row(address):
    return address & (ROWS - 1)


def accesses(packet):
    if opcode(packet) != OP_GATE:
        return [], []
    reads = []
    writes = []
    for slot in gate_slots(packet):
        if slot is None:
            continue
        reads.extend((slot.a, slot.b, slot.c))
        writes.append(slot.dest)
    return reads, writes


def edge_conflict(reads, writes, landing):
    own = [bank(address) for address in writes]
    if len(set(own)) < len(own):
        return True
    rows = {}
    for address in reads:
        rows.setdefault(bank(address), set()).add(row(address))
    if any(len(used) > 1 for used in rows.values()):
        return True
    return any(bank(address) in rows for address in landing)


def bank_conflicts(packets):
    conflicts = []
    history = deque([[]] * WRITE_DELAY, maxlen=WRITE_DELAY)
    for number, packet in enumerate(packets):
        reads, writes = accesses(packet)
        if edge_conflict(reads, writes, history[0]):
            conflicts.append(number)
        history.append(writes)
    return conflicts


# link behaviour

class Start(NamedTuple):
    patterns: int
    count: int
    entries: dict


def walk(packets):
    records = []
    entries = {}
    start = None
    history = deque([[]] * WRITE_DELAY, maxlen=WRITE_DELAY)
    for number, packet in enumerate(packets):
        code = opcode(packet)
        reads, writes = accesses(packet)
        causes = []

        if code > OP_LIST_READ:
            causes.append(CAUSE_OPCODE)
        elif code == OP_LIST_WRITE:
            if start is not None:
                causes.append(CAUSE_LIST_WRITE)
            else:
                pair = field(packet, 78, 11)
                entries[2 * pair] = field(packet, 0, ENTRY_BITS)
                entries[2 * pair + 1] = field(packet, 39, ENTRY_BITS)
        elif code == OP_LIST_READ:
            if start is not None:
                causes.append(CAUSE_LIST_READ)
            else:
                index = field(packet, 0, 12)
                if index not in entries:
                    raise StreamError(f'packet {number} reads list entry {index}, which was never written')
                records.append(list_entry_word(index, entries[index]))
        elif code == OP_CONFIG:
            if start is not None:
                causes.append(CAUSE_CONFIG)
            else:
                patterns, count, go = config_fields(packet)
                if go:
                    start = Start(patterns, count, dict(entries))

        if edge_conflict(reads, writes, history[0]):
            causes.append(CAUSE_BANK)
        history.append(writes)

        if len(causes) > 1:
            raise StreamError(f'packet {number} has causes {causes}')
        if causes:
            records.append(error_word(number, code, causes[0]))
    return records, start


# pattern program

def split_patterns(packets):
    blocks = []
    block = None
    for number, packet in enumerate(packets):
        code = opcode(packet)
        if code == OP_BEGIN:
            if block is not None:
                raise StreamError(f'packet {number}: BEGIN inside a pattern')
            block = [packet]
        elif block is not None:
            block.append(packet)
            if code == OP_END:
                blocks.append((field(block[0], 0, 18), block))
                block = None
        elif code != OP_NOP:
            raise StreamError(f'packet {number}: opcode {code} outside a pattern')
    if block is not None:
        raise StreamError('last pattern has no END')
    return blocks


def resolve(block):
    shapes = []
    tables = []
    problems = []
    written = {}
    queue = deque([[]] * WRITE_DELAY, maxlen=WRITE_DELAY)
    for position, packet in enumerate(block):
        for address, source_position, source in queue[0]:
            written[address] = (source_position, source)
        pending = []
        code = opcode(packet)
        if code in (OP_BEGIN, OP_END, OP_NOP) or code > OP_LIST_READ:
            queue.append(pending)
            continue
        if code != OP_GATE:
            problems.append(f'position {position}: opcode {code} inside a pattern')
            queue.append(pending)
            continue

        for slot in gate_slots(packet):
            index = len(shapes)
            if slot is None:
                shapes.append(None)
                tables.append(0)
                continue
            operands = None
            if slot.table not in (0, 0xff):
                addresses = (slot.a, slot.b, slot.c)
                for address in sorted(set(addresses)):
                    if address not in written:
                        problems.append(f'gate {index} reads {address:03x}, not written earlier in the pattern')
                        continue
                    source_position, source = written[address]
                    if position - source_position < SPACING:
                        problems.append(f'gate {index} reads gate {source} only {position - source_position} '
                                        f'packets after it')
                operands = tuple(written.get(address, (None, None))[1] for address in addresses)
            shapes.append(Shape(slot.observe, operands))
            tables.append(slot.table)
            pending.append((slot.dest, position, index))
        queue.append(pending)
    return shapes, tables, problems


def program_from_stream(packets):
    blocks = split_patterns(packets)
    problems = []
    shapes = None
    tables = []
    for expected, (number, block) in enumerate(blocks):
        if number != expected:
            problems.append(f'pattern {expected} carries number {number}')
        block_shapes, block_tables, block_problems = resolve(block)
        problems.extend(f'pattern {number}: {text}' for text in block_problems)
        if shapes is None:
            shapes = block_shapes
        elif block_shapes != shapes:
            problems.append(f'pattern {number} has other gates than pattern 0')
        else:
            for index, shape in enumerate(shapes):
                if shape is not None and shape.operands is not None and block_tables[index] != tables[0][index]:
                    problems.append(f'pattern {number} changes the table of gate {index}')
        tables.append(block_tables)
    return Program(shapes or [], tables), problems


# fault simulation

def evaluate(table, a, b, c):
    return table >> (4 * a + 2 * b + c) & 1


def good_values(program, pattern):
    values = []
    tables = program.tables[pattern]
    for index, shape in enumerate(program.shapes):
        if shape is None:
            values.append(0)
        elif shape.operands is None:
            values.append(tables[index] & 1)
        else:
            a, b, c = (values[source] for source in shape.operands)
            values.append(evaluate(tables[index], a, b, c))
    return values


def reader_lists(program):
    readers = [[] for _ in program.shapes]
    for index, shape in enumerate(program.shapes):
        if shape is None or shape.operands is None:
            continue
        for source in sorted(set(shape.operands)):
            readers[source].append(index)
    return readers


class Simulator:
    def __init__(self, program):
        self.program = program
        self.readers = reader_lists(program)
        self.good = [good_values(program, pattern) for pattern in range(len(program.tables))]

    def detects(self, site, pattern):
        shapes = self.program.shapes
        tables = self.program.tables[pattern]
        good = self.good[pattern]
        gate, pin, polarity = site
        if gate >= len(shapes) or shapes[gate] is None:
            return False

        # fault site
        shape = shapes[gate]
        if pin == PIN_OUT:
            value = polarity
        elif shape.operands is None:
            value = tables[gate] & 1
        else:
            operands = [good[source] for source in shape.operands]
            operands[pin] = polarity
            value = evaluate(tables[gate], *operands)
        if value == good[gate]:
            return False
        if shape.observe:
            return True
        faulty = {gate: value}
        waiting = list(self.readers[gate])
        heapq.heapify(waiting)
        seen = set(waiting)

        # fanout cone in gate order
        while waiting:
            index = heapq.heappop(waiting)
            shape = shapes[index]
            operands = [faulty.get(source, good[source]) for source in shape.operands]
            value = evaluate(tables[index], *operands)
            if value == good[index]:
                continue
            if shape.observe:
                return True
            faulty[index] = value
            for reader in self.readers[index]:
                if reader not in seen:
                    seen.add(reader)
                    heapq.heappush(waiting, reader)
        return False

    def first_detect(self, site, patterns=None):
        for pattern in range(patterns or len(self.good)):
            if self.detects(site, pattern):
                return pattern
        return None

    def detecting_patterns(self, site):
        return [pattern for pattern in range(len(self.good)) if self.detects(site, pattern)]


def final_entry(simulator, word, patterns=None):
    entry = entry_from_word(word)
    if entry.status not in (STATUS_PENDING, STATUS_ACTIVE):
        return word
    first = simulator.first_detect((entry.gate, entry.pin, entry.polarity), patterns)
    if first is None:
        return entry_word(entry._replace(status=STATUS_UNDETECTED, pattern=0))
    return entry_word(entry._replace(status=STATUS_DETECTED, pattern=first))


def run_campaign(program, entries, count, patterns=None):
    simulator = Simulator(program)
    final = []
    for index in range(count):
        if index not in entries:
            raise StreamError(f'list entry {index} is scanned but was never written')
        final.append(final_entry(simulator, entries[index], patterns))
    return final


# case files

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split('//')[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def check_case(folder):
    folder = Path(folder)
    problems = []
    info = read_hex(folder / 'info.hex')
    setup = read_hex(folder / 'setup.hex')
    pattern = read_hex(folder / 'pattern.hex')
    expect = read_hex(folder / 'expect.hex')
    errors_path = folder / 'errors.hex'
    errors = read_hex(errors_path) if errors_path.exists() else []
    if len(info) != 9:
        return [f'info.hex holds {len(info)} words, not 9']

    # link records over two passes of the patterns
    try:
        records, start = walk(setup + pattern + pattern)
    except StreamError as error:
        return [f'stream: {error}']
    if records != errors:
        problems.append(f'error records {[f"{word:016x}" for word in records]} differ from errors.hex')
    if start is None:
        return problems + ['setup.hex never starts a campaign']

    # pattern program
    try:
        program, stream_problems = program_from_stream(pattern)
    except StreamError as error:
        return problems + [f'pattern.hex: {error}']
    problems.extend(stream_problems)
    if len(program.tables) != start.patterns:
        problems.append(f'pattern.hex holds {len(program.tables)} patterns, CONFIG gives {start.patterns}')
    gate_packets = sum(1 for packet in pattern if opcode(packet) == OP_GATE) // max(len(program.tables), 1)
    valid = sum(1 for shape in program.shapes if shape is not None)

    # info words
    expected_info = [len(setup), len(pattern), start.patterns, start.count, gate_packets, valid, len(errors),
                     start.count]
    for index, (got, want) in enumerate(zip(info, expected_info)):
        if got != want:
            problems.append(f'info word {index} is {got}, expected {want}')

    # restart after a reset
    restart_path = folder / 'restart.hex'
    if restart_path.exists():
        restart_records, restart_start = walk(read_hex(restart_path))
        same = restart_start is not None and restart_start[:2] == start[:2] and not restart_start.entries
        if restart_records or not same:
            problems.append('restart.hex is not a bare CONFIG start of the same campaign')

    if problems:
        return problems
    final = run_campaign(program, start.entries, start.count)
    if len(expect) != len(final):
        return [f'expect.hex holds {len(expect)} entries, the model gives {len(final)}']
    for index, (got, want) in enumerate(zip(expect, final)):
        if got != want:
            problems.append(f'entry {index}: expect.hex {got:010x}, model {want:010x}')
            if len(problems) > 20:
                break
    return problems


def main(arguments):
    if not arguments:
        print('usage: fse_model.py CASE_FOLDER...')
        return 2
    failed = 0
    for folder in arguments:
        problems = check_case(folder)
        name = Path(folder).name
        if problems:
            failed += 1
            for text in problems:
                print(f'{name}: {text}')
            print(f'{name}: FAIL')
        else:
            print(f'{name}: ok')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
