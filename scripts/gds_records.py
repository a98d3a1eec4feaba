#!/usr/bin/env python3
"""Compare two GDS files record by record, with the date stamps set aside."""

import struct
import sys

DATED = (0x01, 0x05)


def records(path):
    data = open(path, "rb").read()
    found = []
    offset = 0
    while offset < len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        body = data[offset + 4:offset + length]
        # BGNLIB and BGNSTR carry the dates the file was written
        found.append((kind, b"" if kind >> 8 in DATED else body))
        offset += length
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_records.py A.gds B.gds")
    first, second = records(sys.argv[1]), records(sys.argv[2])
    same = first == second
    print(f"gds_records: {len(first)} and {len(second)} records, "
          + ("equal but for dates" if same else "different"))
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
