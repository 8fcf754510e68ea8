#!/usr/bin/env python3
"""Set every time stamp of a GDSII stream to zero, in place, so that a layout written again from the same
database gives the same bytes.

A GDSII stream is a sequence of records, each a 2-byte length, a record type, a data type and its data.
BGNLIB and BGNSTR carry twelve 2-byte integers: the last modification and the last access, each as year,
month, day, hour, minute and second. Nothing else in the stream is touched.
"""
import argparse
import pathlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
STAMP_BYTES = 24


def zero_stamps(data):
    """The stream with its stamps set to zero, and how many records held stamps."""
    out = bytearray(data)
    position = 0
    stamped = 0
    while position < len(out):
        if position + 4 > len(out):
            raise ValueError(f"record header cut short at byte {position}")
        length, record, _ = struct.unpack_from(">HBB", out, position)
        if length < 4 or position + length > len(out):
            raise ValueError(f"record of {length} bytes at byte {position} runs past the stream")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + STAMP_BYTES:
                raise ValueError(f"time stamp record of {length} bytes at byte {position}")
            out[position + 4:position + 4 + STAMP_BYTES] = bytes(STAMP_BYTES)
            stamped += 1
        position += length
        if record == ENDLIB:
            # Anything after ENDLIB is padding to a block boundary.
            break
    else:
        raise ValueError("no ENDLIB record")
    if any(out[position:]):
        raise ValueError(f"{len(out) - position} bytes after ENDLIB are not padding")
    return bytes(out), stamped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    failed = 0
    for name in args.gds:
        path = pathlib.Path(name)
        try:
            data, stamped = zero_stamps(path.read_bytes())
        except (OSError, ValueError) as error:
            print(f"gds_stamp: {name}: {error}", file=sys.stderr)
            failed = 1
            continue
        if stamped == 0:
            print(f"gds_stamp: {name}: no BGNLIB or BGNSTR record", file=sys.stderr)
            failed = 1
            continue
        path.write_bytes(data)
        print(f"gds_stamp: {name}: {stamped} time stamps set to zero")
    return failed


if __name__ == "__main__":
    sys.exit(main())
