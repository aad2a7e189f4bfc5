#!/usr/bin/env python3
"""Output port removal from a netlist."""

import re
import sys


def main(source, target, ports):
    text = open(source).read()
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"remove_ports: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {source} has no port {' '.join(missing)}")

    # Drop the ports from the header and keep their nets as wires
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not an output of {source}")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"remove_ports: {' '.join(ports)} removed from {source}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
