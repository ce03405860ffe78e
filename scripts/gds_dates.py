#!/usr/bin/env python3
"""Whether a streamed GDS equals an earlier one that is known only by its sha256.

KLayout writes the time of streaming into the BGNLIB record and into every BGNSTR record, so two streams of the
same database differ in those dates alone. This script sets every such date in a copy of the GDS to each second
of the given interval in turn and compares the sha256 with the expected one. It prints the matching time, or
fails when no second of the interval matches, when the file is no GDS, or when its records carry different dates.

Usage: $PYTHON_EXE scripts/gds_dates.py GDS SHA256 'YYYY-MM-DD HH:MM:SS' 'YYYY-MM-DD HH:MM:SS'
"""

import datetime
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def fail(message):
    print(f"gds_dates: {message}", file=sys.stderr)
    sys.exit(1)


def date_fields(data):
    offsets, stamps = [], set()
    position = 0
    while True:
        if position + 4 > len(data):
            fail("the file ends before ENDLIB")
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            fail(f"record of {length} bytes at {position} is not GDS")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                fail(f"date record of {length} bytes at {position}")
            offsets.append(position + 4)
            stamps.add(bytes(data[position + 4:position + 28]))
        if record == ENDLIB:
            break
        position += length
    if not offsets or data[0:4] != b"\x00\x06\x00\x02":
        fail("no HEADER or no date record")
    if len(stamps) != 1:
        fail(f"{len(stamps)} different dates in the records")
    return offsets


def main():
    if len(sys.argv) != 5:
        fail("usage: gds_dates.py GDS SHA256 FIRST LAST")
    path, expected = sys.argv[1], sys.argv[2].lower()
    try:
        first = datetime.datetime.fromisoformat(sys.argv[3])
        last = datetime.datetime.fromisoformat(sys.argv[4])
        data = bytearray(open(path, "rb").read())
    except (ValueError, OSError) as error:
        fail(str(error))
    offsets = date_fields(data)

    moment = first
    while moment <= last:
        fields = (moment.year, moment.month, moment.day, moment.hour, moment.minute, moment.second)
        stamp = struct.pack(">12h", *fields, *fields)
        for offset in offsets:
            data[offset:offset + 24] = stamp
        if hashlib.sha256(data).hexdigest() == expected:
            print(f"{path}: equal to {expected} with every date set to {moment} ({len(offsets)} records)")
            return
        moment += datetime.timedelta(seconds=1)
    fail(f"{path}: no date from {first} to {last} gives {expected}")


main()
