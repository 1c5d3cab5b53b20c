#!/usr/bin/env python3
# =============================================================================
# gds_date.py : one fixed date in every GDSII date record
# =============================================================================
"""Usage: python3 gds_date.py IN.gds [-o OUT.gds] [--date "2000-01-01 00:00:00"]

Without -o the file is rewritten in place. Exits 1, with a line starting
FAIL, on a truncated or malformed stream, and then writes nothing.
"""

import argparse
import datetime
import os
import struct
import sys
import tempfile

HEADER        = 0x0002
BGNLIB        = 0x0102
BGNSTR        = 0x0502
ENDSTR        = 0x0700
ENDLIB        = 0x0400
DATED         = (BGNLIB, BGNSTR)
SPECIAL       = (BGNLIB, BGNSTR, ENDSTR)
DATE_LENGTH   = 28
KNOWN         = frozenset((record << 8) | data_type for record in range(0x3C) for data_type in range(7))
RECORD_HEADER = struct.Struct(">HH")

class StreamError(Exception):
    pass


# =============================================================================
# Record walk
# =============================================================================

def records(data):
    """Offset, length and type of each record, through ENDLIB."""
    size = len(data)
    unpack = RECORD_HEADER.unpack_from
    layout = []
    append = layout.append
    offset = 0
    depth = 0
    while True:
        if offset + 4 > size:
            raise StreamError(f"stream ends at byte {size} inside a record header, before ENDLIB")
        length, kind = unpack(data, offset)
        if length < 4 or length & 1 or offset + length > size or kind not in KNOWN:
            fault(layout, offset, length, kind, size)
        if kind in SPECIAL:
            if kind in DATED and length != DATE_LENGTH:
                raise StreamError(f"date record 0x{kind:04x} at byte {offset} has length {length}, "
                                  f"not {DATE_LENGTH}")
            if kind == BGNSTR:
                depth += 1
            elif kind == ENDSTR:
                depth -= 1
            if depth not in (0, 1):
                raise StreamError(f"record 0x{kind:04x} at byte {offset} leaves structures unbalanced")
        append((offset, length, kind))
        offset += length
        if kind == ENDLIB:
            break

    if len(layout) < 2 or layout[0][2] != HEADER or layout[1][2] != BGNLIB:
        raise StreamError("stream does not start with HEADER and BGNLIB")
    if depth:
        raise StreamError("ENDLIB inside a structure")
    if any(data[offset:]):
        raise StreamError(f"{size - offset} bytes after ENDLIB are not zero padding")
    return layout


def fault(layout, offset, length, kind, size):
    where = f"record {len(layout)} at byte {offset}"
    if length < 4 or length & 1:
        raise StreamError(f"{where} has length {length}")
    if offset + length > size:
        raise StreamError(f"{where} (type 0x{kind:04x}) needs {length} bytes, {size - offset} left")
    raise StreamError(f"{where} has unknown type 0x{kind:04x}")


# =============================================================================
# Date rewrite
# =============================================================================

def fixed_date(data, date):
    fields = (date.year, date.month, date.day, date.hour, date.minute, date.second) * 2
    stamp = struct.pack(">12H", *fields)
    layout = records(data)
    result = bytearray(data)
    changed = 0
    for offset, length, kind in layout:
        if kind in DATED:
            changed += sum(old != new for old, new in zip(data[offset + 4:offset + length], stamp))
            result[offset + 4:offset + length] = stamp
    return result, stamp, layout, changed


def compare(before, layout, after, stamp):
    """Both streams must hold the same records, equal except for the dates."""
    new_layout = records(after)
    if len(new_layout) != len(layout):
        raise StreamError(f"{len(layout)} records before, {len(new_layout)} after")
    if new_layout != layout:
        first = next(old for old, new in zip(layout, new_layout) if old != new)
        raise StreamError(f"record at byte {first[0]} changed its header")

    # Bytes between date bodies are compared in runs, which covers every
    # other record and the padding without a slice per record.
    dated = [(offset, length) for offset, length, kind in layout if kind in DATED]
    start = 0
    for offset, length in dated + [(len(before), 0)]:
        if before[start:offset] != after[start:offset]:
            changed = next(index for index in range(start, offset) if before[index] != after[index])
            owner = max(record for record in layout if record[0] <= changed)
            raise StreamError(f"record 0x{owner[2]:04x} at byte {owner[0]} changed")
        if length and after[offset + 4:offset + length] != stamp:
            raise StreamError(f"date record at byte {offset} was not set")
        start = offset + length


def write(path, data):
    path = os.path.realpath(path)
    mode = os.stat(path).st_mode & 0o777 if os.path.exists(path) else 0o644
    handle, part = tempfile.mkstemp(prefix=".gds_date.", dir=os.path.dirname(path))
    try:
        with os.fdopen(handle, "wb") as stream:
            stream.write(data)
        os.chmod(part, mode)
        os.replace(part, path)
    except BaseException:
        os.unlink(part)
        raise


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("source")
    parser.add_argument("-o", "--output")
    parser.add_argument("--date", default="2000-01-01 00:00:00")
    arguments = parser.parse_args()
    target = arguments.output or arguments.source

    try:
        date = datetime.datetime.strptime(arguments.date, "%Y-%m-%d %H:%M:%S")
    except ValueError:
        sys.exit(f"gds_date: FAIL date '{arguments.date}' is not YYYY-MM-DD HH:MM:SS")
    try:
        with open(arguments.source, "rb") as stream:
            data = stream.read()
    except OSError as error:
        sys.exit(f"gds_date: FAIL can't read {arguments.source}: {error.strerror}")

    try:
        result, stamp, layout, changed = fixed_date(data, date)
        compare(data, layout, result, stamp)
    except StreamError as error:
        sys.exit(f"gds_date: FAIL {arguments.source}: {error}")

    write(target, result)
    count = sum(1 for record in layout if record[2] in DATED)
    print(f"gds_date: {count} date records set to {date:%Y-%m-%d %H:%M:%S} "
          f"({changed} bytes changed), wrote {target}")


if __name__ == "__main__":
    main()
