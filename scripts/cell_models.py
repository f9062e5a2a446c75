import argparse
import glob
import gzip
import os
import re
import sys

LIBERTY_GLOB = "platforms/asap7/lib/NLDM/asap7sc7p5t_*_{vt}_TT_nldm_*.lib*"
VT_NAMES = ("LVT", "RVT", "SLVT")

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
INSTANCE = re.compile(r'^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*[.)]', re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
STATE_GROUPS = ("ff", "latch", "statetable")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = []
        self.attributes = {}


def liberty_files(flow_home):
    found = []
    for vt in VT_NAMES:
        found += sorted(glob.glob(os.path.join(flow_home, LIBERTY_GLOB.format(vt=vt))))
    if not found:
        sys.exit(f"cell_models: no ASAP7 Liberty under {flow_home}")
    return found


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        lines = stream.read().splitlines()
    stack = []
    cell = None
    for line in lines:
        group = GROUP.match(line)
        if group:
            kind, argument = group.group(1), group.group(2).strip().strip('"')
            stack.append((kind, argument))
            if kind == "cell" and len(stack) == 2:
                cell = None if argument in cells else Cell(argument)
                if cell:
                    cells[argument] = cell
            elif cell and kind in STATE_GROUPS and len(stack) == 3:
                cell.sequential.append((kind, argument, {}))
        elif cell:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                key, value = attribute.groups()
                kind, argument = stack[-1]
                if len(stack) == 2:
                    cell.attributes[key] = value
                elif len(stack) == 3 and kind == "pin":
                    cell.pins.setdefault(argument, {})[key] = value
                elif len(stack) == 3 and kind in STATE_GROUPS:
                    cell.sequential[-1][2][key] = value
        for _ in range(line.count("}")):
            stack.pop()
            if len(stack) < 2:
                cell = None


def load_cells(flow_home):
    cells = {}
    for path in liberty_files(flow_home):
        read_liberty(path, cells)
    return cells


TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'()*&+|^])")


def expression(function):
    tokens = []
    position = 0
    function = function.strip()
    while position < len(function):
        match = TOKEN.match(function, position)
        if not match:
            raise ValueError(f"cannot read function '{function}'")
        tokens.append(match.group(1))
        position = match.end()

    # a space between operands is an AND, and a trailing quote complements what is before it
    out = []
    previous = None
    for token in tokens:
        starts_operand = token in ("(", "!") or re.match(r"\w", token)
        ends_operand = previous is not None and (previous in (")", "'") or re.match(r"\w", previous))
        if starts_operand and ends_operand:
            out.append("&")
        if token == "'":
            depth = 0
            for index in range(len(out) - 1, -1, -1):
                depth += {")": 1, "(": -1}.get(out[index], 0)
                if depth == 0:
                    out.insert(index, "~")
                    break
        else:
            out.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous = token
    return re.sub(r"\b([01])\b", r"1'b\1", " ".join(out))


def edge(text):
    text = text.strip()
    if re.fullmatch(r"\w+", text):
        return "posedge", text
    negated = re.fullmatch(r"!\s*\(?\s*(\w+)\s*\)?", text)
    if negated:
        return "negedge", negated.group(1)
    raise ValueError(f"'{text}' is not a single pin")


def model(cell):
    inputs = sorted(pin for pin, data in cell.pins.items() if data.get("direction") == "input")
    outputs = sorted(pin for pin, data in cell.pins.items() if data.get("direction") == "output")
    lines = [f"module {cell.name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # clock gates: a latch open while the clock is low
    style = cell.attributes.get("clock_gating_integrated_cell", "")
    if style:
        if not style.startswith("latch_posedge"):
            raise ValueError(f"clock gate style {style}")
        roles = {key: pin for pin, data in cell.pins.items() for key, value in data.items()
                 if key.startswith("clock_gate_") and value == "true"}
        clock = roles["clock_gate_clock_pin"]
        opened = roles["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in roles:
            opened += f" | {roles['clock_gate_test_pin']}"
        lines += ["  reg open;",
                  f"  always @(*) if (!{clock}) open = {opened};",
                  f"  assign {roles['clock_gate_out_pin']} = {clock} & open;"]
        return "\n".join(lines + ["endmodule", ""])

    # flip-flops and latches
    for kind, argument, fields in cell.sequential:
        names = [name.strip() for name in argument.split(",")]
        lines.append(f"  reg {names[0]};")
        if len(names) > 1:
            lines.append(f"  wire {names[1]} = ~{names[0]};")
        if kind == "ff":
            direction, clock = edge(fields["clocked_on"])
            sensitivity = [f"{direction} {clock}"]
            body = ""
            for key, value in (("clear", 0), ("preset", 1)):
                if key in fields:
                    level, pin = edge(fields[key])
                    sensitivity.append(f"{level} {pin}")
                    active = pin if level == "posedge" else f"!{pin}"
                    body += f"if ({active}) {names[0]} <= 1'b{value}; else "
            body += f"{names[0]} <= {expression(fields['next_state'])};"
            lines.append(f"  always @({' or '.join(sensitivity)}) {body}")
        elif kind == "latch":
            lines.append(f"  always @(*) if ({expression(fields['enable'])}) {names[0]} = {expression(fields['data_in'])};")
        else:
            raise ValueError(f"{kind} outside a clock gate")

    for pin in outputs:
        function = cell.pins[pin].get("function")
        if function is None:
            raise ValueError(f"{pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    return "\n".join(lines + ["endmodule", ""])


def masters(netlist_paths):
    used = set()
    for path in netlist_paths:
        with open(path) as stream:
            text = re.sub(r"\(\*.*?\*\)", "", stream.read(), flags=re.S)
        for statement in text.split(";"):
            match = INSTANCE.match(statement)
            if match and match.group(1) not in KEYWORDS:
                used.add(match.group(1))
    return used


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            names.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--given", action="append", default=[], help="a model file whose modules are not written here")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    for path in arguments.netlists + arguments.given:
        if not os.path.isfile(path):
            sys.exit(f"cell_models: {path} is missing")
    used = masters(arguments.netlists) - defined_modules(arguments.netlists + arguments.given)
    if not used:
        sys.exit("cell_models: the netlists instantiate no cells")
    cells = load_cells(arguments.flow_home)
    missing = sorted(name for name in used if name not in cells)
    if missing:
        sys.exit(f"cell_models: no Liberty cell for {', '.join(missing[:10])}")

    written = []
    for name in sorted(used):
        try:
            written.append(model(cells[name]))
        except (KeyError, ValueError) as problem:
            sys.exit(f"cell_models: {name}: {problem}")
    with open(arguments.out, "w") as stream:
        stream.write("// generated by scripts/cell_models.py from the ASAP7 Liberty\n`timescale 1ns/1ps\n")
        stream.write("\n".join(written))
    print(f"cell_models: {len(written)} cells into {arguments.out}")


if __name__ == "__main__":
    main()
