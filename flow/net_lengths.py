"""Sums flow/net_lengths.tcl's table: total half-perimeter length, the
share of nets by length band, and the nets over a length (default 200 um)
by driver master and by the named units among their cells. Usage:
net_lengths.py TABLE [MIN_UM]. Fails on an unreadable line or an empty
table."""
import collections
import re
import sys

BANDS = [20, 50, 100, 200, 500, 1000, float('inf')]


def main():
    minimum = float(sys.argv[2]) if len(sys.argv) > 2 else 200.0
    total = 0.0
    count = 0
    bands = collections.Counter()
    band_nets = collections.Counter()
    drivers = collections.Counter()
    driver_nets = collections.Counter()
    units = collections.Counter()
    for number, line in enumerate(open(sys.argv[1]), 1):
        fields = line.split()
        if len(fields) != 5:
            sys.exit('net_lengths.py: unreadable line %d: %s' % (number, line.strip()))
        length = float(fields[2])
        total += length
        count += 1
        band = next(b for b in BANDS if length < b)
        bands[band] += length
        band_nets[band] += 1
        if length >= minimum:
            driver = re.sub(r'_\d+$', '', fields[3])
            drivers[driver] += length
            driver_nets[driver] += 1
            units[fields[4] if fields[4] != '-' else '(unnamed cells only)'] += length
    if count == 0:
        sys.exit('net_lengths.py: empty table')
    print('nets %d, half-perimeter length %.3f m' % (count, total / 1e6))
    low = 0
    for band in BANDS:
        print('  %6s to %6s um: %6d nets, %.3f m' % (low, band, band_nets[band], bands[band] / 1e6))
        low = band
    long_total = sum(drivers.values())
    print('nets of %g um and more: %d, %.3f m; by driver' % (minimum, sum(driver_nets.values()), long_total / 1e6))
    for driver, length in drivers.most_common(12):
        print('  %8.3f m %6d nets  %s' % (length / 1e6, driver_nets[driver], driver))
    print('by named units among their cells')
    for unit, length in units.most_common(12):
        print('  %8.3f m  %s' % (length / 1e6, unit[:120]))


if __name__ == '__main__':
    main()
