#!/usr/bin/env python3
"""Write a one-box GDS library with a given date and box corner, for the build comparison's cut."""

import struct
import sys


def record(kind, body=b""):
    return struct.pack(">HH", len(body) + 4, kind) + body


def main():
    path, year, corner = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    date = struct.pack(">12h", year, 1, 1, 0, 0, 0, year, 1, 1, 0, 0, 0)
    points = [(0, 0), (corner, 0), (corner, 100), (0, 100), (0, 0)]
    data = b"".join([
        record(0x0002, struct.pack(">h", 600)),
        record(0x0102, date),
        record(0x0206, b"cut\0"),
        record(0x0305, bytes.fromhex("3e4189374bc6a7f03944b82fa09b5a51")),
        record(0x0502, date),
        record(0x0606, b"box\0"),
        record(0x0800),
        record(0x0D02, struct.pack(">h", 1)),
        record(0x0E02, struct.pack(">h", 0)),
        record(0x1003, b"".join(struct.pack(">ii", x, y) for x, y in points)),
        record(0x1100),
        record(0x0700),
        record(0x0400),
    ])
    open(path, "wb").write(data)


if __name__ == "__main__":
    main()
