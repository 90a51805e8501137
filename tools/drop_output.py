#!/usr/bin/env python3
"""Copy a flat netlist with one output port of its top turned into an inner wire."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_output.py NETLIST COPY TOP PORT")
    source, target, top, port = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_output.py: no module {top} in {source}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"drop_output.py: {top} has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The declaration stays as a wire, so the chain's last cells keep their load
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda found: found.group(1) + "wire" + found.group(2) + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_output.py: no output declaration of {port} in {source}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
