import random
from collections import deque
from typing import NamedTuple

import fse_model as model

CONSTANT = 'constant'
INPUT = 'input'
LOGIC = 'logic'


def table_of(function):
    return sum(function(index >> 2 & 1, index >> 1 & 1, index & 1) << index for index in range(8))


# two-input cells repeat b as c and ignore it
FUNCTIONS = {
    1: {
        'buf': table_of(lambda a, b, c: a),
        'inv': table_of(lambda a, b, c: 1 - a),
    },
    2: {
        'and': table_of(lambda a, b, c: a & b),
        'or': table_of(lambda a, b, c: a | b),
        'nand': table_of(lambda a, b, c: 1 - (a & b)),
        'nor': table_of(lambda a, b, c: 1 - (a | b)),
        'xor': table_of(lambda a, b, c: a ^ b),
        'xnor': table_of(lambda a, b, c: 1 - (a ^ b)),
        'andn': table_of(lambda a, b, c: a & (1 - b)),
        'orn': table_of(lambda a, b, c: a | (1 - b)),
    },
    3: {
        'and3': table_of(lambda a, b, c: a & b & c),
        'or3': table_of(lambda a, b, c: a | b | c),
        'nand3': table_of(lambda a, b, c: 1 - (a & b & c)),
        'nor3': table_of(lambda a, b, c: 1 - (a | b | c)),
        'xor3': table_of(lambda a, b, c: a ^ b ^ c),
        'maj': table_of(lambda a, b, c: (a & b) | (a & c) | (b & c)),
        'mux': table_of(lambda a, b, c: b if a else c),
        'aoi21': table_of(lambda a, b, c: 1 - ((a & b) | c)),
        'oai21': table_of(lambda a, b, c: 1 - ((a | b) & c)),
        'ao21': table_of(lambda a, b, c: (a & b) | c),
    },
}


class Node(NamedTuple):
    kind: str
    level: int
    inputs: tuple
    table: int
    observe: int


class Netlist(NamedTuple):
    nodes: list
    values: list
    first_input: int


class NetlistShape(NamedTuple):
    inputs: int
    widths: tuple
    constants: int = 2
    observe_share: float = 0.15
    arity: tuple = (0.1, 0.55, 0.35)
    max_fanout: int = 3
    reach: int = 2


def pattern_values(rng, inputs, patterns):
    values = []
    while len(values) < patterns:
        vector = [rng.getrandbits(1) for _ in range(inputs)]
        if vector not in values or len(values) >= 1 << inputs:
            values.append(vector)
    if patterns > 1:
        for column in range(inputs):
            if len({values[pattern][column] for pattern in range(patterns)}) == 1:
                pattern = rng.randrange(patterns)
                values[pattern][column] ^= 1
    return values


def random_netlist(rng, shape, patterns):
    nodes = []
    for number in range(shape.constants):
        nodes.append(Node(CONSTANT, 0, (), 0xff if number % 2 else 0x00, 0))
    for _ in range(shape.inputs):
        nodes.append(Node(INPUT, 0, (), 0, 0))
    levels = [list(range(len(nodes)))]
    fanout = [0] * len(nodes)
    inputs = levels[0][shape.constants:]

    for level, width in enumerate(shape.widths, 1):
        recent = inputs if level == 1 else levels[level - 1]
        groups = [levels[level - step] for step in range(1, shape.reach + 1) if level - step >= 0]
        near = [node for group in groups for node in group if level == 1 or nodes[node].kind != CONSTANT]
        current = []
        for _ in range(width):
            arity = rng.choices((1, 2, 3), weights=shape.arity)[0]
            table = FUNCTIONS[arity][rng.choice(list(FUNCTIONS[arity]))]

            # the first operand keeps the level, the others reach back
            open_recent = [node for node in recent if fanout[node] < shape.max_fanout] or recent
            chosen = [rng.choice(open_recent)]
            while len(chosen) < arity:
                pool = [node for node in near if node not in chosen and fanout[node] < shape.max_fanout]
                if not pool:
                    pool = [node for node in near if node not in chosen]
                chosen.append(rng.choice(pool))
            rng.shuffle(chosen)
            for node in chosen:
                fanout[node] += 1
            operands = tuple(chosen + [chosen[-1]] * (3 - arity))
            observe = int(rng.random() < shape.observe_share or level == len(shape.widths))
            nodes.append(Node(LOGIC, level, operands, table, observe))
            fanout.append(0)
            current.append(len(nodes) - 1)
        levels.append(current)

    values = pattern_values(rng, shape.inputs, patterns)
    return Netlist(nodes, values, shape.constants)


def node_table(netlist, node, pattern):
    item = netlist.nodes[node]
    if item.kind == INPUT:
        return 0xff if netlist.values[pattern][node - netlist.first_input] else 0x00
    return item.table


# scheduling

class Schedule(NamedTuple):
    packets: list
    banks: dict
    places: dict


class Policy(NamedTuple):
    single_share: float = 0.0
    slot1_share: float = 0.5
    swap_share: float = 0.5
    reuse: str = 'fifo'


def schedule(netlist, rng, policy):
    nodes = netlist.nodes
    readers = [[] for _ in nodes]
    for index, node in enumerate(nodes):
        for source in sorted(set(node.inputs)):
            readers[source].append(index)
    banks = {}
    places = {}
    usage = [0] * model.BANKS
    packets = [None]
    write_banks = {}
    waiting = sorted(range(len(nodes)), key=lambda index: (nodes[index].level, index))
    idle = 0

    def reads_of(index):
        return {banks[source]: source for source in set(nodes[index].inputs)}

    def merge(first, second):
        for number, source in second.items():
            if first.get(number, source) != source:
                return None
        return {**first, **second}

    def choose_bank(index, reads, landing, taken, prefer):
        blocked = set(taken)
        for reader in readers[index]:
            blocked.update(banks[source] for source in nodes[reader].inputs if source != index and source in banks)
        if nodes[index].kind != LOGIC:
            blocked.update(landing)
            blocked.update(reads)
        allowed = [number for number in range(model.BANKS) if number not in blocked]
        if not allowed:
            return None
        if prefer in allowed:
            return prefer
        low = min(usage[number] for number in allowed)
        return rng.choice([number for number in allowed if usage[number] == low])

    while waiting:
        position = len(packets)
        landing = set(write_banks.get(position - model.WRITE_DELAY, ()))
        ready = [index for index in waiting if all(source in places and places[source][0] <= position - model.SPACING
                                                   for source in nodes[index].inputs)]

        # slot pair
        chosen = []
        reads = {}
        # a slot-1 write on the bank of a lone slot-0 write just before it shows whether write queues drift
        previous = packets[-1]
        prefer = None
        if isinstance(previous, tuple) and previous[1] is None and previous[0] is not None:
            prefer = banks[previous[0]]
        single = rng.random() < policy.single_share
        follow = single and prefer is not None
        for index in ready:
            if len(chosen) == (1 if single else 2):
                break
            own = reads_of(index) if nodes[index].kind == LOGIC else {}
            if landing & set(own):
                continue
            combined = merge(reads, own)
            if combined is None:
                continue
            taken = [banks[other] for other in chosen]
            number = choose_bank(index, combined, landing, taken, prefer if chosen or follow else None)
            if number is None:
                continue
            banks[index] = number
            usage[number] += 1
            if nodes[index].kind != LOGIC:
                combined[number] = index
            reads = combined
            chosen.append(index)

        if not chosen:
            packets.append('nop')
            idle += 1
            if idle > 64:
                raise ValueError(f'no gate fits for 64 packets at position {position}')
            continue
        idle = 0
        keep = prefer is not None and len(chosen) == 2 and banks[chosen[1]] == prefer
        if len(chosen) == 2 and not keep and rng.random() < policy.swap_share:
            chosen.reverse()
        if follow:
            chosen = [None, chosen[0]]
        elif len(chosen) == 1:
            chosen = [None, chosen[0]] if rng.random() < policy.slot1_share else [chosen[0], None]
        packets.append(tuple(chosen))
        write_banks[position] = [banks[index] for index in chosen if index is not None]
        for slot, index in enumerate(chosen):
            if index is not None:
                places[index] = (position, slot)
                waiting.remove(index)

    # the last GATE writes land at the first GATE of the next pattern
    first = next(item for item in packets[1:] if isinstance(item, tuple))
    first_reads = set()
    for index in first:
        if index is not None:
            first_reads.update(banks[source] for source in nodes[index].inputs)
            if nodes[index].kind != LOGIC:
                first_reads.add(banks[index])
    last = packets[-1]
    if isinstance(last, tuple) and first_reads & {banks[index] for index in last if index is not None}:
        packets.append('nop')
    packets.append('end')
    packets[0] = 'begin'
    return Schedule(packets, banks, places)


# rows

def allocate_rows(netlist, plan, order):
    nodes = netlist.nodes
    last_read = {}
    for index, node in enumerate(nodes):
        if node.kind == LOGIC:
            for source in node.inputs:
                last_read[source] = max(last_read.get(source, 0), plan.places[index][0])

    # a row is free for a writer whose result lands after the last read of its old net
    release = {}
    for index in range(len(nodes)):
        written = plan.places[index][0]
        if index in last_read:
            moment = last_read[index] - model.WRITE_DELAY + 1
        else:
            moment = written + 1
        release.setdefault(moment, []).append(index)

    free = [deque(range(model.ROWS)) for _ in range(model.BANKS)]
    rows = {}
    for position, item in enumerate(plan.packets):
        for index in sorted(release.get(position, ()), key=lambda node: last_read.get(node, 0)):
            stack = free[plan.banks[index]]
            if order == 'lifo':
                stack.appendleft(rows[index])
            else:
                stack.append(rows[index])
        if isinstance(item, tuple):
            for index in item:
                if index is not None:
                    stack = free[plan.banks[index]]
                    if not stack:
                        raise ValueError(f'bank {plan.banks[index]} has no free row')
                    rows[index] = stack.popleft()
    return {index: plan.banks[index] << 8 | rows[index] for index in rows}


# packets

class Compiled(NamedTuple):
    netlist: Netlist
    plan: Schedule
    addresses: dict
    indices: dict
    packets: list
    program: model.Program


def gate_indices(plan):
    indices = {}
    count = 0
    for item in plan.packets:
        if isinstance(item, tuple):
            for slot, index in enumerate(item):
                if index is not None:
                    indices[index] = count + slot
            count += 2
    return indices, count


def slot_of(netlist, addresses, index, pattern):
    node = netlist.nodes[index]
    table = node_table(netlist, index, pattern)
    dest = addresses[index]
    if node.kind != LOGIC:
        return model.Slot(node.observe, table, dest, dest, dest, dest)
    a, b, c = (addresses[source] for source in node.inputs)
    return model.Slot(node.observe, table, a, b, c, dest)


def compile_netlist(netlist, rng, policy):
    plan = schedule(netlist, rng, policy)
    addresses = allocate_rows(netlist, plan, policy.reuse)
    indices, count = gate_indices(plan)
    patterns = len(netlist.values)
    packets = []
    for pattern in range(patterns):
        for item in plan.packets:
            if item == 'begin':
                packets.append(model.begin_packet(pattern))
            elif item == 'end':
                packets.append(model.end_packet())
            elif item == 'nop':
                packets.append(model.nop_packet())
            else:
                slots = [None if index is None else slot_of(netlist, addresses, index, pattern) for index in item]
                packets.append(model.gate_packet(*slots))

    # logical program, taken from the netlist and not from the addresses
    shapes = [None] * count
    for index, gate in indices.items():
        node = netlist.nodes[index]
        operands = tuple(indices[source] for source in node.inputs) if node.kind == LOGIC else None
        shapes[gate] = model.Shape(node.observe, operands)
    tables = []
    for pattern in range(patterns):
        pattern_tables = [0] * count
        for index, gate in indices.items():
            pattern_tables[gate] = node_table(netlist, index, pattern)
        tables.append(pattern_tables)
    return Compiled(netlist, plan, addresses, indices, packets, model.Program(shapes, tables))


# fault lists

def valid_gates(program):
    return [gate for gate, shape in enumerate(program.shapes) if shape is not None]


def real_pins(program, gate):
    operands = program.shapes[gate].operands
    if operands is None:
        return [model.PIN_OUT]
    return [pin for pin in range(3) if operands.index(operands[pin]) == pin] + [model.PIN_OUT]


def random_sites(rng, program, count, every_pin=False):
    gates = valid_gates(program)
    sites = []
    for _ in range(count):
        gate = rng.choice(gates)
        pin = rng.randrange(4) if every_pin else rng.choice(real_pins(program, gate))
        sites.append((gate, pin, rng.getrandbits(1)))
    return sites


def exhaustive_sites(program, every_pin=False):
    sites = []
    for gate in valid_gates(program):
        pins = range(4) if every_pin else real_pins(program, gate)
        sites.extend((gate, pin, polarity) for pin in pins for polarity in range(2))
    return sites


# stream measures

def reuse_hazards(packets):
    hazards = 0
    gate_packets = 0
    for number, packet in enumerate(packets):
        writes = model.accesses(packet)[1]
        if not writes:
            continue
        gate_packets += 1
        later = set()
        for step in (1, 2):
            if number + step < len(packets):
                later.update(model.accesses(packets[number + step])[0])
        if later & set(writes):
            hazards += 1
    return hazards, gate_packets


def slot_gap_followers(packets):
    count = 0
    for number in range(len(packets) - 1):
        if model.opcode(packets[number]) != model.OP_GATE or model.opcode(packets[number + 1]) != model.OP_GATE:
            continue
        first = model.gate_slots(packets[number])
        second = model.gate_slots(packets[number + 1])
        if first[0] is not None and first[1] is None and second[1] is not None:
            if model.bank(first[0].dest) == model.bank(second[1].dest):
                count += 1
    return count


# rough campaign length at one packet a cycle, for sizing the cases
def estimate_packets(program, positions, length, sites, patterns, lanes=252, latency=12):
    simulator = model.Simulator(program)
    free = [(0, True)] * lanes
    load = 0
    done = 0
    for site in sites:
        lane = min(range(lanes), key=lambda number: free[number][0])
        ready, clean = free[lane]
        load = max(load + 1, ready)
        period, offset = divmod(load + latency, length)
        if not (clean and positions[site[0]] > offset):
            period += 1
        start = period % patterns
        found = simulator.detecting_patterns(site)
        lows = [pattern for pattern in found if pattern < start]
        if found and start == 0:
            last, dropped = period + found[0], True
        elif lows:
            last, dropped = period + patterns - start + lows[0], True
        else:
            last, dropped = period + patterns - 1, False
        if dropped:
            free[lane] = (last * length + length // 2 + latency, False)
        else:
            free[lane] = ((last + 1) * length + latency, True)
        done = max(done, free[lane][0])
    return done


def gate_positions(plan, count):
    positions = [0] * count
    gate = 0
    for position, item in enumerate(plan.packets):
        if isinstance(item, tuple):
            positions[gate] = position
            positions[gate + 1] = position
            gate += 2
    return positions


def new_rng(seed):
    return random.Random(seed)
