"""Netlist copy with one module renamed."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with one module and its instances renamed.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"rename module: FAIL cannot read {args.netlist}: {error.strerror}")
        return 1
    if re.search(rf"^\s*module\s+{re.escape(args.name)}\b", text, re.M):
        print(f"rename module: FAIL {args.netlist} already holds a module {args.name}")
        return 1

    # Rename the definition and every instance of it
    text, definitions = re.subn(rf"^(\s*module\s+){re.escape(args.module)}\b", rf"\g<1>{args.name}", text, flags=re.M)
    text, instances = re.subn(rf"^(\s*){re.escape(args.module)}(\s+\\?\S+\s*\()", rf"\g<1>{args.name}\g<2>", text,
                              flags=re.M)
    if definitions != 1 or instances == 0:
        print(f"rename module: FAIL {args.netlist} has {definitions} definitions and {instances} instances of "
              f"{args.module}, expected one definition and at least one instance")
        return 1

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"rename module: {args.module} of {args.netlist} written as {args.name}, {instances} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
