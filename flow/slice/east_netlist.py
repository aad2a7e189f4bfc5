#!/usr/bin/env python3
"""Eastern slice netlist: the slice's synthesized netlist inside a wrapper of the same ports."""

import re
import sys


def main(slice_netlist, top, instance, out_file, wrapper_file=None):
    text = open(slice_netlist).read()
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"east netlist: no module in {slice_netlist}")
    module = header.group(1)
    ports = [port.strip() for port in header.group(2).split(",")]
    body = text[header.end():text.index("endmodule", header.end())]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(\w+)\s*;", body, re.M)
    declared = {name for _, _, name in declarations}
    if sorted(declared) != sorted(ports):
        sys.exit(f"east netlist: the port list of {module} and its declarations differ")

    # Wrap the slice port for port, then write the slice as it is with the wrapper behind it
    wrapper = [f"module {top}({', '.join(ports)});"]
    for direction, width, name in declarations:
        wrapper.append(f"  {direction} {width.strip() + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    wrapper += [f"  {module} {instance} (", connections, "  );", "endmodule", ""]
    with open(out_file, "w") as handle:
        handle.write("\n".join([text.rstrip(), ""] + wrapper))

    # The wrapper alone, for its own equivalence proof with the slice as a black box
    if wrapper_file:
        with open(wrapper_file, "w") as handle:
            handle.write("\n".join(wrapper))
    print(f"east netlist: {module} as {instance} in {top}, {len(ports)} ports")


if __name__ == "__main__":
    main(*sys.argv[1:])
