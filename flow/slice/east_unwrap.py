#!/usr/bin/env python3
"""Eastern slice netlist as the slice's own module, for equivalence with the slice's RTL."""

import re
import sys


def main(netlist, wrapper, slice_module, instance, out_file):
    text = open(netlist).read()
    header = re.search(rf"^module\s+{re.escape(wrapper)}\b", text, re.M)
    if header is None:
        sys.exit(f"east unwrap: no module {wrapper} in {netlist}")
    if len(re.findall(r"^module\s", text, re.M)) != 1:
        sys.exit(f"east unwrap: {netlist} is not flat")

    # Take the wrapper's instance off every flattened name, so that cells and nets carry the slice's own names
    prefix = f"\\{instance}/"
    count = text.count(prefix)
    text = text.replace(prefix, "\\")
    text = text[:header.start()] + f"module {slice_module}" + text[header.end():]
    with open(out_file, "w") as handle:
        handle.write(text)
    print(f"east unwrap: {count} names taken out of {instance}, module {wrapper} written as {slice_module}")


if __name__ == "__main__":
    main(*sys.argv[1:])
