#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
STRIP = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class BrokenBlock(NetlistError):
    pass


# NETLIST READING
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # port name -> (direction, (msb, lsb) or None)
        self.ranges = {}      # any declared vector -> (msb, lsb)
        self.nets = set()     # every declared name
        self.instances = []   # (cell, instance, {pin: [bits, msb first]})
        self.assigns = []     # (lhs bit, rhs bit)


def tokens_of(text):
    return TOKEN.findall(STRIP.sub(" ", text))


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["'" + b for b in bits]


def expression_bits(module, tokens, index):
    """Bits of the expression at tokens[index], msb first, and the index after it."""
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            more, index = expression_bits(module, tokens, index)
            bits += more
        return bits, index + 1
    if token == ")":
        return [], index
    if "'" in token:
        return constant_bits(token), index + 1
    name = token
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        first = int(tokens[index + 1])
        if tokens[index + 2] == ":":
            last = int(tokens[index + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{b}]" for b in range(first, last + step, step)], index + 5
        return [f"{name}[{first}]"], index + 3
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{b}]" for b in range(msb, lsb + step, step)], index
    return [name], index


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = tokens_of(Path(path).read_text())
        position = 0
        module = None
        while position < len(tokens):
            end = position
            while end < len(tokens) and tokens[end] != ";" and tokens[end] != "endmodule":
                end += 1
            statement = tokens[position:end]
            if end < len(tokens) and tokens[end] == "endmodule":
                if statement:
                    raise NetlistError(f"{path}: unterminated statement before endmodule")
                modules[module.name] = module
                module = None
                position = end + 1
                continue
            position = end + 1
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "module":
                module = Module(statement[1])
            elif module is None:
                raise NetlistError(f"{path}: statement outside a module: {' '.join(statement[:4])}")
            elif keyword in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                vector = None
                if rest and rest[0] == "[":
                    vector = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    module.nets.add(name)
                    if vector:
                        module.ranges[name] = vector
                    if keyword != "wire":
                        module.ports[name] = (keyword, vector)
            elif keyword == "assign":
                equal = statement.index("=")
                lhs, _ = expression_bits(module, statement[1:equal], 0)
                rhs, _ = expression_bits(module, statement[equal + 1:], 0)
                if len(lhs) != len(rhs):
                    raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
                module.assigns += list(zip(lhs, rhs))
            else:
                cell, instance = statement[0], statement[1]
                if statement[2] != "(":
                    raise NetlistError(f"{path}: cannot parse instance {instance} of {cell}")
                pins = {}
                index = 3
                while index < len(statement) and statement[index] != ")":
                    if statement[index] == ",":
                        index += 1
                        continue
                    if statement[index] != ".":
                        raise NetlistError(f"{path}: {instance} has a connection by order")
                    pin = statement[index + 1]
                    bits, index = expression_bits(module, statement, index + 3)
                    pins[pin] = bits
                    index += 1
                module.instances.append((cell, instance, pins))
        if module is not None:
            raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules


def cell_outputs(model_paths):
    """Output pins of every cell model, from the model files."""
    outputs = {}
    for path in model_paths:
        tokens = tokens_of(Path(path).read_text())
        module = None
        naming = False
        collecting = False
        for token in tokens:
            if token == "module":
                naming = True
            elif naming:
                module = token
                outputs[module] = set()
                naming = False
            elif token == "endmodule":
                module = None
                collecting = False
            elif token == "output":
                collecting = True
            elif token in ("input", "inout", ";", ")"):
                collecting = False
            elif collecting and module and re.fullmatch(r"[A-Za-z_]\w*", token) and token not in ("reg", "wire"):
                outputs[module].add(token)
    return outputs


def base_cell(cell):
    return VT_SUFFIX.sub("", cell)


def is_scan_flop(cell):
    return base_cell(cell).startswith("SDFH")


def is_buffer(cell):
    return re.match(r"(BUF|HB\d|CKBUF)", base_cell(cell)) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", base_cell(cell)) is not None


def is_clock_gate(cell):
    return base_cell(cell).startswith("ICG")


# CONNECTIVITY
class Connectivity:
    def __init__(self, module, outputs, blocks):
        self.module = module
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        for name, (direction, vector) in module.ports.items():
            bits = [name] if vector is None else expression_bits(module, [name], 0)[0]
            for bit in bits:
                if direction == "input":
                    self.drivers.setdefault(bit, []).append(("port", bit, None))
                else:
                    self.loads.setdefault(bit, []).append(("port", bit, None))
        for cell, instance, pins in module.instances:
            if cell in blocks:
                ports = blocks[cell].ports
                directions = {pin: ports[pin][0] for pin in ports}
            elif base_cell(cell) + "_ASAP7_75t_R" in outputs or cell in outputs:
                names = outputs.get(cell, outputs.get(base_cell(cell) + "_ASAP7_75t_R"))
                directions = {pin: ("output" if pin in names else "input") for pin in pins}
            else:
                raise NetlistError(f"no model for cell {cell} of {instance}")
            for pin, bits in pins.items():
                width = len(bits)
                for position, bit in enumerate(bits):
                    if bit.startswith("'"):
                        continue
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    entry = (instance, pin_bit, cell)
                    self.pins[(instance, pin_bit)] = bit
                    if directions.get(pin) == "output":
                        self.drivers.setdefault(bit, []).append(entry)
                    else:
                        self.loads.setdefault(bit, []).append(entry)
        for lhs, rhs in module.assigns:
            self.drivers.setdefault(lhs, []).append(("assign", rhs, None))
            if not rhs.startswith("'"):
                self.loads.setdefault(rhs, []).append(("assign", lhs, None))

    def single_driver(self, bit):
        drivers = self.drivers.get(bit, [])
        if len(drivers) != 1:
            names = ", ".join(f"{d[0]} {d[1]}" for d in drivers) or "nothing"
            raise NetlistError(f"{self.module.name}: net {bit} is driven by {names}")
        return drivers[0]

    def next_stop(self, bit):
        """The one scan stop that a net reaches through buffers and inverters."""
        stops = []
        frontier = [(bit, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            self.single_driver(net)
            for instance, pin, cell in self.loads.get(net, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        stops.append(("port", pin, inversions))
                elif instance == "assign":
                    frontier.append((pin, inversions))
                elif cell is not None and is_scan_flop(cell):
                    if pin == "SI":
                        stops.append(("flop", instance, inversions))
                elif cell is not None and (is_buffer(cell) or is_inverter(cell)):
                    output = self.pins.get((instance, "Y"))
                    if output is not None:
                        frontier.append((output, inversions + is_inverter(cell)))
                elif pin.startswith("scan_in["):
                    stops.append(("block", (instance, cell, int(pin[8:-1])), inversions))
        if not self.loads.get(bit):
            raise NetlistError(f"{self.module.name}: nothing is connected to net {bit}")
        if len(stops) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "no scan input"
            raise NetlistError(f"{self.module.name}: net {bit} reaches {where}")
        return stops[0]

    def clock_root(self, bit):
        for _ in range(64):
            kind, name, cell = self.single_driver(bit)
            if kind == "port":
                return name
            if kind == "assign":
                bit = name
            elif is_buffer(cell) or is_inverter(cell):
                bit = self.pins[(kind, "A")]
            elif is_clock_gate(cell):
                bit = self.pins[(kind, "CLK")]
            else:
                raise NetlistError(f"{self.module.name}: clock net {bit} comes from {cell} {kind}")
        raise NetlistError(f"{self.module.name}: clock net {bit} has no root within 64 cells")


# CHAIN TRACING
class Chain:
    def __init__(self, index):
        self.index = index
        self.scan_in = f"scan_in[{index}]"
        self.scan_out = f"scan_out[{index}]"
        self.clock = None
        self.length = 0
        self.inversion = 0
        self.stops = []       # description records of its flops and blocks, from scan_in on

    def blocks(self):
        return [stop for stop in self.stops if stop[0] == "block"]


def trace_chain(name, net, traced, used, index):
    """Every stop of one chain from scan_in to scan_out, with the polarity there."""
    chain = Chain(index)
    bit = chain.scan_in
    inversions = 0
    clocks = set()
    while True:
        kind, stop, inverted = net.next_stop(bit)
        inversions += inverted
        if kind == "port":
            if stop != chain.scan_out:
                raise NetlistError(f"{name}: chain {index} ends at {stop}")
            break
        if stop in used:
            raise NetlistError(f"{name}: chain {index} passes {stop} a second time")
        used.add(stop)
        if kind == "flop":
            chain.length += 1
            chain.stops.append(("flop", str(chain.length), str(inversions % 2), stop.lstrip("\\")))
            inversions += 1
            if (stop, "CLK") not in net.pins:
                raise NetlistError(f"{name}: scan flop {stop} has no clock")
            clocks.add(net.clock_root(net.pins[(stop, "CLK")]))
            bit = net.pins.get((stop, "QN"))
        else:
            instance, cell, k = stop
            if cell not in traced:
                raise BrokenBlock(f"{name}: chain {index} passes {cell} {instance}")
            inner = traced[cell][k]
            chain.stops.append(("block", str(chain.length + 1), str(inversions % 2), instance.lstrip("\\"),
                                cell, str(k), str(inner.length)))
            chain.length += inner.length
            inversions += inner.inversion
            if (instance, "core_clk") not in net.pins:
                raise NetlistError(f"{name}: {cell} {instance} has no clock")
            clocks.add(net.clock_root(net.pins[(instance, "core_clk")]))
            bit = net.pins.get((instance, f"scan_out[{k}]"))
        if bit is None:
            raise NetlistError(f"{name}: chain {index} stops at an unconnected output of {stop}")
    if len(clocks) != 1:
        raise NetlistError(f"{name}: chain {index} mixes clocks {sorted(clocks)}")
    chain.clock = clocks.pop()
    chain.inversion = inversions % 2
    return chain


def trace_module(name, modules, outputs, traced):
    """Every chain of a module, by its scan ports."""
    if name in traced:
        return traced[name]
    if name not in modules:
        raise NetlistError(f"no module {name} in the netlists")
    module = modules[name]
    blocks = {cell: modules[cell] for cell, _, _ in module.instances if cell in modules}
    problems = []
    for block in blocks:
        try:
            trace_module(block, modules, outputs, traced)
        except NetlistError as error:
            problems += error.args
    net = Connectivity(module, outputs, blocks)
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise NetlistError(f"{name} has no scan_in and scan_out vectors")
    count = module.ranges["scan_in"][0] + 1

    flops = {instance for cell, instance, _ in module.instances if is_scan_flop(cell)}
    block_chains = {(instance, cell, k) for cell, instance, _ in module.instances if cell in traced
                    for k in range(len(traced[cell]))}
    used = set()
    chains = []
    clashes = sorted(instance for _, instance, _ in module.instances if instance in module.nets)
    if clashes:
        problems.append(f"{name}: {len(clashes)} instances share their name with a net, first {clashes[0]}")

    through_broken = 0
    for index in range(count):
        try:
            chains.append(trace_chain(name, net, traced, used, index))
        except BrokenBlock:
            through_broken += 1
        except NetlistError as error:
            problems += error.args
    if through_broken:
        problems.append(f"{name}: {through_broken} chains pass through blocks with broken chains")
    if problems:
        raise NetlistError(*problems)

    missing = sorted(flops - used)
    if missing:
        raise NetlistError(f"{name}: {len(missing)} scan flops on no chain, first {missing[0]}")
    unused = sorted(block_chains - used)
    if unused:
        instance, cell, k = unused[0]
        raise NetlistError(f"{name}: chain {k} of {cell} {instance} is on no chain")
    traced[name] = chains
    return chains


def trace(arguments):
    modules = read_netlists(arguments.netlist)
    traced = {}
    chains = trace_module(arguments.top, modules, cell_outputs(arguments.models or default_models()), traced)
    return chains, {name: traced[name] for name in traced if name != arguments.top}


def default_models():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        raise NetlistError("PLATFORM_DIR is not set, so the cell models cannot be found")
    cells = Path(platform, "verilog", "stdcell")
    models = sorted(cells.glob("asap7sc7p5t_*.v")) + [cells / "empty.v"]
    here = Path(__file__).resolve().parent
    return models + [here.parent / "models" / "fakeram.v", here.parent / "models" / "scan_flops.v"]


def expected_clock(chain, count):
    return "fabric_clk" if count > 4 and chain == count - 1 else "core_clk"


# DESCRIPTION
FORMAT = """\
# Records, one a line, fields separated by blanks:
#   design MODULE CHAINS
#   chain INDEX SCAN_IN SCAN_OUT CLOCK LENGTH INVERSION
#   flop POSITION INVERSION INSTANCE
#   block POSITION INVERSION INSTANCE MODULE CHAIN LENGTH
# The flop and block records of a chain follow it in shift order from SCAN_IN to SCAN_OUT.
# POSITION counts flops from SCAN_IN, so flop 1 is the one whose SI the SCAN_IN port drives.
# A block record stands for LENGTH flops from POSITION on, those of chain CHAIN in the
# description of MODULE.
# INVERSION is 1 where the bit held in a flop, or seen at a block's scan input, is the
# complement of the bit driven on SCAN_IN. On a chain record it is that of SCAN_OUT.
"""
FIELDS = {"design": 3, "chain": 7, "flop": 4, "block": 7}


def chain_record(chain):
    return ("chain", str(chain.index), chain.scan_in, chain.scan_out, chain.clock, str(chain.length),
            str(chain.inversion))


def records_of(top, chains):
    records = [("design", top, str(len(chains)))]
    for chain in chains:
        records.append(chain_record(chain))
        records += chain.stops
    return records


def netlist_name(path):
    digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
    return f"{Path(path).name} (sha256 {digest[:16]})"


def describe(arguments):
    chains, _ = trace(arguments)
    sources = " with ".join(netlist_name(path) for path in arguments.netlist)
    lines = [f"# {arguments.top} scan chains, written by tests/scan/scan_chains.py from {sources}", FORMAT.rstrip()]
    lines += [" ".join(record) for record in records_of(arguments.top, chains)]
    Path(arguments.description).write_text("\n".join(lines) + "\n")
    print(f"{arguments.top}: {len(chains)} chains described in {arguments.description}")


def read_description(path):
    records = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = tuple(line.split("#", 1)[0].split())
        if not fields:
            continue
        if FIELDS.get(fields[0]) != len(fields):
            raise NetlistError(f"{path}: cannot read line {number}: {line.strip()}")
        records.append(fields)
    return records


def chains_of(records):
    """The records of a description grouped by chain, each chain's stops after it."""
    grouped = {}
    stops = None
    for record in records[1:]:
        if record[0] == "chain":
            stops = grouped.setdefault(record[1], [record])
        elif stops is None or record[0] == "design":
            raise NetlistError(f"description record out of place: {' '.join(record)}")
        else:
            stops.append(record)
    return grouped


def differences(top, chains, path):
    """Every way the description disagrees with the traced chains, at most a few a chain."""
    try:
        records = read_description(path)
        described = chains_of(records)
    except NetlistError as error:
        return list(error.args)
    design = ("design", top, str(len(chains)))
    if not records or records[0] != design:
        found = " ".join(records[0]) if records else "nothing"
        return [f"description starts with {found}, the netlist gives {' '.join(design)}"]
    problems = []
    for chain in chains:
        entries = described.pop(str(chain.index), None)
        if entries is None:
            problems.append(f"chain {chain.index} is not described")
            continue
        netlist = [chain_record(chain)] + chain.stops
        wrong = [(theirs, ours) for theirs, ours in zip(entries, netlist) if theirs != ours]
        for theirs, ours in wrong[:4]:
            problems.append(f"chain {chain.index}: description has '{' '.join(theirs)}', "
                            f"netlist has '{' '.join(ours)}'")
        if len(wrong) > 4:
            problems.append(f"chain {chain.index}: {len(wrong) - 4} more records differ")
        if len(entries) != len(netlist):
            problems.append(f"chain {chain.index}: description has {len(entries) - 1} flop and block records, "
                            f"netlist has {len(netlist) - 1}")
    problems += [f"description has chain {index}, which the netlist lacks" for index in described]
    return problems


# PLAN
# A chain of the module's own (one through no block) may be no longer than
# the longest chain of a block, so that the blocks set the shift cycles.
def too_long(chains, blocks):
    if not blocks:
        return []
    longest = max(chain.length for block in blocks.values() for chain in block)
    return [f"chain {chain.index} ({chain.clock}): {chain.length} flops, longer than the lanes' longest chain "
            f"({longest} flops)" for chain in chains if not chain.blocks() and chain.length > longest]


# The module's own chains of one clock share its flops within one flop.
def unbalanced(chains):
    problems = []
    for clock in sorted({chain.clock for chain in chains}):
        own = [chain for chain in chains if chain.clock == clock and not chain.blocks()]
        lengths = [chain.length for chain in own]
        if len(own) > 1 and max(lengths) - min(lengths) > 1:
            problems.append(f"{len(own)} {clock} chains of {min(lengths)} to {max(lengths)} flops, "
                            f"more than one flop apart")
    return problems


def passage(chain):
    through = ", ".join(f"{stop[3]} chain {stop[5]}" for stop in chain.blocks())
    return f" through {through}" if through else ""


def plan(arguments):
    chains, blocks = trace(arguments)
    for chain in chains:
        print(f"chain {chain.index:2d} ({chain.clock}): {chain.length} flops{passage(chain)}")
    for name, block in blocks.items():
        lengths = [chain.length for chain in block]
        print(f"{name}: {len(block)} chains of {min(lengths)} to {max(lengths)} flops")
    problems = [f"chain {chain.index} is clocked by {chain.clock}, not {expected_clock(chain.index, len(chains))}"
                for chain in chains if chain.clock != expected_clock(chain.index, len(chains))]
    problems += too_long(chains, blocks)
    problems += unbalanced(chains)
    problems += differences(arguments.top, chains, arguments.description)
    if problems:
        raise NetlistError(*problems)
    print(f"{arguments.top}: the description {arguments.description} agrees with the netlist")

    cycles = max(chain.length for chain in chains) + arguments.margin
    generator = random.Random(arguments.seed)
    rows = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as table:
        for chain in chains:
            table.write(f"{chain.index} {chain.length} {chain.inversion} {chain.clock}\n")
    with open(out / "pattern.txt", "w") as pattern:
        for row in rows:
            pattern.write("".join(str(bit) for bit in reversed(row)) + "\n")
    with open(out / "build.args", "w") as defines:
        defines.write(f"-DCHAINS={len(chains)}\n")
        if arguments.top == "dru_top":
            defines.write("-DTOP\n")
    with open(out / "run.args", "w") as plusargs:
        plusargs.write(f"+cycles={cycles} +pattern={out / 'pattern.txt'} +result={out / 'result.txt'}\n")
    lengths = [chain.length for chain in chains]
    print(f"{arguments.top}: {len(chains)} chains, {sum(lengths)} scan flops, "
          f"lengths {min(lengths)} to {max(lengths)}, {cycles} shift cycles")


# CHECK
def delay_of(sent, received, inverted, shortest):
    """Cycles after which received repeats sent over at least shortest bits, or None."""
    for delay in range(1, len(sent) - shortest + 2):
        if all(received[k] == sent[k - delay + 1] ^ inverted for k in range(delay - 1, len(sent))):
            return delay
    return None


def check(arguments):
    out = Path(arguments.out)
    chains = [line.split() for line in (out / "chains.txt").read_text().splitlines()]
    pattern = (out / "pattern.txt").read_text().split()
    result = (out / "result.txt").read_text().split()
    if len(result) != len(pattern) or any(len(row) != len(chains) for row in result):
        raise NetlistError(f"result has {len(result)} rows for {len(pattern)} pattern rows")

    failures = 0
    for chain, length, inverted, clock in chains:
        chain, length, inverted = int(chain), int(length), int(inverted)
        column = len(chains) - 1 - chain
        sent = [int(row[column]) for row in pattern]
        received = [int(row[column]) if row[column] in "01" else row[column] for row in result]
        window = range(length - 1, len(sent))
        wrong = [k for k in window if received[k] != sent[k - length + 1] ^ inverted]
        if not wrong:
            print(f"chain {chain:2d} ({clock}): {length} flops, shifts through in {length} cycles")
            continue
        failures += 1
        measured = None
        for polarity in (inverted, 1 - inverted):
            measured = measured or delay_of(sent, received, polarity, arguments.margin // 2)
        unknown = sum(1 for k in window if received[k] not in (0, 1))
        found = f"scan_out follows scan_in after {measured} cycles" if measured else "scan_out does not follow scan_in"
        print(f"chain {chain:2d} ({clock}): {length} flops, {len(wrong)} of {len(window)} bits wrong "
              f"({unknown} unknown), {found}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("describe", "plan", "check"))
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--description")
    parser.add_argument("--out")
    parser.add_argument("--margin", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    needed = {"describe": ["description"], "plan": ["description", "out"], "check": ["out"]}[arguments.step]
    for option in needed:
        if getattr(arguments, option) is None:
            parser.error(f"{arguments.step} needs --{option}")
    what = "scan chain description" if arguments.step == "describe" else "scan shift"
    try:
        if arguments.step == "describe":
            describe(arguments)
            return 0
        if arguments.step == "plan":
            plan(arguments)
            return 0
        failures = check(arguments)
    except NetlistError as error:
        for problem in error.args:
            print(problem)
        print(f"{what} FAIL ({arguments.top}): {len(error.args)} problems")
        return 1
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"{what} FAIL ({arguments.top}): {error!r}")
        return 1
    if failures:
        print(f"scan shift FAIL ({arguments.top}): {failures} chains wrong")
        return 1
    print(f"scan shift PASS ({arguments.top})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
