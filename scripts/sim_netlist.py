#!/usr/bin/env python3
import argparse
import re
import sys

# The kit ships cell models for RVT only. Every LVT and SLVT cell has the
# same function as its RVT twin, so the copy for simulation names the twin.
THRESHOLD = re.compile(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b")


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist for simulation with the kit's RVT cell models.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if not re.search(r"^\s*module\s+tka_top\b", text, flags=re.M):
        sys.exit(f"sim_netlist: no module tka_top in {args.netlist}")

    text, renamed = THRESHOLD.subn(r"\1R", text)
    with open(args.copy, "w") as copy:
        copy.write(text)
    print(f"sim_netlist: {renamed} LVT and SLVT cells named by their RVT models")


if __name__ == "__main__":
    main()
