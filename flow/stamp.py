#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py : content stamp of a stage's inputs
# ----------------------------------------------------------------------------

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.stderr.write("usage: stamp.py STAMP [NAME=VALUE | FILE]...\n")
        sys.exit(1)
    stamp, items = sys.argv[1], sys.argv[2:]

    lines = []
    for item in items:
        if "=" in item and not os.path.exists(item):
            lines.append("value " + item)
            continue
        if not os.path.isfile(item):
            sys.stderr.write("stamp.py: missing input " + item + "\n")
            sys.exit(1)
        digest = hashlib.sha256()
        with open(item, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(digest.hexdigest() + " " + item)
    text = "\n".join(lines) + "\n"

    # Rewrite only on a change, so that make sees a new date only then.
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
