#!/usr/bin/env python3
import re
import sys

# The miter module is flat, with the two lanes under the instance names reference and mutant.
mode, source, result, module = sys.argv[1:5]
separate = set(sys.argv[5:])

register_types = re.compile(r"\$(dff|dffe|sdff|sdffe|sdffce|adff|adffe|aldff|aldffe|dffsr|dffsre|dlatch|adlatch|dlatchsr)$")
signal_pattern = re.compile(r"\\(\S+)( \[\d+(?::\d+)?\])?$")
register_output = "\\Q"

lines = open(source).read().split("\n")
start = lines.index(f"module \\{module}")
end = lines.index("end", start)


def fail(message):
    sys.exit(f"share_registers: {message}")


# CELLS
# A cell is kept as a block of lines with its attributes. Wires, connections and the rest stay loose.
blocks = []
loose = []
pending = []
for line in lines[start + 1:end]:
    words = line.split()
    if words[:1] == ["attribute"]:
        pending.append(line)
    elif len(words) == 3 and words[0] == "cell":
        blocks.append({"type": words[1], "name": words[2], "lines": pending + [line]})
        pending = []
    elif blocks and blocks[-1]["lines"][-1].split() != ["end"]:
        blocks[-1]["lines"].append(line)
    else:
        loose += pending + [line]
        pending = []

if any(line.split()[:1] in (["process"], ["memory"]) for line in loose):
    fail(f"{module} still has processes or memories")

registers = [block for block in blocks if register_types.match(block["type"])]


def port(block, name):
    for line in block["lines"]:
        words = line.split(None, 2)
        if words[:2] == ["connect", name]:
            return words[2]
    return None


def attribute(block, name):
    for line in block["lines"]:
        words = line.split(None, 2)
        if words[:2] == ["attribute", name]:
            return words[2].strip('"')
    return None


def inputs(block):
    return [line.strip() for line in block["lines"]
            if line.split()[:1] in (["parameter"], ["connect"]) and line.split()[:2] != ["connect", register_output]]


def write(body):
    lines[start + 1:end] = body
    open(result, "w").write("\n".join(lines))


# REDIRECT
# The mutant lane reads every register outside the separate list from the reference lane. Its own
# flop stays on a wire of its own, assumed equal to the reference register at power-up and asserted
# equal at every step, so the reduced model has exactly the traces of the two lanes.
if mode == "redirect":
    widths = {}
    for line in loose:
        words = line.split()
        if words[:1] == ["wire"]:
            widths[words[-1][1:]] = int(words[words.index("width") + 1]) if "width" in words else 1
    reference_cells = {port(block, register_output): block["name"] for block in registers}

    declared = []
    added = []
    found = set()
    for block in registers:
        signal = port(block, register_output)
        match = signal_pattern.match(signal)
        if not match:
            if "\\mutant." in signal:
                fail(f"cannot split the register output {signal}")
            continue
        name, selection = match.group(1), match.group(2) or ""
        if not name.startswith("mutant."):
            continue
        path = name[len("mutant."):]
        if path in separate:
            found.add(path)
            continue

        reference = f"\\reference.{path}{selection}"
        if reference not in reference_cells or widths.get("reference." + path) != widths[name]:
            fail(f"{name}{selection} has no register of the same width in the reference lane")
        bounds = [int(bound) for bound in selection.strip(" []").split(":")] if selection else [widths[name] - 1, 0]
        width = abs(bounds[0] - bounds[-1]) + 1
        index = len(declared) // 2
        own = f"\\{name}{selection.strip()}.own"
        equal = f"\\{name}{selection.strip()}.equal"

        block["lines"] = [f"  attribute \\share_reference \"{reference_cells[reference]}\""] + [
            line.replace(signal, own) if line.split()[:2] == ["connect", register_output] else line for line in block["lines"]]
        declared += [f"  wire width {width} {own}", f"  wire {equal}"]
        added += [
            f"  connect \\{name}{selection} {reference}",
            f"  cell $eq $share_equal_{index}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            f"    parameter \\A_WIDTH {width}",
            f"    parameter \\B_WIDTH {width}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {own}",
            f"    connect \\B {reference}",
            f"    connect \\Y {equal}",
            "  end",
            f"  cell $assert $share_assert_{index}",
            f"    connect \\A {equal}",
            "    connect \\EN 1'1",
            "  end",
            f"  cell $assume $share_assume_{index}",
            f"    connect \\A {equal}",
            "    connect \\EN \\startup",
            "  end",
        ]

    missing = separate - found
    if missing:
        fail(f"no register {' '.join(sorted(missing))} in the mutant lane")
    if not declared:
        fail("no register of the mutant lane found")
    wires = [line for line in loose if line.split()[:1] in (["wire"], ["attribute"])]
    rest = [line for line in loose if line.split()[:1] not in (["wire"], ["attribute"])]
    write(declared + wires + [line for block in blocks for line in block["lines"]] + rest + added)
    print(f"share_registers: {len(declared) // 2} mutant flops read from the reference lane, "
          f"{len(found)} registers kept separate")

# FOLD
# Once the shared logic is merged, a mutant flop whose type, parameters and inputs are those of its
# reference flop holds the same value at every step, since both power up equal. Its wire is joined to
# the reference flop's output, which makes its assertion true by construction. The rest go to the solver.
elif mode == "fold":
    by_name = {block["name"]: block for block in registers}
    joined = []
    kept = []
    for block in registers:
        reference = attribute(block, "\\share_reference")
        if reference is None:
            continue
        if reference not in by_name:
            fail(f"the reference flop {reference} of {block['name']} is gone")
        target = by_name[reference]
        if block["type"] == target["type"] and inputs(block) == inputs(target):
            joined.append(f"  connect {port(block, register_output)} {port(target, register_output)}")
            block["lines"] = []
        else:
            kept.append(block["name"])

    if not joined:
        fail("no mutant flop matches its reference flop")
    write(loose + [line for block in blocks for line in block["lines"]] + joined)
    print(f"share_registers: {len(joined)} mutant flops equal their reference flops by construction, "
          f"{len(kept)} left to the solver: {' '.join(sorted(kept))}")

else:
    fail(f"unknown mode {mode}")
