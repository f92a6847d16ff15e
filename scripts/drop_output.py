#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a flat netlist in which the named outputs are internal wires.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # the port list ends at the first ");"
    header, separator, body = text.partition(");")
    if not separator or not header.lstrip().startswith("module"):
        sys.exit(f"drop_output: {args.netlist} does not start with a module header")

    for port in args.ports:
        name = re.escape(port)
        header, listed = re.subn(rf",\s*{name}\b(?!\[)|\b{name}\b\s*,", "", header, count=1)
        body, declared = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{name}\s*;",
                                 rf"\1wire\2 {port};", body, count=1, flags=re.M)
        if listed != 1 or declared != 1:
            sys.exit(f"drop_output: output {port} not found in {args.netlist}")

    with open(args.copy, "w") as copy:
        copy.write(header + separator + body)


if __name__ == "__main__":
    main()
