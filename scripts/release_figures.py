"""Slack, transition, power, goal, frozen and record items of sign-off
reports, per mode and corner.

Usage: python3 scripts/release_figures.py RUN SIGNOFF_OUT_DIR... > figures.txt

Reads report.json in each sign-off output folder and prints the verdict,
then each slack and transition item with its text and the power figures,
headed by the run's name. A folder without a report, or a report without
one of the checks, stops the script with an error.
"""
import json
import os
import sys

if len(sys.argv) < 3:
    sys.exit('usage: release_figures.py RUN SIGNOFF_OUT_DIR...')
run = sys.argv[1]
print(f'# written by scripts/release_figures.py from the sign-off reports of run {run}')
for folder in sys.argv[2:]:
    path = os.path.join(folder, 'report.json')
    if not os.path.exists(path):
        sys.exit(f'no report: {path}')
    report = json.load(open(path))
    checks = report['checks']
    print(f"{report['name']}: verdict {report['verdict']}, release {report['release']}")
    for name in ('slack', 'electrical', 'clocks', 'power', 'goals', 'frozen', 'record'):
        if name not in checks:
            sys.exit(f'{path}: no {name} check')
        check = checks[name]
        for item in check.get('items', []):
            if name == 'electrical' and not item['name'].startswith('slew'):
                continue
            if name == 'slack' and item['name'].split('/')[0] not in ('setup', 'hold'):
                continue
            if name == 'clocks' and not item['name'].startswith('slew'):
                continue
            print(f"  {item['status']:5} {item['name']:22} {item.get('text', '')}")
        if name == 'power':
            for figure, entry in sorted(check.get('figures', {}).items()):
                print(f"  {'':5} {figure:22} {entry['value']:.4f}")
