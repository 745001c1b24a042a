#!/usr/bin/env python3
"""Compare the slews that scripts/slew_estimates.tcl wrote: for the pins over a
given extracted slew, the ratio of extracted to estimated slew, and for a set
of repair margins, how many pins each estimate puts over the repair target and
how many pins over the limit on extracted wires it leaves under it.

usage: slew_estimates.py FOLDER [--limit 320] [--over 300]
Any line of a report that is not a heading or a pin row stops it."""
import argparse
import re
import statistics
import sys

ROW = re.compile(r'^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$')
HEAD = re.compile(r'^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|)$')


def read(path):
    slews = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f'slew_estimates: FAIL {error}')
    for number, line in enumerate(lines, 1):
        match = ROW.match(line.strip())
        if match:
            slews[match.group(1)] = float(match.group(3))
        elif not HEAD.match(line.strip()):
            sys.exit(f'slew_estimates: FAIL {path}:{number} unparsed: {line}')
    if not slews:
        sys.exit(f'slew_estimates: FAIL {path} lists no pin')
    return slews


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--limit', type=float, default=320.0)
    parser.add_argument('--over', type=float, default=300.0)
    args = parser.parse_args()
    extracted = read(f'{args.folder}/extracted.rpt')
    for name in ('placement', 'global_route'):
        estimate = read(f'{args.folder}/{name}.rpt')
        if set(estimate) != set(extracted):
            sys.exit(f'slew_estimates: FAIL {name} and extracted list different pins')
        high = sorted((extracted[p] / estimate[p], p) for p in extracted
                      if extracted[p] > 250 and estimate[p] > 0)
        ratios = [r for r, _ in high]
        print(f'{name}: {len(extracted)} pins; over 250 ps extracted: {len(ratios)}, '
              f'extracted/estimate median {statistics.median(ratios):.2f}, '
              f'highest {ratios[-1]:.2f} ({high[-1][1]})')
        over = sorted((estimate[p], extracted[p], p) for p in extracted if extracted[p] > args.over)
        worst = max(extracted, key=extracted.get)
        print(f'  worst extracted: {worst} {extracted[worst]:.1f} ps, {estimate[worst]:.1f} ps on this estimate')
        if over:
            print(f'  {len(over)} pins over {args.over:g} ps extracted read '
                  f'{over[0][0]:.1f} to {over[-1][0]:.1f} ps on this estimate')
        else:
            print(f'  no pin over {args.over:g} ps extracted')
        for estimate_ps, extracted_ps, pin in over:
            if extracted_ps > args.limit:
                print(f'  over the limit: {pin} {estimate_ps:.1f} estimated, {extracted_ps:.1f} extracted')
        for margin in (15, 25, 30, 35, 40):
            target = args.limit * (1 - margin / 100)
            repaired = sum(1 for p in estimate if estimate[p] > target)
            left = sum(1 for p in extracted if estimate[p] <= target and extracted[p] > args.over)
            print(f'  margin {margin}%: target {target:.0f} ps, {repaired} pins over it, '
                  f'{left} pins under it that extracted over {args.over:g} ps')


if __name__ == '__main__':
    main()
