#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# repeat_check.py : byte comparison of two final and GDS builds
# ----------------------------------------------------------------------------
#
# usage: repeat_check.py FIRST SECOND [--reference FOLDER] FILE...
#
# Every FILE must exist in both folders with the same bytes. The reference
# folder, where given, is only reported against and fails nothing.

import hashlib
import os
import sys


def fail(detail):
    sys.exit("repeat_check.py: " + detail)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# First differing offset and the count of differing bytes over the shorter
# length, to tell a header field from a reordered body.
def differences(first, second):
    offset = None
    count = 0
    position = 0
    with open(first, "rb") as one, open(second, "rb") as two:
        while True:
            block_one = one.read(1 << 20)
            block_two = two.read(1 << 20)
            if not block_one or not block_two:
                break
            if block_one == block_two:
                position += len(block_one)
                continue
            for index, (left, right) in enumerate(zip(block_one, block_two)):
                if left != right:
                    count += 1
                    if offset is None:
                        offset = position + index
            position += min(len(block_one), len(block_two))
    return offset, count


def main():
    arguments = sys.argv[1:]
    reference = None
    if "--reference" in arguments:
        index = arguments.index("--reference")
        if index + 1 >= len(arguments):
            fail("--reference needs a folder")
        reference = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) < 3:
        fail("usage: repeat_check.py FIRST SECOND [--reference FOLDER] FILE...")
    first, second, names = arguments[0], arguments[1], arguments[2:]

    # Hashes
    rows = []
    for name in names:
        paths = [os.path.join(first, name), os.path.join(second, name)]
        for path in paths:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                fail("missing or empty " + path)
        sizes = [os.path.getsize(path) for path in paths]
        hashes = [digest(path) for path in paths]
        known = "-"
        if reference is not None:
            reference_path = os.path.join(reference, name)
            if not os.path.isfile(reference_path):
                known = "missing"
            else:
                known = "same" if digest(reference_path) == hashes[0] else "differs"
        rows.append((name, paths, sizes, hashes, known))

    # Table
    failed = 0
    print("%-14s %-6s %12s %12s  %-64s  %-9s %s" % ("file", "build", "bytes", "first diff", "sha256",
                                                    "result", "reference"))
    for name, paths, sizes, hashes, known in rows:
        same = sizes[0] == sizes[1] and hashes[0] == hashes[1]
        where = "-"
        if not same:
            failed += 1
            offset, count = differences(paths[0], paths[1])
            if offset is None:
                offset = min(sizes)
            where = str(offset)
        result = "same" if same else "DIFFERS"
        print("%-14s %-6s %12d %12s  %-64s  %-9s %s" % (name, "first", sizes[0], where, hashes[0], result, known))
        print("%-14s %-6s %12d %12s  %-64s" % ("", "second", sizes[1], where, hashes[1]))
        if not same:
            print("%-14s %d of %d bytes differ, sizes %d and %d" % ("", count, min(sizes), sizes[0], sizes[1]))

    # Verdict
    if failed:
        print("FAIL  repeat  %d of %d files differ between %s and %s" % (failed, len(rows), first, second))
        sys.exit(1)
    print("PASS  repeat  %d files equal byte for byte in %s and %s" % (len(rows), first, second))


if __name__ == "__main__":
    main()
