#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out the dates of the library and its structures.

Two layouts written from the same database at different times differ only in the BGNLIB and BGNSTR records,
which hold the dates. The script prints how many records it read and how many others differ, and exits 1 when
any other record differs, when the files have different numbers of records, or when a file cannot be parsed.

    python3 runs/gds_compare.py A.gds B.gds
"""
import struct
import sys

DATE_RECORDS = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    out = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record at byte {offset} has a length of {length}")
        out.append((kind, data[offset:offset + length]))
        offset += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            break
    if not out or out[-1][0] != 0x0400:
        raise ValueError(f"{path}: no ENDLIB record")
    return out


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    if len(argv) != 2:
        print("usage: gds_compare.py A.gds B.gds", file=sys.stderr)
        return 2
    try:
        first, second = records(argv[0]), records(argv[1])
    except (OSError, ValueError) as error:
        print(f"gds-compare: {error}", file=sys.stderr)
        return 1
    dates = sum(1 for kind, _ in first if kind in DATE_RECORDS)
    differ = sum(1 for (ka, ra), (kb, rb) in zip(first, second) if ra != rb and not (ka == kb and ka in DATE_RECORDS))
    same_count = len(first) == len(second)
    print(f"gds-compare: {len(first)} and {len(second)} records, {dates} date records left out, "
          f"{differ} other records differ: {'PASS' if same_count and differ == 0 else 'FAIL'}")
    return 0 if same_count and differ == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
