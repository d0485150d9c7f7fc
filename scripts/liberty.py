"""Liberty files read into groups, and cell functions and Verilog models built from them."""

import gzip
import re

TOKEN = re.compile(r'''
    (?P<open>[A-Za-z_][\w.]*\s*\((?P<args>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<simple>(?P<key>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)[ \t]*(?:;|(?=\n)))
  | (?P<complex>(?P<name>[A-Za-z_]\w*)\s*\((?P<list>[^)]*)\)[ \t]*(?:;|(?=\n)))
  | (?P<space>\s+)
''', re.VERBOSE)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.lists = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def parse(path):
    """Tree of the groups of one Liberty file, down to pins and state groups."""
    text = read_text(path)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{path}: cannot parse near line {line}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("open"):
            head = match.group("open")
            kind = head[:head.index("(")].strip()
            args = [arg.strip().strip('"') for arg in match.group("args").split(",") if arg.strip()]
            group = Group(kind, args)
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
        elif match.group("simple"):
            stack[-1].attributes[match.group("key")] = match.group("value").strip().strip('"')
        elif match.group("complex"):
            stack[-1].lists[match.group("name")] = match.group("list")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups are not closed")
    return root


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.area = float(group.attributes.get("area", "0"))
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.is_memory = bool(group.find("memory"))
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        self.flop = None
        self.latch = None
        for pin in group.find("pin"):
            direction = pin.attributes.get("direction")
            for name in pin.args:
                if direction == "input":
                    self.inputs.append(name)
                elif direction == "output":
                    self.outputs[name] = pin.attributes.get("function")
        for bus in group.find("bus"):
            self.buses[bus.args[0]] = bus.attributes.get("direction")
        for state in group.find("ff"):
            self.flop = (state.args, state.attributes)
        for state in group.find("latch"):
            self.latch = (state.args, state.attributes)


def read_cells(paths):
    """Cells by name from the given Liberty files; the first file wins."""
    cells = {}
    for path in paths:
        for library in parse(path).find("library"):
            for group in library.find("cell"):
                cell = Cell(group)
                cells.setdefault(cell.name, cell)
    return cells


def expression(function):
    """A Liberty function as a Verilog expression."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|").replace("'", "")
    if text.strip() == "0":
        return "1'b0"
    if text.strip() == "1":
        return "1'b1"
    if re.search(r"[^\w\s~&|^()]", text):
        raise ValueError(f"unknown operator in function {function!r}")
    return text


def verilog_model(cell):
    """A functional model of one cell from its Liberty view, or an error for
    cells whose behaviour needs a model written by hand."""
    if cell.clock_gate or cell.latch or cell.is_memory or cell.buses:
        raise ValueError(f"{cell.name} needs a model of its own")
    ports = [f"input {name}" for name in cell.inputs]
    ports += [f"output {name}" for name in cell.outputs]
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    if cell.flop:
        (state, state_bar), attributes = cell.flop
        if set(attributes) & {"clear", "preset"}:
            raise ValueError(f"{cell.name}: set and reset pins are not modelled")
        clock = attributes["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!").strip()
        lines.append(f"  reg {state};")
        functions = " ".join(function or "" for function in cell.outputs.values())
        if re.search(rf"\b{state_bar}\b", functions):
            lines.append(f"  wire {state_bar} = ~{state};")
        lines.append(f"  always @({edge} {clock}) {state} <= {expression(attributes['next_state'])};")
    for name, function in cell.outputs.items():
        if function is None:
            raise ValueError(f"{cell.name}.{name} has no function")
        lines.append(f"  assign {name} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(path, masters, cells, own_models):
    """Models of the given masters, leaving out those that own_models defines."""
    with open(own_models) as handle:
        own = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    with open(path, "w") as handle:
        for master in sorted(masters):
            if master not in own:
                handle.write(verilog_model(cells[master]))
