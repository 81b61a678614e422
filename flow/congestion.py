"""Sums a global router's congestion report (global_route
-congestion_report_file) in squares of 400 um, north row first, and by the
named nets that cross the overflowing tiles, with bus and array indices
folded. Usage: congestion.py REPORT [NETS]. Fails on an unreadable entry."""
import collections
import re
import sys

SQUARE = 400.0


def main():
    entries = open(sys.argv[1]).read().split('violation type:')[1:]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 20
    total = 0
    squares = collections.Counter()
    nets = collections.Counter()
    for entry in entries:
        overflow = re.search(r'overflow:(\d+)', entry)
        box = re.search(r'bbox = \(([\d.]+), ([\d.]+)\)', entry)
        if not overflow or not box:
            sys.exit('congestion.py: unreadable entry: ' + entry[:200])
        value = int(overflow.group(1))
        total += value
        x, y = float(box.group(1)), float(box.group(2))
        squares[(int(y // SQUARE), int(x // SQUARE))] += value
        names = set()
        for name in re.findall(r'net:(\S+)', entry):
            if re.match(r'(_\d+_|net\d+|fanout_net_\d+)$', name):
                continue
            names.add(re.sub(r'\[\d+\]', '[]', name.replace('\\', '')))
        for name in names:
            nets[name] += value
    print(f'overflow in the report: {total}')
    rows = max([r for r, _ in squares] + [0])
    columns = max([c for _, c in squares] + [0])
    for row in range(rows, -1, -1):
        print(' '.join(f'{squares[(row, column)]:6d}' for column in range(columns + 1)))
    for name, value in nets.most_common(count):
        print(f'{value:7d} {name}')


if __name__ == '__main__':
    main()
