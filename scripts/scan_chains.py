import argparse
import os
import re
import sys

from cell_models import load_cells

CHAIN_LIMIT = 1000

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text near '{text[position:position + 40]}'")
        position = match.end()
        if match.lastgroup == "space":
            continue
        value = match.group(match.lastgroup)
        if match.lastgroup == "escaped":
            value = value[1:]
        found.append((match.lastgroup, value))
    return found


def constant_bits(text):
    size, _, rest = text.partition("'")
    if not rest:
        return ["1'b1" if bit == "1" else "1'b0" for bit in format(int(text), "b")]
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(digit, 16), f"0{per_digit}b") if digit not in "xXzZ" else digit * per_digit
                       for digit in digits)
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of the netlist")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.index]
        self.index += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in module.ranges and module.ranges[value] is not None:
            high, low = module.ranges[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                name = self.take()
                if name != ",":
                    module.ports.append(name)
            self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bus = self.range()
                while True:
                    name = self.take()
                    module.ranges[name] = bus
                    if word != "wire":
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("supply0", "supply1", "reg", "parameter", "localparam"):
                self.skip_to(";")
            else:
                master = word
                if self.peek() == "#":
                    self.take("#")
                    depth = 0
                    while True:
                        mark = self.take()
                        depth += {"(": 1, ")": -1}.get(mark, 0)
                        if depth == 0:
                            break
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"{path} is missing")
    with open(path) as stream:
        return Parser(tokens(stream.read())).modules()


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.cache = {}

    def port_bits(self, module, name):
        bus = module.ranges.get(name)
        if bus is None:
            return [name]
        high, low = bus
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin, "")
        cell = self.cells.get(master)
        if cell is None or pin not in cell.pins:
            return ""
        return cell.pins[pin].get("direction", "")

    def prepare(self, module):
        if "drivers" in module.__dict__:
            return
        alias = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                alias[target] = source
        drivers = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                output = self.direction(master, pin) == "output"
                port_bits = self.port_bits(self.modules[master], pin) if master in self.modules else [pin]
                if master in self.modules and len(port_bits) != len(bits):
                    raise NetlistError(f"{module.name}/{name}: {len(bits)} bits on {pin}, which has {len(port_bits)}")
                if output:
                    for port_bit, bit in zip(port_bits, bits):
                        drivers[bit] = (master, name, port_bit)
        module.alias = alias
        module.drivers = drivers
        module.connections = {name: (master, pins) for master, name, pins in module.instances}

    def resolve(self, module, bit):
        seen = 0
        while bit in module.alias:
            bit = module.alias[bit]
            seen += 1
            if seen > 1000:
                raise NetlistError(f"{module.name}: assign loop at {bit}")
        return bit

    def pin_bit(self, module, instance, pin_bit):
        master, pins = module.connections[instance]
        name = pin_bit.partition("[")[0]
        bits = pins.get(name)
        if not bits:
            raise NetlistError(f"{module.name}/{instance}: {name} is not connected")
        if master in self.modules:
            position = self.port_bits(self.modules[master], name).index(pin_bit)
            return bits[position]
        return bits[0]

    def is_scan_flop(self, master):
        cell = self.cells.get(master)
        return bool(cell and cell.sequential and cell.sequential[0][0] == "ff" and "SI" in cell.pins and "SE" in cell.pins)

    def trace(self, module_name, out_bit):
        key = (module_name, out_bit)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        self.prepare(module)
        flops = []
        inversions = 0
        through = []
        bit = out_bit
        for _ in range(100000):
            bit = self.resolve(module, bit)
            if module.directions.get(bit.partition("[")[0]) == "input":
                if not bit.startswith("scan_in"):
                    raise NetlistError(f"{module_name}: the chain to {out_bit} starts at the input {bit}")
                result = (bit, list(reversed(flops)), inversions, through)
                self.cache[key] = result
                return result
            if bit not in module.drivers:
                raise NetlistError(f"{module_name}: the chain to {out_bit} meets {bit}, which has no driver")
            master, instance, pin = module.drivers[bit]
            if master in self.modules:
                start, inner, inner_inversions, _inner_through = self.trace(master, pin)
                flops += [f"{instance}/{flop}" for flop in reversed(inner)]
                inversions += inner_inversions
                through.append(f"{instance}:{pin}")
                bit = self.pin_bit(module, instance, start)
                continue
            cell = self.cells.get(master)
            if cell is None:
                raise NetlistError(f"{module_name}: the chain to {out_bit} meets {master} {instance}, which has no model")
            if self.is_scan_flop(master):
                flops.append(instance)
                inversions += pin == "QN"
                bit = self.pin_bit(module, instance, "SI")
                continue
            inputs = [name for name, data in cell.pins.items() if data.get("direction") == "input"]
            function = cell.pins[pin].get("function", "").replace(" ", "")
            if len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})", f"(!{inputs[0]})"):
                inversions += function.lstrip("(").startswith("!")
                bit = self.pin_bit(module, instance, inputs[0])
                continue
            raise NetlistError(f"{module_name}: the chain to {out_bit} meets {master} {instance}/{pin}")
        raise NetlistError(f"{module_name}: the chain to {out_bit} does not end")

    def all_flops(self, module_name, prefix=""):
        module = self.modules[module_name]
        found = []
        for master, name, _pins in module.instances:
            if master in self.modules:
                found += self.all_flops(master, f"{prefix}{name}/")
                continue
            cell = self.cells.get(master)
            if cell and any(kind in ("ff", "latch") for kind, _argument, _fields in cell.sequential):
                found.append(f"{prefix}{name}")
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--top", required=True, help="module whose scan ports are traced")
    parser.add_argument("--out", required=True, help="chain table for the scan bench")
    parser.add_argument("--limit", type=int, default=CHAIN_LIMIT)
    parser.add_argument("--engines", type=int, default=0, help="engine instances u_engine_N whose chains the top passes")
    parser.add_argument("--engine-chains", type=int, default=8)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlists:
            modules.update(read_netlist(path))
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        tracer = Tracer(modules, load_cells(arguments.flow_home))
        top = modules[arguments.top]
        for master, name, _pins in top.instances:
            if master not in modules and master not in tracer.cells and not master.startswith("fakeram"):
                raise NetlistError(f"{arguments.top}/{name}: {master} has neither a netlist nor a Liberty cell")
        outputs = tracer.port_bits(top, "scan_out") if "scan_out" in top.directions else []
        if not outputs:
            raise NetlistError(f"{arguments.top} has no scan_out port")
        chains = []
        for out_bit in sorted(outputs, key=lambda bit: int(bit.split("[")[1].rstrip("]")) if "[" in bit else 0):
            start, flops, inversions, through = tracer.trace(arguments.top, out_bit)
            chains.append((out_bit, start, flops, inversions, through))
    except NetlistError as problem:
        sys.exit(f"scan_chains: FAIL {problem}")

    failures = []
    print(f"{'scan_out':<14}{'from':<14}{'flops':>7}{'inversions':>12}  through")
    reached = {}
    for out_bit, start, flops, inversions, through in chains:
        print(f"{out_bit:<14}{start:<14}{len(flops):>7}{inversions:>12}  {' '.join(through) or '-'}")
        if start.replace("scan_in", "") != out_bit.replace("scan_out", ""):
            failures.append(f"{out_bit} is fed from {start}")
        bit = int(out_bit.split("[")[1].rstrip("]")) if "[" in out_bit else 0
        expected = []
        if bit < arguments.engines * arguments.engine_chains:
            expected = [f"u_engine_{bit // arguments.engine_chains}:scan_out[{bit % arguments.engine_chains}]"]
        if arguments.engines and through != expected:
            failures.append(f"{out_bit} passes {' '.join(through) or 'no engine'}, expected {' '.join(expected) or 'no engine'}")
        if len(flops) > arguments.limit:
            failures.append(f"{out_bit} has {len(flops)} flops, over {arguments.limit}")
        if not flops:
            failures.append(f"{out_bit} has no flops")
        shared = [flop for flop in flops if flop in reached]
        if shared:
            failures.append(f"{len(shared)} flops of {out_bit} are also on {reached[shared[0]]}, such as {shared[0]}")
        for flop in flops:
            reached.setdefault(flop, out_bit)

    every = tracer.all_flops(arguments.top)
    unreached = [flop for flop in every if flop not in reached]
    print(f"{len(every)} flops, {len(reached)} on {len(chains)} chains, {len(unreached)} on none, "
          f"longest chain {max(len(chain[2]) for chain in chains)}")
    if unreached:
        failures.append(f"{len(unreached)} flops on no chain, such as {' '.join(unreached[:5])}")

    with open(arguments.out, "w") as stream:
        for out_bit, start, flops, inversions, _through in chains:
            stream.write(f"{len(flops)} {inversions % 2}\n")
    for failure in failures[:20]:
        print(f"scan_chains: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"scan_chains: PASS {len(chains)} chains of {arguments.top}")


if __name__ == "__main__":
    main()
