#!/usr/bin/env python3
"""Clock controllers cut from the flat final netlist, the part of the SDF that they use, and
broken copies of both for occ-gate-test.

    python3 scripts/occ_gate_cut.py netlist FLAT_NETLIST CUT_NETLIST LEAVES_HEADER [--leaf CONTROLLER=INSTANCE]
    python3 scripts/occ_gate_cut.py sdf FLAT_SDF CUT_NETLIST CUT_SDF
    python3 scripts/occ_gate_cut.py invert CUT_NETLIST CUT_SDF BROKEN_NETLIST BROKEN_SDF FLOP_PREFIX
    python3 scripts/occ_gate_cut.py delay CUT_SDF BROKEN_SDF INSTANCE PIN RISE_PS
"""

import argparse
import collections
import glob
import os
import re
import sys

# in the order of the testbench
CONTROLLERS = ["u_occ_core", "u_occ_rx", "u_occ_hclk"]
INPUTS = ["clk_core", "clk_rx", "hclk", "scan_clk", "scan_en", "test_mode"]
LEAF_MODULE = "occ_gate_leaf"

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);", re.M)
ASSIGN = re.compile(r"^ assign (\S+) = (\S+);", re.M)
KIT_MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\b")
KIT_PINS = re.compile(r"^\s*(input|output)\s+(?:reg\s+)?([\w\s,]+);")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
FAMILY = re.compile(r"^(.+?)x(p?\d\w*)$")
IOPATH = re.compile(r"^\s*\(IOPATH (\S+) (\S+) \(([-0-9.:]*)\) \(([-0-9.:]*)\)\)+$")

# Functions of the combinational cells. The kit models are written at 1ns/10ps, and Icarus
# rounds an annotated delay to the precision of the cell's own module, so every cell of the
# cut gets a model at 1ps/1fs with one path from each input.
FUNCTIONS = {
    "BUF": "A", "HB1": "A", "HB2": "A", "HB3": "A", "HB4": "A",
    "INV": "~A", "CKINVDC": "~A",
    "AND2": "A & B", "AND3": "A & B & C", "NAND2": "~(A & B)", "NAND3": "~(A & B & C)",
    "OR2": "A | B", "OR3": "A | B | C", "NOR2": "~(A | B)", "NOR3": "~(A | B | C)",
    "XOR2": "A ^ B", "XNOR2": "~(A ^ B)",
    "AO21": "(A1 & A2) | B", "AOI21": "~((A1 & A2) | B)", "AO211": "(A1 & A2) | B | C",
    "OA21": "(A1 | A2) & B", "OAI21": "~((A1 | A2) & B)", "OA211": "(A1 | A2) & B & C",
    "AO22": "(A1 & A2) | (B1 & B2)", "AOI22": "~((A1 & A2) | (B1 & B2))",
    "OA22": "(A1 | A2) & (B1 | B2)", "OAI22": "~((A1 | A2) & (B1 | B2))",
    "TIELO": "1'b0", "TIEHI": "1'b1",
}

# The clock gate latch is open while CLK is low, and the flop has no timing checks, since
# Icarus does not run them.
SEQUENTIAL = {
    "ICG": """  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
  specify
    (CLK => GCLK) = 0;
  endspecify""",
    "DFFHQN": """  reg state;
  always @(posedge CLK)
    state <= D;
  assign QN = ~state;
  specify
    (CLK => QN) = 0;
  endspecify""",
    "SDFH": """  reg state;
  always @(posedge CLK)
    state <= SE ? SI : D;
  assign QN = ~state;
  specify
    (CLK => QN) = 0;
  endspecify""",
}


class CutError(Exception):
    pass


def base(cell_type):
    return FLAVOUR.sub("", cell_type)


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


# Icarus splits an SDF pin path at every dot, escaped or not, so the cut names each
# instance by its flat name with every other character than a letter, digit or _ made _
def simple(name):
    return re.sub(r"\W", "_", name)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def kit_pins():
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(kit, "*.v")))
    if not files:
        raise CutError(f"no cell models of the kit in {kit}")
    pins = collections.defaultdict(lambda: {"input": [], "output": []})
    for path in files:
        module = None
        for line in open(path):
            found = KIT_MODULE.match(line)
            if found:
                module = found.group(1)
                pins[module] = {"input": [], "output": []}
                continue
            found = KIT_PINS.match(line)
            if found and module:
                pins[module][found.group(1)] += [pin.strip() for pin in found.group(2).split(",")]
    return pins


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise CutError(f"cannot read the netlist: {error}")
        self.pins = kit_pins()

        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(text):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        if not self.ports:
            raise CutError(f"{path} declares no ports")

        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for cell_type, name, connections in INSTANCE.findall(text):
            if cell_type in ("module", "input", "output", "inout", "wire"):
                continue
            name = plain(name)
            connected = {pin: plain(net) for pin, net in PIN.findall(connections) if net}
            self.cells[name] = (cell_type, connected)
            for pin, net in connected.items():
                if self.is_output(cell_type, pin):
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))
        for target, source in ASSIGN.findall(text):
            self.driver[plain(target)] = ("assign", plain(source))
        if not self.cells:
            raise CutError(f"{path} holds no cell instances")

    def is_output(self, cell_type, pin):
        return pin in self.pins[base(cell_type)]["output"] if base(cell_type) in self.pins else False

    def outputs_of(self, name):
        cell_type, connected = self.cells[name]
        return [net for pin, net in connected.items() if self.is_output(cell_type, pin)]

    def inputs_of(self, name):
        cell_type, connected = self.cells[name]
        return [net for pin, net in connected.items() if not self.is_output(cell_type, pin)]


def controller_output(netlist, prefix):
    name = f"{prefix}.u_mux.u_or"
    if name not in netlist.cells:
        raise CutError(f"no output gate {name} in the netlist")
    driven = netlist.outputs_of(name)
    if len(driven) != 1:
        raise CutError(f"{name} drives {len(driven)} nets")
    return driven[0]


def find_leaf(netlist, start):
    """Deepest flop clock pin fed from start through buffers alone, the first by name."""
    best = None
    level = [start]
    seen = {start}
    depth = 0
    while level:
        following = []
        for net in level:
            for name, pin in netlist.loads[net]:
                kind = base(netlist.cells[name][0])
                if re.match(r"(DFF|SDF)", kind) and pin == "CLK":
                    if best is None or depth > best[0] or (depth == best[0] and name < best[1]):
                        best = (depth, name)
                elif kind.startswith("BUF"):
                    for output in netlist.outputs_of(name):
                        if output not in seen:
                            seen.add(output)
                            following.append(output)
        level = following
        depth += 1
    if best is None:
        raise CutError(f"no flop is clocked from {start} through buffers")
    return best[1], best[0]


def buffers_between(netlist, start, end):
    depth = 0
    net = end
    while net != start:
        source = netlist.driver.get(net)
        if not isinstance(source, str) or not base(netlist.cells[source][0]).startswith("BUF"):
            raise CutError(f"{end} is not fed from {start} through buffers")
        net = netlist.inputs_of(source)[0]
        depth += 1
    return depth


# The count registers sit at the ends of scan chains, so the flop ahead of each join is
# left out and its output becomes an input of the cut (chain_in), which the testbench
# drives in shift. Any other register outside the controllers is an error.
def cone(netlist, targets):
    members = set()
    assigns = {}
    chain_inputs = []
    stack = [(net, False) for net in targets]
    seen = set()
    while stack:
        net, scan_path = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.ports.get(net) == "input":
            if net not in INPUTS:
                raise CutError(f"the controllers depend on port {net}")
            continue
        source = netlist.driver.get(net)
        if source is None:
            raise CutError(f"net {net} has no driver that the kit models describe")
        if isinstance(source, tuple):
            assigns[net] = source[1]
            stack.append((source[1], scan_path))
            continue
        cell_type, connected = netlist.cells[source]
        inside = any(source.startswith(prefix + ".") for prefix in CONTROLLERS)
        if re.match(r"(DFF|SDF|ICG)", base(cell_type)) and not inside:
            if not scan_path:
                raise CutError(f"the controllers depend on {cell_type} {source}")
            chain_inputs.append(net)
            continue
        members.add(source)
        for pin, input_net in connected.items():
            if not netlist.is_output(cell_type, pin):
                stack.append((input_net, pin == "SI" if base(cell_type).startswith("SDF") else scan_path))
    return members, assigns, sorted(chain_inputs)


def cell_model(netlist, kind):
    if kind not in netlist.pins:
        raise CutError(f"the kit has no cell {kind}")
    inputs = netlist.pins[kind]["input"]
    outputs = netlist.pins[kind]["output"]
    family = FAMILY.match(kind)
    family = family.group(1) if family else kind
    lines = [f"module {kind}_ASAP7_75t_R ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]
    if family in SEQUENTIAL:
        lines.append(SEQUENTIAL[family])
    elif family in FUNCTIONS and len(outputs) == 1:
        function = FUNCTIONS[family]
        unknown = set(re.findall(r"\b[A-Z]\w*\b", function)) - set(inputs)
        if unknown:
            raise CutError(f"the function of {kind} names pins it does not have: {', '.join(sorted(unknown))}")
        lines.append(f"  assign {outputs[0]} = {function};")
        if inputs:
            lines.append("  specify")
            lines += [f"    ({pin} => {outputs[0]}) = 0;" for pin in inputs]
            lines.append("  endspecify")
    else:
        raise CutError(f"no simulation model for {kind}")
    lines.append("endmodule")
    return lines


def write_cut(netlist, path, header, members, assigns, leaves, outlets, chain_inputs):
    nets = set()
    for name in members:
        nets.update(netlist.cells[name][1].values())
    nets.update(assigns)
    nets.update(assigns.values())
    nets.update(net for _, net, _ in leaves)
    nets.update(outlets)
    nets.update(chain_inputs)
    wires = sorted(nets - set(INPUTS))
    width = len(CONTROLLERS) - 1
    chain_width = max(len(chain_inputs), 1)

    lines = ["`timescale 1ps / 1fs", "", f"module occ_gate ({', '.join(INPUTS)}, chain_in, clk_out, leaf_clk);"]
    lines += [f"  input {port};" for port in INPUTS]
    lines += [f"  input [{chain_width - 1}:0] chain_in;"]
    lines += [f"  output [{width}:0] clk_out;", f"  output [{width}:0] leaf_clk;"]
    lines += [f"  wire {verilog_name(net)};" for net in wires]
    for index, net in enumerate(chain_inputs):
        lines.append(f"  assign {verilog_name(net)} = chain_in[{index}];")
    for name in sorted(members):
        cell_type, connected = netlist.cells[name]
        connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in sorted(connected.items()))
        lines.append(f"  {base(cell_type)}_ASAP7_75t_R {simple(name)} ({connections});")
    for target, source in sorted(assigns.items()):
        lines.append(f"  assign {verilog_name(target)} = {verilog_name(source)};")
    for index, (name, net, _) in enumerate(leaves):
        lines.append(f"  {LEAF_MODULE} {simple(name)} (.CLK({verilog_name(net)}), .seen(leaf_clk[{index}]));")
    for index, net in enumerate(outlets):
        lines.append(f"  assign clk_out[{index}] = {verilog_name(net)};")
    lines.append("endmodule")

    # the leaf flop is kept as its clock pin, where the last wire of the tree ends
    lines += ["", f"module {LEAF_MODULE} (CLK, seen);", "  input CLK;", "  output seen;", "  assign seen = CLK;", "endmodule"]
    for kind in sorted({base(netlist.cells[name][0]) for name in members}):
        lines.append("")
        lines += cell_model(netlist, kind)
    open(path, "w").write("\n".join(lines) + "\n")

    lines = [f"localparam int CHAIN_INPUTS = {chain_width};", "",
             "function automatic string leaf_name(input int i);", "  case (i)"]
    lines += [f'    {index}: leaf_name = "{name}";' for index, (name, _, _) in enumerate(leaves)]
    lines += ['    default: leaf_name = "";', "  endcase", "endfunction", "",
              "function automatic int leaf_buffers(input int i);", "  case (i)"]
    lines += [f"    {index}: leaf_buffers = {depth};" for index, (_, _, depth) in enumerate(leaves)]
    lines += ["    default: leaf_buffers = -1;", "  endcase", "endfunction"]
    open(header, "w").write("\n".join(lines) + "\n")


def cut_netlist(arguments):
    netlist = Netlist(arguments.flat)
    chosen = {}
    for choice in arguments.leaf or []:
        prefix, _, name = choice.partition("=")
        if prefix not in CONTROLLERS or not name:
            raise CutError(f"--leaf {choice} does not name a controller and an instance")
        chosen[prefix] = name

    outlets = []
    leaves = []
    for prefix in CONTROLLERS:
        outlet = controller_output(netlist, prefix)
        outlets.append(outlet)
        if prefix in chosen:
            name = chosen[prefix]
            if name not in netlist.cells or "CLK" not in netlist.cells[name][1]:
                raise CutError(f"leaf {name} is not a clocked cell of the netlist")
            depth = buffers_between(netlist, outlet, netlist.cells[name][1]["CLK"])
        else:
            name, depth = find_leaf(netlist, outlet)
        leaves.append((name, netlist.cells[name][1]["CLK"], depth))

    members, assigns, chain_inputs = cone(netlist, outlets + [net for _, net, _ in leaves])
    names = collections.Counter(simple(name) for name in list(members) + [name for name, _, _ in leaves])
    clashes = [name for name, count in names.items() if count > 1]
    if clashes:
        raise CutError(f"{len(clashes)} instance names of the cut clash once simplified, first {clashes[0]}")
    write_cut(netlist, arguments.cut, arguments.header, members, assigns, leaves, outlets, chain_inputs)
    kinds = collections.Counter(base(netlist.cells[name][0]) for name in members)
    print(f"occ_gate_cut: {len(members)} of {len(netlist.cells)} cells, "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    for prefix, outlet, (name, net, depth) in zip(CONTROLLERS, outlets, leaves):
        print(f"occ_gate_cut: {prefix} drives {outlet}, leaf {name} on {net} after {depth} buffers")
    for index, net in enumerate(chain_inputs):
        print(f"occ_gate_cut: chain_in[{index}] drives {net}, the output of {netlist.driver[net]}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    found = re.match(r"^(.*[^\\])/([^/]+)$", path)
    return (simple(unescape(found.group(1))), found.group(2)) if found else ("", path)


def simple_pin(path):
    instance, pin = split_pin(path)
    return f"{instance}/{pin}" if instance else pin


def delays(triples):
    values = []
    for triple in triples:
        for value in triple.split(":"):
            values.append(float(value) if value else None)
    return values


def cut_instances(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CutError(f"cannot read the cut netlist: {error}")
    instances = {plain(name): cell_type for cell_type, name in re.findall(r"^  (\w+) (\\\S+ |\S+) \(", text, re.M)}
    if not instances:
        raise CutError(f"{path} holds no cells")
    return instances


def sdf_blocks(text, path):
    if not text.startswith("(DELAYFILE"):
        raise CutError(f"{path} is not an SDF file")
    # Icarus reads every delay in the units of the module it lands in, whatever the file says
    if not re.search(r"^ \(TIMESCALE 1ps\)$", text, re.M):
        raise CutError(f"{path} is not written in ps")
    start = text.find("(CELL")
    blocks = []
    depth = 0
    begin = start
    for found in re.finditer(r"[()]", text[start:]):
        if found.group() == "(":
            if depth == 0:
                begin = start + found.start()
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                blocks.append(text[begin:start + found.end()])
            elif depth < 0:
                break
    if depth != -1:
        raise CutError(f"{path} ends inside a bracket")
    return text[:start].rstrip() + "\n", blocks


def cut_sdf(arguments):
    try:
        text = open(arguments.flat).read()
    except OSError as error:
        raise CutError(f"cannot read the SDF: {error}")
    instances = cut_instances(arguments.cut)
    leaves = {name for name, cell_type in instances.items() if cell_type == LEAF_MODULE}
    header, blocks = sdf_blocks(text, arguments.flat)
    header = re.sub(r'\(DESIGN "[^"]*"\)', '(DESIGN "occ_gate")', header)

    kept = []
    found = set()
    wires = 0
    spread = 0.0
    dropped = collections.Counter()
    for block in blocks:
        name = re.search(r"\(INSTANCE ?([^)]*)\)", block)
        cell_type = re.search(r'\(CELLTYPE "([^"]+)"\)', block)
        if not block.startswith("(CELL") or not name or not cell_type:
            raise CutError(f"SDF block not understood: {block[:80]!r}")
        instance = simple(unescape(name.group(1).strip()))
        lines = []
        if instance == "":
            for line in block.splitlines():
                wire = re.match(r"^\s*\(INTERCONNECT (\S+) (\S+)( \([-0-9.:]*\))+\)$", line)
                if wire:
                    source = split_pin(wire.group(1))[0]
                    sink, sink_pin = split_pin(wire.group(2))
                    # a leaf keeps its clock pin alone
                    if (source == "" or source in instances) and sink in instances and (sink not in leaves or sink_pin == "CLK"):
                        lines.append(line.replace(wire.group(1), simple_pin(wire.group(1)), 1)
                                         .replace(wire.group(2), simple_pin(wire.group(2)), 1))
                        wires += 1
                elif cell_type.group(0) in line:
                    lines.append(line.replace(cell_type.group(0), '(CELLTYPE "occ_gate")'))
                elif "INTERCONNECT" in line:
                    raise CutError(f"SDF line not understood: {line.strip()!r}")
                else:
                    lines.append(line)
        elif instance in instances and instance not in leaves:
            if instance in found:
                raise CutError(f"two cells of the SDF are named {instance} once simplified")
            found.add(instance)
            block = block.replace(name.group(0), f"(INSTANCE {instance})")
            # Icarus stops reading the file at a COND and warns at every TIMINGCHECK, so both
            # are left out. Each clock gate keeps its unconditional arc from CLK to GCLK.
            state = "keep"
            plain_arcs = {}
            conditional_arcs = []
            for line in block.splitlines():
                if state == "condition":
                    arc = IOPATH.match(line)
                    if not arc:
                        raise CutError(f"SDF line after a COND not understood: {line.strip()!r}")
                    conditional_arcs.append(arc.groups())
                    state = "keep"
                elif state == "checks":
                    if line == "  )":
                        state = "keep"
                elif re.match(r"^\s*\(COND ", line):
                    state = "condition"
                elif line == "  (TIMINGCHECK":
                    dropped["timing check groups"] += 1
                    state = "checks"
                else:
                    arc = IOPATH.match(line)
                    if arc:
                        plain_arcs[arc.group(1, 2)] = arc.groups()
                    lines.append(line)
            if state != "keep":
                raise CutError(f"SDF cell {instance} ends inside a COND or TIMINGCHECK")
            for arc in conditional_arcs:
                if arc[0:2] not in plain_arcs:
                    raise CutError(f"SDF cell {instance} has only conditional arcs from {arc[0]} to {arc[1]}")
                for value, plain_value in zip(delays(arc[2:]), delays(plain_arcs[arc[0:2]][2:])):
                    if value is not None and plain_value is not None:
                        spread = max(spread, abs(value - plain_value))
                dropped["conditional arcs"] += 1
            lines = [line.replace(cell_type.group(0), f'(CELLTYPE "{base(cell_type.group(1))}_ASAP7_75t_R")') for line in lines]
        else:
            continue
        kept.append("\n".join(lines))

    missing = sorted(set(instances) - leaves - found - {name for name, kind in instances.items() if kind.startswith("TIE")})
    if missing:
        raise CutError(f"the SDF has no delays for {len(missing)} cells of the cut, first {missing[0]}")
    open(arguments.out, "w").write(header + "".join(f" {block}\n" for block in kept) + ")\n")
    print(f"occ_gate_cut: {len(found)} cells and {wires} wires of {arguments.flat}, left out "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(dropped.items()))
          + f", conditional arcs within {spread:.2f} ps of the plain ones")


def invert(arguments):
    """The flop keeps its pins, nets and delays and loses the inversion of its output."""
    text = open(arguments.cut).read()
    pattern = re.compile(r"^  DFFHQNx1_ASAP7_75t_R (" + re.escape(simple(arguments.prefix)) + r"\w*) \(", re.M)
    names = pattern.findall(text)
    if len(names) != 1:
        raise CutError(f"{len(names)} flops match {arguments.prefix}")
    text = pattern.sub(r"  occ_break_DFFHQNx1 \1 (", text)
    text += "\n".join(["", "module occ_break_DFFHQNx1 (QN, D, CLK);", "  output QN;", "  input D;", "  input CLK;",
                       SEQUENTIAL["DFFHQN"].replace("assign QN = ~state;", "assign QN = state;"), "endmodule", ""])
    open(arguments.out, "w").write(text)

    header, blocks = sdf_blocks(open(arguments.sdf).read(), arguments.sdf)
    changed = 0
    for index, block in enumerate(blocks):
        if f"(INSTANCE {names[0]})" in block:
            blocks[index] = block.replace('(CELLTYPE "DFFHQNx1_ASAP7_75t_R")', '(CELLTYPE "occ_break_DFFHQNx1")')
            changed += 1
    if changed != 1:
        raise CutError(f"{changed} cells named {names[0]} in {arguments.sdf}")
    open(arguments.sdf_out, "w").write(header + "".join(f" {block}\n" for block in blocks) + ")\n")
    print(f"occ_gate_cut: {names[0]} stores its input uninverted")


def delay(arguments):
    text = open(arguments.sdf).read()
    header, blocks = sdf_blocks(text, arguments.sdf)
    changed = 0
    for index, block in enumerate(blocks):
        name = re.search(r"\(INSTANCE ([^)]*)\)", block)
        if name and name.group(1) == simple(arguments.instance):
            path = re.compile(r"\(IOPATH " + re.escape(arguments.pin) + r" (\S+) \(([-0-9.]+)::([-0-9.]+)\)")
            def slower(found):
                low, high = (float(value) + arguments.rise for value in found.group(2, 3))
                return f"(IOPATH {arguments.pin} {found.group(1)} ({low:.2f}::{high:.2f})"
            blocks[index], changed = path.subn(slower, block)
    if changed != 1:
        raise CutError(f"{changed} paths from {arguments.instance}/{arguments.pin} in {arguments.sdf}")
    open(arguments.out, "w").write(header + "".join(f" {block}\n" for block in blocks) + ")\n")
    print(f"occ_gate_cut: rise from {arguments.instance}/{arguments.pin} {arguments.rise:+.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("netlist")
    command.add_argument("flat")
    command.add_argument("cut")
    command.add_argument("header")
    command.add_argument("--leaf", action="append")
    command = commands.add_parser("sdf")
    command.add_argument("flat")
    command.add_argument("cut")
    command.add_argument("out")
    command = commands.add_parser("invert")
    command.add_argument("cut")
    command.add_argument("sdf")
    command.add_argument("out")
    command.add_argument("sdf_out")
    command.add_argument("prefix")
    command = commands.add_parser("delay")
    command.add_argument("sdf")
    command.add_argument("out")
    command.add_argument("instance")
    command.add_argument("pin")
    command.add_argument("rise", type=float)
    arguments = parser.parse_args()
    try:
        {"netlist": cut_netlist, "sdf": cut_sdf, "invert": invert, "delay": delay}[arguments.command](arguments)
    except (CutError, OSError) as error:
        print(f"occ_gate_cut: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
