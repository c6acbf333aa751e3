#!/usr/bin/env python3
"""Compare two GDS files record by record, apart from the dates that the writer stamps.

The library and structure headers (BGNLIB, BGNSTR) carry the time of the run that wrote
the file, so two runs of the same layout differ there alone. Exit 0 when every other byte
is equal, 1 when anything else differs.
"""

import argparse
import hashlib
import struct
import sys

DATED = {0x0102: 'BGNLIB', 0x0502: 'BGNSTR'}


def records(path):
    data = open(path, 'rb').read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f'{path}: truncated record at byte {offset}')
        length, kind = struct.unpack('>HH', data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f'{path}: bad record length {length} at byte {offset}')
        yield offset, kind, data[offset:offset + length]
        offset += length
        if kind == 0x0400:
            break


def undated_digest(path):
    digest = hashlib.sha256()
    dates = 0
    for _, kind, record in records(path):
        if kind in DATED:
            record = record[:4] + bytes(len(record) - 4)
            dates += 1
        digest.update(record)
    return digest.hexdigest(), dates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('first')
    parser.add_argument('second')
    args = parser.parse_args()
    results = []
    for path in (args.first, args.second):
        whole = hashlib.sha256(open(path, 'rb').read()).hexdigest()
        undated, dates = undated_digest(path)
        results.append(undated)
        print(f'{path}: sha256 {whole}, without its {dates} dates {undated}')
    if results[0] != results[1]:
        print('the files differ beyond their dates')
        return 1
    print('the files are equal but for their dates')
    return 0


if __name__ == '__main__':
    sys.exit(main())
