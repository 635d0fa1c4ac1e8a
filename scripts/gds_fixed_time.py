#!/usr/bin/env python3
# Copy of a GDS stream with fixed modification and access times in every library and structure header
import argparse
import hashlib
import struct
import sys
from pathlib import Path

# Record types whose data are the twelve 2-byte words of two dates (year, month, day, hour, minute, second)
DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
HEADER, ENDLIB = 0x00, 0x04
FIXED_TIME = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)

parser = argparse.ArgumentParser()
parser.add_argument("source", type=Path)
parser.add_argument("target", type=Path)
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"gds_fixed_time: {arguments.source}: {text}")


data = bytearray(arguments.source.read_bytes())
offset = 0
dated = {name: 0 for name in DATED.values()}
first = last = None
while offset < len(data):
    if offset + 4 > len(data):
        fail(f"a record header is cut off at byte {offset}")
    length, kind = struct.unpack_from(">HB", data, offset)
    if length < 4 or length % 2 or offset + length > len(data):
        fail(f"record of length {length} at byte {offset} does not fit the stream")
    if first is None:
        first = kind
    if kind in DATED:
        if length != 4 + len(FIXED_TIME):
            fail(f"{DATED[kind]} at byte {offset} holds {length - 4} bytes, not two dates")
        data[offset + 4:offset + length] = FIXED_TIME
        dated[DATED[kind]] += 1
    last = kind
    offset += length
    # Writers may pad the stream after ENDLIB with zeros
    if kind == ENDLIB:
        if any(data[offset:]):
            fail(f"data after ENDLIB at byte {offset}")
        break

if first != HEADER or last != ENDLIB:
    fail("the stream does not run from HEADER to ENDLIB")
if dated["BGNLIB"] != 1 or dated["BGNSTR"] == 0:
    fail(f"{dated['BGNLIB']} library and {dated['BGNSTR']} structure headers")

arguments.target.parent.mkdir(parents=True, exist_ok=True)
arguments.target.write_bytes(data)
print(f"Wrote {arguments.target}: {dated['BGNSTR']} structures, header times fixed at 2000-01-01 00:00:00, "
      f"SHA-256 {hashlib.sha256(data).hexdigest()[:16]}")
