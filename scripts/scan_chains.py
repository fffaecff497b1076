#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
VARIANT = re.compile(r"_ASAP7_75t_(L|SL)$")
SYNC_FIRST = re.compile(r"_sync\.(stage(\[\d+\])?|stage1)$")

# Clock ports in the order that the shift testbench numbers them.
CLOCK_ORDER = {
    "rda_port": ["rxa_clk", "rxb_clk", "core_clk"],
    "kaslo_rda": [f"phy{n}_rx{lane}_clk" for n in range(8) for lane in "ab"] + ["core_clk", "hclk"],
}


class NetlistError(Exception):
    pass


# VERILOG READER
# Structural netlists as the layout tool writes them: ports, wires, cell
# instances with named connections and plain assigns.

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X)


def tokens(text, path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"{path}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        result.append((kind, value))
    return result


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d in "xz?" else f"{int(d, 16):04b}" for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d in "xz?" else f"{int(d, 8):03b}" for d in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(width, "0")[-width:]
    return [("'const", bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        msb, lsb = self.ranges.get(name, (None, None))
        if msb is None:
            return [(name, None)]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.path = path
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, value=None):
        if self.at >= len(self.items):
            raise NetlistError(f"{self.path}: the file ends inside a statement")
        item = self.items[self.at]
        if value is not None and item[1] != value:
            raise NetlistError(f"{self.path}: expected '{value}', found '{item[1]}' (token {self.at})")
        self.at += 1
        return item

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"{self.path}: unexpected '{value}' in a connection")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [(value, index) for index in range(high, low + step, step)]
        msb, lsb = module.ranges.get(value, (None, None))
        if msb is None:
            return [(value, None)]
        step = -1 if msb >= lsb else 1
        return [(value, index) for index in range(msb, lsb + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"no netlist {path}")
        reader = Reader(tokens(Path(path).read_text(), path), path)
        while reader.peek()[0] is not None:
            if reader.take()[1] != "module":
                continue
            module = Module(reader.take()[1])
            reader.skip_statement()
            while True:
                kind, value = reader.peek()
                if value == "endmodule":
                    reader.take()
                    break
                if value in ("input", "output", "inout", "wire"):
                    reader.take()
                    bounds = reader.range() if reader.peek()[1] == "[" else (None, None)
                    while True:
                        name = reader.take()[1]
                        if bounds[0] is not None:
                            module.ranges[name] = bounds
                        if value != "wire":
                            module.ports[name] = value
                        if reader.take()[1] == ";":
                            break
                elif value == "assign":
                    reader.take()
                    target = reader.expression(module)
                    reader.take("=")
                    source = reader.expression(module)
                    reader.take(";")
                    if len(target) != len(source):
                        raise NetlistError(f"{path}: assign of {len(source)} bits to {len(target)} in {module.name}")
                    module.assigns += zip(target, source)
                elif kind == "name":
                    cell = reader.take()[1]
                    if reader.peek()[1] == "#":
                        raise NetlistError(f"{path}: parameters on instance of {cell} are not expected in a netlist")
                    name = reader.take()[1]
                    reader.take("(")
                    pins = {}
                    while reader.peek()[1] != ")":
                        reader.take(".")
                        pin = reader.take()[1]
                        reader.take("(")
                        pins[pin] = [] if reader.peek()[1] == ")" else reader.expression(module)
                        reader.take(")")
                        if reader.peek()[1] == ",":
                            reader.take()
                    reader.take(")")
                    reader.take(";")
                    module.instances.append((cell, name, pins))
                else:
                    raise NetlistError(f"{path}: cannot read '{value}' in module {module.name}")
            modules[module.name] = module
    return modules


# CELL MODELS
# Pin directions come from the simulation models, which also make the
# simulator's cell library.

def split_models(paths):
    """{module: text} and the primitives' text, from Verilog model files."""
    modules, primitives = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", text, re.M | re.S):
            modules[match[1]] = match.group()
        for match in re.finditer(r"^\s*primitive\s+(\w+)\b.*?^\s*endprimitive\b", text, re.M | re.S):
            primitives[match[1]] = match.group()
    return modules, primitives


def model_outputs(text):
    """Output pins of a model, in the 1995 style or with ANSI ports."""
    outputs = set()
    for declaration in re.findall(r"\boutput\b(.*?)(?=;|\)\s*;|\binput\b|\binout\b)", text, re.S):
        words = re.sub(r"\[[^\]]*\]|\b(logic|reg|wire)\b", " ", declaration)
        outputs |= set(re.findall(r"[A-Za-z_]\w*", words))
    return outputs


def kit_name(cell):
    return VARIANT.sub("_ASAP7_75t_R", cell)


class Library:
    def __init__(self, model_paths, modules):
        self.texts, self.primitives = split_models(model_paths)
        self.outputs = {name: model_outputs(text) for name, text in self.texts.items()}
        for module in modules.values():
            self.outputs[module.name] = {name for name, kind in module.ports.items() if kind == "output"}

    def is_output(self, cell, pin):
        for name in (cell, kit_name(cell)):
            if name in self.outputs:
                return pin in self.outputs[name]
        raise NetlistError(f"no model gives the pins of {cell}")


# CONNECTIVITY

class Design:
    """One module's nets, with assigns merged and every pin bit placed."""

    def __init__(self, module, modules, library):
        self.module = module
        self.modules = modules
        self.parent = {}
        for target, source in module.assigns:
            self.join(target, source)
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_loads = defaultdict(list)
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            child = modules.get(cell)
            for pin, bits in pins.items():
                if child:
                    names = child.port_bits(pin)
                elif len(bits) > 1:
                    names = [(pin, index) for index in range(len(bits) - 1, -1, -1)]
                else:
                    names = [(pin, None)]
                if len(names) != len(bits) and bits:
                    raise NetlistError(f"{name}: pin {pin} takes {len(names)} bits, {len(bits)} are connected")
                output = library.is_output(cell, pin)
                for pin_bit, bit in zip(names, bits):
                    if bit[0] == "'const":
                        continue
                    net = self.net(bit)
                    if output:
                        if net in self.driver:
                            raise NetlistError(f"net {bit_text(net)} has two drivers, {self.driver[net][0]} "
                                               f"and {name}")
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        for name, kind in module.ports.items():
            for bit in module.port_bits(name):
                net = self.net(bit)
                if kind == "output":
                    self.port_loads[net].append(bit)
                else:
                    self.driver[net] = ("'port", bit)

    def net(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def join(self, target, source):
        if source[0] == "'const":
            return
        first, second = self.net(target), self.net(source)
        if first != second:
            self.parent[first] = second

    def pin_net(self, instance, pin_bit):
        cell, pins = self.cells[instance]
        name, index = pin_bit
        bits = pins.get(name, [])
        if not bits:
            return None
        child = self.modules.get(cell)
        bit = bits[child.port_bits(name).index(pin_bit)] if child else bits[0]
        return None if bit[0] == "'const" else self.net(bit)


def bit_text(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# CHAIN TRACING

class Tracer:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.designs = {}
        self.chains = {}

    def design(self, name):
        if name not in self.designs:
            self.designs[name] = Design(self.modules[name], self.modules, self.library)
        return self.designs[name]

    def links(self, design, net, parity, depth=0):
        """Chain elements fed by a net, through buffers and inverters."""
        found = []
        if depth > 64:
            raise NetlistError(f"{design.module.name}: buffer loop at {bit_text(net)}")
        for bit in design.port_loads.get(net, []):
            if bit[0] == "scan_out":
                found.append(("out", bit[1], parity))
        for instance, pin in design.loads.get(net, []):
            cell, _ = design.cells[instance]
            if cell in self.modules:
                if pin[0] == "scan_in":
                    found.append(("child", (instance, cell, pin[1]), parity))
            elif FLOP.match(cell):
                if pin[0] == "SI":
                    found.append(("flop", instance, parity))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                output = design.pin_net(instance, ("Y", None))
                if output is not None:
                    found += self.links(design, output, parity ^ bool(INVERTER.match(cell)), depth + 1)
        return found

    def clock(self, design, net):
        """The port behind a clock net, and whether the clock is inverted."""
        inverted = False
        for _ in range(64):
            driver = design.driver.get(net)
            if driver is None:
                return None, inverted
            if driver[0] == "'port":
                return bit_text(driver[1]), inverted
            instance, _ = driver
            cell, _ = design.cells[instance]
            pin = "CLK" if CLOCK_GATE.match(cell) else "A"
            if not (CLOCK_GATE.match(cell) or BUFFER.match(cell) or INVERTER.match(cell)):
                return f"{cell} {instance}", inverted
            inverted ^= bool(INVERTER.match(cell))
            net = design.pin_net(instance, (pin, None))
            if net is None:
                return None, inverted
        return None, inverted

    def trace(self, name, index):
        """One chain of a module: its flops, clocks, parity and faults."""
        key = (name, index)
        if key in self.chains:
            return self.chains[key]
        design = self.design(name)
        chain = {"index": index, "flops": [], "clocks": set(), "parity": 0, "faults": [], "parts": []}
        start = design.net(("scan_in", index))
        if not design.loads.get(start) and not design.port_loads.get(start):
            chain["faults"].append(f"scan_in[{index}] drives nothing")
        net, parity = start, 0
        seen = set()
        while True:
            found = self.links(design, net, parity)
            if not found:
                chain["faults"].append(f"broken after {len(chain['flops'])} flops: net {bit_text(net)} "
                                       "feeds no scan input or scan output")
                break
            if len(found) > 1:
                chain["faults"].append(f"forks after {len(chain['flops'])} flops at net {bit_text(net)} into "
                                       + ", ".join(describe(item) for item in found))
                break
            kind, target, parity = found[0]
            if kind == "out":
                if target != index:
                    chain["faults"].append(f"ends on scan_out[{target}]")
                chain["end"] = target
                break
            if target in seen:
                chain["faults"].append(f"loops back to {describe(found[0])}")
                break
            seen.add(target)
            if kind == "flop":
                clock, inverted = self.clock(design, design.pin_net(target, ("CLK", None)))
                chain["flops"].append((name, target))
                chain["clocks"].add((clock, inverted))
                parity ^= 1
                net = design.pin_net(target, ("QN", None))
                if net is None:
                    chain["faults"].append(f"{target} has no QN net")
                    break
            else:
                instance, cell, child_index = target
                inner = self.trace(cell, child_index)
                chain["parts"].append((instance, child_index))
                for fault in inner["faults"]:
                    chain["faults"].append(f"{instance} chain {child_index}: {fault}")
                chain["flops"] += [(f"{instance}/{flop_module}", flop) for flop_module, flop in inner["flops"]]
                for clock, inverted in inner["clocks"]:
                    outer_net = design.pin_net(instance, (clock, None)) if clock and "[" not in clock else None
                    if outer_net is None:
                        chain["clocks"].add((f"{instance}/{clock}", inverted))
                    else:
                        outer, outer_inverted = self.clock(design, outer_net)
                        chain["clocks"].add((outer, inverted ^ outer_inverted))
                parity ^= inner["parity"]
                net = design.pin_net(instance, ("scan_out", child_index))
                if net is None:
                    chain["faults"].append(f"{instance} scan_out[{child_index}] is open")
                    break
        chain["parity"] = parity
        chain["last"] = chain["flops"][-1][1] if chain["flops"] else None
        if not chain["flops"] and "end" in chain:
            chain["faults"].append("holds no flop")
        if len(chain["clocks"]) > 1:
            chain["faults"].append("mixes clocks " + ", ".join(sorted(clock_text(c) for c in chain["clocks"])))
        for clock in chain["clocks"]:
            if clock[0] is None or clock[1]:
                chain["faults"].append(f"has a flop on {clock_text(clock)}")
        self.chains[key] = chain
        return chain


def describe(item):
    kind, target, _ = item
    if kind == "out":
        return f"scan_out[{target}]"
    if kind == "child":
        return f"{target[0]} scan_in[{target[2]}]"
    return target


def clock_text(clock):
    port, inverted = clock
    text = port or "no clock port"
    return f"inverted {text}" if inverted else text


def module_flops(module):
    return {name for cell, name, _ in module.instances if FLOP.match(cell)}


def check(tracer, top):
    """Traces every chain of the top module and of the modules below it."""
    module = tracer.modules[top]
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise NetlistError(f"{top} has no scan_in or scan_out port")
    inputs = [index for _, index in module.port_bits("scan_in")]
    outputs = [index for _, index in module.port_bits("scan_out")]
    faults = []
    if sorted(inputs) != sorted(outputs):
        faults.append(f"scan_in has bits {sorted(inputs)} and scan_out {sorted(outputs)}")
    chains = [tracer.trace(top, index) for index in sorted(inputs)]

    # every flop on one chain, every partition chain used once
    owner = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in owner:
                faults.append(f"chains {owner[flop]} and {chain['index']} merge at {flop[1]}")
            owner[flop] = chain["index"]
    missing = sorted(module_flops(module) - {flop for (where, flop) in owner if where == top})
    if missing:
        faults.append(f"{len(missing)} flops of {top} are on no chain, first {missing[0]}")
    design = tracer.design(top)
    for instance, (cell, _) in design.cells.items():
        if cell not in tracer.modules:
            continue
        child = tracer.modules[cell]
        used = {index for chain in chains for part, index in chain["parts"] if part == instance}
        for _, index in child.port_bits("scan_in"):
            if index not in used:
                faults.append(f"chain {index} of {instance} is on no chain of {top}")
        inner = {flop for index in used for _, flop in tracer.trace(cell, index)["flops"]}
        lost = sorted(module_flops(child) - inner)
        if lost:
            faults.append(f"{len(lost)} flops of {instance} are on no chain, first {lost[0]}")

    # Cells left on nets that nothing drives, such as the remains of a
    # connection that stitching replaced
    notes = []
    for name in [top] + sorted({cell for cell, _ in design.cells.values() if cell in tracer.modules}):
        level = tracer.design(name)
        floating = sorted((instance, bit_text(net)) for net, loads in level.loads.items() if net not in level.driver
                          for instance, _ in loads)
        if floating:
            notes.append(f"{name}: {len(floating)} cell inputs on undriven nets, first {floating[0][0]} "
                         f"on {floating[0][1]}")
    return chains, faults, notes


# OUTPUTS

def report(chains, faults, notes, top, order):
    lines = [f"Scan chains of {top}", "",
             f"{'chain':>5} {'flops':>6} {'parity':>6}  {'clock':<14} {'through':<28} last flop"]
    for chain in chains:
        clocks = ", ".join(sorted(clock_text(c) for c in chain["clocks"])) or "-"
        parts = ", ".join(f"{instance}.{index}" for instance, index in chain["parts"]) or "-"
        lines.append(f"{chain['index']:>5} {len(chain['flops']):>6} {'odd' if chain['parity'] else 'even':>6}  "
                     f"{clocks:<14} {parts:<28} {chain['last'] or '-'}")
    # Synchronizer stages kept together, each level in its own report
    notes = list(notes)
    for chain in chains:
        names = [(where, re.sub(r"\$.*$", "", flop)) for where, flop in chain["flops"]]
        inner = 0
        for (where, name), following in zip(names, names[1:] + [None]):
            if not SYNC_FIRST.search(name):
                continue
            partner = re.sub(r"stage1$", "stage2", re.sub(r"\.stage(\[\d+\])?$", r".q\1", name))
            if following == (where, partner):
                continue
            if where != top:
                inner += 1
            elif following is None:
                notes.append(f"chain {chain['index']} ends on a synchronizer's first stage, {name}")
            else:
                notes.append(f"chain {chain['index']}: {name} feeds {following[1]}, not its second stage")
        if inner:
            notes.append(f"chain {chain['index']}: {inner} synchronizer first stages in partitions feed another "
                         "flop than their second stage (see the partition's report)")
        ports = {port for port, _ in chain["clocks"]}
        if len(ports) == 1 and next(iter(ports)) not in order:
            faults.append(f"chain {chain['index']} is clocked from {next(iter(ports))}, which has no place in the "
                          "testbench's clock list")
    lines.append("")
    lines += [f"note: {note}" for note in notes]
    lines += [f"FAULT: {fault}" for fault in faults]
    lines += [f"chain {chain['index']}: {fault}" for chain in chains for fault in chain["faults"]]
    failed = bool(faults) or any(chain["faults"] for chain in chains)
    lines.append(f"SCAN CHAINS {'FAIL' if failed else 'PASS'}: {len(chains)} chains, "
                 f"{sum(len(chain['flops']) for chain in chains)} flops")
    return "\n".join(lines) + "\n", failed


def parameters(chains, top, order):
    def clock_index(chain):
        ports = [port for port, _ in chain["clocks"]]
        return order.index(ports[0]) if len(ports) == 1 and ports[0] in order else -1

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    return "\n".join([
        f'localparam string LEVEL = "{top}";',
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LENGTH [CHAINS] = {array(len(chain['flops']) for chain in chains)};",
        f"localparam bit INVERT [CHAINS] = {array(chain['parity'] for chain in chains)};",
        f"localparam int CLOCK [CHAINS] = {array(clock_index(chain) for chain in chains)};",
        "",
    ])


def cell_models(library, cells, delay):
    """The kit's models of the given cells, renamed for each threshold."""
    text = ["`timescale 1ns/1ps", ""]
    text += [body for body in library.primitives.values()]
    for cell in cells:
        body = library.texts.get(cell) if not VARIANT.search(cell) else None
        if body is None:
            body = library.texts.get(kit_name(cell))
            if body is None:
                raise NetlistError(f"no model of {cell}")
            body = re.sub(r"\bmodule\s+\w+", f"module {cell}", body, count=1)
        if SEQUENTIAL.match(cell):
            # Flops clocked at different depths of a tree see their clock in
            # different delta cycles, so a zero-delay output would race
            # through to the next flop of a chain.
            outputs = "|".join(sorted(library.outputs[kit_name(cell)]))
            body, count = re.subn(rf"\bbuf\s*\(\s*({outputs})\s*,", rf"buf #({delay}) (\1,", body)
            if not count:
                raise NetlistError(f"no output buffer in the model of {cell} to delay")
        text += ["`celldefine", body, "`endcelldefine", ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and writes the shift "
                                                 "testbench's parameters.")
    parser.add_argument("--top", required=True, choices=sorted(CLOCK_ORDER))
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then those below it")
    parser.add_argument("--models", nargs="+", required=True, help="cell simulation models")
    parser.add_argument("--local-models", nargs="*", default=[], help="models that replace the kit's")
    parser.add_argument("--report", help="chain table")
    parser.add_argument("--svh", help="testbench parameters")
    parser.add_argument("--cells", help="cell library for the simulator")
    parser.add_argument("--delay", default="0.001", help="output delay of sequential cells, ns")
    parser.add_argument("--cells-only", action="store_true", help="write the cell library and trace nothing")
    args = parser.parse_args()
    if args.cells_only and not args.cells:
        parser.error("--cells-only needs --cells")

    try:
        missing = [path for path in args.models + args.local_models if not Path(path).is_file()]
        if missing:
            raise NetlistError(f"no model file {missing[0]}")
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"the netlists have no module {args.top}")
        library = Library(args.models, modules)
        local = Library(args.local_models, {})
        library.outputs.update(local.outputs)
        if args.cells:
            used = {cell for module in modules.values() for cell, _, _ in module.instances}
            used -= set(modules) | set(local.texts)
            Path(args.cells).write_text(cell_models(library, sorted(used), args.delay))
            if args.cells_only:
                print(f"{len(used)} cell models written to {args.cells}")
                return 0
        tracer = Tracer(modules, library)
        chains, faults, notes = check(tracer, args.top)
        order = CLOCK_ORDER[args.top]
        text, failed = report(chains, faults, notes, args.top, order)
    except NetlistError as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        print("SCAN CHAINS FAIL: the netlist could not be traced")
        return 1

    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    if args.svh and not failed:
        Path(args.svh).write_text(parameters(chains, args.top, order))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
