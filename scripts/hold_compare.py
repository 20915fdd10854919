#!/usr/bin/env python3
"""Hold paths of one block under several parasitics, endpoint by endpoint, from scripts/hold_paths.tcl reports.

The change in slack from the first report to each later one is split into clock skew (capture less launch
arrival) and data delay (data arrival less launch arrival). Only endpoints found in every report are compared.
"""
import argparse
import statistics
import sys


def read(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:3] != ['endpoint', 'startpoint', 'slack_ps']:
            sys.exit(f'hold_compare: {path} is not a hold_paths report')
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                sys.exit(f'hold_compare: {path}: cannot read line {line!r}')
            row = dict(zip(header, fields))
            for key in header[2:]:
                row[key] = float(row[key])
            row['skew'] = row['capture_clock_ps'] - row['launch_clock_ps']
            row['data'] = row['data_arrival_ps'] - row['launch_clock_ps']
            rows[row['endpoint']] = row
    if not rows:
        sys.exit(f'hold_compare: {path} has no paths')
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reports', nargs='+', help='LABEL=FILE, the first is the reference')
    parser.add_argument('--worst', type=int, default=100, help='endpoints, worst in the last report first')
    parser.add_argument('--list', type=int, default=10, help='endpoints listed one by one')
    args = parser.parse_args()

    labels = []
    tables = []
    for item in args.reports:
        label, _, path = item.partition('=')
        if not path:
            sys.exit(f'hold_compare: {item} is not LABEL=FILE')
        labels.append(label)
        tables.append(read(path))

    last = tables[-1]
    ends = sorted(last, key=lambda name: last[name]['slack_ps'])
    ends = [name for name in ends if all(name in table for table in tables)][:args.worst]
    if not ends:
        sys.exit('hold_compare: no endpoint is in every report')
    print(f'{len(ends)} endpoints in every report, worst in {labels[-1]} first')

    print('\nmean and range over those endpoints, ps')
    print(f'{"report":<14}{"slack":>20}{"skew":>20}{"data":>20}')
    for label, table in zip(labels, tables):
        cells = []
        for key in ('slack_ps', 'skew', 'data'):
            values = [table[name][key] for name in ends]
            cells.append(f'{statistics.mean(values):7.1f} ({min(values):6.1f}..{max(values):6.1f})')
        print(f'{label:<14}' + ''.join(f'{cell:>20}' for cell in cells))

    print(f'\nchange from {labels[0]}, mean and range, ps')
    for label, table in zip(labels[1:], tables[1:]):
        cells = []
        for key in ('slack_ps', 'skew', 'data'):
            values = [table[name][key] - tables[0][name][key] for name in ends]
            cells.append(f'{statistics.mean(values):7.1f} ({min(values):6.1f}..{max(values):6.1f})')
        print(f'{label:<14}' + ''.join(f'{cell:>20}' for cell in cells))

    print(f'\nworst {min(args.list, len(ends))} endpoints: slack / skew / data per report, ps')
    for name in ends[:args.list]:
        cells = [f'{table[name]["slack_ps"]:.1f}/{table[name]["skew"]:.1f}/{table[name]["data"]:.1f}'
                 for table in tables]
        print(f'{name}  from {last[name]["startpoint"]}\n    ' + '  '.join(
            f'{label} {cell}' for label, cell in zip(labels, cells)))


if __name__ == '__main__':
    main()
