#!/usr/bin/env python3
"""Functional patch of the routed top for the zip rule.

We simulate the routed base netlist and the synthesized netlist of the
patched RTL on the same random register states, ports and macro outputs.
Nets of the patched netlist whose value depends on the new registers are
rebuilt in the base from nets that the base already has, and each base net
that such a net replaces (its value with the new registers at 0) hands its
loads to the rebuilt one. The result is checked on fresh patterns, and the
edits are written as a Tcl script of OpenROAD database commands.

    eco_patch.py BASE.v PATCHED.v OUT_DIR
"""

import argparse
import glob
import json
import os
import random
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (FLOP_PREFIXES, Netlist, Simulator, database_name, free_keys, read_lef_directions,
                         read_liberty_functions)

LISTS = 3
POSITIONS = 4
WIDTH = 4096
MIN_ONES = 24

# Cells of the patch, in the fast Vt of the length unit's own logic
CELLS = {"xnor": "XNOR2x1_ASAP7_75t_SL", "and2": "AND2x2_ASAP7_75t_SL", "and5": "AND5x1_ASAP7_75t_SL",
         "or2": "OR2x2_ASAP7_75t_SL", "or3": "OR3x1_ASAP7_75t_SL", "or4": "OR4x1_ASAP7_75t_SL",
         "ao21": "AO21x1_ASAP7_75t_SL", "ao211": "AO211x2_ASAP7_75t_SL", "ao31": "AO31x2_ASAP7_75t_SL",
         "inv": "INVx1_ASAP7_75t_SL", "nor2": "NOR2x1_ASAP7_75t_SL", "ao222": "AO222x2_ASAP7_75t_SL",
         "and3": "AND3x1_ASAP7_75t_SL", "or5": "OR5x1_ASAP7_75t_SL", "nand2": "NAND2x1_ASAP7_75t_SL",
         "oa22": "OA22x2_ASAP7_75t_SL", "and3_strong": "AND3x2_ASAP7_75t_SL", "xor": "XOR2x1_ASAP7_75t_SL"}
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"


def register_index(name, vector):
    """Bit index of a register instance of the given vector, or None."""
    prefix = vector + "["
    name = name.lstrip("\\")
    if not name.startswith(prefix):
        return None
    return int(name[len(prefix):name.index("]", len(prefix))])


def patterns(keys, width, seed):
    """Free values, with offsets that give short lists and empty ones."""
    generator = random.Random(seed)
    mask = (1 << width) - 1
    values = {}
    for key in sorted(keys):
        values[key] = generator.getrandbits(width)

    # Control registers lean to 0 or 1 in a quarter of the patterns each
    lean_ones = generator.getrandbits(width) & generator.getrandbits(width)
    lean_zeros = generator.getrandbits(width) & ~lean_ones & mask
    for key in sorted(keys):
        kind, name = key
        if kind != "reg":
            continue
        biased_up = generator.getrandbits(width) | generator.getrandbits(width)
        biased_down = generator.getrandbits(width) & generator.getrandbits(width)
        value = values[key]
        value = (value & ~(lean_ones | lean_zeros)) | (biased_up & lean_ones) | (biased_down & lean_zeros)
        values[key] = value & mask

    # Offsets: a list's heads count up from its previous offset in steps
    # that are mostly short, sometimes 0, long or backwards
    heads = {}
    previous = {}
    bases = {}
    for key in keys:
        kind, name = key
        if kind != "reg":
            continue
        for vector, table in (("u_front.u_offset_in.stage_head", heads),
                              ("u_front.u_length.previous", previous),
                              ("u_front.u_offset_in.base", bases)):
            index = register_index(name, vector)
            if index is not None:
                table[index] = key
    words = defaultdict(int)
    for pattern in range(width):
        if pattern % 8 == 0:
            continue
        for list_index in range(LISTS):
            start = generator.choice([0, generator.getrandbits(8), generator.getrandbits(32)])
            base = (start - generator.choice([0, generator.getrandbits(6), generator.getrandbits(20)])) % (1 << 32)
            offset = start
            for bit in range(32):
                if (start >> bit) & 1:
                    words[("previous", list_index, bit)] |= 1 << pattern
                if (base >> bit) & 1:
                    words[("base", list_index, bit)] |= 1 << pattern
            for position in range(POSITIONS):
                step = generator.choice([0, 0, 1, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10,
                                         generator.randint(11, 40), generator.randint(28, 34),
                                         generator.getrandbits(12), -generator.randint(1, 5)])
                offset = (offset + step) % (1 << 32)
                for bit in range(32):
                    if (offset >> bit) & 1:
                        words[("head", list_index, position, bit)] |= 1 << pattern
    structured = mask ^ int("".join("1" if pattern % 8 == 0 else "0" for pattern in reversed(range(width))), 2)
    for index, key in heads.items():
        list_index, position, bit = index // 128, (index // 32) % 4, index % 32
        values[key] = (values[key] & ~structured) | words[("head", list_index, position, bit)]
    for index, key in previous.items():
        values[key] = (values[key] & ~structured) | words[("previous", index // 32, index % 32)]
    for index, key in bases.items():
        values[key] = (values[key] & ~structured) | words[("base", index // 32, index % 32)]
    return values


def popcount(value):
    return bin(value).count("1")


def length_signals(values, keys, width):
    """Values of the length unit's signals that the patch works on, from the
    register values of every pattern, as the base RTL computes them."""
    vectors = defaultdict(dict)
    for key in keys:
        kind, name = key
        if kind != "reg":
            continue
        for vector in ("u_front.u_offset_in.stage_head", "u_front.u_length.previous", "u_front.u_regfile.job_lists",
                       "u_front.u_length.done", "u_front.u_length.half_count", "u_front.u_regfile.job_parents"):
            index = register_index(name, vector)
            if index is not None:
                vectors[vector][index] = values[key]
    def word(vector, low, count, pattern):
        bits = vectors[vector]
        return sum(((bits[low + bit] >> pattern) & 1) << bit for bit in range(count) if low + bit in bits)
    signals = defaultdict(int)
    for pattern in range(width):
        flag = 1 << pattern
        def put(name, value):
            if value:
                signals[name] |= flag
        heads = [[word("u_front.u_offset_in.stage_head", list_index * 128 + position * 32, 32, pattern)
                  for position in range(POSITIONS)] for list_index in range(LISTS)]
        previous = [word("u_front.u_length.previous", list_index * 32, 32, pattern) for list_index in range(LISTS)]
        lists = word("u_front.u_regfile.job_lists", 0, 2, pattern)
        done = word("u_front.u_length.done", 0, 4, pattern)
        half = word("u_front.u_length.half_count", 0, 14, pattern)
        parents = word("u_front.u_regfile.job_parents", 0, 16, pattern)
        configured = [True, lists != 1, lists == 3]
        put("configured1", configured[1])
        put("configured2", configured[2])
        last_position = parents & 3 if half == parents >> 2 else 3
        maybe_long = []
        lengths = []
        for position in range(POSITIONS):
            has_parent = position <= last_position and (half != 0 or position != 0)
            open_parent = has_parent and not (done >> position) & 1
            put(f"open{position}", open_parent)
            length = []
            clamped = []
            maybe = False
            for list_index in range(LISTS):
                lower = previous[list_index] if position == 0 else heads[list_index][position - 1]
                head = heads[list_index][position]
                length.append((head - lower) % (1 << 32))
                for bit in range(5):
                    put(f"length{position}_{list_index}_{bit}", (length[-1] >> bit) & 1)
                put(f"long_length{position}_{list_index}", length[-1] > 31)
                put(f"same{position}_{list_index}", head == lower)
                put(f"high_differs{position}_{list_index}", (head >> 5) != (lower >> 5))
                put(f"low_wraps{position}_{list_index}", head & 31 == 31 and lower & 31 == 0)
                put(f"empty{position}_{list_index}", configured[list_index] and head == lower)
                put(f"long_taking{position}_{list_index}", configured[list_index] and length[-1] > 31)
                taking = length[-1] if configured[list_index] else 0
                clamped.append(31 if taking > 31 else taking)
                term = configured[list_index] and ((head >> 5) != (lower >> 5)
                                                   or (head & 31 == 31 and lower & 31 == 0))
                put(f"list_long{position}_{list_index}", term)
                maybe = maybe or term
                for t in range(1, 10):
                    put(f"list_reach{position}_{list_index}_{t}", configured[list_index] and length[-1] >= t)
                put(f"list_full{position}_{list_index}", configured[list_index] and length[-1] >= 31)
                put(f"list_rows{position}_{list_index}", configured[list_index] and head != lower)
            lengths.append(length)
            maybe_long.append(maybe and open_parent)
            put(f"long_maybe{position}", maybe and open_parent)
            above = [clamped[1] > clamped[0], clamped[2] > clamped[0], clamped[2] > clamped[1]]
            for index in range(3):
                put(f"short_above{position}_{index}", above[index])
            for list_index in range(LISTS):
                for bit in range(5):
                    put(f"clamped{position}_{list_index}_{bit}", (clamped[list_index] >> bit) & 1)
            count = clamped[2] if above[1] and above[2] else clamped[1] if above[0] else clamped[0]
            for bit in range(5):
                put(f"short_count{position}_{bit}", (count >> bit) & 1)
            for t in range(1, 10):
                put(f"code{position}_{t}", count >= t)
            put(f"candidate{position}", open_parent and count != 0)
            put(f"long{position}", open_parent and count == 31)
        first = next((position for position in range(POSITIONS) if maybe_long[position]), None)
        taking = [lengths[first][list_index] if first is not None and configured[list_index] else 0
                  for list_index in range(LISTS)]
        above = [taking[1] > taking[0], taking[2] > taking[0], taking[2] > taking[1]]
        for index in range(3):
            put(f"above{index}", above[index])
    return signals


class Edited:
    """The base netlist with a patch applied, as the simulator reads it."""

    def __init__(self, base, patch):
        self.inputs = base.inputs
        self.outputs = base.outputs
        self.assigns = base.assigns
        self.instances = {name: (master, {pin: list(bits) for pin, bits in pins.items()})
                          for name, (master, pins) in base.instances.items()}
        for name, master, pins in patch.cells:
            self.instances[name] = (master, {pin: [net] for pin, net in pins.items()})
        for old, new, loads in patch.moves:
            for instance, bit_pin in loads:
                master, pins = self.instances[instance]
                if "[" in bit_pin and bit_pin.split("[")[0] in pins and len(pins[bit_pin.split("[")[0]]) > 1:
                    pin, index = bit_pin[:-1].split("[")
                    assert pins[pin][int(index)] == old
                    pins[pin][int(index)] = new
                else:
                    assert pins[bit_pin] == [old], (instance, bit_pin, pins[bit_pin], old)
                    pins[bit_pin] = [new]


def apply(patch, base, functions, cell_directions, macro_directions, held, values):
    edited = Edited(base, patch)
    simulator = Simulator(edited, functions, cell_directions, macro_directions, held)
    return simulator, simulator.run(values, WIDTH)


def sweep(base, simulator, original_cells):
    """Original cells whose outputs no longer reach anything."""
    dead = set()
    changed = True
    while changed:
        changed = False
        for index in reversed(simulator.order):
            instance, master, inputs, outputs = simulator.gates[index]
            if instance in dead or instance not in original_cells:
                continue
            endpoints = set(simulator.endpoints.values())
            alive = False
            for pin, net, code in outputs:
                if net in endpoints:
                    alive = True
                for load, load_pin in simulator.sinks.get(net, []):
                    if load not in dead:
                        alive = True
            if not alive:
                dead.add(instance)
                changed = True
    return sorted(dead)


def plain_name(name):
    """A register's name without Verilog escapes."""
    return name.lstrip("\\").replace("\\", "").strip()


def read_chains(path):
    """{flop: chain} and {chain: flops} from a stitched chain listing."""
    chain_of, length = {}, {}
    chain = None
    with open(path) as listing:
        for line in listing:
            heading = re.match(r"chain (\d+) length (\d+)", line)
            if heading:
                chain = int(heading.group(1))
                length[chain] = int(heading.group(2))
            elif line.strip() and chain is not None:
                chain_of[plain_name(line)] = chain
    counted = {chain: sum(1 for value in chain_of.values() if value == chain) for chain in length}
    if counted != length:
        raise SystemExit(f"{path}: chain lengths do not match the flops listed: {counted} against {length}")
    return chain_of, length


def tcl_name(name):
    return "{" + database_name(name) + "}"


def write_tcl(path, patch, dead):
    """The patch as OpenROAD database edits on the routed top."""
    with open(path, "w") as out:
        out.write("# Generated by scripts/eco_patch.py: the zip rule on the routed top\n")
        out.write("set eco_block [ord::get_db_block]\n")
        out.write("set eco_cells {}\n")
        for net in patch.nets:
            out.write(f"odb::dbNet_create $eco_block {tcl_name(net)}\n")
        for name, master, pins in patch.cells:
            out.write(f"set eco_inst [odb::dbInst_create $eco_block [[ord::get_db] findMaster {master}] {tcl_name(name)}]\n")
            out.write("lappend eco_cells $eco_inst\n")
            for pin, net in sorted(pins.items()):
                if isinstance(net, tuple):
                    raise SystemExit(f"constant on {name}/{pin}")
                out.write(f"[$eco_inst findITerm {pin}] connect [$eco_block findNet {tcl_name(net)}]\n")
        for old, new, loads in patch.moves:
            for instance, pin in loads:
                out.write(f"set eco_iterm [[$eco_block findInst {tcl_name(instance)}] findITerm {tcl_name(pin)}]\n")
                out.write("$eco_iterm disconnect\n")
                out.write(f"$eco_iterm connect [$eco_block findNet {tcl_name(new)}]\n")
        out.write("set eco_touched {}\n")
        for net in patch.nets:
            out.write(f"lappend eco_touched {tcl_name(net)}\n")
        for old, new, loads in patch.moves:
            out.write(f"lappend eco_touched {tcl_name(old)}\n")
        out.write("set eco_removed {}\n")
        for name in dead:
            out.write(f"lappend eco_removed [$eco_block findInst {tcl_name(name)}]\n")


class Patch:
    """Edits to the base netlist, kept as new cells, new nets and moved loads."""

    def __init__(self, base, simulator):
        self.base = base
        self.simulator = simulator
        self.cells = []          # (name, master, {pin: net})
        self.nets = []
        self.moves = []          # (old net, new net, [(instance, pin)])
        self.count = 0

    def new_net(self):
        self.count += 1
        name = f"eco_zip_net_{self.count}"
        self.nets.append(name)
        return name

    def new_cell(self, master, pins, name=None):
        if name is None:
            self.count += 1
            name = f"eco_zip_{self.count}"
        self.cells.append((name, master, pins))
        return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("out")
    parser.add_argument("--libraries", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/lib/NLDM"))
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--new-register", action="append", default=[],
                        help="registers that only the patched netlist has")
    parser.add_argument("--ignore-endpoint", action="append", default=[])
    parser.add_argument("--neighbour", default="u_front.u_regfile.",
                        help="registers, one of which gives each new register its clock leaf and scan chain place")
    parser.add_argument("--chains", required=True,
                        help="the base's stitched chains: 'chain N length L ...' lines, each followed by its flops")
    parser.add_argument("--max-chain", type=int, default=400, help="flops a chain may hold")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    libraries = [path for path in glob.glob(os.path.join(arguments.libraries, "asap7sc7p5t_*_SS_nldm_*.lib*"))
                 if any(kind in path for kind in ("_AO_", "_OA_", "_SIMPLE_", "_INVBUF_", "_SEQ_"))
                 and "SRAM" not in path]
    functions, cell_directions = read_liberty_functions(sorted(libraries))
    macro_directions = read_lef_directions(arguments.lef)
    held = {"scan_en": 0}

    base = Netlist(arguments.base)
    patched = Netlist(arguments.patched)
    base_simulator = Simulator(base, functions, cell_directions, macro_directions, held)
    patched_simulator = Simulator(patched, functions, cell_directions, macro_directions, held)
    new_registers = [name for name in patched_simulator.registers if name not in base_simulator.registers]
    print(f"base {len(base.instances)} instances, patched {len(patched.instances)}; "
          f"registers only in the patched netlist: {new_registers}")

    keys = free_keys([base_simulator, patched_simulator])
    values = patterns(keys, WIDTH, 1)
    zero = dict(values)
    for name in new_registers:
        zero[("reg", name)] = 0
    base_values = base_simulator.run(values, WIDTH)
    patched_values = patched_simulator.run(values, WIDTH)
    patched_zero = patched_simulator.run(zero, WIDTH)
    mask = (1 << WIDTH) - 1

    def ignored(key):
        return any(key.startswith(prefix) for prefix in arguments.ignore_endpoint)

    # A register that synthesis of the patched RTL keeps but whose value no
    # endpoint reads, such as a bit that the base dropped as unused, is not
    # added
    left_out = []
    for name in list(new_registers):
        flipped = dict(values)
        flipped[("reg", name)] ^= mask
        flipped_values = patched_simulator.run(flipped, WIDTH)
        if all(flipped_values.get(net) == patched_values.get(net) for key, net in patched_simulator.endpoints.items()
               if not ignored(key) and not key.startswith(f"reg:{name}/")):
            print(f"{name} reaches no endpoint and is left out")
            new_registers.remove(name)
            left_out.append(name)

    # The base must equal the patched netlist with the new registers at 0
    for key, net in patched_simulator.endpoints.items():
        if ignored(key) or key not in base_simulator.endpoints:
            continue
        if base_values.get(base_simulator.endpoints[key]) != patched_zero.get(net):
            raise SystemExit(f"the base differs from the patched netlist with the new registers at 0 at {key}")
    changed = [key for key, net in patched_simulator.endpoints.items()
               if not ignored(key) and key in base_simulator.endpoints
               and base_values.get(base_simulator.endpoints[key]) != patched_values.get(net)]
    print(f"endpoints that the rule changes: {len(changed)}")

    def mismatched(simulator, simulated, reference=None):
        reference = patched_values if reference is None else reference
        return [key for key, net in patched_simulator.endpoints.items()
                if not ignored(key) and key in simulator.endpoints
                and simulated.get(simulator.endpoints[key]) != reference.get(net)]

    usable = lambda value: MIN_ONES <= popcount(value) <= WIDTH - MIN_ONES
    canonical = lambda value: value ^ mask if value & 1 else value

    def index_values(simulated, allowed=None):
        table = {}
        for net, value in simulated.items():
            if isinstance(net, tuple) or not usable(value):
                continue
            if allowed is not None and not allowed(net):
                continue
            table.setdefault(canonical(value), (net, bool(value & 1)))
        return table

    def lookup(table, value):
        found = table.get(canonical(value))
        if not found:
            return None
        net, odd = found
        return net, odd != bool(value & 1)

    patch = Patch(base, base_simulator)
    original_cells = set(base.instances)

    # Base nets that original cells, registers, ports or macros drive
    def original(net):
        driver = base_simulator.drivers.get(net)
        return net in base_simulator.sources or (driver is not None and driver[0] in original_cells)
    table = index_values(base_values, original)

    signals = length_signals(values, keys, WIDTH)

    # A base net stands for a signal only if it also carries it on a draw
    # of its own, so that a net which merely agrees on the first draw is
    # never taken
    confirm_values = patterns(keys, WIDTH, 3)
    confirm_base = base_simulator.run(confirm_values, WIDTH)
    confirm_signals = length_signals(confirm_values, keys, WIDTH)

    def confirmed(net, name):
        inverted = bool(base_values[net] & 1) != bool(signals[name] & 1)
        return confirm_base.get(net) == (confirm_signals[name] ^ (mask if inverted else 0))

    # Synthesis may give a kept signal's loads a copy of its logic, so every
    # base net with the signal's value hands its loads on
    wanted = {canonical(value) for value in signals.values()}
    duplicates = defaultdict(list)
    for net, value in base_values.items():
        if not isinstance(net, tuple) and original(net) and canonical(value) in wanted and usable(value):
            duplicates[canonical(value)].append(net)
    # The first net found with a signal's value may agree with it on the
    # first draw alone while another net carries it on both
    def confirmed_net(name):
        found = lookup(table, signals[name])
        if found and confirmed(found[0], name):
            return found
        for net in duplicates.get(canonical(signals[name]), []):
            if confirmed(net, name):
                return net, bool(base_values[net] & 1) != bool(signals[name] & 1)
        if found:
            print(f"{found[0]} carries {name} on the first draw only")
        return None

    with open(os.path.join(arguments.out, "signals.txt"), "w") as listing:
        for name in sorted(signals):
            found = lookup(table, signals[name])
            listing.write(f"{name} {found[0] + (' inverted' if found[1] else '') if found else '-'}\n")

    def cell(master, **pins):
        output = patch.new_net()
        pins = {pin: net for pin, net in pins.items()}
        pins["Y"] = output
        patch.new_cell(master, pins)
        return output

    inverted_nets = {}

    def kept_name(name):
        """The patched netlist's kept net of a signal that the rule leaves
        as it is."""
        match = re.fullmatch(r"list_long(\d)_(\d)", name)
        if match:
            return f"\\u_front.u_length.list_long[{3 * int(match.group(1)) + int(match.group(2))}]"
        return None

    def kept_base_nets(name):
        """The names that the base's kept nets of a signal can have. A term
        of length 1 or more and the list's own emptiness test are one net,
        under either name."""
        match = re.fullmatch(r"(list_reach|list_full|list_rows|list_long)(\d)_(\d)(?:_(\d))?", name)
        if not match:
            return []
        kind, position, index = match.group(1), int(match.group(2)), int(match.group(3))
        if kind == "list_reach":
            t = int(match.group(4))
            names = [f"list_reach[{27 * position + 9 * index + t - 1}]"]
            if t == 1:
                names.append(f"list_rows[{3 * position + index}]")
        elif kind == "list_rows":
            names = [f"list_rows[{3 * position + index}]", f"list_reach[{27 * position + 9 * index}]"]
        else:
            names = [f"{kind}[{3 * position + index}]"]
        return [f"\\u_front.u_length.{kept}" for kept in names]

    def base_net(name, exact=True):
        """The base net of a signal, through a new inverter where the base
        has only its complement and the caller needs the true value. A kept
        net that carries the signal is taken before any other."""
        for kept in kept_base_nets(name):
            if base_values.get(kept) == signals[name]:
                return kept, False
        found = confirmed_net(name)
        match = re.fullmatch(r"list_long(\d)_(\d)", name)
        if not found and match and has_net(f"high_differs{match.group(1)}_{match.group(2)}") \
                and has_net(f"low_wraps{match.group(1)}_{match.group(2)}"):
            position, list_index = match.group(1), int(match.group(2))
            term = cell(CELLS["or2"], A=base_net(f"high_differs{position}_{list_index}")[0],
                        B=base_net(f"low_wraps{position}_{list_index}")[0])
            print(f"{name} has no base net; built from its two halves")
            return (term if list_index == 0 else cell(CELLS["and2"], A=configured[list_index], B=term)), False
        if not found:
            kept = kept_name(name)
            if kept and kept in patched_values and patched_values[kept] == signals[name]:
                print(f"{name} has no base net; built from the patched netlist's {kept}")
                return realize(kept), False
            raise SystemExit(f"no base net carries {name}")
        net, inverted = found
        if inverted and exact:
            if net not in inverted_nets:
                inverted_nets[net] = cell(CELLS["inv"], A=net)
            return inverted_nets[net], False
        return net, inverted

    # New registers, their outputs first, so that the logic can use them
    register_outputs = {}
    for name in new_registers:
        register_outputs[name] = patch.new_net()
    zip_register = next(name for name in new_registers if "job_zip" in name)
    zip_low = register_outputs[zip_register]

    skipped = []
    replacements = {}

    def has_net(name):
        return confirmed_net(name) is not None

    def move_signal(name, replacement, complement=None):
        """Hand the loads of a signal's base net to its new version, through
        an inverter where the base net is the complement. A signal that
        synthesis merged into its loads has no net, and those loads are
        mended from the endpoints below. complement, where given, builds
        the new version's complement in one gate: the loads of a base
        inverter of the signal then take it, and the inverter is left
        without loads."""
        if not confirmed_net(name):
            skipped.append(name)
            return
        replacements[name] = replacement
        inverse = None
        copies = duplicates.get(canonical(signals[name]), [])
        for net in copies:
            if not confirmed(net, name):
                print(f"{net} carries {name} on the first draw only")
                continue
            # A buffer or inverter of another copy keeps its input, so that
            # the base's buffer trees still drive the loads
            inverted = bool(base_values[net] & 1) != bool(signals[name] & 1)
            driver = base_simulator.drivers.get(net)
            if driver and base.instances[driver[0]][0].startswith(("BUF", "INV", "HB")):
                source = base.instances[driver[0]][1].get("A", [None])[0]
                if source in copies and not (inverted and complement):
                    continue
            if inverted and inverse is None:
                inverse = complement() if complement else cell(CELLS["inv"], A=replacement)
            if any(instance in original_cells for instance, pin in base_simulator.sinks.get(net, [])):
                move(net, inverse if inverted else replacement)

    def move(old, new):
        loads = [(instance, pin) for instance, pin in base_simulator.sinks.get(old, []) if instance in original_cells]
        if not loads:
            raise SystemExit(f"base net {old} has no loads to move")
        patch.moves.append((old, new, loads))

    # Logic that the base lacks, such as the register file's new bit, from
    # the patched netlist's own cells, down to nets that the base has
    def realize(net):
        if isinstance(net, tuple):
            return net
        net = patched_simulator.aliases.get(net, net)
        driver = patched_simulator.drivers.get(net)
        if driver and driver[0] in register_outputs:
            return register_outputs[driver[0]]
        found = lookup(table, patched_values[net]) if usable(patched_values[net]) else None
        if found:
            base_net_name, inverted = found
            if not inverted:
                return base_net_name
            return cell(CELLS["inv"], A=base_net_name)
        if driver is None:
            raise SystemExit(f"no base net and no driver for patched net {net}")
        instance, pin = driver
        master, pins = patched.instances[instance]
        if master.startswith(FLOP_PREFIXES) or master not in functions:
            raise SystemExit(f"patched net {net} comes from {master} {instance}, which the base lacks")
        connections = {}
        outputs = {}
        for cell_pin, bits in pins.items():
            if cell_directions[master].get(cell_pin) == "output":
                outputs[cell_pin] = bits[0]
            else:
                connections[cell_pin] = realize(bits[0])
        result = None
        for cell_pin, output in outputs.items():
            new = patch.new_net()
            connections[cell_pin] = new
            table.setdefault(canonical(patched_values[output]), (new, bool(patched_values[output] & 1)))
            if output == net:
                result = new
        patch.new_cell(master, connections)
        return result

    # The compares under the rule. Configured list 2 means list 1 is
    # configured too, so the third term needs no more than the second.
    configured = [None, base_net("configured1")[0], base_net("configured2")[0]]
    # A compare is inverted under the rule when its later list is
    # configured. A list that is not configured has a length of 0 at the
    # compares, so its compare is 0 and stays so, and never wins. The static
    # select (rule and list) is made once for each list, so that each
    # compare takes one gate.
    zip_high = cell(CELLS["inv"], A=zip_low)
    zip_lists = {}

    def ruled(compare, list_index, inverted=False):
        if list_index not in zip_lists:
            zip_lists[list_index] = cell(CELLS["and2"], A=zip_high, B=configured[list_index])
        return cell(CELLS["xnor" if inverted else "xor"], A=compare, B=zip_lists[list_index])
    # The new registers: a clock leaf, scan enable and chain place of a
    # register of the same unit. Each goes into the chain just ahead of the
    # first such register whose chain still has room: it takes that
    # register's scan input and drives it. The net from the chain's previous
    # flop may run through buffers and inverters that repair shared with
    # logic, so the place ahead of a scan input is the one that every chain
    # has.
    chain_of, chain_length = read_chains(arguments.chains)
    taken = set()
    for name in new_registers:
        neighbour_name = next((candidate for candidate in sorted(base_simulator.registers)
                               if candidate.lstrip("\\").startswith(arguments.neighbour)
                               and candidate not in taken and "SI" in base.instances[candidate][1]
                               and chain_length.get(chain_of.get(plain_name(candidate)), arguments.max_chain)
                               < arguments.max_chain), None)
        if neighbour_name is None:
            raise SystemExit(f"no register of {arguments.neighbour} sits in a chain with room for {name}")
        taken.add(neighbour_name)
        chain = chain_of[plain_name(neighbour_name)]
        chain_length[chain] += 1
        neighbour_master, neighbour_pins = base.instances[neighbour_name]
        scan_input = neighbour_pins["SI"][0]
        print(f"{name} ahead of {neighbour_name} on its clock leaf, in chain {chain}, now {chain_length[chain]} flops")
        data = realize(patched_simulator.endpoints[f"reg:{name}/D"])
        patch.new_cell(SCAN_FLOP, {"CLK": neighbour_pins["CLK"][0], "SE": neighbour_pins["SE"][0],
                                   "SI": scan_input, "D": data, "QN": register_outputs[name]}, name=name)
        patch.moves.append((scan_input, register_outputs[name], [(neighbour_name, "SI")]))

    sections = {"registers": len(patch.cells)}
    def clamped_net(position, list_index, bit, check=False):
        """A clamped length bit, or one built from the length and its long
        test where synthesis left the bit without a net."""
        name = f"clamped{position}_{list_index}_{bit}"
        if has_net(name):
            return True if check else base_net(name)[0]
        length = f"length{position}_{list_index}_{bit}"
        taking = f"long_taking{position}_{list_index}"
        raw = f"long_length{position}_{list_index}"
        if not has_net(length) or not (has_net(taking) or has_net(raw)):
            return False if check else None
        if check:
            return True
        if list_index == 0 and has_net(raw):
            return cell(CELLS["or2"], A=base_net(length)[0], B=base_net(raw)[0])
        if has_net(taking):
            over = cell(CELLS["and2"], A=configured[list_index], B=base_net(length)[0])
            return cell(CELLS["or2"], A=over, B=base_net(taking)[0])
        return cell(CELLS["and2"], A=configured[list_index],
                    B=cell(CELLS["or2"], A=base_net(length)[0], B=base_net(raw)[0]))

    # The count of each position under the new selects. The base's own
    # count logic takes them where it reads the kept compares; where it
    # reads copies of them instead, the count is built again from the
    # clamped lengths, and where synthesis left a compare or a clamped
    # length without a net, from the patched netlist's cells.
    rebuilt = {}
    counts = {}
    selects = {}
    select_moves = {}
    for position in range(POSITIONS):
        if all(has_net(f"short_above{position}_{index}") for index in range(3)):
            selects[position] = [ruled(base_net(f"short_above{position}_{index}")[0], list_index)
                                 for index, list_index in enumerate((1, 2, 2))]
            first_move = len(patch.moves)
            for index, list_index in enumerate((1, 2, 2)):
                compare = base_net(f"short_above{position}_{index}")[0]
                move_signal(f"short_above{position}_{index}", selects[position][index],
                            complement=lambda compare=compare, list_index=list_index:
                            ruled(compare, list_index, inverted=True))
            select_moves[position] = (first_move, len(patch.moves))
    trial_simulator, trial = apply(patch, base, functions, cell_directions, macro_directions, held, values)
    dropped = set()
    for position in range(POSITIONS):
        kept_counts = [f"\\u_front.u_length.short_count[{5 * position + bit}]" for bit in range(5)]
        if position in selects and not all(has_net(f"short_count{position}_{bit}") for bit in range(5)):
            # The count's nets did not survive layout, so nothing reads them
            # but the count logic itself, which takes the new selects. The
            # endpoint check below judges it.
            continue
        if position in selects and all(
                trial.get(base_net(f"short_count{position}_{bit}")[0]) == patched_values[kept_counts[bit]]
                for bit in range(5)):
            counts[position] = [base_net(f"short_count{position}_{bit}")[0] for bit in range(5)]
            continue
        if position in select_moves:
            dropped.update(range(*select_moves[position]))
        if position in selects and all(clamped_net(position, list_index, bit, check=True)
                                       for list_index in range(LISTS) for bit in range(5)):
            select = selects[position]
            first = cell(CELLS["and2"], A=select[1], B=select[2])
            second = cell(CELLS["and2"], A=cell(CELLS["inv"], A=first), B=select[0])
            third = cell(CELLS["nor2"], A=first, B=select[0])
            counts[position] = [cell(CELLS["ao222"], A1=first, A2=clamped_net(position, 2, bit),
                                     B1=second, B2=clamped_net(position, 1, bit),
                                     C1=third, C2=clamped_net(position, 0, bit))
                                for bit in range(5)]
        else:
            rebuilt[position] = True
            counts[position] = [realize(kept_counts[bit]) for bit in range(5)]
        for bit in range(5):
            move_signal(f"short_count{position}_{bit}", counts[position][bit])
    patch.moves = [move for index, move in enumerate(patch.moves) if index not in dropped]
    print(f"positions whose base count logic takes the new selects: "
          f"{sorted(p for p in range(POSITIONS) if p in selects and not any(i in dropped for i in range(*select_moves[p])))}")
    print(f"positions whose count comes from the patched netlist: {sorted(rebuilt)}")

    sections["counts"] = len(patch.cells) - sum(sections.values())
    # Each group's OR over the lists becomes, under the rule, an AND over the
    # configured lists of the same kept terms. That AND implies the base's
    # OR (list 0 is always configured), and so the rule's value is the
    # base's ANDed with a mask that is 1 while the rule is off:
    # (t0 or no rule) and (t1 or no rule or list 1 not configured) and
    # (t2 or ...). The base's signal then takes one AND3 on its way, not a
    # select, list 0's term an OR2 and the AND3, and the later lists' terms
    # an OA22 and the AND3.
    def passing_term(list_index):
        """No rule, or list not configured: an OR2 with the base's
        complement of the configured bit where it has one."""
        net, inverted = base_net(f"configured{list_index}", exact=False)
        if inverted:
            return cell(CELLS["or2"], A=zip_low, B=net)
        return cell(CELLS["nand2"], A=zip_high, B=net)
    passing = [zip_low, passing_term(1), passing_term(2)]

    def masked(base_signal, name):
        terms = [base_net(name.format(list_index=list_index))[0] for list_index in range(LISTS)]
        first = cell(CELLS["or2"], A=terms[0], B=passing[0])
        later = cell(CELLS["oa22"], A1=terms[1], A2=passing[1], B1=terms[2], B2=passing[2])
        return cell(CELLS["and3_strong"], A=later, B=first, C=base_signal)

    def base_or(signal, name):
        """The base's OR of a group, or one built from its terms where
        synthesis left it without a net."""
        if has_net(signal):
            return base_net(signal)[0]
        terms = [base_net(name.format(list_index=list_index))[0] for list_index in range(LISTS)]
        return cell(CELLS["or3"], A=terms[0], B=terms[1], C=terms[2])

    candidates = {}
    for position in range(POSITIONS):
        for t in range(1, 10):
            name = f"list_reach{position}_{{list_index}}_{t}"
            move_signal(f"code{position}_{t}", masked(base_or(f"code{position}_{t}", name), name))
    sections["code"] = len(patch.cells) - sum(sections.values())

    # A candidate is an open parent with rows in some list, and under the
    # rule in every configured list; a long parent is a candidate with some
    # list full, and under the rule every configured list (a configured list
    # of 31 or more has rows too). Each is the base's signal masked as above.
    for position in range(POSITIONS):
        open_parent = base_net(f"open{position}")[0]
        if has_net(f"candidate{position}"):
            old = base_net(f"candidate{position}")[0]
        else:
            terms = [base_net(f"list_rows{position}_{list_index}")[0] for list_index in range(LISTS)]
            old = cell(CELLS["and2"], A=open_parent, B=cell(CELLS["or3"], A=terms[0], B=terms[1], C=terms[2]))
        candidates[position] = masked(old, f"list_rows{position}_{{list_index}}")
        move_signal(f"candidate{position}", candidates[position])

        if has_net(f"long{position}"):
            old = base_net(f"long{position}")[0]
        else:
            terms = [base_net(f"list_full{position}_{list_index}")[0] for list_index in range(LISTS)]
            old = cell(CELLS["and2"], A=candidates[position], B=cell(CELLS["or3"], A=terms[0], B=terms[1], C=terms[2]))
        move_signal(f"long{position}", masked(old, f"list_full{position}_{{list_index}}"))
    sections["drop and long tests"] = len(patch.cells) - sum(sections.values())

    # The maybe-long test stays as the base's under the rule: a parent with
    # one list long enough still passes, and the base's done mask passes a
    # dropped one.

    # Full-width compares of the parent that may be long
    for index, list_index in enumerate((1, 2, 2)):
        name = f"above{index}"
        move_signal(name, ruled(base_net(name)[0], list_index))

    sections["full-width compares"] = len(patch.cells) - sum(sections.values())
    print(f"signals with no base net: {skipped}")
    simulator, current = apply(patch, base, functions, cell_directions, macro_directions, held, values)
    wrong = mismatched(simulator, current)
    print(f"after the rule's edits, {len(patch.cells)} cells: {len(wrong)} endpoints differ: {wrong[:8]}")
    for key in wrong:
        if not key.startswith("reg:") or key.split(":", 1)[1].split("/")[0] in register_outputs:
            continue
        pin_owner, pin = key.split(":", 1)[1].rsplit("/", 1)
        target = realize(patched_simulator.endpoints[key])
        patch.moves.append((base_simulator.endpoints[key], target, [(pin_owner, pin)]))

    simulator, current = apply(patch, base, functions, cell_directions, macro_directions, held, values)
    wrong = mismatched(simulator, current)
    print(f"after the register file: {len(wrong)} endpoints differ: {wrong[:8]}")

    # A second draw of patterns that the patch was not built on. A register
    # that the base's synthesis dropped holds 0 there, so the patched
    # netlist's copy of it is held at 0 too.
    check_values = patterns(keys, WIDTH, 2)
    for name in left_out:
        check_values[("reg", name)] = 0
    check_current = simulator.run(check_values, WIDTH)
    check_patched = patched_simulator.run(check_values, WIDTH)
    check_wrong = mismatched(simulator, check_current, check_patched)
    print(f"second draw: {len(check_wrong)} endpoints differ: {check_wrong[:8]}")
    # Each replaced signal against the patched netlist's kept net of it
    for name, replacement in sorted(replacements.items()):
        match = re.fullmatch(r"([a-z_]+?)(\d+)(?:_(\d+))?", name)
        kind, first, second = match.group(1), int(match.group(2)), match.group(3)
        if kind not in ("candidate", "long", "long_maybe", "code", "short_above", "above"):
            continue
        if kind == "code":
            index = 9 * first + int(second) - 1
        elif kind == "short_above":
            index = 3 * first + int(second)
        else:
            index = first
        kept = f"\\u_front.u_length.{kind}[{index}]"
        if kept in check_patched and check_current.get(replacement) != check_patched[kept]:
            print(f"second draw: {name} differs from the patched netlist's {kept}")
    check_zero = dict(check_values)
    for name in new_registers:
        check_zero[("reg", name)] = 0
    check_patched_zero = patched_simulator.run(check_zero, WIDTH)
    base_wrong = mismatched(base_simulator, base_simulator.run(check_values, WIDTH), check_patched_zero)
    print(f"second draw, the base against the patched netlist with the new registers at 0: "
          f"{len(base_wrong)} endpoints differ: {base_wrong[:8]}")

    dead = sweep(base, simulator, original_cells)
    summary = {"cells_added": len(patch.cells), "nets_added": len(patch.nets),
               "loads_moved": sum(len(loads) for old, new, loads in patch.moves),
               "cells_left_unloaded": len(dead), "endpoints_changed": len(changed),
               "endpoints_differing": len(wrong), "second_draw_differing": len(check_wrong),
               "new_registers": new_registers, "cells_by_section": sections,
               "cells_by_master": dict(sorted(Counter(master for name, master, pins in patch.cells).items()))}
    print(json.dumps(summary, indent=1))
    json.dump(summary, open(os.path.join(arguments.out, "summary.json"), "w"), indent=1)
    # Dead cells stay in place, unloaded, so that the base's placement is
    # kept whole; the count is reported
    write_tcl(os.path.join(arguments.out, "zip_patch.tcl"), patch, [])
    if wrong or check_wrong:
        raise SystemExit("the patched base differs from the patched netlist")


if __name__ == "__main__":
    main()
