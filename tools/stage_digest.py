#!/usr/bin/env python3
"""SHA-256 of each stage's database and of the GDS, in a form that two builds can compare.

A database (.odb) is hashed byte for byte: it holds no date and no path of the checkout. A GDS file
carries the time it was written in its BGNLIB and BGNSTR records (the last modification and last
access dates, twelve 2-byte fields each); those fields are read as zeros and every other record,
the library name and units included, is hashed as written. A GDS record that cannot be parsed
fails the digest.

    tools/stage_digest.py FILE...   prints one line per file: SHA-256, form, file
"""
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at byte {offset}")
            record = record[:4] + bytes(24)
        digest.update(record)
        offset += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    if any(data[offset:]):
        raise ValueError(f"{path}: data after ENDLIB")
    return digest.hexdigest(), "gds-dates-zeroed"


def file_digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest(), "bytes"


def main(paths):
    if not paths:
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    for path in paths:
        if path.endswith(".gds"):
            value, form = gds_digest(path)
        else:
            value, form = file_digest(path)
        print(f"{value}  {form}  {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
