"""Slack, transition and power items of one sign-off report, run r32.

Usage: python3 figures.py SIGNOFF_OUT_DIR > figures.txt

Reads report.json in the sign-off output folder of a run with --only and
prints the setup and hold items, the transition items and the power items
and figures. A missing report or check stops the script.
"""
import json
import os
import sys

if len(sys.argv) != 2:
    sys.exit('usage: figures.py SIGNOFF_OUT_DIR')
path = os.path.join(sys.argv[1], 'report.json')
if not os.path.exists(path):
    sys.exit(f'no report: {path}')
report = json.load(open(path))
print('# written by figures.py from the sign-off report of run r32')
for name in ('slack', 'electrical', 'clocks', 'power'):
    if name not in report['checks']:
        sys.exit(f'{path}: no {name} check')
    check = report['checks'][name]
    for item in check.get('items', []):
        if name == 'slack' and item['name'].split('/')[0] not in ('setup', 'hold'):
            continue
        if name in ('electrical', 'clocks') and not item['name'].startswith('slew'):
            continue
        print(f"  {item['status']:5} {item['name']:22} {item.get('text', '')}")
    if name == 'power':
        for figure, entry in sorted(check.get('figures', {}).items()):
            print(f"        {figure:22} {entry['value']:.4f}")
