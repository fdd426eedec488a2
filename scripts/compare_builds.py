#!/usr/bin/env python3
"""Compare built views of two build folders byte for byte; GDS files skip only their date fields."""

import argparse
import struct
import sys

DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def gds_records(path):
    data = open(path, "rb").read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset}")
        yield offset, kind, data[offset + 4:offset + length]
        offset += length
        if kind == 0x0400:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def compare_gds(reference, built):
    """The first difference outside the date fields, or None."""
    dates = 0
    reference_records = gds_records(reference)
    for index, (offset, kind, body) in enumerate(gds_records(built)):
        try:
            _, reference_kind, reference_body = next(reference_records)
        except StopIteration:
            return f"record {index} at byte {offset} has no counterpart", dates
        if kind != reference_kind or (kind not in DATED and body != reference_body):
            return f"record {index} at byte {offset} differs (type {kind:#06x} against {reference_kind:#06x})", dates
        if kind in DATED and body != reference_body:
            dates += 1
    if next(reference_records, None) is not None:
        return "the reference has more records", dates
    return None, dates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="build folder of the reference release")
    parser.add_argument("built", help="build folder to compare")
    parser.add_argument("files", nargs="+", help="paths below both build folders")
    arguments = parser.parse_args()

    failures = 0
    for name in arguments.files:
        reference = f"{arguments.reference}/{name}"
        built = f"{arguments.built}/{name}"
        try:
            if name.endswith(".gds"):
                difference, dates = compare_gds(reference, built)
                detail = f"equal but for {dates} date records" if difference is None else difference
            else:
                equal = open(reference, "rb").read() == open(built, "rb").read()
                difference = None if equal else "bytes differ"
                detail = "byte-equal" if equal else difference
        except (OSError, ValueError) as error:
            difference = detail = str(error)
        print(f"{'PASS' if difference is None else 'FAIL'} {name}: {detail}")
        failures += difference is not None
    if failures:
        sys.exit(f"compare_builds: {failures} of {len(arguments.files)} views differ")
    print(f"compare_builds: {len(arguments.files)} views equal")


if __name__ == "__main__":
    main()
