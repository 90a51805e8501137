#!/usr/bin/env python3
"""Traces the scan chains of a flat gate netlist from scan_in[k] to scan_out[k].

Writes each chain's length, polarity and clocks as a table, and lengths and
polarities as a SystemVerilog include for the scan shift testbench. A chain
inverts once for each scan flop (ASAP7's SDFH has QN only) and once for each
inverter between them. Fails on a chain that is empty or too long, on one
whose flops take another clock than --clock names, and on scan flops that
no chain reaches.

With --block MODULE=NETLIST, a chain that enters an instance of MODULE at
its scan_in[j] is traced through chain j of that netlist and goes on from
the instance's scan_out[j]. The block's flops then count in the chain, and
each chain of each instance must be passed exactly once.
"""

import argparse
import json
import re
import sys

FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    """Identifiers (escaped ones without their backslash), bit selects, constants and punctuation."""
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char.isspace():
            position += 1
        elif char == "\\":
            end = position + 1
            while end < length and not text[end].isspace():
                end += 1
            yield text[position + 1:end]
            position = end
        elif char.isalnum() or char in "_$'":
            end = position
            while end < length and (text[end].isalnum() or text[end] in "_$'"):
                end += 1
            yield text[position:end]
            position = end
        else:
            yield char
            position += 1


def join_selects(stream):
    """Glues 'name [ 3 ]' into 'name[3]'."""
    items = list(stream)
    result = []
    index = 0
    while index < len(items):
        item = items[index]
        if (item == "[" and result and index + 2 < len(items) and items[index + 2] == "]"
                and result[-1] not in "(){},;.=["):
            result[-1] = f"{result[-1]}[{items[index + 1]}]"
            index += 3
            continue
        result.append(item)
        index += 1
    return result


def port_declaration(words):
    """Direction, width and names of an input or output statement."""
    direction = words[0]
    width = 1
    index = 1
    if len(words) > 5 and words[1] == "[" and words[3] == ":" and words[5] == "]":
        width = abs(int(words[2]) - int(words[4])) + 1
        index = 6
    names = [word for word in words[index:] if word != ","]
    return direction, width, names


class Netlist:
    def __init__(self, path, blocks=None):
        text = strip_comments(open(path).read())
        self.blocks = blocks or {}
        self.instances = {}
        self.assigns = []
        self.ports = {}
        for statement in text.split(";"):
            words = join_selects(tokens(statement))
            if words and words[0] in ("input", "output"):
                direction, width, names = port_declaration(words)
                for name in names:
                    self.ports[name] = (direction, width)
                continue
            if not words or words[0] in KEYWORDS and words[0] != "assign":
                continue
            if words[0] == "assign":
                if len(words) == 4 and words[2] == "=":
                    self.assigns.append((words[1], words[3]))
                continue
            if len(words) < 3 or words[2] != "(":
                continue
            master, name = words[0], words[1]
            pins = {}
            index = 3
            while index < len(words):
                if words[index] == "." and index + 2 < len(words) and words[index + 2] == "(":
                    pin = words[index + 1]
                    depth = 0
                    body = []
                    index += 2
                    while index < len(words):
                        word = words[index]
                        if word == "(":
                            depth += 1
                            if depth == 1:
                                index += 1
                                continue
                        elif word == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        body.append(word)
                        index += 1
                    if len(body) == 1:
                        pins[pin] = body[0]
                    elif master in self.blocks:
                        pins.update(self.block_bits(master, pin, body))
                index += 1
            self.instances[name] = (master, pins)
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_input(master, pin):
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    self.drivers[net] = (name, pin)

    def block_bits(self, master, pin, body):
        """One pin a bit for a concatenation on a block's bus, most significant first."""
        width = self.blocks[master].netlist.ports.get(pin, (None, 0))[1]
        if len(body) < 2 or body[0] != "{" or body[-1] != "}":
            return {}
        nets = body[1:-1:2]
        if len(nets) != width or any(comma != "," for comma in body[2:-1:2]):
            return {}
        return {f"{pin}[{width - 1 - place}]": net for place, net in enumerate(nets)}

    def is_input(self, master, pin):
        if master in self.blocks:
            port = re.sub(r"\[\d+\]$", "", pin)
            return self.blocks[master].netlist.ports.get(port, ("input",))[0] == "input"
        if FLOP.match(master):
            return pin in ("D", "SE", "SI", "CLK")
        if BUFFER.match(master) or INVERTER.match(master):
            return pin == "A"
        return pin not in ("Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rdata_out")

    def clock_source(self, net):
        """The port or undriven net behind a clock net, through buffers, inverters and clock gates."""
        for depth in range(64):
            for left, right in self.assigns:
                if left == net:
                    net = right
                    break
            if net not in self.drivers:
                return net
            instance, pin = self.drivers[net]
            master, pins = self.instances[instance]
            if master in self.blocks:
                return f"{instance}/{pin} ({master})"
            if BUFFER.match(master) or INVERTER.match(master):
                net = pins.get("A")
            elif CLOCK_GATE.match(master):
                net = pins.get("CLK")
            else:
                return f"{instance} ({master})"
            if net is None:
                return f"{instance} ({master}) with no input"
        raise ValueError(f"clock buffers beyond a depth of 64 behind {net}")

    def aliases(self, net):
        """Nets that an assign joins to this one, the net itself first."""
        found = [net]
        for left, right in self.assigns:
            if right == net:
                found.append(left)
        return found


def next_step(netlist, net, port):
    """From a net, through buffers and inverters, to the one scan input or the output port.

    Returns (kind, name, inverters) with kind 'flop', 'block' (name is the instance and the
    chain) or 'port'; raises if the way is not unique.
    """
    found = []

    def walk(current, inverters, depth):
        if depth > 64:
            raise ValueError(f"buffers beyond a depth of 64 behind {net}")
        for alias in netlist.aliases(current):
            if alias == port:
                found.append(("port", port, inverters))
            for instance, pin in netlist.loads.get(alias, []):
                master, pins = netlist.instances[instance]
                if FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inverters))
                elif master in netlist.blocks and pin.startswith("scan_in["):
                    found.append(("block", (instance, int(pin[8:-1])), inverters))
                elif BUFFER.match(master) and "Y" in pins:
                    walk(pins["Y"], inverters, depth + 1)
                elif INVERTER.match(master) and "Y" in pins:
                    walk(pins["Y"], inverters + 1, depth + 1)

    walk(net, 0, 0)
    if len(found) != 1:
        raise ValueError(f"{len(found)} scan inputs or ports follow net {net}: {found[:4]}")
    return found[0]


class Block:
    """A block's netlist with its chains traced, for the level that instantiates it."""

    def __init__(self, path):
        self.netlist = Netlist(path)
        width = self.netlist.ports.get("scan_in", (None, 0))[1]
        self.chains = [trace(self.netlist, chain, "scan_in", "scan_out") for chain in range(width)]
        self.scan_flops = sum(1 for master, _ in self.netlist.instances.values() if FLOP.match(master))


def trace(netlist, chain, scan_in, scan_out):
    net = f"{scan_in}[{chain}]"
    port = f"{scan_out}[{chain}]"
    flops = []
    own = 0
    passes = []
    inverters = 0
    clocks = set()
    while True:
        kind, name, passed = next_step(netlist, net, port)
        inverters += passed
        if kind == "port":
            break
        if kind == "block":
            instance, number = name
            master, pins = netlist.instances[instance]
            block = netlist.blocks[master]
            if name in passes:
                raise ValueError(f"chain {chain} loops at {instance} chain {number}")
            if number >= len(block.chains):
                raise ValueError(f"chain {chain}: {instance} has no chain {number}")
            inner = block.chains[number]
            passes.append(name)
            flops.extend(f"{instance}/{flop}" for flop in inner["flops"])
            inverters += inner["inverters"]
            for source in inner["clocks"]:
                if source in block.netlist.ports and source in pins:
                    clocks.add(netlist.clock_source(pins[source]))
                else:
                    clocks.add(f"{instance}/{source}")
            net = pins.get(f"scan_out[{number}]")
            if net is None:
                raise ValueError(f"chain {chain}: {instance} has no net on scan_out[{number}]")
            continue
        if name in flops:
            raise ValueError(f"chain {chain} loops at {name}")
        flops.append(name)
        own += 1
        clocks.add(netlist.clock_source(netlist.instances[name][1].get("CLK")))
        net = netlist.instances[name][1].get("QN")
        if net is None:
            raise ValueError(f"chain {chain}: {name} has no QN net")
    result = {"chain": chain, "length": len(flops), "inverters": inverters,
              "inverts": (len(flops) + inverters) % 2 == 1, "clocks": sorted(clocks), "flops": flops}
    if netlist.blocks:
        result["own"] = own
        result["blocks"] = [f"{instance} chain {number}" for instance, number in passes]
    return result


def stitched_lengths(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"chain (\d+) length (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT[=CHAIN,...]",
                        help="the clock of the chains named, or of all others without a list")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="trace chains through the instances of MODULE in this netlist")
    parser.add_argument("--stitched", help="the stitch stage's chain report, whose lengths must agree")
    parser.add_argument("--json", help="chains with their flops")
    parser.add_argument("--svh", help="lengths and polarities for the testbench")
    arguments = parser.parse_args()

    try:
        blocks = {}
        for entry in arguments.block:
            module, _, path = entry.partition("=")
            if not path:
                print(f"FAIL --block {entry}: MODULE=NETLIST wanted")
                return 1
            blocks[module] = Block(path)
        netlist = Netlist(arguments.netlist, blocks)
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    except ValueError as error:
        print(f"FAIL in a block: {error}")
        return 1
    try:
        chains = [trace(netlist, chain, arguments.scan_in, arguments.scan_out) for chain in range(arguments.chains)]
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    # The stitch report of this level lists its own flops, and a chain that
    # only passes through blocks may be missing from it
    failed = 0
    if arguments.stitched:
        stitched = stitched_lengths(arguments.stitched)
        for chain in chains:
            own = chain.get("own", chain["length"])
            expected = stitched.get(chain["chain"], 0 if chain.get("blocks") else None)
            if expected != own:
                print(f"FAIL chain {chain['chain']}: {own} flops, the stitch gave {expected}")
                failed += 1

    # The clock each chain must hold alone
    wanted = {}
    default = None
    for entry in arguments.clock:
        port, _, numbers = entry.partition("=")
        if numbers:
            for number in numbers.split(","):
                wanted[int(number)] = port
        else:
            default = port

    print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'polarity':>9}  clocks")
    for chain in chains:
        through = f"  through {', '.join(chain['blocks'])}" if chain.get("blocks") else ""
        print(f"{chain['chain']:>5} {chain['length']:>6} {chain['inverters']:>9} "
              f"{'inverted' if chain['inverts'] else 'true':>9}  {','.join(chain['clocks'])}{through}")
    for chain in chains:
        if chain["length"] == 0 or chain["length"] > arguments.max_length:
            print(f"FAIL chain {chain['chain']}: {chain['length']} flops, 1 to {arguments.max_length} allowed")
            failed += 1
        clock = wanted.get(chain["chain"], default)
        if clock and chain["clocks"] != [clock]:
            print(f"FAIL chain {chain['chain']}: clocks {', '.join(chain['clocks'])}, {clock} alone wanted")
            failed += 1
    scan_flops = sum(1 for master, _ in netlist.instances.values() if FLOP.match(master))
    for instance, (master, _) in netlist.instances.items():
        if master in blocks:
            scan_flops += blocks[master].scan_flops
            for number in range(len(blocks[master].chains)):
                name = f"{instance} chain {number}"
                count = sum(chain.get("blocks", []).count(name) for chain in chains)
                if count != 1:
                    print(f"FAIL {name} is passed {count} times")
                    failed += 1
    off_chain = scan_flops - sum(chain["length"] for chain in chains)
    if off_chain:
        print(f"FAIL {off_chain} of {scan_flops} scan flops are on no chain")
        failed += 1
    print(f"{len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, "
          f"longest {max(chain['length'] for chain in chains)}: {'FAIL' if failed else 'pass'}")

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(chains, handle, indent=1)
    if arguments.svh:
        count = len(chains)
        lengths = ", ".join(str(chain["length"]) for chain in chains)
        inverts = ", ".join("1'b1" if chain["inverts"] else "1'b0" for chain in chains)
        with open(arguments.svh, "w") as handle:
            handle.write(f"// Written by scripts/scan_chains.py from {arguments.netlist}\n")
            handle.write(f"localparam int CHAINS = {count};\n")
            handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
            handle.write(f"localparam bit INVERTS [CHAINS] = '{{{inverts}}};\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
