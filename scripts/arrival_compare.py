#!/usr/bin/env python3
import csv
import sys


def read(path):
    with open(path) as handle:
        return {row['pin']: row for row in csv.DictReader(handle, delimiter='\t')}


if len(sys.argv) != 4:
    sys.exit('usage: arrival_compare.py BEFORE.tsv AFTER.tsv REPORT.txt')
before, after = read(sys.argv[1]), read(sys.argv[2])
if not before or not after:
    sys.exit('an arrival file is empty')
common = sorted(set(before) & set(after))
lines = [f'registers before {len(before)}, after {len(after)}, in both {len(common)}']
lines.append(f'only after: {" ".join(sorted(set(after) - set(before))) or "none"}')
lines.append(f'only before: {" ".join(sorted(set(before) - set(after))) or "none"}')
for corner in ('SS_ps', 'FF_ps'):
    deltas = sorted(((float(after[pin][corner]) - float(before[pin][corner]), pin) for pin in common),
                    key=lambda item: abs(item[0]), reverse=True)
    moved = [item for item in deltas if abs(item[0]) >= 0.05]
    lines.append(f'{corner[:2]}: {len(moved)} of {len(common)} registers moved by 0.1 ps or more, '
                 f'largest {deltas[0][0]:+.1f} ps at {deltas[0][1]}')
    for delta, pin in moved[:20]:
        lines.append(f'  {delta:+6.1f} ps  {pin}')
open(sys.argv[3], 'w').write('\n'.join(lines) + '\n')
print('\n'.join(lines[:3] + [line for line in lines if line[:3] in ('SS:', 'FF:')]))
