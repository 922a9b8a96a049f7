#!/usr/bin/env python3
# Layout digests, GDS without time stamps

import argparse
import hashlib
import struct
import sys

# Records whose data are the dates of the library and of each cell
DATED = {0x0102, 0x0502}
END_OF_LIBRARY = 0x0400


def gds_digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            sys.exit(f"digest: bad record length {length} at byte {offset} of {path}")
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        offset += length
        if kind == END_OF_LIBRARY:
            return sha.hexdigest()
    sys.exit(f"digest: {path} has no end of library")


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


parser = argparse.ArgumentParser(description="Digest layouts, or check them against a list of digests.")
parser.add_argument("files", nargs="*")
parser.add_argument("--check", help="file of 'digest  path' lines to compare with")
args = parser.parse_args()

for name in args.files:
    print(f"{digest(name)}  {name}")

if args.check:
    failed = 0
    checked = 0
    for line in open(args.check):
        if not line.strip() or line.startswith("#"):
            continue
        expected, path = line.split()
        found = digest(path)
        checked += 1
        if found == expected:
            print(f"digest: {path} equals the release's")
        else:
            print(f"digest: FAIL {path} is {found}, the release's is {expected}")
            failed += 1
    if checked == 0:
        sys.exit("digest: FAIL no digest to check")
    if failed:
        sys.exit(f"digest: FAIL {failed} of {checked} layouts differ from the releases")
    print(f"digest: PASS, {checked} files equal the releases'")
