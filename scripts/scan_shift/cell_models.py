#!/usr/bin/env python3
# ----------------------------------------------------------------
# cell_models.py
# Kit cell models for every threshold flavour
# ----------------------------------------------------------------

import argparse
import os
import re
import sys

SOURCES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# The platform models the RVT cells only. LVT and SLVT cells have the
# same function, so every module is repeated under their names.
FLAVOURS = ["R", "L", "SL"]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL)")
OUTPUT_BUFFER = re.compile(r"^(\s*buf)\s*\((QN?),", re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.S | re.M)
MODULE = re.compile(r"^module\s+(\w+).*?^endmodule\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="ASAP7 cell models for RVT, LVT and SLVT")
    parser.add_argument("--kit", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--output-delay", type=float, default=0.0,
                        help="clock-to-output delay of flops and latches, in ns")
    parser.add_argument("output")
    args = parser.parse_args()

    # Every source file repeats the UDPs, which are written once.
    primitives = {}
    modules = {}
    for name in SOURCES:
        path = os.path.join(args.kit, name)
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            sys.exit(f"cell_models: cannot read {path}: {error}")
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))

    if "ICGx1_ASAP7_75t_R" not in modules or "SDFHx1_ASAP7_75t_R" not in modules:
        sys.exit(f"cell_models: no ICG or SDFH model found under {args.kit}")

    # Without timing, a flop behind a clock gate or buffer sees the edge
    # a few delta cycles after a flop clocked directly, and can take the
    # new value of its neighbour. A clock-to-output delay on flops and
    # latches removes that race.
    lines = ["`timescale 1ns/10ps", "`celldefine", ""]
    lines += [body + "\n" for body in primitives.values()]
    for flavour in FLAVOURS:
        for name, body in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            body = body.replace(name, name[:-1] + flavour, 1)
            if args.output_delay and SEQUENTIAL.match(name):
                body = OUTPUT_BUFFER.sub(rf"\1 #({args.output_delay}) (\2,", body)
            lines.append(body + "\n")
    lines.append("`endcelldefine")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"cell_models: {len(modules)} cells x {len(FLAVOURS)} flavours, "
          f"{len(primitives)} primitives in {args.output}")


if __name__ == "__main__":
    main()
