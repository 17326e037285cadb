#!/usr/bin/env python3
# usage: hold_move.py GLOBAL_ROUTE.txt ROUTED.txt [--below PS], on two outputs of scripts/hold_move.tcl
import argparse
import sys


def read(path):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            slacks[fields[0]] = float(fields[2])
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


def endpoint_class(pin):
    if pin.endswith("/SI"):
        return "scan input (SI)"
    if pin.endswith("/D"):
        return "data input (D)"
    return "other (partition and port pins)"


def quantile(values, fraction):
    return values[min(len(values) - 1, int(len(values) * fraction))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("global_route")
    parser.add_argument("routed")
    parser.add_argument("--below", type=float, default=30.0)
    args = parser.parse_args()
    routed_slacks = read(args.routed)
    moves = {}
    for pin, slack in read(args.global_route).items():
        if slack < args.below and pin in routed_slacks:
            moves.setdefault(endpoint_class(pin), []).append(routed_slacks[pin] - slack)
    if not moves:
        sys.exit("no endpoint below the bound in both files")
    print(f"{'class':34} {'endpoints':>9} {'worst':>7} {'0.5%':>7} {'1%':>7} {'median':>7}")
    for name in sorted(moves):
        values = sorted(moves[name])
        print(f"{name:34} {len(values):9d} {values[0]:7.1f} {quantile(values, 0.005):7.1f} "
              f"{quantile(values, 0.01):7.1f} {quantile(values, 0.5):7.1f}")


if __name__ == "__main__":
    main()
