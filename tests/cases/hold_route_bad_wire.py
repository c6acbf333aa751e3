#!/usr/bin/env python3
"""Write a copy of a DEF in which one net off the list has a Metal3 wire moved by one track."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--nets', required=True, help='nets that must keep their wires')
    parser.add_argument('--output', required=True)
    parser.add_argument('--shift', type=int, default=420, help='database units upwards')
    args = parser.parse_args()

    with open(args.nets) as handle:
        listed = {line.split('#', 1)[0].strip() for line in handle} - {''}
    with open(args.def_file) as handle:
        text = handle.read()
    start = re.search(r'^NETS \d+ ;\n', text, re.M).end()
    wire = re.compile(r'^(\s+NEW Metal3 \( (\d+) )(\d+)( \) \( (\d+) \* \))', re.M)
    for match in wire.finditer(text, start):
        head = text.rfind('\n    - ', start, match.start())
        owner = text[head + 7:text.index(' ', head + 7)] if head >= 0 else None
        if owner and owner not in listed:
            moved = f'{match.group(1)}{int(match.group(3)) + args.shift}{match.group(4)}'
            with open(args.output, 'w') as handle:
                handle.write(text[:match.start()] + moved + text[match.end():])
            print(f'net {owner}: {match.group(0).strip()} now {moved.strip()}')
            return 0
    print('no Metal3 wire found on a net off the list', file=sys.stderr)
    return 1


if __name__ == '__main__':
    sys.exit(main())
