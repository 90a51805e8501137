#!/usr/bin/env python3
"""Run-time copies of the kit's cell models for gate-level simulation.

The kit ships Verilog models of its RVT cells only, so each file is copied once
for each threshold voltage with the module names' suffix changed. The
primitives inside are guarded by the kit's own defines, so the copies can be
read together.
"""

import argparse
import pathlib
import re
import sys

KINDS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("models", help="the kit's folder of cell models")
    parser.add_argument("out", help="folder for the copies")
    parser.add_argument("--vts", default="R L SL")
    arguments = parser.parse_args()

    source = pathlib.Path(arguments.models)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for kind in KINDS:
        found = sorted(source.glob(f"asap7sc7p5t_{kind}_RVT_TT_*.v"))
        if len(found) != 1:
            print(f"FAIL {len(found)} model files of kind {kind} in {source}")
            return 1
        text = found[0].read_text()
        for vt in arguments.vts.split():
            copy = out / f"{kind}_{vt}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            written.append(copy)
    (out / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"wrote {len(written)} model files to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
