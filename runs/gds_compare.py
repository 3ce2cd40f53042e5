#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out their dates.

The stream writer puts the time of writing into each BGNLIB and BGNSTR
record, so two builds of the same layout differ in those bytes alone. This
script hashes every record of each file with the twelve date words of those
records left out, prints the digest and record count of each file, and exits
0 only if both are equal. A file that ends inside a record, or a record
shorter than its header, is an error.

Usage: runs/gds_compare.py A.gds B.gds
"""
import hashlib
import sys

DATED = {0x01, 0x05}  # BGNLIB, BGNSTR


def digest(path):
    """SHA-256 over the records without dates, and the number of records."""
    with open(path, "rb") as stream:
        data = stream.read()
    sha = hashlib.sha256()
    count = 0
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: file ends inside a record header at byte {offset}")
        size = int.from_bytes(data[offset:offset + 2], "big")
        if size < 4 or offset + size > len(data):
            raise ValueError(f"{path}: bad record of {size} bytes at byte {offset}")
        record = data[offset:offset + size]
        if record[2] in DATED:
            record = record[:4]
        sha.update(record)
        count += 1
        offset += size
        if record[2] == 0x04:  # ENDLIB: padding may follow
            break
    if count == 0:
        raise ValueError(f"{path}: no records")
    return sha.hexdigest(), count


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    results = []
    for path in sys.argv[1:]:
        value, count = digest(path)
        print(f"{value}  {count:>10} records  {path}")
        results.append((value, count))
    if results[0] != results[1]:
        print("gds compare: DIFFERENT")
        return 1
    print("gds compare: EQUAL apart from the dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
