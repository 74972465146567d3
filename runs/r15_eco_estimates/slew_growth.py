"""Transition growth from routing every signal net again, run r15.

Reads two transition reports written at SS with the limit lowered to 70 ps
(report_check_types -max_slew -violators): the base's final database on its
SPEF, and trial P's routed database on its own SPEF, both under the ECO's
functional SDC. Prints the pins above 70 ps in both, by growth, and the base
transition of each pin over 90 ps in trial P. Writes slew_growth.txt.
"""
import re
import statistics
import sys


def load(path):
    slews = {}
    for line in open(path):
        if 'VIOLATED' not in line:
            continue
        match = re.match(r'^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+) \(VIOLATED\)', line)
        if not match:
            sys.exit(f'unparsed line: {line}')
        slews[match.group(1)] = float(match.group(3))
    if not slews:
        sys.exit(f'no pin in {path}')
    return slews


base, trial = load(sys.argv[1]), load(sys.argv[2])
common = sorted(((trial[p] - base[p], p) for p in trial if p in base), reverse=True)
with open('slew_growth.txt', 'w') as out:
    out.write('# written by slew_growth.py from the two 70 ps transition reports\n')
    out.write(f'pins over 70 ps at SS: base {len(base)}, trial P {len(trial)}, in both {len(common)}\n')
    out.write(f'growth in both: median {statistics.median(g for g, _ in common):+.1f} ps, '
              f'largest {common[0][0]:+.1f} ps\n')
    out.write('largest growths (ps): pin base -> trial P\n')
    for growth, pin in common[:10]:
        out.write(f'  {growth:+5.1f}  {pin}  {base[pin]:.1f} -> {trial[pin]:.1f}\n')
    out.write('pins over 90 ps in trial P, with their base transition (ps)\n')
    for pin, slew in sorted(trial.items(), key=lambda kv: -kv[1]):
        if slew > 90:
            out.write(f'  {pin}  {base.get(pin, float("nan")):.1f} -> {slew:.1f}\n')
