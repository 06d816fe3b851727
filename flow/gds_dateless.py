#!/usr/bin/env python3
"""Copy a GDS with the dates of its library and structure headers set to zero."""

import os
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATES = 24


def dateless(data):
    stream = bytearray(data)
    offset = 0
    structures = 0
    ended = False
    first = True
    while offset < len(stream):
        if offset + 4 > len(stream):
            raise ValueError(f"record header cut off at byte {offset}")
        length, kind = struct.unpack_from(">HH", stream, offset)
        if length < 4 or length % 2 or offset + length > len(stream):
            raise ValueError(f"record 0x{kind:04x} at byte {offset} has length {length}")
        if first and kind != HEADER:
            raise ValueError(f"first record is 0x{kind:04x}, not HEADER")
        first = False

        # Both headers hold a modification and an access date of six words each.
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise ValueError(f"date record 0x{kind:04x} at byte {offset} has length {length}")
            stream[offset + 4:offset + length] = bytes(DATES)
            structures += kind == BGNSTR
        offset += length
        if kind == ENDLIB:
            ended = True
            break

    # KLayout pads the stream to whole blocks with zeros after ENDLIB.
    if not ended:
        raise ValueError("no ENDLIB record")
    if any(stream[offset:]):
        raise ValueError(f"data after ENDLIB at byte {offset}")
    return bytes(stream), structures


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_dateless.py IN.gds OUT.gds")
    source, target = sys.argv[1:]
    with open(source, "rb") as stream:
        data, structures = dateless(stream.read())
    part = target + ".part"
    with open(part, "wb") as stream:
        stream.write(data)
    os.replace(part, target)
    print(f"NIU GDS: {target} written from {source}, dates of the library and {structures} structures set to zero")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"gds_dateless.py: {error}")
