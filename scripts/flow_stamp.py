#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE that the stage depends on")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for setting in sorted(args.setting):
        digest.update(setting.encode() + b"\0")
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"flow_stamp: missing input {path}")
        digest.update(str(path).encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    line = digest.hexdigest() + "\n"

    if args.stamp.is_file() and args.stamp.read_text() == line:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(line)


if __name__ == "__main__":
    main()
