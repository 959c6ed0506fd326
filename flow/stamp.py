#!/usr/bin/env python3
"""Stage input hash"""
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--setting", action="append", default=[])
    args = parser.parse_args()

    # Hash file contents and settings, never dates
    digest = hashlib.sha256()
    for setting in args.setting:
        digest.update(setting.encode() + b"\0")
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    text = digest.hexdigest() + "\n"

    # Rewrite only on a change, so that make sees the old date otherwise
    if os.path.isfile(args.stamp):
        with open(args.stamp) as stream:
            if stream.read() == text:
                return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as stream:
        stream.write(text)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
