#!/usr/bin/env python3
"""Whether two GDS files hold the same records apart from their time stamps

The GDS writer stamps the library header and each cell header with the time of writing, so two builds of one
layout differ byte for byte. This compares the files record by record with the bodies of those two record types
(BGNLIB and BGNSTR) blanked, and exits 1 when anything else differs and 2 when a file is not a readable stream.
"""

import hashlib
import sys

STAMPED_RECORDS = (b'\x01\x02', b'\x05\x02')


def digest(path):
    """Digest of the stream with its time stamps blanked, and the count of stamped records"""
    with open(path, 'rb') as handle:
        data = handle.read()
    if not data:
        raise ValueError(f'{path}: empty file')
    blanked = hashlib.sha256()
    stamps = 0
    offset = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], 'big')
        if length < 4 or offset + length > len(data):
            raise ValueError(f'{path}: record of length {length} at byte {offset} does not fit the file')
        kind = data[offset + 2:offset + 4]
        body = data[offset + 4:offset + length]
        if kind in STAMPED_RECORDS:
            body = bytes(len(body))
            stamps += 1
        blanked.update(data[offset:offset + 4])
        blanked.update(body)
        offset += length
    if stamps == 0:
        raise ValueError(f'{path}: no library or cell header found')
    return blanked.hexdigest(), stamps


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: gds_same.py FIRST.gds SECOND.gds')
    first, second = sys.argv[1:]
    try:
        first_digest, first_stamps = digest(first)
        second_digest, second_stamps = digest(second)
    except (OSError, ValueError) as error:
        print(f'error: {error}')
        sys.exit(2)
    if first_digest == second_digest:
        print(f'same apart from {first_stamps} time stamps: {first} {second}')
        return
    print(f'DIFFER beyond the time stamps: {first} ({first_stamps} stamped records) {second} ({second_stamps})')
    sys.exit(1)


if __name__ == '__main__':
    main()
