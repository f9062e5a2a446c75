import sys
import traceback
from pathlib import Path

import fse_model as model
import fse_stream as stream

CASES = Path(__file__).resolve().parent.parent / 'tests' / 'cases'
AND = 0xc0
OR = 0xfc

results = []


def check(name, function):
    try:
        function()
    except AssertionError as error:
        results.append(False)
        print(f'FAIL {name}: {error}')
    except Exception:
        results.append(False)
        print(f'FAIL {name}: crashed')
        traceback.print_exc()
    else:
        results.append(True)
        print(f'ok   {name}')


def expect_equal(got, want, what):
    if got != want:
        raise AssertionError(f'{what}: got {got}, expected {want}')


def constant(value, dest):
    return model.Slot(0, 0xff if value else 0x00, dest, dest, dest, dest)


def logic(table, a, b, c, dest, observe=1):
    return model.Slot(observe, table, a, b, c, dest)


def two_input_stream(values, table=AND, observe=1):
    packets = []
    for pattern, (a, b) in enumerate(values):
        packets.append(model.begin_packet(pattern))
        packets.append(model.gate_packet(constant(a, 0x100), constant(b, 0x200)))
        packets.extend([model.nop_packet()] * 5)
        packets.append(model.gate_packet(logic(table, 0x100, 0x200, 0x200, 0x300, observe)))
        packets.append(model.end_packet())
    return packets


def simulator_of(packets):
    program, problems = model.program_from_stream(packets)
    expect_equal(problems, [], 'stream problems')
    return model.Simulator(program), program


# fault simulation

def test_and_gate():
    packets = two_input_stream([(1, 1), (0, 1), (1, 0), (0, 0)])
    simulator, _ = simulator_of(packets)
    wanted = {
        (model.PIN_OUT, 0): 0,
        (model.PIN_OUT, 1): 1,
        (0, 0): 0,
        (0, 1): 1,
        (1, 0): 0,
        (1, 1): 2,
        (2, 0): None,
        (2, 1): None,
    }
    for (pin, polarity), first in wanted.items():
        expect_equal(simulator.first_detect((2, pin, polarity)), first, f'AND pin {pin} stuck-at {polarity}')
    expect_equal(simulator.detecting_patterns((2, model.PIN_OUT, 0)), [0], 'patterns seeing AND output stuck-at 0')


def test_masked_by_table():
    packets = two_input_stream([(0, 0), (1, 0), (0, 1)])
    simulator, _ = simulator_of(packets)
    expect_equal(simulator.detects((2, 0, 1), 0), False, 'a stuck-at 1 with b = 0')
    expect_equal(simulator.detects((2, 0, 1), 1), False, 'a stuck-at 1 with a = 1 and b = 0')
    expect_equal(simulator.first_detect((2, 0, 1)), 2, 'a stuck-at 1')


def test_masked_downstream():
    packets = []
    for pattern, (a, b, c) in enumerate([(1, 1, 1), (1, 1, 0)]):
        packets.append(model.begin_packet(pattern))
        packets.append(model.gate_packet(constant(a, 0x100), constant(b, 0x200)))
        packets.append(model.gate_packet(constant(c, 0x300)))
        packets.extend([model.nop_packet()] * 4)
        packets.append(model.gate_packet(logic(AND, 0x100, 0x200, 0x200, 0x400, observe=0)))
        packets.extend([model.nop_packet()] * 5)
        packets.append(model.gate_packet(logic(OR, 0x400, 0x300, 0x300, 0x500)))
        packets.append(model.end_packet())
    simulator, _ = simulator_of(packets)
    expect_equal(simulator.first_detect((4, model.PIN_OUT, 0)), 1, 'AND output stuck-at 0 behind OR')


def test_undetected():
    packets = two_input_stream([(1, 1), (0, 1)], observe=0)
    _, program = simulator_of(packets)
    words = [model.entry_word(model.Entry(2, model.PIN_OUT, 0)), model.entry_word(model.Entry(2, 0, 1))]
    final = model.run_campaign(program, dict(enumerate(words)), 2)
    for word in final:
        entry = model.entry_from_word(word)
        expect_equal((entry.status, entry.pattern), (model.STATUS_UNDETECTED, 0), 'unobserved fault')


def test_campaign_entries():
    packets = two_input_stream([(0, 0), (0, 1), (1, 1)])
    _, program = simulator_of(packets)
    words = [
        model.entry_word(model.Entry(2, model.PIN_OUT, 1)),
        model.entry_word(model.Entry(2, model.PIN_OUT, 0, model.STATUS_ACTIVE)),
        model.entry_word(model.Entry(2, 0, 1, model.STATUS_DETECTED, 7)),
        model.entry_word(model.Entry(2, 1, 1, model.STATUS_UNDETECTED)),
    ]
    final = [model.entry_from_word(word) for word in model.run_campaign(program, dict(enumerate(words)), 4)]
    expect_equal(final[0], model.Entry(2, model.PIN_OUT, 1, model.STATUS_DETECTED, 0), 'pending entry')
    expect_equal(final[1], model.Entry(2, model.PIN_OUT, 0, model.STATUS_DETECTED, 2), 'active entry')
    expect_equal(final[2], model.Entry(2, 0, 1, model.STATUS_DETECTED, 7), 'detected entry is skipped')
    expect_equal(final[3], model.Entry(2, 1, 1, model.STATUS_UNDETECTED), 'undetected entry is skipped')


# bank rule and write timing

def gate(reads, dest):
    return model.gate_packet(logic(0x96, *reads, dest))


def test_bank_conflict():
    nop = model.nop_packet()
    packets = [gate((0x110, 0x110, 0x110), 0x205), gate((0x207, 0x207, 0x207), 0x300), nop,
               gate((0x209, 0x209, 0x209), 0x400), gate((0x20a, 0x20a, 0x20a), 0x500)]
    expect_equal(model.bank_conflicts(packets), [3], 'conflict between packets 0 and 3')
    records, _ = model.walk(packets)
    expect_equal(records, [model.error_word(3, model.OP_GATE, model.CAUSE_BANK)], 'error records')


def test_legal_reads():
    nop = model.nop_packet()
    double_read = model.gate_packet(logic(0x96, 0x407, 0x407, 0x407, 0x420), logic(0x96, 0x407, 0x512, 0x512, 0x500))
    expect_equal(model.bank_conflicts([double_read, nop, nop, gate((0x601, 0x601, 0x601), 0x000)]), [],
                 'same-row double read with a same-bank write')
    split_read = model.gate_packet(logic(0x96, 0x407, 0x407, 0x407, 0x420), logic(0x96, 0x408, 0x512, 0x512, 0x500))
    expect_equal(model.bank_conflicts([split_read]), [0], 'two rows of one bank')
    expect_equal(model.bank_conflicts([gate((0x100, 0x200, 0x300), 0x400)] * 3), [], 'no writes after reset')


def test_double_write():
    nop = model.nop_packet()
    writes = model.gate_packet(logic(0x96, 0x003, 0x003, 0x003, 0x701), logic(0x96, 0x003, 0x003, 0x003, 0x702))
    expect_equal(model.bank_conflicts([writes, nop, nop, nop]), [0], 'two writes of one packet in one bank')


def test_row_reuse():
    packets = [model.begin_packet(0), model.gate_packet(constant(1, 0x100), constant(0, 0x200))]
    packets.extend([model.nop_packet()] * 5)
    packets.append(model.gate_packet(logic(0x0f, 0x100, 0x100, 0x100, 0x300, observe=0)))
    packets.append(model.gate_packet(logic(0xf0, 0x200, 0x200, 0x200, 0x100, observe=0)))
    packets.append(model.gate_packet(logic(0xf0, 0x100, 0x100, 0x100, 0x400)))
    packets.append(model.gate_packet(logic(0xf0, 0x100, 0x100, 0x100, 0x500)))
    packets.extend([model.nop_packet()] * 4)
    packets.append(model.gate_packet(logic(0xf0, 0x100, 0x100, 0x100, 0x600)))
    packets.append(model.end_packet())
    expect_equal(model.bank_conflicts(packets), [], 'bank conflicts')
    program, problems = model.program_from_stream(packets)
    expect_equal(problems, [], 'stream problems')
    sources = [shape.operands[0] for shape in program.shapes[4:] if shape is not None]
    expect_equal(sources, [1, 0, 0, 4], 'writers seen by the readers of row 100')


def test_spacing_caught():
    packets = [model.begin_packet(0), model.gate_packet(constant(1, 0x100))]
    packets.extend([model.nop_packet()] * 4)
    packets.append(model.gate_packet(logic(0x0f, 0x100, 0x100, 0x100, 0x300)))
    packets.append(model.end_packet())
    _, problems = model.program_from_stream(packets)
    expect_equal(len(problems), 1, f'spacing problems {problems}')


def test_link_errors():
    detected = model.entry_word(model.Entry(1, 0, 0, model.STATUS_DETECTED, 3))
    packets = [
        model.list_write_packet(0, detected, detected),
        model.list_read_packet(1),
        model.config_packet(4, 2, False),
        12 << 124,
        model.config_packet(4, 2, True),
        model.list_write_packet(0, 0, 0),
        model.list_read_packet(0),
        model.config_packet(3, 1, True),
        model.config_packet(3, 1, False),
        model.nop_packet(),
        7 << 124,
    ]
    records, start = model.walk(packets)
    wanted = [
        model.list_entry_word(1, detected),
        model.error_word(3, 12, model.CAUSE_OPCODE),
        model.error_word(5, model.OP_LIST_WRITE, model.CAUSE_LIST_WRITE),
        model.error_word(6, model.OP_LIST_READ, model.CAUSE_LIST_READ),
        model.error_word(7, model.OP_CONFIG, model.CAUSE_CONFIG),
        model.error_word(8, model.OP_CONFIG, model.CAUSE_CONFIG),
        model.error_word(10, 7, model.CAUSE_OPCODE),
    ]
    expect_equal(records, wanted, 'records')
    expect_equal((start.patterns, start.count, start.entries), (4, 2, {0: detected, 1: detected}), 'campaign start')


# generated streams

def check_stream(packets):
    conflicts = model.bank_conflicts(packets + packets)
    if conflicts:
        raise AssertionError(f'bank rule broken at packets {conflicts[:5]}')
    _, problems = model.program_from_stream(packets)
    if problems:
        raise AssertionError(f'{len(problems)} stream problems, first {problems[0]}')


def committed_case(folder):
    def run():
        check_stream(model.read_hex(folder / 'pattern.hex'))
        problems = model.check_case(folder)
        if problems:
            raise AssertionError(f'{len(problems)} problems, first {problems[0]}')
    return run


def fresh_stream(seed, policy):
    def run():
        rng = stream.new_rng(seed)
        shape = stream.NetlistShape(inputs=12, widths=(14,) * 8, observe_share=0.2)
        compiled = stream.compile_netlist(stream.random_netlist(rng, shape, 4), rng, policy)
        check_stream(compiled.packets)
        program, _ = model.program_from_stream(compiled.packets)
        if program != compiled.program:
            raise AssertionError('the stream carries another netlist than the generator compiled')
    return run


def full_detects(program, site, pattern):
    gate, pin, polarity = site
    tables = program.tables[pattern]
    good = []
    faulty = []
    for index, shape in enumerate(program.shapes):
        if shape is None:
            good.append(0)
            faulty.append(0)
            continue
        if shape.operands is None:
            good_value = faulty_value = tables[index] & 1
        else:
            good_value = model.evaluate(tables[index], *(good[source] for source in shape.operands))
            operands = [faulty[source] for source in shape.operands]
            if index == gate and pin != model.PIN_OUT:
                operands[pin] = polarity
            faulty_value = model.evaluate(tables[index], *operands)
        if index == gate and pin == model.PIN_OUT:
            faulty_value = polarity
        good.append(good_value)
        faulty.append(faulty_value)
        if shape.observe and good_value != faulty_value:
            return True
    return False


def test_cone_against_full():
    rng = stream.new_rng(7)
    shape = stream.NetlistShape(inputs=10, widths=(12,) * 6, observe_share=0.2)
    compiled = stream.compile_netlist(stream.random_netlist(rng, shape, 6), rng, stream.Policy())
    simulator = model.Simulator(compiled.program)
    sites = stream.exhaustive_sites(compiled.program, every_pin=True)
    for pattern in range(6):
        for site in sites:
            expect_equal(simulator.detects(site, pattern), full_detects(compiled.program, site, pattern),
                         f'site {site} pattern {pattern}')


def main():
    check('and gate, each stuck-at', test_and_gate)
    check('fault masked by the table', test_masked_by_table)
    check('fault masked downstream', test_masked_downstream)
    check('undetected faults', test_undetected)
    check('cone simulation against full evaluation', test_cone_against_full)
    check('campaign skips finished entries', test_campaign_entries)
    check('bank conflict between n and n-3', test_bank_conflict)
    check('legal same-row double read', test_legal_reads)
    check('two writes at one edge', test_double_write)
    check('row reuse reads the old net', test_row_reuse)
    check('reader too close is caught', test_spacing_caught)
    check('link error records', test_link_errors)

    folders = sorted(path.parent for path in CASES.glob('*/info.hex'))
    if not folders:
        check('committed cases', lambda: expect_equal(folders, ['a case'], f'case folders under {CASES}'))
    for folder in folders:
        check(f'case {folder.name}', committed_case(folder))

    policies = [stream.Policy(), stream.Policy(reuse='lifo'), stream.Policy(single_share=0.5, reuse='lifo')]
    for seed in range(1, 13):
        check(f'fresh stream {seed}', fresh_stream(seed, policies[seed % len(policies)]))

    passed = sum(results)
    failed = len(results) - passed
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
