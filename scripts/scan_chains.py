#!/usr/bin/env python3
import argparse
import re
import sys

CLOCKS = ("clk", "hclk")
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+\\?(\S+)\s+\(", flags=re.M)


def fail(message):
    sys.exit(f"scan-shift: FAIL {message}")


def read_chains(file_name):
    chains = {}
    try:
        chain_file = open(file_name)
    except OSError as error:
        fail(f"no chain list ({error})")
    with chain_file:
        for number, line in enumerate(chain_file, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                index, domain, length, inversions = int(fields[0]), fields[1], int(fields[2]), int(fields[3])
            except (IndexError, ValueError):
                fail(f"{file_name}:{number}: not 'index domain length inversions flops'")
            flops = fields[4:]
            if domain not in CLOCKS:
                fail(f"{file_name}:{number}: chain {index} on unknown clock {domain}")
            if length != len(flops) or length == 0:
                fail(f"{file_name}:{number}: chain {index} gives length {length} and lists {len(flops)} flip-flops")
            if index in chains:
                fail(f"{file_name}:{number}: chain {index} listed twice")
            chains[index] = (domain, length, inversions, flops)
    return chains


def main():
    parser = argparse.ArgumentParser(description="Checks the chain list of the stitched netlist and writes it as testbench parameters.")
    parser.add_argument("chains")
    parser.add_argument("include")
    parser.add_argument("--count", type=int, default=16)
    parser.add_argument("--netlist", help="the stitched netlist, whose scan flip-flops must all be listed")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if sorted(chains) != list(range(args.count)):
        fail(f"{args.chains} lists chains {sorted(chains)}, not 0 to {args.count - 1}")
    names = [flop for chain in chains.values() for flop in chain[3]]
    if len(names) != len(set(names)):
        fail(f"{len(names) - len(set(names))} flip-flops stand in more than one chain")

    if args.netlist:
        try:
            with open(args.netlist) as netlist:
                scan_flops = set(SCAN_FLOP.findall(netlist.read()))
            # spare flip-flops have their scan input tied and stand in no chain
            scan_flops = {name for name in scan_flops if not name.startswith("spare_")}
        except OSError as error:
            fail(f"no netlist ({error})")
        missing = scan_flops - set(names)
        unknown = set(names) - scan_flops
        if missing or unknown:
            fail(f"{len(missing)} scan flip-flops of {args.netlist} are in no chain "
                 f"(such as {sorted(missing)[:1]}), {len(unknown)} listed ones are not in it (such as {sorted(unknown)[:1]})")

    order = range(args.count)
    lengths = ", ".join(str(chains[index][1]) for index in order)
    inverting = ", ".join(str(chains[index][2] % 2) for index in order)
    on_hclk = ", ".join(str(int(chains[index][0] == "hclk")) for index in order)
    with open(args.include, "w") as include:
        include.write(f"localparam int CHAINS = {args.count};\n")
        include.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        include.write(f"localparam bit INVERTING [CHAINS] = '{{{inverting}}};\n")
        include.write(f"localparam bit ON_HCLK [CHAINS] = '{{{on_hclk}}};\n")
    print(f"scan-shift: {args.count} chains listed, {len(names)} flip-flops, lengths {min(c[1] for c in chains.values())} to {max(c[1] for c in chains.values())}")


if __name__ == "__main__":
    main()
