"""Sums the output of flow/wire_sources.tcl: all signal nets, and those
longer than a threshold by source, with bus and array indices and the
numbers of generated names folded. Usage: wire_sources.py FILE [UM [ROWS]].
Fails on an unreadable line or an empty file."""
import collections
import re
import sys


def main():
    threshold = float(sys.argv[2]) if len(sys.argv) > 2 else 500.0
    rows = int(sys.argv[3]) if len(sys.argv) > 3 else 20
    total = 0.0
    count = 0
    long_total = 0.0
    long_count = 0
    length = collections.Counter()
    nets = collections.Counter()
    for line in open(sys.argv[1]):
        fields = line.split()
        if len(fields) != 3 or not re.match(r'\d+(\.\d+)?$', fields[0]):
            sys.exit('wire_sources.py: unreadable line: ' + line.strip())
        value = float(fields[0])
        total += value
        count += 1
        if value <= threshold:
            continue
        long_total += value
        long_count += 1
        source = re.sub(r'\\?\[\d+\\?\]', '[]', fields[1])
        source = re.sub(r'^_\d+_$', '(gate)', source)
        source = re.sub(r'\d+', '#', source)
        length[source] += value
        nets[source] += 1
    if count == 0:
        sys.exit('wire_sources.py: no nets in ' + sys.argv[1])
    print(f'{count} signal nets, {total / 1e6:.3f} m')
    print(f'{long_count} nets over {threshold:.0f} um, {long_total / 1e6:.3f} m')
    for source, value in length.most_common(rows):
        print(f'{value / 1e6:8.3f} m {nets[source]:6d} {source}')


if __name__ == '__main__':
    main()
