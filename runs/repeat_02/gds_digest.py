#!/usr/bin/env python3
# GDS digest without time stamps

import hashlib
import sys

# BGNLIB and BGNSTR carry the modification and access times of the stream
STAMPED = {0x01, 0x05}


def digest(path):
    data = open(path, "rb").read()
    if len(data) < 4:
        sys.exit(f"gds_digest: {path} is empty or not a stream")
    hasher = hashlib.sha256()
    position, records, stamps = 0, 0, 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_digest: {path} ends inside a record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_digest: {path} has a record of length {length} at byte {position}")
        record = data[position:position + length]
        if kind in STAMPED:
            record = record[:4] + bytes(length - 4)
            stamps += 1
        hasher.update(record)
        position += length
        records += 1
        if kind == 0x04:
            break
    print(f"gds_digest: {path}: {records} records, {stamps} time stamps blanked")
    return hasher.hexdigest()


if len(sys.argv) != 3:
    sys.exit("usage: gds_digest.py FIRST.gds SECOND.gds")
first, second = digest(sys.argv[1]), digest(sys.argv[2])
print(f"gds_digest: {first}\ngds_digest: {second}")
if first != second:
    print("FAIL gds_digest: the streams differ beyond their time stamps")
    sys.exit(1)
print("PASS gds_digest: the streams are equal but for their time stamps")
