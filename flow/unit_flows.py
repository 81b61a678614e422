import collections
import re
import sys

LINE = re.compile(r'(\S+) (\S+) (\d+\.\d+) (\d+\.\d+) (\S+)$')


def main():
    if len(sys.argv) < 2:
        sys.exit('usage: unit_flows.py TABLE [ROWS]')
    rows = int(sys.argv[2]) if len(sys.argv) > 2 else 30
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        sys.exit(f'unit_flows.py: {error}')

    horizontal = collections.Counter()
    vertical = collections.Counter()
    nets = collections.defaultdict(set)
    all_nets = set()
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            sys.exit(f'unit_flows.py: line {number} unreadable: {line}')
        source, sink, across, up, net = match.groups()
        pair = tuple(sorted((source, sink)))
        horizontal[pair] += float(across)
        vertical[pair] += float(up)
        nets[pair].add(net)
        all_nets.add(net)
    if not all_nets:
        sys.exit(f'unit_flows.py: {sys.argv[1]} is empty')

    total_h = sum(horizontal.values())
    total_v = sum(vertical.values())
    print(f'{len(all_nets)} nets of 200 um or more, {total_h / 1e6:.3f} m horizontal and {total_v / 1e6:.3f} m vertical')
    print('each net\'s bounding box is split over driver-to-load unit pairs by load pins; cells added by the')
    print('flow count with the unit that drives them and the units that they feed')

    def table(pairs, count):
        print(f'{"unit pair":56s} {"horiz m":>8s} {"vert m":>8s} {"nets":>6s}')
        ranked = sorted(pairs, key=lambda pair: horizontal[pair] + vertical[pair], reverse=True)
        for pair in ranked[:count]:
            name = pair[0] if pair[0] == pair[1] else f'{pair[0]} - {pair[1]}'
            print(f'{name:56s} {horizontal[pair] / 1e6:8.4f} {vertical[pair] / 1e6:8.4f} {len(nets[pair]):6d}')

    between = [pair for pair in horizontal if pair[0] != pair[1]]
    within = [pair for pair in horizontal if pair[0] == pair[1]]
    share = sum(horizontal[pair] + vertical[pair] for pair in between) / (total_h + total_v)
    print()
    print(f'between units: {len(between)} pairs, {100 * share:.1f}% of the wire')
    table(between, rows)
    print()
    print(f'within one unit: {len(within)} units')
    table(within, 10)


if __name__ == '__main__':
    main()
