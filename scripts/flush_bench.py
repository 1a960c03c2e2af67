#!/usr/bin/env python3
"""Chain table for the flush testbench, and broken netlists that it must reject.

    python3 scripts/flush_bench.py chains DESCRIPTION NETLIST OUTPUT
    python3 scripts/flush_bench.py break DESCRIPTION NETLIST OUTPUT --chain 5 --position 600 --fault bypass [--skip 2]
"""

import argparse
import re
import sys

# chains of each clock, as given in the integration notes, section Test protocol
CLOCKS = {"clk_core": range(0, 12), "clk_rx": range(12, 14), "hclk": range(14, 16)}
CHAINS = 16

HEADER = re.compile(r"^chain (\d+) (\w+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
ORDER = re.compile(r"^order (\d+)$")
FLOP = re.compile(r"^  (\d+) (true|inverted) (\S+)$")
SCAN_FLOP = re.compile(r"^ (SDFH\w+) \\?(\S+) +\((.*?)\);$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class DescriptionError(Exception):
    pass


def clock_of(chain):
    for clock, chains in CLOCKS.items():
        if chain in chains:
            return clock
    return None


def read_description(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DescriptionError(f"cannot read the chain description: {error}")

    headers = {}
    orders = {}
    current = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("#") or not line.strip():
            continue

        found = HEADER.match(line)
        if found:
            chain, clock, scan_in, scan_out, length = found.groups()
            chain = int(chain)
            if chain in headers:
                raise DescriptionError(f"{where}: chain {chain} described twice")
            if int(scan_in) != chain or int(scan_out) != chain:
                raise DescriptionError(f"{where}: chain {chain} is not on scan_in[{chain}] and scan_out[{chain}]")
            if clock != clock_of(chain):
                raise DescriptionError(f"{where}: chain {chain} is on {clock}, not {clock_of(chain)}")
            headers[chain] = (clock, int(length))
            continue

        found = ORDER.match(line)
        if found:
            current = int(found.group(1))
            if current in orders:
                raise DescriptionError(f"{where}: order of chain {current} given twice")
            orders[current] = []
            continue

        found = FLOP.match(line)
        if found and current is not None:
            position, label, name = found.groups()
            flops = orders[current]
            if int(position) != len(flops):
                raise DescriptionError(f"{where}: position {position} in chain {current}, expected {len(flops)}")
            if label != ("inverted" if len(flops) % 2 else "true"):
                raise DescriptionError(f"{where}: position {position} marked {label}")
            flops.append(name)
            continue

        raise DescriptionError(f"{where}: line not understood: {line!r}")

    for chain in range(CHAINS):
        if chain not in headers:
            raise DescriptionError(f"chain {chain} has no header line")
        if chain not in orders:
            raise DescriptionError(f"chain {chain} has no order")
        if headers[chain][1] != len(orders[chain]):
            raise DescriptionError(
                f"chain {chain} has length {headers[chain][1]} but {len(orders[chain])} flops in its order")
    extra = (set(headers) | set(orders)) - set(range(CHAINS))
    if extra:
        raise DescriptionError(f"chains {sorted(extra)} are not scan ports")
    return headers, orders


def read_scan_flops(path):
    text = open(path).read()
    flops = {}
    for found in SCAN_FLOP.finditer(text):
        flops[found.group(2)] = (found.start(), found.end(), dict(PIN.findall(found.group(3))))
    return text, flops


def check_flops(orders, flops):
    described = set()
    for chain, names in orders.items():
        for position, name in enumerate(names):
            if name not in flops:
                raise DescriptionError(f"{name} (chain {chain}, position {position}) is not a scan flop of the netlist")
            described.add(name)
    missing = sorted(set(flops) - described)
    if missing:
        raise DescriptionError(f"{len(missing)} scan flops of the netlist are in no chain, first {missing[0]}")


def write_chains(arguments):
    headers, orders = read_description(arguments.description)
    _, flops = read_scan_flops(arguments.netlist)
    check_flops(orders, flops)

    lengths = [headers[chain][1] for chain in range(CHAINS)]
    lines = [
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int MAX_LENGTH = {max(lengths)};",
        "",
        "function automatic int chain_length(input int chain);",
        "  case (chain)",
    ]
    lines += [f"    {chain}: chain_length = {length};" for chain, length in enumerate(lengths)]
    lines += [
        "    default: chain_length = 0;",
        "  endcase",
        "endfunction",
        "",
        "function automatic string chain_clock(input int chain);",
        "  case (chain)",
    ]
    lines += [f"    {chain}: chain_clock = \"{headers[chain][0]}\";" for chain in range(CHAINS)]
    lines += [
        "    default: chain_clock = \"none\";",
        "  endcase",
        "endfunction",
    ]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"flush_bench: {CHAINS} chains, {sum(lengths)} flops, longest {max(lengths)}")


def write_break(arguments):
    _, orders = read_description(arguments.description)
    text, flops = read_scan_flops(arguments.netlist)
    if arguments.chain not in orders:
        raise DescriptionError(f"no chain {arguments.chain}")
    names = orders[arguments.chain]
    if arguments.skip < 1 or not arguments.skip <= arguments.position < len(names):
        raise DescriptionError(f"chain {arguments.chain} cannot skip {arguments.skip} flops before position "
                               f"{arguments.position}")
    target = names[arguments.position]
    start, end, pins = flops[target]
    instance = text[start:end]
    before = pins["SI"]

    # the flops before the target leave the chain, which is inverted if an odd number left
    if arguments.fault == "bypass":
        after = flops[names[arguments.position - arguments.skip]][2]["SI"]
        added = ""
    # the chain keeps its length and is inverted
    else:
        after = "flush_break_net"
        added = (f" wire {after};\n"
                 f" INVx1_ASAP7_75t_R flush_break_inverter (.A({before}),\n    .Y({after}));\n")

    edited = instance.replace(f".SI({before})", f".SI({after})", 1)
    if edited == instance or before.strip() == after.strip():
        raise DescriptionError(f"scan input of {target} was not changed")
    with open(arguments.output, "w") as output:
        output.write(text[:start] + added + edited + text[end:])
    print(f"flush_bench: {arguments.fault} at chain {arguments.chain} position {arguments.position} ({target}), "
          f"SI {before.strip()} -> {after.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("chains", "break"):
        command = commands.add_parser(name)
        command.add_argument("description")
        command.add_argument("netlist")
        command.add_argument("output")
        if name == "break":
            command.add_argument("--chain", type=int, required=True)
            command.add_argument("--position", type=int, required=True)
            command.add_argument("--fault", choices=("bypass", "inverter"), required=True)
            command.add_argument("--skip", type=int, default=1)
    arguments = parser.parse_args()

    try:
        if arguments.command == "chains":
            write_chains(arguments)
        else:
            write_break(arguments)
    except DescriptionError as error:
        print(f"flush_bench: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
