#!/usr/bin/env python3
"""Write a hash of a stage's inputs, and touch the stamp only when that hash changes.

make then reruns a stage when the content of its inputs changes, not their dates.
A FILE:LABEL argument takes only the lines of FILE under the comment '# LABEL' (up to
the next bare label) together with the lines above the first label.
"""

import hashlib
import os
import re
import sys

LABEL = re.compile(r"^# ([a-z][a-z ]*)$")


def section(path, label):
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    kept = []
    current = None
    found = False
    for line in lines:
        match = LABEL.match(line.rstrip("\n"))
        if match:
            current = match.group(1)
            found = found or current == label
        if current is None or current == label:
            kept.append(line)
    if not found:
        raise SystemExit("stamp: %s has no section '# %s'" % (path, label))
    return "".join(kept).encode()


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: stamp.py STAMP INPUT... [--text TEXT]")
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    arguments = sys.argv[2:]
    index = 0
    while index < len(arguments):
        argument = arguments[index]
        if argument == "--text":
            digest.update(b"text\0" + arguments[index + 1].encode() + b"\0")
            index += 2
            continue
        path, _, label = argument.partition(":")
        if not os.path.isfile(path):
            raise SystemExit("stamp: input %s is missing" % path)
        digest.update(argument.encode() + b"\0")
        if label:
            digest.update(section(path, label))
        else:
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
        digest.update(b"\0")
        index += 1
    value = digest.hexdigest() + "\n"
    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == value:
                return 0
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value)
    return 0


if __name__ == "__main__":
    sys.exit(main())
