#!/usr/bin/env python3
import argparse
import sys

PASSED = 0
FAILED = 1
BROKEN = 2
TIMED_OUT = 3


def main():
    parser = argparse.ArgumentParser(description="Judges a netlist simulation by its exit status and the testbench's own verdict line.")
    parser.add_argument("name", help="the prefix of the testbench's lines, such as scan-shift")
    parser.add_argument("status", type=int, help="the simulator's exit status, 124 after a time-out")
    parser.add_argument("log")
    args = parser.parse_args()

    try:
        with open(args.log, errors="replace") as log:
            lines = log.read().splitlines()
    except OSError as error:
        print(f"{args.name}: FAIL no log ({error})")
        sys.exit(BROKEN)

    own = [line.strip() for line in lines if args.name + ": " in line]
    passes = [line for line in own if line.startswith(f"{args.name}: PASS")]
    fails = [line for line in own if f"{args.name}: FAIL" in line]

    for line in own:
        if line not in passes and line not in fails:
            print(line)

    if args.status == 124:
        print(f"{args.name}: FAIL time-out, see {args.log}")
        sys.exit(TIMED_OUT)
    if args.status == 0 and len(passes) == 1 and not fails:
        print(passes[0])
        sys.exit(PASSED)
    if fails:
        print(fails[-1][fails[-1].index(f"{args.name}: FAIL"):])
        sys.exit(FAILED)

    # no verdict of the testbench: the run broke before its end
    for line in lines[-10:]:
        print(f"  {line}")
    print(f"{args.name}: FAIL the simulation ended with status {args.status} and no verdict, see {args.log}")
    sys.exit(BROKEN)


if __name__ == "__main__":
    main()
