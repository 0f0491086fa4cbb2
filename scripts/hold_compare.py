#!/usr/bin/env python3
"""Hold slack by endpoint after global and after detailed routing.

usage: hold_compare.py GLOBAL_ROUTE.rpt DETAILED_ROUTE.rpt [--worst N] [--limit PS]

Both reports are OpenSTA's 'report_checks -path_delay min -format end
-endpoint_path_count 1' at one corner, in ps. The endpoints compared are the N
worst of each report. The check fails when one of them differs by more than
the limit, is missing from the other report, when a report has no endpoint
line, or when a line of either report is neither a heading, an endpoint nor an INFO or
WARNING message of the tool (printed).
"""
import argparse
import re
import sys

ENDPOINT = re.compile(r'^(\S+)(?: \([^)]*\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$')
HEADINGS = (
    re.compile(r'^$'),
    re.compile(r'^min_delay/hold group \S+$'),
    re.compile(r'^Required\s+Actual$'),
    re.compile(r'^Endpoint\s+Delay\s+Delay\s+Slack$'),
    re.compile(r'^-+$'),
)
# the tool's own messages, which the report's redirection takes in too
MESSAGE = re.compile(r'^\[(INFO|WARNING) [A-Z]+-\d+\] ')


def read(path):
    slacks = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            match = ENDPOINT.match(line)
            if match:
                endpoint, slack = match.group(1), float(match.group(4))
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
            elif MESSAGE.match(line):
                print(f'hold_compare: {path} line {number}: {line}')
            elif not any(heading.match(line) for heading in HEADINGS):
                sys.exit(f'hold_compare: FAIL, unparsed line {number} of {path}: {line}')
    if not slacks:
        sys.exit(f'hold_compare: FAIL, no endpoint line in {path}')
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument('global_route')
parser.add_argument('detailed_route')
parser.add_argument('--worst', type=int, default=200)
parser.add_argument('--limit', type=float, default=10.0)
args = parser.parse_args()

before = read(args.global_route)
after = read(args.detailed_route)
worst = sorted(after, key=after.get)[:args.worst]
worst += [endpoint for endpoint in sorted(before, key=before.get)[:args.worst] if endpoint not in worst]
missing = [endpoint for endpoint in worst if endpoint not in before or endpoint not in after]
differences = {endpoint: after[endpoint] - before[endpoint] for endpoint in worst if endpoint in before and endpoint in after}
over = sorted((endpoint for endpoint, difference in differences.items() if abs(difference) > args.limit),
              key=lambda endpoint: -abs(differences[endpoint]))

print(f'{"endpoint":60s} {"global":>8s} {"detailed":>9s} {"change":>8s}')
shown = sorted(worst, key=lambda endpoint: after.get(endpoint, float('inf')))[:20]
for endpoint in shown + [endpoint for endpoint in over[:20] if endpoint not in shown]:
    print(f'{endpoint:60s} {before.get(endpoint, float("nan")):8.1f} {after.get(endpoint, float("nan")):9.1f} '
          f'{differences.get(endpoint, float("nan")):+8.1f}')
values = sorted(differences.values()) or [float('nan')]
print(f'hold_compare: {len(worst)} endpoints (the {args.worst} worst of each report), worst slack '
      f'{min(before.values()):.1f} ps after global and {min(after.values()):.1f} ps after detailed routing; '
      f'change from {values[0]:+.1f} to {values[-1]:+.1f} ps, {len(over)} over {args.limit:g} ps, '
      f'{len(missing)} missing from a report')
if over or missing:
    print('HOLD_COMPARE FAIL')
    sys.exit(1)
print('HOLD_COMPARE PASS')
