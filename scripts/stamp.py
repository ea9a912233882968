#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def add_file(digest, path):
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    digest.update(b"\0")


def add_path(digest, path):
    if os.path.isdir(path):
        for root, folders, files in os.walk(path):
            folders.sort()
            for name in sorted(files):
                add_file(digest, os.path.join(root, name))
    else:
        add_file(digest, path)


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite STAMP only when the content of the inputs has changed, so that make "
        "redoes a stage on a change of content and not of date.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*", help="files or folders")
    parser.add_argument("--text", action="append", default=[], help="settings that count as input too")
    args = parser.parse_intermixed_args()

    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stamp: missing input {' '.join(missing)} for {args.stamp}")
    if not args.inputs and not args.text:
        sys.exit(f"stamp: no input given for {args.stamp}")

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for path in args.inputs:
        add_path(digest, path)
    line = digest.hexdigest() + "\n"

    try:
        with open(args.stamp) as handle:
            if handle.read() == line:
                return
    except FileNotFoundError:
        pass

    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    partial = args.stamp + ".partial"
    with open(partial, "w") as handle:
        handle.write(line)
    os.replace(partial, args.stamp)


if __name__ == "__main__":
    main()
