#!/usr/bin/env python3
"""The 12-cycle bound on every uncontended hit, from the bench figures of a sign-off report."""
import json
import sys

BOUND = 12
LEAST_HITS = 100


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: check_latency.py REPORT_JSON')
    try:
        with open(sys.argv[1]) as stream:
            figures = json.load(stream)['figures']
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f'FAIL cannot read the figures of {sys.argv[1]}: {error}')

    missing = [name for name in ('bench_max_latency_max_cycles', 'bench_latency_hits') if name not in figures]
    if missing:
        sys.exit(f'FAIL {sys.argv[1]} has no {", ".join(missing)}')

    # The largest latency over every bench run, and the hits of the latency run
    latency = figures['bench_max_latency_max_cycles']
    hits = figures['bench_latency_hits']
    failed = latency > BOUND or hits < LEAST_HITS
    verdict = 'FAIL' if failed else 'PASS'
    print(f'{verdict} uncontended latency up to {latency:.0f} cycles against {BOUND}, over {hits:.0f} hits '
          f'(at least {LEAST_HITS})')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
