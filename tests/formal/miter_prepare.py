import json
import re
import sys


def fail(message):
    print(f"miter_prepare: {message}", file=sys.stderr)
    sys.exit(1)


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        fail(f"{where}: expected exactly one '{old.strip()}', found {count}")
    return text.replace(old, new)


# MUTANT COPY
def mutant(source, target, old_line, new_line):
    with open(source) as handle:
        text = handle.read()
    lines = text.split("\n")
    hits = [i for i, line in enumerate(lines) if line == old_line]
    if len(hits) != 1:
        fail(f"{source}: expected the line '{old_line}' exactly once, found {len(hits)}")
    lines[hits[0]] = new_line
    text = "\n".join(lines)
    text = replace_once(text, "module fvc_slice #(", "module fvc_slice_mutant #(", source)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"mutant: {source}:{hits[0] + 1} '{old_line.strip()}' -> '{new_line.strip()}'")


# CLOCK GATES AND FLOP PAIRS
# Each ICG cell is removed and the flops on its gated clock get the ungated clock with the
# enable ENA | SE, which is what the latch passes on at the rising edge when ENA and SE settle
# within the cycle. Every flop of the mutant copy is then compared with its twin in the
# original, and the result drives the miter's flops_equal.
def netlist(source, target, top, first, second, zeroed=None):
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"][top]
    cells = module["cells"]
    used = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    used += [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)]
    next_bit = 1 + max(used)

    def new_bits(width):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + width))
        next_bit += width
        return bits

    def add_cell(name, kind, parameters, connections, directions):
        if name in cells:
            fail(f"cell {name} exists")
        cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                       "port_directions": directions, "connections": connections}

    def binary(value, width=32):
        return format(value, f"0{width}b")

    flop_types = {"$dff", "$dffe"}
    others = sorted({cell["type"] for cell in cells.values()
                     if re.search(r"dff|latch|\$ff|\$aldff|\$sr", cell["type"]) and cell["type"] not in flop_types})
    if others:
        fail(f"unexpected storage cells {others}")

    for name, cell in cells.items():
        if cell["type"] == "$mem_v2" and "1" in cell["parameters"].get("RD_CLK_ENABLE", "0"):
            fail(f"memory {name} still has a clocked read port")
        if cell["type"] in ("$memrd", "$memrd_v2", "$memwr", "$memwr_v2"):
            fail(f"memory port {name} is not collected")

    gates = [name for name, cell in cells.items() if cell["type"] == "ICGx1_ASAP7_75t_R"]
    if not gates:
        fail("no clock gate found")
    moved = 0
    for index, name in enumerate(gates):
        gate = cells.pop(name)
        ports = gate["connections"]
        gated = ports["GCLK"][0]
        enable = new_bits(1)
        add_cell(f"$formal$gate_enable${index}", "$or",
                 {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1), "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                 {"A": ports["ENA"], "B": ports["SE"], "Y": enable}, {"A": "input", "B": "input", "Y": "output"})
        loads = 0
        for cell_name, cell in list(cells.items()):
            for port, bits in list(cell["connections"].items()):
                if gated not in bits:
                    continue
                if cell["type"] not in flop_types or port != "CLK":
                    fail(f"gated clock of {name} reaches {cell_name} port {port}")
                if cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
                    fail(f"{cell_name} is on the falling edge of {name}")
                cell["connections"]["CLK"] = ports["CLK"]
                if cell["type"] == "$dff":
                    cell["type"] = "$dffe"
                    cell["parameters"]["EN_POLARITY"] = binary(1, 1)
                    cell["connections"]["EN"] = enable
                    cell["port_directions"]["EN"] = "input"
                else:
                    both = new_bits(1)
                    polarity = cell["parameters"]["EN_POLARITY"].lstrip("0") == "1"
                    add_cell(f"$formal$gate_and${index}_{loads}", "$and" if polarity else "$andnot",
                             {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1), "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                             {"A": enable, "B": cell["connections"]["EN"], "Y": both} if polarity else {"A": enable, "B": cell["connections"]["EN"], "Y": both},
                             {"A": "input", "B": "input", "Y": "output"})
                    cell["connections"]["EN"] = both
                    cell["parameters"]["EN_POLARITY"] = binary(1, 1)
                loads += 1
        if loads == 0:
            fail(f"clock gate {name} drives no flop")
        moved += loads
    print(f"clock gates: {len(gates)} removed, {moved} flops moved to the core clock with an enable")

    # Pair the flop outputs of the two copies by name, bit by bit.
    flop_bit = {}
    for cell_name, cell in cells.items():
        if cell["type"] in flop_types:
            for bit in cell["connections"]["Q"]:
                if isinstance(bit, int):
                    flop_bit[bit] = cell_name
    owner = {}
    for net_name, net in module["netnames"].items():
        for bit in net["bits"]:
            if bit in flop_bit:
                for copy in (first, second):
                    if net_name.startswith(copy + "."):
                        owner.setdefault(bit, set()).add(copy)
    pairs = {}
    for net_name, net in module["netnames"].items():
        if not net_name.startswith(second + "."):
            continue
        twin = module["netnames"].get(first + net_name[len(second):])
        for offset, bit in enumerate(net["bits"]):
            if bit not in flop_bit:
                continue
            if twin is None or len(twin["bits"]) != len(net["bits"]) or twin["bits"][offset] not in flop_bit:
                fail(f"flop bit {net_name}[{offset}] has no twin in {first}")
            if pairs.setdefault(bit, twin["bits"][offset]) != twin["bits"][offset]:
                fail(f"flop bit {net_name}[{offset}] has two twins")
    named = {bit for net in module["netnames"].values() if not net.get("hide_name") for bit in net["bits"]}
    if any(bit not in named for bit in flop_bit):
        fail("a flop has no name, so it cannot be paired")
    if any(len(copies) != 1 for copies in owner.values()):
        fail("a flop bit belongs to both copies")
    unpaired = [bit for bit, copies in owner.items() if bit not in pairs and bit not in pairs.values()]
    if unpaired:
        names = sorted({flop_bit[bit] for bit in unpaired})[:10]
        fail(f"{len(unpaired)} flop bits of the two copies are not paired, for example {names}")
    if len(set(pairs.values())) != len(pairs) or any(owner.get(bit) != {second} for bit in pairs) \
            or any(owner.get(bit) != {first} for bit in pairs.values()):
        fail("the flop pairing is not one to one between the copies")
    second_bits = sorted(pairs)
    first_paired = [pairs[bit] for bit in second_bits]
    width = len(second_bits)
    equal = module["ports"].pop("flops_equal", None)
    if equal is None or equal["direction"] != "input" or len(equal["bits"]) != 1 or not isinstance(equal["bits"][0], int):
        fail("the miter has no one-bit input port flops_equal")
    add_cell("$formal$flops_equal", "$eq",
             {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(width), "B_WIDTH": binary(width), "Y_WIDTH": binary(1)},
             {"A": first_paired, "B": second_bits, "Y": equal["bits"]}, {"A": "input", "B": "input", "Y": "output"})
    print(f"flops_equal: {width} flop bits of {second} compared with {first}")
    with open(target, "w") as handle:
        json.dump(design, handle)

    # A counterexample search needs memories that start equal in every row. All zero is one
    # such start, so a trace found from it is a real one.
    if zeroed:
        memories = [cell for cell in cells.values() if cell["type"] == "$mem_v2"]
        for cell in memories:
            size = int(cell["parameters"]["SIZE"], 2) * int(cell["parameters"]["WIDTH"], 2)
            cell["parameters"]["INIT"] = "0" * size
        with open(zeroed, "w") as handle:
            json.dump(design, handle)
        print(f"zero start: {len(memories)} memories")


# PROOF BY GROUP
# The induction step is split by assertion group. Every assertion outside the group is
# registered and assumed one cycle later, so the step still starts from a state in which all
# of them hold, and only the group is checked after it.
def split(source, target, top, groups):
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"][top]
    cells = module["cells"]
    prefixes = tuple(groups.split(","))
    clock = module["ports"]["clk"]["bits"]
    used = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    used += [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)]
    next_bit = 1 + max(used)
    kept = []
    for name, cell in list(cells.items()):
        if cell["type"] != "$check" or cell["parameters"]["FLAVOR"] != "assert":
            continue
        if name.startswith(prefixes):
            kept.append(name)
            continue
        holds = cell["connections"]["A"]
        if cell["connections"]["EN"] != ["1"]:
            unused, holds = [next_bit], [next_bit + 1]
            next_bit += 2
            logic = {"A_SIGNED": format(0, "032b"), "B_SIGNED": format(0, "032b"), "A_WIDTH": format(1, "032b"),
                     "B_WIDTH": format(1, "032b"), "Y_WIDTH": format(1, "032b")}
            cells[f"$formal$unused${name}"] = {"hide_name": 1, "type": "$not", "attributes": {},
                                               "parameters": {key: logic[key] for key in ("A_SIGNED", "A_WIDTH", "Y_WIDTH")},
                                               "port_directions": {"A": "input", "Y": "output"},
                                               "connections": {"A": cell["connections"]["EN"], "Y": unused}}
            cells[f"$formal$holds${name}"] = {"hide_name": 1, "type": "$or", "attributes": {}, "parameters": logic,
                                              "port_directions": {"A": "input", "B": "input", "Y": "output"},
                                              "connections": {"A": cell["connections"]["A"], "B": unused, "Y": holds}}
            cell["connections"]["EN"] = ["1"]
        held = next_bit
        next_bit += 1
        cells[f"$formal$held${name}"] = {"hide_name": 1, "type": "$dff", "attributes": {},
                                         "parameters": {"CLK_POLARITY": "1", "WIDTH": format(1, "032b")},
                                         "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
                                         "connections": {"CLK": clock, "D": holds, "Q": [held]}}
        cell["parameters"]["FLAVOR"] = "assume"
        cell["connections"]["A"] = [held]
    if not kept:
        fail(f"no assertion in the group {groups}")
    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"group {groups}: {len(kept)} assertions checked")


# Every assertion must be checked in exactly one group, or the split proves less than the whole.
def cover(source, top, *groups):
    with open(source) as handle:
        cells = json.load(handle)["modules"][top]["cells"]
    names = [name for name, cell in cells.items() if cell["type"] == "$check" and cell["parameters"]["FLAVOR"] == "assert"]
    for name in names:
        owners = [group for group in groups if name.startswith(tuple(group.split(",")))]
        if len(owners) != 1:
            fail(f"assertion {name} is in {len(owners)} groups")
    print(f"groups: {len(names)} assertions in {len(groups)} groups")


if __name__ == "__main__":
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "mutant" and len(sys.argv) == 6:
        mutant(*sys.argv[2:])
    elif command == "cover" and len(sys.argv) > 4:
        cover(*sys.argv[2:])
    elif command == "split" and len(sys.argv) == 6:
        split(*sys.argv[2:])
    elif command == "netlist" and len(sys.argv) in (7, 8):
        netlist(*sys.argv[2:])
    else:
        fail("usage: mutant SOURCE TARGET OLD NEW | netlist IN OUT TOP FIRST SECOND [ZEROED]")
