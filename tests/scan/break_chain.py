#!/usr/bin/env python3
"""Scan chain fault insertion"""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent


def instance(text, name):
    for form in (re.escape("\\" + name + " "), re.escape(name) + r"\s"):
        match = re.search(r"^\s*\S+\s+" + form + r"\s*\((.*?)\);", text, re.M | re.S)
        if match:
            return match
    sys.exit(f"break_chain: no instance {name}")


def pin(text, match, name):
    found = re.search(r"\." + name + r"\(([^()]*)\)", match.group(1))
    if found is None:
        sys.exit(f"break_chain: no pin {name} on {match.group(0).split()[1]}")
    return match.start(1) + found.start(1), match.start(1) + found.end(1)


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one scan fault")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--swap-si", nargs=2, metavar="FLOP", help="swap the scan inputs of two flops")
    parser.add_argument("--reconnect", nargs=3, metavar=("INSTANCE", "PIN", "NET"),
                        help="connect one pin to another net or a constant")
    args = parser.parse_args()

    output = Path(args.output).resolve()
    build = (ROOT / "build").resolve()
    if build not in output.parents:
        sys.exit(f"break_chain: write under {build} only")
    text = Path(args.netlist).read_text()

    # Swap two SI connections
    if args.swap_si:
        first = pin(text, instance(text, args.swap_si[0]), "SI")
        second = pin(text, instance(text, args.swap_si[1]), "SI")
        (low, low_net), (high, high_net) = sorted([(first, text[slice(*first)]), (second, text[slice(*second)])])
        text = text[:low[0]] + high_net + text[low[1]:high[0]] + low_net + text[high[1]:]
        print(f"break_chain: swapped SI nets {low_net.strip()} and {high_net.strip()}")

    # Move one pin
    if args.reconnect:
        name, port, net = args.reconnect
        span = pin(text, instance(text, name), port)
        print(f"break_chain: {name}/{port} moved from {text[slice(*span)].strip()} to {net}")
        text = text[:span[0]] + net + text[span[1]:]

    if not (args.swap_si or args.reconnect):
        sys.exit("break_chain: give --swap-si or --reconnect")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(f"break_chain: wrote {output}")


if __name__ == "__main__":
    main()
