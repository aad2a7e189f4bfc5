#!/usr/bin/env python3
"""Eastern slice netlist: the slice's synthesized netlist inside a wrapper of the same ports."""

import re
import sys


def main(slice_netlist, top, instance, out_file):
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

    # Copy the slice as it is, then wrap it port for port
    lines = [text.rstrip(), "", f"module {top}({', '.join(ports)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width.strip() + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += [f"  {module} {instance} (", connections, "  );", "endmodule", ""]
    with open(out_file, "w") as handle:
        handle.write("\n".join(lines))
    print(f"east netlist: {module} as {instance} in {top}, {len(ports)} ports")


if __name__ == "__main__":
    main(*sys.argv[1:])
