#!/usr/bin/env python3
"""Copies a gate netlist with one scan chain cut: one flop's scan input tied to 0.

The scan shift testbench must then fail on that chain, with the chain table of
the netlist as it was.
"""

import argparse
import re
import sys

from scan_chains import Netlist, trace


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--at", type=int, default=100, help="position of the flop in the chain, from scan_in")
    parser.add_argument("--flop", help="cut at this register instead, in whichever of the first --chains holds it")
    parser.add_argument("--chains", type=int, default=12)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    if arguments.flop:
        # A register's instance name carries the synthesis cell after a '$'
        found = []
        for number in range(arguments.chains):
            traced = trace(netlist, number, "scan_in", "scan_out")
            for position, name in enumerate(traced["flops"]):
                if arguments.flop in (name, name.split("$")[0]):
                    found.append((traced, position))
        if len(found) != 1:
            print(f"FAIL {len(found)} flops named {arguments.flop} on chains 0 to {arguments.chains - 1}")
            return 1
        chain, arguments.at = found[0]
        arguments.chain = chain["chain"]
    else:
        chain = trace(netlist, arguments.chain, "scan_in", "scan_out")
    flop = chain["flops"][arguments.at]
    text = open(arguments.netlist).read()
    escaped = "\\" + flop + " " if not re.fullmatch(r"[A-Za-z_]\w*", flop) else flop + " "
    start = text.find(" " + escaped)
    if start < 0:
        print(f"FAIL no instance {flop} in {arguments.netlist}")
        return 1
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        print(f"FAIL {count} scan inputs on {flop}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    print(f"cut chain {arguments.chain} at flop {arguments.at} of {chain['length']}: {flop}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
