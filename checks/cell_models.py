"""Run-time copies of the kit's cell models for the netlist simulations."""

import argparse
import os
import re
import sys

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
EMPTY_CELLS = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]


def main():
    parser = argparse.ArgumentParser(description="Writes the kit's cell models for every threshold flavor.")
    parser.add_argument("--models", required=True, help="the kit's folder of RVT cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--output-delay", default="0.01",
                        help="delay of flop outputs in ns, larger than any zero-delay clock tree settling")
    args = parser.parse_args()

    sources = sorted(name for name in os.listdir(args.models) if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name))
    if len(sources) != 5:
        sys.exit(f"cell models: expected five RVT model files in {args.models}, found {len(sources)}")
    os.makedirs(args.out, exist_ok=True)
    written = []
    for flavor, long_name in FLAVORS.items():
        for source in sources:
            text = open(os.path.join(args.models, source)).read()

            # Rename the cells for the flavor; the primitives are guarded and defined once
            if flavor != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)

            # Delay flop outputs, so that a zero-delay clock tree reaches every flop before any output moves
            if "_SEQ_" in source:
                text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                                      rf"\1buf #({args.output_delay}) (\2, \3);", text, flags=re.M)
                if count == 0:
                    sys.exit(f"cell models: no flop output found in {source}")
            target = os.path.join(args.out, source.replace("RVT", long_name))
            with open(target, "w") as handle:
                handle.write(text)
            written.append(target)

        # Add empty physical cells
        target = os.path.join(args.out, f"physical_{long_name}.v")
        with open(target, "w") as handle:
            for cell in EMPTY_CELLS:
                handle.write(f"module {cell}_ASAP7_75t_{flavor};\nendmodule\n")
        written.append(target)

    with open(os.path.join(args.out, "cells.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in written) + "\n")
    print(f"cell models: {len(written)} files in {args.out}")


if __name__ == "__main__":
    main()
