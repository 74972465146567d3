"""Slack, transition and power items of one sign-off report.

Usage: python3 scripts/signoff_figures.py RUN SIGNOFF_OUT_DIR > figures.txt

Reads report.json in the sign-off output folder of a run, such as one with
--only, and prints the setup and hold items, the transition items and the
power items and figures, headed by the run's name. A missing report or
check stops the script with an error.
"""
import json
import os
import sys

if len(sys.argv) != 3:
    sys.exit('usage: signoff_figures.py RUN SIGNOFF_OUT_DIR')
run, folder = sys.argv[1:]
path = os.path.join(folder, 'report.json')
if not os.path.exists(path):
    sys.exit(f'no report: {path}')
report = json.load(open(path))
print(f'# written by scripts/signoff_figures.py from the sign-off report of run {run}')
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
