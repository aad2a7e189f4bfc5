"""Chain lengths for the scan shift simulation."""

import argparse
import os
import re
import sys


class ChainError(Exception):
    pass


def read_chains(path):
    """{port index: ('flops', [names]) or ('slice', instance, slice chain)} from a chain file."""
    if not os.path.isfile(path):
        raise ChainError(f"no chain file {path}")
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 5:
            current = int(words[1])
            chains[current] = ("flops", [], int(words[4]), words[2], words[3])
        elif words[0] == "slice_chain" and len(words) == 6:
            chains[int(words[1])] = ("slice", words[4], int(words[5]), words[2], words[3])
            current = None
        elif len(words) == 1 and current is not None and line.startswith(" "):
            chains[current][1].append(words[0].replace("\\", ""))
        else:
            raise ChainError(f"{path} line {number} is not understood: {line.strip()}")
    for index, chain in chains.items():
        if chain[0] == "flops" and len(chain[1]) != chain[2]:
            raise ChainError(f"{path}: chain {index} lists {len(chain[1])} flops but states {chain[2]}")
        if chain[3] != f"scan_in[{index}]" or chain[4] != f"scan_out[{index}]":
            raise ChainError(f"{path}: chain {index} runs from {chain[3]} to {chain[4]}")
    if sorted(chains) != list(range(len(chains))):
        raise ChainError(f"{path}: chain indices {sorted(chains)} are not 0 to {len(chains) - 1}")
    return chains


# Repair puts delay cells and clock inverters on data nets too
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


class Netlist:
    """Cell instances of a flat netlist, their pin nets, and the driver of each net."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise ChainError(f"no netlist {path}")
        self.instances = {}
        self.drivers = {}
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in statement.finditer(open(path).read()):
            master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net
            self.instances[name] = (master, pins)
            for pin in ("QN", "Q", "Y"):
                if pin in pins:
                    self.drivers[pins[pin]] = (name, pin)

    def scan_flops(self):
        return {name for name, (master, _) in self.instances.items() if master.startswith("SDFH")}

    def source(self, net):
        """The flop, port or other driver behind a net, through buffers and pairs of inverters."""
        inversions = 0
        for _ in range(100):
            if net not in self.drivers:
                break
            name, pin = self.drivers[net]
            master, pins = self.instances[name]
            if not master.startswith(BUFFERS + INVERTERS):
                return (name, pin) if inversions % 2 == 0 else (name, f"{pin} inverted")
            inversions += master.startswith(INVERTERS)
            net = pins.get("A", "")
        return (net, "port") if inversions % 2 == 0 else (net, "port inverted")


def check_order(chains, netlist, path):
    """Each chain of the file runs in the netlist as listed: port, flops from QN to SI, port."""
    for index, chain in sorted(chains.items()):
        kind, members, _, start, end = chain
        if kind == "flops":
            steps = [(f"{members[0]}", "SI", start)]
            steps += [(members[k], "SI", members[k - 1]) for k in range(1, len(members))]
            steps.append((None, end, members[-1]))
        else:
            steps = [(members, f"scan_in[{chain[2]}]", start), (None, end, f"{members}:scan_out[{chain[2]}]")]
        for instance, pin, wanted in steps:
            net = end if instance is None else netlist.instances.get(instance, (None, {}))[1].get(pin)
            if net is None:
                raise ChainError(f"{path}: chain {index}: {instance} has no pin {pin} in the netlist")
            if instance is None and ":" in wanted:
                slice_name, slice_pin = wanted.split(":")
                net_wanted = netlist.instances[slice_name][1].get(slice_pin)
                found = netlist.source(net)[0]
                if found != net_wanted and netlist.source(net_wanted)[0] != found:
                    raise ChainError(f"{path}: chain {index} ends at {found}, not at {wanted}")
                continue
            found = netlist.source(net)
            expected = (wanted, "port") if wanted.startswith("scan_in") else (wanted, "QN")
            if found != expected:
                raise ChainError(f"{path}: chain {index}: {instance or end} is fed from {found[0]} ({found[1]}), "
                                 f"but the file lists {wanted} before it")


def main():
    parser = argparse.ArgumentParser(description="Writes the chain lengths of a level for the shift simulation.")
    parser.add_argument("--level", choices=["slice", "slice_east", "top"], required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice", nargs=3, action="append", default=[], metavar=("MODULE", "CHAINS", "NETLIST"),
                        help="a slice layout that top instances are made of: its module, chain file and netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        layouts = {module: (read_chains(chain_file), chain_file, netlist) for module, chain_file, netlist in args.slice}
        if args.level == "top" and not layouts:
            raise ChainError("no slice layout given for the top")

        # Every listed flop is a scan flop of the netlist, and each is listed once
        checks = [(chains, args.chains, args.netlist)]
        checks += list(layouts.values())
        designs = {}
        for table, chain_file, netlist in checks:
            design = Netlist(netlist)
            designs[netlist] = design
            flops = design.scan_flops()
            listed = [name for chain in table.values() if chain[0] == "flops" for name in chain[1]]
            missing = [name for name in listed if name not in flops]
            if missing:
                raise ChainError(f"{len(missing)} listed flops are no scan flops of {netlist}, first {missing[0]}")
            if len(set(listed)) != len(listed):
                raise ChainError(f"a flop is listed twice in the chains of {netlist}")
            if len(listed) != len(flops):
                raise ChainError(f"{len(flops) - len(listed)} scan flops of {netlist} are on no listed chain")
            check_order(table, design, chain_file)
            print(f"scan chains: {len(listed)} listed flops of {len(flops)} scan flops in {netlist}, "
                  f"linked in the listed order")

        # Take each slice chain's length from the chain file of the layout that its instance is made of
        top = designs[args.netlist]
        lengths = []
        passed = {}
        for index in sorted(chains):
            chain = chains[index]
            if chain[0] == "flops":
                lengths.append(chain[2])
                continue
            instance, slice_chain = chain[1], chain[2]
            if instance not in top.instances:
                raise ChainError(f"chain {index} passes {instance}, which {args.netlist} lacks")
            module = top.instances[instance][0]
            if module not in layouts:
                raise ChainError(f"chain {index} passes {instance}, an instance of {module}, whose chains are not given")
            slice_chains = layouts[module][0]
            if slice_chain not in slice_chains:
                raise ChainError(f"chain {index} passes chain {slice_chain} of {instance}, which {module} lacks")
            lengths.append(slice_chains[slice_chain][2])
            passed.setdefault(instance, []).append(slice_chain)

        # Every chain of every slice instance is on exactly one top chain
        for instance, (module, _) in sorted(top.instances.items()):
            if module in layouts and sorted(passed.get(instance, [])) != sorted(layouts[module][0]):
                raise ChainError(f"{instance} ({module}) has chains {sorted(layouts[module][0])}, but the top passes "
                                 f"{sorted(passed.get(instance, []))}")
        for module in layouts:
            instances = sorted(name for name in passed if top.instances[name][0] == module)
            if not instances:
                raise ChainError(f"no chain passes an instance of {module}")
            print(f"scan chains: {', '.join(instances)} of {module}, lengths from {layouts[module][1]}")
    except (ChainError, ValueError) as error:
        print(f"scan chains: FAIL {error}")
        return 1

    # Each stage is a flop whose inverted output drives the next scan input, so odd chains invert
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as handle:
        sources = " and ".join([args.chains] + [layout[1] for layout in layouts.values()])
        handle.write(f"// Chain lengths of {args.level}, written by checks/scan_chains.py from {sources}\n")
        handle.write(f"localparam int CHAINS = {len(lengths)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};\n")
    print(f"scan chains: {args.level}, {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(n % 2 for n in lengths)} of odd length that invert")
    return 0


if __name__ == "__main__":
    sys.exit(main())
